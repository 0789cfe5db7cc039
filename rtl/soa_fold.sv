module soa_fold #(
  parameter int TAPS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         prod_valid,
  input  logic [4:0]   prod_word,
  input  logic [255:0] prod_data,
  output logic         fold_valid,
  output logic [1:0]   fold_group,
  output logic [127:0] fold_data
);

  import soa_tables_pkg::*;

  // accumulator width from the largest path sum of |h| against a full-scale 12-bit sample
  function automatic int path_bits();
    longint worst = 0;
    for (int p = 0; p < PATHS; p++) begin
      longint total = 0;
      for (int t = 0; t < TAPS; t++) begin
        longint coef = longint'(proto_coef(TAPS, p + PATHS * t));
        total += (coef < 0) ? -coef : coef;
      end
      if (total > worst) begin
        worst = total;
      end
    end
    return $clog2(2048 * worst + 1) + 1;
  endfunction

  localparam int ACC_WIDTH = path_bits();

  function automatic logic [15:0] saturate(input logic signed [ACC_WIDTH-1:0] value);
    logic signed [ACC_WIDTH-1:0] shifted;
    shifted = value >>> FOLD_SHIFT;
    if (shifted > ACC_WIDTH'(32767)) begin
      return 16'h7fff;
    end
    if (shifted < -ACC_WIDTH'(32768)) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // groups of four accumulators rotate once per word, so the group being summed is always at the head
  logic signed [ACC_WIDTH-1:0] acc_re [4][4];
  logic signed [ACC_WIDTH-1:0] acc_im [4][4];
  logic [1:0] group;
  logic       first_tap;
  logic       last_tap;

  assign group = prod_word[1:0];
  assign first_tap = (prod_word[4:2] == 3'd0);
  assign last_tap = (int'(prod_word[4:2]) == TAPS - 1);

  always_ff @(posedge clk) begin
    if (prod_valid) begin
      for (int g = 0; g < 3; g++) begin
        acc_re[g] <= acc_re[g+1];
        acc_im[g] <= acc_im[g+1];
      end
      for (int i = 0; i < 4; i++) begin
        acc_re[3][i] <= (first_tap ? '0 : acc_re[0][i]) + prod_data[64*i +: ACC_WIDTH];
        acc_im[3][i] <= (first_tap ? '0 : acc_im[0][i]) + prod_data[64*i+32 +: ACC_WIDTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fold_valid <= 1'b0;
      fold_group <= '0;
    end else begin
      fold_valid <= prod_valid && last_tap;
      fold_group <= group;
    end
  end

  // scale and saturate the finished group
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      fold_data[32*i +: 16] = saturate(acc_re[3][i]);
      fold_data[32*i+16 +: 16] = saturate(acc_im[3][i]);
    end
  end

endmodule
