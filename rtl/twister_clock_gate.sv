// Clock gate built on the kit's integrated clock-gating cell.
module twister_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,      // scan_en, opens the gate during shift
  output logic clk_gated
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (clk_gated)
  );

endmodule
