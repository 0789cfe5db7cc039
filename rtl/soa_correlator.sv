module soa_correlator #(
  parameter int TAPS = 4
) (
  input  logic         clk_core,
  input  logic         clk_half,
  input  logic         rst_core,
  input  logic         half_phase,
  input  logic         scan_en,
  input  logic         ana_go,
  input  logic [511:0] ref_window,
  input  logic [511:0] obs_window,
  input  logic         obs_beat,
  input  logic         obs_start,
  input  logic [5:0]   window_index,
  output logic [127:0] mult_a,
  output logic [127:0] mult_b,
  input  logic [255:0] product_sum,
  input  logic [255:0] product_carry,
  input  logic [3:0]   reg_idx,
  output logic [31:0]  reg_cross_i,
  output logic [31:0]  reg_cross_q,
  output logic [31:0]  reg_power,
  output logic         corr_done
);

  import soa_tables_pkg::CORR_SHIFT;

  localparam int MFULL = 2 * TAPS - 1;

  logic               run;
  logic [3:0]         band;
  logic [15:0]        band_select;
  logic [3:0]         arrived;
  logic               first_window;
  logic               last_window;
  logic               sums_done;
  logic               take_band;

  logic               s1_valid;
  logic [3:0]         s1_band;
  logic               s1_first;
  logic               s1_last;
  logic               s2_valid;
  logic [3:0]         s2_band;
  logic               s2_first;
  logic               s2_last;
  logic               s3_valid;
  logic [3:0]         s3_band;
  logic               s3_first;
  logic               s3_last;
  logic               s4_valid;
  logic [3:0]         s4_band;
  logic               s4_first;
  logic               s4_last;
  logic               s5_valid;
  logic [2:0]         s5_pair;
  logic               s5_first;
  logic               s5_last;

  logic signed [15:0] ref_i;
  logic signed [15:0] ref_q;
  logic signed [15:0] obs_i;
  logic signed [15:0] obs_q;
  logic [31:0]        prod [0:7];
  logic signed [32:0] sum_cross_i;
  logic signed [32:0] sum_cross_q;
  logic [31:0]        term_cross_i;
  logic [31:0]        term_cross_q;
  logic [32:0]        band_ref;
  logic [32:0]        band_obs;
  logic [32:0]        even_ref;
  logic [32:0]        even_obs;
  logic [33:0]        pair_ref;
  logic [33:0]        pair_obs;
  logic [31:0]        term_ref;
  logic [31:0]        term_obs;

  logic [3:0]         band_index;
  logic [2:0]         pair_index;
  logic [31:0]        read_cross_i;
  logic [31:0]        read_cross_q;
  logic [31:0]        read_ref;
  logic [31:0]        read_obs;
  logic [31:0]        next_cross_i;
  logic [31:0]        next_cross_q;
  logic [31:0]        next_ref;
  logic [31:0]        next_obs;
  logic [31:0]        acc_cross_i [0:15];
  logic [31:0]        acc_cross_q [0:15];
  logic [31:0]        acc_power [0:15];
  logic [3:0]         idx_q;

  // observation window in progress
  // Subbands are taken as their beats arrive, so the reference buffer is read before
  // the next reference window starts to overwrite it.
  assign take_band = run && ({1'b0, band[3:1]} < arrived);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      run         <= 1'b0;
      band        <= '0;
      band_select <= 16'd1;
      arrived     <= '0;
    end else begin
      if (obs_start) begin
        run         <= (window_index >= 6'(MFULL));
        band        <= '0;
        band_select <= 16'd1;
      end else if (take_band) begin
        band        <= band + 4'd1;
        band_select <= {band_select[14:0], band_select[15]};
        if (band == 4'd15) begin
          run <= 1'b0;
        end
      end
      if (obs_start) begin
        arrived <= 4'd1;
      end else if (obs_beat) begin
        arrived <= arrived + 4'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (obs_start) begin
      first_window <= (window_index == 6'(MFULL));
      last_window  <= (window_index == 6'd63);
    end
  end

  // operands, one subband per cycle, registered in the shared multiplier
  // the band is also kept one-hot so that each select bit drives one subband only
  always_comb begin
    ref_i = '0;
    ref_q = '0;
    obs_i = '0;
    obs_q = '0;
    for (int k = 0; k < 16; k++) begin
      if (band_select[k]) begin
        ref_i = ref_i | ref_window[32*k +: 16];
        ref_q = ref_q | ref_window[32*k+16 +: 16];
        obs_i = obs_i | obs_window[32*k +: 16];
        obs_q = obs_q | obs_window[32*k+16 +: 16];
      end
    end
  end

  assign mult_a = {obs_q, obs_i, ref_q, ref_i, ref_i, ref_q, ref_q, ref_i};
  assign mult_b = {obs_q, obs_i, ref_q, ref_i, obs_q, obs_i, obs_q, obs_i};

  // band tags alongside the multiplier stages
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= take_band;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    s1_band  <= band;
    s1_first <= first_window;
    s1_last  <= last_window && (band == 4'd15);
    s2_band  <= s1_band;
    s2_first <= s1_first;
    s2_last  <= s1_last;
    s3_band  <= s2_band;
    s3_first <= s2_first;
    s3_last  <= s2_last;
    s4_band  <= s3_band;
    s4_first <= s3_first;
    s4_last  <= s3_last;
  end

  // products
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < 8; i++) begin
      prod[i] <= product_sum[32*i +: 32] + product_carry[32*i +: 32];
    end
  end

  // band sums, and the accumulator entries they add to
  assign sum_cross_i = 33'(signed'(prod[0])) + 33'(signed'(prod[1]));
  assign sum_cross_q = 33'(signed'(prod[2])) - 33'(signed'(prod[3]));

  always_ff @(posedge clk_core) begin
    term_cross_i <= 32'(sum_cross_i >>> CORR_SHIFT);
    term_cross_q <= 32'(sum_cross_q >>> CORR_SHIFT);
    band_ref     <= 33'(prod[4]) + 33'(prod[5]);
    band_obs     <= 33'(prod[6]) + 33'(prod[7]);
    read_cross_i <= acc_cross_i[band_index];
    read_cross_q <= acc_cross_q[band_index];
  end

  // the read port is shared with the regression read once the sums are complete
  assign band_index = sums_done ? idx_q : s3_band;
  assign pair_index = sums_done ? idx_q[2:0] : s4_band[3:1];

  assign next_cross_i = s4_first ? term_cross_i : read_cross_i + term_cross_i;
  assign next_cross_q = s4_first ? term_cross_q : read_cross_q + term_cross_q;

  // band pairs for the power sums
  assign pair_ref = 34'(even_ref) + 34'(band_ref);
  assign pair_obs = 34'(even_obs) + 34'(band_obs);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid && s4_band[0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (s4_valid && !s4_band[0]) begin
      even_ref <= band_ref;
      even_obs <= band_obs;
    end
    s5_pair  <= s4_band[3:1];
    s5_first <= s4_first;
    s5_last  <= s4_last;
    term_ref <= 32'(pair_ref >> CORR_SHIFT);
    term_obs <= 32'(pair_obs >> CORR_SHIFT);
    read_ref <= acc_power[{1'b0, pair_index}];
    read_obs <= acc_power[{1'b1, pair_index}];
  end

  assign next_ref = s5_first ? term_ref : read_ref + term_ref;
  assign next_obs = s5_first ? term_obs : read_obs + term_obs;

  // cross sums per band and power per band pair, a clock gate per entry
  // Power entry i holds the reference power of bands 2i and 2i+1 and entry 8+i the
  // observation power of the same bands.
  for (genvar k = 0; k < 16; k++) begin : g_band
    logic        cross_clk;
    logic [31:0] cross_i;
    logic [31:0] cross_q;

    soa_clock_gate u_cross_gate (
      .clk     (clk_core),
      .enable  (s4_valid && (s4_band == 4'(k))),
      .scan_en (scan_en),
      .gclk    (cross_clk)
    );

    always_ff @(posedge cross_clk) begin
      cross_i <= next_cross_i;
      cross_q <= next_cross_q;
    end

    assign acc_cross_i[k] = cross_i;
    assign acc_cross_q[k] = cross_q;
  end

  for (genvar i = 0; i < 8; i++) begin : g_pair
    logic        power_clk;
    logic [31:0] power_ref;
    logic [31:0] power_obs;

    soa_clock_gate u_power_gate (
      .clk     (clk_core),
      .enable  (s5_valid && (s5_pair == 3'(i))),
      .scan_en (scan_en),
      .gclk    (power_clk)
    );

    always_ff @(posedge power_clk) begin
      power_ref <= next_ref;
      power_obs <= next_obs;
    end

    assign acc_power[i]     = power_ref;
    assign acc_power[8 + i] = power_obs;
  end

  // sums complete, published between clk_half edges
  always_ff @(posedge clk_core) begin
    if (rst_core || (ana_go && half_phase)) begin
      sums_done <= 1'b0;
      corr_done <= 1'b0;
    end else begin
      if (s5_valid && s5_last) begin
        sums_done <= 1'b1;
      end
      if (half_phase) begin
        corr_done <= sums_done;
      end
    end
  end

  // regression read port
  // The sums are taken only once corr_done is up, because the accumulators change on
  // every core edge before that, clk_half edges included.
  always_ff @(posedge clk_half) begin
    idx_q <= reg_idx;
    if (corr_done) begin
      reg_cross_i <= read_cross_i;
      reg_cross_q <= read_cross_q;
      reg_power   <= idx_q[3] ? read_obs : read_ref;
    end
  end

endmodule
