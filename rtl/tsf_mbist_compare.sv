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

  logic mismatch;

  // Compare the registered word with the expected background
  assign mismatch = compare_valid & (read_data != {4{compare_byte}});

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
