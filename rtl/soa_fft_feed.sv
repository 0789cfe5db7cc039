module soa_fft_feed (
  input  logic         clk,
  input  logic         rst,
  input  logic         fold_valid,
  input  logic [1:0]   fold_group,
  input  logic [127:0] fold_data,
  input  logic         syn_valid,
  output logic         syn_ready,
  input  logic         syn_first,
  input  logic [63:0]  syn_data,
  output logic         advance,
  output logic         fft_valid,
  output logic         fft_first,
  output logic         fft_inverse,
  output logic         fft_mark,
  output logic [31:0]  fft_upper,
  output logic [31:0]  fft_lower
);

  // input buffer, entry n holds x[n]
  logic [31:0] buffer [16];

  logic        beat_valid;
  logic        beat_first;
  logic [63:0] beat_data;
  logic [2:0]  pair;
  logic       window_active;
  logic [2:0] beat;
  logic [2:0] beat_index;
  logic [3:0] lower_avail;
  logic       mark_pending;
  logic       frame_mark;
  logic       syn_accept;
  logic       lower_accept;
  logic       syn_feed;
  logic       bypass;
  logic       frame_done;

  // synthesis beats are registered before they steer the feed
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      beat_valid <= syn_valid && syn_ready;
      beat_first <= syn_first;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= syn_data;
  end

  assign syn_accept = beat_valid;
  assign beat_index = beat_first ? 3'd0 : beat;
  assign lower_accept = syn_accept && beat_index[2];

  // a synthesis pair may go once its lower operand is in the buffer or arriving now
  assign bypass = lower_accept && ({1'b0, pair} == lower_avail);
  assign syn_feed = !window_active && (({1'b0, pair} < lower_avail) || bypass);

  assign fft_valid = window_active || syn_feed;
  assign fft_first = fft_valid && (pair == 3'd0);
  assign fft_inverse = !window_active;
  assign fft_mark = !window_active && ((pair == 3'd0) ? mark_pending : frame_mark);
  assign fft_upper = buffer[{1'b0, pair}];
  assign fft_lower = (bypass && !window_active) ? beat_data[31:0] : buffer[{1'b1, pair}];
  assign frame_done = fft_valid && (pair == 3'd7);

  // the pipeline holds only inside a synthesis frame that waits for data
  assign advance = fft_valid || (pair == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      syn_ready <= 1'b0;
      pair <= '0;
      window_active <= 1'b0;
      beat <= '0;
      lower_avail <= '0;
      mark_pending <= 1'b0;
      frame_mark <= 1'b0;
    end else begin
      syn_ready <= 1'b1;

      if (fft_valid) begin
        pair <= pair + 3'd1;
      end

      if (fold_valid && (fold_group == 2'd3)) begin
        window_active <= 1'b1;
      end else if (frame_done) begin
        window_active <= 1'b0;
      end

      if (syn_accept) begin
        beat <= beat_index + 3'd1;
      end

      if (fft_first) begin
        frame_mark <= fft_mark;
      end

      if (syn_accept && (beat_index == 3'd0)) begin
        mark_pending <= beat_first;
      end

      lower_avail <= (frame_done && !window_active ? 4'd0 : lower_avail) + (lower_accept ? 4'd2 : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (fold_valid) begin
      for (int i = 0; i < 4; i++) begin
        buffer[4 * fold_group + i] <= fold_data[32*i +: 32];
      end
    end else if (syn_accept) begin
      buffer[2 * beat_index] <= beat_data[31:0];
      buffer[2 * beat_index + 1] <= beat_data[63:32];
    end
  end

endmodule
