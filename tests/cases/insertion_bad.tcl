# three more buffers at the root of clk, about 60 ps of insertion at SS; the flow leaves the tree's nets
# dont_touch, so the root net is opened first
[[[ord::get_db_block] findBTerm clk] getNet] setDoNotTouch 0
for {set stage 0} {$stage < 3} {incr stage} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets clk] -buffer_name case_root -net_name case_root_net
}
