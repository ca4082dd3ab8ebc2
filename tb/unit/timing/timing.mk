# Frame timer unit test, at the real second and at a short one for the alarm and realign cases
TIMING_RTL ?= rtl/das_pkg.sv rtl/timing/frame_timer.sv
TIMING_BUILD := $(BUILD)/reasm/timing
TIMING_TB := tb/unit/timing/timing_tb.cpp

.PHONY: test-timing

$(TIMING_BUILD)/%/Vframe_timer: $(TIMING_RTL) $(TIMING_TB) tb/unit/timing/timing.mk
	rm -rf $(@D) && mkdir -p $(@D)
	$(VERILATOR) --cc --exe --build -O2 -Wno-UNUSEDPARAM -GSECOND=$* --top-module frame_timer \
	  -Mdir $(@D) -CFLAGS "-O2" $(TIMING_RTL) $(abspath $(TIMING_TB)) > $(@D).log 2>&1 \
	  || { cat $(@D).log; exit 1; }

test-timing: $(TIMING_BUILD)/120000000/Vframe_timer $(TIMING_BUILD)/32000/Vframe_timer
	timeout 600 $(TIMING_BUILD)/32000/Vframe_timer 32000
	timeout 600 $(TIMING_BUILD)/120000000/Vframe_timer 120000000
