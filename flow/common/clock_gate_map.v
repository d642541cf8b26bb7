// Clock gate map

module \$__MPLA_ICG (
  input  E,
  input  C,
  input  TE,
  output GC
);

  sg13g2_lgcp_1 _TECHMAP_REPLACE_ (
    .GATE (E | TE),
    .CLK  (C),
    .GCLK (GC)
  );

endmodule
