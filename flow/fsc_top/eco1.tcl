# Top ECO 1, ID revision 2
source [file join $::env(FLOW_DIR) fsc_top setup.tcl]
source [file join $::env(FLOW_DIR) lib route.tcl]
source [file join $::env(FLOW_DIR) lib spare_eco.tcl]
flow_open_stage [flow_env ECO1_FROM]
set block [ord::get_db_block]
set stage_dir [file join [flow_env BLOCK_BUILD_DIR] eco1]
file mkdir $stage_dir
set unreadable [spare_eco_unreadable_wires]
puts "eco: [llength $unreadable] kept wires that the detailed router could not read back: $unreadable"

# Find the registers that the change reads
set address [spare_eco_find {request_addr\\\[2\\\]$_DFF*}]
set in_reset [spare_eco_find {core_in_reset_seen$_DFF*}]
set decode [spare_eco_find {u_axi.state\\\[2\\\]$_DFF*}]
set data_0 [spare_eco_find {s_axi_rdata\\\[0\\\]$_DFF*}]
set data_1 [spare_eco_find {s_axi_rdata\\\[1\\\]$_DFF*}]
foreach register [list $address $in_reset $decode] {
  set q([$register getName]) [[$register findITerm Q] getNet]
}

# Find the local read select and the ID bit 0 term
# A local read in Decode returns the ID, or STATUS when request_addr[2] is
# high. Synthesis folds bit 0 of that choice (core_in_reset_seen when
# request_addr[2] is high, else 1) into one input of the three-input NAND
# that also takes the Decode state and the local read select.
set select ""
foreach iterm [$q([$decode getName]) getITerms] {
  set inst [$iterm getInst]
  if {![string match sg13g2_nand3_* [[$inst getMaster] getName]] || $inst ni [spare_eco_cone [$data_0 findITerm D] 3]} {
    continue
  }
  foreach pin {A B C} {
    set driver [spare_eco_driver [[$inst findITerm $pin] getNet]]
    if {$driver eq "" || [[$inst findITerm $pin] getNet] eq $q([$decode getName])} {
      continue
    }
    set inputs [lmap input [$driver getITerms] {
      if {![$input isInputSignal]} continue
      $input getNet
    }]
    if {$q([$address getName]) in $inputs && $q([$in_reset getName]) in $inputs} {
      set bit_0_term [list $inst $pin]
    } else {
      set select [[$inst findITerm $pin] getNet]
    }
  }
}
if {![info exists bit_0_term] || $select eq ""} {
  error "eco: no Decode NAND with the ID bit 0 term and the local read select"
}
lassign $bit_0_term bit_0_gate bit_0_pin
puts "eco: ID bit 0 enters [$bit_0_gate getName]/$bit_0_pin, local read select [$select getName]"

# Take one cluster near the AXI slave's read data
set needs {sg13g2_nand2_2 2 sg13g2_inv_2 2 sg13g2_o21ai_1 1 sg13g2_buf_4 1}
lassign [spare_eco_centre [list $address $decode $data_0 $data_1 $bit_0_gate]] x y
set cluster [spare_eco_cluster $x $y $needs]
puts "eco: cluster $cluster"

# Share one load of request_addr[2]
# Its register already drives eight loads, the cells' fanout limit, and the
# change reads it twice. A spare buffer takes both new loads, and the old
# ID bit 0 term, which the change leaves without a load, gives up its load
# of request_addr[2] below.
set address_copy [spare_eco_take $cluster sg13g2_buf_4]
set address_net [spare_eco_new_net eco1_request_addr_2]
spare_eco_connect $address_copy A $q([$address getName])
spare_eco_connect $address_copy X $address_net

# Read bit 0 as core_in_reset_seen when request_addr[2] is high, else 0
set old_bit_0 [[$bit_0_gate findITerm $bit_0_pin] getNet]
set old_term [spare_eco_driver_cell $old_bit_0]
set bit_0_gate_low [spare_eco_take $cluster sg13g2_nand2_2]
set bit_0_inverter [spare_eco_take $cluster sg13g2_inv_2]
set bit_0_low [spare_eco_new_net eco1_id_0_low]
set bit_0 [spare_eco_new_net eco1_id_0]
spare_eco_connect $bit_0_gate_low A $address_net
spare_eco_connect $bit_0_gate_low B $q([$in_reset getName])
spare_eco_connect $bit_0_gate_low Y $bit_0_low
spare_eco_connect $bit_0_inverter A $bit_0_low
spare_eco_connect $bit_0_inverter Y $bit_0
spare_eco_connect $bit_0_gate $bit_0_pin $bit_0

# The old term now drives nothing: move its request_addr[2] input to
# core_in_reset_seen, which it already reads, so that it holds a constant
# and the register keeps eight loads
set loads [lmap iterm [$old_bit_0 getITerms] {
  if {![$iterm isInputSignal]} continue
  $iterm
}]
if {$old_term eq "" || [llength $loads] > 0} {
  error "eco: the old ID bit 0 term still has [llength $loads] loads"
}
set moved 0
foreach iterm [$old_term getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] eq $q([$address getName])} {
    spare_eco_connect $old_term [[$iterm getMTerm] getName] $q([$in_reset getName])
    incr moved
  }
}
if {$moved != 1} {
  error "eco: the old ID bit 0 term [$old_term getName] reads request_addr\[2\] on $moved pins, expected 1"
}

# Read bit 1 as 1 in an ID read
# The read data's bit 1 becomes the old bit 1 or an ID read, that is
# !((!(Decode & select) | request_addr[2]) & !old).
lassign [spare_eco_logic_load [$data_1 findITerm D]] old old_load
puts "eco: ID bit 1 joins [$old getName] at [[$old_load getInst] getName]/[[$old_load getMTerm] getName]"
set read_gate [spare_eco_take $cluster sg13g2_nand2_2]
set old_inverter [spare_eco_take $cluster sg13g2_inv_2]
set bit_1_gate [spare_eco_take $cluster sg13g2_o21ai_1]
set id_read_low [spare_eco_new_net eco1_id_read_low]
set old_low [spare_eco_new_net eco1_data_1_low]
set bit_1 [spare_eco_new_net eco1_data_1]
spare_eco_connect [$old_load getInst] [[$old_load getMTerm] getName] $bit_1
spare_eco_connect $read_gate A $q([$decode getName])
spare_eco_connect $read_gate B $select
spare_eco_connect $read_gate Y $id_read_low
spare_eco_connect $old_inverter A $old
spare_eco_connect $old_inverter Y $old_low
spare_eco_connect $bit_1_gate A1 $id_read_low
spare_eco_connect $bit_1_gate A2 $address_net
spare_eco_connect $bit_1_gate B1 $old_low
spare_eco_connect $bit_1_gate Y $bit_1

# Route the changed nets alone
spare_eco_finish $stage_dir
