// Thermal-TM top: segmenter, buffer manager, schedulers, read path, registers and four ports
module thermal_tm
  import tm_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        apb_clk,
  input  logic                        apb_rst_n,

  input  logic                        fab_tx_clk_0,
  input  logic                        fab_tx_clk_1,
  input  logic                        fab_tx_clk_2,
  input  logic                        fab_tx_clk_3,
  input  logic                        fab_tx_rst_n_0,
  input  logic                        fab_tx_rst_n_1,
  input  logic                        fab_tx_rst_n_2,
  input  logic                        fab_tx_rst_n_3,
  input  logic                        fab_rx_clk_0,
  input  logic                        fab_rx_clk_1,
  input  logic                        fab_rx_clk_2,
  input  logic                        fab_rx_clk_3,
  input  logic                        fab_rx_rst_n_0,
  input  logic                        fab_rx_rst_n_1,
  input  logic                        fab_rx_rst_n_2,
  input  logic                        fab_rx_rst_n_3,

  // Memory controller
  output logic                        mc_wr_valid,
  output logic [CELL_ADDR_W-1:0]      mc_wr_addr,
  output logic [CELL_W-1:0]           mc_wr_data,
  output logic                        mc_rd_valid,
  output logic [CELL_ADDR_W-1:0]      mc_rd_addr,
  output logic [TAG_W-1:0]            mc_rd_tag,
  input  logic                        mc_rd_resp_valid,
  input  logic [TAG_W-1:0]            mc_rd_resp_tag,
  input  logic [CELL_W-1:0]           mc_rd_resp_data,

  // NP stream
  input  logic [BEAT_W-1:0]           np_tdata,
  input  logic [31:0]                 np_tkeep,
  input  logic [7:0]                  np_tuser,
  input  logic                        np_tlast,
  input  logic                        np_tvalid,
  output logic                        np_tready,

  // APB
  input  logic                        apb_psel,
  input  logic                        apb_penable,
  input  logic                        apb_pwrite,
  input  logic [11:0]                 apb_paddr,
  input  logic [31:0]                 apb_pwdata,
  output logic [31:0]                 apb_prdata,
  output logic                        apb_pready,
  output logic                        apb_pslverr,

  // Fabric lanes
  output logic [63:0]                 fab_tx_data_0,
  output logic [63:0]                 fab_tx_data_1,
  output logic [63:0]                 fab_tx_data_2,
  output logic [63:0]                 fab_tx_data_3,
  output logic [3:0]                  fab_tx_frame_0,
  output logic [3:0]                  fab_tx_frame_1,
  output logic [3:0]                  fab_tx_frame_2,
  output logic [3:0]                  fab_tx_frame_3,
  output logic [3:0]                  fab_tx_parity_0,
  output logic [3:0]                  fab_tx_parity_1,
  output logic [3:0]                  fab_tx_parity_2,
  output logic [3:0]                  fab_tx_parity_3,
  output logic [3:0]                  fab_tx_lane_clk_0,
  output logic [3:0]                  fab_tx_lane_clk_1,
  output logic [3:0]                  fab_tx_lane_clk_2,
  output logic [3:0]                  fab_tx_lane_clk_3,
  input  logic [7:0]                  fab_rx_data_0,
  input  logic [7:0]                  fab_rx_data_1,
  input  logic [7:0]                  fab_rx_data_2,
  input  logic [7:0]                  fab_rx_data_3,
  input  logic                        fab_rx_valid_0,
  input  logic                        fab_rx_valid_1,
  input  logic                        fab_rx_valid_2,
  input  logic                        fab_rx_valid_3,

  // Scan
  input  logic                        scan_en,
  input  logic                        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0]  scan_out
);

  // Reset synchronizers
  logic rst_n;
  logic apb_rst_sync_n;

  tm_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  tm_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_sync_n)
  );

  // Port bundles
  logic [NUM_PORTS-1:0]                  fab_tx_clk;
  logic [NUM_PORTS-1:0]                  fab_tx_rst_n;
  logic [NUM_PORTS-1:0]                  fab_rx_clk;
  logic [NUM_PORTS-1:0]                  fab_rx_rst_n;
  logic [NUM_PORTS-1:0][63:0]            fab_tx_data;
  logic [NUM_PORTS-1:0][3:0]             fab_tx_frame;
  logic [NUM_PORTS-1:0][3:0]             fab_tx_parity;
  logic [NUM_PORTS-1:0][3:0]             fab_tx_lane_clk;
  logic [NUM_PORTS-1:0][7:0]             fab_rx_data;
  logic [NUM_PORTS-1:0]                  fab_rx_valid;

  assign fab_tx_clk = {fab_tx_clk_3, fab_tx_clk_2, fab_tx_clk_1, fab_tx_clk_0};
  assign fab_tx_rst_n = {fab_tx_rst_n_3, fab_tx_rst_n_2, fab_tx_rst_n_1, fab_tx_rst_n_0};
  assign fab_rx_clk = {fab_rx_clk_3, fab_rx_clk_2, fab_rx_clk_1, fab_rx_clk_0};
  assign fab_rx_rst_n = {fab_rx_rst_n_3, fab_rx_rst_n_2, fab_rx_rst_n_1, fab_rx_rst_n_0};
  assign fab_rx_data = {fab_rx_data_3, fab_rx_data_2, fab_rx_data_1, fab_rx_data_0};
  assign fab_rx_valid = {fab_rx_valid_3, fab_rx_valid_2, fab_rx_valid_1, fab_rx_valid_0};

  assign fab_tx_data_0 = fab_tx_data[0];
  assign fab_tx_data_1 = fab_tx_data[1];
  assign fab_tx_data_2 = fab_tx_data[2];
  assign fab_tx_data_3 = fab_tx_data[3];
  assign fab_tx_frame_0 = fab_tx_frame[0];
  assign fab_tx_frame_1 = fab_tx_frame[1];
  assign fab_tx_frame_2 = fab_tx_frame[2];
  assign fab_tx_frame_3 = fab_tx_frame[3];
  assign fab_tx_parity_0 = fab_tx_parity[0];
  assign fab_tx_parity_1 = fab_tx_parity[1];
  assign fab_tx_parity_2 = fab_tx_parity[2];
  assign fab_tx_parity_3 = fab_tx_parity[3];
  assign fab_tx_lane_clk_0 = fab_tx_lane_clk[0];
  assign fab_tx_lane_clk_1 = fab_tx_lane_clk[1];
  assign fab_tx_lane_clk_2 = fab_tx_lane_clk[2];
  assign fab_tx_lane_clk_3 = fab_tx_lane_clk[3];

  // Links and credits
  logic [NUM_PORTS-1:0]                  link_valid;
  logic [NUM_PORTS-1:0]                  link_ready;
  logic [NUM_PORTS-1:0][BEAT_W-1:0]      link_data;
  logic [NUM_PORTS-1:0]                  link_last;
  logic [NUM_PORTS-1:0][TAG_W-1:0]       link_tag;
  logic [NUM_PORTS-1:0]                  link_free;
  logic [NUM_PORTS-1:0][2*NUM_DESTS-1:0] credit_level;
  logic [NUM_PORTS-1:0]                  credit_take;
  logic [NUM_PORTS-1:0][3:0]             credit_take_dest;
  logic [NUM_PORTS-1:0]                  cfg_link_enable;
  logic [NUM_PORTS-1:0]                  link_up;
  logic [NUM_PORTS-1:0][SESSION_W-1:0]   session;
  logic [NUM_PORTS-1:0][15:0]            credit_messages;
  logic [NUM_PORTS-1:0][PORT_SCAN_CHAINS-1:0] port_scan_in;
  logic [NUM_PORTS-1:0][PORT_SCAN_CHAINS-1:0] port_scan_out;

  assign port_scan_in = scan_in[NUM_PORTS*PORT_SCAN_CHAINS-1:0];

  // The top's own chains are stitched by the flow
  assign scan_out = {{(TOP_SCAN_CHAINS - NUM_PORTS * PORT_SCAN_CHAINS){1'b0}}, port_scan_out};

  // Segmenter to buffer manager
  logic                  init_done;
  logic [14:0]           free_cells;
  logic                  cell_valid;
  logic                  cell_ready;
  logic [7:0]            cell_queue;
  logic [6:0]            cell_bytes;
  logic                  cell_sop;
  logic                  cell_eop;
  logic [CELL_W-1:0]     cell_data;
  logic                  stat_packet_in;
  logic                  stat_packet_drop;
  logic                  stat_parity_error;

  // Write bank
  logic [NUM_BANKS-1:0]  pop_ready;
  logic [3:0]            write_bank;
  logic                  write_bank_valid;
  logic                  write_accept;

  // Dequeue pipeline
  logic                  pick_valid;
  logic [7:0]            pick_queue;
  logic                  pick_skip;
  logic                  check_skip;
  logic                  enqueue_valid;
  logic [7:0]            enqueue_queue;
  logic                  result_valid;
  logic [7:0]            result_queue;
  logic                  result_skip;
  logic                  result_found;
  logic                  result_cancel;
  logic [CELL_ADDR_W-1:0] result_cell;
  logic [CELL_ADDR_W-1:0] result_sentinel;
  logic [5:0]            result_bytes_minus_1;
  logic                  result_sop;
  logic                  result_eop;

  // Free pushes, ready queues and flush
  logic                  push_valid;
  logic [CELL_ADDR_W-1:0] push_cell;
  logic [NUM_BANKS-1:0]  push_free;
  logic [NUM_PORTS-1:0][2:0] ready_count;
  logic [NUM_PORTS-1:0]  reads_pending;
  logic [NUM_PORTS-1:0]  space_reload;
  logic [NUM_PORTS-1:0]  port_open;

  // Configuration and statistics
  logic [3:0]            cfg_trc;
  logic [3:0]            cfg_port_enable;
  logic [NUM_PORTS-1:0]  stat_cell_out;
  logic [NUM_PORTS-1:0]  stat_cell_discard;
  logic [NUM_PORTS-1:0]  stat_cell_drop;

  tm_segmenter u_segmenter (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .init_done        (init_done),
    .free_cells       (free_cells),
    .np_tdata         (np_tdata),
    .np_tkeep         (np_tkeep),
    .np_tuser         (np_tuser),
    .np_tlast         (np_tlast),
    .np_tvalid        (np_tvalid),
    .np_tready        (np_tready),
    .cell_valid       (cell_valid),
    .cell_ready       (cell_ready),
    .cell_queue       (cell_queue),
    .cell_bytes       (cell_bytes),
    .cell_sop         (cell_sop),
    .cell_eop         (cell_eop),
    .cell_data        (cell_data),
    .stat_packet_in   (stat_packet_in),
    .stat_packet_drop (stat_packet_drop)
  );

  tm_buffer_manager u_buffer_manager (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .cell_valid           (cell_valid),
    .cell_ready           (cell_ready),
    .cell_queue           (cell_queue),
    .cell_bytes           (cell_bytes),
    .cell_sop             (cell_sop),
    .cell_eop             (cell_eop),
    .cell_data            (cell_data),
    .mc_wr_valid          (mc_wr_valid),
    .mc_wr_addr           (mc_wr_addr),
    .mc_wr_data           (mc_wr_data),
    .write_bank           (write_bank),
    .write_bank_valid     (write_bank_valid),
    .write_accept         (write_accept),
    .pop_ready            (pop_ready),
    .pick_valid           (pick_valid),
    .pick_queue           (pick_queue),
    .pick_skip            (pick_skip),
    .check_skip           (check_skip),
    .result_valid         (result_valid),
    .result_queue         (result_queue),
    .result_skip          (result_skip),
    .result_found         (result_found),
    .result_cancel        (result_cancel),
    .result_cell          (result_cell),
    .result_sentinel      (result_sentinel),
    .result_bytes_minus_1 (result_bytes_minus_1),
    .result_sop           (result_sop),
    .result_eop           (result_eop),
    .enqueue_valid        (enqueue_valid),
    .enqueue_queue        (enqueue_queue),
    .push_valid           (push_valid),
    .push_cell            (push_cell),
    .push_free            (push_free),
    .init_done            (init_done),
    .free_cells           (free_cells),
    .stat_parity_error    (stat_parity_error)
  );

  tm_bank_scheduler u_bank_scheduler (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .cfg_trc              (cfg_trc),
    .pop_ready            (pop_ready),
    .write_accept         (write_accept),
    .write_bank           (write_bank),
    .write_bank_valid     (write_bank_valid),
    .port_open            (port_open),
    .result_valid         (result_valid),
    .result_queue         (result_queue),
    .result_skip          (result_skip),
    .result_found         (result_found),
    .result_cancel        (result_cancel),
    .result_cell          (result_cell),
    .result_sentinel      (result_sentinel),
    .result_bytes_minus_1 (result_bytes_minus_1),
    .result_sop           (result_sop),
    .result_eop           (result_eop),
    .push_free            (push_free),
    .push_valid           (push_valid),
    .push_cell            (push_cell),
    .link_free            (link_free),
    .space_reload         (space_reload),
    .mc_rd_valid          (mc_rd_valid),
    .mc_rd_addr           (mc_rd_addr),
    .mc_rd_tag            (mc_rd_tag),
    .response_valid       (mc_rd_resp_valid),
    .response_port        (mc_rd_resp_tag[TAG_PORT_LSB +: 2]),
    .ready_count          (ready_count),
    .reads_pending        (reads_pending),
    .stat_cell_drop       (stat_cell_drop)
  );

  tm_dequeue_scheduler u_dequeue_scheduler (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .init_done        (init_done),
    .cfg_port_enable  (cfg_port_enable),
    .credit_level     (credit_level),
    .credit_take      (credit_take),
    .credit_take_dest (credit_take_dest),
    .link_up          (link_up),
    .cfg_link_enable  (cfg_link_enable),
    .port_open        (port_open),
    .enqueue_valid    (enqueue_valid),
    .enqueue_queue    (enqueue_queue),
    .pick_valid       (pick_valid),
    .pick_queue       (pick_queue),
    .pick_skip        (pick_skip),
    .check_skip       (check_skip),
    .result_valid     (result_valid),
    .result_queue     (result_queue),
    .result_skip      (result_skip),
    .result_found     (result_found),
    .result_cancel    (result_cancel),
    .result_eop       (result_eop),
    .ready_count      (ready_count),
    .reads_pending    (reads_pending),
    .space_reload     (space_reload)
  );

  tm_read_path u_read_path (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .mc_rd_resp_valid  (mc_rd_resp_valid),
    .mc_rd_resp_tag    (mc_rd_resp_tag),
    .mc_rd_resp_data   (mc_rd_resp_data),
    .port_open         (port_open),
    .link_ready        (link_ready),
    .link_valid        (link_valid),
    .link_last         (link_last),
    .link_data         (link_data),
    .link_tag          (link_tag),
    .stat_cell_out     (stat_cell_out),
    .stat_cell_discard (stat_cell_discard)
  );

  tm_apb_regs u_apb_regs (
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_rst_sync_n),
    .clk               (core_clk),
    .rst_n             (rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .cfg_trc           (cfg_trc),
    .cfg_port_enable   (cfg_port_enable),
    .init_done         (init_done),
    .free_cells        (free_cells),
    .link_up           (link_up),
    .session           (session),
    .credit_messages   (credit_messages),
    .stat_packet_in    (stat_packet_in),
    .stat_packet_drop  (stat_packet_drop),
    .stat_parity_error (stat_parity_error),
    .stat_cell_out     (stat_cell_out),
    .stat_cell_discard (stat_cell_discard),
    .stat_cell_drop    (stat_cell_drop)
  );

  // Port partitions, placed four times from one hardened block
  tm_port u_port0 (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .fab_tx_clk           (fab_tx_clk[0]),
    .fab_tx_rst_n         (fab_tx_rst_n[0]),
    .fab_rx_clk           (fab_rx_clk[0]),
    .fab_rx_rst_n         (fab_rx_rst_n[0]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (port_scan_in[0]),
    .scan_out             (port_scan_out[0]),
    .link_valid           (link_valid[0]),
    .link_ready           (link_ready[0]),
    .link_data            (link_data[0]),
    .link_last            (link_last[0]),
    .link_tag             (link_tag[0]),
    .link_free            (link_free[0]),
    .credit_level         (credit_level[0]),
    .credit_take          (credit_take[0]),
    .credit_take_dest     (credit_take_dest[0]),
    .cfg_link_enable      (cfg_link_enable[0]),
    .stat_link_up         (link_up[0]),
    .stat_session         (session[0]),
    .stat_credit_messages (credit_messages[0]),
    .fab_tx_data          (fab_tx_data[0]),
    .fab_tx_frame         (fab_tx_frame[0]),
    .fab_tx_parity        (fab_tx_parity[0]),
    .fab_tx_lane_clk      (fab_tx_lane_clk[0]),
    .fab_rx_data          (fab_rx_data[0]),
    .fab_rx_valid         (fab_rx_valid[0])
  );

  tm_port u_port1 (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .fab_tx_clk           (fab_tx_clk[1]),
    .fab_tx_rst_n         (fab_tx_rst_n[1]),
    .fab_rx_clk           (fab_rx_clk[1]),
    .fab_rx_rst_n         (fab_rx_rst_n[1]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (port_scan_in[1]),
    .scan_out             (port_scan_out[1]),
    .link_valid           (link_valid[1]),
    .link_ready           (link_ready[1]),
    .link_data            (link_data[1]),
    .link_last            (link_last[1]),
    .link_tag             (link_tag[1]),
    .link_free            (link_free[1]),
    .credit_level         (credit_level[1]),
    .credit_take          (credit_take[1]),
    .credit_take_dest     (credit_take_dest[1]),
    .cfg_link_enable      (cfg_link_enable[1]),
    .stat_link_up         (link_up[1]),
    .stat_session         (session[1]),
    .stat_credit_messages (credit_messages[1]),
    .fab_tx_data          (fab_tx_data[1]),
    .fab_tx_frame         (fab_tx_frame[1]),
    .fab_tx_parity        (fab_tx_parity[1]),
    .fab_tx_lane_clk      (fab_tx_lane_clk[1]),
    .fab_rx_data          (fab_rx_data[1]),
    .fab_rx_valid         (fab_rx_valid[1])
  );

  tm_port u_port2 (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .fab_tx_clk           (fab_tx_clk[2]),
    .fab_tx_rst_n         (fab_tx_rst_n[2]),
    .fab_rx_clk           (fab_rx_clk[2]),
    .fab_rx_rst_n         (fab_rx_rst_n[2]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (port_scan_in[2]),
    .scan_out             (port_scan_out[2]),
    .link_valid           (link_valid[2]),
    .link_ready           (link_ready[2]),
    .link_data            (link_data[2]),
    .link_last            (link_last[2]),
    .link_tag             (link_tag[2]),
    .link_free            (link_free[2]),
    .credit_level         (credit_level[2]),
    .credit_take          (credit_take[2]),
    .credit_take_dest     (credit_take_dest[2]),
    .cfg_link_enable      (cfg_link_enable[2]),
    .stat_link_up         (link_up[2]),
    .stat_session         (session[2]),
    .stat_credit_messages (credit_messages[2]),
    .fab_tx_data          (fab_tx_data[2]),
    .fab_tx_frame         (fab_tx_frame[2]),
    .fab_tx_parity        (fab_tx_parity[2]),
    .fab_tx_lane_clk      (fab_tx_lane_clk[2]),
    .fab_rx_data          (fab_rx_data[2]),
    .fab_rx_valid         (fab_rx_valid[2])
  );

  tm_port u_port3 (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .fab_tx_clk           (fab_tx_clk[3]),
    .fab_tx_rst_n         (fab_tx_rst_n[3]),
    .fab_rx_clk           (fab_rx_clk[3]),
    .fab_rx_rst_n         (fab_rx_rst_n[3]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (port_scan_in[3]),
    .scan_out             (port_scan_out[3]),
    .link_valid           (link_valid[3]),
    .link_ready           (link_ready[3]),
    .link_data            (link_data[3]),
    .link_last            (link_last[3]),
    .link_tag             (link_tag[3]),
    .link_free            (link_free[3]),
    .credit_level         (credit_level[3]),
    .credit_take          (credit_take[3]),
    .credit_take_dest     (credit_take_dest[3]),
    .cfg_link_enable      (cfg_link_enable[3]),
    .stat_link_up         (link_up[3]),
    .stat_session         (session[3]),
    .stat_credit_messages (credit_messages[3]),
    .fab_tx_data          (fab_tx_data[3]),
    .fab_tx_frame         (fab_tx_frame[3]),
    .fab_tx_parity        (fab_tx_parity[3]),
    .fab_tx_lane_clk      (fab_tx_lane_clk[3]),
    .fab_rx_data          (fab_rx_data[3]),
    .fab_rx_valid         (fab_rx_valid[3])
  );

endmodule
