// ----------------------------------------------------------------------------
// l2c_apb_if.sv  --  APB3 slave and request handshake, pclk domain
// ----------------------------------------------------------------------------

module l2c_apb_if (
  input  logic        pclk,
  input  logic        presetn,

  // APB3
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Request to the clk domain
  output logic        apb_req,
  output logic [11:0] apb_addr,
  output logic        apb_write,
  output logic [31:0] apb_wdata,
  input  logic        apb_ack,
  input  logic [31:0] apb_rdata,
  input  logic        apb_err
);

  // --------------------------------------------------------------------------
  // Acknowledge synchronizer
  // --------------------------------------------------------------------------

  logic acknowledge;

  // Resets to 1, so no request is raised after an APB reset until the core has dropped its acknowledge
  l2c_sync #(
    .RESET_VALUE (1'b1),
    .HAS_RESET   (1'b1)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (apb_ack),
    .q     (acknowledge)
  );

  // --------------------------------------------------------------------------
  // Setup phase capture
  // --------------------------------------------------------------------------

  logic setup;
  logic pending;
  logic launch;
  logic complete;

  assign setup    = psel & ~penable;
  assign launch   = (setup | pending) & ~acknowledge;
  assign complete = apb_req & acknowledge;

  always_ff @(posedge pclk) begin
    if (setup) begin
      apb_addr  <= paddr;
      apb_write <= pwrite;
      apb_wdata <= pwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Request and completion
  // --------------------------------------------------------------------------

  // A setup phase that meets the previous acknowledge still high waits as pending
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      pending <= 1'b0;
      apb_req <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pending <= (setup | pending) & acknowledge;
      apb_req <= launch | (apb_req & ~acknowledge);
      pready  <= complete;
      if (complete)
        pslverr <= apb_err;
    end
  end

  always_ff @(posedge pclk) begin
    if (complete)
      prdata <= apb_rdata;
  end

endmodule
