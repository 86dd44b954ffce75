# Top ECO
source [file join $::env(FLOW_DIR) fsc_top setup.tcl]
source [file join $::env(FLOW_DIR) lib eco.tcl]
