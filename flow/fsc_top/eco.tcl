# Top ECO
source [file join $::env(FLOW_DIR) fsc_top setup.tcl]

# Repair slew to 95% of the cells' 2.507 ns limit
# Each round routes every net again after its repairs. The last round left a
# 159 um net from a nor4 at 2.511 ns, where it had judged it under the limit
# before its route.
set ::eco_max_transition 2.38

# Repair the core clock's input hold 0.1 ns past the budget
# The port budgets count from the mean arrival of the registers that a run
# times. The top's own sign-off sees its 2,566 registers, and flat timing
# sees the partitions' 8,024 as well. The tree balances the partitions'
# registers to the top's by the latency of the partitions' timing views,
# which leaves their means up to about 0.1 ns apart when timed flat.
set ::eco_input_hold_margin {clk 0.1}

# Repair setup by sizing and pin swaps, after buffering heavy nets
# repair_timing's buffering found no global route for any net that it tried
# on the routed top (RSZ-0075) and stopped on RSZ-0074 in the second round.
# A weak driver of more than 100 fF on a path within 0.3 ns of the setup
# limit gets a buffer beside it instead: at 38dad66 an a21oi_2 drove 184 fF
# to the partitions' run_stop_i, 0.96 ns of the shot counter's path, which
# each round's reroute moved by 0.2 to 0.4 ns.
set ::eco_setup_moves {-skip_buffering -skip_gate_cloning}
set ::eco_critical_loads {0.3 0.100}

source [file join $::env(FLOW_DIR) lib eco.tcl]
