# cluster

CLUSTER ?= build/cluster
CLUSTER_SDC := constraints/cluster_func.sdc
CLUSTER_NETLIST ?= $(CLUSTER)/synth.v

# the tile as a hardened block: its abstract, timing views and layout
TILE_LEF ?= build/tile/mma_tile.lef
TILE_SLOW_LIB ?= build/tile/mma_tile_slow.lib
TILE_FAST_LIB ?= build/tile/mma_tile_fast.lib
TILE_GDS ?= build/tile/final.gds

CLUSTER_SCRIPTS := flow/cluster/abstracts.tcl flow/cluster/libraries.tcl $(CLUSTER_SDC) $(TILE_SLOW_LIB) $(TILE_FAST_LIB)

# the feed points, as sign-off's power sources
CLUSTER_POWER ?= signoff/cluster_power.toml

# Flops with an asynchronous clear stay allowed for the reset synchronizers.
CLUSTER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DHL* DLL*
CLUSTER_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow/cluster RESULTS_DIR=$(CLUSTER) \
  REPORTS_DIR=$(CLUSTER)/reports TILE_LEF=$(TILE_LEF) TILE_SLOW_LIB=$(TILE_SLOW_LIB) TILE_FAST_LIB=$(TILE_FAST_LIB) \
  CLUSTER_NETLIST=$(CLUSTER_NETLIST) CLUSTER_SDC=$(CLUSTER_SDC) \
  DONT_USE_CELLS="$(CLUSTER_DONT_USE)"

CLUSTER_SYNTH_ENV = DESIGN_NAME=mma_cluster MACROS="fakeregfile_64x64" ASAP7_USE_VT="LVT RVT" \
  HARD_BLOCKS=mma_tile HARD_BLOCK_LEFS=$(TILE_LEF) HARD_BLOCK_LIBS=$(TILE_SLOW_LIB) \
  DONT_USE_CELLS="$(CLUSTER_DONT_USE)"

.PHONY: cluster-synth cluster-floorplan cluster-pdn cluster-ir cluster-gplace cluster-dplace cluster-cts cluster-groute cluster-route cluster-eco cluster-final cluster-gds cluster-picture
cluster-synth: $(CLUSTER)/synth.v
cluster-floorplan: $(CLUSTER)/2_floorplan.odb
cluster-pdn: $(CLUSTER)/3_pdn.odb
cluster-ir: $(CLUSTER)/reports/VDD.ir_map.png $(CLUSTER)/reports/VSS.ir_map.png
cluster-gplace: $(CLUSTER)/4_gplace.odb
cluster-dplace: $(CLUSTER)/5_dplace.odb
cluster-cts: $(CLUSTER)/6_cts.odb
cluster-groute: $(CLUSTER)/7_groute.odb
cluster-route: $(CLUSTER)/8_route.odb
cluster-eco: $(CLUSTER)/9_eco.odb
cluster-final: $(CLUSTER)/final.odb
cluster-gds: $(CLUSTER)/final.gds
cluster-picture: $(CLUSTER)/2_floorplan.png $(CLUSTER)/3_pdn.png

# the spine, with each tile a black box timed by its views
$(CLUSTER)/synth.v: $(call content,$(wildcard rtl/*.sv rtl/macros/*.sv) $(CLUSTER_SDC) tools/synth.tcl $(TILE_LEF) $(TILE_SLOW_LIB))
	mkdir -p $(CLUSTER)
	$(CLUSTER_SYNTH_ENV) $(call synthesize,mma_cluster,$(CLUSTER_SDC),$(CLUSTER))

$(CLUSTER)/2_floorplan.odb: $(call content,$(CLUSTER_NETLIST) $(TILE_LEF) flow/cluster/floorplan.tcl flow/cluster/scan.tcl flow/common/scan.tcl $(CLUSTER_SCRIPTS))
	mkdir -p $(CLUSTER)
	$(CLUSTER_ENV) $(call layout,flow/cluster/floorplan.tcl,$(CLUSTER)/2_floorplan.log)

$(CLUSTER)/3_pdn.odb $(CLUSTER_POWER) &: $(CLUSTER)/2_floorplan.odb $(call content,flow/cluster/pdn.tcl flow/cluster/bumps.tcl)
	$(CLUSTER_ENV) POWER_SOURCES=$(CLUSTER_POWER) $(call layout,flow/cluster/pdn.tcl,$(CLUSTER)/3_pdn.log)

# Early drop on the floorplan's grid under the estimated virus load, in
# OpenROAD as at sign-off, with the map of each rail. TILE_POWER_MW puts the
# power of the tile's own virus run in place of its estimate.
$(CLUSTER)/reports/summary.txt: $(CLUSTER)/3_pdn.odb $(call content,flow/cluster/ir.tcl flow/cluster/virus_load.tcl flow/cluster/bumps.tcl flow/cluster/abstracts.tcl)
	mkdir -p $(CLUSTER)/reports
	$(CLUSTER_ENV) IR_DEF=$(CLUSTER)/3_pdn.def $(if $(TILE_POWER_MW),TILE_POWER_MW=$(TILE_POWER_MW)) openroad -no_splash -threads $(THREADS) -exit flow/cluster/ir.tcl > $(CLUSTER)/reports/ir.log 2>&1 \
	  || { tail -n 30 $(CLUSTER)/reports/ir.log; false; }

$(CLUSTER)/reports/%.ir_map.png: $(CLUSTER)/reports/summary.txt $(call content,flow/cluster/ir_map.py)
	$(PYTHON) flow/cluster/ir_map.py $(CLUSTER)/reports $(CLUSTER)/bumps $* 0.70 2.0 $@

$(CLUSTER)/4_gplace.odb: $(CLUSTER)/3_pdn.odb $(call content,flow/cluster/global_place.tcl flow/cluster/scan.tcl flow/common/scan.tcl flow/common/checks.tcl $(CLUSTER_SCRIPTS))
	$(CLUSTER_ENV) $(call layout,flow/cluster/global_place.tcl,$(CLUSTER)/4_gplace.log)

$(CLUSTER)/5_dplace.odb: $(CLUSTER)/4_gplace.odb $(call content,flow/cluster/detail_place.tcl flow/common/checks.tcl $(CLUSTER_SCRIPTS))
	$(CLUSTER_ENV) $(call layout,flow/cluster/detail_place.tcl,$(CLUSTER)/5_dplace.log)

$(CLUSTER)/6_cts.odb: $(CLUSTER)/5_dplace.odb $(call content,flow/cluster/cts.tcl flow/common/checks.tcl flow/common/clock_gates.tcl $(CLUSTER_SCRIPTS))
	$(CLUSTER_ENV) $(call layout,flow/cluster/cts.tcl,$(CLUSTER)/6_cts.log)

$(CLUSTER)/7_groute.odb: $(CLUSTER)/6_cts.odb $(call content,flow/cluster/global_route.tcl flow/common/checks.tcl $(CLUSTER_SCRIPTS))
	$(CLUSTER_ENV) $(call layout,flow/cluster/global_route.tcl,$(CLUSTER)/7_groute.log)

$(CLUSTER)/8_route.odb: $(CLUSTER)/7_groute.odb $(call content,flow/cluster/detail_route.tcl flow/common/checks.tcl $(CLUSTER_SCRIPTS))
	$(CLUSTER_ENV) $(call layout,flow/cluster/detail_route.tcl,$(CLUSTER)/8_route.log)

$(CLUSTER)/9_eco.odb: $(CLUSTER)/8_route.odb $(call content,flow/cluster/eco.tcl flow/common/checks.tcl $(CLUSTER_SCRIPTS))
	$(CLUSTER_ENV) $(call layout,flow/cluster/eco.tcl,$(CLUSTER)/9_eco.log)

$(CLUSTER)/final.odb $(CLUSTER)/final.def $(CLUSTER)/final.v &: $(CLUSTER)/9_eco.odb $(call content,flow/cluster/final.tcl flow/common/checks.tcl flow/common/clock_gates.tcl $(CLUSTER_SCRIPTS))
	$(CLUSTER_ENV) $(call layout,flow/cluster/final.tcl,$(CLUSTER)/final.log)

# the cells', the SRAMs' and the tile's layouts merged under the routed cluster
$(CLUSTER)/final.gds: $(CLUSTER)/final.def $(call content,$(TILE_GDS) flow/cluster/merge_gds.py)
	PLATFORM_DIR=$(PLATFORM_DIR) TILE_LEF=$(TILE_LEF) $(KLAYOUT) -zz -rd layout_def=$(CLUSTER)/final.def -rd layout_gds=$@ \
	  -rd tile_gds=$(TILE_GDS) -r flow/cluster/merge_gds.py > $(CLUSTER)/final.gds.log 2>&1 || { tail -n 20 $(CLUSTER)/final.gds.log; false; }

$(CLUSTER)/%.png: $(CLUSTER)/%.odb $(call content,flow/cluster/picture.tcl flow/cluster/abstracts.tcl)
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow/cluster TILE_LEF=$(TILE_LEF) PICTURE_DEF=$(abspath $(CLUSTER)/$*.def) \
	  PICTURE_FILE=$(abspath $@) PICTURE_HIDDEN_LAYERS="M1 M2" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -no_init -threads $(THREADS) -exit flow/cluster/picture.tcl > $(CLUSTER)/$*.picture.log 2>&1
