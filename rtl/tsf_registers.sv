// Register file

module tsf_registers #(
  parameter int SLOTS      = 48,
  parameter int SLOT_BITS  = $clog2(SLOTS),
  parameter int ENTRY_BITS = 5 + SLOT_BITS
) (
  input  logic                  clk,
  // verilator lint_off SYNCASYNCNET
  input  logic                  rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic                  test_enable,
  output logic                  core_ready,
  input  logic [1:0]            write_count,
  input  logic [1:0]            read_count,
  input  logic [9:0]            write_address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]           write_data,
  input  logic [3:0]            write_strobe,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [9:0]            read_address,
  output logic [1:0]            answer_write_count,
  output logic [1:0]            answer_read_count,
  output logic                  answer_error,
  output logic [31:0]           answer_data,
  output logic                  map_wr,
  output logic [1:0]            map_wr_egress,
  output logic [SLOT_BITS-1:0]  map_wr_slot,
  output logic [ENTRY_BITS-1:0] map_wr_entry,
  output logic [2:0]            map_wr_lanes,
  output logic [SLOT_BITS-1:0]  map_rd_slot,
  output logic                  map_rd_active,
  input  logic [ENTRY_BITS-1:0] map_rd_entry [4],
  input  logic                  frame_boundary,
  output logic                  map_copy,
  output logic [7:0]            idle_byte,
  output logic [3:0]            force_idle,
  input  logic [11:0]           port_alarm_set,
  input  logic                  ref_alarm_set,
  input  logic [2:0]            port_offset [12],
  input  logic                  bist_busy,
  input  logic                  bist_done,
  input  logic                  bist_pass,
  input  logic [11:0]           bist_fail,
  input  logic [31:0]           bist_diag,
  input  logic [3:0]            revision
);

  localparam logic [6:0]  SLOT_LIMIT = 7'(SLOTS);

  // Word addresses
  localparam logic [9:0] ADDRESS_DESIGN_ID    = 10'h000;
  localparam logic [9:0] ADDRESS_FRAME_SLOTS  = 10'h001;
  localparam logic [9:0] ADDRESS_CHANGEOVER   = 10'h002;
  localparam logic [9:0] ADDRESS_IDLE_BYTE    = 10'h003;
  localparam logic [9:0] ADDRESS_ALARMS       = 10'h004;
  localparam logic [9:0] ADDRESS_OFFSETS_LOW  = 10'h005;
  localparam logic [9:0] ADDRESS_OFFSETS_HIGH = 10'h006;
  localparam logic [9:0] ADDRESS_BIST_STATUS  = 10'h008;
  localparam logic [9:0] ADDRESS_BIST_DIAG    = 10'h009;
  localparam logic [9:0] ADDRESS_FORCE_IDLE   = 10'h00A;

  logic                  handoff_clear;
  logic [1:0]            write_sample;
  logic [1:0]            write_last;
  logic [1:0]            read_sample;
  logic [1:0]            read_last;
  logic                  new_write;
  logic                  new_read;
  logic                  access;
  logic [9:0]            held_address;
  logic                  held_write;
  logic [31:0]           held_data;
  logic [3:0]            held_strobe;
  logic                  reply_wait;
  logic                  reply_settle;
  logic                  reply_capture;
  logic                  reply;
  logic [31:0]           read_held;
  logic                  map_window;
  logic                  shadow_window;
  logic                  active_window;
  logic                  slot_in_range;
  logic                  register_readable;
  logic                  register_writable;
  logic                  access_error;
  logic                  write_access;
  logic                  changeover_request;
  logic                  changeover_pending;
  logic [15:0]           changeover_count;
  logic [12:0]           alarms;
  logic [12:0]           alarm_clear;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [31:0]           read_value;
  logic [31:0]           offsets_low;
  logic [31:0]           offsets_high;
  logic                  count_clk;
  logic                  read_clk;
  logic                  answer_clk;

  // Synchronize the core reset for the hand-off registers
  tsf_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) core_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_ready)
  );

  // Clear the hand-off while the core is in reset. The bus reset leaves it alone, because the slave
  // hands over only accesses that it has accepted, and the core finishes them.
  assign handoff_clear = ~core_ready;

  // Sample the bus request counts, timed paths from aclk
  always_ff @(posedge clk) begin
    if (handoff_clear) begin
      write_sample <= '0;
      write_last <= '0;
      read_sample <= '0;
      read_last <= '0;
    end else begin
      write_sample <= write_count;
      write_last <= write_sample;
      read_sample <= read_count;
      read_last <= read_sample;
    end
  end

  // Copy a new access into clk beside its count, so that decoding starts from clk registers
  assign new_write = (write_count != write_sample);
  assign new_read = (read_count != read_sample);

  always_ff @(posedge clk) begin
    if (handoff_clear) begin
      held_address <= '0;
      held_write <= 1'b0;
      held_data <= '0;
      held_strobe <= '0;
    end else if (new_write) begin
      held_address <= write_address;
      held_write <= 1'b1;
      held_data <= write_data;
      held_strobe <= write_strobe;
    end else if (new_read) begin
      held_address <= read_address;
      held_write <= 1'b0;
    end
  end

  // Turn each step of a count into one access cycle
  assign access = (write_sample != write_last) | (read_sample != read_last);

  // Decode the held address
  assign map_window = (held_address[9:8] == 2'b01) | (held_address[9:8] == 2'b10);
  assign shadow_window = (held_address[9:8] == 2'b01);
  assign active_window = (held_address[9:8] == 2'b10);
  assign slot_in_range = ({1'b0, held_address[5:0]} < SLOT_LIMIT);

  always_comb begin
    register_readable = 1'b0;
    register_writable = 1'b0;
    case (held_address)
      ADDRESS_DESIGN_ID,
      ADDRESS_FRAME_SLOTS,
      ADDRESS_OFFSETS_LOW,
      ADDRESS_OFFSETS_HIGH,
      ADDRESS_BIST_STATUS,
      ADDRESS_BIST_DIAG: register_readable = 1'b1;
      ADDRESS_CHANGEOVER,
      ADDRESS_IDLE_BYTE,
      ADDRESS_ALARMS,
      ADDRESS_FORCE_IDLE: begin
        register_readable = 1'b1;
        register_writable = 1'b1;
      end
      default: ;
    endcase
  end

  always_comb begin
    if (map_window) begin
      access_error = ~slot_in_range | (held_write & active_window);
    end else if (held_write) begin
      access_error = ~register_writable;
    end else begin
      access_error = ~register_readable;
    end
  end

  assign write_access = access & held_write & ~access_error;

  // Apply register writes in the access cycle
  assign changeover_request = write_access & (held_address == ADDRESS_CHANGEOVER) & held_strobe[0] & held_data[0];
  assign alarm_clear[7:0] = (write_access & (held_address == ADDRESS_ALARMS) & held_strobe[0]) ? held_data[7:0] : 8'h00;
  assign alarm_clear[12:8] = (write_access & (held_address == ADDRESS_ALARMS) & held_strobe[1]) ? held_data[12:8] : 5'h00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_byte <= 8'h00;
    end else if (write_access & (held_address == ADDRESS_IDLE_BYTE) & held_strobe[0]) begin
      idle_byte <= held_data[7:0];
    end
  end

  // Hold the ports forced to idle bytes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      force_idle <= 4'h0;
    end else if (write_access & (held_address == ADDRESS_FORCE_IDLE) & held_strobe[0]) begin
      force_idle <= held_data[3:0];
    end
  end

  // Keep alarms until cleared, a new event winning over the clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarms <= '0;
    end else begin
      alarms <= (alarms & ~alarm_clear) | {ref_alarm_set, port_alarm_set};
    end
  end

  // Copy the maps at the first frame boundary that finds the request pending
  assign map_copy = changeover_pending & frame_boundary;

  // Let a request in the copy cycle wait for the next boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      changeover_pending <= 1'b0;
    end else if (changeover_request) begin
      changeover_pending <= 1'b1;
    end else if (map_copy) begin
      changeover_pending <= 1'b0;
    end
  end

  // Clock the count only at a copy
  tsf_clock_gate count_gate (
    .clk         (clk),
    .enable      (map_copy),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      changeover_count <= '0;
    end else if (map_copy) begin
      changeover_count <= changeover_count + 1'b1;
    end
  end

  // Register the shadow map write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_wr <= 1'b0;
      map_wr_egress <= '0;
      map_wr_slot <= '0;
      map_wr_entry <= '0;
      map_wr_lanes <= '0;
    end else begin
      map_wr <= write_access & shadow_window & (|held_strobe[2:0]);
      map_wr_egress <= write_address[7:6];
      map_wr_slot <= write_address[SLOT_BITS-1:0];
      map_wr_entry <= {write_data[16], write_data[11:8], write_data[SLOT_BITS-1:0]};
      map_wr_lanes <= write_strobe[2:0];
    end
  end

  // Point the map read-back at the bus side's read address, in step with the held copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_rd_slot <= '0;
      map_rd_active <= 1'b0;
    end else begin
      map_rd_slot <= read_address[SLOT_BITS-1:0];
      map_rd_active <= (read_address[9:8] == 2'b10);
    end
  end

  // Gather the read value
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      offsets_low[4*port +: 4] = {1'b0, port_offset[port]};
    end
    offsets_high = '0;
    for (int port = 8; port < 12; port++) begin
      offsets_high[4*(port-8) +: 4] = {1'b0, port_offset[port]};
    end
  end

  assign read_entry = map_rd_entry[held_address[7:6]];

  always_comb begin
    read_value = '0;
    if (map_window) begin
      read_value[16] = read_entry[ENTRY_BITS-1];
      read_value[11:8] = read_entry[SLOT_BITS +: 4];
      read_value[SLOT_BITS-1:0] = read_entry[SLOT_BITS-1:0];
    end else begin
      case (held_address)
        ADDRESS_DESIGN_ID: read_value = {28'h5453_460, revision};
        ADDRESS_FRAME_SLOTS: read_value[7:0] = 8'(SLOTS);
        ADDRESS_CHANGEOVER: read_value = {changeover_count, 15'h0000, changeover_pending};
        ADDRESS_IDLE_BYTE: read_value[7:0] = idle_byte;
        ADDRESS_ALARMS: read_value[12:0] = alarms;
        ADDRESS_OFFSETS_LOW: read_value = offsets_low;
        ADDRESS_OFFSETS_HIGH: read_value = offsets_high;
        ADDRESS_BIST_STATUS: read_value[15:0] = {bist_fail & {12{bist_done}}, 1'b0, bist_pass & bist_done, bist_done, bist_busy};
        ADDRESS_BIST_DIAG: read_value = bist_diag;
        ADDRESS_FORCE_IDLE: read_value[3:0] = force_idle;
        default: ;
      endcase
    end
  end

  // Answer four cycles after the access, and drop an answer in flight when the hand-off clears.
  // map_rd_slot follows the held address from the cycle before the access, so the map read-back
  // may take three register stages across the die, and the read value gets a register of its own
  // before the answer. The steps have no asynchronous clear, so that the answer registers never
  // see them change between clk edges.
  always_ff @(posedge clk) begin
    if (handoff_clear) begin
      reply_wait <= 1'b0;
      reply_settle <= 1'b0;
      reply_capture <= 1'b0;
      reply <= 1'b0;
    end else begin
      reply_wait <= access;
      reply_settle <= reply_wait;
      reply_capture <= reply_settle;
      reply <= reply_capture;
    end
  end

  // Clock the read value and the answer only in their load cycles and while the hand-off clears
  tsf_clock_gate read_gate (
    .clk         (clk),
    .enable      (handoff_clear | reply_capture),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  tsf_clock_gate answer_gate (
    .clk         (clk),
    .enable      (handoff_clear | reply),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  // Hold the read value one cycle ahead of the answer. It loads at an odd clk edge after the
  // accepting aclk edge, so when the core reset clears a register inside that edge's setup window
  // and this copy takes a mixed value, core_ready falls by the next aclk edge after the answer and
  // the slave ends the read with SLVERR.
  always_ff @(posedge read_clk) begin
    if (handoff_clear) begin
      read_held <= '0;
    end else if (reply_capture) begin
      read_held <= read_value;
    end
  end

  // Echo the request counts to the bus side, cleared with the hand-off.
  // The echoes stay on the free clock, beside the request sampling.
  always_ff @(posedge clk) begin
    if (handoff_clear) begin
      answer_write_count <= '0;
      answer_read_count <= '0;
    end else if (reply) begin
      answer_write_count <= write_last;
      answer_read_count <= read_last;
    end
  end

  always_ff @(posedge answer_clk) begin
    if (handoff_clear) begin
      answer_error <= 1'b0;
      answer_data <= '0;
    end else if (reply) begin
      answer_error <= access_error;
      answer_data <= (held_write | access_error) ? '0 : read_held;
    end
  end

endmodule
