-- Release pipeline, cycle by cycle
--
-- One rule firing is one clock edge of a vault group, with vg_ready, the flit
-- that the merge takes and the ingress sends as free inputs, so every stall
-- pattern is explored. The release, output and release-register logic
-- follows the RTL signal by signal.
--
-- Left out: the merge input queues and their round robin (the merge output
-- can be any flit in flight, in any order, or none), the network latency (a
-- flit can reach the merge in the cycle after it is sent, earlier than the
-- design allows), the SRAM metadata, the counters and core reset. The
-- design's 16 links, 4 entries per link, reorder limit of 4 and 64 sequence
-- values are scaled to 2 links, 2 entries, a limit of 2 and 4 values. The
-- release logic keeps only the low bit of each expected number, as the RTL
-- keeps two; the high bit here serves the checks alone.

const
  LINK_COUNT: 2;
  ROB_SLOTS: 2;
  SEQ_COUNT: 4;
  NO_ARRIVAL: LINK_COUNT * SEQ_COUNT;

type
  link_t: 0..LINK_COUNT - 1;
  seq_t: 0..SEQ_COUNT - 1;
  entry_t: 0..LINK_COUNT * ROB_SLOTS - 1;
  rob_count_t: 0..ROB_SLOTS;
  arrival_t: 0..NO_ARRIVAL;
  origin_t: enum { FROM_BYPASS, FROM_READ };

  flit_t: record
    link: link_t;
    seq: seq_t;
  end;

var
  -- ingress
  next_seq: array [link_t] of seq_t;
  rob_outstanding: array [link_t] of rob_count_t;
  credit_arrived: array [link_t] of boolean;

  -- flits between the ingress and the merge output
  in_network: array [link_t] of array [seq_t] of boolean;

  -- release control
  expected: array [link_t] of seq_t;
  entry_valid: array [entry_t] of boolean;
  release_pointer: link_t;
  release_credit: array [link_t] of boolean;
  bypass_done: boolean;
  bypass_entry: entry_t;

  -- reorder buffer
  sram: array [entry_t] of flit_t;

  -- output stage
  sram_valid: boolean;
  read_data: flit_t;
  release_valid: boolean;
  release_flit: flit_t;
  vg_valid: boolean;
  vg_flit: flit_t;

  -- checks only
  sram_unreleased: array [entry_t] of boolean;
  delivered_seq: array [link_t] of seq_t;
  release_origin: origin_t;
  stalled_before: boolean;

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
    credit_arrived[l] := false;
    expected[l] := 0;
    release_credit[l] := false;
    delivered_seq[l] := 0;
    for s: seq_t do
      in_network[l][s] := false;
    end;
  end;
  for e: entry_t do
    entry_valid[e] := false;
    sram_unreleased[e] := false;
    undefine sram[e];
  end;
  release_pointer := 0;
  bypass_done := false;
  undefine bypass_entry;
  sram_valid := false;
  undefine read_data;
  release_valid := false;
  undefine release_flit;
  undefine release_origin;
  vg_valid := false;
  undefine vg_flit;
  stalled_before := false;
end;

ruleset vg_ready: boolean; arrival: arrival_t; send0: boolean; send1: boolean do
  rule "clock"
    (arrival = NO_ARRIVAL | in_network[arrival / SEQ_COUNT][arrival % SEQ_COUNT])
    & (!send0 | rob_outstanding[0] - count(credit_arrived[0]) < ROB_SLOTS)
    & (!send1 | rob_outstanding[1] - count(credit_arrived[1]) < ROB_SLOTS)
  ==>
  var send: array [link_t] of boolean;
      transfer: boolean;
      stored_ready: array [link_t] of boolean;
      read_enable: boolean;
      granted: link_t;
      read_entry: entry_t;
      merge_valid: boolean;
      merge_flit: flit_t;
      merge_entry: entry_t;
      bypass_candidate: boolean;
      release_ready: boolean;
      bypass_ready: boolean;
      release_stored: boolean;
      release_bypass: boolean;
      out_free: boolean;
      release_capture: boolean;
      release_load: boolean;
      released: array [link_t] of boolean;
      entry_clear: array [entry_t] of boolean;
      held_before: boolean;
      old_sram_valid: boolean;
      old_release_valid: boolean;
      old_vg_valid: boolean;
      old_release_credit: array [link_t] of boolean;
  begin
    send[0] := send0;
    send[1] := send1;

    -- Check the flit that leaves at the vg port
    transfer := vg_valid & vg_ready;
    if transfer then
      assert vg_flit.seq = delivered_seq[vg_flit.link] "vg output lost, repeated or reordered a flit";
      delivered_seq[vg_flit.link] := (delivered_seq[vg_flit.link] + 1) % SEQ_COUNT;
    end;

    -- Pick a ready stored entry by round robin
    read_enable := false;
    for l: link_t do
      stored_ready[l] := entry_valid[entry_of(l, expected[l])];
      read_enable := read_enable | stored_ready[l];
    end;
    if read_enable then
      if stored_ready[release_pointer] then
        granted := release_pointer;
      else
        granted := (release_pointer + 1) % LINK_COUNT;
      end;
      read_entry := entry_of(granted, expected[granted]);
    else
      undefine granted;
      undefine read_entry;
    end;

    -- Take the merge output and test it for the bypass
    merge_valid := arrival != NO_ARRIVAL;
    bypass_candidate := false;
    if merge_valid then
      merge_flit.link := arrival / SEQ_COUNT;
      merge_flit.seq := arrival % SEQ_COUNT;
      merge_entry := entry_of(merge_flit.link, merge_flit.seq);
      bypass_candidate := merge_flit.seq % ROB_SLOTS = expected[merge_flit.link] % ROB_SLOTS;
      assert !(bypass_candidate & stored_ready[merge_flit.link]) "bypass flit and stored entry of one link compete";
    else
      undefine merge_flit;
      undefine merge_entry;
    end;

    -- Decide the release
    release_ready := !(vg_valid & (release_valid | sram_valid)) | vg_ready;
    bypass_ready := !(vg_valid & (release_valid | sram_valid)) | (vg_ready & !sram_valid);
    release_stored := read_enable & release_ready;
    release_bypass := bypass_candidate & !read_enable & bypass_ready;
    out_free := !vg_valid | vg_ready;
    release_capture := !out_free & sram_valid;
    release_load := release_capture | (merge_valid & !read_enable & bypass_ready);

    -- Scenario coverage
    cover "read data land on an output stalled for a second cycle"
      sram_valid & vg_valid & !vg_ready & stalled_before;
    cover "bypass refused in the second cycle of a stall"
      bypass_candidate & !read_enable & !bypass_ready & !vg_ready & stalled_before;
    cover "bypass refused while read data arrive behind a leaving flit"
      bypass_candidate & !read_enable & vg_valid & vg_ready & sram_valid;
    cover "read discarded"
      read_enable & !release_stored;
    cover "next entry of a link ready while its bypassed entry is still valid"
      bypass_done & read_enable & bypass_entry / ROB_SLOTS = granted;
    cover "two flits of one link in the output path"
      vg_valid & release_valid & vg_flit.link = release_flit.link;

    -- Second cycle of a stall in which a bypassed flit waits in the release
    -- register and another link's next flit arrives, with no entry ready and
    -- no read data
    cover "bypass behind a bypassed flit in a two-cycle stall"
      stalled_before & !vg_ready & vg_valid & release_valid & release_origin = FROM_BYPASS
      & !sram_valid & !read_enable & bypass_candidate & bypass_done
      & merge_flit.link != release_flit.link;

    -- Read data of (L,s) land behind a stalled output while (L,s+1) is
    -- ready, and in the next cycle wait in the release register as the stall
    -- goes on
    cover "next entry ready as read data land in a stall"
      !vg_ready & vg_valid & sram_valid & stored_ready[read_data.link];
    cover "next entry ready behind read data held in a stall"
      stalled_before & !vg_ready & vg_valid & release_valid & release_origin = FROM_READ
      & stored_ready[release_flit.link];

    -- Load the output register and the release register from the old state
    held_before := vg_valid & !vg_ready;
    old_sram_valid := sram_valid;
    old_release_valid := release_valid;
    old_vg_valid := vg_valid;
    if release_load then
      assert !(release_valid & !out_free) "release register overwritten while it holds a flit";
    end;
    if out_free then
      if release_valid then
        vg_flit := release_flit;
      elsif sram_valid then
        vg_flit := read_data;
      else
        undefine vg_flit;
      end;
      vg_valid := release_valid | sram_valid;
    end;
    if release_load then
      if old_vg_valid & old_sram_valid then
        release_flit := read_data;
      else
        release_flit := merge_flit;
      end;
    end;
    release_valid := release_bypass | (!out_free & (old_release_valid | old_sram_valid));
    if release_bypass then
      release_origin := FROM_BYPASS;
    elsif release_capture then
      release_origin := FROM_READ;
    end;
    if !release_valid then
      undefine release_flit;
      undefine release_origin;
    end;

    -- Read the SRAM from registered state alone
    if read_enable & merge_valid then
      assert read_entry != merge_entry "SRAM entry read at the edge that writes it";
    end;
    sram_valid := release_stored;
    undefine read_data;
    for l: link_t do
      released[l] := false;
    end;
    if release_stored then
      assert sram_unreleased[read_entry] "SRAM read returns a flit that has already left";
      read_data := sram[read_entry];
      assert read_data.link = granted & read_data.seq = expected[granted] "SRAM entry holds another flit than the expected one";
      sram_unreleased[read_entry] := false;
      released[granted] := true;
      release_pointer := (granted + 1) % LINK_COUNT;
    end;
    if release_bypass then
      assert merge_flit.seq = expected[merge_flit.link] "bypassed flit is not next in sequence";
      released[merge_flit.link] := true;
    end;
    for l: link_t do
      if released[l] then
        expected[l] := (expected[l] + 1) % SEQ_COUNT;
      end;
    end;

    -- Update the valid table, with a set winning over a clear
    for e: entry_t do
      entry_clear[e] := false;
    end;
    if release_stored then
      entry_clear[read_entry] := true;
    end;
    if bypass_done then
      entry_clear[bypass_entry] := true;
    end;
    if merge_valid then
      if bypass_done & bypass_entry = merge_entry then
        error "entry claimed while the late-cleared valid bit of its bypassed flit is set";
      end;
      assert !entry_valid[merge_entry] "entry claimed while it is valid";
      assert !sram_unreleased[merge_entry] "write overwrites a flit that has not left";
    end;
    for e: entry_t do
      if entry_clear[e] then
        entry_valid[e] := false;
      end;
    end;
    bypass_done := release_bypass;
    if release_bypass then
      bypass_entry := merge_entry;
    else
      undefine bypass_entry;
    end;

    -- Write every merged flit to its entry
    if merge_valid then
      entry_valid[merge_entry] := true;
      sram[merge_entry] := merge_flit;
      sram_unreleased[merge_entry] := !release_bypass;
      in_network[merge_flit.link][merge_flit.seq] := false;
    end;
    for e: entry_t do
      if !sram_unreleased[e] & !entry_valid[e] then
        undefine sram[e];
      end;
    end;

    -- Return reorder credits and send new flits
    for l: link_t do
      old_release_credit[l] := release_credit[l];
      release_credit[l] := released[l];
      rob_outstanding[l] := rob_outstanding[l] + count(send[l]) - count(credit_arrived[l]);
      credit_arrived[l] := old_release_credit[l];
      if send[l] then
        assert !in_network[l][next_seq[l]] "sequence number reused while in flight";
        in_network[l][next_seq[l]] := true;
        next_seq[l] := (next_seq[l] + 1) % SEQ_COUNT;
      end;
    end;

    stalled_before := held_before;
  end;
end;

invariant "release register and read data never together"
  !(release_valid & sram_valid);

liveness "every flit sent can leave"
  forall l: link_t do
    rob_outstanding[l] = 0 & !credit_arrived[l] & !release_credit[l]
    & delivered_seq[l] = next_seq[l]
  end
  & forall e: entry_t do !entry_valid[e] end
  & !sram_valid & !release_valid & !vg_valid;
