-- Ring station crossing between ring_clk and clk, with both resets

const
  -- Fewest clk edges between two ring_clk edges. 0 allows any interleaving.
  -- The block has at least 8, and 3 is the fewest at which the crossing
  -- passes.
  RING_EVERY : 3;

  -- Fewest ring_clk edges that a reset pulse must span
  RESET_SPAN : 0;

  -- ring_clk edges after a response starts, or after the ring side's last
  -- edge in reset, before the master's next request can have arrived whole.
  -- A frame is six beats.
  FRAME_GAP : 5;

  -- clk edges that the core side stays in reset after its view of the ring
  -- reset ends (ring_reset_hold_q)
  RING_RESET_HOLD : 3;

  -- Longest return to rest, in ring_clk edges, once resets and requests stop
  REST_EDGES : 16;

  -- Forget an access once the ring side takes the ring reset that cancelled
  -- it, or once its status 1 response is sent, so that the core side must not
  -- do it after that. Otherwise it may still be done until the next request.
  STRICT_CANCEL : true;

  -- Seeded fault, 0 for the design as specified: 1 req raised before ack is
  -- seen low, 2 core side ignores the ring reset, 3 ring side ignores the core
  -- reset, 4 core side leaves reset without waiting for req low, 5 no plain
  -- flops after the pulse catchers, 6 core side leaves a core reset without
  -- waiting for req low
  FAULT : 0;

type
  word : 0..2;
  status_code : 0..1;
  request_kind : 0..3;

  -- One reset_sync, true while in reset: the pulse catcher, whose two flops
  -- clear at once, and the two plain flops behind it
  reset_view : record
    catcher : array [0..1] of boolean;
    plain : array [0..1] of boolean;
    plain_late : boolean;
  end;

  -- current is false once the master has moved on to a later request
  command : record
    write : boolean;
    data : word;
    current : boolean;
  end;

  resets_t : record
    core_pin : boolean;
    ring_pin : boolean;
    core_pin_edges : 0..RESET_SPAN;
    ring_pin_edges : 0..RESET_SPAN;
    core_in_core : reset_view;
    core_in_ring : reset_view;
    ring_in_ring : reset_view;
    ring_in_core : reset_view;
    ring_hold : 0..RING_RESET_HOLD;
  end;

  ring_t : record
    cmd_valid : boolean;
    cmd : command;
    req : boolean;
    ack_sync : array [0..1] of boolean;
    ack_late : boolean;
    response_pending : boolean;
    response : record
      status : status_code;
      data : word;
    end;
  end;

  core_t : record
    armed : boolean;
    busy : boolean;
    waited : boolean;
    cmd : command;
    ack : boolean;
    answer_held : boolean;
    read_data : word;
    req_sync : array [0..1] of boolean;
    req_late : boolean;
    store : word;
  end;

  -- The master keeps one access open. Its record outlives a status 1 response
  -- or a ring reset, because the core side may still do that access once.
  master_t : record
    open : boolean;
    live : boolean;
    gap : 0..FRAME_GAP;
    access : record
      write : boolean;
      data : word;
      done : 0..2;
      read_value : word;
      core_reset_hit : boolean;
      no_access : boolean;
      req_at_core_reset : boolean;
      stale : boolean;
    end;
  end;

var
  resets : resets_t;
  ring : ring_t;
  core : core_t;
  master : master_t;
  core_edges : 0..RING_EVERY;
  quiet : boolean;

-- Reset synchronizers

procedure clear_view(var view : reset_view);
begin
  for i : 0..1 do
    view.catcher[i] := false;
    view.plain[i] := false;
  end;
  view.plain_late := false;
end;

procedure catch_reset(var view : reset_view);
begin
  view.catcher[0] := true;
  view.catcher[1] := true;
end;

function in_reset(view : reset_view) : boolean;
begin
  if FAULT = 5 then
    return view.catcher[1];
  end;
  return view.plain[1];
end;

-- catcher cleared since the last edge
function fresh(view : reset_view) : boolean;
begin
  return view.catcher[1] & !view.plain[0];
end;

function settled(view : reset_view) : boolean;
begin
  return !view.catcher[0] & !view.catcher[1] & !view.plain[0] & !view.plain[1];
end;

-- The first plain flop may resolve late on the asynchronous clear, for one
-- edge.
function lag_allowed(view : reset_view; lag : boolean) : boolean;
begin
  return lag -> fresh(view) & !view.plain_late & FAULT != 5;
end;

procedure clock_view(var view : reset_view; pin : boolean; lag : boolean);
begin
  view.plain[1] := view.plain[0];
  if !lag then
    view.plain[0] := view.catcher[1];
  end;
  view.plain_late := lag;
  view.catcher[1] := view.catcher[0];
  view.catcher[0] := pin;
end;

function reset_under_way(pin : boolean; view : reset_view) : boolean;
begin
  return pin | !settled(view);
end;

-- Ring master

procedure clear_master();
begin
  master.open := false;
  master.live := false;
  undefine master.access;
end;

procedure open_master(kind : request_kind);
begin
  if ring.cmd_valid then
    ring.cmd.current := false;
  end;
  if core.busy then
    core.cmd.current := false;
  end;
  master.open := true;
  master.live := true;
  master.access.write := kind != 1;
  if kind = 1 then
    master.access.data := 0;
  else
    master.access.data := kind - 1;
  end;
  master.access.done := 0;
  undefine master.access.read_value;
  master.access.core_reset_hit :=
    reset_under_way(resets.core_pin, resets.core_in_ring);
  master.access.no_access := false;
  master.access.req_at_core_reset := false;
  master.access.stale := false;
end;

-- Drop the record of an access that the master no longer waits for once no
-- copy of its command is left.
procedure forget_master();
var
  held : boolean;
begin
  held := false;
  if ring.cmd_valid then
    held := ring.cmd.current;
  end;
  if core.busy then
    held := held | core.cmd.current;
  end;
  if master.live & !master.open & !held then
    clear_master();
  end;
end;

-- Checks on every response that reaches the master
procedure deliver(status : status_code; data : word);
begin
  -- A response that starts after the ring reset fell is cut short by it, and
  -- the master, which is on the ring, drops it.
  if master.open | !reset_under_way(resets.ring_pin, resets.ring_in_ring) then
    assert master.open "response without an open request";
    if status = 0 then
      assert !master.access.no_access
        "status ok for a request taken during core reset";
      assert master.access.done = 1 "status ok without the access";
      if !master.access.write then
        assert data = master.access.read_value "read returned the wrong word";
      end;
      clear_master();
    elsif master.access.no_access then
      assert master.access.done = 0
        "access done for a request taken during core reset";
      clear_master();
    else
      assert master.access.core_reset_hit "status error without a core reset";
      master.open := false;
      if STRICT_CANCEL then
        clear_master();
      end;
    end;
  end;
end;

-- Checks on every access that the core does
procedure access();
begin
  assert master.live "access after its request was answered or cancelled";
  assert core.cmd.current "access for an older request";
  assert !master.access.no_access "access for a request taken during core reset";
  assert !master.access.stale "stale req taken as a new access after a core reset";
  assert master.access.done = 0 "access done twice";
  master.access.done := master.access.done + 1;
  if core.cmd.write then
    assert core.cmd.data = master.access.data "word written is not the request's";
    core.store := core.cmd.data;
    undefine core.read_data;
  else
    core.read_data := core.store;
    master.access.read_value := core.store;
  end;
end;

-- Ring clock edge, with the master's next request arriving whole. In both
-- edges, late lets a first synchronizer flop that samples a changing level
-- resolve to the old value for one edge. split only exists without the plain
-- flops: the response status then takes the core reset an edge after the
-- handshake flops.

procedure ring_edge(kind : request_kind; late : boolean; send : boolean;
                    ring_lag : boolean; core_lag : boolean; split : boolean);
var
  ring_reset : boolean;
  core_reset : boolean;
  ack : boolean;
  next_cmd_valid : boolean;
  next_req : boolean;
  next_pending : boolean;
begin
  ring_reset := in_reset(resets.ring_in_ring);
  core_reset := in_reset(resets.core_in_ring) & FAULT != 3;
  ack := ring.ack_sync[1];
  next_cmd_valid := ring.cmd_valid;
  next_req := ring.req;
  next_pending := ring.response_pending;

  -- response to the master, one frame
  if send then
    deliver(ring.response.status, ring.response.data);
    next_pending := false;
  end;

  -- ack synchronizer, which has no reset
  ring.ack_sync[1] := ring.ack_sync[0];
  if !late then
    ring.ack_sync[0] := core.ack;
  end;
  ring.ack_late := late;

  -- reset synchronizers
  clock_view(resets.ring_in_ring, resets.ring_pin, ring_lag);
  clock_view(resets.core_in_ring, resets.core_pin, core_lag);

  if ring_reset then
    next_cmd_valid := false;
    next_req := false;
    next_pending := false;
    undefine ring.response;
    if STRICT_CANCEL & !master.open then
      clear_master();
    end;
  elsif core_reset then
    -- Answer the open access, or a pending ok not yet started, with status 1.
    if kind != 0 then
      open_master(kind);
      master.access.no_access := true;
      next_pending := true;
    elsif ring.cmd_valid then
      next_pending := true;
    end;
    if next_pending then
      ring.response.status := 1;
      ring.response.data := 0;
      if split then
        -- the status register still holds an earlier answer
        ring.response.status := 0;
      end;
    end;
    next_cmd_valid := false;
    next_req := false;
  else
    -- A request while the last access is open is dropped without a response.
    if kind != 0 then
      open_master(kind);
      if !ring.cmd_valid & !ring.response_pending then
        next_cmd_valid := true;
        ring.cmd.write := master.access.write;
        ring.cmd.data := master.access.data;
        ring.cmd.current := true;
      end;
    end;
    if ring.cmd_valid & !ring.req & (!ack | FAULT = 1) then
      next_req := true;
    elsif ring.req & ack then
      assert core.answer_held "ack seen but the response word is not held";
      next_cmd_valid := false;
      next_req := false;
      next_pending := true;
      ring.response.status := 0;
      if ring.cmd.write then
        ring.response.data := 0;
      else
        ring.response.data := core.read_data;
      end;
    end;
  end;

  ring.cmd_valid := next_cmd_valid;
  if !ring.cmd_valid then
    undefine ring.cmd;
  end;
  ring.req := next_req;
  ring.response_pending := next_pending;
  if !ring.response_pending then
    undefine ring.response;
  end;

  if resets.core_pin & resets.core_pin_edges < RESET_SPAN then
    resets.core_pin_edges := resets.core_pin_edges + 1;
  end;
  if resets.ring_pin & resets.ring_pin_edges < RESET_SPAN then
    resets.ring_pin_edges := resets.ring_pin_edges + 1;
  end;
  if send | ring_reset then
    master.gap := FRAME_GAP;
  elsif master.gap > 0 then
    master.gap := master.gap - 1;
  end;
  core_edges := 0;
  forget_master();
end;

-- Core clock edge. grant is the store port, which a sequencer read holds off
-- for one cycle at most.

procedure core_edge(late : boolean; grant : boolean;
                    core_lag : boolean; ring_lag : boolean);
var
  core_reset : boolean;
  in_reset_now : boolean;
  req : boolean;
begin
  core_reset := in_reset(resets.core_in_core);
  in_reset_now := core_reset;
  if FAULT != 2 then
    in_reset_now := in_reset_now | in_reset(resets.ring_in_core)
                    | resets.ring_hold > 0;
  end;
  req := core.req_sync[1];

  core.req_sync[1] := core.req_sync[0];
  if !late then
    core.req_sync[0] := ring.req;
  end;
  core.req_late := late;

  -- reset synchronizers and the ring reset hold
  if in_reset(resets.ring_in_core) then
    resets.ring_hold := RING_RESET_HOLD;
  elsif resets.ring_hold > 0 then
    resets.ring_hold := resets.ring_hold - 1;
  end;
  clock_view(resets.core_in_core, resets.core_pin, core_lag);
  clock_view(resets.ring_in_core, resets.ring_pin, ring_lag);

  core.waited := !grant;

  if in_reset_now then
    -- The store still takes the request registered before this edge. The
    -- response word has no reset, so the ring side can still take it.
    if core.busy & grant then
      access();
    end;
    core.armed := FAULT = 4 | FAULT = 6 & core_reset;
    core.busy := false;
    core.waited := false;
    undefine core.cmd;
    core.ack := false;
  elsif !core.armed then
    -- rest: wait for req low before dropping ack
    if !req then
      core.armed := true;
      core.ack := false;
      core.answer_held := false;
      undefine core.read_data;
    end;
  elsif !core.busy then
    if req then
      -- The command is read only while the ring holds it.
      if ring.cmd_valid then
        assert ring.req "command read while the ring may change it";
        core.busy := true;
        core.cmd := ring.cmd;
      else
        core.armed := false;
      end;
    end;
  elsif grant then
    access();
    core.busy := false;
    undefine core.cmd;
    core.armed := false;
    core.ack := true;
    core.answer_held := true;
  end;

  -- req was high when this core reset fell, and the core side has now taken
  -- the reset
  if master.live & core_reset then
    if master.access.req_at_core_reset then
      master.access.stale := true;
    end;
  end;

  if core_edges < RING_EVERY then
    core_edges := core_edges + 1;
  end;
  forget_master();
end;

function at_rest() : boolean;
begin
  return !resets.core_pin & !resets.ring_pin
         & settled(resets.core_in_core) & settled(resets.core_in_ring)
         & settled(resets.ring_in_ring) & settled(resets.ring_in_core)
         & resets.ring_hold = 0
         & !master.open
         & !ring.cmd_valid & !ring.req & !ring.response_pending
         & core.armed & !core.busy & !core.ack
         & !ring.ack_sync[1] & !core.req_sync[1];
end;

startstate "both resets released"
begin
  resets.core_pin := false;
  resets.ring_pin := false;
  resets.core_pin_edges := 0;
  resets.ring_pin_edges := 0;
  clear_view(resets.core_in_core);
  clear_view(resets.core_in_ring);
  clear_view(resets.ring_in_ring);
  clear_view(resets.ring_in_core);
  resets.ring_hold := 0;

  ring.cmd_valid := false;
  undefine ring.cmd;
  ring.req := false;
  for i : 0..1 do
    ring.ack_sync[i] := false;
    core.req_sync[i] := false;
  end;
  ring.ack_late := false;
  ring.response_pending := false;
  undefine ring.response;

  core.armed := true;
  core.busy := false;
  core.waited := false;
  undefine core.cmd;
  core.ack := false;
  core.answer_held := false;
  undefine core.read_data;
  core.req_late := false;
  core.store := 0;

  clear_master();
  master.gap := 0;
  core_edges := 0;
  quiet := false;
end;

-- Resets. A reset falls again only once its last pulse has settled in both
-- domains.

rule "core reset asserted"
  !quiet & !resets.core_pin
  & settled(resets.core_in_core) & settled(resets.core_in_ring)
==>
begin
  resets.core_pin := true;
  resets.core_pin_edges := 0;
  catch_reset(resets.core_in_core);
  catch_reset(resets.core_in_ring);
  if master.open then
    master.access.core_reset_hit := true;
  end;
  if master.live & ring.req then
    master.access.req_at_core_reset := true;
  end;
end;

rule "core reset released"
  resets.core_pin & resets.core_pin_edges >= RESET_SPAN
==>
begin
  resets.core_pin := false;
end;

rule "ring reset asserted"
  !quiet & !resets.ring_pin
  & settled(resets.ring_in_ring) & settled(resets.ring_in_core)
  & resets.ring_hold = 0
==>
begin
  resets.ring_pin := true;
  resets.ring_pin_edges := 0;
  catch_reset(resets.ring_in_ring);
  catch_reset(resets.ring_in_core);

  -- The master is on the ring and forgets its open access.
  master.open := false;
  forget_master();
end;

rule "ring reset released"
  resets.ring_pin & resets.ring_pin_edges >= RESET_SPAN
==>
begin
  resets.ring_pin := false;
end;

rule "quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- Clock edges

ruleset kind : request_kind; late : boolean; send : boolean;
        ring_lag : boolean; core_lag : boolean; split : boolean do
rule "ring edge"
  core_edges >= RING_EVERY
  & (kind != 0 -> !quiet & !master.open & master.gap = 0
                  & !reset_under_way(resets.ring_pin, resets.ring_in_ring))
  & (late -> ring.ack_sync[0] != core.ack & !ring.ack_late)
  & (send -> ring.response_pending & !in_reset(resets.ring_in_ring))
  & lag_allowed(resets.ring_in_ring, ring_lag)
  & lag_allowed(resets.core_in_ring, core_lag)
  & (split -> FAULT = 5 & fresh(resets.core_in_ring))
==>
begin
  ring_edge(kind, late, send, ring_lag, core_lag, split);
end;
end;

ruleset late : boolean; grant : boolean; core_lag : boolean;
        ring_lag : boolean do
rule "core edge"
  (late -> core.req_sync[0] != ring.req & !core.req_late)
  & (!grant -> core.busy & !core.waited)
  & lag_allowed(resets.core_in_core, core_lag)
  & lag_allowed(resets.ring_in_core, ring_lag)
==>
begin
  core_edge(late, grant, core_lag, ring_lag);
end;
end;

-- Properties

invariant "ack only after an access or at rest"
  core.ack -> !core.armed;

-- From every state, once resets and requests stop, both clocks running one
-- ring_clk edge per RING_EVERY + 1 clk edges bring both sides back to rest
-- and the master its answer. The run is undone afterwards, so the rule
-- leaves the state alone.
rule "returns to rest"
  true
==>
var
  saved_resets : resets_t;
  saved_ring : ring_t;
  saved_core : core_t;
  saved_master : master_t;
  saved_edges : 0..RING_EVERY;
  saved_quiet : boolean;
  rested : boolean;
begin
  saved_resets := resets;
  saved_ring := ring;
  saved_core := core;
  saved_master := master;
  saved_edges := core_edges;
  saved_quiet := quiet;

  quiet := true;
  rested := at_rest();
  for step : 1..REST_EDGES do
    if !rested then
      if resets.core_pin & resets.core_pin_edges >= RESET_SPAN then
        resets.core_pin := false;
      end;
      if resets.ring_pin & resets.ring_pin_edges >= RESET_SPAN then
        resets.ring_pin := false;
      end;
      for i : 0..RING_EVERY do
        core_edge(false, true, false, false);
      end;
      ring_edge(0, false,
                ring.response_pending & !in_reset(resets.ring_in_ring),
                false, false, false);
      rested := at_rest();
    end;
  end;
  assert rested "the crossing does not return to rest";

  resets := saved_resets;
  ring := saved_ring;
  core := saved_core;
  master := saved_master;
  core_edges := saved_edges;
  quiet := saved_quiet;
end;
