module soa_synth_window #(
  parameter int TAPS = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 prod_valid,
  input  logic [2:0]           prod_slot,
  input  logic                 prod_mark,
  input  logic [128*TAPS-1:0]  prod_data,
  output logic                 out_valid,
  output logic [7:0]           out_word,
  output logic [255:0]         out_data
);

  import soa_tables_pkg::*;

  localparam int ROWS = 2 * TAPS;
  localparam int FIRST_FULL = 2 * TAPS - 1;

  // partial sum width from the largest column sum of |h| against a full-scale 16-bit sample
  function automatic int column_bits(input int first_row);
    longint worst = 0;
    for (int r = 0; r < HOP; r++) begin
      longint total = 0;
      for (int d = first_row; d < ROWS; d++) begin
        longint coef = longint'(proto_coef(TAPS, r + HOP * d));
        total += ((coef < 0) ? -coef : coef) * (longint'(1) << (15 - SYN_SHIFT)) + 1;
      end
      if (total > worst) begin
        worst = total;
      end
    end
    return $clog2(worst + 1) + 1;
  endfunction

  typedef int row_bits_t [ROWS];

  function automatic row_bits_t row_bits();
    row_bits_t result;
    for (int u = 0; u < ROWS; u++) begin
      result[u] = column_bits(u);
    end
    return result;
  endfunction

  localparam int SUM_WIDTH = column_bits(0);
  localparam row_bits_t ROW_BITS = row_bits();

  function automatic logic [15:0] saturate(input logic signed [SUM_WIDTH-1:0] value);
    logic signed [SUM_WIDTH-1:0] shifted;
    shifted = value >>> STORE_SHIFT;
    if (shifted > SUM_WIDTH'(32767)) begin
      return 16'h7fff;
    end
    if (shifted < -SUM_WIDTH'(32768)) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // the floor shift drops the low product bits and the sum width bounds the top ones
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic signed [SUM_WIDTH-1:0] term(input logic [31:0] product);
    return product[SYN_SHIFT +: SUM_WIDTH];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // later rows hold fewer taps, so their upper bits only repeat the sign and merge away
  function automatic logic signed [SUM_WIDTH-1:0] narrow(input logic signed [SUM_WIDTH-1:0] value, input int bits);
    logic signed [SUM_WIDTH-1:0] result;
    for (int i = 0; i < SUM_WIDTH; i++) begin
      result[i] = (i < bits) ? value[i] : value[bits-1];
    end
    return result;
  endfunction

  // ring of partial sums, one row per column r holding positions r + 8u for u = 1..ROWS-1
  logic signed [SUM_WIDTH-1:0] ring_re [HOP][1:ROWS-1];
  logic signed [SUM_WIDTH-1:0] ring_im [HOP][1:ROWS-1];
  logic signed [SUM_WIDTH-1:0] sum_re  [ROWS];
  logic signed [SUM_WIDTH-1:0] sum_im  [ROWS];

  always_comb begin
    for (int u = 0; u < ROWS; u++) begin
      sum_re[u] = term(prod_data[64*u +: 32]);
      sum_im[u] = term(prod_data[64*u+32 +: 32]);
      if (u < ROWS - 1 && !prod_mark) begin
        sum_re[u] = sum_re[u] + ring_re[0][u+1];
        sum_im[u] = sum_im[u] + ring_im[0][u+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prod_valid) begin
      for (int c = 0; c < HOP - 1; c++) begin
        ring_re[c] <= ring_re[c+1];
        ring_im[c] <= ring_im[c+1];
      end
      for (int u = 1; u < ROWS; u++) begin
        ring_re[HOP-1][u] <= narrow(sum_re[u], ROW_BITS[u]);
        ring_im[HOP-1][u] <= narrow(sum_im[u], ROW_BITS[u]);
      end
    end
  end

  // finished sample of the column
  logic signed [SUM_WIDTH-1:0] sample_re;
  logic signed [SUM_WIDTH-1:0] sample_im;
  logic       sample_valid;
  logic [2:0] sample_slot;
  logic [5:0] sample_block;
  logic [5:0] block_index;
  logic [5:0] current_block;
  logic [2:0] lane;

  assign current_block = prod_mark ? 6'd0 : block_index;
  assign lane = {sample_slot[0], sample_slot[1], sample_slot[2]};

  always_ff @(posedge clk) begin
    if (rst) begin
      block_index <= '0;
      sample_valid <= 1'b0;
      sample_slot <= '0;
      sample_block <= '0;
      out_valid <= 1'b0;
      out_word <= '0;
    end else begin
      if (prod_valid && (prod_slot == 3'd7)) begin
        block_index <= current_block + 6'd1;
      end
      sample_valid <= prod_valid;
      sample_slot <= prod_slot;
      sample_block <= current_block;
      out_valid <= sample_valid && (sample_slot == 3'd7) && (int'(sample_block) >= FIRST_FULL);
      out_word <= 8'(sample_block - 6'(FIRST_FULL));
    end
  end

  always_ff @(posedge clk) begin
    sample_re <= sum_re[0];
    sample_im <= sum_im[0];
    // fixed slices per lane, because Yosys narrows the shift of a variable part-select write
    for (int l = 0; l < HOP; l++) begin
      if (sample_valid && (lane == 3'(l))) begin
        out_data[32*l +: 16] <= saturate(sample_re);
        out_data[32*l+16 +: 16] <= saturate(sample_im);
      end
    end
  end

endmodule
