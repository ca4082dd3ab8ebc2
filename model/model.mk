# Bit-exact model library and its unit tests
MODEL_BUILD ?= build/model
MODEL_GEN ?= model/gen
MODEL_CXX ?= g++
MODEL_CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
MODEL_INCLUDES := -Imodel/include -I$(MODEL_GEN)
MODEL_LIB := $(MODEL_BUILD)/libdasmodel.a
MODEL_HEADERS := model/include/das_model.h $(MODEL_GEN)/das_coef.h $(wildcard $(MODEL_GEN)/das_xform.h)
MODEL_OBJS := $(patsubst model/src/%.cpp,$(MODEL_BUILD)/obj/%.o,$(wildcard model/src/*.cpp))
MODEL_TESTS := $(patsubst model/tests/%.cpp,$(MODEL_BUILD)/tests/%,$(wildcard model/tests/test_*.cpp))
MODEL_TEST_TIMEOUT ?= 300

.PHONY: model-lib model-test

model-lib: $(MODEL_LIB)

$(MODEL_LIB): $(MODEL_OBJS)
	rm -f $@
	ar rcs $@ $^

$(MODEL_BUILD)/obj/%.o: model/src/%.cpp $(MODEL_HEADERS)
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $(MODEL_INCLUDES) -c $< -o $@

$(MODEL_BUILD)/tests/%: model/tests/%.cpp model/tests/check.h $(MODEL_LIB)
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $(MODEL_INCLUDES) $< $(MODEL_LIB) -o $@

# every test runs from the top of the checkout and must exit with 0
model-test: $(MODEL_TESTS)
	@failed=0; for test in $(MODEL_TESTS); do \
		echo "$$test"; \
		timeout $(MODEL_TEST_TIMEOUT) $$test || { echo "FAILED $$test"; failed=1; }; \
	done; exit $$failed
