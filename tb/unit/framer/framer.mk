# Framer unit test against the model's control words, message and slot packing
FRAMER_RTL ?= rtl/das_pkg.sv rtl/framer/framer.sv
FRAMER_BUILD := $(BUILD)/reasm/framer
FRAMER_TB := tb/unit/framer/framer_tb.cpp
FRAMER_PORTS := 0 3

.PHONY: test-framer

$(FRAMER_BUILD)/port%/Vframer: $(FRAMER_RTL) $(FRAMER_TB) $(MODEL_LIB) tb/unit/framer/framer.mk
	rm -rf $(@D) && mkdir -p $(@D)
	$(VERILATOR) --cc --exe --build -O2 -Wno-UNUSEDPARAM -GPORT=$* --top-module framer -Mdir $(@D) \
	  -CFLAGS "-O2 -std=c++17 -DFRAMER_PORT=$* -I$(abspath model/include)" \
	  $(FRAMER_RTL) $(abspath $(FRAMER_TB)) $(abspath $(MODEL_LIB)) > $(@D).log 2>&1 \
	  || { cat $(@D).log; exit 1; }

test-framer: $(foreach p,$(FRAMER_PORTS),$(FRAMER_BUILD)/port$(p)/Vframer)
	for port in $(FRAMER_PORTS); do timeout 300 $(FRAMER_BUILD)/port$$port/Vframer || exit 1; done
