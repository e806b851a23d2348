BUILD ?= build
TB_BUILD := $(BUILD)/tb
TB_DIR := tests/tb
TB_MODEL := $(TB_BUILD)/model
TB_CASES := $(TB_BUILD)/tb_cases
TB_SIM := $(TB_BUILD)/obj/tb_sim

TB_SV := $(TB_DIR)/tb_pkg.sv $(TB_DIR)/host_tx.sv $(TB_DIR)/board_rx.sv $(TB_DIR)/spi_master.sv
TB_RTL_PKG := rtl/common/sangay_pkg.sv rtl/common/crc_pkg.sv
TB_RTL_PKG += $(filter-out $(TB_RTL_PKG),$(sort $(wildcard rtl/*/*_pkg.sv)))
TB_RTL := $(if $(RTL_FILES),$(RTL_FILES),$(TB_RTL_PKG) $(filter-out $(TB_RTL_PKG),$(sort $(wildcard rtl/*/*.sv))))
TB_PRIMS := $(sort $(wildcard sim/ecp5/*.v))
TB_VERILATOR := verilator --binary --timing -O2 -j 0 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD
TB_JOBS ?= 4
TB_FULL_COUNT ?= 20000

.PHONY: tb-build tb-selftest tb-cdc tb-dp16kd tb-smoke tb-ci tb-full tb-icarus tb-gate tb-gate-link tb-stub

# BUILD
$(TB_MODEL)/libsangay.a: $(wildcard model/src/*.cpp model/include/sangay/*.hpp)
	$(MAKE) --no-print-directory -f flow/model.mk model-build BUILD=$(BUILD) MODEL_BUILD=$(TB_MODEL)

$(TB_CASES): $(TB_DIR)/tb_cases.cpp $(TB_MODEL)/libsangay.a
	g++ -std=c++17 -O2 -Wall -Wextra -Imodel/include $< $(TB_MODEL)/libsangay.a -o $@

$(TB_SIM): $(TB_SV) $(TB_DIR)/tb_top.sv $(TB_RTL) $(TB_PRIMS)
	mkdir -p $(TB_BUILD)
	$(TB_VERILATOR) --top-module tb_top -Mdir $(TB_BUILD)/obj -o tb_sim $(TB_PRIMS:%=-v %) \
	  $(TB_RTL) $(TB_SV) $(TB_DIR)/tb_top.sv > $(TB_BUILD)/verilate.log 2>&1 || (tail -30 $(TB_BUILD)/verilate.log; false)

# The full-length runs add the rate probes, which read the design's
# internal signals and report where each clock goes.
TB_PROBE_SIM := $(TB_BUILD)/probe/tb_sim

$(TB_PROBE_SIM): $(TB_SV) $(TB_DIR)/tb_top.sv $(TB_DIR)/tb_probe.sv $(TB_RTL) $(TB_PRIMS)
	mkdir -p $(TB_BUILD)/probe
	$(TB_VERILATOR) +define+TB_PROBE -I$(TB_DIR) --top-module tb_top -Mdir $(TB_BUILD)/probe -o tb_sim $(TB_PRIMS:%=-v %) \
	  $(TB_RTL) $(TB_SV) $(TB_DIR)/tb_top.sv > $(TB_BUILD)/probe/verilate.log 2>&1 || (tail -30 $(TB_BUILD)/probe/verilate.log; false)

tb-build: $(TB_CASES) $(TB_SIM)

# CASE FILES
$(TB_BUILD)/%.host: $(TB_DIR)/%.run $(TB_CASES) $(wildcard tests/cases/streams/*.txt)
	$(TB_CASES) $< $(TB_BUILD)/$* > $(TB_BUILD)/$*.cases.log 2>&1 || (cat $(TB_BUILD)/$*.cases.log; false)

# Each run prints PASS or FAIL per case and one count line
define tb_run
	$(if $(3),$(3),$(TB_SIM)) +host_file=$(TB_BUILD)/$(1).host +expect_file=$(TB_BUILD)/$(1).expect $(2) > $(TB_BUILD)/$(1).log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) " $(TB_BUILD)/$(1).log | sed 's/^/$(1): /'; \
	  grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(TB_BUILD)/$(1).log > /dev/null || { echo "$(1): FAIL no result line"; status=1; }; \
	  exit $$status
endef

# SELF TEST
# The testbench's own models against each other, and its checks on planted faults
TB_LOOP := $(TB_BUILD)/loop/tb_loop
TB_CHECK := $(TB_BUILD)/check/tb_check

$(TB_LOOP): $(TB_SV) $(TB_DIR)/tb_loop.sv
	mkdir -p $(TB_BUILD)/loop
	$(TB_VERILATOR) --top-module tb_loop -Mdir $(TB_BUILD)/loop -o tb_loop $(TB_DIR)/tb_pkg.sv $(TB_DIR)/host_tx.sv \
	  $(TB_DIR)/board_rx.sv $(TB_DIR)/tb_loop.sv > $(TB_BUILD)/loop.verilate.log 2>&1 || (tail -20 $(TB_BUILD)/loop.verilate.log; false)

$(TB_CHECK): $(TB_DIR)/tb_pkg.sv $(TB_DIR)/tb_check.sv
	mkdir -p $(TB_BUILD)/check
	$(TB_VERILATOR) --top-module tb_check -Mdir $(TB_BUILD)/check -o tb_check $^ > $(TB_BUILD)/check.verilate.log 2>&1 || \
	  (tail -20 $(TB_BUILD)/check.verilate.log; false)

TB_STUB := $(TB_BUILD)/stub/tb_stub

$(TB_STUB): $(TB_SV) $(TB_DIR)/tb_top.sv $(TB_DIR)/board_stub.sv
	$(TB_VERILATOR) -DTB_STUB --top-module tb_top -Mdir $(TB_BUILD)/stub -o tb_stub $(TB_SV) $(TB_DIR)/board_stub.sv \
	  $(TB_DIR)/tb_top.sv > $(TB_BUILD)/stub.verilate.log 2>&1 || (tail -20 $(TB_BUILD)/stub.verilate.log; false)

$(TB_BUILD)/stub_faults.host: $(TB_DIR)/stub_faults.run $(TB_CASES)
	$(TB_CASES) $< $(TB_BUILD)/stub_faults --stub > $(TB_BUILD)/stub_faults.cases.log 2>&1 || (cat $(TB_BUILD)/stub_faults.cases.log; false)

tb-selftest: $(TB_LOOP) $(TB_CHECK) $(TB_STUB) $(TB_BUILD)/stub_faults.host
	python3 -c "import random; random.seed(3); print('C loopback 0 1000 0'); [print('W %012x' % random.getrandbits(48)) for _ in range(40000)]; print('Q')" > $(TB_BUILD)/loop.host
	$(TB_LOOP) +host_file=$(TB_BUILD)/loop.host +host_skew=300 > $(TB_BUILD)/loop_300.log 2>&1 || (tail $(TB_BUILD)/loop_300.log; false)
	$(TB_LOOP) +host_file=$(TB_BUILD)/loop.host +host_skew=2500 +host_seed=7 > $(TB_BUILD)/loop_2500.log 2>&1 || (tail $(TB_BUILD)/loop_2500.log; false)
	! $(TB_LOOP) +host_file=$(TB_BUILD)/loop.host +loop_fault_ns=60000 > $(TB_BUILD)/loop_fault.log 2>&1
	grep -q "^FAIL loopback" $(TB_BUILD)/loop_fault.log
	$(TB_CHECK) +expect_file=tests/cases/streams/ci_smoke.expected > $(TB_BUILD)/check.log 2>&1 || (tail -30 $(TB_BUILD)/check.log; false)
	! $(TB_STUB) +host_file=$(TB_BUILD)/stub_faults.host +expect_file=$(TB_BUILD)/stub_faults.expect +stub_ui=2200 \
	  > $(TB_BUILD)/stub_period.log 2>&1
	grep -q "ERROR .*STATUS interval .* above 1.75 us" $(TB_BUILD)/stub_period.log
	! $(TB_STUB) +host_file=$(TB_BUILD)/stub_faults.host +expect_file=$(TB_BUILD)/stub_faults.expect \
	  +stub_align_delay=120000000 > $(TB_BUILD)/stub_align.log 2>&1
	grep -q "ERROR bad_headers: traffic resumed .* above 100 us" $(TB_BUILD)/stub_align.log
	! $(TB_STUB) +host_file=$(TB_BUILD)/stub_faults.host +expect_file=$(TB_BUILD)/stub_faults.expect \
	  +stub_result_delay=45000000 > $(TB_BUILD)/stub_latency.log 2>&1
	grep -q "ERROR smoke: worst latency .* above 40 us" $(TB_BUILD)/stub_latency.log
	grep -E "passed|failed" $(TB_BUILD)/loop_300.log $(TB_BUILD)/loop_2500.log $(TB_BUILD)/check.log

# CELL AND MODEL TESTS
# cdc_pulse and cdc_snapshot under resets on either side, and the DP16KD model
# in every port mode. Each prints its own PASS and FAIL lines.
TB_CDC := $(TB_BUILD)/cdc/tb_cdc
TB_CDC_RTL := rtl/ctl/reset_sync.sv rtl/common/cdc_pulse.sv rtl/common/cdc_snapshot.sv
TB_DP16KD := $(TB_BUILD)/dp16kd/tb_dp16kd

$(TB_CDC): $(TB_DIR)/tb_cdc.sv $(TB_CDC_RTL)
	mkdir -p $(TB_BUILD)/cdc
	$(TB_VERILATOR) --top-module tb_cdc -Mdir $(TB_BUILD)/cdc -o tb_cdc $(TB_CDC_RTL) $(TB_DIR)/tb_cdc.sv \
	  > $(TB_BUILD)/cdc.verilate.log 2>&1 || (tail -20 $(TB_BUILD)/cdc.verilate.log; false)

$(TB_DP16KD): $(TB_DIR)/tb_dp16kd.sv sim/ecp5/DP16KD.v
	mkdir -p $(TB_BUILD)/dp16kd
	$(TB_VERILATOR) --top-module tb_dp16kd -Mdir $(TB_BUILD)/dp16kd -o tb_dp16kd sim/ecp5/DP16KD.v $(TB_DIR)/tb_dp16kd.sv \
	  > $(TB_BUILD)/dp16kd.verilate.log 2>&1 || (tail -20 $(TB_BUILD)/dp16kd.verilate.log; false)

define tb_unit
	( $(2) > $(TB_BUILD)/$(1).log 2>&1; status=$$?; grep -E "^(PASS|FAIL) " $(TB_BUILD)/$(1).log | sed 's/^/$(1): /'; \
	  grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(TB_BUILD)/$(1).log > /dev/null || { echo "$(1): FAIL no result line"; status=1; }; \
	  exit $$status ) > $@.tmp; status=$$?; \
	  if [ $$status = 0 ]; then mv $@.tmp $@; else cat $@.tmp; mv $@.tmp $@.failed; fi; exit $$status
endef

$(TB_BUILD)/cdc.result: $(TB_CDC)
	@$(call tb_unit,cdc,$(TB_CDC))

$(TB_BUILD)/dp16kd.result: $(TB_DP16KD)
	@$(call tb_unit,dp16kd,$(TB_DP16KD))

tb-cdc: $(TB_BUILD)/cdc.result
	@cat $<

tb-dp16kd: $(TB_BUILD)/dp16kd.result
	@cat $<

# RUNS
tb-smoke: $(TB_SIM) $(TB_BUILD)/smoke.host
	@$(call tb_run,smoke,)

TB_CI_RUNS := ci_main ci_faults ci_resets ci_skew ci_return ci_link_faults
TB_CI_RESULTS := cdc dp16kd $(TB_CI_RUNS)

$(TB_BUILD)/ci_skew.result: TB_ARGS := +host_skew=2500 +host_seed=11
$(TB_BUILD)/%.result: $(TB_SIM) $(TB_BUILD)/%.host
	@( $(call tb_run,$*,$(TB_ARGS)) ) > $@.tmp; status=$$?; mv $@.tmp $@; exit $$status

tb-ci: tb-selftest $(TB_SIM) $(TB_CDC) $(TB_DP16KD) $(TB_CI_RUNS:%=$(TB_BUILD)/%.host)
	rm -f $(TB_CI_RESULTS:%=$(TB_BUILD)/%.result)
	-$(MAKE) --no-print-directory -f Makefile -j$(TB_JOBS) -k $(TB_CI_RESULTS:%=$(TB_BUILD)/%.result) BUILD=$(BUILD)
	@cat $(TB_CI_RESULTS:%=$(TB_BUILD)/%.result) 2>/dev/null | tee $(TB_BUILD)/ci.summary
	@for run in $(TB_CI_RESULTS); do test -s $(TB_BUILD)/$$run.result || echo "$$run: FAIL no result"; done | tee -a $(TB_BUILD)/ci.summary
	@passed=$$(grep -c ": PASS " $(TB_BUILD)/ci.summary); failed=$$(grep -c ": FAIL " $(TB_BUILD)/ci.summary); \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

# FULL-LENGTH RUNS
$(TB_BUILD)/full.run: $(TB_DIR)/full.run
	sed 's/@COUNT@/$(TB_FULL_COUNT)/g' $< > $@

tb-full: $(TB_PROBE_SIM) $(TB_CASES) $(TB_BUILD)/full.run
	$(TB_CASES) $(TB_BUILD)/full.run $(TB_BUILD)/full > $(TB_BUILD)/full.cases.log 2>&1 || (cat $(TB_BUILD)/full.cases.log; false)
	@( $(call tb_run,full,+max_us=1000000,$(TB_PROBE_SIM)) ); status=$$?; \
	  grep -E "^probe " $(TB_BUILD)/full.log || { echo "full: FAIL no probe lines"; status=1; }; exit $$status

# FOUR-STATE RUN
TB_ICARUS := $(TB_BUILD)/icarus/tb_icarus.vvp

$(TB_ICARUS): $(TB_DIR)/tb_icarus.sv $(TB_DIR)/spi_master.sv $(TB_RTL) $(TB_PRIMS)
	mkdir -p $(TB_BUILD)/icarus
	iverilog -g2012 -o $@ -s tb_icarus $(TB_PRIMS) $(TB_RTL) $(TB_DIR)/spi_master.sv $(TB_DIR)/tb_icarus.sv \
	  > $(TB_BUILD)/icarus/build.log 2>&1 || (tail -30 $(TB_BUILD)/icarus/build.log; false)

tb-icarus: $(TB_ICARUS)
	vvp -n $(TB_ICARUS) > $(TB_BUILD)/icarus/run.log 2>&1; grep -E "^(PASS|FAIL|X) " $(TB_BUILD)/icarus/run.log; \
	  grep -E "^[0-9]+ passed, 0 failed$$" $(TB_BUILD)/icarus/run.log || { tail -3 $(TB_BUILD)/icarus/run.log; false; }

# NETLIST SMOKE TEST
# The cells come from yosys's ECP5 library without cells_sim.v, whose DP16KD
# is an empty black box that reads zero. Our own DP16KD model is used instead,
# and a cell type left without a model stops the build.
TB_GATE := $(TB_BUILD)/gate/tb_gate
TB_CELL_DIR := $(shell yosys-config --datdir 2>/dev/null)/ecp5
TB_CELLS := $(TB_CELL_DIR)/common_sim.vh $(TB_CELL_DIR)/ccu2c_sim.vh
TB_GATE_VERILATOR := $(TB_VERILATOR) -Wno-UNOPTFLAT -Wno-COMBDLY -I$(TB_CELL_DIR) $(TB_CELLS) $(TB_PRIMS:%=-v %)

$(TB_GATE): $(BUILD)/synth/sangay_top.json $(TB_SV) $(TB_DIR)/tb_top.sv $(TB_DIR)/gate_mult.v $(TB_PRIMS)
	ls $(TB_CELLS) > /dev/null
	mkdir -p $(TB_BUILD)/gate
	$(TB_GATE_VERILATOR) --output-split-cfuncs 2000 --top-module tb_top -Mdir $(TB_BUILD)/gate -o tb_gate \
	  $(TB_DIR)/gate_mult.v $(BUILD)/synth/sangay_top.v $(TB_SV) $(TB_DIR)/tb_top.sv \
	  > $(TB_BUILD)/gate/verilate.log 2>&1 || (tail -30 $(TB_BUILD)/gate/verilate.log; false)

tb-gate: $(TB_GATE) $(TB_BUILD)/smoke.host
	$(TB_GATE) +host_file=$(TB_BUILD)/smoke.host +expect_file=$(TB_BUILD)/smoke.expect +case_limit=600 \
	  > $(TB_BUILD)/gate/run.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) " $(TB_BUILD)/gate/run.log; \
	  grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(TB_BUILD)/gate/run.log || { echo "no result line"; status=1; }; exit $$status

# LINK NETLIST
# The link bench synthesized by the same script and run in the link unit
# testbench, which takes minutes where the whole netlist takes most of an hour
TB_GATE_LINK := $(TB_BUILD)/gate_link

$(TB_GATE_LINK)/link_bench.v: $(LINK_RTL) tests/link/link_bench.sv flow/synth.tcl
	mkdir -p $(TB_GATE_LINK)
	TMPDIR=/tmp SYNTH_OUT=$(TB_GATE_LINK) SYNTH_TOP=link_bench SYNTH_FILES="$(LINK_RTL) tests/link/link_bench.sv" \
	  yosys -c flow/synth.tcl > $(TB_GATE_LINK)/yosys.log 2>&1 || (tail -30 $(TB_GATE_LINK)/yosys.log; false)

$(TB_GATE_LINK)/tb_link: $(TB_GATE_LINK)/link_bench.v tests/link/tb_link.cpp tests/link/crc_bench.sv $(TB_PRIMS)
	ls $(TB_CELLS) > /dev/null
	verilator --cc $(LINK_VFLAGS) $(LINK_RTL) tests/link/crc_bench.sv --top-module crc_bench \
	  --Mdir $(TB_GATE_LINK)/crc_bench > $(TB_GATE_LINK)/crc_bench.log 2>&1
	$(MAKE) -s -C $(TB_GATE_LINK)/crc_bench -f Vcrc_bench.mk Vcrc_bench__ALL.a >> $(TB_GATE_LINK)/crc_bench.log 2>&1
	verilator --cc --exe --build -j 0 $(LINK_VFLAGS) -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-COMBDLY -Wno-MULTIDRIVEN \
	  --timescale 1ps/1ps -I$(TB_CELL_DIR) $(TB_CELLS) $(TB_PRIMS:%=-v %) $(TB_GATE_LINK)/link_bench.v \
	  $(abspath tests/link/tb_link.cpp) --top-module link_bench --Mdir $(TB_GATE_LINK)/obj \
	  -CFLAGS "-O2 -I$(abspath $(TB_GATE_LINK))/crc_bench -DSOURCE_DIR=\\\"$(CURDIR)\\\"" \
	  -LDFLAGS "$(abspath $(TB_GATE_LINK))/crc_bench/Vcrc_bench__ALL.a" -o tb_link \
	  > $(TB_GATE_LINK)/verilate.log 2>&1 || (tail -30 $(TB_GATE_LINK)/verilate.log; false)
	cp $(TB_GATE_LINK)/obj/tb_link $@

tb-gate-link: $(TB_GATE_LINK)/tb_link
	$(TB_GATE_LINK)/tb_link > $(TB_GATE_LINK)/run.log 2>&1; status=$$?; grep -E "^FAIL" $(TB_GATE_LINK)/run.log; \
	  grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(TB_GATE_LINK)/run.log || { echo "no result line"; status=1; }; exit $$status

# STAND-IN BOARD
tb-stub: $(TB_CASES) $(TB_STUB)
	$(TB_CASES) $(TB_DIR)/ci_main.run $(TB_BUILD)/stub --stub > $(TB_BUILD)/stub.cases.log 2>&1
	$(TB_BUILD)/stub/tb_stub +host_file=$(TB_BUILD)/stub.host +expect_file=$(TB_BUILD)/stub.expect > $(TB_BUILD)/stub.log 2>&1; \
	  grep -E "^(PASS|FAIL) |passed" $(TB_BUILD)/stub.log

# LINE COVERAGE
# The CI runs again on a build with line coverage, counted over rtl/ only
TB_COV := $(TB_BUILD)/cov/tb_cov

$(TB_COV): $(TB_SV) $(TB_DIR)/tb_top.sv $(TB_RTL) $(TB_PRIMS)
	mkdir -p $(TB_BUILD)/cov
	$(TB_VERILATOR) --coverage-line --top-module tb_top -Mdir $(TB_BUILD)/cov -o tb_cov $(TB_PRIMS:%=-v %) \
	  $(TB_RTL) $(TB_SV) $(TB_DIR)/tb_top.sv > $(TB_BUILD)/cov.verilate.log 2>&1 || (tail -30 $(TB_BUILD)/cov.verilate.log; false)

$(TB_BUILD)/cov/%.dat: $(TB_COV) $(TB_BUILD)/%.host
	-$(TB_COV) +host_file=$(TB_BUILD)/$*.host +expect_file=$(TB_BUILD)/$*.expect $(if $(filter ci_skew,$*),+host_skew=2500 +host_seed=11) \
	  +verilator+coverage+file+$@ +no_fatal > $(TB_BUILD)/cov/$*.log 2>&1
	test -s $@

tb-coverage: $(TB_CI_RUNS:%=$(TB_BUILD)/cov/%.dat)
	verilator_coverage --write $(TB_BUILD)/cov/merged.dat $^
	python3 $(TB_DIR)/line_coverage.py $(TB_BUILD)/cov/merged.dat rtl/
