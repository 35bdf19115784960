// Beat FIFO from the core domain to the transmit domain.
// Each of the FIFO_BEATS slots holds one beat with its tag and last flag behind
// its own clock gate, which opens only for a write to that slot. The pointers
// count modulo twice the slot count and cross as Gray codes from the middle of a
// reflected Gray sequence, so that a count that is not a power of two still
// changes one bit per step, wrap included. Each slot freed by the transmit side
// returns to the core domain as one free pulse.
module tm_port_fifo
  import tm_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               tx_clk,
  input  logic               tx_rst_n,
  input  logic               test_mode,

  // Core side
  input  logic               flush,
  input  logic               write_valid,
  input  logic [BEAT_W-1:0]  write_data,
  input  logic [TAG_W-1:0]   write_tag,
  input  logic               write_last,
  output logic               write_ready,
  output logic               free_pulse,
  output logic               transmit_up,

  // Transmit side
  output logic               tx_fifo_rst_n,
  output logic               head_valid,
  output logic               next_valid,
  output logic [TAG_W-1:0]   head_tag,
  output logic               head_last,
  input  logic [1:0]         word_select,
  output logic [63:0]        read_word,
  input  logic               pop
);

  localparam int SLOT_W = BEAT_W + TAG_W + 1;
  localparam int COUNT_MAX = 2 * FIFO_BEATS - 1;
  localparam int GRAY_W = $clog2(2 * FIFO_BEATS);
  localparam int GRAY_OFFSET = ((1 << GRAY_W) - 2 * FIFO_BEATS) / 2;

  function automatic logic [GRAY_W-1:0] pointer_gray(input logic [GRAY_W-1:0] count);
    logic [GRAY_W-1:0] code;
    code = count + GRAY_W'(GRAY_OFFSET);
    return code ^ (code >> 1);
  endfunction

  function automatic logic [GRAY_W-1:0] count_next(input logic [GRAY_W-1:0] count);
    return (count == GRAY_W'(COUNT_MAX)) ? '0 : count + 1'b1;
  endfunction

  logic                core_fifo_rst_n;
  logic                core_pointer_rst_n;
  logic                tx_pointer_rst_n;
  logic                tx_seen_up;

  // Reset both sides together; a flush from the link controller acts as a core reset
  tm_port_reset_bridge u_reset_bridge (
    .a_clk           (core_clk),
    .a_rst_n         (core_rst_n & !flush),
    .b_clk           (tx_clk),
    .b_rst_n         (tx_rst_n),
    .a_fifo_rst_n    (core_fifo_rst_n),
    .a_pointer_rst_n (core_pointer_rst_n),
    .a_peer_up       (tx_seen_up),
    .b_fifo_rst_n    (tx_fifo_rst_n),
    .b_pointer_rst_n (tx_pointer_rst_n)
  );

  assign transmit_up = core_fifo_rst_n & tx_seen_up;
  assign write_ready = core_rst_n & transmit_up;

  // Write pointer
  logic [GRAY_W-1:0]     write_count;
  logic [GRAY_W-1:0]     write_gray;
  logic [FIFO_BEATS-1:0] write_slot;
  logic                  write_enable;

  assign write_enable = write_valid & write_ready;

  always_ff @(posedge core_clk) begin
    if (!core_pointer_rst_n) begin
      write_count <= '0;
      write_gray <= pointer_gray('0);
      write_slot <= FIFO_BEATS'(1);
    end else if (write_enable) begin
      write_count <= count_next(write_count);
      write_gray <= pointer_gray(count_next(write_count));
      write_slot <= {write_slot[FIFO_BEATS-2:0], write_slot[FIFO_BEATS-1]};
    end
  end

  // Beat slots, one clock gate each
  logic [SLOT_W-1:0] slot [FIFO_BEATS];

  for (genvar index = 0; index < FIFO_BEATS; index++) begin : g_slot
    logic              slot_clk;
    logic [SLOT_W-1:0] slot_value;

    tm_clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (write_enable & write_slot[index]),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_value <= {write_last, write_tag, write_data};
    end

    assign slot[index] = slot_value;
  end

  // Freed slots back to the core side
  logic [GRAY_W-1:0] read_gray_seen;
  logic [GRAY_W-1:0] free_count;
  logic [GRAY_W-1:0] free_gray;
  logic [GRAY_W-1:0] read_gray;

  tm_sync #(.WIDTH(GRAY_W)) u_sync_read (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!core_pointer_rst_n) begin
      free_count <= '0;
      free_gray <= pointer_gray('0);
    end else if (core_fifo_rst_n && (free_gray != read_gray_seen)) begin
      free_count <= count_next(free_count);
      free_gray <= pointer_gray(count_next(free_count));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_fifo_rst_n) begin
      free_pulse <= 1'b0;
    end else begin
      free_pulse <= (free_gray != read_gray_seen);
    end
  end

  // Read pointer
  logic [GRAY_W-1:0]     read_count;
  logic [GRAY_W-1:0]     read_gray_next;
  logic [FIFO_BEATS-1:0] read_slot;
  logic [GRAY_W-1:0]     write_gray_seen;

  tm_sync #(.WIDTH(GRAY_W)) u_sync_write (
    .clk (tx_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  always_ff @(posedge tx_clk) begin
    if (!tx_pointer_rst_n) begin
      read_count <= '0;
      read_gray <= pointer_gray('0);
      read_gray_next <= pointer_gray(GRAY_W'(1));
      read_slot <= FIFO_BEATS'(1);
    end else if (pop) begin
      read_count <= count_next(read_count);
      read_gray <= read_gray_next;
      read_gray_next <= pointer_gray(count_next(count_next(read_count)));
      read_slot <= {read_slot[FIFO_BEATS-2:0], read_slot[FIFO_BEATS-1]};
    end
  end

  assign head_valid = (read_gray != write_gray_seen);
  assign next_valid = head_valid && (read_gray_next != write_gray_seen);

  // Head beat
  logic [SLOT_W-1:0] head_slot;

  always_comb begin
    head_slot = '0;
    for (int index = 0; index < FIFO_BEATS; index++) begin
      head_slot = head_slot | (read_slot[index] ? slot[index] : '0);
    end
  end

  assign head_last = head_slot[SLOT_W-1];
  assign head_tag = head_slot[BEAT_W +: TAG_W];
  assign read_word = head_slot[64 * word_select +: 64];

endmodule
