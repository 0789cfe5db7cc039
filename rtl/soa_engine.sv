module soa_engine #(
  parameter int TAPS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         ana_valid,
  output logic         ana_ready,
  input  logic         ana_first,
  input  logic [95:0]  ana_data,
  output logic         sub_valid,
  output logic         sub_last,
  output logic [63:0]  sub_data,
  input  logic         syn_valid,
  output logic         syn_ready,
  input  logic         syn_first,
  input  logic [63:0]  syn_data,
  output logic         out_valid,
  output logic [7:0]   out_word,
  output logic [255:0] out_data
);

  import soa_tables_pkg::*;

  localparam int LANES = 2 * TAPS;
  localparam int WORDS = 4 * TAPS;

  // analysis word register
  logic        word_valid;
  logic [4:0]  word_index;
  logic [4:0]  word_count;
  logic [4:0]  word_next;
  logic [95:0] word_data;

  assign word_next = ana_first ? 5'd0 : word_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      ana_ready <= 1'b0;
      word_valid <= 1'b0;
      word_index <= '0;
      word_count <= '0;
    end else begin
      ana_ready <= 1'b1;
      word_valid <= ana_valid && ana_ready;
      if (ana_valid && ana_ready) begin
        word_index <= word_next;
        word_count <= (int'(word_next) == WORDS - 1) ? 5'd0 : word_next + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    word_data <= ana_data;
  end

  // transform output
  logic        fft_advance;
  logic        fft_out_valid;
  logic        fft_out_inverse;
  logic        fft_out_mark;
  logic [2:0]  fft_out_slot;
  logic [31:0] fft_out_upper;
  logic [31:0] fft_out_lower;
  logic        subband_fire;
  logic        block_fire;
  logic [2:0]  block_column;

  assign subband_fire = fft_out_valid && !fft_out_inverse && fft_advance;
  assign block_fire = fft_out_valid && fft_out_inverse && fft_advance;
  assign block_column = {fft_out_slot[0], fft_out_slot[1], fft_out_slot[2]};

  // shared multipliers, four lanes for analysis words and all lanes for synthesis columns
  logic [32*LANES-1:0] mult_data;
  logic [64*LANES-1:0] mult_product;

  always_comb begin
    for (int u = 0; u < LANES; u++) begin
      if (word_valid && u < 4) begin
        mult_data[32*u +: 16] = 16'(signed'(word_data[24*u +: 12]));
        mult_data[32*u+16 +: 16] = 16'(signed'(word_data[24*u+12 +: 12]));
      end else begin
        mult_data[32*u +: 32] = (u % 2 == 0) ? fft_out_upper : fft_out_lower;
      end
    end
  end

  soa_coef_mult #(.TAPS(TAPS)) u_mult (
    .clk         (clk),
    .in_analysis (word_valid),
    .in_index    (word_valid ? word_index : {2'b00, block_column}),
    .in_data     (mult_data),
    .out_product (mult_product)
  );

  // tags alongside the three multiplier stages
  logic       fold_tag_valid  [3];
  logic [4:0] fold_tag_word   [3];
  logic       block_tag_valid [3];
  logic [2:0] block_tag_slot  [3];
  logic       block_tag_mark  [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < 3; j++) begin
        fold_tag_valid[j] <= 1'b0;
        fold_tag_word[j] <= '0;
        block_tag_valid[j] <= 1'b0;
        block_tag_slot[j] <= '0;
        block_tag_mark[j] <= 1'b0;
      end
    end else begin
      fold_tag_valid[0] <= word_valid;
      fold_tag_word[0] <= word_index;
      block_tag_valid[0] <= block_fire && !word_valid;
      block_tag_slot[0] <= fft_out_slot;
      block_tag_mark[0] <= fft_out_mark;
      for (int j = 1; j < 3; j++) begin
        fold_tag_valid[j] <= fold_tag_valid[j-1];
        fold_tag_word[j] <= fold_tag_word[j-1];
        block_tag_valid[j] <= block_tag_valid[j-1];
        block_tag_slot[j] <= block_tag_slot[j-1];
        block_tag_mark[j] <= block_tag_mark[j-1];
      end
    end
  end

  // analysis fold
  logic         fold_valid;
  logic [1:0]   fold_group;
  logic [127:0] fold_data;

  soa_fold #(.TAPS(TAPS)) u_fold (
    .clk        (clk),
    .rst        (rst),
    .prod_valid (fold_tag_valid[2]),
    .prod_word  (fold_tag_word[2]),
    .prod_data  (mult_product[255:0]),
    .fold_valid (fold_valid),
    .fold_group (fold_group),
    .fold_data  (fold_data)
  );

  // transform input buffer and feed
  logic        fft_in_valid;
  logic        fft_in_first;
  logic        fft_in_inverse;
  logic        fft_in_mark;
  logic [31:0] fft_in_upper;
  logic [31:0] fft_in_lower;

  soa_fft_feed u_feed (
    .clk         (clk),
    .rst         (rst),
    .fold_valid  (fold_valid),
    .fold_group  (fold_group),
    .fold_data   (fold_data),
    .syn_valid   (syn_valid),
    .syn_ready   (syn_ready),
    .syn_first   (syn_first),
    .syn_data    (syn_data),
    .advance     (fft_advance),
    .fft_valid   (fft_in_valid),
    .fft_first   (fft_in_first),
    .fft_inverse (fft_in_inverse),
    .fft_mark    (fft_in_mark),
    .fft_upper   (fft_in_upper),
    .fft_lower   (fft_in_lower)
  );

  soa_fft16 u_fft (
    .clk         (clk),
    .rst         (rst),
    .advance     (fft_advance),
    .in_valid    (fft_in_valid),
    .in_first    (fft_in_first),
    .in_inverse  (fft_in_inverse),
    .in_mark     (fft_in_mark),
    .in_upper    (fft_in_upper),
    .in_lower    (fft_in_lower),
    .out_valid   (fft_out_valid),
    .out_inverse (fft_out_inverse),
    .out_mark    (fft_out_mark),
    .out_slot    (fft_out_slot),
    .out_upper   (fft_out_upper),
    .out_lower   (fft_out_lower)
  );

  // analysis output in subband order
  soa_subband_order u_order (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (subband_fire),
    .in_slot   (fft_out_slot),
    .in_upper  (fft_out_upper),
    .in_lower  (fft_out_lower),
    .sub_valid (sub_valid),
    .sub_last  (sub_last),
    .sub_data  (sub_data)
  );

  // synthesis window and overlap-add
  soa_synth_window #(.TAPS(TAPS)) u_window (
    .clk        (clk),
    .rst        (rst),
    .prod_valid (block_tag_valid[2]),
    .prod_slot  (block_tag_slot[2]),
    .prod_mark  (block_tag_mark[2]),
    .prod_data  (mult_product),
    .out_valid  (out_valid),
    .out_word   (out_word),
    .out_data   (out_data)
  );

endmodule
