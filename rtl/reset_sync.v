// Reset synchronizer: asynchronous assert, synchronous release
module reset_sync #(
  parameter STAGES = 2
) (
  input  wire clk,
  input  wire rst_n,
  output wire reset
);

  reg [STAGES-1:0] stages;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stages <= {STAGES{1'b1}};
    else
      stages <= {stages[STAGES-2:0], 1'b0};
  end

  assign reset = stages[STAGES-1];

endmodule
