// Dequeue scheduler (D0): each port proposes one of its 64 queues a cycle ahead, by
// strict priority over classes and round robin over destinations, and a round-robin
// arbiter takes one port's proposal a cycle. A queue is a candidate while it may hold
// cells and its destination's credit level exceeds the picks still in flight to it.
// It also runs the flush state of each port and the open and skip bits of each queue.
module tm_dequeue_scheduler
  import tm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                init_done,
  input  logic [NUM_PORTS-1:0]                cfg_port_enable,

  // Port credits and link state
  input  logic [NUM_PORTS-1:0][2*NUM_DESTS-1:0] credit_level,
  output logic [NUM_PORTS-1:0]                credit_take,
  output logic [NUM_PORTS-1:0][3:0]           credit_take_dest,
  input  logic [NUM_PORTS-1:0]                link_up,
  output logic [NUM_PORTS-1:0]                cfg_link_enable,
  output logic [NUM_PORTS-1:0]                port_open,

  // Buffer manager
  input  logic                                enqueue_valid,
  input  logic [7:0]                          enqueue_queue,
  output logic                                pick_valid,
  output logic [7:0]                          pick_queue,
  output logic                                pick_skip,
  output logic                                check_skip,
  input  logic                                result_valid,
  input  logic [7:0]                          result_queue,
  input  logic                                result_skip,
  input  logic                                result_found,
  input  logic                                result_cancel,
  input  logic                                result_eop,

  // Bank scheduler
  input  logic [NUM_PORTS-1:0][2:0]           ready_count,
  input  logic [NUM_PORTS-1:0]                reads_pending,
  output logic [NUM_PORTS-1:0]                space_reload
);

  // Reset register of the unit
  // The synchronous reset reaches the unit's registers through a register of its own, a
  // cycle after the synchronizer, because its fan-out over the die takes most of a cycle.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam int READY_LIMIT = 4;

  // Delay from a passed cell to the release of its reservation. The cell is passed in
  // the cycle after D4 and credit_take is registered. The port shows a take in
  // credit_level two cycles after credit_take, and the eligibility flags register it
  // once more, so the level drops three cycles after credit_take. The reservation is
  // therefore released at the end of the fourth cycle after D4 (K = 4).
  localparam int TAKE_DELAY = 3;

  typedef enum logic [1:0] {
    PORT_UP,
    PORT_FLUSH,
    PORT_READY
  } port_state_t;

  // Round robin over destinations: the lowest eligible one above the last pick, else the
  // lowest of all. Both halves of one 32-bit search, whose bits below each one are found in
  // five doubling steps.
  function automatic logic [15:0] round_robin(input logic [15:0] eligible, input logic [15:0] above);
    logic [31:0] mask;
    logic [31:0] below;
    logic [31:0] first;
    mask = {eligible, eligible & above};
    below = mask << 1;
    for (int step = 1; step < 32; step = step * 2) begin
      below = below | (below << step);
    end
    first = mask & ~below;
    return first[15:0] | first[31:16];
  endfunction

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

  // Per-queue state
  logic [NUM_QUEUES-1:0] pending;
  logic [NUM_QUEUES-1:0] pending_next;
  logic [NUM_QUEUES-1:0] eligible_free;
  logic [NUM_QUEUES-1:0] eligible_spare;
  logic [NUM_QUEUES-1:0] skip;
  logic [NUM_QUEUES-1:0] open;
  logic [NUM_QUEUES-1:0] skip_next;
  logic [NUM_QUEUES-1:0] open_next;

  // Port state
  port_state_t [NUM_PORTS-1:0]          state;
  logic [NUM_PORTS-1:0]                 link_up_seen;
  logic [NUM_PORTS-1:0][NUM_DESTS-1:0][1:0] inflight;
  logic [NUM_PORTS-1:0][NUM_DESTS-1:0][1:0] inflight_next;
  logic [NUM_PORTS-1:0][2:0]            in_pipeline;
  logic [NUM_PORTS-1:0]                 enable_seen;
  logic [NUM_PORTS-1:0]                 active;
  logic [NUM_PORTS-1:0]                 going_down;

  // The port enables come from the register file across the die, so they are taken
  // into a register here first
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_up_seen <= '0;
      enable_seen <= '1;
    end else begin
      link_up_seen <= link_up;
      enable_seen <= cfg_port_enable;
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_open[p] = state[p] == PORT_UP;
      cfg_link_enable[p] = state[p] != PORT_FLUSH;
      active[p] = port_open[p] & enable_seen[p];
      going_down[p] = port_open[p] & !link_up_seen[p];
    end
  end

  // B: port arbiter over last cycle's proposals. Each proposal keeps its destination and
  // class one-hot beside its queue number, for the next proposal's exclusion and reservation.
  logic [NUM_PORTS-1:0]                proposal_valid;
  logic [NUM_PORTS-1:0][5:0]           proposal_queue;
  logic [NUM_PORTS-1:0]                proposal_skip;
  logic [NUM_PORTS-1:0][NUM_DESTS-1:0] proposal_dest;
  logic [NUM_PORTS-1:0][NUM_DESTS-1:0] proposal_reserve;
  logic [NUM_PORTS-1:0][3:0]           proposal_class;
  logic [NUM_PORTS-1:0]                request;
  logic [1:0]                          port_pointer;
  logic [1:0]                          pick_port;

  always_comb begin
    request = proposal_valid & active;
    pick_port = port_pointer;
    for (int i = NUM_PORTS - 1; i >= 0; i--) begin
      if (request[2'(port_pointer + 2'(i))]) begin
        pick_port = port_pointer + 2'(i);
      end
    end
    pick_valid = |request;
    pick_queue = {pick_port, proposal_queue[pick_port]};
    pick_skip = proposal_skip[pick_port];
  end

  // A: next proposal of each port, counting this cycle's pick. Each port works out two
  // proposals from registers alone, one for the case that its proposal is picked in this
  // cycle and one for the case that it is not, so the grant only selects.
  logic [NUM_PORTS-1:0]                     picked;
  logic [NUM_PORTS-1:0][1:0]                option_valid;
  logic [NUM_PORTS-1:0][1:0][5:0]           option_queue;
  logic [NUM_PORTS-1:0][1:0]                option_skip;
  logic [NUM_PORTS-1:0][1:0][NUM_DESTS-1:0] option_dest;
  logic [NUM_PORTS-1:0][1:0][NUM_DESTS-1:0] option_reserve;
  logic [NUM_PORTS-1:0][1:0][3:0]           option_class;
  logic [NUM_PORTS-1:0]                     proposal_next_valid;
  logic [NUM_PORTS-1:0][5:0]                proposal_next_queue;
  logic [NUM_PORTS-1:0]                     proposal_next_skip;
  logic [NUM_PORTS-1:0][NUM_DESTS-1:0]      proposal_next_dest;
  logic [NUM_PORTS-1:0][NUM_DESTS-1:0]      proposal_next_reserve;
  logic [NUM_PORTS-1:0][3:0]                proposal_next_class;
  logic [NUM_PORTS-1:0][3:0][NUM_DESTS-1:0] class_above;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [3:0] occupied;

      occupied = 4'(ready_count[p]) + 4'(in_pipeline[p]);

      for (int chosen = 0; chosen < 2; chosen++) begin
        logic [3:0][NUM_DESTS-1:0] eligible;
        logic [3:0][NUM_DESTS-1:0] grant;
        logic [3:0]                class_any;
        logic [3:0]                class_select;
        logic [3:0]                class_skip;

        for (int c = 0; c < 4; c++) begin
          logic [NUM_DESTS-1:0] skips;
          for (int d = 0; d < NUM_DESTS; d++) begin
            logic [7:0] queue;
            queue = {2'(p), 4'(d), 2'(c)};
            skips[d] = skip[queue];
            if (chosen == 1) begin
              eligible[c][d] = (proposal_reserve[p][d] ? eligible_spare[queue] : eligible_free[queue]) &
                               !(proposal_dest[p][d] && proposal_class[p][c]);
            end else begin
              eligible[c][d] = eligible_free[queue];
            end
          end
          grant[c] = round_robin(eligible[c], class_above[p][c]);
          class_any[c] = |eligible[c];
          class_skip[c] = |(grant[c] & skips);
        end

        class_select[3] = class_any[3];
        class_select[2] = class_any[2] & !class_any[3];
        class_select[1] = class_any[1] & !class_any[3] & !class_any[2];
        class_select[0] = !class_any[3] & !class_any[2] & !class_any[1];

        option_valid[p][chosen] = (|class_any) & (occupied < 4'(READY_LIMIT - chosen));
        option_queue[p][chosen] = '0;
        option_skip[p][chosen] = 1'b0;
        option_dest[p][chosen] = '0;
        option_reserve[p][chosen] = '0;
        option_class[p][chosen] = class_select;
        for (int c = 0; c < 4; c++) begin
          option_queue[p][chosen] = option_queue[p][chosen] | (class_select[c] ? {encode(grant[c]), 2'(c)} : 6'd0);
          option_skip[p][chosen] = option_skip[p][chosen] | (class_select[c] & class_skip[c]);
          option_dest[p][chosen] = option_dest[p][chosen] | (class_select[c] ? grant[c] : '0);
          option_reserve[p][chosen] = option_reserve[p][chosen] | (class_select[c] && !class_skip[c] ? grant[c] : '0);
        end
      end

      picked[p] = request[p] & (pick_port == 2'(p));
      proposal_next_valid[p] = active[p] & option_valid[p][picked[p]];
      proposal_next_queue[p] = option_queue[p][picked[p]];
      proposal_next_skip[p] = option_skip[p][picked[p]];
      proposal_next_dest[p] = option_dest[p][picked[p]];
      proposal_next_reserve[p] = option_reserve[p][picked[p]];
      proposal_next_class[p] = option_class[p][picked[p]];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      proposal_valid <= '0;
      port_pointer <= '0;
      class_above <= '1;
    end else begin
      proposal_valid <= proposal_next_valid;
      if (pick_valid) begin
        port_pointer <= pick_port + 1'b1;
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int c = 0; c < 4; c++) begin
          if (picked[p] && proposal_queue[p][1:0] == 2'(c)) begin
            for (int d = 0; d < NUM_DESTS; d++) begin
              class_above[p][c][d] <= 4'(d) > proposal_queue[p][5:2];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    proposal_queue <= proposal_next_queue;
    proposal_skip <= proposal_next_skip;
    proposal_dest <= proposal_next_dest;
    proposal_reserve <= proposal_next_reserve;
    proposal_class <= proposal_next_class;
  end

  // Results of D4
  logic [1:0] result_port;
  logic [3:0] result_destination;
  logic       result_live;
  logic       result_pass;
  logic       result_drop;
  logic       result_release;
  logic       result_empty;
  logic       enqueue_last_valid;
  logic [7:0] enqueue_last_queue;

  assign result_port = result_queue[7:6];
  assign result_destination = result_queue[5:2];
  assign result_live = result_valid & result_found & !result_cancel;
  assign result_pass = result_live & !result_skip & port_open[result_port];
  assign result_drop = result_live & (result_skip | !port_open[result_port]);
  assign result_release = result_valid & !result_skip & !result_pass;
  assign result_empty = result_valid & !result_found;

  // Skip and open bits, and a link going down
  always_comb begin
    skip_next = skip;
    open_next = open;
    if (result_pass) begin
      open_next[result_queue] = !result_eop;
    end
    if (result_drop) begin
      skip_next[result_queue] = !result_eop;
    end
    // A queue still skipping when its link drops again must keep skipping
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (going_down[q / 64]) begin
        skip_next[q] = skip_next[q] | open_next[q];
        open_next[q] = 1'b0;
      end
    end
  end

  // Skip bit of the queue in D3 as this cycle leaves it. The bits of each port's proposal
  // are looked up from registers in D0, the pick selects one port's, and D1 to D3 bring
  // them up to date with each cycle's updates, so that the lookup stays off the pipeline.
  function automatic logic [1:0] skip_open_next(
    input logic [1:0] skip_open,
    input logic       match,
    input logic       pass,
    input logic       drop,
    input logic       eop,
    input logic       down
  );
    logic skip_bit;
    logic open_bit;
    {skip_bit, open_bit} = skip_open;
    if (match && pass) begin
      open_bit = !eop;
    end
    if (match && drop) begin
      skip_bit = !eop;
    end
    if (down) begin
      skip_bit = skip_bit | open_bit;
      open_bit = 1'b0;
    end
    return {skip_bit, open_bit};
  endfunction

  logic [NUM_PORTS-1:0][1:0] proposal_skip_open;
  logic [7:0]                d1_queue;
  logic [7:0]                d2_queue;
  logic [7:0]                d3_queue;
  logic [1:0]                d1_skip_open;
  logic [1:0]                d2_skip_open;
  logic [1:0]                d3_skip_open;
  // D3 needs only the skip bit
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0] check_skip_open;
  // verilator lint_on UNUSEDSIGNAL

  // The lookup uses the proposal's one-hot destination and class, as a plain AND-OR
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [7:0] queue;
      logic [1:0] found;
      queue = {2'(p), proposal_queue[p]};
      found = '0;
      for (int d = 0; d < NUM_DESTS; d++) begin
        for (int c = 0; c < 4; c++) begin
          logic [7:0] entry;
          entry = {2'(p), 4'(d), 2'(c)};
          found = found | (proposal_dest[p][d] && proposal_class[p][c] ? {skip[entry], open[entry]} : 2'b00);
        end
      end
      proposal_skip_open[p] = skip_open_next(found, result_queue == queue,
                                             result_pass, result_drop, result_eop, going_down[p]);
    end
  end

  always_ff @(posedge clk) begin
    d1_queue <= pick_queue;
    d2_queue <= d1_queue;
    d3_queue <= d2_queue;
    d1_skip_open <= proposal_skip_open[pick_port];
    d2_skip_open <= skip_open_next(d1_skip_open, result_queue == d1_queue,
                                   result_pass, result_drop, result_eop, going_down[d1_queue[7:6]]);
    d3_skip_open <= skip_open_next(d2_skip_open, result_queue == d2_queue,
                                   result_pass, result_drop, result_eop, going_down[d2_queue[7:6]]);
  end

  assign check_skip_open = skip_open_next(d3_skip_open, result_queue == d3_queue,
                                          result_pass, result_drop, result_eop, going_down[d3_queue[7:6]]);
  assign check_skip = check_skip_open[1];

  // An empty result keeps pending when the queue was linked after its read, which shows
  // as an enqueue notice in this or the last cycle
  always_comb begin
    pending_next = pending;
    if (result_empty && !(enqueue_last_valid && enqueue_last_queue == result_queue)) begin
      pending_next[result_queue] = 1'b0;
    end
    if (enqueue_valid) begin
      pending_next[enqueue_queue] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= '0;
      skip <= '0;
      open <= '0;
      enqueue_last_valid <= 1'b0;
    end else begin
      pending <= pending_next;
      skip <= skip_next;
      open <= open_next;
      enqueue_last_valid <= enqueue_valid;
    end
  end

  always_ff @(posedge clk) begin
    enqueue_last_queue <= enqueue_queue;
  end

  // Credit takes and reservations
  logic [TAKE_DELAY-1:0]           take_valid;
  logic [TAKE_DELAY-1:0][1:0]      take_port;
  logic [TAKE_DELAY-1:0][3:0]      take_destination;
  logic [NUM_PORTS-1:0]            take_waiting;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_take <= '0;
      take_valid <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        credit_take[p] <= result_pass & (result_port == 2'(p));
      end
      take_valid <= {take_valid[TAKE_DELAY-2:0], result_pass};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      credit_take_dest[p] <= result_destination;
    end
    take_port <= {take_port[TAKE_DELAY-2:0], result_port};
    take_destination <= {take_destination[TAKE_DELAY-2:0], result_destination};
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      take_waiting[p] = 1'b0;
      for (int i = 0; i < TAKE_DELAY; i++) begin
        take_waiting[p] = take_waiting[p] | (take_valid[i] & take_port[i] == 2'(p));
      end
    end
  end

  // Credit flags of each destination, compared with the reservations as they will be in
  // the next cycle: a credit beyond the picks in flight, and one more beyond a pick made
  // then. Both outcomes of this cycle's pick are compared first, and the pick only selects.
  logic [NUM_PORTS-1:0][NUM_DESTS-1:0] reserve_add;
  logic [NUM_PORTS-1:0][NUM_DESTS-1:0] free_next;
  logic [NUM_PORTS-1:0][NUM_DESTS-1:0] spare_next;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int d = 0; d < NUM_DESTS; d++) begin
        logic       release_now;
        logic       release_late;
        logic [1:0] kept;
        logic [1:0] added;
        logic [1:0] level;
        release_now = result_release & (result_port == 2'(p)) & (result_destination == 4'(d));
        release_late = take_valid[TAKE_DELAY-1] & (take_port[TAKE_DELAY-1] == 2'(p)) &
                       (take_destination[TAKE_DELAY-1] == 4'(d));
        kept = inflight[p][d] - 2'(release_now) - 2'(release_late);
        added = kept + 2'd1;
        level = credit_level[p][2*d +: 2];
        reserve_add[p][d] = picked[p] & proposal_reserve[p][d];
        inflight_next[p][d] = reserve_add[p][d] ? added : kept;
        free_next[p][d] = reserve_add[p][d] ? level > added : level > kept;
        spare_next[p][d] = reserve_add[p][d] ? 3'(level) > 3'(added) + 3'd1 : 3'(level) > 3'(kept) + 3'd1;
      end
    end
  end

  // Eligibility of each queue in the next cycle, with the credits as they are and with one
  // more credit spent, so that a proposal starts from registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      eligible_free <= '0;
      eligible_spare <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        eligible_free[q] <= pending_next[q] & (skip_next[q] | free_next[q / 64][(q / 4) % NUM_DESTS]);
        eligible_spare[q] <= pending_next[q] & (skip_next[q] | spare_next[q / 64][(q / 4) % NUM_DESTS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inflight <= '0;
      in_pipeline <= '0;
    end else begin
      inflight <= inflight_next;
      for (int p = 0; p < NUM_PORTS; p++) begin
        in_pipeline[p] <= in_pipeline[p] + 3'(picked[p]) - 3'(result_valid & (result_port == 2'(p)));
      end
    end
  end

  // Port flush
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        state[p] <= PORT_FLUSH;
      end
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        case (state[p])
          PORT_UP: begin
            if (!link_up_seen[p]) begin
              state[p] <= PORT_FLUSH;
            end
          end
          PORT_FLUSH: begin
            if (space_reload[p]) begin
              state[p] <= PORT_READY;
            end
          end
          default: begin
            if (link_up_seen[p]) begin
              state[p] <= PORT_UP;
            end
          end
        endcase
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      space_reload[p] = (state[p] == PORT_FLUSH) & init_done & (in_pipeline[p] == '0) &
                        (ready_count[p] == '0) & !reads_pending[p] & !take_waiting[p];
    end
  end

  // Reservations and pipeline counts stay in range
  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_port_check
    eligible_nested: assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
      (eligible_spare[64*p +: 64] & ~eligible_free[64*p +: 64]) == '0 &&
      (eligible_free[64*p +: 64] & ~pending[64*p +: 64]) == '0);
    proposal_reserve_check: assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
      proposal_valid[p] |-> proposal_reserve[p] == (proposal_skip[p] ? '0 : proposal_dest[p]));
    proposal_one_hot: assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
      proposal_valid[p] |-> proposal_dest[p] == NUM_DESTS'(1) << proposal_queue[p][5:2] &&
                            proposal_class[p] == 4'(1) << proposal_queue[p][1:0]);
    pipeline_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
      4'(ready_count[p]) + 4'(in_pipeline[p]) <= 4'(READY_LIMIT));
    for (genvar d = 0; d < NUM_DESTS; d++) begin : gen_dest_check
      inflight_no_wrap: assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
        !(inflight[p][d] == 2'd3 && picked[p] && !pick_skip && pick_queue[5:2] == 4'(d)));
    end
  end

endmodule
