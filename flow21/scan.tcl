source flow2/scan.tcl
