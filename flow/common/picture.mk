# Layout picture of the routed top

# The top's database holds the partitions as abstracts, so the picture is
# drawn from the merged GDS, in which they hold their routed layout

FLOW_WORK ?= build/flow
PYTHON_EXE ?= python3
PICTURE_GDS ?= $(FLOW_WORK)/mps_top/results/asap7/mps_top/eco1/6_final.gds
PICTURE_DIR ?= build/picture
PICTURE_SIZE ?= 1280
PICTURE_SMALL_SIZE ?= 640
PICTURE_SMALL_MAX_BYTES ?= 1000000

.PHONY: picture-gds
picture-gds:
	@mkdir -p $(PICTURE_DIR)
	@rm -f $(PICTURE_DIR)/mps_top_routed.png $(PICTURE_DIR)/mps_top_routed_small.png
	$(PYTHON_EXE) flow/common/picture_gds.py --gds $(PICTURE_GDS) \
	  --out $(PICTURE_DIR)/mps_top_routed.png --size $(PICTURE_SIZE)
	convert -limit thread 2 $(PICTURE_DIR)/mps_top_routed.png -resize $(PICTURE_SMALL_SIZE)x$(PICTURE_SMALL_SIZE) \
	  -colors 256 PNG8:$(PICTURE_DIR)/mps_top_routed_small.png
	@size=$$(stat -c %s $(PICTURE_DIR)/mps_top_routed_small.png); \
	  if [ $$size -ge $(PICTURE_SMALL_MAX_BYTES) ]; then \
	    echo "picture-gds: error: $(PICTURE_DIR)/mps_top_routed_small.png is $$size bytes, not under $(PICTURE_SMALL_MAX_BYTES)"; \
	    rm -f $(PICTURE_DIR)/mps_top_routed_small.png; exit 1; \
	  fi; \
	  echo "picture-gds: wrote $(PICTURE_DIR)/mps_top_routed.png and $(PICTURE_DIR)/mps_top_routed_small.png ($$size bytes)"
