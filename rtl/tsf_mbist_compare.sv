// Memory BIST comparator

module tsf_mbist_compare (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [31:0] read_data,
  input  logic        compare_clear,
  input  logic        expect_valid,
  input  logic [7:0]  expect_byte,
  output logic        fail,
  output logic        diag_fail,
  output logic [4:0]  diag_bit
);

  logic        compare_valid;
  logic [7:0]  compare_byte;
  logic        mismatch;
  logic [31:0] difference;
  logic [4:0]  lowest_bit;
  logic        compare_clk;
  logic        compare_late;

  // Clock the comparator only around a compare or a clear.
  // Outside these cycles the copied byte and the failing bit number may go stale, because nothing
  // reads them while compare_valid and diag_fail are low. The late copy of compare_valid
  // covers the edge that clears diag_fail.
  tsf_clock_gate compare_gate (
    .clk         (clk),
    .enable      (expect_valid | compare_valid | compare_late | compare_clear),
    .test_enable (test_enable),
    .gated_clk   (compare_clk)
  );

  // Copy the expected byte beside the macro, so that its wire from the engine has a whole cycle
  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_late <= 1'b0;
      compare_byte <= '0;
    end else begin
      compare_valid <= expect_valid;
      compare_late <= compare_valid;
      compare_byte <= expect_byte;
    end
  end

  // Compare the word with four copies of the expected byte
  assign difference = read_data ^ {4{compare_byte}};
  assign mismatch = compare_valid & (|difference);

  // Find the lowest bit that differs from the expected word

  always_comb begin
    lowest_bit = '0;
    for (int index = 31; index >= 0; index--) begin
      if (difference[index]) begin
        lowest_bit = 5'(index);
      end
    end
  end

  // Register the compare result beside the macro, so that its wire to the engine has a whole cycle
  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      diag_fail <= 1'b0;
      diag_bit <= '0;
    end else begin
      diag_fail <= mismatch;
      diag_bit <= lowest_bit;
    end
  end

  // Keep the first mismatch until the next run
  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (compare_clear) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
