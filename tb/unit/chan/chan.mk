# Channelizer unit test against the bit-exact model, with the generated coefficients and with
# random full-range ones that overload the branch sums and the FFT
CHAN_RTL_DIR ?= rtl/chan
CHAN_RTL ?= rtl/das_pkg.sv rtl/gen/das_coef_pkg.sv $(addprefix $(CHAN_RTL_DIR)/,chan_math.sv \
  chan_mult.sv chan_delay.sv pfb.sv fft_twiddle.sv fft_quarter.sv fft_stage.sv fft32.sv channelizer.sv)
CHAN_BUILD ?= $(BUILD)/chan/unit
CHAN_TB := tb/unit/chan/chan_tb.cpp
CHAN_LOUD := $(CHAN_BUILD)/coef_hq_loud.mem
CHAN_FLAT := $(CHAN_BUILD)/coef_hq_flat.mem

.PHONY: test-chan test-chan-planted

define chan_verilate
	rm -rf $(@D) && mkdir -p $(@D)
	$(VERILATOR) --cc --exe --build -O2 -Wall -Wno-UNUSEDPARAM --public-params --top-module channelizer \
	  -Mdir $(@D) -CFLAGS "-O2 -std=c++17 -I$(abspath model/include)" $(1) \
	  -LDFLAGS "$(abspath $(MODEL_LIB))" $(CHAN_RTL) $(abspath $(CHAN_TB)) > $(@D).log 2>&1 \
	  || { cat $(@D).log; exit 1; }
endef

$(CHAN_BUILD)/generated/Vchannelizer: $(CHAN_RTL) $(CHAN_TB) rtl/gen/coef_hq.mem $(MODEL_LIB) tb/unit/chan/chan.mk
	$(call chan_verilate,)

$(CHAN_BUILD)/loud/Vchannelizer: $(CHAN_RTL) $(CHAN_TB) $(MODEL_LIB) tb/unit/chan/chan.mk
	$(call chan_verilate,-GHQ_FILE='"$(CHAN_LOUD)"')

$(CHAN_BUILD)/flat/Vchannelizer: $(CHAN_RTL) $(CHAN_TB) $(MODEL_LIB) tb/unit/chan/chan.mk
	$(call chan_verilate,-GHQ_FILE='"$(CHAN_FLAT)"')

$(CHAN_LOUD): tb/unit/chan/chan.mk
	mkdir -p $(@D)
	$(PYTHON) -c 'import random; random.seed(7); print("// random hq for the overload run"); \
	  [print("%05x" % (random.randrange(-131072, 131072) & 0x3ffff)) for i in range(448)]' > $@

# every coefficient at the positive limit, so that a constant input saturates the last FFT stage
$(CHAN_FLAT): tb/unit/chan/chan.mk
	mkdir -p $(@D)
	$(PYTHON) -c 'print("// flat hq for the last-stage saturation run"); [print("1ffff") for i in range(448)]' > $@

test-chan: $(CHAN_BUILD)/generated/Vchannelizer $(CHAN_BUILD)/loud/Vchannelizer $(CHAN_LOUD) \
  $(CHAN_BUILD)/flat/Vchannelizer $(CHAN_FLAT)
	timeout 600 $(CHAN_BUILD)/generated/Vchannelizer
	timeout 600 $(CHAN_BUILD)/loud/Vchannelizer --coefficients $(CHAN_LOUD)
	timeout 600 $(CHAN_BUILD)/flat/Vchannelizer --coefficients $(CHAN_FLAT) --expect-rail

# A copy of the last FFT stage that wraps instead of saturating must fail the flat run.
CHAN_PLANTED := $(BUILD)/chan/planted

test-chan-planted:
	rm -rf $(CHAN_PLANTED) && mkdir -p $(CHAN_PLANTED)/rtl
	cp $(CHAN_RTL_DIR)/*.sv $(CHAN_PLANTED)/rtl/
	sed -i "s/    if (rounded\[VALUE_BITS\] != rounded\[VALUE_BITS-1\])/    if (1'b0)/" $(CHAN_PLANTED)/rtl/fft_stage.sv
	! cmp -s $(CHAN_RTL_DIR)/fft_stage.sv $(CHAN_PLANTED)/rtl/fft_stage.sv
	! $(MAKE) test-chan CHAN_RTL_DIR=$(CHAN_PLANTED)/rtl CHAN_BUILD=$(CHAN_PLANTED)/unit > $(CHAN_PLANTED)/run.log 2>&1
	grep -q "^chan: 0 passed, [1-9]" $(CHAN_PLANTED)/run.log
	grep "^chan:" $(CHAN_PLANTED)/run.log

# Out-of-context synthesis and place and route of one channelizer at 160 MHz, outside CI
CHAN_OOC := $(BUILD)/chan/ooc
CHAN_SEEDS ?= 1 2 3

.PHONY: ooc-chan

$(CHAN_OOC)/channelizer.json: $(CHAN_RTL) rtl/gen/coef_hq.mem tb/unit/chan/chan.mk
	mkdir -p $(@D)
	$(YOSYS) -l $(@D)/yosys.log -p "read_slang -v $$($(YOSYS)-config --datdir)/ecp5/cells_bb.v $(CHAN_RTL) \
	  --top channelizer; synth_ecp5 -top channelizer -json $@; tee -o $(@D)/stat.txt stat" > /dev/null

ooc-chan: $(CHAN_OOC)/channelizer.json
	pids=""; for seed in $(CHAN_SEEDS); do \
	  $(NEXTPNR) $(DEVICE_FLAGS) --out-of-context --placer static --freq 160 --seed $$seed \
	    --json $< --report $(CHAN_OOC)/report_$$seed.json -l $(CHAN_OOC)/pnr_$$seed.log > /dev/null 2>&1 & \
	  pids="$$pids $$!"; \
	done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	grep -H "Max frequency" $(CHAN_OOC)/pnr_*.log; exit $$failed
