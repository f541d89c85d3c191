-- Credit and sequence protocol
--
-- Cut down to run in under five minutes. The flit payload is a generation bit
-- that flips each time a link's sequence wraps, not a free bit, and the credit
-- limits are fixed at their maximum. Lower limits only remove sends, which the
-- model already leaves optional. The two middle switches are a scalarset, so
-- states that differ only by swapping them are explored once.
--
-- Left out at every size: the link ports, ingress FIFOs and link credits, the
-- stage-1 and merge round robins (any order is explored), the registers of
-- each credit loop (a message can arrive at any later step), core reset, and
-- the other seven vault groups. The release is a message step: a merged flit
-- that is next in sequence may leave at once or wait in its entry, and the
-- cycle of the late valid-bit clear is left to the release pipeline model. The
-- design's 4 entries per link, 64 sequence values and MID_BUFFER_DEPTH of 4
-- are scaled to 2 entries, 4 values and depth 2. The merge input queues keep
-- their 2 entries and 2 credits for each middle-switch output.

const
  LINK_COUNT: 2;
  SWITCH_COUNT: 2;
  MID_DEPTH: 2;
  MERGE_DEPTH: 2;
  QUEUE_SLOTS: 2;
  ROB_SLOTS: 2;
  SEQ_COUNT: 4;

type
  link_t: 0..LINK_COUNT - 1;
  switch_t: scalarset(SWITCH_COUNT);
  seq_t: 0..SEQ_COUNT - 1;
  entry_t: 0..LINK_COUNT * ROB_SLOTS - 1;
  mid_count_t: 0..MID_DEPTH;
  merge_count_t: 0..MERGE_DEPTH;
  rob_count_t: 0..ROB_SLOTS;

  flit_t: record
    link: link_t;
    seq: seq_t;
    data: boolean;
  end;

  queue_t: record
    count: 0..QUEUE_SLOTS;
    slot: array [0..QUEUE_SLOTS - 1] of flit_t;
  end;

  ghost_t: record
    count: rob_count_t;
    data: array [0..ROB_SLOTS - 1] of boolean;
  end;

var
  -- ingress and first stage
  next_seq: array [link_t] of seq_t;
  generation: array [link_t] of boolean;
  rob_outstanding: array [link_t] of rob_count_t;
  mid_outstanding: array [switch_t] of mid_count_t;

  -- first-stage links and their credits
  to_switch: array [switch_t] of queue_t;
  mid_credit_wire: array [switch_t] of mid_count_t;

  -- middle switches and the merge links
  mid_fifo: array [switch_t] of queue_t;
  merge_credit: array [switch_t] of merge_count_t;
  to_merge: array [switch_t] of queue_t;
  merge_credit_wire: array [switch_t] of merge_count_t;

  -- vault group
  merge_in: array [switch_t] of queue_t;
  expected: array [link_t] of seq_t;
  rob_valid: array [entry_t] of boolean;
  rob_data: array [entry_t] of flit_t;
  release_wire: array [link_t] of rob_count_t;

  -- flits sent and not yet released, oldest first
  ghost: array [link_t] of ghost_t;

function entry_of(link: link_t; seq: seq_t): entry_t;
begin
  return link * ROB_SLOTS + seq % ROB_SLOTS;
end;

procedure push(var queue: queue_t; flit: flit_t);
begin
  queue.slot[queue.count] := flit;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: queue_t);
begin
  for i: 0..QUEUE_SLOTS - 2 do
    if i + 1 < queue.count then
      queue.slot[i] := queue.slot[i + 1];
    end;
  end;
  undefine queue.slot[queue.count - 1];
  queue.count := queue.count - 1;
end;

-- Release one flit to the output and return its reorder credit
procedure release(flit: flit_t);
var link: link_t;
begin
  link := flit.link;
  assert flit.seq = expected[link] "released flit is not next in sequence";
  assert ghost[link].count > 0 "released flit was never sent";
  assert ghost[link].data[0] = flit.data "released flit data differs from the flit sent";

  for i: 0..ROB_SLOTS - 2 do
    if i + 1 < ghost[link].count then
      ghost[link].data[i] := ghost[link].data[i + 1];
    end;
  end;
  undefine ghost[link].data[ghost[link].count - 1];
  ghost[link].count := ghost[link].count - 1;

  expected[link] := (expected[link] + 1) % SEQ_COUNT;
  if release_wire[link] = ROB_SLOTS then
    error "more reorder credits in flight than slots";
  end;
  release_wire[link] := release_wire[link] + 1;
end;

startstate "reset"
begin
  for l: link_t do
    next_seq[l] := 0;
    generation[l] := false;
    rob_outstanding[l] := 0;
    expected[l] := 0;
    release_wire[l] := 0;
    ghost[l].count := 0;
    undefine ghost[l].data;
  end;
  for m: switch_t do
    mid_outstanding[m] := 0;
    to_switch[m].count := 0;
    undefine to_switch[m].slot;
    mid_credit_wire[m] := 0;
    mid_fifo[m].count := 0;
    undefine mid_fifo[m].slot;
    merge_credit[m] := MERGE_DEPTH;
    to_merge[m].count := 0;
    undefine to_merge[m].slot;
    merge_credit_wire[m] := 0;
    merge_in[m].count := 0;
    undefine merge_in[m].slot;
  end;
  for e: entry_t do
    rob_valid[e] := false;
    undefine rob_data[e];
  end;
end;

-- Send an ingress head through the first stage
ruleset l: link_t; m: switch_t do
  rule "ingress sends"
    rob_outstanding[l] < ROB_SLOTS & mid_outstanding[m] < MID_DEPTH
  ==>
  var flit: flit_t;
  begin
    flit.link := l;
    flit.seq := next_seq[l];
    flit.data := generation[l];
    next_seq[l] := (next_seq[l] + 1) % SEQ_COUNT;
    if next_seq[l] = 0 then
      generation[l] := !generation[l];
    end;
    rob_outstanding[l] := rob_outstanding[l] + 1;
    mid_outstanding[m] := mid_outstanding[m] + 1;
    if to_switch[m].count = MID_DEPTH then
      error "first-stage link carries more flits than credits";
    end;
    push(to_switch[m], flit);
    ghost[l].data[ghost[l].count] := flit.data;
    ghost[l].count := ghost[l].count + 1;
  end;
end;

ruleset m: switch_t do

  rule "middle FIFO takes a flit"
    to_switch[m].count > 0
  ==>
  begin
    if mid_fifo[m].count = MID_DEPTH then
      error "flit arrives at a full middle FIFO";
    end;
    push(mid_fifo[m], to_switch[m].slot[0]);
    pop(to_switch[m]);
  end;

  rule "stage 1 takes a middle-switch credit"
    mid_credit_wire[m] > 0
  ==>
  begin
    if mid_outstanding[m] = 0 then
      error "middle-switch credit arrives with nothing outstanding";
    end;
    mid_outstanding[m] := mid_outstanding[m] - 1;
    mid_credit_wire[m] := mid_credit_wire[m] - 1;
  end;

  rule "middle switch grants the vault group"
    mid_fifo[m].count > 0 & merge_credit[m] > 0
  ==>
  begin
    if to_merge[m].count = MERGE_DEPTH then
      error "merge link carries more flits than merge credits";
    end;
    push(to_merge[m], mid_fifo[m].slot[0]);
    pop(mid_fifo[m]);
    merge_credit[m] := merge_credit[m] - 1;
    if mid_credit_wire[m] = MID_DEPTH then
      error "more middle-switch credits in flight than entries";
    end;
    mid_credit_wire[m] := mid_credit_wire[m] + 1;
  end;

  rule "merge input queue takes a flit"
    to_merge[m].count > 0
  ==>
  begin
    if merge_in[m].count = MERGE_DEPTH then
      error "flit arrives at a full merge input queue";
    end;
    push(merge_in[m], to_merge[m].slot[0]);
    pop(to_merge[m]);
  end;

  rule "middle switch takes a merge credit"
    merge_credit_wire[m] > 0
  ==>
  begin
    if merge_credit[m] = MERGE_DEPTH then
      error "merge credit arrives at a switch that holds all of them";
    end;
    merge_credit[m] := merge_credit[m] + 1;
    merge_credit_wire[m] := merge_credit_wire[m] - 1;
  end;

  -- Let the release take the in-sequence flit at once or leave it in its
  -- entry. The design bypasses only when no stored entry is ready and the
  -- output path has room, which picks one of these two outcomes.
  ruleset bypass: boolean do
    rule "merge takes a queue head"
      merge_in[m].count > 0
    ==>
    var flit: flit_t;
        entry: entry_t;
    begin
      flit := merge_in[m].slot[0];
      pop(merge_in[m]);
      if merge_credit_wire[m] = MERGE_DEPTH then
        error "more merge credits in flight than entries";
      end;
      merge_credit_wire[m] := merge_credit_wire[m] + 1;

      if bypass & flit.seq = expected[flit.link] then
        release(flit);
      else
        entry := entry_of(flit.link, flit.seq);
        if rob_valid[entry] then
          error "reorder entry claimed twice";
        end;
        rob_valid[entry] := true;
        rob_data[entry] := flit;
      end;
    end;
  end;

end;

ruleset l: link_t do

  rule "release a stored entry"
    rob_valid[entry_of(l, expected[l])]
  ==>
  var entry: entry_t;
      flit: flit_t;
  begin
    entry := entry_of(l, expected[l]);
    flit := rob_data[entry];
    if flit.link != l | flit.seq != expected[l] then
      error "stored entry holds another flit than the expected one";
    end;
    rob_valid[entry] := false;
    undefine rob_data[entry];
    release(flit);
  end;

  rule "ingress takes a reorder credit"
    release_wire[l] > 0
  ==>
  begin
    if rob_outstanding[l] = 0 then
      error "reorder credit arrives with nothing outstanding";
    end;
    rob_outstanding[l] := rob_outstanding[l] - 1;
    release_wire[l] := release_wire[l] - 1;
  end;

end;

invariant "outstanding reorder credits within the slots"
  forall l: link_t do
    rob_outstanding[l] = ghost[l].count + release_wire[l]
  end;

invariant "a flit in the merge finds its entry free"
  forall m: switch_t do
    forall i: 0..QUEUE_SLOTS - 1 do
      i < merge_in[m].count ->
        !rob_valid[entry_of(merge_in[m].slot[i].link, merge_in[m].slot[i].seq)]
    end
  end;

invariant "merge credits add up to the merge queue depth"
  forall m: switch_t do
    merge_credit[m] + to_merge[m].count + merge_in[m].count + merge_credit_wire[m] = MERGE_DEPTH
  end;

liveness "every flit in flight can drain"
  forall l: link_t do rob_outstanding[l] = 0 end
  & forall m: switch_t do mid_outstanding[m] = 0 & merge_credit[m] = MERGE_DEPTH end;
