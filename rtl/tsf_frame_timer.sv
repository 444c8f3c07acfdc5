// Fabric frame timer

module tsf_frame_timer #(
  parameter  int SLOTS     = 64,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 reference_pulse,
  output logic [SLOT_BITS-1:0] lookup_slot_next,
  output logic [SLOT_BITS-1:0] write_slot,
  output logic                 write_page,
  output logic                 frame_boundary,
  output logic                 frame_wrap,
  output logic                 ref_alarm_set
);

  localparam logic [SLOT_BITS-1:0] SLOT_LAST = SLOT_BITS'(SLOTS - 1);
  localparam logic [SLOT_BITS-1:0] SLOT_HALF = SLOT_BITS'(SLOTS / 2);

  logic [2:0]           reference_delay;
  logic                 reference_seen;
  logic                 restart;
  logic                 wrap;
  logic                 frame_start;
  logic [SLOT_BITS-1:0] lookup_slot;
  logic                 page;

  // Delay the reference so that the counter reaches slot 0 one cycle before the aligned register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_delay <= '0;
    end else begin
      reference_delay <= {reference_delay[1:0], reference_pulse};
    end
  end

  assign restart = reference_delay[2];
  assign wrap = (lookup_slot == SLOT_LAST);
  assign frame_start = restart | wrap;
  assign lookup_slot_next = frame_start ? '0 : lookup_slot + 1'b1;

  // Count slots for the first lookup stage, restarted by the reference
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_slot <= '0;
    end else begin
      lookup_slot <= lookup_slot_next;
    end
  end

  // Toggle the page on a wrap or on a restart in the second half of the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page <= 1'b0;
    end else if (frame_start & (lookup_slot >= SLOT_HALF)) begin
      page <= ~page;
    end
  end

  // Give the write side the same slot and page one cycle later, in step with the aligned register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      write_page <= 1'b0;
    end else begin
      write_slot <= lookup_slot;
      write_page <= page;
    end
  end

  // Note the first reference after reset, which sets no alarm
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_seen <= 1'b0;
    end else if (restart) begin
      reference_seen <= 1'b1;
    end
  end

  // Flag a later reference away from the wrap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_alarm_set <= 1'b0;
    end else begin
      ref_alarm_set <= restart & ~wrap & reference_seen;
    end
  end

  // Mark the first-stage lookup of the last slot, decoded a cycle early so that it leaves a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_boundary <= 1'b0;
    end else begin
      frame_boundary <= reference_delay[1] | (lookup_slot_next == SLOT_LAST);
    end
  end

  // Mark the same boundary when the counter reaches it by a wrap, which closes a whole frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_wrap <= 1'b0;
    end else begin
      frame_wrap <= (lookup_slot_next == SLOT_LAST);
    end
  end

endmodule
