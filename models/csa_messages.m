-- the Makefile rewrites the constants marked variant or fix for its runs

const
  ADDR_COUNT: 2;
  WAY_COUNT: 1; -- variant
  QUEUE_MAX: 4;

  SNOOP_CREDITS: 2;
  HOST_OPS: 2; -- variant
  HOST_REQ_CAP: 1;
  INGRESS_RSP_CAP: 1;
  EGRESS_REQ_CAP: 2;
  EGRESS_SNP_CAP: 2;
  REQ_OUT_CAP: 1;
  ANSWER_CAP: 2;
  -- places of the table of recovery marks, one of them kept for a BI_ACK
  MARK_ENTRIES: 2;

  -- host that takes no request while any of its snoops is open
  HOST_STRICT: false; -- variant
  LINK_RESET: false; -- variant
  -- marks only for a DIRTY_EVICT still waiting ahead of the filter, freed
  -- when it passes, and no host snoop waits for the table
  MARKS_FOR_WAITING_EVICTIONS: true; -- fix

  -- rules of the specification, each can be turned off to replay its counterexample
  RULE_REQUEST_WAITS: true; -- fix
  RULE_EVICTION_WAITS: true; -- fix
  RULE_LEAVING_STATE: true; -- fix
  RULE_HOLD_REQUEST: true; -- fix
  RULE_SNOOP_BEHIND_RESPONSE: true; -- fix
  RULE_LEAVING_ANSWER: true; -- fix
  RULE_TRACKER: true; -- fix
  RULE_RECOVERY: true; -- fix
  RULE_ANSWER_FROM_EVICTION: true; -- fix
  RULE_BI_ACK_FROM_EVICTION: true; -- fix
  RULE_ANSWER_DATA_ONCE: true; -- fix
  RULE_LATE_EVICTION_CLEAN: true; -- fix
  RULE_RECOVERY_DATA_SENT: true; -- fix
  RULE_RECOVERY_LEAVING_UNTIL_GO_WB: true; -- fix
  RULE_LEAVING_RESPONSE: true; -- fix
  RULE_BACK_INVAL_FORWARD: true; -- fix
  RULE_BACK_INVAL_PLACE: true; -- fix

type
  Addr: 0..ADDR_COUNT-1;
  WayIndex: 0..WAY_COUNT-1;
  Data: 0..1;
  Slot: 0..QUEUE_MAX-1;
  Count: 0..QUEUE_MAX;
  Tally: 0..3 * ADDR_COUNT;

  Opcode: enum {
    RD_SHARED, RD_OWN, CLEAN_EVICT, DIRTY_EVICT, FLUSH_ACK,
    SNP_INV, SNP_DATA, SNP_CUR, BI_INV, FLUSH,
    RSP_I, RSP_S, RSP_O, BI_ACK,
    GO_S, GO_O, GO_WB
  };

  -- write_back marks the eviction that keeps its way in L until it is sent, and
  -- seen is the line's value when a snoop was answered, since a read may return
  -- that value or a newer one (checking only)
  Message: record
    opcode: Opcode;
    addr: Addr;
    has_data: boolean;
    data: Data;
    from_adapter: boolean;
    write_back: boolean;
    older: Count;
    seen: Data;
  end;

  Queue: record
    count: Count;
    entry: array [Slot] of Message;
  end;

  WayState: enum {WAY_I, WAY_S, WAY_O, WAY_L};
  LeaveStep: enum {AWAIT_BI_ACK, WB_PENDING, WB_SENT, WB_DONE};
  Way: record
    state: WayState;
    tag: Addr;
    step: LeaveStep;
  end;

  Forward: record
    active: boolean;
    keep: boolean;
  end;

  CacheState: enum {CACHE_I, CACHE_S, CACHE_E, CACHE_M};
  Pending: enum {NONE, WANT_S, WANT_O, CLEAN_OUT, DIRTY_OUT};
  HostOp: enum {IDLE, WRITE, READ_DATA, READ_CUR};

var
  -- host: home agent with memory and another agent's accesses
  memory: array [Addr] of Data;
  latest: array [Addr] of Data;
  host_op: array [Addr] of HostOp;
  host_requests: Queue;

  -- adapter, link side
  snoop_in: Queue;
  ingress_rsp: Queue;
  ingress_snp: Queue;
  egress_req: Queue;
  egress_snp: Queue;
  request_out: Queue;
  answers: Queue;
  back_inval_wb: Message;
  back_inval_wb_full: boolean;
  ways: array [WayIndex] of Way;
  tracked: array [Addr] of boolean;
  forwarded: array [Addr] of Forward;
  leave_wait: array [Addr] of boolean;
  -- table of marks, lines whose data a model answer carried to the host in recovery
  data_sent: array [Addr] of boolean;
  held: Message;
  held_full: boolean;
  held_way: WayIndex;
  recovery: boolean;
  resets: 0..1;

  -- model of the device
  cache: array [Addr] of CacheState;
  cache_data: array [Addr] of Data;
  pending: array [Addr] of Pending;
  evict_data: array [Addr] of Data;
  flush_pending: array [Addr] of boolean;
  flushing: boolean;

-- queues

procedure Push(var q: Queue; m: Message);
begin
  assert q.count < QUEUE_MAX "queue overflow";
  q.entry[q.count] := m;
  q.count := q.count + 1;
end;

procedure Pop(var q: Queue);
begin
  for i: Slot do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure ClearQueue(var q: Queue);
begin
  q.count := 0;
  undefine q.entry;
end;

function NewMessage(op: Opcode; a: Addr): Message;
var m: Message;
begin
  m.opcode := op;
  m.addr := a;
  m.has_data := false;
  undefine m.data;
  m.from_adapter := false;
  m.write_back := false;
  m.older := 0;
  undefine m.seen;
  return m;
end;

function DataMessage(op: Opcode; a: Addr; d: Data): Message;
var m: Message;
begin
  m := NewMessage(op, a);
  m.has_data := true;
  m.data := d;
  return m;
end;

-- filter table

function Present(a: Addr): boolean;
begin
  return exists w: WayIndex do ways[w].state != WAY_I & ways[w].tag = a endexists;
end;

function WayOf(a: Addr): WayIndex;
begin
  for w: WayIndex do
    if ways[w].state != WAY_I & ways[w].tag = a then
      return w;
    endif;
  end;
  error "line not in the filter";
end;

function StateOf(a: Addr): WayState;
begin
  if Present(a) then
    return ways[WayOf(a)].state;
  endif;
  return WAY_I;
end;

function FreeWayExists(): boolean;
begin
  return exists w: WayIndex do ways[w].state = WAY_I endexists;
end;

function FreeWay(): WayIndex;
begin
  for w: WayIndex do
    if ways[w].state = WAY_I then
      return w;
    endif;
  end;
  error "no free way";
end;

procedure ClearWay(w: WayIndex);
begin
  ways[w].state := WAY_I;
  undefine ways[w].tag;
  undefine ways[w].step;
end;

procedure SetWay(w: WayIndex; a: Addr; s: WayState);
begin
  ways[w].state := s;
  ways[w].tag := a;
  undefine ways[w].step;
end;

function Leaving(a: Addr; step: LeaveStep): boolean;
begin
  return Present(a) & ways[WayOf(a)].state = WAY_L & ways[WayOf(a)].step = step;
end;

function SnoopCreditsUsed(): Count;
var n: Count;
begin
  n := snoop_in.count;
  for a: Addr do
    if forwarded[a].active then n := n + 1; endif;
    if leave_wait[a] then n := n + 1; endif;
  end;
  return n;
end;

function MarkCount(): Tally;
var n: Tally;
begin
  n := 0;
  for a: Addr do
    if data_sent[a] then n := n + 1; endif;
  end;
  return n;
end;

-- every snoop that may still be forwarded holds a claim on a mark
function MarkClaims(): Tally;
var n: Tally;
begin
  n := MarkCount();
  for a: Addr do
    if forwarded[a].active then n := n + 1; endif;
    if leave_wait[a] then n := n + 1; endif;
  end;
  return n;
end;

function EvictionWaits(a: Addr): boolean;
begin
  return (exists i: Slot do
            i < egress_req.count & egress_req.entry[i].opcode = DIRTY_EVICT
            & egress_req.entry[i].addr = a
          endexists)
    | (held_full & held.opcode = DIRTY_EVICT & held.addr = a);
end;

procedure MarkLine(a: Addr);
begin
  if RULE_RECOVERY_DATA_SENT & (!MARKS_FOR_WAITING_EVICTIONS | EvictionWaits(a))
     & !data_sent[a] then
    assert MarkCount() < MARK_ENTRIES "recovery mark table overflow";
    data_sent[a] := true;
  endif;
end;

-- the DIRTY_EVICT that uses a mark frees it only in the proposed form
procedure UseMark(a: Addr);
begin
  if MARKS_FOR_WAITING_EVICTIONS then
    data_sent[a] := false;
  endif;
end;

function HostOpsOpen(): Count;
var n: Count;
begin
  n := 0;
  for a: Addr do
    if host_op[a] != IDLE then n := n + 1; endif;
  end;
  return n;
end;

-- the data of a write-back still inside the adapter is taken, and the write-back
-- goes on without it as CLEAN_EVICT
procedure TakeWriteBack(a: Addr; var has_data: boolean; var d: Data);
begin
  has_data := false;
  undefine d;
  for i: Slot do
    if i < request_out.count then
      if request_out.entry[i].write_back & request_out.entry[i].addr = a then
        if request_out.entry[i].has_data then
          has_data := true;
          d := request_out.entry[i].data;
        endif;
        request_out.entry[i].opcode := CLEAN_EVICT;
        request_out.entry[i].has_data := false;
        undefine request_out.entry[i].data;
      endif;
    endif;
  end;
  if back_inval_wb_full & back_inval_wb.write_back & back_inval_wb.addr = a then
    if back_inval_wb.has_data then
      has_data := true;
      d := back_inval_wb.data;
    endif;
    back_inval_wb.opcode := CLEAN_EVICT;
    back_inval_wb.has_data := false;
    undefine back_inval_wb.data;
  endif;
end;

procedure ForwardSnoop(m: Message);
var a: Addr;
begin
  a := m.addr;
  assert !forwarded[a].active "second forwarded snoop of one line";
  forwarded[a].active := true;
  forwarded[a].keep := RULE_TRACKER & tracked[a];
  Push(ingress_snp, m);
end;

procedure Answer(op: Opcode; a: Addr);
var m: Message;
begin
  m := NewMessage(op, a);
  m.seen := latest[a];
  Push(answers, m);
end;

-- a request that takes or keeps a way; send is false only for the superseded
-- rule that sent a request on before its victim was freed
procedure PassRequest(request: Message; w: WayIndex; send: boolean);
var m: Message;
begin
  m := request;
  switch m.opcode
  case RD_SHARED:
    if ways[w].state = WAY_I then
      SetWay(w, m.addr, WAY_S);
    endif;
    tracked[m.addr] := tracked[m.addr] | send;
  case RD_OWN:
    SetWay(w, m.addr, WAY_O);
    tracked[m.addr] := tracked[m.addr] | send;
  case DIRTY_EVICT:
    if RULE_LEAVING_STATE then
      SetWay(w, m.addr, WAY_L);
      ways[w].step := WB_PENDING;
      m.write_back := true;
    else
      ClearWay(w);
    endif;
  else
    error "unexpected allocation";
  endswitch;
  if send then
    Push(request_out, m);
  endif;
end;

-- start state

startstate "reset"
begin
  for a: Addr do
    memory[a] := 0;
    latest[a] := 0;
    host_op[a] := IDLE;
    tracked[a] := false;
    forwarded[a].active := false;
    forwarded[a].keep := false;
    leave_wait[a] := false;
    data_sent[a] := false;
    cache[a] := CACHE_I;
    undefine cache_data[a];
    pending[a] := NONE;
    undefine evict_data[a];
    flush_pending[a] := false;
  end;
  for w: WayIndex do
    ClearWay(w);
  end;
  ClearQueue(host_requests);
  ClearQueue(snoop_in);
  ClearQueue(ingress_rsp);
  ClearQueue(ingress_snp);
  ClearQueue(egress_req);
  ClearQueue(egress_snp);
  ClearQueue(request_out);
  ClearQueue(answers);
  undefine back_inval_wb;
  back_inval_wb_full := false;
  undefine held;
  held_full := false;
  undefine held_way;
  recovery := false;
  resets := 0;
  flushing := false;
end;

-- host

ruleset a: Addr; op: HostOp do
  rule "host starts an access"
    op != IDLE & host_op[a] = IDLE & HostOpsOpen() < HOST_OPS
    & SnoopCreditsUsed() < SNOOP_CREDITS & snoop_in.count < SNOOP_CREDITS
  ==>
  var m: Message;
  begin
    host_op[a] := op;
    switch op
    case WRITE: m := NewMessage(SNP_INV, a);
    case READ_DATA: m := NewMessage(SNP_DATA, a);
    case READ_CUR: m := NewMessage(SNP_CUR, a);
    endswitch;
    m.older := ingress_rsp.count;
    Push(snoop_in, m);
  end;
end;

rule "host takes a request"
  host_requests.count > 0 & ingress_rsp.count < INGRESS_RSP_CAP
  & (HOST_STRICT -> HostOpsOpen() = 0)
  & host_op[host_requests.entry[0].addr] = IDLE
==>
var m: Message; g: Message;
begin
  m := host_requests.entry[0];
  Pop(host_requests);
  switch m.opcode
  case RD_SHARED:
    g := DataMessage(GO_S, m.addr, memory[m.addr]);
    tracked[m.addr] := false;
  case RD_OWN:
    g := DataMessage(GO_O, m.addr, memory[m.addr]);
    tracked[m.addr] := false;
  case CLEAN_EVICT, DIRTY_EVICT:
    if m.write_back & Leaving(m.addr, WB_SENT) then
      ways[WayOf(m.addr)].step := WB_DONE;
    endif;
    g := NewMessage(GO_WB, m.addr);
    g.from_adapter := m.from_adapter;
  else
    error "host got an unexpected request";
  endswitch;
  Push(ingress_rsp, g);
end;

-- the home takes write-back data in the order of arrival on the link
procedure HostReceiveRequest(request: Message);
var m: Message;
begin
  m := request;
  assert host_requests.count < HOST_REQ_CAP "host request credit overrun";
  if m.opcode = DIRTY_EVICT then
    assert m.has_data "write-back without data";
    memory[m.addr] := m.data;
  endif;
  if !(recovery & RULE_RECOVERY_LEAVING_UNTIL_GO_WB) then
    m.write_back := false;
  endif;
  Push(host_requests, m);
end;

procedure HostReceiveAnswer(m: Message);
var a: Addr;
begin
  a := m.addr;
  if host_op[a] = IDLE then
    error "snoop response that the host does not expect";
  endif;
  if m.has_data then
    memory[a] := m.data;
  endif;
  switch host_op[a]
  case WRITE:
    if m.opcode != RSP_I then
      error "model kept a copy after SNP_INV";
    endif;
    assert cache[a] = CACHE_I "write while the model holds a copy";
    for i: Slot do
      if i < ingress_rsp.count then
        assert ingress_rsp.entry[i].addr != a | ingress_rsp.entry[i].opcode = GO_WB
          "write while a grant is on its way to the model";
      endif;
    end;
    latest[a] := 1 - latest[a];
    memory[a] := latest[a];
  case READ_DATA, READ_CUR:
    assert memory[a] = m.seen | memory[a] = latest[a] "stale read by the host";
    if host_op[a] = READ_DATA & m.opcode = RSP_O then
      error "model kept ownership after SNP_DATA";
    endif;
  endswitch;
  host_op[a] := IDLE;
end;

-- packer

rule "packer sends a request"
  request_out.count > 0 & host_requests.count < HOST_REQ_CAP
==>
var m: Message;
begin
  m := request_out.entry[0];
  Pop(request_out);
  if m.write_back then
    assert Leaving(m.addr, WB_PENDING) "write-back without a leaving way";
    ways[WayOf(m.addr)].step := WB_SENT;
  endif;
  HostReceiveRequest(m);
end;

rule "packer sends a back-invalidation write-back"
  back_inval_wb_full & host_requests.count < HOST_REQ_CAP
==>
var m: Message;
begin
  m := back_inval_wb;
  undefine back_inval_wb;
  back_inval_wb_full := false;
  if m.write_back then
    assert Leaving(m.addr, WB_PENDING) "write-back without a leaving way";
    ways[WayOf(m.addr)].step := WB_SENT;
  endif;
  HostReceiveRequest(m);
end;

rule "packer sends a snoop answer"
  answers.count > 0
==>
var m: Message;
begin
  m := answers.entry[0];
  Pop(answers);
  HostReceiveAnswer(m);
end;

-- snoop filter

-- with marks for every answer, a snoop in recovery waits until a mark is free for its answer
rule "filter looks up a host snoop"
  snoop_in.count > 0 & answers.count < ANSWER_CAP
  & (recovery & !MARKS_FOR_WAITING_EVICTIONS -> MarkClaims() < MARK_ENTRIES - 1)
==>
var m: Message; a: Addr; d: Data; has_data: boolean;
begin
  m := snoop_in.entry[0];
  a := m.addr;
  switch StateOf(a)
  case WAY_I:
    if recovery then
      ForwardSnoop(m);
    else
      Answer(RSP_I, a);
    endif;
  case WAY_S:
    if m.opcode = SNP_INV then
      ForwardSnoop(m);
    else
      Answer(RSP_S, a);
    endif;
  case WAY_O:
    ForwardSnoop(m);
  case WAY_L:
    switch ways[WayOf(a)].step
    case AWAIT_BI_ACK:
      if RULE_BACK_INVAL_FORWARD then
        ForwardSnoop(m);
      else
        Answer(RSP_I, a);
      endif;
    case WB_PENDING:
      if RULE_LEAVING_ANSWER then
        TakeWriteBack(a, has_data, d);
        if has_data then
          m := DataMessage(RSP_I, a, d);
          m.seen := latest[a];
          Push(answers, m);
        else
          Answer(RSP_I, a);
        endif;
      else
        leave_wait[a] := true;
      endif;
    case WB_SENT, WB_DONE:
      Answer(RSP_I, a);
    endswitch;
  endswitch;
  Pop(snoop_in);
end;

-- the superseded rule: a snoop that hit L waits until the write-back has been sent
ruleset a: Addr do
  rule "responder answers a snoop held on a leaving line"
    leave_wait[a] & !Leaving(a, WB_PENDING) & answers.count < ANSWER_CAP
  ==>
  begin
    leave_wait[a] := false;
    Answer(RSP_I, a);
  end;
end;

rule "filter takes a snoop response"
  egress_snp.count > 0 & egress_snp.entry[0].opcode != BI_ACK
  & answers.count < ANSWER_CAP
==>
var m: Message; a: Addr; w: WayIndex; d: Data; has_data: boolean;
begin
  m := egress_snp.entry[0];
  a := m.addr;
  if !forwarded[a].active then
    error "snoop response without a forwarded snoop";
  endif;
  Pop(egress_snp);
  if recovery & m.has_data & m.opcode != RSP_O then
    MarkLine(a);
  endif;
  if Present(a) then
    w := WayOf(a);
    if ways[w].state = WAY_L & RULE_LEAVING_RESPONSE then
      if ways[w].step = WB_PENDING then
        if m.has_data then
          error "response with data for a line being written back";
        endif;
        TakeWriteBack(a, has_data, d);
        if has_data then
          m.has_data := true;
          m.data := d;
        endif;
      endif;
    elsif !forwarded[a].keep then
      switch m.opcode
      case RSP_I: ClearWay(w);
      case RSP_S: SetWay(w, a, WAY_S);
      case RSP_O: SetWay(w, a, WAY_O);
      endswitch;
    endif;
  endif;
  forwarded[a].active := false;
  forwarded[a].keep := false;
  Push(answers, m);
end;

rule "filter takes a back-invalidation ack"
  egress_snp.count > 0 & egress_snp.entry[0].opcode = BI_ACK
  & (RULE_BACK_INVAL_PLACE | request_out.count < REQ_OUT_CAP)
==>
var m: Message; a: Addr; w: WayIndex; wb: Message;
begin
  m := egress_snp.entry[0];
  a := m.addr;
  if !(held_full & Leaving(a, AWAIT_BI_ACK) & WayOf(a) = held_way) then
    error "BI_ACK that the filter does not expect";
  endif;
  Pop(egress_snp);
  if recovery & m.has_data then
    MarkLine(a);
  endif;
  w := WayOf(a);
  if m.has_data then
    wb := DataMessage(DIRTY_EVICT, a, m.data);
    wb.write_back := true;
    ways[w].step := WB_PENDING;
  else
    wb := NewMessage(CLEAN_EVICT, a);
    ClearWay(w);
  endif;
  wb.from_adapter := true;
  if RULE_BACK_INVAL_PLACE then
    assert !back_inval_wb_full "second back-invalidation write-back";
    back_inval_wb := wb;
    back_inval_wb_full := true;
  else
    Push(request_out, wb);
  endif;
end;

-- in recovery every miss goes to the model, which would answer with the data
-- of a write-back that already reached the host, so L lasts until the GO_WB
ruleset w: WayIndex do
  rule "filter ends a write-back"
    ways[w].state = WAY_L
    & (ways[w].step = WB_DONE
       | (ways[w].step = WB_SENT & !(recovery & RULE_RECOVERY_LEAVING_UNTIL_GO_WB)))
  ==>
  begin
    ClearWay(w);
  end;
end;

-- model requests and evictions

-- FLUSH_ACK is consumed by the filter but still waits for a place in the
-- request output, as every request does
function RequestMayPass(m: Message): boolean;
begin
  if m.opcode = FLUSH_ACK then
    return request_out.count < REQ_OUT_CAP;
  endif;
  if forwarded[m.addr].active then
    if m.opcode = CLEAN_EVICT | m.opcode = DIRTY_EVICT then
      if RULE_EVICTION_WAITS then
        return false;
      endif;
    elsif RULE_REQUEST_WAITS then
      return false;
    endif;
  endif;
  if StateOf(m.addr) = WAY_L then
    return false;
  endif;
  return request_out.count < REQ_OUT_CAP;
end;

function NeedsAllocation(m: Message): boolean;
begin
  if Present(m.addr) then
    return false;
  endif;
  switch m.opcode
  case RD_SHARED, RD_OWN:
    return true;
  case DIRTY_EVICT:
    return RULE_LEAVING_STATE & recovery & !data_sent[m.addr];
  else
    return false;
  endswitch;
end;

rule "filter passes a request"
  !held_full & egress_req.count > 0
  & RequestMayPass(egress_req.entry[0])
  & !(NeedsAllocation(egress_req.entry[0]) & !FreeWayExists())
==>
var m: Message; a: Addr; w: WayIndex; evicting: boolean;
begin
  m := egress_req.entry[0];
  a := m.addr;
  evicting := m.opcode = DIRTY_EVICT;
  Pop(egress_req);
  if m.opcode = FLUSH_ACK then
    if !recovery & RULE_RECOVERY then
      error "FLUSH_ACK outside recovery";
    endif;
    recovery := false;
    for b: Addr do
      data_sent[b] := false;
    end;
  elsif NeedsAllocation(m) then
    PassRequest(m, FreeWay(), true);
  elsif Present(a) then
    w := WayOf(a);
    switch m.opcode
    case RD_SHARED, RD_OWN:
      PassRequest(m, w, true);
    case CLEAN_EVICT:
      ClearWay(w);
      Push(request_out, m);
    case DIRTY_EVICT:
      if ways[w].state != WAY_O then
        error "DIRTY_EVICT of a line that the filter has as shared";
      endif;
      PassRequest(m, w, true);
    else
      error "unexpected request";
    endswitch;
  else
    switch m.opcode
    case CLEAN_EVICT:
      Push(request_out, m);
    case DIRTY_EVICT:
      -- the data went to the host with the model's answer to a snoop
      if RULE_LATE_EVICTION_CLEAN & (!recovery | data_sent[a]) then
        m.opcode := CLEAN_EVICT;
        m.has_data := false;
        undefine m.data;
      endif;
      Push(request_out, m);
    else
      error "unexpected request";
    endswitch;
  endif;
  if evicting then
    UseMark(a);
  endif;
end;

ruleset v: WayIndex do
  rule "filter holds a request and back-invalidates a victim"
    !held_full & egress_req.count > 0
    & RequestMayPass(egress_req.entry[0])
    & NeedsAllocation(egress_req.entry[0]) & !FreeWayExists()
    & ways[v].state != WAY_L & !tracked[ways[v].tag]
    & !back_inval_wb_full
  ==>
  var m: Message; b: Message;
  begin
    m := egress_req.entry[0];
    Pop(egress_req);
    b := NewMessage(BI_INV, ways[v].tag);
    b.older := ingress_rsp.count;
    Push(ingress_snp, b);
    ways[v].state := WAY_L;
    ways[v].step := AWAIT_BI_ACK;
    held := m;
    held_full := true;
    held_way := v;
    if !RULE_HOLD_REQUEST then
      Push(request_out, m);
      tracked[m.addr] := true;
    endif;
  end;
end;

rule "held request takes its victim's way"
  held_full & ways[held_way].state = WAY_I & RequestMayPass(held)
==>
begin
  if held.opcode = CLEAN_EVICT then
    Push(request_out, held);
  elsif held.opcode = DIRTY_EVICT & data_sent[held.addr] then
    if RULE_LATE_EVICTION_CLEAN then
      Push(request_out, NewMessage(CLEAN_EVICT, held.addr));
    else
      Push(request_out, held);
    endif;
  else
    PassRequest(held, held_way, RULE_HOLD_REQUEST);
  endif;
  if held.opcode = DIRTY_EVICT then
    UseMark(held.addr);
  endif;
  undefine held;
  held_full := false;
  undefine held_way;
end;

-- model of the device

ruleset a: Addr do
  rule "model reads a line shared"
    cache[a] = CACHE_I & pending[a] = NONE & !flushing
    & egress_req.count < EGRESS_REQ_CAP
  ==>
  begin
    pending[a] := WANT_S;
    Push(egress_req, NewMessage(RD_SHARED, a));
  end;

  rule "model reads a line to own it"
    (cache[a] = CACHE_I | cache[a] = CACHE_S) & pending[a] = NONE & !flushing
    & egress_req.count < EGRESS_REQ_CAP
  ==>
  begin
    pending[a] := WANT_O;
    Push(egress_req, NewMessage(RD_OWN, a));
  end;

  rule "model writes an owned line"
    cache[a] = CACHE_E
  ==>
  begin
    latest[a] := 1 - latest[a];
    cache[a] := CACHE_M;
    cache_data[a] := latest[a];
  end;

  rule "model drops a clean line"
    (cache[a] = CACHE_S | cache[a] = CACHE_E) & pending[a] = NONE & !flushing
    & egress_req.count < EGRESS_REQ_CAP
  ==>
  begin
    cache[a] := CACHE_I;
    undefine cache_data[a];
    pending[a] := CLEAN_OUT;
    Push(egress_req, NewMessage(CLEAN_EVICT, a));
  end;

  rule "model writes back a modified line"
    cache[a] = CACHE_M & pending[a] = NONE & !flushing
    & egress_req.count < EGRESS_REQ_CAP
  ==>
  begin
    pending[a] := DIRTY_OUT;
    evict_data[a] := cache_data[a];
    Push(egress_req, DataMessage(DIRTY_EVICT, a, cache_data[a]));
    cache[a] := CACHE_I;
    undefine cache_data[a];
  end;

  rule "model sends a flush write-back"
    flush_pending[a] & egress_req.count < EGRESS_REQ_CAP
  ==>
  begin
    flush_pending[a] := false;
    pending[a] := DIRTY_OUT;
    evict_data[a] := cache_data[a];
    Push(egress_req, DataMessage(DIRTY_EVICT, a, cache_data[a]));
    cache[a] := CACHE_I;
    undefine cache_data[a];
  end;
end;

rule "model ends a flush"
  flushing & !(exists a: Addr do flush_pending[a] endexists)
  & egress_req.count < EGRESS_REQ_CAP
==>
begin
  flushing := false;
  Push(egress_req, NewMessage(FLUSH_ACK, 0));
end;

rule "model takes a response"
  ingress_rsp.count > 0
==>
var m: Message; a: Addr;
begin
  m := ingress_rsp.entry[0];
  a := m.addr;
  Pop(ingress_rsp);
  for i: Slot do
    if i < snoop_in.count & snoop_in.entry[i].older > 0 then
      snoop_in.entry[i].older := snoop_in.entry[i].older - 1;
    endif;
    if i < ingress_snp.count & ingress_snp.entry[i].older > 0 then
      ingress_snp.entry[i].older := ingress_snp.entry[i].older - 1;
    endif;
  end;
  switch m.opcode
  case GO_S, GO_O:
    if (m.opcode = GO_S & pending[a] != WANT_S) | (m.opcode = GO_O & pending[a] != WANT_O) then
      error "grant that the model does not expect";
    endif;
    assert m.data = latest[a] "stale data in a grant";
    pending[a] := NONE;
    cache[a] := (m.opcode = GO_S ? CACHE_S : CACHE_E);
    cache_data[a] := m.data;
  case GO_WB:
    if !m.from_adapter then
      if pending[a] != CLEAN_OUT & pending[a] != DIRTY_OUT then
        error "GO_WB that the model does not expect";
      endif;
      pending[a] := NONE;
      undefine evict_data[a];
    endif;
  else
    error "unexpected message on the response channel";
  endswitch;
end;

function SnoopAnswer(m: Message): Message;
var a: Addr; r: Message;
begin
  a := m.addr;
  r := NewMessage(RSP_I, a);
  switch cache[a]
  case CACHE_M:
    r.has_data := true;
    r.data := cache_data[a];
    switch m.opcode
    case SNP_DATA: r.opcode := RSP_S;
    case SNP_CUR: r.opcode := RSP_O;
    endswitch;
  case CACHE_E:
    switch m.opcode
    case SNP_DATA: r.opcode := RSP_S;
    case SNP_CUR: r.opcode := RSP_O;
    endswitch;
  case CACHE_S:
    if m.opcode != SNP_INV then
      r.opcode := RSP_S;
    endif;
  case CACHE_I:
    -- the answer can overtake the eviction, so it carries the data once
    if pending[a] = DIRTY_OUT & !isundefined(evict_data[a])
       & (m.opcode = BI_INV ? RULE_BI_ACK_FROM_EVICTION : RULE_ANSWER_FROM_EVICTION) then
      r.has_data := true;
      r.data := evict_data[a];
    endif;
  endswitch;
  if flush_pending[a] then
    r.opcode := RSP_I;
  endif;
  if m.opcode = BI_INV then
    r.opcode := BI_ACK;
  endif;
  return r;
end;

procedure ModelSnooped(m: Message);
var a: Addr; r: Message;
begin
  a := m.addr;
  r := SnoopAnswer(m);
  if r.opcode != BI_ACK then
    r.seen := latest[a];
  endif;
  switch r.opcode
  case RSP_I, BI_ACK:
    cache[a] := CACHE_I;
    undefine cache_data[a];
    flush_pending[a] := false;
    if r.has_data & RULE_ANSWER_DATA_ONCE then
      undefine evict_data[a];
    endif;
  case RSP_S:
    cache[a] := CACHE_S;
  endswitch;
  Push(egress_snp, r);
end;

rule "model takes a snoop"
  ingress_snp.count > 0 & egress_snp.count < EGRESS_SNP_CAP
  & (RULE_SNOOP_BEHIND_RESPONSE -> ingress_snp.entry[0].older = 0)
==>
var m: Message;
begin
  m := ingress_snp.entry[0];
  Pop(ingress_snp);
  switch m.opcode
  case SNP_INV, SNP_DATA, SNP_CUR, BI_INV:
    ModelSnooped(m);
  case FLUSH:
    if flushing then
      error "second FLUSH";
    endif;
    flushing := true;
    for a: Addr do
      switch cache[a]
      case CACHE_S, CACHE_E:
        cache[a] := CACHE_I;
        undefine cache_data[a];
      case CACHE_M:
        flush_pending[a] := true;
      endswitch;
    end;
  else
    error "unexpected message on the snoop channel";
  endswitch;
end;

-- link reset alone, taken where no message is on its way

function Quiet(): boolean;
begin
  return host_requests.count = 0 & snoop_in.count = 0 & ingress_rsp.count = 0
    & ingress_snp.count = 0 & egress_req.count = 0 & egress_snp.count = 0
    & request_out.count = 0 & answers.count = 0 & !back_inval_wb_full
    & !held_full & !recovery & !flushing
    & (forall a: Addr do
         host_op[a] = IDLE & pending[a] = NONE & !forwarded[a].active
         & !leave_wait[a]
       endforall)
    & (forall w: WayIndex do ways[w].state != WAY_L endforall);
end;

rule "link reset"
  LINK_RESET & resets = 0 & Quiet()
==>
var f: Message;
begin
  resets := 1;
  for w: WayIndex do
    ClearWay(w);
  end;
  for a: Addr do
    tracked[a] := false;
  end;
  if RULE_RECOVERY then
    recovery := true;
    f := NewMessage(FLUSH, 0);
    Push(ingress_snp, f);
  endif;
end;

-- properties

-- L covers only while the back-invalidation is on its way, because the
-- BI_INV reaches the model after the grant and after the line
function Covers(a: Addr; c: CacheState): boolean;
var s: WayState;
begin
  if !Present(a) then
    return recovery;
  endif;
  s := ways[WayOf(a)].state;
  if s = WAY_L then
    return ways[WayOf(a)].step = AWAIT_BI_ACK;
  endif;
  if c = CACHE_S then
    return s = WAY_S | s = WAY_O;
  endif;
  return s = WAY_O;
end;

invariant "the filter covers every line that the model holds"
  forall a: Addr do
    cache[a] != CACHE_I -> Covers(a, cache[a])
  endforall;

invariant "the filter covers every grant on its way to the model"
  forall i: Slot do
    (i < ingress_rsp.count & ingress_rsp.entry[i].opcode != GO_WB) ->
      Covers(ingress_rsp.entry[i].addr,
             (ingress_rsp.entry[i].opcode = GO_S ? CACHE_S : CACHE_E))
  endforall;

invariant "the model holds current data"
  forall a: Addr do
    cache[a] != CACHE_I -> cache_data[a] = latest[a]
  endforall;

invariant "no write is lost"
  Quiet() ->
    forall a: Addr do
      cache[a] = CACHE_M | memory[a] = latest[a]
    endforall;

liveness "every transaction completes"
  Quiet();
