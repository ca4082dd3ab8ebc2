# Planted faults (tests/mutations.tsv)
.PHONY: mutate build-test-chan build-test-xfs build-test-reasm build-test-framer build-test-timing build-check-lpf

mutate: ## plant every fault of tests/mutations.tsv in a copy, build it and expect its check to fail
	$(PYTHON) tools/mutate.py run --build $(BUILD)

# build steps of the checks that a row may name, run on a copy before its check
build-test-chan: $(CHAN_BUILD)/generated/Vchannelizer $(CHAN_BUILD)/loud/Vchannelizer $(CHAN_BUILD)/flat/Vchannelizer

build-test-xfs: $(XFS_BUILD)/engine/Vxfs_engine $(XFS_BUILD)/output/Vxfs_output $(XFS_BUILD)/unit/Vband_xform_stream \
  $(XFS_BUILD)/compile/Vxfs_compile_top

build-test-reasm: $(REASM_BUILD)/Vreasm_tb_top

build-test-framer: $(foreach p,$(FRAMER_PORTS),$(FRAMER_BUILD)/port$(p)/Vframer)

build-test-timing: $(TIMING_BUILD)/120000000/Vframe_timer $(TIMING_BUILD)/32000/Vframe_timer

# nextpnr reads the LPF of a copy against the main netlist
build-check-lpf: $(NETLIST)
	mkdir -p $(BUILD)/pack
	$(NEXTPNR) $(DEVICE_FLAGS) --json $(NETLIST) --lpf constr/das.lpf --pack-only \
	  --log $(BUILD)/pack/nextpnr.log > /dev/null
