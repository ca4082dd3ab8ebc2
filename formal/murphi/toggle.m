-- Toggle request and acknowledge across two clock domains, each reset alone

const
  BUG: 0;             -- planted fault, 0 for the rule as specified

  -- planted faults
  BUG_CLEAR: 1;       -- each toggle is cleared by its own domain reset
  BUG_SENDER: 2;      -- receiver reloads at release, sender toggle still cleared by reset
  BUG_SYNC: 3;        -- synchronizer flops cleared by their domain reset

type
  Outcome: enum { O_NONE, O_DONE, O_DROPPED };

var
  -- sender domain
  request: boolean;
  ack_meta: boolean;
  ack_seen: boolean;
  sender_reset: boolean;
  waiting: boolean;

  -- receiver domain
  ack: boolean;
  request_meta: boolean;
  request_seen: boolean;
  receiver_reset: boolean;
  released: boolean;
  result: Outcome;

  -- what became of the last request
  outstanding: boolean;
  outcome: Outcome;

startstate
begin
  assert BUG <= 3 "no such planted fault";
  request := false;
  ack_meta := false;
  ack_seen := false;
  sender_reset := false;
  waiting := false;
  ack := false;
  request_meta := false;
  request_seen := false;
  receiver_reset := false;
  released := false;
  result := O_NONE;
  outstanding := false;
  outcome := O_NONE;
end;

-- sender

rule "sender clock"
  !sender_reset
==>
begin
  if waiting & request = ack_seen then
    -- the result register was written before the acknowledge toggled
    assert result = outcome "sender told the wrong outcome";
    waiting := false;
  end;
  ack_seen := ack_meta;
  ack_meta := ack;
end;

rule "sender requests"
  !sender_reset & !waiting & request = ack_seen
==>
begin
  assert !outstanding "sender idle with a request outstanding";
  request := !request;
  waiting := true;
  outstanding := true;
  outcome := O_NONE;
end;

rule "sender reset asserted"
  !sender_reset
==>
begin
  sender_reset := true;
  waiting := false;
  if BUG = BUG_CLEAR | BUG = BUG_SENDER then
    request := false;
  end;
  if BUG = BUG_SYNC then
    ack_meta := false;
    ack_seen := false;
  end;
end;

-- After release the sender stays busy while its toggle and the acknowledge differ, so a
-- request made before the reset is seen to its end without being reported.
rule "sender reset released"
  sender_reset
==>
begin
  sender_reset := false;
end;

-- synchronizers run through a reset of their own domain
rule "sender clock in reset"
  sender_reset & BUG != BUG_SYNC
==>
begin
  ack_seen := ack_meta;
  ack_meta := ack;
end;

-- receiver

rule "receiver clock"
  !receiver_reset
==>
begin
  if released then
    -- first cycle after release: a request still standing is dropped
    if request_seen != ack & BUG != BUG_CLEAR then
      assert outstanding "dropped request never made";
      outstanding := false;
      outcome := O_DROPPED;
      result := O_DROPPED;
      ack := request_seen;
    end;
    released := false;
  elsif request_seen != ack then
    assert outstanding "false request";
    outstanding := false;
    outcome := O_DONE;
    result := O_DONE;
    ack := request_seen;
  end;
  request_seen := request_meta;
  request_meta := request;
end;

rule "receiver reset asserted"
  !receiver_reset
==>
begin
  receiver_reset := true;
  released := false;
  if BUG = BUG_CLEAR then
    ack := false;
  end;
  if BUG = BUG_SYNC then
    request_meta := false;
    request_seen := false;
  end;
end;

rule "receiver reset released"
  receiver_reset
==>
begin
  receiver_reset := false;
  released := true;
end;

rule "receiver clock in reset"
  receiver_reset & BUG != BUG_SYNC
==>
begin
  request_seen := request_meta;
  request_meta := request;
end;

liveness "handshake settles"
  !waiting & !outstanding & request = ack & request = ack_seen & request = request_seen;
