-- Allocator build pipeline and unit switch, one port, cycle by cycle

const
  SLOTS: 4;
  CONTEXTS: 3;
  LEAD: 2;            -- frames from arm to the switch frame
  EARLY: 1;           -- frames by which reassembly starts a frame ahead of the framer
  BUG: 0;             -- planted fault, 0 for the pipeline as specified

  -- planted faults
  BUG_BYPASS: 1;      -- placement reads the free map without the write-stage bypass
  BUG_DRAIN: 2;       -- defragment decision taken before the pipeline has drained
  BUG_LEAD: 3;        -- switch frame announced at the reassembly lead

type
  Slot: 0..SLOTS - 1;
  Context: 0..CONTEXTS - 1;
  Width: 1..2;
  First: 0..1;
  Bank: 0..1;
  Generation: 0..1;
  Countdown: 0..LEAD;
  Option: 0..4;       -- disabled, or first and width

  SubBand: record
    enable: boolean;
    first: First;
    width: Width;
  end;

  Entry: record
    valid: boolean;
    context: Context;
    fresh: boolean;
  end;

  Pass: enum { P_KEEP, P_PLACE, P_DEFRAG };
  State: enum { S_IDLE, S_KEEP, S_PLACE, S_DRAIN, S_DEFRAG, S_FINISH, S_FILL, S_PENDING };

  ReadStage: record
    valid: boolean;
    context: Context;
    pass: Pass;
  end;

  PlaceStage: record
    valid: boolean;
    context: Context;
    pass: Pass;
    fail: boolean;
    first: Slot;
  end;

var
  -- A/B tables
  plan: array [Bank] of array [Context] of SubBand;
  start: array [Bank] of array [Context] of Slot;
  map: array [Bank] of array [Slot] of Entry;
  generation: array [Bank] of Generation;
  active: Bank;

  -- build
  state: State;
  issue: Context;
  free: array [Slot] of boolean;
  defrag: boolean;
  read_stage: ReadStage;
  place_stage: PlaceStage;
  fill_context: Context;
  fill_index: 0..1;

  -- units
  until_switch: Countdown;
  shadow: Generation;
  framer_map: Generation;
  reassembly_map: Generation;
  queued: Generation;

  -- slot owners of the map being built
  owner: array [Slot] of Context;

function pending(): Bank;
begin
  return 1 - active;
end;

function same(a: SubBand; b: SubBand): boolean;
begin
  if !a.enable | !b.enable then
    return a.enable = b.enable;
  end;
  return a.first = b.first & a.width = b.width;
end;

function unchanged(c: Context): boolean;
begin
  return plan[pending()][c].enable & same(plan[pending()][c], plan[active][c]);
end;

function kept(c: Context): boolean;
begin
  return unchanged(c) & !isundefined(start[active][c]);
end;

function run_free(f: array [Slot] of boolean; first: Slot; width: Width): boolean;
begin
  if first + width > SLOTS then
    return false;
  end;
  for i := 0 to width - 1 do
    if f[first + i] then
      return false;
    end;
  end;
  return true;
end;

-- the bank left behind by a switch holds nothing until the next commit
procedure forget_pending();
begin
  undefine plan[pending()];
  undefine start[pending()];
  undefine map[pending()];
  undefine generation[pending()];
end;

procedure clear_build();
begin
  for s: Slot do
    free[s] := false;
  end;
  undefine owner;
  defrag := false;
  read_stage.valid := false;
  undefine read_stage.context;
  undefine read_stage.pass;
  place_stage.valid := false;
  undefine place_stage.context;
  undefine place_stage.pass;
  undefine place_stage.fail;
  undefine place_stage.first;
  undefine issue;
  undefine fill_context;
  undefine fill_index;
end;

procedure core_reset();
begin
  for b: Bank do
    for c: Context do
      plan[b][c].enable := false;
      undefine plan[b][c].first;
      undefine plan[b][c].width;
      undefine start[b][c];
    end;
    for s: Slot do
      map[b][s].valid := false;
      undefine map[b][s].context;
      undefine map[b][s].fresh;
    end;
  end;
  active := 0;
  generation[0] := 0;
  forget_pending();
  state := S_IDLE;
  clear_build();
  undefine until_switch;
  undefine shadow;
  framer_map := 0;
  reassembly_map := 0;
  queued := 0;
end;

-- the map handed to the units
procedure check_map();
var count: 0..SLOTS;
begin
  for c: Context do
    count := 0;
    for s: Slot do
      if map[pending()][s].valid & map[pending()][s].context = c then
        count := count + 1;
        assert !isundefined(start[pending()][c]) & s >= start[pending()][c]
               & s < start[pending()][c] + plan[pending()][c].width "container not contiguous";
        assert map[pending()][s].fresh = !unchanged(c) "unchanged sub-band muted or changed one played";
      end;
    end;
    if plan[pending()][c].enable then
      assert count = plan[pending()][c].width "sub-band without its slots";
      if kept(c) & !defrag then
        assert start[pending()][c] = start[active][c] "unchanged sub-band moved without defragmenting";
      end;
    else
      assert count = 0 "disabled sub-band holds slots";
    end;
  end;
end;

startstate
begin
  assert BUG <= 3 "no such planted fault";
  core_reset();
end;

-- host

-- Plan registers are copied into the pending plan table in the commit cycle, so host writes
-- to them during a build or a pending switch never reach the tables and are left out here.
ruleset o0: Option; o1: Option; o2: Option do
  rule "host commits plan"
    state = S_IDLE
  ==>
  var
    total: 0..2 * CONTEXTS;
    choice: array [Context] of Option;
  begin
    choice[0] := o0;
    choice[1] := o1;
    choice[2] := o2;
    total := 0;
    for c: Context do
      if choice[c] != 0 then
        total := total + 1 + (choice[c] - 1) % 2;
      end;
    end;

    -- too wide for the port, rejected and the running plan kept
    if total <= SLOTS then
      for c: Context do
        plan[pending()][c].enable := choice[c] != 0;
        if choice[c] != 0 then
          plan[pending()][c].width := 1 + (choice[c] - 1) % 2;
          plan[pending()][c].first := (choice[c] - 1) / 2;
        else
          undefine plan[pending()][c].first;
          undefine plan[pending()][c].width;
        end;
        undefine start[pending()][c];
      end;
      for s: Slot do
        map[pending()][s].valid := false;
        undefine map[pending()][s].context;
        undefine map[pending()][s].fresh;
      end;
      generation[pending()] := (generation[active] + 1) % 2;
      clear_build();
      issue := 0;
      state := S_KEEP;
    end;
  end;
end;

rule "core reset"
  state != S_IDLE | active != 0 | plan[0][0].enable
==>
begin
  core_reset();
end;

-- one core cycle of the build
rule "cycle"
  state != S_IDLE & state != S_PENDING
==>
var
  before: array [Slot] of boolean;
  c: Context;
  w: Width;
  found: boolean;
  next_read: ReadStage;
begin
  before := free;

  -- write stage
  if place_stage.valid then
    c := place_stage.context;
    w := plan[pending()][c].width;
    if place_stage.fail then
      assert place_stage.pass = P_PLACE "kept or compacted container does not fit";
      defrag := true;
    else
      for i := 0 to w - 1 do
        assert isundefined(owner[place_stage.first + i]) "slot given to two sub-bands";
        owner[place_stage.first + i] := c;
        free[place_stage.first + i] := true;
      end;
      start[pending()][c] := place_stage.first;
    end;
  end;

  -- place stage, free map after the bypass from the write stage
  if BUG != BUG_BYPASS then
    before := free;
  end;
  place_stage.valid := read_stage.valid;
  if read_stage.valid then
    c := read_stage.context;
    w := plan[pending()][c].width;
    place_stage.context := c;
    place_stage.pass := read_stage.pass;
    place_stage.fail := true;
    undefine place_stage.first;
    if read_stage.pass = P_KEEP then
      if run_free(before, start[active][c], w) then
        place_stage.fail := false;
        place_stage.first := start[active][c];
      end;
    else
      found := false;
      for s: Slot do
        if !found & run_free(before, s, w) then
          found := true;
          place_stage.fail := false;
          place_stage.first := s;
        end;
      end;
    end;
  else
    undefine place_stage.context;
    undefine place_stage.pass;
    undefine place_stage.fail;
    undefine place_stage.first;
  end;

  -- read stage, one context per cycle, bubbles where the pass has nothing to do
  next_read.valid := false;
  undefine next_read.context;
  undefine next_read.pass;
  if state = S_KEEP | state = S_PLACE | state = S_DEFRAG then
    c := issue;
    next_read.context := c;
    if state = S_KEEP then
      next_read.pass := P_KEEP;
      next_read.valid := kept(c);
    elsif state = S_PLACE then
      next_read.pass := P_PLACE;
      next_read.valid := plan[pending()][c].enable & !kept(c);
    else
      next_read.pass := P_DEFRAG;
      next_read.valid := plan[pending()][c].enable;
    end;
    if !next_read.valid then
      undefine next_read.context;
      undefine next_read.pass;
    end;

    if c = CONTEXTS - 1 then
      undefine issue;
      if state = S_KEEP then
        issue := 0;
        state := S_PLACE;
      elsif state = S_PLACE then
        state := S_DRAIN;
      else
        state := S_FINISH;
      end;
    else
      issue := c + 1;
    end;

  elsif state = S_DRAIN then
    -- defragment or fill only once the placements have left the pipeline
    if BUG = BUG_DRAIN | (!read_stage.valid & !place_stage.valid) then
      if defrag then
        for s: Slot do
          free[s] := false;
        end;
        undefine owner;
        for k: Context do
          undefine start[pending()][k];
        end;
        issue := 0;
        state := S_DEFRAG;
      else
        state := S_FINISH;
      end;
    end;

  elsif state = S_FINISH then
    if !read_stage.valid & !place_stage.valid then
      fill_context := 0;
      fill_index := 0;
      state := S_FILL;
    end;

  elsif state = S_FILL then
    -- one map entry per cycle
    c := fill_context;
    if !isundefined(start[pending()][c]) then
      assert !map[pending()][start[pending()][c] + fill_index].valid "map entry written twice";
      map[pending()][start[pending()][c] + fill_index].valid := true;
      map[pending()][start[pending()][c] + fill_index].context := c;
      map[pending()][start[pending()][c] + fill_index].fresh := !unchanged(c);
    end;
    if !isundefined(start[pending()][c]) & fill_index + 1 < plan[pending()][c].width then
      fill_index := fill_index + 1;
    elsif c = CONTEXTS - 1 then
      check_map();
      clear_build();
      shadow := generation[pending()];
      until_switch := LEAD;
      if BUG = BUG_LEAD then
        until_switch := EARLY;
      end;
      state := S_PENDING;
    else
      fill_context := c + 1;
      fill_index := 0;
    end;
  end;
  read_stage := next_read;
end;

-- frame boundary: the framer sends a frame and reassembly starts the one after
rule "frame"
  state = S_PENDING | queued != framer_map | reassembly_map != framer_map
==>
begin
  if state = S_PENDING then
    if until_switch = 1 then
      framer_map := shadow;
      active := pending();
      forget_pending();
      state := S_IDLE;
      undefine until_switch;
      undefine shadow;
    else
      until_switch := until_switch - 1;
    end;
  end;

  assert queued = framer_map "reassembly and framer use different maps";
  assert state = S_PENDING | reassembly_map = framer_map "framer switched before reassembly";

  if state = S_PENDING & until_switch = EARLY then
    reassembly_map := shadow;
  end;
  queued := reassembly_map;
end;

liveness "build finishes"
  state = S_IDLE;
