// Tests of the testbench, selected by +test

  logic [31:0] plan[4][64];

  function logic [31:0] make_entry(bit unequipped, int port, int slot);
    logic [31:0] value;
    value = '0;
    value[16] = unequipped;
    value[11:8] = port[3:0];
    value[5:0] = slot[5:0];
    return value;
  endfunction

  // Fill the plan with equipped entries whose every field differs from its reset value
  function void plan_away_from_reset();
    for (int e = 0; e < 4; e++)
      for (int s = 0; s < 64; s++)
        plan[e][s] = (s < vif.slots) ? make_entry(0, 1 + $urandom_range(10), 1 + $urandom_range(vif.slots - 2)) : ENTRY_RESET;
  endfunction

  // Fill the plan with random sources, a quarter of them from three popular ones
  function void plan_random(int idle_percent);
    int hot_port[3];
    int hot_slot[3];
    int pick;
    for (int i = 0; i < 3; i++) begin
      hot_port[i] = $urandom_range(11);
      hot_slot[i] = $urandom_range(vif.slots - 1);
    end
    for (int e = 0; e < 4; e++)
      for (int s = 0; s < 64; s++) begin
        pick = $urandom_range(3);
        if (s >= vif.slots) plan[e][s] = ENTRY_RESET;
        else if ($urandom_range(99) < idle_percent) plan[e][s] = make_entry(1, $urandom_range(15), $urandom_range(63));
        else if (pick == 0) plan[e][s] = make_entry(0, hot_port[s % 3], hot_slot[s % 3]);
        else plan[e][s] = make_entry(0, $urandom_range(11), $urandom_range(vif.slots - 1));
      end
  endfunction

  // Write the entries of the plan that differ from the shadow maps
  task load_plan();
    int writes;
    writes = 0;
    for (int e = 0; e < 4; e++)
      for (int s = 0; s < vif.slots; s++)
        if (plan[e][s] !== reg_shadow[e][s]) begin
          map_write(e, s, plan[e][s]);
          writes++;
        end
    settle();
    note($sformatf("wrote %0d map entries", writes));
  endtask

  task load_and_switch();
    load_plan();
    changeover();
    note("changeover done");
  endtask

  // Wait until the generator shows slot position, counted on from the start of this frame
  task wait_position(int position);
    if (position >= vif.slots) begin
      wait_slot(0);
      if (position > vif.slots) wait_slot(position - vif.slots);
    end else if (vif.gen_slot < position) begin
      wait_slot(position);
    end else begin
      wait_slot(0);
      if (position > 0) wait_slot(position);
    end
  endtask

  bit started = 0;

  // Bring the slice out of reset, read its frame size and start the traffic; a later test of the run goes on from there
  task startup();
    logic [31:0] data;
    logic [1:0] resp;
    longint accepted;
    longint answered;
    if (started) begin
      note("running on from the test before");
      return;
    end
    started = 1;
    wait_cycles(6);
    vif.monitor_on = 1;
    @(posedge vif.aclk);
    #(vif.drive_ns);
    vif.aresetn = 1'b1;
    tap_release();
    vif.tap_checks = 1;
    @(posedge vif.clk);
    #(vif.drive_ns);
    vif.rst_n = 1'b1;
    note("resets released");
    repeat (RESET_READY_LIMIT + 4) post_edge();
    axi_read_timed(ADDR_FRAME_SLOTS, 0, data, resp, accepted, answered);
    if (resp !== 2'b00 || $isunknown(data) || data < 32 || data > 64) begin
      error($sformatf("FRAME_SLOTS read %b 0x%08h, not a frame size from 32 to 64", resp, data));
      data = 48;
    end
    vif.slots = int'(data);
    model.set_slots(vif.slots);
    read_done(ADDR_FRAME_SLOTS, data, resp, accepted, answered);
    note($sformatf("frame of %0d slots", vif.slots));
    axi_check(ADDR_DESIGN_ID);
    start_traffic();
    wait_frames(2);
  endtask

  // Assert rst_n, and clear what it clears in the bench's register copies
  task core_reset_assert();
    @(posedge vif.clk);
    #(1.0);
    vif.rst_n = 1'b0;
    note("rst_n asserted");
    clear_bus_registers();
    model.idle_change(vif.cycle, vif.cycle, 8'h00);
  endtask

  longint release_cycle = 0;

  // Release rst_n ten cycles before a reference, or at a given slot
  task core_reset_release(int slot = -1);
    if (vif.traffic_on) wait_slot(slot < 0 ? vif.slots - 10 : slot);
    @(posedge vif.clk);
    #(vif.drive_ns);
    vif.rst_n = 1'b1;
    release_cycle = vif.cycle;
    note("rst_n released");
  endtask

  // Finish: let the model catch up, then print figures and the verdict
  task finish_test();
    note("draining the model");
    wait_cycles(LAG + 2 * SETTLE + 24);
    model.drain();
    while (model.errors.size() > 0) error(model.errors.pop_front());
    if (model.reads.size() > 0) error($sformatf("bench: %0d register reads left unchecked", model.reads.size()));
    if (model.events.size() > 0) error($sformatf("bench: %0d model events never reached", model.events.size()));
    if (model.force_changes.size() > 0)
      error($sformatf("bench: %0d FORCE_IDLE changes never reached the model", model.force_changes.size()));
    note($sformatf("%0d data bytes and %0d idle bytes checked, %0d frame pulses", model.checked_bytes,
                   model.idle_bytes, model.fp_seen));
    read_port_summary();
    if (model.latency_samples > 0) $display("FIGURE latency_cycles %0d", model.max_latency);
    report::finished = 1;
    if (report::errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Report the read-port check; it must have run through the traffic tests, on all 12 macro models
  task read_port_summary();
    bit traffic;
    traffic = report::test == "workload" || report::test == "changeover" || report::test == "boundary" || report::test == "skew";
    note($sformatf("read ports checked on %0d cycles, with %0d macro reads expected", model.read_cycles,
                   model.read_enables));
    for (int m = 0; m < tsf_macro_pkg::MACROS; m++)
      if (tsf_macro_pkg::models[m] != 1)
        error($sformatf("bench: %0d macro models take the index of macro %0d from their path", tsf_macro_pkg::models[m], m));
    if (tsf_macro_pkg::unplaced > 0)
      error($sformatf("bench: %0d macro models have no macro index in their path", tsf_macro_pkg::unplaced));
    if (traffic && (model.read_cycles < 10 * vif.slots || model.read_enables == 0))
      error("the read-port check ran on too few cycles of traffic");
  endtask

  //--------------------------------------------------------------------------------------------
  // Sustained traffic: random payload, every slot equipped, a random map with fanout
  task test_workload();
    longint from_cycle;
    longint to_cycle;
    startup();
    plan_random(0);
    load_and_switch();
    wait_frames(1);
    wait_slot(0);
    from_cycle = vif.cycle + EGRESS_DELAY;
    model.measure(from_cycle, from_cycle + 1_000_000);
    note("measuring 40 frames");
    for (int frame = 0; frame < 40; frame++) begin
      wait_slot(ZONE_AFTER + 2);
      if (frame % 8 == 0) axi_check(active_addr(frame % 4, $urandom_range(vif.slots - 1)));
      wait_slot(0);
    end
    settle();
    to_cycle = vif.cycle + EGRESS_DELAY - 1;
    model.measure(from_cycle, to_cycle);
    $display("FIGURE frame_slots %0d", vif.slots);
    $display("FIGURE traffic_from_ns %0.1f", (real'(from_cycle) + 0.5) * model.period_ns);
    $display("FIGURE traffic_to_ns %0.1f", (real'(to_cycle) + 0.5) * model.period_ns);
    wait_cycles(LAG + 2 * SETTLE + 24);
    model.drain();
    if (model.measured_bytes != 4 * model.measured_cycles)
      error($sformatf("only %0d of %0d egress bytes were data checked against the model", model.measured_bytes,
                      4 * model.measured_cycles));
    $display("FIGURE egress_gbps %0.4f", model.egress_gbps());
    note($sformatf("%0d bytes in %0d cycles", model.measured_bytes, model.measured_cycles));
  endtask

  //--------------------------------------------------------------------------------------------
  // Changeover: slots 0 and SLOTS-1 on all four ports, merged requests, writes at the copy edge
  task test_changeover();
    startup();
    plan_random(0);
    load_and_switch();
    wait_frames(2);

    note("new map for egress slots 0 and SLOTS-1 of every port");
    for (int e = 0; e < 4; e++) begin
      plan[e][0] = make_entry(0, (int'(plan[e][0][11:8]) + 1 + e) % 12, (int'(plan[e][0][5:0]) + 7) % vif.slots);
      plan[e][vif.slots - 1] = make_entry(0, (int'(plan[e][vif.slots - 1][11:8]) + 5) % 12,
                                      (int'(plan[e][vif.slots - 1][5:0]) + 11) % vif.slots);
    end
    load_plan();
    for (int e = 0; e < 4; e++) begin
      axi_check(shadow_addr(e, 0));
      axi_check(active_addr(e, 0));
      axi_check(active_addr(e, vif.slots - 1));
    end

    note("two requests in one frame");
    wait_quiet();
    axi_write(ADDR_CHANGEOVER, 32'h1);
    second_request();
    wait_slot(ZONE_AFTER + 4);
    axi_check(ADDR_CHANGEOVER);
    for (int e = 0; e < 4; e++) begin
      axi_check(active_addr(e, 0));
      axi_check(active_addr(e, vif.slots - 1));
    end
    wait_frames(2);

    sweep_shadow_write();
    sweep_request();
    wait_frames(2);
  endtask

  // A request while one is pending; it may end close to the boundary, so its outcome is read back
  task second_request();
    logic [31:0] data;
    logic [1:0] resp;
    longint accepted;
    longint answered;
    longint boundary;
    boundary = vif.gen_frame_cycle + vif.slots;
    axi_write_timed(ADDR_CHANGEOVER, 32'h1, 4'hF, 0, 0, 0, resp, accepted, answered);
    write_done(ADDR_CHANGEOVER, 32'h1, 4'hF, resp, accepted, answered, 0);
    while (vif.cycle < boundary + ZONE_AFTER + 6) @(posedge vif.clk);
    axi_read_timed(ADDR_CHANGEOVER, 0, data, resp, accepted, answered);
    if (data[0] === 1'b0) begin
      note("the second request merged with the first: one copy");
      model.request(boundary - 1, boundary - 1, boundary - 1, 1);
    end else begin
      note("the second request came after the copy, so it was not merged");
      model.request(boundary + 1, boundary + 1, boundary + 1, 1);
      wait_slot(ZONE_AFTER + 4);
    end
    read_done(ADDR_CHANGEOVER, data, resp, accepted, answered);
  endtask

  // A shadow write that lands around the copy edge goes in before or after the copy, never both
  task sweep_shadow_write();
    int trials;
    bit seen_after;
    int before_count;
    int after_count;
    trials = 16;
    seen_after = 0;
    before_count = 0;
    after_count = 0;
    note("shadow writes around the copy edge");
    for (int k = 0; k < trials; k++) begin
      int egress;
      int slot;
      logic [31:0] old_entry;
      logic [31:0] new_entry;
      logic [31:0] data;
      logic [1:0] resp;
      longint accepted;
      longint answered;
      longint boundary;
      egress = k % 4;
      slot = 1 + (3 * k) % (vif.slots - 2);
      old_entry = reg_shadow[egress][slot];
      new_entry = make_entry(0, (int'(old_entry[11:8]) + 1 + k % 5) % 12, (int'(old_entry[5:0]) + 3) % vif.slots);
      wait_quiet();
      axi_write(ADDR_CHANGEOVER, 32'h1);
      boundary = vif.gen_frame_cycle + vif.slots;
      wait_position(vif.slots - 12 + 2 * k);
      axi_write_timed(shadow_addr(egress, slot), new_entry, 4'hF, 0, 0, 0, resp, accepted, answered);
      write_done(shadow_addr(egress, slot), new_entry, 4'hF, resp, accepted, answered, 0);
      while (vif.cycle < boundary + ZONE_AFTER + 6) @(posedge vif.clk);
      axi_read_timed(active_addr(egress, slot), 0, data, resp, accepted, answered);
      if (data === new_entry) begin
        model.shadow_write(boundary - 1, boundary - 1, boundary - 1, egress, slot, new_entry, 4'hF, 1);
        before_count++;
        if (seen_after) error($sformatf("shadow write %0d cycles from the boundary went in before the copy, an earlier one after",
                                        int'(accepted - boundary)));
      end else if (data === old_entry) begin
        model.shadow_write(boundary + 1, boundary + 1, boundary + 1, egress, slot, new_entry, 4'hF, 1);
        after_count++;
        seen_after = 1;
      end else begin
        error($sformatf("ACTIVE_MAP(%0d, %0d) read 0x%08h after a copy, neither 0x%08h nor 0x%08h", egress, slot, data,
                        old_entry, new_entry));
      end
      read_done(active_addr(egress, slot), data, resp, accepted, answered);
      axi_check(shadow_addr(egress, slot));
    end
    settle();
    note($sformatf("%0d writes went into the copy, %0d stayed for the next", before_count, after_count));
    if (before_count == 0 || after_count == 0) error("bench: the shadow write sweep did not cross the copy edge");
  endtask

  // A request that lands around the copy edge is taken at this boundary or at the next one
  task sweep_request();
    int trials;
    bit seen_after;
    int before_count;
    int after_count;
    trials = 16;
    seen_after = 0;
    before_count = 0;
    after_count = 0;
    note("changeover requests around the copy edge");
    for (int k = 0; k < trials; k++) begin
      int egress;
      int slot;
      logic [31:0] data;
      logic [1:0] resp;
      longint accepted;
      longint answered;
      longint boundary;
      egress = (k + 1) % 4;
      slot = (5 * k + 2) % vif.slots;
      wait_quiet();
      map_write(egress, slot, make_entry(0, (int'(reg_shadow[egress][slot][11:8]) + 3) % 12,
                                         (int'(reg_shadow[egress][slot][5:0]) + 1) % vif.slots));
      boundary = vif.gen_frame_cycle + vif.slots;
      wait_position(vif.slots - 12 + 2 * k);
      axi_write_timed(ADDR_CHANGEOVER, 32'h1, 4'hF, 0, 0, 0, resp, accepted, answered);
      write_done(ADDR_CHANGEOVER, 32'h1, 4'hF, resp, accepted, answered, 0);
      while (vif.cycle < boundary + ZONE_AFTER + 6) @(posedge vif.clk);
      axi_read_timed(ADDR_CHANGEOVER, 0, data, resp, accepted, answered);
      if (data[0] === 1'b0) begin
        model.request(boundary - 1, boundary - 1, boundary - 1, 1);
        before_count++;
        if (seen_after) error("a later changeover request was taken at the boundary, an earlier one was not");
      end else begin
        model.request(boundary + 1, boundary + 1, boundary + 1, 1);
        after_count++;
        seen_after = 1;
      end
      read_done(ADDR_CHANGEOVER, data, resp, accepted, answered);
      wait_slot(ZONE_AFTER + 4);
      if (data[0] === 1'b1) axi_check(ADDR_CHANGEOVER);
    end
    settle();
    note($sformatf("%0d requests taken at their boundary, %0d at the next", before_count, after_count));
    if (before_count == 0 || after_count == 0) error("bench: the request sweep did not cross the copy edge");
  endtask

  //--------------------------------------------------------------------------------------------
  // Boundary cases of the maps and the idle byte
  task test_boundary();
    startup();
    axi_write(ADDR_IDLE_BYTE, 32'hA5);
    axi_check(ADDR_IDLE_BYTE);

    note("first and last slots, unequipped and out-of-range entries");
    plan_random(0);
    for (int e = 0; e < 4; e++) begin
      plan[e][0] = make_entry(0, 3 * e, vif.slots - 1);
      plan[e][vif.slots - 1] = make_entry(0, 11 - e, 0);
      plan[e][1] = make_entry(1, 5, 7);
      plan[e][2] = make_entry(0, 12 + e, 3);
      plan[e][3] = make_entry(0, 2 + e, (vif.slots + e < (vif.slots > 32 ? 64 : 32)) ? vif.slots + e : 63);
      plan[e][4] = make_entry(0, 15, 63);
      plan[e][5] = make_entry(1, 15, 63);
      plan[e][6] = make_entry(1, 0, 0);
      plan[e][vif.slots - 2] = make_entry(0, 0, 0);
      plan[e][vif.slots / 2] = make_entry(0, 11, vif.slots - 1);
    end
    load_and_switch();
    wait_frames(2);
    for (int e = 0; e < 4; e++)
      for (int s = 0; s < 7; s++) begin
        axi_check(shadow_addr(e, s));
        axi_check(active_addr(e, s));
      end
    axi_check(active_addr(3, vif.slots - 1));

    note("idle byte changes under traffic");
    wait_slot(20);
    axi_write(ADDR_IDLE_BYTE, 32'h00);
    wait_frames(2);
    wait_slot(7);
    axi_write(ADDR_IDLE_BYTE, 32'hFF);
    wait_frames(2);
    axi_write(ADDR_IDLE_BYTE, 32'h5A);
    axi_check(ADDR_IDLE_BYTE);
    wait_frames(1);

    note("one source to every slot of every port");
    for (int e = 0; e < 4; e++)
      for (int s = 0; s < vif.slots; s++) plan[e][s] = make_entry(0, 7, vif.slots - 1);
    load_and_switch();
    wait_frames(3);

    note("every slot unequipped");
    for (int e = 0; e < 4; e++)
      for (int s = 0; s < vif.slots; s++) plan[e][s] = make_entry(1, 7, vif.slots - 1);
    load_and_switch();
    wait_frames(2);
  endtask

  //--------------------------------------------------------------------------------------------
  // Port skew, pulse alarms, a moving reference, OFFSETS and ALARMS
  task test_skew();
    int offsets[12] = '{0, 4, 1, 2, 3, 4, 0, 0, 4, 2, 1, 3};
    for (int p = 0; p < 12; p++) vif.port_offset[p] = offsets[p];
    startup();
    plan_random(0);
    load_and_switch();
    wait_frames(1);
    axi_write(ADDR_ALARMS, 32'h1FFF);
    wait_frames(1);
    wait_slot(ZONE_AFTER + 2);
    axi_check(ADDR_OFFSETS_LOW);
    axi_check(ADDR_OFFSETS_HIGH);
    axi_check(ADDR_ALARMS);

    note("every port pulses once at 5, in mid-frame, or not at all");
    for (int p = 0; p < 12; p++) begin
      vif.skip_next[p] = 1;
      if (p % 3 == 0) vif.extra_next[p] = 5;
      if (p % 3 == 1) vif.extra_next[p] = vif.slots / 2 + p;
    end
    wait_frames(2);
    wait_slot(ZONE_AFTER + 2);
    axi_check(ADDR_ALARMS);
    axi_check(ADDR_OFFSETS_LOW);
    axi_check(ADDR_OFFSETS_HIGH);
    note("writing 0 clears nothing, writing 1 clears that bit alone");
    axi_write(ADDR_ALARMS, 32'h0);
    axi_check(ADDR_ALARMS);
    axi_write(ADDR_ALARMS, 32'h1 << 3);
    axi_check(ADDR_ALARMS);
    axi_write(ADDR_ALARMS, 32'hF0F, 4'b0001);
    axi_check(ADDR_ALARMS);
    axi_write(ADDR_ALARMS, 32'h0F0, 4'b0010);
    axi_check(ADDR_ALARMS);
    axi_write(ADDR_ALARMS, 32'h0F0);
    axi_check(ADDR_ALARMS);

    note("port 7 misses a pulse");
    vif.skip_next[7] = 1;
    wait_frames(2);
    wait_slot(ZONE_AFTER + 2);
    axi_check(ADDR_ALARMS);
    axi_check(ADDR_OFFSETS_LOW);
    axi_write(ADDR_ALARMS, 32'h1 << 7, 4'b0001);
    axi_check(ADDR_ALARMS);

    note("every port takes a new offset");
    for (int p = 0; p < 12; p++) vif.port_offset[p] = (offsets[p] + 2 + p) % 5;
    wait_frames(3);
    wait_slot(ZONE_AFTER + 2);
    axi_check(ADDR_OFFSETS_LOW);
    axi_check(ADDR_OFFSETS_HIGH);
    axi_check(ADDR_ALARMS);

    note("reference early in the frame: restart keeps the page");
    vif.gen_next_period = vif.slots / 2 - 8;
    wait_frames(3);
    wait_slot(ZONE_AFTER + 2);
    axi_check(ADDR_ALARMS);
    axi_write(ADDR_ALARMS, 32'h1000, 4'b0010);
    axi_check(ADDR_ALARMS);

    note("reference late in the frame: restart changes the page");
    vif.gen_next_period = vif.slots / 2 + 8;
    wait_frames(3);
    wait_slot(ZONE_AFTER + 2);
    axi_check(ADDR_ALARMS);
    axi_write(ADDR_ALARMS, 32'h1FFF);

    note("reference five cycles after the wrap");
    vif.gen_next_period = vif.slots + 5;
    wait_frames(3);
    wait_slot(ZONE_AFTER + 2);
    axi_check(ADDR_ALARMS);
    axi_write(ADDR_ALARMS, 32'h1FFF);
    wait_frames(2);
    wait_slot(ZONE_AFTER + 2);
    axi_check(ADDR_ALARMS);
    axi_check(ADDR_OFFSETS_LOW);
    axi_check(ADDR_OFFSETS_HIGH);
  endtask

  //--------------------------------------------------------------------------------------------
  // rst_n alone: egress 0, maps cleared, interrupted accesses end with SLVERR
  task test_reset_core();
    logic [31:0] data;
    logic [1:0] resp;
    longint accepted;
    longint answered;
    logic [15:0] status;
    for (int p = 0; p < 12; p++) vif.port_offset[p] = (3 * p) % 5;
    startup();
    plan_random(10);
    load_and_switch();
    axi_write(ADDR_IDLE_BYTE, 32'h3C);
    wait_frames(2);

    note("rst_n right after a read address is accepted");
    post_edge();
    vif.axi_araddr = ADDR_CHANGEOVER;
    vif.axi_arvalid = 1'b1;
    wait_ready(2, accepted);
    vif.rst_n = 1'b0;
    note("rst_n asserted");
    clear_bus_registers();
    model.idle_change(vif.cycle, vif.cycle, 8'h00);
    wait_response(1, 0, resp, data, answered);
    if (resp !== 2'b10 || data !== 32'h0) error($sformatf("interrupted read answered %b 0x%08h, expected SLVERR and 0", resp, data));

    note("a read offered during reset waits");
    fork
      begin
        axi_read_timed(active_addr(1, 3), 0, data, resp, accepted, answered);
        read_done(active_addr(1, 3), data, resp, accepted, answered);
      end
      begin
        tap_bist_status(status);
        if (status !== 16'h0008) error($sformatf("BIST_STATUS through the TAP during rst_n is 0x%04h, expected 0x0008", status));
        wait_cycles(20);
        core_reset_release();
        stray_pulses();
      end
    join
    wait_frames(1);
    tap_bist_status(status);
    if (status !== 16'h0000) error($sformatf("BIST_STATUS through the TAP after rst_n is 0x%04h, expected 0", status));

    note("maps, changeover count, idle byte cleared");
    check_maps();
    axi_check(ADDR_CHANGEOVER);
    axi_check(ADDR_IDLE_BYTE);
    axi_check(ADDR_OFFSETS_LOW);
    axi_check(ADDR_OFFSETS_HIGH);
    axi_check(ADDR_ALARMS);

    note("traffic again");
    plan_random(10);
    load_and_switch();
    axi_write(ADDR_IDLE_BYTE, 32'hC3);
    wait_frames(2);

    note("rst_n right after a write is accepted");
    post_edge();
    vif.axi_awaddr = shadow_addr(2, 9);
    vif.axi_awvalid = 1'b1;
    vif.axi_wdata = make_entry(0, 4, 4);
    vif.axi_wstrb = 4'hF;
    vif.axi_wvalid = 1'b1;
    fork
      wait_ready(0, accepted);
      wait_ready(1, accepted);
    join
    vif.rst_n = 1'b0;
    note("rst_n asserted");
    clear_bus_registers();
    shadow_open[2][9] = 1;
    model.idle_change(vif.cycle, vif.cycle, 8'h00);
    wait_response(0, 0, resp, data, answered);
    if (resp !== 2'b10) error($sformatf("interrupted write answered %b, expected SLVERR", resp));
    wait_cycles(40);
    note("release right after a reference; the pulses that follow it wait for the next");
    core_reset_release(1);

    note("write offered in the first aclk cycle after rst_n rises");
    axi_write_timed(ADDR_IDLE_BYTE, 32'h66, 4'hF, 0, 0, 0, resp, accepted, answered);
    write_done(ADDR_IDLE_BYTE, 32'h66, 4'hF, resp, accepted, answered, 1);
    note($sformatf("taken %0d cycles after rst_n rose", accepted - release_cycle));
    if (accepted - release_cycle > 18) error("AXI ready low for more than eight aclk cycles after rst_n rose");
    axi_check(ADDR_IDLE_BYTE);
    axi_read_timed(shadow_addr(2, 9), 0, data, resp, accepted, answered);
    shadow_open[2][9] = 0;
    if (data === make_entry(0, 4, 4)) begin
      note("the interrupted write was applied");
      reg_shadow[2][9] = data;
      model.shadow_write(accepted, accepted, accepted, 2, 9, data, 4'hF, 1);
    end else if (data !== ENTRY_RESET) begin
      error($sformatf("SHADOW_MAP(2, 9) read 0x%08h after an interrupted write", data));
    end
    read_done(shadow_addr(2, 9), data, resp, accepted, answered);
    wait_frames(1);

    note("traffic after the second reset");
    axi_check(ADDR_ALARMS);
    axi_check(ADDR_OFFSETS_LOW);
    axi_check(ADDR_OFFSETS_HIGH);
    plan_random(10);
    load_and_switch();
    wait_frames(3);
    axi_check(ADDR_ALARMS);

    note("rst_n just after the slave raises ready to a read, then to a write");
    access_at_reset(0);
    access_at_reset(1);

    note("rst_n at offsets around the aclk edges that raise ready and take an access");
    foreach (edge_names[index])
      for (int offset = 0; offset < 6; offset++) begin
        reset_near_edge(1, index, offset);
        reset_near_edge(0, index, offset);
      end
    wait_frames(1);

    note("write address and data accepted on different sides of rst_n");
    split_write("address at edge 1, data after the release", 0, 1, 0, 0, 21);
    split_write("address at edge 2, data after the release", 0, 2, 0, 0, 22);
    split_write("address before the fall, data after the release", 0, 0, 0, 0, 23);
    split_write("address at edge 1, data in the window", 0, 1, 1, 1, 24);
    split_write("data at edge 1, address in the window", 1, 1, 1, 1, 25);
    wait_frames(1);

    note("the first egress frame pulse after rst_n, in service and in test mode");
    begin
      int service_delay;
      int test_delay;
      first_frame_after_reset(0, service_delay);
      first_frame_after_reset(1, test_delay);
      note($sformatf("first egress frame pulse %0d cycles after rst_n rose in service, %0d in test mode", service_delay,
                     test_delay));
      if (service_delay < 0 || service_delay > EGRESS_DELAY + 4)
        error($sformatf("the slot counter did not start within three cycles of rst_n rising (%0d)", service_delay));
      if (test_delay >= service_delay) error("in test mode rst_n does not bypass the reset synchronizer");
    end

    note("rst_n pulsed in test mode while clk stands, after a map was loaded");
    plan_away_from_reset();
    load_and_switch();
    wait_frames(2);
    pulse_reset_while_stopped();
    wait_frames(1);
    check_maps();

    note("rst_n pulsed in test mode across the aclk edge that raises ready, to a write and to a read");
    pulse_reset_at_ready(1);
    pulse_reset_at_ready(0);
    plan_random(10);
    load_and_switch();
    wait_frames(2);
  endtask

  // Give every port a frame pulse between the reset release and the first reference.
  // The offsets are measured from that reference on, so these pulses set no alarm.
  task stray_pulses();
    int slot;
    slot = vif.gen_slot + 6;
    if (slot >= vif.slots - 1) error("bench: no room for frame pulses before the reference");
    for (int p = 0; p < 12; p++) vif.extra_at[p] = slot;
    note($sformatf("frame pulses at slot %0d, before the first reference", slot));
  endtask

  // Read every entry of both maps of all four egress ports
  task check_maps();
    for (int e = 0; e < 4; e++)
      for (int s = 0; s < vif.slots; s++) begin
        axi_check(shadow_addr(e, s));
        axi_check(active_addr(e, s));
      end
  endtask

  // Pulse rst_n in test mode with clk and aclk stopped, as a scan test clears the registers from the pin.
  // No clk edge falls inside the pulse, so only the asynchronous clear can empty the maps.
  task pulse_reset_while_stopped();
    wait_slot(12);
    @(posedge vif.clk);
    #(1.0);
    vif.test_mode = 1'b1;
    stop_clock();
    vif.rst_n = 1'b0;
    clear_bus_registers();
    model.idle_change(vif.cycle, vif.cycle + 2, 8'h00);
    #(20.0);
    vif.rst_n = 1'b1;
    note("rst_n pulsed");
    #(20.0);
    start_clock();
    wait_cycles(6);
    @(posedge vif.clk);
    #(1.0);
    vif.test_mode = 1'b0;
  endtask

  // Pulse rst_n in test mode across the aclk edge at which the slave raises ready to a waiting access.
  // An access taken at the next edge, the second after rst_n fell, ends with SLVERR. One taken later
  // completes normally, and either response must come on the channel of its own kind.
  task pulse_reset_at_ready(bit write);
    logic [31:0] data;
    logic [1:0] resp;
    longint accepted;
    longint answered;
    bit ready;
    logic [11:0] addr;
    string kind;
    addr = write ? shadow_addr(3, 7) : ADDR_IDLE_BYTE;
    kind = write ? "write" : "read";
    wait_slot(12);
    @(posedge vif.clk);
    #(1.0);
    vif.test_mode = 1'b1;
    post_edge();
    if (write) begin
      vif.axi_awaddr = addr;
      vif.axi_wdata = make_entry(0, 9, 9);
      vif.axi_wstrb = 4'hF;
      vif.axi_awvalid = 1'b1;
      vif.axi_wvalid = 1'b1;
    end else begin
      vif.axi_araddr = addr;
      vif.axi_arvalid = 1'b1;
    end
    pre_edge();
    #(0.3 * model.period_ns);
    vif.rst_n = 1'b0;
    clear_bus_registers();
    model.idle_change(vif.cycle, vif.cycle + 2, 8'h00);
    @(posedge vif.aclk);
    #(1.0);
    vif.rst_n = 1'b1;
    note($sformatf("rst_n pulsed across the edge that offers ready to a %s", kind));
    pre_edge();
    ready = write ? (vif.axi_awready === 1'b1 && vif.axi_wready === 1'b1) : vif.axi_arready === 1'b1;
    if (!ready) begin
      note("the slave did not offer ready at that edge");
      forever begin
        post_edge();
        pre_edge();
        ready = write ? (vif.axi_awready === 1'b1 && vif.axi_wready === 1'b1) : vif.axi_arready === 1'b1;
        if (ready) break;
      end
    end
    post_edge();
    accepted = vif.cycle;
    vif.axi_awvalid = 1'b0;
    vif.axi_wvalid = 1'b0;
    vif.axi_arvalid = 1'b0;
    wait_response(!write, 0, resp, data, answered);
    note($sformatf("%s answered %b", kind, resp));
    wait_cycles(8);
    @(posedge vif.clk);
    #(1.0);
    vif.test_mode = 1'b0;
    if (write) begin
      last_write_answered = answered;
      if (resp === 2'b00) begin
        write_done(addr, make_entry(0, 9, 9), 4'hF, resp, accepted, answered, 1);
      end else if (resp === 2'b10) begin
        axi_read_timed(addr, 0, data, resp, accepted, answered);
        if (data === make_entry(0, 9, 9)) begin
          reg_shadow[3][7] = data;
          model.shadow_write(accepted, accepted, accepted, 3, 7, data, 4'hF, 1);
        end
        read_done(addr, data, resp, accepted, answered);
      end else begin
        error($sformatf("write taken after a reset pulse answered %b", resp));
      end
    end else if (resp === 2'b00) begin
      read_done(addr, data, resp, accepted, answered);
    end else if (resp !== 2'b10 || data !== 32'h0) begin
      error($sformatf("read taken after a reset pulse answered %b 0x%08h", resp, data));
    end
  endtask

  // Assert rst_n just after the slave raised ready to a waiting access, before the edge that takes it.
  // Taken at that edge, the first after rst_n fell, the access ends with SLVERR. Taken after the
  // release, it completes normally.
  task access_at_reset(bit write);
    logic [31:0] data;
    logic [1:0] resp;
    longint accepted;
    longint answered;
    bit ready;
    bit taken_in_reset;
    logic [11:0] addr;
    addr = write ? shadow_addr(1, 5) : ADDR_IDLE_BYTE;
    align();
    if (write) begin
      vif.axi_awaddr = addr;
      vif.axi_wdata = make_entry(0, 6, 6);
      vif.axi_wstrb = 4'hF;
      vif.axi_awvalid = 1'b1;
      vif.axi_wvalid = 1'b1;
    end else begin
      vif.axi_araddr = addr;
      vif.axi_arvalid = 1'b1;
    end
    do begin
      post_edge();
      ready = write ? (vif.axi_awready === 1'b1 || vif.axi_wready === 1'b1) : vif.axi_arready === 1'b1;
    end while (!ready);
    vif.rst_n = 1'b0;
    note("rst_n asserted with ready high, before the edge that takes the access");
    clear_bus_registers();
    model.idle_change(vif.cycle, vif.cycle, 8'h00);
    taken_in_reset = 0;
    fork
      begin
        forever begin
          pre_edge();
          ready = write ? (vif.axi_awready === 1'b1 && vif.axi_wready === 1'b1) : vif.axi_arready === 1'b1;
          if (ready) break;
          post_edge();
        end
        taken_in_reset = (vif.rst_n !== 1'b1);
        post_edge();
        accepted = vif.cycle;
        vif.axi_awvalid = 1'b0;
        vif.axi_wvalid = 1'b0;
        vif.axi_arvalid = 1'b0;
        wait_response(!write, 0, resp, data, answered);
        if (write) last_write_answered = answered;
      end
      begin
        wait_cycles(30);
        core_reset_release();
      end
    join
    if (taken_in_reset) begin
      if (resp !== 2'b10 || data !== 32'h0)
        error($sformatf("%s taken in reset answered %b 0x%08h, expected SLVERR and 0", write ? "write" : "read", resp, data));
      shadow_open[1][5] = write;
    end else if (write) begin
      write_done(addr, make_entry(0, 6, 6), 4'hF, resp, accepted, answered, 1);
    end else begin
      read_done(addr, data, resp, accepted, answered);
    end
    wait_frames(1);
    axi_read_timed(shadow_addr(1, 5), 0, data, resp, accepted, answered);
    if (shadow_open[1][5] && data === make_entry(0, 6, 6)) begin
      reg_shadow[1][5] = data;
      model.shadow_write(accepted, accepted, accepted, 1, 5, data, 4'hF, 1);
    end
    shadow_open[1][5] = 0;
    read_done(shadow_addr(1, 5), data, resp, accepted, answered);
  endtask

  // Edges and offsets of rst_n in reset_near_edge
  string edge_names[2] = '{"the edge that raises ready", "the edge that takes the access"};

  function real edge_offset(int offset);
    case (offset)
      0: return -vif.aclk_period / 2.0;
      1: return -2.0;
      2: return -0.03;
      3: return 0.0;
      4: return 0.03;
      default: return 2.0;
    endcase
  endfunction

  function string offset_name(int offset);
    real value;
    value = edge_offset(offset);
    if (offset == 0) return "at the clk edge before";
    if (value == 0.0) return "exactly at";
    if (value < 0.0) return $sformatf("%0d ps before", int'(-value * 1000.0));
    return $sformatf("%0d ps after", int'(value * 1000.0));
  endfunction

  // Assert rst_n at an offset from an aclk edge of a waiting access, and offer the opposite access as
  // soon as the first is taken. The first access is taken at most two edges after rst_n falls (three
  // within the setup window) and ends with SLVERR. The second waits with ready low while the core is in
  // reset and completes normally after the release. The bus monitor checks every edge on the way.
  task reset_near_edge(bit write, int edge_index, int offset);
    logic [11:0] entry_addr;
    logic [31:0] entry;
    logic [31:0] data;
    logic [1:0] resp;
    longint accepted;
    longint answered;
    logic [31:0] next_data;
    logic [1:0] next_resp;
    longint next_accepted;
    longint next_answered;
    longint taken_edge;
    realtime taken_at;
    realtime fall_at;
    longint from_fall;
    longint next_offered;
    string kind;
    string next_kind;
    string outcome;
    string answer;
    entry_addr = shadow_addr(2, 17);
    entry = make_entry(0, write ? 5 : 7, 17);
    kind = "read";
    next_kind = "write";
    if (write) begin
      kind = "write";
      next_kind = "read";
    end

    // Offer the access at a post-edge point, so that the slave raises ready at the next edge
    align();
    fall_at = vif.aclk_rose + real'(edge_index + 1) * vif.aclk_period + edge_offset(offset);
    if (write) begin
      vif.axi_awaddr = entry_addr;
      vif.axi_wdata = entry;
      vif.axi_wstrb = 4'hF;
      vif.axi_awvalid = 1'b1;
      vif.axi_wvalid = 1'b1;
    end else begin
      vif.axi_araddr = ADDR_DESIGN_ID;
      vif.axi_arvalid = 1'b1;
    end

    fork
      begin
        #(fall_at - $realtime);
        vif.rst_n = 1'b0;
        clear_bus_registers();
        model.idle_change(vif.cycle, vif.cycle + 1, 8'h00);
        wait_cycles(40);
        core_reset_release();
      end
      begin
        if (write)
          fork
            wait_ready(0, accepted);
            wait_ready(1, accepted);
          join
        else
          wait_ready(2, accepted);
        taken_at = vif.aclk_rose;
        taken_edge = vif.aclk_edges;
        next_offered = vif.cycle;
        fork
          wait_response(!write, 0, resp, data, answered);
          if (write) begin
            axi_read_timed(entry_addr, 0, next_data, next_resp, next_accepted, next_answered);
          end else begin
            axi_write_timed(entry_addr, entry, 4'hF, 0, 0, 0, next_resp, next_accepted, next_answered);
            last_write_answered = next_answered;
          end
        join
      end
    join

    // Check the first access against the edge that took it
    if (taken_at < vif.rst_n_fell) begin
      outcome = "taken before the fall";
      if (resp === 2'b00 && !write) read_done(ADDR_DESIGN_ID, data, resp, accepted, answered);
    end else if (taken_at < vif.rst_n_rose) begin
      from_fall = taken_edge - vif.edges_before_fall;
      outcome = $sformatf("taken at aclk edge %0d after the fall", from_fall);
      if (resp === 2'b00) error($sformatf("%s taken at aclk edge %0d after rst_n fell answered OKAY", kind, from_fall));
    end else begin
      outcome = "taken after the release";
      if (write) write_done(entry_addr, entry, 4'hF, resp, accepted, answered, 1);
      else read_done(ADDR_DESIGN_ID, data, resp, accepted, answered);
    end
    if (resp === 2'b10 && !write && data !== 32'h0) error($sformatf("read answered SLVERR with data 0x%08h", data));
    if (resp !== 2'b10 && resp !== 2'b00) error($sformatf("%s met by rst_n answered %b", kind, resp));
    answer = $sformatf("%b", resp);
    if (resp === 2'b10) answer = "SLVERR";
    if (resp === 2'b00) answer = "OKAY";
    note($sformatf("rst_n %s %s, %s: %s, answered %s", offset_name(offset), edge_names[edge_index], kind, outcome,
                   answer));

    // Check the access that waited through the reset
    if (next_offered < release_cycle) begin
      note($sformatf("the %s after it taken %0d cycles after rst_n rose", next_kind, next_accepted - release_cycle));
      if (next_accepted <= release_cycle) error("an access offered during the core reset was taken before the release");
      if (next_accepted - release_cycle > 18) error("AXI ready low for more than eight aclk cycles after rst_n rose");
    end
    if (write) begin
      read_done(entry_addr, next_data, next_resp, next_accepted, next_answered);
    end else begin
      write_done(entry_addr, entry, 4'hF, next_resp, next_accepted, next_answered, 1);
      axi_check(entry_addr);
    end
  endtask

  function bit channel_ready(int channel);
    case (channel)
      0: return vif.axi_awready === 1'b1;
      1: return vif.axi_wready === 1'b1;
      default: return vif.axi_arready === 1'b1;
    endcase
  endfunction

  // Assert rst_n from the bench, and clear what it clears in the register copies
  task reset_fall(bit same_step);
    if (same_step) vif.rst_n <= 1'b0;
    else vif.rst_n = 1'b0;
    clear_bus_registers();
    model.idle_change(vif.cycle, vif.cycle + 2, 8'h00);
  endtask

  // Split a write around a core reset: the first half alone at aclk edge first_edge from the fall (0 for
  // the edge before it), the second at once or after the release. The edge that completes the write
  // decides, so SLVERR with the entry cleared inside the window, OKAY with the entry written after it.
  // With same_step set, rst_n falls in the time step of the edge that takes the first half, after the
  // slave sampled it. The synchronizers then see the fall one edge late, as they may within the setup
  // window, and the window has three edges. The slave leaves an idle edge between two ready pulses, so
  // only then can it take the second half inside the window.
  task split_write(string name, bit data_first, int first_edge, bit same_step, bit second_in_window, int slot);
    logic [11:0] entry_addr;
    logic [31:0] entry;
    logic [31:0] expected_entry;
    logic [31:0] data;
    logic [1:0] resp;
    logic [1:0] expected;
    logic [1:0] read_resp;
    longint accepted;
    longint answered;
    longint read_accepted;
    longint read_answered;
    longint first_taken;
    longint second_taken;
    realtime completed_at;
    int first_channel;
    int second_channel;
    bit in_window;
    string answer;
    string second_place;
    entry_addr = shadow_addr(3, slot);
    entry = make_entry(0, 1 + slot % 11, slot);
    first_channel = data_first ? 1 : 0;
    second_channel = data_first ? 0 : 1;

    // Offer the first half alone at a post-edge point
    align();
    vif.axi_awaddr = entry_addr;
    vif.axi_wdata = entry;
    vif.axi_wstrb = 4'hF;
    if (data_first) vif.axi_wvalid = 1'b1;
    else vif.axi_awvalid = 1'b1;

    fork
      // Release rst_n a while after it falls
      begin
        while (vif.rst_n !== 1'b0) @(posedge vif.clk);
        wait_cycles(40);
        core_reset_release();
      end

      // Place the fall against the edges that raise ready and take the first half, then offer the second
      begin
        if (same_step) begin
          do begin
            pre_edge();
            if (channel_ready(first_channel)) break;
            post_edge();
          end while (1);
          @(posedge vif.aclk);
          reset_fall(1);
          first_taken = vif.aclk_edges;
          #(1.0);
          last_post_edge = $realtime;
          vif.axi_awvalid = 1'b0;
          vif.axi_wvalid = 1'b0;
        end else begin
          if (first_edge == 2) reset_fall(0);
          if (first_edge == 1) begin
            do post_edge(); while (!channel_ready(first_channel));
            reset_fall(0);
          end
          wait_ready(first_channel, accepted);
          first_taken = vif.aclk_edges;
          if (first_edge == 0) reset_fall(0);
        end

        if (!second_in_window) begin
          while (vif.rst_n !== 1'b1) @(posedge vif.clk);
          align();
        end
        if (data_first) vif.axi_awvalid = 1'b1;
        else vif.axi_wvalid = 1'b1;
        wait_ready(second_channel, accepted);
        second_taken = vif.aclk_edges;
        completed_at = vif.aclk_rose;
        wait_response(0, 0, resp, data, answered);
        last_write_answered = answered;
      end
    join
    settle();

    // Check that the halves met the edges the case needs
    if (first_taken - vif.edges_before_fall != first_edge)
      error($sformatf("bench: %s, first half taken at aclk edge %0d after the fall", name, first_taken - vif.edges_before_fall));
    in_window = completed_at >= vif.rst_n_fell && completed_at < vif.rst_n_rose;
    if (in_window != second_in_window)
      error($sformatf("bench: %s, second half taken %s the window", name, in_window ? "inside" : "outside"));
    if (in_window) begin
      second_place = $sformatf("edge %0d", second_taken - vif.edges_before_fall);
    end else begin
      second_place = $sformatf("%0d cycles after the release", accepted - release_cycle);
      if (accepted - release_cycle > 18) error("AXI ready low for more than eight aclk cycles after rst_n rose");
    end

    // Check the response against the completing edge, then the entry
    expected = in_window ? 2'b10 : 2'b00;
    expected_entry = in_window ? ENTRY_RESET : entry;
    answer = (resp === 2'b10) ? "SLVERR" : (resp === 2'b00) ? "OKAY" : $sformatf("%b", resp);
    if (resp !== expected)
      error($sformatf("split write (%s) completed %s the window answered %s", name, in_window ? "inside" : "after",
                      answer));
    else if (!in_window)
      write_done(entry_addr, entry, 4'hF, resp, accepted, answered, 1);
    axi_read_timed(entry_addr, 0, data, read_resp, read_accepted, read_answered);
    if (read_resp !== 2'b00 || data !== expected_entry)
      error($sformatf("split write (%s): SHADOW_MAP(3, %0d) read %b 0x%08h, expected 0x%08h", name, slot, read_resp, data,
                      expected_entry));
    note($sformatf("%s: second half at %s, answered %s, entry 0x%08h", name, second_place, answer, data));
  endtask

  // Release rst_n just after a reference and time the first egress frame pulse of the free-running counter
  task first_frame_after_reset(bit in_test_mode, output int delay);
    core_reset_assert();
    wait_cycles(20);
    vif.test_mode = in_test_mode;
    core_reset_release(2);
    delay = -1;
    for (int waited = 0; waited < 40 && delay < 0; waited++) begin
      @(negedge vif.clk);
      if (vif.egr_fp === 4'hF) delay = int'(vif.cycle - release_cycle);
    end
    settle();
    vif.test_mode = 1'b0;
    wait_frames(2);
  endtask

  //--------------------------------------------------------------------------------------------
  // aresetn alone at every phase of a write; traffic and maps go on
  task bus_reset(int phase);
    case (phase)
      0: #(1.0);
      1: begin
        @(negedge vif.clk);
        #(1.0);
      end
      default: begin
        pre_edge();
        #(2.0);
      end
    endcase
    vif.aresetn = 1'b0;
    vif.axi_awvalid = 1'b0;
    vif.axi_wvalid = 1'b0;
    vif.axi_arvalid = 1'b0;
    vif.axi_bready = 1'b0;
    vif.axi_rready = 1'b0;
    note($sformatf("aresetn asserted, phase %0d", phase));
  endtask

  // Release aresetn after an edge, offer a read at once; it must be taken within three aclk cycles
  task bus_release_and_read(logic [11:0] addr);
    logic [31:0] data;
    logic [1:0] resp;
    longint accepted;
    longint answered;
    int edges;
    repeat (3) post_edge();
    vif.aresetn = 1'b1;
    note("aresetn released");
    vif.axi_araddr = addr;
    vif.axi_arvalid = 1'b1;
    edges = 0;
    forever begin
      pre_edge();
      edges++;
      if (vif.axi_arready === 1'b1) break;
      if (edges == 3) error("AXI read not accepted within three aclk cycles of aresetn rising");
      post_edge();
    end
    post_edge();
    accepted = vif.cycle;
    vif.axi_arvalid = 1'b0;
    wait_response(1, 0, resp, data, answered);
    read_done(addr, data, resp, accepted, answered);
  endtask

  task test_reset_axi();
    logic [31:0] entry;
    longint accepted;
    longint answered;
    logic [31:0] data;
    logic [1:0] resp;
    startup();
    plan_random(0);
    load_and_switch();
    wait_frames(1);

    for (int phase = 0; phase < 3; phase++) begin
      note($sformatf("write address accepted alone, phase %0d", phase));
      entry = make_entry(0, phase + 1, phase + 2);
      wait_quiet();
      post_edge();
      vif.axi_awaddr = shadow_addr(0, 10 + phase);
      vif.axi_awvalid = 1'b1;
      wait_ready(0, accepted);
      bus_reset(phase);
      bus_release_and_read(shadow_addr(0, 10 + phase));

      note($sformatf("write data accepted alone, phase %0d", phase));
      post_edge();
      vif.axi_wdata = entry;
      vif.axi_wstrb = 4'hF;
      vif.axi_wvalid = 1'b1;
      wait_ready(1, accepted);
      bus_reset(phase);
      bus_release_and_read(shadow_addr(1, 10 + phase));

      note($sformatf("address and data accepted, reset before the response, phase %0d", phase));
      wait_quiet();
      post_edge();
      vif.axi_awaddr = shadow_addr(2, 10 + phase);
      vif.axi_awvalid = 1'b1;
      vif.axi_wdata = entry;
      vif.axi_wstrb = 4'hF;
      vif.axi_wvalid = 1'b1;
      fork
        wait_ready(0, answered);
        wait_ready(1, accepted);
      join
      if (answered > accepted) accepted = answered;
      bus_reset(phase);
      reg_shadow[2][10 + phase] = entry;
      model.shadow_write(accepted, accepted, accepted + 12, 2, 10 + phase, entry, 4'hF, 0);
      bus_release_and_read(shadow_addr(2, 10 + phase));

      note($sformatf("response waiting for BREADY, phase %0d", phase));
      wait_quiet();
      post_edge();
      vif.axi_awaddr = shadow_addr(3, 10 + phase);
      vif.axi_awvalid = 1'b1;
      vif.axi_wdata = entry;
      vif.axi_wstrb = 4'hF;
      vif.axi_wvalid = 1'b1;
      fork
        wait_ready(0, answered);
        wait_ready(1, accepted);
      join
      if (answered > accepted) accepted = answered;
      do pre_edge(); while (vif.axi_bvalid !== 1'b1);
      post_edge();
      bus_reset(phase);
      reg_shadow[3][10 + phase] = entry;
      model.shadow_write(accepted, accepted, vif.cycle, 3, 10 + phase, entry, 4'hF, 0);
      bus_release_and_read(shadow_addr(3, 10 + phase));

      note($sformatf("read accepted, reset before the response, phase %0d", phase));
      post_edge();
      vif.axi_araddr = ADDR_DESIGN_ID;
      vif.axi_arvalid = 1'b1;
      wait_ready(2, accepted);
      bus_reset(phase);
      bus_release_and_read(ADDR_FRAME_SLOTS);
    end

    note("aresetn over a single aclk edge while a write or a read waits for its answer");
    for (int delay = 0; delay < 3; delay++) begin
      bus_pulse_in_flight(1, delay);
      bus_pulse_in_flight(0, delay);
    end

    note("aresetn while a changeover waits");
    plan[1][4] = make_entry(0, 9, 9);
    plan[2][vif.slots - 1] = make_entry(1, 9, 9);
    load_plan();
    wait_quiet();
    axi_write(ADDR_CHANGEOVER, 32'h1);
    post_edge();
    bus_reset(0);
    bus_release_and_read(ADDR_CHANGEOVER);
    wait_slot(ZONE_AFTER + 4);
    axi_check(ADDR_CHANGEOVER);
    axi_check(active_addr(1, 4));
    axi_check(active_addr(2, vif.slots - 1));

    note("write right after aresetn rises");
    repeat (2) post_edge();
    bus_reset(1);
    repeat (3) post_edge();
    pre_edge();
    #(1.0);
    vif.aresetn = 1'b1;
    note("aresetn released");
    axi_write_timed(ADDR_IDLE_BYTE, 32'h99, 4'hF, 0, 0, 0, resp, accepted, answered);
    write_done(ADDR_IDLE_BYTE, 32'h99, 4'hF, resp, accepted, answered, 1);
    axi_check(ADDR_IDLE_BYTE);
    wait_frames(2);
    for (int e = 0; e < 4; e++) axi_check(active_addr(e, 0));
  endtask

  // Pulse aresetn across the aclk edge that comes delay edges after an access was accepted.
  // The access gets no response. One that still comes is taken at once, so that the run goes on.
  task bus_pulse_in_flight(bit write, int delay);
    logic [11:0] addr;
    logic [31:0] entry;
    longint accepted;
    longint answered;
    bit shown;
    string kind;
    addr = write ? shadow_addr(1, 20 + delay) : ADDR_DESIGN_ID;
    kind = write ? "write" : "read";
    entry = make_entry(0, 5, 20 + delay);
    wait_quiet();
    post_edge();
    if (write) begin
      vif.axi_awaddr = addr;
      vif.axi_awvalid = 1'b1;
      vif.axi_wdata = entry;
      vif.axi_wstrb = 4'hF;
      vif.axi_wvalid = 1'b1;
      fork
        wait_ready(0, answered);
        wait_ready(1, accepted);
      join
      if (answered > accepted) accepted = answered;
    end else begin
      vif.axi_araddr = addr;
      vif.axi_arvalid = 1'b1;
      wait_ready(2, accepted);
    end
    repeat (delay) post_edge();
    pre_edge();
    #(0.3 * model.period_ns);
    vif.aresetn = 1'b0;
    @(posedge vif.aclk);
    #(1.0);
    vif.aresetn = 1'b1;
    last_post_edge = $realtime;
    note($sformatf("aresetn pulsed %0d aclk edges after a %s was accepted", delay, kind));
    if (write) begin
      reg_shadow[1][20 + delay] = entry;
      model.shadow_write(accepted, accepted, accepted + 12, 1, 20 + delay, entry, 4'hF, 0);
    end

    // Take a response that should not come
    shown = 0;
    repeat (6) begin
      pre_edge();
      if (vif.axi_bvalid === 1'b1 || vif.axi_rvalid === 1'b1) begin
        shown = 1;
        vif.axi_bready = 1'b1;
        vif.axi_rready = 1'b1;
      end
      post_edge();
      vif.axi_bready = 1'b0;
      vif.axi_rready = 1'b0;
    end
    if (shown) error($sformatf("a %s accepted before a one-edge aresetn pulse was answered after it", kind));
    if (write) axi_check(addr);
  endtask

  //--------------------------------------------------------------------------------------------
  // trst_n alone: traffic goes on, a running BIST finishes, IDCODE from the first edge
  task test_reset_tap();
    logic [63:0] data_out;
    logic [15:0] status;
    logic waiting;
    longint busy_at;
    longint done_at;
    logic [31:0] result;
    startup();
    plan_random(0);
    load_and_switch();

    note("SCAN_CTRL set, then trst_n in mid-traffic");
    tap_ir(IR_SCAN_CTRL);
    tap_dr(2, 64'h3, data_out);
    tap_pulse_reset();
    tap_dr(32, 64'h0, data_out);
    if (data_out[31:0] !== IDCODE) error($sformatf("IDCODE after trst_n read 0x%08h", data_out[31:0]));
    tap_ir(IR_SCAN_CTRL);
    tap_dr(2, 64'h0, data_out);
    if (data_out[1:0] !== 2'b00) error($sformatf("SCAN_CTRL after trst_n read %b, expected 00", data_out[1:0]));
    wait_frames(2);

    note("trst_n during a BIST run");
    bist_start(busy_at);
    wait_cycles(600);
    tap_pulse_reset();
    tap_dr(32, 64'h0, data_out);
    if (data_out[31:0] !== IDCODE) error($sformatf("IDCODE after trst_n read 0x%08h", data_out[31:0]));
    bist_finish(busy_at, 1, 12'h000, result, done_at);
    tap_bist_status(status);
    if (status !== 16'h0006) error($sformatf("BIST_STATUS through the TAP after the run is 0x%04h, expected 0x0006", status));
    tap_bist_ctrl(waiting);
    if (waiting !== 1'b0) error("BIST_CTRL shows a request waiting after the run");
    wait_frames(5);
  endtask

  //--------------------------------------------------------------------------------------------
  // TAP: IDCODE from the first edge, BYPASS, instruction capture, unused codes, SCAN_CTRL
  task test_tap();
    logic [63:0] data_out;
    logic [63:0] pattern;
    logic out;
    logic [3:0] captured;
    logic [3:0] unused_codes[10] = '{4'h0, 4'h6, 4'h7, 4'h8, 4'h9, 4'hA, 4'hB, 4'hC, 4'hD, 4'hE};
    startup();
    plan_random(10);
    load_and_switch();

    note("TMS 0,1,1,0,0 right after trst_n, then IDCODE");
    vif.tap_checks = 0;
    @(negedge vif.tck);
    vif.trst_n = 1'b0;
    repeat (2) @(negedge vif.tck);
    vif.tap_checks = 1;
    tap_release();
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (vif.tap_state != int'(SHIFT_IR)) error("bench: not in Shift-IR after 0,1,1,0,0");
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, IR_IDCODE[i], out);
      captured[i] = out;
    end
    settle();
    if (captured !== 4'b0001) error($sformatf("Capture-IR right after trst_n gave %b", captured));
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_dr(32, 64'h0, data_out);
    if (data_out[31:0] !== IDCODE) error($sformatf("IDCODE read 0x%08h, expected 0x%08h", data_out[31:0], IDCODE));

    note("IDCODE selected by trst_n, read from the first edge");
    tap_pulse_reset();
    tap_dr(40, 64'hFF_0000_0000, data_out);
    if (data_out[31:0] !== IDCODE) error($sformatf("IDCODE read 0x%08h after trst_n", data_out[31:0]));
    if (data_out[39:32] !== 8'h00) error("IDCODE register is not 32 bits long");

    note("IDCODE selected by Test-Logic-Reset through TMS");
    tap_ir(IR_BYPASS);
    tap_reset_by_tms();
    tap_dr(32, 64'h0, data_out);
    if (data_out[31:0] !== IDCODE) error($sformatf("IDCODE read 0x%08h after TMS reset", data_out[31:0]));

    note("BYPASS and unused codes");
    pattern = 64'h00A5_3C96;
    tap_ir(IR_BYPASS);
    tap_dr(24, pattern, data_out);
    if (data_out[23:0] !== {pattern[22:0], 1'b0}) error($sformatf("BYPASS shifted %h", data_out[23:0]));
    foreach (unused_codes[i]) begin
      tap_ir(unused_codes[i]);
      tap_dr(9, 64'h1B3, data_out);
      if (data_out[8:0] !== {8'hB3, 1'b0}) error($sformatf("code %h does not act as BYPASS: %b", unused_codes[i], data_out[8:0]));
    end

    note("BIST_DIAG is 32 bits long and loads only at Capture-DR");
    tap_ir(IR_BIST_DIAG);
    tap_dr(40, 64'hC3_5A5A_5A5A, data_out);
    if (data_out[39:0] !== 40'h5A_0000_0000)
      error($sformatf("BIST_DIAG shifted 0x%010h, expected 32 zeros and then the shifted bits 0x5A", data_out[39:0]));
    tap_dr(32, 64'hFFFF_FFFF, data_out);
    if (data_out[31:0] !== 32'h0) error($sformatf("BIST_DIAG took shifted bits: 0x%08h", data_out[31:0]));

    note("IDCODE by instruction, with a pause in the shift");
    tap_ir(IR_IDCODE);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 16; i++) begin
      tap_step(i == 15, 1'b0, out);
      data_out[i] = out;
    end
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 16; i < 32; i++) begin
      tap_step(i == 31, 1'b0, out);
      data_out[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (data_out[31:0] !== IDCODE) error($sformatf("IDCODE with a pause read 0x%08h", data_out[31:0]));

    note("instruction scans through Pause-IR, and without a shift");
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 2; i++) begin
      tap_step(i == 1, IR_BYPASS[i], out);
      captured[i] = out;
    end
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 2; i < 4; i++) begin
      tap_step(i == 3, IR_BYPASS[i], out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (captured !== 4'b0001) error($sformatf("Capture-IR across a pause gave %b", captured));
    tap_dr(8, 64'hC3, data_out);
    if (data_out[7:0] !== 8'h86) error($sformatf("BYPASS after a paused instruction scan shifted %h", data_out[7:0]));
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_dr(32, 64'h0, data_out);
    if (data_out[31:0] !== IDCODE) error($sformatf("the captured instruction 0001 did not select IDCODE: 0x%08h", data_out[31:0]));

    note("SCAN_CTRL settings read back");
    tap_ir(IR_SCAN_CTRL);
    tap_dr(2, 64'h1, data_out);
    if (data_out[1:0] !== 2'b00) error($sformatf("SCAN_CTRL first read %b, expected 00", data_out[1:0]));
    tap_dr(2, 64'h2, data_out);
    if (data_out[1:0] !== 2'b01) error($sformatf("SCAN_CTRL read %b, expected 01", data_out[1:0]));
    tap_dr(2, 64'h3, data_out);
    if (data_out[1:0] !== 2'b10) error($sformatf("SCAN_CTRL read %b, expected 10", data_out[1:0]));
    tap_ir(IR_IDCODE);
    tap_ir(IR_SCAN_CTRL);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_dr(2, 64'h3, data_out);
    if (data_out[1:0] !== 2'b11) error($sformatf("SCAN_CTRL read %b after an update without a shift, expected 11", data_out[1:0]));
    tap_pulse_reset();
    tap_ir(IR_SCAN_CTRL);
    tap_dr(2, 64'h0, data_out);
    if (data_out[1:0] !== 2'b00) error($sformatf("SCAN_CTRL after trst_n read %b, expected 00", data_out[1:0]));

    note("SCAN_CTRL memory idle holds the memories only while test_mode is high");
    tap_ir(IR_SCAN_CTRL);
    tap_dr(2, 64'h2, data_out);
    wait_frames(2);
    memory_idle_window(1);
    tap_ir(IR_SCAN_CTRL);
    tap_dr(2, 64'h0, data_out);
    if (data_out[1:0] !== 2'b10) error($sformatf("SCAN_CTRL read %b, expected 10", data_out[1:0]));
    memory_idle_window(0);
    gates_open_window();

    note("BIST_STATUS and BIST_CTRL at rest");
    tap_ir(IR_BIST_STATUS);
    tap_dr(16, 64'hFFFF, data_out);
    if (data_out[15:0] !== 16'h0000) error($sformatf("BIST_STATUS at rest read 0x%04h", data_out[15:0]));
    tap_dr(16, 64'h0, data_out);
    if (data_out[15:0] !== 16'h0000) error($sformatf("BIST_STATUS took shifted bits: 0x%04h", data_out[15:0]));
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 64'h0, data_out);
    if (data_out[0] !== 1'b0) error("BIST_CTRL at rest shows a request");
    tap_reset_by_tms();
    wait_frames(1);
  endtask

  // Raise test_mode with scan_en low for about a frame; with SCAN_CTRL bit 1 set no write or read happens
  task memory_idle_window(bit held);
    longint start;
    wait_slot(10);
    @(posedge vif.clk);
    #(vif.drive_ns);
    vif.test_mode = 1'b1;
    start = vif.cycle;
    wait_cycles(vif.slots + 12);
    @(posedge vif.clk);
    #(vif.drive_ns);
    vif.test_mode = 1'b0;
    if (held) model.memory_hold(start, vif.cycle);
    note($sformatf("test_mode high for %0d cycles, memories %s", vif.cycle - start, held ? "held" : "running"));
    wait_frames(3);
  endtask

  // Raise test_mode with SCAN_CTRL bit 0 set: every map entry loads the last write's fields on each edge.
  // The maps are all unequipped before and after, so egress stays idle and only the read-back shows it.
  task gates_open_window();
    logic [63:0] data_out;
    logic [31:0] entry;
    longint start;
    longint at;
    note("SCAN_CTRL gates open loads every map entry while test_mode is high");
    for (int e = 0; e < 4; e++)
      for (int s = 0; s < 64; s++)
        plan[e][s] = (s < vif.slots) ? make_entry(1, e, s) : ENTRY_RESET;
    load_and_switch();
    entry = make_entry(1, 6, 21);
    map_write(1, 9, entry);
    tap_ir(IR_SCAN_CTRL);
    tap_dr(2, 64'h1, data_out);
    @(posedge vif.clk);
    #(vif.drive_ns);
    vif.test_mode = 1'b1;
    start = vif.cycle;
    wait_cycles(16);
    @(posedge vif.clk);
    #(vif.drive_ns);
    vif.test_mode = 1'b0;
    note($sformatf("test_mode high for %0d cycles, clock gates open", vif.cycle - start));
    tap_ir(IR_SCAN_CTRL);
    tap_dr(2, 64'h0, data_out);
    if (data_out[1:0] !== 2'b01) error($sformatf("SCAN_CTRL read %b, expected 01", data_out[1:0]));

    // Every shadow entry now holds the entry of the last write, and the next changeover copies it
    at = vif.cycle + LAG;
    for (int e = 0; e < 4; e++)
      for (int s = 0; s < vif.slots; s++) begin
        reg_shadow[e][s] = entry;
        model.shadow_write(at, at, at, e, s, entry, 4'h7, 1);
      end
    wait_cycles(LAG + 2);
    changeover();
    check_maps();
    note("every shadow and active entry took the last write's fields");
    plan_random(10);
    load_and_switch();
    wait_frames(2);
  endtask

  // Stop clk and aclk low between two aclk cycles, and start them again
  task stop_clock();
    @(negedge vif.aclk);
    vif.clk_run = 0;
    #(4.0 * model.period_ns);
    note("clk stopped");
  endtask

  task start_clock();
    vif.clk_run = 1;
    @(posedge vif.clk);
    note("clk running again");
  endtask

  //--------------------------------------------------------------------------------------------
  // BIST helpers: start through the TAP, follow through AXI, hold the model's egress idle

  task bist_start(output longint busy_at);
    logic [31:0] status;
    logic [1:0] resp;
    longint accepted;
    longint answered;
    int polls;
    diag_open = 1;
    tap_bist_request();
    model.bist_phase(update_cycle - 8, BIST_START);
    polls = 0;
    do begin
      axi_read_timed(ADDR_BIST_STATUS, 0, status, resp, accepted, answered);
      read_done(ADDR_BIST_STATUS, status, resp, accepted, answered);
      polls++;
    end while (status[0] !== 1'b1 && polls < 12);
    settle();
    busy_at = answered;
    if (status[0] !== 1'b1) begin
      error("BIST did not start after a request through the TAP");
      model.bist_phase(answered + LAG, BIST_OFF);
      return;
    end
    note("BIST busy");
    model.bist_phase(answered, BIST_HOLD);
    if (status[15:1] !== 15'h0) error($sformatf("BIST_STATUS 0x%08h at the start of a run, done and fail map not clear", status));
    diag_expect = '0;
    diag_open = 0;
    diag_check("during the run");
  endtask

  // The end of a run lies between the BIST_STATUS reads that saw it busy and done, give or take the cycles that
  // the status takes to reach the register file and the frame counter's place in the lookup pipeline
  localparam int END_BEFORE = 8;
  localparam int END_AFTER = 8;
  longint end_first = 0;
  longint end_last = 0;

  // With frames set, poll without a pause and give the model the window of the run's end, so that it checks the
  // egress frames after the run whole: held ones idle in every slot, then traffic byte for byte
  task bist_finish(longint busy_at, bit pass, logic [11:0] fail_map, output logic [31:0] status,
                             output longint done_at, input bit frames = 0, input int tail_frames = 4);
    logic [1:0] resp;
    longint accepted;
    longint answered;
    longint last_busy;
    int polls;
    polls = 0;
    last_busy = busy_at;
    do begin
      if (!frames) wait_cycles(16);
      axi_read_timed(ADDR_BIST_STATUS, 0, status, resp, accepted, answered);
      read_done(ADDR_BIST_STATUS, status, resp, accepted, answered);
      if (status[0] === 1'b1) last_busy = accepted;
      polls++;
    end while (status[0] === 1'b1 && polls < (frames ? 1000 : 400));
    settle();
    done_at = answered;
    if (frames) begin
      end_first = last_busy - END_BEFORE;
      end_last = done_at + END_AFTER;
      model.bist_end(end_first, end_last);
      if (restart_wanted) restart_reference();
    end else begin
      model.bist_phase(done_at, BIST_TAIL);
    end
    model.bist_phase(done_at + tail_frames * vif.slots + 16, BIST_OFF);
    note($sformatf("BIST done after about %0d cycles", done_at - busy_at));
    if (done_at - busy_at < 3000 || done_at - busy_at > 3400)
      error($sformatf("BIST took %0d cycles, expected about 10 x 256 + 4 x 128", done_at - busy_at));
    if (status !== {16'h0, fail_map, 1'b0, pass, 2'b10})
      error($sformatf("BIST_STATUS after the run is 0x%08h, expected 0x%08h", status, {16'h0, fail_map, 1'b0, pass, 2'b10}));

    // Take the model's outcome for the faults in force, and read BIST_DIAG both ways
    predict_run();
    if (run_expect.fail_map !== fail_map || pass !== (fail_map == '0))
      error($sformatf("bench: the test expects fail map %b, the model %b", fail_map, run_expect.fail_map));
    diag_expect = diag_word(run_expect);
    diag_open = 0;
    diag_check("after the run");
  endtask

  bist_result_t run_expect;

  // Replay a run with the faults that the macro models hold now
  function void predict_run();
    bist_replay replay;
    replay = new(tsf_macro_pkg::cell_faults, tsf_macro_pkg::pin_faults);
    run_expect = replay.run();
  endfunction

  // Read BIST_DIAG through AXI, and through the TAP unless TCK stands still
  task diag_check(string when);
    logic [31:0] data;
    logic [31:0] diag;
    logic [1:0] resp;
    longint accepted;
    longint answered;
    axi_read_timed(ADDR_BIST_DIAG, 0, data, resp, accepted, answered);
    if (resp !== 2'b00 || data !== diag_expect)
      error($sformatf("BIST_DIAG %s read %b %s over AXI, expected %s", when, resp, diag_text(data), diag_text(diag_expect)));
    if (!vif.tck_run) return;
    tap_bist_diag(diag);
    if (diag !== diag_expect)
      error($sformatf("BIST_DIAG %s read %s through the TAP, expected %s", when, diag_text(diag), diag_text(diag_expect)));
  endtask

  // Check that no run starts for a while
  task bist_stays_idle(int cycles, bit done);
    logic [31:0] status;
    logic [1:0] resp;
    longint accepted;
    longint answered;
    repeat (cycles / 40) begin
      wait_cycles(24);
      axi_read_timed(ADDR_BIST_STATUS, 0, status, resp, accepted, answered);
      read_done(ADDR_BIST_STATUS, status, resp, accepted, answered);
      if (status[0] !== 1'b0) error("BIST runs although no request was taken");
      if (status[1] !== done) error($sformatf("BIST_STATUS done is %b, expected %b", status[1], done));
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // BIST started from the TAP passes; status through TAP and AXI; traffic held and resumed
  task test_bist();
    longint busy_at;
    longint done_at;
    logic [31:0] result;
    logic [15:0] status;
    logic waiting;
    startup();
    plan_random(10);
    load_and_switch();
    wait_frames(2);
    bist_start(busy_at);
    tap_bist_status(status);
    if (status !== 16'h0001) error($sformatf("BIST_STATUS through the TAP while busy is 0x%04h, expected 0x0001", status));
    bist_finish(busy_at, 1, 12'h000, result, done_at);

    // Mark the run's window for power, inside the status reads that saw it busy and done
    $display("FIGURE bist_from_ns %0.1f", (real'(busy_at + 8) + 0.5) * model.period_ns);
    $display("FIGURE bist_to_ns %0.1f", (real'(done_at - 64) + 0.5) * model.period_ns);
    tap_bist_status(status);
    if (status !== 16'h0006) error($sformatf("BIST_STATUS through the TAP after the run is 0x%04h, expected 0x0006", status));
    tap_bist_ctrl(waiting);
    if (waiting !== 1'b0) error("BIST_CTRL shows a request waiting after the run");
    bist_stays_idle(200, 1);
    note("traffic after the run");
    wait_frames(6);
    for (int e = 0; e < 4; e++) axi_check(active_addr(e, e + 1));
  endtask

  //--------------------------------------------------------------------------------------------
  // Stuck cells and data pins: fail map and BIST_DIAG against the model, through AXI and the TAP
  task test_bist_fault();
    int macro;
    int pin_macro;
    logic [15:0] status;
    logic [31:0] diag;
    macro = -1;
    pin_macro = -1;
    void'($value$plusargs("fault_macro=%d", macro));
    void'($value$plusargs("pin_fault_macro=%d", pin_macro));
    if (macro < 0 || macro > 11 || pin_macro < 0 || pin_macro > 11) begin
      error("bench: +fault_macro and +pin_fault_macro must name the macros that +sram_fault and +sram_pin_fault reach");
      return;
    end
    startup();
    check_planted(macro, pin_macro);

    note($sformatf("stuck cell in macro %0d, stuck data pin in macro %0d", macro, pin_macro));
    fault_run();
    tap_bist_status(status);
    if (status !== {run_expect.fail_map, 4'b0010})
      error($sformatf("BIST_STATUS through the TAP is 0x%04h, expected 0x%04h", status, {run_expect.fail_map, 4'b0010}));
    note("a request waiting while clk stands still hides BIST_DIAG from the TAP, and trst_n keeps it");
    stop_clock();
    tap_bist_request();
    tap_bist_diag(diag);
    if (diag !== 32'h0) error($sformatf("BIST_DIAG through the TAP with a request waiting is %s, expected 0", diag_text(diag)));
    tap_pulse_reset();
    start_clock();
    bist_stays_idle(200, 1);
    diag_check("after trst_n");

    note("stuck at 0 in the lowest byte of macros 9 and 10, failing on the same reads; trst_n during the run");
    wait_frames(4);
    tsf_macro_pkg::clear_faults();
    tsf_macro_pkg::add_cell_fault(10, 75, 1, 5, 1'b0);
    tsf_macro_pkg::add_cell_fault(9, 75, 1, 3, 1'b0);
    fault_run(1);

    note("rst_n during a TAP status read");
    for (int trial = 0; trial < 2; trial++) begin
      logic out;
      logic [15:0] captured;
      logic [11:0] fail_map;
      fail_map = run_expect.fail_map;
      tap_ir(IR_BIST_STATUS);
      tap_step(1'b1, 1'b0, out);
      if (trial == 0) core_reset_assert();
      tap_step(1'b0, 1'b0, out);
      if (trial == 1)
        fork
          begin
            #(44.0);
            vif.rst_n = 1'b0;
            note("rst_n asserted just before Capture-DR ends");
            clear_bus_registers();
            model.idle_change(vif.cycle, vif.cycle, 8'h00);
          end
        join_none
      tap_step(1'b0, 1'b0, out);
      for (int i = 0; i < 16; i++) begin
        tap_step(i == 15, 1'b0, out);
        captured[i] = out;
      end
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      if (captured !== {fail_map, 4'b0010} && captured !== 16'h0008 && captured !== 16'h0000)
        error($sformatf("BIST_STATUS captured as rst_n came is 0x%04h, neither the result nor cleared", captured));
      tap_bist_status(status);
      if (status !== 16'h0008) error($sformatf("BIST_STATUS during rst_n is 0x%04h, expected 0x0008", status));
      tap_bist_diag(diag);
      if (diag !== 32'h0) error($sformatf("BIST_DIAG through the TAP during rst_n is %s, expected 0", diag_text(diag)));
      core_reset_release();
      wait_frames(1);
      bist_stays_idle(80, 0);
      diag_check("after rst_n");
      if (trial == 0) begin
        note("stuck data pins in macros 3 and 6, found by the functional pass alone, 256 failures");
        wait_frames(2);
        tsf_macro_pkg::clear_faults();
        tsf_macro_pkg::add_pin_fault(3, 4, 1'b0);
        tsf_macro_pkg::add_pin_fault(6, 18, 1'b0);
        fault_run();
        wait_frames(4);
      end
    end

    note("bit 31 of every word of macro 11 stuck at 1");
    wait_frames(2);
    tsf_macro_pkg::clear_faults();
    tsf_macro_pkg::add_cell_fault(11, 0, 256, 31, 1'b1);
    fault_run();
    wait_frames(2);

    // Macro 0 fails first, and its encoder must pass over bits 0 to 30 that agree
    note("bit 31 of every word of macro 0 stuck at 1");
    tsf_macro_pkg::clear_faults();
    tsf_macro_pkg::add_cell_fault(0, 0, 256, 31, 1'b1);
    fault_run();
    wait_frames(2);
  endtask

  // One BIST run with the faults in force, checked against the model; trst_n may come in the middle
  task fault_run(bit tap_reset = 0);
    longint busy_at;
    longint done_at;
    logic [31:0] result;
    predict_run();
    note($sformatf("the model expects fail map %b and BIST_DIAG %s from %0d failing compares", run_expect.fail_map,
                   diag_text(diag_word(run_expect)), run_expect.failures));
    bist_start(busy_at);
    if (tap_reset) tap_pulse_reset();
    bist_finish(busy_at, run_expect.fail_map == '0, run_expect.fail_map, result, done_at);
  endtask

  // Check that the macro models planted the faults of the plusargs in the macros that the test names
  function void check_planted(int macro, int pin_macro);
    cell_fault_t stuck_cell;
    pin_fault_t stuck_pin;
    int value;
    stuck_cell.macro = macro;
    stuck_cell.address = tsf_macro_pkg::CELL_ADDRESS;
    stuck_cell.words = 1;
    stuck_cell.bit_index = tsf_macro_pkg::CELL_BIT;
    stuck_cell.value = tsf_macro_pkg::CELL_VALUE;
    if ($value$plusargs("sram_fault_addr=%d", value)) stuck_cell.address = value;
    if ($value$plusargs("sram_fault_words=%d", value)) stuck_cell.words = value;
    if ($value$plusargs("sram_fault_bit=%d", value)) stuck_cell.bit_index = value;
    if ($value$plusargs("sram_fault_value=%d", value)) stuck_cell.value = value[0];
    stuck_pin.macro = pin_macro;
    stuck_pin.bit_index = tsf_macro_pkg::PIN_BIT;
    stuck_pin.value = tsf_macro_pkg::PIN_VALUE;
    if ($value$plusargs("sram_pin_bit=%d", value)) stuck_pin.bit_index = value;
    if ($value$plusargs("sram_pin_value=%d", value)) stuck_pin.value = value[0];
    if (tsf_macro_pkg::cell_faults.size() != 1 || tsf_macro_pkg::cell_faults[0].macro != stuck_cell.macro ||
        tsf_macro_pkg::cell_faults[0].address != stuck_cell.address || tsf_macro_pkg::cell_faults[0].words != stuck_cell.words ||
        tsf_macro_pkg::cell_faults[0].bit_index != stuck_cell.bit_index || tsf_macro_pkg::cell_faults[0].value !== stuck_cell.value)
      error($sformatf("bench: the macro models hold %0d stuck cells, not the one of +sram_fault in macro %0d",
                      tsf_macro_pkg::cell_faults.size(), macro));
    if (tsf_macro_pkg::pin_faults.size() != 1 || tsf_macro_pkg::pin_faults[0].macro != stuck_pin.macro ||
        tsf_macro_pkg::pin_faults[0].bit_index != stuck_pin.bit_index || tsf_macro_pkg::pin_faults[0].value !== stuck_pin.value)
      error($sformatf("bench: the macro models hold %0d stuck pins, not the one of +sram_pin_fault in macro %0d",
                      tsf_macro_pkg::pin_faults.size(), pin_macro));
  endfunction

  //--------------------------------------------------------------------------------------------
  // BIST requests around rst_n and while busy
  task test_bist_reset();
    longint busy_at;
    longint done_at;
    longint run_cycles;
    logic [31:0] result;
    logic [15:0] status;
    logic waiting;
    logic [63:0] data_out;
    logic out;
    startup();
    plan_random(20);
    load_and_switch();

    note("request during rst_n is not taken");
    core_reset_assert();
    wait_cycles(20);
    tap_bist_status(status);
    if (status !== 16'h0008) error($sformatf("BIST_STATUS during rst_n is 0x%04h, expected 0x0008", status));
    tap_bist_request();
    tap_bist_ctrl(waiting);
    if (waiting !== 1'b0) error("BIST request taken by the TAP while the core is in reset");
    core_reset_release();
    bist_stays_idle(400, 0);
    tap_bist_status(status);
    if (status !== 16'h0000) error($sformatf("BIST_STATUS after rst_n is 0x%04h, expected 0", status));

    note("rst_n after a finished run does not rerun it");
    bist_start(busy_at);
    bist_finish(busy_at, 1, 12'h000, result, done_at);
    run_cycles = done_at - busy_at;
    wait_frames(4);
    core_reset_assert();
    wait_cycles(30);
    core_reset_release();
    bist_stays_idle(400, 0);

    note("request left set while TCK stops, then rst_n");
    tap_ir(IR_BIST_CTRL);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b1, out);
    tap_step(1'b1, 1'b0, out);
    update_cycle = vif.cycle;
    @(negedge vif.tck);
    vif.tms = 1'b0;
    @(posedge vif.tck);
    @(negedge vif.tck);
    vif.tck_run = 0;
    note("TCK stopped");
    model.bist_phase(update_cycle - 8, BIST_START);
    begin
      logic [31:0] axi_status;
      logic [1:0] resp;
      longint accepted;
      longint answered;
      int polls;
      polls = 0;
      do begin
        axi_read_timed(ADDR_BIST_STATUS, 0, axi_status, resp, accepted, answered);
        read_done(ADDR_BIST_STATUS, axi_status, resp, accepted, answered);
        polls++;
      end while (axi_status[0] !== 1'b1 && polls < 12);
      settle();
      if (axi_status[0] !== 1'b1) error("BIST did not start with TCK stopped after the request");
      busy_at = answered;
      model.bist_phase(answered, BIST_HOLD);
    end
    bist_finish(busy_at, 1, 12'h000, result, done_at);
    wait_frames(4);
    core_reset_assert();
    wait_cycles(30);
    core_reset_release();
    bist_stays_idle(600, 0);
    vif.tck_run = 1;
    note("TCK running again");
    repeat (4) @(posedge vif.tck);
    tap_bist_ctrl(waiting);
    if (waiting !== 1'b0) error("BIST request still waiting after the engine took it");
    bist_stays_idle(200, 0);

    note("rst_n during a run with TCK stopped");
    tap_bist_request();
    @(negedge vif.tck);
    vif.tck_run = 0;
    model.bist_phase(update_cycle - 8, BIST_START);
    wait_cycles(600);
    core_reset_assert();
    model.bist_phase(vif.cycle + 2, BIST_OFF);
    wait_cycles(30);
    core_reset_release();
    bist_stays_idle(600, 0);
    vif.tck_run = 1;
    repeat (4) @(posedge vif.tck);

    note("request in the first TCK cycle after rst_n rises");
    core_reset_assert();
    wait_cycles(20);
    tap_ir(IR_BIST_CTRL);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b1, out);
    tap_step(1'b0, 1'b0, out);
    if (vif.tap_state != int'(PAUSE_DR)) error("bench: not in Pause-DR");
    wait_slot(vif.slots - 20);
    tap_step(1'b1, 1'b0, out);
    @(negedge vif.tck);
    vif.rst_n = 1'b1;
    note("rst_n released, Update-DR next");
    vif.tms = 1'b1;
    @(posedge vif.tck);
    update_cycle = vif.cycle;
    tap_step(1'b0, 1'b0, out);
    model.bist_phase(update_cycle - 8, BIST_START);
    begin
      logic [31:0] axi_status;
      logic [1:0] resp;
      longint accepted;
      longint answered;
      bit taken;
      taken = 0;
      repeat (8) begin
        axi_read_timed(ADDR_BIST_STATUS, 0, axi_status, resp, accepted, answered);
        read_done(ADDR_BIST_STATUS, axi_status, resp, accepted, answered);
        if (axi_status[0] === 1'b1) taken = 1;
      end
      settle();
      if (taken) begin
        note("the request was taken");
        busy_at = answered;
        model.bist_phase(answered, BIST_HOLD);
        bist_finish(busy_at, 1, 12'h000, result, done_at);
      end else begin
        note("the request was not taken; retry once the status shows the core ready");
        model.bist_phase(answered, BIST_OFF);
        tap_bist_ctrl(waiting);
        if (waiting !== 1'b0) error("BIST request left waiting although it was not taken");
        tap_bist_status(status);
        if (status[3] !== 1'b0) error("BIST_STATUS still shows the core in reset");
        bist_start(busy_at);
        bist_finish(busy_at, 1, 12'h000, result, done_at);
      end
    end
    wait_frames(4);

    note("a request waits while clk stands still, and trst_n clears it");
    stop_clock();
    tap_bist_request();
    tap_bist_ctrl(waiting);
    if (waiting !== 1'b1) error("BIST_CTRL does not show the request waiting while clk stands still");
    tap_pulse_reset();
    tap_bist_ctrl(waiting);
    if (waiting !== 1'b0) error("BIST request still waiting after trst_n");
    start_clock();
    bist_stays_idle(400, 1);

    note("a request made while clk stands still starts a run once clk runs");
    stop_clock();
    tap_bist_request();
    start_clock();
    model.bist_phase(vif.cycle - 4, BIST_START);
    begin
      logic [31:0] axi_status;
      logic [1:0] resp;
      longint accepted;
      longint answered;
      int polls;
      polls = 0;
      do begin
        axi_read_timed(ADDR_BIST_STATUS, 0, axi_status, resp, accepted, answered);
        read_done(ADDR_BIST_STATUS, axi_status, resp, accepted, answered);
        polls++;
      end while (axi_status[0] !== 1'b1 && polls < 12);
      settle();
      if (axi_status[0] !== 1'b1) error("BIST did not start when clk ran again");
      busy_at = answered;
      model.bist_phase(answered, BIST_HOLD);
    end
    bist_finish(busy_at, 1, 12'h000, result, done_at);
    wait_frames(4);

    note("request while busy is ignored");
    bist_start(busy_at);
    wait_cycles(500);
    tap_bist_request();
    tap_bist_ctrl(waiting);
    bist_finish(busy_at, 1, 12'h000, result, done_at);
    if (done_at - busy_at > run_cycles + 40)
      error($sformatf("a request while busy lengthened the run from %0d to %0d cycles", run_cycles, done_at - busy_at));
    bist_stays_idle(400, 1);
    tap_bist_ctrl(waiting);
    if (waiting !== 1'b0) error("BIST request waiting after a request while busy");
    wait_frames(6);
  endtask

  // Write one entry a field at a time, each time with the other fields' bits opposite to what they hold
  task map_lanes(int egress, int slot);
    logic [11:0] addr;
    logic [31:0] ones;
    addr = shadow_addr(egress, slot);
    ones = make_entry(1, 15, 63);
    axi_write(addr, ones);
    axi_write(addr, ~ones | make_entry(0, 0, 0), 4'b0001);
    axi_write(addr, ones & ~make_entry(0, 15, 0), 4'b0010);
    axi_write(addr, ones & ~make_entry(1, 0, 0), 4'b0100);
    axi_check(addr);
    axi_write(addr, ~make_entry(0, 15, 0) & ~make_entry(1, 0, 0) | make_entry(0, 0, 63) | make_entry(1, 15, 0), 4'b0001);
    axi_write(addr, make_entry(0, 15, 0), 4'b0010);
    axi_write(addr, make_entry(1, 0, 0), 4'b0100);
    axi_check(addr);
  endtask

  //--------------------------------------------------------------------------------------------
  // AXI4-Lite: orders of address and data, back-pressure, SLVERR, byte lanes, ordering
  task test_axi();
    logic [31:0] data;
    logic [1:0] resp;
    longint accepted;
    longint answered;
    logic [11:0] errors_read[$];
    logic [11:0] errors_write[$];
    startup();

    note("register reads, address bits 1:0 ignored");
    axi_check(ADDR_DESIGN_ID);
    axi_check(ADDR_FRAME_SLOTS + 12'h1);
    axi_check(ADDR_FRAME_SLOTS + 12'h3);
    axi_check(ADDR_CHANGEOVER);
    axi_check(ADDR_IDLE_BYTE);
    axi_check(ADDR_BIST_STATUS);
    axi_check(ADDR_BIST_DIAG);
    axi_check(ADDR_BIST_DIAG + 12'h2);
    axi_check(ADDR_FORCE_IDLE);

    note("address before data, data before address, both together");
    axi_write_timed(ADDR_IDLE_BYTE, 32'h11, 4'hF, 0, 3, 0, resp, accepted, answered);
    write_done(ADDR_IDLE_BYTE, 32'h11, 4'hF, resp, accepted, answered, 1);
    axi_check(ADDR_IDLE_BYTE);
    axi_write_timed(ADDR_IDLE_BYTE, 32'h22, 4'hF, 4, 0, 0, resp, accepted, answered);
    write_done(ADDR_IDLE_BYTE, 32'h22, 4'hF, resp, accepted, answered, 1);
    axi_check(ADDR_IDLE_BYTE);
    axi_write_timed(shadow_addr(1, 1), make_entry(0, 3, 4), 4'hF, 1, 1, 0, resp, accepted, answered);
    write_done(shadow_addr(1, 1), make_entry(0, 3, 4), 4'hF, resp, accepted, answered, 1);
    axi_check(shadow_addr(1, 1));

    note("back-pressure on B and R");
    axi_write_timed(ADDR_IDLE_BYTE, 32'h33, 4'hF, 0, 0, 5, resp, accepted, answered);
    write_done(ADDR_IDLE_BYTE, 32'h33, 4'hF, resp, accepted, answered, 1);
    axi_read_timed(ADDR_IDLE_BYTE, 7, data, resp, accepted, answered);
    read_done(ADDR_IDLE_BYTE, data, resp, accepted, answered);
    axi_read_timed(shadow_addr(1, 1), 3, data, resp, accepted, answered);
    read_done(shadow_addr(1, 1), data, resp, accepted, answered);

    note("SLVERR for unmapped addresses, read-only registers and slots past the frame");
    errors_read = '{12'h01C, 12'h02C, 12'h3FC, 12'h0FC, 12'hC00, 12'hFFC};
    errors_write = '{ADDR_DESIGN_ID, ADDR_FRAME_SLOTS, ADDR_OFFSETS_LOW, ADDR_OFFSETS_HIGH, ADDR_BIST_STATUS,
                     ADDR_BIST_DIAG, 12'h800, 12'hA00 + 12'(4 * (vif.slots - 1)), 12'h01C, 12'h02C, 12'hC00};
    if (vif.slots < 64) begin
      errors_read.push_back(12'h400 + 12'(4 * vif.slots));
      errors_read.push_back(12'h7FC);
      errors_read.push_back(12'h800 + 12'(4 * vif.slots));
      errors_read.push_back(12'hB00 + 12'(4 * vif.slots));
      errors_write.push_back(12'h400 + 12'(4 * vif.slots));
      errors_write.push_back(12'h6FC);
    end
    foreach (errors_read[i]) axi_check(errors_read[i]);
    foreach (errors_write[i]) axi_write(errors_write[i], 32'hFFFF_FFFF);
    axi_check(ADDR_DESIGN_ID);
    axi_check(ADDR_FRAME_SLOTS);
    axi_check(ADDR_OFFSETS_LOW);
    axi_check(active_addr(0, 0));
    axi_check(active_addr(2, vif.slots - 1));
    axi_check(ADDR_BIST_STATUS);
    axi_check(ADDR_BIST_DIAG);

    note("write answers decoded from the write's own address, not the read before it");
    // Precede each write by a read with the other answer. The read address stays on its way to the core
    // after the read, so a write decoded from it is answered as that read was.
    axi_write(ADDR_DESIGN_ID, 32'hFFFF_FFFF);
    axi_check(12'h02C);
    axi_write(ADDR_IDLE_BYTE, 32'h0000_005A);
    axi_check(ADDR_IDLE_BYTE);
    axi_write(12'h02C, 32'hFFFF_FFFF);
    axi_check(active_addr(1, 0));
    axi_write(active_addr(1, 0), 32'hFFFF_FFFF);
    axi_check(12'h3FC);
    axi_write(shadow_addr(2, 9), ENTRY_RESET);
    axi_check(shadow_addr(2, 9));

    note("byte lanes of a map entry and of the registers");
    map_write(2, 9, ENTRY_RESET);
    axi_write(shadow_addr(2, 9), 32'h0000_0B2F, 4'b0001);
    axi_check(shadow_addr(2, 9));
    axi_write(shadow_addr(2, 9), 32'h0000_0B2F, 4'b0010);
    axi_check(shadow_addr(2, 9));
    axi_write(shadow_addr(2, 9), 32'h0000_0000, 4'b0100);
    axi_check(shadow_addr(2, 9));
    axi_write(shadow_addr(2, 9), 32'hFFFF_FFFF, 4'b1000);
    axi_check(shadow_addr(2, 9));
    axi_write(shadow_addr(2, 9), 32'hFFFF_FFFF, 4'b0000);
    axi_check(shadow_addr(2, 9));
    axi_write(shadow_addr(2, 9), 32'hFFFF_FFFF, 4'b0111);
    axi_check(shadow_addr(2, 9));
    axi_write(ADDR_IDLE_BYTE, 32'h0000_7700, 4'b0010);
    axi_check(ADDR_IDLE_BYTE);
    axi_write(ADDR_IDLE_BYTE, 32'h0000_0044, 4'b0001);
    axi_check(ADDR_IDLE_BYTE);
    wait_quiet();
    axi_write(ADDR_CHANGEOVER, 32'h1, 4'b0000);
    axi_write(ADDR_CHANGEOVER, 32'h0);
    axi_write(ADDR_CHANGEOVER, 32'hFFFF_FFFE);
    axi_check(ADDR_CHANGEOVER);
    axi_write(ADDR_ALARMS, 32'h1FFF, 4'b0001);
    axi_write(ADDR_ALARMS, 32'h1FFF, 4'b0010);
    axi_check(ADDR_ALARMS);

    note("every map entry written lane by lane, both ways round");
    for (int e = 0; e < 4; e++)
      for (int s = 0; s < vif.slots; s++) map_lanes(e, s);

    note("a map write changes its own entry alone");
    for (int e = 0; e < 4; e++) begin
      map_write(e, 0, make_entry(0, 0, 0));
      for (int s = 0; s < vif.slots; s++) axi_check(shadow_addr(e, s));
      map_write(e, 1, make_entry(1, 15, 63));
      axi_check(shadow_addr(e, 0));
    end

    note("write then read, and a write and a read offered together");
    for (int s = 0; s < vif.slots; s += 7) begin
      axi_write(shadow_addr(s % 4, s), make_entry(0, s % 12, vif.slots - 1 - s));
      axi_check(shadow_addr(s % 4, s));
    end
    for (int trial = 0; trial < 3; trial++) begin
      logic [31:0] entry;
      logic [31:0] read_data;
      logic [1:0] read_resp;
      longint read_accepted;
      longint read_answered;
      entry = make_entry(trial == 2, 11 - trial, trial + 20);
      post_edge();
      fork
        begin
          vif.axi_awaddr = shadow_addr(3, vif.slots - 1);
          vif.axi_awvalid = 1'b1;
          vif.axi_wdata = entry;
          vif.axi_wstrb = 4'hF;
          vif.axi_wvalid = 1'b1;
          fork
            wait_ready(0, answered);
            wait_ready(1, accepted);
          join
          if (answered > accepted) accepted = answered;
          wait_response(0, trial, resp, data, answered);
          last_write_answered = answered;
          write_done(shadow_addr(3, vif.slots - 1), entry, 4'hF, resp, accepted, answered, 1);
        end
        begin
          vif.axi_araddr = shadow_addr(3, vif.slots - 1);
          vif.axi_arvalid = 1'b1;
          wait_ready(2, read_accepted);
          wait_response(1, 0, read_resp, read_data, read_answered);
        end
      join
      if (read_accepted < answered) error("read accepted before the write it waited with was answered");
      read_done(shadow_addr(3, vif.slots - 1), read_data, read_resp, read_accepted, read_answered);
    end

    note("maps of all four ports through a changeover");
    plan_random(30);
    for (int e = 0; e < 4; e++) begin
      plan[e][0] = make_entry(0, e, 0);
      plan[e][vif.slots - 1] = make_entry(0, 11 - e, vif.slots - 1);
    end
    load_and_switch();
    for (int e = 0; e < 4; e++) begin
      axi_check(active_addr(e, 0));
      axi_check(active_addr(e, vif.slots - 1));
      axi_check(active_addr(e, vif.slots / 2));
    end
    axi_check(ADDR_CHANGEOVER);
    wait_frames(2);
  endtask

  //--------------------------------------------------------------------------------------------
  // Egress after BIST runs that end at five places in the frame: idle through the whole last held frame, then
  // the maps' traffic byte for byte
  localparam int TAIL_RUNS = 5;
  localparam int TAIL_STEP = 13;
  localparam int TAIL_SOURCES = 4;

  task test_bist_egress();
    longint busy_at;
    longint done_at;
    logic [31:0] result;
    int first_run;
    int slot_first;
    int slot_last;

    // Frame every port, with offsets 0 to 4 and random bytes
    for (int p = 0; p < 12; p++) vif.port_offset[p] = p % 5;
    startup();
    axi_write(ADDR_IDLE_BYTE, 32'h3C);
    plan_tail();
    load_and_switch();
    wait_frames(2);

    first_run = model.ends.size();
    for (int run = 0; run < TAIL_RUNS; run++) begin
      wait_slot((run * TAIL_STEP) % vif.slots);
      bist_start(busy_at);
      bist_finish(busy_at, 1, 12'h000, result, done_at, 1);
      slot_first = int'((end_first - vif.gen_frame_cycle) % vif.slots);
      slot_last = int'((end_last - vif.gen_frame_cycle) % vif.slots);
      if (slot_first < 0) slot_first += vif.slots;
      if (slot_last < 0) slot_last += vif.slots;
      note($sformatf("run %0d ended between cycles %0d and %0d, slots %0d to %0d", run, end_first, end_last, slot_first,
                     slot_last));
      wait_frames(4);
    end

    // Let the model pass the frames after the last run
    wait_cycles(LAG + 2 * SETTLE + 24);
    if (model.ends.size() != first_run + TAIL_RUNS)
      error($sformatf("bench: the model holds %0d run ends, expected %0d", model.ends.size() - first_run, TAIL_RUNS));
    for (int run = first_run; run < model.ends.size(); run++) begin
      bist_end_t item;
      item = model.ends[run];
      if (item.released < 0) begin
        error($sformatf("run %0d: no egress frame carried traffic after the run", run - first_run));
        continue;
      end
      note($sformatf("run %0d: %0d frames held whole after the end window opened, %0d open, traffic from the frame at cycle %0d, %0d of its bytes checked",
                     run - first_run, item.held_frames, item.open_frames, item.released, item.data_bytes));
      if (item.held_frames < 2) error($sformatf("run %0d: %0d whole egress frames held after the run, expected 2 or more", run - first_run, item.held_frames));
      if (item.data_bytes != 4 * vif.slots)
        error($sformatf("run %0d: %0d data bytes checked in the first traffic frame, expected %0d", run - first_run,
                        item.data_bytes, 4 * vif.slots));
    end
  endtask

  // Equip every entry; the last slots of every port take early ingress slots, which a run leaves with BIST data
  function void plan_tail();
    for (int e = 0; e < 4; e++)
      for (int s = 0; s < 64; s++)
        if (s >= vif.slots) plan[e][s] = ENTRY_RESET;
        else if (s >= vif.slots - TAIL_SOURCES) plan[e][s] = make_entry(0, (3 * e + s) % 12, vif.slots - 1 - s);
        else plan[e][s] = make_entry(0, $urandom_range(11), $urandom_range(vif.slots - 1));
  endfunction

  //--------------------------------------------------------------------------------------------
  // Egress after BIST runs with a reference that restarts the counter early or late in a frame after the run's end.
  // The model holds every egress frame whole until both pages have been written whole by frames begun after the
  // end, then checks traffic byte for byte; no egress byte may be a word that the run left. Each run is planned to
  // end at a slot of a generator frame (A), and the reference that ends frame A + 1 or A + 2 is moved to come 3 to
  // SLOTS - 1 cycles after the one before it. The first run has no restart and gives the run's length.
  localparam int RESTART_RUNS = 8;
  localparam int RESTART_MARGIN = 2;

  // Frame after A whose reference is moved (0: none), cycles from its reference to the next one, and the slot
  // of A at which the end window is planned to be centred, each as a share of SLOTS where it scales with it
  function void restart_case(int run, output int frame, output int period, output int end_slot);
    int half;
    half = vif.slots / 2;
    frame = 1;
    end_slot = 30;
    case (run)
      0: begin frame = 0; period = vif.slots; end
      1: period = 17;
      2: period = 3;
      3: period = half;
      4: period = half + 1;
      5: period = vif.slots - 1;
      6: begin frame = 2; period = half + 1; end_slot = vif.slots - 11; end
      default: begin frame = 2; period = 9; end_slot = vif.slots - 11; end
    endcase
  endfunction

  // Set by the test before a run: the frame after A whose reference is moved, and the period it gets
  int  restart_frame = 0;
  int  restart_period = 0;
  bit  restart_planned = 0;
  bit  restart_wanted = 0;

  // Called as soon as the end window is known: find frame A, which holds the window's start away from its
  // reference, and move the reference that ends frame A + restart_frame (the period of a frame is taken at its own
  // reference). The end may lie in frame A + 1 where the window runs on into it; the model takes either.
  task restart_reference();
    int     end_frame_index;
    longint end_frame_start;
    restart_planned = 0;
    end_frame_index = int'(vif.gen_frames);
    end_frame_start = vif.gen_frame_cycle;
    while (end_frame_start > end_first) begin
      end_frame_index--;
      end_frame_start -= vif.slots;
    end
    note($sformatf("end window at slots %0d to %0d of generator frame %0d", end_first - end_frame_start,
                   end_last - end_frame_start, end_frame_index));
    if (restart_frame == 0) begin
      restart_planned = 1;
      return;
    end
    if (end_first - end_frame_start < RESTART_MARGIN) return;
    while (vif.gen_frames < end_frame_index + restart_frame - 1) wait_slot(0);
    if (vif.gen_frames != end_frame_index + restart_frame - 1) begin
      note($sformatf("the end was seen in generator frame %0d, too late for frame %0d", vif.gen_frames,
                     end_frame_index + restart_frame));
      return;
    end
    vif.gen_next_period = restart_period;
    restart_planned = 1;
    note($sformatf("the reference after frame A + %0d comes %0d cycles after its own (%s)", restart_frame,
                   restart_period, (restart_period <= vif.slots / 2) ? "early, the page is kept" : "late, the page changes"));
  endtask

  task test_bist_restart();
    longint busy_at;
    longint done_at;
    longint wait_at;
    logic [31:0] result;
    int first_run;
    int end_slot;
    int length;
    int planned;

    for (int p = 0; p < 12; p++) vif.port_offset[p] = p % 5;
    startup();
    axi_write(ADDR_IDLE_BYTE, 32'h3C);
    plan_restart();
    load_and_switch();
    wait_frames(2);

    first_run = model.ends.size();
    length = -1;
    planned = 0;
    for (int run = 0; run < RESTART_RUNS; run++) begin
      restart_case(run, restart_frame, restart_period, end_slot);
      // Start so that the end window is centred on end_slot of its frame
      if (length < 0) wait_slot(0);
      else wait_slot(((end_slot - length) % vif.slots + vif.slots) % vif.slots);
      wait_at = vif.cycle;
      note($sformatf("run %0d", run));
      bist_start(busy_at);
      restart_wanted = 1;
      bist_finish(busy_at, 1, 12'h000, result, done_at, 1, 8);
      restart_wanted = 0;
      if (length < 0) length = int'((end_first + end_last) / 2 - wait_at);
      if (restart_planned) planned++;
      else error($sformatf("bench: run %0d: the planned case was not met", run));
      wait_frames(6);
    end

    // Let the model pass the frames after the last run
    wait_cycles(LAG + 2 * SETTLE + 24);
    if (planned != RESTART_RUNS) error($sformatf("bench: %0d of %0d cases met", planned, RESTART_RUNS));
    if (model.ends.size() != first_run + RESTART_RUNS)
      error($sformatf("bench: the model holds %0d run ends, expected %0d", model.ends.size() - first_run, RESTART_RUNS));
    for (int run = first_run; run < model.ends.size(); run++) begin
      bist_end_t item;
      item = model.ends[run];
      if (item.released < 0) begin
        error($sformatf("run %0d: no egress frame carried traffic after the run", run - first_run));
        continue;
      end
      note($sformatf("run %0d: %0d frames held whole after the end window opened, %0d open, traffic from the frame at cycle %0d, %0d of its bytes checked",
                     run - first_run, item.held_frames, item.open_frames, item.released, item.data_bytes));
      if (item.held_frames < 2) error($sformatf("run %0d: %0d whole egress frames held after the run, expected 2 or more",
                                                run - first_run, item.held_frames));
      if (item.data_bytes != 4 * vif.slots)
        error($sformatf("run %0d: %0d data bytes checked in the first traffic frame, expected %0d", run - first_run,
                        item.data_bytes, 4 * vif.slots));
    end
  endtask

  // Equip every entry, egress slot s taking ingress slot s, so that every word of the read page goes out
  function void plan_restart();
    for (int e = 0; e < 4; e++)
      for (int s = 0; s < 64; s++)
        if (s >= vif.slots) plan[e][s] = ENTRY_RESET;
        else plan[e][s] = make_entry(0, (3 * e + s) % 12, s);
  endfunction

  //--------------------------------------------------------------------------------------------
  // aresetn pulses between two aclk edges, each after an access or half a write, with the next access offered
  // as aresetn rises
  localparam real PULSE_START_NS = 1.5;
  localparam real PULSE_LOW_NS = 11.0;
  localparam int  PULSE_READY_EDGES = 3;
  localparam int  PULSE_QUIET_EDGES = 8;

  task test_aresetn_pulse();
    logic [31:0] entry;
    logic [31:0] other;
    longint accepted;
    startup();
    plan_random(0);
    load_and_switch();
    wait_frames(1);

    note("whole write accepted, BREADY low, then the pulse; a read offered as aresetn rises");
    entry = make_entry(0, 7, 30);
    pulse_write_start(shadow_addr(0, 30), entry, 3'b011, accepted);
    bus_short_pulse();
    reg_shadow[0][30] = entry;
    model.shadow_write(accepted, accepted, accepted + 12, 0, 30, entry, 4'hF, 0);
    pulse_next_read(ADDR_FRAME_SLOTS);
    pulse_quiet("the write");
    axi_check(shadow_addr(0, 30));

    note("read accepted, RREADY low, then the pulse; a whole write offered as aresetn rises");
    wait_quiet();
    post_edge();
    vif.axi_araddr = ADDR_DESIGN_ID;
    vif.axi_arvalid = 1'b1;
    wait_ready(2, accepted);
    bus_short_pulse();
    entry = make_entry(0, 8, 31);
    pulse_next_write(shadow_addr(1, 30), entry, 3'b011);
    pulse_quiet("the read");
    axi_check(shadow_addr(1, 30));

    note("write address accepted alone, then the pulse; a read offered as aresetn rises");
    entry = make_entry(0, 9, 32);
    pulse_write_start(shadow_addr(2, 30), entry, 3'b001, accepted);
    bus_short_pulse();
    pulse_next_read(shadow_addr(2, 30));
    note("the data alone must not pair with the address that the pulse dropped");
    pulse_next_write(shadow_addr(2, 31), entry, 3'b010);
    axi_check(shadow_addr(2, 30));
    axi_check(shadow_addr(2, 31));

    note("write data accepted alone, then the pulse; a read offered as aresetn rises");
    entry = make_entry(0, 10, 33);
    other = make_entry(0, 11, 34);
    pulse_write_start(shadow_addr(3, 30), entry, 3'b010, accepted);
    bus_short_pulse();
    pulse_next_read(shadow_addr(3, 30));
    note("the address alone must not pair with the data that the pulse dropped");
    pulse_next_write(shadow_addr(3, 30), other, 3'b001);
    axi_check(shadow_addr(3, 30));

    wait_frames(1);
    for (int e = 0; e < 4; e++) axi_check(active_addr(e, 30));
  endtask

  // Offer the address (bit 0), the data (bit 1) or both of a write with BREADY low, and wait for the handshakes
  task pulse_write_start(logic [11:0] addr, logic [31:0] data, logic [2:0] parts, output longint accepted);
    longint address_at;
    longint data_at;
    wait_quiet();
    post_edge();
    address_at = 0;
    data_at = 0;
    vif.axi_bready = 1'b0;
    if (parts[0]) begin
      vif.axi_awaddr = addr;
      vif.axi_awvalid = 1'b1;
    end
    if (parts[1]) begin
      vif.axi_wdata = data;
      vif.axi_wstrb = 4'hF;
      vif.axi_wvalid = 1'b1;
    end
    fork
      if (parts[0]) wait_ready(0, address_at);
      if (parts[1]) wait_ready(1, data_at);
    join
    accepted = (address_at > data_at) ? address_at : data_at;
  endtask

  // Pull aresetn low from PULSE_START_NS after the last aclk edge for PULSE_LOW_NS, which holds no rising aclk
  // edge, and return as it rises
  task bus_short_pulse();
    realtime since;
    since = $realtime - vif.aclk_rose;
    if (since > PULSE_START_NS) error($sformatf("bench: aresetn pulse due %0.3f ns after the edge, now %0.3f ns", PULSE_START_NS, since));
    else #(PULSE_START_NS - since);
    vif.aresetn = 1'b0;
    #(PULSE_LOW_NS);
    vif.aresetn = 1'b1;
    last_post_edge = -1.0;
    note($sformatf("aresetn low for %0.1f ns from %0.1f ns after an aclk edge, %0.3f ns before the next", PULSE_LOW_NS,
                   PULSE_START_NS, vif.aclk_rose + vif.aclk_period - $realtime));
  endtask

  // Wait for the handshakes of the parts offered (bit 0 address, bit 1 data, bit 2 read), each at most edges aclk
  // edges from now. A response that shows meanwhile belongs to no access: the bus monitor reports it, and it is
  // taken here so that the test goes on.
  task pulse_accept(logic [2:0] parts, int edges, string what, output bit taken, output longint accepted,
                               output int waited);
    logic [2:0] waiting;
    logic [2:0] ready;
    waiting = parts;
    waited = 0;
    while (waiting != 3'b000 && waited < edges) begin
      pre_edge();
      waited++;
      ready = {vif.axi_arready === 1'b1, vif.axi_wready === 1'b1, vif.axi_awready === 1'b1};
      if (vif.axi_bvalid === 1'b1 || vif.axi_rvalid === 1'b1) begin
        note($sformatf("%s taken while %s waits after the aresetn pulse", vif.axi_bvalid === 1'b1 ? "BVALID" : "RVALID", what));
        vif.axi_bready = vif.axi_bvalid;
        vif.axi_rready = vif.axi_rvalid;
      end
      post_edge();
      if (waiting[0] && ready[0]) vif.axi_awvalid = 1'b0;
      if (waiting[1] && ready[1]) vif.axi_wvalid = 1'b0;
      if (waiting[2] && ready[2]) vif.axi_arvalid = 1'b0;
      waiting &= ~ready;
      vif.axi_bready = 1'b0;
      vif.axi_rready = 1'b0;
    end
    settle();
    taken = (waiting == 3'b000);
    accepted = vif.cycle;
  endtask

  // Wait at most RESPONSE_LIMIT aclk cycles for the response of an accepted access
  task pulse_response(bit read, string what, output bit shown, output logic [1:0] resp, output logic [31:0] data,
                                 output longint answered);
    shown = 0;
    resp = 2'bxx;
    data = 'x;
    if (read) vif.axi_rready = 1'b1;
    else vif.axi_bready = 1'b1;
    for (int waited = 0; waited < RESPONSE_LIMIT && !shown; waited++) begin
      pre_edge();
      if (read ? vif.axi_rvalid === 1'b1 : vif.axi_bvalid === 1'b1) begin
        shown = 1;
        resp = read ? vif.axi_rresp : vif.axi_bresp;
        data = read ? vif.axi_rdata : 32'h0;
      end
      post_edge();
    end
    settle();
    answered = vif.cycle;
    vif.axi_rready = 1'b0;
    vif.axi_bready = 1'b0;
    if (!shown) error($sformatf("no response to %s within %0d aclk cycles", what, RESPONSE_LIMIT));
  endtask

  // Offer a read at once; it must be taken within three aclk edges and answered normally
  task pulse_next_read(logic [11:0] addr);
    bit taken;
    bit shown;
    longint accepted;
    longint answered;
    logic [1:0] resp;
    logic [31:0] data;
    int edges;
    string what;
    what = $sformatf("the read of 0x%03h", addr);
    vif.axi_araddr = addr;
    vif.axi_arvalid = 1'b1;
    pulse_accept(3'b100, PULSE_READY_EDGES, what, taken, accepted, edges);
    if (taken) begin
      note($sformatf("%s taken at aclk edge %0d after aresetn rose", what, edges));
    end else begin
      error($sformatf("%s offered as aresetn rose not accepted within %0d aclk edges", what, PULSE_READY_EDGES));
      pulse_accept(3'b100, RESET_READY_LIMIT, what, taken, accepted, edges);
      if (!taken) begin
        bus_recover(what);
        return;
      end
    end
    pulse_response(1, what, shown, resp, data, answered);
    if (shown) read_done(addr, data, resp, accepted, answered);
  endtask

  // Offer a write's address (bit 0), data (bit 1) or both at once. An access completed by both parts must be
  // taken within three aclk edges and answered normally. A lone part must get no response: it may be taken and
  // must wait for the other, which is offered after PULSE_QUIET_EDGES edges.
  task pulse_next_write(logic [11:0] addr, logic [31:0] data, logic [2:0] parts);
    bit taken;
    bit shown;
    longint accepted;
    longint answered;
    logic [1:0] resp;
    logic [31:0] unused;
    int edges;
    string what;
    what = $sformatf("the write of 0x%03h", addr);
    vif.axi_awaddr = addr;
    vif.axi_wdata = data;
    vif.axi_wstrb = 4'hF;
    if (parts[0]) vif.axi_awvalid = 1'b1;
    if (parts[1]) vif.axi_wvalid = 1'b1;
    if (parts != 3'b011) begin
      align();
      pulse_accept(parts, RESET_READY_LIMIT, what, taken, accepted, edges);
      if (!taken) error($sformatf("the lone %s half of %s not accepted", parts[0] ? "address" : "data", what));
      for (int waited = 0; waited < PULSE_QUIET_EDGES; waited++) begin
        pre_edge();
        if (vif.axi_bvalid === 1'b1) begin
          error($sformatf("BVALID for the lone %s half of %s: it paired with the half that the aresetn pulse dropped",
                          parts[0] ? "address" : "data", what));
          vif.axi_bready = 1'b1;
        end
        post_edge();
        vif.axi_bready = 1'b0;
      end
      parts = ~parts & 3'b011;
      if (parts[0]) vif.axi_awvalid = 1'b1;
      if (parts[1]) vif.axi_wvalid = 1'b1;
    end
    pulse_accept(parts, PULSE_READY_EDGES, what, taken, accepted, edges);
    if (taken) begin
      note($sformatf("%s taken at aclk edge %0d", what, edges));
    end else begin
      error($sformatf("%s offered after the aresetn pulse not accepted within %0d aclk edges", what, PULSE_READY_EDGES));
      pulse_accept(parts, RESET_READY_LIMIT, what, taken, accepted, edges);
      if (!taken) begin
        bus_recover(what);
        return;
      end
    end
    pulse_response(0, what, shown, resp, unused, answered);
    if (shown) write_done(addr, data, 4'hF, resp, accepted, answered, 1);
  endtask

  // Wait a while for a response to the access that the pulse met; the bus monitor reports one that comes
  task pulse_quiet(string what);
    for (int waited = 0; waited < PULSE_QUIET_EDGES; waited++) begin
      pre_edge();
      if (vif.axi_bvalid === 1'b1 || vif.axi_rvalid === 1'b1) begin
        note($sformatf("%s taken after the aresetn pulse, for %s that it met", vif.axi_bvalid === 1'b1 ? "BVALID" : "RVALID", what));
        vif.axi_bready = 1'b1;
        vif.axi_rready = 1'b1;
      end
      post_edge();
      vif.axi_bready = 1'b0;
      vif.axi_rready = 1'b0;
    end
  endtask

  // Give up on a hung slave: drop every valid and hold aresetn over two aclk edges, so that the test goes on
  task bus_recover(string what);
    error($sformatf("the slave hangs on %s; aresetn held over two aclk edges to go on", what));
    vif.axi_awvalid = 1'b0;
    vif.axi_wvalid = 1'b0;
    vif.axi_arvalid = 1'b0;
    bus_reset(1);
    repeat (3) post_edge();
    vif.aresetn = 1'b1;
    repeat (RESET_READY_LIMIT + 2) post_edge();
  endtask

  //--------------------------------------------------------------------------------------------
  // FORCE_IDLE: ports forced and released at their edge, through a changeover, an idle byte change and rst_n
  task test_force_idle();
    logic [31:0] data;
    logic [1:0] resp;
    longint accepted;
    longint answered;
    longint counted[4];

    // Keep traffic bytes below 0x80 and idle bytes above, so that every forced byte differs from traffic
    vif.low_bytes = 1;
    startup();
    idcode_check("at start");
    axi_check(ADDR_FORCE_IDLE);
    axi_write(ADDR_IDLE_BYTE, 32'hA5);
    plan_random(0);
    load_and_switch();
    wait_frames(2);

    note("port 2 forced and released in mid-traffic, the data three aclk cycles after the address, then the other way");
    wait_slot(20);
    force_write(32'h4, 4'hF, 0, 3);
    wait_frames(1);
    wait_slot(37);
    force_write(32'h0, 4'hF, 4, 0);
    wait_frames(1);

    note("all four ports forced in one write, released in another");
    wait_slot(5);
    force_write(32'hF);
    wait_cycles(90);
    force_write(32'h0);
    wait_cycles(40);
    note("ports 0 and 2 forced, then 1 and 3 in the write that releases 0 and 2");
    force_write(32'h5);
    wait_cycles(70);
    force_write(32'hA);
    wait_cycles(30);
    force_write(32'h0);
    wait_frames(1);

    note("writes without byte lane 0 complete and change nothing");
    force_write(32'h3);
    force_write(32'hFFFF_FFFC, 4'b1110);
    axi_check(ADDR_FORCE_IDLE);
    force_write(32'h0, 4'b0000);
    axi_check(ADDR_FORCE_IDLE);
    force_write(32'h0000_000C, 4'b1000);
    axi_check(ADDR_FORCE_IDLE);

    note("read-back: bits 3:0 as written, bits 31:4 read 0");
    force_write(32'hFFFF_FFF9);
    axi_check(ADDR_FORCE_IDLE);
    force_write(32'h5A5A_5A56, 4'b0001);
    axi_check(ADDR_FORCE_IDLE + 12'h3);
    force_write(32'h0);
    axi_check(ADDR_FORCE_IDLE);
    wait_frames(1);

    note("changeover while port 1 is forced");
    force_write(32'h2);
    plan_moved();
    load_and_switch();
    axi_check(ADDR_FORCE_IDLE);
    for (int e = 0; e < 4; e++) begin
      axi_check(active_addr(e, 0));
      axi_check(active_addr(e, vif.slots - 1));
    end
    wait_frames(1);
    force_write(32'h0);
    wait_frames(2);

    note("IDLE_BYTE changed while port 3 is forced");
    force_write(32'h8);
    wait_frames(1);
    axi_write(ADDR_IDLE_BYTE, 32'hC3);
    axi_check(ADDR_IDLE_BYTE);
    axi_check(ADDR_FORCE_IDLE);
    wait_cycles(vif.slots + 16);
    forced_bytes(3, 8'hC3, vif.slots);
    force_write(32'h0);
    wait_frames(1);

    note("rst_n while ports 1 and 3 are forced");
    force_write(32'hA);
    wait_frames(1);
    core_reset_assert();
    wait_cycles(30);
    core_reset_release();
    note("FORCE_IDLE read in the first aclk cycle after rst_n rises");
    axi_read_timed(ADDR_FORCE_IDLE, 0, data, resp, accepted, answered);
    read_done(ADDR_FORCE_IDLE, data, resp, accepted, answered);
    note($sformatf("read taken %0d cycles after rst_n rose", accepted - release_cycle));
    if (accepted - release_cycle > 18) error("AXI ready low for more than eight aclk cycles after rst_n rose");
    axi_check(ADDR_IDLE_BYTE);
    wait_frames(1);

    note("maps loaded again: every port carries traffic");
    axi_write(ADDR_IDLE_BYTE, 32'h96);
    plan_random(0);
    load_and_switch();
    for (int e = 0; e < 4; e++) counted[e] = model.port_bytes[e];
    wait_frames(5);
    for (int e = 0; e < 4; e++)
      if (model.port_bytes[e] - counted[e] < vif.slots)
        error($sformatf("egress %0d carried %0d checked data bytes after the reset and a changeover", e,
                        model.port_bytes[e] - counted[e]));
    note("aresetn while ports 1 and 2 are forced leaves them forced");
    force_write(32'h6);
    post_edge();
    bus_reset(0);
    bus_release_and_read(ADDR_FORCE_IDLE);
    wait_frames(1);
    force_write(32'h0);
    axi_check(ADDR_FORCE_IDLE);
    idcode_check("after rst_n");
    wait_frames(1);
    $display("FIGURE force_idle_edge %0d", force_edge);
  endtask

  // Write FORCE_IDLE, address and data after their own delays in aclk cycles, and check each port whose bit
  // changed at the third and fourth clk edges after the edge that completes the write: the third edge launches
  // a byte of the old setting, the fourth one of the new
  task force_write(logic [31:0] value, logic [3:0] strb = 4'hF, int aw_wait = 0, int w_wait = 0);
    logic [3:0] previous;
    logic [1:0] resp;
    longint accepted;
    longint answered;
    logic [7:0] old_byte;
    logic [7:0] new_byte;
    int edge_seen;
    string ports;
    previous = reg_force;
    axi_write_timed(ADDR_FORCE_IDLE, value, strb, aw_wait, w_wait, 0, resp, accepted, answered);
    write_done(ADDR_FORCE_IDLE, value, strb, resp, accepted, answered, 1);
    while (model.recorded < accepted + FORCE_DELAY + 4) @(negedge vif.clk);
    ports = "";
    for (int e = 0; e < 4; e++) begin
      if (previous[e] == reg_force[e]) continue;
      // Measure the first edge whose byte follows the new setting, the same for every port and write
      edge_seen = 0;
      for (int edge_index = 1; edge_index <= FORCE_DELAY + 4 && edge_seen == 0; edge_index++)
        if ((model.egress_byte(accepted + edge_index, e) === reg_idle) === reg_force[e]) edge_seen = edge_index;
      if (force_edge == 0) force_edge = edge_seen;
      else if (edge_seen != force_edge)
        error($sformatf("egress %0d followed FORCE_IDLE at clk edge %0d, earlier writes at edge %0d", e, edge_seen, force_edge));
      old_byte = model.egress_byte(accepted + FORCE_DELAY - 1, e);
      new_byte = model.egress_byte(accepted + FORCE_DELAY, e);
      if ((old_byte === reg_idle) !== previous[e] || (new_byte === reg_idle) !== reg_force[e])
        error($sformatf("egress %0d sent 0x%02h and 0x%02h at clk edges 3 and 4 after FORCE_IDLE went from %b to %b (idle byte 0x%02h)",
                        e, old_byte, new_byte, previous, reg_force, reg_idle));
      ports = {ports, $sformatf(" %0d", e)};
    end
    settle();
    if (ports == "") note($sformatf("FORCE_IDLE write of 0x%08h, lanes %b: no port changed", value, strb));
    else note($sformatf("FORCE_IDLE %b to %b: ports%s changed at clk edge 4", previous, reg_force, ports));
  endtask

  // Check that an egress port sent only the given byte over the last cycles, and no other port did
  task forced_bytes(int egress, logic [7:0] value, int cycles);
    logic [7:0] seen;
    for (longint cycle = model.recorded - cycles + 1; cycle <= model.recorded; cycle++)
      for (int e = 0; e < 4; e++) begin
        seen = model.egress_byte(cycle, e);
        if ((seen === value) != (e == egress))
          error($sformatf("egress %0d sent 0x%02h at cycle %0d while only egress %0d is forced to 0x%02h", e, seen, cycle,
                          egress, value));
      end
    settle();
  endtask

  // Give every entry of the plan a source other than the one in the shadow map
  function void plan_moved();
    plan_random(0);
    for (int e = 0; e < 4; e++)
      for (int s = 0; s < vif.slots; s++)
        if (plan[e][s] === reg_shadow[e][s])
          plan[e][s] = make_entry(0, (int'(plan[e][s][11:8]) + 1) % 12, int'(plan[e][s][5:0]));
  endfunction

  // Read IDCODE through the TAP; its version field is the revision
  task idcode_check(string when);
    logic [63:0] data_out;
    tap_ir(IR_IDCODE);
    tap_dr(32, 64'h0, data_out);
    if (data_out[31:0] !== IDCODE)
      error($sformatf("IDCODE %s read 0x%08h, expected 0x%08h", when, data_out[31:0], IDCODE));
    else note($sformatf("IDCODE %s 0x%08h, revision %0d", when, data_out[31:0], data_out[31:28]));
  endtask
