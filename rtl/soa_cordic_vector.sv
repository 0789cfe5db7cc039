module soa_cordic_vector (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic [3:0]         in_tag,
  input  logic signed [31:0] in_x,
  input  logic signed [31:0] in_y,
  output logic               out_valid,
  output logic [3:0]         out_tag,
  output logic [15:0]        out_angle,
  output logic [33:0]        out_magnitude
);

  import soa_tables_pkg::*;

  // magnitude reaches 1.65 * sqrt(2) * 2^31 < 2^33, so 34 bits signed
  localparam int W = 34;
  localparam int STAGES = 5;

  typedef struct packed {
    logic signed [W-1:0] x;
    logic signed [W-1:0] y;
    logic [15:0]         angle;
  } state_t;

  function automatic state_t iterate(input state_t value, input int first, input int last);
    logic signed [W-1:0] x;
    logic signed [W-1:0] y;
    logic [15:0]         angle;
    logic                negative;
    logic signed [W-1:0] x_shifted;
    logic signed [W-1:0] y_shifted;
    state_t              next;
    x     = value.x;
    y     = value.y;
    angle = value.angle;
    for (int i = first; i <= last; i++) begin
      // one adder per value; the direction picks the operand's sign
      negative  = y[W-1];
      x_shifted = x >>> i;
      y_shifted = y >>> i;
      x         = x + (y_shifted ^ {W{negative}}) + W'(negative);
      y         = y + (x_shifted ^ {W{!negative}}) + W'(!negative);
      angle     = angle + (negative ? -CORDIC_ATAN[i] : CORDIC_ATAN[i]);
    end
    next.x     = x;
    next.y     = y;
    next.angle = angle;
    return next;
  endfunction

  // left half plane folded by negation
  state_t start;

  always_comb begin
    if (in_x < 0) begin
      start.x     = -W'(in_x);
      start.y     = -W'(in_y);
      start.angle = 16'h8000;
    end else begin
      start.x     = W'(in_x);
      start.y     = W'(in_y);
      start.angle = 16'h0000;
    end
  end

  // iterations 0-2, 3-5, 6-8, 9-11, 12-15; y and the sign are unused at the end
  /* verilator lint_off UNUSEDSIGNAL */
  state_t [STAGES-1:0] stage;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    stage[0] <= iterate(start, 0, 2);
    stage[1] <= iterate(stage[0], 3, 5);
    stage[2] <= iterate(stage[1], 6, 8);
    stage[3] <= iterate(stage[2], 9, 11);
    stage[4] <= iterate(stage[3], 12, 15);
  end

  assign out_angle     = stage[STAGES-1].angle;
  assign out_magnitude = stage[STAGES-1].x[33:0];

  // valid and tag
  logic [STAGES-1:0] valid_pipe;
  logic [STAGES-1:0][3:0] tag_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= in_tag;
    for (int s = 1; s < STAGES; s++) begin
      tag_pipe[s] <= tag_pipe[s-1];
    end
  end

  assign out_valid = valid_pipe[STAGES-1];
  assign out_tag   = tag_pipe[STAGES-1];

endmodule
