source flow/settings.tcl

# floorplan: unit regions, with room for repair over the unit's synthesized area and the west strip's share
# that pipe 0 may take. The layout places units freely, since at placement the plan's regions cost the
# pipes' crossbar and result paths 96 to 314 ps (release 2.0 record, Floorplan); a trial names its units here.
set region_units {}
set region_room 0.25
set slice_room 8.0

# clock tree: three sizes of buffer, the smallest for the leaves (the specification, Clock tree)
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root BUFx24_ASAP7_75t_L
set clock_max_skew 25
set clock_leaf_sinks 64
set clock_leaf_span 30

# hold: the kit's delay cells, which the flop and logic rules keep out, serve hold repair, and an end that meets
# the margin gets nothing more
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# scan: leaves within this much of each other's clock arrival at SS count as one step of a chain's order
set scan_arrival_step 10.0
# clock tree: the buffer that delays an early gated branch, about its delay at SS, and at most so many a gate
set gate_pad_buffer BUFx4_ASAP7_75t_L
set gate_pad_step 18.0
set gate_pad_most 3
# clock tree: the aim for clock pins at SS on placement's estimate, under the 75 ps limit for what routing adds
set clock_slew_aim 60
# and the most that a tree net may reach on that estimate when it takes another clock pin, a gate or a macro:
# the limit itself, since the upsizing that follows brings most nets back to the aim
set clock_slew_accept 75
set gate_pad_bias 10.0
