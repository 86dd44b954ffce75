# Routing, ECO, fill, GDS and sign-off of a block, included by flow/block.mk

GROUTE_DB := $(BLOCK_BUILD_DIR)/groute/$(DESIGN_NAME).odb
ROUTE_DB := $(BLOCK_BUILD_DIR)/route/$(DESIGN_NAME).odb
ECO_DB := $(BLOCK_BUILD_DIR)/eco/$(DESIGN_NAME).odb
ECO2_DB := $(BLOCK_BUILD_DIR)/eco2/$(DESIGN_NAME).odb
FINISH_DB := $(BLOCK_BUILD_DIR)/finish/$(DESIGN_NAME).odb
FINISH_GDS := $(BLOCK_BUILD_DIR)/finish/$(DESIGN_NAME).gds
ROUTE_SCRIPTS := $(FLOW_SCRIPTS) $(FLOW_DIR)/lib/route.tcl $(FLOW_DIR)/route.mk

# Routing settings
# Thread counts are fixed so that a run repeats.
ROUTE_THREADS ?= 8
export ANTENNA_CELL := sg13g2_antennanp
export RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
# Both levels start detailed routing with no global-route overflow. The
# top's overflow of release 1.0 came from about 1,000 hold buffers at the
# generator outputs, which its tree had clocked up to 0.9 ns early; with the
# designed tree neither level's global route overflowed.
export ROUTE_ALLOW_OVERFLOW ?= 0
export ROUTE_SETUP_MARGIN ?= 0.05
export ROUTE_HOLD_MARGIN ?= 0.03
export ROUTE_END_ITER ?= 64
export ROUTE_ANTENNA_ROUNDS ?= 3

# ECO settings
# The first round on the routed database repairs hold with a wide margin,
# since the new cells' nets have no parasitics until they are routed. The
# second round repairs what the first one's cells and routes still miss.
# Each round routes every net again on its guides, which moved the fast
# corner's hold on the port band's scan hops by up to 0.03 ns. With the
# spare cells, the partition's frame bank input A_DIN[26] lost 0.025 ns to
# that reroute after a repair to 0.065 ns, so the second round keeps a
# 0.09 ns margin. Setup is repaired to 0.08 ns, since the specification's
# target is +0.05 ns and the reroute took 0.018 ns from the partition's
# program bank enable (+0.026 ns repaired, +0.008 ns at sign-off).
export ECO_STAGE ?= eco
export ECO_SETUP_MARGIN ?= 0.08
export ECO_HOLD_MARGIN ?= 0.02
ECO_FIRST_HOLD_MARGIN ?= 0.08
ECO_SECOND_HOLD_MARGIN ?= 0.09
# A kit SRAM output loaded over this (pF, seven eighths of its 64 fF limit)
# gets a buffer at its pin.
export ECO_SRAM_OUTPUT_LOAD ?= 0.056
# Each of the top's rounds first drives the far sinks of its long clock nets
# from a buffer of their own, for the clock slew limit. Both rounds set the
# script themselves, because make passes the second round's setting on to the
# first, which it needs, and the first round's stamp then left it out.
ECO_ROUND_SCRIPT ?= $(if $(filter fsc_top,$(BLOCK)),$(FLOW_DIR)/fsc_top/clock_slew.tcl)

# Fill and GDS settings
# The kit's decap cells break Metal1 spacing next to routed wires, so the rows
# take plain fill only.
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# The finished layout comes from the second ECO round. Each round keeps
# every unchanged net's guides.
export FINISH_FROM ?= eco2
STREAM_GDS = timeout $(TIME_LIMIT) klayout -zz -r $(CURDIR)/scripts/stream_gds.py \
  -rd def=$(BLOCK_BUILD_DIR)/finish/$(DESIGN_NAME).def -rd top=$(DESIGN_NAME) \
  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
  -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" -rd gds="$(GDS_FILES)" -rd out=$(FINISH_GDS)

# Sign-off settings
SIGNOFF_THREADS ?= 8
SIGNOFF_OUT ?= $(CURDIR)/build/signoff_$(subst fsc_,,$(BLOCK))/full

.PHONY: groute route route-eco route-eco2 finish gds signoff-run

groute: $(GROUTE_DB)
route: $(ROUTE_DB)
route-eco: $(ECO_DB)
route-eco2: $(ECO2_DB)
finish gds: $(FINISH_GDS)

$(GROUTE_DB): export NUM_CORES := $(ROUTE_THREADS)
$(eval $(call stage_inputs,groute,$(FLOW_DIR)/$(BLOCK)/groute.tcl $(ROUTE_SCRIPTS)))
$(GROUTE_DB): $(CLOCK_DB) $(BLOCK_BUILD_DIR)/groute/inputs.sha256
	$(call openroad_stage,groute)

$(ROUTE_DB): export NUM_CORES := $(ROUTE_THREADS)
$(eval $(call stage_inputs,route,$(FLOW_DIR)/$(BLOCK)/route.tcl $(ROUTE_SCRIPTS)))
$(ROUTE_DB): $(GROUTE_DB) $(BLOCK_BUILD_DIR)/route/inputs.sha256
	$(call openroad_stage,route)

# Two ECO rounds on the routed database repair what extraction still shows,
# each after the edits of ECO_ROUND_SCRIPT when one is given.
$(ECO_DB): export NUM_CORES := $(ROUTE_THREADS)
$(ECO_DB): export ECO_FROM := route
$(ECO_DB): export ECO_STAGE := eco
$(ECO_DB): export ECO_HOLD_MARGIN := $(ECO_FIRST_HOLD_MARGIN)
$(ECO_DB): export ECO_SCRIPT := $(ECO_ROUND_SCRIPT)
$(eval $(call stage_inputs,eco,$(FLOW_DIR)/$(BLOCK)/eco.tcl $(FLOW_DIR)/lib/eco.tcl $(ROUTE_SCRIPTS) $(ECO_ROUND_SCRIPT)))
$(ECO_DB): $(ROUTE_DB) $(BLOCK_BUILD_DIR)/eco/inputs.sha256
	$(call openroad_stage,eco)

$(ECO2_DB): export NUM_CORES := $(ROUTE_THREADS)
$(ECO2_DB): export ECO_FROM := eco
$(ECO2_DB): export ECO_STAGE := eco2
$(ECO2_DB): export ECO_HOLD_MARGIN := $(ECO_SECOND_HOLD_MARGIN)
$(ECO2_DB): export ECO_SCRIPT := $(ECO_ROUND_SCRIPT)
$(eval $(call stage_inputs,eco2,$(FLOW_DIR)/$(BLOCK)/eco.tcl $(FLOW_DIR)/lib/eco.tcl $(ROUTE_SCRIPTS) $(ECO_ROUND_SCRIPT)))
$(ECO2_DB): $(ECO_DB) $(BLOCK_BUILD_DIR)/eco2/inputs.sha256
	$(call openroad_stage,eco2,eco)

$(FINISH_DB): export NUM_CORES := $(ROUTE_THREADS)
$(eval $(call stage_inputs,finish,$(FLOW_DIR)/$(BLOCK)/finish.tcl $(ROUTE_SCRIPTS)))
$(FINISH_DB): $(BLOCK_BUILD_DIR)/$(FINISH_FROM)/$(DESIGN_NAME).odb $(BLOCK_BUILD_DIR)/finish/inputs.sha256
	$(call openroad_stage,finish)

$(FINISH_GDS): $(FINISH_DB) $(CURDIR)/scripts/stream_gds.py
	@echo "== $(BLOCK) GDS"
	@start=$$(date +%s); \
	$(STREAM_GDS) 2>&1 | tee $(BLOCK_BUILD_DIR)/finish/stream_gds.log | grep --line-buffered '^stream_gds:'; \
	echo "== $(BLOCK) GDS took $$(( $$(date +%s) - start )) s"

# Full sign-off of the finished block
signoff-run: $(FINISH_GDS)
	@mkdir -p $(dir $(SIGNOFF_OUT))
	timeout 14400 signoff run signoff/$(BLOCK).toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)

# Picture of the finished layout
ROUTE_PICTURE := $(BLOCK_BUILD_DIR)/finish/$(DESIGN_NAME).png

.PHONY: route-picture
route-picture: $(ROUTE_PICTURE)

$(ROUTE_PICTURE): $(FINISH_DB) $(CURDIR)/scripts/layout_picture.py
	timeout 600 klayout -zz -r $(CURDIR)/scripts/layout_picture.py \
	  -rd source=$(BLOCK_BUILD_DIR)/finish/$(DESIGN_NAME).def -rd image=$@.new \
	  -rd platform=$(PLATFORM_DIR) -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" -rd size=1000
	mv $@.new $@

# Constraints of both modes with the port budgets resolved on the finished
# layout, for tools that do not load the sign-off command's sdc.tcl
RESOLVE_DB ?= $(FINISH_DB)
RESOLVE_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
RESOLVE_DIR ?= $(BLOCK_BUILD_DIR)/resolved
.PHONY: resolved-sdc
resolved-sdc:
	@mkdir -p $(RESOLVE_DIR)
	@for mode in func shift; do \
	  sdc=$$([ $$mode = func ] && echo $(SDC_FILE) || echo $(SDC_SHIFT_FILE)); \
	  RESOLVE_DB=$(RESOLVE_DB) RESOLVE_MODE=$$mode RESOLVE_SDC=$$sdc \
	  RESOLVE_SPEF_SLOW=$(RESOLVE_PARASITICS)/slow_1p08V_125C.spef \
	  RESOLVE_SPEF_FAST=$(RESOLVE_PARASITICS)/fast_1p32V_m40C.spef \
	  RESOLVE_OUT=$(RESOLVE_DIR)/$(DESIGN_NAME)_$${mode}_resolved.sdc \
	  timeout 1800 openroad -no_init -no_splash -exit $(CURDIR)/scripts/resolve_sdc.tcl 2>&1 \
	    | awk '/^resolve_sdc:|ERROR|Error/ { print; fflush() }'; \
	  test -s $(RESOLVE_DIR)/$(DESIGN_NAME)_$${mode}_resolved.sdc; \
	done
