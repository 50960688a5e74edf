-- the Makefile rewrites the constants marked variant or fix for its runs

const
  LINE_COUNT: 2; -- variant
  SET_COUNT: 1; -- variant
  WAY_COUNT: 1; -- variant
  REQUEST_QUEUE: 2;

  -- bypass paths and the squash of younger requests, each can be turned off
  BYPASS_INTO_F1: true; -- fix
  BYPASS_INTO_F2: true; -- fix
  BYPASS_INTO_F3: true; -- fix
  SQUASH_YOUNGER_REQUESTS: true; -- fix
  RETRY_TAKES_WRITTEN_ROW: true; -- fix

type
  Line: 0..LINE_COUNT-1;
  SetIndex: 0..SET_COUNT-1;
  WayIndex: 0..WAY_COUNT-1;
  QueueIndex: 0..REQUEST_QUEUE-1;
  QueueCount: 0..REQUEST_QUEUE;

  State: enum {ST_I, ST_S, ST_O, ST_L};
  Way: record
    state: State;
    tag: Line;
  end;
  Row: array [WayIndex] of Way;
  Hits: array [WayIndex] of boolean;

  Kind: enum {
    SNOOP, RESPONSE, RD_SHARED, RD_OWN, CLEAN_EVICT, DIRTY_EVICT,
    BI_ACK, WB_END, HELD_RETRY
  };
  Op: record
    kind: Kind;
    line: Line;
    state: State; -- state named by a response
    data: boolean; -- BI_ACK with data
  end;

  Stage: record
    valid: boolean;
    op: Op;
    view: Row;
    hits: Hits;
  end;

  Entry: enum {NO_ENTRY, PLAIN, KEEP};
  Outcome: enum {DONE, WAITS, HELD};

var
  -- port and pipeline
  macro: array [SetIndex] of Row;
  write_valid: boolean;
  write_set: SetIndex;
  write_row: Row;
  f1: Stage;
  f2: Stage;
  f3: Stage;

  -- row after every decision so far, applied one at a time
  reference: array [SetIndex] of Row;

  -- flop tables, read and written in F3
  tracker: array [Line] of boolean;
  responder: array [Line] of Entry;
  write_back: array [Line] of boolean;
  held_valid: boolean;
  held_op: Op;
  held_way: WayIndex;
  back_inval_open: boolean;

  -- sources
  snoop_waiting: boolean;
  snoop_line: Line;
  requests: array [QueueIndex] of Op;
  request_count: QueueCount;
  requests_issued: QueueCount;
  response_issued: array [Line] of boolean;
  write_back_end_issued: array [Line] of boolean;
  back_inval_ack_issued: boolean;
  held_issued: boolean;

function SetOf(l: Line): SetIndex;
begin
  return l % SET_COUNT;
end;

function RowEqual(x: Row; y: Row): boolean;
begin
  for w: WayIndex do
    if x[w].state != y[w].state then
      return false;
    endif;
    if x[w].state != ST_I & x[w].tag != y[w].tag then
      return false;
    endif;
  end;
  return true;
end;

function Compare(l: Line; r: Row): Hits;
var h: Hits;
begin
  for w: WayIndex do
    h[w] := r[w].state != ST_I & r[w].tag = l;
  end;
  return h;
end;

function HitWay(h: Hits): WayIndex;
begin
  for w: WayIndex do
    if h[w] then
      return w;
    endif;
  end;
  error "no hit";
end;

function AnyHit(h: Hits): boolean;
begin
  return exists w: WayIndex do h[w] endexists;
end;

procedure ClearWay(var r: Row; w: WayIndex);
begin
  r[w].state := ST_I;
  undefine r[w].tag;
end;

function IsRequest(k: Kind): boolean;
begin
  return k = RD_SHARED | k = RD_OWN | k = CLEAN_EVICT | k = DIRTY_EVICT;
end;

function InFlight(k: Kind; l: Line): boolean;
begin
  return (f1.valid & f1.op.kind = k & f1.op.line = l)
       | (f2.valid & f2.op.kind = k & f2.op.line = l)
       | (f3.valid & f3.op.kind = k & f3.op.line = l);
end;

function MakeOp(k: Kind; l: Line): Op;
var o: Op;
begin
  o.kind := k;
  o.line := l;
  undefine o.state;
  undefine o.data;
  return o;
end;

procedure ClearStage(var s: Stage);
begin
  s.valid := false;
  undefine s.op;
  undefine s.view;
  undefine s.hits;
end;

-- decision in F3, shared by the pipeline and the reference; allocated is the
-- way that took a new tag, for the hit patch of the next operation

procedure Decide(o: Op; h: Hits; var r: Row; var outcome: Outcome;
                 var changed: boolean; var allocated: WayIndex; var allocates: boolean);
var w: WayIndex; free: boolean; victim: boolean;
begin
  outcome := DONE;
  changed := false;
  allocates := false;
  undefine allocated;

  switch o.kind
  case SNOOP:
    if AnyHit(h) then
      w := HitWay(h);
      if r[w].state = ST_S | r[w].state = ST_O then
        assert responder[o.line] = NO_ENTRY "second forwarded snoop of a line";
        responder[o.line] := (tracker[o.line] ? KEEP : PLAIN);
      endif;
    endif;

  case RESPONSE:
    assert responder[o.line] != NO_ENTRY "response without a forwarded snoop";
    if AnyHit(h) & responder[o.line] = PLAIN then
      w := HitWay(h);
      if r[w].state != ST_L & r[w].state != o.state then
        changed := true;
        if o.state = ST_I then
          ClearWay(r, w);
        else
          r[w].state := o.state;
        endif;
      endif;
    endif;
    responder[o.line] := NO_ENTRY;

  case RD_SHARED, RD_OWN, CLEAN_EVICT, DIRTY_EVICT:
    if responder[o.line] != NO_ENTRY
       | (AnyHit(h) & r[HitWay(h)].state = ST_L) then
      outcome := WAITS;
    elsif AnyHit(h) then
      w := HitWay(h);
      switch o.kind
      case RD_SHARED:
        tracker[o.line] := true;
      case RD_OWN:
        tracker[o.line] := true;
        changed := r[w].state != ST_O;
        r[w].state := ST_O;
      case CLEAN_EVICT:
        changed := true;
        ClearWay(r, w);
      case DIRTY_EVICT:
        changed := true;
        r[w].state := ST_L;
        write_back[o.line] := true;
      endswitch;
    elsif o.kind = RD_SHARED | o.kind = RD_OWN then
      free := exists v: WayIndex do r[v].state = ST_I endexists;
      victim := exists v: WayIndex do
                  r[v].state != ST_I & r[v].state != ST_L & !tracker[r[v].tag]
                endexists;
      if free then
        for v: WayIndex do
          if !allocates & r[v].state = ST_I then
            allocated := v;
            allocates := true;
          endif;
        end;
        changed := true;
        r[allocated].tag := o.line;
        r[allocated].state := (o.kind = RD_SHARED ? ST_S : ST_O);
        tracker[o.line] := true;
      elsif victim & !back_inval_open then
        for v: WayIndex do
          if !held_valid & r[v].state != ST_I & r[v].state != ST_L & !tracker[r[v].tag] then
            held_valid := true;
            held_way := v;
          endif;
        end;
        held_op := o;
        changed := true;
        r[held_way].state := ST_L;
        back_inval_open := true;
        outcome := HELD;
      else
        outcome := WAITS;
      endif;
    endif;

  case BI_ACK:
    assert back_inval_open & r[held_way].state = ST_L "BI_ACK without a victim";
    back_inval_open := false;
    if o.data then
      write_back[r[held_way].tag] := true;
    else
      changed := true;
      ClearWay(r, held_way);
    endif;

  case WB_END:
    assert write_back[o.line] & AnyHit(h) & r[HitWay(h)].state = ST_L "write-back end without L";
    write_back[o.line] := false;
    changed := true;
    ClearWay(r, HitWay(h));

  case HELD_RETRY:
    assert held_valid "retry without a held request";
    if r[held_way].state = ST_I then
      changed := true;
      allocated := held_way;
      allocates := true;
      r[held_way].tag := o.line;
      r[held_way].state := (held_op.kind = RD_SHARED ? ST_S : ST_O);
      tracker[o.line] := true;
      held_valid := false;
      undefine held_op;
      undefine held_way;
    else
      outcome := WAITS;
    endif;
  endswitch;
end;

startstate "reset"
begin
  for s: SetIndex do
    for w: WayIndex do
      ClearWay(macro[s], w);
      ClearWay(reference[s], w);
    end;
  end;
  write_valid := false;
  undefine write_set;
  undefine write_row;
  ClearStage(f1);
  ClearStage(f2);
  ClearStage(f3);
  for l: Line do
    tracker[l] := false;
    responder[l] := NO_ENTRY;
    write_back[l] := false;
    response_issued[l] := false;
    write_back_end_issued[l] := false;
  end;
  held_valid := false;
  undefine held_op;
  undefine held_way;
  back_inval_open := false;
  snoop_waiting := false;
  undefine snoop_line;
  undefine requests;
  request_count := 0;
  requests_issued := 0;
  back_inval_ack_issued := false;
  held_issued := false;
end;

-- inputs between clock edges

ruleset l: Line do
  rule "host snoop arrives"
    !snoop_waiting & responder[l] = NO_ENTRY & !InFlight(SNOOP, l)
  ==>
  begin
    snoop_waiting := true;
    snoop_line := l;
  end;

  rule "grant arrives"
    tracker[l]
  ==>
  begin
    tracker[l] := false;
  end;
end;

ruleset l: Line; k: Kind do
  rule "model request arrives"
    (k = RD_SHARED | k = RD_OWN | k = CLEAN_EVICT | k = DIRTY_EVICT)
    & request_count < REQUEST_QUEUE
  ==>
  begin
    requests[request_count] := MakeOp(k, l);
    request_count := request_count + 1;
  end;
end;

-- operations that may take the port in F0

function Offer(source: Kind; l: Line; choice: 0..2): boolean;
begin
  switch source
  case SNOOP:
    return snoop_waiting & snoop_line = l & choice = 0;
  case RESPONSE:
    return responder[l] != NO_ENTRY & !response_issued[l];
  case RD_SHARED:
    return !held_valid & requests_issued < request_count
         & requests[requests_issued].line = l & choice = 0;
  case BI_ACK:
    return back_inval_open & !back_inval_ack_issued & l = 0 & choice < 2;
  case WB_END:
    return write_back[l] & !write_back_end_issued[l] & choice = 0;
  case HELD_RETRY:
    return held_valid & !held_issued & held_op.line = l & choice = 0;
  else
    return false;
  endswitch;
end;

function Waiting(): boolean;
begin
  return snoop_waiting
       | (exists l: Line do responder[l] != NO_ENTRY & !response_issued[l] endexists)
       | (!held_valid & requests_issued < request_count)
       | (back_inval_open & !back_inval_ack_issued)
       | (exists l: Line do write_back[l] & !write_back_end_issued[l] endexists)
       | (held_valid & !held_issued);
end;

-- one link clock; source RD_SHARED stands for the request queue, and an idle
-- port is allowed only for the row write or when nothing waits. The held
-- request may also go beside a row write of its own set, without a read.

ruleset source: Kind; l: Line; choice: 0..2; idle: boolean do
  rule "clock"
    (idle & source = SNOOP & l = 0 & choice = 0 & (write_valid | !Waiting()))
    | (!idle & !write_valid & Offer(source, l, choice))
    | (!idle & write_valid & source = HELD_RETRY & SetOf(l) = write_set & Offer(source, l, choice))
  ==>
  var r: Row; outcome: Outcome; changed: boolean; allocated: WayIndex;
      allocates: boolean; s: SetIndex; next1: Stage; next2: Stage; next3: Stage;
      issue: Op; squash: boolean; expected: Hits;
  begin
    -- F0 takes the operation offered at the start of the cycle
    if !idle then
      switch source
      case SNOOP:
        issue := MakeOp(SNOOP, l);
        snoop_waiting := false;
        undefine snoop_line;
      case RESPONSE:
        issue := MakeOp(RESPONSE, l);
        issue.state := (choice = 0 ? ST_I : (choice = 1 ? ST_S : ST_O));
        response_issued[l] := true;
      case RD_SHARED:
        issue := requests[requests_issued];
        requests_issued := requests_issued + 1;
      case BI_ACK:
        issue := MakeOp(BI_ACK, l);
        issue.data := choice = 1;
        back_inval_ack_issued := true;
      case WB_END:
        issue := MakeOp(WB_END, l);
        write_back_end_issued[l] := true;
      case HELD_RETRY:
        issue := MakeOp(HELD_RETRY, l);
        held_issued := true;
      endswitch;
    endif;

    -- F3 decides, checked against the reference
    changed := false;
    allocates := false;
    squash := false;
    if f3.valid then
      s := SetOf(f3.op.line);
      assert RowEqual(f3.view, reference[s]) "lookup does not see the newest row";
      expected := Compare(f3.op.line, reference[s]);
      for w: WayIndex do
        assert f3.hits[w] = expected[w] "hit select differs from the newest row";
      end;
      if IsRequest(f3.op.kind) then
        assert request_count > 0 & requests[0].kind = f3.op.kind & requests[0].line = f3.op.line
          "requests leave the filter out of order";
        assert !held_valid "request decided while another is held";
      endif;
      r := f3.view;
      Decide(f3.op, f3.hits, r, outcome, changed, allocated, allocates);
      reference[s] := r;

      switch f3.op.kind
      case RD_SHARED, RD_OWN, CLEAN_EVICT, DIRTY_EVICT:
        if outcome != WAITS then
          for i: QueueIndex do
            if i + 1 < request_count then
              requests[i] := requests[i + 1];
            endif;
          end;
          request_count := request_count - 1;
          undefine requests[request_count];
        endif;
        if outcome = DONE then
          requests_issued := requests_issued - 1;
        else
          requests_issued := 0;
          squash := SQUASH_YOUNGER_REQUESTS;
        endif;
      case RESPONSE:
        response_issued[f3.op.line] := false;
      case BI_ACK:
        back_inval_ack_issued := false;
      case WB_END:
        write_back_end_issued[f3.op.line] := false;
      case HELD_RETRY:
        held_issued := false;
      endswitch;
    endif;

    -- F2 to F3: compare on the registered row, patched by the F3 write
    ClearStage(next3);
    if f2.valid & !(squash & IsRequest(f2.op.kind)) then
      next3 := f2;
      next3.hits := Compare(f2.op.line, f2.view);
      if BYPASS_INTO_F3 & changed & SetOf(f2.op.line) = s then
        next3.view := r;
        for w: WayIndex do
          if allocates & w = allocated then
            next3.hits[w] := f2.op.line = f3.op.line;
          else
            next3.hits[w] := next3.hits[w] & r[w].state != ST_I;
          endif;
        end;
      endif;
    endif;

    -- F1 to F2
    ClearStage(next2);
    if f1.valid & !(squash & IsRequest(f1.op.kind)) then
      next2 := f1;
      if BYPASS_INTO_F2 & changed & SetOf(f1.op.line) = s then
        next2.view := r;
      endif;
    endif;

    -- macro read into F1
    ClearStage(next1);
    if !idle & !(squash & IsRequest(issue.kind)) then
      next1.valid := true;
      next1.op := issue;
      if write_valid & RETRY_TAKES_WRITTEN_ROW then
        next1.view := write_row;
      else
        next1.view := macro[SetOf(l)];
      endif;
      if BYPASS_INTO_F1 & changed & SetOf(l) = s then
        next1.view := r;
      endif;
    endif;

    -- row write from the previous F3
    if write_valid then
      macro[write_set] := write_row;
    endif;
    write_valid := changed;
    if changed then
      write_set := s;
      write_row := r;
    else
      undefine write_set;
      undefine write_row;
    endif;

    f1 := next1;
    f2 := next2;
    f3 := next3;
  end;
end;

invariant "no row update is lost"
  forall s: SetIndex do
    (write_valid & write_set = s) | RowEqual(macro[s], reference[s])
  endforall
  & (write_valid -> RowEqual(write_row, reference[write_set]));
