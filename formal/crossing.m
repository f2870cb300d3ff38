const
  DEPTH: 4;
  SPAN: 8;
  BEATS: 3;
  AXI_LIMIT: 2;
  EVENTS: 3;
  HOST_EVENTS: true;
  BUF_EVENTS: true;
  CORE_EVENTS: true;
  AXI_MASTER: false;
  RECORDS: 2;

type
  pointer_t: 0..SPAN-1;
  record_t: 0..1;
  host_record_t: 0..2;
  beat_t: 0..BEATS-1;
  tag_t: 0..7;
  slot_t: 0..DEPTH-1;
  count_t: 0..2;
  start_t: 0..3;
  words_t: 0..BEATS;
  mode_t: enum { RUN, DRAIN, WAIT };
  status_t: enum { UNSENT, OPEN, COMMITTED, DROPPED, CUT };
  axi_t: enum { AXI_IDLE, AXI_REQUEST, AXI_ACCEPTED };

  -- gray pointer and its synchronized copy in the other domain
  crossing_t: record
    value: pointer_t;
    seen: pointer_t;
  end;

var
  -- reset ports and clocks
  events: 0..EVENTS;
  power: boolean;
  core_reset: boolean;
  host_reset: boolean;
  buf_reset: boolean;
  host_clock: boolean;
  buf_clock: boolean;

  -- reset synchronizer outputs, asserted asynchronously
  core_reset_at_core: boolean;
  core_reset_at_ctl: boolean;
  core_reset_at_host: boolean;
  core_reset_at_buf: boolean;
  host_reset_at_host: boolean;
  host_reset_at_core: boolean;

  -- plain synchronizers that apply a reset on their own clock's edges
  ctl_live: boolean;
  host_live: boolean;
  host_gate: boolean;
  buf_live: boolean;
  buf_gate: boolean;

  -- realignment after a core reset
  host_released: boolean;
  host_aligned: boolean;
  buf_released: boolean;
  buf_aligned: boolean;

  -- host stream source
  host_record: host_record_t;
  host_beat: beat_t;

  -- input fifo, write side
  commit_pointer: pointer_t;
  commit_previous: pointer_t;
  commit_moving: boolean;
  commit_stage1: pointer_t;
  commit_stage2: pointer_t;
  write_address: pointer_t;
  accepted: tag_t;
  written1: tag_t;
  written2: tag_t;
  in_record: boolean;
  discard: boolean;
  -- a drop can cut two records at once, so record starts are counted rather than flagged
  started: start_t;
  reopen_at_host: boolean;

  -- input fifo, storage and read side
  input_slot: array [slot_t] of tag_t;
  input_read: crossing_t;

  -- core
  mode: mode_t;
  drop: boolean;
  drop1: boolean;
  drop2: boolean;
  reopen: boolean;
  core_open: boolean;
  core_record: record_t;
  core_hold: boolean;
  seen: start_t;
  stage_tag: tag_t;
  stage_left: count_t;

  -- output fifo
  output_write: crossing_t;
  output_slot: array [slot_t] of tag_t;
  output_read: crossing_t;

  -- east side
  out_valid: boolean;
  out_tag: tag_t;
  out_fifo: boolean;
  out_open: boolean;
  out_record: record_t;
  block_open: boolean;
  cut: boolean;
  held: boolean;
  stop_request: boolean;
  stop_ack: boolean;

  -- axi4-lite master and slave
  axi: axi_t;
  axi_ready: boolean;
  axi_pending: boolean;
  axi_valid: boolean;
  axi_error: boolean;
  axi_wait: 0..AXI_LIMIT+1;

  -- scoreboard
  offered: tag_t;
  mid_block: boolean;
  axi_cut: boolean;
  owed: tag_t;
  status: array [record_t] of status_t;
  emitted: array [record_t] of words_t;
  aborted: array [record_t] of boolean;
  reported: array [record_t] of boolean;

-- tags
function data_tag(r: record_t; b: beat_t): tag_t;
begin
  return r * BEATS + b;
end;

function abort_tag(r: record_t): tag_t;
begin
  return 2 * BEATS + r;
end;

function is_abort(t: tag_t): boolean;
begin
  return t >= 2 * BEATS;
end;

function tag_record(t: tag_t): record_t;
begin
  if is_abort(t) then
    return t - 2 * BEATS;
  end;
  return t / BEATS;
end;

function tag_beat(t: tag_t): beat_t;
begin
  return t % BEATS;
end;

-- beat 0 is block 0 of a record, beats 1 and 2 form block 1, which ends the record
function ends_block(t: tag_t): boolean;
begin
  return is_abort(t) | tag_beat(t) != 1;
end;

function ends_record(t: tag_t): boolean;
begin
  return is_abort(t) | tag_beat(t) = BEATS - 1;
end;

function used(ahead: pointer_t; behind: pointer_t): pointer_t;
begin
  return (ahead + SPAN - behind) % SPAN;
end;

-- commit pointer crossing
procedure settle_commit();
begin
  commit_moving := false;
  undefine commit_previous;
end;

procedure commit();
begin
  commit_previous := commit_pointer;
  commit_moving := true;
  commit_pointer := (commit_pointer + 1) % SPAN;
end;

-- the core edge right after a commit may still capture the old gray code
procedure sample_commit(late: boolean);
begin
  commit_stage2 := commit_stage1;
  if commit_moving & late then
    cover "commit pointer captured late" true;
    commit_stage1 := commit_previous;
  else
    commit_stage1 := commit_pointer;
  end;
  settle_commit();
end;

procedure clear_crossing(var c: crossing_t);
begin
  c.value := 0;
  c.seen := 0;
end;

-- scoreboard at the east port
procedure transfer(t: tag_t);
var r: record_t;
begin
  r := tag_record(t);
  for other: record_t do
    if other != r then
      assert !(emitted[other] > 0 & emitted[other] < BEATS & !aborted[other]) "another record is open on the output";
    end;
    if other > r then
      assert emitted[other] = 0 & !aborted[other] "records out of order";
    end;
  end;
  assert !aborted[r] "word after the abort word";
  if !isundefined(owed) then
    assert t = owed "word presented at a core reset not completed";
    undefine owed;
  end;
  mid_block := !ends_block(t);
  if is_abort(t) then
    assert emitted[r] < BEATS "abort after a whole record";
    assert status[r] != COMMITTED "committed record aborted";
    assert status[r] != OPEN & status[r] != UNSENT "abort of a live record";
    aborted[r] := true;
  else
    assert emitted[r] = tag_beat(t) "word lost or repeated";
    emitted[r] := emitted[r] + 1;
  end;
end;

-- a record lost in a drop with no word committed
function oldest_lost(): record_t;
begin
  for r: record_t do
    if status[r] = DROPPED & emitted[r] = 0 & !reported[r] then
      return r;
    end;
  end;
  error "abort without a lost record";
end;

function records_complete(): boolean;
begin
  for r: record_t do
    if status[r] = OPEN | (status[r] = UNSENT & r >= 2 - RECORDS) then
      return false;
    end;
    if status[r] = COMMITTED & emitted[r] != BEATS then
      return false;
    end;
    if status[r] = DROPPED & !(aborted[r] & reported[r]) then
      return false;
    end;
    if emitted[r] > 0 & emitted[r] < BEATS & !aborted[r] then
      return false;
    end;
  end;
  return true;
end;

-- records in flight are lost
procedure cut_records();
begin
  for r: record_t do
    if (status[r] = OPEN | status[r] = COMMITTED | status[r] = DROPPED) & emitted[r] < BEATS & !aborted[r] then
      status[r] := CUT;
    end;
  end;
end;

-- asynchronous reset assertion
-- the clk_ctl, clk_host and clk_buf sides take the core reset later, from their live synchronizers
procedure assert_core_reset();
begin
  core_reset := true;
  core_reset_at_core := true;
  core_reset_at_host := true;
  core_reset_at_buf := true;
  if AXI_MASTER then
    core_reset_at_ctl := true;
  end;
  host_released := false;
  host_aligned := false;
  buf_released := false;
  buf_aligned := false;
  cut_records();

  -- input fifo, core side
  commit_stage1 := 0;
  commit_stage2 := 0;
  undefine input_slot;
  clear_crossing(input_read);

  -- core
  mode := WAIT;
  drop := host_reset_at_core;
  drop1 := false;
  drop2 := false;
  reopen := false;
  core_open := false;
  undefine core_record;
  core_hold := false;
  seen := 0;
  undefine stage_tag;
  stage_left := 0;

  -- output fifo, core side, the east side reads on until it takes the reset
  output_write.value := 0;
  output_read.seen := 0;
end;

procedure assert_host_reset();
begin
  host_reset := true;
  host_reset_at_host := true;
  host_reset_at_core := true;

  -- records without a committed end are dropped
  cover "drop after a tlast beat was accepted" !HOST_EVENTS | exists r: record_t do status[r] = OPEN & host_record > r end;
  cover "drop during drop handling" !HOST_EVENTS | mode != RUN;
  for r: record_t do
    if status[r] = OPEN then
      status[r] := DROPPED;
    end;
  end;
  if host_beat != 0 then
    host_record := host_record + 1;
    host_beat := 0;
  end;

  -- live bit and pending commits
  undefine accepted;
  undefine written1;
  undefine written2;
  reopen_at_host := false;

  -- drop flag set, reopen held low
  drop := true;
  reopen := false;
end;

-- reset ports
rule "rst_core_n asserts"
  CORE_EVENTS & !core_reset & events < EVENTS
==>
begin
  events := events + 1;
  assert_core_reset();
end;

rule "rst_core_n releases"
  core_reset
==>
begin
  core_reset := false;
end;

rule "rst_host_n asserts"
  HOST_EVENTS & !host_reset & events < EVENTS
==>
begin
  events := events + 1;
  assert_host_reset();
end;

rule "rst_host_n releases"
  host_reset
==>
begin
  host_reset := false;
end;

rule "rst_buf_n asserts"
  BUF_EVENTS & !buf_reset & events < EVENTS
==>
begin
  events := events + 1;
  buf_reset := true;
end;

rule "rst_buf_n releases"
  buf_reset
==>
begin
  buf_reset := false;
end;

rule "rst_power_n releases"
  power
==>
begin
  power := false;
end;

-- clocks and stop handshake
rule "clk_host stops"
  host_clock & host_reset
==>
begin
  host_clock := false;
end;

rule "clk_host restarts"
  !host_clock
==>
begin
  host_clock := true;
end;

rule "buf_stop_req rises"
  BUF_EVENTS & !stop_request & !stop_ack & !buf_reset & events < EVENTS
==>
begin
  events := events + 1;
  stop_request := true;
end;

rule "buf_stop_req falls"
  stop_request & ((stop_ack & buf_clock) | buf_reset)
==>
begin
  stop_request := false;
end;

rule "clk_buf stops"
  buf_clock & stop_ack
==>
begin
  buf_clock := false;
end;

rule "clk_buf restarts"
  !buf_clock
==>
begin
  buf_clock := true;
end;

-- clk_host domain
ruleset present: boolean do
rule "clk_host edge"
  host_clock
==>
var
  discarding: boolean;
  ready: boolean;
  take: boolean;
  beat: tag_t;
begin
  discarding := discard & in_record;

  -- s_axis_tready
  ready := !host_reset_at_host & host_live & reopen_at_host;
  if !discarding then
    if isundefined(accepted) then
      ready := ready & used(write_address, input_read.seen) < DEPTH;
    else
      ready := ready & used(write_address, input_read.seen) + 1 < DEPTH;
    end;
  end;
  take := present & ready & host_record < 2;
  cover "input fifo full" present & !ready & !discarding & reopen_at_host & !host_reset_at_host & host_live;

  if !host_live then
    -- core reset applied on this edge, beats accepted since its assertion are lost too
    cover "core reset applied with beats accepted after its assertion" !isundefined(accepted) | !isundefined(written1) | !isundefined(written2);
    cut_records();
    commit_pointer := 0;
    settle_commit();
    write_address := 0;
    undefine accepted;
    undefine written1;
    undefine written2;
    started := 0;
    discard := true;
  else
    -- commit two edges after the write
    settle_commit();
    if !isundefined(written2) then
      commit();
      if ends_record(written2) & status[tag_record(written2)] = OPEN then
        status[tag_record(written2)] := COMMITTED;
      end;
    end;
    if isundefined(written1) then
      undefine written2;
    else
      written2 := written1;
    end;

    -- sram write, a beat accepted since a core reset asserted is lost
    if isundefined(accepted) | !host_gate | core_reset_at_host then
      undefine written1;
    else
      assert used(write_address, input_read.value) < DEPTH "host writes a slot the core owns";
      input_slot[write_address % DEPTH] := accepted;
      write_address := (write_address + 1) % SPAN;
      written1 := accepted;
    end;
    undefine accepted;

    -- write address falls back to the committed pointer while the gate is closed
    if !host_gate then
      while write_address != commit_pointer do
        write_address := (write_address + SPAN - 1) % SPAN;
        undefine input_slot[write_address % DEPTH];
      end;
    end;
  end;

  -- accept
  if take then
    beat := data_tag(host_record, host_beat);
    if discarding then
      cover "beat discarded after a core reset" true;
      assert status[host_record] = CUT "beat of a live record discarded";
    else
      accepted := beat;
      if !in_record then
        started := (started + 1) % 4;
      end;
      if status[host_record] = UNSENT then
        status[host_record] := OPEN;
      end;
    end;
    in_record := !ends_record(beat);
    if ends_record(beat) then
      host_record := host_record + 1;
      host_beat := 0;
    else
      host_beat := host_beat + 1;
    end;
  end;

  -- inside-record flag cleared on an edge of a closed gate
  if !host_gate then
    in_record := false;
  end;
  if !in_record then
    discard := false;
  end;

  -- synchronizers
  reopen_at_host := reopen & !host_reset_at_host;
  if !host_live then
    input_read.seen := 0;
  else
    input_read.seen := input_read.value;
  end;
  host_released := host_live & !core_reset_at_host;
  host_live := !core_reset_at_host;
  host_gate := !host_reset_at_host;
  host_reset_at_host := host_reset | power;
  core_reset_at_host := core_reset | power;
end;
end;

-- clk_core domain
ruleset late: boolean do
rule "clk_core edge"
  true
==>
var
  waiting: boolean;
  space: boolean;
  word: tag_t;
  wrote: boolean;
  abort_record: record_t;
begin
  if core_reset_at_core then
    core_reset_at_core := core_reset | power;
  else
    waiting := input_read.value != commit_stage2;
    space := used(output_write.value, output_read.seen) < DEPTH;
    wrote := false;

    -- block write into the output fifo
    cover "output fifo full" stage_left > 0 & !space;
    if stage_left > 0 & space then
      assert used(output_write.value, output_read.value) < DEPTH "core writes a slot the east side owns";
      output_slot[output_write.value % DEPTH] := stage_tag;
      output_write.value := (output_write.value + 1) % SPAN;
      wrote := true;
      stage_left := stage_left - 1;
      if stage_left = 0 then
        undefine stage_tag;
      else
        stage_tag := stage_tag + 1;
      end;

    -- input word into the core
    elsif stage_left = 0 & waiting & mode != WAIT then
      assert !isundefined(input_slot[input_read.value % DEPTH]) "core reads an empty slot";
      word := input_slot[input_read.value % DEPTH];
      assert used(commit_pointer, input_read.value) > 0 "core reads an uncommitted slot";
      undefine input_slot[input_read.value % DEPTH];
      input_read.value := (input_read.value + 1) % SPAN;
      switch tag_beat(word)
      case 0:
        assert !core_open "record start inside a record";
        core_open := true;
        core_record := tag_record(word);
        seen := (seen + 1) % 4;
        stage_tag := word;
        stage_left := 1;
      case 1:
        assert core_open & core_record = tag_record(word) & !core_hold "beat out of order";
        core_hold := true;
      else
        assert core_open & core_record = tag_record(word) & core_hold "beat out of order";
        core_open := false;
        undefine core_record;
        core_hold := false;
        stage_tag := word - 1;
        stage_left := 2;
      end;
    end;

    -- drop handling
    switch mode
    case RUN:
      if drop2 then
        mode := DRAIN;
      end;
    case DRAIN:
      if !waiting & stage_left = 0 & !wrote & (core_open | started != seen) then
        if space then
          if core_open then
            cover "abort word after a partly committed record" true;
            abort_record := core_record;
            core_open := false;
            undefine core_record;
            core_hold := false;
          else
            cover "abort word for a record with no word committed" true;
            abort_record := oldest_lost();
            seen := (seen + 1) % 4;
          end;
          assert !reported[abort_record] "record aborted twice";
          reported[abort_record] := true;
          assert used(output_write.value, output_read.value) < DEPTH "core writes a slot the east side owns";
          output_slot[output_write.value % DEPTH] := abort_tag(abort_record);
          output_write.value := (output_write.value + 1) % SPAN;
        end;
      elsif !waiting & stage_left = 0 & !wrote then
        mode := WAIT;
      end;
    case WAIT:
      -- clear the synchronizer with the flag, a stale 1 would start a second drain on a live record
      if !host_reset_at_core & host_aligned & buf_aligned then
        drop := false;
        drop1 := false;
        drop2 := false;
        reopen := true;
        mode := RUN;
      end;
    end;

    -- synchronizers
    drop2 := drop1;
    drop1 := drop;
    sample_commit(late);
    output_read.seen := output_read.value;
    host_aligned := host_released;
    buf_aligned := buf_released;
  end;
  host_reset_at_core := host_reset | power;
end;
end;

-- clk_ctl domain
rule "axi master presents an access"
  AXI_MASTER & axi = AXI_IDLE
==>
begin
  axi := AXI_REQUEST;
  axi_wait := 0;
end;

ruleset taken: boolean do
rule "clk_ctl edge"
  AXI_MASTER
==>
var
  request: boolean;
  accept: boolean;
  done: boolean;
  ready_before: boolean;
  pending_before: boolean;
  valid_before: boolean;
begin
  request := axi = AXI_REQUEST;
  accept := axi_ready & request;
  done := axi_valid & taken;
  ready_before := axi_ready;
  pending_before := axi_pending;
  valid_before := axi_valid;

  -- interconnect
  if done then
    assert axi = AXI_ACCEPTED "response without an access";
    assert axi_error = axi_cut "response code does not match a cut access";
    axi := AXI_IDLE;
    undefine axi_cut;
  end;
  if accept then
    assert !pending_before "access accepted while one is outstanding";
    axi := AXI_ACCEPTED;
    axi_cut := false;
  end;
  if !ctl_live & axi = AXI_ACCEPTED then
    axi_cut := true;
  end;

  -- outstanding flag, cleared only by rst_power_n
  if ready_before then
    axi_pending := true;
  elsif done then
    axi_pending := false;
  end;

  -- ready and response registers take the core reset on this edge
  if !ctl_live then
    axi_ready := false;
    axi_valid := false;
    undefine axi_error;
  else
    axi_ready := request & !ready_before & !pending_before;
    if ready_before then
      axi_valid := true;
      axi_error := false;
    elsif done then
      axi_valid := false;
      undefine axi_error;
    elsif pending_before & !valid_before then
      axi_valid := true;
      axi_error := true;
    end;
  end;
  assert !(valid_before & !done & !axi_valid) | !ctl_live "response withdrawn without a core reset";

  -- every access answered within a bound of live edges
  if axi = AXI_IDLE then
    undefine axi_wait;
  elsif !ctl_live | axi_valid then
    axi_wait := 0;
  else
    axi_wait := axi_wait + 1;
    assert axi_wait <= AXI_LIMIT "axi4-lite access not answered";
  end;

  -- synchronizers
  ctl_live := !core_reset_at_ctl & !power;
  core_reset_at_ctl := core_reset_at_core;
end;
end;

-- clk_buf domain
ruleset ready: boolean do
rule "clk_buf edge"
  buf_clock
==>
var
  gate_open: boolean;
  live: boolean;
  transfer_now: boolean;
  presented: boolean;
  block_after: boolean;
  record_after: boolean;
  cut_after: boolean;
  ack_next: boolean;
  start_held: boolean;
  can_load: boolean;
  load_abort: boolean;
  load_word: boolean;
  held_before: boolean;
  word: tag_t;
begin
  gate_open := buf_gate;
  live := buf_live;
  held_before := held;
  if !isundefined(offered) then
    assert out_valid & out_tag = offered "m_axis_tvalid withdrawn or m_axis_tdata changed";
  end;

  -- transfer
  transfer_now := out_valid & ready;
  presented := out_valid & !ready;
  block_after := block_open;
  record_after := out_open;
  if transfer_now then
    cover "word presented before a core reset completed" !out_fifo & !is_abort(out_tag);
    cover "abort word after a core reset" !out_fifo & is_abort(out_tag);
    cover "transfer on the edge that closes the gate" !gate_open;
    transfer(out_tag);
    block_after := !ends_block(out_tag);
    record_after := !ends_record(out_tag);
    if record_after then
      out_record := tag_record(out_tag);
    else
      undefine out_record;
    end;
    if out_fifo then
      undefine output_slot[output_read.value % DEPTH];
      output_read.value := (output_read.value + 1) % SPAN;
    end;
  end;
  cut_after := cut & (presented | held | record_after);

  -- stop acknowledge, an abort word owed by a core reset goes first
  if stop_ack then
    ack_next := gate_open & stop_request;
  else
    ack_next := gate_open & stop_request & !out_valid & !held & !block_open & !(cut & out_open);
    if ack_next then
      assert !(cut & out_open) "stop acknowledged with an abort word owed";
      cover "stop acknowledged inside a record" !BUF_EVENTS | out_open;
    end;
  end;

  -- output register load
  start_held := stop_request & !block_after;
  can_load := gate_open & !stop_ack & !ack_next & !presented & !held;
  load_abort := can_load & cut_after & record_after;
  load_word := can_load & !cut_after & !start_held & live & output_read.value != output_write.seen;
  if load_word then
    assert !isundefined(output_slot[output_read.value % DEPTH]) "east side reads an empty slot";
    assert core_reset_at_buf | used(output_write.value, output_read.value) > 0 "east side reads an unwritten slot";
    word := output_slot[output_read.value % DEPTH];
  end;

  -- core reset applied on this edge
  if !live then
    if presented & out_fifo then
      cover "core reset applied with a word presented" true;
      owed := out_tag;
    end;
    output_read.value := 0;
    undefine output_slot;
  end;

  -- a withdrawn word that the fifo no longer holds, also one withdrawn on the edge that resets the fifo
  held := !gate_open & (held | (presented & !(out_fifo & live)));
  cover "presented word withdrawn by rst_buf_n" presented & !gate_open;
  cover "word held across rst_buf_n" held & !held_before;

  -- port registers
  out_valid := gate_open & (presented | held_before | load_abort | load_word);
  if load_word then
    out_tag := word;
    out_fifo := true;
  elsif load_abort then
    out_tag := abort_tag(out_record);
    out_fifo := false;
  elsif !out_valid & !held then
    undefine out_tag;
    undefine out_fifo;
  end;
  if !live & !isundefined(out_fifo) then
    out_fifo := false;
  end;
  if !live then
    cut := true;
  else
    cut := cut_after;
  end;
  block_open := block_after;
  out_open := record_after;
  stop_ack := ack_next;

  -- synchronizers
  output_write.seen := output_write.value;
  buf_released := live & !core_reset_at_buf;
  buf_live := !core_reset_at_buf & !power;
  buf_gate := !buf_reset & !power;
  core_reset_at_buf := core_reset | power;
  if out_valid then
    offered := out_tag;
  else
    undefine offered;
  end;
end;
end;

function quiet(): boolean;
begin
  return !power & !core_reset & !host_reset & !buf_reset & host_clock & buf_clock
    & !core_reset_at_core & !core_reset_at_ctl & !core_reset_at_host & !core_reset_at_buf
    & !host_reset_at_host & !host_reset_at_core
    & (ctl_live | !AXI_MASTER) & host_live & host_gate & buf_live & buf_gate
    & host_released & host_aligned & buf_released & buf_aligned
    & host_record = 2 & isundefined(accepted) & isundefined(written1) & isundefined(written2)
    & input_read.value = commit_pointer & commit_stage2 = commit_pointer
    & input_read.seen = input_read.value
    & mode = RUN & reopen & reopen_at_host & !drop & stage_left = 0 & !core_open
    & output_read.value = output_write.value & output_write.seen = output_write.value
    & output_read.seen = output_read.value
    & !out_valid & !held & !cut & !out_open & !stop_request & !stop_ack & isundefined(owed)
    & axi = AXI_IDLE & !axi_ready & !axi_pending & !axi_valid;
end;

-- power-up, the domain resets may be released before rst_power_n
startstate "power-up"
begin
  events := 0;
  power := true;
  core_reset := true;
  host_reset := true;
  buf_reset := true;
  host_clock := true;
  buf_clock := true;
  core_reset_at_core := true;
  core_reset_at_ctl := AXI_MASTER;
  core_reset_at_host := true;
  core_reset_at_buf := true;
  host_reset_at_host := true;
  host_reset_at_core := true;

  ctl_live := !AXI_MASTER;
  host_live := false;
  host_gate := false;
  buf_live := false;
  buf_gate := false;
  host_released := false;
  host_aligned := false;
  buf_released := false;
  buf_aligned := false;

  host_record := 2 - RECORDS;
  host_beat := 0;

  commit_pointer := 0;
  settle_commit();
  commit_stage1 := 0;
  commit_stage2 := 0;
  write_address := 0;
  undefine accepted;
  undefine written1;
  undefine written2;
  in_record := false;
  discard := false;
  started := 0;
  reopen_at_host := false;
  undefine input_slot;
  clear_crossing(input_read);

  mode := WAIT;
  drop := true;
  drop1 := false;
  drop2 := false;
  reopen := false;
  core_open := false;
  undefine core_record;
  core_hold := false;
  seen := 0;
  undefine stage_tag;
  stage_left := 0;

  clear_crossing(output_write);
  undefine output_slot;
  clear_crossing(output_read);

  out_valid := false;
  undefine out_tag;
  undefine out_fifo;
  out_open := false;
  undefine out_record;
  block_open := false;
  cut := false;
  held := false;
  stop_request := false;
  stop_ack := false;

  axi := AXI_IDLE;
  axi_ready := false;
  axi_pending := false;
  axi_valid := false;
  undefine axi_error;
  undefine axi_wait;
  undefine axi_cut;

  undefine offered;
  undefine owed;
  mid_block := false;
  for r: record_t do
    status[r] := UNSENT;
    emitted[r] := 0;
    aborted[r] := false;
    reported[r] := false;
  end;
end;

invariant "stop acknowledged only at a block boundary"
  stop_ack -> !out_valid & !mid_block;

invariant "records complete when quiet"
  quiet() -> records_complete();

liveness "quiet reachable with every clock running"
  quiet();
