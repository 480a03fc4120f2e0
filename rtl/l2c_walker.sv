// ----------------------------------------------------------------------------
// l2c_walker.sv  --  Tag initialization and way flush walks
// ----------------------------------------------------------------------------

module l2c_walker
  import l2c_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Tag initialization
  output logic                init_busy,
  output logic [SET_BITS-1:0] init_set,

  // Flush walk
  input  logic                flush_start,
  input  logic [WAYS-1:0]     flush_ways,
  output logic                step_valid,
  output logic [SET_BITS-1:0] step_set,
  output logic [WAY_BITS-1:0] step_way,
  output logic                step_urgent,
  input  logic                step_issue,
  output logic                flush_busy
);

  // A step that waits this many cycles holds back requests and fills
  localparam int URGENT_WAIT = 16;

  // Cycles from a step's issue to its last victim push
  localparam int STEP_DRAIN  = 6;

  // --------------------------------------------------------------------------
  // Tag initialization
  // --------------------------------------------------------------------------

  // One set of both tag macros is written per cycle from the first cycle after
  // reset. These registers follow the pin and not a copy, so the walk ends on
  // the same edge after rst_n rises.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_set  <= '0;
    end else if (init_busy) begin
      init_set <= init_set + SET_BITS'(1);
      if (init_set == SET_BITS'(SETS - 1))
        init_busy <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Flush walk
  // --------------------------------------------------------------------------

  // Registered copy of rst_n for the flush registers, kept apart from the
  // other units' copies by the keep attribute
  logic rst_copy_n;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_copy_n <= rst_n;
  end

  logic                walking;
  logic [WAYS-1:0]     walk_ways;
  logic [WAYS-1:0]     remaining;
  logic [WAYS-1:0]     remaining_next;
  logic [2:0]          drain;
  logic [4:0]          wait_count;
  logic                last_in_set;

  always_comb begin
    step_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (remaining[w])
        step_way = WAY_BITS'(w);
    end
  end

  assign remaining_next = remaining & ~(WAYS'(1) << step_way);
  assign last_in_set    = ~|remaining_next;

  assign step_valid  = walking;
  assign step_urgent = walking & (wait_count == 5'(URGENT_WAIT));
  assign flush_busy  = walking | (drain != '0);

  always_ff @(posedge clk) begin
    if (!rst_copy_n) begin
      walking    <= 1'b0;
      drain      <= '0;
      wait_count <= '0;
    end else begin
      if (flush_start && |flush_ways) begin
        walking <= 1'b1;
      end else if (step_issue && last_in_set && step_set == SET_BITS'(SETS - 1)) begin
        walking <= 1'b0;
      end

      if (step_issue && last_in_set && step_set == SET_BITS'(SETS - 1)) begin
        drain <= 3'(STEP_DRAIN);
      end else if (drain != '0) begin
        drain <= drain - 3'd1;
      end

      if (step_issue || !walking) begin
        wait_count <= '0;
      end else if (wait_count != 5'(URGENT_WAIT)) begin
        wait_count <= wait_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_copy_n) begin
      walk_ways <= '0;
      remaining <= '0;
      step_set  <= '0;
    end else if (flush_start) begin
      walk_ways <= flush_ways;
      remaining <= flush_ways;
      step_set  <= '0;
    end else if (step_issue) begin
      if (last_in_set) begin
        remaining <= walk_ways;
        step_set  <= step_set + SET_BITS'(1);
      end else begin
        remaining <= remaining_next;
      end
    end
  end

endmodule
