// ============================================================================
// fanworm.sv  -  Fanworm-SRQ top level
// ============================================================================

module fanworm #(
  parameter  int NUM_BANKS = 4,
  localparam int BANK_BITS = $clog2(NUM_BANKS)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,

  input  logic         p0_desc_valid,
  output logic         p0_desc_ready,
  input  logic [63:0]  p0_desc_data,
  output logic         p0_plc_valid,
  output logic [63:0]  p0_plc_data,

  input  logic         p1_desc_valid,
  output logic         p1_desc_ready,
  input  logic [63:0]  p1_desc_data,
  output logic         p1_plc_valid,
  output logic [63:0]  p1_plc_data,

  input  logic         p2_desc_valid,
  output logic         p2_desc_ready,
  input  logic [63:0]  p2_desc_data,
  output logic         p2_plc_valid,
  output logic [63:0]  p2_plc_data,

  input  logic         p3_desc_valid,
  output logic         p3_desc_ready,
  input  logic [63:0]  p3_desc_data,
  output logic         p3_plc_valid,
  output logic [63:0]  p3_plc_data,

  input  logic         post_valid,
  output logic         post_ready,
  input  logic [63:0]  post_data,

  output logic         cqe_valid,
  input  logic         cqe_ready,
  output logic [575:0] cqe_data,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // The chains are stitched in the layout.
  assign scan_out = 16'd0;

  // ==========================================================================
  // Reset tree
  // ==========================================================================

  // Each domain has its synchronizer, one shared stage, then one leaf
  // register per unit. The port ready flops take the shared stage, so they
  // drop a cycle before the logic behind them enters reset.

  logic core_rst_sync;
  logic core_rst_early;
  logic mgmt_rst_sync;
  logic mgmt_rst_stage;

  fw_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (core_rst_sync)
  );

  fw_reset_sync u_mgmt_reset (
    .clk   (mgmt_clk),
    .rst_n (mgmt_rst_n),
    .rst   (mgmt_rst_sync)
  );

  always_ff @(posedge clk) begin
    core_rst_early <= core_rst_sync;
  end

  always_ff @(posedge mgmt_clk) begin
    mgmt_rst_stage <= mgmt_rst_sync;
  end

  // unit leaves
  logic ingress_rst;
  logic result_rst;
  logic collect_rst;
  logic merger_rst;
  logic post_rst;
  logic core_regs_rst;
  logic regs_rst;

  always_ff @(posedge clk) begin
    ingress_rst   <= core_rst_early;
    result_rst    <= core_rst_early;
    collect_rst   <= core_rst_early;
    merger_rst    <= core_rst_early;
    post_rst      <= core_rst_early;
    core_regs_rst <= core_rst_early;
  end

  always_ff @(posedge mgmt_clk) begin
    regs_rst <= mgmt_rst_stage;
  end

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  // ports
  logic [3:0]                 desc_valid;
  logic [3:0]                 desc_ready;
  logic [3:0][63:0]           desc_data;
  logic [3:0]                 plc_valid;
  logic [3:0][63:0]           plc_data;
  logic [3:0]                 port_accept_allow;
  logic [3:0]                 head_valid;
  logic [3:0][63:0]           head_data;
  logic [3:0][BANK_BITS-1:0]  head_bank;
  logic [3:0]                 head_grant;
  logic [3:0]                 port_result_valid;
  logic [3:0][63:0]           port_result_data;
  logic [3:0]                 accept_pulse;
  logic [3:0][31:0]           accept_count;
  logic [3:0][31:0]           drop_count;

  // side path
  logic                       side_valid;
  logic [BANK_BITS-1:0]       side_bank;
  logic [1:0]                 side_op;
  logic [12:0]                side_queue;
  logic [63:0]                side_data;
  logic                       side_grant;

  // E2 registers
  logic [3:0][63:0]           hold_data;
  logic [NUM_BANKS-1:0]       grant_valid;
  logic [NUM_BANKS-1:0][1:0]  grant_port;
  logic [NUM_BANKS-1:0]       grant_side;
  logic [1:0]                 side_hold_op;
  logic [12:0]                side_hold_queue;
  logic [63:0]                side_hold_data;

  // E2 lookup decode per bank
  logic [NUM_BANKS-1:0]                grant_lookup;

  // posts
  logic [NUM_BANKS-1:0]       bank_post_valid;
  logic [12:0]                bank_post_queue;
  logic [15:0]                bank_post_producer;
  logic [NUM_BANKS-1:0]       bank_post_ready;
  logic [NUM_BANKS-1:0][1:0]  bank_post_backlog;

  // bank outputs
  logic [NUM_BANKS-1:0]       idle_request;
  logic [NUM_BANKS-1:0]       result_valid;
  logic [NUM_BANKS-1:0][1:0]  result_port;
  logic [NUM_BANKS-1:0][63:0] result_placement;
  logic [NUM_BANKS-1:0]       cpl_valid;
  fw_pkg::cpl_entry_t [NUM_BANKS-1:0] cpl_entry;
  logic [NUM_BANKS-1:0]       side_done;
  logic [NUM_BANKS-1:0][63:0] side_rdata;
  logic [NUM_BANKS-1:0]       clear_done;
  logic                       clear_done_all;

  // completion path
  logic [3:0]                 collect_accept_allow;
  logic [3:0]                 lane_valid;
  fw_pkg::cpl_entry_t [3:0]   lane_entry;
  logic [3:0]                 lane_ready;
  logic [31:0]                moderation_period;
  logic [31:0]                now;
  logic [31:0]                cqe_count;

  // register crossing
  logic                       xreq;
  logic                       xwrite;
  logic [9:0]                 xaddr;
  logic [31:0]                xwdata;
  logic                       xack;
  logic                       xbusy;
  logic [31:0]                xrdata;
  logic                       xerror;
  logic                       core_ready;

  // pin groups
  assign desc_valid = {p3_desc_valid, p2_desc_valid, p1_desc_valid, p0_desc_valid};
  assign desc_data  = {p3_desc_data, p2_desc_data, p1_desc_data, p0_desc_data};

  assign p0_desc_ready = desc_ready[0];
  assign p1_desc_ready = desc_ready[1];
  assign p2_desc_ready = desc_ready[2];
  assign p3_desc_ready = desc_ready[3];

  assign p0_plc_valid = plc_valid[0];
  assign p1_plc_valid = plc_valid[1];
  assign p2_plc_valid = plc_valid[2];
  assign p3_plc_valid = plc_valid[3];

  assign p0_plc_data = plc_data[0];
  assign p1_plc_data = plc_data[1];
  assign p2_plc_data = plc_data[2];
  assign p3_plc_data = plc_data[3];

  // Ports and posts stay closed until every bank has cleared its contexts.
  assign clear_done_all    = &clear_done;
  assign port_accept_allow = collect_accept_allow & {4{clear_done_all}};

  // ==========================================================================
  // Ports
  // ==========================================================================

  for (genvar p = 0; p < 4; p++) begin : port

    logic rst;

    always_ff @(posedge clk) begin
      rst <= core_rst_early;
    end

    fw_port #(
      .NUM_BANKS (NUM_BANKS)
    ) u_port (
      .clk          (clk),
      .rst          (rst),
      .rst_early    (core_rst_early),
      .scan_en      (scan_en),
      .desc_valid   (desc_valid[p]),
      .desc_ready   (desc_ready[p]),
      .desc_data    (desc_data[p]),
      .plc_valid    (plc_valid[p]),
      .plc_data     (plc_data[p]),
      .accept_allow (port_accept_allow[p]),
      .head_valid   (head_valid[p]),
      .head_data    (head_data[p]),
      .head_bank    (head_bank[p]),
      .head_grant   (head_grant[p]),
      .result_valid (port_result_valid[p]),
      .result_data  (port_result_data[p]),
      .accept_pulse (accept_pulse[p]),
      .accept_count (accept_count[p]),
      .drop_count   (drop_count[p])
    );

  end

  // ==========================================================================
  // Crossbars
  // ==========================================================================

  fw_ingress_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ingress (
    .clk             (clk),
    .rst             (ingress_rst),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_bank       (head_bank),
    .head_grant      (head_grant),
    .side_valid      (side_valid),
    .side_bank       (side_bank),
    .side_op         (side_op),
    .side_queue      (side_queue),
    .side_data       (side_data),
    .side_grant      (side_grant),
    .idle_request    (idle_request),
    .hold_data       (hold_data),
    .grant_valid     (grant_valid),
    .grant_port      (grant_port),
    .grant_side      (grant_side),
    .grant_lookup    (grant_lookup),
    .side_hold_op    (side_hold_op),
    .side_hold_queue (side_hold_queue),
    .side_hold_data  (side_hold_data)
  );

  fw_result_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_result (
    .clk               (clk),
    .rst               (result_rst),
    .scan_en           (scan_en),
    .result_valid      (result_valid),
    .result_port       (result_port),
    .result_placement  (result_placement),
    .port_result_valid (port_result_valid),
    .port_result_data  (port_result_data)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar b = 0; b < NUM_BANKS; b++) begin : bank

    logic rst;

    always_ff @(posedge clk) begin
      rst <= core_rst_early;
    end

    fw_bank #(
      .NUM_BANKS  (NUM_BANKS),
      .BANK_INDEX (b)
    ) u_bank (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .grant_valid      (grant_valid[b]),
      .grant_port       (grant_port[b]),
      .grant_side       (grant_side[b]),
      .grant_lookup     (grant_lookup[b]),
      .hold_data        (hold_data),
      .side_hold_op     (side_hold_op),
      .side_hold_queue  (side_hold_queue),
      .side_hold_data   (side_hold_data),
      .post_valid       (bank_post_valid[b]),
      .post_queue       (bank_post_queue),
      .post_producer    (bank_post_producer),
      .post_ready       (bank_post_ready[b]),
      .post_backlog     (bank_post_backlog[b]),
      .idle_request     (idle_request[b]),
      .result_valid     (result_valid[b]),
      .result_port      (result_port[b]),
      .result_placement (result_placement[b]),
      .cpl_valid        (cpl_valid[b]),
      .cpl_entry        (cpl_entry[b]),
      .side_done        (side_done[b]),
      .side_rdata       (side_rdata[b]),
      .clear_done       (clear_done[b])
    );

  end

  // ==========================================================================
  // Completion path
  // ==========================================================================

  fw_cpl_collect #(
    .NUM_BANKS (NUM_BANKS)
  ) u_collect (
    .clk          (clk),
    .rst          (collect_rst),
    .scan_en      (scan_en),
    .accept_pulse (accept_pulse),
    .result_valid (result_valid),
    .result_port  (result_port),
    .cpl_valid    (cpl_valid),
    .cpl_entry    (cpl_entry),
    .accept_allow (collect_accept_allow),
    .lane_valid   (lane_valid),
    .lane_entry   (lane_entry),
    .lane_ready   (lane_ready)
  );

  fw_merger #(
    .LINES (24)
  ) u_merger (
    .clk               (clk),
    .rst               (merger_rst),
    .scan_en           (scan_en),
    .lane_valid        (lane_valid),
    .lane_entry        (lane_entry),
    .lane_ready        (lane_ready),
    .moderation_period (moderation_period),
    .now               (now),
    .cqe_valid         (cqe_valid),
    .cqe_data          (cqe_data),
    .cqe_ready         (cqe_ready),
    .cqe_count         (cqe_count)
  );

  // ==========================================================================
  // Buffer posts
  // ==========================================================================

  fw_post #(
    .NUM_BANKS (NUM_BANKS)
  ) u_post (
    .clk                (clk),
    .rst                (post_rst),
    .rst_early          (core_rst_early),
    .scan_en            (scan_en),
    .post_valid         (post_valid),
    .post_ready         (post_ready),
    .post_data          (post_data),
    .bank_post_valid    (bank_post_valid),
    .bank_post_queue    (bank_post_queue),
    .bank_post_producer (bank_post_producer),
    .bank_post_ready    (bank_post_ready),
    .bank_post_backlog  (bank_post_backlog),
    .accept_allow_all   (clear_done_all)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  fw_regs u_regs (
    .clk        (mgmt_clk),
    .rst        (regs_rst),
    .scan_en    (scan_en),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error),
    .xreq       (xreq),
    .xwrite     (xwrite),
    .xaddr      (xaddr),
    .xwdata     (xwdata),
    .xack       (xack),
    .xbusy      (xbusy),
    .xrdata     (xrdata),
    .xerror     (xerror),
    .core_ready (core_ready)
  );

  fw_core_regs #(
    .NUM_BANKS (NUM_BANKS)
  ) u_core_regs (
    .clk               (clk),
    .rst               (core_regs_rst),
    .scan_en           (scan_en),
    .xreq              (xreq),
    .xwrite            (xwrite),
    .xaddr             (xaddr),
    .xwdata            (xwdata),
    .xack              (xack),
    .xbusy             (xbusy),
    .xrdata            (xrdata),
    .xerror            (xerror),
    .core_ready        (core_ready),
    .clear_done        (clear_done_all),
    .side_valid        (side_valid),
    .side_bank         (side_bank),
    .side_op           (side_op),
    .side_queue        (side_queue),
    .side_data         (side_data),
    .side_grant        (side_grant),
    .side_done         (side_done),
    .side_rdata        (side_rdata),
    .moderation_period (moderation_period),
    .now               (now),
    .accept_count      (accept_count),
    .drop_count        (drop_count),
    .cqe_count         (cqe_count)
  );

endmodule
