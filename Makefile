# Build, test and implementation targets of the downlink image. Every target runs from the
# repository root and writes only below build/.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
PYTHON ?= /usr/bin/python3
YOSYS ?= yosys
NEXTPNR ?= nextpnr-ecp5
ECPPACK ?= ecppack
VERILATOR ?= verilator
JOBS ?= 8

ECP5_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
DEVICE_FLAGS := --85k --package CABGA756 --speed 8
# committed seed of the release place and route
SEED ?= 1
SEEDS ?= 1 2 3 4

RTL_SOURCES := $(shell cat rtl/sources.f)
SIM_PRIMITIVES := $(wildcard sim/ecp5/*.sv)
GENERATED := $(wildcard rtl/gen/*)

.PHONY: FORCE all ci test-timing-report placed-paths fit lint lint-verilator lint-slang synth pack pnr pnr-seeds bitstream release floorplan \
        check-lpf check-generated check-schedule check-schedule-full check-schedule-planted check-reset-tree check-reset-tree-planted tree-check-planted mutate mutants-draw units help

all: synth

help:
	@echo "ci          lint, model and unit tests, short top-level test, synthesis, pack, checks, mutants"
	@echo "release     full place and route on four seeds, bitstream, long tests, coverage"
	@grep -hE '^[a-z-]+:.*## ' $(MAKEFILE_LIST) | sed 's/:.*## /\t/' | sort

# lint
lint: lint-verilator lint-slang ## Verilator and slang lint of the whole design

lint-verilator:
	mkdir -p $(BUILD)/lint
	$(VERILATOR) --lint-only -Wall --timing -Wno-UNUSEDPARAM flow/verilator.vlt \
	  $(SIM_PRIMITIVES) $(RTL_SOURCES) --top-module das_top 2>&1 | tee $(BUILD)/lint/verilator.log

lint-slang:
	mkdir -p $(BUILD)/lint
	$(YOSYS) -q -l $(BUILD)/lint/slang.log -p "read_slang -v $(ECP5_CELLS) --top das_top $(RTL_SOURCES); hierarchy -check -top das_top"

# Stages are redone when the content of their inputs changes, not their dates, because the
# checkout can be laid anew while build/ is kept.
define content_stamp
	mkdir -p $(@D)
	cat $(filter-out FORCE,$^) | sha256sum > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new
endef

$(BUILD)/synth/inputs.sha: $(RTL_SOURCES) $(GENERATED) flow/synth.tcl tools/open_carry_pins.py rtl/sources.f FORCE
	$(content_stamp)

$(BUILD)/synth/das_top.json: $(BUILD)/synth/inputs.sha
	mkdir -p $(@D)
	SOURCES="$(RTL_SOURCES)" OUT=$(@D) $(YOSYS) -l $(@D)/yosys.log -c flow/synth.tcl > /dev/null
	$(PYTHON) tools/open_carry_pins.py $@
	$(PYTHON) tools/utilization.py $(@D)/stat.json > $(@D)/utilization.md

synth: $(BUILD)/synth/das_top.json ## synthesize das_top with synth_ecp5

check-reset-tree: $(BUILD)/synth/das_top.json ## every core unit has reset and grid copies of its own in the netlist
	$(PYTHON) tools/check_reset_tree.py $<

# band 1's transform reset copy merged into band 0's must fail the check
check-reset-tree-planted: $(BUILD)/synth/das_top.json
	! $(PYTHON) tools/check_reset_tree.py --plant-merge $<

# The tree check of das_core runs in every Verilator simulation. A copy of das_core whose
# channelizers miss the datapath restart must stop the core_reset case on it.
TREE_PLANTED := $(BUILD)/tree-planted

tree-check-planted:
	mkdir -p $(TREE_PLANTED)
	sed 's/chan_reset (.clk, .d(branch_restart\[b\])/chan_reset (.clk, .d(branch_rst[b])/' \
	  rtl/core/das_core.sv > $(TREE_PLANTED)/das_core.sv
	! cmp -s rtl/core/das_core.sv $(TREE_PLANTED)/das_core.sv
	! $(MAKE) test-short TB_BUILD=$(TREE_PLANTED)/tb TB_JOBS=1 \
	  TB_RTL_SOURCES="$(subst rtl/core/das_core.sv,$(TREE_PLANTED)/das_core.sv,$(RTL_SOURCES))" \
	  TB_SHORT_CASES=tests/cases/top/short/core_reset.scn > $(TREE_PLANTED)/run.log 2>&1
	grep -rq "a datapath restart is off its grid step" $(TREE_PLANTED)/tb/short $(TREE_PLANTED)/run.log

# the port list does not depend on the LPF, so a copy of the tree may check against another netlist
NETLIST ?= $(BUILD)/synth/das_top.json

check-lpf: $(NETLIST) ## every top-level port has its pin and IO_TYPE
	$(PYTHON) tools/check_lpf.py constr/das.lpf $(NETLIST)

pack: $(BUILD)/synth/das_top.json check-lpf ## pack the netlist against the real LPF
	mkdir -p $(BUILD)/pack
	$(NEXTPNR) $(DEVICE_FLAGS) --json $< --lpf constr/das.lpf --pack-only \
	  --log $(BUILD)/pack/nextpnr.log > /dev/null

fit: pack ## the packed design needs no more of any resource than the device has
	$(PYTHON) tools/check_fit.py $(BUILD)/pack/nextpnr.log

# full-size place and route, one folder per seed, with the placement settings in the stamp
PNR_FLAGS := --placer static --pre-place flow/floorplan.py --no-tmdriv

# router2 looks for each connection in the box of its net widened by this many tiles on every
# side, 3 by default. A margin of 16 left 10 to 20 % fewer overused wires at the same iteration
# (runs/pnr-full-8.md). nextpnr has no option for it, so the placement is written out and routed
# again with the setting in the design's own settings.
#
# The alternate weights alone resolved the shared wires slowly (3,226 left at iteration 200).
# With router2/currCongWeightMult at 1 they fell to about 850 within 40 iterations and then rose
# again, while the wire in use kept growing as the history cost pushed nets onto longer detours.
# With no history cost it fell without rising again but held at a few hundred (runs/pnr-full-9.md).
# A history weight of 0.01 let the last ones go and routed the image (runs/pnr-full-10.md).
ROUTE_SETTINGS := router=router2 router2/bbMargin/x=16 router2/bbMargin/y=16 \
                  router2/currCongWeightMult=1.0 router2/histCongWeight=0.01

$(BUILD)/pnr/inputs.sha: $(BUILD)/synth/das_top.json constr/das.lpf flow/floorplan.py FORCE
	mkdir -p $(@D)
	{ cat $(filter-out FORCE,$^); echo "$(PNR_FLAGS)"; } | sha256sum > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(BUILD)/pnr/route.sha: tools/route_settings.py flow/route_clocks.py FORCE
	mkdir -p $(@D)
	{ cat $(filter-out FORCE,$^); echo "$(ROUTE_SETTINGS)"; } | sha256sum > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

# The placer is deterministic for one seed and netlist, so make floorplan draws the placement
# that make pnr routes.
.PRECIOUS: $(BUILD)/pnr/seed%/placed.json
$(BUILD)/pnr/seed%/placed.json: $(BUILD)/pnr/inputs.sha
	mkdir -p $(@D)
	$(NEXTPNR) $(DEVICE_FLAGS) --json $(BUILD)/synth/das_top.json --lpf constr/das.lpf \
	  $(PNR_FLAGS) --seed $* --no-route --write $@.part \
	  --placed-svg $(@D)/placed.svg --report $(@D)/placed.report.json --log $(@D)/place.log > /dev/null
	mv $@.part $@

# Router2 with its alternate weights and the two changes above, because router1 still had 220,000
# overused wires after 52 minutes on this image and the default weights rise again after about
# ten iterations. Placement
# and routing are not timing-driven, because the image fails on congestion first, and the
# timing-driven placement costs 4.7 % more wire and half as much overuse again
# (runs/pnr-full-5.md). Timing is still analysed and reported, and a failing clock still fails
# the target. The option goes once the image routes.
#
# The routing run reads the LPF again, but its clock constraints then miss the global nets, which
# flow/route_clocks.py constrains before routing.
#
# nextpnr still writes the routed design and its report when a clock fails, so the summary is
# made either way, and the configuration keeps its .part name until every clock passes.
$(BUILD)/pnr/seed%/das_top.config: $(BUILD)/pnr/seed%/placed.json $(BUILD)/pnr/route.sha
	$(PYTHON) tools/route_settings.py $< $(@D)/route.json $(ROUTE_SETTINGS)
	status=0; \
	$(NEXTPNR) $(DEVICE_FLAGS) --json $(@D)/route.json --lpf constr/das.lpf --no-pack --no-place --no-tmdriv \
	  --router router2 --router2-alt-weights --seed $* --pre-route flow/route_clocks.py \
	  --textcfg $@.part --report $(@D)/report.json --detailed-timing-report \
	  --write $(@D)/routed.json --log $(@D)/nextpnr.log || status=$$?; \
	$(PYTHON) tools/timing_report.py $(@D)/report.json $(@D)/nextpnr.log constr/das.lpf > $(@D)/summary.md || status=1; \
	test $$status -eq 0
	mv $@.part $@

pnr: $(BUILD)/pnr/seed$(SEED)/das_top.config ## place and route on the committed seed

pnr-seeds: $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s)/das_top.config) ## four seeds, run with -j4

floorplan: $(BUILD)/pnr/seed$(SEED)/placed.json ## picture of the placement by unit, runs/pnr-floorplan.png
	$(PYTHON) tools/floorplan_png.py $< flow/floorplan.py runs/pnr-floorplan.png 4
	$(PYTHON) tools/wire_length.py $< 3 | tee $(BUILD)/pnr/seed$(SEED)/wire_length.md

$(BUILD)/pnr/seed%/das_top.bit: $(BUILD)/pnr/seed%/das_top.config
	$(ECPPACK) --compress $< --bit $@

bitstream: $(BUILD)/pnr/seed$(SEED)/das_top.bit ## pack the bitstream of the committed seed

placed-paths: $(BUILD)/pnr/seed$(SEED)/placed.json ## longest core clock paths of the placement, estimated
	$(PYTHON) tools/placed_paths.py $< --paths 20 | tee $(BUILD)/pnr/seed$(SEED)/placed_paths.txt

# The summary must refuse a log whose clocks were timed at another frequency than the LPF gives.
test-timing-report: ## the place-and-route summary checks every clock target against the LPF
	$(PYTHON) tools/timing_report.py tests/cases/timing_report/report.json \
	  tests/cases/timing_report/lpf_targets.log constr/das.lpf > /dev/null
	! $(PYTHON) tools/timing_report.py tests/cases/timing_report/report.json \
	  tests/cases/timing_report/default_target.log constr/das.lpf > /dev/null 2>&1

FORCE:

check-generated: ## generators reproduce the committed tables
	$(PYTHON) tools/check_generated.py

check-schedule: ## every placement of every band plan has a history read schedule of the transform area plan
	$(PYTHON) gen/schedgen.py

check-schedule-full: ## the same with the relaxed rules counted and a sample of failures searched again
	$(PYTHON) gen/schedgen.py --full

# an edge count planted in the tables must be caught by the direct search (exit status 2)
check-schedule-planted:
	status=0; $(PYTHON) gen/schedgen.py --plant edge-count || status=$$?; test $$status -eq 2

include model/model.mk
include analysis/analysis.mk
include formal/model.mk
include tb/top/top.mk
include tb/top/second.mk
include tb/unit/chan/chan.mk
include tb/unit/reasm/reasm.mk
include tb/unit/framer/framer.mk
include tb/unit/alloc/alloc.mk
include tb/unit/timing/timing.mk
include tb/unit/io/io.mk
include tb/unit/xfs/xfs.mk
include tb/unit/host/host.mk
include tb/models/models.mk
include rtl/monitor/monitor.mk
include tb/unit/monitor/monitor.mk
include tb/unit/snapshot/snapshot.mk
include tb/fourstate/fourstate.mk
include tb/gate/gate.mk
include tb/coverage/coverage.mk
include rtl/snapshot/snapshot.mk
include tb/snapshot_long/snapshot_long.mk
include tools/mutate.mk

UNITS := test-chan test-xfs test-reasm test-framer test-alloc test-alloc-planted test-alloc-core test-timing test-io \
         test-host test-hyperram-model test-monitor test-snapshot

units: ## every unit testbench
	$(MAKE) $(UNITS)

ci: ## the CI checks, with one verdict each (tools/run_checks.sh)
	UNITS="$(UNITS)" BUILD=$(BUILD) tools/run_checks.sh
