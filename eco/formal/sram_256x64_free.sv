// =============================================================================
// sram_256x64_free.sv : checksum bank with unconstrained read data
// =============================================================================

module sram_256x64 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  // Any row may come back in any cycle, which covers every content of the
  // macro and every read timing.
  (* anyseq *) logic [63:0] free_row;

  assign rdata = free_row;

endmodule
