-- Stripe protocol

-- One stripe of two data lines, P and Q, each on its own channel (line l on channel l).
-- Values are GF(3), so P = D0 + D1 and Q = D0 + 2 D1 rebuild any two lost lines.
const
  TAGS: 1;
  FIFO_DEPTH: 1;
  WRITES: 3;
  READS: 1;
  RESETS: 1;
  FAILURES: 1;
  ERASES: 0;
  HEALTHY_CHANGES: 1;
  CHANGE_CHANNEL: 0;
  FAIL_CHANNEL_A: 1;
  FAIL_CHANNEL_B: 3;

  -- Rule switches. The specification's rule is true; false selects the earlier plan's rule.
  COMMIT_ALL: true;
  RESET_DRAINS: true;
  RESET_KEEPS_TABLE: true;
  UNAVAILABLE_CHANGE_ANY_TIME: true;
  HAND_OVER_WAITS_FOR_READS: true;
  HAND_OVER_WAITS_FOR_READ_DATA: true;
  DEGRADED_READS_WAIT_FOR_HAND_OVER: true;
  LOAD_FIXED_AT_START: true;

  LINE_P: 2;
  LINE_Q: 3;
  ENTRY_ID: TAGS;

type
  value_t: 0..2;
  line_t: 0..3;
  data_t: 0..1;
  tag_t: 0..TAGS-1;
  id_t: 0..TAGS;
  count_t: 0..FIFO_DEPTH;
  slot_t: 0..FIFO_DEPTH-1;
  grade_t: 0..1;
  queue_count_t: 0..4;
  queue_slot_t: 0..3;
  failures_t: 0..FAILURES;
  erases_t: 0..ERASES;
  writes_t: 0..WRITES;
  reads_t: 0..READS;
  resets_t: 0..RESETS;
  changes_t: 0..HEALTHY_CHANGES;

  want_t: enum { Unwanted, ToSend, Sent, Have };

  gather_t: record
    want: array [line_t] of want_t;
    data: array [line_t] of value_t;
  end;

  read_t: record
    state: enum { ReadIdle, ReadGather, ReadAnswer };
    line: data_t;
    expect: value_t;
    answer: value_t;
    rebuilt: boolean;
    gather: gather_t;
  end;

  out_t: enum { NoWrite, ToLoad, Loaded };

  entry_t: record
    state: enum { EntryIdle, EntryOpen, EntryReading, EntryHandOver, EntryRebuild };
    pend: array [data_t] of value_t;
    gather: gather_t;
    out: array [line_t] of out_t;
    outv: array [line_t] of value_t;
    rebuilding: boolean;
    loading: boolean;
  end;

  request_t: record
    write: boolean;
    committed: boolean;
    value: value_t;
    id: id_t;
  end;

  partition_t: record
    count: count_t;
    fifo: array [slot_t] of request_t;
    running: boolean;
    corrupt: boolean;
  end;

  channel_t: record
    state: enum { Healthy, Erased, Replaced };
    in_pass: boolean;
    changing: boolean;
    requested: boolean;
    grade: grade_t;
    dimm: grade_t;
  end;

var
  reads: array [tag_t] of read_t;
  entry: entry_t;
  part: array [line_t] of partition_t;
  dram: array [line_t] of value_t;
  chan: array [line_t] of channel_t;
  change_queue: array [queue_slot_t] of line_t;
  change_count: queue_count_t;
  pointer: 0..1;
  reset_state: enum { Run, Stopping, Draining };
  failures_left: failures_t;
  erases_left: erases_t;
  writes_left: writes_t;
  reads_left: reads_t;
  resets_left: resets_t;
  changes_left: changes_t;
  committed: array [data_t] of value_t;
  latest: array [data_t] of value_t;

-- Stripe arithmetic

function line_of(d0: value_t; d1: value_t; l: line_t): value_t;
begin
  switch l
  case 0: return d0;
  case 1: return d1;
  case LINE_P: return (d0 + d1) % 3;
  else return (d0 + 2 * d1) % 3;
  endswitch;
end;

function coefficient(d: data_t): value_t;
begin
  return d + 1;
end;

-- Solve a lost line from the lines a gather holds. Two lines of the stripe fix the other two,
-- so a gather of two lines always solves and a gather of more can show a torn stripe.
function solve(g: gather_t; l: line_t): value_t;
var found: boolean; result: value_t;
begin
  found := false;
  for d0: value_t do
    for d1: value_t do
      if !found & forall k: line_t do g.want[k] = Have -> g.data[k] = line_of(d0, d1, k) endforall then
        found := true;
        result := line_of(d0, d1, l);
      endif;
    endfor;
  endfor;
  assert found "gathered lines belong to two states of the stripe";
  return result;
end;

function old_value(g: gather_t; l: line_t): value_t;
begin
  if g.want[l] = Have then
    return g.data[l];
  endif;
  return solve(g, l);
end;

-- Channel states

function may_fail(c: line_t): boolean;
begin
  return c = FAIL_CHANNEL_A | c = FAIL_CHANNEL_B;
end;

function valid(l: line_t): boolean;
begin
  return chan[l].state = Healthy | (chan[l].state = Replaced & chan[l].in_pass & pointer = 1);
end;

function usable(l: line_t): boolean;
begin
  return valid(l) & !chan[l].changing & part[l].running;
end;

function unavailable_count(): 0..4;
var n: 0..4;
begin
  n := 0;
  for l: line_t do
    if !valid(l) | chan[l].changing | part[l].corrupt | !part[l].running then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Gathers

procedure clear_gather(var g: gather_t);
begin
  for l: line_t do
    g.want[l] := Unwanted;
    undefine g.data[l];
  endfor;
end;

-- Plan the reads of a gather so that every target line is read or can be solved
procedure plan(var g: gather_t; target: array [line_t] of boolean);
var solve_needed: boolean; known: 0..4;
begin
  solve_needed := false;
  for l: line_t do
    if target[l] & g.want[l] = Unwanted then
      if usable(l) then
        g.want[l] := ToSend;
      else
        solve_needed := true;
      endif;
    endif;
  endfor;
  if solve_needed then
    known := 0;
    for l: line_t do
      if g.want[l] != Unwanted then
        known := known + 1;
      endif;
    endfor;
    for l: line_t do
      if known < 2 & g.want[l] = Unwanted & usable(l) then
        g.want[l] := ToSend;
        known := known + 1;
      endif;
    endfor;
  endif;
end;

function gather_done(g: gather_t): boolean;
begin
  return forall l: line_t do g.want[l] = Unwanted | g.want[l] = Have endforall;
end;

function read_target(d: data_t): array [line_t] of boolean;
var target: array [line_t] of boolean;
begin
  for l: line_t do
    target[l] := (l = d);
  endfor;
  return target;
end;

function entry_target(): array [line_t] of boolean;
var target: array [line_t] of boolean;
begin
  for l: line_t do
    if l < LINE_P then
      target[l] := !isundefined(entry.pend[l]);
    else
      target[l] := valid(l);
    endif;
  endfor;
  return target;
end;

function rebuild_target(): array [line_t] of boolean;
var target: array [line_t] of boolean;
begin
  for l: line_t do
    target[l] := chan[l].state = Replaced & chan[l].in_pass;
  endfor;
  return target;
end;

-- Drop the reads of line l that can no longer be served and plan them again
procedure replan_all(l: line_t; lost_sent: boolean);
begin
  for t: tag_t do
    if reads[t].state = ReadGather then
      if reads[t].gather.want[l] = ToSend | (lost_sent & reads[t].gather.want[l] = Sent) then
        reads[t].gather.want[l] := Unwanted;
      endif;
      plan(reads[t].gather, read_target(reads[t].line));
    endif;
  endfor;
  if entry.state = EntryReading | entry.state = EntryRebuild then
    if entry.gather.want[l] = ToSend | (lost_sent & entry.gather.want[l] = Sent) then
      entry.gather.want[l] := Unwanted;
    endif;
    if entry.state = EntryReading then
      plan(entry.gather, entry_target());
    else
      plan(entry.gather, rebuild_target());
    endif;
  endif;
end;

-- Entry

procedure clear_entry();
begin
  entry.state := EntryIdle;
  for d: data_t do
    undefine entry.pend[d];
  endfor;
  clear_gather(entry.gather);
  for l: line_t do
    undefine entry.out[l];
    undefine entry.outv[l];
  endfor;
  undefine entry.rebuilding;
  undefine entry.loading;
end;

function reads_gathering(): boolean;
begin
  return exists t: tag_t do
    reads[t].state = ReadGather
    & (HAND_OVER_WAITS_FOR_READ_DATA | exists l: line_t do reads[t].gather.want[l] = ToSend endexists)
  endexists;
end;

function may_hand_over(): boolean;
begin
  return !HAND_OVER_WAITS_FOR_READS | !reads_gathering();
end;

-- Form the hand-over from the pending lines and the old values gathered
procedure close_entry();
var delta_p: value_t; delta_q: value_t; delta: value_t; direct: boolean;
begin
  direct := forall d: data_t do !isundefined(entry.pend[d]) endforall;
  delta_p := 0;
  delta_q := 0;
  for d: data_t do
    if !isundefined(entry.pend[d]) then
      entry.outv[d] := entry.pend[d];
      entry.out[d] := valid(d) ? ToLoad : NoWrite;
      if !direct then
        delta := (entry.pend[d] + 3 - old_value(entry.gather, d)) % 3;
        delta_p := (delta_p + delta) % 3;
        delta_q := (delta_q + coefficient(d) * delta) % 3;
      endif;
    else
      entry.out[d] := NoWrite;
    endif;
  endfor;
  for l := LINE_P to LINE_Q do
    if valid(l) then
      entry.out[l] := ToLoad;
      if direct then
        entry.outv[l] := line_of(entry.pend[0], entry.pend[1], l);
      elsif l = LINE_P then
        entry.outv[l] := (old_value(entry.gather, l) + delta_p) % 3;
      else
        entry.outv[l] := (old_value(entry.gather, l) + delta_q) % 3;
      endif;
    else
      entry.out[l] := NoWrite;
    endif;
  endfor;
  clear_gather(entry.gather);
  entry.rebuilding := false;
  entry.loading := false;
  entry.state := EntryHandOver;
end;

-- Partitions

procedure push(l: line_t; r: request_t);
begin
  assert part[l].count < FIFO_DEPTH "write FIFO overflow";
  part[l].fifo[part[l].count] := r;
  part[l].count := part[l].count + 1;
end;

procedure pop(l: line_t);
begin
  for s: slot_t do
    if s + 1 < part[l].count then
      part[l].fifo[s] := part[l].fifo[s + 1];
    endif;
  endfor;
  part[l].count := part[l].count - 1;
  undefine part[l].fifo[part[l].count];
end;

procedure clear_partition(l: line_t);
begin
  part[l].count := 0;
  undefine part[l].fifo;
end;

-- Forget the contents of an erased channel once no read in its FIFO needs them
procedure forget_erased(l: line_t);
begin
  if chan[l].state = Erased & forall s: slot_t do s < part[l].count -> part[l].fifo[s].write endforall then
    undefine dram[l];
  endif;
end;

function committed_write_queued(l: line_t): boolean;
begin
  return exists s: slot_t do s < part[l].count & part[l].fifo[s].write & part[l].fifo[s].committed endexists;
end;

-- Release every write received since the last commit
procedure commit_partition(l: line_t);
var found: boolean;
begin
  found := false;
  for s: slot_t do
    if s < part[l].count & part[l].fifo[s].write & !part[l].fifo[s].committed then
      part[l].fifo[s].committed := true;
      found := true;
    endif;
  endfor;
  if !found then
    error "commit reached a partition that holds no uncommitted write";
  endif;
end;

-- Commit a loaded hand-over in one step to every partition involved
procedure commit_hand_over();
begin
  -- Leave out a channel erased since its line was loaded under the earlier plan
  for l: line_t do
    if entry.out[l] = Loaded & COMMIT_ALL & (LOAD_FIXED_AT_START | chan[l].state != Erased) then
      commit_partition(l);
    endif;
  endfor;
  if entry.rebuilding then
    pointer := 1;
  else
    for d: data_t do
      if !isundefined(entry.pend[d]) then
        committed[d] := entry.pend[d];
      endif;
    endfor;
  endif;
  clear_entry();
end;

-- Channel events

procedure remove_change_request(c: line_t);
var found: boolean;
begin
  found := false;
  for q: queue_slot_t do
    if q < change_count then
      if change_queue[q] = c then
        found := true;
      endif;
      if found & q + 1 < change_count then
        change_queue[q] := change_queue[q + 1];
      endif;
    endif;
  endfor;
  if found then
    change_count := change_count - 1;
    undefine change_queue[change_count];
  endif;
  chan[c].requested := false;
end;

procedure mark_erased(c: line_t);
begin
  chan[c].state := Erased;
  chan[c].in_pass := false;
  undefine chan[c].dimm;
end;

-- Grade change order

function first_healthy_request(c: line_t): boolean;
var seen: boolean; first: boolean;
begin
  seen := false;
  first := false;
  for q: queue_slot_t do
    if q < change_count & !seen & chan[change_queue[q]].state = Healthy then
      seen := true;
      first := change_queue[q] = c;
    endif;
  endfor;
  return first;
end;

function may_start_change(c: line_t): boolean;
begin
  if !UNAVAILABLE_CHANGE_ANY_TIME then
    return change_queue[0] = c
           & forall k: line_t do k != c -> (valid(k) & !chan[k].changing) endforall;
  endif;
  if chan[c].state != Healthy then
    return true;
  endif;
  return first_healthy_request(c)
         & forall k: line_t do k != c -> (chan[k].state = Healthy & !chan[k].changing) endforall;
end;

-- Start state

startstate "power-on"
begin
  for t: tag_t do
    reads[t].state := ReadIdle;
    undefine reads[t].line;
    undefine reads[t].expect;
    undefine reads[t].answer;
    undefine reads[t].rebuilt;
    clear_gather(reads[t].gather);
  endfor;
  clear_entry();
  for l: line_t do
    clear_partition(l);
    part[l].running := true;
    part[l].corrupt := false;
    dram[l] := 0;
    chan[l].state := Healthy;
    chan[l].in_pass := false;
    chan[l].changing := false;
    chan[l].requested := false;
    chan[l].grade := 0;
    undefine chan[l].dimm;
  endfor;
  undefine change_queue;
  change_count := 0;
  pointer := 0;
  reset_state := Run;
  failures_left := FAILURES;
  erases_left := ERASES;
  writes_left := WRITES;
  reads_left := READS;
  resets_left := RESETS;
  changes_left := HEALTHY_CHANGES;
  for d: data_t do
    committed[d] := 0;
    latest[d] := 0;
  endfor;
end;

-- Fabric requests

-- Write the next value of the line, so that every write differs from the one before
ruleset d: data_t do
  rule "fabric write"
    reset_state = Run & writes_left > 0
    & (entry.state = EntryIdle | entry.state = EntryOpen | entry.state = EntryReading)
  ==>
  var v: value_t;
  begin
    writes_left := writes_left - 1;
    v := (latest[d] + 1) % 3;
    if entry.state = EntryIdle then
      entry.state := EntryOpen;
    endif;
    entry.pend[d] := v;
    latest[d] := v;
    if entry.state = EntryReading then
      plan(entry.gather, entry_target());
    endif;
  end;
endruleset;

ruleset t: tag_t; d: data_t do
  rule "fabric read"
    reset_state = Run & reads[t].state = ReadIdle & reads_left > 0
  ==>
  begin
    reads_left := reads_left - 1;
    reads[t].line := d;
    reads[t].expect := latest[d];
    if entry.state != EntryIdle & entry.state != EntryRebuild & !isundefined(entry.pend[d]) then
      reads[t].state := ReadAnswer;
      reads[t].answer := entry.pend[d];
      reads[t].rebuilt := false;
    else
      reads[t].state := ReadGather;
      plan(reads[t].gather, read_target(d));
    endif;
  end;
endruleset;

ruleset t: tag_t do
  rule "fabric takes response"
    reads[t].state = ReadAnswer
  ==>
  begin
    assert reads[t].answer = reads[t].expect "read returned a value other than the latest write";
    reads[t].state := ReadIdle;
    undefine reads[t].line;
    undefine reads[t].expect;
    undefine reads[t].answer;
    undefine reads[t].rebuilt;
  end;
endruleset;

-- Read requests to the partitions

ruleset t: tag_t; l: line_t do
  rule "send read"
    reset_state = Run & reads[t].state = ReadGather & reads[t].gather.want[l] = ToSend
    & part[l].count < FIFO_DEPTH
    & (!DEGRADED_READS_WAIT_FOR_HAND_OVER | l = reads[t].line | entry.state != EntryHandOver)
  ==>
  var r: request_t;
  begin
    assert usable(l) "read sent to an unavailable channel";
    r.write := false;
    undefine r.committed;
    undefine r.value;
    r.id := t;
    push(l, r);
    reads[t].gather.want[l] := Sent;
  end;
endruleset;

ruleset l: line_t do
  rule "entry sends read"
    reset_state = Run & (entry.state = EntryReading | entry.state = EntryRebuild)
    & entry.gather.want[l] = ToSend & part[l].count < FIFO_DEPTH
  ==>
  var r: request_t;
  begin
    assert usable(l) "read sent to an unavailable channel";
    r.write := false;
    undefine r.committed;
    undefine r.value;
    r.id := ENTRY_ID;
    push(l, r);
    entry.gather.want[l] := Sent;
  end;
endruleset;

ruleset t: tag_t do
  rule "read completes"
    reset_state = Run & reads[t].state = ReadGather & gather_done(reads[t].gather)
  ==>
  begin
    reads[t].rebuilt := reads[t].gather.want[reads[t].line] != Have;
    reads[t].answer := old_value(reads[t].gather, reads[t].line);
    clear_gather(reads[t].gather);
    reads[t].state := ReadAnswer;
  end;
endruleset;

-- Read data from a partition

-- Take a read line at the top, which discards it during a fabric reset
procedure read_data(l: line_t; id: id_t; good: boolean; value: value_t);
begin
  if reset_state = Run then
    if id = ENTRY_ID then
      if !((entry.state = EntryReading | entry.state = EntryRebuild) & entry.gather.want[l] = Sent) then
        error "read data that the stripe entry does not expect";
      endif;
      if good then
        entry.gather.want[l] := Have;
        entry.gather.data[l] := value;
      else
        entry.gather.want[l] := Unwanted;
      endif;
    else
      if !(reads[id].state = ReadGather & reads[id].gather.want[l] = Sent) then
        error "read data that no fabric read expects";
      endif;
      if good then
        reads[id].gather.want[l] := Have;
        reads[id].gather.data[l] := value;
      else
        reads[id].gather.want[l] := Unwanted;
      endif;
    endif;
    -- Mark the channel erased on an uncorrectable line and serve the read from the others
    if !good then
      if chan[l].state != Erased then
        mark_erased(l);
        remove_change_request(l);
      endif;
      replan_all(l, false);
    endif;
  endif;
end;

-- Stripe entry

rule "window ends"
  reset_state = Run & entry.state = EntryOpen
  & (may_hand_over() | exists d: data_t do isundefined(entry.pend[d]) endexists)
==>
begin
  if forall d: data_t do !isundefined(entry.pend[d]) endforall then
    close_entry();
  else
    entry.state := EntryReading;
    plan(entry.gather, entry_target());
  endif;
end;

rule "old values complete"
  reset_state = Run & entry.state = EntryReading & gather_done(entry.gather) & may_hand_over()
==>
begin
  close_entry();
end;

-- Leave out a channel erased before loading starts, and under the earlier plan one erased during it
function load_drops(l: line_t): boolean;
begin
  return chan[l].state = Erased & (!entry.loading | !LOAD_FIXED_AT_START);
end;

-- The design sends a line in two halves. The model loads it in one step, which is exact because a line
-- whose loading has started is always finished, or cleared by a channel reset.
ruleset l: line_t do
  rule "load write"
    (reset_state = Run | reset_state = Stopping)
    & entry.state = EntryHandOver & entry.out[l] = ToLoad
    & (load_drops(l) | (part[l].running & part[l].count < FIFO_DEPTH & !chan[l].changing
                        & (chan[l].state != Replaced | chan[l].grade = chan[l].dimm)))
  ==>
  var r: request_t;
  begin
    if load_drops(l) then
      entry.out[l] := NoWrite;
    else
      r.write := true;
      r.committed := !COMMIT_ALL;
      r.value := entry.outv[l];
      undefine r.id;
      push(l, r);
      entry.out[l] := Loaded;
      entry.loading := true;
    endif;
    -- Apply each line on its own under the earlier plan, which had no common commit
    if !COMMIT_ALL & l < LINE_P & !entry.rebuilding then
      committed[l] := entry.pend[l];
    endif;
  end;
endruleset;

rule "commit hand-over"
  reset_state = Run & entry.state = EntryHandOver
  & forall l: line_t do entry.out[l] != ToLoad endforall
==>
begin
  commit_hand_over();
end;

-- Rebuild sequencer

rule "rebuild starts"
  reset_state = Run & entry.state = EntryIdle & pointer = 0
  & exists l: line_t do chan[l].state = Replaced endexists
==>
begin
  for l: line_t do
    if chan[l].state = Replaced then
      chan[l].in_pass := true;
    endif;
  endfor;
  entry.state := EntryRebuild;
  plan(entry.gather, rebuild_target());
end;

rule "rebuild lines solved"
  reset_state = Run & entry.state = EntryRebuild & gather_done(entry.gather)
==>
begin
  for l: line_t do
    if chan[l].state = Replaced & chan[l].in_pass then
      entry.out[l] := ToLoad;
      entry.outv[l] := old_value(entry.gather, l);
    else
      entry.out[l] := NoWrite;
    endif;
  endfor;
  clear_gather(entry.gather);
  entry.rebuilding := true;
  entry.loading := false;
  entry.state := EntryHandOver;
end;

rule "rebuild pass ends"
  pointer = 1 & reset_state = Run
==>
begin
  for l: line_t do
    if chan[l].state = Replaced & chan[l].in_pass then
      chan[l].state := Healthy;
      chan[l].in_pass := false;
      undefine chan[l].dimm;
    endif;
  endfor;
  pointer := 0;
end;

-- Partitions serve their FIFO heads

ruleset l: line_t do
  rule "partition reads DRAM"
    part[l].running & part[l].count > 0 & !part[l].fifo[0].write
  ==>
  var id: id_t;
  begin
    id := part[l].fifo[0].id;
    pop(l);
    if part[l].corrupt then
      read_data(l, id, false, 0);
    else
      read_data(l, id, true, dram[l]);
    endif;
    forget_erased(l);
  end;

  rule "uncorrectable line"
    part[l].running & part[l].count > 0 & !part[l].fifo[0].write
    & !part[l].corrupt & failures_left > 0 & may_fail(l) & unavailable_count() < 2
  ==>
  var id: id_t;
  begin
    failures_left := failures_left - 1;
    part[l].corrupt := true;
    undefine dram[l];
    id := part[l].fifo[0].id;
    pop(l);
    read_data(l, id, false, 0);
  end;

  rule "partition writes DRAM"
    part[l].running & part[l].count > 0 & part[l].fifo[0].write & part[l].fifo[0].committed
  ==>
  begin
    if !part[l].corrupt then
      dram[l] := part[l].fifo[0].value;
    endif;
    pop(l);
    forget_erased(l);
  end;
endruleset;

-- Channel reset, replacement and grade change

ruleset c: line_t do
  rule "channel reset"
    part[c].running & failures_left > 0 & may_fail(c)
    & (unavailable_count() < 2 | !valid(c) | chan[c].changing | part[c].corrupt)
  ==>
  begin
    failures_left := failures_left - 1;
    part[c].running := false;
    part[c].corrupt := false;
    clear_partition(c);
    undefine dram[c];
    mark_erased(c);
    chan[c].changing := false;
    chan[c].grade := 0;
    remove_change_request(c);
    if entry.state = EntryHandOver & entry.out[c] != NoWrite then
      entry.out[c] := NoWrite;
    endif;
    replan_all(c, true);
  end;

  -- Erase by a map write. The partition keeps running and serves the requests it holds.
  rule "map write erased"
    reset_state = Run & chan[c].state != Erased & erases_left > 0 & may_fail(c)
    & (unavailable_count() < 2 | !valid(c) | chan[c].changing)
  ==>
  begin
    erases_left := erases_left - 1;
    mark_erased(c);
    remove_change_request(c);
    replan_all(c, false);
    forget_erased(c);
  end;

  rule "channel reset ends"
    !part[c].running
  ==>
  begin
    part[c].running := true;
  end;

  ruleset g: grade_t do
    rule "map write replaced"
      chan[c].state = Erased & part[c].running & reset_state = Run
      & part[c].count = 0
    ==>
    begin
      chan[c].state := Replaced;
      chan[c].in_pass := false;
      chan[c].dimm := g;
      part[c].corrupt := false;
      undefine dram[c];
    end;
  endruleset;

  rule "grade change request"
    reset_state = Run & !chan[c].requested & part[c].running
    & ((chan[c].state = Healthy & changes_left > 0 & c = CHANGE_CHANNEL)
       | (chan[c].state = Replaced & chan[c].grade != chan[c].dimm & !chan[c].changing))
  ==>
  begin
    if chan[c].state = Healthy then
      changes_left := changes_left - 1;
    endif;
    chan[c].requested := true;
    change_queue[change_count] := c;
    change_count := change_count + 1;
  end;

  rule "grade change starts"
    chan[c].requested & !chan[c].changing & part[c].running & may_start_change(c)
  ==>
  begin
    remove_change_request(c);
    chan[c].changing := true;
    replan_all(c, false);
  end;

  rule "grade change done"
    chan[c].changing & part[c].running & part[c].count = 0
  ==>
  begin
    chan[c].grade := 1 - chan[c].grade;
    chan[c].changing := false;
  end;
endruleset;

-- Fabric reset

procedure end_fabric_reset();
begin
  for l: line_t do
    clear_partition(l);
  endfor;
  clear_entry();
  for d: data_t do
    latest[d] := committed[d];
  endfor;
  -- Lose the channel state table under the earlier plan
  if !RESET_KEEPS_TABLE then
    for l: line_t do
      if chan[l].state != Healthy then
        chan[l].state := Healthy;
        chan[l].in_pass := false;
        undefine chan[l].dimm;
        remove_change_request(l);
      endif;
    endfor;
    pointer := 0;
  endif;
  reset_state := Run;
end;

rule "fabric reset"
  reset_state = Run & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for t: tag_t do
    reads[t].state := ReadIdle;
    undefine reads[t].line;
    undefine reads[t].expect;
    undefine reads[t].answer;
    undefine reads[t].rebuilt;
    clear_gather(reads[t].gather);
  endfor;
  if !RESET_DRAINS then
    end_fabric_reset();
  elsif entry.state = EntryHandOver then
    reset_state := Stopping;
  else
    clear_entry();
    reset_state := Draining;
  endif;
end;

rule "reset commits hand-over"
  reset_state = Stopping & forall l: line_t do entry.out[l] != ToLoad endforall
==>
begin
  commit_hand_over();
  reset_state := Draining;
end;

rule "reset drops hand-over"
  reset_state = Stopping
==>
begin
  clear_entry();
  reset_state := Draining;
end;

rule "reset ends"
  reset_state = Draining
  & forall l: line_t do part[l].running -> !committed_write_queued(l) endforall
==>
begin
  end_fabric_reset();
end;

-- Properties

function settled_value(l: line_t): value_t;
begin
  return line_of(committed[0], committed[1], l);
end;

invariant "every valid line outside the write FIFOs holds the committed stripe"
  forall l: line_t do
    (valid(l) & part[l].running & !part[l].corrupt & !committed_write_queued(l))
    -> dram[l] = settled_value(l)
  endforall;

-- Leave out a third loss, which the specification answers with an error status
assume "at most two channels unavailable"
  unavailable_count() <= 2;

invariant "no uncommitted write outside a hand-over"
  (entry.state != EntryHandOver & reset_state != Draining)
  -> forall l: line_t do forall s: slot_t do
       (s < part[l].count & part[l].fifo[s].write) -> part[l].fifo[s].committed
     endforall endforall;

-- Keep a settled state from counting as a deadlock
rule "settled"
  reset_state = Run & entry.state = EntryIdle & pointer = 0 & change_count = 0
  & forall t: tag_t do reads[t].state = ReadIdle endforall
  & forall l: line_t do
      part[l].running & part[l].count = 0 & !chan[l].changing & chan[l].state != Replaced
    endforall
==>
begin
end;
