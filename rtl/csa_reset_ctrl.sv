module csa_reset_ctrl #(
  parameter int                     LINK_COPIES = 1,
  parameter int                     EMU_COPIES  = 1,
  parameter logic [LINK_COPIES-1:0] LINK_LATE   = '0
) (
  input  logic                   link_clk,
  input  logic                   link_rst,
  input  logic                   link_busy,
  output logic [LINK_COPIES-1:0] link_xrst,
  output logic                   link_queue_rst,
  output logic                   link_emu_reset,

  input  logic                   emu_clk,
  input  logic                   emu_rst,
  input  logic                   emu_busy,
  output logic [EMU_COPIES-1:0]  emu_xrst,
  output logic                   emu_queue_rst,
  output logic                   emu_link_reset
);


  // link side states
  localparam logic [1:0] LINK_RUN   = 2'd0;
  localparam logic [1:0] LINK_HOLD  = 2'd1;
  localparam logic [1:0] LINK_CLEAR = 2'd2;
  localparam logic [1:0] LINK_DROP  = 2'd3;

  // emulator side states
  localparam logic [1:0] EMU_RUN     = 2'd0;
  localparam logic [1:0] EMU_WAIT    = 2'd1;
  localparam logic [1:0] EMU_CLEAR   = 2'd2;
  localparam logic [1:0] EMU_RELEASE = 2'd3;

  // The link side keeps its queue pointers cleared for at least this many
  // cycles before it lets the emulator side go, and the emulator side waits
  // as many cycles after that, so that each side's cleared pointers have
  // passed the other side's synchronizers before either side runs again.
  localparam int LINK_DWELL   = 4;
  localparam int EMU_SETTLE   = 3;

  logic       link_rst_q;
  logic       link_in_reset;
  logic       link_join;
  logic       link_xrst_next;
  logic       link_xrst_late;
  logic [1:0] link_state;
  logic [1:0] link_state_next;
  logic [2:0] link_dwell;
  logic       link_req;
  logic       link_down;
  logic       emu_down_sync;
  logic       emu_ack_sync;

  logic       emu_rst_q;
  logic       emu_xrst_next;
  logic [1:0] emu_state;
  logic [1:0] emu_state_next;
  logic [1:0] emu_settle;
  logic       emu_down;
  logic       emu_ack;
  logic       link_req_sync;
  logic       link_seen_sync;
  logic       link_down_sync;

  // link side
  csa_sync #(.WIDTH(2)) u_sync_to_link (
    .clk (link_clk),
    .d   ({emu_down, emu_ack}),
    .q   ({emu_down_sync, emu_ack_sync})
  );

  // A link reset alone leaves the queues and line buffers as they are. It
  // joins the handshake only while the emulator side is down or the
  // handshake is already under way, as at power-up, and the handshake then
  // runs as for an emulator reset.
  assign link_in_reset = link_rst || link_rst_q;
  assign link_join     = emu_down_sync || link_state != LINK_RUN;

  always_comb begin
    link_state_next = link_state;
    if (link_in_reset)
      link_state_next = link_join ? LINK_HOLD : LINK_RUN;
    else begin
      case (link_state)
        LINK_RUN: begin
          if (emu_down_sync)
            link_state_next = LINK_HOLD;
        end
        LINK_HOLD: begin
          if (emu_ack_sync)
            link_state_next = LINK_CLEAR;
        end
        LINK_CLEAR: begin
          if (link_dwell == 3'(LINK_DWELL) && !emu_down_sync && !link_busy)
            link_state_next = LINK_DROP;
        end
        default: begin
          if (emu_down_sync)
            link_state_next = LINK_HOLD;
          else if (!emu_ack_sync)
            link_state_next = LINK_RUN;
        end
      endcase
    end
  end

  // The link side acts on the synchronizer output as well, one cycle ahead of
  // the registered reset, so that the emulator side closes erx soon after
  // link_rst_n falls when the reset joins the handshake.
  always_ff @(posedge link_clk) begin
    if (link_rst || link_rst_q)
      link_rst_q <= link_rst;
  end

  always_ff @(posedge link_clk) begin
    link_req <= link_state_next == LINK_HOLD || link_state_next == LINK_CLEAR;
    if (link_in_reset && link_state_next != LINK_RUN)
      link_down <= 1'b1;
    else if (link_state_next == LINK_RUN)
      link_down <= 1'b0;
  end

  always_ff @(posedge link_clk) begin
    link_state     <= link_state_next;
    link_queue_rst <= link_state_next == LINK_CLEAR;
    if (link_state_next != LINK_CLEAR)
      link_dwell <= '0;
    else if (link_dwell != 3'(LINK_DWELL))
      link_dwell <= link_dwell + 3'd1;
  end

  // One crossing reset register for every unit that holds on it, so that
  // each can be placed beside its unit. A copy loads only while it or its
  // input is high, which keeps synthesis from merging the copies.
  // The LINK_LATE copies rise a cycle after the others on a link reset, so
  // that the queue entries of the last beat that lrx took before the reset
  // are still written.
  assign link_xrst_next = link_in_reset || link_state_next != LINK_RUN;
  assign link_xrst_late = link_rst_q || link_state_next != LINK_RUN;

  always_ff @(posedge link_clk) begin
    for (int copy = 0; copy < LINK_COPIES; copy++) begin
      if (LINK_LATE[copy]) begin
        if (link_xrst_late || link_xrst[copy])
          link_xrst[copy] <= link_xrst_late;
      end else begin
        if (link_xrst_next || link_xrst[copy])
          link_xrst[copy] <= link_xrst_next;
      end
    end
  end

  // the emulator's reset is shown also while the link domain is in reset
  always_ff @(posedge link_clk) begin
    if (emu_down_sync)
      link_emu_reset <= 1'b1;
    else if (!link_rst_q && link_state_next == LINK_RUN)
      link_emu_reset <= 1'b0;
  end

  // emulator side
  csa_sync #(.WIDTH(3)) u_sync_to_emu (
    .clk (emu_clk),
    .d   ({link_req, link_emu_reset, link_down}),
    .q   ({link_req_sync, link_seen_sync, link_down_sync})
  );

  always_comb begin
    emu_state_next = emu_state;
    case (emu_state)
      EMU_RUN: begin
        if (link_req_sync)
          emu_state_next = EMU_CLEAR;
      end
      // stay down until the link side has seen it, however short the reset
      EMU_WAIT: begin
        if (link_req_sync && link_seen_sync)
          emu_state_next = EMU_CLEAR;
      end
      EMU_CLEAR: begin
        if (!link_req_sync && !emu_busy)
          emu_state_next = EMU_RELEASE;
      end
      default: begin
        if (link_req_sync)
          emu_state_next = EMU_CLEAR;
        else if (emu_settle == 2'(EMU_SETTLE))
          emu_state_next = EMU_RUN;
      end
    endcase
  end

  always_ff @(posedge emu_clk) begin
    if (emu_rst || emu_rst_q)
      emu_rst_q <= emu_rst;
  end

  always_ff @(posedge emu_clk) begin
    if (emu_rst_q) begin
      emu_state      <= EMU_WAIT;
      emu_settle     <= '0;
      emu_down       <= 1'b1;
      emu_ack        <= 1'b0;
      emu_queue_rst  <= 1'b0;
    end else begin
      emu_state     <= emu_state_next;
      emu_down      <= emu_state_next == EMU_WAIT;
      emu_ack       <= emu_state_next == EMU_CLEAR || emu_state_next == EMU_RELEASE;
      emu_queue_rst <= emu_state_next == EMU_CLEAR;
      if (emu_state_next != EMU_RELEASE)
        emu_settle <= '0;
      else
        emu_settle <= emu_settle + 2'd1;
    end
  end

  assign emu_xrst_next = emu_rst_q || emu_state_next != EMU_RUN;

  always_ff @(posedge emu_clk) begin
    for (int copy = 0; copy < EMU_COPIES; copy++)
      if (emu_xrst_next || emu_xrst[copy])
        emu_xrst[copy] <= emu_xrst_next;
  end

  // the link domain is in a reset that joined the handshake, or still in that handshake
  assign emu_link_reset = link_down_sync;

endmodule
