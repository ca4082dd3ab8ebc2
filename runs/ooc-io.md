# Out-of-context timing of the ADC capture and the link serializer

The capture unit (`adc_capture` with its lanes, phase detector and elastic buffer) and the link
serializer were placed and routed alone at 160 MHz, a third above the 120 MHz of their clocks,
on seeds 1, 2 and 3. Out of context nextpnr has no pins, so the I/O primitives that need a
pin-constrained PIO (DELAYF, IDDRX2F, ODDRX2F) were cut out after flattening and their fabric
sides made into ports. The paths through those primitives are therefore not in these figures.

Commands, from the repository root:

```
yosys -p "read_slang rtl/das_pkg.sv rtl/io/reset_sync.sv rtl/io/sync_level.sv rtl/io/adc_lanes.sv \
  rtl/io/phase_detect.sv rtl/io/elastic_buffer.sv rtl/io/adc_capture.sv sim/ecp5/DELAYF.sv \
  sim/ecp5/IDDRX2F.sv --top adc_capture -DSYNTHESIS --blackboxed-module DELAYF --blackboxed-module IDDRX2F; \
  hierarchy -top adc_capture; flatten; expose -input w:lanes.gear; expose w:lanes.move w:lanes.loadn; \
  delete t:DELAYF t:IDDRX2F; synth_ecp5 -nowidelut -top adc_capture -json build/io/ooc/capture.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 160 \
  --json build/io/ooc/capture.json --seed N --report build/io/ooc/capture_sN.json

yosys -p "read_slang rtl/das_pkg.sv rtl/io/link_serializer.sv sim/ecp5/ODDRX2F.sv --top link_serializer \
  -DSYNTHESIS --blackboxed-module ODDRX2F; hierarchy -top link_serializer; flatten; expose w:held; \
  delete t:ODDRX2F; synth_ecp5 -top link_serializer -json build/io/ooc/link.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer heap --freq 160 \
  --json build/io/ooc/link.json --seed N
```

## Capture unit

The first version trained all seven lanes at once, each with its own eye search registers. It
took 1,473 LUTs and 662 flip-flops, and the word clock closed at 164 to 168 MHz after routing.
Training one lane at a time with a single eye search cut it to 1,041 LUTs, but seed 2 then
missed on the word clock:

```
ERROR: Max frequency for clock     'word_clk': 156.84 MHz (FAIL at 160.00 MHz)
```

The critical path ran from the lane words through the one-hot and position decode of all
seven lanes into the alignment commit. The per-lane stability and bit position are now
registered, which costs 21 flip-flops and one word clock cycle in the training schedule.

| Version | LUTs | FFs | word_clk MHz (seeds 1, 2, 3) | core_clk MHz (seeds 1, 2, 3) |
|---|---|---|---|---|
| parallel training | 1,473 | 662 | 166.3, 164.5, 167.6 | 188.8, 199.9, 193.9 |
| one lane at a time | 1,041 | 479 | 162.3, 156.8 (fail), 166.2 | 187.2, 190.2, 188.3 |
| registered lane decode | 1,001 | 500 | 183.3, 191.1, 185.0 | 193.7, 192.1, 202.4 |
| stored phase kept through core resets | 977 | 500 | 179.4, 189.8, 194.4 | 181.9, 198.3, 195.1 |

### Registered eye search

On routed seed 3 of the full image the ADC 1 word clock failed at 109.61 MHz on the eye
search of lane training: the compare of `run_length + 1` with `best_length` fed the update of
`best_length` and `best_start` through eight LUT levels (`runs/pnr-full-10.md`). The search
runs once per tap step, and every step follows at least `SETTLE + CHECK` cycles in which the
lengths do not change, so the comparison and the test for an empty run are now registered
every cycle and used a cycle later. The unit testbench checks at every step of every training
run that the registered flags equal the comparison of the present lengths (896 steps per band
and run in `make test-io`), and the trained taps and shifts are the same as before the change.

Both versions were synthesized with `synth_ecp5 -nowidelut`, as in `flow/synth.tcl`, and
routed at 160 MHz on seeds 1 to 3 side by side (the earlier rows above were synthesized
without `-nowidelut`):

| Version | Logic cells | FFs | word_clk MHz (seeds 1, 2, 3) | core_clk MHz (seeds 1, 2, 3) |
|---|---|---|---|---|
| before, `-nowidelut` | 856 | 500 | 172.56, 181.65, 175.62 | 178.76, 173.40, 179.08 |
| registered eye search | 850 | 502 | 180.86, 190.15, 181.62 | 181.55, 173.04, 182.92 |

Before the change the worst word clock path of seed 2 started at `run_length` (2.23 ns of
logic). After it, no seed has an eye search path as its worst; the worst on every seed is the
alignment commit, from the registered lane positions through six LUT levels into
`trained_store`:

```
Info: Max frequency for clock     'word_clk': 180.86 MHz (PASS at 160.00 MHz)
Info:   clk-to-q  0.40  0.40 Source lanes.lane_position_TRELLIS_FF_Q_8.Q
Info:    routing  1.01  5.06 Net lanes.commit (76,60) -> (71,63)
Info: 1.48 ns logic, 4.05 ns routing
```

Whether the routed full image loses the failing path on seed 3 was not checked, because the
full place and route takes about an hour per seed.

### Gearing start-up

The edge clock start-up (`gearing_start.sv`) added a state to the capture control, which waits
there for the sequence, and the sequencer itself. The command above then also reads
`rtl/io/gearing_start.sv`. On the first run the core clock of seed 1 failed:

```
ERROR: Max frequency for clock     'core_clk': 156.67 MHz (FAIL at 160.00 MHz)
Info:   clk-to-q  0.40  0.40 Source buffer.write_seen_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  6.38 Source count_TRELLIS_FF_Q_20.DI
Info: 1.65 ns logic, 4.73 ns routing
```

The path ran from the sampled write pointer through the fill subtraction and its compare
into the decision of the running state and on into the 21-bit control timer, whose next value
now also depends on the new state. The fill check is now registered (`fill_bad`), so a band
whose fill moves goes down one cycle later, which the buffer lag of about eight words absorbs.
`make test-io`, `make test-short`, `make test-relock` and both planted targets pass with it.

| Version | Logic cells | FFs | word_clk MHz (seeds 1, 2, 3) | core_clk MHz (seeds 1, 2, 3) |
|---|---|---|---|---|
| with the start-up sequence | 881 | 518 | 190.66, 200.24, 190.48 | 156.67 (fail), 174.79, 181.49 |
| fill check registered | 885 | 519 | 211.28, 201.49, 186.85 | 204.29, 224.42, 203.38 |

With the fill check registered, the worst core clock path is the control timer into the state
register (1.95 to 2.01 ns of logic). The worst word clock path of seeds 2 and 3 is the end of a
lane's eye search, the compare of `best_length` with the minimum eye into the lane index
(2.14 ns of logic), and of seed 1 the alignment commit. The sequencer alone, on its own clock
as on `phase90_clk` for the link, takes 30 logic cells and 16 flip-flops and reaches 336.13,
351.37 and 363.11 MHz on seeds 1 to 3 (`synth_ecp5 -nowidelut`, `--placer static --freq 160`).

### Eye kept on retraining

A retraining now keeps lane 0 in the eye that holds its stored delay (`adc_lanes.sv`), because
at a board phase of 3.90 ns a second training had moved band 0 by a sample. The comparison with
the stored tap is registered like the run flags.

| Version | Logic cells | FFs | word_clk MHz (seeds 1, 2, 3) | core_clk MHz (seeds 1, 2, 3) |
|---|---|---|---|---|
| stored eye kept on retraining (final) | 889 | 522 | 186.01, 198.41, 198.06 | 203.79, 204.37, 210.84 |

The worst word clock path of every seed is now the alignment commit (1.29 ns of logic), and the
worst core clock paths run into the control state register:

```
Info: Max frequency for clock     'word_clk': 186.01 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock     'core_clk': 203.79 MHz (PASS at 160.00 MHz)
```

The phase clocks reach 340 MHz or more on every seed, since each drives only a few sampling
flops. Distributed RAM: 7 TRELLIS_RAMW (the 16 by 28 bit buffer).

The unit is still above its budget of 600 LUTs. The remaining bulk is the training sequencer
and its counters, the per-lane delay targets and comparators, the bit shift multiplexers and
the capture control with its 21-bit timer.

### Exact fill check and decided ties

A word clock cycle lost or gained now takes the band down, because the fill must keep exactly
the value of the restart, three far readings in a row take a running band down, and a window
two eighths from the stored phase is decided (`doc/capture.rst`, elastic buffer and slip
decision). The same commands at 160 MHz, seeds 1 to 3:

| Version | Logic cells | FFs | word_clk MHz (seeds 1, 2, 3) | core_clk MHz (seeds 1, 2, 3) |
|---|---|---|---|---|
| before, `a717446` | 899 | 526 | 184.71, 206.27, 204.33 | 211.86, 203.87, 209.78 |
| verdict decoded into the control state | | | | 148.99 (fail), 144.53 (fail), passed |
| verdict registered in two steps | 950 | 532 | 186.67, 192.98, 190.80 | 187.97, 191.53, 181.75 |
| stored phase moved at every release, tracking over one and two eighths | | | | 159.16, 154.63, 155.67 (all fail) |
| tracking readings registered (final, `18ba332`) | 975 | 538 | 188.08, 172.29, 191.20 | 174.00, 186.29, 181.85 |

The decoded verdict first fed the control state through the phase compare and the mask decode
in one cycle. Registered in two steps, the window end acts on the readings up to two cycles
before it, which the 64-cycle window allows.

The move of the stored phase at every release first put the phase compare in front of the
stored phase's own update, and every seed missed. The tracking count now takes its readings
registered, which costs one stale count after a step of the stored phase.

### New target during a decision, heartbeat wait and registered window end

A new target now restarts a slip decision in progress and takes a running band down for a new
decision, the edge clock restarts only after 64 cycles of heartbeat counted from the entry into
DOWN, and the last cycle of a window is registered (`doc/capture.rst`). The same commands at
160 MHz, seeds 1 to 3:

| Version | Logic cells | FFs | word_clk MHz (seeds 1, 2, 3) | core_clk MHz (seeds 1, 2, 3) |
|---|---|---|---|---|
| before, `18ba332` | 975 | 538 | 188.08, 172.29, 191.20 | 174.00, 186.29, 181.85 |
| target restarts the decision, `7eeac6c` | 985 | 538 | 186.60, 191.57, 173.52 | 175.93, 172.71, 167.03 |
| target also takes a running band down, `5154b87` | 992 | 538 | 168.52, 160.77, 180.21 | 177.37, 181.72, 175.93 |
| heartbeat counted from DOWN, `9d09e56` | 994 | 538 | 180.15, 162.76, 171.38 | 168.24, 176.30, 154.46 (fail) |
| window end registered (final, `f25701a`) | 996 | 539 | 202.31, 199.96, 188.01 | 200.24, 204.29, 198.18 |

The path that failed on seed 3 of `9d09e56` was already there: the 21-bit timer compare fed the
window end, the registered verdict and the stored phase's next value in one cycle, eight LUT
levels, and the heartbeat change only moved the placement:

```
ERROR: Max frequency for clock     'core_clk': 154.46 MHz (FAIL at 160.00 MHz)
Info:   clk-to-q  0.40  0.40 Source count_TRELLIS_FF_Q_18.Q
Info:      setup  0.00  6.47 Source stored_TRELLIS_FF_Q_2.DI
Info: 1.84 ns logic, 4.64 ns routing
```

The window end now comes from a register loaded at count 62. A window runs from count 0 to 63
without a jump, and every change of state in its cycle 62 leaves MEASURE, so the register equals
count 63 in every window; a Verilator check compares the two. The word clock logic did not
change in any row, and its worst path on every seed starts at the lanes' registered stability or position flags, so
its spread (160.77 to 202.31 MHz) is placement alone. The initial state of the final row changes
no cell.

## Link serializer

Without the ODDRX2F the serializer is its 64-bit word register and nothing else, with no
register-to-register path, so nextpnr reports no clock figure for it. With `--placer static`
the run did not finish within 30 minutes on any seed (the placer iterated with zero wire
length, because the design has no internal nets) and was stopped. With `--placer heap` it
routes on all three seeds. The timing of the ODDRX2F inputs is covered by the routed top level
instead, where the core clock met 120 MHz with the serializer in place.

## Top level against the LPF

das_top was also packed, placed and routed with `constr/das.lpf` and no option that relaxes
constraints, on seed 1. The core datapath was a stand-in with the das_core ports (a frame
timer and a link word counter), because the core units do not synthesize yet, so only the
clock tree, the pins and the I/O units are representative. Three runs failed before the
clock tree took its present form:

```
ERROR: failed to route bank 7 ECLK0 to X0/Y46/CLKDIV0.CLKI
ERROR: Unable to route edge clock source 'link_eclk' to pin 'link_bridge.CLK0' using dedicated routing.
ERROR: Unable to route edge clock source '$PACKER_GND_NET' to pin 'link_bridge.CLK1' using dedicated routing.
```

The first came from both ADC banks taking edge clock 0, and with it the same left CLKDIVF.
ADC 1 now enters through the left ECLKBRIDGECS, which nextpnr gives edge clock 1. The second
came from feeding the right bridge from the bank 3 ECLKSYNCB output; it now takes PLL A CLKOP
directly and has its own ECLKSYNCB for bank 2. The third came from the unused bridge input tied
low; both bridge inputs now carry the same clock. The final run routes and meets every clock
at seed 1, and ecppack writes the bitstream:

```
Info: Max frequency for clock          '$glbnet$adc1_word_clk': 182.42 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock          '$glbnet$adc0_word_clk': 173.79 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock               '$glbnet$core_clk': 145.58 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock            '$glbnet$phase90_clk': 247.65 MHz (PASS at 120.00 MHz)
```

It uses 2 PLLs, 4 ECLKSYNCB, both ECLKBRIDGECS, 3 of 4 CLKDIVF, 34 IOLOGIC and 7 DCCA.

## Not checked

The paths through DELAYF, IDDRX2F and ODDRX2F, the routed skew of the Gray pointer and of the
phase bits, and hold, are not covered by these runs.
