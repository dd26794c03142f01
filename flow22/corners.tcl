source flow21/corners.tcl
