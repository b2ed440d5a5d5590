// Static clock select, built from named kit cells so constraints can find its pins.
module asc_clkmux (
  input  wire clk0,       // selected when select is low
  input  wire clk1,       // selected when select is high
  input  wire select,
  output wire clk_out
);

  wire select_n;

  INVx1_ASAP7_75t_L u_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
