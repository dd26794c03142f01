source flow2/pdn.tcl
