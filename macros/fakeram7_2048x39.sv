// Simulation model of the 2048x39 single-port SRAM macro
module fakeram7_2048x39 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  logic [38:0] memory [2048];

  // Fault injection for the testbench's parity run. With +link_parity_fault=N,
  // every link entry that describes a whole packet of N bytes (valid, start
  // and end of packet set, byte count N) is stored with its parity bit
  // inverted. The fields are kept, as a flipped parity cell would keep them.
  localparam logic [38:0] PARITY_BIT = 39'd1 << 24;

  int fault_bytes = 0;

  initial begin
    if (!$value$plusargs("link_parity_fault=%d", fault_bytes)) begin
      fault_bytes = 0;
    end
  end

  function automatic logic [38:0] stored(input logic [38:0] word);
    if (fault_bytes > 0 && word[23:14] == {3'b111, 7'(fault_bytes)}) begin
      return word ^ PARITY_BIT;
    end
    return word;
  endfunction

  // Read data holds until the next read
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= stored(wd_in);
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
