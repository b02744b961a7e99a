// ============================================================================
// fw_port.sv  -  Port descriptor skid, placement output, counters
// ============================================================================

module fw_port #(
  parameter  int NUM_BANKS = 8,
  localparam int BANK_BITS = $clog2(NUM_BANKS)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_early,
  input  logic                 scan_en,

  input  logic                 desc_valid,
  output logic                 desc_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]          desc_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                 plc_valid,
  output logic [63:0]          plc_data,

  input  logic                 accept_allow,

  output logic                 head_valid,
  output logic [63:0]          head_data,
  output logic [BANK_BITS-1:0] head_bank,
  input  logic                 head_grant,

  input  logic                 result_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]          result_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                 accept_pulse,
  output logic [31:0]          accept_count,
  output logic [31:0]          drop_count
);

  // --------------------------------------------------------------------------
  // E1 skid
  // --------------------------------------------------------------------------

  // The pins load the entries straight, with no logic in front of the flops,
  // because the west inputs leave only a flop's worth of the period. An entry
  // is loaded in every cycle that desc_ready is high, and one loaded without
  // desc_valid is skipped by the read pointer one cycle later. The pointers
  // are flops, so the head and its bank reach the arbiters early.
  //
  // The hash field is neither used nor reported (Fanworm-SRQ Interface,
  // Section 4.1), so it is not stored, and head_data carries zeros there.

  logic [1:0][63:0] entry_data;
  logic [1:0]       entry_valid;
  logic [1:0]       entry_filled;
  logic [1:0]       entry_load;
  logic [1:0]       entry_leave;
  logic             write_pointer;
  logic             read_pointer;
  logic             loaded;
  logic             skip;
  logic             leave;
  logic [1:0]       fill_bound;
  logic             ready_next;

  always_comb begin
    entry_load = 2'b00;
    entry_load[write_pointer] = desc_ready;
  end

  always_comb begin
    entry_leave = 2'b00;
    entry_leave[read_pointer] = leave;
  end

  for (genvar k = 0; k < 2; k++) begin : entry

    logic                             gated_clk;
    logic                             valid;
    logic [fw_pkg::DESC_HASH_LSB-1:0] fields;
    logic [fw_pkg::FLAGS_W-1:0]       flags;

    fw_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_load[k] | rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      valid  <= desc_valid;
      fields <= desc_data[fw_pkg::DESC_HASH_LSB-1:0];
      flags  <= desc_data[fw_pkg::DESC_FLAGS_LSB +: fw_pkg::FLAGS_W];
    end

    assign entry_valid[k] = valid;
    assign entry_data[k]  = {flags, fw_pkg::HASH_W'(0), fields};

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

  // head
  assign head_valid = entry_filled[read_pointer] & entry_valid[read_pointer];
  assign head_data  = entry_data[read_pointer];
  assign head_bank  = head_data[BANK_BITS-1:0];
  assign skip       = entry_filled[read_pointer] & ~entry_valid[read_pointer];
  assign leave      = skip | head_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      loaded        <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ desc_ready;
      read_pointer  <= read_pointer ^ leave;
      loaded        <= desc_ready;
    end
  end

  assign accept_pulse = loaded & entry_valid[~write_pointer];

  // registered ready
  // The bound counts the load of this cycle as a descriptor, because its
  // desc_valid is only seen after the edge. head_grant comes late from the
  // arbiters and enters last.
  assign fill_bound = {1'b0, entry_filled[0]} + {1'b0, entry_filled[1]} + {1'b0, desc_ready} - {1'b0, skip};
  assign ready_next = accept_allow & ((fill_bound <= 2'd1) | (head_grant & (fill_bound == 2'd2)));

  always_ff @(posedge clk) begin
    if (rst_early) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= ready_next;
    end
  end

  // --------------------------------------------------------------------------
  // E8 placement output
  // --------------------------------------------------------------------------

  // The data register also loads the zeros that follow a placement, so
  // plc_data reads zero whenever plc_valid is low.
  //
  // A stride count never exceeds 257 (256 strides of 64 bytes and a
  // headroom stride), so the top three bits of the strides field are always
  // zero, as are bits 63 to 54. These bits are driven as constants.

  localparam int STRIDE_COUNT_W = 9;
  localparam int PLC_LOW_W      = fw_pkg::PLC_STRIDES_LSB + STRIDE_COUNT_W;
  localparam int PLC_HIGH_W     = fw_pkg::PLC_QUEUE_LSB + fw_pkg::QUEUE_W - fw_pkg::PLC_DROP_BIT;

  logic                  plc_gated_clk;
  logic [PLC_LOW_W-1:0]  plc_low;
  logic [PLC_HIGH_W-1:0] plc_high;

  fw_clock_gate u_plc_gate (
    .clk         (clk),
    .enable      (result_valid | plc_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (plc_gated_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      plc_valid <= 1'b0;
    end else begin
      plc_valid <= result_valid;
    end
  end

  always_ff @(posedge plc_gated_clk) begin
    plc_low  <= result_data[PLC_LOW_W-1:0];
    plc_high <= result_data[fw_pkg::PLC_DROP_BIT +: PLC_HIGH_W];
  end

  assign plc_data = {(64 - fw_pkg::PLC_DROP_BIT - PLC_HIGH_W)'(0), plc_high,
                     (fw_pkg::PLC_DROP_BIT - PLC_LOW_W)'(0), plc_low};

  // --------------------------------------------------------------------------
  // Statistics
  // --------------------------------------------------------------------------

  logic accept_gated_clk;
  logic drop_gated_clk;
  logic drop_seen;

  assign drop_seen = plc_valid & plc_data[fw_pkg::PLC_DROP_BIT];

  fw_clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (accept_pulse | rst),
    .test_enable (scan_en),
    .gated_clk   (accept_gated_clk)
  );

  fw_clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (drop_seen | rst),
    .test_enable (scan_en),
    .gated_clk   (drop_gated_clk)
  );

  always_ff @(posedge accept_gated_clk) begin
    if (rst) begin
      accept_count <= 32'd0;
    end else begin
      accept_count <= accept_count + 32'd1;
    end
  end

  always_ff @(posedge drop_gated_clk) begin
    if (rst) begin
      drop_count <= 32'd0;
    end else begin
      drop_count <= drop_count + 32'd1;
    end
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
      assert (!(head_grant && !head_valid));
      assert ((entry_load & entry_filled) == 2'b00);
    end
  end
`endif

endmodule
