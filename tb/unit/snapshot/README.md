# Snapshot unit test

`make test-snapshot` drives the snapshot unit with its HyperRAM controller on 120 MHz and
100 MHz clocks, the HyperRAM pins on our HyperRAM model (`tb/models/`) with the board's
pull-downs, and the slot streams of all four ports. The slot values of link frame F are sent
during frame F - 1, each slot once, in a shuffled order, and the plan input takes the map of
link frame F at its first cycle, as the framer does. Every register access goes through the
register bus, answered exactly `REG_READ_LATENCY` cycles after its request and zero otherwise.

Each capture is compared sample by sample with the slot values that its context's container
carries from CAPTURE_FRAME on, in the memory itself (words 2i and 2i + 1, sign-extended) and
through READ_ADDRESS and READ_DATA at the fastest host rate (a read every 58 core cycles, the
first 19 cycles after the READ_ADDRESS write). The model stops the run on any HyperRAM protocol or
timing violation.

| Case | What is checked |
|---|---|
| reset | CAPTURE_STATUS and CAPTURE_COUNT zero, CAPTURE_CONTROL and CAPTURE_LENGTH read back with unused bits written 1 |
| start before the HyperRAM is ready | error `memory not ready`, the alarm |
| 10-channel context, disabled context, context without a container in the port | errors `too wide` and `no container`, count zero, the alarm |
| 6, 9, 3 and 1 channels by length | done without error, CAPTURE_COUNT, CAPTURE_FRAME three frames after a start taken at cycle 10 of a frame, samples |
| a start while running | ignored; READ_DATA while running returns zero and sets read too early, which stays until READ_ADDRESS is written |
| reads faster than the fetch | read too early set, then a correct read-back |
| stop bit, length 0 | error `stopped`, every counted sample |
| container moved to other slots at a plan switch | samples contiguous |
| container leaving the port at a plan switch | error `no container`, exactly the samples of the frames before the switch |
| start while the container is new | the capture starts at the first frame that is not new |
| HyperRAM domain reset in mid-capture | error `memory not ready`, a start in the first cycle after the reset is rejected, the counted samples in memory and read back, a new capture |
| overflow (`+overflow`, HyperRAM clock at 70 MHz) | a 9-channel capture stops with `overflow` and every counted sample valid |
| starts around a map change (`+switch_starts`) | a start at every cycle from 8 before to 4 after the port's map changes, for a 10-slot container that appears and one that disappears: refused as `no container` or `too wide` by one map, never armed, the new map from 6 cycles before the change |

`make test-snapshot-planted` lets a copy of the unit accept a 10-channel context and must see
the too-wide check fail.
