source flow2/corners.tcl
