LINK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LINK_BUILD := $(LINK_ROOT)/build/link

LINK_RTL := \
	$(LINK_ROOT)/rtl/common/sangay_pkg.sv \
	$(LINK_ROOT)/rtl/common/crc_pkg.sv \
	$(LINK_ROOT)/rtl/link/link_pkg.sv \
	$(LINK_ROOT)/rtl/common/cdc_sync.sv \
	$(LINK_ROOT)/rtl/common/cdc_pulse.sv \
	$(LINK_ROOT)/rtl/common/cdc_snapshot.sv \
	$(LINK_ROOT)/rtl/common/async_fifo.sv \
	$(LINK_ROOT)/rtl/link/rx_align.sv \
	$(LINK_ROOT)/rtl/link/rx_framer.sv \
	$(LINK_ROOT)/rtl/link/rx_link.sv \
	$(LINK_ROOT)/rtl/link/tu_store.sv \
	$(LINK_ROOT)/rtl/link/tx_link.sv

LINK_PHY := $(LINK_ROOT)/rtl/link/rx_phy.sv $(sort $(wildcard $(LINK_ROOT)/sim/ecp5/*.v))
LINK_TOPS := rx_link tu_store tx_link
LINK_SEEDS := 1 2 3 4
LINK_PLANTS := header_crc payload_crc status

.PHONY: link-lint link-sim link-ooc store-ooc

# LINT
$(LINK_BUILD)/waivers.vlt:
	mkdir -p $(LINK_BUILD)
	printf '`verilator_config\n' > $@
	printf 'lint_off -rule UNUSEDPARAM -file "*/common/sangay_pkg.sv"\n' >> $@
	printf 'lint_off -rule UNUSEDPARAM -file "*/common/crc_pkg.sv"\n' >> $@
	printf 'lint_off -rule UNUSEDPARAM -file "*/link/link_pkg.sv"\n' >> $@
	printf 'lint_off -rule PINCONNECTEMPTY -file "*/tests/link/link_bench.sv"\n' >> $@

link-lint: $(LINK_BUILD)/waivers.vlt
	for top in $(LINK_TOPS); do \
	  verilator --lint-only -Wall $(LINK_BUILD)/waivers.vlt $(LINK_RTL) --top-module $$top || exit 1; \
	done
	verilator --lint-only -Wall $(LINK_BUILD)/waivers.vlt $(LINK_RTL) $(LINK_ROOT)/tests/link/link_bench.sv \
	  --top-module link_bench
	for top in $(LINK_TOPS); do \
	  yosys -q -p "read_slang $(LINK_RTL) --top $$top; hierarchy -check -top $$top" || exit 1; \
	done
	iverilog -g2012 -o $(LINK_BUILD)/icarus.vvp $(LINK_RTL)

# SIMULATION
# The testbenches must pass as they are and fail with each planted fault.
LINK_VFLAGS := -O2 --x-assign unique --x-initial unique -Wno-fatal

$(LINK_BUILD)/link_bench/tb_link: $(LINK_RTL) $(LINK_ROOT)/tests/link/link_bench.sv \
		$(LINK_ROOT)/tests/link/crc_bench.sv $(LINK_ROOT)/tests/link/tb_link.cpp
	mkdir -p $(LINK_BUILD)
	verilator --cc $(LINK_VFLAGS) $(LINK_RTL) $(LINK_ROOT)/tests/link/crc_bench.sv \
	  --top-module crc_bench --Mdir $(LINK_BUILD)/crc_bench > $(LINK_BUILD)/crc_bench.log
	$(MAKE) -s -C $(LINK_BUILD)/crc_bench -f Vcrc_bench.mk Vcrc_bench__ALL.a >> $(LINK_BUILD)/crc_bench.log
	verilator --cc --exe --build -j 4 $(LINK_VFLAGS) $(LINK_RTL) $(LINK_ROOT)/tests/link/link_bench.sv \
	  $(LINK_ROOT)/tests/link/tb_link.cpp --top-module link_bench --Mdir $(LINK_BUILD)/link_bench \
	  -CFLAGS "-O2 -I$(LINK_BUILD)/crc_bench -DSOURCE_DIR=\\\"$(LINK_ROOT)\\\"" \
	  -LDFLAGS "$(LINK_BUILD)/crc_bench/Vcrc_bench__ALL.a" -o tb_link > $(LINK_BUILD)/link_bench.log

$(LINK_BUILD)/phy/Vtb: $(LINK_RTL) $(LINK_PHY) $(LINK_ROOT)/tests/link/tb_link_phy.sv
	mkdir -p $(LINK_BUILD)
	verilator --binary --timing --timescale 1ps/1ps -j 4 -Wno-fatal --top-module tb_link_phy \
	  --Mdir $(LINK_BUILD)/phy -o Vtb $(LINK_RTL) $(LINK_PHY) $(LINK_ROOT)/tests/link/tb_link_phy.sv \
	  > $(LINK_BUILD)/phy.log

link-sim: $(LINK_BUILD)/link_bench/tb_link $(LINK_BUILD)/phy/Vtb
	@status=0; \
	if $(LINK_BUILD)/link_bench/tb_link > $(LINK_BUILD)/tb_link.log 2>&1 && \
	   grep -qE "^[0-9]+ passed, 0 failed" $(LINK_BUILD)/tb_link.log; then \
	  echo "PASS: tb_link, $$(grep -E '^[0-9]+ passed' $(LINK_BUILD)/tb_link.log)"; \
	else \
	  echo "FAIL: tb_link, see $(LINK_BUILD)/tb_link.log"; grep -E "^FAIL" $(LINK_BUILD)/tb_link.log; status=1; \
	fi; \
	for plant in $(LINK_PLANTS); do \
	  log=$(LINK_BUILD)/tb_link.$$plant.log; \
	  if ! $(LINK_BUILD)/link_bench/tb_link +plant=$$plant > $$log 2>&1 && grep -qE "^[0-9]+ passed, [1-9][0-9]* failed" $$log; then \
	    echo "PASS: tb_link fails with the planted $$plant fault, $$(grep -E '^[0-9]+ passed' $$log)"; \
	  else \
	    echo "FAIL: tb_link missed the planted $$plant fault, see $$log"; status=1; \
	  fi; \
	done; \
	if $(LINK_BUILD)/phy/Vtb > $(LINK_BUILD)/tb_link_phy.log 2>&1 && \
	   grep -qE "^[0-9]+ passed, 0 failed" $(LINK_BUILD)/tb_link_phy.log; then \
	  echo "PASS: tb_link_phy, $$(grep -E '^[0-9]+ passed' $(LINK_BUILD)/tb_link_phy.log)"; \
	else \
	  echo "FAIL: tb_link_phy, see $(LINK_BUILD)/tb_link_phy.log"; grep -E "^FAIL" $(LINK_BUILD)/tb_link_phy.log; status=1; \
	fi; \
	log=$(LINK_BUILD)/tb_link_phy.break.log; \
	if ! $(LINK_BUILD)/phy/Vtb +break_pair=7 > $$log 2>&1 && grep -q "^FAIL: every frame is read back" $$log; then \
	  echo "PASS: tb_link_phy fails with pair 7 broken"; \
	else \
	  echo "FAIL: tb_link_phy missed the broken pair, see $$log"; status=1; \
	fi; \
	exit $$status

# OUT-OF-CONTEXT TIMING
# rx_link and tx_link at 200 MHz, a third above their 150 MHz clocks. The
# store's write side runs on rx_clk and its read side on lane_clk (90 MHz),
# so it is timed with a clock of its own per side.
LINK_OOC_TOPS := rx_link tx_link
STORE_SEEDS := 1 2 3

link-ooc: store-ooc
	mkdir -p $(LINK_BUILD)/ooc
	for top in $(LINK_OOC_TOPS); do \
	  yosys -l $(LINK_BUILD)/ooc/$$top.synth.log -p "read_slang $(LINK_RTL) --top $$top; \
	    synth_ecp5 -top $$top -abc9; tee -o $(LINK_BUILD)/ooc/$$top.stat.txt stat; \
	    write_json $(LINK_BUILD)/ooc/$$top.json" > /dev/null || exit 1; \
	done
	status=0; pids=""; \
	for top in $(LINK_OOC_TOPS); do for seed in $(LINK_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 200 --placer static \
	    --seed $$seed --json $(LINK_BUILD)/ooc/$$top.json \
	    --report $(LINK_BUILD)/ooc/$$top.seed$$seed.report.json \
	    -l $(LINK_BUILD)/ooc/$$top.seed$$seed.log > /dev/null 2>&1 & pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for top in $(LINK_OOC_TOPS); do for seed in $(LINK_SEEDS); do \
	  echo "$$top seed $$seed:" $$(awk '/Routing complete/ {routed = 1} routed && /Max frequency/' \
	    $(LINK_BUILD)/ooc/$$top.seed$$seed.log | sed 's/.*clock *//'); \
	done; done; \
	exit $$status

# rx_clk at 200 MHz, rd_clk at 120 MHz
store-ooc:
	mkdir -p $(LINK_BUILD)/ooc
	printf 'ctx.addClock("rx_clk", 200)\nctx.addClock("rd_clk", 120)\n' > $(LINK_BUILD)/ooc/store_clocks.py
	yosys -l $(LINK_BUILD)/ooc/tu_store.synth.log -p "read_slang $(LINK_RTL) --top tu_store; \
	  synth_ecp5 -top tu_store -abc9; tee -o $(LINK_BUILD)/ooc/tu_store.stat.txt stat; \
	  write_json $(LINK_BUILD)/ooc/tu_store.json" > /dev/null
	status=0; pids=""; \
	for seed in $(STORE_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	    --pre-pack $(LINK_BUILD)/ooc/store_clocks.py --seed $$seed --json $(LINK_BUILD)/ooc/tu_store.json \
	    --report $(LINK_BUILD)/ooc/tu_store.seed$$seed.report.json \
	    -l $(LINK_BUILD)/ooc/tu_store.seed$$seed.log > /dev/null 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(STORE_SEEDS); do \
	  fmax=$$(awk '/Routing complete/ {routed = 1} routed && /Max frequency/' \
	    $(LINK_BUILD)/ooc/tu_store.seed$$seed.log | sed 's/.*clock *//'); \
	  echo "tu_store seed $$seed:" $$fmax; \
	  for clock in rx_clk rd_clk; do \
	    echo "$$fmax" | grep -q "'$$clock'.*PASS" || { echo "FAIL: tu_store seed $$seed, $$clock"; status=1; }; \
	  done; \
	done; \
	exit $$status
