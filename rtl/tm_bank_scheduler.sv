// Bank scheduler: holds the four ready queues and issues at most one MC read or drop a
// cycle from their heads, and picks the bank of the next segmenter write. A bank is
// idle again tRC cycles after a read or write. Two write banks are chosen a cycle ahead,
// so that the one not read in the previous cycle can be used, and a read avoids the bank
// of a write in the same cycle.
module tm_bank_scheduler
  import tm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [3:0]                      cfg_trc,

  // Write bank for the buffer manager
  input  logic [NUM_BANKS-1:0]            pop_ready,
  input  logic                            write_accept,
  output logic [3:0]                      write_bank,
  output logic                            write_bank_valid,

  // Ready queue entries from D4
  input  logic [NUM_PORTS-1:0]            port_open,
  input  logic                            result_valid,
  input  logic [7:0]                      result_queue,
  input  logic                            result_skip,
  input  logic                            result_found,
  input  logic                            result_cancel,
  input  logic [CELL_ADDR_W-1:0]          result_cell,
  input  logic [CELL_ADDR_W-1:0]          result_sentinel,
  input  logic [5:0]                      result_bytes_minus_1,
  input  logic                            result_sop,
  input  logic                            result_eop,

  // Freed sentinels
  input  logic [NUM_BANKS-1:0]            push_free,
  output logic                            push_valid,
  output logic [CELL_ADDR_W-1:0]          push_cell,

  // Port FIFO space
  input  logic [NUM_PORTS-1:0]            link_free,
  input  logic [NUM_PORTS-1:0]            space_reload,

  // Memory controller reads
  output logic                            mc_rd_valid,
  output logic [CELL_ADDR_W-1:0]          mc_rd_addr,
  output logic [TAG_W-1:0]                mc_rd_tag,
  input  logic                            response_valid,
  input  logic [1:0]                      response_port,

  output logic [NUM_PORTS-1:0][2:0]       ready_count,
  output logic [NUM_PORTS-1:0]            reads_pending,
  output logic [NUM_PORTS-1:0]            stat_cell_drop
);

  // Reset register of the unit
  // The synchronous reset reaches the unit's registers through a register of its own, a
  // cycle after the synchronizer, because its fan-out over the die takes most of a cycle.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam int READY_DEPTH = 4;

  typedef struct packed {
    logic [CELL_ADDR_W-1:0] address;
    logic [CELL_ADDR_W-1:0] sentinel;
    logic [5:0]             bytes_minus_1;
    logic                   sop;
    logic                   eop;
    logic [1:0]             traffic_class;
    logic [3:0]             destination;
    logic                   drop;
  } ready_entry_t;

  // Lowest and highest set bit, with the bits beyond each one found in four doubling steps
  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] index;
    for (int b = 0; b < 4; b++) begin
      logic [15:0] ones;
      for (int i = 0; i < 16; i++) begin
        ones[i] = one_hot[i] & ((i >> b) & 1) == 1;
      end
      index[b] = |ones;
    end
    return index;
  endfunction

  function automatic logic [3:0] lowest(input logic [15:0] mask);
    logic [15:0] below;
    below = mask << 1;
    for (int step = 1; step < 16; step = step * 2) begin
      below = below | (below << step);
    end
    return encode(mask & ~below);
  endfunction

  function automatic logic [3:0] highest(input logic [15:0] mask);
    logic [15:0] above;
    above = mask >> 1;
    for (int step = 1; step < 16; step = step * 2) begin
      above = above | (above >> step);
    end
    return encode(mask & ~above);
  endfunction

  // Row cycle timers
  // Each bank's idle flag is a register of its own, set from the timer's next value, and
  // a read marks its bank busy through the grant and the head's bank decoded ahead.
  logic [NUM_BANKS-1:0][2:0] busy;
  logic [NUM_BANKS-1:0]      idle;
  logic [NUM_BANKS-1:0]      bank_access;
  logic [NUM_BANKS-1:0]      read_hits;
  logic [2:0]                trc_hold;
  logic                      read_issue;
  logic [3:0]                read_bank;

  assign trc_hold = 3'(cfg_trc - 4'd1);

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_access[b] = (write_accept && write_bank == 4'(b)) || read_hits[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= '0;
      idle <= '1;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (bank_access[b]) begin
          busy[b] <= trc_hold;
        end else if (!idle[b]) begin
          busy[b] <= busy[b] - 1'b1;
        end
        idle[b] <= bank_access[b] ? (trc_hold == '0) : (busy[b] <= 3'd1);
      end
    end
  end

  // Write bank candidates for the next cycle
  logic [NUM_BANKS-1:0] write_candidates;
  logic [NUM_BANKS-1:0] write_above;
  logic [NUM_BANKS-1:0] candidates_above;
  logic [NUM_BANKS-1:0] candidates_below;
  logic [3:0]           first_bank;
  logic [3:0]           second_bank;
  logic                 candidates_valid;
  logic                 last_read_valid;
  logic [3:0]           last_read_bank;
  logic                 first_usable;
  logic                 second_usable;

  // Round robin from the bank after the last write, upwards for one and downwards for the other
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      write_candidates[b] = pop_ready[b] & (busy[b] <= 3'd1) & !(write_accept & write_bank == 4'(b));
    end
    candidates_above = write_candidates & write_above;
    candidates_below = write_candidates & ~write_above;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidates_valid <= 1'b0;
      write_above <= '1;
      last_read_valid <= 1'b0;
    end else begin
      candidates_valid <= |write_candidates;
      if (write_accept) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          write_above[b] <= 4'(b) > write_bank;
        end
      end
      last_read_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    first_bank <= (|candidates_above) ? lowest(candidates_above) : lowest(write_candidates);
    second_bank <= (|candidates_below) ? highest(candidates_below) : highest(write_candidates);
    last_read_bank <= read_bank;
  end

  // Last cycle's read makes its bank busy, so the other candidate is taken
  assign first_usable = candidates_valid & !(last_read_valid & last_read_bank == first_bank);
  assign second_usable = candidates_valid & (second_bank != first_bank) & !(last_read_valid & last_read_bank == second_bank);
  assign write_bank = first_usable ? first_bank : second_bank;
  assign write_bank_valid = first_usable | second_usable;

  // Ready queues
  ready_entry_t [NUM_PORTS-1:0][READY_DEPTH-1:0] ready;
  logic [NUM_PORTS-1:0]                          ready_push;
  logic [NUM_PORTS-1:0]                          ready_pop;
  ready_entry_t                                  new_entry;
  logic [1:0]                                    result_port;

  assign result_port = result_queue[7:6];

  always_comb begin
    new_entry.address = result_cell;
    new_entry.sentinel = result_sentinel;
    new_entry.bytes_minus_1 = result_bytes_minus_1;
    new_entry.sop = result_sop;
    new_entry.eop = result_eop;
    new_entry.traffic_class = result_queue[1:0];
    new_entry.destination = result_queue[5:2];
    new_entry.drop = result_skip | !port_open[result_port];
    for (int p = 0; p < NUM_PORTS; p++) begin
      ready_push[p] = result_valid & result_found & !result_cancel & (result_port == 2'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_count <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        ready_count[p] <= ready_count[p] + 3'(ready_push[p]) - 3'(ready_pop[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int i = 0; i < READY_DEPTH; i++) begin
        if (ready_push[p] && 3'(i) == ready_count[p] - 3'(ready_pop[p])) begin
          ready[p][i] <= new_entry;
        end else if (ready_pop[p] && i < READY_DEPTH - 1) begin
          ready[p][i] <= ready[p][i+1];
        end
      end
    end
  end

  // FIFO space in beats
  logic [NUM_PORTS-1:0]      link_free_seen;
  logic [NUM_PORTS-1:0][3:0] space;
  logic [NUM_PORTS-1:0]      read_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_free_seen <= '0;
    end else begin
      link_free_seen <= link_free;
    end
  end

  // Head of each ready queue: a read, a drop or nothing. All but the clash with this
  // cycle's write bank comes from registers, and the clash is resolved against both
  // write bank candidates before the choice between them is known.
  logic [NUM_PORTS-1:0] head_valid;
  logic [NUM_PORTS-1:0] head_drop;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] head_bank;
  logic [NUM_PORTS-1:0] head_idle;
  logic [NUM_PORTS-1:0] head_read;
  logic [NUM_PORTS-1:0] head_beats;
  logic [NUM_PORTS-1:0] first_clash;
  logic [NUM_PORTS-1:0] second_clash;
  logic [NUM_PORTS-1:0] write_clash;
  logic [NUM_PORTS-1:0] request;
  logic [1:0]           port_pointer;
  logic [NUM_PORTS-1:0] grant;
  logic [1:0]           grant_port;
  logic                 grant_valid;
  ready_entry_t         grant_entry;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [3:0] cell_bank;
      logic [3:0] sentinel_bank;
      cell_bank = ready[p][0].address[CELL_ADDR_W-1:ROW_W];
      sentinel_bank = ready[p][0].sentinel[CELL_ADDR_W-1:ROW_W];
      head_valid[p] = (ready_count[p] != '0) & push_free[sentinel_bank];
      head_drop[p] = ready[p][0].drop | !port_open[p];
      head_beats[p] = ready[p][0].bytes_minus_1[5];
      head_bank[p] = NUM_BANKS'(1) << cell_bank;
      head_idle[p] = !head_drop[p] & idle[cell_bank] & (space[p] > 4'(head_beats[p])) & !read_last[p];
      first_clash[p] = first_bank == cell_bank;
      second_clash[p] = second_bank == cell_bank;
      write_clash[p] = write_accept & (first_usable ? first_clash[p] : second_clash[p]);
      head_read[p] = head_idle[p] & !write_clash[p];
      request[p] = head_valid[p] & (head_drop[p] | head_read[p]);
    end
  end

  // Round robin from the pointer, as a one-hot grant
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [NUM_PORTS-1:0] ahead;
      for (int q = 0; q < NUM_PORTS; q++) begin
        ahead[q] = 2'(q - port_pointer) < 2'(p - port_pointer);
      end
      grant[p] = request[p] & !(|(request & ahead));
    end
    grant_valid = |request;
    grant_port = '0;
    grant_entry = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      grant_port = grant_port | (grant[p] ? 2'(p) : 2'd0);
      grant_entry = grant_entry | (grant[p] ? ready[p][0] : '0);
    end
    read_issue = |(grant & ~head_drop);
    read_bank = grant_entry.address[CELL_ADDR_W-1:ROW_W];
    ready_pop = grant;
    read_hits = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      read_hits = read_hits | (grant[p] && !head_drop[p] ? head_bank[p] : '0);
    end
  end

  assign push_valid = grant_valid;
  assign push_cell = grant_entry.sentinel;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_pointer <= '0;
      mc_rd_valid <= 1'b0;
      stat_cell_drop <= '0;
      read_last <= '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        space[p] <= 4'(FIFO_BEATS);
      end
    end else begin
      if (grant_valid) begin
        port_pointer <= grant_port + 1'b1;
      end
      mc_rd_valid <= read_issue;
      for (int p = 0; p < NUM_PORTS; p++) begin
        stat_cell_drop[p] <= ready_pop[p] & head_drop[p];
        read_last[p] <= read_issue & ready_pop[p];
        if (space_reload[p]) begin
          space[p] <= 4'(FIFO_BEATS);
        end else if (read_issue && ready_pop[p]) begin
          space[p] <= space[p] + 4'(link_free_seen[p]) - (head_beats[p] ? 4'd2 : 4'd1);
        end else begin
          space[p] <= space[p] + 4'(link_free_seen[p]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    mc_rd_addr <= grant_entry.address;
    mc_rd_tag <= {grant_port, grant_entry.destination, grant_entry.traffic_class, grant_entry.sop, grant_entry.eop,
                  grant_entry.bytes_minus_1};
  end

  // Outstanding reads per port. Responses to reads issued before a core reset still
  // arrive after it, so the count stops at zero rather than wrap.
  logic                      response_seen;
  logic [1:0]                response_seen_port;
  logic [NUM_PORTS-1:0][4:0] outstanding;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_seen <= 1'b0;
      outstanding <= '0;
    end else begin
      response_seen <= response_valid;
      for (int p = 0; p < NUM_PORTS; p++) begin
        logic returned;
        returned = response_seen & (response_seen_port == 2'(p)) & reads_pending[p];
        outstanding[p] <= outstanding[p] + 5'(read_issue & ready_pop[p]) - 5'(returned);
      end
    end
  end

  always_ff @(posedge clk) begin
    response_seen_port <= response_port;
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      reads_pending[p] = outstanding[p] != '0;
    end
  end

  // Row cycle, port link and counter bounds
  write_bank_idle: assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
    write_accept |-> idle[write_bank] && !(read_issue && read_bank == write_bank));
  read_bank_idle: assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
    read_issue |-> idle[read_bank]);

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank_check
    idle_flag: assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
      idle[b] == (busy[b] == '0));
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_port_check
    no_back_to_back_read: assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
      read_last[p] |-> !(read_issue && ready_pop[p]));
    space_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
      space[p] <= 4'(FIFO_BEATS));
    space_positive: assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
      (read_issue && ready_pop[p]) |-> space[p] >= (head_beats[p] ? 4'd2 : 4'd1));
    outstanding_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
      outstanding[p] <= 5'd16);
    ready_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
      ready_count[p] <= 3'(READY_DEPTH) && !(ready_push[p] && !ready_pop[p] && ready_count[p] == 3'(READY_DEPTH)));
  end

endmodule
