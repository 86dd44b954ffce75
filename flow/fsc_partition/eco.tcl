# Partition ECO
source [file join $::env(FLOW_DIR) fsc_partition setup.tcl]
source [file join $::env(FLOW_DIR) lib eco.tcl]
