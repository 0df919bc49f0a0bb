module xbar_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic core_clk
);

  logic functional_mode;

  INVx1_ASAP7_75t_R u_select (
    .A(scan_mode),
    .Y(functional_mode)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk),
    .A2(functional_mode),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y(core_clk)
  );

endmodule
