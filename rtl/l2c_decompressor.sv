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

  // --------------------------------------------------------------------------
  // Base increment and decrement
  // --------------------------------------------------------------------------

  // Adding a sign-extended delta changes the bits above the delta by +1, -1
  // or nothing, so the base's upper field is incremented and decremented once
  // here and each element only picks one of the three after its short add.

  // Bit i of a run is set when bits 0 to i of its field are all one (rows 0
  // and 1: base[62:8] and its inverse, rows 2 and 3: base[62:16] and its
  // inverse). The runs form a Sklansky prefix and every level keeps its
  // wires. Without the keep, ABC meets its unloaded delay target with a
  // serial chain of wide AND gates, which is far slower once placed.
  localparam int RUN_LEVELS = 6;

  logic [1:0][54:0] run_field;

  assign run_field[0] = base[62:8];
  assign run_field[1] = ~base[62:8];

  for (genvar level = 0; level < RUN_LEVELS; level++) begin : g_run
    localparam int SPAN = 1 << level;

    for (genvar row = 0; row < 4; row++) begin : g_row
      localparam int WIDTH = row < 2 ? 55 : 47;

      logic [WIDTH-1:0] run;

      // Up to level 2 a run of rows 2 and 3 covers whole bytes, so it is the
      // run of rows 0 and 1 eight bits higher
      if (row >= 2 && level < 3) begin : g_level
        assign run = g_run[level].g_row[row - 2].run[WIDTH + 7:8];
      end else begin : g_level
        logic [WIDTH-1:0] below;

        if (level == 0) begin : g_below
          assign below = run_field[row];
        end else begin : g_below
          assign below = g_run[level - 1].g_row[row].run;
        end

        for (genvar i = 0; i < WIDTH; i++) begin : g_bit
          if ((i & SPAN) != 0) begin : g_node
            (* keep *)
            logic value;

            assign value  = below[i] & below[(i & ~(SPAN - 1)) - 1];
            assign run[i] = value;
          end else begin : g_node
            assign run[i] = below[i];
          end
        end
      end
    end
  end

  logic [54:0] ones8;
  logic [54:0] zeros8;
  logic [46:0] ones16;
  logic [46:0] zeros16;

  assign ones8   = g_run[RUN_LEVELS - 1].g_row[0].run;
  assign zeros8  = g_run[RUN_LEVELS - 1].g_row[1].run;
  assign ones16  = g_run[RUN_LEVELS - 1].g_row[2].run;
  assign zeros16 = g_run[RUN_LEVELS - 1].g_row[3].run;

  logic [55:0] base8_up;
  logic [55:0] base8_down;
  logic [47:0] base16_up;
  logic [47:0] base16_down;
  logic [23:0] word_up;
  logic [23:0] word_down;

  assign base8_up    = base[63:8] ^ {ones8, 1'b1};
  assign base8_down  = base[63:8] ^ {zeros8, 1'b1};
  assign base16_up   = base[63:16] ^ {ones16, 1'b1};
  assign base16_down = base[63:16] ^ {zeros16, 1'b1};
  assign word_up     = base[31:8] ^ {ones8[22:0], 1'b1};
  assign word_down   = base[31:8] ^ {zeros8[22:0], 1'b1};

  // --------------------------------------------------------------------------
  // Delta carries
  // --------------------------------------------------------------------------

  // Every 8-bit delta add takes its carry out of a tree whose levels keep
  // their wires, for the same reason as the runs. Trees 0 to 15 add base[7:0]
  // to the byte at image[32 + 8*i], which serves the B4D1 word i, the B8D1
  // element i - 4 and the low byte of the B8D2 elements 0 to 5. Trees 16 and
  // 17 do the same for the low bytes of the B8D2 elements 6 and 7. Trees 18
  // to 25 add base[15:8] to the high byte of each B8D2 delta and also give
  // that byte's group propagate.
  localparam int LOW_TREES   = 18;
  localparam int TREES       = 26;
  localparam int TREE_LEVELS = 3;

  logic [TREES-1:0][7:0] tree_base;
  logic [TREES-1:0][7:0] tree_delta;

  for (genvar i = 0; i < 16; i++) begin : g_low_operands
    assign tree_base[i]  = base[7:0];
    assign tree_delta[i] = image[32 + 8*i +: 8];
  end

  for (genvar j = 6; j < 8; j++) begin : g_late_operands
    assign tree_base[10 + j]  = base[7:0];
    assign tree_delta[10 + j] = image[64 + 16*j +: 8];
  end

  for (genvar j = 0; j < 8; j++) begin : g_high_operands
    assign tree_base[LOW_TREES + j]  = base[15:8];
    assign tree_delta[LOW_TREES + j] = image[72 + 16*j +: 8];
  end

  // The lowest group of a low tree needs no propagate
  for (genvar level = 0; level <= TREE_LEVELS; level++) begin : g_tree
    localparam int GROUPS = 8 >> level;

    for (genvar t = 0; t < TREES; t++) begin : g_one
      for (genvar k = 0; k < GROUPS; k++) begin : g_group
        if (level == 0) begin : g_node
          logic generate_carry;

          assign generate_carry = tree_base[t][k] & tree_delta[t][k];

          if (t >= LOW_TREES || k > 0) begin : g_propagate
            logic propagate_carry;

            assign propagate_carry = tree_base[t][k] | tree_delta[t][k];
          end
        end else begin : g_node
          logic upper_generate;
          logic upper_propagate;
          logic lower_generate;
          (* keep *)
          logic generate_carry;

          assign upper_generate  = g_tree[level - 1].g_one[t].g_group[2*k + 1].g_node.generate_carry;
          assign upper_propagate = g_tree[level - 1].g_one[t].g_group[2*k + 1].g_node.g_propagate.propagate_carry;
          assign lower_generate  = g_tree[level - 1].g_one[t].g_group[2*k].g_node.generate_carry;
          assign generate_carry  = upper_generate | upper_propagate & lower_generate;

          if (t >= LOW_TREES || k > 0) begin : g_propagate
            (* keep *)
            logic propagate_carry;

            assign propagate_carry = upper_propagate
                                   & g_tree[level - 1].g_one[t].g_group[2*k].g_node.g_propagate.propagate_carry;
          end
        end
      end
    end
  end

  logic [TREES-1:0] carry;
  logic [7:0]       high_propagate;

  for (genvar t = 0; t < TREES; t++) begin : g_carry
    assign carry[t] = g_tree[TREE_LEVELS].g_one[t].g_group[0].g_node.generate_carry;
  end

  for (genvar j = 0; j < 8; j++) begin : g_high_propagate
    assign high_propagate[j] = g_tree[TREE_LEVELS].g_one[LOW_TREES + j].g_group[0].g_node.g_propagate.propagate_carry;
  end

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
    logic [7:0]  sum8;
    logic        carry8;
    logic [15:0] delta16;
    logic        mask16;
    logic [15:0] sum16;
    logic        carry16;

    assign line_rep8[64*j +: 64] = base;

    // B8D1
    assign delta8 = image[64 + 8*j +: 8];
    assign mask8  = image[128 + j];
    assign sum8   = base[7:0] + delta8;
    assign carry8 = carry[4 + j];

    always_comb begin
      if (!mask8) begin
        line_b8d1[64*j +: 64] = {{56{delta8[7]}}, delta8};
      end else if (carry8 && !delta8[7]) begin
        line_b8d1[64*j +: 64] = {base8_up, sum8};
      end else if (!carry8 && delta8[7]) begin
        line_b8d1[64*j +: 64] = {base8_down, sum8};
      end else begin
        line_b8d1[64*j +: 64] = {base[63:8], sum8};
      end
    end

    // B8D2, with a carry select at bit 8 from the low byte's tree
    localparam int LOW_TREE = j < 6 ? 4 + 2*j : 10 + j;

    logic [7:0] low16;
    logic [7:0] high16_plain;
    logic [7:0] high16_carry;

    assign delta16      = image[64 + 16*j +: 16];
    assign mask16       = image[192 + j];
    assign low16        = base[7:0] + delta16[7:0];
    assign high16_plain = base[15:8] + delta16[15:8];
    assign high16_carry = base[15:8] + delta16[15:8] + 8'd1;
    assign sum16        = carry[LOW_TREE] ? {high16_carry, low16} : {high16_plain, low16};
    assign carry16      = carry[LOW_TREES + j] | high_propagate[j] & carry[LOW_TREE];

    always_comb begin
      if (!mask16) begin
        line_b8d2[64*j +: 64] = {{48{delta16[15]}}, delta16};
      end else if (carry16 && !delta16[15]) begin
        line_b8d2[64*j +: 64] = {base16_up, sum16};
      end else if (!carry16 && delta16[15]) begin
        line_b8d2[64*j +: 64] = {base16_down, sum16};
      end else begin
        line_b8d2[64*j +: 64] = {base[63:16], sum16};
      end
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_word
    logic [7:0] delta;
    logic       mask;
    logic [7:0] sum;

    // B4D1
    assign delta = image[32 + 8*i +: 8];
    assign mask  = image[160 + i];
    assign sum   = base[7:0] + delta;

    always_comb begin
      if (!mask) begin
        line_b4d1[32*i +: 32] = {{24{delta[7]}}, delta};
      end else if (carry[i] && !delta[7]) begin
        line_b4d1[32*i +: 32] = {word_up, sum};
      end else if (!carry[i] && delta[7]) begin
        line_b4d1[32*i +: 32] = {word_down, sum};
      end else begin
        line_b4d1[32*i +: 32] = {base[31:8], sum};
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
