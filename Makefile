# Zippeite-FSC build
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

export PLATFORM_DIR := $(CURDIR)/build/platform/ihp-sg13g2
# Every stage runs on 8 threads, whichever goal reaches it, so that a run
# repeats and its content stamps agree
export NUM_CORES := 8
KIT_STAMP := $(PLATFORM_DIR)/.inputs.sha256
BLOCK_MAKE := $(MAKE) --no-print-directory -f flow/block.mk
WITHDRAWN := python3 scripts/check_withdrawn.py --names scripts/withdrawn_shapes.txt
SIGNOFF := timeout 3600 signoff run

.PHONY: kit check-withdrawn check-withdrawn-selftest \
        synth-partition synth-top floorplan-partition pdn-partition place-partition \
        clock-partition abstract-partition eco-partition views-top floorplan-top pdn-top place-top \
        clock-top groute-top route-top finish-top signoff-top \
        check-floorplan check-floorplan-placed check-floorplan-selftest check-floorplan-top check-floorplan-top-placed \
        check-floorplan-top-selftest \
        check-spares-selftest check-spares-top-selftest \
        pictures early-partition early-top ci ci-signoff ci-flow

# Run-time platform
# The set-up script compares its inputs by content and touches the stamp only
# when they change, so later steps rebuild only then.
kit $(KIT_STAMP): FORCE
	scripts/kit_setup.sh $(PLATFORM_DIR)

FORCE:

# Withdrawn SRAM shapes in the views that the flow loads and in every netlist
check-withdrawn: kit
	$(WITHDRAWN) --platform $(PLATFORM_DIR) --netlists build --skip build/selftest \
	  $$($(BLOCK_MAKE) -s BLOCK=fsc_partition view-files) \
	  $$($(BLOCK_MAKE) -s BLOCK=fsc_top view-files)

check-withdrawn-selftest: kit
	rm -rf build/selftest/withdrawn && mkdir -p build/selftest/withdrawn
	sed 's/^MACRO RM_IHPSG13_2P_256x32_c2_bm_bist/MACRO RM_IHPSG13_1P_1024x64_c2_bm_bist/' \
	  $(PLATFORM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef > build/selftest/withdrawn/planted.lef
	@echo "check-withdrawn-selftest: expecting a failure on a planted withdrawn name"
	! $(WITHDRAWN) build/selftest/withdrawn/planted.lef | tee build/selftest/withdrawn/planted.log
	grep -q 'planted.lef contains RM_IHPSG13_1P_1024x64_c2_bm_bist' build/selftest/withdrawn/planted.log
	@echo "check-withdrawn-selftest: expecting a failure on an empty file list"
	! $(WITHDRAWN) --netlists build/selftest/withdrawn/empty | tee build/selftest/withdrawn/empty.log
	grep -q 'no file to check' build/selftest/withdrawn/empty.log
	@echo "check-withdrawn-selftest: PASS"

# Synthesis
synth-partition: $(KIT_STAMP)
	$(BLOCK_MAKE) BLOCK=fsc_partition synth

synth-top: $(KIT_STAMP)
	$(BLOCK_MAKE) BLOCK=fsc_top synth

# Partition floorplan, power grid, placement and clock tree
floorplan-partition: $(KIT_STAMP)
	$(BLOCK_MAKE) BLOCK=fsc_partition floorplan

pdn-partition: $(KIT_STAMP)
	$(BLOCK_MAKE) BLOCK=fsc_partition pdn

place-partition: $(KIT_STAMP)
	$(BLOCK_MAKE) BLOCK=fsc_partition place

clock-partition: $(KIT_STAMP)
	$(BLOCK_MAKE) BLOCK=fsc_partition clock

# Partition views for the top, one corner in each session
# The timing views are written without the partition's mode, so that they
# serve the top's functional and shift modes alike.
views-top: $(KIT_STAMP)
	$(BLOCK_MAKE) BLOCK=fsc_partition abstract ABSTRACT_DIR=$(CURDIR)/build/fsc_top/partition

# Top floorplan, power grid and placement, on the partition's views
floorplan-top: views-top synth-top
	$(BLOCK_MAKE) BLOCK=fsc_top floorplan

pdn-top: floorplan-top
	$(BLOCK_MAKE) BLOCK=fsc_top pdn

place-top: pdn-top
	$(BLOCK_MAKE) BLOCK=fsc_top place

# Top clock trees, routing, fill, GDS and sign-off
clock-top: place-top
	$(BLOCK_MAKE) BLOCK=fsc_top clock

groute-top: clock-top
	$(BLOCK_MAKE) BLOCK=fsc_top groute

route-top: groute-top
	$(BLOCK_MAKE) BLOCK=fsc_top route

# The top's GDS takes the partition's layout from the partition's own run.
# Until that run has made one, the partition is streamed as its outline
# alone, and the GDS is not fit for DRC or LVS.
TOP_FINISH := $(CURDIR)/build/fsc_top/finish
PARTITION_GDS := $(CURDIR)/build/fsc_partition/finish/fsc_partition.gds
PARTITION_LAYOUT = $(if $(wildcard $(PARTITION_GDS)),$(PARTITION_GDS),$(TOP_FINISH)/fsc_partition_outline.gds)

finish-top: route-top
	$(BLOCK_MAKE) BLOCK=fsc_top $(TOP_FINISH)/fsc_top.odb
	@if [ ! -f $(PARTITION_GDS) ]; then \
	  echo "finish-top: no $(PARTITION_GDS), streaming the partitions as outlines"; \
	  timeout 600 klayout -zz -r flow/fsc_top/partition_outline.py \
	    -rd lef=build/fsc_top/partition/fsc_partition.lef -rd out=$(TOP_FINISH)/fsc_partition_outline.gds; \
	fi
	timeout 3600 klayout -zz -r scripts/stream_gds.py -rd def=$(TOP_FINISH)/fsc_top.def -rd top=fsc_top \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef build/fsc_top/partition/fsc_partition.lef" \
	  -rd gds="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PARTITION_LAYOUT)" -rd out=$(TOP_FINISH)/fsc_top.gds \
	  2>&1 | tee $(TOP_FINISH)/stream_gds.log | grep --line-buffered '^stream_gds:'

signoff-top: finish-top
	@mkdir -p build/signoff_top
	timeout 14400 signoff run signoff/fsc_top.toml -j 8 --out build/signoff_top/full

# Partition abstract and timing views for the top
abstract-partition: $(KIT_STAMP)
	$(BLOCK_MAKE) BLOCK=fsc_partition abstract

# ECO on the partition, as make eco-partition ECO_SCRIPT=FILE [ECO_FROM=STAGE]
eco-partition: $(KIT_STAMP)
	$(BLOCK_MAKE) BLOCK=fsc_partition eco

# Floorplan and scan targets of the partition, placed and finished
check-floorplan: check-floorplan-placed
	$(BLOCK_MAKE) BLOCK=fsc_partition check-floorplan-finished

check-floorplan-placed: place-partition
	$(BLOCK_MAKE) BLOCK=fsc_partition check-floorplan

check-floorplan-selftest: place-partition
	$(BLOCK_MAKE) BLOCK=fsc_partition check-floorplan-selftest

# Floorplan and scan targets of the top, placed and finished
check-floorplan-top: check-floorplan-top-placed
	$(BLOCK_MAKE) BLOCK=fsc_top check-floorplan-finished

check-floorplan-top-placed: place-top
	$(BLOCK_MAKE) BLOCK=fsc_top check-floorplan

check-floorplan-top-selftest: place-top
	$(BLOCK_MAKE) BLOCK=fsc_top check-floorplan-selftest


# Spare cell checks' own tests on copies of the placed databases
check-spares-selftest: place-partition
	$(BLOCK_MAKE) BLOCK=fsc_partition check-spares-selftest

check-spares-top-selftest: place-top
	$(BLOCK_MAKE) BLOCK=fsc_top check-spares-selftest

# Pictures of the placed layout of each level
pictures: place-partition place-top
	$(BLOCK_MAKE) BLOCK=fsc_partition picture
	$(BLOCK_MAKE) BLOCK=fsc_top picture

# Constraints and taps before routing
early-partition: place-partition
	$(SIGNOFF) signoff/fsc_partition.toml --early build/fsc_partition/place/fsc_partition.odb

early-top: synth-top
	$(SIGNOFF) signoff/fsc_top.toml --early build/fsc_top/synth/fsc_top.v

# Continuous integration
ci: ci-signoff ci-flow

# The RTL is frozen, so coverage and the mutation check run on every landing
ci-signoff:
	$(SIGNOFF) signoff/fsc_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_top
	$(SIGNOFF) signoff/fsc_partition.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_partition

ci-flow: check-withdrawn-selftest place-partition check-floorplan-placed check-floorplan-selftest \
         check-spares-selftest synth-top check-withdrawn early-partition early-top \
         four-state four-state-selftest scan-shift-partition scan-shift-selftest handoff-selftest \
         compare-masks-selftest compare-pins-selftest check-tm2-space-selftest

# Project checks that the sign-off command does not make
include checks.mk

# Latency figures of the bench on the RTL and on the final netlists
include tests/latency.mk

# Layout pictures from the GDS files
include scripts/pictures.mk

# Full rebuild, sign-off and hand-off views
include release.mk
