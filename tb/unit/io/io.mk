# Unit tests of the top-level I/O
.PHONY: test-io

test-io: ## LPF check tests, link serializer and ADC capture
	OUT=$(CURDIR)/$(BUILD)/io/unit sh tb/unit/io/run_tests.sh

.PHONY: test-io-gap test-io-border test-io-target

test-io-gap: ## ADC capture alone: clock gaps of 1 to 5 periods, returns two eighths off (in test-io)
	OUT=$(CURDIR)/$(BUILD)/io/gap sh tb/unit/io/gap_cases.sh

test-io-border: ## ADC capture alone: return on a border two eighths off, drift, board reset (in test-io)
	OUT=$(CURDIR)/$(BUILD)/io/gap sh tb/unit/io/gap_cases.sh border

test-io-target: ## ADC capture alone: targets written during the slip decision, before the band starts and while it runs (in test-io)
	OUT=$(CURDIR)/$(BUILD)/io/gap sh tb/unit/io/gap_cases.sh target

.PHONY: test-io-planted

test-io-planted: ## planted faults in copies of the I/O units, each must fail its testbench
	OUT=$(CURDIR)/$(BUILD)/io/planted sh tb/unit/io/planted.sh

# ADC clock loss and relock at the top level, over the board phases that the target phase
# written by the host programme allows (tools/relock_cases.py writes the cases)
.PHONY: test-relock test-relock-planted

TB_RELOCK_CASES := $(sort $(wildcard tests/cases/top/relock/*.scn))

test-relock: $(TB_SELF) $(TB_TOP) ## relock sweep over board phases with drift, outside CI
	$(TB_TOP) --jobs $(TB_JOBS) --timeout $(TB_SHORT_TIMEOUT) --log $(TB_BUILD)/relock $(TB_RELOCK_CASES)

# Copies of the capture unit with a planted fault, each run on the CI relock case: a band that
# stays valid after its clock stops (no heartbeat, fill or phase jump check) must fail the
# comparison of its slots,
# and a band that starts in cycle 16 must fail the rejoin check. A third copy reloads the stored
# phase from the target at every core reset and must fail the capture delay check of the board
# reset after drift.
RELOCK_PLANTED := $(BUILD)/relock-planted

test-relock-planted: ## planted capture faults that the relock checks must catch, outside CI
	mkdir -p $(RELOCK_PLANTED)/unmuted/rtl $(RELOCK_PLANTED)/offgrid/rtl $(RELOCK_PLANTED)/reload/rtl
	sed 's/if (stall_count >= 3'"'"'d2 || jump_count == '"'"'1 ||/if (/; s/^              fill_bad) begin/              1'"'"'b0) begin/' \
	  rtl/io/adc_capture.sv > $(RELOCK_PLANTED)/unmuted/rtl/adc_capture.sv
	! cmp -s rtl/io/adc_capture.sv $(RELOCK_PLANTED)/unmuted/rtl/adc_capture.sv
	sed 's/frame_restart = grid.cycle == 5'"'"'d28;/frame_restart = grid.cycle == 5'"'"'d12;/; s/frame_start = grid.cycle == 5'"'"'d31;/frame_start = grid.cycle == 5'"'"'d15;/' \
	  rtl/io/adc_capture.sv > $(RELOCK_PLANTED)/offgrid/rtl/adc_capture.sv
	! cmp -s rtl/io/adc_capture.sv $(RELOCK_PLANTED)/offgrid/rtl/adc_capture.sv
	sed 's/^    if (target_new) begin$$/    if (core_rst || target_new) begin/' \
	  rtl/io/adc_capture.sv > $(RELOCK_PLANTED)/reload/rtl/adc_capture.sv
	! cmp -s rtl/io/adc_capture.sv $(RELOCK_PLANTED)/reload/rtl/adc_capture.sv
	for fault in unmuted offgrid reload; do \
	  scenario=adc_relock; test $$fault != reload || scenario=board_reset_drift; \
	  $(MAKE) tb-top TB_BUILD=$(RELOCK_PLANTED)/$$fault \
	    TB_RTL_SOURCES="$(patsubst rtl/io/adc_capture.sv,$(RELOCK_PLANTED)/$$fault/rtl/adc_capture.sv,$(TB_RTL_SOURCES))" || exit 1; \
	  code=0; $(RELOCK_PLANTED)/$$fault/top/Vtb_top --jobs 1 --timeout $(TB_SHORT_TIMEOUT) \
	    --log $(RELOCK_PLANTED)/$$fault/log tests/cases/top/short/$$scenario.scn || code=$$?; \
	  test $$code -eq 1 || { echo "$$fault: exit $$code, not a check failure"; exit 1; }; \
	done
	grep -q "FAIL lost band slots" $(RELOCK_PLANTED)/unmuted/log/adc_relock.log
	grep -q "FAIL rejoin: band 0 valid again in cycle 16" $(RELOCK_PLANTED)/offgrid/log/adc_relock.log
	grep -q "FAIL capture delay: band 0" $(RELOCK_PLANTED)/reload/log/board_reset_drift.log
	@echo "planted capture faults caught: muted slots, rejoin cycle and delay after a board reset"
