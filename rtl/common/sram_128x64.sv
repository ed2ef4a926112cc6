module sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // shifting must never write or read the array
  logic chip_enable;
  logic ram_clk;

  assign chip_enable = enable & ~scan_en;

  // the macro's clock pin draws its internal power on every edge, accessed or
  // not, so it is clocked only in the cycles of an access; read data then
  // holds the last word read instead of going unknown
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (chip_enable),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  fakeram7_128x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
