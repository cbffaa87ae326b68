// Clock roots, div_sync pipeline and reset synchronizers of the top.
// div_sync is registered twice for the partitions and once more for our own
// phase bit, so every divider in the block takes the pulse on the same core
// edge. Nothing in the top runs on d4, so only d2 is made here. The core root
// is a kit clock buffer, because static timing passes no edge through an ICG
// whose enable is tied high.
module top_clocks (
  input  wire clk_core,
  input  wire div_sync,
  input  wire rst_n,
  input  wire test_mode,
  output wire clk_root,
  output wire clk_d2,
  output wire div_sync_partition,
  output wire rst_core,
  output wire rst_d2,
  output wire d2_edge_next
);

  // Core root
  BUFx2_ASAP7_75t_R u_core_root (
    .A (clk_core),
    .Y (clk_root)
  );

  // div_sync pipeline
  // None of these registers is reset: div_sync must reach the counter while
  // rst_n is low, because the d2 reset synchronizer needs its clock.
  reg div_sync_first;
  reg div_sync_second;
  reg div_sync_local;

  always @(posedge clk_root) begin
    div_sync_first  <= div_sync;
    div_sync_second <= div_sync_first;
    div_sync_local  <= div_sync_second;
  end

  assign div_sync_partition = div_sync_second;

  // Phase bit
  // The pulse arrives three core cycles after the neighbours' d4 edge, so
  // setting the bit makes the next core edge a d4 edge and so a d2 edge.
  reg phase;

  always @(posedge clk_root) begin
    if (div_sync_local)
      phase <= 1'b1;
    else
      phase <= ~phase;
  end

  assign d2_edge_next = phase;

  // Divided root
  clock_gate u_gate_d2 (
    .clk         (clk_core),
    .reset       (1'b0),
    .enable      (d2_edge_next),
    .test_enable (test_mode),
    .gclk        (clk_d2)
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

endmodule
