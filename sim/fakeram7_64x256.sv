// ----------------------------------------------------------------------------
// fakeram7_64x256.sv  --  Simulation model of the 64x256 tag macro
// ----------------------------------------------------------------------------

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  always_ff @(posedge clk) begin

    // Write
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;

    // An unknown enable or address may write any word, so every word is lost
    if (ce_in !== 1'b0 && we_in !== 1'b0 && ^{ce_in, we_in, addr_in} === 1'bx)
      for (int i = 0; i < 64; i++)
        memory[i] <= 'x;

    // Read, unknown after a write or an idle cycle
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
    else
      rd_out <= 'x;

  end

endmodule
