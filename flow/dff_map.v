// ----------------------------------------------------------------------------
// dff_map.v  --  Flip-flop mapping onto DFFHQNx1 with inverted data
// ----------------------------------------------------------------------------

// DFFHQNx1 stores the complement of D and drives it on QN. Inverting D in
// front of the cell makes QN the register's own value, and the inverter folds
// into the logic that drives D instead of standing after every QN.
module \$_DFF_P_ (
  input  D,
  input  C,
  output Q
);

  wire inverted;

  \$_NOT_ invert (
    .A (D),
    .Y (inverted)
  );

  DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .CLK (C),
    .D   (inverted),
    .QN  (Q)
  );

endmodule
