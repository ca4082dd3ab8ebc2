# Top-level testbench: Verilator build of das_top with the ECP5 primitive models and the C++ harness

TB_BUILD ?= $(BUILD)/tb
TB_CXX ?= g++
TB_CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
TB_JOBS ?= 3
TB_RTL_SOURCES ?= $(RTL_SOURCES)
TB_PRIMITIVES ?= $(SIM_PRIMITIVES)
# C++ behind a stand-in unit, linked into the harness
TB_EXTRA_CXX ?=
# top-level parameters of a build (-G options), for example a short PPS second
TB_PARAMETERS ?=
TB_SHORT_TIMEOUT ?= 480
TB_LONG_TIMEOUT ?= 7200

TB_COMMON := tb/top/link.cpp tb/top/adc.cpp tb/top/scenario.cpp tb/top/replay.cpp tb/top/host.cpp tb/top/registers.cpp \
  tb/top/units.cpp
# device models on the board's pins
TB_DEVICES := tb/models/hyperram_model.sv
TB_HEADERS := $(wildcard tb/top/*.h)
TB_SELF := $(TB_BUILD)/selftest
TB_TOP := $(TB_BUILD)/top/Vtb_top
TB_SHORT_CASES := $(sort $(wildcard tests/cases/top/short/*.scn))
TB_LONG_CASES := $(sort $(wildcard tests/cases/top/long/*.scn)) $(sort $(wildcard tests/cases/protocol/*.txt))

.PHONY: test-tb-self test-short test-long tb-top test-tb-planted test-tb-planted-plan test-tb-planted-units \
        test-clock-stop test-snapshot-switch

$(TB_SELF): tb/top/selftest.cpp $(TB_COMMON) $(TB_HEADERS) $(MODEL_LIB)
	@mkdir -p $(@D)
	$(TB_CXX) $(TB_CXXFLAGS) -Itb/top $(MODEL_INCLUDES) tb/top/selftest.cpp \
	  $(filter-out tb/top/host.cpp tb/top/registers.cpp tb/top/units.cpp,$(TB_COMMON)) $(MODEL_LIB) -o $@

test-tb-self: $(TB_SELF) ## the testbench's own models against each other, without the design
	$(TB_SELF)

# The harness links the bit-exact model, so the model library is built first.
$(TB_BUILD)/top/inputs.sha: tb/top/top.mk tb/top/tb_top.sv tb/top/harness.cpp $(TB_COMMON) $(TB_HEADERS) $(TB_DEVICES) \
    $(TB_RTL_SOURCES) $(TB_PRIMITIVES) $(GENERATED) $(MODEL_LIB) FORCE
	mkdir -p $(@D)
	{ cat $(filter-out FORCE,$^); echo "$(TB_PARAMETERS)"; } | sha256sum > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

# The generated C++ is compiled with -O1: gcc 12 at -O2 takes over five minutes on some of the
# larger generated files, and -O1 runs the simulation nearly as fast.
$(TB_TOP): $(TB_BUILD)/top/inputs.sha
	$(VERILATOR) --cc --exe --build --timing -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique -O3 --top-module tb_top $(TB_PARAMETERS) --Mdir $(TB_BUILD)/top \
	  -CFLAGS "-std=c++17 -O1 -I$(CURDIR)/tb/top -I$(CURDIR)/model/include -I$(CURDIR)/$(MODEL_GEN)" \
	  -LDFLAGS "$(CURDIR)/$(MODEL_LIB)" flow/verilator.vlt \
	  $(TB_PRIMITIVES) $(TB_RTL_SOURCES) $(TB_DEVICES) tb/top/tb_top.sv \
	  $(CURDIR)/tb/top/harness.cpp $(addprefix $(CURDIR)/,$(TB_COMMON) $(TB_EXTRA_CXX)) > $(TB_BUILD)/top/build.log 2>&1 \
	  || { tail -40 $(TB_BUILD)/top/build.log; exit 1; }

tb-top: $(TB_TOP)

test-short: $(TB_SELF) $(TB_TOP) ## self-checking top-level test for CI
	$(TB_TOP) --selftest $(TB_SELF) --jobs $(TB_JOBS) --timeout $(TB_SHORT_TIMEOUT) \
	  --log $(TB_BUILD)/short $(TB_SHORT_CASES)

test-long: $(TB_SELF) $(TB_TOP) ## long form of the top-level test, outside CI
	$(TB_TOP) --selftest $(TB_SELF) --jobs $(TB_JOBS) --timeout $(TB_LONG_TIMEOUT) \
	  --log $(TB_BUILD)/long $(TB_SHORT_CASES) $(TB_LONG_CASES)

# Short scenarios that also run alone: host reads and a commit while the core clock is stopped,
# and a capture ended by a plan switch that changes its sub-band
TB_CLOCK_STOP_CASES := $(addprefix tests/cases/top/short/,board_reset_reads.scn board_reset_commit.scn pll_loss_traffic.scn)

test-clock-stop: $(TB_TOP) ## reads and a commit in a board reset and in a PLL A loss
	$(TB_TOP) --jobs $(TB_JOBS) --timeout $(TB_SHORT_TIMEOUT) --log $(TB_BUILD)/clock-stop $(TB_CLOCK_STOP_CASES)

test-snapshot-switch: $(TB_TOP) ## a capture ended by a switch that changes its sub-band in the same port
	$(TB_TOP) --jobs 1 --timeout $(TB_SHORT_TIMEOUT) --log $(TB_BUILD)/snapshot-switch \
	  tests/cases/top/short/snapshot_switch.scn

.PHONY: test-reset-drift

test-reset-drift: $(TB_TOP) ## both ADCs drift two eighths, then a board reset (in test-short)
	$(TB_TOP) --jobs 1 --timeout $(TB_SHORT_TIMEOUT) --log $(TB_BUILD)/reset-drift \
	  tests/cases/top/short/board_reset_drift.scn

# A copy of the framer that flips bit 8 of slot 5 in every frame. The scenario must fail on it.
TB_PLANTED := $(TB_BUILD)/planted
TB_PLANTED_FRAMER := $(TB_PLANTED)/rtl/framer.sv

test-tb-planted: $(TB_SELF) ## a planted slot bit error in a copy of the framer must be caught
	mkdir -p $(TB_PLANTED)/rtl
	python3 tb/top/plant.py rtl/framer/framer.sv $(TB_PLANTED_FRAMER) "window_second <= shown ? read_value : '0;" \
	  "window_second <= (shown ? read_value : '0) ^ (read_slot == 4'd5 ? 30'h100 : 30'h0);"
	! cmp -s rtl/framer/framer.sv $(TB_PLANTED_FRAMER)
	$(MAKE) tb-top TB_BUILD=$(TB_PLANTED) \
	  TB_RTL_SOURCES="$(patsubst rtl/framer/framer.sv,$(TB_PLANTED_FRAMER),$(TB_RTL_SOURCES))"
	code=0; $(TB_PLANTED)/top/Vtb_top --jobs 1 --timeout $(TB_SHORT_TIMEOUT) --log $(TB_PLANTED)/log \
	  tests/cases/top/short/even_k_port.scn || code=$$?; \
	grep -q "FAIL link frame" $(TB_PLANTED)/log/even_k_port.log && test $$code -eq 1
	@echo "planted framer fault caught"

# Faults planted in copies of the RTL, one build each. Each row of the table names the checks
# that must all fail on its scenario: tb/top/planted_plan.tsv for the allocator and the framer,
# tb/top/planted_units.tsv for the snapshot unit, the HyperRAM controller and the band monitor.
TB_PLANTED_TABLE ?= tb/top/planted_plan.tsv
TB_PLANTED_PLAN ?= $(TB_BUILD)/planted-plan
# names of the rows to run, all when empty
TB_PLANTS ?=

test-tb-planted-plan: $(TB_SELF) ## faults planted in the plan switch must each fail their check
	@mkdir -p $(TB_PLANTED_PLAN)
	@caught=0; missed=0; \
	while IFS='	' read -r name file old new scenario kind; do \
	  case "$$name" in ''|\#*) continue;; esac; \
	  if [ -n "$(TB_PLANTS)" ] && ! echo " $(TB_PLANTS) " | grep -q " $$name "; then continue; fi; \
	  dir=$(TB_PLANTED_PLAN)/$$name; mkdir -p $$dir/rtl; \
	  copy=$$dir/rtl/$$(basename $$file); \
	  python3 tb/top/plant.py $$file $$copy "$$old" "$$new" || exit 1; \
	  sources=$$(echo "$(TB_RTL_SOURCES)" | tr ' ' '\n' | sed "s#^$$file\$$#$$copy#" | tr '\n' ' '); \
	  $(MAKE) --no-print-directory tb-top TB_BUILD=$$dir TB_RTL_SOURCES="$$sources" < /dev/null > $$dir/build.txt 2>&1 \
	    || { echo "FAIL $$name: build"; missed=$$((missed + 1)); continue; }; \
	  $$dir/top/Vtb_top --jobs 1 --timeout $(TB_SHORT_TIMEOUT) --log $$dir/log $$scenario < /dev/null > $$dir/run.txt 2>&1 || true; \
	  log=$$dir/log/$$(basename $$scenario | sed 's/\.[a-z]*$$//').log; \
	  seen=1; for check in $$(echo "$$kind" | tr ', ' '\n_'); do \
	    check=$$(echo "$$check" | tr _ ' '); \
	    grep -q "FAIL $$check:" $$log || { echo "FAIL $$name missed, no $$check failure in $$log"; seen=0; }; \
	  done; \
	  if [ $$seen -eq 1 ]; then echo "PASS $$name caught by $$kind"; caught=$$((caught + 1)); \
	  else missed=$$((missed + 1)); fi; \
	done < $(TB_PLANTED_TABLE); \
	echo "$$caught passed, $$missed failed"; test $$missed -eq 0

test-tb-planted-units: ## faults planted in the snapshot unit, the HyperRAM controller and the band monitor
	$(MAKE) --no-print-directory test-tb-planted-plan TB_PLANTED_TABLE=tb/top/planted_units.tsv \
	  TB_PLANTED_PLAN=$(TB_BUILD)/planted-units
