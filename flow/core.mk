CORE_BUILD ?= build/core

CORE_COMMON = rtl/common/sangay_pkg.sv rtl/common/cdc_sync.sv rtl/common/cdc_pulse.sv rtl/common/async_fifo.sv
CORE_SRC    = rtl/core/core_ram.sv rtl/core/core_level_ram.sv rtl/core/core_fifo.sv rtl/core/core_event.sv \
              rtl/core/core_loader.sv rtl/core/core_front.sv rtl/core/core_reorder.sv rtl/core/core_packer.sv \
              rtl/core/core_top.sv
CORE_RTL    = $(CORE_COMMON) $(CORE_SRC)

.PHONY: core-lint core-sim core-mutants core-ooc

# LINT
# The shared package carries constants of other units, so its unused
# parameters are waived for this unit alone.
core-lint:
	mkdir -p $(CORE_BUILD)/lint
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/sangay_pkg.sv"\n' > $(CORE_BUILD)/lint/waivers.vlt
	verilator --lint-only -Wall $(CORE_BUILD)/lint/waivers.vlt $(CORE_RTL) --top-module core_top
	yosys -q -l $(CORE_BUILD)/lint/read_slang.log -p "read_slang $(CORE_RTL) --top core_top; hierarchy -check -top core_top"
	iverilog -g2012 -o $(CORE_BUILD)/lint/core.vvp -s core_top $(CORE_RTL)

# UNIT TESTBENCH
CORE_SEED   ?= 1
CORE_FRAMES ?= 3000
CORE_TEST   ?= all

$(CORE_BUILD)/sim/tb_core: $(CORE_RTL) tests/core/tb_core.sv
	mkdir -p $(CORE_BUILD)/sim
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	  -j 8 -Mdir $(CORE_BUILD)/sim -o tb_core --top-module tb_core $(CORE_RTL) tests/core/tb_core.sv

$(CORE_BUILD)/icarus/tb_core_x.vvp: $(CORE_RTL) tests/core/tb_core_x.sv
	mkdir -p $(CORE_BUILD)/icarus
	iverilog -g2012 -o $@ -s tb_core_x $(CORE_RTL) tests/core/tb_core_x.sv

core-sim: $(CORE_BUILD)/sim/tb_core $(CORE_BUILD)/icarus/tb_core_x.vvp
	$(CORE_BUILD)/sim/tb_core +verilator+seed+$(CORE_SEED) +frames=$(CORE_FRAMES) +test=$(CORE_TEST)
	vvp -n $(CORE_BUILD)/icarus/tb_core_x.vvp

# Planted faults that the testbenches must catch
core-mutants:
	python3 tests/core/run_mutants.py --build $(CORE_BUILD)/mutants

# OUT-OF-CONTEXT TIMING
# core_clk is timed at 200 MHz, a third above its 150 MHz. tx_clk only
# clocks the read side of the transmit queue and takes the same figure. The
# run passes when every seed reports both clocks and at least one seed meets
# CORE_FREQ on both.
CORE_SEEDS  ?= 1 2 3 4
CORE_FREQ   ?= 200
CORE_PLACER ?= static

core-ooc:
	mkdir -p $(CORE_BUILD)/ooc
	yosys -q -l $(CORE_BUILD)/ooc/synth.log \
	  -p "read_slang $(CORE_RTL) --top core_top; synth_ecp5 -top core_top -json $(CORE_BUILD)/ooc/core_top.json; tee -q -o $(CORE_BUILD)/ooc/stat.txt stat"
	pids=""; for seed in $(CORE_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json $(CORE_BUILD)/ooc/core_top.json \
	    --freq $(CORE_FREQ) --placer $(CORE_PLACER) --seed $$seed \
	    --report $(CORE_BUILD)/ooc/report_$$seed.json -l $(CORE_BUILD)/ooc/pnr_$$seed.log > /dev/null 2>&1 & \
	  pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || true; done
	grep -E "^ +[0-9]+ +(LUT4|CCU2C|DP16KD|TRELLIS_FF)$$" $(CORE_BUILD)/ooc/stat.txt
	met=0; bad=0; for seed in $(CORE_SEEDS); do \
	  log=$(CORE_BUILD)/ooc/pnr_$$seed.log; \
	  core=$$(grep "Max frequency for clock 'core_clk'" $$log | tail -1 | sed -E 's/.*: ([0-9.]+) MHz.*/\1/'); \
	  tx=$$(grep "Max frequency for clock *'tx_clk'" $$log | tail -1 | sed -E 's/.*: ([0-9.]+) MHz.*/\1/'); \
	  if [ -z "$$core" ] || [ -z "$$tx" ]; then echo "seed $$seed: no Fmax figures in $$log"; bad=1; continue; fi; \
	  echo "seed $$seed: core_clk $$core MHz, tx_clk $$tx MHz"; \
	  if awk -v c=$$core -v t=$$tx -v f=$(CORE_FREQ) 'BEGIN { exit !(c >= f && t >= f) }'; then met=1; fi; \
	done; \
	if [ $$bad -ne 0 ] || [ $$met -eq 0 ]; then echo "core-ooc: $(CORE_FREQ) MHz not met on any seed"; exit 1; fi; \
	echo "core-ooc: $(CORE_FREQ) MHz met"
