# Top flow settings

export DESIGN_NAME = fsc_top

# Synthesis
export VERILOG_FILES = $(addprefix $(RTL_DIR)/, \
  fsc_clock_gate.sv fsc_reset_sync.sv fsc_sync.sv \
  fsc_program_bank.sv fsc_frame_bank.sv \
  fsc_fetch.sv fsc_frame.sv fsc_scheduler.sv fsc_partition_control.sv \
  fsc_partition.sv \
  fsc_readout.sv fsc_crossbar.sv fsc_axi_slave.sv fsc_loader.sv fsc_shot.sv \
  fsc_top.sv)
export SYNTH_BLACKBOXES = fsc_partition
export MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export SDC_FILE = constraints/fsc_top_func.sdc
export SDC_SHIFT_FILE = constraints/fsc_top_shift.sdc

# Hardened partition, by its abstract and timing views
# The top keeps its own copy of the views, written from the partition's
# latest database by make views-top.
export PARTITION_DIR = $(CURDIR)/build/fsc_top/partition
export PARTITION_LEF = $(PARTITION_DIR)/fsc_partition.lef
export PARTITION_SLOW_LIB = $(PARTITION_DIR)/fsc_partition_slow.lib
export PARTITION_FAST_LIB = $(PARTITION_DIR)/fsc_partition_fast.lib
BLOCK_VIEWS = $(PARTITION_LEF) $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB)
BLOCK_LEFS = $(PARTITION_LEF)

# Floorplan
# Plain channels between the two partitions of a row, and the keep-out
# between a partition and the top's cells
export CORE_MARGIN = 10
export CHANNEL_WIDTH = 40
export PARTITION_HALO = 10

# The crossing wires may take this share of the strip's horizontal tracks.
# The rest serves the strip's own logic, whose write and crossbar wiring at
# the two ends overflowed the global route of a strip sized at 0.8.
export STRIP_TRACK_SHARE = 0.6

# Port registers within this distance of their pins
export PORT_REGISTER_REACH = 50

# Cell density of the port and result register arrays
export ARRAY_DENSITY = 0.6

# The crossbar's input buffers lie at a lower density, with room for the
# select logic between them and the generator port registers. At 0.6 the
# array's west edge overflowed the global route.
export BUFFER_ARRAY_DENSITY = 0.35
export BUFFER_ARRAY_GAP = 20
export PIN_LAYERS_VERTICAL = Metal2 Metal4
export PIN_LAYERS_HORIZONTAL = Metal3 Metal5

# Power grid
# TopMetal2 supply straps, one VDD and one VSS in each pitch
# Beside a TopMetal2 line wider than 5.0 um, over a parallel run of more than
# 50.0 um, the kit's rules ask for 5.0 um of space (TM2.bR), so the straps of a
# pair stand that far apart.
export SUPPLY_STRAP_WIDTH = 10.0
export SUPPLY_STRAP_SPACING = 5.0
export SUPPLY_STRAP_PITCH = 50.0

# Routing
# Top signals may use TopMetal1. TopMetal2 carries the supplies.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export CLOCK_ROUTING_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

# Scan
export SCAN_CHAINS = 16
export PARTITION_SCAN_CHAINS = 4
export SCAN_FIRST_STAGE_PATTERN = *stage1*
export PORT_BUFFER = sg13g2_buf_2
export LOCKUP_LATCH = sg13g2_dllrq_1

# Placement
export PLACE_DENSITY = 0.55

# Clock distribution
# The trunk and its branches have a station every 400 um along the middle of
# the strip, and the strip's registers are gathered into taps of 400 um bins
# along x.
export CLOCK_TRUNK_PITCH = 400
export CLOCK_TAP_PITCH = 400
export PLACE_THREADS = 8

# Scripts of this level beside the stage scripts
BLOCK_SCRIPTS = flow/fsc_top/registers.tcl flow/fsc_top/scan.tcl

# Floorplan check and its own test
CHECK_SCRIPT = scripts/check_floorplan_top.tcl
SELFTEST_DIR = $(CURDIR)/build/fsc_top/selftest

# Spare cells
# A cluster holds what a late change of a read-mux bit, a sticky flag, a
# counter bit or an enable term needs, with a buffer and a delay cell for
# slew and hold repair. Clusters reach every register within SPARE_RADIUS,
# which leaves 25 um of the 200 um reach for legalization, and fill out
# SPARE_AREA_SHARE of the cell area that placement grows by SPARE_CELL_GROWTH.
export SPARE_MIX = sg13g2_inv_2:2 sg13g2_nand2_2:2 sg13g2_nor2_2:1 sg13g2_a21oi_1:1 sg13g2_o21ai_1:1 \
  sg13g2_mux2_1:1 sg13g2_xor2_1:1 sg13g2_buf_4:1 sg13g2_dlygate4sd3_1:1 sg13g2_sdfrbpq_1:1
export SPARE_TIE_CELL = sg13g2_tielo
export SPARE_ROWS = 3
export SPARE_RADIUS = 175
export SPARE_HALO = 10
export SPARE_SEARCH = 30
export SPARE_AREA_SHARE = 0.02
export SPARE_CELL_GROWTH = 1.3
