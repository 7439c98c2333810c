# hand-off views of the tile and the cluster, with MANIFEST.txt listing each
# file, where it came from and its checksum

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_TILE_RESULTS := build/tile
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

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) $(HANDOFF_WORK)/virus_annotation.txt
	{ echo "Trutnov-MMA hand-off views of mma_tile and mma_cluster, made by make handoff"; \
	  echo "from commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- rtl constraints flow signoff tools scripts tb || echo ', with uncommitted changes')"; \
	  echo; \
	  echo "file  sha256  source"; \
	  for file in $(HANDOFF_FILES); do \
	    test -s $$file || { echo "$$file is empty" >&2; exit 1; }; \
	    echo "$${file#$(HANDOFF)/}  $$(sha256sum $$file | cut -d' ' -f1)  $$(cat $(HANDOFF_SOURCES)/$$(basename $$file))"; \
	  done; \
	  echo; \
	  grep "^pass  virus_annotation" $(HANDOFF_WORK)/virus_annotation.txt; } > $@.part
	mv $@.part $@
	cat $@

# layouts, abstracts, netlists

$(HANDOFF)/tile/mma_tile.gds: $(HANDOFF_TILE_RESULTS)/final.gds
	mkdir -p $(@D)
	cp $< $@
	$(call handoff_source,$@,$< (the routed tile merged with the layouts of its cells and SRAMs))

$(HANDOFF)/tile/mma_tile.lef: $(HANDOFF_TILE_RESULTS)/mma_tile.lef
	mkdir -p $(@D)
	cp $< $@
	$(call handoff_source,$@,$< (flow/tile/abstract.tcl))

$(HANDOFF)/tile/mma_tile.v: $(HANDOFF_TILE_RESULTS)/final.v
	mkdir -p $(@D)
	cp $< $@
	$(call handoff_source,$@,$< (routed netlist without fill and tap cells))

$(HANDOFF)/cluster/mma_cluster.gds: $(CLUSTER)/final.gds
	mkdir -p $(@D)
	cp $< $@
	$(call handoff_source,$@,$< (the routed cluster merged with the layouts of its cells and SRAMs and of the tile))

$(HANDOFF)/cluster/mma_cluster.lef: $(CLUSTER)/final.odb flow/handoff/cluster_abstract.tcl flow/cluster/bumps.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow/cluster RESULTS_DIR=$(CLUSTER) ABSTRACT_FILE=$@ \
	  $(call layout,flow/handoff/cluster_abstract.tcl,$(HANDOFF_WORK)/cluster_abstract.log)
	$(call handoff_source,$@,flow/handoff/cluster_abstract.tcl on $(CLUSTER)/final.odb (supply pins: the M9 straps under each bump pad))

$(HANDOFF)/cluster/mma_cluster.v: $(CLUSTER)/final.v
	mkdir -p $(@D)
	cp $< $@
	$(call handoff_source,$@,$< (routed netlist without fill and tap cells; the tiles as mma_tile))

# Timing views: the tile's come from the flow. The cluster's are written
# like them, one session a corner, from the functional constraints without
# the driving cell.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/tile/mma_tile_$(corner).lib): $(HANDOFF)/tile/mma_tile_%.lib: $(HANDOFF_TILE_RESULTS)/mma_tile_%.lib
	mkdir -p $(@D)
	cp $< $@
	$(call handoff_source,$@,$< (flow/tile/timing_view.tcl, $* corner))

$(HANDOFF_WORK)/cluster_views.sdc: $(CLUSTER_SDC)
	mkdir -p $(@D)
	test "$$(grep -c '^set_driving_cell' $<)" -gt 0
	grep -v '^set_driving_cell' $< > $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cluster/mma_cluster_$(corner).lib): $(HANDOFF)/cluster/mma_cluster_%.lib: \
    $(CLUSTER)/final.odb $(HANDOFF_TILE_RESULTS)/mma_tile_%.lib $(HANDOFF_WORK)/cluster_views.sdc flow/handoff/cluster_view.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(CLUSTER) VIEW_CORNER=$* TILE_VIEW=$(HANDOFF_TILE_RESULTS)/mma_tile_$*.lib \
	  VIEW_SPEF=$(CLUSTER)/mma_cluster.spef VIEW_SDC=$(HANDOFF_WORK)/cluster_views.sdc VIEW_FILE=$@ \
	  $(call layout,flow/handoff/cluster_view.tcl,$(HANDOFF_WORK)/mma_cluster_$*.lib.log)
	$(call handoff_source,$@,flow/handoff/cluster_view.tcl on $(CLUSTER)/final.odb and mma_cluster.spef \
	  at the $* corner with $(HANDOFF_TILE_RESULTS)/mma_tile_$*.lib and $(CLUSTER_SDC) without set_driving_cell)

# Parasitics: the kit has one set of extraction rules, so every corner's
# file is the flow's one extraction of the final layout.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/tile/mma_tile_$(corner).spef): $(HANDOFF_TILE_RESULTS)/mma_tile.spef
	mkdir -p $(@D)
	cp $< $@
	$(call handoff_source,$@,$< (flow/tile/final.tcl: one extraction serves every corner))

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cluster/mma_cluster_$(corner).spef): $(CLUSTER)/final.odb
	mkdir -p $(@D)
	cp $(CLUSTER)/mma_cluster.spef $@
	$(call handoff_source,$@,$(CLUSTER)/mma_cluster.spef (flow/cluster/final.tcl: one extraction serves every corner))

# constraints of each mode, as sign-off reads them

$(HANDOFF)/tile/mma_tile_func.sdc $(HANDOFF)/tile/mma_tile_shift.sdc &: signoff/tile.toml constraints/tile.sdc flow/handoff/mode_sdc.py
	mkdir -p $(@D)
	$(PYTHON) flow/handoff/mode_sdc.py signoff/tile.toml $(HANDOFF)/tile/mma_tile
	for mode in func shift; do $(call handoff_source,$(HANDOFF)/tile/mma_tile_$$mode.sdc,constraints/tile.sdc in mode $$mode of signoff/tile.toml); done

$(HANDOFF)/cluster/mma_cluster_func.sdc $(HANDOFF)/cluster/mma_cluster_shift.sdc &: signoff/cluster.toml \
    constraints/cluster_func.sdc constraints/cluster_shift.sdc flow/handoff/mode_sdc.py
	mkdir -p $(@D)
	$(PYTHON) flow/handoff/mode_sdc.py signoff/cluster.toml $(HANDOFF)/cluster/mma_cluster
	for mode in func shift; do $(call handoff_source,$(HANDOFF)/cluster/mma_cluster_$$mode.sdc,constraints/cluster_$$mode.sdc in mode $$mode of signoff/cluster.toml); done

# bumps and feed points of the cluster's drop analysis

$(HANDOFF)/cluster/cluster_power.toml: $(CLUSTER_POWER)
	mkdir -p $(@D)
	cp $< $@
	$(call handoff_source,$@,$< (flow/cluster/bumps.tcl: the feed points of each rail))

$(HANDOFF)/cluster/bumps.csv: $(CLUSTER)/final.odb
	mkdir -p $(@D)
	cp $(CLUSTER)/bumps/bumps.csv $@
	$(call handoff_source,$@,$(CLUSTER)/bumps/bumps.csv (flow/cluster/bumps.tcl: each bump with its feed points))

# power per instance, as the sign-off run's drop analysis charged it

$(HANDOFF)/tile/mma_tile_charged_power.tsv: $(HANDOFF_TILE_RESULTS)/final.def flow/handoff/charged_power.py $(wildcard $(HANDOFF_SIGNOFF_tile)/report.json)
	mkdir -p $(@D)
	$(PYTHON) flow/handoff/charged_power.py tile $(HANDOFF_SIGNOFF_tile) $(HANDOFF_TILE_RESULTS)/final.def $@
	$(call handoff_source,$@,$(HANDOFF_SIGNOFF_tile)/ir and power of the sign-off run on $(HANDOFF_TILE_RESULTS)/final.def)

$(HANDOFF)/cluster/mma_cluster_charged_power.tsv: $(CLUSTER)/final.def flow/handoff/charged_power.py $(wildcard $(HANDOFF_SIGNOFF_cluster)/report.json)
	mkdir -p $(@D)
	$(PYTHON) flow/handoff/charged_power.py cluster $(HANDOFF_SIGNOFF_cluster) $(CLUSTER)/final.def $@
	$(call handoff_source,$@,$(HANDOFF_SIGNOFF_cluster)/ir and power of the sign-off run on $(CLUSTER)/final.def)

# Virus activity: the bench's virus run on the final netlists, once to its
# end for the window that it prints, then twice more to record the window,
# from its start to its end and from its start for 1 ps, whose difference
# is the window's activity.
VIRUS := $(HANDOFF_WORK)/virus
VIRUS_RUN := +test=virus +seed=4

$(VIRUS)/obj/Vvirus_window: $(HANDOFF_TILE_RESULTS)/final.v $(CLUSTER)/final.v flow/handoff/virus_window.sv scripts/cell_models.py \
    flow/handoff/bench_files.py designs/cluster.json $(wildcard rtl/macros/*.sv model/*.sv tb/*)
	rm -rf $(VIRUS)
	mkdir -p $(VIRUS)
	$(PYTHON) scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $(VIRUS)/cells > $(VIRUS)/cells.f
	{ echo "-f $(VIRUS)/cells.f"; ls rtl/macros/*.sv; echo $(HANDOFF_TILE_RESULTS)/final.v; echo $(CLUSTER)/final.v; \
	  $(PYTHON) flow/handoff/bench_files.py designs/cluster.json; echo flow/handoff/virus_window.sv; } > $(VIRUS)/files.f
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
	$(call handoff_source,$(HANDOFF)/cluster/mma_cluster_virus.saif,flow/handoff/virus_window.sv and saif_window.py: $(VIRUS_RUN) on $(HANDOFF_TILE_RESULTS)/final.v and $(CLUSTER)/final.v)
	$(call handoff_source,$(HANDOFF)/cluster/mma_cluster_virus.txt,the figures that the bench printed in the same run)

# Every pin of the final netlists must take its activity from the file. The
# fault run reads it under a scope that is not in it and must fail.
# $(call saif_annotation,SCOPE,LOG)
saif_annotation = ANNOTATION_LIBERTY="$(call handoff_cell_liberty,TT) \
    $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)" \
  ANNOTATION_NETLIST="$(HANDOFF_TILE_RESULTS)/final.v $(CLUSTER)/final.v" ANNOTATION_TOP=mma_cluster \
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

# The cluster's timing views against the routed cluster at its ports, one
# session a corner for each; the fault run moves one setup arc of a copy of
# the slow view by 20 ps and must be caught there.
PORT_CHECK := $(HANDOFF_WORK)/port_timing
PORT_LAYOUT_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(TILE_LEF)

# $(call port_timing,RUN,LEF,LIBERTY,NETLIST,TOP,SPEF,TABLE)
port_timing = PORT_RUN=$(1) PORT_LEF="$(2)" PORT_LIBERTY="$(3)" PORT_NETLIST="$(4)" PORT_TOP=$(5) PORT_SPEF=$(6) \
  PORT_DERATE_SDC=$(CLUSTER_SDC) PORT_TABLE=$(7) openroad -no_splash -no_init -threads $(THREADS) -exit scripts/port_timing.tcl \
  > $(7).log 2>&1 || { tail -n 20 $(7).log; false; }

$(PORT_CHECK)/wrapper.v: $(CLUSTER)/final.v scripts/view_wrapper.py
	mkdir -p $(@D)
	$(PYTHON) scripts/view_wrapper.py $< mma_cluster $@

$(PORT_CHECK)/layout_%.tsv: $(CLUSTER)/final.odb $(HANDOFF_TILE_RESULTS)/mma_tile_%.lib scripts/port_timing.tcl
	mkdir -p $(@D)
	$(call port_timing,layout,$(PORT_LAYOUT_LEF),$(call handoff_cell_liberty,$(HANDOFF_KIT_CORNER_$*)) \
	  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(HANDOFF_TILE_RESULTS)/mma_tile_$*.lib,$(CLUSTER)/final.v,mma_cluster,$(CLUSTER)/mma_cluster.spef,$@)

$(PORT_CHECK)/view_%.tsv: $(HANDOFF)/cluster/mma_cluster_%.lib $(HANDOFF)/cluster/mma_cluster.lef $(PORT_CHECK)/wrapper.v scripts/port_timing.tcl
	$(call port_timing,view,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(HANDOFF)/cluster/mma_cluster.lef,$<,$(PORT_CHECK)/wrapper.v,mma_cluster_view,,$@)

check-handoff-liberty: $(foreach corner,$(HANDOFF_CORNERS),$(PORT_CHECK)/layout_$(corner).tsv $(PORT_CHECK)/view_$(corner).tsv)
	@failed=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  $(PYTHON) scripts/compare_port_timing.py cluster_liberty_$$corner $(PORT_CHECK)/layout_$$corner.tsv $(PORT_CHECK)/view_$$corner.tsv \
	    > $(PORT_CHECK)/compare_$$corner.txt || failed=1; \
	  grep -E "^(FAIL|note|pass)  cluster_liberty_$${corner}(_worst_[a-z]*)?  " $(PORT_CHECK)/compare_$$corner.txt; \
	  echo "failed arcs at $$corner: $$(grep -c "^FAIL  cluster_liberty_$${corner}_" $(PORT_CHECK)/compare_$$corner.txt || true)"; \
	done; \
	exit $$failed

check-handoff-liberty-fault: $(PORT_CHECK)/layout_slow.tsv $(HANDOFF)/cluster/mma_cluster_slow.lib $(HANDOFF)/cluster/mma_cluster.lef \
    $(PORT_CHECK)/wrapper.v tests/cases/shift_liberty_arc.py
	mkdir -p $(PORT_CHECK)/fault
	$(PYTHON) tests/cases/shift_liberty_arc.py $(HANDOFF)/cluster/mma_cluster_slow.lib src0_valid setup_rising rise_constraint 20 \
	  $(PORT_CHECK)/fault/mma_cluster_slow.lib
	$(call port_timing,view,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(HANDOFF)/cluster/mma_cluster.lef,$(PORT_CHECK)/fault/mma_cluster_slow.lib,$(PORT_CHECK)/wrapper.v,mma_cluster_view,,$(PORT_CHECK)/fault/view_slow.tsv)
	! $(PYTHON) scripts/compare_port_timing.py cluster_liberty_fault $(PORT_CHECK)/layout_slow.tsv $(PORT_CHECK)/fault/view_slow.tsv \
	  > $(PORT_CHECK)/fault/compare.txt
	grep "^FAIL  cluster_liberty_fault_src0_valid_setup_rise " $(PORT_CHECK)/fault/compare.txt
