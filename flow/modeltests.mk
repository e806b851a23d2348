comma := ,
MODELTEST_BUILD ?= build/modeltests
MODELTEST_CXX ?= g++
MODELTEST_FLAGS = -std=c++17 -O2 -g -Wall -Wextra -MMD -MP -Imodel/include -Itests/model

MODELTEST_MODEL_OBJECTS = $(patsubst model/src/%.cpp,$(MODELTEST_BUILD)/model/%.o,$(wildcard model/src/*.cpp))
MODELTEST_OBJECTS = $(patsubst tests/model/%.cpp,$(MODELTEST_BUILD)/tests/%.o,$(wildcard tests/model/*.cpp))
MODELTEST_BINARY = $(MODELTEST_BUILD)/model_test

.PHONY: model-test model-test-build model-test-selfcheck

model-test-build: $(MODELTEST_BINARY)

# The library is built here from the model's own sources so that the tests
# never pick up another build's objects.
$(MODELTEST_MODEL_OBJECTS): $(MODELTEST_BUILD)/model/%.o: model/src/%.cpp
	mkdir -p $(dir $@)
	$(MODELTEST_CXX) $(MODELTEST_FLAGS) -c $< -o $@

$(MODELTEST_OBJECTS): $(MODELTEST_BUILD)/tests/%.o: tests/model/%.cpp
	mkdir -p $(dir $@)
	$(MODELTEST_CXX) $(MODELTEST_FLAGS) -c $< -o $@

$(MODELTEST_BINARY): $(MODELTEST_OBJECTS) $(MODELTEST_MODEL_OBJECTS)
	$(MODELTEST_CXX) -o $@ $^

# PLANTED FAULTS
MODELTEST_PLANT_BINARY = $(MODELTEST_BUILD)/model_test_plant
MODELTEST_WRAPPED = \
  _ZN6sangay4rdoqERKNS_8TuHeaderERKSt6vectorIsSaIsEERKNS_9RateTableE \
  _ZN6sangay11bin_recountERKNS_8TuHeaderERKNS_8TuResultE \
  _ZN6sangay12header_validERKNS_8TuHeaderE \
  _ZN6sangay10crc16_bitsEtmi \
  _ZN6sangay9encode_tuERKNS_8TuHeaderERKSt6vectorIsSaIsEE \
  _ZN6sangay13encode_resultERKNS_8TuResultE \
  _ZN6sangay13decode_statusEmmRNS_12StatusFieldsE \
  _ZN6sangay12encode_tableEthiRKNS_9RateTableE \
  _ZN6sangay8transactERKSt6vectorINS_8HostItemESaIS1_EE

$(MODELTEST_BUILD)/plant/plant.o: tests/model/plant/plant.cpp
	mkdir -p $(dir $@)
	$(MODELTEST_CXX) $(MODELTEST_FLAGS) -c $< -o $@

$(MODELTEST_PLANT_BINARY): $(MODELTEST_OBJECTS) $(MODELTEST_BUILD)/plant/plant.o $(MODELTEST_MODEL_OBJECTS)
	$(MODELTEST_CXX) -o $@ $^ $(addprefix -Wl$(comma)--wrap=,$(MODELTEST_WRAPPED))

-include $(MODELTEST_MODEL_OBJECTS:.o=.d) $(MODELTEST_OBJECTS:.o=.d) $(MODELTEST_BUILD)/plant/plant.d

# A deliberately wrong expectation, and every planted fault, must be reported
# as a failure.
model-test-selfcheck: $(MODELTEST_BINARY) $(MODELTEST_PLANT_BINARY)
	sh tests/model/selfcheck.sh $(MODELTEST_BINARY) tests/cases/model/selfcheck/wrong_bits.case $(MODELTEST_BUILD)
	sh tests/model/plant/plant.sh $(MODELTEST_PLANT_BINARY) tests/cases/model $(MODELTEST_BUILD)

model-test: model-test-selfcheck
	$(MODELTEST_BINARY) --cases tests/cases/model
