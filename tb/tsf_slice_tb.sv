// Testbench of the fabric slice

`timescale 1ns / 1ps

module tsf_slice_tb;

  import tsf_model_pkg::*;
  import tsf_tb_pkg::*;

  tsf_tb_if pins ();

  // Copy the reset and test pins in a process of this module.
  // The tests write them through a virtual interface, and Verilator dropped logic fed by such pins
  // alone (the reset bypass of test mode) after time 0, also where the copy was an always block.
  logic rst_n_pin = 1'b0;
  logic aresetn_pin = 1'b0;
  logic trst_n_pin = 1'b0;
  logic test_mode_pin = 1'b0;
  logic scan_en_pin = 1'b0;

  initial forever begin
    @(pins.rst_n, pins.aresetn, pins.trst_n, pins.test_mode, pins.scan_en);
    rst_n_pin = pins.rst_n;
    aresetn_pin = pins.aresetn;
    trst_n_pin = pins.trst_n;
    test_mode_pin = pins.test_mode;
    scan_en_pin = pins.scan_en;
  end

  tsf_slice dut (
    .clk          (pins.clk),
    .rst_n        (rst_n_pin),
    .ing_data     (pins.ing_data),
    .ing_fp       (pins.ing_fp),
    .ing_fabric_fp(pins.ing_fabric_fp),
    .egr_data     (pins.egr_data),
    .egr_fp       (pins.egr_fp),
    .aclk         (pins.aclk),
    .aresetn      (aresetn_pin),
    .axi_awaddr   (pins.axi_awaddr),
    .axi_awvalid  (pins.axi_awvalid),
    .axi_awready  (pins.axi_awready),
    .axi_wdata    (pins.axi_wdata),
    .axi_wstrb    (pins.axi_wstrb),
    .axi_wvalid   (pins.axi_wvalid),
    .axi_wready   (pins.axi_wready),
    .axi_bresp    (pins.axi_bresp),
    .axi_bvalid   (pins.axi_bvalid),
    .axi_bready   (pins.axi_bready),
    .axi_araddr   (pins.axi_araddr),
    .axi_arvalid  (pins.axi_arvalid),
    .axi_arready  (pins.axi_arready),
    .axi_rdata    (pins.axi_rdata),
    .axi_rresp    (pins.axi_rresp),
    .axi_rvalid   (pins.axi_rvalid),
    .axi_rready   (pins.axi_rready),
    .tck          (pins.tck),
    .tms          (pins.tms),
    .tdi          (pins.tdi),
    .tdo          (pins.tdo),
    .tdo_en       (pins.tdo_en),
    .trst_n       (trst_n_pin),
    .test_mode    (test_mode_pin),
    .scan_en      (scan_en_pin),
    .scan_in      (pins.scan_in),
    .scan_out     (pins.scan_out)
  );

  // Print the pins of every cycle with +trace
  real      period_ns = 7.142;
  bit       trace = $test$plusargs("trace");
  tsf_model model;
  tsf_bench bench;

  // Timed netlist, with +timed: the clocks start once the netlist has settled from time 0, and the tests drive
  // inputs in mid-cycle, behind the clock tree and within the input budgets of every port
  localparam real TIMED_SETTLE_NS = 50.0;
  localparam real TIMED_DRIVE_NS = 3.5;
  localparam real RESET_CLEAR_NS = 4.0;
  bit       timed = $test$plusargs("timed");

  // Make clk, and aclk rising with every second clk rising edge; a test may stop both low
  initial begin
    real half;
    void'($value$plusargs("period_ns=%f", period_ns));
    half = period_ns / 2.0;
    if (timed) begin
      pins.drive_ns = TIMED_DRIVE_NS;
      #(TIMED_SETTLE_NS);
    end
    #(half);
    forever begin
      while (!pins.clk_run) #(half);
      pins.aclk_period = $realtime - pins.aclk_rose;
      pins.aclk_rose = $realtime;
      pins.aclk_edges++;
      pins.clk = 1'b1;
      pins.aclk = 1'b1;
      #(half);
      pins.clk = 1'b0;
      #(half);
      pins.clk = 1'b1;
      pins.aclk = 1'b0;
      #(half);
      pins.clk = 1'b0;
      #(half);
    end
  end

  // Make tck at 50 ns with no relation to clk; a test may stop it low
  initial begin
    #(13.3);
    forever begin
      if (pins.tck_run) begin
        pins.tck = 1'b1;
        #(25.0);
        pins.tck = 1'b0;
        #(25.0);
      end else begin
        #(5.0);
      end
    end
  end

  always @(posedge pins.clk) begin
    pins.cycle <= pins.cycle + 1;
    report::now = pins.cycle + 1;
  end

  // Drive the reference, the port pulses and random bytes for this cycle
  function automatic void drive_traffic();
    logic [95:0] data;
    logic [11:0] pulses;
    for (int i = 0; i < 3; i++) data[32 * i +: 32] = $urandom();
    if (pins.low_bytes) data &= {12{8'h7F}};
    pulses = '0;
    if (!pins.traffic_on) begin
      pins.ing_fabric_fp = 1'b0;
      pins.ing_fp = '0;
      pins.ing_data = data;
      pins.gen_slot = -1;
      return;
    end
    pins.gen_slot++;
    if (pins.gen_slot >= pins.gen_period) pins.gen_slot = 0;
    if (pins.gen_slot == 0) begin
      pins.gen_period = (pins.gen_next_period > 0) ? pins.gen_next_period : pins.slots;
      pins.gen_next_period = 0;
      pins.gen_frame_cycle = pins.cycle;
      pins.gen_frames++;
      for (int p = 0; p < 12; p++) begin
        pins.pulse_at[p] = pins.skip_next[p] ? -1 : pins.port_offset[p];
        pins.extra_at[p] = pins.extra_next[p];
        pins.skip_next[p] = 0;
        pins.extra_next[p] = -1;
      end
    end
    for (int p = 0; p < 12; p++)
      if (pins.gen_slot == pins.pulse_at[p] || pins.gen_slot == pins.extra_at[p]) pulses[p] = 1'b1;
    pins.ing_fabric_fp = (pins.gen_slot == 0);
    pins.ing_fp = pulses;
    pins.ing_data = data;
  endfunction

  // Keep a pulse of rst_n or aresetn that falls between two samples, such as one while clk stands
  bit rst_n_pulsed = 0;
  bit aresetn_pulsed = 0;

  always @(negedge aresetn_pin) aresetn_pulsed = 1;

  // Time the core reset pin against the aclk edges.
  // A fall in the time step of an edge counts that edge as the first after it, whichever process ran first.
  always @(negedge rst_n_pin) begin
    if (timed) $display("timed: rst_n fell at %0.3f ns", $realtime);
    rst_n_pulsed = 1;
    pins.rst_n_fell = $realtime;
    pins.edges_before_fall = pins.aclk_edges - ((pins.aclk_rose == $realtime) ? 1 : 0);
  end

  always @(posedge rst_n_pin) begin
    pins.rst_n_rose = $realtime;
    pins.edges_at_rise = pins.aclk_edges;
  end

  // Sample the pins in mid-cycle, drive the next ingress and advance the model
  always @(negedge pins.clk) begin
    logic [31:0] seen_data;
    logic [3:0]  seen_fp;
    logic        seen_rst_n;
    seen_data = pins.egr_data;
    seen_fp = pins.egr_fp;
    seen_rst_n = rst_n_pulsed ? 1'b0 : pins.rst_n;
    // The clear from rst_n reaches the egress pins asynchronously within RESET_CLEAR_NS, so a sample taken
    // sooner after rst_n fell may still show the last bytes; take it as cleared
    if (!seen_rst_n && pins.rst_n_fell > 0.0 && $realtime - pins.rst_n_fell < RESET_CLEAR_NS) begin
      seen_data = '0;
      seen_fp = '0;
    end
    rst_n_pulsed = 0;
    if (trace)
      $display("trace %0d ref %b fp %h egr %h %b rst %b", pins.cycle, pins.ing_fabric_fp, pins.ing_fp, seen_data, seen_fp,
               seen_rst_n);
    drive_traffic();
    if (model != null) begin
      model.record_read_ports(pins.cycle, tsf_macro_pkg::read_select, tsf_macro_pkg::read_enable, tsf_macro_pkg::bist_enable,
                              pins.test_mode);
      model.record(pins.cycle, pins.ing_data, pins.ing_fp, pins.ing_fabric_fp, seen_rst_n, seen_data, seen_fp);
      model.advance();
      while (model.errors.size() > 0) report::error(model.errors.pop_front());
    end
  end

  // Bus monitor limits
  // Without delays a registered output changes in the time step of its edge. The window stays below the
  // time at which the bench drives its inputs, so an output that follows an input between edges is caught.
  // A timed netlist gets up to that drive time for its clock tree and output paths.
  // A core reset that falls within the setup window of an edge may miss it.
  localparam real EDGE_WINDOW = 0.02;
  localparam real SETUP_WINDOW = 0.3;
  localparam int  RESPONSE_BOUND = 16;

  // Check that the handshake outputs change only at rising aclk edges, or fall with aresetn
  logic [4:0] handshake_seen = 'x;
  string      handshake_names[5] = '{"axi_rvalid", "axi_bvalid", "axi_arready", "axi_wready", "axi_awready"};

  always @(pins.axi_awready, pins.axi_wready, pins.axi_arready, pins.axi_bvalid, pins.axi_rvalid) begin
    logic [4:0] handshake_now;
    handshake_now = {pins.axi_awready, pins.axi_wready, pins.axi_arready, pins.axi_bvalid, pins.axi_rvalid};
    if (pins.monitor_on && $realtime - pins.aclk_rose > (timed ? TIMED_DRIVE_NS : EDGE_WINDOW))
      for (int i = 0; i < 5; i++)
        if (handshake_now[i] !== handshake_seen[i] && !(aresetn_pin === 1'b0 && handshake_now[i] === 1'b0))
          report::error($sformatf("%s changed to %b between aclk edges, %0.3f ns after the last rising edge",
                                  handshake_names[i], handshake_now[i], $realtime - pins.aclk_rose));
    handshake_seen = handshake_now;
  end

  // Transfers the monitor saw taken at the last aclk edge
  bit last_aw_take = 0;
  bit last_w_take = 0;
  bit last_ar_take = 0;
  bit last_write_done = 0;
  bit reset_window = 0;

  // Check the slave's side of the bus before every aclk edge, and settle the edge just past
  always @(negedge pins.clk) begin
    bit aw_take;
    bit w_take;
    bit ar_take;
    longint reset_edge;
    bit in_reset;
    if (pins.aclk === 1'b0 && pins.monitor_on) begin

      // Count the aclk edges since rst_n fell, up to the last one; a pulse between two edges has none
      reset_edge = pins.aclk_edges - pins.edges_before_fall;
      if (pins.rst_n_rose > pins.rst_n_fell && pins.edges_at_rise == pins.edges_before_fall) reset_edge = 0;
      if (reset_edge == 1) reset_window = (pins.aclk_rose - pins.rst_n_fell <= SETUP_WINDOW);
      in_reset = reset_edge > 0 && (pins.rst_n_rose < pins.rst_n_fell || pins.rst_n_rose >= pins.aclk_rose);

      if (pins.aresetn !== 1'b1 || aresetn_pulsed) begin
        aresetn_pulsed = 0;
        if (pins.axi_awready !== 1'b0 || pins.axi_wready !== 1'b0 || pins.axi_arready !== 1'b0 || pins.axi_bvalid !== 1'b0 ||
            pins.axi_rvalid !== 1'b0)
          report::error("AXI ready or valid outputs not low during aresetn");
        pins.seen_aw = 0;
        pins.seen_w = 0;
        pins.owe_b = 0;
        pins.owe_r = 0;
        pins.b_shown = 0;
        pins.r_shown = 0;
        pins.core_hit_write = 0;
        pins.core_hit_read = 0;
        pins.live_cycles = 0;
        last_aw_take = 0;
        last_w_take = 0;
        last_ar_take = 0;
        last_write_done = 0;
      end else begin
        if (pins.rst_n === 1'b1) pins.live_cycles++;
        else pins.live_cycles = 0;

        // Transfers at the last edge: allowed at the first two edges after rst_n falls (three within the
        // setup window). The edge that completes an access decides, so an access completed there ends with
        // SLVERR, while a lone write half waits for the other and takes the outcome of its edge.
        if (reset_edge > 0 && (last_aw_take || last_w_take || last_ar_take)) begin
          if (reset_edge > 2 + reset_window) begin
            if (in_reset)
              report::error($sformatf("AXI transfer accepted at aclk edge %0d after rst_n fell, while the core is in reset",
                                      reset_edge));
          end else begin
            if (last_ar_take) pins.core_hit_read = 1;
            if (last_write_done) pins.core_hit_write = 1;
          end
        end

        // An access not answered at the first edge after rst_n falls (the second within the window) ends with SLVERR
        if (reset_edge == 1 + reset_window) begin
          if (pins.owe_b && pins.axi_bvalid !== 1'b1) pins.core_hit_write = 1;
          if (pins.owe_r && pins.axi_rvalid !== 1'b1) pins.core_hit_read = 1;
        end

        // no unknown outputs
        if ($isunknown({pins.axi_awready, pins.axi_wready, pins.axi_arready, pins.axi_bvalid, pins.axi_rvalid}))
          report::error("AXI handshake output unknown");

        // readys low from the edge after the last one that may take a transfer, while the core is in reset
        if (reset_edge >= 2 + reset_window && (pins.rst_n !== 1'b1 || reset_edge == 2 + reset_window) &&
            (pins.axi_awready === 1'b1 || pins.axi_wready === 1'b1 || pins.axi_arready === 1'b1))
          report::error($sformatf("AXI ready high after aclk edge %0d since rst_n fell", reset_edge));

        // write response
        if (pins.axi_bvalid === 1'b1) begin
          if (!pins.owe_b) report::error("BVALID without an accepted write");
          if ($isunknown(pins.axi_bresp)) report::error("BRESP unknown");
          if (pins.b_shown && pins.axi_bresp !== pins.shown_bresp) report::error("BRESP changed while BVALID waited");
          if (pins.core_hit_write && pins.axi_bresp !== 2'b10) report::error("write met by a core reset did not end with SLVERR");
          pins.b_shown = 1;
          pins.shown_bresp = pins.axi_bresp;
        end else if (pins.b_shown) begin
          report::error("BVALID fell before BREADY");
        end else if (pins.owe_b) begin
          pins.b_waited++;
          if (pins.b_waited == RESPONSE_BOUND)
            report::error($sformatf("no BVALID within %0d aclk cycles of an accepted write", RESPONSE_BOUND));
        end

        // read response
        if (pins.axi_rvalid === 1'b1) begin
          if (!pins.owe_r) report::error("RVALID without an accepted read");
          if ($isunknown(pins.axi_rresp)) report::error("RRESP unknown");
          if (pins.r_shown && (pins.axi_rresp !== pins.shown_rresp || pins.axi_rdata !== pins.shown_rdata))
            report::error("RDATA or RRESP changed while RVALID waited");
          if (pins.core_hit_read && (pins.axi_rresp !== 2'b10 || pins.axi_rdata !== 32'h0))
            report::error("read met by a core reset did not end with SLVERR and data 0");
          pins.r_shown = 1;
          pins.shown_rresp = pins.axi_rresp;
          pins.shown_rdata = pins.axi_rdata;
        end else if (pins.r_shown) begin
          report::error("RVALID fell before RREADY");
        end else if (pins.owe_r) begin
          pins.r_waited++;
          if (pins.r_waited == RESPONSE_BOUND)
            report::error($sformatf("no RVALID within %0d aclk cycles of an accepted read", RESPONSE_BOUND));
        end

        if (pins.axi_bvalid === 1'b1 && pins.axi_bready === 1'b1) begin
          pins.owe_b = 0;
          pins.b_shown = 0;
          pins.core_hit_write = 0;
        end
        if (pins.axi_rvalid === 1'b1 && pins.axi_rready === 1'b1) begin
          pins.owe_r = 0;
          pins.r_shown = 0;
          pins.core_hit_read = 0;
        end

        // requests
        aw_take = pins.axi_awvalid && pins.axi_awready === 1'b1;
        w_take = pins.axi_wvalid && pins.axi_wready === 1'b1;
        ar_take = pins.axi_arvalid && pins.axi_arready === 1'b1;
        if (aw_take && (pins.seen_aw || pins.owe_b || pins.owe_r)) report::error("write address accepted during another access");
        if (w_take && (pins.seen_w || pins.owe_b || pins.owe_r)) report::error("write data accepted during another access");
        if (ar_take && (pins.seen_aw || pins.seen_w || aw_take || w_take || pins.owe_b || pins.owe_r))
          report::error("read address accepted during another access");
        if (ar_take && (pins.axi_awvalid || pins.seen_aw) && (pins.axi_wvalid || pins.seen_w))
          report::error("read accepted ahead of a complete write that was waiting");
        last_aw_take = aw_take;
        last_w_take = w_take;
        last_ar_take = ar_take;
        last_write_done = 0;
        if (aw_take) pins.seen_aw = 1;
        if (w_take) pins.seen_w = 1;
        if (pins.seen_aw && pins.seen_w) begin
          pins.seen_aw = 0;
          pins.seen_w = 0;
          pins.owe_b = 1;
          pins.b_waited = 0;
          pins.core_hit_write = 0;
          last_write_done = 1;
        end
        if (ar_take) begin
          pins.owe_r = 1;
          pins.r_waited = 0;
          pins.core_hit_read = 0;
        end
      end
    end
  end


  // Follow the TAP state machine from the pins
  always @(posedge pins.tck or negedge pins.trst_n) begin
    if (pins.trst_n !== 1'b1) pins.tap_state <= int'(TLR);
    else pins.tap_state <= int'(tap_next(tap_state_t'(pins.tap_state), pins.tms));
  end

  // tdo_en must mark Shift-IR and Shift-DR, changing on the falling edge
  always @(negedge pins.tck or negedge pins.trst_n) begin
    if (pins.trst_n !== 1'b1) pins.shift_expected <= 1'b0;
    else pins.shift_expected <= (pins.tap_state == int'(SHIFT_DR) || pins.tap_state == int'(SHIFT_IR));
  end

  always @(posedge pins.tck) begin
    if (pins.tap_checks && pins.trst_n === 1'b1) begin
      if (pins.tdo_en !== pins.shift_expected)
        report::error($sformatf("tdo_en is %b in TAP state %s, expected %b", pins.tdo_en, state_name(pins.tap_state), pins.shift_expected));
      if (pins.tdo_en !== 1'b1 && pins.tdo !== 1'b0) report::error($sformatf("tdo is %b while tdo_en is low", pins.tdo));
    end
  end


  // Stop a run that hangs
  initial begin
    longint watchdog_ns;
    watchdog_ns = 2_000_000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(real'(watchdog_ns));
    if (!report::finished) begin
      report::finished = 1;
      $display("ERROR at %0t: watchdog, the run did not finish", $realtime);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Run the test named by +test
  initial begin
    string test_name;
    int seed;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    report::test = test_name;
    model = new(48, period_ns);
    bench = new(pins, model);
    report::note($sformatf("seed %0d, clk period %0.3f ns", seed, period_ns));
    bench.run(test_name);
  end

endmodule
