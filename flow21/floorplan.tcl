source flow2/floorplan.tcl
