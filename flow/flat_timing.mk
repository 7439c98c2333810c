FLAT := build/checks/flat
FLAT_RUNS := func_slow func_fast shift_slow shift_fast
FLAT_THREADS ?= 1

# $(call flat_timing,MODE,CORNER,EXTRA_SDC,NAME)
flat_timing = PLATFORM_DIR=$(PLATFORM_DIR) FLAT_TOP=mma_cluster FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_NETLISTS="$(TILE)/final.v $(CLUSTER)/final.v" FLAT_SPEF=$(CLUSTER)/mma_cluster.spef \
  FLAT_BLOCKS=mma_tile=$(TILE)/mma_tile.spef FLAT_SDC="constraints/cluster_$(1).sdc $(3)" \
  FLAT_MACROS="fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64" FLAT_REPORT=$(FLAT)/$(4).rpt \
  $(call layout,scripts/flat_timing.tcl,$(FLAT)/$(4).log)

.PHONY: check-flat-timing check-flat-timing-fault

check-flat-timing check-flat-timing-fault: THREADS = $(FLAT_THREADS)

# The routed cluster with every tile copy by the tile's routed netlist and
# parasitics. Each mode and corner has a session of its own, and the four
# run side by side.
check-flat-timing:
	mkdir -p $(FLAT)
	for run in $(FLAT_RUNS); do \
	  ( $(call flat_timing,$${run%_*},$${run#*_},,$$run) ) & \
	done; \
	failed=0; \
	for run in $(FLAT_RUNS); do \
	  wait -n || failed=1; \
	done; \
	grep -h "^\(pass\|FAIL\)  " $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run).log) || true; \
	exit $$failed

# A load planted on a net inside one tile copy must fail setup there, while
# the parasitics and the case analysis still pass.
check-flat-timing-fault:
	mkdir -p $(FLAT)
	! ( $(call flat_timing,func,slow,tests/cases/flat_timing_load.sdc,fault_func_slow) ) > /dev/null
	grep "^pass  flat_parasitics_func_slow " $(FLAT)/fault_func_slow.log
	grep "^pass  flat_case_func_slow " $(FLAT)/fault_func_slow.log
	grep "^FAIL  flat_setup_func_slow  WNS -.* worst at u_tile_5/" $(FLAT)/fault_func_slow.log
