// State, settings and the scoreboard common to the testbench modules
package tm_tb_pkg;

  localparam int NUM_PORTS = 4;
  localparam int NUM_QUEUES = 256;
  localparam int NUM_DESTS = 16;
  localparam int NUM_BANKS = 16;
  localparam int NUM_CELLS = 16384;
  localparam int CELL_BYTES = 64;
  localparam int MC_LATENCY = 12;
  // A link restart loses at most one cell per beat slot of the port's FIFO
  localparam int FIFO_DEPTH = 7;
  localparam int RESTART_LOST_CELLS = 2 * FIFO_DEPTH;
  localparam int CREDIT_MOD = 4096;
  localparam int MAX_FAILURES = 20;

  // Every queue keeps one sentinel cell, so an idle buffer has this many free
  localparam int IDLE_FREE_CELLS = NUM_CELLS - NUM_QUEUES;
  // A packet whose first beat finds fewer free cells is dropped whole
  localparam int ADMIT_CELLS = 150;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_FREE_CELLS = 12'h00C;
  localparam logic [11:0] REG_PACKETS_IN = 12'h010;
  localparam logic [11:0] REG_PACKETS_DROPPED = 12'h014;
  localparam logic [11:0] REG_PARITY_ERRORS = 12'h018;
  localparam logic [11:0] REG_CELLS_OUT = 12'h020;
  localparam logic [11:0] REG_CELLS_DISCARDED = 12'h030;
  localparam logic [11:0] REG_PORT_STATUS = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h544D_0001;

  // Frame types
  localparam logic [3:0] FRAME_DATA = 4'd1;
  localparam logic [3:0] FRAME_INIT = 4'd2;
  localparam logic [3:0] FRAME_COUNT = 4'd3;

  // Faults the fabric can put into one credit message
  localparam int FAULT_NONE = 0;
  localparam int FAULT_NIBBLE = 1;
  localparam int FAULT_LONG = 2;
  localparam int FAULT_SHORT = 3;
  localparam int FAULT_SHIFTED = 4;

  // Why an expected packet may go missing
  localparam logic [1:0] LOSS_NONE = 2'd0;
  localparam logic [1:0] LOSS_RESET = 2'd1;
  localparam logic [1:0] LOSS_ADMISSION = 2'd2;
  localparam logic [1:0] LOSS_CUT = 2'd3;

  typedef struct packed {
    logic [31:0] id;
    logic [31:0] length;
    logic [1:0]  loss;
  } expected_packet_t;

  typedef struct packed {
    logic [7:0]  queue;
    logic [31:0] length;
    logic        from_model;
    logic [31:0] model_start;
  } np_request_t;

  // Failures
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // Payload pattern
  // Bytes 0 to 3 carry the packet id, so even a short cell names its packet.
  function automatic logic [7:0] payload_byte(logic [31:0] id, int unsigned index);
    logic [31:0] mix;
    if (index < 4) begin
      return id[8*index +: 8];
    end
    mix = id * 32'h9E37_79B1 + index * 32'h85EB_CA6B;
    return mix[31:24] ^ mix[15:8];
  endfunction

  // A learned session is never 0, the session of a fabric just out of reset
  function automatic int next_session(int session);
    return (session == 15) ? 1 : session + 1;
  endfunction

  function automatic int unsigned cells_of(int unsigned length);
    return (length + CELL_BYTES - 1) / CELL_BYTES;
  endfunction

  // CRC-32 of IEEE 802.3, reflected, one byte at a time
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      next = next[0] ? ((next >> 1) ^ 32'hEDB8_8320) : (next >> 1);
    end
    return next;
  endfunction

  // NP requests, filled by the test and drained by the NP driver
  np_request_t np_requests[$];
  bit np_busy = 0;
  logic [31:0] next_packet_id = 32'd1;
  int unsigned packets_offered = 0;
  int unsigned np_length_now = 0;
  int unsigned np_beat_now = 0;

  // The model's mixed packets: their NP bytes, and the lane words of their
  // data frames in one section of 4096 words per port
  logic [63:0] model_words [NUM_PORTS * 4096];
  logic [7:0]  model_bytes [$];
  int unsigned model_word_next [NUM_PORTS];
  int unsigned model_word_end [NUM_PORTS];

  // Fabric settings
  int room [NUM_PORTS][NUM_DESTS];
  int consume_interval [NUM_PORTS][NUM_DESTS];
  int message_gap [NUM_PORTS];
  int corrupt_every [NUM_PORTS];
  int corrupt_dest [NUM_PORTS];
  int corrupt_limit [NUM_PORTS];
  int message_fault [NUM_PORTS];
  int message_fault_dest [NUM_PORTS];
  bit fault_train [NUM_PORTS];
  int fabric_session_at_reset [NUM_PORTS];
  bit fabric_reset_request [NUM_PORTS];
  realtime ignore_init_until [NUM_PORTS];
  logic [NUM_DESTS-1:0] late_dests [NUM_PORTS];

  // Fabric state that the test reads
  bit judge_lanes = 0;
  bit fabric_initialized [NUM_PORTS];
  bit fabric_restarted [NUM_PORTS];
  int fabric_session [NUM_PORTS];
  int message_phase [NUM_PORTS];
  bit fault_in_flight [NUM_PORTS];
  int unsigned dest_frames [NUM_PORTS][NUM_DESTS];
  int unsigned frames_corrupted [NUM_PORTS];
  realtime core_reset_time = -1.0;

  // Scoreboard
  expected_packet_t expected [NUM_QUEUES][$];
  bit          open_packet [NUM_QUEUES];
  logic [31:0] open_id [NUM_QUEUES];
  int unsigned open_length [NUM_QUEUES];
  int unsigned open_offset [NUM_QUEUES];
  logic [1:0]  open_loss [NUM_QUEUES];
  bit          admission_may_drop = 0;
  // While no cell can leave the buffer, the bench knows the free cells and
  // decides each packet's admission itself, counting every cell of the
  // packets admitted before
  bit          admission_exact = 0;
  int          exact_free = 0;
  int unsigned exact_dropped = 0;
  realtime     lossy_until [NUM_PORTS];

  int unsigned parity_errors_due = 0;
  int unsigned pending_required = 0;
  int unsigned packets_delivered = 0;
  int unsigned packets_lost_reset = 0;
  int unsigned packets_lost_corrupt = 0;
  int unsigned lost_by_port [NUM_PORTS];
  int unsigned discards_due [NUM_PORTS];
  realtime     last_delivery_time = 0.0;

  // Counts since the last core reset, to compare with the registers
  int unsigned packets_admitted = 0;
  int unsigned packets_lost_admission = 0;
  int unsigned reset_discards = 0;
  int unsigned cells_admitted [NUM_PORTS];
  int unsigned cells_lost_admission [NUM_PORTS];
  int unsigned frames_received [NUM_PORTS];

  // Data frames in arrival order, kept while a test asks for them
  bit          log_frames = 0;
  logic [7:0]  frame_log [NUM_PORTS][$];

  function automatic void settings_default();
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int dest = 0; dest < NUM_DESTS; dest++) begin
        room[port][dest] = 32;
        consume_interval[port][dest] = 1;
        dest_frames[port][dest] = 0;
      end
      message_gap[port] = 1;
      corrupt_every[port] = 0;
      corrupt_dest[port] = 0;
      corrupt_limit[port] = 0;
      message_fault[port] = FAULT_NONE;
      message_fault_dest[port] = 0;
      fault_train[port] = 0;
      fabric_session_at_reset[port] = 0;
      fabric_reset_request[port] = 0;
      ignore_init_until[port] = 0.0;
      late_dests[port] = '0;
      fabric_initialized[port] = 0;
      fabric_session[port] = 0;
      fabric_restarted[port] = 0;
      message_phase[port] = 0;
      fault_in_flight[port] = 0;
      frames_corrupted[port] = 0;
      lost_by_port[port] = 0;
      discards_due[port] = 0;
      lossy_until[port] = 0.0;
      cells_admitted[port] = 0;
      cells_lost_admission[port] = 0;
      frames_received[port] = 0;
      model_word_next[port] = 0;
      model_word_end[port] = 0;
    end
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      open_packet[queue] = 0;
    end
  endfunction

  function automatic void count_loss(int port, logic [1:0] loss, int unsigned length);
    if (loss == LOSS_ADMISSION) begin
      packets_lost_admission++;
      cells_lost_admission[port] += cells_of(length);
    end else begin
      packets_lost_reset++;
      lost_by_port[port]++;
    end
  endfunction

  // A packet whose first beat the NP has transferred
  function automatic void admit(logic [7:0] queue, logic [31:0] id, int unsigned length);
    expected_packet_t entry;
    int port;
    port = queue[7:6];
    if (admission_exact) begin
      if (exact_free < ADMIT_CELLS) begin
        packets_admitted++;
        packets_lost_admission++;
        cells_admitted[port] += cells_of(length);
        cells_lost_admission[port] += cells_of(length);
        exact_dropped++;
        return;
      end
      exact_free -= cells_of(length);
    end
    entry.id = id;
    entry.length = length;
    entry.loss = LOSS_NONE;
    if (admission_may_drop) begin
      entry.loss = LOSS_ADMISSION;
    end else if ($realtime < lossy_until[port]) begin
      entry.loss = LOSS_RESET;
    end
    if (entry.loss == LOSS_NONE) begin
      pending_required++;
    end
    expected[queue].push_back(entry);
    packets_admitted++;
    cells_admitted[port] += cells_of(length);
  endfunction

  // A packet that the fabric checks against the model's lane words instead
  function automatic void admit_model(logic [7:0] queue, int unsigned length);
    packets_admitted++;
    cells_admitted[queue[7:6]] += cells_of(length);
  endfunction

  // Core reset: the buffer is cleared and every count restarts
  function automatic void core_reset();
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      packets_lost_reset += expected[queue].size() + open_packet[queue];
      expected[queue].delete();
      open_packet[queue] = 0;
    end
    pending_required = 0;
    parity_errors_due = 0;
    packets_admitted = 0;
    packets_lost_admission = 0;
    reset_discards = 0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      cells_admitted[port] = 0;
      cells_lost_admission[port] = 0;
      frames_received[port] = 0;
      discards_due[port] = 0;
      fabric_initialized[port] = 0;
    end
    core_reset_time = $realtime;
  endfunction

  // Link restart of one port, after its transmit reset or the fabric's own
  // reset. Packets in flight to it may be lost, and so may those admitted in
  // the next 100 ns, because the top learns of the restart only through the
  // port's synchronizers.
  function automatic void link_down(int port);
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      if (queue[7:6] == port) begin
        for (int index = 0; index < expected[queue].size(); index++) begin
          if (expected[queue][index].loss == LOSS_NONE) begin
            expected[queue][index].loss = LOSS_RESET;
            pending_required--;
          end
        end
        if (open_packet[queue] && open_loss[queue] == LOSS_NONE) begin
          open_loss[queue] = LOSS_RESET;
          pending_required--;
        end
      end
    end
    fabric_initialized[port] = 0;
    lossy_until[port] = $realtime + 100.0;
  endfunction

  // Link restart of a port with nothing in flight. Only the packets that the
  // fabric holds in part are lost, and the top must discard the rest of each.
  function automatic void link_down_quiet(int port);
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      if (queue[7:6] == port && open_packet[queue]) begin
        if (open_loss[queue] == LOSS_NONE) begin
          pending_required--;
        end
        open_loss[queue] = LOSS_CUT;
        discards_due[port] += cells_of(open_length[queue]) - open_offset[queue] / CELL_BYTES;
      end
    end
    fabric_initialized[port] = 0;
  endfunction

  // Init frame accepted: the fabric drops the partial packets of the port
  function automatic void link_init(int port);
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      if (queue[7:6] == port && open_packet[queue]) begin
        if (open_loss[queue] == LOSS_NONE) begin
          fail($sformatf("queue %0d: packet %0d cut by a link initialization without a reset",
                         queue, open_id[queue]));
          pending_required--;
        end
        packets_lost_reset++;
        if (open_loss[queue] != LOSS_CUT) begin
          lost_by_port[port]++;
        end
        open_packet[queue] = 0;
      end
    end
  endfunction

  function automatic bit first_cell_matches(expected_packet_t entry, logic eop,
                                            int unsigned bytes, logic [511:0] payload);
    int unsigned want_bytes;
    want_bytes = (entry.length < CELL_BYTES) ? entry.length : CELL_BYTES;
    if (bytes != want_bytes || eop != (entry.length <= CELL_BYTES)) begin
      return 0;
    end
    for (int index = 0; index < bytes; index++) begin
      if (payload[8*index +: 8] != payload_byte(entry.id, index)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Find the packet that a start-of-packet cell begins, passing over those
  // that were allowed to go missing
  function automatic bit find_packet(int port, logic [7:0] queue, logic eop, int unsigned bytes,
                                     logic [511:0] payload, output expected_packet_t found);
    expected_packet_t entry;
    while (expected[queue].size() > 0) begin
      entry = expected[queue][0];
      if (first_cell_matches(entry, eop, bytes, payload)) begin
        found = entry;
        expected[queue].pop_front();
        return 1;
      end
      if (entry.loss == LOSS_NONE) begin
        fail($sformatf("port %0d queue %0d: expected packet %0d of %0d bytes, got a cell of %0d bytes (eop %0b) starting %02x %02x %02x %02x",
                       port, queue, entry.id, entry.length, bytes, eop,
                       payload[7:0], payload[15:8], payload[23:16], payload[31:24]));
        return 0;
      end
      count_loss(port, entry.loss, entry.length);
      expected[queue].pop_front();
    end
    fail($sformatf("port %0d queue %0d: unexpected packet, cell of %0d bytes starting %02x %02x %02x %02x",
                   port, queue, bytes, payload[7:0], payload[15:8], payload[23:16], payload[31:24]));
    return 0;
  endfunction

  function automatic void close_packet(logic [7:0] queue);
    open_packet[queue] = 0;
    if (open_loss[queue] == LOSS_NONE) begin
      pending_required--;
    end
  endfunction

  // A good data frame at the fabric
  function automatic void data_cell(int port, logic [7:0] queue, logic sop, logic eop,
                                    int unsigned bytes, logic [511:0] payload);
    expected_packet_t entry;
    int unsigned want_bytes;
    if (!open_packet[queue]) begin
      if (!sop) begin
        fail($sformatf("port %0d queue %0d: cell without a start of packet", port, queue));
        return;
      end
      if (!find_packet(port, queue, eop, bytes, payload, entry)) begin
        return;
      end
      open_packet[queue] = 1;
      open_id[queue] = entry.id;
      open_length[queue] = entry.length;
      open_offset[queue] = 0;
      open_loss[queue] = entry.loss;
    end else if (sop) begin
      fail($sformatf("port %0d queue %0d: start of packet inside packet %0d at byte %0d",
                     port, queue, open_id[queue], open_offset[queue]));
      close_packet(queue);
      return;
    end

    want_bytes = open_length[queue] - open_offset[queue];
    if (want_bytes > CELL_BYTES) begin
      want_bytes = CELL_BYTES;
    end
    if (bytes != want_bytes || eop != (open_offset[queue] + bytes == open_length[queue])) begin
      fail($sformatf("port %0d queue %0d: packet %0d of %0d bytes, cell at byte %0d has %0d bytes and eop %0b",
                     port, queue, open_id[queue], open_length[queue], open_offset[queue], bytes, eop));
      close_packet(queue);
      return;
    end
    for (int index = 0; index < bytes; index++) begin
      if (payload[8*index +: 8] != payload_byte(open_id[queue], open_offset[queue] + index)) begin
        fail($sformatf("port %0d queue %0d: packet %0d byte %0d is %02x, expected %02x",
                       port, queue, open_id[queue], open_offset[queue] + index,
                       payload[8*index +: 8], payload_byte(open_id[queue], open_offset[queue] + index)));
        close_packet(queue);
        return;
      end
    end
    open_offset[queue] += bytes;
    if (eop) begin
      close_packet(queue);
      packets_delivered++;
      last_delivery_time = $realtime;
    end
  endfunction

  // A single-cell packet that the fabric dropped as corrupted
  function automatic void corrupted_cell(int port, logic [7:0] queue, int unsigned bytes,
                                         logic [511:0] payload);
    expected_packet_t entry;
    if (open_packet[queue]) begin
      fail($sformatf("port %0d queue %0d: single-cell packet inside packet %0d", port, queue, open_id[queue]));
      close_packet(queue);
    end
    if (find_packet(port, queue, 1'b1, bytes, payload, entry)) begin
      packets_lost_corrupt++;
      if (entry.loss == LOSS_NONE) begin
        pending_required--;
      end
    end
  endfunction

  // End of run: every packet that was not allowed to go missing has arrived
  function automatic void final_check();
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      for (int index = 0; index < expected[queue].size(); index++) begin
        if (expected[queue][index].loss == LOSS_NONE) begin
          fail($sformatf("queue %0d: packet %0d of %0d bytes never delivered (%0d waiting)",
                         queue, expected[queue][index].id, expected[queue][index].length,
                         expected[queue].size()));
          break;
        end
        count_loss(queue[7:6], expected[queue][index].loss, expected[queue][index].length);
      end
      expected[queue].delete();
      if (open_packet[queue]) begin
        fail($sformatf("queue %0d: packet %0d stopped at byte %0d of %0d",
                       queue, open_id[queue], open_offset[queue], open_length[queue]));
        open_packet[queue] = 0;
      end
    end
    pending_required = 0;
  endfunction

endpackage
