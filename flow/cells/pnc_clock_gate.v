// Cell view of pnc_clock_gate for synthesis: the ASAP7 integrated clock gate
// replaces the behavioural latch and AND of the RTL.
module pnc_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);
  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );
endmodule
