// Carries MC read data from the north edge to the four port links. The response is
// registered next to its pins, again in the central column, then in the link register
// of its port, which sends beat 0 and the next cycle beat 1 from a shared register
// that holds the column's high half one cycle longer. Responses for a port that is
// not open, and cells whose beat meets a port in reset, are dropped and counted.
module tm_read_path
  import tm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 mc_rd_resp_valid,
  input  logic [15:0]          mc_rd_resp_tag,
  input  logic [511:0]         mc_rd_resp_data,

  input  logic [3:0]           port_open,
  input  logic [3:0]           link_ready,

  output logic [3:0]           link_valid,
  output logic [3:0]           link_last,
  output logic [3:0][255:0]    link_data,
  output logic [3:0][15:0]     link_tag,

  output logic [3:0]           stat_cell_out,
  output logic [3:0]           stat_cell_discard
);

  // Reset register of the unit
  // The synchronous reset reaches the unit's registers through a register of its own, a
  // cycle after the synchronizer, because its fan-out over the die takes most of a cycle.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic         capture_valid;
  logic [15:0]  capture_tag;
  logic [511:0] capture_data;

  logic [3:0]   column_port;
  logic [13:0]  column_tag;
  logic [511:0] column_data;
  logic [255:0] second_beat;

  logic [1:0]   capture_port;
  logic         two_beats;
  logic [3:0]   beat_pending;
  logic [3:0]   closed_drop;
  logic [3:0]   beat_lost;

  // North capture, nothing in front of it because the MC spends 650 ps outside
  always_ff @(posedge clk) begin
    capture_valid <= mc_rd_resp_valid;
    capture_tag <= mc_rd_resp_tag;
    capture_data <= mc_rd_resp_data;
  end

  // Central column, with the port decoded on the way
  assign capture_port = capture_tag[TAG_PORT_LSB +: 2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      column_port <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        column_port[p] <= capture_valid && capture_port == 2'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    column_tag <= capture_tag[13:0];
    column_data <= capture_data;
    second_beat <= column_data[511:256];
  end

  // Port link registers, a cell of more than 32 bytes takes two beats
  assign two_beats = column_tag[TAG_BYTES_LSB + 5];
  assign beat_lost = link_valid & ~link_ready;

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      link_data[p] <= column_port[p] ? column_data[255:0] : second_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_valid <= '0;
      link_last <= '0;
      link_tag <= '0;
      beat_pending <= '0;
      closed_drop <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (column_port[p]) begin
          link_valid[p] <= port_open[p];
          link_last[p] <= !two_beats;
          link_tag[p] <= {2'b00, column_tag};
          beat_pending[p] <= port_open[p] & two_beats;
          closed_drop[p] <= !port_open[p];
        end else begin
          // Beat 1 goes only if beat 0 reached the port
          link_valid[p] <= beat_pending[p] & link_ready[p];
          link_last[p] <= beat_pending[p];
          beat_pending[p] <= 1'b0;
          closed_drop[p] <= 1'b0;
        end
      end
    end
  end

  // Cell statistics
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_cell_out <= '0;
      stat_cell_discard <= '0;
    end else begin
      stat_cell_out <= link_valid & link_last & link_ready;
      stat_cell_discard <= beat_lost | closed_drop;
    end
  end

  // Checks
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_check
    link_not_overwritten: assert property (
      @(posedge clk) disable iff (!rst_n || !reset_n) column_port[p] |-> !beat_pending[p]
    );

    no_back_to_back_reads: assert property (
      @(posedge clk) disable iff (!rst_n || !reset_n)
      column_port[p] |-> !(capture_valid && capture_port == 2'(p))
    );
  end

endmodule
