// ============================================================================
// fw_post.sv  -  Buffer post skid and steering to banks
// ============================================================================

module fw_post #(
  parameter  int NUM_BANKS = 8,
  localparam int BANK_BITS = $clog2(NUM_BANKS)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_early,
  input  logic                 scan_en,

  input  logic                 post_valid,
  output logic                 post_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]          post_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [NUM_BANKS-1:0] bank_post_valid,
  output logic [12:0]          bank_post_queue,
  output logic [15:0]          bank_post_producer,
  input  logic [NUM_BANKS-1:0] bank_post_ready,
  input  logic [NUM_BANKS-1:0][1:0] bank_post_backlog,

  input  logic                 accept_allow_all
);

  localparam int POST_W = fw_pkg::POST_PRODUCER_LSB + fw_pkg::WQE_W;

  // --------------------------------------------------------------------------
  // Pin skid
  // --------------------------------------------------------------------------

  // Same two-entry arrangement as the descriptor skid: the pins load the
  // entries with no logic in front, and an entry loaded without post_valid
  // is skipped one cycle later. Bits 63 to 29 of a post are ignored and not
  // stored.

  logic [1:0][POST_W-1:0] entry_data;
  logic [1:0]             entry_valid;
  logic [1:0]             entry_filled;
  logic [1:0]             entry_load;
  logic [1:0]             entry_leave;
  logic                   write_pointer;
  logic                   read_pointer;
  logic                   head_valid;
  logic [POST_W-1:0]      head_data;
  logic                   skip;
  logic                   pop;
  logic                   leave;
  logic [1:0]             fill_bound;

  always_comb begin
    entry_load = 2'b00;
    entry_load[write_pointer] = post_ready;
  end

  always_comb begin
    entry_leave = 2'b00;
    entry_leave[read_pointer] = leave;
  end

  for (genvar k = 0; k < 2; k++) begin : entry

    logic              gated_clk;
    logic              valid;
    logic [POST_W-1:0] data;

    fw_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_load[k] | rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      valid <= post_valid;
      data  <= post_data[POST_W-1:0];
    end

    assign entry_valid[k] = valid;
    assign entry_data[k]  = data;

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_filled[k] <= 1'b0;
      end else if (entry_load[k]) begin
        entry_filled[k] <= 1'b1;
      end else if (entry_leave[k]) begin
        entry_filled[k] <= 1'b0;
      end
    end

  end

  assign head_valid = entry_filled[read_pointer] & entry_valid[read_pointer];
  assign head_data  = entry_data[read_pointer];
  assign skip       = entry_filled[read_pointer] & ~entry_valid[read_pointer];
  assign leave      = skip | pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ post_ready;
      read_pointer  <= read_pointer ^ leave;
    end
  end

  // registered ready
  assign fill_bound = {1'b0, entry_filled[0]} + {1'b0, entry_filled[1]} + {1'b0, post_ready} - {1'b0, skip};

  // Table stop. A post taken at the pins reaches its bank two edges later
  // with no cycle to spare, so the pins close before any bank could refuse
  // one. The post let in now follows at most two others still on the way,
  // which may go to any bank, and with the posts that a bank holds they must
  // all find a slot among its four.
  logic                 table_stop;
  logic [NUM_BANKS-1:0] bank_stop;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : stop
    assign bank_stop[b] = bank_post_backlog[b][1] | (bank_post_backlog[b][0] & bank_post_valid[b]);
  end

  assign table_stop = |bank_stop;

  always_ff @(posedge clk) begin
    if (rst_early) begin
      post_ready <= 1'b0;
    end else begin
      post_ready <= accept_allow_all & ~table_stop
                  & ((fill_bound <= 2'd1) | (pop & (fill_bound == 2'd2)));
    end
  end

  // --------------------------------------------------------------------------
  // Bank post register
  // --------------------------------------------------------------------------

  logic                 transfer;
  logic [NUM_BANKS-1:0] head_bank_select;
  logic                 register_gated_clk;

  assign transfer = |(bank_post_valid & bank_post_ready);
  assign pop      = head_valid & (~(|bank_post_valid) | transfer);

  always_comb begin
    head_bank_select = '0;
    head_bank_select[head_data[BANK_BITS-1:0]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_post_valid <= '0;
    end else if (pop) begin
      bank_post_valid <= head_bank_select;
    end else if (transfer) begin
      bank_post_valid <= '0;
    end
  end

  fw_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (pop | rst),
    .test_enable (scan_en),
    .gated_clk   (register_gated_clk)
  );

  always_ff @(posedge register_gated_clk) begin
    bank_post_queue    <= head_data[fw_pkg::POST_QUEUE_LSB +: fw_pkg::QUEUE_W];
    bank_post_producer <= head_data[fw_pkg::POST_PRODUCER_LSB +: fw_pkg::WQE_W];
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

  always_ff @(posedge clk) begin
    if (rst === 1'b0 && reset_applied) begin
      assert ($onehot0(bank_post_valid));
      assert ((entry_load & entry_filled) == 2'b00);
    end
  end
`endif

endmodule
