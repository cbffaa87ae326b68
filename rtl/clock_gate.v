// Kit clock gate with the domain reset ORed into the enable
module clock_gate (
  input  wire clk,
  input  wire reset,
  input  wire enable,
  input  wire test_enable,
  output wire gclk
);

  wire gate_enable = enable | reset;

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
