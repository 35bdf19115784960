// Fabric chiplet model of one port, with its lane receiver, buffer and credit messages
module tm_tb_fabric #(
  parameter int PORT = 0
) (
  input  logic        fabric_rst_n,
  input  logic        tx_rst_n,
  input  logic [3:0]  lane_clk,
  input  logic [63:0] lane_data,
  input  logic [3:0]  lane_frame,
  input  logic [3:0]  lane_parity,
  input  logic        rx_clk,
  output logic [7:0]  rx_data,
  output logic        rx_valid
);

  import tm_tb_pkg::*;

  // A core reset reaches the transmit side through synchronizers, so frames
  // that start within this time after it are still taken as the old link's
  localparam realtime CORE_RESET_WINDOW_NS = 20.0;

  // Count frames come every 256 lane cycles, late by at most one full frame
  localparam int COUNT_GAP_LIMIT = 272;

  // Init frames of one session come at least every 64 lane cycles
  localparam int INIT_GAP_LIMIT = 64;

  // After a transmit reset the link ignores credit messages for 256 core
  // cycles, 320 lane cycles, before it can choose the session of its init frames
  localparam int QUIET_LANE_CYCLES = 320;

  // A late destination gets its first limit of a session this long after the
  // init frame. The limits of the old session go round all destinations in
  // about 50 ns, so each limit still comes once a microsecond.
  localparam realtime LATE_LIMIT_NS = 500.0;

  // Buffer per destination
  int occupancy [NUM_DESTS];
  int received [NUM_DESTS];
  int lost [NUM_DESTS];
  int consume_phase [NUM_DESTS];

  // Frame assembly
  logic [7:0] frame [96];
  int         frame_bytes = 0;
  int         frame_total = 0;
  bit         in_frame = 0;
  realtime    frame_start = 0.0;
  longint     frame_start_cycle = 0;
  longint     lane_cycle = 0;
  int         tx_reset_cycles = 0;
  longint     tx_release_cycle = -1;
  int         last_init_session = -1;
  longint     last_init_cycle = -1;

  // Link state of the session
  int         expected_sequence = 0;
  int         data_in_session = 0;
  int         last_count_dest = -1;
  longint     last_count_cycle = -1;
  int         corrupt_counter = 0;

  // Credit messages
  logic [7:0] message [4];
  int         message_length = 0;
  int         send_index = 0;
  int         gap_left = 1;
  int         last_dest = NUM_DESTS - 1;
  int         last_limit [NUM_DESTS];
  realtime    last_sent [NUM_DESTS];
  realtime    hold_until [NUM_DESTS];
  int         last_session_sent = -1;

  initial begin
    rx_valid = 0;
    rx_data = '0;
    for (int dest = 0; dest < NUM_DESTS; dest++) begin
      occupancy[dest] = 0;
      received[dest] = 0;
      lost[dest] = 0;
      consume_phase[dest] = 0;
      last_limit[dest] = -1;
      last_sent[dest] = 0.0;
      hold_until[dest] = 0.0;
    end
  end

  function automatic int limit_of(int dest);
    return (room[PORT][dest] + received[dest] - occupancy[dest]) & (CREDIT_MOD - 1);
  endfunction

  // A frame of the model's packets, word for word
  function automatic void model_frame();
    logic [63:0] word;
    for (int index = 0; index < frame_total / 8; index++) begin
      for (int lane_byte = 0; lane_byte < 8; lane_byte++) begin
        word[8*lane_byte +: 8] = frame[8*index + lane_byte];
      end
      if (word !== model_words[model_word_next[PORT]]) begin
        fail($sformatf("port %0d: lane word %0d of the model's frames is %016x, expected %016x",
                       PORT, model_word_next[PORT] - PORT * 4096, word, model_words[model_word_next[PORT]]));
        model_word_end[PORT] = 0;
        return;
      end
      model_word_next[PORT]++;
    end
  endfunction

  // Data frame
  function automatic void take_data(bit old_link);
    logic [5:0]   destination;
    logic [7:0]   queue;
    int           dest;
    int           bytes;
    int           sequence_number;
    logic [511:0] payload;
    // The header carries the local destination only, and the lane group gives the port
    destination = {PORT[1:0], frame[1][3:0]};
    queue = {destination, frame[1][7:6]};
    dest = destination[3:0];
    bytes = frame[2][5:0] + 1;
    sequence_number = {frame[5], frame[4]};
    payload = '0;
    for (int index = 0; index < bytes; index++) begin
      payload[8*index +: 8] = frame[12 + index];
    end
    if (frame[6] != 0 || frame[7] != 0) begin
      fail($sformatf("port %0d: data frame with count bytes %02x %02x", PORT, frame[6], frame[7]));
    end
    if (old_link) begin
      return;
    end
    // After its own reset the fabric drops what the port sent in the old session
    if (!fabric_initialized[PORT] && fabric_restarted[PORT]) begin
      frames_received[PORT]++;
      return;
    end
    if (!fabric_initialized[PORT]) begin
      fail($sformatf("port %0d: data frame for queue %0d before the link was initialized", PORT, queue));
      return;
    end
    if (frame[0][3:0] != fabric_session[PORT]) begin
      fail($sformatf("port %0d: data frame in session %0d, link session is %0d",
                     PORT, frame[0][3:0], fabric_session[PORT]));
    end
    if (frame[1][5:4] != 0) begin
      fail($sformatf("port %0d: data frame header byte 1 is %02x", PORT, frame[1]));
    end
    if (sequence_number != expected_sequence) begin
      fail($sformatf("port %0d: data frame sequence %0d, expected %0d", PORT, sequence_number, expected_sequence));
    end
    expected_sequence = (sequence_number + 1) & 16'hFFFF;
    frames_received[PORT]++;
    data_in_session++;

    // Chosen frames are dropped as a bad CRC would drop them
    if (corrupt_every[PORT] > 0 && dest == corrupt_dest[PORT] && frame[2][7] && frame[2][6]
        && frames_corrupted[PORT] < corrupt_limit[PORT]) begin
      corrupt_counter++;
      if (corrupt_counter >= corrupt_every[PORT]) begin
        corrupt_counter = 0;
        lost[dest]++;
        frames_corrupted[PORT]++;
        corrupted_cell(PORT, queue, bytes, payload);
        return;
      end
    end

    if (occupancy[dest] >= room[PORT][dest]) begin
      fail($sformatf("port %0d: destination %0d overflows, it holds %0d frames and has room for %0d",
                     PORT, dest, occupancy[dest], room[PORT][dest]));
    end
    occupancy[dest]++;
    received[dest] = (received[dest] + 1) & (CREDIT_MOD - 1);
    dest_frames[PORT][dest]++;
    if (log_frames) begin
      frame_log[PORT].push_back(queue);
    end
    if (model_word_next[PORT] < model_word_end[PORT]) begin
      model_frame();
    end else begin
      data_cell(PORT, queue, frame[2][7], frame[2][6], bytes, payload);
    end
  endfunction

  // Init frame
  function automatic void take_init(bit old_link);
    int session;
    session = frame[0][3:0];
    for (int index = 1; index < 8; index++) begin
      if (frame[index] != 0) begin
        fail($sformatf("port %0d: init frame header byte %0d is %02x", PORT, index, frame[index]));
      end
    end
    if (old_link) begin
      return;
    end
    if (tx_release_cycle >= 0 && frame_start_cycle - tx_release_cycle < QUIET_LANE_CYCLES) begin
      fail($sformatf("port %0d: first init frame %0d lane cycles after a transmit reset",
                     PORT, frame_start_cycle - tx_release_cycle));
    end
    tx_release_cycle = -1;
    if (session == last_init_session && frame_start_cycle - last_init_cycle > INIT_GAP_LIMIT) begin
      fail($sformatf("port %0d: %0d lane cycles between init frames of session %0d",
                     PORT, frame_start_cycle - last_init_cycle, session));
    end
    last_init_session = session;
    last_init_cycle = frame_start_cycle;
    if ($realtime < ignore_init_until[PORT]) begin
      return;
    end
    if (fabric_initialized[PORT] && session == fabric_session[PORT]) begin
      if (data_in_session > 0) begin
        fail($sformatf("port %0d: init frame of session %0d after its data frames", PORT, session));
      end
    end else if (session != next_session(fabric_session[PORT])) begin
      fail($sformatf("port %0d: init frame with session %0d, the fabric's session is %0d",
                     PORT, session, fabric_session[PORT]));
    end
    fabric_session[PORT] = session;
    fabric_initialized[PORT] = 1;
    fabric_restarted[PORT] = 0;
    for (int dest = 0; dest < NUM_DESTS; dest++) begin
      if (late_dests[PORT][dest]) begin
        hold_until[dest] = $realtime + LATE_LIMIT_NS;
      end
    end
    // Frames still held keep their room, so the new limits start from the free room
    for (int dest = 0; dest < NUM_DESTS; dest++) begin
      received[dest] = 0;
      lost[dest] = 0;
    end
    expected_sequence = 0;
    data_in_session = 0;
    last_count_dest = -1;
    last_count_cycle = -1;
    link_init(PORT);
  endfunction

  // Count frame
  function automatic void take_count(bit old_link);
    logic [5:0] destination;
    int         dest;
    int         count;
    int         want;
    destination = frame[1][5:0];
    dest = destination[3:0];
    count = {frame[7][3:0], frame[6]};
    if (frame[1][7:6] != 0 || frame[2] != 0 || frame[4] != 0 || frame[5] != 0 || frame[7][7:4] != 0) begin
      fail($sformatf("port %0d: count frame header %02x %02x %02x %02x %02x %02x %02x %02x", PORT,
                     frame[0], frame[1], frame[2], frame[3], frame[4], frame[5], frame[6], frame[7]));
    end
    if (old_link) begin
      return;
    end
    if (!fabric_initialized[PORT] && fabric_restarted[PORT]) begin
      return;
    end
    if (!fabric_initialized[PORT]) begin
      fail($sformatf("port %0d: count frame before the link was initialized", PORT));
      return;
    end
    if (frame[0][3:0] != fabric_session[PORT]) begin
      fail($sformatf("port %0d: count frame in session %0d, link session is %0d",
                     PORT, frame[0][3:0], fabric_session[PORT]));
    end
    if (destination[5:4] != 0) begin
      fail($sformatf("port %0d: count frame header byte 1 is %02x", PORT, frame[1]));
    end
    if (last_count_dest >= 0 && dest != ((last_count_dest + 1) & 15)) begin
      fail($sformatf("port %0d: count frame for destination %0d after one for %0d", PORT, dest, last_count_dest));
    end
    if (last_count_cycle >= 0 && frame_start_cycle - last_count_cycle > COUNT_GAP_LIMIT) begin
      fail($sformatf("port %0d: %0d lane cycles between count frames", PORT, frame_start_cycle - last_count_cycle));
    end
    want = (received[dest] + lost[dest]) & (CREDIT_MOD - 1);
    if (count != want) begin
      fail($sformatf("port %0d: count frame for destination %0d says %0d, the fabric received %0d and lost %0d",
                     PORT, dest, count, received[dest], lost[dest]));
    end
    received[dest] = count;
    lost[dest] = 0;
    last_count_dest = dest;
    last_count_cycle = frame_start_cycle;
  endfunction

  // A flush of the port's FIFO cuts the frame on the lanes, after a core reset
  // or after the fabric's own reset until the link is initialized again
  function automatic bit cut_allowed();
    return fabric_restarted[PORT] && !fabric_initialized[PORT];
  endfunction

  function automatic void frame_done();
    int          payload_length;
    int          crc_at;
    logic [31:0] crc;
    logic [31:0] sent_crc;
    bit          old_link;
    old_link = frame_start < core_reset_time + CORE_RESET_WINDOW_NS;
    payload_length = (frame[0][7:4] == FRAME_DATA) ? frame[2][5:0] + 1 : 0;
    crc_at = 12 + payload_length;
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < crc_at; index++) begin
      crc = crc32_byte(crc, frame[index]);
    end
    crc = ~crc;
    sent_crc = {frame[crc_at + 3], frame[crc_at + 2], frame[crc_at + 1], frame[crc_at]};
    if (sent_crc != crc) begin
      if (!old_link && !cut_allowed()) begin
        fail($sformatf("port %0d: frame type %0d has CRC %08x, expected %08x",
                       PORT, frame[0][7:4], sent_crc, crc));
      end
      return;
    end
    for (int index = crc_at + 4; index < frame_total; index++) begin
      if (frame[index] != 0) begin
        fail($sformatf("port %0d: padding byte %0d of a frame is %02x", PORT, index, frame[index]));
      end
    end
    if (frame[3] != 0 || frame[8] != 0 || frame[9] != 0 || frame[10] != 0 || frame[11] != 0) begin
      fail($sformatf("port %0d: reserved header bytes %02x %02x %02x %02x %02x", PORT,
                     frame[3], frame[8], frame[9], frame[10], frame[11]));
    end
    if (frame[0][7:4] != FRAME_INIT) begin
      last_init_session = -1;
    end
    case (frame[0][7:4])
      FRAME_DATA: take_data(old_link);
      FRAME_INIT: take_init(old_link);
      default: take_count(old_link);
    endcase
  endfunction

  // One lane cycle of all four lanes
  function automatic void lane_cycle_in();
    if ($isunknown({lane_data, lane_frame, lane_parity})) begin
      fail($sformatf("port %0d: lane outputs unknown", PORT));
      in_frame = 0;
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_parity[lane] != ^{lane_data[16*lane +: 16], lane_frame[lane]}) begin
        fail($sformatf("port %0d: lane %0d parity wrong", PORT, lane));
      end
    end
    if (lane_frame != 4'b0000) begin
      if (lane_frame != 4'b1111) begin
        fail($sformatf("port %0d: frame marker %04b not on every lane", PORT, lane_frame));
      end
      if (in_frame && frame_start >= core_reset_time + CORE_RESET_WINDOW_NS && !cut_allowed()) begin
        fail($sformatf("port %0d: frame cut after %0d of %0d bytes", PORT, frame_bytes, frame_total));
      end
      in_frame = 1;
      frame_bytes = 0;
      frame_start = $realtime;
      frame_start_cycle = lane_cycle;
    end else if (!in_frame) begin
      if (lane_data != 0) begin
        fail($sformatf("port %0d: lanes carry %016x outside a frame", PORT, lane_data));
      end
      return;
    end

    for (int index = 0; index < 8; index++) begin
      frame[frame_bytes + index] = lane_data[8*index +: 8];
    end
    frame_bytes += 8;
    if (frame_bytes == 8) begin
      case (frame[0][7:4])
        FRAME_DATA: frame_total = (12 + frame[2][5:0] + 1 + 4 + 7) / 8 * 8;
        FRAME_INIT, FRAME_COUNT: frame_total = 16;
        default: begin
          fail($sformatf("port %0d: frame of unknown type %0d", PORT, frame[0][7:4]));
          in_frame = 0;
          return;
        end
      endcase
    end
    if (frame_bytes >= frame_total) begin
      in_frame = 0;
      frame_done();
    end
  endfunction

  // Lanes
  // The lanes leave edge-aligned with their forwarded clock, so we sample in
  // the middle of the bit, on the falling edge of lane 0's clock.
  always @(negedge lane_clk[0]) begin
    lane_cycle++;
    if (tx_rst_n !== 1) begin
      in_frame = 0;
      tx_reset_cycles++;
      last_init_session = -1;
      if (judge_lanes && tx_reset_cycles > 3 && (lane_data !== '0 || lane_frame !== '0 || lane_parity !== '0)) begin
        fail($sformatf("port %0d: lanes not idle during transmit reset", PORT));
      end
    end else begin
      if (tx_reset_cycles > 0) begin
        tx_release_cycle = lane_cycle;
      end
      tx_reset_cycles = 0;
      if (judge_lanes) begin
        lane_cycle_in();
      end
    end
  end

  // Choose the destination of the next message: one not sent for 400 ns
  // first, then one whose limit changed, then the next in turn, each only
  // once its hold is over
  function automatic int next_dest();
    int dest;
    for (int step = 1; step <= NUM_DESTS; step++) begin
      dest = (last_dest + step) % NUM_DESTS;
      if ($realtime - last_sent[dest] > 400.0 && $realtime >= hold_until[dest]) begin
        return dest;
      end
    end
    for (int step = 1; step <= NUM_DESTS; step++) begin
      dest = (last_dest + step) % NUM_DESTS;
      if ($realtime >= hold_until[dest] && limit_of(dest) != last_limit[dest]) begin
        return dest;
      end
    end
    for (int step = 1; step <= NUM_DESTS; step++) begin
      dest = (last_dest + step) % NUM_DESTS;
      if ($realtime >= hold_until[dest]) begin
        return dest;
      end
    end
    return (last_dest + 1) % NUM_DESTS;
  endfunction

  function automatic void build_message();
    int dest;
    int limit;
    int fault;
    if (fabric_session[PORT] != last_session_sent) begin
      last_session_sent = fabric_session[PORT];
      for (int index = 0; index < NUM_DESTS; index++) begin
        last_limit[index] = -1;
      end
    end
    fault = fault_train[PORT] ? FAULT_SHIFTED : message_fault[PORT];
    dest = (fault != FAULT_NONE) ? message_fault_dest[PORT] : next_dest();
    limit = limit_of(dest);
    message_length = 3;
    if (fault == FAULT_NONE) begin
      last_limit[dest] = limit;
    end else begin
      // A faulty message offers 64 frames more than the room, so taking it
      // would overflow the destination
      limit = (limit + 64) & (CREDIT_MOD - 1);
      message_fault[PORT] = FAULT_NONE;
      hold_until[dest] = $realtime + 200.0;
    end
    message[0] = {fabric_session[PORT][3:0], dest[3:0]};
    message[1] = limit[11:4];
    message[2] = {limit[3:0], 4'h0};
    message[3] = 8'h00;
    fault_in_flight[PORT] = (fault != FAULT_NONE);
    case (fault)
      FAULT_NIBBLE: message[2][3:0] = 4'h5;
      FAULT_LONG: message_length = 4;
      FAULT_SHORT: message_length = 2;
      // Four bytes whose last three form a good message, for a receiver that
      // starts listening one byte late
      FAULT_SHIFTED: begin
        message[3] = message[2];
        message[2] = message[1];
        message[1] = message[0];
        message_length = 4;
      end
      default: ;
    endcase
    last_dest = dest;
    last_sent[dest] = $realtime;
    send_index = 0;
  endfunction

  // Receive lane and buffer, in the fabric's own clock
  // The fabric's own reset, at start and when the test asks for one
  function automatic void fabric_reset();
    fabric_session[PORT] = fabric_session_at_reset[PORT];
    for (int dest = 0; dest < NUM_DESTS; dest++) begin
      occupancy[dest] = 0;
      received[dest] = 0;
      lost[dest] = 0;
    end
    send_index = 0;
    message_length = 0;
    gap_left = 1;
  endfunction

  always @(negedge rx_clk) begin
    if (fabric_rst_n !== 1 || fabric_reset_request[PORT]) begin
      rx_valid <= 0;
      rx_data <= '0;
      fabric_reset();
      if (fabric_reset_request[PORT]) begin
        fabric_reset_request[PORT] = 0;
        fabric_restarted[PORT] = 1;
        link_down(PORT);
      end
    end else begin
      for (int dest = 0; dest < NUM_DESTS; dest++) begin
        if (consume_interval[PORT][dest] > 0 && occupancy[dest] > 0) begin
          consume_phase[dest]++;
          if (consume_phase[dest] >= consume_interval[PORT][dest]) begin
            occupancy[dest]--;
            consume_phase[dest] = 0;
          end
        end
      end

      if (send_index < message_length) begin
        rx_valid <= 1;
        rx_data <= message[send_index];
        message_phase[PORT] = send_index;
        send_index++;
        if (send_index == message_length) begin
          gap_left = message_gap[PORT];
        end
      end else begin
        rx_valid <= 0;
        rx_data <= 8'($urandom);
        message_phase[PORT] = 4;
        if (gap_left > 0) begin
          gap_left--;
        end
        if (gap_left == 0) begin
          build_message();
        end
      end
    end
  end

endmodule
