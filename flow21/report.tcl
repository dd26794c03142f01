source flow2/report.tcl
