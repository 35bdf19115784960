// Frame builder of the transmit domain, one lane cycle of 8 bytes a clock.
// A sequencer picks the next frame on the last lane cycle of the current one
// (init frames while the link initializes, then count frames every 256 lane
// cycles and data frames whenever a whole cell is in the FIFO), so frames follow
// each other without gaps. The payload sits 4 bytes off the lane cycle behind the
// 12-byte header, so each lane cycle takes the low half of the word read now and
// the high half of the word read before. The CRC runs two cycles behind on the
// same words, and the frame is delayed to meet it at the insertion stage.
module tm_framer
  import tm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Link state from the core domain
  input  logic                 init_request,
  input  logic [SESSION_W-1:0] session,

  // FIFO head
  input  logic                 head_valid,
  input  logic                 next_valid,
  input  logic [TAG_W-1:0]     head_tag,
  input  logic                 head_last,
  output logic [1:0]           word_select,
  input  logic [63:0]          read_word,
  output logic                 pop,

  // Lane cycle out
  output logic [63:0]          lane_word,
  output logic                 lane_marker
);

  localparam logic [3:0] TYPE_DATA = 4'd1;
  localparam logic [3:0] TYPE_INIT = 4'd2;
  localparam logic [3:0] TYPE_COUNT = 4'd3;
  localparam int HEADER_BYTES = 12;

  // Link state into this domain
  logic                 init_mode;
  logic [SESSION_W-1:0] frame_session;

  tm_sync #(.WIDTH(SESSION_W + 1)) u_sync_link (
    .clk (clk),
    .d   ({init_request, session}),
    .q   ({init_mode, frame_session})
  );

  // Link up from the end of initialization; every way out of UP resets this side
  logic init_seen;
  logic link_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_seen <= 1'b0;
      link_up <= 1'b0;
    end else begin
      init_seen <= init_seen | init_mode;
      link_up <= init_seen & !init_mode;
    end
  end

  // Frame timers
  logic [7:0] lane_timer;
  logic       init_due;
  logic       count_due;
  logic       start_init;
  logic       start_count;
  logic       start_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_timer <= '0;
      init_due <= 1'b1;
      count_due <= 1'b0;
    end else begin
      lane_timer <= lane_timer + 1'b1;

      if (!init_mode || lane_timer[5:0] == 6'd63) begin
        init_due <= 1'b1;
      end else if (start_init) begin
        init_due <= 1'b0;
      end

      if (!link_up) begin
        count_due <= 1'b0;
      end else if (lane_timer == 8'd255) begin
        count_due <= 1'b1;
      end else if (start_count) begin
        count_due <= 1'b0;
      end
    end
  end

  // Current frame
  logic                 frame_busy;
  logic [3:0]           frame_cycle;
  logic [3:0]           frame_last_cycle;
  logic [3:0]           frame_words;
  logic [2:0]           frame_last_bytes;
  logic [6:0]           frame_message_bytes;
  logic [2:0]           frame_lead_bytes;
  logic [63:0]          frame_header;
  logic                 frame_end;

  assign frame_end = !frame_busy || (frame_cycle == frame_last_cycle);

  // Next frame choice
  logic [5:0]           head_bytes_minus_1;
  logic                 head_whole;

  assign head_bytes_minus_1 = head_tag[TAG_BYTES_LSB +: 6];
  assign head_whole = head_valid && (head_last || next_valid);
  assign start_init = frame_end && init_mode && init_due;
  assign start_count = frame_end && !init_mode && link_up && count_due;
  assign start_data = frame_end && !init_mode && link_up && !count_due && head_whole;

  // Session counters
  logic [15:0]          sequence_number;
  logic [CREDIT_W-1:0]  data_count [NUM_DESTS];
  logic [3:0]           count_destination;
  logic [3:0]           head_destination;

  assign head_destination = head_tag[TAG_DEST_LSB +: 4];

  // A data frame is counted in its header cycle, which is at least two cycles ahead of the next frame choice
  logic       data_started;
  logic [3:0] started_destination;

  always_ff @(posedge clk) begin
    started_destination <= head_destination;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || init_mode) begin
      data_started <= 1'b0;
      sequence_number <= '0;
      count_destination <= '0;
    end else begin
      data_started <= start_data;
      if (data_started) begin
        sequence_number <= sequence_number + 1'b1;
      end
      if (start_count) begin
        count_destination <= count_destination + 1'b1;
      end
    end
  end

  for (genvar dest = 0; dest < NUM_DESTS; dest++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n || init_mode) begin
        data_count[dest] <= '0;
      end else if (data_started && started_destination == 4'(dest)) begin
        data_count[dest] <= data_count[dest] + 1'b1;
      end
    end
  end

  // Headers, byte 0 in bits 7:0
  logic [63:0]          init_header;
  logic [63:0]          count_header;
  logic [63:0]          data_header;
  logic [CREDIT_W-1:0]  count_value;

  assign count_value = data_count[count_destination];

  always_comb begin
    init_header = '0;
    init_header[7:0] = {TYPE_INIT, frame_session};

    count_header = '0;
    count_header[7:0] = {TYPE_COUNT, frame_session};
    count_header[15:8] = {4'b0000, count_destination};
    count_header[63:48] = {4'b0000, count_value};

    data_header = '0;
    data_header[7:0] = {TYPE_DATA, frame_session};
    data_header[15:8] = {head_tag[TAG_CLASS_LSB +: 2], head_tag[TAG_DEST_LSB +: 6]};
    data_header[23:16] = {head_tag[TAG_SOP], head_tag[TAG_EOP], head_bytes_minus_1};
    data_header[47:32] = sequence_number;
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_busy <= 1'b0;
      frame_cycle <= '0;
    end else if (frame_end) begin
      frame_busy <= start_init || start_count || start_data;
      frame_cycle <= '0;
    end else begin
      frame_cycle <= frame_cycle + 1'b1;
    end
  end

  // Frame parameters: a header cycle, one cycle per payload word, one more for the CRC.
  // The lead bytes fill the message (header and payload) up to whole words for the CRC.
  always_ff @(posedge clk) begin
    if (frame_end) begin
      if (start_data) begin
        frame_words <= 4'(head_bytes_minus_1[5:3]) + 4'd1;
        frame_last_cycle <= 4'(head_bytes_minus_1[5:3]) + 4'd2;
        frame_last_bytes <= head_bytes_minus_1[2:0];
        frame_message_bytes <= 7'(head_bytes_minus_1) + 7'(HEADER_BYTES + 1);
        frame_lead_bytes <= 3'(3'd3 - head_bytes_minus_1[2:0]);
        frame_header <= data_header;
      end else begin
        frame_words <= '0;
        frame_last_cycle <= 4'd1;
        frame_last_bytes <= '0;
        frame_message_bytes <= 7'(HEADER_BYTES);
        frame_lead_bytes <= 3'd4;
        frame_header <= start_init ? init_header : count_header;
      end
    end
  end

  // Payload reads and trimming
  logic        reading;
  logic        last_word;
  logic [63:0] byte_mask;
  logic [63:0] payload_word;
  logic [31:0] payload_hold;

  assign reading = frame_busy && (frame_cycle != 4'd0) && (frame_cycle <= frame_words);
  assign last_word = (frame_cycle == frame_words);
  assign word_select = 2'(frame_cycle - 4'd1);
  assign pop = reading && ((word_select == 2'd3) || last_word);

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      byte_mask[8*index +: 8] = (!last_word || index <= int'(frame_last_bytes)) ? 8'hFF : 8'h00;
    end
  end

  assign payload_word = reading ? (read_word & byte_mask) : '0;

  always_ff @(posedge clk) begin
    payload_hold <= payload_word[63:32];
  end

  // Lane cycle before CRC
  logic [63:0] raw_word;

  always_comb begin
    if (!frame_busy) begin
      raw_word = '0;
    end else if (frame_cycle == 4'd0) begin
      raw_word = frame_header;
    end else begin
      raw_word = {payload_word[31:0], payload_hold};
    end
  end

  // Delay line to the CRC insertion
  logic        stage1_valid;
  logic        stage2_valid;
  logic        stage3_valid;
  logic        stage1_first;
  logic        stage2_first;
  logic        stage3_first;
  logic [3:0]  stage1_cycle;
  logic [3:0]  stage2_cycle;
  logic [6:0]  stage1_message_bytes;
  logic [2:0]  stage1_lead_bytes;
  logic [7:0]  stage1_lead_select;
  logic [6:0]  stage2_message_bytes;
  logic        stage3_crc_here;
  logic        stage3_crc_next;
  logic [7:0]  stage3_crc_offset;
  logic [63:0] stage1_word;
  logic [63:0] stage2_word;
  logic [63:0] stage3_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= frame_busy;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_first <= (frame_cycle == 4'd0);
    stage1_cycle <= frame_cycle;
    stage1_message_bytes <= frame_message_bytes;
    stage1_lead_bytes <= frame_lead_bytes;
    stage1_lead_select <= 8'h01 << frame_lead_bytes;
    stage1_word <= raw_word;

    stage2_first <= stage1_first;
    stage2_cycle <= stage1_cycle;
    stage2_message_bytes <= stage1_message_bytes;
    stage2_word <= stage1_word;

    stage3_first <= stage2_first;
    stage3_crc_here <= (stage2_cycle == 4'(stage2_message_bytes >> 3));
    stage3_crc_next <= (stage2_cycle == 4'(stage2_message_bytes >> 3) + 4'd1);
    stage3_crc_offset <= 8'h01 << stage2_message_bytes[2:0];
    stage3_word <= stage2_word;
  end

  // CRC words: the message shifted back by its lead bytes so that it ends on a word boundary
  logic [3:0]   crc_words;
  logic         crc_word_valid;
  logic [127:0] crc_window;
  logic [63:0]  crc_word;
  logic [31:0]  crc;

  assign crc_words = 4'((stage1_message_bytes + 7'd7) >> 3);
  assign crc_word_valid = stage1_valid && (stage1_cycle < crc_words);
  assign crc_window = {stage1_word, stage1_first ? 64'h0 : stage2_word};

  always_comb begin
    crc_word = '0;
    for (int lead = 0; lead < 8; lead++) begin
      crc_word = crc_word | (stage1_lead_select[lead] ? crc_window[64 - 8*lead +: 64] : 64'h0);
    end
  end

  tm_crc32 u_crc32 (
    .clk        (clk),
    .rst_n      (rst_n),
    .word_valid (crc_word_valid),
    .word_first (stage1_first),
    .lead_bytes (stage1_lead_bytes),
    .word       (crc_word),
    .crc        (crc)
  );

  // CRC insertion right after the last message byte, flags worked out one stage ahead
  logic [95:0] crc_placed;
  logic [63:0] crc_insert;

  always_comb begin
    crc_placed = '0;
    for (int offset = 0; offset < 8; offset++) begin
      crc_placed = crc_placed | (stage3_crc_offset[offset] ? (96'(crc) << (8 * offset)) : 96'h0);
    end
  end

  always_comb begin
    if (stage3_crc_here) begin
      crc_insert = crc_placed[63:0];
    end else if (stage3_crc_next) begin
      crc_insert = {32'h0, crc_placed[95:64]};
    end else begin
      crc_insert = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_word <= '0;
      lane_marker <= 1'b0;
    end else begin
      lane_word <= stage3_valid ? (stage3_word | crc_insert) : '0;
      lane_marker <= stage3_valid & stage3_first;
    end
  end

endmodule
