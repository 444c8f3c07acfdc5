// Memory BIST comparator

module tsf_mbist_compare (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] read_data,
  input  logic        compare_clear,
  input  logic        compare_valid,
  input  logic [7:0]  compare_byte,
  output logic        fail
);

  logic bytes_differ;
  logic first_differs;
  logic mismatch;

  // Compare the upper bytes with the lowest one, and only the lowest with the expected byte.
  // The expected byte comes across the die from the engine, so it meets a quarter of the
  // loads and few gates before the fail bit. The word is four copies of that byte.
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
