# Layout pictures drawn from the GDS files
# Included by the Makefile, or run alone as make -f scripts/pictures.mk pictures-gds

PICTURE_SCRIPT := $(dir $(lastword $(MAKEFILE_LIST)))layout_picture.py
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_TOP_GDS ?= build/fsc_top/finish/fsc_top.gds
PICTURE_PARTITION_GDS ?= build/fsc_partition/finish/fsc_partition.gds
PICTURE_DIR ?= build/pictures
PICTURE_SIZE ?= 1600
PICTURE_SMALL_SIZE ?= 600
PICTURE_DRAW = timeout 600 $(PICTURE_PYTHON) $(PICTURE_SCRIPT) --size $(PICTURE_SIZE) --small-size $(PICTURE_SMALL_SIZE)
PICTURE_SPARES_SCRIPT := $(dir $(PICTURE_SCRIPT))spare_clusters.tcl
PICTURE_SPARES_PARTITION_DB ?= build/fsc_partition/finish/fsc_partition.odb
PICTURE_SPARES_PARTITION_GDS ?= $(PICTURE_PARTITION_GDS)
PICTURE_SPARES_TOP_DB ?= build/fsc_top/finish/fsc_top.odb
PICTURE_SPARES_TOP_GDS ?= $(PICTURE_TOP_GDS)
PICTURE_SPARES_CLUSTERS = timeout 600 openroad -no_init -no_splash -exit $(PICTURE_SPARES_SCRIPT)

.PHONY: pictures-gds pictures-spares pictures-straps

pictures-gds: $(PICTURE_DIR)/fsc_top_gds.png $(PICTURE_DIR)/fsc_top_gds_small.png \
  $(PICTURE_DIR)/fsc_partition_gds.png $(PICTURE_DIR)/fsc_partition_gds_small.png

# Draw each level and its small copy
$(PICTURE_DIR)/fsc_top_gds.png $(PICTURE_DIR)/fsc_top_gds_small.png &: $(PICTURE_TOP_GDS) $(PICTURE_SCRIPT)
	@mkdir -p $(PICTURE_DIR)
	$(PICTURE_DRAW) --gds $(PICTURE_TOP_GDS) --image $(PICTURE_DIR)/fsc_top_gds.png \
	  --small $(PICTURE_DIR)/fsc_top_gds_small.png

$(PICTURE_DIR)/fsc_partition_gds.png $(PICTURE_DIR)/fsc_partition_gds_small.png &: $(PICTURE_PARTITION_GDS) $(PICTURE_SCRIPT)
	@mkdir -p $(PICTURE_DIR)
	$(PICTURE_DRAW) --gds $(PICTURE_PARTITION_GDS) --image $(PICTURE_DIR)/fsc_partition_gds.png \
	  --small $(PICTURE_DIR)/fsc_partition_gds_small.png

# The top's TopMetal1 and TopMetal2 supply straps at the die's south-west
# corner, 160 x 120 um, where each VDD and VSS pair of TopMetal2 straps
# shows its 5.0 um space
pictures-straps: $(PICTURE_DIR)/fsc_top_straps.png

$(PICTURE_DIR)/fsc_top_straps.png: $(PICTURE_TOP_GDS) $(PICTURE_SCRIPT)
	@mkdir -p $(PICTURE_DIR)
	timeout 600 $(PICTURE_PYTHON) $(PICTURE_SCRIPT) --size 800 --gds $(PICTURE_TOP_GDS) --image $@ \
	  --window 0 0 160 120 --layers TopMetal1.drawing TopMetal2.drawing

# Spare clusters of each level, marked over its GDS
# The databases carry their own libraries, so no LEF is read.
pictures-spares: $(PICTURE_DIR)/fsc_top_spares.png $(PICTURE_DIR)/fsc_top_spares_small.png \
  $(PICTURE_DIR)/fsc_partition_spares.png $(PICTURE_DIR)/fsc_partition_spares_small.png

# List each level's clusters
$(PICTURE_DIR)/fsc_partition_spares.txt: $(PICTURE_SPARES_PARTITION_DB) $(PICTURE_SPARES_SCRIPT)
	@mkdir -p $(PICTURE_DIR)
	set -o pipefail; SPARE_DB=$(PICTURE_SPARES_PARTITION_DB) SPARE_OUT=$@ $(PICTURE_SPARES_CLUSTERS) 2>&1 \
	  | grep -E '^spare_clusters:|ERROR|Error'

$(PICTURE_DIR)/fsc_top_spares.txt: $(PICTURE_SPARES_TOP_DB) $(PICTURE_SPARES_SCRIPT)
	@mkdir -p $(PICTURE_DIR)
	set -o pipefail; SPARE_DB=$(PICTURE_SPARES_TOP_DB) SPARE_OUT=$@ $(PICTURE_SPARES_CLUSTERS) 2>&1 \
	  | grep -E '^spare_clusters:|ERROR|Error'

# Draw each level with its clusters marked
$(PICTURE_DIR)/fsc_partition_spares.png $(PICTURE_DIR)/fsc_partition_spares_small.png &: \
  $(PICTURE_SPARES_PARTITION_GDS) $(PICTURE_DIR)/fsc_partition_spares.txt $(PICTURE_SCRIPT)
	$(PICTURE_DRAW) --gds $(PICTURE_SPARES_PARTITION_GDS) --marks $(PICTURE_DIR)/fsc_partition_spares.txt \
	  --image $(PICTURE_DIR)/fsc_partition_spares.png --small $(PICTURE_DIR)/fsc_partition_spares_small.png

$(PICTURE_DIR)/fsc_top_spares.png $(PICTURE_DIR)/fsc_top_spares_small.png &: \
  $(PICTURE_SPARES_TOP_GDS) $(PICTURE_DIR)/fsc_top_spares.txt $(PICTURE_SCRIPT)
	$(PICTURE_DRAW) --gds $(PICTURE_SPARES_TOP_GDS) --marks $(PICTURE_DIR)/fsc_top_spares.txt \
	  --image $(PICTURE_DIR)/fsc_top_spares.png --small $(PICTURE_DIR)/fsc_top_spares_small.png
