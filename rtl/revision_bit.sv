// One bit of the revision byte. Both tie cells stay in the layout side by side, and the bit
// is whichever of the two outputs carries the net, so a metal change can flip it.
module revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  (* dont_touch = "true" *)
  TIEHIx1_ASAP7_75t_R u_high (
    .H(high)
  );

  (* dont_touch = "true" *)
  TIELOx1_ASAP7_75t_R u_low (
    .L(low)
  );

  assign value = VALUE ? high : low;

endmodule
