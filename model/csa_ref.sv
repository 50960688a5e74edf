`timescale 1ns/1ps

package csa_ref_pkg;

  // slot types
  localparam logic [2:0] SLOT_EMPTY = 3'd0;
  localparam logic [2:0] SLOT_REQ   = 3'd1;
  localparam logic [2:0] SLOT_SNP   = 3'd2;
  localparam logic [2:0] SLOT_RSP   = 3'd3;
  localparam logic [2:0] SLOT_DATA  = 3'd4;

  // opcodes
  localparam logic [7:0] RD_SHARED   = 8'h01;
  localparam logic [7:0] RD_OWN      = 8'h02;
  localparam logic [7:0] CLEAN_EVICT = 8'h03;
  localparam logic [7:0] DIRTY_EVICT = 8'h04;
  localparam logic [7:0] FLUSH_ACK   = 8'h05;
  localparam logic [7:0] SNP_INV     = 8'h41;
  localparam logic [7:0] SNP_DATA    = 8'h42;
  localparam logic [7:0] SNP_CUR     = 8'h43;
  localparam logic [7:0] BI_INV      = 8'h48;
  localparam logic [7:0] FLUSH       = 8'h49;
  localparam logic [7:0] RSP_I       = 8'h51;
  localparam logic [7:0] RSP_S       = 8'h52;
  localparam logic [7:0] RSP_O       = 8'h53;
  localparam logic [7:0] BI_ACK      = 8'h58;
  localparam logic [7:0] GO_S        = 8'h61;
  localparam logic [7:0] GO_O        = 8'h62;
  localparam logic [7:0] GO_WB       = 8'h63;

  // credit kinds, also the channel numbers
  localparam int CR_REQ  = 0;
  localparam int CR_SNP  = 1;
  localparam int CR_RSP  = 2;
  localparam int CR_LINE = 3;

  // filter states as a set of possibilities; B is an L way whose BI_ACK has not passed
  typedef logic [4:0] state_t;
  localparam state_t ST_I = 5'b00001;
  localparam state_t ST_S = 5'b00010;
  localparam state_t ST_O = 5'b00100;
  localparam state_t ST_L = 5'b01000;
  localparam state_t ST_B = 5'b10000;
  localparam state_t ST_ANY = 5'b11111;

  // snoop outcomes as a set of possibilities
  localparam logic [3:0] ANS_MISS  = 4'b0001;
  localparam logic [3:0] ANS_WB    = 4'b0010;
  localparam logic [3:0] ANS_SHARE = 4'b0100;
  localparam logic [3:0] ANS_FWD   = 4'b1000;

  // tracker membership when a snoop was forwarded
  localparam int TRK_NO    = 0;
  localparam int TRK_YES   = 1;
  localparam int TRK_MAYBE = 2;

  localparam int TRACKER_ENTRIES = 16;
  localparam int WAYS = 4;

  typedef logic [37:0] line_t;

  function automatic logic [7:0] hdr_op(logic [127:0] h);
    return h[7:0];
  endfunction

  function automatic logic [11:0] hdr_txn(logic [127:0] h);
    return h[19:8];
  endfunction

  function automatic logic [43:0] hdr_addr(logic [127:0] h);
    return h[63:20];
  endfunction

  function automatic line_t hdr_line(logic [127:0] h);
    return h[63:26];
  endfunction

  function automatic logic hdr_data(logic [127:0] h);
    return h[64];
  endfunction

  function automatic logic [62:0] hdr_attr(logic [127:0] h);
    return h[127:65];
  endfunction

  function automatic string state_name(state_t m);
    string s;
    s = "";
    if (m[0]) s = {s, "I"};
    if (m[1]) s = {s, "S"};
    if (m[2]) s = {s, "O"};
    if (m[3]) s = {s, "L"};
    if (m[4]) s = {s, "B"};
    if (s == "") s = "-";
    return s;
  endfunction

  function automatic string answer_name(logic [3:0] a);
    string s;
    s = "";
    if (a[0]) s = {s, " RSP_I"};
    if (a[1]) s = {s, " RSP_I+data"};
    if (a[2]) s = {s, " RSP_S"};
    if (a[3]) s = {s, " forward"};
    if (s == "") s = " none";
    return s;
  endfunction

  // credits held by one sender, counted from the receiver's returns
  class csa_credit;
    string name;
    int    places[4];
    int    count[4];
    int    lowest[4];

    function new(string name, int req, int snp, int rsp, int line);
      this.name = name;
      places[0] = req;
      places[1] = snp;
      places[2] = rsp;
      places[3] = line;
      for (int k = 0; k < 4; k++) lowest[k] = places[k];
      restart();
    endfunction

    function void restart();
      for (int k = 0; k < 4; k++) count[k] = 0;
    endfunction

    function string give(logic [7:0] crd);
      string err;
      err = "";
      for (int k = 0; k < 4; k++) begin
        int n;
        n = int'(crd[2*k +: 2]);
        if (n > 2) err = {err, $sformatf("%s credit %0d returns %0d in one cycle; ", name, k, n)};
        count[k] += n;
        if (count[k] > places[k])
          err = {err, $sformatf("%s credit %0d at %0d exceeds its %0d places; ", name, k, count[k], places[k])};
      end
      return err;
    endfunction

    function bit can_take(int chan, bit data);
      return count[chan] > 0 && (!data || count[CR_LINE] > 0);
    endfunction

    function string take(int chan, bit data);
      string err;
      err = "";
      if (count[chan] <= 0) err = {err, $sformatf("%s header sent on channel %0d without a credit; ", name, chan)};
      count[chan]--;
      if (count[chan] < lowest[chan]) lowest[chan] = count[chan];
      if (data) begin
        if (count[CR_LINE] <= 0) err = {err, $sformatf("%s line sent without a line credit; ", name)};
        count[CR_LINE]--;
        if (count[CR_LINE] < lowest[CR_LINE]) lowest[CR_LINE] = count[CR_LINE];
      end
      return err;
    endfunction

    function string exact();
      string err;
      err = "";
      for (int k = 0; k < 4; k++)
        if (count[k] != places[k])
          err = {err, $sformatf("%s credit %0d holds %0d of %0d places; ", name, k, count[k], places[k])};
      return err;
    endfunction
  endclass

  // the filter table, request tracker and recovery, as far as the ports reveal them. A state is a
  // set of possibilities, because a message from the model passes the filter at a moment that is
  // seen only later on ltx.
  class csa_filter_ref;
    typedef struct {
      line_t      line;
      logic [7:0] op;
    } event_t;

    state_t     state[line_t];
    longint     held_at[line_t];
    event_t     events[$];
    state_t     window[line_t];
    bit         window_touched[line_t];

    // tracker stamps
    longint     rd_erx[line_t];
    longint     rd_ltx[line_t];
    longint     go_lrx[line_t];
    longint     go_cycle[line_t];
    logic [11:0] rd_txn[line_t];
    bit         rd_own[line_t];
    // tracked reads whose lines a link reset took out of the table; until they are placed again a
    // snoop of the line is forwarded
    bit         placing[line_t];
    // lines whose grant lrx has taken and the model has not, at a link reset
    bit         grant_inside[line_t];
    bit         go_wb_wait[line_t];
    logic [1:0] wb_recovery[line_t];
    // write-backs that ltx has sent, -1 until lrx takes a GO_WB of the line and then that cycle
    longint     wb_sent[line_t];

    bit         recovery_yes;
    bit         recovery_no;
    longint     now;

    function new();
      recovery_yes = 0;
      recovery_no = 1;
      now = 0;
    endfunction

    function state_t get(line_t x);
      return state.exists(x) ? state[x] : ST_I;
    endfunction

    // held_at is the last cycle in which the line may have held a way
    function void put(line_t x, state_t m);
      if (m != ST_I || get(x) != ST_I) held_at[x] = now;
      if (m != ST_I || state.exists(x)) state[x] = m;
    endfunction

    static function state_t step(logic [7:0] op, state_t m, int tracked);
      state_t r;
      state_t target;
      state_t leaving;
      state_t rest;
      leaving = m & (ST_L | ST_B);
      rest = m & ~leaving;
      r = 0;
      case (op)
        RD_SHARED: begin
          if (m[0] || m[1]) r |= ST_S;
          if (m[2]) r |= ST_O;
          if (leaving != 0) r |= ST_S | leaving;
        end
        RD_OWN: r = leaving | ST_O;
        CLEAN_EVICT: r = ST_I;
        DIRTY_EVICT: r = m[0] ? ST_L | ST_I : ST_L;
        RSP_I, RSP_S, RSP_O: begin
          // a response never changes a leaving way
          target = op == RSP_I ? ST_I : op == RSP_S ? ST_S : ST_O;
          if (rest != 0)
            case (tracked)
              TRK_NO: r = target;
              TRK_YES: r = rest;
              default: r = rest | target;
            endcase
          r |= leaving;
        end
        BI_ACK: r = (m & ~ST_B) | ST_I | (m[4] ? ST_L : 5'b0);
        default: r = m;
      endcase
      return r;
    endfunction

    // every state that the line may take while its in-flight messages pass
    function state_t closure(line_t x);
      state_t m;
      m = get(x);
      foreach (events[i])
        if (events[i].line == x) m |= step(events[i].op, m, TRK_MAYBE);
      return m;
    endfunction

    function bit in_flight(line_t x);
      foreach (events[i])
        if (events[i].line == x) return 1;
      return 0;
    endfunction

    function void touch(line_t x);
      if (window.exists(x)) begin
        window[x] |= closure(x);
        window_touched[x] = 1;
      end
    endfunction

    // a model message accepted on erx
    function void erx_message(logic [127:0] h, longint stamp);
      event_t e;
      line_t x;
      logic [7:0] op;
      x = hdr_line(h);
      op = hdr_op(h);
      // only the FLUSH_ACK of the last link reset's FLUSH ends recovery, and the caller, which sees
      // the FLUSHes on etx, tells it with recovery_may_end
      if (!(op inside {RD_SHARED, RD_OWN, CLEAN_EVICT, DIRTY_EVICT, RSP_I, RSP_S, RSP_O, BI_ACK})) return;
      e.line = x;
      e.op = op;
      events.push_back(e);
      if (op == DIRTY_EVICT || op == BI_ACK) wb_recovery[x] = {recovery_yes, 1'b0};
      if (op == RD_SHARED || op == RD_OWN) rd_erx[x] = stamp;
      touch(x);
    endfunction

    function int find_event(line_t x, logic [7:0] op);
      foreach (events[i])
        if (events[i].line == x && events[i].op == op) return i;
      return -1;
    endfunction

    // lines of the set that certainly hold a way now
    function int set_occupied(line_t x, bit exclude_self);
      int n;
      n = 0;
      foreach (state[y])
        if (y[7:0] == x[7:0] && !(exclude_self && y == x) && !state[y][0] && !in_flight(y)) n++;
      return n;
    endfunction

    // lines of the set that hold or want a way, or held one within the last cycles
    function int set_recent(line_t x, longint span);
      int n;
      n = 0;
      foreach (held_at[y])
        if (y[7:0] == x[7:0] && (closure(y) != ST_I || held_at[y] + span >= now)) n++;
      foreach (events[i])
        if (events[i].line[7:0] == x[7:0] && !held_at.exists(events[i].line)) begin
          bit seen;
          seen = 0;
          for (int k = 0; k < i; k++)
            if (events[k].line == events[i].line) seen = 1;
          if (!seen) n++;
        end
      return n;
    endfunction

    function string set_text(line_t x);
      string t;
      t = "";
      foreach (held_at[y])
        if (y[7:0] == x[7:0]) t = {t, $sformatf(" %h:%s@%0d", y, state_name(closure(y)), held_at[y])};
      return t;
    endfunction

    function int tracked_lines();
      int n;
      n = 0;
      foreach (rd_ltx[y])
        if (!go_lrx.exists(y) || go_lrx[y] < rd_ltx[y]) n++;
      return n;
    endfunction

    // a model request or eviction seen on ltx has passed the filter
    function string commit_request(logic [127:0] h, logic [7:0] op, bit optional, longint stamp);
      int k;
      line_t x;
      state_t prior;
      string err;
      err = "";
      x = hdr_line(h);
      k = find_event(x, op);
      if (k < 0) begin
        if (!optional) err = $sformatf("request %02h for line %h left on ltx without passing the model's order", op, x);
        return err;
      end
      events.delete(k);
      prior = get(x);
      if ((op == RD_SHARED && prior == ST_I) || (op == RD_OWN && prior == ST_I)) begin
        if (set_occupied(x, 1) >= WAYS)
          err = $sformatf("line %h allocated in set %02h while every way certainly held a line", x, x[7:0]);
      end
      put(x, step(op, prior, TRK_NO));
      if (op == RD_SHARED || op == RD_OWN) begin
        rd_ltx[x] = stamp;
        rd_txn[x] = hdr_txn(h);
        rd_own[x] = op == RD_OWN;
        if (tracked_lines() > TRACKER_ENTRIES)
          err = {err, $sformatf("%0d requests tracked at once, more than %0d entries", tracked_lines(), TRACKER_ENTRIES)};
      end
      touch(x);
      return err;
    endfunction

    // a DIRTY_EVICT that leaves with its data holds its way in L
    function void leaving(line_t x);
      if (get(x)[3]) put(x, ST_L);
    endfunction

    // a back-invalidation's write-back seen on ltx; a dirty one stays L until its last slot
    function void commit_bi(line_t x, bit dirty);
      int k;
      k = find_event(x, BI_ACK);
      if (k >= 0) events.delete(k);
      put(x, dirty ? ST_L : ST_I);
      touch(x);
    endfunction

    // last data slot of a write-back sent on ltx, or a write-back sent without its data. A write-back
    // decided in recovery keeps its way L until its GO_WB, also where recovery has ended since. The
    // decision came between the write-back's arrival on erx and its header on ltx.
    function void writeback_done(line_t x);
      state_t m;
      bit maybe;
      bit surely;
      m = get(x);
      maybe = wb_recovery.exists(x) ? wb_recovery[x][1] : recovery_yes;
      surely = wb_recovery.exists(x) ? wb_recovery[x][0] : recovery_yes && !recovery_no;
      if (m[3]) begin
        if (surely) put(x, m);
        else if (maybe) put(x, m | ST_I);
        else put(x, m & ~ST_L | ST_I);
        if (maybe) go_wb_wait[x] = 1;
      end
      wb_sent[x] = -1;
      wb_recovery.delete(x);
      held_at[x] = now;
      touch(x);
    endfunction

    // recovery as a write-back's header leaves on ltx, after its decision
    function void writeback_decided(line_t x);
      if (!wb_recovery.exists(x)) wb_recovery[x] = {recovery_yes, 1'b0};
      wb_recovery[x][0] = recovery_yes && !recovery_no;
    endfunction

    // a GO_WB taken on lrx ends a way that waits for it
    function void go_wb(line_t x);
      if (wb_sent.exists(x)) wb_sent[x] = now;
      if (!go_wb_wait.exists(x)) return;
      go_wb_wait.delete(x);
      put(x, get(x) | ST_I);
      touch(x);
    endfunction

    // a model snoop response seen on ltx has passed the filter
    function void commit_response(logic [127:0] h, int tracked);
      int k;
      line_t x;
      x = hdr_line(h);
      k = find_event(x, hdr_op(h));
      if (k >= 0) events.delete(k);
      put(x, step(hdr_op(h), get(x), tracked));
      touch(x);
    endfunction

    function int tracked_at_forward(line_t x, longint arrived, longint forwarded);
      longint rd_seen;
      longint rd_sent;
      longint go;
      rd_seen = rd_ltx.exists(x) ? rd_ltx[x] : -1;
      rd_sent = rd_erx.exists(x) ? rd_erx[x] : -1;
      go = go_lrx.exists(x) ? go_lrx[x] : -1;
      // a granted read may stay tracked until the snoops that arrived ahead of its grant have
      // passed, so only a line that was never read is certainly untracked
      if (rd_seen >= 0 && rd_seen < arrived && go < rd_seen) return TRK_YES;
      if (rd_sent < 0 && go < 0) return TRK_NO;
      return TRK_MAYBE;
    endfunction

    // a grant frees only the tracker entry of the read that it answers. One that answers no read of
    // the table, such as a read from before a reset, may enter its line.
    function void grant(line_t x, logic [11:0] txn, state_t granted, longint stamp);
      if (rd_ltx.exists(x) && rd_txn.exists(x) && rd_txn[x] == txn) begin
        go_lrx[x] = stamp;
        go_cycle[x] = now;
        return;
      end
      put(x, get(x) | granted);
      touch(x);
    endfunction

    // a request from before a link reset that may still pass the filter
    function void carry(line_t x, logic [7:0] op);
      event_t e;
      e.line = x;
      e.op = op;
      events.push_back(e);
      if (op == DIRTY_EVICT || op == BI_ACK) wb_recovery[x] = {recovery_yes, 1'b0};
      // with no back-invalidation open, a BI_ACK's write-back keeps its line L in recovery
      if (op == BI_ACK) put(x, get(x) | ST_L);
      touch(x);
    endfunction

    // a back-invalidation seen on etx: the victim holds a way, is not tracked, and its set was full
    // within the last span cycles, which reach back to the oldest request of the set still waiting.
    // The victim is held to the same span, because a stalled model can leave the BI_INV in the
    // snoop queue for thousands of cycles after the filter chose it.
    function string back_invalidate(line_t x, longint stamp, longint span);
      string err;
      state_t m;
      err = "";
      m = closure(x);
      if (m == ST_I && (!held_at.exists(x) || held_at[x] + span < now))
        err = $sformatf("back-invalidation of line %h, which is not in the filter", x);
      if (rd_ltx.exists(x) && rd_ltx[x] < stamp && (!go_lrx.exists(x) || go_lrx[x] < rd_ltx[x]))
        err = {err, $sformatf("back-invalidation of line %h, whose request is in the tracker", x)};
      // the four ways and the held request
      if (set_recent(x, span) < WAYS + 1)
        err = {err, $sformatf("back-invalidation of line %h while set %02h had a free way (%s)", x, x[7:0], set_text(x))};
      put(x, ST_B);
      touch(x);
      return err;
    endfunction

    function bit window_may_hold(line_t x, state_t m);
      state_t w;
      w = closure(x);
      if (window.exists(x)) w |= window[x];
      return (w & m) != 0;
    endfunction

    function void open_window(line_t x);
      window[x] = closure(x);
      window_touched[x] = in_flight(x);
    endfunction

    function state_t close_window(line_t x, output bit touched);
      state_t m;
      m = window.exists(x) ? (window[x] | closure(x)) : closure(x);
      touched = window_touched.exists(x) ? window_touched[x] : 1;
      window.delete(x);
      window_touched.delete(x);
      return m;
    endfunction

    static function logic [3:0] answers(state_t states, logic [7:0] op, bit rec_yes, bit rec_no);
      logic [3:0] a;
      bit keeps;
      keeps = op == SNP_DATA || op == SNP_CUR;
      a = 0;
      if (states[4]) a |= ANS_FWD;
      if (rec_yes) begin
        if (states[0]) a |= ANS_FWD;
        if (states[1]) a |= keeps ? ANS_SHARE : ANS_FWD;
        if (states[2]) a |= ANS_FWD;
        if (states[3]) a |= ANS_MISS | ANS_WB;
      end
      if (rec_no) begin
        if (states[0]) a |= ANS_MISS;
        if (states[1]) a |= keeps ? ANS_SHARE : ANS_FWD;
        if (states[2]) a |= ANS_FWD;
        if (states[3]) a |= ANS_MISS | ANS_WB;
      end
      return a;
    endfunction

    // narrows a line's state by an answer, when nothing else could have moved it
    function void learn(line_t x, logic [3:0] answer, logic [7:0] op);
      state_t m;
      state_t keep;
      bit keeps;
      if (in_flight(x) || !recovery_no || recovery_yes || placing.exists(x)) return;
      keeps = op == SNP_DATA || op == SNP_CUR;
      m = get(x);
      keep = 0;
      if (answer == ANS_MISS) keep = ST_I | ST_L;
      if (answer == ANS_WB) keep = ST_L;
      if (answer == ANS_SHARE) keep = ST_S;
      if (answer == ANS_FWD) keep = (keeps ? ST_O : ST_S | ST_O) | ST_B;
      if ((m & keep) != 0) put(x, m & keep);
    endfunction

    function void unknown(line_t x);
      put(x, ST_ANY);
      touch(x);
    endfunction

    function void grant_waits(line_t x);
      grant_inside[x] = 1;
    endfunction

    // A read that ltx took whole stays tracked, and its line is placed again as S or O. One whose
    // grant has arrived may have left the tracker before the reset, and its line then stays I.
    // A granted read leaves the tracker once the snoops that lrx took ahead of its grant are
    // decided, so it may still be there if one of them is open (undecided from the stamp on) or
    // the grant is recent. A grant that has not yet reached the model may also keep its line
    // tracked, since the model can take it after FLUSH.
    function void link_reset(longint undecided);
      state_t placed;
      line_t gone[$];
      state.delete();
      go_wb_wait.delete();
      wb_recovery.delete();
      events.delete();
      placing.delete();
      foreach (rd_ltx[x]) begin
        placed = rd_own.exists(x) && rd_own[x] ? ST_O : ST_S | ST_O;
        if (go_lrx.exists(x) && go_lrx[x] >= rd_ltx[x]) begin
          if (go_lrx[x] < undecided && go_cycle[x] + 100 < now && !grant_inside.exists(x)) begin
            gone.push_back(x);
            continue;
          end
          placed |= ST_I;
        end
        put(x, placed);
        placing[x] = 1;
      end
      foreach (gone[i]) begin
        rd_ltx.delete(gone[i]);
        rd_txn.delete(gone[i]);
        go_lrx.delete(gone[i]);
      end

      // A write-back that ltx sent before the reset keeps its line L until its GO_WB. One whose
      // GO_WB lrx took in the last cycles may still be held so.
      gone.delete();
      foreach (wb_sent[x])
        if (wb_sent[x] < 0 || wb_sent[x] + 20 >= now) begin
          put(x, get(x) | ST_L | ST_I);
          if (wb_sent[x] < 0) go_wb_wait[x] = 1;
        end else begin
          gone.push_back(x);
        end
      foreach (gone[i]) wb_sent.delete(gone[i]);
      grant_inside.delete();
      foreach (window[x]) window[x] = ST_ANY;
      recovery_yes = 1;
      recovery_no = 0;
    endfunction

    function void emu_reset();
      foreach (window[x]) window[x] |= closure(x);
      placing.delete();
      rd_own.delete();
      state.delete();
      go_wb_wait.delete();
      wb_recovery.delete();
      wb_sent.delete();
      events.delete();
      rd_erx.delete();
      rd_ltx.delete();
      go_lrx.delete();
      rd_txn.delete();
      // an emulator reset that begins during recovery ends it
      recovery_may_end();
    endfunction

    function void recovery_over();
      recovery_yes = 0;
      recovery_no = 1;
    endfunction

    function void recovery_may_end();
      if (recovery_yes) recovery_no = 1;
    endfunction
  endclass

endpackage
