# Full-size place and route, run 1: the design does not fit

Run: `make synth` then `make pnr` (seed 1, `--placer static`, the real LPF, no relaxing option) on
the tree of commit `06d1681` with the first transform unit (`rtl/xform/band_xform.sv`).

## Result

Synthesis finished (yosys 0.69, 19 minutes). nextpnr packed the netlist and started the static
placer, which could not spread the logic: after 690 iterations and 25 minutes the logic-cell
overlap stayed at 38 %, the excess of the design over the device, and the run was stopped.
There is no routed result, no Fmax and no timing figure from this run.

```
Info: 	        TRELLIS_COMB:  143087/  83640   171%
Info: 	          TRELLIS_FF:   65156/  83640    77%
Info: 	        TRELLIS_RAMW:    1332/  10455    12%
Info: 	              DP16KD:      80/    208    38%
Info: 	          MULT18X18D:     148/    156    94%
Info: overlap: COMB=38.1%, FF=4.4%, RAM=0.0%, MUL=0.0%
```

| Resource | Used | Plan budget | Device |
|---|---|---|---|
| logic cells (TRELLIS_COMB) | 143,087 | 55,400 | 83,640 |
| flip-flops | 65,156 | | 83,640 |
| EBRs | 80 | 134 | 208 |
| multipliers | 148 | 148 | 156 |

## Cause

The out-of-context runs of the units account for the total. One transform unit takes 62,079
logic cells (`runs/ooc-xform.md`), so the two bands take about 124,000 against a plan budget of
9,000. Its generic engine forms unit-coded sums over windows of 16 channels and 28 products in
wide multiplexer trees, and its two edge filters per band take about 18,000 cells. Every other
unit is within a few percent of its out-of-context figure: channelizers 2 x 5,877, reassembly
units 4 x 2,022, framers 4 x 1,507, capture 2 x 977.

## What followed

A second transform unit was written against the same interface and tests, with the history in
EBRs, one edge filter engine per filter type instead of one per lane, and one engine for every
sub-band (`rtl/xfc/`, `runs/ooc-xfc.md`). It takes 44,002 cells out of context, so two of them
still do not fit, and it routes at 52.7 to 61.0 MHz alone. It replaced the first unit in the
image; the place and route was not repeated, because the image still exceeds the device.
