// Memory BIST comparator

module tsf_mbist_compare (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] read_data,
  input  logic        compare_clear,
  input  logic        expect_valid,
  input  logic [7:0]  expect_byte,
  output logic        fail
);

  logic       compare_valid;
  logic [7:0] compare_byte;
  logic       bytes_differ;
  logic       first_differs;
  logic       mismatch;

  // Copy the expected byte beside the macro, so that its wire from the engine has a whole cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_byte <= '0;
    end else begin
      compare_valid <= expect_valid;
      compare_byte <= expect_byte;
    end
  end

  // Compare the upper bytes with the lowest one, and only the lowest with the expected byte,
  // which gives the expected byte a quarter of the loads. The word is four copies of that byte.
  assign bytes_differ = (read_data[15:8] != read_data[7:0]) | (read_data[23:16] != read_data[7:0]) | (read_data[31:24] != read_data[7:0]);
  assign first_differs = (read_data[7:0] != compare_byte);
  assign mismatch = compare_valid & (bytes_differ | first_differs);

  // Keep the first mismatch until the next run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (compare_clear) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
