# Latency figures of the top-level testbench
# Runs alone as make -f tests/latency.mk TARGET, from the project's root

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

.PHONY: latency latency-rtl latency-gates latency-sources latency-figures latency-selftest

# Latency settings
# The gate-level run takes each level's final netlist from its sign-off run,
# with the partition netlist under all four instances of the top.
LATENCY_DIR ?= build/latency
LATENCY_PLATFORM ?= build/platform/ihp-sg13g2
LATENCY_TOP_NETLIST ?= build/signoff_top/full/layout/final.v
LATENCY_PARTITION_NETLIST ?= build/signoff_partition/full/layout/final.v
LATENCY_CASES ?= feedforward branch measure workload
LATENCY_LEVELS := rtl gates
LATENCY_PERIOD_NS ?= 8.333
LATENCY_THREADS ?= 4
LATENCY_SEED ?= 1
LATENCY_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LATENCY_BENCH := tb/fsc_top_tb.sv
LATENCY_LIBERTY := $(LATENCY_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LATENCY_SRAM_MODELS := $(foreach model,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(LATENCY_PLATFORM)/verilog/$(model).v)

# Every register and memory starts at random values, as at power-up. The
# testbench releases both resets for eight cycles before it asserts them, so
# that each synchronizer drives an edge to every reset pin.
LATENCY_EXTRA_PLUSARGS ?=
LATENCY_PLUSARGS := +period_ns=$(LATENCY_PERIOD_NS) +verilator+rand+reset+2 +verilator+seed+$(LATENCY_SEED) \
  $(LATENCY_EXTRA_PLUSARGS)

LATENCY_VERILATOR = timeout 1800 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j $(LATENCY_THREADS) -CFLAGS -O1 --top-module fsc_top_tb -o bench

latency: latency-figures

# Write cell models from the kit's Liberty, as the scan shift check does
$(LATENCY_DIR)/cells.v: $(LATENCY_LIBERTY) scripts/scan_shift/scan_shift.py
	@mkdir -p $(@D)
	@echo "latency: writing cell models from $(LATENCY_LIBERTY)"
	python3 -B -c 'import sys; sys.path.insert(0, "scripts/scan_shift"); import scan_shift; \
	  scan_shift.write_models(sys.argv[1], [sys.argv[2]], scan_shift.read_liberty_cells(sys.argv[2]), sys.argv[3])' \
	  $@ $(LATENCY_LIBERTY) $(@D)

# Build the testbench on the RTL
$(LATENCY_DIR)/rtl/obj/bench: $(LATENCY_DIR)/cells.v $(LATENCY_SRAM_MODELS) $(LATENCY_RTL) $(LATENCY_BENCH)
	@mkdir -p $(LATENCY_DIR)/rtl
	@echo "latency: building the testbench on $(words $(LATENCY_RTL)) RTL files"
	$(LATENCY_VERILATOR) -Mdir $(@D) $(LATENCY_DIR)/cells.v $(LATENCY_SRAM_MODELS) $(LATENCY_RTL) $(LATENCY_BENCH) \
	  > $(LATENCY_DIR)/rtl/build.log 2>&1 || { tail -n 20 $(LATENCY_DIR)/rtl/build.log; echo "latency: FAIL RTL build"; exit 1; }

# Build the testbench on the final netlists
$(LATENCY_DIR)/gates/obj/bench: $(LATENCY_DIR)/cells.v $(LATENCY_SRAM_MODELS) $(LATENCY_BENCH) \
                                $(LATENCY_TOP_NETLIST) $(LATENCY_PARTITION_NETLIST)
	@mkdir -p $(LATENCY_DIR)/gates
	@echo "latency: building the testbench on $(LATENCY_TOP_NETLIST) and $(LATENCY_PARTITION_NETLIST)"
	$(LATENCY_VERILATOR) -Mdir $(@D) $(LATENCY_DIR)/cells.v $(LATENCY_SRAM_MODELS) \
	  $(LATENCY_TOP_NETLIST) $(LATENCY_PARTITION_NETLIST) $(LATENCY_BENCH) \
	  > $(LATENCY_DIR)/gates/build.log 2>&1 || { tail -n 20 $(LATENCY_DIR)/gates/build.log; echo "latency: FAIL gate-level build"; exit 1; }

# Run each case alone, and leave the verdict to the extraction
# A crash or a time-out leaves no BENCH PASS line, so the extraction fails it.
latency_run = echo "latency: $(1) $(2)"; start=$$(date +%s); \
  timeout 1800 $(LATENCY_DIR)/$(1)/obj/bench +test=$(2) $(LATENCY_PLUSARGS) > $(LATENCY_DIR)/$(1)/$(2).log 2>&1 \
  || echo "latency: $(1) $(2) stopped with code $$?" | tee -a $(LATENCY_DIR)/$(1)/$(2).log; \
  echo "latency: $(1) $(2) took $$(( $$(date +%s) - start )) s, $$(grep -c '^BENCH FAIL' $(LATENCY_DIR)/$(1)/$(2).log || true) failures";

latency-rtl: $(LATENCY_DIR)/rtl/obj/bench
	@$(foreach case,$(LATENCY_CASES),$(call latency_run,rtl,$(case)))

latency-gates: $(LATENCY_DIR)/gates/obj/bench
	@$(foreach case,$(LATENCY_CASES),$(call latency_run,gates,$(case)))

# Record the runs' sources
latency-sources:
	@mkdir -p $(LATENCY_DIR)
	@{ echo "commit $$(git rev-parse --short HEAD)"; \
	  echo "changes under rtl tb tests/cases: $$(git status --porcelain -- rtl tb tests/cases | wc -l)"; \
	  echo "plusargs $(LATENCY_PLUSARGS)"; \
	  sha256sum $(LATENCY_TOP_NETLIST) $(LATENCY_PARTITION_NETLIST); } > $(LATENCY_DIR)/sources.txt
	@sed 's/^/latency: /' $(LATENCY_DIR)/sources.txt

# Extraction of the figures from the logs
# Every line that names a figure must parse, every run must end with BENCH
# PASS, and each case must print the figures it exists for.
define LATENCY_EXTRACT
import os, re, sys

folder, output, levels, cases = sys.argv[1], sys.argv[2], sys.argv[3].split(), sys.argv[4].split()
feedforward = re.compile(r"  feedforward partition [0-3], branch (taken|untaken): "
                         r"result in cycle (\d+), descriptor in cycle (\d+), (\d+) cycles")
wake = re.compile(r"  measurement wake-up partition [0-3]: result in cycle (\d+), MEAS descriptor in cycle (\d+), (\d+) cycles")
figure = re.compile(r"FIGURE (\w+) (\d+(?:\.\d+)?)")
window = re.compile(r"  window of (\d+) cycles from cycle \d+: (\d+) gates, \d+ concurrent tones at most")
problems = []
lines = []

def spread(values):
    if min(values) == max(values):
        return f"{len(values)} samples, {values[0]} cycles in every case"
    return f"{len(values)} samples, {min(values)} to {max(values)} cycles"

for level in levels:
    samples = {"taken": [], "untaken": [], "wake": []}
    for case in cases:
        path = os.path.join(folder, level, case + ".log")
        if not os.path.isfile(path):
            problems.append(f"{level} {case}: no log {path}")
            continue
        found = {"taken": [], "untaken": [], "wake": []}
        figures = {}
        windows = []
        verdict = None
        with open(path, errors="replace") as handle:
            for number, text in enumerate(handle, 1):
                text = text.rstrip("\n")
                where = f"{level} {case}: line {number}"
                if "feedforward partition" in text:
                    match = feedforward.fullmatch(text)
                    if not match or int(match[3]) - int(match[2]) != int(match[4]):
                        problems.append(f"{where} unparsed: {text!r}")
                    else:
                        found[match[1]].append(int(match[4]))
                elif "measurement wake-up" in text:
                    match = wake.fullmatch(text)
                    if not match or int(match[2]) - int(match[1]) != int(match[3]):
                        problems.append(f"{where} unparsed: {text!r}")
                    else:
                        found["wake"].append(int(match[3]))
                elif text.startswith("FIGURE"):
                    match = figure.fullmatch(text)
                    if not match:
                        problems.append(f"{where} unparsed: {text!r}")
                    else:
                        figures[match[1]] = float(match[2])
                elif "  window of " in text:
                    match = window.fullmatch(text)
                    if not match:
                        problems.append(f"{where} unparsed: {text!r}")
                    else:
                        windows.append((int(match[1]), int(match[2])))
                elif text.startswith("BENCH"):
                    verdict = text
                    if text.startswith("BENCH FAIL"):
                        problems.append(f"{where}: {text}")
        if verdict != "BENCH PASS":
            problems.append(f"{level} {case}: the run does not end with BENCH PASS (last: {verdict!r})")

        # Figures each case exists for
        if case == "feedforward":
            for kind in ("taken", "untaken"):
                if not found[kind]:
                    problems.append(f"{level} {case}: no feedforward line with the branch {kind}")
            if "ff_latency_cycles" not in figures:
                problems.append(f"{level} {case}: no FIGURE ff_latency_cycles line")
            elif (found["taken"] + found["untaken"]
                  and figures["ff_latency_cycles"] != max(found["taken"] + found["untaken"])):
                problems.append(f"{level} {case}: FIGURE ff_latency_cycles {figures['ff_latency_cycles']:g} "
                                f"is not the longest feedforward line")
        if case == "measure" and not found["wake"]:
            problems.append(f"{level} {case}: no measurement wake-up line")
        if case == "workload":
            if "mgates_per_s" not in figures or len(windows) != 1:
                problems.append(f"{level} {case}: no FIGURE mgates_per_s line with its window")
            else:
                length, gates = windows[0]
                lines.append(f"{level} {case}: {figures['mgates_per_s']:.2f} M gates/s, "
                             f"{gates} gates in a window of {length} cycles")
        for kind in found:
            if found[kind]:
                lines.append(f"{level} {case}: {kind} {spread(found[kind])}")
            samples[kind] += found[kind]
        if verdict == "BENCH PASS":
            lines.append(f"{level} {case}: BENCH PASS")

    # Totals over the level's runs
    for kind, values in samples.items():
        if values:
            lines.append(f"{level} all: {kind} {spread(values)}")
    taken, untaken = samples["taken"], samples["untaken"]
    if taken and untaken and min(taken) == max(taken) and min(untaken) == max(untaken):
        cost = taken[0] - untaken[0]
        lines.append(f"{level} all: a taken branch adds {cost} cycle{'' if cost == 1 else 's'} to the feedforward path")

for text in lines:
    print(f"latency: {text}")
for text in problems:
    print(f"latency: FAIL {text}")
if problems:
    sys.exit(1)
with open(output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"latency: PASS, figures in {output}")
endef

# Write the extraction beside the logs when a recipe that runs it is expanded
LATENCY_EXTRACTION = $(file >$(LATENCY_DIR)/extract.py,$(LATENCY_EXTRACT))timeout 120 python3 -B $(LATENCY_DIR)/extract.py

latency-figures: latency-sources latency-rtl latency-gates
	$(LATENCY_EXTRACTION) $(LATENCY_DIR) $(LATENCY_DIR)/figures.txt "$(LATENCY_LEVELS)" "$(LATENCY_CASES)"

# Cut the RTL feedforward log short in the middle of its fifth latency line,
# and expect the extraction to fail on that line, on the lost figure and on
# the lost verdict
LATENCY_SELFTEST_DIR := $(LATENCY_DIR)/selftest
latency-selftest:
	@rm -rf $(LATENCY_SELFTEST_DIR) && mkdir -p $(LATENCY_SELFTEST_DIR)/rtl
	test -f $(LATENCY_DIR)/rtl/feedforward.log
	cp $(foreach case,$(LATENCY_CASES),$(LATENCY_DIR)/rtl/$(case).log) $(LATENCY_SELFTEST_DIR)/rtl
	awk '/feedforward partition/ && ++seen == 5 { printf "%s", substr($$0, 1, 40); exit } { print }' \
	  $(LATENCY_DIR)/rtl/feedforward.log > $(LATENCY_SELFTEST_DIR)/rtl/feedforward.log
	grep -c 'feedforward partition' $(LATENCY_SELFTEST_DIR)/rtl/feedforward.log | grep -qx 5
	@echo "latency-selftest: expecting a failure on a truncated feedforward log"
	! $(LATENCY_EXTRACTION) $(LATENCY_SELFTEST_DIR) $(LATENCY_SELFTEST_DIR)/figures.txt rtl "$(LATENCY_CASES)" \
	  | tee $(LATENCY_SELFTEST_DIR)/truncated.log
	grep -q 'FAIL rtl feedforward: line [0-9]* unparsed' $(LATENCY_SELFTEST_DIR)/truncated.log
	grep -q 'FAIL rtl feedforward: no FIGURE ff_latency_cycles line' $(LATENCY_SELFTEST_DIR)/truncated.log
	grep -q 'FAIL rtl feedforward: the run does not end with BENCH PASS' $(LATENCY_SELFTEST_DIR)/truncated.log
	@echo "latency-selftest: PASS"
