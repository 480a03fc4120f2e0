// ----------------------------------------------------------------------------
// l2c_compressor.sv  --  Base-delta and zero line compressor
// ----------------------------------------------------------------------------

module l2c_compressor
  import l2c_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 test_enable,
  input  logic                 in_valid,
  // Superset of in_valid from flip-flops, for the stage-1 clock gates
  input  logic                 in_enable,
  // in_first steers the lanes at 4 lanes and is not read at 8
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 in_first,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LINE_BITS-1:0] in_line,
  output logic                 out_valid,
  output logic                 out_compressed,
  // One copy of out_compressed for each data-macro pair's write-data select
  output logic [3:0]           out_compressed_copy,
  output logic [2:0]           out_code,
  output logic [HALF_BITS-1:0] out_image
);

  localparam int ELEMENTS = 8;
  localparam int WORDS    = 16;
  localparam int GROUPS   = ELEMENTS / LANES;

  if (LANES != 4 && LANES != 8) begin : g_lanes_check
    $error("l2c_compressor supports LANES of 4 or 8, not %0d", LANES);
  end

  // --------------------------------------------------------------------------
  // Fit tests
  // --------------------------------------------------------------------------

  // The difference value - base, modulo 2^width, fits `bits` signed bits when
  // its bits from bits-1 upward are all equal. No full-width subtraction is
  // built for this: the upper field of value must equal that of base, or be
  // one above it when the low bits borrow, or one below it when they do not.
  // Each of the three is a bitwise test with no carry chain, so the stage
  // depth stays logarithmic in the width.
  function automatic logic base_fits(
    input logic [63:0] value,
    input logic [63:0] base,
    input int          width,
    input int          bits
  );
    logic [63:0] low;
    logic [63:0] sign;
    logic [63:0] upper;
    logic [63:0] same;
    logic [63:0] above;
    logic [63:0] below;
    logic        sign_differs;
    logic        borrow;

    low   = {64{1'b1}} >> (65 - bits);
    sign  = 64'd1 << (bits - 1);
    upper = ({64{1'b1}} >> (64 - width)) & ~low & ~sign;

    // Bit i of above is true when bits i and i-1 agree with value being
    // base plus one in the field, and below likewise for base minus one
    same  = value ~^ base;
    above = same ~^ ({value[62:0], 1'b0} | ~{base[62:0], 1'b0});
    below = same ~^ ({base[62:0], 1'b0} | ~{value[62:0], 1'b0});

    sign_differs = |(~same & sign);
    borrow       = (value & low) < (base & low);

    return (&(same | ~(upper | sign)))
         | (sign_differs & (borrow ? &(above | ~upper) : &(below | ~upper)));
  endfunction

  // value itself fits `bits` signed bits
  function automatic logic zero_fits(
    input logic [63:0] value,
    input int          width,
    input int          bits
  );
    logic [63:0] high;

    high = ({64{1'b1}} >> (64 - width)) & ~({64{1'b1}} >> (65 - bits));

    return (&(value | ~high)) | ~|(value & high);
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1, one element per lane
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        zero;
    logic        repeated;
    logic        fit8;
    logic        mask8;
    logic [7:0]  delta8;
    logic        fit16;
    logic        mask16;
    logic [15:0] delta16;
    logic [1:0]  word_fit;
    logic [1:0]  word_mask;
    logic [15:0] word_delta;
  } element_t;

  logic [63:0] base;
  element_t    lane_result [LANES];

  // in_line holds still through both cycles at 4 lanes, so the base is
  // read from it directly rather than through the captured copy
  assign base = in_line[63:0];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [63:0] element;
    element_t    result;

    if (GROUPS == 1) begin : g_single
      assign element = in_line[64*l +: 64];
    end else begin : g_split
      assign element = in_first ? in_line[64*l +: 64] : in_line[64*(l+LANES) +: 64];
    end

    always_comb begin
      result.zero     = ~|element;
      result.repeated = element == base;

      result.mask8  = base_fits(element, base, 64, 8);
      result.fit8   = result.mask8 | zero_fits(element, 64, 8);
      result.delta8 = result.mask8 ? element[7:0] - base[7:0] : element[7:0];

      result.mask16  = base_fits(element, base, 64, 16);
      result.fit16   = result.mask16 | zero_fits(element, 64, 16);
      result.delta16 = result.mask16 ? element[15:0] - base[15:0] : element[15:0];

      for (int k = 0; k < 2; k++) begin
        result.word_mask[k]         = base_fits({32'd0, element[32*k +: 32]}, {32'd0, base[31:0]}, 32, 8);
        result.word_fit[k]          = result.word_mask[k] | zero_fits({32'd0, element[32*k +: 32]}, 32, 8);
        result.word_delta[8*k +: 8] = result.word_mask[k] ? element[32*k +: 8] - base[7:0] : element[32*k +: 8];
      end
    end

    assign lane_result[l] = result;
  end

  // --------------------------------------------------------------------------
  // Stage 1 registers
  // --------------------------------------------------------------------------

  element_t    stage1 [ELEMENTS];
  logic [63:0] stage1_base;
  logic        stage1_valid;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic     load;
    logic     gated_clk;
    element_t slot [LANES];

    // A load in a cycle without in_valid is never read: the group it
    // overwrites has already passed to stage 2
    if (GROUPS == 1) begin : g_single
      assign load = in_enable;
    end else if (g == 0) begin : g_first
      assign load = in_enable & in_first;
    end else begin : g_second
      assign load = in_enable & ~in_first;
    end

    l2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      slot <= lane_result;
    end

    for (genvar l = 0; l < LANES; l++) begin : g_slot
      assign stage1[g*LANES + l] = slot[l];
    end

    if (g == 0) begin : g_base
      always_ff @(posedge gated_clk) begin
        stage1_base <= base;
      end
    end
  end

  if (GROUPS == 1) begin : g_valid_single
    always_ff @(posedge clk) begin
      stage1_valid <= in_valid;
    end
  end else begin : g_valid_split
    always_ff @(posedge clk) begin
      stage1_valid <= in_valid & ~in_first;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2, encoding choice and packing
  // --------------------------------------------------------------------------

  logic [ELEMENTS-1:0]  zero;
  logic [ELEMENTS-1:0]  repeated;
  logic [ELEMENTS-1:0]  fit8;
  logic [ELEMENTS-1:0]  mask8;
  logic [ELEMENTS-1:0]  fit16;
  logic [ELEMENTS-1:0]  mask16;
  logic [WORDS-1:0]     word_fit;
  logic [WORDS-1:0]     word_mask;
  logic [8*8-1:0]       delta8;
  logic [8*16-1:0]      delta16;
  logic [16*8-1:0]      word_delta;

  // E0 is the base, so its delta is zero and it always takes the base. Only
  // its zero flag and its upper word come from stage 1.
  assign zero[0]          = stage1[0].zero;
  assign repeated[0]      = 1'b1;
  assign fit8[0]          = 1'b1;
  assign mask8[0]         = 1'b1;
  assign fit16[0]         = 1'b1;
  assign mask16[0]        = 1'b1;
  assign word_fit[1:0]    = {stage1[0].word_fit[1], 1'b1};
  assign word_mask[1:0]   = {stage1[0].word_mask[1], 1'b1};
  assign delta8[7:0]      = '0;
  assign delta16[15:0]    = '0;
  assign word_delta[15:0] = {stage1[0].word_delta[15:8], 8'd0};

  for (genvar j = 1; j < ELEMENTS; j++) begin : g_unpack
    assign zero[j]                = stage1[j].zero;
    assign repeated[j]            = stage1[j].repeated;
    assign fit8[j]                = stage1[j].fit8;
    assign mask8[j]               = stage1[j].mask8;
    assign fit16[j]               = stage1[j].fit16;
    assign mask16[j]              = stage1[j].mask16;
    assign word_fit[2*j +: 2]     = stage1[j].word_fit;
    assign word_mask[2*j +: 2]    = stage1[j].word_mask;
    assign delta8[8*j +: 8]       = stage1[j].delta8;
    assign delta16[16*j +: 16]    = stage1[j].delta16;
    assign word_delta[16*j +: 16] = stage1[j].word_delta;
  end

  logic                 compressed;
  logic [2:0]           code;
  logic [HALF_BITS-1:0] image;

  // Codes in order of image size. B8D2 admits every line that ZERO, REP8 or
  // B8D1 admits, so a line fits a half frame exactly when B8D2 or B4D1 fits.
  always_comb begin
    compressed = (&fit16) | (&word_fit);
    code       = CODE_RAW;
    image      = '0;

    if (&zero) begin
      code = CODE_ZERO;
    end else if (&repeated) begin
      code  = CODE_REP8;
      image = {192'd0, stage1_base};
    end else if (&fit8) begin
      code  = CODE_B8D1;
      image = {120'd0, mask8, delta8, stage1_base};
    end else if (&word_fit) begin
      code  = CODE_B4D1;
      image = {80'd0, word_mask, word_delta, stage1_base[31:0]};
    end else if (&fit16) begin
      code  = CODE_B8D2;
      image = {56'd0, mask16, delta16, stage1_base};
    end
  end

  // --------------------------------------------------------------------------
  // Result registers
  // --------------------------------------------------------------------------

  logic result_clk;

  l2c_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    out_compressed <= compressed;
    out_code       <= code;
    out_image      <= image;
  end

  // The fit flag selects the write data of all eight data macros in the
  // cycle of the write. Each macro pair gets a flip-flop of its own, placed
  // beside its macros, and the keep attribute stops synthesis from merging
  // the copies (run r08 missed setup by 83 ps on the single shared flag).
  for (genvar c = 0; c < 4; c++) begin : g_fit_copy
    logic fit_copy;

    (* keep *)
    always_ff @(posedge result_clk) begin
      fit_copy <= compressed;
    end

    assign out_compressed_copy[c] = fit_copy;
  end

  always_ff @(posedge clk) begin
    out_valid <= stage1_valid;
  end

endmodule
