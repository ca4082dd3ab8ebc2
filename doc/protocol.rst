A plan switch replaces the slot maps of all four ports at one link frame ``F``
while unchanged sub-bands keep every sample. The allocator keeps two banks of
its tables, the active one in use and the pending one it builds. Each map has a
2-bit version, and the pending version is the active one plus 1 (modulo 4).
``F`` is always the first frame of a superframe. The framer of each port
announces the pending map of that port in the message channel for ``R`` = 4
whole superframes before ``F`` and sends the active map in every other
superframe. Control word 0 of every frame shows the version in use for that
frame.

The remote depacker has no return path, so it must never need an answer. It
plays a frame only when three things agree: a valid message received recently
enough tells it which version the hub uses in that frame, it holds that map,
and control word 0 of the frame shows that version. Otherwise it mutes every
slot of the frame.

Normal switch
~~~~~~~~~~~~~

The host writes the plan registers and then ``PLAN_COMMIT``. If no switch is
pending, the allocator copies the plan registers into the pending plan table in
the commit cycle, checks the plan, builds the pending maps and arms every unit
and framer. The framers take the arm at the next superframe boundary, which
starts superframe ``S_A``. Superframes ``S_A`` to ``S_A + 3`` carry the next-map
message, with the count of superframes left going 4, 3, 2, 1, and

``F = 16 (S_A + R)``.

From ``F`` on, every superframe carries the active-map message of the new map,
whose switch-frame field holds ``F``. The host sees ``PLAN_STATUS`` go from
``pending`` back to ``idle`` when the framers have switched.

Each unit that uses the plan has its own plan stage with a registered copy of
the plan in use. The allocator's plan switch bundle (``plan_switch_t``: armed,
``F`` and the pending plan with its new-container marks) is registered at the
allocator's output and again at each unit's input, because it crosses the die.
The bundle is quasi-static. The allocator loads it once when it arms and holds
it unchanged until the switch is done, so every copy is an ordinary register
of a static value and no multicycle path is declared. Every stage checks this
in simulation and stops on any change of the bundle while it stays armed.
While the bundle is not armed it carries the active plan, and the plan in use
follows it, so a core reset empties every stage within two cycles.

While armed, a stage moves the pending plan into use at a fixed cycle before
``F``. The units take the plan when they start work on a link frame, at
different times, and each stage switches halfway between its unit's last take
under the old plan and its first under the new one, 16 cycles from each. The
takes below are read from the RTL, and ``make test-alloc`` checks the stage
cycles against them (``T_C`` = 45 at the transform unit's input).

=============================  ========================================  ======================  ======================
Unit                           Takes the plan of link frame ``n``        Take for ``F``          Stage switches
=============================  ========================================  ======================  ======================
channel conditioning and       first beat of block ``2(n - L_LINK)``,    ``32F - 179``           ``32F - 195``
transform                      cycle ``32(n - L_LINK) + T_C``
sub-band reassembly            cycle 10 of link frame ``n - 2``          ``32F - 54``            ``32F - 70``
port framer                    cycle 31 of link frame ``n - 1``          ``32F - 1``             ``32F - 1``
=============================  ========================================  ======================  ======================

Each figure is the cycle whose clock edge takes the new plan, so the framer
uses it from cycle ``32F``. The transform unit takes the plan at the first
beat of each even block and uses it for both blocks of the frame, which is
``32(F - L_LINK) + T_C``. The reassembly unit fetches the slots of output
frame ``f`` from cycle 11 of link frame ``f + 5`` and takes their slot map in
the cycle before. It looks up the sub-band of each slot a cycle after fetching
the slot, so it takes the sub-band table one cycle after the slot map, at
``32F - 53``. With both taken in cycle 10, the second half of slot 15 of the
frame before was computed with the new table, and the last slot of a container
whose width changed at ``F`` was wrong in link frame ``F - 1``. It starts
reading ``V_(2f+1)`` only at cycle 18, which is the ``32F - 46`` given here
before, but the plan is taken 8 cycles earlier. The
framer takes its map at the end of the frame before ``F``, together with the
new version for control word 0. The framer builds its own stage, because it
also needs the pending map for the next-map messages. The transform unit also
takes the pending plan of its stage and compiles its sub-band list from it
before the switch (``doc/transform.rst``, order and loading), so its stage
switches at the same cycle as before.

The reassembly unit also writes the transform history, and there the plan has
to follow the block, not the cycle. The transform unit switches at block
``2(F - L_LINK)``, whose values arrive from ``32F - 161``, while the values of
block ``2F - 15``, the last one of the old plan, arrive until ``32F - 81``.
Any single switch cycle therefore writes some values of a changed sub-band by
the wrong first channel. A widened sub-band written by its old first channel
overwrites the history of its unchanged neighbour, so that neighbour is hit.
The reassembly stage therefore also gives the pending plan and a window from
cycle ``32F - 222`` to ``32F - 39``. Inside the window, a value whose block
tag lies 0 to 7 blocks after ``2(F - L_LINK)`` (modulo 16) takes its first
channel from the pending plan and every other value from the plan in use. The
window opens before the first value of block ``2(F - L_LINK)``, closes after
the unit's own take at ``32F - 54``, and closes before the first value of
block ``2(F - L_LINK) + 8`` at ``32F - 33``, whose tag would read as an older
block. ``make test-alloc-core`` runs two cores on the same ADC samples, one of
which moves the sub-band below context 0 from channels 8 and 9 to channels 0
to 7, and the slots of context 0 are equal in every frame. Without the window
(``make test-alloc-core-planted``) they differ in 6 link frames, the first of
them frame 240 of the test, one more than with ``L_LINK`` = 6, because the
transform unit now switches a frame earlier before the reassembly unit's take.

A context whose sub-band changed (new, moved in frequency or of another width)
starts with an empty transform history at block ``2(F - L_LINK)``. Output frame
``f`` reads blocks down to ``2f - B + 1``, so its container is marked in the
new-container mask and carries zeros in link frames ``F`` to
``F + N_FRESH - 1``, with ``N_FRESH = ceil((B - 1)/2)``, which is 4 frames for
``B = 8``. The first frame played, link frame ``F + 4``, reads blocks
``2F - 13`` to ``2F - 5``, so one block of the new plan is to spare. A container of an unchanged sub-band is never marked, even when it
moves to other slots or to another port, because the reassembly unit reads
the transform history that is already there.

Building the maps
~~~~~~~~~~~~~~~~~

The allocator builds one port after another through a three-stage pipeline
that takes one context per cycle.

==========  ==================================================================
Stage       Work
==========  ==================================================================
read        pending and active plan entry of the context, active start slot
place       candidate run against the free map of the port
write       pending start slot of the context, free map of the port
==========  ==================================================================

The commit clears the pending map, 16 entries per port in 16 cycles. A port
is then built in up to three passes over the 16 contexts. The keep pass places
every unchanged sub-band that has a container in this port in the active map
at its old start slot. The place pass puts every other container of the port
at the lowest run of ``k`` free slots. When a container finds no run, the port
is defragmented. The free map and the pending start slots of the port are
cleared, and the defragment pass places every container of the port at the
lowest free run in context order, which always fits because the check has
limited each port to 16 slots. The fill pass then writes the map entries of
each container, one per cycle, with the new-container bit set for changed
sub-bands. When the last port is filled, the allocator arms the units and the
framers.

The place stage reads the free map in the same cycle in which the write stage
updates it for the context before. The write is bypassed into the place stage,
so two consecutive contexts of one port never see the same free run. The
allocator decides between the defragment pass and the fill pass only after the
last placement has left the write stage, so it waits two cycles at the end of
the place pass. These are the only bypass and the only stall. The pending bank
is read by nothing else while it is built, because the units hold their own
copies and the framers read only the active bank until they are armed.

In the RTL (``rtl/alloc/allocator.sv``) the check of a context against the
free map is taken in the cycle before it enters the place stage, against the
free map as the write stage leaves it in that cycle, which is the map that the
place stage reads next. The read stage register therefore holds the starts of
the free runs of ``k`` slots and their ends, and the place stage only applies
the bypass and picks the lowest start. This is a retiming inside the read and
place stages, and the place stage still sees exactly the free map and the
bypassed placement of the table above.

A placement travels from the place stage to the write stage as two
thermometers, one set from its start slot on and one from its end on, so its
run is their difference. The bypass then needs no run mask and no shift by its
own width: the context in the write stage blocks every start ``s`` of the
context being placed with ``s + k > s'`` and ``s < s' + k'``, where ``s'`` and
``k'`` are the start and width of the context before, and the place stage finds
the end thermometer from the free run ends in the same way as the start
thermometer. The defragment pass clears the free map and the start slots of
the port in its own first cycle, which is before its first write.

A build runs as follows, in core cycles. The commit is taken in the cycle after
the request reaches the allocator, and the plan registers are copied in that
cycle. The check reads one context per cycle for 16 cycles through three
register steps, and a rejected plan reports its reason (``doc/interface.rst``,
band plan registers). Each port then takes 16 cycles
of keep pass, 16 of place pass, up to 3 of drain, and for a defragment 16 more
and up to 3 of drain again. The fill takes one cycle to load each context and
one per map entry, at most 32 cycles, and two cycles start the next port. The
whole build takes at most about 420 cycles, 13 frames. The allocator then arms
in cycle 0 of the next frame ``G``, and the units see the arm from cycle 2 of
that frame on, so the framers take it at the superframe boundary after ``G``:

``S_A = floor(G / 16) + 1`` and ``F = 16 (S_A + R)``,

65 to 80 frames after the arm. The allocator takes the switch as done in cycle
16 of frame ``F``, after the framers have switched. It then copies the pending
plan, start slots and map into the active bank, clears the arm and returns to
``idle``. When the frame counter is realigned during a pending switch, ``F``
lies in the past or more than 96 frames ahead. The allocator then ends the
switch within three cycles in the same way, and the units take the new plan as
soon as the arm drops, which is not hitless, like the realignment itself.

Framer
~~~~~~

The framer (``rtl/framer/framer.sv``) latches control word 0 of the message
at the first frame of each superframe and the map words a cycle later, from
the count of superframes to ``F`` taken two cycles before. With 1 to ``R``
superframes left and the switch armed it sends the next map of its port with
the pending version, the count and ``F``, and otherwise the active map with the
version in use and its switch frame. In the first cycle of a realigned grid it
sends the active map, because its count is then stale. Control word 0 shows
the version in use in every frame. For ``N_FRESH`` frames from ``F`` the
framer sends zeros in every slot whose map entry has the new-container bit.
After a core reset it sends the sync field as zeros for ``N_GAP`` frames and
until the frame counter is aligned, and the rest of the frame as usual.

The slot stream is registered at the framer's input. Each slot has two
buffers, a write goes into the older one and makes it the newest, and the
framer reads the newest buffer, chosen a cycle ahead, when the slot enters its
output window in cycle ``2s - 2`` or later. The reassembly unit delivers slot
``s`` of a link frame in cycle ``2s`` of the frame before, and the framer takes
it in time for any delay from 2 cycles early to 27 cycles late at its input
(``make test-framer`` passes at 0, 1, 2 and 27 and fails at 28). Registers
added between the two units therefore need no change of the framer.

Remote depacker
~~~~~~~~~~~~~~~

The remote keeps two map buffers, each tagged with a version, the version in
use, an optional scheduled switch (version and superframes left) and a horizon
in superframes. It counts frames itself once locked and checks the frame number
of every control word 0 against its count.

The horizon rests on one promise of the hub: a switch that has not been
announced by the message of superframe ``S`` happens no earlier than
superframe ``S + 1 + R``. A valid message of superframe ``S`` therefore tells
the remote which version the hub uses in superframes ``S + 1`` to ``S + R``.

====================================  ============================================================
Event                                 Remote action
====================================  ============================================================
valid active map, version ``v``       store the map under ``v``, use ``v``, horizon := ``R``
valid next map, version ``w``, ``l``  store the map under ``w``, schedule ``w`` in ``l``
                                      superframes, horizon := ``R``
message fails its CRC                 horizon := horizon - 1
superframe boundary                   scheduled count - 1, and at 0 the scheduled version is used
horizon reaches 0                     forget both maps, the version in use and the schedule
two frames without a valid sync       lock lost, forget everything
control word 0 shows another version  mute that frame
frame number out of count             mute that frame, relock after two such frames in a row
====================================  ============================================================

A valid message that contradicts what the remote holds (an active map of
another version, a changed announcement or a next map that is not the version
in use plus 1) cannot come from a hub that keeps the rules above. The remote
then forgets everything and starts over. The models treat it as an error.

With ``R`` = 4 the remote rides through three corrupted messages in a row
without a mute. A remote that starts during an announcement receives the next
map before it has the active one, mutes until ``F`` and plays from ``F``. A
remote that starts after ``F`` plays from the superframe after its first valid
message.

Announcement lead
~~~~~~~~~~~~~~~~~

The minimum lead is ``16 R`` = 64 frames from the start of the first next-map
message to ``F``, and the allocator adds the wait for the next superframe
boundary, up to 16 frames. Three things fix it. A message counts only once its
CRC word, in the last frame of the superframe, has arrived, so each of the
``R`` repetitions costs a whole superframe. The horizon rule needs exactly this
lead, because a remote that missed every announcement must have run out of
horizon by ``F``. The hub itself needs the map armed before its earliest use
for frame ``F``, the reassembly unit's early window at ``32F - 222``, so at
least 7 frames, which the 64 cover. Safety does not depend on ``R``, and any
``R`` of 1 or more keeps both ends on the same map. ``R`` only decides how many
corrupted messages a switch rides through before the remote mutes.

Host interface
~~~~~~~~~~~~~~

===============  ===========================================================================
Register         Content
===============  ===========================================================================
plan registers   per context: enable, first channel, width, port mask. Writable at any time
``PLAN_COMMIT``  write 1 to start a switch to the plan registers
``PLAN_STATUS``  state (``idle``, ``build``, ``pending``), error of the latest refused commit
                 (``none``, ``busy``, ``invalid``, ``dropped``), reason of the latest invalid
                 plan, active version, pending version, switch frame ``F`` (bits 15:0).
                 Writing 1 to the error field clears the error and the reason
===============  ===========================================================================

=======================================  ======================================================
Commit when                              Outcome
=======================================  ======================================================
``idle``, plan valid                     accepted, state ``build`` and then ``pending``
``idle``, plan invalid                   error ``invalid``, running plan kept
``build`` or ``pending``                 error ``busy``, nothing changes
core in reset or reset during transfer   error ``dropped`` (see `Toggle handshake`_)
=======================================  ======================================================

The allocator reports ``dropped`` when the host unit tells it, in the first
cycle after a core reset, that a ``PLAN_COMMIT`` write arrived while the core
was in reset. That commit is never carried out. The host unit judges each
transfer that arrives in the reset by its operands in the cycle its request
toggle arrives, because the next transfer replaces the held operands at its
own hand-over, which can come before the release (a ``PLAN_STATUS`` read right
behind the commit). While the core clock is stopped the SCK side hands over
nothing more once the core is behind, and it flips a lost toggle for a commit
among the transfers it keeps back, which the host unit reports in the same way.
A ``PLAN_STATUS`` read handed over during the reset returns zero, like every
read in a core reset.

We reject a commit during a pending switch rather than queue it or let it
replace the pending plan. An announced ``F`` is a promise to a receiver that
cannot be asked whether it heard a withdrawal, so replacing the pending map
would either break the promise or need a second announcement with its own lead.
A queue would need a third bank of every table and would hide from the host
which plan runs when. The plan registers are copied at the commit, so the host
can prepare the next plan during a pending switch and commit it as soon as
``PLAN_STATUS`` returns to ``idle``.

Resets
~~~~~~

==================  ============================================================================
Domain reset alone  Behaviour
==================  ============================================================================
host (SCK side)     A request in flight is served once or dropped and reported. The allocator,
                    a pending switch and the links go on unchanged.
core                Allocator, framers and every unit restart. Each framer sends no frame sync
                    for at least ``N_GAP`` = 4 frames and until the frame counter is aligned,
                    so every remote loses lock and forgets its maps. The plan registers and
                    both banks are cleared, the active map is empty with version 0, and the
                    host writes the plan again.
remote              The remote mutes until its first valid message, as at any start.
==================  ============================================================================

Without the gap after a core reset a remote could go on with a map and a
schedule that the hub has forgotten. The hub restarts at version 0, which the
remote may hold for another map, so the gap and the lock loss it forces are
what keep the two ends apart. ``N_GAP`` is twice the two frames that the remote
needs to declare lock lost.

Toggle handshake
~~~~~~~~~~~~~~~~

Every request crossing between clock domains (host to core, core to the ADC
and HyperRAM domains) uses a request toggle in the sender, an acknowledge
toggle in the receiver, two-flop synchronizers in both directions, request
data held stable by the sender and a result register written by the receiver.
A request is outstanding while the request toggle and the acknowledge toggle
differ. Both ends survive a reset of either domain alone when the following
hold.

1. The two toggles, the held request data, the result register and the
   synchronizer flops are not cleared by a domain reset. They are initialized
   at configuration and by the board reset only.
2. A sender stays busy while its request toggle and its synchronized
   acknowledge differ, also right after its own reset, and it raises a new
   request only when they agree.
3. In its first cycle after release, a receiver that sees the synchronized
   request differ from its acknowledge writes ``dropped`` to the result
   register and toggles the acknowledge without serving the request.
4. A receiver serves a request by doing the work, writing the result register
   and toggling the acknowledge in the same cycle. The sender reads the result
   after it sees the acknowledge.

In the QSPI unit the request toggle and the held data sit outside the shift
logic that ``CS#`` clears. The acknowledge is the core's done toggle. A host
cannot be held busy, so under rule 2 a transfer made while a request is
outstanding is not handed over and has no effect. A commit among such
transfers flips a second toggle that the core reads as a dropped request. That
toggle has its own acknowledge, the core's copy of it sent back, and flips
again only when the copy agrees.

The earlier rule cleared the request toggle with the sender reset, so after an
odd number of requests the receiver saw a false request. Loading the
receiver's last-seen flop from the synchronized request at release only cures
the receiver side, and a synchronizer cleared by its own reset brings the same
fault back for the two cycles it takes to refill. Under rule 3 a request that
meets a receiver reset ends either served after the release or dropped, and
the sender always learns which. A request that a sender reset interrupts is
still served or dropped exactly once, and the sender only waits for it to end.

Test scenarios
~~~~~~~~~~~~~~

Each counterexample of the models is kept as a scenario in
``tests/cases/protocol/``, for the top-level testbench to replay against the
remote depacker model. A scenario is a text file with one command per line,
taken in order. Blank lines and text after ``#`` are ignored.

A line starts with its frame, in one of three forms, each optionally followed
by ``.c`` for core cycle ``c`` of that frame (cycle 0 when left out):

* ``n``, a link frame counted from the end of the fill after the first
  alignment, or after the last alignment once a ``reset core`` has been
  replayed,
* ``F``, ``F+n`` or ``F-n``, relative to the switch frame of the last commit, which
  the testbench reads from ``PLAN_STATUS`` once that commit is pending,
* ``R``, ``R+n`` or ``R-n``, relative to the first frame after the last reset was
  released, so ``R+0.0`` is the first cycle after the reset ends.

A line naming a frame that has already passed is an error.

=====================================  ==============================================================
Line                                   Meaning
=====================================  ==============================================================
``plan NAME C:FIRST:WIDTH:PORTS ...``  define a plan (no frame): context, first channel, width and a
                                       4-bit port mask (port 0 rightmost), one field per enabled
                                       context
``FRAME write NAME``                   host writes the plan registers with ``NAME``
``FRAME commit``                       host writes ``PLAN_COMMIT``
``FRAME clear``                        host writes 1 to the error field of ``PLAN_STATUS``
``FRAME status STATE ERROR``           host reads ``PLAN_STATUS`` and expects this error and one of
                                       the states given, joined by ``|``
``FRAME corrupt-cw0 PORT VERSION``     control word 0 of that frame shows ``VERSION``
``FRAME corrupt-cw1 PORT``             control word 1 of that frame is inverted
``FRAME drop PORT COUNT``              ``COUNT`` frames from this one are sent without sync
``FRAME reset DOMAIN [PORT]``          reset ``host``, ``core`` or ``remote`` (of one port) for
                                       one frame
``FRAME expect PORT TO STATE [NAME]``  in every frame from ``FRAME`` to ``TO`` the remote of ``PORT``
                                       plays plan ``NAME``, or plays no context (``mute``)
``FRAME map PORT C:START ...``         from this frame the active map of ``PORT`` holds the container
                                       of context ``C`` from slot ``START``, and nothing else
``FRAME fresh PORT C TO``              the container of ``C`` carries zeros from ``FRAME`` to ``TO``
``FRAME exact PORT C TO``              every sample of ``C`` from ``FRAME`` to ``TO`` matches the
                                       reference model, with no gap
=====================================  ==============================================================

Any other line is an error for the replaying testbench.

Model checking
~~~~~~~~~~~~~~

Four Murphi models in ``formal/murphi/`` are checked with rumur by
``make model``. Each runs to the end of its state space in well under five
minutes. ``make model BUG_<model>=n`` runs a model with planted fault ``n``,
and each planted fault makes its model fail.

==============  ==========================================================================
Model           What it holds
==============  ==========================================================================
plan_switch     host, allocator banks, framer and remote depacker of one port, one step
                per superframe. Lost and corrupted messages, any control word 0 version
                in a frame, plan writes and commits at any time, host, core and remote
                resets. ``R`` = 4 as specified, three plan contents and the empty map.
allocator       the build pipeline cycle by cycle with its plan, start, free and map
                tables in both banks, the keep, place, defragment and fill passes, the
                arm, the reassembly and framer copies and their switch at ``F``, core
                reset. One port of 4 slots, 3 contexts of width 1 or 2 at two positions.
toggle          one request and acknowledge pair with both synchronizers and the result
                register, either clock running at any rate, either reset at any time.
host_bus        ``qspi_slave`` and ``register_master`` edge by edge, one step per core
                period. The request, lost and done toggles and the lost echo with their
                synchronizers, the held operands, the read pipeline and the dropped-commit
                flag. Reads, writes
                and ``PLAN_COMMIT`` writes at 50 MHz with CS# gaps, reads cut short after
                their hand-over, a core reset at any time, and a core clock that stops up
                to ``STOPS_host_bus`` (2) times in one reset.
==============  ==========================================================================

Between them, the plan_switch and allocator models check ownership (the
allocator never writes a bank that is announced or in use, and no slot goes to
two sub-bands), data (in every frame the remote plays the map the hub uses or
mutes, and reassembly and framer use the same map), order (versions and
switches advance by one, in commit order, and the framer never switches before
reassembly) and deadlock (rumur's check, and a liveness property that the
remote or the build can always get back to its settled state). A message that
its receiver does not expect in its current state is an error. The toggle
model checks that every request is served or dropped exactly once, that no
request is served that was never made, that the sender learns which of the two
happened, and that the handshake can always settle. The host_bus model checks
that no earlier transfer is taken again, that no transfer is taken that was not
handed over, that each transfer handed over is taken or dropped, that the
first transfer of a stopped-clock reset is dropped, that a transfer is held
back only in a core reset, that a ``PLAN_COMMIT`` among the transfers of a
reset is reported as dropped exactly once after the release and never
otherwise, and that a read the core did not finish returns zero rather than
another value.

The models leave out the following. ``plan_switch`` models one port, because
the ports share no state beyond the common ``F``, and treats a message as one
event per superframe, so a lost frame appears as a failed CRC. It trusts the
CRC to catch every corrupted message. ``allocator`` has one port, so it does
not show two ports built in turn, and 4 slots and 3 contexts instead of 16.
Host writes to the plan registers are left out of it because the commit
copies them, and the copy of a unit's map is taken in one step. The frame lead of the model is 2 frames against a reassembly lead
of 1, the smallest at which the lead can be too short.
``host_bus`` counts time in core periods, so an SCK period holds two or three
core edges. It releases a reset 16 core cycles after the clock runs again
instead of more than a thousand, and it leaves out the register units, the
host's own reset and an SCK slower than 50 MHz.

==============  ====  =================================================  ==============================
Model           n     Planted fault                                      Failure found
==============  ====  =================================================  ==============================
plan_switch     1     remote picks its map by the control word 0         corrupted control word 0 plays
                      version alone                                      another map
plan_switch     2     framers resume at once after a core reset          remote gets an active map while
                                                                         a switch is scheduled
plan_switch     3     commit during a pending switch rebuilds the        next map changed under its
                      pending map                                        version
plan_switch     4     remote keeps its maps and schedule with no         corrupted control word 0 plays
                      horizon                                            another map
allocator       1     no bypass from write stage to place stage          slot given to two sub-bands
allocator       2     defragment decision before the pipeline drains     sub-band without its slots
allocator       3     ``F`` announced at the reassembly lead             reassembly and framer use
                                                                         different maps
toggle          1     both toggles cleared by their own domain reset     sender idle with a request
                                                                         outstanding
toggle          2     receiver reloads at release, sender toggle         sender idle with a request
                      cleared by its reset                               outstanding
toggle          3     synchronizer flops cleared by their domain reset   dropped request never made
host_bus        1     hand-over without looking at the done toggle       transfer neither taken nor
                                                                         dropped
host_bus        2     a held-back transfer loads the held operands       ``PLAN_COMMIT`` of a reset not
                                                                         reported as dropped
host_bus        3     every held-back commit flips the lost toggle       ``PLAN_COMMIT`` of a reset not
                                                                         reported as dropped
host_bus        4     read value loaded without looking at the done      read that the core did not
                      toggle                                             finish returns another value
host_bus        5     done toggle moves before the read value is         read that the core did not
                      loaded                                             finish returns another value
host_bus        6     a hand-over lets the next held-back commit flip    ``PLAN_COMMIT`` of a reset not
                      the lost toggle, whatever the echo                 reported as dropped (two stops)
==============  ====  =================================================  ==============================

What we had to decide, and what the models showed:

* Control word 0 has no check bits, so a single bit error in its version field
  is as likely as any other. A remote that trusts it (plan_switch fault 1)
  plays the new map in a frame before ``F`` as soon as one version field is
  corrupted. The version in control word 0 therefore only mutes, and the
  choice of map comes from CRC-checked messages.
* A remote that missed every next-map message keeps the old map until the
  first active-map message after ``F``, and then only control word 0 stands
  between it and the wrong map (plan_switch fault 4). The horizon makes it
  stop at ``F`` at the latest, and it also keeps a map from outliving four
  switches and meeting its version again.
* The hub restarts at version 0 after a core reset, so a core reset must
  always break the link (plan_switch fault 2).
* A commit during a pending switch is rejected (plan_switch fault 3 shows what
  replacing would do to a remote that already holds the announcement).
* ``F`` lies on a superframe boundary, so the map never changes inside a
  message and the remote counts superframes rather than frames.
* The build pipeline needs the free-map bypass and the drain before the
  defragment decision (allocator faults 1 and 2). The allocator fault 2
  counterexample is a defragment of a full port, which is kept as a scenario.
* The switch frame must lie beyond the earliest unit's lead when the units are
  armed (allocator fault 3). The announcement lead covers it many times over.
* The SCK side must not hand a transfer over while the core is behind, and a
  read must look at the done toggle before it loads the read value (host_bus
  faults 1 and 4). The done toggle must wait for the read value (fault 5),
  because a core reset that stops the clock right after it moved would leave
  the value of an earlier read for the SCK side to send.
* A held-back ``PLAN_COMMIT`` flips the lost toggle, and a second flip before
  the core has seen the first cancels it. One flip per hand-over is not a safe
  limit (fault 6). When the core clock stops twice in one reset, it can run
  just long enough for the done toggle to catch up but not the lost toggle, so
  the next transfer is handed over and a second held-back commit flips the
  toggle back, and the reset ends with no report. ``make test-host-restop``
  replays this case on the RTL. The lost toggle therefore has its own
  acknowledge. The core echoes its copy back, and the SCK side flips the
  toggle only when the echo equals it. The model passes with 1, 2 and 7 stops
  per reset. The rule needs SCK to keep going inside a transfer
  (``doc/interface.rst``, reset behaviour), because the SCK side sees the core
  two rising edges late.
