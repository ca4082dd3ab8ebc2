# Full image with every unit

The image of `runs/pnr-full-10.md` routed on two seeds at 67 % of the logic cells and reached
61.21 MHz on the core clock. This round changed the structure of the netlist as that record
asked (per-unit reset and grid copies, registered unit boundaries, copies of shared registers
that yosys cannot merge), laid the hard blocks out in the order of the data flow, and added
every unit that was missing: the allocator with its per-unit plan stages, the band monitors,
the snapshot unit with its HyperRAM controller, and the register bus with the alarms and clock
monitors. Every run below placed with the flags of `make pnr` (`--placer static --pre-place
flow/floorplan.py --no-tmdriv`, the real LPF, no allow-fail or allow-unconstrained option) and
routed with the settings of `runs/pnr-full-10.md`, unless it says otherwise.

## Floorplan

`flow/floorplan.py` now binds each unit's multipliers and block RAMs from left to right in the
order of the data flow, band 0 above band 1: the channelizers on the left, the transform units
in the middle columns, the reassembly units and framers on the right, the band monitors beside
the channelizers' outputs and the snapshot unit at the HyperRAM corner. The multipliers are 152
of 156, so ports 3 and 1 take what the DSP rows leave. `make floorplan` draws each unit's region
box over the placement (`runs/pnr-floorplan.png`).

The regions were first handed to the placer with `ctx.constrainCellToRegion`. On the netlist of
`410363e`, the static placer ran 1,169 global iterations against 569, ended with a density penalty
of 698 against 23 and a wire estimate of 1,027,715 against about 570,000, and then did not finish
strict legalisation in 11 minutes. HeAP stopped with `Unable to find legal placement for cell
'$nextpnr_CCU2C_2062$CCU2_COMB0' ... after 10001 attempts`. The regions are therefore checked
(every hard block inside its unit's box, at least 1.5 logic sites per logic cell) and drawn, but
not given to the placer.

| Netlist, seed 1 | Old hard-block layout | Data-flow layout |
|---|---|---|
| `410363e`, placed wire (HPWL after legalisation) | 630,647 | 622,934 |
| `410363e`, core estimate without the reset paths | 53.0 MHz | 53.1 MHz |
| `2b46b0a`, placed wire (`tools/wire_length.py`) | 685,766 | 655,709 |
| `2b46b0a`, core estimate (`make placed-paths`) | 48.4 MHz | 52.1 MHz |

The data-flow layout takes 1.2 to 4.4 % less wire. It does not move the estimate on `410363e`,
whose worst paths were the merged grid decodes that the copies below remove.

## Run 1: reset and grid copies, band monitors, register bus (`2b46b0a`)

This netlist has the copy trees, the registered unit inputs, the two band monitors and the new
register bus, and no allocator or snapshot unit. It packs into 61,065 logic cells (73 %) and
54,168 flip-flops (64 %), against 56,802 and 48,413 for `410363e`.

| Seed | Overused wires at iteration 10 | 20 | 30 | 40 | 50 |
|---|---|---|---|---|---|
| 1 | 14,509 | 8,235 | 6,319 | 6,213 | 8,193 |
| 2 | 14,762 | 7,883 | 5,580 | 5,358 | 6,521 at 48 |
| 3 | 14,627 | 7,825 | 5,697 | 5,712 | 7,194 |
| 4 | 14,758 | 8,028 | 5,925 | 5,679 | 7,079 |
| `410363e`, seeds 1 to 4 | | | | | 935 to 1,159 |

Every seed turned and rose after iteration 40, and the run was stopped at iteration 51. The
placement estimate put the register bus first at 52.1 MHz:

    0.45  core.monitor1.request_address flip-flop (57,48) -> system.bus decode LUT (114,41)
    6.55  system.bus decode LUT (114,41) -> plan_registers.reply logic (66,52)
   ...
   19.21  end of path

Every unit registered the same bus request, and yosys kept one set of those flip-flops, the band
1 monitor's, for all units and shared their address decode across the die. Each unit's input
register is now a `copy_reg` (`rtl/core/reg_port.sv`).

## Run 2: every unit (`a39e2d3`)

With the allocator, the plan stages and the snapshot unit the image synthesizes to 60,025 LUT4,
59,985 flip-flops, 179 EBRs and 152 multipliers, and packs into 68,984 logic cells (82 %). It
placed with 842,889 to 864,427 of wire on seeds 1 to 4, and the estimate fell to 47.0 MHz:

    0.45  core.plan_allocator.request_q flip-flop (60,49) -> map_loaded logic (60,47)
   ...    allocator readback across 45 columns
   21.30  end of path
    0.45  core.port[2].framer_unit.incoming flip-flop (48,40) -> core.port[0].reasm_plan_stage (123,78)
   19.77  end of path

The second kind is the same merge again: every plan stage registered the same plan switch
bundle, and yosys kept one register, placed at one end of the die, for all of them. Each copy now
takes its unit's own reset, which keeps the copies apart. The allocator's own path was closed out
of context (163.69 to 171.79 MHz at 160 MHz, `runs/ooc-alloc.md`). The routing run of this
placement first stopped on the HyperRAM read strobe, a global clock without a FREQUENCY line in
the LPF, which now has one. The routing figures first given here for seed 1 (14,470 overused wires at
iteration 10 to 7,609 at 50) came from a log of the run 1 netlist. Routed again, this placement
gives 41,260 at iteration 9 and turns at iteration 11 (`runs/pnr-full-12.md`).

Timing-driven placement of the same netlist on seed 1 took 861,521 of wire against 842,889 and
gave a core estimate of 45.2 MHz against 47.0, so it was not routed.

## Run 3: every unit with the fixes (`d05e47a`, `make pnr-seeds`)

The plan stage copies, the allocator and framer timing closure and the strobe constraint are
in. The netlist takes 60,126 LUT4 and 61,784 flip-flops and packs into 69,100 logic cells (82 %)
and 61,999 flip-flops (74 %). It placed with 924,641, 940,285, 925,296 and 934,231 of wire on
seeds 1 to 4. The separate plan stage copies took the allocator's share of the wire from 25,420
to 55,629 on seed 1. The core estimate of seed 1 is 42.4 MHz, on a reassembly unit's plan latch
that the placer put 106 columns from its unit:

    0.45  core.port[2].reasm_reset copy (10,41) -> core.port[2].reasm_unit plan latch enable (111,26)
   10.50  enable LUT (111,26) -> core.port[2].reasm_unit.subband flip-flops (5,77)
   23.57  end of path

`runs/pnr-floorplan.png` is the placement of seed 1 of this run, with the unit regions drawn
(`make floorplan`). At 82 % of the logic cells the placer's legalisation moved cells by 236,000 to 253,000 units of
wire against 92,000 at 73 %, and puts registers wherever there is room.

Routing was worse than in run 2:

| Run, seed | Overused wires at iteration 1 | 5 | 9 |
|---|---|---|---|
| run 2, seed 1, routed again (`runs/pnr-full-12.md`) | 74,729 | 46,148 | 41,260 |
| run 3, seeds 1 to 4 | 79,327 to 80,045 | 55,343 to 57,243 | 53,420 to 56,475 |

All four seeds were stopped at iteration 9. Between runs 2 and 3 the plan switch copies became
one per unit, and the allocator's place stage and the framer were restructured for timing. To
tell these apart, the netlist of `031bf64` was synthesized once more with the plan switch copies
merged again as in run 2 (a scratch copy, not committed) and placed and routed on seed 1. It
placed with 876,701 of wire against 924,641, and routed with 76,488 overused wires at iteration
1, 49,996 at 5 and 45,884 at 9, and was stopped. The separate copies therefore cost about 5 % of
the wire. The step from run 2 that remains is placement variation (`runs/pnr-full-12.md`). The separate copies were kept, because the merged
register is a die-crossing path by construction.

## Cause

The image with every unit does not fit the device well enough to route. It is at 82 % of the
logic cells against 67 % for the image that routed, and the transform units alone take 28,432
LUT4 and 24,401 flip-flops, against the plan's 9,000 LUTs for both. The new units are within
their budgets (allocator 3,379 LUT cells of 3,500, band monitors 1,241 of 1,500 each, snapshot
unit 2,410 of 2,500), so the area must come out of the transform unit, which is a change of its
architecture and needs its own review first. The structural fixes of this round removed the
worst paths of `runs/pnr-full-10.md` (the reset through its DCCA LUT, the merged grid decodes and
phase counters), and each merge that the denser netlists showed next (register bus inputs, plan
switch copies) was found in the placement estimate and removed.

## Not done

No run of this round finished routing, so there are no routed figures, no hold report and no
routed crossing skews for the image with every unit. The region constraints could not be used.
The transform unit's area was not reduced.
