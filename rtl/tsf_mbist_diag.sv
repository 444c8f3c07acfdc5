// Memory BIST failure capture

module tsf_mbist_diag (
  input  logic             clk,
  input  logic             clear,
  input  logic [11:0]      diag_fail,
  input  logic [11:0][4:0] diag_bit,
  input  logic [2:0]       tag_step,
  input  logic [7:0]       tag_address,
  output logic             recorded,
  output logic [3:0]       fail_macro,
  output logic [2:0]       fail_step,
  output logic [7:0]       fail_address,
  output logic [4:0]       fail_bit,
  output logic [7:0]       fail_count
);

  logic [3:0] first_macro;
  logic [4:0] first_bit;
  logic [3:0] failing;
  logic [8:0] count_sum;

  // Pick the lowest failing macro
  always_comb begin
    first_macro = '0;
    first_bit = '0;
    for (int m = 11; m >= 0; m--) begin
      if (diag_fail[m]) begin
        first_macro = 4'(m);
        first_bit = diag_bit[m];
      end
    end
  end

  // Count the failing compares of this cycle
  always_comb begin
    failing = '0;
    for (int m = 0; m < 12; m++) begin
      failing = failing + 4'(diag_fail[m]);
    end
  end

  assign count_sum = {1'b0, fail_count} + {5'b00000, failing};

  // Record the first failing compare of the run
  // The record has no reset: rst_n hides it by clearing done, and it stays still for the TAP, whose
  // copy of done follows two tck edges later.
  always_ff @(posedge clk) begin
    if (clear) begin
      recorded <= 1'b0;
      fail_macro <= '0;
      fail_step <= '0;
      fail_address <= '0;
      fail_bit <= '0;
    end else if (!recorded & (|diag_fail)) begin
      recorded <= 1'b1;
      fail_macro <= first_macro;
      fail_step <= tag_step;
      fail_address <= tag_address;
      fail_bit <= first_bit;
    end
  end

  // Count every failing compare, saturating at 255
  always_ff @(posedge clk) begin
    if (clear) begin
      fail_count <= '0;
    end else if (count_sum[8]) begin
      fail_count <= 8'hFF;
    end else begin
      fail_count <= count_sum[7:0];
    end
  end

endmodule
