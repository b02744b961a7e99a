// ============================================================================
// fanworm_tb.sv  -  Fanworm-SRQ top-level testbench
// ============================================================================

`timescale 1ns/1ps

module fanworm_tb;

  // --------------------------------------------------------------------------
  // Register map and limits
  // --------------------------------------------------------------------------

  localparam logic [9:0] REG_ID         = 10'h000;
  localparam logic [9:0] REG_SCRATCH    = 10'h001;
  localparam logic [9:0] REG_STATUS     = 10'h002;
  localparam logic [9:0] REG_MOD_PERIOD = 10'h010;
  localparam logic [9:0] REG_NOW        = 10'h011;
  localparam logic [9:0] REG_CTX_QUEUE  = 10'h020;
  localparam logic [9:0] REG_CTX_LO     = 10'h021;
  localparam logic [9:0] REG_CTX_HI     = 10'h022;
  localparam logic [9:0] REG_CTX_CMD    = 10'h023;
  localparam logic [9:0] REG_ACCEPT     = 10'h030;
  localparam logic [9:0] REG_DROP       = 10'h031;
  localparam logic [9:0] REG_CQE_COUNT  = 10'h038;

  localparam logic [31:0] ID_VALUE = 32'h4657_5351;

  localparam int NUM_QUEUES      = 8192;
  localparam int LATENCY         = 8;
  localparam int POST_VISIBLE    = 8;
  localparam int TIMER_WINDOW    = 600;
  localparam int CORE_RESET_LEN  = 32;
  localparam int MGMT_RESET_LEN  = 8;
  localparam int CLEAR_CYCLES    = 256;

  // Each reset reaches the port and output registers through the synchronizer
  // and the reset tree, so outputs and handshakes are judged only from this
  // many cycles of the reset's own clock after the pin falls.
  localparam int RESET_GRACE      = 8;
  localparam int MGMT_RESET_GRACE = 6;

  // The bench counts a batch's time from the placement of its first mini-CQE
  // and the block counts it from the arrival at the merger. The slack covers
  // the collector between the two and the output skid after the close.
  localparam int TIMER_SLACK = 64;

  // Every bank writes its waiting posts in bounded time, also while it is
  // under contention, so post_ready may stay low for at most this many
  // cycles at a time.
  localparam int POST_READY_LOW_MAX = 48;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real period_ns;
  logic clk = 1'b0;
  logic mgmt_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #2.0 mgmt_clk = ~mgmt_clk;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic              rst_n = 1'b1;
  logic              mgmt_rst_n = 1'b1;
  logic [3:0]        desc_valid = '0;
  logic [3:0][63:0]  desc_data = '0;
  wire  [3:0]        desc_ready;
  wire  [3:0]        plc_valid;
  wire  [3:0][63:0]  plc_data;
  logic              post_valid = 1'b0;
  logic [63:0]       post_data = '0;
  wire               post_ready;
  wire               cqe_valid;
  logic              cqe_ready = 1'b1;
  wire  [575:0]      cqe_data;
  logic              reg_req = 1'b0;
  logic              reg_write = 1'b0;
  logic [9:0]        reg_addr = '0;
  logic [31:0]       reg_wdata = '0;
  wire               reg_ack;
  wire  [31:0]       reg_rdata;
  wire               reg_error;
  wire  [15:0]       scan_out;

  // The sign-off runs build the block as delivered, with four banks. Another
  // bank count is given to the simulator as the define FANWORM_BANKS.
`ifdef FANWORM_BANKS
  localparam int NUM_BANKS = `FANWORM_BANKS;

  fanworm #(.NUM_BANKS(NUM_BANKS)) dut (
`else
  localparam int NUM_BANKS = 4;

  fanworm dut (
`endif
    .clk           (clk),
    .rst_n         (rst_n),
    .mgmt_clk      (mgmt_clk),
    .mgmt_rst_n    (mgmt_rst_n),
    .p0_desc_valid (desc_valid[0]),
    .p0_desc_ready (desc_ready[0]),
    .p0_desc_data  (desc_data[0]),
    .p0_plc_valid  (plc_valid[0]),
    .p0_plc_data   (plc_data[0]),
    .p1_desc_valid (desc_valid[1]),
    .p1_desc_ready (desc_ready[1]),
    .p1_desc_data  (desc_data[1]),
    .p1_plc_valid  (plc_valid[1]),
    .p1_plc_data   (plc_data[1]),
    .p2_desc_valid (desc_valid[2]),
    .p2_desc_ready (desc_ready[2]),
    .p2_desc_data  (desc_data[2]),
    .p2_plc_valid  (plc_valid[2]),
    .p2_plc_data   (plc_data[2]),
    .p3_desc_valid (desc_valid[3]),
    .p3_desc_ready (desc_ready[3]),
    .p3_desc_data  (desc_data[3]),
    .p3_plc_valid  (plc_valid[3]),
    .p3_plc_data   (plc_data[3]),
    .post_valid    (post_valid),
    .post_ready    (post_ready),
    .post_data     (post_data),
    .cqe_valid     (cqe_valid),
    .cqe_ready     (cqe_ready),
    .cqe_data      (cqe_data),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Error reporting
  // --------------------------------------------------------------------------

  int  error_count = 0;
  longint timer_late_max = 0;
  int  timer_late_closes = 0;
  longint cycle = 0;
  bit  verbose = 1'b0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 25)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count == 25)
      $display("ERROR further errors are counted only");
  endfunction

  // --------------------------------------------------------------------------
  // Context fields and the placement rule
  // --------------------------------------------------------------------------

  function automatic logic [63:0] context_word(input bit enable, input int stride_code, input int buffer_code,
                                               input int cq, input int wqe, input int offset, input int producer);
    logic [63:0] word;
    word = '0;
    word[0]     = enable;
    word[3:1]   = 3'(stride_code);
    word[7:4]   = 4'(buffer_code);
    word[15:8]  = 8'(cq);
    word[31:16] = 16'(wqe);
    word[42:32] = 11'(offset);
    word[58:43] = 16'(producer);
    return word;
  endfunction

  function automatic logic [63:0] descriptor_word(input int queue, input int length, input int flags, input int hash_value);
    return {5'(flags), 32'(hash_value), 14'(length), 13'(queue)};
  endfunction

  function automatic logic [63:0] placement_word(input logic [12:0] queue, input logic [15:0] wqe, input logic [10:0] offset,
                                                 input logic [11:0] strides, input bit drop, input bit filler);
    return {10'b0, queue, filler, drop, strides, offset, wqe};
  endfunction

  function automatic logic [63:0] mini_word(input logic [12:0] queue, input logic [15:0] wqe, input logic [10:0] offset,
                                            input logic [13:0] bytes, input bit filler, input logic [4:0] flags);
    return {4'b0, flags, filler, bytes, offset, wqe, queue};
  endfunction

  typedef struct packed {
    logic [63:0] placement;
    logic [1:0]  count;
    logic [63:0] first;
    logic        first_retires;
    logic [63:0] second;
    logic        second_retires;
    logic [63:0] next;
  } outcome_t;

  function automatic outcome_t apply_rule(input logic [63:0] ctx, input logic [63:0] desc);
    outcome_t    result;
    logic [12:0] queue;
    logic [13:0] length;
    logic [4:0]  flags;
    logic [15:0] wqe;
    logic [15:0] next_wqe;
    logic [15:0] producer;
    int          offset;
    int          strides;
    int          size;
    int          shift;

    queue    = desc[12:0];
    length   = desc[26:13];
    flags    = desc[63:59];
    wqe      = ctx[31:16];
    offset   = int'(ctx[42:32]);
    producer = ctx[58:43];
    shift    = 6 + int'(ctx[3:1]);
    strides  = (int'(length) + (1 << shift) - 1) >> shift;
    if (strides == 0)
      strides = 1;
    size     = 1 << ctx[7:4];
    next_wqe = wqe + 16'd1;

    result = '0;
    result.next = ctx;
    result.placement = placement_word(queue, wqe, 11'(offset), 12'd0, 1'b1, 1'b0);

    if (!ctx[0] || strides > size || wqe == producer)
      return result;

    if (offset + strides <= size) begin
      result.placement = placement_word(queue, wqe, 11'(offset), 12'(strides), 1'b0, 1'b0);
      result.count = 2'd1;
      result.first = mini_word(queue, wqe, 11'(offset), length, 1'b0, flags);
      result.first_retires = (offset + strides == size);
      if (result.first_retires) begin
        result.next[31:16] = next_wqe;
        result.next[42:32] = '0;
      end else begin
        result.next[42:32] = 11'(offset + strides);
      end
      return result;
    end

    // buffer full: a filler retires it
    result.first = mini_word(queue, wqe, 11'(offset), 14'd0, 1'b1, 5'd0);
    result.first_retires = 1'b1;
    result.next[31:16] = next_wqe;
    result.next[42:32] = '0;
    if (next_wqe == producer) begin
      result.count = 2'd1;
      result.placement = placement_word(queue, next_wqe, 11'd0, 12'd0, 1'b1, 1'b1);
      return result;
    end
    result.count = 2'd2;
    result.placement = placement_word(queue, next_wqe, 11'd0, 12'(strides), 1'b0, 1'b1);
    result.second = mini_word(queue, next_wqe, 11'd0, length, 1'b0, flags);
    result.second_retires = (strides == size);
    if (result.second_retires)
      result.next[31:16] = next_wqe + 16'd1;
    else
      result.next[42:32] = 11'(strides);
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard state
  // --------------------------------------------------------------------------

  typedef struct {
    logic [63:0] desc;
    longint      cycle;
    bit          from_case;
  } sent_t;

  typedef struct {
    logic [12:0] queue;
    logic [15:0] producer;
    longint      cycle;
  } post_t;

  typedef struct {
    logic [12:0] queue;
    logic [15:0] producer;
    longint      not_before;
  } post_request_t;

  typedef struct {
    logic [63:0] word;
    logic [7:0]  cq;
    bit          retires;
    longint      cycle;
    longint      stalls;
    longint      period_low;
    longint      period_high;
  } mini_t;

  logic [63:0]   mirror [NUM_QUEUES];
  mini_t         expected_minis [NUM_QUEUES][$];
  logic [71:0]   case_minis [NUM_QUEUES][$];
  logic [63:0]   port_stream [4][$];
  bit            stream_from_case [4][$];
  logic [63:0]   held_desc [4];
  bit            held_case [4];
  bit            held_valid [4];
  sent_t         port_sent [4][$];
  logic [63:0]   case_placements [4][$];
  post_request_t post_stream [$];
  post_t         pending_posts [$];

  int      minis_outstanding = 0;
  bit      tracking = 1'b0;
  bit      judging = 1'b0;
  bit      mgmt_judging = 1'b0;
  bit      reset_ignore = 1'b0;
  bit      reset_quiet = 1'b0;
  bit      mgmt_quiet = 1'b0;
  bit      random_drive = 1'b0;
  bit      latency_check = 1'b0;
  bit      random_cqe_ready = 1'b0;
  bit      cqe_hold = 1'b0;
  bit      timer_bound_strict = 1'b0;
  bit      retired_repost = 1'b0;
  int      repost_ahead = 4;
  int      repost_spread = 0;
  bit [3:0] port_enable = 4'hF;
  bit [3:0] port_offer = 4'hF;
  bit      period_known = 1'b0;
  longint  period_low = 0;
  longint  period_high = 0;
  longint  stall_cycles = 0;
  longint  quiet_until = 0;
  int      latency_max = 0;
  longint  accept_total [4];
  longint  drop_total [4];
  longint  cqe_total = 0;
  longint  post_total = 0;
  longint  timer_closes = 0;
  longint  retire_count = 0;

  // rate windows
  longint  window_start = -1;
  longint  window_end = -1;
  longint  window_accepts = 0;
  longint  window_port_accepts [4];
  longint  window_waits [4];
  longint  window_posts = 0;
  longint  segment_first = -1;
  longint  segment_last = -1;
  longint  segment_accepts = 0;
  bit      segment_active = 1'b0;

  initial begin
    for (int q = 0; q < NUM_QUEUES; q++)
      mirror[q] = '0;
    for (int n = 0; n < 4; n++) begin
      accept_total[n] = 0;
      drop_total[n] = 0;
      held_desc[n] = '0;
      held_case[n] = 1'b0;
      held_valid[n] = 1'b0;
    end
  end

  function automatic void clear_state();
    for (int q = 0; q < NUM_QUEUES; q++) begin
      mirror[q] = '0;
      expected_minis[q].delete();
      case_minis[q].delete();
    end
    for (int n = 0; n < 4; n++) begin
      port_sent[n].delete();
      case_placements[n].delete();
      accept_total[n] = 0;
      drop_total[n] = 0;
    end
    pending_posts.delete();
    minis_outstanding = 0;
    cqe_total = 0;
    period_known = 1'b0;
    period_low = 0;
    period_high = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Posts seen by the scoreboard
  // --------------------------------------------------------------------------

  function automatic void commit_posts(input logic [12:0] queue, input longint limit);
    int index;
    index = 0;
    while (index < pending_posts.size()) begin
      if (pending_posts[index].queue == queue && pending_posts[index].cycle <= limit) begin
        mirror[queue][58:43] = pending_posts[index].producer;
        pending_posts.delete(index);
      end else begin
        index++;
      end
    end
  endfunction

  function automatic void settle_posts();
    while (pending_posts.size() > 0) begin
      mirror[pending_posts[0].queue][58:43] = pending_posts[0].producer;
      pending_posts.delete(0);
    end
  endfunction

  function automatic void push_mini(input logic [63:0] word, input logic [7:0] cq, input bit retires, input longint at);
    mini_t mini;
    mini.word = word;
    mini.cq = cq;
    mini.retires = retires;
    mini.cycle = at;
    mini.stalls = stall_cycles;
    mini.period_low = period_low;
    mini.period_high = period_high;
    expected_minis[word[12:0]].push_back(mini);
    minis_outstanding++;
  endfunction

  // --------------------------------------------------------------------------
  // Placement check
  // --------------------------------------------------------------------------

  // A post accepted fewer than POST_VISIBLE cycles before the placement may or
  // may not have been seen, so each such post is tried in order and the first
  // one that explains the placement is taken.
  function automatic void check_placement(input int port, input sent_t sent, input logic [63:0] got);
    logic [12:0]  queue;
    logic [63:0]  ctx;
    outcome_t     outcome;
    outcome_t     reference;
    int           candidates [$];
    int           matched;

    queue = sent.desc[12:0];
    commit_posts(queue, cycle - POST_VISIBLE);
    candidates.push_back(-1);
    foreach (pending_posts[index])
      if (pending_posts[index].queue == queue)
        candidates.push_back(index);

    matched = -2;
    reference = apply_rule(mirror[queue], sent.desc);
    foreach (candidates[k]) begin
      ctx = mirror[queue];
      if (candidates[k] >= 0)
        ctx[58:43] = pending_posts[candidates[k]].producer;
      outcome = apply_rule(ctx, sent.desc);
      if (outcome.placement == got) begin
        matched = candidates[k];
        break;
      end
    end

    if (matched == -2) begin
      fail($sformatf("port %0d queue %0d placement %016h, expected %016h (context %016h, descriptor %016h)",
                     port, queue, got, reference.placement, mirror[queue], sent.desc));
      outcome = reference;
    end else if (matched >= 0) begin
      for (int index = 0; index <= matched; index++)
        if (pending_posts[index].queue == queue)
          mirror[queue][58:43] = pending_posts[index].producer;
      for (int index = matched; index >= 0; index--)
        if (pending_posts[index].queue == queue)
          pending_posts.delete(index);
      outcome.next[58:43] = mirror[queue][58:43];
    end

    if (outcome.count >= 1)
      push_mini(outcome.first, mirror[queue][15:8], outcome.first_retires, cycle);
    if (outcome.count == 2)
      push_mini(outcome.second, mirror[queue][15:8], outcome.second_retires, cycle);

    if (retired_repost && outcome.next[31:16] != mirror[queue][31:16]) begin
      post_request_t request;
      request.queue = queue;
      request.producer = outcome.next[31:16] + 16'(repost_ahead);
      request.not_before = cycle + (repost_spread > 0 ? retire_count % repost_spread : 0);
      post_stream.push_back(request);
      retire_count++;
    end
    mirror[queue] = outcome.next;
  endfunction

  // --------------------------------------------------------------------------
  // Port drivers and placement monitor
  // --------------------------------------------------------------------------

  function automatic bit core_window_quiet();
    return reset_quiet || cycle < quiet_until;
  endfunction

  always @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (judging && $isunknown(desc_ready[n]))
        fail($sformatf("p%0d_desc_ready unknown", n));
      if (judging && $isunknown(plc_valid[n]))
        fail($sformatf("p%0d_plc_valid unknown", n));

      if (desc_valid[n] && desc_ready[n] !== 1'b1 && cycle >= window_start && cycle < window_end)
        window_waits[n]++;

      // accepted descriptor
      if (desc_valid[n] && desc_ready[n] === 1'b1) begin
        if (core_window_quiet())
          fail($sformatf("port %0d accepted a descriptor during core reset or clear", n));
        if (tracking && !reset_ignore && !random_drive) begin
          sent_t sent;
          sent.desc = held_desc[n];
          sent.cycle = cycle;
          sent.from_case = held_case[n];
          port_sent[n].push_back(sent);
          accept_total[n]++;
          if (cycle >= window_start && cycle < window_end) begin
            window_accepts++;
            window_port_accepts[n]++;
          end
          if (segment_active) begin
            if (segment_first < 0)
              segment_first = cycle;
            segment_last = cycle;
            segment_accepts++;
          end
        end
        held_valid[n] = 1'b0;
      end

      // placement
      if (plc_valid[n] === 1'b1 && tracking && !reset_ignore) begin
        if (core_window_quiet())
          fail($sformatf("port %0d placement during core reset or clear", n));
        else if ($isunknown(plc_data[n]))
          fail($sformatf("port %0d placement data unknown", n));
        else if (port_sent[n].size() == 0)
          fail($sformatf("port %0d placement %016h with no descriptor outstanding", n, plc_data[n]));
        else begin
          sent_t sent;
          int    latency;
          sent = port_sent[n].pop_front();
          if (verbose)
            $display("cycle %0d port %0d placement %016h descriptor %016h", cycle, n, plc_data[n], sent.desc);
          latency = int'(cycle - sent.cycle);
          if (latency > latency_max)
            latency_max = latency;
          if (latency_check && latency > LATENCY)
            fail($sformatf("port %0d latency %0d cycles", n, latency));
          if (plc_data[n][53:41] != sent.desc[12:0])
            fail($sformatf("port %0d placement for queue %0d, next descriptor is for queue %0d",
                           n, plc_data[n][53:41], sent.desc[12:0]));
          if (plc_data[n][39])
            drop_total[n]++;
          if (sent.from_case) begin
            logic [63:0] expected;
            expected = case_placements[n].pop_front();
            if (plc_data[n] != expected)
              fail($sformatf("port %0d placement %016h, model file gives %016h", n, plc_data[n], expected));
          end
          check_placement(n, sent, plc_data[n]);
        end
      end

      // Next value on the port. A presented descriptor stays until taken,
      // and port_offer low only withdraws it from the pins for the cycle.
      if (!held_valid[n] && port_enable[n] && port_stream[n].size() > 0) begin
        held_desc[n] = port_stream[n].pop_front();
        held_case[n] = stream_from_case[n].pop_front();
        held_valid[n] = 1'b1;
      end
      if (random_drive) begin
        desc_valid[n] <= 1'($urandom);
        desc_data[n] <= {$urandom, $urandom};
      end else begin
        desc_valid[n] <= held_valid[n] & port_offer[n];
        desc_data[n] <= held_valid[n] ? held_desc[n] : '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Post driver
  // --------------------------------------------------------------------------

  bit            post_enable = 1'b1;
  post_request_t held_post;
  bit            held_post_valid = 1'b0;

  always @(posedge clk) begin
    if (judging && $isunknown(post_ready))
      fail("post_ready unknown");

    if (post_valid && post_ready === 1'b1) begin
      if (core_window_quiet())
        fail("post accepted during core reset or clear");
      if (!random_drive && tracking && !reset_ignore) begin
        post_t post;
        post.queue = held_post.queue;
        post.producer = held_post.producer;
        post.cycle = cycle;
        pending_posts.push_back(post);
      end
      post_total++;
      if (cycle >= window_start && cycle < window_end)
        window_posts++;
      held_post_valid = 1'b0;
    end

    if (!held_post_valid && post_enable && post_stream.size() > 0 && post_stream[0].not_before <= cycle) begin
      held_post = post_stream.pop_front();
      held_post_valid = 1'b1;
    end
    if (random_drive) begin
      post_valid <= 1'($urandom);
      post_data <= {$urandom, $urandom};
    end else begin
      post_valid <= held_post_valid;
      post_data <= held_post_valid ? {35'b0, held_post.producer, held_post.queue} : '0;
    end
  end

  // --------------------------------------------------------------------------
  // CQE monitor
  // --------------------------------------------------------------------------

  function automatic void check_cqe(input logic [575:0] data);
    logic [7:0]  cq;
    int          count;
    int          reason;
    logic [63:0] slot;
    mini_t       mini;
    mini_t       first;
    bit          last_retires;
    bit          reason_ok;
    logic [71:0] from_case;

    cq = data[519:512];
    count = int'(data[523:520]);
    reason = int'(data[525:524]);
    cqe_total++;
    if (data[575:526] != '0)
      fail($sformatf("CQE of CQ %0d has nonzero bits above 525", cq));
    if (count < 1 || count > 8) begin
      fail($sformatf("CQE of CQ %0d has count %0d", cq, count));
      return;
    end

    last_retires = 1'b0;
    first.period_low = 0;
    for (int index = 0; index < 8; index++) begin
      slot = data[64 * index +: 64];
      if (index >= count) begin
        if (slot != '0)
          fail($sformatf("CQE of CQ %0d slot %0d beyond count %0d is not zero", cq, index, count));
        continue;
      end
      if (expected_minis[slot[12:0]].size() == 0) begin
        fail($sformatf("CQE of CQ %0d slot %0d holds unexpected mini-CQE %016h", cq, index, slot));
        continue;
      end
      mini = expected_minis[slot[12:0]].pop_front();
      minis_outstanding--;
      if (index == 0)
        first = mini;
      if (mini.word != slot)
        fail($sformatf("CQE of CQ %0d slot %0d mini-CQE %016h, expected %016h", cq, index, slot, mini.word));
      if (mini.cq != cq)
        fail($sformatf("mini-CQE %016h in CQ %0d, its queue completes to CQ %0d", slot, cq, mini.cq));
      if (mini.retires && index != count - 1)
        fail($sformatf("CQE of CQ %0d continues after a retiring mini-CQE in slot %0d", cq, index));
      if (index == count - 1)
        last_retires = mini.retires;
      if (case_minis[slot[12:0]].size() > 0) begin
        from_case = case_minis[slot[12:0]].pop_front();
        if (from_case != {cq, slot})
          fail($sformatf("CQE of CQ %0d slot %0d mini-CQE %016h, model file gives %016h in CQ %0d",
                         cq, index, slot, from_case[63:0], from_case[71:64]));
      end
    end

    // close reason
    if (last_retires)
      reason_ok = (reason == 1) || (count == 8 && reason == 0);
    else if (count == 8)
      reason_ok = (reason == 0) || (reason == 2);
    else
      reason_ok = (reason == 2);
    if (!reason_ok)
      fail($sformatf("CQE of CQ %0d, count %0d, close reason %0d (last retires %0d)", cq, count, reason, last_retires));

    // timer window, counted from the placement of the first mini-CQE
    if (reason == 2) begin
      timer_closes++;
      if (period_known && first.period_low > 0) begin
        longint earliest;
        longint latest;
        earliest = first.cycle + first.period_low - 2;
        latest = first.cycle + first.period_high + TIMER_WINDOW + TIMER_SLACK + (stall_cycles - first.stalls);
        if (cycle < earliest)
          fail($sformatf("CQE of CQ %0d closed on timer %0d cycles after its first placement, period %0d",
                         cq, cycle - first.cycle, first.period_low));
        // A late timer close is a latency miss, reported as a figure that
        // sign-off holds to zero, so that it does not stop the functional
        // checks of coverage and mutants.
        if (cycle > latest && timer_bound_strict)
          fail($sformatf("CQE of CQ %0d closed on timer %0d cycles after its first placement, period %0d",
                         cq, cycle - first.cycle, first.period_high));
        if (cycle > latest) begin
          timer_late_closes++;
          if (cycle - latest > timer_late_max)
            timer_late_max = cycle - latest;
          if (verbose)
            $display("late timer close: CQ %0d closed %0d cycles after its first placement, period %0d",
                     cq, cycle - first.cycle, first.period_high);
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    if (judging && $isunknown(cqe_valid))
      fail("cqe_valid unknown");
    if (!cqe_ready)
      stall_cycles <= stall_cycles + 1;

    if (cqe_valid === 1'b1 && tracking && !reset_ignore) begin
      if (core_window_quiet())
        fail("cqe_valid during core reset or clear");
      else if (cqe_ready) begin
        if (verbose)
          $display("cycle %0d CQE %0h", cycle, cqe_data[525:0]);
        if ($isunknown(cqe_data))
          fail("CQE data unknown");
        else
          check_cqe(cqe_data);
      end
    end

    if (random_drive)
      cqe_ready <= 1'($urandom);
    else if (cqe_hold)
      cqe_ready <= 1'b0;
    else if (random_cqe_ready)
      cqe_ready <= ($urandom_range(99) < (cqe_ready ? 97 : 5));
    else
      cqe_ready <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  bit mgmt_in_reset = 1'b0;
  logic [31:0] shadow_queue;
  logic [31:0] shadow_lo;
  logic [31:0] shadow_hi;
  bit          shadow_valid = 1'b0;

  // The read data and error registers hold their reset value of zero from
  // the sixth edge of a management reset until the next acknowledge.
  bit reg_port_fresh = 1'b0;

  always @(posedge mgmt_clk) begin
    if (mgmt_judging && !mgmt_in_reset && $isunknown({reg_ack, reg_error}))
      fail("reg_ack or reg_error unknown");
    if (mgmt_quiet && reg_ack !== 1'b0)
      fail("reg_ack high during management reset");
    if (mgmt_quiet)
      reg_port_fresh = 1'b1;
    if (reg_ack === 1'b1)
      reg_port_fresh = 1'b0;
    if (reg_port_fresh && mgmt_judging && {reg_rdata, reg_error} !== '0)
      fail($sformatf("reg_rdata %08h, reg_error %0d after management reset, before any acknowledge",
                     reg_rdata, reg_error));
    if (reg_ack === 1'b1 && mgmt_judging && $isunknown({reg_rdata, reg_error}))
      fail("reg_rdata or reg_error unknown with reg_ack");
    if (random_drive) begin
      reg_req <= 1'($urandom);
      reg_write <= 1'($urandom);
      reg_addr <= 10'($urandom);
      reg_wdata <= $urandom;
    end
  end

  // A management reset ends the access from the master side, as the host
  // logic driving the port is reset with it.
  task automatic reg_access(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit completed);
    int wait_cycles;
    completed = 1'b0;
    rdata = '0;
    error = 1'b0;
    @(posedge mgmt_clk);
    while (mgmt_in_reset || reg_ack !== 1'b0)
      @(posedge mgmt_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;

    wait_cycles = 0;
    do begin
      @(posedge mgmt_clk);
      wait_cycles++;
      if (mgmt_in_reset) begin
        reg_req <= 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1 && wait_cycles < 5000);
    if (wait_cycles >= 5000) begin
      fail($sformatf("register access to %03h not acknowledged", addr));
      reg_req <= 1'b0;
      return;
    end
    rdata = reg_rdata;
    error = reg_error;
    reg_req <= 1'b0;
    if (verbose)
      $display("cycle %0d register %s %03h data %08h error %0d", cycle, write ? "write" : "read", addr,
               write ? wdata : rdata, error);

    wait_cycles = 0;
    do begin
      @(posedge mgmt_clk);
      wait_cycles++;
    end while (reg_ack !== 1'b0 && !mgmt_in_reset && wait_cycles < 5000);
    if (wait_cycles >= 5000)
      fail($sformatf("reg_ack of access to %03h never fell", addr));
    completed = 1'b1;
  endtask

  task automatic reg_write_check(input logic [9:0] addr, input logic [31:0] wdata, input bit expect_error);
    logic [31:0] rdata;
    bit          error;
    bit          completed;
    reg_access(1'b1, addr, wdata, rdata, error, completed);
    if (completed && error != expect_error)
      fail($sformatf("write of %08h to %03h: reg_error %0d, expected %0d", wdata, addr, error, expect_error));
  endtask

  task automatic reg_read(input logic [9:0] addr, output logic [31:0] rdata);
    bit error;
    bit completed;
    reg_access(1'b0, addr, '0, rdata, error, completed);
    if (completed && error)
      fail($sformatf("read of %03h: reg_error", addr));
  endtask

  task automatic reg_read_check(input logic [9:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    reg_read(addr, rdata);
    if (rdata !== expected)
      fail($sformatf("read of %03h gave %08h, expected %08h", addr, rdata, expected));
  endtask

  task automatic reg_read_refused(input logic [9:0] addr);
    logic [31:0] rdata;
    bit          error;
    bit          completed;
    reg_access(1'b0, addr, '0, rdata, error, completed);
    if (completed && (!error || rdata != '0))
      fail($sformatf("read of undefined %03h gave %08h, reg_error %0d", addr, rdata, error));
  endtask

  // --------------------------------------------------------------------------
  // Context and setting access
  // --------------------------------------------------------------------------

  task automatic context_write(input int queue, input logic [63:0] ctx, input bit expect_error);
    if (!shadow_valid || shadow_queue != 32'(queue))
      reg_write_check(REG_CTX_QUEUE, 32'(queue), 1'b0);
    if (!shadow_valid || shadow_lo != ctx[31:0])
      reg_write_check(REG_CTX_LO, ctx[31:0], 1'b0);
    if (!shadow_valid || shadow_hi != ctx[63:32])
      reg_write_check(REG_CTX_HI, ctx[63:32], 1'b0);
    shadow_queue = 32'(queue);
    shadow_lo = ctx[31:0];
    shadow_hi = ctx[63:32];
    shadow_valid = 1'b1;
    commit_posts(13'(queue), cycle);
    reg_write_check(REG_CTX_CMD, 32'd2, expect_error);
    if (!expect_error)
      mirror[queue] = ctx;
  endtask

  task automatic context_read(input int queue, output logic [63:0] ctx);
    reg_write_check(REG_CTX_QUEUE, 32'(queue), 1'b0);
    reg_write_check(REG_CTX_CMD, 32'd1, 1'b0);
    reg_read(REG_CTX_LO, ctx[31:0]);
    reg_read(REG_CTX_HI, ctx[63:32]);
    shadow_valid = 1'b0;
  endtask

  task automatic context_check(input int queue, input logic [63:0] expected);
    logic [63:0] ctx;
    context_read(queue, ctx);
    if (ctx !== expected)
      fail($sformatf("context of queue %0d reads %016h, expected %016h", queue, ctx, expected));
  endtask

  task automatic set_period(input longint period);
    reg_write_check(REG_MOD_PERIOD, 32'(period), 1'b0);
    period_low = period;
    period_high = period;
    period_known = 1'b1;
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int          tries;
    tries = 0;
    do begin
      reg_read(REG_STATUS, status);
      tries++;
    end while (status[0] !== 1'b1 && tries < 400);
    if (status[0] !== 1'b1)
      fail("STATUS never showed core ready");
    repeat (4) @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Waiting
  // --------------------------------------------------------------------------

  function automatic bit ports_idle();
    for (int n = 0; n < 4; n++)
      if (port_stream[n].size() > 0 || port_sent[n].size() > 0 || held_valid[n])
        return 1'b0;
    return post_stream.size() == 0 && !held_post_valid;
  endfunction

  task automatic wait_idle();
    longint start;
    start = cycle;
    while (!ports_idle() && cycle - start < 200000)
      @(posedge clk);
    if (!ports_idle())
      fail($sformatf("traffic did not drain: streams %0d %0d %0d %0d, outstanding %0d %0d %0d %0d, posts %0d",
                     port_stream[0].size(), port_stream[1].size(), port_stream[2].size(), port_stream[3].size(),
                     port_sent[0].size(), port_sent[1].size(), port_sent[2].size(), port_sent[3].size(),
                     post_stream.size()));
    repeat (POST_VISIBLE + 4) @(posedge clk);
    settle_posts();
  endtask

  task automatic wait_completions();
    longint start;
    longint limit;
    wait_idle();
    start = cycle;
    limit = period_high + TIMER_WINDOW + 4 * TIMER_SLACK;
    while (minis_outstanding > 0 && cycle - start < limit)
      @(posedge clk);
    if (minis_outstanding > 0) begin
      fail($sformatf("%0d mini-CQEs never reached a CQE", minis_outstanding));
      for (int q = 0; q < NUM_QUEUES; q++)
        if (expected_minis[q].size() > 0)
          $display("  queue %0d first missing mini-CQE %016h", q, expected_minis[q][0].word);
    end
  endtask

  task automatic send(input int port, input int queue, input int length, input int flags);
    port_stream[port].push_back(descriptor_word(queue, length, flags, $urandom));
    stream_from_case[port].push_back(1'b0);
  endtask

  task automatic post(input int queue, input int producer);
    post_request_t request;
    request.queue = 13'(queue);
    request.producer = 16'(producer);
    request.not_before = 0;
    post_stream.push_back(request);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic core_reset_begin(input real delay_fraction);
    #(delay_fraction * period_ns);
    if (verbose)
      $display("cycle %0d core reset", cycle);
    rst_n = 1'b0;
    reset_ignore = 1'b1;
    fork
      begin
        repeat (RESET_GRACE) @(posedge clk);
        clear_state();
        reset_ignore = 1'b0;
        reset_quiet = 1'b1;
        shadow_valid = 1'b0;
      end
    join_none
  endtask

  task automatic core_reset_end();
    rst_n = 1'b1;
    @(posedge clk);
    while (reset_ignore)
      @(posedge clk);
    quiet_until = cycle + CLEAR_CYCLES;
    reset_quiet = 1'b0;
  endtask

  task automatic core_reset(input real delay_fraction);
    @(posedge clk);
    core_reset_begin(delay_fraction);
    repeat (CORE_RESET_LEN) #(period_ns);
    core_reset_end();
  endtask

  task automatic mgmt_reset_begin();
    if (verbose)
      $display("cycle %0d management reset", cycle);
    mgmt_rst_n = 1'b0;
    mgmt_in_reset = 1'b1;
    fork
      begin
        repeat (MGMT_RESET_GRACE) @(posedge mgmt_clk);
        if (!mgmt_rst_n)
          mgmt_quiet = 1'b1;
      end
    join_none
  endtask

  task automatic mgmt_reset_end();
    mgmt_rst_n = 1'b1;
    mgmt_quiet = 1'b0;
    mgmt_in_reset = 1'b0;
  endtask

  task automatic mgmt_reset();
    mgmt_reset_begin();
    #(MGMT_RESET_LEN * 4.0);
    mgmt_reset_end();
  endtask

  // Outputs are judged only once both resets have acted. A random start
  // drives the inputs with random values before the first reset, so the
  // design runs from whatever state the simulator gives it.
  task automatic first_reset(input bit random_start);
    random_drive = random_start;
    rst_n = random_start;
    mgmt_rst_n = random_start;
    repeat (20) @(posedge clk);
    @(posedge clk);
    #(0.1);
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    mgmt_in_reset = 1'b1;
    random_drive = 1'b0;
    reg_req <= 1'b0;
    fork
      begin
        repeat (CORE_RESET_LEN) #(period_ns);
        rst_n = 1'b1;
      end
      begin
        #(MGMT_RESET_LEN * 4.0);
        mgmt_rst_n = 1'b1;
        mgmt_in_reset = 1'b0;
        reg_port_fresh = 1'b1;
      end
    join
    repeat (4) @(posedge clk);
    judging = 1'b1;
    mgmt_judging = 1'b1;
    tracking = 1'b1;
    quiet_until = cycle + CLEAR_CYCLES - 4;
    wait_core_ready();
  endtask

  // --------------------------------------------------------------------------
  // Case files from the model
  // --------------------------------------------------------------------------

  localparam int CASE_LINES = 16384;
  logic [135:0] case_steps [CASE_LINES];

  task automatic run_case(input string path);
    logic [7:0]  op;
    logic [63:0] a;
    logic [63:0] b;
    real         rate;
    for (int line = 0; line < CASE_LINES; line++)
      case_steps[line] = '0;
    $readmemh(path, case_steps);
    for (int line = 0; line < CASE_LINES; line++) begin
      op = case_steps[line][135:128];
      a = case_steps[line][127:64];
      b = case_steps[line][63:0];
      case (op)
        8'h00: begin
          if (line == 0)
            fail($sformatf("case file %s is empty or missing", path));
          return;
        end
        8'h01: context_write(int'(a[12:0]), b, 1'b0);
        8'h02: post(int'(a[12:0]), int'(b[15:0]));
        8'h03: begin
          port_stream[a[1:0]].push_back(b);
          stream_from_case[a[1:0]].push_back(1'b1);
        end
        8'h04: case_placements[a[1:0]].push_back(b);
        8'h05: case_minis[b[12:0]].push_back({a[7:0], b});
        8'h06: wait_idle();
        8'h07: begin
          settle_posts();
          if (mirror[a[12:0]] !== b)
            fail($sformatf("bench mirror of queue %0d holds %016h, model file gives %016h", a[12:0], mirror[a[12:0]], b));
          context_check(int'(a[12:0]), b);
        end
        8'h08: begin
          segment_first = -1;
          segment_last = -1;
          segment_accepts = 0;
          segment_active = 1'b1;
        end
        8'h09: begin
          wait_idle();
          segment_active = 1'b0;
          rate = real'(segment_accepts) / real'(segment_last - segment_first + 1);
          $display("RATE case_segment_%0d %0.3f", a, rate);
          if (rate < real'(b) / 1000.0)
            fail($sformatf("segment %0d rate %0.3f, the specification gives at least %0.3f", a, rate, real'(b) / 1000.0));
        end
        8'h0a: set_period(longint'(a));
        default: fail($sformatf("case file %s line %0d has op %02h", path, line, op));
      endcase
    end
  endtask

  // --------------------------------------------------------------------------
  // Traffic patterns
  // --------------------------------------------------------------------------

  // Port N sends to eight queues of banks N and N + 4, two queues to each of
  // four completion queues of its own.
  function automatic int workload_queue(input int port, input int index);
    return port + 4 * (index % 2) + 8 * (index / 2) + 32 * 5;
  endfunction

  task automatic workload_setup(input int wqe_base, input int ahead);
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 8; index++)
        context_write(workload_queue(port, index),
                      context_word(1'b1, 0, 9, 4 * port + index / 2, wqe_base + index, 0, wqe_base + index + ahead), 1'b0);
    repeat_posts(ahead);
  endtask

  task automatic repeat_posts(input int ahead);
    retired_repost = 1'b1;
    repost_ahead = ahead;
  endtask

  task automatic workload_fill(input int per_port);
    for (int step = 0; step < per_port; step++)
      for (int port = 0; port < 4; port++)
        send(port, workload_queue(port, step % 8), 1500, step % 32);
  endtask

  function automatic real window_rate(input longint length);
    return real'(window_accepts) / real'(length);
  endfunction

  task automatic measure_window(input longint warmup, input longint length);
    window_accepts = 0;
    window_posts = 0;
    for (int n = 0; n < 4; n++) begin
      window_port_accepts[n] = 0;
      window_waits[n] = 0;
    end
    window_start = cycle + warmup;
    window_end = cycle + warmup + length;
    while (cycle < window_end)
      @(posedge clk);
    $display("window of %0d cycles: valid without ready %0d %0d %0d %0d cycles on ports 0 to 3",
             length, window_waits[0], window_waits[1], window_waits[2], window_waits[3]);
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  task automatic test_workload();
    latency_check = 1'b1;
    set_period(512);
    workload_setup(0, 4);
    workload_fill(4700);
    @(posedge clk);
    while (port_sent[0].size() == 0)
      @(posedge clk);
    measure_window(500 - 1, 4000);
    $display("FIGURE desc_per_cycle %0.3f", window_rate(4000));
    for (int n = 0; n < 4; n++)
      port_stream[n].delete();
    wait_completions();
    $display("FIGURE placement_latency_max %0d", latency_max);
  endtask

  task automatic test_single_queue();
    int          queue;
    logic [31:0] producer;
    queue = 2 + 8 * 3 + 32 * 17;
    set_period(256);
    context_write(queue, context_word(1'b1, 0, 4, 77, 100, 0, 108), 1'b0);
    repeat_posts(8);
    repost_spread = 11;
    for (int step = 0; step < 700; step++)
      for (int port = 0; port < 4; port++)
        send(port, queue, $urandom_range(320, 1), $urandom);
    measure_window(200, 2000);
    $display("FIGURE single_queue_per_cycle %0.3f", window_rate(2000));
    wait_completions();
    for (int n = 0; n < 4; n++)
      if (drop_total[n] != 0)
        fail($sformatf("single queue: port %0d dropped %0d descriptors", n, drop_total[n]));
    context_check(queue, mirror[queue]);
  endtask

  task automatic test_fillers();
    run_case("tests/cases/fillers.hex");
    wait_completions();
  endtask

  task automatic test_cache();
    int queue;
    run_case("tests/cases/cache.hex");
    wait_completions();

    // post while the context is fetched, at every offset around the miss
    queue = 1 + 8 * 2 + 32 * 3;
    context_write(queue, context_word(1'b1, 0, 0, 5, 500, 0, 500), 1'b0);
    for (int offset = -3; offset <= 8; offset++) begin
      for (int row = 10; row < 30; row++)
        send(1, 1 + 8 * 2 + 32 * row, 64, 0);
      wait_idle();
      if (offset < 0) begin
        send(1, queue, 64, 1);
        send(1, queue, 64, 2);
        repeat (-offset) @(posedge clk);
        post(queue, int'(mirror[queue][31:16]) + 1);
      end else begin
        post(queue, int'(mirror[queue][31:16]) + 1);
        repeat (offset) @(posedge clk);
        send(1, queue, 64, 1);
        send(1, queue, 64, 2);
      end
      repeat (16) @(posedge clk);
      send(1, queue, 64, 3);
      wait_idle();
      if (mirror[queue][31:16] != mirror[queue][58:43])
        fail($sformatf("post at offset %0d: queue %0d did not use its posted buffer", offset, queue));
    end
    context_check(queue, mirror[queue]);
    wait_completions();

    // one port alone on its bank
    test_lone_port();
  endtask

  // Queue i of a CQ-rate run sits in bank i mod 8 and completes to CQ i, so
  // port N serves the queues with i mod 4 equal to N.
  function automatic int cq_queue(input int index);
    return index % 8 + 8 * (index / 8) + 32 * 40;
  endfunction

  // The floor is compared at the three decimal places the rate is printed
  // with. For cq_20 it is the specification's rate, and for cq_256 it lies
  // below the whole range that the specification gives for the run.
  task automatic cq_rate(input int queues, input string name, input real floor);
    for (int index = 0; index < queues; index++)
      context_write(cq_queue(index), context_word(1'b1, 0, 11, index, 0, 0, 50), 1'b0);
    for (int step = 0; step < 1600; step++)
      for (int port = 0; port < 4; port++)
        send(port, cq_queue((port + 4 * step) % queues), 64, 1);
    measure_window(100, 1400);
    $display("RATE %s %0.3f", name, window_rate(1400));
    if (window_rate(1400) < floor - 0.0005)
      fail($sformatf("%s rate %0.3f, the specification gives %0.3f", name, window_rate(1400), floor));
    for (int n = 0; n < 4; n++)
      port_stream[n].delete();
    wait_completions();
  endtask

  task automatic test_merger();
    int   queues [4];
    logic [31:0] now_value;

    // ports in step with close bursts
    set_period(600);
    workload_setup(0, 4);
    workload_fill(1700);
    while (port_sent[0].size() == 0)
      @(posedge clk);
    measure_window(200, 1400);
    $display("RATE ports_in_step %0.3f", window_rate(1400));
    $display("FIGURE in_step_per_cycle %0.3f", window_rate(1400));
    wait_completions();

    // cqe_ready low for random periods
    latency_check = 1'b1;
    random_cqe_ready = 1'b1;
    workload_fill(2500);
    wait_idle();
    random_cqe_ready = 1'b0;
    latency_check = 1'b0;
    wait_completions();
    retired_repost = 1'b0;

    // four CQs opened in one cycle
    timer_closes = 0;
    set_period(1500);
    for (int port = 0; port < 4; port++) begin
      queues[port] = port + 8 * 60;
      context_write(queues[port], context_word(1'b1, 0, 5, 100 + port, 0, 0, 4), 1'b0);
    end
    wait_idle();
    for (int port = 0; port < 4; port++)
      send(port, queues[port], 100, port);
    wait_completions();
    if (timer_closes != 4)
      fail($sformatf("four CQs opened together gave %0d timer closes", timer_closes));

    // spilled batch reopened before its deadline
    set_period(2000);
    context_write(queues[0], context_word(1'b1, 0, 5, 120, 0, 0, 4), 1'b0);
    for (int index = 0; index < 24; index++)
      context_write(8 * 70 + 8 * index + 1, context_word(1'b1, 0, 5, 130 + index, 0, 0, 4), 1'b0);
    send(0, queues[0], 100, 1);
    wait_idle();
    for (int index = 0; index < 24; index++)
      send(1, 8 * 70 + 8 * index + 1, 100, 2);
    repeat (1000) @(posedge clk);
    send(0, queues[0], 100, 3);
    wait_completions();

    // cycle counter near the wrap
    reg_write_check(REG_NOW, 32'hFFFF_FD00, 1'b0);
    set_period(1200);
    for (int port = 0; port < 4; port++)
      send(port, queues[port], 100, 4);
    repeat (400) @(posedge clk);
    for (int port = 0; port < 4; port++)
      send(port, queues[port], 100, 5);
    reg_read(REG_NOW, now_value);
    if (now_value - 32'hFFFF_FD00 > 32'd100000)
      fail($sformatf("NOW reads %08h after a load of FFFFFD00", now_value));
    wait_completions();

    // more than sixteen CQs
    set_period(300);
    cq_rate(20, "cq_20", 3.254);
    cq_rate(256, "cq_256", 0.609);

    // the same CQs under a lighter load, as a figure
    timer_load(10, 12000, 1'b0);
  endtask

  // The wait before each read grows by one cycle, so the samples of the
  // counter fall at scattered phases and each of its low bits is seen at
  // both values.
  task automatic check_now_bits();
    logic [31:0] value;
    logic [31:0] previous;
    logic [4:0]  seen_high;
    logic [4:0]  seen_low;
    seen_high = '0;
    seen_low = '0;
    reg_read(REG_NOW, previous);
    for (int step = 1; step <= 24; step++) begin
      repeat (step) @(posedge clk);
      reg_read(REG_NOW, value);
      if (value - previous == 32'd0 || value - previous > 32'd2000)
        fail($sformatf("NOW read %08h after %08h", value, previous));
      seen_high |= value[4:0];
      seen_low |= ~value[4:0];
      previous = value;
    end
    if (seen_high != '1 || seen_low != '1)
      fail($sformatf("NOW bits 4 to 0 never seen high %05b or low %05b in 25 reads", ~seen_high, ~seen_low));
  endtask

  function automatic bit register_mapped(input logic [9:0] address);
    return address <= 10'h002 || address inside {10'h010, 10'h011} || (address >= 10'h020 && address <= 10'h023)
        || (address >= 10'h030 && address <= 10'h038);
  endfunction

  localparam logic [9:0] mapped_samples [6] = '{REG_ID, REG_STATUS, REG_MOD_PERIOD, REG_CTX_LO, REG_ACCEPT, REG_CQE_COUNT};

  task automatic test_regs();
    int          queue;
    logic [63:0] ctx;
    logic [63:0] previous;
    logic [31:0] value;
    logic [31:0] earlier;

    // access during traffic
    set_period(500);
    workload_setup(0, 4);
    workload_fill(1200);
    repeat (50) @(posedge clk);
    reg_read_check(REG_ID, ID_VALUE);
    reg_write_check(REG_SCRATCH, 32'hA5C3_0F96, 1'b0);
    reg_read_check(REG_SCRATCH, 32'hA5C3_0F96);
    reg_read_check(REG_STATUS, 32'h1);
    reg_read_check(REG_MOD_PERIOD, 32'd500);
    reg_read(REG_ACCEPT, earlier);
    reg_read(REG_ACCEPT, value);
    if (value <= earlier)
      fail($sformatf("P0_ACCEPT did not advance during traffic (%0d then %0d)", earlier, value));
    reg_read(REG_NOW, earlier);
    reg_read(REG_NOW, value);
    if (value - earlier < 32'd4 || value - earlier > 32'd1000)
      fail($sformatf("NOW advanced by %0d between two reads", value - earlier));
    check_now_bits();
    queue = 3 + 8 * 200;
    context_write(queue, context_word(1'b1, 2, 7, 33, 9, 5, 12), 1'b0);
    context_check(queue, mirror[queue]);

    // every buffer code
    previous = mirror[queue];
    for (int code = 0; code < 16; code++) begin
      ctx = context_word(1'b1, code % 8, code, code, 1000 + code, 0, 1001 + code);
      ctx[59] = code[0];
      ctx[63:60] = 4'(code);
      context_write(queue, ctx, code >= 12);
      context_check(queue, code >= 12 ? previous : ctx);
      if (code < 12)
        previous = ctx;
    end

    // moderation period limit
    reg_write_check(REG_MOD_PERIOD, 32'h8000_0000, 1'b1);
    reg_write_check(REG_MOD_PERIOD, 32'hFFFF_FFFF, 1'b1);
    reg_read_check(REG_MOD_PERIOD, 32'd500);
    reg_write_check(REG_MOD_PERIOD, 32'h7FFF_FFFF, 1'b0);
    reg_read_check(REG_MOD_PERIOD, 32'h7FFF_FFFF);
    set_period(500);

    // undefined addresses, read-only registers, commands
    reg_read_refused(10'h003);
    reg_read_refused(10'h012);
    reg_read_refused(10'h024);
    reg_read_refused(10'h039);
    reg_read_refused(10'h100);
    reg_read_refused(10'h3FF);
    reg_write_check(10'h3FF, 32'h1234_5678, 1'b1);
    reg_write_check(REG_ID, 32'h0, 1'b1);
    reg_write_check(REG_STATUS, 32'h0, 1'b1);
    reg_write_check(REG_ACCEPT, 32'h0, 1'b1);
    reg_write_check(REG_CQE_COUNT, 32'h0, 1'b1);
    reg_write_check(REG_CTX_CMD, 32'd3, 1'b1);
    reg_write_check(REG_CTX_CMD, 32'd0, 1'b1);
    reg_read_check(REG_ID, ID_VALUE);
    reg_read_check(REG_CTX_CMD, 32'h0);
    context_check(queue, previous);

    // every unmapped address of the low map, and the map under each upper bit
    for (int address = 0; address < 64; address++)
      if (!register_mapped(10'(address)))
        reg_read_refused(10'(address));
    for (int bit_index = 6; bit_index < 10; bit_index++)
      foreach (mapped_samples[k])
        reg_read_refused(mapped_samples[k] | (10'd1 << bit_index));

    // unused bits read 0
    reg_write_check(REG_CTX_QUEUE, 32'hFFFF_FFFF, 1'b0);
    reg_read_check(REG_CTX_QUEUE, 32'h0000_1FFF);
    shadow_valid = 1'b0;
    reg_read_check(REG_STATUS, 32'h1);

    // statistics
    wait_completions();
    for (int n = 0; n < 4; n++) begin
      reg_read_check(REG_ACCEPT + 10'(2 * n), 32'(accept_total[n]));
      reg_read_check(REG_DROP + 10'(2 * n), 32'(drop_total[n]));
    end
    reg_read_check(REG_CQE_COUNT, 32'(cqe_total));
  endtask

  // Core reset in mid traffic. Valid stays high on every port, so the ready
  // flops decide alone whether a transfer happens.
  task automatic test_reset_core();
    logic [31:0] rdata;
    bit          error;
    bit          completed;
    set_period(300);
    for (int round = 0; round < 4; round++) begin
      workload_setup(4096 * round, 4);
      workload_fill(700);
      repeat (300 + 7 * round) @(posedge clk);
      retired_repost = 1'b0;
      @(posedge clk);
      core_reset_begin(0.25 * round);
      repeat (CORE_RESET_LEN) #(period_ns);
      fork
        core_reset_end();
        begin
          // access in the first cycle after the reset
          reg_access(1'b0, REG_MOD_PERIOD, '0, rdata, error, completed);
          if (completed && !error)
            fail("core access right after core reset did not give reg_error");
        end
      join
      wait_core_ready();

      // the held descriptors are the first after the clear, and drop
      while (accept_total[0] == 0)
        @(posedge clk);
      port_enable = 4'h0;
      post_enable = 1'b0;
      for (int n = 0; n < 4; n++)
        port_stream[n].delete();
      post_stream.delete();
      wait_port_drain();
      post_enable = 1'b1;
      port_enable = 4'hF;
      set_period(300);
      wait_completions();
      for (int n = 0; n < 4; n++)
        reg_read_check(REG_ACCEPT + 10'(2 * n), 32'(accept_total[n]));
    end
  endtask

  task automatic wait_port_drain();
    longint start;
    start = cycle;
    while ((port_sent[0].size() + port_sent[1].size() + port_sent[2].size() + port_sent[3].size()) > 0
           || held_valid[0] || held_valid[1] || held_valid[2] || held_valid[3] || held_post_valid)
      if (cycle - start < 10000)
        @(posedge clk);
      else
        break;
    repeat (POST_VISIBLE + 4) @(posedge clk);
  endtask


  // Management reset that cuts a core access after a chosen number of
  // management cycles. Returns once the next access has been checked.
  task automatic cut_access(input int steps, input bit cut_write);
    logic [31:0] rdata;
    bit          error;
    bit          completed;
    logic [31:0] queue_before;
    queue_before = 32'(100 + steps);
    reg_write_check(REG_CTX_QUEUE, queue_before, 1'b0);
    fork
      begin
        if (cut_write)
          reg_access(1'b1, REG_CTX_QUEUE, 32'(900 + steps), rdata, error, completed);
        else
          reg_access(1'b0, REG_MOD_PERIOD, '0, rdata, error, completed);
      end
      begin
        @(posedge mgmt_clk);
        repeat (steps) @(posedge mgmt_clk);
        #0.3;
        mgmt_reset();
      end
    join
    shadow_valid = 1'b0;

    // next access in the first management cycle after the reset
    if (cut_write) begin
      reg_access(1'b0, REG_MOD_PERIOD, '0, rdata, error, completed);
      if (completed && (error || rdata != 32'd700))
        fail($sformatf("access after a cut write (step %0d): %08h, reg_error %0d", steps, rdata, error));
      reg_read(REG_CTX_QUEUE, rdata);
      if (rdata != queue_before && rdata != 32'(900 + steps))
        fail($sformatf("cut write (step %0d) left CTX_QUEUE at %0d", steps, rdata));
    end else begin
      reg_access(1'b0, REG_CTX_QUEUE, '0, rdata, error, completed);
      if (completed && (error || rdata != queue_before))
        fail($sformatf("access after a cut read (step %0d): %08h, reg_error %0d", steps, rdata, error));
    end
  endtask

  task automatic test_reset_mgmt();
    logic [31:0] rdata;
    bit          error;
    bit          completed;
    int          length;
    longint      start;

    set_period(700);
    workload_setup(0, 4);
    workload_fill(3000);
    repeat (100) @(posedge clk);

    // management reset alone, then an access in its first cycle after
    @(posedge mgmt_clk);
    #1.1;
    mgmt_reset();
    reg_access(1'b0, REG_ID, '0, rdata, error, completed);
    if (!completed || error || rdata != ID_VALUE)
      fail("ID read right after management reset failed");
    reg_read_check(REG_MOD_PERIOD, 32'd700);

    // length of a core access in management cycles
    start = cycle;
    reg_read(REG_CTX_QUEUE, rdata);
    length = int'((cycle - start) * period_ns / 4.0) + 2;

    for (int steps = 0; steps <= length; steps++) begin
      cut_access(steps, 1'b0);
      cut_access(steps, 1'b1);
    end
    for (int n = 0; n < 4; n++)
      port_stream[n].delete();
    wait_completions();
    for (int n = 0; n < 4; n++)
      reg_read_check(REG_ACCEPT + 10'(2 * n), 32'(accept_total[n]));
  endtask

  task automatic test_reset_both();
    logic [31:0] rdata;
    bit          error;
    bit          completed;
    int          length;
    longint      start;

    // overlapping resets in mid traffic, core first and then management first
    for (int order = 0; order < 2; order++) begin
      set_period(300);
      workload_setup(4096 * order, 4);
      workload_fill(600);
      repeat (200 + 3 * order) @(posedge clk);
      retired_repost = 1'b0;
      fork
        begin
          @(posedge clk);
          if (order == 1)
            repeat (12) @(posedge clk);
          core_reset_begin(0.3);
          repeat (CORE_RESET_LEN) #(period_ns);
          core_reset_end();
        end
        begin
          @(posedge clk);
          if (order == 0)
            repeat (10) @(posedge clk);
          #1.3;
          mgmt_reset();
        end
      join
      reg_access(1'b0, REG_ID, '0, rdata, error, completed);
      if (!completed || error || rdata != ID_VALUE)
        fail("ID read right after overlapping resets failed");
      wait_core_ready();
      port_enable = 4'h0;
      post_enable = 1'b0;
      for (int n = 0; n < 4; n++)
        port_stream[n].delete();
      post_stream.delete();
      wait_port_drain();
      post_enable = 1'b1;
      port_enable = 4'hF;
      set_period(300);
      wait_completions();
    end

    // resets in each management cycle of a core access
    reg_write_check(REG_MOD_PERIOD, 32'd300, 1'b0);
    start = cycle;
    reg_read(REG_MOD_PERIOD, rdata);
    length = int'((cycle - start) * period_ns / 4.0) + 2;
    for (int steps = 0; steps <= length; steps++)
      for (int both = 0; both < 2; both++) begin
        reg_write_check(REG_CTX_QUEUE, 32'(200 + steps), 1'b0);
        fork
          begin
            reg_access(1'b0, REG_CTX_QUEUE, '0, rdata, error, completed);
            if (completed && !error && rdata != 32'(200 + steps))
              fail($sformatf("access cut by core reset (step %0d) gave %08h", steps, rdata));
          end
          begin
            @(posedge mgmt_clk);
            repeat (steps) @(posedge mgmt_clk);
            fork
              core_reset(0.1);
              if (both)
                mgmt_reset();
            join
          end
        join
        wait_core_ready();
        shadow_valid = 1'b0;
        reg_write_check(REG_CTX_QUEUE, 32'(300 + steps), 1'b0);
        reg_read_check(REG_CTX_QUEUE, 32'(300 + steps));
      end
    set_period(300);

    // traffic after the resets
    workload_setup(8192, 4);
    workload_fill(300);
    wait_completions();
  endtask

  function automatic int bank_queue(input int bank, input int macro, input int row);
    return bank + 4 * macro + 32 * row;
  endfunction

  // The same for the built bank count, where a bank has BANK_MACROS macros
  localparam int BANK_MACROS = 32 / NUM_BANKS;

  function automatic int macro_queue(input int bank, input int macro, input int row);
    return bank + NUM_BANKS * macro + 32 * row;
  endfunction

  // Each round posts the busy queue of every chosen bank once, after posts
  // to queues of that bank that are not cached. The busy queue has
  // one-stride buffers and nothing posted ahead, and a port sends to it all
  // along, so each placement shows whether the last post was seen in time.
  task automatic post_rounds(input int cold, input int gap, input bit [3:0] banks);
    post_request_t request;
    bit            busy;
    longint        start;

    for (int bank = 0; bank < 4; bank++)
      if (banks[bank])
        context_write(bank_queue(bank, 0, 150), context_word(1'b1, 0, 0, 28 + bank, 16'h1000, 0, 16'h1000), 1'b0);
    repeat (100) @(posedge clk);

    start = cycle + 10;
    for (int bank = 0; bank < 4; bank++)
      if (banks[bank])
        for (int step = 0; step < 64; step++)
          send(bank, bank_queue(bank, 0, 150), 64, step % 32);
    for (int round = 0; round < 16; round++)
      for (int bank = 0; bank < 4; bank++)
        if (banks[bank]) begin
          for (int index = 0; index <= cold; index++) begin
            busy = (index == cold);
            request.queue = 13'(busy ? bank_queue(bank, 0, 150)
                                     : bank_queue(bank, 1 + (round + index) % 7, 160 + (5 * round + index) % 16));
            request.producer = busy ? 16'h1000 + 16'(round + 1) : 16'(round + index + 1);
            request.not_before = start + round * gap;
            post_stream.push_back(request);
          end
        end
    wait_completions();
  endtask

  // One post at a time goes to a queue that is not cached, while each port
  // sends to a cached queue of its own bank. The table merges only in a
  // cycle without a lookup, so the ports pause every other cycle, or after
  // every third descriptor, and the table holds at most one post. One post
  // does not make the table nearly full, so every descriptor is granted at
  // once and placed 8 cycles later.
  task automatic lone_posts();
    for (int bank = 0; bank < 4; bank++)
      context_write(bank_queue(bank, 0, 151), context_word(1'b1, 0, 11, 28 + bank, 0, 0, 4), 1'b0);
    latency_check = 1'b1;
    for (int round = 0; round < 6; round++) begin
      for (int bank = 0; bank < 4; bank++)
        post(bank_queue(bank, 1 + round, 180 + round), round + 1);
      for (int step = 0; step < 12; step++) begin
        for (int bank = 0; bank < 4; bank++)
          send(bank, bank_queue(bank, 0, 151), 64, step);
        if (round % 2 == 0)
          repeat (2) @(posedge clk);
        else if (step % 3 == 2)
          repeat (5) @(posedge clk);
      end
    end
    wait_idle();
    latency_check = 1'b0;
    wait_completions();
  endtask

  // Posts to queues that have left the cache wait in the post table and are
  // written into the macro. Each bank's last lookup is left on another macro
  // and row, and the producer values cross bit 11.
  task automatic test_posts();
    int          target;
    logic [15:0] wqe;

    // posts stored in free macro cycles
    set_period(400);
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 4; index++) begin
        wqe = 16'h0F80 + 16'(8 * index + bank);
        context_write(bank_queue(bank, 2 * index, 40 + index),
                      context_word(1'b1, 0, 2, 20 + bank, int'(wqe), 0, int'(wqe)), 1'b0);
      end
      for (int index = 0; index < 12; index++)
        context_write(bank_queue(bank, 2 * (index % 4) + 1, 60 + index),
                      context_word(1'b1, 0, 2, 20 + bank, 0, 0, 0), 1'b0);
    end
    repeat (100) @(posedge clk);
    for (int bank = 0; bank < 4; bank++)
      for (int index = 0; index < 4; index++) begin
        target = bank_queue(bank, 2 * index, 40 + index);
        post(target, int'(mirror[target][31:16]) + 2);
      end
    wait_idle();
    for (int bank = 0; bank < 4; bank++)
      for (int index = 0; index < 4; index++)
        context_check(bank_queue(bank, 2 * index, 40 + index), mirror[bank_queue(bank, 2 * index, 40 + index)]);

    // posts that queue in the table behind lookups of disabled queues
    for (int bank = 0; bank < 4; bank++)
      for (int index = 0; index < 4; index++) begin
        wqe = 16'h0FC0 + 16'(8 * index + bank);
        context_write(bank_queue(bank, 2 * index + 1, 44 + index),
                      context_word(1'b1, 0, 2, 20 + bank, int'(wqe), 0, int'(wqe)), 1'b0);
      end
    for (int bank = 0; bank < 4; bank++)
      for (int index = 0; index < 12; index++)
        context_write(bank_queue(bank, index % 8, 70 + index), context_word(1'b1, 0, 2, 20 + bank, 0, 0, 0), 1'b0);
    repeat (100) @(posedge clk);
    for (int bank = 0; bank < 4; bank++) begin
      for (int step = 0; step < 12; step++)
        for (int port = 0; port < 4; port++)
          send(port, bank_queue(bank, (step + port) % 8, 200 + step), 64, 0);
      repeat (4) @(posedge clk);
      for (int index = 0; index < 4; index++) begin
        target = bank_queue(bank, 2 * index + 1, 44 + index);
        post(target, int'(mirror[target][31:16]) + 3);
      end
      wait_idle();
    end
    for (int bank = 0; bank < 4; bank++)
      for (int index = 0; index < 4; index++)
        context_check(bank_queue(bank, 2 * index + 1, 44 + index), mirror[bank_queue(bank, 2 * index + 1, 44 + index)]);

    // descriptors use the merged buffers
    for (int step = 0; step < 10; step++)
      for (int bank = 0; bank < 4; bank++)
        send(bank, bank_queue(bank, 2 * (step % 4), 40 + step % 4), 64 + 40 * step, step);
    wait_completions();

    // misses on every lookup, with each retired buffer posted again
    for (int bank = 0; bank < 4; bank++)
      for (int index = 0; index < 16; index++) begin
        wqe = 16'h07FC - 16'(index % 8);
        context_write(bank_queue(bank, index % 8, 80 + index),
                      context_word(1'b1, 0, index % 2, 24 + bank, int'(wqe), 0, int'(wqe) + 4), 1'b0);
      end
    repeat_posts(4);
    repost_spread = 7;
    for (int step = 0; step < 200; step++)
      for (int port = 0; port < 4; port++)
        send(port, bank_queue(port, (step + port) % 8, 80 + (step + port) % 16), 64 * (1 + step % 2), step % 32);
    wait_completions();
    retired_repost = 1'b0;
    repost_spread = 0;
    for (int bank = 0; bank < 4; bank++)
      for (int index = 0; index < 16; index += 5)
        context_check(bank_queue(bank, index % 8, 80 + index), mirror[bank_queue(bank, index % 8, 80 + index)]);

    // lone posts to queues that are not cached
    lone_posts();

    // busy queues posted among posts that wait in the tables
    // Rounds are kept sparse enough for the tables here, and the denser
    // rounds of test_post_pressure follow at the end of the run. Each pair of
    // banks also takes rounds at the two closest spacings that the RTL before
    // the fix of V2 passed, 2 cold posts 7 cycles apart and 1 cold post 6
    // cycles apart, so that a bank that asks for idle cycles one table entry
    // late is seen to miss the bound. The pairs run apart because posts to
    // four banks share the post register and space each other out.
    post_rounds(2, 12, 4'hF);
    post_rounds(2, 7, 4'hC);
    post_rounds(1, 6, 4'hC);
    post_rounds(2, 7, 4'h3);
    post_rounds(1, 6, 4'h3);

    // context write after the last post
    // No other post is sent until the checks below, so a post that stays
    // offered to its bank after the transfer would land again behind the
    // write.
    target = bank_queue(2, 5, 90);
    context_write(target, context_word(1'b1, 0, 2, 22, 16'h0300, 0, 16'h0300), 1'b0);
    post(target, 16'h0304);
    wait_idle();
    context_check(target, mirror[target]);
    context_write(target, context_word(1'b1, 0, 2, 22, 16'h0300, 0, 16'h0301), 1'b0);
    repeat (40) @(posedge clk);
    context_check(target, mirror[target]);
    for (int step = 0; step < 6; step++)
      send(2, target, 64, step);
    wait_completions();
    context_check(target, mirror[target]);
  endtask

  // Bank 1 alone takes rounds of posts closer together than its post table
  // can drain. The rounds close test=posts and also run on their own as
  // test=post_pressure. Without the fix of V2 a refused post waits in the
  // skid past the visibility bound and the busy queue misses it.
  task automatic test_post_pressure();
    set_period(400);
    post_rounds(2, 4, 4'h2);
    post_rounds(3, 6, 4'h2);
  endtask

  // All four ports complete to one CQ in the same cycle, so lines take
  // several mini-CQEs per cycle and close on the eighth slot or a retire in
  // the middle of a cycle's group.
  task automatic test_shared_cq();
    set_period(4000);
    timer_bound_strict = 1'b1;
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 4; index++)
        context_write(bank_queue(port, index, 100 + index),
                      context_word(1'b1, 0, index < 2 ? 11 : 3, 9 + index / 2, 0, 0, 4), 1'b0);
    repeat_posts(4);

    // ports in step
    for (int step = 0; step < 400; step++)
      for (int port = 0; port < 4; port++)
        send(port, bank_queue(port, step % 4, 100 + step % 4),
             (step % 4 < 2) ? 64 : 64 * (1 + (step * 7 + port * 3) % 9), step % 32);
    wait_completions();

    // ports out of step, cqe_ready random
    random_cqe_ready = 1'b1;
    for (int step = 0; step < 400; step++)
      for (int port = 0; port < 4; port++)
        send(port, bank_queue(port, (step + port) % 4, 100 + (step + port) % 4),
             64 * (1 + (step + port) % 5), step % 32);
    wait_idle();
    random_cqe_ready = 1'b0;
    wait_completions();
    retired_repost = 1'b0;
  endtask

  function automatic int unsigned draw(inout int unsigned state, input int unsigned range);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state % (range + 1);
  endfunction

  // Batches close on their timers while cqe_ready is held low, so closed
  // lines fill the merger, open batches spill, and the sweep closes them.
  task automatic test_spills();
    int          queue;
    int unsigned state;
    timer_bound_strict = 1'b1;
    set_period(200);
    for (int index = 0; index < 20; index++)
      context_write(bank_queue(index % 4, (index / 4) % 8, 120 + index / 32),
                    context_word(1'b1, 0, 11, 160 + index, 0, 0, 50), 1'b0);
    for (int round = 0; round < 6; round++) begin
      for (int burst = 0; burst < 3; burst++) begin
        for (int index = 0; index < 20; index++)
          send(index % 4, bank_queue(index % 4, (index / 4) % 8, 120 + index / 32), 64, round + burst);
        wait_idle();
        repeat (60 + 40 * round) @(posedge clk);
        if (burst == 0)
          cqe_hold = 1'b1;
      end
      repeat (300 + 150 * round) @(posedge clk);
      cqe_hold = 1'b0;
      wait_completions();
    end
    timer_bound_strict = 1'b0;

    // more CQs than lines, with cqe_ready held low in bursts
    set_period(500);
    for (int index = 0; index < 40; index++)
      context_write(bank_queue(index % 4, (index / 4) % 8, 130 + index / 32),
                    context_word(1'b1, 0, 4, 200 + index, 0, 0, 4), 1'b0);
    repeat_posts(4);
    for (int round = 0; round < 24; round++) begin
      for (int index = 0; index < 40; index++) begin
        queue = (index * 7 + round * 3) % 40;
        send(queue % 4, bank_queue(queue % 4, (queue / 4) % 8, 130 + queue / 32), 64 * (1 + (round + index) % 3), round);
      end
      cqe_hold = (round % 3 != 2);
      repeat (40 + 20 * (round % 5)) @(posedge clk);
    end
    wait_idle();
    cqe_hold = 1'b0;
    wait_completions();
    retired_repost = 1'b0;

    // hot CQs reloaded from the pending array
    // Two packets in three go to four hot queues with small buffers, so a
    // batch reloaded from the pending array closes while cqe_ready is held
    // and a newer line of its CQ can be chosen for eviction. The traffic
    // comes from its own generator, so it does not depend on the earlier
    // phases, and its start value is one seen to reach that case.
    set_period(300);
    state = 32'd7;
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = 0; index < 24; index++)
        context_write(bank_queue(index % 4, (index / 4) % 8, 140),
                      context_word(1'b1, 0, 2 - pass, 100 + index, 0, 0, 4), 1'b0);
      repeat_posts(4);
      for (int round = 0; round < 40; round++) begin
        for (int step = 0; step < 24; step++) begin
          queue = (draw(state, 2) == 0) ? draw(state, 23) : draw(state, 3);
          send(draw(state, 3), bank_queue(queue % 4, (queue / 4) % 8, 140), 64 * (1 + draw(state, 1)), step);
        end
        cqe_hold = 1'b1;
        repeat (100) @(posedge clk);
        cqe_hold = 1'b0;
        repeat (draw(state, 30)) @(posedge clk);
      end
      wait_completions();
      retired_repost = 1'b0;
    end

    // spilled CQs reopened from one port
    // Port 2 alone sends to the 40 queues of the CQs above, so that batches
    // spill, are reopened from the pending array by the same lane and close
    // full before their deadlines.
    set_period(400);
    for (int round = 0; round < 8; round++)
      for (int queue = 0; queue < 40; queue++)
        send(2, bank_queue(queue % 4, (queue / 4) % 8, 130 + queue / 32), 64, round);
    wait_completions();

    // spilled batch reloaded after the period is lowered
    test_spill_period();

    // spilled batch due while every line is held
    test_timer_starved();
  endtask

  // --------------------------------------------------------------------------
  // Faults at the ports
  // --------------------------------------------------------------------------

  // The traffic generators below step on the falling edge of clk, so that
  // the drivers take what they queue at the next rising edge in any
  // simulator and the traffic does not depend on the order of processes.

  // traffic settings, from plusargs
  int unsigned thrash_start;
  int          thrash_cycles;
  int          load_percent;
  int          offer_count;
  int          offer_period;
  int          offer_hold;
  int          idle_post_count;

  // Four ports and the post port work on fourteen queues of one context
  // macro, so the bank's cache thrashes while posts land on its entries.
  // Queue 24 + 32 * row lies in macro 6 of bank 0 with four banks and in
  // macro 3 with eight. Every placement and the final contexts are checked
  // against the mirror, so an entry filled over another queue's context
  // shows at the ports with assertions off as well.
  task automatic test_thrash_posts();
    int          queues [14];
    int          queue;
    int          length;
    int unsigned state;

    // The fault needs an exact sequence of cycles, so the core starts from
    // a reset wherever the test runs, and the same start value gives the
    // same traffic.
    core_reset(0.0);
    wait_core_ready();

    set_period(120);
    for (int index = 0; index < 14; index++) begin
      queues[index] = 24 + 32 * (1 + 3 * index);
      context_write(queues[index], context_word(1'b1, 0, 5 + index % 4, 40 + index, 0, 0, 40), 1'b0);
    end
    repeat (20) @(posedge clk);

    state = thrash_start;
    for (int step = 0; step < thrash_cycles; step++) begin
      @(negedge clk);
      for (int port = 0; port < 4; port++)
        if (port_stream[port].size() == 0) begin
          queue = queues[draw(state, 13)];
          length = int'(draw(state, 399));
          send(port, queue, length, step % 32);
        end
      if (post_stream.size() == 0 && draw(state, 99) < 45) begin
        queue = queues[draw(state, 13)];
        post(queue, int'(mirror[queue][31:16]) + 1 + int'(draw(state, 29)));
      end
    end
    for (int n = 0; n < 4; n++)
      port_stream[n].delete();
    wait_completions();
    foreach (queues[index])
      context_check(queues[index], mirror[queues[index]]);
  endtask

  // A batch spills with the deadline of MOD_PERIOD 3000, the period is then
  // lowered to 100, and the batch takes a line again. It must not close on
  // its timer before the deadline it took at its first mini-CQE.
  task automatic test_spill_period();
    int first_queue;

    set_period(3000);
    first_queue = macro_queue(0, 0, 240);
    context_write(first_queue, context_word(1'b1, 0, 11, 0, 0, 0, 50), 1'b0);
    for (int cq = 1; cq <= 40; cq++)
      context_write(6000 + cq, context_word(1'b1, 0, 11, cq, 0, 0, 50), 1'b0);
    repeat (20) @(posedge clk);

    send(0, first_queue, 64, 1);
    repeat (30) @(posedge clk);
    for (int cq = 1; cq <= 40; cq++)
      send(cq % 4, 6000 + cq, 64, 2);
    repeat (60) @(posedge clk);
    set_period(100);
    repeat (40) @(posedge clk);
    send(0, first_queue, 64, 3);

    // the batches of the old period close about 3000 cycles after opening
    repeat (3000) @(posedge clk);
    wait_completions();
  endtask

  // Open batches of 24 other CQs take every line and evict the batch of CQ
  // 250, which then falls due with no line of its own. Its timer request must
  // wait until an eviction frees a line, and the batch must close within the
  // bound. A new CQ takes a line every 100 cycles, so that a request given up
  // for want of a line would find none in the next rounds of the sweep
  // either. The other CQs open at MOD_PERIOD 2500 and do not fall due before
  // the new CQs stop.
  task automatic test_timer_starved();
    int quiet;

    set_period(400);
    timer_bound_strict = 1'b1;
    quiet = macro_queue(0, 1, 250);
    context_write(quiet, context_word(1'b1, 0, 11, 250, 0, 0, 50), 1'b0);
    for (int index = 0; index < 39; index++)
      context_write(cq_queue(index), context_word(1'b1, 0, 11, index, 0, 0, 50), 1'b0);
    repeat (20) @(posedge clk);

    @(negedge clk);
    send(0, quiet, 64, 1);
    send(0, quiet, 64, 2);
    wait_idle();
    set_period(2500);

    // every line held
    @(negedge clk);
    for (int index = 0; index < 24; index++)
      send(index % 4, cq_queue(index), 64, 3);
    for (int step = 0; step < 1500; step++) begin
      @(negedge clk);
      if (step % 100 == 99)
        send(step / 100 % 4, cq_queue(24 + step / 100), 64, 4);
    end
    wait_completions();
    timer_bound_strict = 1'b0;
  endtask

  // Each port offers a 64-byte descriptor with the given chance in percent
  // in every cycle, to its own 64 of the 256 CQ-rate queues in turn. At
  // MOD_PERIOD 300 nearly every batch closes on its timer while evictions
  // keep the batch-state macro and the timer request busy. Late closes
  // count in timer_late_max, and fail the run when strict is set.
  task automatic timer_load(input int percent, input int cycles, input bit strict);
    int          next_index [4];
    int unsigned state;
    int          late_before;

    set_period(300);
    timer_bound_strict = strict;
    late_before = timer_late_closes;
    state = 32'd11;
    next_index = '{0, 0, 0, 0};
    fork
      measure_window(0, cycles);
      for (int step = 0; step < cycles; step++) begin
        @(negedge clk);
        for (int port = 0; port < 4; port++)
          if (draw(state, 99) < percent) begin
            send(port, cq_queue(port + 4 * next_index[port]), 64, 1);
            next_index[port] = (next_index[port] + 1) % 64;
          end
      end
    join
    wait_completions();
    timer_bound_strict = 1'b0;
    $display("timer load of %0d%% a port: %0d late timer closes, timer_late_max %0d",
             percent, timer_late_closes - late_before, timer_late_max);
  endtask

  task automatic test_timer_load();
    set_period(300);
    for (int index = 0; index < 256; index++)
      context_write(cq_queue(index), context_word(1'b1, 0, 11, index, 0, 0, 50), 1'b0);
    timer_load(load_percent, 12000, 1'b1);
  endtask

  // Port N alone sends to four queues of macro 0 of bank N in every cycle,
  // for each port N of the set, so every lookup after the first four hits.
  // From cycle 300 on, posts go with the given chance in percent a cycle to
  // each of these banks, to 64 queues of its other macros, which no lookup
  // reads. Posts at any rate are not bank contention, so every placement
  // must leave 8 cycles after its acceptance.
  //
  // With same_macro set, the posts go to macro 0 instead, one in 16 to the
  // four busy queues and the rest to 60 queues that are not cached. Each of
  // those takes a read and a write of the macro that the hits leave free,
  // so a post in every cycle asks more of it than it can serve.
  task automatic lone_port_posts(input bit [3:0] ports, input int percent, input int unsigned seed,
                                 input bit same_macro);
    int          hot [4][4];
    int          sent [4];
    int unsigned state;
    int          target;
    longint      posts_taken;
    string       name;

    set_period(400);
    for (int port = 0; port < 4; port++)
      if (ports[port])
        for (int index = 0; index < 4; index++) begin
          hot[port][index] = macro_queue(port, 0, 200 + index);
          context_write(hot[port][index], context_word(1'b1, 0, 11, 60 + 4 * port + index, 0, 0, 50), 1'b0);
        end
    repeat (20) @(posedge clk);

    latency_check = 1'b1;
    latency_max = 0;
    state = seed;
    sent = '{0, 0, 0, 0};
    for (int step = 0; step < 3300; step++) begin
      @(negedge clk);
      if (step == 300)
        posts_taken = post_total;
      for (int port = 0; port < 4; port++)
        if (ports[port] && port_stream[port].size() == 0) begin
          send(port, hot[port][sent[port] % 4], 64, sent[port] % 32);
          sent[port]++;
        end
      for (int port = 0; port < 4; port++)
        if (ports[port] && step >= 300 && draw(state, 99) < percent) begin
          target = int'(draw(state, 63));
          if (!same_macro)
            post(macro_queue(port, 1 + target % (BANK_MACROS - 1), 230 + target / (BANK_MACROS - 1)),
                 int'(draw(state, 65535)));
          else if (target < 4)
            post(hot[port][target], int'(mirror[hot[port][target]][31:16]) + 1 + int'(draw(state, 999)));
          else
            post(macro_queue(port, 0, 120 + target), int'(draw(state, 65535)));
        end
    end
    posts_taken = post_total - posts_taken;
    for (int port = 0; port < 4; port++)
      port_stream[port].delete();
    wait_idle();
    latency_check = 1'b0;
    name = ($countones(ports) == 1) ? "lone port with posts" : "lone ports with posts";
    if (same_macro)
      name = {name, " to macro 0"};
    $display("%s: longest latency %0d cycles", name, latency_max);
    $display("%s: %0.3f posts accepted per cycle from cycle 300", name, real'(posts_taken) / 3000.0);
    wait_completions();
  endtask

  function automatic bit ports_started(input bit [3:0] ports);
    for (int port = 0; port < 4; port++)
      if (ports[port] && port_sent[port].size() > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Port N alone sends to 16 queues of bank N, spread evenly over macros 0
  // to macros - 1 (every macro of the bank unless fewer are given), for each
  // port N of the set, and each descriptor goes to a queue whose macro none
  // of the three before it on that port used. Each macro then has three
  // cycles in four for its write-backs, so every port must keep one
  // descriptor per cycle and the latency of 8 cycles.
  //
  // A single port completes to a CQ per queue. Several ports complete to a
  // CQ each, so that the merger closes full batches and never holds the
  // ports back.
  //
  // With posts set, a post is offered in every cycle from the first
  // acceptance to the end of the window, to the banks of the set in turn.
  // Every other post goes to one of the queues in use, with its producer
  // ahead of the queue's WQE index so that its descriptors still place, and
  // the rest go to 64 other queues of the bank over all its macros. Posts
  // are not contention, so the rate and latency bounds are unchanged.
  task automatic lone_port_spread(input bit in_turn, input bit [3:0] ports, input int unsigned start,
                                  input bit posts, input int macros = BANK_MACROS);
    int          queues [4][16];
    int          recent [4][3];
    int          index;
    int unsigned state;
    bit          one_port;
    string       name;
    real         rate;
    int          bank;
    int          target;
    int          posted;
    longint      accepts;
    longint      drops;

    set_period(400);
    one_port = ($countones(ports) == 1);
    for (int port = 0; port < 4; port++)
      if (ports[port])
        for (index = 0; index < 16; index++) begin
          queues[port][index] = macro_queue(port, index % macros, 220 + index / macros);
          context_write(queues[port][index],
                        context_word(1'b1, 0, 11, one_port ? 64 + index : 80 + port, 0, 0, 50), 1'b0);
        end
    repeat (20) @(posedge clk);

    state = start;
    for (int port = 0; port < 4; port++)
      recent[port] = '{-1, -1, -1};
    for (int step = 0; step < 2400; step++)
      for (int port = 0; port < 4; port++)
        if (ports[port]) begin
          if (in_turn) begin
            index = step % 16;
          end else begin
            do
              index = int'(draw(state, 15));
            while ((index % macros) inside {recent[port][0], recent[port][1], recent[port][2]});
          end
          recent[port] = '{index % macros, recent[port][0], recent[port][1]};
          send(port, queues[port][index], 64, step % 32);
        end

    latency_check = 1'b1;
    latency_max = 0;
    accepts = 0;
    drops = 0;
    for (int port = 0; port < 4; port++) begin
      accepts -= accept_total[port];
      drops -= drop_total[port];
    end
    while (!ports_started(ports))
      @(posedge clk);

    bank = 3;
    posted = 0;
    fork
      measure_window(200 - 1, 2000);
      for (int step = 0; posts && step < 200 + 2000; step++) begin
        @(negedge clk);
        if (post_stream.size() == 0) begin
          do
            bank = (bank + 1) % 4;
          while (!ports[bank]);
          if (posted % 2 == 0) begin
            target = queues[bank][draw(state, 15)];
            post(target, int'(mirror[target][31:16]) + 1 + int'(draw(state, 999)));
          end else begin
            target = int'(draw(state, 63));
            post(macro_queue(bank, target % BANK_MACROS, 230 + target / BANK_MACROS), int'(draw(state, 65535)));
          end
          posted++;
        end
      end
    join

    name = one_port ? (in_turn ? "lone_port_in_turn" : "lone_port_spread")
                    : (in_turn ? "lone_ports_in_turn" : "lone_ports_spread");
    if (posts)
      name = (one_port && !in_turn) ? "posts_spread" : {name, "_posts"};
    if (macros != BANK_MACROS)
      name = $sformatf("%s_%0d_macros", name, macros);
    $display("RATE %s %0.3f", name, window_rate(2000));
    for (int port = 0; port < 4; port++)
      if (ports[port]) begin
        rate = real'(window_port_accepts[port]) / 2000.0;
        if (!one_port)
          $display("RATE %s_port%0d %0.3f", name, port, rate);
        if (rate < 0.99)
          fail($sformatf("%s: port %0d takes %0.3f descriptors per cycle alone on its own bank, at least 0.99 expected",
                         name, port, rate));
      end
    wait_idle();
    latency_check = 1'b0;
    $display("%s: longest latency %0d cycles", name, latency_max);
    if (posts) begin
      for (int port = 0; port < 4; port++) begin
        accepts += accept_total[port];
        drops += drop_total[port];
      end
      $display("%s: %0.3f posts accepted per cycle in the window, %0d of %0d descriptors dropped",
               name, real'(window_posts) / 2000.0, drops, accepts);
    end
    wait_completions();
  endtask

  // Port 0 alone on bank 0 first, then every port alone on its own bank,
  // all four at once, which is four descriptors a cycle. Posts go at one in
  // four cycles to each bank.
  task automatic test_lone_port();
    lone_port_posts(4'b0001, 25, 5, 1'b0);
    lone_port_spread(1'b0, 4'b0001, 9, 1'b0);
    lone_port_spread(1'b1, 4'b0001, 9, 1'b0);
    lone_port_posts(4'b1111, 25, 5, 1'b0);
    lone_port_spread(1'b0, 4'b1111, 9, 1'b0);
  endtask

  // The random spread of port 0 alone, straight after reset rather than on
  // the state that earlier rounds leave.
  task automatic test_lone_port_fresh();
    lone_port_spread(1'b0, 4'b0001, 3, 1'b0);
  endtask

  // Port 0 alone with posts at one in four cycles, the first round of
  // lone_port on its own
  task automatic test_posts_dense();
    lone_port_posts(4'b0001, 25, 5, 1'b0);
  endtask

  // Port 0 alone with posts at one in two cycles, with the draw seed 4.
  // Posts are not contention, so every placement must leave within 8
  // cycles, at four and at eight banks.
  task automatic test_posts_half();
    lone_port_posts(4'b0001, 50, 4, 1'b0);
  endtask

  // Posts in every cycle, to port 0's bank alone and then to the banks of
  // all four ports
  task automatic test_posts_full();
    lone_port_posts(4'b0001, 100, 4, 1'b0);
    lone_port_posts(4'b1111, 100, 5, 1'b0);
  endtask

  // The random spread of port 0 with a post in every cycle to bank 0
  task automatic test_posts_spread();
    lone_port_spread(1'b0, 4'b0001, 9, 1'b1);
  endtask

  // Port 2 alone takes four macros of bank 2 in turn, then every port takes
  // four macros of its own bank in turn, all four at once. The fourth lookup
  // after a miss reads that miss's macro in the cycle in which its
  // write-back would land, so the write-back must copy its other pick.
  task automatic test_four_macros();
    lone_port_spread(1'b1, 4'b0100, 9, 1'b0, 4);
    lone_port_spread(1'b1, 4'b1111, 9, 1'b0, 4);
  endtask

  // Port 2 alone, spread at random over four macros of its bank, with a post
  // in every cycle, for start values 1 to 32 in turn. Posts and spread
  // misses are not contention, so every placement must leave within 8 cycles
  // at one descriptor per cycle. A core reset comes before each round,
  // because rounds run back to back start from another cache state and miss
  // write-back pick cases that their start values reach from reset.
  task automatic test_posts_spread_four();
    int errors;

    for (int unsigned start = 1; start <= 32; start++) begin
      if (start > 1) begin
        core_reset(0.0);
        wait_core_ready();
      end
      errors = error_count;
      lone_port_spread(1'b0, 4'b0100, start, 1'b1, 4);
      $display("posts_spread_four start %0d: %0.3f descriptors per cycle, longest latency %0d cycles, %0d errors",
               start, real'(window_port_accepts[2]) / 2000.0, latency_max, error_count - errors);
    end
  endtask

  // Port 0 on four queues of macro 0, with posts in every cycle to the same
  // macro
  task automatic test_posts_hot();
    lone_port_posts(4'b0001, 100, 4, 1'b1);
  endtask

  // Each port sends a 64-byte descriptor in every cycle to 64 queues of
  // macro 2 of its own bank in turn, so banks 0 to 3 miss on every lookup and
  // are all under contention. A post is offered in every cycle to one of 32
  // idle queues of each of these banks, drawn at random, with the producer
  // index of that queue one higher each time. The idle queues lie in the busy
  // macro in the first round and over all macros of the bank in the second,
  // where some posts wait for the busy macro and some for free ones.
  // post_ready must come back within POST_READY_LOW_MAX cycles, and every
  // idle queue must read back with the last index posted to it. The second
  // round takes fresh rows for its idle queues.
  task automatic contention_round(input int round, input int cycles, input int unsigned seed);
    int          busy [4][64];
    int          idle [4][32];
    int          posted [4][32];
    int          sent [4];
    int          bank;
    int          index;
    int unsigned state;
    longint      posts_before;
    longint      accepts [4];

    set_period(300);

    // contexts
    for (bank = 0; bank < 4; bank++) begin
      for (index = 0; index < 64; index++) begin
        busy[bank][index] = macro_queue(bank, 2, 10 + index);
        context_write(busy[bank][index], context_word(1'b1, 0, 11, 40 + bank, 0, 0, 200), 1'b0);
      end
      for (index = 0; index < 32; index++) begin
        idle[bank][index] = (round == 0) ? macro_queue(bank, 2, 200 + index)
                                         : macro_queue(bank, index % BANK_MACROS, 232 + index / BANK_MACROS);
        posted[bank][index] = 0;
        context_write(idle[bank][index], context_word(1'b1, 0, 11, 40 + bank, 0, 0, 0), 1'b0);
      end
    end
    repeat (20) @(posedge clk);

    // traffic
    state = seed;
    sent = '{0, 0, 0, 0};
    posts_before = post_total;
    for (int port = 0; port < 4; port++)
      accepts[port] = -accept_total[port];
    for (int step = 0; step < cycles; step++) begin
      @(negedge clk);
      for (int port = 0; port < 4; port++)
        if (port_stream[port].size() == 0) begin
          send(port, busy[port][sent[port] % 64], 64, sent[port] % 32);
          sent[port]++;
        end
      if (post_stream.size() == 0) begin
        bank = int'(draw(state, 3));
        index = int'(draw(state, 31));
        posted[bank][index]++;
        post(idle[bank][index], posted[bank][index]);
      end
    end
    for (int port = 0; port < 4; port++)
      port_stream[port].delete();
    wait_completions();
    for (int port = 0; port < 4; port++)
      accepts[port] += accept_total[port];
    $display("posts_under_contention round %0d: %0d posts taken in %0d cycles, ports took %0d %0d %0d %0d descriptors",
             round, post_total - posts_before, cycles, accepts[0], accepts[1], accepts[2], accepts[3]);

    // every post reached its context
    for (bank = 0; bank < 4; bank++)
      for (index = 0; index < 32; index++)
        context_check(idle[bank][index], context_word(1'b1, 0, 11, 40 + bank, 0, 0, posted[bank][index]));
  endtask

  // Both rounds, with every low run of post_ready timed
  task automatic test_posts_under_contention();
    bit     traffic_done;
    int     round;
    longint low_run;
    longint low_start;
    longint low_max [2];
    longint low_max_start [2];

    traffic_done = 1'b0;
    round = 0;
    low_run = 0;
    low_max = '{0, 0};
    low_max_start = '{0, 0};
    fork
      // post_ready low runs
      while (!traffic_done) begin
        @(posedge clk);
        if (post_ready !== 1'b1) begin
          if (low_run == 0)
            low_start = cycle;
          low_run++;
          if (low_run > low_max[round]) begin
            low_max[round] = low_run;
            low_max_start[round] = low_start;
          end
        end else begin
          low_run = 0;
        end
      end

      begin
        contention_round(0, 10000, 32'd29);
        round = 1;
        contention_round(1, 10000, 32'd31);
        traffic_done = 1'b1;
      end
    join

    $display("FIGURE post_ready_low_max_contention %0d", (low_max[0] > low_max[1]) ? low_max[0] : low_max[1]);
    for (int k = 0; k < 2; k++) begin
      $display("posts_under_contention round %0d: post_ready low for at most %0d cycles", k, low_max[k]);
      if (low_max[k] > POST_READY_LOW_MAX)
        fail($sformatf("post_ready low for %0d cycles from cycle %0d in round %0d, at most %0d allowed",
                       low_max[k], low_max_start[k], k, POST_READY_LOW_MAX));
    end
  endtask

  // Port 1 sends to 64 queues of macro 2 of bank 1 in every cycle, so that
  // macro misses on every lookup, while port 0 runs the workload's traffic
  // alone on bank 0 with each retired buffer posted again, four ahead. At
  // cycle 1000 of the traffic two posts go to idle queues of the busy macro
  // and wait in bank 1's post table. Posts are not contention, so post_ready
  // must come back within POST_READY_LOW_MAX cycles and port 0 must drop
  // nothing. The traffic ends once port 0 has taken 8000 descriptors after
  // the two posts, which is about 9000 cycles.
  task automatic test_posts_beside_contention();
    int     busy [64];
    int     idle [2];
    int     lone [8];
    int     sent [2];
    int     step;
    bit     idle_taken [2];
    longint idle_cycle [2];
    bit     traffic_done;
    longint traffic_start;
    longint low_run;
    longint low_start;
    longint low_max;
    longint low_max_start;
    longint mark;
    longint drops;
    longint accepts;
    longint busy_accepts;

    traffic_done = 1'b0;
    idle_taken = '{1'b0, 1'b0};
    low_run = 0;
    low_max = 0;
    low_max_start = 0;
    fork
      // post_ready low runs and the two idle posts
      while (!traffic_done) begin
        @(posedge clk);
        if (post_ready !== 1'b1) begin
          if (low_run == 0)
            low_start = cycle;
          low_run++;
          if (low_run > low_max) begin
            low_max = low_run;
            low_max_start = low_start;
          end
        end else begin
          low_run = 0;
        end
        if (post_valid && post_ready === 1'b1)
          for (int k = 0; k < 2; k++)
            if (post_data[12:0] == 13'(idle[k]) && !idle_taken[k]) begin
              idle_taken[k] = 1'b1;
              idle_cycle[k] = cycle;
            end
      end

      begin
        set_period(300);

        // contexts
        for (int index = 0; index < 64; index++) begin
          busy[index] = macro_queue(1, 2, 10 + index);
          context_write(busy[index], context_word(1'b1, 0, 11, 40, 0, 0, 200), 1'b0);
        end
        for (int k = 0; k < 2; k++) begin
          idle[k] = macro_queue(1, 2, 200 + k);
          context_write(idle[k], context_word(1'b1, 0, 11, 40, 0, 0, 0), 1'b0);
        end
        for (int index = 0; index < 8; index++) begin
          lone[index] = macro_queue(0, index % BANK_MACROS, 100 + index / BANK_MACROS);
          context_write(lone[index], context_word(1'b1, 0, 9, index / 2, 0, 0, 4), 1'b0);
        end
        repeat_posts(4);
        repeat (20) @(posedge clk);

        // traffic
        drops = -drop_total[0];
        accepts = -accept_total[0];
        busy_accepts = -accept_total[1];
        sent = '{0, 0};
        mark = 0;
        step = 0;
        traffic_start = cycle + 1;
        while (step <= 1000 || accept_total[0] - mark < 8000) begin
          @(negedge clk);
          if (step == 1000) begin
            post(idle[0], 1);
            post(idle[1], 1);
            mark = accept_total[0];
          end
          if (port_stream[0].size() == 0) begin
            send(0, lone[sent[0] % 8], 1500, sent[0] % 32);
            sent[0]++;
          end
          if (port_stream[1].size() == 0) begin
            send(1, busy[sent[1] % 64], 64, sent[1] % 32);
            sent[1]++;
          end
          step++;
        end
        port_stream[0].delete();
        port_stream[1].delete();
        wait_completions();
        retired_repost = 1'b0;
        drops += drop_total[0];
        accepts += accept_total[0];
        busy_accepts += accept_total[1];
        traffic_done = 1'b1;
      end
    join

    $display("FIGURE post_ready_low_max %0d", low_max);
    $display("posts_beside_contention: traffic from cycle %0d, port 0 dropped %0d of %0d descriptors, port 1 took %0d",
             traffic_start, drops, accepts, busy_accepts);
    if (low_max > POST_READY_LOW_MAX)
      fail($sformatf("post_ready low for %0d cycles from cycle %0d, at most %0d allowed",
                     low_max, low_max_start, POST_READY_LOW_MAX));
    if (drops != 0)
      fail($sformatf("port 0 dropped %0d of %0d descriptors alone on bank 0 with its buffers posted ahead",
                     drops, accepts));
    for (int k = 0; k < 2; k++)
      if (!idle_taken[k])
        fail($sformatf("post to idle queue %0d never taken", idle[k]));
      else
        $display("posts_beside_contention: post to idle queue %0d taken at cycle %0d", idle[k], idle_cycle[k]);

    // the idle posts reached their macro
    for (int k = 0; k < 2; k++)
      context_check(idle[k], context_word(1'b1, 0, 11, 40, 0, 0, 1));
  endtask

  // As posts_beside_contention, but with 64 idle queues in the busy macro of
  // bank 1, rows 200 to 255 and 0 to 7, and one post to each of them at cycle
  // 1000 of the traffic. These posts wait for a macro that misses on every
  // lookup, and port 0's reposts are queued behind them at the post pins.
  // Port 0 must drop none of the 8000 descriptors it takes after the idle
  // posts, post_ready must come back within POST_READY_LOW_MAX cycles, and
  // every idle queue must read back with producer index 1. The traffic is
  // about 9000 cycles.
  task automatic test_posts_many_beside_contention();
    int     busy [64];
    int     idle [64];
    int     lone [8];
    int     sent [2];
    int     step;
    bit     idle_taken [64];
    int     idle_count;
    longint idle_last;
    bit     traffic_done;
    longint traffic_start;
    longint offer_cycle;
    int     reposts_ahead;
    longint low_run;
    longint low_start;
    longint low_max;
    longint low_max_start;
    longint low_cycles;
    bit     marked;
    longint mark;
    longint placed;
    longint window_drops;
    longint drops;
    longint accepts;
    longint busy_accepts;

    for (int index = 0; index < 64; index++) begin
      busy[index] = macro_queue(1, 2, 10 + index);
      idle[index] = macro_queue(1, 2, (200 + index) % 256);
      idle_taken[index] = 1'b0;
    end
    for (int index = 0; index < 8; index++)
      lone[index] = macro_queue(0, index % BANK_MACROS, 100 + index / BANK_MACROS);

    traffic_done = 1'b0;
    idle_count = 0;
    idle_last = 0;
    offer_cycle = 0;
    reposts_ahead = 0;
    low_run = 0;
    low_max = 0;
    low_max_start = 0;
    low_cycles = 0;
    marked = 1'b0;
    mark = 0;
    placed = accept_total[0];
    window_drops = 0;
    fork
      // post_ready low runs, idle posts and port 0 drops
      while (!traffic_done) begin
        @(posedge clk);
        if (post_ready !== 1'b1) begin
          if (low_run == 0)
            low_start = cycle;
          low_run++;
          if (low_run > low_max) begin
            low_max = low_run;
            low_max_start = low_start;
          end
          if (marked && cycle < offer_cycle + 8000)
            low_cycles++;
        end else begin
          low_run = 0;
        end
        if (post_valid && post_ready === 1'b1)
          for (int k = 0; k < 64; k++)
            if (post_data[12:0] == 13'(idle[k]) && !idle_taken[k]) begin
              idle_taken[k] = 1'b1;
              idle_count++;
              if (idle_count == 64)
                idle_last = cycle;
            end
        // A port places in the order it accepts, so placements past mark
        // belong to the descriptors taken after the idle posts.
        if (plc_valid[0] === 1'b1) begin
          placed++;
          if (marked && placed > mark && placed <= mark + 8000 && plc_data[0][39])
            window_drops++;
        end
      end

      begin
        set_period(300);

        // contexts
        for (int index = 0; index < 64; index++)
          context_write(busy[index], context_word(1'b1, 0, 11, 40, 0, 0, 200), 1'b0);
        for (int index = 0; index < 64; index++)
          context_write(idle[index], context_word(1'b1, 0, 11, 40, 0, 0, 0), 1'b0);
        for (int index = 0; index < 8; index++)
          context_write(lone[index], context_word(1'b1, 0, 9, index / 2, 0, 0, 4), 1'b0);
        repeat_posts(4);
        repeat (20) @(posedge clk);

        // traffic
        drops = -drop_total[0];
        accepts = -accept_total[0];
        busy_accepts = -accept_total[1];
        sent = '{0, 0};
        step = 0;
        traffic_start = cycle + 1;
        while (step <= 1000 || accept_total[0] - mark < 8000) begin
          @(negedge clk);

          // Reposts join post_stream only at clock edges, so the 64 posts
          // queued here in one step reach the pins in order and ahead of
          // every later repost.
          if (step == 1000) begin
            reposts_ahead = post_stream.size() + int'(held_post_valid);
            for (int k = 0; k < 64; k++)
              post(idle[k], 1);
            mark = accept_total[0];
            offer_cycle = cycle;
            marked = 1'b1;
          end

          if (port_stream[0].size() == 0) begin
            send(0, lone[sent[0] % 8], 1500, sent[0] % 32);
            sent[0]++;
          end
          if (port_stream[1].size() == 0) begin
            send(1, busy[sent[1] % 64], 64, sent[1] % 32);
            sent[1]++;
          end
          step++;
        end
        port_stream[0].delete();
        port_stream[1].delete();
        wait_completions();
        retired_repost = 1'b0;
        drops += drop_total[0];
        accepts += accept_total[0];
        busy_accepts += accept_total[1];
        traffic_done = 1'b1;
      end
    join

    $display("FIGURE post_ready_low_max %0d", low_max);
    $display("FIGURE post_ready_low_cycles %0d", low_cycles);
    $display("FIGURE idle_post_last_cycle %0d", idle_last);
    $display("posts_many_beside_contention: traffic from cycle %0d, idle posts offered at cycle %0d behind %0d reposts",
             traffic_start, offer_cycle, reposts_ahead);
    $display("posts_many_beside_contention: post_ready low for %0d of the 8000 cycles after the idle posts",
             low_cycles);
    $display("posts_many_beside_contention: port 0 dropped %0d of the 8000 descriptors after the idle posts, %0d of %0d in all, port 1 took %0d",
             window_drops, drops, accepts, busy_accepts);
    if (idle_count == 64)
      $display("posts_many_beside_contention: last idle post taken at cycle %0d, %0d cycles after the offer",
               idle_last, idle_last - offer_cycle);
    if (low_max > POST_READY_LOW_MAX)
      fail($sformatf("post_ready low for %0d cycles from cycle %0d, at most %0d allowed",
                     low_max, low_max_start, POST_READY_LOW_MAX));
    if (window_drops != 0)
      fail($sformatf("port 0 dropped %0d of 8000 descriptors alone on bank 0 with its buffers posted ahead",
                     window_drops));
    if (idle_count != 64)
      fail($sformatf("%0d of 64 posts to idle queues never taken", 64 - idle_count));

    // the idle posts reached their macro
    for (int k = 0; k < 64; k++)
      context_check(idle[k], context_word(1'b1, 0, 11, 40, 0, 0, 1));
  endtask

  // The case of posts_many_beside_contention with bank B under contention
  // from port B mod 4 and the lone port on bank B xor 1, whose port is that
  // bank mod 4, so the round of bank 1 is posts_many_beside_contention
  // itself. The contended port offers in the first offers cycles of every
  // period and holds its valid low in the others, so a descriptor that it
  // does not take in time waits there for the next period. With hold set,
  // a descriptor once presented stays valid until it is taken, and only a
  // new descriptor waits for an offer cycle.
  // Each round also times the contended port's stops while the idle posts
  // pass and its first acceptance after the last of them, and the latency
  // of the lone port's placements.
  typedef struct {
    int     busy_port;
    int     lone_bank;
    int     lone_port;
    int     idle_count;
    longint offer_cycle;
    longint low_max;
    longint low_max_start;
    longint low_cycles;
    longint window_drops;
    longint latency_max;
    longint last_delay;
    longint stop_max;
    longint stop_max_end;
    longint restart;
  } beside_figures_t;

  // Idle queues take the busy macro's rows from 200 up, round past 255, and
  // skip the rows 10 to 73 of the busy queues.
  localparam int IDLE_POSTS_MAX = 256 - 64;

  function automatic int idle_row(input int index);
    int row;
    row = (200 + index) % 256;
    return (row >= 10 && row < 74) ? row + 64 : row;
  endfunction

  task automatic beside_round(input int bank, input int offers, input int period, input bit hold,
                              input int idle_posts, output beside_figures_t result);
    int     busy [64];
    int     idle [IDLE_POSTS_MAX];
    int     lone [8];
    int     busy_sent;
    int     lone_sent;
    int     step;
    bit     idle_taken [IDLE_POSTS_MAX];
    longint idle_last;
    bit     traffic_done;
    longint low_run;
    longint low_start;
    bit     marked;
    longint mark;
    longint placed;
    longint busy_last;
    longint lone_accepts [$];

    result.busy_port = bank % 4;
    result.lone_bank = bank ^ 1;
    result.lone_port = result.lone_bank % 4;
    for (int index = 0; index < 64; index++)
      busy[index] = macro_queue(bank, 2, 10 + index);
    for (int index = 0; index < idle_posts; index++) begin
      idle[index] = macro_queue(bank, 2, idle_row(index));
      idle_taken[index] = 1'b0;
    end
    for (int index = 0; index < 8; index++)
      lone[index] = macro_queue(result.lone_bank, index % BANK_MACROS, 100 + index / BANK_MACROS);

    traffic_done = 1'b0;
    result.idle_count = 0;
    idle_last = 0;
    result.offer_cycle = 0;
    low_run = 0;
    result.low_max = 0;
    result.low_max_start = 0;
    result.low_cycles = 0;
    marked = 1'b0;
    mark = 0;
    placed = accept_total[result.lone_port];
    result.window_drops = 0;
    result.latency_max = 0;
    busy_last = 0;
    result.stop_max = -1;
    result.stop_max_end = 0;
    result.restart = -1;
    fork
      while (!traffic_done) begin
        @(posedge clk);

        // post_ready low runs
        if (post_ready !== 1'b1) begin
          if (low_run == 0)
            low_start = cycle;
          low_run++;
          if (low_run > result.low_max) begin
            result.low_max = low_run;
            result.low_max_start = low_start;
          end
          if (marked && cycle < result.offer_cycle + 8000)
            result.low_cycles++;
        end else begin
          low_run = 0;
        end

        // Contended port. An acceptance at the edge of the last idle post
        // still counts in the burst, so it goes ahead of the posts.
        if (desc_valid[result.busy_port] && desc_ready[result.busy_port] === 1'b1) begin
          if (marked && result.idle_count < idle_posts && cycle - busy_last - 1 > result.stop_max) begin
            result.stop_max = cycle - busy_last - 1;
            result.stop_max_end = cycle;
          end
          if (result.idle_count == idle_posts && result.restart < 0)
            result.restart = cycle - idle_last;
          busy_last = cycle;
        end

        // idle posts
        if (post_valid && post_ready === 1'b1)
          for (int k = 0; k < idle_posts; k++)
            if (post_data[12:0] == 13'(idle[k]) && !idle_taken[k]) begin
              idle_taken[k] = 1'b1;
              result.idle_count++;
              if (result.idle_count == idle_posts)
                idle_last = cycle;
            end

        // lone port drops among the 8000 descriptors after the offer
        if (desc_valid[result.lone_port] && desc_ready[result.lone_port] === 1'b1)
          lone_accepts.push_back(cycle);
        if (plc_valid[result.lone_port] === 1'b1) begin
          placed++;
          if (marked && placed > mark && placed <= mark + 8000 && plc_data[result.lone_port][39])
            result.window_drops++;
          if (lone_accepts.size() > 0 && cycle - lone_accepts[0] > result.latency_max)
            result.latency_max = cycle - lone_accepts[0];
          if (lone_accepts.size() > 0)
            void'(lone_accepts.pop_front());
        end
      end

      begin
        set_period(300);

        // contexts
        for (int index = 0; index < 64; index++)
          context_write(busy[index], context_word(1'b1, 0, 11, 40, 0, 0, 200), 1'b0);
        for (int index = 0; index < idle_posts; index++)
          context_write(idle[index], context_word(1'b1, 0, 11, 40, 0, 0, 0), 1'b0);
        for (int index = 0; index < 8; index++)
          context_write(lone[index], context_word(1'b1, 0, 9, index / 2, 0, 0, 4), 1'b0);
        repeat_posts(4);
        repeat (20) @(posedge clk);

        // traffic
        busy_sent = 0;
        lone_sent = 0;
        step = 0;
        while (step <= 1000 || accept_total[result.lone_port] - mark < 8000) begin
          @(negedge clk);
          if (step == 1000) begin
            for (int k = 0; k < idle_posts; k++)
              post(idle[k], 1);
            mark = accept_total[result.lone_port];
            result.offer_cycle = cycle;
            marked = 1'b1;
          end
          if (port_stream[result.lone_port].size() == 0) begin
            send(result.lone_port, lone[lone_sent % 8], 1500, lone_sent % 32);
            lone_sent++;
          end
          // desc_ready comes from flops, so its value at the falling edge
          // tells whether the next rising edge takes the descriptor.
          port_offer[result.busy_port] = step % period < offers
                                       || (hold && desc_valid[result.busy_port]
                                           && desc_ready[result.busy_port] !== 1'b1);
          if (port_stream[result.busy_port].size() == 0 && step % period < offers) begin
            send(result.busy_port, busy[busy_sent % 64], 64, busy_sent % 32);
            busy_sent++;
          end
          step++;
        end
        port_offer[result.busy_port] = 1'b1;
        port_stream[result.lone_port].delete();
        port_stream[result.busy_port].delete();
        wait_completions();
        retired_repost = 1'b0;
        traffic_done = 1'b1;
      end
    join
    result.last_delay = (result.idle_count == idle_posts) ? idle_last - result.offer_cycle : -1;

    // the idle posts reached their macro
    for (int k = 0; k < idle_posts; k++)
      context_check(idle[k], context_word(1'b1, 0, 11, 40, 0, 0, 1));
  endtask

  // The contended port misses in every cycle it is granted, so its lookups
  // and write-backs take the busy macro in every cycle and no waiting post
  // leaves the table before the bank asks for idle cycles. The lag count
  // gains one in each cycle in which two posts wait and loses nothing, so
  // it reaches 12 after 12 cycles and raises the request. That stands in
  // for the count of 32 in the bound on post_ready: 12, two for the lookups
  // already granted, three for each of at most four stores, and two for
  // the flops between the table and the pins.
  localparam int BUSY_POST_READY_LOW_MAX = 12 + 2 + 4 * 3 + 2;

  // The idle posts refill the table within four cycles whenever it drains,
  // so while they pass the bank asks for idle cycles for the full 64 cycles
  // at a time and refuses its lookups for that long. The port's stop starts
  // and ends a cycle after the request, because its ready is registered. It
  // is shorter by up to two descriptors that the skid still takes after the
  // request rises. It is longer by up to 12 cycles in which the cache
  // reserve holds the lookups back while the lag count runs up to 12 with
  // no post leaving, and by up to two cycles after the request in which
  // write-backs win back the entries that the two lookups granted as the
  // request rose have taken.
  localparam int BUSY_STOP_MIN = 64 - 2;
  localparam int BUSY_STOP_MAX = 12 + 64 + 2;

  // The request ends once the table has been empty for four cycles. The
  // last idle post lands in the table four cycles after the pins take it
  // (skid, bank post register, staged post). At most four posts of the bank
  // wait there then, because the pins close before a bank could refuse a
  // post. With the lookups held off and the write-backs kept off the store's
  // macro, the table drains in a cycle for the first pick and three cycles
  // a store. After the four empty cycles the bank takes one more cycle to
  // drop its request flop, and the port's ready flop rises in the cycle of
  // the first grant. If the bank is not asking for idle cycles when the last
  // post comes, the port is granted and accepts at once.
  localparam int BUSY_RESTART_MAX = 4 + (1 + 4 * 3) + 4 + 1 + 1;

  // Contention in every cycle, with 64 idle posts
  task automatic busy_bank_round(input int bank);
    beside_figures_t figures;

    beside_round(bank, 1, 1, 1'b0, 64, figures);
    $display("posts_busy_each_bank: bank %0d under contention from port %0d, port %0d alone on bank %0d",
             bank, figures.busy_port, figures.lone_port, figures.lone_bank);
    $display("posts_busy_each_bank: bank %0d: port %0d dropped %0d of 8000, post_ready low for at most %0d cycles and %0d in all",
             bank, figures.lone_port, figures.window_drops, figures.low_max, figures.low_cycles);
    $display("posts_busy_each_bank: bank %0d: last idle post taken %0d cycles after the offer, port %0d stopped for at most %0d cycles until then and accepted again %0d cycles after it",
             bank, figures.last_delay, figures.busy_port, figures.stop_max, figures.restart);
    $display("FIGURE busy_bank%0d_post_ready_low_max %0d", bank, figures.low_max);
    $display("FIGURE busy_bank%0d_last_post_delay %0d", bank, figures.last_delay);
    $display("FIGURE busy_bank%0d_burst_stop_max %0d", bank, figures.stop_max);
    $display("FIGURE busy_bank%0d_restart_delay %0d", bank, figures.restart);

    if (figures.low_max > POST_READY_LOW_MAX)
      fail($sformatf("bank %0d under contention: post_ready low for %0d cycles from cycle %0d, at most %0d allowed",
                     bank, figures.low_max, figures.low_max_start, POST_READY_LOW_MAX));
    else if (figures.low_max > BUSY_POST_READY_LOW_MAX)
      fail($sformatf("bank %0d under contention: post_ready low for %0d cycles from cycle %0d, at most %0d with the busy macro taken in every cycle",
                     bank, figures.low_max, figures.low_max_start, BUSY_POST_READY_LOW_MAX));
    if (figures.window_drops != 0)
      fail($sformatf("bank %0d under contention: port %0d dropped %0d of 8000 descriptors alone on bank %0d",
                     bank, figures.lone_port, figures.window_drops, figures.lone_bank));
    if (figures.idle_count != 64)
      fail($sformatf("bank %0d under contention: %0d of 64 posts to idle queues never taken", bank, 64 - figures.idle_count));
    else if (figures.restart < 0)
      fail($sformatf("bank %0d under contention: port %0d accepted nothing after the last idle post", bank, figures.busy_port));
    else if (figures.restart > BUSY_RESTART_MAX)
      fail($sformatf("bank %0d under contention: port %0d accepted again %0d cycles after the last idle post, at most %0d allowed",
                     bank, figures.busy_port, figures.restart, BUSY_RESTART_MAX));
    if (figures.stop_max < BUSY_STOP_MIN || figures.stop_max > BUSY_STOP_MAX)
      fail($sformatf("bank %0d under contention: longest stop of port %0d while the idle posts passed %0d cycles (to cycle %0d), %0d to %0d expected",
                     bank, figures.busy_port, figures.stop_max, figures.stop_max_end, BUSY_STOP_MIN, BUSY_STOP_MAX));
  endtask

  // Every bank in turn, each round after a core reset, so that each starts
  // from cleared contexts and an empty cache.
  task automatic test_posts_busy_each_bank();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (bank > 0) begin
        core_reset(0.0);
        wait_core_ready();
      end
      busy_bank_round(bank);
    end
  endtask

  // The same case with the contended port offering in the first offers
  // cycles of every offer_period (3 of 9 unless given as plusargs), so its
  // misses leave the busy macro free in short gaps, and with idle_posts idle
  // posts (64 unless given). With offer_hold=1 a descriptor once presented
  // stays valid until it is taken. The idle posts then pass that macro a few
  // at a time, with two or more of them waiting in between, and post_ready
  // stays low for every bank while they wait. When the store falls behind
  // one post in four cycles, the lag count must add up over such a wait
  // until the bank asks for idle cycles, or the lone port's reposts queue
  // behind the idle posts at the pins and its buffers run out. The lone
  // port must drop none of its 8000 descriptors after the offer and place
  // every descriptor within LATENCY cycles, post_ready must come back within
  // POST_READY_LOW_MAX cycles, and every idle queue must read back with its
  // post.
  task automatic gapped_round(input int bank);
    beside_figures_t figures;

    beside_round(bank, offer_count, offer_period, offer_hold != 0, idle_post_count, figures);
    $display("posts_gapped_contention: bank %0d from port %0d in %0d of every %0d cycles%s, port %0d alone on bank %0d, %0d idle posts",
             bank, figures.busy_port, offer_count, offer_period, offer_hold != 0 ? " holding its descriptor" : "",
             figures.lone_port, figures.lone_bank, idle_post_count);
    $display("posts_gapped_contention: bank %0d: port %0d dropped %0d of 8000 with placements at most %0d cycles after acceptance, post_ready low for at most %0d cycles and %0d of 8000",
             bank, figures.lone_port, figures.window_drops, figures.latency_max, figures.low_max, figures.low_cycles);
    $display("posts_gapped_contention: bank %0d: last idle post taken %0d cycles after the offer, port %0d stopped for at most %0d cycles until then",
             bank, figures.last_delay, figures.busy_port, figures.stop_max);
    $display("FIGURE gapped_bank%0d_drops %0d", bank, figures.window_drops);
    $display("FIGURE gapped_bank%0d_post_ready_low_cycles %0d", bank, figures.low_cycles);
    $display("FIGURE gapped_bank%0d_post_ready_low_max %0d", bank, figures.low_max);
    $display("FIGURE gapped_bank%0d_last_post_delay %0d", bank, figures.last_delay);
    $display("FIGURE gapped_bank%0d_stop_max %0d", bank, figures.stop_max);
    $display("FIGURE gapped_bank%0d_latency_max %0d", bank, figures.latency_max);

    if (figures.low_max > POST_READY_LOW_MAX)
      fail($sformatf("bank %0d under gapped contention: post_ready low for %0d cycles from cycle %0d, at most %0d allowed",
                     bank, figures.low_max, figures.low_max_start, POST_READY_LOW_MAX));
    if (figures.window_drops != 0)
      fail($sformatf("bank %0d under gapped contention: port %0d dropped %0d of 8000 descriptors alone on bank %0d",
                     bank, figures.lone_port, figures.window_drops, figures.lone_bank));
    if (figures.latency_max > LATENCY)
      fail($sformatf("bank %0d under gapped contention: port %0d placed %0d cycles after acceptance, at most %0d allowed",
                     bank, figures.lone_port, figures.latency_max, LATENCY));
    if (figures.idle_count != idle_post_count)
      fail($sformatf("bank %0d under gapped contention: %0d of %0d posts to idle queues never taken",
                     bank, idle_post_count - figures.idle_count, idle_post_count));
  endtask

  task automatic test_posts_gapped_contention();
    if (offer_count < 1 || offer_count > offer_period || idle_post_count < 1 || idle_post_count > IDLE_POSTS_MAX) begin
      fail($sformatf("offers=%0d, offer_period=%0d and idle_posts=%0d: 1 to offer_period offers and 1 to %0d posts allowed",
                     offer_count, offer_period, idle_post_count, IDLE_POSTS_MAX));
      return;
    end
    if (offer_hold != 0 && offer_hold != 1) begin
      fail($sformatf("offer_hold=%0d: 0 or 1 allowed", offer_hold));
      return;
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (bank > 0) begin
        core_reset(0.0);
        wait_core_ready();
      end
      gapped_round(bank);
    end
  endtask

  // Port 2 in turn over four macros of its bank with a post in every cycle,
  // from two start values. A post that evicts a clean entry must not leave
  // that entry as the next write-back pick, or the miss in every cycle
  // never makes up the lost copy.
  task automatic test_posts_in_turn();
    lone_port_spread(1'b1, 4'b0100, 1, 1'b1, 4);
    lone_port_spread(1'b1, 4'b0100, 3, 1'b1, 4);
  endtask

  // Port B mod 4 looks up queues of macro 2 of bank B in every cycle except
  // cycles 0 and 9 of each 17, so the macro is free once in every eight or
  // nine cycles. The queues keep their cleared contexts and drop, so nothing
  // is written back and the lookups' reads are the only accesses to the
  // macro. Four posts to idle queues of that macro are offered at once, 17
  // times, each burst a cycle later in the period than the one before. The
  // store reads a row in one free cycle and writes it in the next, so it
  // writes one post in 17 cycles and the first post leaves the table with
  // two or more behind. The lag count then reaches 12 within 17 cycles of
  // the burst's arrival, before a second post leaves, and the bank asks for
  // idle cycles. The other posts are stored three cycles apart, and the
  // request ends once the table has been empty for four cycles. Each wait
  // thus ends on the lag count, and the count of 32 is not reached.
  // post_ready must come back within POST_READY_LOW_MAX cycles, and every
  // idle queue must read back with its post.
  localparam int SLOW_STORE_PERIOD  = 17;
  localparam int SLOW_STORE_FREE    = 9;
  localparam int SLOW_STORE_BURSTS  = 17;
  localparam int SLOW_STORE_SPACING = 8 * SLOW_STORE_PERIOD + 1;

  task automatic slow_store_round(input int bank);
    int     port;
    int     busy [64];
    int     idle [SLOW_STORE_BURSTS][4];
    int     sent;
    int     burst;
    int     phase;
    bit     traffic_done;
    longint low_run;
    longint low_start;
    longint low_max;
    longint low_max_start;
    longint low_cycles;
    longint waits;

    port = bank % 4;
    for (int index = 0; index < 64; index++)
      busy[index] = macro_queue(bank, 2, 10 + index);
    for (int index = 0; index < SLOW_STORE_BURSTS; index++)
      for (int k = 0; k < 4; k++)
        idle[index][k] = macro_queue(bank, 2, 100 + 4 * index + k);

    traffic_done = 1'b0;
    low_run = 0;
    low_max = 0;
    low_max_start = 0;
    low_cycles = 0;
    waits = 0;
    fork
      while (!traffic_done) begin
        @(posedge clk);

        // post_ready low runs
        if (post_ready !== 1'b1) begin
          if (low_run == 0)
            low_start = cycle;
          low_run++;
          low_cycles++;
          if (low_run > low_max) begin
            low_max = low_run;
            low_max_start = low_start;
          end
        end else begin
          low_run = 0;
        end

        if (desc_valid[port] && desc_ready[port] !== 1'b1)
          waits++;
      end

      begin
        // Victims are taken from the lowest free entries, so a busy queue
        // that settled in a higher entry would hit from then on. Ten queues
        // that are not looked up again take those entries first.
        for (int row = 0; row < 10; row++)
          send(port, macro_queue(bank, 2, row), 64, 0);

        // traffic and bursts
        sent = 0;
        burst = 0;
        for (int step = 0; step < 100 + SLOW_STORE_BURSTS * SLOW_STORE_SPACING; step++) begin
          @(negedge clk);
          phase = step % SLOW_STORE_PERIOD;
          if (port_stream[port].size() == 0 && phase != 0 && phase != SLOW_STORE_FREE) begin
            send(port, busy[sent % 64], 64, sent % 32);
            sent++;
          end
          if (burst < SLOW_STORE_BURSTS && step == 100 + burst * SLOW_STORE_SPACING) begin
            for (int k = 0; k < 4; k++)
              post(idle[burst][k], burst + 1);
            burst++;
          end
        end
        port_stream[port].delete();
        wait_idle();
        traffic_done = 1'b1;
      end
    join

    $display("posts_slow_store: bank %0d from port %0d: post_ready low for at most %0d cycles and %0d in all, port waited %0d cycles",
             bank, port, low_max, low_cycles, waits);
    $display("FIGURE slow_store_bank%0d_post_ready_low_max %0d", bank, low_max);
    $display("FIGURE slow_store_bank%0d_post_ready_low_cycles %0d", bank, low_cycles);
    if (low_max > POST_READY_LOW_MAX)
      fail($sformatf("bank %0d with slow stores: post_ready low for %0d cycles from cycle %0d, at most %0d allowed",
                     bank, low_max, low_max_start, POST_READY_LOW_MAX));

    // the idle posts reached their macro
    for (int index = 0; index < SLOW_STORE_BURSTS; index++)
      for (int k = 0; k < 4; k++)
        context_check(idle[index][k], context_word(1'b0, 0, 0, 0, 0, 0, index + 1));
  endtask

  // Every bank in turn, each round after a core reset
  task automatic test_posts_slow_store();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (bank > 0) begin
        core_reset(0.0);
        wait_core_ready();
      end
      slow_store_round(bank);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  string  test_name;
  longint watchdog_cycles;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("thrash_start=%d", thrash_start))
      thrash_start = 32'd41;
    if (!$value$plusargs("thrash_cycles=%d", thrash_cycles))
      thrash_cycles = 16000;
    if (!$value$plusargs("load_percent=%d", load_percent))
      load_percent = 10;
    if (!$value$plusargs("offers=%d", offer_count))
      offer_count = 3;
    if (!$value$plusargs("offer_period=%d", offer_period))
      offer_period = 9;
    if (!$value$plusargs("offer_hold=%d", offer_hold))
      offer_hold = 0;
    if (!$value$plusargs("idle_posts=%d", idle_post_count))
      idle_post_count = 64;
    watchdog_cycles = 400000;
    fork
      begin
        @(posedge clk);
        while (cycle < watchdog_cycles)
          @(posedge clk);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    $display("test %s with %0d banks", test_name, NUM_BANKS);
    first_reset(test_name == "reset_both");
    case (test_name)
      "workload":     test_workload();
      "single_queue": test_single_queue();
      "fillers":      test_fillers();
      "cache":        test_cache();
      "merger":       test_merger();
      "regs":         test_regs();
      "reset_core":   test_reset_core();
      "reset_mgmt":   test_reset_mgmt();
      "reset_both":   test_reset_both();
      "posts": begin
        test_posts();
        test_post_pressure();
        test_thrash_posts();
      end
      "shared_cq":    test_shared_cq();
      "spills":       test_spills();
      "post_pressure": test_post_pressure();
      "thrash_posts": test_thrash_posts();
      "spill_period": test_spill_period();
      "timer_load":   test_timer_load();
      "timer_starved": test_timer_starved();
      "lone_port":    test_lone_port();
      "lone_port_fresh": test_lone_port_fresh();
      "posts_dense":  test_posts_dense();
      "posts_half":   test_posts_half();
      "four_macros":  test_four_macros();
      "posts_spread_four": test_posts_spread_four();
      "posts_beside_contention": test_posts_beside_contention();
      "posts_many_beside_contention": test_posts_many_beside_contention();
      "posts_busy_each_bank": test_posts_busy_each_bank();
      "posts_gapped_contention": test_posts_gapped_contention();
      "posts_under_contention": test_posts_under_contention();
      "posts_full":   test_posts_full();
      "posts_spread": test_posts_spread();
      "posts_hot":    test_posts_hot();
      "posts_in_turn": test_posts_in_turn();
      "posts_slow_store": test_posts_slow_store();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge clk);

    $display("FIGURE timer_late_max %0d", timer_late_max);
    $display("late timer closes: %0d", timer_late_closes);
    $display("test %s: %0d cycles, %0d CQEs, %0d errors", test_name, cycle, cqe_total, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
