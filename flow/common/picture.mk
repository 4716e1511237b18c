# Layout picture of the routed top

# The top's database holds the partitions as abstracts, so the picture is
# drawn from the merged GDS, in which they hold their routed layout

FLOW_WORK ?= build/flow
PYTHON_EXE ?= python3
PICTURE_GDS ?= $(FLOW_WORK)/mps_top_compact/results/asap7/mps_top/eco/6_final.gds
PICTURE_NAME ?= mps_top_compact_routed
PICTURE_DIR ?= build/picture
PICTURE_SIZE ?= 1280
PICTURE_SMALL_SIZE ?= 640
PICTURE_SMALL_MAX_BYTES ?= 1000000

# Release 2.0 by default; picture-gds-1.1 draws the top of ECO 1
.PHONY: picture-gds picture-gds-1.1
picture-gds:
	@mkdir -p $(PICTURE_DIR)
	@rm -f $(PICTURE_DIR)/$(PICTURE_NAME).png $(PICTURE_DIR)/$(PICTURE_NAME)_small.png
	$(PYTHON_EXE) flow/common/picture_gds.py --gds $(PICTURE_GDS) \
	  --out $(PICTURE_DIR)/$(PICTURE_NAME).png --size $(PICTURE_SIZE)
	convert -limit thread 2 $(PICTURE_DIR)/$(PICTURE_NAME).png -resize $(PICTURE_SMALL_SIZE)x$(PICTURE_SMALL_SIZE) \
	  -colors 256 PNG8:$(PICTURE_DIR)/$(PICTURE_NAME)_small.png
	@size=$$(stat -c %s $(PICTURE_DIR)/$(PICTURE_NAME)_small.png); \
	  if [ $$size -ge $(PICTURE_SMALL_MAX_BYTES) ]; then \
	    echo "picture-gds: error: $(PICTURE_DIR)/$(PICTURE_NAME)_small.png is $$size bytes, not under $(PICTURE_SMALL_MAX_BYTES)"; \
	    rm -f $(PICTURE_DIR)/$(PICTURE_NAME)_small.png; exit 1; \
	  fi; \
	  echo "picture-gds: wrote $(PICTURE_DIR)/$(PICTURE_NAME).png and $(PICTURE_DIR)/$(PICTURE_NAME)_small.png ($$size bytes)"

picture-gds-1.1:
	@$(MAKE) --no-print-directory picture-gds PICTURE_GDS=$(FLOW_WORK)/mps_top/results/asap7/mps_top/eco1/6_final.gds \
	  PICTURE_NAME=mps_top_routed
