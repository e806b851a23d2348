RESETS_BUILD ?= $(BUILD)/resets

# The ECP5 primitives are read as black boxes, as synthesis reads them. The
# netlist is flattened after proc and not mapped, so asynchronous flip-flops
# and logic keep their yosys cell types.
RESETS_LIBRARY = -v $(shell yosys-config --datdir)/ecp5/cells_bb.v -v sim/ecp5/CCU2C.v \
  -v sim/ecp5/DP16KD.v --blackboxed-module DP16KD
resets_netlist = yosys -p "read_slang --keep-hierarchy $(RESETS_LIBRARY) $(2) --top $(1); \
  hierarchy -top $(1); proc; flatten; opt_expr; opt_clean; write_json $(3)"

RESET_CASES := $(sort $(wildcard tests/cases/resets/*.sv))

.PHONY: reset-check reset-check-cases

# WHOLE IMAGE
$(RESETS_BUILD)/$(TOP).json: $(RTL_FILES) sim/ecp5/CCU2C.v sim/ecp5/DP16KD.v flow/resets.mk
	mkdir -p $(RESETS_BUILD)
	rm -f $@
	$(call resets_netlist,$(TOP),$(RTL_FILES),$@.part) > $(RESETS_BUILD)/yosys.log 2>&1 \
	  || (tail -30 $(RESETS_BUILD)/yosys.log; false)
	mv $@.part $@

reset-check: $(RESETS_BUILD)/$(TOP).json
	python3 scripts/check_resets.py $< --top $(TOP) > $(RESETS_BUILD)/report.txt; \
	  status=$$?; cat $(RESETS_BUILD)/report.txt; exit $$status

# CHECKER CASES
# Each case is a top module of its own file, built with the reset
# synchronizer of the image and one without an output register. A case
# without a file has no netlist.
reset-check-cases:
	mkdir -p $(RESETS_BUILD)/cases
	passed=0; failed=0; \
	for case in $(RESET_CASES); do \
	  grep -q "^$$(basename $$case .sv) " tests/cases/resets/expect.txt \
	    || { echo "FAIL: $$case has no expected result"; failed=$$((failed + 1)); }; \
	done; \
	while read -r name status text; do \
	  log=$(RESETS_BUILD)/cases/$$name.log; \
	  netlist=$(RESETS_BUILD)/cases/$$name.json; \
	  rm -f $$netlist; \
	  if [ -f tests/cases/resets/$$name.sv ] && ! $(call resets_netlist,$$name,rtl/ctl/reset_sync.sv tests/cases/resets/common/chain_sync.sv tests/cases/resets/$$name.sv,$$netlist) < /dev/null \
	      > $(RESETS_BUILD)/cases/$$name.yosys.log 2>&1; then \
	    echo "FAIL: $$name does not build, see $(RESETS_BUILD)/cases/$$name.yosys.log"; failed=$$((failed + 1)); continue; \
	  fi; \
	  python3 scripts/check_resets.py $$netlist --top $$name < /dev/null > $$log 2>&1; \
	  got=$$?; \
	  if [ $$got -eq $$status ] && grep -qF -- "$$text" $$log; then \
	    echo "PASS: $$name exit $$got ($$text)"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL: $$name exit $$got, expected $$status with: $$text"; cat $$log; failed=$$((failed + 1)); \
	  fi; \
	done < tests/cases/resets/expect.txt; \
	echo "$$passed passed, $$failed failed"; [ $$passed -gt 0 ] && [ $$failed -eq 0 ]
