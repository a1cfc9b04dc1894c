// The ID's low byte from one kept tie cell per bit, so that a metal-only
// change can set a new revision by moving a bit to a tie of the other level
module pqi_revision #(
  parameter logic [7:0] REVISION = 8'h02
) (
  output logic [7:0] revision
);

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    if (REVISION[bit_index]) begin : g_one
      TIEHIx1_ASAP7_75t_R u_tie (.H(revision[bit_index]));
    end else begin : g_zero
      TIELOx1_ASAP7_75t_R u_tie (.L(revision[bit_index]));
    end
  end

endmodule
