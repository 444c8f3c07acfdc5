// Pins of the fabric slice and the testbench state beside them

interface tsf_tb_if;

  // Clocks and resets
  logic clk = 1'b0;
  logic aclk = 1'b0;
  bit   clk_run = 1;
  logic tck = 1'b0;
  bit   tck_run = 1;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic trst_n = 1'b0;

  // Ingress and egress
  logic [95:0] ing_data = '0;
  logic [11:0] ing_fp = '0;
  logic        ing_fabric_fp = 1'b0;
  logic [31:0] egr_data;
  logic [3:0]  egr_fp;

  // AXI4-Lite
  logic [11:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;

  // TAP and scan
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Time after a rising clk or aclk edge at which the tests drive inputs
  real drive_ns = 1.0;

  // Rising aclk edges and the core reset pin, timed by the clock process and the monitor
  realtime aclk_rose = -1.0;
  realtime aclk_period = 0.0;
  longint  aclk_edges = 0;
  realtime rst_n_fell = 0.0;
  realtime rst_n_rose = -1.0;
  longint  edges_before_fall = 0;
  longint  edges_at_rise = 0;

  // Cycle count of clk, and the frame size read from FRAME_SLOTS
  longint cycle = 0;
  int     slots = 48;

  // Reference generator, and bit 7 of every ingress byte held low while low_bytes is set
  bit     traffic_on = 0;
  bit     low_bytes = 0;
  int     gen_slot = -1;
  int     gen_period = 48;
  int     gen_next_period = 0;
  longint gen_frame_cycle = 0;
  longint gen_frames = 0;
  int     port_offset[12] = '{default: 0};
  int     pulse_at[12] = '{default: 0};
  bit     skip_next[12] = '{default: 0};
  int     extra_next[12] = '{default: -1};
  int     extra_at[12] = '{default: -1};

  // Bus monitor
  bit     monitor_on = 0;
  bit     seen_aw = 0;
  bit     seen_w = 0;
  bit     owe_b = 0;
  bit     owe_r = 0;
  bit     b_shown = 0;
  bit     r_shown = 0;
  logic [1:0]  shown_bresp = '0;
  logic [1:0]  shown_rresp = '0;
  logic [31:0] shown_rdata = '0;
  bit     core_hit_write = 0;
  bit     core_hit_read = 0;
  int     b_waited = 0;
  int     r_waited = 0;
  int     live_cycles = 0;

  // TAP state followed from the pins
  int     tap_state = 0;
  bit     tap_checks = 0;
  bit     shift_expected = 0;

endinterface
