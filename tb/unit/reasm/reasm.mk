# Reassembly unit test: four units on random transform streams, checked against the model
REASM_RTL ?= rtl/das_pkg.sv rtl/gen/das_coef_pkg.sv rtl/core/copy_reg.sv rtl/reasm/reasm_ram.sv rtl/reasm/reasm_rom.sv \
  rtl/reasm/reassembly.sv
REASM_BUILD := $(BUILD)/reasm/unit
REASM_TB := tb/unit/reasm/reasm_tb.cpp tb/unit/reasm/reasm_tb_top.sv
REASM_PLANS ?= 48
REASM_COEF_DIR ?= rtl/gen/

.PHONY: test-reasm

$(REASM_BUILD)/Vreasm_tb_top: $(REASM_RTL) $(REASM_TB) $(MODEL_LIB) $(GENERATED) tb/unit/reasm/reasm.mk
	rm -rf $(@D) && mkdir -p $(@D)
	$(VERILATOR) --cc --exe --build -O2 --top-module reasm_tb_top -Mdir $(@D) -GCOEF_DIR='"$(REASM_COEF_DIR)"' \
	  -CFLAGS "-O2 -std=c++17 -I$(abspath model/include)" \
	  $(REASM_RTL) $(abspath $(REASM_TB)) $(abspath $(MODEL_LIB)) > $(@D).log 2>&1 \
	  || { cat $(@D).log; exit 1; }

test-reasm: $(REASM_BUILD)/Vreasm_tb_top
	timeout 600 $(REASM_BUILD)/Vreasm_tb_top $(REASM_PLANS)

# Values offered from 16m + 51 overwrite history that the last slots of a frame still read, so
# the check must fail on them. The planted run passes only when it does.
.PHONY: test-reasm-early-planted
test-reasm-early-planted: $(REASM_BUILD)/Vreasm_tb_top
	rc=0; timeout 600 $(REASM_BUILD)/Vreasm_tb_top $(REASM_PLANS) 51 > $(REASM_BUILD)/early.log || rc=$$?; \
	  tail -2 $(REASM_BUILD)/early.log; test $$rc = 1 && grep -q "expected" $(REASM_BUILD)/early.log

# out-of-context timing of one reassembly unit and one framer at 160 MHz, three seeds each
OOC_BUILD := $(BUILD)/reasm/ooc
OOC_SEEDS ?= 1 2 3
OOC_FREQ ?= 160

.PHONY: ooc-reasm

$(OOC_BUILD)/reassembly.json: $(REASM_RTL) $(GENERATED)
	mkdir -p $(@D)
	$(YOSYS) -l $(@D)/reassembly.yosys.log -p "read_slang --top reassembly $(REASM_RTL); \
	  synth_ecp5 -top reassembly -json $@; tee -o $(@D)/reassembly.stat.txt stat" > /dev/null

# framer.mk is read after this file, so the framer's sources are named here
OOC_FRAMER_RTL := rtl/das_pkg.sv rtl/framer/framer.sv

$(OOC_BUILD)/framer.json: $(OOC_FRAMER_RTL)
	mkdir -p $(@D)
	$(YOSYS) -l $(@D)/framer.yosys.log -p "read_slang --top framer $(OOC_FRAMER_RTL); \
	  synth_ecp5 -top framer -json $@; tee -o $(@D)/framer.stat.txt stat" > /dev/null

$(OOC_BUILD)/%.seed1.log $(OOC_BUILD)/%.seed2.log $(OOC_BUILD)/%.seed3.log &: $(OOC_BUILD)/%.json
	for seed in $(OOC_SEEDS); do \
	  $(NEXTPNR) $(DEVICE_FLAGS) --out-of-context --placer static --freq $(OOC_FREQ) --seed $$seed \
	    --json $< --report $(OOC_BUILD)/$*.seed$$seed.json --log $(OOC_BUILD)/$*.seed$$seed.part \
	    > /dev/null 2>&1 & \
	done; wait
	for seed in $(OOC_SEEDS); do mv $(OOC_BUILD)/$*.seed$$seed.part $(OOC_BUILD)/$*.seed$$seed.log; done

# every seed must report a final figure, and every figure must meet the target
ooc-reasm: $(OOC_BUILD)/reassembly.seed1.log $(OOC_BUILD)/framer.seed1.log
	for log in $(foreach m,reassembly framer,$(foreach s,$(OOC_SEEDS),$(OOC_BUILD)/$(m).seed$(s).log)); do \
	  line=$$(grep 'Max frequency for clock' $$log | tail -1); \
	  echo "$$log: $${line#*: }"; \
	  grep -E '^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D):' $$log | sed 's/^Info:[[:space:]]*/  /'; \
	done
	! grep -L 'PASS at $(OOC_FREQ).00 MHz' $(OOC_BUILD)/*.seed*.log | grep .
