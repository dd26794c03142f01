# late cell delays 10% up, where the constraints take 5% for variation
set_timing_derate -late 1.10 -cell_delay
