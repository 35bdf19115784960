// Buffer manager: link RAM, head and tail tables, sixteen free lists and the dequeue
// pipeline from D1 to D4. Every link entry describes the successor of its cell, so an
// enqueue writes one entry at the old tail (E1) and a dequeue reads one at the queue's
// sentinel (D3). We give each macro to one access a cycle in the order dequeue read,
// write buffer, enqueue write, free push and free-pointer prefetch.
module tm_buffer_manager
  import tm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Cells from the segmenter
  input  logic                   cell_valid,
  output logic                   cell_ready,
  input  logic [7:0]             cell_queue,
  input  logic [6:0]             cell_bytes,
  input  logic                   cell_sop,
  input  logic                   cell_eop,
  input  logic [CELL_W-1:0]      cell_data,

  // Memory controller writes
  output logic                   mc_wr_valid,
  output logic [CELL_ADDR_W-1:0] mc_wr_addr,
  output logic [CELL_W-1:0]      mc_wr_data,

  // Write bank from the bank scheduler
  input  logic [3:0]             write_bank,
  input  logic                   write_bank_valid,
  output logic                   write_accept,
  output logic [NUM_BANKS-1:0]   pop_ready,

  // Picks, and the skip bit of the queue in D3 from the dequeue scheduler
  input  logic                   pick_valid,
  input  logic [7:0]             pick_queue,
  input  logic                   pick_skip,
  input  logic                   check_skip,

  // D4 result, one cycle later
  output logic                   result_valid,
  output logic [7:0]             result_queue,
  output logic                   result_skip,
  output logic                   result_found,
  output logic                   result_cancel,
  output logic [CELL_ADDR_W-1:0] result_cell,
  output logic [CELL_ADDR_W-1:0] result_sentinel,
  output logic [5:0]             result_bytes_minus_1,
  output logic                   result_sop,
  output logic                   result_eop,

  // Enqueue notice, one cycle after the link write
  output logic                   enqueue_valid,
  output logic [7:0]             enqueue_queue,

  // Freed sentinels
  input  logic                   push_valid,
  input  logic [CELL_ADDR_W-1:0] push_cell,
  output logic [NUM_BANKS-1:0]   push_free,

  output logic                   init_done,
  output logic [14:0]            free_cells,
  output logic                   stat_parity_error
);

  // Reset register of the unit
  // The synchronous reset reaches the unit's registers through a register of its own, a
  // cycle after the synchronizer, because its fan-out over the die takes most of a cycle.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam int MACROS = 8;
  localparam int WORD_W = 11;
  localparam int ENTRY_W = 39;
  localparam int ROWS = 1 << ROW_W;
  localparam int INIT_WORDS = 1 << WORD_W;

  // Sixteen rows of each bank hold the initial sentinels
  localparam int FREE_ROWS = ROWS - NUM_QUEUES / NUM_BANKS;

  // Link entry fields
  localparam int ENTRY_BYTES = 14;
  localparam int ENTRY_SOP = 21;
  localparam int ENTRY_EOP = 22;
  localparam int ENTRY_VALID = 23;
  localparam int ENTRY_PARITY = 24;

  function automatic logic [ENTRY_W-1:0] link_entry(
    input logic [CELL_ADDR_W-1:0] next,
    input logic [6:0]             bytes,
    input logic                   sop,
    input logic                   eop,
    input logic                   valid
  );
    logic [23:0] fields;
    fields = {valid, eop, sop, bytes, next};
    return {14'b0, ^fields, fields};
  endfunction

  function automatic logic [WORD_W-1:0] word_of(input logic [CELL_ADDR_W-1:0] address);
    return {address[CELL_ADDR_W-1], address[ROW_W-1:0]};
  endfunction

  // Sum of two 15-bit words, with the carries found in four doubling steps
  function automatic logic [14:0] sum_15(input logic [14:0] a, input logic [14:0] b);
    logic [14:0] half;
    logic [14:0] make;
    logic [14:0] pass;
    half = a ^ b;
    make = a & b;
    pass = half;
    for (int step = 1; step < 15; step = step * 2) begin
      make = make | (pass & (make << step));
      pass = pass & (pass << step);
    end
    return half ^ (make << 1);
  endfunction

  // Macro ports
  logic [MACROS-1:0]              sram_ce;
  logic [MACROS-1:0]              sram_we;
  logic [MACROS-1:0][WORD_W-1:0]  sram_addr;
  logic [MACROS-1:0][ENTRY_W-1:0] sram_wdata;
  logic [MACROS-1:0][ENTRY_W-1:0] sram_rdata;

  tm_link_sram u_link_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  logic        head_read;
  logic [5:0]  head_read_row;
  logic [63:0] head_read_data;
  logic        head_write;
  logic [5:0]  head_write_row;
  logic [63:0] head_write_data;
  logic [63:0] head_write_mask;
  logic        tail_read;
  logic [5:0]  tail_read_row;
  logic [63:0] tail_read_data;
  logic        tail_write;
  logic [5:0]  tail_write_row;
  logic [63:0] tail_write_data;
  logic [63:0] tail_write_mask;

  tm_queue_regfile u_queue_regfile (
    .clk             (clk),
    .head_read       (head_read),
    .head_read_row   (head_read_row),
    .head_read_data  (head_read_data),
    .head_write      (head_write),
    .head_write_row  (head_write_row),
    .head_write_data (head_write_data),
    .head_write_mask (head_write_mask),
    .tail_read       (tail_read),
    .tail_read_row   (tail_read_row),
    .tail_read_data  (tail_read_data),
    .tail_write      (tail_write),
    .tail_write_row  (tail_write_row),
    .tail_write_data (tail_write_data),
    .tail_write_mask (tail_write_mask)
  );

  // Link RAM and table initialization
  // The init state has a copy for each group of its loads, the cell handshake, the tables
  // and each macro, so that its fan-out stays off the accept path.
  logic [WORD_W:0]   init_count;
  logic              init_active;
  logic              ready_enable;
  logic              table_init;
  logic [MACROS-1:0] macro_init;
  logic [5:0]        init_row;
  logic [63:0]       init_sentinels;

  assign init_active = !init_done;
  assign init_row = init_count[5:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_count <= '0;
      init_done <= 1'b0;
      ready_enable <= 1'b0;
      table_init <= 1'b1;
      macro_init <= '1;
    end else if (init_active) begin
      init_count <= init_count + 1'b1;
      if (init_count == (WORD_W + 1)'(INIT_WORDS - 1)) begin
        init_done <= 1'b1;
        ready_enable <= 1'b1;
        table_init <= 1'b0;
        macro_init <= '0;
      end
    end
  end

  // Queue q starts at row 1023 - q[7:4] of bank q[3:0]
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      init_sentinels[16*j +: 16] = {2'b00, init_row[1:0], 2'(j), 6'b111111, ~init_row[5:2]};
    end
  end

  // Free lists
  logic [NUM_BANKS-1:0][ROW_W-1:0] free_head;
  logic [NUM_BANKS-1:0][ROW_W-1:0] free_next;
  logic [NUM_BANKS-1:0][10:0]      free_count;
  logic [NUM_BANKS-1:0]            fetch_pending;
  logic [NUM_BANKS-1:0]            fetch_inflight;
  logic [NUM_BANKS-1:0]            push_slot_valid;
  logic [NUM_BANKS-1:0][ROW_W-1:0] push_slot_row;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      pop_ready[b] = (free_count[b] != '0) & !fetch_pending[b] & !fetch_inflight[b];
    end
  end

  assign push_free = ~push_slot_valid;

  // E0: accept a cell and pop its address
  logic                   accept;
  logic [CELL_ADDR_W-1:0] popped_cell;
  logic                   buffer_valid;
  logic [2:0]             buffer_macro;
  logic [WORD_W-1:0]      buffer_word;
  logic [ENTRY_W-1:0]     buffer_entry;
  logic                   buffer_stuck;
  logic                   buffer_drain;
  logic                   d3_valid;
  logic [7:0]             d3_queue;
  logic                   d3_skip;
  logic [CELL_ADDR_W-1:0] d3_sentinel;
  logic [2:0]             d3_macro;
  logic                   e1_valid;
  logic                   e1_stall;

  assign d3_macro = d3_sentinel[ROW_W+2:ROW_W];
  assign buffer_stuck = buffer_valid & d3_valid & (buffer_macro == d3_macro);
  assign buffer_drain = buffer_valid & !buffer_stuck;

  // A stuck buffer with a write in E1 may stall E1, so no cell is taken then
  assign cell_ready = ready_enable & write_bank_valid & !(buffer_stuck & e1_valid);
  assign accept = cell_valid & cell_ready;
  assign write_accept = accept;
  assign popped_cell = {write_bank, free_head[write_bank]};

  assign tail_read = accept;
  assign tail_read_row = cell_queue[7:2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mc_wr_valid <= 1'b0;
    end else begin
      mc_wr_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    mc_wr_addr <= popped_cell;
    mc_wr_data <= cell_data;
  end

  // E1: link the new cell behind the old tail
  logic [7:0]             e1_queue;
  logic [3:0]             e1_lane;
  logic [CELL_ADDR_W-1:0] e1_cell;
  logic [6:0]             e1_bytes;
  logic                   e1_sop;
  logic                   e1_eop;
  logic [ENTRY_W-1:0]     e1_entry;
  logic                   e1_tail_held;
  logic [CELL_ADDR_W-1:0] e1_tail_saved;
  logic [CELL_ADDR_W-1:0] e1_tail;
  logic [CELL_ADDR_W-1:0] tail_field;
  logic                   tail_bypass_valid;
  logic [7:0]             tail_bypass_queue;
  logic [CELL_ADDR_W-1:0] tail_bypass_cell;
  logic [2:0]             e1_macro;
  logic                   e1_direct;
  logic                   e1_to_buffer;
  logic                   e1_done;

  // The queue's field of the T row is picked by a one-hot copy of the queue's low bits, which
  // keeps the fan-out of e1_queue off the tail.
  always_comb begin
    tail_field = '0;
    for (int j = 0; j < 4; j++) begin
      tail_field = tail_field | (e1_lane[j] ? tail_read_data[16*j +: CELL_ADDR_W] : '0);
    end
  end

  // The entry's parity is formed here, so that it stays off the write bank's path in E0
  assign e1_entry = link_entry(e1_cell, e1_bytes, e1_sop, e1_eop, 1'b1);

  // Newest tail first: held across a stall, then last cycle's T write, then T
  always_comb begin
    if (e1_tail_held) begin
      e1_tail = e1_tail_saved;
    end else if (tail_bypass_valid && tail_bypass_queue == e1_queue) begin
      e1_tail = tail_bypass_cell;
    end else begin
      e1_tail = tail_field;
    end
  end

  assign e1_macro = e1_tail[ROW_W+2:ROW_W];
  assign e1_direct = e1_valid & !(d3_valid & e1_macro == d3_macro) & !(buffer_drain & e1_macro == buffer_macro);
  assign e1_to_buffer = e1_valid & !e1_direct & !buffer_stuck;
  assign e1_stall = e1_valid & !e1_direct & buffer_stuck;
  assign e1_done = e1_valid & !e1_stall;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      e1_valid <= 1'b0;
      e1_tail_held <= 1'b0;
      tail_bypass_valid <= 1'b0;
      buffer_valid <= 1'b0;
      enqueue_valid <= 1'b0;
    end else begin
      e1_valid <= accept | e1_stall;
      e1_tail_held <= e1_stall;
      tail_bypass_valid <= e1_done;
      buffer_valid <= e1_to_buffer | buffer_stuck;
      enqueue_valid <= e1_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!e1_stall) begin
      e1_queue <= cell_queue;
      e1_lane <= 4'(1) << cell_queue[1:0];
      e1_cell <= popped_cell;
      e1_bytes <= cell_bytes;
      e1_sop <= cell_sop;
      e1_eop <= cell_eop;
    end
    e1_tail_saved <= e1_tail;
    tail_bypass_queue <= e1_queue;
    tail_bypass_cell <= e1_cell;
    enqueue_queue <= e1_queue;
    if (e1_to_buffer) begin
      buffer_macro <= e1_macro;
      buffer_word <= word_of(e1_tail);
      buffer_entry <= e1_entry;
    end
  end

  // T is written when E1 completes
  assign tail_write = table_init | e1_done;
  assign tail_write_row = table_init ? init_row : e1_queue[7:2];
  assign tail_write_data = table_init ? init_sentinels : {4{2'b00, e1_cell}};
  assign tail_write_mask = table_init ? '1 : 64'(16'hFFFF) << (16 * e1_queue[1:0]);

  // D1: read H
  logic       d1_valid;
  logic [7:0] d1_queue;
  logic       d1_skip;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    d1_queue <= pick_queue;
    d1_skip <= pick_skip;
  end

  assign head_read = d1_valid;
  assign head_read_row = d1_queue[7:2];

  // D2: sentinel from H or the newest head write
  logic                   d2_valid;
  logic [7:0]             d2_queue;
  logic                   d2_skip;
  logic                   d2_match_d4;
  logic                   d2_match_d5;
  logic                   d2_match_d6;
  logic [CELL_ADDR_W-1:0] head_field;
  logic [CELL_ADDR_W-1:0] older_head;
  logic [CELL_ADDR_W-1:0] sentinel;
  logic                   d4_valid;
  logic [7:0]             d4_queue;
  logic                   d4_cancel;
  logic                   d4_found;
  logic                   d4_head_write;
  logic [CELL_ADDR_W-1:0] d4_next;
  logic                   d5_valid;
  logic [7:0]             d5_queue;
  logic [CELL_ADDR_W-1:0] d5_cell;
  logic                   d6_valid;
  logic [CELL_ADDR_W-1:0] d6_cell;

  // Queue compares are made a cycle early, off the link loop
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= d1_valid;
    end
  end

  always_ff @(posedge clk) begin
    d2_queue <= d1_queue;
    d2_skip <= d1_skip;
    d2_match_d4 <= d3_valid & (d3_queue == d1_queue);
    d2_match_d5 <= d4_queue == d1_queue;
    d2_match_d6 <= d5_queue == d1_queue;
  end

  assign head_field = head_read_data[16*d2_queue[1:0] +: CELL_ADDR_W];

  // D4's head comes last, so that only its found bit and next cell are on the link loop
  always_comb begin
    if (d5_valid && d2_match_d5) begin
      older_head = d5_cell;
    end else if (d6_valid && d2_match_d6) begin
      older_head = d6_cell;
    end else begin
      older_head = head_field;
    end
  end

  assign sentinel = (d4_head_write && d2_match_d4) ? d4_next : older_head;

  // D3: link RAM read, write buffer bypass and skip check
  logic                   d4_skip;
  logic [CELL_ADDR_W-1:0] d4_sentinel;
  logic                   d3_bypass;
  logic [MACROS-1:0]      d4_macro_select;
  logic [MACROS-1:0]      d4_link_select;
  logic                   d4_bypass;
  logic                   d4_link_bypass;
  logic [ENTRY_W-1:0]     d4_bypass_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      d3_valid <= 1'b0;
      d4_valid <= 1'b0;
    end else begin
      d3_valid <= d2_valid;
      d4_valid <= d3_valid;
    end
  end

  // The bypass is decided here and taken out of the macro selects. The next cell and valid
  // bit have their own copies of the selects, for the fan-out on the link loop.
  assign d3_bypass = buffer_valid & (buffer_macro == d3_macro) & (buffer_word == word_of(d3_sentinel));

  always_ff @(posedge clk) begin
    d3_queue <= d2_queue;
    d3_skip <= d2_skip;
    d3_sentinel <= sentinel;
    d4_queue <= d3_queue;
    d4_skip <= d3_skip;
    d4_sentinel <= d3_sentinel;
    d4_cancel <= d3_skip & !check_skip;
    d4_bypass <= d3_bypass;
    d4_link_bypass <= d3_bypass;
    d4_bypass_entry <= buffer_entry;
    for (int m = 0; m < MACROS; m++) begin
      d4_macro_select[m] <= d3_valid & (d3_macro == 3'(m)) & !d3_bypass;
      d4_link_select[m] <= d3_valid & (d3_macro == 3'(m)) & !d3_bypass;
    end
  end

  // D4: bank select and head update
  logic [ENTRY_W-1:0]   d4_entry;
  logic [CELL_ADDR_W:0] d4_link;

  always_comb begin
    d4_entry = d4_bypass ? d4_bypass_entry : '0;
    d4_link = d4_link_bypass ? {d4_bypass_entry[ENTRY_VALID], d4_bypass_entry[CELL_ADDR_W-1:0]} : '0;
    for (int m = 0; m < MACROS; m++) begin
      d4_entry = d4_entry | (d4_macro_select[m] ? sram_rdata[m] : '0);
      d4_link = d4_link | (d4_link_select[m] ? {sram_rdata[m][ENTRY_VALID], sram_rdata[m][CELL_ADDR_W-1:0]} : '0);
    end
  end

  assign d4_found = d4_link[CELL_ADDR_W];
  assign d4_next = d4_link[CELL_ADDR_W-1:0];
  assign d4_head_write = d4_valid & d4_found & !d4_cancel;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      d5_valid <= 1'b0;
      d6_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      d5_valid <= d4_head_write;
      d6_valid <= d5_valid;
      result_valid <= d4_valid;
    end
  end

  always_ff @(posedge clk) begin
    d5_queue <= d4_queue;
    d5_cell <= d4_next;
    d6_cell <= d5_cell;
    result_queue <= d4_queue;
    result_skip <= d4_skip;
    result_found <= d4_found;
    result_cancel <= d4_cancel;
    result_cell <= d4_next;
    result_sentinel <= d4_sentinel;
    result_bytes_minus_1 <= 6'(d4_entry[ENTRY_BYTES +: 7] - 7'd1);
    result_sop <= d4_entry[ENTRY_SOP];
    result_eop <= d4_entry[ENTRY_EOP];
  end

  // H is written from the D5 register
  assign head_write = table_init | d5_valid;
  assign head_write_row = table_init ? init_row : d5_queue[7:2];
  assign head_write_data = table_init ? init_sentinels : {4{2'b00, d5_cell}};
  assign head_write_mask = table_init ? '1 : 64'(16'hFFFF) << (16 * d5_queue[1:0]);

  // Macro slots after the dequeue read, buffer and enqueue write
  logic [MACROS-1:0] slot_taken;
  logic [MACROS-1:0] deq_access;
  logic [MACROS-1:0] drain_access;
  logic [MACROS-1:0] direct_access;
  logic [MACROS-1:0] push_access;
  logic [MACROS-1:0] fetch_access;
  logic [MACROS-1:0] push_high;
  logic [MACROS-1:0] fetch_high;
  logic [NUM_BANKS-1:0] push_lands;
  logic [NUM_BANKS-1:0] fetch_issue;

  logic [MACROS-1:0] e1_wants;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      e1_wants[m] = e1_valid & (e1_macro == 3'(m));
      deq_access[m] = d3_valid & (d3_macro == 3'(m));
      drain_access[m] = buffer_drain & (buffer_macro == 3'(m));
      direct_access[m] = e1_direct & (e1_macro == 3'(m));
      slot_taken[m] = deq_access[m] | drain_access[m] | direct_access[m];
    end
  end

  // Pushes take a free slot, never on the bank being popped this cycle
  logic [NUM_BANKS-1:0] push_wants;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      push_wants[b] = push_slot_valid[b] & !(accept & write_bank == 4'(b));
    end
    for (int m = 0; m < MACROS; m++) begin
      push_high[m] = !push_wants[m] & push_wants[m+8];
      push_access[m] = !slot_taken[m] & (push_wants[m] | push_wants[m+8]);
      push_lands[m] = push_access[m] & !push_high[m];
      push_lands[m+8] = push_access[m] & push_high[m];
    end
  end

  // Prefetch reads take what is left, never while the bank has a push waiting
  logic [NUM_BANKS-1:0] fetch_wants;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      fetch_wants[b] = fetch_pending[b] & !push_slot_valid[b];
    end
    for (int m = 0; m < MACROS; m++) begin
      fetch_high[m] = !fetch_wants[m] & fetch_wants[m+8];
      fetch_access[m] = !slot_taken[m] & !push_access[m] & (fetch_wants[m] | fetch_wants[m+8]);
      fetch_issue[m] = fetch_access[m] & !fetch_high[m];
      fetch_issue[m+8] = fetch_access[m] & fetch_high[m];
    end
  end

  // Macro ports. Nothing but initialization runs before init_done.
  // At most one access uses a macro in a cycle, so its address and data are taken by
  // priority, with the enqueue write, whose tail comes last, in the final step. Wanting the
  // macro is enough to steer them, because an access that loses the slot finds it taken by
  // one ahead of it in the priority. The push entries of both banks of a macro are made
  // from registers, and the slot arbitration only picks one.
  logic [ENTRY_W-1:0] push_entry [MACROS];
  logic [ENTRY_W-1:0] init_entry [MACROS];
  logic [WORD_W-1:0]  push_word [MACROS];
  logic [WORD_W-1:0]  fetch_word [MACROS];

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      logic [ENTRY_W-1:0] low_entry;
      logic [ENTRY_W-1:0] high_entry;
      logic               push_any;
      logic               fetch_any;
      logic [WORD_W-1:0]  early_word;
      logic [ENTRY_W-1:0] early_entry;
      low_entry = link_entry({4'(m), free_head[m]}, 7'd0, 1'b0, 1'b0, 1'b0);
      high_entry = link_entry({4'(m + 8), free_head[m+8]}, 7'd0, 1'b0, 1'b0, 1'b0);
      push_entry[m] = push_high[m] ? high_entry : low_entry;
      push_word[m] = push_high[m] ? {1'b1, push_slot_row[m+8]} : {1'b0, push_slot_row[m]};
      fetch_word[m] = fetch_high[m] ? {1'b1, free_head[m+8]} : {1'b0, free_head[m]};
      init_entry[m] = link_entry({init_count[WORD_W-1], 3'(m), init_count[ROW_W-1:0] + 1'b1}, 7'd0, 1'b0, 1'b0, 1'b0);
      push_any = push_wants[m] | push_wants[m+8];
      fetch_any = fetch_wants[m] | fetch_wants[m+8];

      if (macro_init[m]) begin
        early_word = init_count[WORD_W-1:0];
        early_entry = init_entry[m];
      end else if (deq_access[m]) begin
        early_word = word_of(d3_sentinel);
        early_entry = push_entry[m];
      end else if (drain_access[m]) begin
        early_word = buffer_word;
        early_entry = buffer_entry;
      end else if (push_any) begin
        early_word = push_word[m];
        early_entry = push_entry[m];
      end else begin
        early_word = fetch_word[m];
        early_entry = push_entry[m];
      end

      sram_ce[m] = macro_init[m] | deq_access[m] | drain_access[m] | push_any | fetch_any | direct_access[m];
      sram_we[m] = macro_init[m] | drain_access[m] | (!deq_access[m] & push_any) | direct_access[m];
      if (e1_wants[m] && !(macro_init[m] || deq_access[m] || drain_access[m])) begin
        sram_addr[m] = word_of(e1_tail);
        sram_wdata[m] = e1_entry;
      end else begin
        sram_addr[m] = early_word;
        sram_wdata[m] = early_entry;
      end
    end
  end

  // Free list updates: pop, push, prefetch issue and return
  logic [NUM_BANKS-1:0] pop_bank;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      pop_bank[b] = accept & (write_bank == 4'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        free_head[b] <= '0;
        free_next[b] <= ROW_W'(1);
        free_count[b] <= 11'(FREE_ROWS);
      end
      fetch_pending <= '0;
      fetch_inflight <= '0;
      push_slot_valid <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (push_lands[b]) begin
          free_head[b] <= push_slot_row[b];
          free_next[b] <= free_head[b];
          free_count[b] <= free_count[b] + 1'b1;
          fetch_pending[b] <= 1'b0;
          fetch_inflight[b] <= 1'b0;
        end else if (pop_bank[b]) begin
          free_head[b] <= free_next[b];
          free_count[b] <= free_count[b] - 1'b1;
          fetch_pending[b] <= free_count[b] >= 11'd3;
        end else begin
          if (fetch_inflight[b]) begin
            free_next[b] <= sram_rdata[b % MACROS][ROW_W-1:0];
          end
          fetch_pending[b] <= fetch_pending[b] & !fetch_issue[b];
          fetch_inflight[b] <= fetch_issue[b];
        end
        if (push_lands[b]) begin
          push_slot_valid[b] <= 1'b0;
        end else if (push_valid && push_cell[CELL_ADDR_W-1:ROW_W] == 4'(b)) begin
          push_slot_valid[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (push_valid && push_cell[CELL_ADDR_W-1:ROW_W] == 4'(b)) begin
        push_slot_row[b] <= push_cell[ROW_W-1:0];
      end
    end
  end

  // Free cell total
  // Pushes are counted two cycles after they land, the first to keep the macro slot
  // arbitration off the count and the second to keep the count off the adders. The total
  // is then low by at most two cycles of pushes, which only makes admission stricter. Both
  // sums, with and without this cycle's pop, are made from registers, so accept only selects.
  logic [MACROS-1:0]      push_landed;
  logic [3:0][1:0]        landed_pairs;
  logic [1:0][2:0]        landed_quads;
  logic [3:0]             push_total;
  logic [3:0]             push_count;
  logic signed [4:0]      push_count_less;
  logic [14:0]            free_kept;
  logic [14:0]            free_popped;

  // One push at most lands in each macro, counted in a tree
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      landed_pairs[k] = 2'(push_landed[2*k]) + 2'(push_landed[2*k+1]);
    end
    for (int k = 0; k < 2; k++) begin
      landed_quads[k] = 3'(landed_pairs[2*k]) + 3'(landed_pairs[2*k+1]);
    end
    push_total = 4'(landed_quads[0]) + 4'(landed_quads[1]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push_landed <= '0;
      push_count <= '0;
      push_count_less <= -5'sd1;
    end else begin
      push_landed <= push_access;
      push_count <= push_total;
      push_count_less <= $signed({1'b0, push_total}) - 5'sd1;
    end
  end

  assign free_kept = sum_15(free_cells, 15'(push_count));
  assign free_popped = sum_15(free_cells, 15'(push_count_less));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_cells <= 15'(NUM_BANKS * FREE_ROWS);
    end else begin
      free_cells <= accept ? free_popped : free_kept;
    end
  end

  // Parity of every entry read
  // The entries are checked a cycle after they are read, away from the link loop, since the
  // result only feeds the statistic. A prefetch keeps the parities of five groups of its
  // entry's bits, registered beside its macro.
  localparam int PARITY_GROUPS = 5;
  localparam int GROUP_W = (ENTRY_PARITY + 1) / PARITY_GROUPS;

  logic                                  parity_valid;
  logic [ENTRY_PARITY:0]                 parity_entry;
  logic [MACROS-1:0]                     fetch_checked;
  logic [MACROS-1:0][PARITY_GROUPS-1:0]  fetch_parities;
  logic [MACROS-1:0]                     fetch_bad;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      parity_valid <= 1'b0;
      fetch_checked <= '0;
      stat_parity_error <= 1'b0;
    end else begin
      parity_valid <= d4_valid;
      for (int m = 0; m < MACROS; m++) begin
        fetch_checked[m] <= fetch_inflight[m] | fetch_inflight[m+8];
      end
      stat_parity_error <= (parity_valid & ^parity_entry) | (|fetch_bad);
    end
  end

  always_ff @(posedge clk) begin
    parity_entry <= d4_entry[ENTRY_PARITY:0];
    for (int m = 0; m < MACROS; m++) begin
      for (int k = 0; k < PARITY_GROUPS; k++) begin
        fetch_parities[m][k] <= ^sram_rdata[m][GROUP_W*k +: GROUP_W];
      end
    end
  end

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      fetch_bad[m] = fetch_checked[m] & ^fetch_parities[m];
    end
  end

  // One access per macro and cycle
  for (genvar m = 0; m < MACROS; m++) begin : gen_macro_check
    single_access: assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
      $onehot0({deq_access[m], drain_access[m], direct_access[m], push_access[m], fetch_access[m]}));
    enable_by_slot: assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
      sram_ce[m] == (macro_init[m] | slot_taken[m] | push_access[m] | fetch_access[m]) &&
      sram_we[m] == (macro_init[m] | drain_access[m] | direct_access[m] | push_access[m]));
  end

  pop_allowed: assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
    accept |-> pop_ready[write_bank]);
  init_copies: assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
    ready_enable == init_done && table_init == !init_done && macro_init == {MACROS{!init_done}});
  push_count_pair: assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
    push_count_less == $signed({1'b0, push_count}) - 5'sd1);
  push_slot_empty: assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
    push_valid |-> !push_slot_valid[push_cell[CELL_ADDR_W-1:ROW_W]]);
  free_total_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
    free_cells <= 15'(NUM_BANKS * ROWS));

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank_check
    free_count_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
      free_count[b] <= 11'(ROWS));
  end

endmodule
