module csa_snoop_filter
  import csa_pkg::*;
#(
  parameter int HDR_QUEUE_DEPTH = 8,
  parameter int COUNT_WIDTH     = $clog2(HDR_QUEUE_DEPTH) + 2,
  parameter int FREE_WIDTH      = $clog2(HDR_QUEUE_DEPTH + 1),
  parameter int ANS_DEPTH       = 8,
  parameter int REQ_OUT_DEPTH   = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        emu_reset,
  input  logic [15:0]                 snoop_threshold,

  input  logic [1:0]                  snp_valid,
  input  hdr_t [1:0]                  snp_hdr,
  input  logic [1:0][COUNT_WIDTH-1:0] snp_rsp_mark,
  output logic [1:0]                  snp_credit,
  input  logic [1:0]                  go_valid,
  input  logic [1:0][37:0]            go_addr,
  input  logic [1:0][11:0]            go_txn,
  input  logic                        sent_valid,
  input  tag_t [1:0]                  sent_tag,
  input  logic [1:0]                  go_wb_valid,
  input  logic [1:0][37:0]            go_wb_addr,

  input  logic [1:0]                  ereq_rd_avail,
  input  msg_t [1:0]                  ereq_rd_data,
  input  logic [3:0]                  ereq_rd_pos,
  input  logic                        ereq_rd_done,
  input  logic                        ereq_rd_given,
  input  logic                        ereq_rd_given_freed,
  output logic [1:0]                  ereq_rd_take,
  output logic                        ereq_done_valid,
  output logic [3:0]                  ereq_done_pos,
  output logic                        ereq_give_valid,
  output logic [3:0]                  ereq_give_pos,

  input  logic [1:0]                  esnp_rd_avail,
  input  msg_t [1:0]                  esnp_rd_data,
  input  logic [3:0]                  esnp_rd_pos,
  input  logic                        esnp_rd_done,
  input  logic                        esnp_rd_given,
  input  logic                        esnp_rd_given_freed,
  output logic [1:0]                  esnp_rd_take,
  input  logic                        ereq_rd_evict,
  input  logic [3:0]                  ereq_rd_evict_pos,
  input  logic                        esnp_rd_answer,
  output logic [37:0]                 filter_line,

  input  logic [COUNT_WIDTH-1:0]      irsp_wr_count,
  input  logic [COUNT_WIDTH-1:0]      irsp_wr_read_count,

  output logic [1:0]                  isnp_wr_valid,
  output msg_t [1:0]                  isnp_wr_data,
  input  logic [FREE_WIDTH-1:0]       isnp_wr_free,

  output logic                        ans_valid,
  output msg_t                        ans_msg,
  output tag_t                        ans_tag,
  output logic                        ans_from_wb,
  input  logic [1:0]                  ans_credit,

  output logic                        rqo_valid,
  output msg_t                        rqo_msg,
  output tag_t                        rqo_tag,
  output logic                        rqo_track,
  input  logic                        rqo_credit,
  input  logic                        wb_done_valid,
  input  logic [37:0]                 wb_done_addr,

  output logic                        snoop_local,
  output logic                        snoop_forwarded,
  output logic                        back_inval,
  output logic                        snoop_timeout,
  output logic                        recovery
);

  localparam int ENTRIES     = RESP_ENTRIES;
  localparam int TRACK       = TRACK_ENTRIES;
  localparam int SNOOP_SLOTS = SNOOP_CREDITS;
  localparam int MARKS       = MARK_ENTRIES;
  localparam int WB_WAIT     = WB_WAIT_ENTRIES;
  localparam int ANS_WIDTH   = $clog2(ANS_DEPTH + 1);
  localparam int SNOOP_COUNT = $clog2(SNOOP_SLOTS) + 1;
  localparam int RQO_WIDTH   = $clog2(REQ_OUT_DEPTH + 1);
  // up to 255 earlier FLUSHes may wait for their FLUSH_ACK at a link reset
  localparam int FLUSH_WIDTH = 8;

  // operation kinds
  localparam logic [2:0] K_SNOOP = 3'd0;
  localparam logic [2:0] K_RESP  = 3'd1;
  localparam logic [2:0] K_REQ   = 3'd2;
  localparam logic [2:0] K_WB    = 3'd3;
  localparam logic [2:0] K_DRAIN = 3'd4;

  // pos is the entry's place in its egress queue; given marks a write-back
  // entry taken again after a link reset whose data has already gone to the
  // host with an answer (given_freed: and its line has been freed)
  typedef struct packed {
    logic [2:0]             kind;
    logic                   lookup;
    logic                   res_ans;
    logic                   res_rqo;
    logic [3:0]             entry;
    logic                   place;
    logic [3:0]             pos;
    logic                   given;
    logic                   given_freed;
    msg_t                   msg;
  } op_t;

  function automatic logic [37:0] line_of(hdr_t h);
    return h[63:26];
  endfunction

  function automatic hdr_t answer(hdr_t snoop, logic [7:0] opcode);
    hdr_t h;
    h        = '0;
    h[7:0]   = opcode;
    h[19:8]  = snoop[19:8];
    h[63:20] = snoop[63:20];
    return h;
  endfunction

  function automatic logic [3:0] first_of(logic [3:0] mask);
    return mask & ~(mask - 4'd1);
  endfunction


  function automatic logic [1:0] way_of(logic [3:0] one_hot);
    return {one_hot[3] || one_hot[2], one_hot[3] || one_hot[1]};
  endfunction

  // a write-back's copy that a give names
  function automatic logic given_now(op_t op, logic valid, logic [3:0] pos);
    return valid && op.kind == K_REQ && !op.place && op.pos == pos;
  endfunction

  // at most 16 snoops are undecided, so half the count's range tells a stamp ahead from one behind
  function automatic logic stamp_reached(logic [SNOOP_COUNT-1:0] stamp, logic [SNOOP_COUNT-1:0] count);
    logic [SNOOP_COUNT-1:0] distance;
    distance = count - stamp;
    return !distance[SNOOP_COUNT-1];
  endfunction

  // registered resets
  logic rst_q;
  logic emu_q;
  logic emu_d;

  always_ff @(posedge clk) begin
    rst_q <= rst;
    if (rst_q) begin
      emu_q <= 1'b0;
      emu_d <= 1'b0;
    end else begin
      emu_q <= emu_reset;
      emu_d <= emu_q;
    end
  end

  // responder
  logic [1:0][3:0]        arrive_slot;
  logic                   fill_valid;
  logic [3:0]             fill_slot;
  logic [37:0]            fill_line;
  logic                   fill_owned;
  logic                   fill_keep;
  logic                   fill_wb;
  logic                   bi_valid;
  logic [37:0]            bi_line;
  logic [37:0]            bi_line_q;
  logic                   flush_valid;
  logic [ENTRIES-1:0]     free_mask;
  hdr_t [ENTRIES-1:0]     slot_hdr;
  logic [ENTRIES-1:0]     entry_valid;
  logic [ENTRIES-1:0][43:0] entry_addr;
  logic [ENTRIES-1:0][11:0] entry_txn;
  logic [ENTRIES-1:0]     entry_keep;
  logic [ENTRIES-1:0]     entry_wb;

  csa_snoop_responder #(
    .COUNT_WIDTH (COUNT_WIDTH),
    .FREE_WIDTH  (FREE_WIDTH)
  ) u_responder (
    .clk                (clk),
    .rst                (rst_q),
    .emu_reset          (emu_q),
    .snoop_threshold    (snoop_threshold),
    .arrive_valid       (snp_valid),
    .arrive_hdr         (snp_hdr),
    .arrive_mark        (snp_rsp_mark),
    .arrive_slot        (arrive_slot),
    .fill_valid         (fill_valid),
    .fill_slot          (fill_slot),
    .fill_owned         (fill_owned),
    .fill_keep          (fill_keep),
    .fill_wb            (fill_wb),
    .bi_valid           (bi_valid),
    .bi_line            (bi_line),
    .flush_valid        (flush_valid),
    .free_mask          (free_mask),
    .slot_hdr           (slot_hdr),
    .entry_valid        (entry_valid),
    .entry_keep         (entry_keep),
    .entry_wb           (entry_wb),
    .irsp_wr_count      (irsp_wr_count),
    .irsp_wr_read_count (irsp_wr_read_count),
    .isnp_wr_valid      (isnp_wr_valid),
    .isnp_wr_data       (isnp_wr_data),
    .isnp_wr_free       (isnp_wr_free),
    .snoop_timeout      (snoop_timeout)
  );

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_addr[i] = slot_hdr[i][63:20];
      entry_txn[i]  = slot_hdr[i][19:8];
    end
  end

  // table macros
  logic        ram_en;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [127:0] ram_write_row;
  logic [127:0] ram_read_row;

  csa_sram_256x64 u_ram_low (
    .clk        (clk),
    .en         (ram_en),
    .write      (ram_write),
    .addr       (ram_addr),
    .write_data (ram_write_row[63:0]),
    .read_data  (ram_read_row[63:0])
  );

  csa_sram_256x64 u_ram_high (
    .clk        (clk),
    .en         (ram_en),
    .write      (ram_write),
    .addr       (ram_addr),
    .write_data (ram_write_row[127:64]),
    .read_data  (ram_read_row[127:64])
  );

  // host snoops waiting for f0, by slot
  logic [3:0]             snoop_queue [SNOOP_SLOTS];
  logic [7:0]             snoop_set [SNOOP_SLOTS];
  logic [3:0]             snoop_wr;
  logic [3:0]             snoop_rd;
  logic [3:0]             snoop_second;
  logic                   snoop_pop;
  logic                   snoop_empty;
  logic [4:0]             snoop_count;
  logic [4:0]             snoop_base;
  logic [3:0]             snoop_rd_next;
  logic [3:0]             snoop_front;
  logic [3:0]             snoop_front_next;

  assign snoop_second  = snoop_wr + 4'(snp_valid[0]);
  assign snoop_rd_next = snoop_rd + 4'(snoop_pop);

  // slot of the queue head after this cycle, kept in a register for the f0 read of the slot pool
  always_comb begin
    if (snp_valid[0] && snoop_rd_next == snoop_wr)
      snoop_front_next = arrive_slot[0];
    else if (snp_valid[1] && snoop_rd_next == snoop_second)
      snoop_front_next = arrive_slot[1];
    else
      snoop_front_next = snoop_queue[snoop_rd_next];
  end
  assign snoop_base   = snoop_count + 5'(snp_valid[0]) + 5'(snp_valid[1]);

  always_ff @(posedge clk) begin
    if (snp_valid[0]) begin
      snoop_queue[snoop_wr] <= arrive_slot[0];
      snoop_set[snoop_wr]   <= snp_hdr[0][33:26];
    end
    if (snp_valid[1]) begin
      snoop_queue[snoop_second] <= arrive_slot[1];
      snoop_set[snoop_second]   <= snp_hdr[1][33:26];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      snoop_wr    <= '0;
      snoop_rd    <= '0;
      snoop_front <= '0;
      snoop_count <= '0;
      snoop_empty <= 1'b1;
    end else begin
      snoop_wr    <= snoop_wr + 4'(snp_valid[0]) + 4'(snp_valid[1]);
      snoop_rd    <= snoop_rd_next;
      snoop_front <= snoop_front_next;
      snoop_count <= snoop_pop ? snoop_base - 5'd1 : snoop_base;
      snoop_empty <= snoop_pop ? snoop_base <= 5'd1 : snoop_base == '0;
    end
  end

  // egress snoop channel staging
  msg_t       model_msg [2];
  logic [3:0] model_pos [2];
  logic [1:0] model_given;
  logic [1:0] model_given_freed;
  logic       model_keep;
  logic       model_rd;
  logic       model_wr;
  logic [1:0] model_count;
  logic       model_take;
  logic       model_pop;
  logic [1:0] model_count_next;
  msg_t       model_head;
  logic       model_head_biack;

  assign model_head       = model_msg[model_rd];
  assign model_head_biack = hdr_opcode(model_head.hdr) == OP_BI_ACK;
  assign model_count_next = model_count + 2'(model_keep) - 2'(model_pop);

  // an entry taken again after a link reset that has already been sent is passed over
  assign model_keep       = model_take && !esnp_rd_done;

  always_ff @(posedge clk) begin
    if (model_keep) begin
      model_msg[model_wr]   <= esnp_rd_data[0];
      model_pos[model_wr]   <= esnp_rd_pos;
      model_given[model_wr] <= esnp_rd_given;
      model_given_freed[model_wr] <= esnp_rd_given_freed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q || emu_q) begin
      model_rd    <= 1'b0;
      model_wr    <= 1'b0;
      model_count <= '0;
      model_take  <= 1'b0;
    end else begin
      model_rd    <= model_rd ^ model_pop;
      model_wr    <= model_wr ^ model_keep;
      model_count <= model_count_next;
      model_take  <= model_count_next < 2'd2 && (esnp_rd_avail[1] || (esnp_rd_avail[0] && !model_take));
    end
  end

  assign esnp_rd_take = {1'b0, model_take};

  // request tracker
  logic [TRACK-1:0]                  track_valid;
  logic [TRACK-1:0][37:0]            track_line;
  logic [TRACK-1:0][11:0]            track_txn;
  logic [TRACK-1:0][1:0]             track_way;
  logic [TRACK-1:0]                  track_granted;
  logic [TRACK-1:0][SNOOP_COUNT-1:0] track_stamp;
  logic [TRACK-1:0]                  track_reached;
  logic [TRACK-1:0]                  stamp_now;
  logic [TRACK-1:0]                  track_grant;
  logic [TRACK-1:0]                  track_free;
  logic                              track_full;
  logic [3:0]                        track_slot;
  logic [TRACK-1:0]                  track_insert;
  logic                              insert_valid;
  logic                              insert_place;
  logic [3:0]                        insert_slot;
  logic [TRACK-1:0]                  track_placed;
  logic [TRACK-1:0]                  track_own;
  logic [TRACK-1:0]                  track_place_sent;
  logic [TRACK-1:0][3:0]             track_pos;
  logic [TRACK-1:0]                  track_sent;
  logic [TRACK-1:0]                  track_sent_now;
  logic                              insert_own;
  logic [3:0]                        insert_pos;

  // egress request staging, kept until the request passes the filter
  msg_t       request_msg [4];
  logic [3:0] request_place;
  logic       place_take;
  logic       place_want;
  logic [3:0] place_entry;
  logic [TRACK-1:0] place_candidates;
  msg_t       place_msg;
  logic [3:0] request_pos [4];
  logic [3:0] request_given;
  logic [3:0] request_given_freed;
  logic       request_keep;
  logic [2:0] request_wr;
  logic [2:0] request_issue;
  logic [2:0] request_commit;
  logic       request_take;
  logic       request_pop;
  logic       request_commit_now;
  logic       request_hold_now;
  logic       request_held;
  logic       request_retry;
  logic [2:0] request_used_next;
  msg_t       request_head;
  logic [7:0] request_held_set;

  assign request_head      = request_msg[request_issue[1:0]];
  assign request_held_set  = request_msg[request_commit[1:0]].hdr[33:26];
  assign request_keep      = request_take && !ereq_rd_done;
  assign request_used_next = request_wr + 3'(request_keep) + 3'(place_take) - request_commit - 3'(request_commit_now);

  // A placement enters the staging as a read of its line that is not sent, with
  // the tracker entry in its line field. It goes ahead of the egress request
  // queue, so it passes the filter before any request that the model can send
  // for the line after the grant.
  always_comb begin
    place_msg             = '0;
    place_msg.line        = 6'(place_entry);
    place_msg.hdr[7:0]    = track_own[place_entry] ? OP_RD_OWN : OP_RD_SHARED;
    place_msg.hdr[19:8]   = track_txn[place_entry];
    place_msg.hdr[63:26]  = track_line[place_entry];
  end

  // A give reaches the egress request queue a cycle after the answer's
  // decision, so a copy staged or issued before then takes it here.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      if (ereq_give_valid && !request_place[k] && request_pos[k] == ereq_give_pos)
        request_given[k] <= 1'b1;
    if (request_keep) begin
      request_msg[request_wr[1:0]]         <= ereq_rd_data[0];
      request_place[request_wr[1:0]]       <= 1'b0;
      request_pos[request_wr[1:0]]         <= ereq_rd_pos;
      request_given[request_wr[1:0]]       <= ereq_rd_given || (ereq_give_valid && ereq_rd_pos == ereq_give_pos);
      request_given_freed[request_wr[1:0]] <= ereq_rd_given_freed;
    end
    if (place_take) begin
      request_msg[request_wr[1:0]]         <= place_msg;
      request_place[request_wr[1:0]]       <= 1'b1;
      request_pos[request_wr[1:0]]         <= '0;
      request_given[request_wr[1:0]]       <= 1'b0;
      request_given_freed[request_wr[1:0]] <= 1'b0;
    end
  end

  // the next placement is picked a cycle ahead, leaving out the one going now
  always_comb begin
    place_candidates = track_valid & ~track_placed & ~track_place_sent;
    if (place_take)
      place_candidates[place_entry] = 1'b0;
  end

  assign ereq_rd_take = {1'b0, request_take};

  // Write-backs with data, kept until their GO_WB arrives. A held entry keeps
  // its line L for snoops, answers and requests. The others are held from a
  // link reset on if ltx had taken them whole, since the model then answers
  // the first snoop of the line with the data that the host already has.
  logic [WB_WAIT-1:0]       wb_wait_valid;
  logic [WB_WAIT-1:0][37:0] wb_wait_line;
  logic [WB_WAIT-1:0]       wb_wait_go;
  logic [WB_WAIT-1:0]       wb_wait_go_now;
  logic [WB_WAIT-1:0]       wb_wait_hold;
  logic [WB_WAIT-1:0]       wb_wait_sent;
  logic [WB_WAIT-1:0]       wb_wait_sent_now;
  tag_t [WB_WAIT-1:0]       wb_wait_tag;
  logic                     wb_wait_insert;
  logic                     wb_wait_hold_insert;
  logic                     wb_wait_slot_free;
  logic [2:0]               wb_wait_slot;
  logic [3:0]               wb_wait_used;
  logic                     wb_wait_room;
  logic                     wb_done_waits;
  logic                     wb_wait_freed;
  logic [WB_WAIT-1:0]       release_candidates;
  logic [2:0]               release_next;
  logic [2:0]               release_entry;
  logic [37:0]              release_line;
  logic                     release_any;
  logic                     grant_release;

  always_comb begin
    wb_wait_slot      = '0;
    wb_wait_slot_free = 1'b0;
    wb_wait_used      = 4'(wb_wait_insert);
    wb_done_waits     = 1'b0;
    for (int i = WB_WAIT - 1; i >= 0; i--)
      if (!wb_wait_valid[i]) begin
        wb_wait_slot      = 3'(i);
        wb_wait_slot_free = 1'b1;
      end
    for (int i = 0; i < WB_WAIT; i++) begin
      wb_wait_used      = wb_wait_used + 4'(wb_wait_valid[i]);
      wb_wait_go_now[i] = wb_wait_valid[i] && ((go_wb_valid[0] && go_wb_addr[0] == wb_wait_line[i]) ||
                                               (go_wb_valid[1] && go_wb_addr[1] == wb_wait_line[i]));
      wb_done_waits     = wb_done_waits || (wb_wait_valid[i] && wb_wait_hold[i] && wb_wait_line[i] == wb_done_addr);
      wb_wait_sent_now[i] = 1'b0;
      for (int k = 0; k < 2; k++)
        if (sent_valid && sent_tag[k] == wb_wait_tag[i] && wb_wait_valid[i] && !wb_wait_sent[i])
          wb_wait_sent_now[i] = 1'b1;
    end
    wb_wait_freed = (wb_wait_go_now & ~wb_wait_hold) != '0;
  end

  // the next entry to release is picked a cycle ahead, leaving out the one going now
  always_comb begin
    release_candidates = wb_wait_valid & wb_wait_hold & wb_wait_go;
    if (grant_release)
      release_candidates[release_entry] = 1'b0;
    release_next = '0;
    for (int i = WB_WAIT - 1; i >= 0; i--)
      if (release_candidates[i])
        release_next = 3'(i);
  end

  // write-back completions
  logic [37:0] done_line [4];
  logic [2:0]  done_wr;
  logic [2:0]  done_rd;
  logic        done_pop;
  logic        done_push;
  logic        done_waiting;
  logic [37:0] wb_line;

  // a write-back that waits for its GO_WB leaves L through the release instead
  assign done_push    = wb_done_valid && !wb_done_waits;
  assign done_waiting = done_wr != done_rd;
  assign wb_line      = done_waiting ? done_line[done_rd[1:0]] : release_line;

  always_ff @(posedge clk) begin
    if (done_push)
      done_line[done_wr[1:0]] <= wb_done_addr;
  end

  always_ff @(posedge clk) begin
    if (rst_q || emu_q) begin
      done_wr <= '0;
      done_rd <= '0;
    end else begin
      done_wr <= done_wr + 3'(done_push);
      done_rd <= done_rd + 3'(done_pop);
    end
  end

  // snoops taken from lrx and snoops decided in f3, counted for the grant stamps
  logic [SNOOP_COUNT-1:0] snoops_taken;
  logic [SNOOP_COUNT-1:0] snoops_decided;
  logic                   snoop_deciding;

  always_comb begin
    track_slot = '0;
    for (int i = TRACK - 1; i >= 0; i--)
      if (!track_valid[i])
        track_slot = 4'(i);
    track_insert = insert_valid && !insert_place ? TRACK'(1) << track_slot : '0;
    track_full   = (track_valid | track_insert) == '1;
    for (int i = 0; i < TRACK; i++)
      track_grant[i] = track_valid[i] && !track_granted[i] &&
                       ((go_valid[0] && go_addr[0] == track_line[i] && go_txn[0] == track_txn[i]) ||
                        (go_valid[1] && go_addr[1] == track_line[i] && go_txn[1] == track_txn[i]));
  end

  // a read is sent once ltx has taken its header
  always_comb begin
    for (int i = 0; i < TRACK; i++) begin
      track_sent_now[i] = 1'b0;
      for (int k = 0; k < 2; k++)
        if (sent_valid && sent_tag[k].queue == TAG_EREQ && sent_tag[k].pos == track_pos[i] && track_valid[i] && !track_sent[i])
          track_sent_now[i] = 1'b1;
    end
  end

  // recovery marks of lines whose data a model answer carried
  logic [MARKS-1:0]       mark_valid;
  logic [MARKS-1:0][37:0] mark_line;
  logic [3:0]             mark_slot;
  logic [MARKS-1:0]       mark_new;
  logic                   mark_slot_free;
  logic                   mark_insert;
  logic                   mark_use;

  // decision outputs
  logic         d_ans;
  msg_t         d_ans_msg;
  logic         d_from_wb;
  logic         d_rqo;
  msg_t         d_rqo_msg;
  logic         d_track;
  logic         d_write;
  logic [3:0]   d_way;
  logic [1:0]   d_state;
  logic         d_new_tag;
  logic         d_fill;
  logic         d_owned;
  logic         d_keep;
  logic         d_wb;
  logic         d_bi;
  logic [3:0]   d_bi_way;
  logic         d_credit;
  logic         d_free;
  logic         d_local;
  logic         d_forward;
  logic         d_commit;
  logic         d_hold;
  logic         d_insert;
  logic [1:0]   d_insert_way;
  logic         d_end_recovery;
  logic         d_bi_done;
  logic         d_mark;
  logic         d_carried;
  logic         d_wait;
  logic         d_record;
  logic         d_done;
  logic         d_give;

  // tracker insert, a cycle after the decision
  logic [1:0]  insert_way;
  logic [7:0]  insert_set;
  logic [37:0] insert_line;
  logic [11:0] insert_txn;

  // pipeline state
  logic        f1_valid;
  op_t         f1_op;
  logic        f2_valid;
  op_t         f2_op;
  logic        f3_valid;
  op_t         f3_op;
  logic        f3_given;

  // pending row write and the row written in the cycle before
  logic        write_valid;
  logic [7:0]  write_set;
  logic [127:0] write_base;
  logic [127:0] write_row;
  logic [3:0]   write_way;
  logic [1:0]   write_state;
  logic [29:0]  write_tag;
  logic [3:0]  write_new_tag;
  logic [127:0] last_row;

  // table clear
  logic        clear_active;
  logic [7:0]  clear_addr;

  // credits towards the packer
  logic [ANS_WIDTH-1:0] ans_used;
  logic [RQO_WIDTH-1:0] rqo_used;
  logic [ANS_WIDTH-1:0] ans_base;
  logic [RQO_WIDTH-1:0] rqo_base;
  logic                 ans_room;
  logic                 rqo_room;
  logic                 rqo_room_request;
  logic                 ans_back;
  logic [2:0]           rqo_back;

  // FLUSHes written towards the model and FLUSH_ACKs passed
  logic [FLUSH_WIDTH-1:0] flush_sent;
  logic [FLUSH_WIDTH-1:0] flush_acked;
  logic [FLUSH_WIDTH-1:0] flush_last;
  logic [1:0]             flush_written;

  // back-invalidation and held request
  logic        bi_active;
  logic [7:0]  bi_set;
  logic [1:0]  bi_way;
  logic        victim_pending;
  logic        victim_ready;
  logic        flush_pending;
  logic        flush_issued;

  // drain of forwarded snoops after an emulator reset
  logic [ENTRIES-1:0] drain_set;
  logic [ENTRIES-1:0] drain_issued;
  logic               grant_drain;
  logic [ENTRIES-1:0] drain_candidates;
  logic [3:0]         drain_entry;
  logic               drain_any;
  logic [3:0]         drain_next;

  // the next entry to drain is picked a cycle ahead, leaving out the one going now
  always_comb begin
    drain_candidates = drain_set & entry_valid & ~drain_issued & ~free_mask;
    if (grant_drain)
      drain_candidates[drain_entry] = 1'b0;
    drain_next = '0;
    for (int i = ENTRIES - 1; i >= 0; i--)
      if (drain_candidates[i])
        drain_next = 4'(i);
  end

  // f0: arbitration
  logic       port_free;
  logic       special;
  logic       snoop_ready;
  logic       model_ready;
  logic       request_ready;
  logic       done_ready;
  logic       drain_ready;
  logic [1:0] turn;
  logic       grant_snoop;
  logic       grant_model;
  logic       grant_request;
  logic       grant_done;
  logic       grant_beside;
  logic       request_in_flight;
  logic       request_first;
  logic       issue;
  op_t        issue_op;
  hdr_t       snoop_head;
  logic [3:0] snoop_head_slot;
  logic [7:0] snoop_head_set;

  // an empty queue hands the arriving snoop straight to f0, which writes and pops it at the same edge
  assign snoop_head_slot = snoop_empty ? arrive_slot[0] : snoop_front;
  assign snoop_head      = snoop_empty ? snp_hdr[0] : slot_hdr[snoop_head_slot];
  assign snoop_head_set  = snoop_empty ? snp_hdr[0][33:26] : snoop_set[snoop_rd];
  assign port_free     = !clear_active && !write_valid;
  assign special       = emu_q || clear_active;
  assign snoop_ready   = (!snoop_empty || snp_valid[0]) && ans_room && (special || port_free);
  assign model_ready   = model_count != '0 && port_free && !special && (model_head_biack ? rqo_room : ans_room);
  assign request_ready = request_issue != request_wr && port_free && !special && rqo_room_request &&
                         (request_held ? (request_retry && request_issue == request_commit) : 1'b1);
  assign done_ready    = (done_waiting || release_any) && port_free && !special;
  assign drain_ready   = drain_any && ans_room;

  // A request issued while another is in F1 to F3 is squashed if that one
  // holds, so it only takes a slot that no snoop or response wants.
  assign request_in_flight = (f1_valid && f1_op.kind == K_REQ) || (f2_valid && f2_op.kind == K_REQ) ||
                             (f3_valid && f3_op.kind == K_REQ);
  assign request_first     = request_ready && !(request_in_flight && (snoop_ready || model_ready));

  always_comb begin
    grant_snoop   = 1'b0;
    grant_model   = 1'b0;
    grant_request = 1'b0;
    grant_done    = 1'b0;
    grant_drain   = 1'b0;
    if (drain_ready)
      grant_drain = 1'b1;
    else if (special)
      grant_snoop = snoop_ready;
    else if (done_ready)
      grant_done = 1'b1;
    else begin
      case (turn)
        2'd0: begin
          if (snoop_ready)
            grant_snoop = 1'b1;
          else if (model_ready)
            grant_model = 1'b1;
          else
            grant_request = request_ready;
        end
        2'd1: begin
          if (model_ready)
            grant_model = 1'b1;
          else if (request_first)
            grant_request = 1'b1;
          else
            grant_snoop = snoop_ready;
        end
        default: begin
          if (request_first)
            grant_request = 1'b1;
          else if (snoop_ready)
            grant_snoop = 1'b1;
          else
            grant_model = model_ready;
        end
      endcase
    end
  end

  assign issue       = grant_snoop || grant_model || grant_request || grant_done || grant_drain || grant_beside;
  assign snoop_pop     = grant_snoop;
  assign model_pop     = grant_model;
  assign request_pop   = grant_request || grant_beside;
  assign done_pop      = grant_done && done_waiting;
  assign grant_release = grant_done && !done_waiting;

  always_comb begin
    issue_op         = '0;
    issue_op.res_ans = grant_snoop || grant_drain || (grant_model && !model_head_biack);
    issue_op.res_rqo = grant_request || grant_beside || (grant_model && model_head_biack);
    issue_op.lookup  = !special && !grant_beside;
    if (grant_drain) begin
      issue_op.kind           = K_DRAIN;
      issue_op.lookup         = 1'b0;
      issue_op.entry          = drain_entry;
      issue_op.msg.hdr        = '0;
      issue_op.msg.hdr[7:0]   = OP_RSP_I;
      issue_op.msg.hdr[19:8]  = entry_txn[drain_entry];
      issue_op.msg.hdr[63:20] = entry_addr[drain_entry];
    end else if (grant_snoop) begin
      issue_op.kind    = K_SNOOP;
      issue_op.msg.hdr = snoop_head;
      issue_op.entry   = snoop_head_slot;
    end else if (grant_model) begin
      issue_op.kind        = K_RESP;
      issue_op.msg         = model_head;
      issue_op.pos         = model_pos[model_rd];
      issue_op.given       = model_given[model_rd];
      issue_op.given_freed = model_given_freed[model_rd];
      if (model_head_biack && bi_active)
        issue_op.msg.hdr[63:26] = bi_line_q;
    end else if (grant_request || grant_beside) begin
      issue_op.kind        = K_REQ;
      issue_op.msg         = request_head;
      issue_op.place       = request_place[request_issue[1:0]];
      issue_op.pos         = request_pos[request_issue[1:0]];
      issue_op.given       = request_given[request_issue[1:0]] ||
                             (ereq_give_valid && !request_place[request_issue[1:0]] &&
                              request_pos[request_issue[1:0]] == ereq_give_pos);
      issue_op.given_freed = request_given_freed[request_issue[1:0]];
    end else begin
      issue_op.kind           = K_WB;
      issue_op.msg.hdr[63:26] = wb_line;
    end
  end

  // macro port: clear, then row write, then lookup
  always_comb begin
    ram_en        = clear_active || write_valid || (issue && issue_op.lookup);
    ram_write     = clear_active || write_valid;
    if (grant_snoop)
      ram_addr = snoop_head_set;
    else if (grant_model)
      ram_addr = model_head_biack && bi_active ? bi_line_q[7:0] : model_head.hdr[33:26];
    else if (grant_request)
      ram_addr = request_head.hdr[33:26];
    else
      ram_addr = wb_line[7:0];
    ram_write_row = '0;
    if (clear_active)
      ram_addr = clear_addr;
    else if (write_valid) begin
      ram_addr      = write_set;
      ram_write_row = write_row;
    end
  end

  // f1: macro read, compares against responder and tracker
  logic [127:0]       f2_raw;
  logic               f2_use_last;
  logic               f2_use_write;
  logic               f2_r1_block;
  logic [ENTRIES-1:0] f2_match;
  logic [ENTRIES-1:0] f1_match;
  logic               f1_r1_block;
  logic [3:0]         staged;
  logic               f1_staged_evict;
  logic [3:0]         f1_staged_evict_pos;
  logic               f2_behind_evict;
  logic [3:0]         f2_evict_pos;
  logic               f1_beside;
  logic               f1_unplaced;
  logic               f2_unplaced;
  logic               f1_answer_ahead;
  logic               f2_answer_ahead;
  logic               dirty_passed;

  always_comb begin
    f1_r1_block = fill_valid && fill_line == line_of(f1_op.msg.hdr);
    for (int i = 0; i < ENTRIES; i++) begin
      f1_r1_block = f1_r1_block || (entry_valid[i] && entry_addr[i][43:6] == line_of(f1_op.msg.hdr));
      f1_match[i] = entry_valid[i] && entry_addr[i][43:6] == line_of(f1_op.msg.hdr) &&
                    entry_txn[i] == hdr_txn(f1_op.msg.hdr);
    end
    f1_match = f1_match & ~(f1_match - ENTRIES'(1)) ;
  end

  // A request waits for an answer with data of its line that is still ahead of
  // the filter, in the egress snoop queue or in the staging, because the two
  // queues can pass each other. An answer already in F2 or F3 passes first.
  assign filter_line = line_of(f1_op.msg.hdr);

  always_comb begin
    f1_answer_ahead = esnp_rd_answer;
    for (int k = 0; k < 2; k++)
      if ((1'(k) == model_rd ? model_count != '0 : model_count == 2'd2) && hdr_data(model_msg[k].hdr) &&
          line_of(model_msg[k].hdr) == line_of(f1_op.msg.hdr))
        f1_answer_ahead = 1'b1;
  end

  // A line granted to the model and not yet placed in the table: its snoops
  // are forwarded. A snoop in F1 to F3 when such a grant arrives was taken
  // by lrx before it.
  always_comb begin
    f1_unplaced = 1'b0;
    for (int i = 0; i < TRACK; i++)
      if (track_valid[i] && !track_placed[i] && track_line[i] == line_of(f1_op.msg.hdr))
        f1_unplaced = 1'b1;
  end

  // DIRTY_EVICTs of the line among the staged requests, from the oldest one not yet committed,
  // and in the egress request queue, with the queue place of the one that the model can have
  always_comb begin
    logic staged_evict;
    f1_staged_evict     = 1'b0;
    f1_staged_evict_pos = '0;
    for (int k = 0; k < 4; k++) begin
      staged[k]    = {1'b0, 2'(k) - request_commit[1:0]} < request_wr - request_commit;
      staged_evict = staged[k] && hdr_opcode(request_msg[k].hdr) == OP_DIRTY_EVICT &&
                     line_of(request_msg[k].hdr) == line_of(f1_op.msg.hdr);
      f1_staged_evict     = f1_staged_evict || staged_evict;
      f1_staged_evict_pos = f1_staged_evict_pos | (staged_evict ? request_pos[k] : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    f2_raw       <= f1_beside ? last_row : ram_read_row;
    f2_use_last  <= write_valid && !emu_q && write_set == f1_op.msg.hdr[33:26];
    f2_use_write <= f3_valid && f3_op.msg.hdr[33:26] == f1_op.msg.hdr[33:26] && d_write && !emu_q;
    f2_r1_block  <= f1_r1_block;
    f2_unplaced  <= f1_unplaced;
    f2_match     <= f1_match;
    f2_behind_evict <= ereq_rd_evict || f1_staged_evict;
    f2_evict_pos    <= ereq_rd_evict_pos | f1_staged_evict_pos;
    f2_answer_ahead <= f1_answer_ahead;
  end

  // f2: newest row, four-way tag compare
  logic [127:0] f2_row;
  logic [3:0]   f2_tag_match;
  logic [3:0]   f2_tracked;
  logic         f2_r1;
  logic [3:0]   f3_tag_match;
  logic [3:0]   f3_tracked;
  logic [127:0] f3_row;
  logic         f3_ahead_same;
  logic         f3_tag_ahead;
  logic         f3_line_ahead;
  logic         f3_r1_block;
  logic         f3_unplaced;
  logic [ENTRIES-1:0] f3_match;

  always_comb begin
    if (f2_use_write)
      f2_row = write_row;
    else if (f2_use_last)
      f2_row = last_row;
    else
      f2_row = f2_raw;
    for (int w = 0; w < 4; w++)
      f2_tag_match[w] = f2_row[32 * w + 2 +: 30] == f2_op.msg.hdr[63:34];
    f2_tracked = '0;
    for (int i = 0; i < TRACK; i++)
      if (track_valid[i] && track_placed[i] && !track_free[i] && track_line[i][7:0] == f2_op.msg.hdr[33:26])
        f2_tracked[track_way[i]] = 1'b1;
    if (insert_valid && insert_set == f2_op.msg.hdr[33:26])
      f2_tracked[insert_way] = 1'b1;
    f2_r1 = f2_r1_block || (fill_valid && fill_line == line_of(f2_op.msg.hdr));
  end

  // opcode classes for f3
  typedef struct packed {
    logic snoop_keep;
    logic rd_shared;
    logic rd_own;
    logic clean;
    logic dirty;
    logic flush_ack;
    logic line_request;
    logic rsp_i;
    logic rsp_s;
    logic rsp;
    logic biack;
    logic data;
  } class_t;

  class_t f2_class;
  class_t f3_class;
  logic   f3_patch;
  logic   f2_marked;
  logic   f3_marked;
  logic   f3_behind_evict;
  logic [3:0] f3_evict_pos;
  logic   f3_answer_ahead;
  logic [MARKS-1:0] f2_mark_hit;
  logic [MARKS-1:0] f3_mark_hit;
  logic   f2_listed;
  logic   f2_held;
  logic   f3_listed;
  logic   f3_held;

  always_comb begin
    for (int i = 0; i < MARKS; i++)
      f2_mark_hit[i] = (mark_valid[i] && mark_line[i] == line_of(f2_op.msg.hdr)) ||
                       (mark_new[i] && insert_line == line_of(f2_op.msg.hdr));
    f2_marked = f2_mark_hit != '0;
  end

  // write-back list, with the entry written in this cycle
  always_comb begin
    logic same;
    same      = wb_wait_insert && insert_line == line_of(f2_op.msg.hdr);
    f2_listed = same;
    f2_held   = same && wb_wait_hold_insert;
    for (int i = 0; i < WB_WAIT; i++)
      if (wb_wait_valid[i] && wb_wait_line[i] == line_of(f2_op.msg.hdr)) begin
        f2_listed = 1'b1;
        f2_held   = f2_held || wb_wait_hold[i];
      end
  end

  always_comb begin
    logic [7:0] code;
    code = hdr_opcode(f2_op.msg.hdr);
    f2_class.snoop_keep   = code == OP_SNP_CUR || code == OP_SNP_DATA;
    f2_class.rd_shared    = code == OP_RD_SHARED;
    f2_class.rd_own       = code == OP_RD_OWN;
    f2_class.clean        = code == OP_CLEAN_EVICT;
    f2_class.dirty        = code == OP_DIRTY_EVICT;
    f2_class.flush_ack    = code == OP_FLUSH_ACK;
    f2_class.line_request = code == OP_RD_SHARED || code == OP_RD_OWN || code == OP_CLEAN_EVICT || code == OP_DIRTY_EVICT;
    f2_class.rsp_i        = code == OP_RSP_I;
    f2_class.rsp_s        = code == OP_RSP_S;
    f2_class.rsp          = code == OP_RSP_I || code == OP_RSP_S || code == OP_RSP_O;
    f2_class.biack        = code == OP_BI_ACK;
    f2_class.data         = hdr_data(f2_op.msg.hdr);
  end

  always_ff @(posedge clk) begin
    f3_class      <= f2_class;
    f3_patch      <= f3_valid && f3_op.msg.hdr[33:26] == f2_op.msg.hdr[33:26] && d_write && !emu_q;
    f3_row        <= f2_row;
    f3_tag_match  <= f2_tag_match;
    f3_tracked    <= f2_tracked;
    f3_ahead_same <= f3_valid && f3_op.msg.hdr[33:26] == f2_op.msg.hdr[33:26];
    f3_tag_ahead  <= f3_op.msg.hdr[63:34] == f2_op.msg.hdr[63:34];
    f3_line_ahead <= f3_valid && line_of(f3_op.msg.hdr) == line_of(f2_op.msg.hdr);
    f3_r1_block   <= f2_r1;
    f3_unplaced   <= f2_unplaced;
    f3_match      <= f2_match;
    f3_marked     <= f2_marked;
    f3_listed     <= f2_listed;
    f3_held       <= f2_held;
    f3_mark_hit   <= f2_mark_hit;
    f3_behind_evict <= f2_behind_evict && !(dirty_passed && insert_line == line_of(f2_op.msg.hdr));
    f3_evict_pos    <= f2_evict_pos;
    f3_answer_ahead <= f2_answer_ahead;
  end

  // f3: decide

  logic [127:0]    row;
  logic [3:0]      tag_match;
  logic [3:0][1:0] state;
  logic [3:0]      hit;
  logic [3:0]      hit_one;
  logic            hit_any;
  logic [1:0]      hit_way;
  logic [1:0]      hit_state;
  logic [3:0]      tracked;
  logic [3:0]      free_ways;
  logic [3:0]      free_one;
  logic [3:0]      shared_victims;
  logic [3:0]      owned_victims;
  logic [3:0]      victim_one;
  logic            victim_any;
  logic            r1_block;
  logic            match_any;
  logic            match_keep;
  logic            match_wb;
  logic            killed;
  logic            bi_hit;
  logic            marked;
  logic            listed;
  logic            held;

  // the held request takes exactly the way that its back-invalidation freed
  logic [3:0] victim_one_hot;
  logic       victim_way_free;

  assign victim_one_hot  = 4'b0001 << bi_way;

  always_comb begin
    row       = f3_patch ? write_row : f3_row;
    tag_match = f3_tag_match;
    if (f3_patch)
      for (int w = 0; w < 4; w++)
        if (write_new_tag[w])
          tag_match[w] = f3_tag_ahead;
    hit_state = ST_I;
    for (int w = 0; w < 4; w++) begin
      state[w]     = row[32 * w +: 2];
      hit[w]       = tag_match[w] && state[w] != ST_I;
      free_ways[w] = state[w] == ST_I;
    end
    hit_one  = first_of(hit);
    free_one = first_of(free_ways);
    for (int w = 0; w < 4; w++)
      if (hit_one[w])
        hit_state = hit_state | state[w];
    tracked = f3_tracked;
    if (f3_ahead_same && insert_valid)
      tracked[insert_way] = 1'b1;
    for (int w = 0; w < 4; w++) begin
      shared_victims[w] = state[w] == ST_S && !tracked[w];
      owned_victims[w]  = state[w] == ST_O && !tracked[w];
    end
    victim_one = shared_victims != '0 ? first_of(shared_victims) : first_of(owned_victims);
    victim_any = shared_victims != '0 || owned_victims != '0;
    hit_any    = |hit;
    hit_way    = way_of(hit_one);
    bi_hit     = bi_active && bi_set == f3_op.msg.hdr[33:26] && (hit_one & (4'b0001 << bi_way)) != '0;
    r1_block   = f3_r1_block || (f3_line_ahead && fill_valid);
    match_any  = |f3_match;
    match_keep = |(f3_match & entry_keep);
    match_wb   = |(f3_match & entry_wb);
    killed     = emu_q && (f3_op.kind == K_REQ || f3_op.kind == K_RESP || f3_op.kind == K_WB);
    marked     = f3_marked || (f3_line_ahead && mark_insert);
    listed     = f3_listed || (f3_line_ahead && wb_wait_insert);
    held       = f3_held || (f3_line_ahead && wb_wait_insert && wb_wait_hold_insert);
    victim_way_free = victim_ready && request_held && (free_ways & victim_one_hot) != '0;
  end

  always_comb begin
    d_ans          = 1'b0;
    d_ans_msg      = f3_op.msg;
    d_from_wb      = 1'b0;
    d_rqo          = 1'b0;
    d_rqo_msg      = f3_op.msg;
    d_track        = 1'b0;
    d_write        = 1'b0;
    d_way          = hit_one;
    d_state        = ST_I;
    d_new_tag      = 1'b0;
    d_fill         = 1'b0;
    d_owned        = 1'b0;
    d_keep         = 1'b0;
    d_wb           = 1'b0;
    d_bi           = 1'b0;
    d_bi_way       = '0;
    d_credit       = 1'b0;
    d_free         = 1'b0;
    d_local        = 1'b0;
    d_forward      = 1'b0;
    d_commit       = 1'b0;
    d_hold         = 1'b0;
    d_insert       = 1'b0;
    d_insert_way   = hit_way;
    d_end_recovery = 1'b0;
    d_bi_done      = 1'b0;
    d_mark         = 1'b0;
    d_carried      = 1'b0;
    d_wait         = 1'b0;
    d_done         = 1'b0;
    d_give         = 1'b0;

    if (f3_valid && !killed) begin
      case (f3_op.kind)
        K_SNOOP: begin
          if (emu_q || (!f3_op.lookup && !recovery)) begin
            d_ans     = 1'b1;
            d_ans_msg = '{line: '0, hdr: answer(f3_op.msg.hdr, OP_RSP_I)};
            d_credit  = 1'b1;
            d_local   = 1'b1;
          end else if (held && !(f3_op.lookup && bi_hit)) begin
            d_ans     = 1'b1;
            d_ans_msg = '{line: '0, hdr: answer(f3_op.msg.hdr, OP_RSP_I)};
            d_from_wb = 1'b1;
            d_credit  = 1'b1;
            d_local   = 1'b1;
          end else if (!f3_op.lookup || !hit_any) begin
            if (recovery || f3_unplaced) begin
              d_forward = 1'b1;
              d_keep    = f3_unplaced;
            end else begin
              d_ans     = 1'b1;
              d_ans_msg = '{line: '0, hdr: answer(f3_op.msg.hdr, OP_RSP_I)};
              d_credit  = 1'b1;
              d_local   = 1'b1;
            end
          end else if (hit_state == ST_S && f3_class.snoop_keep) begin
            d_ans     = 1'b1;
            d_ans_msg = '{line: '0, hdr: answer(f3_op.msg.hdr, OP_RSP_S)};
            d_credit  = 1'b1;
            d_local   = 1'b1;
          end else if (hit_state == ST_L && !bi_hit) begin
            d_ans     = 1'b1;
            d_ans_msg = '{line: '0, hdr: answer(f3_op.msg.hdr, OP_RSP_I)};
            d_from_wb = 1'b1;
            d_credit  = 1'b1;
            d_local   = 1'b1;
          end else begin
            d_forward = 1'b1;
            d_owned   = hit_state == ST_O;
            d_keep    = (tracked & hit_one) != '0 || f3_unplaced;
            d_wb      = hit_state == ST_L;
          end
          d_fill = d_forward;
          d_free = d_local;
        end

        K_RESP: begin
          d_carried = f3_class.data && (f3_class.rsp_i || f3_class.rsp_s || f3_class.biack) && f3_behind_evict &&
                      !(dirty_passed && insert_line == line_of(f3_op.msg.hdr));
          d_mark    = recovery && !marked && d_carried;
          // A BI_ACK that no back-invalidation expects, after a link reset, still leaves as a
          // write-back, held like one decided in recovery. Its data is already in a write-back
          // of the line if the line is listed or L, and it then only frees its line.
          if (f3_class.biack) begin
            d_rqo                = 1'b1;
            d_rqo_msg.hdr[25:20] = '0;
            if (f3_op.given) begin
              // its data went with an answer before a link reset
              d_rqo_msg.hdr[7:0] = OP_CLEAN_EVICT;
              d_rqo_msg.hdr[64]  = 1'b0;
              d_track            = !f3_op.given_freed;
            end else if (f3_class.data && !bi_active && (listed || (hit_any && hit_state == ST_L))) begin
              d_rqo_msg.hdr[7:0] = OP_CLEAN_EVICT;
              d_rqo_msg.hdr[64]  = 1'b0;
              d_track            = 1'b1;
            end else if (f3_class.data) begin
              d_rqo_msg.hdr[7:0] = OP_DIRTY_EVICT;
              d_track            = 1'b1;
              d_wait             = recovery || !bi_active;
            end else
              d_rqo_msg.hdr[7:0] = OP_CLEAN_EVICT;
            if (bi_active) begin
              d_bi_done = 1'b1;
              if (!f3_class.data) begin
                d_write        = 1'b1;
                d_way          = 4'b0001 << bi_way;
                d_state        = ST_I;
              end
            end
          end else if (f3_class.rsp) begin
            d_ans = 1'b1;
            if (match_wb || (hit_any && hit_state == ST_L) || held)
              d_from_wb = 1'b1;
            if (match_any) begin
              d_credit = 1'b1;
              d_free   = 1'b1;
              if (hit_any && hit_state != ST_L && !match_keep) begin
                d_state = f3_class.rsp_i ? ST_I : (f3_class.rsp_s ? ST_S : ST_O);
                d_write = d_state != hit_state;
              end
            end
          end else
            d_ans = 1'b1;
        end

        K_REQ: begin
          if (f3_op.place) begin
            // A kept read's line is placed like the read and not sent. It does not wait for
            // forwarded snoops of its line, whose responses keep the way's state, since the
            // host may keep one outstanding indefinitely.
            if (hit_any && hit_state == ST_L) begin
              d_hold = 1'b1;
            end else if (hit_any) begin
              d_commit = 1'b1;
              d_insert = 1'b1;
              d_state  = f3_class.rd_own ? ST_O : hit_state;
              d_write  = d_state != hit_state;
            end else if (free_ways != '0) begin
              d_commit     = 1'b1;
              d_write      = 1'b1;
              d_new_tag    = 1'b1;
              d_way        = victim_way_free ? victim_one_hot : free_one;
              d_insert_way = victim_way_free ? bi_way : way_of(free_one);
              d_insert     = 1'b1;
              d_state      = f3_class.rd_own ? ST_O : ST_S;
            end else begin
              d_hold = 1'b1;
              if (!victim_pending && victim_any) begin
                d_bi     = 1'b1;
                d_bi_way = victim_one;
                d_write  = 1'b1;
                d_way    = victim_one;
                d_state  = ST_L;
              end
            end
          end else if (f3_class.flush_ack) begin
            d_commit       = 1'b1;
            d_done         = 1'b1;
            d_end_recovery = flush_acked + FLUSH_WIDTH'(1) == flush_last;
          end else if (f3_class.dirty && f3_given && !r1_block && !hit_any) begin
            // its data has gone with an answer, one that passed while it waited or one sent before a link reset
            d_commit           = 1'b1;
            d_rqo              = 1'b1;
            d_track            = !f3_op.given_freed;
            d_rqo_msg.hdr[7:0] = OP_CLEAN_EVICT;
            d_rqo_msg.hdr[64]  = 1'b0;
          end else if (!f3_class.line_request) begin
            d_commit = 1'b1;
            d_rqo    = 1'b1;
          end else if (r1_block || f3_answer_ahead || (hit_any && hit_state == ST_L) || held ||
                       ((f3_class.rd_shared || f3_class.rd_own) && track_full) ||
                       (f3_class.dirty && !wb_wait_room)) begin
            d_hold = 1'b1;
          end else if (f3_class.clean) begin
            d_commit = 1'b1;
            d_rqo    = 1'b1;
            d_write  = hit_any;
            d_state  = ST_I;
          end else if (hit_any) begin
            d_commit = 1'b1;
            d_rqo    = 1'b1;
            if (f3_class.dirty && (f3_given || marked)) begin
              // its data has gone with an answer, so it frees its way, in recovery once its GO_WB arrives
              d_track            = !(f3_given && f3_op.given_freed);
              d_give             = !f3_given;
              d_wait             = recovery;
              d_write            = 1'b1;
              d_state            = recovery ? ST_L : ST_I;
              d_rqo_msg.hdr[7:0] = OP_CLEAN_EVICT;
              d_rqo_msg.hdr[64]  = 1'b0;
            end else if (f3_class.dirty) begin
              d_track = 1'b1;
              d_wait  = recovery;
              d_write = 1'b1;
              d_state = ST_L;
            end else begin
              d_insert = 1'b1;
              d_state  = f3_class.rd_own ? ST_O : hit_state;
              d_write  = d_state != hit_state;
            end
          end else if (f3_class.dirty && (!recovery || marked)) begin
            // its data left with the model's snoop response, so only its line is freed
            d_commit           = 1'b1;
            d_rqo              = 1'b1;
            d_give             = 1'b1;
            d_track            = 1'b1;
            d_rqo_msg.hdr[7:0] = OP_CLEAN_EVICT;
            d_rqo_msg.hdr[64]  = 1'b0;
          end else if (free_ways != '0) begin
            d_commit     = 1'b1;
            d_rqo        = 1'b1;
            d_write      = 1'b1;
            d_new_tag    = 1'b1;
            d_way        = victim_way_free ? victim_one_hot : free_one;
            d_insert_way = victim_way_free ? bi_way : way_of(free_one);
            d_insert     = !f3_class.dirty;
            d_track      = f3_class.dirty;
            d_wait       = f3_class.dirty && recovery;
            d_state      = f3_class.rd_shared ? ST_S : (f3_class.rd_own ? ST_O : ST_L);
          end else begin
            d_hold = 1'b1;
            if (!victim_pending && victim_any) begin
              d_bi     = 1'b1;
              d_bi_way = victim_one;
              d_write  = 1'b1;
              d_way    = victim_one;
              d_state  = ST_L;
            end
          end
        end

        K_WB: begin
          d_write = hit_any && hit_state == ST_L;
          d_state = ST_I;
        end

        default: begin
          d_ans    = 1'b1;
          d_credit = 1'b1;
          d_free   = 1'b1;
        end
      endcase
    end
  end

  assign d_record           = d_rqo && d_track && (hdr_data(d_rqo_msg.hdr) || d_wait);
  assign request_commit_now = d_commit;
  assign request_hold_now   = d_hold;

  // the row write is kept as the old row and one way's update, merged from flops
  always_comb begin
    write_row = write_base;
    for (int w = 0; w < 4; w++)
      if (write_way[w]) begin
        write_row[32 * w +: 2] = write_state;
        if (write_new_tag[w])
          write_row[32 * w + 2 +: 30] = write_tag;
      end
  end

  // stage registers
  logic kill_request;

  assign kill_request = d_hold;

  // a give reaches the copies in f1 to f3 as they move on
  op_t f1_pass;
  op_t f2_pass;

  always_comb begin
    f1_pass       = f1_op;
    f1_pass.given = f1_op.given || given_now(f1_op, ereq_give_valid, ereq_give_pos);
    f2_pass       = f2_op;
    f2_pass.given = f2_op.given || given_now(f2_op, ereq_give_valid, ereq_give_pos);
    f3_given      = f3_op.given || given_now(f3_op, ereq_give_valid, ereq_give_pos);
  end

  always_ff @(posedge clk) begin
    f1_op <= issue_op;
    f2_op <= f1_pass;
    f3_op <= f2_pass;
    f1_beside <= grant_beside;
    if (rst_q) begin
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
      f3_valid <= 1'b0;
    end else begin
      f1_valid <= issue && !(kill_request && request_pop);
      f2_valid <= f1_valid && !(kill_request && f1_op.kind == K_REQ);
      f3_valid <= f2_valid && !(kill_request && f2_op.kind == K_REQ);
    end
  end

  // reservation release
  logic [1:0] rqo_killed;
  logic       ans_release;
  logic       rqo_release;

  assign ans_release = f3_valid && f3_op.res_ans && !d_ans;
  assign rqo_release = f3_valid && f3_op.res_rqo && !d_rqo;

  always_comb begin
    rqo_killed = '0;
    if (kill_request) begin
      rqo_killed = 2'(request_pop) + 2'(f1_valid && f1_op.kind == K_REQ);
      rqo_killed = rqo_killed + 2'(f2_valid && f2_op.kind == K_REQ);
    end
  end

  // reservations given back by f3 count a cycle late, which only delays a grant
  assign ans_base = ans_used - ANS_WIDTH'(ans_credit) - ANS_WIDTH'(ans_back);
  assign rqo_base = rqo_used - RQO_WIDTH'(rqo_credit) - RQO_WIDTH'(rqo_back);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ans_used <= '0;
      rqo_used <= '0;
      ans_room <= 1'b1;
      rqo_room <= 1'b1;
      rqo_room_request <= 1'b1;
      ans_back <= 1'b0;
      rqo_back <= '0;
    end else begin
      ans_back <= ans_release;
      rqo_back <= 3'(rqo_release) + 3'(rqo_killed);
      if (issue && issue_op.res_ans) begin
        ans_used <= ans_base + ANS_WIDTH'(1);
        ans_room <= ans_base < ANS_WIDTH'(ANS_DEPTH - 1);
      end else begin
        ans_used <= ans_base;
        ans_room <= ans_base < ANS_WIDTH'(ANS_DEPTH);
      end
      if (issue && issue_op.res_rqo) begin
        rqo_used         <= rqo_base + RQO_WIDTH'(1);
        rqo_room         <= rqo_base < RQO_WIDTH'(REQ_OUT_DEPTH - 1);
        rqo_room_request <= rqo_base < RQO_WIDTH'(REQ_OUT_DEPTH - 2);
      end else begin
        rqo_used         <= rqo_base;
        rqo_room         <= rqo_base < RQO_WIDTH'(REQ_OUT_DEPTH);
        rqo_room_request <= rqo_base < RQO_WIDTH'(REQ_OUT_DEPTH - 1);
      end
    end
  end

  // outputs towards packer and responder
  always_ff @(posedge clk) begin
    ans_msg      <= d_ans_msg;
    ans_tag      <= f3_op.kind == K_RESP ? tag_t'{queue: TAG_ESNP, pos: f3_op.pos} : tag_t'('0);
    ans_from_wb  <= d_from_wb;
    rqo_msg      <= d_rqo_msg;
    rqo_tag      <= '{queue: f3_op.kind == K_RESP ? TAG_ESNP : TAG_EREQ, pos: f3_op.pos};
    rqo_track    <= d_track;
    ereq_done_pos <= f3_op.pos;
    ereq_give_pos <= f3_op.kind == K_RESP ? f3_evict_pos : f3_op.pos;
    fill_slot    <= f3_op.entry;
    fill_line    <= line_of(f3_op.msg.hdr);
    fill_owned   <= d_owned;
    fill_keep    <= d_keep;
    fill_wb      <= d_wb;
    if (bi_valid)
      bi_line_q <= bi_line;
    if (rst_q) begin
      ans_valid       <= 1'b0;
      rqo_valid       <= 1'b0;
      fill_valid      <= 1'b0;
      bi_valid        <= 1'b0;
      free_mask       <= '0;
      snp_credit      <= '0;
      snoop_local     <= 1'b0;
      snoop_forwarded <= 1'b0;
      back_inval      <= 1'b0;
    end else begin
      ans_valid       <= d_ans;
      rqo_valid       <= d_rqo;
      fill_valid      <= d_fill;
      bi_valid        <= d_bi;
      free_mask       <= '0;
      if (d_free)
        free_mask <= f3_op.kind == K_RESP ? f3_match : ENTRIES'(1) << f3_op.entry;
      snp_credit      <= {1'b0, d_credit};
      snoop_local     <= d_local;
      snoop_forwarded <= d_forward;
      back_inval      <= d_bi;
    end
  end

  // row write and bypass history
  always_ff @(posedge clk) begin
    write_set     <= f3_op.msg.hdr[33:26];
    write_base    <= row;
    write_way     <= d_way;
    write_state   <= d_state;
    write_tag     <= f3_op.msg.hdr[63:34];
    write_new_tag <= d_new_tag ? d_way : 4'b0000;
    last_row      <= write_row;
    insert_way    <= d_insert_way;
    insert_set    <= f3_op.msg.hdr[33:26];
    insert_line   <= line_of(f3_op.msg.hdr);
    insert_txn    <= hdr_txn(f3_op.msg.hdr);
    insert_place   <= f3_op.place;
    insert_own    <= f3_class.rd_own;
    insert_pos    <= f3_op.pos;
    insert_slot   <= f3_op.msg.line[3:0];
    if (rst_q) begin
      write_valid  <= 1'b0;
      insert_valid <= 1'b0;
      dirty_passed <= 1'b0;
    end else begin
      write_valid  <= d_write && !emu_q;
      insert_valid <= d_insert && !emu_q;
      dirty_passed <= d_commit && f3_class.dirty;
    end
  end

  // table clear after link reset and on emulator reset
  always_ff @(posedge clk) begin
    if (rst_q) begin
      clear_active <= 1'b1;
      clear_addr   <= '0;
    end else if (emu_q && !emu_d) begin
      clear_active <= 1'b1;
      clear_addr   <= '0;
    end else if (clear_active) begin
      clear_addr   <= clear_addr + 8'd1;
      clear_active <= clear_addr != 8'hff;
    end
  end

  // A granted read leaves the tracker once every snoop that lrx took before
  // its grant has been decided, the one in f3 included. A snoop in f2 that
  // lrx took after the grant then already sees the line untracked.
  assign snoop_deciding = f3_valid && f3_op.kind == K_SNOOP;

  // The decided count can run on past a stamp by half its range while a kept
  // read waits for its placement, so reaching the stamp is remembered.
  always_comb begin
    for (int i = 0; i < TRACK; i++) begin
      stamp_now[i]  = track_granted[i] &&
                      stamp_reached(track_stamp[i], snoops_decided + SNOOP_COUNT'(snoop_deciding));
      track_free[i] = track_valid[i] && track_placed[i] && (track_reached[i] || stamp_now[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      snoops_taken   <= '0;
      snoops_decided <= '0;
    end else begin
      snoops_taken   <= snoops_taken + SNOOP_COUNT'(snp_valid[0]) + SNOOP_COUNT'(snp_valid[1]);
      snoops_decided <= snoops_decided + SNOOP_COUNT'(snoop_deciding);
    end
  end

  // request tracker, written from the insert registers a cycle after the decision
  // A link reset keeps the entries whose reads have been sent on ltx, since
  // their grants may still come, and the model then holds their lines while
  // the table is cleared. Each is placed in the table again, and a grant that
  // lrx took just before the reset still marks its entry. A read not yet
  // sent passes the filter again after the reset. The snoop counts restart
  // with the reset, so the stamps restart too.
  always_ff @(posedge clk) begin
    if (insert_valid && !insert_place) begin
      track_line[track_slot] <= insert_line;
      track_txn[track_slot]  <= insert_txn;
      track_way[track_slot]  <= insert_way;
      track_own[track_slot]  <= insert_own;
      track_pos[track_slot]  <= insert_pos;
    end
    if (insert_valid && insert_place)
      track_way[insert_slot] <= insert_way;
    for (int i = 0; i < TRACK; i++)
      if (rst_q)
        track_stamp[i] <= '0;
      else if (track_grant[i])
        track_stamp[i] <= snoops_taken;
    if (emu_q) begin
      track_valid      <= '0;
      track_granted    <= '0;
      track_placed     <= '0;
      track_reached    <= '0;
      track_place_sent <= '0;
      track_sent       <= '0;
    end else if (rst_q) begin
      track_valid      <= track_valid & (track_sent | track_sent_now);
      track_granted    <= (track_granted | track_grant) & (track_sent | track_sent_now);
      track_sent       <= track_sent | track_sent_now;
      track_placed     <= '0;
      track_reached    <= '0;
      track_place_sent <= '0;
    end else begin
      track_valid      <= (track_valid & ~track_free) | track_insert;
      track_granted    <= (track_granted | track_grant) & ~track_free & ~track_insert;
      track_placed     <= (track_placed | track_insert) & ~track_free;
      track_reached    <= (track_reached | stamp_now) & ~track_free;
      track_place_sent <= track_place_sent & ~track_free & ~track_insert;
      track_sent       <= (track_sent | track_sent_now) & ~track_free & ~track_insert;
      if (insert_valid && insert_place)
        track_placed[insert_slot] <= 1'b1;
      if (place_take)
        track_place_sent[place_entry] <= 1'b1;
    end
  end

  // next placement to issue
  always_ff @(posedge clk) begin
    place_want <= place_candidates != '0 && !emu_q && !rst_q;
    place_entry <= '0;
    for (int i = TRACK - 1; i >= 0; i--)
      if (place_candidates[i])
        place_entry <= 4'(i);
  end


  // recovery marks, written from the insert registers a cycle after the decision
  always_comb begin
    mark_slot      = '0;
    mark_slot_free = 1'b0;
    for (int i = MARKS - 1; i >= 0; i--)
      if (!mark_valid[i]) begin
        mark_slot      = 4'(i);
        mark_slot_free = 1'b1;
      end
  end

  // A DIRTY_EVICT that passes the filter frees the mark of its line. One
  // that finds its mark being written in this cycle keeps it from being set.
  // An answer that followed it into the pipeline no longer counts it as
  // waiting, by its line in the insert register a cycle later.
  assign mark_use = f3_valid && !killed && f3_op.kind == K_REQ && f3_class.dirty && d_commit && marked;

  always_comb begin
    mark_new = '0;
    if (mark_insert && mark_slot_free)
      mark_new[mark_slot] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (mark_insert && mark_slot_free)
      mark_line[mark_slot] <= insert_line;
    if (rst_q || emu_q || !recovery) begin
      mark_valid  <= '0;
      mark_insert <= 1'b0;
    end else begin
      mark_insert <= d_mark;
      if (!mark_use)
        mark_valid <= mark_valid | mark_new;
      else if (f3_line_ahead && mark_insert)
        mark_valid <= mark_valid & ~f3_mark_hit;
      else
        mark_valid <= (mark_valid | mark_new) & ~f3_mark_hit;
    end
  end

  // write-back list, with one place kept for the back-invalidation's
  // write-back and two for the decisions that the count has not seen yet
  always_ff @(posedge clk) begin
    if (wb_wait_insert && wb_wait_slot_free) begin
      wb_wait_line[wb_wait_slot] <= insert_line;
      wb_wait_tag[wb_wait_slot]  <= rqo_tag;
    end
    release_entry <= release_next;
    release_line  <= wb_wait_line[release_next];
    if (emu_q) begin
      wb_wait_valid  <= '0;
      wb_wait_go     <= '0;
      wb_wait_insert <= 1'b0;
      wb_wait_room   <= 1'b1;
      release_any    <= 1'b0;
    end else if (rst_q) begin
      wb_wait_valid  <= wb_wait_valid & (wb_wait_sent | wb_wait_sent_now) & ~wb_wait_go & ~wb_wait_go_now;
      wb_wait_hold   <= '1;
      wb_wait_sent   <= '1;
      wb_wait_go     <= '0;
      wb_wait_insert <= 1'b0;
      wb_wait_room   <= 1'b0;
      release_any    <= 1'b0;
    end else begin
      wb_wait_insert      <= d_record;
      wb_wait_hold_insert <= d_wait;
      wb_wait_room        <= wb_wait_used <= 4'(WB_WAIT - 3);
      release_any         <= release_candidates != '0;
      wb_wait_go          <= wb_wait_go | wb_wait_go_now;
      wb_wait_sent        <= wb_wait_sent | wb_wait_sent_now;
      wb_wait_valid       <= wb_wait_valid & ~(wb_wait_go_now & ~wb_wait_hold);
      if (grant_release)
        wb_wait_valid[release_entry] <= 1'b0;
      if (wb_wait_insert && wb_wait_slot_free) begin
        wb_wait_valid[wb_wait_slot] <= 1'b1;
        wb_wait_hold[wb_wait_slot]  <= wb_wait_hold_insert;
        wb_wait_sent[wb_wait_slot]  <= 1'b0;
        wb_wait_go[wb_wait_slot]    <= 1'b0;
      end
    end
  end

  // the victim's tag is in the row write that marks it L
  assign bi_line = {write_row[32 * bi_way + 2 +: 30], bi_set};

  // request staging pointers and the held request
  logic victim_free;
  logic wake;
  logic request_answer_wait;

  assign victim_free = write_valid && write_set == bi_set && write_row[32 * bi_way +: 2] == ST_I;

  // A held request woken by a row write of its own set is issued beside that
  // write, without a macro read, and its F1 register takes the written row.
  assign grant_beside = request_held && request_issue == request_commit && request_issue != request_wr &&
                        write_valid && write_set == request_held_set && (!victim_pending || victim_free) &&
                        !special && !drain_ready && rqo_room_request;

  always_comb begin
    if (victim_pending)
      wake = victim_free;
    else
      wake = (write_valid && write_set == request_held_set) || track_free != '0 || (free_mask & entry_valid) != '0 ||
             grant_release || wb_wait_freed || (request_answer_wait && f3_valid && f3_op.kind == K_RESP);
  end

  always_ff @(posedge clk) begin
    if (rst_q || emu_q) begin
      request_wr     <= '0;
      request_issue  <= '0;
      request_commit <= '0;
      request_take   <= 1'b0;
      place_take      <= 1'b0;
      request_held   <= 1'b0;
      request_retry  <= 1'b0;
      request_answer_wait <= 1'b0;
      victim_pending <= 1'b0;
      victim_ready   <= 1'b0;
      bi_active      <= 1'b0;
    end else begin
      request_wr   <= request_wr + 3'(request_keep) + 3'(place_take);
      place_take   <= request_used_next < 3'd4 && place_want && !place_take;
      request_take <= request_used_next < 3'd4 && !(place_want && !place_take) &&
                      (ereq_rd_avail[1] || (ereq_rd_avail[0] && !request_take));
      if (request_hold_now)
        request_issue <= request_commit;
      else
        request_issue <= request_issue + 3'(request_pop);
      request_commit <= request_commit + 3'(request_commit_now);
      if (request_hold_now)
        request_held <= 1'b1;
      else if (request_commit_now)
        request_held <= 1'b0;
      if (request_hold_now)
        request_answer_wait <= f3_answer_ahead;
      if (d_bi || grant_beside)
        request_retry <= 1'b0;
      else if (wake)
        request_retry <= 1'b1;
      else if (request_pop && request_issue == request_commit)
        request_retry <= 1'b0;
      if (d_bi) begin
        bi_active      <= 1'b1;
        bi_set         <= f3_op.msg.hdr[33:26];
        bi_way         <= way_of(d_bi_way);
        victim_pending <= 1'b1;
      end else begin
        if (d_bi_done)
          bi_active <= 1'b0;
        if (victim_free)
          victim_pending <= 1'b0;
        if (victim_pending && victim_free)
          victim_ready <= 1'b1;
        else if (request_commit_now)
          victim_ready <= 1'b0;
      end
    end
  end

  // arbitration turn
  always_ff @(posedge clk) begin
    if (rst_q)
      turn <= '0;
    else if (grant_snoop)
      turn <= 2'd1;
    else if (grant_model)
      turn <= 2'd2;
    else if (grant_request)
      turn <= 2'd0;
  end

  // drain bookkeeping
  always_ff @(posedge clk) begin
    drain_entry <= drain_next;
    if (rst_q) begin
      drain_set    <= '0;
      drain_issued <= '0;
      drain_any    <= 1'b0;
    end else begin
      drain_any    <= drain_candidates != '0;
      if (emu_q)
        drain_set <= entry_valid & ~free_mask;
      else
        drain_set <= drain_set & entry_valid;
      drain_issued <= drain_issued & entry_valid;
      if (grant_drain)
        drain_issued[drain_entry] <= 1'b1;
    end
  end

  // FLUSHes written towards the model and FLUSH_ACKs passed. A link reset
  // clears neither, since a FLUSH written before it is still delivered and
  // answered. While the reset lasts, flush_last is set to the FLUSH_ACK count
  // that the answer to the reset's own FLUSH completes. The FLUSHes written
  // before the reset are answered first, and the reset's FLUSH is the next
  // one written, however late, because the reset drops any FLUSH that an
  // earlier reset issued and has not yet written.

  always_comb begin
    flush_written = '0;
    for (int k = 0; k < 2; k++)
      flush_written = flush_written + 2'(isnp_wr_valid[k] && hdr_opcode(isnp_wr_data[k].hdr) == OP_FLUSH);
  end

  always_ff @(posedge clk) begin
    if (emu_q) begin
      flush_sent  <= '0;
      flush_acked <= '0;
      flush_last  <= FLUSH_WIDTH'(1);
    end else begin
      flush_sent  <= flush_sent + FLUSH_WIDTH'(flush_written);
      flush_acked <= flush_acked + FLUSH_WIDTH'(d_done);
      if (rst_q)
        flush_last <= flush_sent + FLUSH_WIDTH'(flush_written) + FLUSH_WIDTH'(1);
    end
  end

  // Events for the egress request queue have no reset, so that a FLUSH_ACK
  // passed and counted just before a link reset is also released.
  always_ff @(posedge clk) begin
    ereq_done_valid <= d_done;
    ereq_give_valid <= d_give || d_carried;
  end

  // recovery and flush
  always_ff @(posedge clk) begin
    if (rst_q) begin
      recovery      <= 1'b1;
      flush_pending <= 1'b1;
      flush_issued  <= 1'b0;
      flush_valid   <= 1'b0;
    end else begin
      flush_valid <= flush_pending && !emu_q;
      if (flush_pending && !emu_q) begin
        flush_pending <= 1'b0;
        flush_issued  <= 1'b1;
      end
      if (d_end_recovery || (emu_q && flush_issued))
        recovery <= 1'b0;
    end
  end

endmodule
