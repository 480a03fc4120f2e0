// ----------------------------------------------------------------------------
// l2c_bank.sv  --  Compressed L2 cache bank, top level
// ----------------------------------------------------------------------------

module l2c_bank
  import l2c_pkg::*;
#(
  parameter int COMP_LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Core side
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [1:0]           req_op,
  input  logic [ADDR_BITS-1:0] req_addr,
  input  logic [LINE_BITS-1:0] req_wdata,
  input  logic [63:0]          req_be,
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic                 rsp_hit,
  output logic [1:0]           rsp_state,
  output logic [LINE_BITS-1:0] rsp_data,

  // Interconnect side
  input  logic                 fill_valid,
  output logic                 fill_ready,
  input  logic [ADDR_BITS-1:0] fill_addr,
  input  logic [1:0]           fill_state,
  input  logic [LINE_BITS-1:0] fill_data,
  output logic                 victim_valid,
  input  logic                 victim_ready,
  output logic [ADDR_BITS-1:0] victim_addr,
  output logic                 victim_dirty,
  output logic [LINE_BITS-1:0] victim_data,

  // APB3
  input  logic                 pclk,
  input  logic                 presetn,
  input  logic                 psel,
  input  logic                 penable,
  input  logic                 pwrite,
  input  logic [11:0]          paddr,
  input  logic [31:0]          pwdata,
  output logic [31:0]          prdata,
  output logic                 pready,
  output logic                 pslverr,

  // Scan
  input  logic                 scan_en,
  // The chains are stitched by the flow after synthesis, so the RTL leaves the scan inputs open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]          scan_out
);

  assign scan_out = '0;

  localparam int REQUEST_BITS = 2 + ADDR_BITS + 64 + LINE_BITS;
  localparam int FILL_BITS    = ADDR_BITS + 2 + LINE_BITS;

  // --------------------------------------------------------------------------
  // Walkers and registers
  // --------------------------------------------------------------------------

  logic                init_busy;
  logic [SET_BITS-1:0] init_set;
  logic                flush_start;
  logic [WAYS-1:0]     flush_ways;
  logic                flush_busy;
  logic                step_valid;
  logic [SET_BITS-1:0] step_set;
  logic [WAY_BITS-1:0] step_way;
  logic                step_urgent;
  logic                step_issue;
  logic [WAYS-1:0]     way_disable;
  logic                hit_valid;
  logic [WAY_BITS-1:0] hit_way;

  l2c_walker u_walker (
    .clk         (clk),
    .rst_n       (rst_n),
    .init_busy   (init_busy),
    .init_set    (init_set),
    .flush_start (flush_start),
    .flush_ways  (flush_ways),
    .step_valid  (step_valid),
    .step_set    (step_set),
    .step_way    (step_way),
    .step_urgent (step_urgent),
    .step_issue  (step_issue),
    .flush_busy  (flush_busy)
  );

  logic        apb_req;
  logic [11:0] apb_addr;
  logic        apb_write;
  logic [31:0] apb_wdata;
  logic        apb_ack;
  logic [31:0] apb_rdata;
  logic        apb_err;

  l2c_apb_if u_apb_if (
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .apb_req   (apb_req),
    .apb_addr  (apb_addr),
    .apb_write (apb_write),
    .apb_wdata (apb_wdata),
    .apb_ack   (apb_ack),
    .apb_rdata (apb_rdata),
    .apb_err   (apb_err)
  );

  l2c_regs #(
    .COMP_LANES (COMP_LANES)
  ) u_regs (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_req     (apb_req),
    .apb_addr    (apb_addr),
    .apb_write   (apb_write),
    .apb_wdata   (apb_wdata),
    .apb_ack     (apb_ack),
    .apb_rdata   (apb_rdata),
    .apb_err     (apb_err),
    .hit_valid   (hit_valid),
    .hit_way     (hit_way),
    .init_busy   (init_busy),
    .flush_busy  (flush_busy),
    .way_disable (way_disable),
    .flush_start (flush_start),
    .flush_ways  (flush_ways)
  );

  // --------------------------------------------------------------------------
  // Input queues
  // --------------------------------------------------------------------------

  logic                    credit;
  logic                    request_accept;
  logic                    request_valid;
  logic [REQUEST_BITS-1:0] request_entry;
  logic [1:0]              request_op;
  logic [ADDR_BITS-1:0]    request_addr;
  logic [63:0]             request_be;
  logic [LINE_BITS-1:0]    request_wdata;
  logic                    request_pop;

  assign request_accept = req_valid & req_ready;

  l2c_input_queue #(
    .WIDTH      (REQUEST_BITS),
    .ARRAY_BITS (64 + LINE_BITS)
  ) u_request_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .allow       (credit & ~init_busy),
    .in_valid    (req_valid),
    .in_ready    (req_ready),
    .in_data     ({req_op, req_addr, req_be, req_wdata}),
    .out_valid   (request_valid),
    .out_data    (request_entry),
    .out_pop     (request_pop),
    /* verilator lint_off PINCONNECTEMPTY */
    // Occupancy is not needed: issue looks only at the head
    .count       ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign {request_op, request_addr, request_be, request_wdata} = request_entry;

  logic                 fill_accept;
  logic                 fill_head_valid;
  logic [FILL_BITS-1:0] fill_entry;
  logic [ADDR_BITS-1:0] fill_head_addr;
  logic [1:0]           fill_head_state;
  logic [LINE_BITS-1:0] fill_head_data;
  logic                 fill_pop;

  assign fill_accept = fill_valid & fill_ready;

  l2c_input_queue #(
    .WIDTH      (FILL_BITS),
    .ARRAY_BITS (LINE_BITS)
  ) u_fill_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .allow       (~init_busy),
    .in_valid    (fill_valid),
    .in_ready    (fill_ready),
    .in_data     ({fill_addr, fill_state, fill_data}),
    .out_valid   (fill_head_valid),
    .out_data    (fill_entry),
    .out_pop     (fill_pop),
    /* verilator lint_off PINCONNECTEMPTY */
    .count       ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign {fill_head_addr, fill_head_state, fill_head_data} = fill_entry;

  // --------------------------------------------------------------------------
  // Arrays
  // --------------------------------------------------------------------------

  logic [1:0]           tag_ce;
  logic [1:0]           tag_we;
  logic [SET_BITS-1:0]  tag_addr;
  logic [LINE_BITS-1:0] tag_wdata;
  logic [LINE_BITS-1:0] tag_rdata;

  l2c_tag_array u_tag_array (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  logic [7:0]           data_ce;
  logic                 data_we;
  logic [7:0]           data_addr;
  logic [LINE_BITS-1:0] data_wdata;
  logic [LINE_BITS-1:0] data_frame;

  l2c_data_array u_data_array (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (data_ce),
    .we          (data_we),
    .addr        (data_addr),
    .wdata       (data_wdata),
    .frame       (data_frame)
  );

  logic [SET_BITS-1:0] choose_read_set;
  logic [WAYS-1:0]     choose_mask;
  logic [WAY_BITS-1:0] choose_way;
  logic                access_update;
  logic [SET_BITS-1:0] access_set;
  logic [WAY_BITS-1:0] access_way;
  logic                fill_update;
  logic [SET_BITS-1:0] fill_update_set;
  logic [WAY_BITS-1:0] fill_update_way;

  l2c_replace u_replace (
    .clk         (clk),
    .rst_n       (rst_n),
    .read_set    (choose_read_set),
    .choose_mask (choose_mask),
    .choose_way  (choose_way),
    .hit_update  (access_update),
    .hit_set     (access_set),
    .hit_way     (access_way),
    .fill_update (fill_update),
    .fill_set    (fill_update_set),
    .fill_way    (fill_update_way)
  );

  // --------------------------------------------------------------------------
  // Compressor and decompressor
  // --------------------------------------------------------------------------

  logic                 compress_valid;
  logic                 compress_enable;
  logic                 compress_first;
  logic [LINE_BITS-1:0] compress_line;
  logic                 compress_fits;
  logic [3:0]           compress_fits_copy;
  logic [2:0]           compress_code;
  logic [HALF_BITS-1:0] compress_image;

  l2c_compressor #(
    .LANES (COMP_LANES)
  ) u_compressor (
    .clk                 (clk),
    .test_enable         (scan_en),
    .in_valid            (compress_valid),
    .in_enable           (compress_enable),
    .in_first            (compress_first),
    .in_line             (compress_line),
    /* verilator lint_off PINCONNECTEMPTY */
    // The reservation table fixes the cycle of every result, so the pulse is not needed
    .out_valid           (),
    /* verilator lint_on PINCONNECTEMPTY */
    .out_compressed      (compress_fits),
    .out_compressed_copy (compress_fits_copy),
    .out_code            (compress_code),
    .out_image           (compress_image)
  );

  logic                 expand_valid;
  logic                 expand_half;
  logic                 expand_compressed;
  logic [2:0]           expand_code;
  logic [LINE_BITS-1:0] expand_line;

  l2c_decompressor u_decompressor (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .next_valid      (expand_valid),
    .next_half       (expand_half),
    .next_compressed (expand_compressed),
    .next_code       (expand_code),
    .in_frame        (data_frame),
    .out_line        (expand_line)
  );

  // --------------------------------------------------------------------------
  // Victim and response queues
  // --------------------------------------------------------------------------

  logic                 request_queued;
  logic                 fill_queued;
  logic                 victim_free_pair;
  logic                 victim_reserve;
  logic [2:0]           victim_release;
  logic [1:0]           victim_release_lookup;
  logic [1:0]           victim_release_now;
  logic                 victim_push;
  logic [ADDR_BITS-1:0] victim_push_addr;
  logic                 victim_push_dirty;
  logic                 victim_push_tentative;
  logic [1:0]           victim_push_mark;
  logic                 victim_settle;
  logic                 victim_settle_keep;
  logic                 lookup_valid;
  logic [ADDR_BITS-1:0] lookup_addr;

  l2c_victim_queue u_victim_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .compare_request (request_addr),
    .compare_fill    (fill_head_addr),
    .match_request   (request_queued),
    .match_fill      (fill_queued),
    .lookup_valid    (lookup_valid),
    .lookup_addr     (lookup_addr),
    .reserve         (victim_reserve),
    .release_count   (victim_release),
    .release_lookup  (victim_release_lookup),
    .release_now     (victim_release_now),
    .free_pair       (victim_free_pair),
    .push            (victim_push),
    .push_addr       (victim_push_addr),
    .push_dirty      (victim_push_dirty),
    .push_data       (expand_line),
    .push_tentative  (victim_push_tentative),
    .push_mark       (victim_push_mark),
    .settle          (victim_settle),
    .settle_keep     (victim_settle_keep),
    .victim_valid    (victim_valid),
    .victim_ready    (victim_ready),
    .victim_addr     (victim_addr),
    .victim_dirty    (victim_dirty),
    .victim_data     (victim_data)
  );

  logic       response_push;
  logic       response_hit;
  logic [1:0] response_state;

  l2c_rsp_queue u_rsp_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .accept      (request_accept),
    .credit      (credit),
    .push        (response_push),
    .push_hit    (response_hit),
    .push_state  (response_state),
    .push_data   (expand_line),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_hit     (rsp_hit),
    .rsp_state   (rsp_state),
    .rsp_data    (rsp_data)
  );

  // --------------------------------------------------------------------------
  // Pipeline
  // --------------------------------------------------------------------------

  l2c_pipeline #(
    .COMP_LANES (COMP_LANES)
  ) u_pipeline (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_enable           (scan_en),
    .request_valid         (request_valid),
    .request_op            (request_op),
    .request_addr          (request_addr),
    .request_wdata         (request_wdata),
    .request_be            (request_be),
    .request_accept        (request_accept),
    .request_pop           (request_pop),
    .fill_valid            (fill_head_valid),
    .fill_addr             (fill_head_addr),
    .fill_state            (fill_head_state),
    .fill_data             (fill_head_data),
    .fill_accept           (fill_accept),
    .fill_pop              (fill_pop),
    .init_busy             (init_busy),
    .init_set              (init_set),
    .step_valid            (step_valid),
    .step_urgent           (step_urgent),
    .step_set              (step_set),
    .step_way              (step_way),
    .step_issue            (step_issue),
    .way_disable           (way_disable),
    .hit_valid             (hit_valid),
    .hit_way               (hit_way),
    .choose_read_set       (choose_read_set),
    .choose_mask           (choose_mask),
    .choose_way            (choose_way),
    .access_update         (access_update),
    .access_set            (access_set),
    .access_way            (access_way),
    .fill_update           (fill_update),
    .fill_update_set       (fill_update_set),
    .fill_update_way       (fill_update_way),
    .tag_ce                (tag_ce),
    .tag_we                (tag_we),
    .tag_addr              (tag_addr),
    .tag_wdata             (tag_wdata),
    .tag_rdata             (tag_rdata),
    .data_ce               (data_ce),
    .data_we               (data_we),
    .data_addr             (data_addr),
    .data_wdata            (data_wdata),
    .data_frame            (data_frame),
    .compress_valid        (compress_valid),
    .compress_enable       (compress_enable),
    .compress_first        (compress_first),
    .compress_line         (compress_line),
    .compress_fits         (compress_fits),
    .compress_fits_copy    (compress_fits_copy),
    .compress_code         (compress_code),
    .compress_image        (compress_image),
    .expand_valid          (expand_valid),
    .expand_half           (expand_half),
    .expand_compressed     (expand_compressed),
    .expand_code           (expand_code),
    .expand_line           (expand_line),
    .request_queued        (request_queued),
    .fill_queued           (fill_queued),
    .victim_free_pair      (victim_free_pair),
    .victim_reserve        (victim_reserve),
    .victim_release        (victim_release),
    .victim_release_lookup (victim_release_lookup),
    .victim_release_now    (victim_release_now),
    .victim_push           (victim_push),
    .victim_push_addr      (victim_push_addr),
    .victim_push_dirty     (victim_push_dirty),
    .victim_push_tentative (victim_push_tentative),
    .victim_push_mark      (victim_push_mark),
    .victim_settle         (victim_settle),
    .victim_settle_keep    (victim_settle_keep),
    .lookup_valid          (lookup_valid),
    .lookup_addr           (lookup_addr),
    .response_push         (response_push),
    .response_hit          (response_hit),
    .response_state        (response_state)
  );

endmodule
