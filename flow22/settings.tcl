source flow21/settings.tcl
