# spare cells: kind, cell and count in each cluster
set spare_prefix spare
set spare_cells {
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2 NOR2x1_ASAP7_75t_L 2
    inv INVx2_ASAP7_75t_L 2
    buf BUFx4_ASAP7_75t_L 1
    aoi21 AOI21x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    aoi22 AOI22x1_ASAP7_75t_L 1
    oai22 OAI22x1_ASAP7_75t_L 1
    xor2 XOR2x2_ASAP7_75t_L 1
    mux AO22x2_ASAP7_75t_L 1
    flop SDFHx2_ASAP7_75t_L 2
}
# wire that the weakest spare drives in 5% of the cycle at SS; the grid pitch leaves the rest of that reach to a
# cluster's offset from its grid point
set spare_reach 32.0
set spare_pitch 24.0
set spare_clusters 54
