// ----------------------------------------------------------------------------
// l2c_replace.sv  --  Pseudo-LRU trees and masked way choice
// ----------------------------------------------------------------------------

module l2c_replace
  import l2c_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Set of the issue candidate, read a cycle ahead of its choice
  input  logic [SET_BITS-1:0] read_set,

  // Way choice for the operation in S2
  input  logic [WAYS-1:0]     choose_mask,
  output logic [WAY_BITS-1:0] choose_way,

  // Access in S2 (read or write hit, split target)
  input  logic                hit_update,
  input  logic [SET_BITS-1:0] hit_set,
  input  logic [WAY_BITS-1:0] hit_way,

  // Way written by a fill commit
  input  logic                fill_update,
  input  logic [SET_BITS-1:0] fill_set,
  input  logic [WAY_BITS-1:0] fill_way
);

  // Bit 0 is the root (ways 0-3 against 4-7), bits 1 and 2 split each half,
  // bits 3 to 6 split the way pairs 0-1, 2-3, 4-5 and 6-7. A bit of 0 points
  // at the lower side as least recently used.
  logic [6:0] tree [SETS];

  // --------------------------------------------------------------------------
  // Update
  // --------------------------------------------------------------------------

  // Every node on the path to the accessed way is pointed away from it
  function automatic logic [6:0] touch(input logic [6:0] old, input logic [WAY_BITS-1:0] way);
    logic [6:0] result;
    result                      = old;
    result[0]                   = ~way[2];
    result[1 + 32'(way[2])]     = ~way[1];
    result[3 + 32'(way[2:1])]   = ~way[0];
    return result;
  endfunction

  // The trees and the pending flags are cleared by a registered copy of
  // rst_n, so the reset input does not reach the 448 tree bits through their
  // update logic. No update can arrive in the cycle after rst_n rises, since
  // tag initialization runs.
  logic clear;

  always_ff @(posedge clk) begin
    clear <= ~rst_n;
  end

  // An update is written to its tree one cycle after it is reported, so the
  // tag compare does not reach the 64 trees. Until then every read of that
  // set applies the pending update. The set interlock keeps the two pending
  // updates on different sets.
  logic                hit_pending;
  logic [SET_BITS-1:0] hit_pending_set;
  logic [WAY_BITS-1:0] hit_pending_way;
  logic                fill_pending;
  logic [SET_BITS-1:0] fill_pending_set;
  logic [WAY_BITS-1:0] fill_pending_way;

  always_ff @(posedge clk) begin
    if (clear) begin
      hit_pending  <= 1'b0;
      fill_pending <= 1'b0;
    end else begin
      hit_pending  <= hit_update;
      fill_pending <= fill_update;
    end
  end

  always_ff @(posedge clk) begin
    hit_pending_set  <= hit_set;
    hit_pending_way  <= hit_way;
    fill_pending_set <= fill_set;
    fill_pending_way <= fill_way;
  end

  function automatic logic [6:0] with_pending(input logic [6:0] stored, input logic [SET_BITS-1:0] set);
    logic [6:0] result;
    result = stored;
    if (hit_pending && hit_pending_set == set)
      result = touch(stored, hit_pending_way);
    else if (fill_pending && fill_pending_set == set)
      result = touch(stored, fill_pending_way);
    return result;
  endfunction

  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic hit_here;
    logic fill_here;

    assign hit_here  = hit_pending & (hit_pending_set == SET_BITS'(s));
    assign fill_here = fill_pending & (fill_pending_set == SET_BITS'(s));

    always_ff @(posedge clk) begin
      if (clear) begin
        tree[s] <= '0;
      end else if (hit_here) begin
        tree[s] <= touch(tree[s], hit_pending_way);
      end else if (fill_here) begin
        tree[s] <= touch(tree[s], fill_pending_way);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Masked choice
  // --------------------------------------------------------------------------

  // The candidate's tree is read at issue, with the update written in that
  // cycle applied. The update reported in the issue cycle is compared with
  // the issuing set in that cycle and applied in S2 from registered flags.
  logic [6:0]          bits_read;
  logic [6:0]          bits;
  logic                hit_match;
  logic                fill_match;

  always_ff @(posedge clk) begin
    bits_read  <= with_pending(tree[read_set], read_set);
    hit_match  <= hit_update & (hit_set == read_set);
    fill_match <= fill_update & (fill_set == read_set);
  end

  always_comb begin
    bits = bits_read;
    if (hit_match)
      bits = touch(bits_read, hit_pending_way);
    else if (fill_match)
      bits = touch(bits_read, fill_pending_way);
  end

  logic       upper;
  logic [3:0] half_mask;
  logic       node_half;
  logic       upper_pair;
  logic [1:0] pair_mask;
  logic       node_pair;
  logic       upper_way;

  // At each node the side the bit points at is taken unless it holds no eligible way
  assign upper      = bits[0] ? (|choose_mask[7:4]) : ~(|choose_mask[3:0]);
  assign half_mask  = upper ? choose_mask[7:4] : choose_mask[3:0];
  assign node_half  = upper ? bits[2] : bits[1];
  assign upper_pair = node_half ? (|half_mask[3:2]) : ~(|half_mask[1:0]);
  assign pair_mask  = upper_pair ? half_mask[3:2] : half_mask[1:0];
  assign node_pair  = bits[3 + {upper, upper_pair}];
  assign upper_way  = node_pair ? pair_mask[1] : ~pair_mask[0];

  assign choose_way = {upper, upper_pair, upper_way};

`ifndef SYNTHESIS
  // The set interlock keeps the two update ports on different sets
  assert property (@(posedge clk) disable iff (clear)
    !(hit_update && fill_update && hit_set == fill_set));
`endif

endmodule
