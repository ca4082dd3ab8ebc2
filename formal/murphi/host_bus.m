-- Host bus hand-over between the SCK side and the core, with the core clock stopped in a reset

const
  BUG: 0;             -- planted fault, 0 for the RTL as built

  -- planted faults
  BUG_BEHIND: 1;      -- the SCK side hands over without looking at the done toggle
  BUG_OPERANDS: 2;    -- a held-back transfer still loads the held operands
  BUG_LOST_EVERY: 3;  -- every held-back commit flips the lost toggle
  BUG_READ_ZERO: 4;   -- a read loads the read value without looking at the done toggle
  BUG_DONE_EARLY: 5;  -- the done toggle follows the last-seen toggle without waiting for the read
  BUG_NOTE_CLEAR: 6;  -- a hand-over lets the next held-back commit flip, whatever the echo

  -- One step is one core period. Every SCK period at 50 MHz holds two or three core edges,
  -- CS# high (40 ns) at least four, and the host's first edge comes one more after CS# falls.
  -- The core reset ends more than a thousand core cycles after the clock restarts. We release
  -- it after 16, which is longer than any toggle here takes to settle after a restart.
  SCK_MIN: 2;
  SCK_MAX: 3;
  CS_HIGH: 4;
  RELEASE: 16;

  -- A board reset or a loss of PLL A stops the core clock, and after the lock the link start
  -- sequence halts it once more, as does a second loss of PLL A.
  STOPS: 2;           -- stops of the core clock in one core reset

type
  Kind: enum { K_READ, K_WRITE, K_COMMIT };

  -- whose value a register holds: zero, an earlier transfer's or the transfer now on the bus
  Owner: enum { O_ZERO, O_EARLIER, O_THIS };

  Edge: 0..14;
  Gap: 0..CS_HIGH;
  Count: 0..RELEASE;

var
  -- SCK side (qspi_slave)
  selected: boolean;
  kind: Kind;
  last: Edge;         -- edges the host clocks before CS# rises
  edge: Edge;
  gap: Gap;
  toggle: boolean;
  held_kind: Kind;
  held_owner: Owner;
  lost: boolean;
  lost_noted: boolean;  -- changes with fault 6 only
  done_sync: array [0..1] of boolean;
  echo_sync: array [0..1] of boolean;

  -- core side (register_master)
  reset: boolean;
  running: boolean;
  since_start: Count;
  stops: 0..STOPS;
  toggle_sync: array [0..2] of boolean;
  toggle_seen: boolean;
  lost_sync: array [0..1] of boolean;
  lost_seen: boolean;
  missed_commit: boolean;
  request_valid: boolean;
  request_kind: Kind;
  request_owner: Owner;
  read_due: array [0..1] of boolean;
  due_owner: array [0..1] of Owner;
  read_value: Owner;
  done: boolean;
  was_reset: boolean;

  -- inputs that changed since the last edge of their receiving clock
  toggle_fresh: boolean;
  lost_fresh: boolean;
  done_fresh: boolean;
  seen_fresh: boolean;

  -- what became of the transfers
  outstanding: boolean;
  outstanding_kind: Kind;
  stopped_handover: boolean;
  held_back_operands: boolean;
  commit_missed: boolean;

startstate
begin
  assert BUG <= 6 "no such planted fault";
  selected := false;
  undefine kind;
  undefine last;
  undefine edge;
  gap := CS_HIGH;
  toggle := false;
  held_kind := K_READ;
  held_owner := O_EARLIER;
  lost := false;
  lost_noted := false;
  done_sync[0] := false;
  done_sync[1] := false;
  echo_sync[0] := false;
  echo_sync[1] := false;
  reset := false;
  running := true;
  undefine since_start;
  stops := 0;
  for i: 0..2 do toggle_sync[i] := false; end;
  toggle_seen := false;
  lost_sync[0] := false;
  lost_sync[1] := false;
  lost_seen := false;
  missed_commit := false;
  request_valid := false;
  undefine request_kind;
  undefine request_owner;
  read_due[0] := false;
  read_due[1] := false;
  undefine due_owner;
  read_value := O_ZERO;
  done := false;
  was_reset := false;
  toggle_fresh := false;
  lost_fresh := false;
  done_fresh := false;
  seen_fresh := false;
  outstanding := false;
  undefine outstanding_kind;
  undefine stopped_handover;
  held_back_operands := false;
  commit_missed := false;
end;

function earlier(o: Owner): Owner;
begin
  if o = O_THIS then
    return O_EARLIER;
  end;
  return o;
end;

-- one edge of the core clock
procedure core_edge(late_toggle: boolean; late_lost: boolean);
var
  arrived: boolean;
  access: boolean;
  idle: boolean;
  next_done: boolean;
begin
  arrived := toggle_sync[2] != toggle_seen;
  access := !reset & arrived;
  idle := !access & !request_valid & !read_due[0] & !read_due[1];

  -- request taken or dropped
  if arrived then
    if reset then
      assert outstanding "earlier transfer dropped again";
      if outstanding_kind = K_COMMIT then
        commit_missed := true;
      end;
    else
      assert outstanding "earlier transfer taken again";
      assert !held_back_operands "transfer taken that was not handed over";
      assert !stopped_handover "transfer of a stopped-clock reset not dropped";
    end;
    outstanding := false;
    undefine outstanding_kind;
    undefine stopped_handover;
  end;

  -- dropped commit, reported in the first cycle after the release
  if !reset & was_reset then
    if commit_missed then
      assert missed_commit "PLAN_COMMIT of a reset not reported as dropped";
    else
      assert !missed_commit "dropped reported without a PLAN_COMMIT in the reset";
    end;
    commit_missed := false;
  elsif !reset then
    assert !missed_commit "dropped reported twice";
  end;

  if reset then
    missed_commit := missed_commit | lost_sync[1] != lost_seen |
                     (arrived & held_kind = K_COMMIT);
  else
    missed_commit := false;
  end;
  was_reset := reset;

  -- done toggle, from the values before this edge
  next_done := done;
  if idle | BUG = BUG_DONE_EARLY then
    next_done := toggle_seen;
  end;
  done_fresh := next_done != done;
  done := next_done;

  -- read pipeline
  if reset then
    read_value := O_ZERO;
  elsif read_due[1] then
    read_value := due_owner[1];
  end;

  if reset then
    read_due[1] := false;
    read_due[0] := false;
  else
    read_due[1] := read_due[0];
    read_due[0] := request_valid & request_kind = K_READ;
  end;
  if read_due[1] then
    due_owner[1] := due_owner[0];
  else
    undefine due_owner[1];
  end;
  if read_due[0] then
    due_owner[0] := request_owner;
  else
    undefine due_owner[0];
  end;

  -- request register
  request_valid := access;
  if access then
    request_kind := held_kind;
    request_owner := held_owner;
  else
    undefine request_kind;
    undefine request_owner;
  end;

  -- synchronizers, outside the reset
  toggle_seen := toggle_sync[2];
  toggle_sync[2] := toggle_sync[1];
  toggle_sync[1] := toggle_sync[0];
  if !late_toggle then
    toggle_sync[0] := toggle;
  end;
  seen_fresh := lost_seen != lost_sync[1];
  lost_seen := lost_sync[1];
  lost_sync[1] := lost_sync[0];
  if !late_lost then
    lost_sync[0] := lost;
  end;
  toggle_fresh := false;
  lost_fresh := false;
end;

-- time

-- A flop whose input changed since its last edge may resolve to the old value (late).
ruleset late_toggle: boolean; late_lost: boolean do
  rule "core period"
    (!selected | edge = last | gap < SCK_MAX) &
    (!late_toggle | running & toggle_fresh & toggle_sync[0] != toggle) &
    (!late_lost | running & lost_fresh & lost_sync[0] != lost)
  ==>
  begin
    done_fresh := false;
    seen_fresh := false;
    if running then
      core_edge(late_toggle, late_lost);
      if reset & since_start < RELEASE then
        since_start := since_start + 1;
      end;
    end;
    if gap < CS_HIGH then
      gap := gap + 1;
    end;
  end;
end;

-- core clock and reset

rule "core reset asserted"
  !reset
==>
begin
  reset := true;
  since_start := 0;
end;

-- Only a board reset or a loss of PLL A stops the core clock, and either asserts the reset.
rule "core clock stops"
  reset & running & stops < STOPS
==>
begin
  running := false;
  stops := stops + 1;
end;

rule "core clock runs again"
  !running
==>
begin
  running := true;
  since_start := 0;
end;

rule "core reset released"
  reset & running & since_start = RELEASE
==>
begin
  reset := false;
  undefine since_start;
  stops := 0;
end;

-- host

ruleset k: Kind; cut: boolean do
  rule "CS# falls"
    !selected & gap >= CS_HIGH & (!cut | k = K_READ)
  ==>
  begin
    selected := true;
    kind := k;
    last := cut ? 6 : 14;
    edge := 0;
    gap := 0;

    -- every value held so far belongs to an earlier transfer
    held_owner := earlier(held_owner);
    if request_valid then
      request_owner := earlier(request_owner);
    end;
    for i: 0..1 do
      if read_due[i] then
        due_owner[i] := earlier(due_owner[i]);
      end;
    end;
    read_value := earlier(read_value);
  end;
end;

ruleset late: boolean; late_echo: boolean do
  rule "SCK rising edge"
    selected & edge < last & gap >= (edge = 0 ? 1 : SCK_MIN) & (!late | done_fresh) &
    (!late_echo | seen_fresh)
  ==>
  var
    behind: boolean;
    pending: boolean;
    ends: boolean;
    returned: Owner;
  begin
    behind := done_sync[1] != toggle;
    if BUG = BUG_BEHIND then
      behind := false;
    end;
    pending := echo_sync[1] != lost;
    ends := (kind = K_READ & edge = 5) | (kind != K_READ & edge = 13);

    -- hand-over, or held back while the core is behind
    if ends & !behind then
      assert !outstanding "transfer neither taken nor dropped";
      toggle := !toggle;
      toggle_fresh := true;
      held_kind := kind;
      held_owner := O_THIS;
      held_back_operands := false;
      if BUG = BUG_NOTE_CLEAR then
        lost_noted := false;
      end;
      outstanding := true;
      outstanding_kind := kind;
      stopped_handover := !running;
    elsif ends then
      assert reset "transfer held back outside a core reset";
      if kind = K_COMMIT then
        commit_missed := true;
        if !pending | BUG = BUG_LOST_EVERY | (BUG = BUG_NOTE_CLEAR & !lost_noted) then
          lost := !lost;
          lost_fresh := true;
          if BUG = BUG_NOTE_CLEAR then
            lost_noted := true;
          end;
        end;
      end;
      if BUG = BUG_OPERANDS then
        held_kind := kind;
        held_owner := O_THIS;
        held_back_operands := true;
      end;
    end;

    -- read value loaded on edge 13 only if the core has finished the read
    if kind = K_READ & edge = 13 then
      if behind & BUG != BUG_READ_ZERO then
        returned := O_ZERO;
      else
        returned := read_value;
      end;
      assert returned != O_EARLIER "read that the core did not finish returns another value";
    end;

    done_sync[1] := done_sync[0];
    done_sync[0] := late ? !done : done;
    echo_sync[1] := echo_sync[0];
    echo_sync[0] := late_echo ? !lost_seen : lost_seen;
    edge := edge + 1;
    gap := 0;
  end;
end;

rule "CS# rises"
  selected & edge = last & gap >= 1
==>
begin
  selected := false;
  undefine kind;
  undefine last;
  undefine edge;
  gap := 0;
end;

liveness "every transfer taken or dropped"
  !outstanding;
