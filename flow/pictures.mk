# pictures of the routed tile and cluster for the documents, drawn by KLayout
# from the final DEF of each level

PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_WIDTH ?= 1000
PICTURE_TILE_DEF ?= build/tile/final.def
PICTURE_CLUSTER_DEF ?= build/cluster/final.def
PICTURE_BUMPS ?= build/cluster/bumps/bumps.csv
TILE_LEF ?= build/tile/mma_tile.lef

.PHONY: pictures
pictures: doc/images/tile_routed.png doc/images/cluster_routed.png

doc/images/tile_routed.png: $(PICTURE_TILE_DEF) $(call content,scripts/picture_layout.py)
	mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) $(PICTURE_PYTHON) scripts/picture_layout.py tile $(PICTURE_TILE_DEF) $@ $(PICTURE_WIDTH)

# The bump map is written by the grid stage, which the final DEF follows.
doc/images/cluster_routed.png: $(PICTURE_CLUSTER_DEF) $(TILE_LEF) $(call content,scripts/picture_layout.py)
	mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) TILE_LEF=$(TILE_LEF) BUMPS=$(PICTURE_BUMPS) \
	  $(PICTURE_PYTHON) scripts/picture_layout.py cluster $(PICTURE_CLUSTER_DEF) $@ $(PICTURE_WIDTH)
