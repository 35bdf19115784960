// Self-checking top-level testbench of the traffic manager slice
module thermal_tm_tb;

  import tm_tb_pkg::*;

  // Clocks
  real  period_ns = 1.0;
  logic core_clk = 0;
  logic apb_clk = 0;
  logic fab_tx_clk [NUM_PORTS];
  logic fab_rx_clk [NUM_PORTS];

  // Resets
  // They start high and fall at 0.1 ns, so that flops with an asynchronous
  // reset see an edge even when they start from a random state.
  logic core_rst_n = 1;
  logic apb_rst_n = 1;
  logic fabric_rst_n = 0;
  logic fab_tx_rst_n [NUM_PORTS];
  logic fab_rx_rst_n [NUM_PORTS];
  logic judge = 0;

  // Memory controller
  logic         mc_wr_valid;
  logic [13:0]  mc_wr_addr;
  logic [511:0] mc_wr_data;
  logic         mc_rd_valid;
  logic [13:0]  mc_rd_addr;
  logic [15:0]  mc_rd_tag;
  logic         mc_rd_resp_valid;
  logic [15:0]  mc_rd_resp_tag;
  logic [511:0] mc_rd_resp_data;
  int           trc_limit = 4;
  logic         check_reuse = 1;

  // Network processor
  logic [255:0] np_tdata;
  logic [31:0]  np_tkeep;
  logic [7:0]   np_tuser;
  logic         np_tlast;
  logic         np_tvalid;
  logic         np_tready;

  // APB
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // Fabric lanes
  logic [63:0]  fab_tx_data [NUM_PORTS];
  logic [3:0]   fab_tx_frame [NUM_PORTS];
  logic [3:0]   fab_tx_parity [NUM_PORTS];
  logic [3:0]   fab_tx_lane_clk [NUM_PORTS];
  logic [7:0]   fab_rx_data [NUM_PORTS];
  logic         fab_rx_valid [NUM_PORTS];

  logic [15:0]  scan_out;

  // Run bookkeeping
  string       test_name = "workload";
  int          expected_session [NUM_PORTS];
  int          link_restarts [NUM_PORTS];
  int unsigned cells_lost_restarts [NUM_PORTS];
  int unsigned frames_target [NUM_PORTS][NUM_DESTS];
  real         lowest_rate;
  bit          rx_clock_stopped [NUM_PORTS];

  thermal_tm dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .fab_tx_clk_0     (fab_tx_clk[0]),
    .fab_tx_clk_1     (fab_tx_clk[1]),
    .fab_tx_clk_2     (fab_tx_clk[2]),
    .fab_tx_clk_3     (fab_tx_clk[3]),
    .fab_tx_rst_n_0   (fab_tx_rst_n[0]),
    .fab_tx_rst_n_1   (fab_tx_rst_n[1]),
    .fab_tx_rst_n_2   (fab_tx_rst_n[2]),
    .fab_tx_rst_n_3   (fab_tx_rst_n[3]),
    .fab_rx_clk_0     (fab_rx_clk[0]),
    .fab_rx_clk_1     (fab_rx_clk[1]),
    .fab_rx_clk_2     (fab_rx_clk[2]),
    .fab_rx_clk_3     (fab_rx_clk[3]),
    .fab_rx_rst_n_0   (fab_rx_rst_n[0]),
    .fab_rx_rst_n_1   (fab_rx_rst_n[1]),
    .fab_rx_rst_n_2   (fab_rx_rst_n[2]),
    .fab_rx_rst_n_3   (fab_rx_rst_n[3]),
    .mc_wr_valid      (mc_wr_valid),
    .mc_wr_addr       (mc_wr_addr),
    .mc_wr_data       (mc_wr_data),
    .mc_rd_valid      (mc_rd_valid),
    .mc_rd_addr       (mc_rd_addr),
    .mc_rd_tag        (mc_rd_tag),
    .mc_rd_resp_valid (mc_rd_resp_valid),
    .mc_rd_resp_tag   (mc_rd_resp_tag),
    .mc_rd_resp_data  (mc_rd_resp_data),
    .np_tdata         (np_tdata),
    .np_tkeep         (np_tkeep),
    .np_tuser         (np_tuser),
    .np_tlast         (np_tlast),
    .np_tvalid        (np_tvalid),
    .np_tready        (np_tready),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .fab_tx_data_0    (fab_tx_data[0]),
    .fab_tx_data_1    (fab_tx_data[1]),
    .fab_tx_data_2    (fab_tx_data[2]),
    .fab_tx_data_3    (fab_tx_data[3]),
    .fab_tx_frame_0   (fab_tx_frame[0]),
    .fab_tx_frame_1   (fab_tx_frame[1]),
    .fab_tx_frame_2   (fab_tx_frame[2]),
    .fab_tx_frame_3   (fab_tx_frame[3]),
    .fab_tx_parity_0  (fab_tx_parity[0]),
    .fab_tx_parity_1  (fab_tx_parity[1]),
    .fab_tx_parity_2  (fab_tx_parity[2]),
    .fab_tx_parity_3  (fab_tx_parity[3]),
    .fab_tx_lane_clk_0(fab_tx_lane_clk[0]),
    .fab_tx_lane_clk_1(fab_tx_lane_clk[1]),
    .fab_tx_lane_clk_2(fab_tx_lane_clk[2]),
    .fab_tx_lane_clk_3(fab_tx_lane_clk[3]),
    .fab_rx_data_0    (fab_rx_data[0]),
    .fab_rx_data_1    (fab_rx_data[1]),
    .fab_rx_data_2    (fab_rx_data[2]),
    .fab_rx_data_3    (fab_rx_data[3]),
    .fab_rx_valid_0   (fab_rx_valid[0]),
    .fab_rx_valid_1   (fab_rx_valid[1]),
    .fab_rx_valid_2   (fab_rx_valid[2]),
    .fab_rx_valid_3   (fab_rx_valid[3]),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  tm_tb_memory_controller memory (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .judge            (judge),
    .trc              (trc_limit),
    .check_reuse      (check_reuse),
    .mc_wr_valid      (mc_wr_valid),
    .mc_wr_addr       (mc_wr_addr),
    .mc_wr_data       (mc_wr_data),
    .mc_rd_valid      (mc_rd_valid),
    .mc_rd_addr       (mc_rd_addr),
    .mc_rd_tag        (mc_rd_tag),
    .mc_rd_resp_valid (mc_rd_resp_valid),
    .mc_rd_resp_tag   (mc_rd_resp_tag),
    .mc_rd_resp_data  (mc_rd_resp_data)
  );

  tm_tb_np_driver network_processor (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .np_tready  (np_tready),
    .np_tdata   (np_tdata),
    .np_tkeep   (np_tkeep),
    .np_tuser   (np_tuser),
    .np_tlast   (np_tlast),
    .np_tvalid  (np_tvalid)
  );

  for (genvar port = 0; port < NUM_PORTS; port++) begin : fabric
    tm_tb_fabric #(
      .PORT (port)
    ) model (
      .fabric_rst_n (fabric_rst_n),
      .tx_rst_n     (fab_tx_rst_n[port]),
      .lane_clk     (fab_tx_lane_clk[port]),
      .lane_data    (fab_tx_data[port]),
      .lane_frame   (fab_tx_frame[port]),
      .lane_parity  (fab_tx_parity[port]),
      .rx_clk       (fab_rx_clk[port]),
      .rx_data      (fab_rx_data[port]),
      .rx_valid     (fab_rx_valid[port])
    );
  end

  tm_tb_port_checks port_checks (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .judge       (judge),
    .np_tready   (np_tready),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // Clock generation
  // Edges are placed on an absolute time grid so that rounding to the time
  // precision never accumulates. The receive clocks run up to 0.5% slower
  // than the transmit clocks, so their phases keep sliding.
  function automatic real period_scale();
    real scale;
    if (!$value$plusargs("period_ns=%f", scale)) begin
      scale = 1.0;
    end
    return scale;
  endfunction

  initial begin
    real next_edge;
    period_ns = period_scale();
    next_edge = 0.5 * period_ns;
    forever begin
      #(next_edge - $realtime);
      core_clk = ~core_clk;
      next_edge += 0.5 * period_ns;
    end
  end

  initial begin
    real next_edge;
    next_edge = 2.3 * period_scale();
    forever begin
      #(next_edge - $realtime);
      apb_clk = ~apb_clk;
      next_edge += 5.0 * period_scale();
    end
  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : clocks
    initial begin
      real next_edge;
      fab_tx_clk[port] = 0;
      next_edge = (0.11 + 0.17 * port) * period_scale();
      forever begin
        #(next_edge - $realtime);
        fab_tx_clk[port] = ~fab_tx_clk[port];
        next_edge += 0.4 * period_scale();
      end
    end

    // A stopped receive clock holds its level and keeps its phase
    initial begin
      real next_edge;
      fab_rx_clk[port] = 0;
      rx_clock_stopped[port] = 0;
      next_edge = (0.23 + 0.19 * port) * period_scale();
      forever begin
        #(next_edge - $realtime);
        if (!rx_clock_stopped[port]) begin
          fab_rx_clk[port] = ~fab_rx_clk[port];
        end
        next_edge += (0.4005 + 0.0005 * port) * period_scale();
      end
    end

    initial begin
      fab_tx_rst_n[port] = 1;
      fab_rx_rst_n[port] = 1;
    end
  end

  // APB master
  // Requests change on the falling edge and pready is sampled on the rising
  // edge. An APB reset ends the access at once.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output bit aborted);
    int waited;
    waited = 0;
    aborted = 0;
    error = 0;
    read_data = '0;
    @(negedge apb_clk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge apb_clk);
    apb_penable = (apb_rst_n === 1);
    forever begin
      @(posedge apb_clk);
      if (apb_rst_n !== 1 || !apb_penable) begin
        aborted = 1;
        break;
      end
      if (apb_pready === 1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        if (!write && $isunknown(apb_prdata)) begin
          fail($sformatf("APB read of %03x returned unknown bits %08x", address, apb_prdata));
        end
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB access to %03x never completed", address));
        aborted = 1;
        break;
      end
    end
    #(0.1 * period_ns);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_transfer(0, address, '0, data, error, aborted);
    if (error || aborted) begin
      fail($sformatf("APB read of %03x ended with error %0b, aborted %0b", address, error, aborted));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_transfer(1, address, data, unused, error, aborted);
    if (error || aborted) begin
      fail($sformatf("APB write of %08x to %03x ended with error %0b, aborted %0b", data, address, error, aborted));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("register %03x reads %08x, expected %08x under mask %08x", address, data, value, mask));
    end
  endtask

  // An access the design must refuse with pslverr and read data 0
  task automatic apb_refused(input bit write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    apb_transfer(write, address, data, read_data, error, aborted);
    if (aborted || !error || read_data !== 32'd0) begin
      fail($sformatf("APB %s of %03x: pslverr %0b, read data %08x, aborted %0b, expected a refusal",
                     write ? "write" : "read", address, error, read_data, aborted));
    end
  endtask

  // Traffic
  function automatic logic [7:0] queue_of(int port, int dest, int class_id);
    return {port[1:0], dest[3:0], class_id[1:0]};
  endfunction

  function automatic void send(logic [7:0] queue, int length);
    np_request_t request;
    request.queue = queue;
    request.length = length;
    request.from_model = 0;
    request.model_start = 0;
    np_requests.push_back(request);
  endfunction

  // The model's mixed packets, rebuilt from the lane words of their frames.
  // Each port's section starts with its word count, and its frames must be
  // the port's first data frames after the link comes up.
  function automatic void send_model_packets();
    np_request_t packets [NUM_PORTS][$];
    np_request_t request;
    int unsigned word;
    int unsigned last;
    int unsigned start;
    int unsigned length;
    int unsigned bytes;
    int unsigned offset;
    logic [63:0] head;
    bit          more;
    $readmemh("tests/cases/mixed_frames.hex", model_words);
    start = 0;
    length = 0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if ($isunknown(model_words[port * 4096])) begin
        fail($sformatf("mixed: no lane words for port %0d in the model's frames", port));
        return;
      end
      word = port * 4096 + 1;
      last = word + model_words[port * 4096];
      model_word_next[port] = word;
      model_word_end[port] = last;
      while (word < last) begin
        head = model_words[word];
        bytes = head[21:16] + 1;
        if (head[23]) begin
          start = model_bytes.size();
          length = 0;
        end
        for (int index = 0; index < bytes; index++) begin
          offset = 12 + index;
          model_bytes.push_back(model_words[word + offset / 8][8 * (offset % 8) +: 8]);
        end
        length += bytes;
        if (head[22]) begin
          // Byte 1 holds the local destination, and the section gives the port
          request.queue = {port[1:0], head[11:8], head[15:14]};
          request.length = length;
          request.from_model = 1;
          request.model_start = start;
          packets[port].push_back(request);
        end
        word += (12 + bytes + 4 + 7) / 8;
      end
    end
    more = 1;
    for (int index = 0; more; index++) begin
      more = 0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (index < packets[port].size()) begin
          np_requests.push_back(packets[port][index]);
          more = 1;
        end
      end
    end
  endfunction

  // Packets spread evenly: consecutive packets go to different ports, and
  // every 256 packets visit every queue once
  function automatic logic [7:0] spread_queue(int index);
    return queue_of(index % 4, (index / 4) % 16, (index / 64) % 4);
  endfunction

  function automatic int pending_total();
    int total;
    total = 0;
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      total += expected[queue].size();
    end
    return total;
  endfunction

  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  function automatic bit np_idle();
    return !np_busy && np_requests.size() == 0;
  endfunction

  task automatic wait_np_idle();
    while (!np_idle()) begin
      @(posedge core_clk);
    end
  endtask

  // Wait until every packet that must arrive has arrived, and those that may
  // be missing have had 500 ns to show up
  task automatic wait_drained(real timeout_ns);
    realtime deadline;
    realtime start;
    start = $realtime;
    deadline = start + timeout_ns;
    forever begin
      #(20.0);
      if (np_idle() && pending_required == 0
          && (pending_total() == 0
              || ($realtime - last_delivery_time > 500.0 && $realtime - start > 500.0))) begin
        break;
      end
      if ($realtime > deadline) begin
        fail($sformatf("traffic not drained after %0.0f ns: %0d packets due, %0d waiting in all",
                       timeout_ns, pending_required, pending_total()));
        break;
      end
    end
  endtask

  task automatic wait_links_up(real timeout_ns);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    while (!(fabric_initialized[0] && fabric_initialized[1] && fabric_initialized[2] && fabric_initialized[3])) begin
      #(10.0);
      if ($realtime > deadline) begin
        fail($sformatf("links not initialized after %0.0f ns: %0b%0b%0b%0b", timeout_ns,
                       fabric_initialized[3], fabric_initialized[2], fabric_initialized[1], fabric_initialized[0]));
        break;
      end
    end
  endtask

  // The link RAM takes one pass over its 2048 words after every core reset,
  // with np_tready low all the while
  task automatic wait_init_done();
    int cycles;
    cycles = 0;
    while (np_tready !== 1) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 6000) begin
        fail("np_tready still low 6000 cycles after core reset");
        return;
      end
    end
    if (cycles < 2048) begin
      fail($sformatf("np_tready high %0d cycles after core reset, before the link RAM can be initialized", cycles));
    end
    $display("core reset: np_tready rose %0d cycles after release", cycles);
  endtask

  // While the link RAM initializes after a core reset every port is still
  // flushed by the top, so no link can have left DOWN. Each shows its link
  // down and no credit message taken since the reset.
  task automatic expect_links_idle();
    #(200.0);
    apb_expect(REG_STATUS, 32'h0000_00F1, 32'h0000_0000);
    for (int port = 0; port < NUM_PORTS; port++) begin
      apb_expect(REG_PORT_STATUS + 4 * port, 32'hFFFF_0001, 32'h0000_0000);
    end
  endtask

  // Resets
  task automatic assert_core_reset();
    @(negedge core_clk);
    core_rst_n = 0;
    core_reset();
    trc_limit = 4;
    for (int port = 0; port < NUM_PORTS; port++) begin
      expected_session[port] = next_session(expected_session[port]);
      cells_lost_restarts[port] = 0;
    end
  endtask

  task automatic release_core_reset();
    @(negedge core_clk);
    core_rst_n = 1;
  endtask

  task automatic assert_tx_reset(int port);
    @(negedge fab_tx_clk[port]);
    fab_tx_rst_n[port] = 0;
    link_down(port);
    check_reuse = 0;
    link_restarts[port]++;
    expected_session[port] = next_session(expected_session[port]);
  endtask

  task automatic power_on();
    for (int port = 0; port < NUM_PORTS; port++) begin
      expected_session[port] = next_session(fabric_session_at_reset[port]);
      link_restarts[port] = 0;
      cells_lost_restarts[port] = 0;
    end
    #(0.1);
    core_rst_n = 0;
    apb_rst_n = 0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      fab_tx_rst_n[port] = 0;
      fab_rx_rst_n[port] = 0;
    end
    core_reset();
    #(30.0 * period_ns);
    judge = 1;
    judge_lanes = 1;
    #(120.0 * period_ns);
    fabric_rst_n = 1;
    apb_rst_n = 1;
    for (int port = 0; port < NUM_PORTS; port++) begin
      fab_tx_rst_n[port] = 1;
      fab_rx_rst_n[port] = 1;
    end
    release_core_reset();
    fork
      wait_init_done();
      expect_links_idle();
    join
    wait_links_up(3000.0);
    #(100.0);
    apb_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_00F1);
  endtask

  // Every domain and the fabric back in reset, with the fabric's settings at
  // their defaults, so that power_on can start a second part of a run
  task automatic power_off();
    @(negedge core_clk);
    core_rst_n = 0;
    apb_rst_n = 0;
    fabric_rst_n = 0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      fab_tx_rst_n[port] = 0;
      fab_rx_rst_n[port] = 0;
    end
    core_reset();
    settings_default();
    trc_limit = 4;
    check_reuse = 1;
  endtask

  // Transmit reset of the chosen ports, with no cell in flight to them
  task automatic quiet_reset_assert(logic [NUM_PORTS-1:0] ports);
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (ports[port]) begin
        link_down_quiet(port);
        expected_session[port] = next_session(expected_session[port]);
        fab_tx_rst_n[port] = 0;
      end
    end
    check_reuse = 0;
  endtask

  task automatic quiet_reset_release(logic [NUM_PORTS-1:0] ports);
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (ports[port]) begin
        fab_tx_rst_n[port] = 1;
      end
    end
  endtask

  task automatic wait_initialized(logic [NUM_PORTS-1:0] ports);
    realtime deadline;
    deadline = $realtime + 3000.0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      while (ports[port] && !fabric_initialized[port]) begin
        #(10.0);
        if ($realtime > deadline) begin
          fail($sformatf("port %0d link not initialized again after a quiet restart", port));
          return;
        end
      end
    end
  endtask

  task automatic quiet_restart(logic [NUM_PORTS-1:0] ports);
    quiet_reset_assert(ports);
    #(150.0);
    quiet_reset_release(ports);
    wait_initialized(ports);
  endtask

  // Poll CELLS_DISCARDED of the chosen ports until it shows the cells left of their cut packets
  task automatic wait_discards(logic [NUM_PORTS-1:0] ports, real timeout_ns);
    logic [31:0] value;
    realtime     deadline;
    deadline = $realtime + timeout_ns;
    for (int port = 0; port < NUM_PORTS; port++) begin
      while (ports[port]) begin
        apb_read(REG_CELLS_DISCARDED + 4 * port, value);
        if (value == discards_due[port]) begin
          break;
        end
        if (value > discards_due[port] || $realtime > deadline) begin
          fail($sformatf("port %0d: %0d cells discarded after a restart, %0d were left of its cut packets",
                         port, value, discards_due[port]));
          break;
        end
      end
    end
  endtask

  // Cells lost to one link restart with cells in flight. While the link is
  // down the top passes the port no cell and the lanes carry no data frame,
  // so CELLS_OUT less the frames received holds still until the fabric takes
  // the next init frame.
  task automatic count_restart_loss(int port);
    logic [31:0] value;
    int unsigned lost;
    realtime     deadline;

    deadline = $realtime + 200.0;
    do begin
      apb_read(REG_PORT_STATUS + 4 * port, value);
      if (value[0] && $realtime > deadline) begin
        fail($sformatf("port %0d: link still up 200 ns after its restart", port));
        return;
      end
    end while (value[0]);

    apb_read(REG_CELLS_OUT + 4 * port, value);
    if (fabric_initialized[port]) begin
      fail($sformatf("port %0d: link initialized again before its lost cells were counted", port));
      return;
    end
    if (frames_received[port] + cells_lost_restarts[port] > value) begin
      fail($sformatf("port %0d: %0d cells passed to the port, %0d data frames received and %0d cells lost before",
                     port, value, frames_received[port], cells_lost_restarts[port]));
      return;
    end
    lost = value - frames_received[port] - cells_lost_restarts[port];
    $display("port %0d: %0d cells lost to a link restart", port, lost);
    if (lost > RESTART_LOST_CELLS) begin
      fail($sformatf("port %0d: a link restart lost %0d cells, more than the %0d beat slots of its FIFO",
                     port, lost, RESTART_LOST_CELLS));
    end
    cells_lost_restarts[port] += lost;
  endtask

  // Wait until every destination of every port has its frames_target frames
  task automatic wait_dest_frames(real timeout_ns, string what);
    realtime deadline;
    bit      done;
    deadline = $realtime + timeout_ns;
    do begin
      #(10.0);
      done = 1;
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (int dest = 0; dest < NUM_DESTS; dest++) begin
          if (dest_frames[port][dest] < frames_target[port][dest]) begin
            done = 0;
          end
        end
      end
      if (!done && $realtime > deadline) begin
        fail($sformatf("%s: credited frames not all sent after %0.0f ns", what, timeout_ns));
        break;
      end
    end while (!done);
  endtask

  // End of run
  task automatic report_and_finish();
    $display("run %s: %0d packets offered, %0d delivered, lost %0d to resets, %0d to admission, %0d to corruption",
             test_name, packets_offered, packets_delivered, packets_lost_reset, packets_lost_admission,
             packets_lost_corrupt);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failures)", failures);
    end
    $finish;
  endtask

  // Registers against the bench's own counts
  task automatic check_registers();
    logic [31:0] value;
    logic [31:0] cells_out;
    logic [31:0] cells_discarded;
    int unsigned corrupted;

    apb_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_00F1);
    apb_expect(REG_FREE_CELLS, 32'h0000_7FFF, IDLE_FREE_CELLS);
    apb_expect(REG_PARITY_ERRORS, 32'hFFFF_FFFF, parity_errors_due);
    apb_expect(REG_PACKETS_IN, 32'hFFFF_FFFF, packets_admitted - packets_lost_admission);
    apb_expect(REG_PACKETS_DROPPED, 32'hFFFF_FFFF, packets_lost_admission + reset_discards);

    corrupted = 0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      corrupted += frames_corrupted[port];
      apb_read(REG_CELLS_OUT + 4 * port, cells_out);
      apb_read(REG_CELLS_DISCARDED + 4 * port, cells_discarded);
      if (cells_out + cells_discarded != cells_admitted[port] - cells_lost_admission[port]) begin
        fail($sformatf("port %0d: %0d cells out and %0d discarded, but %0d cells were admitted",
                       port, cells_out, cells_discarded, cells_admitted[port] - cells_lost_admission[port]));
      end
      // Cells are lost only to the restarts, each counted while its link was down
      if (frames_received[port] + cells_lost_restarts[port] != cells_out) begin
        fail($sformatf("port %0d: %0d cells passed to the port, %0d data frames received and %0d cells lost to link restarts",
                       port, cells_out, frames_received[port], cells_lost_restarts[port]));
      end
      if (link_restarts[port] == 0 && cells_discarded != discards_due[port]) begin
        fail($sformatf("port %0d: %0d cells discarded, %0d left of packets cut with nothing in flight",
                       port, cells_discarded, discards_due[port]));
      end
      if (lost_by_port[port] > 40 * link_restarts[port]) begin
        fail($sformatf("port %0d: %0d packets lost to %0d link restarts", port, lost_by_port[port], link_restarts[port]));
      end
      apb_read(REG_PORT_STATUS + 4 * port, value);
      if (value[0] !== 1'b1 || value[3:1] != 0 || value[15:8] != 0 || value[7:4] != expected_session[port]
          || fabric_session[port] != expected_session[port]) begin
        fail($sformatf("port %0d: status %08x, fabric session %0d, expected session %0d",
                       port, value, fabric_session[port], expected_session[port]));
      end
      if (value[31:16] == 0) begin
        fail($sformatf("port %0d: no credit message counted", port));
      end
    end
    if (corrupted != packets_lost_corrupt) begin
      fail($sformatf("%0d frames dropped as corrupted, %0d packets lost to it", corrupted, packets_lost_corrupt));
    end
  endtask

  task automatic finish_run(real timeout_ns);
    wait_drained(timeout_ns);
    final_check();
    check_registers();
    report_and_finish();
  endtask

  // Watchdog
  initial begin
    realtime limit;
    limit = 200000.0;
    forever begin
      #(100.0);
      if (failures >= MAX_FAILURES) begin
        $display("stopping after %0d failures", failures);
        report_and_finish();
      end
      if ($realtime > limit) begin
        fail("watchdog: the run did not finish");
        report_and_finish();
      end
    end
  end

  // Runs
  // Workload: 65-byte packets at the full NP rate over all 256 queues
  task automatic run_workload();
    realtime     window_start;
    realtime     window_end;
    int unsigned delivered_start;
    int unsigned delivered_end;
    real         rate;
    int          packet_bytes;
    bit          random_queues;
    // +packet_bytes=N and +random_queues measure other loads; the bar of 200
    // Gb/s holds for the default, and the NP keeps 7,200 beats to send
    if (!$value$plusargs("packet_bytes=%d", packet_bytes)) begin
      packet_bytes = 65;
    end
    random_queues = $test$plusargs("random_queues");
    power_on();
    for (int index = 0; index < 7200 / ((packet_bytes + 31) / 32); index++) begin
      send(random_queues ? 8'($urandom_range(255)) : spread_queue(index), packet_bytes);
    end
    #(2000.0);
    window_start = $realtime;
    delivered_start = packets_delivered;
    #(4500.0);
    window_end = $realtime;
    delivered_end = packets_delivered;
    if (np_idle()) begin
      fail("workload: the NP ran out of packets inside the measuring window");
    end
    // Each packet counts 20 bytes of preamble and gap on the line
    rate = real'(delivered_end - delivered_start) * real'(packet_bytes + 20) * 8.0 / (window_end - window_start);
    $display("FIGURE line_rate_gbps %0.1f", rate);
    $display("FIGURE steady_start_ns %0.1f", window_start);
    $display("FIGURE steady_end_ns %0.1f", window_end);
    if (rate < 200.0) begin
      fail($sformatf("workload: %0.1f Gb/s of %0d-byte packets, below 200", rate, packet_bytes));
    end
    finish_run(10000.0);
  endtask

  // The model's mixed packets frame by frame, then mixed lengths on random
  // queues with long packets spread over the ports
  task automatic run_mixed();
    int      lengths [5] = '{1, 32, 33, 64, 65};
    realtime deadline;
    power_on();

    // The first packet after reset is dropped by the design
    send(queue_of(0, 0, 0), 1);
    send_model_packets();
    deadline = $realtime + 8000.0;
    while (model_word_next[0] < model_word_end[0] || model_word_next[1] < model_word_end[1]
           || model_word_next[2] < model_word_end[2] || model_word_next[3] < model_word_end[3]) begin
      #(20.0);
      if ($realtime > deadline) begin
        fail("mixed: the model's frames did not all arrive");
        break;
      end
    end

    for (int index = 0; index < 300; index++) begin
      if (index % 50 == 25) begin
        send(queue_of((index / 50) % 4, $urandom_range(15), $urandom_range(3)), 9600);
      end
      send(8'($urandom_range(255)), lengths[$urandom_range(4)]);
    end
    finish_run(20000.0);
  endtask

  // Every destination of every port first held to one or two frames of
  // fabric room that drains slowly, with traffic to all of them at once, so
  // that every reservation and every take counts. Then port 0 limited by its
  // FIFO space while the other ports churn the free lists.
  task automatic run_backpressure();
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int dest = 0; dest < NUM_DESTS; dest++) begin
        room[port][dest] = 1 + (port + dest) % 2;
        consume_interval[port][dest] = 40;
      end
    end
    power_on();
    for (int index = 0; index < 768; index++) begin
      send(spread_queue(index), 1 + (index * 23) % 64);
    end
    wait_drained(10000.0);

    // A larger room only raises the limits, which the fabric may always do
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int dest = 0; dest < NUM_DESTS; dest++) begin
        room[port][dest] = 32;
        consume_interval[port][dest] = 1;
      end
    end
    for (int round = 0; round < 8; round++) begin
      send(queue_of(0, 2 * round, round % 4), 2000);
      for (int index = 0; index < 40; index++) begin
        send(queue_of(1 + index % 3, $urandom_range(15), $urandom_range(3)), $urandom_range(1, 200));
      end
    end
    send(queue_of(0, 3, 1), 9600);
    send(queue_of(0, 5, 2), 9600);
    for (int index = 0; index < 300; index++) begin
      send(queue_of(1 + index % 3, $urandom_range(15), $urandom_range(3)), $urandom_range(1, 130));
    end
    finish_run(20000.0);
  endtask

  // Bursts to one port while the other banks stay idle, then the order of
  // service on every port
  task automatic run_hot_port();
    int lengths [4] = '{1, 64, 65, 200};
    power_on();
    for (int burst = 0; burst < 5; burst++) begin
      for (int index = 0; index < 30; index++) begin
        send(queue_of(0, index % 16, (index / 16 + burst) % 4), lengths[(index + burst) % 4]);
      end
      wait_drained(5000.0);
    end
    for (int round = 0; round < 4; round++) begin
      service_order(round);
    end
    finish_run(10000.0);
  endtask

  // While CONTROL.port_enable holds every port back, each port gets a
  // two-cell packet on every destination in two classes. Once released, a
  // port must send all cells of the higher class before any of the lower,
  // and each class in turn over the destinations: 0, 1, ... 15, 0, ...
  // from wherever it starts.
  task automatic service_order(int round);
    int higher [4] = '{3, 2, 1, 3};
    int lower [4] = '{2, 1, 0, 0};
    int class_of [2];
    int index;
    int frame_dest;
    int last_dest;
    apb_write(REG_CONTROL, 32'h0000_0004);
    for (int dest = 0; dest < NUM_DESTS; dest++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        send(queue_of(port, dest, lower[(port + round) % 4]), 65 + 4 * dest + port);
        send(queue_of(port, dest, higher[(port + round) % 4]), 128 - 4 * dest - port);
      end
    end
    wait_np_idle();
    wait_core_cycles(50);
    for (int port = 0; port < NUM_PORTS; port++) begin
      frame_log[port].delete();
    end
    log_frames = 1;
    apb_write(REG_CONTROL, 32'h0000_0F04);
    wait_drained(5000.0);
    log_frames = 0;

    for (int port = 0; port < NUM_PORTS; port++) begin
      class_of[0] = higher[(port + round) % 4];
      class_of[1] = lower[(port + round) % 4];
      if (frame_log[port].size() != 4 * NUM_DESTS) begin
        fail($sformatf("hot_port: port %0d sent %0d frames of the %0d in its queues",
                       port, frame_log[port].size(), 4 * NUM_DESTS));
        continue;
      end
      for (int turn = 0; turn < 2; turn++) begin
        for (int step = 0; step < 2 * NUM_DESTS; step++) begin
          index = 2 * NUM_DESTS * turn + step;
          frame_dest = frame_log[port][index][5:2];
          if (frame_log[port][index][1:0] != class_of[turn]) begin
            fail($sformatf("hot_port: port %0d sent class %0d as frame %0d while class %0d was due",
                           port, frame_log[port][index][1:0], index, class_of[turn]));
            break;
          end
          if (step > 0 && frame_dest != (last_dest + 1) % NUM_DESTS) begin
            fail($sformatf("hot_port: port %0d sent destination %0d after %0d in class %0d",
                           port, frame_dest, last_dest, class_of[turn]));
            break;
          end
          last_dest = frame_dest;
        end
      end
    end
  endtask

  // One queue per port, with four, three, two and one port active, so a
  // queue comes back after four, three and two cycles
  task automatic run_single_queue();
    logic [3:0] phases [4] = '{4'b1111, 4'b0111, 4'b1010, 4'b0100};
    int         length;
    power_on();
    for (int phase = 0; phase < 4; phase++) begin
      for (int index = 0; index < 120; index++) begin
        for (int port = 0; port < NUM_PORTS; port++) begin
          if (phases[phase][port]) begin
            case (index % 3)
              0: length = $urandom_range(1, 32);
              1: length = $urandom_range(33, 64);
              default: length = $urandom_range(65, 128);
            endcase
            send(queue_of(port, 5 + port, port), length);
          end
        end
      end
      wait_drained(8000.0);
    end
    lowest_rate = 1.0;
    for (int pair = 0; pair < 2; pair++) begin
      for (int dest = 0; dest < NUM_DESTS; dest++) begin
        lone_destination_rate(4'b0101 << pair, dest);
      end
    end
    $display("single_queue: a lone destination got %0.3f cells per cycle at least", lowest_rate);
    finish_run(10000.0);
  endtask

  // One destination alone on each chosen port, with one-byte cells. A
  // destination whose credit is three or more can have three picks in flight,
  // and each reservation lasts nine cycles, so it gets three cells every nine
  // cycles. From its fourth frame on it must reach 0.27 cells per cycle.
  task automatic lone_destination_rate(logic [NUM_PORTS-1:0] ports, int dest);
    localparam int CELLS = 24;
    localparam int SKIPPED = 4;
    int unsigned start [NUM_PORTS];
    realtime     first_time [NUM_PORTS];
    realtime     last_time [NUM_PORTS];
    realtime     deadline;
    bit          done;
    real         rate;
    for (int port = 0; port < NUM_PORTS; port++) begin
      start[port] = dest_frames[port][dest];
    end
    for (int index = 0; index < CELLS; index++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (ports[port]) begin
          send(queue_of(port, dest, (dest + port) % 4), 1 + index % 8);
        end
      end
    end
    deadline = $realtime + 2000.0;
    do begin
      @(posedge core_clk);
      done = 1;
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (ports[port]) begin
          if (dest_frames[port][dest] < start[port] + SKIPPED) begin
            first_time[port] = $realtime;
          end
          if (dest_frames[port][dest] < start[port] + CELLS) begin
            last_time[port] = $realtime;
            done = 0;
          end
        end
      end
      if (!done && $realtime > deadline) begin
        fail($sformatf("single_queue: the cells of destination %0d were not all sent", dest));
        return;
      end
    end while (!done);
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (ports[port]) begin
        rate = real'(CELLS - SKIPPED) * period_ns / (last_time[port] - first_time[port]);
        if (rate < lowest_rate) begin
          lowest_rate = rate;
        end
        if (rate < 0.27) begin
          fail($sformatf("single_queue: destination %0d of port %0d alone got %0.3f cells per cycle",
                         dest, port, rate));
        end
      end
    end
  endtask

  // Core reset in the middle of a long packet, then between packets
  task automatic run_reset_core();
    realtime deadline;
    power_on();
    for (int index = 0; index < 200; index++) begin
      send(spread_queue(index), (index % 7 == 0) ? 300 : 65);
      if (index == 60) begin
        send(queue_of(1, 7, 2), 9600);
      end
    end
    deadline = $realtime + 5000.0;
    while (!(np_length_now == 9600 && np_beat_now > 100)) begin
      @(posedge core_clk);
      if ($realtime > deadline) begin
        fail("reset_core: the long packet never started");
        break;
      end
    end

    // The NP keeps offering the rest of the cut packet
    assert_core_reset();
    #(100.0);
    apb_refused(0, REG_STATUS, '0);
    apb_refused(1, REG_CONTROL, 32'h0000_0A06);
    release_core_reset();

    // The APB side may see the core in reset for a few cycles after release
    fork
      wait_init_done();
      expect_links_idle();
    join
    for (int index = 0; index < 150; index++) begin
      send(spread_queue(index + 7), 33 + index % 64);
    end
    wait_links_up(3000.0);
    apb_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_0F04);

    // Between packets, so the first whole packet after it is dropped
    wait_np_idle();
    wait_core_cycles(20);
    assert_core_reset();
    wait_core_cycles(120);
    release_core_reset();
    for (int index = 0; index < 150; index++) begin
      send(spread_queue(index + 3), 1 + index % 130);
    end
    wait_init_done();
    wait_links_up(3000.0);

    // Port 1 puts its receive lane in reset and stops its clock on a falling
    // edge, so the receive side of the credit FIFO never sees a reset. The
    // core reset that follows must leave port 1 down with no credit message
    // taken until the clock runs again and its reset ends, while the other
    // links come up and carry traffic.
    for (int index = 0; index < 300; index++) begin
      send(spread_queue(index + 11), 1 + (index * 37) % 300);
    end
    #(400.0);
    @(negedge fab_rx_clk[1]);
    fab_rx_rst_n[1] = 0;
    rx_clock_stopped[1] = 1;
    #(50.0);
    assert_core_reset();
    wait_core_cycles(120);
    release_core_reset();
    fork
      wait_init_done();
      expect_links_idle();
    join
    for (int index = 0; index < 200; index++) begin
      send(spread_queue(index + 5), 1 + (index * 53) % 400);
    end
    deadline = $realtime + 3000.0;
    while (!(fabric_initialized[0] && fabric_initialized[2] && fabric_initialized[3])) begin
      #(10.0);
      if ($realtime > deadline) begin
        fail("reset_core: links 0, 2 and 3 not initialized with port 1's receive clock stopped");
        break;
      end
    end
    #(500.0);
    apb_expect(REG_STATUS, 32'h0000_00F1, 32'h0000_00D1);
    apb_expect(REG_PORT_STATUS + 4, 32'hFFFF_0001, 32'h0000_0000);
    if (fabric_initialized[1]) begin
      fail("reset_core: port 1 sent an init frame with its receive clock stopped");
    end
    rx_clock_stopped[1] = 0;
    #(150.0);
    fab_rx_rst_n[1] = 1;
    wait_links_up(3000.0);
    finish_run(20000.0);
  endtask

  // Link entries with bad parity, from the link RAM model's fault option
  // (+link_parity_fault=N). The model inverts the parity bit of each entry
  // that links a whole packet of N bytes. The entry is still used as read,
  // so the packet must arrive intact, and PARITY_ERRORS must count one error
  // for it. The packets go one at a time into an idle block, so that each
  // entry is read from the link RAM and not from the write buffer.
  task automatic parity_faults();
    logic [7:0]  queues [3];
    int unsigned fault_bytes;
    queues = '{queue_of(0, 2, 1), queue_of(1, 7, 3), queue_of(3, 13, 0)};
    if (!$value$plusargs("link_parity_fault=%d", fault_bytes) || fault_bytes < 1 || fault_bytes > 39) begin
      fail("reset_apb: the run needs +link_parity_fault=N, with N from 1 to 39 as no other packet has that length");
      return;
    end

    // The first packet after the core reset is dropped by the design
    send(queue_of(0, 0, 0), 64);
    foreach (queues[index]) begin
      send(queues[index], fault_bytes);
      wait_drained(2000.0);
      parity_errors_due++;
      apb_expect(REG_PARITY_ERRORS, 32'hFFFF_FFFF, parity_errors_due);
    end
  endtask

  // APB reset in the middle of accesses, with traffic running. The parity
  // errors counted first must survive the APB resets.
  task automatic run_reset_apb();
    logic [31:0] data;
    bit          error;
    bit          aborted;
    power_on();
    parity_faults();
    for (int index = 0; index < 900; index++) begin
      send(spread_queue(index * 5), 40 + index % 90);
    end
    #(500.0);

    // A write to CONTROL cut by the reset may or may not take effect; trc 5
    // only makes the bank spacing longer, so the check keeps 4
    fork
      begin
        apb_transfer(1, REG_CONTROL, 32'h0000_0F05, data, error, aborted);
        if (!aborted) begin
          $display("reset_apb: the write finished before the reset");
        end
      end
      begin
        @(negedge apb_clk);
        @(negedge apb_clk);
        @(posedge apb_clk);
        #(2.0);
        apb_rst_n = 0;
      end
    join
    repeat (12) @(posedge apb_clk);
    #(1.0);
    apb_rst_n = 1;
    apb_read(REG_CONTROL, data);
    if ((data[3:0] != 4'd4 && data[3:0] != 4'd5) || data[11:8] != 4'hF) begin
      fail($sformatf("reset_apb: CONTROL reads %08x after a write cut by reset", data));
    end
    apb_write(REG_CONTROL, 32'h0000_0F04);
    apb_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_0F04);

    // Reset with no access in flight
    #(300.0);
    @(posedge apb_clk);
    #(1.0);
    apb_rst_n = 0;
    repeat (12) @(posedge apb_clk);
    #(1.0);
    apb_rst_n = 1;
    apb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);

    // Reset in the middle of a read
    fork
      apb_transfer(0, REG_FREE_CELLS, '0, data, error, aborted);
      begin
        @(negedge apb_clk);
        @(negedge apb_clk);
        @(posedge apb_clk);
        @(posedge apb_clk);
        #(3.0);
        apb_rst_n = 0;
      end
    join
    repeat (12) @(posedge apb_clk);
    #(1.0);
    apb_rst_n = 1;
    apb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    finish_run(20000.0);
  endtask

  // Room again for the chosen ports, and one-cell packets to them
  task automatic background_traffic(logic [NUM_PORTS-1:0] ports);
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (ports[port]) begin
        for (int dest = 0; dest < NUM_DESTS; dest++) begin
          room[port][dest] = 32;
          consume_interval[port][dest] = 1;
        end
      end
    end
    for (int index = 0; index < 400; index++) begin
      if (ports[index % 4]) begin
        send(spread_queue(index), 1 + index % 8);
      end
    end
  endtask

  // Quiet restarts. With no room in the fabric, each class in turn gets one
  // frame of room per destination, so every queue of every port holds a packet
  // cut after its first cell and a whole packet behind it. Class 3 of
  // destination 9 has a long packet cut instead. The ports then restart with
  // nothing in flight. Only the cut packets may be lost, the top must discard
  // exactly their other cells, and the full fabric buffers must get no frame
  // until room is granted again.
  task automatic quiet_restarts();
    localparam int LONG_DEST = 9;

    // The first packet after the core reset is dropped by the design
    send(queue_of(0, 0, 0), 1);
    for (int class_id = 0; class_id < 4; class_id++) begin
      for (int dest = 0; dest < NUM_DESTS; dest++) begin
        for (int port = 0; port < NUM_PORTS; port++) begin
          if (class_id == 3 && dest == LONG_DEST) begin
            send(queue_of(port, dest, class_id), 1200 * (port + 1));
          end else begin
            send(queue_of(port, dest, class_id), 129 + (7 * (16 * port + dest + class_id)) % 128);
          end
          send(queue_of(port, dest, class_id), 1 + (29 * (16 * port + dest) + 50 * class_id) % 192);
          frames_target[port][dest] = dest_frames[port][dest] + 1;
        end
      end
      wait_np_idle();
      wait_core_cycles(100);
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (int dest = 0; dest < NUM_DESTS; dest++) begin
          room[port][dest]++;
        end
      end
      wait_dest_frames(2000.0, "reset_tx");
    end

    // The ports restart one at a time, each while its neighbour's queues are
    // still cut. Ports 0 to 2 restart once more with nothing cut, and port 3
    // once more while it still discards. Each port done then carries one-cell
    // packets, which compete with the next port's discards for the picks.
    #(200.0);
    quiet_restart(4'b0001);
    wait_discards(4'b0001, 3000.0);
    quiet_restart(4'b0001);
    background_traffic(4'b0001);
    quiet_restart(4'b0010);
    wait_discards(4'b0010, 3000.0);
    quiet_restart(4'b0010);
    background_traffic(4'b0010);
    quiet_restart(4'b0100);
    wait_discards(4'b0100, 3000.0);
    quiet_restart(4'b0100);
    background_traffic(4'b0100);
    quiet_restart(4'b1000);
    #(100.0);
    quiet_restart(4'b1000);
    wait_discards(4'b1000, 3000.0);
    background_traffic(4'b1000);

    // A packet for every queue, which must all arrive
    for (int index = 0; index < NUM_QUEUES; index++) begin
      send(spread_queue(index), 1 + (37 * index) % 200);
    end
    wait_drained(8000.0);
  endtask

  // Transmit reset of port 1, three times. The second follows the link's
  // return at once, inside the same 9,600-byte packet, and destination 3 of
  // the port holds a full fabric buffer at every restart.
  task automatic run_reset_tx();
    int      holds [3] = '{130, 160, 220};
    realtime deadline;

    // No room at first, for the quiet restarts. Port 1 goes through sessions
    // 15 and then 1 after the wrap.
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int dest = 0; dest < NUM_DESTS; dest++) begin
        room[port][dest] = 0;
        consume_interval[port][dest] = 0;
      end
    end
    fabric_session_at_reset[1] = 14;
    power_on();
    quiet_restarts();

    // Destination 3 of port 1 fills its fabric buffer and keeps it full
    // until the last restart is over
    consume_interval[1][3] = 0;
    for (int index = 0; index < 40; index++) begin
      send(queue_of(1, 3, index % 4), 1 + index);
    end
    for (int index = 0; index < 700; index++) begin
      send(spread_queue(index), (index % 5 == 0) ? 400 : 65);
      if (index % 4 == 1) begin
        send(queue_of(1, index % 16, index % 4), 130);
      end
      if (index % 100 == 10) begin
        send(queue_of(1, 6, 1), 9600);
      end
    end
    for (int round = 0; round < 3; round++) begin
      if (round != 1) begin
        #(700.0);
      end
      // The fabric ignores the init frames that come within 700 ns of the
      // reset, so the link stays initializing for a while under the old
      // session's limits
      ignore_init_until[1] = $realtime + 700.0;
      assert_tx_reset(1);
      fork
        begin
          repeat (holds[round]) @(negedge fab_tx_clk[1]);
          fab_tx_rst_n[1] = 1;
        end
        count_restart_loss(1);
      join
      deadline = $realtime + 3000.0;
      while (!fabric_initialized[1]) begin
        #(10.0);
        if ($realtime > deadline) begin
          fail("reset_tx: port 1 link not initialized again");
          break;
        end
      end
    end
    consume_interval[1][3] = 25;
    finish_run(20000.0);
  endtask

  // Receive reset of port 2 with destination 5 short of credit. Around each
  // release the fabric sends only four-byte runs whose last three bytes form
  // a message for destination 5 offering 64 frames too many. The five rounds
  // end the reset at each of the five cycles of a run and its gap, so in one
  // of them the port starts listening one byte into a run, whatever the
  // latency of its reset release, and it must not take those three bytes.
  task automatic run_reset_rx();
    int         frames_before;
    realtime    deadline;
    logic [7:0] queue;
    room[2][5] = 1;
    consume_interval[2][5] = 12;
    message_fault_dest[2] = 5;
    power_on();
    for (int index = 0; index < 160; index++) begin
      send(queue_of(2, 5, index % 4), 1 + index % 64);
      queue = spread_queue(index);
      if (queue[7:2] != {2'd2, 4'd9}) begin
        send(queue, 65);
      end
    end
    for (int round = 0; round < 5; round++) begin
      #(300.0);
      @(negedge fab_rx_clk[2]);
      fab_rx_rst_n[2] = 0;
      fault_train[2] = 1;
      repeat (130) @(negedge fab_rx_clk[2]);
      do begin
        @(negedge fab_rx_clk[2]);
        #(0.05);
      end while (message_phase[2] != round);
      fab_rx_rst_n[2] = 1;
      repeat (40) @(negedge fab_rx_clk[2]);
      fault_train[2] = 0;

      frames_before = dest_frames[2][5];
      deadline = $realtime + 1000.0;
      while (dest_frames[2][5] < frames_before + 3) begin
        #(10.0);
        if ($realtime > deadline) begin
          fail($sformatf("reset_rx: destination 5 of port 2 got no credit after reset %0d", round));
          break;
        end
      end
    end

    // The fabric of port 2 restarts under traffic. Its messages of session 0
    // must take the link down, and the link must come back and carry every
    // later packet.
    for (int index = 0; index < 100; index++) begin
      send(queue_of(2, (index % 16 == 9) ? 8 : index % 16, index % 4), 65 + index);
    end
    #(200.0);
    fabric_reset_request[2] = 1;
    check_reuse = 0;
    link_restarts[2]++;
    expected_session[2] = next_session(fabric_session_at_reset[2]);
    #(10.0);
    count_restart_loss(2);
    deadline = $realtime + 5000.0;
    while (!fabric_initialized[2]) begin
      #(10.0);
      if ($realtime > deadline) begin
        fail("reset_rx: port 2 link not initialized again after the fabric's reset");
        break;
      end
    end

    // Destination 9 held its whole grant through the receive resets
    for (int index = 0; index < 20; index++) begin
      send(queue_of(2, 9, index % 4), 100);
    end
    wait_drained(10000.0);

    // The fabrics of the other ports restart one after another under load,
    // when destination 0 of each has taken more frames in the session than
    // its room. None of those frames may count against the new session.
    for (int port = 0; port < NUM_PORTS; port++) begin
      frames_target[port][0] = dest_frames[port][0] + 40;
    end
    for (int index = 0; index < 48; index++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (port != 2) begin
          send(queue_of(port, 0, index % 4), 1 + index);
        end
      end
    end
    for (int index = 0; index < 600; index++) begin
      send(spread_queue(index), 65 + (index * 13) % 300);
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (port != 2) begin
        deadline = $realtime + 3000.0;
        while (dest_frames[port][0] < frames_target[port][0]) begin
          #(10.0);
          if ($realtime > deadline) begin
            fail($sformatf("reset_rx: destination 0 of port %0d did not get its frames", port));
            break;
          end
        end
        fabric_reset_request[port] = 1;
        link_restarts[port]++;
        expected_session[port] = next_session(fabric_session_at_reset[port]);
        fork
          #(150.0);
          count_restart_loss(port);
        join
      end
    end
    deadline = $realtime + 5000.0;
    while (!(fabric_initialized[0] && fabric_initialized[1] && fabric_initialized[3])) begin
      #(10.0);
      if ($realtime > deadline) begin
        fail("reset_rx: links not initialized again after the fabrics' resets");
        break;
      end
    end
    for (int index = 0; index < 48; index++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        send(queue_of(port, 0, index % 4), 1 + index);
      end
    end
    finish_run(20000.0);
  endtask

  // Fabric stalls every port until admission drops packets
  task automatic stall_part();
    logic [31:0] free_cells;
    logic [31:0] dropped;
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int dest = 0; dest < NUM_DESTS; dest++) begin
        room[port][dest] = 4;
        consume_interval[port][dest] = 0;
      end
    end
    admission_may_drop = 1;
    power_on();
    for (int index = 0; index < 16400; index++) begin
      send(spread_queue(index), 1 + index % 8);
    end
    for (int index = 0; index < 4; index++) begin
      send(queue_of(index, 3, 2), 9600);
    end
    for (int index = 0; index < 100; index++) begin
      send(spread_queue(index), 1 + index % 32);
    end
    wait_np_idle();
    apb_read(REG_FREE_CELLS, free_cells);
    apb_read(REG_PACKETS_DROPPED, dropped);
    if (free_cells >= 150 || dropped < 2) begin
      fail($sformatf("buffer_full: %0d cells free and %0d packets dropped after the fill", free_cells, dropped));
    end
    // A larger room only raises the limits, which the fabric may always do
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int dest = 0; dest < NUM_DESTS; dest++) begin
        room[port][dest] = 32;
        consume_interval[port][dest] = 1;
      end
    end
    admission_may_drop = 0;
  endtask

  // Memory writes, one for each cell that enters the buffer
  int unsigned mc_writes = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1 && mc_wr_valid === 1) begin
      mc_writes++;
    end
  end

  // The NP stream must not be held back while the buffer has cells for every
  // packet it admitted
  task automatic wait_np_idle_within(real timeout_ns, string what);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    while (!np_idle()) begin
      @(posedge core_clk);
      if ($realtime > deadline) begin
        fail($sformatf("%s: the NP stream is still held back %0.0f ns on, with %0d packets to send",
                       what, timeout_ns, np_requests.size() + np_busy));
        return;
      end
    end
  endtask

  // Once the stream is idle and no cell leaves, FREE_CELLS, the memory writes
  // and the packet counts must match the bench's own admission
  task automatic expect_exact(string what, int unsigned writes_before, int unsigned cells_before);
    logic [31:0] value;
    wait_core_cycles(20);
    apb_read(REG_FREE_CELLS, value);
    if (value != exact_free) begin
      fail($sformatf("%s: FREE_CELLS reads %0d, the admitted packets leave %0d", what, value, exact_free));
    end
    if (mc_writes - writes_before != cells_before - exact_free) begin
      fail($sformatf("%s: %0d cells written, the admitted packets have %0d", what,
                     mc_writes - writes_before, cells_before - exact_free));
    end
    apb_expect(REG_PACKETS_IN, 32'hFFFF_FFFF, packets_admitted - packets_lost_admission);
    apb_expect(REG_PACKETS_DROPPED, 32'hFFFF_FFFF, packets_lost_admission + reset_discards);
  endtask

  // Give one destination after another room for more frames, while none
  // drains, until count cells have left the buffer
  int release_next = 0;

  task automatic release_cells(int count);
    int port;
    int dest;
    int step;
    while (count > 0) begin
      port = release_next % NUM_PORTS;
      dest = (release_next / NUM_PORTS) % NUM_DESTS;
      release_next++;
      step = (count > 16) ? 16 : count;
      room[port][dest] += step;
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int d = 0; d < NUM_DESTS; d++) begin
          frames_target[p][d] = dest_frames[p][d];
        end
      end
      frames_target[port][dest] += step;
      wait_dest_frames(5000.0, "buffer_full release");
      count -= step;
    end
    // Freed cells reach FREE_CELLS a few cycles after their reads
    wait_core_cycles(100);
  endtask

  // Admission at the edge of a full buffer. The fabric has no room on any
  // destination and keeps every frame, so a cell leaves only when the bench
  // gives room, and the bench knows the free cells exactly. Each case ends a
  // packet A so that the free cells left, counted with every cell of A, are
  // just above or below 150, and a packet B of 9,600 bytes follows with no gap.
  task automatic admission_part();
    // {free cells after A, bytes of A}
    int cases [6][2] = '{'{149, 1}, '{150, 65}, '{148, 130}, '{147, 9600}, '{151, 193}, '{149, 640}};
    int unsigned writes_before;
    int unsigned cells_before;
    int need;
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int dest = 0; dest < NUM_DESTS; dest++) begin
        room[port][dest] = 0;
        consume_interval[port][dest] = 0;
      end
    end
    power_on();
    // Ports disabled: 106 packets of 9,600 bytes leave 228 free cells, then
    // A of 79 cells leaves 149, too few for B
    apb_write(REG_CONTROL, 32'h0000_0004);
    admission_exact = 1;
    exact_free = IDLE_FREE_CELLS;
    send(queue_of(0, 0, 0), 1);
    wait_np_idle_within(1000.0, "buffer_full discard after reset");
    writes_before = mc_writes;
    cells_before = exact_free;
    for (int index = 0; index < 106; index++) begin
      send(spread_queue(index), 9600);
    end
    wait_np_idle_within(40000.0, "buffer_full fill");
    expect_exact("buffer_full fill", writes_before, cells_before);
    if (exact_free != 228) begin
      fail($sformatf("buffer_full: the fill leaves %0d free cells in the bench's count, not 228", exact_free));
    end
    send(queue_of(1, 5, 1), 4993);
    send(queue_of(2, 9, 3), 9600);
    wait_np_idle_within(1000.0, "buffer_full ports disabled");
    expect_exact("buffer_full ports disabled", writes_before, cells_before);
    if (exact_dropped != 1) begin
      fail($sformatf("buffer_full: the bench dropped %0d packets with the ports disabled, not 1", exact_dropped));
    end

    // Ports enabled, the fabric holding its credit, and the longest row cycle
    apb_write(REG_CONTROL, 32'h0000_0F08);
    wait_core_cycles(20);
    trc_limit = 8;
    foreach (cases[index]) begin
      need = cases[index][0] + cells_of(cases[index][1]) - exact_free;
      if (need < 0) begin
        fail($sformatf("buffer_full case %0d: %0d cells free, more than the case needs", index, exact_free));
        break;
      end
      release_cells(need);
      exact_free += need;
      cells_before += need;
      send(queue_of(index % 4, 15, index % 4), cases[index][1]);
      send(queue_of((index + 1) % 4, 14, 2), 9600);
      wait_np_idle_within(1000.0, $sformatf("buffer_full case %0d", index));
      expect_exact($sformatf("buffer_full case %0d", index), writes_before, cells_before);
    end
    if (exact_dropped != 5) begin
      fail($sformatf("buffer_full: the bench dropped %0d packets in all, not 5", exact_dropped));
    end
    admission_exact = 0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int dest = 0; dest < NUM_DESTS; dest++) begin
        room[port][dest] = 32;
        consume_interval[port][dest] = 1;
      end
    end
  endtask

  // The stall first, then admission at the edge of a full buffer
  task automatic run_buffer_full();
    stall_part();
    wait_drained(30000.0);
    final_check();
    check_registers();
    $display("stall part done at %0.1f ns with %0d failures", $realtime, failures);
    power_off();
    admission_part();
    finish_run(80000.0);
  endtask

  // Every register, and configuration changes under traffic
  task automatic run_apb();
    logic [11:0] unmapped [7] = '{12'h01C, 12'h006, 12'h050, 12'h07C, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] read_only [9] = '{REG_ID, REG_STATUS, REG_FREE_CELLS, REG_PACKETS_IN, REG_PACKETS_DROPPED,
                                   REG_PARITY_ERRORS, REG_CELLS_OUT + 12'h8, REG_CELLS_DISCARDED + 12'h4,
                                   REG_PORT_STATUS + 12'hC};
    int          invalid [4] = '{0, 1, 9, 15};
    int unsigned frames_before;
    power_on();

    // Reset values
    apb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    apb_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_0F04);
    apb_expect(REG_FREE_CELLS, 32'h0000_7FFF, IDLE_FREE_CELLS);
    apb_expect(REG_PACKETS_IN, 32'hFFFF_FFFF, 32'd0);
    apb_expect(REG_PACKETS_DROPPED, 32'hFFFF_FFFF, 32'd0);
    apb_expect(REG_PARITY_ERRORS, 32'hFFFF_FFFF, 32'd0);
    for (int port = 0; port < NUM_PORTS; port++) begin
      apb_expect(REG_CELLS_OUT + 4 * port, 32'hFFFF_FFFF, 32'd0);
      apb_expect(REG_CELLS_DISCARDED + 4 * port, 32'hFFFF_FFFF, 32'd0);
      apb_expect(REG_PORT_STATUS + 4 * port, 32'h0000_FFFF, 32'h0000_0011);
    end

    // Read-only and unmapped addresses
    foreach (read_only[index]) begin
      apb_refused(1, read_only[index], 32'hFFFF_FFFF);
    end
    apb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    apb_expect(REG_FREE_CELLS, 32'h0000_7FFF, IDLE_FREE_CELLS);
    apb_expect(REG_PACKETS_IN, 32'hFFFF_FFFF, 32'd0);
    foreach (unmapped[index]) begin
      apb_refused(0, unmapped[index], '0);
      apb_refused(1, unmapped[index], 32'hFFFF_FFFF);
    end

    // CONTROL
    apb_write(REG_CONTROL, 32'h0000_0A06);
    apb_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_0A06);
    for (int trc = 2; trc <= 8; trc++) begin
      apb_write(REG_CONTROL, 32'h0000_0F00 | trc);
      apb_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_0F00 | trc);
    end
    foreach (invalid[index]) begin
      apb_refused(1, REG_CONTROL, 32'h0000_0F00 | invalid[index]);
      apb_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_0F08);
    end
    apb_write(REG_CONTROL, 32'h0000_0F04);

    // trc under traffic. A longer row cycle is checked only 20 cycles after
    // the write, because the bank timers already running keep the old value.
    for (int index = 0; index < 700; index++) begin
      send(spread_queue(index), 65 + index % 100);
    end
    #(300.0);
    apb_write(REG_CONTROL, 32'h0000_0F08);
    wait_core_cycles(20);
    trc_limit = 8;
    #(300.0);
    trc_limit = 2;
    apb_write(REG_CONTROL, 32'h0000_0F02);
    #(300.0);
    apb_write(REG_CONTROL, 32'h0000_0F04);
    wait_core_cycles(20);
    trc_limit = 4;

    // Port 3 disabled: cells already picked may still leave in the first 300 ns
    apb_write(REG_CONTROL, 32'h0000_0704);
    #(300.0);
    frames_before = frames_received[3];
    #(500.0);
    if (frames_received[3] != frames_before) begin
      fail($sformatf("apb: port 3 sent %0d frames with its enable bit clear", frames_received[3] - frames_before));
    end
    apb_write(REG_CONTROL, 32'h0000_0F04);
    wait_drained(10000.0);

    // Accesses during a core reset
    assert_core_reset();
    #(100.0);
    apb_refused(0, REG_ID, '0);
    apb_refused(1, REG_CONTROL, 32'h0000_0A06);
    apb_refused(0, REG_FREE_CELLS, '0);
    release_core_reset();
    fork
      wait_init_done();
      expect_links_idle();
    join
    wait_links_up(3000.0);
    apb_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_0F04);
    for (int index = 0; index < 100; index++) begin
      send(spread_queue(index), 1 + index);
    end
    finish_run(10000.0);
  endtask

  // Corrupted frames and credit messages on port 0
  task automatic errors_part();
    int faults [3] = '{FAULT_NIBBLE, FAULT_LONG, FAULT_SHORT};
    room[0][3] = 2;
    consume_interval[0][3] = 30;
    corrupt_every[0] = 3;
    corrupt_dest[0] = 3;
    corrupt_limit[0] = 2;
    power_on();
    for (int index = 0; index < 60; index++) begin
      send(queue_of(0, 3, index % 4), 1 + index % 64);
      send(spread_queue(index * 3), 1 + (index * 7) % 150);
    end
    #(400.0);
    foreach (faults[index]) begin
      message_fault_dest[0] = 3;
      message_fault[0] = faults[index];
      while (message_fault[0] != FAULT_NONE) begin
        #(5.0);
      end
      #(300.0);
    end
    wait_drained(20000.0);
    if (frames_corrupted[0] != corrupt_limit[0]) begin
      fail($sformatf("errors: %0d frames dropped as corrupted, expected %0d", frames_corrupted[0], corrupt_limit[0]));
    end
  endtask

  // Limits of each destination on their own and in a new session. On every
  // port every other destination is held, with two frames of room that never
  // drain and more packets waiting, while the others carry traffic and their
  // limits climb far above. The links then restart with nothing in flight,
  // and the fabric sends the held destinations' limits of the new session
  // only 500 ns after its init frame, so until then they have no credit. One
  // held queue of port 0 has a packet cut after its first cell and a whole
  // packet behind it. After the restart its skip picks are the only picks
  // in the block, one every other cycle, and only the cut packet's cells
  // may be discarded.
  task automatic limits_part();
    localparam int HELD_ROOM = 2;
    localparam int BUSY_ROOM = 48;
    localparam int BUSY_PACKETS = 12;
    localparam int CUT_DEST = 6;
    localparam int CUT_CLASS = 1;
    bit held [NUM_PORTS][NUM_DESTS];

    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int dest = 0; dest < NUM_DESTS; dest++) begin
        held[port][dest] = (port + dest) % 2 == 0;
        room[port][dest] = held[port][dest] ? HELD_ROOM : BUSY_ROOM;
        consume_interval[port][dest] = held[port][dest] ? 0 : 1;
        frames_target[port][dest] = held[port][dest] ? HELD_ROOM : BUSY_PACKETS;
      end
    end
    power_on();

    // The first packet after the reset is dropped by the design. The cut
    // packet's first cell takes the last frame of room of its queue.
    send(queue_of(1, 1, 0), 1);
    send(queue_of(0, CUT_DEST, CUT_CLASS), 40);
    send(queue_of(0, CUT_DEST, CUT_CLASS), 150);
    send(queue_of(0, CUT_DEST, CUT_CLASS), 100);
    for (int index = 0; index < BUSY_PACKETS; index++) begin
      for (int dest = 0; dest < NUM_DESTS; dest++) begin
        for (int port = 0; port < NUM_PORTS; port++) begin
          if (!held[port][dest]) begin
            send(queue_of(port, dest, (index + dest) % 4), 1 + (7 * index + 5 * dest + port) % 64);
          end else if (index < HELD_ROOM + 2 && !(port == 0 && dest == CUT_DEST)) begin
            send(queue_of(port, dest, (index + port) % 4), 1 + (11 * index + 3 * dest) % 64);
          end
        end
      end
    end
    wait_dest_frames(4000.0, "limits");
    #(300.0);

    // Held destinations keep their room and their waiting packets over the restart
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int dest = 0; dest < NUM_DESTS; dest++) begin
        late_dests[port][dest] = held[port][dest];
      end
    end
    quiet_restart(4'b1111);
    #(400.0);
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int dest = 0; dest < NUM_DESTS; dest++) begin
        if (held[port][dest] && dest_frames[port][dest] != HELD_ROOM) begin
          fail($sformatf("limits: held destination %0d of port %0d got %0d frames with room for %0d",
                         dest, port, dest_frames[port][dest], HELD_ROOM));
        end
      end
    end
    wait_discards(4'b0001, 2000.0);

    // Room for the held destinations, and every waiting packet must arrive
    for (int port = 0; port < NUM_PORTS; port++) begin
      late_dests[port] = '0;
      for (int dest = 0; dest < NUM_DESTS; dest++) begin
        room[port][dest] = BUSY_ROOM;
        consume_interval[port][dest] = 1;
      end
    end
  endtask

  // The limits, then the errors after a second power-up. The first part is
  // drained and checked in full before every domain and the fabric go back
  // into reset.
  task automatic run_limits_and_errors();
    limits_part();
    wait_drained(10000.0);
    final_check();
    check_registers();
    $display("limits part done at %0.1f ns with %0d failures", $realtime, failures);
    power_off();
    errors_part();
    finish_run(10000.0);
  endtask

  initial begin
    settings_default();
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload": run_workload();
      "mixed": run_mixed();
      "backpressure": run_backpressure();
      "hot_port": run_hot_port();
      "single_queue": run_single_queue();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "reset_tx": run_reset_tx();
      "reset_rx": run_reset_rx();
      "buffer_full": run_buffer_full();
      "apb": run_apb();
      "limits_and_errors": run_limits_and_errors();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        report_and_finish();
      end
    endcase
  end

endmodule
