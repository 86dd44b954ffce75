include = "signoff/fsc_partition.limits.toml"
design = "designs/fsc_partition_eco1.json"

[files]
synth = "build/eco/fsc_partition/synth/fsc_partition.v"
odb = "build/fsc_partition/eco1/fsc_partition.odb"
gds = "build/fsc_partition/eco1/fsc_partition.gds"

[[mode]]
name = "func"
sdc = ["constraints/fsc_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsc_partition_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement"

# Partition port budgets: the top takes 5.0 ns of each registered port's period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.1, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# ECO 1 is made in metal alone on the finished layout of the release 1.2 base
[frozen]
start = "build/fsc_partition/finish/fsc_partition.odb"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_frame_0_sdfrbpq_1_0"]
reason = "the spare flip-flop that ECO 1 takes for the stall flag joins the clk tree as a new sink"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# 2% of the base's 14,692 nets
[[goal]]
figure = "nets_rerouted"
max = 293
