source flow2/finish.tcl
