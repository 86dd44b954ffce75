# Full rebuild, sign-off and hand-off, included by the Makefile

.PHONY: signoff handoff

# Sign-off settings
RELEASE_DIR ?= build/release
RELEASE_PARTITION_OUT ?= build/signoff_partition/full
RELEASE_TOP_OUT ?= build/signoff_top/full
RELEASE_SIGNOFF := timeout 14400 signoff run
RELEASE_STEPS := kit partition-gds partition-views top-gds signoff-partition signoff-top \
  check-withdrawn check-tm2-space check-floorplan check-floorplan-top scan-shift-partition scan-shift-top \
  four-state flat-timing clock-figures power-partition power-top power-selftest trace-exceptions \
  integration-figures latency handoff
RELEASE_PARTITION_DB ?= build/fsc_partition/finish/fsc_partition.odb
RELEASE_TOP_DB ?= build/fsc_top/finish/fsc_top.odb

# Run one step once the steps it needs have passed, and keep its log and verdict
# A failed step stops only the steps that need it, so that one run shows every
# failure that does not hide behind another.
define release_step
	@set -o pipefail; mkdir -p $(RELEASE_DIR); ready=1; \
	for need in $(2); do grep -qx PASS $(RELEASE_DIR)/$$need.verdict 2>/dev/null || ready=0; done; \
	if [ $$ready = 0 ]; then \
	  echo "signoff: $(1) not run, because $(2) did not pass"; echo "NOT RUN" > $(RELEASE_DIR)/$(1).verdict; \
	else \
	  echo "signoff: $(1) started at $$(date +%H:%M), log in $(RELEASE_DIR)/$(1).log"; start=$$(date +%s); \
	  if { $(3); } 2>&1 | tee $(RELEASE_DIR)/$(1).log; then verdict=PASS; else verdict=FAIL; fi; \
	  echo $$verdict > $(RELEASE_DIR)/$(1).verdict; \
	  echo "signoff: $(1) $$verdict after $$(( ($$(date +%s) - start) / 60 )) min"; \
	fi
endef

# A sign-off run passes only with SIGNOFF PASS, since a partial or open run
# also exits with 0.
# The lock comparison must have run and passed too: it needs the locked
# limits beside the checkout, and a clone elsewhere skips it.
release_signoff = mkdir -p $(dir $(2)) && $(RELEASE_SIGNOFF) $(1) -j 8 --out $(2) \
  && grep -q '"verdict": "PASS"' $(2)/report.json \
  && python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
  sys.exit(0 if checks.get("lock", {}).get("status") == "pass" else "signoff: the lock comparison did not pass or did not run")' \
  $(2)/report.json

# Rebuild both levels from the kit to GDS, run the sign-off command at each
# level and the project's own checks, and list every step's verdict
# The partition's views for the top are written from its finished database.
signoff:
	@rm -f $(RELEASE_DIR)/*.verdict $(RELEASE_DIR)/summary.txt
	$(call release_step,kit,,$(MAKE) kit)
	$(call release_step,partition-gds,kit,$(BLOCK_MAKE) BLOCK=fsc_partition gds)
	$(call release_step,partition-views,partition-gds,\
	  $(MAKE) views-top ABSTRACT_FROM_DB=$(abspath $(RELEASE_PARTITION_DB)))
	$(call release_step,top-gds,partition-views,$(MAKE) finish-top)
	$(call release_step,signoff-partition,partition-gds,\
	  $(call release_signoff,signoff/fsc_partition.toml,$(RELEASE_PARTITION_OUT)))
	$(call release_step,signoff-top,top-gds,$(call release_signoff,signoff/fsc_top.toml,$(RELEASE_TOP_OUT)))
	$(call release_step,check-withdrawn,top-gds,$(MAKE) check-withdrawn)
	$(call release_step,check-tm2-space,top-gds,$(MAKE) check-tm2-space)
	$(call release_step,check-floorplan,partition-gds,$(MAKE) check-floorplan)
	$(call release_step,check-floorplan-top,top-gds,$(MAKE) check-floorplan-top)
	$(call release_step,scan-shift-partition,partition-gds,\
	  $(MAKE) scan-shift-partition SCAN_SHIFT_PARTITION_DB=$(RELEASE_PARTITION_DB))
	$(call release_step,scan-shift-top,top-gds,\
	  $(MAKE) scan-shift-top SCAN_SHIFT_PARTITION_DB=$(RELEASE_PARTITION_DB) SCAN_SHIFT_TOP_DB=$(RELEASE_TOP_DB))
	$(call release_step,four-state,,$(MAKE) four-state)
	$(call release_step,flat-timing,signoff-partition signoff-top,\
	  $(MAKE) flat-timing FLAT_TIMING_TOP_OUT=$(RELEASE_TOP_OUT) FLAT_TIMING_PARTITION_OUT=$(RELEASE_PARTITION_OUT))
	$(call release_step,clock-figures,signoff-partition signoff-top,\
	  $(MAKE) clock-figures CLOCK_FIGURES_TOP_OUT=$(RELEASE_TOP_OUT) CLOCK_FIGURES_PARTITION_OUT=$(RELEASE_PARTITION_OUT))
	$(call release_step,power-partition,signoff-partition,\
	  $(MAKE) power-breakdown POWER_LEVEL=partition POWER_SIGNOFF_OUT=$(RELEASE_PARTITION_OUT))
	$(call release_step,power-top,signoff-top,\
	  $(MAKE) power-breakdown POWER_LEVEL=top POWER_SIGNOFF_OUT=$(RELEASE_TOP_OUT))
	$(call release_step,power-selftest,signoff-partition,\
	  $(MAKE) power-breakdown-selftest POWER_LEVEL=partition POWER_SIGNOFF_OUT=$(RELEASE_PARTITION_OUT))
	$(call release_step,trace-exceptions,signoff-top,\
	  $(MAKE) trace-exceptions TRACE_EXCEPTIONS_OUT=$(RELEASE_TOP_OUT) TRACE_EXCEPTIONS_DB=$(RELEASE_TOP_DB))
	$(call release_step,integration-figures,signoff-top,\
	  $(MAKE) integration-figures INTEGRATION_FIGURES_TOP_OUT=$(RELEASE_TOP_OUT))
	$(call release_step,latency,signoff-partition signoff-top,\
	  $(MAKE) latency LATENCY_TOP_NETLIST=$(RELEASE_TOP_OUT)/layout/final.v \
	  LATENCY_PARTITION_NETLIST=$(RELEASE_PARTITION_OUT)/layout/final.v)
	$(call release_step,handoff,signoff-partition signoff-top,$(MAKE) handoff)
	@failed=0; \
	for step in $(RELEASE_STEPS); do \
	  verdict=$$(cat $(RELEASE_DIR)/$$step.verdict 2>/dev/null || echo "NO VERDICT"); \
	  printf '%-22s %s\n' $$step "$$verdict" >> $(RELEASE_DIR)/summary.txt; \
	  [ "$$verdict" = PASS ] || failed=$$((failed + 1)); \
	done; \
	echo "signoff: summary in $(RELEASE_DIR)/summary.txt"; \
	sed 's/^/signoff: /' $(RELEASE_DIR)/summary.txt; \
	if [ $$failed -gt 0 ]; then echo "signoff: FAIL, $$failed of $(words $(RELEASE_STEPS)) steps did not pass"; exit 1; fi; \
	echo "signoff: PASS, every step passed"

# Hand-off settings
# Each level's LEF and Liberty are written afresh from its finished database,
# one corner in each session. Netlists and parasitics are the sign-off runs'.
# A metal-only ECO hands off its own databases and sign-off runs by setting
# the HANDOFF_ variables, with PARTITION_DIR in HANDOFF_VARS_fsc_top for the
# partition's ECO views.
HANDOFF_DIR ?= build/handoff
HANDOFF_LEVELS := fsc_partition fsc_top
HANDOFF_DB_fsc_partition ?= $(RELEASE_PARTITION_DB)
HANDOFF_DB_fsc_top ?= $(RELEASE_TOP_DB)
HANDOFF_GDS_fsc_partition ?= build/fsc_partition/finish/fsc_partition.gds
HANDOFF_GDS_fsc_top ?= build/fsc_top/finish/fsc_top.gds
HANDOFF_OUT_fsc_partition ?= $(RELEASE_PARTITION_OUT)
HANDOFF_OUT_fsc_top ?= $(RELEASE_TOP_OUT)
HANDOFF_VARS_fsc_partition ?=
HANDOFF_VARS_fsc_top ?=
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_VIEWS := slow typ fast
HANDOFF_MODES := func shift

# Source and place in the hand-off of every view of one level
handoff_views = $(HANDOFF_GDS_$(1)):$(1)/$(1).gds \
  $(HANDOFF_DIR)/views/$(1)/$(1).lef:$(1)/$(1).lef \
  $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/views/$(1)/$(1)_$(view).lib:$(1)/$(1)_$(view).lib) \
  $(HANDOFF_OUT_$(1))/layout/final.v:$(1)/$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT_$(1))/parasitics/$(corner).spef:$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc:$(1)/$(1)_$(mode).sdc) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/views/$(1)/$(1)_$(mode)_resolved.sdc:$(1)/$(1)_$(mode)_resolved.sdc)
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level))) \
  scripts/kit_setup.sh:kit/kit_setup.sh scripts/withdrawn_shapes.txt:kit/withdrawn_shapes.txt \
  $(PLATFORM_DIR)/.inputs.sha256:kit/platform_inputs.sha256 $(PLATFORM_DIR)/MANIFEST:kit/MANIFEST

# Collect the hand-off views of both levels and fail on any that is missing
# The finished databases are taken as they stand (-o), so that a script
# edited since does not start the flow again. Parasitics are copied with a
# fixed *DATE, and the GDS is streamed without dates, so that a rebuild of one
# commit reproduces SHA256SUMS.
handoff:
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	@missing=0; \
	for database in $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DB_$(level))); do \
	  [ -f $$database ] || { echo "handoff: FAIL missing $$database"; missing=1; }; \
	done; \
	exit $$missing
	$(foreach level,$(HANDOFF_LEVELS),$(BLOCK_MAKE) BLOCK=$(level) -o $(abspath $(HANDOFF_DB_$(level))) abstract \
	  ABSTRACT_DIR=$(abspath $(HANDOFF_DIR)/views/$(level)) ABSTRACT_FROM_DB=$(abspath $(HANDOFF_DB_$(level))) \
	  $(HANDOFF_VARS_$(level));)
	$(foreach level,$(HANDOFF_LEVELS),$(BLOCK_MAKE) BLOCK=$(level) resolved-sdc $(HANDOFF_VARS_$(level)) \
	  RESOLVE_DB=$(abspath $(HANDOFF_DB_$(level))) RESOLVE_PARASITICS=$(abspath $(HANDOFF_OUT_$(level)))/parasitics \
	  RESOLVE_DIR=$(abspath $(HANDOFF_DIR)/views/$(level));)
	@failed=0; \
	for view in $(HANDOFF_FILES); do \
	  source=$${view%%:*}; target=$(HANDOFF_DIR)/$${view#*:}; \
	  if [ ! -s $$source ]; then \
	    echo "handoff: FAIL missing $$source"; failed=$$((failed + 1)); continue; \
	  fi; \
	  mkdir -p $$(dirname $$target); \
	  case $$target in \
	    *.spef) scripts/copy_spef.sh $$source $$target || failed=$$((failed + 1)) ;; \
	    *) cp -L $$source $$target; echo "handoff: $$target" ;; \
	  esac; \
	done; \
	if [ $$failed -gt 0 ]; then echo "handoff: FAIL, $$failed views missing or not copied"; exit 1; fi
	cd $(HANDOFF_DIR) && find fsc_partition fsc_top kit -type f | LC_ALL=C sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: PASS, $(words $(HANDOFF_FILES)) views in $(HANDOFF_DIR), checksums in $(HANDOFF_DIR)/SHA256SUMS"

# Copy a small SPEF with one, no and two date lines, and expect the last two
# to fail
HANDOFF_SELFTEST_DIR := build/checks/handoff_selftest
.PHONY: handoff-selftest
handoff-selftest:
	@rm -rf $(HANDOFF_SELFTEST_DIR)
	@mkdir -p $(HANDOFF_SELFTEST_DIR)
	printf '*SPEF "IEEE 1481-1998"\n*DESIGN "fsc_top"\n*DATE "12:00:00 Monday December 21, 2026"\n*VENDOR "x"\n' \
	  > $(HANDOFF_SELFTEST_DIR)/dated.spef
	scripts/copy_spef.sh $(HANDOFF_SELFTEST_DIR)/dated.spef $(HANDOFF_SELFTEST_DIR)/copy.spef
	grep -q '^\*DATE "00:00:00 Thursday January 1, 1970"$$' $(HANDOFF_SELFTEST_DIR)/copy.spef
	test $$(diff $(HANDOFF_SELFTEST_DIR)/dated.spef $(HANDOFF_SELFTEST_DIR)/copy.spef | grep -c '^>') -eq 1
	grep -v '^\*DATE' $(HANDOFF_SELFTEST_DIR)/dated.spef > $(HANDOFF_SELFTEST_DIR)/undated.spef
	@echo "handoff-selftest: expecting a failure on a SPEF without a date line"
	! scripts/copy_spef.sh $(HANDOFF_SELFTEST_DIR)/undated.spef $(HANDOFF_SELFTEST_DIR)/undated_copy.spef \
	  > $(HANDOFF_SELFTEST_DIR)/undated.log
	grep -q 'has 0 \*DATE lines' $(HANDOFF_SELFTEST_DIR)/undated.log
	cat $(HANDOFF_SELFTEST_DIR)/dated.spef $(HANDOFF_SELFTEST_DIR)/dated.spef > $(HANDOFF_SELFTEST_DIR)/twice.spef
	@echo "handoff-selftest: expecting a failure on a SPEF with two date lines"
	! scripts/copy_spef.sh $(HANDOFF_SELFTEST_DIR)/twice.spef $(HANDOFF_SELFTEST_DIR)/twice_copy.spef \
	  > $(HANDOFF_SELFTEST_DIR)/twice.log
	grep -q 'has 2 \*DATE lines' $(HANDOFF_SELFTEST_DIR)/twice.log
	@echo "handoff-selftest: PASS"
