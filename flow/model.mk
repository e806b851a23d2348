BUILD ?= build
MODEL_BUILD ?= $(BUILD)/model
MODEL_GEN = $(MODEL_BUILD)/sangay_gen
MODEL_TOOL = $(MODEL_BUILD)/sangay_model
MIX_COUNT ?= 50000

.PHONY: model-build model-selfcheck cases cases-check model-streams

model-build:
	cmake -S model -B $(MODEL_BUILD) -DCMAKE_BUILD_TYPE=Release
	cmake --build $(MODEL_BUILD) -j 4

# The planted run must report exactly its one wrong expectation.
model-selfcheck: model-build
	$(MODEL_BUILD)/sangay_selfcheck --speed 20000
	! $(MODEL_BUILD)/sangay_selfcheck --plant > $(MODEL_BUILD)/selfcheck_plant.log
	grep -q "^FAIL ci_smoke comparison" $(MODEL_BUILD)/selfcheck_plant.log
	grep -q "^[0-9]* passed, 1 failed$$" $(MODEL_BUILD)/selfcheck_plant.log

# TEST CASES
define write_cases
	mkdir -p $(1)/tables $(1)/streams $(1)/crc $(1)/tus
	for set in set_a set_b set_c flat; do $(MODEL_GEN) table $$set -o $(1)/tables/$$set.txt; done
	$(MODEL_GEN) crc 16 -o $(1)/crc/crc16.txt
	$(MODEL_GEN) crc 32 -o $(1)/crc/crc32.txt
	$(MODEL_GEN) tu 3 3 0 normal 27 800 11 -o $(1)/tus/luma_8x8.txt
	$(MODEL_GEN) tu 5 4 0 sbt 32 600 12 -o $(1)/tus/luma_32x16_sbt.txt
	$(MODEL_GEN) tu 4 4 1 normal 24 1000 13 -o $(1)/tus/cb_16x16.txt
	$(MODEL_GEN) stream ci_smoke -o $(1)/streams/ci_smoke.txt
	$(MODEL_GEN) stream ci_errors -o $(1)/streams/ci_errors.txt
	$(MODEL_GEN) stream mix --count 300 -o $(1)/streams/mix_300.txt
	$(MODEL_GEN) stream all4x4 --count 200 -o $(1)/streams/all4x4_200.txt
	$(MODEL_GEN) stream burst32 --count 16 -o $(1)/streams/burst32_16.txt
	for s in ci_smoke ci_errors mix_300 all4x4_200 burst32_16; do \
	  $(MODEL_TOOL) expect $(1)/streams/$$s.txt $(1)/streams/$$s.expected || exit 1; done
endef

cases: model-build
	$(call write_cases,tests/cases)

cases-check: model-build
	rm -rf $(MODEL_BUILD)/cases
	$(call write_cases,$(MODEL_BUILD)/cases)
	diff -r $(MODEL_BUILD)/cases/tables tests/cases/tables
	diff -r $(MODEL_BUILD)/cases/crc tests/cases/crc
	diff -r $(MODEL_BUILD)/cases/tus tests/cases/tus
	diff -r $(MODEL_BUILD)/cases/streams tests/cases/streams

# FULL-LENGTH STREAMS
model-streams: model-build
	mkdir -p $(MODEL_BUILD)/streams
	$(MODEL_GEN) stream mix --count $(MIX_COUNT) -o $(MODEL_BUILD)/streams/mix.txt
	$(MODEL_GEN) stream all4x4 --count $(MIX_COUNT) -o $(MODEL_BUILD)/streams/all4x4.txt
	$(MODEL_GEN) stream burst32 --count 2000 -o $(MODEL_BUILD)/streams/burst32.txt
	for s in mix all4x4 burst32; do \
	  $(MODEL_TOOL) expect $(MODEL_BUILD)/streams/$$s.txt $(MODEL_BUILD)/streams/$$s.expected || exit 1; done
