# Release 1.1: the project's own checks of 1.0 on the ECO's netlists and
# layouts and on the patched RTL. A check runs through make with its inputs
# overridden where the 1.0 target takes them as variables. The scan and
# four-state checks name their file lists, which hold build/checks and rtl/,
# so they run here with the 1.0 macros, benches and lists, the lists pointed
# at this folder and at the patched RTL, and with the simulator held to
# THREADS threads.

MD_CHECK_FOLDER := build/march_diagnosis/checks
MD_XPROP := $(MD_CHECK_FOLDER)/xprop
MD_SCAN_CLUSTER := $(MD_CHECK_FOLDER)/scan_cluster

MD_CHECK_STEPS := md-check-tile-scan md-check-cluster-scan md-check-tile-xprop md-check-cluster-xprop md-check-flat-timing \
  md-check-tile-skew md-check-cluster-skew md-check-tile-slvt md-check-cluster-slvt md-check-cluster-channels \
  md-check-tile-scan-fault md-check-cluster-scan-fault md-check-tile-xprop-fault md-check-cluster-xprop-fault

.PHONY: md-checks $(MD_CHECK_STEPS) md-flat-timing-run

md-checks:
	@$(MAKE) --no-print-directory run-steps STEPS="$(MD_CHECK_STEPS)"

# $(call md_file_list,LIST,OUTPUT): a 1.0 file list with the patched RTL in
# place of rtl/ and this folder in place of build/checks
md_file_list = mkdir -p $(dir $(2)) && \
  sed -E -e 's,(^| )rtl(/|$$),\1$(MD_SRC)/rtl\2,' -e 's,build/checks/,$(MD_CHECK_FOLDER)/,g' $(1) > $(2) && \
  ! grep -E '(^| )rtl(/|$$)|build/checks/' $(2)

# layouts

MD_LAYOUT_CHECK = $(MAKE) --no-print-directory CHECKS=$(MD_CHECK_FOLDER)

md-check-tile-slvt:
	$(MD_LAYOUT_CHECK) check-tile-slvt TILE_SLVT_LAYOUT=$(MD_TILE)/final.def

md-check-cluster-slvt:
	$(MD_LAYOUT_CHECK) check-cluster-slvt TILE_SLVT_LAYOUT=$(MD_TILE)/final.def CLUSTER_SLVT_LAYOUT=$(MD_CLUSTER)/final.def

md-check-cluster-channels:
	$(MD_LAYOUT_CHECK) check-cluster-channels CLUSTER_LAYOUT=$(MD_CLUSTER)/final.def

# the tile copies timed by the ECO tile's sign-off view
MD_SKEW_INPUTS = SKEW_DEF_tile=$(MD_TILE)/final.def SKEW_SPEF_tile=$(MD_TILE)/mma_tile.spef \
  SKEW_DEF_cluster=$(MD_CLUSTER)/final.def SKEW_SPEF_cluster=$(MD_CLUSTER)/mma_cluster.spef \
  SKEW_LIBERTY_cluster="$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(MD_TILE)/views/mma_tile_slow.lib"

md-check-tile-skew md-check-cluster-skew: md-check-%-skew:
	$(MD_LAYOUT_CHECK) check-$*-skew $(MD_SKEW_INPUTS)

# The flat timing macro takes the levels' results from TILE and CLUSTER,
# which also name the 1.0 folders in the layout rules, where an override
# from the command line would clash with the ECO's rules. They are set for
# one target alone, whose prerequisite is the 1.0 check, in a make of its
# own so that the 1.0 check is not taken as done in the caller's.
md-check-flat-timing:
	$(MAKE) --no-print-directory md-flat-timing-run

md-flat-timing-run: TILE = $(MD_TILE)
md-flat-timing-run: CLUSTER = $(MD_CLUSTER)
md-flat-timing-run: FLAT = $(MD_CHECK_FOLDER)/flat
md-flat-timing-run: check-flat-timing

# scan shift through every chain of the tile

md-check-tile-scan md-check-tile-scan-fault: CHECKS = $(MD_CHECK_FOLDER)

md-check-tile-scan:
	$(call md_file_list,tests/scan_tile.f,$(MD_CHECK_FOLDER)/scan_tile.f)
	$(call scan,$(MD_TILE)/final.v,$(MD_CHECK_FOLDER)/scan)
	$(call simulate_gates,$(MD_CHECK_FOLDER)/scan_tile.f,scan_tile_tb,$(MD_CHECK_FOLDER)/scan/shift.log,$$(cat $(MD_CHECK_FOLDER)/scan/chains.txt))
	grep -h "^pass  tile_scan_" $(MD_CHECK_FOLDER)/scan/shift.log

# the 1.0 fault run on the ECO netlist: one link cut
md-check-tile-scan-fault:
	$(call md_file_list,tests/cases/scan_tile_fault.f,$(MD_CHECK_FOLDER)/scan_tile_fault.f)
	$(call scan,$(MD_TILE)/final.v,$(MD_CHECK_FOLDER)/scan_good) > /dev/null
	mkdir -p $(MD_CHECK_FOLDER)/scan_fault
	$(PYTHON) tests/cases/cut_scan_link.py $(MD_TILE)/final.v 2000 $(MD_CHECK_FOLDER)/scan_fault/cut.v
	! ( $(call scan,$(MD_CHECK_FOLDER)/scan_fault/cut.v,$(MD_CHECK_FOLDER)/scan_fault) ) > $(MD_CHECK_FOLDER)/scan_fault/trace.log
	grep "^FAIL  tile_scan_trace  chain [0-9]* is cut " $(MD_CHECK_FOLDER)/scan_fault/trace.log
	! ( $(call simulate_gates,$(MD_CHECK_FOLDER)/scan_tile_fault.f,scan_tile_tb,$(MD_CHECK_FOLDER)/scan_fault/shift.log,$$(cat $(MD_CHECK_FOLDER)/scan_good/chains.txt)) )
	grep "^FAIL  tile_scan_[0-9] " $(MD_CHECK_FOLDER)/scan_fault/shift.log

# scan shift through every chain of the cluster, with the ECO tile's
# netlist in each tile instance

md-check-cluster-scan md-check-cluster-scan-fault: CLUSTER_SCAN_TILE_NETLIST = $(MD_TILE)/final.v

# $(call md_cluster_scan,NETLIST,FOLDER,OPTIONS): cluster_scan of the 1.0
# checks, with the tied chains taken from the patched RTL
md_cluster_scan = test -n "$(findstring --rtl rtl/,$(value cluster_scan))" && \
  $(subst --rtl rtl/,--rtl $(MD_SRC)/rtl/,$(call cluster_scan,$(1),$(2),$(3)))

md-check-cluster-scan: $(MD)/src.sums
	$(call md_file_list,tests/scan_cluster.f,$(MD_CHECK_FOLDER)/scan_cluster.f)
	$(call md_cluster_scan,$(MD_CLUSTER)/final.v,$(MD_SCAN_CLUSTER))
	$(call simulate_gates,$(MD_CHECK_FOLDER)/scan_cluster.f,scan_cluster_tb,$(MD_SCAN_CLUSTER)/shift.log,$$(cat $(MD_SCAN_CLUSTER)/chains.txt))
	grep -h -E "^(pass|note)  cluster_scan_" $(MD_SCAN_CLUSTER)/shift.log

# the 1.0 fault run on the ECO netlists: a link cut in spine chain 18 and
# one in chain 11 inside the copy of the tile that u_tile_5 takes
md-check-cluster-scan-fault: $(MD)/src.sums
	$(call md_file_list,tests/cases/scan_cluster_fault.f,$(MD_CHECK_FOLDER)/scan_cluster_fault.f)
	$(call md_cluster_scan,$(MD_CLUSTER)/final.v,$(MD_SCAN_CLUSTER)_fault/good) > /dev/null
	$(PYTHON) tests/cases/cut_cluster_scan.py $(MD_SCAN_CLUSTER)_fault/good/order.txt $(MD_CLUSTER)/final.v \
	  $(MD_TILE)/final.v 18 100 11 2000 $(MD_SCAN_CLUSTER)_fault
	! ( $(call md_cluster_scan,$(MD_SCAN_CLUSTER)_fault/cut.v,$(MD_SCAN_CLUSTER)_fault,--block mma_tile_cut=$(MD_SCAN_CLUSTER)_fault/tile_cut.v) ) \
	  > $(MD_SCAN_CLUSTER)_fault/trace.log
	grep "^FAIL  cluster_scan_trace  chain 18 is cut after 100 flops" $(MD_SCAN_CLUSTER)_fault/trace.log
	grep "^FAIL  cluster_scan_trace  chain 11 is cut after 2000 flops" $(MD_SCAN_CLUSTER)_fault/trace.log
	! ( $(call simulate_gates,$(MD_CHECK_FOLDER)/scan_cluster_fault.f,scan_cluster_tb,$(MD_SCAN_CLUSTER)_fault/shift.log,$$(cat $(MD_SCAN_CLUSTER)_fault/good/chains.txt)) )
	grep "^FAIL  cluster_scan_18 " $(MD_SCAN_CLUSTER)_fault/shift.log
	grep "^FAIL  cluster_scan_11 " $(MD_SCAN_CLUSTER)_fault/shift.log
	test "$$(grep -c "^FAIL  cluster_scan_" $(MD_SCAN_CLUSTER)_fault/shift.log)" = 2

# Outputs known after reset, on the patched RTL. The tile's bench reads
# STATUS after reset, so the failure bits reach cfg_rsp_rdata; the
# cluster's reads RBIST too with +read_rbist.

md-check-tile-xprop: $(MD)/src.sums
	$(call md_file_list,tests/xcheck_tile.f,$(MD_XPROP)/tile.f)
	$(call simulate_gates,$(MD_XPROP)/tile.f,xcheck_tile_tb,$(MD_XPROP)/tile.log,)
	grep -h "^pass  tile_xprop_" $(MD_XPROP)/tile.log
	grep -q "^pass  tile_xprop_cfg_rsp_rdata  known in the [1-9][0-9]* cycles with cfg_rsp_valid high" $(MD_XPROP)/tile.log

md-check-cluster-xprop: $(MD)/src.sums
	$(call md_file_list,tests/xcheck_cluster.f,$(MD_XPROP)/cluster.f)
	$(call simulate_gates,$(MD_XPROP)/cluster.f,xcheck_cluster_tb,$(MD_XPROP)/cluster.log,+read_rbist)
	grep -h "^pass  cluster_xprop_" $(MD_XPROP)/cluster.log
	grep -q "^pass  cluster_xprop_responses  all 4 control accesses answered" $(MD_XPROP)/cluster.log

# $(call md_remove_reset,FILE,REGISTER,FOLDER): a copy of a patched RTL file
# with the register's reset taken out, which must be the one line changed
md_remove_reset = rm -rf $(3) && mkdir -p $(3) && \
  sed -e "/if (!rst_n) begin/,/^ *end$$/ {/^ *$(2) <= '0;$$/d}" $(MD_SRC)/rtl/$(1) > $(3)/$(1) && \
  test "$$(diff $(MD_SRC)/rtl/$(1) $(3)/$(1) | grep -c '^[<>] ')" = 1

# the failure bits' reset taken out of a copy of the patched RTL
md-check-tile-xprop-fault: $(MD)/src.sums
	$(call md_remove_reset,mbist.sv,sram_failed,$(MD_XPROP)/tile_fault)
	$(call md_file_list,tests/cases/xcheck_tile_fault.f,$(MD_XPROP)/tile_fault.f)
	! ( $(call simulate_gates,$(MD_XPROP)/tile_fault.f,xcheck_tile_tb,$(MD_XPROP)/tile_fault.log,) )
	grep "^FAIL  tile_xprop_cfg_rsp_rdata  unknown " $(MD_XPROP)/tile_fault.log

md-check-cluster-xprop-fault: $(MD)/src.sums
	$(call md_remove_reset,cluster_regs.sv,rbist_sram_fault,$(MD_XPROP)/cluster_fault)
	$(call md_file_list,tests/cases/xcheck_cluster_fault.f,$(MD_XPROP)/cluster_fault.f)
	! ( $(call simulate_gates,$(MD_XPROP)/cluster_fault.f,xcheck_cluster_tb,$(MD_XPROP)/cluster_fault.log,+read_rbist) )
	grep "^FAIL  cluster_xprop_ctl_rdata  unknown " $(MD_XPROP)/cluster_fault.log
