# Partition ECO
source [file join $::env(FLOW_DIR) fsc_partition setup.tcl]

# Hold the SRAMs' input slews to nine tenths of their tables' range
# Each round routes every net again after its repairs. The release run of
# 570f97e left the program banks' A_DIN[52] at 0.387 ns at the fast corner,
# where the SRAM views end at 0.38 ns; its slow-corner slew was 0.589 ns
# against 0.5952 ns.
set ::eco_sram_input_slews {fast 0.342 slow 0.536}

source [file join $::env(FLOW_DIR) lib eco.tcl]
