# options of laypnr's own that the release 2.1 layout scripts pass on: a time limit for each detailed-route
# call, and hold repair that leaves an end alone once it meets the margin
set route_call_options [list -droute_time_limit 3000]
set hold_repair_options [list -hold_missed_only]
