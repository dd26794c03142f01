source flow2/settings.tcl

# clock tree: each clock gate is copied by the leaf clusters of its registers, and a copy drives its
# registers directly in place of a leaf buffer (the specification, Clock tree in release 2.1). The slew aims
# are for register clock pins at SS on placement's estimate, and for every tree pin on the global routes.
set clock_slew_aim 50
set clock_route_slew_aim 60
# leaves of 40 clock pins, where the copies are leaves too: on one placement the tree came out one level
# shallower than with 64 (mean 251.5 against 261.2 ps at SS on the estimate)
set clock_leaf_sinks 40
# a gate left above a tree of its own is copied down to its registers, each copy hung within reach on the
# register tree's net a copy's delay before the flops' mean (the builder's copies: 31.5 ps at SS, the median)
set gate_copy_delay 31.5
set gate_copy_reach 40
# and a gate or copy that hangs more than this before that point is hung lower
set gate_early_step 20

# scan_en tree of the clock gates' test enables and the macros' enables, built at placement and again for the
# gate copies at the clock tree, sized there by repair and kept as built from then on
set scan_en_macro_buffer BUFx24_ASAP7_75t_L
set scan_en_gate_fanout 16
set scan_en_gate_branching 12
set scan_en_gate_leaf BUFx12f_ASAP7_75t_L
set scan_en_gate_trunk BUFx24_ASAP7_75t_L
set scan_en_gate_slew 45

# setup margin of the repairs after the clock tree and on the global routes: the ECO stage keeps scan_en's
# trees, whose paths to the flops and gates must meet before it
set tree_setup_margin 15

# setup is repaired in the ECO to the goal of release 2.1 and the gap measured between the flow's timer and
# sign-off's on the same extraction: 1.9 ps in release 2.0, 4.7 ps in release 2.1's run r21c (+13.5 against
# +8.8 ps, the worst path a memory-channel input)
set setup_goal 10
set timer_gap 5
set eco_setup_margin [expr {$setup_goal + $timer_gap}]
# hold is repaired to 10 ps, so that the flow's 6 ps are left once the new buffers are routed; in the first
# whole run of release 2.1 a repair to 6 ps ended at 2.8 ps on the routed layout
set eco_hold_margin 10
