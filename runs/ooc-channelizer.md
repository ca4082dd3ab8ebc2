# Out-of-context timing of the channelizer

One `channelizer` (one band: polyphase filter, pre-twiddle and 32-point FFT) was synthesized
alone with `synth_ecp5` and placed and routed out of context at 160 MHz, a third above the
120 MHz core clock, on seeds 1, 2 and 3. The commands are in `tb/unit/chan/chan.mk` and run
with

    make ooc-chan

which synthesizes once and runs the three seeds side by side. It fails unless every seed
completes and passes at 160 MHz. Logs, reports and the netlist are written to `build/chan/ooc/`.
The target runs these commands:

    yosys -l build/chan/ooc/yosys.log -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v \
      rtl/das_pkg.sv rtl/gen/das_coef_pkg.sv rtl/chan/*.sv --top channelizer; \
      synth_ecp5 -top channelizer -json build/chan/ooc/channelizer.json; tee -o build/chan/ooc/stat.txt stat"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 160 \
      --seed N --json build/chan/ooc/channelizer.json --report build/chan/ooc/report_N.json \
      -l build/chan/ooc/pnr_N.log

The `-v` library file gives slang the `MULT18X18D` port list, because `chan_mult` instantiates
the primitive with its input and output registers when `SYNTHESIS` is defined.

## Result

| Seed | Fmax after routing | Estimate after placement |
|---|---|---|
| 1 | 172.35 MHz | 154.58 MHz |
| 2 | 173.01 MHz | 138.83 MHz |
| 3 | 168.63 MHz | 157.95 MHz |

| Part | LUT cells | FFs | EBRs | Multipliers | Budget (LUTs, EBRs, multipliers) |
|---|---|---|---|---|---|
| `channelizer` | 5,877 | 5,038 | 14 | 46 | 8,500, 14, 46 |
| `pfb` alone | 2,151 | 2,820 | 8 | 28 | 4,500, 8, 28 |
| `fft32` alone | 3,877 | 2,199 | 6 | 18 | 4,000, 6, 18 |

LUT cells are nextpnr's `TRELLIS_COMB` count, which includes both halves of every carry cell and
the RAM LUTs. The whole channelizer also has 35 `TRELLIS_RAMW` cells for its distributed RAM. The
figures of `pfb` and `fft32` alone are from `nextpnr-ecp5 --pack-only` on their own
`synth_ecp5` netlists. Yosys reports 991 carry cells, 3,363 LUT4, 35 `TRELLIS_DPR16X4`, 14
`DP16KD` and 46 `MULT18X18D` for the whole unit.

The channel stream of block m starts at cycle 16m + T_C with T_C = 45, against the
specification's limit of 48. The polyphase filter takes 7 cycles and the FFT 38.

The worst path on seeds 1 and 3 is the clock-to-output of an FFT delay EBR into its fabric
output register. Yosys does not use the EBR output register, so the array access shows as a
4.1 ns clock-to-output (seed 3):

    Info:   clk-to-q  4.10  4.10 Source transform.stage[3].butterfly.align_first.block.ring.0.0.DOA15
    Info:      setup  0.00  5.93 Source transform.stage[3].butterfly.align_first.dout_TRELLIS_FF_Q_15.M
    Info: 4.10 ns logic, 1.83 ns routing

On seed 2 it is the stage-3 butterfly, from the registered commutator select through the
adder to the rotated difference (5.78 ns).

## How it got there

The table gives the change made before each run and the final figure of every seed.

| Run | Change before the run | Fmax (seeds 1, 2, 3) | Worst path |
|---|---|---|---|
| 1 | first version, every unused multiplier input tied to zero | no result | seed 2 failed in the router on `$PACKER_GND_NET`, seed 3 also exited with an error, seed 1 was stopped. Placement estimates were 80 to 91 MHz |
| 2 | unused multiplier inputs left open, coefficient address as a concatenation, saturation found from the sign bits | 133.01, 123.53, 116.25 MHz | grid phase through the address adder and the coefficient table to the multiplier, 6 ns of routing |
| 3 | coefficients read a cycle ahead and registered at each multiplier, 18-bit negation | 156.35, 152.98, 161.11 MHz | stage-3 butterfly: commutator select, adder, rotation and saturation |
| 4 | commutator select registered, difference saturation found from the operands | 120.03, 116.54, 111.11 MHz | multiplier output register to the stage-2 twiddle adder, 3.9 to 4.9 ns of routing |
| 5 | fabric register behind every multiplier, twiddle sums rounded in one cycle, stage-2 pre-additions straight into the multipliers | 140.79, 155.04, 145.50 MHz | grid position through the output block adder into the phase rotation |
| 6 | output block registered a cycle ahead | 169.98, 176.15, 170.07 MHz | channel number from the stage-4 phase into the phase rotation |
| 7 | channel numbers looked up a cycle ahead | 167.06, 165.76, 174.58 MHz | stage-1 twiddle sum |
| 8 | FFT delays of 3 cycles or more in EBRs, W[8] through the multipliers | 172.35, 173.01, 168.63 MHz | FFT delay EBR clock-to-output |

Runs 2 to 4 show that the multiplier placement decides the result. The placer puts the
multipliers of one twiddle far from its adders on some seeds, so in run 5 the product is
registered once more in the fabric before any addition. That added a cycle to the polyphase
filter (T_C went from 44 to 45). In the twiddles the extra cycle was won back by rounding and
saturating the sum of products in one cycle, and by feeding the stage-2 pre-additions straight
into the multiplier operands.

Run 7 left the FFT at 4,299 LUT cells, above its budget of 4,000. In run 8 the six delay lines of
3 to 8 cycles moved from distributed RAM into the six EBRs of the FFT budget, and W[8] = -j 2^17
now goes through the multipliers because it fits 18 bits, which removed the separate -j path
of the stage-0 and stage-1 twiddles. That brought the FFT to 3,877 LUT cells.

## Input register without logic

The filter's input register now takes the samples and their valid flag as they come, and a
muted sample is zeroed behind the register, where it enters the history and the first
multiplier. The register no longer has the reset or the valid flag in front of it, and the
channelizer's own reset is a stage 2 copy of the core reset tree (`doc/clocks_resets.rst`).
`T_C` stays 45. `make ooc-chan` on the RTL of `59d4dfd`:

| Run | TRELLIS_COMB | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| before (run 8) | 5,877 | 5,038 | 172.35 | 173.01 | 168.63 |
| after (`59d4dfd`) | 5,826 | 5,039 | 166.92 | 176.43 | 170.97 |

Every seed meets 160 MHz. `make test-chan` compares 21,504 channel values with both coefficient
sets and passes.

## 16-bit channel values

The last FFT stage now rounds by `1 + S_X` bits (`S_X = 2`) and saturates to 16 bits, and the
output map negates at 16 bits, so the channel stream carries 16-bit parts
(`doc/specification.rst`, Real FFT). The first form compared the rounded value with the rails
after its adder, and `make ooc-chan` gave 161.39 and 159.39 MHz on seeds 1 and 2, with the
worst path in the new stage (the commutator select through the adder and the comparison). The
overflow is now read from the two bits above the result, one LUT after the adder. Both columns
come from `make ooc-chan` (seeds 1 and 2 together, then seed 3), the before row on a clean copy of
`f7ab468`, which gives the figures of `59d4dfd` above:

| Run | LUT4 | CCU2C | TRELLIS_COMB | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|
| before (`f7ab468`) | 3,296 | 995 | 5,826 | 5,039 | 166.92 | 176.43 | 170.97 |
| 16-bit channel values | 3,252 | 989 | 5,766 | 5,023 | 172.59 | 168.83 | 170.15 |

Every seed meets 160 MHz. The unit is 60 logic cells and 16 flip-flops smaller, because only its
last stage and output registers narrow. The worst paths are the commutator delay lines of stages
3 and 4 and a stage output into the next commutator. `make test-chan` runs a third case with
every coefficient at the positive limit and a constant full-scale input, which takes the last
stage past 16 bits (16 channel parts at the rails), and `make test-chan-planted` lets that stage
wrap and fails it (31 errors in that case).

## Not checked

The unit was not placed inside the full design, so the routes from the capture unit and to
the channel history are not part of these figures. Hold time was not reported separately.
