// Link RAM: eight 2048x39 macros, macro m holds banks m and m+8
module tm_link_sram (
  input  logic             clk,
  input  logic [7:0]       ce,
  input  logic [7:0]       we,
  input  logic [7:0][10:0] addr,
  input  logic [7:0][38:0] wdata,
  output logic [7:0][38:0] rdata
);

  fakeram7_2048x39 u_bank0 (
    .clk     (clk),
    .ce_in   (ce[0]),
    .we_in   (we[0]),
    .addr_in (addr[0]),
    .wd_in   (wdata[0]),
    .rd_out  (rdata[0])
  );

  fakeram7_2048x39 u_bank1 (
    .clk     (clk),
    .ce_in   (ce[1]),
    .we_in   (we[1]),
    .addr_in (addr[1]),
    .wd_in   (wdata[1]),
    .rd_out  (rdata[1])
  );

  fakeram7_2048x39 u_bank2 (
    .clk     (clk),
    .ce_in   (ce[2]),
    .we_in   (we[2]),
    .addr_in (addr[2]),
    .wd_in   (wdata[2]),
    .rd_out  (rdata[2])
  );

  fakeram7_2048x39 u_bank3 (
    .clk     (clk),
    .ce_in   (ce[3]),
    .we_in   (we[3]),
    .addr_in (addr[3]),
    .wd_in   (wdata[3]),
    .rd_out  (rdata[3])
  );

  fakeram7_2048x39 u_bank4 (
    .clk     (clk),
    .ce_in   (ce[4]),
    .we_in   (we[4]),
    .addr_in (addr[4]),
    .wd_in   (wdata[4]),
    .rd_out  (rdata[4])
  );

  fakeram7_2048x39 u_bank5 (
    .clk     (clk),
    .ce_in   (ce[5]),
    .we_in   (we[5]),
    .addr_in (addr[5]),
    .wd_in   (wdata[5]),
    .rd_out  (rdata[5])
  );

  fakeram7_2048x39 u_bank6 (
    .clk     (clk),
    .ce_in   (ce[6]),
    .we_in   (we[6]),
    .addr_in (addr[6]),
    .wd_in   (wdata[6]),
    .rd_out  (rdata[6])
  );

  fakeram7_2048x39 u_bank7 (
    .clk     (clk),
    .ce_in   (ce[7]),
    .we_in   (we[7]),
    .addr_in (addr[7]),
    .wd_in   (wdata[7]),
    .rd_out  (rdata[7])
  );

endmodule
