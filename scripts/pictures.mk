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

.PHONY: pictures-gds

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
