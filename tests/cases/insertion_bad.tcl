# three more buffers at the root of clk, about 60 ps of insertion at SS
for {set stage 0} {$stage < 3} {incr stage} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets clk] -buffer_name case_root -net_name case_root_net
}
