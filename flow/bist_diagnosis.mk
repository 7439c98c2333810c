# March diagnosis: a stuck bit planted behind each SRAM, through the memory
# models of tests/bist_sram_models.sv, must be reported by that SRAM's own
# failure bit and the OR bit, and the next march without it must end with
# every failure bit clear.

.PHONY: check-md-bist-rtl check-md-bist-rtl-fault check-md-bist-netlist check-md-bist-netlist-fault
.PHONY: check-md-control-reset check-md-control-reset-fault

MD_CHECKS := build/md_tests
MD_NETLIST := $(MD_CHECKS)/bist_netlist
MD_BIST_CLUSTER_NETLIST ?= build/cluster/final.v
MD_BIST_TILE_NETLIST ?= build/tile/final.v

# the memory models, renamed so that the wrappers can take their names
$(MD_CHECKS)/models.done: $(call content,$(wildcard rtl/macros/*.sv))
	rm -rf $(MD_CHECKS)/models
	mkdir -p $(MD_CHECKS)/models
	for macro in rtl/macros/*.sv; do \
	  name=$$(basename $$macro .sv); \
	  { echo '`timescale 1ns/10ps'; sed -E "s/^module $$name\b/module $${name}_model/" $$macro; } > $(MD_CHECKS)/models/$$name.sv; \
	  grep -q "^module $${name}_model" $(MD_CHECKS)/models/$$name.sv || { echo "$$macro: no module $$name"; exit 1; }; \
	done
	touch $@

# $(call md_march,FILELIST,LOG,PLUSARGS) and md_march_gates: the run, and
# its lines whatever its end
md_march = ( $(call simulate,$(1),march_diagnosis_tb,$(2),$(3)) ) || status=$$?; \
  grep -h -E "^(pass|FAIL|summary)  " $(2); exit $${status:-0}
md_march_gates = ( $(call simulate_gates,$(1),march_diagnosis_tb,$(2),$(3)) ) || status=$$?; \
  grep -h -E "^(pass|FAIL|summary)  " $(2); exit $${status:-0}

# a clean march, eight rounds that plant faults in all 56 SRAMs, and the
# core reset after a march with faults
check-md-bist-rtl: $(MD_CHECKS)/models.done
	$(call md_march,tests/march_diagnosis_rtl.f,$(MD_CHECKS)/rtl.log,+clean_march +reset_round)
	! grep -q '^FAIL  ' $(MD_CHECKS)/rtl.log
	test "$$(grep -c '^pass  md_clean_' $(MD_CHECKS)/rtl.log)" = 9
	test "$$(grep -c '^pass  md_reset_' $(MD_CHECKS)/rtl.log)" = 9
	test "$$(grep -E '^pass  md_(u_tile|g_port)' $(MD_CHECKS)/rtl.log | cut -d ' ' -f 3 | sort -u | wc -l)" = 56

# $(call md_rtl_fault,CASE,FILE,SED,PLUSARGS): the RTL with FILE
# changed by SED, which must fail
md_rtl_fault = rm -rf $(MD_CHECKS)/rtl_fault && mkdir -p $(MD_CHECKS)/rtl_fault && \
  sed -e $(3) rtl/$(2) > $(MD_CHECKS)/rtl_fault/$(2) && \
  ! cmp -s rtl/$(2) $(MD_CHECKS)/rtl_fault/$(2) && \
  ! ( $(call md_march,tests/cases/march_diagnosis_rtl_fault.f,$(MD_CHECKS)/rtl_fault_$(1).log,$(4)) )

# queue SRAM 1 of a tile never reported, reorder SRAM 5 (port 2, high half)
# never reported, weight SRAM 0 of a tile left set by the next start, the
# reorder bits shown before DONE, and the tile bits kept through the reset
MD_TIED_TILE := 's/assign mismatch\[3\] = .*/assign mismatch[3] = 1\x27b0;/'
MD_TIED_REORDER := 's/rbist_sram_fault <= rbist_failed;/rbist_sram_fault <= rbist_failed \& 8\x27b11011111;/'
MD_KEPT_BIT := '/else if (start) begin/,/end/ s/sram_failed <= .0;/sram_failed[5:1] <= 5\x27b0;/'
MD_LIVE_REORDER := 's/register_rdata = {21.b0, rbist_sram_fault,/register_rdata = {21\x27b0, rbist_failed,/'
MD_NO_RESET := '/if (!rst_n) begin/,/end/ s/sram_failed <= .0;/sram_failed <= sram_failed;/'

check-md-bist-rtl-fault: $(MD_CHECKS)/models.done
	$(call md_rtl_fault,tied_tile,mbist.sv,$(MD_TIED_TILE))
	grep -E '^FAIL  md_u_tile_3\.u_queue\.u_high\.u_macro  round 0, .*: tile 3 STATUS reads 0x00000002 with response 00 [0-9]+ cycles after the start, after the first wrong word, 0x0000008a expected$$' \
	  $(MD_CHECKS)/rtl_fault_tied_tile.log
	test "$$(grep -c '^FAIL  ' $(MD_CHECKS)/rtl_fault_tied_tile.log)" = 8
	test "$$(grep -c '^FAIL  md_u_tile_[0-7]\.u_queue\.u_high\.u_macro  ' $(MD_CHECKS)/rtl_fault_tied_tile.log)" = 8
	$(call md_rtl_fault,tied_reorder,cluster_regs.sv,$(MD_TIED_REORDER))
	grep -E '^FAIL  md_g_port\[2\]\.u_reorder\.u_high\.u_macro  round 5, .*: RBIST reads 0x00000002 at DONE, [0-9]+ cycles after the start, 0x00000106 expected$$' \
	  $(MD_CHECKS)/rtl_fault_tied_reorder.log
	test "$$(grep -c '^FAIL  ' $(MD_CHECKS)/rtl_fault_tied_reorder.log)" = 1
	$(call md_rtl_fault,kept_bit,mbist.sv,$(MD_KEPT_BIT))
	grep -E '^FAIL  md_u_tile_0\.u_weights\.g_half\[0\]\.u_sram\.u_macro  round 0, .*: reported, but the next march of tile 0, with the fault removed: tile 0 STATUS reads 0x0000001a with response 00 just after the start, 0x00000002 expected$$' \
	  $(MD_CHECKS)/rtl_fault_kept_bit.log
	$(call md_rtl_fault,live_reorder,cluster_regs.sv,$(MD_LIVE_REORDER))
	grep -E '^FAIL  md_g_port\[0\]\.u_reorder\.u_low\.u_macro  round 0, .*: RBIST reads 0x00000009 with response 00 [0-9]+ cycles after the start, after the first wrong word, 0x00000001 expected$$' \
	  $(MD_CHECKS)/rtl_fault_live_reorder.log
	test "$$(grep -c '^FAIL  md_g_port' $(MD_CHECKS)/rtl_fault_live_reorder.log)" = 8
	$(call md_rtl_fault,no_reset,mbist.sv,$(MD_NO_RESET),+rounds=0 +reset_round)
	grep -E '^FAIL  md_reset_0  tile 0 STATUS reads 0x00000019 with response 00 after the core reset, 0x00000001 expected$$' \
	  $(MD_CHECKS)/rtl_fault_no_reset.log
	test "$$(grep -c '^FAIL  md_reset_[0-7]  ' $(MD_CHECKS)/rtl_fault_no_reset.log)" = 8

# The control reset alone, after a march with faults and twice within one,
# each time cutting a read: the failure bits, and apart from them whether a
# cut read is answered while the reset is asserted.
.PHONY: check-md-control-cut
$(MD_CHECKS)/control_reset.log: $(MD_CHECKS)/models.done $(call content,$(wildcard rtl/*.sv) tests/march_diagnosis_tb.sv tests/march_diagnosis_rtl.f)
	( $(call md_march,tests/march_diagnosis_rtl.f,$@.part,+rounds= +control_reset_round) ) || true
	grep -q '^summary  march_diagnosis  ' $@.part
	mv $@.part $@

check-md-control-reset: $(MD_CHECKS)/control_reset.log
	grep -h -E '^(pass|FAIL)  md_control_(kept|march)_' $<
	! grep -q -E '^FAIL  md_control_(kept|march)_' $<
	test "$$(grep -c '^pass  md_control_kept_' $<)" = 9
	test "$$(grep -c '^pass  md_control_march_' $<)" = 9

check-md-control-cut: $(MD_CHECKS)/control_reset.log
	grep -h -E '^(pass|FAIL)  md_control_cut_' $<
	test "$$(grep -c '^pass  md_control_cut_' $<)" = 2

# The read response without the reset's mask at the port: the cut read of
# RBIST is then answered while rst_ctl_n is still low, as it was in
# releases 1.0 to 2.0's first candidate.
MD_CONTROL_UNMASKED := 's/assign rvalid = rvalid_q \&\& port_open;/assign rvalid = rvalid_q;/'

.PHONY: check-md-control-cut-fault
check-md-control-cut-fault: $(MD_CHECKS)/models.done
	$(call md_rtl_fault,control_unmasked,ctl_axil.sv,$(MD_CONTROL_UNMASKED),+rounds= +control_reset_round)
	grep -E '^FAIL  md_control_cut_first  a read of RBIST cut by the control reset: rvalid 1, .* clk cycles after rst_ctl_n fell, with rst_ctl_n 0, ' \
	  $(MD_CHECKS)/rtl_fault_control_unmasked.log
	test "$$(grep -c -E '^FAIL  md_control_(kept|march)_' $(MD_CHECKS)/rtl_fault_control_unmasked.log)" = 0

# The control reset also clears the tile's bits, the reorder bits once
# loaded, or the reorder bits while the test runs. No port carries that
# reset into these modules, so the copies name it from the cluster above.
# The last case keeps the slave's state, request and read response through
# the control reset alone, so that a cut read is answered after it.
MD_CONTROL_TILE := 's/sram_failed <= sram_failed | mismatch;/sram_failed <= mma_cluster.control_reset_n ? sram_failed | mismatch : 6\x27b0;/'
MD_CONTROL_LOADED := 's/slots_free_seen <= slots_free;/slots_free_seen <= slots_free; if (!mma_cluster.control_reset_n) rbist_sram_fault <= \x270;/'
MD_CONTROL_RUNNING := 's/failed <= failed | mismatch;/failed <= mma_cluster.control_reset_n ? failed | mismatch : \x270;/'
MD_CONTROL_ANSWERED := '/if (!rst_n) begin/,/end/ { s/state <= IDLE;/state <= core_reset_n ? state : IDLE;/; s/request <= 1.b0;/request <= core_reset_n \&\& request;/; s/rvalid_q <= 1.b0;/rvalid_q <= core_reset_n \&\& rvalid_q;/; }'

check-md-control-reset-fault: $(MD_CHECKS)/models.done
	$(call md_rtl_fault,control_tile,mbist.sv,$(MD_CONTROL_TILE),+rounds= +control_reset_round)
	grep -E '^FAIL  md_control_kept_0  tile 0 STATUS reads 0x00000005 with response 00 after the control reset, 0x0000001d expected$$' \
	  $(MD_CHECKS)/rtl_fault_control_tile.log
	test "$$(grep -c -E '^FAIL  md_control_kept_[0-7]  tile [0-7] STATUS reads 0x00000005 ' $(MD_CHECKS)/rtl_fault_control_tile.log)" = 8
	grep -E '^FAIL  md_control_march_0  bit 0 of word 100 stuck at 0, march of tile 0: tile 0 STATUS reads 0x00000002 with response 00 before DONE, [0-9]+ cycles after the start, 0x0000002a expected$$' \
	  $(MD_CHECKS)/rtl_fault_control_tile.log
	grep -E '^FAIL  md_control_march_1  bit 63 of word 103 stuck at 0, march of tile 1: tile 1 STATUS reads 0x00000005 at DONE, [0-9]+ cycles after the start, 0x0000004d expected$$' \
	  $(MD_CHECKS)/rtl_fault_control_tile.log
	test "$$(grep -c -E '^FAIL  md_control_march_[0-7]  .*: tile [0-7] STATUS reads 0x0000000(2 with response 00 before|5 at) DONE, ' $(MD_CHECKS)/rtl_fault_control_tile.log)" = 8
	test "$$(grep -c -E '^FAIL  md_control_(kept|march)_' $(MD_CHECKS)/rtl_fault_control_tile.log)" = 16
	$(call md_rtl_fault,control_loaded,cluster_regs.sv,$(MD_CONTROL_LOADED),+rounds= +control_reset_round)
	grep -E '^FAIL  md_control_kept_8  RBIST reads 0x00000002 with response 00 after the control reset, 0x0000000e expected$$' \
	  $(MD_CHECKS)/rtl_fault_control_loaded.log
	test "$$(grep -c -E '^FAIL  md_control_(kept|march)_' $(MD_CHECKS)/rtl_fault_control_loaded.log)" = 1
	$(call md_rtl_fault,control_running,reorder_bist.sv,$(MD_CONTROL_RUNNING),+rounds= +control_reset_round)
	grep -E '^FAIL  md_control_march_8  bit 0 of word 50 stuck at 0, reorder march: RBIST reads 0x00000002 at DONE, [0-9]+ cycles after the start, 0x00000016 expected$$' \
	  $(MD_CHECKS)/rtl_fault_control_running.log
	test "$$(grep -c -E '^FAIL  md_control_(kept|march)_' $(MD_CHECKS)/rtl_fault_control_running.log)" = 1
	$(call md_rtl_fault,control_answered,ctl_axil.sv,$(MD_CONTROL_ANSWERED),+rounds= +control_reset_round)
	grep -E '^FAIL  md_control_cut_second  a read of tile 7 STATUS cut by the control reset: rvalid 1, bvalid 0, rdata 0x0000004a [0-9]+ clk cycles after rst_ctl_n fell, with rst_ctl_n 1, ' \
	  $(MD_CHECKS)/rtl_fault_control_answered.log
	test "$$(grep -c -E '^FAIL  md_control_(kept|march)_' $(MD_CHECKS)/rtl_fault_control_answered.log)" = 0

# The netlists' names and checksums, rewritten only when they change, so
# that other MD_BIST_*_NETLIST files are copied again.
.PHONY: md-netlist-names
md-netlist-names:
$(MD_CHECKS)/netlists.sha256: $(MD_BIST_CLUSTER_NETLIST) $(MD_BIST_TILE_NETLIST) md-netlist-names
	mkdir -p $(@D)
	sha256sum $(MD_BIST_CLUSTER_NETLIST) $(MD_BIST_TILE_NETLIST) | cmp -s - $@ || \
	  sha256sum $(MD_BIST_CLUSTER_NETLIST) $(MD_BIST_TILE_NETLIST) > $@

# The netlists, with the flops' 10 ps clock-to-output delay of
# flow/bist_netlist.mk for the same reason.
$(MD_NETLIST)/inputs.done: $(MD_CHECKS)/netlists.sha256 scripts/cell_models.py flow/bist_diagnosis.mk
	rm -rf $(MD_NETLIST)
	mkdir -p $(MD_NETLIST)
	$(PYTHON) scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $(MD_NETLIST)/cells > $(MD_NETLIST)/cells.f
	sed -i -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' $(MD_NETLIST)/cells/*_SEQ_*.v
	for model in $(MD_NETLIST)/cells/*_SEQ_*.v; do \
	  flops=$$(grep -c -E '^module (DFF|SDF|DHL|DLL)' $$model); \
	  test $$flops -gt 0 && test "$$(grep -c 'buf #(0.01) (Q' $$model)" = $$flops || { echo "$$model: flops left without delay"; exit 1; }; \
	done
	cp $(MD_BIST_CLUSTER_NETLIST) $(MD_NETLIST)/netlist.v
	cp $(MD_BIST_TILE_NETLIST) $(MD_NETLIST)/tile.v
	touch $@

# Six runs cover the 56 SRAMs: run r plants a fault in one SRAM of every tile
# (a different one in each tile) and in reorder SRAM r, runs 0 and 1 then
# one more in reorder SRAMs 6 and 7 alone. Run 0 begins with a clean march,
# and run 5 ends with the core reset after a march with faults.
MD_NETLIST_RUNS := $(addprefix md-bist-netlist-run-,0 1 2 3 4 5)
MD_ROUNDS_0 := +clean_march +rounds=06
MD_ROUNDS_1 := +rounds=17
MD_ROUNDS_2 := +rounds=2
MD_ROUNDS_3 := +rounds=3
MD_ROUNDS_4 := +rounds=4
MD_ROUNDS_5 := +rounds=5 +reset_round

.PHONY: $(MD_NETLIST_RUNS)
$(MD_NETLIST_RUNS): md-bist-netlist-run-%: $(MD_NETLIST)/inputs.done $(MD_CHECKS)/models.done
	$(call md_march_gates,tests/march_diagnosis_netlist.f,$(MD_NETLIST)/run_$*.log,$(MD_ROUNDS_$*))

check-md-bist-netlist: $(MD_NETLIST_RUNS)
	! cat $(MD_NETLIST)/run_[0-5].log | grep '^FAIL  '
	test "$$(cat $(MD_NETLIST)/run_[0-5].log | grep -c '^pass  md_clean_')" = 9
	test "$$(cat $(MD_NETLIST)/run_[0-5].log | grep -c '^pass  md_reset_')" = 9
	test "$$(cat $(MD_NETLIST)/run_[0-5].log | grep -E '^pass  md_(u_tile|g_port)' | cut -d ' ' -f 3 | sort -u | wc -l)" = 56
	test "$$(cat $(MD_NETLIST)/run_[0-5].log | grep -c -E '^pass  md_(u_tile|g_port)')" = 56

# the D of the flop behind queue SRAM 1's bit tied low in the tile netlist
MD_TIED_FLOP := '/\\u_bist\.sram_failed\[3\][$$ ]/,/);/ s/\.D([^)]*)/.D(1\x27b0)/'

check-md-bist-netlist-fault: $(MD_NETLIST)/inputs.done $(MD_CHECKS)/models.done
	mkdir -p $(MD_CHECKS)/netlist_fault
	sed -e $(MD_TIED_FLOP) $(MD_NETLIST)/tile.v > $(MD_CHECKS)/netlist_fault/tile.v
	test "$$(diff $(MD_NETLIST)/tile.v $(MD_CHECKS)/netlist_fault/tile.v | grep -c '^> ')" = 1
	! ( $(call md_march_gates,tests/cases/march_diagnosis_netlist_fault.f,$(MD_CHECKS)/netlist_fault/run.log,+rounds=0) )
	grep -E '^FAIL  md_u_tile_3\.u_queue\.u_high\.u_macro  round 0, .*: tile 3 STATUS reads 0x00000002 with response 00 [0-9]+ cycles after the start, after the first wrong word, 0x0000008a expected$$' \
	  $(MD_CHECKS)/netlist_fault/run.log
	test "$$(grep -c '^FAIL  ' $(MD_CHECKS)/netlist_fault/run.log)" = 1
