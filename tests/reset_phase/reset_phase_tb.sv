// Reset phase sweeps of the routed netlist

`timescale 1ns / 1ps

module reset_phase_tb;

  // Clocks and drive time
  localparam real HALF_NS = 3.571;
  localparam real CLK_NS = 2.0 * HALF_NS;
  localparam real ACLK_NS = 4.0 * HALF_NS;
  localparam real SETTLE_NS = 50.0;
  localparam real DRIVE_NS = 3.5;

  // Bounds in aclk cycles
  localparam int WAIT_LIMIT = 16;
  localparam int RELEASE_LIMIT = 3;
  localparam int BUS_RESET_CYCLES = 3;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CORE_READY_CYCLES = 12;
  localparam int ERROR_LIMIT = 40;
  localparam int POINT_ERROR_LIMIT = 3;

  // Registers
  localparam logic [11:0] ADDR_DESIGN_ID = 12'h000;
  localparam logic [11:0] ADDR_FRAME_SLOTS = 12'h004;
  localparam logic [11:0] ADDR_CHANGEOVER = 12'h008;
  localparam logic [11:0] ADDR_IDLE_BYTE = 12'h00C;
  localparam logic [11:0] ADDR_FORCE_IDLE = 12'h028;
  localparam logic [31:0] ENTRY_RESET = 32'h0001_0000;
  localparam logic [27:0] DESIGN_ID_HIGH = 28'h5453_460;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // Traffic of the assertion sweep
  localparam logic [7:0] TRAFFIC_BYTE = 8'hA5;
  localparam logic [7:0] IDLE_VALUE = 8'h3C;
  localparam int FIRST_EQUIPPED = 16;
  localparam int EQUIPPED_SLOTS = 4;

  // Write of the assertion sweep, and the entries that its word address (0x101) reaches where its bits mix
  // with those of FORCE_IDLE (0x00A), the access before it
  localparam logic [11:0] ADDR_TARGET = 12'h404;
  localparam logic [31:0] TARGET_VALUE = 32'h0000_0F05;
  localparam int NEIGHBOUR_SLOTS[7] = '{0, 2, 3, 8, 9, 10, 11};

  // Hand-off sweep values
  localparam logic [7:0] HANDOFF_IDLE = 8'h5A;
  localparam logic [31:0] HANDOFF_RO_DATA = 32'h0000_00C3;
  localparam real HANDOFF_PULSE_NS = 1.0;

  // Pins
  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;
  logic [95:0] ing_data = '0;
  logic [11:0] ing_fp = '0;
  logic        ing_fabric_fp = 1'b0;
  wire  [31:0] egr_data;
  wire  [3:0]  egr_fp;
  logic [11:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  wire         axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  wire         axi_wready;
  wire  [1:0]  axi_bresp;
  wire         axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  wire         axi_arready;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  wire         axi_rvalid;
  logic        axi_rready = 1'b0;
  wire         tdo;
  wire         tdo_en;
  wire  [15:0] scan_out;

  tsf_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ing_data     (ing_data),
    .ing_fp       (ing_fp),
    .ing_fabric_fp(ing_fabric_fp),
    .egr_data     (egr_data),
    .egr_fp       (egr_fp),
    .aclk         (aclk),
    .aresetn      (aresetn),
    .axi_awaddr   (axi_awaddr),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_araddr   (axi_araddr),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .tck          (1'b0),
    .tms          (1'b1),
    .tdi          (1'b0),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .trst_n       (1'b0),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  // Start the clocks once the netlist has settled
  realtime aclk_rose = -1.0;

  initial begin
    #(SETTLE_NS + HALF_NS);
    forever begin
      aclk_rose = $realtime;
      clk = 1'b1;
      aclk = 1'b1;
      #(HALF_NS);
      clk = 1'b0;
      #(HALF_NS);
      clk = 1'b1;
      aclk = 1'b0;
      #(HALF_NS);
      clk = 1'b0;
      #(HALF_NS);
    end
  end

  // Find the first rising aclk edge after t
  function automatic realtime aclk_edge_after(realtime t);
    realtime first;
    longint index;
    first = SETTLE_NS + HALF_NS;
    if (t < first) return first;
    index = longint'($floor((t - first) / ACLK_NS + 1e-9));
    return first + (index + 1) * ACLK_NS;
  endfunction

  // Errors and sweep points
  string scenario = "";
  string point = "start-up";
  int    errors = 0;
  int    failed_points = 0;
  int    points = 0;
  bit    point_failed = 0;
  string first_failure = "";

  // Count an error against the running point, printing only the first few
  int    point_errors = 0;
  string point_failure = "";

  function automatic void fail(string message);
    errors++;
    if (!point_failed) begin
      failed_points++;
      point_errors = 0;
      point_failure = message;
      if (first_failure == "") first_failure = $sformatf("%s: %s", point, message);
    end
    point_failed = 1;
    point_errors++;
    if (errors <= ERROR_LIMIT && point_errors <= POINT_ERROR_LIMIT)
      $display("ERROR %s, %s, at %0.3f ns: %s", scenario, point, $realtime, message);
  endfunction

  function automatic void begin_point(string name);
    point = name;
    point_failed = 0;
    points++;
  endfunction

  // Print every reset edge for the verdict
  always @(aresetn) $display("reset_phase: aresetn %s at %0.3f ns", aresetn ? "rose" : "fell", $realtime);
  always @(rst_n) $display("reset_phase: rst_n %s at %0.3f ns", rst_n ? "rose" : "fell", $realtime);

  // Wait until an exact time
  task automatic wait_until(realtime t);
    if (t < $realtime - 1e-6) begin
      fail($sformatf("the bench was to act at %0.3f ns, which has passed", t));
      return;
    end
    #(t - $realtime);
  endtask

  // Egress and ingress state
  int slots = 0;
  bit egress_on = 0;
  int egress_slot[4] = '{default: -1};
  int egress_frames = 0;
  bit traffic_on = 0;
  int traffic_slot = -1;

  // Bus monitor state
  bit monitor_on = 0;
  bit owe_b = 0;
  bit owe_r = 0;
  logic [4:0] handshake_seen = '0;
  string handshake_names[5] = '{"axi_rvalid", "axi_bvalid", "axi_arready", "axi_wready", "axi_awready"};

  // Drive aresetn and abandon the access in flight
  int      aresetn_falls = 0;
  realtime aresetn_fell = -1.0;
  realtime aresetn_rose = -1.0;

  task automatic drive_aresetn(logic value);
    aresetn = value;
    if (value) begin
      aresetn_rose = $realtime;
    end else begin
      aresetn_falls++;
      aresetn_fell = $realtime;
      owe_b = 0;
      owe_r = 0;
    end
  endtask

  // Check output changes between edges
  always @(axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid) begin
    logic [4:0] handshake_now;
    handshake_now = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid};
    if (monitor_on)
      for (int i = 0; i < 5; i++)
        if (handshake_now[i] !== handshake_seen[i]) begin
          if ($isunknown(handshake_now[i]))
            fail($sformatf("%s went to %b", handshake_names[i], handshake_now[i]));
          else if ($realtime - aclk_rose > DRIVE_NS &&
                   !(handshake_now[i] === 1'b0 && (aresetn === 1'b0 || $realtime - aresetn_fell <= DRIVE_NS)))
            fail($sformatf("%s changed to %b between aclk edges, %0.3f ns after the last rising edge",
                           handshake_names[i], handshake_now[i], $realtime - aclk_rose));
        end
    handshake_seen = handshake_now;
  end

  // Check the handshake outputs at each edge
  int core_reset_edges = 0;

  always @(posedge aclk) begin
    if (rst_n === 1'b0) core_reset_edges++;
    else core_reset_edges = 0;
    if (monitor_on) begin
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
        fail("AXI handshake output unknown at an aclk edge");
      if (aresetn === 1'b0 && $realtime - aresetn_fell > DRIVE_NS &&
          {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b00000)
        fail($sformatf("AXI ready or valid output high at an aclk edge %0.3f ns after aresetn fell",
                       $realtime - aresetn_fell));
      if (aresetn === 1'b1 && axi_bvalid === 1'b1 && !owe_b) fail("BVALID without an accepted write");
      if (aresetn === 1'b1 && axi_rvalid === 1'b1 && !owe_r) fail("RVALID without an accepted read");
      if (core_reset_edges > 3 && (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1))
        fail($sformatf("AXI ready high at aclk edge %0d after rst_n fell, while the core is in reset",
                       core_reset_edges));
    end
  end

  // Go to the next drive point
  task automatic next_drive();
    @(posedge aclk);
    #(DRIVE_NS);
  endtask

  task automatic align();
    if (aclk_rose < 0.0 || $abs($realtime - aclk_rose - DRIVE_NS) > 1e-6) next_drive();
  endtask

  // Go to the first drive point at which AXI4 lets the master offer after a release
  task automatic after_release();
    wait_until(aclk_edge_after(aresetn_rose) + DRIVE_NS);
  endtask

  // Access as the master saw it
  event accepted_now;

  typedef enum {DONE, ABANDONED, TIMED_OUT} outcome_t;

  typedef struct {
    outcome_t    outcome;
    logic [1:0]  resp;
    logic [31:0] data;
    realtime     offered;
    realtime     accepted;
    realtime     answered;
  } access_t;

  function automatic access_t new_access();
    access_t access;
    access.outcome = DONE;
    access.resp = 'x;
    access.data = 'x;
    access.offered = $realtime;
    access.accepted = -1.0;
    access.answered = -1.0;
    return access;
  endfunction

  function automatic string access_text(access_t access);
    string resp;
    case (access.outcome)
      ABANDONED: return "abandoned at an aresetn assertion";
      TIMED_OUT: return (access.accepted < 0.0) ? $sformatf("not accepted within %0d aclk cycles", WAIT_LIMIT)
                                                : $sformatf("no response within %0d aclk cycles", WAIT_LIMIT);
      default: begin
        resp = (access.resp === OKAY) ? "OKAY" : (access.resp === SLVERR) ? "SLVERR" : $sformatf("resp %b", access.resp);
        return $sformatf("%s 0x%08h", resp, access.data);
      end
    endcase
  endfunction

  // Offer request channels and wait for their handshakes. After an aresetn assertion the valids stay up to the
  // next drive point, so that only the reset moves near the edge being swept.
  task automatic offer(bit address, bit data, bit read, logic [11:0] addr, logic [31:0] value, inout access_t access);
    int falls;
    int cycles;
    bit aw_wait;
    bit w_wait;
    bit ar_wait;
    bit aw_take;
    bit w_take;
    bit ar_take;
    falls = aresetn_falls;
    aw_wait = address;
    w_wait = data;
    ar_wait = read;
    if (address) begin
      axi_awaddr = addr;
      axi_awvalid = 1'b1;
    end
    if (data) begin
      axi_wdata = value;
      axi_wstrb = 4'hF;
      axi_wvalid = 1'b1;
    end
    if (read) begin
      axi_araddr = addr;
      axi_arvalid = 1'b1;
    end
    for (cycles = 0; aw_wait || w_wait || ar_wait; cycles++) begin
      if (cycles == WAIT_LIMIT) begin
        access.outcome = TIMED_OUT;
        break;
      end
      @(posedge aclk);
      aw_take = aw_wait && axi_awready === 1'b1;
      w_take = w_wait && axi_wready === 1'b1;
      ar_take = ar_wait && axi_arready === 1'b1;
      if (aw_take) aw_wait = 0;
      if (w_take) w_wait = 0;
      if (ar_take) ar_wait = 0;
      if (!(aw_wait || w_wait || ar_wait)) begin
        access.accepted = $realtime;
        -> accepted_now;
      end
      #(DRIVE_NS);
      if (aresetn_falls != falls) begin
        access.outcome = ABANDONED;
        break;
      end
      if (aw_take) axi_awvalid = 1'b0;
      if (w_take) axi_wvalid = 1'b0;
      if (ar_take) axi_arvalid = 1'b0;
    end
    if (access.outcome != DONE) begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
    end
  endtask

  // Take the response
  task automatic respond(bit read, inout access_t access);
    int falls;
    falls = aresetn_falls;
    if (access.outcome != DONE) return;
    if (read) owe_r = 1;
    else owe_b = 1;
    axi_rready = read;
    axi_bready = !read;
    access.outcome = TIMED_OUT;
    for (int cycles = 0; cycles < WAIT_LIMIT; cycles++) begin
      @(posedge aclk);
      if (aresetn_falls != falls) begin
        access.outcome = ABANDONED;
        break;
      end
      if ((read ? axi_rvalid : axi_bvalid) === 1'b1) begin
        access.outcome = DONE;
        access.resp = read ? axi_rresp : axi_bresp;
        access.data = read ? axi_rdata : 32'h0;
        access.answered = $realtime;
        break;
      end
      #(DRIVE_NS);
    end
    if (access.outcome != TIMED_OUT) #(DRIVE_NS);
    owe_b = 0;
    owe_r = 0;
    axi_rready = 1'b0;
    axi_bready = 1'b0;
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, output access_t access);
    access = new_access();
    offer(1, 1, 0, addr, data, access);
    respond(0, access);
  endtask

  task automatic axi_read(logic [11:0] addr, output access_t access);
    access = new_access();
    offer(0, 0, 1, addr, 32'h0, access);
    respond(1, access);
  endtask

  // Plain accesses
  task automatic write_okay(logic [11:0] addr, logic [31:0] data, string what);
    access_t access;
    axi_write(addr, data, access);
    if (access.outcome != DONE || access.resp !== OKAY)
      fail($sformatf("%s, write of 0x%08h to 0x%03h: %s", what, data, addr, access_text(access)));
  endtask

  task automatic read_expect(logic [11:0] addr, logic [31:0] expected, string what);
    access_t access;
    axi_read(addr, access);
    if (access.outcome != DONE || access.resp !== OKAY || access.data !== expected)
      fail($sformatf("%s, read of 0x%03h: %s, expected OKAY 0x%08h", what, addr, access_text(access), expected));
  endtask

  // Check acceptance within three aclk cycles of a release
  function automatic void check_release(access_t access, string what);
    if (access.outcome == DONE && access.accepted - aresetn_rose > RELEASE_LIMIT * ACLK_NS + 1e-6)
      fail($sformatf("%s accepted %0.3f ns after aresetn rose, later than %0d aclk cycles", what,
                     access.accepted - aresetn_rose, RELEASE_LIMIT));
  endfunction

  // Pulse a reset pin, rising at a drive point
  task automatic pulse_reset(bit core, realtime fall_at, realtime low_ns);
    wait_until(fall_at);
    if (core) rst_n = 1'b0;
    else drive_aresetn(1'b0);
    wait_until(aclk_edge_after($realtime + low_ns - DRIVE_NS) + DRIVE_NS);
    if (core) rst_n = 1'b1;
    else drive_aresetn(1'b1);
  endtask

  // Pulse a reset pin at exact times
  task automatic pulse_exact(bit core, realtime fall_at, realtime rise_at);
    wait_until(fall_at);
    if (core) rst_n = 1'b0;
    else drive_aresetn(1'b0);
    wait_until(rise_at);
    if (core) rst_n = 1'b1;
    else drive_aresetn(1'b1);
  endtask

  // Make a value unlike the last, never 0
  int written = 0;

  function automatic logic [7:0] next_value();
    written++;
    return 8'(written % 255 + 1);
  endfunction

  // Release both resets and read the identity
  task automatic start_up();
    access_t access;
    repeat (8) next_drive();
    rst_n = 1'b1;
    next_drive();
    drive_aresetn(1'b1);
    repeat (CORE_READY_CYCLES) next_drive();
    monitor_on = 1;
    axi_read(ADDR_DESIGN_ID, access);
    if (access.outcome != DONE || access.resp !== OKAY || access.data[31:4] !== DESIGN_ID_HIGH)
      fail($sformatf("DESIGN_ID read: %s", access_text(access)));
    axi_read(ADDR_FRAME_SLOTS, access);
    if (access.outcome != DONE || access.resp !== OKAY || $isunknown(access.data) || access.data == 0 ||
        access.data > 64)
      fail($sformatf("FRAME_SLOTS read: %s", access_text(access)));
    else
      slots = int'(access.data);
  endtask

  // Reset both sides after a failed point
  task automatic recover();
    egress_on = 0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    align();
    fork
      pulse_reset(1, $realtime, CORE_RESET_CYCLES * ACLK_NS);
      pulse_reset(0, $realtime, BUS_RESET_CYCLES * ACLK_NS);
    join
    repeat (CORE_READY_CYCLES) next_drive();
    $display("reset_phase: %s: both resets pulsed to start the next point clean", point);
  endtask

  function automatic void end_point(string outcome);
    if (point_failed) $display("reset_phase: %s: %s, FAIL: %s", point, outcome, point_failure);
    else $display("reset_phase: %s: %s", point, outcome);
  endfunction

  // Sweep range in ps
  int from_ps = -1000;
  int to_ps = 500;
  int step_ps = 25;

  // Sweep the release of aresetn, with a write offered at once
  task automatic release_sweep();
    realtime edge_at;
    access_t access;
    logic [7:0] value;
    for (int phase = from_ps; phase <= to_ps; phase += step_ps) begin
      begin_point($sformatf("release %0d ps from the aclk edge", phase));
      value = next_value();
      align();
      edge_at = aclk_edge_after($realtime) + (BUS_RESET_CYCLES - 1) * ACLK_NS;
      pulse_exact(0, $realtime, edge_at + phase / 1000.0);
      after_release();
      axi_write(ADDR_IDLE_BYTE, {24'h0, value}, access);
      if (access.outcome != DONE || access.resp !== OKAY)
        fail($sformatf("write of 0x%02h to IDLE_BYTE offered after the release: %s", value, access_text(access)));
      check_release(access, "write");
      if (!point_failed) read_expect(ADDR_IDLE_BYTE, {24'h0, value}, "write after the release");
      end_point((access.outcome == DONE) ? $sformatf("write accepted %0.3f ns after the release",
                                                     access.accepted - aresetn_rose) : access_text(access));
      if (point_failed) recover();
    end
  endtask

  // Check every egress byte against the traffic setup
  always @(negedge clk) begin
    if (egress_on) begin
      for (int e = 0; e < 4; e++) begin
        logic [7:0] seen;
        logic [7:0] expected;
        seen = egr_data[8 * e +: 8];
        if (egr_fp[e] === 1'b1) begin
          egress_slot[e] = 0;
          if (e == 0) egress_frames++;
        end else if (egress_slot[e] >= 0) begin
          egress_slot[e]++;
        end
        if ($isunknown({egr_fp[e], seen})) begin
          fail($sformatf("egress port %0d unknown: fp %b data %h", e, egr_fp[e], seen));
        end else if (egress_slot[e] >= slots) begin
          fail($sformatf("egress port %0d: no frame pulse %0d cycles after the last", e, slots));
          egress_slot[e] = -1;
        end else if (egress_slot[e] >= 0) begin
          expected = (egress_slot[e] >= FIRST_EQUIPPED && egress_slot[e] < FIRST_EQUIPPED + EQUIPPED_SLOTS) ?
                     TRAFFIC_BYTE : IDLE_VALUE;
          if (seen !== expected)
            fail($sformatf("egress port %0d slot %0d carries 0x%02h, expected 0x%02h", e, egress_slot[e], seen,
                           expected));
        end
      end
    end

    // Drive the reference, the frame pulses and the bytes
    if (traffic_on) begin
      traffic_slot = (traffic_slot + 1 >= slots) ? 0 : traffic_slot + 1;
      ing_fabric_fp = (traffic_slot == 0);
      ing_fp = (traffic_slot == 0) ? '1 : '0;
      ing_data = {12{TRAFFIC_BYTE}};
    end
  end

  // Load the idle byte and the maps, and start the egress check
  task automatic traffic_setup();
    traffic_on = 1;
    write_okay(ADDR_IDLE_BYTE, {24'h0, IDLE_VALUE}, "setup");
    for (int e = 0; e < 4; e++)
      for (int s = FIRST_EQUIPPED; s < FIRST_EQUIPPED + EQUIPPED_SLOTS; s++)
        write_okay(12'h400 + 12'(e * 256) + 12'(s * 4), {20'h0, 4'(e), 2'b00, 6'(s)}, "setup");
    write_okay(ADDR_CHANGEOVER, 32'h1, "setup");
    repeat (3 * slots / 2 + 8) next_drive();
    for (int e = 0; e < 4; e++) egress_slot[e] = -1;
    egress_frames = 0;
    egress_on = 1;
    repeat (slots) next_drive();
    if (egress_frames == 0) fail("no egress frame pulse in two frames");
  endtask

  // Write SHADOW_MAP(0, 1) in two parts
  task automatic split_write(bit address_first, output access_t access);
    access = new_access();
    offer(address_first, !address_first, 0, ADDR_TARGET, TARGET_VALUE, access);
    if (access.outcome == DONE) offer(!address_first, address_first, 0, ADDR_TARGET, TARGET_VALUE, access);
    respond(0, access);
  endtask

  // Sweep the assertion of aresetn against the edge that completes a write
  task automatic assert_sweep(bit address_first);
    access_t access;
    realtime to_edge;
    logic [31:0] changeovers;
    string order;
    order = address_first ? "address first" : "data first";

    // Time the write without a reset
    begin_point($sformatf("assertion, %s, calibration", order));
    axi_read(ADDR_CHANGEOVER, access);
    changeovers = access.data;
    if (access.outcome != DONE || access.resp !== OKAY || $isunknown(access.data))
      fail($sformatf("CHANGEOVER read: %s", access_text(access)));
    write_okay(ADDR_TARGET, ENTRY_RESET, "calibration");
    write_okay(ADDR_FORCE_IDLE, 32'h0, "calibration");
    split_write(address_first, access);
    if (access.outcome != DONE || access.resp !== OKAY) begin
      fail($sformatf("calibration write: %s", access_text(access)));
      return;
    end
    to_edge = access.accepted - access.offered;
    end_point($sformatf("second part accepted %0.3f ns after the first was offered", to_edge));

    for (int phase = from_ps; phase <= to_ps; phase += step_ps) begin
      begin_point($sformatf("assertion, %s, %0d ps from the accepting edge", order, phase));
      write_okay(ADDR_TARGET, ENTRY_RESET, "restore");
      write_okay(ADDR_FORCE_IDLE, 32'h0, "FORCE_IDLE write before");
      fork
        pulse_reset(0, $realtime + to_edge + phase / 1000.0, BUS_RESET_CYCLES * ACLK_NS);
        split_write(address_first, access);
      join
      if (access.outcome != ABANDONED)
        fail($sformatf("write met by the assertion: %s, expected no response", access_text(access)));

      // Read back, the first read offered at once
      after_release();
      axi_read(ADDR_TARGET, access);
      if (access.outcome != DONE || access.resp !== OKAY || (access.data !== ENTRY_RESET && access.data !== TARGET_VALUE))
        fail($sformatf("SHADOW_MAP(0, 1) read after the release: %s, expected OKAY 0x%08h or 0x%08h",
                       access_text(access), ENTRY_RESET, TARGET_VALUE));
      check_release(access, "read");
      read_expect(ADDR_FORCE_IDLE, 32'h0, "FORCE_IDLE");
      read_expect(ADDR_CHANGEOVER, changeovers, "CHANGEOVER");
      read_expect(ADDR_IDLE_BYTE, {24'h0, IDLE_VALUE}, "IDLE_BYTE");
      foreach (NEIGHBOUR_SLOTS[i])
        read_expect(12'h400 + 12'(NEIGHBOUR_SLOTS[i] * 4), ENTRY_RESET,
                    $sformatf("SHADOW_MAP(0, %0d)", NEIGHBOUR_SLOTS[i]));
      end_point($sformatf("SHADOW_MAP(0, 1) 0x%08h", access.data));
      if (point_failed) begin
        recover();
        traffic_setup();
        axi_read(ADDR_CHANGEOVER, access);
        changeovers = access.data;
      end
    end
  endtask

  // Sweep the assertion of rst_n over a whole access to IDLE_BYTE
  task automatic core_sweep(bit write_access);
    access_t access;
    realtime to_accept;
    realtime span;
    realtime fall_at;
    int last_ps;
    int okay_points;
    int error_points;
    logic [7:0] value;
    string kind;
    kind = write_access ? "write" : "read";
    okay_points = 0;
    error_points = 0;

    // Time the access without a reset
    begin_point($sformatf("core reset, %s, calibration", kind));
    value = next_value();
    if (write_access) begin
      read_expect(ADDR_FRAME_SLOTS, 32'(slots), "calibration");
      axi_write(ADDR_IDLE_BYTE, {24'h0, value}, access);
    end else begin
      write_okay(ADDR_IDLE_BYTE, {24'h0, value}, "calibration");
      axi_read(ADDR_IDLE_BYTE, access);
    end
    if (access.outcome != DONE || access.resp !== OKAY) begin
      fail($sformatf("calibration %s: %s", kind, access_text(access)));
      return;
    end
    to_accept = access.accepted - access.offered;
    span = access.answered - access.accepted;
    last_ps = int'(span * 1000.0) + to_ps;
    end_point($sformatf("accepted %0.3f ns after the offer, response taken %0.3f ns (%0d clk cycles) later",
                        to_accept, span, int'(span / CLK_NS + 0.5)));

    for (int phase = from_ps; phase <= last_ps; phase += step_ps) begin
      begin_point($sformatf("core reset, %s, %0d ps from the accepting edge", kind, phase));
      value = next_value();
      if (write_access) read_expect(ADDR_FRAME_SLOTS, 32'(slots), "read before");
      else write_okay(ADDR_IDLE_BYTE, {24'h0, value}, "write before");
      fall_at = $realtime + to_accept + phase / 1000.0;
      fork
        pulse_reset(1, fall_at, CORE_RESET_CYCLES * ACLK_NS);
        if (write_access) axi_write(ADDR_IDLE_BYTE, {24'h0, value}, access);
        else axi_read(ADDR_IDLE_BYTE, access);
      join
      if (access.outcome != DONE)
        fail($sformatf("%s met by rst_n: %s", kind, access_text(access)));
      else if (write_access && access.resp !== OKAY && access.resp !== SLVERR)
        fail($sformatf("write met by rst_n answered %s", access_text(access)));
      else if (!write_access && !((access.resp === OKAY && access.data === {24'h0, value}) ||
                                  (access.resp === SLVERR && access.data === 32'h0)))
        fail($sformatf("read met by rst_n answered %s, expected OKAY 0x%08h or SLVERR 0x00000000",
                       access_text(access), {24'h0, value}));
      if (write_access) read_expect(ADDR_IDLE_BYTE, 32'h0, "IDLE_BYTE after the core reset");
      if (access.outcome == DONE && access.resp === OKAY) okay_points++;
      else if (access.outcome == DONE && access.resp === SLVERR) error_points++;
      end_point(access_text(access));
      if (point_failed) recover();
    end
    $display("reset_phase: core reset, %s: %0d points answered OKAY, %0d SLVERR", kind, okay_points, error_points);
  endtask

  // Pulse aresetn between two edges after a whole or half access
  task automatic pulse_points();
    real fall_ns[3] = '{0.5, 1.5, 3.0};
    real rise_ns[3] = '{3.0, 1.6, 0.5};
    string cases[4] = '{"whole write", "whole read", "write address alone", "write data alone"};
    access_t access;
    logic [7:0] held_value;
    logic [7:0] value;
    logic [31:0] expected;
    held_value = next_value();
    write_okay(ADDR_IDLE_BYTE, {24'h0, held_value}, "setup");
    foreach (cases[c]) begin
      foreach (fall_ns[p]) begin
        begin_point($sformatf("pulse after a %s, %0.1f ns after the edge to %0.1f ns before the next", cases[c],
                              fall_ns[p], rise_ns[p]));
        value = next_value();
        access = new_access();
        fork
          begin
            @(accepted_now);
            pulse_exact(0, $realtime + fall_ns[p], $realtime + ACLK_NS - rise_ns[p]);
          end
          case (c)
            0: offer(1, 1, 0, ADDR_IDLE_BYTE, {24'h0, value}, access);
            1: offer(0, 0, 1, ADDR_IDLE_BYTE, 32'h0, access);
            2: offer(1, 0, 0, ADDR_IDLE_BYTE, 32'h0, access);
            default: offer(0, 1, 0, ADDR_IDLE_BYTE, {24'h0, value}, access);
          endcase
        join_any
        if (access.accepted < 0.0) begin
          disable fork;
          fail($sformatf("%s before the pulse: %s", cases[c], access_text(access)));
        end else begin
          wait fork;
          if (c == 0) held_value = value;
          after_release();
          if (c == 3) begin
            value = next_value();
            axi_write(ADDR_IDLE_BYTE, {24'h0, value}, access);
            if (access.outcome != DONE || access.resp !== OKAY)
              fail($sformatf("whole write after the release: %s", access_text(access)));
            check_release(access, "write");
            held_value = value;
            read_expect(ADDR_IDLE_BYTE, {24'h0, held_value}, "read back");
          end else begin
            // Read another register after a dropped read, so that a late answer to it shows
            expected = (c == 1) ? 32'(slots) : {24'h0, held_value};
            axi_read((c == 1) ? ADDR_FRAME_SLOTS : ADDR_IDLE_BYTE, access);
            if (access.outcome != DONE || access.resp !== OKAY || access.data !== expected)
              fail($sformatf("read after the release: %s, expected OKAY 0x%08h", access_text(access), expected));
            check_release(access, "read");
            if (c == 1) read_expect(ADDR_IDLE_BYTE, {24'h0, held_value}, "read back");
          end
        end
        end_point("done");
        if (point_failed) begin
          recover();
          held_value = next_value();
          write_okay(ADDR_IDLE_BYTE, {24'h0, held_value}, "setup");
        end
      end
    end
  endtask

  // Access before the swept one, whose answer the slave must not give again
  task automatic handoff_before(bit write_access, string what);
    access_t access;
    if (write_access) begin
      axi_write(ADDR_DESIGN_ID, HANDOFF_RO_DATA, access);
      if (access.outcome != DONE || access.resp !== SLVERR)
        fail($sformatf("%s, write to DESIGN_ID: %s, expected SLVERR", what, access_text(access)));
    end else begin
      read_expect(ADDR_IDLE_BYTE, {24'h0, HANDOFF_IDLE}, what);
    end
  endtask

  // Pulse aresetn so that it rises near the edge that would accept a read or write, then offer the next access
  task automatic handoff_sweep(bit write_access);
    access_t access;
    realtime to_accept;
    realtime rise_at;
    realtime earliest;
    realtime latest;
    logic [31:0] design_id;
    logic [31:0] expected;
    logic [7:0] value;
    string kind;
    kind = write_access ? "write" : "read";
    earliest = -1.0;
    latest = -1.0;

    // Time the access without a reset
    begin_point($sformatf("hand-off, %s, calibration", kind));
    write_okay(ADDR_IDLE_BYTE, {24'h0, HANDOFF_IDLE}, "setup");
    handoff_before(write_access, "calibration");
    if (write_access) axi_write(ADDR_IDLE_BYTE, {24'h0, next_value()}, access);
    else axi_read(ADDR_DESIGN_ID, access);
    if (access.outcome != DONE || access.resp !== OKAY || (!write_access && access.data[31:4] !== DESIGN_ID_HIGH)) begin
      fail($sformatf("calibration %s: %s", kind, access_text(access)));
      return;
    end
    if (!write_access) design_id = access.data;
    to_accept = access.accepted - access.offered;
    end_point($sformatf("accepted %0.3f ns after the offer", to_accept));

    for (int phase = from_ps; phase <= to_ps; phase += step_ps) begin
      begin_point($sformatf("hand-off, %s, aresetn rises %0d ps from the accepting edge", kind, phase));
      handoff_before(write_access, "access before");

      // Offer the access across the pulse
      rise_at = $realtime + to_accept + phase / 1000.0;
      fork
        pulse_exact(0, rise_at - HANDOFF_PULSE_NS, rise_at);
        if (write_access) axi_write(ADDR_IDLE_BYTE, {24'h0, next_value()}, access);
        else axi_read(ADDR_DESIGN_ID, access);
      join
      if (access.outcome != ABANDONED)
        fail($sformatf("%s met by the pulse: %s, expected no response", kind, access_text(access)));

      // Offer the next access at once, to another register for a read
      after_release();
      if (write_access) begin
        value = next_value();
        expected = {24'h0, value};
        axi_write(ADDR_IDLE_BYTE, expected, access);
        if (access.outcome != DONE || access.resp !== OKAY)
          fail($sformatf("write of 0x%02h to IDLE_BYTE after the release: %s, expected OKAY", value,
                         access_text(access)));
      end else begin
        expected = 32'(slots);
        axi_read(ADDR_FRAME_SLOTS, access);
        if (access.outcome != DONE || access.resp !== OKAY || access.data !== expected)
          fail($sformatf("FRAME_SLOTS read after the release: %s, expected OKAY 0x%08h", access_text(access),
                         expected));
      end
      check_release(access, kind);
      if (access.outcome == DONE) begin
        if (earliest < 0.0 || access.accepted - aresetn_rose < earliest) earliest = access.accepted - aresetn_rose;
        if (access.accepted - aresetn_rose > latest) latest = access.accepted - aresetn_rose;
      end

      // Read back what the accesses left
      if (write_access) read_expect(ADDR_IDLE_BYTE, expected, "IDLE_BYTE after the write");
      else read_expect(ADDR_DESIGN_ID, design_id, "DESIGN_ID after the release");
      end_point((access.outcome == DONE) ? $sformatf("%s after the release accepted %0.3f ns after it, %s", kind,
                                                     access.accepted - aresetn_rose, access_text(access))
                                         : access_text(access));
      if (point_failed) begin
        recover();
        write_okay(ADDR_IDLE_BYTE, {24'h0, HANDOFF_IDLE}, "setup");
      end
    end
    $display("reset_phase: hand-off, %s: the next %s accepted %0.3f to %0.3f ns after aresetn rose", kind, kind,
             earliest, latest);
  endtask

  // Stop a run that hangs
  initial begin
    longint watchdog_ns;
    watchdog_ns = 5_000_000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(real'(watchdog_ns));
    $display("ERROR %s: watchdog, the run did not finish in %0d ns", scenario, watchdog_ns);
    $display("PHASE FAIL: %s, watchdog at point %s", scenario, point);
    $finish;
  end

  // Run the scenario
  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("from_ps=%d", from_ps));
    void'($value$plusargs("to_ps=%d", to_ps));
    void'($value$plusargs("step_ps=%d", step_ps));
    $display("reset_phase: %s, phases %0d to %0d ps in steps of %0d ps", scenario, from_ps, to_ps, step_ps);
    if (step_ps <= 0) fail("the step must be positive");
    else begin
      start_up();
      case (scenario)
        "release": release_sweep();
        "assert": begin
          traffic_setup();
          assert_sweep(0);
          assert_sweep(1);
          $display("reset_phase: egress checked in %0d frames since the last setup", egress_frames);
        end
        "core_read": core_sweep(0);
        "core_write": core_sweep(1);
        "pulse": pulse_points();
        "handoff": begin
          handoff_sweep(0);
          handoff_sweep(1);
        end
        default: fail($sformatf("no scenario %s", scenario));
      endcase
    end
    if (errors == 0 && points > 0)
      $display("PHASE PASS: %s, %0d points", scenario, points);
    else
      $display("PHASE FAIL: %s, %0d errors at %0d of %0d points, first at %s", scenario, errors, failed_points,
               points, first_failure);
    $finish;
  end

endmodule
