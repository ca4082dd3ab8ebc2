# Band monitor unit test against the reference power, the reference's own checks, and the test
# on a copy of the monitor with a planted fault
MONITOR_BUILD := $(BUILD)/unit/monitor
MONITOR_TB := tb/unit/monitor/tb_monitor.sv
MONITOR_DPI := tb/unit/monitor/monitor_dpi.cpp
MONITOR_UNIT_RTL ?= rtl/das_pkg.sv rtl/gen/das_monitor_pkg.sv rtl/chan/chan_mult.sv rtl/core/copy_reg.sv rtl/core/reg_port.sv \
  rtl/monitor/monitor_log.sv rtl/monitor/band_monitor.sv
MONITOR_TIMEOUT ?= 300

.PHONY: test-monitor test-monitor-reference test-monitor-unit test-monitor-planted

$(MONITOR_BUILD)/reference_test: tb/unit/monitor/monitor_reference_test.cpp $(MODEL_LIB) model/include/monitor_reference.h
	mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $(MODEL_INCLUDES) $< $(MODEL_LIB) -o $@

# the reference constants, its accuracy against the exact formula, and 0 dBFS through the model
test-monitor-reference: $(MONITOR_BUILD)/reference_test
	status=0; \
	timeout $(MONITOR_TIMEOUT) $< > $(MONITOR_BUILD)/reference.txt 2>&1 || status=1; \
	{ grep -v "^FAIL" $(MONITOR_BUILD)/reference.txt || true; }; \
	{ grep "^FAIL" $(MONITOR_BUILD)/reference.txt || true; } | sort | uniq -c | sort -rn | head; \
	code=0; timeout $(MONITOR_TIMEOUT) $< --inject > $(MONITOR_BUILD)/reference_inject.txt 2>&1 || code=$$?; \
	if [ $$code -eq 1 ]; then echo "planted reference fault caught"; else echo "FAIL planted reference fault not caught"; status=1; fi; \
	test $$status -eq 0

define monitor_build
	rm -rf $(1) && mkdir -p $(1)
	$(VERILATOR) --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -j 3 --top-module tb_monitor \
	  -Mdir $(1) -CFLAGS "-O2 -std=c++17 -I$(abspath model/include) -I$(abspath model/gen)" \
	  $(2) $(MONITOR_TB) $(abspath $(MONITOR_DPI)) $(abspath $(MODEL_LIB)) > $(1).log 2>&1 \
	  || { tail -40 $(1).log; exit 1; }
endef

$(MONITOR_BUILD)/normal/Vtb_monitor: $(MONITOR_UNIT_RTL) rtl/gen/monitor_log2.mem $(MONITOR_TB) $(MONITOR_DPI) $(MODEL_LIB) tb/unit/monitor/monitor.mk
	$(call monitor_build,$(@D),$(MONITOR_UNIT_RTL))

test-monitor-unit: $(MONITOR_BUILD)/normal/Vtb_monitor
	timeout $(MONITOR_TIMEOUT) $< | tee $(MONITOR_BUILD)/unit.txt
	grep -q "^PASS" $(MONITOR_BUILD)/unit.txt

# Both parts run, and the target fails if either does.
test-monitor: ## band monitor against the reference power of doc/monitor.rst
	status=0; \
	$(MAKE) --no-print-directory test-monitor-reference || status=1; \
	$(MAKE) --no-print-directory test-monitor-unit || status=1; \
	test $$status -eq 0

# The planted fault moves L_FS by one 4096th of an octave in a copy of the monitor package.
MONITOR_PLANTED := $(MONITOR_BUILD)/planted/das_monitor_pkg.sv

test-monitor-planted: $(MONITOR_UNIT_RTL) $(MONITOR_TB) $(MODEL_LIB) ## a planted fault must fail the monitor test
	mkdir -p $(MONITOR_BUILD)/planted
	sed 's/L_FS = 106025;/L_FS = 106026;/' rtl/gen/das_monitor_pkg.sv > $(MONITOR_PLANTED)
	! cmp -s rtl/gen/das_monitor_pkg.sv $(MONITOR_PLANTED)
	$(call monitor_build,$(MONITOR_BUILD)/planted/obj,$(subst rtl/gen/das_monitor_pkg.sv,$(MONITOR_PLANTED),$(MONITOR_UNIT_RTL)))
	code=0; timeout $(MONITOR_TIMEOUT) $(MONITOR_BUILD)/planted/obj/Vtb_monitor > $(MONITOR_BUILD)/planted.txt 2>&1 || code=$$?; \
	grep "^FAIL" $(MONITOR_BUILD)/planted.txt | head -5; \
	test $$code -ne 124 && grep -q "^FAIL" $(MONITOR_BUILD)/planted.txt
	@echo "planted monitor fault caught"
