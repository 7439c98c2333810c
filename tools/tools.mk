# Command lines of the four tools. The Makefile names only these variables;
# tools/README.rst says which tool runs which step.

THREADS ?= 8

# $(call synthesize,TOP,SDC,FOLDER): netlist, stages for the equivalence check, reports
synthesize = NUM_CORES=$(THREADS) gatesyn tools/synth.tcl $(1) $(2) $(3) > $(3)/synth.log 2>&1 || { tail -n 20 $(3)/synth.log; false; }

# $(call synthesize_in,SOURCES,TOP,SDC,FOLDER): the same script on the RTL of
# another source tree (SOURCES holds rtl/), such as a patched copy
synthesize_in = NUM_CORES=$(THREADS) env -C $(1) gatesyn $(abspath tools/synth.tcl) $(2) $(abspath $(3)) $(abspath $(4)) \
  > $(abspath $(4))/synth.log 2>&1 || { tail -n 20 $(abspath $(4))/synth.log; false; }

# $(call layout,SCRIPT,LOG): one stage of the layout flow
layout = laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); false; }

# $(call layout_view,SCRIPT,LOG): a session that writes a timing view, with
# the inputs of a gate that carry one signal timed one at a time, as
# sign-off times them (timing_view_stage.tcl)
layout_view = STAGE_SCRIPT=$(1) laypnr -threads $(THREADS) -no_splash -exit tools/timing_view_stage.tcl > $(2) 2>&1 || { tail -n 30 $(2); false; }

# $(call layout_netlist_update,SCRIPT,LOG): a stage of a functional ECO, whose
# script calls apply_netlist (netlist_update_stage.tcl)
layout_netlist_update = STAGE_SCRIPT=$(1) laypnr -threads $(THREADS) -no_splash -exit tools/netlist_update_stage.tcl > $(2) 2>&1 || { tail -n 30 $(2); false; }

# $(call layout_checked,SCRIPT,LOG,RECORD): the same, ending in failure on
# anything dropped or guessed, such as a constraint that matches nothing
layout_checked = STAGE_SCRIPT=$(1) laypnr -threads $(THREADS) -no_splash --run-record $(3) --no-guess --allow STA-1140,STA-1122,STA-1556 -exit tools/checked_stage.tcl > $(2) 2>&1 || { tail -n 30 $(2); false; }

# $(call equivalence,TOP,NETLIST,STAGES,FOLDER,LIBERTY): the layout netlist
# against the RTL with scan_en held low and the rewired scan outputs taken
# off both sides; only exit 0 of eqcheck passes
equivalence = mkdir -p $(4) && \
  gatesyn ref --top $(1) $(foreach lib,$(5),--lib $(lib)) --remove-port scan_out -o $(4)/reference.v \
    --findings $(4)/reference.findings -y rtl +libext+.sv rtl/mma_pkg.sv rtl/$(1).sv > $(4)/reference.log 2>&1 && \
  $(PYTHON) tools/equivalence.py $(4)/job $(1) $(4)/reference.v $(2) $(3) clk scan_en=0 scan_out $(5) && \
  cd "$$(realpath $(4)/job)" && eqcheck --config job.yaml > ../eqcheck.log 2>&1 || { tail -n 30 $(abspath $(4))/*.log; false; }

# $(call simulate,FILELIST,TOP,LOG,PLUSARGS): a four-state simulation; exits
# with an error on $error or a failed assertion
simulate = poppy sim -f $(1) --top $(2) --seed 1 $(4) > $(3) 2>&1 || { tail -n 20 $(3); false; }

# ---- gate-level runs of the whole cluster ----

# $(call simulate_gates,FILELIST,TOP,LOG,PLUSARGS): as simulate, within
# THREADS threads, since without a cap the simulator takes every core
simulate_gates = poppy sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) --build-threads $(THREADS) $(4) > $(3) 2>&1 || { tail -n 20 $(3); false; }

# ---- hand-off views ----

# $(call activity_build,FILELIST,TOP,FOLDER,LOG): a two-state simulation
# that writes the activity as SAIF, names with a leading underscore included
activity_build = poppy verilate --binary --timing --trace-saif --trace-underscore --top $(2) -f $(1) --Mdir $(3) -j $(THREADS) \
  > $(4) 2>&1 || { tail -n 20 $(4); false; }
