module soa_fft_shuffle #(
  parameter int SPAN = 4,
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             advance,
  input  logic             swap,
  input  logic [WIDTH-1:0] in_upper,
  input  logic [WIDTH-1:0] in_lower,
  output logic [WIDTH-1:0] out_upper,
  output logic [WIDTH-1:0] out_lower
);

  logic [WIDTH-1:0] lower_delay [SPAN];
  logic [WIDTH-1:0] upper_delay [SPAN];
  logic [WIDTH-1:0] upper_swapped;

  // lower path delayed ahead of the switch, upper path after it
  assign upper_swapped = swap ? lower_delay[SPAN-1] : in_upper;
  assign out_lower = swap ? in_upper : lower_delay[SPAN-1];
  assign out_upper = upper_delay[SPAN-1];

  always_ff @(posedge clk) begin
    if (advance) begin
      lower_delay[0] <= in_lower;
      upper_delay[0] <= upper_swapped;
      for (int i = 1; i < SPAN; i++) begin
        lower_delay[i] <= lower_delay[i-1];
        upper_delay[i] <= upper_delay[i-1];
      end
    end
  end

endmodule
