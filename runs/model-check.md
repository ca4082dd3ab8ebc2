# Model check of the plan switch

rumur 2025.02.02 (Debian package), generated C built with `cc -O2 -mcx16`, 3 verifier threads. Every run below was started with `make -f formal/model.mk` from the repository root, which is what `make model` runs once the top Makefile includes the fragment.

## Models as specified

`make -f formal/model.mk model` passes (exit 0, 1 min 48 s wall clock):

```
model plan_switch: 198630 states, 3158663 rules fired in 5s.
model allocator: 5675380 states, 11872043 rules fired in 92s.
model toggle: 249 states, 1011 rules fired in 0s.
```

Each log ends in `No error found.`, including the liveness properties. The plan-switch model was also run with `REPEAT` set to 1, 2 and 3 in a scratch copy. All pass (29,895, 70,900 and 127,145 states), which backs the statement in the specification that safety does not depend on the number of repetitions.

## Planted faults

Each planted fault was run with `make -f formal/model.mk model-<name> BUG_<name>=<n>`. Every one failed with exit 2 from make and the error below. State counts at the failure vary from run to run because the verifier is multi-threaded.

| Model | n | Error reported | Trace length (steps) |
|---|---|---|---|
| plan_switch | 1 | corrupted control word 0 plays another map | 13 |
| plan_switch | 2 | active map while a switch is scheduled | 18 |
| plan_switch | 3 | next map changed under its version | 13 |
| plan_switch | 4 | corrupted control word 0 plays another map | 14 |
| allocator | 1 | slot given to two sub-bands | 24 |
| allocator | 2 | sub-band without its slots | 29 |
| allocator | 3 | reassembly and framer use different maps | 16 |
| toggle | 1 | sender idle with a request outstanding | 5 |
| toggle | 2 | sender idle with a request outstanding | 5 |
| toggle | 3 | dropped request never made | 8 |

For toggle faults 1 and 2 the shortest failure is the sender losing track of its own request. With that one assertion taken out in a scratch copy, both faults give the false request of the earlier rule in 6 steps: a request, a sender reset that clears the toggle, and the receiver serving the request and then a second one that was never made.

Fault 4 of the plan-switch model is the fix first suggested for the single announcement (repeat the next map, send the active map afterwards, version in every frame, mute while the version is missing). Its counterexample is a remote that loses all four next-map messages and then meets one corrupted control word 0 showing the old version after `F`. That is why the remote's choice of map rests on the horizon and not on control word 0.

## Checks that must fail

| Case | Command | Result |
|---|---|---|
| rumur missing | `PATH=/nonexistent /usr/bin/make -f formal/model.mk model` | exit 2, `model: rumur not found, install the rumur package` |
| time-out | `make -f formal/model.mk model-allocator MODEL_TIMEOUT=5` | exit 2, `model allocator: timed out after 5 s` |
| unknown fault | `make -f formal/model.mk model-toggle BUG_toggle=7` | exit 2, `no such planted fault` |

## Allocator model cut

The first version of the allocator model let the host write any sub-band of the plan registers in every cycle, interleaved with the build. It was stopped after 30 minutes at 250 million states and 14 GB with 10 million states still queued and no error. The plan registers are copied into the pending plan table in the commit cycle, so those writes cannot reach the build. We removed them, let the commit choose the whole plan, limited frame steps to the pending switch and undefined the bank left behind by a switch.

| Allocator model | States | Time |
|---|---|---|
| host writes in every cycle | over 250,000,000 (stopped) | over 1800 s |
| commit chooses the plan, frames only while pending | 12,125,834 | 259 s |
| and the idle bank undefined, generation kept as one bit | 5,675,380 | 92 s |

## Scenarios

Every counterexample above is kept in `tests/cases/protocol/`. The scenarios use full-size plans, so a failure of the model at 4 slots becomes the same case at 16.

| Scenario | Counterexample |
|---|---|
| cw0_version_corrupt | plan_switch 1 |
| core_reset_pending | plan_switch 2 |
| commit_while_pending | plan_switch 3 |
| missed_announcement | plan_switch 4, and the single announcement of the earlier plan |
| remote_restart | restart of the remote before and after `F` (the second case of the earlier plan) |
| place_same_run | allocator 1 |
| defragment_full_port | allocator 2 |
| switch_lead | allocator 3 |
| toggle_host_reset | toggle 1 and 2 |
| toggle_core_reset | toggle 1, receiver side |
| toggle_first_cycle | toggle 3, and a request held across a receiver reset |

## Not checked

The scenarios have not been replayed, because the top-level testbench and the allocator RTL do not exist yet. Their syntax was checked against the format in the specification with a scratch script only. The plan-switch model trusts the CRC and does not model the frame-number check of control word 0 or the remote's recovery from a contradicting message, which it reports as an error instead. The allocator model has one port, 4 slots and 3 contexts.

## Host bus model

`formal/murphi/host_bus.m` follows `qspi_slave` and `register_master` edge by edge with the core clock stopped and restarted inside a core reset. Same rumur package and build as above, on `bb77f0d`, each run with `make -f formal/model.mk model-host_bus` and the settings in the table. Times are those rumur reports, without the 4 to 5 s of rumur and the C compile. State counts of failing runs vary because the verifier is multi-threaded.

| Run | Result | States | Time |
|---|---|---|---|
| `make model` on `7eeac6c`, before the model | exit 0 (plan_switch 198,630, allocator 5,675,380, toggle 249 states) | | 1 min 40 s wall clock |
| `make -k model` | exit 2, the first three as before, host_bus fails | | 2 min 11 s wall clock |
| host_bus as committed (`STOPS_host_bus=2`) | `PLAN_COMMIT of a reset not reported as dropped`, 185 steps | 4,245,188 | 10 s |
| `STOPS_host_bus=7` | the same error | 15,996,989 | 43 s |
| `STOPS_host_bus=1` | `No error found`, liveness included | 2,807,216 | 12 s |

The counterexample is one core reset with two stops of the clock. An ID read is handed over while the clock is stopped, and a `PLAN_COMMIT` samples the done toggle on rising edge 11 while the core is still behind. The clock then runs for a few core edges, long enough for the done toggle to catch up but not for the lost toggle, which the commit flips on edge 13 after the clock has stopped again. The next ID read finds the core done, is handed over and clears `lost_noted`. A second `PLAN_COMMIT` is held back behind it and flips the lost toggle back. When the clock runs for good the core sees the read dropped and no change of the lost toggle, so the release reports nothing. A scratch copy without the late synchronizer outcomes and with no limit on the stops gives the same error (1,868,192 states).

`make test-host-restop` replays the case on the RTL with five core edges started 0 to 60 ns before rising edge 11, in steps of 2 ns. It fails with `0 drops` at every start from 0 to 40 ns (21 of 31 points) and gives one drop from 42 ns on.

In a scratch copy the SCK side took the core's `lost_seen` back through two SCK flops and flipped the lost toggle only while that matched it. That copy passed with no limit on the stops (6,512,072 states, 34 s). Metastable outcomes on that new path were not modelled, and the RTL was not changed.

### Planted faults

Each fault was run with `BUG_host_bus=n` at `STOPS_host_bus=1`, where the unplanted model passes, and again at 2. Every run failed with exit 2.

| n | Error at one stop | Steps | States | Error at two stops |
|---|---|---|---|---|
| 1 | transfer neither taken nor dropped | 45 | 99,737 | the same |
| 2 | `PLAN_COMMIT` of a reset not reported as dropped | 84 | 332,724 | the same |
| 3 | `PLAN_COMMIT` of a reset not reported as dropped | 174 | 1,107,845 | the same |
| 4 | read that the core did not finish returns another value | 74 | 134,653 | the same |
| 5 | read that the core did not finish returns another value | 98 | 207,351 | the same |

At two stops faults 2 and 3 give the error of the unplanted model, so only the runs at one stop show that the model catches them. `BUG_host_bus=6` fails with `no such planted fault`.

Three more scratch copies, at one stop, show that the other properties can fail. A release 3 core cycles after the clock runs again gives `transfer of a stopped-clock reset not dropped`. With no upper limit on the SCK period, a read samples the done toggle on rising edge 3 while the core is behind, the reset ends before rising edge 5, and the model gives `transfer held back outside a core reset`. So a host that pauses SCK inside a transfer for longer than the reset lasts after the clock restarts (over a thousand core cycles) can lose a transfer outside any reset. A release after 24 core cycles instead of 16 passes (3,702,792 states).

### Host unit test

| Run | Result |
|---|---|
| `make test-host` | 31,546 checks, 0 failed, 1 min 9 s |
| `make test-host-planted` | 6 of 6 caught, 12 min |
| `make test-host-restop` | 21 of 4,949 checks failed, as above |

The planted copy `held` hands a transfer over whatever the done toggle says. It reads `0x5d450200` in the stopped-clock reads and drops no commit. The copy `lost` never flips the lost toggle and is caught only by the new stopped-clock cases with an ID read before the commits (`0 drops, 0 commits issued`). Before those cases every commit of the stopped-clock test was the first transfer of its reset, so it was handed over and the lost toggle never moved.

### Lost toggle echo

The mend sends the core's `lost_seen` back to the SCK side through two `async_reg` flops, and a held-back `PLAN_COMMIT` flips the lost toggle only when that echo equals it. The model follows it edge by edge, and the echo flops may resolve late in the SCK edge after `lost_seen` changed. Runs on `fc38e90` with the same rumur package and build, the first row on `0d59e90` before the mend.

| Run | Result | States | Time |
|---|---|---|---|
| `STOPS_host_bus=2`, before | `PLAN_COMMIT of a reset not reported as dropped` | 3,943,923 | 10 s |
| `STOPS_host_bus=1` | `No error found` | 2,773,484 | 14 s |
| `STOPS_host_bus=2` | `No error found` | 7,222,160 | 42 s |
| `STOPS_host_bus=7` | `No error found`, liveness included | 34,409,128 | 206 s |
| `make model`, all four | exit 0, host_bus as at two stops | | 2 min 7 s wall clock |

Every planted fault was run at one and two stops, and each failed with exit 2 except fault 6 at one stop. Fault 6 lets a hand-over allow the next flip whatever the echo, which is the SCK side's rule before the mend, so it passes at one stop as that rule did. Steps count the rules in the trace.

| n | Error at one stop | Steps | Error at two stops | Steps |
|---|---|---|---|---|
| 1 | transfer neither taken nor dropped | 71 | the same | 45 |
| 2 | `PLAN_COMMIT` of a reset not reported as dropped | 84 | the same | 84 |
| 3 | `PLAN_COMMIT` of a reset not reported as dropped | 136 | the same | 137 |
| 4 | read that the core did not finish returns another value | 69 | the same | 101 |
| 5 | read that the core did not finish returns another value | 72 | the same | 102 |
| 6 | none, 3,140,420 states | | `PLAN_COMMIT` of a reset not reported as dropped | 162 |

Scratch copies with a longer SCK period (`SCK_MAX` core cycles between rising edges, the gap counter widened to match) show the limit that `doc/interface.rst` now states for the host. With the release 16 core cycles after the restart, `SCK_MAX` = 4 fails with `PLAN_COMMIT of a reset not reported as dropped` (the commit is held back two cycles before the release), and 5 to 8 fail with `transfer held back outside a core reset`. With the release after 20 cycles `SCK_MAX` = 5 passes (12,081,756 states) and 6 fails, and after 24 cycles 7 passes (18,168,644 states) and 9 fails. So two SCK periods and 8 to 9 core cycles must fit between the restart and the release. The real release comes more than a thousand core cycles (8.3 µs) after the restart, so a rising edge at most every 4 µs is enough. No change of the RTL closes this, because the SCK side cannot learn of the release without an SCK edge.

| Test | Before the mend | After |
|---|---|---|
| `make test-host-restop` | 21 of 4,949 checks failed, `0 drops` at 21 of 31 start times | 4,991 checks, 0 failed |
| `make test-host` | 31,546 checks, 0 failed (host unit test above) | 31,546 checks, 0 failed |
| `make test-host-planted` | 6 of 6 caught | 7 of 7 caught, 11 min 52 s |

The 42 extra checks of the restop run are the two checks of each dropped-commit pulse at the 21 start times that gave none before. The new planted copy `echo` ignores the echo, so every held-back commit flips the lost toggle. `make test-host` catches it with two commits behind an ID read in a stopped-clock reset (`0 drops, 0 commits issued`).
