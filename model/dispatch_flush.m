-- Dispatch, rename credits, finish, commit and flush, one rule per clk cycle

const
  TAGS : 4;
  CREDITS : 2;
  SLOTS : 2;
  REPORTS : 2;

  -- Longest drain to idle once the front end and flushes stop
  DRAIN_CYCLES : 24;

  -- Renumber the tags after every cycle so that the oldest is 0. The design
  -- only uses tags relative to the head, so this keeps one state of each
  -- rotation. Turn it off for traces in the tags of the ports.
  CANONICAL : true;

  -- Seeded fault, 0 for the design as specified: 1 unsent groups survive a
  -- flush, 2 a flush ignores the commit in its cycle, 3 can-send from the count
  -- before the pick with the count falling at send, 4 the flush range
  -- compares tags without the wrap bit
  FAULT : 0;

type
  -- A tag is a table index with the wrap bit above it, as at the ports.
  index_t : 0..TAGS - 1;
  tag_t : 0..2 * TAGS - 1;
  slot_t : 0..SLOTS - 1;
  -- 0 is no report, else index * SLOTS + slot + 1
  report_choice : 0..TAGS * SLOTS;
  -- 0 is no flush, else flush_tag + 1
  flush_choice : 0..2 * TAGS;
  -- 0 is no group offered, else its operation count
  offer_choice : 0..SLOTS;

  stage_t : record
    valid : boolean;
    tag : tag_t;
    -- formed before a flush that should have killed it
    stale : boolean;
  end;

  entry_t : record
    ops : array [slot_t] of boolean;
    finished : array [slot_t] of boolean;
    accepting : boolean;
  end;

  pipe_t : record
    -- group former and output stages
    credit_count : 0..CREDITS;
    credit_in : boolean;
    can_send : boolean;
    crossbar : stage_t;
    port : stage_t;

    -- completion table, with the finish reports that arrived last cycle
    head : tag_t;
    tail : tag_t;
    entry : array [index_t] of entry_t;
    reports_in : array [index_t] of array [slot_t] of boolean;
    commit_valid : boolean;
    commit_tag : tag_t;

    -- rename: groups received whose credit is not yet returned
    rename_owed : 0..CREDITS;

    -- back end's view of the ports
    known : array [index_t] of boolean;
    known_ops : array [index_t] of array [slot_t] of boolean;
    reported : array [index_t] of array [slot_t] of boolean;
    next_tag : tag_t;
    next_commit : tag_t;
    last_commit_valid : boolean;
    last_commit : tag_t;
  end;

var
  pipe : pipe_t;

-- Tag arithmetic, over all bits
function distance(older : tag_t; newer : tag_t) : tag_t;
begin
  return (newer + 2 * TAGS - older) % (2 * TAGS);
end;

function held(oldest : tag_t; next : tag_t; index : index_t) : boolean;
begin
  return (index + TAGS - oldest % TAGS) % TAGS < distance(oldest, next);
end;

procedure clear_stage(var stage : stage_t);
begin
  stage.valid := false;
  undefine stage.tag;
  stage.stale := false;
end;

-- Rename keeps the group on its port in a flush cycle only when flush_tag is
-- the tag after it, since that group is the youngest sent.
function rename_drops(tag : tag_t; flush_tag : tag_t) : boolean;
begin
  return distance(tag, flush_tag) != 1;
end;

-- The back end reports an operation that it has seen on the rename port, in
-- this cycle or before, and has not seen commit.
function may_report(choice : report_choice) : boolean;
var
  index : index_t;
  slot : slot_t;
begin
  if choice = 0 then
    return true;
  end;
  index := (choice - 1) / SLOTS;
  slot := (choice - 1) % SLOTS;
  if pipe.known[index] then
    return pipe.known_ops[index][slot];
  end;
  if pipe.port.valid then
    if pipe.port.tag % TAGS = index then
      return pipe.entry[index].ops[slot];
    end;
  end;
  return false;
end;

-- The back end flushes a group it holds, the tag after the youngest group
-- sent (which may be the group on the port in this cycle), or the group that
-- committed in this cycle or the one before.
function may_flush(choice : flush_choice) : boolean;
var
  tag : tag_t;
  oldest : tag_t;
begin
  if choice = 0 then
    return true;
  end;
  tag := choice - 1;
  oldest := pipe.next_commit;
  if pipe.commit_valid then
    oldest := (oldest + 1) % (2 * TAGS);
  end;
  if distance(oldest, tag) < distance(oldest, pipe.next_tag) then
    return true;
  end;
  if tag = pipe.next_tag then
    return true;
  end;
  if pipe.port.valid then
    if tag = (pipe.port.tag + 1) % (2 * TAGS) then
      return true;
    end;
  end;
  if pipe.commit_valid then
    if tag = pipe.commit_tag then
      return true;
    end;
  end;
  if pipe.last_commit_valid then
    if tag = pipe.last_commit then
      return true;
    end;
  end;
  return false;
end;

procedure cycle(var p : pipe_t; offer : offer_choice; credit : boolean;
                first : report_choice; second : report_choice;
                flush : flush_choice);
var
  flushing : boolean;
  flush_tag : tag_t;
  oldest : tag_t;
  in_flight : tag_t;
  flush_distance : tag_t;
  next_head : tag_t;
  next_tail : tag_t;
  next_count : -CREDITS..CREDITS + 2;
  candidate : tag_t;
  next_commit_valid : boolean;
  first_discarded : tag_t;
  discarding : boolean;
  keep_port : boolean;
  choice : report_choice;
  tag : tag_t;
  index : index_t;
  slot : slot_t;
  next_crossbar : stage_t;
  next_port : stage_t;
begin
  flushing := flush != 0;
  next_head := p.head;
  next_tail := p.tail;
  next_count := p.credit_count;
  keep_port := false;
  if flushing then
    flush_tag := flush - 1;
    if p.port.valid then
      keep_port := !rename_drops(p.port.tag, flush_tag);
    end;
  end;
  p.last_commit_valid := false;
  undefine p.last_commit;

  -- commit port
  if p.commit_valid then
    tag := p.commit_tag;
    index := tag % TAGS;
    assert p.known[index] "commit of a group the back end does not hold";
    assert tag = p.next_commit "commit out of order";
    for s : slot_t do
      assert p.known_ops[index][s] -> p.reported[index][s]
        "commit before every operation was reported";
    end;
    p.known[index] := false;
    undefine p.known_ops[index];
    undefine p.reported[index];
    p.next_commit := (tag + 1) % (2 * TAGS);
    next_head := (p.head + 1) % (2 * TAGS);
    p.last_commit_valid := true;
    p.last_commit := tag;
  end;

  -- rename port
  if p.port.valid then
    tag := p.port.tag;
    index := tag % TAGS;
    assert !p.port.stale "discarded group on the rename port after its flush";
    assert tag = p.next_tag "tag out of order on the rename port";
    assert p.rename_owed < CREDITS "more groups at rename than credits";
    p.rename_owed := p.rename_owed + 1;
    p.entry[index].accepting := true;
    if !flushing | keep_port then
      p.known[index] := true;
      for s : slot_t do
        p.known_ops[index][s] := p.entry[index].ops[s];
        p.reported[index][s] := false;
      end;
      p.next_tag := (tag + 1) % (2 * TAGS);
    end;
    if FAULT = 3 then
      next_count := next_count - 1;
    end;
  end;

  -- credit pin register
  if p.credit_in then
    next_count := next_count + 1;
  end;
  p.credit_in := credit;
  if credit then
    p.rename_owed := p.rename_owed - 1;
  end;

  -- Flush range. The oldest group in flight is the one after a commit on the
  -- port, which stands.
  if flushing then
    if FAULT = 2 then
      oldest := p.head;
    else
      oldest := next_head;
    end;
    in_flight := distance(oldest, p.tail);
    flush_distance := distance(oldest, flush_tag);
    if FAULT = 4 then
      flush_distance := flush_distance % TAGS;
    end;
    if flush_distance >= 1 & flush_distance <= in_flight then
      next_tail := (oldest + flush_distance) % (2 * TAGS);
    else
      next_tail := oldest;
    end;
    if p.port.valid then
      assert keep_port
             = (distance(oldest, p.port.tag) < distance(oldest, next_tail))
        "rename and the table disagree on the group on the port";
    end;

    -- back end's view: the next group sent gets the first discarded tag
    if distance(p.next_commit, flush_tag)
       <= distance(p.next_commit, p.next_tag) then
      first_discarded := flush_tag;
    else
      first_discarded := p.next_commit;
    end;
    tag := first_discarded;
    discarding := tag != p.next_tag;
    while discarding do
      p.known[tag % TAGS] := false;
      undefine p.known_ops[tag % TAGS];
      undefine p.reported[tag % TAGS];
      tag := (tag + 1) % (2 * TAGS);
      discarding := tag != p.next_tag;
    end;
    p.next_tag := first_discarded;
  end;

  -- commit decision for the next cycle, one group behind a commit on the port
  next_commit_valid := false;
  if p.commit_valid then
    candidate := (p.head + 1) % (2 * TAGS);
  else
    candidate := p.head;
  end;
  index := candidate % TAGS;
  if held(p.head, p.tail, index) & held(next_head, next_tail, index) then
    if p.entry[index].accepting then
      next_commit_valid := true;
      for s : slot_t do
        if p.entry[index].ops[s] & !p.entry[index].finished[s] then
          next_commit_valid := false;
        end;
      end;
    end;
  end;

  -- reports of last cycle mark a slot of a group in flight
  for e : index_t do
    for s : slot_t do
      if p.reports_in[e][s] & held(p.head, p.tail, e) then
        if p.entry[e].accepting & p.entry[e].ops[s] then
          p.entry[e].finished[s] := true;
        end;
      end;
      p.reports_in[e][s] := false;
    end;
  end;

  -- reports arriving in this cycle
  for i : 0..1 do
    if i = 0 then
      choice := first;
    else
      choice := second;
    end;
    if choice != 0 then
      index := (choice - 1) / SLOTS;
      slot := (choice - 1) % SLOTS;
      p.reports_in[index][slot] := true;
      if p.known[index] then
        p.reported[index][slot] := true;
      end;
    end;
  end;

  -- crossbar to output; a flush kills every group not yet sent
  next_port := p.crossbar;
  if flushing & p.crossbar.valid then
    if FAULT = 1 then
      next_port.stale := true;
    else
      clear_stage(next_port);
      if FAULT != 3 then
        next_count := next_count + 1;
      end;
    end;
  end;

  -- group former
  if offer != 0 & (!flushing | FAULT = 1) then
    tag := p.tail;
    index := tag % TAGS;
    if FAULT != 3 then
      next_count := next_count - 1;
    end;
    if !flushing then
      next_tail := (next_tail + 1) % (2 * TAGS);
    end;
    p.entry[index].accepting := false;
    for s : slot_t do
      p.entry[index].ops[s] := s < offer;
      p.entry[index].finished[s] := false;
    end;
    next_crossbar.valid := true;
    next_crossbar.tag := tag;
    next_crossbar.stale := flushing;
  else
    clear_stage(next_crossbar);
  end;

  assert next_count <= CREDITS "credit count above its reset value";
  assert distance(next_head, next_tail) <= TAGS "tail behind the head";

  -- registers
  if FAULT = 3 then
    p.can_send := p.credit_count > 0;
  else
    p.can_send := next_count > 0;
  end;
  p.can_send := p.can_send & distance(next_head, next_tail) < TAGS;
  p.credit_count := next_count;
  p.head := next_head;
  p.tail := next_tail;
  p.crossbar := next_crossbar;
  p.port := next_port;
  p.commit_valid := next_commit_valid;
  if next_commit_valid then
    p.commit_tag := candidate;
  else
    undefine p.commit_tag;
  end;

  -- idle entries hold nothing
  for e : index_t do
    if !held(p.head, p.tail, e) then
      undefine p.entry[e];
    end;
  end;
end;

procedure renumber(var p : pipe_t);
var
  rotation : tag_t;
  old : pipe_t;
  from : index_t;
begin
  rotation := p.head;
  old := p;
  for e : index_t do
    from := (e + rotation) % TAGS;
    p.entry[e] := old.entry[from];
    p.reports_in[e] := old.reports_in[from];
    p.known[e] := old.known[from];
    p.known_ops[e] := old.known_ops[from];
    p.reported[e] := old.reported[from];
  end;
  if p.crossbar.valid then
    p.crossbar.tag := distance(rotation, old.crossbar.tag);
  end;
  if p.port.valid then
    p.port.tag := distance(rotation, old.port.tag);
  end;
  if p.commit_valid then
    p.commit_tag := distance(rotation, old.commit_tag);
  end;
  p.next_tag := distance(rotation, old.next_tag);
  p.next_commit := distance(rotation, old.next_commit);
  if p.last_commit_valid then
    p.last_commit := distance(rotation, old.last_commit);
  end;
  p.tail := distance(rotation, old.tail);
  p.head := 0;
end;

function idle(var p : pipe_t) : boolean;
begin
  return p.head = p.tail
         & !p.crossbar.valid & !p.port.valid & !p.commit_valid
         & p.rename_owed = 0 & !p.credit_in
         & p.credit_count = CREDITS & p.can_send;
end;

-- Run the pipeline on with no new group and no flush, the back end reporting
-- the oldest unreported operations and rename returning a credit every cycle.
function drains(p : pipe_t) : boolean;
var
  copy : pipe_t;
  report : array [0..1] of report_choice;
  count : 0..2;
  index : index_t;
begin
  copy := p;
  for step : 1..DRAIN_CYCLES do
    if idle(copy) then
      return true;
    end;
    report[0] := 0;
    report[1] := 0;
    count := 0;
    for i : index_t do
      index := (copy.next_commit + i) % TAGS;
      if copy.known[index] then
        for s : slot_t do
          if count < REPORTS & copy.known_ops[index][s]
             & !copy.reported[index][s] then
            report[count] := index * SLOTS + s + 1;
            count := count + 1;
          end;
        end;
      end;
    end;
    cycle(copy, 0, copy.rename_owed > 0, report[0], report[1], 0);
  end;
  return idle(copy);
end;

startstate "after reset"
begin
  pipe.credit_count := CREDITS;
  pipe.credit_in := false;
  pipe.can_send := true;
  clear_stage(pipe.crossbar);
  clear_stage(pipe.port);
  pipe.head := 0;
  pipe.tail := 0;
  undefine pipe.entry;
  for e : index_t do
    pipe.known[e] := false;
    for s : slot_t do
      pipe.reports_in[e][s] := false;
    end;
  end;
  pipe.commit_valid := false;
  undefine pipe.commit_tag;
  pipe.rename_owed := 0;
  undefine pipe.known_ops;
  undefine pipe.reported;
  pipe.next_tag := 0;
  pipe.next_commit := 0;
  pipe.last_commit_valid := false;
  undefine pipe.last_commit;
end;

ruleset offer : offer_choice; credit : boolean;
        first : report_choice; second : report_choice;
        flush : flush_choice do
rule "cycle"
  (offer != 0 -> pipe.can_send)
  & (credit -> pipe.rename_owed > 0)
  & (REPORTS = 1 -> second = 0)
  & (REPORTS = 2 -> first < second | first = 0 & second = 0)
  & may_report(first) & may_report(second)
  & may_flush(flush)
==>
begin
  cycle(pipe, offer, credit, first, second, flush);
  if CANONICAL then
    renumber(pipe);
  end;
end;
end;

-- Properties

invariant "credits are back when idle"
  !pipe.crossbar.valid & !pipe.port.valid & pipe.rename_owed = 0
  & !pipe.credit_in
  -> pipe.credit_count = CREDITS;

-- A rule that leaves the state alone runs once for each state, where an
-- invariant would run once for each transition.
rule "drains to idle"
  true
==>
begin
  assert drains(pipe) "the pipeline does not drain to idle";
end;
