// Network processor stream driver, fed from the test's request list
module tm_tb_np_driver (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         np_tready,
  output logic [255:0] np_tdata,
  output logic [31:0]  np_tkeep,
  output logic [7:0]   np_tuser,
  output logic         np_tlast,
  output logic         np_tvalid
);

  import tm_tb_pkg::*;

  bit          active = 0;
  logic [31:0] id = '0;
  logic [7:0]  queue = '0;
  int unsigned length = 0;
  bit          from_model = 0;
  int unsigned model_start = 0;
  int unsigned beat = 0;
  bit          discarding = 1;
  logic [31:0] driven_id = '0;
  int unsigned driven_beat = 0;

  initial begin
    np_tvalid = 0;
    np_tdata = '0;
    np_tkeep = '0;
    np_tuser = '0;
    np_tlast = 0;
  end

  // Transfers
  // After every core reset the design drops the stream up to and including
  // its first last beat, so the driver tracks the same boundary.
  always @(posedge core_clk) begin
    if (core_rst_n !== 1) begin
      discarding = 1;
    end else if (np_tvalid && np_tready === 1) begin
      if (beat == 0) begin
        packets_offered++;
        if (!discarding && from_model) begin
          admit_model(queue, length);
        end else if (!discarding) begin
          admit(queue, id, length);
        end
      end
      if (np_tlast) begin
        if (discarding) begin
          reset_discards++;
        end
        discarding = 0;
        active = 0;
      end
      beat++;
    end
  end

  // Next beat, held while np_tready is low
  always @(negedge core_clk) begin
    if (!active && np_requests.size() > 0) begin
      np_request_t request;
      request = np_requests.pop_front();
      active = 1;
      id = next_packet_id;
      next_packet_id++;
      queue = request.queue;
      length = request.length;
      from_model = request.from_model;
      model_start = request.model_start;
      beat = 0;
    end
    np_busy = active || np_requests.size() > 0;
    np_length_now = active ? length : 0;
    np_beat_now = beat;

    // Null bytes carry a filler and later beats another queue id, both of
    // which the design must ignore
    if (active && (!np_tvalid || beat != driven_beat || id != driven_id)) begin
      driven_beat = beat;
      driven_id = id;
      for (int byte_index = 0; byte_index < 32; byte_index++) begin
        if (beat * 32 + byte_index < length) begin
          np_tdata[8*byte_index +: 8] = from_model ? model_bytes[model_start + beat * 32 + byte_index]
                                                   : payload_byte(id, beat * 32 + byte_index);
          np_tkeep[byte_index] = 1;
        end else begin
          np_tdata[8*byte_index +: 8] = 8'hA5;
          np_tkeep[byte_index] = 0;
        end
      end
      np_tlast = (beat * 32 + 32 >= length);
      np_tuser = (beat == 0) ? queue : ~queue;
      np_tvalid = 1;
    end else if (!active) begin
      np_tvalid = 0;
      np_tdata = '0;
      np_tkeep = '0;
      np_tuser = '0;
      np_tlast = 0;
    end
  end

endmodule
