// ----------------------------------------------------------------------------
// l2c_pipeline.sv  --  Request pipeline lookup, data path and commit
// ----------------------------------------------------------------------------

module l2c_pipeline
  import l2c_pkg::*;
#(
  parameter int COMP_LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // Request queue head
  input  logic                 request_valid,
  input  logic [1:0]           request_op,
  input  logic [ADDR_BITS-1:0] request_addr,
  input  logic [LINE_BITS-1:0] request_wdata,
  input  logic [63:0]          request_be,
  input  logic                 request_accept,
  output logic                 request_pop,

  // Fill queue head
  input  logic                 fill_valid,
  input  logic [ADDR_BITS-1:0] fill_addr,
  input  logic [1:0]           fill_state,
  input  logic [LINE_BITS-1:0] fill_data,
  input  logic                 fill_accept,
  output logic                 fill_pop,

  // Walkers
  input  logic                 init_busy,
  input  logic [SET_BITS-1:0]  init_set,
  input  logic                 step_valid,
  input  logic                 step_urgent,
  input  logic [SET_BITS-1:0]  step_set,
  input  logic [WAY_BITS-1:0]  step_way,
  output logic                 step_issue,

  // Registers
  input  logic [WAYS-1:0]      way_disable,
  output logic                 hit_valid,
  output logic [WAY_BITS-1:0]  hit_way,

  // Pseudo-LRU
  output logic [SET_BITS-1:0]  choose_read_set,
  output logic [WAYS-1:0]      choose_mask,
  input  logic [WAY_BITS-1:0]  choose_way,
  output logic                 access_update,
  output logic [SET_BITS-1:0]  access_set,
  output logic [WAY_BITS-1:0]  access_way,
  output logic                 fill_update,
  output logic [SET_BITS-1:0]  fill_update_set,
  output logic [WAY_BITS-1:0]  fill_update_way,

  // Tag macros
  output logic [1:0]           tag_ce,
  output logic [1:0]           tag_we,
  output logic [SET_BITS-1:0]  tag_addr,
  output logic [LINE_BITS-1:0] tag_wdata,
  input  logic [LINE_BITS-1:0] tag_rdata,

  // Data macros
  output logic [7:0]           data_ce,
  output logic                 data_we,
  output logic [7:0]           data_addr,
  output logic [LINE_BITS-1:0] data_wdata,
  input  logic [LINE_BITS-1:0] data_frame,

  // Compressor
  output logic                 compress_valid,
  output logic                 compress_enable,
  output logic                 compress_first,
  output logic [LINE_BITS-1:0] compress_line,
  input  logic                 compress_fits,
  input  logic [3:0]           compress_fits_copy,
  input  logic [2:0]           compress_code,
  input  logic [HALF_BITS-1:0] compress_image,

  // Decompressor, controls one cycle ahead of the frame
  output logic                 expand_valid,
  output logic                 expand_half,
  output logic                 expand_compressed,
  output logic [2:0]           expand_code,
  input  logic [LINE_BITS-1:0] expand_line,

  // Victim queue
  input  logic                 request_queued,
  input  logic                 fill_queued,
  input  logic                 victim_free_pair,
  output logic                 victim_reserve,
  output logic [2:0]           victim_release,
  output logic [1:0]           victim_release_lookup,
  output logic [1:0]           victim_release_now,
  output logic                 victim_push,
  output logic [ADDR_BITS-1:0] victim_push_addr,
  output logic                 victim_push_dirty,
  output logic                 victim_push_tentative,
  output logic [1:0]           victim_push_mark,
  output logic                 victim_settle,
  output logic                 victim_settle_keep,
  output logic                 lookup_valid,
  output logic [ADDR_BITS-1:0] lookup_addr,

  // Response queue
  output logic                 response_push,
  output logic                 response_hit,
  output logic [1:0]           response_state
);

  // Commit stage of fills and WRITEs
  localparam int COMMIT = 9;
  localparam int STAGES = COMMIT;

  // Operation kinds, request kinds equal to their opcodes
  localparam logic [2:0] KIND_READ       = {1'b0, OP_READ};
  localparam logic [2:0] KIND_WRITE      = {1'b0, OP_WRITE};
  localparam logic [2:0] KIND_INVALIDATE = {1'b0, OP_INVALIDATE};
  localparam logic [2:0] KIND_DOWNGRADE  = {1'b0, OP_DOWNGRADE};
  localparam logic [2:0] KIND_FILL       = 3'd4;
  localparam logic [2:0] KIND_SPLIT      = 3'd5;
  localparam logic [2:0] KIND_STEP       = 3'd6;

  localparam logic [7:0] SLICES_GROUP0 = 8'h0F;
  localparam logic [7:0] SLICES_GROUP1 = 8'hF0;
  localparam logic [7:0] SLICES_HALF0  = 8'h33;
  localparam logic [7:0] SLICES_HALF1  = 8'hCC;

  // --------------------------------------------------------------------------
  // Operation record
  // --------------------------------------------------------------------------

  // Fields after "way" are results of the S2 lookup
  typedef struct packed {
    logic [2:0]            kind;
    logic [ADDR_BITS-1:0]  addr;
    logic [1:0]            state;
    logic [WAY_BITS-1:0]   way;
    logic                  hit;
    logic                  compressed;
    logic [2:0]            code;
    logic                  claim;
    logic                  pair;
    logic [WAY_BITS-1:0]   pair_way;
    logic                  target;
    logic [WAY_BITS-1:0]   victim_way;
    logic [1:0]            victim_valid;
    logic [TAG_BITS-1:0]   victim_tag;
    subline_t [1:0]        victim_line;
    logic                  tentative;
    logic [1:0]            mark;
  } op_t;

  logic [STAGES:1] stage_valid;
  op_t             stage [1:STAGES];

  function automatic logic kind_is(input logic valid, input logic [2:0] kind, input logic [2:0] wanted);
    return valid & (kind == wanted);
  endfunction

  function automatic logic evicts(input logic valid, input logic [2:0] kind);
    return valid & (kind == KIND_FILL || kind == KIND_SPLIT || kind == KIND_STEP);
  endfunction

  function automatic logic responds(input logic valid, input logic [2:0] kind);
    return valid & (kind < KIND_FILL);
  endfunction

  function automatic logic holds_tags(input logic valid, input logic [2:0] kind);
    return valid & (kind == KIND_WRITE || kind == KIND_INVALIDATE || kind == KIND_DOWNGRADE || kind == KIND_FILL ||
                    kind == KIND_STEP);
  endfunction

  // Macro enables for a frame of a way group, whole or one half
  function automatic logic [7:0] slices(input logic group, input logic full, input logic half);
    return (group ? SLICES_GROUP1 : SLICES_GROUP0) & (full ? 8'hFF : (half ? SLICES_HALF1 : SLICES_HALF0));
  endfunction

  function automatic logic [1:0] count_lines(input logic [1:0] lines);
    return 2'(lines[0]) + 2'(lines[1]);
  endfunction

  // --------------------------------------------------------------------------
  // Reset copy
  // --------------------------------------------------------------------------

  // Registered copy of rst_n for the pipeline and issue registers, kept apart
  // from the other units' copies by the keep attribute
  logic rst_copy_n;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_copy_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Split engine state
  // --------------------------------------------------------------------------

  logic                 split_claimed;
  logic                 split_pending;
  logic [TAG_BITS-1:0]  split_tag;
  logic [SET_BITS-1:0]  split_set;
  logic                 split_sub;
  logic [WAY_BITS-1:0]  split_way;
  logic [1:0]           split_state;
  subline_t             split_partner;

  // --------------------------------------------------------------------------
  // S1 issue
  // --------------------------------------------------------------------------

  logic                issue_request;
  logic                issue_fill;
  logic                issue_split;
  logic                issue_step;
  logic                issue_candidate;
  logic [SET_BITS-1:0] issue_set;
  logic                fill_first;

  l2c_issue #(
    .COMP_LANES (COMP_LANES)
  ) u_issue (
    .clk              (clk),
    .rst_n            (rst_copy_n),
    .init_busy        (init_busy),
    .request_valid    (request_valid),
    .request_op       (request_op),
    .request_set      (request_addr[6:1]),
    .request_accept   (request_accept),
    .fill_valid       (fill_valid),
    .fill_set         (fill_addr[6:1]),
    .fill_accept      (fill_accept),
    .request_queued   (request_queued),
    .fill_queued      (fill_queued),
    .victim_free_pair (victim_free_pair),
    .split_pending    (split_pending),
    .split_claimed    (split_claimed),
    .split_set        (split_set),
    .step_valid       (step_valid),
    .step_urgent      (step_urgent),
    .step_set         (step_set),
    .issue_request    (issue_request),
    .issue_fill       (issue_fill),
    .issue_split      (issue_split),
    .issue_step       (issue_step),
    .candidate        (issue_candidate),
    .candidate_set    (issue_set),
    .fill_first       (fill_first),
    .reserve_victims  (victim_reserve)
  );

  assign request_pop = issue_request;
  assign fill_pop    = issue_fill;
  assign step_issue  = issue_step;

  op_t issued;

  always_comb begin
    issued       = '0;
    issued.state = STATE_I;
    if (issue_request) begin
      issued.kind = {1'b0, request_op};
      issued.addr = request_addr;
    end else if (issue_fill) begin
      issued.kind  = KIND_FILL;
      issued.addr  = fill_addr;
      issued.state = (fill_state == STATE_I) ? STATE_S : fill_state;
    end else if (issue_split) begin
      issued.kind  = KIND_SPLIT;
      issued.addr  = {split_tag, split_set, split_sub};
      issued.state = split_state;
      issued.way   = split_way;
    end else begin
      issued.kind = KIND_STEP;
      issued.addr = {TAG_BITS'(0), step_set, 1'b0};
      issued.way  = step_way;
    end
  end

  // --------------------------------------------------------------------------
  // S2 lookup
  // --------------------------------------------------------------------------

  op_t                 s1;
  entry_t              entry [WAYS];
  logic [TAG_BITS-1:0] s1_tag;
  logic                s1_sub;
  logic [WAYS-1:0]     way_hit;
  logic [WAYS-1:0]     way_partner;
  logic [WAYS-1:0]     way_pairable;
  logic [WAYS-1:0]     way_empty;
  logic [WAYS-1:0]     eligible;
  logic [WAYS-1:0]     eligible_empty;

  assign s1     = stage[1];
  assign s1_tag = s1.addr[ADDR_BITS-1 -: TAG_BITS];
  assign s1_sub = s1.addr[0];

  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    logic [1:0] line_state;
    logic [1:0] other_state;
    logic       other_compressed;

    assign entry[w]         = tag_rdata[ENTRY_BITS*w +: ENTRY_BITS];
    assign line_state       = s1_sub ? entry[w].line1.state : entry[w].line0.state;
    assign other_state      = s1_sub ? entry[w].line0.state : entry[w].line1.state;
    assign other_compressed = s1_sub ? entry[w].line0.compressed : entry[w].line1.compressed;

    assign way_hit[w]      = (entry[w].tag == s1_tag) & (line_state != STATE_I);
    assign way_partner[w]  = (entry[w].tag == s1_tag) & (other_state != STATE_I);
    assign way_pairable[w] = way_partner[w] & other_compressed & ~way_disable[w];
    assign way_empty[w]    = (entry[w].line0.state == STATE_I) & (entry[w].line1.state == STATE_I);
  end

  // A split looks for a target among the enabled ways other than its own.
  // Its own way is decoded at issue to keep the decode out of S2.
  logic [WAYS-1:0] excluded;

  always_ff @(posedge clk) begin
    excluded <= issue_split ? (WAYS'(1) << split_way) : '0;
  end

  assign eligible       = ~way_disable & ~excluded;
  assign eligible_empty = eligible & way_empty;

  // The tree of the issue candidate's set is read at issue
  assign choose_read_set = issue_set;
  assign choose_mask     = eligible;

  logic                hit_any;
  logic [WAY_BITS-1:0] hit_index;
  subline_t            hit_line;
  subline_t            hit_other;
  logic                hit_partner;
  logic                pair_any;
  logic [WAY_BITS-1:0] pair_index;
  logic [WAY_BITS-1:0] empty_index;
  logic [WAY_BITS-1:0] alloc_way;
  logic                write_hit;

  // At most one way holds the line and one its compressed partner, so the
  // selects are AND-OR trees rather than priority chains
  always_comb begin
    hit_index   = '0;
    hit_line    = '0;
    hit_other   = '0;
    hit_partner = 1'b0;
    pair_index  = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_index   |= {WAY_BITS{way_hit[w]}} & WAY_BITS'(w);
      hit_line    |= {$bits(subline_t){way_hit[w]}} & (s1_sub ? entry[w].line1 : entry[w].line0);
      hit_other   |= {$bits(subline_t){way_hit[w]}} & (s1_sub ? entry[w].line0 : entry[w].line1);
      hit_partner |= way_hit[w] & way_partner[w];
      pair_index  |= {WAY_BITS{way_pairable[w]}} & WAY_BITS'(w);
    end
  end

  always_comb begin
    empty_index = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (eligible_empty[w])
        empty_index = WAY_BITS'(w);
    end
  end

  assign hit_any   = |way_hit;
  assign pair_any  = |way_pairable;
  assign alloc_way = (|eligible_empty) ? empty_index : choose_way;
  assign write_hit = hit_any & (hit_line.state == STATE_E || hit_line.state == STATE_M);

  // Victim way of a fill, target of a split, way of a flush step
  logic [WAY_BITS-1:0] evict_way;
  logic [TAG_BITS-1:0] evict_tag;
  subline_t            evict_line0;
  subline_t            evict_line1;

  assign evict_way   = (s1.kind == KIND_STEP) ? s1.way : alloc_way;
  assign evict_tag   = entry[evict_way].tag;
  assign evict_line0 = entry[evict_way].line0;
  assign evict_line1 = entry[evict_way].line1;

  op_t        s2_next;
  logic       s2_claim;
  logic [1:0] tentative_mark;

  always_comb begin
    s2_next = s1;
    s2_claim = 1'b0;

    case (s1.kind)
      KIND_READ, KIND_INVALIDATE, KIND_DOWNGRADE: begin
        s2_next.hit = hit_any;
      end
      KIND_WRITE: begin
        s2_next.hit = write_hit;
        s2_claim    = write_hit & hit_line.compressed & hit_partner;
      end
      KIND_FILL: begin
        s2_next.hit = hit_any;
        s2_claim    = hit_any & hit_partner;
      end
      default: begin
        s2_next.hit = 1'b0;
      end
    endcase

    if (s1.kind != KIND_SPLIT && s1.kind != KIND_STEP) begin
      s2_next.way        = hit_index;
      s2_next.compressed = hit_line.compressed;
      s2_next.code       = hit_line.code;
    end
    if (s1.kind[2] == 1'b0) begin
      s2_next.state = hit_any ? hit_line.state : STATE_I;
    end

    s2_next.claim        = s2_claim;
    s2_next.pair         = pair_any;
    s2_next.pair_way     = pair_index;
    s2_next.target       = |eligible;
    s2_next.victim_way   = evict_way;
    s2_next.victim_tag   = evict_tag;
    s2_next.victim_line  = {evict_line1, evict_line0};
    s2_next.victim_valid = {evict_line1.state != STATE_I, evict_line0.state != STATE_I};

    // A fill in place evicts nothing, and a split without a target evicts its partner
    if (s1.kind == KIND_FILL && hit_any)
      s2_next.victim_valid = '0;
    if (s1.kind == KIND_SPLIT && ~|eligible) begin
      s2_next.victim_way   = s1.way;
      s2_next.victim_tag   = s1_tag;
      s2_next.victim_valid = s1_sub ? 2'b01 : 2'b10;
      s2_next.victim_line  = {split_partner, split_partner};
    end
    if (s1.kind[2] == 1'b0)
      s2_next.victim_valid = '0;

    // A fill that may still pair pushes its victims as tentative entries,
    // which its commit keeps or drops
    s2_next.tentative = (s1.kind == KIND_FILL) & ~hit_any & pair_any & (|s2_next.victim_valid);
    s2_next.mark      = tentative_mark;
  end

  logic s1_valid;

  assign s1_valid = stage_valid[1];

  // Tentative fills in issue order
  always_ff @(posedge clk) begin
    if (!rst_copy_n)
      tentative_mark <= '0;
    else if (s1_valid && s2_next.tentative)
      tentative_mark <= tentative_mark + 2'd1;
  end

  // Hit counters and replacement update for hits and split targets
  assign hit_valid = s1_valid & (s1.kind == KIND_READ ? hit_any : (s1.kind == KIND_WRITE) & write_hit);
  assign hit_way   = hit_index;

  assign access_update = hit_valid | (kind_is(s1_valid, s1.kind, KIND_SPLIT) & (|eligible));
  assign access_set    = s1.addr[6:1];
  assign access_way    = (s1.kind == KIND_SPLIT) ? alloc_way : hit_index;

  assign lookup_valid = s1_valid & (~s1.kind[2] | (s1.kind == KIND_FILL));
  assign lookup_addr  = s1.addr;

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  // Late commit: a fill or WRITE takes the fit result in the cycle of its
  // tag and data writes
  logic                 late;
  logic                 late_from_compressor;
  logic                 late_fit;
  logic [2:0]           late_code;
  logic                 fit_now;
  logic [2:0]           code_now;

  assign fit_now  = late_from_compressor ? compress_fits : late_fit;
  assign code_now = late_from_compressor ? compress_code : late_code;

  op_t  s3;
  logic s3_valid;

  assign s3       = stage[3];
  assign s3_valid = stage_valid[3];

  always_ff @(posedge clk) begin
    if (!rst_copy_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1],
                      issue_request | issue_fill | issue_split | issue_step};
    end
  end

  always_ff @(posedge clk) begin
    stage[1] <= issued;
    stage[2] <= s2_next;
    for (int k = 3; k <= STAGES; k++) begin
      stage[k] <= stage[k-1];
    end
  end

  // Fills and WRITE hits by stage, the operations that carry a line
  logic [STAGES:1] line_at;

  always_comb begin
    for (int k = 1; k <= STAGES; k++) begin
      line_at[k] = kind_is(stage_valid[k], stage[k].kind, KIND_FILL)
                 | (kind_is(stage_valid[k], stage[k].kind, KIND_WRITE) & stage[k].hit);
    end
  end

  // --------------------------------------------------------------------------
  // Line holding registers
  // --------------------------------------------------------------------------

  // Fill line or WRITE data and byte enables from issue to the merge. Fills
  // and WRITEs issue at most every second cycle and merge five cycles later,
  // so three are live. The slot under line_in is loaded from the older queue
  // head in every cycle that a fill or WRITE waits there, so its clock-gate
  // enable does not wait for the issue decision. Its last line merges no
  // later than that cycle.
  localparam int LINE_SLOTS = 3;

  logic [1:0]           line_in;
  logic [1:0]           line_out;
  logic [LINE_BITS-1:0] line_data   [LINE_SLOTS];
  logic [63:0]          line_enable [LINE_SLOTS];
  logic                 line_waiting;
  logic                 line_issue;
  logic                 line_merge;
  logic [LINE_BITS-1:0] head_data;
  logic [63:0]          head_enable;

  assign line_waiting = fill_first | (request_valid & (request_op == OP_WRITE));
  assign line_issue   = issue_fill | (issue_request & (request_op == OP_WRITE));
  assign line_merge   = kind_is(stage_valid[5], stage[5].kind, KIND_WRITE) | kind_is(stage_valid[5], stage[5].kind, KIND_FILL);
  assign head_data    = fill_first ? fill_data : request_wdata;
  assign head_enable  = fill_first ? '1 : request_be;

  always_ff @(posedge clk) begin
    if (!rst_copy_n) begin
      line_in  <= '0;
      line_out <= '0;
    end else begin
      if (line_issue)
        line_in <= (line_in == 2'(LINE_SLOTS - 1)) ? 2'd0 : line_in + 2'd1;
      if (line_merge)
        line_out <= (line_out == 2'(LINE_SLOTS - 1)) ? 2'd0 : line_out + 2'd1;
    end
  end

  for (genvar i = 0; i < LINE_SLOTS; i++) begin : g_line_slot
    logic                 slot_clk;
    logic [LINE_BITS-1:0] slot_data;
    logic [63:0]          slot_enable;

    l2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (line_waiting & (line_in == 2'(i))),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data   <= head_data;
      slot_enable <= head_enable;
    end

    assign line_data[i]   = slot_data;
    assign line_enable[i] = slot_enable;
  end

  // Merge at stage 5, all bytes enabled for a fill
  logic [LINE_BITS-1:0] merged_next;

  always_comb begin
    for (int b = 0; b < LINE_BYTES; b++) begin
      merged_next[8*b +: 8] = line_enable[line_out][b] ? line_data[line_out][8*b +: 8]
                                                      : expand_line[8*b +: 8];
    end
  end

  // The compressor input takes the merged line at stage 5 and holds it
  // through stage 1 at @6 and @7 with 4 lanes. At 8 lanes stage 1 is @7, and
  // a merged line register covers @6.
  logic [LINE_BITS-1:0] compress_next;
  logic                 compress_load;

  if (COMP_LANES == 8) begin : g_merged_line
    logic [LINE_BITS-1:0] merged_line;
    logic                 merged_clk;

    l2c_clock_gate u_merged_gate (
      .clk         (clk),
      .enable      (line_at[5]),
      .test_enable (test_enable),
      .gated_clk   (merged_clk)
    );

    always_ff @(posedge merged_clk) begin
      merged_line <= merged_next;
    end

    assign compress_next = merged_line;
    assign compress_load = line_at[6];
  end else begin : g_merged_direct
    assign compress_next = merged_next;
    assign compress_load = line_at[5];
  end

  logic compress_clk;

  l2c_clock_gate u_compress_gate (
    .clk         (clk),
    .enable      (compress_load),
    .test_enable (test_enable),
    .gated_clk   (compress_clk)
  );

  always_ff @(posedge compress_clk) begin
    compress_line <= compress_next;
  end

  assign compress_valid  = (COMP_LANES == 8) ? line_at[7] : (line_at[6] | line_at[7]);
  assign compress_enable = compress_valid;
  assign compress_first  = (COMP_LANES == 8) | line_at[6];

  // Uncompressed line for the commit, and for the split's grown line. The
  // next line enters the compressor input at the end of stage 7.
  logic [LINE_BITS-1:0] commit_line;
  logic                 commit_clk;

  l2c_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (line_at[7]),
    .test_enable (test_enable),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_line <= compress_line;
  end

  // Partner image of a line that may split, from the frame read at stage 2
  logic [HALF_BITS-1:0] partner_image;
  logic                 partner_clk;
  logic                 partner_load;

  assign partner_load = stage_valid[4] & stage[4].claim;

  l2c_clock_gate u_partner_gate (
    .clk         (clk),
    .enable      (partner_load),
    .test_enable (test_enable),
    .gated_clk   (partner_clk)
  );

  always_ff @(posedge partner_clk) begin
    partner_image <= stage[4].addr[0] ? data_frame[0 +: HALF_BITS] : data_frame[HALF_BITS +: HALF_BITS];
  end

  // --------------------------------------------------------------------------
  // Tag word held from S2 for the commits at stage 3
  // --------------------------------------------------------------------------

  // The always-zero upper field of each entry is not held
  localparam int HELD_BITS = TAG_BITS + 2 * $bits(subline_t);

  logic [WAYS*HELD_BITS-1:0] tags_read;
  logic [WAYS*HELD_BITS-1:0] tags_held;
  logic [WAYS*HELD_BITS-1:0] tags_read_next;
  logic                      tags_read_clk;
  logic                      tags_held_clk;

  for (genvar w = 0; w < WAYS; w++) begin : g_held
    assign tags_read_next[HELD_BITS*w +: HELD_BITS] = tag_rdata[ENTRY_BITS*w +: HELD_BITS];
  end

  l2c_clock_gate u_tags_read_gate (
    .clk         (clk),
    .enable      (holds_tags(stage_valid[1], stage[1].kind)),
    .test_enable (test_enable),
    .gated_clk   (tags_read_clk)
  );

  l2c_clock_gate u_tags_held_gate (
    .clk         (clk),
    .enable      (holds_tags(stage_valid[2], stage[2].kind)),
    .test_enable (test_enable),
    .gated_clk   (tags_held_clk)
  );

  always_ff @(posedge tags_read_clk) begin
    tags_read <= tags_read_next;
  end

  always_ff @(posedge tags_held_clk) begin
    tags_held <= tags_read;
  end

  // --------------------------------------------------------------------------
  // Tag words held by fills and WRITEs until their commit
  // --------------------------------------------------------------------------

  // A fill or WRITE keeps both macro words from stage 3 to its commit in
  // place of reading them again. A fill chooses its way only with the fit,
  // so it can write either macro. Three are held at most, and the set
  // interlock keeps every other tag write to the set out of that time.
  localparam int WORD_SLOTS = 3;

  logic [1:0]                word_in;
  logic [1:0]                word_out;
  logic [WAYS*HELD_BITS-1:0] line_word [WORD_SLOTS];

  always_ff @(posedge clk) begin
    if (!rst_copy_n) begin
      word_in  <= '0;
      word_out <= '0;
    end else begin
      if (line_at[3])
        word_in <= (word_in == 2'(WORD_SLOTS - 1)) ? 2'd0 : word_in + 2'd1;
      if (line_at[COMMIT])
        word_out <= (word_out == 2'(WORD_SLOTS - 1)) ? 2'd0 : word_out + 2'd1;
    end
  end

  for (genvar i = 0; i < WORD_SLOTS; i++) begin : g_word_slot
    logic                      slot_clk;
    logic [WAYS*HELD_BITS-1:0] slot_word;

    l2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (line_at[3] & (word_in == 2'(i))),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_word <= tags_held;
    end

    assign line_word[i] = slot_word;
  end

  // --------------------------------------------------------------------------
  // Tag port commands, registered one cycle ahead
  // --------------------------------------------------------------------------

  // A new entry names its way, its tag and, per sub-line, either the field
  // values or "keep what the word holds". The late sub-line takes its
  // compressed flag and code from the fit result in the write cycle.
  typedef struct packed {
    logic                on_fit;
    logic                on_no_fit;
    logic [WAY_BITS-1:0] way;
    logic [TAG_BITS-1:0] tag;
    logic [1:0]          keep;
    subline_t [1:0]      line;
  } new_entry_t;

  logic                tag_read_next;
  logic [SET_BITS-1:0] tag_read_set_next;
  logic                tag_write_next;
  logic                tag_modify_next;
  logic                tag_word_next;
  logic [SET_BITS-1:0] tag_write_set_next;
  new_entry_t          entry_a_next;
  new_entry_t          entry_b_next;
  logic                late_next;
  logic                late_from_compressor_next;
  logic                late_fit_next;
  logic [2:0]          late_code_next;
  logic                late_sub_next;

  logic                tag_read;
  logic [SET_BITS-1:0] tag_read_set;
  logic                tag_write;
  logic                tag_modify;
  logic                tag_from_word;
  logic [SET_BITS-1:0] tag_write_set;
  new_entry_t          entry_a;
  new_entry_t          entry_b;
  logic                late_sub;

  // Each stage reads only the record fields of its own work, and synthesis
  // drops the rest of the record where no later stage reads it
  /* verilator lint_off UNUSEDSIGNAL */
  op_t  s2;
  op_t  line_last;
  op_t  split_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic s2_valid;

  assign s2           = stage[2];
  assign s2_valid     = stage_valid[2];
  assign line_last    = stage[COMMIT-1];
  assign split_last   = stage[3];

  function automatic subline_t new_line(input logic [1:0] state, input logic compressed, input logic [2:0] code);
    subline_t line;
    line.state      = state;
    line.compressed = compressed;
    line.code       = code;
    return line;
  endfunction

  always_comb begin
    tag_read_next             = 1'b0;
    tag_read_set_next         = '0;
    tag_write_next            = 1'b0;
    tag_modify_next           = 1'b0;
    tag_word_next             = 1'b0;
    tag_write_set_next        = '0;
    entry_a_next              = '0;
    entry_b_next              = '0;
    late_next                 = 1'b0;
    late_from_compressor_next = 1'b0;
    late_fit_next             = 1'b0;
    late_code_next            = CODE_RAW;
    late_sub_next             = 1'b0;

    // Second tag read of a split, before its final write
    if (kind_is(s2_valid, s2.kind, KIND_SPLIT)) begin
      tag_read_next     = 1'b1;
      tag_read_set_next = s2.addr[6:1];
    end

    // Commits at stage 3 from the held tag word
    if (s2_valid) begin
      tag_write_set_next     = s2.addr[6:1];
      late_sub_next          = s2.addr[0];
      entry_a_next.way       = s2.way;
      entry_a_next.tag       = s2.addr[ADDR_BITS-1 -: TAG_BITS];
      entry_a_next.keep[~s2.addr[0]] = 1'b1;
      case (s2.kind)
        KIND_INVALIDATE: begin
          tag_write_next         = s2.hit;
          entry_a_next.on_fit    = 1'b1;
          entry_a_next.on_no_fit = 1'b1;
        end
        KIND_DOWNGRADE: begin
          tag_write_next         = s2.hit;
          entry_a_next.on_fit    = 1'b1;
          entry_a_next.on_no_fit = 1'b1;
          entry_a_next.line[s2.addr[0]] = new_line(STATE_S, s2.compressed, s2.code);
        end
        KIND_STEP: begin
          tag_write_next         = |s2.victim_valid;
          entry_a_next.on_fit    = 1'b1;
          entry_a_next.on_no_fit = 1'b1;
          entry_a_next.tag       = '0;
          entry_a_next.keep      = '0;
        end
        default: begin
        end
      endcase
    end

    // Split: both entries in one write, over the word read in the cycle before
    if (kind_is(stage_valid[3], split_last.kind, KIND_SPLIT)) begin
      tag_write_next         = 1'b1;
      tag_modify_next        = 1'b1;
      tag_write_set_next     = split_last.addr[6:1];
      entry_a_next           = '0;
      entry_a_next.on_fit    = 1'b1;
      entry_a_next.on_no_fit = 1'b1;
      entry_a_next.way       = split_last.way;
      entry_a_next.tag       = split_last.addr[ADDR_BITS-1 -: TAG_BITS];
      entry_a_next.line[split_last.addr[0]] = new_line(split_last.state, 1'b0, CODE_RAW);
      entry_b_next           = '0;
      entry_b_next.on_fit    = split_last.target;
      entry_b_next.on_no_fit = split_last.target;
      entry_b_next.way       = split_last.victim_way;
      entry_b_next.tag       = split_last.addr[ADDR_BITS-1 -: TAG_BITS];
      entry_b_next.line[~split_last.addr[0]] = split_partner;
    end

    // Fill commit over its held words. Entry A is the line in place or
    // beside its partner, entry B the line in the allocated way.
    if (kind_is(stage_valid[COMMIT-1], line_last.kind, KIND_FILL)) begin
      tag_write_next            = 1'b1;
      tag_word_next             = 1'b1;
      tag_write_set_next        = line_last.addr[6:1];
      late_next                 = 1'b1;
      late_from_compressor_next = 1'b1;
      late_sub_next             = line_last.addr[0];
      entry_a_next              = '0;
      entry_a_next.on_fit       = line_last.hit | line_last.pair;
      entry_a_next.on_no_fit    = line_last.hit & ~line_last.claim;
      entry_a_next.way          = line_last.hit ? line_last.way : line_last.pair_way;
      entry_a_next.tag          = line_last.addr[ADDR_BITS-1 -: TAG_BITS];
      entry_a_next.keep[~line_last.addr[0]] = 1'b1;
      entry_a_next.line[line_last.addr[0]].state = line_last.state;
      entry_b_next              = '0;
      entry_b_next.on_fit       = ~line_last.hit & ~line_last.pair;
      entry_b_next.on_no_fit    = ~line_last.hit;
      entry_b_next.way          = line_last.victim_way;
      entry_b_next.tag          = line_last.addr[ADDR_BITS-1 -: TAG_BITS];
      entry_b_next.line[line_last.addr[0]].state = line_last.state;
    end

    // WRITE commit over its held words
    if (kind_is(stage_valid[COMMIT-1], line_last.kind, KIND_WRITE) && line_last.hit) begin
      tag_write_next            = 1'b1;
      tag_word_next             = 1'b1;
      tag_write_set_next        = line_last.addr[6:1];
      late_next                 = 1'b1;
      late_from_compressor_next = 1'b1;
      late_sub_next             = line_last.addr[0];
      entry_a_next              = '0;
      entry_a_next.on_fit       = 1'b1;
      entry_a_next.on_no_fit    = ~line_last.claim;
      entry_a_next.way          = line_last.way;
      entry_a_next.tag          = line_last.addr[ADDR_BITS-1 -: TAG_BITS];
      entry_a_next.keep[~line_last.addr[0]] = 1'b1;
      entry_a_next.line[line_last.addr[0]].state = STATE_M;
      entry_b_next              = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_copy_n) begin
      tag_read  <= 1'b0;
      tag_write <= 1'b0;
      late      <= 1'b0;
    end else begin
      tag_read  <= tag_read_next;
      tag_write <= tag_write_next;
      late      <= late_next;
    end
  end

  always_ff @(posedge clk) begin
    tag_read_set         <= tag_read_set_next;
    tag_modify           <= tag_modify_next;
    tag_from_word        <= tag_word_next;
    tag_write_set        <= tag_write_set_next;
    entry_a              <= entry_a_next;
    entry_b              <= entry_b_next;
    late_from_compressor <= late_from_compressor_next;
    late_fit             <= late_fit_next;
    late_code            <= late_code_next;
    late_sub             <= late_sub_next;
  end

  // --------------------------------------------------------------------------
  // Tag macro pins
  // --------------------------------------------------------------------------

  function automatic entry_t merge_entry(
    input subline_t [1:0]      base,
    input logic [TAG_BITS-1:0] tag,
    input logic [1:0]          keep,
    input subline_t [1:0]      line,
    input logic                late_line,
    input logic                late_which,
    input logic                fits,
    input logic [2:0]          code
  );
    entry_t         result;
    subline_t [1:0] lines;
    lines = base;
    for (int j = 0; j < 2; j++) begin
      if (!keep[j]) begin
        lines[j] = line[j];
        if (late_line && late_which == 1'(j)) begin
          lines[j].compressed = fits;
          lines[j].code       = fits ? code : CODE_RAW;
        end
      end
    end
    result       = '0;
    result.tag   = tag;
    result.line0 = lines[0];
    result.line1 = lines[1];
    return result;
  endfunction

  logic                      write_a;
  logic                      write_b;
  logic [WAYS*HELD_BITS-1:0] tag_base;
  logic [LINE_BITS-1:0]      tag_word;

  assign write_a  = tag_write & (fit_now ? entry_a.on_fit : entry_a.on_no_fit);
  assign write_b  = tag_write & (fit_now ? entry_b.on_fit : entry_b.on_no_fit);

  always_comb begin
    if (tag_from_word)
      tag_base = line_word[word_out];
    else if (tag_modify)
      tag_base = tags_read_next;
    else
      tag_base = tags_held;
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      subline_t [1:0] base_lines;
      base_lines = tag_base[HELD_BITS*w + TAG_BITS +: 2*$bits(subline_t)];
      if (write_a && entry_a.way == WAY_BITS'(w))
        tag_word[ENTRY_BITS*w +: ENTRY_BITS] = merge_entry(base_lines, entry_a.tag, entry_a.keep, entry_a.line,
                                                           late, late_sub, fit_now, code_now);
      else if (write_b && entry_b.way == WAY_BITS'(w))
        tag_word[ENTRY_BITS*w +: ENTRY_BITS] = merge_entry(base_lines, entry_b.tag, entry_b.keep, entry_b.line,
                                                           late, late_sub, fit_now, code_now);
      else
        tag_word[ENTRY_BITS*w +: ENTRY_BITS] = {(ENTRY_BITS-HELD_BITS)'(0), tag_base[HELD_BITS*w +: HELD_BITS]};
    end
  end

  // The candidate's tags are read whenever the port is otherwise idle, so the
  // macro pins never wait for the issue decision
  logic [1:0] write_macro;

  assign write_macro[0] = (write_a & ~entry_a.way[2]) | (write_b & ~entry_b.way[2]);
  assign write_macro[1] = (write_a &  entry_a.way[2]) | (write_b &  entry_b.way[2]);

  assign tag_ce    = {2{init_busy | tag_read | (~tag_write & issue_candidate)}} | write_macro;
  assign tag_we    = {2{init_busy}} | write_macro;
  assign tag_wdata = init_busy ? '0 : tag_word;

  always_comb begin
    if (init_busy)
      tag_addr = init_set;
    else if (tag_write)
      tag_addr = tag_write_set;
    else if (tag_read)
      tag_addr = tag_read_set;
    else
      tag_addr = issue_set;
  end

  // --------------------------------------------------------------------------
  // Data port commands, registered one cycle ahead
  // --------------------------------------------------------------------------

  // Read for stage 2, from the S2 result
  logic                read_next;
  logic [WAY_BITS-1:0] read_way_next;
  logic                read_full_next;

  always_comb begin
    read_next      = 1'b0;
    read_way_next  = s2_next.way;
    read_full_next = 1'b1;
    case (s1.kind)
      KIND_READ, KIND_INVALIDATE, KIND_DOWNGRADE: begin
        read_next      = hit_any;
        read_full_next = ~hit_line.compressed;
      end
      KIND_WRITE: begin
        read_next      = write_hit;
        read_full_next = ~hit_line.compressed | s2_claim;
      end
      KIND_FILL: begin
        read_next     = hit_any ? hit_partner : |s2_next.victim_valid;
        read_way_next = hit_any ? hit_index : s2_next.victim_way;
      end
      default: begin
        read_next     = |s2_next.victim_valid;
        read_way_next = s2_next.victim_way;
      end
    endcase
    read_next = read_next & s1_valid;
  end

  // Writes: one alternative for a fitting line, one for a line that does not fit
  logic                write_next;
  logic [7:0]          write_ce_fit_next;
  logic [7:0]          write_ce_no_fit_next;
  logic [WAY_BITS-1:0] write_way_fit_next;
  logic [WAY_BITS-1:0] write_way_no_fit_next;
  logic [SET_BITS-1:0] write_set_next;
  logic                write_image_next;
  logic                buffer_load;
  logic [LINE_BITS-1:0] buffer_next;

  always_comb begin
    write_next            = 1'b0;
    write_ce_fit_next     = '0;
    write_ce_no_fit_next  = '0;
    write_way_fit_next    = '0;
    write_way_no_fit_next = '0;
    write_set_next        = '0;
    write_image_next      = 1'b0;
    buffer_load           = 1'b0;
    buffer_next           = commit_line;

    // Split partner into the target at stage 3
    if (kind_is(s2_valid, s2.kind, KIND_SPLIT) && s2.target) begin
      write_next            = 1'b1;
      write_set_next        = s2.addr[6:1];
      write_way_fit_next    = s2.victim_way;
      write_way_no_fit_next = s2.victim_way;
      write_ce_fit_next     = slices(s2.victim_way[2], 1'b0, ~s2.addr[0]);
      write_ce_no_fit_next  = write_ce_fit_next;
      buffer_load           = 1'b1;
      buffer_next           = {partner_image, partner_image};
    end

    // Split grown line into its own way at stage 4
    if (kind_is(stage_valid[3], split_last.kind, KIND_SPLIT)) begin
      write_next            = 1'b1;
      write_set_next        = split_last.addr[6:1];
      write_way_fit_next    = split_last.way;
      write_way_no_fit_next = split_last.way;
      write_ce_fit_next     = slices(split_last.way[2], 1'b1, 1'b0);
      write_ce_no_fit_next  = write_ce_fit_next;
      buffer_load           = 1'b1;
      buffer_next           = commit_line;
    end

    // Fill or WRITE commit: its half when the line fits, otherwise the whole
    // frame, and nothing when it splits
    if (line_at[COMMIT-1]) begin
      write_next            = 1'b1;
      write_set_next        = line_last.addr[6:1];
      write_way_fit_next    = line_last.hit ? line_last.way : (line_last.pair ? line_last.pair_way : line_last.victim_way);
      write_way_no_fit_next = line_last.hit ? line_last.way : line_last.victim_way;
      write_ce_fit_next     = slices(write_way_fit_next[2], 1'b0, line_last.addr[0]);
      write_ce_no_fit_next  = (line_last.hit & line_last.claim) ? 8'h00 : slices(write_way_no_fit_next[2], 1'b1, 1'b0);
      write_image_next      = 1'b1;
      buffer_load           = 1'b1;
      buffer_next           = commit_line;
    end
  end

  logic [7:0]           read_ce;
  logic [7:0]           read_addr;
  logic                 write_cycle;
  logic [7:0]           write_ce_fit;
  logic [7:0]           write_ce_no_fit;
  logic [7:0]           write_addr_fit;
  logic [7:0]           write_addr_no_fit;
  logic                 write_image;
  logic [LINE_BITS-1:0] write_buffer;
  logic                 write_buffer_clk;

  always_ff @(posedge clk) begin
    if (!rst_copy_n) begin
      read_ce     <= '0;
      write_cycle <= 1'b0;
    end else begin
      read_ce     <= read_next ? slices(read_way_next[2], read_full_next, s1_sub) : 8'h00;
      write_cycle <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    read_addr         <= {s1.addr[6:1], read_way_next[1:0]};
    write_ce_fit      <= write_ce_fit_next;
    write_ce_no_fit   <= write_ce_no_fit_next;
    write_addr_fit    <= {write_set_next, write_way_fit_next[1:0]};
    write_addr_no_fit <= {write_set_next, write_way_no_fit_next[1:0]};
    write_image       <= write_image_next;
  end

  l2c_clock_gate u_write_buffer_gate (
    .clk         (clk),
    .enable      (buffer_load),
    .test_enable (test_enable),
    .gated_clk   (write_buffer_clk)
  );

  always_ff @(posedge write_buffer_clk) begin
    write_buffer <= buffer_next;
  end

  // --------------------------------------------------------------------------
  // Data macro pins
  // --------------------------------------------------------------------------

  logic write_fits;

  // Non-late writes carry the same alternative twice
  assign write_fits = ~late | fit_now;

  assign data_ce    = read_ce | ({8{write_cycle}} & (write_fits ? write_ce_fit : write_ce_no_fit));
  assign data_we    = write_cycle;
  assign data_addr  = write_cycle ? (write_fits ? write_addr_fit : write_addr_no_fit) : read_addr;

  // Write data of each macro pair, selected by that pair's own fit flag copy
  localparam int SLICE_BITS = LINE_BITS / 4;

  for (genvar k = 0; k < 4; k++) begin : g_write_slice
    logic image_now;

    assign image_now = write_image & late
                     & (late_from_compressor ? compress_fits_copy[k] : late_fit);
    assign data_wdata[SLICE_BITS*k +: SLICE_BITS] =
      image_now ? compress_image[SLICE_BITS*(k % 2) +: SLICE_BITS]
                : write_buffer[SLICE_BITS*k +: SLICE_BITS];
  end

  // --------------------------------------------------------------------------
  // Late commit registers
  // --------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  op_t  commit_op;
  /* verilator lint_on UNUSEDSIGNAL */
  logic write_commit;
  logic write_split;
  logic fill_commit;
  logic fill_split;
  logic fill_pairs;

  assign commit_op    = stage[COMMIT];
  assign write_commit = kind_is(stage_valid[COMMIT], commit_op.kind, KIND_WRITE) & commit_op.hit;
  assign write_split  = write_commit & commit_op.claim & ~fit_now;
  assign fill_commit  = kind_is(stage_valid[COMMIT], commit_op.kind, KIND_FILL);
  assign fill_split   = fill_commit & commit_op.claim & ~fit_now;
  assign fill_pairs   = fill_commit & ~commit_op.hit & commit_op.pair & fit_now;

  assign fill_update     = fill_commit;
  assign fill_update_set = commit_op.addr[6:1];
  assign fill_update_way = commit_op.hit ? commit_op.way : (fill_pairs ? commit_op.pair_way : commit_op.victim_way);

  // Tentative victims are kept when the fill allocates
  assign victim_settle      = fill_commit & commit_op.tentative;
  assign victim_settle_keep = ~fill_pairs;

  // --------------------------------------------------------------------------
  // Split engine
  // --------------------------------------------------------------------------

  logic split_done;

  assign split_done = kind_is(stage_valid[4], stage[4].kind, KIND_SPLIT);

  always_ff @(posedge clk) begin
    if (!rst_copy_n) begin
      split_claimed <= 1'b0;
      split_pending <= 1'b0;
    end else begin
      if (s1_valid && s2_claim)
        split_claimed <= 1'b1;
      else if (((fill_commit || write_commit) && commit_op.claim && !fill_split && !write_split) || split_done)
        split_claimed <= 1'b0;

      if (fill_split || write_split)
        split_pending <= 1'b1;
      else if (issue_split)
        split_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid && s2_claim) begin
      split_tag       <= s1_tag;
      split_set       <= s1.addr[6:1];
      split_sub       <= s1_sub;
      split_way       <= hit_index;
      split_state     <= (s1.kind == KIND_FILL) ? s1.state : STATE_M;
      split_partner   <= hit_other;
    end
  end

  // --------------------------------------------------------------------------
  // Victim entries returned
  // --------------------------------------------------------------------------

  logic [1:0] release_s2;
  logic [1:0] release_fill;
  logic [2:0] release_s3;
  logic [2:0] release_commit;

  // A WRITE that cannot split returns both entries at S2
  always_comb begin
    release_s2 = 2'd0;
    if (kind_is(s1_valid, s1.kind, KIND_WRITE) && !s2_claim)
      release_s2 = 2'd2;
  end

  // A fill that cannot split returns at @2 the entries that its victim frame
  // leaves unused. The count comes from registers, so the issue check takes
  // it in the same cycle and a fill can issue two cycles after the last.
  always_comb begin
    release_fill = 2'd0;
    if (kind_is(stage_valid[2], s2.kind, KIND_FILL) && !s2.claim)
      release_fill = 2'd2 - count_lines(s2.victim_valid);
  end

  assign release_commit = ((write_commit | fill_commit) & commit_op.claim & ~write_split & ~fill_split) ? 3'd2 : 3'd0;

  always_comb begin
    release_s3 = 3'd0;
    if (kind_is(s3_valid, s3.kind, KIND_SPLIT) || kind_is(s3_valid, s3.kind, KIND_STEP))
      release_s3 = 3'd2 - 3'(count_lines(s3.victim_valid));
  end

  // The S2 release depends on the tag compare, so it is passed on its own
  assign victim_release        = release_s3 + release_commit + 3'(release_fill);
  assign victim_release_now    = release_fill;
  assign victim_release_lookup = release_s2;

  // --------------------------------------------------------------------------
  // Decompressor, victims and responses
  // --------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  op_t  s4;
  op_t  s5;
  op_t  s6;
  /* verilator lint_on UNUSEDSIGNAL */
  logic s4_valid;
  logic s5_valid;
  logic s6_valid;
  logic s5_first;

  assign s4       = stage[4];
  assign s5       = stage[5];
  assign s6       = stage[6];
  assign s4_valid = stage_valid[4];
  assign s5_valid = stage_valid[5];
  assign s6_valid = stage_valid[6];
  assign s5_first = ~s5.victim_valid[0];

  // Decompressor controls for stage 5, formed from stages 3 and 4 and
  // registered inside the decompressor
  logic s3_first;

  assign s3_first = ~s3.victim_valid[0];

  always_comb begin
    expand_valid      = 1'b0;
    expand_half       = s3.addr[0];
    expand_compressed = s3.compressed;
    expand_code       = s3.code;
    if (responds(s3_valid, s3.kind)) begin
      expand_valid = s3.hit;
    end else if (evicts(s3_valid, s3.kind)) begin
      expand_valid      = |s3.victim_valid;
      expand_half       = s3_first;
      expand_compressed = s3.victim_line[s3_first].compressed;
      expand_code       = s3.victim_line[s3_first].code;
    end else if (evicts(s4_valid, s4.kind) && &s4.victim_valid) begin
      expand_valid      = 1'b1;
      expand_half       = 1'b1;
      expand_compressed = s4.victim_line[1].compressed;
      expand_code       = s4.victim_line[1].code;
    end
  end

  always_comb begin
    victim_push           = 1'b0;
    victim_push_addr      = {s5.victim_tag, s5.addr[6:1], s5_first};
    victim_push_dirty     = s5.victim_line[s5_first].state == STATE_M;
    victim_push_tentative = s5.tentative;
    victim_push_mark      = s5.mark;
    if (evicts(s5_valid, s5.kind) && |s5.victim_valid) begin
      victim_push = 1'b1;
    end else if (evicts(s6_valid, s6.kind) && &s6.victim_valid) begin
      victim_push           = 1'b1;
      victim_push_addr      = {s6.victim_tag, s6.addr[6:1], 1'b1};
      victim_push_dirty     = s6.victim_line[1].state == STATE_M;
      victim_push_tentative = s6.tentative;
      victim_push_mark      = s6.mark;
    end
  end

  assign response_push  = responds(s5_valid, s5.kind);
  assign response_hit   = s5.hit;
  assign response_state = s5.state;

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // One operation on each macro port per cycle
  assert property (@(posedge clk) disable iff (!rst_copy_n) !(read_ce != 8'h00 && write_cycle));
  assert property (@(posedge clk) disable iff (!rst_copy_n) !(tag_read && tag_write));
  assert property (@(posedge clk) disable iff (!rst_copy_n) !(init_busy && (tag_read || tag_write)));

  // The split engine is claimed by one operation at a time
  assert property (@(posedge clk) disable iff (!rst_copy_n) !(s1_valid && s2_claim && split_claimed));
  assert property (@(posedge clk) disable iff (!rst_copy_n) !(issue_split && !split_claimed));

  // One decompressor use and one victim push per cycle
  assert property (@(posedge clk) disable iff (!rst_copy_n)
    $onehot0({responds(s4_valid, s4.kind) && s4.hit, evicts(s4_valid, s4.kind) && |s4.victim_valid,
              evicts(s5_valid, s5.kind) && &s5.victim_valid}));
  assert property (@(posedge clk) disable iff (!rst_copy_n)
    !(evicts(s5_valid, s5.kind) && |s5.victim_valid && evicts(s6_valid, s6.kind) && &s6.victim_valid));

  // At most one line holds a given address
  assert property (@(posedge clk) disable iff (!rst_copy_n) !s1_valid || $onehot0(way_hit));
`endif

endmodule
