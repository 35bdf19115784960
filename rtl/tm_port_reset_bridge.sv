// Resets both sides of an asynchronous FIFO together. A side in its own reset
// holds its request low until the other side has reported its FIFO side in reset,
// so even a short reset reaches both sides. A side's FIFO reset follows its own
// request and the other side's request seen through a synchronizer. Its pointers
// are cleared only once the other side has reported, so that neither side sees
// the other's pointer jump while it runs.
module tm_port_reset_bridge (
  input  logic a_clk,
  input  logic a_rst_n,
  input  logic b_clk,
  input  logic b_rst_n,
  output logic a_fifo_rst_n,
  output logic a_pointer_rst_n,
  output logic a_peer_up,
  output logic b_fifo_rst_n,
  output logic b_pointer_rst_n
);

  logic a_wait;
  logic a_request_n;
  logic a_report_n;
  logic b_wait;
  logic b_request_n;
  logic b_report_n;
  logic b_request_seen_n;
  logic b_report_seen_n;
  logic a_request_seen_n;
  logic a_report_seen_n;

  // Side A
  tm_sync #(.WIDTH(2)) u_sync_a (
    .clk (a_clk),
    .d   ({b_request_n, b_report_n}),
    .q   ({b_request_seen_n, b_report_seen_n})
  );

  always_ff @(posedge a_clk) begin
    if (!a_rst_n) begin
      a_wait <= 1'b1;
      a_request_n <= 1'b0;
      a_fifo_rst_n <= 1'b0;
      a_report_n <= 1'b0;
    end else begin
      a_wait <= a_wait & b_report_seen_n;
      a_request_n <= !a_wait;
      a_fifo_rst_n <= a_request_n & b_request_seen_n;
      a_report_n <= a_fifo_rst_n;
    end
  end

  assign a_pointer_rst_n = a_fifo_rst_n | b_report_seen_n;
  assign a_peer_up = b_report_seen_n;

  // Side B
  tm_sync #(.WIDTH(2)) u_sync_b (
    .clk (b_clk),
    .d   ({a_request_n, a_report_n}),
    .q   ({a_request_seen_n, a_report_seen_n})
  );

  always_ff @(posedge b_clk) begin
    if (!b_rst_n) begin
      b_wait <= 1'b1;
      b_request_n <= 1'b0;
      b_fifo_rst_n <= 1'b0;
      b_report_n <= 1'b0;
    end else begin
      b_wait <= b_wait & a_report_seen_n;
      b_request_n <= !b_wait;
      b_fifo_rst_n <= b_request_n & a_request_seen_n;
      b_report_n <= b_fifo_rst_n;
    end
  end

  assign b_pointer_rst_n = b_fifo_rst_n | a_report_seen_n;

endmodule
