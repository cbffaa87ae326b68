// Ingress register and skid buffer of a carrier, on d4.
// A beat goes straight into the main register when the skid buffer is empty.
// in_ready is registered, so one beat can still arrive after the gearbox stops
// taking; it waits in the skid buffer and in_ready drops until it moves on.
module carrier_ingress (
  input  wire        clk,
  input  wire        reset,
  input  wire [63:0] in_data,
  input  wire        in_valid,
  input  wire        in_first,
  input  wire        in_last,
  input  wire [2:0]  in_bytes,
  input  wire [3:0]  in_harq,
  input  wire        in_ndi,
  input  wire [15:0] in_slot,
  output wire        in_ready,
  output wire        beat_valid,
  output wire [89:0] beat,
  input  wire        beat_taken
);

  reg        ready_q;
  reg        main_valid;
  reg [89:0] main_beat;
  reg        skid_valid;
  reg [89:0] skid_beat;

  assign in_ready = ready_q & ~reset;

  wire        accept   = in_valid & in_ready;
  wire [89:0] port_beat = {in_slot, in_ndi, in_harq, in_bytes, in_last, in_first, in_data};
  wire        main_free = ~main_valid | beat_taken;

  // Main register
  always @(posedge clk) begin
    if (reset)
      main_valid <= 1'b0;
    else if (main_free)
      main_valid <= skid_valid | accept;
  end

  always @(posedge clk) begin
    if (main_free)
      main_beat <= skid_valid ? skid_beat : port_beat;
  end

  // Skid buffer
  always @(posedge clk) begin
    if (reset)
      skid_valid <= 1'b0;
    else if (main_free)
      skid_valid <= 1'b0;
    else if (accept)
      skid_valid <= 1'b1;
  end

  always @(posedge clk) begin
    if (~main_free & accept)
      skid_beat <= port_beat;
  end

  // Registered ready
  always @(posedge clk) begin
    if (reset)
      ready_q <= 1'b0;
    else
      ready_q <= main_free | ~(skid_valid | accept);
  end

  assign beat_valid = main_valid;
  assign beat       = main_beat;

endmodule
