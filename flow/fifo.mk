# ASYNC FIFO CELL
# The run is repeated on every call and keeps no result file, to avoid a
# later call passing on the result of a failed one.
TB_FIFO_DIR := $(BUILD)/tb/fifo
TB_FIFO := $(TB_FIFO_DIR)/tb_async_fifo
TB_FIFO_RTL := rtl/common/cdc_sync.sv rtl/common/async_fifo.sv
TB_FIFO_TIMEOUT ?= 600

.PHONY: tb-fifo

$(TB_FIFO): tests/tb/tb_async_fifo.sv $(TB_FIFO_RTL)
	mkdir -p $(TB_FIFO_DIR)
	$(TB_VERILATOR) --top-module tb_async_fifo -Mdir $(TB_FIFO_DIR) -o tb_async_fifo $(TB_FIFO_RTL) \
	  tests/tb/tb_async_fifo.sv > $(TB_FIFO_DIR)/verilate.log 2>&1 || (tail -20 $(TB_FIFO_DIR)/verilate.log; false)

tb-fifo: $(TB_FIFO)
	@timeout $(TB_FIFO_TIMEOUT) $(TB_FIFO) > $(TB_FIFO_DIR)/run.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL) " $(TB_FIFO_DIR)/run.log | sed 's/^/fifo: /'; \
	  grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(TB_FIFO_DIR)/run.log || { echo "fifo: FAIL no result line"; status=1; }; \
	  exit $$status
