// Port partition: beat FIFO, framer and four lanes out, credit lane in
module tm_port
  import tm_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        fab_tx_clk,
  input  logic                        fab_tx_rst_n,
  input  logic                        fab_rx_clk,
  input  logic                        fab_rx_rst_n,

  // Scan, chains stitched by the flow after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_en,
  input  logic [PORT_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        test_mode,
  output logic [PORT_SCAN_CHAINS-1:0] scan_out,

  // Cells from the read path
  input  logic                        link_valid,
  output logic                        link_ready,
  input  logic [BEAT_W-1:0]           link_data,
  input  logic                        link_last,
  input  logic [TAG_W-1:0]            link_tag,
  output logic                        link_free,

  // Credits and link state
  output logic [2*NUM_DESTS-1:0]      credit_level,
  input  logic                        credit_take,
  input  logic [3:0]                  credit_take_dest,
  input  logic                        cfg_link_enable,
  output logic                        stat_link_up,
  output logic [SESSION_W-1:0]        stat_session,
  output logic [15:0]                 stat_credit_messages,

  // Fabric transmit lanes
  output logic [63:0]                 fab_tx_data,
  output logic [3:0]                  fab_tx_frame,
  output logic [3:0]                  fab_tx_parity,
  output logic [3:0]                  fab_tx_lane_clk,

  // Fabric receive lane
  input  logic [7:0]                  fab_rx_data,
  input  logic                        fab_rx_valid
);

  assign scan_out = '0;

  // Reset synchronizers
  logic core_rst_sync_n;
  logic tx_rst_sync_n;
  logic rx_rst_sync_n;

  tm_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  tm_reset_sync u_tx_reset_sync (
    .clk       (fab_tx_clk),
    .rst_n_in  (fab_tx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (tx_rst_sync_n)
  );

  tm_reset_sync u_rx_reset_sync (
    .clk       (fab_rx_clk),
    .rst_n_in  (fab_rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_sync_n)
  );

  // Beat FIFO
  logic               transmit_up;
  logic               link_flush;
  logic               tx_fifo_rst_n;
  logic               head_valid;
  logic               next_valid;
  logic [TAG_W-1:0]   head_tag;
  logic               head_last;
  logic [1:0]         word_select;
  logic [63:0]        read_word;
  logic               pop;

  tm_port_fifo u_fifo (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .tx_clk        (fab_tx_clk),
    .tx_rst_n      (tx_rst_sync_n),
    .test_mode     (test_mode),
    .flush         (link_flush),
    .write_valid   (link_valid),
    .write_data    (link_data),
    .write_tag     (link_tag),
    .write_last    (link_last),
    .write_ready   (link_ready),
    .free_pulse    (link_free),
    .transmit_up   (transmit_up),
    .tx_fifo_rst_n (tx_fifo_rst_n),
    .head_valid    (head_valid),
    .next_valid    (next_valid),
    .head_tag      (head_tag),
    .head_last     (head_last),
    .word_select   (word_select),
    .read_word     (read_word),
    .pop           (pop)
  );

  // Framer
  logic                 init_request;
  logic [SESSION_W-1:0] session;
  logic [63:0]          lane_word;
  logic                 lane_marker;

  tm_framer u_framer (
    .clk          (fab_tx_clk),
    .rst_n        (tx_fifo_rst_n),
    .init_request (init_request),
    .session      (session),
    .head_valid   (head_valid),
    .next_valid   (next_valid),
    .head_tag     (head_tag),
    .head_last    (head_last),
    .word_select  (word_select),
    .read_word    (read_word),
    .pop          (pop),
    .lane_word    (lane_word),
    .lane_marker  (lane_marker)
  );

  // Lanes
  tm_lane_tx u_lane0 (
    .clk         (fab_tx_clk),
    .rst_n       (tx_fifo_rst_n),
    .data        (lane_word[15:0]),
    .marker      (lane_marker),
    .lane_data   (fab_tx_data[15:0]),
    .lane_frame  (fab_tx_frame[0]),
    .lane_parity (fab_tx_parity[0]),
    .lane_clk    (fab_tx_lane_clk[0])
  );

  tm_lane_tx u_lane1 (
    .clk         (fab_tx_clk),
    .rst_n       (tx_fifo_rst_n),
    .data        (lane_word[31:16]),
    .marker      (lane_marker),
    .lane_data   (fab_tx_data[31:16]),
    .lane_frame  (fab_tx_frame[1]),
    .lane_parity (fab_tx_parity[1]),
    .lane_clk    (fab_tx_lane_clk[1])
  );

  tm_lane_tx u_lane2 (
    .clk         (fab_tx_clk),
    .rst_n       (tx_fifo_rst_n),
    .data        (lane_word[47:32]),
    .marker      (lane_marker),
    .lane_data   (fab_tx_data[47:32]),
    .lane_frame  (fab_tx_frame[2]),
    .lane_parity (fab_tx_parity[2]),
    .lane_clk    (fab_tx_lane_clk[2])
  );

  tm_lane_tx u_lane3 (
    .clk         (fab_tx_clk),
    .rst_n       (tx_fifo_rst_n),
    .data        (lane_word[63:48]),
    .marker      (lane_marker),
    .lane_data   (fab_tx_data[63:48]),
    .lane_frame  (fab_tx_frame[3]),
    .lane_parity (fab_tx_parity[3]),
    .lane_clk    (fab_tx_lane_clk[3])
  );

  // Credit lane and link controller
  tm_credit_rx u_credit_rx (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_sync_n),
    .rx_clk               (fab_rx_clk),
    .rx_rst_n             (rx_rst_sync_n),
    .rx_data              (fab_rx_data),
    .rx_valid             (fab_rx_valid),
    .transmit_up          (transmit_up),
    .cfg_link_enable      (cfg_link_enable),
    .credit_take          (credit_take),
    .credit_take_dest     (credit_take_dest),
    .credit_level         (credit_level),
    .stat_link_up         (stat_link_up),
    .stat_session         (stat_session),
    .stat_credit_messages (stat_credit_messages),
    .init_request         (init_request),
    .session              (session),
    .flush                (link_flush)
  );

endmodule
