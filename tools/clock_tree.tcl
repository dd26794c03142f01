# clock tree of release 2.1 (flow21/cts.tcl): the tree builder copies each clock gate by the leaf clusters of
# its registers, so that a copy drives its registers in place of a leaf buffer, and aims the register clock
# pins at the slew of the settings
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -max_skew $clock_max_skew \
    -sink_clustering_size $clock_leaf_sinks -sink_clustering_max_diameter $clock_leaf_span -no_inverters \
    -clone_clock_gates -max_slew $clock_slew_aim
