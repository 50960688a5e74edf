`timescale 1ns/1ps

module csa_tb;

  import csa_ref_pkg::*;
  import csa_tb_pkg::*;

  localparam int HDR_QUEUE_DEPTH = 8;

  // register map
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_THRESHOLD  = 12'h00C;
  localparam logic [11:0] REG_LRX_FLITS  = 12'h010;
  localparam logic [11:0] REG_LTX_FLITS  = 12'h014;
  localparam logic [11:0] REG_LOCAL      = 12'h018;
  localparam logic [11:0] REG_FORWARDED  = 12'h01C;
  localparam logic [11:0] REG_BACK_INVAL = 12'h020;

  // opcodes of the host's and the model's own traffic, passed through unchanged
  localparam logic [7:0] HOST_READ     = 8'h11;
  localparam logic [7:0] HOST_WRITE    = 8'h12;
  localparam logic [7:0] MODEL_DATA    = 8'h71;
  localparam logic [7:0] MODEL_DONE    = 8'h72;
  localparam logic [7:0] HOST_NOTE     = 8'h64;
  localparam logic [7:0] SNP_OTHER     = 8'h44;

  string test;
  real   period_ns;
  real   emu_ns;
  int    seed;

  // ports
  logic         link_clk = 0;
  logic         link_rst_n = 0;
  logic         lrx_valid = 0;
  logic         lrx_ready;
  logic [255:0] lrx_data = '0;
  logic [5:0]   lrx_slot = '0;
  logic         lrx_first = 0;
  logic [7:0]   lrx_crd;
  logic         ltx_valid;
  logic         ltx_ready = 0;
  logic [255:0] ltx_data;
  logic [5:0]   ltx_slot;
  logic         ltx_first;
  logic [7:0]   ltx_crd = '0;
  logic         emu_clk = 0;
  logic         emu_rst_n = 0;
  logic         erx_valid = 0;
  logic         erx_ready;
  logic [255:0] erx_data = '0;
  logic [5:0]   erx_slot = '0;
  logic [7:0]   erx_crd;
  logic         etx_valid;
  logic         etx_ready = 0;
  logic [255:0] etx_data;
  logic [5:0]   etx_slot;
  logic [7:0]   etx_crd = '0;
  logic         cfg_clk = 0;
  logic         cfg_rst_n = 0;
  logic         csr_awvalid = 0;
  logic         csr_awready;
  logic [11:0]  csr_awaddr = '0;
  logic         csr_wvalid = 0;
  logic         csr_wready;
  logic [31:0]  csr_wdata = '0;
  logic [3:0]   csr_wstrb = '0;
  logic         csr_bvalid;
  logic         csr_bready = 0;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid = 0;
  logic         csr_arready;
  logic [11:0]  csr_araddr = '0;
  logic         csr_rvalid;
  logic         csr_rready = 0;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_irq;
  logic         test_clk = 0;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  csa dut (.*);

  // run settings
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("emu_ns=%f", emu_ns)) emu_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("trace=%h", trace_line));
    void'($value$plusargs("fail_print=%d", fail_print));
    void'($urandom(seed));
  end

  // clocks: cfg_clk is link_clk divided by two, rising with it
  initial begin
    #(0.25);
    forever begin
      link_clk = 1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      link_clk = 0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    #(0.61);
    forever begin
      emu_clk = 1;
      #(emu_ns / 2.0);
      emu_clk = 0;
      #(emu_ns / 2.0);
    end
  end

  // failures
  int     errors = 0;
  int     link_cycle = 0;
  int     emu_cycle = 0;
  int     cfg_cycle = 0;
  longint stamp_count = 0;

  function automatic longint stamp();
    stamp_count++;
    return stamp_count;
  endfunction

  int     fail_print = 60;

  function automatic void fail(string what);
    errors++;
    if (errors <= fail_print) $display("BENCH FAIL at %.3f ns, link cycle %0d: %s", $realtime, link_cycle, what);
    if (errors == fail_print) $display("further failures are only counted");
  endfunction

  line_t trace_line = '1;

  function automatic void trace(line_t x, string what);
    if (x == trace_line || (trace_line < 256 && x[7:0] == trace_line[7:0]))
      $display("trace %.3f ns line %h [%s]: %s", $realtime, x, state_name(filter.closure(x)), what);
  endfunction

  function automatic void check(string err);
    if (err != "") fail(err);
  endfunction

  // traffic knobs
  bit host_gen = 0;
  bit host_saturate = 0;
  int host_backlog = 40;
  int mix_snoop = 4;
  int mix_write = 1;
  int mix_read = 2;
  int snoop_hit_pct = 50;
  int host_grant_delay = 3;
  int host_credit_delay = 1;
  int ltx_ready_pct = 100;
  int host_places[4] = '{8, 8, 8, 32};
  int next_host_req_places = 0;
  bit ltx_withhold[4] = '{0, 0, 0, 0};
  // request credits that the host may still return, -1 for no limit
  int ltx_req_allowance = -1;
  bit host_hold_grants = 0;
  bit host_hold_go_wb = 0;
  bit host_pairs = 0;
  bit model_pairs = 0;

  bit model_gen = 0;
  int model_req_permille = 150;
  int model_max_out = 12;
  int model_cap = 24;
  int model_delay = 1;
  int model_places[4] = '{8, 8, 8, 32};
  int etx_ready_pct = 100;
  bit etx_withhold[4] = '{0, 0, 0, 0};
  int stall_permille = 0;
  int stall_min = 0;
  int stall_max = 0;
  bit model_stalled = 0;
  int stall_left = 0;
  bit model_hold_answers = 0;
  bit model_paused = 0;
  int flush_pause = 0;
  int snoop_pause_until = 0;
  int model_bi_delay = 0;
  bit model_evict_all = 0;
  bit flush_ack_hold = 0;
  int flush_acks_owed = 0;

  // objects
  csa_credit     lrx_pool;
  csa_credit     ltx_pool;
  csa_credit     erx_pool;
  csa_credit     etx_pool;
  slot_sender    host_tx;
  slot_sender    model_tx;
  slot_receiver  host_rx;
  slot_receiver  model_rx;
  csa_filter_ref filter;

  // address pool
  line_t pool[$];
  line_t misses[$];
  bit    pinned[line_t];

  // scoreboards
  typedef struct {
    msg_t   m;
    longint seq;
    longint at;
    bit     optional;
    bit     converted;
    bit     may_convert;
  } expect_t;

  expect_t exp_etx_req[$];
  expect_t exp_etx_rsp[$];
  expect_t exp_ltx_req[$];
  expect_t exp_ltx_rsp[$];
  expect_t exp_bi_wb[$];
  expect_t exp_answer[$];

  typedef struct {
    msg_t   m;
    bit     sent;
    longint seq;
    longint at;
    int     flit_cycle;
    int     sent_cycle;
    bit     fwd;
    longint fwd_at;
    int     fwd_cycle;
    int     tracked;
    bit     o_possible;
    bit     o_certain;
    bit     have_rsp;
    msg_t   rsp;
    int     rsp_cycle;
    longint rsp_at;
    bit     committed;
    bit     emu_touched;
    bit     rec_yes;
    bit     rec_no;
    bit     timer_checked;
  } snoop_t;

  snoop_t snoops[int];
  int     snoop_of_line[line_t];
  // snoops of a link reset: 1 forwarded before it, 2 may still reach the model ahead of FLUSH,
  // 3 dropped
  int     abandoned[int];
  msg_t   late_answers[int];
  int     answered[int];
  int     snoop_txn = 0;

  typedef struct {
    int sent_cycle;
    int done_cycle;
  } finished_t;

  finished_t finished_o[$];

  typedef struct {
    msg_t m;
    int   due;
  } job_t;

  job_t grants[$];
  job_t held_grants[$];
  job_t go_wbs[$];
  logic [7:0] host_req[int];
  bit         host_req_abandoned[int];
  int         host_txn = 0;

  // model
  typedef struct {
    int           st;
    bit           dirty;
    logic [511:0] data;
  } mline_t;

  typedef struct {
    line_t      line;
    logic [7:0] op;
    logic [43:0] addr;
    bit         sent;
    bit         flush;
    bit         given;
    bit         in_recovery;
    bit         gone;
    mline_t     saved;
  } mpend_t;

  mline_t mcache[line_t];
  mpend_t mpend[int];
  int     mpend_line[line_t];
  line_t  mbi[int];
  int     mbi_line[line_t];
  bit     stale[int];
  int     model_txn = 0;
  bit     model_quiet = 0;
  bit     flushing = 0;
  job_t   minbox[$];
  job_t   bi_wait[$];
  int     model_requests = 0;

  // line data: bits 25:0 a version, 63:26 the line
  logic [511:0] written[logic [63:0]];
  int           latest[line_t];
  int           top_ver[line_t];
  bit           loss_ok[line_t];
  int           host_ver[line_t];
  logic [511:0] host_line[line_t];
  // lines that the host writes as soon as an RSP_I of them reaches it
  bit           write_after_answer[line_t];

  // what the model certainly holds, from the grant's place on lrx
  int     hold_state[line_t];
  longint hold_go_seq[line_t];
  longint go_seq[int];

  // link partner state
  longint lrx_seq = 0;
  longint ltx_pos = 0;
  bit     lrx_presented = 0;
  int     lrx_flit_beat = 0;
  int     lrx_flit_cycle = 0;
  bit     lrx_force = 0;
  bit     lrx_open = 0;
  msg_t   lrx_open_msg;
  bit     beat_started[2];
  msg_t   beat_msg[2];
  int     ltx_beat = 0;
  int     ltx_owed[4] = '{0, 0, 0, 0};
  typedef struct {
    int due;
    int chan;
    bit data;
  } credit_due_t;
  credit_due_t ltx_due[$];
  int     ltx_hdr_cycle = 0;
  expect_t ltx_cur;
  bit     ltx_cur_valid = 0;
  bit     ltx_cur_bi = 0;
  bit     wb_active[line_t];
  bit     flush_expected = 0;
  bit     flush_allowed = 0;
  // link resets after which no FLUSH may come, and the first FLUSH after each link reset
  string  flush_banned[int];
  real    first_flush_at[int];
  bit     etx_grace = 0;
  longint flush_ack_at = 0;
  int     link_release_cycle = -1;
  bit     first_lrx_pending = 0;

  // model port state
  bit     erx_presented = 0;
  bit     erx_force = 0;
  bit     erx_keep_valid = 0;
  bit     erx_started[2];
  msg_t   erx_msg[2];
  int     etx_owed[4] = '{0, 0, 0, 0};
  credit_due_t etx_due[$];
  int     emu_release_cycle = -1;
  bit     first_erx_pending = 0;
  bit     erx_wait_link = 0;
  int     erx_wait_from = 0;
  bit     emu_window = 0;
  int     emu_window_end = 0;

  // counts
  int     lrx_flits = 0;
  int     ltx_flits = 0;
  int     local_answers = 0;
  int     forwarded = 0;
  int     back_invals = 0;
  longint last_local_seq = -1;
  int     filter_ops = 0;
  int     window_ops = 0;
  int     window_cycles = 0;
  longint window_from = -1;
  longint window_to = -1;
  int     latency_max = 0;
  int     latency_count = 0;
  bit     latency_check = 0;
  int     latency_limit = 24;
  int     wb_latency_limit = 0;
  bit     emu_reset_seen = 0;

  logic [3:0] last_answer[line_t];
  bit     bi_open[line_t];
  bit     bi_acked[line_t];
  bit     bi_leaving[line_t];
  int     req_erx_cycle[line_t];
  line_t  watch_line = '1;
  longint watch_rd_at = 0;
  line_t  erx_watch = '1;
  real    erx_watch_at = 0;
  real    link_release_at = 0;
  longint watch_bi_ack_at = 0;
  line_t  answer_then_request = '1;
  line_t  answer_then_evict = '1;
  bit     last_answer_data[line_t];
  logic [7:0] evict_op[line_t];
  bit     evict_data[line_t];
  // the last eviction header of each line on ltx, back-invalidation write-backs included
  logic [7:0] wb_header_op[line_t];
  bit     wb_header_data[line_t];
  longint evict_pos[line_t];
  longint late_answer_pos[line_t];
  int     go_wb_taken[line_t];
  line_t  stall_wb_line = '1;
  logic [7:0] stall_wb_snoop = SNP_INV;
  int     ltx_stall = 0;
  int     exhaust_count = 0;
  int     link_resets = 0;
  int     flush_epoch[$];
  bit     answer_carried[logic [63:0]];
  int     etx_requests = 0;
  int     etx_responses = 0;

  // register shadows
  int     threshold = 'hF00;
  bit     irq_enable = 1;
  int     cfg_write_cycle = -1000;
  bit     irq_seen = 0;

  function automatic logic [63:0] version_key(line_t x, int version);
    return {x, 26'(version)};
  endfunction

  function automatic logic [511:0] new_data(line_t x, int version);
    logic [511:0] d;
    d = random_line();
    d[63:0] = version_key(x, version);
    written[version_key(x, version)] = d;
    return d;
  endfunction

  function automatic void line_init(line_t x);
    if (latest.exists(x)) return;
    latest[x] = 0;
    top_ver[x] = 0;
    loss_ok[x] = 0;
    host_ver[x] = 0;
    host_line[x] = new_data(x, 0);
  endfunction

  // data of a coherent line reaching the host
  function automatic void host_data_in(line_t x, logic [511:0] d, string what);
    int version;
    version = int'(d[25:0]);
    line_init(x);
    if (d[63:26] != x || !written.exists(version_key(x, version)) || written[version_key(x, version)] != d) begin
      fail($sformatf("%s of line %h carries data that the model never wrote", what, x));
      return;
    end
    if (version < host_ver[x] && !loss_ok[x])
      fail($sformatf("%s of line %h brings version %0d after version %0d, so the host loses the newer data", what, x,
                     version, host_ver[x]));
    host_ver[x] = version;
    host_line[x] = d;
  endfunction

  // a host write of a line that the model has given up
  function automatic void host_write(line_t x);
    int version;
    line_init(x);
    version = top_ver[x] + 1;
    top_ver[x] = version;
    latest[x] = version;
    loss_ok[x] = 0;
    host_ver[x] = version;
    host_line[x] = new_data(x, version);
  endfunction

  function automatic void written_after_answer(line_t x, logic [7:0] op);
    if (op != RSP_I || !write_after_answer.exists(x)) return;
    write_after_answer.delete(x);
    host_write(x);
    trace(x, $sformatf("host wrote version %0d", host_ver[x]));
  endfunction

  function automatic logic [43:0] line_addr(line_t x);
    return {x, 6'($urandom)};
  endfunction

  function automatic int next_model_txn();
    do model_txn = (model_txn + 1) % 4096;
    while (mpend.exists(model_txn) || mbi.exists(model_txn) || stale.exists(model_txn) || model_txn == 0);
    return model_txn;
  endfunction

  function automatic int next_snoop_txn();
    do snoop_txn = (snoop_txn + 1) % 4096;
    while (snoops.exists(snoop_txn) || abandoned.exists(snoop_txn) ||
           (answered.exists(snoop_txn) && answered[snoop_txn] + 2000 > link_cycle));
    return snoop_txn;
  endfunction

  function automatic int next_host_txn();
    do host_txn = (host_txn + 1) % 4096;
    while (host_req.exists(host_txn) || host_req_abandoned.exists(host_txn));
    return host_txn;
  endfunction

  // reads of a struct-valued associative array sit behind an if of their own, because in
  // exists(k) || a[k].field the simulator evaluates both sides and so creates the entry
  function automatic bit snoop_sent(int t);
    if (!snoops.exists(t)) return 0;
    return snoops[t].sent;
  endfunction

  function automatic bit snoop_forwarded(int t);
    if (!snoops.exists(t)) return 0;
    return snoops[t].fwd;
  endfunction

  function automatic bit line_dirty(line_t x);
    if (!mcache.exists(x)) return 0;
    return mcache[x].dirty;
  endfunction

  function automatic int line_held(line_t x);
    if (!mcache.exists(x)) return 0;
    return mcache[x].st;
  endfunction

  // outstanding snoops take in every new possibility of recovery
  function automatic void recovery_touch();
    foreach (snoops[t]) begin
      if (!snoops[t].sent) continue;
      snoops[t].rec_yes |= filter.recovery_yes;
      snoops[t].rec_no |= filter.recovery_no;
    end
  endfunction

  // filter operations, also summed for the messages taken on lrx or erx inside the filter window
  function automatic void count_ops(int n, longint at);
    filter_ops += n;
    if (window_from >= 0 && at > window_from && (window_to < 0 || at < window_to)) window_ops += n;
  endfunction

  // host
  function automatic void host_new_snoop(line_t x, logic [7:0] op);
    int txn;
    msg_t m;
    if (snoop_of_line.exists(x)) return;
    txn = next_snoop_txn();
    m = make_msg(CR_SNP, op, 12'(txn), line_addr(x), 0, random_attr(), '0);
    snoops[txn] = '{m: m, default: 0};
    answered.delete(txn);
    snoop_of_line[x] = txn;
    host_tx.push(m);
    trace(x, {"queued ", msg_text(m)});
  endfunction

  function automatic logic [7:0] random_snoop_op();
    int r;
    r = $urandom_range(99);
    if (r < 35) return SNP_INV;
    if (r < 65) return SNP_DATA;
    if (r < 95) return SNP_CUR;
    return SNP_OTHER;
  endfunction

  function automatic void host_new_request(bit write);
    int txn;
    msg_t m;
    txn = next_host_txn();
    m = make_msg(CR_REQ, write ? HOST_WRITE : HOST_READ, 12'(txn), {$urandom, $urandom}, write, random_attr(),
                 random_line());
    host_req[txn] = hdr_op(m.hdr);
    host_tx.push(m);
  endfunction

  function automatic void host_any_snoop();
    line_t x;
    x = pool[$urandom_range(pool.size() - 1)];
    if ($urandom_range(99) < snoop_hit_pct) begin
      if (!pinned.exists(x)) host_new_snoop(x, random_snoop_op());
    end
    else host_new_snoop(misses[$urandom_range(misses.size() - 1)], random_snoop_op());
  endfunction

  function automatic void host_generate();
    int total;
    int r;
    if (!host_gen) return;

    // a saturated host keeps snoops and requests waiting in every cycle, as far as the mix has them
    if (host_saturate) begin
      for (int i = 0; i < 8 && mix_snoop > 0 && host_tx.snp.size() < 2; i++) host_any_snoop();
      while (mix_write + mix_read > 0 && host_tx.req.size() < 2)
        host_new_request($urandom_range(mix_write + mix_read - 1) < mix_write);
      return;
    end

    if (host_tx.queued >= host_backlog) return;
    total = mix_snoop + mix_write + mix_read;
    r = $urandom_range(total - 1);
    if (r < mix_snoop) host_any_snoop();
    else host_new_request(r < mix_snoop + mix_write);
  endfunction

  function automatic msg_t make_grant(msg_t request);
    line_t x;
    x = hdr_line(request.hdr);
    line_init(x);
    return make_msg(CR_RSP, hdr_op(request.hdr) == RD_OWN ? GO_O : GO_S, hdr_txn(request.hdr), hdr_addr(request.hdr),
                    1, random_attr(), host_line[x]);
  endfunction

  function automatic void host_jobs();
    int i;
    i = 0;
    while (i < grants.size()) begin
      if (grants[i].due <= link_cycle && !snoop_of_line.exists(hdr_line(grants[i].m.hdr))) begin
        if (host_hold_grants) held_grants.push_back(grants[i]);
        else host_tx.push(make_grant(grants[i].m));
        grants.delete(i);
      end else begin
        i++;
      end
    end
    while (!host_hold_go_wb && go_wbs.size() > 0 && go_wbs[0].due <= link_cycle) begin
      host_tx.push(go_wbs[0].m);
      void'(go_wbs.pop_front());
    end
  endfunction

  function automatic void release_grants();
    foreach (held_grants[i]) grants.push_back('{m: held_grants[i].m, due: link_cycle});
    held_grants.delete();
  endfunction

  // a header accepted on lrx
  function automatic void host_sent(msg_t m);
    bit uncertain;
    longint at;
    int txn;
    line_t x;
    at = stamp();
    lrx_seq++;
    txn = int'(hdr_txn(m.hdr));
    x = hdr_line(m.hdr);
    trace(x, {"lrx ", msg_text(m)});
    // what crosses while the emulator domain is in reset may be dropped
    uncertain = emu_window || !emu_rst_n || link_cycle < emu_window_end;
    case (int'(m.chan))
      CR_REQ: begin
        exp_etx_req.push_back('{m: m, seq: lrx_seq, at: at, optional: uncertain, converted: 0, may_convert: 0});
        if (uncertain && host_req.exists(txn)) begin
          host_req.delete(txn);
          host_req_abandoned[txn] = 1;
        end
      end
      CR_RSP: begin
        exp_etx_rsp.push_back('{m: m, seq: lrx_seq, at: at, optional: uncertain, converted: 0, may_convert: 0});
        if (hdr_op(m.hdr) == GO_S || hdr_op(m.hdr) == GO_O) begin
          filter.grant(x, hdr_txn(m.hdr), hdr_op(m.hdr) == GO_O ? ST_O : ST_S, at);
          go_seq[txn] = lrx_seq;
        end
        if (hdr_op(m.hdr) == GO_WB) begin
          filter.go_wb(x);
          go_wb_taken[x] = link_cycle;
        end
      end
      default: begin
        if (!snoops.exists(txn)) begin
          fail($sformatf("bench lost snoop %03h", txn));
          return;
        end
        snoops[txn].sent = 1;
        snoops[txn].seq = lrx_seq;
        snoops[txn].at = at;
        snoops[txn].flit_cycle = lrx_flit_cycle;
        snoops[txn].sent_cycle = link_cycle;
        snoops[txn].rec_yes = filter.recovery_yes;
        snoops[txn].rec_no = filter.recovery_no;
        snoops[txn].emu_touched = emu_window;
        filter.open_window(x);
      end
    endcase
  endfunction

  task automatic host_transmit();
    logic [2:0]   typ;
    logic [127:0] bits;
    bit           started;
    msg_t         m;
    string        err;
    logic [255:0] data;
    logic [5:0]   slots;
    if (lrx_valid && lrx_ready && lrx_presented) begin
      if (lrx_first) begin
        lrx_flit_cycle = link_cycle;
        lrx_flits++;
        if (first_lrx_pending) begin
          first_lrx_pending = 0;
          $display("lrx took its first beat %0d cycles after link_rst_n rose", link_cycle - link_release_cycle);
          if (link_cycle - link_release_cycle > 6)
            fail($sformatf("lrx took its first beat %0d cycles after link_rst_n rose", link_cycle - link_release_cycle));
        end
      end
      for (int s = 0; s < 2; s++)
        if (beat_started[s]) host_sent(beat_msg[s]);
      lrx_open = host_tx.left > 0;
      lrx_open_msg = host_tx.current;
      lrx_flit_beat = (lrx_flit_beat + 1) % 8;
      lrx_presented = 0;
    end
    if (!lrx_presented) begin
      if (lrx_flit_beat != 0 || host_tx.can_send() || lrx_force) begin
        for (int s = 0; s < 2; s++) begin
          host_tx.next_slot(typ, bits, started, m, err);
          check(err);
          data[128*s +: 128] = bits;
          slots[3*s +: 3] = typ;
          beat_started[s] = started;
          beat_msg[s] = m;
        end
        lrx_data <= data;
        lrx_slot <= slots;
        lrx_first <= lrx_flit_beat == 0;
        lrx_valid <= 1;
        lrx_presented = 1;
        lrx_force = 0;
      end else begin
        lrx_valid <= 0;
      end
    end
  endtask

  function automatic bit request_matches(expect_t e, msg_t m);
    if ((e.converted || e.may_convert) && hdr_op(m.hdr) == CLEAN_EVICT && hdr_txn(m.hdr) == hdr_txn(e.m.hdr) &&
        hdr_addr(m.hdr) == hdr_addr(e.m.hdr) && !hdr_data(m.hdr))
      return 1;
    return !e.converted && m.hdr == e.m.hdr;
  endfunction

  // a request-channel header on ltx: the model's requests in order, or a back-invalidation's write-back
  function automatic void ltx_request_header(msg_t m);
    line_t x;
    logic [7:0] op;
    bit found;
    bit evicting;
    int txn;
    int head;
    expect_t e;
    x = hdr_line(m.hdr);
    op = hdr_op(m.hdr);
    ltx_cur_valid = 0;
    trace(x, {"ltx ", msg_text(m)});
    if (op inside {CLEAN_EVICT, DIRTY_EVICT}) begin
      wb_header_op[x] = op;
      wb_header_data[x] = hdr_data(m.hdr);
    end
    if (op inside {FLUSH_ACK, BI_INV, FLUSH, BI_ACK}) begin
      fail($sformatf("%s left on the link", msg_text(m)));
      return;
    end
    // Optional requests ahead of the match were dropped by an emulator reset. They are taken off
    // only when a request matches, because a back-invalidation's write-back has a place of its own
    // and may leave ahead of them.
    found = 0;
    head = 0;
    while (head < exp_ltx_req.size() && exp_ltx_req[head].optional && !request_matches(exp_ltx_req[head], m))
      head++;
    if (head < exp_ltx_req.size() && request_matches(exp_ltx_req[head], m)) begin
      found = 1;
      e = exp_ltx_req[head];
      repeat (head + 1) void'(exp_ltx_req.pop_front());
    end

    // the expected eviction in another form: reported once, and taken so that the order check goes on
    if (!found && head < exp_ltx_req.size() && hdr_txn(exp_ltx_req[head].m.hdr) == hdr_txn(m.hdr) &&
        hdr_line(exp_ltx_req[head].m.hdr) == x && op inside {CLEAN_EVICT, DIRTY_EVICT}) begin
      e = exp_ltx_req[head];
      repeat (head + 1) void'(exp_ltx_req.pop_front());
      fail($sformatf("%s on ltx, expected %s%s", msg_text(m), msg_text(e.m),
                     e.converted ? " sent without data as CLEAN_EVICT" : ""));
      e.converted = !hdr_data(m.hdr);
      found = 1;
    end
    if (found) begin
      req_erx_cycle.delete(x);
      if (op inside {CLEAN_EVICT, DIRTY_EVICT}) begin
        evict_op[x] = op;
        evict_data[x] = hdr_data(m.hdr);
        evict_pos[x] = ltx_pos;
      end
      if (e.may_convert && hdr_op(e.m.hdr) == DIRTY_EVICT && !hdr_data(m.hdr)) e.converted = 1;
      ltx_cur = e;
      ltx_cur_valid = 1;
      ltx_cur_bi = 0;
      if (x == watch_line && op inside {RD_SHARED, RD_OWN}) watch_rd_at = stamp();
      txn = int'(hdr_txn(e.m.hdr));
      if (!e.optional && mpend.exists(txn)) mpend[txn].gone = 1;

      // a request or eviction waits for the model's answer to a snoop of its line that was forwarded
      // before it, so that answer has passed the filter even if it still waits for ltx credits. An
      // eviction that passed the filter first leaves its line L or I, and outside recovery a later
      // snoop of it is then answered by the adapter, so a forwarded snoop binds an eviction however
      // the two met.
      evicting = hdr_op(e.m.hdr) inside {CLEAN_EVICT, DIRTY_EVICT};
      if (!e.optional)
        foreach (snoops[t])
          if (snoops[t].fwd && !snoops[t].emu_touched && hdr_line(snoops[t].m.hdr) == x &&
              (snoops[t].fwd_at < e.at || (evicting && !snoops[t].rec_yes))) begin
            if (!snoops[t].have_rsp) begin
              fail($sformatf("%s left on ltx before the model answered snoop %s, forwarded to it %s",
                             msg_text(m), msg_text(snoops[t].m),
                             snoops[t].fwd_at < e.at ? "before the request was sent" : "after the eviction was sent"));
            end else if (!snoops[t].committed) begin
              filter.commit_response(snoops[t].rsp.hdr, snoops[t].tracked);
              snoops[t].committed = 1;
              count_ops(2, snoops[t].rsp_at);
            end
          end
      if (hdr_op(e.m.hdr) inside {RD_SHARED, RD_OWN, CLEAN_EVICT, DIRTY_EVICT}) begin
        check(filter.commit_request(e.m.hdr, hdr_op(e.m.hdr), e.optional, stamp()));
        count_ops(2, e.at);
      end else begin
        count_ops(1, e.at);
      end
      if (op == DIRTY_EVICT && hdr_data(m.hdr)) filter.leaving(x);
      if (hdr_op(e.m.hdr) == DIRTY_EVICT) filter.writeback_decided(x);
      if (e.converted) filter.writeback_done(x);
      if (flush_ack_at > 0 && e.at > flush_ack_at && filter.recovery_yes) begin
        filter.recovery_over();
        recovery_touch();
      end
    end else begin
      foreach (exp_bi_wb[i]) begin
        e = exp_bi_wb[i];
        if (hdr_txn(e.m.hdr) == hdr_txn(m.hdr) && hdr_line(e.m.hdr) == x &&
            ((op == (e.converted || !hdr_data(e.m.hdr) ? CLEAN_EVICT : DIRTY_EVICT) &&
              hdr_data(m.hdr) == (hdr_data(e.m.hdr) && !e.converted)) ||
             (e.may_convert && op == CLEAN_EVICT && !hdr_data(m.hdr)))) begin
          found = 1;
          exp_bi_wb.delete(i);
          break;
        end
      end
      if (found) begin
        ltx_cur = e;
        ltx_cur_valid = 1;
        ltx_cur_bi = 1;
        bi_open.delete(x);
        if (hdr_data(m.hdr)) bi_leaving[x] = 1;
        filter.writeback_decided(x);
        filter.commit_bi(x, hdr_data(m.hdr));
        count_ops(2, e.at);
      end else begin
        fail($sformatf("%s on ltx is not the model's next request (next %s)", msg_text(m),
                       exp_ltx_req.size() > 0 ? msg_text(exp_ltx_req[0].m) : "none"));
      end
    end
    if (hdr_data(m.hdr)) wb_active[x] = 1;
    if (x == stall_wb_line && op == DIRTY_EVICT && hdr_data(m.hdr)) begin
      ltx_stall = 40;
      stall_wb_line = '1;
      if (stall_wb_snoop != 0) host_new_snoop(x, stall_wb_snoop);
    end
  endfunction

  function automatic void ltx_request(msg_t m);
    line_t x;
    logic [7:0] op;
    x = hdr_line(m.hdr);
    op = hdr_op(m.hdr);
    if (hdr_data(m.hdr)) begin
      wb_active.delete(x);
      bi_leaving.delete(x);
      if (ltx_cur_valid && m.line != ltx_cur.m.line) fail($sformatf("%s on ltx carries changed data", msg_text(m)));
      if (op == DIRTY_EVICT) begin
        filter.writeback_done(x);
        count_ops(2, ltx_cur_valid ? ltx_cur.at : stamp_count);
        host_data_in(x, m.line, "write-back");
      end
    end
    ltx_cur_valid = 0;
    case (op)
      RD_SHARED, RD_OWN: grants.push_back('{m: m, due: link_cycle + host_grant_delay + $urandom_range(host_grant_delay)});
      CLEAN_EVICT, DIRTY_EVICT:
        go_wbs.push_back('{m: make_msg(CR_RSP, GO_WB, hdr_txn(m.hdr), hdr_addr(m.hdr), 0, random_attr(), '0),
                           due: link_cycle + host_grant_delay});
      default: ;
    endcase
  endfunction

  function automatic bit bi_ack_seen(line_t x);
    foreach (exp_bi_wb[i])
      if (hdr_line(exp_bi_wb[i].m.hdr) == x) return 1;
    return 0;
  endfunction

  // a back-invalidation's write-back of the line with data that has not started on ltx, from a
  // BI_ACK sent before a stamp
  function automatic bit writeback_waits(line_t x, longint limit);
    foreach (exp_bi_wb[i])
      if (hdr_line(exp_bi_wb[i].m.hdr) == x && hdr_data(exp_bi_wb[i].m.hdr) && !exp_bi_wb[i].converted &&
          !exp_bi_wb[i].optional && exp_bi_wb[i].at < limit)
        return 1;
    return 0;
  endfunction

  // the BI_ACK of the line has arrived without data, or its data has gone to an earlier answer
  function automatic bit bi_ack_clean(line_t x);
    foreach (exp_bi_wb[i])
      if (hdr_line(exp_bi_wb[i].m.hdr) == x) return !hdr_data(exp_bi_wb[i].m.hdr) || exp_bi_wb[i].converted;
    return 0;
  endfunction

  // an answer with data meets the back-invalidation's write-back of its line, which may then leave
  // without its data
  function automatic void writeback_may_convert(line_t x);
    foreach (exp_bi_wb[i])
      if (hdr_line(exp_bi_wb[i].m.hdr) == x && hdr_data(exp_bi_wb[i].m.hdr)) exp_bi_wb[i].may_convert = 1;
  endfunction

  // A pending write-back gives its data to a snoop answer and leaves without it. A DIRTY_EVICT whose
  // data has already gone with an answer has none left, so the answer took the back-invalidation's.
  function automatic void take_writeback(line_t x, logic [511:0] d);
    bit spent;
    spent = 0;
    foreach (exp_ltx_req[i])
      if (hdr_line(exp_ltx_req[i].m.hdr) == x && hdr_op(exp_ltx_req[i].m.hdr) == DIRTY_EVICT) begin
        if (exp_ltx_req[i].converted) begin
          spent = 1;
          break;
        end
        // data that the model may have given to a BI_ACK is taken from that BI_ACK's write-back
        if (exp_ltx_req[i].may_convert && writeback_waits(x, stamp_count + 1)) break;
        if (exp_ltx_req[i].m.line != d) fail($sformatf("answer from the write-back of line %h carries other data", x));
        exp_ltx_req[i].converted = 1;
        return;
      end
    foreach (exp_bi_wb[i])
      if (hdr_line(exp_bi_wb[i].m.hdr) == x && hdr_data(exp_bi_wb[i].m.hdr)) begin
        if (exp_bi_wb[i].converted) return;
        if (exp_bi_wb[i].m.line != d) fail($sformatf("answer from the write-back of line %h carries other data", x));
        exp_bi_wb[i].converted = 1;
        return;
      end
    if (spent) return;
    if (wb_active.exists(x)) fail($sformatf("snoop of line %h took the data of a write-back already on ltx", x));
    else fail($sformatf("snoop of line %h answered with data but no write-back is pending", x));
  endfunction

  function automatic void host_answer(msg_t m);
    int txn;
    snoop_t s;
    line_t x;
    logic [3:0] answer;
    state_t     states;
    logic [3:0] allowed;
    bit touched;
    bit took;
    int latency;
    txn = int'(hdr_txn(m.hdr));
    if (!snoop_sent(txn)) begin
      if (answered.exists(txn)) begin
        fail($sformatf("%s is a second answer to snoop %03h, answered at link cycle %0d", msg_text(m), txn, answered[txn]));
        return;
      end
      if (abandoned.exists(txn)) begin
        // the model's answer to a snoop from before a link reset; the adapter's own are dropped
        x = hdr_line(m.hdr);
        trace(x, {"ltx late answer ", msg_text(m)});
        if (!late_answers.exists(txn)) begin
          fail($sformatf("%s answers a snoop that the link reset dropped, and the model sent no such answer", msg_text(m)));
          abandoned.delete(txn);
          return;
        end
        s.rsp = late_answers[txn];
        took = !hdr_data(s.rsp.hdr) && hdr_data(m.hdr) && hdr_op(m.hdr) == RSP_I &&
               m.hdr[127:65] == s.rsp.hdr[127:65] && m.hdr[63:8] == s.rsp.hdr[63:8];
        if (took) take_writeback(x, m.line);
        else if (s.rsp != m) fail($sformatf("%s changed on its way to ltx, the model sent %s", msg_text(m), msg_text(s.rsp)));
        else if (hdr_data(m.hdr)) writeback_may_convert(x);
        while (exp_answer.size() > 0 && hdr_txn(exp_answer[0].m.hdr) != hdr_txn(m.hdr) && exp_answer[0].optional)
          void'(exp_answer.pop_front());
        if (exp_answer.size() == 0 || hdr_txn(exp_answer[0].m.hdr) != hdr_txn(m.hdr))
          fail($sformatf("%s leaves out of the model's order", msg_text(m)));
        else void'(exp_answer.pop_front());
        filter.commit_response(s.rsp.hdr, TRK_MAYBE);
        late_answers.delete(txn);
        late_answer_pos[x] = ltx_pos;
        if (hdr_data(m.hdr)) begin
          answer_carried[m.line[63:0]] = 1;
          host_data_in(x, m.line, "late snoop answer");
        end
        last_answer[x] = ANS_FWD;
        last_answer_data[x] = hdr_data(m.hdr);
        written_after_answer(x, hdr_op(m.hdr));
        abandoned.delete(txn);
        answered[txn] = link_cycle;
        return;
      end
      fail($sformatf("%s answers no outstanding snoop", msg_text(m)));
      return;
    end
    s = snoops[txn];
    x = hdr_line(s.m.hdr);
    trace(x, {"ltx answer ", msg_text(m)});
    if (hdr_addr(m.hdr) != hdr_addr(s.m.hdr)) fail($sformatf("%s does not carry its snoop's address", msg_text(m)));
    latency = ltx_hdr_cycle - s.flit_cycle;

    // a response without data may leave as RSP_I with the data of a write-back of its line
    took = s.fwd && s.have_rsp && !hdr_data(s.rsp.hdr) && hdr_data(m.hdr) && hdr_op(m.hdr) == RSP_I &&
           m.hdr[127:65] == s.rsp.hdr[127:65] && m.hdr[63:8] == s.rsp.hdr[63:8];
    if (s.fwd && s.have_rsp && (m.hdr == s.rsp.hdr || took)) begin
      // the model's own response
      if (took) take_writeback(x, m.line);
      else if (hdr_data(m.hdr) && m.line != s.rsp.line) fail($sformatf("%s on ltx carries changed data", msg_text(m)));
      else if (hdr_data(m.hdr)) writeback_may_convert(x);
      else if (!hdr_data(m.hdr) && !s.emu_touched && writeback_waits(x, s.rsp_at))
        fail($sformatf("%s left without the data of the write-back of its line that waits in the adapter", msg_text(m)));
      while (exp_answer.size() > 0 && hdr_txn(exp_answer[0].m.hdr) != hdr_txn(m.hdr) && exp_answer[0].optional)
        void'(exp_answer.pop_front());
      if (exp_answer.size() == 0 || hdr_txn(exp_answer[0].m.hdr) != hdr_txn(m.hdr))
        fail($sformatf("%s leaves out of the model's order", msg_text(m)));
      else void'(exp_answer.pop_front());
      if (!s.committed) begin
        filter.commit_response(s.rsp.hdr, s.tracked);
        count_ops(2, s.rsp_at);
      end
      if (hdr_data(m.hdr)) begin
        answer_carried[m.line[63:0]] = 1;
        host_data_in(x, m.line, "snoop response");
      end
      if (s.o_possible) finished_o.push_back('{sent_cycle: s.sent_cycle, done_cycle: link_cycle});
      last_answer[x] = ANS_FWD;
      last_answer_data[x] = hdr_data(m.hdr);
    end else begin
      // the adapter's own answer
      if (hdr_attr(m.hdr) != 0 || hdr_txn(m.hdr) != hdr_txn(s.m.hdr))
        fail($sformatf("%s: own answer must carry the snoop's txn and attr zero", msg_text(m)));
      answer = 0;
      if (hdr_op(m.hdr) == RSP_I) answer = hdr_data(m.hdr) ? ANS_WB : ANS_MISS;
      if (hdr_op(m.hdr) == RSP_S && !hdr_data(m.hdr)) answer = ANS_SHARE;
      if (answer == 0) fail($sformatf("%s is no answer the adapter gives", msg_text(m)));
      if (s.fwd) begin
        if (!(s.emu_touched && answer == ANS_MISS))
          fail($sformatf("forwarded snoop %s answered by the adapter with %s", msg_text(s.m), msg_text(m)));
        if (s.have_rsp) begin
          foreach (exp_answer[i])
            if (hdr_txn(exp_answer[i].m.hdr) == hdr_txn(m.hdr)) begin
              exp_answer.delete(i);
              break;
            end
        end
      end else begin
        states = filter.close_window(x, touched);
        allowed = csa_filter_ref::answers(states, hdr_op(s.m.hdr), s.rec_yes, s.rec_no);
        if (s.emu_touched) allowed |= ANS_MISS;
        if ((allowed & answer) == 0)
          fail($sformatf("snoop %s answered%s, expected%s (filter %s, recovery %0d)", msg_text(s.m), answer_name(answer),
                         answer_name(allowed), state_name(states), s.rec_yes));
        else if (!touched && !s.emu_touched) filter.learn(x, answer, hdr_op(s.m.hdr));
        count_ops(answer == ANS_WB ? 2 : 1, s.at);
        local_answers++;

        // the model holds the line since a grant that came before the snoop
        if (hold_state.exists(x) && hold_go_seq[x] < s.seq) begin
          if (answer == ANS_MISS || answer == ANS_WB)
            fail($sformatf("snoop %s answered%s while the model holds the line", msg_text(s.m), answer_name(answer)));
          if (answer == ANS_SHARE && (hold_state[x] == 2 || !(hdr_op(s.m.hdr) inside {SNP_DATA, SNP_CUR})))
            fail($sformatf("snoop %s answered RSP_S while the model owns the line", msg_text(s.m)));
        end

        if (answer == ANS_WB) begin
          answer_carried[m.line[63:0]] = 1;
          take_writeback(x, m.line);
          host_data_in(x, m.line, "answer from a write-back");
        end
        if (answer == ANS_MISS && wb_active.exists(x))
          fail($sformatf("snoop %s answered before the write-back's last data slot", msg_text(s.m)));
        if (answer == ANS_MISS && bi_open.exists(x) && !bi_ack_clean(x))
          fail($sformatf("snoop %s of a line under back-invalidation answered RSP_I without data %s", msg_text(s.m),
                         bi_ack_seen(x) ? "while its write-back with data has not started" : "before the BI_ACK"));

        // own answers keep the order of their snoops, apart from those held for a write-back
        if (!states[3] && !s.emu_touched) begin
          if (s.seq < last_local_seq)
            fail($sformatf("own answer to snoop %s overtakes an answer to a later snoop", msg_text(s.m)));
          last_local_seq = s.seq;
        end
        if (latency_check && answer == ANS_MISS && latency > latency_limit)
          fail($sformatf("miss %s answered after %0d cycles", msg_text(s.m), latency));
        if (wb_latency_limit > 0 && answer == ANS_WB && latency > wb_latency_limit)
          fail($sformatf("snoop %s of a leaving line answered after %0d cycles", msg_text(s.m), latency));
        last_answer[x] = answer;
        last_answer_data[x] = hdr_data(m.hdr);
        if (answer == ANS_MISS) begin
          latency_count++;
          if (latency > latency_max) latency_max = latency;
        end
      end
    end
    // the model gives the line up, so the host must hold what it last wrote
    if (!(hdr_op(s.m.hdr) inside {SNP_DATA, SNP_CUR}) && !s.emu_touched) begin
      line_init(x);
      if (!loss_ok[x] && host_ver[x] != latest[x])
        fail($sformatf("snoop %s completed while the host holds version %0d of the line, the model last wrote %0d",
                       msg_text(s.m), host_ver[x], latest[x]));
    end

    written_after_answer(x, hdr_op(m.hdr));
    snoops.delete(txn);
    answered[txn] = link_cycle;
    if (snoop_of_line.exists(x) && snoop_of_line[x] == txn) snoop_of_line.delete(x);
  endfunction

  function automatic void host_response(msg_t m);
    int txn;
    expect_t e;
    bit found;
    found = 0;
    while (exp_ltx_rsp.size() > 0) begin
      e = exp_ltx_rsp[0];
      if (e.m.hdr == m.hdr) begin
        found = 1;
        void'(exp_ltx_rsp.pop_front());
        break;
      end
      if (!e.optional) break;
      void'(exp_ltx_rsp.pop_front());
    end
    if (!found) begin
      fail($sformatf("%s on ltx is not the model's next response (next %s)", msg_text(m),
                     exp_ltx_rsp.size() > 0 ? msg_text(exp_ltx_rsp[0].m) : "none"));
      return;
    end
    if (hdr_data(m.hdr) && m.line != e.m.line) fail($sformatf("%s on ltx carries changed data", msg_text(m)));
    txn = int'(hdr_txn(m.hdr));
    if (host_req.exists(txn)) host_req.delete(txn);
    else if (host_req_abandoned.exists(txn)) host_req_abandoned.delete(txn);
    else if (!e.optional) fail($sformatf("%s answers no request of the host", msg_text(m)));
  endfunction

  task automatic host_receive();
    msg_t  m;
    string err;
    int    r;
    if (ltx_valid && ltx_ready) begin
      if (ltx_first != (ltx_beat == 0))
        fail($sformatf("ltx_first is %0d on beat %0d of a flit", ltx_first, ltx_beat));
      if (ltx_beat == 0) ltx_flits++;
      for (int s = 0; s < 2; s++) begin
        ltx_pos++;
        r = host_rx.take(ltx_slot[3*s +: 3], ltx_data[128*s +: 128], m, err);
        check(err);
        if (r[0]) begin
          check(ltx_pool.take(int'(m.chan), hdr_data(m.hdr)));
          ltx_hdr_cycle = link_cycle;
          if (int'(m.chan) == CR_REQ) ltx_request_header(m);
        end
        if (r[1]) begin
          case (int'(m.chan))
            CR_REQ: ltx_request(m);
            CR_SNP: begin
              if (hdr_op(m.hdr) inside {RSP_I, RSP_S, RSP_O}) host_answer(m);
              else fail($sformatf("%s left on the link", msg_text(m)));
            end
            default: host_response(m);
          endcase
          ltx_due.push_back('{due: link_cycle + host_credit_delay, chan: int'(m.chan), data: hdr_data(m.hdr)});
        end
      end
      ltx_beat = (ltx_beat + 1) % 8;
    end else if (ltx_beat != 0 && ltx_ready && !ltx_valid) begin
      fail($sformatf("ltx_valid fell on beat %0d of a flit", ltx_beat));
    end
    if (ltx_stall > 0) ltx_stall--;
    ltx_ready <= ltx_stall == 0 && $urandom_range(99) < ltx_ready_pct;
  endtask

  task automatic host_credits();
    logic [7:0] crd;
    int n;
    while (ltx_due.size() > 0 && ltx_due[0].due <= link_cycle) begin
      ltx_owed[ltx_due[0].chan]++;
      if (ltx_due[0].data) ltx_owed[CR_LINE]++;
      void'(ltx_due.pop_front());
    end
    check(ltx_pool.give(ltx_crd));
    crd = 0;
    for (int k = 0; k < 4; k++) begin
      n = ltx_withhold[k] ? 0 : (ltx_owed[k] > 2 ? 2 : ltx_owed[k]);
      if (k == CR_REQ && ltx_req_allowance >= 0) begin
        if (n > ltx_req_allowance) n = ltx_req_allowance;
        ltx_req_allowance -= n;
      end
      ltx_owed[k] -= n;
      crd[2*k +: 2] = 2'(n);
    end
    ltx_crd <= crd;
    check(lrx_pool.give(lrx_crd));
  endtask

  // emulator model
  function automatic void model_request(line_t x, logic [7:0] op);
    int txn;
    msg_t m;
    mline_t saved;
    bit data;
    txn = next_model_txn();
    saved = mcache.exists(x) ? mcache[x] : '{st: 0, dirty: 0, data: '0};
    data = op == DIRTY_EVICT;
    m = make_msg(CR_REQ, op, 12'(txn), line_addr(x), data, random_attr(), saved.data);
    mpend[txn] = '{line: x, op: op, addr: hdr_addr(m.hdr), sent: 0, flush: flushing, given: 0, in_recovery: 0,
                   gone: 0, saved: saved};
    mpend_line[x] = txn;
    if (op == CLEAN_EVICT || op == DIRTY_EVICT) mcache.delete(x);
    if (op == RD_SHARED || op == RD_OWN) model_requests++;
    model_tx.push(m);
  endfunction

  function automatic void model_modify(line_t x);
    int version;
    line_init(x);
    version = top_ver[x] + 1;
    top_ver[x] = version;
    latest[x] = version;
    mcache[x].data = new_data(x, version);
    mcache[x].dirty = 1;
  endfunction

  function automatic int requests_out();
    int n;
    n = 0;
    foreach (mpend[t])
      if (mpend[t].op == RD_SHARED || mpend[t].op == RD_OWN) n++;
    return n;
  endfunction

  function automatic bit line_free(line_t x);
    return !mpend_line.exists(x) && !mbi_line.exists(x);
  endfunction

  function automatic void model_generate();
    line_t x;
    int k;
    int r;
    if (model_quiet || model_stalled) return;
    if (model_evict_all) begin
      foreach (mcache[y])
        if (line_free(y)) begin
          model_request(y, mcache[y].dirty ? DIRTY_EVICT : CLEAN_EVICT);
          return;
        end
      return;
    end
    if (!model_gen || $urandom_range(999) >= model_req_permille) return;
    if (mcache.num() > model_cap) begin
      k = $urandom_range(mcache.num() - 1);
      foreach (mcache[y]) begin
        if (k == 0) begin
          if (line_free(y) && !pinned.exists(y)) model_request(y, mcache[y].dirty ? DIRTY_EVICT : CLEAN_EVICT);
          return;
        end
        k--;
      end
      return;
    end
    x = pool[$urandom_range(pool.size() - 1)];
    if (!line_free(x) || pinned.exists(x)) return;
    r = $urandom_range(99);
    if (!mcache.exists(x)) begin
      if (requests_out() < model_max_out) model_request(x, r < 40 ? RD_SHARED : RD_OWN);
    end else if (mcache[x].st == 1) begin
      if (r < 30 && requests_out() < model_max_out) model_request(x, RD_OWN);
      else model_request(x, CLEAN_EVICT);
    end else begin
      if (r < 55) model_modify(x);
      else model_request(x, mcache[x].dirty ? DIRTY_EVICT : CLEAN_EVICT);
    end
  endfunction

  // a queued eviction that has not started goes back into the cache
  function automatic void model_cancel_eviction(line_t x);
    int t;
    mpend_t p;
    if (!mpend_line.exists(x)) return;
    t = mpend_line[x];
    if (!mpend.exists(t)) return;
    p = mpend[t];
    if (!(p.op inside {CLEAN_EVICT, DIRTY_EVICT}) || p.sent || p.flush) return;
    if (model_tx.cancel(12'(t), p.op)) begin
      mcache[x] = mpend[t].saved;
      mpend.delete(t);
      mpend_line.delete(x);
    end
  endfunction

  // a DIRTY_EVICT of the line whose GO_WB has not come: one still queued is withdrawn, and the
  // line comes back unless a flush dropped it; one that has left gives its data to the first answer
  // alone and is expected as CLEAN_EVICT. In recovery that holds only where the answer certainly
  // passed the filter first, so that it marked the line; otherwise the eviction may still allocate.
  function automatic int model_eviction(line_t x);
    foreach (mpend[t])
      if (mpend[t].line == x && mpend[t].op == DIRTY_EVICT) return t;
    return -1;
  endfunction

  function automatic bit eviction_answers(line_t x, longint forwarded_at, output logic [511:0] d);
    int t;
    mpend_t p;
    t = model_eviction(x);
    d = '0;
    if (t < 0 || mcache.exists(x)) return 0;
    p = mpend[t];
    d = p.saved.data;
    if (!p.sent && model_tx.cancel(12'(t), DIRTY_EVICT)) begin
      mpend.delete(t);
      if (mpend_line.exists(x) && mpend_line[x] == t) mpend_line.delete(x);
      if (p.flush) return 1;
      mcache[x] = p.saved;
      return 0;
    end
    if (p.given) return 0;
    mpend[t].given = 1;
    foreach (exp_ltx_req[i])
      if (hdr_txn(exp_ltx_req[i].m.hdr) == 12'(t) && hdr_op(exp_ltx_req[i].m.hdr) == DIRTY_EVICT &&
          !exp_ltx_req[i].optional) begin
        if ((p.in_recovery || filter.recovery_yes) && exp_ltx_req[i].at < forwarded_at) exp_ltx_req[i].may_convert = 1;
        else exp_ltx_req[i].converted = 1;
      end
    return 1;
  endfunction

  function automatic void model_snoop(msg_t m);
    line_t x;
    logic [7:0] op;
    logic [7:0] rsp;
    bit data;
    mline_t l;
    logic [511:0] d;
    longint forwarded_at;
    x = hdr_line(m.hdr);
    op = hdr_op(m.hdr);

    // the line's DIRTY_EVICT gives its data to the first answer, up to its GO_WB
    forwarded_at = stamp_count + 1;
    if (snoop_forwarded(int'(hdr_txn(m.hdr)))) forwarded_at = snoops[int'(hdr_txn(m.hdr))].fwd_at;
    if (eviction_answers(x, forwarded_at, d)) begin
      model_tx.push(make_msg(CR_SNP, RSP_I, hdr_txn(m.hdr), hdr_addr(m.hdr), 1, random_attr(), d));
      return;
    end

    model_cancel_eviction(x);
    rsp = RSP_I;
    data = 0;
    l = '{st: 0, dirty: 0, data: '0};
    if (mcache.exists(x)) begin
      l = mcache[x];
      data = l.dirty;
      if (op == SNP_DATA) begin
        rsp = RSP_S;
        mcache[x].st = 1;
        mcache[x].dirty = 0;
      end else if (op == SNP_CUR) begin
        rsp = l.st == 2 ? RSP_O : RSP_S;
        mcache[x].dirty = 0;
      end else begin
        mcache.delete(x);
      end
    end
    model_tx.push(make_msg(CR_SNP, rsp, hdr_txn(m.hdr), hdr_addr(m.hdr), data, random_attr(), l.data));
    if (x == answer_then_request) begin
      answer_then_request = '1;
      model_request(x, RD_OWN);
    end
    if (x == answer_then_evict && mcache.exists(x)) begin
      answer_then_evict = '1;
      model_modify(x);
      model_request(x, DIRTY_EVICT);
    end
  endfunction

  function automatic void model_back_invalidate(msg_t m);
    line_t x;
    int txn;
    bit dirty;
    logic [511:0] d;
    x = hdr_line(m.hdr);
    if (eviction_answers(x, stamp_count + 1, d)) begin
      dirty = 1;
    end else begin
      model_cancel_eviction(x);
      dirty = line_dirty(x);
      d = mcache.exists(x) ? mcache[x].data : '0;
    end
    mcache.delete(x);
    txn = next_model_txn();
    mbi[txn] = x;
    mbi_line[x] = txn;
    model_tx.push(make_msg(CR_SNP, BI_ACK, 12'(txn), hdr_addr(m.hdr), dirty, random_attr(), d));
  endfunction

  function automatic void model_flush();
    line_t dirty[$];
    int withdrawn[$];
    line_t y;
    foreach (mcache[x])
      if (mcache[x].dirty && line_free(x)) dirty.push_back(x);
    flushing = 1;
    foreach (dirty[i]) model_request(dirty[i], DIRTY_EVICT);
    flushing = 0;
    mcache.delete();
    hold_state.delete();

    // reads still queued are withdrawn, so that none is sent between FLUSH and FLUSH_ACK
    foreach (mpend[t])
      if (!mpend[t].sent && mpend[t].op inside {RD_SHARED, RD_OWN}) withdrawn.push_back(t);
    foreach (withdrawn[i])
      if (model_tx.cancel(12'(withdrawn[i]), mpend[withdrawn[i]].op)) begin
        y = mpend[withdrawn[i]].line;
        if (mpend_line.exists(y) && mpend_line[y] == withdrawn[i]) mpend_line.delete(y);
        mpend.delete(withdrawn[i]);
        model_requests--;
      end
    flush_acks_owed++;
    model_quiet = 1;
    model_flush_ack();
  endfunction

  // FLUSH_ACK may be held back, which keeps the adapter in recovery; the model stays quiet meanwhile
  function automatic void model_flush_ack();
    if (flush_acks_owed == 0 || flush_ack_hold) return;
    while (flush_acks_owed > 0) begin
      model_tx.push(make_msg(CR_REQ, FLUSH_ACK, 12'(next_model_txn()), '0, 0, random_attr(), '0));
      flush_acks_owed--;
    end
    model_quiet = 0;
  endfunction

  function automatic void model_grant(msg_t m);
    int txn;
    line_t x;
    int version;
    mpend_t p;
    txn = int'(hdr_txn(m.hdr));
    x = hdr_line(m.hdr);
    p.op = 0;
    if (mpend.exists(txn)) p = mpend[txn];
    if (!(p.op inside {RD_SHARED, RD_OWN})) begin
      if (stale.exists(txn)) stale.delete(txn);
      else fail($sformatf("%s grants no request of the model", msg_text(m)));
      return;
    end
    if (p.line != x || (hdr_op(m.hdr) == GO_O) != (p.op == RD_OWN))
      fail($sformatf("%s does not match request %02h of line %h", msg_text(m), p.op, p.line));
    line_init(x);
    version = int'(m.line[25:0]);
    if (m.line[63:26] != x || !written.exists(version_key(x, version)) || written[version_key(x, version)] != m.line)
      fail($sformatf("%s carries data that was never written", msg_text(m)));
    else if (!loss_ok[x] && version != latest[x])
      fail($sformatf("%s carries version %0d of line %h, the model last wrote %0d", msg_text(m), version, x, latest[x]));
    if (loss_ok[x]) begin
      loss_ok[x] = 0;
      latest[x] = version;
    end
    mcache[x] = '{st: hdr_op(m.hdr) == GO_O ? 2 : 1, dirty: 0, data: m.line};
    hold_state[x] = hdr_op(m.hdr) == GO_O ? 2 : 1;
    hold_go_seq[x] = go_seq.exists(txn) ? go_seq[txn] : 0;
    mpend.delete(txn);
    if (mpend_line.exists(x) && mpend_line[x] == txn) mpend_line.delete(x);
  endfunction

  function automatic void model_writeback_done(msg_t m);
    int txn;
    line_t x;
    mpend_t p;
    txn = int'(hdr_txn(m.hdr));
    p.op = 0;
    if (mpend.exists(txn)) p = mpend[txn];
    if (p.op inside {CLEAN_EVICT, DIRTY_EVICT}) begin
      x = mpend[txn].line;
      mpend.delete(txn);
      if (mpend_line.exists(x) && mpend_line[x] == txn) mpend_line.delete(x);
    end else if (mbi.exists(txn)) begin
      x = mbi[txn];
      mbi.delete(txn);
      if (mbi_line.exists(x) && mbi_line[x] == txn) mbi_line.delete(x);
    end else if (stale.exists(txn)) begin
      stale.delete(txn);
    end else begin
      fail($sformatf("%s completes no eviction of the model", msg_text(m)));
    end
  endfunction

  function automatic void model_handle(msg_t m);
    logic [7:0] op;
    op = hdr_op(m.hdr);
    case (int'(m.chan))
      CR_REQ: model_tx.push(make_msg(CR_RSP, op == HOST_READ ? MODEL_DATA : MODEL_DONE, hdr_txn(m.hdr),
                                     hdr_addr(m.hdr), op == HOST_READ, random_attr(), random_line()));
      CR_RSP: begin
        if (op == GO_S || op == GO_O) model_grant(m);
        else if (op == GO_WB) model_writeback_done(m);
      end
      default: begin
        if (op == FLUSH) model_flush();
        else if (op == BI_INV) model_back_invalidate(m);
        else model_snoop(m);
      end
    endcase
  endfunction

  // the model can take its snoop channel late while it goes on with grants and its own requests
  bit   model_defer_snoops = 0;
  job_t deferred_snoops[$];

  function automatic void model_process();
    int n;
    n = 0;
    if (model_paused) return;
    model_flush_ack();
    while (!model_defer_snoops && deferred_snoops.size() > 0 && !model_stalled) begin
      model_handle(deferred_snoops[0].m);
      etx_due.push_back('{due: emu_cycle, chan: CR_SNP, data: hdr_data(deferred_snoops[0].m.hdr)});
      void'(deferred_snoops.pop_front());
    end
    while (bi_wait.size() > 0 && bi_wait[0].due <= emu_cycle && !model_stalled) begin
      model_back_invalidate(bi_wait[0].m);
      void'(bi_wait.pop_front());
    end
    while (minbox.size() > 0 && minbox[0].due <= emu_cycle && n < 4 && !model_stalled) begin
      if (int'(minbox[0].m.chan) == CR_SNP && model_defer_snoops) begin
        deferred_snoops.push_back(minbox[0]);
        void'(minbox.pop_front());
        continue;
      end
      if (int'(minbox[0].m.chan) == CR_SNP && model_hold_answers && hdr_op(minbox[0].m.hdr) != FLUSH) break;
      if (int'(minbox[0].m.chan) == CR_SNP && emu_cycle < snoop_pause_until) break;
      if (int'(minbox[0].m.chan) == CR_SNP && hdr_op(minbox[0].m.hdr) == FLUSH) snoop_pause_until = emu_cycle + flush_pause;
      if (int'(minbox[0].m.chan) == CR_SNP && hdr_op(minbox[0].m.hdr) == BI_INV && model_bi_delay > 0)
        bi_wait.push_back('{m: minbox[0].m, due: emu_cycle + model_bi_delay});
      else model_handle(minbox[0].m);
      etx_due.push_back('{due: emu_cycle, chan: int'(minbox[0].m.chan), data: hdr_data(minbox[0].m.hdr)});
      void'(minbox.pop_front());
      n++;
    end
  endfunction

  // the model's last request for the line is an eviction that has left on ltx and waits for its GO_WB
  function automatic bit eviction_gone(line_t x);
    int t;
    if (!mpend_line.exists(x)) return 0;
    t = mpend_line[x];
    if (!mpend.exists(t)) return 0;
    return mpend[t].gone && mpend[t].op inside {CLEAN_EVICT, DIRTY_EVICT};
  endfunction

  // a message delivered on etx
  function automatic void etx_message(msg_t m);
    expect_t e;
    bit found;
    int txn;
    line_t x;
    state_t     states;
    logic [3:0] allowed;
    bit touched;
    int span;
    txn = int'(hdr_txn(m.hdr));
    x = hdr_line(m.hdr);
    trace(x, {"etx ", msg_text(m)});
    case (int'(m.chan))
      CR_REQ, CR_RSP: begin
        found = 0;
        if (int'(m.chan) == CR_REQ) begin
          while (exp_etx_req.size() > 0) begin
            e = exp_etx_req[0];
            void'(exp_etx_req.pop_front());
            if (e.m == m) begin
              found = 1;
              break;
            end
            if (!e.optional) break;
          end
        end else begin
          while (exp_etx_rsp.size() > 0) begin
            e = exp_etx_rsp[0];
            void'(exp_etx_rsp.pop_front());
            if (e.m == m) begin
              found = 1;
              break;
            end
            if (!e.optional) break;
          end
        end
        if (!found) fail($sformatf("%s on etx is not the host's next message on its channel (expected %s)",
                                   msg_text(m), msg_text(e.m)));
        else if (int'(m.chan) == CR_REQ) etx_requests++;
        else etx_responses++;
      end
      default: begin
        if (hdr_op(m.hdr) == FLUSH) begin
          if (hdr_txn(m.hdr) != 0 || hdr_data(m.hdr)) fail($sformatf("%s must carry txn zero and no data", msg_text(m)));
          if (!first_flush_at.exists(link_resets)) first_flush_at[link_resets] = $realtime;
          if (flush_banned.exists(link_resets))
            fail($sformatf("FLUSH on etx at %.3f ns after %s", $realtime, flush_banned[link_resets]));
          else if (!flush_expected && !flush_allowed) fail("FLUSH without a link reset");
          flush_expected = 0;
          flush_allowed = 0;
          flush_epoch.push_back(link_resets);
          foreach (abandoned[t])
            if (abandoned[t] == 2) abandoned[t] = 3;
        end else if (hdr_op(m.hdr) == BI_INV && (!link_rst_n || flush_expected)) begin
          // chosen before the link reset and taken by the emulator side before the reset reached it,
          // or kept across the reset; the filter that chose it has been cleared since, and so have
          // its counter and its wait for the BI_ACK
          if (hdr_txn(m.hdr) != 0 || hdr_data(m.hdr)) fail($sformatf("%s must carry txn zero and no data", msg_text(m)));
          trace(x, "etx BI_INV from before the link reset");
        end else if (hdr_op(m.hdr) == BI_INV) begin
          if (hdr_txn(m.hdr) != 0 || hdr_data(m.hdr)) fail($sformatf("%s must carry txn zero and no data", msg_text(m)));
          if (flush_expected) fail($sformatf("%s before FLUSH after a link reset", msg_text(m)));
          // the held request takes exactly the previous victim's way, and nothing passes it meanwhile
          foreach (bi_open[y])
            if (y != x && !bi_acked.exists(y))
              fail($sformatf("%s while the back-invalidation of line %h still waits for its BI_ACK", msg_text(m), y));
            else if (y != x && !bi_ack_clean(y))
              fail($sformatf("%s while the way of the previous victim %h waits for its write-back", msg_text(m), y));
          foreach (bi_leaving[y])
            if (y != x)
              fail($sformatf("%s while the write-back of the previous victim %h is still on ltx", msg_text(m), y));
          foreach (exp_etx_rsp[i])
            if (!exp_etx_rsp[i].optional && hdr_line(exp_etx_rsp[i].m.hdr) == x &&
                hdr_op(exp_etx_rsp[i].m.hdr) inside {GO_S, GO_O})
              fail($sformatf("%s reached the model ahead of the older grant %s", msg_text(m), msg_text(exp_etx_rsp[i].m)));
          span = 400;
          foreach (req_erx_cycle[y])
            if (y[7:0] == x[7:0] && link_cycle - req_erx_cycle[y] > span) span = link_cycle - req_erx_cycle[y];
          check(filter.back_invalidate(x, stamp(), span));
          bi_open[x] = 1;
          bi_acked.delete(x);
          back_invals++;
        end else begin
          if (flush_expected && !etx_grace && !abandoned.exists(txn))
            fail($sformatf("snoop %s before FLUSH after a link reset", msg_text(m)));
          if (!snoop_sent(txn)) begin
            if (!abandoned.exists(txn)) fail($sformatf("%s on etx is no snoop of the host", msg_text(m)));
            else if (abandoned[txn] == 3)
              fail($sformatf("snoop %s, which the link reset dropped, reached the model after FLUSH", msg_text(m)));
            else abandoned[txn] = 1;
          end else begin
            if (snoops[txn].m != m) fail($sformatf("snoop %s changed on its way to etx", msg_text(snoops[txn].m)));
            if (snoops[txn].fwd) fail($sformatf("snoop %s forwarded twice", msg_text(m)));
            if (!snoops[txn].rec_yes && !snoops[txn].emu_touched && eviction_gone(x))
              fail($sformatf("snoop %s forwarded after the model's eviction of its line had left on ltx", msg_text(m)));
            foreach (exp_etx_rsp[i])
              if (!exp_etx_rsp[i].optional && exp_etx_rsp[i].seq < snoops[txn].seq) begin
                fail($sformatf("snoop %s reached the model ahead of the older response %s", msg_text(m),
                               msg_text(exp_etx_rsp[i].m)));
                break;
              end
            states = filter.close_window(x, touched);
            allowed = csa_filter_ref::answers(states, hdr_op(m.hdr), snoops[txn].rec_yes, snoops[txn].rec_no);
            if ((allowed & ANS_FWD) == 0)
              fail($sformatf("snoop %s forwarded, expected%s (filter %s)", msg_text(m), answer_name(allowed),
                             state_name(states)));
            else if (!touched) filter.learn(x, ANS_FWD, hdr_op(m.hdr));
            snoops[txn].fwd = 1;
            snoops[txn].fwd_at = stamp();
            snoops[txn].fwd_cycle = link_cycle;
            snoops[txn].tracked = filter.tracked_at_forward(x, snoops[txn].at, snoops[txn].fwd_at);
            snoops[txn].o_possible = states[2] || snoops[txn].rec_yes;
            snoops[txn].o_certain = states == ST_O && !snoops[txn].rec_yes;
            count_ops(1, snoops[txn].at);
            forwarded++;
          end
        end
      end
    endcase
    minbox.push_back('{m: m, due: emu_cycle + (model_delay > 0 ? $urandom_range(model_delay) : 0)});
  endfunction

  task automatic model_receive();
    msg_t  m;
    string err;
    int    r;
    if (etx_valid && etx_ready) begin
      for (int s = 0; s < 2; s++) begin
        r = model_rx.take(etx_slot[3*s +: 3], etx_data[128*s +: 128], m, err);
        check(err);
        if (r[0]) check(etx_pool.take(int'(m.chan), hdr_data(m.hdr)));
        if (r[1]) etx_message(m);
      end
      etx_grace = 0;
    end
    etx_ready <= !model_stalled && $urandom_range(99) < etx_ready_pct;
  endtask

  // a header accepted on erx
  function automatic void model_sent(msg_t m);
    longint at;
    int txn;
    line_t x;
    logic [7:0] op;
    at = stamp();
    txn = int'(hdr_txn(m.hdr));
    x = hdr_line(m.hdr);
    op = hdr_op(m.hdr);
    trace(x, {"erx ", msg_text(m)});
    if (x == erx_watch && int'(m.chan) == CR_REQ) erx_watch_at = $realtime;
    case (int'(m.chan))
      CR_REQ: begin
        if (mpend.exists(txn)) mpend[txn].sent = 1;
        if (op == FLUSH_ACK) begin
          // only the answer to the FLUSH of the latest link reset ends recovery
          if (flush_epoch.size() == 0) begin
            fail($sformatf("%s taken on erx, but the model has had no FLUSH to answer", msg_text(m)));
          end else if (flush_epoch.pop_front() == link_resets) begin
            flush_ack_at = at;
            filter.recovery_may_end();
            recovery_touch();
          end
        end else begin
          exp_ltx_req.push_back('{m: m, seq: 0, at: at, optional: 0, converted: 0, may_convert: 0});
          if (op == CLEAN_EVICT || op == DIRTY_EVICT) hold_state.delete(x);
          if (op inside {RD_SHARED, RD_OWN, DIRTY_EVICT}) req_erx_cycle[x] = link_cycle;
          if (op == DIRTY_EVICT && mpend.exists(txn)) begin
            mpend[txn].in_recovery = filter.recovery_yes;
            if (mpend[txn].given) begin
              if (filter.recovery_yes) exp_ltx_req[$].may_convert = 1;
              else exp_ltx_req[$].converted = 1;
            end
          end
        end
        filter.erx_message(m.hdr, at);
      end
      CR_SNP: begin
        if (op == BI_ACK) begin
          if (watch_bi_ack_at == 0 && x[7:0] == watch_line[7:0]) watch_bi_ack_at = at;
          bi_acked[x] = 1;
          exp_bi_wb.push_back('{m: make_msg(CR_REQ, hdr_data(m.hdr) ? DIRTY_EVICT : CLEAN_EVICT, hdr_txn(m.hdr),
                                            hdr_addr(m.hdr), hdr_data(m.hdr), '0, m.line),
                                seq: 0, at: at, optional: 0, converted: 0, may_convert: 0});
          hold_state.delete(x);
        end else begin
          if (snoop_forwarded(txn)) begin
            snoops[txn].have_rsp = 1;
            snoops[txn].rsp = m;
            snoops[txn].rsp_cycle = link_cycle;
            snoops[txn].rsp_at = at;
            exp_answer.push_back('{m: m, seq: 0, at: at, optional: 0, converted: 0, may_convert: 0});
          end
          if (abandoned.exists(txn)) begin
            late_answers[txn] = m;
            exp_answer.push_back('{m: m, seq: 0, at: at, optional: 0, converted: 0, may_convert: 0});
          end
          if (op == RSP_I) hold_state.delete(x);
          if (op == RSP_S && hold_state.exists(x)) hold_state[x] = 1;
        end
        filter.erx_message(m.hdr, at);
      end
      default: exp_ltx_rsp.push_back('{m: m, seq: 0, at: at, optional: 0, converted: 0, may_convert: 0});
    endcase
  endfunction

  task automatic model_transmit();
    logic [2:0]   typ;
    logic [127:0] bits;
    bit           started;
    msg_t         m;
    string        err;
    logic [255:0] data;
    logic [5:0]   slots;
    if (erx_valid && erx_ready && erx_presented) begin
      if (first_erx_pending) begin
        first_erx_pending = 0;
        $display("erx took its first beat %0d cycles after emu_rst_n rose", emu_cycle - emu_release_cycle);
        if (emu_cycle - emu_release_cycle > 6)
          fail($sformatf("erx took its first beat %0d cycles after emu_rst_n rose", emu_cycle - emu_release_cycle));
      end
      if (erx_wait_link) begin
        erx_wait_link = 0;
        $display("erx took its first beat %0d emulator cycles after link_rst_n rose", emu_cycle - erx_wait_from);
        if (emu_cycle - erx_wait_from > 200)
          fail($sformatf("erx stayed closed %0d cycles after the link reset ended", emu_cycle - erx_wait_from));
      end
      if (emu_window) emu_window_end = link_cycle + 50;
      emu_window = 0;
      for (int s = 0; s < 2; s++)
        if (erx_started[s]) model_sent(erx_msg[s]);
      erx_presented = 0;
    end
    if (!erx_presented) begin
      if ((!model_stalled && model_tx.can_send()) || erx_force || erx_keep_valid) begin
        for (int s = 0; s < 2; s++) begin
          model_tx.next_slot(typ, bits, started, m, err);
          check(err);
          data[128*s +: 128] = bits;
          slots[3*s +: 3] = typ;
          erx_started[s] = started;
          erx_msg[s] = m;
        end
        erx_data <= data;
        erx_slot <= slots;
        erx_valid <= 1;
        erx_presented = 1;
        erx_force = 0;
      end else begin
        erx_valid <= 0;
      end
    end
  endtask

  task automatic model_credits();
    logic [7:0] crd;
    int n;
    while (etx_due.size() > 0 && etx_due[0].due <= emu_cycle) begin
      etx_owed[etx_due[0].chan]++;
      if (etx_due[0].data) etx_owed[CR_LINE]++;
      void'(etx_due.pop_front());
    end
    check(etx_pool.give(etx_crd));
    crd = 0;
    for (int k = 0; k < 4; k++) begin
      n = etx_withhold[k] ? 0 : (etx_owed[k] > 2 ? 2 : etx_owed[k]);
      etx_owed[k] -= n;
      crd[2*k +: 2] = 2'(n);
    end
    etx_crd <= crd;
    check(erx_pool.give(erx_crd));
  endtask

  // snoop timer
  task automatic timer_watch();
    bit ok;
    if (csr_irq && !irq_seen) begin
      irq_seen = 1;
      $display("csr_irq rose at link cycle %0d", link_cycle);
      if (!irq_enable && link_cycle > cfg_write_cycle + 40) fail("csr_irq rose with CTRL.irq_enable clear");
      ok = link_cycle <= cfg_write_cycle + 40;
      foreach (snoops[t])
        if (snoops[t].fwd && snoops[t].o_possible && link_cycle - snoops[t].sent_cycle >= threshold) ok = 1;

      // a snoop that the filter has forwarded may still wait for etx credits
      foreach (snoops[t])
        if (snoops[t].sent && !snoops[t].fwd && link_cycle - snoops[t].sent_cycle >= threshold)
          if (snoops[t].rec_yes || filter.window_may_hold(hdr_line(snoops[t].m.hdr), ST_O)) ok = 1;
      foreach (finished_o[i])
        if (finished_o[i].done_cycle - finished_o[i].sent_cycle >= threshold) ok = 1;
      if (!ok) begin
        string oldest;
        int age;
        oldest = "none";
        age = -1;
        foreach (snoops[t])
          if (snoops[t].fwd && link_cycle - snoops[t].sent_cycle > age) begin
            age = link_cycle - snoops[t].sent_cycle;
            oldest = $sformatf("%s, %0d cycles, O possible %0d", msg_text(snoops[t].m), age, snoops[t].o_possible);
          end
        fail($sformatf("snoop timer flagged with no forwarded snoop of an O line outstanding for SNOOP_THRESHOLD (%0d) cycles; oldest forwarded snoop: %s",
                       threshold, oldest));
      end
    end
    if (!csr_irq) irq_seen = 0;
    while (finished_o.size() > 0 && finished_o[0].done_cycle + 100 < link_cycle) void'(finished_o.pop_front());
    foreach (snoops[t]) begin
      if (!snoops[t].fwd || !snoops[t].o_certain || snoops[t].timer_checked || snoops[t].emu_touched) continue;
      if (snoops[t].have_rsp && snoops[t].rsp_cycle < snoops[t].fwd_cycle + threshold + 64) continue;
      if (link_cycle < snoops[t].fwd_cycle + threshold + 64) continue;
      snoops[t].timer_checked = 1;
      if (irq_enable && !csr_irq && link_cycle > cfg_write_cycle + threshold + 100)
        fail($sformatf("snoop %s of an O line outstanding %0d cycles, csr_irq low", msg_text(snoops[t].m),
                       link_cycle - snoops[t].fwd_cycle));
    end
  endtask

  // per-cycle processes
  int   erx_refused = 0;
  int   measure_cycles = 0;
  int   measure_in_wait = 0;
  int   measure_out_wait = 0;
  int   measure_snoop_wait = 0;
  int   measure_lrx_refused = 0;
  int   measure_lrx_no_credit = 0;
  int   measure_lrx_empty = 0;
  bit   measuring = 0;
  int   lrx_ready_low = 0;
  int   lrx_payload = 0;
  int   ltx_payload = 0;

  always @(posedge link_clk) begin
    link_cycle++;
    filter.now = link_cycle;
    if (!link_rst_n) begin
      if (link_cycle > 4) begin
        if (lrx_ready) fail("lrx_ready high during the link reset");
        if (ltx_valid) fail("ltx_valid high during the link reset");
      end
      ltx_crd <= '0;
    end else begin
      host_receive();
      host_credits();
      host_transmit();
      host_jobs();
      host_generate();
      timer_watch();
      if (!emu_rst_n) begin
        lrx_ready_low = lrx_valid && !lrx_ready ? lrx_ready_low + 1 : 0;
        if (lrx_ready_low == 16) fail("lrx stopped taking beats during the emulator reset");
      end
      if (measuring) begin
        measure_cycles++;
        if (lrx_valid && lrx_ready && lrx_presented)
          for (int k = 0; k < 2; k++) if (lrx_slot[3*k +: 3] != SLOT_EMPTY) lrx_payload++;
        if (ltx_valid && ltx_ready)
          for (int k = 0; k < 2; k++) if (ltx_slot[3*k +: 3] != SLOT_EMPTY) ltx_payload++;
        if (host_tx.waiting() > 0) measure_in_wait++;
        if (model_tx.queued > 0) measure_out_wait++;
        if (host_tx.snp.size() > 0) measure_snoop_wait++;
        if (lrx_valid && !lrx_ready) measure_lrx_refused++;
        else if (!lrx_valid && host_tx.waiting() > 0) measure_lrx_no_credit++;
        else if (!lrx_valid) measure_lrx_empty++;
      end
    end
  end

  always @(posedge emu_clk) begin
    emu_cycle++;
    if (!emu_rst_n) begin
      if (emu_cycle > 4) begin
        if (erx_ready) fail("erx_ready high during the emulator reset");
        if (etx_valid) fail("etx_valid high during the emulator reset");
      end
      etx_crd <= '0;
    end else begin
      // a link reset alone leaves erx open
      if (!link_rst_n && !emu_window && link_cycle > emu_window_end && erx_valid && !erx_ready) begin
        if (erx_refused == 0) fail("erx refused a beat during a link reset alone");
        erx_refused++;
      end
      model_receive();
      model_credits();
      model_transmit();
      if (stall_left > 0) begin
        stall_left--;
        if (stall_left == 0) model_stalled = 0;
      end else if (stall_permille > 0 && $urandom_range(999) < stall_permille) begin
        stall_left = $urandom_range(stall_max, stall_min);
        model_stalled = 1;
      end
      model_process();
      model_generate();
    end
  end

  // AXI4-Lite master
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
  } csr_cmd_t;

  csr_cmd_t    csr_queue[$];
  int          csr_issued = 0;
  int          csr_completed = 0;
  logic [31:0] csr_result_data[int];
  logic [1:0]  csr_result_resp[int];
  int          csr_state = 0;
  bit          csr_aw_done = 0;
  bit          csr_w_done = 0;
  int          cfg_release_cycle = -1;
  bit          first_csr_pending = 0;

  function automatic void csr_complete(logic [31:0] data, logic [1:0] resp);
    csr_result_data[csr_completed] = data;
    csr_result_resp[csr_completed] = resp;
    csr_completed++;
    void'(csr_queue.pop_front());
    csr_state = 0;
  endfunction

  always @(posedge cfg_clk) begin
    cfg_cycle++;
    if (!cfg_rst_n) begin
      if (cfg_cycle > 4) begin
        if (csr_awready || csr_wready || csr_arready) fail("AXI4-Lite ready high during cfg_rst_n");
        if (csr_bvalid || csr_rvalid) fail("AXI4-Lite response valid during cfg_rst_n");
      end
      csr_awvalid <= 0;
      csr_wvalid <= 0;
      csr_arvalid <= 0;
      csr_bready <= 0;
      csr_rready <= 0;
      if (csr_state != 0) csr_complete('0, 2'b11);
    end else begin
      if (csr_bvalid && csr_state != 2 && csr_state != 1) fail("csr_bvalid without a write");
      if (csr_rvalid && csr_state != 4 && csr_state != 3) fail("csr_rvalid without a read");
      case (csr_state)
        0: if (csr_queue.size() > 0) begin
          if (csr_queue[0].write) begin
            csr_awvalid <= 1;
            csr_awaddr <= csr_queue[0].addr;
            csr_wvalid <= 1;
            csr_wdata <= csr_queue[0].data;
            csr_wstrb <= csr_queue[0].strb;
            csr_aw_done = 0;
            csr_w_done = 0;
            csr_state = 1;
          end else begin
            csr_arvalid <= 1;
            csr_araddr <= csr_queue[0].addr;
            csr_state = 3;
          end
        end
        1: begin
          if (csr_awvalid && csr_awready) begin
            csr_aw_done = 1;
            csr_awvalid <= 0;
          end
          if (csr_wvalid && csr_wready) begin
            csr_w_done = 1;
            csr_wvalid <= 0;
          end
          if (csr_aw_done && csr_w_done) begin
            csr_bready <= 1;
            csr_state = 2;
          end
        end
        2: if (csr_bvalid && csr_bready) begin
          csr_bready <= 0;
          cfg_write_cycle = link_cycle;
          csr_complete('0, csr_bresp);
        end
        3: if (csr_arvalid && csr_arready) begin
          csr_arvalid <= 0;
          csr_rready <= 1;
          csr_state = 4;
          if (first_csr_pending) begin
            first_csr_pending = 0;
            $display("AXI4-Lite took its first read %0d cycles after cfg_rst_n rose", cfg_cycle - cfg_release_cycle);
            if (cfg_cycle - cfg_release_cycle > 6)
              fail($sformatf("AXI4-Lite took its first read %0d cycles after cfg_rst_n rose",
                             cfg_cycle - cfg_release_cycle));
          end
        end
        4: if (csr_rvalid && csr_rready) begin
          csr_rready <= 0;
          csr_complete(csr_rdata, csr_rresp);
        end
        default: ;
      endcase
    end
  end

  task automatic csr_access(input bit write, input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            output logic [31:0] rdata, output logic [1:0] resp);
    int ticket;
    ticket = csr_issued;
    csr_issued++;
    csr_queue.push_back('{write: write, addr: addr, data: data, strb: strb});
    wait (csr_completed > ticket);
    rdata = csr_result_data[ticket];
    resp = csr_result_resp[ticket];
  endtask

  task automatic csr_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                           input logic [1:0] expect_resp = 2'b00);
    logic [31:0] unused;
    logic [1:0] resp;
    csr_access(1, addr, data, strb, unused, resp);
    if (resp != expect_resp) fail($sformatf("write of %03h gave response %0d, expected %0d", addr, resp, expect_resp));
    if (expect_resp == 0 && addr == REG_CTRL && strb[0]) irq_enable = data[0];
    if (expect_resp == 0 && addr == REG_THRESHOLD) begin
      if (strb[0]) threshold[7:0] = data[7:0];
      if (strb[1]) threshold[15:8] = data[15:8];
    end
    cfg_write_cycle = link_cycle;
  endtask

  task automatic csr_read(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] expect_resp = 2'b00);
    logic [1:0] resp;
    csr_access(0, addr, '0, '0, data, resp);
    if (resp != expect_resp) fail($sformatf("read of %03h gave response %0d, expected %0d", addr, resp, expect_resp));
  endtask

  task automatic csr_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [31:0] data;
    csr_read(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", addr, data, value, mask));
  endtask

  // resets
  task automatic link_cycles(int n);
    repeat (n) @(posedge link_clk);
  endtask

  task automatic emu_cycles(int n);
    repeat (n) @(posedge emu_clk);
  endtask

  // the data of a write-back reached the host with an answer
  function automatic bit carried_by_answer(logic [511:0] d);
    return answer_carried.exists(d[63:0]);
  endfunction

  // A write-back that passes the filter again after a link reset leaves as CLEAN_EVICT if an
  // answer has carried its data to the host. If the model gave its data to an answer that is
  // still inside the adapter, the order in which the two pass the filter again decides.
  function automatic expect_t replayed_writeback(expect_t e);
    if (!hdr_data(e.m.hdr)) return e;
    if (carried_by_answer(e.m.line)) begin
      e.converted = 1;
      e.may_convert = 0;
    end else begin
      e.may_convert |= e.converted;
      e.converted = 0;
    end
    return e;
  endfunction

  // a header whose line lrx had not taken whole is dropped, and the host sends it again
  function automatic void lrx_drop_open();
    int txn;
    line_t x;
    txn = int'(hdr_txn(lrx_open_msg.hdr));
    x = hdr_line(lrx_open_msg.hdr);
    if (int'(lrx_open_msg.chan) == CR_REQ) begin
      for (int i = exp_etx_req.size() - 1; i >= 0; i--)
        if (exp_etx_req[i].m == lrx_open_msg) begin
          exp_etx_req.delete(i);
          break;
        end
    end else begin
      for (int i = exp_etx_rsp.size() - 1; i >= 0; i--)
        if (exp_etx_rsp[i].m == lrx_open_msg) begin
          exp_etx_rsp.delete(i);
          break;
        end
      if (hdr_op(lrx_open_msg.hdr) inside {GO_S, GO_O}) begin
        go_seq.delete(txn);
        if (filter.rd_txn.exists(x) && filter.rd_txn[x] == 12'(txn)) filter.go_lrx.delete(x);
      end
    end
    trace(x, {"lrx dropped with part of its line ", msg_text(lrx_open_msg)});
    lrx_open = 0;
  endfunction

  function automatic void link_reset_asserted();
    longint undecided;
    int sent[$];
    bit reopen;
    msg_t reopened;

    // host side: credits restart, and what lrx had not taken whole is offered again
    undecided = stamp_count + 1;
    foreach (snoops[t])
      if (snoops[t].sent && !snoops[t].fwd && snoops[t].at < undecided) undecided = snoops[t].at;
    reopen = lrx_open;
    reopened = lrx_open_msg;
    if (lrx_open) lrx_drop_open();
    foreach (exp_etx_rsp[i])
      if (!exp_etx_rsp[i].optional && hdr_op(exp_etx_rsp[i].m.hdr) inside {GO_S, GO_O})
        filter.grant_waits(hdr_line(exp_etx_rsp[i].m.hdr));
    filter.link_reset(undecided);
    if (next_host_req_places > 0) begin
      host_places[CR_REQ] = next_host_req_places;
      ltx_pool.places[CR_REQ] = next_host_req_places;
      next_host_req_places = 0;
    end
    lrx_pool.restart();
    ltx_pool.restart();
    if (lrx_presented)
      for (int s = 1; s >= 0; s--)
        if (beat_started[s]) host_tx.push_front(beat_msg[s]);
    if (reopen) host_tx.push_front(reopened);
    host_tx.restart();
    host_rx.clear();
    lrx_presented = 0;
    beat_started = '{0, 0};
    lrx_flit_beat = 0;
    ltx_beat = 0;
    ltx_due.delete();
    for (int k = 0; k < 4; k++) ltx_owed[k] = 0;

    // Snoops that lrx took are given up. One that the filter forwarded may still reach the model
    // ahead of FLUSH, and every answer of the model to one of them reaches the host unchanged.
    foreach (snoops[t])
      if (snoops[t].sent) sent.push_back(t);
    foreach (sent[i]) begin
      int t;
      t = sent[i];
      abandoned[t] = snoops[t].fwd ? 1 : 2;
      if (snoops[t].have_rsp) begin
        late_answers[t] = snoops[t].rsp;
        filter.carry(hdr_line(snoops[t].rsp.hdr), hdr_op(snoops[t].rsp.hdr));
      end
      if (snoop_of_line.exists(hdr_line(snoops[t].m.hdr)) && snoop_of_line[hdr_line(snoops[t].m.hdr)] == t)
        snoop_of_line.delete(hdr_line(snoops[t].m.hdr));
      snoops.delete(t);
    end

    // every model message that ltx had not taken whole passes the filter again, in erx order
    if (ltx_cur_valid) begin
      if (ltx_cur_bi) exp_bi_wb.push_front(ltx_cur);
      else exp_ltx_req.push_front(ltx_cur);
      if (mpend.exists(int'(hdr_txn(ltx_cur.m.hdr)))) mpend[int'(hdr_txn(ltx_cur.m.hdr))].gone = 0;
    end
    foreach (exp_ltx_req[i]) begin
      if (hdr_op(exp_ltx_req[i].m.hdr) inside {RD_SHARED, RD_OWN, CLEAN_EVICT, DIRTY_EVICT})
        filter.carry(hdr_line(exp_ltx_req[i].m.hdr), hdr_op(exp_ltx_req[i].m.hdr));
      if (hdr_op(exp_ltx_req[i].m.hdr) == DIRTY_EVICT) begin
        exp_ltx_req[i] = replayed_writeback(exp_ltx_req[i]);
        if (mpend.exists(int'(hdr_txn(exp_ltx_req[i].m.hdr)))) mpend[int'(hdr_txn(exp_ltx_req[i].m.hdr))].in_recovery = 1;
      end
    end
    foreach (exp_bi_wb[i]) begin
      filter.carry(hdr_line(exp_bi_wb[i].m.hdr), BI_ACK);
      exp_bi_wb[i] = replayed_writeback(exp_bi_wb[i]);
    end
    wb_active.delete();
    bi_open.delete();
    bi_acked.delete();
    bi_leaving.delete();
    req_erx_cycle.delete();
    ltx_cur_valid = 0;
    etx_grace = etx_valid;
    link_resets++;

    // registers of the link domain
    lrx_flits = 0;
    ltx_flits = 0;
    local_answers = 0;
    forwarded = 0;
    back_invals = 0;
    last_local_seq = -1;
    flush_ack_at = 0;
  endfunction

  function automatic void link_reset_released();
    erx_refused = 0;
    lrx_presented = 0;
    lrx_force = 1;
    for (int k = 0; k < 4; k++) ltx_owed[k] = host_places[k];
    link_release_cycle = link_cycle;
    first_lrx_pending = 1;
    flush_expected = 1;
    flush_allowed = 0;
    erx_wait_link = 1;
    erx_wait_from = emu_cycle;
    erx_force = 1;
  endfunction

  function automatic void emu_reset_asserted();
    filter.emu_reset();
    recovery_touch();
    erx_pool.restart();
    etx_pool.restart();
    model_tx.clear();
    model_rx.clear();
    erx_presented = 0;
    erx_started = '{0, 0};
    etx_due.delete();
    for (int k = 0; k < 4; k++) etx_owed[k] = 0;
    minbox.delete();
    bi_wait.delete();
    foreach (mpend[t]) stale[t] = 1;
    foreach (mbi[t]) stale[t] = 1;
    mpend.delete();
    mpend_line.delete();
    mbi.delete();
    mbi_line.delete();
    mcache.delete();
    foreach (latest[x]) loss_ok[x] = 1;
    hold_state.delete();
    exp_etx_req.delete();
    exp_etx_rsp.delete();
    foreach (exp_ltx_req[i]) exp_ltx_req[i].optional = 1;
    foreach (exp_ltx_rsp[i]) exp_ltx_rsp[i].optional = 1;
    foreach (exp_bi_wb[i]) exp_bi_wb[i].optional = 1;
    bi_open.delete();
    bi_acked.delete();
    bi_leaving.delete();
    req_erx_cycle.delete();
    foreach (exp_answer[i]) exp_answer[i].optional = 1;
    // A model response taken before the reset either passed the filter before the table was
    // cleared or is dropped, so it changes no state if it leaves on ltx afterwards.
    foreach (snoops[t]) begin
      snoops[t].emu_touched = 1;
      if (snoops[t].have_rsp) snoops[t].committed = 1;
    end
    foreach (host_req[t]) host_req_abandoned[t] = 1;
    host_req.delete();
    model_quiet = 0;
    flush_acks_owed = 0;
    flush_epoch.delete();
    emu_window = 1;
    emu_reset_seen = 1;
  endfunction

  function automatic void emu_reset_released();
    for (int k = 0; k < 4; k++) etx_owed[k] = model_places[k];
    emu_release_cycle = emu_cycle;
    first_erx_pending = 1;
    erx_force = 1;
  endfunction

  task automatic power_on();
    link_rst_n = 0;
    emu_rst_n = 0;
    cfg_rst_n = 0;
    link_reset_asserted();
    emu_reset_asserted();
    emu_reset_seen = 0;
    link_cycles(20);
    #(0.31 * period_ns);
    link_rst_n = 1;
    link_reset_released();
    emu_rst_n = 1;
    emu_reset_released();
    cfg_rst_n = 1;
    first_lrx_pending = 0;
    first_erx_pending = 0;
    link_cycles(120);
    emu_cycles(60);
    check(lrx_pool.exact());
    check(erx_pool.exact());

    // FLUSH and recovery are defined for a link reset alone; after both resets either is allowed
    flush_expected = 0;
    flush_allowed = 1;
    filter.recovery_no = 1;
    recovery_touch();
    wait_recovery_over();
  endtask

  task automatic pulse_link_reset(int hold);
    @(posedge link_clk);
    #(0.37 * period_ns);
    link_rst_n = 0;
    link_reset_asserted();
    $display("link_rst_n asserted at %.3f ns, lrx_valid %0d held through the reset", $realtime, lrx_valid);
    link_cycles(hold);
    #(0.21 * period_ns);
    link_rst_n = 1;
    link_reset_released();
    link_release_at = $realtime;
    $display("link_rst_n released at %.3f ns", $realtime);
  endtask

  task automatic pulse_emu_reset(int hold_link_cycles);
    @(posedge emu_clk);
    #(0.29 * emu_ns);
    emu_rst_n = 0;
    emu_reset_asserted();
    $display("emu_rst_n asserted at %.3f ns, erx_valid %0d held through the reset", $realtime, erx_valid);
    link_cycles(hold_link_cycles);
    @(posedge emu_clk);
    #(0.43 * emu_ns);
    emu_rst_n = 1;
    emu_reset_released();
    $display("emu_rst_n released at %.3f ns", $realtime);
  endtask

  task automatic wait_recovery_over();
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      csr_read(REG_STATUS, status);
      if (!status[2]) begin
        filter.recovery_over();
        recovery_touch();
        return;
      end
      link_cycles(20);
    end
    fail("STATUS.recovery stays set");
  endtask

  // draining and final checks
  function automatic string busy_reason();
    int n;
    if (host_tx.waiting() > 0 || host_tx.left > 0) return $sformatf("host holds %0d messages to send", host_tx.waiting());
    if (model_tx.waiting() > 0 || model_tx.left > 0) return $sformatf("model holds %0d messages to send", model_tx.waiting());
    if (snoops.num() > 0) begin
      foreach (snoops[t]) return $sformatf("%0d snoops outstanding, first %s forwarded %0d", snoops.num(),
                                           msg_text(snoops[t].m), snoops[t].fwd);
    end
    if (grants.size() > 0 || held_grants.size() > 0 || go_wbs.size() > 0) return "host grants pending";
    if (host_req.num() > 0) return $sformatf("%0d host requests unanswered", host_req.num());
    if (minbox.size() > 0 || bi_wait.size() > 0) return "model inbox not empty";
    n = 0;
    foreach (mpend[t]) n++;
    if (n > 0) begin
      foreach (mpend[t]) return $sformatf("%0d model requests outstanding, first txn %03h op %02h line %h sent %0d", n, t,
                                          mpend[t].op, mpend[t].line, mpend[t].sent);
    end
    if (mbi.num() > 0) return "back-invalidation write-backs outstanding";
    foreach (late_answers[t]) return $sformatf("answer %s to a snoop from before the link reset never left", msg_text(late_answers[t]));
    foreach (exp_etx_req[i]) if (!exp_etx_req[i].optional) return $sformatf("etx request %s missing", msg_text(exp_etx_req[i].m));
    foreach (exp_etx_rsp[i]) if (!exp_etx_rsp[i].optional) return $sformatf("etx response %s missing", msg_text(exp_etx_rsp[i].m));
    foreach (exp_ltx_req[i]) if (!exp_ltx_req[i].optional) return $sformatf("ltx request %s missing", msg_text(exp_ltx_req[i].m));
    foreach (exp_ltx_rsp[i]) if (!exp_ltx_rsp[i].optional) return $sformatf("ltx response %s missing", msg_text(exp_ltx_rsp[i].m));
    foreach (exp_bi_wb[i]) if (!exp_bi_wb[i].optional) return $sformatf("write-back %s missing", msg_text(exp_bi_wb[i].m));
    if (lrx_flit_beat != 0 || ltx_beat != 0) return "flit in progress";
    return "";
  endfunction

  task automatic wait_quiet(int limit, string what);
    string reason;
    int waited;
    waited = 0;
    reason = busy_reason();
    while (reason != "" && waited < limit) begin
      link_cycles(10);
      waited += 10;
      reason = busy_reason();
    end
    if (reason != "") fail($sformatf("%s: traffic did not drain in %0d cycles: %s", what, limit, reason));
  endtask

  task automatic stop_traffic();
    host_gen = 0;
    model_gen = 0;
    model_stalled = 0;
    stall_permille = 0;
    stall_left = 0;
    model_hold_answers = 0;
    model_bi_delay = 0;
    host_hold_grants = 0;
    host_hold_go_wb = 0;
    flush_ack_hold = 0;
    release_grants();
    for (int k = 0; k < 4; k++) begin
      ltx_withhold[k] = 0;
      etx_withhold[k] = 0;
    end
    ltx_req_allowance = -1;
    ltx_ready_pct = 100;
    etx_ready_pct = 100;
  endtask

  task automatic check_counters();
    csr_expect(REG_LRX_FLITS, lrx_flits);
    csr_expect(REG_LTX_FLITS, ltx_flits);
    if (!emu_reset_seen) begin
      csr_expect(REG_LOCAL, local_answers);
      csr_expect(REG_FORWARDED, forwarded);
      csr_expect(REG_BACK_INVAL, back_invals);
    end
  endtask

  task automatic finish_run();
    latency_check = 0;
    stop_traffic();
    wait_quiet(20000, "drain");
    model_evict_all = 1;
    link_cycles(50);
    wait_quiet(20000, "write-back of every line");
    model_evict_all = 0;
    foreach (latest[x])
      if (!loss_ok[x] && latest[x] != host_ver[x])
        fail($sformatf("line %h: the host holds version %0d, the model last wrote %0d", x, host_ver[x], latest[x]));

    // every line has left the filter
    foreach (pool[i]) host_new_snoop(pool[i], SNP_DATA);
    wait_quiet(5000, "final snoops");
    link_cycles(100);
    check(lrx_pool.exact());
    check(ltx_pool.exact());
    check(erx_pool.exact());
    check(etx_pool.exact());
    check_counters();
    if (window_cycles > 0) begin
      $display("filter: %0d port operations for the messages taken in the %0d-cycle window", window_ops, window_cycles);
      $display("FIGURE filter_cycles_per_op %.3f", real'(window_cycles) / real'(window_ops));
    end
    $display("counts: %0d lrx flits, %0d ltx flits, %0d own answers, %0d forwarded, %0d back-invalidations, %0d model requests",
             lrx_flits, ltx_flits, local_answers, forwarded, back_invals, model_requests);
    $display("lowest credit counts of the senders (request, snoop, response, line): lrx %0d %0d %0d %0d, ltx %0d %0d %0d %0d, erx %0d %0d %0d %0d, etx %0d %0d %0d %0d",
             lrx_pool.lowest[0], lrx_pool.lowest[1], lrx_pool.lowest[2], lrx_pool.lowest[3],
             ltx_pool.lowest[0], ltx_pool.lowest[1], ltx_pool.lowest[2], ltx_pool.lowest[3],
             erx_pool.lowest[0], erx_pool.lowest[1], erx_pool.lowest[2], erx_pool.lowest[3],
             etx_pool.lowest[0], etx_pool.lowest[1], etx_pool.lowest[2], etx_pool.lowest[3]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", errors);
    $finish;
  endtask

  // directed helpers
  task automatic model_take(line_t x, logic [7:0] op, bit modify);
    int limit;
    model_request(x, op);
    limit = 0;
    while ((!mcache.exists(x) || mpend_line.exists(x)) && limit < 4000) begin
      link_cycles(5);
      limit += 5;
    end
    if (!mcache.exists(x)) fail($sformatf("model never got line %h", x));
    else if (modify) model_modify(x);
  endtask

  task automatic snoop_and_wait(line_t x, logic [7:0] op, int limit = 4000);
    int waited;
    host_new_snoop(x, op);
    waited = 0;
    while (snoop_of_line.exists(x) && waited < limit) begin
      link_cycles(1);
      waited++;
    end
    if (snoop_of_line.exists(x)) fail($sformatf("snoop of line %h not answered in %0d cycles", x, limit));
  endtask

  // the upper tag bits are random, so that every address bit of a forwarded snoop changes
  function automatic line_t pool_line(int set_index, int tag);
    return {18'($urandom), 12'(tag + 'h100), 8'(set_index)};
  endfunction

  // runs
  task automatic run_workload();
    int lrx0, ltx0, ops0;
    int window;
    $display("workload mix per unit: snoops %0d, host writes with a line %0d, host reads %0d; %0d%% of snoops to lines the model uses",
             mix_snoop, mix_write, mix_read, snoop_hit_pct);
    $display("model: a request or eviction with %0d/1000 chance a cycle, up to %0d reads outstanding, %0d lines held",
             model_req_permille, model_max_out, model_cap);
    host_gen = 1;
    host_saturate = 1;
    model_gen = 1;
    link_cycles(1500);

    window = 4000;
    lrx0 = lrx_flits;
    ltx0 = ltx_flits;
    measure_cycles = 0;
    measure_in_wait = 0;
    measure_out_wait = 0;
    measure_lrx_refused = 0;
    measure_lrx_no_credit = 0;
    measure_lrx_empty = 0;
    lrx_payload = 0;
    ltx_payload = 0;
    measuring = 1;
    link_cycles(window);
    measuring = 0;
    $display("ingress: %0d flits in %0d cycles, %.1f of 16 slots used, host had messages waiting in %0d cycles",
             lrx_flits - lrx0, window, real'(lrx_payload) / real'(lrx_flits - lrx0), measure_in_wait);
    $display("egress: %0d flits in %0d cycles, %.1f of 16 slots used, model had slots waiting in %0d cycles",
             ltx_flits - ltx0, window, real'(ltx_payload) / real'(ltx_flits - ltx0), measure_out_wait);
    $display("ingress: lrx idle in %0d cycles for want of credits and in %0d with nothing queued, lrx_ready low under a beat in %0d",
             measure_lrx_no_credit, measure_lrx_empty, measure_lrx_refused);
    $display("FIGURE ingress_cycles_per_flit %.2f", real'(window) / real'(lrx_flits - lrx0));
    $display("FIGURE egress_cycles_per_flit %.2f", real'(window) / real'(ltx_flits - ltx0));
    egress_rate_check("workload", window, ltx_flits - ltx0);

    // snoop flood: the filter is the limit, once the egress backlog has gone
    mix_snoop = 1;
    mix_write = 0;
    mix_read = 0;
    snoop_hit_pct = 20;
    for (int i = 0; i < 20000 && model_tx.queued > 16; i++) link_cycles(1);
    link_cycles(300);
    // the operations of the window's messages are summed as they are seen, and the figure is
    // printed once the run has drained
    window_cycles = 6000;
    ops0 = filter_ops;
    measure_cycles = 0;
    measure_snoop_wait = 0;
    measuring = 1;
    window_from = stamp();
    link_cycles(window_cycles);
    window_to = stamp();
    measuring = 0;
    $display("filter: %0d port operations seen in %0d cycles, snoops waiting for credits in %0d cycles", filter_ops - ops0,
             window_cycles, measure_snoop_wait);
    response_rate();
  endtask

  function automatic void egress_rate_check(string what, int cycles, int flits);
    if (cycles > 8 * flits)
      fail($sformatf("%s: egress rate %.3f link cycles per flit (%0d flits in %0d cycles), over one flit per 8 link cycles",
                     what, real'(cycles) / real'(flits), flits, cycles));
  endfunction

  // The host sends reads and writes without pause, three reads to a write, and the model answers
  // each read with its line, so that the model always has responses waiting on erx and the egress
  // rate rests on the erx response and line credits alone. The host keeps only as many requests
  // coming as keep that backlog.
  task automatic response_rate();
    int ltx0;
    int window;
    int empty;
    int slots;
    int starved;
    host_gen = 0;
    model_gen = 0;
    wait_quiet(20000, "response rate");
    window = 2000;
    empty = 0;
    slots = 0;
    starved = 0;
    for (int c = -400; c < window; c++) begin
      while (host_tx.req.size() < 2 && model_tx.rsp.size() < 16) host_new_request($urandom_range(3) == 0);
      if (c == 0) ltx0 = ltx_flits;
      if (c >= 0) begin
        if (model_tx.rsp.size() == 0 && model_tx.left == 0) empty++;
        if (erx_pool.count[CR_RSP] == 0) starved++;
        if (ltx_valid && ltx_ready)
          for (int k = 0; k < 2; k++) if (ltx_slot[3*k +: 3] != SLOT_EMPTY) slots++;
      end
      link_cycles(1);
    end
    $display("response rate: %0d flits in %0d cycles (%.2f cycles per flit), %.1f of 16 slots used, model had no response waiting in %0d cycles",
             ltx_flits - ltx0, window, real'(window) / real'(ltx_flits - ltx0), real'(slots) / real'(ltx_flits - ltx0), empty);
    $display("response rate: the model had no erx response credit in %0d cycles", starved);
    if (empty > 0) fail($sformatf("response rate: the model had no response waiting on erx in %0d cycles", empty));
    egress_rate_check("responses with lines", window, ltx_flits - ltx0);
  endtask

  task automatic run_miss_latency();
    int slots[$] = '{0, 1, 6, 14, 15, 7, 0, 15};
    line_t x;
    latency_check = 1;
    wait_recovery_over();
    foreach (slots[i]) begin
      wait_quiet(2000, "latency");
      link_cycles(20);
      for (int k = 0; k < slots[i]; k++) host_tx.push_raw(SLOT_EMPTY, random_slot());
      x = misses[$urandom_range(misses.size() - 1)];
      snoop_and_wait(x, random_snoop_op(), 200);
    end
    $display("FIGURE snoop_miss_latency_cycles %0d", latency_max);
    $display("%0d misses, slowest answered %0d link cycles after the first beat of its flit", latency_count, latency_max);
  endtask

  // a read that left on ltx before a link reset is granted after recovery. The model then owns and
  // writes the line, so a snoop of it must reach the model.
  task automatic read_across_reset();
    line_t x;
    string what;
    what = "read across a link reset";
    x = fresh_line(37);
    host_hold_grants = 1;
    model_request(x, RD_OWN);
    wait_held_grant(x);
    pulse_link_reset(10);
    host_hold_grants = 0;
    wait_recovery_over();
    link_cycles(100);
    release_grant(x);
    for (int i = 0; i < 1000 && mpend_line.exists(x); i++) link_cycles(1);
    if (!mcache.exists(x)) fail($sformatf("%s: the model never took the grant of line %h", what, x));
    else model_modify(x);
    link_cycles(100);
    snoop_and_wait(x, SNP_INV);
    if (!answer_was(x, ANS_FWD, 1))
      fail($sformatf("%s: the snoop of line %h, which the model owns since its grant, was %s, expected to be forwarded",
                     what, x, last_answer_text(x)));
    wait_quiet(3000, what);
    pinned.delete(x);
  endtask

  // a link reset alone, with one message waiting in the adapter and nothing else in flight. The
  // model's answer with data, its write-back and its read wait for ltx credits, and a grant waits
  // for an emulator response credit. Each must still arrive.
  task automatic reset_keeps_taken();
    line_t x;
    int txn;
    int version;
    string what;

    what = "link reset with an answer waiting for ltx";
    x = fresh_line(38);
    model_take(x, RD_OWN, 1);
    wait_quiet(3000, what);
    exhaust_ltx(CR_SNP);
    host_new_snoop(x, SNP_INV);
    wait_fwd_answered(x, 600);
    link_cycles(40);
    version = latest[x];
    pulse_link_reset(10);
    ltx_withhold[CR_SNP] = 0;
    wait_recovery_over();
    wait_quiet(3000, what);
    if (host_ver[x] != version)
      fail($sformatf("%s: the host holds version %0d of line %h, the model's answer carried %0d", what, host_ver[x], x,
                     version));
    pinned.delete(x);

    what = "link reset with a write-back waiting for ltx";
    x = fresh_line(39);
    model_take(x, RD_OWN, 1);
    wait_quiet(3000, what);
    host_hold_grants = 1;
    exhaust_ltx(CR_REQ);
    model_request(x, DIRTY_EVICT);
    txn = mpend_line[x];
    wait_on_erx(x, what);
    link_cycles(40);
    version = latest[x];
    pulse_link_reset(10);
    ltx_withhold[CR_REQ] = 0;
    host_hold_grants = 0;
    release_grants();
    wait_recovery_over();
    for (int i = 0; i < 2000 && mpend.exists(txn); i++) link_cycles(1);
    if (host_ver[x] != version)
      fail($sformatf("%s: the host holds version %0d of line %h, the write-back carried %0d", what, host_ver[x], x,
                     version));
    if (mpend.exists(txn)) fail($sformatf("%s: the model never received the GO_WB of its DIRTY_EVICT of line %h", what, x));
    wait_quiet(3000, what);
    pinned.delete(x);

    what = "link reset with a read waiting for ltx";
    x = fresh_line(40);
    host_hold_grants = 1;
    exhaust_ltx(CR_REQ);
    model_request(x, RD_OWN);
    txn = mpend_line[x];
    wait_on_erx(x, what);
    link_cycles(40);
    pulse_link_reset(10);
    ltx_withhold[CR_REQ] = 0;
    host_hold_grants = 0;
    release_grants();
    wait_recovery_over();
    for (int i = 0; i < 2000 && mpend.exists(txn); i++) link_cycles(1);
    if (mpend.exists(txn)) begin
      fail($sformatf("%s: the RD_OWN of line %h that erx took before the reset was never granted", what, x));
    end else if (mcache.exists(x)) begin
      model_modify(x);
      link_cycles(40);
      snoop_and_wait(x, SNP_INV);
      if (!answer_was(x, ANS_FWD, 1))
        fail($sformatf("%s: the snoop of line %h, which the model owns, was %s, expected to be forwarded", what, x,
                       last_answer_text(x)));
    end
    wait_quiet(3000, what);
    pinned.delete(x);

    what = "link reset with a grant waiting for etx";
    x = fresh_line(41);
    host_hold_grants = 1;
    model_request(x, RD_OWN);
    txn = mpend_line[x];
    wait_held_grant(x);
    etx_withhold[CR_RSP] = 1;
    for (int i = 0; i < 40 && etx_pool.count[CR_RSP] > 0; i++) begin
      host_tx.push(make_msg(CR_RSP, HOST_NOTE, 12'(i), {$urandom, $urandom}, 0, random_attr(), '0));
      link_cycles(10);
    end
    release_grant(x);
    for (int i = 0; i < 400 && !go_seq.exists(txn); i++) link_cycles(1);
    link_cycles(20);
    fork
      pulse_link_reset(80);
      begin
        link_cycles(10);
        etx_withhold[CR_RSP] = 0;
        for (int i = 0; i < 50 && mpend.exists(txn); i++) link_cycles(1);
        if (mpend.exists(txn))
          fail($sformatf("%s: etx did not deliver the GO_O of line %h while link_rst_n was low", what, x));
      end
    join
    host_hold_grants = 0;
    release_grants();
    wait_recovery_over();
    for (int i = 0; i < 2000 && mpend.exists(txn); i++) link_cycles(1);
    if (mpend.exists(txn))
      fail($sformatf("%s: the GO_O of line %h that lrx took before the reset never reached the model", what, x));
    wait_quiet(3000, what);
    pinned.delete(x);
  endtask

  // A grant whose header lrx takes zero to four cycles before a link reset, so that the reset
  // falls before, at and after its last data slot. Taken whole, the grant reaches the model and
  // frees the read's tracker entry; taken in part, it is dropped and sent again. The FLUSH then
  // empties the model. It reads the line again and writes it back, and after a later link reset
  // the line must be out of the filter, so a snoop of it is answered RSP_I by the adapter once
  // recovery is over.
  task automatic grant_at_reset_edge();
    line_t x;
    int txn;
    string what;
    what = "grant at the link reset";
    for (int lead = 0; lead < 5; lead++) begin
      x = fresh_line(44 + lead);
      host_hold_grants = 1;
      model_request(x, RD_OWN);
      txn = mpend_line[x];
      wait_held_grant(x);
      host_hold_grants = 0;
      release_grant(x);
      for (int i = 0; i < 200 && !go_seq.exists(txn); i++) link_cycles(1);
      link_cycles(lead);
      pulse_link_reset(10);
      wait_recovery_over();
      for (int i = 0; i < 2000 && mpend.exists(txn); i++) link_cycles(1);
      if (mpend.exists(txn)) fail($sformatf("%s: the RD_OWN of line %h was never granted (lead %0d)", what, x, lead));
      wait_quiet(3000, what);
      model_take(x, RD_OWN, 1);
      model_request(x, DIRTY_EVICT);
      wait_quiet(3000, what);
      link_cycles(200);
      pulse_link_reset(10);
      wait_recovery_over();
      snoop_and_wait(x, SNP_INV);
      if (!answer_was(x, ANS_MISS, 0))
        fail($sformatf("%s: a snoop of line %h after its write-back and a later link reset was %s, expected RSP_I from the adapter (lead %0d)",
                       what, x, last_answer_text(x), lead));
      pinned.delete(x);
    end
  endtask

  // A write-back whose data an answer has carried to the host waits for an ltx request credit when
  // the link reset comes, so it passes the filter again after the reset and must leave as
  // CLEAN_EVICT. In the first round the adapter answers a snoop from the write-back's data, in
  // the second the model answers a snoop forwarded ahead of its DIRTY_EVICT.
  task automatic carried_writeback_replayed();
    line_t x;
    string what;
    what = "write-back carried by an answer before a link reset";
    for (int round = 0; round < 2; round++) begin
      x = fresh_line(49 + round);
      model_take(x, RD_OWN, 1);
      wait_quiet(3000, what);
      evict_op.delete(x);
      exhaust_ltx(CR_REQ);
      if (round == 0) begin
        model_request(x, DIRTY_EVICT);
        wait_on_erx(x, what);
        link_cycles(40);
        snoop_and_wait(x, SNP_INV, 400);
        if (!answer_was(x, ANS_WB, 1))
          fail($sformatf("%s: the snoop of line %h, whose write-back waits for ltx, was %s, expected RSP_I with its data",
                         what, x, last_answer_text(x)));
      end else begin
        model_hold_answers = 1;
        host_new_snoop(x, SNP_INV);
        wait_forwarded(x, what);
        model_request(x, DIRTY_EVICT);
        wait_on_erx(x, what);
        model_hold_answers = 0;
        wait_answered(x, what);
        if (!answer_was(x, ANS_FWD, 1))
          fail($sformatf("%s: the snoop of line %h was %s, expected the model's answer with the line's data", what, x,
                         last_answer_text(x)));
      end
      link_cycles(40);
      if (evict_op.exists(x)) fail($sformatf("%s: the write-back of line %h left before the link reset", what, x));
      pulse_link_reset(10);
      ltx_withhold[CR_REQ] = 0;
      wait_recovery_over();
      wait_quiet(3000, what);
      if (!evict_op.exists(x)) fail($sformatf("%s: the write-back of line %h never left on ltx", what, x));
      else if (evict_op[x] != CLEAN_EVICT || evict_data[x])
        fail($sformatf("%s: the write-back of line %h left as %02h%s after the reset, expected CLEAN_EVICT", what, x,
                       evict_op[x], with_data(evict_data[x])));
      if (host_ver[x] != latest[x])
        fail($sformatf("%s: the host holds version %0d of line %h, the model wrote %0d", what, host_ver[x], x, latest[x]));
      pinned.delete(x);
    end
  endtask

  // The same for a back-invalidation's write-back. The BI_ACK carries the victim's data, its
  // write-back waits for an ltx request credit, and the adapter answers a snoop of the victim from
  // it. After the link reset the BI_ACK passes the filter again with no back-invalidation open, and
  // its write-back must leave as CLEAN_EVICT.
  task automatic carried_back_inval_replayed();
    line_t ways[5];
    line_t victim;
    int bi0;
    string what;
    what = "back-invalidation write-back carried by an answer before a link reset";
    foreach (ways[i]) ways[i] = fresh_line(54);
    for (int i = 0; i < 4; i++) model_take(ways[i], RD_OWN, 1);
    wait_quiet(3000, what);
    exhaust_ltx(CR_REQ);
    bi0 = back_invals;
    model_request(ways[4], RD_OWN);
    wait_back_inval(bi0, what);
    victim = bi_victim(54);
    for (int i = 0; i < 2000 && !bi_ack_seen(victim); i++) link_cycles(1);
    if (!bi_ack_seen(victim)) fail($sformatf("%s: the BI_ACK of line %h never reached erx", what, victim));
    link_cycles(60);
    wb_header_op.delete(victim);
    snoop_and_wait(victim, SNP_INV, 400);
    if (!answer_was(victim, ANS_WB, 1))
      fail($sformatf("%s: the snoop of line %h, whose write-back waits for ltx, was %s, expected RSP_I with its data",
                     what, victim, last_answer_text(victim)));
    link_cycles(40);
    if (wb_header_op.exists(victim)) fail($sformatf("%s: the write-back of line %h left before the link reset", what, victim));
    pulse_link_reset(10);
    ltx_withhold[CR_REQ] = 0;
    wait_recovery_over();
    wait_quiet(3000, what);
    if (!wb_header_op.exists(victim)) fail($sformatf("%s: the write-back of line %h never left on ltx", what, victim));
    else if (wb_header_op[victim] != CLEAN_EVICT || wb_header_data[victim])
      fail($sformatf("%s: the write-back of line %h left as %02h%s after the reset, expected CLEAN_EVICT", what, victim,
                     wb_header_op[victim], with_data(wb_header_data[victim])));
    if (host_ver[victim] != latest[victim])
      fail($sformatf("%s: the host holds version %0d of line %h, the model wrote %0d", what, host_ver[victim], victim,
                     latest[victim]));
    foreach (ways[i]) pinned.delete(ways[i]);
  endtask

  // A read that waits for a way of a full set must go once the set's write-back has left, also when
  // the request output is full at that moment. Before a link reset the model leaves a BI_INV
  // unanswered, and its BI_ACK comes after recovery, with no back-invalidation open, so its
  // CLEAN_EVICT takes a place in the request output. Set 92 holds a modified line and three reads
  // whose grants the host holds. With no ltx request credit the model evicts the modified line and
  // six clean ones, and reads a fifth line of the set. The host returns one request credit and lets
  // one beat of ltx go, so that the write-back's header leaves the request output while its last
  // data slot waits behind ltx_ready. The read then waits for a way, and the late BI_ACK fills the
  // seventh place of the output. When ltx_ready rises the write-back frees its way with one place
  // of the output free, and once the host returns its request credits the read must reach ltx.
  task automatic read_waits_full_output();
    line_t bi_set[5];
    line_t victim;
    line_t owned;
    line_t clean[6];
    line_t reads[3];
    line_t waiting;
    job_t  parked;
    int    bi0;
    int    returned;
    string what;
    what = "read behind a write-back with the request output full";

    // a BI_INV that the model answers after the link reset
    foreach (bi_set[i]) bi_set[i] = fresh_line(91);
    for (int i = 0; i < 4; i++) model_take(bi_set[i], RD_SHARED, 0);
    wait_quiet(3000, what);
    model_bi_delay = 1000000;
    bi0 = back_invals;
    model_request(bi_set[4], RD_SHARED);
    wait_back_inval(bi0, what);
    victim = bi_victim(91);
    for (int i = 0; i < 400 && bi_wait.size() == 0; i++) link_cycles(1);
    model_bi_delay = 0;
    if (bi_wait.size() == 0) begin
      fail($sformatf("%s: the BI_INV of line %h never reached the model", what, victim));
      return;
    end
    parked = bi_wait.pop_front();
    pulse_link_reset(10);
    wait_recovery_over();
    wait_quiet(3000, what);

    // set 92 filled by the owned line and three reads whose grants are held
    owned = fresh_line(92);
    model_take(owned, RD_OWN, 1);
    foreach (clean[i]) begin
      clean[i] = fresh_line(93 + i);
      model_take(clean[i], RD_SHARED, 0);
    end
    host_hold_grants = 1;
    foreach (reads[i]) begin
      reads[i] = fresh_line(92);
      model_request(reads[i], RD_SHARED);
    end
    foreach (reads[i]) wait_held_grant(reads[i]);
    exhaust_ltx(CR_REQ);
    link_cycles(40);

    // The GO_WBs are held until the read has left, so that only the way that the write-back frees
    // lets the read go on.
    host_hold_go_wb = 1;
    evict_op.delete(owned);
    model_request(owned, DIRTY_EVICT);
    foreach (clean[i]) model_request(clean[i], CLEAN_EVICT);
    waiting = fresh_line(92);
    model_request(waiting, RD_SHARED);
    wait_on_erx(waiting, what);
    link_cycles(60);

    // A miss answer starts a flit with ltx_ready low, and its empty beats fill the packer's places.
    // Negative edges time the single beat, because host_receive sets ltx_ready on the rising edge.
    ltx_stall = 1000000;
    link_cycles(10);
    host_new_snoop(misses[0], SNP_DATA);
    link_cycles(60);
    ltx_withhold[CR_REQ] = 0;
    ltx_req_allowance = 1;
    link_cycles(20);
    @(negedge link_clk);
    ltx_stall = 1;
    @(negedge link_clk);
    ltx_stall = 1000000;
    link_cycles(40);

    bi_wait.push_back('{m: parked.m, due: emu_cycle});
    for (int i = 0; i < 400 && !bi_ack_seen(victim); i++) link_cycles(1);
    if (!bi_ack_seen(victim)) fail($sformatf("%s: the late BI_ACK of line %h never reached erx", what, victim));
    link_cycles(60);
    ltx_stall = 0;
    link_cycles(60);
    if (!evict_op.exists(owned) || evict_op[owned] != DIRTY_EVICT || !evict_data[owned])
      fail($sformatf("%s: the write-back of line %h did not leave with its data", what, owned));
    if (rd_seen(waiting)) fail($sformatf("%s: the read of line %h left without a request credit", what, waiting));

    // request credits back
    ltx_req_allowance = -1;
    returned = link_cycle;
    for (int i = 0; i < 200 && !rd_seen(waiting); i++) link_cycles(1);
    if (!rd_seen(waiting))
      fail($sformatf("%s: the read of line %h did not reach ltx within 200 cycles of the request credits, after the write-back of line %h freed its way",
                     what, waiting, owned));
    else
      $display("%s: the read of line %h reached ltx %0d cycles after the request credits", what, waiting,
               link_cycle - returned);
    host_hold_go_wb = 0;
    host_hold_grants = 0;
    release_grants();
    wait_quiet(4000, what);
    foreach (bi_set[i]) pinned.delete(bi_set[i]);
    foreach (clean[i]) pinned.delete(clean[i]);
    foreach (reads[i]) pinned.delete(reads[i]);
    pinned.delete(owned);
    pinned.delete(waiting);
  endtask

  // Three write-backs pass the filter and wait for request credits at a link reset, so that the
  // list of write-backs has three entries that ltx has not taken whole. The reset drops these
  // entries, and each write-back passes again in recovery and leaves with its data. An entry kept
  // would hold its line for a GO_WB that never comes.
  task automatic writebacks_unsent_at_reset();
    line_t x[3];
    string what;
    what = "write-backs not taken whole at a link reset";
    foreach (x[i]) begin
      x[i] = fresh_line(64 + i);
      model_take(x[i], RD_OWN, 1);
    end
    wait_quiet(3000, what);
    exhaust_ltx(CR_REQ);
    foreach (x[i]) begin
      evict_op.delete(x[i]);
      model_request(x[i], DIRTY_EVICT);
    end
    foreach (x[i]) wait_on_erx(x[i], what);
    link_cycles(100);
    foreach (x[i])
      if (evict_op.exists(x[i])) fail($sformatf("%s: the write-back of line %h left without a request credit", what, x[i]));
    pulse_link_reset(10);
    ltx_withhold[CR_REQ] = 0;
    wait_recovery_over();
    wait_quiet(4000, what);
    foreach (x[i]) begin
      if (!evict_op.exists(x[i]))
        fail($sformatf("%s: the write-back of line %h never left on ltx", what, x[i]));
      else if (evict_op[x[i]] != DIRTY_EVICT || !evict_data[x[i]])
        fail($sformatf("%s: the write-back of line %h left as %02h%s, expected DIRTY_EVICT with data", what, x[i],
                       evict_op[x[i]], with_data(evict_data[x[i]])));
      pinned.delete(x[i]);
    end
  endtask

  // In recovery the answer to a snoop from before the link reset marks line x, whose write-back
  // waits behind a read held for a forwarded snoop. The write-back then leaves as CLEAN_EVICT and
  // frees the mark. The flush write-back of line y, whose tag differs from that of x in bit 11
  // alone, passes the filter after it and must keep its data.
  task automatic mark_freed_by_writeback();
    line_t x;
    line_t y;
    line_t r;
    string what;
    what = "write-back after a freed mark";
    do begin
      x = {30'($urandom), 8'd46};
      x[19] = 1;
      y = x;
      y[19] = 0;
    end while (pinned.exists(x) || latest.exists(x) || pinned.exists(y) || latest.exists(y));
    pinned[x] = 1;
    pinned[y] = 1;
    pool.push_back(x);
    pool.push_back(y);
    r = fresh_line(47);
    model_take(x, RD_OWN, 1);
    model_take(y, RD_OWN, 1);
    wait_quiet(3000, what);
    evict_op.delete(x);
    evict_op.delete(y);

    model_paused = 1;
    host_new_snoop(x, SNP_INV);
    wait_forwarded(x, what);
    model_tx.hold[CR_REQ] = 1;
    model_request(r, RD_SHARED);
    model_request(x, DIRTY_EVICT);
    flush_ack_hold = 1;
    pulse_link_reset(30);
    host_new_snoop(r, SNP_DATA);
    wait_forwarded(r, what);
    model_tx.hold[CR_REQ] = 0;
    wait_on_erx(x, what);

    // the answer for x, then FLUSH with the write-back of y, then the answer that lets the read go
    link_cycles(40);
    model_steps(1, what);
    link_cycles(300);
    model_steps(1, what);
    wait_on_erx(y, what);
    link_cycles(40);
    model_steps(1, what);
    model_paused = 0;
    for (int i = 0; i < 400 && !evict_op.exists(y); i++) link_cycles(1);
    if (!evict_op.exists(y))
      fail($sformatf("%s: the write-back of line %h never left on ltx", what, y));
    else if (evict_op[y] != DIRTY_EVICT || !evict_data[y])
      fail($sformatf("%s: the write-back of line %h, which no answer carried, left as %02h%s, expected DIRTY_EVICT with data",
                     what, y, evict_op[y], with_data(evict_data[y])));
    flush_ack_hold = 0;
    wait_recovery_over();
    wait_quiet(4000, what);
    if (!evict_op.exists(x))
      fail($sformatf("%s: the write-back of line %h never left on ltx", what, x));
    else if (evict_op[x] != CLEAN_EVICT || evict_data[x])
      fail($sformatf("%s: the write-back of line %h, whose data the answer carried, left as %02h%s, expected CLEAN_EVICT",
                     what, x, evict_op[x], with_data(evict_data[x])));
    if (host_ver[y] != latest[y])
      fail($sformatf("%s: the host holds version %0d of line %h, the model wrote %0d", what, host_ver[y], y, latest[y]));
    pinned.delete(x);
    pinned.delete(y);
    pinned.delete(r);
  endtask

  // The answer to a snoop from before the link reset and the write-back of its line both wait for
  // the table clear, and pass the filter back to back, so that the write-back finds its mark being
  // written. It leaves as CLEAN_EVICT, and the mark must go with it. The model takes FLUSH late,
  // reads the line again, writes it and evicts it in recovery, and that write-back keeps its data.
  task automatic mark_written_behind_answer();
    line_t y;
    string what;
    what = "write-back right behind the answer that marks it";
    y = fresh_line(45);
    model_take(y, RD_OWN, 1);
    wait_quiet(3000, what);
    evict_op.delete(y);
    model_paused = 1;
    host_new_snoop(y, SNP_INV);
    wait_forwarded(y, what);
    model_tx.hold[CR_REQ] = 1;
    model_request(y, DIRTY_EVICT);
    pulse_link_reset(30);
    model_tx.hold[CR_REQ] = 0;
    wait_on_erx(y, what);
    model_steps(1, what);
    model_defer_snoops = 1;
    model_paused = 0;
    for (int i = 0; i < 1000 && mpend_line.exists(y); i++) link_cycles(1);
    if (!evict_op.exists(y) || mpend_line.exists(y))
      fail($sformatf("%s: the write-back of line %h was not completed", what, y));
    else if (evict_op[y] != CLEAN_EVICT || evict_data[y])
      fail($sformatf("%s: the write-back of line %h, whose data the answer carried, left as %02h%s, expected CLEAN_EVICT",
                     what, y, evict_op[y], with_data(evict_data[y])));
    evict_op.delete(y);
    model_take(y, RD_OWN, 1);
    model_request(y, DIRTY_EVICT);
    for (int i = 0; i < 1000 && !evict_op.exists(y); i++) link_cycles(1);
    if (!evict_op.exists(y))
      fail($sformatf("%s: the second write-back of line %h never left on ltx", what, y));
    else if (evict_op[y] != DIRTY_EVICT || !evict_data[y])
      fail($sformatf("%s: the second write-back of line %h, which no answer carried, left as %02h%s, expected DIRTY_EVICT with data",
                     what, y, evict_op[y], with_data(evict_data[y])));
    csr_expect(REG_STATUS, 32'h4, 32'h4);
    model_defer_snoops = 0;
    wait_recovery_over();
    wait_quiet(4000, what);
    if (host_ver[y] != latest[y])
      fail($sformatf("%s: the host holds version %0d of line %h, the model wrote %0d", what, host_ver[y], y, latest[y]));
    pinned.delete(y);
  endtask

  // Two link resets, the second while the FLUSH_ACK that answers the first FLUSH is held back. That
  // FLUSH_ACK then passes the filter while the second FLUSH waits in the model, and recovery must
  // go on: STATUS.recovery stays set, and a snoop of a line that the filter does not hold is
  // forwarded.
  task automatic flush_ack_of_earlier_flush();
    line_t x;
    string what;
    what = "FLUSH_ACK of an earlier FLUSH";
    wait_quiet(3000, what);
    flush_ack_hold = 1;
    pulse_link_reset(10);
    for (int i = 0; i < 400 && flush_acks_owed == 0; i++) link_cycles(1);
    if (flush_acks_owed == 0) fail($sformatf("%s: the first FLUSH never reached the model", what));
    model_paused = 1;
    pulse_link_reset(10);
    link_cycles(100);
    flush_ack_hold = 0;
    model_flush_ack();
    link_cycles(200);
    csr_expect(REG_STATUS, 32'h4, 32'h4);
    x = misses[$urandom_range(misses.size() - 1)];
    host_new_snoop(x, SNP_DATA);
    wait_forwarded(x, what);
    model_paused = 0;
    wait_answered(x, what);
    wait_recovery_over();
  endtask

  // two snoops reach the model before a link reset. After it the model writes back the second line
  // and answers both with their data, and the filter takes the write-back between the two answers,
  // so the second answer finds its line L. The host writes that line once the RSP_I arrives, and
  // the write-back must not overwrite it.
  task automatic answer_meets_writeback();
    line_t x;
    line_t y;
    string what;
    what = "answer with data meets its write-back";
    y = fresh_line(42);
    x = fresh_line(43);
    model_take(y, RD_OWN, 1);
    model_take(x, RD_OWN, 1);
    wait_quiet(3000, what);
    model_paused = 1;
    host_new_snoop(y, SNP_INV);
    host_new_snoop(x, SNP_INV);
    wait_forwarded(y, what);
    wait_forwarded(x, what);
    pulse_link_reset(18);
    write_after_answer[x] = 1;
    model_request(x, DIRTY_EVICT);
    wait_on_erx(x, what);
    model_paused = 0;
    wait_recovery_over();
    wait_quiet(3000, what);
    if (write_after_answer.exists(x)) fail($sformatf("%s: no RSP_I of line %h reached the host", what, x));
    else if (host_ver[x] != latest[x])
      fail($sformatf("%s: the host holds version %0d of line %h after its own write of version %0d", what, host_ver[x], x,
                     latest[x]));
    write_after_answer.delete(x);
    pinned.delete(x);
    pinned.delete(y);
  endtask

  // flush write-backs held by a full list of recovery write-backs. After a link reset that finds
  // fifteen snoops in the model, nine clean answers fill the packer's answer places while the host
  // keeps its snoop credit. Six modified lines are written back, each answered only once its
  // write-back has left, because a request waits for an answer with data of its line ahead of it.
  // With their GO_WBs held the write-backs fill the list. The ten write-backs of the flush, as many
  // as the egress request queue holds, then wait, and the answer to the host's snoop of each of
  // their lines must mark it, so that every one leaves as CLEAN_EVICT.
  task automatic marks_full();
    line_t clean[9];
    line_t evicted[6];
    line_t flushed[10];
    string what;
    what = "flush write-backs behind a full write-back list";
    foreach (clean[i]) clean[i] = fresh_line(10 + i);
    foreach (evicted[i]) evicted[i] = fresh_line(i < 5 ? 19 + i : 25);
    foreach (flushed[i]) flushed[i] = fresh_line(26 + i);
    foreach (clean[i]) model_take(clean[i], RD_SHARED, 0);
    foreach (evicted[i]) model_take(evicted[i], RD_OWN, 1);
    foreach (flushed[i]) model_take(flushed[i], RD_OWN, 1);
    wait_quiet(3000, what);
    foreach (flushed[i]) evict_op.delete(flushed[i]);

    model_paused = 1;
    foreach (clean[i]) host_new_snoop(clean[i], SNP_INV);
    foreach (evicted[i]) host_new_snoop(evicted[i], SNP_INV);
    foreach (clean[i]) wait_forwarded(clean[i], what);
    foreach (evicted[i]) wait_forwarded(evicted[i], what);
    host_hold_go_wb = 1;
    pulse_link_reset(10);
    ltx_withhold[CR_SNP] = 1;

    // answers once the table is cleared
    link_cycles(300);
    model_steps(9, what);
    link_cycles(100);
    foreach (evicted[i]) begin
      evict_op.delete(evicted[i]);
      model_request(evicted[i], DIRTY_EVICT);
      for (int k = 0; k < 400 && !evict_op.exists(evicted[i]); k++) link_cycles(1);
      if (!evict_op.exists(evicted[i])) fail($sformatf("%s: the write-back of line %h never left on ltx", what, evicted[i]));
      model_steps(1, what);
      link_cycles(20);
    end
    model_steps(1, what);
    model_paused = 0;
    foreach (flushed[i]) wait_on_erx(flushed[i], what);
    link_cycles(100);

    ltx_withhold[CR_SNP] = 0;
    link_cycles(200);
    foreach (flushed[i]) begin
      write_after_answer[flushed[i]] = 1;
      host_new_snoop(flushed[i], SNP_INV);
    end
    foreach (flushed[i]) wait_answered(flushed[i], what);
    link_cycles(100);
    host_hold_go_wb = 0;
    wait_recovery_over();
    wait_quiet(4000, what);
    foreach (flushed[i]) begin
      if (!evict_op.exists(flushed[i]))
        fail($sformatf("%s: the write-back of line %h never left on ltx", what, flushed[i]));
      else if (evict_op[flushed[i]] != CLEAN_EVICT || evict_data[flushed[i]])
        fail($sformatf("%s: the write-back of line %h, whose answer carried its data, left as %02h%s, expected CLEAN_EVICT",
                       what, flushed[i], evict_op[flushed[i]], with_data(evict_data[flushed[i]])));
      if (host_ver[flushed[i]] != latest[flushed[i]])
        fail($sformatf("%s: the host holds version %0d of line %h after its own write of version %0d", what,
                       host_ver[flushed[i]], flushed[i], latest[flushed[i]]));
      write_after_answer.delete(flushed[i]);
    end
    foreach (clean[i]) pinned.delete(clean[i]);
    foreach (evicted[i]) pinned.delete(evicted[i]);
    foreach (flushed[i]) pinned.delete(flushed[i]);
  endtask

  // short link resets, with the model offering a read on erx right after link_rst_n rises. What erx
  // takes then must reach the host.
  task automatic read_after_short_reset();
    line_t x;
    int saved;
    saved = stall_permille;
    stall_permille = 0;
    for (int hold = 1; hold <= 3; hold++) begin
      wait_quiet(3000, "read after a short link reset");
      x = fresh_line(50 + hold);
      erx_watch = x;
      erx_watch_at = 0;
      model_tx.hold[CR_REQ] = 1;
      model_request(x, RD_SHARED);
      pulse_link_reset(hold);
      model_tx.hold[CR_REQ] = 0;
      for (int i = 0; i < 3000 && mpend_line.exists(x); i++) link_cycles(1);
      if (mpend_line.exists(x)) begin
        fail($sformatf("read after a short link reset: the RD_SHARED of line %h that erx took %.1f ns after link_rst_n rose never reached the host",
                       x, erx_watch_at - link_release_at));
      end
      wait_recovery_over();
      pinned.delete(x);
    end
    erx_watch = '1;
    stall_permille = saved;
  endtask

  task automatic run_slow_emu();
    $display("slow emulator: emu_clk %.1f ns, model stalls of %0d to %0d cycles, etx_ready %0d%%, same-channel pairs",
             emu_ns, stall_min, stall_max, etx_ready_pct);
    wait_recovery_over();
    read_after_short_reset();
    csr_write(REG_THRESHOLD, 1500);
    host_gen = 1;
    model_gen = 1;
    link_cycles(24000);
    csr_expect(REG_STATUS, csr_irq, 1);
  endtask

  // a line of the set with a random tag, so that every tag bit is seen in some test
  function automatic line_t fresh_line(int set_index);
    line_t x;
    do x = {30'($urandom), 8'(set_index)};
    while (pinned.exists(x) || latest.exists(x));
    pinned[x] = 1;
    pool.push_back(x);
    return x;
  endfunction

  function automatic line_t special_line(int set_index, int tag);
    line_t x;
    x = {30'(tag + 'h7000), 8'(set_index)};
    pinned[x] = 1;
    pool.push_back(x);
    return x;
  endfunction

  // Link resets that end while the emulator domain is in reset: with emu_rst_n still low, right
  // after emu_rst_n rises while the reset handshake runs, and together with emu_rst_n as at
  // power-up. None of them may send FLUSH or leave STATUS.recovery set, and a snoop of a line that
  // the filter does not hold must then be answered by the adapter, since it would be forwarded in
  // recovery. The power-up of the run itself is checked first.
  task automatic link_reset_in_emu_reset();
    string what[3] = '{"a link reset that ended while emu_rst_n was low",
                       "a link reset that ended during the emulator reset handshake",
                       "a link reset that ended with an emulator reset, as at power-up"};
    logic [31:0] status;
    real link_up_at;
    real emu_up_at;
    real erx_open_at;
    real handshake_over_at;
    int recovery_reads;
    line_t x;

    // power-up of this run
    if (first_flush_at.exists(1))
      fail($sformatf("power-up: FLUSH on etx at %.3f ns", first_flush_at[1]));

    stop_traffic();
    wait_quiet(20000, "link reset in an emulator reset");
    link_cycles(100);
    for (int round = 0; round < 3; round++) begin
      // both resets asserted, the emulator reset first in the second round
      if (round == 1) begin
        @(posedge emu_clk);
        #(0.29 * emu_ns);
        emu_rst_n = 0;
        emu_reset_asserted();
        link_cycles(10);
      end
      @(posedge link_clk);
      #(0.37 * period_ns);
      link_rst_n = 0;
      link_reset_asserted();
      if (round == 0) begin
        link_cycles(10);
        @(posedge emu_clk);
        #(0.29 * emu_ns);
      end
      if (round != 1) begin
        emu_rst_n = 0;
        emu_reset_asserted();
      end
      link_cycles(40);

      // release in the order of the round
      if (round == 0) begin
        @(posedge link_clk);
        #(0.21 * period_ns);
        link_rst_n = 1;
        link_up_at = $realtime;
        link_reset_released();
        link_cycles(60);
        @(posedge emu_clk);
        #(0.43 * emu_ns);
        emu_rst_n = 1;
        emu_up_at = $realtime;
        emu_reset_released();
      end else if (round == 1) begin
        @(posedge emu_clk);
        #(0.43 * emu_ns);
        emu_rst_n = 1;
        emu_up_at = $realtime;
        emu_reset_released();
        link_cycles(2);
        #(0.21 * period_ns);
        link_rst_n = 1;
        link_up_at = $realtime;
        link_reset_released();
      end else begin
        @(posedge link_clk);
        #(0.31 * period_ns);
        link_rst_n = 1;
        link_reset_released();
        emu_rst_n = 1;
        emu_reset_released();
        link_up_at = $realtime;
        emu_up_at = $realtime;
      end
      flush_expected = 0;
      flush_allowed = 0;
      flush_banned[link_resets] = what[round];
      filter.recovery_over();
      recovery_touch();

      // erx waits for the handshake that the link reset joined, as at power-up
      first_erx_pending = 0;

      // the handshake is over once erx takes beats again
      erx_open_at = 0;
      for (int i = 0; i < 1000 && erx_open_at == 0; i++) begin
        @(posedge emu_clk);
        if (erx_ready) erx_open_at = $realtime;
      end
      if (erx_open_at == 0) fail($sformatf("%s: erx never opened", what[round]));
      else if (round == 1 && erx_open_at < link_up_at)
        fail($sformatf("%s: erx opened at %.3f ns, before link_rst_n rose, so the link reset did not end in the handshake",
                       what[round], erx_open_at));

      // STATUS.emu_reset falls, and STATUS.recovery is clear from then on
      handshake_over_at = 0;
      recovery_reads = 0;
      for (int i = 0; i < 100 && handshake_over_at == 0; i++) begin
        csr_read(REG_STATUS, status);
        if (!status[3]) handshake_over_at = $realtime;
        else if (status[2]) recovery_reads++;
      end
      if (handshake_over_at == 0) fail($sformatf("%s: STATUS.emu_reset stays set", what[round]));
      $display("%s: link_rst_n rose at %.3f ns, emu_rst_n at %.3f ns, erx_ready at %.3f ns, STATUS.emu_reset read low at %.3f ns",
               what[round], link_up_at, emu_up_at, erx_open_at, handshake_over_at);
      if (recovery_reads > 0)
        $display("%s: STATUS.recovery read set %0d times before STATUS.emu_reset fell at %.3f ns", what[round],
                 recovery_reads, handshake_over_at);
      recovery_reads = 0;
      for (int i = 0; i < 30; i++) begin
        if (i > 0) begin
          link_cycles(10);
          csr_read(REG_STATUS, status);
        end
        if (status[2]) begin
          if (recovery_reads == 0)
            fail($sformatf("%s: STATUS.recovery set at %.3f ns, after the emulator reset handshake ended at %.3f ns",
                           what[round], $realtime, handshake_over_at));
          recovery_reads++;
        end
      end
      if (recovery_reads > 0)
        $display("%s: STATUS.recovery set in %0d of 30 reads after the handshake, last read %s at %.3f ns", what[round],
                 recovery_reads, status[2] ? "set" : "clear", $realtime);

      // a snoop of a line that the filter does not hold is not forwarded
      x = fresh_line(56 + round);
      snoop_and_wait(x, SNP_DATA);
      if (!answer_was(x, ANS_MISS, 0))
        fail($sformatf("%s: a snoop of line %h, which the filter does not hold, was %s, expected RSP_I from the adapter",
                       what[round], x, last_answer_text(x)));
      pinned.delete(x);
      link_cycles(300);
      wait_quiet(3000, what[round]);
    end
  endtask

  // host responses that wait in the ingress queue for etx response credits, which the model withholds
  task automatic hold_host_responses(string what);
    etx_withhold[CR_RSP] = 1;
    for (int i = 0; i < 40 && etx_pool.count[CR_RSP] > 0; i++) begin
      host_tx.push(make_msg(CR_RSP, HOST_NOTE, 12'(i), {$urandom, $urandom}, 0, random_attr(), '0));
      link_cycles(10);
    end
    repeat (2) host_tx.push(make_msg(CR_RSP, HOST_NOTE, 12'h0ff, {$urandom, $urandom}, 0, random_attr(), '0));
    for (int i = 0; i < 200 && host_tx.size(CR_RSP) > 0; i++) link_cycles(1);
    if (etx_pool.count[CR_RSP] > 0 || host_tx.size(CR_RSP) > 0)
      fail($sformatf("%s: the host responses did not fill the ingress queue", what));
  endtask

  // The FLUSH of a link reset waits behind host responses that lrx took before the reset, and the
  // FLUSH_ACK that answers it reaches erx right before a second link reset, whose FLUSH waits in the
  // same way. That FLUSH_ACK passes the filter after the second reset and must not end recovery.
  // The model has taken and written a line between the resets, so a snoop of it must be forwarded.
  task automatic flush_ack_across_reset();
    line_t x;
    int txn;
    int epochs;
    logic [31:0] status;
    string what;
    what = "FLUSH_ACK taken on erx before a second link reset";
    wait_quiet(3000, what);
    x = fresh_line(137);

    // first reset; the model reads the line before the FLUSH and takes its grant after it
    hold_host_responses(what);
    pulse_link_reset(10);
    host_hold_grants = 1;
    model_request(x, RD_OWN);
    txn = mpend_line[x];
    wait_held_grant(x);
    host_hold_grants = 0;
    link_cycles(100);
    if (first_flush_at.exists(link_resets))
      fail($sformatf("%s: FLUSH reached the model ahead of the host responses that lrx took before the link reset", what));
    flush_ack_hold = 1;
    etx_withhold[CR_RSP] = 0;
    for (int i = 0; i < 1000 && flush_acks_owed == 0; i++) link_cycles(1);
    if (flush_acks_owed == 0) fail($sformatf("%s: the first FLUSH never reached the model", what));
    release_grant(x);
    for (int i = 0; i < 1000 && mpend.exists(txn); i++) link_cycles(1);
    if (!mcache.exists(x)) fail($sformatf("%s: the model never took the grant of line %h", what, x));
    else model_modify(x);

    // second reset as soon as erx takes the FLUSH_ACK
    hold_host_responses(what);
    epochs = flush_epoch.size();
    flush_ack_hold = 0;
    model_flush_ack();
    for (int i = 0; i < 400 && flush_epoch.size() >= epochs; i++) @(posedge link_clk);
    if (flush_epoch.size() >= epochs) fail($sformatf("%s: the FLUSH_ACK never reached erx", what));
    $display("%s: erx took the FLUSH_ACK at %.3f ns", what, $realtime);
    pulse_link_reset(10);
    link_cycles(400);
    csr_read(REG_STATUS, status);
    if (!status[2])
      fail($sformatf("%s: STATUS.recovery clear before the FLUSH of the second link reset reached the model", what));
    host_new_snoop(x, SNP_INV);
    for (int i = 0; i < 300 && snoop_of_line.exists(x); i++) link_cycles(1);
    if (!snoop_of_line.exists(x))
      fail($sformatf("%s: the snoop of line %h, which the model holds modified, was %s before the second FLUSH reached the model; recovery lasts until the FLUSH_ACK that answers the last FLUSH passes the filter (interface specification, Resets)",
                     what, x, last_answer_text(x)));
    etx_withhold[CR_RSP] = 0;
    wait_answered(x, what);
    if (!answer_was(x, ANS_FWD, 1))
      fail($sformatf("%s: the snoop of line %h was %s, expected the model's answer with the line's data", what, x,
                     last_answer_text(x)));
    wait_recovery_over();
    wait_quiet(3000, what);
    if (host_ver[x] != latest[x]) begin
      fail($sformatf("%s: the host holds version %0d of line %h, the model wrote %0d", what, host_ver[x], x, latest[x]));
      loss_ok[x] = 1;
    end
    pinned.delete(x);
  endtask

  task automatic run_reset_link();
    line_t m;
    line_t marked[16];
    logic [15:0] held;
    line_t y;
    line_t q;
    line_t c;
    wait_recovery_over();
    host_gen = 1;
    model_gen = 1;
    link_cycles(1500);
    m = special_line(250, 1);
    model_take(m, RD_OWN, 1);

    // a clean owned line in the last set, which the model drops without a write-back on FLUSH
    c = special_line(255, 1);
    model_take(c, RD_OWN, 0);
    link_cycles(600);
    if (!line_dirty(m)) fail("the model lost its modified line before the link reset");

    // FLUSH is handled late, so that recovery can be read
    model_delay = 80;
    pulse_link_reset(30);
    host_new_snoop(m, SNP_DATA);
    csr_expect(REG_STATUS, 32'h4, 32'hC);
    link_cycles(300);
    model_delay = 1;
    wait_recovery_over();
    for (int i = 0; i < 3000 && snoop_of_line.exists(m); i++) link_cycles(1);
    link_cycles(400);
    if (host_ver[m] != latest[m])
      fail($sformatf("after the link reset the host holds version %0d of the modified line, the model wrote %0d",
                     host_ver[m], latest[m]));
    snoop_and_wait(c, SNP_DATA);
    if (!answer_was(c, ANS_MISS, 0))
      fail($sformatf("line %h of set ff, owned before the link reset, was not answered RSP_I by the adapter after recovery", c));
    pinned.delete(c);
    pinned.delete(m);
    link_cycles(2500);

    // a link reset with nothing on its way while the model holds a modified line; the host snoops
    // the line at once, the snoop is forwarded behind FLUSH, and the model answers RSP_I only after
    // its flush write-back has been sent, so the answer must take that write-back's data. The
    // write-back waits for that answer, which marks the line, so it must leave as CLEAN_EVICT. The
    // two rounds take tags that differ in every bit.
    stop_traffic();
    wait_quiet(20000, "quiet link reset");
    for (int round = 0; round < 2; round++) begin
      q = {round ? 30'h1555_5555 : 30'h2aaa_aaaa, 8'd249};
      pinned[q] = 1;
      pool.push_back(q);
      model_take(q, RD_OWN, 1);
      wait_quiet(3000, "quiet link reset");
      evict_op.delete(q);
      model_paused = 1;
      pulse_link_reset(30);
      host_new_snoop(q, SNP_DATA);
      wait_forwarded(q, "quiet link reset");
      csr_expect(REG_STATUS, 32'h4, 32'hC);
      flush_pause = 100;
      model_paused = 0;
      wait_answered(q, "quiet link reset");
      flush_pause = 0;
      if (!answer_was(q, ANS_FWD, 1)) fail("quiet link reset: the answer to the forwarded snoop did not carry the line's data");
      if (host_ver[q] != latest[q])
        fail($sformatf("quiet link reset: the host holds version %0d of the modified line, the model wrote %0d",
                       host_ver[q], latest[q]));
      wait_recovery_over();
      wait_quiet(3000, "quiet link reset");
      if (!evict_op.exists(q)) fail("quiet link reset: the flush write-back of the marked line never left on ltx");
      else if (evict_op[q] != CLEAN_EVICT || evict_data[q])
        fail($sformatf("quiet link reset: the flush write-back of line %h, whose data the model's answer carried in recovery, left as %02h%s, expected CLEAN_EVICT without data",
                       q, evict_op[q], with_data(evict_data[q])));
      pinned.delete(q);
    end

    // a flush write-back whose data has left keeps its way L until its GO_WB: with FLUSH_ACK and
    // the GO_WB held back, snoops after the last data slot are answered RSP_I without data by the
    // adapter. Once the GO_WB is in, the line is I and, still in recovery, the next snoop is forwarded.
    q = fresh_line(248);
    model_take(q, RD_OWN, 1);
    wait_quiet(3000, "write-back in recovery");
    evict_op.delete(q);
    go_wb_taken.delete(q);
    flush_ack_hold = 1;
    host_hold_go_wb = 1;
    pulse_link_reset(30);
    for (int i = 0; i < 3000 && !go_wb_due(q); i++) link_cycles(1);
    if (!go_wb_due(q)) fail("write-back in recovery: the flush write-back never left on ltx");
    else if (evict_op[q] != DIRTY_EVICT || !evict_data[q])
      fail($sformatf("write-back in recovery: the flush write-back of line %h left as %02h without data", q, evict_op[q]));
    link_cycles(40);
    snoop_and_wait(q, SNP_DATA, 400);
    if (!answer_was(q, ANS_MISS, 0))
      fail($sformatf("write-back in recovery: a snoop of line %h after its write-back and before its GO_WB was %s, expected RSP_I without data from the adapter",
                     q, last_answer_text(q)));
    snoop_and_wait(q, SNP_INV, 400);
    if (!answer_was(q, ANS_MISS, 0))
      fail($sformatf("write-back in recovery: a second snoop of line %h before its GO_WB was %s, expected RSP_I without data from the adapter",
                     q, last_answer_text(q)));
    csr_expect(REG_STATUS, 32'h4, 32'h4);
    host_hold_go_wb = 0;
    for (int i = 0; i < 400 && !go_wb_taken.exists(q); i++) link_cycles(1);
    if (!go_wb_taken.exists(q)) fail("write-back in recovery: the GO_WB was not taken on lrx");
    link_cycles(60);
    snoop_and_wait(q, SNP_DATA, 400);
    if (!answer_was(q, ANS_FWD, 0))
      fail($sformatf("write-back in recovery: a snoop of line %h after its GO_WB was %s, expected to be forwarded and answered without data",
                     q, last_answer_text(q)));
    csr_expect(REG_STATUS, 32'h4, 32'h4);
    flush_ack_hold = 0;
    wait_recovery_over();
    pinned.delete(q);

    // sixteen flush write-backs and snoops of their lines in recovery, with FLUSH_ACK held back. A
    // model answer that overtakes its line's write-back marks the line, and the marks hold until
    // FLUSH_ACK, so each such write-back leaves as CLEAN_EVICT. Snoops that the adapter holds for
    // room in the table of marks are answered once FLUSH_ACK has passed.
    wait_quiet(3000, "table of marks");
    for (int i = 0; i < 16; i++) begin
      marked[i] = fresh_line(120 + i % 8);
      model_take(marked[i], RD_OWN, 1);
    end
    wait_quiet(3000, "table of marks");
    model_paused = 1;
    flush_ack_hold = 1;
    pulse_link_reset(30);
    foreach (marked[i]) host_new_snoop(marked[i], i % 2 ? SNP_DATA : SNP_INV);
    link_cycles(300);
    held = '0;
    foreach (marked[i])
      if (snoop_of_line.exists(marked[i])) held[i] = !snoop_forwarded(snoop_of_line[marked[i]]);
    // snoops wait only while more than 13 marks are valid or reserved, and never past the table's 16
    $display("table of marks: %0d of 16 snoops forwarded in recovery before the adapter held the rest",
             16 - $countones(held));
    if (16 - $countones(held) < 14)
      fail($sformatf("table of marks: the adapter held snoops after %0d forwarded ones, with no line marked",
                     16 - $countones(held)));
    flush_pause = 100;
    model_paused = 0;
    foreach (marked[i])
      if (!held[i]) begin
        wait_answered(marked[i], "table of marks");
        if (!answer_was(marked[i], ANS_FWD, 1))
          fail($sformatf("table of marks: the forwarded snoop of line %h was %s, expected the model's answer with the line's data",
                         marked[i], last_answer_text(marked[i])));
      end
    flush_pause = 0;
    link_cycles(200);
    csr_expect(REG_STATUS, 32'h4, 32'h4);
    flush_ack_hold = 0;
    foreach (marked[i]) wait_answered(marked[i], "table of marks");
    wait_recovery_over();
    wait_quiet(3000, "table of marks");
    foreach (marked[i]) pinned.delete(marked[i]);

    // the answer to a snoop from before the link reset takes the data of its line's write-back,
    // which the model sends after the reset. Both wait for the table clear; if the answer passes
    // first its mark turns the write-back into CLEAN_EVICT, and if the write-back passes first the
    // answer takes its data, unless the write-back has started on ltx before the answer left.
    y = fresh_line(247);
    model_take(y, RD_OWN, 1);
    wait_quiet(3000, "late answer");
    evict_op.delete(y);
    late_answer_pos.delete(y);
    model_hold_answers = 1;
    host_new_snoop(y, SNP_INV);
    wait_forwarded(y, "late answer");
    model_tx.hold[CR_REQ] = 1;
    model_request(y, DIRTY_EVICT);
    pulse_link_reset(30);
    model_tx.hold[CR_REQ] = 0;
    wait_on_erx(y, "late answer");
    model_hold_answers = 0;
    wait_recovery_over();
    wait_quiet(3000, "late answer");
    if (!late_answer_pos.exists(y)) fail($sformatf("late answer: the answer to the snoop of line %h never left on ltx", y));
    else if (!evict_op.exists(y)) fail($sformatf("late answer: the write-back of line %h never left on ltx", y));
    else if (evict_data[y] && late_answer_pos[y] < evict_pos[y])
      fail($sformatf("late answer: the write-back of line %h left with the data that the answer ahead of it on ltx carried, expected CLEAN_EVICT",
                     y));
    pinned.delete(y);

    // recovery with hosts that complete write-backs only after their own snoops
    recovery_snoop_wait();
    read_across_reset();
    reset_keeps_taken();
    grant_at_reset_edge();
    flush_ack_of_earlier_flush();
    flush_ack_across_reset();
    carried_writeback_replayed();
    carried_back_inval_replayed();
    answer_meets_writeback();
    marks_full();
    read_waits_full_output();
    credits_of_wrapped_queues();
    writeback_waiting_at_reset();
    writebacks_unsent_at_reset();
    mark_freed_by_writeback();
    mark_written_behind_answer();
    grant_behind_flush();
    placement_under_snoops();
    kept_reads_leave_tracker();
    link_reset_in_emu_reset();
    back_inval_writeback_at_reset();
    writeback_go_wb_after_reset();
    host_gen = 1;
    model_gen = 1;
    link_cycles(1500);
  endtask

  // A link reset while the ingress request and response queues are full of host messages that
  // etx may not take, each queue having taken a multiple of 64 messages and half its depth more
  // since power-on emptied it, so that its contents straddle a wrap of its counts. No place is
  // free, so no request or response credit may come back on lrx until etx takes those messages,
  // and then exactly one for each.
  task automatic credits_of_wrapped_queues();
    string name[2] = '{"request", "response"};
    int delivered[2];
    int pad[2];
    int most[2];
    int chan[2] = '{CR_REQ, CR_RSP};
    stop_traffic();
    wait_quiet(20000, "wrapped queue counts");
    link_cycles(40);
    delivered = '{etx_requests, etx_responses};
    for (int k = 0; k < 2; k++) begin
      pad[k] = (256 - HDR_QUEUE_DEPTH / 2 - etx_pool.count[chan[k]] - delivered[k] % 64) % 64;
      repeat (pad[k]) wrapped_queue_message(chan[k]);
    end
    wait_quiet(3000, "wrapped queue counts");
    link_cycles(40);

    // the adapter's etx credits are used up, and the queues then fill
    for (int k = 0; k < 2; k++) begin
      etx_withhold[chan[k]] = 1;
      repeat (etx_pool.count[chan[k]] + HDR_QUEUE_DEPTH) wrapped_queue_message(chan[k]);
    end
    for (int i = 0; i < 3000 && host_tx.waiting() > 0; i++) link_cycles(1);
    link_cycles(60);
    $display("wrapped queue counts: %0d host requests and %0d host responses taken since power-on, %0d and %0d of them on etx",
             etx_requests + HDR_QUEUE_DEPTH, etx_responses + HDR_QUEUE_DEPTH, etx_requests, etx_responses);
    if (host_tx.waiting() > 0 || lrx_pool.count[CR_REQ] > 0 || lrx_pool.count[CR_RSP] > 0)
      fail("wrapped queue counts: the ingress queues did not fill");

    // the host sends nothing on either channel while it counts what comes back
    host_tx.hold[CR_REQ] = 1;
    host_tx.hold[CR_RSP] = 1;
    pulse_link_reset(30);
    most = '{0, 0};
    for (int i = 0; i < 300; i++) begin
      link_cycles(1);
      for (int k = 0; k < 2; k++)
        if (lrx_pool.count[chan[k]] > most[k]) begin
          if (most[k] == 0)
            fail($sformatf("wrapped queue counts: lrx returns %s credits after the link reset while the ingress %s queue is full with %0d host messages that etx may not take",
                           name[k], name[k], HDR_QUEUE_DEPTH));
          most[k] = lrx_pool.count[chan[k]];
        end
    end
    $display("wrapped queue counts: at most %0d request and %0d response credits returned while the queues were full", most[0],
             most[1]);

    // once etx takes the messages their places come back, one each
    for (int k = 0; k < 2; k++) etx_withhold[chan[k]] = 0;
    for (int i = 0; i < 400 && (lrx_pool.count[CR_REQ] < HDR_QUEUE_DEPTH || lrx_pool.count[CR_RSP] < HDR_QUEUE_DEPTH); i++)
      link_cycles(1);
    link_cycles(40);
    for (int k = 0; k < 2; k++)
      if (lrx_pool.count[chan[k]] != HDR_QUEUE_DEPTH)
        fail($sformatf("wrapped queue counts: the host holds %0d lrx %s credits once etx has taken the queued messages, expected %0d",
                       lrx_pool.count[chan[k]], name[k], HDR_QUEUE_DEPTH));
    host_tx.hold[CR_REQ] = 0;
    host_tx.hold[CR_RSP] = 0;
    wait_recovery_over();
    wait_quiet(3000, "wrapped queue counts");
  endtask

  // a host message without a line: a read on the request channel, a note on the response channel
  function automatic void wrapped_queue_message(int chan);
    if (chan == CR_REQ) begin
      host_new_request(0);
    end else begin
      host_tx.push(make_msg(CR_RSP, HOST_NOTE, 12'($urandom), {$urandom, $urandom}, 0, random_attr(), '0));
    end
  endfunction

  function automatic bit model_answered(int txn);
    if (!snoops.exists(txn)) return 0;
    return snoops[txn].have_rsp;
  endfunction

  // The filter chooses a modified line y as the victim of a back-invalidation, and the model
  // writes y back before it takes the BI_INV, so it answers the BI_INV with the line's data. The
  // answer to a snoop of y, forwarded behind the BI_INV, then carries no data. ltx request
  // credits are used up, so that the write-back cannot leave, and the host keeps them after the
  // link reset until the answer has reached it. In the first round the snoop is forwarded before
  // the link reset, which comes once erx has taken both answers. In the second the BI_ACK is
  // taken before the link reset and the snoop comes in recovery. Either way the answer must bring
  // the line's data with it or come after the write-back, since the host takes it as the end of
  // its snoop.
  task automatic back_inval_writeback_at_reset();
    line_t ways[4];
    line_t y;
    line_t reader;
    int bi0;
    int txn;
    int version;
    int held_version;
    string what;
    stop_traffic();
    wait_quiet(20000, "back-invalidation write-back at a link reset");
    for (int round = 0; round < 2; round++) begin
      what = round ? "back-invalidation write-back before a link reset" : "back-invalidation write-back at a link reset";
      foreach (ways[i]) begin
        ways[i] = fresh_line(224 + round);
        model_take(ways[i], RD_OWN, 1);
      end
      wait_quiet(3000, what);

      // the read of a fifth line of the set back-invalidates y, and y's DIRTY_EVICT waits behind it
      if (round == 0) exhaust_ltx(CR_SNP);
      exhaust_ltx(CR_REQ);
      model_hold_answers = 1;
      bi0 = back_invals;
      reader = fresh_line(224 + round);
      model_request(reader, RD_OWN);
      wait_back_inval(bi0, what);
      y = bi_victim(224 + round);
      if (y == '1) begin
        stop_traffic();
        return;
      end
      version = latest[y];
      model_request(y, DIRTY_EVICT);
      wait_on_erx(y, what);
      if (round == 0) begin
        host_new_snoop(y, SNP_INV);
        txn = snoop_of_line[y];
        wait_forwarded(y, what);
        model_hold_answers = 0;
        wait_fwd_answered(y, 400);
        if (!model_answered(txn)) fail($sformatf("%s: the model's answer to the snoop of line %h never reached erx", what, y));
      end else begin
        model_hold_answers = 0;
        for (int i = 0; i < 400 && !bi_ack_seen(y); i++) link_cycles(1);
      end
      if (!bi_ack_seen(y)) fail($sformatf("%s: the BI_ACK of line %h never reached erx", what, y));
      flush_ack_hold = 1;
      pulse_link_reset(10);
      ltx_withhold[CR_SNP] = 0;
      if (round == 1) begin
        host_new_snoop(y, SNP_INV);
        txn = snoop_of_line[y];
      end

      // The host's version of y is read at the falling edge, once the answer's beat is taken. A beat
      // with the answer and the write-back's last data slot has the data first, since no slot
      // comes between a header and its data.
      held_version = -1;
      for (int i = 0; i < 3000 && held_version < 0; i++) begin
        @(negedge link_clk);
        if (i == 600) ltx_withhold[CR_REQ] = 0;
        if (answered.exists(txn)) held_version = host_ver[y];
      end
      ltx_withhold[CR_REQ] = 0;
      if (held_version < 0)
        fail($sformatf("%s: the answer to the snoop of line %h never reached the host", what, y));
      else if (held_version != version)
        fail($sformatf("%s: the host took the RSP_I of line %h holding version %0d while the back-invalidation's write-back with version %0d was still inside, but the answer must take that write-back's data or leave after it",
                       what, y, held_version, version));
      flush_ack_hold = 0;
      wait_recovery_over();
      wait_quiet(4000, what);
      foreach (ways[i]) pinned.delete(ways[i]);
      pinned.delete(reader);
    end
  endtask

  // The model's DIRTY_EVICT of u leaves on ltx with its data, and the host holds back its GO_WB.
  // The adapter answers two snoops of u RSP_I, and the host then writes u. After a link reset the
  // line must stay L until its GO_WB, so a snoop of u in recovery is answered RSP_I without data
  // by the adapter. Forwarded, it would fetch the write-back's old data from the model.
  task automatic writeback_go_wb_after_reset();
    line_t u;
    string what;
    what = "write-back whose GO_WB comes after a link reset";
    stop_traffic();
    wait_quiet(20000, what);
    u = fresh_line(226);
    model_take(u, RD_OWN, 1);
    wait_quiet(3000, what);
    evict_op.delete(u);
    host_hold_go_wb = 1;
    model_request(u, DIRTY_EVICT);
    for (int i = 0; i < 3000 && !go_wb_due(u); i++) link_cycles(1);
    if (!go_wb_due(u) || evict_op[u] != DIRTY_EVICT || !evict_data[u])
      fail($sformatf("%s: the DIRTY_EVICT of line %h did not leave on ltx with its data", what, u));
    snoop_and_wait(u, SNP_CUR, 400);
    write_after_answer[u] = 1;
    snoop_and_wait(u, SNP_OTHER, 400);
    if (!answer_was(u, ANS_MISS, 0) || write_after_answer.exists(u))
      fail($sformatf("%s: the snoop of line %h after its write-back was %s, expected RSP_I from the adapter", what, u,
                     last_answer_text(u)));
    write_after_answer.delete(u);

    flush_ack_hold = 1;
    pulse_link_reset(10);
    snoop_and_wait(u, SNP_INV, 3000);
    if (!answer_was(u, ANS_MISS, 0))
      fail($sformatf("%s: the snoop of line %h in recovery was %s, expected RSP_I without data from the adapter, because the line stays L until the GO_WB of its write-back",
                     what, u, last_answer_text(u)));
    if (host_ver[u] != latest[u])
      fail($sformatf("%s: the host holds version %0d of line %h after its own write of version %0d", what, host_ver[u], u,
                     latest[u]));
    host_hold_go_wb = 0;
    flush_ack_hold = 0;
    wait_recovery_over();
    wait_quiet(3000, what);
    pinned.delete(u);
  endtask

  task automatic run_pipeline();
    line_t x[6];
    line_t w[6];
    line_t y[16];
    line_t v[30];
    line_t p[4];
    line_t q[4];
    line_t busy[20];
    line_t reads[4];
    int lead;
    int fwd0;
    int waited;
    int saved_delay;
    int saved_ltx;
    int saved_etx;
    logic [7:0] op;
    wait_recovery_over();

    // an eviction and a new read of the same line in consecutive slots, every other time followed
    // by a read of another line of the set; the read waits for the write-back, order is kept
    for (int k = 0; k < 6; k++) begin
      x[k] = special_line(210 + k, 1);
      w[k] = special_line(210 + k, 2);
      model_take(x[k], RD_OWN, 1);
      if (k >= 3) ltx_ready_pct = 30;
      model_request(x[k], DIRTY_EVICT);
      model_request(x[k], RD_OWN);
      if (k % 2) model_request(w[k], RD_SHARED);
      wait_quiet(3000, "eviction and read");
      ltx_ready_pct = 100;
      if (!mcache.exists(x[k])) fail($sformatf("the read of line %h behind its eviction was never granted", x[k]));
      expect_forward(x[k], SNP_DATA);
    end

    // a snoop sent zero to fifteen cycles before a RD_OWN of its line, so that some meet it in
    // the filter pipeline; once the model owns the line, the next snoop is forwarded
    host_hold_grants = 1;
    for (int k = 0; k < 16; k++) begin
      y[k] = special_line(216 + k % 8, 3 + k);
      host_new_snoop(y[k], SNP_DATA);
      link_cycles(k);
      model_request(y[k], RD_OWN);
      wait_held_grant(y[k]);
      wait_answered(y[k], "snoop and allocation");
    end
    host_hold_grants = 0;
    release_grants();
    wait_quiet(4000, "snoop and allocation");
    foreach (y[k]) expect_forward(y[k], SNP_DATA);

    // two reads of one set in one beat, the second for the line whose tag differs from the
    // first's only in bit 0, so that it meets the first's new way in the pipeline; both lines must
    // then be in the filter
    for (int k = 0; k < 4; k++) begin
      p[k] = special_line(200 + k, 'h11);
      q[k] = special_line(200 + k, 'h10);
      model_request(p[k], k % 2 ? RD_OWN : RD_SHARED);
      model_request(q[k], k / 2 ? RD_OWN : RD_SHARED);
      wait_quiet(3000, "reads of one set");
      expect_forward(q[k], SNP_INV);
      expect_forward(p[k], SNP_INV);
    end

    // a snoop of an owned line and the model's eviction of it, from the eviction twelve cycles
    // ahead to the snoop eleven cycles ahead, so that some meet in the filter pipeline; leads of
    // the eviction from eight to three cycles are taken a second time with the other snoop
    for (int k = 0; k < 30; k++) begin
      lead = k < 24 ? 12 - k : 32 - k;
      v[k] = special_line(224 + k % 6, 40 + k);
      model_take(v[k], RD_OWN, k % 3 != 2);
      op = (k % 2 == 1) != (k >= 24) ? SNP_INV : SNP_DATA;
      if (lead > 0) begin
        model_request(v[k], line_dirty(v[k]) ? DIRTY_EVICT : CLEAN_EVICT);
        link_cycles(lead);
        host_new_snoop(v[k], op);
      end else begin
        host_new_snoop(v[k], op);
        link_cycles(-lead);
        model_request(v[k], line_dirty(v[k]) ? DIRTY_EVICT : CLEAN_EVICT);
      end
      wait_answered(v[k], "snoop and eviction");
      wait_quiet(3000, "snoop and eviction");
      if (host_ver[v[k]] != latest[v[k]])
        fail($sformatf("snoop and eviction: the host holds version %0d of line %h, the model wrote %0d", host_ver[v[k]],
                       v[k], latest[v[k]]));
    end

    // the model's reads among a steady stream of host snoops of its owned lines, each forwarded
    // and answered RSP_O at once, which keeps the filter busy in every cycle; each read must still
    // pass the filter and leave on ltx while the stream goes on
    for (int i = 0; i < 20; i++) begin
      busy[i] = special_line(160 + i % 8, 1 + i / 8);
      model_take(busy[i], RD_OWN, 0);
    end
    saved_delay = model_delay;
    saved_ltx = ltx_ready_pct;
    saved_etx = etx_ready_pct;
    model_delay = 0;
    ltx_ready_pct = 100;
    etx_ready_pct = 100;
    for (int k = 0; k < 4; k++) begin
      reads[k] = special_line(193 + k, 9);
      fwd0 = forwarded;
      for (int i = 0; i < 1200; i++) begin
        foreach (busy[j]) host_new_snoop(busy[j], SNP_CUR);
        if (i == 200) begin
          watch_line = reads[k];
          watch_rd_at = 0;
          model_request(reads[k], RD_SHARED);
          waited = 0;
        end
        if (i > 200 && watch_rd_at == 0) waited++;
        if (i > 300 && watch_rd_at != 0) break;
        link_cycles(1);
      end
      $display("busy filter: read %0d waited %0d cycles, %0d snoops forwarded meanwhile", k, waited, forwarded - fwd0);
      if (watch_rd_at == 0)
        fail($sformatf("busy filter: the model's read of line %h did not leave on ltx in %0d cycles of host snoops and model answers",
                       reads[k], waited));
      watch_line = '1;
      wait_quiet(4000, "busy filter");
    end
    model_delay = saved_delay;
    ltx_ready_pct = saved_ltx;
    etx_ready_pct = saved_etx;

    foreach (busy[k]) pinned.delete(busy[k]);
    foreach (reads[k]) pinned.delete(reads[k]);
    foreach (p[k]) pinned.delete(p[k]);
    foreach (q[k]) pinned.delete(q[k]);
    foreach (v[k]) pinned.delete(v[k]);
    foreach (x[k]) pinned.delete(x[k]);
    foreach (w[k]) pinned.delete(w[k]);
    foreach (y[k]) pinned.delete(y[k]);
    host_gen = 1;
    model_gen = 1;
    link_cycles(3000);
  endtask

  // a read that an emulator reset discarded is granted after the model has read the line again and
  // filled its set with reads. That grant must leave the new read tracked, so a fifth read of the
  // set takes another victim and the model keeps the line.
  task automatic grant_after_emu_reset();
    line_t x;
    line_t other[4];
    int old_txn;
    int new_txn;
    int bi0;
    x = fresh_line(140);
    for (int k = 0; k < 4; k++) other[k] = fresh_line(140);
    host_hold_grants = 1;
    model_request(x, RD_OWN);
    old_txn = mpend_line[x];
    wait_held_grant(x);
    pulse_emu_reset(18);
    link_cycles(100);
    model_request(x, RD_OWN);
    new_txn = mpend_line[x];
    for (int k = 0; k < 3; k++) model_request(other[k], RD_SHARED);
    for (int i = 0; i < 3000 && !grant_held(new_txn); i++) link_cycles(1);
    for (int k = 0; k < 3; k++) wait_held_grant(other[k]);
    release_grant_txn(old_txn);
    link_cycles(100);
    bi0 = back_invals;
    model_request(other[3], RD_SHARED);
    link_cycles(300);
    release_grant(other[0]);
    for (int i = 0; i < 3000 && !rd_seen(other[3]); i++) link_cycles(1);
    if (!rd_seen(other[3])) fail("grant after an emulator reset: the fifth read of the set never reached the host");
    release_grant_txn(new_txn);
    for (int i = 0; i < 3000 && mpend.exists(new_txn); i++) link_cycles(1);
    if (!mcache.exists(x)) fail($sformatf("grant after an emulator reset: the model never took the grant of line %h", x));
    else model_modify(x);
    link_cycles(40);
    snoop_and_wait(x, SNP_INV);
    if (!answer_was(x, ANS_FWD, 1))
      fail($sformatf("grant after an emulator reset: the snoop of line %h, which the model owns, was %s, expected to be forwarded",
                     x, last_answer_text(x)));
    host_hold_grants = 0;
    release_grants();
    wait_quiet(3000, "grant after an emulator reset");
    pinned.delete(x);
    foreach (other[k]) pinned.delete(other[k]);
  endtask

  // An emulator reset while the host holds ltx_ready low. The model's answers, a read and a
  // response from before it wait in the packer behind a flit that the stall keeps open, which
  // starts with the adapter's own answer to a miss in the first round and with an answer of the
  // model in the second. The reset that opens each round restarts the egress queues, so the old
  // messages held their first places, and the host keeps ltx stalled after the second reset while
  // the model's new read, answers and response take the same places again. Every message of the
  // model from after the reset must then leave on ltx.
  function automatic bit read_inside(int txn);
    if (!mpend.exists(txn)) return 0;
    return mpend[txn].sent && !mpend[txn].gone;
  endfunction

  function automatic bit answer_inside(line_t x);
    if (!snoop_of_line.exists(x)) return 0;
    if (!snoops.exists(snoop_of_line[x])) return 0;
    return snoops[snoop_of_line[x]].have_rsp;
  endfunction

  task automatic emu_reset_under_ltx_stall();
    line_t old_lines[3];
    line_t new_lines[4];
    line_t old_read;
    int read_txn[4];
    int write_txn;
    int released;
    bit taken;
    bit open;
    int held[3];
    bit over[3];
    string name[3] = '{"request", "snoop", "response"};
    logic [31:0] status;
    for (int round = 0; round < 2; round++) begin
      over = '{0, 0, 0};
      host_gen = 0;
      model_gen = 0;
      wait_quiet(3000, "emulator reset under an ltx stall");
      pulse_emu_reset(20);
      link_cycles(200);
      foreach (old_lines[k]) begin
        old_lines[k] = spare_line();
        model_take(old_lines[k], RD_OWN, 0);
      end
      wait_quiet(3000, "emulator reset under an ltx stall");

      // the first answer fills the placed beats, and the rest wait in the packer
      ltx_stall = 1000000;
      if (round == 0) host_new_snoop(misses[0], SNP_DATA);
      else host_new_snoop(old_lines[0], SNP_INV);
      link_cycles(60);
      foreach (old_lines[k]) host_new_snoop(old_lines[k], SNP_INV);
      old_read = spare_line();
      model_request(old_read, RD_SHARED);
      host_new_request(1);
      link_cycles(150);
      if (ltx_ready || !ltx_valid) fail("emulator reset under an ltx stall: no beat waits on ltx");
      pulse_emu_reset(20);
      released = link_cycle;
      for (int i = 0; i < 100; i++) begin
        csr_read(REG_STATUS, status);
        if (!status[3]) break;
        link_cycles(10);
      end
      open = !status[3];
      if (!open) begin
        $display("emulator reset under an ltx stall, round %0d: STATUS.emu_reset stays set while ltx is stalled, so ltx is released",
                 round);
        ltx_stall = 0;
      end

      // new messages of the model in the restarted queues
      foreach (new_lines[k]) begin
        new_lines[k] = spare_line();
        model_request(new_lines[k], RD_OWN);
        read_txn[k] = mpend_line[new_lines[k]];
        wait_on_erx(new_lines[k], "emulator reset under an ltx stall");
      end

      // the reads pass the filter once its table has been cleared, and the lines are then O
      link_cycles(300);
      foreach (new_lines[k]) host_new_snoop(new_lines[k], SNP_INV);
      foreach (new_lines[k]) begin
        wait_forwarded(new_lines[k], "emulator reset under an ltx stall");
        wait_fwd_answered(new_lines[k], 400);
      end
      host_new_request(1);
      write_txn = host_txn;
      taken = 0;
      for (int i = 0; i < 400 && !taken; i++) begin
        link_cycles(1);
        foreach (exp_ltx_rsp[j])
          if (!exp_ltx_rsp[j].optional && int'(hdr_txn(exp_ltx_rsp[j].m.hdr)) == write_txn) taken = 1;
      end
      link_cycles(40);
      if (open) begin
        if (!ltx_valid || ltx_ready) fail("emulator reset under an ltx stall: ltx no longer stalled after the reset");
        $display("emulator reset under an ltx stall, round %0d: ltx released %0d link cycles after the reset", round,
                 link_cycle - released);
      end
      ltx_stall = 0;

      // an erx place comes back only once ltx has taken its message whole
      for (int i = 0; i < 100; i++) begin
        held = '{0, 0, 0};
        foreach (new_lines[k]) begin
          if (read_inside(read_txn[k])) held[CR_REQ]++;
          if (answer_inside(new_lines[k])) held[CR_SNP]++;
        end
        if (taken && host_req.exists(write_txn)) held[CR_RSP]++;
        for (int c = 0; c < 3; c++)
          if (erx_pool.count[c] + held[c] > erx_pool.places[c] && !over[c]) begin
            over[c] = 1;
            fail($sformatf("emulator reset under an ltx stall, round %0d: erx returned a %s place while %0d messages of the model from after the reset on that channel have not left on ltx",
                           round, name[c], held[c]));
          end
        link_cycles(1);
      end

      foreach (new_lines[k]) begin
        for (int i = 0; i < 600 && snoop_of_line.exists(new_lines[k]); i++) link_cycles(1);
        if (snoop_of_line.exists(new_lines[k]))
          fail($sformatf("emulator reset under an ltx stall, round %0d: the model's answer to the snoop of line %h, sent after the reset, never left on ltx",
                         round, new_lines[k]));
      end
      foreach (new_lines[k]) begin
        for (int i = 0; i < 600 && mpend.exists(read_txn[k]); i++) link_cycles(1);
        if (mpend.exists(read_txn[k]))
          fail($sformatf("emulator reset under an ltx stall, round %0d: the model's read of line %h, sent after the reset, %s",
                         round, new_lines[k], mpend[read_txn[k]].gone ? "was never granted" : "never left on ltx"));
      end
      for (int i = 0; i < 600 && host_req.exists(write_txn); i++) link_cycles(1);
      if (host_req.exists(write_txn))
        fail($sformatf("emulator reset under an ltx stall, round %0d: the model's response to a host write, sent after the reset, never left on ltx",
                       round));
      wait_quiet(3000, "emulator reset under an ltx stall");
      foreach (old_lines[k]) pinned.delete(old_lines[k]);
      foreach (new_lines[k]) pinned.delete(new_lines[k]);
      pinned.delete(old_read);
    end
  endtask

  task automatic run_reset_emu();
    line_t held[$];
    line_t c;
    line_t wb;
    int version;
    int etx_pct;
    wait_recovery_over();
    csr_write(REG_THRESHOLD, 300);
    host_gen = 1;
    model_gen = 1;
    link_cycles(1500);
    for (int i = 0; i < 3; i++) begin
      held.push_back(special_line(251, i));
      model_take(held[i], RD_OWN, 1);
    end

    // snoops wait in the model when the reset comes
    model_hold_answers = 1;
    foreach (held[i]) host_new_snoop(held[i], SNP_INV);
    link_cycles(80);
    erx_keep_valid = 1;
    emu_cycles(2);
    fork
      pulse_emu_reset(1200);
      begin
        link_cycles(100);
        foreach (snoops[t])
          if (snoops[t].fwd) fail($sformatf("forwarded snoop %s not answered 100 cycles into the emulator reset",
                                            msg_text(snoops[t].m)));
        foreach (held[i]) host_new_snoop(held[i], SNP_DATA);
        csr_expect(REG_STATUS, 32'h8, 32'h8);
        link_cycles(200);
        foreach (held[i])
          if (snoop_of_line.exists(held[i])) fail($sformatf("snoop of line %h unanswered during the emulator reset", held[i]));
      end
    join
    model_hold_answers = 0;
    erx_keep_valid = 0;
    link_cycles(300);
    csr_expect(REG_STATUS, 32'h0, 32'h9);
    foreach (held[i]) pinned.delete(held[i]);
    link_cycles(1000);

    // a second reset while the emulator takes no beats, so that every etx beat place is taken, and
    // with a clean owned line in the last set
    c = special_line(255, 2);
    model_take(c, RD_OWN, 0);
    etx_pct = etx_ready_pct;
    etx_ready_pct = 0;
    for (int i = 0; i < 4; i++) host_new_request(1);
    link_cycles(100);
    $display("etx_valid %0d, %0d etx request and %0d line credits left before the second emulator reset", etx_valid,
             etx_pool.count[CR_REQ], etx_pool.count[CR_LINE]);
    pulse_emu_reset(200);
    etx_ready_pct = etx_pct;
    link_cycles(300);

    // the filter is empty after the reset, the last set included
    snoop_and_wait(c, SNP_CUR);
    if (!answer_was(c, ANS_MISS, 0))
      fail($sformatf("line %h of set ff, owned before the emulator reset, was not answered RSP_I by the adapter", c));
    pinned.delete(c);

    // short resets in quick succession while host writes stream to the model, each taking beats in
    // their places on the way to etx
    for (int r = 0; r < 6; r++) begin
      for (int i = 0; i < 16; i++) host_new_request(1);
      link_cycles(30 + 7 * r);
      pulse_emu_reset(20);
      link_cycles(60);
    end
    link_cycles(300);

    // an emulator reset while a write-back is on ltx: the host stalls ltx right after the
    // DIRTY_EVICT's header, and the write-back, which has started, must still leave with the
    // model's data while the adapter is in the emulator reset
    host_gen = 0;
    model_gen = 0;
    wb = special_line(250, 3);
    model_take(wb, RD_OWN, 1);
    wait_quiet(3000, "write-back at the emulator reset");
    version = latest[wb];
    stall_wb_snoop = 0;
    stall_wb_line = wb;
    model_request(wb, DIRTY_EVICT);
    for (int i = 0; i < 3000 && stall_wb_line == wb; i++) link_cycles(1);
    if (stall_wb_line == wb) fail("write-back at the emulator reset: the DIRTY_EVICT never started on ltx");
    pulse_emu_reset(200);
    link_cycles(300);
    if (host_ver[wb] != version)
      fail($sformatf("write-back at the emulator reset: the host holds version %0d of line %h, the write-back that had started carried %0d",
                     host_ver[wb], wb, version));
    stall_wb_line = '1;
    stall_wb_snoop = SNP_INV;
    pinned.delete(wb);
    grant_after_emu_reset();
    emu_reset_under_ltx_stall();
    model_gen = 1;

    // every etx request credit that the emulator advertised again is used
    host_gen = 0;
    for (int i = 0; i < 3000 && host_tx.waiting() > 0; i++) link_cycles(1);
    exhaust_etx_requests();
    host_gen = 1;
    link_cycles(1500);
  endtask

  task automatic run_reset_cfg();
    logic [31:0] data;
    logic [1:0] resp;
    wait_recovery_over();
    host_gen = 1;
    model_gen = 1;
    csr_write(REG_CTRL, 0);
    csr_write(REG_THRESHOLD, 32'h1234);
    link_cycles(800);

    // a read is in flight when the reset comes
    fork
      csr_access(0, REG_ID, '0, '0, data, resp);
      begin
        @(posedge cfg_clk);
        @(posedge cfg_clk);
        #(0.3 * period_ns);
        cfg_rst_n = 0;
        threshold = 'hF00;
        irq_enable = 1;
        cfg_write_cycle = link_cycle;
        $display("cfg_rst_n asserted at %.3f ns, AXI4-Lite state %0d", $realtime, csr_state);
      end
    join
    link_cycles(40);
    @(posedge cfg_clk);
    #(0.45 * period_ns);
    cfg_rst_n = 1;
    cfg_release_cycle = cfg_cycle;
    first_csr_pending = 1;
    $display("cfg_rst_n released at %.3f ns", $realtime);
    csr_expect(REG_CTRL, 1, 1);
    csr_expect(REG_THRESHOLD, 'hF00, 'hFFFF);
    csr_expect(REG_STATUS, 0, 3);
    link_cycles(2000);
  endtask

  task automatic run_csr();
    logic [31:0] data;
    line_t x;
    line_t y;
    wait_recovery_over();
    csr_expect(REG_ID, 32'h43534101);
    csr_expect(REG_CTRL, 1, 1);
    csr_expect(REG_STATUS, 0, 32'hF);
    csr_expect(REG_THRESHOLD, 'hF00, 'hFFFF);
    check_counters();

    // read and write, byte strobes, read-only
    csr_write(REG_CTRL, 0);
    csr_expect(REG_CTRL, 0, 1);
    csr_write(REG_CTRL, 1, 4'h0);
    csr_expect(REG_CTRL, 0, 1);
    csr_write(REG_CTRL, 32'hFFFF_FFFF, 4'h1);
    csr_expect(REG_CTRL, 1, 1);
    csr_write(REG_THRESHOLD, 32'hABCD, 4'h1);
    csr_expect(REG_THRESHOLD, 'h0FCD, 'hFFFF);
    csr_write(REG_THRESHOLD, 32'h12FF, 4'h2);
    csr_expect(REG_THRESHOLD, 'h12CD, 'hFFFF);
    csr_write(REG_THRESHOLD, 32'hFFFF_0000, 4'hC);
    csr_expect(REG_THRESHOLD, 'h12CD, 'hFFFF);
    csr_write(REG_ID, 0);
    csr_expect(REG_ID, 32'h43534101);
    csr_write(REG_LRX_FLITS, 32'h55);
    csr_write(REG_STATUS, 32'hC);
    check_counters();

    // unmapped addresses
    csr_read(12'h024, data, 2'b10);
    csr_read(12'h040, data, 2'b10);
    csr_read(12'hFFC, data, 2'b10);
    csr_write(12'h024, 1, 4'hF, 2'b10);
    csr_write(12'h800, 1, 4'hF, 2'b10);

    // bad slots on both ports
    host_tx.push_raw(3'd5, random_slot());
    link_cycles(60);
    csr_expect(REG_STATUS, 2, 2);
    csr_write(REG_STATUS, 1);
    csr_expect(REG_STATUS, 2, 2);
    csr_write(REG_STATUS, 2);
    csr_expect(REG_STATUS, 0, 2);
    host_tx.push_raw(SLOT_DATA, random_slot());
    link_cycles(60);
    csr_expect(REG_STATUS, 2, 2);
    csr_write(REG_STATUS, 2);
    csr_expect(REG_STATUS, 0, 2);
    model_tx.push_raw(3'd7, random_slot());
    link_cycles(60);
    csr_expect(REG_STATUS, 2, 2);
    csr_write(REG_STATUS, 2);
    model_tx.push_raw(SLOT_DATA, random_slot());
    link_cycles(60);
    csr_expect(REG_STATUS, 2, 2);
    csr_write(REG_STATUS, 2);
    csr_expect(REG_STATUS, 0, 2);

    // snoop timer on a forwarded snoop of an O line
    csr_write(REG_THRESHOLD, 50);
    x = special_line(252, 1);
    y = special_line(252, 2);
    model_take(x, RD_OWN, 1);
    model_take(y, RD_SHARED, 0);
    model_hold_answers = 1;
    host_new_snoop(y, SNP_INV);
    link_cycles(200);
    csr_expect(REG_STATUS, 0, 1);
    if (csr_irq) fail("csr_irq set by a forwarded snoop of an S line");
    host_new_snoop(x, SNP_DATA);
    link_cycles(150);
    csr_expect(REG_STATUS, 1, 1);
    if (!csr_irq) fail("csr_irq low with snoop_timeout and irq_enable set");
    csr_write(REG_CTRL, 0);
    link_cycles(10);
    if (csr_irq) fail("csr_irq high with irq_enable clear");
    csr_write(REG_CTRL, 1);
    link_cycles(10);
    if (!csr_irq) fail("csr_irq low after irq_enable was set again");
    csr_write(REG_STATUS, 1);
    link_cycles(10);
    csr_expect(REG_STATUS, 0, 1);
    if (csr_irq) fail("csr_irq high after snoop_timeout was cleared");
    model_hold_answers = 0;
    wait_quiet(2000, "timer");
    csr_write(REG_THRESHOLD, 'hF00);
    pinned.delete(x);
    pinned.delete(y);
    link_cycles(50);
    check_counters();
    host_gen = 1;
    model_gen = 1;
    link_cycles(1500);
  endtask

  // a fresh line in sets 140 to 189, away from the pool and the directed sets
  function automatic line_t spare_line();
    int set_index;
    do begin
      set_index = 140 + exhaust_count % 50;
      exhaust_count++;
    end while ((set_index - 3) % 21 == 0);
    return special_line(set_index, 'h100 + exhaust_count);
  endfunction

  function automatic bit request_on_erx(line_t x);
    int t;
    if (!mpend_line.exists(x)) return 0;
    t = mpend_line[x];
    if (!mpend.exists(t)) return 0;
    return mpend[t].sent;
  endfunction

  function automatic bit answer_was(line_t x, logic [3:0] answer, bit data);
    if (!last_answer.exists(x) || !last_answer_data.exists(x)) return 0;
    return last_answer[x] == answer && last_answer_data[x] == data;
  endfunction

  function automatic string with_data(bit data);
    if (data) return " with data";
    return "";
  endfunction

  function automatic string last_answer_text(line_t x);
    string data;
    if (!last_answer.exists(x) || !last_answer_data.exists(x)) return "not answered";
    data = "without data";
    if (last_answer_data[x]) data = "with data";
    return $sformatf("answered%s %s", answer_name(last_answer[x]), data);
  endfunction

  function automatic bit go_wb_due(line_t x);
    foreach (go_wbs[i])
      if (hdr_line(go_wbs[i].m.hdr) == x) return 1;
    return 0;
  endfunction

  function automatic line_t bi_victim(int set_index);
    foreach (bi_open[y])
      if (y[7:0] == set_index) return y;
    return '1;
  endfunction

  function automatic void release_grant(line_t x);
    foreach (held_grants[i])
      if (hdr_line(held_grants[i].m.hdr) == x) begin
        host_tx.push(make_grant(held_grants[i].m));
        held_grants.delete(i);
        return;
      end
  endfunction

  // the host grants a read that has reached it at once, also while its own snoop of the line is open
  function automatic bit grant_now(line_t x);
    foreach (grants[i])
      if (hdr_line(grants[i].m.hdr) == x) begin
        host_tx.push(make_grant(grants[i].m));
        grants.delete(i);
        return 1;
      end
    foreach (held_grants[i])
      if (hdr_line(held_grants[i].m.hdr) == x) begin
        host_tx.push(make_grant(held_grants[i].m));
        held_grants.delete(i);
        return 1;
      end
    return 0;
  endfunction

  function automatic void release_grant_txn(int txn);
    foreach (held_grants[i])
      if (int'(hdr_txn(held_grants[i].m.hdr)) == txn) begin
        host_tx.push(make_grant(held_grants[i].m));
        held_grants.delete(i);
        return;
      end
  endfunction

  function automatic bit grant_held(int txn);
    foreach (held_grants[i])
      if (int'(hdr_txn(held_grants[i].m.hdr)) == txn) return 1;
    return 0;
  endfunction

  // the model takes the next message of its inbox, for runs that set the order of its answers
  function automatic bit model_step();
    if (minbox.size() == 0) return 0;
    model_handle(minbox[0].m);
    etx_due.push_back('{due: emu_cycle, chan: int'(minbox[0].m.chan), data: hdr_data(minbox[0].m.hdr)});
    void'(minbox.pop_front());
    return 1;
  endfunction

  task automatic model_steps(int count, string what);
    for (int k = 0; k < count; k++) begin
      for (int i = 0; i < 400 && minbox.size() == 0; i++) link_cycles(1);
      if (!model_step()) begin
        fail($sformatf("%s: the model's inbox holds %0d of the %0d messages that it should answer", what, k, count));
        return;
      end
    end
  endtask

  task automatic wait_on_erx(line_t x, string what);
    for (int i = 0; i < 3000 && !request_on_erx(x); i++) link_cycles(1);
    if (!request_on_erx(x)) fail($sformatf("%s: the model's request for line %h never reached erx", what, x));
  endtask

  task automatic wait_back_inval(int count_before, string what);
    for (int i = 0; i < 3000 && back_invals == count_before; i++) link_cycles(1);
    if (back_invals == count_before) fail($sformatf("%s: no back-invalidation for a request into a full set", what));
  endtask

  task automatic wait_forwarded(line_t x, string what);
    for (int i = 0; i < 400; i++) begin
      if (!snoop_of_line.exists(x)) break;
      if (snoop_forwarded(snoop_of_line[x])) return;
      link_cycles(1);
    end
    fail($sformatf("%s: the snoop of line %h was not forwarded to the model", what, x));
  endtask

  task automatic wait_answered(line_t x, string what);
    for (int i = 0; i < 3000 && snoop_of_line.exists(x); i++) link_cycles(1);
    if (snoop_of_line.exists(x)) fail($sformatf("%s: the snoop of line %h was not answered in 3000 cycles", what, x));
  endtask

  // reads that pass the filter and wait in the request output, one at a time; stops at the first
  // one whose erx credit does not come back, which then waits in front of the filter
  task automatic fill_request_output(int most, output int filled);
    line_t x;
    filled = 0;
    for (int k = 0; k < most; k++) begin
      x = spare_line();
      model_request(x, RD_SHARED);
      wait_on_erx(x, "request output");
      for (int i = 0; i < 60 && erx_pool.count[CR_REQ] < erx_pool.places[CR_REQ]; i++) link_cycles(1);
      if (erx_pool.count[CR_REQ] < erx_pool.places[CR_REQ]) return;
      filled++;
    end
  endtask

  // brings the adapter's ltx credits of a channel to zero, one header at a time, so that
  // nothing else waits behind them
  task automatic exhaust_ltx(int chan);
    line_t x;
    int k;
    int waited;
    ltx_withhold[chan] = 1;
    k = 0;
    while (ltx_pool.count[chan] > 0 && k < 40) begin
      if (chan == CR_SNP) begin
        x = misses[k % misses.size()];
        host_new_snoop(x, SNP_DATA);
        for (waited = 0; waited < 100 && snoop_of_line.exists(x); waited++) link_cycles(1);
        if (snoop_of_line.exists(x)) break;
      end else begin
        x = spare_line();
        model_request(x, RD_SHARED);
        for (waited = 0; waited < 100 && !rd_seen(x); waited++) link_cycles(1);
        if (!rd_seen(x)) break;
      end
      k++;
    end
    if (ltx_pool.count[chan] > 0)
      fail($sformatf("the adapter keeps %0d ltx credits of channel %0d unused while a header of that channel waits to be sent",
                     ltx_pool.count[chan], chan));
  endtask

  // the same for the adapter's etx credits of the request channel
  task automatic exhaust_etx_requests();
    int k;
    int delivered;
    int waited;
    etx_withhold[CR_REQ] = 1;
    k = 0;
    while (etx_pool.count[CR_REQ] > 0 && k < 40) begin
      delivered = etx_requests;
      host_new_request(0);
      for (waited = 0; waited < 200 && etx_requests == delivered; waited++) link_cycles(1);
      if (etx_requests == delivered) break;
      k++;
    end
    if (etx_pool.count[CR_REQ] > 0)
      fail($sformatf("the adapter keeps %0d etx request credits unused while a host request waits to be sent",
                     etx_pool.count[CR_REQ]));
    etx_withhold[CR_REQ] = 0;
  endtask

  function automatic bit rd_seen(line_t x);
    foreach (grants[i])
      if (hdr_line(grants[i].m.hdr) == x) return 1;
    foreach (held_grants[i])
      if (hdr_line(held_grants[i].m.hdr) == x) return 1;
    return 0;
  endfunction

  task automatic wait_fwd_answered(line_t x, int limit);
    int waited;
    waited = 0;
    while (snoop_of_line.exists(x) && !(snoops[snoop_of_line[x]].have_rsp) && waited < limit) begin
      link_cycles(1);
      waited++;
    end
  endtask

  task automatic wait_held_grant(line_t x);
    bit seen;
    for (int i = 0; i < 3000; i++) begin
      seen = 0;
      foreach (held_grants[k])
        if (hdr_line(held_grants[k].m.hdr) == x) seen = 1;
      if (seen) return;
      link_cycles(1);
    end
    fail($sformatf("request for line %h never reached the host", x));
  endtask

  task automatic expect_forward(line_t x, logic [7:0] op);
    snoop_and_wait(x, op);
    if (!last_answer.exists(x) || last_answer[x] != ANS_FWD)
      fail($sformatf("snoop of line %h, which the model owns, was not forwarded", x));
  endtask

  // a snoop waits at the filter behind misses whose answers have no ltx snoop credit, while the
  // model's read of its line passes and is granted at once. The grant waits for emulator response
  // credits, so the snoop reaches the model first and is answered RSP_I. The line must stay in the
  // filter, so the next snoop is forwarded. The second round reads with RD_OWN and writes the line.
  task automatic grant_after_snoop();
    line_t x;
    int txn;
    for (int round = 0; round < 2; round++) begin
      x = fresh_line(160 + round);
      host_hold_grants = 1;
      exhaust_ltx(CR_SNP);
      for (int k = 0; k < 10; k++) host_new_snoop(misses[(12 * round + k) % misses.size()], SNP_DATA);
      host_new_snoop(x, SNP_INV);
      for (int i = 0; i < 300 && !snoop_sent(snoop_of_line[x]); i++) link_cycles(1);
      etx_withhold[CR_RSP] = 1;
      for (int i = 0; i < model_places[CR_RSP] + 2; i++)
        host_tx.push(make_msg(CR_RSP, HOST_NOTE, 12'(i), {$urandom, $urandom}, 0, random_attr(), '0));
      model_request(x, round ? RD_OWN : RD_SHARED);
      txn = mpend_line[x];
      for (int i = 0; i < 400 && !rd_seen(x); i++) link_cycles(1);
      if (!grant_now(x)) fail($sformatf("grant after a snoop: the read of line %h never reached the host", x));
      for (int i = 0; i < 400 && !go_seq.exists(txn); i++) link_cycles(1);
      if (!go_seq.exists(txn)) fail("grant after a snoop: the grant never reached lrx");
      ltx_withhold[CR_SNP] = 0;
      for (int i = 0; i < 600 && snoop_of_line.exists(x); i++) link_cycles(1);
      link_cycles(40);
      etx_withhold[CR_RSP] = 0;
      wait_answered(x, "grant after a snoop");
      for (int i = 0; i < 400 && mpend.exists(txn); i++) link_cycles(1);
      if (!mcache.exists(x)) fail($sformatf("grant after a snoop: the model never took the grant of line %h", x));
      else if (round) model_modify(x);
      link_cycles(40);
      snoop_and_wait(x, SNP_INV);
      if (!answer_was(x, ANS_FWD, round))
        fail($sformatf("grant after a snoop: the snoop of line %h, which the model holds since its grant, was %s, expected to be forwarded",
                       x, last_answer_text(x)));
      host_hold_grants = 0;
      release_grants();
      wait_quiet(3000, "grant after a snoop");
      pinned.delete(x);
    end
  endtask

  // the model's answer with data to a forwarded snoop waits for an ltx snoop credit, and the model
  // then writes the line back, reads it again or is back-invalidated on it. What follows must leave
  // on ltx after the answer, so the host ends with the newer data and a grant carries the answer's
  // data.
  task automatic answer_before_request();
    line_t x;
    line_t y;
    line_t r[5];
    int bi0;

    // eviction behind an RSP_O with data
    x = fresh_line(162);
    model_take(x, RD_OWN, 1);
    exhaust_ltx(CR_SNP);
    answer_then_evict = x;
    host_new_snoop(x, SNP_CUR);
    link_cycles(300);
    ltx_withhold[CR_SNP] = 0;
    wait_quiet(3000, "eviction behind an answer");
    if (host_ver[x] != latest[x])
      fail($sformatf("eviction behind an answer: the host holds version %0d of line %h, the model wrote %0d", host_ver[x],
                     x, latest[x]));
    pinned.delete(x);

    // RD_OWN behind an RSP_S with data, granted as soon as it arrives
    y = fresh_line(163);
    model_take(y, RD_OWN, 1);
    exhaust_ltx(CR_SNP);
    host_hold_grants = 1;
    answer_then_request = y;
    host_new_snoop(y, SNP_DATA);
    for (int i = 0; i < 300 && !rd_seen(y); i++) link_cycles(1);
    void'(grant_now(y));
    ltx_withhold[CR_SNP] = 0;
    for (int i = 0; i < 600 && !rd_seen(y) && mpend_line.exists(y); i++) link_cycles(1);
    void'(grant_now(y));
    host_hold_grants = 0;
    wait_quiet(3000, "read behind an answer");
    if (line_held(y) != 2) fail($sformatf("read behind an answer: the model does not own line %h", y));
    pinned.delete(y);

    // back-invalidation of the only untracked line of a full set behind its RSP_O with data
    for (int i = 0; i < 5; i++) r[i] = fresh_line(164);
    model_take(r[0], RD_OWN, 1);
    host_hold_grants = 1;
    for (int i = 1; i < 4; i++) model_request(r[i], RD_SHARED);
    for (int i = 1; i < 4; i++) wait_held_grant(r[i]);
    exhaust_ltx(CR_SNP);
    host_new_snoop(r[0], SNP_CUR);
    wait_fwd_answered(r[0], 400);
    link_cycles(40);
    model_modify(r[0]);
    bi0 = back_invals;
    model_request(r[4], RD_SHARED);
    wait_back_inval(bi0, "back-invalidation behind an answer");
    link_cycles(300);
    ltx_withhold[CR_SNP] = 0;
    host_hold_grants = 0;
    release_grants();
    wait_quiet(4000, "back-invalidation behind an answer");
    if (host_ver[r[0]] != latest[r[0]])
      fail($sformatf("back-invalidation behind an answer: the host holds version %0d of line %h, the model wrote %0d",
                     host_ver[r[0]], r[0], latest[r[0]]));
    foreach (r[i]) pinned.delete(r[i]);
  endtask

  // Sixteen reads fill the request tracker while the host holds their grants, and a seventeenth
  // waits at the filter until a grant frees an entry. Every entry must free again, so that the
  // next round fills all sixteen. The waiting read's txn differs from the tracked reads' in every
  // upper bit, with the two patterns swapped in the second round, so that an entry which loses a
  // bit of its txn or line keeps its place and the next round finds only fifteen.
  task automatic tracker_full();
    line_t reads[16];
    line_t waiting;
    int set_index;
    int seen;
    string what;
    what = "request tracker full";
    set_index = 56;
    wait_quiet(3000, what);
    for (int round = 0; round < 3; round++) begin
      host_hold_grants = 1;
      model_txn = round == 1 ? 'ha9f : 'h54f;
      foreach (reads[k]) begin
        do set_index++;
        while ((set_index - 3) % 21 == 0);
        reads[k] = fresh_line(set_index);
        model_request(reads[k], RD_SHARED);
      end
      seen = 0;
      for (int i = 0; i < 3000 && seen < 16; i++) begin
        link_cycles(1);
        seen = 0;
        foreach (reads[k]) seen += rd_seen(reads[k]);
      end
      if (seen < 16)
        fail($sformatf("%s, round %0d: %0d of 16 reads reached the host with no other read in the tracker", what, round,
                       seen));
      if (round < 2) begin
        model_txn = round == 1 ? 'h55e : 'haae;
        do set_index++;
        while ((set_index - 3) % 21 == 0);
        waiting = fresh_line(set_index);
        model_request(waiting, RD_SHARED);
        link_cycles(300);
        if (rd_seen(waiting)) fail($sformatf("%s, round %0d: a seventeenth read left while sixteen were tracked", what, round));
      end
      host_hold_grants = 0;
      release_grants();
      wait_quiet(4000, what);
      foreach (reads[k]) pinned.delete(reads[k]);
      if (round < 2) pinned.delete(waiting);
    end
  endtask

  task automatic run_order();
    line_t x;
    line_t other[4];
    line_t full[12];
    line_t y[4];
    line_t z;
    line_t w1;
    line_t w2;
    line_t v;
    line_t w[10];
    line_t r[5];
    int txn;
    int bi0;
    wait_recovery_over();

    // R1: the model's request follows its own answer, which waits for ltx snoop credits
    x = special_line(254, 1);
    model_take(x, RD_OWN, 1);
    for (int i = 0; i < 4; i++) begin
      y[i] = special_line(230 + i, 2);
      model_take(y[i], RD_OWN, i % 2);
    end
    exhaust_ltx(CR_SNP);
    foreach (y[i]) host_new_snoop(y[i], SNP_INV);
    answer_then_request = x;
    host_new_snoop(x, SNP_INV);
    link_cycles(300);
    ltx_withhold[CR_SNP] = 0;
    wait_quiet(3000, "R1");
    if (line_held(x) != 2) fail("R1: the model did not get its line back");
    expect_forward(x, SNP_DATA);

    // the egress snoop queue full: the model holds its answers to twelve forwarded snoops while
    // misses fill the answer output behind withheld ltx snoop credits, then its answers fill the
    // queue and wait there while host reads keep erx busy with line data. Every answer must reach
    // the host unchanged. Each round begins with a single answer, so that a round moves the
    // queue's starting place by thirteen, and the eight rounds fill it from each of its places.
    // The model writes every line again before each round, so that every queued answer carries
    // its line.
    for (int i = 0; i < 12; i++) begin
      full[i] = special_line(180 + i % 8, 3 + i / 8);
      model_take(full[i], RD_OWN, i % 3 == 0);
    end
    for (int round = 0; round < 8; round++) begin
      expect_forward(full[round], SNP_CUR);
      model_hold_answers = 1;
      foreach (full[i]) model_modify(full[i]);
      foreach (full[i]) host_new_snoop(full[i], SNP_CUR);
      foreach (full[i]) wait_forwarded(full[i], "full egress snoop queue");
      ltx_withhold[CR_SNP] = 1;
      for (int k = 0; k < 28; k++) host_new_snoop(misses[(round * 5 + k) % misses.size()], SNP_DATA);
      link_cycles(200);
      if (host_tx.size(CR_SNP) == 0)
        fail("full egress snoop queue: the adapter took every miss, so its answer output never filled");
      model_hold_answers = 0;
      for (int i = 0; i < 12; i++) begin
        host_new_request(0);
        link_cycles(15);
      end
      link_cycles(100);
      ltx_withhold[CR_SNP] = 0;
      wait_quiet(3000, "full egress snoop queue");
      foreach (full[i])
        if (!answer_was(full[i], ANS_FWD, 1))
          fail($sformatf("full egress snoop queue: snoop of owned line %h was %s, expected the model's answer with data",
                         full[i], last_answer_text(full[i])));
    end
    foreach (full[i]) pinned.delete(full[i]);

    // the model's own request-channel messages of other opcodes pass through unchanged, with their
    // lines, in their places among its requests
    for (int k = 0; k < 4; k++) begin
      other[k] = special_line(176 + k, 1);
      model_request(other[k], k % 2 ? RD_OWN : RD_SHARED);
      model_tx.push(make_msg(CR_REQ, 8'h07 + 8'(k), 12'(next_model_txn()), line_addr(other[k]), k < 2, random_attr(),
                             random_line()));
    end
    wait_quiet(3000, "other request opcodes");
    foreach (other[k]) pinned.delete(other[k]);

    // R4: a snoop behind a grant whose emulator response credits are withheld
    z = special_line(254, 7);
    host_hold_grants = 1;
    model_request(z, RD_OWN);
    wait_held_grant(z);
    txn = mpend_line[z];
    etx_withhold[CR_RSP] = 1;
    for (int i = 0; i < model_places[CR_RSP] + 2; i++)
      host_tx.push(make_msg(CR_RSP, HOST_NOTE, 12'(i), {$urandom, $urandom}, 0, random_attr(), '0));
    link_cycles(200);
    host_hold_grants = 0;
    release_grants();
    for (int i = 0; i < 3000 && !go_seq.exists(txn); i++) link_cycles(1);
    host_new_snoop(z, SNP_DATA);
    link_cycles(300);
    etx_withhold[CR_RSP] = 0;
    wait_quiet(3000, "R4");

    // a crossing snoop while RD_OWN is outstanding, from I and from S
    w1 = special_line(254, 8);
    w2 = special_line(254, 9);
    host_hold_grants = 1;
    model_request(w1, RD_OWN);
    wait_held_grant(w1);
    snoop_and_wait(w1, SNP_INV);
    host_hold_grants = 0;
    release_grants();
    wait_quiet(3000, "crossing from I");
    expect_forward(w1, SNP_DATA);
    model_take(w2, RD_SHARED, 0);
    host_hold_grants = 1;
    model_request(w2, RD_OWN);
    wait_held_grant(w2);
    snoop_and_wait(w2, SNP_INV);
    host_hold_grants = 0;
    release_grants();
    wait_quiet(3000, "crossing from S");
    expect_forward(w2, SNP_CUR);
    expect_forward(w2, SNP_INV);

    // R1, eviction form: the model answers RSP_O with data, writes the line again and evicts it
    // while its answer is still held on its side; the eviction must wait for that answer
    v = special_line(254, 10);
    model_take(v, RD_OWN, 1);
    model_tx.hold[CR_SNP] = 1;
    answer_then_evict = v;
    host_new_snoop(v, SNP_CUR);
    wait_on_erx(v, "R1 eviction");
    link_cycles(300);
    if (!snoop_of_line.exists(v)) fail("R1 eviction: the snoop was answered while the model held its answer");
    model_tx.hold[CR_SNP] = 0;
    wait_quiet(3000, "R1 eviction");
    snoop_and_wait(v, SNP_DATA);
    if (!answer_was(v, ANS_MISS, 0)) fail("R1 eviction: the line is not invalid after its write-back");

    // case 3 at several offsets: the snoop meets the model's RD_OWN around the filter
    host_hold_grants = 1;
    for (int k = 0; k < 10; k++) begin
      w[k] = special_line(200 + k, 1);
      model_request(w[k], RD_OWN);
      wait_on_erx(w[k], "crossing sweep");
      link_cycles(k);
      host_new_snoop(w[k], SNP_INV);
      wait_held_grant(w[k]);
    end
    host_hold_grants = 0;
    release_grants();
    wait_quiet(4000, "crossing sweep");
    foreach (w[k]) expect_forward(w[k], SNP_DATA);

    // R4, back-invalidation form: the grant of the only line that can be the victim waits for
    // emulator response credits, and its BI_INV must not reach the model ahead of it
    for (int i = 0; i < 5; i++) r[i] = special_line(253, 20 + i);
    host_hold_grants = 1;
    for (int i = 0; i < 4; i++) model_request(r[i], RD_SHARED);
    for (int i = 0; i < 4; i++) wait_held_grant(r[i]);
    etx_withhold[CR_RSP] = 1;
    for (int i = 0; i < model_places[CR_RSP] + 2; i++)
      host_tx.push(make_msg(CR_RSP, HOST_NOTE, 12'(i), {$urandom, $urandom}, 0, random_attr(), '0));
    link_cycles(200);
    txn = mpend_line[r[3]];
    release_grant(r[3]);
    for (int i = 0; i < 3000 && !go_seq.exists(txn); i++) link_cycles(1);
    bi0 = back_invals;
    model_request(r[4], RD_OWN);
    link_cycles(300);
    etx_withhold[CR_RSP] = 0;
    wait_back_inval(bi0, "R4 back-invalidation");
    host_hold_grants = 0;
    release_grants();
    wait_quiet(4000, "R4 back-invalidation");
    if (!mcache.exists(r[4])) fail("R4 back-invalidation: the held request was never granted");

    grant_after_snoop();
    answer_before_request();
    tracker_full();

    foreach (y[i]) pinned.delete(y[i]);
    foreach (w[i]) pinned.delete(w[i]);
    foreach (r[i]) pinned.delete(r[i]);
    pinned.delete(x);
    pinned.delete(z);
    pinned.delete(w1);
    pinned.delete(w2);
    pinned.delete(v);
    host_gen = 1;
    model_gen = 1;
    link_cycles(4000);
  endtask

  // The model takes the grant of its RD_OWN, writes the line and sends DIRTY_EVICT before it
  // answers a snoop that the filter forwarded while the read was tracked, so the snoop's way stays
  // O. The answer is RSP_I with the line's data, and the host writes the line as soon as it has that
  // answer. The DIRTY_EVICT carries the same data and must leave as CLEAN_EVICT. Round 0 snoops
  // right behind the grant, round 1 ahead of it with the model taking its snoops late. In round 2 a
  // link reset follows the grant, the DIRTY_EVICT is the FLUSH's write-back, and the snoop comes
  // right after the reset, while the kept read's line is not yet placed.
  task automatic writeback_behind_kept_answer();
    line_t x;
    int txn;
    string what;
    for (int round = 0; round < 3; round++) begin
      what = $sformatf("write-back behind an answer of a kept way, round %0d", round);
      wait_quiet(3000, what);
      x = fresh_line(116 + round);
      evict_op.delete(x);
      host_hold_grants = 1;
      model_request(x, RD_OWN);
      txn = mpend_line[x];
      wait_held_grant(x);
      host_hold_grants = 0;
      if (round == 0) begin
        model_hold_answers = 1;
        host_tx.hold[CR_SNP] = 1;
        host_new_snoop(x, SNP_INV);
        release_grant(x);
        for (int i = 0; i < 400 && !go_seq.exists(txn); i++) link_cycles(1);
        host_tx.hold[CR_SNP] = 0;
      end else if (round == 1) begin
        model_defer_snoops = 1;
        host_new_snoop(x, SNP_INV);
        for (int i = 0; i < 400 && !snoop_sent(snoop_of_line[x]); i++) link_cycles(1);
        release_grant(x);
      end else begin
        release_grant(x);
        for (int i = 0; i < 400 && !(go_seq.exists(txn) && !lrx_open); i++) link_cycles(1);
        model_paused = 1;
        pulse_link_reset(30);
        host_new_snoop(x, SNP_INV);
        for (int i = 0; i < 400 && minbox.size() == 0; i++) link_cycles(1);
        if (minbox.size() > 0 && hdr_op(minbox[0].m.hdr) == GO_O) void'(model_step());
      end
      for (int i = 0; i < 1000 && mpend.exists(txn); i++) link_cycles(1);
      if (!mcache.exists(x)) begin
        fail($sformatf("%s: the model did not take the grant of line %h first", what, x));
        model_paused = 0;
      end else begin
        model_modify(x);
      end

      // the write-back reaches erx ahead of the answer
      if (round < 2) begin
        wait_forwarded(x, what);
        model_request(x, DIRTY_EVICT);
        wait_on_erx(x, what);
        link_cycles(20);
      end
      write_after_answer[x] = 1;
      flush_pause = 100;
      model_hold_answers = 0;
      model_defer_snoops = 0;
      model_paused = 0;
      wait_answered(x, what);
      flush_pause = 0;
      if (round == 2) wait_recovery_over();
      wait_quiet(3000, what);
      if (!answer_was(x, ANS_FWD, 1))
        fail($sformatf("%s: the snoop of line %h was %s, expected the model's RSP_I with the line's data", what, x,
                       last_answer_text(x)));
      if (!evict_op.exists(x))
        fail($sformatf("%s: the write-back of line %h never left on ltx", what, x));
      else if (evict_op[x] != CLEAN_EVICT || evict_data[x])
        fail($sformatf("%s: the DIRTY_EVICT of line %h left as %02h%s, expected CLEAN_EVICT, because the model's RSP_I with the same data passed the filter after erx took it (interface specification, Host snoops)",
                       what, x, evict_op[x], with_data(evict_data[x])));
      // the loss is reported once, and later traffic of the line starts again from what the host holds
      if (host_ver[x] != latest[x]) begin
        fail($sformatf("%s: the host holds version %0d of line %h after its own write of version %0d", what, host_ver[x],
                       x, latest[x]));
        loss_ok[x] = 1;
      end
      write_after_answer.delete(x);
      pinned.delete(x);
    end
  endtask

  task automatic run_writeback();
    line_t x;
    line_t r2[5];
    line_t a[5];
    line_t b[5];
    line_t c[5];
    line_t d;
    line_t e[5];
    line_t f[5];
    line_t g[5];
    line_t u[4];
    line_t h[5];
    line_t z;
    line_t victim;
    line_t started;
    line_t later;
    int bi0;
    int filled;
    wait_recovery_over();

    // R2: eviction while ltx request credits are exhausted
    x = special_line(240, 1);
    model_take(x, RD_OWN, 1);
    host_hold_grants = 1;
    exhaust_ltx(CR_REQ);
    model_request(x, DIRTY_EVICT);
    link_cycles(100);
    wb_latency_limit = 40;
    snoop_and_wait(x, SNP_INV, 200);
    if (!last_answer.exists(x) || last_answer[x] != ANS_WB)
      fail("R2: snoop of a line with its write-back waiting for credits was not answered from the write-back");
    wb_latency_limit = 0;
    ltx_withhold[CR_REQ] = 0;
    host_hold_grants = 0;
    release_grants();
    wait_quiet(3000, "R2");

    // R2 at every place of the request output: rounds of five evictions wait there for credits,
    // and each snoop takes the data of its line's write-back
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 5; k++) begin
        r2[k] = special_line(190 + k, 1 + round);
        model_take(r2[k], RD_OWN, 1);
      end
      host_hold_grants = 1;
      exhaust_ltx(CR_REQ);
      foreach (r2[k]) model_request(r2[k], DIRTY_EVICT);
      link_cycles(100);
      wb_latency_limit = 40;
      foreach (r2[k]) begin
        snoop_and_wait(r2[k], k % 2 ? SNP_DATA : SNP_INV, 200);
        if (!answer_was(r2[k], ANS_WB, 1))
          fail($sformatf("R2, place %0d: snoop of line %h with its write-back waiting for credits was %s, expected RSP_I with the write-back's data",
                         k, r2[k], last_answer_text(r2[k])));
      end
      wb_latency_limit = 0;
      ltx_withhold[CR_REQ] = 0;
      host_hold_grants = 0;
      release_grants();
      wait_quiet(3000, "R2 at every place");
      foreach (r2[k]) pinned.delete(r2[k]);
    end

    // R3: a full set, a slow back-invalidation, and snoops of both lines meanwhile
    for (int i = 0; i < 5; i++) a[i] = special_line(241, i);
    for (int i = 0; i < 4; i++) model_take(a[i], RD_OWN, 1);
    model_bi_delay = 400;
    watch_line = a[4];
    watch_rd_at = 0;
    watch_bi_ack_at = 0;
    bi0 = back_invals;
    model_request(a[4], RD_OWN);
    for (int i = 0; i < 2000 && back_invals == bi0; i++) link_cycles(1);
    if (back_invals == bi0) fail("R3: no back-invalidation for a request into a full set");
    snoop_and_wait(a[4], SNP_DATA, 300);
    if (watch_rd_at != 0) fail("R3: the request left before its back-invalidation completed");
    victim = a[0];
    for (int i = 0; i < 4; i++)
      if (!mcache.exists(a[i])) victim = a[i];
    foreach (bi_wait[i]) victim = hdr_line(bi_wait[i].m.hdr);
    snoop_and_wait(victim, SNP_DATA, 3000);
    wait_quiet(4000, "R3");
    model_bi_delay = 0;
    if (watch_rd_at == 0 || watch_rd_at < watch_bi_ack_at)
      fail("R3: the request did not follow the back-invalidation's acknowledgement");
    expect_forward(a[4], SNP_DATA);
    watch_line = '1;

    // every way tracked: the request waits and no tracked line is invalidated
    for (int i = 0; i < 5; i++) b[i] = special_line(242, i);
    host_hold_grants = 1;
    bi0 = back_invals;
    for (int i = 0; i < 4; i++) model_request(b[i], RD_SHARED);
    for (int i = 0; i < 4; i++) wait_held_grant(b[i]);
    watch_line = b[4];
    watch_rd_at = 0;
    model_request(b[4], RD_OWN);
    link_cycles(400);
    if (back_invals != bi0) fail("back-invalidation while every way of the set is tracked");
    if (watch_rd_at != 0) fail("request left while every way of its set was tracked");
    host_hold_grants = 0;
    release_grants();
    wait_quiet(4000, "tracked set");
    watch_line = '1;

    // New 1: the snoop overtakes the model's DIRTY_EVICT, which waits behind a held request; the
    // model answers RSP_I with the data, and the eviction, which then finds its line I, leaves as
    // CLEAN_EVICT
    for (int i = 0; i < 5; i++) c[i] = special_line(100, i);
    for (int i = 0; i < 4; i++) model_take(c[i], RD_OWN, 0);
    d = special_line(101, 1);
    model_take(d, RD_OWN, 1);
    model_hold_answers = 1;
    bi0 = back_invals;
    model_request(c[4], RD_SHARED);
    wait_back_inval(bi0, "New 1");
    model_request(d, DIRTY_EVICT);
    wait_on_erx(d, "New 1");
    host_new_snoop(d, SNP_DATA);
    wait_forwarded(d, "New 1");
    model_hold_answers = 0;
    wait_answered(d, "New 1");
    if (!answer_was(d, ANS_FWD, 1)) fail("New 1: the model's answer did not reach the host with the line's data");
    wait_quiet(4000, "New 1");
    if (host_ver[d] != latest[d])
      fail($sformatf("New 1: the host holds version %0d of the evicted line, the model wrote %0d", host_ver[d], latest[d]));

    // New 1, BI_INV form: the model evicts the only line that can be the victim right behind the
    // read that needs it; its BI_ACK carries the data, and the eviction leaves as CLEAN_EVICT
    for (int i = 0; i < 5; i++) h[i] = special_line(114, i);
    model_take(h[0], RD_OWN, 1);
    host_hold_grants = 1;
    for (int i = 1; i < 4; i++) model_request(h[i], RD_SHARED);
    for (int i = 1; i < 4; i++) wait_held_grant(h[i]);
    bi0 = back_invals;
    model_request(h[4], RD_OWN);
    model_request(h[0], DIRTY_EVICT);
    wait_back_inval(bi0, "New 1, BI_INV form");
    if (!bi_open.exists(h[0])) fail("New 1, BI_INV form: the only untracked line of the set was not the victim");
    host_hold_grants = 0;
    release_grants();
    wait_quiet(4000, "New 1, BI_INV form");
    if (host_ver[h[0]] != latest[h[0]])
      fail($sformatf("New 1, BI_INV form: the host holds version %0d of the evicted line, the model wrote %0d",
                     host_ver[h[0]], latest[h[0]]));

    // case 2 with the write-back started: the host stalls ltx right after the DIRTY_EVICT's header
    // and snoops the line, which must then be answered RSP_I without data after the last data slot
    for (int k = 0; k < 4; k++) begin
      u[k] = special_line(102 + k, 1);
      model_take(u[k], RD_OWN, 1);
      stall_wb_snoop = k % 2 ? SNP_DATA : SNP_INV;
      stall_wb_line = u[k];
      model_request(u[k], DIRTY_EVICT);
      for (int i = 0; i < 3000 && stall_wb_line == u[k]; i++) link_cycles(1);
      wait_answered(u[k], "case 2, started");
      if (!answer_was(u[k], ANS_MISS, 0))
        fail("case 2, started: a snoop that arrived after the write-back's header was not answered RSP_I without data");
    end
    stall_wb_line = '1;
    wait_quiet(3000, "case 2, started");

    // case 2 with the answer held behind two misses for want of ltx snoop credits: the write-back
    // leaves while the answer waits, seven headers without data follow it through the request
    // output, and the write-back of another line then takes its place there and waits for a
    // request credit. The answer must not take that write-back's data.
    started = special_line(106, 1);
    later = special_line(107, 1);
    model_take(started, RD_OWN, 1);
    model_take(later, RD_OWN, 1);
    for (int i = 0; i < 500 && ltx_pool.count[CR_REQ] < host_places[CR_REQ]; i++) link_cycles(1);
    ltx_req_allowance = 0;
    for (int k = 0; k < host_places[CR_REQ]; k++)
      model_tx.push(make_msg(CR_REQ, 8'h07, 12'(next_model_txn()), line_addr(misses[k]), 0, random_attr(), '0));
    for (int i = 0; i < 500 && ltx_pool.count[CR_REQ] > 0; i++) link_cycles(1);
    exhaust_ltx(CR_SNP);
    host_new_snoop(misses[30], SNP_DATA);
    host_new_snoop(misses[31], SNP_DATA);
    model_request(started, DIRTY_EVICT);
    wait_on_erx(started, "case 2, place reused");
    link_cycles(40);
    host_new_snoop(started, SNP_INV);
    link_cycles(60);
    ltx_req_allowance = host_places[CR_REQ];
    for (int k = 0; k < host_places[CR_REQ] - 1; k++)
      model_tx.push(make_msg(CR_REQ, 8'h07, 12'(next_model_txn()), line_addr(misses[8 + k]), 0, random_attr(), '0));
    model_request(later, DIRTY_EVICT);
    wait_on_erx(later, "case 2, place reused");
    link_cycles(60);
    if (ltx_pool.count[CR_REQ] != 0)
      fail($sformatf("case 2, place reused: the adapter keeps %0d ltx request credits unused while a write-back waits",
                     ltx_pool.count[CR_REQ]));
    if (!snoop_of_line.exists(started))
      fail("case 2, place reused: the answer left without an ltx snoop credit");
    ltx_withhold[CR_SNP] = 0;
    wait_answered(started, "case 2, place reused");
    ltx_req_allowance = -1;
    wait_quiet(3000, "case 2, place reused");
    if (!evict_op.exists(later) || evict_op[later] != DIRTY_EVICT || !evict_data[later])
      fail($sformatf("case 2, place reused: the write-back of line %h did not leave as DIRTY_EVICT with its data", later));
    if (host_ver[started] != latest[started] || host_ver[later] != latest[later])
      fail($sformatf("case 2, place reused: the host holds versions %0d and %0d of lines %h and %h, the model wrote %0d and %0d",
                     host_ver[started], host_ver[later], started, later, latest[started], latest[later]));

    // New 3: a snoop of the victim while its BI_INV waits in the model is forwarded behind it, and
    // the model's RSP_I takes the data of the back-invalidation's write-back, which has no credit
    for (int i = 0; i < 5; i++) e[i] = special_line(110, i);
    for (int i = 0; i < 4; i++) model_take(e[i], RD_OWN, 1);
    host_hold_grants = 1;
    exhaust_ltx(CR_REQ);
    model_hold_answers = 1;
    bi0 = back_invals;
    model_request(e[4], RD_SHARED);
    wait_back_inval(bi0, "New 3");
    victim = bi_victim(110);
    host_new_snoop(victim, SNP_INV);
    wait_forwarded(victim, "New 3");
    model_hold_answers = 0;
    wait_answered(victim, "New 3");
    if (ltx_pool.count[CR_REQ] == 0 && !answer_was(victim, ANS_FWD, 1))
      fail("New 3: the answer to the victim's snoop did not take the data of the back-invalidation's write-back");
    ltx_withhold[CR_REQ] = 0;
    host_hold_grants = 0;
    release_grants();
    wait_quiet(4000, "New 3");

    // New 2: the answer to a snoop forwarded before its line became the victim leaves the way in
    // L, so a second snoop before the BI_ACK is forwarded too, and the held request waits
    for (int i = 0; i < 5; i++) f[i] = special_line(111, i);
    model_take(f[0], RD_OWN, 1);
    host_hold_grants = 1;
    for (int i = 1; i < 4; i++) model_request(f[i], RD_SHARED);
    for (int i = 1; i < 4; i++) wait_held_grant(f[i]);
    model_hold_answers = 1;
    host_new_snoop(f[0], SNP_INV);
    wait_forwarded(f[0], "New 2");
    bi0 = back_invals;
    watch_line = f[4];
    watch_rd_at = 0;
    watch_bi_ack_at = 0;
    model_request(f[4], RD_OWN);
    wait_back_inval(bi0, "New 2");
    if (!bi_open.exists(f[0])) fail("New 2: the only untracked line of the set was not the victim");
    model_bi_delay = 300;
    model_hold_answers = 0;
    wait_answered(f[0], "New 2");
    host_new_snoop(f[0], SNP_DATA);
    wait_answered(f[0], "New 2");
    if (!answer_was(f[0], ANS_FWD, 0)) fail("New 2: a snoop of the victim before its BI_ACK was not forwarded");
    host_hold_grants = 0;
    release_grants();
    wait_quiet(4000, "New 2");
    model_bi_delay = 0;
    if (watch_rd_at == 0 || watch_rd_at < watch_bi_ack_at)
      fail("New 2: the held request did not follow the back-invalidation's acknowledgement");
    watch_line = '1;

    // New 4: with no ltx request credit and reads filling the request output, the BI_ACK and the
    // answer to a forwarded snoop behind it still pass
    for (int i = 0; i < 5; i++) g[i] = special_line(112, i);
    for (int i = 0; i < 4; i++) model_take(g[i], RD_OWN, 1);
    z = special_line(113, 1);
    model_take(z, RD_OWN, 1);
    host_hold_grants = 1;
    exhaust_ltx(CR_REQ);
    fill_request_output(4, filled);
    model_hold_answers = 1;
    bi0 = back_invals;
    model_request(g[4], RD_SHARED);
    for (int i = 0; i < 400 && back_invals == bi0; i++) link_cycles(1);
    if (back_invals == bi0) begin
      $display("New 4: the held request did not reach the filter behind %0d reads in the request output", filled);
      model_hold_answers = 0;
    end else begin
      $display("New 4: back-invalidation open with %0d reads in the request output and %0d ltx request credits",
               filled, ltx_pool.count[CR_REQ]);
      host_new_snoop(z, SNP_DATA);
      wait_forwarded(z, "New 4");
      model_hold_answers = 0;
      for (int i = 0; i < 400 && snoop_of_line.exists(z); i++) link_cycles(1);
      if (snoop_of_line.exists(z) && ltx_pool.count[CR_REQ] == 0)
        fail("New 4: the answer behind a BI_ACK waited while the adapter had no ltx request credit");
    end
    ltx_withhold[CR_REQ] = 0;
    host_hold_grants = 0;
    release_grants();
    wait_quiet(4000, "New 4");
    writeback_behind_kept_answer();

    foreach (a[i]) pinned.delete(a[i]);
    foreach (b[i]) pinned.delete(b[i]);
    foreach (c[i]) pinned.delete(c[i]);
    foreach (e[i]) pinned.delete(e[i]);
    foreach (f[i]) pinned.delete(f[i]);
    foreach (g[i]) pinned.delete(g[i]);
    foreach (u[i]) pinned.delete(u[i]);
    foreach (h[i]) pinned.delete(h[i]);
    pinned.delete(started);
    pinned.delete(later);
    pinned.delete(d);
    pinned.delete(z);
    pinned.delete(x);
    host_gen = 1;
    model_gen = 1;
    link_cycles(4000);
  endtask

  task automatic run_stalled_model();
    line_t held[$];
    wait_recovery_over();
    for (int i = 0; i < 12; i++) begin
      held.push_back(special_line(243 + i % 3, i));
      model_take(held[i], RD_OWN, i % 2);
    end
    for (int round = 0; round < 3; round++) begin
      model_stalled = 1;
      foreach (held[i]) host_new_snoop(held[i], round == 1 ? SNP_CUR : SNP_DATA);
      link_cycles(150);
      latency_check = 1;
      for (int k = 0; k < 6; k++) snoop_and_wait(misses[$urandom_range(misses.size() - 1)], random_snoop_op(), 100);
      latency_check = 0;
      model_stalled = 0;
      wait_quiet(3000, "stalled model");
    end
    foreach (held[i]) pinned.delete(held[i]);
    stall_permille = 2;
    stall_min = 100;
    stall_max = 600;
    host_gen = 1;
    model_gen = 1;
    link_cycles(5000);
  endtask

  // hosts that tie write-backs to their own snoops. The strict host returns no request credit
  // and sends no GO_WB while any of its snoops is open. The C2 host sends a line's GO_WB only
  // after its own snoop of that line has completed, and snoops c2_line when its write-back arrives.
  bit    host_strict = 0;
  bit    host_c2 = 0;
  line_t c2_line = '1;
  job_t  parked_go_wbs[$];

  function automatic int snoops_open();
    int n;
    n = 0;
    foreach (snoops[t])
      if (snoops[t].sent) n++;
    return n;
  endfunction

  function automatic bit go_wb_waits(line_t x);
    if (host_strict && snoops_open() > 0) return 1;
    return host_c2 && snoop_of_line.exists(x);
  endfunction

  // a GO_WB is parked a few cycles before it falls due, as host_grant_delay is at least one
  always @(posedge link_clk) begin
    if (!link_rst_n) begin
      parked_go_wbs.delete();
    end else if (host_strict || host_c2 || parked_go_wbs.size() > 0) begin
      ltx_withhold[CR_REQ] = host_strict && snoops_open() > 0;
      for (int i = 0; i < go_wbs.size(); ) begin
        if (host_c2 && hdr_line(go_wbs[i].m.hdr) == c2_line) begin
          host_new_snoop(c2_line, SNP_INV);
          $display("C2 host: write-back of line %h arrived at link cycle %0d, snoop of the line queued, GO_WB held",
                   c2_line, link_cycle);
          c2_line = '1;
        end
        if (go_wb_waits(hdr_line(go_wbs[i].m.hdr))) begin
          parked_go_wbs.push_back(go_wbs[i]);
          go_wbs.delete(i);
        end else begin
          i++;
        end
      end
      for (int i = 0; i < parked_go_wbs.size(); ) begin
        if (!go_wb_waits(hdr_line(parked_go_wbs[i].m.hdr))) begin
          go_wbs.push_back('{m: parked_go_wbs[i].m, due: link_cycle});
          parked_go_wbs.delete(i);
        end else begin
          i++;
        end
      end
    end
  end

  always @(posedge emu_clk)
    if (!emu_rst_n) deferred_snoops.delete();

  // every requested line at once, then modified
  task automatic model_take_all(line_t lines[$], string what);
    int waited;
    bit missing;
    foreach (lines[i]) model_request(lines[i], RD_OWN);
    waited = 0;
    do begin
      link_cycles(5);
      waited += 5;
      missing = 0;
      foreach (lines[i])
        if (!mcache.exists(lines[i]) || mpend_line.exists(lines[i])) missing = 1;
    end while (missing && waited < 4000);
    foreach (lines[i])
      if (!mcache.exists(lines[i])) fail($sformatf("%s: model never got line %h", what, lines[i]));
      else model_modify(lines[i]);
  endtask

  // what is left open when the wait ends, read from the ports and registers
  task automatic report_stall(string what);
    logic [31:0] status;
    logic [31:0] forwarded_count;
    csr_read(REG_STATUS, status);
    csr_read(REG_FORWARDED, forwarded_count);
    $display("%s: at link cycle %0d STATUS %08h (recovery %0d), SNOOP_FORWARDED %0d, FLUSH_ACK %s on erx",
             what, link_cycle, status, status[2], forwarded_count, flush_ack_at > 0 ? "accepted" : "not yet");
    foreach (snoops[t])
      if (snoops[t].sent)
        $display("%s: open snoop %s, sent at link cycle %0d, %s", what, msg_text(snoops[t].m), snoops[t].sent_cycle,
                 snoops[t].fwd ? "forwarded to the model" : "never reached etx");
    $display("%s: lrx credits held by the host (request, snoop, response, line) %0d %0d %0d %0d of %0d %0d %0d %0d",
             what, lrx_pool.count[0], lrx_pool.count[1], lrx_pool.count[2], lrx_pool.count[3],
             lrx_pool.places[0], lrx_pool.places[1], lrx_pool.places[2], lrx_pool.places[3]);
    $display("%s: ltx credits held by the adapter %0d %0d %0d %0d, owed by the host %0d %0d %0d %0d, GO_WBs held %0d",
             what, ltx_pool.count[0], ltx_pool.count[1], ltx_pool.count[2], ltx_pool.count[3],
             ltx_owed[0], ltx_owed[1], ltx_owed[2], ltx_owed[3], parked_go_wbs.size());
    $display("%s: erx request credits held by the model %0d of %0d, model requests waiting to be sent %0d, expected on ltx %0d",
             what, erx_pool.count[CR_REQ], erx_pool.places[CR_REQ], model_tx.req.size(), exp_ltx_req.size());
    foreach (exp_ltx_req[i])
      $display("%s: still expected on ltx: %s", what, msg_text(exp_ltx_req[i].m));
  endtask

  // the specified outcome: every host snoop answered, its lrx snoop credit back, and STATUS.recovery
  // low, each within a bound; the wait ends at the bound instead of the watchdog
  task automatic recovery_outcome(string what, int limit, output bit done);
    logic [31:0] status;
    int start;
    start = link_cycle;
    done = 0;
    while (link_cycle - start < limit) begin
      link_cycles(20);
      if (snoops.num() > 0 || lrx_pool.count[CR_SNP] != lrx_pool.places[CR_SNP]) continue;
      csr_read(REG_STATUS, status);
      if (!status[2]) begin
        done = 1;
        break;
      end
    end
    if (!done) csr_read(REG_STATUS, status);
    if (done) begin
      $display("%s: every snoop answered and recovery over %0d link cycles after the model took FLUSH", what,
               link_cycle - start);
      filter.recovery_over();
      recovery_touch();
      return;
    end
    report_stall(what);
    if (snoops.num() > 0) fail($sformatf("%s: %0d host snoops unanswered %0d link cycles after the model took FLUSH",
                                         what, snoops.num(), limit));
    if (lrx_pool.count[CR_SNP] != lrx_pool.places[CR_SNP])
      fail($sformatf("%s: %0d lrx snoop credits not returned", what, lrx_pool.places[CR_SNP] - lrx_pool.count[CR_SNP]));
    if (status[2]) fail($sformatf("%s: STATUS.recovery still set %0d link cycles after the model took FLUSH", what, limit));
  endtask

  task automatic credits_home(string what);
    wait_quiet(4000, what);
    link_cycles(100);
    check(lrx_pool.exact());
    check(ltx_pool.exact());
    check(erx_pool.exact());
    check(etx_pool.exact());
  endtask

  task automatic recovery_snoop_wait();
    line_t marked[$];
    line_t ways[$];
    line_t held_request;
    line_t victim;
    int count;
    bit done;
    int places;
    wait_recovery_over();

    // C2 host. Thirteen lines are marked in recovery, a back-invalidation's BI_ACK with data takes
    // the fourteenth mark, and the host snoops the victim when its write-back arrives, holding the
    // GO_WB until that snoop completes. The held request waits for the victim's way.
    for (int i = 0; i < 13; i++) marked.push_back(fresh_line(60 + i));
    model_take_all(marked, "C2 host");
    wait_quiet(3000, "C2 host");
    host_c2 = 1;
    model_defer_snoops = 1;

    // the host offers two request places from this link reset on, so that one write-back takes its
    // last request credit
    places = host_places[CR_REQ];
    next_host_req_places = 2;
    pulse_link_reset(30);
    for (int k = 0; k < 4; k++) ways.push_back(fresh_line(100));
    model_take_all(ways, "C2 host");
    foreach (marked[i]) host_new_snoop(marked[i], SNP_INV);
    foreach (marked[i]) wait_forwarded(marked[i], "C2 host");
    count = back_invals;
    held_request = fresh_line(100);
    model_request(held_request, RD_SHARED);
    wait_back_inval(count, "C2 host");
    victim = bi_victim(100);
    c2_line = victim;
    $display("C2 host: %0d snoops forwarded in recovery, RD_SHARED %h held for victim %h, model takes FLUSH at link cycle %0d",
             marked.size(), held_request, victim, link_cycle);
    model_defer_snoops = 0;
    recovery_outcome("C2 host", 2000, done);
    if (!done) pulse_link_reset(30);
    host_c2 = 0;
    c2_line = '1;
    wait_recovery_over();
    credits_home("C2 host");
    foreach (marked[i]) pinned.delete(marked[i]);
    foreach (ways[i]) pinned.delete(ways[i]);
    pinned.delete(held_request);

    // strict host with two request places. Sixteen flush write-backs meet snoops of their lines,
    // the model answers with the data, and the snoops beyond the table's room wait in the adapter.
    marked.delete();
    for (int i = 0; i < 16; i++) marked.push_back(fresh_line(120 + i % 8));
    model_take_all(marked, "strict host");
    wait_quiet(3000, "strict host");
    model_paused = 1;
    host_strict = 1;
    pulse_link_reset(30);
    foreach (marked[i]) host_new_snoop(marked[i], i % 2 ? SNP_DATA : SNP_INV);
    link_cycles(300);
    count = 0;
    foreach (marked[i])
      if (snoop_of_line.exists(marked[i]) && snoop_forwarded(snoop_of_line[marked[i]])) count++;
    $display("strict host: %0d of 16 snoops forwarded before the model takes FLUSH at link cycle %0d", count, link_cycle);
    flush_pause = 100;
    model_paused = 0;
    recovery_outcome("strict host", 2000, done);
    flush_pause = 0;
    if (!done) pulse_link_reset(30);
    host_strict = 0;
    ltx_withhold[CR_REQ] = 0;
    wait_recovery_over();
    credits_home("strict host");
    foreach (marked[i]) pinned.delete(marked[i]);

    // the host's own request places again
    next_host_req_places = places;
    pulse_link_reset(30);
    wait_recovery_over();
    credits_home("request places restored");
  endtask

  // a further snoop of a line whose earlier snoop may still be open
  function automatic void host_another_snoop(line_t x, logic [7:0] op);
    int txn;
    msg_t m;
    txn = next_snoop_txn();
    m = make_msg(CR_SNP, op, 12'(txn), line_addr(x), 0, random_attr(), '0);
    snoops[txn] = '{m: m, default: 0};
    answered.delete(txn);
    snoop_of_line[x] = txn;
    host_tx.push(m);
    trace(x, {"queued ", msg_text(m)});
  endfunction

  // A DIRTY_EVICT waits ahead of the filter while the model's answer carries its data to the host,
  // which then writes the line, and a link reset comes before the DIRTY_EVICT passes. It must pass
  // again as CLEAN_EVICT. In the first round it waits for the answer to a second snoop of its
  // line, which the model gives only after the reset. In the second it waits behind a read that
  // finds the request tracker full, and two link resets pass before the grants free an entry.
  task automatic writeback_waiting_at_reset();
    line_t x;
    line_t reads[16];
    line_t waiting;
    int first;
    int second;
    int seen;
    string what;
    what = "write-back ahead of the filter at a link reset";
    for (int round = 0; round < 2; round++) begin
      x = fresh_line(101 + round);
      model_take(x, RD_OWN, 1);
      wait_quiet(3000, what);
      evict_op.delete(x);
      if (round == 0) begin
        model_hold_answers = 1;
        host_new_snoop(x, SNP_INV);
        first = snoop_of_line[x];
        host_another_snoop(x, SNP_INV);
        second = snoop_of_line[x];
        for (int i = 0; i < 400 && !(snoop_forwarded(first) && snoop_forwarded(second)); i++) link_cycles(1);
        if (!snoop_forwarded(first) || !snoop_forwarded(second))
          fail($sformatf("%s: the two snoops of line %h were not both forwarded", what, x));
        model_request(x, DIRTY_EVICT);
        wait_on_erx(x, what);
        link_cycles(40);
        write_after_answer[x] = 1;
        model_steps(1, what);
        for (int i = 0; i < 400 && !answered.exists(first); i++) link_cycles(1);
      end else begin
        host_hold_grants = 1;
        foreach (reads[k]) begin
          reads[k] = fresh_line(196 + k);
          model_request(reads[k], RD_SHARED);
        end
        seen = 0;
        for (int i = 0; i < 3000 && seen < 16; i++) begin
          link_cycles(1);
          seen = 0;
          foreach (reads[k]) seen += rd_seen(reads[k]);
        end
        if (seen < 16) fail($sformatf("%s: %0d of 16 reads reached the host", what, seen));
        waiting = fresh_line(212);
        model_request(waiting, RD_SHARED);
        model_request(x, DIRTY_EVICT);
        wait_on_erx(x, what);
        link_cycles(40);
        write_after_answer[x] = 1;
        host_new_snoop(x, SNP_INV);
        first = snoop_of_line[x];
        wait_answered(x, what);
      end
      if (!answered.exists(first) || !answer_was(x, ANS_FWD, 1))
        fail($sformatf("%s: the model's answer did not carry the data of line %h to the host before the reset", what, x));
      if (evict_op.exists(x)) fail($sformatf("%s: the write-back of line %h left before the link reset", what, x));
      pulse_link_reset(10);
      if (round == 0) begin
        model_hold_answers = 0;
      end else begin
        link_cycles(400);
        if (evict_op.exists(x))
          fail($sformatf("%s: the write-back of line %h left while the read ahead of it waited for the tracker", what, x));
        pulse_link_reset(10);
        host_hold_grants = 0;
        release_grants();
      end
      wait_recovery_over();
      wait_quiet(4000, what);
      if (!evict_op.exists(x))
        fail($sformatf("%s: the write-back of line %h never left on ltx", what, x));
      else if (evict_op[x] != CLEAN_EVICT || evict_data[x])
        fail($sformatf("%s: the write-back of line %h, whose data the model's answer carried before the reset, left as %02h%s after it, expected CLEAN_EVICT",
                       what, x, evict_op[x], with_data(evict_data[x])));
      if (host_ver[x] != latest[x])
        fail($sformatf("%s: the host holds version %0d of line %h after its own write of version %0d", what, host_ver[x], x,
                       latest[x]));
      write_after_answer.delete(x);
      pinned.delete(x);
      if (round == 1) begin
        foreach (reads[k]) pinned.delete(reads[k]);
        pinned.delete(waiting);
      end
    end
  endtask

  // A grant that lrx took before a link reset waits for an etx response credit, and its read has
  // left the request tracker. FLUSH has no such wait. Either the grant reaches the model ahead of
  // FLUSH, which drops the line, or the model takes it after FLUSH and holds the line, which must
  // then still be tracked, so that a snoop of it after recovery is forwarded. The first round
  // reads with RD_OWN and writes the line, the second reads with RD_SHARED.
  task automatic grant_behind_flush();
    line_t x;
    int txn;
    bit flush_first;
    string what;
    what = "grant behind FLUSH";
    for (int round = 0; round < 2; round++) begin
      x = fresh_line(103 + round);
      host_hold_grants = 1;
      model_request(x, round ? RD_SHARED : RD_OWN);
      txn = mpend_line[x];
      wait_held_grant(x);
      etx_withhold[CR_RSP] = 1;
      for (int i = 0; i < 40 && etx_pool.count[CR_RSP] > 0; i++) begin
        host_tx.push(make_msg(CR_RSP, HOST_NOTE, 12'(i), {$urandom, $urandom}, 0, random_attr(), '0));
        link_cycles(10);
      end
      host_hold_grants = 0;
      release_grant(x);
      for (int i = 0; i < 400 && !go_seq.exists(txn); i++) link_cycles(1);
      if (!go_seq.exists(txn)) fail($sformatf("%s: lrx did not take the grant of line %h", what, x));
      link_cycles(100);
      pulse_link_reset(10);
      for (int i = 0; i < 300 && flush_expected; i++) link_cycles(1);
      flush_first = !flush_expected;
      etx_withhold[CR_RSP] = 0;
      for (int i = 0; i < 2000 && mpend.exists(txn); i++) link_cycles(1);
      if (mpend.exists(txn)) fail($sformatf("%s: the grant of line %h never reached the model", what, x));
      wait_recovery_over();
      if (mcache.exists(x)) begin
        $display("%s: the model took the grant of line %h after FLUSH (FLUSH reached etx while the grant waited: %0d)",
                 what, x, flush_first);
        if (round == 0) model_modify(x);
        link_cycles(40);
        snoop_and_wait(x, SNP_INV);
        if (!answer_was(x, ANS_FWD, round == 0))
          fail($sformatf("%s: the snoop of line %h, which the model holds since a %s that reached it after FLUSH, was %s, expected to be forwarded",
                         what, x, round ? "GO_S" : "GO_O", last_answer_text(x)));
      end else begin
        $display("%s: the grant of line %h reached the model ahead of FLUSH, which dropped the line", what, x);
      end
      wait_quiet(3000, what);
      pinned.delete(x);
    end
  endtask

  // snoops of one line every 10 to 20 link cycles, issued whatever is still open
  bit    snoop_storm = 0;
  line_t storm_line;
  int    storm_wait = 0;

  always @(posedge link_clk)
    if (link_rst_n && snoop_storm) begin
      if (storm_wait > 0) begin
        storm_wait--;
      end else begin
        host_another_snoop(storm_line, SNP_INV);
        storm_wait = 9 + $urandom_range(10);
      end
    end

  // A read that ltx took before a link reset waits for its grant, and from the end of the reset on
  // the host snoops its line every 10 to 20 link cycles, so that a forwarded snoop of the line is
  // nearly always open. The FLUSH_ACK, held until the table has been cleared, and a read of
  // another set behind it must pass meanwhile. Each snoop costs the filter three port operations
  // (the forward, and the lookup and row write of its response), which leaves at least seven
  // cycles in ten for the five of the FLUSH_ACK, the line's placement and the read. With the
  // crossing into the link domain, F0 to F3 and at most two flits in the packer, the read reaches
  // ltx, and STATUS.recovery reads low, within about 40 link cycles of erx taking them. Both are
  // held to 100, which leaves room for ltx_ready at 90%. Once the snoops stop, the read's line
  // must be in the table as S.
  task automatic placement_under_snoops();
    localparam int BOUND = 100;
    line_t x;
    line_t y;
    int txn;
    int acked;
    int taken;
    int y_wait;
    int recovery_wait;
    logic [31:0] status;
    string what;
    what = "placement under snoops";
    x = fresh_line(105);
    y = fresh_line(106);
    host_hold_grants = 1;
    model_request(x, RD_SHARED);
    txn = mpend_line[x];
    wait_held_grant(x);
    flush_ack_hold = 1;
    pulse_link_reset(10);
    storm_line = x;
    storm_wait = 20;
    snoop_storm = 1;
    link_cycles(400);

    flush_ack_hold = 0;
    model_flush_ack();
    model_request(y, RD_SHARED);
    for (int i = 0; i < 400 && flush_ack_at == 0; i++) link_cycles(1);
    acked = link_cycle;
    for (int i = 0; i < 400 && !request_on_erx(y); i++) link_cycles(1);
    taken = link_cycle;
    fork
      for (y_wait = 0; y_wait <= BOUND && !rd_seen(y); y_wait++) link_cycles(1);
      begin
        status = 32'h4;
        while (status[2] && link_cycle - acked <= BOUND) csr_read(REG_STATUS, status);
        recovery_wait = link_cycle - acked;
      end
    join
    if (!rd_seen(y))
      fail($sformatf("%s: the RD_SHARED of line %h did not reach ltx within %0d link cycles of erx while the host snooped line %h",
                     what, y, BOUND, x));
    else
      $display("%s: the RD_SHARED of line %h reached ltx %0d link cycles after erx took it", what, y, y_wait);
    if (status[2])
      fail($sformatf("%s: STATUS.recovery still set %0d link cycles after erx took the FLUSH_ACK while the host snooped line %h",
                     what, recovery_wait, x));
    else
      $display("%s: STATUS.recovery read low %0d link cycles after erx took the FLUSH_ACK", what, recovery_wait);
    snoop_storm = 0;

    for (int i = 0; i < 3000 && snoops_open() > 0; i++) link_cycles(1);
    wait_recovery_over();
    host_hold_grants = 0;
    release_grants();
    for (int i = 0; i < 2000 && mpend.exists(txn); i++) link_cycles(1);
    if (!mcache.exists(x)) fail($sformatf("%s: the model never took the grant of line %h", what, x));
    link_cycles(40);
    snoop_and_wait(x, SNP_DATA);
    if (!answer_was(x, ANS_SHARE, 0))
      fail($sformatf("%s: the snoop of line %h, which the model holds shared since its grant, was %s, expected RSP_S from the adapter",
                     what, x, last_answer_text(x)));
    wait_quiet(3000, what);
    pinned.delete(x);
    pinned.delete(y);
  endtask

  // Four RD_OWN of one set that ltx took whole before a link reset are granted, and 20 host snoops
  // of other sets are decided before the four lines are entered again after the table clear. In
  // the first round lrx takes the grants after the reset. In the second it takes them before the
  // reset, while misses whose answers have no ltx snoop credit keep snoops from ahead of the
  // grants undecided, so the reads are still tracked at the reset. The reset drops those snoops,
  // and no snoop is left that could hold the reads. Either way the reads must leave the tracker
  // once their lines are entered, so the model's read of a fifth line of the set, sent when the
  // host has gone quiet, back-invalidates one of the four and leaves on ltx.
  //
  // The bound runs from erx taking the read. Its BI_INV reaches etx about 20 link cycles later,
  // after the crossing, F0 to F3 and the ingress snoop queue. The model answers within 3 emulator
  // cycles, and the CLEAN_EVICT and the held read reach ltx about 20 cycles after erx takes the
  // BI_ACK, in one or two flits. That is about 45 cycles, and 100 leaves room for etx_ready and
  // ltx_ready at 90%.
  task automatic kept_reads_leave_tracker();
    localparam int BOUND = 100;
    line_t kept[4];
    line_t fifth;
    line_t victim;
    line_t other;
    int txn[4];
    int count;
    int taken;
    int waited;
    bit all_in;
    bit among;
    string what;
    what = "kept reads leave the tracker";
    stop_traffic();
    wait_quiet(3000, what);
    for (int round = 0; round < 2; round++) begin
      host_hold_grants = 1;
      foreach (kept[k]) begin
        kept[k] = fresh_line(round ? 'hd7 : 'hcf);
        model_request(kept[k], RD_OWN);
        txn[k] = mpend_line[kept[k]];
        wait_held_grant(kept[k]);
      end

      // grants before the reset, behind undecided snoops
      if (round == 1) begin
        exhaust_ltx(CR_SNP);
        for (int k = 0; k < 16; k++) host_new_snoop({30'($urandom), 8'('h40 + k)}, SNP_DATA);
        for (int i = 0; i < 400 && snoops_open() < 16; i++) link_cycles(1);
        if (snoops_open() < 16) fail($sformatf("%s: lrx took %0d of the 16 snoops ahead of the grants", what, snoops_open()));
        foreach (kept[k]) release_grant(kept[k]);
        all_in = 0;
        for (int i = 0; i < 400 && !all_in; i++) begin
          link_cycles(1);
          all_in = 1;
          foreach (txn[k]) all_in &= go_seq.exists(txn[k]);
        end
        if (!all_in) fail($sformatf("%s: lrx did not take the four grants before the link reset", what));
        link_cycles(20);
      end
      pulse_link_reset(10);
      ltx_withhold[CR_SNP] = 0;

      // grants after the reset, then snoops of other sets every 4 to 8 link cycles
      if (round == 0) begin
        foreach (kept[k]) release_grant(kept[k]);
        all_in = 0;
        for (int i = 0; i < 200 && !all_in; i++) begin
          link_cycles(1);
          all_in = 1;
          foreach (txn[k]) all_in &= go_seq.exists(txn[k]);
        end
        if (!all_in) fail($sformatf("%s: lrx did not take the four grants after the link reset", what));
      end
      for (int k = 0; k < 20; k++) begin
        other = {30'($urandom), 8'(kept[0][7:0] + 1 + k)};
        host_new_snoop(other, SNP_INV);
        link_cycles(4 + $urandom_range(4));
      end
      for (int i = 0; i < 1000 && snoops.num() > 0; i++) link_cycles(1);
      if (snoops.num() > 0) fail($sformatf("%s: %0d snoops of other sets unanswered", what, snoops.num()));
      wait_recovery_over();
      while (link_cycle < link_release_cycle + 600) link_cycles(1);

      // the fifth read, with the host quiet
      count = back_invals;
      victim = '1;
      fifth = fresh_line(kept[0][7:0]);
      model_request(fifth, RD_SHARED);
      wait_on_erx(fifth, what);
      taken = link_cycle;
      for (waited = 0; waited <= BOUND && !rd_seen(fifth); waited++) begin
        if (victim == '1) victim = bi_victim(kept[0][7:0]);
        link_cycles(1);
      end
      if (victim == '1) victim = bi_victim(kept[0][7:0]);
      if (!rd_seen(fifth))
        fail($sformatf("%s: the RD_SHARED of line %h did not reach ltx within %0d link cycles of erx, %0d BI_INV sent (round %0d)",
                       what, fifth, BOUND, back_invals - count, round));
      else
        $display("%s: the RD_SHARED of line %h reached ltx %0d link cycles after erx took it (round %0d)", what, fifth,
                 link_cycle - taken, round);
      among = 0;
      foreach (kept[k]) among |= victim == kept[k];
      if (back_invals == count)
        fail($sformatf("%s: no line of set %02h was back-invalidated for the RD_SHARED of line %h (round %0d)", what,
                       fifth[7:0], fifth, round));
      else if (!among)
        fail($sformatf("%s: the BI_INV for the RD_SHARED of line %h went to line %h, expected one of %h %h %h %h (round %0d)",
                       what, fifth, victim, kept[0], kept[1], kept[2], kept[3], round));

      // a read that never leaves holds every later model request, so an emulator reset empties the tracker
      if (!rd_seen(fifth)) begin
        pulse_emu_reset(20);
        link_cycles(300);
      end
      host_hold_grants = 0;
      release_grants();
      wait_quiet(3000, what);
      foreach (kept[k]) pinned.delete(kept[k]);
      pinned.delete(fifth);
    end
  endtask

  initial begin
    lrx_pool = new("lrx", HDR_QUEUE_DEPTH, 16, HDR_QUEUE_DEPTH, 64);
    erx_pool = new("erx", HDR_QUEUE_DEPTH + 6, HDR_QUEUE_DEPTH + 6, HDR_QUEUE_DEPTH + 6, 64);
    filter = new();
    host_rx = new("ltx");
    model_rx = new("etx");
    #0;
    for (int s = 0; s < 12; s++)
      for (int t = 0; t < 7; t++) pool.push_back(pool_line(s * 21 + 3, t));
    for (int s = 0; s < 40; s++) misses.push_back({30'($urandom_range(32'h3fff_0000, 32'h0010_0000)), 8'($urandom)});

    case (test)
      "workload": begin
        mix_snoop = 3;
        mix_write = 2;
        mix_read = 3;
        void'($value$plusargs("mix_snoop=%d", mix_snoop));
        void'($value$plusargs("mix_write=%d", mix_write));
        void'($value$plusargs("mix_read=%d", mix_read));
        host_places = '{8, 8, 8, 32};
        model_places = '{16, 16, 16, 32};
      end
      "slow_emu": begin
        host_backlog = 24;
        mix_snoop = 4;
        mix_write = 1;
        mix_read = 1;
        model_delay = 6;
        etx_ready_pct = 70;
        ltx_ready_pct = 80;
        stall_permille = 3;
        stall_min = 200;
        stall_max = 1200;
      end
      "miss_latency", "csr": begin
        host_places = '{8, 8, 8, 32};
      end
      default: begin
        host_backlog = 24;
        mix_snoop = 4;
        mix_write = 1;
        mix_read = 1;
        ltx_ready_pct = 90;
        etx_ready_pct = 90;
        model_delay = 3;
      end
    endcase
    // room for the snoops that a paused model, or one that holds its answers, keeps
    if (test inside {"reset_link", "order"}) model_places[CR_SNP] = 24;
    if (test inside {"slow_emu", "order", "pipeline"}) begin
      host_pairs = 1;
      model_pairs = 1;
    end

    begin
      int places;
      if ($value$plusargs("host_snoop_places=%d", places)) host_places[CR_SNP] = places;
    end
    ltx_pool = new("ltx", host_places[0], host_places[1], host_places[2], host_places[3]);
    etx_pool = new("etx", model_places[0], model_places[1], model_places[2], model_places[3]);
    host_tx = new(lrx_pool);
    model_tx = new(erx_pool);
    host_tx.pairs = host_pairs;
    model_tx.pairs = model_pairs;
    $display("run %s: link_clk %.3f ns, emu_clk %.3f ns, seed %0d", test, period_ns, emu_ns, seed);

    power_on();
    case (test)
      "workload": run_workload();
      "miss_latency": run_miss_latency();
      "slow_emu": run_slow_emu();
      "reset_link": run_reset_link();
      "reset_emu": run_reset_emu();
      "reset_cfg": run_reset_cfg();
      "csr": run_csr();
      "order": run_order();
      "writeback": run_writeback();
      "stalled_model": run_stalled_model();
      "pipeline": run_pipeline();
      default: fail($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    #(120000.0 * period_ns);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
