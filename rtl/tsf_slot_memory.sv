// Slot memory

module tsf_slot_memory #(
  parameter  int SLOTS     = 64,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      test_enable,
  input  logic                      mem_hold,
  input  logic                      write_hold,
  input  logic [95:0]               aligned_data,
  input  logic [SLOT_BITS-1:0]      write_slot,
  input  logic                      write_page,
  input  logic [3:0]                lookup_equipped,
  input  logic [3:0][3:0]           lookup_port,
  input  logic [3:0][SLOT_BITS-1:0] lookup_slot,
  output logic [11:0][31:0]         read_data,
  input  logic                      bist_en,
  input  logic                      bist_a_men,
  input  logic                      bist_a_wen,
  input  logic [7:0]                bist_a_addr,
  input  logic                      bist_a_data,
  input  logic                      bist_b_men,
  input  logic                      bist_b_ren,
  input  logic [7:0]                bist_b_addr,
  input  logic                      bist_func,
  input  logic                      bist_w_valid,
  input  logic [6:0]                bist_w_addr,
  input  logic [7:0]                bist_w_byte,
  input  logic                      bist_r_valid,
  input  logic [6:0]                bist_r_addr,
  input  logic                      cmp_clear,
  input  logic                      expect_valid,
  input  logic [7:0]                expect_byte,
  output logic [11:0]               cmp_fail,
  output logic [11:0]               diag_fail,
  output logic [11:0][4:0]          diag_bit
);

  logic             write_valid_next;
  logic [6:0]       write_address_next;
  logic [95:0]      write_data_next;
  logic [1:0]       w1_valid;
  logic [1:0][6:0]  w1_address;
  logic [1:0][95:0] w1_data;

  // Choose traffic or the BIST functional pass
  assign write_valid_next = bist_func ? bist_w_valid : ~write_hold;
  assign write_address_next = bist_func ? bist_w_addr : {write_page, 6'(write_slot)};
  assign write_data_next = bist_func ? {12{bist_w_byte}} : aligned_data;

  // Register the write bus in the west column, once per channel
  for (genvar channel = 0; channel < 2; channel++) begin : west

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        w1_valid[channel] <= 1'b0;
        w1_address[channel] <= '0;
        w1_data[channel] <= '0;
      end else begin
        w1_valid[channel] <= write_valid_next;
        w1_address[channel] <= write_address_next;
        w1_data[channel] <= write_data_next;
      end
    end

  end

  // Build macro m as bank m % 3 of copy m / 3, in channel m / 6
  for (genvar m = 0; m < 12; m++) begin : macro

    localparam int COPY = m / 3;
    localparam int BANK = m % 3;
    localparam int CHANNEL = m / 6;

    logic        read_enable_next;
    logic [6:0]  read_address_next;
    logic        w2_valid;
    logic [6:0]  w2_address;
    logic [31:0] w2_data;
    logic        read_enable;
    logic [6:0]  read_address;
    logic [31:0] macro_data;
    logic        read_sampled;
    logic        dout_clk;
    logic [31:0] dout;

    // Register the bank's share of the write bus beside the bank
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        w2_valid <= 1'b0;
        w2_address <= '0;
        w2_data <= '0;
      end else begin
        w2_valid <= w1_valid[CHANNEL];
        w2_address <= w1_address[CHANNEL];
        w2_data <= w1_data[CHANNEL][32*BANK +: 32];
      end
    end

    // Read the other page than the one written, from the bank of the source port
    assign read_enable_next = bist_func ? bist_r_valid : lookup_equipped[COPY] & (lookup_port[COPY][3:2] == 2'(BANK));
    assign read_address_next = bist_func ? bist_r_addr : {~w1_address[CHANNEL][6], 6'(lookup_slot[COPY])};

    // Register the read address beside the bank, holding it between reads
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_enable <= 1'b0;
      end else begin
        read_enable <= read_enable_next;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_address <= '0;
      end else if (read_enable_next) begin
        read_address <= read_address_next;
      end
    end

    tsf_sram_2p sram (
      .clk                (clk),
      .mem_hold           (mem_hold),
      .write_enable       (w2_valid),
      .write_address      ({1'b0, w2_address}),
      .write_data         (w2_data),
      .read_enable        (read_enable),
      .read_address       ({1'b0, read_address}),
      .read_data          (macro_data),
      .bist_enable        (bist_en),
      .bist_write_select  (bist_a_men),
      .bist_write_enable  (bist_a_wen),
      .bist_write_address (bist_a_addr),
      .bist_write_data    ({32{bist_a_data}}),
      .bist_read_select   (bist_b_men),
      .bist_read_enable   (bist_b_ren),
      .bist_read_address  (bist_b_addr)
    );

    // Note each edge at which the macro can read, through its functional or its BIST pins.
    // Start with a load after reset, so that the read data takes the macro output as it did ungated.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_sampled <= 1'b1;
      end else begin
        read_sampled <= read_enable | bist_en;
      end
    end

    // Clock the read data only after a read, because the macro output holds between reads.
    // Keep the gate open in test mode, so that scan capture loads the macro output in every pattern.
    tsf_clock_gate dout_gate (
      .clk         (clk),
      .enable      (read_sampled | test_mode),
      .test_enable (test_enable),
      .gated_clk   (dout_clk)
    );

    // Capture the read data straight from the macro pins
    always_ff @(posedge dout_clk or negedge rst_n) begin
      if (!rst_n) begin
        dout <= '0;
      end else begin
        dout <= macro_data;
      end
    end

    assign read_data[m] = dout;

    tsf_mbist_compare compare (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_enable   (test_enable),
      .read_data     (dout),
      .compare_clear (cmp_clear),
      .expect_valid  (expect_valid),
      .expect_byte   (expect_byte),
      .fail          (cmp_fail[m]),
      .diag_fail     (diag_fail[m]),
      .diag_bit      (diag_bit[m])
    );

  end

endmodule
