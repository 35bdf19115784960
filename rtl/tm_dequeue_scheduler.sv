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
  input  logic [7:0]                          check_queue,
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

  localparam int READY_LIMIT = 4;

  // Delay from a passed cell to the release of its reservation. The cell is passed in
  // the cycle after D4 and credit_take is registered. The port shows a take in
  // credit_level two cycles after credit_take, and we register credit_level once more,
  // so the level drops three cycles after credit_take. The reservation is therefore
  // released at the end of the fourth cycle after D4 (K = 4).
  localparam int TAKE_DELAY = 3;

  typedef enum logic [1:0] {
    PORT_UP,
    PORT_FLUSH,
    PORT_READY
  } port_state_t;

  // One-hot lowest set bit
  function automatic logic [15:0] lowest_one(input logic [15:0] mask);
    logic [15:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 16; i++) begin
      below[i] = below[i-1] | mask[i-1];
    end
    return mask & ~below;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      index = index | (one_hot[i] ? 4'(i) : 4'd0);
    end
    return index;
  endfunction

  // Per-queue state
  logic [NUM_QUEUES-1:0] pending;
  logic [NUM_QUEUES-1:0] skip;
  logic [NUM_QUEUES-1:0] open;
  logic [NUM_QUEUES-1:0] skip_next;
  logic [NUM_QUEUES-1:0] open_next;

  // Port state
  port_state_t [NUM_PORTS-1:0]          state;
  logic [NUM_PORTS-1:0]                 link_up_seen;
  logic [NUM_PORTS-1:0][2*NUM_DESTS-1:0] level;
  logic [NUM_PORTS-1:0][NUM_DESTS-1:0][1:0] inflight;
  logic [NUM_PORTS-1:0][2:0]            in_pipeline;
  logic [NUM_PORTS-1:0]                 active;
  logic [NUM_PORTS-1:0]                 going_down;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up_seen <= '0;
      level <= '0;
    end else begin
      link_up_seen <= link_up;
      level <= credit_level;
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_open[p] = state[p] == PORT_UP;
      cfg_link_enable[p] = state[p] != PORT_FLUSH;
      active[p] = port_open[p] & cfg_port_enable[p];
      going_down[p] = port_open[p] & !link_up_seen[p];
    end
  end

  // B: port arbiter over last cycle's proposals
  logic [NUM_PORTS-1:0]      proposal_valid;
  logic [NUM_PORTS-1:0][5:0] proposal_queue;
  logic [NUM_PORTS-1:0]      proposal_skip;
  logic [NUM_PORTS-1:0]      request;
  logic [1:0]                port_pointer;
  logic [1:0]                pick_port;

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

  // A: next proposal of each port, counting this cycle's pick. Everything but the
  // arbiter's grant is worked out from registers, so the grant only selects.
  logic [NUM_PORTS-1:0]      picked;
  logic [NUM_PORTS-1:0]      room;
  logic [NUM_PORTS-1:0]      proposal_next_valid;
  logic [NUM_PORTS-1:0][5:0] proposal_next_queue;
  logic [NUM_PORTS-1:0]      proposal_next_skip;
  logic [NUM_PORTS-1:0][3:0][NUM_DESTS-1:0] class_above;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [3:0]                occupied;
      logic [NUM_DESTS-1:0]      credit_ok;
      logic [3:0][NUM_DESTS-1:0] eligible;
      logic [3:0][NUM_DESTS-1:0] grant;
      logic [3:0]                class_any;
      logic [3:0]                class_select;
      logic [3:0]                class_skip;

      picked[p] = request[p] & (pick_port == 2'(p));
      occupied = 4'(ready_count[p]) + 4'(in_pipeline[p]);
      room[p] = picked[p] ? occupied < 4'(READY_LIMIT - 1) : occupied < 4'(READY_LIMIT);

      for (int d = 0; d < NUM_DESTS; d++) begin
        logic reserve;
        reserve = !proposal_skip[p] & (proposal_queue[p][5:2] == 4'(d));
        credit_ok[d] = picked[p] & reserve ? 3'(level[p][2*d +: 2]) > 3'(inflight[p][d]) + 3'd1 :
                                             level[p][2*d +: 2] > inflight[p][d];
      end

      for (int c = 0; c < 4; c++) begin
        logic [NUM_DESTS-1:0] upper;
        logic [NUM_DESTS-1:0] skips;
        for (int d = 0; d < NUM_DESTS; d++) begin
          logic [7:0] queue;
          queue = {2'(p), 4'(d), 2'(c)};
          skips[d] = skip[queue];
          eligible[c][d] = pending[queue] & (skip[queue] | credit_ok[d]) &
                           !(picked[p] & proposal_queue[p] == {4'(d), 2'(c)});
        end
        upper = eligible[c] & class_above[p][c];
        grant[c] = (|upper) ? lowest_one(upper) : lowest_one(eligible[c]);
        class_any[c] = |eligible[c];
        class_skip[c] = |(grant[c] & skips);
      end

      class_select[3] = class_any[3];
      class_select[2] = class_any[2] & !class_any[3];
      class_select[1] = class_any[1] & !class_any[3] & !class_any[2];
      class_select[0] = !class_any[3] & !class_any[2] & !class_any[1];

      proposal_next_valid[p] = (|class_any) & active[p] & room[p];
      proposal_next_queue[p] = '0;
      proposal_next_skip[p] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        proposal_next_queue[p] = proposal_next_queue[p] | (class_select[c] ? {encode(grant[c]), 2'(c)} : 6'd0);
        proposal_next_skip[p] = proposal_next_skip[p] | (class_select[c] & class_skip[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proposal_valid <= '0;
      port_pointer <= '0;
      class_above <= '1;
    end else begin
      proposal_valid <= proposal_next_valid;
      if (pick_valid) begin
        port_pointer <= pick_port + 1'b1;
        for (int d = 0; d < NUM_DESTS; d++) begin
          class_above[pick_port][pick_queue[1:0]][d] <= 4'(d) > pick_queue[5:2];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    proposal_queue <= proposal_next_queue;
    proposal_skip <= proposal_next_skip;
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

  // Skip bit of the queue in D3 as this cycle leaves it, looked up beside the update
  logic check_match;
  logic check_open;

  assign check_match = result_queue == check_queue;

  always_comb begin
    check_skip = skip[check_queue];
    check_open = open[check_queue];
    if (check_match && result_pass) begin
      check_open = !result_eop;
    end
    if (check_match && result_drop) begin
      check_skip = !result_eop;
    end
    if (going_down[check_queue[7:6]]) begin
      check_skip = check_skip | check_open;
    end
  end

  // An empty result keeps pending when the queue was linked after its read, which shows
  // as an enqueue notice in this or the last cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      skip <= '0;
      open <= '0;
      enqueue_last_valid <= 1'b0;
    end else begin
      skip <= skip_next;
      open <= open_next;
      enqueue_last_valid <= enqueue_valid;
      if (result_empty && !(enqueue_last_valid && enqueue_last_queue == result_queue)) begin
        pending[result_queue] <= 1'b0;
      end
      if (enqueue_valid) begin
        pending[enqueue_queue] <= 1'b1;
      end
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
    if (!rst_n) begin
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= '0;
      in_pipeline <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int d = 0; d < NUM_DESTS; d++) begin
          logic add;
          logic release_now;
          logic release_late;
          add = picked[p] & !proposal_skip[p] & (proposal_queue[p][5:2] == 4'(d));
          release_now = result_release & (result_port == 2'(p)) & (result_destination == 4'(d));
          release_late = take_valid[TAKE_DELAY-1] & (take_port[TAKE_DELAY-1] == 2'(p)) &
                         (take_destination[TAKE_DELAY-1] == 4'(d));
          inflight[p][d] <= inflight[p][d] + 2'(add) - 2'(release_now) - 2'(release_late);
        end
        in_pipeline[p] <= in_pipeline[p] + 3'(picked[p]) - 3'(result_valid & (result_port == 2'(p)));
      end
    end
  end

  // Port flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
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
    pipeline_bound: assert property (@(posedge clk) disable iff (!rst_n)
      4'(ready_count[p]) + 4'(in_pipeline[p]) <= 4'(READY_LIMIT));
    for (genvar d = 0; d < NUM_DESTS; d++) begin : gen_dest_check
      inflight_no_wrap: assert property (@(posedge clk) disable iff (!rst_n)
        !(inflight[p][d] == 2'd3 && picked[p] && !pick_skip && pick_queue[5:2] == 4'(d)));
    end
  end

endmodule
