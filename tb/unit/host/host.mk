# Host unit tests: the bus with the system registers, also run on copies with planted faults

VERILATOR ?= verilator
BUILD ?= build
HOST_BUILD := $(BUILD)/release/host
HOST_TB := tb/unit/host/tb_host.sv
HOST_UNIT_RTL := rtl/host/qspi_slave.sv rtl/host/register_master.sv rtl/host/pll_monitor.sv \
  rtl/host/system_registers.sv rtl/host/host_if.sv
HOST_RTL ?= rtl/das_pkg.sv rtl/io/reset_sync.sv rtl/io/sync_level.sv rtl/core/copy_reg.sv rtl/core/reg_port.sv \
  $(HOST_UNIT_RTL)
HOST_TIMEOUT ?= 900

.PHONY: test-host test-host-restop test-host-planted ooc-host

define host_build
	rm -rf $(1) && mkdir -p $(1)
	$(VERILATOR) --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_host \
	  -Mdir $(1) -CFLAGS "-O1" $(2) $(HOST_TB) > $(1).log 2>&1 || { tail -40 $(1).log; exit 1; }
endef

$(HOST_BUILD)/system/Vtb_host: $(HOST_RTL) $(HOST_TB) tb/unit/host/host.mk
	$(call host_build,$(@D),$(HOST_RTL))

test-host: $(HOST_BUILD)/system/Vtb_host ## host unit and register bus against doc/interface.rst
	timeout $(HOST_TIMEOUT) $(HOST_BUILD)/system/Vtb_host | tee $(HOST_BUILD)/system.txt

test-host-restop: $(HOST_BUILD)/system/Vtb_host ## host bus with the core clock stopped twice in one reset, outside CI
	timeout $(HOST_TIMEOUT) $(HOST_BUILD)/system/Vtb_host +restop | tee $(HOST_BUILD)/restop.txt

# Planted faults, one copy of the RTL each, every one of which the test must fail:
# alarm   a clear in the cycle of a rising alarm wins over the alarm (ALARM register)
# pll     the PLL monitor drops the clear bits and clears both PLL alarms
# master  the read value is taken one cycle before the replies are due
# dropped a commit dropped in a core reset is judged on the operands at the release
# held    the SCK side hands a transfer over while the core is still behind with the one before
# lost    a PLAN_COMMIT held back on the SCK side never flips the lost toggle
# echo    every held-back PLAN_COMMIT flips the lost toggle, whatever the core's echo
HOST_PLANTED := $(HOST_BUILD)/planted
HOST_PLANTS := alarm pll master dropped held lost echo

$(HOST_PLANTED)/alarm/system_registers.sv: rtl/host/system_registers.sv
	mkdir -p $(@D)
	sed 's/latched <= latched & ~clear | live;/latched <= (latched | live) \& ~clear;/' $< > $@
	! cmp -s $< $@

$(HOST_PLANTED)/pll/pll_monitor.sv: rtl/host/pll_monitor.sv
	mkdir -p $(@D)
	sed 's/alarm <= (serve ? alarm & ~clear_bits : alarm) | lost;/alarm <= (serve ? 2'"'"'b00 : alarm) | lost;/' $< > $@
	! cmp -s $< $@

$(HOST_PLANTED)/master/register_master.sv: rtl/host/register_master.sv
	mkdir -p $(@D)
	sed 's/if (read_due\[REG_READ_LATENCY-1\])/if (read_due[REG_READ_LATENCY-2])/' $< > $@
	! cmp -s $< $@

$(HOST_PLANTED)/dropped/register_master.sv: rtl/host/register_master.sv
	mkdir -p $(@D)
	sed -e 's/(toggle_sync\[2\] != toggle_seen \&\& request_write \&\& request_address == PLAN_COMMIT)/toggle_sync[2] != toggle_seen/' \
	  -e 's/commit_dropped <= !rst \&\& missed_commit;/commit_dropped <= !rst \&\& missed_commit \&\& request_write \&\& request_address == PLAN_COMMIT;/' $< > $@
	! cmp -s $< $@

$(HOST_PLANTED)/held/qspi_slave.sv: rtl/host/qspi_slave.sv
	mkdir -p $(@D)
	sed -e 's/if (read_end \&\& !behind) begin/if (read_end) begin/' \
	  -e 's/end else if (write_end \&\& !behind) begin/end else if (write_end) begin/' $< > $@
	! cmp -s $< $@
	test $$(grep -c '_end) begin' $@) -eq 2

$(HOST_PLANTED)/lost/qspi_slave.sv: rtl/host/qspi_slave.sv
	mkdir -p $(@D)
	sed 's/lost <= ~lost;/lost <= lost;/' $< > $@
	! cmp -s $< $@

$(HOST_PLANTED)/echo/qspi_slave.sv: rtl/host/qspi_slave.sv
	mkdir -p $(@D)
	sed 's/assign lost_pending = echo_sync\[1\] != lost;/assign lost_pending = 1'"'"'b0;/' $< > $@
	! cmp -s $< $@

host_planted_file = $(firstword $(filter-out %.mk,$(wildcard $(HOST_PLANTED)/$(1)/*.sv)))

test-host-planted: $(HOST_PLANTED)/alarm/system_registers.sv $(HOST_PLANTED)/pll/pll_monitor.sv \
    $(HOST_PLANTED)/master/register_master.sv $(HOST_PLANTED)/dropped/register_master.sv \
    $(HOST_PLANTED)/held/qspi_slave.sv $(HOST_PLANTED)/lost/qspi_slave.sv \
    $(HOST_PLANTED)/echo/qspi_slave.sv $(HOST_RTL) $(HOST_TB) ## planted host unit faults must fail test-host
	for plant in $(HOST_PLANTS); do \
	  copy=$$(ls $(HOST_PLANTED)/$$plant/*.sv); \
	  original=rtl/host/$$(basename $$copy); \
	  rtl="$(HOST_RTL)"; rtl=$${rtl/$$original/$$copy}; \
	  rm -rf $(HOST_PLANTED)/$$plant/obj && mkdir -p $(HOST_PLANTED)/$$plant/obj; \
	  $(VERILATOR) --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_host \
	    -Mdir $(HOST_PLANTED)/$$plant/obj -CFLAGS "-O2" $$rtl $(HOST_TB) \
	    > $(HOST_PLANTED)/$$plant/obj.log 2>&1 || { tail -40 $(HOST_PLANTED)/$$plant/obj.log; exit 1; }; \
	  code=0; timeout $(HOST_TIMEOUT) $(HOST_PLANTED)/$$plant/obj/Vtb_host > $(HOST_PLANTED)/$$plant.txt 2>&1 || code=$$?; \
	  grep -m 3 "^FAIL" $(HOST_PLANTED)/$$plant.txt || true; \
	  if test $$code -ne 0 && test $$code -ne 124 && grep -q "^FAIL" $(HOST_PLANTED)/$$plant.txt; then \
	    echo "planted $$plant fault caught"; \
	  else \
	    echo "planted $$plant fault missed"; exit 1; \
	  fi; \
	done

# The core-clock units of the host bus alone at 160 MHz, out of context, on seeds 1 to 3.
# nextpnr exits non-zero when the clock fails, so the logs are kept and judged afterwards.
HOST_OOC := $(BUILD)/host/ooc
HOST_OOC_UNITS := system_registers register_master
HOST_OOC_SEEDS := 1 2 3

$(HOST_OOC)/%.json: $(HOST_RTL)
	mkdir -p $(@D)
	$(YOSYS) -q -l $(HOST_OOC)/$*.yosys.log -p "read_slang $(HOST_RTL) --top $*; hierarchy -top $*; \
	  synth_ecp5 -nowidelut -top $* -json $@"

define host_ooc_unit
$(HOST_OOC)/$(1).seed%.log: $(HOST_OOC)/$(1).json
	$(NEXTPNR) $(DEVICE_FLAGS) --out-of-context --freq 160 --json $$< --seed $$* --log $$@.part > /dev/null 2>&1 || true
	mv $$@.part $$@
endef

$(foreach u,$(HOST_OOC_UNITS),$(eval $(call host_ooc_unit,$(u))))

ooc-host: $(foreach u,$(HOST_OOC_UNITS),$(foreach s,$(HOST_OOC_SEEDS),$(HOST_OOC)/$(u).seed$(s).log)) ## host bus units alone at 160 MHz, seeds 1 to 3
	@fail=0; for log in $^; do \
	  line=$$(grep "Max frequency for clock 'clk'" $$log | tail -1); \
	  echo "$$(basename $$log .log): $${line#Info: }"; \
	  echo "$$line" | grep -q "PASS at 160" || fail=1; \
	done; test $$fail -eq 0
