// ----------------------------------------------------------------------------
// dff_map.v  --  Flip-flop mapping onto DFFHQNx1
// ----------------------------------------------------------------------------

// DFFHQNx1 drives only the complement of its state. D goes in unchanged, so
// each flip-flop holds its register's own value, and an inverter after QN
// gives the register's output, for ABC to fold into the logic it feeds.
module \$_DFF_P_ (
  input  D,
  input  C,
  output Q
);

  wire complement;

  DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .CLK (C),
    .D   (D),
    .QN  (complement)
  );

  \$_NOT_ restore (
    .A (complement),
    .Y (Q)
  );

endmodule
