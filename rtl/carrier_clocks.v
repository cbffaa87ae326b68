// Local clock roots, phase counter and reset synchronizers of a carrier.
// The two-bit phase counter is loaded from div_sync so that d4 rises on the
// same core edges as the neighbours' d4, and it drives the enables of the d2
// and d4 root ICGs. The core root goes through a buffer sized like the ICG, so
// the three roots start together and only the trees below them differ.
module carrier_clocks (
  input  wire clk_core,
  input  wire div_sync,
  input  wire rst_n,
  input  wire test_mode,
  output wire clk_root,
  output wire clk_d2,
  output wire clk_d4,
  output wire rst_core,
  output wire rst_d2,
  output wire rst_d4,
  output wire d4_edge_last
);

  // Core root
  BUFx2_ASAP7_75t_R u_core_root (
    .A (clk_core),
    .Y (clk_root)
  );

  // Phase counter
  // Neither register is reset: div_sync must reach the counter while rst_n is
  // low, and the first pulse corrects any start state.
  reg       div_sync_q;
  reg [1:0] phase;

  always @(posedge clk_root) begin
    div_sync_q <= div_sync;
  end

  // The pulse arrives three core cycles after the neighbours' d4 edge, so
  // loading 3 makes the next edge a d4 edge.
  always @(posedge clk_root) begin
    if (div_sync_q)
      phase <= 2'd3;
    else
      phase <= phase + 2'd1;
  end

  wire d2_edge_next = phase[0];
  wire d4_edge_next = phase[1] & phase[0];

  // Strobe for the cycle that starts at a d4 edge
  assign d4_edge_last = ~phase[1] & ~phase[0];

  // Divided roots
  clock_gate u_gate_d2 (
    .clk         (clk_core),
    .reset       (1'b0),
    .enable      (d2_edge_next),
    .test_enable (test_mode),
    .gclk        (clk_d2)
  );

  clock_gate u_gate_d4 (
    .clk         (clk_core),
    .reset       (1'b0),
    .enable      (d4_edge_next),
    .test_enable (test_mode),
    .gclk        (clk_d4)
  );

  // Reset synchronizers
  reset_sync u_sync_core (
    .clk   (clk_root),
    .rst_n (rst_n),
    .reset (rst_core)
  );

  reset_sync u_sync_d2 (
    .clk   (clk_d2),
    .rst_n (rst_n),
    .reset (rst_d2)
  );

  reset_sync u_sync_d4 (
    .clk   (clk_d4),
    .rst_n (rst_n),
    .reset (rst_d4)
  );

endmodule
