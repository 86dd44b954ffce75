# ECO 1 on the finished layouts of both levels, included by the Makefile

.PHONY: eco1-sources eco1-synth-partition eco1-synth-top eco1-partition eco1-views eco1-top eco1 \
        eco1-pins eco1-signoff-partition eco1-signoff-top

# ECO settings
ECO_DIR := build/eco
ECO_SOURCES := $(ECO_DIR)/src
ECO_PATCHES := eco/eco1_rtl.patch eco/eco1_bench.patch eco/eco1_model.patch
ECO_PARTITION_DB := build/fsc_partition/eco1/fsc_partition.odb
ECO_PARTITION_GDS := build/fsc_partition/eco1/fsc_partition.gds
ECO_TOP_DB := build/fsc_top/eco1/fsc_top.odb
ECO_TOP_GDS := build/fsc_top/eco1/fsc_top.gds
ECO_VIEWS := $(CURDIR)/build/fsc_top/partition_eco1

# Copy the RTL, bench, cases and model, and apply the ECO's patches
# The committed sources stay as they are, so that the base rebuilds.
eco1-sources:
	@rm -rf $(ECO_SOURCES).new
	@mkdir -p $(ECO_SOURCES).new
	cp -r rtl tb tests model $(ECO_SOURCES).new/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCES).new < $$patch; \
	done
	@rm -rf $(ECO_SOURCES)
	@mv $(ECO_SOURCES).new $(ECO_SOURCES)
	@echo "eco1-sources: $(words $(ECO_PATCHES)) patches applied in $(ECO_SOURCES)"

# Synthesize the patched RTL, for the equivalence proof of each level
eco1-synth-partition: eco1-sources $(KIT_STAMP)
	$(BLOCK_MAKE) BLOCK=fsc_partition BLOCK_BUILD_DIR=$(CURDIR)/$(ECO_DIR)/fsc_partition \
	  RTL_DIR=$(ECO_SOURCES)/rtl synth

eco1-synth-top: eco1-sources $(KIT_STAMP)
	$(BLOCK_MAKE) BLOCK=fsc_top BLOCK_BUILD_DIR=$(CURDIR)/$(ECO_DIR)/fsc_top \
	  RTL_DIR=$(ECO_SOURCES)/rtl synth

# Partition ECO on its finished database, and its GDS
eco1-partition: $(KIT_STAMP)
	@test -f build/fsc_partition/finish/fsc_partition.odb || { echo "eco: no finished partition"; exit 1; }
	$(BLOCK_MAKE) BLOCK=fsc_partition -o $(abspath build/fsc_partition/finish/fsc_partition.odb) eco1
	timeout 3600 klayout -zz -r scripts/stream_gds.py -rd def=build/fsc_partition/eco1/fsc_partition.def \
	  -rd top=fsc_partition -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$$($(BLOCK_MAKE) -s BLOCK=fsc_partition lef-files)" \
	  -rd gds="$$($(BLOCK_MAKE) -s BLOCK=fsc_partition gds-files)" -rd out=$(ECO_PARTITION_GDS) \
	  2>&1 | tee build/fsc_partition/eco1/stream_gds.log | grep --line-buffered '^stream_gds:'

# Partition views from the ECO database, one corner in each session
eco1-views: $(KIT_STAMP)
	@test -f $(ECO_PARTITION_DB) || { echo "eco: no partition ECO database"; exit 1; }
	$(BLOCK_MAKE) BLOCK=fsc_partition -o $(abspath $(ECO_PARTITION_DB)) abstract \
	  ABSTRACT_DIR=$(ECO_VIEWS) ABSTRACT_FROM_DB=$(abspath $(ECO_PARTITION_DB))
	$(MAKE) --no-print-directory eco1-pins

# The ECO keeps the partition's pins, so both abstracts must list the same
# pin shapes
eco1-pins:
	python3 scripts/compare_lef_pins.py build/fsc_top/partition/fsc_partition.lef $(ECO_VIEWS)/fsc_partition.lef

# Top ECO on its finished database, with the partition's ECO views
eco1-top: $(KIT_STAMP)
	@test -f build/fsc_top/finish/fsc_top.odb || { echo "eco: no finished top"; exit 1; }
	$(BLOCK_MAKE) BLOCK=fsc_top -o $(abspath build/fsc_top/finish/fsc_top.odb) PARTITION_DIR=$(ECO_VIEWS) eco1
	timeout 3600 klayout -zz -r scripts/stream_gds.py -rd def=build/fsc_top/eco1/fsc_top.def -rd top=fsc_top \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ECO_VIEWS)/fsc_partition.lef" \
	  -rd gds="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(CURDIR)/$(ECO_PARTITION_GDS)" -rd out=$(ECO_TOP_GDS) \
	  2>&1 | tee build/fsc_top/eco1/stream_gds.log | grep --line-buffered '^stream_gds:'

# Both levels in order
eco1: eco1-synth-partition eco1-synth-top
	$(MAKE) --no-print-directory eco1-partition
	$(MAKE) --no-print-directory eco1-views
	$(MAKE) --no-print-directory eco1-top

# Sign-off of the ECO at each level
eco1-signoff-partition:
	@mkdir -p build/signoff_partition_eco
	timeout 14400 signoff run signoff/fsc_partition_eco.toml -j 8 --out build/signoff_partition_eco/full

eco1-signoff-top:
	@mkdir -p build/signoff_top_eco
	timeout 14400 signoff run signoff/fsc_top_eco.toml -j 8 --out build/signoff_top_eco/full

# Move one pin of a copy of the base abstract by a track, and expect the
# pin comparison to fail on it
ECO_PINS_SELFTEST_DIR := build/checks/eco_pins_selftest
.PHONY: eco1-pins-selftest
eco1-pins-selftest:
	@rm -rf $(ECO_PINS_SELFTEST_DIR)
	@mkdir -p $(ECO_PINS_SELFTEST_DIR)
	printf 'MACRO block\n  PIN a\n    PORT\n      LAYER Metal2 ;\n        RECT  1.00 0 1.20 0.72 ;\n    END\n  END a\nEND block\n' \
	  > $(ECO_PINS_SELFTEST_DIR)/base.lef
	sed 's/RECT  1.00 0 1.20/RECT  1.48 0 1.68/' $(ECO_PINS_SELFTEST_DIR)/base.lef > $(ECO_PINS_SELFTEST_DIR)/moved.lef
	python3 scripts/compare_lef_pins.py $(ECO_PINS_SELFTEST_DIR)/base.lef $(ECO_PINS_SELFTEST_DIR)/base.lef
	@echo "eco1-pins-selftest: expecting a failure on a moved pin"
	! python3 scripts/compare_lef_pins.py $(ECO_PINS_SELFTEST_DIR)/base.lef $(ECO_PINS_SELFTEST_DIR)/moved.lef \
	  | tee $(ECO_PINS_SELFTEST_DIR)/moved.log
	grep -q 'a differs' $(ECO_PINS_SELFTEST_DIR)/moved.log
	@echo "eco1-pins-selftest: PASS"

# Project checks on the ECO 1 layouts

.PHONY: compare-masks-eco1 check-floorplan-eco1 scan-shift-eco1 four-state-eco1 latency-eco1

# Only metal and via layers may differ from the base's GDS
compare-masks-eco1:
	$(MAKE) --no-print-directory compare-masks COMPARE_MASKS_BASE=build/fsc_partition/finish/fsc_partition.gds \
	  COMPARE_MASKS_ECO=$(ECO_PARTITION_GDS) COMPARE_MASKS_TOP=fsc_partition \
	  COMPARE_MASKS_REPORT=build/checks/compare_masks/fsc_partition.csv
	$(MAKE) --no-print-directory compare-masks COMPARE_MASKS_BASE=build/fsc_top/finish/fsc_top.gds \
	  COMPARE_MASKS_ECO=$(ECO_TOP_GDS) COMPARE_MASKS_TOP=fsc_top \
	  COMPARE_MASKS_REPORT=build/checks/compare_masks/fsc_top.csv

# Floorplan, scan and spare checks of both ECO databases as they stand
check-floorplan-eco1:
	$(BLOCK_MAKE) BLOCK=fsc_partition check-floorplan-finished CHECK_FINISHED_DB=$(abspath $(ECO_PARTITION_DB))
	$(BLOCK_MAKE) BLOCK=fsc_top check-floorplan-finished CHECK_FINISHED_DB=$(abspath $(ECO_TOP_DB))

# Shift through every chain of the ECO netlists
scan-shift-eco1:
	$(MAKE) --no-print-directory scan-shift-partition scan-shift-top SCAN_SHIFT_DIR=build/checks/scan_shift_eco1 \
	  SCAN_SHIFT_PARTITION_DB=$(ECO_PARTITION_DB) SCAN_SHIFT_TOP_DB=$(ECO_TOP_DB)

# Four-state reset simulation of the patched RTL
four-state-eco1: eco1-sources
	tests/four_state/run_four_state.sh build/checks/four_state_eco1 $(ECO_SOURCES)/rtl

# Latency and throughput of the patched bench on the patched RTL and the ECO
# netlists
latency-eco1: eco1-sources
	$(MAKE) --no-print-directory latency LATENCY_DIR=build/latency_eco1 LATENCY_BENCH=$(ECO_SOURCES)/tb/fsc_top_tb.sv \
	  LATENCY_RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("designs/fsc_top_eco1.json"))["files"]))')" \
	  LATENCY_EXTRA_PLUSARGS=+cases=$(ECO_SOURCES)/tests/cases/
