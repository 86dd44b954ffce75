# Partition ECO 1, sticky stall flag in STATE bit 1
source [file join $::env(FLOW_DIR) fsc_partition setup.tcl]
source [file join $::env(FLOW_DIR) lib route.tcl]
source [file join $::env(FLOW_DIR) lib spare_eco.tcl]
flow_open_stage [flow_env ECO1_FROM]
set block [ord::get_db_block]
set stage_dir [file join [flow_env BLOCK_BUILD_DIR] eco1]
file mkdir $stage_dir
set unreadable [spare_eco_unreadable_wires]
puts "eco: [llength $unreadable] kept wires that the detailed router could not read back: $unreadable"

# Find the registers that the change reads
set valid [spare_eco_find {desc_valid_o$_DFF*}]
set ready [spare_eco_find {u_scheduler.ready$_DFF*}]
set start [spare_eco_find {start$_DFF*}]
set gates [spare_eco_find {u_control.gates\\\[1\\\]$_DFF*}]
set read_data [spare_eco_find {ld_rdata_o\\\[1\\\]$_DFF*}]
foreach register [list $valid $ready $start $gates] {
  set q([$register getName]) [[$register findITerm Q] getNet]
}

# Find the read mux term of STATE bit 1
# The status word's bit 1 reads GATES bit 1 when load_addr[0] is low and 0
# when it is high, which synthesis folds into an AND term of the read data
# register's input. That term takes the mux of the flag and GATES bit 1 on
# both of its inputs.
set term ""
foreach iterm [$q([$gates getName]) getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_a21o_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A1"} {
    set other [spare_eco_driver [[$inst findITerm A2] getNet]]
    set inverted 0
    if {$other ne "" && [string match sg13g2_inv_* [[$other getMaster] getName]]} {
      set address [spare_eco_driver [[$other findITerm A] getNet]]
      set inverted [expr {$address ne "" && [string match {load_addr\\\[0\\\]$_DFF*} [$address getName]]}]
    }
    if {$inverted && $inst in [spare_eco_cone [$read_data findITerm D] 4]} {
      lappend term $inst
    }
  }
}
if {[llength $term] != 1} {
  error "eco: [llength $term] AND terms of GATES bit 1 with load_addr\[0\] low, expected 1"
}
set address_net [[[spare_eco_driver [[$term findITerm A2] getNet]] findITerm A] getNet]
puts "eco: STATE bit 1 term is [$term getName] ([[$term getMaster] getName]), select [$address_net getName]"

# Take one cluster near the control and scheduler registers
set needs {sg13g2_inv_2 2 sg13g2_nand2_2 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_sdfrbpq_1 1}
lassign [spare_eco_centre [list $valid $ready $start $gates $term]] x y
set cluster [spare_eco_cluster $x $y $needs]
puts "eco: cluster $cluster"
set ready_inverter [spare_eco_take $cluster sg13g2_inv_2]
set stall_gate [spare_eco_take $cluster sg13g2_nand2_2]
set flag_inverter [spare_eco_take $cluster sg13g2_inv_2]
set next_gate [spare_eco_take $cluster sg13g2_o21ai_1]
set flag [spare_eco_take $cluster sg13g2_sdfrbpq_1]
set read_mux [spare_eco_take $cluster sg13g2_mux2_1]

# Set the flag on a descriptor held against a low ready
set ready_low [spare_eco_new_net eco1_ready_low]
spare_eco_connect $ready_inverter A $q([$ready getName])
spare_eco_connect $ready_inverter Y $ready_low
set stall_low [spare_eco_new_net eco1_stall_low]
spare_eco_connect $stall_gate A $q([$valid getName])
spare_eco_connect $stall_gate B $ready_low
spare_eco_connect $stall_gate Y $stall_low

# Keep it until a shot start
# next = stall | (stalled & !start), so a stall in the cycle of a start sets it.
set stalled [spare_eco_new_net eco1_stalled]
set stalled_low [spare_eco_new_net eco1_stalled_low]
set next [spare_eco_new_net eco1_stalled_next]
spare_eco_connect $flag_inverter A $stalled
spare_eco_connect $flag_inverter Y $stalled_low
spare_eco_connect $next_gate A1 $stalled_low
spare_eco_connect $next_gate A2 $q([$start getName])
spare_eco_connect $next_gate B1 $stall_low
spare_eco_connect $next_gate Y $next

# Clock and reset the flag as the start register
# Its scan enable follows scan_en and its scan input is its own output, so
# it keeps its value through a shift, joins no chain, and every input pin
# of a clocked register is timed.
lassign [spare_eco_centre [list $flag]] x y
spare_eco_connect $flag D $next
spare_eco_connect $flag CLK [spare_eco_leaf_net CLK clk $x $y]
spare_eco_connect $flag RESET_B [spare_eco_leaf_net RESET_B rst_n $x $y]
spare_eco_connect $flag SCE [spare_eco_leaf_net SCE scan_en $x $y]
spare_eco_connect $flag SCD $stalled
spare_eco_connect $flag Q $stalled

# Read the flag as STATE bit 1
set status [spare_eco_new_net eco1_status_1]
spare_eco_connect $read_mux A0 $q([$gates getName])
spare_eco_connect $read_mux A1 $stalled
spare_eco_connect $read_mux S $address_net
spare_eco_connect $read_mux X $status
spare_eco_connect $term A1 $status
spare_eco_connect $term A2 $status

# Route the changed nets alone
spare_eco_finish $stage_dir
