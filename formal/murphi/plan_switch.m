-- Plan switch between host, allocator, framer and remote depacker, one port, one step per superframe

const
  REPEAT: 4;          -- next-map messages before the switch frame
  BUG: 0;             -- planted fault, 0 for the protocol as specified

  -- planted faults
  BUG_CW0: 1;         -- remote picks its map by the control word 0 version alone
  BUG_NOGAP: 2;       -- framers resume right after a core reset, without the link gap
  BUG_REPLACE: 3;     -- a commit during a pending switch rebuilds the pending map
  BUG_HORIZON: 4;     -- remote keeps its maps and schedule with no horizon

type
  Version: 0..3;
  Plan: 0..3;         -- map contents, 0 is the empty map left by a core reset
  HostPlan: 1..3;
  Left: 0..REPEAT;
  Bank: 0..1;

  Command: enum { C_NONE, C_WRITE, C_COMMIT };
  AllocState: enum { A_IDLE, A_BUILD, A_PENDING };

  RemoteMap: record
    version: Version;
    plan: Plan;
  end;

var
  -- host to allocator, one request in flight
  command: Command;
  command_plan: HostPlan;

  -- allocator
  alloc: AllocState;
  staging: Plan;
  bank: array [Bank] of Plan;
  version: array [Bank] of Version;
  active: Bank;

  -- allocator and framer
  arm: boolean;
  done: boolean;
  left: Left;
  link_up: boolean;

  -- remote depacker
  locked: boolean;
  maps: array [Bank] of RemoteMap;
  current: Version;
  next: Version;
  next_left: Left;
  horizon: Left;

function next_version(v: Version): Version;
begin
  return (v + 1) % 4;
end;

function find_map(v: Version): 0..2;
begin
  for b: Bank do
    if !isundefined(maps[b].version) & maps[b].version = v then
      return b;
    end;
  end;
  return 2;
end;

procedure forget();
begin
  undefine maps;
  undefine current;
  undefine next;
  undefine next_left;
  horizon := 0;
end;

procedure store(v: Version; p: Plan);
var b: Bank;
begin
  if find_map(v) != 2 then
    b := find_map(v);
  elsif isundefined(maps[0].version) then
    b := 0;
  elsif isundefined(maps[1].version) then
    b := 1;
  elsif !isundefined(current) & maps[0].version = current then
    b := 1;
  else
    b := 0;
  end;
  maps[b].version := v;
  maps[b].plan := p;
end;

-- message of the ending superframe, as the remote decodes it
procedure receive(next_map: boolean; v: Version; l: Left; p: Plan);
var b: 0..2;
begin
  if horizon = 0 then
    forget();
  end;

  if !next_map then
    -- active map
    if !isundefined(next) then
      error "active map while a switch is scheduled";
    end;
    if isundefined(current) then
      current := v;
      store(v, p);
    else
      assert current = v "active map of another version";
      b := find_map(v);
      assert b != 2 & maps[b].plan = p "active map changed under its version";
    end;

  else
    -- next map
    if isundefined(next) then
      if !isundefined(current) then
        assert v = next_version(current) "next map out of order";
      end;
      next := v;
      next_left := l;
      store(v, p);
    else
      assert next = v & next_left = l "announcement changed";
      b := find_map(v);
      assert b != 2 & maps[b].plan = p "next map changed under its version";
    end;
  end;

  horizon := REPEAT;
end;

-- what the remote plays in a frame whose control word 0 shows version seen
function remote_plan(seen: Version): Plan;
var b: 0..2;
begin
  if BUG = BUG_CW0 then
    b := find_map(seen);
  elsif !locked | horizon = 0 | isundefined(current) then
    return 0;
  elsif seen != current then
    return 0;
  else
    b := find_map(current);
  end;
  if b = 2 | !locked then
    return 0;
  end;
  return maps[b].plan;
end;

function remote_mutes(seen: Version): boolean;
begin
  if BUG = BUG_CW0 then
    return !locked | find_map(seen) = 2;
  end;
  return !locked | horizon = 0 | isundefined(current) | seen != current
         | find_map(current) = 2;
end;

-- every frame plays the hub map or is muted
procedure check_frames(seen: Version);
var shown: Version;
begin
  shown := version[active];
  if !remote_mutes(shown) then
    assert remote_plan(shown) = bank[active] "remote plays another map";
  end;
  if !remote_mutes(seen) then
    assert remote_plan(seen) = bank[active] "corrupted control word 0 plays another map";
  end;
end;

procedure core_reset();
begin
  alloc := A_IDLE;
  staging := 0;
  active := 0;
  bank[0] := 0;
  version[0] := 0;
  undefine bank[1];
  undefine version[1];
  arm := false;
  done := false;
  left := 0;
  command := C_NONE;
  undefine command_plan;
  if BUG != BUG_NOGAP then
    link_up := false;
  end;
end;

startstate
begin
  assert BUG <= 4 "no such planted fault";
  core_reset();
  link_up := true;
  locked := false;
  forget();
end;

-- host

ruleset p: HostPlan do
  rule "host writes plan"
    command = C_NONE
  ==>
  begin
    command := C_WRITE;
    command_plan := p;
  end;
end;

rule "host commits"
  command = C_NONE
==>
begin
  command := C_COMMIT;
end;

-- The request toggle survives a host reset, so the request is either delivered once or dropped.
rule "host reset drops request"
  command != C_NONE
==>
begin
  command := C_NONE;
  undefine command_plan;
end;

-- allocator

rule "allocator takes plan write"
  command = C_WRITE
==>
begin
  staging := command_plan;
  command := C_NONE;
  undefine command_plan;
end;

ruleset valid: boolean do
  rule "allocator takes commit"
    command = C_COMMIT
  ==>
  begin
    command := C_NONE;
    if alloc = A_IDLE | (BUG = BUG_REPLACE & alloc = A_PENDING) then
      if valid & staging != 0 then
        if BUG != BUG_REPLACE then
          assert left = 0 & !arm "pending bank written while announced";
        end;
        bank[1 - active] := staging;
        alloc := A_BUILD;
      end;
    end;
  end;
end;

rule "allocator builds pending map"
  alloc = A_BUILD
==>
begin
  version[1 - active] := next_version(version[active]);
  alloc := A_PENDING;
  if BUG = BUG_REPLACE & (arm | left != 0) then
    -- the replaced map goes out under the announcement already running
  else
    arm := true;
  end;
end;

rule "allocator sees switch done"
  done
==>
begin
  if alloc != A_PENDING then
    error "switch done while no switch pending";
  end;
  done := false;
  alloc := A_IDLE;
  undefine bank[1 - active];
  undefine version[1 - active];
end;

ruleset seen: Version do
  rule "core reset"
    true
  ==>
  begin
    if link_up then
      check_frames(seen);
    end;
    core_reset();
  end;
end;

rule "remote reset"
  locked | horizon != 0
==>
begin
  locked := false;
  forget();
end;

-- superframe boundary
ruleset message_ok: boolean; seen: Version do
  rule "superframe"
    true
  ==>
  begin
    if link_up then
      check_frames(seen);
    end;

    -- message of the ending superframe
    if !link_up then
      locked := false;
      forget();
    elsif locked & message_ok then
      if left != 0 then
        receive(true, version[1 - active], left, bank[1 - active]);
      else
        receive(false, version[active], 0, bank[active]);
      end;
    elsif horizon != 0 & BUG != BUG_HORIZON then
      horizon := horizon - 1;
      if horizon = 0 then
        forget();
      end;
    end;

    -- hub switches at the first frame of the superframe
    if left = 1 then
      if done then
        error "second switch done before the first was seen";
      end;
      active := 1 - active;
      done := true;
      left := 0;
    elsif left > 1 then
      left := left - 1;
    end;

    if arm then
      if left != 0 then
        error "arm while a switch is announced";
      end;
      arm := false;
      left := REPEAT;
    end;

    -- remote switches on its own count
    if !isundefined(next) then
      if next_left = 1 then
        if !isundefined(current) then
          assert next = next_version(current) "remote switch out of order";
        end;
        current := next;
        undefine next;
        undefine next_left;
      else
        next_left := next_left - 1;
      end;
    end;

    if link_up then
      locked := true;
    end;
    link_up := true;
  end;
end;

-- every state can get back to a remote that plays the hub map
liveness "remote recovers"
  locked & horizon != 0 & !isundefined(current) & current = version[active]
  & find_map(current) != 2 & alloc = A_IDLE;
