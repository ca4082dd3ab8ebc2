# Core reset tree

Before this change the core reset left one flip-flop of its synchronizer and went straight to
3,038 loads (2,996 of them LSR pins) in every unit of the core clock. The datapath reset was a
LUT behind it (`rst | grid_step` in `das_core`) with 817 loads in the channelizers, transform
units and reassembly units. Each reset pin therefore sat at the end of a route across the die,
and the datapath reset had a second such route and a LUT in front of it.

The synchronizer now ends after two stages (`reset_root`), and every unit instance of the core
clock takes its own third stage (`reset_copy`), preset with the same asynchronous reset. The
datapath reset is formed one cycle ahead from the frame timer's new `step_next` flag and
registered once more per unit, so the copies are the former resets cycle for cycle. The design
is described in `doc/clocks_resets.rst` (core reset tree).

## Runs

The simulations ran on the RTL of `d278ce7` with the testbench of `d5b3da3`. `c7182ca` changes
only the `SYNTHESIS` branch of `reset_copy`, which no simulation reads. Synthesis and packing
ran on `c7182ca`. At most three jobs ran at a time. On `a475064`, which differs from `c7182ca`
in a comment, `make lint`, `make test-short`, `make synth`, `make check-reset-tree` and
`make fit` were run again with the same results.

| Command | Result |
|---|---|
| `make lint` | passes (Verilator `-Wall` and slang), on `c7182ca` |
| `make test-chan` | 672 passed, 0 failed, 21,504 channel values, both coefficient sets |
| `make test-xfs` | engine 1,723,485 and 511,507 checks, output queue 555,030 and 272,998, whole unit 49,856, 52,939, 52,697 and 13,388, 0 errors |
| `make test-reasm` | 15,086 slot values checked, passed |
| `make test-framer` | ports 0 and 3, 400 link frames each, passed |
| `make test-timing` | passed at both seconds, `step_next` checked in 309,000 and 300,005,000 cycles with 765 and 196 steps |
| `make test-io` | 11 tests OK, link serializer and capture benches PASS |
| `make test-host` | 30,347 checks, 0 failed |
| `make test-short` | 11 passed, 0 failed, every scenario with 0 cycles of a copy off its reference |
| `make test-long TB_JOBS=2` | 14 passed, 0 failed, 860 to 2,387 datapath restarts compared per scenario, 0 off |
| `make four-state` | 0 unknown in 20,000 samples of 42 output and enable bits from 15,231.2 to 35,231.2 ns, core reset released at 13,231.2 ns |
| `make synth`, `make check-reset-tree` | 19 `reset_copy` flops in the netlist, 17 units each with its own reset flop |
| `make fit` | every resource fits (28 types), 60,070 of 83,640 logic cells |
| `make gate-smoke GATE_JOBS=3` | the synthesized netlist with its `TRELLIS_FF` copies: core reset released at 22,329 ns, frames aligned at 25,354 ns, 8 frames with sync and consecutive numbers on each port, `gate smoke passed at 27529 ns`, the same times as before the tree; 16 minutes |

The release of the core reset is still three core edges after the clock alignment. The
`resets` and `core_reset` scenarios check that edge and pass.

## Before and after

`make synth` and the packer (`nextpnr-ecp5 --pack-only` with the LPF, as `make pack`) on the
netlists of `b66c2fd` and `c7182ca`:

| Figure | b66c2fd | c7182ca |
|---|---|---|
| largest reset net | core reset, 3,038 loads | host bus copy, 1,170 loads |
| datapath reset | one LUT, 817 loads | 8 copies, 32 to 373 loads |
| flip-flops | 49,523 | 50,442 |
| LUT4 | 24,614 | 25,375 |
| carry cells | 12,267 | 12,282 |
| logic cells after packing | 59,243 (70.8 %) | 60,070 (71.8 %) |
| multipliers, block RAMs | 148, 166 | 148, 166 |

The 919 extra flip-flops and 761 LUTs are logic that yosys had shared between units while
their resets were one net. With the tree, the cells differ by their reset input and are kept
apart. By unit, each reassembly unit other than port 1 gained its own history write address
(260 LUTs, 23 flip-flops, 12 carry cells) and latched sub-band table (176 flip-flops), and
transform unit 0 its own block delay line (196 flip-flops). In the netlist of `b66c2fd` the
shared write address drove the history RAMs of all four reassembly units (72 RAM pins in each),
and the shared block delay line the RAMs of both transform units (62 pins in each).

## Placement

Both netlists were placed, not routed, with the settings of `make pnr` on seed 1 (as
`make floorplan`, but without the picture):

```
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --threads 1 --json das_top.json \
  --lpf constr/das.lpf --placer static --pre-place flow/floorplan.py --no-tmdriv --seed 1 \
  --no-route --write placed.json
```

Each run took 7 minutes. The placement estimate of the core clock rose from 42.35 MHz
(`b66c2fd`) to 52.22 MHz (`c7182ca`). nextpnr names no critical path without routing, so the
worst path of the new placement is not known. Distances below are in tiles, |dx| + |dy| from
the driver to a load, on a die of 126 by 95 tiles.

| Net | Driver | Loads | Load box | Farthest load |
|---|---|---|---|---|
| core reset, `b66c2fd` | X123/Y24 | 3,038 | X2 to 126, Y2 to 93 | 152 |
| datapath reset LUT, `b66c2fd` | X32/Y88 | 817 | X7 to 124, Y2 to 93 | 161 |
| second stage to the 10 core copies, `c7182ca` | X84/Y44 | 11 | X13 to 118, Y42 to 68 | 77 |
| `datapath_rst_ahead` to the 8 datapath copies | X84/Y44 | 8 | X52 to 84, Y44 to 52 | 40 |
| largest copy from a copy to its loads (transform unit 1) | X56/Y52 | 373 | X2 to 114, Y56 to 93 | 98 |
| other copies | | 23 to 1,170 | | 21 to 93 |

Before, the datapath reset ran from the core reset flop at X123/Y24 to the datapath reset LUT
at X32/Y88, 155 tiles away, and on from there to loads up to 161 tiles from that LUT. Now every
reset pin is one net from a flop, and that flop one net from the synchronizer. Without timing drive the placer
minimizes wire length, so a copy sits at the edge of its unit's load box nearest the
synchronizer rather than in its middle, and a unit that is itself spread over the die keeps a
long reset net. Transform unit 1 reaches from X2 to X114, and channelizer 0 has its copy
93 tiles from its farthest reset load. A local copy per sub-block would not help there
without timing drive, and none was added.

## What failed on the way

* The first `make fit` stopped in the nextpnr packer with 19 internal errors of the form
  `user port 'host_reset.flop.M' connected to incorrect net 'core_rst_ahead[1]'`.
  `reset_copy` had tied CE to 1 and M to 0. The packer feeds a flop without a LUT in front
  through M, and failed on the tied pin. `c7182ca` leaves CE and M open, as in the flops that
  yosys maps itself, and the pack passes.
* A datapath reset one cycle late, planted in a copy of `das_core` by an extra stage behind
  `datapath_rst_ahead`, passed all 11 cases of `make test-short`. Every data check passes on
  it, because the muted fill frames and the long relock hide one cycle of restart. The reset
  tree check of `tb_top` was added for this reason. On the same planted copy the `core_reset`
  and `pps_free_run` scenarios now fail with 1,925 and 1,741 cycles of a copy off its
  reference, and fail on that check alone.
* `reset_copy` with its plain `always_ff` also under `SYNTHESIS` (a copy in the build folder,
  run through `flow/synth.tcl`) gave two flops for the 19 copies, one for the core units and
  one for the datapath units. `tools/check_reset_tree.py` fails on that netlist and on the
  netlist of `b66c2fd`, and passes on that of `c7182ca`.

## Not run

No routing was run with the tree, so there is no routed figure for the reset paths or for the
asynchronous reset net to the copies, and the full image does not route yet
(`runs/pnr-full-5.md`). `make mutate` passed (5 of 5 planted faults caught). Coverage and
`gate-smoke-planted` were not run on this change.
