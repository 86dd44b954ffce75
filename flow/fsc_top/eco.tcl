# Top ECO
source [file join $::env(FLOW_DIR) fsc_top setup.tcl]

# Repair slew to 95% of the cells' 2.507 ns limit
# Each round routes every net again after its repairs. The last round left a
# 159 um net from a nor4 at 2.511 ns, where it had judged it under the limit
# before its route.
set ::eco_max_transition 2.38

source [file join $::env(FLOW_DIR) lib eco.tcl]
