# Partition ECO
source [file join $::env(FLOW_DIR) fsc_partition setup.tcl]

# Hold the SRAMs' input slews to nine tenths of their tables' range
# Each round routes every net again after its repairs. The release run of
# 570f97e left the program banks' A_DIN[52] at 0.387 ns at the fast corner,
# where the SRAM views end at 0.38 ns; its slow-corner slew was 0.589 ns
# against 0.5952 ns.
set ::eco_sram_input_slews {fast 0.342 slow 0.536}

# Repair slew and load to nine tenths of the cells' limits
# In the release run of 4596c88, stopped after the partition, the flow's
# extraction after the second round's route read the instruction register's
# clock-gate SCE pin at 2.648 ns against 2.507 ns and load_data[17] at
# 302.9 fF against 300 fF, where the round had found no pin over a limit
# before its route. The top keeps 5% on slew; the partition, whose rounds
# moved these two by more, keeps 10% on both.
set ::eco_max_transition 2.25
set ::eco_max_capacitance 0.27

# Time each net that the round touches on a placement estimate
# In the release run of cfe514e the second round's own buffers left the timer
# on stale loads. A trial of that round's edits on the first round's routed
# database, with the touched nets estimated, read the hold at the program
# banks' A_DIN[39] and A_DIN[40] at -0.066 and -0.058 ns before the hold
# repair, where the stale reading was +0.061 ns, and the repair mended them
# with 9 delay cells. The top keeps the extracted
# parasitics, since its rounds repair setup by sizing alone and its release
# run of 570f97e passed setup and hold.
set ::eco_estimate_touched_nets 1

source [file join $::env(FLOW_DIR) lib eco.tcl]
