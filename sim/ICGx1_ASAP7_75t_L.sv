// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_L.sv  --  Simulation model of the integrated clock gate
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  // Enable latch, open while the clock is low
  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
