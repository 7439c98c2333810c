# March test of every memory through the control port, on the cluster's
# netlist with the tile's netlist in each tile instance and the memory
# models behind the wrappers of tests/bist_sram_models.sv

.PHONY: check-bist-netlist check-bist-netlist-fault

BIST_NETLIST := build/checks/bist_netlist
BIST_CLUSTER_NETLIST ?= build/cluster/final.v
BIST_TILE_NETLIST ?= build/tile/final.v
BIST_MEMORIES := 56

# The flops get a 10 ps clock-to-output delay, so that no capture depends on
# the order in which the simulator settles the clock trees, whose leaves lie
# at different depths. The memory models are renamed, so that the wrappers
# can take their names.
$(BIST_NETLIST)/inputs.done: $(BIST_CLUSTER_NETLIST) $(BIST_TILE_NETLIST) $(wildcard rtl/macros/*.sv) scripts/cell_models.py \
  flow/bist_netlist.mk
	rm -rf $(BIST_NETLIST)/cells $(BIST_NETLIST)/models
	mkdir -p $(BIST_NETLIST)/models
	$(PYTHON) scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $(BIST_NETLIST)/cells > $(BIST_NETLIST)/cells.f
	sed -i -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' $(BIST_NETLIST)/cells/*_SEQ_*.v
	for model in $(BIST_NETLIST)/cells/*_SEQ_*.v; do \
	  flops=$$(grep -c -E '^module (DFF|SDF|DHL|DLL)' $$model); \
	  test $$flops -gt 0 && test "$$(grep -c 'buf #(0.01) (Q' $$model)" = $$flops || { echo "$$model: flops left without delay"; exit 1; }; \
	done
	for macro in rtl/macros/*.sv; do \
	  name=$$(basename $$macro .sv); \
	  { echo '`timescale 1ns/10ps'; sed -E "s/^module $$name\b/module $${name}_model/" $$macro; } > $(BIST_NETLIST)/models/$$name.sv; \
	  grep -q "^module $${name}_model" $(BIST_NETLIST)/models/$$name.sv || { echo "$$macro: no module $$name"; exit 1; }; \
	done
	cp $(BIST_CLUSTER_NETLIST) $(BIST_NETLIST)/netlist.v
	cp $(BIST_TILE_NETLIST) $(BIST_NETLIST)/tile.v
	touch $@

# $(call bist_netlist,LOG,PLUSARGS): the run, and its lines whatever its end
bist_netlist = ( $(call simulate_gates,tests/bist_netlist.f,bist_netlist_tb,$(1),$(2)) ) || status=$$?; \
  grep -h -E "^(pass|FAIL|note|summary)  " $(1); exit $${status:-0}

check-bist-netlist: $(BIST_NETLIST)/inputs.done
	$(call bist_netlist,$(BIST_NETLIST)/march.log,)
	test "$$(grep -c '^pass  bist_' $(BIST_NETLIST)/march.log)" = $(BIST_MEMORIES)

# $(call bist_netlist_fault,FOLDER,MEMORY,TEST,WORD,BIT,VALUE): one bit of
# one memory stuck. The run must fail on that memory alone, and only the
# test that covers it may read as failed.
bist_netlist_fault = mkdir -p $(1) && \
  ! ( $(call bist_netlist,$(1)/march.log,'+bist_fault=$(2)' +bist_fault_word=$(4) +bist_fault_bit=$(5) +bist_fault_value=$(6)) ) && \
  grep -F "FAIL  bist_$(2)  $(3) " $(1)/march.log && \
  test "$$(grep -c '^FAIL  ' $(1)/march.log)" = 1 && \
  test "$$(grep -c '^pass  bist_' $(1)/march.log)" = $$(($(BIST_MEMORIES) - 1)) && \
  grep "^note  $(3)  .*FAILED$$" $(1)/march.log && \
  test "$$(grep -c '^note  bist_[a-z_0-9]*  .*FAILED$$' $(1)/march.log)" = 1

# one fault behind each of the three compare paths of the two test engines
check-bist-netlist-fault: $(BIST_NETLIST)/inputs.done
	$(call bist_netlist_fault,$(BIST_NETLIST)_fault/accumulate,u_tile_5.u_accumulate.u_high.u_macro,bist_tile_5,99,37,1)
	$(call bist_netlist_fault,$(BIST_NETLIST)_fault/weights,u_tile_2.u_weights.g_half[1].u_sram.u_macro,bist_tile_2,200,100,0)
	$(call bist_netlist_fault,$(BIST_NETLIST)_fault/reorder,g_port[2].u_reorder.u_low.u_macro,bist_reorder,41,13,1)
