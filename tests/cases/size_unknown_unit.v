// A flat netlist with one cell in an instance that belongs to no unit
module nse(clk, scan_out);
  input clk;
  output scan_out;
  wire spare;
  sg13g2_dfrbpq_1 \u_input.tone[0]$_DFF_PN0_  (
    .CLK(clk),
    .D(spare),
    .RESET_B(clk),
    .Q(scan_out)
  );
  sg13g2_inv_1 \u_spare._1_  (
    .A(scan_out),
    .Y(spare)
  );
endmodule
