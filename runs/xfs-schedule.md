# Delivery schedule of the streaming transform unit

The unit must deliver every value of block m before cycle `16m + T_V` (128). The first
integration was bit-exact on every run of `make test-xfs-unit` but delivered its last values at
`16m + T_C + 86`, nine cycles late at the `T_C_MAX` of 48 then in force. The path from the block's
first beat S was the input register, `T_READY` (33), the loader and the engine offset (8), the
beats of the block (up to 15 after the first), the engine latency (12), the output queue (6) and
the last values of the last set on their lane, one per cycle.

Each change below was measured with `make test-xfs-unit` and, from the review fixes on, with a
sweep of 1,849 ordered pairs of 43 named layouts (the first plan, then the second, plan change at
a frame start, six blocks each, scripted in the build folder from the unit testbench).

| Change | Latest delivery |
|---|---|
| first integration (widest sub-band first) | T_C + 87 |
| narrowest sub-band first | T_C + 85 |
| fold written into the staging store in the cycle it arrives | T_C + 84 |
| output queue 3 cycles instead of 6 | T_C + 81 |
| edge filter 5 cycles instead of 6, `T_READY` 31 | (see below) |
| small sets wait for the previous block's engine sets (review row 17), pair sweep | T_C + 80 with the 12-cycle engine, T_C + 77 with the 9-cycle engine |
| engine start registered twice and the set registered before the output queue | T_C + 81 |

Two cases of the review did not show in the unit test. With a plan of sixteen-channel sub-bands
followed by eight two-channel ones, the small sets of the next block went into the first-in,
first-out lanes ahead of the current block's last set, which then arrived at `16m + T_C + 90`.
With a plan that uses all 32 channels each lane carries exactly 32 values per frame, so a
backlog left by the plan before it never drains (`16m + 130` at T_C = 45 against `16m + 124`
from a cold start). The first is fixed, the second is now inside the margin below.

With the 12-cycle engine the pair sweep had 12 of 1,849 pairs late at T_C = 48 (worst
`16m + 128`) and none at T_C = 45 (worst `16m + 125`). The 9-cycle engine met T_C = 48 in every
pair but needs 4,700 more cells in the image, which would have taken the packed image from 88 %
to 93 % of the logic cells. `T_C_MAX` is therefore the channelizer's own 45 cycles.

## Final figures

These runs used the RTL of commit `4134d5a`. The next commit, `234208d`, registers the fold
masks and looks up the engine's size check, which changes no cycle of the schedule, and two of
the four unit runs were repeated on it with the same figures. CI runs `make test-xfs` on every
landing.

| Run | Result |
|---|---|
| `make test-xfs-unit`, four runs (T_C 45, 37, 0, 45) | 0 errors, latest `16m + 126` |
| sweep of 201 seeds (`make test-xfs-sweep` arguments, run five at a time) | 201 of 201 pass |
| pair sweep at T_C = 45 | 1,849 of 1,849 pass, latest `16m + 126` (T_C + 81) |
| review cases: late edges, lasting backlog, small sets overtaking | 0 errors, latest `16m + 115`, `16m + 126`, `16m + 122` |

The margin to T_V at T_C = 45 is one cycle. It is measured, not derived.

## Re-measured after the fold was registered

The fold is now registered without adding a cycle (`runs/ooc-xfs.md`). The interior store is
read one cycle earlier, the engine takes its start one cycle before its first beat and the
sequencer runs one cycle earlier, so that every write of the staging store, every engine beat
and every set leaves on the cycle it did before. The script of the 1,849-pair sweep was not
kept, so the pair sweep is now a make target, `make test-xfs-pairs`. It runs every ordered
pair of the first 52 plans of the unit test's list (each size alone and the 18 named
partitions in both orders), six blocks of the first plan and then the second from a frame
start, at T_C = 45. It was run with the same testbench on `718b46c` (before) and on the RTL of
`e690006`, and the delivery window and the check count of each of the 2,704 pairs are
identical in the two runs.

| Run on `e690006` | Result |
|---|---|
| `make test-xfs` (four unit runs, T_C 45, 37, 0, 45) | 0 errors, latest `16m + 125`, `118`, `81`, `126`, the same as before |
| `make test-xfs-sweep` (201 seeds) | 201 of 201 pass |
| `make test-xfs-pairs` (2,704 pairs, T_C = 45) | 2,704 pass, latest `16m + 126` in 8 pairs, `125` in 12, `124` in 32 |
| `make test-xfs-gate` (the synthesized netlist) | 4,376 and 4,315 checks, 0 errors |

The worst pairs are 16 + 16 (either order) followed by 15 + 11 + six single channels or by
seven sub-bands of 3 and one of 11, at `16m + 126` (T_C + 81). The margin to T_V at T_C = 45
is still one cycle, measured and not derived.

