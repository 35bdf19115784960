// Buffer memory behind the memory controller, with bank timing checks
module tm_tb_memory_controller (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         judge,
  input  int           trc,
  input  logic         check_reuse,
  input  logic         mc_wr_valid,
  input  logic [13:0]  mc_wr_addr,
  input  logic [511:0] mc_wr_data,
  input  logic         mc_rd_valid,
  input  logic [13:0]  mc_rd_addr,
  input  logic [15:0]  mc_rd_tag,
  output logic         mc_rd_resp_valid,
  output logic [15:0]  mc_rd_resp_tag,
  output logic [511:0] mc_rd_resp_data
);

  import tm_tb_pkg::*;

  logic [511:0] cells [NUM_CELLS];
  bit           written [NUM_CELLS];

  logic         pipe_valid [MC_LATENCY];
  logic [15:0]  pipe_tag [MC_LATENCY];
  logic [511:0] pipe_data [MC_LATENCY];

  // Requests wait in a ring of MC_LATENCY slots
  int     slot = 0;
  longint cycle = 0;
  longint last_access [NUM_BANKS];
  longint last_read [NUM_PORTS];
  int     reset_cycles = 0;

  initial begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      last_access[bank] = -100;
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      last_read[port] = -100;
    end
    for (int stage = 0; stage < MC_LATENCY; stage++) begin
      pipe_valid[stage] = 0;
    end
    mc_rd_resp_valid = 0;
    mc_rd_resp_tag = '0;
    mc_rd_resp_data = '0;
  end

  function automatic void check_bank(logic [13:0] address, string kind);
    int bank;
    bank = address[13:10];
    if (cycle - last_access[bank] < trc) begin
      fail($sformatf("memory: %s of cell %04x reuses bank %0d after %0d cycles, tRC is %0d",
                     kind, address, bank, cycle - last_access[bank], trc));
    end
    last_access[bank] = cycle;
  endfunction

  // Requests
  // A cell written since reset must be read exactly once before it is written
  // again. The test turns the rewrite check off once a port flush may have
  // freed cells without reading them.
  always @(posedge core_clk) begin
    cycle++;
    slot = (slot + 1) % MC_LATENCY;
    pipe_valid[slot] = 0;

    reset_cycles = core_rst_n ? 0 : reset_cycles + 1;
    if (reset_cycles == 3) begin
      for (int address = 0; address < NUM_CELLS; address++) begin
        written[address] = 0;
      end
    end

    if (judge) begin
      if ($isunknown({mc_wr_valid, mc_rd_valid})) begin
        fail("memory: request valid is unknown");
      end else if (reset_cycles > 2 && (mc_wr_valid || mc_rd_valid)) begin
        fail("memory: request during core reset");
      end else begin
        if (mc_rd_valid) begin
          if ($isunknown({mc_rd_addr, mc_rd_tag})) begin
            fail("memory: read address or tag unknown");
          end else begin
            check_bank(mc_rd_addr, "read");
            if (cycle - last_read[mc_rd_tag[15:14]] == 1) begin
              fail($sformatf("memory: reads for port %0d in consecutive cycles", mc_rd_tag[15:14]));
            end
            last_read[mc_rd_tag[15:14]] = cycle;
            if (!written[mc_rd_addr]) begin
              fail($sformatf("memory: read of cell %04x that holds no unread data", mc_rd_addr));
            end
            written[mc_rd_addr] = 0;
            pipe_valid[slot] = 1;
            pipe_tag[slot] = mc_rd_tag;
            pipe_data[slot] = cells[mc_rd_addr];
          end
        end
        if (mc_wr_valid) begin
          if ($isunknown(mc_wr_addr)) begin
            fail("memory: write address unknown");
          end else begin
            if (mc_rd_valid && mc_rd_addr[13:10] == mc_wr_addr[13:10]) begin
              fail($sformatf("memory: read and write to bank %0d in one cycle", mc_wr_addr[13:10]));
            end
            check_bank(mc_wr_addr, "write");
            if (check_reuse && written[mc_wr_addr]) begin
              fail($sformatf("memory: cell %04x written again before it was read", mc_wr_addr));
            end
            written[mc_wr_addr] = 1;
            cells[mc_wr_addr] = mc_wr_data;
          end
        end
      end
    end
  end

  // Responses change between edges, so the design sees each one at the
  // twelfth edge after its request, when its slot is the oldest
  always @(negedge core_clk) begin
    int oldest;
    oldest = (slot + 1) % MC_LATENCY;
    mc_rd_resp_valid <= pipe_valid[oldest];
    mc_rd_resp_tag <= pipe_valid[oldest] ? pipe_tag[oldest] : 16'd0;
    mc_rd_resp_data <= pipe_valid[oldest] ? pipe_data[oldest] : 512'd0;
  end

endmodule
