source flow21/report.tcl
