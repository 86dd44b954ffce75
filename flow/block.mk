# Block build, run from the repository root as make -f flow/block.mk BLOCK=NAME
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BLOCK ?= fsc_partition
# An ECO synthesizes a patched copy of the RTL from a folder of its own
RTL_DIR ?= rtl
include flow/$(BLOCK)/config.mk

export FLOW_DIR := $(CURDIR)/flow
export PLATFORM_DIR ?= $(CURDIR)/build/platform/ihp-sg13g2
export BLOCK_BUILD_DIR := $(CURDIR)/build/$(BLOCK)
# The routing stages set 8 threads for themselves and for the stages they
# need, so every stage takes 8, whichever goal reaches it
export NUM_CORES := 8
KIT_STAMP := $(PLATFORM_DIR)/.inputs.sha256
# Time limit of each tool run
# The top's detailed route and its ECO each take about an hour and a half.
TIME_LIMIT ?= 10800

# Views that the flow loads
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)
export CDL_FILES := $(PLATFORM_DIR)/cdl/sg13g2_stdcell.cdl \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/cdl/$(macro).cdl)
export VERILOG_MODELS := $(PLATFORM_DIR)/verilog/sg13g2_stdcell.v \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/verilog/$(macro).v)
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# Synthesis settings
export SYNTH_DIR := $(BLOCK_BUILD_DIR)/synth
export SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
export SYNTH_LIB := $(firstword $(SLOW_LIBS))
export MACRO_LIBS := $(wordlist 2,$(words $(SLOW_LIBS)),$(SLOW_LIBS))
export ABC_DRIVER_CELL := sg13g2_buf_4
export ABC_LOAD_FF := 20

FLOW_SCRIPTS := $(FLOW_DIR)/lib/flow.tcl $(FLOW_DIR)/$(BLOCK)/setup.tcl \
  $(FLOW_DIR)/$(BLOCK)/fastroute.tcl $(FLOW_DIR)/$(BLOCK)/config.mk $(SDC_FILE) \
  $(BLOCK_SCRIPTS) $(BLOCK_VIEWS)
# Stamp each stage's inputs by content
# A stage is redone when the content of its scripts, settings or views
# changes, not when a new checkout gives them new dates.
.PHONY: FORCE
FORCE:
define stage_inputs
$(BLOCK_BUILD_DIR)/$(1)/inputs.sha256: FORCE
	@$(CURDIR)/scripts/content_stamp.sh $$@ $(2)
endef

FLOORPLAN_DB := $(BLOCK_BUILD_DIR)/floorplan/$(DESIGN_NAME).odb
PDN_DB := $(BLOCK_BUILD_DIR)/pdn/$(DESIGN_NAME).odb
PLACE_DB := $(BLOCK_BUILD_DIR)/place/$(DESIGN_NAME).odb
CLOCK_DB := $(BLOCK_BUILD_DIR)/clock/$(DESIGN_NAME).odb

# Run OpenROAD on one stage, keep its log and show the flow's own lines. The
# stage's script has the stage's name unless a second argument names it.
define openroad_stage
	@mkdir -p $(BLOCK_BUILD_DIR)/$(1)
	@echo "== $(BLOCK) $(1)"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) openroad -no_init -no_splash -exit $(FLOW_DIR)/$(BLOCK)/$(or $(2),$(1)).tcl 2>&1 \
	  | tee $(BLOCK_BUILD_DIR)/$(1)/$(1).log \
	  | awk '/^(flow|floorplan|pdn|place|scan|eco|finish):|ERROR|Error/ { print; fflush() }'; \
	echo "== $(BLOCK) $(1) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: synth floorplan pdn place clock eco view-files

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
clock: $(CLOCK_DB)

$(eval $(call stage_inputs,synth,$(VERILOG_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/lib/abc.script \
  $(FLOW_DIR)/$(BLOCK)/config.mk $(KIT_STAMP)))
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@mkdir -p $(SYNTH_DIR)
	@echo "== $(BLOCK) synthesis"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) yosys -c $(FLOW_DIR)/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log \
	  | awk '/^synth:|ERROR|Error/ { print; fflush() }'; \
	echo "== $(BLOCK) synthesis took $$(( $$(date +%s) - start )) s"

$(eval $(call stage_inputs,floorplan,$(FLOW_DIR)/$(BLOCK)/floorplan.tcl $(FLOW_SCRIPTS)))
$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(BLOCK_BUILD_DIR)/floorplan/inputs.sha256
	$(call openroad_stage,floorplan)

$(eval $(call stage_inputs,pdn,$(FLOW_DIR)/$(BLOCK)/pdn.tcl $(FLOW_SCRIPTS)))
$(PDN_DB): $(FLOORPLAN_DB) $(BLOCK_BUILD_DIR)/pdn/inputs.sha256
	$(call openroad_stage,pdn)

$(eval $(call stage_inputs,place,$(FLOW_DIR)/$(BLOCK)/place.tcl $(FLOW_DIR)/lib/scan.tcl \
  $(FLOW_DIR)/$(BLOCK)/spare.tcl $(FLOW_DIR)/lib/spare.tcl $(FLOW_SCRIPTS)))
$(PLACE_DB): $(PDN_DB) $(BLOCK_BUILD_DIR)/place/inputs.sha256
	$(call openroad_stage,place)

$(eval $(call stage_inputs,clock,$(FLOW_DIR)/$(BLOCK)/clock.tcl $(FLOW_DIR)/lib/clock.tcl $(FLOW_SCRIPTS)))
$(CLOCK_DB): $(PLACE_DB) $(BLOCK_BUILD_DIR)/clock/inputs.sha256
	$(call openroad_stage,clock)

# An ECO edits the database of stage ECO_FROM with the commands in ECO_SCRIPT
export ECO_FROM ?= clock
export ECO_SCRIPT ?=
eco: $(BLOCK_BUILD_DIR)/$(ECO_FROM)/$(DESIGN_NAME).odb $(ECO_SCRIPT)
	$(call openroad_stage,eco)

# Abstract views of a hardened block, from its latest database
# The LEF and each corner's Liberty are written in sessions of their own.
export ABSTRACT_DIR := $(BLOCK_BUILD_DIR)/abstract
export ABSTRACT_FROM_DB := $(lastword $(PLACE_DB) $(wildcard $(CLOCK_DB)) \
  $(wildcard $(BLOCK_BUILD_DIR)/finish/$(DESIGN_NAME).odb))
ABSTRACT_CORNERS := slow typ fast
ABSTRACT_VIEWS := $(ABSTRACT_DIR)/$(DESIGN_NAME).lef \
  $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT_DIR)/$(DESIGN_NAME)_$(corner).lib)

define abstract_view
	@mkdir -p $(ABSTRACT_DIR)
	@echo "== $(BLOCK) abstract $(1)"
	@start=$$(date +%s); \
	ABSTRACT_VIEW=$(1) timeout $(TIME_LIMIT) openroad -no_init -no_splash -exit \
	  $(FLOW_DIR)/$(BLOCK)/abstract.tcl 2>&1 | tee $(ABSTRACT_DIR)/abstract_$(1).log \
	  | awk '/^(flow|abstract):|ERROR|Error/ { print; fflush() }'; \
	echo "== $(BLOCK) abstract $(1) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: abstract
abstract: $(ABSTRACT_VIEWS)

$(ABSTRACT_DIR)/$(DESIGN_NAME).lef: $(ABSTRACT_FROM_DB) $(FLOW_DIR)/$(BLOCK)/abstract.tcl $(FLOW_SCRIPTS)
	$(call abstract_view,lef)

$(ABSTRACT_DIR)/$(DESIGN_NAME)_%.lib: $(ABSTRACT_FROM_DB) $(FLOW_DIR)/$(BLOCK)/abstract.tcl $(FLOW_SCRIPTS)
	$(call abstract_view,$*)

view-files:
	@echo $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(SLOW_LIBS) $(FAST_LIBS) $(GDS_FILES) \
	  $(CDL_FILES) $(VERILOG_MODELS)

.PHONY: lef-files gds-files
lef-files:
	@echo $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

gds-files:
	@echo $(GDS_FILES)

# Floorplan and scan check of the placed database, and its own test on a copy
# with one macro turned round
SELFTEST_DIR ?= $(CURDIR)/build/selftest/check_floorplan
CHECK_SCRIPT ?= scripts/check_floorplan.tcl
CHECK_FLOORPLAN = timeout 600 openroad -no_init -no_splash -exit $(CURDIR)/$(CHECK_SCRIPT) 2>&1 \
  | awk '/^check_floorplan:|ERROR|Error/ { print; fflush() }'

.PHONY: check-floorplan check-floorplan-finished check-floorplan-selftest

check-floorplan: $(PLACE_DB) $(CHECK_SCRIPT)
	CHECK_DB=$(PLACE_DB) CHECK_STAGE=placed $(CHECK_FLOORPLAN)

# The finished database is checked as it stands, so that the check never
# starts the routing stages
CHECK_FINISHED_DB ?= $(BLOCK_BUILD_DIR)/finish/$(DESIGN_NAME).odb
check-floorplan-finished: $(CHECK_SCRIPT)
	@if [ ! -f $(CHECK_FINISHED_DB) ]; then echo "check_floorplan: FAIL no $(CHECK_FINISHED_DB)"; exit 1; fi
	CHECK_DB=$(CHECK_FINISHED_DB) CHECK_STAGE=finished $(CHECK_FLOORPLAN)

check-floorplan-selftest: $(PLACE_DB) $(CHECK_SCRIPT)
	@mkdir -p $(SELFTEST_DIR)
	TURN_FROM=$(PLACE_DB) TURN_TO=$(SELFTEST_DIR)/turned.odb \
	  openroad -no_init -no_splash -exit $(CURDIR)/scripts/turn_macro.tcl 2>&1 | grep '^turn_macro:'
	@echo "check-floorplan-selftest: expecting a failure on a turned macro"
	! CHECK_DB=$(SELFTEST_DIR)/turned.odb CHECK_STAGE=placed $(CHECK_FLOORPLAN) | tee $(SELFTEST_DIR)/check.log
	grep -q 'FAIL orientation' $(SELFTEST_DIR)/check.log
	@echo "check-floorplan-selftest: PASS"


# Spare checks and their own test, on a copy with a cluster short of a cell,
# a cluster moved 300 um from the registers that only it reaches and a spare
# left loose on a clock net, and on a copy thinned to under 1% of spares
.PHONY: check-spares-selftest
check-spares-selftest: $(PLACE_DB) $(CHECK_SCRIPT) scripts/check_spares.tcl scripts/break_spares.tcl
	@mkdir -p $(SELFTEST_DIR)
	BREAK_FROM=$(PLACE_DB) BREAK_TO=$(SELFTEST_DIR)/spares_broken.odb BREAK_THIN_TO=$(SELFTEST_DIR)/spares_thinned.odb \
	  timeout 600 openroad -no_init -no_splash -exit $(CURDIR)/scripts/break_spares.tcl 2>&1 | grep '^break_spares:'
	@echo "check-spares-selftest: expecting failures on broken clusters"
	! CHECK_DB=$(SELFTEST_DIR)/spares_broken.odb CHECK_STAGE=placed $(CHECK_FLOORPLAN) | tee $(SELFTEST_DIR)/spares_broken.log
	for name in spare_clusters spare_reach spare_fixed spare_dont_touch spare_tied spare_unused spare_clock; do \
	  grep -q "FAIL $$name:" $(SELFTEST_DIR)/spares_broken.log || { echo "check-spares-selftest: FAIL no $$name failure"; exit 1; }; \
	done
	@echo "check-spares-selftest: expecting a failure on too few spares"
	! CHECK_DB=$(SELFTEST_DIR)/spares_thinned.odb CHECK_STAGE=placed $(CHECK_FLOORPLAN) | tee $(SELFTEST_DIR)/spares_thinned.log
	grep -q 'FAIL spare_area:' $(SELFTEST_DIR)/spares_thinned.log
	@echo "check-spares-selftest: expecting a failure without SPARE_MIX"
	! env -u SPARE_MIX CHECK_DB=$(PLACE_DB) CHECK_STAGE=placed $(CHECK_FLOORPLAN) | tee $(SELFTEST_DIR)/spares_no_mix.log
	grep -q 'FAIL SPARE_MIX is not set' $(SELFTEST_DIR)/spares_no_mix.log
	@echo "check-spares-selftest: PASS"

# Cell growth by class from the placed to the finished database
.PHONY: cell-growth
cell-growth:
	GROWTH_PLACED_DB=$(PLACE_DB) GROWTH_FINISHED_DB=$(CHECK_FINISHED_DB) timeout 600 \
	  openroad -no_init -no_splash -exit $(CURDIR)/scripts/cell_growth.tcl 2>&1 \
	  | awk '/^cell_growth:|ERROR|Error/ { print; fflush() }'

# Layout picture of the placed database, drawn by KLayout from a DEF
PICTURE := $(BLOCK_BUILD_DIR)/place/$(DESIGN_NAME).png
PICTURE_DEF := $(BLOCK_BUILD_DIR)/place/$(DESIGN_NAME).def

.PHONY: picture
picture: $(PICTURE)

$(PICTURE): $(PLACE_DB) $(CURDIR)/scripts/write_def.tcl $(CURDIR)/scripts/layout_picture.py
	DEF_FROM=$(PLACE_DB) DEF_TO=$(PICTURE_DEF) timeout 600 openroad -no_init -no_splash -exit \
	  $(CURDIR)/scripts/write_def.tcl 2>&1 | grep -E '^write_def:|ERROR'
	timeout 600 klayout -zz -r $(CURDIR)/scripts/layout_picture.py -rd source=$(PICTURE_DEF) -rd image=$@.new \
	  -rd platform=$(PLATFORM_DIR) -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(BLOCK_LEFS)" -rd size=1000
	mv $@.new $@
include flow/route.mk

# The top's finish stage also sources the spare ECO procedures, which the
# finish stage's own list leaves out, so they are stamped on their own
ifeq ($(BLOCK),fsc_top)
$(BLOCK_BUILD_DIR)/finish/spare_eco.sha256: FORCE
	@$(CURDIR)/scripts/content_stamp.sh $@ $(FLOW_DIR)/lib/spare_eco.tcl
$(FINISH_DB): $(BLOCK_BUILD_DIR)/finish/spare_eco.sha256
endif
