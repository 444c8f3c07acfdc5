// TAP driver of the testbench

  longint update_cycle = 0;

  // One TCK cycle: TMS and TDI set after the falling edge, TDO taken at the rising edge
  task tap_step(logic mode, logic data, output logic out);
    @(negedge vif.tck);
    vif.tms = mode;
    vif.tdi = data;
    @(posedge vif.tck);
    out = vif.tdo;
    #(1.0);
  endtask

  task tap_idle(int cycles);
    logic out;
    repeat (cycles) tap_step(1'b0, 1'b0, out);
  endtask

  task tap_reset_by_tms();
    logic out;
    repeat (5) tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (vif.tap_state != int'(RTI)) error("TAP not in Run-Test/Idle after five TMS ones");
  endtask

  // Shift an instruction from Run-Test/Idle and back; the captured bits must read 0b0001
  task tap_ir(logic [3:0] code);
    logic out;
    logic [3:0] captured;
    if (vif.tap_state != int'(RTI)) error($sformatf("bench: IR scan from %s", state_name(vif.tap_state)));
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (captured !== 4'b0001) error($sformatf("Capture-IR gave %b, expected 0001", captured));
  endtask

  // Shift a data register of length bits from Run-Test/Idle and back
  task tap_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    logic out;
    data_out = '0;
    if (vif.tap_state != int'(RTI)) error($sformatf("bench: DR scan from %s", state_name(vif.tap_state)));
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    update_cycle = vif.cycle;
    tap_step(1'b0, 1'b0, out);
  endtask

  // Read the 16-bit BIST status through the TAP
  task tap_bist_status(output logic [15:0] status);
    logic [63:0] data_out;
    tap_ir(IR_BIST_STATUS);
    tap_dr(16, 64'h0, data_out);
    status = data_out[15:0];
    if ($isunknown(status)) error($sformatf("BIST_STATUS through the TAP has unknown bits %b", status));
  endtask

  // Read BIST_DIAG through the TAP
  task tap_bist_diag(output logic [31:0] diag);
    logic [63:0] data_out;
    tap_ir(IR_BIST_DIAG);
    tap_dr(32, 64'h0, data_out);
    diag = data_out[31:0];
    if ($isunknown(diag)) error($sformatf("BIST_DIAG through the TAP has unknown bits %b", diag));
  endtask

  // Request a BIST run; update_cycle marks the Update-DR
  task tap_bist_request();
    logic [63:0] data_out;
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 64'h1, data_out);
  endtask

  task tap_bist_ctrl(output logic waiting);
    logic [63:0] data_out;
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 64'h0, data_out);
    waiting = data_out[0];
  endtask

  // Release trst_n just after a falling TCK edge; the next rising edge takes TMS 0
  task tap_release();
    @(negedge vif.tck);
    vif.tms = 1'b0;
    #(2.0);
    vif.trst_n = 1'b1;
    @(posedge vif.tck);
    #(1.0);
  endtask

  task tap_pulse_reset();
    @(negedge vif.tck);
    #(7.0);
    vif.trst_n = 1'b0;
    repeat (2) @(negedge vif.tck);
    tap_release();
  endtask
