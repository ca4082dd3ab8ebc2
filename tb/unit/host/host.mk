# Host register bus unit test, and the same test on a copy of host_if with a planted fault

VERILATOR ?= verilator
BUILD ?= build
HOST_BUILD := $(BUILD)/release/host
HOST_TB := tb/unit/host/tb_host.sv
HOST_RTL ?= rtl/das_pkg.sv rtl/host/host_if.sv
HOST_TIMEOUT ?= 900

.PHONY: test-host test-host-planted

# Function splitting is off because Verilator 5.046 split the main initial block of this bench
# across functions and lost the join variable of a fork, which fails in the C++ compile.
define host_build
	rm -rf $(1) && mkdir -p $(1)
	$(VERILATOR) --binary --timing -O2 --output-split-cfuncs 0 -Wno-fatal -Wno-lint -Wno-style --top-module tb_host \
	  -Mdir $(1) -CFLAGS "-O2" $(2) $(HOST_TB) > $(1).log 2>&1 || { tail -40 $(1).log; exit 1; }
endef

$(HOST_BUILD)/normal/Vtb_host: $(HOST_RTL) $(HOST_TB) tb/unit/host/host.mk
	$(call host_build,$(@D),$(HOST_RTL))

test-host: $(HOST_BUILD)/normal/Vtb_host ## host register bus against doc/interface.rst
	timeout $(HOST_TIMEOUT) $< | tee $(HOST_BUILD)/normal.txt

# The planted fault gives the clear priority over a rising alarm in the ALARM register.
HOST_PLANTED := $(HOST_BUILD)/planted/host_if.sv

test-host-planted: $(HOST_RTL) $(HOST_TB) ## a planted ALARM fault must fail test-host
	mkdir -p $(HOST_BUILD)/planted
	sed 's/alarm_latched <= alarm_latched & ~request_data\[2:0\] | alarm_status;/alarm_latched <= alarm_latched \& ~request_data[2:0];/' \
	  rtl/host/host_if.sv > $(HOST_PLANTED)
	! cmp -s rtl/host/host_if.sv $(HOST_PLANTED)
	$(call host_build,$(HOST_BUILD)/planted/obj,rtl/das_pkg.sv $(HOST_PLANTED))
	code=0; timeout $(HOST_TIMEOUT) $(HOST_BUILD)/planted/obj/Vtb_host > $(HOST_BUILD)/planted.txt 2>&1 || code=$$?; \
	grep "^FAIL" $(HOST_BUILD)/planted.txt | head -5; \
	test $$code -ne 0 && test $$code -ne 124 && grep -q "^FAIL" $(HOST_BUILD)/planted.txt
	@echo "planted host bus fault caught"
