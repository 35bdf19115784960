// Credit receive lane and credit table.
// The receive domain frames messages of exactly three valid bytes and passes them
// through a small asynchronous FIFO. In the core domain the link controller
// decides which messages count, and every destination keeps its limit and the
// frames taken, from which a registered two-bit level is worked out.
module tm_credit_rx
  import tm_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   rx_clk,
  input  logic                   rx_rst_n,

  // Receive lane
  input  logic [7:0]             rx_data,
  input  logic                   rx_valid,

  // Core side
  input  logic                   transmit_up,
  input  logic                   cfg_link_enable,
  input  logic                   credit_take,
  input  logic [3:0]             credit_take_dest,
  output logic [2*NUM_DESTS-1:0] credit_level,
  output logic                   stat_link_up,
  output logic [SESSION_W-1:0]   stat_session,
  output logic [15:0]            stat_credit_messages,

  // Link state for the transmit side
  output logic                   init_request,
  output logic [SESSION_W-1:0]   session,
  output logic                   flush
);

  localparam int MESSAGE_W = SESSION_W + 4 + CREDIT_W;

  // Receive lane capture
  logic [7:0] lane_data;
  logic       lane_valid;

  always_ff @(posedge rx_clk) begin
    lane_data <= rx_data;
    lane_valid <= rx_valid;
  end

  // Message framing: exactly three bytes with valid high, then valid low.
  // After a reset nothing counts until valid has been seen low.
  logic                 rx_fifo_rst_n;
  logic                 armed;
  logic [2:0]           run_length;
  logic [7:0]           first_byte;
  logic [7:0]           second_byte;
  logic [7:0]           third_byte;
  logic                 message_push;
  logic [MESSAGE_W-1:0] message_word;

  always_ff @(posedge rx_clk) begin
    if (!rx_fifo_rst_n) begin
      armed <= 1'b0;
      run_length <= '0;
    end else if (lane_valid) begin
      if (run_length != 3'd4) begin
        run_length <= run_length + 1'b1;
      end
    end else begin
      armed <= 1'b1;
      run_length <= '0;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (lane_valid) begin
      first_byte <= second_byte;
      second_byte <= third_byte;
      third_byte <= lane_data;
    end
  end

  // Registered once more, because the next message may start shifting the bytes right away
  always_ff @(posedge rx_clk) begin
    if (!rx_fifo_rst_n) begin
      message_push <= 1'b0;
    end else begin
      message_push <= armed && !lane_valid && (run_length == 3'd3) && (third_byte[3:0] == 4'b0000);
    end
  end

  always_ff @(posedge rx_clk) begin
    message_word <= {first_byte, second_byte, third_byte[7:4]};
  end

  // Messages into the core domain
  logic                 message_valid;
  logic [MESSAGE_W-1:0] message;
  logic [SESSION_W-1:0] message_session;
  logic [3:0]           message_dest;
  logic [CREDIT_W-1:0]  message_limit;

  tm_port_message_fifo #(.WIDTH(MESSAGE_W)) u_message_fifo (
    .write_clk        (rx_clk),
    .write_rst_n      (rx_rst_n),
    .read_clk         (core_clk),
    .read_rst_n       (core_rst_n),
    .write_fifo_rst_n (rx_fifo_rst_n),
    .write_valid      (message_push),
    .write_data       (message_word),
    .read_valid       (message_valid),
    .read_data        (message)
  );

  assign {message_session, message_dest, message_limit} = message;

  // Link controller
  logic clear_counts;
  logic apply_limit;
  logic message_accepted;

  tm_link_control u_link_control (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .transmit_up      (transmit_up),
    .cfg_link_enable  (cfg_link_enable),
    .message_valid    (message_valid),
    .message_session  (message_session),
    .link_up          (stat_link_up),
    .session          (session),
    .init_request     (init_request),
    .flush            (flush),
    .clear_counts     (clear_counts),
    .apply_limit      (apply_limit),
    .message_accepted (message_accepted)
  );

  assign stat_session = session;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stat_credit_messages <= '0;
    end else if (message_accepted) begin
      stat_credit_messages <= stat_credit_messages + 1'b1;
    end
  end

  // Table updates a cycle behind the link controller, which keeps the message's
  // decision away from the fan-out to every counter. The table counts as up one
  // cycle after the link, once the update that opened the session has landed.
  logic                 table_up;
  logic                 table_clear;
  logic [NUM_DESTS-1:0] table_write;
  logic [CREDIT_W-1:0]  table_limit;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      table_up <= 1'b0;
      table_clear <= 1'b0;
      table_write <= '0;
    end else begin
      table_up <= stat_link_up;
      table_clear <= clear_counts;
      table_write <= apply_limit ? (NUM_DESTS'(1) << message_dest) : '0;
    end
  end

  always_ff @(posedge core_clk) begin
    table_limit <= message_limit;
  end

  // Limits and frames taken, a new session starts both from 0
  logic [CREDIT_W-1:0] limit [NUM_DESTS];
  logic [CREDIT_W-1:0] taken [NUM_DESTS];

  for (genvar dest = 0; dest < NUM_DESTS; dest++) begin : g_dest
    logic                take_here;
    logic [CREDIT_W-1:0] credit;
    logic [1:0]          level;

    assign take_here = credit_take && (credit_take_dest == 4'(dest)) && table_up;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n || table_clear) begin
        taken[dest] <= '0;
      end else if (take_here) begin
        taken[dest] <= taken[dest] + 1'b1;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        limit[dest] <= '0;
      end else if (table_write[dest]) begin
        limit[dest] <= table_limit;
      end else if (table_clear) begin
        limit[dest] <= '0;
      end
    end

    // Level: the credit saturated at 3, and 0 when the difference reads as negative.
  // A take in cycle t shows in credit_level from cycle t+2.
    assign credit = limit[dest] - taken[dest];

    always_comb begin
      if (credit[CREDIT_W-1]) begin
        level = 2'd0;
      end else if (credit[CREDIT_W-2:2] != '0) begin
        level = 2'd3;
      end else begin
        level = credit[1:0];
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        credit_level[2*dest +: 2] <= 2'd0;
      end else begin
        credit_level[2*dest +: 2] <= table_up ? level : 2'd0;
      end
    end
  end

endmodule
