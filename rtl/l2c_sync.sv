// ----------------------------------------------------------------------------
// l2c_sync.sv  --  Two-flip-flop synchronizer
// ----------------------------------------------------------------------------

module l2c_sync #(
  parameter bit RESET_VALUE = 1'b0,
  parameter bit HAS_RESET   = 1'b1
) (
  input  logic clk,
  // Unread when HAS_RESET is 0, for a synchronizer that a reset must not clear
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic d,
  output logic q
);

  logic first_stage;

  if (HAS_RESET) begin : g_reset

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_stage <= RESET_VALUE;
        q           <= RESET_VALUE;
      end else begin
        first_stage <= d;
        q           <= first_stage;
      end
    end

  end else begin : g_no_reset

    always_ff @(posedge clk) begin
      first_stage <= d;
      q           <= first_stage;
    end

  end

endmodule
