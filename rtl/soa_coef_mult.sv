module soa_coef_mult #(
  parameter int TAPS = 4
) (
  input  logic                  clk,
  input  logic                  in_analysis,
  input  logic [4:0]            in_index,
  input  logic [64*TAPS-1:0]    in_data,
  output logic [128*TAPS-1:0]   out_product
);

  import soa_tables_pkg::*;

  localparam int LANES = 2 * TAPS;

  // product width from the largest coefficient against a full-scale 16-bit sample
  function automatic int product_bits();
    longint largest = 0;
    for (int n = 0; n < PATHS * TAPS; n++) begin
      longint coef = longint'(proto_coef(TAPS, n));
      if (coef < 0) begin
        coef = -coef;
      end
      if (coef > largest) begin
        largest = coef;
      end
    end
    return $clog2(32768 * largest + 1) + 1;
  endfunction

  localparam int WIDTH = product_bits();

  logic [15:0]      data_re [LANES];
  logic [15:0]      data_im [LANES];
  logic [15:0]      coef    [LANES];
  logic [15:0]      coef_next [LANES];
  logic [31:0]      booth_sum_re   [LANES];
  logic [31:0]      booth_carry_re [LANES];
  logic [31:0]      booth_sum_im   [LANES];
  logic [31:0]      booth_carry_im [LANES];
  logic [WIDTH-1:0] sum_re   [LANES];
  logic [WIDTH-1:0] carry_re [LANES];
  logic [WIDTH-1:0] sum_im   [LANES];
  logic [WIDTH-1:0] carry_im [LANES];

  // coefficient lookup ahead of the operand registers
  always_comb begin
    for (int u = 0; u < LANES; u++) begin
      if (in_analysis && u < 4) begin
        coef_next[u] = proto_coef(TAPS, 4 * int'(in_index) + u);
      end else begin
        coef_next[u] = proto_coef(TAPS, int'(in_index[2:0]) + HOP * u);
      end
    end
  end

  for (genvar u = 0; u < LANES; u++) begin : g_lane
    soa_booth_mult u_re (
      .multiplicand (data_re[u]),
      .multiplier   (coef[u]),
      .sum          (booth_sum_re[u]),
      .carry        (booth_carry_re[u])
    );

    soa_booth_mult u_im (
      .multiplicand (data_im[u]),
      .multiplier   (coef[u]),
      .sum          (booth_sum_im[u]),
      .carry        (booth_carry_im[u])
    );
  end

  // operands, carry-save rows, then products
  always_ff @(posedge clk) begin
    for (int u = 0; u < LANES; u++) begin
      coef[u] <= coef_next[u];
      data_re[u] <= in_data[32*u +: 16];
      data_im[u] <= in_data[32*u+16 +: 16];
      sum_re[u] <= booth_sum_re[u][WIDTH-1:0];
      carry_re[u] <= booth_carry_re[u][WIDTH-1:0];
      sum_im[u] <= booth_sum_im[u][WIDTH-1:0];
      carry_im[u] <= booth_carry_im[u][WIDTH-1:0];
      out_product[64*u +: 32] <= 32'(signed'(sum_re[u] + carry_re[u]));
      out_product[64*u+32 +: 32] <= 32'(signed'(sum_im[u] + carry_im[u]));
    end
  end

endmodule
