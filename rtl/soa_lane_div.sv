module soa_lane_div (
  input  logic clk_core,
  input  logic test_mode,
  input  logic div_start,
  output logic clk_half,
  output logic half_phase
);

  logic       start_q;
  logic       restart;
  logic [1:0] phase;
  logic [1:0] next_phase;
  logic       half_q;

  // restart pipeline, matched to the top's two stages
  always_ff @(posedge clk_core) begin
    start_q <= div_start;
    restart <= start_q;
  end

  // phase counter
  assign next_phase = restart ? 2'd0 : phase + 2'd1;

  always_ff @(posedge clk_core) begin
    phase <= next_phase;
  end

  // divided clock and its data copy
  // half_phase is high in the core cycle that follows a clk_half edge, so core logic can
  // tell which of its edges is also a clk_half edge without using the clock as data. It is
  // decoded from the phase rather than registered beside half_q, because synthesis would merge
  // the two registers, and half_q is clocked ahead of the clk_core tree to start clk_half early.
  always_ff @(posedge clk_core) begin
    half_q <= !next_phase[0];
  end

  assign half_phase = !phase[0];

  // divider bypassed in shift mode
  soa_clock_mux u_half_mux (
    .clk0    (half_q),
    .clk1    (clk_core),
    .sel     (test_mode),
    .clk_out (clk_half)
  );

endmodule
