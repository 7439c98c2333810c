# hand-off views of the tile and the cluster, with MANIFEST.txt listing each
# file, where it came from and its checksum

# The folders and sources below are the defaults, which a release built
# beside another can override.
HANDOFF ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
PORT_CHECK := $(HANDOFF_WORK)/port_timing
HANDOFF_TITLE ?= Trutnov-MMA hand-off views of mma_tile and mma_cluster, made by make handoff
HANDOFF_SOURCE_FOLDERS ?= rtl constraints flow signoff tools scripts tb

# layouts and their views
HANDOFF_TILE_RESULTS ?= build/tile
HANDOFF_TILE_VIEWS ?= $(HANDOFF_TILE_RESULTS)/views
HANDOFF_TILE_LEF ?= $(HANDOFF_TILE_RESULTS)/mma_tile.lef
HANDOFF_TILE_LEF_NOTE ?=
HANDOFF_CLUSTER_RESULTS ?= $(CLUSTER)
HANDOFF_GRID_RESULTS ?= $(HANDOFF_CLUSTER_RESULTS)

# sign-off configurations, for the modes' constraints
HANDOFF_TILE_CONFIG ?= signoff/tile.toml
HANDOFF_CLUSTER_CONFIG ?= signoff/cluster.toml

# the bench and SRAM models of the virus run
HANDOFF_DESIGN ?= designs/cluster.json
HANDOFF_MACRO_MODELS ?= rtl/macros
HANDOFF_BENCH_SOURCES ?= $(wildcard rtl/macros/*.sv model/*.sv tb/*)

HANDOFF_CORNERS := slow typical fast
HANDOFF_KIT_CORNER_slow := SS
HANDOFF_KIT_CORNER_typical := TT
HANDOFF_KIT_CORNER_fast := FF

# the sign-off runs whose drop analyses give the charged power
HANDOFF_SIGNOFF_tile ?= build/signoff/tile
HANDOFF_SIGNOFF_cluster ?= build/signoff/cluster

HANDOFF_TILE_FILES := $(addprefix $(HANDOFF)/tile/,mma_tile.gds mma_tile.lef mma_tile.v \
  $(foreach corner,$(HANDOFF_CORNERS),mma_tile_$(corner).lib mma_tile_$(corner).spef) \
  mma_tile_func.sdc mma_tile_shift.sdc mma_tile_charged_power.tsv)
HANDOFF_CLUSTER_FILES := $(addprefix $(HANDOFF)/cluster/,mma_cluster.gds mma_cluster.lef mma_cluster.v \
  $(foreach corner,$(HANDOFF_CORNERS),mma_cluster_$(corner).lib mma_cluster_$(corner).spef) \
  mma_cluster_func.sdc mma_cluster_shift.sdc mma_cluster_virus.saif mma_cluster_virus.txt \
  mma_cluster_charged_power.tsv cluster_power.toml bumps.csv)
HANDOFF_FILES := $(HANDOFF_TILE_FILES) $(HANDOFF_CLUSTER_FILES)

# Each recipe leaves a line on where its file came from, for the manifest.
HANDOFF_SOURCES := $(HANDOFF_WORK)/sources
handoff_source = mkdir -p $(HANDOFF_SOURCES) && echo "$(2)" > $(HANDOFF_SOURCES)/$(notdir $(1))

# the kit's cells of one corner, in the order that the flow reads them
handoff_cell_liberty = $(foreach vt,LVT RVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))

.PHONY: handoff check-handoff-liberty check-handoff-liberty-fault

handoff: $(HANDOFF)/MANIFEST.txt

# The manifest is written once both levels' views agree with their routed
# timing, and each level's fault run has been caught.
HANDOFF_LIBERTY_CHECKS = $(foreach level,tile cluster,$(PORT_CHECK)/$(level)/verdict.txt $(PORT_CHECK)/$(level)/fault/verdict.txt)
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) $(HANDOFF_WORK)/virus_annotation.txt $(HANDOFF_LIBERTY_CHECKS)
	{ echo "$(HANDOFF_TITLE)"; \
	  echo "from commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- $(HANDOFF_SOURCE_FOLDERS) || echo ', with uncommitted changes')"; \
	  echo; \
	  echo "file  sha256  source"; \
	  for file in $(HANDOFF_FILES); do \
	    test -s $$file || { echo "$$file is empty" >&2; exit 1; }; \
	    echo "$${file#$(HANDOFF)/}  $$(sha256sum $$file | cut -d' ' -f1)  $$(cat $(HANDOFF_SOURCES)/$$(basename $$file))"; \
	  done; \
	  echo; \
	  grep "^pass  virus_annotation" $(HANDOFF_WORK)/virus_annotation.txt; \
	  echo; \
	  echo "timing views against the routed timing at the ports (make check-handoff-liberty), and the fault runs:"; \
	  cat $(HANDOFF_LIBERTY_CHECKS); } > $@.part
	mv $@.part $@
	cat $@

# layouts, abstracts, netlists

$(HANDOFF)/tile/mma_tile.gds: $(HANDOFF_TILE_RESULTS)/final.gds
	mkdir -p $(@D)
	cp $< $@
	$(call handoff_source,$@,$< (the routed tile merged with the layouts of its cells and SRAMs))

$(HANDOFF)/tile/mma_tile.lef: $(HANDOFF_TILE_LEF)
	mkdir -p $(@D)
	cp $< $@
	$(call handoff_source,$@,$< (flow/tile/abstract.tcl$(HANDOFF_TILE_LEF_NOTE)))

$(HANDOFF)/tile/mma_tile.v: $(HANDOFF_TILE_RESULTS)/final.v
	mkdir -p $(@D)
	cp $< $@
	$(call handoff_source,$@,$< (routed netlist without fill and tap cells))

$(HANDOFF)/cluster/mma_cluster.gds: $(HANDOFF_CLUSTER_RESULTS)/final.gds
	mkdir -p $(@D)
	cp $< $@
	$(call handoff_source,$@,$< (the routed cluster merged with the layouts of its cells and SRAMs and of the tile))

$(HANDOFF)/cluster/mma_cluster.lef: $(HANDOFF_CLUSTER_RESULTS)/final.odb flow/handoff/cluster_abstract.tcl flow/cluster/bumps.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow/cluster RESULTS_DIR=$(HANDOFF_CLUSTER_RESULTS) ABSTRACT_FILE=$@ \
	  $(call layout,flow/handoff/cluster_abstract.tcl,$(HANDOFF_WORK)/cluster_abstract.log)
	$(call handoff_source,$@,flow/handoff/cluster_abstract.tcl on $(HANDOFF_CLUSTER_RESULTS)/final.odb (supply pins: the M9 straps under each bump pad))

$(HANDOFF)/cluster/mma_cluster.v: $(HANDOFF_CLUSTER_RESULTS)/final.v
	mkdir -p $(@D)
	cp $< $@
	$(call handoff_source,$@,$< (routed netlist without fill and tap cells; the tiles as mma_tile))

# Timing views: the tile's are its sign-off views. The cluster's are
# written like them, one session a corner, with a gate's inputs that carry
# one signal timed one at a time, from the functional constraints without
# the driving cell, and with the tile read as its sign-off view.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/tile/mma_tile_$(corner).lib): $(HANDOFF)/tile/mma_tile_%.lib: $(HANDOFF_TILE_VIEWS)/mma_tile_%.lib
	mkdir -p $(@D)
	cp $< $@
	$(call handoff_source,$@,$< (flow/tile/timing_view.tcl at the $* corner with tied inputs timed one at a time))

$(HANDOFF_WORK)/cluster_views.sdc: $(CLUSTER_SDC)
	mkdir -p $(@D)
	test "$$(grep -c '^set_driving_cell' $<)" -gt 0
	grep -v '^set_driving_cell' $< > $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cluster/mma_cluster_$(corner).lib): $(HANDOFF)/cluster/mma_cluster_%.lib: \
    $(HANDOFF_CLUSTER_RESULTS)/final.odb $(HANDOFF_TILE_VIEWS)/mma_tile_%.lib $(HANDOFF_WORK)/cluster_views.sdc flow/handoff/cluster_view.tcl \
    tools/timing_view_stage.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(HANDOFF_CLUSTER_RESULTS) VIEW_CORNER=$* TILE_VIEW=$(HANDOFF_TILE_VIEWS)/mma_tile_$*.lib \
	  VIEW_SPEF=$(HANDOFF_CLUSTER_RESULTS)/mma_cluster.spef VIEW_SDC=$(HANDOFF_WORK)/cluster_views.sdc VIEW_FILE=$@ \
	  $(call layout_view,flow/handoff/cluster_view.tcl,$(HANDOFF_WORK)/mma_cluster_$*.lib.log)
	$(call handoff_source,$@,flow/handoff/cluster_view.tcl on $(HANDOFF_CLUSTER_RESULTS)/final.odb and mma_cluster.spef \
	  at the $* corner with tied inputs timed one at a time and with $(HANDOFF_TILE_VIEWS)/mma_tile_$*.lib \
	  and $(CLUSTER_SDC) without set_driving_cell)

# Parasitics: the kit has one set of extraction rules, so every corner's
# file is the flow's one extraction of the final layout.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/tile/mma_tile_$(corner).spef): $(HANDOFF_TILE_RESULTS)/mma_tile.spef
	mkdir -p $(@D)
	cp $< $@
	$(call handoff_source,$@,$< (flow/tile/final.tcl: one extraction serves every corner))

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cluster/mma_cluster_$(corner).spef): $(HANDOFF_CLUSTER_RESULTS)/final.odb
	mkdir -p $(@D)
	cp $(HANDOFF_CLUSTER_RESULTS)/mma_cluster.spef $@
	$(call handoff_source,$@,$(HANDOFF_CLUSTER_RESULTS)/mma_cluster.spef (flow/cluster/final.tcl: one extraction serves every corner))

# constraints of each mode, as sign-off reads them

$(HANDOFF)/tile/mma_tile_func.sdc $(HANDOFF)/tile/mma_tile_shift.sdc &: $(HANDOFF_TILE_CONFIG) constraints/tile.sdc flow/handoff/mode_sdc.py
	mkdir -p $(@D)
	$(PYTHON) flow/handoff/mode_sdc.py $(HANDOFF_TILE_CONFIG) $(HANDOFF)/tile/mma_tile
	for mode in func shift; do $(call handoff_source,$(HANDOFF)/tile/mma_tile_$$mode.sdc,constraints/tile.sdc in mode $$mode of $(HANDOFF_TILE_CONFIG)); done

$(HANDOFF)/cluster/mma_cluster_func.sdc $(HANDOFF)/cluster/mma_cluster_shift.sdc &: $(HANDOFF_CLUSTER_CONFIG) \
    constraints/cluster_func.sdc constraints/cluster_shift.sdc flow/handoff/mode_sdc.py
	mkdir -p $(@D)
	$(PYTHON) flow/handoff/mode_sdc.py $(HANDOFF_CLUSTER_CONFIG) $(HANDOFF)/cluster/mma_cluster
	for mode in func shift; do $(call handoff_source,$(HANDOFF)/cluster/mma_cluster_$$mode.sdc,constraints/cluster_$$mode.sdc in mode $$mode of $(HANDOFF_CLUSTER_CONFIG)); done

# bumps and feed points of the cluster's drop analysis

$(HANDOFF)/cluster/cluster_power.toml: $(CLUSTER_POWER)
	mkdir -p $(@D)
	cp $< $@
	$(call handoff_source,$@,$< (flow/cluster/bumps.tcl: the feed points of each rail))

$(HANDOFF)/cluster/bumps.csv: $(HANDOFF_GRID_RESULTS)/final.odb
	mkdir -p $(@D)
	cp $(HANDOFF_GRID_RESULTS)/bumps/bumps.csv $@
	$(call handoff_source,$@,$(HANDOFF_GRID_RESULTS)/bumps/bumps.csv (flow/cluster/bumps.tcl: each bump with its feed points))

# power per instance, as the sign-off run's drop analysis charged it

$(HANDOFF)/tile/mma_tile_charged_power.tsv: $(HANDOFF_TILE_RESULTS)/final.def flow/handoff/charged_power.py $(wildcard $(HANDOFF_SIGNOFF_tile)/report.json)
	mkdir -p $(@D)
	$(PYTHON) flow/handoff/charged_power.py tile $(HANDOFF_SIGNOFF_tile) $(HANDOFF_TILE_RESULTS)/final.def $@
	$(call handoff_source,$@,$(HANDOFF_SIGNOFF_tile)/ir and power of the sign-off run on $(HANDOFF_TILE_RESULTS)/final.def)

$(HANDOFF)/cluster/mma_cluster_charged_power.tsv: $(HANDOFF_CLUSTER_RESULTS)/final.def flow/handoff/charged_power.py $(wildcard $(HANDOFF_SIGNOFF_cluster)/report.json)
	mkdir -p $(@D)
	$(PYTHON) flow/handoff/charged_power.py cluster $(HANDOFF_SIGNOFF_cluster) $(HANDOFF_CLUSTER_RESULTS)/final.def $@
	$(call handoff_source,$@,$(HANDOFF_SIGNOFF_cluster)/ir and power of the sign-off run on $(HANDOFF_CLUSTER_RESULTS)/final.def)

# Virus activity: the bench's virus run on the final netlists, once to its
# end for the window that it prints, then twice more to record the window,
# from its start to its end and from its start for 1 ps, whose difference
# is the window's activity.
VIRUS := $(HANDOFF_WORK)/virus
VIRUS_RUN := +test=virus +seed=4

$(VIRUS)/obj/Vvirus_window: $(HANDOFF_TILE_RESULTS)/final.v $(HANDOFF_CLUSTER_RESULTS)/final.v flow/handoff/virus_window.sv scripts/cell_models.py \
    flow/handoff/bench_files.py $(HANDOFF_DESIGN) $(HANDOFF_BENCH_SOURCES)
	rm -rf $(VIRUS)
	mkdir -p $(VIRUS)
	$(PYTHON) scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $(VIRUS)/cells > $(VIRUS)/cells.f
	{ echo "-f $(VIRUS)/cells.f"; ls $(HANDOFF_MACRO_MODELS)/*.sv; echo $(HANDOFF_TILE_RESULTS)/final.v; echo $(HANDOFF_CLUSTER_RESULTS)/final.v; \
	  $(PYTHON) flow/handoff/bench_files.py $(HANDOFF_DESIGN); echo flow/handoff/virus_window.sv; } > $(VIRUS)/files.f
	$(call activity_build,$(VIRUS)/files.f,virus_window,$(VIRUS)/obj,$(VIRUS)/build.log)

$(VIRUS)/bench.log: $(VIRUS)/obj/Vvirus_window
	$< $(VIRUS_RUN) > $@.part 2>&1 || { tail -n 20 $@.part; false; }
	grep -q "^BENCH PASS" $@.part
	mv $@.part $@

$(HANDOFF)/cluster/mma_cluster_virus.saif $(HANDOFF)/cluster/mma_cluster_virus.txt &: $(VIRUS)/bench.log flow/handoff/saif_window.py
	mkdir -p $(@D)
	start=$$(awk '$$1 == "FIGURE" && $$2 == "virus_start_ns" { print $$3 }' $<); \
	end=$$(awk '$$1 == "FIGURE" && $$2 == "virus_end_ns" { print $$3 }' $<); \
	test -n "$$start" -a -n "$$end"; \
	opening=$$(awk -v start=$$start 'BEGIN { printf "%.3f", start + 0.001 }'); \
	$(VIRUS)/obj/Vvirus_window $(VIRUS_RUN) +window_start_ns=$$start +window_end_ns=$$end +activity=$(VIRUS)/window.saif \
	  > $(VIRUS)/window.log 2>&1 & window=$$!; \
	$(VIRUS)/obj/Vvirus_window $(VIRUS_RUN) +window_start_ns=$$start +window_end_ns=$$opening +activity=$(VIRUS)/opening.saif \
	  > $(VIRUS)/opening.log 2>&1 || { tail -n 20 $(VIRUS)/opening.log; false; }; \
	wait $$window || { tail -n 20 $(VIRUS)/window.log; false; }; \
	$(PYTHON) flow/handoff/saif_window.py $(VIRUS)/window.saif $(VIRUS)/opening.saif $$start $$end $(HANDOFF)/cluster/mma_cluster_virus.saif; \
	{ echo "virus window of the bench's run $(VIRUS_RUN) on the final netlists, in the bench's time"; \
	  echo "scope of the cluster in mma_cluster_virus.saif: mma_tb/dut"; \
	  grep -E "^(test|FIGURE|BENCH)" $<; } > $(HANDOFF)/cluster/mma_cluster_virus.txt
	$(call handoff_source,$(HANDOFF)/cluster/mma_cluster_virus.saif,flow/handoff/virus_window.sv and saif_window.py: $(VIRUS_RUN) on $(HANDOFF_TILE_RESULTS)/final.v and $(HANDOFF_CLUSTER_RESULTS)/final.v)
	$(call handoff_source,$(HANDOFF)/cluster/mma_cluster_virus.txt,the figures that the bench printed in the same run)

# Every pin of the final netlists must take its activity from the file. The
# fault run reads it under a scope that is not in it and must fail.
# $(call saif_annotation,SCOPE,LOG)
saif_annotation = ANNOTATION_LIBERTY="$(call handoff_cell_liberty,TT) \
    $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)" \
  ANNOTATION_NETLIST="$(HANDOFF_TILE_RESULTS)/final.v $(HANDOFF_CLUSTER_RESULTS)/final.v" ANNOTATION_TOP=mma_cluster \
  ANNOTATION_SAIF=$(HANDOFF)/cluster/mma_cluster_virus.saif ANNOTATION_SCOPE=$(1) \
  sta -no_splash -exit scripts/saif_annotation.tcl > $(2) 2>&1

$(HANDOFF_WORK)/virus_annotation.txt: $(HANDOFF)/cluster/mma_cluster_virus.saif scripts/saif_annotation.tcl
	$(call saif_annotation,mma_tb/dut,$@.part) || { tail -n 20 $@.part; false; }
	grep "^pass  virus_annotation" $@.part
	mv $@.part $@

.PHONY: check-handoff-activity-fault
check-handoff-activity-fault: $(HANDOFF)/cluster/mma_cluster_virus.saif scripts/saif_annotation.tcl
	! $(call saif_annotation,mma_tb/bench,$(HANDOFF_WORK)/virus_annotation_fault.txt)
	grep "^FAIL  virus_annotation  0 pins annotated" $(HANDOFF_WORK)/virus_annotation_fault.txt

# Each level's timing views against its routed layout at its ports, one
# session a corner for each, every arc within 5 ps or 3%. The cluster is
# timed with the tile's sign-off views in it. A fault run moves one setup
# arc of a copy of each level's slow view by 20 ps and must be caught
# there.
PORT_CELL_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PORT_LAYOUT_LEF_cluster = $(PORT_CELL_LEF) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(TILE_LEF)
PORT_LAYOUT_LEF_tile = $(PORT_CELL_LEF) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
PORT_DERATE_SDC_cluster = $(CLUSTER_SDC)
PORT_DERATE_SDC_tile = constraints/tile.sdc
PORT_FAULT_PIN_cluster = src0_valid
PORT_FAULT_PIN_tile = dsp_valid

# $(call port_timing,LEVEL,RUN,LEF,LIBERTY,NETLIST,TOP,SPEF,TABLE)
port_timing = { PORT_LEVEL=$(1) PORT_RUN=$(2) PORT_LEF="$(3)" PORT_LIBERTY="$(4)" PORT_NETLIST="$(5)" PORT_TOP=$(6) PORT_SPEF=$(7) \
  PORT_DERATE_SDC=$(PORT_DERATE_SDC_$(1)) PORT_TABLE=$(8).part openroad -no_splash -no_init -threads $(THREADS) -exit scripts/port_timing.tcl \
  > $(8).log 2>&1 && mv $(8).part $(8); } || { tail -n 20 $(8).log; false; }

# the tables and wrappers stay for the next comparison
.SECONDARY: $(foreach level,tile cluster,$(PORT_CHECK)/$(level)/wrapper.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(PORT_CHECK)/$(level)/layout_$(corner).tsv $(PORT_CHECK)/$(level)/view_$(corner).tsv))

$(PORT_CHECK)/cluster/wrapper.v: $(HANDOFF_CLUSTER_RESULTS)/final.v scripts/view_wrapper.py
	mkdir -p $(@D)
	$(PYTHON) scripts/view_wrapper.py $< mma_cluster $@

$(PORT_CHECK)/tile/wrapper.v: $(HANDOFF_TILE_RESULTS)/final.v scripts/view_wrapper.py
	mkdir -p $(@D)
	$(PYTHON) scripts/view_wrapper.py $< mma_tile $@

$(PORT_CHECK)/cluster/layout_%.tsv: $(HANDOFF_CLUSTER_RESULTS)/final.odb $(HANDOFF_TILE_VIEWS)/mma_tile_%.lib scripts/port_timing.tcl
	mkdir -p $(@D)
	$(call port_timing,cluster,layout,$(PORT_LAYOUT_LEF_cluster),$(call handoff_cell_liberty,$(HANDOFF_KIT_CORNER_$*)) \
	  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(HANDOFF_TILE_VIEWS)/mma_tile_$*.lib,$(HANDOFF_CLUSTER_RESULTS)/final.v,mma_cluster,$(HANDOFF_CLUSTER_RESULTS)/mma_cluster.spef,$@)

$(PORT_CHECK)/tile/layout_%.tsv: $(HANDOFF_TILE_RESULTS)/final.odb $(HANDOFF_TILE_RESULTS)/mma_tile.spef scripts/port_timing.tcl
	mkdir -p $(@D)
	$(call port_timing,tile,layout,$(PORT_LAYOUT_LEF_tile),$(call handoff_cell_liberty,$(HANDOFF_KIT_CORNER_$*)) \
	  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib,$(HANDOFF_TILE_RESULTS)/final.v,mma_tile,$(HANDOFF_TILE_RESULTS)/mma_tile.spef,$@)

# $(call port_view,LEVEL,LIBERTY,TABLE): the view in its wrapper
port_view = $(call port_timing,$(1),view,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(HANDOFF)/$(1)/mma_$(1).lef,$(2),$(PORT_CHECK)/$(1)/wrapper.v,mma_$(1)_view,,$(3))

$(PORT_CHECK)/cluster/view_%.tsv: $(HANDOFF)/cluster/mma_cluster_%.lib $(HANDOFF)/cluster/mma_cluster.lef $(PORT_CHECK)/cluster/wrapper.v scripts/port_timing.tcl
	$(call port_view,cluster,$<,$@)

$(PORT_CHECK)/tile/view_%.tsv: $(HANDOFF)/tile/mma_tile_%.lib $(HANDOFF)/tile/mma_tile.lef $(PORT_CHECK)/tile/wrapper.v scripts/port_timing.tcl
	$(call port_view,tile,$<,$@)

# one verdict a level, written only when every corner passes
$(PORT_CHECK)/%/verdict.txt: $(foreach corner,$(HANDOFF_CORNERS),$(PORT_CHECK)/%/layout_$(corner).tsv $(PORT_CHECK)/%/view_$(corner).tsv) \
    scripts/compare_port_timing.py
	@rm -f $@; failed=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  $(PYTHON) scripts/compare_port_timing.py $*_liberty_$$corner $(PORT_CHECK)/$*/layout_$$corner.tsv $(PORT_CHECK)/$*/view_$$corner.tsv \
	    > $(PORT_CHECK)/$*/compare_$$corner.txt || failed=1; \
	  grep -E "^(FAIL|note|pass)  $*_liberty_$${corner}(_worst_[a-z]*)?  " $(PORT_CHECK)/$*/compare_$$corner.txt; \
	  echo "failed arcs at $$corner: $$(grep -c "^FAIL  $*_liberty_$${corner}_" $(PORT_CHECK)/$*/compare_$$corner.txt || true)"; \
	done; \
	test $$failed -eq 0; \
	grep -h -E "^pass  $*_liberty_[a-z]*  " $(foreach corner,$(HANDOFF_CORNERS),$(PORT_CHECK)/$*/compare_$(corner).txt) > $@

# The fault run: one setup arc of a copy of the slow view moved by 20 ps;
# its comparison must fail at that arc.
$(PORT_CHECK)/tile/fault/verdict.txt: $(HANDOFF)/tile/mma_tile_slow.lib $(HANDOFF)/tile/mma_tile.lef
$(PORT_CHECK)/cluster/fault/verdict.txt: $(HANDOFF)/cluster/mma_cluster_slow.lib $(HANDOFF)/cluster/mma_cluster.lef
$(PORT_CHECK)/%/fault/verdict.txt: $(PORT_CHECK)/%/layout_slow.tsv $(PORT_CHECK)/%/wrapper.v tests/cases/shift_liberty_arc.py \
    scripts/compare_port_timing.py
	rm -f $@
	mkdir -p $(@D)
	$(PYTHON) tests/cases/shift_liberty_arc.py $(HANDOFF)/$*/mma_$*_slow.lib $(PORT_FAULT_PIN_$*) setup_rising rise_constraint 20 \
	  $(@D)/mma_$*_slow.lib
	$(call port_view,$*,$(@D)/mma_$*_slow.lib,$(@D)/view_slow.tsv)
	! $(PYTHON) scripts/compare_port_timing.py $*_liberty_fault $(PORT_CHECK)/$*/layout_slow.tsv $(@D)/view_slow.tsv > $(@D)/compare.txt
	grep "^FAIL  $*_liberty_fault_$(PORT_FAULT_PIN_$*)_setup_rise " $(@D)/compare.txt > $@

.PHONY: check-handoff-liberty check-handoff-liberty-tile check-handoff-liberty-cluster \
  check-handoff-liberty-fault check-handoff-liberty-tile-fault check-handoff-liberty-cluster-fault
check-handoff-liberty: check-handoff-liberty-tile check-handoff-liberty-cluster
check-handoff-liberty-fault: check-handoff-liberty-tile-fault check-handoff-liberty-cluster-fault
check-handoff-liberty-tile check-handoff-liberty-cluster: check-handoff-liberty-%: $(PORT_CHECK)/%/verdict.txt
	cat $<
check-handoff-liberty-tile-fault check-handoff-liberty-cluster-fault: check-handoff-liberty-%-fault: $(PORT_CHECK)/%/fault/verdict.txt
	cat $<
