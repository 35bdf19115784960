// Four-state check that the top's outputs are known after each reset
`timescale 1ns / 1ps

module thermal_tm_xcheck_tb;

  localparam int PORTS = 4;
  localparam int INIT_CYCLES = 2500;
  localparam int GAP_CYCLES = 300;
  localparam int FINAL_CYCLES = 400;
  localparam real RESET_NS = 50.0;

  // Clocks
  // The fabric clocks get odd phases, so that no edge meets a core sample.
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic [PORTS-1:0] fab_tx_clk = '0;
  logic [PORTS-1:0] fab_rx_clk = '0;

  always #0.5 core_clk = ~core_clk;
  always #5.0 apb_clk = ~apb_clk;

  for (genvar port = 0; port < PORTS; port++) begin : g_fabric_clock
    initial begin
      #(0.137 + 0.061 * port);
      forever #0.4 fab_tx_clk[port] = ~fab_tx_clk[port];
    end
    initial begin
      #(0.173 + 0.047 * port);
      forever #0.4 fab_rx_clk[port] = ~fab_rx_clk[port];
    end
  end

  // Resets
  // They start high and fall at 0.1 ns, so that the synchronizers' flops see an edge.
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic [PORTS-1:0] fab_tx_rst_n = '1;
  logic [PORTS-1:0] fab_rx_rst_n = '1;

  // Outputs
  wire         mc_wr_valid;
  wire [13:0]  mc_wr_addr;
  wire [511:0] mc_wr_data;
  wire         mc_rd_valid;
  wire [13:0]  mc_rd_addr;
  wire [15:0]  mc_rd_tag;
  wire         np_tready;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [63:0]  fab_tx_data [PORTS];
  wire [3:0]   fab_tx_frame [PORTS];
  wire [3:0]   fab_tx_parity [PORTS];
  wire [3:0]   fab_tx_lane_clk [PORTS];
  wire [15:0]  scan_out;

  // Every input other than clocks and resets is held at zero
  thermal_tm u_top (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_rst_n),
    .fab_tx_clk_0      (fab_tx_clk[0]),
    .fab_tx_clk_1      (fab_tx_clk[1]),
    .fab_tx_clk_2      (fab_tx_clk[2]),
    .fab_tx_clk_3      (fab_tx_clk[3]),
    .fab_tx_rst_n_0    (fab_tx_rst_n[0]),
    .fab_tx_rst_n_1    (fab_tx_rst_n[1]),
    .fab_tx_rst_n_2    (fab_tx_rst_n[2]),
    .fab_tx_rst_n_3    (fab_tx_rst_n[3]),
    .fab_rx_clk_0      (fab_rx_clk[0]),
    .fab_rx_clk_1      (fab_rx_clk[1]),
    .fab_rx_clk_2      (fab_rx_clk[2]),
    .fab_rx_clk_3      (fab_rx_clk[3]),
    .fab_rx_rst_n_0    (fab_rx_rst_n[0]),
    .fab_rx_rst_n_1    (fab_rx_rst_n[1]),
    .fab_rx_rst_n_2    (fab_rx_rst_n[2]),
    .fab_rx_rst_n_3    (fab_rx_rst_n[3]),
    .mc_wr_valid       (mc_wr_valid),
    .mc_wr_addr        (mc_wr_addr),
    .mc_wr_data        (mc_wr_data),
    .mc_rd_valid       (mc_rd_valid),
    .mc_rd_addr        (mc_rd_addr),
    .mc_rd_tag         (mc_rd_tag),
    .mc_rd_resp_valid  (1'b0),
    .mc_rd_resp_tag    (16'd0),
    .mc_rd_resp_data   (512'd0),
    .np_tdata          (256'd0),
    .np_tkeep          (32'd0),
    .np_tuser          (8'd0),
    .np_tlast          (1'b0),
    .np_tvalid         (1'b0),
    .np_tready         (np_tready),
    .apb_psel          (1'b0),
    .apb_penable       (1'b0),
    .apb_pwrite        (1'b0),
    .apb_paddr         (12'd0),
    .apb_pwdata        (32'd0),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .fab_tx_data_0     (fab_tx_data[0]),
    .fab_tx_data_1     (fab_tx_data[1]),
    .fab_tx_data_2     (fab_tx_data[2]),
    .fab_tx_data_3     (fab_tx_data[3]),
    .fab_tx_frame_0    (fab_tx_frame[0]),
    .fab_tx_frame_1    (fab_tx_frame[1]),
    .fab_tx_frame_2    (fab_tx_frame[2]),
    .fab_tx_frame_3    (fab_tx_frame[3]),
    .fab_tx_parity_0   (fab_tx_parity[0]),
    .fab_tx_parity_1   (fab_tx_parity[1]),
    .fab_tx_parity_2   (fab_tx_parity[2]),
    .fab_tx_parity_3   (fab_tx_parity[3]),
    .fab_tx_lane_clk_0 (fab_tx_lane_clk[0]),
    .fab_tx_lane_clk_1 (fab_tx_lane_clk[1]),
    .fab_tx_lane_clk_2 (fab_tx_lane_clk[2]),
    .fab_tx_lane_clk_3 (fab_tx_lane_clk[3]),
    .fab_rx_data_0     (8'd0),
    .fab_rx_data_1     (8'd0),
    .fab_rx_data_2     (8'd0),
    .fab_rx_data_3     (8'd0),
    .fab_rx_valid_0    (1'b0),
    .fab_rx_valid_1    (1'b0),
    .fab_rx_valid_2    (1'b0),
    .fab_rx_valid_3    (1'b0),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (16'd0),
    .scan_out          (scan_out)
  );

  // Output checks
  logic checking = 1'b0;
  int samples = 0;
  int unknown_samples = 0;
  int checked_bits = 0;
  int sample_bits = 0;
  int sample_ports = 0;
  int reported = 0;
  realtime first_sample;
  realtime last_sample;

  function automatic int unknown_bits(logic [63:0] value, int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      count += $isunknown(value[bit_index]);
    end
    return count;
  endfunction

  task automatic check_output(string name, logic [63:0] value, int width, logic qualified);
    int count;
    if (!qualified) begin
      return;
    end
    checked_bits += width;
    sample_bits += width;
    sample_ports++;
    count = unknown_bits(value, width);
    if (count > 0) begin
      unknown_samples++;
      if (reported < 20) begin
        $display("x-check: %s has %0d of %0d bits unknown at %0t", name, count, width, $realtime);
        reported++;
      end
    end
  endtask

  // Data outputs count only while their qualifier is known
  always @(negedge core_clk) begin
    if (checking) begin
      if (samples == 0) begin
        first_sample = $realtime;
      end
      last_sample = $realtime;
      samples++;
      sample_bits = 0;
      sample_ports = 0;
      check_output("np_tready", np_tready, 1, 1'b1);
      check_output("apb_pready", apb_pready, 1, 1'b1);
      check_output("apb_pslverr", apb_pslverr, 1, 1'b1);
      check_output("mc_wr_valid", mc_wr_valid, 1, 1'b1);
      check_output("mc_rd_valid", mc_rd_valid, 1, 1'b1);
      check_output("scan_out", scan_out, 16, 1'b1);
      check_output("mc_wr_addr", mc_wr_addr, 14, !$isunknown(mc_wr_valid));
      check_output("mc_rd_addr", mc_rd_addr, 14, !$isunknown(mc_rd_valid));
      check_output("mc_rd_tag", mc_rd_tag, 16, !$isunknown(mc_rd_valid));
      for (int port = 0; port < PORTS; port++) begin
        check_output($sformatf("fab_tx_frame_%0d", port), fab_tx_frame[port], 4, 1'b1);
        check_output($sformatf("fab_tx_parity_%0d", port), fab_tx_parity[port], 4, 1'b1);
        check_output($sformatf("fab_tx_lane_clk_%0d", port), fab_tx_lane_clk[port], 4, 1'b1);
        check_output($sformatf("fab_tx_data_%0d", port), fab_tx_data[port], 64,
                     !$isunknown(fab_tx_frame[port]));
      end
    end
  end

  // Reset sequence
  // All resets together, then each alone, with every clock running throughout.
  task automatic pulse_reset(string name);
    @(negedge core_clk);
    #0.25;
    $display("x-check: %s low at %0t", name, $realtime);
    if (name == "core_rst_n") begin
      core_rst_n = 1'b0;
    end
    if (name == "apb_rst_n") begin
      apb_rst_n = 1'b0;
    end
    for (int port = 0; port < PORTS; port++) begin
      if (name == $sformatf("fab_tx_rst_n_%0d", port)) begin
        fab_tx_rst_n[port] = 1'b0;
      end
      if (name == $sformatf("fab_rx_rst_n_%0d", port)) begin
        fab_rx_rst_n[port] = 1'b0;
      end
    end
    #(RESET_NS);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    fab_tx_rst_n = '1;
    fab_rx_rst_n = '1;
  endtask

  initial begin
    string resets [$];
    $timeformat(-9, 3, " ns", 0);
    #0.1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    fab_tx_rst_n = '0;
    fab_rx_rst_n = '0;
    #100.0;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    fab_tx_rst_n = '1;
    fab_rx_rst_n = '1;
    $display("x-check: all resets released at %0t", $realtime);
    checking = 1'b1;
    repeat (INIT_CYCLES) @(negedge core_clk);

    resets = '{"core_rst_n", "apb_rst_n"};
    for (int port = 0; port < PORTS; port++) begin
      resets.push_back($sformatf("fab_tx_rst_n_%0d", port));
      resets.push_back($sformatf("fab_rx_rst_n_%0d", port));
    end
    foreach (resets[index]) begin
      pulse_reset(resets[index]);
      if (index < resets.size() - 1) begin
        repeat (resets[index] == "core_rst_n" ? INIT_CYCLES : GAP_CYCLES) @(negedge core_clk);
      end
    end
    repeat (FINAL_CYCLES) @(negedge core_clk);

    $display("x-check: np_tready %b, apb_pready %b, mc_wr_valid %b, mc_rd_valid %b at the end",
             np_tready, apb_pready, mc_wr_valid, mc_rd_valid);
    $display("x-check: %0d output bits of %0d ports in the last sample, %0d samples from %0t to %0t, %0d bit checks",
             sample_bits, sample_ports, samples, first_sample, last_sample, checked_bits);
    if (samples == 0 || unknown_samples > 0) begin
      $error("x-check: FAIL, %0d unknown port samples", unknown_samples);
    end else begin
      $display("x-check: pass");
    end
    $finish;
  end

endmodule
