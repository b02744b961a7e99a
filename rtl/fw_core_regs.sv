// ============================================================================
// fw_core_regs.sv  -  Register port, core clock side
// ============================================================================

module fw_core_regs #(
  parameter  int NUM_BANKS = 8,
  localparam int BANK_BITS = $clog2(NUM_BANKS)
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       xreq,
  input  logic                       xwrite,
  input  logic [9:0]                 xaddr,
  input  logic [31:0]                xwdata,
  output logic                       xack,
  output logic                       xbusy,
  output logic [31:0]                xrdata,
  output logic                       xerror,
  output logic                       core_ready,

  input  logic                       clear_done,

  output logic                       side_valid,
  output logic [BANK_BITS-1:0]       side_bank,
  output logic [1:0]                 side_op,
  output logic [12:0]                side_queue,
  output logic [63:0]                side_data,
  input  logic                       side_grant,
  input  logic [NUM_BANKS-1:0]       side_done,
  input  logic [NUM_BANKS-1:0][63:0] side_rdata,

  output logic [31:0]                moderation_period,
  output logic [31:0]                now,

  input  logic [3:0][31:0]           accept_count,
  input  logic [3:0][31:0]           drop_count,
  input  logic [31:0]                cqe_count
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [9:0]  ADDR_MOD_PERIOD  = 10'h010;
  localparam logic [9:0]  ADDR_NOW         = 10'h011;
  localparam logic [9:0]  ADDR_CTX_QUEUE   = 10'h020;
  localparam logic [9:0]  ADDR_CTX_DATA_LO = 10'h021;
  localparam logic [9:0]  ADDR_CTX_DATA_HI = 10'h022;
  localparam logic [9:0]  ADDR_CTX_CMD     = 10'h023;
  localparam logic [9:0]  ADDR_STATS_FIRST = 10'h030;
  localparam logic [9:0]  ADDR_CQE_COUNT   = 10'h038;

  localparam logic [31:0] CMD_READ         = 32'd1;
  localparam logic [31:0] CMD_WRITE        = 32'd2;

  // about 0.9 us at 900 ps
  localparam logic [31:0] MOD_PERIOD_RESET = 32'd1024;

  // --------------------------------------------------------------------------
  // Request edge
  // --------------------------------------------------------------------------

  // seen resets to 1, so a request that is already high when the core leaves
  // reset is ignored until it falls. It clears whenever the request is low,
  // also during an access, and the access then ends without an acknowledge.

  typedef enum logic [1:0] {
    IDLE,
    SIDE_REQUEST,
    SIDE_WAIT,
    ACK
  } state_t;

  state_t state;
  logic   request_synced;
  logic   seen;
  logic   start;

  fw_sync u_xreq_sync (
    .clk (clk),
    .d   (xreq),
    .q   (request_synced)
  );

  assign start = (state == IDLE) & request_synced & ~seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen <= 1'b1;
    end else begin
      seen <= request_synced & (seen | (state == IDLE));
    end
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic [12:0] ctx_queue;
  logic [63:0] ctx_data;
  logic        stats_address;
  logic [2:0]  stats_index;
  logic [31:0] stats_value;

  assign stats_address = (xaddr >= ADDR_STATS_FIRST) & (xaddr < ADDR_CQE_COUNT);
  assign stats_index   = xaddr[2:0];

  always_comb begin
    if (stats_index[0]) begin
      stats_value = drop_count[stats_index[2:1]];
    end else begin
      stats_value = accept_count[stats_index[2:1]];
    end
  end

  logic        local_error;
  logic [31:0] local_rdata;
  logic        period_write;
  logic        now_write;
  logic        queue_write;
  logic        data_low_write;
  logic        data_high_write;
  logic        command_read;
  logic        command_write;

  always_comb begin
    local_error     = 1'b0;
    local_rdata     = 32'd0;
    period_write    = 1'b0;
    now_write       = 1'b0;
    queue_write     = 1'b0;
    data_low_write  = 1'b0;
    data_high_write = 1'b0;
    command_read    = 1'b0;
    command_write   = 1'b0;
    if (!core_ready) begin
      local_error = 1'b1;
    end else if (xaddr == ADDR_MOD_PERIOD) begin
      local_rdata  = xwrite ? 32'd0 : moderation_period;
      local_error  = xwrite & xwdata[31];
      period_write = xwrite & ~xwdata[31];
    end else if (xaddr == ADDR_NOW) begin
      local_rdata = xwrite ? 32'd0 : now;
      now_write   = xwrite;
    end else if (xaddr == ADDR_CTX_QUEUE) begin
      local_rdata = xwrite ? 32'd0 : {19'd0, ctx_queue};
      queue_write = xwrite;
    end else if (xaddr == ADDR_CTX_DATA_LO) begin
      local_rdata    = xwrite ? 32'd0 : ctx_data[31:0];
      data_low_write = xwrite;
    end else if (xaddr == ADDR_CTX_DATA_HI) begin
      local_rdata     = xwrite ? 32'd0 : ctx_data[63:32];
      data_high_write = xwrite;
    end else if (xaddr == ADDR_CTX_CMD) begin
      if (xwrite && xwdata == CMD_READ) begin
        command_read = 1'b1;
      end else if (xwrite && xwdata == CMD_WRITE) begin
        local_error   = ctx_data[fw_pkg::CTX_BUFFER_LSB +: 4] > 4'(fw_pkg::MAX_BUFFER_CODE);
        command_write = ~local_error;
      end else begin
        local_error = xwrite;
      end
    end else if (stats_address) begin
      local_rdata = xwrite ? 32'd0 : stats_value;
      local_error = xwrite;
    end else if (xaddr == ADDR_CQE_COUNT) begin
      local_rdata = xwrite ? 32'd0 : cqe_count;
      local_error = xwrite;
    end else begin
      local_error = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  logic side_finished;
  logic respond;

  assign side_finished = (state == SIDE_WAIT) & side_done[side_bank];
  assign respond       = (start & ~command_read & ~command_write) | (side_finished & seen);

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      side_valid <= 1'b0;
      side_op    <= fw_pkg::SIDE_IDLE;
      xack       <= 1'b0;
      xbusy      <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            xbusy <= 1'b1;
            if (command_read || command_write) begin
              state      <= SIDE_REQUEST;
              side_valid <= 1'b1;
              side_op    <= command_read ? fw_pkg::SIDE_CTX_READ : fw_pkg::SIDE_CTX_WRITE;
            end else begin
              state <= ACK;
              xack  <= 1'b1;
            end
          end
        end
        SIDE_REQUEST: begin
          if (side_grant) begin
            state      <= SIDE_WAIT;
            side_valid <= 1'b0;
          end
        end
        SIDE_WAIT: begin
          if (side_finished) begin
            if (seen) begin
              state <= ACK;
              xack  <= 1'b1;
            end else begin
              state <= IDLE;
              xbusy <= 1'b0;
            end
          end
        end
        ACK: begin
          if (!request_synced) begin
            state <= IDLE;
            xack  <= 1'b0;
            xbusy <= 1'b0;
          end
        end
      endcase
    end
  end

  logic response_gated_clk;

  // The response is not reset. A core reset can fall after xack rose, and
  // the management side may still take the response on its synchronized
  // acknowledge, so the data must stay as the access left it.

  fw_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (response_gated_clk)
  );

  always_ff @(posedge response_gated_clk) begin
    if (side_finished) begin
      xrdata <= 32'd0;
      xerror <= 1'b0;
    end else begin
      xrdata <= local_rdata;
      xerror <= local_error;
    end
  end

  // --------------------------------------------------------------------------
  // Side operation
  // --------------------------------------------------------------------------

  assign side_bank  = ctx_queue[BANK_BITS-1:0];
  assign side_queue = ctx_queue;
  assign side_data  = ctx_data;

  // --------------------------------------------------------------------------
  // Context registers
  // --------------------------------------------------------------------------

  logic context_read_back;
  logic queue_gated_clk;
  logic data_gated_clk;

  assign context_read_back = side_finished & (side_op == fw_pkg::SIDE_CTX_READ);

  fw_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      ((start & queue_write) | rst),
    .test_enable (scan_en),
    .gated_clk   (queue_gated_clk)
  );

  always_ff @(posedge queue_gated_clk) begin
    if (rst) begin
      ctx_queue <= 13'd0;
    end else begin
      ctx_queue <= xwdata[12:0];
    end
  end

  fw_clock_gate u_data_gate (
    .clk         (clk),
    .enable      ((start & (data_low_write | data_high_write)) | context_read_back | rst),
    .test_enable (scan_en),
    .gated_clk   (data_gated_clk)
  );

  always_ff @(posedge data_gated_clk) begin
    if (rst) begin
      ctx_data <= 64'd0;
    end else if (context_read_back) begin
      ctx_data <= side_rdata[side_bank];
    end else if (data_low_write) begin
      ctx_data[31:0] <= xwdata;
    end else begin
      ctx_data[63:32] <= xwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Global settings
  // --------------------------------------------------------------------------

  // A period write with bit 31 set is refused, so that bit is a constant
  // zero and has no flop.
  logic        period_gated_clk;
  logic [30:0] period;

  fw_clock_gate u_period_gate (
    .clk         (clk),
    .enable      ((start & period_write) | rst),
    .test_enable (scan_en),
    .gated_clk   (period_gated_clk)
  );

  always_ff @(posedge period_gated_clk) begin
    if (rst) begin
      period <= MOD_PERIOD_RESET[30:0];
    end else begin
      period <= xwdata[30:0];
    end
  end

  assign moderation_period = {1'b0, period};

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= 32'd0;
    end else if (start && now_write) begin
      now <= xwdata;
    end else begin
      now <= now + 32'd1;
    end
  end

  // core ready
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= clear_done;
    end
  end

endmodule
