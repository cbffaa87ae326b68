// Level synchronizer for a bit from another clock
module sync_bit #(
  parameter STAGES = 2
) (
  input  wire clk,
  input  wire reset,
  input  wire d,
  output wire q
);

  reg [STAGES-1:0] stages;

  always @(posedge clk) begin
    if (reset)
      stages <= {STAGES{1'b0}};
    else
      stages <= {stages[STAGES-2:0], d};
  end

  assign q = stages[STAGES-1];

endmodule
