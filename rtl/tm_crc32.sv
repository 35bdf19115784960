// CRC-32 (IEEE 802.3, reflected) over a message taken 8 bytes a cycle.
// The message is fed with lead_bytes zero bytes ahead of its first byte, so
// that it ends on a word boundary. The first word starts from the state that
// reaches all ones after those zero bytes, which makes them cost nothing. The
// data terms of each word are registered in two halves ahead of the state
// loop, so the loop holds only the state matrix and two more XOR inputs.
module tm_crc32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic [2:0]  lead_bytes,
  input  logic [63:0] word,
  output logic [31:0] crc
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // Bitwise LSB-first update, for the constants only
  function automatic logic [31:0] advance(input logic [31:0] state, input logic [63:0] data, input int bits);
    logic [31:0] next;
    next = state;
    for (int index = 0; index < bits; index++) begin
      if (next[0] ^ data[index]) begin
        next = (next >> 1) ^ POLYNOMIAL;
      end else begin
        next = next >> 1;
      end
    end
    return next;
  endfunction

  // Data bits that reach each state bit after one word
  function automatic logic [31:0][63:0] data_masks();
    logic [31:0][63:0] masks;
    logic [31:0]       column;
    for (int data_bit = 0; data_bit < 64; data_bit++) begin
      column = advance(32'h0, 64'h1 << data_bit, 64);
      for (int state_bit = 0; state_bit < 32; state_bit++) begin
        masks[state_bit][data_bit] = column[state_bit];
      end
    end
    return masks;
  endfunction

  // State bits that reach each state bit after one word
  function automatic logic [31:0][31:0] state_masks();
    logic [31:0][31:0] masks;
    logic [31:0]       column;
    for (int source_bit = 0; source_bit < 32; source_bit++) begin
      column = advance(32'h1 << source_bit, 64'h0, 64);
      for (int state_bit = 0; state_bit < 32; state_bit++) begin
        masks[state_bit][source_bit] = column[state_bit];
      end
    end
    return masks;
  endfunction

  // State after the first word of zeros, for each count of lead bytes
  function automatic logic [7:0][31:0] start_states();
    logic [7:0][31:0] states;
    for (int lead = 0; lead < 8; lead++) begin
      states[lead] = advance(32'hFFFFFFFF, 64'h0, 8 * (8 - lead));
    end
    return states;
  endfunction

  localparam logic [31:0][63:0] DATA_MASKS = data_masks();
  localparam logic [31:0][31:0] STATE_MASKS = state_masks();
  localparam logic [7:0][31:0] START_STATES = start_states();

  // Data terms of the low and high half word
  logic [31:0] data_low;
  logic [31:0] data_high;
  logic        data_valid;
  logic        data_first;
  logic [2:0]  data_lead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int state_bit = 0; state_bit < 32; state_bit++) begin
      data_low[state_bit] <= ^(word[31:0] & DATA_MASKS[state_bit][31:0]);
      data_high[state_bit] <= ^(word[63:32] & DATA_MASKS[state_bit][63:32]);
    end
    data_first <= word_first;
    data_lead <= lead_bytes;
  end

  // State loop
  logic [31:0] state;
  logic [31:0] state_term;

  always_comb begin
    for (int state_bit = 0; state_bit < 32; state_bit++) begin
      state_term[state_bit] = ^(state & STATE_MASKS[state_bit]);
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      if (data_first) begin
        state <= START_STATES[data_lead] ^ data_low ^ data_high;
      end else begin
        state <= state_term ^ data_low ^ data_high;
      end
    end
  end

  assign crc = ~state;

endmodule
