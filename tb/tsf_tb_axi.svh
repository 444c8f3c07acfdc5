// AXI4-Lite master, bus monitor and register expectations of the testbench

  // Limits in aclk cycles: ready of an idle slave, and the response after acceptance
  localparam int READY_LIMIT = 8;
  localparam int RESPONSE_LIMIT = 10;
  localparam int RESET_READY_LIMIT = 16;

  longint      last_write_answered = 0;
  realtime     last_post_edge = -1.0;

  // Register contents that only the bus changes
  logic [31:0] reg_shadow[4][64];
  logic [7:0]  reg_idle = 8'h00;
  logic [3:0]  reg_force = 4'h0;
  int          force_edge = 0;
  bit          shadow_open[4][64];

  // BIST_DIAG as the last run left it; open while a requested run has not been seen to start
  logic [31:0] diag_expect = '0;
  bit          diag_open = 0;

  function void clear_bus_registers();
    for (int e = 0; e < 4; e++)
      for (int s = 0; s < 64; s++) begin
        reg_shadow[e][s] = ENTRY_RESET;
        shadow_open[e][s] = 0;
      end
    reg_idle = 8'h00;
    reg_force = 4'h0;
    diag_expect = '0;
  endfunction

  // Sample points: mid-cycle before an aclk edge, and just after the edge
  task pre_edge();
    do @(negedge vif.clk); while (vif.aclk !== 1'b0);
  endtask

  task post_edge();
    @(posedge vif.aclk);
    #(vif.drive_ns);
    last_post_edge = $realtime;
  endtask

  // Start an access at the next post-edge point, unless the bench stands on one
  task align();
    if ($realtime != last_post_edge) post_edge();
  endtask

  function bit slave_live();
    return vif.live_cycles > RESET_READY_LIMIT;
  endfunction

  // Address map
  function void decode(logic [11:0] addr, output bit readable, output bit writable);
    logic [11:0] word;
    word = addr & 12'hFFC;
    readable = 0;
    writable = 0;
    case (word)
      ADDR_DESIGN_ID, ADDR_FRAME_SLOTS, ADDR_OFFSETS_LOW, ADDR_OFFSETS_HIGH, ADDR_BIST_STATUS, ADDR_BIST_DIAG: readable = 1;
      ADDR_CHANGEOVER, ADDR_IDLE_BYTE, ADDR_ALARMS, ADDR_FORCE_IDLE: begin
        readable = 1;
        writable = 1;
      end
      default: begin
        if (word >= 12'h400 && word < 12'h800 && int'(word[7:2]) < vif.slots) begin
          readable = 1;
          writable = 1;
        end
        if (word >= 12'h800 && word < 12'hC00 && int'(word[7:2]) < vif.slots) readable = 1;
      end
    endcase
  endfunction

  function logic [11:0] shadow_addr(int egress, int slot);
    return 12'h400 + 12'(egress * 256) + 12'(slot * 4);
  endfunction

  function logic [11:0] active_addr(int egress, int slot);
    return 12'h800 + 12'(egress * 256) + 12'(slot * 4);
  endfunction

  // Wait for one request channel's handshake, then drop its valid
  task wait_ready(int channel, output longint at);
    int waited;
    bit ready;
    waited = 0;
    forever begin
      pre_edge();
      case (channel)
        0: ready = (vif.axi_awready === 1'b1);
        1: ready = (vif.axi_wready === 1'b1);
        default: ready = (vif.axi_arready === 1'b1);
      endcase
      if (ready) break;
      if (slave_live() && !vif.owe_b && !vif.owe_r) waited++;
      if (waited == READY_LIMIT) error($sformatf("AXI %s ready late", channel == 0 ? "AW" : channel == 1 ? "W" : "AR"));
      post_edge();
    end
    post_edge();
    at = vif.cycle;

    // Drop the valid and change the payload, which the slave must have taken at the handshake
    case (channel)
      0: begin
        vif.axi_awvalid = 1'b0;
        vif.axi_awaddr = 12'($urandom());
      end
      1: begin
        vif.axi_wvalid = 1'b0;
        vif.axi_wdata = $urandom();
        vif.axi_wstrb = 4'($urandom());
      end
      default: begin
        vif.axi_arvalid = 1'b0;
        vif.axi_araddr = 12'($urandom());
      end
    endcase
  endtask

  // Wait for a response, holding its ready low for hold aclk cycles after it shows
  task wait_response(bit read, int hold, output logic [1:0] resp, output logic [31:0] data,
                               output longint at);
    int waited;
    int shown;
    waited = 0;
    shown = 0;
    if (read) vif.axi_rready = (hold == 0);
    else vif.axi_bready = (hold == 0);
    forever begin
      pre_edge();
      if (read ? vif.axi_rvalid === 1'b1 : vif.axi_bvalid === 1'b1) begin
        if (read ? vif.axi_rready : vif.axi_bready) begin
          resp = read ? vif.axi_rresp : vif.axi_bresp;
          data = read ? vif.axi_rdata : 32'h0;
          break;
        end
        shown++;
      end else if (slave_live()) begin
        waited++;
        if (waited == RESPONSE_LIMIT) error($sformatf("AXI %s response late", read ? "read" : "write"));
      end
      post_edge();
      if (shown >= hold) begin
        if (read) vif.axi_rready = 1'b1;
        else vif.axi_bready = 1'b1;
      end
    end
    post_edge();
    at = vif.cycle;
    vif.axi_rready = 1'b0;
    vif.axi_bready = 1'b0;
  endtask

  // One write: address and data after their own delays in aclk cycles
  task axi_write_timed(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int aw_wait, int w_wait,
                                 int b_hold, output logic [1:0] resp, output longint accepted, output longint answered);
    longint aw_at;
    longint w_at;
    logic [31:0] unused;
    align();
    fork
      begin
        repeat (aw_wait) post_edge();
        vif.axi_awaddr = addr;
        vif.axi_awvalid = 1'b1;
        wait_ready(0, aw_at);
      end
      begin
        repeat (w_wait) post_edge();
        vif.axi_wdata = data;
        vif.axi_wstrb = strb;
        vif.axi_wvalid = 1'b1;
        wait_ready(1, w_at);
      end
    join
    accepted = (aw_at > w_at) ? aw_at : w_at;
    wait_response(0, b_hold, resp, unused, answered);
    last_write_answered = answered;
  endtask

  task axi_read_timed(logic [11:0] addr, int r_hold, output logic [31:0] data, output logic [1:0] resp,
                                output longint accepted, output longint answered);
    align();
    vif.axi_araddr = addr;
    vif.axi_arvalid = 1'b1;
    wait_ready(2, accepted);
    wait_response(1, r_hold, resp, data, answered);
  endtask

  // What a completed write changes, in the bench and in the model
  function void write_done(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, logic [1:0] resp,
                                     longint accepted, longint answered, bit to_model);
    bit readable;
    bit writable;
    logic [11:0] word;
    int egress;
    int slot;
    decode(addr, readable, writable);
    word = addr & 12'hFFC;
    if (resp !== (writable ? 2'b00 : 2'b10)) begin
      error($sformatf("write of 0x%03h answered %b, expected %b", addr, resp, writable ? 2'b00 : 2'b10));
      return;
    end
    if (!writable) return;
    if (word == ADDR_CHANGEOVER && strb[0] && data[0]) begin
      if (to_model) model.request(accepted, accepted, answered, 0);
    end else if (word == ADDR_IDLE_BYTE && strb[0]) begin
      reg_idle = data[7:0];
      model.idle_change(accepted, answered + EGRESS_DELAY + 4, data[7:0]);
    end else if (word == ADDR_FORCE_IDLE && strb[0]) begin
      reg_force = data[3:0];
      model.force_change(accepted, data[3:0]);
    end else if (word == ADDR_ALARMS && (strb[0] || strb[1])) begin
      logic [12:0] mask;
      mask = data[12:0];
      if (!strb[0]) mask[7:0] = '0;
      if (!strb[1]) mask[12:8] = '0;
      if (mask != '0) model.alarm_clear(accepted, answered, mask);
    end else if (word >= 12'h400 && word < 12'h800) begin
      egress = int'(word[9:8]);
      slot = int'(word[7:2]);
      reg_shadow[egress][slot] = model.entry_write(reg_shadow[egress][slot], data, strb);
      if (to_model) model.shadow_write(accepted, accepted, answered, egress, slot, data, strb, 0);
    end
  endfunction

  // What a completed read must show
  function void read_done(logic [11:0] addr, logic [31:0] data, logic [1:0] resp, longint accepted,
                                    longint answered);
    bit readable;
    bit writable;
    logic [11:0] word;
    int egress;
    int slot;
    decode(addr, readable, writable);
    word = addr & 12'hFFC;
    if (!readable) begin
      if (resp !== 2'b10 || data !== 32'h0)
        error($sformatf("read of unmapped 0x%03h gave %b 0x%08h, expected SLVERR and 0", addr, resp, data));
      return;
    end
    if (resp !== 2'b00) begin
      error($sformatf("read of 0x%03h answered %b", addr, resp));
      return;
    end
    if ($isunknown(data)) error($sformatf("read of 0x%03h returned unknown bits 0x%08h", addr, data));
    case (word)
      ADDR_DESIGN_ID:
        if (data !== DESIGN_ID) error($sformatf("DESIGN_ID read 0x%08h", data));
      ADDR_FRAME_SLOTS:
        if (data !== 32'(vif.slots)) error($sformatf("FRAME_SLOTS read 0x%08h, expected %0d", data, vif.slots));
      ADDR_IDLE_BYTE:
        if (data !== {24'h0, reg_idle}) error($sformatf("IDLE_BYTE read 0x%08h, expected 0x%02h", data, reg_idle));
      ADDR_FORCE_IDLE:
        if (data !== {28'h0, reg_force}) error($sformatf("FORCE_IDLE read 0x%08h, expected 0x%08h", data, {28'h0, reg_force}));
      ADDR_BIST_STATUS:
        if (data[31:16] !== 16'h0 || data[3] !== 1'b0) error($sformatf("BIST_STATUS read 0x%08h, reserved bits set", data));
      ADDR_BIST_DIAG: begin
        if (data[30:28] !== 3'b000) error($sformatf("BIST_DIAG read 0x%08h, reserved bits set", data));
        if (!diag_open && data !== diag_expect)
          error($sformatf("BIST_DIAG read %s, expected %s", diag_text(data), diag_text(diag_expect)));
      end
      ADDR_CHANGEOVER, ADDR_ALARMS, ADDR_OFFSETS_LOW, ADDR_OFFSETS_HIGH:
        model.check_read(word, data, accepted, answered, last_write_answered + 1);
      default: begin
        egress = int'(word[9:8]);
        slot = int'(word[7:2]);
        if (word < 12'h800) begin
          if (!shadow_open[egress][slot] && data !== reg_shadow[egress][slot])
            error($sformatf("SHADOW_MAP(%0d, %0d) read 0x%08h, expected 0x%08h", egress, slot, data,
                            reg_shadow[egress][slot]));
        end else begin
          model.check_read(word, data, accepted, answered, last_write_answered + 1);
        end
      end
    endcase
  endfunction

  // Plain accesses
  task axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    longint accepted;
    longint answered;
    axi_write_timed(addr, data, strb, 0, 0, 0, resp, accepted, answered);
    write_done(addr, data, strb, resp, accepted, answered, 1);
  endtask

  task axi_read(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    longint accepted;
    longint answered;
    axi_read_timed(addr, 0, data, resp, accepted, answered);
    read_done(addr, data, resp, accepted, answered);
  endtask

  task axi_check(logic [11:0] addr);
    logic [31:0] data;
    axi_read(addr, data);
  endtask

  // Write one map entry, away from frame boundaries while a changeover waits
  task map_write(int egress, int slot, logic [31:0] entry);
    axi_write(shadow_addr(egress, slot), entry);
  endtask

  // Start a write early in the frame, so that it cannot straddle a boundary
  task wait_quiet();
    if (!(vif.gen_slot >= ZONE_AFTER + 1 && vif.gen_slot <= ZONE_AFTER + 4)) wait_slot(ZONE_AFTER + 2);
  endtask

  // Request a changeover and wait until the copy has been made
  task changeover();
    wait_quiet();
    axi_write(ADDR_CHANGEOVER, 32'h1);
    wait_slot(ZONE_AFTER + 4);
  endtask
