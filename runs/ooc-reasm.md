# Out-of-context timing of the reassembly unit and the framer

One reassembly unit (`reassembly`, port 0) and one framer (`framer`, port 0) were synthesized
alone with `synth_ecp5` and placed and routed out of context at 160 MHz, a third above the
120 MHz core clock, on seeds 1, 2 and 3. The commands are in `tb/unit/reasm/reasm.mk` and run
with

    make ooc-reasm

which fails unless every seed reports its final figure and passes at 160 MHz. The logs and
reports are written to `build/reasm/ooc/`.

## Result

The coefficient tables in `rtl/gen/` now have a synthesis span of B = 8, so the unit reads four
taps per cycle and uses ten multipliers. The figures below are for that version.

| Unit | Seed 1 | Seed 2 | Seed 3 | LUT cells | FFs | EBRs | Multipliers |
|---|---|---|---|---|---|---|---|
| reassembly (B = 8) | 168.98 MHz | 167.48 MHz | 163.96 MHz | 2,022 | 2,912 | 13 | 10 |
| reassembly (B = 6) | 168.58 MHz | 170.21 MHz | 166.39 MHz | 1,880 | 2,703 | 11 | 8 |
| framer, slot values in LUT RAM (`f85fa17`) | 188.29 MHz | 179.76 MHz | 189.47 MHz | 793 | 391 | 0 | 0 |
| framer, slot values in flip-flops (before) | 208.16 MHz | 182.88 MHz | 185.53 MHz | 1,507 | 1,223 | 0 | 0 |

The B = 6 row is the same RTL built against tables that `gen/coefgen.py --optimize --span 6`
wrote into `build/reasm/b6/`, synthesized with `read_slang -G COEF_DIR=...` and placed with the
same nextpnr command by hand. `make ooc-reasm` covers the committed tables only.

LUT cells are nextpnr's `TRELLIS_COMB` count, which includes both halves of every carry cell.
The unit budgets are 2,500 LUTs, 10 EBRs and B + 2 multipliers for a reassembly unit and 1,800
LUTs and 6 EBRs for a framer. The reassembly unit is three EBRs over its budget (see below).

The worst path of the reassembly unit runs through a multiplier, from its input register
through the combinational `MULT18X18D` (3.07 ns) to the product register. The registers are
not placed next to the multiplier, so routing takes another 2.5 ns (seed 3):

    Info:   clk-to-q  0.40  0.40 Source coef_for_im_TRELLIS_FF_Q_5.Q
    Info:    routing  1.56  1.95 Net coef_for_im[56] (55,33) -> (35,34)
    Info:      logic  3.07  5.02 Source product_im[3]_TRELLIS_FF_Q_DI_MULT18X18D_P9.P29
    Info:    routing  1.08  6.10 Net product_im[3]_TRELLIS_FF_Q_DI[29] (35,34) -> (34,35)

The framer now keeps its slot values in 16 LUT RAM cells, two buffers per slot with a send
pointer each, and builds every link word from a two-slot window, which took it from 1,507 to
793 LUT cells and from 1,223 to 391 flip-flops. The reassembly unit, rerun on unchanged RTL and
tables at `f85fa17`, gave 166.72, 169.58 and 167.45 MHz. The rest of this section is about the
flip-flop version.

The framer's worst paths start at the latched message and end at the output word (seed 1,
4.80 ns) or the CRC register (seed 2, 5.47 ns), with most of the delay in routing. Its figures
are from the version that loads the map during a reset and refuses slot values while in
reset. An earlier version without those two changes gave 190.84, 199.92 and 199.44 MHz with
1,463 LUT cells.

The frame timer was run once the same way on seed 1 (`synth_ecp5` then `nextpnr-ecp5
--out-of-context --freq 160 --seed 1`) and reached 201.49 MHz with 78 LUT4, 67 carry cells and
90 flip-flops.

## Slot valid reset only

The unit's reset is now a stage 2 copy of the core reset tree (`doc/clocks_resets.rst`), and the
slot output resets only its valid flag, since the framer takes slot data only with it. The three
reassembly seeds of `make ooc-reasm` (`make build/reasm/ooc/reassembly.seed1.log`) on the RTL of
`59d4dfd`, the framer not run:

| Run | TRELLIS_COMB | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| before (cells of the B = 8 row, seeds of the rerun on `f85fa17`) | 2,022 | 2,912 | 166.72 | 169.58 | 167.45 |
| after (`59d4dfd`) | 1,991 | 2,902 | 166.47 | 167.62 | 165.62 |
| input register as `copy_reg` (`1ef33d8`) | 1,989 | 2,902 | 171.38 | 171.59 | 163.35 |

Every seed meets 160 MHz, and `make test-reasm` passes with 15,086 slot values. The last row
registers the two transform streams in a `copy_reg` of the unit's own, so that the four units
of the image no longer share one input register (`runs/core-reset-tree.md`).

## 16-bit transform values

The transform stream now carries 16-bit parts, so each history memory keeps 32-bit words, the
synthesis multipliers take a 16-bit value against an 18-bit coefficient, and the product sums
are two bits narrower (34 to 38 bits instead of 36 to 40). `S_G` is two lower and the coefficient
tables do not change. The three reassembly seeds of `make ooc-reasm`
(`make build/reasm/ooc/reassembly.seed1.log`), the framer not run, the before row on a clean copy
of `f7ab468`:

| Run | LUT4 | CCU2C | TRELLIS_COMB | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|
| before (`f7ab468`) | 1,397 | 348 | 2,255 | 2,902 | 158.93 | 173.07 | 157.08 |
| 16-bit transform values | 1,364 | 340 | 2,206 | 2,774 | 168.24 | 164.69 | 163.37 |

Both use 13 EBRs and 10 multipliers. The unit is 49 logic cells and 128 flip-flops smaller, and
every seed now meets 160 MHz. Seeds 1 and 3 of the unit before missed on the history write
address, whose first channel follows the pending plan around a switch, and that path is also
the worst one of every new seed:

    before, seed 3  routing 1.67  3.42 Net next_early_LUT4_A_3_Z_PFUMX_BLUT_Z[2] (51,23) -> (60,35)
    new, seed 3     routing 1.33  1.73 Net next_early_LUT4_B_Z_PFUMX_ALUT_Z_PFUMX_Z_1_ALUT_..._SD[4] (45,49) -> (59,47)

The margin on that path is therefore placement, not the change. `make test-reasm` passes with
15,086 slot values (120 saturated).

## How the reassembly unit got there

The first version missed the target by a third. The table gives the change made before each
run and the final figure of every seed that was run. Runs 1 to 6 were of the first RTL, which was
written for B = 6, and runs 7 and 8 of the current RTL with the B = 8 tables.

| Run | Change before the run | Seeds | Fmax | Worst path |
|---|---|---|---|---|
| 1 | first version | 1, 2, 3 | 109.12, 110.91, 109.54 MHz | rotator table EBR output (4.26 ns clock to output) into the negation adders |
| 2 | rotator table output registered before any logic | 1 | 134.66 MHz | container index, phase and table offset added in one cycle |
| 3 | index in its own stage, phase and offsets in the next | 1 | 161.79 MHz | history EBR output through a LUT into the fabric register |
| 4 | `no_rw_check` on the history memories | 1, 2, 3 | 164.53, 161.79, 163.51 MHz | slot map select followed by the sub-band select |
| 5 | slot and sub-band selects in separate stages | 1, 2, 3 | 171.17, 166.94, 169.35 MHz | multiplier |
| 6 | transform input refused during a reset, plan reloaded during a reset | 1, 2, 3 | 166.03, 165.07, 172.56 MHz | multiplier |
| 7 | tables with B = 8, four taps per cycle | 1, 2, 3 | 155.26, 170.68, 154.27 MHz | operand register to multiplier to product register, 1.5 ns of routing on each side |
| 8 | private input registers for every multiplier, reads one cycle earlier | 1, 2, 3 | 168.98, 167.48, 163.96 MHz | multiplier |

In run 3 the LUT after each history memory was yosys emulating the read-before-write
behaviour of the RTL on a collision, which the pseudo-dual-port EBR does not have. A read never
meets a write to the same address in this unit, because a block is overwritten only 16 blocks
later, so the memories carry `no_rw_check`. This also removed 455 LUTs. Each of the extra
stages in runs 3 and 5 is taken from the lead before the first read, so the output timing
stays where it was and only the plan sampling point moved. The stage added in run 8 sits in
the datapath, so the reads now start one cycle earlier. Slot 0 never needs the newest block
V_(2f+1), so its two read cycles may come before the cycle from which that block is
guaranteed. The unit test passed on the versions of every run except run 4, whose change was
first tested together with that of run 5.

Before run 1 the first synthesis had also mapped the constant multiplications 3k and 5k of
the tap address offsets onto two `MULT18X18D`. They are now shifts and adds, which brought the
B = 6 unit to its 8 multipliers.

## EBR count

The unit holds eight history memories (two bands, two lanes, two copies each for the second
read port) and the coefficient tables. The synthesis table `coef_g.mem` has 1,088 words for
B = 8, 64 more than a 1K x 18 EBR holds, and is read four times per cycle, so it takes two copies
of two EBRs each. The rotator table `coef_rot.mem` takes one more because its words are 36 bits
wide. That gives 13 EBRs. With the earlier B = 6 tables (816 words, three reads per cycle) the
same structure used 11.

Fewer EBRs need tables in another layout from the coefficient generator. With B = 6, two
EBRs in 512 x 36 mode give 72 bits per cycle, enough for three taps per cycle and the rotator
value of the output in the 18 bits left over, for 10 EBRs in all. With B = 8, four taps take
72 bits per cycle, so the rotator needs a third table EBR, for 11 in all. In both layouts only
the first k rotator entries of each size are stored, because the unit uses
R_k[r + k] = (-1)^(k-1) R_k[r].

## Not covered

Hold time is not reported separately by these runs. The ports of an out-of-context unit are
unconstrained, so paths from and to the neighbouring units are only checked in the full image.
