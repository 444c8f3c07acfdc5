// Testbench classes of the fabric slice

`timescale 1ns / 1ps

package tsf_tb_pkg;

  import tsf_model_pkg::*;
  import tsf_macro_pkg::cell_fault_t;
  import tsf_macro_pkg::pin_fault_t;

  typedef enum int {
    TLR,
    RTI,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_CTRL = 4'h2;
  localparam logic [3:0] IR_BIST_STATUS = 4'h3;
  localparam logic [3:0] IR_SCAN_CTRL = 4'h4;
  localparam logic [3:0] IR_BIST_DIAG = 4'h5;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [31:0] IDCODE = {DESIGN_ID[3:0], 16'h5446, 11'h000, 1'b1};

  function automatic tap_state_t tap_next(tap_state_t state, logic mode);
    case (state)
      TLR: return mode ? TLR : RTI;
      RTI: return mode ? SELECT_DR : RTI;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RTI;
      SELECT_IR: return mode ? TLR : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RTI;
    endcase
  endfunction


  function automatic string state_name(int state);
    tap_state_t named;
    named = tap_state_t'(state);
    return named.name();
  endfunction

  // Failures and progress of a run
  class report;

    static int     errors = 0;
    static bit     finished = 0;
    static string  test = "";
    static longint now = 0;

    static function void error(string text);
      $display("ERROR at %0t, cycle %0d: %s", $realtime, now, text);
      errors++;
      if (errors >= 10 && !finished) begin
        finished = 1;
        $display("stopping after %0d errors", errors);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    static function void note(string text);
      $display("[%0d] %s: %s", now, test, text);
    endfunction

  endclass

  // The bench: bus master, TAP driver and the tests, on the pins of the interface
  class tsf_bench;

    virtual tsf_tb_if vif;
    tsf_model model;

    function new(virtual tsf_tb_if pins, tsf_model given);
      vif = pins;
      model = given;
      clear_bus_registers();
    endfunction

    function void error(string text);
      report::error(text);
    endfunction

    function void note(string text);
      report::note(text);
    endfunction

`include "tsf_tb_traffic.svh"
`include "tsf_tb_axi.svh"
`include "tsf_tb_tap.svh"
`include "tsf_tb_tests.svh"

    // Run the tests of a comma-separated list in one simulation, and give the verdict
    task run(string names);
      int from;
      from = 0;
      for (int i = 0; i <= names.len(); i++)
        if (i == names.len() || names[i] == ",") begin
          run_one(names.substr(from, i - 1));
          from = i + 1;
        end
      finish_test();
    endtask

    task run_one(string name);
      note($sformatf("test %s", name));
      case (name)
        "workload": test_workload();
        "changeover": test_changeover();
        "boundary": test_boundary();
        "skew": test_skew();
        "reset_core": test_reset_core();
        "reset_axi": test_reset_axi();
        "reset_tap": test_reset_tap();
        "tap": test_tap();
        "bist": test_bist();
        "bist_fault": test_bist_fault();
        "bist_reset": test_bist_reset();
        "axi": test_axi();
        "force_idle": test_force_idle();
        "bist_egress": test_bist_egress();
        "bist_restart": test_bist_restart();
        "aresetn_pulse": test_aresetn_pulse();
        default: error($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

endpackage
