-- Write engine pipeline

-- Two stripes of two data lines, P and Q over four channels, with values in GF(3).
-- Line l of stripe s lies on channel (l + 2 s) mod 4. One rule is one fabric clock cycle.
const
  ENTRIES: 2;
  LINES: 3;
  WINDOW: 2;
  DEPTH: 2;
  BURST: 3;

  -- Rule switches. True is the rule that the model found necessary; false is the plan as written.
  SAME_CYCLE_FORWARD: true;
  CLOSE_WAITS_FOR_DELTA: true;
  ONE_HAND_OVER: true;

  LINE_P: 2;
  LINE_Q: 3;

type
  value_t: 0..2;
  stripe_t: 0..1;
  data_t: 0..1;
  line_t: 0..3;
  chan_t: 0..3;
  entry_id_t: 0..ENTRIES-1;
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  window_t: 0..WINDOW;
  burst_t: 0..BURST;

  ask_t: enum { NotAsked, Want, Issued, Returned };
  out_t: enum { NoWrite, ToLoad, Loaded };

  entry_t: record
    state: enum { Free, Open, Reading, Closed };
    stripe: stripe_t;
    window: window_t;
    pend: array [data_t] of value_t;
    ask: array [line_t] of ask_t;
    old: array [line_t] of value_t;
    partial_p: value_t;
    partial_q: value_t;
    delta_valid: boolean;
    delta_p: value_t;
    delta_q: value_t;
    out: array [line_t] of out_t;
    outv: array [line_t] of value_t;
  end;

  request_t: record
    write: boolean;
    committed: boolean;
    stripe: stripe_t;
    line: line_t;
    value: value_t;
  end;

  fifo_t: record
    count: count_t;
    slot: array [slot_t] of request_t;
  end;

  fabric_t: record
    valid: boolean;
    stripe: stripe_t;
    line: data_t;
    value: value_t;
  end;

var
  entry: array [entry_id_t] of entry_t;
  fifo: array [chan_t] of fifo_t;
  dram: array [chan_t] of array [stripe_t] of value_t;
  req: fabric_t;
  loader: entry_id_t;
  loading: boolean;
  burst_left: burst_t;
  committed: array [stripe_t] of array [data_t] of value_t;
  latest: array [stripe_t] of array [data_t] of value_t;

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

function channel(s: stripe_t; l: line_t): chan_t;
begin
  return (l + 2 * s) % 4;
end;

function sub(a: value_t; b: value_t): value_t;
begin
  return (a + 3 - b) % 3;
end;

-- Tables

function pending_lines(): 0..ENTRIES * 2;
var n: 0..ENTRIES * 2;
begin
  n := 0;
  for e: entry_id_t do
    if entry[e].state != Free then
      for d: data_t do
        if !isundefined(entry[e].pend[d]) then
          n := n + 1;
        endif;
      endfor;
    endif;
  endfor;
  return n;
end;

procedure free_entry(e: entry_id_t);
begin
  entry[e].state := Free;
  undefine entry[e].stripe;
  undefine entry[e].window;
  undefine entry[e].pend;
  undefine entry[e].old;
  for l: line_t do
    entry[e].ask[l] := NotAsked;
  endfor;
  undefine entry[e].partial_p;
  undefine entry[e].partial_q;
  entry[e].delta_valid := false;
  undefine entry[e].delta_p;
  undefine entry[e].delta_q;
  undefine entry[e].out;
  undefine entry[e].outv;
end;

procedure push(c: chan_t; r: request_t);
begin
  assert fifo[c].count < DEPTH "channel FIFO overflow";
  fifo[c].slot[fifo[c].count] := r;
  fifo[c].count := fifo[c].count + 1;
end;

procedure remove(c: chan_t; k: slot_t);
begin
  for s: slot_t do
    if s >= k & s + 1 < fifo[c].count then
      fifo[c].slot[s] := fifo[c].slot[s + 1];
    endif;
  endfor;
  fifo[c].count := fifo[c].count - 1;
  undefine fifo[c].slot[fifo[c].count];
end;

-- A partition issues a request unless an earlier write to its address, or for a write an
-- earlier read of its address, is still queued. An uncommitted write never issues.
function issuable(c: chan_t; k: slot_t): boolean;
begin
  if k >= fifo[c].count then
    return false;
  endif;
  if fifo[c].slot[k].write & !fifo[c].slot[k].committed then
    return false;
  endif;
  return !exists j: slot_t do
    j < k & fifo[c].slot[j].stripe = fifo[c].slot[k].stripe
    & (fifo[c].slot[j].write | fifo[c].slot[k].write)
  endexists;
end;

function first_issuable(c: chan_t): 0..DEPTH;
var k: 0..DEPTH;
begin
  k := DEPTH;
  for s: slot_t do
    if k = DEPTH & issuable(c, s) then
      k := s;
    endif;
  endfor;
  return k;
end;

function idle(): boolean;
begin
  return !req.valid
         & forall e: entry_id_t do entry[e].state = Free endforall
         & forall c: chan_t do fifo[c].count = 0 endforall;
end;

-- Start state

startstate "reset"
begin
  for e: entry_id_t do
    free_entry(e);
  endfor;
  for c: chan_t do
    fifo[c].count := 0;
    undefine fifo[c].slot;
    for s: stripe_t do
      dram[c][s] := 0;
    endfor;
  endfor;
  req.valid := false;
  undefine req.stripe;
  undefine req.line;
  undefine req.value;
  undefine loader;
  loading := false;
  burst_left := BURST;
  for s: stripe_t do
    for d: data_t do
      committed[s][d] := 0;
      latest[s][d] := 0;
    endfor;
  endfor;
end;

-- One clock cycle

ruleset present: boolean; ps: stripe_t; pl: data_t; serve: 0..4 do
  rule "cycle"
    (present -> (!req.valid & burst_left > 0))
    & (!present -> (ps = 0 & pl = 0))
  ==>
  var
    cur: array [entry_id_t] of entry_t;
    cur_req: fabric_t;
    k: 0..DEPTH;
    r: request_t;
    hit: boolean;
    target: entry_id_t;
    closing: array [entry_id_t] of boolean;
    accepted: boolean;
    contribution_p: array [entry_id_t] of value_t;
    contribution_q: array [entry_id_t] of value_t;
    contributes: array [entry_id_t] of boolean;
    delta: value_t;
    previous: value_t;
    old_known: boolean;
    returned_entry: entry_id_t;
    returned_line: line_t;
    returned: boolean;
    all_in: boolean;
    direct: boolean;
    sent: boolean;
  begin
    cur := entry;
    cur_req := req;
    returned := false;
    for e: entry_id_t do
      contributes[e] := false;
      contribution_p[e] := 0;
      contribution_q[e] := 0;
      closing[e] := false;
    endfor;

    -- Serve one partition request
    if serve < 4 then
      k := first_issuable(serve);
      if k < DEPTH then
        r := fifo[serve].slot[k];
        remove(serve, k);
        if r.write then
          dram[serve][r.stripe] := r.value;
        else
          hit := false;
          for e: entry_id_t do
            if cur[e].state = Reading & cur[e].stripe = r.stripe then
              hit := true;
              returned_entry := e;
            endif;
          endfor;
          if !hit | cur[returned_entry].ask[r.line] != Issued then
            error "read data that no stripe entry expects";
          endif;
          returned := true;
          returned_line := r.line;
          entry[returned_entry].ask[r.line] := Returned;
          entry[returned_entry].old[r.line] := dram[serve][r.stripe];
        endif;
      endif;
    endif;

    -- Add last cycle's deltas into the partials
    for e: entry_id_t do
      if cur[e].delta_valid then
        entry[e].partial_p := (cur[e].partial_p + cur[e].delta_p) % 3;
        entry[e].partial_q := (cur[e].partial_q + cur[e].delta_q) % 3;
        entry[e].delta_valid := false;
        undefine entry[e].delta_p;
        undefine entry[e].delta_q;
      endif;
    endfor;

    -- Decide which reading entries close this cycle
    for e: entry_id_t do
      if cur[e].state = Reading
         & forall l: line_t do cur[e].ask[l] = NotAsked | cur[e].ask[l] = Returned endforall
         & (!CLOSE_WAITS_FOR_DELTA | (!cur[e].delta_valid & !(returned & returned_entry = e))) then
        closing[e] := true;
      endif;
    endfor;

    -- Accept the fabric request
    accepted := false;
    if cur_req.valid & !(loading & exists l: line_t do cur[loader].out[l] = ToLoad endexists) then
      hit := false;
      for e: entry_id_t do
        if cur[e].state != Free & cur[e].stripe = cur_req.stripe then
          hit := true;
          target := e;
        endif;
      endfor;
      if hit then
        if (cur[target].state = Open | cur[target].state = Reading)
           & !(CLOSE_WAITS_FOR_DELTA & closing[target])
           & (!isundefined(cur[target].pend[cur_req.line]) | pending_lines() < LINES) then
          accepted := true;
        endif;
      else
        if exists e: entry_id_t do cur[e].state = Free endexists & pending_lines() < LINES then
          for e: entry_id_t do
            if cur[e].state = Free then
              target := e;
            endif;
          endfor;
          accepted := true;
          entry[target].state := Open;
          entry[target].stripe := cur_req.stripe;
          entry[target].window := WINDOW;
          entry[target].partial_p := 0;
          entry[target].partial_q := 0;
        endif;
      endif;
    endif;

    -- Fold the accepted write
    if accepted then
      undefine previous;
      if !isundefined(cur[target].pend[cur_req.line]) then
        previous := cur[target].pend[cur_req.line];
      endif;
      old_known := cur[target].ask[cur_req.line] = Returned;
      if old_known then
        if isundefined(previous) then
          previous := entry[target].old[cur_req.line];
        endif;
        delta := sub(cur_req.value, previous);
        contributes[target] := true;
        contribution_p[target] := (contribution_p[target] + delta) % 3;
        contribution_q[target] := (contribution_q[target] + (cur_req.line + 1) * delta) % 3;
      endif;
      entry[target].pend[cur_req.line] := cur_req.value;
      if cur[target].state = Reading & cur[target].ask[cur_req.line] = NotAsked then
        entry[target].ask[cur_req.line] := Want;
      endif;
      latest[cur_req.stripe][cur_req.line] := cur_req.value;
      req.valid := false;
      undefine req.stripe;
      undefine req.line;
      undefine req.value;
    endif;

    -- Fold the returned old value
    if returned then
      if returned_line >= LINE_P then
        delta := entry[returned_entry].old[returned_line];
        contributes[returned_entry] := true;
        if returned_line = LINE_P then
          contribution_p[returned_entry] := (contribution_p[returned_entry] + delta) % 3;
        else
          contribution_q[returned_entry] := (contribution_q[returned_entry] + delta) % 3;
        endif;
      else
        -- Take the data being written in the same cycle, which the write's own fold left out
        if SAME_CYCLE_FORWARD then
          previous := entry[returned_entry].pend[returned_line];
        else
          previous := cur[returned_entry].pend[returned_line];
        endif;
        delta := sub(previous, entry[returned_entry].old[returned_line]);
        contributes[returned_entry] := true;
        contribution_p[returned_entry] := (contribution_p[returned_entry] + delta) % 3;
        contribution_q[returned_entry] := (contribution_q[returned_entry] + (returned_line + 1) * delta) % 3;
      endif;
    endif;

    -- Register this cycle's deltas for the partials
    for e: entry_id_t do
      if contributes[e] then
        entry[e].delta_valid := true;
        entry[e].delta_p := contribution_p[e];
        entry[e].delta_q := contribution_q[e];
      endif;
    endfor;

    -- Count down open windows
    for e: entry_id_t do
      if cur[e].state = Open then
        if cur[e].window > 0 then
          entry[e].window := cur[e].window - 1;
        else
          undefine entry[e].window;
          if SAME_CYCLE_FORWARD then
            direct := forall d: data_t do !isundefined(entry[e].pend[d]) endforall;
          else
            direct := forall d: data_t do !isundefined(cur[e].pend[d]) endforall;
          endif;
          if direct then
            for l: line_t do
              entry[e].out[l] := ToLoad;
              if SAME_CYCLE_FORWARD then
                entry[e].outv[l] := line_of(entry[e].pend[0], entry[e].pend[1], l);
              else
                entry[e].outv[l] := line_of(cur[e].pend[0], cur[e].pend[1], l);
              endif;
            endfor;
            entry[e].state := Closed;
          else
            entry[e].state := Reading;
            for l: line_t do
              if l >= LINE_P then
                entry[e].ask[l] := Want;
              elsif SAME_CYCLE_FORWARD then
                entry[e].ask[l] := isundefined(entry[e].pend[l]) ? NotAsked : Want;
              else
                entry[e].ask[l] := isundefined(cur[e].pend[l]) ? NotAsked : Want;
              endif;
            endfor;
          endif;
        endif;
      endif;
    endfor;

    -- Close entries whose new parity exists
    for e: entry_id_t do
      if closing[e] then
        all_in := true;
        for l: line_t do
          if l < LINE_P then
            if isundefined(entry[e].pend[l]) then
              entry[e].out[l] := NoWrite;
            else
              entry[e].out[l] := ToLoad;
              entry[e].outv[l] := entry[e].pend[l];
            endif;
          else
            entry[e].out[l] := ToLoad;
          endif;
        endfor;
        entry[e].outv[LINE_P] := cur[e].partial_p;
        entry[e].outv[LINE_Q] := cur[e].partial_q;
        entry[e].state := Closed;
      endif;
    endfor;

    -- Load one line of the hand-over, or commit it
    for e: entry_id_t do
      if cur[e].state = Closed & (!ONE_HAND_OVER | !loading | loader = e) then
        if !ONE_HAND_OVER | !loading then
          loading := true;
          loader := e;
        endif;
        all_in := forall l: line_t do cur[e].out[l] != ToLoad endforall;
        if all_in then
          -- Release every write since the last commit, which must all be this entry's
          for l: line_t do
            if cur[e].out[l] = Loaded then
              for s: slot_t do
                if s < fifo[channel(cur[e].stripe, l)].count then
                  if fifo[channel(cur[e].stripe, l)].slot[s].write
                     & !fifo[channel(cur[e].stripe, l)].slot[s].committed then
                    assert fifo[channel(cur[e].stripe, l)].slot[s].stripe = cur[e].stripe
                      "commit released a write of another stripe";
                    fifo[channel(cur[e].stripe, l)].slot[s].committed := true;
                  endif;
                endif;
              endfor;
            endif;
          endfor;
          for d: data_t do
            if !isundefined(cur[e].pend[d]) then
              committed[cur[e].stripe][d] := cur[e].pend[d];
            endif;
          endfor;
          assert cur[e].outv[LINE_P] = line_of(committed[cur[e].stripe][0], committed[cur[e].stripe][1], LINE_P)
            "P written differs from the parity of the data";
          assert cur[e].outv[LINE_Q] = line_of(committed[cur[e].stripe][0], committed[cur[e].stripe][1], LINE_Q)
            "Q written differs from the parity of the data";
          free_entry(e);
          loading := false;
          undefine loader;
        else
          sent := false;
          for l: line_t do
            if !sent & cur[e].out[l] = ToLoad & fifo[channel(cur[e].stripe, l)].count < DEPTH then
              sent := true;
              r.write := true;
              r.committed := false;
              r.stripe := cur[e].stripe;
              r.line := l;
              r.value := cur[e].outv[l];
              push(channel(cur[e].stripe, l), r);
              entry[e].out[l] := Loaded;
            endif;
          endfor;
        endif;
      endif;
    endfor;

    -- Issue old-value reads, one per channel
    for e: entry_id_t do
      for l: line_t do
        if cur[e].state = Reading & entry[e].state = Reading & entry[e].ask[l] = Want
           & fifo[channel(cur[e].stripe, l)].count < DEPTH then
          r.write := false;
          undefine r.committed;
          r.stripe := cur[e].stripe;
          r.line := l;
          undefine r.value;
          push(channel(cur[e].stripe, l), r);
          entry[e].ask[l] := Issued;
        endif;
      endfor;
    endfor;

    -- Present the next fabric request
    if present then
      req.valid := true;
      req.stripe := ps;
      req.line := pl;
      req.value := (latest[ps][pl] + 1) % 3;
      burst_left := burst_left - 1;
    endif;

    -- Start a new burst once the engine is idle
    if !present & burst_left = 0 & idle() then
      burst_left := BURST;
    endif;
  end;
endruleset;

-- Properties

invariant "no two entries for one stripe"
  forall e: entry_id_t do forall f: entry_id_t do
    (e != f & entry[e].state != Free & entry[f].state != Free) -> entry[e].stripe != entry[f].stripe
  endforall endforall;

invariant "every accepted write is pending or committed"
  forall s: stripe_t do forall d: data_t do
    exists e: entry_id_t do
      entry[e].state != Free & entry[e].stripe = s & !isundefined(entry[e].pend[d])
      & entry[e].pend[d] = latest[s][d]
    endexists
    | (latest[s][d] = committed[s][d]
       & !exists e: entry_id_t do
            entry[e].state != Free & entry[e].stripe = s & !isundefined(entry[e].pend[d])
          endexists)
  endforall endforall;

invariant "a settled stripe holds its committed data and parity"
  forall s: stripe_t do
    (forall e: entry_id_t do entry[e].state = Free | entry[e].stripe != s endforall
     & forall c: chan_t do forall k: slot_t do
         k < fifo[c].count -> fifo[c].slot[k].stripe != s
       endforall endforall)
    -> forall l: line_t do dram[channel(s, l)][s] = line_of(committed[s][0], committed[s][1], l) endforall
  endforall;
