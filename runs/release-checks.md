# Release checks outside CI

Four checks run outside CI before a release: the host register bus unit test, a short
four-state simulation of das_top, a smoke run of the synthesized netlist and line coverage of
the RTL. Each is a make target in its own fragment, writes below `build/release/` and fails
when it cannot run. The runs below used Verilator 5.046, Icarus 13.0 and yosys 0.69 on the
shared build machine, on a working tree that other units were still changing, and every figure
is copied from the output of the command given with it. Until the fragments are included by
the top Makefile, each target is run as `make -f Makefile -f <fragment> <target>`.

| Target | Fragment | Result |
|---|---|---|
| `test-host` | tb/unit/host/host.mk | 30,347 checks, 0 failed |
| `test-host-planted` | tb/unit/host/host.mk | planted ALARM fault caught, 8 checks failed |
| `four-state` | tb/fourstate/fourstate.mk | trained run with a plan passes with the CLKDIVF model of `574206f` (0 unknown in 273,816 samples); it failed on `62e8430` with the stored capture phase unknown from a core clock edge at time zero (last section) |
| `four-state-planted` | tb/fourstate/fourstate.mk | planted unreset flop in the HyperRAM data enable caught (RTL of `a39e2d3`, last section) |
| `gate-smoke` | tb/gate/gate.mk | `odd_k` on the netlist of `de37626`: 532 link frames and 2,548 container samples equal to the model (last section) |
| `coverage` | tb/coverage/coverage.mk | 96.2 % of lines over 32 scenarios on `de37626` with the band monitor and snapshot scenario; three new files below 90 % (last section) |

## Host register bus

The testbench (`tb/unit/host/tb_host.sv`) drives `host_if` as a host would, in mode 0 at
50 MHz, against a 120 MHz core clock (8,332 ps). It was written from `doc/interface.rst` and
the host bus turnaround section of the specification. Every transfer is followed by the
minimum CS# high time of 40 ns, so all of the traffic is back to back.

| Area | What is checked |
|---|---|
| bus timing | each read nibble is on the lines 1 ns after rising edge 13 + i, after the falling edge and just before edge 14 + i; the lines are driven only from edge 13 to CS# high, never during a write and never together with the host |
| registers | ID, STATUS for every locked and alarm input pattern, ALARM, CONTROL bits 0 to 2, PPS_OFFSET, PLAN_VERSION, CAPTURE_PHASE with its measured phases, all 16 SUBBAND and 64 SLOT registers, unused bits, read-only registers after writes, eight addresses outside the map |
| plan | shadow writes invisible until the commit, the whole plan taken on one core edge, a second commit, the plan output against the registers, a zero shadow after a core reset |
| RW1C | a one-cycle alarm on bit 0 and bit 1 at each of 24 core edges after the hand-over of a clear of bit 0, at four core clock phases |
| cut transfers | a write cut after 0 to 13 rising edges and a read cut after 0 to 21 |
| core reset | 19 resets in mid-traffic, each after an odd number of transfers with a write as the held request, with a read in the reset or a write handed over one cycle before it, and a write handed over from 6 cycles before to 3 cycles after the release |

```
make -f tb/unit/host/host.mk test-host            # 30347 checks, 0 failed
make -f tb/unit/host/host.mk test-host-planted    # 30347 checks, 8 failed; planted host bus fault caught
```

The planted copy of `host_if` gives the clear priority over a rising alarm in ALARM. Among its
failures is `ALARM bit 1 rising at core edge 4 after the hand-over of a clear of bit 0 was lost`.

A commit written at the same phase to the core clock reaches the plan output on core edge 5
after the hand-over, so the clear of ALARM lands on edge 4, and an alarm seen on edge 4 was kept
at all four phases. This relies on ALARM and CONTROL writes taking the same number of cycles,
which the register map does not state.

| Write handed over, ps from the core reset release | PPS_OFFSET read after it |
|---|---|
| -49,992 to -29,162 | 0x00000000 |
| -24,996 to +24,996 | 0x00005A5A |

No held request was replayed in any of the 19 resets. ID, PPS_OFFSET and CAPTURE_PHASE read
back correctly after each, and reads in the reset returned zero. A write handed over up to three
core cycles before the release still takes effect, because its toggle reaches the core after the
release. The register map says that such a transfer has no effect, so the check accepts either
outcome within 3.5 cycles before the release and requires the write to be taken after it.

The first run of the bench failed one check of its own: it counted the cycles in which
`capture_train` was high and took the level held since the last training write for a request
raised by the commit. The monitors now count rising edges, since the map does not say whether
these requests are pulses or levels. A later run failed `address outside the map: 0x0006` after
CAPTURE_PHASE was added to the design and to the map, and the bench was extended to the new
register. Verilator 5.046 then split the main initial block and lost the join variable of a
fork in the C++ compile, so the bench is built with `--output-split-cfuncs 0`.

## Four-state run

`tb/fourstate/tb_fourstate.sv` runs das_top with the ECP5 models of `sim/ecp5/` in Icarus. It
drives the 30 MHz reference (half period 16.664 ns), both ADC clocks at 240 MHz with their own
phases, random ADC data, one PPS pulse and a register read of ID. From 2 µs after the core reset
release (the settling time) it samples 42 bits every nanosecond for 20 µs: the four link clocks
and 16 data pairs, the three alarms, HyperRAM CK, CK#, CS# and RESET#, the HyperRAM data and
RWDS as seen through the board pull-downs, the four QSPI lines and the internal HyperRAM and
QSPI data enables.

Icarus 13 cannot elaborate the RTL as written.

| Source | Construct | Icarus 13 result |
|---|---|---|
| rtl/xform/band_xform.sv:282, 283 | string parameter concatenation `{XFORM_DIR, "/xform_a.mem"}` in a parameter override | internal error: I don't know how to elaborate(ivl_type_t) this expression |
| rtl/reasm/reassembly.sv:237, 242, 350 | `{COEF_DIR, "coef_g.mem"}` in a parameter override | the same internal error |
| rtl/xform/band_xform.sv:154 | member select `cfg[s].enable` on an unpacked array of packed structs | assertion `base_index.size()+1 == net->packed_dimensions()` in elab_expr.cc:2677, abort |

We therefore elaborate the RTL with slang in yosys (`read_slang -U SYNTHESIS`, `proc`,
`write_verilog`) and simulate the result in Icarus with yosys' `simlib.v`. SYNTHESIS stays
undefined, so `chan_mult` keeps its behavioural product. The processes become flip-flops and
multiplexers, and a multiplexer with an unknown select gives an unknown output where an `if`
would take its else branch, so the run is at least as pessimistic as an RTL run would be.

```
make -f Makefile -f tb/fourstate/fourstate.mk four-state
  core reset released at 13231.2 ns
  20000 samples of 42 output and enable bits from 15231.2 ns to 35231.2 ns, 0 unknown
  four-state check passed
```

The run took 17 minutes (elaboration under a minute, Icarus compile 6, simulation 9), on the
RTL as it stood when the CAPTURE_PHASE register had been added. In `four-state-planted` a copy
of `hyperram_idle` drives its data enable from a flip-flop without reset, and the run must fail
on that enable. That target, and a copy of the fault planted by hand in the elaborated
netlist of the passing run, both ran far longer than the passing run and were stopped without a
verdict. The cause was in the bench: with `+run_ns=2000` the remaining run time went negative
after the PPS pulse and the register read, and Icarus took the negative delay as a huge one. The
bench now skips that wait, but the planted run has not been repeated, so the four-state check
has not yet been seen to fail on a bad input.

### Compile time with the third transform unit

With the third transform unit the Icarus compile of the elaborated image became too slow for
the check. On the RTL of `f85fa17` it ran 110 minutes without a result. On `b01c4df` the
flattened netlist has 910,066 lines in a single module. Icarus parses it in 3.8 s and elaborates
it in 18.1 s, then spends 4,057 s in code generation, 68 minutes for the whole compile. A perf
profile of that phase holds nothing but the signal lookup of the code generator:

```
perf record -F 200 -g -p <ivl process> sleep 20; perf report --no-children --stdio
    66.99%  ivl      ivl                  [.] dll_target::find_signal
    32.81%  ivl      libc.so.6            [.] __strcmp_avx2
```

`find_signal` locates the signal of every reference in a procedural statement by comparing its
name with each signal of the scope in turn, so the cost is the number of procedural references
times the number of signals in the scope. By default yosys-slang flattens the design, which put
all 187,663 wires and 2,783 registers of the image into one scope. The same netlist holds 96,352
`if` statements in 5,583 `always` blocks. All but 12 of them guard a write to part of a memory
word, which is how yosys writes a memory port with per-bit enables, and the leaf registers of
the two transform engines take 77,824 of them. The two transform units, at 424,873 lines each
when written alone, make up most of the netlist. The engine compiled on its own shows the same
effect at a smaller size.

| Netlist | Lines | Icarus compile | Code generation |
|---|---:|---:|---:|
| xfs_engine alone, flattened | 232,441 | 285.3 s | 279.6 s |
| xfs_engine alone, hierarchy kept | 234,064 | 8.4 s | 3.9 s |
| band_xform_stream alone, flattened | 424,873 | 817.1 s | 803.4 s |
| das_top and the bench, flattened | 910,066 | 4,083 s | 4,057 s |
| das_top and the bench, hierarchy kept | 920,490 | 37.3 s | 14 s |

The fix is in the elaboration of `tb/fourstate/fourstate.mk`. `read_slang
--best-effort-hierarchy` keeps one module per instance (932 modules), and the largest scope, a
transform unit, has about 1,700 wires. No yosys pass was added, and `proc` and `opt_clean` run
as before, so no step was introduced that could turn an unknown into a known value. The
hierarchical netlist has the same 410 memories (2,446,344 bits) and the same count of every cell
type as the flattened one, except 4 more flip-flops and 788 more XOR cells, which were not
traced to their source. Elaborating the flattened image with `--no-implicit-memories` instead,
so that arrays become registers, cut the `if` statements to 4,470 but still took 1,723 s to
compile (714 s in Icarus elaboration and 989 s in code generation), and it changes how the
arrays are written, so it was not kept.

The bench was not changed. It still samples the same 42 bits every nanosecond for 20 µs from
2 µs after the core reset release.

```
make four-state            # 135 s: elaboration 15 s, compile 33 s, simulation 87 s
  core reset released at 13231.2 ns
  20000 samples of 42 output and enable bits from 15231.2 ns to 35231.2 ns, 0 unknown
  four-state check passed

make four-state-planted    # 99 s
  core reset released at 13231.2 ns
  FAIL 15232.000 ns: hr_dq is xxxxxxxx (8 bits)
  FAIL 15232.000 ns: hr_rwds is 0000000x (1 bits)
  FAIL 15232.000 ns: HyperRAM data enable is 0000000x (1 bits)
  FAIL 15233.000 ns: hr_dq is xxxxxxxx (8 bits)
  planted unknown output caught
```

Both ran on the RTL of `b01c4df` with the flow of `b38b339`, yosys 0.69 and Icarus 13.0, one
after the other on the shared machine, and each rebuilt its netlist. A first pair of runs from
an empty build folder, side by side, gave the same output in 140 s and 93 s. The planted run
ends with `2482 samples of 42 output and enable bits from 15231.2 ns to 17713.2 ns, 7446
unknown`, which is exactly the enable, the HyperRAM data and RWDS in every sample and nothing
else. A copy of the bench with edge counters showed that the image runs in the checked window
(link 0 clock 9,601 edges, link 2 data 551 changes, HyperRAM CK none, since it is held idle).
A second fault, planted by hand in a copy of the framer, XORs an unreset flop that holds its own
value into bit 0 of control word 1. It was caught on the data pairs of all four links, through
the core, the framer and the link serializer's ODDRX2F models (first `FAIL 15408.000 ns: link0_d
is 0000x000 (4 bits)`, 88 unknown in 2,482 samples, exit 1 with `+run_ns=2000`). That fault is
not a make target.

The run does not check the datapath values behind the links, because no plan is committed and
every slot carries zeros. It covers only the board reset at power-up, with no domain reset and
no ADC clock loss. The flattened netlist, once compiled, gave the same three lines as the
hierarchical one (`20000 samples ... 0 unknown`, core reset released at 13231.2 ns) in a
90 s simulation, but the sampled values of the two were not compared bit by bit.

## Netlist smoke run

The netlist is the `synth_ecp5` result of `flow/synth.tcl`, run into `build/release/gate/`
(20 minutes) and written out with `write_verilog`. It holds 102,433 LUT4, 15,891 CCU2C, 65,220
TRELLIS_FF, 1,332 TRELLIS_DPR16X4, 80 DP16KD and 148 MULT18X18D. It is simulated in Verilator
with the models of yosys' installed library (`ecp5/cells_sim.v` and `simcells.v` from
`yosys-config --datdir`, read in place), the project's models of the clock and I/O primitives,
and a MULT18X18D model in `tb/gate/MULT18X18D.v`, since the installed library has none.

When the run was set up the top-level testbench stopped at start-up in every scenario
(`rtl/gen/coef_g.mem:1025: $readmem file address beyond bounds of array`), so its smoke
scenario was not used and has not been tried on the netlist. `tb/gate/tb_gate.sv` instead drives
the reference, the ADC clocks and random ADC data, releases the board reset, sends one PPS pulse
14 µs later and samples every port half a bit after each edge of its forwarded clock. It passes
when every port has shown 8 frames whose sync word `101101` sits 512 bits after the previous one
and whose number follows the previous frame's.

The first netlist run found no frame on any port in 40 µs. The same bench on the RTL found none
either, because the frame counter stands still until a PPS edge aligns it, so a PPS pulse 14 µs
after the board reset was added. On the RTL the bench then passed:

```
core reset released at 13231 ns, frame counter aligned at 16022 ns
port 0: 8 frames with sync and consecutive numbers, first at 16325 ns (6760 clock edges, 145 data changes, 18 sync words 512 bits apart, last number 8)
gate smoke passed at 18200 ns            (the same for ports 1 to 3)
```

On the netlist of the RTL as of the second synthesis it failed (22.7 minutes with the build):

```
make -f Makefile -f tb/gate/gate.mk gate-smoke
core reset released at 22329 ns, frame counter aligned at 0 ns
port 0: 0 frames with sync and consecutive numbers, first at 0 ns (17228 clock edges, 537 data changes, 66 sync words 512 bits apart, last number 0)
(the same for ports 1 to 3)
```

The frame sync words do appear on all four ports, 512 bits apart, but the netlist leaves its core
reset 9.1 µs later than the RTL, after the PPS pulse, so the counter was never aligned and every
frame carried number 0. Why the release comes later in the netlist was not found. The bench now
waits for the core reset release and sends the pulse 3 µs after it. That version passed on the
RTL (aligned at 16,255 ns, 8 frames on every port from 16,558 ns) but has not been run on the
netlist, since its build takes 22 minutes. For the same reason `gate-smoke-planted` (port 2
inverted as received) has not been shown to fail against a passing run.

## Coverage

`make coverage` builds the top-level testbench with line coverage and runs the scenarios of
`make test-long`, short and long (only the long ones until the last section below).
Each scenario runs in a child process of the harness, and a shell wrapper around Verilator
(`tb/coverage/verilator_coverage.sh`) makes the model write its counts when it is freed, since
the harness never writes them itself. `COVERAGE_FROM=units` does the same for the unit
testbenches. `tb/coverage/coverage_report.py` reports lines hit per file. Files without any
procedural statement carry no line points and are listed apart, and an RTL file with statements
but no data counts as not run and fails the target.

```
make -f Makefile -f tb/coverage/coverage.mk coverage TB_JOBS=1     # 8.5 minutes
  FAIL tests/cases/top/long/noise_wide.scn, 52 s
  FAIL tests/cases/top/long/sweep.scn, 46 s
python3 tb/coverage/coverage_report.py build/release/coverage/top/coverage.info --sources rtl/sources.f
```

Both long scenarios failed 2 checks each (`link clock: forwarded clock edge after 2082 ps at
4118091`, 2023 ps in sweep), so the target failed although the figure met the target. The
lines below 90 % are in host_if (87.0 %), adc_capture (80.6 %) and core_clock_align (79.1 %).

| File | Lines hit | Lines | Coverage |
|---|---:|---:|---:|
| rtl/chan/chan_delay.sv | 17 | 17 | 100.0 % |
| rtl/chan/chan_mult.sv | 6 | 6 | 100.0 % |
| rtl/chan/channelizer.sv | 14 | 14 | 100.0 % |
| rtl/chan/fft32.sv | 21 | 23 | 91.3 % |
| rtl/chan/fft_quarter.sv | 21 | 21 | 100.0 % |
| rtl/chan/fft_stage.sv | 15 | 15 | 100.0 % |
| rtl/chan/fft_twiddle.sv | 10 | 10 | 100.0 % |
| rtl/chan/pfb.sv | 31 | 31 | 100.0 % |
| rtl/core/das_core.sv | 5 | 5 | 100.0 % |
| rtl/framer/framer.sv | 65 | 66 | 98.5 % |
| rtl/host/host_if.sv | 87 | 100 | 87.0 % |
| rtl/io/adc_capture.sv | 116 | 144 | 80.6 % |
| rtl/io/adc_lanes.sv | 126 | 137 | 92.0 % |
| rtl/io/core_clock_align.sv | 34 | 43 | 79.1 % |
| rtl/io/elastic_buffer.sv | 33 | 33 | 100.0 % |
| rtl/io/link_serializer.sv | 5 | 5 | 100.0 % |
| rtl/io/phase_detect.sv | 16 | 16 | 100.0 % |
| rtl/io/reset_sync.sv | 5 | 5 | 100.0 % |
| rtl/io/sync_level.sv | 5 | 5 | 100.0 % |
| rtl/reasm/reasm_ram.sv | 5 | 5 | 100.0 % |
| rtl/reasm/reasm_rom.sv | 8 | 8 | 100.0 % |
| rtl/reasm/reassembly.sv | 176 | 182 | 96.7 % |
| rtl/timing/frame_timer.sv | 53 | 53 | 100.0 % |
| rtl/top/das_top.sv | 6 | 6 | 100.0 % |
| rtl/xform/band_xform.sv | 136 | 141 | 96.5 % |
| rtl/xform/xform_cmac.sv | 18 | 18 | 100.0 % |
| rtl/xform/xform_edge.sv | 24 | 26 | 92.3 % |
| rtl/xform/xform_engine.sv | 269 | 286 | 94.1 % |
| rtl/xform/xform_lane_fifo.sv | 22 | 22 | 100.0 % |
| rtl/xform/xform_sum.sv | 5 | 5 | 100.0 % |
| total | 1354 | 1448 | 93.5 % |

Not counted, having no procedural statement: das_pkg, das_coef_pkg, das_xform_pkg, chan_math
and hyperram_idle.

The unit mode was run first, while the top-level testbench did not run. Its units passed (chan
672 checks, xform both bands, reassembly 48 plans, framer ports 0 and 3, frame timer at both
second lengths, the host bus and the two I/O benches). It gave 96.8 % (1,404 of 1,450 lines) on
the files it reaches and failed as it should, because das_core and das_top are not reached by
any unit bench.

```
make -f Makefile -f tb/coverage/coverage.mk coverage COVERAGE_FROM=units
```

## Not checked

The RW1C placement relies on ALARM and CONTROL writes having equal latency. "Commit written
twice before the first takes effect" and "plan write in the cycle of a commit" cannot be made
from one host bus, since a transfer lasts more than 250 ns, and were not checked. The four-state
run covers 20 µs with no plan committed, so the slots carry zeros throughout. The netlist run
uses its own stimulus and checks only the frame sync and numbering, not the frame contents.

## Runs after the compact transform unit went in

These runs used the tree of commit `8ecabfc`.

| Command | Result |
|---|---|
| `make test-long` | 13 passed, 0 failed (`sweep` and `noise_wide` included) |
| `make four-state-planted` | the planted unknown on the HyperRAM data enable is caught: `FAIL 15232.000 ns: HyperRAM data enable is 0000000x (1 bits)`, then `planted unknown output caught` |
| `make coverage` | 92.0 % of lines (1,432 of 1,556) over the top-level scenarios, but `a testbench run failed`, exit 2 |
| `make four-state` | `20000 samples of 42 output and enable bits from 15231.2 ns to 35231.2 ns, 0 unknown`, `four-state check passed` |
| `make gate-smoke` | with the PPS moved after the netlist's reset release (22,329 ns, aligned at 25,354 ns): on each port `8 frames with sync and consecutive numbers`, `gate smoke passed at 27529 ns`; `gate-smoke-planted` was not run |

In the coverage build both long scenarios fail one check, `link clock: forwarded clock edge
after 2023 ps at 4118091`, which the normal build of the same scenarios passes. The coverage
figure therefore comes from failing runs and the target is not met. Files below 90 %:
`xfc_csum.sv` 45.9 %, `xfc_edge.sv` 72.7 %, `core_clock_align.sv` 79.1 %, `adc_capture.sv`
80.6 %, `host_if.sv` 87.0 %.

## Coverage on the third transform unit

These runs used Verilator 5.046 on the RTL of `b01c4df` (no later commit changes `rtl/`), with
`TB_JOBS=4`, on a loaded machine. The last row is a clean clone of `ad9042d`, whose figures are
the ones that stand.

| Commit | Command | Scenarios | Result | Lines hit | Wall time |
|---|---|---|---|---:|---:|
| `718b46c` | `make coverage` | 2 long | `noise_wide` and `sweep` fail `link clock` | 1,671 of 2,215 (75.4 %) | 264 s |
| `773faee` | `make coverage` | 2 long | both pass | 1,671 of 2,215 (75.4 %) | 255 s |
| `9bbccaf` | `make coverage` | 10 short, 2 long | all pass | 1,708 of 2,215 (77.1 %) | 137 s, build reused |
| `095d3b7` | `make coverage` | 10 short, 2 long | all pass | 1,720 of 2,215 (77.7 %) | 330 s |
| `ad9042d`, clean clone | `make coverage TB_JOBS=4` | 10 short, 3 long | 14 passed, 0 failed | 1,721 of 2,215 (77.7 %) | 357 s with the build |

"All pass" counts `tamper_expected` as passed when its planted fault is caught, as the harness
does. The target of 90 % is missed, so `make coverage` still exits with an error. In the same
clone `make test-long TB_JOBS=4` gives 14 passed, 0 failed in 172 s. The new scenario is in the
long set, so CI runs no new scenario, but the longer register read-back delays the first PPS by
up to 35.4 µs of simulated time (`sweep` and `noise_wide`, with all 64 slots in use).

### Forwarded clock in the coverage build

The first run failed exactly as before, twice per scenario:

```
FAIL link clock: forwarded clock edge after 2023 ps at 4118091     (sweep)
FAIL link clock: forwarded clock edge after 2082 ps at 4118091     (noise_wide)
```

We traced the four link clock pins of both builds from the lock of PLL A at 4,116,008 ps. In the
normal build all four ports start at 4,120,174 ps. In the coverage build ports 2 and 3 rise at
4,116,068 ps in `sweep` and 4,116,009 ps in `noise_wide`, which is the next time at which the
harness evaluates the model, and fall with the edge clock at 4,118,091 ps. Ports 0 and 1 start
at 4,120,174 ps as in the normal build.

The PLL model waits for each output edge with `#(start + n * half - $realtime)`. CLKOP has no
phase offset (CPHASE 1 with DIV 2), so its first edge lies in the time step of the lock and the
wait is `#0`. Verilator 5.046 resumes a `#0` in its inactive region, and the combinational logic
behind CLKOP is then evaluated only as far as the NBA region recomputes it. In the normal build
the bridge, its ECLKSYNCB and the port edge clock select of `link_serializer` fold into one
expression of CLKOP, and the trace shows it recomputed in the same time step. With `--coverage-line` the two selects carry coverage
counters and stay separate statements, which the generated code evaluates only on the PLL lock
and delay-queue triggers, and the `#0` resumption sets neither. The bridged edge clock of ports
2 and 3 therefore kept its old value until the next timed event. By then the core clock, which
CLKDIVF derives from the bank 3 edge clock, had risen, so the ODDRX2F model of those ports saw
the SCLK edge one edge clock period early and started the clock pattern early. Later edges come
from positive delays and are evaluated in time, and the data pairs loaded only their reset value
early, so frames and frame timing were not affected.

A bench of PLL A, the edge clock buffers, CLKDIVF and `link_serializer` alone gives the same
result: with `--coverage-line` ports 2 and 3 start at the next timed event (4,117,050 ps, a first
half of 1,041 ps), without it all four start at 4,120,174 ps. The cause is the simulator's
scheduling of a zero delay, not a difference in the design. The model now skips a wait that
rounds to 0 ps (`sim/ecp5/EHXPLLL.sv`), so no output edge resumes from `#0`. CLKOP of PLL B had
the same zero first wait. After the change both long scenarios pass in the coverage build, the
bench starts all four ports at 4,120,174 ps in both builds, and `make test-long` (13 passed,
0 failed, 170 s) and `make test-io` pass.

### Scenario set and register read-back

`make coverage` ran only the two long scenarios, so the resets, clock losses, lane training and
PPS cases of the short set did not count. It now runs the scenarios of `make test-long`
(`COVERAGE_CASES`), which raises the figure from 75.4 % to 77.1 %.

The host programme of the harness read back only SUBBAND and PLAN_VERSION. It now also reads
every used SLOT, CONTROL after the commit, CAPTURE_PHASE after writing both targets with 3, an
address outside the map after a write to it, and PPS_OFFSET (`doc/testbench.rst`, host
programme). `host_if.sv` goes from 87.0 % to 99.0 %. A copy of the harness that expects CONTROL to
read 0x100 after the commit fails `odd_k` with
`FAIL register read-back: register 0x0003 reads 0x00000000, expected 0x00000100 in 0xffffffff`.

The new long scenario `adc_phase_slip` runs ADC 1 2,083 ps off, so its word clock reads 6 before
the slip and 2 after it, and its band rejoins after a clock loss. It reaches the phase reading 6
of `adc_capture.sv`. Before writing it we tried ADC 1 at the seven eighths of the core period from
1,041 to 7,291 ps in the plan of `one_band_ports`. The phases that read 2, 3 and 4 locked and
rejoined. The two that read 5 (1,041 and 5,208 ps) lie two eighths from the stored phase 3, so no
window decides, the band goes to fault and the host's three training runs fail. This is what
`doc/capture.rst` gives for a target phase that was not calibrated on the board, but the harness
cannot yet expect it, so those trials were not kept.

### Lines not hit

The clean run lists these lines without a count (`not hit in` lines of the report). We grouped
them by cause.

| File | Lines | Cause | Needs |
|---|---|---|---|
| `xfc/xfc_csum.sv` | 37-360 (220) | function bodies evaluated only for parameters and generate conditions | nothing, unreachable in simulation |
| `xfc/xfc_edge.sv` | 26-64 (25) | the same (`element`, `folds`, `magnitude`, `total_width`) | nothing |
| `xfs/xfs_engine.sv` | 379-388 (9) | the same (`source_of`) | nothing |
| `xfs/xfs_output.sv` | 90-103 (11) | the same (`lane_plan`, `plan_table`) | nothing |
| `xfs/band_xform_stream.sv` | 476-479 (4) | the same (`mask_table`) | nothing |
| `xfs/xfs_tables_pkg.sv` | 29-43, 60-115, 131-186, 205-260 (183) | case items that end in `return`, not counted by Verilator | a measurement that counts them |
| `chan/fft32.sv` | 68, 70 | `if` branches that end in `return` | as above |
| `reasm/reassembly.sv` | 330-332, 338-340 | the same, in `sat17` and `sat15` | as above |
| `xfs/xfs_engine.sv` | 37, 55-56, 171 | the same, in `sat18`, `sized` and `row_sign` | as above |
| `xfs/xfs_output.sv` | 392-394 | the same, in `compare_input` | as above |
| `xfs/band_xform_stream.sv` | 137, 139 | the same, in `steps_of` | as above |
| `io/adc_capture.sv` | 308 | `default` of a state machine with 7 states in 3 bits | nothing, unreachable by construction |
| `io/adc_lanes.sv` | 312 | `default` of a state machine with 15 states in 4 bits | nothing, unreachable by construction |
| `io/core_clock_align.sv` | 67-69 | the alignment reading changes within a check window | clock jitter, which the PLL model does not produce |
| `io/adc_capture.sv` | 92-94 | invalid phase code | two wrong bits at a steady phase, which clean clock models do not produce |
| `xfs/xfs_output.sv` | 345 | output queue overflow flag | a planted fault, correct operation never raises it |
| `host/host_if.sv` | 183 | ALARM is cleared but never read | a read at a time when the timing alarm state is known |
| `io/adc_capture.sv` | 223-224 | a window with mixed readings | an ADC phase on an eighth border |
| `io/adc_capture.sv` | 243-244, 301-305 | no decision in 16 windows, fault | a phase two eighths from the target, with the fault expected by the harness |
| `io/adc_capture.sv` | 256-258 | ready lost between release and run | a clock loss or training request in that window |
| `io/adc_lanes.sv` | 306-308 | word alignment fails after the delay sweep | a lane that passes the sweep but not the alignment |

We checked the `return` case on a small module: a function called 100 times, whose
`if (q == 0) return` branch ran 4 times and whose case items ran too, shows 0 on each of those
lines. The branch is not counted whether or not it runs, with or without a `begin` block or an
assignment before the `return`. In the design the neighbouring counts show that such branches
do run. In `fft32.sv` lines 63 to 66 count 2,609,220 calls and line 67 counts 2,530,518, so
78,702 calls took the branch of line 68, which shows 0. On the small module the same functions
written with a result variable instead of `return` are counted on every branch. Doing that in
the RTL was not done, because it changes RTL, and whether it works for the functions of a
package such as `xfs_tables_pkg.sv` was not tried.

No exclusion was added, and the report counts every line point that Verilator emits. Only for
comparison, without the 269 lines evaluated only at elaboration the figure would be 88.4 %
(1,721 of 1,946), and without the 200 lines ending in `return` as well, 98.6 % (1,721 of
1,746). The second figure leaves those 200 lines out of both counts, so it says nothing about
whether they run.

The lowest files are `xfc_csum.sv` 2.7 %, `xfs_tables_pkg.sv` 4.2 %, `xfc_edge.sv` 56.1 %,
`adc_capture.sv` 88.9 % and `xfs_output.sv` 90.6 %, all others 91.3 % or higher.

### Not run

The four-state run and the netlist smoke run also use `sim/ecp5/` and were not repeated after
the change to the PLL model. `COVERAGE_FROM=units` was not run. The measured phases in
CAPTURE_PHASE and the ALARM register are not compared at the top level.

## Coverage with counted branches and exclusions

These runs used Verilator 5.046 with `TB_JOBS=4`. The final run is on `5ceb1c1`, whose RTL is
that of `57f96cd`.

| Commit | Change | Lines hit | Lines | Figure | Scenarios |
|---|---|---:|---:|---:|---|
| `ad9042d` | last run above | 1,721 | 2,215 | 77.7 % | 14 passed |
| `fc9867a` | functions assign a result and return once | 1,893 | 2,236 | 84.7 % | 14 passed |
| `57f96cd` | saturation branches on their own lines, elaboration functions excluded | 1,897 | 1,986 | 95.5 % | 14 passed |
| `5ceb1c1` | report wording only, same RTL | 1,897 | 1,986 | 95.5 % | 14 passed, exit 0 |

```
make coverage TB_JOBS=4        # 2 min 27 s with the build of 57f96cd reused, 5 min 16 s with the build
  14 passed, 0 failed
  | total of the files run | 1897 | 1986 | 95.5 % |
  excluded from the figure: 313 lines of code in 3 regions; counted as not hit they would give 82.5 % (1897 of 2299)
  target 90 %, figure 95.5 % (1897 of 1986 lines) with 313 lines excluded, 0 of 34 RTL files not run
  coverage target met
```

### Branches that end in return

Verilator 5.046 puts no count on a branch that ends in `return`, even when it runs. The
functions with such branches now assign a result variable in every branch and return it once at
the end: `channel_of` in `fft32.sv`, `sat17` and `sat15` in `reassembly.sv`, `sat18`, `sized`
and `row_sign` in `xfs_engine.sv`, `saturate` in `xfc_edge.sv` and `sat18` in `chan_math.sv`.
`rtl/xfs/xfs_tables.py` writes the four lookups of `xfs_tables_pkg.sv` the same way
(`make xfs-tables`, and `make check-xfs-tables` passes). In `sat17` and `sat15` each branch
also moved to its own line, since a branch on the line of its condition shares that line's count.

`make coverage-example` shows the difference on one clip function in both forms, called 100
times with 4 values above 200. The return form shows 0 on its taken branch and the count of the
other path on the `if` line. The marked lines of the result form must show their counts, and
`make coverage-example-planted` marks the return branch instead and must fail, which it does.

```
make coverage-example
  ok tb/coverage/return_example.sv:17: count 4, expected 4: result = 8'd200;  // count 4
  ok tb/coverage/return_example.sv:19: count 96, expected 96: result = v;  // count 96
  tb/coverage/return_example.sv:9: 96         (if of the return form)
  tb/coverage/return_example.sv:10: 0         (its return branch, taken 4 times)
make coverage-example-planted
  FAIL build/release/coverage/example/planted.sv:10: count 0, expected 4: return 8'd200; // count 4
  planted mark on the return branch caught
```

In the design the branch of `q == 0` in `channel_of` now counts 78,702, the number that the
neighbouring lines implied in the run above. Every branch of `sat17` and `sat15` runs, both
saturations included (12,530 and 1,193 calls at the upper limit, 6,085 and 1,964 at the lower).

Each rewritten function was proved equal to its old form with yosys (`read_slang`, `prep`,
`memory_map`, `sat -prove`), the old and new bodies side by side in one module and the outputs
compared for every input: the seven other functions once each, `saturate` at every total width
from 35 to 55 bits (the design uses 37), and the four package lookups over all 32 sizes and 64
addresses, 29 proofs in all. A copy with one table word changed and one with a changed limit in
`sat17` both failed the proof. The proof modules were written for this run and are not kept in
the repository. Out of
context, the transform unit synthesizes to 24,762 cells against 24,766 before (5,879 LUT4
against 5,883), with the same 43 DP16KD, 8 MULT18X18D, 4,330 CCU2C and 14,106 flip-flops, so
the slot and sum tables still go to block RAM.

### Excluded from line coverage

Functions that run only while parameters and generate conditions are worked out carry line
points but can never be counted in simulation. Three groups are now marked with
`/* verilator coverage_off */` and `/* verilator coverage_on */`, each with its reason in a
comment above it. Verilator then emits no point for them, so the report finds the marked
regions in the sources and prints them with their lines of code and the figure that counts them
as not hit. Their line points are taken from the run of `fc9867a`, which had no exclusion and
did not hit any of them in the 14 scenarios.

| File | Region | What it holds | Line points | Lines of code |
|---|---|---|---:|---:|
| `xfc/xfc_csum.sv` | 39-365 | `build` and the table readers, for the adder tree's parameters | 220 | 268 |
| `xfc/xfc_edge.sv` | 28-69 | `element`, `folds`, `magnitude`, `total_width` | 25 | 34 |
| `xfs/xfs_engine.sv` | 388-400 | `source_of` | 9 | 11 |
| total | | | 254 | 313 |

Counting these 254 line points as not hit gives 84.7 % (1,897 of 2,240). The report counts
lines of code instead, since it sees only the sources, and prints 82.5 %.

`xfs_output.sv` and `band_xform_stream.sv` were not changed here. They hold the other
elaboration-only functions (`lane_plan` and `plan_table`, lines 90-103, 11 points, and
`mask_table`, lines 476-479, 4 points) and two functions whose branches end in `return`
(`compare_input`, lines 392-394, and `steps_of`, lines 137 and 139). Excluding those 15
elaboration points alone would give 96.2 % (1,897 of 1,971).

### Lines not hit

89 line points remain without a count.

| File | Lines | Points | Cause |
|---|---|---:|---|
| `xfs/xfs_tables_pkg.sv` | 36, 41-42, 76-77, 99-109, 149-150, 172-182, 225-226, 248-258 | 42 | beats of 9, 14 and 15 channel sub-bands, which no top-level scenario uses (the unit test runs every size) |
| `xfs/xfs_tables_pkg.sv` | 44 | 1 | `default` of `beat_base`, a size outside 3 to 16 |
| `xfs/xfs_engine.sv` | 60 | 1 | `default` of `sized`, a size outside 3 to 16 |
| `xfs/xfs_output.sv` | 90-103, 392-394 | 14 | elaboration functions and return branches, see above |
| `xfs/band_xform_stream.sv` | 137, 139, 476-479 | 6 | the same |
| `xfs/xfs_output.sv` | 345 | 1 | output queue overflow flag, raised only by a fault |
| `io/adc_capture.sv` | 92-94, 223-224, 243-244, 256-258, 301-308 | 16 | capture faults as listed in the table of the section above |
| `io/adc_lanes.sv` | 306-308, 312 | 4 | word alignment failure and an unreachable `default` |
| `io/core_clock_align.sv` | 67-69 | 3 | alignment reading that changes within a window, which needs clock jitter |
| `host/host_if.sv` | 183 | 1 | ALARM cleared and never read |

No capture fault scenario was added, since the target is met without one. The causes and what
each path needs are those of the earlier table.

`chan_math.sv` is still listed as not counted, although its `sat18` runs in the polyphase filter
and the twiddle stage. Verilator 5.046 gives no line point to the functions of that package,
while it does to those of `xfs_tables_pkg.sv`. A small test reproduced both cases (a package's
functions get points only with `--public-params` there) but the rule that decides it was not
found, so the report now lists such files as having no line points rather than no statements.

### Other runs on 57f96cd

| Command | Result |
|---|---|
| `make lint` | passes, Verilator and slang |
| `make test-short TB_JOBS=4` | 11 passed, 0 failed, 155 s with the build |
| `make test-long TB_JOBS=4` | 14 passed, 0 failed, 63 s with the build of `test-short` |
| `make test-xfs` | tables match their generator, 1,249,201 and 364,507 engine checks, 555,030 and 272,998 output queue checks, 49,856, 52,939, 52,697 and 13,388 unit checks, 0 errors |
| `make test-chan`, `test-reasm`, `test-framer`, `test-timing`, `test-io` | all pass (chan 21,504 values, reassembly 15,086 slot values) |
| `make check-generated` | generated tables match their generators |
| `make fit` | every resource fits; 59,009 logic cells against 59,031 on `b01c4df`, the same 51,734 flip-flops, 166 EBRs and 148 multipliers (5 min 36 s with synthesis) |

### Not run

`make test-xfs-sweep` and `make test-xfs-gate`, the four-state run, the netlist smoke run and
`COVERAGE_FROM=units` were not run on the changed RTL.

Nothing checks automatically that an excluded region never runs in simulation. The three
regions were checked once, against the run of `fc9867a`, and a later call from a process
inside them would go unseen.

## Release checks on the merged image

These runs used the RTL of `de37626` (main at `a39e2d3` with the integrate branch merged), except
where `a39e2d3` is named. Verilator 5.046, Icarus 13.0 and yosys 0.69 ran on the shared machine
with at most three jobs of ours at a time, so the times below are wall times on a loaded machine.

### Four-state run with a plan

The bench now drives the host bus as the top-level testbench does. It reads ID, trains both
ADCs on the test pattern (CONTROL bits 1 and 2, ADC_STATE polled until both read locked), turns
the pattern off, aligns the frames with a PPS pulse, writes eight PLAN registers with port masks
and reads them back, writes PLAN_COMMIT and polls PLAN_STATUS until it reads pending. It then
expects version 1, no error and a switch frame `F` on a superframe boundary 64 to 96 frames
after the commit, reads PLAN_STATUS idle with version 1 in frame `F + 1`, and from frame
`F + N_FRESH` reads all 64 MAP entries and keeps sampling until frame `F + N_FRESH + 32`.
`F + N_FRESH` lies after `N_FILL` frames from the alignment, so the whole window is past the
specification's fill times. The 42 bits of the earlier bench are sampled every nanosecond from
2 µs after the core reset release to the end, with the 16 link data pins among them, and the
run counts the samples and unknowns inside the window apart.

| Context | Band | Channels | Ports |
|---|---|---|---|
| 0 | 0 | 4 to 7 | 0, 1 |
| 1 | 0 | 10 to 15 | 0 |
| 2 | 0 | 20 to 22 | 2 |
| 3 | 0 | 0 | 3 |
| 8 | 1 | 20, 21 | 0 |
| 9 | 1 | 0 to 3 | 0, 3 |
| 10 | 1 | 8 to 18 | 1 |
| 11 | 1 | 24 to 31 | 2, 3 |

That fills port 0 (16 slots) and uses 15, 11 and 13 slots of the others, with widths 1 to 11
and three multicast contexts.

| Bench | RTL | Result | Time |
|---|---|---|---:|
| plan, ADCs untrained (`be2a068`) | `a39e2d3` | passed: PLAN_STATUS `0x00704002`, `F` = 112, 64,666 samples, 0 unknown, 31,330 of them from `F + N_FRESH` (57,965.7 ns), 0 unknown, 1,119 link data changes | 9 min 39 s |
| plan, ADCs untrained (`be2a068`) | `de37626` | failed: PLAN_STATUS `0x00000xX1` after the commit, 80 unknown samples on `qspi_io` from 35,682 ns, 0 unknown in the link data window | 5 min 9 s |
| the same, `missed_commit` initialised in a copy of `register_master.sv` | `de37626` | passed with the figures of the first row | 8 min 56 s |
| ADCs trained and plan (`make four-state`, `3a96083`) | `de37626` | failed: 37,203 unknown in 253,090 samples, 37,083 of them in the link data window | 22 min 37 s |
| the same, `missed_commit` initialised in a copy | `de37626` | failed: plan taken, 104,241 unknown in 273,816 samples, 101,429 in the link data window | 29 min 42 s |
| `make four-state-planted` | `a39e2d3` | caught: `FAIL 24630.000 ns: hr_dq is xxxxxxxx (8 bits)`, `HyperRAM data enable is 0000000x` | 2 min 39 s |

```
make four-state            # de37626, ADCs trained
  FAIL 233828.000 ns: qspi_io is 0000x0xx (4 bits)
  FAIL 233939.712 ns: ADCs not locked, ADC_STATE 0x00000X0X
  plan committed after frame 31, PLAN_STATUS 0x00000xX1, switch at frame 0
  active map: 0, 0, 4 and 13 slots on ports 0 to 3, all new; FRAME 157 at 277719.7 ns
  253090 samples of 42 output and enable bits from 24629.7 ns to 277719.7 ns, 37203 unknown
```

The untrained bench sends random bits on the ADC pins, so the bands stay muted and every slot
carries zeros. Its 1,119 link data changes in 117 frames are the control words. That is why the
bench now trains the ADCs, although it makes the run four times longer.

Two faults were found, and neither is fixed here because they are in the RTL.

1. `rtl/host/register_master.sv` (changed in `3abbf26`): `missed_commit` holds its own value
   through the core reset (`missed_commit <= missed_commit || ...`) and has no initial value.
   In a four-state run it is unknown through the reset, so `commit_dropped` is unknown in the
   first cycle after the release and the allocator keeps an unknown error. PLAN_STATUS then
   reads `0x00000xX1`, the commit is never pending and the plan is not taken. On the device the
   flip-flop starts at 0, so the design relies on that start value. With
   `logic missed_commit = 1'b0;` in a copy the untrained run passes (third row).
2. With the ADCs trained, the capture unit of ADC 0 goes unknown at 233,304 ns, when the elastic
   buffer restarts after the lane training. A dump of `capture0` from 200 µs shows the restart
   offset unknown, because the upper bits of the tracked phase `stored` already read unknown
   there, and the stored lane delays and shifts of `adc_lanes` (`tap_store`, `shift_store`)
   unknown too. At the restart the read pointer takes the unknown offset, then the fill check,
   the capture state machine, band valid, ADC_STATE and the alarms follow, and the band data
   carry the unknown into the channelizer and every link. Where these values first became
   unknown was not found, since the dump began at 200 µs. Both `stored` and `tap_store` have an
   initial value, so an unknown must have been written into them. With fault 1 fixed in a
   copy, the trained run (29 min 42 s) takes the plan (PLAN_STATUS `0x00704002`, `F` = 112, the
   map as planned) but fails the same way from 233,828 ns: 104,241 unknown in 273,816 samples,
   101,429 of them in the link data window, and ADC_STATE `0x00000X0X`.

### Netlist smoke run with the top-level testbench

`make gate-smoke` now builds the top-level harness on the synthesized netlist and runs
`tests/cases/top/short/odd_k.scn` (k = 1, 3 and 13 beside 16, two multicast sub-bands), so every
link frame is compared bit for bit with the bit-exact model, and the remote depacker checks
every container sample. The top module is `tb/top/tb_top.sv` with two edits made by sed: the
netlist's `das_top` has no parameter, and the frame timer probe takes its flattened name. The
cell models are those of the earlier smoke run. `gate-smoke-planted` runs the same scenario
with `+flip_port2`, which inverts pair 0 of port 2 as the harness receives it.

The netlist is `flow/synth.tcl` on `de37626` with the carry inputs opened (6 min 48 s): 106,647
cells, 32,464 LUT4, 12,752 CCU2C, 59,985 TRELLIS_FF, 1,032 TRELLIS_DPR16X4, 179 DP16KD and 152
MULT18X18D. Verilating it took 9 minutes. With `GATE_JOBS=1` Verilator groups the output into
one C++ file of 274 MB, whose compile had not ended after about 10 minutes, so the build was stopped
and the 310 generated files were compiled one by one, two at a time, and linked with the
harness objects by hand (about 25 minutes). `make gate-top` itself therefore has not been seen
to finish. A build with `GATE_JOBS=3` or an explicit `--output-groups` was not tried.

```
make gate-smoke            # 72 s
  PASS tests/cases/top/short/odd_k.scn, 72 s
  simulated 275.8 us in 71.6 s
  link frame 532 good, sample latency 2548 good, multicast 784 good, map register 14 good, 0 check failures
make gate-smoke-planted    # 85 s
  FAIL frame number: port 2 frame with number 136 at 325172964 ps, grid says 318
  FAIL frame timing: port 2 frame 136 starts 48529734 ps off the grid
  could not run: map::at
  corrupted port caught
```

The planted run ends with an exception in the harness (`map::at`) after the two failures,
which the target counts as caught since the run fails. The harness should report such a frame
and go on; that was not changed.

### Line coverage of the new units

No top-level scenario wrote a register of the band monitor or the snapshot unit, on main or
on the integrate branch, and the HyperRAM pins had no device. The harness now has the HyperRAM
model of `tb/models/` on the pins and three scenario lines (`monitor`, `power` and `capture`,
`doc/testbench.rst`), and `tests/cases/top/long/monitor_snapshot.scn` uses them. A tone at the
centre of channel 3 of band 0 at -10 dBFS reads -10.03 dB, one in channel 20 of band 1 at
-20 dBFS reads -20.02 dB, and a quiet channel -81.02 dB. A capture of 48 samples of a 4-channel
container starts after a second plan that keeps it, and all 48 samples read back equal the
samples on the link from CAPTURE_FRAME on. The scenario takes 17 s.

Two harness changes came with the model. Its tCK check is 2 ps short (9,998 ps), because the
30.006 MHz reference makes the HyperRAM clock period 9,999 ps. The idle pin check now allows DQ
and RWDS for 2 ns after CS# rises, the device's output disable time, since the model releases
them 1 ns after CS#.

A capture starts only on a container that is not marked new, and the new-container bit stays
in the active map until the next switch. So after the first plan of an alignment nothing can be
captured until a second switch keeps the context, and the first try of the scenario stayed
armed for 600 µs. The snapshot document does not say this, and it should be stated or changed.

`make coverage TB_JOBS=1` (34 min 6 s with the build) ran the 32 scenarios of `make test-long`
(the short, long and protocol scenarios; the protocol ones were not run by `make coverage`
before) and every one passed. The target still failed, because the selftest failed on
`monitor_snapshot`, whose plan lines then had no checking line. `4b8bddd` added them, and
`make coverage TB_JOBS=2` on `2390d0f` then passed with the same figures.

```
make coverage TB_JOBS=2    # 17 min 3 s with the build
  PASS selftest (49 models checks)
  33 passed, 0 failed
  target 90 %, figure 96.2 % (3226 of 3353 lines) with 313 lines excluded, 0 of 50 RTL files not run
  coverage target met
```

| File | Lines hit | Lines | Figure |
|---|---:|---:|---:|
| rtl/alloc/allocator.sv | 305 | 307 | 99.3 % |
| rtl/alloc/plan_stage.sv | 25 | 25 | 100.0 % |
| rtl/monitor/monitor_log.sv | 34 | 34 | 100.0 % |
| rtl/monitor/band_monitor.sv | 165 | 170 | 97.1 % |
| rtl/snapshot/snapshot_fifo.sv | 43 | 43 | 100.0 % |
| rtl/snapshot/snapshot_reset_bridge.sv | 14 | 14 | 100.0 % |
| rtl/snapshot/snapshot_capture.sv | 273 | 310 | 88.1 % |
| rtl/snapshot/hyperram_ctrl.sv | 171 | 192 | 89.1 % |
| rtl/snapshot/hyperram_phy.sv | 48 | 48 | 100.0 % |
| rtl/host/qspi_slave.sv | 38 | 38 | 100.0 % |
| rtl/host/register_master.sv | 34 | 34 | 100.0 % |
| rtl/host/pll_monitor.sv | 19 | 19 | 100.0 % |
| rtl/host/system_registers.sv | 71 | 71 | 100.0 % |
| rtl/io/adc_capture.sv | 146 | 163 | 89.6 % |
| rtl/io/adc_lanes.sv | 144 | 148 | 97.3 % |
| rtl/io/core_clock_align.sv | 40 | 43 | 93.0 % |
| rtl/io/gearing_start.sv | 38 | 39 | 97.4 % |
| rtl/core/copy_reg.sv, reg_port.sv, das_core.sv | 20 | 20 | 100.0 % |
| total of the 50 files run | 3,226 | 3,353 | 96.2 % |

The other files are as before, the lowest `xfs_output.sv` at 91.6 %. With the 313 lines of the
three excluded regions counted as not hit the figure is 88.0 %. `host_if.sv` and `snapshot.sv`
have no line points. Three new files are below 90 %, all on fault paths:

| File | Lines not hit | Cause |
|---|---|---|
| snapshot_capture.sv | 284-299, 372-383, 415-431, 446-456, 484, 579 | write FIFO overflow, no container or a fresh one at or after the start, too wide, memory not ready, a HyperRAM reset during a capture, a dropped fetch, a read too early |
| hyperram_ctrl.sv | 173-174, 184-185, 204-206, 219-221, 252-253, 275-281, 305, 337 | requests dropped at a HyperRAM reset, bursts cut short, unreachable defaults |
| adc_capture.sv | 237, 255-256, 275-276, 288-290, 333-340, 345-347 | capture faults, as in the earlier tables |
| band_monitor.sv | 65, 67, 376, 386-387 | exponent clamping, the two bands out of step, a MONITOR_CONTROL read |
| allocator.sv | 489-490 | the `default` of its state machine |

Each would need a fault scenario (a stop, a too-wide context, a HyperRAM reset in a capture,
the capture context leaving its port), which was not written.

### Planted faults of the new checks

Two rows in `tb/top/planted_plan.tsv` plant faults in copies of the band monitor (the power
without its imaginary part) and of the snapshot unit (bit 0 of every captured sample flipped).
`make test-tb-planted-plan TB_PLANTS="monitor_real_only snapshot_sample_bit" TB_JOBS=1`:

```
PASS monitor_real_only caught by band monitor
PASS snapshot_sample_bit caught by snapshot
2 passed, 0 failed                # 10 min 6 s, one harness build each
```

### Not run

With the HyperRAM model on the pins, `make test-short TB_JOBS=2` gives 15 passed, 0 failed
(5 min 13 s with the build). `make test-long` was not run as such, but `make coverage` ran all
of its scenarios in the coverage build and every one passed. `make lint` was not run, since no
RTL changed. The netlist run covers one scenario. The four-state
run covers the board reset at power-up only.

On main the band monitor and snapshot scenario of this record (`monitor_snapshot`) was not
taken, because main already had the scenarios `band_monitor` and `snapshot` in
`tests/cases/top/short/` with the HyperRAM model on the pins. The coverage figures above were
measured with `monitor_snapshot`, and `make coverage` was not run again on main. The unknown
commit flag of the register master (fault 1) starts cleared from configuration on main; the
unknown capture restart after training (fault 2) is not fixed.

## Four-state run after lane training

The trained run failed on main at `62e8430` as before, now with the commit flag fixed:

```
make four-state            # 62e8430, 29 min 34 s with the build
  ADCs locked, ADC_STATE 0x00000X0X at 234261.7 ns
  plan committed after frame 31, PLAN_STATUS 0x00704002, switch at frame 112
  273816 samples of 42 output and enable bits from 24629.7 ns to 298445.7 ns, 104241 unknown
  31330 of them with link data from frame F + N_FRESH = 116 (267115.7 ns), 101429 unknown, 2471 link data changes
```

We traced it with a copy of the bench that dumps `capture0` and the top level from time zero
and stops at 240 µs. The stored phase `stored` of `capture0` reads `zzz011` from time zero and
never changes until the restart, so `restart_offset`, which is built from `stored[5:3]`, is
never known. Its lower bits, and with them `falling_select` and the slip decision, are known,
which is why the untrained run passed. The core clock `core_clk` goes from unknown to 1 at time
zero and next rises at 4,126 ns, after PLL A has locked. The CLKDIVF model of the core divider
drew its random power-up state in an initial block, so a state of 1 was a rising edge at time
zero with the input stopped. Every flip-flop of the elaborated netlist on the core clock took
that edge before Icarus had evaluated the netlist's continuous assignments. `stored` took the
partly evaluated `{3'h0, target_phase}`, and since it lies outside the core reset and reloads
only on a new target phase or a drift step, the unknown bits stayed. At the first restart
(233,304 ns) the read pointer took the unknown offset, and the fill check, the capture state,
band valid, ADC_STATE, the alarms and the band data followed.

This is a fault of the model, not of the RTL. A CLKDIVF divides its input, so its output can
only change on an input edge, and here the input (the PLL A output through the link ECLKSYNCB)
is low until the lock. On the device `stored` starts at 0 from configuration and loads the
target phase 3 on the first real core clock edge. The model now starts its output low, and the
random power-up phase instead decides whether the first toggle is swallowed. The rising edges
are those of the old model for either draw, and a reset of the divider clears the choice.

The stored lane delays and shifts of `adc_lanes` (`tap_store`, `shift_store`) also go unknown,
at the first word clock edge (2.083 ns in the traced run), because their load enable `commit`
is decoded from the lane state, which has no value until that edge applies the reset. Those
values are not used while the band is untrained, and the first training loads them (232,925 ns,
lane 0 tap 64, shift 1), so they do not reach an output. On the device the state starts at 0
from configuration. We did not change this.

| Run | Models | Result | Time |
|---|---|---|---:|
| `make four-state` | `62e8430` | failed: 104,241 unknown in 273,816 samples, 101,429 in the link data window, ADC_STATE `0x00000X0X` | 29 min 34 s |
| `make four-state` | `574206f` | passed: ADC_STATE `0x00000606`, PLAN_STATUS `0x00704002`, `F` = 112, 0 unknown in 273,816 samples, 0 of 31,330 in the link data window, 22,130 link data changes | 38 min 13 s with the build |
| the same netlist and bench compiled by hand | `574206f` | passed: ADC_STATE `0x00000606`, PLAN_STATUS `0x00704002`, `F` = 112, 0 unknown in 273,816 samples, 0 of 31,330 in the link data window, 22,130 link data changes | 42 min 28 s, simulation only |

```
make four-state            # 574206f, the same lines from the netlist and bench compiled by hand
  ADCs locked, ADC_STATE 0x00000606 at 234261.7 ns
  plan committed after frame 31, PLAN_STATUS 0x00704002, switch at frame 112
  active map: 16, 15, 11 and 13 slots on ports 0 to 3, all new; FRAME 235 at 298445.7 ns
  273816 samples of 42 output and enable bits from 24629.7 ns to 298445.7 ns, 0 unknown
  31330 of them with link data from frame F + N_FRESH = 116 (267115.7 ns), 0 unknown, 22130 link data changes
  four-state check passed
```

With the model change, `make lint` passes, `make test-io` passes (link serializer and both
capture runs), and `make test-short TB_JOBS=2` gives 17 passed, 0 failed (5 min 23 s).
`make four-state-planted` and `make test-relock` were not run after the change.

## Release checks on `bdfa7d0`

The checks outside CI were run again on the image with transform step 5, the capture, host and
snapshot mends and the open carry outputs (`bdfa7d0`):

| Check | Result |
|---|---|
| `make four-state` | passed: 0 unknown in 273,816 samples, 0 of 31,330 in the link data window, 22,128 link data changes |
| `make four-state-planted` | the planted HyperRAM enable is caught (`HyperRAM data enable is 0000000x` at 24,631 ns) |
| `make gate-smoke` | `odd_k` on the synthesized netlist passes, every link frame equal to the model, 134 s of simulation |
| `make gate-smoke-planted` | caught: port 2 frames off the grid with pair 0 inverted |
| `make test-long` | 38 passed, 0 failed |
| `make test-relock` | 10 passed, 0 failed |

`make gate-smoke` first failed to build: the testbench's HyperRAM device model was no longer
compiled in, because the make variable that names it had been renamed in the top-level
makefile and the netlist makefile still used the old name. With the variable corrected the run
builds and passes. Line coverage was not run again.

`make coverage` on `fcc3a0a` (every top-level scenario, 39 runs, all passed): 96.1 % of the
lines (3,345 of 3,481) with the 317 lines of the three excluded regions, 88.1 % if they were
counted as not hit, 0 of 50 RTL files not run. `adc_capture.sv` is at 87.5 % (168 of 192), below
the 90 % of the release rule: the top level never reaches a tie, an invalid reading, the fault
state and its retry, a word clock that stops during the release, or a change of tracking
direction, which the unit tests run.

## Release checks after the capture target rules (`1690ed8`)

The capture unit now restarts a slip decision when a new target arrives, takes a running band
down for a new target, waits for 64 cycles of heartbeat after every entry into its down state,
registers the last cycle of a window and starts in DOWN from configuration. The host bus echoes
the lost toggle back to the SCK side. The checks outside CI were run on `1690ed8`:

| Check | Result |
|---|---|
| `make four-state` | passed: 0 unknown in 273,816 samples, 0 of 31,330 in the link data window, 22,128 link data changes (run on `f25701a`, whose RTL and four-state bench are those of `1690ed8`) |
| `make four-state-planted` | the planted HyperRAM enable is caught (`HyperRAM data enable is 0000000x` at 24,630 ns), same RTL |
| `make gate-smoke` | `odd_k` on the synthesized netlist passes, every link frame equal to the model, 68 s of simulation |
| `make gate-smoke-planted` | caught: port 2 frames off the grid with pair 0 inverted |
| `make test-long` | 39 passed, 0 failed |
| `make test-relock` | 10 passed, 0 failed |
| `make coverage` | 95.9 % (3,349 of 3,493 lines, 317 excluded as before), `adc_capture.sv` 84.0 % (173 of 206) |
| `make model` | 4 models pass, host_bus with 7,222,160 states at 2 stops (`runs/model-check.md`) |
| `.ci/run`, clean clone, empty HOME | 27 passed, 0 failed, 16 minutes |

The four-state run first failed after the target changes: every ADC alarm bit and the state
field of `ADC_STATE` read unknown from the release of the core reset on.

```
FAIL 24630.000 ns: alarm is 000000xx (3 bits)
FAIL 26737.712 ns: ADCs not locked, ADC_STATE 0x00000X0X
66614 samples of 42 output and enable bits from 24629.7 ns to 91243.7 ns, 66654 unknown
```

A probe of the capture unit showed the target register at `0xx` and the stored phase unknown.
The target is now loaded only outside the release and armed states, so the load looks at the
control state, which had no value before the first core reset. In the netlist that yosys writes
for the run the load is a multiplexer, and an unknown select mixed the target into the register
as unknown bits wherever the two differed, which no later load could clear. `efb1006`, before
the change, passes the same run. The control state now starts in DOWN from configuration, which
is what the device does with every flip-flop at zero, and the run passes again. The unit test's
restart check then needed to read the state once at start in Icarus, which gives no event for
an initial value.

`make test-io-target` was also run with the capture unit of `7eeac6c` and of `efb1006` in place
of the present one, and failed on both, as did the heartbeat check on `f42ec62`
(`edge clock restart began with the ADC clock stopped`).
