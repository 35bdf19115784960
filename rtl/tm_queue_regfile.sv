// Head (H) and tail (T) tables, four 16-bit queue entries per row
module tm_queue_regfile (
  input  logic        clk,

  input  logic        head_read,
  input  logic [5:0]  head_read_row,
  output logic [63:0] head_read_data,
  input  logic        head_write,
  input  logic [5:0]  head_write_row,
  input  logic [63:0] head_write_data,
  input  logic [63:0] head_write_mask,

  input  logic        tail_read,
  input  logic [5:0]  tail_read_row,
  output logic [63:0] tail_read_data,
  input  logic        tail_write,
  input  logic [5:0]  tail_write_row,
  input  logic [63:0] tail_write_data,
  input  logic [63:0] tail_write_mask
);

  fakeregfile_64x64 u_head (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (head_read),
    .wen_in    (head_write),
    .raddr_in  (head_read_row),
    .waddr_in  (head_write_row),
    .wdata_in  (head_write_data),
    .wmask_in  (head_write_mask),
    .rdata_out (head_read_data)
  );

  fakeregfile_64x64 u_tail (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (tail_read),
    .wen_in    (tail_write),
    .raddr_in  (tail_read_row),
    .waddr_in  (tail_write_row),
    .wdata_in  (tail_write_data),
    .wmask_in  (tail_write_mask),
    .rdata_out (tail_read_data)
  );

endmodule
