# Top fill and final views
source [file join $::env(FLOW_DIR) fsc_top setup.tcl]
source [file join $::env(FLOW_DIR) lib route.tcl]
source [file join $::env(FLOW_DIR) lib spare_eco.tcl]
flow_open_stage [flow_env FINISH_FROM]
set stage_dir [file join [flow_env BLOCK_BUILD_DIR] finish]
set design [flow_env DESIGN_NAME]
file mkdir $stage_dir

# Take the far loads off outputs near their load limit, in metal alone
# The last ECO round repairs loads before it routes every net again, and its
# route can take a load over the limit: at 2c9f071 the ready register of the
# crossbar's descriptor buffer 3 ended its scan chain with 300.1 fF against
# 300 fF at the slow corner, on the round's extraction and on sign-off's
# alike, most of it a 930 um wire to the chain's output buffer. Each
# standard-cell output above 98% of its limit on the round's extraction gives
# its far loads to the nearest free spare buffer. Only the touched nets are
# routed; every other wire stays as the round left it.
set load_share 0.98
foreach corner {slow fast} {
  read_spef -corner $corner [file join [flow_env BLOCK_BUILD_DIR] [flow_env FINISH_FROM] $corner.spef]
}
set split [spare_eco_split_heavy_loads $load_share [lindex [flow_env SLOW_LIBS] 0]]
puts "finish: $split outputs over [expr {100 * $load_share}]% of their load limit split onto spare buffers"
if {$split > 0} {
  set routed [spare_eco_route $stage_dir]
  puts "finish: [llength $::spare_eco_used] spare cells used, $routed nets routed"
}

# Fill the rows
# Plain fill only, because the kit's decap cells break Metal1 spacing (M1.b)
# next to routed wires.
filler_placement [flow_env FILL_CELLS]
global_connect
check_placement -verbose
route_report_utilization finish

# Write the database, DEF and netlist before any extraction
flow_save_stage finish
write_def [file join $stage_dir $design.def]
write_verilog [file join $stage_dir $design.v]
write_verilog -include_pwr_gnd [file join $stage_dir ${design}_power.v]

route_extract finish
flow_report_timing finish
set over [spare_eco_heavy_outputs 1.0 [spare_eco_load_limits [lindex [flow_env SLOW_LIBS] 0]]]
puts "finish: [expr {[llength $over] / 3}] standard-cell outputs over their load limit on the final extraction: $over"
