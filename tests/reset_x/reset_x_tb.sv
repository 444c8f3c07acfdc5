// Unknown outputs after reset

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 7.142;
  localparam real TCK_PERIOD = 50.0;
  localparam int RESET_TCK_CYCLES = 8;
  localparam int SETTLE_TCK_CYCLES = 2;
  localparam int RUN_CLK_CYCLES = 800;
  localparam int PULSE_CLK_CYCLES = 20;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic trst_n = 1'b0;

  wire  [31:0] egr_data;
  wire  [3:0]  egr_fp;
  wire         axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
  wire  [1:0]  axi_bresp, axi_rresp;
  wire  [31:0] axi_rdata;
  wire         tdo, tdo_en;
  wire  [15:0] scan_out;

  // Hold every functional and test input at its quiet value
  tsf_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ing_data      (96'd0),
    .ing_fp        (12'd0),
    .ing_fabric_fp (1'b0),
    .egr_data      (egr_data),
    .egr_fp        (egr_fp),
    .aclk          (aclk),
    .aresetn       (aresetn),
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
    .trst_n        (trst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Run clk, aclk at half its rate and in step with it, and tck on its own
  initial begin
    #(CLK_PERIOD / 2);
    forever begin
      clk = 1'b1;
      aclk = ~aclk;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
      #(CLK_PERIOD / 2);
    end
  end

  initial begin
    #(13.3);
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2);
      tck = 1'b0;
      #(TCK_PERIOD / 2);
    end
  end

  // Name the control outputs and pack them for the check
  localparam int CONTROLS = 10;
  localparam string NAMES [CONTROLS] = '{"egr_fp", "axi_awready", "axi_wready", "axi_arready", "axi_bvalid",
                                         "axi_rvalid", "axi_bresp", "axi_rresp", "tdo_en", "tdo"};
  localparam int WIDTHS [CONTROLS] = '{4, 1, 1, 1, 1, 1, 2, 2, 1, 1};

  function automatic logic [3:0] control(int index);
    case (index)
      0: return egr_fp;
      1: return {3'b000, axi_awready};
      2: return {3'b000, axi_wready};
      3: return {3'b000, axi_arready};
      4: return {3'b000, axi_bvalid};
      5: return {3'b000, axi_rvalid};
      6: return {2'b00, axi_bresp};
      7: return {2'b00, axi_rresp};
      8: return {3'b000, tdo_en};
      default: return {3'b000, tdo};
    endcase
  endfunction

  bit checking = 0;
  int samples = 0;
  int unknown = 0;
  int first_unknown [CONTROLS];
  int data_unknown = 0;

  task automatic sample(string edge_name);
    logic [3:0] value;
    if (!checking)
      return;
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      value = control(index);
      if ($isunknown(value)) begin
        unknown++;
        if (first_unknown[index] < 0) begin
          first_unknown[index] = samples;
          $display("reset_x: %s is %s at %0.3f ns (%s), rst_n %b, aresetn %b, trst_n %b", NAMES[index],
                   $sformatf("%b", value).substr(4 - WIDTHS[index], 3), $realtime, edge_name, rst_n, aresetn, trst_n);
        end
      end
    end
    if ($isunknown({egr_data, axi_rdata}))
      data_unknown++;
  endtask

  // Sample between the rising edges of each clock
  always @(negedge clk)
    sample("clk falling");

  always @(posedge tck)
    sample("tck rising");

  // Count clk cycles and report now and then
  task automatic run_clk(int cycles);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(posedge clk);
      if (cycle % 200 == 0)
        $display("reset_x: %0d clk cycles after release, %0d samples, %0d unknown", cycle, samples, unknown);
    end
  endtask

  // Assert all three resets from the start, let them act, then release each as the bench does
  initial begin
    foreach (first_unknown[index])
      first_unknown[index] = -1;
    $display("reset_x: all resets low for %0d tck cycles, %0d clk cycles released, then each reset alone",
             RESET_TCK_CYCLES, RUN_CLK_CYCLES);
    repeat (SETTLE_TCK_CYCLES) @(posedge tck);
    checking = 1;
    $display("reset_x: checking from %0.3f ns", $realtime);
    repeat (RESET_TCK_CYCLES - SETTLE_TCK_CYCLES) @(posedge tck);

    @(posedge aclk);
    #(1.0);
    aresetn = 1'b1;
    $display("reset_x: aresetn released at %0.3f ns", $realtime);

    @(negedge tck);
    #(1.0);
    trst_n = 1'b1;
    $display("reset_x: trst_n released at %0.3f ns", $realtime);

    @(posedge clk);
    #(1.0);
    rst_n = 1'b1;
    $display("reset_x: rst_n released at %0.3f ns", $realtime);

    run_clk(RUN_CLK_CYCLES);

    // Pulse each reset alone, with the other domains running
    @(posedge clk);
    #(1.0);
    rst_n = 1'b0;
    $display("reset_x: rst_n alone low at %0.3f ns", $realtime);
    repeat (PULSE_CLK_CYCLES) @(posedge clk);
    #(1.0);
    rst_n = 1'b1;
    run_clk(RUN_CLK_CYCLES / 4);

    @(posedge aclk);
    #(1.0);
    aresetn = 1'b0;
    $display("reset_x: aresetn alone low at %0.3f ns", $realtime);
    repeat (PULSE_CLK_CYCLES / 2) @(posedge aclk);
    #(1.0);
    aresetn = 1'b1;
    run_clk(RUN_CLK_CYCLES / 4);

    @(negedge tck);
    #(1.0);
    trst_n = 1'b0;
    $display("reset_x: trst_n alone low at %0.3f ns", $realtime);
    repeat (SETTLE_TCK_CYCLES) @(negedge tck);
    #(1.0);
    trst_n = 1'b1;
    run_clk(RUN_CLK_CYCLES / 4);

    $display("reset_x: egr_data or axi_rdata unknown in %0d of %0d samples (not checked)", data_unknown, samples);
    if (unknown == 0 && samples > 0) begin
      $display("RESET X PASS: no control output unknown in %0d samples after reset acted", samples);
      $finish;
    end
    $display("RESET X FAIL: %0d unknown control output samples", unknown);
    $fatal(1, "control output unknown after reset");
  end

endmodule
