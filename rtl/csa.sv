module csa #(
  parameter int HDR_QUEUE_DEPTH = 8
) (
  // west edge, link layer
  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic         lrx_valid,
  output logic         lrx_ready,
  input  logic [255:0] lrx_data,
  input  logic [5:0]   lrx_slot,
  input  logic         lrx_first,
  output logic [7:0]   lrx_crd,
  output logic         ltx_valid,
  input  logic         ltx_ready,
  output logic [255:0] ltx_data,
  output logic [5:0]   ltx_slot,
  output logic         ltx_first,
  input  logic [7:0]   ltx_crd,

  // east edge, emulator transport
  input  logic         emu_clk,
  input  logic         emu_rst_n,
  input  logic         erx_valid,
  output logic         erx_ready,
  input  logic [255:0] erx_data,
  input  logic [5:0]   erx_slot,
  output logic [7:0]   erx_crd,
  output logic         etx_valid,
  input  logic         etx_ready,
  output logic [255:0] etx_data,
  output logic [5:0]   etx_slot,
  input  logic [7:0]   etx_crd,

  // north edge, configuration
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [11:0]  csr_awaddr,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [11:0]  csr_araddr,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_irq,

  // south edge, test
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  import csa_pkg::*;

  localparam int COUNT_WIDTH = $clog2(HDR_QUEUE_DEPTH) + 2;

  // The egress queues keep each entry until its message has been sent whole
  // on ltx, so that a link reset loses none. Two more places than the ingress
  // queues cover the time that a message spends in the filter and the packer.
  localparam int EGRESS_DEPTH = HDR_QUEUE_DEPTH + 6;
  localparam int EGRESS_FREE_WIDTH = $clog2(EGRESS_DEPTH + 1);
  localparam int FREE_WIDTH  = $clog2(HDR_QUEUE_DEPTH + 1);

  // crossing reset copies, one for each unit that holds on it
  localparam int HOLD_IREQ   = 0;
  localparam int HOLD_ISNP   = 1;
  localparam int HOLD_IRSP   = 2;
  localparam int HOLD_EREQ   = 3;
  localparam int HOLD_ESNP   = 4;
  localparam int HOLD_ERSP   = 5;
  localparam int HOLD_ILINES = 6;
  localparam int HOLD_ELINES = 7;
  localparam int HOLD_PORT   = 8;
  localparam int HOLD_EMU_TX = 9;
  localparam int LINK_HOLDS  = 9;
  localparam int EMU_HOLDS   = 10;

  // the ingress writers and the unpacker hold a cycle later on a link reset
  localparam logic [LINK_HOLDS-1:0] LINK_LATE = LINK_HOLDS'((1 << HOLD_IREQ) | (1 << HOLD_ISNP) | (1 << HOLD_IRSP) |
                                                            (1 << HOLD_ILINES) | (1 << HOLD_PORT));

  // chains are stitched by the flow
  assign scan_out = '0;

  // clocks
  logic link_domain_clk;
  logic emu_domain_clk;
  logic cfg_domain_clk;

  csa_occ u_link_occ (
    .clk_in    (link_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (link_domain_clk)
  );

  csa_occ u_emu_occ (
    .clk_in    (emu_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (emu_domain_clk)
  );

  csa_clock_mux u_cfg_clock_mux (
    .clk_in    (cfg_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_domain_clk)
  );

  // resets
  logic link_rst;
  logic emu_rst;
  logic cfg_rst;
  logic [LINK_HOLDS-1:0] link_xrst;
  logic link_queue_rst;
  logic link_emu_reset;
  logic link_busy;
  logic [EMU_HOLDS-1:0] emu_xrst;
  logic emu_queue_rst;
  logic emu_link_reset;
  logic emu_busy;

  csa_reset_sync u_link_reset_sync (
    .clk   (link_domain_clk),
    .rst_n (link_rst_n),
    .rst   (link_rst)
  );

  csa_reset_sync u_emu_reset_sync (
    .clk   (emu_domain_clk),
    .rst_n (emu_rst_n),
    .rst   (emu_rst)
  );

  csa_reset_sync u_cfg_reset_sync (
    .clk   (cfg_domain_clk),
    .rst_n (cfg_rst_n),
    .rst   (cfg_rst)
  );

  csa_reset_ctrl #(.LINK_COPIES(LINK_HOLDS), .EMU_COPIES(EMU_HOLDS), .LINK_LATE(LINK_LATE)) u_reset_ctrl (
    .link_clk       (link_domain_clk),
    .link_rst       (link_rst),
    .link_busy      (link_busy),
    .link_xrst      (link_xrst),
    .link_queue_rst (link_queue_rst),
    .link_emu_reset (link_emu_reset),
    .emu_clk        (emu_domain_clk),
    .emu_rst        (emu_rst),
    .emu_busy       (emu_busy),
    .emu_xrst       (emu_xrst),
    .emu_queue_rst  (emu_queue_rst),
    .emu_link_reset (emu_link_reset)
  );

  // ingress queues, link to emulator
  logic [1:0]             ireq_wr_valid;
  logic [1:0]             irsp_wr_valid;
  msg_t [1:0]             ingress_wr_data;
  logic [FREE_WIDTH-1:0]  ireq_wr_freed;
  logic [COUNT_WIDTH-1:0] ireq_wr_count;
  logic [COUNT_WIDTH-1:0] ireq_wr_read_count;
  logic [1:0]             ireq_rd_avail;
  msg_t [1:0]             ireq_rd_ahead;
  logic [1:0]             ireq_rd_take;
  msg_t [1:0]             ireq_rd_last_data;
  logic [1:0]             isnp_wr_valid;
  msg_t [1:0]             isnp_wr_data;
  logic [FREE_WIDTH-1:0]  isnp_wr_free;
  logic [1:0]             isnp_rd_avail;
  msg_t [1:0]             isnp_rd_ahead;
  logic [1:0]             isnp_rd_take;
  msg_t [1:0]             isnp_rd_last_data;
  logic [FREE_WIDTH-1:0]  irsp_wr_freed;
  logic [COUNT_WIDTH-1:0] irsp_wr_count;
  logic [COUNT_WIDTH-1:0] irsp_wr_read_count;
  logic [1:0]             irsp_rd_avail;
  msg_t [1:0]             irsp_rd_ahead;
  logic [1:0]             irsp_rd_take;
  msg_t [1:0]             irsp_rd_last_data;

  // the emulator transmitter schedules on the data flag and line of the head entries
  localparam msg_t SCHEDULE_BITS = '{line: '1, hdr: 128'(1) << 64};

  // The request and response queues show a take to their writer at once:
  // the unpacker refills a place only after a credit round trip over lrx,
  // which outlasts the emulator transmitter's copy of the header in the
  // cycle after the take. The filter writes the snoop queue by its free
  // count, so that queue shows a take one cycle late.
  csa_hdr_queue #(.DEPTH(HDR_QUEUE_DEPTH), .WIDTH($bits(msg_t)), .SHOW_DELAY(0), .AHEAD_BITS(SCHEDULE_BITS)) u_ireq_queue (
    .wr_clk        (link_domain_clk),
    .wr_rst        (link_queue_rst),
    .wr_hold       (link_xrst[HOLD_IREQ]),
    .wr_valid      (ireq_wr_valid),
    .wr_data       (ingress_wr_data),
    .wr_free       (),
    .wr_count      (ireq_wr_count),
    .wr_read_count (ireq_wr_read_count),
    .wr_freed      (ireq_wr_freed),
    .rd_clk        (emu_domain_clk),
    .rd_rst        (emu_queue_rst),
    .rd_hold       (emu_xrst[HOLD_IREQ]),
    .rd_avail      (ireq_rd_avail),
    .rd_data       (),
    .rd_ahead      (ireq_rd_ahead),
    .rd_take       (ireq_rd_take),
    .rd_last_data  (ireq_rd_last_data),
    .rd_match_key  ('0),
    .rd_match      (),
    .rd_match_pos  (),
    .rd_rewind      (1'b0),
    .rd_done_valid  ('0),
    .rd_done_pos    ('0),
    .rd_give_valid  ('0),
    .rd_give_pos    ('0),
    .rd_give_freed  ('0),
    .rd_pos         (),
    .rd_done        (),
    .rd_given       (),
    .rd_given_freed ()
  );

  csa_hdr_queue #(.DEPTH(HDR_QUEUE_DEPTH), .WIDTH($bits(msg_t)), .SHOW_DELAY(1), .AHEAD_BITS(SCHEDULE_BITS)) u_isnp_queue (
    .wr_clk        (link_domain_clk),
    .wr_rst        (link_queue_rst),
    .wr_hold       (link_xrst[HOLD_ISNP]),
    .wr_valid      (isnp_wr_valid),
    .wr_data       (isnp_wr_data),
    .wr_free       (isnp_wr_free),
    .wr_count      (),
    .wr_read_count (),
    .wr_freed      (),
    .rd_clk        (emu_domain_clk),
    .rd_rst        (emu_queue_rst),
    .rd_hold       (emu_xrst[HOLD_ISNP]),
    .rd_avail      (isnp_rd_avail),
    .rd_data       (),
    .rd_ahead      (isnp_rd_ahead),
    .rd_take       (isnp_rd_take),
    .rd_last_data  (isnp_rd_last_data),
    .rd_match_key  ('0),
    .rd_match      (),
    .rd_match_pos  (),
    .rd_rewind      (1'b0),
    .rd_done_valid  ('0),
    .rd_done_pos    ('0),
    .rd_give_valid  ('0),
    .rd_give_pos    ('0),
    .rd_give_freed  ('0),
    .rd_pos         (),
    .rd_done        (),
    .rd_given       (),
    .rd_given_freed ()
  );

  csa_hdr_queue #(.DEPTH(HDR_QUEUE_DEPTH), .WIDTH($bits(msg_t)), .SHOW_DELAY(0), .AHEAD_BITS(SCHEDULE_BITS)) u_irsp_queue (
    .wr_clk        (link_domain_clk),
    .wr_rst        (link_queue_rst),
    .wr_hold       (link_xrst[HOLD_IRSP]),
    .wr_valid      (irsp_wr_valid),
    .wr_data       (ingress_wr_data),
    .wr_free       (),
    .wr_count      (irsp_wr_count),
    .wr_read_count (irsp_wr_read_count),
    .wr_freed      (irsp_wr_freed),
    .rd_clk        (emu_domain_clk),
    .rd_rst        (emu_queue_rst),
    .rd_hold       (emu_xrst[HOLD_IRSP]),
    .rd_avail      (irsp_rd_avail),
    .rd_data       (),
    .rd_ahead      (irsp_rd_ahead),
    .rd_take       (irsp_rd_take),
    .rd_last_data  (irsp_rd_last_data),
    .rd_match_key  ('0),
    .rd_match      (),
    .rd_match_pos  (),
    .rd_rewind      (1'b0),
    .rd_done_valid  ('0),
    .rd_done_pos    ('0),
    .rd_give_valid  ('0),
    .rd_give_pos    ('0),
    .rd_give_freed  ('0),
    .rd_pos         (),
    .rd_done        (),
    .rd_given       (),
    .rd_given_freed ()
  );

  // egress queues, emulator to link
  logic [1:0]             ereq_wr_valid;
  logic [1:0]             esnp_wr_valid;
  logic [1:0]             ersp_wr_valid;
  msg_t [1:0]             egress_wr_data;
  logic [EGRESS_FREE_WIDTH-1:0] ereq_wr_freed;
  logic [1:0]             ereq_rd_avail;
  msg_t [1:0]             ereq_rd_data;
  logic [1:0]             ereq_rd_take;
  logic [EGRESS_FREE_WIDTH-1:0] esnp_wr_freed;
  logic [1:0]             esnp_rd_avail;
  msg_t [1:0]             esnp_rd_data;
  logic [1:0]             esnp_rd_take;
  logic [EGRESS_FREE_WIDTH-1:0] ersp_wr_freed;
  logic [1:0]             ersp_rd_avail;
  msg_t [1:0]             ersp_rd_data;
  logic [1:0]             ersp_rd_take;
  logic [37:0]            filter_line;
  logic                   ereq_rd_evict;
  logic                   esnp_rd_answer;

  // The filter looks for its F1 line among the egress entries that it has not
  // yet taken: DIRTY_EVICTs on the request channel, answers with data on the
  // snoop channel.
  localparam msg_t EVICT_BITS  = '{line: '0, hdr: {64'd0, {38{1'b1}}, 18'd0, 8'hff}};
  localparam msg_t ANSWER_BITS = '{line: '0, hdr: {63'd0, 1'b1, {38{1'b1}}, 26'd0}};

  // replay of the egress queues: entries sent whole on ltx, or consumed by
  // the filter, are released; the rest are taken again after a link reset
  localparam int POS_WIDTH = $clog2(EGRESS_DEPTH / 2) + 1;
  logic                          sent_valid;
  tag_t [1:0]                    sent_tag;
  logic                          sent_late_valid;
  tag_t [1:0]                    sent_late_tag;
  logic                          given_valid;
  tag_t                          given_tag;
  logic                          given_freed;
  logic                          ereq_done_valid;
  logic [3:0]                    ereq_done_pos;
  logic                          ereq_give_valid;
  logic [3:0]                    ereq_give_pos;
  logic [2:0]                    ereq_rd_done_valid;
  logic [2:0][POS_WIDTH-1:0]     ereq_rd_done_pos;
  logic [1:0]                    esnp_rd_done_valid;
  logic [1:0][POS_WIDTH-1:0]     esnp_rd_done_pos;
  logic [1:0]                    ersp_rd_done_valid;
  logic [1:0][POS_WIDTH-1:0]     ersp_rd_done_pos;
  logic [1:0][POS_WIDTH-1:0]     ereq_rd_pos;
  logic [1:0][POS_WIDTH-1:0]     esnp_rd_pos;
  logic [1:0][POS_WIDTH-1:0]     ersp_rd_pos;
  logic [POS_WIDTH-1:0]          ereq_rd_evict_pos;
  logic [1:0][3:0]               ersp_rd_pos_wide;
  logic [1:0]                    ereq_rd_done;
  logic [1:0]                    ereq_rd_given;
  logic [1:0]                    ereq_rd_given_freed;
  logic [1:0]                    esnp_rd_done;
  logic [1:0]                    esnp_rd_given;
  logic [1:0]                    esnp_rd_given_freed;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      ereq_rd_done_valid[k] = sent_valid && sent_tag[k].queue == TAG_EREQ;
      ereq_rd_done_pos[k]   = sent_tag[k].pos[POS_WIDTH-1:0];
      esnp_rd_done_valid[k] = sent_valid && sent_tag[k].queue == TAG_ESNP;
      esnp_rd_done_pos[k]   = sent_tag[k].pos[POS_WIDTH-1:0];
      ersp_rd_done_valid[k] = sent_valid && sent_tag[k].queue == TAG_ERSP;
      ersp_rd_done_pos[k]   = sent_tag[k].pos[POS_WIDTH-1:0];
      ersp_rd_pos_wide[k]   = 4'(ersp_rd_pos[k]);
    end
    ereq_rd_done_valid[2] = ereq_done_valid;
    ereq_rd_done_pos[2]   = ereq_done_pos[POS_WIDTH-1:0];
  end

  // their readers copy an entry in the cycle of its take
  csa_hdr_queue #(.DEPTH(EGRESS_DEPTH), .WIDTH($bits(msg_t)), .SHOW_DELAY(0), .MATCH_BITS(EVICT_BITS), .REPLAY(1'b1), .DONES(3)) u_ereq_queue (
    .wr_clk        (emu_domain_clk),
    .wr_rst        (emu_queue_rst),
    .wr_hold       (emu_xrst[HOLD_EREQ]),
    .wr_valid      (ereq_wr_valid),
    .wr_data       (egress_wr_data),
    .wr_free       (),
    .wr_count      (),
    .wr_read_count (),
    .wr_freed      (ereq_wr_freed),
    .rd_clk        (link_domain_clk),
    .rd_rst        (link_queue_rst),
    .rd_hold       (link_xrst[HOLD_EREQ]),
    .rd_avail      (ereq_rd_avail),
    .rd_data       (ereq_rd_data),
    .rd_ahead      (),
    .rd_take       (ereq_rd_take),
    .rd_last_data  (),
    .rd_match_key  ({6'd0, 64'd0, filter_line, 18'd0, OP_DIRTY_EVICT}),
    .rd_match      (ereq_rd_evict),
    .rd_match_pos  (ereq_rd_evict_pos),
    .rd_rewind      (link_xrst[HOLD_EREQ]),
    .rd_done_valid  (ereq_rd_done_valid),
    .rd_done_pos    (ereq_rd_done_pos),
    .rd_give_valid  ({given_valid && given_tag.queue == TAG_EREQ, ereq_give_valid}),
    .rd_give_pos    ({given_tag.pos[POS_WIDTH-1:0], ereq_give_pos[POS_WIDTH-1:0]}),
    .rd_give_freed  ({given_freed, 1'b0}),
    .rd_pos         (ereq_rd_pos),
    .rd_done        (ereq_rd_done),
    .rd_given       (ereq_rd_given),
    .rd_given_freed (ereq_rd_given_freed)
  );

  csa_hdr_queue #(.DEPTH(EGRESS_DEPTH), .WIDTH($bits(msg_t)), .SHOW_DELAY(0), .MATCH_BITS(ANSWER_BITS), .REPLAY(1'b1), .DONES(2), .GIVES(1)) u_esnp_queue (
    .wr_clk        (emu_domain_clk),
    .wr_rst        (emu_queue_rst),
    .wr_hold       (emu_xrst[HOLD_ESNP]),
    .wr_valid      (esnp_wr_valid),
    .wr_data       (egress_wr_data),
    .wr_free       (),
    .wr_count      (),
    .wr_read_count (),
    .wr_freed      (esnp_wr_freed),
    .rd_clk        (link_domain_clk),
    .rd_rst        (link_queue_rst),
    .rd_hold       (link_xrst[HOLD_ESNP]),
    .rd_avail      (esnp_rd_avail),
    .rd_data       (esnp_rd_data),
    .rd_ahead      (),
    .rd_take       (esnp_rd_take),
    .rd_last_data  (),
    .rd_match_key  ({6'd0, 63'd0, 1'b1, filter_line, 26'd0}),
    .rd_match      (esnp_rd_answer),
    .rd_match_pos  (),
    .rd_rewind      (link_xrst[HOLD_ESNP]),
    .rd_done_valid  (esnp_rd_done_valid),
    .rd_done_pos    (esnp_rd_done_pos),
    .rd_give_valid  (given_valid && given_tag.queue == TAG_ESNP),
    .rd_give_pos    (given_tag.pos[POS_WIDTH-1:0]),
    .rd_give_freed  (given_freed),
    .rd_pos         (esnp_rd_pos),
    .rd_done        (esnp_rd_done),
    .rd_given       (esnp_rd_given),
    .rd_given_freed (esnp_rd_given_freed)
  );

  csa_hdr_queue #(.DEPTH(EGRESS_DEPTH), .WIDTH($bits(msg_t)), .SHOW_DELAY(0), .REPLAY(1'b1), .DONES(2), .GIVES(1)) u_ersp_queue (
    .wr_clk        (emu_domain_clk),
    .wr_rst        (emu_queue_rst),
    .wr_hold       (emu_xrst[HOLD_ERSP]),
    .wr_valid      (ersp_wr_valid),
    .wr_data       (egress_wr_data),
    .wr_free       (),
    .wr_count      (),
    .wr_read_count (),
    .wr_freed      (ersp_wr_freed),
    .rd_clk        (link_domain_clk),
    .rd_rst        (link_queue_rst),
    .rd_hold       (link_xrst[HOLD_ERSP]),
    .rd_avail      (ersp_rd_avail),
    .rd_data       (ersp_rd_data),
    .rd_ahead      (),
    .rd_take       (ersp_rd_take),
    .rd_last_data  (),
    .rd_match_key  ('0),
    .rd_match      (),
    .rd_match_pos  (),
    .rd_rewind      (link_xrst[HOLD_ERSP]),
    .rd_done_valid  (ersp_rd_done_valid),
    .rd_done_pos    (ersp_rd_done_pos),
    .rd_give_valid  (1'b0),
    .rd_give_pos    ('0),
    .rd_give_freed  (1'b0),
    .rd_pos         (ersp_rd_pos),
    .rd_done        (),
    .rd_given       (),
    .rd_given_freed ()
  );

  // line buffers
  logic [5:0]        ilb_wr_line;
  logic              ilb_wr_alloc;
  logic              ilb_wr_release;
  logic [1:0]        ilb_wr_en;
  logic [1:0][5:0]   ilb_wr_idx;
  logic [1:0][1:0]   ilb_wr_quarter;
  logic [3:0]        ilb_wr_swap;
  logic [1:0][127:0] ilb_wr_slot_data;
  logic [6:0]        ilb_wr_lines_freed;
  logic [6:0]        ilb_wr_lines_held;
  logic [1:0]        ilb_rd_en;
  logic [1:0][5:0]   ilb_rd_idx;
  logic [1:0][1:0]   ilb_rd_quarter;
  logic [1:0][127:0] ilb_rd_slot_data;
  logic              ilb_rd_free;
  logic [5:0]        ilb_rd_free_line;
  logic [5:0]        elb_wr_line;
  logic              elb_wr_alloc;
  logic [1:0]        elb_wr_en;
  logic [1:0][5:0]   elb_wr_idx;
  logic [1:0][1:0]   elb_wr_quarter;
  logic [3:0]        elb_wr_swap;
  logic [1:0][127:0] elb_wr_slot_data;
  logic [6:0]        elb_wr_lines_freed;
  logic [1:0]        elb_rd_en;
  logic [1:0][5:0]   elb_rd_idx;
  logic [1:0][1:0]   elb_rd_quarter;
  logic [1:0][127:0] elb_rd_slot_data;
  logic              elb_rd_free;
  logic [5:0]        elb_rd_free_line;

  csa_line_buffer u_ingress_lines (
    .wr_clk         (link_domain_clk),
    .wr_rst         (link_queue_rst),
    .wr_hold        (link_xrst[HOLD_ILINES]),
    .wr_line_avail  (),
    .wr_line        (ilb_wr_line),
    .wr_alloc       (ilb_wr_alloc),
    .wr_release     (ilb_wr_release),
    .wr_en          (ilb_wr_en),
    .wr_idx         (ilb_wr_idx),
    .wr_quarter     (ilb_wr_quarter),
    .wr_swap        (ilb_wr_swap),
    .wr_slot_data   (ilb_wr_slot_data),
    .wr_lines_freed (ilb_wr_lines_freed),
    .wr_lines_held  (ilb_wr_lines_held),
    .rd_clk         (emu_domain_clk),
    .rd_rst         (emu_queue_rst),
    .rd_hold        (emu_xrst[HOLD_ILINES]),
    .rd_en          (ilb_rd_en),
    .rd_idx         (ilb_rd_idx),
    .rd_quarter     (ilb_rd_quarter),
    .rd_slot_data   (ilb_rd_slot_data),
    .rd_free        (ilb_rd_free),
    .rd_free_line   (ilb_rd_free_line)
  );

  csa_line_buffer u_egress_lines (
    .wr_clk         (emu_domain_clk),
    .wr_rst         (emu_queue_rst),
    .wr_hold        (emu_xrst[HOLD_ELINES]),
    .wr_line_avail  (),
    .wr_line        (elb_wr_line),
    .wr_alloc       (elb_wr_alloc),
    .wr_release     (1'b0),
    .wr_en          (elb_wr_en),
    .wr_idx         (elb_wr_idx),
    .wr_quarter     (elb_wr_quarter),
    .wr_swap        (elb_wr_swap),
    .wr_slot_data   (elb_wr_slot_data),
    .wr_lines_freed (elb_wr_lines_freed),
    .wr_lines_held  (),
    .rd_clk         (link_domain_clk),
    .rd_rst         (link_queue_rst),
    // a line is freed once ltx has taken its last slot, also in the cycles in which a link reset begins
    .rd_hold        (1'b0),
    .rd_en          (elb_rd_en),
    .rd_idx         (elb_rd_idx),
    .rd_quarter     (elb_rd_quarter),
    .rd_slot_data   (elb_rd_slot_data),
    .rd_free        (elb_rd_free),
    .rd_free_line   (elb_rd_free_line)
  );

  // link domain units
  logic [1:0]                  snp_valid;
  hdr_t [1:0]                  snp_hdr;
  logic [1:0][COUNT_WIDTH-1:0] snp_rsp_mark;
  logic [1:0]                  snp_credit;
  logic [1:0]                  go_valid;
  logic [1:0][37:0]            go_addr;
  logic [1:0][11:0]            go_txn;
  logic [1:0]                  go_wb_valid;
  logic [1:0][37:0]            go_wb_addr;
  logic                        emu_bad_slot_toggle;
  logic                        lrx_flit;
  logic                        ltx_flit;
  logic                        bad_slot;
  logic                        ans_valid;
  msg_t                        ans_msg;
  tag_t                        ans_tag;
  tag_t                        rqo_tag;
  logic                        ans_from_wb;
  logic [1:0]                  ans_credit;
  logic                        rqo_valid;
  msg_t                        rqo_msg;
  logic                        rqo_track;
  logic                        rqo_credit;
  logic                        wb_done_valid;
  logic [37:0]                 wb_done_addr;
  logic                        snoop_local;
  logic                        snoop_forwarded;
  logic                        back_inval;
  logic                        snoop_timeout;
  logic                        recovery;
  logic [15:0]                 snoop_threshold;

  csa_link_rx #(.HDR_QUEUE_DEPTH(HDR_QUEUE_DEPTH)) u_link_rx (
    .clk                 (link_domain_clk),
    .rst                 (link_rst),
    .xrst                (link_xrst[HOLD_PORT]),
    .lrx_valid           (lrx_valid),
    .lrx_ready           (lrx_ready),
    .lrx_data            (lrx_data),
    .lrx_slot            (lrx_slot),
    .lrx_first           (lrx_first),
    .lrx_crd             (lrx_crd),
    .ireq_wr_valid       (ireq_wr_valid),
    .irsp_wr_valid       (irsp_wr_valid),
    .queue_wr_data       (ingress_wr_data),
    .ireq_wr_freed       (ireq_wr_freed),
    .irsp_wr_freed       (irsp_wr_freed),
    .ireq_wr_count       (ireq_wr_count),
    .ireq_wr_read_count  (ireq_wr_read_count),
    .irsp_wr_count       (irsp_wr_count),
    .irsp_wr_read_count  (irsp_wr_read_count),
    .ilb_wr_line         (ilb_wr_line),
    .ilb_wr_alloc        (ilb_wr_alloc),
    .ilb_wr_release      (ilb_wr_release),
    .ilb_wr_en           (ilb_wr_en),
    .ilb_wr_idx          (ilb_wr_idx),
    .ilb_wr_quarter      (ilb_wr_quarter),
    .ilb_wr_swap         (ilb_wr_swap),
    .ilb_wr_slot_data    (ilb_wr_slot_data),
    .ilb_wr_lines_freed  (ilb_wr_lines_freed),
    .ilb_wr_lines_held   (ilb_wr_lines_held),
    .snp_valid           (snp_valid),
    .snp_hdr             (snp_hdr),
    .snp_rsp_mark        (snp_rsp_mark),
    .snp_credit          (snp_credit),
    .go_valid            (go_valid),
    .go_addr             (go_addr),
    .go_txn              (go_txn),
    .go_wb_valid         (go_wb_valid),
    .go_wb_addr          (go_wb_addr),
    .emu_bad_slot_toggle (emu_bad_slot_toggle),
    .lrx_flit            (lrx_flit),
    .bad_slot            (bad_slot)
  );

  csa_snoop_filter #(.HDR_QUEUE_DEPTH(HDR_QUEUE_DEPTH)) u_snoop_filter (
    .clk                (link_domain_clk),
    .rst                (link_rst),
    .emu_reset          (link_emu_reset),
    .snoop_threshold    (snoop_threshold),
    .snp_valid          (snp_valid),
    .snp_hdr            (snp_hdr),
    .snp_rsp_mark       (snp_rsp_mark),
    .snp_credit         (snp_credit),
    .go_valid           (go_valid),
    .go_addr            (go_addr),
    .go_txn             (go_txn),
    .sent_valid         (sent_late_valid),
    .sent_tag           (sent_late_tag),
    .go_wb_valid        (go_wb_valid),
    .go_wb_addr         (go_wb_addr),
    .ereq_rd_avail      (ereq_rd_avail),
    .ereq_rd_data       (ereq_rd_data),
    .ereq_rd_pos        (4'(ereq_rd_pos[0])),
    .ereq_rd_done       (ereq_rd_done[0]),
    .ereq_rd_given      (ereq_rd_given[0]),
    .ereq_rd_given_freed (ereq_rd_given_freed[0]),
    .ereq_rd_take       (ereq_rd_take),
    .ereq_done_valid    (ereq_done_valid),
    .ereq_done_pos      (ereq_done_pos),
    .ereq_give_valid    (ereq_give_valid),
    .ereq_give_pos      (ereq_give_pos),
    .esnp_rd_avail      (esnp_rd_avail),
    .esnp_rd_data       (esnp_rd_data),
    .esnp_rd_pos        (4'(esnp_rd_pos[0])),
    .esnp_rd_done       (esnp_rd_done[0]),
    .esnp_rd_given      (esnp_rd_given[0]),
    .esnp_rd_given_freed (esnp_rd_given_freed[0]),
    .esnp_rd_take       (esnp_rd_take),
    .ereq_rd_evict      (ereq_rd_evict),
    .ereq_rd_evict_pos  (4'(ereq_rd_evict_pos)),
    .esnp_rd_answer     (esnp_rd_answer),
    .filter_line        (filter_line),
    .irsp_wr_count      (irsp_wr_count),
    .irsp_wr_read_count (irsp_wr_read_count),
    .isnp_wr_valid      (isnp_wr_valid),
    .isnp_wr_data       (isnp_wr_data),
    .isnp_wr_free       (isnp_wr_free),
    .ans_valid          (ans_valid),
    .ans_msg            (ans_msg),
    .ans_tag            (ans_tag),
    .ans_from_wb        (ans_from_wb),
    .ans_credit         (ans_credit),
    .rqo_valid          (rqo_valid),
    .rqo_msg            (rqo_msg),
    .rqo_tag            (rqo_tag),
    .rqo_track          (rqo_track),
    .rqo_credit         (rqo_credit),
    .wb_done_valid      (wb_done_valid),
    .wb_done_addr       (wb_done_addr),
    .snoop_local        (snoop_local),
    .snoop_forwarded    (snoop_forwarded),
    .back_inval         (back_inval),
    .snoop_timeout      (snoop_timeout),
    .recovery           (recovery)
  );

  csa_link_tx u_link_tx (
    .clk              (link_domain_clk),
    .rst              (link_rst),
    .emu_reset        (link_emu_reset),
    .ltx_valid        (ltx_valid),
    .ltx_ready        (ltx_ready),
    .ltx_data         (ltx_data),
    .ltx_slot         (ltx_slot),
    .ltx_first        (ltx_first),
    .ltx_crd          (ltx_crd),
    .ans_valid        (ans_valid),
    .ans_msg          (ans_msg),
    .ans_tag          (ans_tag),
    .ans_from_wb      (ans_from_wb),
    .ans_credit       (ans_credit),
    .rqo_valid        (rqo_valid),
    .rqo_msg          (rqo_msg),
    .rqo_tag          (rqo_tag),
    .rqo_track        (rqo_track),
    .rqo_credit       (rqo_credit),
    .wb_done_valid    (wb_done_valid),
    .wb_done_addr     (wb_done_addr),
    .ersp_rd_avail    (ersp_rd_avail),
    .ersp_rd_data     (ersp_rd_data),
    .ersp_rd_pos      (ersp_rd_pos_wide),
    .ersp_rd_take     (ersp_rd_take),
    .sent_valid       (sent_valid),
    .sent_tag         (sent_tag),
    .sent_late_valid  (sent_late_valid),
    .sent_late_tag    (sent_late_tag),
    .given_valid      (given_valid),
    .given_tag        (given_tag),
    .given_freed      (given_freed),
    .elb_rd_en        (elb_rd_en),
    .elb_rd_idx       (elb_rd_idx),
    .elb_rd_quarter   (elb_rd_quarter),
    .elb_rd_slot_data (elb_rd_slot_data),
    .elb_rd_free      (elb_rd_free),
    .elb_rd_free_line (elb_rd_free_line),
    .ltx_flit         (ltx_flit),
    .link_busy        (link_busy)
  );

  // emulator domain units
  csa_emu_tx u_emu_tx (
    .clk               (emu_domain_clk),
    .rst               (emu_rst),
    .xrst              (emu_xrst[HOLD_EMU_TX]),
    .etx_valid         (etx_valid),
    .etx_ready         (etx_ready),
    .etx_data          (etx_data),
    .etx_slot          (etx_slot),
    .etx_crd           (etx_crd),
    .ireq_rd_avail     (ireq_rd_avail),
    .ireq_rd_ahead     (ireq_rd_ahead),
    .ireq_rd_take      (ireq_rd_take),
    .ireq_rd_last_data (ireq_rd_last_data),
    .isnp_rd_avail     (isnp_rd_avail),
    .isnp_rd_ahead     (isnp_rd_ahead),
    .isnp_rd_take      (isnp_rd_take),
    .isnp_rd_last_data (isnp_rd_last_data),
    .irsp_rd_avail     (irsp_rd_avail),
    .irsp_rd_ahead     (irsp_rd_ahead),
    .irsp_rd_take      (irsp_rd_take),
    .irsp_rd_last_data (irsp_rd_last_data),
    .ilb_rd_en         (ilb_rd_en),
    .ilb_rd_idx        (ilb_rd_idx),
    .ilb_rd_quarter    (ilb_rd_quarter),
    .ilb_rd_slot_data  (ilb_rd_slot_data),
    .ilb_rd_free       (ilb_rd_free),
    .ilb_rd_free_line  (ilb_rd_free_line),
    .busy              (emu_busy)
  );

  csa_emu_rx #(.HDR_QUEUE_DEPTH(EGRESS_DEPTH)) u_emu_rx (
    .clk                (emu_domain_clk),
    .rst                (emu_rst),
    .xrst               (emu_xrst[HOLD_PORT]),
    .link_reset         (emu_link_reset),
    .erx_valid          (erx_valid),
    .erx_ready          (erx_ready),
    .erx_data           (erx_data),
    .erx_slot           (erx_slot),
    .erx_crd            (erx_crd),
    .ereq_wr_valid      (ereq_wr_valid),
    .esnp_wr_valid      (esnp_wr_valid),
    .ersp_wr_valid      (ersp_wr_valid),
    .queue_wr_data      (egress_wr_data),
    .ereq_wr_freed      (ereq_wr_freed),
    .esnp_wr_freed      (esnp_wr_freed),
    .ersp_wr_freed      (ersp_wr_freed),
    .elb_wr_line        (elb_wr_line),
    .elb_wr_alloc       (elb_wr_alloc),
    .elb_wr_en          (elb_wr_en),
    .elb_wr_idx         (elb_wr_idx),
    .elb_wr_quarter     (elb_wr_quarter),
    .elb_wr_swap        (elb_wr_swap),
    .elb_wr_slot_data   (elb_wr_slot_data),
    .elb_wr_lines_freed (elb_wr_lines_freed),
    .bad_slot_toggle    (emu_bad_slot_toggle)
  );

  // registers
  csa_csr u_csr (
    .cfg_clk         (cfg_domain_clk),
    .cfg_rst         (cfg_rst),
    .link_clk        (link_domain_clk),
    .link_rst        (link_rst),
    .csr_awvalid     (csr_awvalid),
    .csr_awready     (csr_awready),
    .csr_awaddr      (csr_awaddr),
    .csr_wvalid      (csr_wvalid),
    .csr_wready      (csr_wready),
    .csr_wdata       (csr_wdata),
    .csr_wstrb       (csr_wstrb),
    .csr_bvalid      (csr_bvalid),
    .csr_bready      (csr_bready),
    .csr_bresp       (csr_bresp),
    .csr_arvalid     (csr_arvalid),
    .csr_arready     (csr_arready),
    .csr_araddr      (csr_araddr),
    .csr_rvalid      (csr_rvalid),
    .csr_rready      (csr_rready),
    .csr_rdata       (csr_rdata),
    .csr_rresp       (csr_rresp),
    .csr_irq         (csr_irq),
    .lrx_flit        (lrx_flit),
    .ltx_flit        (ltx_flit),
    .snoop_local     (snoop_local),
    .snoop_forwarded (snoop_forwarded),
    .back_inval      (back_inval),
    .snoop_timeout   (snoop_timeout),
    .bad_slot        (bad_slot),
    .recovery        (recovery),
    .emu_reset       (link_emu_reset),
    .snoop_threshold (snoop_threshold)
  );

endmodule
