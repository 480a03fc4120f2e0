// ----------------------------------------------------------------------------
// l2c_data_array.sv  --  Data macros and registered way-group select
// ----------------------------------------------------------------------------

module l2c_data_array
  import l2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 test_enable,

  // Macro D[g][k] is enable bit 4g+k; every macro shares address and write data
  input  logic [7:0]           ce,
  input  logic                 we,
  input  logic [7:0]           addr,
  input  logic [LINE_BITS-1:0] wdata,

  // Frame read in the previous cycle, registered (S4)
  output logic [LINE_BITS-1:0] frame
);

  localparam int SLICE_BITS = 128;

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [LINE_BITS-1:0] group_data [2];

  for (genvar g = 0; g < 2; g++) begin : g_group
    for (genvar k = 0; k < 4; k++) begin : g_slice
      l2c_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (ce[4*g + k]),
        .we    (we),
        .addr  (addr),
        .wdata (wdata[SLICE_BITS*k +: SLICE_BITS]),
        .rdata (group_data[g][SLICE_BITS*k +: SLICE_BITS])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Way-group select
  // --------------------------------------------------------------------------

  logic read_done;
  logic read_group;
  logic frame_clk;

  always_ff @(posedge clk) begin
    read_done  <= (|ce) & ~we;
    read_group <= |ce[7:4];
  end

  l2c_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame <= read_group ? group_data[1] : group_data[0];
  end

endmodule
