// Four-entry asynchronous FIFO for credit messages, receive domain to core domain
module tm_port_message_fifo #(
  parameter int WIDTH = 20
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             read_clk,
  input  logic             read_rst_n,

  // Receive side
  output logic             write_fifo_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,

  // Core side
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int ENTRIES = 4;

  function automatic logic [2:0] to_gray(input logic [2:0] count);
    return count ^ (count >> 1);
  endfunction

  logic read_fifo_rst_n;
  logic read_pointer_rst_n;
  logic write_pointer_rst_n;

  // Reset both sides together
  /* verilator lint_off PINCONNECTEMPTY */
  tm_port_reset_bridge u_reset_bridge (
    .a_clk           (read_clk),
    .a_rst_n         (read_rst_n),
    .b_clk           (write_clk),
    .b_rst_n         (write_rst_n),
    .a_fifo_rst_n    (read_fifo_rst_n),
    .a_pointer_rst_n (read_pointer_rst_n),
    .a_peer_up       (),
    .b_fifo_rst_n    (write_fifo_rst_n),
    .b_pointer_rst_n (write_pointer_rst_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Write side, a message is dropped when the FIFO is full
  logic [2:0]       write_count;
  logic [2:0]       write_gray;
  logic [2:0]       read_gray;
  logic [2:0]       read_gray_seen;
  logic             full;
  logic [WIDTH-1:0] entry [ENTRIES];

  tm_sync #(.WIDTH(3)) u_sync_read (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  assign full = (write_gray == {~read_gray_seen[2:1], read_gray_seen[0]});

  always_ff @(posedge write_clk) begin
    if (!write_pointer_rst_n) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write_valid && !full) begin
      write_count <= write_count + 1'b1;
      write_gray <= to_gray(write_count + 1'b1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_valid && !full) begin
      entry[write_count[1:0]] <= write_data;
    end
  end

  // Read side, one message a cycle
  logic [2:0] read_count;
  logic [2:0] write_gray_seen;

  tm_sync #(.WIDTH(3)) u_sync_write (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  always_ff @(posedge read_clk) begin
    if (!read_pointer_rst_n) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (read_fifo_rst_n && (write_gray_seen != read_gray)) begin
      read_count <= read_count + 1'b1;
      read_gray <= to_gray(read_count + 1'b1);
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_fifo_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= (write_gray_seen != read_gray);
    end
  end

  always_ff @(posedge read_clk) begin
    read_data <= entry[read_count[1:0]];
  end

endmodule
