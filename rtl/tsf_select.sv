// Egress select of one copy

module tsf_select (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            lookup_equipped,
  input  logic [3:0]      lookup_port,
  input  logic            lookup_first,
  input  logic [2:0][31:0] read_data,
  input  logic [7:0]      idle_byte,
  input  logic            force_idle,
  output logic [7:0]      egress_data,
  output logic            egress_fp
);

  logic [2:0]      equipped;
  logic [2:0][3:0] port;
  logic [2:0]      first;
  logic [2:0][7:0] bank_byte;
  logic [7:0]      merge_next;
  logic [7:0]      merge_data;
  logic            merge_equipped;
  logic            merge_first;

  // Carry the lookup along the read address, macro and read data stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      equipped <= '0;
      port <= '0;
      first <= '0;
    end else begin
      equipped <= {equipped[1:0], lookup_equipped};
      port <= {port[1:0], lookup_port};
      first <= {first[1:0], lookup_first};
    end
  end

  // Pick the source byte in every bank
  for (genvar bank = 0; bank < 3; bank++) begin : bank_byte_select
    assign bank_byte[bank] = read_data[bank][8*port[2][1:0] +: 8];
  end

  // Merge the three banks
  always_comb begin
    case (port[2][3:2])
      2'd1:    merge_next = bank_byte[1];
      2'd2:    merge_next = bank_byte[2];
      default: merge_next = bank_byte[0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_data <= '0;
      merge_equipped <= 1'b0;
      merge_first <= 1'b0;
    end else begin
      merge_data <= merge_next;
      merge_equipped <= equipped[2] & ~force_idle;
      merge_first <= first[2];
    end
  end

  // Insert the idle byte in unequipped slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egress_data <= '0;
      egress_fp <= 1'b0;
    end else begin
      egress_data <= merge_equipped ? merge_data : idle_byte;
      egress_fp <= merge_first;
    end
  end

endmodule
