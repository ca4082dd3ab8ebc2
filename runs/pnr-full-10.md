# First routed full-size image

With no history cost, router2 left a few hundred overused wires that it never resolved
(`runs/pnr-full-9.md`). A small history cost resolves them. `make pnr` on `410363e` (placement
of `30800b0`, router2 history weight 0.01) routed the full image on seed 1 in 2,042 iterations
and 29 minutes of routing. The core clock reaches 61.21 MHz against 120 MHz, and every other
clock passes. Every run below placed with the flags of `make pnr` (`--placer static --pre-place
flow/floorplan.py --no-tmdriv`, the real LPF, no allow-fail or allow-unconstrained option) and
routed the written placement in a second nextpnr run with `--router2-alt-weights`, a search box
margin of 16 tiles and `router2/currCongWeightMult` at 1. Runs that were not `make pnr` were started
by hand with the same commands.

## History weight

Runs on the placements that `make pnr` gives on seeds 1 to 4:

| History weight, seed | Overused at iteration 50 | 100 | 200 | 500 | 1,000 | End |
|---|---|---|---|---|---|---|
| 0, seed 1 | 1,825 | 737 | | | | lowest 361 at 171, stopped |
| 0.005, seed 1 | 1,271 | 427 | 161 | 116 | 88 | 37 at 1,783, stopped |
| 0.005, seed 3 | 1,270 | 425 | 187 | 127 at 610 | | rose to 367 at 677, stopped |
| 0.01, seed 1 | 935 | 262 | 109 | 62 | 24 | routed at 4,333 |
| 0.01, seed 1 (`make pnr`) | 992 | 252 | 117 | 72 | 34 | routed at 2,042 |
| 0.01, seed 3 | 955 | 251 | 113 | 58 | 14 | routed at 1,545 |
| 0.01, seed 3 (`make pnr-seeds`) | 975 | 262 | 109 | 65 | 31 | routed at 2,375 |
| 0.01, seed 2 | 981 | 355 | | | | lowest 282 at 129, 452 at 169, stopped |
| 0.01, seed 4 | 1,159 | 588 | | | | lowest 588 at 100, 841 at 119, stopped |

On seeds 1 and 3 the count kept falling and reached zero. The last few wires take long: the first
hand run of seed 1 held one overused wire from iteration 2,204 to 4,332. On seeds 2 and 4 the
count turned and rose after about 120 iterations, as with the higher weights of
`runs/pnr-full-9.md`, so a weight of 0.01 routes two of four placements. The two hand runs of
seed 1 took 4,333 and 2,042 iterations, because router2 does not repeat a run exactly.

`make pnr-seeds` on seeds 2 and 4 behaved as the hand runs (lowest 322 at 119 and 456 at 106,
then rising) and was stopped.

## Clock constraints of the routing run

The first routed run reported every global clock as passing at 12 MHz. The placement run
promotes each clock to a global net named `$glbnet$<net>` and moves its LPF constraint along. The
routing run reads the LPF again, but the constraint then lands on the DCCA input net only, so the
global nets were timed at nextpnr's default target. `flow/route_clocks.py` now constrains every
global clock net from its LPF line before routing, and `tools/timing_report.py` refuses a log in
which a clock's target differs from the LPF (`make test-timing-report`, in CI, seen to fail on the
log of that run). The delays of that run were correct, only its verdicts and its cross-clock
relations were not.

## Routed figures, seed 1 of `make pnr-seeds`

| Clock | Fmax MHz | Target MHz | Result |
|---|---|---|---|
| core | 61.21 | 120 | FAIL |
| ADC 0 word clock | 135.26 | 120 | pass |
| ADC 1 word clock | 137.44 | 120 | pass |
| phase 45, 90 and 135 (clock alignment) | 270.27, 190.84, 294.12 | 120 | pass |
| QSPI SCK | 159.97 | 50 | pass |
| HyperRAM clock and 90° clock | 1,041.67 | 100 | pass |

nextpnr reported no hold violation. It gives the global clock nets no delay, so this does not show
hold on the global clocks (README, known issues).

| Resource | Used | Plan budget | Device |
|---|---|---|---|
| LUT4 (synthesis, carry and LUT RAM halves counted) | 48,795 | 55,400 | 83,640 |
| logic cells placed (TRELLIS_COMB) | 56,802 | | 83,640 |
| flip-flops | 48,413 | | 83,640 |
| EBR | 166 | 134 | 208 |
| multipliers | 148 | 148 | 156 |
| I/O | 61 | | 365 |

The image holds no band monitor, snapshot unit or allocator, so the budget column is not the
budget of what is built (README, known issues). `runs/pnr-floorplan.png` is this placement: `make
floorplan` on `410363e` redraws it without a change.
`ecppack --compress` packs the configuration of this run into a bitstream. `make bitstream` does
not, because the configuration keeps its `.part` name while the core clock fails.

The worst core path starts at the core reset flip-flop, enters the datapath reset's DCCA input
LUT, and from there reaches a LUT input of the band 1 engine through general routing:

    routing   2.19   2.58  core_reset.rst (122,51) -> core.grid_step LUT (110,25)
    routing   6.86   9.62  core.grid_step LUT (110,25) -> band[1].xform_unit.engine.take logic (35,92)
    ...six more LUT levels in the engine...
    setup     0.00  16.34  band[1].xform_unit.engine.word flip-flop (34,92)

The ADC word clocks' worst paths are in lane training (7.39 and 7.28 ns), the SCK domain's in the
command decode (6.25 ns). nextpnr reports the longest routed path of each pair of clocks, and for
the crossings these are:

| Crossing | Longest routed path ns | Path |
|---|---|---|
| ADC 0 and ADC 1 word clock to core | 1.75, 1.55 | elastic buffer write pointer (Gray) into its synchronizer |
| core to ADC 0 and ADC 1 word clock | 6.32, 5.76 | training request into its synchronizer |
| ADC word clocks to phase 45, 90, 135 | 1.00 to 2.37 | phase detector toggle into its samplers |
| phase 45, 90, 135 to core | 1.15 to 2.07 | sampler result and alignment done into their synchronizers |
| core to phase 90 | 0.94, 1.39 | alignment toggle |
| SCK to core | 11.59 | request address into the read mux, held stable by the handshake |
| core to SCK | 2.46 | read value into the read shift register, held stable by the handshake |

The multi-bit crossings are Gray pointers and handshake data held stable while the request passes
a two-flop synchronizer, so each longest path must stay below two cycles of the receiving clock
(16.7 ns at 120 MHz, 40 ns at 50 MHz), and all do. The skew of the multi-bit crossings must also stay below a quarter of the core period (2 ns,
`doc/clocks_resets.rst`). From the routed net delays of the report (`detailed_net_timings`, driver
pin to each sink):

| Crossing | Shortest ns | Longest ns | Spread ns |
|---|---|---|---|
| ADC 0 elastic buffer Gray pointer, 4 bits to 8 synchronizer flops | 1.06 | 1.75 | 0.69 |
| ADC 1 elastic buffer Gray pointer | 0.85 | 1.55 | 0.70 |
| ADC 0 phase toggle to its 8 samplers | 0.93 | 2.37 | 1.44 |
| ADC 1 phase toggle to its 8 samplers | 0.93 | 1.56 | 0.63 |

All are below 2 ns. nextpnr gives the global clock lines no delay, so the skew between the
phase clocks themselves is not in these figures.

## Routed figures, seed 3 of `make pnr-seeds`

Seed 3 routed in 2,375 iterations (48 minutes of routing). The core clock reaches 53.34 MHz, and
the ADC 1 word clock fails at 109.61 MHz. Every other clock passes (ADC 0 word clock 132.17 MHz,
phase clocks 179.08 to 290.70, SCK 149.84, HyperRAM 1,416.43), and no hold violation is reported.
The ADC 1 path is lane training's search for the longest passing run of delay taps, eight LUT
levels from `run_length` to `best_length` within a few tiles at the left edge (9.12 ns, of
which 6.6 ns is local routing). Out of context the capture word clock reached 179 to 194 MHz.
The core path is the band 0 output queue: 6.56 ns from the read slot register at (59,33) to a
LUT RAM at (27,6), then 8.35 ns over six tiles to the pick adder, a detour around congestion,
because routing is not timing-driven.

## Why the core clock is slow

`tools/placed_paths.py` (`make placed-paths`) ranks the core paths of a placement from tile
distances, because nextpnr writes no path before routing. On this placement it ranks first the
path that routing reported worst, at 22.13 ns against 16.34 ns routed. Leaving out the paths from
the reset, the estimate lists die-crossing nets with logic at both ends:

| Estimate ns | From | To | What |
|---|---|---|---|
| 18.86 | frame timer grid (81,32) | port 0 framer (116,18) | the four framers' slot decode of the grid cycle is one merged set of LUTs, read by the other ports' LUT RAM |
| 18.64 | datapath reset step (111,25) | transform engines | logic inputs of the datapath reset |
| 17.96 | band 1 filter phase (99,28) | band 0 filter (30,44) | the two channelizers' phase counters are merged into one |
| 14.88 | band 0 transform (64,31) | band 0 transform (30,57) | a transform unit spread over 34 columns |

The routed critical path of the first hand run was of the first kind: grid to the port 0
framer's decode, then 5.5 ns to port 1's LUT RAM read address (57.52 MHz). yosys merges logic of
the same function across units, so a control decode shared by units at both ends of the die
becomes one net across it. Placement and routing are not timing-driven either.

Timing-driven placement (the `make pnr` flags without `--no-tmdriv`, routing unchanged) raises
the core clock estimate on seeds 1 and 2 from 52.44 and 52.10 MHz to 61.66 and 63.33 MHz, for
632,415 and 638,746 of placed wire against 604,707 and 604,264 (4.6 and 5.7 % more). Routed with a
history weight of 0.01, seed 2 reached a lowest 475 overused wires at iteration 128 and then rose
to 5,275 at 200 and was stopped. Seed 1 reached a lowest 581 at iteration 129, was still moving
up and down by a few percent and was stopped at 136.

## Reset logic inputs on the global line

The same netlist without `tools/global_loads.py`, so that the 98 logic inputs of the two resets
also take the reset from the global line, placed with 607,828 and 606,511 of wire on seeds 1 and
3 and a core clock estimate of 64.29 MHz on both (52.44 and 53.14 MHz with the inputs in general
routing). Router2 no longer stopped on the first iteration as it had on seed 2 of `736791b`. With
a history weight of 0.01, seed 1 reached a lowest 123 overused wires at iteration 209 and then
rose to 1,366 at 347, and seed 3 was at 110 at iteration 258 and still falling when both runs were
stopped.
nextpnr gives the global line no delay, so the estimate leaves out the line's insertion delay,
and how much of the gain would remain on the device cannot be read from nextpnr. The change was
not taken.

## Units kept apart in synthesis

To stop yosys merging logic across units, one synthesis read the design with its hierarchy
(`read_slang --keep-hierarchy`), kept the channelizers, transform units, reassembly units and
framers as separate modules through `synth_ecp5 -noflatten`, and flattened only the mapped
netlist. It took 50,994 LUT4 and 51,234 flip-flops against 48,795 and 48,413, and placed with
620,055 and 617,679 of wire on seeds 1 and 3 against 604,707 and 608,143. The core clock estimate
moved from 52.44 to 54.01 MHz on seed 1 and from 53.14 to 48.73 MHz on seed 3, and the reset path
stayed the worst, so the change was not kept. The global clock nets of that netlist take internal
names (`capture0.buffer.rclk` for the core clock), for which the LPF has no line, and
`flow/route_clocks.py` stopped the routing run on them as it should.

## Slices moved out of crowded tiles

The remaining overuse follows the number of distinct nets that enter a tile. On seed 1 at
iteration 109 (history weight 0.005), tiles with 32 or more input nets carried 0.39 overused
wires each, tiles with 24 to 31 carried 0.12 and tiles with 16 to 23 carried 0.05. A nextpnr
script run before routing moved whole slices of plain LUTs and flip-flops from tiles with more
than 28 input nets into empty slices of nearby tiles with at most 22, checking every move against
the arch's tile rules. On seed 2 it moved 369 slices, and 437 tiles were left with 28 or more input nets against 782. The
routing of seeds 2 and 4 with the moves reached a lowest 335 at iteration 106 and 455 at 100 and
then rose again, as without them, so the script was not kept.

## Not done

Seeds 2 and 4 did not route with a history weight of 0.01, and no routed seed meets the core
clock. None of the runs of the last three sections and no timing-driven run finished routing.
The placement estimate of the paths is not a sign-off figure, and its cell delays are rounded
values, not the timing database. Hold on the global clocks, the insertion delay of the reset
lines and the QSPI budget still need delays that nextpnr does not model.
