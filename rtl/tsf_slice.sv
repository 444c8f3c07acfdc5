// TDM fabric slice

module tsf_slice #(
  parameter int          SLOTS        = 64,
  parameter logic [10:0] MANUFACTURER = 11'h000
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] ing_data,
  input  logic [11:0] ing_fp,
  input  logic        ing_fabric_fp,
  output logic [31:0] egr_data,
  output logic [3:0]  egr_fp,
  input  logic        aclk,
  input  logic        aresetn,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  localparam int SLOT_BITS  = $clog2(SLOTS);
  localparam int ENTRY_BITS = 5 + SLOT_BITS;
  localparam logic [3:0] REVISION = 4'h5;

  logic                      core_rst_n;
  logic [3:0]                revision;
  logic                      bus_core_live;
  logic                      core_ready;
  logic                      bus_rst_n;
  logic [1:0]                write_count;
  logic [1:0]                read_count;
  logic [9:0]                write_address;
  logic [31:0]               write_data;
  logic [3:0]                write_strobe;
  logic [9:0]                read_address;
  logic [1:0]                answer_write_count;
  logic [1:0]                answer_read_count;
  logic                      answer_error;
  logic [31:0]               answer_data;
  logic                      bist_request;
  logic                      bist_ack;
  logic                      scan_ctrl_gates_open;
  logic                      scan_ctrl_mem_idle;
  logic                      test_enable;
  logic                      mem_hold;

  logic                      reference_pulse;
  logic [95:0]               aligned_data;
  logic [2:0]                port_offset [12];
  logic [11:0]               port_alarm_set;
  logic [SLOT_BITS-1:0]      lookup_slot_next;
  logic [SLOT_BITS-1:0]      write_slot;
  logic                      write_page;
  logic                      frame_boundary;
  logic                      frame_wrap;
  logic                      ref_alarm_set;

  logic                      map_wr;
  logic [1:0]                map_wr_egress;
  logic [SLOT_BITS-1:0]      map_wr_slot;
  logic [ENTRY_BITS-1:0]     map_wr_entry;
  logic [2:0]                map_wr_lanes;
  logic [SLOT_BITS-1:0]      map_rd_slot;
  logic                      map_rd_active;
  logic [ENTRY_BITS-1:0]     map_rd_entry [4];
  logic                      map_copy;
  logic [7:0]                idle_byte;
  logic [3:0]                force_idle;

  logic                      bist_en;
  logic                      bist_a_men;
  logic                      bist_a_wen;
  logic [7:0]                bist_a_addr;
  logic                      bist_a_data;
  logic                      bist_b_men;
  logic                      bist_b_ren;
  logic [7:0]                bist_b_addr;
  logic                      bist_func;
  logic                      bist_w_valid;
  logic [6:0]                bist_w_addr;
  logic [7:0]                bist_w_byte;
  logic                      bist_r_valid;
  logic [6:0]                bist_r_addr;
  logic                      cmp_clear;
  logic                      expect_valid;
  logic [7:0]                expect_byte;
  logic [11:0]               cmp_fail;
  logic [11:0]               diag_fail;
  logic [11:0][4:0]          diag_bit;
  logic [31:0]               bist_diag;
  logic [31:0]               bist_diag_record;
  logic                      write_hold;
  logic                      traffic_hold;
  logic                      bist_busy;
  logic                      bist_done;
  logic                      bist_pass;
  logic [11:0]               bist_fail;

  logic [3:0]                lookup_equipped;
  logic [3:0][3:0]           lookup_port;
  logic [3:0][SLOT_BITS-1:0] lookup_slot;
  logic [3:0]                lookup_first;
  logic [11:0][31:0]         read_data;

  // Release the core reset in step with clk
  tsf_reset_sync core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // Open the clock gates in shift and, on request, in capture.
  // They also stay open during core reset, because a reset that is low from power-up
  // has no falling edge in a two-state simulation, and the gated map registers then
  // take their reset value only at a clock edge.
  assign test_enable = scan_en | (test_mode & scan_ctrl_gates_open) | ~core_rst_n;

  // Idle the macros in shift and, on request, in capture
  assign mem_hold = scan_en | (test_mode & scan_ctrl_mem_idle);

  // Leave the scan chains to the scan step
  assign scan_out = '0;

  tsf_ingress_align #(
    .SLOTS (SLOTS)
  ) ingress_align (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (test_enable),
    .ing_data        (ing_data),
    .ing_fp          (ing_fp),
    .ing_fabric_fp   (ing_fabric_fp),
    .reference_pulse (reference_pulse),
    .aligned_data    (aligned_data),
    .port_offset     (port_offset),
    .port_alarm_set  (port_alarm_set)
  );

  tsf_frame_timer #(
    .SLOTS (SLOTS)
  ) frame_timer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .reference_pulse  (reference_pulse),
    .lookup_slot_next (lookup_slot_next),
    .write_slot       (write_slot),
    .write_page       (write_page),
    .frame_boundary   (frame_boundary),
    .frame_wrap       (frame_wrap),
    .ref_alarm_set    (ref_alarm_set)
  );

  tsf_slot_memory #(
    .SLOTS (SLOTS)
  ) slot_memory (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .test_enable     (test_enable),
    .mem_hold        (mem_hold),
    .write_hold      (write_hold),
    .aligned_data    (aligned_data),
    .write_slot      (write_slot),
    .write_page      (write_page),
    .lookup_equipped (lookup_equipped),
    .lookup_port     (lookup_port),
    .lookup_slot     (lookup_slot),
    .read_data       (read_data),
    .bist_en         (bist_en),
    .bist_a_men      (bist_a_men),
    .bist_a_wen      (bist_a_wen),
    .bist_a_addr     (bist_a_addr),
    .bist_a_data     (bist_a_data),
    .bist_b_men      (bist_b_men),
    .bist_b_ren      (bist_b_ren),
    .bist_b_addr     (bist_b_addr),
    .bist_func       (bist_func),
    .bist_w_valid    (bist_w_valid),
    .bist_w_addr     (bist_w_addr),
    .bist_w_byte     (bist_w_byte),
    .bist_r_valid    (bist_r_valid),
    .bist_r_addr     (bist_r_addr),
    .cmp_clear       (cmp_clear),
    .expect_valid    (expect_valid),
    .expect_byte     (expect_byte),
    .cmp_fail        (cmp_fail),
    .diag_fail       (diag_fail),
    .diag_bit        (diag_bit)
  );

  // Map, lookup and select of each egress port, looked up three cycles ahead of W2
  for (genvar e = 0; e < 4; e++) begin : egress

    tsf_connection_map #(
      .SLOTS  (SLOTS),
      .EGRESS (e)
    ) map (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .test_enable       (test_enable),
      .map_wr            (map_wr),
      .map_wr_egress     (map_wr_egress),
      .map_wr_slot       (map_wr_slot),
      .map_wr_entry      (map_wr_entry),
      .map_wr_lanes      (map_wr_lanes),
      .map_rd_slot       (map_rd_slot),
      .map_rd_active     (map_rd_active),
      .map_rd_entry      (map_rd_entry[e]),
      .map_copy          (map_copy),
      .traffic_hold      (traffic_hold),
      .lookup_index_next (lookup_slot_next),
      .lookup_equipped   (lookup_equipped[e]),
      .lookup_port       (lookup_port[e]),
      .lookup_slot       (lookup_slot[e]),
      .lookup_first      (lookup_first[e])
    );

    tsf_select select (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .lookup_equipped (lookup_equipped[e]),
      .lookup_port     (lookup_port[e]),
      .lookup_first    (lookup_first[e]),
      .read_data       (read_data[3*e +: 3]),
      .idle_byte       (idle_byte),
      .force_idle      (force_idle[e]),
      .egress_data     (egr_data[8*e +: 8]),
      .egress_fp       (egr_fp[e])
    );

  end

  // Bring the core reset into aclk in both directions. An asynchronous clear here would take the
  // AXI ready outputs down between aclk edges, where the master and the slave can disagree on a
  // handshake; the slave ends what it takes in the two edges before with SLVERR instead.
  tsf_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) bus_core_sync (
    .clk   (aclk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (bus_core_live)
  );

  // Release the bus reset through two clk flops, one aclk cycle, so that the whole slave leaves
  // reset at one aclk edge and still takes an access at the third aclk edge after aresetn rises
  tsf_reset_sync bus_reset (
    .clk        (clk),
    .rst_n      (aresetn),
    .test_mode  (test_mode),
    .rst_sync_n (bus_rst_n)
  );

  tsf_axi_slave axi_slave (
    .aclk               (aclk),
    .bus_rst_n          (bus_rst_n),
    .axi_awaddr         (axi_awaddr),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_bresp          (axi_bresp),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_araddr         (axi_araddr),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .write_count        (write_count),
    .read_count         (read_count),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_strobe       (write_strobe),
    .read_address       (read_address),
    .core_ready         (core_ready),
    .core_live          (bus_core_live),
    .answer_write_count (answer_write_count),
    .answer_read_count  (answer_read_count),
    .answer_error       (answer_error),
    .answer_data        (answer_data)
  );

  // Design revision, on straps that a metal change can move
  tsf_revision_strap #(
    .REVISION (REVISION)
  ) revision_strap (
    .revision (revision)
  );

  tsf_registers #(
    .SLOTS (SLOTS)
  ) registers (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_enable        (test_enable),
    .core_ready         (core_ready),
    .write_count        (write_count),
    .read_count         (read_count),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_strobe       (write_strobe),
    .read_address       (read_address),
    .answer_write_count (answer_write_count),
    .answer_read_count  (answer_read_count),
    .answer_error       (answer_error),
    .answer_data        (answer_data),
    .map_wr             (map_wr),
    .map_wr_egress      (map_wr_egress),
    .map_wr_slot        (map_wr_slot),
    .map_wr_entry       (map_wr_entry),
    .map_wr_lanes       (map_wr_lanes),
    .map_rd_slot        (map_rd_slot),
    .map_rd_active      (map_rd_active),
    .map_rd_entry       (map_rd_entry),
    .frame_boundary     (frame_boundary),
    .map_copy           (map_copy),
    .idle_byte          (idle_byte),
    .force_idle         (force_idle),
    .port_alarm_set     (port_alarm_set),
    .ref_alarm_set      (ref_alarm_set),
    .port_offset        (port_offset),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_pass          (bist_pass),
    .bist_fail          (bist_fail),
    .bist_diag          (bist_diag),
    .revision           (revision)
  );

  tsf_mbist mbist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (test_enable),
    .core_ready      (core_ready),
    .bist_request    (bist_request),
    .bist_ack        (bist_ack),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_fail       (bist_fail),
    .bist_en         (bist_en),
    .bist_a_men      (bist_a_men),
    .bist_a_wen      (bist_a_wen),
    .bist_a_addr     (bist_a_addr),
    .bist_a_data     (bist_a_data),
    .bist_b_men      (bist_b_men),
    .bist_b_ren      (bist_b_ren),
    .bist_b_addr     (bist_b_addr),
    .bist_func       (bist_func),
    .bist_w_valid    (bist_w_valid),
    .bist_w_addr     (bist_w_addr),
    .bist_w_byte     (bist_w_byte),
    .bist_r_valid    (bist_r_valid),
    .bist_r_addr     (bist_r_addr),
    .cmp_clear       (cmp_clear),
    .expect_valid    (expect_valid),
    .expect_byte     (expect_byte),
    .cmp_fail        (cmp_fail),
    .diag_fail       (diag_fail),
    .diag_bit        (diag_bit),
    .bist_diag       (bist_diag),
    .bist_diag_record (bist_diag_record),
    .write_hold      (write_hold),
    .traffic_hold    (traffic_hold),
    .frame_boundary  (frame_boundary),
    .frame_wrap      (frame_wrap),
    .write_page      (write_page)
  );

  tsf_tap #(
    .MANUFACTURER (MANUFACTURER)
  ) tap (
    .tck                  (tck),
    .trst_n               (trst_n),
    .tms                  (tms),
    .tdi                  (tdi),
    .tdo                  (tdo),
    .tdo_en               (tdo_en),
    .bist_request         (bist_request),
    .bist_ack             (bist_ack),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_pass            (bist_pass),
    .bist_fail            (bist_fail),
    .bist_diag_record     (bist_diag_record),
    .core_ready           (core_ready),
    .scan_ctrl_gates_open (scan_ctrl_gates_open),
    .scan_ctrl_mem_idle   (scan_ctrl_mem_idle),
    .revision             (revision)
  );

endmodule
