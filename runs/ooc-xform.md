# Out-of-context run of band_xform

The unit `band_xform` (channel history, edge filters and sub-band transform of one band) was
synthesized alone and placed and routed out of context at 160 MHz. The coefficients were those
of `gen/coefgen.py` with `N_E = 15`.

```
yosys -p "read_slang rtl/das_pkg.sv rtl/gen/das_coef_pkg.sv rtl/gen/das_xform_pkg.sv \
  rtl/xform/xform_pkg.sv rtl/xform/xform_sum.sv rtl/xform/xform_cmac.sv rtl/xform/xform_edge.sv \
  rtl/xform/xform_lane_fifo.sv rtl/xform/xform_engine.sv rtl/xform/band_xform.sv --top band_xform; \
  synth_ecp5 -top band_xform -json build/xform/ooc3/band_xform.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 160 \
  --json build/xform/ooc3/band_xform.json --seed N --report build/xform/ooc3/reportN.json
```

## Resources

Three synthesis runs were needed. In the first, yosys turned two kinds of variable index
arithmetic into MULT18X18D: the per-size table fields (`XF_A_BASE[8 * k +: 8]` and the like)
and the code rotation `3 * ((q - c0) mod 16)` of the product lanes. Both became multiplexers
over constant selects. The second run also replaced every negation in the unit-coded sums and
the edge-filter digits by an inversion, with the missing +1s added as one extra term per sum.

| Run | LUT4 | CCU2C | PFUMX | DPR16X4 | FF | MULT18X18D |
|---|---|---|---|---|---|---|
| first | 56,736 | 6,792 | 12,193 | 624 | 18,419 | 25 |
| table fields as multiplexers, negations as inversions | 51,429 | 5,917 | 10,306 | 624 | 19,178 | 24 |
| code rotation as a multiplexer (final) | 44,301 | 5,940 | 7,328 | 624 | 19,162 | 8 |
| one edge filter (`xform_edge` alone) | 6,089 | 1,556 | 192 | 0 | 3,212 | 0 |

nextpnr packs the final netlist into 62,079 TRELLIS_COMB of 83,640 (74 %), 19,162 TRELLIS_FF,
624 TRELLIS_RAMW, 8 MULT18X18D and no DP16KD. The architecture's budget for the unit is 4,500
LUTs, 4 EBRs and 8 multipliers. The multipliers are met, no EBR is used, and the LUTs are about
14 times the budget, so one band alone takes three quarters of the device and the two bands do
not fit.

The two edge filters take about 18,000 LUT-equivalents (each one 6,089 LUT4 and 1,556 CCU2C).
Each filter adds 180 shifted terms of 40 bits per cycle, because the coefficients are full
18-bit values and both lanes must filter in the stream. The rest is the generic transform
engine: four 17-term and three 29-term unit-coded sums per part, their code multiplexers, the
wide code tables (192, 152 and 252 bits per word) and the conditioned-value buffer of 64
registers of 36 bits with 16 windowed read ports. The history (14 delay lines of 16 words per
lane), the product slots, the small-sub-band store and the output queues are the 624
distributed RAMs.

## Timing

Three seeds were run side by side. All three route and fail 160 MHz by far.

| Seed | Placement estimate | Routed Fmax | Result at 160 MHz |
|---|---|---|---|
| 1 | 31.67 MHz | 44.81 MHz | fail |
| 2 | 32.08 MHz | 45.54 MHz | fail |
| 3 | 39.38 MHz | 53.48 MHz | fail |

```
ERROR: Max frequency for clock 'clk': 53.48 MHz (FAIL at 160.00 MHz)
Info: 3.47 ns logic, 15.23 ns routing
```

In all three seeds the critical path is the issue stage of the product lanes: the sequencer
registers (`a_bank`, `a_index`) select the sub-band, its width selects the table fields and the
ROM address, and the wide A and D tables and the code rotation end in `code_q` and `const_q`,
all in one cycle. Of the 18.7 ns of seed 3, 15.2 ns are routing, because the unit fills three
quarters of the die and these tables fan out to all four lanes across it.

The fix, not yet made, is to look the sub-band fields up one block ahead (per-rank lists in the
plan snapshot instead of lookups through `wide` and `width`), to register the ROM address and
the ROM word before the rotation, and to do the same in the output sequencer. The slack
histogram of seed 3 (one mark per 67 endpoints) shows about 4,700 endpoints below -3.4 ns and
about 10,000 more between -3.4 and -0.7 ns, so the failing paths are spread over the whole unit
and were not examined one by one. None of this reduces the area, which is the larger problem.

## Not checked

Only seeds 1 to 3 were run, and hold was not looked at. The figures are for one band alone,
out of context, with no other logic competing for the die.
