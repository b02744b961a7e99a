// ============================================================================
// fw_ingress_xbar.sv  -  Per-bank arbitration and E2 hold registers
// ============================================================================

module fw_ingress_xbar #(
  parameter  int NUM_BANKS  = 8,
  localparam int BANK_BITS  = $clog2(NUM_BANKS)
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  input  logic [3:0]                            head_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][63:0]                      head_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0][BANK_BITS-1:0]             head_bank,
  output logic [3:0]                            head_grant,

  input  logic                                  side_valid,
  input  logic [BANK_BITS-1:0]                  side_bank,
  input  logic [1:0]                            side_op,
  input  logic [12:0]                           side_queue,
  input  logic [63:0]                           side_data,
  output logic                                  side_grant,

  input  logic [NUM_BANKS-1:0]                  idle_request,

  output logic [3:0][63:0]                      hold_data,
  output logic [NUM_BANKS-1:0]                  grant_valid,
  output logic [NUM_BANKS-1:0][1:0]             grant_port,
  output logic [NUM_BANKS-1:0]                  grant_side,
  output logic [NUM_BANKS-1:0]                  grant_lookup,
  output logic [1:0]                            side_hold_op,
  output logic [12:0]                           side_hold_queue,
  output logic [63:0]                           side_hold_data
);

  // --------------------------------------------------------------------------
  // Side slot requests
  // --------------------------------------------------------------------------

  // A bank that asks for idle cycles gets no grant at all until its request
  // falls, neither a descriptor nor a register operation, because every
  // lookup can take a cache entry that the bank needs for a write-back.

  logic                 op_granted;
  logic [NUM_BANKS-1:0] side_request;

  always_comb begin
    side_request = '0;
    side_request[side_bank] = side_valid;
  end

  // --------------------------------------------------------------------------
  // Round-robin per bank
  // --------------------------------------------------------------------------

  // Requesters 0 to 3 are the port heads and 4 is the side slot. The mask
  // holds the requesters above the last winner, which go first.

  logic [NUM_BANKS-1:0][4:0] bank_grant;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : arbiter

    logic [4:0] request;
    logic [4:0] masked;
    logic [4:0] candidates;
    logic [4:0] winner;
    logic [4:0] priority_mask;

    always_comb begin
      for (int p = 0; p < 4; p++) begin
        request[p] = head_valid[p] & (head_bank[p] == BANK_BITS'(b)) & ~idle_request[b];
      end
      request[4] = side_request[b] & ~idle_request[b];
    end

    assign masked     = request & priority_mask;
    assign candidates = (|masked) ? masked : request;
    assign winner     = candidates & ~(candidates - 5'd1);

    always_ff @(posedge clk) begin
      if (rst) begin
        priority_mask <= 5'b11111;
      end else if (|request) begin
        priority_mask <= ~(winner | (winner - 5'd1));
      end
    end

    assign bank_grant[b] = winner;

  end

  // --------------------------------------------------------------------------
  // Grants back to the requesters
  // --------------------------------------------------------------------------

  always_comb begin
    head_grant = 4'b0000;
    for (int b = 0; b < NUM_BANKS; b++) begin
      head_grant = head_grant | bank_grant[b][3:0];
    end
  end

  assign op_granted = side_valid & bank_grant[side_bank][4];
  assign side_grant = op_granted;

  // --------------------------------------------------------------------------
  // E2 grant registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid  <= '0;
      grant_side   <= '0;
      side_hold_op <= fw_pkg::SIDE_IDLE;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        grant_valid[b] <= |bank_grant[b][3:0];
        grant_side[b]  <= bank_grant[b][4];
      end
      side_hold_op <= op_granted ? side_op : fw_pkg::SIDE_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      grant_port[b][0] <= bank_grant[b][1] | bank_grant[b][3];
      grant_port[b][1] <= bank_grant[b][2] | bank_grant[b][3];
    end
  end

  // --------------------------------------------------------------------------
  // E2 lookup registers
  // --------------------------------------------------------------------------

  // The banks sit far from these registers, so whether a bank looks up a
  // queue in E3 is decoded here before E2 and not from side_hold_op or
  // hold_data in the bank. A lookup is a granted descriptor
  // or a context access to one of the bank's queues.

  logic side_lookup;

  assign side_lookup = side_op == fw_pkg::SIDE_CTX_READ | side_op == fw_pkg::SIDE_CTX_WRITE;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_lookup <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        grant_lookup[b] <= |bank_grant[b][3:0]
                         | (bank_grant[b][4] & side_lookup & (side_queue[BANK_BITS-1:0] == BANK_BITS'(b)));
      end
    end
  end

  // --------------------------------------------------------------------------
  // E2 hold registers
  // --------------------------------------------------------------------------

  // A head is loaded whenever it is valid, so hold_data[p] is the granted
  // descriptor in the cycle after its grant. Banks read it only then. The
  // hash field is not held and reads zero. Context writes take the side
  // registers below, which keep all 64 bits.

  for (genvar p = 0; p < 4; p++) begin : hold

    logic                             gated_clk;
    logic [fw_pkg::DESC_HASH_LSB-1:0] fields;
    logic [fw_pkg::FLAGS_W-1:0]       flags;

    fw_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (head_valid[p] | rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      fields <= head_data[p][fw_pkg::DESC_HASH_LSB-1:0];
      flags  <= head_data[p][fw_pkg::DESC_FLAGS_LSB +: fw_pkg::FLAGS_W];
    end

    assign hold_data[p] = {flags, fw_pkg::HASH_W'(0), fields};

  end

  logic side_gated_clk;

  fw_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (side_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (side_gated_clk)
  );

  always_ff @(posedge side_gated_clk) begin
    side_hold_queue <= side_queue;
    side_hold_data  <= side_data;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Checks start once reset has been high at two edges in a row. A unit's
  // reset flop can start high alone for the first edge, while the units
  // around it still run from random start values. The flags need start
  // values, which flops do not hold, so the checks stay out of synthesis.
  bit reset_last    = 1'b0;
  bit reset_applied = 1'b0;

  always @(posedge clk) begin
    reset_last    <= rst === 1'b1;
    reset_applied <= reset_applied | (reset_last & rst === 1'b1);
  end

  logic [NUM_BANKS-1:0] side_slot_grant;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      side_slot_grant[b] = bank_grant[b][4];
    end
  end

  always_ff @(posedge clk) begin
    if (rst === 1'b0 && reset_applied) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        assert ($onehot0(bank_grant[b]));
      end
      assert (!op_granted || $onehot(side_slot_grant));
    end
  end
`endif

endmodule
