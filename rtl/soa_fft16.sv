module soa_fft16 (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_inverse,
  input  logic        in_mark,
  input  logic [31:0] in_upper,
  input  logic [31:0] in_lower,
  output logic        out_valid,
  output logic        out_inverse,
  output logic        out_mark,
  output logic [2:0]  out_slot,
  output logic [31:0] out_upper,
  output logic [31:0] out_lower
);

  import soa_tables_pkg::*;

  localparam int DEPTH = 19;

  function automatic logic [15:0] saturate(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      return 16'h7fff;
    end
    if (value < -40'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [39:0] wide(input logic [15:0] value);
    return 40'(signed'(value));
  endfunction

  function automatic logic [31:0] add_half(input logic [31:0] a, input logic [31:0] b, input int shift);
    return {saturate((wide(a[31:16]) + wide(b[31:16])) >>> shift),
            saturate((wide(a[15:0]) + wide(b[15:0])) >>> shift)};
  endfunction

  function automatic logic [31:0] sub_half(input logic [31:0] a, input logic [31:0] b, input int shift);
    return {saturate((wide(a[31:16]) - wide(b[31:16])) >>> shift),
            saturate((wide(a[15:0]) - wide(b[15:0])) >>> shift)};
  endfunction

  // tags follow the data, one register per pipeline stage
  logic       tag_valid   [1:DEPTH];
  logic       tag_inverse [1:DEPTH];
  logic       tag_mark    [1:DEPTH];
  logic [2:0] tag_slot    [1:DEPTH];
  logic [2:0] slot_count;
  logic [2:0] slot_next;

  assign slot_next = in_first ? 3'd0 : slot_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count <= '0;
      for (int j = 1; j <= DEPTH; j++) begin
        tag_valid[j] <= 1'b0;
        tag_inverse[j] <= 1'b0;
        tag_mark[j] <= 1'b0;
        tag_slot[j] <= '0;
      end
    end else if (advance) begin
      slot_count <= slot_next + 3'd1;
      tag_valid[1] <= in_valid;
      tag_inverse[1] <= in_inverse;
      tag_mark[1] <= in_mark;
      tag_slot[1] <= slot_next;
      for (int j = 2; j <= DEPTH; j++) begin
        tag_valid[j] <= tag_valid[j-1];
        tag_inverse[j] <= tag_inverse[j-1];
        tag_mark[j] <= tag_mark[j-1];
        tag_slot[j] <= tag_slot[j-1];
      end
    end
  end

  // input register
  logic [31:0] x_upper;
  logic [31:0] x_lower;

  always_ff @(posedge clk) begin
    if (advance) begin
      x_upper <= in_upper;
      x_lower <= in_lower;
    end
  end

  // stage 0, span 8
  int unsigned shift0;
  logic [31:0] s0_top;
  logic [31:0] s0_diff;
  logic signed [15:0] s0_tw_re;
  logic signed [15:0] s0_tw_im;
  logic [31:0] s0_top_d1;
  logic [31:0] s0_top_d2;
  logic [31:0] s0_top_d3;
  logic [31:0] s0_cs_sum   [4];
  logic [31:0] s0_cs_carry [4];
  logic [30:0] s0_row_sum   [4];
  logic [30:0] s0_row_carry [4];
  logic signed [30:0] s0_p_rr;
  logic signed [30:0] s0_p_ii;
  logic signed [30:0] s0_p_ri;
  logic signed [30:0] s0_p_ir;
  logic [31:0] s0_rot;

  assign shift0 = tag_inverse[1] ? IFFT_SHIFT_S0 : FFT_SHIFT;

  always_ff @(posedge clk) begin
    if (advance) begin
      s0_top <= add_half(x_upper, x_lower, shift0);
      s0_diff <= sub_half(x_upper, x_lower, shift0);
      s0_tw_re <= TW_RE[tag_slot[1]];
      s0_tw_im <= tag_inverse[1] ? -TW_IM[tag_slot[1]] : TW_IM[tag_slot[1]];

      s0_top_d1 <= s0_top;
      for (int i = 0; i < 4; i++) begin
        s0_row_sum[i] <= s0_cs_sum[i][30:0];
        s0_row_carry[i] <= s0_cs_carry[i][30:0];
      end

      s0_top_d2 <= s0_top_d1;
      s0_p_rr <= s0_row_sum[0] + s0_row_carry[0];
      s0_p_ii <= s0_row_sum[1] + s0_row_carry[1];
      s0_p_ri <= s0_row_sum[2] + s0_row_carry[2];
      s0_p_ir <= s0_row_sum[3] + s0_row_carry[3];

      s0_top_d3 <= s0_top_d2;
      s0_rot <= {saturate((40'(s0_p_ri) + 40'(s0_p_ir)) >>> TW_FRAC),
                 saturate((40'(s0_p_rr) - 40'(s0_p_ii)) >>> TW_FRAC)};
    end
  end

  // twiddle products in carry-save form, completed one stage later
  soa_booth_mult u_s0_rr (
    .multiplicand (s0_diff[15:0]),
    .multiplier   (s0_tw_re),
    .sum          (s0_cs_sum[0]),
    .carry        (s0_cs_carry[0])
  );

  soa_booth_mult u_s0_ii (
    .multiplicand (s0_diff[31:16]),
    .multiplier   (s0_tw_im),
    .sum          (s0_cs_sum[1]),
    .carry        (s0_cs_carry[1])
  );

  soa_booth_mult u_s0_ri (
    .multiplicand (s0_diff[15:0]),
    .multiplier   (s0_tw_im),
    .sum          (s0_cs_sum[2]),
    .carry        (s0_cs_carry[2])
  );

  soa_booth_mult u_s0_ir (
    .multiplicand (s0_diff[31:16]),
    .multiplier   (s0_tw_re),
    .sum          (s0_cs_sum[3]),
    .carry        (s0_cs_carry[3])
  );

  logic [31:0] s1_upper;
  logic [31:0] s1_lower;

  soa_fft_shuffle #(.SPAN(4), .WIDTH(32)) u_shuffle0 (
    .clk       (clk),
    .advance   (advance),
    .swap      (tag_slot[5][2]),
    .in_upper  (s0_top_d3),
    .in_lower  (s0_rot),
    .out_upper (s1_upper),
    .out_lower (s1_lower)
  );

  // stage 1, span 4
  int unsigned shift1;
  logic [2:0] s1_tw_index;
  logic [31:0] s1_top;
  logic [31:0] s1_diff;
  logic signed [15:0] s1_tw_re;
  logic signed [15:0] s1_tw_im;
  logic [31:0] s1_top_d1;
  logic [31:0] s1_top_d2;
  logic [31:0] s1_top_d3;
  logic [31:0] s1_cs_sum   [4];
  logic [31:0] s1_cs_carry [4];
  logic [30:0] s1_row_sum   [4];
  logic [30:0] s1_row_carry [4];
  logic signed [30:0] s1_p_rr;
  logic signed [30:0] s1_p_ii;
  logic signed [30:0] s1_p_ri;
  logic signed [30:0] s1_p_ir;
  logic [31:0] s1_rot;

  assign shift1 = tag_inverse[9] ? IFFT_SHIFT_S1 : FFT_SHIFT;
  assign s1_tw_index = {tag_slot[9][1:0], 1'b0};

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_top <= add_half(s1_upper, s1_lower, shift1);
      s1_diff <= sub_half(s1_upper, s1_lower, shift1);
      s1_tw_re <= TW_RE[s1_tw_index];
      s1_tw_im <= tag_inverse[9] ? -TW_IM[s1_tw_index] : TW_IM[s1_tw_index];

      s1_top_d1 <= s1_top;
      for (int i = 0; i < 4; i++) begin
        s1_row_sum[i] <= s1_cs_sum[i][30:0];
        s1_row_carry[i] <= s1_cs_carry[i][30:0];
      end

      s1_top_d2 <= s1_top_d1;
      s1_p_rr <= s1_row_sum[0] + s1_row_carry[0];
      s1_p_ii <= s1_row_sum[1] + s1_row_carry[1];
      s1_p_ri <= s1_row_sum[2] + s1_row_carry[2];
      s1_p_ir <= s1_row_sum[3] + s1_row_carry[3];

      s1_top_d3 <= s1_top_d2;
      s1_rot <= {saturate((40'(s1_p_ri) + 40'(s1_p_ir)) >>> TW_FRAC),
                 saturate((40'(s1_p_rr) - 40'(s1_p_ii)) >>> TW_FRAC)};
    end
  end

  // twiddle products in carry-save form, completed one stage later
  soa_booth_mult u_s1_rr (
    .multiplicand (s1_diff[15:0]),
    .multiplier   (s1_tw_re),
    .sum          (s1_cs_sum[0]),
    .carry        (s1_cs_carry[0])
  );

  soa_booth_mult u_s1_ii (
    .multiplicand (s1_diff[31:16]),
    .multiplier   (s1_tw_im),
    .sum          (s1_cs_sum[1]),
    .carry        (s1_cs_carry[1])
  );

  soa_booth_mult u_s1_ri (
    .multiplicand (s1_diff[15:0]),
    .multiplier   (s1_tw_im),
    .sum          (s1_cs_sum[2]),
    .carry        (s1_cs_carry[2])
  );

  soa_booth_mult u_s1_ir (
    .multiplicand (s1_diff[31:16]),
    .multiplier   (s1_tw_re),
    .sum          (s1_cs_sum[3]),
    .carry        (s1_cs_carry[3])
  );

  logic [31:0] s2_upper;
  logic [31:0] s2_lower;

  soa_fft_shuffle #(.SPAN(2), .WIDTH(32)) u_shuffle1 (
    .clk       (clk),
    .advance   (advance),
    .swap      (tag_slot[13][1]),
    .in_upper  (s1_top_d3),
    .in_lower  (s1_rot),
    .out_upper (s2_upper),
    .out_lower (s2_lower)
  );

  // stage 2, span 2
  // the twiddles are 1 and -j (+j inverse), so the product is a swap with a saturated negation
  int unsigned shift2;
  logic [31:0] s2_top;
  logic [31:0] s2_diff;
  logic        s2_quarter;
  logic        s2_inverse;
  logic [31:0] s2_top_d1;
  logic [31:0] s2_rot;

  assign shift2 = tag_inverse[15] ? IFFT_SHIFT_S2 : FFT_SHIFT;

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_top <= add_half(s2_upper, s2_lower, shift2);
      s2_diff <= sub_half(s2_upper, s2_lower, shift2);
      s2_quarter <= tag_slot[15][0];
      s2_inverse <= tag_inverse[15];

      s2_top_d1 <= s2_top;
      if (!s2_quarter) begin
        s2_rot <= s2_diff;
      end else if (s2_inverse) begin
        s2_rot <= {s2_diff[15:0], saturate(-wide(s2_diff[31:16]))};
      end else begin
        s2_rot <= {saturate(-wide(s2_diff[15:0])), s2_diff[31:16]};
      end
    end
  end

  logic [31:0] s3_upper;
  logic [31:0] s3_lower;

  soa_fft_shuffle #(.SPAN(1), .WIDTH(32)) u_shuffle2 (
    .clk       (clk),
    .advance   (advance),
    .swap      (tag_slot[17][0]),
    .in_upper  (s2_top_d1),
    .in_lower  (s2_rot),
    .out_upper (s3_upper),
    .out_lower (s3_lower)
  );

  // stage 3, span 1
  int unsigned shift3;

  assign shift3 = tag_inverse[18] ? IFFT_SHIFT_S3 : FFT_SHIFT;

  always_ff @(posedge clk) begin
    if (advance) begin
      out_upper <= add_half(s3_upper, s3_lower, shift3);
      out_lower <= sub_half(s3_upper, s3_lower, shift3);
    end
  end

  assign out_valid = tag_valid[DEPTH];
  assign out_inverse = tag_inverse[DEPTH];
  assign out_mark = tag_mark[DEPTH];
  assign out_slot = tag_slot[DEPTH];

endmodule
