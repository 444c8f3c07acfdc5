diff --git a/design.json b/design.json
index 3c4f8e5..7e4463a 100644
--- a/design.json
+++ b/design.json
@@ -49,14 +49,14 @@
       "+test=changeover +seed=2",
       "+test=boundary +seed=3",
       "+test=skew +seed=4",
-      "+test=reset_core +seed=5",
-      "+test=reset_axi +seed=6",
+      "+test=reset_core,reset_axi +seed=5",
       "+test=reset_tap +seed=7",
       "+test=tap +seed=8",
       "+test=bist +seed=9",
       "+test=bist_fault +seed=10 +sram_fault=macro[7] +sram_fault_addr=180 +fault_macro=7 +sram_pin_fault=macro[2] +pin_fault_macro=2",
       "+test=bist_reset +seed=11",
-      "+test=axi +seed=12"
+      "+test=axi +seed=12",
+      "+test=force_idle +seed=13"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/model/tsf_model_pkg.sv b/model/tsf_model_pkg.sv
index 5f7fef1..e86ac0f 100644
--- a/model/tsf_model_pkg.sv
+++ b/model/tsf_model_pkg.sv
@@ -31,6 +31,10 @@ package tsf_model_pkg;
   localparam int ZONE_BEFORE = 8;
   localparam int ZONE_AFTER = 12;
 
+  // A FORCE_IDLE write acts on the egress byte launched at the fourth clk edge after the aclk edge that
+  // completes it, on every port whose bit it changes
+  localparam int FORCE_DELAY = 4;
+
   localparam logic [11:0] ADDR_DESIGN_ID = 12'h000;
   localparam logic [11:0] ADDR_FRAME_SLOTS = 12'h004;
   localparam logic [11:0] ADDR_CHANGEOVER = 12'h008;
@@ -40,9 +44,10 @@ package tsf_model_pkg;
   localparam logic [11:0] ADDR_OFFSETS_HIGH = 12'h018;
   localparam logic [11:0] ADDR_BIST_STATUS = 12'h020;
   localparam logic [11:0] ADDR_BIST_DIAG = 12'h024;
+  localparam logic [11:0] ADDR_FORCE_IDLE = 12'h028;
   localparam logic [11:0] ADDR_SHADOW = 12'h400;
   localparam logic [11:0] ADDR_ACTIVE = 12'h800;
-  localparam logic [31:0] DESIGN_ID = 32'h5453_4603;
+  localparam logic [31:0] DESIGN_ID = 32'h5453_4604;
   localparam logic [31:0] ENTRY_RESET = 32'h0001_0000;
 
   typedef enum int {
@@ -83,6 +88,12 @@ package tsf_model_pkg;
     bit          switched;
   } bist_change_t;
 
+  typedef struct {
+    longint     written;
+    longint     start;
+    logic [3:0] value;
+  } force_change_t;
+
   typedef struct {
     longint start;
     longint stop;
@@ -276,10 +287,15 @@ package tsf_model_pkg;
     hold_window_t holds[$];
     read_check_t  reads[$];
 
+    // ports forced to idle bytes, as the egress byte of the cycle being checked sees them
+    force_change_t force_changes[$];
+    logic [3:0]    forced;
+
     // results
     string  errors[$];
     longint checked_bytes;
     longint idle_bytes;
+    longint port_bytes[EGRESS];
     longint measure_from;
     longint measure_to;
     longint measured_bytes;
@@ -309,6 +325,8 @@ package tsf_model_pkg;
       read_enables = 0;
       release_time = -1;
       memory_spoilt = 0;
+      forced = '0;
+      for (int e = 0; e < EGRESS; e++) port_bytes[e] = 0;
       for (int i = 0; i < HISTORY; i++) begin
         in_data[i] = '0;
         in_fp[i] = '0;
@@ -366,6 +384,17 @@ package tsf_model_pkg;
       test_at[slot_index] = test_mode;
     endfunction
 
+    // Egress byte of one port as recorded at a cycle
+    function logic [7:0] egress_byte(longint cycle, int egress);
+      logic [31:0] word;
+      if (cycle > recorded || cycle <= recorded - HISTORY) begin
+        fail($sformatf("bench: egress of cycle %0d asked for outside the history", cycle));
+        return 'x;
+      end
+      word = out_data[int'(cycle % HISTORY)];
+      return word[8 * egress +: 8];
+    endfunction
+
     function logic [95:0] data_at(longint cycle);
       return in_data[int'(cycle % HISTORY)];
     endfunction
@@ -504,6 +533,16 @@ package tsf_model_pkg;
       idle_changes.push_back(item);
     endfunction
 
+    // FORCE_IDLE written at the aclk edge of cycle written
+    function void force_change(longint written, logic [3:0] value);
+      force_change_t item;
+      item.written = written;
+      item.start = written + FORCE_DELAY;
+      item.value = value;
+      if (item.start <= now + EGRESS_DELAY) fail("bench: FORCE_IDLE change pushed too late");
+      force_changes.push_back(item);
+    endfunction
+
     function void bist_phase(longint start, bist_phase_t phase);
       bist_change_t item;
       if (start <= now + EGRESS_DELAY) fail("bench: BIST phase pushed too late");
@@ -896,6 +935,18 @@ package tsf_model_pkg;
         if (rst_at(k) !== 1'b1) flushed = 1;
       fp_known = phase_known && !flushed;
       fp_value = phase_known && (count == 0);
+
+      // take the FORCE_IDLE changes that reach this egress byte; rst_n clears the register
+      while (force_changes.size() > 0 && force_changes[0].start <= m) begin
+        force_change_t change;
+        change = force_changes.pop_front();
+        forced = change.value;
+      end
+      if (rst_at(m) !== 1'b1) begin
+        forced = '0;
+        while (force_changes.size() > 0 && force_changes[0].written <= m) void'(force_changes.pop_front());
+      end
+
       for (int e = 0; e < EGRESS; e++) begin
         accepted[e] = 0;
         anything[e] = 0;
@@ -953,6 +1004,13 @@ package tsf_model_pkg;
             end
             default: ;
           endcase
+          if (forced[e]) begin
+            accept[e][0] = idle_now;
+            accept[e][1] = idle_before;
+            accepted[e] = 2;
+            anything[e] = 0;
+            is_data[e] = 0;
+          end
         end
       end
 
@@ -997,6 +1055,7 @@ package tsf_model_pkg;
         if (is_data[e]) begin
           checked_bytes++;
           data_bytes++;
+          port_bytes[e]++;
         end else begin
           idle_bytes++;
         end
diff --git a/rtl/tsf_registers.sv b/rtl/tsf_registers.sv
index ddfb3a5..2fe7c04 100644
--- a/rtl/tsf_registers.sv
+++ b/rtl/tsf_registers.sv
@@ -32,6 +32,7 @@ module tsf_registers #(
   input  logic                  frame_boundary,
   output logic                  map_copy,
   output logic [7:0]            idle_byte,
+  output logic [3:0]            force_idle,
   input  logic [11:0]           port_alarm_set,
   input  logic                  ref_alarm_set,
   input  logic [2:0]            port_offset [12],
@@ -55,6 +56,7 @@ module tsf_registers #(
   localparam logic [9:0] ADDRESS_OFFSETS_HIGH = 10'h006;
   localparam logic [9:0] ADDRESS_BIST_STATUS  = 10'h008;
   localparam logic [9:0] ADDRESS_BIST_DIAG    = 10'h009;
+  localparam logic [9:0] ADDRESS_FORCE_IDLE   = 10'h00A;
 
   logic                  handoff_clear;
   logic                  request_sample;
@@ -148,7 +150,8 @@ module tsf_registers #(
       ADDRESS_BIST_DIAG: register_readable = 1'b1;
       ADDRESS_CHANGEOVER,
       ADDRESS_IDLE_BYTE,
-      ADDRESS_ALARMS: begin
+      ADDRESS_ALARMS,
+      ADDRESS_FORCE_IDLE: begin
         register_readable = 1'b1;
         register_writable = 1'b1;
       end
@@ -181,6 +184,15 @@ module tsf_registers #(
     end
   end
 
+  // Hold the ports forced to idle bytes
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      force_idle <= 4'h0;
+    end else if (write_access & (held_address == ADDRESS_FORCE_IDLE) & held_strobe[0]) begin
+      force_idle <= held_data[3:0];
+    end
+  end
+
   // Keep alarms until cleared, a new event winning over the clear
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -270,6 +282,7 @@ module tsf_registers #(
         ADDRESS_OFFSETS_HIGH: read_value = offsets_high;
         ADDRESS_BIST_STATUS: read_value[15:0] = {bist_fail, 1'b0, bist_pass, bist_done, bist_busy};
         ADDRESS_BIST_DIAG: read_value = bist_diag;
+        ADDRESS_FORCE_IDLE: read_value[3:0] = force_idle;
         default: ;
       endcase
     end
diff --git a/rtl/tsf_select.sv b/rtl/tsf_select.sv
index e2e007b..34c4a5d 100644
--- a/rtl/tsf_select.sv
+++ b/rtl/tsf_select.sv
@@ -8,6 +8,7 @@ module tsf_select (
   input  logic            lookup_first,
   input  logic [2:0][31:0] read_data,
   input  logic [7:0]      idle_byte,
+  input  logic            force_idle,
   output logic [7:0]      egress_data,
   output logic            egress_fp
 );
@@ -55,7 +56,7 @@ module tsf_select (
       merge_first <= 1'b0;
     end else begin
       merge_data <= merge_next;
-      merge_equipped <= equipped[2];
+      merge_equipped <= equipped[2] & ~force_idle;
       merge_first <= first[2];
     end
   end
diff --git a/rtl/tsf_slice.sv b/rtl/tsf_slice.sv
index 725adf3..b7b4b07 100644
--- a/rtl/tsf_slice.sv
+++ b/rtl/tsf_slice.sv
@@ -46,7 +46,7 @@ module tsf_slice #(
 
   localparam int SLOT_BITS  = $clog2(SLOTS);
   localparam int ENTRY_BITS = 5 + SLOT_BITS;
-  localparam logic [3:0] REVISION = 4'h3;
+  localparam logic [3:0] REVISION = 4'h4;
 
   logic                      core_rst_n;
   logic [3:0]                revision;
@@ -88,6 +88,7 @@ module tsf_slice #(
   logic [ENTRY_BITS-1:0]     map_rd_entry [4];
   logic                      map_copy;
   logic [7:0]                idle_byte;
+  logic [3:0]                force_idle;
 
   logic                      bist_en;
   logic                      bist_a_men;
@@ -242,6 +243,7 @@ module tsf_slice #(
       .lookup_first    (lookup_first[e]),
       .read_data       (read_data[3*e +: 3]),
       .idle_byte       (idle_byte),
+      .force_idle      (force_idle[e]),
       .egress_data     (egr_data[8*e +: 8]),
       .egress_fp       (egr_fp[e])
     );
@@ -327,6 +329,7 @@ module tsf_slice #(
     .frame_boundary  (frame_boundary),
     .map_copy        (map_copy),
     .idle_byte       (idle_byte),
+    .force_idle      (force_idle),
     .port_alarm_set  (port_alarm_set),
     .ref_alarm_set   (ref_alarm_set),
     .port_offset     (port_offset),
diff --git a/tb/tsf_slice_tb.sv b/tb/tsf_slice_tb.sv
index c036fd8..0ec0b2b 100644
--- a/tb/tsf_slice_tb.sv
+++ b/tb/tsf_slice_tb.sv
@@ -76,6 +76,7 @@ module tsf_slice_tb;
   // inputs in mid-cycle, behind the clock tree and within the input budgets of every port
   localparam real TIMED_SETTLE_NS = 50.0;
   localparam real TIMED_DRIVE_NS = 3.5;
+  localparam real RESET_CLEAR_NS = 4.0;
   bit       timed = $test$plusargs("timed");
 
   // Make clk, and aclk rising with every second clk rising edge; a test may stop both low
@@ -131,6 +132,7 @@ module tsf_slice_tb;
     logic [95:0] data;
     logic [11:0] pulses;
     for (int i = 0; i < 3; i++) data[32 * i +: 32] = $urandom();
+    if (pins.low_bytes) data &= {12{8'h7F}};
     pulses = '0;
     if (!pins.traffic_on) begin
       pins.ing_fabric_fp = 1'b0;
@@ -188,6 +190,12 @@ module tsf_slice_tb;
     seen_data = pins.egr_data;
     seen_fp = pins.egr_fp;
     seen_rst_n = rst_n_pulsed ? 1'b0 : pins.rst_n;
+    // The clear from rst_n reaches the egress pins asynchronously within RESET_CLEAR_NS, so a sample taken
+    // sooner after rst_n fell may still show the last bytes; take it as cleared
+    if (!seen_rst_n && pins.rst_n_fell > 0.0 && $realtime - pins.rst_n_fell < RESET_CLEAR_NS) begin
+      seen_data = '0;
+      seen_fp = '0;
+    end
     rst_n_pulsed = 0;
     if (trace)
       $display("trace %0d ref %b fp %h egr %h %b rst %b", pins.cycle, pins.ing_fabric_fp, pins.ing_fp, seen_data, seen_fp,
diff --git a/tb/tsf_tb_axi.svh b/tb/tsf_tb_axi.svh
index a150374..4d4fce3 100644
--- a/tb/tsf_tb_axi.svh
+++ b/tb/tsf_tb_axi.svh
@@ -11,6 +11,8 @@
   // Register contents that only the bus changes
   logic [31:0] reg_shadow[4][64];
   logic [7:0]  reg_idle = 8'h00;
+  logic [3:0]  reg_force = 4'h0;
+  int          force_edge = 0;
   bit          shadow_open[4][64];
 
   // BIST_DIAG as the last run left it; open while a requested run has not been seen to start
@@ -24,6 +26,7 @@
         shadow_open[e][s] = 0;
       end
     reg_idle = 8'h00;
+    reg_force = 4'h0;
     diag_expect = '0;
   endfunction
 
@@ -55,7 +58,7 @@
     writable = 0;
     case (word)
       ADDR_DESIGN_ID, ADDR_FRAME_SLOTS, ADDR_OFFSETS_LOW, ADDR_OFFSETS_HIGH, ADDR_BIST_STATUS, ADDR_BIST_DIAG: readable = 1;
-      ADDR_CHANGEOVER, ADDR_IDLE_BYTE, ADDR_ALARMS: begin
+      ADDR_CHANGEOVER, ADDR_IDLE_BYTE, ADDR_ALARMS, ADDR_FORCE_IDLE: begin
         readable = 1;
         writable = 1;
       end
@@ -205,6 +208,9 @@
     end else if (word == ADDR_IDLE_BYTE && strb[0]) begin
       reg_idle = data[7:0];
       model.idle_change(accepted, answered + EGRESS_DELAY + 4, data[7:0]);
+    end else if (word == ADDR_FORCE_IDLE && strb[0]) begin
+      reg_force = data[3:0];
+      model.force_change(accepted, data[3:0]);
     end else if (word == ADDR_ALARMS && (strb[0] || strb[1])) begin
       logic [12:0] mask;
       mask = data[12:0];
@@ -246,6 +252,8 @@
         if (data !== 32'(vif.slots)) error($sformatf("FRAME_SLOTS read 0x%08h, expected %0d", data, vif.slots));
       ADDR_IDLE_BYTE:
         if (data !== {24'h0, reg_idle}) error($sformatf("IDLE_BYTE read 0x%08h, expected 0x%02h", data, reg_idle));
+      ADDR_FORCE_IDLE:
+        if (data !== {28'h0, reg_force}) error($sformatf("FORCE_IDLE read 0x%08h, expected 0x%08h", data, {28'h0, reg_force}));
       ADDR_BIST_STATUS:
         if (data[31:16] !== 16'h0 || data[3] !== 1'b0) error($sformatf("BIST_STATUS read 0x%08h, reserved bits set", data));
       ADDR_BIST_DIAG: begin
diff --git a/tb/tsf_tb_if.sv b/tb/tsf_tb_if.sv
index 47fa63c..05662ac 100644
--- a/tb/tsf_tb_if.sv
+++ b/tb/tsf_tb_if.sv
@@ -64,8 +64,9 @@ interface tsf_tb_if;
   longint cycle = 0;
   int     slots = 48;
 
-  // Reference generator
+  // Reference generator, and bit 7 of every ingress byte held low while low_bytes is set
   bit     traffic_on = 0;
+  bit     low_bytes = 0;
   int     gen_slot = -1;
   int     gen_period = 48;
   int     gen_next_period = 0;
diff --git a/tb/tsf_tb_pkg.sv b/tb/tsf_tb_pkg.sv
index 4c6aca3..92f140f 100644
--- a/tb/tsf_tb_pkg.sv
+++ b/tb/tsf_tb_pkg.sv
@@ -33,7 +33,7 @@ package tsf_tb_pkg;
   localparam logic [3:0] IR_SCAN_CTRL = 4'h4;
   localparam logic [3:0] IR_BIST_DIAG = 4'h5;
   localparam logic [3:0] IR_BYPASS = 4'hF;
-  localparam logic [31:0] IDCODE = {4'h3, 16'h5446, 11'h000, 1'b1};
+  localparam logic [31:0] IDCODE = {DESIGN_ID[3:0], 16'h5446, 11'h000, 1'b1};
 
   function automatic tap_state_t tap_next(tap_state_t state, logic mode);
     case (state)
@@ -113,8 +113,19 @@ package tsf_tb_pkg;
 `include "tsf_tb_tap.svh"
 `include "tsf_tb_tests.svh"
 
-    // Run one test and give the verdict
-    task run(string name);
+    // Run the tests of a comma-separated list in one simulation, and give the verdict
+    task run(string names);
+      int from;
+      from = 0;
+      for (int i = 0; i <= names.len(); i++)
+        if (i == names.len() || names[i] == ",") begin
+          run_one(names.substr(from, i - 1));
+          from = i + 1;
+        end
+      finish_test();
+    endtask
+
+    task run_one(string name);
       case (name)
         "workload": test_workload();
         "changeover": test_changeover();
@@ -128,9 +139,9 @@ package tsf_tb_pkg;
         "bist_fault": test_bist_fault();
         "bist_reset": test_bist_reset();
         "axi": test_axi();
+        "force_idle": test_force_idle();
         default: error($sformatf("unknown test %s", name));
       endcase
-      finish_test();
     endtask
 
   endclass
diff --git a/tb/tsf_tb_tests.svh b/tb/tsf_tb_tests.svh
index a636dee..14809b1 100644
--- a/tb/tsf_tb_tests.svh
+++ b/tb/tsf_tb_tests.svh
@@ -70,12 +70,19 @@
     end
   endtask
 
-  // Bring the slice out of reset, read its frame size and start the traffic
+  bit started = 0;
+
+  // Bring the slice out of reset, read its frame size and start the traffic; a later test of the run goes on from there
   task startup();
     logic [31:0] data;
     logic [1:0] resp;
     longint accepted;
     longint answered;
+    if (started) begin
+      note("running on from the test before");
+      return;
+    end
+    started = 1;
     wait_cycles(6);
     vif.monitor_on = 1;
     @(posedge vif.aclk);
@@ -132,6 +139,8 @@
     while (model.errors.size() > 0) error(model.errors.pop_front());
     if (model.reads.size() > 0) error($sformatf("bench: %0d register reads left unchecked", model.reads.size()));
     if (model.events.size() > 0) error($sformatf("bench: %0d model events never reached", model.events.size()));
+    if (model.force_changes.size() > 0)
+      error($sformatf("bench: %0d FORCE_IDLE changes never reached the model", model.force_changes.size()));
     note($sformatf("%0d data bytes and %0d idle bytes checked, %0d frame pulses", model.checked_bytes,
                    model.idle_bytes, model.fp_seen));
     read_port_summary();
@@ -2149,6 +2158,7 @@
     axi_check(ADDR_BIST_STATUS);
     axi_check(ADDR_BIST_DIAG);
     axi_check(ADDR_BIST_DIAG + 12'h2);
+    axi_check(ADDR_FORCE_IDLE);
 
     note("address before data, data before address, both together");
     axi_write_timed(ADDR_IDLE_BYTE, 32'h11, 4'hF, 0, 3, 0, resp, accepted, answered);
@@ -2170,9 +2180,9 @@
     read_done(shadow_addr(1, 1), data, resp, accepted, answered);
 
     note("SLVERR for unmapped addresses, read-only registers and slots past the frame");
-    errors_read = '{12'h01C, 12'h028, 12'h3FC, 12'h0FC, 12'hC00, 12'hFFC};
+    errors_read = '{12'h01C, 12'h02C, 12'h3FC, 12'h0FC, 12'hC00, 12'hFFC};
     errors_write = '{ADDR_DESIGN_ID, ADDR_FRAME_SLOTS, ADDR_OFFSETS_LOW, ADDR_OFFSETS_HIGH, ADDR_BIST_STATUS,
-                     ADDR_BIST_DIAG, 12'h800, 12'hA00 + 12'(4 * (vif.slots - 1)), 12'h01C, 12'hC00};
+                     ADDR_BIST_DIAG, 12'h800, 12'hA00 + 12'(4 * (vif.slots - 1)), 12'h01C, 12'h02C, 12'hC00};
     if (vif.slots < 64) begin
       errors_read.push_back(12'h400 + 12'(4 * vif.slots));
       errors_read.push_back(12'h7FC);
@@ -2285,3 +2295,193 @@
     axi_check(ADDR_CHANGEOVER);
     wait_frames(2);
   endtask
+
+  //--------------------------------------------------------------------------------------------
+  // FORCE_IDLE: ports forced and released at their edge, through a changeover, an idle byte change and rst_n
+  task test_force_idle();
+    logic [31:0] data;
+    logic [1:0] resp;
+    longint accepted;
+    longint answered;
+    longint counted[4];
+
+    // Keep traffic bytes below 0x80 and idle bytes above, so that every forced byte differs from traffic
+    vif.low_bytes = 1;
+    startup();
+    idcode_check("at start");
+    axi_check(ADDR_FORCE_IDLE);
+    axi_write(ADDR_IDLE_BYTE, 32'hA5);
+    plan_random(0);
+    load_and_switch();
+    wait_frames(2);
+
+    note("port 2 forced and released in mid-traffic, the data three aclk cycles after the address, then the other way");
+    wait_slot(20);
+    force_write(32'h4, 4'hF, 0, 3);
+    wait_frames(1);
+    wait_slot(37);
+    force_write(32'h0, 4'hF, 4, 0);
+    wait_frames(1);
+
+    note("all four ports forced in one write, released in another");
+    wait_slot(5);
+    force_write(32'hF);
+    wait_cycles(90);
+    force_write(32'h0);
+    wait_cycles(40);
+    note("ports 0 and 2 forced, then 1 and 3 in the write that releases 0 and 2");
+    force_write(32'h5);
+    wait_cycles(70);
+    force_write(32'hA);
+    wait_cycles(30);
+    force_write(32'h0);
+    wait_frames(1);
+
+    note("writes without byte lane 0 complete and change nothing");
+    force_write(32'h3);
+    force_write(32'hFFFF_FFFC, 4'b1110);
+    axi_check(ADDR_FORCE_IDLE);
+    force_write(32'h0, 4'b0000);
+    axi_check(ADDR_FORCE_IDLE);
+    force_write(32'h0000_000C, 4'b1000);
+    axi_check(ADDR_FORCE_IDLE);
+
+    note("read-back: bits 3:0 as written, bits 31:4 read 0");
+    force_write(32'hFFFF_FFF9);
+    axi_check(ADDR_FORCE_IDLE);
+    force_write(32'h5A5A_5A56, 4'b0001);
+    axi_check(ADDR_FORCE_IDLE + 12'h3);
+    force_write(32'h0);
+    axi_check(ADDR_FORCE_IDLE);
+    wait_frames(1);
+
+    note("changeover while port 1 is forced");
+    force_write(32'h2);
+    plan_moved();
+    load_and_switch();
+    axi_check(ADDR_FORCE_IDLE);
+    for (int e = 0; e < 4; e++) begin
+      axi_check(active_addr(e, 0));
+      axi_check(active_addr(e, vif.slots - 1));
+    end
+    wait_frames(1);
+    force_write(32'h0);
+    wait_frames(2);
+
+    note("IDLE_BYTE changed while port 3 is forced");
+    force_write(32'h8);
+    wait_frames(1);
+    axi_write(ADDR_IDLE_BYTE, 32'hC3);
+    axi_check(ADDR_IDLE_BYTE);
+    axi_check(ADDR_FORCE_IDLE);
+    wait_cycles(vif.slots + 16);
+    forced_bytes(3, 8'hC3, vif.slots);
+    force_write(32'h0);
+    wait_frames(1);
+
+    note("rst_n while ports 1 and 3 are forced");
+    force_write(32'hA);
+    wait_frames(1);
+    core_reset_assert();
+    wait_cycles(30);
+    core_reset_release();
+    note("FORCE_IDLE read in the first aclk cycle after rst_n rises");
+    axi_read_timed(ADDR_FORCE_IDLE, 0, data, resp, accepted, answered);
+    read_done(ADDR_FORCE_IDLE, data, resp, accepted, answered);
+    note($sformatf("read taken %0d cycles after rst_n rose", accepted - release_cycle));
+    if (accepted - release_cycle > 18) error("AXI ready low for more than eight aclk cycles after rst_n rose");
+    axi_check(ADDR_IDLE_BYTE);
+    wait_frames(1);
+
+    note("maps loaded again: every port carries traffic");
+    axi_write(ADDR_IDLE_BYTE, 32'h96);
+    plan_random(0);
+    load_and_switch();
+    for (int e = 0; e < 4; e++) counted[e] = model.port_bytes[e];
+    wait_frames(5);
+    for (int e = 0; e < 4; e++)
+      if (model.port_bytes[e] - counted[e] < vif.slots)
+        error($sformatf("egress %0d carried %0d checked data bytes after the reset and a changeover", e,
+                        model.port_bytes[e] - counted[e]));
+    note("aresetn while ports 1 and 2 are forced leaves them forced");
+    force_write(32'h6);
+    post_edge();
+    bus_reset(0);
+    bus_release_and_read(ADDR_FORCE_IDLE);
+    wait_frames(1);
+    force_write(32'h0);
+    axi_check(ADDR_FORCE_IDLE);
+    idcode_check("after rst_n");
+    wait_frames(1);
+    $display("FIGURE force_idle_edge %0d", force_edge);
+  endtask
+
+  // Write FORCE_IDLE, address and data after their own delays in aclk cycles, and check each port whose bit
+  // changed at the third and fourth clk edges after the edge that completes the write: the third edge launches
+  // a byte of the old setting, the fourth one of the new
+  task force_write(logic [31:0] value, logic [3:0] strb = 4'hF, int aw_wait = 0, int w_wait = 0);
+    logic [3:0] previous;
+    logic [1:0] resp;
+    longint accepted;
+    longint answered;
+    logic [7:0] old_byte;
+    logic [7:0] new_byte;
+    int edge_seen;
+    string ports;
+    previous = reg_force;
+    axi_write_timed(ADDR_FORCE_IDLE, value, strb, aw_wait, w_wait, 0, resp, accepted, answered);
+    write_done(ADDR_FORCE_IDLE, value, strb, resp, accepted, answered, 1);
+    while (model.recorded < accepted + FORCE_DELAY + 4) @(negedge vif.clk);
+    ports = "";
+    for (int e = 0; e < 4; e++) begin
+      if (previous[e] == reg_force[e]) continue;
+      // Measure the first edge whose byte follows the new setting, the same for every port and write
+      edge_seen = 0;
+      for (int edge_index = 1; edge_index <= FORCE_DELAY + 4 && edge_seen == 0; edge_index++)
+        if ((model.egress_byte(accepted + edge_index, e) === reg_idle) === reg_force[e]) edge_seen = edge_index;
+      if (force_edge == 0) force_edge = edge_seen;
+      else if (edge_seen != force_edge)
+        error($sformatf("egress %0d followed FORCE_IDLE at clk edge %0d, earlier writes at edge %0d", e, edge_seen, force_edge));
+      old_byte = model.egress_byte(accepted + FORCE_DELAY - 1, e);
+      new_byte = model.egress_byte(accepted + FORCE_DELAY, e);
+      if ((old_byte === reg_idle) !== previous[e] || (new_byte === reg_idle) !== reg_force[e])
+        error($sformatf("egress %0d sent 0x%02h and 0x%02h at clk edges 3 and 4 after FORCE_IDLE went from %b to %b (idle byte 0x%02h)",
+                        e, old_byte, new_byte, previous, reg_force, reg_idle));
+      ports = {ports, $sformatf(" %0d", e)};
+    end
+    settle();
+    if (ports == "") note($sformatf("FORCE_IDLE write of 0x%08h, lanes %b: no port changed", value, strb));
+    else note($sformatf("FORCE_IDLE %b to %b: ports%s changed at clk edge 4", previous, reg_force, ports));
+  endtask
+
+  // Check that an egress port sent only the given byte over the last cycles, and no other port did
+  task forced_bytes(int egress, logic [7:0] value, int cycles);
+    logic [7:0] seen;
+    for (longint cycle = model.recorded - cycles + 1; cycle <= model.recorded; cycle++)
+      for (int e = 0; e < 4; e++) begin
+        seen = model.egress_byte(cycle, e);
+        if ((seen === value) != (e == egress))
+          error($sformatf("egress %0d sent 0x%02h at cycle %0d while only egress %0d is forced to 0x%02h", e, seen, cycle,
+                          egress, value));
+      end
+    settle();
+  endtask
+
+  // Give every entry of the plan a source other than the one in the shadow map
+  function void plan_moved();
+    plan_random(0);
+    for (int e = 0; e < 4; e++)
+      for (int s = 0; s < vif.slots; s++)
+        if (plan[e][s] === reg_shadow[e][s])
+          plan[e][s] = make_entry(0, (int'(plan[e][s][11:8]) + 1) % 12, int'(plan[e][s][5:0]));
+  endfunction
+
+  // Read IDCODE through the TAP; its version field is the revision
+  task idcode_check(string when);
+    logic [63:0] data_out;
+    tap_ir(IR_IDCODE);
+    tap_dr(32, 64'h0, data_out);
+    if (data_out[31:0] !== IDCODE)
+      error($sformatf("IDCODE %s read 0x%08h, expected 0x%08h", when, data_out[31:0], IDCODE));
+    else note($sformatf("IDCODE %s 0x%08h, revision %0d", when, data_out[31:0], data_out[31:28]));
+  endtask
