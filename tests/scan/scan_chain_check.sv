// Shifts a flush, a 0011 pattern and a chain marker through one scan chain
module scan_chain_check #(
  parameter int CHAIN = 0,
  parameter int LENGTH = 1
) (
  input  logic clk,
  input  logic scan_out,
  output logic scan_in,
  output logic done,
  output logic passed,
  output logic inverted,
  output int   mismatches,
  output int   first_mismatch
);

  localparam int PATTERN_BITS = 32;
  localparam int MARKER_BITS = 10;
  localparam int TAIL_BITS = 8;
  localparam int SEQUENCE_BITS = LENGTH + PATTERN_BITS + MARKER_BITS + TAIL_BITS;

  // Marker is the chain number between two ones, most significant bit first
  localparam logic [MARKER_BITS-1:0] MARKER = {1'b1, 8'(CHAIN), 1'b1};

  function automatic logic sequence_bit(int index);
    if (index < LENGTH) begin
      return 1'b0;
    end
    index -= LENGTH;
    if (index < PATTERN_BITS) begin
      return index % 4 >= 2;
    end
    index -= PATTERN_BITS;
    if (index < MARKER_BITS) begin
      return MARKER[MARKER_BITS - 1 - index];
    end
    return 1'b0;
  endfunction

  int cycle;

  initial begin
    scan_in = 1'b0;
    done = 1'b0;
    passed = 1'b0;
    inverted = 1'b0;
    mismatches = 0;
    first_mismatch = -1;

    // Bit i goes in at falling edge i and is due at falling edge i + LENGTH
    for (cycle = 0; cycle < LENGTH + SEQUENCE_BITS; cycle++) begin
      @(negedge clk);
      if (cycle >= LENGTH) begin
        // Polarity from the first flushed bit, held for the whole sequence
        if (cycle == LENGTH && !$isunknown(scan_out)) begin
          inverted = scan_out ^ sequence_bit(0);
        end
        if (scan_out !== (sequence_bit(cycle - LENGTH) ^ inverted)) begin
          if (mismatches == 0) begin
            first_mismatch = cycle - LENGTH;
          end
          mismatches++;
        end
      end
      scan_in = cycle < SEQUENCE_BITS ? sequence_bit(cycle) : 1'b0;
    end

    passed = mismatches == 0;
    done = 1'b1;
  end

endmodule
