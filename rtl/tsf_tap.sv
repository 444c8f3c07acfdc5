// Test access port

module tsf_tap #(
  parameter logic [10:0] MANUFACTURER = 11'h000
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        bist_request,
  input  logic        bist_ack,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [11:0] bist_fail,
  input  logic [31:0] bist_diag_record,
  input  logic        core_ready,
  output logic        scan_ctrl_gates_open,
  output logic        scan_ctrl_mem_idle,
  input  logic [3:0]  revision
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  // Instruction codes
  localparam logic [3:0] IDCODE      = 4'h1;
  localparam logic [3:0] BIST_CTRL   = 4'h2;
  localparam logic [3:0] BIST_STATUS = 4'h3;
  localparam logic [3:0] SCAN_CTRL   = 4'h4;
  localparam logic [3:0] BIST_DIAG   = 4'h5;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic [31:0] data_capture;
  logic        select_idcode;
  logic        select_bist_ctrl;
  logic        select_bist_status;
  logic        select_scan_ctrl;
  logic        select_bist_diag;
  logic        ack_seen;
  logic        busy_seen;
  logic        done_seen;
  logic        ready_seen;
  logic        status_valid;
  logic        status_pass;
  logic [11:0] status_fail;

  // Follow the IEEE 1149.1 state diagram
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  // Reset straight from trst_n, so the first TCK edge after release already counts
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Capture, shift and update the instruction. Every update acts on the rising edge that enters
  // Update-IR or Update-DR, half a cycle before the standard's falling edge. A host that stops
  // tck in Update-DR has then made its request, and no register runs on the falling edge but TDO.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= 4'b0001;
      instruction <= IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        instruction_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        instruction_shift <= {tdi, instruction_shift[3:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IDCODE;
      end else if (state_next == UPDATE_IR) begin
        instruction <= instruction_shift;
      end
    end
  end

  // Decode the instruction, every other code selecting BYPASS
  assign select_idcode = (instruction == IDCODE);
  assign select_bist_ctrl = (instruction == BIST_CTRL);
  assign select_bist_status = (instruction == BIST_STATUS);
  assign select_scan_ctrl = (instruction == SCAN_CTRL);
  assign select_bist_diag = (instruction == BIST_DIAG);

  // Bring the core side's flags into tck
  tsf_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) ack_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_ack),
    .q     (ack_seen)
  );

  tsf_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) busy_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_busy),
    .q     (busy_seen)
  );

  tsf_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_done),
    .q     (done_seen)
  );

  tsf_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) ready_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (core_ready),
    .q     (ready_seen)
  );

  // Copy the result once per done, and never while a request may start a run
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_valid <= 1'b0;
      status_pass <= 1'b0;
      status_fail <= '0;
    end else if (!done_seen) begin
      status_valid <= 1'b0;
      status_pass <= 1'b0;
      status_fail <= '0;
    end else if (!status_valid & !bist_request) begin
      status_valid <= 1'b1;
      status_pass <= bist_pass;
      status_fail <= bist_fail;
    end
  end

  // Select the capture value of the current data register
  always_comb begin
    data_capture = '0;
    if (select_idcode) begin
      data_capture = {revision, 16'h5446, MANUFACTURER, 1'b1};
    end else if (select_bist_ctrl) begin
      data_capture[0] = bist_request;
    end else if (select_bist_status) begin
      data_capture[15:0] = {status_fail, ~ready_seen, status_pass, status_valid, busy_seen};
    end else if (select_scan_ctrl) begin
      data_capture[1:0] = {scan_ctrl_mem_idle, scan_ctrl_gates_open};
    end else if (select_bist_diag & done_seen & !bist_request & !ack_seen) begin
      // Load the core's record straight into the shift register, which is safe only while the engine
      // holds it: after done and before a request or its acknowledge
      data_capture = bist_diag_record;
    end
  end

  // Shift least significant bit first, TDI entering at the length of the register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= data_capture;
    end else if (state == SHIFT_DR) begin
      data_shift[31] <= tdi;
      data_shift[30:16] <= data_shift[31:17];
      data_shift[15] <= select_bist_status ? tdi : data_shift[16];
      data_shift[14:2] <= data_shift[15:3];
      data_shift[1] <= select_scan_ctrl ? tdi : data_shift[2];
      data_shift[0] <= (select_idcode | select_bist_status | select_scan_ctrl | select_bist_diag) ? data_shift[1] : tdi;
    end
  end

  // Hold a BIST request until the engine acknowledges it, taking none while the core is in reset
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
    end else if (ack_seen) begin
      bist_request <= 1'b0;
    end else if ((state_next == UPDATE_DR) & select_bist_ctrl & data_shift[0] & ready_seen) begin
      bist_request <= 1'b1;
    end
  end

  // Update the scan test settings
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      scan_ctrl_gates_open <= 1'b0;
      scan_ctrl_mem_idle <= 1'b0;
    end else if ((state_next == UPDATE_DR) & select_scan_ctrl) begin
      scan_ctrl_gates_open <= data_shift[0];
      scan_ctrl_mem_idle <= data_shift[1];
    end
  end

  // Drive TDO on the falling edge, and low outside the shift states
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= ((state == SHIFT_IR) & instruction_shift[0]) | ((state == SHIFT_DR) & data_shift[0]);
      tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
    end
  end

endmodule
