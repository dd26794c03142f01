source flow21/setup.tcl
