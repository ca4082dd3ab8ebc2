# Out-of-context run of band_xform_compact

The compact transform unit (`rtl/xfc/`, described in `rtl/xfc/README.md`) was synthesized
alone with `synth_ecp5` and placed and routed out of context at 160 MHz on seeds 1, 2 and 3
side by side. The tables were those of `gen/coefgen.py` and `gen/xformgen.py` with
`N_E = 15` and `SA = SC = 0` for every size. `make -j3 ooc-xfc` runs these commands and
fails unless every seed reports a frequency and passes:

    yosys -q -l build/xfc/ooc/synth.log -p "read_slang rtl/das_pkg.sv rtl/gen/das_coef_pkg.sv \
      rtl/xfc/xfc_tables_pkg.sv rtl/xfc/xfc_bank.sv rtl/xfc/xfc_csum.sv rtl/xfc/xfc_edge.sv \
      rtl/xfc/xfc_engine.sv rtl/xfc/xfc_output.sv rtl/xfc/band_xform_compact.sv --top band_xform_compact; \
      synth_ecp5 -top band_xform_compact -json build/xfc/ooc/band_xform_compact.json; \
      tee -o build/xfc/ooc/synth_stat.txt stat"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/xfc/ooc/band_xform_compact.json \
      --out-of-context --placer static --freq 160 --seed N --report build/xfc/ooc/seedN.report.json \
      --log build/xfc/ooc/seedN.run.log

No primitive is instantiated, so slang needs no cell library. The history banks are inferred
as two-port memories with `no_rw_check`, because the two ports never meet on one address, and
yosys builds each from two DP16KD.

## Resources

| Run | TRELLIS_COMB | LUT4 | CCU2C | FF | DPR16X4 | EBR | MULT18X18D |
|---|---|---|---|---|---|---|---|
| first synthesis (tables before SA = SC = 0), beat table in block RAM, slot writes by variable index | | 38,091 | 4,795 | 19,529 | 295 | 42 | 8 |
| slot writes by constant index, beat table in logic (placed as run A) | 43,716 | 30,074 | 4,645 | 17,275 | 439 | 32 | 8 |
| outputs straight from the accumulators, fixed shifts (placed as run B) | 46,254 | 32,516 | 4,629 | 16,686 | 439 | 32 | 8 |
| one constant select removed (final, `make -j3 ooc-xfc`) | 44,002 | 30,264 | 4,629 | 16,686 | 439 | 32 | 8 |
| targets | 15,000 | | | | | 34 | 8 |
| `band_xform` (the first design, from `runs/ooc-xform.md`) | 62,079 | 44,301 | 5,940 | 19,162 | 624 | 0 | 8 |

TRELLIS_COMB is nextpnr's count after packing, which includes both halves of every carry
cell and the RAM LUTs. The final netlist also has 439 TRELLIS_RAMW. The multipliers and EBRs
meet their targets and the LUTs are three times the target. Runs A, B and the final one
differ in little logic, yet their LUT4 counts move by 2,400 either way, so the LUT figure of
this unit is only known to about 5 %.

The parts synthesized alone (after the second run) show where the LUTs go:

| Part | LUT4 | CCU2C | About TRELLIS_COMB |
|---|---|---|---|
| `xfc_engine` (row trees, products, output accumulators, beat table) | 14,043 | 2,599 | 19,200 |
| `xfc_edge` (EL and EO from folded taps) | 2,681 | 1,909 | 6,500 |
| `xfc_output` (lane queues) | 1,987 | 30 | 2,400 |
| rest of the unit, by difference from run A (tap rotation, conditioned-value memories, reader, slots, schedulers) | | | about 15,600 |

The engine is the largest part. Each beat selects 64 unit-coded inputs for the row trees and
64 unit-coded products for the 16 output accumulators, and every selected term costs about
three LUTs per bit (the choice of real or imaginary part and its sign, then the adder),
although a sub-band uses on average a third of them. The rotation of the 16 bank outputs into
taps costs about 2,700 LUTs, the slot multiplexer in front of the engine about 1,200 and the
beat table in logic about 800. Reaching 15,000 needs a transform with far fewer selected
terms per beat, for example structured per-size adders that reuse the conjugate symmetry of
the outputs, and that was not attempted.

## Timing

| Seed | Placement estimate | Routed Fmax | Result at 160 MHz |
|---|---|---|---|
| 1 | 42.57 MHz | 58.25 MHz | fail |
| 2 | 38.39 MHz | 52.70 MHz | fail |
| 3 | 44.29 MHz | 61.01 MHz | fail |
| 1, 2, 3 of run B (by hand) | 38.87, 38.31, 35.12 MHz | 52.27, 52.82, 49.37 MHz | fail |
| 1 of run A (by hand) | | 52.35 MHz | fail |

`make -j3 ooc-xfc` ran the final netlist and stopped with exit status 2 because no seed
passes. On every seed and every run the worst path is in the reader. It starts at the list
index or the last-step flag and ends at the register of a conditioned value read for one of
the four lanes, at the reader's own index or at its queue of waiting blocks, 16.4 to 20.3 ns
of which 3.3 to 4.1 ns are logic:

    ERROR: Max frequency for clock 'clk': 52.70 MHz (FAIL at 160.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source reader_last_step_LUT4_Z_D_LUT4_D_Z_LUT4_D_1_Z_TRELLIS_FF_DI.Q
    Info:                          Sink reader_index_TRELLIS_FF_Q.M

The path runs from the list index through the plan ring (a multiplexer over four blocks
and eight sub-bands), the channel arithmetic, the written flags and the go signal, or through
the address of the LUT RAM to its source and residue multiplexers.

The unit does not meet 160 MHz, nor the 120 MHz core clock. nextpnr reports only the worst
path. From the RTL, the two interior schedulers (priority encoders that drive the bank
addresses in the same cycle), the edge queue arbitration in front of the bank addresses, the
beat table in front of the row trees and the four-term output accumulators also carry several
LUT levels between registers, so each of them will need one more register stage once the
reader has its own. The latency margin is only four cycles (see below), so those stages have
to be taken out of the latency elsewhere.

## Function

`make test-xfc` checks the generated beat table against `model/gen/das_xform.h` and runs the
Verilator testbench four times, comparing every V (and through it every W) with
`das::condition` and `das::transform` and checking the lane rule and the delivery window.

| Run | Blocks | Values | Delivered in | Errors |
|---|---|---|---|---|
| band 0, T_C = 48, reset at block 600 | 2,207 | 49,891 | 16m + 66 to 16m + 118 | 0 |
| band 1, T_C = 37, new channel order every block, reset at block 1000 | 2,208 | 52,955 | 16m + 53 to 16m + 111 | 0 |
| band 0, T_C = 0, reset at block 300 | 2,210 | 52,710 | 16m + 31 to 16m + 69 | 0 |
| band 1, T_C = 48, plan change every three frames, reset at block 2000 | 552 | 13,443 | 16m + 66 to 16m + 119 | 0 |

Each run takes every k alone, 36 worst and named partitions (11 + 11 + 10, 13 + 13 + 6,
7 + 7 + 7 + 7 + 4, 16 + 16, 15 + 15 + 2, sub-bands of one and two channels mixed and more,
each in two orders) and 40 random partitions of up to eight sub-bands, with random data,
tones and full-scale corners. Plans change at cycle 0 of a frame. The reset lasts five cycles
and ends in the first cycle of a block's channel stream.

`make test-xfc-sweep` runs 201 more seeds with a plan change every one to four frames
(T_C = 32 and 48). All passed. The latest value was delivered at 16m + 123 for T_C = 48, four
cycles before the last cycle that T_V allows, and at 16m + 107 for T_C = 32. A further 71
seeds by hand, with T_C spread over 0 to 48 and a reset at a different block in each, all
passed, the latest value 75 cycles after 16m + T_C.

The testbench was shown to fail on a planted fault: with round half up in place of rnde in
the engine (a copy of the final RTL in `build/xfc/planted/`), `make test-xfc XFC_RTL=...`
stopped with exit status 2 after 236 errors, the first being

    FAIL: block 47 (k=3, plan s4:9+3) context 4 V[1] = -51331+131071j, model -51332+131071j

`make check-xfc-tables` was shown to fail on a stale table (a copy of the header with a
changed shift), and the check in `make ooc-xfc` on a log without a frequency line.

## What was not done

The LUT target and 160 MHz are not met, and the routed figure is below the 120 MHz core clock
too. No timing fix was tried after the placed runs. The latency margin of four cycles is a
measurement over the runs above, not a proof, and the depths of the output queues (16 sets
and 16 single values per lane) were not derived.
