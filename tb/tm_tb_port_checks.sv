// Ready outputs held low in reset and known out of it
module tm_tb_port_checks (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic apb_clk,
  input  logic apb_rst_n,
  input  logic judge,
  input  logic np_tready,
  input  logic apb_pready,
  input  logic apb_pslverr
);

  import tm_tb_pkg::*;

  always @(posedge core_clk) begin
    if (judge) begin
      if (core_rst_n === 1'b0 && np_tready !== 1'b0) begin
        fail("np_tready is not low during core reset");
      end
      if (core_rst_n === 1'b1 && $isunknown(np_tready)) begin
        fail("np_tready unknown out of reset");
      end
    end
  end

  // Ready outputs are gated by the reset itself, so they fall with it
  always @(negedge core_rst_n) begin
    #(0.2);
    if (judge && np_tready !== 1'b0) begin
      fail("np_tready still high 0.2 ns into core reset");
    end
  end

  always @(negedge apb_rst_n) begin
    #(0.2);
    if (judge && apb_pready !== 1'b0) begin
      fail("apb_pready still high 0.2 ns into APB reset");
    end
  end

  always @(posedge apb_clk) begin
    if (judge) begin
      if (apb_rst_n === 1'b0 && apb_pready !== 1'b0) begin
        fail("apb_pready is not low during APB reset");
      end
      if (apb_rst_n === 1'b1 && $isunknown(apb_pready)) begin
        fail("apb_pready unknown out of reset");
      end
      if (apb_pready === 1'b1 && $isunknown(apb_pslverr)) begin
        fail("apb_pslverr unknown with apb_pready");
      end
    end
  end

endmodule
