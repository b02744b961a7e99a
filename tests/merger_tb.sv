// ============================================================================
// merger_tb.sv  -  Completion merger unit testbench
// ============================================================================

`timescale 1ns/1ps

module merger_tb;

  import fw_pkg::*;

  localparam int     LINES         = 24;
  localparam int     NUM_CQ        = 256;
  localparam int     MAX_QUEUES    = 4096;
  localparam int     RESET_CYCLES  = 32;
  localparam int     ERROR_PRINTS  = 50;
  localparam longint TIMER_BOUND   = 600;
  localparam longint WATCHDOG      = 100000;

  // The collector's credit limit of nine entries a port bounds the backlog
  // of a lane.
  localparam int     LANE_DEPTH    = 9;

  // A lane that waits for the timer of a quiet batch waits a whole period
  // (300 cycles or more), far above this limit.
  localparam longint LANE_WAIT_MAX = 64;

  // --------------------------------------------------------------------------
  // Clock and design under test
  // --------------------------------------------------------------------------

  real  period_ns = 0.9;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  logic              rst = 1'b1;
  logic [3:0]        lane_valid = '0;
  cpl_entry_t [3:0]  lane_entry = '0;
  wire  [3:0]        lane_ready;
  logic [31:0]       period = 32'd512;
  logic [31:0]       now_value = '0;
  wire               cqe_valid;
  wire  [575:0]      cqe_data;
  logic              cqe_ready = 1'b0;
  wire  [31:0]       cqe_count;

  fw_merger #(
    .LINES (LINES)
  ) dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .lane_valid        (lane_valid),
    .lane_entry        (lane_entry),
    .lane_ready        (lane_ready),
    .moderation_period (period),
    .now               (now_value),
    .cqe_valid         (cqe_valid),
    .cqe_data          (cqe_data),
    .cqe_ready         (cqe_ready),
    .cqe_count         (cqe_count)
  );

  // --------------------------------------------------------------------------
  // Errors and random numbers
  // --------------------------------------------------------------------------

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_PRINTS)
      $error("%s", message);
    else if (error_count == ERROR_PRINTS + 1)
      $display("further errors are counted only");
  endfunction

  // xorshift, so that a seed gives the same traffic in every simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // --------------------------------------------------------------------------
  // Receive queues
  // --------------------------------------------------------------------------

  // Each queue follows the placement rule with 64-byte strides and posted
  // buffers, so its entries carry fillers and retiring packets where a bank
  // would emit them.
  int queue_count = 0;
  int queue_cq         [MAX_QUEUES];
  int queue_lane       [MAX_QUEUES];
  int queue_size       [MAX_QUEUES];
  int queue_wqe        [MAX_QUEUES];
  int queue_offset     [MAX_QUEUES];
  int queue_length_min [MAX_QUEUES];
  int queue_length_max [MAX_QUEUES];
  int queue_starved    [MAX_QUEUES];

  function automatic int new_queue(int cq, int lane, int size, int length_min, int length_max,
                                   int offset = 0, int starved_percent = 0);
    int id = queue_count;
    queue_count++;
    queue_cq[id]         = cq;
    queue_lane[id]       = lane;
    queue_size[id]       = size;
    queue_wqe[id]        = (id * 977) % 65536;
    queue_offset[id]     = offset;
    queue_length_min[id] = length_min;
    queue_length_max[id] = length_max;
    queue_starved[id]    = starved_percent;
    return id;
  endfunction

  function automatic cpl_entry_t place(int id, int length, bit starved);
    cpl_entry_t entry;
    int strides;
    int size   = queue_size[id];
    int wqe    = queue_wqe[id];
    int offset = queue_offset[id];
    strides = (length + 63) / 64;
    if (strides < 1)
      strides = 1;

    entry                = '0;
    entry.port           = 2'(queue_lane[id]);
    entry.cq             = CQ_W'(queue_cq[id]);
    entry.queue_id       = QUEUE_W'(id);
    entry.packet_bytes   = LENGTH_W'(length);
    entry.packet_flags   = FLAGS_W'(random_word());
    entry.filler_wqe     = WQE_W'(wqe);
    entry.filler_offset  = OFFSET_W'(offset);

    if (offset + strides <= size) begin
      entry.packet_valid   = 1'b1;
      entry.packet_retires = (offset + strides == size);
      entry.packet_wqe     = WQE_W'(wqe);
      entry.packet_offset  = OFFSET_W'(offset);
      if (offset + strides == size) begin
        queue_wqe[id]    = (wqe + 1) % 65536;
        queue_offset[id] = 0;
      end else begin
        queue_offset[id] = offset + strides;
      end
    end else if (starved) begin
      entry.filler_valid  = 1'b1;
      entry.packet_wqe    = WQE_W'(wqe + 1);
      entry.packet_offset = '0;
      queue_wqe[id]       = (wqe + 1) % 65536;
      queue_offset[id]    = 0;
    end else begin
      entry.filler_valid   = 1'b1;
      entry.packet_valid   = 1'b1;
      entry.packet_retires = (strides == size);
      entry.packet_wqe     = WQE_W'(wqe + 1);
      entry.packet_offset  = '0;
      queue_wqe[id]        = (wqe + (strides == size ? 2 : 1)) % 65536;
      queue_offset[id]     = (strides == size) ? 0 : strides;
    end
    return entry;
  endfunction

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  typedef struct {
    cpl_entry_t entry;
    longint     tag;
    bit         marked;
  } lane_item_t;

  lane_item_t lane_fifo [4][$];
  longint     cycle = 0;
  longint     accepted_entries = 0;
  longint     last_accept_cycle = 0;
  longint     lane_present_cycle [4] = '{-1, -1, -1, -1};
  longint     lane_wait_max = 0;
  longint     marked_present_cycle = -1;
  longint     marked_accept_cycle = -1;
  int         cq_outstanding [NUM_CQ];

  function automatic int entry_minis(cpl_entry_t entry);
    return int'(entry.filler_valid) + int'(entry.packet_valid);
  endfunction

  function automatic void push_entry(cpl_entry_t entry, longint tag, bit marked = 1'b0);
    lane_item_t item;
    item.entry  = entry;
    item.tag    = tag;
    item.marked = marked;
    lane_fifo[entry.port].push_back(item);
    cq_outstanding[entry.cq] += entry_minis(entry);
  endfunction

  // A starved queue has no buffer posted behind the current one, so a packet
  // that does not fit is dropped and its entry carries the filler alone.
  function automatic void send(int id);
    int length = random_range(queue_length_min[id], queue_length_max[id]);
    bit starved = random_range(1, 100) <= queue_starved[id];
    push_entry(place(id, length, starved), cycle);
  endfunction

  function automatic void send_length(int id, int length);
    push_entry(place(id, length, 1'b0), cycle);
  endfunction

  function automatic bit lanes_empty();
    return lane_fifo[0].size() == 0 && lane_fifo[1].size() == 0 &&
           lane_fifo[2].size() == 0 && lane_fifo[3].size() == 0;
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  typedef struct {
    logic [59:0] word;
    bit          retires;
    int          queue;
    longint      accept_cycle;
    longint      deadline_cycle;
    logic [31:0] deadline_now;
  } mini_t;

  mini_t  expected [NUM_CQ][$];
  bit     lost_words [logic [59:0]];
  longint stall_prefix [$];
  longint stall_total = 0;
  longint cqes_taken = 0;
  longint taken_before = 0;
  longint cqe_total = 0;
  longint timer_cqes = 0;
  longint timer_late_max = 0;
  longint phase_late_max = 0;
  longint phase_timer_cqes = 0;
  longint retire_latency_max = 0;
  longint lost_minis = 0;

  function automatic logic [59:0] filler_word(cpl_entry_t entry);
    logic [59:0] word = '0;
    word[MINI_QUEUE_LSB +: QUEUE_W]   = entry.queue_id;
    word[MINI_WQE_LSB +: WQE_W]       = entry.filler_wqe;
    word[MINI_OFFSET_LSB +: OFFSET_W] = entry.filler_offset;
    word[MINI_FILLER_BIT]             = 1'b1;
    return word;
  endfunction

  function automatic logic [59:0] packet_word(cpl_entry_t entry);
    logic [59:0] word = '0;
    word[MINI_QUEUE_LSB +: QUEUE_W]   = entry.queue_id;
    word[MINI_WQE_LSB +: WQE_W]       = entry.packet_wqe;
    word[MINI_OFFSET_LSB +: OFFSET_W] = entry.packet_offset;
    word[MINI_BYTES_LSB +: LENGTH_W]  = entry.packet_bytes;
    word[MINI_FLAGS_LSB +: FLAGS_W]   = entry.packet_flags;
    return word;
  endfunction

  function automatic void expect_mini(int cq, logic [59:0] word, bit retires, int queue);
    mini_t mini;
    mini.word           = word;
    mini.retires        = retires;
    mini.queue          = queue;
    mini.accept_cycle   = cycle;
    mini.deadline_cycle = cycle + longint'(period);
    mini.deadline_now   = now_value + period;
    expected[cq].push_back(mini);
  endfunction

  function automatic void accept_entry(cpl_entry_t entry);
    if (entry.filler_valid)
      expect_mini(int'(entry.cq), filler_word(entry), 1'b1, int'(entry.queue_id));
    if (entry.packet_valid)
      expect_mini(int'(entry.cq), packet_word(entry), entry.packet_retires, int'(entry.queue_id));
  endfunction

  function automatic longint outstanding_minis();
    longint total = 0;
    for (int cq = 0; cq < NUM_CQ; cq++)
      total += longint'(expected[cq].size());
    return total;
  endfunction

  // Mini-CQEs that two lanes hand over in one cycle may enter in either
  // order, except that one queue's stay in order.
  function automatic bit take_mini(int cq, logic [59:0] word, int slot, output mini_t mini);
    longint first_cycle;
    if (expected[cq].size() == 0) begin
      if (lost_words.exists(word))
        fail($sformatf("CQE of CQ %0d slot %0d holds mini-CQE %015h accepted before the reset", cq, slot, word));
      else
        fail($sformatf("CQE of CQ %0d slot %0d holds mini-CQE %015h, none outstanding", cq, slot, word));
      return 1'b0;
    end
    first_cycle = expected[cq][0].accept_cycle;
    for (int index = 0; index < expected[cq].size(); index++) begin
      bit queue_ahead = 1'b0;
      if (expected[cq][index].word != word)
        continue;
      for (int earlier = 0; earlier < index; earlier++)
        queue_ahead |= expected[cq][earlier].queue == expected[cq][index].queue;
      if (expected[cq][index].accept_cycle != first_cycle || queue_ahead)
        fail($sformatf("CQE of CQ %0d slot %0d holds mini-CQE %015h ahead of %0d older ones",
                       cq, slot, word, index));
      mini = expected[cq][index];
      expected[cq].delete(index);
      cq_outstanding[cq]--;
      return 1'b1;
    end
    for (int other = 0; other < NUM_CQ; other++) begin
      for (int index = 0; index < expected[other].size(); index++) begin
        if (expected[other][index].word == word) begin
          fail($sformatf("CQE of CQ %0d slot %0d holds mini-CQE %015h of CQ %0d", cq, slot, word, other));
          expected[other].delete(index);
          cq_outstanding[other]--;
          return 1'b0;
        end
      end
    end
    if (lost_words.exists(word))
      fail($sformatf("CQE of CQ %0d slot %0d holds mini-CQE %015h accepted before the reset", cq, slot, word));
    else
      fail($sformatf("CQE of CQ %0d slot %0d holds mini-CQE %015h, expected %015h",
                     cq, slot, word, expected[cq][0].word));
    return 1'b0;
  endfunction

  function automatic void check_cqe(logic [575:0] data, longint valid_cycle, logic [31:0] valid_now);
    int     cq     = int'(data[CQE_CQ_LSB +: CQ_W]);
    int     count  = int'(data[CQE_COUNT_LSB +: 4]);
    int     reason = int'(data[CQE_REASON_LSB +: 2]);
    mini_t  mini;
    mini_t  first;
    bit     first_found = 1'b0;
    bit     last_retires = 1'b0;
    bit     known = 1'b1;

    cqe_total++;
    if ($isunknown(data)) begin
      fail($sformatf("CQE with unknown bits: %h", data));
      return;
    end
    if (data[575:526] != '0)
      fail($sformatf("CQE of CQ %0d: bits [575:526] are %h", cq, data[575:526]));
    if (count < 1 || count > 8) begin
      fail($sformatf("CQE of CQ %0d: count %0d", cq, count));
      count = (count < 1) ? 1 : 8;
    end

    // slots
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      logic [63:0] word = data[64 * slot +: 64];
      if (slot >= count) begin
        if (word != '0)
          fail($sformatf("CQE of CQ %0d: unused slot %0d is %016h", cq, slot, word));
        continue;
      end
      if (word[63:60] != '0)
        fail($sformatf("CQE of CQ %0d: slot %0d bits [63:60] are %h", cq, slot, word[63:60]));
      if (!take_mini(cq, word[59:0], slot, mini)) begin
        known = 1'b0;
        continue;
      end
      if (slot == 0) begin
        first       = mini;
        first_found = 1'b1;
      end
      if (mini.retires && slot != count - 1)
        fail($sformatf("CQE of CQ %0d goes on after the retiring mini-CQE in slot %0d", cq, slot));
      if (slot == count - 1)
        last_retires = mini.retires;
    end
    if (!known)
      return;

    // close reason
    if (last_retires) begin
      if (cycle - mini.accept_cycle > retire_latency_max)
        retire_latency_max = cycle - mini.accept_cycle;
      if (reason != 1)
        fail($sformatf("CQE of CQ %0d: last mini-CQE retires, reason %0d", cq, reason));
    end else if (count == 8) begin
      if (reason != 0)
        fail($sformatf("CQE of CQ %0d: eight slots, reason %0d", cq, reason));
    end else if (reason != 2) begin
      fail($sformatf("CQE of CQ %0d: %0d slots without a retire, reason %0d", cq, count, reason));
    end else if (first_found) begin
      longint late;
      longint stalls;
      timer_cqes++;
      phase_timer_cqes++;
      if ($signed(valid_now - first.deadline_now) < 0)
        fail($sformatf("timer CQE of CQ %0d in cycle %0d, its deadline is cycle %0d",
                       cq, valid_cycle, first.deadline_cycle));
      else begin
        stalls = stall_prefix[cycle] - stall_prefix[first.deadline_cycle];
        late   = cycle - first.deadline_cycle - stalls;
        if (late > timer_late_max)
          timer_late_max = late;
        if (late > phase_late_max)
          phase_late_max = late;
        if (late > TIMER_BOUND)
          fail($sformatf("timer CQE of CQ %0d leaves %0d cycles after its deadline (%0d stalled)",
                         cq, late, stalls));
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Cycle driver and port checks
  // --------------------------------------------------------------------------

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;

  ready_mode_t ready_mode = READY_HIGH;
  bit          judging = 1'b0;
  logic [31:0] now_start = '0;
  int          reset_cycles = 0;
  bit          held = 1'b0;
  logic [575:0] held_data;
  longint      valid_cycle = 0;
  logic [31:0] valid_now = '0;

  always @(posedge clk) begin
    longint oldest;
    stall_prefix.push_back(stall_total);
    if (!cqe_ready)
      stall_total++;

    if (judging && !rst) begin
      if ($isunknown(lane_ready) || $isunknown(cqe_valid) || $isunknown(cqe_count))
        fail($sformatf("cycle %0d: lane_ready %b, cqe_valid %b, cqe_count %h", cycle, lane_ready,
                       cqe_valid, cqe_count));
      // the count may trail a transfer by one cycle
      if (cqe_count !== 32'(cqes_taken) && cqe_count !== 32'(taken_before))
        fail($sformatf("cycle %0d: cqe_count %0d, %0d CQEs taken", cycle, cqe_count, cqes_taken));
      taken_before = cqes_taken;

      // lanes
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_valid[lane]) begin
          if (lane_present_cycle[lane] < 0) begin
            lane_present_cycle[lane] = cycle;
            if (lane_fifo[lane][0].marked)
              marked_present_cycle = cycle;
          end
          if (lane_ready[lane] === 1'b1) begin
            automatic lane_item_t item = lane_fifo[lane].pop_front();
            if (cycle - lane_present_cycle[lane] > lane_wait_max)
              lane_wait_max = cycle - lane_present_cycle[lane];
            lane_present_cycle[lane] = -1;
            if (item.marked)
              marked_accept_cycle = cycle;
            accept_entry(item.entry);
            accepted_entries++;
            last_accept_cycle = cycle;
          end
        end
      end

      // CQE port
      if (held) begin
        if (cqe_valid !== 1'b1)
          fail($sformatf("cycle %0d: cqe_valid fell without a transfer", cycle));
        else if (cqe_data !== held_data)
          fail($sformatf("cycle %0d: cqe_data changed while cqe_ready was low", cycle));
      end
      if (cqe_valid === 1'b1 && !held) begin
        valid_cycle = cycle;
        valid_now   = now_value;
      end
      if (cqe_valid === 1'b1 && cqe_ready) begin
        check_cqe(cqe_data, valid_cycle, valid_now);
        cqes_taken++;
      end
      held      = cqe_valid === 1'b1 && !cqe_ready;
      held_data = cqe_data;
    end

    // core reset
    if (rst) begin
      reset_cycles++;
      if (judging && reset_cycles == 1 && cqe_valid === 1'b1 && cqe_ready) begin
        check_cqe(cqe_data, cycle, now_value);
        cqes_taken++;
      end
      if (judging && reset_cycles > 1 && cqe_valid !== 1'b0)
        fail($sformatf("cycle %0d: cqe_valid is %b in cycle %0d of the reset", cycle, cqe_valid,
                       reset_cycles));
      for (int lane = 0; lane < 4; lane++) begin
        for (int index = 0; index < lane_fifo[lane].size(); index++) begin
          lost_words[filler_word(lane_fifo[lane][index].entry)] = 1'b1;
          lost_words[packet_word(lane_fifo[lane][index].entry)] = 1'b1;
        end
        lane_fifo[lane].delete();
        lane_present_cycle[lane] = -1;
      end
      for (int cq = 0; cq < NUM_CQ; cq++) begin
        for (int index = 0; index < expected[cq].size(); index++)
          lost_words[expected[cq][index].word] = 1'b1;
        lost_minis += longint'(expected[cq].size());
        expected[cq].delete();
        cq_outstanding[cq] = 0;
      end
      cqes_taken   = 0;
      taken_before = 0;
      held         = 1'b0;
    end else begin
      reset_cycles = 0;
    end

    // next cycle's lanes, in arrival order as the collector presents them
    oldest = -1;
    for (int lane = 0; lane < 4; lane++)
      if (lane_fifo[lane].size() > 0 && (oldest < 0 || lane_fifo[lane][0].tag < oldest))
        oldest = lane_fifo[lane][0].tag;
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst && lane_fifo[lane].size() > 0 && lane_fifo[lane][0].tag == oldest) begin
        lane_valid[lane] <= 1'b1;
        lane_entry[lane] <= lane_fifo[lane][0].entry;
      end else begin
        lane_valid[lane] <= 1'b0;
      end
    end

    case (ready_mode)
      READY_HIGH: cqe_ready <= 1'b1;
      READY_LOW:  cqe_ready <= 1'b0;
      default:    cqe_ready <= cqe_ready ? (random_range(1, 100) <= 97) : (random_range(1, 100) <= 5);
    endcase

    now_value <= rst ? now_start : now_value + 32'd1;
    cycle++;
  end

  // --------------------------------------------------------------------------
  // Common steps
  // --------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  int reset_count = 0;

  task automatic core_reset();
    reset_count++;
    @(negedge clk);
    rst = 1'b1;
    wait_cycles(RESET_CYCLES);
    rst = 1'b0;
  endtask

  // A new period applies only once nothing is open or waiting.
  task automatic set_period(int value);
    @(negedge clk);
    if (!lanes_empty() || outstanding_minis() != 0)
      fail($sformatf("period %0d set while mini-CQEs are outstanding", value));
    period = 32'(value);
  endtask

  // Every open batch must close by then, full, on a retire or on its timer.
  task automatic empty_merger(string name);
    longint limit;
    longint latest;
    ready_mode = READY_HIGH;
    limit = cycle + 4000;
    while (!lanes_empty() && cycle < limit)
      @(negedge clk);
    latest = cycle;
    for (int cq = 0; cq < NUM_CQ; cq++)
      for (int index = 0; index < expected[cq].size(); index++)
        if (expected[cq][index].deadline_cycle > latest)
          latest = expected[cq][index].deadline_cycle;
    limit = latest + TIMER_BOUND + 2000;
    while ((!lanes_empty() || outstanding_minis() != 0) && cycle < limit)
      @(negedge clk);
    wait_cycles(8);
    if (!lanes_empty())
      fail($sformatf("%s: lanes still hold entries in cycle %0d", name, cycle));
    for (int cq = 0; cq < NUM_CQ; cq++)
      if (expected[cq].size() != 0)
        fail($sformatf("%s: CQ %0d holds %0d mini-CQEs in no CQE by cycle %0d (oldest accepted in cycle %0d)",
                       name, cq, expected[cq].size(), cycle, expected[cq][0].accept_cycle));
    if (cqe_valid !== 1'b0)
      fail($sformatf("%s: cqe_valid is %b once all CQEs are out", name, cqe_valid));
    if (cqe_count !== 32'(cqes_taken))
      fail($sformatf("%s: cqe_count %0d once all CQEs are out, %0d CQEs taken", name, cqe_count, cqes_taken));
  endtask

  // --------------------------------------------------------------------------
  // Streams
  // --------------------------------------------------------------------------

  int stream_queue [4][$];
  int stream_position [4];

  task automatic run_stream(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      for (int lane = 0; lane < 4; lane++) begin
        if (stream_queue[lane].size() > 0 && lane_fifo[lane].size() < LANE_DEPTH) begin
          send(stream_queue[lane][stream_position[lane] % stream_queue[lane].size()]);
          stream_position[lane]++;
        end
      end
    end
  endtask

  function automatic void clear_stream();
    for (int lane = 0; lane < 4; lane++) begin
      stream_queue[lane].delete();
      stream_position[lane] = 0;
    end
  endfunction

  // Port N visits eight queues of bank N in turn, two queues to a CQ, with
  // 1,500-byte packets in buffers of 512 strides. All queues start at
  // offset 0, so their fillers fall in the same cycles.
  function automatic void in_step_stream(int cq_base);
    clear_stream();
    for (int lane = 0; lane < 4; lane++)
      for (int index = 0; index < 8; index++)
        stream_queue[lane].push_back(new_queue(cq_base + 4 * lane + index / 2, lane, 512, 1500, 1500));
  endfunction

  task automatic measure_rate(int warm_up, int window, output real rate);
    longint start;
    run_stream(warm_up);
    start = accepted_entries;
    run_stream(window);
    rate = real'(accepted_entries - start) / real'(window);
  endtask

  real min_rate = 0.0;

  function automatic void judge_rate(string name, real rate);
    $display("FIGURE %s %0.3f", name, rate);
    if (min_rate > 0.0 && rate < min_rate)
      fail($sformatf("%s %0.3f is below %0.3f", name, rate, min_rate));
  endfunction

  function automatic void begin_phase();
    phase_late_max   = 0;
    phase_timer_cqes = 0;
    lane_wait_max    = 0;
  endfunction

  function automatic void end_phase(string name);
    $display("%s: %0d timer CQEs, worst lateness %0d cycles, longest lane wait %0d cycles",
             name, phase_timer_cqes, phase_late_max, lane_wait_max);
  endfunction

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  task automatic test_in_step();
    real rate;
    set_period(512);
    in_step_stream(0);
    measure_rate(500, 4000, rate);
    judge_rate("in_step_rate", rate);
    empty_merger("in_step");
  endtask

  // Twenty CQs, each fed from two lanes, with random lengths
  task automatic test_twenty_cqs();
    real rate;
    set_period(512);
    clear_stream();
    for (int lane = 0; lane < 4; lane++)
      for (int index = 0; index < 10; index++)
        stream_queue[lane].push_back(new_queue((5 * lane + index) % 20, lane, 512, 64, 4096,
                                               random_range(0, 511), 10));
    measure_rate(500, 2500, rate);
    $display("FIGURE twenty_cqs_rate %0.3f", rate);
    empty_merger("twenty_cqs");
  endtask

  // One-stride buffers, so every packet retires and closes a one-slot batch.
  // A round of one quiet batch per CQ follows, which needs every row free.
  task automatic test_many_cqs();
    real    rate;
    int     opener [NUM_CQ];
    longint start_cycle;
    set_period(300);
    clear_stream();
    for (int cq = 0; cq < NUM_CQ; cq++)
      stream_queue[cq % 4].push_back(new_queue(cq, cq % 4, 1, 1, 64));
    measure_rate(500, 2500, rate);
    $display("FIGURE many_cqs_rate %0.3f", rate);
    empty_merger("many_cqs traffic");
    $display("many_cqs: a retiring mini-CQE left in its CQE at most %0d cycles after its acceptance",
             retire_latency_max);

    for (int cq = 0; cq < NUM_CQ; cq++)
      opener[cq] = new_queue(cq, cq % 4, 512, 1, 64);
    @(negedge clk);
    start_cycle = cycle + 1;
    for (int cq = 0; cq < NUM_CQ; cq++)
      send(opener[cq]);
    while (!lanes_empty())
      @(negedge clk);
    $display("many_cqs: 256 batches opened in cycles %0d to %0d", start_cycle, last_accept_cycle);
    empty_merger("many_cqs quiet batches");
  endtask

  task automatic test_random_ready();
    real rate;
    set_period(512);
    in_step_stream(0);
    ready_mode = READY_RANDOM;
    measure_rate(500, 9500, rate);
    $display("FIGURE random_ready_rate %0.3f", rate);
    empty_merger("random_ready");
  endtask

  // Quiet batches in every line and entries that need a line, then batches
  // that close on a filler and reopen late in their period, so that a stale
  // deadline would close the new batch early.
  task automatic timer_round(int value);
    int     quiet [64];
    int     reopen [64];
    int     reopen_delay;
    longint reopen_start;
    begin_phase();
    set_period(value);
    for (int index = 0; index < 32; index++)
      quiet[index] = new_queue(index, index % 4, 4, 128, 128);
    for (int index = 0; index < 64; index++)
      reopen[index] = new_queue(32 + index, index % 4, 4, 128, 128);

    @(negedge clk);
    for (int index = 0; index < 32; index++)
      send(quiet[index]);
    for (int index = 0; index < 64; index++)
      send(reopen[index]);
    reopen_delay = (value > 3712) ? 2400 : value / 2;
    reopen_start = cycle + longint'(reopen_delay);
    wait_cycles(48);

    // filler and packet for the CQs opened after every line was taken
    for (int index = 24; index < 32; index++)
      send_length(quiet[index], 192);
    wait_cycles(4);
    for (int index = 0; index < 24; index++)
      send_length(quiet[index], 64);
    while (!lanes_empty())
      @(negedge clk);
    $display("period %0d: lanes with quiet lines waited up to %0d cycles", value, lane_wait_max);
    if (lane_wait_max > LANE_WAIT_MAX)
      fail($sformatf("period %0d: a lane waited %0d cycles beside quiet lines", value, lane_wait_max));

    while (cycle < reopen_start)
      @(negedge clk);
    for (int index = 0; index < 64; index++) begin
      send_length(reopen[index], 192);
      wait_cycles(8);
    end
    empty_merger($sformatf("timer period %0d", value));
    end_phase($sformatf("timer period %0d", value));
  endtask

  // A CQ falls due while its retiring entry waits at a lane behind a CQE
  // stall. Its next batch must close on its own timer.
  task automatic timer_due_while_waiting();
    int     due_cq = 200;
    int     due_queue;
    int     flood [4][$];
    longint open_cycle;
    longint idle_cycles;
    string  verdict;
    lane_item_t item;
    begin_phase();
    set_period(1000);
    due_queue = new_queue(due_cq, 0, 64, 64, 64);
    for (int cq = 201; cq < 256; cq++)
      flood[1 + cq % 3].push_back(new_queue(cq, 1 + cq % 3, 1, 1, 64));

    @(negedge clk);
    send(due_queue);
    while (expected[due_cq].size() == 0)
      @(negedge clk);
    open_cycle = cycle;
    ready_mode = READY_LOW;

    // one-slot closes on lanes 1 to 3 until the merger stops taking them
    for (int step = 0; cycle < open_cycle + 900; step++) begin
      @(negedge clk);
      for (int lane = 1; lane < 4; lane++)
        if (lane_fifo[lane].size() < LANE_DEPTH)
          send(flood[lane][step % flood[lane].size()]);
    end
    idle_cycles = cycle - last_accept_cycle;

    // the retiring entry takes the arrival tag of the waiting heads
    item.entry  = place(due_queue, 63 * 64, 1'b0);
    item.tag    = cycle;
    item.marked = 1'b1;
    for (int lane = 1; lane < 4; lane++)
      if (lane_fifo[lane].size() > 0 && lane_fifo[lane][0].tag < item.tag)
        item.tag = lane_fifo[lane][0].tag;
    marked_present_cycle = -1;
    marked_accept_cycle  = -1;
    push_entry(item.entry, item.tag, 1'b1);

    while (cycle < open_cycle + 1000 + 160)
      @(negedge clk);
    ready_mode = READY_HIGH;
    while (cq_outstanding[due_cq] != 0)
      @(negedge clk);
    if (marked_present_cycle >= 0 && marked_present_cycle < open_cycle + 1000 &&
        marked_accept_cycle >= open_cycle + 1000)
      verdict = "waited across the deadline";
    else
      verdict = "did not wait across the deadline";
    $display("due while waiting: lanes idle %0d cycles, entry presented in cycle %0d, taken in cycle %0d, deadline cycle %0d, %s",
             idle_cycles, marked_present_cycle, marked_accept_cycle, open_cycle + 1000, verdict);
    wait_cycles(16);
    send(due_queue);
    empty_merger("due while waiting");
    end_phase("due while waiting");
  endtask

  // All 256 CQs open a batch in one epoch and fall due together, while
  // one-slot traffic goes to every CQ whose batch has left.
  task automatic timer_all_due(int value);
    int     quiet [NUM_CQ];
    int     single [NUM_CQ];
    int     next_cq [4];
    longint first_open;
    longint start;
    longint timer_before;
    begin_phase();
    set_period(value);
    for (int cq = 0; cq < NUM_CQ; cq++) begin
      quiet[cq]  = new_queue(cq, cq % 4, 512, 1, 64);
      single[cq] = new_queue(cq, cq % 4, 1, 1, 64);
    end

    // pushed in the last cycle of an epoch, so the first is taken in the next
    @(negedge clk);
    while (now_value[5:0] != 6'd63)
      @(negedge clk);
    start = accepted_entries;
    for (int cq = 0; cq < NUM_CQ; cq++)
      send(quiet[cq]);
    first_open = cycle + 1;
    while (accepted_entries - start < longint'(NUM_CQ))
      @(negedge clk);
    $display("period %0d: 256 batches opened in cycles %0d to %0d", value, first_open, last_accept_cycle);

    while (cycle < first_open + longint'(value) - 64)
      @(negedge clk);
    timer_before = timer_cqes;
    next_cq = '{0, 1, 2, 3};
    while (timer_cqes - timer_before < longint'(NUM_CQ) &&
           cycle < first_open + longint'(value) + 2 * TIMER_BOUND) begin
      @(negedge clk);
      for (int lane = 0; lane < 4; lane++) begin
        for (int step = 0; step < NUM_CQ / 4 && lane_fifo[lane].size() < 2; step++) begin
          int cq = next_cq[lane];
          next_cq[lane] = (cq + 4) % NUM_CQ;
          if (cq_outstanding[cq] == 0) begin
            send(single[cq]);
            break;
          end
        end
      end
    end
    empty_merger($sformatf("all due, period %0d", value));
    end_phase($sformatf("all due, period %0d", value));
  endtask

  // in-step stream alone at a period long enough for far deadlines
  task automatic timer_in_step(int value);
    real rate;
    begin_phase();
    set_period(value);
    in_step_stream(128);
    measure_rate(500, 2000, rate);
    judge_rate($sformatf("in_step_rate_period_%0d", value), rate);
    empty_merger($sformatf("in-step stream, period %0d", value));
    end_phase($sformatf("in-step stream, period %0d", value));
  endtask

  task automatic test_timer();
    timer_round(300);
    timer_round(2000);
    timer_round(4000);
    timer_round(5000);
    timer_in_step(4000);
    timer_due_while_waiting();
    timer_all_due(300);
    timer_all_due(5000);
  endtask

  // A core reset in each cycle of a burst with cqe_ready low, then traffic
  // again. Mini-CQEs accepted before the reset are lost and must never
  // reappear.
  task automatic reset_round(int offset, ready_mode_t mode);
    set_period(300);
    ready_mode = mode;
    run_stream(offset + 1);
    core_reset();
    if (cqe_count !== '0)
      fail($sformatf("reset at burst cycle %0d: cqe_count %0d after the reset", offset, cqe_count));
    ready_mode = READY_HIGH;
    run_stream(64);
    empty_merger($sformatf("reset at burst cycle %0d", offset));
  endtask

  // Batches old enough to hold far deadlines, then a reset, NOW back at 0
  // and new batches in the same CQs, which must not close early.
  task automatic reset_far_deadlines();
    int queues [32];
    set_period(5000);
    for (int index = 0; index < 32; index++)
      queues[index] = new_queue(64 + index, index % 4, 512, 1, 64);
    @(negedge clk);
    for (int index = 0; index < 32; index++)
      send(queues[index]);
    wait_cycles(2600);
    core_reset();
    set_period(5000);
    @(negedge clk);
    for (int index = 0; index < 32; index++)
      send(queues[index]);
    empty_merger("far deadlines across a reset");
  endtask

  task automatic test_reset();
    clear_stream();
    for (int lane = 0; lane < 4; lane++)
      for (int index = 0; index < 6; index++)
        stream_queue[lane].push_back(new_queue(6 * lane + index, lane, 64, 64, 2048,
                                               random_range(0, 63)));
    for (int offset = 0; offset < 24; offset++)
      reset_round(offset, READY_LOW);
    reset_round(60, READY_LOW);
    reset_round(200, READY_LOW);
    for (int offset = 0; offset < 24; offset += 3)
      reset_round(offset, READY_HIGH);
    reset_far_deadlines();
    $display("reset: %0d resets, %0d mini-CQEs lost to them", reset_count, lost_minis);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  string  test_name;
  int     seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "in_step";
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ longint'(seed);
    void'($value$plusargs("min_rate=%f", min_rate));

    // The timer test runs NOW through its wrap.
    if (test_name == "timer")
      now_start = 32'hFFFF_E000;

    fork
      begin
        wait (cycle >= WATCHDOG);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, WATCHDOG));
        $display("BENCH FAIL (%0d errors)", error_count);
        $finish;
      end
    join_none

    rst = 1'b1;
    wait_cycles(RESET_CYCLES);
    rst = 1'b0;
    judging = 1'b1;

    case (test_name)
      "in_step":      test_in_step();
      "twenty_cqs":   test_twenty_cqs();
      "many_cqs":     test_many_cqs();
      "random_ready": test_random_ready();
      "timer":        test_timer();
      "reset":        test_reset();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(16);

    $display("FIGURE timer_after_deadline_max %0d", timer_late_max);
    $display("test %s: %0d cycles, %0d entries, %0d CQEs, %0d on the timer, %0d errors",
             test_name, cycle, accepted_entries, cqe_total, timer_cqes, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
