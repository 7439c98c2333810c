# Each module that release 2.0 gates runs beside its release 1.1 form on the
# same clock, reset and random inputs, and every output is compared in every
# cycle. The 1.1 forms are committed copies that tests/lockstep/reference.sh
# writes from git.

LOCKSTEP := build/lockstep
LOCKSTEP_MODULES := tile_queue result_out tile_regs ctl_axil ctl_bridge tile_seq dispatch

.PHONY: check-lockstep check-lockstep-fault lockstep-references $(LOCKSTEP_MODULES:%=lockstep-%)

check-lockstep: lockstep-references $(LOCKSTEP_MODULES:%=lockstep-%)

# $(call lockstep_same,FOLDER): the committed copies equal those in FOLDER
lockstep_same = for module in $(LOCKSTEP_MODULES); do diff tests/lockstep/$${module}_1_1.sv $(1)/$${module}_1_1.sv || exit 1; done

lockstep-references:
	rm -rf $(LOCKSTEP)/references
	tests/lockstep/reference.sh $(LOCKSTEP)/references
	$(call lockstep_same,$(LOCKSTEP)/references)

$(LOCKSTEP)/cells.f: scripts/cell_models.py
	mkdir -p $(LOCKSTEP)
	$(PYTHON) scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $(LOCKSTEP)/cells > $@

$(LOCKSTEP_MODULES:%=lockstep-%): lockstep-%: $(LOCKSTEP)/cells.f
	$(call simulate,tests/lockstep/$*.f,$*_lockstep_tb,$(LOCKSTEP)/$*.log,)
	grep "^pass  lockstep_$* " $(LOCKSTEP)/$*.log

# Entry 5 of source 0's metadata takes the write meant for entry 6, so the
# test must stop on a compare of the metadata read port. A copy of 1.1 with
# one line added must fail the comparison with the script's output.
check-lockstep-fault: $(LOCKSTEP)/cells.f
	rm -rf $(LOCKSTEP)/fault
	mkdir -p $(LOCKSTEP)/fault
	sed "s/token_pointer\[q\] == 6'(t);/token_pointer[q] == 6'(q == 0 \&\& t == 5 ? 6 : t);/" rtl/tile_queue.sv > $(LOCKSTEP)/fault/tile_queue.sv
	grep -q "6'(q == 0 && t == 5 ? 6 : t)" $(LOCKSTEP)/fault/tile_queue.sv
	{ echo "-y $(LOCKSTEP)/fault"; cat tests/lockstep/tile_queue.f; } > $(LOCKSTEP)/fault/tile_queue.f
	! ( $(call simulate,$(LOCKSTEP)/fault/tile_queue.f,tile_queue_lockstep_tb,$(LOCKSTEP)/fault/tile_queue.log,) )
	grep "FAIL  lockstep_tile_queue  cycle [0-9]*  meta_\(slot\|tag\) " $(LOCKSTEP)/fault/tile_queue.log
	tests/lockstep/reference.sh $(LOCKSTEP)/fault/references
	echo "// changed" >> $(LOCKSTEP)/fault/references/tile_regs_1_1.sv
	! ( $(call lockstep_same,$(LOCKSTEP)/fault/references) ) > $(LOCKSTEP)/fault/references.log
	grep "^> // changed" $(LOCKSTEP)/fault/references.log
