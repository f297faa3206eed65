// ============================================================================
// fws_revision.sv   Metal-programmable revision field
// ============================================================================

module fws_revision #(
  parameter int unsigned      WIDTH = 8,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] value
);

  // Each bit has a tie-high and a tie-low cell side by side, and its net is
  // joined to the one that VALUE names. A change in the metal and via layers
  // alone can move the net to the other cell, so both stay in the netlist.
  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    logic high;
    logic low;

    fws_tie_high u_high (.value(high));
    fws_tie_low  u_low  (.value(low));

    assign value[index] = VALUE[index] ? high : low;
  end

endmodule

module fws_tie_high (
  output logic value
);

  sg13g2_tiehi u_cell (
    .L_HI (value)
  );

endmodule

module fws_tie_low (
  output logic value
);

  sg13g2_tielo u_cell (
    .L_LO (value)
  );

endmodule
