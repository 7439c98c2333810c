# Each check prints a line per item and fails on a miss, a missing input or
# a line it cannot read. A -fault target runs its check on a bad input from
# tests/cases and passes only when the check fails for the planted reason.

CHECKS := build/checks

.PHONY: check-tile-slvt check-cluster-slvt check-slvt-fault check-cluster-channels check-cluster-channels-fault \
  check-tile-skew check-cluster-skew check-tile-skew-fault check-tile-scan check-tile-scan-fault \
  check-tile-xprop check-cluster-xprop check-tile-xprop-fault check-cluster-xprop-fault

# the cluster's last saved layout
CLUSTER_LAYOUT ?= $(firstword $(wildcard build/cluster/final.def) build/cluster/5_dplace.def)

# SLVT share

TILE_SLVT_LAYOUT ?= build/tile/final.def
CLUSTER_SLVT_LAYOUT ?= $(CLUSTER_LAYOUT)

check-tile-slvt:
	$(PYTHON) scripts/check_slvt.py tile_slvt $(TILE_SLVT_LAYOUT)

check-cluster-slvt:
	$(PYTHON) scripts/check_slvt.py cluster_slvt $(CLUSTER_SLVT_LAYOUT) --block mma_tile=$(TILE_SLVT_LAYOUT)

check-slvt-fault:
	mkdir -p $(CHECKS)
	! $(PYTHON) scripts/check_slvt.py slvt_fault tests/cases/slvt_over.def > $(CHECKS)/slvt_fault.log
	grep "^FAIL  slvt_fault  30.00% SLVT (3 of 10 standard cells)" $(CHECKS)/slvt_fault.log

# reset synchronizers' first stages in the cluster's synthesized netlist

.PHONY: check-reset-stages check-reset-stages-fault

RESET_STAGES := $(CHECKS)/reset_stages
RESET_STAGES_LIBERTY = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(TILE_SLOW_LIB)

# $(call reset_stages,NETLIST,LOG)
reset_stages = mkdir -p $(RESET_STAGES) && \
  PLATFORM_DIR=$(PLATFORM_DIR) RESET_NETLIST=$(1) RESET_TOP=mma_cluster RESET_LIBERTY="$(RESET_STAGES_LIBERTY)" \
  sta -no_splash -exit scripts/check_reset_stages.tcl > $(2) 2>&1 || status=$$?; \
  grep -E "^(pass|FAIL|note|reach) " $(2) || tail -n 20 $(2); \
  test "$${status:-0}" = 0 && grep -q "^reset_stages: 0 failed$$" $(2)

check-reset-stages: $(CLUSTER)/synth.v
	$(call reset_stages,$(CLUSTER)/synth.v,$(RESET_STAGES)/cluster.log)

# ctl_axil taking the write data's handshake from the masked wready, so that
# the control synchronizer's second stage reaches the write's registers and
# the data clock gate's enable without a clock edge
RESET_STAGES_MASKED := 's/assign data_arrives = wvalid \&\& wready_q;/assign data_arrives = wvalid \&\& wready;/'

check-reset-stages-fault: $(CLUSTER)/synth.v
	rm -rf $(RESET_STAGES)/fault && mkdir -p $(RESET_STAGES)/fault
	cp -r rtl $(RESET_STAGES)/fault/rtl
	sed -i -e $(RESET_STAGES_MASKED) $(RESET_STAGES)/fault/rtl/ctl_axil.sv
	! cmp -s rtl/ctl_axil.sv $(RESET_STAGES)/fault/rtl/ctl_axil.sv
	$(CLUSTER_SYNTH_ENV) HARD_BLOCK_LEFS=$(abspath $(TILE_LEF)) HARD_BLOCK_LIBS=$(abspath $(TILE_SLOW_LIB)) \
	  $(call synthesize_in,$(RESET_STAGES)/fault,mma_cluster,$(CLUSTER_SDC),$(RESET_STAGES)/fault)
	! ( $(call reset_stages,$(RESET_STAGES)/fault/synth.v,$(RESET_STAGES)/fault.log) )
	grep -E '^FAIL  reset_stages_u_control_reset\.sync_n\[1\]\S*  ' $(RESET_STAGES)/fault.log
	grep -E '^reach  u_control_reset\.sync_n\[1\]\S*  u_axil\.u_data_gate\.u_icg/ENA ' $(RESET_STAGES)/fault.log
	grep -E '^reach  u_control_reset\.sync_n\[1\]\S*  u_axil\.request\S*/D ' $(RESET_STAGES)/fault.log
	grep -E '^pass  reset_stages_u_core_reset\.sync_n\[1\]\S*  ' $(RESET_STAGES)/fault.log

# channels between tiles

TILE_ABSTRACT ?= $(or $(TILE_LEF),build/tile/mma_tile.lef)

check-cluster-channels:
	$(PYTHON) scripts/check_channels.py cluster $(CLUSTER_LAYOUT) $(TILE_ABSTRACT)

check-cluster-channels-fault:
	mkdir -p $(CHECKS)/channels
	$(PYTHON) tests/cases/widen_channel.py $(CLUSTER_LAYOUT) u_tile_3 4.0 $(CHECKS)/channels/wide.def
	! $(PYTHON) scripts/check_channels.py cluster $(CHECKS)/channels/wide.def $(TILE_ABSTRACT) > $(CHECKS)/channels/wide.log
	grep "^FAIL  cluster_channel_u_tile_2_u_tile_3 " $(CHECKS)/channels/wide.log

# clock skew, on the newest layout that has a clock tree

SKEW := $(CHECKS)/skew
SKEW_DEF_tile ?= $(firstword $(shell ls -t $(wildcard $(foreach stage,final 9_eco 8_route 7_groute 6_cts,build/tile/$(stage).def))) build/tile/final.def)
SKEW_SPEF_tile ?= $(if $(filter build/tile/final.def,$(SKEW_DEF_tile)),build/tile/mma_tile.spef)
SKEW_SDC_tile ?= constraints/tile.sdc
SKEW_LIBERTY_tile = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
SKEW_LEF_tile = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SKEW_BLOCKS_tile =

# The tile stands in the cluster by its timing view, and its registers by
# the internal latency that its own run measured.
SKEW_DEF_cluster ?= $(firstword $(shell ls -t $(wildcard $(foreach stage,final 8_route 7_groute 6_cts,build/cluster/$(stage).def))) build/cluster/final.def)
SKEW_SPEF_cluster ?= $(if $(filter build/cluster/final.def,$(SKEW_DEF_cluster)),build/cluster/mma_cluster.spef)
SKEW_SDC_cluster ?= constraints/cluster_func.sdc
SKEW_LIBERTY_cluster = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib build/tile/views/mma_tile_slow.lib
SKEW_LEF_cluster = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(TILE_ABSTRACT)
SKEW_BLOCKS_cluster = mma_tile=$(SKEW)/tile.figures

# $(call skew,LEVEL,EXTRA_SDC,FIGURES,LOG)
skew = mkdir -p $(SKEW) && rm -f $(3) && \
  PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_MODE=func SKEW_LEVEL=$(1) SKEW_DEF=$(SKEW_DEF_$(1)) \
  SKEW_SDC="$(SKEW_SDC_$(1)) $(2)" SKEW_SPEF="$(SKEW_SPEF_$(1))" SKEW_LIBERTY="$(SKEW_LIBERTY_$(1))" \
  SKEW_LEF="$(SKEW_LEF_$(1))" SKEW_BLOCKS="$(SKEW_BLOCKS_$(1))" SKEW_FIGURES=$(3) \
  openroad -no_splash -threads $(THREADS) -exit scripts/check_skew.tcl > $(4) 2>&1 || status=$$?; \
  grep -E "^(pass|FAIL|note) " $(4) || tail -n 20 $(4); exit $${status:-0}

check-tile-skew:
	$(call skew,tile,,$(SKEW)/tile.figures,$(SKEW)/tile.log)

check-cluster-skew: check-tile-skew
	$(call skew,cluster,,$(SKEW)/cluster.figures,$(SKEW)/cluster.log)

check-tile-skew-fault:
	! ( $(call skew,tile,tests/cases/late_clock_leaf.tcl,$(SKEW)/tile_fault.figures,$(SKEW)/tile_fault.log) )
	grep "^FAIL  tile_skew_clk " $(SKEW)/tile_fault.log

# scan shift through every chain of the tile's netlist

TILE_SCAN_NETLIST ?= build/tile/final.v

# $(call scan,NETLIST,FOLDER): cell models, a copy of the netlist and its traced chains
scan = mkdir -p $(2) && \
  $(PYTHON) scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $(CHECKS)/cells > $(CHECKS)/cells.f && \
  cp $(1) $(2)/netlist.v && \
  $(PYTHON) scripts/scan_chains.py tile_scan $(2)/netlist.v $(2)/chains.txt

check-tile-scan:
	$(call scan,$(TILE_SCAN_NETLIST),$(CHECKS)/scan)
	$(call simulate,tests/scan_tile.f,scan_tile_tb,$(CHECKS)/scan/shift.log,$$(cat $(CHECKS)/scan/chains.txt))
	grep -h "^pass  tile_scan_" $(CHECKS)/scan/shift.log

# One link is cut: the trace must find the cut, and a shift with the
# chains of the good netlist must lose the pattern.
check-tile-scan-fault:
	$(call scan,$(TILE_SCAN_NETLIST),$(CHECKS)/scan_good) > /dev/null
	mkdir -p $(CHECKS)/scan_fault
	$(PYTHON) tests/cases/cut_scan_link.py $(TILE_SCAN_NETLIST) 2000 $(CHECKS)/scan_fault/cut.v
	! ( $(call scan,$(CHECKS)/scan_fault/cut.v,$(CHECKS)/scan_fault) ) > $(CHECKS)/scan_fault/trace.log
	grep "^FAIL  tile_scan_trace  chain [0-9]* is cut " $(CHECKS)/scan_fault/trace.log
	! ( $(call simulate,tests/cases/scan_tile_fault.f,scan_tile_tb,$(CHECKS)/scan_fault/shift.log,$$(cat $(CHECKS)/scan_good/chains.txt)) )
	grep "^FAIL  tile_scan_[0-9] " $(CHECKS)/scan_fault/shift.log

# scan shift through every chain of the cluster's netlist, with the tile's
# netlist in each tile instance

.PHONY: check-cluster-scan check-cluster-scan-fault

CLUSTER_SCAN_NETLIST ?= build/cluster/final.v
CLUSTER_SCAN_TILE_NETLIST ?= $(TILE_SCAN_NETLIST)
SCAN_CLUSTER := $(CHECKS)/scan_cluster

# $(call cluster_scan,NETLIST,FOLDER,OPTIONS): cell models, copies of both
# netlists and the traced chains. The first stages of the reset
# synchronizers have an asynchronous clear and stay out of the chains.
cluster_scan = mkdir -p $(2) && \
  $(PYTHON) scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $(2)/cells > $(2)/cells.f && \
  cp $(1) $(2)/netlist.v && cp $(CLUSTER_SCAN_TILE_NETLIST) $(2)/tile.v && \
  $(PYTHON) scripts/scan_chains.py cluster_scan $(2)/netlist.v $(2)/chains.txt --block mma_tile=$(2)/tile.v $(3) \
    --rtl rtl/mma_pkg.sv --rtl rtl/mma_cluster.sv --outside 'u_*_reset.sync_n*' --order $(2)/order.txt

check-cluster-scan:
	$(call cluster_scan,$(CLUSTER_SCAN_NETLIST),$(SCAN_CLUSTER))
	$(call simulate,tests/scan_cluster.f,scan_cluster_tb,$(SCAN_CLUSTER)/shift.log,$$(cat $(SCAN_CLUSTER)/chains.txt))
	grep -h -E "^(pass|note)  cluster_scan_" $(SCAN_CLUSTER)/shift.log

# One link is cut in spine chain 18 and one in chain 11, inside a copy of
# the tile that only u_tile_5 takes. The trace must find both cuts, and a
# shift with the chains of the good netlists must lose the pattern on those
# two chains alone.
check-cluster-scan-fault:
	$(call cluster_scan,$(CLUSTER_SCAN_NETLIST),$(SCAN_CLUSTER)_fault/good) > /dev/null
	$(PYTHON) tests/cases/cut_cluster_scan.py $(SCAN_CLUSTER)_fault/good/order.txt $(CLUSTER_SCAN_NETLIST) \
	  $(CLUSTER_SCAN_TILE_NETLIST) 18 100 11 2000 $(SCAN_CLUSTER)_fault
	! ( $(call cluster_scan,$(SCAN_CLUSTER)_fault/cut.v,$(SCAN_CLUSTER)_fault,--block mma_tile_cut=$(SCAN_CLUSTER)_fault/tile_cut.v) ) \
	  > $(SCAN_CLUSTER)_fault/trace.log
	grep "^FAIL  cluster_scan_trace  chain 18 is cut after 100 flops" $(SCAN_CLUSTER)_fault/trace.log
	grep "^FAIL  cluster_scan_trace  chain 11 is cut after 2000 flops" $(SCAN_CLUSTER)_fault/trace.log
	! ( $(call simulate,tests/cases/scan_cluster_fault.f,scan_cluster_tb,$(SCAN_CLUSTER)_fault/shift.log,$$(cat $(SCAN_CLUSTER)_fault/good/chains.txt)) )
	grep "^FAIL  cluster_scan_18 " $(SCAN_CLUSTER)_fault/shift.log
	grep "^FAIL  cluster_scan_11 " $(SCAN_CLUSTER)_fault/shift.log
	test "$$(grep -c "^FAIL  cluster_scan_" $(SCAN_CLUSTER)_fault/shift.log)" = 2

# outputs known after reset, on the RTL

# The tile's bench reads STATUS after reset, so the failure bits reach
# cfg_rsp_rdata; the cluster's reads RBIST too with +read_rbist.
XPROP_ARGS_cluster := +read_rbist
XPROP_READ_tile := ^pass  tile_xprop_cfg_rsp_rdata  known in the [1-9][0-9]* cycles with cfg_rsp_valid high
XPROP_READ_cluster := ^pass  cluster_xprop_responses  all 4 control accesses answered

check-tile-xprop check-cluster-xprop: check-%-xprop:
	mkdir -p $(CHECKS)/xprop
	$(call simulate,tests/xcheck_$*.f,xcheck_$*_tb,$(CHECKS)/xprop/$*.log,$(XPROP_ARGS_$*))
	grep -h "^pass  $*_xprop_" $(CHECKS)/xprop/$*.log
	grep -q "$(XPROP_READ_$*)" $(CHECKS)/xprop/$*.log

# one reset taken out of a copy of the RTL
check-tile-xprop-fault:
	rm -rf $(CHECKS)/xprop/tile_fault
	$(PYTHON) tests/cases/remove_reset.py rtl/tile_regs.sv "enable <= 1'b0;" $(CHECKS)/xprop/tile_fault
	! ( $(call simulate,tests/cases/xcheck_tile_fault.f,xcheck_tile_tb,$(CHECKS)/xprop/tile_fault.log,) )
	grep "^FAIL  tile_xprop_cfg_quiet  unknown " $(CHECKS)/xprop/tile_fault.log

check-cluster-xprop-fault:
	rm -rf $(CHECKS)/xprop/cluster_fault
	$(PYTHON) tests/cases/remove_reset.py rtl/src_ingress.sv "owed <= 4'(INGRESS_DEPTH);" $(CHECKS)/xprop/cluster_fault
	! ( $(call simulate,tests/cases/xcheck_cluster_fault.f,xcheck_cluster_tb,$(CHECKS)/xprop/cluster_fault.log,) )
	grep "^FAIL  cluster_xprop_src0_credit  unknown " $(CHECKS)/xprop/cluster_fault.log

# $(call remove_bits_reset,FILE,REGISTER,FOLDER): a copy of an RTL file with
# the register's reset taken out, which must be the one line changed
remove_bits_reset = rm -rf $(3) && mkdir -p $(3) && \
  sed -e "/if (!rst_n) begin/,/^ *end$$/ {/^ *$(2) <= '0;$$/d}" rtl/$(1) > $(3)/$(1) && \
  test "$$(diff rtl/$(1) $(3)/$(1) | grep -c '^[<>] ')" = 1

# the failure bits' reset taken out of a copy of the RTL
.PHONY: check-tile-xprop-bits-fault check-cluster-xprop-bits-fault
check-tile-xprop-bits-fault:
	$(call remove_bits_reset,mbist.sv,sram_failed,$(CHECKS)/xprop/tile_fault)
	! ( $(call simulate,tests/cases/xcheck_tile_fault.f,xcheck_tile_tb,$(CHECKS)/xprop/tile_bits_fault.log,) )
	grep "^FAIL  tile_xprop_cfg_rsp_rdata  unknown " $(CHECKS)/xprop/tile_bits_fault.log

check-cluster-xprop-bits-fault:
	$(call remove_bits_reset,cluster_regs.sv,rbist_sram_fault,$(CHECKS)/xprop/cluster_fault)
	! ( $(call simulate,tests/cases/xcheck_cluster_fault.f,xcheck_cluster_tb,$(CHECKS)/xprop/cluster_bits_fault.log,+read_rbist) )
	grep "^FAIL  cluster_xprop_ctl_rdata  unknown " $(CHECKS)/xprop/cluster_bits_fault.log

# clock buffers, inverters and gates of each level's final layout, and the
# gates' distance from what they drive (from the tree and final stages)
.PHONY: report-clock-trees
report-clock-trees:
	$(PYTHON) scripts/clock_tree_figures.py tile build/tile/final.def
	$(PYTHON) scripts/clock_tree_figures.py cluster $(CLUSTER_LAYOUT)
	grep -H "^clock gates" build/tile/5_dplace.gates.txt build/tile/6_cts.gates.txt build/tile/final.gates.txt build/cluster/5_dplace.gates.txt build/cluster/6_cts.gates.txt build/cluster/final.gates.txt
