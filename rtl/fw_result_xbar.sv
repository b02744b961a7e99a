// ============================================================================
// fw_result_xbar.sv  -  E7 return of bank results to ports
// ============================================================================

module fw_result_xbar #(
  parameter int NUM_BANKS = 8
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic [NUM_BANKS-1:0]       result_valid,
  input  logic [NUM_BANKS-1:0][1:0]  result_port,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_BANKS-1:0][63:0] result_placement,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [3:0]                 port_result_valid,
  output logic [3:0][63:0]           port_result_data
);

  // --------------------------------------------------------------------------
  // AND-OR per port
  // --------------------------------------------------------------------------

  // A port has at most one result per cycle, because its heads are granted
  // one per cycle and every bank has the same depth.

  logic [3:0][NUM_BANKS-1:0] match;
  logic [3:0]                next_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][63:0]          next_data;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      next_data[p] = 64'd0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        match[p][b]  = result_valid[b] & (result_port[b] == 2'(p));
        next_data[p] = next_data[p] | ({64{match[p][b]}} & result_placement[b]);
      end
      next_valid[p] = |match[p];
    end
  end

  // --------------------------------------------------------------------------
  // E7 registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      port_result_valid <= 4'b0000;
    end else begin
      port_result_valid <= next_valid;
    end
  end

  // The gate stays open for one cycle after a result, so the data register
  // returns to zero when its port has nothing. Bits 38 to 36 and 63 to 54
  // of a placement are always zero and are driven as constants, because a
  // stride count never exceeds 257.
  localparam int STRIDE_COUNT_W = 9;
  localparam int PLC_LOW_W      = fw_pkg::PLC_STRIDES_LSB + STRIDE_COUNT_W;
  localparam int PLC_HIGH_W     = fw_pkg::PLC_QUEUE_LSB + fw_pkg::QUEUE_W - fw_pkg::PLC_DROP_BIT;

  for (genvar p = 0; p < 4; p++) begin : port

    logic                  gated_clk;
    logic [PLC_LOW_W-1:0]  low;
    logic [PLC_HIGH_W-1:0] high;

    fw_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (next_valid[p] | port_result_valid[p] | rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      low  <= next_data[p][PLC_LOW_W-1:0];
      high <= next_data[p][fw_pkg::PLC_DROP_BIT +: PLC_HIGH_W];
    end

    assign port_result_data[p] = {(64 - fw_pkg::PLC_DROP_BIT - PLC_HIGH_W)'(0), high,
                                  (fw_pkg::PLC_DROP_BIT - PLC_LOW_W)'(0), low};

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
      for (int p = 0; p < 4; p++) begin
        assert ($onehot0(match[p]));
      end
    end
  end
`endif

endmodule
