// the engine's numerics do not depend on TAPS
/* verilator lint_off UNUSEDPARAM */
module soa_regression #(
  parameter int TAPS = 4
) (
/* verilator lint_on UNUSEDPARAM */
  input  logic        clk,
  input  logic        rst,
  input  logic        job_valid,
  input  logic [2:0]  job_lane,
  input  logic [2:0]  job_port,
  output logic        job_busy,
  output logic [3:0]  reg_idx,
  input  logic [31:0] reg_cross_i,
  input  logic [31:0] reg_cross_q,
  input  logic [31:0] reg_power,
  output logic        corr_valid,
  output logic [2:0]  corr_lane,
  output logic [3:0]  corr_idx,
  output logic [63:0] corr_data,
  input  logic [7:0]  hold,
  output logic        stat_valid,
  output logic [2:0]  stat_port,
  output logic [15:0] stat_delay,
  output logic [15:0] stat_gain,
  output logic        tbl_ce,
  output logic        tbl_we,
  output logic [6:0]  tbl_addr,
  output logic [63:0] tbl_wdata,
  input  logic [63:0] tbl_rdata,
  input  logic        apb_tbl_req,
  input  logic [6:0]  apb_tbl_idx,
  output logic        apb_tbl_ack,
  output logic [63:0] apb_tbl_rdata,
  input  logic        commit_req,
  input  logic [2:0]  commit_port,
  output logic [3:0]  commit_idx,
  input  logic [63:0] commit_data,
  output logic        commit_ack
);

  import soa_tables_pkg::*;

  // A copy may start only this early in a job, so that its 16 writes end
  // before the job's first table access, which comes after step 36.
  localparam int COMMIT_START_LIMIT = 16;

  // quotient and root bits per clk_qtr cycle
  localparam int DIVIDER_STEPS = 4;

  // last subband read; the reads run k = 0..7 then 15 down to 8
  localparam logic [3:0] LAST_READ = 4'd8;

  // job control
  logic       active;
  logic [5:0] step;
  logic       accept;
  logic [2:0] lane_q;
  logic [2:0] port_q;
  logic       held;
  logic       job_done;

  assign accept   = job_valid && !active;
  assign job_busy = active;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      step   <= '0;
    end else if (accept) begin
      active <= 1'b1;
      step   <= '0;
    end else if (active) begin
      if (step != 6'd63) begin
        step <= step + 1'b1;
      end
      if (job_done) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      lane_q <= job_lane;
      port_q <= job_port;
      held   <= hold[job_port];
    end
  end

  // subband reads
  function automatic logic [3:0] read_order(input logic [3:0] position);
    return position[3] ? {1'b1, ~position[2:0]} : position;
  endfunction

  logic       issue_valid;
  logic [3:0] read_count;
  logic       issue_delayed;
  logic [3:0] idx_delayed;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      read_count  <= '0;
      reg_idx     <= '0;
    end else if (accept) begin
      issue_valid <= 1'b1;
      read_count  <= '0;
      reg_idx     <= '0;
    end else if (issue_valid) begin
      read_count <= read_count + 1'b1;
      reg_idx    <= read_order(read_count + 1'b1);
      if (read_count == 4'd15) begin
        issue_valid <= 1'b0;
      end
    end
  end

  // input registers, two cycles after the index
  logic               sample_valid;
  logic [3:0]         sample_tag;
  logic signed [31:0] sample_i;
  logic signed [31:0] sample_q;
  logic [31:0]        sample_power;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_delayed <= 1'b0;
      sample_valid  <= 1'b0;
    end else begin
      issue_delayed <= issue_valid;
      sample_valid  <= issue_delayed;
    end
  end

  always_ff @(posedge clk) begin
    idx_delayed  <= reg_idx;
    sample_tag   <= idx_delayed;
    sample_i     <= reg_cross_i;
    sample_q     <= reg_cross_q;
    sample_power <= reg_power;
  end

  // power sums, reference pairs at k < 8, observation pairs above
  logic [34:0] sum_ref;
  logic [34:0] sum_obs;
  logic        power_last;

  always_ff @(posedge clk) begin
    if (accept) begin
      sum_ref <= '0;
      sum_obs <= '0;
    end else if (sample_valid && !sample_tag[3]) begin
      sum_ref <= sum_ref + 35'(sample_power);
    end else if (sample_valid) begin
      sum_obs <= sum_obs + 35'(sample_power);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      power_last <= 1'b0;
    end else begin
      power_last <= sample_valid && sample_tag == LAST_READ;
    end
  end

  // phase and magnitude
  logic        vector_valid;
  logic [3:0]  vector_tag;
  logic [15:0] vector_angle;
  logic [33:0] vector_magnitude;

  soa_cordic_vector u_vector (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (sample_valid),
    .in_tag        (sample_tag),
    .in_x          (sample_i),
    .in_y          (sample_q),
    .out_valid     (vector_valid),
    .out_tag       (vector_tag),
    .out_angle     (vector_angle),
    .out_magnitude (vector_magnitude)
  );

  // unwrap in arrival order; subband 15 continues from subband 0
  logic [15:0][19:0]  unwrapped;
  logic [15:0][33:0]  magnitude;
  logic [33:0]        max_magnitude;
  logic signed [19:0] previous_u;
  logic [15:0]        previous_phase;
  logic signed [19:0] first_u;
  logic [15:0]        first_phase;
  logic signed [19:0] base_u;
  logic [15:0]        base_phase;
  logic signed [15:0] phase_step;
  logic signed [19:0] next_u;
  logic               store_last;

  assign base_u     = vector_tag == 4'd15 ? first_u : previous_u;
  assign base_phase = vector_tag == 4'd15 ? first_phase : previous_phase;
  assign phase_step = signed'(vector_angle - base_phase);
  assign next_u     = vector_tag == 4'd0 ? 20'(signed'(vector_angle)) : base_u + 20'(phase_step);

  always_ff @(posedge clk) begin
    if (accept) begin
      max_magnitude <= '0;
    end else if (vector_valid) begin
      unwrapped[vector_tag] <= next_u;
      magnitude[vector_tag] <= vector_magnitude;
      previous_u            <= next_u;
      previous_phase        <= vector_angle;
      if (vector_magnitude > max_magnitude) begin
        max_magnitude <= vector_magnitude;
      end
      if (vector_tag == 4'd0) begin
        first_u     <= next_u;
        first_phase <= vector_angle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_last <= 1'b0;
    end else begin
      store_last <= vector_valid && vector_tag == LAST_READ;
    end
  end

  // fit steps 1 and 2: weights and products of the fitted subbands, half of
  // them in each of two cycles, then the sums
  function automatic int frequency(input int k);
    return k < 8 ? k : k - 16;
  endfunction

  function automatic logic fitted(input int k);
    return frequency(k) <= FIT_FMAX && frequency(k) >= -FIT_FMAX;
  endfunction

  function automatic int fitted_count();
    int count;
    count = 0;
    for (int k = 0; k < 16; k++) begin
      if (fitted(k)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int fitted_index(input int n);
    int count;
    count = 0;
    for (int k = 0; k < 16; k++) begin
      if (fitted(k) && count == n) begin
        return k;
      end else if (fitted(k)) begin
        count++;
      end
    end
    return 0;
  endfunction

  localparam int FITTED = fitted_count();
  localparam int LANES = (FITTED + 1) / 2;

  // sum widths from the bounds: weights are below 2^12, and the unwrapped
  // phase of subband f is below (|f| + 1) * 2^15
  function automatic longint fitted_total(input int power, input int offset);
    longint total;
    longint size;
    int     distance;
    total = 0;
    for (int k = 0; k < 16; k++) begin
      distance = frequency(k) < 0 ? -frequency(k) : frequency(k);
      size     = longint'(distance);
      if (fitted(k)) begin
        total += size ** power * (size + longint'(offset));
      end
    end
    return total;
  endfunction

  localparam longint W_MAX = 4095 * longint'(FITTED);
  localparam longint F_MAX = 4095 * fitted_total(0, 0);
  localparam longint FF_MAX = 4095 * fitted_total(1, 0);
  localparam longint U_MAX = 4095 * 32768 * fitted_total(0, 1);
  localparam longint FU_MAX = 4095 * 32768 * fitted_total(1, 1);
  localparam int WB = $clog2(W_MAX + 1);
  localparam int FB = $clog2(F_MAX + 1) + 1;
  localparam int FFB = $clog2(FF_MAX + 1);
  localparam int UB = $clog2(U_MAX + 1) + 1;
  localparam int FUB = $clog2(FU_MAX + 1) + 1;
  localparam int DETB = $clog2(W_MAX * FF_MAX + 1) + 1;

  logic [5:0]         weight_shift;
  logic [LANES-1:0][11:0] weight;
  logic [LANES-1:0][19:0] lane_u;
  logic [LANES-1:0][31:0] product;
  logic [WB-1:0]         sum_w_next;
  logic signed [FB-1:0]  sum_f_next;
  logic [FFB-1:0]        sum_ff_next;
  logic [WB-1:0]         sum_w;
  logic signed [FB-1:0]  sum_f;
  logic [FFB-1:0]        sum_ff;
  logic signed [UB-1:0]  sum_u_next;
  logic signed [FUB-1:0] sum_fu_next;
  logic signed [UB-1:0]  sum_u;
  logic signed [FUB-1:0] sum_fu;
  logic               fit1_valid;
  logic               fit2_valid;

  always_comb begin
    weight_shift = '0;
    for (int b = 0; b < 34; b++) begin
      if (max_magnitude[b]) begin
        weight_shift = b + 1 > WEIGHT_BITS ? 6'(b + 1 - WEIGHT_BITS) : 6'd0;
      end
    end
  end

  // lane j takes fitted subband j first, then fitted subband j + LANES
  logic [LANES-1:0][33:0] lane_magnitude;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      if (store_last) begin
        lane_magnitude[j] = magnitude[fitted_index(j)];
        lane_u[j]         = unwrapped[fitted_index(j)];
      end else if (j + LANES < FITTED) begin
        lane_magnitude[j] = magnitude[fitted_index(j + LANES)];
        lane_u[j]         = unwrapped[fitted_index(j + LANES)];
      end else begin
        lane_magnitude[j] = '0;
        lane_u[j]         = '0;
      end
      weight[j] = 12'(lane_magnitude[j] >> weight_shift);
    end
  end

  always_comb begin
    sum_w_next  = store_last ? '0 : sum_w;
    sum_f_next  = store_last ? '0 : sum_f;
    sum_ff_next = store_last ? '0 : sum_ff;
    for (int j = 0; j < LANES; j++) begin
      sum_w_next = sum_w_next + WB'(weight[j]);
      if (store_last) begin
        sum_f_next  = sum_f_next + signed'(FB'(weight[j])) * FB'(frequency(fitted_index(j)));
        sum_ff_next = sum_ff_next + FFB'(weight[j]) * FFB'(frequency(fitted_index(j)) ** 2);
      end else if (j + LANES < FITTED) begin
        sum_f_next  = sum_f_next + signed'(FB'(weight[j])) * FB'(frequency(fitted_index(j + LANES)));
        sum_ff_next = sum_ff_next + FFB'(weight[j]) * FFB'(frequency(fitted_index(j + LANES)) ** 2);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_last || fit1_valid) begin
      sum_w  <= sum_w_next;
      sum_f  <= sum_f_next;
      sum_ff <= sum_ff_next;
      for (int j = 0; j < LANES; j++) begin
        product[j] <= signed'(32'(weight[j])) * 32'(signed'(lane_u[j]));
      end
    end
  end

  always_comb begin
    sum_u_next  = fit1_valid ? '0 : sum_u;
    sum_fu_next = fit1_valid ? '0 : sum_fu;
    for (int j = 0; j < LANES; j++) begin
      if (fit1_valid) begin
        sum_u_next  = sum_u_next + UB'(signed'(product[j]));
        sum_fu_next = sum_fu_next + FUB'(signed'(product[j])) * FUB'(frequency(fitted_index(j)));
      end else if (j + LANES < FITTED) begin
        sum_u_next  = sum_u_next + UB'(signed'(product[j]));
        sum_fu_next = sum_fu_next + FUB'(signed'(product[j])) * FUB'(frequency(fitted_index(j + LANES)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fit1_valid || fit2_valid) begin
      sum_u  <= sum_u_next;
      sum_fu <= sum_fu_next;
    end
  end

  // fit step 3: cross products of the sums on two multipliers, the
  // determinant's while the phase sums finish, then two per cycle
  localparam int LA = (WB > FFB ? WB : FFB) + 1;
  localparam int RA = FFB + 1 > FUB ? FFB + 1 : FUB;
  localparam int PA = LA + RA;
  localparam int PB = FB + FUB;
  localparam int NUMB = (PA > PB ? PA : PB) + 1;

  logic signed [LA-1:0]  left_a;
  logic signed [RA-1:0]  right_a;
  logic signed [FB-1:0]  left_b;
  logic signed [FUB-1:0] right_b;
  logic signed [PA-1:0]  product_a;
  logic signed [PB-1:0]  product_b;
  logic signed [PA-1:0]  term_ww_ff;
  logic signed [PB-1:0]  term_f_f;
  logic signed [PA-1:0]  term_w_fu;
  logic signed [PB-1:0]  term_f_u;
  logic signed [PA-1:0]  term_ff_u;
  logic signed [PB-1:0]  term_f_fu;
  logic                  fit3_valid;
  logic                  fit4_valid;

  always_comb begin
    left_b = sum_f;
    if (fit2_valid) begin
      left_a  = signed'(LA'(sum_w));
      right_a = signed'(RA'(sum_ff));
      right_b = FUB'(sum_f);
    end else if (fit3_valid) begin
      left_a  = signed'(LA'(sum_w));
      right_a = RA'(sum_fu);
      right_b = FUB'(sum_u);
    end else begin
      left_a  = signed'(LA'(sum_ff));
      right_a = RA'(sum_u);
      right_b = sum_fu;
    end
  end

  assign product_a = PA'(left_a) * PA'(right_a);
  assign product_b = PB'(left_b) * PB'(right_b);

  always_ff @(posedge clk) begin
    if (fit2_valid) begin
      term_ww_ff <= product_a;
      term_f_f   <= product_b;
    end
    if (fit3_valid) begin
      term_w_fu <= product_a;
      term_f_u  <= product_b;
    end
    if (fit4_valid) begin
      term_ff_u <= product_a;
      term_f_fu <= product_b;
    end
  end

  // fit step 4: determinant and rounded-division operands
  localparam int NW = NUMB + 2;
  localparam int DW = DETB + 1;

  logic signed [NUMB-1:0] det_next;
  logic signed [NUMB-1:0] slope_num_next;
  logic signed [NUMB-1:0] intercept_num_next;
  logic signed [NUMB-1:0] slope_magnitude;
  logic signed [NUMB-1:0] intercept_magnitude;
  logic [NW-1:0]          slope_dividend;
  logic [NW-1:0]          intercept_dividend;
  logic [DW-1:0]          fit_divisor;
  logic                   det_positive;
  logic                   slope_negative;
  logic                   intercept_negative;
  logic                   fit5_valid;
  logic                   fit6_valid;

  assign det_next            = NUMB'(term_ww_ff) - NUMB'(term_f_f);
  assign slope_num_next      = NUMB'(term_w_fu) - NUMB'(term_f_u);
  assign intercept_num_next  = NUMB'(term_ff_u) - NUMB'(term_f_fu);
  assign slope_magnitude     = slope_num_next < 0 ? -slope_num_next : slope_num_next;
  assign intercept_magnitude = intercept_num_next < 0 ? -intercept_num_next : intercept_num_next;

  always_ff @(posedge clk) begin
    if (fit5_valid) begin
      det_positive       <= det_next > 0;
      slope_negative     <= slope_num_next < 0;
      intercept_negative <= intercept_num_next < 0;
      fit_divisor        <= DW'(det_next) << 1;
      slope_dividend     <= (NW'(slope_magnitude) << 1) + NW'(det_next);
      intercept_dividend <= (NW'(intercept_magnitude) << 1) + NW'(det_next);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fit1_valid <= 1'b0;
      fit2_valid <= 1'b0;
      fit3_valid <= 1'b0;
      fit4_valid <= 1'b0;
      fit5_valid <= 1'b0;
      fit6_valid <= 1'b0;
    end else begin
      fit1_valid <= store_last;
      fit2_valid <= fit1_valid;
      fit3_valid <= fit2_valid;
      fit4_valid <= fit3_valid;
      fit5_valid <= fit4_valid;
      fit6_valid <= fit5_valid;
    end
  end

  // slope and intercept
  logic        slope_done;
  logic [15:0] slope_quotient;
  logic        slope_overflow;
  logic        intercept_done;
  // only the low 16 bits matter, the angle wraps
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DIV_QBITS-1:0] intercept_quotient;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        intercept_overflow;

  soa_regression_divider #(
    .NW    (NW),
    .DW    (DW),
    .QW    (16),
    .STEPS (DIVIDER_STEPS)
  ) u_slope_divider (
    .clk         (clk),
    .rst         (rst),
    .start       (fit6_valid),
    .numerator   (slope_dividend),
    .denominator (fit_divisor),
    .done        (slope_done),
    .quotient    (slope_quotient),
    .overflow    (slope_overflow)
  );

  // the slope saturates at 2^15 first, so 16 quotient bits serve it
  if (DIV_QBITS < 16) begin : g_check_div_qbits
    $error("soa_regression expects DIV_QBITS of at least 16");
  end

  soa_regression_divider #(
    .NW    (NW),
    .DW    (DW),
    .QW    (DIV_QBITS),
    .STEPS (DIVIDER_STEPS)
  ) u_intercept_divider (
    .clk         (clk),
    .rst         (rst),
    .start       (fit6_valid),
    .numerator   (intercept_dividend),
    .denominator (fit_divisor),
    .done        (intercept_done),
    .quotient    (intercept_quotient),
    .overflow    (intercept_overflow)
  );

  // delay, whole-sample part and residual slope
  logic signed [15:0] delay_next;
  logic signed [16:0] rounded;
  logic signed [3:0]  d_int_next;
  logic signed [15:0] delay;
  logic signed [3:0]  d_int;
  logic signed [16:0] residual;
  logic [15:0]        intercept;
  logic               delay_ready;
  logic               intercept_ready;
  logic [15:0]        intercept_bounded;

  assign intercept_bounded = intercept_overflow ? 16'hFFFF : intercept_quotient[15:0];

  always_comb begin
    if (!det_positive) begin
      delay_next = '0;
    end else if (slope_overflow || slope_quotient[15]) begin
      delay_next = slope_negative ? -16'sd32768 : 16'sd32767;
    end else begin
      delay_next = slope_negative ? -signed'(slope_quotient) : signed'(slope_quotient);
    end
    rounded = (17'(delay_next) + 17'sd2048) >>> DELAY_FRAC;
    if (rounded > 17'(DINT_MAX)) begin
      d_int_next = 4'(DINT_MAX);
    end else if (rounded < -17'(DINT_MAX)) begin
      d_int_next = -4'(DINT_MAX);
    end else begin
      d_int_next = rounded[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (slope_done) begin
      delay    <= delay_next;
      d_int    <= d_int_next;
      residual <= 17'(delay_next) - (17'(d_int_next) <<< DELAY_FRAC);
    end
    if (intercept_done) begin
      intercept <= !det_positive ? '0 : intercept_negative ? -intercept_bounded : intercept_bounded;
    end
  end

  // gain from the power sums
  logic [5:0]  norm_shift;
  logic [34:0] power_max;
  logic [NORM_BITS-1:0] ref_norm;
  logic [NORM_BITS-1:0] obs_norm;
  logic        power_zero;
  logic        norm_valid;

  assign power_max = sum_ref > sum_obs ? sum_ref : sum_obs;

  always_comb begin
    norm_shift = '0;
    for (int b = 0; b < 35; b++) begin
      if (power_max[b]) begin
        norm_shift = b + 1 > NORM_BITS ? 6'(b + 1 - NORM_BITS) : 6'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (power_last) begin
      ref_norm   <= NORM_BITS'(sum_ref >> norm_shift);
      obs_norm   <= NORM_BITS'(sum_obs >> norm_shift);
      power_zero <= NORM_BITS'(sum_ref >> norm_shift) == '0 || NORM_BITS'(sum_obs >> norm_shift) == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= power_last;
    end
  end

  localparam int RATIO_NW = NORM_BITS + (RATIO_GAIN_FRAC > RATIO_INV_FRAC ? RATIO_GAIN_FRAC : RATIO_INV_FRAC);

  if (RATIO_QBITS != 32) begin : g_check_ratio_qbits
    $error("soa_regression expects RATIO_QBITS of 32, the square root radicand");
  end

  logic        ratio_done;
  logic [31:0] ratio_gain_quotient;
  logic        ratio_gain_overflow;
  logic [31:0] ratio_inv_quotient;
  logic        ratio_inv_overflow;

  soa_regression_divider #(
    .NW    (RATIO_NW),
    .DW    (NORM_BITS),
    .QW    (32),
    .STEPS (DIVIDER_STEPS)
  ) u_gain_divider (
    .clk         (clk),
    .rst         (rst),
    .start       (norm_valid),
    .numerator   (RATIO_NW'(obs_norm) << RATIO_GAIN_FRAC),
    .denominator (ref_norm),
    .done        (ratio_done),
    .quotient    (ratio_gain_quotient),
    .overflow    (ratio_gain_overflow)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  soa_regression_divider #(
    .NW    (RATIO_NW),
    .DW    (NORM_BITS),
    .QW    (32),
    .STEPS (DIVIDER_STEPS)
  ) u_inverse_divider (
    .clk         (clk),
    .rst         (rst),
    .start       (norm_valid),
    .numerator   (RATIO_NW'(ref_norm) << RATIO_INV_FRAC),
    .denominator (obs_norm),
    .done        (),
    .quotient    (ratio_inv_quotient),
    .overflow    (ratio_inv_overflow)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic        root_done;
  logic [15:0] gain_root;
  logic [15:0] inverse_root;
  logic [15:0] gain;
  logic [15:0] inverse;
  logic        gain_ready;

  soa_regression_sqrt #(
    .STEPS (DIVIDER_STEPS)
  ) u_gain_sqrt (
    .clk      (clk),
    .rst      (rst),
    .start    (ratio_done),
    .radicand (ratio_gain_overflow ? 32'hFFFF_FFFF : ratio_gain_quotient),
    .done     (root_done),
    .root     (gain_root)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  soa_regression_sqrt #(
    .STEPS (DIVIDER_STEPS)
  ) u_inverse_sqrt (
    .clk      (clk),
    .rst      (rst),
    .start    (ratio_done),
    .radicand (ratio_inv_overflow ? 32'hFFFF_FFFF : ratio_inv_quotient),
    .done     (),
    .root     (inverse_root)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    if (root_done) begin
      gain    <= power_zero ? '0 : gain_root;
      inverse <= power_zero || inverse_root[15] ? 16'h7FFF : inverse_root;
    end
  end

  // job progress flags
  logic stat_sent;
  logic emit_started;

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      delay_ready     <= 1'b0;
      intercept_ready <= 1'b0;
      gain_ready      <= 1'b0;
      stat_sent       <= 1'b0;
    end else begin
      if (slope_done) begin
        delay_ready <= 1'b1;
      end
      if (intercept_done) begin
        intercept_ready <= 1'b1;
      end
      if (root_done) begin
        gain_ready <= 1'b1;
      end
      if (stat_valid) begin
        stat_sent <= 1'b1;
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_valid <= 1'b0;
    end else begin
      stat_valid <= active && delay_ready && gain_ready && !stat_sent && !stat_valid;
    end
  end

  always_ff @(posedge clk) begin
    stat_port  <= port_q;
    stat_delay <= delay;
    stat_gain  <= gain;
  end

  // corrections: one rotation per cycle, k = 0..15
  logic        emit_active;
  logic [3:0]  emit_count;
  logic [15:0] emit_angle;

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      emit_active  <= 1'b0;
      emit_started <= 1'b0;
      emit_count   <= '0;
    end else if (!emit_started && active && delay_ready && intercept_ready && gain_ready) begin
      emit_active  <= 1'b1;
      emit_started <= 1'b1;
    end else if (emit_active) begin
      emit_count <= emit_count + 1'b1;
      if (emit_count == 4'd15) begin
        emit_active <= 1'b0;
      end
    end
  end

  assign emit_angle = intercept + 16'(residual * 17'(signed'(emit_count)));

  logic               rotate_valid;
  logic [3:0]         rotate_tag;
  logic signed [15:0] rotate_re;
  logic signed [15:0] rotate_im;

  soa_cordic_rotate u_rotate (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (emit_active),
    .in_tag       (emit_count),
    .in_magnitude (inverse),
    .in_angle     (emit_angle),
    .out_valid    (rotate_valid),
    .out_tag      (rotate_tag),
    .out_re       (rotate_re),
    .out_im       (rotate_im)
  );

  // held port: table reads timed so that the data meets the rotation output
  logic [1:0] emit_pipe;
  logic [1:0][3:0] emit_tag_pipe;
  logic       held_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_pipe <= '0;
    end else begin
      emit_pipe <= {emit_pipe[0], emit_active};
    end
  end

  always_ff @(posedge clk) begin
    emit_tag_pipe[0] <= emit_count;
    emit_tag_pipe[1] <= emit_tag_pipe[0];
  end

  assign held_read = emit_pipe[1] && held;

  // correction output, table write in the same cycle
  logic [63:0] entry;
  logic        engine_write;

  assign entry        = {28'b0, d_int, rotate_im, rotate_re};
  assign engine_write = rotate_valid && !held;
  assign job_done     = corr_valid && corr_idx == 4'd15;

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= rotate_valid;
    end
  end

  always_ff @(posedge clk) begin
    corr_lane <= lane_q;
    corr_idx  <= rotate_tag;
    corr_data <= held ? tbl_rdata : entry;
  end

  // staging copy
  logic       commit_active;
  logic       commit_last;
  logic [2:0] commit_port_q;
  logic       commit_start;

  assign commit_start = commit_req && !commit_active && !commit_last && !commit_ack
                     && (!active || step < 6'(COMMIT_START_LIMIT));

  // the acknowledge follows the cycle in which the last entry is written
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_active <= 1'b0;
      commit_last   <= 1'b0;
      commit_ack    <= 1'b0;
      commit_idx    <= '0;
    end else begin
      commit_last <= commit_active && commit_idx == 4'd15;
      commit_ack  <= commit_last;
      if (commit_start) begin
        commit_active <= 1'b1;
        commit_idx    <= '0;
      end else if (commit_active) begin
        commit_idx <= commit_idx + 1'b1;
        if (commit_idx == 4'd15) begin
          commit_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_start) begin
      commit_port_q <= commit_port;
    end
  end

  // apb reads take the table when nothing else does
  logic apb_issue;
  logic apb_inflight;

  assign apb_issue = apb_tbl_req && !apb_inflight && !apb_tbl_ack
                  && !engine_write && !held_read && !commit_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      apb_inflight <= 1'b0;
      apb_tbl_ack  <= 1'b0;
    end else begin
      apb_inflight <= apb_issue;
      apb_tbl_ack  <= apb_inflight;
    end
  end

  assign apb_tbl_rdata = tbl_rdata;

  // table port
  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_ce <= 1'b0;
      tbl_we <= 1'b0;
    end else begin
      tbl_ce <= engine_write || held_read || commit_active || apb_issue;
      tbl_we <= engine_write || (commit_active && !held_read);
    end
  end

  always_ff @(posedge clk) begin
    if (engine_write) begin
      tbl_addr  <= {port_q, rotate_tag};
      tbl_wdata <= entry;
    end else if (held_read) begin
      tbl_addr <= {port_q, emit_tag_pipe[1]};
    end else if (commit_active) begin
      tbl_addr  <= {commit_port_q, commit_idx};
      tbl_wdata <= commit_data;
    end else begin
      tbl_addr <= apb_tbl_idx;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(commit_active && (engine_write || held_read)));
      assert (!(job_valid && active));
    end
  end

endmodule
