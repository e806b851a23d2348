TB_DENSE_COUNT ?= 5500
TB_DENSE_JOBS ?= 4
TB_DENSE_RUN ?= tests/tb/dense.run
TB_DENSE_CASES := $(shell awk '/^dense_/ {print $$1}' $(TB_DENSE_RUN))
TB_DENSE_ARGS := +max_us=1000000 +rate_warmup_us=150 +rate_window_us=700

# The Makefile reads this file before tb.mk, whose variables are not yet set
# when these targets are expanded, so the paths are spelled out here.
DENSE_DIR := $(BUILD)/tb
DENSE_SIM := $(DENSE_DIR)/probe/tb_sim
DENSE_CASES_TOOL := $(DENSE_DIR)/tb_cases

.PHONY: tb-dense
.SECONDARY: $(TB_DENSE_CASES:%=$(DENSE_DIR)/%.run) $(TB_DENSE_CASES:%=$(DENSE_DIR)/%.host)

# Each case runs in a simulator of its own, so the seeds run side by side.
# The rate is taken over 700 us after 150 us of warm-up, at both ends.
$(DENSE_DIR)/dense_%.run: $(TB_DENSE_RUN)
	mkdir -p $(DENSE_DIR)
	grep -E "^dense_$* " $< | sed 's/@COUNT@/$(TB_DENSE_COUNT)/g' > $@
	test -s $@

$(DENSE_DIR)/dense_%.host: $(DENSE_DIR)/dense_%.run $(DENSE_CASES_TOOL)
	$(DENSE_CASES_TOOL) $< $(DENSE_DIR)/dense_$* > $(DENSE_DIR)/dense_$*.cases.log 2>&1 || \
	  (cat $(DENSE_DIR)/dense_$*.cases.log; false)

# A case with a rate target (a decimal last argument) must print its window figures.
$(DENSE_DIR)/dense_%.result: $(DENSE_SIM) $(DENSE_DIR)/dense_%.host
	@( $(call tb_run,dense_$*,$(TB_DENSE_ARGS),$(DENSE_SIM)) ) > $@.tmp; status=$$?; \
	  grep -E "^probe .*: (window [0-9.]+ to|window credit|window input|window return|step hold)" $(DENSE_DIR)/dense_$*.log | sed 's/^probe //' >> $@.tmp; \
	  if grep -qE "^dense_$* +generated .* [0-9]+\.[0-9]+$$" $(DENSE_DIR)/dense_$*.run; then \
	    grep -q ": window .* lower " $@.tmp || { echo "dense_$*: FAIL no window figures" >> $@.tmp; status=1; }; fi; \
	  mv $@.tmp $@; exit $$status

tb-dense: $(DENSE_SIM) $(DENSE_CASES_TOOL)
	rm -f $(foreach kind,run host result,$(TB_DENSE_CASES:%=$(DENSE_DIR)/%.$(kind))) $(DENSE_DIR)/dense.summary
	-$(MAKE) --no-print-directory -f Makefile -j$(TB_DENSE_JOBS) -k $(TB_DENSE_CASES:%=$(DENSE_DIR)/%.result) BUILD=$(BUILD)
	@for run in $(TB_DENSE_CASES); do cat $(DENSE_DIR)/$$run.result 2>/dev/null || echo "$$run: FAIL no result"; done \
	  | tee $(DENSE_DIR)/dense.summary
	@passed=$$(grep -c ": PASS " $(DENSE_DIR)/dense.summary); failed=$$(grep -c ": FAIL " $(DENSE_DIR)/dense.summary); \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0
