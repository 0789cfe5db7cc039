module soa_lane_mult (
  input  logic         clk,
  input  logic         scale_select,
  input  logic [127:0] cross_a,
  input  logic [127:0] cross_b,
  input  logic [127:0] scale_a,
  input  logic [127:0] scale_b,
  output logic [255:0] product_sum,
  output logic [255:0] product_carry
);

  logic [127:0] operand_a;
  logic [127:0] operand_b;
  logic [255:0] tree_sum;
  logic [255:0] tree_carry;

  // operands
  // the correlator runs during analysis and the corrector during synthesis, never together
  always_ff @(posedge clk) begin
    operand_a <= scale_select ? scale_a : cross_a;
    operand_b <= scale_select ? scale_b : cross_b;
  end

  // booth trees, products left in carry-save form for the next stage to add
  for (genvar i = 0; i < 8; i++) begin : g_mult
    soa_booth_mult u_booth (
      .multiplicand (operand_a[16*i +: 16]),
      .multiplier   (operand_b[16*i +: 16]),
      .sum          (tree_sum[32*i +: 32]),
      .carry        (tree_carry[32*i +: 32])
    );
  end

  always_ff @(posedge clk) begin
    product_sum   <= tree_sum;
    product_carry <= tree_carry;
  end

endmodule
