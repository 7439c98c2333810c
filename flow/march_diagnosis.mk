# Release 1.1, the march_diagnosis ECO: one failure bit for each SRAM in
# the march test, changed into the routed and signed-off 1.0 databases of
# both levels. The sources of 1.0 stay as they are; the RTL and bench
# changes are patches in eco/march_diagnosis/, applied to a copy.

MD := build/march_diagnosis
MD_SRC := $(MD)/src
MD_PATCHES := eco/march_diagnosis/rtl.patch eco/march_diagnosis/bench.patch
MD_SOURCES := $(sort $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv model/*.sv))

# The patched tree, and a list of its checksums that changes only with its
# content, so that what reads the tree is redone only when it changed.
$(MD)/src.sums: $(call content,$(MD_SOURCES) $(MD_PATCHES))
	rm -rf $(MD)/src.new && mkdir -p $(MD)/src.new
	cp -r rtl tb model $(MD)/src.new/
	rm -rf $(MD)/src.new/model/murphi
	for patch in $(MD_PATCHES); do patch -p1 -s -d $(MD)/src.new --no-backup-if-mismatch < $$patch; done
	! find $(MD)/src.new -name '*.rej' -o -name '*.orig' | grep .
	(cd $(MD)/src.new && find . -type f | sort | xargs sha256sum) > $(MD)/src.sums.new
	if cmp -s $(MD)/src.sums.new $@; then rm -rf $(MD)/src.new $(MD)/src.sums.new; touch $@; \
	else rm -rf $(MD_SRC); mv $(MD)/src.new $(MD_SRC); mv $(MD)/src.sums.new $@; fi

# the RTL's part of the list, which synthesis reads
$(MD)/rtl.sums: $(MD)/src.sums
	grep -E '  \./rtl/' $< > $@.new
	if cmp -s $@.new $@; then rm $@.new; touch $@; else mv $@.new $@; fi

.PHONY: md-sources md-tile-synth md-cluster-synth
md-sources: $(MD)/src.sums

# The patched RTL, synthesized with the 1.0 synthesis script and settings.
# The cluster's synthesis reads the tile's 1.0 layout views, as 1.0's did.
MD_TILE := $(MD)/tile
MD_CLUSTER := $(MD)/cluster

md-tile-synth: $(MD_TILE)/synth.v
$(MD_TILE)/synth.v: $(call content,$(MD)/rtl.sums $(TILE_SDC) tools/synth.tcl)
	mkdir -p $(MD_TILE)
	$(TILE_ENV) $(call synthesize_in,$(MD_SRC),mma_tile,$(TILE_SDC),$(MD_TILE))

md-cluster-synth: $(MD_CLUSTER)/synth.v
$(MD_CLUSTER)/synth.v: $(call content,$(MD)/rtl.sums $(CLUSTER_SDC) tools/synth.tcl $(TILE_LEF) $(TILE_SLOW_LIB))
	mkdir -p $(MD_CLUSTER)
	$(CLUSTER_SYNTH_ENV) HARD_BLOCK_LEFS=$(abspath $(TILE_LEF)) HARD_BLOCK_LIBS=$(abspath $(TILE_SLOW_LIB)) \
	  $(call synthesize_in,$(MD_SRC),mma_cluster,$(CLUSTER_SDC),$(MD_CLUSTER))

# the tile: the changed cones of the patched netlist copied into the final
# 1.0 netlist, the database changed to that, then the 1.0 final stage
MD_TILE_ENV = $(TILE_ENV) RESULTS_DIR=$(MD_TILE)

.PHONY: md-tile-eco md-tile-final md-tile-views
md-tile-eco: $(MD_TILE)/9_eco.odb
md-tile-final: $(MD_TILE)/final.odb
md-tile-views: $(MD_TILE)/final.gds $(foreach corner,slow typical fast,$(MD_TILE)/views/mma_tile_$(corner).lib)

# the cells' and blocks' pins, for the directions of their pins
MD_CELL_LEFS := $(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(MD_TILE)/target.v: $(call content,$(TILE)/final.v $(TILE)/synth.v $(MD_TILE)/synth.v scripts/eco_target.py)
	$(PYTHON) scripts/eco_target.py $(TILE)/final.v $(TILE)/synth.v $(MD_TILE)/synth.v $@ $(MD_TILE)/target.txt \
	  $(MD_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

$(MD_TILE)/9_eco.odb: $(call content,$(TILE)/final.odb $(MD_TILE)/target.v flow/tile/march_diagnosis.tcl flow/common/eco.tcl \
    tools/netlist_update_stage.tcl $(TILE_COMMON))
	$(MD_TILE_ENV) ECO_START_DB=$(TILE)/final.odb ECO_NETLIST=$(MD_TILE)/target.v \
	  $(call layout_netlist_update,flow/tile/march_diagnosis.tcl,$(MD_TILE)/9_eco.log)

$(MD_TILE)/final.odb $(MD_TILE)/final.def $(MD_TILE)/final.v $(MD_TILE)/mma_tile.spef &: $(MD_TILE)/9_eco.odb $(call content,flow/tile/final.tcl $(TILE_COMMON))
	$(MD_TILE_ENV) $(call layout,flow/tile/final.tcl,$(MD_TILE)/final.log)

$(MD_TILE)/final.gds: $(MD_TILE)/final.def $(call content,flow/tile/merge_gds.py)
	$(MD_TILE_ENV) $(KLAYOUT) -zz -rd layout_def=$(MD_TILE)/final.def -rd layout_gds=$@ -r flow/tile/merge_gds.py > $(MD_TILE)/final.gds.log 2>&1 \
	  || { tail -n 20 $(MD_TILE)/final.gds.log; false; }

# the ECO tile's timing views, each corner in a session of its own, written
# as the tile's sign-off views are; the cluster's ECO and sign-off read them
$(foreach corner,slow typical fast,$(MD_TILE)/views/mma_tile_$(corner).lib): $(MD_TILE)/views/mma_tile_%.lib: $(MD_TILE)/final.odb $(MD_TILE)/mma_tile.spef \
    $(call content,flow/tile/timing_view.tcl tools/timing_view_stage.tcl $(TILE_COMMON))
	mkdir -p $(@D)
	$(MD_TILE_ENV) VIEW_CORNER=$* VIEW_FILE=$@ $(call layout_view,flow/tile/timing_view.tcl,$(MD_TILE)/views/mma_tile_$*.log)

# The [frozen] tables of the two sign-off configurations come from the
# ECOs' records; make md-frozen writes them again after a change.
MD_FROZEN_KEEP := placement pins pin_order outline clock_tree
.PHONY: md-frozen
md-frozen: $(MD_TILE)/9_eco.odb $(MD_CLUSTER)/9_eco.odb
	$(PYTHON) scripts/frozen_except.py $(MD_TILE)/9_eco.cells.txt build/tile/final.def $(MD_FROZEN_KEEP) > signoff/tile_march_diagnosis_frozen.toml
	$(PYTHON) scripts/frozen_except.py $(MD_CLUSTER)/9_eco.cells.txt build/cluster/final.def $(MD_FROZEN_KEEP) > signoff/cluster_march_diagnosis_frozen.toml

# the cluster: the same on the spine, with the tiles timed by the views of
# the changed tile, whose abstract is that of 1.0
MD_TILE_VIEWS := $(MD_TILE)/views
MD_CLUSTER_ENV = $(CLUSTER_ENV) RESULTS_DIR=$(MD_CLUSTER) REPORTS_DIR=$(MD_CLUSTER)/reports \
  TILE_SLOW_LIB=$(MD_TILE_VIEWS)/mma_tile_slow.lib TILE_FAST_LIB=$(MD_TILE_VIEWS)/mma_tile_fast.lib

.PHONY: md-cluster-eco md-cluster-final md-cluster-gds
md-cluster-eco: $(MD_CLUSTER)/9_eco.odb
md-cluster-final: $(MD_CLUSTER)/final.odb
md-cluster-gds: $(MD_CLUSTER)/final.gds

$(MD_CLUSTER)/target.v: $(call content,$(CLUSTER)/final.v $(CLUSTER)/synth.v $(MD_CLUSTER)/synth.v scripts/eco_target.py $(TILE_LEF))
	$(PYTHON) scripts/eco_target.py $(CLUSTER)/final.v $(CLUSTER)/synth.v $(MD_CLUSTER)/synth.v $@ $(MD_CLUSTER)/target.txt \
	  $(MD_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(TILE_LEF)

MD_CLUSTER_SCRIPTS := flow/cluster/abstracts.tcl flow/cluster/libraries.tcl $(CLUSTER_SDC) \
  $(MD_TILE_VIEWS)/mma_tile_slow.lib $(MD_TILE_VIEWS)/mma_tile_fast.lib

$(MD_CLUSTER)/9_eco.odb: $(call content,$(CLUSTER)/final.odb $(MD_CLUSTER)/target.v flow/cluster/march_diagnosis.tcl \
    flow/common/eco.tcl flow/common/checks.tcl tools/netlist_update_stage.tcl $(MD_CLUSTER_SCRIPTS))
	$(MD_CLUSTER_ENV) ECO_START_DB=$(CLUSTER)/final.odb ECO_NETLIST=$(MD_CLUSTER)/target.v \
	  $(call layout_netlist_update,flow/cluster/march_diagnosis.tcl,$(MD_CLUSTER)/9_eco.log)

$(MD_CLUSTER)/final.odb $(MD_CLUSTER)/final.def $(MD_CLUSTER)/final.v &: $(MD_CLUSTER)/9_eco.odb \
    $(call content,flow/cluster/final.tcl flow/common/checks.tcl $(MD_CLUSTER_SCRIPTS))
	$(MD_CLUSTER_ENV) $(call layout,flow/cluster/final.tcl,$(MD_CLUSTER)/final.log)

$(MD_CLUSTER)/final.gds: $(MD_CLUSTER)/final.def $(call content,$(MD_TILE)/final.gds flow/cluster/merge_gds.py)
	PLATFORM_DIR=$(PLATFORM_DIR) TILE_LEF=$(TILE_LEF) $(KLAYOUT) -zz -rd layout_def=$(MD_CLUSTER)/final.def -rd layout_gds=$@ \
	  -rd tile_gds=$(MD_TILE)/final.gds -r flow/cluster/merge_gds.py > $(MD_CLUSTER)/final.gds.log 2>&1 \
	  || { tail -n 20 $(MD_CLUSTER)/final.gds.log; false; }
