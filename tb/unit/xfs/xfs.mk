# Unit tests and out-of-context run of the streaming transform unit
XFS_ENGINE_RTL ?= rtl/das_pkg.sv rtl/xfs/xfs_pkg.sv rtl/xfs/xfs_tables_pkg.sv rtl/chan/chan_mult.sv rtl/core/copy_reg.sv rtl/xfs/xfs_engine.sv
XFS_OUTPUT_RTL ?= rtl/das_pkg.sv rtl/xfs/xfs_pkg.sv rtl/xfs/xfs_output.sv
XFS_RTL ?= rtl/das_pkg.sv rtl/gen/das_coef_pkg.sv rtl/xfs/xfs_pkg.sv rtl/xfs/xfs_tables_pkg.sv rtl/chan/chan_mult.sv \
  rtl/core/copy_reg.sv rtl/xfc/xfc_csum.sv rtl/xfc/xfc_edge.sv $(addprefix rtl/xfs/,xfs_lutram.sv xfs_ebr.sv xfs_history.sv xfs_store.sv \
  xfs_front.sv xfs_engine.sv xfs_output.sv xfs_compiler.sv band_xform_stream.sv)
XFS_BUILD ?= $(BUILD)/xfs/tests
XFS_OOC ?= $(XFS_BUILD)/ooc
XFS_SEEDS ?= 1 2 3
XFS_VERILATOR_FLAGS := --cc --exe --build -O2 -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-MULTIDRIVEN \
  -CFLAGS "-O2 -std=c++17 -I$(abspath model/include)"

.PHONY: test-xfs test-xfs-engine test-xfs-output test-xfs-unit test-xfs-lanes test-xfs-frames test-xfs-sweep test-xfs-pairs \
  xfs-tables check-xfs-tables ooc-xfs test-xfs-gate test-xfs-compile test-xfs-compile-planted check-xfs-loader check-xfs-loader-planted

xfs-tables: ## regenerate the beat table of the streaming transform
	$(PYTHON) rtl/xfs/xfs_tables.py --header model/gen/das_xform.h --out rtl/xfs/xfs_tables_pkg.sv

check-xfs-tables:
	mkdir -p $(XFS_BUILD)
	$(PYTHON) rtl/xfs/xfs_tables.py --header model/gen/das_xform.h --out $(XFS_BUILD)/xfs_tables_pkg.sv
	cmp $(XFS_BUILD)/xfs_tables_pkg.sv rtl/xfs/xfs_tables_pkg.sv

# the engine test reads BEATS and ENGINE_LATENCY from the elaborated package
$(XFS_BUILD)/engine/Vxfs_engine: $(XFS_ENGINE_RTL) tb/unit/xfs/engine_tb.cpp $(MODEL_LIB) tb/unit/xfs/xfs.mk
	rm -rf $(@D) && mkdir -p $(@D)
	$(VERILATOR) $(XFS_VERILATOR_FLAGS) --public-params --top-module xfs_engine -Mdir $(@D) \
	  -LDFLAGS "$(abspath $(MODEL_LIB))" $(XFS_ENGINE_RTL) $(abspath tb/unit/xfs/engine_tb.cpp) > $(@D).log 2>&1 \
	  || { cat $(@D).log; exit 1; }

$(XFS_BUILD)/output/Vxfs_output: $(XFS_OUTPUT_RTL) tb/unit/xfs/output_tb.cpp tb/unit/xfs/xfs.mk
	rm -rf $(@D) && mkdir -p $(@D)
	$(VERILATOR) $(XFS_VERILATOR_FLAGS) --top-module xfs_output -Mdir $(@D) \
	  $(XFS_OUTPUT_RTL) $(abspath tb/unit/xfs/output_tb.cpp) > $(@D).log 2>&1 || { cat $(@D).log; exit 1; }

$(XFS_BUILD)/unit/Vband_xform_stream: $(XFS_RTL) tb/unit/xfs/xfs_tb.cpp $(MODEL_LIB) tb/unit/xfs/xfs.mk
	rm -rf $(@D) && mkdir -p $(@D)
	$(VERILATOR) $(XFS_VERILATOR_FLAGS) --top-module band_xform_stream -Mdir $(@D) \
	  -LDFLAGS "$(abspath $(MODEL_LIB))" $(XFS_RTL) $(abspath tb/unit/xfs/xfs_tb.cpp) > $(@D).log 2>&1 \
	  || { cat $(@D).log; exit 1; }

# the plan compiler beside the per-block sort it replaced
XFS_COMPILE_TB := tb/unit/xfs/xfs_sort_reference.sv tb/unit/xfs/xfs_compile_top.sv
XFS_COMPILE_RTL := rtl/das_pkg.sv rtl/xfs/xfs_pkg.sv

$(XFS_BUILD)/compile/Vxfs_compile_top: $(XFS_COMPILE_RTL) rtl/xfs/xfs_compiler.sv $(XFS_COMPILE_TB) tb/unit/xfs/compile_tb.cpp \
  tb/unit/xfs/xfs.mk
	rm -rf $(@D) && mkdir -p $(@D)
	$(VERILATOR) $(XFS_VERILATOR_FLAGS) --top-module xfs_compile_top -Mdir $(@D) $(XFS_COMPILE_RTL) \
	  rtl/xfs/xfs_compiler.sv $(XFS_COMPILE_TB) $(abspath tb/unit/xfs/compile_tb.cpp) > $(@D).log 2>&1 \
	  || { cat $(@D).log; exit 1; }

test-xfs-compile: $(XFS_BUILD)/compile/Vxfs_compile_top
	timeout 300 $< --seed 1

# The planted compiler reverses the order of equal widths and must fail the comparison.
$(XFS_BUILD)/compile-planted/Vxfs_compile_top: $(XFS_COMPILE_RTL) rtl/xfs/xfs_compiler.sv $(XFS_COMPILE_TB) \
  tb/unit/xfs/compile_tb.cpp tb/unit/xfs/xfs.mk
	rm -rf $(@D) && mkdir -p $(@D)
	sed 's/3.(t) < tag\[2\].index/3'"'"'(t) > tag[2].index/' rtl/xfs/xfs_compiler.sv > $(@D)/xfs_compiler.sv
	! cmp -s rtl/xfs/xfs_compiler.sv $(@D)/xfs_compiler.sv
	$(VERILATOR) $(XFS_VERILATOR_FLAGS) --top-module xfs_compile_top -Mdir $(@D) $(XFS_COMPILE_RTL) \
	  $(@D)/xfs_compiler.sv $(XFS_COMPILE_TB) $(abspath tb/unit/xfs/compile_tb.cpp) > $(@D).log 2>&1 \
	  || { cat $(@D).log; exit 1; }

test-xfs-compile-planted: $(XFS_BUILD)/compile-planted/Vxfs_compile_top
	rc=0; timeout 300 $< --seed 1 > $(XFS_BUILD)/compile_planted.log || rc=$$?; tail -3 $(XFS_BUILD)/compile_planted.log; \
	  test $$rc = 1 && grep -q "^FAIL: case" $(XFS_BUILD)/compile_planted.log

# The loader's cursors over every pair of plans, with the first pick and the issue offset read
# from the unit's package. The planted run issues a cycle earlier and must miss an issue.
$(XFS_BUILD)/loader/Vxfs_loader_constants: rtl/das_pkg.sv rtl/xfs/xfs_pkg.sv tb/unit/xfs/xfs_loader_constants.sv \
  tb/unit/xfs/loader_check.cpp tb/unit/xfs/xfs.mk
	rm -rf $(@D) && mkdir -p $(@D)
	$(VERILATOR) $(XFS_VERILATOR_FLAGS) --top-module xfs_loader_constants -Mdir $(@D) rtl/das_pkg.sv rtl/xfs/xfs_pkg.sv \
	  tb/unit/xfs/xfs_loader_constants.sv $(abspath tb/unit/xfs/loader_check.cpp) > $(@D).log 2>&1 || { cat $(@D).log; exit 1; }

check-xfs-loader: $(XFS_BUILD)/loader/Vxfs_loader_constants
	timeout 300 $<

check-xfs-loader-planted: $(XFS_BUILD)/loader/Vxfs_loader_constants
	rc=0 && timeout 300 $< --earlier 1 > $(XFS_BUILD)/loader_planted.log || rc=$$?; tail -1 $(XFS_BUILD)/loader_planted.log; \
	  test $$rc = 1 && grep -q "^MISS: " $(XFS_BUILD)/loader_planted.log

test-xfs-engine: $(XFS_BUILD)/engine/Vxfs_engine
	timeout 900 $< --seed 1 --count 100000
	timeout 900 $< --seed 2 --count 30000 --reset-interval 300

test-xfs-output: $(XFS_BUILD)/output/Vxfs_output
	timeout 900 $< --seed 1 --frames 6000
	timeout 900 $< --seed 2 --frames 3000 --reset-interval 20
	timeout 900 $< --seed 3 --frames 3000 --hold --queue-limit 6

test-xfs-unit: $(XFS_BUILD)/unit/Vband_xform_stream
	timeout 900 $< --band 0 --seed 1
	timeout 900 $< --band 1 --seed 2 --tc 37 --reshuffle --reset-block 1000
	timeout 900 $< --band 0 --seed 3 --tc 0 --reset-block 300
	timeout 900 $< --band 1 --seed 4 --tc 45 --reshuffle --blocks 6 --reset-block 400

# Lane rule of the channel stream. The first run plants one channel on the wrong lane and must
# stop there. The other two let that write through and reset the unit after it, and every block
# after the reset must match the model.
test-xfs-lanes: $(XFS_BUILD)/unit/Vband_xform_stream
	rc=0; timeout 900 $< --band 0 --seed 7 --blocks 6 --wrong-lane 300 > $(XFS_BUILD)/lane_rule.log || rc=$$?; \
	  tail -2 $(XFS_BUILD)/lane_rule.log; \
	  test $$rc = 1 && grep -q "^FAIL: cycle [0-9]*, block 300: lane 0 carries channel 2, which" $(XFS_BUILD)/lane_rule.log
	timeout 900 $< --band 0 --seed 8 --blocks 6 --wrong-lane 310 --let-wrong-lane --reset-block 330 --reset-cycles 16
	timeout 900 $< --band 1 --seed 9 --tc 0 --reshuffle --blocks 6 --wrong-lane 200:1 --let-wrong-lane --reset-block 212 \
	  --reset-cycles 20

# Plan take against the frame grid. The unit's plan stage puts a new plan in use from cycle
# XFORM_SWITCH_CYCLE + 1 (29) of frame F - L_LINK, and both blocks of output frame F - L_LINK
# must use it for every T_C from 32 to T_C_MAX, with a plan change every frame. The second run
# changes the plan at cycle 0 and must fail at T_C = 40, where block 2f - 2 starts in cycle
# 32f + 8 and would take the plan of frame f.
XFS_SWITCH_CYCLE := 29
test-xfs-frames: $(XFS_BUILD)/unit/Vband_xform_stream
	for tc in $$(seq 32 $$(sed -n 's/.*localparam int T_C_MAX = \([0-9]*\);.*/\1/p' rtl/das_pkg.sv)); do \
	  timeout 120 $< --band $$((tc % 2)) --seed $$tc --tc $$tc --reset-block 0 --blocks 2 \
	    --switch-cycle $(XFS_SWITCH_CYCLE) --frame-plans | tail -1 || { echo "test-xfs-frames: T_C $$tc failed"; exit 1; }; \
	done
	rc=0; timeout 120 $< --band 0 --seed 40 --tc 40 --reset-block 0 --blocks 2 --switch-cycle 0 --frame-plans \
	  > $(XFS_BUILD)/frames_planted.log || rc=$$?; grep -m 1 "^FAIL" $(XFS_BUILD)/frames_planted.log; \
	  test $$rc = 1 && grep -q "^FAIL: block [0-9]* of frame [0-9]* starts in cycle" $(XFS_BUILD)/frames_planted.log

test-xfs: check-xfs-tables check-xfs-loader test-xfs-engine test-xfs-output test-xfs-compile test-xfs-unit test-xfs-lanes \
  test-xfs-frames ## streaming transform unit and its parts against the model

# many seeds with a plan change every one to four frames, outside CI
test-xfs-sweep: $(XFS_BUILD)/unit/Vband_xform_stream
	for seed in $$(seq 100 300); do \
	  timeout 120 $< --band $$((seed % 2)) --seed $$seed --tc $$((29 + 16 * (seed % 2))) \
	    --reset-block 0 --blocks $$((2 + 2 * (seed % 4))) $$( [ $$((seed % 3)) = 0 ] && echo --reshuffle ) | tail -1 \
	    || { echo "test-xfs-sweep: seed $$seed failed"; exit 1; }; \
	done

# Every ordered pair of the first XFS_PAIR_PLANS plans of the list (each size alone and the named
# partitions in both orders), and every ordered pair of the partitions without slack in three
# placements (plans 92 to 106) and 16 + 16 (plans 22 and 23), six blocks of the first, then the
# second from a frame start at T_C_MAX (XFS_PAIR_TC). It prints the three latest and the earliest
# deliveries with their pairs, outside CI.
XFS_PAIR_PLANS ?= 52
XFS_PAIR_TIGHT ?= 22 23 $$(seq 92 106)
XFS_PAIR_TC ?= 45
test-xfs-pairs: $(XFS_BUILD)/unit/Vband_xform_stream
	rm -rf $(XFS_BUILD)/pairs && mkdir -p $(XFS_BUILD)/pairs
	run() { timeout 120 $< --band $$((($$1 + $$2) % 2)) --seed 4 --tc $(XFS_PAIR_TC) --reset-block 0 --blocks 6 \
	    --plans $$1,$$2 > $(XFS_BUILD)/pairs/$$1-$$2.log || { tail -5 $(XFS_BUILD)/pairs/$$1-$$2.log; \
	    echo "test-xfs-pairs: plans $$1 then $$2 failed"; return 1; }; }; \
	for a in $$(seq 0 $$(($(XFS_PAIR_PLANS) - 1))); do for b in $$(seq 0 $$(($(XFS_PAIR_PLANS) - 1))); do \
	  run $$a $$b || exit 1; done; done; \
	for a in $(XFS_PAIR_TIGHT); do for b in $(XFS_PAIR_TIGHT); do \
	  test -f $(XFS_BUILD)/pairs/$$a-$$b.log || run $$a $$b || exit 1; done; done
	ls $(XFS_BUILD)/pairs/*.log | wc -l
	grep -H "delivery window" $(XFS_BUILD)/pairs/*.log | sed 's/, allowed.*//' | awk '{ print $$NF, $$1 }' | sort -n | tail -3
	grep -H "delivery window" $(XFS_BUILD)/pairs/*.log | awk '{ print $$6, $$1 }' | sort -n | awk 'NR == 1'

# The carry inputs are opened as in the full flow, so the unit is timed and simulated as placed.
$(XFS_OOC)/band_xform_stream.json: $(XFS_RTL) tb/unit/xfs/xfs.mk tools/open_carry_pins.py
	mkdir -p $(@D)
	$(YOSYS) -q -l $(XFS_OOC)/synth.log -p "read_slang -v $(ECP5_CELLS) $(XFS_RTL) --top band_xform_stream; \
	  synth_ecp5 -top band_xform_stream -nowidelut -json $@.part; tee -o $(XFS_OOC)/synth_stat.txt stat"
	$(PYTHON) tools/open_carry_pins.py $@.part
	mv $@.part $@

# nextpnr exits non-zero when the clock fails, so the log is kept and ooc-xfs judges it
$(XFS_OOC)/seed%.log: $(XFS_OOC)/band_xform_stream.json
	$(NEXTPNR) $(DEVICE_FLAGS) --json $< --out-of-context --placer static --freq 160 --seed $* \
	  --report $(XFS_OOC)/seed$*.report.json --log $(XFS_OOC)/seed$*.run.log > /dev/null || true
	mv $(XFS_OOC)/seed$*.run.log $@

ooc-xfs: $(foreach s,$(XFS_SEEDS),$(XFS_OOC)/seed$(s).log) ## streaming transform unit alone at 160 MHz, seeds 1 to 3
	for s in $(XFS_SEEDS); do grep -q "Max frequency for clock" $(XFS_OOC)/seed$$s.log \
	  || { echo "ooc-xfs: seed $$s has no timing result"; exit 1; }; \
	  grep -q "Program finished normally" $(XFS_OOC)/seed$$s.log \
	  || { echo "ooc-xfs: seed $$s did not finish routing"; exit 1; }; \
	  grep "Max frequency for clock" $(XFS_OOC)/seed$$s.log | tail -1; done
	for s in $(XFS_SEEDS); do grep "Max frequency for clock" $(XFS_OOC)/seed$$s.log | tail -1; done | { ! grep -q FAIL; }

# The synthesized netlist of the unit against the same testbench, with yosys' ECP5 cell models, so
# that the hand-built carry cells are checked as the device will run them. The installed library
# has no MULT18X18D model and only the ports of DP16KD, so both come from tb/gate, and the library
# is compiled from a copy without its DP16KD.
$(XFS_BUILD)/gate/band_xform_stream.v: $(XFS_OOC)/band_xform_stream.json
	mkdir -p $(@D)
	$(YOSYS) -q -p "read_json $<; write_verilog -noattr $@.part"
	mv $@.part $@

$(XFS_BUILD)/gate/cells_sim.v: tools/drop_module.py
	mkdir -p $(@D)
	$(PYTHON) tools/drop_module.py $$(yosys-config --datdir)/ecp5/cells_sim.v DP16KD --out $@

$(XFS_BUILD)/gate/obj/Vband_xform_stream: $(XFS_BUILD)/gate/band_xform_stream.v $(XFS_BUILD)/gate/cells_sim.v \
  tb/unit/xfs/xfs_tb.cpp tb/gate/MULT18X18D.v tb/gate/DP16KD.v $(MODEL_LIB) tb/unit/xfs/xfs.mk
	rm -rf $(@D) && mkdir -p $(@D)
	cells=$$(yosys-config --datdir)/ecp5 && test -f $$cells/cells_sim.v && \
	$(VERILATOR) --cc --exe --build -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module band_xform_stream \
	  -Mdir $(@D) -CFLAGS "-O1 -std=c++17 -I$(abspath model/include)" -LDFLAGS "$(abspath $(MODEL_LIB))" \
	  -I$$cells $(XFS_BUILD)/gate/cells_sim.v tb/gate/MULT18X18D.v tb/gate/DP16KD.v $< $(abspath tb/unit/xfs/xfs_tb.cpp) \
	  > $(@D).log 2>&1 || { tail -30 $(@D).log; exit 1; }

test-xfs-gate: $(XFS_BUILD)/gate/obj/Vband_xform_stream ## the unit's synthesized netlist against the model, outside CI
	timeout 3600 $< --band 0 --seed 5 --blocks 2 --reset-block 0
	timeout 3600 $< --band 1 --seed 6 --blocks 2 --tc 0 --reshuffle --reset-block 100

# The hold until 16m + T_V_EARLIEST, planted away in a copy: every set counts as due as it enters.
# At T_C = 0 the unit then delivers early, and the run must stop on the earliest bound.
$(XFS_BUILD)/hold-planted/band_xform_stream.sv: rtl/xfs/band_xform_stream.sv tb/unit/xfs/xfs.mk
	mkdir -p $(@D)
	sed 's/^    due <= block_due(due_block, .*);$$/    due <= 1'"'"'b1;/' $< > $@.part
	! cmp -s $< $@.part
	mv $@.part $@

$(XFS_BUILD)/hold-planted/obj/Vband_xform_stream: $(XFS_RTL) $(XFS_BUILD)/hold-planted/band_xform_stream.sv \
  tb/unit/xfs/xfs_tb.cpp $(MODEL_LIB)
	rm -rf $(@D) && mkdir -p $(@D)
	$(VERILATOR) $(XFS_VERILATOR_FLAGS) --top-module band_xform_stream -Mdir $(@D) \
	  -LDFLAGS "$(abspath $(MODEL_LIB))" $(subst rtl/xfs/band_xform_stream.sv,$(XFS_BUILD)/hold-planted/band_xform_stream.sv,$(XFS_RTL)) \
	  $(abspath tb/unit/xfs/xfs_tb.cpp) > $(@D).log 2>&1 || { cat $(@D).log; exit 1; }

.PHONY: test-xfs-hold-planted
test-xfs-hold-planted: $(XFS_BUILD)/hold-planted/obj/Vband_xform_stream
	rc=0; timeout 900 $< --band 0 --seed 3 --tc 0 --blocks 6 > $(XFS_BUILD)/hold-planted.log || rc=$$?; \
	  tail -2 $(XFS_BUILD)/hold-planted.log; \
	  test $$rc = 1 && grep -q "outside 16m + T_V_EARLIEST" $(XFS_BUILD)/hold-planted.log

# The output queue with its take blind to the hold, in a copy. The run with sets held for their
# due step must fail.
$(XFS_BUILD)/output-planted/xfs_output.sv: rtl/xfs/xfs_output.sv tb/unit/xfs/xfs.mk
	mkdir -p $(@D)
	sed 's/assign take = !more && ready;/assign take = !more \&\& queued;/' $< > $@.part
	! cmp -s $< $@.part
	mv $@.part $@

$(XFS_BUILD)/output-planted/obj/Vxfs_output: $(XFS_BUILD)/output-planted/xfs_output.sv tb/unit/xfs/output_tb.cpp
	rm -rf $(@D) && mkdir -p $(@D)
	$(VERILATOR) $(XFS_VERILATOR_FLAGS) --top-module xfs_output -Mdir $(@D) \
	  rtl/das_pkg.sv rtl/xfs/xfs_pkg.sv $< $(abspath tb/unit/xfs/output_tb.cpp) > $(@D).log 2>&1 || { cat $(@D).log; exit 1; }

.PHONY: test-xfs-output-planted
test-xfs-output-planted: $(XFS_BUILD)/output-planted/obj/Vxfs_output
	rc=0; timeout 900 $< --seed 3 --frames 3000 --hold --queue-limit 6 > $(XFS_BUILD)/output-planted.log || rc=$$?; \
	  tail -1 $(XFS_BUILD)/output-planted.log; \
	  test $$rc = 1 && grep -q "before it was due" $(XFS_BUILD)/output-planted.log
