# Filter analysis through the bit-exact model
ANALYSIS_BUILD ?= $(BUILD)/analysis
ANALYSIS_MODEL_LIB ?= $(BUILD)/model/libdasmodel.a
ANALYSIS_CXX ?= g++
ANALYSIS_CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -pthread
ANALYSIS_THREADS ?= 3
ANALYSIS_STEP ?= 8
ANALYSIS_TIMEOUT ?= 3600

.PHONY: analysis

$(ANALYSIS_BUILD)/analysis: analysis/analysis.cpp model/include/das_model.h model/gen/das_coef.h $(ANALYSIS_MODEL_LIB)
	mkdir -p $(@D)
	$(ANALYSIS_CXX) $(ANALYSIS_CXXFLAGS) -Imodel/include -Imodel/gen $< $(ANALYSIS_MODEL_LIB) -o $@

# A missed figure still leaves the report, so its verdict is shown before the status is passed on.
analysis: $(ANALYSIS_BUILD)/analysis ## rejection, ripple and delay of every case through the bit-exact model
	rm -f $(ANALYSIS_BUILD)/report.md
	status=0; timeout $(ANALYSIS_TIMEOUT) $< --threads $(ANALYSIS_THREADS) --step $(ANALYSIS_STEP) \
	  --report $(ANALYSIS_BUILD)/report.md > $(ANALYSIS_BUILD)/analysis.log || status=$$?; \
	  tail -n 1 $(ANALYSIS_BUILD)/report.md || true; exit $$status
