# C++ reference model: library, tools and unit tests

MODEL_BUILD := $(BUILD)/model
MODEL_FLAGS := $(CXXFLAGS) -Imodel/include -MMD -MP

MODEL_SOURCES := $(sort $(wildcard model/src/*.cpp))
MODEL_OBJECTS := $(patsubst model/src/%.cpp,$(MODEL_BUILD)/obj/%.o,$(MODEL_SOURCES))
MODEL_LIB := $(MODEL_BUILD)/libvtxmodel.a

MODEL_TOOLS := $(patsubst model/tools/%.cpp,$(MODEL_BUILD)/%,$(sort $(wildcard model/tools/*.cpp)))
MODEL_TESTS := $(patsubst model/tests/%.cpp,$(MODEL_BUILD)/tests/%,$(sort $(wildcard model/tests/*.cpp)))

.PHONY: model-lib model-tools model-tests model-range model-fit model-cases

model-lib: $(MODEL_LIB)
model-tools: $(MODEL_TOOLS)
model-tests: $(MODEL_TESTS)

$(MODEL_BUILD)/obj/%.o: model/src/%.cpp
	@mkdir -p $(dir $@)
	$(CXX) $(MODEL_FLAGS) -c $< -o $@

$(MODEL_LIB): $(MODEL_OBJECTS)
	@mkdir -p $(dir $@)
	rm -f $@
	ar rcs $@ $^

$(MODEL_BUILD)/obj/tools/%.o: model/tools/%.cpp
	@mkdir -p $(dir $@)
	$(CXX) $(MODEL_FLAGS) -c $< -o $@

$(MODEL_BUILD)/%: $(MODEL_BUILD)/obj/tools/%.o $(MODEL_LIB)
	$(CXX) $(CXXFLAGS) $< $(MODEL_LIB) -o $@

$(MODEL_BUILD)/obj/tests/%.o: model/tests/%.cpp
	@mkdir -p $(dir $@)
	$(CXX) $(MODEL_FLAGS) -c $< -o $@

$(MODEL_BUILD)/tests/%: $(MODEL_BUILD)/obj/tests/%.o $(MODEL_LIB)
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) $< $(MODEL_LIB) -o $@

# Full-size studies, outside CI
model-range: $(MODEL_BUILD)/range_study
	$(MODEL_BUILD)/range_study --events 2000 --csv $(MODEL_BUILD)/range.csv --markdown $(MODEL_BUILD)/range.md

model-fit: $(MODEL_BUILD)/fit_study
	$(MODEL_BUILD)/fit_study --events 10000 --markdown $(MODEL_BUILD)/fit.md

model-cases: $(MODEL_BUILD)/write_cases
	$(MODEL_BUILD)/write_cases --events 4 --out tests/cases/model

-include $(wildcard $(MODEL_BUILD)/obj/*.d $(MODEL_BUILD)/obj/tools/*.d $(MODEL_BUILD)/obj/tests/*.d)
