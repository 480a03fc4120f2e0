// ----------------------------------------------------------------------------
// l2c_regs.sv  --  Core-side register block and hit counters
// ----------------------------------------------------------------------------

module l2c_regs
  import l2c_pkg::*;
#(
  parameter int COMP_LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  // APB request from the pclk domain
  input  logic                apb_req,
  input  logic [11:0]         apb_addr,
  input  logic                apb_write,
  // Bits 31:8 are ignored, since no register is wider than the way mask
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         apb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                apb_ack,
  output logic [31:0]         apb_rdata,
  output logic                apb_err,

  // Hits, walkers and way mask
  input  logic                hit_valid,
  input  logic [WAY_BITS-1:0] hit_way,
  input  logic                init_busy,
  input  logic                flush_busy,
  output logic [WAYS-1:0]     way_disable,
  output logic                flush_start,
  output logic [WAYS-1:0]     flush_ways
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_WAY_DISABLE = 12'h00C;
  localparam logic [6:0]  PAGE_HIT_COUNT   = 7'h01;

  localparam logic [31:0] ID_VALUE = {4'd0, 4'(COMP_LANES), 8'(LINE_BYTES), 8'(SETS), 8'(WAYS)};

  // --------------------------------------------------------------------------
  // Reset copy
  // --------------------------------------------------------------------------

  // Registered copy of rst_n for the way mask and the hit counters, kept apart
  // from the other units' copies by the keep attribute
  logic rst_copy_n;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_copy_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Request handshake
  // --------------------------------------------------------------------------

  logic request;
  logic access;

  // The request synchronizer has no reset: a core reset must not clear a request that is up
  l2c_sync #(
    .HAS_RESET (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_req),
    .q     (request)
  );

  // An access waits for the copy as well as the pin, because the registers
  // are still being cleared in the cycle after rst_n rises
  assign access = request & ~apb_ack & rst_n & rst_copy_n;

  // The acknowledge falls only after the request has fallen, and a core reset never shortens it,
  // because the APB side would otherwise load read data from a cut pulse
  always_ff @(posedge clk) begin
    apb_ack <= request & (apb_ack | access);
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic select_id;
  logic select_ctrl;
  logic select_status;
  logic select_disable;
  logic select_count;
  logic disable_refused;
  logic disable_write;
  logic read_error;
  logic write_error;

  assign select_id      = apb_addr == ADDR_ID;
  assign select_ctrl    = apb_addr == ADDR_CTRL;
  assign select_status  = apb_addr == ADDR_STATUS;
  assign select_disable = apb_addr == ADDR_WAY_DISABLE;
  assign select_count   = apb_addr[11:5] == PAGE_HIT_COUNT && apb_addr[1:0] == 2'b00;

  assign disable_refused = flush_busy | (&apb_wdata[WAYS-1:0]);
  assign disable_write   = access & apb_write & select_disable & ~disable_refused;

  assign read_error  = ~(select_id | select_ctrl | select_status | select_disable | select_count);
  assign write_error = ~(select_ctrl | select_disable) | (select_disable & disable_refused);

  // --------------------------------------------------------------------------
  // Read data and error
  // --------------------------------------------------------------------------

  logic [31:0] hit_count [WAYS];
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (select_id)
      read_data = ID_VALUE;
    if (select_status)
      read_data[1:0] = {flush_busy, init_busy};
    if (select_disable)
      read_data[WAYS-1:0] = way_disable;
    if (select_count)
      read_data = hit_count[apb_addr[4:2]];
  end

  // Held while the acknowledge is high. The load does not wait for rst_n,
  // because the acknowledge cannot rise in reset, and a request that waits
  // through a reset is loaded again when it is performed.
  always_ff @(posedge clk) begin
    if (request && !apb_ack) begin
      apb_rdata <= read_data;
      apb_err   <= apb_write ? write_error : read_error;
    end
  end

  // --------------------------------------------------------------------------
  // Way disable and flush start
  // --------------------------------------------------------------------------

  // During tag initialization every line is being invalidated, so the mask is only recorded
  always_ff @(posedge clk) begin
    if (!rst_copy_n) begin
      way_disable <= '0;
      flush_start <= 1'b0;
    end else begin
      flush_start <= disable_write & ~init_busy & (|(apb_wdata[WAYS-1:0] & ~way_disable));
      if (disable_write)
        way_disable <= apb_wdata[WAYS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (disable_write)
      flush_ways <= apb_wdata[WAYS-1:0] & ~way_disable;
  end

  // --------------------------------------------------------------------------
  // Hit counters and snapshot
  // --------------------------------------------------------------------------

  logic            snapshot;
  logic [31:0]     hit_counter [WAYS];
  logic [WAYS-1:0] way_hit;

  // Registered, to keep the crossing path short and the counter enable fanout off it
  always_ff @(posedge clk) begin
    if (!rst_copy_n)
      snapshot <= 1'b0;
    else
      snapshot <= access & apb_write & select_ctrl & apb_wdata[0];
  end

  // Hits are counted in the cycle after S2, so the tag compare does not reach
  // the counter adders. The hit counted in the snapshot cycle, found at S2 one
  // cycle earlier, is the first of the new period.
  always_ff @(posedge clk) begin
    if (!rst_copy_n)
      way_hit <= '0;
    else
      way_hit <= {WAYS{hit_valid}} & (WAYS'(1) << hit_way);
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way

    always_ff @(posedge clk) begin
      if (!rst_copy_n) begin
        hit_counter[w] <= '0;
        hit_count[w]   <= '0;
      end else if (snapshot) begin
        hit_counter[w] <= 32'(way_hit[w]);
        hit_count[w]   <= hit_counter[w];
      end else begin
        hit_counter[w] <= hit_counter[w] + 32'(way_hit[w]);
      end
    end

  end

endmodule
