# Constraints with the port budgets resolved on a finished layout
# The project's SDC places the port budgets at the tree's mean arrival with
# the sign-off command's sdc.tcl. This writes each mode's constraints as
# plain SDC, with the register that sdc.tcl picks as the reference pin, so
# that they load without it.

source [file join $::env(FLOW_DIR) $::env(DESIGN_NAME) setup.tcl]
set database [flow_env RESOLVE_DB]
puts "resolve_sdc: reading $database"
read_db $database

# Read the extracted parasitics of both corners
foreach corner {slow fast} {
  set spef [flow_env RESOLVE_SPEF_[string toupper $corner]]
  if {![file readable $spef]} {
    error "resolve_sdc: cannot read $spef"
  }
  read_spef -corner $corner $spef
}

# Read and write one mode's constraints
# A session takes one mode, since sdc.tcl refuses to replace an input delay
# that has a reference pin.
set mode [flow_env RESOLVE_MODE]
set ::env(SDC_FILE) [flow_env RESOLVE_SDC]
set ::clock_tree_built 1
flow_read_sdc
set_propagated_clock [all_clocks]
set output [flow_env RESOLVE_OUT]
write_sdc -no_timestamp $output
puts "resolve_sdc: wrote $output for the $mode mode"
