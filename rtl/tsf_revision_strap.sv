// Revision straps

module tsf_revision_strap #(
  parameter logic [3:0] REVISION = 4'h0
) (
  output logic [3:0] revision
);

  // Tie each bit both ways, so that a change of metal alone can move the revision
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : strap
    // verilator lint_off UNUSEDSIGNAL
    logic tied_high;
    logic tied_low;
    // verilator lint_on UNUSEDSIGNAL

    sg13g2_tiehi tie_high (
      .L_HI (tied_high)
    );

    sg13g2_tielo tie_low (
      .L_LO (tied_low)
    );

    assign revision[bit_index] = REVISION[bit_index] ? tied_high : tied_low;
  end

endmodule
