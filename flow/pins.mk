PINS_BUILD ?= $(if $(BUILD),$(BUILD),build)/pins
PINS_RTL := rtl/ctl/clocking.sv rtl/link/rx_phy.sv rtl/link/tx_phy.sv
PINS_MODELS := $(sort $(wildcard sim/ecp5/*.v))
PINS_TESTS := tb_primitives tb_phy
PINS_CELLS = $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: pins-check pins-place phy-sim

# PIN CHECKER
pins-check:
	PINS_BUILD=$(PINS_BUILD) bash scripts/test_check_pinout.sh

# PLACEMENT ON THE BOARD PINS
$(PINS_BUILD)/pins_top.json: tests/phy/pins_top.sv $(PINS_RTL)
	mkdir -p $(@D)
	yosys -q -l $(PINS_BUILD)/yosys.log -p "read_slang -v $(PINS_CELLS) $(PINS_RTL) tests/phy/pins_top.sv --top pins_top; synth_ecp5 -top pins_top -json $@"

pins-place: $(PINS_BUILD)/pins_top.json constraints/sangay.lpf
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed 1 --json $< --lpf constraints/sangay.lpf \
		--textcfg $(PINS_BUILD)/pins_top.config --log $(PINS_BUILD)/nextpnr.log --quiet
	! grep -n -i -E "warning|ignoring|does not exist" $(PINS_BUILD)/nextpnr.log
	grep -q "placed PLL 'clocking_unit.pll_tx' at bel 'X125/Y4/EHXPLL_UR'" $(PINS_BUILD)/nextpnr.log
	grep -q "Promoted 'rx_eclk' to bank 6" $(PINS_BUILD)/nextpnr.log
	grep -q "Promoted 'tx_eclk\[0\]' to bank 2" $(PINS_BUILD)/nextpnr.log
	grep -q "Promoted 'tx_eclk\[1\]' to bank 3" $(PINS_BUILD)/nextpnr.log
	grep -c "IOLOGIC component" $(PINS_BUILD)/nextpnr.log | grep -qx 25
	grep "Max frequency for clock" $(PINS_BUILD)/nextpnr.log | tail -5

# PHY SIMULATION
$(PINS_BUILD)/verilator/%/Vtb: tests/phy/%.sv $(PINS_RTL) $(PINS_MODELS)
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ps/1ps -j 0 --top-module $* -Mdir $(@D) -o Vtb \
		tests/phy/$*.sv $(PINS_RTL) $(PINS_MODELS) > $(@D).build.log

$(PINS_BUILD)/icarus/%.vvp: tests/phy/%.sv $(PINS_RTL) $(PINS_MODELS)
	mkdir -p $(@D)
	iverilog -g2012 -s $* -o $@ tests/phy/$*.sv $(PINS_MODELS) $(PINS_RTL)

# Every test must pass in both simulators, and the loopback must fail once
# a pair is corrupted after training.
phy-sim: $(PINS_TESTS:%=$(PINS_BUILD)/verilator/%/Vtb) $(PINS_TESTS:%=$(PINS_BUILD)/icarus/%.vvp)
	@passed=0; failed=0; \
	for test in $(PINS_TESTS); do \
		for simulator in verilator icarus; do \
			log=$(PINS_BUILD)/$$simulator/$$test.log; \
			if [ $$simulator = verilator ]; then run="$(PINS_BUILD)/verilator/$$test/Vtb"; \
			else run="vvp -n $(PINS_BUILD)/icarus/$$test.vvp"; fi; \
			if $$run > $$log 2>&1 && grep -qE "^[0-9]+ passed, 0 failed" $$log; then \
				echo "PASS: $$test in $$simulator, $$(grep -E '^[0-9]+ passed' $$log)"; passed=$$((passed + 1)); \
			else \
				echo "FAIL: $$test in $$simulator, see $$log"; grep -E "^FAIL" $$log; failed=$$((failed + 1)); \
			fi; \
			log=$(PINS_BUILD)/$$simulator/$$test.corrupt.log; \
			if [ $$test = tb_phy ]; then \
				if ! $$run +corrupt_pair=5 > $$log 2>&1 && grep -q "^FAIL: pair 5 carries the known stream" $$log; then \
					echo "PASS: $$test in $$simulator fails with pair 5 corrupted"; passed=$$((passed + 1)); \
				else \
					echo "FAIL: $$test in $$simulator missed the corrupted pair, see $$log"; failed=$$((failed + 1)); \
				fi; \
			fi; \
		done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
