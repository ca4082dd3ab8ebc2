# Smoke run of the synthesized das_top netlist with yosys' installed ECP5 cell models

BUILD ?= build
YOSYS ?= yosys
VERILATOR ?= verilator
RTL_SOURCES ?= $(shell cat rtl/sources.f)
SIM_PRIMITIVES ?= $(wildcard sim/ecp5/*.sv)
GATE_BUILD := $(BUILD)/release/gate
GATE_JOBS ?= 3
GATE_TIMEOUT ?= 7200

.PHONY: gate-smoke gate-smoke-planted gate-netlist gate-top

# the project's synthesis script, run into its own folder, with the carry inputs opened as for
# place and route, so that the run simulates the netlist that nextpnr places
$(GATE_BUILD)/das_top.json: $(RTL_SOURCES) $(wildcard rtl/gen/*) flow/synth.tcl tools/open_carry_pins.py
	mkdir -p $(@D)
	SOURCES="$(RTL_SOURCES)" OUT=$(@D) $(YOSYS) -l $(@D)/yosys.log -c flow/synth.tcl > /dev/null
	$(PYTHON) tools/open_carry_pins.py $@

$(GATE_BUILD)/das_top_netlist.v: $(GATE_BUILD)/das_top.json
	$(YOSYS) -q -p "read_json $<; write_verilog -noattr $@.part"
	mv $@.part $@

gate-netlist: $(GATE_BUILD)/das_top_netlist.v

# The installed ECP5 library has no MULT18X18D model and only the ports of DP16KD, so tb/gate
# carries both, and the library is compiled from a copy without its DP16KD. The generic simcells
# supply the tristate buffers of the HyperRAM and QSPI data pins.
$(GATE_BUILD)/cells_sim.v: tools/drop_module.py
	mkdir -p $(@D)
	$(PYTHON) tools/drop_module.py $$(yosys-config --datdir)/ecp5/cells_sim.v DP16KD --out $@

# The top-level testbench on the netlist. Its top is tb/top/tb_top.sv with the netlist's names:
# the netlist das_top has no parameters, and yosys keeps the frame timer's probe under its
# flattened name. +flip_port2 inverts pair 0 of port 2 as the harness receives it.
GATE_TB := $(GATE_BUILD)/top
GATE_CASES ?= tests/cases/top/short/odd_k.scn

$(GATE_TB)/tb_top.sv: tb/top/tb_top.sv tb/gate/gate.mk
	mkdir -p $(@D)
	sed -e 's/das_top #(.PPS_SECOND(PPS_SECOND)) dut/das_top dut/' \
	  -e 's/dut\.core\.timer\.start_now/dut.\\core.timer.start_now /' \
	  -e 's/^  assign link_d = {link3_d, link2_d, link1_d, link0_d};/  logic flip_port2;\n  initial flip_port2 = $$test$$plusargs("flip_port2");\n  assign link_d = {link3_d, link2_d ^ {3'"'"'b000, flip_port2}, link1_d, link0_d};/' \
	  $< > $@.part
	test $$(grep -c 'das_top dut\|core.timer.start_now \|flip_port2;' $@.part) -eq 3
	mv $@.part $@

$(GATE_TB)/Vtb_top: $(GATE_BUILD)/das_top_netlist.v $(GATE_BUILD)/cells_sim.v $(GATE_TB)/tb_top.sv $(SIM_PRIMITIVES) \
  tb/gate/MULT18X18D.v tb/gate/DP16KD.v $(TB_DEVICES) tb/top/harness.cpp $(TB_COMMON) $(TB_HEADERS) $(MODEL_LIB)
	datdir=$$(yosys-config --datdir) && cells=$$datdir/ecp5 && test -f $$cells/cells_sim.v && \
	$(VERILATOR) --cc --exe --build --timing -j $(GATE_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  --x-assign unique --x-initial unique -O1 --top-module tb_top +define+NETLIST --Mdir $(@D) \
	  -CFLAGS "-std=c++17 -O1 -I$(CURDIR)/tb/top -I$(CURDIR)/model/include -I$(CURDIR)/$(MODEL_GEN)" \
	  -LDFLAGS "$(CURDIR)/$(MODEL_LIB)" -I$$cells $(GATE_BUILD)/cells_sim.v $$datdir/simcells.v \
	  tb/gate/MULT18X18D.v tb/gate/DP16KD.v $(SIM_PRIMITIVES) $< $(TB_DEVICES) $(GATE_TB)/tb_top.sv \
	  $(CURDIR)/tb/top/harness.cpp $(addprefix $(CURDIR)/,$(TB_COMMON)) > $(GATE_TB)/build.log 2>&1 \
	  || { tail -40 $(GATE_TB)/build.log; exit 1; }

gate-top: $(GATE_TB)/Vtb_top

# Every link frame of the scenario is compared with the bit-exact model, as in make test-short.
gate-smoke: $(GATE_TB)/Vtb_top ## the top-level smoke scenario with a plan on the synthesized netlist
	$< --jobs 1 --timeout $(GATE_TIMEOUT) --log $(GATE_BUILD)/log $(GATE_CASES)

# The same scenario with pair 0 of port 2 inverted as received must fail its link checks.
gate-smoke-planted: $(GATE_TB)/Vtb_top ## a corrupted port must fail the netlist smoke run
	code=0; $< --jobs 1 --timeout $(GATE_TIMEOUT) --log $(GATE_BUILD)/planted $(GATE_CASES) +flip_port2 || code=$$?; \
	log=$(GATE_BUILD)/planted/$$(basename $(GATE_CASES) .scn).log; \
	grep "FAIL" $$log | head -5; \
	test $$code -eq 1 && grep -q "FAIL .*port 2\|FAIL link frame" $$log
	@echo "corrupted port caught"
