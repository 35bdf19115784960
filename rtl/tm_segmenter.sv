// Cuts the NP stream into 64-byte cells for the buffer manager. The control decides
// in the cycle a beat is accepted where it goes (dropped, or the low or high half of
// one of three cell entries), and the beat is written there from the input register
// in the next cycle. np_tready comes from a register that keeps one entry free for a
// beat still arriving after it falls, so the stream runs at one beat per cycle while
// a finished cell waits for cell_ready.
module tm_segmenter
  import tm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_done,
  input  logic [14:0]  free_cells,

  input  logic [255:0] np_tdata,
  input  logic [31:0]  np_tkeep,
  input  logic [7:0]   np_tuser,
  input  logic         np_tlast,
  input  logic         np_tvalid,
  output logic         np_tready,

  output logic         cell_valid,
  input  logic         cell_ready,
  output logic [7:0]   cell_queue,
  output logic [6:0]   cell_bytes,
  output logic         cell_sop,
  output logic         cell_eop,
  output logic [511:0] cell_data,

  output logic         stat_packet_in,
  output logic         stat_packet_drop
);

  // Reset register of the unit
  // The synchronous reset reaches the unit's registers through a register of its own, a
  // cycle after the synchronizer, because its fan-out over the die takes most of a cycle.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam int ENTRIES = 3;

  // Accept stage
  logic               room;
  logic               admit_ok;
  logic               accept;
  logic               first;
  logic               drop;
  logic               place;
  logic               allocate;
  logic               cell_done;
  logic               in_packet;
  logic               dropping;
  logic               flushing;
  logic               second_half;
  logic [1:0]         write_index;
  logic [1:0]         used;
  logic [1:0]         used_after_pop;
  logic [7:0]         packet_queue;

  // Write stage
  logic [255:0]       beat_data;
  logic [31:0]        beat_keep;
  logic               beat_last;
  logic               beat_sop;
  logic               beat_second;
  logic [ENTRIES-1:0] write_low;
  logic [ENTRIES-1:0] write_high;
  logic [31:0]        keep_edge;
  logic [5:0]         keep_count;
  logic [6:0]         write_bytes;
  logic [255:0]       low_data;
  logic [255:0]       high_data;

  // Cell ring
  logic [255:0]       entry_low [ENTRIES];
  logic [255:0]       entry_high [ENTRIES];
  logic [7:0]         entry_queue [ENTRIES];
  logic [6:0]         entry_bytes [ENTRIES];
  logic               entry_sop [ENTRIES];
  logic               entry_eop [ENTRIES];
  logic [ENTRIES-1:0] entry_full;
  logic [ENTRIES-1:0] entry_full_next;
  logic [1:0]         read_index;
  logic [1:0]         read_index_next;
  logic               head_full_next;
  logic               cell_pop;

  // Stream handshake
  assign np_tready = rst_n & init_done & room;
  assign accept = np_tvalid & np_tready;

  // Admission and the discard after reset
  // free_cells takes a cell out in the cycle after the buffer manager accepts it, when
  // used lets go of its entry, so the cells of earlier packets still in the ring are
  // counted by used alone. Admission needs 150 cells beyond them: one constant compare
  // for each value of used, then a select, both from registers.
  assign first = !in_packet;

  always_comb begin
    case (used)
      2'd0: admit_ok = free_cells >= 15'(ADMIT_CELLS);
      2'd1: admit_ok = free_cells >= 15'(ADMIT_CELLS + 1);
      2'd2: admit_ok = free_cells >= 15'(ADMIT_CELLS + 2);
      default: admit_ok = free_cells >= 15'(ADMIT_CELLS + 3);
    endcase
  end

  assign drop = first ? (flushing | !admit_ok) : dropping;
  assign place = accept & !drop;
  assign allocate = place & !second_half;
  assign cell_done = second_half | np_tlast;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_packet <= 1'b0;
      dropping <= 1'b0;
      flushing <= 1'b1;
      second_half <= 1'b0;
      write_index <= '0;
      stat_packet_in <= 1'b0;
      stat_packet_drop <= 1'b0;
    end else begin
      if (accept) begin
        in_packet <= !np_tlast;
        flushing <= 1'b0;
      end
      if (accept && first) begin
        dropping <= drop;
      end
      if (place) begin
        second_half <= !cell_done;
      end
      if (place && cell_done) begin
        write_index <= (write_index == 2'(ENTRIES - 1)) ? '0 : write_index + 2'd1;
      end
      stat_packet_in <= accept & first & !drop;
      stat_packet_drop <= accept & first & drop;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && first) begin
      packet_queue <= np_tuser;
    end
  end

  assign used_after_pop = used - 2'(cell_pop);

  // Entries in use, from allocation to pop. room is a register, so it counts the
  // entry that a beat accepted in this cycle may take and keeps one more free.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      used <= '0;
      room <= 1'b1;
    end else begin
      used <= allocate ? used_after_pop + 2'd1 : used_after_pop;
      room <= (3'(used_after_pop) + 3'(np_tready & !second_half)) <= 3'(ENTRIES - 1);
    end
  end

  // Input register and write decision
  always_ff @(posedge clk) begin
    beat_data <= np_tdata;
    beat_keep <= np_tkeep;
    beat_last <= np_tlast;
    beat_sop <= first;
    beat_second <= second_half;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_low <= '0;
      write_high <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        write_low[e] <= allocate && write_index == 2'(e);
        write_high[e] <= place && write_index == 2'(e);
      end
    end
  end

  // Byte count of the beat
  assign keep_edge = beat_keep & ~{1'b0, beat_keep[31:1]};

  always_comb begin
    keep_count = '0;
    for (int i = 0; i < 32; i++) begin
      if (keep_edge[i]) begin
        keep_count = keep_count | 6'(i + 1);
      end
    end
  end

  assign write_bytes = beat_second ? 7'd32 + 7'(keep_count) : 7'(keep_count);

  // Bytes past the end are written as zero, the whole high half of a one-beat cell too
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      low_data[8*i +: 8] = beat_data[8*i +: 8] & {8{beat_keep[i]}};
      high_data[8*i +: 8] = beat_data[8*i +: 8] & {8{beat_keep[i] & beat_second}};
    end
  end

  // Cell ring
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (write_low[e]) begin
        entry_low[e] <= low_data;
      end
      if (write_high[e]) begin
        entry_high[e] <= high_data;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_full_next[e] = entry_full[e];
      if (cell_pop && read_index == 2'(e)) begin
        entry_full_next[e] = 1'b0;
      end
      if (write_high[e]) begin
        entry_full_next[e] = beat_second | beat_last;
      end
    end
  end

  assign cell_pop = cell_valid & cell_ready;

  always_comb begin
    read_index_next = read_index;
    if (cell_pop) begin
      read_index_next = (read_index == 2'(ENTRIES - 1)) ? '0 : read_index + 2'd1;
    end
  end

  always_comb begin
    case (read_index_next)
      2'd1: head_full_next = entry_full_next[1];
      2'd2: head_full_next = entry_full_next[2];
      default: head_full_next = entry_full_next[0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_queue[e] <= '0;
        entry_bytes[e] <= '0;
        entry_sop[e] <= 1'b0;
        entry_eop[e] <= 1'b0;
      end
      entry_full <= '0;
      read_index <= '0;
      cell_valid <= 1'b0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (write_low[e]) begin
          entry_queue[e] <= packet_queue;
          entry_sop[e] <= beat_sop;
        end
        if (write_high[e]) begin
          entry_bytes[e] <= write_bytes;
          entry_eop[e] <= beat_last;
        end
      end
      entry_full <= entry_full_next;
      read_index <= read_index_next;
      cell_valid <= head_full_next;
    end
  end

  always_comb begin
    case (read_index)
      2'd1: begin
        cell_data = {entry_high[1], entry_low[1]};
        cell_queue = entry_queue[1];
        cell_bytes = entry_bytes[1];
        cell_sop = entry_sop[1];
        cell_eop = entry_eop[1];
      end
      2'd2: begin
        cell_data = {entry_high[2], entry_low[2]};
        cell_queue = entry_queue[2];
        cell_bytes = entry_bytes[2];
        cell_sop = entry_sop[2];
        cell_eop = entry_eop[2];
      end
      default: begin
        cell_data = {entry_high[0], entry_low[0]};
        cell_queue = entry_queue[0];
        cell_bytes = entry_bytes[0];
        cell_sop = entry_sop[0];
        cell_eop = entry_eop[0];
      end
    endcase
  end

  // Checks
  for (genvar e = 0; e < ENTRIES; e++) begin : g_check
    no_ring_overflow: assert property (
      @(posedge clk) disable iff (!rst_n || !reset_n) write_low[e] |-> !entry_full[e]
    );
  end

  keep_is_prefix: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_n)
    accept |-> (np_tlast ? (np_tkeep[0] && (np_tkeep & (np_tkeep + 32'd1)) == '0)
                         : (np_tkeep == '1))
  );

endmodule
