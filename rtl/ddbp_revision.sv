// Revision field of the ID register, one pair of tie cells a bit.
module ddbp_revision #(
  parameter logic [7:0] REVISION = 8'h01
) (
  output logic [7:0] revision
);

  // Both cells of a pair are kept, so that a metal change can move a bit's
  // net from one to the other.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_L u_high (
      .H (high)
    );

    (* keep *) TIELOx1_ASAP7_75t_L u_low (
      .L (low)
    );

    assign revision[index] = REVISION[index] ? high : low;
  end

endmodule
