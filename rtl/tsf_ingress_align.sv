// Ingress aligner

module tsf_ingress_align #(
  parameter  int SLOTS      = 64,
  localparam int PHASE_BITS = $clog2(SLOTS + 1)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [95:0] ing_data,
  input  logic [11:0] ing_fp,
  input  logic        ing_fabric_fp,
  output logic        reference_pulse,
  output logic [95:0] aligned_data,
  output logic [2:0]  port_offset [12],
  output logic [11:0] port_alarm_set
);

  localparam logic [PHASE_BITS-1:0] PHASE_LIMIT = PHASE_BITS'(SLOTS);
  localparam logic [PHASE_BITS-1:0] PHASE_LAST = PHASE_BITS'(SLOTS - 1);

  logic [95:0]           data_in;
  logic [11:0]           fp_in;
  logic [1:0]            pointer;
  logic [3:0][95:0]      entry;
  logic [3:0]            entry_write;
  logic [PHASE_BITS-1:0] phase_count;
  logic [PHASE_BITS-1:0] phase;
  logic                  measuring;
  logic [4:0]            window_tap;
  logic                  window_open;
  logic [4:0]            pulse_tap;
  logic [3:0][3:0]       entry_age;
  logic                  in_window;
  logic                  frame_end;

  // Register the ingress pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_in <= '0;
      fp_in <= '0;
      reference_pulse <= 1'b0;
    end else begin
      data_in <= ing_data;
      fp_in <= ing_fp;
      reference_pulse <= ing_fabric_fp;
    end
  end

  // Delay every port by four more cycles, writing one entry in place each cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      pointer <= pointer + 1'b1;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : delay_entry

    logic entry_clk;

    // Mark the entry written k + 1 cycles ago as delay stage k
    for (genvar stage = 0; stage < 4; stage++) begin : age
      assign entry_age[index][stage] = (pointer == 2'(index + stage + 1));
    end

    assign entry_write[index] = (pointer == 2'(index));

    tsf_clock_gate entry_gate (
      .clk         (clk),
      .enable      (entry_write[index]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    // Load only the entry that the pointer names, also while the test enable holds the gate open
    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[index] <= '0;
      end else if (entry_write[index]) begin
        entry[index] <= data_in;
      end
    end

  end

  // Count cycles since the reference, saturating at one frame
  assign phase = reference_pulse ? '0 : phase_count;
  assign frame_end = (phase == PHASE_LAST);

  // Step the tap that a pulse would select, one-hot, from tap 4 at the reference down to tap 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_tap <= '0;
      window_open <= 1'b0;
    end else if (reference_pulse) begin
      window_tap <= 5'b01000;
      window_open <= 1'b1;
    end else begin
      window_tap <= window_tap >> 1;
      window_open <= |window_tap[4:1];
    end
  end

  assign pulse_tap = reference_pulse ? 5'b10000 : window_tap;

  assign in_window = reference_pulse | window_open;

  // Start measuring at the first reference after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measuring <= 1'b0;
    end else if (reference_pulse) begin
      measuring <= 1'b1;
    end
  end

  // Start saturated so that no pulse before the first reference sets an offset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_count <= PHASE_LIMIT;
    end else if (phase == PHASE_LIMIT) begin
      phase_count <= PHASE_LIMIT;
    end else begin
      phase_count <= phase + 1'b1;
    end
  end

  for (genvar p = 0; p < 12; p++) begin : port

    logic       good_pulse;
    logic       bad_pulse;
    logic       seen;
    logic [2:0] offset;
    logic [4:0] offset_tap;
    logic [4:0] tap;
    logic [3:0] entry_tap;

    assign good_pulse = fp_in[p] & in_window;
    assign bad_pulse = fp_in[p] & ~in_window & measuring;

    // Take a new offset in the frame whose pulse measured it
    assign offset = good_pulse ? phase[2:0] : port_offset[p];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_offset[p] <= '0;
      end else begin
        port_offset[p] <= offset;
      end
    end

    // Note a pulse anywhere in the frame
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        seen <= 1'b0;
      end else if (reference_pulse) begin
        seen <= fp_in[p];
      end else begin
        seen <= seen | fp_in[p];
      end
    end

    // Flag a pulse out of the window or a frame without a pulse
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_alarm_set[p] <= 1'b0;
      end else begin
        port_alarm_set[p] <= bad_pulse | (frame_end & ~seen);
      end
    end

    // Read the delay line at tap 4 - offset
    assign offset_tap = 5'b10000 >> port_offset[p];
    assign tap = good_pulse ? pulse_tap : offset_tap;

    // Turn tap k + 1 into the entry of delay stage k
    for (genvar index = 0; index < 4; index++) begin : entry_select
      assign entry_tap[index] = |(tap[4:1] & entry_age[index]);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        aligned_data[8*p +: 8] <= '0;
      end else begin
        aligned_data[8*p +: 8] <= ({8{entry_tap[3]}} & entry[3][8*p +: 8])
                                | ({8{entry_tap[2]}} & entry[2][8*p +: 8])
                                | ({8{entry_tap[1]}} & entry[1][8*p +: 8])
                                | ({8{entry_tap[0]}} & entry[0][8*p +: 8])
                                | ({8{tap[0]}} & data_in[8*p +: 8]);
      end
    end

  end

endmodule
