// ============================================================================
// fw_merger.sv  -  Completion merger: lines, spills and CQE output
// ============================================================================

module fw_merger #(
  parameter int LINES = 32
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [3:0]               lane_valid,
  input  fw_pkg::cpl_entry_t [3:0] lane_entry,
  output logic [3:0]               lane_ready,
  input  logic [31:0]              moderation_period,
  input  logic [31:0]              now,
  output logic                     cqe_valid,
  output logic [575:0]             cqe_data,
  input  logic                     cqe_ready,
  output logic [31:0]              cqe_count
);

  import fw_pkg::*;

  // ==========================================================================
  // Sizes and types
  // ==========================================================================

  localparam int LINE_W = $clog2(LINES);
  localparam int MINI_W = 60;
  localparam int NUM_CQ = 256;
  localparam int PORTS  = 4;
  localparam int BATCH_W = 494;

  typedef logic [MINI_W-1:0]  mini_t;
  typedef logic [LINE_W-1:0]  line_index_t;
  typedef logic [LINES-1:0]   line_set_t;

  // A packet behind a filler sits at offset 0 of the next WQE, so an entry
  // keeps one WQE index and one offset.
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
  } row_t;

  function automatic row_t pack(cpl_entry_t entry);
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

  function automatic line_index_t advance(line_index_t pointer, logic [2:0] step);
    logic [LINE_W:0] sum;
    sum = {1'b0, pointer} + (LINE_W+1)'(step);
    if (sum >= (LINE_W+1)'(LINES)) begin
      sum = sum - (LINE_W+1)'(LINES);
    end
    return sum[LINE_W-1:0];
  endfunction

  function automatic line_index_t advance_wide(line_index_t pointer, logic [3:0] count);
    logic [LINE_W+1:0] sum;
    sum = {2'b0, pointer} + (LINE_W+2)'(count);
    if (sum >= (LINE_W+2)'(LINES)) begin
      sum = sum - (LINE_W+2)'(LINES);
    end
    return sum[LINE_W-1:0];
  endfunction

  function automatic line_index_t line_number(line_set_t select);
    line_number = '0;
    for (int l = 0; l < LINES; l++) begin
      if (select[l]) begin
        line_number = line_number | line_index_t'(l);
      end
    end
  endfunction

  function automatic line_set_t line_decode(line_index_t index);
    line_decode = '0;
    for (int l = 0; l < LINES; l++) begin
      line_decode[l] = (index == line_index_t'(l));
    end
  endfunction

  function automatic logic [7:0] below(logic [3:0] limit);
    for (int k = 0; k < 8; k++) begin
      below[k] = (4'(k) < limit);
    end
  endfunction

  // ==========================================================================
  // Line state
  // ==========================================================================

  line_set_t                  line_open;
  line_set_t                  line_closed;
  logic [LINES-1:0][7:0]      line_tag;
  logic [LINES-1:0][3:0]      line_count;
  logic [LINES-1:0][2:0]      line_base;
  logic [LINES-1:0][1:0]      line_reason;
  logic [LINES-1:0][31:0]     line_deadline;
  line_set_t                  line_used;
  line_set_t                  line_expired;
  mini_t [LINES-1:0][7:0]     line_slot;

  // A line action is registered and applied a cycle later. Readers that
  // must see it at once use the applied values below.
  line_set_t                  open_now;
  line_set_t                  spilled_now;
  logic [LINES-1:0][7:0]      tag_now;
  logic [LINES-1:0][3:0]      count_now;
  line_set_t                  last_now;

  logic [NUM_CQ-1:0][2:0]     fill_count;

  // spill state writes land a cycle late, so readers forward them
  logic                       clear_valid;
  logic [7:0]                 clear_tag;
  logic                       spill_valid;
  logic [7:0]                 spill_tag;
  logic [2:0]                 spill_count;

  // fill count of a CQ through its one-hot select, spill state writes forwarded
  function automatic logic [2:0] fill_at(logic [7:0] cq, logic [NUM_CQ-1:0] select);
    logic [2:0] stored;
    stored = '0;
    for (int c = 0; c < NUM_CQ; c++) begin
      stored = stored | (fill_count[c] & {3{select[c]}});
    end
    if (clear_valid && clear_tag == cq) begin
      return 3'd0;
    end
    if (spill_valid && spill_tag == cq) begin
      return spill_count;
    end
    return stored;
  endfunction

  // ==========================================================================
  // Input row and spare row
  // ==========================================================================

  logic [3:0]  spare_valid;
  row_t [3:0]  spare;
  logic [3:0]  row_valid;
  row_t [3:0]  row;
  row_t [3:0]  lane_packed;
  logic [3:0]  taken;
  logic        row_advance;
  logic        row_free;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_packed[j] = pack(lane_entry[j]);
    end
  end

  // lane_ready is registered, so a row that cannot advance parks the lanes
  // taken in that cycle in the spare row
  assign lane_ready = {4{~|spare_valid}};
  assign taken      = lane_valid & lane_ready;
  assign row_free   = ~|row_valid | row_advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid   <= '0;
      spare_valid <= '0;
    end else if (row_free) begin
      row_valid   <= (|spare_valid) ? spare_valid : taken;
      spare_valid <= '0;
    end else if (|taken) begin
      spare_valid <= taken;
    end
  end

  logic [3:0][NUM_CQ-1:0] row_select;

  // The row is kept as an incoming copy, loaded every cycle, and a held copy.
  // The late row_free only sets row_reloaded, which picks one of them in the
  // next cycle, so it drives no enable of the row flops.
  row_t [3:0]             row_incoming;
  row_t [3:0]             row_held;
  logic [3:0][NUM_CQ-1:0] select_incoming;
  logic [3:0][NUM_CQ-1:0] select_held;
  logic [3:0]             row_reloaded;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      row_incoming[j]    <= (|spare_valid) ? spare[j] : lane_packed[j];
      select_incoming[j] <= NUM_CQ'(1) << ((|spare_valid) ? spare[j].cq : lane_packed[j].cq);
      row_reloaded[j]    <= !rst && row_free && ((|spare_valid) || (|taken));
    end
    row_held    <= row;
    select_held <= row_select;
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      row[j]        = row_reloaded[j] ? row_incoming[j] : row_held[j];
      row_select[j] = row_reloaded[j] ? select_incoming[j] : select_held[j];
    end
  end

  // the spare is read only while it is valid, so it loads whenever it is empty
  always_ff @(posedge clk) begin
    if (~|spare_valid) begin
      spare <= lane_packed;
    end
  end

  // ==========================================================================
  // Row lookup: line tags, fill counts
  // ==========================================================================

  logic [3:0][LINES-1:0] row_hit;
  logic [3:0][2:0]       row_fill;
  logic [3:0][3:0]       row_same;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int l = 0; l < LINES; l++) begin
        row_hit[j][l] = open_now[l] && (tag_now[l] == row[j].cq);
      end
      row_fill[j] = fill_at(row[j].cq, row_select[j]);
      for (int i = 0; i < 4; i++) begin
        row_same[i][j] = (i < j) && (row[i].cq == row[j].cq);
      end
    end
  end

  // ==========================================================================
  // Stage registers
  // ==========================================================================

  logic [3:0]             stage_valid;
  row_t [3:0]             stage;
  logic [3:0][LINES-1:0]  stage_raw;
  logic [3:0][LINES-1:0]  stage_hit;
  logic [3:0][2:0]        stage_fill;
  logic [3:0][3:0]        stage_same;

  // what the previous grant changed, for the lanes now staged
  logic [3:0][3:0]        stage_forward;

  // Both candidates of the stage update are registered and the row advance
  // picks one in the next cycle, so the late advance drives no wide mux.
  logic [3:0]             stage_advanced;
  logic [3:0]             pick_advanced;
  logic                   timer_advanced;
  logic [3:0][LINES-1:0]  raw_row;
  logic [3:0][LINES-1:0]  raw_stay;
  logic [3:0][2:0]        fill_row;
  logic [3:0][2:0]        fill_stay;
  logic [3:0]             cleared_row;
  logic [3:0]             cleared_stay;
  logic [3:0]             evicted_row;
  logic [3:0]             evicted_stay;
  logic [2:0]             evicted_fill;
  logic [3:0][3:0]        forward_row;
  logic [3:0][3:0]        forward_stay;

  // line count, last and spilled flags of each candidate's raw hit, read
  // from the values the lines take in the next cycle
  logic [3:0][3:0]        count_row;
  logic [3:0][3:0]        count_stay;
  logic [3:0]             last_row;
  logic [3:0]             last_stay;
  logic [3:0]             spilled_row;
  logic [3:0]             spilled_stay;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      stage_raw[j]     = stage_advanced[j] ? raw_row[j]     : raw_stay[j];
      if (stage_advanced[j]) begin
        stage_fill[j] = cleared_row[j] ? 3'd0 : (evicted_row[j] ? evicted_fill : fill_row[j]);
      end else begin
        stage_fill[j] = cleared_stay[j] ? 3'd0 : (evicted_stay[j] ? evicted_fill : fill_stay[j]);
      end
      stage_forward[j] = stage_advanced[j] ? forward_row[j] : forward_stay[j];
    end
  end
  logic [3:0][LINES-1:0]  opened_before;
  line_set_t              leaving_before;
  logic [3:0]             granted_before;
  row_t [3:0]             write_row;
  line_set_t              line_busy;
  logic [3:0][3:0]        result_count;
  logic [3:0]             result_last;
  logic [3:0]             result_spilled;

  // ==========================================================================
  // Timer close request
  // ==========================================================================

  logic        request_valid;
  logic [7:0]  request_cq;
  logic [7:0]  request_copy;
  logic [2:0]  request_fill;
  logic        request_killed;
  logic        request_live;

  // A second CQ found due waits behind the request and moves up when the
  // request is done, so closes can follow each other in every cycle.
  logic        next_valid;
  logic [7:0]  next_cq;
  logic [2:0]  next_fill;
  logic        next_killed;
  logic        next_live;
  logic        request_free;

  // a spill close seen only now cancels the request for its CQ
  assign request_killed = clear_valid && (clear_tag == request_cq);
  assign request_live   = request_valid && !request_killed;
  assign next_killed    = clear_valid && (clear_tag == next_cq);
  assign next_live      = next_valid && !next_killed;

  // ==========================================================================
  // Free-line FIFO
  // ==========================================================================

  line_index_t [LINES-1:0]   free_fifo;
  line_index_t               free_read;
  line_index_t               free_write;
  logic [LINE_W:0]           free_count;
  line_index_t [PORTS-1:0]   free_head;

  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      free_head[k] = free_fifo[advance(free_read, 3'(k))];
    end
  end

  // ==========================================================================
  // Close FIFO
  // ==========================================================================

  line_index_t [LINES-1:0]   close_fifo;
  line_index_t               close_write;
  logic [LINE_W:0]           close_count;

  // ==========================================================================
  // Stage analysis
  // ==========================================================================

  logic [3:0]           active;
  logic [3:0]           hit_any;
  logic [3:0]           hit_last;
  logic [3:0]           hit_spilled;
  line_set_t            line_last;
  line_set_t            line_spilled;
  logic [3:0]           two;
  logic [3:0]           close_first;
  logic [3:0]           close_second;
  logic [3:0][1:0]      reason_first;
  logic [3:0]           spill_first;
  line_set_t            stage_lines;

  // A lane whose CQ was granted in the previous cycle takes its line, count
  // and flags from that grant, because the line state is a cycle behind.
  logic [3:0]           forward_any;
  logic [3:0][3:0]      hit_count;

  // The grant inputs (hit, first close, first spill) are worked out for
  // both stage candidates and picked last, because the prefix sums wait on
  // them. pick_advanced is a copy of stage_advanced that drives only these.
  logic [3:0]           opened_any;
  logic [1:0][3:0]      option_hit;
  logic [1:0][3:0]      option_close;
  logic [1:0][3:0]      option_spill;
  logic [3:0]           retire_first;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      opened_any[i] = |opened_before[i];
    end
    for (int j = 0; j < 4; j++) begin
      logic [1:0][2:0] fill;
      logic [1:0]      last;
      logic [1:0]      spilled;
      logic [1:0][3:0] forward;
      fill[1]    = cleared_row[j] ? 3'd0 : (evicted_row[j] ? evicted_fill : fill_row[j]);
      fill[0]    = cleared_stay[j] ? 3'd0 : (evicted_stay[j] ? evicted_fill : fill_stay[j]);
      forward[1] = forward_row[j];
      forward[0] = forward_stay[j];
      last[1]    = last_row[j];
      last[0]    = last_stay[j];
      spilled[1] = spilled_row[j];
      spilled[0] = spilled_stay[j];
      option_hit[1][j] = |(raw_row[j] & ~leaving_before);
      option_hit[0][j] = |(raw_stay[j] & ~leaving_before);
      retire_first[j]  = stage[j].filler_valid | stage[j].packet_retires;
      for (int c = 0; c < 2; c++) begin
        if (forward[c] != '0) begin
          last[c]    = |(forward[c] & result_last);
          spilled[c] = |(forward[c] & result_spilled);
        end
        option_hit[c][j]   = option_hit[c][j] | (|(forward[c] & opened_any));
        option_close[c][j] = retire_first[j] | (option_hit[c][j] ? last[c] : (fill[c] == 3'd7));
        option_spill[c][j] = option_close[c][j] & (option_hit[c][j] ? spilled[c] : (fill[c] != 3'd0));
      end
      hit_any[j] = option_hit[pick_advanced[j]][j];

      forward_any[j] = |stage_forward[j];
      stage_hit[j]   = stage_raw[j] & ~leaving_before;
      if (stage_advanced[j]) begin
        hit_count[j]   = count_row[j];
        hit_last[j]    = last_row[j];
        hit_spilled[j] = spilled_row[j];
      end else begin
        hit_count[j]   = count_stay[j];
        hit_last[j]    = last_stay[j];
        hit_spilled[j] = spilled_stay[j];
      end
      if (forward_any[j]) begin
        hit_count[j]   = '0;
        hit_last[j]    = 1'b0;
        hit_spilled[j] = 1'b0;
      end
      for (int i = 0; i < 4; i++) begin
        if (stage_forward[j][i]) begin
          stage_hit[j]   = stage_hit[j] | opened_before[i];
          hit_count[j]   = hit_count[j] | result_count[i];
          hit_last[j]    = hit_last[j] | result_last[i];
          hit_spilled[j] = hit_spilled[j] | result_spilled[i];
        end
      end
    end
  end

  // Every lane advances together, so the lines held by the stage are also
  // formed per candidate and picked by one copy of stage_advanced. The raw
  // hits and forwards of a candidate are registered only for lanes that are
  // valid in it.
  line_set_t lines_row;
  line_set_t lines_stay;

  always_comb begin
    lines_row  = '0;
    lines_stay = '0;
    for (int j = 0; j < 4; j++) begin
      lines_row = lines_row | (raw_row[j] & ~leaving_before);
      lines_stay = lines_stay | (raw_stay[j] & ~leaving_before);
      for (int i = 0; i < 4; i++) begin
        if (forward_row[j][i]) begin
          lines_row = lines_row | opened_before[i];
        end
        if (forward_stay[j][i]) begin
          lines_stay = lines_stay | opened_before[i];
        end
      end
    end
    stage_lines = stage_advanced[0] ? lines_row : lines_stay;
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      active[j] = stage_valid[j];
      for (int i = 0; i < j; i++) begin
        if (stage_valid[i] && stage_same[i][j]) begin
          active[j] = 1'b0;
        end
      end

      two[j]          = stage[j].filler_valid & stage[j].packet_valid;
      close_first[j]  = option_close[pick_advanced[j]][j];
      reason_first[j] = (stage[j].filler_valid | stage[j].packet_retires) ? CLOSE_CONSUMED : CLOSE_FULL;
      close_second[j] = two[j] & stage[j].packet_retires;
      spill_first[j]  = option_spill[pick_advanced[j]][j];
    end
  end

  // ==========================================================================
  // Timer close
  // ==========================================================================

  // One timer close per cycle, ahead of the lanes: an open line past its own
  // deadline, or the CQ of the request register. Lines and CQs that a staged
  // entry still needs are left for a later cycle.
  line_set_t   expired_ready;
  line_set_t   request_line;
  line_set_t   request_match;
  logic        request_blocked;
  line_set_t   timer_line;
  logic        timer_close;
  logic        timer_carrier;
  logic        timer_spill;
  logic [7:0]  timer_tag;
  logic [2:0]  timer_base;
  logic        request_done;

  // The expired line is also picked for both stage candidates, and
  // timer_advanced (a copy of stage_advanced) chooses last.
  line_set_t [1:0] expired_option;
  line_set_t [1:0] expired_first;
  line_set_t       expired_line;

  always_comb begin
    expired_option[1] = line_expired & line_open & ~leaving_before & ~lines_row;
    expired_option[0] = line_expired & line_open & ~leaving_before & ~lines_stay;
    for (int c = 0; c < 2; c++) begin
      logic seen;
      seen = 1'b0;
      for (int l = 0; l < LINES; l++) begin
        expired_first[c][l] = expired_option[c][l] & !seen;
        seen                = seen | expired_option[c][l];
      end
    end
    expired_ready = expired_option[timer_advanced];
    expired_line  = expired_first[timer_advanced];
  end

  always_comb begin
    request_blocked = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (stage_valid[j] && stage[j].cq == request_cq) begin
        request_blocked = 1'b1;
      end
      // a lane granted last cycle may still be opening its line
      if (granted_before[j] && write_row[j].cq == request_cq) begin
        request_blocked = 1'b1;
      end
    end
    request_line = line_open & ~leaving_before & request_match;

    timer_line    = '0;
    timer_close   = 1'b0;
    timer_carrier = 1'b0;
    timer_spill   = 1'b0;
    timer_tag     = '0;
    timer_base    = '0;
    request_done  = 1'b0;
    if (|expired_ready) begin
      timer_line = expired_line;
      for (int l = 0; l < LINES; l++) begin
        timer_tag  = timer_tag | (line_tag[l] & {8{expired_line[l]}});
        timer_base = timer_base | (line_base[l] & {3{expired_line[l]}});
      end
      timer_close = 1'b1;
      timer_spill = (timer_base != 3'd0);
    end else if (request_live && !request_blocked) begin
      request_done = 1'b1;
      timer_tag    = request_cq;
      if (|request_line) begin
        timer_line  = request_line;
        timer_close = 1'b1;
        timer_base  = request_fill;
        timer_spill = 1'b1;
      end else if (request_fill != 3'd0 && free_count != '0) begin
        timer_close   = 1'b1;
        timer_carrier = 1'b1;
        timer_base    = request_fill;
        timer_spill   = 1'b1;
      end else if (request_fill != 3'd0) begin
        request_done = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Lane grants and line allocation
  // ==========================================================================

  logic [3:0]                granted;
  logic                      line_starved;
  logic [3:0]                close_valid [2];
  line_index_t [3:0]         close_line  [2];
  logic [2:0]                allocations;
  logic [3:0]                fit;

  // A lane that only appends is always granted. The others are granted as a
  // prefix, so their line ports follow from the needs of the lanes before
  // them and not from the grants.
  logic [3:0][1:0]  need_lines;
  logic [3:0][1:0]  need_closes;
  logic [3:0]       need_spills;
  logic [3:0][3:0]  sum_lines;
  logic [3:0][3:0]  sum_closes;
  logic [3:0][2:0]  sum_spills;
  logic [3:0][2:0]  first_port;
  logic [3:0][2:0]  second_port;
  logic [3:0][3:0]  closes_ahead;
  logic [2:0]       lines_limit;
  logic [2:0]       closes_limit;
  logic [1:0]       spills_limit;

  always_comb begin
    logic [3:0] lines_before;
    logic [3:0] closes_before;
    logic [2:0] spills_before;

    lines_limit  = ((free_count >= (LINE_W+1)'(PORTS)) ? 3'd4 : 3'(free_count)) - 3'(timer_carrier);
    closes_limit = 3'd4 - 3'(timer_close);
    spills_limit = 2'd1 - 2'(timer_close & timer_spill);

    lines_before  = '0;
    closes_before = '0;
    spills_before = '0;
    for (int j = 0; j < 4; j++) begin
      need_lines[j]  = active[j] ? 2'(!hit_any[j]) + 2'(two[j]) : 2'd0;
      need_closes[j] = active[j] ? 2'(close_first[j]) + 2'(close_second[j]) : 2'd0;
      need_spills[j] = active[j] & spill_first[j];

      first_port[j]  = 3'(timer_carrier) + lines_before[2:0];
      second_port[j] = first_port[j] + 3'(!hit_any[j]);

      sum_lines[j]  = lines_before + 4'(need_lines[j]);
      closes_ahead[j] = closes_before;
      sum_closes[j] = closes_before + 4'(need_closes[j]);
      sum_spills[j] = spills_before + 3'(need_spills[j]);
      lines_before  = sum_lines[j];
      closes_before = sum_closes[j];
      spills_before = sum_spills[j];

      fit[j]     = (sum_lines[j] <= 4'(lines_limit)) && (sum_closes[j] <= 4'(closes_limit))
                && (sum_spills[j] <= 3'(spills_limit));
      granted[j] = active[j] && (((need_lines[j] | need_closes[j]) == 2'd0) || fit[j]);
    end
    line_starved = |(active & {sum_lines[3] > 4'(lines_limit), sum_lines[2] > 4'(lines_limit),
                               sum_lines[1] > 4'(lines_limit), sum_lines[0] > 4'(lines_limit)});
  end

  always_comb begin
    close_valid[0] = '0;
    close_valid[1] = '0;
    close_line[0]  = '0;
    close_line[1]  = '0;
    for (int j = 0; j < 4; j++) begin
      close_valid[0][j] = granted[j] & close_first[j];
      close_line[0][j]  = hit_any[j] ? line_number(stage_hit[j]) : free_head[first_port[j][1:0]];
      close_valid[1][j] = granted[j] & close_second[j];
      close_line[1][j]  = free_head[second_port[j][1:0]];
    end
  end

  // The sums only grow along the lanes, so the lanes that fit form a prefix
  // and the new lines are the sum at its last lane.
  logic [4:0] allocation_select;

  always_comb begin
    allocations = 3'(timer_carrier);
    if (fit[3]) begin
      allocations = allocations + sum_lines[3][2:0];
    end else if (fit[2]) begin
      allocations = allocations + sum_lines[2][2:0];
    end else if (fit[1]) begin
      allocations = allocations + sum_lines[1][2:0];
    end else if (fit[0]) begin
      allocations = allocations + sum_lines[0][2:0];
    end
    for (int k = 0; k < 5; k++) begin
      allocation_select[k] = (allocations == 3'(k));
    end
  end

  assign row_advance = ((stage_valid & ~granted) == '0);

  // ==========================================================================
  // Line actions
  // ==========================================================================

  logic [LINES-1:0][3:0]  action_lane;
  logic [LINES-1:0][3:0]  action_hit;
  logic [LINES-1:0][3:0]  action_second;
  line_set_t              action_engine;
  line_set_t              action_timer;
  line_set_t              action_carrier;
  logic [3:0]             action_close_first;
  logic [3:0]             action_close_second;
  logic [3:0][1:0]        action_reason;
  logic [3:0][7:0]        action_pick;
  logic [3:0][7:0]        action_slot;
  logic [3:0][3:0]        action_count;
  logic [3:0]             action_last;
  logic [3:0]             action_spilled;
  logic [3:0][2:0]        action_fill;
  logic [7:0]             action_timer_tag;
  logic [2:0]             action_timer_base;

  // ==========================================================================
  // Output engine selection (drain or eviction)
  // ==========================================================================

  logic              drain;
  logic              evict;
  line_set_t         engine_select;
  logic [7:0]        engine_tag;
  logic [2:0]        engine_base;
  logic [3:0]        engine_count;
  logic [1:0]        engine_reason;
  logic [31:0]       engine_deadline;

  logic              d2_valid;
  logic              d2_evict;
  line_set_t         d2_select;
  logic [7:0]        d2_tag;
  logic [2:0]        d2_base;
  logic [3:0]        d2_count;
  logic [1:0]        d2_reason;
  logic [31:0]       d2_deadline;
  logic [7:0]        d2_write_mask;

  logic [1:0]        output_count;

  line_set_t         victim_select;
  logic [3:0][7:0]   victim_copy;
  logic              victim_valid;
  logic              evict_wanted;
  logic              sweep_blocked;
  logic              hold_refill;

  line_index_t       drain_line;
  line_set_t         drain_select;
  line_set_t         drain_pick;
  logic [7:0]        drain_tag;
  logic [2:0]        drain_base;
  logic [7:0]        drain_slots;
  logic [7:0]        drain_macros;
  logic [7:0]        spill_macros;
  logic [3:0]        drain_count;
  logic [1:0]        drain_reason;
  logic [31:0]       drain_deadline;
  logic [7:0]        evict_tag;
  logic [2:0]        evict_base;
  logic [3:0]        evict_count;
  logic [1:0]        evict_reason;
  logic [31:0]       evict_deadline;
  logic              drain_conflict;
  logic              output_room;
  logic              victim_blocked;
  logic              victim_usable;
  line_set_t         victim_now;

  // Both candidates are read through their own one-hot registers, and the
  // drain decision only picks between the results.
  always_comb begin
    drain_tag      = '0;
    drain_base     = '0;
    drain_count    = '0;
    drain_reason   = '0;
    drain_deadline = '0;
    evict_tag      = '0;
    evict_base     = '0;
    evict_count    = '0;
    evict_reason   = '0;
    evict_deadline = '0;
    for (int l = 0; l < LINES; l++) begin
      drain_tag      = drain_tag      | (line_tag[l]      & {8{drain_select[l]}});
      drain_base     = drain_base     | (line_base[l]     & {3{drain_pick[l]}});
      drain_count    = drain_count    | (line_count[l]    & {4{drain_select[l]}});
      drain_reason   = drain_reason   | (line_reason[l]   & {2{drain_select[l]}});
      drain_deadline = drain_deadline | (line_deadline[l] & {32{drain_select[l]}});
      evict_tag      = evict_tag      | (line_tag[l]      & {8{victim_select[l]}});
      evict_base     = evict_base     | (line_base[l]     & {3{victim_select[l]}});
      evict_count    = evict_count    | (line_count[l]    & {4{victim_select[l]}});
      evict_reason   = evict_reason   | (line_reason[l]   & {2{victim_select[l]}});
      evict_deadline = evict_deadline | (line_deadline[l] & {32{victim_select[l]}});
    end
    drain_slots    = below({1'b0, drain_base});
    drain_macros   = drain_tag[0] ? {drain_slots[6:0], drain_slots[7]} : drain_slots;
    spill_macros   = d2_tag[0] ? {d2_write_mask[6:0], d2_write_mask[7]} : d2_write_mask;
    drain_conflict = d2_valid && d2_evict && ((drain_macros & spill_macros) != 8'd0);
    output_room    = ({1'b0, output_count} + {2'd0, d2_valid & ~d2_evict}) <= 3'd2;

    // The victim must not have a closed batch of its CQ still waiting for the
    // read of its spilled slots, or the new spill would overwrite them. The
    // check reads the line registers and the registered actions rather than
    // the applied line values behind granted_before. This holds because a lane
    // never takes a closed line, and the timer and the engine never take a
    // line that a lane takes in the same cycle.
    victim_blocked = 1'b0;
    for (int l = 0; l < LINES; l++) begin
      if (!action_engine[l] && (line_closed[l] || action_timer[l]) && line_spilled[l]
          && line_tag[l] == victim_copy[l % 4]) begin
        victim_blocked = 1'b1;
      end
      if (action_carrier[l] && action_timer_tag == victim_copy[l % 4]) begin
        victim_blocked = 1'b1;
      end
    end
    for (int j = 0; j < 4; j++) begin
      logic hit_before;
      logic spilled_before;
      hit_before     = 1'b0;
      spilled_before = 1'b0;
      for (int l = 0; l < LINES; l++) begin
        hit_before     = hit_before | action_hit[l][j];
        spilled_before = spilled_before | (action_hit[l][j] & line_spilled[l]);
      end
      if (!hit_before) begin
        spilled_before = action_spilled[j];
      end
      if (granted_before[j] && action_close_first[j] && spilled_before
          && write_row[j].cq == victim_copy[j]) begin
        victim_blocked = 1'b1;
      end
    end
    victim_now    = victim_select & line_open & ~line_busy & ~stage_lines & ~timer_line;
    victim_usable = victim_valid && (|victim_now) && !victim_blocked;

    drain = (close_count != '0) && output_room && !drain_conflict;
    evict = !drain && evict_wanted && victim_usable && !(hold_refill && evict_base == 3'd0);

    // A usable victim is exactly victim_select. The batch fields are read
    // only behind d2_valid, so they take the victim's without a check.
    engine_select   = drain ? drain_select   : (evict ? victim_select : '0);
    engine_tag      = drain ? drain_tag      : evict_tag;
    engine_base     = drain ? drain_base     : evict_base;
    engine_count    = drain ? drain_count    : evict_count;
    engine_reason   = drain ? drain_reason   : evict_reason;
    engine_deadline = drain ? drain_deadline : evict_deadline;
  end

  // ==========================================================================
  // Line updates
  // ==========================================================================

  logic [31:0]      new_deadline;
  line_set_t        leaving_open;
  line_set_t        closing_lines;

  logic [31:0]      held_deadline;

  // registered one cycle ahead, so it equals now + moderation_period when used,
  // and held for the deadline write a cycle after the allocation
  always_ff @(posedge clk) begin
    new_deadline  <= now + moderation_period + 32'd1;
    held_deadline <= new_deadline;
  end

  always_comb begin
    closing_lines = timer_line;
    for (int j = 0; j < 4; j++) begin
      if (granted[j] && close_first[j]) begin
        closing_lines = closing_lines | stage_hit[j];
      end
    end
    leaving_open = closing_lines | (evict ? victim_select : '0);
  end

  // Staged row of the grant cycle, for the line actions that follow it
  mini_t [7:0]      write_mini;
  logic             write_clk;

  fw_clock_gate u_write_gate (
    .clk         (clk),
    .enable      ((|stage_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row <= stage;
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      write_mini[2 * j]     = {5'd0, 1'b1, 14'd0, write_row[j].offset, write_row[j].wqe, write_row[j].queue_id};
      write_mini[2 * j + 1] = {write_row[j].flags, 1'b0, write_row[j].bytes,
                               write_row[j].filler_valid ? 11'd0 : write_row[j].offset,
                               write_row[j].filler_valid ? write_row[j].wqe + 1'b1 : write_row[j].wqe,
                               write_row[j].queue_id};
    end
  end

  // Round-robin deadline check, one line per cycle
  line_index_t check_line;
  logic        check_expired;

  assign check_expired = ($signed(now - line_deadline[check_line]) >= 0);

  always_ff @(posedge clk) begin
    if (rst || check_line == line_index_t'(LINES - 1)) begin
      check_line <= '0;
    end else begin
      check_line <= check_line + 1'b1;
    end
  end

  // Lane side of the line actions, ready before the grant
  line_set_t [PORTS-1:0]  head_line;
  line_set_t [3:0]        take_first;
  line_set_t [3:0]        take_second;
  logic [3:0][7:0]        lane_pick;
  logic [3:0][7:0]        lane_slot;
  logic [3:0][3:0]        lane_count;
  logic [3:0]             lane_last;
  logic [3:0]             lane_spilled;

  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      head_line[k] = line_decode(free_head[k]);
    end
    for (int j = 0; j < 4; j++) begin
      take_first[j]   = hit_any[j] ? '0 : head_line[first_port[j][1:0]];
      take_second[j]  = two[j] ? head_line[second_port[j][1:0]] : '0;
      lane_pick[j]    = 8'(1 << (2 * j + (stage[j].filler_valid ? 0 : 1)));
      lane_slot[j]    = 8'(1 << stage_fill[j]);
      lane_count[j]   = {1'b0, stage_fill[j]} + 4'd1;
      lane_last[j]    = (stage_fill[j] == 3'd6);
      lane_spilled[j] = (stage_fill[j] != 3'd0);
    end
  end

  // Line actions of the grant
  always_ff @(posedge clk) begin
    for (int l = 0; l < LINES; l++) begin
      for (int j = 0; j < 4; j++) begin
        action_lane[l][j]   <= stage_hit[j][l] || take_first[j][l] || take_second[j][l];
        action_hit[l][j]    <= stage_hit[j][l];
        action_second[l][j] <= take_second[j][l];
      end
    end
    if (rst) begin
      action_engine  <= '0;
      action_timer   <= '0;
      action_carrier <= '0;
    end else begin
      action_engine  <= engine_select;
      action_timer   <= timer_line;
      action_carrier <= timer_carrier ? head_line[0] : '0;
    end
    action_close_first  <= close_first;
    action_close_second <= close_second;
    action_reason       <= reason_first;
    action_pick         <= lane_pick;
    action_slot         <= lane_slot;
    action_count        <= lane_count;
    action_last         <= lane_last;
    action_spilled      <= lane_spilled;
    action_fill         <= stage_fill;
    action_timer_tag    <= timer_tag;
    action_timer_base   <= timer_base;
  end

  for (genvar l = 0; l < LINES; l++) begin : line

    logic [3:0] chosen;
    logic       kept;
    logic       line_fresh;
    logic [7:0] line_pick;
    logic [7:0] write_now;
    logic       open_next;
    logic       closed_next;
    logic [7:0] tag_next;
    logic [2:0] base_next;
    logic [3:0] count_next;
    logic [1:0] reason_next;
    logic       last_next;
    logic       spilled_next;
    mini_t      slot_input;

    assign chosen = action_lane[l] & granted_before;
    assign kept   = ~|chosen;

    always_comb begin
      line_busy[l] = !kept || action_engine[l] || action_timer[l] || action_carrier[l];
      line_fresh   = (|(chosen & ~action_hit[l])) || action_carrier[l];

      // no lane
      open_next    = line_open[l];
      closed_next  = line_closed[l];
      write_now    = '0;
      line_pick    = '0;
      tag_next     = line_tag[l];
      base_next    = line_base[l];
      count_next   = line_count[l];
      reason_next  = line_reason[l];
      last_next    = line_last[l];
      spilled_next = line_spilled[l];
      if (action_engine[l]) begin
        open_next   = 1'b0;
        closed_next = 1'b0;
      end else if (action_timer[l]) begin
        open_next   = 1'b0;
        closed_next = 1'b1;
        reason_next = CLOSE_TIMER;
      end else if (action_carrier[l]) begin
        open_next    = 1'b0;
        closed_next  = 1'b1;
        tag_next     = action_timer_tag;
        base_next    = action_timer_base;
        count_next   = {1'b0, action_timer_base};
        reason_next  = CLOSE_TIMER;
        last_next    = 1'b0;
        spilled_next = 1'b1;
      end
      if (!kept) begin
        open_next    = 1'b0;
        closed_next  = 1'b0;
        tag_next     = '0;
        base_next    = '0;
        count_next   = '0;
        reason_next  = '0;
        last_next    = 1'b0;
        spilled_next = 1'b0;
      end

      // each lane
      for (int j = 0; j < 4; j++) begin
        logic       lane_open;
        logic [7:0] lane_write;
        logic [7:0] lane_select;
        logic [2:0] lane_base;
        logic [3:0] lane_number;
        logic [1:0] lane_reason;
        logic       lane_full;
        logic       lane_spill;
        if (action_hit[l][j]) begin
          lane_open   = !action_close_first[j];
          lane_write  = 8'(1 << line_count[l]);
          lane_select = action_pick[j];
          lane_base   = line_base[l];
          lane_number = line_count[l] + 4'd1;
          lane_reason = action_close_first[j] ? action_reason[j] : line_reason[l];
          lane_full   = (line_count[l] == 4'd6);
          lane_spill  = line_spilled[l];
        end else if (!action_second[l][j]) begin
          lane_open   = !action_close_first[j];
          lane_write  = action_slot[j];
          lane_select = action_pick[j];
          lane_base   = action_fill[j];
          lane_number = action_count[j];
          lane_reason = action_reason[j];
          lane_full   = action_last[j];
          lane_spill  = action_spilled[j];
        end else begin
          lane_open   = !action_close_second[j];
          lane_write  = 8'd1;
          lane_select = 8'(1 << (2 * j + 1));
          lane_base   = '0;
          lane_number = 4'd1;
          lane_reason = CLOSE_CONSUMED;
          lane_full   = 1'b0;
          lane_spill  = 1'b0;
        end
        if (chosen[j]) begin
          open_next    = open_next | lane_open;
          closed_next  = closed_next | !lane_open;
          write_now    = write_now | lane_write;
          line_pick    = line_pick | lane_select;
          tag_next     = tag_next | write_row[j].cq;
          base_next    = base_next | lane_base;
          count_next   = count_next | lane_number;
          reason_next  = reason_next | lane_reason;
          last_next    = last_next | lane_full;
          spilled_next = spilled_next | lane_spill;
        end
      end

      slot_input = '0;
      for (int m = 0; m < 8; m++) begin
        slot_input = slot_input | (write_mini[m] & {MINI_W{line_pick[m]}});
      end
    end

    assign open_now[l]    = open_next;
    assign spilled_now[l] = spilled_next;
    assign tag_now[l]     = tag_next;
    assign count_now[l]   = count_next;
    assign last_now[l]    = last_next;

    // slots
    for (genvar k = 0; k < 8; k++) begin : slot
      logic slot_clk;

      fw_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (write_now[k] | rst),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      mini_t slot_value;

      always_ff @(posedge slot_clk) begin
        slot_value <= slot_input;
      end

      assign line_slot[l][k] = slot_value;
    end

    always_ff @(posedge clk) begin
      // held_deadline is now + moderation_period of the grant cycle
      if (line_fresh) begin
        line_deadline[l] <= held_deadline;
      end

      line_tag[l]     <= tag_next;
      line_base[l]    <= base_next;
      line_count[l]   <= count_next;
      line_reason[l]  <= reason_next;
      line_last[l]    <= last_next;
      line_spilled[l] <= spilled_next;

      if (rst) begin
        line_open[l]    <= 1'b0;
        line_closed[l]  <= 1'b0;
        line_expired[l] <= 1'b0;
      end else begin
        line_open[l]   <= open_next;
        line_closed[l] <= closed_next;
        if (!line_open[l] || leaving_before[l]) begin
          line_expired[l] <= 1'b0;
        end else if (check_line == line_index_t'(l) && check_expired && !line_fresh
                     && !line_spilled[l]) begin
          // A batch with spilled slots keeps the deadline of its first
          // spill, which only the sweep reads, so its line is not checked.
          line_expired[l] <= 1'b1;
        end
      end
    end

  end

  // not-recently-used bits for the victim choice, from the lines taken in
  // the previous cycle
  line_set_t touched;

  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      touched[l] = (|(action_lane[l] & granted_before)) | action_carrier[l];
    end
  end

  always_ff @(posedge clk) begin
    line_set_t used_next;
    line_set_t fresh;
    line_set_t candidate;
    used_next = (line_used | touched) & open_now;
    fresh     = open_now & ~used_next;
    candidate = open_now & ~stage_lines;
    if (rst) begin
      line_used     <= '0;
      victim_valid  <= 1'b0;
      victim_select <= '0;
    end else begin
      line_used    <= (fresh == '0) ? touched : used_next;
      victim_valid <= |candidate;
      victim_select <= '0;
      for (int l = LINES - 1; l >= 0; l--) begin
        if ((|(candidate & ~line_used)) ? (candidate[l] && !line_used[l]) : candidate[l]) begin
          victim_select    <= '0;
          victim_select[l] <= 1'b1;
        end
      end
    end
    // four copies of the victim tag, each compared against a quarter of the lines
    victim_copy <= '0;
    for (int l = LINES - 1; l >= 0; l--) begin
      if ((|(candidate & ~line_used)) ? (candidate[l] && !line_used[l]) : candidate[l]) begin
        victim_copy <= {4{tag_now[l]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_wanted <= 1'b0;
    end else begin
      evict_wanted <= line_starved | (request_live & ~request_blocked & ~(|request_line) & (free_count == '0));
    end
  end

  // ==========================================================================
  // Stage register update with forwarding
  // ==========================================================================

  // Lines that open for a CQ in this cycle, as seen by an entry of the same
  // CQ. They are not gated by the grant, because every reader sits behind a
  // forward bit that is.
  logic [3:0][LINES-1:0] opened_line;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      opened_line[j] = !close_first[j] ? take_first[j] : '0;
      if (!close_second[j]) begin
        opened_line[j] = opened_line[j] | take_second[j];
      end
    end
  end

  // a spill closed in this cycle, matched per lane rather than by its tag
  logic [3:0][3:0] row_match;
  logic [3:0][3:0] stage_match;
  logic [3:0]      row_cleared;
  logic [3:0]      stage_cleared;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      row_cleared[j]   = timer_close & timer_spill & (timer_tag == row[j].cq);
      stage_cleared[j] = timer_close & timer_spill & (timer_tag == stage[j].cq);
      for (int i = 0; i < 4; i++) begin
        row_match[i][j]   = (stage[i].cq == row[j].cq);
        stage_match[i][j] = (stage[i].cq == stage[j].cq);
        if (granted[i] && spill_first[i]) begin
          row_cleared[j]   = row_cleared[j] | row_match[i][j];
          stage_cleared[j] = stage_cleared[j] | stage_match[i][j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      logic [2:0] fill_moved;
      logic [2:0] fill_kept;
      logic [3:0] forward_moved;
      logic [3:0] forward_kept;
      logic [3:0] count_moved;
      logic [3:0] count_kept;
      logic       last_moved;
      logic       last_kept;
      logic       spilled_moved;
      logic       spilled_kept;
      count_moved   = '0;
      count_kept    = '0;
      last_moved    = 1'b0;
      last_kept     = 1'b0;
      spilled_moved = 1'b0;
      spilled_kept  = 1'b0;
      for (int l = 0; l < LINES; l++) begin
        if (row_hit[j][l]) begin
          count_moved   = count_moved | count_now[l];
          last_moved    = last_moved | last_now[l];
          spilled_moved = spilled_moved | spilled_now[l];
        end
        if (stage_hit[j][l]) begin
          count_kept   = count_kept | count_now[l];
          last_kept    = last_kept | last_now[l];
          spilled_kept = spilled_kept | spilled_now[l];
        end
      end
      fill_moved    = row_fill[j];
      fill_kept     = stage_fill[j];
      forward_moved = '0;
      forward_kept  = '0;
      for (int i = 0; i < 4; i++) begin
        forward_moved[i] = granted[i] & row_match[i][j] & row_valid[j];
        if (i < j) begin
          forward_kept[i] = granted[i] & stage_same[i][j] & stage_valid[j] & ~granted[j];
        end
      end
      raw_row[j]      <= row_valid[j] ? row_hit[j] : '0;
      raw_stay[j]     <= (stage_valid[j] && !granted[j]) ? stage_hit[j] : '0;
      count_row[j]    <= count_moved;
      count_stay[j]   <= count_kept;
      last_row[j]     <= last_moved;
      last_stay[j]    <= last_kept;
      spilled_row[j]  <= spilled_moved;
      spilled_stay[j] <= spilled_kept;
      fill_row[j]     <= fill_moved;
      fill_stay[j]    <= fill_kept;
      cleared_row[j]  <= row_cleared[j];
      cleared_stay[j] <= stage_cleared[j];
      evicted_row[j]  <= evict && (evict_tag == row[j].cq);
      evicted_stay[j] <= evict && (evict_tag == stage[j].cq);
      forward_row[j]  <= rst ? '0 : forward_moved;
      forward_stay[j] <= rst ? '0 : forward_kept;
      stage_advanced[j] <= row_advance;
      pick_advanced[j]  <= row_advance;
    end
    timer_advanced <= row_advance;
    evicted_fill <= evict_count[2:0];

    opened_before  <= opened_line;
    leaving_before <= rst ? '0 : leaving_open;
    granted_before <= rst ? '0 : granted;
    for (int j = 0; j < 4; j++) begin
      result_count[j]   <= two[j] ? 4'd1 : (hit_any[j] ? hit_count[j] + 4'd1 : lane_count[j]);
      result_last[j]    <= !two[j] && (hit_any[j] ? hit_count[j] == 4'd6 : lane_last[j]);
      result_spilled[j] <= !two[j] && (hit_any[j] ? hit_spilled[j] : lane_spilled[j]);
    end

    if (rst) begin
      stage_valid <= '0;
    end else if (row_advance) begin
      stage_valid <= row_valid;
    end else begin
      stage_valid <= stage_valid & ~granted;
    end

    if (row_advance) begin
      stage_same <= row_same;
    end
  end

  // Only the CQ and the flags of a staged entry are read before the grant.
  // They load under row_advance, and the rest of the entry, read by
  // write_row alone, is kept as two copies like the row.
  logic [3:0][CQ_W-1:0] stage_cq;
  logic [3:0]           stage_filler;
  logic [3:0]           stage_packet;
  logic [3:0]           stage_retires;
  row_t [3:0]           stage_incoming;
  row_t [3:0]           stage_held;
  logic                 stage_reloaded;

  always_ff @(posedge clk) begin
    if (row_advance & (|row_valid)) begin
      for (int j = 0; j < 4; j++) begin
        stage_cq[j]      <= row[j].cq;
        stage_filler[j]  <= row[j].filler_valid;
        stage_packet[j]  <= row[j].packet_valid;
        stage_retires[j] <= row[j].packet_retires;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_incoming <= row;
    stage_held     <= stage;
    stage_reloaded <= row_advance & (|row_valid);
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      stage[j]                = stage_reloaded ? stage_incoming[j] : stage_held[j];
      stage[j].cq             = stage_cq[j];
      stage[j].filler_valid   = stage_filler[j];
      stage[j].packet_valid   = stage_packet[j];
      stage[j].packet_retires = stage_retires[j];
    end
  end

  // ==========================================================================
  // Free-line and close FIFOs
  // ==========================================================================

  // Closes enter the close FIFO a cycle after the grant, together with the
  // line update. The registered FIFO head lets no drain start before that.
  logic [8:0]        push_valid;
  line_index_t [8:0] push_line;

  // Rank of each push among the pushes of its cycle, one-hot. The granted lanes
  // needing closes are a prefix, so a lane's closes follow the timer's and
  // those of the lanes before it, which the prefix sums give before the grant.
  logic [8:0][8:0]   push_place;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid <= '0;
    end else begin
      push_valid[0] <= timer_close;
      for (int j = 0; j < 4; j++) begin
        push_valid[2 * j + 1] <= close_valid[0][j];
        push_valid[2 * j + 2] <= close_valid[1][j];
      end
    end
    push_line[0] <= timer_carrier ? free_head[0] : line_number(timer_line);
    push_place[0] <= 9'd1;
    for (int j = 0; j < 4; j++) begin
      push_line[2 * j + 1] <= close_line[0][j];
      push_line[2 * j + 2] <= close_line[1][j];
      push_place[2 * j + 1] <= 9'(1) << (4'(timer_close) + closes_ahead[j]);
      push_place[2 * j + 2] <= 9'(1) << (4'(timer_close) + closes_ahead[j] + 4'(close_first[j]));
    end
  end

  // The head is kept a cycle ahead, so the drain reads a register. A push
  // that lands on the next head position replaces the stored entry.
  line_index_t close_stay;
  line_index_t close_move;

  // A push lands at close_write plus the number of pushes ahead of it. The
  // pointers are also kept one-hot, so each entry finds its push from
  // registers through a few AND-OR levels.
  line_set_t                 write_select;
  line_set_t                 read_select;
  line_set_t                 move_select;
  logic [LINES-1:0][8:0]     land;

  always_comb begin
    move_select = {read_select[LINES-2:0], read_select[LINES-1]};
    for (int e = 0; e < LINES; e++) begin
      for (int k = 0; k < 9; k++) begin
        land[e][k] = 1'b0;
        for (int r = 0; r < 9; r++) begin
          land[e][k] = land[e][k] | (push_place[k][r] & write_select[(e - r + LINES) % LINES]);
        end
        land[e][k] = land[e][k] & push_valid[k];
      end
    end

  end

  // pushes landing on the head or on the entry behind it
  logic [8:0] stay_distance;
  logic [8:0] move_distance;
  logic [8:0] stay_land;
  logic [8:0] move_land;

  always_comb begin
    line_index_t stored_stay;
    line_index_t stored_move;
    line_index_t pushed_stay;
    line_index_t pushed_move;
    for (int r = 0; r < 9; r++) begin
      stay_distance[r] = 1'b0;
      move_distance[r] = 1'b0;
      for (int e = 0; e < LINES; e++) begin
        stay_distance[r] = stay_distance[r] | (read_select[e] & write_select[(e - r + LINES) % LINES]);
        move_distance[r] = move_distance[r] | (move_select[e] & write_select[(e - r + LINES) % LINES]);
      end
    end
    for (int k = 0; k < 9; k++) begin
      stay_land[k] = push_valid[k] & (|(push_place[k] & stay_distance));
      move_land[k] = push_valid[k] & (|(push_place[k] & move_distance));
    end
    stored_stay = '0;
    stored_move = '0;
    for (int e = 0; e < LINES; e++) begin
      stored_stay = stored_stay | (close_fifo[e] & {LINE_W{read_select[e]}});
      stored_move = stored_move | (close_fifo[e] & {LINE_W{move_select[e]}});
    end
    pushed_stay = '0;
    pushed_move = '0;
    for (int k = 0; k < 9; k++) begin
      pushed_stay = pushed_stay | (push_line[k] & {LINE_W{stay_land[k]}});
      pushed_move = pushed_move | (push_line[k] & {LINE_W{move_land[k]}});
    end
    close_stay = (|stay_land) ? pushed_stay : stored_stay;
    close_move = (|move_land) ? pushed_move : stored_move;
  end

  // drain_pick is a copy of drain_select for the base read alone, which
  // decides the drain
  always_ff @(posedge clk) begin
    line_set_t decoded_move;
    line_set_t decoded_stay;
    decoded_move = line_decode(close_move);
    decoded_stay = line_decode(close_stay);
    drain_line   <= drain ? close_move : close_stay;
    drain_select <= drain ? decoded_move : decoded_stay;
    drain_pick   <= drain ? decoded_move : decoded_stay;
  end

  always_ff @(posedge clk) begin
    line_index_t position;
    logic [3:0]  pushes;

    if (rst) begin
      for (int e = 0; e < LINES; e++) begin
        free_fifo[e] <= line_index_t'(e);
      end
      free_read  <= '0;
      free_write <= '0;
      free_count <= (LINE_W+1)'(LINES);
    end else begin
      // The entry at free_write lies outside the FIFO unless every line is
      // free. It is written in all other cycles, so only the pointer waits
      // for the late evict.
      if (free_count != (LINE_W+1)'(LINES)) begin
        free_fifo[free_write] <= drain ? drain_line : line_number(victim_select);
      end
      if (drain || evict) begin
        free_write <= advance(free_write, 3'd1);
      end
      // candidate counts come from registers, and the late allocation and
      // return decisions only select
      for (int k = 0; k < 5; k++) begin
        if (allocation_select[k]) begin
          free_read  <= advance(free_read, 3'(k));
          free_count <= (drain | evict) ? free_count + (LINE_W+1)'(1) - (LINE_W+1)'(k)
                                        : free_count - (LINE_W+1)'(k);
        end
      end
    end

    // closes go in lane order, the filler's batch ahead of the packet's
    for (int e = 0; e < LINES; e++) begin
      for (int k = 0; k < 9; k++) begin
        if (land[e][k]) begin
          close_fifo[e] <= push_line[k];
        end
      end
    end
    pushes = '0;
    for (int k = 0; k < 9; k++) begin
      pushes = pushes + 4'(push_valid[k]);
    end
    position = advance_wide(close_write, pushes);
    if (rst) begin
      close_write  <= '0;
      read_select  <= LINES'(1);
      write_select <= LINES'(1);
      close_count <= '0;
    end else begin
      close_write  <= position;
      write_select <= line_decode(position);
      if (drain) begin
        read_select <= move_select;
      end
      close_count <= close_count + (LINE_W+1)'(pushes) - (LINE_W+1)'(drain);
    end
  end

  // ==========================================================================
  // Fill counts and timer flags
  // ==========================================================================

  logic [7:0]        sweep_pointer;
  logic [NUM_CQ-1:0] sweep_select;
  logic        sweep_pending;
  logic [7:0]  sweep_cq;
  logic [NUM_CQ-1:0] swept_select;
  logic        sweep_read;
  logic        sweep_expired;
  logic        sweep_rewind;
  logic [31:0] state_read;
  logic        state_write;
  logic        hold_write;
  logic        hold_valid;
  logic [7:0]  hold_tag;
  logic [31:0] hold_deadline;
  logic        sweep_first;
  logic        read_forward;
  logic [31:0] forward_deadline;
  logic [31:0] swept_deadline;

  // At most one spill close is granted a cycle, by the timer or else by the
  // first active lane that spills, so the tag is chosen before the grant.
  logic [3:0] clear_lane;
  logic       clear_timer;

  always_ff @(posedge clk) begin
    logic [7:0] tag;
    tag = '0;
    for (int j = 3; j >= 0; j--) begin
      if (active[j] && spill_first[j]) begin
        tag = stage[j].cq;
      end
    end
    for (int j = 0; j < 4; j++) begin
      clear_lane[j] <= !rst && granted[j] && spill_first[j];
    end
    clear_timer <= !rst && timer_close && timer_spill;
    clear_tag   <= (timer_close && timer_spill) ? timer_tag : tag;
  end

  assign clear_valid = clear_timer | (|clear_lane);

  assign spill_valid = d2_valid & d2_evict;
  assign spill_tag   = d2_tag;
  assign spill_count = d2_count[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_count <= '0;
    end else begin
      if (spill_valid) begin
        fill_count[spill_tag] <= spill_count;
      end
      if (clear_valid) begin
        fill_count[clear_tag] <= '0;
      end
    end
  end

  // ==========================================================================
  // Timer sweep
  // ==========================================================================

  // The sweep visits spilled CQs only and reads their stored deadline. A
  // deadline write stops it at most once at each CQ: in the next cycle the
  // read goes first and the write waits in hold_write's register. A first
  // spill that would find that register full is held back a cycle
  // (hold_refill). So a round takes at most 512 cycles, and more only where
  // a CQ falls due while the request and the place behind it are taken. That
  // CQ is read again, with the pointer set back to it, until it is taken,
  // and the read of the next CQ in that cycle is dropped.
  logic       sweep_spilled;
  logic [2:0] pointer_fill;
  logic [2:0] swept_fill;

  // The pointer is also kept one-hot, so the 256-way reads below are a
  // plain AND-OR instead of a decoder behind the pointer flops.

  assign pointer_fill   = fill_at(sweep_pointer, sweep_select);
  assign swept_fill     = fill_at(sweep_cq, swept_select);
  assign sweep_spilled  = (pointer_fill != 3'd0);
  assign sweep_read     = sweep_spilled && (sweep_first || (!hold_valid && !state_write));
  assign sweep_blocked  = sweep_spilled && !sweep_read;
  assign hold_refill    = sweep_blocked && hold_valid && state_write;
  assign swept_deadline = read_forward ? forward_deadline : state_read;
  assign sweep_expired  = sweep_pending && (swept_fill != 3'd0)
                       && ($signed(now - swept_deadline) >= 0);
  assign sweep_rewind   = sweep_expired && request_valid && next_valid;

  logic sweep_move;

  assign sweep_move = !sweep_spilled || sweep_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_pointer <= '0;
      sweep_select  <= NUM_CQ'(1);
    end else if (sweep_rewind) begin
      sweep_pointer <= sweep_cq;
      sweep_select  <= swept_select;
    end else if (sweep_move) begin
      sweep_pointer <= sweep_pointer + 8'd1;
      sweep_select  <= {sweep_select[NUM_CQ-2:0], sweep_select[NUM_CQ-1]};
    end
  end

  // The sweep's CQ goes to the request register when that is free and
  // nothing waits, and otherwise behind it.
  logic sweep_to_request;
  logic sweep_to_next;

  assign request_free     = !request_valid || request_done || request_killed;
  assign sweep_to_request = sweep_expired && request_free && !next_live;
  assign sweep_to_next    = sweep_expired && !sweep_rewind && !sweep_to_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_pending <= 1'b0;
      request_valid <= 1'b0;
      next_valid    <= 1'b0;
    end else begin
      sweep_pending <= sweep_read && !sweep_rewind;

      if (request_free && next_live) begin
        request_valid <= 1'b1;
        request_cq    <= next_cq;
        request_copy  <= next_cq;
        request_fill  <= (evict && evict_tag == next_cq) ? evict_count[2:0] : next_fill;
      end else if (sweep_to_request) begin
        request_valid <= 1'b1;
        request_cq    <= sweep_cq;
        request_copy  <= sweep_cq;
        request_fill  <= (evict && evict_tag == sweep_cq) ? evict_count[2:0] : swept_fill;
      end else if (request_free) begin
        request_valid <= 1'b0;
      end else if (evict && evict_tag == request_cq) begin
        request_fill <= evict_count[2:0];
      end

      if (sweep_to_next) begin
        next_valid <= 1'b1;
        next_cq    <= sweep_cq;
        next_fill  <= (evict && evict_tag == sweep_cq) ? evict_count[2:0] : swept_fill;
      end else if (request_free || next_killed) begin
        next_valid <= 1'b0;
      end else if (evict && evict_tag == next_cq) begin
        next_fill <= evict_count[2:0];
      end
    end
    sweep_cq     <= sweep_pointer;
    swept_select <= sweep_select;
  end

  // Deadline writes: a waiting write goes ahead of a new one, which then
  // waits in its place, and a read that the sweep was refused goes first.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_first <= 1'b0;
      hold_valid  <= 1'b0;
    end else begin
      sweep_first <= sweep_blocked;
      if (state_write && (hold_valid || sweep_read)) begin
        hold_valid <= 1'b1;
      end else if (hold_write) begin
        hold_valid <= 1'b0;
      end
    end
    if (state_write && (hold_valid || sweep_read)) begin
      hold_tag      <= d2_tag;
      hold_deadline <= d2_deadline;
    end
    // a read beside a waiting or new write of its CQ takes that deadline
    read_forward     <= (state_write && d2_tag == sweep_pointer) || (hold_valid && hold_tag == sweep_pointer);
    forward_deadline <= (state_write && d2_tag == sweep_pointer) ? d2_deadline : hold_deadline;
  end

  // Lines whose tag will equal request_cq in the next cycle, for the timer
  // request. The held, the waiting and the loading CQ are compared, and the
  // late load decision, registered as well, picks one. request_copy serves
  // these compares only, away from the request_cq fanout.
  line_set_t match_held;
  line_set_t match_next;
  line_set_t match_loaded;
  logic      request_moved;
  logic      request_loaded;

  assign request_match = request_moved ? match_next : (request_loaded ? match_loaded : match_held);

  always_ff @(posedge clk) begin
    request_moved  <= !rst && request_free && next_live;
    request_loaded <= !rst && sweep_to_request;
    for (int l = 0; l < LINES; l++) begin
      match_held[l]   <= (tag_now[l] == request_copy);
      match_next[l]   <= (tag_now[l] == next_cq);
      match_loaded[l] <= (tag_now[l] == sweep_cq);
    end
  end

  // ==========================================================================
  // Output engine, second cycle
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      d2_valid <= 1'b0;
      d2_evict <= 1'b0;
    end else begin
      d2_valid <= drain | evict;
      d2_evict <= evict;
    end
    d2_select     <= engine_select;
    d2_tag        <= engine_tag;
    d2_base       <= engine_base;
    d2_count      <= engine_count;
    d2_reason     <= engine_reason;
    d2_deadline   <= engine_deadline;
    d2_write_mask <= evict ? (below(evict_count) & ~below({1'b0, evict_base})) : 8'd0;
  end

  mini_t [7:0] line_read;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      line_read[k] = '0;
      for (int l = 0; l < LINES; l++) begin
        line_read[k] = line_read[k] | (line_slot[l][k] & {MINI_W{d2_select[l]}});
      end
    end
  end

  // ==========================================================================
  // Pending array and batch state
  // ==========================================================================

  logic [7:0][63:0] pending_read;
  logic [7:0]       pending_enable;
  logic [7:0]       pending_write;
  logic [7:0][7:0]  pending_address;
  logic [7:0]       pending_read_mask;
  logic [7:0]       read_slots;
  logic [7:0]       write_slots;
  mini_t [7:0]      pending_write_data;
  mini_t [7:0]      pending_slot;

  // A batch never spills its eighth slot, so odd CQs keep slot k in macro
  // k + 1 and even CQs in macro k. Every macro then holds slots of some CQs.
  assign read_slots  = (drain && drain_base != 3'd0) ? below({1'b0, drain_base}) : 8'd0;
  assign write_slots = (d2_valid && d2_evict) ? d2_write_mask : 8'd0;

  assign pending_read_mask = drain_tag[0] ? {read_slots[6:0], read_slots[7]} : read_slots;
  assign pending_write     = d2_tag[0] ? {write_slots[6:0], write_slots[7]} : write_slots;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pending_enable[k]     = pending_write[k] | pending_read_mask[k];
      pending_address[k]    = pending_write[k] ? d2_tag : drain_tag;
      pending_write_data[k] = d2_tag[0] ? line_read[(k + 7) % 8] : line_read[k];
      pending_slot[k]       = d2_tag[0] ? pending_read[(k + 1) % 8][MINI_W-1:0] : pending_read[k][MINI_W-1:0];
    end
  end

  for (genvar k = 0; k < 8; k++) begin : pending_macro
    fw_sram_256x64 u_pending_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (pending_enable[k]),
      .write      (pending_write[k]),
      .address    (pending_address[k]),
      .write_data ({4'd0, pending_write_data[k]}),
      .read_data  (pending_read[k])
    );
  end

  // deadline stored at the first spill of a batch only
  logic state_store;

  assign state_write = d2_valid && d2_evict && (d2_base == 3'd0);
  assign hold_write  = hold_valid && !sweep_read;
  assign state_store = hold_write || (state_write && !sweep_read);

  fw_sram_256x32 u_batch_state_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (state_store | sweep_read),
    .write      (state_store),
    .address    (state_store ? (hold_write ? hold_tag : d2_tag) : sweep_pointer),
    .write_data (hold_write ? hold_deadline : d2_deadline),
    .read_data  (state_read)
  );

  // ==========================================================================
  // CQE assembly and output queue
  // ==========================================================================

  logic [BATCH_W-1:0] batch;
  logic               batch_push;

  always_comb begin
    logic [7:0] from_array;
    logic [7:0] in_use;
    from_array = below({1'b0, d2_base});
    in_use     = below(d2_count);
    batch      = '0;
    for (int k = 0; k < 8; k++) begin
      if (from_array[k]) begin
        batch[MINI_W * k +: MINI_W] = pending_slot[k];
      end else if (in_use[k]) begin
        batch[MINI_W * k +: MINI_W] = line_read[k];
      end
    end
    batch[480 +: 8]  = d2_tag;
    batch[488 +: 4]  = d2_count;
    batch[492 +: 2]  = d2_reason;
    batch_push       = d2_valid & ~d2_evict;
  end

  // The CQE register plus a two-entry skid, kept as a three-entry ring.
  // cqe_ready arrives late, so it moves only the read pointer and the count,
  // never the 494-bit entries. Three places let the engine decide a cycle
  // ahead from registered counts and still drain one a cycle.
  logic [2:0][BATCH_W-1:0]  queue_entry;
  logic [1:0]               queue_read;
  logic [1:0]               queue_write;
  logic                     leave;

  logic                     head_valid;
  logic                     left;

  assign leave = head_valid & cqe_ready;

  for (genvar e = 0; e < 3; e++) begin : output_entry
    logic entry_clk;

    fw_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((batch_push & (queue_write == 2'(e))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [BATCH_W-1:0] entry_value;

    always_ff @(posedge entry_clk) begin
      entry_value <= batch;
    end

    assign queue_entry[e] = entry_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read   <= '0;
      queue_write  <= '0;
      output_count <= '0;
      head_valid   <= 1'b0;
      left         <= 1'b0;
      cqe_count    <= '0;
    end else begin
      head_valid <= batch_push || (output_count >= 2'd2) || (output_count == 2'd1 && !cqe_ready);
      if (batch_push) begin
        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      end
      if (leave) begin
        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
      end
      // counted a cycle after the CQE leaves, away from the late cqe_ready
      left <= leave;
      if (left) begin
        cqe_count <= cqe_count + 32'd1;
      end
      output_count <= output_count + 2'(batch_push) - 2'(leave);
    end
  end

  assign cqe_valid = head_valid;

  // The pins are driven by a copy of the head entry, so no pointer mux sits
  // before them. The copy loads the entry behind the head (or the incoming
  // batch) whenever the head may leave, which cqe_ready only gates.
  logic [BATCH_W-1:0] head;
  logic [BATCH_W-1:0] head_next;

  always_comb begin
    logic [1:0] behind;
    behind    = (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
    head_next = (output_count >= 2'd2) ? queue_entry[behind] : batch;
  end

  always_ff @(posedge clk) begin
    if ((output_count == 2'd0) | cqe_ready) begin
      head <= head_next;
    end
  end

  always_comb begin
    cqe_data = '0;
    for (int k = 0; k < 8; k++) begin
      cqe_data[64 * k +: MINI_W] = head[MINI_W * k +: MINI_W];
    end
    cqe_data[CQE_CQ_LSB +: 8]     = head[480 +: 8];
    cqe_data[CQE_COUNT_LSB +: 4]  = head[488 +: 4];
    cqe_data[CQE_REASON_LSB +: 2] = head[492 +: 2];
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
    if (rst === 1'b0 && reset_applied) begin
      assert (free_count <= (LINE_W+1)'(LINES))
        else $error("free-line count above the line count");
      assert (close_count <= (LINE_W+1)'(LINES))
        else $error("close FIFO above the line count");
      assert (!(batch_push && output_count == 2'd3))
        else $error("CQE output queue overflow");
      assert (head_valid == (output_count != 2'd0))
        else $error("CQE valid out of step with the output queue");
      assert (!(state_write && hold_valid && sweep_read))
        else $error("deadline write of CQ %0d lost beside a waiting one", d2_tag);
      for (int l = 0; l < LINES; l++) begin
        assert (!(line_open[l] && line_closed[l]))
          else $error("line %0d both open and closed", l);
      end
      for (int k = 0; k < 9; k++) begin
        assert (!push_valid[k] || push_place[k] == 9'(1) << $countones(push_valid & 9'((1 << k) - 1)))
          else $error("close push %0d out of rank", k);
      end
    end
  end

  for (genvar l = 0; l < LINES; l++) begin : line_check
    always_ff @(posedge clk) begin
      if (rst === 1'b0 && reset_applied) begin
        assert (line[l].kept || !(action_engine[l] || action_timer[l] || action_carrier[l]))
          else $error("line %0d taken by a lane and closed in one cycle", l);
        assert ($onehot0(line[l].chosen))
          else $error("line %0d taken by two lanes", l);
      end
    end
  end
`endif

endmodule
