# Out-of-context timing of the host bus units

The core-clock units of the host bus were placed and routed alone at 160 MHz on seeds 1, 2 and 3
with `make ooc-host` (synth_ecp5 -nowidelut, nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --freq 160), on the RTL of the host-bus branch after the split of the bus.

| Unit | LUTs (TRELLIS_COMB) | Flip-flops | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| system_registers | 168 | 201 | 206.78 MHz | 218.48 MHz | 196.62 MHz |
| legacy_plan | 588 | 1,175 | 171.64 MHz | 178.57 MHz | 175.62 MHz |
| register_master, one unit | 4 | 88 | 734.75 MHz | 710.23 MHz | 677.97 MHz |

```
Info: Max frequency for clock 'clk': 196.62 MHz (PASS at 160.00 MHz)
Info: Critical path report for clock 'clk' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source bus_TRELLIS_FF_Q_8.Q
Info: 1.58 ns logic, 3.50 ns routing
```

The worst path of the system registers runs from the registered request address through the
write decode into the realign request, five LUT levels. The legacy plan unit's worst path is the
read multiplexer of the 80 plan registers (1.29 ns logic, 4.53 ns routing on seed 1).

Not covered here: the master was timed with a single reply input, so the OR of the replies of
several units is not in these figures; das_top has two units, and each further unit adds a
32-bit input to the OR. The SCK side (`qspi_slave`) and the reference-clock PLL monitor were not
timed out of context; their clocks are 50 and 30 MHz. The crossing from the read value register
(core clock) into the SCK shift register has more than 90 ns of slack by construction
(`doc/specification.rst`, host bus turnaround) and was not read from a routed report.

## Host bus with a stopped core clock

The register master now returns zero for reads and reports a PLAN_COMMIT as dropped while the
core clock is stopped, through a done toggle back to the SCK side and a lost toggle for commits
held back (`doc/clocks_resets.rst`). `make ooc-host`, seeds 1 to 3:

| Unit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| register_master, before | 487.33 MHz | 437.45 MHz | 415.80 MHz |
| register_master, with the toggles | 373.13 MHz | 379.36 MHz | 415.45 MHz |
| system_registers | unchanged | | |

`host_if` synthesized alone grows from 80 to 94 LUT4 and from 231 to 239 flip-flops. The SCK
side was not timed out of context.

## Lost echo

The core now sends its last-seen lost toggle back to the SCK side through two flip-flops, and a
held-back PLAN_COMMIT flips the lost toggle only when that echo matches it (`doc/clocks_resets.rst`,
`runs/model-check.md`). `make ooc-host` on the branch of the change (merged as `63cac6f`), seeds
1 to 3:

| Unit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| register_master, with the lost echo | 423.37 MHz | 407.17 MHz | 415.45 MHz |
| system_registers | 198.81 MHz | 218.34 MHz | 216.87 MHz |

The register master keeps 94 flip-flops and 16 logic cells. The system registers' figures are
what the unit gives on the same tree before the change too; the older row above was made before
later register changes. `host_if` synthesized alone stays at 94 LUT4 and has 240 flip-flops
against 239. The SCK side was again not timed out of context, and the echo crossing was not
read from a routed report.
