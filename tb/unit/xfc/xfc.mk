# Unit test and out-of-context run of the compact transform unit
XFC_RTL ?= rtl/das_pkg.sv rtl/gen/das_coef_pkg.sv $(addprefix rtl/xfc/,xfc_tables_pkg.sv xfc_bank.sv xfc_csum.sv \
  xfc_edge.sv xfc_engine.sv xfc_output.sv band_xform_compact.sv)
XFC_BUILD ?= $(BUILD)/xfc/unit
XFC_OOC := $(BUILD)/xfc/ooc
XFC_TB := tb/unit/xfc/xfc_tb.cpp
XFC_SEEDS ?= 1 2 3

.PHONY: test-xfc test-xfc-sweep xfc-tables check-xfc-tables ooc-xfc

xfc-tables: ## regenerate the beat table of the compact transform
	$(PYTHON) rtl/xfc/xfc_tables.py --header model/gen/das_xform.h --out rtl/xfc/xfc_tables_pkg.sv

check-xfc-tables:
	mkdir -p $(BUILD)/xfc
	$(PYTHON) rtl/xfc/xfc_tables.py --header model/gen/das_xform.h --out $(BUILD)/xfc/xfc_tables_pkg.sv
	cmp $(BUILD)/xfc/xfc_tables_pkg.sv rtl/xfc/xfc_tables_pkg.sv

$(XFC_BUILD)/Vband_xform_compact: $(XFC_RTL) $(XFC_TB) $(MODEL_LIB) tb/unit/xfc/xfc.mk
	rm -rf $(@D) && mkdir -p $(@D)
	$(VERILATOR) --cc --exe --build -O2 -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-MULTIDRIVEN \
	  --top-module band_xform_compact -Mdir $(@D) -CFLAGS "-O2 -std=c++17 -I$(abspath model/include)" \
	  -LDFLAGS "$(abspath $(MODEL_LIB))" $(XFC_RTL) $(abspath $(XFC_TB)) > $(@D).log 2>&1 \
	  || { cat $(@D).log; exit 1; }

test-xfc: check-xfc-tables $(XFC_BUILD)/Vband_xform_compact ## compact transform unit against the model
	timeout 900 $(XFC_BUILD)/Vband_xform_compact --band 0 --seed 1
	timeout 900 $(XFC_BUILD)/Vband_xform_compact --band 1 --seed 2 --tc 37 --reshuffle --reset-block 1000
	timeout 900 $(XFC_BUILD)/Vband_xform_compact --band 0 --seed 3 --tc 0 --reset-block 300
	timeout 900 $(XFC_BUILD)/Vband_xform_compact --band 1 --seed 4 --tc 48 --reshuffle --blocks 6 --reset-block 2000

$(XFC_OOC)/band_xform_compact.json: $(XFC_RTL) tb/unit/xfc/xfc.mk
	mkdir -p $(@D)
	$(YOSYS) -q -l $(XFC_OOC)/synth.log -p "read_slang $(XFC_RTL) --top band_xform_compact; \
	  synth_ecp5 -top band_xform_compact -json $@; tee -o $(XFC_OOC)/synth_stat.txt stat"

# nextpnr exits non-zero when the clock fails, so the log is kept and ooc-xfc judges it
$(XFC_OOC)/seed%.log: $(XFC_OOC)/band_xform_compact.json
	$(NEXTPNR) $(DEVICE_FLAGS) --json $< --out-of-context --placer static --freq 160 --seed $* \
	  --report $(XFC_OOC)/seed$*.report.json --log $(XFC_OOC)/seed$*.run.log > /dev/null || true
	mv $(XFC_OOC)/seed$*.run.log $@

ooc-xfc: $(foreach s,$(XFC_SEEDS),$(XFC_OOC)/seed$(s).log) ## compact transform unit alone at 160 MHz, seeds 1 to 3
	for s in $(XFC_SEEDS); do grep -q "Max frequency for clock" $(XFC_OOC)/seed$$s.log \
	  || { echo "ooc-xfc: seed $$s has no timing result"; exit 1; }; \
	  grep "Max frequency for clock" $(XFC_OOC)/seed$$s.log | tail -1; done
	! grep -h "Max frequency for clock" $(foreach s,$(XFC_SEEDS),$(XFC_OOC)/seed$(s).log) | grep -q FAIL

# many seeds with a plan change every one to four frames, outside CI
test-xfc-sweep: $(XFC_BUILD)/Vband_xform_compact
	for seed in $$(seq 100 300); do \
	  timeout 120 $(XFC_BUILD)/Vband_xform_compact --band $$((seed % 2)) --seed $$seed --tc $$((32 + 16 * (seed % 2))) \
	    --reset-block 0 --blocks $$((2 + 2 * (seed % 4))) $$( [ $$((seed % 3)) = 0 ] && echo --reshuffle ) | tail -1 \
	    || { echo "test-xfc-sweep: seed $$seed failed"; exit 1; }; \
	done
