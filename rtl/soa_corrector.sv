module soa_corrector (
  input  logic               clk_core,
  input  logic               clk_half,
  input  logic               rst_core,
  input  logic               rst_half,
  input  logic               half_phase,
  input  logic               scan_en,
  input  logic               ana_go,
  input  logic               syn_go,
  input  logic               seq_corr_valid,
  input  logic [3:0]         seq_corr_idx,
  // bits 63:36 of an entry are zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]        seq_corr_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               corrections_all,
  output logic signed [3:0]  d_int,
  output logic               syn_epoch,
  output logic [6:0]         syn_restart,
  input  logic               syn_word_valid,
  input  logic               syn_word_epoch,
  input  logic [255:0]       rdata_q,
  output logic               mult_select,
  output logic [127:0]       mult_a,
  output logic [127:0]       mult_b,
  input  logic [255:0]       product_sum,
  input  logic [255:0]       product_carry,
  output logic               syn_valid,
  input  logic               syn_ready,
  output logic               syn_first,
  output logic [63:0]        syn_data
);

  import soa_tables_pkg::CORR_FRAC;
  import soa_tables_pkg::DINT_MAX;

  logic               valid_q;
  logic [3:0]         idx_q;
  logic [35:0]        data_q;
  logic signed [3:0]  shift_entry;
  logic signed [3:0]  shift_clamped;
  logic [4:0]         received;
  logic [31:0]        coef [0:15];

  logic               epoch;
  logic [8:0]         sent;
  logic               replay;
  logic               take;
  logic [6:0]         word_index;
  logic [1:0]         skip;
  logic               word_clk;
  logic [255:0]       word;
  logic               word_odd;
  logic               run;
  logic [1:0]         pair;

  logic               s1_valid;
  logic               s2_valid;
  logic               s3_valid;
  logic               s4_valid;
  logic signed [15:0] obs_i [0:1];
  logic signed [15:0] obs_q [0:1];
  logic signed [15:0] coef_i [0:1];
  logic signed [15:0] coef_q [0:1];
  logic [31:0]        prod [0:7];
  logic signed [32:0] sum_i [0:1];
  logic signed [32:0] sum_q [0:1];
  logic signed [19:0] scaled_i [0:1];
  logic signed [19:0] scaled_q [0:1];

  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7fff;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // correction port registers
  always_ff @(posedge clk_half) begin
    valid_q <= seq_corr_valid;
    idx_q   <= seq_corr_idx;
    data_q  <= seq_corr_data[35:0];
  end

  // correction table of the capture, a clock gate per entry
  for (genvar k = 0; k < 16; k++) begin : g_coef
    logic        coef_clk;
    logic [31:0] entry;

    soa_clock_gate u_coef_gate (
      .clk     (clk_half),
      .enable  (valid_q && (idx_q == 4'(k))),
      .scan_en (scan_en),
      .gclk    (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      entry <= data_q[31:0];
    end

    assign coef[k] = entry;
  end

  // an entry written by software may hold any 4-bit shift, and the pairing reaches only DINT_MAX
  assign shift_entry = data_q[35:32];

  always_comb begin
    shift_clamped = shift_entry;
    if (shift_entry > 4'(DINT_MAX)) begin
      shift_clamped = 4'(DINT_MAX);
    end
    if (shift_entry < -4'(DINT_MAX)) begin
      shift_clamped = -4'(DINT_MAX);
    end
  end

  always_ff @(posedge clk_half) begin
    if (valid_q && (idx_q == 4'd0)) begin
      d_int <= shift_clamped;
    end
  end

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      received        <= '0;
      corrections_all <= 1'b0;
    end else if (ana_go) begin
      received        <= '0;
      corrections_all <= 1'b0;
    end else if (valid_q) begin
      received        <= received + 5'd1;
      corrections_all <= (received == 5'd15);
    end
  end

  // replay
  // A beat that the engine does not take is dropped with everything behind it and the
  // subband port rereads from its word. Words of the old epoch are then ignored.
  assign replay = syn_valid && !syn_ready;
  assign take   = syn_word_valid && half_phase && (syn_word_epoch == epoch) && !replay;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      epoch       <= 1'b0;
      syn_epoch   <= 1'b0;
      sent        <= '0;
      syn_restart <= '0;
    end else begin
      if (syn_go && half_phase) begin
        sent <= '0;
      end else if (replay) begin
        epoch       <= !epoch;
        syn_restart <= sent[8:2];
      end else if (syn_valid) begin
        sent <= sent + 9'd1;
      end
      if (half_phase) begin
        syn_epoch <= epoch;
      end
    end
  end

  // subband word, two subbands per core cycle
  soa_clock_gate u_word_gate (
    .clk     (clk_core),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= rdata_q;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      run        <= 1'b0;
      pair       <= '0;
      word_odd   <= 1'b0;
      word_index <= '0;
      skip       <= '0;
    end else if (syn_go && half_phase) begin
      run        <= 1'b0;
      word_index <= '0;
      skip       <= '0;
    end else if (replay) begin
      run        <= 1'b0;
      word_index <= sent[8:2];
      skip       <= sent[1:0];
    end else if (take) begin
      run        <= 1'b1;
      pair       <= skip;
      word_odd   <= word_index[0];
      word_index <= word_index + 7'd1;
      skip       <= '0;
    end else if (run) begin
      pair <= pair + 2'd1;
      if (pair == 2'd3) begin
        run <= 1'b0;
      end
    end
  end

  // operands, registered in the shared multiplier
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      obs_i[b]  = word[64*pair+32*b +: 16];
      obs_q[b]  = word[64*pair+32*b+16 +: 16];
      coef_i[b] = coef[{word_odd, pair, 1'(b)}][15:0];
      coef_q[b] = coef[{word_odd, pair, 1'(b)}][31:16];
    end
  end

  assign mult_select = run;
  assign mult_a = {obs_q[1], obs_i[1], obs_q[1], obs_i[1], obs_q[0], obs_i[0], obs_q[0], obs_i[0]};
  assign mult_b = {coef_i[1], coef_q[1], coef_q[1], coef_i[1], coef_i[0], coef_q[0], coef_q[0], coef_i[0]};

  // beat tags alongside the multiplier stages
  always_ff @(posedge clk_core) begin
    if (rst_core || replay) begin
      s1_valid  <= 1'b0;
      s2_valid  <= 1'b0;
      s3_valid  <= 1'b0;
      s4_valid  <= 1'b0;
      syn_valid <= 1'b0;
    end else begin
      s1_valid  <= run;
      s2_valid  <= s1_valid;
      s3_valid  <= s2_valid;
      s4_valid  <= s3_valid;
      syn_valid <= s4_valid;
    end
  end

  // products
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < 8; i++) begin
      prod[i] <= product_sum[32*i +: 32] + product_carry[32*i +: 32];
    end
  end

  // complex sums
  always_ff @(posedge clk_core) begin
    for (int b = 0; b < 2; b++) begin
      sum_i[b] <= 33'(signed'(prod[4*b])) - 33'(signed'(prod[4*b+1]));
      sum_q[b] <= 33'(signed'(prod[4*b+2])) + 33'(signed'(prod[4*b+3]));
    end
  end

  // scale and saturate, engine input
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      scaled_i[b] = 20'(sum_i[b] >>> CORR_FRAC);
      scaled_q[b] = 20'(sum_q[b] >>> CORR_FRAC);
    end
  end

  always_ff @(posedge clk_core) begin
    syn_data <= {saturate(scaled_q[1]), saturate(scaled_i[1]), saturate(scaled_q[0]), saturate(scaled_i[0])};
  end

  always_ff @(posedge clk_core) begin
    if (rst_core || (syn_go && half_phase)) begin
      syn_first <= 1'b1;
    end else if (syn_valid && !replay) begin
      syn_first <= 1'b0;
    end
  end

endmodule
