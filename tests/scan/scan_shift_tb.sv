// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 40.0;
  localparam int WALK = 128;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        tck = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire  [31:0] egr_data;
  wire  [3:0]  egr_fp;
  wire         axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
  wire  [1:0]  axi_bresp, axi_rresp;
  wire  [31:0] axi_rdata;
  wire         tdo, tdo_en;

  // Hold every reset released and every functional input quiet
  tsf_slice dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .ing_data      (96'd0),
    .ing_fp        (12'd0),
    .ing_fabric_fp (1'b0),
    .egr_data      (egr_data),
    .egr_fp        (egr_fp),
    .aclk          (aclk),
    .aresetn       (1'b1),
    .axi_awaddr    (12'd0),
    .axi_awvalid   (1'b0),
    .axi_awready   (axi_awready),
    .axi_wdata     (32'd0),
    .axi_wstrb     (4'd0),
    .axi_wvalid    (1'b0),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b0),
    .axi_araddr    (12'd0),
    .axi_arvalid   (1'b0),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b0),
    .tck           (tck),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .trst_n        (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run the three clocks at the shift period, with aclk and tck moved by +skew_ns against clk
  function automatic real clock_skew();
    real value = 0.0;
    void'($value$plusargs("skew_ns=%f", value));
    return value;
  endfunction

  initial begin
    if (clock_skew() < 0.0)
      #(-clock_skew());
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
    end
  end

  initial begin
    if (clock_skew() > 0.0)
      #(clock_skew());
    forever begin
      #(PERIOD / 2);
      aclk = ~aclk;
      tck = ~tck;
    end
  end

  int length [CHAINS];
  int longest;
  int flush;
  int total;
  int errors;
  int checked;
  int power_cycles;
  int power_from;
  logic random_bits [CHAINS][];

  // Give chain c zeros to flush it, then a walking one and a walking zero, each at its own phase
  // With +power_cycles, random bits follow them, which fill every chain before the power window opens.
  function automatic logic pattern_bit(int chain, int index);
    int walk;
    if (index < flush)
      return 1'b0;
    walk = index - flush;
    if (walk < WALK)
      return (walk % CHAINS) == chain;
    if (walk < 2 * WALK)
      return (walk % CHAINS) != chain;
    if (walk - 2 * WALK < random_bits[chain].size())
      return random_bits[chain][walk - 2 * WALK];
    return 1'b1;
  endfunction

  initial begin
    string name;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("chain_length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $fatal(1, "chain length missing");
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    flush = longest + 8;
    total = flush + 2 * WALK + longest + 8;
    power_cycles = 0;
    if ($value$plusargs("power_cycles=%d", power_cycles)) begin
      int seed = 1;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
      power_from = flush + 2 * WALK + longest;
      total = power_from + power_cycles;
      for (int chain = 0; chain < CHAINS; chain++) begin
        random_bits[chain] = new[longest + power_cycles];
        foreach (random_bits[chain][index])
          random_bits[chain][index] = $urandom_range(1);
      end
      $display("scan: random bits from cycle %0d, power window of %0d cycles from %0d", flush + 2 * WALK,
               power_cycles, power_from);
    end
    $display("scan: %0d chains, longest %0d, %0d shift cycles at %0.1f ns, aclk and tck %0.1f ns after clk", CHAINS,
             longest, total, PERIOD, clock_skew());
  end

  // Dump the netlist from here to the end of the run
  task automatic open_power_window();
    string file = "scan_power.vcd";
    void'($value$plusargs("power_vcd=%s", file));
    $dumpfile(file);
    $dumpvars(0, dut);
    $display("scan: power window from %0.1f ns to %0.1f ns in %s", $realtime, $realtime + power_cycles * PERIOD, file);
  endtask

  // Drive scan_in on the falling edge and check scan_out just before the next rising edge
  initial begin
    errors = 0;
    checked = 0;
    #1;
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);
      if (power_cycles > 0 && cycle == power_from)
        open_power_window();
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, cycle);
      #(PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked++;
          if (scan_out[chain] !== pattern_bit(chain, cycle - length[chain])) begin
            errors++;
            if (errors <= 20)
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       pattern_bit(chain, cycle - length[chain]));
          end
        end
      end
      if (cycle % 200 == 199)
        $display("scan: cycle %0d of %0d, %0d bits checked, %0d mismatches", cycle + 1, total, checked, errors);
    end
    if (errors == 0 && checked > 0) begin
      $display("SCAN PASS: %0d bits over %0d chains came out after exactly the chain length", checked, CHAINS);
      $finish;
    end
    $display("SCAN FAIL: %0d of %0d bits wrong", errors, checked);
    $fatal(1, "scan shift mismatch");
  end

endmodule
