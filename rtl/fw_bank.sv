// ============================================================================
// fw_bank.sv  -  Context bank: cache, placement and write-back
// ============================================================================

module fw_bank
  import fw_pkg::*;
#(
  parameter  int NUM_BANKS  = 8,
  parameter  int BANK_INDEX = 0,
  localparam int BANK_BITS  = $clog2(NUM_BANKS),
  localparam int MACRO_BITS = 5 - BANK_BITS
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  grant_valid,
  input  logic [1:0]            grant_port,
  input  logic                  grant_side,
  input  logic                  grant_lookup,
  input  logic [3:0][63:0]      hold_data,
  input  logic [1:0]            side_hold_op,
  input  logic [12:0]           side_hold_queue,
  input  logic [63:0]           side_hold_data,
  input  logic                  post_valid,
  input  logic [12:0]           post_queue,
  input  logic [15:0]           post_producer,
  output logic                  post_ready,
  output logic [1:0]            post_backlog,
  output logic                  idle_request,
  output logic                  result_valid,
  output logic [1:0]            result_port,
  output logic [63:0]           result_placement,
  output logic                  cpl_valid,
  output fw_pkg::cpl_entry_t    cpl_entry,
  output logic                  side_done,
  output logic [63:0]           side_rdata,
  output logic                  clear_done
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int NUM_MACROS  = NUM_CTX_MACROS / NUM_BANKS;
  localparam int TAG_W       = QUEUE_W - BANK_BITS;

  // Cache entries: four queues that a port keeps hitting, the reserve below
  // and two spare entries. With four macros to a bank, a port that takes
  // them in turn reads a miss's macro again in the cycle in which its
  // write-back would land, and the spare entries cover that wait.
  localparam int ENTRIES     = 10;
  localparam int ENTRY_BITS  = $clog2(ENTRIES);
  localparam int SLOTS       = 4;
  localparam int BODY_W      = 48;
  localparam int STRIDE_CNT_W = 9;

  // Macros sit in blocks of four in the floorplan, and with four banks a
  // bank has a block in the north row and one in the south row.
  localparam int BLOCK_MACROS = 4;
  localparam int NUM_BLOCKS   = (NUM_MACROS + BLOCK_MACROS - 1) / BLOCK_MACROS;

  // Free entries needed to keep taking operations. After the request flop
  // rises, two more granted operations can still arrive, and each can take
  // an entry, as can a post on the entry whose write-back lands, and a
  // context access granted in the first idle slot.
  localparam int RESERVE = 4;

  // Cycles that waiting posts may go without the table falling to one post
  // before the bank asks for idle cycles to write them
  localparam int STORE_WAIT   = 32;
  localparam int STORE_WAIT_W = $clog2(STORE_WAIT + 1);

  // Store lag: the count at which the bank asks for idle cycles, the cycles
  // a post may take, the cycles that the table then stays empty, and the
  // longest run of idle cycles it asks for
  localparam int STORE_LAG      = 12;
  localparam int STORE_PACE     = 4;
  localparam int STORE_REFILL   = 4;
  localparam int STORE_HOLD     = 64;
  localparam int STORE_LAG_W    = $clog2(STORE_LAG + 1);
  localparam int STORE_REFILL_W = $clog2(STORE_REFILL + 1);
  localparam int STORE_HOLD_W   = $clog2(STORE_HOLD);

  localparam logic [BANK_BITS-1:0] BANK_ID = BANK_BITS'(BANK_INDEX);

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Field helpers read part of their argument by design
  /* verilator lint_off UNUSEDSIGNAL */

  // Everything but the producer index, which has its own write rules
  function automatic logic [BODY_W-1:0] body_of(input logic [63:0] context_word);
    return {context_word[63:CTX_HEADROOM_BIT], context_word[CTX_PRODUCER_LSB-1:0]};
  endfunction

  function automatic logic [15:0] producer_of(input logic [63:0] context_word);
    return context_word[CTX_PRODUCER_LSB +: WQE_W];
  endfunction

  function automatic logic [63:0] join_context(input logic [BODY_W-1:0] body,
                                               input logic [15:0] producer);
    return {body[BODY_W-1:CTX_PRODUCER_LSB], producer, body[CTX_PRODUCER_LSB-1:0]};
  endfunction

  function automatic logic [ENTRIES-1:0] lowest_entry(input logic [ENTRIES-1:0] vector);
    return vector & (~vector + 1'b1);
  endfunction

  function automatic logic [SLOTS-1:0] lowest_slot(input logic [SLOTS-1:0] vector);
    return vector & (~vector + 1'b1);
  endfunction

  function automatic logic [ENTRY_BITS-1:0] entry_index(input logic [ENTRIES-1:0] onehot);
    logic [ENTRY_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i]) begin
        index = index | ENTRY_BITS'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [ENTRIES-1:0] entry_onehot(input logic [ENTRY_BITS-1:0] index);
    return ENTRIES'(1) << index;
  endfunction

  function automatic int count_slots(input logic [SLOTS-1:0] vector);
    int count;
    count = 0;
    for (int j = 0; j < SLOTS; j++) begin
      count = count + int'(vector[j]);
    end
    return count;
  endfunction

  function automatic logic [MACRO_BITS-1:0] macro_of(input logic [TAG_W-1:0] tag);
    return tag[MACRO_BITS-1:0];
  endfunction

  function automatic logic [ROW_W-1:0] row_of(input logic [TAG_W-1:0] tag);
    return tag[TAG_W-1:MACRO_BITS];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // State
  // ==========================================================================

  // Context cache
  logic [ENTRIES-1:0]     cache_valid;
  logic [ENTRIES-1:0]     cache_dirty;
  logic [TAG_W-1:0]       cache_tag      [ENTRIES];
  logic [BODY_W-1:0]      cache_body     [ENTRIES];
  logic [15:0]            cache_producer [ENTRIES];

  // Post table
  logic [SLOTS-1:0]       table_valid;
  logic [TAG_W-1:0]       table_tag      [SLOTS];
  logic [15:0]            table_producer [SLOTS];
  logic [SLOTS-1:0]       last_post_slot;

  // Post stage
  logic                   staged_post_valid;
  logic [TAG_W-1:0]       staged_post_tag;
  logic [15:0]            staged_post_producer;
  logic [ENTRIES-1:0]     staged_cache_match;
  logic                   staged_alloc_match;
  logic [SLOTS-1:0]       staged_table_match;
  logic                   staged_previous_match;

  // E3 request
  logic                   e3_valid;
  logic                   e3_alloc_valid;
  logic                   e3_side;
  logic                   e3_write;
  logic [1:0]             e3_port;
  logic [TAG_W-1:0]       e3_tag;
  logic [63:0]            e3_payload;

  // E4 lookup result
  logic                   e4_valid;
  logic                   e4_side;
  logic                   e4_write;
  logic                   e4_hit;
  logic                   e4_forward;
  logic [ENTRIES-1:0]     e4_field_select;
  logic [1:0]             e4_port;
  logic [TAG_W-1:0]       e4_tag;
  logic [ENTRY_BITS-1:0]  e4_entry;
  logic [63:0]            e4_payload;

  // Macro fill for a miss
  logic                   fill_valid;
  logic [ENTRY_BITS-1:0]  fill_entry;
  logic [NUM_MACROS-1:0]  fill_select;
  logic [NUM_MACROS-1:0]  fill_field_select;
  logic                   fill_macro_producer;
  logic [15:0]            fill_known_producer;
  logic [15:0]            fill_producer;
  logic [63:0]            fill_data;
  logic [ENTRIES-1:0]     fill_vector;

  // E5 context
  logic                   e5_valid;
  logic                   e5_side;
  logic                   e5_write;
  logic                   e5_loop;
  logic                   e5_pre_drop;
  logic [1:0]             e5_port;
  logic [TAG_W-1:0]       e5_tag;
  logic [ENTRY_BITS-1:0]  e5_entry;
  logic [63:0]            e5_context;
  logic [63:0]            e5_side_data;
  logic [LENGTH_W-1:0]    e5_length;
  logic [FLAGS_W-1:0]     e5_flags;
  logic [STRIDE_CNT_W-1:0] e5_strides;
  logic [OFFSET_W-1:0]    e5_limit;

  // E6 result
  logic                   e6_result_valid;
  logic                   e6_cpl_valid;
  logic                   e6_side_done;
  logic [1:0]             e6_port;
  logic [TAG_W-1:0]       e6_tag;
  logic [WQE_W-1:0]       e6_next_wqe;
  logic [OFFSET_W-1:0]    e6_next_offset;
  logic [WQE_W-1:0]       e6_place_wqe;
  logic [OFFSET_W-1:0]    e6_place_offset;
  logic [STRIDE_CNT_W-1:0] e6_place_strides;
  logic                   e6_drop;
  logic                   e6_filler;
  logic [WQE_W-1:0]       e6_filler_wqe;
  logic [OFFSET_W-1:0]    e6_filler_offset;
  logic                   e6_retires;
  logic [CQ_W-1:0]        e6_cq;
  logic [LENGTH_W-1:0]    e6_length;
  logic [FLAGS_W-1:0]     e6_flags;
  logic [63:0]            e6_side_rdata;

  // Context clear and flow control
  logic                   clear_done_q;
  logic [ROW_W-1:0]       clear_row;
  logic                   idle_request_q;
  logic                   store_first_q;

  // Post store: one table entry at a time is read from its macro, held,
  // and written back with its producer index
  logic                   store_reading;
  logic                   store_holding;
  logic [SLOTS-1:0]       store_slot;
  logic [NUM_MACROS-1:0]  store_macro;
  logic [ROW_W-1:0]       store_row;
  logic [BODY_W-1:0]      store_body;
  logic                   store_done;
  logic [SLOTS-1:0]       store_after;
  logic [STORE_WAIT_W-1:0] store_wait;
  logic                   store_urgent;
  logic                   store_urgent_next;
  logic [STORE_LAG_W-1:0] store_lag;
  logic [STORE_REFILL_W-1:0] store_empty;
  logic [STORE_HOLD_W-1:0] store_held;
  logic                   store_blocked;
  logic                   store_blocked_next;

  // Cache entries that the staged post matches
  logic [ENTRIES-1:0]     post_hit_vector;

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [NUM_MACROS-1:0]  macro_read;
  logic [NUM_MACROS-1:0]  macro_write;
  logic [NUM_MACROS-1:0]  macro_store;
  logic [NUM_MACROS-1:0]  store_select;
  logic [NUM_MACROS-1:0]  store_read;
  logic [NUM_MACROS-1:0]  store_write;
  logic [ROW_W-1:0]       store_address;
  logic [63:0]            store_data;
  logic [ENTRIES-1:0]     store_clash;
  logic [63:0]            macro_read_data [NUM_MACROS];
  logic [ROW_W-1:0]       read_row;
  logic [ROW_W-1:0]       block_row  [NUM_BLOCKS];
  logic [63:0]            block_data [NUM_BLOCKS];
  logic                   clearing;

  assign clearing = ~clear_done_q & ~rst;

  // A read of the same cycle wins over a write-back, which is then dropped
  assign macro_store = macro_write & ~macro_read;

  // The write-back registers of a block drive only that block's macros. The
  // post store has its own address and data, selected ahead of the late
  // read decision.
  for (genvar k = 0; k < NUM_MACROS; k++) begin : ctx_macro
    logic [ROW_W-1:0] idle_row;

    assign idle_row = store_select[k] ? store_address : block_row[k / BLOCK_MACROS];

    fw_sram_256x64 u_ctx_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (clearing | macro_read[k] | macro_write[k] | store_read[k] | store_write[k]),
      .write      (clearing | macro_store[k] | store_write[k]),
      .address    (clearing ? clear_row : (macro_read[k] ? read_row : idle_row)),
      .write_data (store_select[k] ? store_data : block_data[k / BLOCK_MACROS]),
      .read_data  (macro_read_data[k])
    );
  end

  // ==========================================================================
  // E3: request register
  // ==========================================================================

  // The side slot registers are shared by all banks. The crossbar decodes
  // whether a side grant is a context access to this bank into grant_lookup.
  logic side_access;
  logic e3_load;

  assign side_access = grant_side & grant_lookup;
  assign e3_load     = grant_lookup;

  logic e3_clk;

  fw_clock_gate u_gate_e3 (
    .clk         (clk),
    .enable      (e3_load | rst),
    .test_enable (scan_en),
    .gated_clk   (e3_clk)
  );

  always_ff @(posedge e3_clk) begin
    e3_side  <= side_access;
    e3_write <= side_access & (side_hold_op == SIDE_CTX_WRITE);
    e3_port  <= grant_port;
    if (side_access) begin
      e3_tag     <= side_hold_queue[QUEUE_W-1:BANK_BITS];
      e3_payload <= side_hold_data;
    end else begin
      e3_tag     <= hold_data[grant_port][QUEUE_W-1:BANK_BITS];
      e3_payload <= hold_data[grant_port];
    end
  end

  // ==========================================================================
  // E3: cache lookup, allocation, macro access
  // ==========================================================================

  // Lookup
  logic [ENTRIES-1:0] hit_vector;
  logic               e3_hit;
  logic               e3_miss;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      hit_vector[k] = cache_valid[k] & (cache_tag[k] == e3_tag);
    end
  end

  assign e3_hit  = |hit_vector;
  assign e3_miss = e3_alloc_valid & ~e3_hit;

  // Entries held by operations in flight
  logic [ENTRIES-1:0] in_use;

  assign in_use = (e4_valid   ? entry_onehot(e4_entry)   : '0)
                | (e5_valid   ? entry_onehot(e5_entry)   : '0)
                | (fill_valid ? entry_onehot(fill_entry) : '0);

  // Entries that the lookup granted now, which enters E3 in the next cycle,
  // matches
  logic [TAG_W-1:0]   lookup_tag;
  logic [ENTRIES-1:0] lookup_match;

  assign lookup_tag = side_access ? side_hold_queue[QUEUE_W-1:BANK_BITS]
                                  : hold_data[grant_port][QUEUE_W-1:BANK_BITS];

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      lookup_match[k] = grant_lookup & cache_valid[k] & (cache_tag[k] == lookup_tag);
    end
  end

  // Victim: an invalid entry first, else a clean one that is not in use,
  // other than the next lookup's where there is a choice. Dirty entries stay
  // until written back, so every lookup still sees them. The entry whose
  // write-back lands this cycle also stays when the request uses the same
  // macro, because a miss there drops that write and the entry must then be
  // dirty again.
  logic [ENTRIES-1:0] write_back_pending;
  logic               write_back_exposed;
  logic [ENTRIES-1:0] free_vector;
  logic [ENTRIES-1:0] victim;

  assign write_back_exposed = e3_alloc_valid & macro_write[macro_of(e3_tag)];
  assign free_vector        = ~cache_dirty & ~in_use & ~(write_back_exposed ? write_back_pending : '0);
  assign victim             = (~&cache_valid) ? lowest_entry(~cache_valid)
                            : (|(free_vector & ~lookup_match) ? lowest_entry(free_vector & ~lookup_match)
                                                               : lowest_entry(free_vector));

  // Allocation, taking over a waiting post of the same queue
  logic [SLOTS-1:0]   table_match;
  logic [SLOTS-1:0]   table_take;
  logic               alloc_go;
  logic [TAG_W-1:0]   alloc_tag;
  logic [15:0]        alloc_producer;
  logic               alloc_posted;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      table_match[j] = table_valid[j] & (table_tag[j] == e3_tag);
    end
  end

  assign table_take   = e3_miss ? table_match : '0;
  assign alloc_go     = e3_miss;
  assign alloc_tag    = e3_tag;
  assign alloc_posted = |table_take;

  always_comb begin
    alloc_producer = '0;
    for (int j = 0; j < SLOTS; j++) begin
      if (table_take[j]) begin
        alloc_producer = alloc_producer | table_producer[j];
      end
    end
  end

  assign read_row = row_of(alloc_tag);

  always_comb begin
    for (int k = 0; k < NUM_MACROS; k++) begin
      macro_read[k] = alloc_go & (macro_of(alloc_tag) == MACRO_BITS'(k));
    end
  end

  // ==========================================================================
  // Write-back
  // ==========================================================================

  // Two dirty entries, in different macros where there are such, are picked
  // a cycle before the copy, and the copy is a cycle before the macro write.
  // The copy is checked again and skipped when the entry is in use or is hit
  // by the request in E3. The lookup granted in the copy cycle reads in the
  // write cycle when it misses, so the first pick is copied unless its macro
  // is that of a lookup that no cached entry matches, and the second pick
  // otherwise. A lookup whose entry is replaced in the copy cycle misses all
  // the same and drops the write, and the entry is marked dirty again. The
  // post store keeps off a macro in its write cycle. A post landing on the
  // entry in the copy cycle goes into the copy as well, so the entry stays
  // clean.

  // Copy of the chosen entry
  logic [ENTRIES-1:0]    write_back_pick;
  logic [ENTRIES-1:0]    write_back_spare;
  logic [ENTRIES-1:0]    write_back_vector;
  logic                  write_back_go;
  logic [TAG_W-1:0]      write_back_tag;
  logic [63:0]           write_back_data;
  logic [NUM_MACROS-1:0] write_back_macro;

  logic [TAG_W-1:0]      pick_tag;
  logic [63:0]           pick_data;
  logic [TAG_W-1:0]      spare_tag;
  logic [63:0]           spare_data;
  logic [15:0]           copy_producer [ENTRIES];

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      copy_producer[k] = (staged_post_valid & post_hit_vector[k]) ? staged_post_producer : cache_producer[k];
    end
  end

  always_comb begin
    pick_tag   = '0;
    pick_data  = '0;
    spare_tag  = '0;
    spare_data = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (write_back_pick[k]) begin
        pick_tag  = pick_tag  | cache_tag[k];
        pick_data = pick_data | join_context(cache_body[k], copy_producer[k]);
      end
      if (write_back_spare[k]) begin
        spare_tag  = spare_tag  | cache_tag[k];
        spare_data = spare_data | join_context(cache_body[k], copy_producer[k]);
      end
    end
  end

  // Macro of the lookup that enters E3 in the next cycle, unless a cached
  // entry matches it
  logic [ENTRIES-1:0] entry_clash;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      entry_clash[k] = grant_lookup & ~|lookup_match & (macro_of(cache_tag[k]) == macro_of(lookup_tag));
    end
  end

  logic [ENTRIES-1:0] copy_ready;
  logic               pick_ready;
  logic               spare_ready;

  assign copy_ready  = cache_dirty & ~in_use & ~(e3_valid ? hit_vector : '0) & ~entry_clash & ~store_clash;
  assign pick_ready  = |(write_back_pick & copy_ready);
  assign spare_ready = |(write_back_spare & copy_ready);

  assign write_back_go     = pick_ready | spare_ready;
  assign write_back_vector = pick_ready ? write_back_pick : (spare_ready ? write_back_spare : '0);
  assign write_back_tag    = pick_ready ? pick_tag : spare_tag;
  assign write_back_data   = pick_ready ? pick_data : spare_data;

  // Picks for the next cycle, rotating from the entry copied now, or from
  // the first pick. The entry of the E5 result counts as dirty already, so
  // that it can be copied as soon as it changes. A staged post adds no
  // candidate, because an entry that it updates is dirty, in use or taken
  // by the next lookup already, and an entry that it evicts must not become
  // a pick. Entries in use next cycle are left out. The second pick is the
  // lowest candidate in another macro than the first, or else the next
  // candidate after it. Both are worked out for each copy outcome, which the
  // late copy decision then selects.
  logic [ENTRIES-1:0]              pick_candidates;
  logic [ENTRIES-1:0][ENTRIES-1:0] macro_match;
  logic [2:0][ENTRIES-1:0]         option_pick;
  logic [2:0][ENTRIES-1:0]         option_spare;

  function automatic logic [ENTRIES-1:0] rotate_pick(input logic [ENTRIES-1:0] candidates,
                                                     input logic [ENTRIES-1:0] after);
    return |(candidates & after) ? lowest_entry(candidates & after) : lowest_entry(candidates);
  endfunction

  assign pick_candidates = (cache_dirty
                          | (e5_valid ? entry_onehot(e5_entry) : '0))
                         & ~(e4_valid ? entry_onehot(e4_entry) : '0)
                         & ~(e3_valid ? hit_vector : '0);

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      for (int k = 0; k < ENTRIES; k++) begin
        macro_match[j][k] = macro_of(cache_tag[j]) == macro_of(cache_tag[k]);
      end
    end
  end

  // Options: 0 nothing copied, 1 the first pick copied, 2 the second
  always_comb begin
    for (int option = 0; option < 3; option++) begin
      logic [ENTRIES-1:0] copied;
      logic [ENTRIES-1:0] base;
      logic [ENTRIES-1:0] left;
      logic [ENTRIES-1:0] same;
      copied = (option == 1) ? write_back_pick : ((option == 2) ? write_back_spare : '0);
      base   = (option == 2) ? write_back_spare : write_back_pick;
      left   = pick_candidates & ~copied;
      option_pick[option] = rotate_pick(left, ~(base | (base - 1'b1)));
      same = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        same = same | (option_pick[option][j] ? macro_match[j] : '0);
      end
      option_spare[option] = |(left & ~same) ? lowest_entry(left & ~same)
                           : rotate_pick(left & ~option_pick[option],
                                         ~(option_pick[option] | (option_pick[option] - 1'b1)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_back_pick  <= '0;
      write_back_spare <= '0;
    end else if (pick_ready) begin
      write_back_pick  <= option_pick[1];
      write_back_spare <= option_spare[1];
    end else if (spare_ready) begin
      write_back_pick  <= option_pick[2];
      write_back_spare <= option_spare[2];
    end else begin
      write_back_pick  <= option_pick[0];
      write_back_spare <= option_spare[0];
    end
  end

  always_comb begin
    for (int k = 0; k < NUM_MACROS; k++) begin
      write_back_macro[k] = write_back_go & (macro_of(write_back_tag) == MACRO_BITS'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_write        <= '0;
      write_back_pending <= '0;
    end else begin
      macro_write        <= write_back_macro;
      write_back_pending <= write_back_vector;
    end
  end

  // Only a miss in E3 can read a macro that is being written, because the
  // post store waits for the write
  logic write_back_lost;

  assign write_back_lost = write_back_exposed & ~e3_hit;

  for (genvar b = 0; b < NUM_BLOCKS; b++) begin : write_back_block
    logic              load;
    logic              gated_clk;
    logic [ROW_W-1:0]  row;
    logic [63:0]       data;

    assign load          = |write_back_macro[b * BLOCK_MACROS +: BLOCK_MACROS];
    assign block_row[b]  = row;
    assign block_data[b] = data;

    fw_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // The context clear writes this register's reset value
    always_ff @(posedge gated_clk) begin
      row  <= row_of(write_back_tag);
      data <= rst ? '0 : write_back_data;
    end
  end

  // ==========================================================================
  // Posts
  // ==========================================================================

  // A post is registered on arrival together with its tag compares, and is
  // applied in the next cycle. The compares are corrected there for the
  // entry allocated and the table slot written in the arrival cycle.
  logic               post_accept;
  logic [TAG_W-1:0]   post_tag;
  logic               table_full;
  logic               table_room;

  assign table_full  = &table_valid;
  assign table_room  = staged_post_valid ? (count_slots(table_valid) < SLOTS - 1) : ~table_full;
  assign post_ready  = clear_done_q & table_room;
  assign post_accept = post_valid & post_ready;
  assign post_tag    = post_queue[QUEUE_W-1:BANK_BITS];

  // Backlog for the pin ready, as a thermometer of the waiting slots and the
  // staged post. It comes from flops only, because it crosses the street to
  // the post skid in the same cycle.
  assign post_backlog[0] = |table_valid | staged_post_valid;
  assign post_backlog[1] = (count_slots(table_valid) >= 2) | (|table_valid & staged_post_valid);

  // Arrival
  logic [ENTRIES-1:0] arrival_cache_match;
  logic [SLOTS-1:0]   arrival_table_match;
  logic               post_clk;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      arrival_cache_match[k] = cache_tag[k] == post_tag;
    end
    for (int j = 0; j < SLOTS; j++) begin
      arrival_table_match[j] = table_tag[j] == post_tag;
    end
  end

  fw_clock_gate u_gate_post (
    .clk         (clk),
    .enable      (post_accept | rst),
    .test_enable (scan_en),
    .gated_clk   (post_clk)
  );

  always_ff @(posedge post_clk) begin
    staged_post_tag       <= post_tag;
    staged_post_producer  <= post_producer;
    staged_cache_match    <= arrival_cache_match;
    staged_alloc_match    <= alloc_tag == post_tag;
    staged_table_match    <= arrival_table_match;
    staged_previous_match <= staged_post_tag == post_tag;
  end

  // Update, one cycle after arrival. A post updates its cached entry, or the
  // entry allocated this cycle. A post whose entry is being evicted this
  // cycle goes to the table instead.
  //
  // A post takes no entry that the lookups could use. Updating a clean idle
  // entry would make it dirty, so the post evicts that entry and goes to the
  // table, and the macro already holds the entry. An entry shared with the
  // lookup in E3 costs nothing and is updated as usual, as is an entry whose
  // write is dropped, which is dirty again anyway. So is the entry of the
  // lookup granted now, which that lookup takes a cycle later.
  logic               post_on_alloc;
  logic               post_on_victim;
  logic [ENTRIES-1:0] post_idle_hit;
  logic               post_evicts;
  logic [ENTRIES-1:0] post_entry;
  logic               post_to_table;
  logic [SLOTS-1:0]   post_table_match;
  logic [SLOTS-1:0]   post_slot;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      post_hit_vector[k] = cache_valid[k] & (fill_vector[k] ? staged_alloc_match : staged_cache_match[k]);
    end
    for (int j = 0; j < SLOTS; j++) begin
      post_table_match[j] = table_valid[j] & (last_post_slot[j] ? staged_previous_match
                                                                : staged_table_match[j]);
    end
  end

  // Tag compare against the allocation
  logic e3_post_match;
  logic alloc_post_match;

  assign e3_post_match    = e3_tag == staged_post_tag;
  assign alloc_post_match = e3_post_match;
  assign post_on_alloc    = alloc_go & alloc_post_match;
  assign post_on_victim   = alloc_go & |(post_hit_vector & victim);

  // An entry being filled is in E4 or already dirty, so the arrival
  // compares need no correction here. The entry whose write-back lands now
  // is evicted too, unless a read drops that write. The entry that the
  // lookup granted now matches stays, because a lookup that misses on an
  // entry it matched at the grant can drop a write-back.
  assign post_idle_hit = cache_valid & staged_cache_match & ~cache_dirty
                       & ~(e4_valid ? entry_onehot(e4_entry) : '0)
                       & ~(e5_valid ? entry_onehot(e5_entry) : '0)
                       & ~(e3_valid ? hit_vector : '0)
                       & ~lookup_match
                       & ~(write_back_lost ? write_back_pending : '0);
  assign post_evicts   = staged_post_valid & |post_idle_hit;

  always_comb begin
    post_entry = '0;
    if (staged_post_valid) begin
      if (post_on_alloc) begin
        post_entry = victim;
      end else if (!post_on_victim && !post_evicts) begin
        post_entry = post_hit_vector;
      end
    end
  end

  // Same as no entry taken, with alloc_go left to the last gate
  logic table_if_alloc;
  logic table_if_no_alloc;

  assign table_if_no_alloc = ~|post_hit_vector;
  assign table_if_alloc    = ~alloc_post_match
                           & (~|post_hit_vector | |(post_hit_vector & victim));
  assign post_to_table     = (staged_post_valid & (alloc_go ? table_if_alloc : table_if_no_alloc))
                           | post_evicts;
  // The slot is chosen ahead of post_to_table, which only gates it
  logic [SLOTS-1:0] slot_choice;

  assign slot_choice = |post_table_match ? post_table_match : lowest_slot(~table_valid);
  assign post_slot   = post_to_table ? slot_choice : '0;

  // ==========================================================================
  // E3: stride counts
  // ==========================================================================

  // The length is known a stage before the context, so the counts for all
  // eight stride codes are registered with E4 and the context only selects
  // one. With below = strides - 1 = (length - 1) >> (6 + code), the room left
  // in a buffer of code b is ~below modulo 2^b, and the packet fits such a
  // buffer when below has at most b significant bits.
  logic [LENGTH_W-1:0] e3_length;
  logic [7:0]          e3_below;

  // Only the stride part of length - 1 is kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LENGTH_W-1:0] e3_length_less_one;
  /* verilator lint_on UNUSEDSIGNAL */

  assign e3_length          = e3_payload[DESC_LENGTH_LSB +: LENGTH_W];
  assign e3_length_less_one = (e3_length == '0) ? '0 : e3_length - 1'b1;
  assign e3_below           = e3_length_less_one[LENGTH_W-1:6];

  // Significant bits of below, from the top bit of the length, which is one
  // place lower in length - 1 when the length is a power of two
  logic [3:0] e3_top_bit;
  logic       e3_power_of_two;

  always_comb begin
    logic seen;
    e3_top_bit      = '0;
    e3_power_of_two = 1'b0;
    seen            = 1'b0;
    for (int bit_index = 0; bit_index < LENGTH_W; bit_index++) begin
      if (e3_length[bit_index]) begin
        e3_top_bit = 4'(bit_index);
      end
      e3_power_of_two = (e3_power_of_two & ~e3_length[bit_index]) | (~seen & e3_length[bit_index]);
      seen            = seen | e3_length[bit_index];
    end
  end

  // E4 copies, one per stride code
  logic                    e4_clk;
  logic [7:0]              e4_below;
  logic [LENGTH_W-1:0]     e4_length;
  logic [STRIDE_CNT_W-1:0] e4_strides_by_code [8];
  logic [3:0]              e4_width_by_code   [8];

  // The length is part of the payload register
  assign e4_length = e4_payload[DESC_LENGTH_LSB +: LENGTH_W];

  // The top bit of a length is at most LENGTH_W - 1, so the width of code c
  // is at most LENGTH_W - 6 - c, and each register holds only the bits that
  // value needs.
  for (genvar code = 0; code < 8; code++) begin : stride_code
    localparam int WIDTH_W = $clog2(LENGTH_W - 5 - code);

    logic [STRIDE_CNT_W-1-code:0] strides;
    logic [WIDTH_W-1:0]           width;

    assign e4_strides_by_code[code] = STRIDE_CNT_W'(strides);
    assign e4_width_by_code[code]   = 4'(width);

    always_ff @(posedge e4_clk) begin
      strides <= (STRIDE_CNT_W - code)'(e3_length >> (6 + code))
               + (STRIDE_CNT_W - code)'(|e3_length[5 + code:0] | (e3_length == '0));
      width   <= WIDTH_W'((e3_top_bit > 4'(5 + code) + 4'(e3_power_of_two))
                          ? e3_top_bit - 4'(5 + code) - 4'(e3_power_of_two) : '0);
    end
  end

  // ==========================================================================
  // E4: context source
  // ==========================================================================

  // The fields that decide the drops and the stride count have their own
  // copy of the select, which keeps the macro word off the wide select.
  logic [7:0] fill_fields;

  always_comb begin
    fill_data   = '0;
    fill_fields = '0;
    for (int k = 0; k < NUM_MACROS; k++) begin
      if (fill_select[k]) begin
        fill_data = fill_data | macro_read_data[k];
      end
      if (fill_field_select[k]) begin
        fill_fields = fill_fields | macro_read_data[k][7:0];
      end
    end
  end

  assign fill_vector = fill_valid ? entry_onehot(fill_entry) : '0;

  // A miss takes the macro word, except for a producer index that was
  // waiting in the post table or that a post placed at the allocation.
  logic [63:0] e4_cached;
  logic [63:0] e4_fetched;
  logic [63:0] e4_context;

  // The fields that decide the drops and the stride count are read through
  // a one-hot copy of the entry, which keeps them off the wide select.
  logic [7:0] cached_fields;

  always_comb begin
    cached_fields = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (e4_field_select[k]) begin
        cached_fields = cached_fields | cache_body[k][7:0];
      end
    end
  end

  // Ten entries leave six index values unused, which select nothing
  always_comb begin
    e4_cached = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (e4_entry == ENTRY_BITS'(k)) begin
        e4_cached = join_context(cache_body[k], cache_producer[k]);
      end
    end
    e4_cached[7:0] = cached_fields;
  end

  assign fill_producer = fill_macro_producer ? producer_of(fill_data) : fill_known_producer;

  always_comb begin
    e4_fetched      = join_context(body_of(fill_data), fill_producer);
    e4_fetched[7:0] = fill_fields;
  end

  // A context write one stage ahead has not reached the cache yet. Its
  // offset and WQE index come through the loop, the rest comes from here.
  assign e4_context = e4_forward ? e5_side_data : (e4_hit ? e4_cached : e4_fetched);

  // Fit limit and the drops that depend on the context only
  logic [2:0]              e4_stride_code;
  logic [3:0]              e4_buffer_code;
  logic [OFFSET_W-1:0]     e4_mask;
  logic [OFFSET_W-1:0]     e4_room;
  logic [STRIDE_CNT_W-1:0] e4_strides;
  logic                    e4_pre_drop;

  assign e4_stride_code = e4_context[CTX_STRIDE_LSB +: 3];
  assign e4_buffer_code = e4_context[CTX_BUFFER_LSB +: 4];
  assign e4_mask        = ~({OFFSET_W{1'b1}} << e4_buffer_code);
  assign e4_room        = ~OFFSET_W'(e4_below >> e4_stride_code) & e4_mask;
  assign e4_strides     = e4_strides_by_code[e4_stride_code];

  // Codes above 11 are refused at the register port. Such a queue drops.
  assign e4_pre_drop = ~e4_context[CTX_ENABLE_BIT]
                     | (e4_buffer_code > 4'(MAX_BUFFER_CODE))
                     | (e4_width_by_code[e4_stride_code] > e4_buffer_code);

  // ==========================================================================
  // E5: placement and offset loop
  // ==========================================================================

  // The loop closes E6 -> E6: an operation right behind one of the same
  // queue takes the WQE index and offset from the result register.
  logic [WQE_W-1:0]    wqe;
  logic [OFFSET_W-1:0] offset;
  logic [WQE_W-1:0]    producer;

  assign wqe      = e5_loop ? e6_next_wqe    : e5_context[CTX_WQE_LSB +: WQE_W];
  assign offset   = e5_loop ? e6_next_offset : e5_context[CTX_OFFSET_LSB +: OFFSET_W];
  assign producer = e5_context[CTX_PRODUCER_LSB +: WQE_W];

  // Tests
  logic                no_wqe;
  logic                no_next_wqe;
  logic                fits;
  logic                fills_buffer;
  logic                one_buffer;
  logic [WQE_W-1:0]    wqe_plus_one;
  logic [WQE_W-1:0]    wqe_plus_two;
  logic [OFFSET_W-1:0] offset_sum;

  assign no_wqe       = wqe == producer;
  assign no_next_wqe  = wqe == producer - 1'b1;
  assign fits         = offset <= e5_limit;
  assign fills_buffer = offset == e5_limit;
  assign one_buffer   = e5_limit == '0;
  assign wqe_plus_one = wqe + 1'b1;
  assign wqe_plus_two = wqe + WQE_W'(2);
  assign offset_sum   = offset + OFFSET_W'(e5_strides);

  // Outcome
  logic drop_plain;
  logic place_here;
  logic filler;
  logic filler_drop;
  logic filler_place;

  assign drop_plain   = e5_pre_drop | no_wqe;
  assign place_here   = ~drop_plain & fits;
  assign filler       = ~drop_plain & ~fits;
  assign filler_drop  = filler & no_next_wqe;
  assign filler_place = filler & ~no_next_wqe;

  // Next WQE index and offset
  logic [WQE_W-1:0]    next_wqe;
  logic [OFFSET_W-1:0] next_offset;

  always_comb begin
    next_wqe    = wqe;
    next_offset = offset;
    if (e5_side) begin
      if (e5_write) begin
        next_wqe    = e5_side_data[CTX_WQE_LSB +: WQE_W];
        next_offset = e5_side_data[CTX_OFFSET_LSB +: OFFSET_W];
      end
    end else if (place_here) begin
      next_wqe    = fills_buffer ? wqe_plus_one : wqe;
      next_offset = fills_buffer ? '0 : offset_sum;
    end else if (filler_drop) begin
      next_wqe    = wqe_plus_one;
      next_offset = '0;
    end else if (filler_place) begin
      next_wqe    = one_buffer ? wqe_plus_two : wqe_plus_one;
      next_offset = one_buffer ? '0 : OFFSET_W'(e5_strides);
    end
  end

  // Cache update at E6
  logic [ENTRIES-1:0] result_vector;
  logic [BODY_W-1:0]  result_body;
  logic               result_changes;

  assign result_vector  = (e5_valid & (~e5_side | e5_write)) ? entry_onehot(e5_entry) : '0;
  assign result_changes = e5_side ? e5_write : ~drop_plain;

  always_comb begin
    if (e5_side) begin
      result_body = body_of(e5_side_data);
    end else begin
      result_body = body_of(e5_context);
      result_body[CTX_WQE_LSB +: WQE_W]       = next_wqe;
      result_body[CTX_OFFSET_LSB +: OFFSET_W] = next_offset;
    end
  end

  // ==========================================================================
  // Cache state
  // ==========================================================================

  logic [ENTRIES-1:0] alloc_vector;
  logic [ENTRIES-1:0] dirty_next;

  assign alloc_vector = alloc_go ? victim : '0;

  always_comb begin
    dirty_next = cache_dirty & ~(write_back_go ? write_back_vector : '0);
    dirty_next = dirty_next | (post_entry & ~(write_back_go ? write_back_vector : '0))
               | (alloc_posted ? alloc_vector : '0);
    dirty_next = dirty_next | (write_back_lost ? write_back_pending : '0);
    if (e5_valid & result_changes) begin
      dirty_next = dirty_next | result_vector;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cache_valid <= '0;
      cache_dirty <= '0;
    end else begin
      cache_valid <= (cache_valid & ~(post_evicts ? post_idle_hit : '0)) | alloc_vector;
      cache_dirty <= dirty_next;
    end
  end

  for (genvar k = 0; k < ENTRIES; k++) begin : cache_entry
    logic [TAG_W-1:0]  tag;
    logic [BODY_W-1:0] body;
    logic [15:0]       stored_producer;
    logic              tag_clk;
    logic              body_clk;
    logic              producer_clk;
    logic              producer_write;

    assign cache_tag[k]      = tag;
    assign cache_body[k]     = body;
    assign cache_producer[k] = stored_producer;

    fw_clock_gate u_gate_tag (
      .clk         (clk),
      .enable      (alloc_vector[k] | rst),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= alloc_tag;
    end

    fw_clock_gate u_gate_body (
      .clk         (clk),
      .enable      (fill_vector[k] | result_vector[k] | rst),
      .test_enable (scan_en),
      .gated_clk   (body_clk)
    );

    always_ff @(posedge body_clk) begin
      body <= fill_vector[k] ? body_of(fill_data) : result_body;
    end

    // A post wins over the fill and over a context write of the same cycle
    assign producer_write = post_entry[k]
                          | fill_vector[k]
                          | (result_vector[k] & e5_side);

    fw_clock_gate u_gate_producer (
      .clk         (clk),
      .enable      (producer_write | rst),
      .test_enable (scan_en),
      .gated_clk   (producer_clk)
    );

    always_ff @(posedge producer_clk) begin
      if (post_entry[k]) begin
        stored_producer <= staged_post_producer;
      end else if (fill_vector[k]) begin
        stored_producer <= fill_producer;
      end else begin
        stored_producer <= producer_of(e5_side_data);
      end
    end
  end

  // ==========================================================================
  // Post table
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid       <= '0;
      last_post_slot    <= '0;
      staged_post_valid <= 1'b0;
    end else begin
      table_valid       <= (table_valid & ~table_take & ~(store_done ? store_slot : '0)) | post_slot;
      last_post_slot    <= post_slot;
      staged_post_valid <= post_accept;
    end
  end

  logic table_clk;

  fw_clock_gate u_gate_table (
    .clk         (clk),
    .enable      (post_to_table | rst),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      if (slot_choice[j]) begin
        table_tag[j]      <= staged_post_tag;
        table_producer[j] <= staged_post_producer;
      end
    end
  end

  // ==========================================================================
  // Post store
  // ==========================================================================

  // A waiting post is written into its macro in three steps: a read, a cycle
  // that holds the word, and a write with the newest producer index of its
  // slot. Each access goes in a cycle in which no lookup reads that macro and
  // no write-back writes it, so lookups and write-backs wait for a post only
  // when it has waited STORE_WAIT cycles. A miss of the same queue reads the
  // same macro, takes the post over from the table and ends the store.
  logic [SLOTS-1:0]      store_ready;
  logic [SLOTS-1:0]      store_pick;
  logic [NUM_MACROS-1:0] pick_macro;
  logic [ROW_W-1:0]      pick_row;
  logic [15:0]           store_producer;
  logic [63:0]           store_word;
  logic                  store_idle;
  logic                  store_taken;

  assign store_idle = ~store_reading & ~store_holding;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      store_ready[j] = table_valid[j] & ~macro_write[macro_of(table_tag[j])];
    end
  end

  // A pick whose macro a lookup reads is passed over, and the next try
  // starts after it, so a busy macro does not hold back the other slots
  assign store_pick = |(store_ready & store_after) ? lowest_slot(store_ready & store_after)
                                                   : lowest_slot(store_ready);

  always_comb begin
    pick_macro     = '0;
    pick_row       = '0;
    store_producer = '0;
    for (int j = 0; j < SLOTS; j++) begin
      if (store_pick[j]) begin
        pick_macro = pick_macro | (NUM_MACROS'(1) << macro_of(table_tag[j]));
        pick_row   = pick_row | row_of(table_tag[j]);
      end
      if (store_slot[j]) begin
        store_producer = store_producer | table_producer[j];
      end
    end
  end

  always_comb begin
    store_word = '0;
    for (int k = 0; k < NUM_MACROS; k++) begin
      if (store_macro[k]) begin
        store_word = store_word | macro_read_data[k];
      end
    end
  end

  // The address and data are selected from flops, and only the enables wait
  // for the lookup's read decision
  assign store_select  = store_idle ? pick_macro : (store_holding ? store_macro & ~macro_write : '0);
  assign store_address = store_idle ? pick_row : store_row;
  assign store_data    = join_context(store_body, store_producer);
  assign store_read    = store_idle ? pick_macro & ~macro_read : '0;
  assign store_write   = store_holding ? store_macro & ~macro_write & ~macro_read : '0;
  assign store_taken   = |(store_slot & table_take);
  assign store_done    = |store_write;

  // Write-backs keep off the macro that the store waits for while enough
  // entries are free. Otherwise a port that keeps hitting queues of one macro
  // has their entries written back in every cycle, and the store would
  // never find that macro free.
  logic [SLOTS-1:0]      first_slot;
  logic [NUM_MACROS-1:0] first_macro;
  logic [NUM_MACROS-1:0] store_target;

  assign first_slot = lowest_slot(table_valid);

  always_comb begin
    first_macro = '0;
    for (int j = 0; j < SLOTS; j++) begin
      if (first_slot[j]) begin
        first_macro = first_macro | (NUM_MACROS'(1) << macro_of(table_tag[j]));
      end
    end
  end

  assign store_target = store_idle ? first_macro : store_macro;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      store_clash[k] = (store_first_q | store_urgent | store_blocked) & store_target[macro_of(cache_tag[k])];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_reading <= 1'b0;
      store_holding <= 1'b0;
      store_after   <= '0;
    end else begin
      store_reading <= |store_read;
      store_holding <= (store_reading | store_holding) & ~store_taken & ~store_done;
      if (store_idle & |store_pick & ~|store_read) begin
        store_after <= ~(store_pick | (store_pick - 1'b1));
      end
    end
  end

  // Store wait. A macro whose lookups and write-backs take every cycle would
  // keep a post waiting without bound, and two waiting posts close the pins
  // for every bank. The count restarts when the table is empty or a post
  // leaves it with fewer than two behind, so it runs on through each store
  // while the pins are closed. At STORE_WAIT the bank asks for idle cycles
  // and the write-backs keep off the store's macro until the next restart.
  // The posts behind are counted from flops with the store's slot taken
  // off, which can only overcount when a miss takes a post over as well.
  logic post_left;
  logic posts_remain;
  logic wait_restart;

  assign post_left    = store_done | |table_take;
  assign posts_remain = count_slots(table_valid & ~(store_holding ? store_slot : '0)) >= 2;
  assign wait_restart = ~|table_valid | (post_left & ~posts_remain);

  assign store_urgent_next = ~wait_restart
                           & (store_urgent | (store_wait == STORE_WAIT_W'(STORE_WAIT - 1)));

  always_ff @(posedge clk) begin
    if (rst) begin
      store_wait   <= '0;
      store_urgent <= 1'b0;
    end else begin
      store_wait   <= (wait_restart | store_urgent_next) ? '0 : store_wait + 1'b1;
      store_urgent <= store_urgent_next;
    end
  end

  // Store lag. While two posts wait, the pins take no post for any bank.
  // The count adds each cycle in which two or more posts wait and takes
  // STORE_PACE off for each post that leaves the table, so it grows only
  // while the store writes fewer than one post in STORE_PACE cycles, however
  // the lookups and write-backs share the macro's cycles with it. It starts
  // again only once the table has been empty for STORE_REFILL cycles,
  // because the pins reopen at one waiting post and the posts behind take
  // that long to arrive. At STORE_LAG the bank asks for idle cycles at once,
  // and keeps them until its table has been empty for STORE_REFILL cycles,
  // but for at most STORE_HOLD cycles, so that a stream of posts cannot shut
  // out the bank's lookups.
  logic                  table_pair;
  logic                  lag_done;
  logic                  refill_done;
  logic                  hold_done;
  logic                  lag_restart;
  logic [STORE_LAG_W-1:0] lag_add;
  logic [STORE_LAG_W-1:0] lag_next;

  assign table_pair  = count_slots(table_valid) >= 2;
  assign lag_done    = store_lag == STORE_LAG_W'(STORE_LAG);
  assign refill_done = ~|table_valid & (store_empty == STORE_REFILL_W'(STORE_REFILL));
  assign hold_done   = store_held == STORE_HOLD_W'(STORE_HOLD - 1);

  assign store_blocked_next = store_blocked ? ~(refill_done | hold_done) : lag_done;
  assign lag_restart        = store_blocked | lag_done | refill_done;
  assign lag_add            = store_lag + STORE_LAG_W'(table_pair);
  assign lag_next           = ~post_left ? lag_add
                            : lag_add > STORE_LAG_W'(STORE_PACE) ? lag_add - STORE_LAG_W'(STORE_PACE)
                            : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_lag     <= '0;
      store_empty   <= '0;
      store_held    <= '0;
      store_blocked <= 1'b0;
    end else begin
      store_lag     <= lag_restart ? '0 : lag_next;
      store_empty   <= |table_valid ? '0 : refill_done ? store_empty : store_empty + 1'b1;
      store_held    <= store_blocked ? store_held + 1'b1 : '0;
      store_blocked <= store_blocked_next;
    end
  end

  logic store_start_clk;
  logic store_body_clk;

  fw_clock_gate u_gate_store_start (
    .clk         (clk),
    .enable      (|store_read | rst),
    .test_enable (scan_en),
    .gated_clk   (store_start_clk)
  );

  always_ff @(posedge store_start_clk) begin
    store_slot  <= store_pick;
    store_macro <= pick_macro;
    store_row   <= pick_row;
  end

  fw_clock_gate u_gate_store_body (
    .clk         (clk),
    .enable      (store_reading | rst),
    .test_enable (scan_en),
    .gated_clk   (store_body_clk)
  );

  always_ff @(posedge store_body_clk) begin
    store_body <= body_of(store_word);
  end

  // ==========================================================================
  // Pipeline valid bits and fill
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      e3_valid        <= 1'b0;
      e3_alloc_valid  <= 1'b0;
      e4_valid        <= 1'b0;
      e5_valid        <= 1'b0;
      fill_valid      <= 1'b0;
      e6_result_valid <= 1'b0;
      e6_cpl_valid    <= 1'b0;
      e6_side_done    <= 1'b0;
    end else begin
      e3_valid        <= e3_load;
      e3_alloc_valid  <= e3_load;
      e4_valid        <= e3_valid;
      e5_valid        <= e4_valid;
      fill_valid      <= alloc_go;
      e6_result_valid <= e5_valid & ~e5_side;
      e6_cpl_valid    <= e5_valid & ~e5_side & ~drop_plain;
      e6_side_done    <= e5_valid & e5_side;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_go) begin
      fill_entry          <= entry_index(victim);
      fill_select         <= macro_read;
      fill_field_select   <= macro_read;
      fill_macro_producer <= ~(alloc_posted | (staged_post_valid & post_on_alloc));
      fill_known_producer <= (staged_post_valid & post_on_alloc) ? staged_post_producer
                                                                 : alloc_producer;
    end
  end

  // ==========================================================================
  // E4 register
  // ==========================================================================

  // Entry of the E3 operation
  logic [ENTRIES-1:0] e3_vector;

  assign e3_vector = e3_hit ? hit_vector : victim;

  fw_clock_gate u_gate_e4 (
    .clk         (clk),
    .enable      (e3_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (e4_clk)
  );

  always_ff @(posedge e4_clk) begin
    e4_side         <= e3_side;
    e4_write        <= e3_write;
    e4_hit          <= e3_hit;
    e4_port         <= e3_port;
    e4_tag          <= e3_tag;
    e4_entry        <= entry_index(e3_vector);
    e4_forward      <= e4_valid & e4_write & (e4_entry == entry_index(e3_vector));
    e4_field_select <= e3_vector;
    e4_payload      <= e3_payload;
    e4_below        <= e3_below;
  end

  // ==========================================================================
  // E5 register
  // ==========================================================================

  logic e5_clk;
  logic e5_side_clk;

  fw_clock_gate u_gate_e5 (
    .clk         (clk),
    .enable      (e4_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (e5_clk)
  );

  always_ff @(posedge e5_clk) begin
    e5_side     <= e4_side;
    e5_write    <= e4_write;
    e5_loop     <= e5_valid & (e5_entry == e4_entry);
    e5_pre_drop <= e4_pre_drop;
    e5_port     <= e4_port;
    e5_tag      <= e4_tag;
    e5_entry    <= e4_entry;
    e5_context  <= e4_context;
    e5_length   <= e4_length;
    e5_flags    <= e4_payload[DESC_FLAGS_LSB +: FLAGS_W];
    e5_strides  <= e4_strides;
    e5_limit    <= e4_room;
  end

  fw_clock_gate u_gate_e5_side (
    .clk         (clk),
    .enable      ((e4_valid & e4_write) | rst),
    .test_enable (scan_en),
    .gated_clk   (e5_side_clk)
  );

  always_ff @(posedge e5_side_clk) begin
    e5_side_data <= e4_payload;
  end

  // ==========================================================================
  // E6 register
  // ==========================================================================

  logic e6_clk;
  logic e6_side_clk;

  fw_clock_gate u_gate_e6 (
    .clk         (clk),
    .enable      (e5_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (e6_clk)
  );

  always_ff @(posedge e6_clk) begin
    e6_port          <= e5_port;
    e6_tag           <= e5_tag;
    e6_next_wqe      <= next_wqe;
    e6_next_offset   <= next_offset;
    e6_place_wqe     <= filler ? wqe_plus_one : wqe;
    e6_place_offset  <= filler ? '0 : offset;
    e6_place_strides <= (place_here | filler_place) ? e5_strides : '0;
    e6_drop          <= drop_plain | filler_drop;
    e6_filler        <= filler;
    e6_filler_wqe    <= wqe;
    e6_filler_offset <= offset;
    e6_retires       <= (place_here & fills_buffer) | (filler_place & one_buffer);
    e6_cq            <= e5_context[CTX_CQ_LSB +: CQ_W];
    e6_length        <= e5_length;
    e6_flags         <= e5_flags;
  end

  fw_clock_gate u_gate_e6_side (
    .clk         (clk),
    .enable      ((e5_valid & e5_side) | rst),
    .test_enable (scan_en),
    .gated_clk   (e6_side_clk)
  );

  // Read data is the context before the operation, for a read and a write
  always_ff @(posedge e6_side_clk) begin
    e6_side_rdata                                <= e5_context;
    e6_side_rdata[CTX_WQE_LSB +: WQE_W]          <= wqe;
    e6_side_rdata[CTX_OFFSET_LSB +: OFFSET_W]    <= offset;
  end

  // ==========================================================================
  // Context clear and idle request
  // ==========================================================================

  logic clear_clk;

  fw_clock_gate u_gate_clear (
    .clk         (clk),
    .enable      (clearing | rst),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (rst) begin
      clear_row <= '0;
    end else begin
      clear_row <= clear_row + 1'b1;
    end
  end

  // Free entries as seen by the next cycle's lookup. The count starts from
  // the registers and takes off every entry that an operation of this cycle
  // makes busy or dirty. The entry of E5 is left out even when its result
  // keeps it clean. Posts take no free entry. The entry copied for
  // write-back is added, and a write that a read drops takes it back. A
  // write is dropped only when the lookup that reads its macro matched an
  // entry at the copy that was replaced in the same cycle, and RESERVE has
  // room for the one count that held it.
  //
  // The count is kept as a thermometer (bit n set when at least n entries
  // are free), so each late term only shifts it by one place.
  localparam int FREE_W = ENTRIES + 2;

  logic [ENTRIES-1:0] free_now;
  logic               lookup_takes;
  logic [FREE_W-1:0]  free_from_registers;
  logic [FREE_W-1:0]  free_next;

  assign free_now = ~cache_dirty
                  & ~(e4_valid ? entry_onehot(e4_entry) : '0)
                  & ~(e5_valid ? entry_onehot(e5_entry) : '0);

  // Thermometer of the free bits
  logic [ENTRIES-1:0] free_sorted;

  always_comb begin
    int free_count;
    free_count = 0;
    for (int k = 0; k < ENTRIES; k++) begin
      free_count = free_count + int'(free_now[k]);
    end
    for (int k = 0; k < ENTRIES; k++) begin
      free_sorted[k] = free_count > k;
    end
  end

  assign free_from_registers = {1'b0, free_sorted, 1'b1};

  assign lookup_takes = e3_valid & ~|(hit_vector & ~free_now);

  // A dropped write comes with a miss, which takes an entry as well
  logic [FREE_W-1:0] free_after_operation;

  always_comb begin
    if (write_back_lost) begin
      free_after_operation = free_from_registers >> 2;
    end else if (lookup_takes) begin
      free_after_operation = free_from_registers >> 1;
    end else begin
      free_after_operation = free_from_registers;
    end
  end

  assign free_next = write_back_go ? {free_after_operation[FREE_W-2:0], 1'b1} : free_after_operation;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_done_q   <= 1'b0;
      idle_request_q <= 1'b0;
      store_first_q  <= 1'b0;
    end else begin
      clear_done_q   <= clear_done_q | (clear_row == '1);
      idle_request_q <= ~free_next[RESERVE] | store_urgent_next | store_blocked_next;
      store_first_q  <= free_next[RESERVE + 2];
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  logic [QUEUE_W-1:0] e6_queue;

  assign e6_queue = {e6_tag, BANK_ID};

  assign clear_done   = clear_done_q;
  assign idle_request = idle_request_q;
  assign result_valid = e6_result_valid;
  assign result_port  = e6_port;
  assign cpl_valid    = e6_cpl_valid;
  assign side_done    = e6_side_done;
  assign side_rdata   = e6_side_rdata;

  always_comb begin
    result_placement = '0;
    result_placement[PLC_WQE_LSB +: WQE_W]            = e6_place_wqe;
    result_placement[PLC_OFFSET_LSB +: OFFSET_W]      = e6_place_offset;
    result_placement[PLC_STRIDES_LSB +: STRIDE_CNT_W] = e6_place_strides;
    result_placement[PLC_DROP_BIT]                    = e6_drop;
    result_placement[PLC_FILLER_BIT]                  = e6_filler;
    result_placement[PLC_QUEUE_LSB +: QUEUE_W]        = e6_queue;
  end

  always_comb begin
    cpl_entry.port           = e6_port;
    cpl_entry.cq             = e6_cq;
    cpl_entry.queue_id       = e6_queue;
    cpl_entry.filler_valid   = e6_filler;
    cpl_entry.filler_wqe     = e6_filler_wqe;
    cpl_entry.filler_offset  = e6_filler_offset;
    cpl_entry.packet_valid   = ~e6_drop;
    cpl_entry.packet_retires = e6_retires;
    cpl_entry.packet_wqe     = e6_place_wqe;
    cpl_entry.packet_offset  = e6_place_offset;
    cpl_entry.packet_bytes   = e6_length;
    cpl_entry.packet_flags   = e6_flags;
  end

  // ==========================================================================
  // Assertions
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

  victim_found: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied)
    e3_miss |-> |free_vector);

  one_macro_access: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied)
    (macro_read & macro_store) == '0);

  store_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied)
    ((store_read | store_write) & (macro_read | macro_write)) == '0);

  write_back_lost_found: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied)
    write_back_lost == |(macro_write & macro_read));

  write_back_unread: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied)
    write_back_lost |-> (dirty_next & write_back_pending) == write_back_pending
                      && (alloc_vector & write_back_pending) == '0);


  one_body_write: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied)
    (fill_vector & result_vector) == '0);

  own_posts: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied)
    post_valid |-> post_queue[BANK_BITS-1:0] == BANK_ID);

  quiet_during_clear: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied)
    clearing |-> !(alloc_go | write_back_go | e3_valid | |store_read));

  post_evicts_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied)
    post_evicts |-> (post_idle_hit & fill_vector) == '0 && $onehot(post_idle_hit));

  post_taken: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied)
    (post_valid & clear_done_q) |-> table_room);

  table_slot_free: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied)
    post_to_table |-> (|post_table_match | ~table_full));

  lookup_decoded: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied)
    grant_lookup == (grant_valid
                   | (grant_side
                      & (side_hold_op == SIDE_CTX_READ | side_hold_op == SIDE_CTX_WRITE)
                      & (side_hold_queue[BANK_BITS-1:0] == BANK_ID))));

`endif

endmodule
