// Link controller of the port: DOWN waits for the transmit side and for
// cfg_link_enable low then high. LEARN lets a quiet time pass, so that messages
// and frames of an earlier session have drained, and then takes the session of
// the next message plus one (never 0, which a fabric uses after its own reset).
// INIT asks the transmit side for init frames until a message of the new session
// arrives. In UP a message of any other session means that the fabric has
// restarted, so the link goes DOWN and the beat FIFO is flushed.
module tm_link_control
  import tm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 transmit_up,
  input  logic                 cfg_link_enable,

  // Credit message from the receive lane
  input  logic                 message_valid,
  input  logic [SESSION_W-1:0] message_session,

  // Link state
  output logic                 link_up,
  output logic [SESSION_W-1:0] session,
  output logic                 init_request,
  output logic                 flush,

  // Credit table control
  output logic                 clear_counts,
  output logic                 apply_limit,
  output logic                 message_accepted
);

  // Quiet time in LEARN, longer than a message's way back after the last frame of a session
  localparam int QUIET_CYCLES = 256;
  localparam int QUIET_W = $clog2(QUIET_CYCLES);

  typedef enum logic [1:0] {
    DOWN = 2'd0,
    LEARN = 2'd1,
    INIT = 2'd2,
    UP = 2'd3
  } link_state_t;

  link_state_t          state;
  logic                 enable_seen_low;
  logic [QUIET_W-1:0]   quiet_count;
  logic                 quiet_over;
  logic                 session_match;
  logic                 learn;
  logic                 restart;
  logic                 leave_up;
  logic [SESSION_W-1:0] learned_session;

  assign quiet_over = (quiet_count == QUIET_W'(QUIET_CYCLES - 1));
  assign session_match = (message_session == session);
  assign learn = (state == LEARN) && quiet_over && message_valid;
  assign restart = (state == UP) && message_valid && !session_match;
  assign leave_up = (state == UP) && (!transmit_up || restart);
  assign learned_session = (message_session == '1) ? SESSION_W'(1) : message_session + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DOWN;
      session <= '0;
      enable_seen_low <= 1'b0;
      quiet_count <= '0;
    end else begin
      if (leave_up) begin
        enable_seen_low <= 1'b0;
      end else if (state != UP && !cfg_link_enable) begin
        enable_seen_low <= 1'b1;
      end

      if (!transmit_up) begin
        state <= DOWN;
      end else begin
        case (state)
          DOWN: begin
            if (enable_seen_low && cfg_link_enable) begin
              state <= LEARN;
            end
            quiet_count <= '0;
          end
          LEARN: begin
            if (!quiet_over) begin
              quiet_count <= quiet_count + 1'b1;
            end else if (message_valid) begin
              session <= learned_session;
              state <= INIT;
            end
          end
          INIT: begin
            if (message_valid && session_match) begin
              state <= UP;
            end
          end
          UP: begin
            if (restart) begin
              state <= DOWN;
            end
          end
          default: begin
            state <= DOWN;
          end
        endcase
      end
    end
  end

  // Outputs; the request rises a cycle after the session is set, so both cross settled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_request <= 1'b0;
      flush <= 1'b0;
    end else begin
      init_request <= (state == INIT) && transmit_up;
      flush <= restart;
    end
  end

  assign link_up = (state == UP);
  assign clear_counts = (state == INIT) && message_valid && session_match;
  assign apply_limit = ((state == INIT) || (state == UP)) && message_valid && session_match;
  assign message_accepted = apply_limit || learn;

endmodule
