module soa_cordic_rotate (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic [3:0]         in_tag,
  input  logic [15:0]        in_magnitude,
  input  logic [15:0]        in_angle,
  output logic               out_valid,
  output logic [3:0]         out_tag,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  import soa_tables_pkg::*;

  // scaled magnitude stays below 2^20 after the cordic gain
  localparam int W = 21;
  localparam int ZW = 17;
  localparam int STAGES = 4;
  localparam int SCALE_SHIFT = CORDIC_KINV_FRAC - ROT_GUARD;

  typedef struct packed {
    logic signed [W-1:0]  x;
    logic signed [W-1:0]  y;
    logic signed [ZW-1:0] z;
  } state_t;

  function automatic state_t iterate(input state_t value, input int first, input int last);
    logic signed [W-1:0]  x;
    logic signed [W-1:0]  y;
    logic signed [ZW-1:0] z;
    logic                 negative;
    logic signed [W-1:0]  x_shifted;
    logic signed [W-1:0]  y_shifted;
    state_t               next;
    x = value.x;
    y = value.y;
    z = value.z;
    for (int i = first; i <= last; i++) begin
      // one adder per value; the direction picks the operand's sign
      negative  = z[ZW-1];
      x_shifted = x >>> i;
      y_shifted = y >>> i;
      x         = x + (y_shifted ^ {W{!negative}}) + W'(!negative);
      y         = y + (x_shifted ^ {W{negative}}) + W'(negative);
      z         = z + (negative ? ZW'(CORDIC_ATAN[i]) : -ZW'(CORDIC_ATAN[i]));
    end
    next.x = x;
    next.y = y;
    next.z = z;
    return next;
  endfunction

  // prescale and quadrant fold
  logic [31:0]        scaled;
  logic signed [W-1:0] x_scaled;
  logic signed [15:0] angle;
  logic               fold;
  state_t             start;

  assign scaled   = 32'(in_magnitude) * 32'(CORDIC_KINV);
  assign x_scaled = W'(scaled >> SCALE_SHIFT);
  assign angle    = signed'(in_angle);
  assign fold     = angle >= 16'sd16384 || angle < -16'sd16384;

  always_comb begin
    start.y = '0;
    if (fold) begin
      start.x = -x_scaled;
      start.z = ZW'(signed'(in_angle + 16'h8000));
    end else begin
      start.x = x_scaled;
      start.z = ZW'(angle);
    end
  end

  // iterations 0-3, 4-7, 8-11, 12-15 behind the prescale register
  state_t [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= start;
    stage[1] <= iterate(stage[0], 0, 3);
    stage[2] <= iterate(stage[1], 4, 7);
    stage[3] <= iterate(stage[2], 8, 11);
  end

  // last iterations, guard bits off, saturate
  function automatic logic signed [15:0] saturate(input logic signed [W-1:0] value);
    logic signed [W-1:0] shifted;
    shifted = value >>> ROT_GUARD;
    if (shifted > W'(32767)) begin
      return 16'sh7FFF;
    end else if (shifted < -W'(32768)) begin
      return -16'sh8000;
    end
    return shifted[15:0];
  endfunction

  // the angle is unused after the last iteration
  /* verilator lint_off UNUSEDSIGNAL */
  state_t last;
  /* verilator lint_on UNUSEDSIGNAL */

  assign last = iterate(stage[3], 12, 15);

  // the caller registers the result
  assign out_re = saturate(last.x);
  assign out_im = saturate(last.y);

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
