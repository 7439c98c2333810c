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

# where the release 1.1 ECO changed each level: cells added and removed
.PHONY: pictures-1.1
pictures-1.1: doc/images/tile_march_diagnosis.png doc/images/cluster_march_diagnosis.png

doc/images/tile_march_diagnosis.png: build/tile/final.def build/march_diagnosis/tile/final.def build/march_diagnosis/tile/9_eco.cells.txt \
    $(call content,scripts/picture_eco.py scripts/picture_layout.py)
	mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) PYTHONPATH=scripts $(PICTURE_PYTHON) scripts/picture_eco.py tile $(wordlist 1,3,$^) $@ $(PICTURE_WIDTH)

doc/images/cluster_march_diagnosis.png: build/cluster/final.def build/march_diagnosis/cluster/final.def build/march_diagnosis/cluster/9_eco.cells.txt \
    $(TILE_LEF) $(call content,scripts/picture_eco.py scripts/picture_layout.py)
	mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) TILE_LEF=$(TILE_LEF) PYTHONPATH=scripts $(PICTURE_PYTHON) scripts/picture_eco.py cluster \
	  $(wordlist 1,3,$^) $@ 1200
