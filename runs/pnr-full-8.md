# Full-size routing with a wider search box and three-digit edge coefficients

The earlier records stopped router2 after 53 to 90 iterations, at 7,400 to 9,900 overused wires,
and read that as a stall (`runs/pnr-full-5.md` to `runs/pnr-full-7.md`). This round let the runs go
on, widened the box in which router2 searches each net, and took 13 of the 58 signed digits out of
the `EL` trees of the edge filter. All runs placed with the flags of `make pnr` (`--placer static
--pre-place flow/floorplan.py --no-tmdriv`, the real LPF, no allow-fail or allow-unconstrained
option), wrote the placement out and routed it in a second nextpnr run (`--no-pack --no-place
--router router2 --router2-alt-weights`), with `router2/bbMargin/x` and `/y` set in the design's
settings, which is the flow of `make pnr` from `f73be09` on.

## Search box margin

router2 looks for a connection only inside the bounding box of its net, widened by
`router2/bbMargin` tiles (3 by default). nextpnr has no command-line option for it. On one
placement (seed 1 of the RTL of `ea42727`, 633,012 of placed wire) the same routing ran with three
margins:

| Margin | Overused wires at iteration 10 | 20 | 40 | 60 | 80 | 100 | 120 | 140 | Lowest |
|---|---|---|---|---|---|---|---|---|---|
| 3 (default) | 17,712 | 13,503 | 10,122 | 7,915 | 7,769 | 7,062 | 6,910 | 6,065 | 5,887 at 142 |
| 8 | 17,398 | 12,559 | 9,795 | 7,813 | 7,208 | 6,411 | 5,957 | 5,636 | 5,311 |
| 16 | 16,975 | 12,693 | 8,615 | 7,717 | 6,359 | 6,382 | 5,788 | 5,175 | 4,809 at about 150 |

Seeds 2 to 4 with a margin of 8 reached 7,688, 6,991 and 6,833 by iterations 70 to 79, where the
runs of `runs/pnr-full-7.md` with the default margin had 9,848, 8,881 and 9,475 at iterations 69
to 75. All of these runs were stopped. None of them stalled: the overuse was still falling by
about 10 % every 20 iterations when they were stopped, and the first seed went below the lowest
figure of every earlier record. `make pnr` now uses a margin of 16.

## Three signed digits per part of EL

`EL` was fixed again with at most 3 signed digits per part (`runs/model-analysis.md`, every case
of `make analysis` passes). The P and Q trees of each edge filter go from 30 and 28 digits to 24
and 21. At `1185475`:

| Image | Logic cells | Flip-flops | Placed wire, seeds 1 to 4 | Placement estimate of the core clock |
|---|---|---|---|---|
| `ea42727` (`runs/pnr-full-7.md`) | 57,665 | 48,633 | 632,578, 634,976, 626,897, 629,350 | 35.0 to 38.1 MHz |
| `1185475` | 56,832 | 48,413 | 617,442, 617,697, 616,776, 620,876 | 43.6 to 45.1 MHz |

Routed with a margin of 16 (seed 1 also with the default margin, from the same placement):

| `1185475`, seed, margin | Overused wires at iteration 20 | 40 | 80 | 120 | 160 | 200 | Lowest | Last |
|---|---|---|---|---|---|---|---|---|
| 1, 16 | 11,034 | 7,807 | 5,453 | 4,733 | 3,752 | 3,226 | 3,226 at 200 | 3,238 at 246 |
| 1, 3 | 11,876 | 8,220 | 5,801 | 4,468 | 4,228 | 4,165 | 3,711 at 205 | 4,404 at 237 |
| 2, 16 | 11,695 | 8,413 | 5,680 | 4,559 | 4,330 | 3,945 | 3,564 at 215 | 3,564 at 215 |
| 3, 16 | 11,815 | 8,358 | 5,646 | 4,505 | 4,427 | 4,258 | 4,035 at 196 | 4,075 at 205 |
| 4, 16 | 11,657 | 8,594 | 5,754 | 4,722 | 4,476 | 4,022 | 3,505 at 232 | 4,228 at 295 |

The runs were still iterating, at about 1.5 iterations a minute, when they were stopped for the
landing. Up to about iteration 200 the overuse fell by about 10 % every 20 iterations. After that
it moved up and down by about 10 % without a clear trend on every seed, so the runs may be
settling at about 3,200 to 4,200 overused wires rather than converging. The one-unit image of
`runs/pnr-full-6.md` routed after 1,178 iterations from 6,387 overused wires at iteration 10. The
full image is at less than half the overuse that the earlier records ended with.
`make pnr` was also started on the same netlist and placement. Its first iterations differ from
the hand-started run of seed 1 by under 1 % (52,404 against 52,658 overused wires at iteration 1),
so router2 does not repeat a run exactly, and it was at 7,071 at iteration 50 when it was stopped.

`runs/pnr-floorplan.png` is the placement of seed 1 of `1185475`, drawn by `make floorplan` on
`f73be09`, which gave the same 617,442 of placed wire as the hand-started run of that seed.

## Critical path of a placement

nextpnr prints a placement estimate per clock, but with `--report --detailed-timing-report` on a
run with `--no-route` the report's list of critical paths is empty, so the path behind the
placement estimate of the core clock was not read (README, known issue 22).

## Not done

No run has finished routing, so there is still no routed Fmax, hold, routed crossing skew, QSPI
budget from routed delays or bitstream. `make pnr` was started and stopped while routing, so it was
not run to its end.
