// ----------------------------------------------------------------------------
// l2c_decompressor.sv  --  Single-cycle base-delta line decompressor
// ----------------------------------------------------------------------------

module l2c_decompressor
  import l2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // Controls for the frame of the next cycle
  input  logic                 next_valid,
  input  logic                 next_half,
  input  logic                 next_compressed,
  input  logic [2:0]           next_code,

  input  logic [LINE_BITS-1:0] in_frame,
  output logic [LINE_BITS-1:0] out_line
);

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  // The controls are loaded in the cycle before their frame, so they start
  // the cycle from flip-flops. The encoding selects are kept in one copy per
  // 64-bit element and the half select in one copy per image byte, to split
  // their fanout, and the keep attribute stops synthesis from merging the
  // copies. The half select heads the deepest path, through the adds.
  localparam int COPIES      = 8;
  localparam int IMAGE_BITS  = 200;
  localparam int HALF_COPIES = IMAGE_BITS / 8;
  localparam int HALF_SPAN   = 8;

  logic                   valid;
  logic [HALF_COPIES-1:0] half;
  logic [COPIES-1:0]      take_frame;
  logic [COPIES-1:0]      take_rep8;
  logic [COPIES-1:0]      take_b8d1;
  logic [COPIES-1:0]      take_b8d2;
  logic [COPIES-1:0]      take_b4d1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else
      valid <= next_valid;
  end

  for (genvar c = 0; c < HALF_COPIES; c++) begin : g_half
    logic half_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      half_copy <= next_half;
    end

    assign half[c] = half_copy;
  end

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic frame_copy;
    logic rep8_copy;
    logic b8d1_copy;
    logic b8d2_copy;
    logic b4d1_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      frame_copy <= ~next_compressed;
      rep8_copy  <= next_compressed & (next_code == CODE_REP8);
      b8d1_copy  <= next_compressed & (next_code == CODE_B8D1);
      b8d2_copy  <= next_compressed & (next_code == CODE_B8D2);
      b4d1_copy  <= next_compressed & (next_code == CODE_B4D1);
    end

    assign take_frame[c] = frame_copy;
    assign take_rep8[c]  = rep8_copy;
    assign take_b8d1[c]  = b8d1_copy;
    assign take_b8d2[c]  = b8d2_copy;
    assign take_b4d1[c]  = b4d1_copy;
  end

  // --------------------------------------------------------------------------
  // Half select and base
  // --------------------------------------------------------------------------

  // The largest image (B8D2) is 25 bytes, so the bytes above it are not read
  logic [IMAGE_BITS-1:0] image;
  logic [63:0]           base;

  for (genvar c = 0; c < HALF_COPIES; c++) begin : g_image
    assign image[HALF_SPAN*c +: HALF_SPAN] = half[c] ? in_frame[HALF_BITS + HALF_SPAN*c +: HALF_SPAN]
                                                     : in_frame[HALF_SPAN*c +: HALF_SPAN];
  end

  assign base = image[63:0];

  // Adding a sign-extended delta changes the bits above the delta by +1, -1
  // or nothing, so the base's upper field is incremented and decremented once
  // here and each element only picks one of the three after its short add.

  // Bit i is set when bits 0 to i of value are all one. A Sklansky prefix
  // keeps the increment and decrement at log depth, which synthesis does
  // not always find from a plain + or -.
  function automatic logic [63:0] ones_prefix(input logic [63:0] value);
    logic [63:0] prefix;
    prefix = value;
    for (int span = 1; span < 64; span *= 2) begin
      for (int i = 0; i < 64; i++) begin
        if ((i & span) != 0) begin
          prefix[i] = prefix[i] & prefix[(i & ~(span - 1)) - 1];
        end
      end
    end
    return prefix;
  endfunction

  logic [54:0] base8_ones;
  logic [54:0] base8_zeros;
  logic [46:0] base16_ones;
  logic [46:0] base16_zeros;
  logic [22:0] word_ones;
  logic [22:0] word_zeros;

  assign base8_ones   = 55'(ones_prefix({9'd0, base[62:8]}));
  assign base8_zeros  = 55'(ones_prefix({9'd0, ~base[62:8]}));
  assign base16_ones  = 47'(ones_prefix({17'd0, base[62:16]}));
  assign base16_zeros = 47'(ones_prefix({17'd0, ~base[62:16]}));
  assign word_ones    = 23'(ones_prefix({41'd0, base[30:8]}));
  assign word_zeros   = 23'(ones_prefix({41'd0, ~base[30:8]}));

  logic [55:0] base8_up;
  logic [55:0] base8_down;
  logic [47:0] base16_up;
  logic [47:0] base16_down;
  logic [23:0] word_up;
  logic [23:0] word_down;

  assign base8_up    = base[63:8] ^ {base8_ones, 1'b1};
  assign base8_down  = base[63:8] ^ {base8_zeros, 1'b1};
  assign base16_up   = base[63:16] ^ {base16_ones, 1'b1};
  assign base16_down = base[63:16] ^ {base16_zeros, 1'b1};
  assign word_up     = base[31:8] ^ {word_ones, 1'b1};
  assign word_down   = base[31:8] ^ {word_zeros, 1'b1};

  // --------------------------------------------------------------------------
  // Every encoding in parallel
  // --------------------------------------------------------------------------

  logic [LINE_BITS-1:0] line_rep8;
  logic [LINE_BITS-1:0] line_b8d1;
  logic [LINE_BITS-1:0] line_b8d2;
  logic [LINE_BITS-1:0] line_b4d1;

  for (genvar j = 0; j < 8; j++) begin : g_element
    logic [7:0]  delta8;
    logic        mask8;
    logic [8:0]  sum8;
    logic [15:0] delta16;
    logic        mask16;
    logic [16:0] sum16;

    assign line_rep8[64*j +: 64] = base;

    // B8D1
    assign delta8 = image[64 + 8*j +: 8];
    assign mask8  = image[128 + j];
    assign sum8   = {1'b0, base[7:0]} + {1'b0, delta8};

    always_comb begin
      if (!mask8) begin
        line_b8d1[64*j +: 64] = {{56{delta8[7]}}, delta8};
      end else if (sum8[8] && !delta8[7]) begin
        line_b8d1[64*j +: 64] = {base8_up, sum8[7:0]};
      end else if (!sum8[8] && delta8[7]) begin
        line_b8d1[64*j +: 64] = {base8_down, sum8[7:0]};
      end else begin
        line_b8d1[64*j +: 64] = {base[63:8], sum8[7:0]};
      end
    end

    // B8D2, with a carry select at bit 8: both sums of the upper byte are
    // formed beside the lower byte's add, so the carry that steers the
    // upper field is one multiplexer after an 8-bit carry
    logic [8:0] low16;
    logic [8:0] high16_plain;
    logic [8:0] high16_carry;

    assign delta16      = image[64 + 16*j +: 16];
    assign mask16       = image[192 + j];
    assign low16        = {1'b0, base[7:0]} + {1'b0, delta16[7:0]};
    assign high16_plain = {1'b0, base[15:8]} + {1'b0, delta16[15:8]};
    assign high16_carry = {1'b0, base[15:8]} + {1'b0, delta16[15:8]} + 9'd1;
    assign sum16        = low16[8] ? {high16_carry, low16[7:0]} : {high16_plain, low16[7:0]};

    always_comb begin
      if (!mask16) begin
        line_b8d2[64*j +: 64] = {{48{delta16[15]}}, delta16};
      end else if (sum16[16] && !delta16[15]) begin
        line_b8d2[64*j +: 64] = {base16_up, sum16[15:0]};
      end else if (!sum16[16] && delta16[15]) begin
        line_b8d2[64*j +: 64] = {base16_down, sum16[15:0]};
      end else begin
        line_b8d2[64*j +: 64] = {base[63:16], sum16[15:0]};
      end
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_word
    logic [7:0] delta;
    logic       mask;
    logic [8:0] sum;

    // B4D1
    assign delta = image[32 + 8*i +: 8];
    assign mask  = image[160 + i];
    assign sum   = {1'b0, base[7:0]} + {1'b0, delta};

    always_comb begin
      if (!mask) begin
        line_b4d1[32*i +: 32] = {{24{delta[7]}}, delta};
      end else if (sum[8] && !delta[7]) begin
        line_b4d1[32*i +: 32] = {word_up, sum[7:0]};
      end else if (!sum[8] && delta[7]) begin
        line_b4d1[32*i +: 32] = {word_down, sum[7:0]};
      end else begin
        line_b4d1[32*i +: 32] = {base[31:8], sum[7:0]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Encoding select and output register
  // --------------------------------------------------------------------------

  logic [LINE_BITS-1:0] line;

  // ZERO decodes to the all-zero default, as do codes that are never written
  for (genvar j = 0; j < 8; j++) begin : g_select
    assign line[64*j +: 64] = ({64{take_frame[j]}} & in_frame[64*j +: 64])
                            | ({64{take_rep8[j]}}  & line_rep8[64*j +: 64])
                            | ({64{take_b8d1[j]}}  & line_b8d1[64*j +: 64])
                            | ({64{take_b8d2[j]}}  & line_b8d2[64*j +: 64])
                            | ({64{take_b4d1[j]}}  & line_b4d1[64*j +: 64]);
  end

  logic line_clk;

  l2c_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (test_enable),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    out_line <= line;
  end

endmodule
