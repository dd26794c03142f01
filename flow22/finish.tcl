source flow21/finish.tcl
