// Single-port 256x64 SRAM wrapper around the kit macro.
module nias_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // The macro is kept idle during scan shift so that shifting never writes it.
  logic macro_ce;
  assign macro_ce = ce & ~scan_en;

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule
