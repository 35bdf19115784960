// Register file in the core domain behind an APB bridge. The APB side holds each
// access in registers, raises a request level and waits for the core side's
// acknowledge level, both through synchronizers (a four-phase handshake). The core
// side takes the held access as qualified data, answers with read data and an error
// flag held until the next access, and the APB side completes with pready.
module tm_apb_regs
  import tm_pkg::*;
(
  input  logic                       apb_clk,
  input  logic                       apb_rst_n,
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  // Only the CONTROL fields are kept, other data bits are ignored on writes
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  output logic [3:0]                 cfg_trc,
  output logic [3:0]                 cfg_port_enable,

  input  logic                       init_done,
  input  logic [14:0]                free_cells,
  input  logic [3:0]                 link_up,
  input  logic [3:0][3:0]            session,
  input  logic [3:0][15:0]           credit_messages,

  input  logic                       stat_packet_in,
  input  logic                       stat_packet_drop,
  input  logic                       stat_parity_error,
  input  logic [3:0]                 stat_cell_out,
  input  logic [3:0]                 stat_cell_discard,
  input  logic [3:0]                 stat_cell_drop
);

  // Reset register of the unit
  // The synchronous reset reaches the unit's registers through a register of its own, a
  // cycle after the synchronizer, because its fan-out over the die takes most of a cycle.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ID: the part number in the RTL and the revision in metal
  localparam logic [15:0] ID_PART = 16'h544D;
  localparam logic [15:0] ID_REVISION = 16'h0001;
  logic [15:0] id_revision;

  tm_revision #(
    .VALUE (ID_REVISION)
  ) u_revision (
    .revision (id_revision)
  );
  localparam logic [3:0]  TRC_RESET = 4'd4;
  localparam logic [3:0]  TRC_MIN = 4'd2;
  localparam logic [3:0]  TRC_MAX = 4'd8;

  // Register groups of the address decode
  typedef enum int {
    SELECT_ID,
    SELECT_CONTROL,
    SELECT_STATUS,
    SELECT_FREE_CELLS,
    SELECT_PACKETS_IN,
    SELECT_PACKETS_DROPPED,
    SELECT_PARITY_ERRORS,
    SELECT_CELLS_OUT,
    SELECT_CELLS_DISCARDED,
    SELECT_PORT_STATUS,
    SELECTS
  } select_t;

  function automatic logic [SELECTS-1:0] decode(input logic [11:0] address);
    logic [SELECTS-1:0] select;
    select = '0;
    case (address)
      12'h000: select[SELECT_ID] = 1'b1;
      12'h004: select[SELECT_CONTROL] = 1'b1;
      12'h008: select[SELECT_STATUS] = 1'b1;
      12'h00C: select[SELECT_FREE_CELLS] = 1'b1;
      12'h010: select[SELECT_PACKETS_IN] = 1'b1;
      12'h014: select[SELECT_PACKETS_DROPPED] = 1'b1;
      12'h018: select[SELECT_PARITY_ERRORS] = 1'b1;
      12'h020, 12'h024, 12'h028, 12'h02C: select[SELECT_CELLS_OUT] = 1'b1;
      12'h030, 12'h034, 12'h038, 12'h03C: select[SELECT_CELLS_DISCARDED] = 1'b1;
      12'h040, 12'h044, 12'h048, 12'h04C: select[SELECT_PORT_STATUS] = 1'b1;
      default: select = '0;
    endcase
    return select;
  endfunction

  // APB side
  logic        core_reset_seen;
  logic        apb_reset_held;
  logic        acknowledge_seen;
  logic        apb_bridge_rst_n;
  logic        access;
  logic        request_start;
  logic        request;
  logic [11:0] request_addr;
  logic [SELECTS-1:0] request_select;
  logic [3:0]  request_trc;
  logic [3:0]  request_port_enable;
  logic        request_write;
  logic        finish_ok;
  logic        finish_error;
  logic        transfer_done;

  // Core side
  logic        core_reset_held;
  logic        apb_reset_seen;
  logic        request_seen;
  logic        core_bridge_rst_n;
  logic        command_capture;
  logic        execute;
  logic        acknowledge;
  logic [1:0]  command_index;
  logic [SELECTS-1:0] command_select;
  logic [3:0]  command_trc;
  logic [3:0]  command_port_enable;
  logic        command_write;
  logic        mapped;
  logic        writable;
  logic        trc_valid;
  logic        command_error;
  logic        control_write;
  logic [31:0] read_value;
  logic [31:0] response_rdata;
  logic        response_error;

  // Statistics
  logic        packet_in_pulse;
  logic        packet_drop_pulse;
  logic        parity_error_pulse;
  logic [3:0]  cell_out_pulse;
  logic [3:0]  cell_discard_pulse;
  logic [3:0]  cell_drop_pulse;
  logic [31:0] packets_in;
  logic [31:0] packets_dropped;
  logic [31:0] parity_errors;
  logic [31:0] cells_out [NUM_PORTS];
  logic [31:0] cells_discarded [NUM_PORTS];

  // Counter slots
  localparam int COUNT_PACKETS_IN = 0;
  localparam int COUNT_PACKETS_DROPPED = 1;
  localparam int COUNT_PARITY_ERRORS = 2;
  localparam int COUNT_CELLS_OUT = 3;
  localparam int COUNT_CELLS_DISCARDED = COUNT_CELLS_OUT + NUM_PORTS;
  localparam int COUNTERS = COUNT_CELLS_DISCARDED + NUM_PORTS;

  logic [COUNTERS-1:0][1:0]  count_step;
  logic [COUNTERS-1:0][15:0] count_low;
  logic [COUNTERS-1:0][15:0] count_high;
  logic [COUNTERS-1:0]       low_full;
  logic [COUNTERS-1:0]       low_almost_full;

  // Bridge resets. A core reset is held on the core side until the APB side has
  // seen it, and the core side stays in reset until the APB side has seen it end.
  // A short core reset can then never slip between the APB side's samples, and a
  // request raised before the APB side saw the reset is never taken after it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_reset_held <= 1'b1;
    end else if (apb_reset_seen) begin
      core_reset_held <= 1'b0;
    end
  end

  tm_sync u_core_reset_sync (
    .clk (apb_clk),
    .d   (core_reset_held),
    .q   (core_reset_seen)
  );

  assign apb_bridge_rst_n = apb_rst_n & !core_reset_seen;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_reset_held <= 1'b1;
    end else begin
      apb_reset_held <= core_reset_seen;
    end
  end

  tm_sync u_apb_reset_sync (
    .clk (clk),
    .d   (apb_reset_held),
    .q   (apb_reset_seen)
  );

  assign core_bridge_rst_n = reset_n & !core_reset_held & !apb_reset_seen;

  // Handshake levels
  tm_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  tm_sync u_acknowledge_sync (
    .clk (apb_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // APB request
  assign access = apb_psel & apb_penable & !transfer_done;
  assign request_start = access & !core_reset_seen & !request & !acknowledge_seen;
  assign finish_ok = access & !core_reset_seen & request & acknowledge_seen;
  assign finish_error = access & core_reset_seen;

  always_ff @(posedge apb_clk) begin
    if (!apb_bridge_rst_n) begin
      request <= 1'b0;
    end else if (request_start) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // Held until the core side has dropped its acknowledge
  always_ff @(posedge apb_clk) begin
    if (request_start) begin
      request_addr <= apb_paddr;
      request_select <= decode(apb_paddr);
      request_trc <= apb_pwdata[3:0];
      request_port_enable <= apb_pwdata[11:8];
      request_write <= apb_pwrite;
    end
  end

  // APB completion
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      transfer_done <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      transfer_done <= finish_ok | finish_error;
      apb_pslverr <= finish_error | (finish_ok & response_error);
      apb_prdata <= finish_ok ? response_rdata : '0;
    end
  end

  assign apb_pready = apb_rst_n & transfer_done;

  // Core side handshake
  assign command_capture = request_seen & !acknowledge & !execute;

  always_ff @(posedge clk) begin
    if (!core_bridge_rst_n) begin
      execute <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      execute <= command_capture;
      if (execute) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_capture) begin
      command_index <= request_addr[3:2];
      command_select <= request_select;
      command_trc <= request_trc;
      command_port_enable <= request_port_enable;
      command_write <= request_write;
    end
  end

  // Read data
  // The address is decoded on the APB side when the access is taken, so that the core side
  // only selects among its registers.
  logic [31:0] group_value [SELECTS];
  assign group_value[SELECT_ID] = {ID_PART, id_revision};
  assign group_value[SELECT_CONTROL] = {20'b0, cfg_port_enable, 4'b0, cfg_trc};
  assign group_value[SELECT_STATUS] = {24'b0, link_up, 3'b0, init_done};
  assign group_value[SELECT_FREE_CELLS] = {17'b0, free_cells};
  assign group_value[SELECT_PACKETS_IN] = packets_in;
  assign group_value[SELECT_PACKETS_DROPPED] = packets_dropped;
  assign group_value[SELECT_PARITY_ERRORS] = parity_errors;
  assign group_value[SELECT_CELLS_OUT] = cells_out[command_index];
  assign group_value[SELECT_CELLS_DISCARDED] = cells_discarded[command_index];
  assign group_value[SELECT_PORT_STATUS] = {credit_messages[command_index], 8'b0, session[command_index], 3'b0,
                                            link_up[command_index]};

  always_comb begin
    read_value = '0;
    for (int i = 0; i < SELECTS; i++) begin
      read_value = read_value | (command_select[i] ? group_value[i] : '0);
    end
  end

  assign mapped = |command_select;
  assign writable = command_select[SELECT_CONTROL];

  assign trc_valid = command_trc >= TRC_MIN && command_trc <= TRC_MAX;
  assign command_error = !mapped || (command_write && !(writable && trc_valid));
  assign control_write = execute & command_write & !command_error;

  // Answer held for the APB side until the next access
  always_ff @(posedge clk) begin
    if (execute) begin
      response_error <= command_error;
      response_rdata <= (command_write || command_error) ? '0 : read_value;
    end
  end

  // Configuration
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_trc <= TRC_RESET;
      cfg_port_enable <= '1;
    end else if (control_write) begin
      cfg_trc <= command_trc;
      cfg_port_enable <= command_port_enable;
    end
  end

  // Statistic counters, pulses registered first to shorten the paths from afar
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_in_pulse <= 1'b0;
      packet_drop_pulse <= 1'b0;
      parity_error_pulse <= 1'b0;
      cell_out_pulse <= '0;
      cell_discard_pulse <= '0;
      cell_drop_pulse <= '0;
    end else begin
      packet_in_pulse <= stat_packet_in;
      packet_drop_pulse <= stat_packet_drop;
      parity_error_pulse <= stat_parity_error;
      cell_out_pulse <= stat_cell_out;
      cell_discard_pulse <= stat_cell_discard;
      cell_drop_pulse <= stat_cell_drop;
    end
  end

  // Each counter is kept in two halves. The carry into the upper half comes from flags that
  // are registered beside the lower half (all ones, or one step short of it), so that no
  // carry runs through all 32 bits in one cycle.
  always_comb begin
    count_step[COUNT_PACKETS_IN] = 2'(packet_in_pulse);
    count_step[COUNT_PACKETS_DROPPED] = 2'(packet_drop_pulse);
    count_step[COUNT_PARITY_ERRORS] = 2'(parity_error_pulse);
    for (int p = 0; p < NUM_PORTS; p++) begin
      count_step[COUNT_CELLS_OUT + p] = 2'(cell_out_pulse[p]);
      count_step[COUNT_CELLS_DISCARDED + p] = 2'(cell_discard_pulse[p]) + 2'(cell_drop_pulse[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_low <= '0;
      count_high <= '0;
      low_full <= '0;
      low_almost_full <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        logic [15:0] low_next;
        logic        carry;
        low_next = count_low[i] + 16'(count_step[i]);
        carry = (count_step[i] == 2'd1 && low_full[i]) || (count_step[i] == 2'd2 && low_almost_full[i]);
        count_low[i] <= low_next;
        count_high[i] <= count_high[i] + 16'(carry);
        low_full[i] <= low_next == 16'hFFFF;
        low_almost_full[i] <= low_next[15:1] == 15'h7FFF;
      end
    end
  end

  assign packets_in = {count_high[COUNT_PACKETS_IN], count_low[COUNT_PACKETS_IN]};
  assign packets_dropped = {count_high[COUNT_PACKETS_DROPPED], count_low[COUNT_PACKETS_DROPPED]};
  assign parity_errors = {count_high[COUNT_PARITY_ERRORS], count_low[COUNT_PARITY_ERRORS]};

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      cells_out[p] = {count_high[COUNT_CELLS_OUT + p], count_low[COUNT_CELLS_OUT + p]};
      cells_discarded[p] = {count_high[COUNT_CELLS_DISCARDED + p], count_low[COUNT_CELLS_DISCARDED + p]};
    end
  end

  // Checks
  completes_in_access: assert property (
    @(posedge apb_clk) disable iff (!apb_rst_n) transfer_done |-> apb_psel && apb_penable
  );

  for (genvar i = 0; i < COUNTERS; i++) begin : gen_counter_check
    carry_flags: assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
      low_full[i] == (count_low[i] == 16'hFFFF) && low_almost_full[i] == (count_low[i][15:1] == 15'h7FFF));
  end

  address_held: assert property (
    @(posedge apb_clk) disable iff (!apb_rst_n) access && request |-> apb_paddr == request_addr
  );

endmodule
