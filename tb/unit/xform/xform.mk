# Transform unit test against the bit-exact model, both bands, with random, tone and
# full-scale channel data and every kind of plan
XFORM_RTL ?= rtl/das_pkg.sv rtl/gen/das_coef_pkg.sv rtl/gen/das_xform_pkg.sv $(addprefix rtl/xform/,xform_pkg.sv \
  xform_sum.sv xform_cmac.sv xform_edge.sv xform_lane_fifo.sv xform_engine.sv band_xform.sv)
XFORM_BUILD ?= $(BUILD)/xform/unit
XFORM_TB := tb/unit/xform/xform_tb.cpp
XFORM_TABLES := rtl/gen/xform_a.mem rtl/gen/xform_c.mem rtl/gen/xform_d.mem

.PHONY: test-xform

$(XFORM_BUILD)/Vband_xform: $(XFORM_RTL) $(XFORM_TB) $(XFORM_TABLES) $(MODEL_LIB) tb/unit/xform/xform.mk
	rm -rf $(@D) && mkdir -p $(@D)
	$(VERILATOR) --cc --exe --build -O2 -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module band_xform \
	  -Mdir $(@D) -CFLAGS "-O2 -std=c++17 -I$(abspath model/include)" \
	  -LDFLAGS "$(abspath $(MODEL_LIB))" $(XFORM_RTL) $(abspath $(XFORM_TB)) > $(@D).log 2>&1 \
	  || { cat $(@D).log; exit 1; }

test-xform: $(XFORM_BUILD)/Vband_xform
	timeout 900 $(XFORM_BUILD)/Vband_xform --band 0 --seed 1
	timeout 900 $(XFORM_BUILD)/Vband_xform --band 1 --seed 2
