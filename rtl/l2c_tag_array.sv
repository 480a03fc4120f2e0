// ----------------------------------------------------------------------------
// l2c_tag_array.sv  --  Two tag macros, four ways each
// ----------------------------------------------------------------------------

module l2c_tag_array
  import l2c_pkg::*;
(
  input  logic                      clk,
  input  logic [1:0]                ce,
  input  logic [1:0]                we,
  input  logic [SET_BITS-1:0]       addr,
  input  logic [2*HALF_BITS-1:0]    wdata,
  output logic [2*HALF_BITS-1:0]    rdata
);

  // Macro h holds ways 4h to 4h+3, way 4h+i in bits 64i+63 to 64i
  for (genvar h = 0; h < 2; h++) begin : g_macro
    l2c_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (ce[h]),
      .we    (we[h]),
      .addr  (addr),
      .wdata (wdata[HALF_BITS*h +: HALF_BITS]),
      .rdata (rdata[HALF_BITS*h +: HALF_BITS])
    );
  end

endmodule
