source flow2/setup.tcl
