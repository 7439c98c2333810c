SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

# A stage depends on the content of its sources, not on their dates: each
# source has a checksum stamp that is rewritten only when the checksum
# changes, so a file that is touched, or checked out again unchanged,
# redoes nothing. Saved stages are dated as usual.
STAMPS := build/stamps
content = $(patsubst %,$(STAMPS)/%.sha256,$(1))

$(STAMPS)/%.sha256: %
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

include tools/tools.mk
-include flow/cluster.mk
-include flow/checks.mk
-include flow/flat_timing.mk
-include flow/bist_netlist.mk
-include flow/pictures.mk
-include flow/handoff.mk
-include flow/power.mk
-include flow/bist_diagnosis.mk
-include flow/lockstep.mk

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
KLAYOUT ?= klayout

RTL := $(wildcard rtl/*.sv)

.PHONY: ci model function-tile function-cluster early-tile early-cluster
# Continuous integration: every step runs, and the run fails if any failed.
# Three lanes run side by side, so that the mutation checks fit the time:
# the cluster's function checks, the tile's with the simulations, and the
# layout steps.
CI_LANE_CLUSTER := function-cluster
CI_LANE_TILE := function-tile check-latency check-latency-fault check-virus-rates check-virus-rates-fault \
  check-tile-xprop check-tile-xprop-fault check-tile-xprop-bits-fault check-cluster-xprop check-cluster-xprop-fault \
  check-cluster-xprop-bits-fault check-md-bist-rtl check-md-bist-rtl-fault check-md-control-reset \
  check-md-control-reset-fault check-lockstep check-lockstep-fault
CI_LANE_LAYOUT := tile-synth tile-gplace tile-equivalence check-tile-layout early-tile cluster-synth early-cluster \
  check-reset-stages check-reset-stages-fault \
  check-tile-slvt check-slvt-fault check-handoff-liberty-tile check-handoff-liberty-tile-fault
CI_STEPS := $(CI_LANE_CLUSTER) $(CI_LANE_TILE) $(CI_LANE_LAYOUT)
CI_LOGS := build/ci
ci:
	@mkdir -p $(CI_LOGS); rm -f $(CI_LOGS)/*.log; \
	$(MAKE) --no-print-directory run-steps STEPS="$(CI_LANE_CLUSTER)" SIGNOFF_JOBS=5 > $(CI_LOGS)/cluster.log 2>&1 & cluster=$$!; \
	$(MAKE) --no-print-directory run-steps STEPS="$(CI_LANE_TILE)" SIGNOFF_JOBS=4 > $(CI_LOGS)/tile.log 2>&1 & tile=$$!; \
	$(MAKE) --no-print-directory run-steps STEPS="$(CI_LANE_LAYOUT)" > $(CI_LOGS)/layout.log 2>&1 & layout=$$!; \
	wait $$cluster || true; wait $$tile || true; wait $$layout || true; \
	passed=0; failed=0; \
	for lane in cluster tile layout; do \
	  echo "ci: lane $$lane"; cat $(CI_LOGS)/$$lane.log; \
	  counts=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(CI_LOGS)/$$lane.log | tail -n 1); \
	  [[ "$$counts" =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$$ ]] || { echo "ci: lane $$lane ended without its counts"; failed=$$((failed + 1)); continue; }; \
	  passed=$$((passed + $${BASH_REMATCH[1]})); failed=$$((failed + $${BASH_REMATCH[2]})); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Every level from a clean checkout to GDS, the sign-off command on each,
# and the project's own checks; no failure stops the others. Both levels are
# built first. The sign-offs then run in a lane of their own, the tile's
# whole run before the cluster's, which counts each tile copy by it, beside
# a lane of the own checks; each sign-off has SIGNOFF_JOBS jobs.
SIGNOFF_BUILD := tile-views cluster-gds
SIGNOFF_LANE_LEVELS := signoff-tile signoff-cluster
SIGNOFF_LANE_CHECKS := check-latency check-virus-rates check-tile-xprop check-cluster-xprop \
  check-tile-slvt check-cluster-slvt check-cluster-channels check-tile-skew check-cluster-skew \
  check-tile-scan check-tile-scan-fault check-cluster-scan check-cluster-scan-fault check-flat-timing \
  check-bist-netlist check-bist-netlist-fault check-md-bist-rtl check-md-bist-rtl-fault \
  check-md-bist-netlist check-md-bist-netlist-fault check-md-control-reset check-md-control-reset-fault check-md-control-cut check-md-control-cut-fault \
  check-lockstep check-lockstep-fault check-reset-stages check-reset-stages-fault report-clock-trees
SIGNOFF_LOGS := build/signoff-lanes
.PHONY: signoff signoff-tile signoff-cluster run-steps
signoff:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*.log; \
	$(MAKE) --no-print-directory run-steps STEPS="$(SIGNOFF_BUILD)" 2>&1 | tee $(SIGNOFF_LOGS)/build.log || true; \
	$(MAKE) --no-print-directory run-steps STEPS="$(SIGNOFF_LANE_LEVELS)" > $(SIGNOFF_LOGS)/levels.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory run-steps STEPS="$(SIGNOFF_LANE_CHECKS)" > $(SIGNOFF_LOGS)/checks.log 2>&1 & second=$$!; \
	wait $$first || true; wait $$second || true; \
	passed=0; failed=0; \
	for lane in build levels checks; do \
	  echo "signoff: lane $$lane"; test $$lane = build || cat $(SIGNOFF_LOGS)/$$lane.log; \
	  counts=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(SIGNOFF_LOGS)/$$lane.log | tail -n 1); \
	  [[ "$$counts" =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$$ ]] || { echo "signoff: lane $$lane ended without its counts"; failed=$$((failed + 1)); continue; }; \
	  passed=$$((passed + $${BASH_REMATCH[1]})); failed=$$((failed + $${BASH_REMATCH[2]})); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGNOFF_FLAGS=--release for a release; SIGNOFF_JOBS sets the sign-off
# command's parallel jobs apart from the layout's thread count.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)
signoff-tile signoff-cluster: signoff-%:
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/$*

run-steps:
	@passed=0; failed=0; \
	for step in $(STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "ci: $$step failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# tile

TILE := build/tile
TILE_SDC := constraints/tile.sdc
TILE_COMMON := flow/common/setup.tcl flow/common/macros.tcl flow/common/scan.tcl flow/common/checks.tcl \
  flow/tile/settings.tcl $(TILE_SDC)

TILE_ENV := DESIGN_NAME=mma_tile RESULTS_DIR=$(TILE) SDC_FILE=$(TILE_SDC) \
  MACROS="fakeram_256x128 fakeregfile_128x64" ASAP7_USE_VT="LVT RVT" \
  PLACE_SITE=asap7sc7p5t TAP_CELL_NAME=TAPCELL_ASAP7_75t_R \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*"

TILE_LIBERTY := $(foreach vt,LVT RVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: tile-synth tile-floorplan tile-pdn tile-gplace tile-dplace tile-cts tile-groute tile-route tile-eco tile-final tile-gds \
  tile-lef tile-views tile-equivalence check-tile-layout check-tile-layout-faults check-flow-faults tile-picture
tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-pdn: $(TILE)/3_pdn.odb
tile-gplace: $(TILE)/4_gplace.odb
tile-dplace: $(TILE)/5_dplace.odb
tile-cts: $(TILE)/6_cts.odb
tile-groute: $(TILE)/7_groute.odb
tile-route: $(TILE)/8_route.odb
tile-eco: $(TILE)/9_eco.odb
tile-final: $(TILE)/final.odb
tile-gds: $(TILE)/final.gds
tile-lef: $(TILE)/mma_tile.lef
tile-views: $(TILE)/final.gds $(TILE)/mma_tile.lef $(foreach corner,slow typical fast,$(TILE)/mma_tile_$(corner).lib $(TILE)/views/mma_tile_$(corner).lib)

$(TILE)/synth.v: $(call content,$(RTL) $(TILE_SDC) tools/synth.tcl)
	mkdir -p $(TILE)
	$(TILE_ENV) $(call synthesize,mma_tile,$(TILE_SDC),$(TILE))

$(TILE)/2_floorplan.odb: $(call content,$(TILE)/synth.v flow/tile/floorplan.tcl $(TILE_COMMON))
	$(TILE_ENV) $(call layout,flow/tile/floorplan.tcl,$(TILE)/2_floorplan.log)

$(TILE)/3_pdn.odb: $(TILE)/2_floorplan.odb $(call content,flow/tile/pdn.tcl flow/tile/pins.tcl $(TILE_COMMON))
	$(TILE_ENV) $(call layout,flow/tile/pdn.tcl,$(TILE)/3_pdn.log)

$(TILE)/4_gplace.odb: $(TILE)/3_pdn.odb $(call content,flow/tile/global_place.tcl $(TILE_COMMON))
	$(TILE_ENV) $(call layout_checked,flow/tile/global_place.tcl,$(TILE)/4_gplace.log,$(TILE)/4_gplace.run.json)

$(TILE)/5_dplace.odb: $(TILE)/4_gplace.odb $(call content,flow/tile/detail_place.tcl $(TILE_COMMON))
	$(TILE_ENV) $(call layout,flow/tile/detail_place.tcl,$(TILE)/5_dplace.log)

$(TILE)/6_cts.odb: $(TILE)/5_dplace.odb $(call content,flow/tile/cts.tcl flow/common/clock_gates.tcl $(TILE_COMMON))
	$(TILE_ENV) $(call layout,flow/tile/cts.tcl,$(TILE)/6_cts.log)

$(TILE)/7_groute.odb: $(TILE)/6_cts.odb $(call content,flow/tile/global_route.tcl $(TILE_COMMON))
	$(TILE_ENV) $(call layout,flow/tile/global_route.tcl,$(TILE)/7_groute.log)

$(TILE)/8_route.odb: $(TILE)/7_groute.odb $(call content,flow/tile/detail_route.tcl $(TILE_COMMON))
	$(TILE_ENV) $(call layout,flow/tile/detail_route.tcl,$(TILE)/8_route.log)

$(TILE)/9_eco.odb: $(TILE)/8_route.odb $(call content,flow/tile/eco.tcl $(TILE_COMMON))
	$(TILE_ENV) $(call layout,flow/tile/eco.tcl,$(TILE)/9_eco.log)

$(TILE)/final.odb $(TILE)/final.def $(TILE)/final.v $(TILE)/mma_tile.spef &: $(TILE)/9_eco.odb $(call content,flow/tile/final.tcl flow/common/clock_gates.tcl $(TILE_COMMON))
	$(TILE_ENV) $(call layout,flow/tile/final.tcl,$(TILE)/final.log)

# the cells' and SRAMs' layouts merged under the routed tile
$(TILE)/final.gds: $(TILE)/final.def $(call content,flow/tile/merge_gds.py)
	$(TILE_ENV) $(KLAYOUT) -zz -rd layout_def=$(TILE)/final.def -rd layout_gds=$@ -r flow/tile/merge_gds.py > $(TILE)/final.gds.log 2>&1 \
	  || { tail -n 20 $(TILE)/final.gds.log; false; }

# The abstract holds the outline, the pins and the supply straps, none of
# which move after placement, so the cluster can be floorplanned early.
$(TILE)/mma_tile.lef: $(TILE)/5_dplace.odb $(call content,flow/tile/abstract.tcl $(TILE_COMMON))
	$(TILE_ENV) $(call layout,flow/tile/abstract.tcl,$(TILE)/abstract.log)

# Timing views, one for each corner, each in a session of its own. The
# views are named targets, since the cluster's stamps cannot chain to a
# pattern. There are two sets:
# - layout views ($(TILE)/mma_tile_CORNER.lib), written as for release 1.0,
#   with the router's timer timing a gate's inputs that carry one signal as
#   switching together; the cluster's synthesis and layout read these, so
#   that its database stays that of 1.0;
# - sign-off views ($(TILE_VIEWS)/mma_tile_CORNER.lib), with such inputs
#   timed one at a time, as OpenROAD times them; the cluster's sign-off, its
#   own checks and the hand-off read these.
TILE_VIEWS := $(TILE)/views
$(foreach corner,slow typical fast,$(TILE)/mma_tile_$(corner).lib): $(TILE)/mma_tile_%.lib: $(TILE)/final.odb $(TILE)/mma_tile.spef $(call content,flow/tile/timing_view.tcl $(TILE_COMMON))
	$(TILE_ENV) VIEW_CORNER=$* VIEW_FILE=$@ $(call layout,flow/tile/timing_view.tcl,$(TILE)/mma_tile_$*.log)

$(foreach corner,slow typical fast,$(TILE_VIEWS)/mma_tile_$(corner).lib): $(TILE_VIEWS)/mma_tile_%.lib: $(TILE)/final.odb $(TILE)/mma_tile.spef \
    $(call content,flow/tile/timing_view.tcl tools/timing_view_stage.tcl $(TILE_COMMON))
	mkdir -p $(@D)
	$(TILE_ENV) VIEW_CORNER=$* VIEW_FILE=$@ $(call layout_view,flow/tile/timing_view.tcl,$(TILE_VIEWS)/mma_tile_$*.log)

# the netlist of the last stage that CI runs, against the RTL
tile-equivalence: $(TILE)/4_gplace.odb
	$(call equivalence,mma_tile,$(TILE)/4_gplace.v,$(TILE)/stages,$(TILE)/equivalence,$(TILE_LIBERTY))

$(TILE)/%.png: $(TILE)/%.odb $(call content,flow/common/picture.tcl)
	$(TILE_ENV) DEF_FILE=$(TILE)/$*.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/picture.tcl > $(TILE)/$*.picture.log 2>&1

tile-picture: $(TILE)/5_dplace.png

# the small picture of the cluster's floorplan: at this size the routed
# layout draws as a white sheet
doc/images/cluster.png: build/cluster/2_floorplan.odb flow/cluster/picture.tcl
	mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow/cluster TILE_LEF=$(TILE_LEF) PICTURE_DEF=$(abspath build/cluster/2_floorplan.def) \
	  PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=1200 PICTURE_HIDDEN_LAYERS="M1 M2" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -no_init -threads $(THREADS) -exit flow/cluster/picture.tcl > build/cluster/doc_picture.log 2>&1

# the small picture of the routed tile that the README shows
doc/images/tile.png: $(TILE)/final.odb $(call content,flow/common/picture.tcl)
	mkdir -p doc/images
	$(TILE_ENV) DEF_FILE=$(TILE)/final.def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.3 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/common/picture.tcl > $(TILE)/doc_picture.log 2>&1

# the placed tile against the floorplan and scan targets
TILE_CHECKED ?= 5_dplace
check-tile-layout: $(TILE)/$(TILE_CHECKED).odb $(call content,scripts/check_layout.tcl)
	$(TILE_ENV) FLOORPLAN_DEF=$(TILE)/2_floorplan.def PLACED_DEF=$(TILE)/$(TILE_CHECKED).def SETTINGS=flow/tile/settings.tcl \
	  openroad -no_splash -exit scripts/check_layout.tcl

# The stage checks must each stop on a fault planted in the saved stage.
check-flow-faults: $(TILE)/4_gplace.odb $(call content,flow/common/checks.tcl tests/cases/flow_check_faults.tcl)
	$(TILE_ENV) $(call layout,tests/cases/flow_check_faults.tcl,$(TILE)/flow_faults.log)
	grep "^caught" $(TILE)/flow_faults.log

# The check must fail on a copy of the tile with planted faults, naming each.
TILE_FAULTS := tile_settings_outline tile_settings_layers tile_settings_chains tile_layout_outline tile_layout_pin_edge \
  tile_layout_keepouts tile_layout_macro_facing tile_layout_scan_chains
check-tile-layout-faults: $(TILE)/$(TILE_CHECKED).odb $(call content,scripts/check_layout.tcl tests/cases/tile_layout_faults.tcl tests/cases/tile_settings_faulty.tcl)
	$(TILE_ENV) PLACED_DEF=$(TILE)/$(TILE_CHECKED).def FAULTY_DEF=$(TILE)/faulty.def \
	  openroad -no_splash -exit tests/cases/tile_layout_faults.tcl > $(TILE)/faulty.log 2>&1
	! $(TILE_ENV) FLOORPLAN_DEF=$(TILE)/2_floorplan.def PLACED_DEF=$(TILE)/faulty.def SETTINGS=tests/cases/tile_settings_faulty.tcl \
	  openroad -no_splash -exit scripts/check_layout.tcl > $(TILE)/faulty.txt 2>&1
	for key in $(TILE_FAULTS); do grep -q "^FAIL  $$key " $(TILE)/faulty.txt || { echo "the check missed $$key"; exit 1; }; done
	grep "^FAIL" $(TILE)/faulty.txt

# the sign-off command's function checks on the sources, at both levels
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
function-tile function-cluster: function-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_JOBS) --out build/signoff/ci-$*

# The virus: every SRAM access rate and the share of multiplier input bits
# that toggle, counted inside the cluster over the virus window. The fault
# run counts the balanced test's random operands and must fail on the share.
.PHONY: check-virus-rates check-virus-rates-fault
check-virus-rates:
	mkdir -p build/checks
	$(call simulate,tests/virus_rates.f,virus_rates_tb,build/checks/virus_rates.log,+test=virus +seed=4)
	grep -h "multiplier inputs:" build/checks/virus_rates.log

check-virus-rates-fault:
	mkdir -p build/checks
	! $(call simulate,tests/virus_rates.f,virus_rates_tb,build/checks/virus_rates_fault.log,+test=balanced +seed=3)
	grep -h "multiplier inputs:" build/checks/virus_rates_fault.log

# Source pin to queue write within six edges, grant and credit on one edge.
# The fault run asks for five edges and must fail.
.PHONY: check-latency check-latency-fault
check-latency:
	mkdir -p build/checks
	$(call simulate,tests/latency.f,latency_tb,build/checks/latency.log,)
	grep -h "queue write on edge" build/checks/latency.log

check-latency-fault:
	mkdir -p build/checks
	! $(call simulate,tests/latency.f,latency_tb,build/checks/latency_fault.log,+max_edges=5)
	grep -q "at most 5 allowed" build/checks/latency_fault.log

# Constraints and taps of each level before routing: the tile on its global
# placement, the cluster on its synthesized netlist.
early-tile: $(TILE)/4_gplace.odb
	signoff run signoff/tile.toml --early $(TILE)/4_gplace.def -j $(THREADS) --out build/signoff/ci-tile-early

early-cluster: $(CLUSTER)/synth.v $(TILE)/mma_tile.lef $(foreach corner,slow typical fast,$(TILE_VIEWS)/mma_tile_$(corner).lib)
	signoff run signoff/cluster.toml --early $(CLUSTER)/synth.v -j $(THREADS) --out build/signoff/ci-cluster-early

model:
	$(MAKE) -C model/murphi

