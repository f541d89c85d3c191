-- Release pipeline, cycle by cycle
--
-- Cut down to run in under five minutes. Flits carry only their link and
-- sequence number, so a stale SRAM word of the same link and sequence would
-- pass. The edge that writes an entry is checked against the edge that reads
-- it instead. A version with a generation bit in every flit explored 9,694,592
-- states without error but took 14 minutes.
--
-- Left out at every size: the merge input registers and their round robin
-- (the merge output is a free input, any flit in flight, in any order), the
-- network latency (a flit can reach the merge in the cycle after it is sent),
-- the SRAM metadata, the counters and core reset. The design's 16 links,
-- 4 slots per link and 64 sequence values are scaled to 2, 2 and 4.

const
  LINK_COUNT: 2;
  ROB_SLOTS: 2;
  SEQ_COUNT: 4;

type
  link_t: 0..LINK_COUNT - 1;
  seq_t: 0..SEQ_COUNT - 1;
  entry_t: 0..LINK_COUNT * ROB_SLOTS - 1;
  rob_count_t: 0..ROB_SLOTS;
  arrival_t: 0..LINK_COUNT * SEQ_COUNT;
  stage_t: enum { STAGE_EMPTY, STAGE_BYPASS, STAGE_READ };

  flit_t: record
    link: link_t;
    seq: seq_t;
  end;

var
  -- ingress side
  next_seq: array [link_t] of seq_t;
  rob_outstanding: array [link_t] of rob_count_t;
  credit_in: array [link_t] of boolean;

  -- flits between the ingress and the merge output, in any order
  in_network: array [link_t] of array [seq_t] of boolean;

  -- release logic and reorder buffer
  expected: array [link_t] of seq_t;
  rob_valid: array [entry_t] of boolean;
  sram: array [entry_t] of flit_t;
  written_entry: entry_t;
  release_pointer: link_t;
  credit_out: array [link_t] of boolean;

  -- release register, SRAM read in flight, output register and skid buffer
  stage: stage_t;
  stage_flit: flit_t;
  stage_entry: entry_t;
  out_valid: boolean;
  out_flit: flit_t;
  skid_valid: boolean;
  skid_flit: flit_t;

  -- order seen at the vg port
  delivered_seq: array [link_t] of seq_t;

function entry_of(link: link_t; seq: seq_t): entry_t;
begin
  return link * ROB_SLOTS + seq % ROB_SLOTS;
end;

function count(value: boolean): 0..1;
begin
  if value then
    return 1;
  end;
  return 0;
end;

startstate "reset"
begin
  for l: link_t do
    next_seq[l] := 0;
    rob_outstanding[l] := 0;
    credit_in[l] := false;
    expected[l] := 0;
    credit_out[l] := false;
    delivered_seq[l] := 0;
    for s: seq_t do
      in_network[l][s] := false;
    end;
  end;
  for e: entry_t do
    rob_valid[e] := false;
    undefine sram[e];
  end;
  undefine written_entry;
  release_pointer := 0;
  stage := STAGE_EMPTY;
  undefine stage_flit;
  undefine stage_entry;
  out_valid := false;
  undefine out_flit;
  skid_valid := false;
  undefine skid_flit;
end;

-- One clock edge, with the vg ready, the merge output and the ingress sends as free inputs
ruleset ready: boolean; arrival: arrival_t; send0: boolean; send1: boolean do
  rule "clock"
    (arrival = LINK_COUNT * SEQ_COUNT
      | in_network[arrival / SEQ_COUNT][arrival % SEQ_COUNT])
    & (!send0 | rob_outstanding[0] - count(credit_in[0]) < ROB_SLOTS)
    & (!send1 | rob_outstanding[1] - count(credit_in[1]) < ROB_SLOTS)
  ==>
  var transfer: boolean;
      merged: boolean;
      merged_flit: flit_t;
      bypass: array [link_t] of boolean;
      stored: array [link_t] of boolean;
      occupancy: 0..3;
      granted: boolean;
      winner: link_t;
      landing: flit_t;
      send: array [link_t] of boolean;
      released: array [link_t] of boolean;
      old_credit_out: array [link_t] of boolean;
  begin
    send[0] := send0;
    send[1] := send1;

    -- Check the transfer at the vg port
    transfer := out_valid & ready;
    if transfer then
      assert out_flit.seq = delivered_seq[out_flit.link] "vg output out of order";
      delivered_seq[out_flit.link] := (delivered_seq[out_flit.link] + 1) % SEQ_COUNT;
    end;

    -- Take the merge output
    merged := arrival != LINK_COUNT * SEQ_COUNT;
    if merged then
      merged_flit.link := arrival / SEQ_COUNT;
      merged_flit.seq := arrival % SEQ_COUNT;
    end;

    -- Find the candidates of each link
    for l: link_t do
      stored[l] := rob_valid[entry_of(l, expected[l])];
      bypass[l] := false;
      if merged then
        bypass[l] := merged_flit.link = l & merged_flit.seq = expected[l];
      end;
      assert !(stored[l] & bypass[l]) "bypass flit and stored entry of one link compete";
    end;

    -- Release one flit if the output path has room after this edge
    occupancy := count(stage != STAGE_EMPTY) + count(out_valid) + count(skid_valid) - count(transfer);
    granted := false;
    if occupancy <= 1 then
      for step: 0..LINK_COUNT - 1 do
        if !granted & (stored[(release_pointer + step) % LINK_COUNT]
                       | bypass[(release_pointer + step) % LINK_COUNT]) then
          granted := true;
          winner := (release_pointer + step) % LINK_COUNT;
        end;
      end;
    end;

    -- Move the output register and skid buffer
    if transfer then
      out_valid := false;
      undefine out_flit;
    end;
    if !out_valid & skid_valid then
      out_valid := true;
      out_flit := skid_flit;
      skid_valid := false;
      undefine skid_flit;
    end;
    if stage != STAGE_EMPTY then
      if stage = STAGE_BYPASS then
        landing := stage_flit;
      else
        if !isundefined(written_entry) then
          assert written_entry != stage_entry "SRAM entry read at the edge that writes it";
        end;
        landing := sram[stage_entry];
      end;
      if !out_valid then
        out_valid := true;
        out_flit := landing;
      else
        assert !skid_valid "flit lands on a full skid buffer";
        skid_valid := true;
        skid_flit := landing;
      end;
    end;

    -- Load the release register and start the SRAM read
    stage := STAGE_EMPTY;
    undefine stage_flit;
    undefine stage_entry;
    for l: link_t do
      released[l] := false;
    end;
    if granted then
      released[winner] := true;
      release_pointer := (winner + 1) % LINK_COUNT;
      if bypass[winner] then
        stage := STAGE_BYPASS;
        stage_flit := merged_flit;
      else
        stage := STAGE_READ;
        stage_entry := entry_of(winner, expected[winner]);
        rob_valid[stage_entry] := false;
      end;
      expected[winner] := (expected[winner] + 1) % SEQ_COUNT;
    end;

    -- Write a merged flit that was not bypassed
    undefine written_entry;
    if merged then
      in_network[merged_flit.link][merged_flit.seq] := false;
      if !released[merged_flit.link] | !bypass[merged_flit.link] then
        written_entry := entry_of(merged_flit.link, merged_flit.seq);
        assert !rob_valid[written_entry] "reorder entry claimed twice";
        rob_valid[written_entry] := true;
        sram[written_entry] := merged_flit;
      end;
    end;

    -- Return the reorder credits and send new flits
    for l: link_t do
      old_credit_out[l] := credit_out[l];
      credit_out[l] := released[l];
      rob_outstanding[l] := rob_outstanding[l] + count(send[l]) - count(credit_in[l]);
      credit_in[l] := old_credit_out[l];
      if send[l] then
        assert !in_network[l][next_seq[l]] "sequence number reused while in flight";
        in_network[l][next_seq[l]] := true;
        next_seq[l] := (next_seq[l] + 1) % SEQ_COUNT;
      end;
    end;
  end;
end;

invariant "skid buffer is used only behind the output register"
  skid_valid -> out_valid;

liveness "every flit can leave"
  forall l: link_t do
    rob_outstanding[l] = 0 & !credit_in[l] & !credit_out[l]
  end
  & stage = STAGE_EMPTY & !out_valid;
