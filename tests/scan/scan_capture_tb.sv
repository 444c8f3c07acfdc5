// Scan capture testbench

`timescale 1ns/1ps

module scan_capture_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam real CAPTURE_PERIOD = 7.142;
  localparam real TAP_PERIOD = 50.0;
  localparam logic [3:0] IR_SCAN_CTRL = 4'h4;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        trst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         tdo;

  // Run the netlist under test and a reference copy of it from the same pins.
  // The reference shifts in the complement, so that only the deposit can give it the pattern.
  `define SCAN_CAPTURE_SLICE(name, scan_in_net, scan_out_net, tdo_net) \
    tsf_slice name ( \
      .clk (clk), .rst_n (1'b1), .ing_data (96'd0), .ing_fp (12'd0), .ing_fabric_fp (1'b0), \
      .egr_data (), .egr_fp (), .aclk (aclk), .aresetn (1'b1), \
      .axi_awaddr (12'd0), .axi_awvalid (1'b0), .axi_awready (), .axi_wdata (32'd0), .axi_wstrb (4'd0), \
      .axi_wvalid (1'b0), .axi_wready (), .axi_bresp (), .axi_bvalid (), .axi_bready (1'b0), \
      .axi_araddr (12'd0), .axi_arvalid (1'b0), .axi_arready (), .axi_rdata (), .axi_rresp (), \
      .axi_rvalid (), .axi_rready (1'b0), .tck (tck), .tms (tms), .tdi (tdi), .tdo (tdo_net), .tdo_en (), \
      .trst_n (trst_n), .test_mode (1'b1), .scan_en (scan_en), .scan_in (scan_in_net), .scan_out (scan_out_net));

  `SCAN_CAPTURE_SLICE(dut, scan_in, scan_out, tdo)
  `SCAN_CAPTURE_SLICE(reference, ~scan_in, , )

  `include "scan_capture_cells.svh"

  int errors = 0;
  int checked = 0;
  int unknown = 0;
  int changed = 0;
  int unmasked = 0;
  int masked_known = 0;

  // One TAP cycle: TMS and TDI set while TCK is low, TDO taken at the rising edge
  task automatic tap_step(logic mode, logic data, output logic out);
    tms = mode;
    tdi = data;
    #(TAP_PERIOD / 2);
    tck = 1'b1;
    out = tdo;
    #(TAP_PERIOD / 2);
    tck = 1'b0;
  endtask

  // Load SCAN_CTRL from Run-Test/Idle and read it back with a second scan
  task automatic load_scan_ctrl(logic [1:0] value);
    logic out;
    logic [1:0] seen;
    foreach (seen[i]) seen[i] = 1'b0;
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) tap_step(i == 3, IR_SCAN_CTRL[i], out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int scan = 0; scan < 2; scan++) begin
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      for (int i = 0; i < 2; i++) begin
        tap_step(i == 1, value[i], out);
        seen[i] = out;
      end
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
    end
    if (seen !== value) begin
      $display("SCAN FAIL: SCAN_CTRL read back %b, loaded %b", seen, value);
      $fatal(1, "SCAN_CTRL not loaded");
    end
    $display("scan capture: SCAN_CTRL %b loaded through the TAP and read back", value);
  endtask

  // One shift cycle: scan_in set while the clocks are low, scan_out taken 1 ns before they rise
  task automatic shift_cycle(logic [15:0] bits, output logic [15:0] seen);
    scan_in = bits;
    #(SHIFT_PERIOD / 2 - 1.0);
    seen = scan_out;
    #(1.0);
    clk = 1'b1;
    aclk = 1'b1;
    tck = 1'b1;
    #(SHIFT_PERIOD / 2);
    clk = 1'b0;
    aclk = 1'b0;
    tck = 1'b0;
  endtask

  initial begin
    int seed;
    logic [1:0] scan_ctrl;
    logic [15:0] bits;
    logic [15:0] seen;
    int position;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    scan_ctrl = 2'b00;
    void'($value$plusargs("scan_ctrl=%b", scan_ctrl));
    $display("scan capture: %0d chains, longest %0d, seed %0d, SCAN_CTRL %b", CHAINS, LONGEST, seed, scan_ctrl);

    // Reset the TAP and set the capture options, with scan_en low so that the TAP's data register shifts
    #(TAP_PERIOD);
    trst_n = 1'b1;
    #(TAP_PERIOD / 2);
    load_scan_ctrl(scan_ctrl);
    scan_en = 1'b1;

    // Shift a random pattern into every chain; position p takes the bit given LONGEST - p cycles from the start
    for (int chain = 0; chain < CHAINS; chain++)
      for (position = 1; position <= length[chain]; position++)
        load_bits[chain][position] = $urandom_range(1);
    tms = 1'b1;
    #(2 * SHIFT_PERIOD);
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      position = LONGEST - cycle;
      for (int chain = 0; chain < CHAINS; chain++)
        bits[chain] = (position <= length[chain]) ? load_bits[chain][position] ^ in_parity[chain][position] : 1'b0;
      shift_cycle(bits, seen);
      if (cycle % 200 == 199) $display("scan capture: load cycle %0d of %0d", cycle + 1, LONGEST);
    end
    $display("scan capture: %0d cycles shifted in at %0.1f ns, last edge at %0.1f ns", LONGEST, SHIFT_PERIOD,
             $realtime - SHIFT_PERIOD / 2);

    // Leave shift, and deposit the pattern straight into the reference flops
    #(SHIFT_PERIOD / 2);
    scan_en = 1'b0;
    force_reference();
    #(1.0);
    clock_reference();
    #(1.0);
    release_reference();
    #(1.0);
    sample_reference();
    foreach (expected_bits[chain, position])
      if (position <= length[chain] && expected_bits[chain][position] !== load_bits[chain][position]) errors++;
    if (errors > 0) begin
      $display("SCAN FAIL: %0d reference flops do not hold the deposited pattern", errors);
      $fatal(1, "deposit failed");
    end
    $display("scan capture: pattern deposited into the reference flops");
    #(2 * SHIFT_PERIOD);

    // Give one capture pulse on clk, with aclk rising beside it, then one on tck
    $display("scan capture: capture edge at %0.1f ns, clk high for %0.3f ns", $realtime, CAPTURE_PERIOD / 2);
    clk = 1'b1;
    aclk = 1'b1;
    #(CAPTURE_PERIOD / 2);
    clk = 1'b0;
    #(CAPTURE_PERIOD / 2);
    aclk = 1'b0;
    #(SHIFT_PERIOD / 2);
    tck = 1'b1;
    #(TAP_PERIOD / 2);
    tck = 1'b0;
    #(TAP_PERIOD / 2);
    sample_reference();
    foreach (expected_bits[chain, position])
      if (position <= length[chain]) begin
        if ($isunknown(expected_bits[chain][position])) unknown++;
        else if (expected_bits[chain][position] !== load_bits[chain][position]) changed++;
      end
    $display("scan capture: reference captured, %0d flops changed, %0d unknown", changed, unknown);
    if (changed == 0) begin
      $display("SCAN FAIL: no reference flop changed at the capture pulse");
      $fatal(1, "no capture");
    end

    // Shift the captured state out and compare it with the reference, flop by flop.
    // An unknown bit must come exactly from the flops that the chain description masks.
    scan_en = 1'b1;
    #(2 * SHIFT_PERIOD);
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      shift_cycle(16'h0000, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = length[chain] - cycle;
        if (position < 1) continue;
        checked++;
        if (seen[chain] !== (expected_bits[chain][position] ^ out_parity[chain][position])) begin
          errors++;
          if (errors <= 20)
            $display("scan capture: chain %0d position %0d (%s): unloaded %b, reference %b", chain, position,
                     cell_name[chain][position], seen[chain] ^ out_parity[chain][position], expected_bits[chain][position]);
        end
        if ($isunknown(seen[chain]) && !masked[chain][position]) begin
          unmasked++;
          if (unmasked <= 20)
            $display("scan capture: chain %0d position %0d (%s): unloaded %b, and not masked", chain, position,
                     cell_name[chain][position], seen[chain]);
        end
        if (!$isunknown(seen[chain]) && masked[chain][position]) begin
          masked_known++;
          if (masked_known <= 20)
            $display("scan capture: chain %0d position %0d (%s): masked, but unloaded %b", chain, position,
                     cell_name[chain][position], seen[chain] ^ out_parity[chain][position]);
        end
      end
      if (cycle % 200 == 199)
        $display("scan capture: unload cycle %0d of %0d, %0d flops checked, %0d mismatches", cycle + 1, LONGEST, checked,
                 errors);
    end

    if (errors == 0 && unmasked == 0 && masked_known == 0 && checked > 0) begin
      $display("SCAN PASS: %0d flops over %0d chains captured as the reference did (%0d unknown in both, exactly the %0d masked)",
               checked, CHAINS, unknown, MASKED);
      $finish;
    end
    if (unmasked > 0 || masked_known > 0)
      $display("SCAN FAIL: mask of %0d flops, %0d unknown bits not masked and %0d masked bits known", MASKED, unmasked,
               masked_known);
    if (errors > 0 || checked == 0) $display("SCAN FAIL: %0d of %0d flops differ from the reference", errors, checked);
    $fatal(1, "scan capture mismatch");
  end

endmodule
