# Project checks: scan shift through every chain, four-state reset simulation,
# flat timing across the hierarchy
# Included by the Makefile, or run alone as make -f checks.mk TARGET

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

CHECKS_DIR := build/checks
CHECKS_PLATFORM := build/platform/ihp-sg13g2
CHECKS_STAGES := place clock groute route eco finish

.PHONY: antenna-probe scan-shift-partition scan-shift-top scan-shift-selftest four-state four-state-selftest \
        flat-timing flat-timing-selftest flat-timing-estimate clock-figures clock-figures-selftest \
        compare-masks compare-masks-selftest

# Scan shift settings
# Spare flip-flops hold their clock and scan pins tied until an ECO uses one,
# so no chain holds them, and a flop used by an ECO stays out of the chains.
# Chains are stitched in placement, so every later database holds them. The
# check takes the latest one.
SCAN_SHIFT_DIR := $(CHECKS_DIR)/scan_shift
# In a clean checkout no stage exists when make reads this file, so fall back to
# the placed database that the Makefile builds first.
SCAN_SHIFT_PARTITION_DB := $(or $(lastword $(wildcard $(foreach stage,$(CHECKS_STAGES),build/fsc_partition/$(stage)/fsc_partition.odb))),build/fsc_partition/place/fsc_partition.odb)
SCAN_SHIFT_TOP_DB := $(or $(lastword $(wildcard $(foreach stage,$(CHECKS_STAGES),build/fsc_top/$(stage)/fsc_top.odb))),build/fsc_top/place/fsc_top.odb)
SCAN_SHIFT_REPORT := build/fsc_partition/place/place.log
SCAN_SHIFT_LIBS := sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C \
  RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C
SCAN_SHIFT_UNRESET := scripts/scan_shift/registers_without_reset.txt
SCAN_SHIFT = timeout 1800 python3 scripts/scan_shift/scan_shift.py \
  $(foreach lib,$(SCAN_SHIFT_LIBS),--liberty $(CHECKS_PLATFORM)/lib/$(lib).lib) \
  --clock clk --hold scan_en=1 --hold test_mode=1 --reset rst_n --without-reset $(SCAN_SHIFT_UNRESET) \
  --outside 'spare_*'
WRITE_NETLIST = timeout 600 openroad -no_init -no_splash -exit scripts/scan_shift/write_netlist.tcl 2>&1 \
  | grep -E '^write_netlist:|ERROR'

# Write a level's netlist from its latest database
$(SCAN_SHIFT_DIR)/fsc_partition.v: $(SCAN_SHIFT_PARTITION_DB)
	@test -n "$<" || { echo "scan-shift: no placed database of fsc_partition"; exit 1; }
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(WRITE_NETLIST)

$(SCAN_SHIFT_DIR)/fsc_top.v: $(SCAN_SHIFT_TOP_DB)
	@test -n "$<" || { echo "scan-shift: no placed database of fsc_top"; exit 1; }
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(WRITE_NETLIST)

# Shift through the partition's four chains, then unload them after a reset
scan-shift-partition: $(SCAN_SHIFT_DIR)/fsc_partition.v
	@test -n "$(SCAN_SHIFT_PARTITION_DB)" || { echo "scan-shift: no placed database of fsc_partition"; exit 1; }
	$(SCAN_SHIFT) --netlist $< --top fsc_partition --chains 4 --report $(SCAN_SHIFT_REPORT) \
	  --workdir $(SCAN_SHIFT_DIR)/partition

# Shift through the top's sixteen chains, each through one partition chain,
# then unload them after a reset of both domains
scan-shift-top: $(SCAN_SHIFT_DIR)/fsc_top.v $(SCAN_SHIFT_DIR)/fsc_partition.v
	@test -n "$(SCAN_SHIFT_TOP_DB)" || { echo "scan-shift: no placed database of fsc_top"; exit 1; }
	$(SCAN_SHIFT) --netlist $(SCAN_SHIFT_DIR)/fsc_top.v --netlist $(SCAN_SHIFT_DIR)/fsc_partition.v \
	  --top fsc_top --chains 16 --clock ctl_clk --reset ctl_rst_n --workdir $(SCAN_SHIFT_DIR)/top

# Cut chain 1 in a copy of the partition netlist by tying the scan input of
# its last flop low, swap scan_out[1] and scan_out[2] in another copy, and
# tie the reset of one tone slot's waiting flag high in a third, and expect
# the simulation to fail on each
SCAN_SHIFT_CUT_DIR := $(SCAN_SHIFT_DIR)/selftest
scan-shift-selftest: $(SCAN_SHIFT_DIR)/fsc_partition.v
	@mkdir -p $(SCAN_SHIFT_CUT_DIR)
	flop=$$(sed -n 's/^scan: chain 1 has [0-9]* flops, from .* to //p' $(SCAN_SHIFT_REPORT) | tr -d '\\'); \
	test -n "$$flop"; \
	FLOP="\\$$flop" awk '$$2 == ENVIRON["FLOP"] { cut = 1 } cut && /\.SCD\(/ { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)"); cut = 0; cuts++ } { print } \
	  END { if (cuts != 1) exit 1 }' $< > $(SCAN_SHIFT_CUT_DIR)/fsc_partition_cut.v; \
	echo "scan-shift-selftest: tied the scan input of $$flop low"
	@echo "scan-shift-selftest: expecting a failure on chain 1"
	! $(SCAN_SHIFT) --netlist $(SCAN_SHIFT_CUT_DIR)/fsc_partition_cut.v --top fsc_partition --chains 4 \
	  --report $(SCAN_SHIFT_REPORT) --workdir $(SCAN_SHIFT_CUT_DIR)/run | tee $(SCAN_SHIFT_CUT_DIR)/cut.log
	grep -q 'chain 1: [0-9]* flops, marker out after no cycles' $(SCAN_SHIFT_CUT_DIR)/cut.log
	grep -qE 'chain 0: ([0-9]+) flops, marker out after \1 cycles, 0 of' $(SCAN_SHIFT_CUT_DIR)/cut.log
	sed -e 's/^\( *assign scan_out\[\)1\(\] = .scan_out\[\)1\(\]_buffered\)/\12\21\3/' \
	  -e 's/^\( *assign scan_out\[\)2\(\] = .scan_out\[\)2\(\]_buffered\)/\11\22\3/' \
	  $< > $(SCAN_SHIFT_CUT_DIR)/fsc_partition_swapped.v
	test $$(diff $< $(SCAN_SHIFT_CUT_DIR)/fsc_partition_swapped.v | grep -c '^>') -eq 2
	@echo "scan-shift-selftest: expecting a failure on chains 1 and 2 swapped at scan_out"
	! $(SCAN_SHIFT) --netlist $(SCAN_SHIFT_CUT_DIR)/fsc_partition_swapped.v --top fsc_partition --chains 4 \
	  --report $(SCAN_SHIFT_REPORT) --workdir $(SCAN_SHIFT_CUT_DIR)/run | tee $(SCAN_SHIFT_CUT_DIR)/swapped.log
	grep -q 'chain 1: scan_in\[1\] reaches scan_out\[2\]' $(SCAN_SHIFT_CUT_DIR)/swapped.log
	grep -qE 'chain 2: [0-9]+ flops, marker out after [0-9]+ cycles, [1-9][0-9]* of' $(SCAN_SHIFT_CUT_DIR)/swapped.log
	FLOP='\u_scheduler.g_slot[3].waiting$$_DFF_PN0_' awk '$$2 == ENVIRON["FLOP"] { cut = 1 } \
	  cut && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)"); cut = 0; cuts++ } { print } \
	  END { if (cuts != 1) exit 1 }' $< > $(SCAN_SHIFT_CUT_DIR)/fsc_partition_unreset.v
	@echo "scan-shift-selftest: expecting u_scheduler.g_slot[3].waiting to keep its value through reset"
	! $(SCAN_SHIFT) --netlist $(SCAN_SHIFT_CUT_DIR)/fsc_partition_unreset.v --top fsc_partition --chains 4 \
	  --report $(SCAN_SHIFT_REPORT) --workdir $(SCAN_SHIFT_CUT_DIR)/run | tee $(SCAN_SHIFT_CUT_DIR)/unreset.log
	grep -q 'chain [0-9]*: u_scheduler.g_slot\[3\].waiting keeps its value through reset' $(SCAN_SHIFT_CUT_DIR)/unreset.log
	grep -q 'FAIL 1 problems' $(SCAN_SHIFT_CUT_DIR)/unreset.log
	@echo "scan-shift-selftest: PASS"

# Four-state reset simulation of the RTL
FOUR_STATE_DIR := $(CHECKS_DIR)/four_state
FOUR_STATE := tests/four_state/run_four_state.sh

four-state:
	$(FOUR_STATE) $(FOUR_STATE_DIR)/rtl

# Drop the reset of shot_busy_o in a copy of the shot unit, and expect the
# simulation to find the output unknown
four-state-selftest:
	@mkdir -p $(FOUR_STATE_DIR)/selftest/rtl
	sed '0,/shot_busy_o <= 1.b0;/{/shot_busy_o <= 1.b0;/d}' rtl/fsc_shot.sv \
	  > $(FOUR_STATE_DIR)/selftest/rtl/fsc_shot.sv
	! cmp -s rtl/fsc_shot.sv $(FOUR_STATE_DIR)/selftest/rtl/fsc_shot.sv
	@echo "four-state-selftest: expecting a failure on shot_busy_o"
	! $(FOUR_STATE) $(FOUR_STATE_DIR)/selftest $(FOUR_STATE_DIR)/selftest/rtl
	grep -q 'shot_busy_o is unknown' $(FOUR_STATE_DIR)/selftest/run.log
	@echo "four-state-selftest: PASS"

# Flat timing settings
# Each level's final netlist and parasitics come from its sign-off run. The
# partition's parasitics are read under each of its four instances.
FLAT_TIMING_DIR ?= $(CHECKS_DIR)/flat_timing
FLAT_TIMING_TOP_OUT ?= build/signoff_top/full
FLAT_TIMING_PARTITION_OUT ?= build/signoff_partition/full
FLAT_TIMING_TOP_NETLIST ?= $(FLAT_TIMING_TOP_OUT)/layout/final.v
FLAT_TIMING_PARTITION_NETLIST ?= $(FLAT_TIMING_PARTITION_OUT)/layout/final.v
FLAT_TIMING_TOP_PARASITICS ?= $(FLAT_TIMING_TOP_OUT)/parasitics
FLAT_TIMING_PARTITION_PARASITICS ?= $(FLAT_TIMING_PARTITION_OUT)/parasitics
FLAT_TIMING_SDC_func ?= constraints/fsc_top_func.sdc
FLAT_TIMING_SDC_shift ?= constraints/fsc_top_shift.sdc
FLAT_TIMING_MODES ?= func shift
FLAT_TIMING_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
FLAT_TIMING_PARTITIONS := u_part0 u_part1 u_part2 u_part3
FLAT_TIMING_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
FLAT_TIMING_LIBS_slow_1p08V_125C := $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(FLAT_TIMING_SRAMS),$(CHECKS_PLATFORM)/lib/$(sram)_slow_1p08V_125C.lib)
# The SRAMs have no view at -40 C, so the fast corner takes their -55 C view.
FLAT_TIMING_LIBS_fast_1p32V_m40C := $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(FLAT_TIMING_SRAMS),$(CHECKS_PLATFORM)/lib/$(sram)_fast_1p32V_m55C.lib)

# One STA session for each mode and corner, so that no two corners mix
flat_timing_session = FLAT_TIMING_DIR=$(FLAT_TIMING_DIR) FLAT_TIMING_MODE=$(1) FLAT_TIMING_CORNER=$(2) \
  FLAT_TIMING_SDC=$(FLAT_TIMING_SDC_$(1)) FLAT_TIMING_LIBS="$(FLAT_TIMING_LIBS_$(2))" \
  FLAT_TIMING_TOP_NETLIST=$(FLAT_TIMING_TOP_NETLIST) FLAT_TIMING_PARTITION_NETLIST=$(FLAT_TIMING_PARTITION_NETLIST) \
  FLAT_TIMING_TOP_SPEF=$(FLAT_TIMING_TOP_PARASITICS)/$(2).spef \
  FLAT_TIMING_PARTITION_SPEF=$(FLAT_TIMING_PARTITION_PARASITICS)/$(2).spef \
  FLAT_TIMING_PARTITIONS="$(FLAT_TIMING_PARTITIONS)" \
  timeout 3600 sta -no_init -no_splash -exit scripts/flat_timing.tcl 2>&1 \
  | tee $(FLAT_TIMING_DIR)/$(1).$(2).log | grep --line-buffered '^flat_timing:' \
  || { failed=1; test -f $(FLAT_TIMING_DIR)/$(1).$(2).summary \
       || echo "$(1) $(2) FAIL no result, see $(FLAT_TIMING_DIR)/$(1).$(2).log" > $(FLAT_TIMING_DIR)/$(1).$(2).summary; };

# Time the top and its partitions flat in every mode and corner
flat-timing:
	@mkdir -p $(FLAT_TIMING_DIR)
	@rm -f $(FLAT_TIMING_DIR)/*.summary $(FLAT_TIMING_DIR)/summary.txt
	@failed=0; \
	$(foreach mode,$(FLAT_TIMING_MODES),$(foreach corner,$(FLAT_TIMING_CORNERS),$(call flat_timing_session,$(mode),$(corner)))) \
	cat $(foreach mode,$(FLAT_TIMING_MODES),$(foreach corner,$(FLAT_TIMING_CORNERS),$(FLAT_TIMING_DIR)/$(mode).$(corner).summary)) \
	  > $(FLAT_TIMING_DIR)/summary.txt; \
	echo "flat-timing: summary in $(FLAT_TIMING_DIR)/summary.txt"; \
	sed 's/^/flat-timing: /' $(FLAT_TIMING_DIR)/summary.txt; \
	exit $$failed

# Flat timing before sign-off, on each level's latest database with
# parasitics estimated from placement, for a first look only
FLAT_TIMING_ESTIMATE_DIR := $(FLAT_TIMING_DIR)/estimate
FLAT_TIMING_ESTIMATE = timeout 1200 openroad -no_init -no_splash -exit scripts/flat_timing_estimate.tcl 2>&1 \
  | grep -E '^flat_timing_estimate:|ERROR'

flat-timing-estimate:
	PLATFORM_DIR=$(CHECKS_PLATFORM) ESTIMATE_DB=$(SCAN_SHIFT_PARTITION_DB) ESTIMATE_OUT=$(FLAT_TIMING_ESTIMATE_DIR)/fsc_partition \
	  ESTIMATE_LIBS="$(FLAT_TIMING_LIBS_slow_1p08V_125C)" $(FLAT_TIMING_ESTIMATE)
	PLATFORM_DIR=$(CHECKS_PLATFORM) ESTIMATE_DB=$(SCAN_SHIFT_TOP_DB) ESTIMATE_OUT=$(FLAT_TIMING_ESTIMATE_DIR)/fsc_top \
	  ESTIMATE_LIBS="$(FLAT_TIMING_LIBS_slow_1p08V_125C)" $(FLAT_TIMING_ESTIMATE)
	$(MAKE) --no-print-directory -f checks.mk flat-timing FLAT_TIMING_DIR=$(FLAT_TIMING_ESTIMATE_DIR) \
	  FLAT_TIMING_TOP_OUT=$(FLAT_TIMING_ESTIMATE_DIR)/fsc_top FLAT_TIMING_PARTITION_OUT=$(FLAT_TIMING_ESTIMATE_DIR)/fsc_partition

# Feed flat timing one bad input at a time, in the functional mode at the slow
# corner, and expect each to fail for its own reason
FLAT_TIMING_SELFTEST_DIR := $(FLAT_TIMING_DIR)/selftest
flat_timing_case = $(MAKE) --no-print-directory -f checks.mk flat-timing FLAT_TIMING_MODES=func \
  FLAT_TIMING_CORNERS=slow_1p08V_125C FLAT_TIMING_DIR=$(FLAT_TIMING_SELFTEST_DIR)/$(1)
flat_timing_case_log = $(FLAT_TIMING_SELFTEST_DIR)/$(1)/func.slow_1p08V_125C.log

flat-timing-selftest:
	@rm -rf $(FLAT_TIMING_SELFTEST_DIR)
	@mkdir -p $(FLAT_TIMING_SELFTEST_DIR)/inputs
	@echo "flat-timing-selftest: expecting a failure on a missing partition SPEF"
	! $(call flat_timing_case,missing) FLAT_TIMING_PARTITION_PARASITICS=$(FLAT_TIMING_SELFTEST_DIR)/none
	grep -q 'FAIL missing .*/none/slow_1p08V_125C.spef' $(call flat_timing_case_log,missing)
	sed 's/^module fsc_partition /module fsc_partition_renamed /' $(FLAT_TIMING_PARTITION_NETLIST) \
	  > $(FLAT_TIMING_SELFTEST_DIR)/inputs/fsc_partition.v
	! cmp -s $(FLAT_TIMING_PARTITION_NETLIST) $(FLAT_TIMING_SELFTEST_DIR)/inputs/fsc_partition.v
	@echo "flat-timing-selftest: expecting a failure on partitions left unlinked"
	! $(call flat_timing_case,unlinked) FLAT_TIMING_PARTITION_NETLIST=$(FLAT_TIMING_SELFTEST_DIR)/inputs/fsc_partition.v
	grep -q 'module fsc_partition not found for instance u_part0' $(call flat_timing_case_log,unlinked)
	grep -q 'FAIL link_design' $(call flat_timing_case_log,unlinked)
	awk '/^\*D_NET / && !dropped { held = $$0; name = $$2; holding = 1; port = 0; load = 0; next } \
	  holding { held = held "\n" $$0; if (/^\*P /) port = 1; if (/^\*I [^ ]+ I/) load = 1; \
	    if (/^\*END/) { holding = 0; if (port || !load) print held; else { dropped = 1; print name > "/dev/stderr" } } next } \
	  { print } END { if (!dropped) exit 1 }' $(FLAT_TIMING_PARTITION_PARASITICS)/slow_1p08V_125C.spef \
	  2> $(FLAT_TIMING_SELFTEST_DIR)/inputs/dropped_net.txt > $(FLAT_TIMING_SELFTEST_DIR)/inputs/slow_1p08V_125C.spef
	@echo "flat-timing-selftest: expecting a failure on net $$(cat $(FLAT_TIMING_SELFTEST_DIR)/inputs/dropped_net.txt) left out of the partition SPEF"
	! $(call flat_timing_case,unannotated) FLAT_TIMING_PARTITION_PARASITICS=$(FLAT_TIMING_SELFTEST_DIR)/inputs
	grep -q 'FAIL 4 loaded nets without parasitics' $(call flat_timing_case_log,unannotated)
	mkdir -p $(FLAT_TIMING_SELFTEST_DIR)/inputs/renamed
	sed '0,/^\*D_NET [^ ]*/s//*D_NET no_such_net/' $(FLAT_TIMING_PARTITION_PARASITICS)/slow_1p08V_125C.spef \
	  > $(FLAT_TIMING_SELFTEST_DIR)/inputs/renamed/slow_1p08V_125C.spef
	grep -q '^\*D_NET no_such_net ' $(FLAT_TIMING_SELFTEST_DIR)/inputs/renamed/slow_1p08V_125C.spef
	@echo "flat-timing-selftest: expecting a failure on a partition SPEF net that the netlist lacks"
	! $(call flat_timing_case,unread) FLAT_TIMING_PARTITION_PARASITICS=$(FLAT_TIMING_SELFTEST_DIR)/inputs/renamed
	grep -q 'net no_such_net not found' $(call flat_timing_case_log,unread)
	grep -q 'FAIL read_spef' $(call flat_timing_case_log,unread)
	sed '/shot_busy_o/d' $(FLAT_TIMING_SDC_func) > $(FLAT_TIMING_SELFTEST_DIR)/inputs/unconstrained.sdc
	test $$(diff $(FLAT_TIMING_SDC_func) $(FLAT_TIMING_SELFTEST_DIR)/inputs/unconstrained.sdc | grep -c '^<') -eq 2
	@echo "flat-timing-selftest: expecting a failure on shot_busy_o without an output delay"
	! $(call flat_timing_case,unconstrained) FLAT_TIMING_SDC_func=$(FLAT_TIMING_SELFTEST_DIR)/inputs/unconstrained.sdc
	grep -q 'shot_busy_o' $(call flat_timing_case_log,unconstrained)
	grep -q 'FAIL check_setup found problems' $(call flat_timing_case_log,unconstrained)
	sed 's/^create_clock -name clk -period 8.333 /create_clock -name clk -period 4.0 /' $(FLAT_TIMING_SDC_func) \
	  > $(FLAT_TIMING_SELFTEST_DIR)/inputs/fast_clock.sdc
	grep -q 'period 4.0 ' $(FLAT_TIMING_SELFTEST_DIR)/inputs/fast_clock.sdc
	@echo "flat-timing-selftest: expecting a failure on clk cut to 4 ns"
	! $(call flat_timing_case,fast_clock) FLAT_TIMING_SDC_func=$(FLAT_TIMING_SELFTEST_DIR)/inputs/fast_clock.sdc
	grep -q 'FAIL setup WNS -.*negative slack' $(call flat_timing_case_log,fast_clock)
	@echo "flat-timing-selftest: PASS"

# Clock figures settings
# Each level alone and the flat hierarchy come from the sign-off runs, with
# late arrivals at the slow corner and early ones at the fast corner.
CLOCK_FIGURES_DIR ?= $(CHECKS_DIR)/clock_figures
CLOCK_FIGURES_TOP_OUT ?= build/signoff_top/full
CLOCK_FIGURES_PARTITION_OUT ?= build/signoff_partition/full
CLOCK_FIGURES_TOP_NETLIST ?= $(CLOCK_FIGURES_TOP_OUT)/layout/final.v
CLOCK_FIGURES_PARTITION_NETLIST ?= $(CLOCK_FIGURES_PARTITION_OUT)/layout/final.v
CLOCK_FIGURES_TOP_PARASITICS ?= $(CLOCK_FIGURES_TOP_OUT)/parasitics
CLOCK_FIGURES_PARTITION_PARASITICS ?= $(CLOCK_FIGURES_PARTITION_OUT)/parasitics
CLOCK_FIGURES_TOP_REPORT ?= $(CLOCK_FIGURES_TOP_OUT)/report.json
CLOCK_FIGURES_PARTITION_REPORT ?= $(CLOCK_FIGURES_PARTITION_OUT)/report.json
CLOCK_FIGURES_VIEWS ?= build/fsc_top/partition
CLOCK_FIGURES_SDC_partition ?= constraints/fsc_partition_func.sdc
CLOCK_FIGURES_SDC_top ?= constraints/fsc_top_func.sdc
CLOCK_FIGURES_LEVELS ?= partition top flat
CLOCK_FIGURES_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
CLOCK_FIGURES_ARRIVAL_slow_1p08V_125C := arrival_max_rise
CLOCK_FIGURES_ARRIVAL_fast_1p32V_m40C := arrival_min_rise
CLOCK_FIGURES_VIEW_slow_1p08V_125C := slow
CLOCK_FIGURES_VIEW_fast_1p32V_m40C := fast
# Cell areas are taken from the slow Liberty, so cells are classed in that
# corner's sessions only.
CLOCK_FIGURES_AREA_CORNER := slow_1p08V_125C

clock_figures_partition = CLOCK_FIGURES_DESIGN=fsc_partition CLOCK_FIGURES_LIBS="$(FLAT_TIMING_LIBS_$(1))" \
  CLOCK_FIGURES_NETLISTS=$(CLOCK_FIGURES_PARTITION_NETLIST) CLOCK_FIGURES_SPEF=$(CLOCK_FIGURES_PARTITION_PARASITICS)/$(1).spef \
  CLOCK_FIGURES_SDC=$(CLOCK_FIGURES_SDC_partition) CLOCK_FIGURES_REPORT=$(CLOCK_FIGURES_PARTITION_REPORT)
clock_figures_top = CLOCK_FIGURES_DESIGN=fsc_top \
  CLOCK_FIGURES_LIBS="$(CHECKS_PLATFORM)/lib/sg13g2_stdcell_$(1).lib $(CLOCK_FIGURES_VIEWS)/fsc_partition_$(CLOCK_FIGURES_VIEW_$(1)).lib" \
  CLOCK_FIGURES_NETLISTS=$(CLOCK_FIGURES_TOP_NETLIST) CLOCK_FIGURES_SPEF=$(CLOCK_FIGURES_TOP_PARASITICS)/$(1).spef \
  CLOCK_FIGURES_SDC=$(CLOCK_FIGURES_SDC_top) CLOCK_FIGURES_REPORT=$(CLOCK_FIGURES_TOP_REPORT)
clock_figures_flat = CLOCK_FIGURES_DESIGN=fsc_top CLOCK_FIGURES_LIBS="$(FLAT_TIMING_LIBS_$(1))" \
  CLOCK_FIGURES_NETLISTS="$(CLOCK_FIGURES_PARTITION_NETLIST) $(CLOCK_FIGURES_TOP_NETLIST)" \
  CLOCK_FIGURES_SPEF=$(CLOCK_FIGURES_TOP_PARASITICS)/$(1).spef \
  CLOCK_FIGURES_PARTITION_SPEF=$(CLOCK_FIGURES_PARTITION_PARASITICS)/$(1).spef \
  CLOCK_FIGURES_SDC=$(CLOCK_FIGURES_SDC_top) CLOCK_FIGURES_PARTITIONS="$(FLAT_TIMING_PARTITIONS)"

# One STA session for each level and corner, so that no two corners mix
# A session passes only with its own PASS line and no warning in its log.
clock_figures_file = $(CLOCK_FIGURES_DIR)/$(2).$(1)
clock_figures_session = CLOCK_FIGURES_DIR=$(CLOCK_FIGURES_DIR) CLOCK_FIGURES_LEVEL=$(1) CLOCK_FIGURES_CORNER=$(2) \
  CLOCK_FIGURES_ARRIVAL=$(CLOCK_FIGURES_ARRIVAL_$(2)) CLOCK_FIGURES_SRAMS="$(FLAT_TIMING_SRAMS)" \
  $(if $(filter $(2),$(CLOCK_FIGURES_AREA_CORNER)),CLOCK_FIGURES_AREAS=1) $(call clock_figures_$(1),$(2)) \
  timeout 3600 sta -no_init -no_splash -exit scripts/clock_figures.tcl 2>&1 \
  | tee $(call clock_figures_file,$(1),$(2)).log | grep --line-buffered -E '^(clock_figures:|Error|Warning)' \
  || failed=1; \
  if grep -q -E '^(Error|Warning)' $(call clock_figures_file,$(1),$(2)).log \
    && ! grep -q ' FAIL ' $(call clock_figures_file,$(1),$(2)).summary 2>/dev/null; then \
    echo "$(2) $(1) FAIL warnings in $(call clock_figures_file,$(1),$(2)).log" > $(call clock_figures_file,$(1),$(2)).summary; fi; \
  test -f $(call clock_figures_file,$(1),$(2)).summary \
  || echo "$(2) $(1) FAIL no result, see $(call clock_figures_file,$(1),$(2)).log" > $(call clock_figures_file,$(1),$(2)).summary; \
  grep -q '^$(2) $(1) PASS' $(call clock_figures_file,$(1),$(2)).summary || failed=1;

# Gather a corner's sections into its table
clock_figures_table = { \
  echo "Clock figures at $(1), from $(CLOCK_FIGURES_TOP_OUT) and $(CLOCK_FIGURES_PARTITION_OUT)"; \
  echo "make clock-figures at commit $$(git describe --always --dirty), partition views $(CLOCK_FIGURES_VIEWS)"; \
  $(if $(filter $(1),$(CLOCK_FIGURES_AREA_CORNER)),,echo "Cells by class stand in the $(CLOCK_FIGURES_AREA_CORNER) table.";) \
  for level in $(CLOCK_FIGURES_LEVELS); do \
    echo; cat $(CLOCK_FIGURES_DIR)/$(1).$$level.txt 2>/dev/null || echo "$$level: no result"; \
  done; } > $(CLOCK_FIGURES_DIR)/$(1).txt;

# Report clock arrival at each level's registers and flat, with the sign-off
# clock figures and the cells by class
clock-figures:
	@mkdir -p $(CLOCK_FIGURES_DIR)
	@rm -f $(CLOCK_FIGURES_DIR)/*.summary $(CLOCK_FIGURES_DIR)/*.txt
	@failed=0; \
	$(foreach corner,$(CLOCK_FIGURES_CORNERS),$(foreach level,$(CLOCK_FIGURES_LEVELS),$(call clock_figures_session,$(level),$(corner)))) \
	$(foreach corner,$(CLOCK_FIGURES_CORNERS),$(call clock_figures_table,$(corner))) \
	cat $(foreach corner,$(CLOCK_FIGURES_CORNERS),$(foreach level,$(CLOCK_FIGURES_LEVELS),$(call clock_figures_file,$(level),$(corner)).summary)) \
	  > $(CLOCK_FIGURES_DIR)/summary.txt; \
	echo "clock-figures: tables in $(foreach corner,$(CLOCK_FIGURES_CORNERS),$(CLOCK_FIGURES_DIR)/$(corner).txt)"; \
	sed 's/^/clock-figures: /' $(CLOCK_FIGURES_DIR)/summary.txt; \
	exit $$failed

# Feed the clock figures one bad input at a time, at the slow corner, and
# expect each to fail for its own reason
CLOCK_FIGURES_SELFTEST_DIR := $(CLOCK_FIGURES_DIR)/selftest
clock_figures_case = $(MAKE) --no-print-directory -f checks.mk clock-figures CLOCK_FIGURES_CORNERS=slow_1p08V_125C \
  CLOCK_FIGURES_DIR=$(CLOCK_FIGURES_SELFTEST_DIR)/$(1) CLOCK_FIGURES_LEVELS=$(2)
clock_figures_case_log = $(CLOCK_FIGURES_SELFTEST_DIR)/$(1)/slow_1p08V_125C.$(2).log

clock-figures-selftest:
	@rm -rf $(CLOCK_FIGURES_SELFTEST_DIR)
	@mkdir -p $(CLOCK_FIGURES_SELFTEST_DIR)/inputs
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["port_skew_ns"]; \
	  json.dump(report, open(sys.argv[2], "w"), indent=1)' $(CLOCK_FIGURES_TOP_REPORT) $(CLOCK_FIGURES_SELFTEST_DIR)/inputs/report.json
	@echo "clock-figures-selftest: expecting a failure on a top report.json without port_skew_ns"
	! $(call clock_figures_case,no_port_skew,top) CLOCK_FIGURES_TOP_REPORT=$(CLOCK_FIGURES_SELFTEST_DIR)/inputs/report.json
	grep -q 'FAIL .*/inputs/report.json has no figures.port_skew_ns' $(call clock_figures_case_log,no_port_skew,top)
	sed -E '0,/^( +sg13g2_buf_[0-9]+ )place([0-9]+) \(/s//\1stray_buffer\2 (/' $(CLOCK_FIGURES_PARTITION_NETLIST) \
	  > $(CLOCK_FIGURES_SELFTEST_DIR)/inputs/fsc_partition.v
	test $$(diff $(CLOCK_FIGURES_PARTITION_NETLIST) $(CLOCK_FIGURES_SELFTEST_DIR)/inputs/fsc_partition.v | grep -c '^>') -eq 1
	buffer=$$(grep -o -m 1 'stray_buffer[0-9]*' $(CLOCK_FIGURES_SELFTEST_DIR)/inputs/fsc_partition.v); \
	sed "s/^\(\*[0-9]* \)place$${buffer#stray_buffer}$$/\1$$buffer/" $(CLOCK_FIGURES_PARTITION_PARASITICS)/slow_1p08V_125C.spef \
	  > $(CLOCK_FIGURES_SELFTEST_DIR)/inputs/slow_1p08V_125C.spef
	test $$(diff $(CLOCK_FIGURES_PARTITION_PARASITICS)/slow_1p08V_125C.spef \
	  $(CLOCK_FIGURES_SELFTEST_DIR)/inputs/slow_1p08V_125C.spef | grep -c '^>') -eq 1
	@echo "clock-figures-selftest: expecting a failure on a partition buffer renamed stray_buffer"
	! $(call clock_figures_case,unclassified,partition) \
	  CLOCK_FIGURES_PARTITION_NETLIST=$(CLOCK_FIGURES_SELFTEST_DIR)/inputs/fsc_partition.v \
	  CLOCK_FIGURES_PARTITION_PARASITICS=$(CLOCK_FIGURES_SELFTEST_DIR)/inputs
	grep -q 'stray_buffer[0-9]* (sg13g2_buf_[0-9]*) is in no class' $(call clock_figures_case_log,unclassified,partition)
	grep -q 'FAIL 1 instances in no class' $(call clock_figures_case_log,unclassified,partition)
	@echo "clock-figures-selftest: expecting a failure on a missing partition view"
	! $(call clock_figures_case,missing_view,top) CLOCK_FIGURES_VIEWS=$(CLOCK_FIGURES_SELFTEST_DIR)/none
	grep -q 'FAIL missing .*/none/fsc_partition_slow.lib' $(call clock_figures_case_log,missing_view,top)
	sed 's/^set_case_analysis 0 \[get_ports test_mode\]$$/set_case_analysis 0 [get_ports test_mod]/' \
	  $(CLOCK_FIGURES_SDC_partition) > $(CLOCK_FIGURES_SELFTEST_DIR)/inputs/unmatched.sdc
	test $$(diff $(CLOCK_FIGURES_SDC_partition) $(CLOCK_FIGURES_SELFTEST_DIR)/inputs/unmatched.sdc | grep -c '^>') -eq 1
	@echo "clock-figures-selftest: expecting a failure on a case analysis of port test_mod, which does not exist"
	! $(call clock_figures_case,unmatched,partition) CLOCK_FIGURES_SDC_partition=$(CLOCK_FIGURES_SELFTEST_DIR)/inputs/unmatched.sdc
	grep -q "port 'test_mod' not found" $(call clock_figures_case_log,unmatched,partition)
	grep -q 'FAIL read_sdc .*unmatched.sdc gave 1 warnings' $(call clock_figures_case_log,unmatched,partition)
	@echo "clock-figures-selftest: PASS"

# Power breakdown settings
# POWER_SIGNOFF_OUT is a sign-off output folder of the level. At the top, the
# partition run is the one that the levels check of its report.json names.
POWER_LEVEL ?= partition
POWER_SIGNOFF_OUT ?= build/signoff_$(POWER_LEVEL)/full
POWER_DIR ?= $(CHECKS_DIR)/power/$(POWER_LEVEL)
POWER_LIBERTY ?= $(firstword $(wildcard $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib)
POWER_BREAKDOWN = timeout 3600 python3 scripts/power_breakdown.py --liberty $(POWER_LIBERTY) --threads 4 \
  --signoff-out $(POWER_SIGNOFF_OUT) --level $(POWER_LEVEL)

.PHONY: power-breakdown power-breakdown-selftest

# Break a sign-off run's power down by class, clock part, unit and register group
power-breakdown:
	$(POWER_BREAKDOWN) --out-dir $(POWER_DIR)

# Feed bad copies of the run's inputs one at a time, and expect each to fail
# for its own reason
power-breakdown-selftest:
	$(POWER_BREAKDOWN) --selftest --out-dir $(POWER_DIR)/selftest

# Stricter antenna probe of both levels' GDS, recorded, not judged
ANTENNA_PROBE_DIR := build/checks/antenna_probe
antenna-probe:
	@mkdir -p $(ANTENNA_PROBE_DIR)
	scripts/antenna_probe.sh build/fsc_partition/finish/fsc_partition.gds fsc_partition $(ANTENNA_PROBE_DIR)/partition \
	  | tee $(ANTENNA_PROBE_DIR)/partition.txt
	scripts/antenna_probe.sh build/fsc_top/finish/fsc_top.gds fsc_top $(ANTENNA_PROBE_DIR)/top \
	  | tee $(ANTENNA_PROBE_DIR)/top.txt

# TopMetal2 space beside wide lines in the top's GDS
# The sign-off command does not judge the kit's recommended rule TM2.bR, and
# the kit's deck misses it between two wide lines, so this check measures the
# rule as written. Only the top draws TopMetal2; the partition has none.
TM2_SPACE_PYTHON ?= $(or $(PYTHON_EXE),python3)
TM2_SPACE = timeout 1800 $(TM2_SPACE_PYTHON) scripts/check_tm2_wide_space.py
TM2_SPACE_DIR := $(CHECKS_DIR)/tm2_space
TM2_SPACE_GDS ?= build/fsc_top/finish/fsc_top.gds
.PHONY: check-tm2-space check-tm2-space-selftest
check-tm2-space:
	@mkdir -p $(TM2_SPACE_DIR)
	$(TM2_SPACE) --gds $(TM2_SPACE_GDS) --top fsc_top --report $(TM2_SPACE_DIR)/fsc_top.txt

# Planted pairs must give their markers, and a missing file, a missing top
# cell and a layout without TopMetal2 must fail
check-tm2-space-selftest:
	@rm -rf $(TM2_SPACE_DIR)/selftest && mkdir -p $(TM2_SPACE_DIR)/selftest
	$(TM2_SPACE) --selftest $(TM2_SPACE_DIR)/selftest
	@echo "check-tm2-space-selftest: expecting a failure on a missing file"
	! $(TM2_SPACE) --gds $(TM2_SPACE_DIR)/selftest/missing.gds --top pair | tee $(TM2_SPACE_DIR)/selftest/missing.log
	grep -q 'FAIL no GDS at' $(TM2_SPACE_DIR)/selftest/missing.log
	@echo "check-tm2-space-selftest: expecting a failure on a missing top cell"
	! $(TM2_SPACE) --gds $(TM2_SPACE_DIR)/selftest/wide_pair_5um.gds --top fsc_top | tee $(TM2_SPACE_DIR)/selftest/top.log
	grep -q 'has no cell fsc_top' $(TM2_SPACE_DIR)/selftest/top.log
	@echo "check-tm2-space-selftest: expecting a failure on a layout without TopMetal2"
	! $(TM2_SPACE) --gds $(COMPARE_MASKS_CELLS) --top sg13g2_inv_1 | tee $(TM2_SPACE_DIR)/selftest/bare.log
	grep -q -E 'has no TopMetal2 (layer|shape)' $(TM2_SPACE_DIR)/selftest/bare.log
	@echo "check-tm2-space-selftest: PASS"

# Integration figures settings
# One STA session for each mode and corner, so that no two corners mix
INTEGRATION_FIGURES_DIR ?= build/integration
INTEGRATION_FIGURES_TOP_OUT ?= build/signoff_top/full
INTEGRATION_FIGURES_VIEWS ?= build/fsc_top/partition
INTEGRATION_FIGURES_SDC_func ?= constraints/fsc_top_func.sdc
INTEGRATION_FIGURES_SDC_shift ?= constraints/fsc_top_shift.sdc
INTEGRATION_FIGURES_CELLS_slow := $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
INTEGRATION_FIGURES_CELLS_fast := $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
INTEGRATION_FIGURES_SPEF_slow := slow_1p08V_125C
INTEGRATION_FIGURES_SPEF_fast := fast_1p32V_m40C

integration_figures_log = $(INTEGRATION_FIGURES_DIR)/$(1).$(2).log
integration_figures_session = FIGURES_MODE=$(1) FIGURES_CORNER=$(2) FIGURES_SDC=$(INTEGRATION_FIGURES_SDC_$(1)) \
  FIGURES_LIBS="$(INTEGRATION_FIGURES_CELLS_$(2)) $(INTEGRATION_FIGURES_VIEWS)/fsc_partition_$(2).lib" \
  FIGURES_NETLIST=$(INTEGRATION_FIGURES_TOP_OUT)/layout/final.v \
  FIGURES_SPEF=$(INTEGRATION_FIGURES_TOP_OUT)/parasitics/$(INTEGRATION_FIGURES_SPEF_$(2)).spef \
  FIGURES_TABLE=$(INTEGRATION_FIGURES_DIR)/$(1).$(2).txt \
  timeout 1800 sta -no_init -no_splash -exit scripts/integration_figures.tcl 2>&1 \
  | tee $(call integration_figures_log,$(1),$(2)) | grep --line-buffered -E '^(integration_figures:|Error|Warning)'; \
  if grep -q -E '^(Error|Warning)' $(call integration_figures_log,$(1),$(2)); then \
    echo "integration-figures: FAIL warnings in $(call integration_figures_log,$(1),$(2))"; exit 1; fi;

# Time the cross-domain paths, reset bounds and port groups of the top's
# sign-off layout in both modes and corners
.PHONY: integration-figures
integration-figures:
	@mkdir -p $(INTEGRATION_FIGURES_DIR)
	@rm -f $(INTEGRATION_FIGURES_DIR)/figures.txt
	@$(foreach mode,func shift,$(foreach corner,slow fast,$(call integration_figures_session,$(mode),$(corner))))
	@{ echo "# make integration-figures at commit $$(git describe --always --dirty), sign-off $(INTEGRATION_FIGURES_TOP_OUT), views $(INTEGRATION_FIGURES_VIEWS)"; \
	  printf '%-20s %-5s %-6s %-9s %8s  %s  %s\n' figure mode corner kind slack_ns start end; \
	  cat $(foreach mode,func shift,$(foreach corner,slow fast,$(INTEGRATION_FIGURES_DIR)/$(mode).$(corner).txt)); \
	} > $(INTEGRATION_FIGURES_DIR)/figures.txt.tmp
	@mv $(INTEGRATION_FIGURES_DIR)/figures.txt.tmp $(INTEGRATION_FIGURES_DIR)/figures.txt
	@echo "integration-figures: table in $(INTEGRATION_FIGURES_DIR)/figures.txt"

# Mask comparison settings
# An empty COMPARE_MASKS_TOP takes the single top cell that both files share.
COMPARE_MASKS_PYTHON ?= $(or $(PYTHON_EXE),python3)
COMPARE_MASKS = timeout 1800 $(COMPARE_MASKS_PYTHON) scripts/compare_masks.py
COMPARE_MASKS_BASE ?=
COMPARE_MASKS_ECO ?=
COMPARE_MASKS_TOP ?=
COMPARE_MASKS_REPORT ?= $(CHECKS_DIR)/compare_masks/report.csv

# Compare two GDS files layer by layer, and fail on any change outside the
# metal and via layers
compare-masks:
	@test -n "$(COMPARE_MASKS_BASE)" -a -n "$(COMPARE_MASKS_ECO)" \
	  || { echo "compare-masks: FAIL set COMPARE_MASKS_BASE and COMPARE_MASKS_ECO"; exit 1; }
	@mkdir -p $(dir $(COMPARE_MASKS_REPORT))
	$(COMPARE_MASKS) --base $(COMPARE_MASKS_BASE) --eco $(COMPARE_MASKS_ECO) \
	  $(if $(COMPARE_MASKS_TOP),--top $(COMPARE_MASKS_TOP)) --report $(COMPARE_MASKS_REPORT)

# Copy one kit cell into a GDS of its own at a given database unit, with an
# optional box given as layer, datatype and corners in um
COMPARE_MASKS_SELFTEST_DIR := $(CHECKS_DIR)/compare_masks_selftest
COMPARE_MASKS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
compare_masks_copy = $(COMPARE_MASKS_PYTHON) -c 'import sys; import klayout.db as db; \
  kit = db.Layout(); kit.read(sys.argv[1]); layout = db.Layout(); layout.dbu = float(sys.argv[3]); \
  cell = layout.create_cell(sys.argv[2]); cell.copy_tree(kit.cell(sys.argv[2])); box = sys.argv[5:]; \
  cell.shapes(layout.layer(int(box[0]), int(box[1]))).insert(db.DBox(*map(float, box[2:]))) if box else None; \
  layout.write(sys.argv[4]); print("compare-masks-selftest: wrote", sys.argv[4])' $(COMPARE_MASKS_CELLS)
compare_masks_case = $(COMPARE_MASKS) --base $(COMPARE_MASKS_SELFTEST_DIR)/inv_1.gds \
  --eco $(COMPARE_MASKS_SELFTEST_DIR)/$(1).gds --report $(COMPARE_MASKS_SELFTEST_DIR)/$(1).csv \
  | tee $(COMPARE_MASKS_SELFTEST_DIR)/$(1).log

# Compare sg13g2_inv_1 with itself and with changed copies, and expect each
# result for its own reason
compare-masks-selftest:
	@rm -rf $(COMPARE_MASKS_SELFTEST_DIR)
	@mkdir -p $(COMPARE_MASKS_SELFTEST_DIR)
	@$(compare_masks_copy) sg13g2_inv_1 0.001 $(COMPARE_MASKS_SELFTEST_DIR)/inv_1.gds
	@$(compare_masks_copy) sg13g2_inv_1 0.001 $(COMPARE_MASKS_SELFTEST_DIR)/gatpoly.gds 5 0 3.0 0.0 4.0 0.5
	@$(compare_masks_copy) sg13g2_inv_1 0.001 $(COMPARE_MASKS_SELFTEST_DIR)/metal3.gds 30 0 0.0 1.0 2.0 1.5
	@$(compare_masks_copy) sg13g2_inv_1 0.0005 $(COMPARE_MASKS_SELFTEST_DIR)/fine_grid.gds
	@$(compare_masks_copy) sg13g2_inv_1 0.001 $(COMPARE_MASKS_SELFTEST_DIR)/unnamed.gds 255 0 0.0 1.0 2.0 1.5
	@$(compare_masks_copy) sg13g2_buf_1 0.001 $(COMPARE_MASKS_SELFTEST_DIR)/buf_1.gds
	@echo "compare-masks-selftest: expecting a pass with no layer changed on sg13g2_inv_1 against itself"
	$(call compare_masks_case,inv_1)
	grep -q '^compare_masks: PASS no layer differs$$' $(COMPARE_MASKS_SELFTEST_DIR)/inv_1.log
	test $$(grep -c ',same,0.000000,0,0$$' $(COMPARE_MASKS_SELFTEST_DIR)/inv_1.csv) -eq 9
	test $$(wc -l < $(COMPARE_MASKS_SELFTEST_DIR)/inv_1.csv) -eq 10
	@echo "compare-masks-selftest: expecting a failure on a 0.5 um2 box added on GatPoly"
	! $(call compare_masks_case,gatpoly)
	grep -q '^compare_masks: FAIL base layers differ: GatPoly.drawing 5/0 0.500000 um2$$' \
	  $(COMPARE_MASKS_SELFTEST_DIR)/gatpoly.log
	@echo "compare-masks-selftest: expecting a pass that lists a 1 um2 box added on Metal3"
	$(call compare_masks_case,metal3)
	grep -q '^compare_masks: PASS only metal and via layers differ: Metal3.drawing 30/0 1.000000 um2$$' \
	  $(COMPARE_MASKS_SELFTEST_DIR)/metal3.log
	grep -q '^30,0,Metal3.drawing,metal,differs,1.000000,1,0$$' $(COMPARE_MASKS_SELFTEST_DIR)/metal3.csv
	@echo "compare-masks-selftest: expecting a pass with no layer changed on a copy at a 0.5 nm database unit"
	$(call compare_masks_case,fine_grid)
	grep -q 'database units differ, so both files are compared at 0.0005 um' $(COMPARE_MASKS_SELFTEST_DIR)/fine_grid.log
	grep -q '^compare_masks: PASS no layer differs$$' $(COMPARE_MASKS_SELFTEST_DIR)/fine_grid.log
	@echo "compare-masks-selftest: expecting a failure on a box added on layer 255, which the kit does not name"
	! $(call compare_masks_case,unnamed)
	grep -q '^compare_masks: FAIL layers the kit does not name: 255/0$$' $(COMPARE_MASKS_SELFTEST_DIR)/unnamed.log
	@echo "compare-masks-selftest: expecting a failure on sg13g2_buf_1 against sg13g2_inv_1"
	! $(call compare_masks_case,buf_1)
	grep -q '^compare_masks: FAIL different top cells: ' $(COMPARE_MASKS_SELFTEST_DIR)/buf_1.log
	@echo "compare-masks-selftest: expecting a failure on a missing file"
	! $(call compare_masks_case,missing)
	grep -q '^compare_masks: FAIL cannot read .*/missing.gds: no such file$$' $(COMPARE_MASKS_SELFTEST_DIR)/missing.log
	test ! -e $(COMPARE_MASKS_SELFTEST_DIR)/missing.csv
	@echo "compare-masks-selftest: PASS"

# Pin comparison settings
# An ECO that keeps a block's pins must leave the block's abstract with the
# same pin shapes as the base's.
COMPARE_PINS = timeout 600 python3 scripts/compare_lef_pins.py
COMPARE_PINS_BASE ?= build/fsc_top/partition/fsc_partition.lef
COMPARE_PINS_ECO ?=

.PHONY: compare-pins compare-pins-selftest

# Compare the pins of two abstracts shape by shape
compare-pins:
	@test -n "$(COMPARE_PINS_ECO)" || { echo "compare-pins: FAIL set COMPARE_PINS_ECO"; exit 1; }
	$(COMPARE_PINS) $(COMPARE_PINS_BASE) $(COMPARE_PINS_ECO)

# Compare a small abstract with itself, then with a copy that has its pin
# moved by a track, and expect the second to fail
COMPARE_PINS_SELFTEST_DIR := $(CHECKS_DIR)/compare_pins_selftest
compare-pins-selftest:
	@rm -rf $(COMPARE_PINS_SELFTEST_DIR)
	@mkdir -p $(COMPARE_PINS_SELFTEST_DIR)
	printf 'MACRO block\n  PIN a\n    PORT\n      LAYER Metal2 ;\n        RECT  1.00 0 1.20 0.72 ;\n    END\n  END a\nEND block\n' \
	  > $(COMPARE_PINS_SELFTEST_DIR)/base.lef
	sed 's/RECT  1.00 0 1.20/RECT  1.48 0 1.68/' $(COMPARE_PINS_SELFTEST_DIR)/base.lef > $(COMPARE_PINS_SELFTEST_DIR)/moved.lef
	$(COMPARE_PINS) $(COMPARE_PINS_SELFTEST_DIR)/base.lef $(COMPARE_PINS_SELFTEST_DIR)/base.lef
	@echo "compare-pins-selftest: expecting a failure on a moved pin"
	! $(COMPARE_PINS) $(COMPARE_PINS_SELFTEST_DIR)/base.lef $(COMPARE_PINS_SELFTEST_DIR)/moved.lef \
	  | tee $(COMPARE_PINS_SELFTEST_DIR)/moved.log
	grep -q 'a differs' $(COMPARE_PINS_SELFTEST_DIR)/moved.log
	@echo "compare-pins-selftest: PASS"

# Exception trace settings
# The trace reads the top's sign-off run and the constraints resolved on its
# finished database, so it follows make signoff-top.
TRACE_EXCEPTIONS_DIR ?= $(CHECKS_DIR)/exceptions
TRACE_EXCEPTIONS_OUT ?= build/signoff_top/full
TRACE_EXCEPTIONS_DB ?= build/fsc_top/finish/fsc_top.odb
TRACE_EXCEPTIONS_PARTITION_DIR ?= build/fsc_top/partition
TRACE_EXCEPTIONS_LIBS ?= $(FLAT_TIMING_LIBS_slow_1p08V_125C) $(TRACE_EXCEPTIONS_PARTITION_DIR)/fsc_partition_slow.lib
TRACE_EXCEPTIONS_BASELINE ?=
TRACE_EXCEPTIONS_SELFTEST_DIR = $(TRACE_EXCEPTIONS_DIR)/selftest
trace_exceptions = timeout 3600 tclsh scripts/trace_exceptions.tcl $(TRACE_EXCEPTIONS_OUT) $(1)/resolved $(1)/$(2) \
  -libs "$(TRACE_EXCEPTIONS_LIBS)" $(3) 2>&1 | tee $(1)/$(2).log

# Resolve the port budgets of both modes into a folder of the trace
trace_exceptions_resolve = rm -rf $(1)/resolved && $(MAKE) --no-print-directory -f flow/block.mk BLOCK=fsc_top resolved-sdc \
  RESOLVE_DB=$(abspath $(TRACE_EXCEPTIONS_DB)) RESOLVE_PARASITICS=$(abspath $(TRACE_EXCEPTIONS_OUT))/parasitics \
  RESOLVE_DIR=$(abspath $(1))/resolved PARTITION_DIR=$(abspath $(TRACE_EXCEPTIONS_PARTITION_DIR))

.PHONY: trace-exceptions trace-exceptions-selftest

# Trace every excepted endpoint of the top to its written exception
trace-exceptions:
	@mkdir -p $(TRACE_EXCEPTIONS_DIR)
	$(call trace_exceptions_resolve,$(TRACE_EXCEPTIONS_DIR))
	$(call trace_exceptions,$(TRACE_EXCEPTIONS_DIR),top,$(if $(TRACE_EXCEPTIONS_BASELINE),-baseline $(TRACE_EXCEPTIONS_BASELINE)))

# Trace the constraints as written, then a copy of the shift SDC without the
# hold false path of rst_n. Every pin that the dropped line changes must then
# be left unexplained, and no other.
trace-exceptions-selftest:
	@rm -rf $(TRACE_EXCEPTIONS_SELFTEST_DIR)
	@mkdir -p $(TRACE_EXCEPTIONS_SELFTEST_DIR)
	sed '/^set_false_path -hold -from \[get_ports rst_n\]$$/d' constraints/fsc_top_shift.sdc \
	  > $(TRACE_EXCEPTIONS_SELFTEST_DIR)/fsc_top_shift.sdc
	test $$(diff constraints/fsc_top_shift.sdc $(TRACE_EXCEPTIONS_SELFTEST_DIR)/fsc_top_shift.sdc | grep -c '^<') -eq 1
	$(call trace_exceptions_resolve,$(TRACE_EXCEPTIONS_SELFTEST_DIR))
	@echo "trace-exceptions-selftest: expecting a pass on the constraints as written"
	$(call trace_exceptions,$(TRACE_EXCEPTIONS_SELFTEST_DIR),full)
	grep -q '^trace_exceptions: PASS$$' $(TRACE_EXCEPTIONS_SELFTEST_DIR)/full.log
	awk -F'\t' '$$1 == "shift" && $$3 == "set_false_path" && $$4 == "fsc_top_shift.sdc:56" && $$5 == "changed" { print $$2 }' \
	  $(TRACE_EXCEPTIONS_SELFTEST_DIR)/full/attribution.tsv | sort > $(TRACE_EXCEPTIONS_SELFTEST_DIR)/dropped_line.txt
	test -s $(TRACE_EXCEPTIONS_SELFTEST_DIR)/dropped_line.txt
	@echo "trace-exceptions-selftest: expecting a failure on a shift SDC without one exception"
	! $(call trace_exceptions,$(TRACE_EXCEPTIONS_SELFTEST_DIR),dropped,shift=$(TRACE_EXCEPTIONS_SELFTEST_DIR)/fsc_top_shift.sdc)
	grep -q '^trace_exceptions: unexplained: shift [^ ]*/RESET_B (timed otherwise than under the resolved SDC, where .*set_false_path at fsc_top_shift_resolved.sdc:[0-9]* select it)$$' \
	  $(TRACE_EXCEPTIONS_SELFTEST_DIR)/dropped.log
	grep -q '^trace_exceptions: FAIL [0-9]* endpoints are not explained by a written exception$$' \
	  $(TRACE_EXCEPTIONS_SELFTEST_DIR)/dropped.log
	awk '{ print $$1 == "shift" ? $$2 : "other mode " $$0 }' $(TRACE_EXCEPTIONS_SELFTEST_DIR)/dropped/unexplained.txt \
	  | sort > $(TRACE_EXCEPTIONS_SELFTEST_DIR)/unexplained.txt
	cmp $(TRACE_EXCEPTIONS_SELFTEST_DIR)/dropped_line.txt $(TRACE_EXCEPTIONS_SELFTEST_DIR)/unexplained.txt
	@echo "trace-exceptions-selftest: PASS"
