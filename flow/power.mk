# Power measurement: the write rates of the register groups that clock gates
# could stop (RTL), the activity of the bench's stream runs on the final
# netlists, and the power of each level by class, by unit and by SRAM
# (scripts/power_by_class.tcl). The defaults measure this tree and its
# build (release 2.0: build/tile, build/cluster); POWER_1.1 gives the
# release 1.1 checkout and its databases (make power-1.1, gate-rates-1.1).

POWER_OUT ?= build/power
POWER_OUT_ABS = $(abspath $(POWER_OUT))

# ---- group write rates in RTL ----

# GATE_RATES_SOURCES holds rtl/, tb/ and model/; the bench's file list is
# read from there with its paths moved into it, so that the same test runs
# on another source tree (the patched sources of release 1.1).
GATE_RATES_SOURCES ?= .
GATE_RATES_NAME ?= gate_rates
GATE_RATES_RUN ?= +test=virus +seed=4

$(POWER_OUT)/$(GATE_RATES_NAME).f: $(GATE_RATES_SOURCES)/tb/bench.f tests/gate_rates.f
	mkdir -p $(@D)
	{ sed -E 's,(^| )(rtl|tb|model)(/|$$),\1$(GATE_RATES_SOURCES)/\2\3,' $(GATE_RATES_SOURCES)/tb/bench.f; \
	  grep -v '^-f tb/bench.f$$' tests/gate_rates.f; } > $@

.PHONY: check-gate-rates check-gate-rates-fault check-gate-rates-balanced
check-gate-rates: $(POWER_OUT)/$(GATE_RATES_NAME).f
	$(call simulate,$<,gate_rates_tb,$(POWER_OUT)/$(GATE_RATES_NAME).log,$(GATE_RATES_RUN))
	grep -h -E "^(window|GATE|gate rates)" $(POWER_OUT)/$(GATE_RATES_NAME).log

# the same counts over the balanced stream's window
check-gate-rates-balanced:
	$(MAKE) --no-print-directory check-gate-rates GATE_RATES_NAME=$(GATE_RATES_NAME)_balanced GATE_RATES_RUN="+test=balanced +seed=3"

# The fault run counts a test that opens no stream window (the register
# test): the window is empty, so the test's own check must fail.
check-gate-rates-fault: $(POWER_OUT)/$(GATE_RATES_NAME).f
	! $(call simulate,$<,gate_rates_tb,$(POWER_OUT)/$(GATE_RATES_NAME)_fault.log,+test=registers +seed=8)
	grep -h "the run had no stream window to count" $(POWER_OUT)/$(GATE_RATES_NAME)_fault.log

# ---- activity of the stream runs on the final netlists ----

# POWER_ROOT is the checkout whose build is measured; the levels' folders,
# the design description of the bench and the SRAM models are read there.
POWER_ROOT ?= $(CURDIR)
POWER_TILE ?= build/tile
POWER_CLUSTER ?= build/cluster
POWER_DESIGN ?= designs/cluster.json
POWER_MACRO_MODELS ?= rtl/macros
POWER_TILE_ABS = $(abspath $(POWER_ROOT)/$(POWER_TILE))
POWER_CLUSTER_ABS = $(abspath $(POWER_ROOT)/$(POWER_CLUSTER))

POWER_ACTIVITY := $(POWER_OUT)/activity
POWER_RUN_virus := +test=virus +seed=4
POWER_RUN_balanced := +test=balanced +seed=3

# One build of the bench on both final netlists, as the hand-off builds it
# for the virus SAIF (flow/handoff.mk), with flow/power/window_edges.sv
# bound in to print the stream window of a run that does not print it.
$(POWER_ACTIVITY)/obj/Vvirus_window: $(POWER_TILE_ABS)/final.v $(POWER_CLUSTER_ABS)/final.v flow/handoff/virus_window.sv \
    flow/power/window_edges.sv scripts/cell_models.py flow/handoff/bench_files.py
	rm -rf $(POWER_ACTIVITY)
	mkdir -p $(POWER_ACTIVITY)
	$(PYTHON) scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $(abspath $(POWER_ACTIVITY))/cells > $(POWER_ACTIVITY)/cells.f
	{ echo "-f $(abspath $(POWER_ACTIVITY))/cells.f"; ls $(abspath $(POWER_ROOT)/$(POWER_MACRO_MODELS))/*.sv; \
	  echo $(POWER_TILE_ABS)/final.v; echo $(POWER_CLUSTER_ABS)/final.v; \
	  env -C $(POWER_ROOT) $(PYTHON) $(abspath flow/handoff/bench_files.py) $(POWER_DESIGN) | \
	    sed -E 's,^(\+incdir\+)?([^/+].*)$$,\1$(abspath $(POWER_ROOT))/\2,; s,^\+incdir\+\.$$,+incdir+$(abspath $(POWER_ROOT)),'; \
	  echo $(abspath flow/handoff/virus_window.sv); echo $(abspath flow/power/window_edges.sv); } > $(POWER_ACTIVITY)/files.f
	$(call activity_build,$(POWER_ACTIVITY)/files.f,virus_window,$(POWER_ACTIVITY)/obj,$(POWER_ACTIVITY)/build.log)

# each run to its end, for the window that it prints
$(POWER_ACTIVITY)/%/bench.log: $(POWER_ACTIVITY)/obj/Vvirus_window
	mkdir -p $(@D)
	$< $(POWER_RUN_$*) > $@.part 2>&1 || { tail -n 20 $@.part; false; }
	grep -q "^BENCH PASS" $@.part
	grep -q "^FIGURE stream_start_ns" $@.part
	mv $@.part $@

# The window's activity, as flow/handoff.mk takes it: from the start to the
# end and from the start for 1 ps, whose difference is the window's. The
# window is the one that the run printed through window_edges.sv; in the
# virus run it must equal the bench's own virus_start_ns and virus_end_ns.
$(POWER_ACTIVITY)/%/window.saif $(POWER_ACTIVITY)/%/window.txt: $(POWER_ACTIVITY)/%/bench.log flow/handoff/saif_window.py
	start=$$(awk '$$1 == "FIGURE" && $$2 == "stream_start_ns" { print $$3 }' $<); \
	end=$$(awk '$$1 == "FIGURE" && $$2 == "stream_end_ns" { print $$3 }' $<); \
	test -n "$$start" -a -n "$$end"; \
	if grep -q "^FIGURE virus_start_ns" $<; then \
	  test "$$start" = "$$(awk '$$1 == "FIGURE" && $$2 == "virus_start_ns" { print $$3 }' $<)"; \
	  test "$$end" = "$$(awk '$$1 == "FIGURE" && $$2 == "virus_end_ns" { print $$3 }' $<)"; \
	fi; \
	opening=$$(awk -v start=$$start 'BEGIN { printf "%.3f", start + 0.001 }'); \
	$(POWER_ACTIVITY)/obj/Vvirus_window $(POWER_RUN_$*) +window_start_ns=$$start +window_end_ns=$$end +activity=$(@D)/full.saif \
	  > $(@D)/full.log 2>&1 & window=$$!; \
	$(POWER_ACTIVITY)/obj/Vvirus_window $(POWER_RUN_$*) +window_start_ns=$$start +window_end_ns=$$opening +activity=$(@D)/opening.saif \
	  > $(@D)/opening.log 2>&1 || { tail -n 20 $(@D)/opening.log; false; }; \
	wait $$window || { tail -n 20 $(@D)/full.log; false; }; \
	$(PYTHON) flow/handoff/saif_window.py $(@D)/full.saif $(@D)/opening.saif $$start $$end $(@D)/window.saif.part > $(@D)/saif_window.log; \
	sed -i '1s,.*,// stream window of the bench'"'"'s run $(POWER_RUN_$*) on the final netlists,' $(@D)/window.saif.part; \
	mv $(@D)/window.saif.part $(@D)/window.saif; \
	rm -f $(@D)/full.saif $(@D)/opening.saif; \
	{ echo "run $(POWER_RUN_$*) on $(POWER_TILE_ABS)/final.v and $(POWER_CLUSTER_ABS)/final.v"; \
	  echo "window $$start to $$end ns, scope of the cluster mma_tb/dut"; cat $(@D)/saif_window.log; \
	  grep -E "^(test|FIGURE|BENCH)" $<; } > $(@D)/window.txt

.PHONY: power-activity
power-activity: $(POWER_ACTIVITY)/virus/window.saif $(POWER_ACTIVITY)/balanced/window.saif

# ---- power by class ----

# the kit's TT cells as the flow reads them, and the SRAMs' Liberty
POWER_CELL_LIBERTY = $(foreach vt,LVT RVT,$(foreach group,AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  OA_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib SIMPLE_$(vt)_TT_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
POWER_SRAM_LIBERTY = $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
# charged power of each SRAM, as the limits files give it ([power] macro_mw)
POWER_MACRO_MW := fakeram_256x128 6.0 fakeregfile_128x64 3.0 fakeregfile_64x64 3.0
POWER_TILE_SCOPES ?= $(foreach tile,0 1 2 3 4 5 6 7,mma_tb/dut/u_tile_$(tile))

# $(call power_by_class,NETLISTS,TOP,SDC,SPEF,SAIF,SCOPES,UNITS,FOLDER,EXTRA_LIBERTY)
power_by_class = mkdir -p $(8) && \
  POWER_LIBERTY="$(POWER_CELL_LIBERTY) $(POWER_SRAM_LIBERTY) $(9)" POWER_NETLIST="$(1)" POWER_TOP=$(2) \
  POWER_SDC="$(3)" POWER_SDC_ROOT=$(abspath $(POWER_ROOT)) POWER_SDC_VARS="SIGNOFF_MODE func" POWER_SPEF=$(4) \
  POWER_SAIF=$(5) POWER_SCOPES="$(6)" POWER_UNITS=$(7) POWER_MACRO_MW="$(POWER_MACRO_MW)" POWER_INSTANCES=1 \
  POWER_OUT=$(abspath $(8)) sta -no_splash -exit scripts/power_by_class.tcl > $(8)/power.log 2>&1 || { tail -n 20 $(8)/power.log; false; }

# each tile of the cluster on the tile's netlist and parasitics, from the
# cluster's activity under the tile's scope; tile 0 is the tile's figure
$(POWER_OUT)/%/tile/power.log: $(POWER_ACTIVITY)/%/window.saif $(POWER_TILE_ABS)/final.v $(POWER_TILE_ABS)/mma_tile.spef scripts/power_by_class.tcl
	$(call power_by_class,$(POWER_TILE_ABS)/final.v,mma_tile,constraints/tile.sdc,$(POWER_TILE_ABS)/mma_tile.spef,$(abspath $<),$(POWER_TILE_SCOPES),1,$(@D))
	grep -q "^pass  power_by_class" $@

# the spine: the cluster's netlist and parasitics with the tiles as their
# typical timing view, whose power is left out here
$(POWER_OUT)/%/spine/power.log: $(POWER_ACTIVITY)/%/window.saif $(POWER_CLUSTER_ABS)/final.v $(POWER_CLUSTER_ABS)/mma_cluster.spef \
    $(POWER_TILE_ABS)/views/mma_tile_typical.lib scripts/power_by_class.tcl
	$(call power_by_class,$(POWER_CLUSTER_ABS)/final.v,mma_cluster,constraints/cluster_func.sdc,$(POWER_CLUSTER_ABS)/mma_cluster.spef,$(abspath $<),mma_tb/dut,0,$(@D),$(POWER_TILE_ABS)/views/mma_tile_typical.lib)
	grep -q "^pass  power_by_class" $@

# sign-off's runs of the same levels, whose power_mw the virus summary sets beside ours
POWER_SIGNOFF_TILE ?= $(POWER_ROOT)/build/signoff/tile/report.json
POWER_SIGNOFF_CLUSTER ?= $(POWER_ROOT)/build/signoff/cluster/report.json

# both levels and the cluster as the spine and its eight tiles
$(POWER_OUT)/%/summary.txt: $(POWER_OUT)/%/tile/power.log $(POWER_OUT)/%/spine/power.log scripts/power_summary.py
	$(PYTHON) scripts/power_summary.py $(POWER_OUT)/$* \
	  $(if $(wildcard $(POWER_SIGNOFF_TILE)),$(if $(filter virus,$*),--signoff-tile $(POWER_SIGNOFF_TILE))) \
	  $(if $(wildcard $(POWER_SIGNOFF_CLUSTER)),$(if $(filter virus,$*),--signoff-cluster $(POWER_SIGNOFF_CLUSTER))) > $@.part
	mv $@.part $@
	cat $@

.PHONY: power power-virus power-balanced power-1.1 gate-rates-1.1
# both runs' power by class; gate-energy adds the energy rule
power: power-virus power-balanced
power-virus: $(POWER_OUT)/virus/summary.txt
power-balanced: $(POWER_OUT)/balanced/summary.txt

# Release 1.1: its checkout, its databases, its patched sources, and the
# folder beside them for the results.
POWER_1.1_ROOT ?= /var/cache/trutnov/r11
POWER_1.1 = POWER_ROOT=$(POWER_1.1_ROOT) POWER_TILE=build/march_diagnosis/tile POWER_CLUSTER=build/march_diagnosis/cluster \
  GATE_RATES_SOURCES=$(POWER_1.1_ROOT)/build/march_diagnosis/src \
  POWER_DESIGN=designs/cluster_march_diagnosis.json POWER_MACRO_MODELS=build/march_diagnosis/src/rtl/macros \
  POWER_OUT=$(POWER_1.1_ROOT)/build/power-measure \
  POWER_SIGNOFF_TILE=$(POWER_1.1_ROOT)/build/signoff/power-tile/report.json \
  POWER_SIGNOFF_CLUSTER=$(POWER_1.1_ROOT)/build/signoff/power-cluster/report.json

power-1.1:
	$(MAKE) --no-print-directory power gate-energy $(POWER_1.1)

gate-rates-1.1:
	$(MAKE) --no-print-directory check-gate-rates check-gate-rates-balanced $(POWER_1.1)

# the energy rule of each group, from the virus rates (the test runs again)
# and the virus power runs of both levels
.PHONY: gate-energy
gate-energy: check-gate-rates $(POWER_OUT)/virus/tile/power.log $(POWER_OUT)/virus/spine/power.log scripts/gate_energy.py
	$(PYTHON) scripts/gate_energy.py $(POWER_OUT)/$(GATE_RATES_NAME).log $(POWER_OUT)/virus/tile $(POWER_OUT)/virus/spine \
	  > $(POWER_OUT)/gate_energy.txt.part
	mv $(POWER_OUT)/gate_energy.txt.part $(POWER_OUT)/gate_energy.txt
	cat $(POWER_OUT)/gate_energy.txt
