// ============================================================================
// fw_cpl_collect.sv  -  Completion entry collector and port credits
// ============================================================================

module fw_cpl_collect #(
  parameter int NUM_BANKS = 8
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,
  input  logic [3:0]                         accept_pulse,
  input  logic [NUM_BANKS-1:0]               result_valid,
  input  logic [NUM_BANKS-1:0][1:0]          result_port,
  input  logic [NUM_BANKS-1:0]               cpl_valid,
  input  fw_pkg::cpl_entry_t [NUM_BANKS-1:0] cpl_entry,
  output logic [3:0]                         accept_allow,
  output logic [3:0]                         lane_valid,
  output fw_pkg::cpl_entry_t [3:0]           lane_entry,
  input  logic [3:0]                         lane_ready
);

  import fw_pkg::*;

  // ==========================================================================
  // Sizes and stored entry
  // ==========================================================================

  localparam int DEPTH   = 12;
  localparam int COUNT_W = 4;
  localparam int TAG_W   = 7;

  // The port's ready is registered and its accept pulse comes a cycle after
  // the accept, so three accepts can be in flight when accept_allow falls.
  localparam logic [COUNT_W-1:0] ALLOW_LIMIT = COUNT_W'(DEPTH - 3);

  // A packet behind a filler always sits at offset 0 of the next WQE, so one
  // WQE index and one offset are kept and the packet's are rebuilt on exit.
  typedef struct packed {
    logic [CQ_W-1:0]     cq;
    logic [QUEUE_W-1:0]  queue_id;
    logic                filler_valid;
    logic                packet_valid;
    logic                packet_retires;
    logic [WQE_W-1:0]    wqe;
    logic [OFFSET_W-1:0] offset;
    logic [LENGTH_W-1:0] bytes;
    logic [FLAGS_W-1:0]  flags;
  } stored_t;

  function automatic stored_t pack(cpl_entry_t entry);
    pack.cq             = entry.cq;
    pack.queue_id       = entry.queue_id;
    pack.filler_valid   = entry.filler_valid;
    pack.packet_valid   = entry.packet_valid;
    pack.packet_retires = entry.packet_retires;
    pack.wqe            = entry.filler_valid ? entry.filler_wqe : entry.packet_wqe;
    pack.offset         = entry.filler_valid ? entry.filler_offset : entry.packet_offset;
    pack.bytes          = entry.packet_bytes;
    pack.flags          = entry.packet_flags;
  endfunction

  // ==========================================================================
  // Arrival registers
  // ==========================================================================

  logic [3:0]          arrival_valid_next;
  stored_t [3:0]       arrival_next;
  logic [3:0]          drop_next;
  stored_t [NUM_BANKS-1:0] bank_packed;

  always_comb begin
    arrival_valid_next = '0;
    arrival_next       = '0;
    drop_next          = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_packed[b] = pack(cpl_entry[b]);
    end
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (cpl_valid[b] && cpl_entry[b].port == 2'(p)) begin
          arrival_valid_next[p] = 1'b1;
          arrival_next[p]       = arrival_next[p] | bank_packed[b];
        end
        if (result_valid[b] && !cpl_valid[b] && result_port[b] == 2'(p)) begin
          drop_next[p] = 1'b1;
        end
      end
    end
  end

  logic [3:0]    arrival_valid;
  stored_t [3:0] arrival;
  logic [3:0]    drop;
  logic          arrival_clk;

  fw_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      ((|arrival_valid_next) | rst),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival <= arrival_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= '0;
      drop          <= '0;
    end else begin
      arrival_valid <= arrival_valid_next;
      drop          <= drop_next;
    end
  end

  // ==========================================================================
  // Arrival tag
  // ==========================================================================

  // Entries of one queue can come through two ports, so each entry carries
  // the count of arrival cycles and only the oldest heads leave. At most 47
  // arrival cycles separate two held entries, which a signed 7-bit
  // difference covers.
  logic [TAG_W-1:0] arrival_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_tag <= '0;
    end else if (|arrival_valid) begin
      arrival_tag <= arrival_tag + 1'b1;
    end
  end

  // ==========================================================================
  // Port FIFOs
  // ==========================================================================

  logic [3:0]             head_valid;
  stored_t [3:0]          head;
  logic [3:0][TAG_W-1:0]  head_tag;
  logic [3:0]             pop;

  for (genvar p = 0; p < 4; p++) begin : port_fifo

    logic [DEPTH-1:0]          write_select;
    logic [DEPTH-1:0]          read_select;
    logic [COUNT_W-1:0]        fill;
    stored_t [DEPTH-1:0]       row;
    logic [DEPTH-1:0][TAG_W-1:0] row_tag;

    // rows, one clock gate each
    for (genvar r = 0; r < DEPTH; r++) begin : entry
      logic row_clk;

      fw_clock_gate u_row_gate (
        .clk         (clk),
        .enable      ((arrival_valid[p] & write_select[r]) | rst),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      stored_t          row_value;
      logic [TAG_W-1:0] tag_value;

      always_ff @(posedge row_clk) begin
        row_value <= arrival[p];
        tag_value <= arrival_tag;
      end

      assign row[r]     = row_value;
      assign row_tag[r] = tag_value;
    end

    // one-hot pointers
    always_ff @(posedge clk) begin
      if (rst) begin
        write_select <= DEPTH'(1);
        read_select  <= DEPTH'(1);
        fill         <= '0;
      end else begin
        if (arrival_valid[p]) begin
          write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
        end
        if (pop[p]) begin
          read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        end
        fill <= fill + COUNT_W'(arrival_valid[p]) - COUNT_W'(pop[p]);
      end
    end

    // head read
    always_comb begin
      head[p]     = '0;
      head_tag[p] = '0;
      for (int r = 0; r < DEPTH; r++) begin
        head[p]     = head[p] | (row[r] & {$bits(stored_t){read_select[r]}});
        head_tag[p] = head_tag[p] | (row_tag[r] & {TAG_W{read_select[r]}});
      end
    end

    assign head_valid[p] = (fill != '0);

  end

  // ==========================================================================
  // Oldest heads to the lanes
  // ==========================================================================

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic older_waiting;
      older_waiting = 1'b0;
      for (int q = 0; q < 4; q++) begin
        logic [TAG_W-1:0] difference;
        difference = head_tag[q] - head_tag[p];
        if (q != p && head_valid[q] && difference[TAG_W-1]) begin
          older_waiting = 1'b1;
        end
      end
      lane_valid[p] = head_valid[p] & ~older_waiting;
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      lane_entry[p].port           = 2'(p);
      lane_entry[p].cq             = head[p].cq;
      lane_entry[p].queue_id       = head[p].queue_id;
      lane_entry[p].filler_valid   = head[p].filler_valid;
      lane_entry[p].filler_wqe     = head[p].wqe;
      lane_entry[p].filler_offset  = head[p].offset;
      lane_entry[p].packet_valid   = head[p].packet_valid;
      lane_entry[p].packet_retires = head[p].packet_retires;
      lane_entry[p].packet_wqe     = head[p].filler_valid ? head[p].wqe + 1'b1 : head[p].wqe;
      lane_entry[p].packet_offset  = head[p].filler_valid ? '0 : head[p].offset;
      lane_entry[p].packet_bytes   = head[p].bytes;
      lane_entry[p].packet_flags   = head[p].flags;
    end
  end

  assign pop = lane_valid & lane_ready;

  // ==========================================================================
  // Credit pool
  // ==========================================================================

  logic [3:0][COUNT_W-1:0] credits_used;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      logic [COUNT_W-1:0] used_next;
      used_next = credits_used[p] + COUNT_W'(accept_pulse[p]) - COUNT_W'(pop[p]) - COUNT_W'(drop[p]);
      if (rst) begin
        credits_used[p] <= '0;
        accept_allow[p] <= 1'b0;
      end else begin
        credits_used[p] <= used_next;
        accept_allow[p] <= (used_next <= ALLOW_LIMIT);
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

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
    if (!rst && reset_applied) begin
      for (int p = 0; p < 4; p++) begin
        assert (credits_used[p] <= COUNT_W'(DEPTH))
          else $error("credit pool of port %0d overdrawn", p);
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (cpl_valid[b] && cpl_entry[b].filler_valid && cpl_entry[b].packet_valid) begin
          assert (cpl_entry[b].packet_wqe == cpl_entry[b].filler_wqe + 1'b1 && cpl_entry[b].packet_offset == '0)
            else $error("bank %0d: packet behind a filler not at the next WQE start", b);
        end
      end
    end
  end
`endif

endmodule
