# Snapshot unit test with the HyperRAM model, the overflow run at a slow HyperRAM clock, and the
# test on a copy of the unit with a planted fault
SNAPSHOT_BUILD := $(BUILD)/unit/snapshot
SNAPSHOT_TB := tb/unit/snapshot/tb_snapshot.sv
SNAPSHOT_UNIT_RTL ?= rtl/das_pkg.sv rtl/io/reset_sync.sv rtl/io/sync_level.sv rtl/core/copy_reg.sv rtl/core/reg_port.sv \
  $(filter rtl/snapshot/%,$(RTL_SOURCES)) $(wildcard sim/ecp5/ODDRX1F.sv sim/ecp5/DELAYG.sv)
SNAPSHOT_TIMEOUT ?= 300

.PHONY: test-snapshot test-snapshot-planted

define snapshot_build
	rm -rf $(1) && mkdir -p $(1)
	test -n "$(filter rtl/snapshot/%,$(2))" || { echo "FAIL no snapshot RTL in rtl/sources.f"; exit 1; }
	$(VERILATOR) --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -j 3 --timescale 1ns/1ps \
	  --top-module tb_snapshot -Mdir $(1) -CFLAGS "-O2" \
	  $(2) $(HYPERRAM_MODEL) $(SNAPSHOT_TB) > $(1).log 2>&1 || { tail -40 $(1).log; exit 1; }
endef

$(SNAPSHOT_BUILD)/normal/Vtb_snapshot: $(SNAPSHOT_UNIT_RTL) $(HYPERRAM_MODEL) $(SNAPSHOT_TB) tb/unit/snapshot/snapshot.mk
	$(call snapshot_build,$(@D),$(SNAPSHOT_UNIT_RTL))

# The capture, overflow and switch-start runs all go, and the target fails if any does.
test-snapshot: $(SNAPSHOT_BUILD)/normal/Vtb_snapshot ## snapshot capture and HyperRAM controller against doc/snapshot.rst
	status=0; \
	timeout $(SNAPSHOT_TIMEOUT) $< > $(SNAPSHOT_BUILD)/capture.txt 2>&1 || status=1; \
	grep -E "^(FAIL|PASS|snapshot|hyperram_model)" $(SNAPSHOT_BUILD)/capture.txt | head -60; \
	grep -q "^PASS" $(SNAPSHOT_BUILD)/capture.txt || status=1; \
	timeout $(SNAPSHOT_TIMEOUT) $< +overflow +hr_half=7143 > $(SNAPSHOT_BUILD)/overflow.txt 2>&1 || status=1; \
	grep -E "^(FAIL|PASS|snapshot|hyperram_model)" $(SNAPSHOT_BUILD)/overflow.txt | head -20; \
	grep -q "^PASS" $(SNAPSHOT_BUILD)/overflow.txt || status=1; \
	timeout $(SNAPSHOT_TIMEOUT) $< +switch_starts > $(SNAPSHOT_BUILD)/switch.txt 2>&1 || status=1; \
	grep -E "^(FAIL|PASS|snapshot|hyperram_model)" $(SNAPSHOT_BUILD)/switch.txt | head -50; \
	grep -q "^PASS" $(SNAPSHOT_BUILD)/switch.txt || status=1; \
	test $$status -eq 0

# The planted fault lets a copy of the unit accept a 10-channel context, which the too-wide check
# must catch.
SNAPSHOT_PLANTED := $(SNAPSHOT_BUILD)/planted/snapshot_pkg.sv

test-snapshot-planted: $(SNAPSHOT_UNIT_RTL) $(HYPERRAM_MODEL) $(SNAPSHOT_TB) ## a planted fault must fail the snapshot test
	mkdir -p $(SNAPSHOT_BUILD)/planted
	sed 's/WIDTH_MAX = 9;/WIDTH_MAX = 10;/' rtl/snapshot/snapshot_pkg.sv > $(SNAPSHOT_PLANTED)
	! cmp -s rtl/snapshot/snapshot_pkg.sv $(SNAPSHOT_PLANTED)
	$(call snapshot_build,$(SNAPSHOT_BUILD)/planted/obj,$(subst rtl/snapshot/snapshot_pkg.sv,$(SNAPSHOT_PLANTED),$(SNAPSHOT_UNIT_RTL)))
	code=0; timeout $(SNAPSHOT_TIMEOUT) $(SNAPSHOT_BUILD)/planted/obj/Vtb_snapshot > $(SNAPSHOT_BUILD)/planted.txt 2>&1 || code=$$?; \
	grep "^FAIL.*10-channel context" $(SNAPSHOT_BUILD)/planted.txt | head -3; \
	test $$code -ne 124 && grep -q "^FAIL.*10-channel context" $(SNAPSHOT_BUILD)/planted.txt
	@echo "planted snapshot fault caught"
