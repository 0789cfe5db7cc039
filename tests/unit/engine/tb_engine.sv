`timescale 1ps/1ps

module tb_engine;

  parameter int TAPS = 4;

  localparam int WORDS = 4 * TAPS;
  localparam int WINDOWS = 128;
  localparam int ANA_WORDS = WINDOWS * WORDS;
  localparam int ANA_BEATS = WINDOWS * 8;
  localparam int SYN_BEATS = 2 * 64 * 8;
  localparam int OUT_WORDS = (512 - 16 * TAPS + 8) / 8;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         ana_valid = 1'b0;
  logic         ana_ready;
  logic         ana_first = 1'b0;
  logic [95:0]  ana_data = '0;
  logic         sub_valid;
  logic         sub_last;
  logic [63:0]  sub_data;
  logic         syn_valid = 1'b0;
  logic         syn_ready;
  logic         syn_first = 1'b0;
  logic [63:0]  syn_data = '0;
  logic         out_valid;
  logic [7:0]   out_word;
  logic [255:0] out_data;

  always #444 clk = ~clk;

  soa_engine #(.TAPS(TAPS)) dut (.*);

  logic [95:0]  ana_in  [ANA_WORDS];
  logic [63:0]  ana_exp [ANA_BEATS];
  logic [63:0]  syn_in  [SYN_BEATS];
  logic [255:0] syn_exp [2 * OUT_WORDS];

  int gap_percent = 0;
  int reset_beat = -1;
  bit reset_done = 1'b0;
  int errors = 0;
  int checked = 0;
  int cycle = 0;
  int ana_index = 0;
  int syn_index = 0;
  int sub_count = 0;
  int out_count = 0;
  int ana_start = -1;
  int ana_last_word = 0;
  int ana_last_beat = 0;
  int syn_start = -1;
  int syn_last_beat = 0;
  int syn_last_out = 0;
  string vectors;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("FAIL no +vectors=DIR");
      $finish;
    end
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("reset_beat=%d", reset_beat));
    $readmemh({vectors, "/ana_in.hex"}, ana_in);
    $readmemh({vectors, "/ana_exp.hex"}, ana_exp);
    $readmemh({vectors, "/syn_in.hex"}, syn_in);
    $readmemh({vectors, "/syn_exp.hex"}, syn_exp);
  end

  function automatic bit pause();
    return (gap_percent > 0) && (int'($urandom_range(99)) < gap_percent);
  endfunction

  // stimulus: every analysis window, then two synthesis captures back to back
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 5) begin
      rst <= 1'b0;
    end
    if (!reset_done && reset_beat >= 0 && syn_index == reset_beat) begin
      rst <= 1'b1;
      reset_done <= 1'b1;
    end
    if (reset_done && rst && cycle > 5) begin
      rst <= 1'b0;
    end
    if (ana_valid && ana_ready) begin
      ana_index <= ana_index + 1;
      ana_last_word <= cycle;
      if (ana_start < 0) begin
        ana_start <= cycle;
      end
    end
    if (rst && reset_done) begin
      syn_index <= 0;
    end else if (syn_valid && syn_ready) begin
      syn_index <= syn_index + 1;
      syn_last_beat <= cycle;
      if (syn_start < 0) begin
        syn_start <= cycle;
      end
    end
  end

  always @(posedge clk) begin
    automatic int next_ana = ana_index + ((ana_valid && ana_ready) ? 1 : 0);
    automatic int next_syn = rst ? 0 : syn_index + ((syn_valid && syn_ready) ? 1 : 0);
    ana_valid <= 1'b0;
    syn_valid <= 1'b0;
    if (cycle >= 10 && next_ana < ANA_WORDS && !pause()) begin
      ana_valid <= 1'b1;
      ana_first <= (next_ana % WORDS) == 0;
      ana_data <= ana_in[next_ana];
    end
    if (!rst && sub_count == ANA_BEATS && next_syn < SYN_BEATS && cycle > ana_last_beat + 20 && !pause()) begin
      syn_valid <= 1'b1;
      syn_first <= (next_syn % 512) == 0;
      syn_data <= syn_in[next_syn];
    end
  end

  // checks
  always @(posedge clk) begin
    if (!rst && sub_valid) begin
      checked++;
      if (sub_data !== ana_exp[sub_count] || sub_last !== (sub_count % 8 == 7)) begin
        errors++;
        if (errors < 10) begin
          $display("sub beat %0d window %0d: got %h last %0d, expected %h", sub_count, sub_count / 8, sub_data,
                   sub_last, ana_exp[sub_count]);
        end
      end
      sub_count <= sub_count + 1;
      ana_last_beat <= cycle;
    end
    if (!rst && out_valid) begin
      checked++;
      if (out_word !== 8'(out_count % OUT_WORDS) || out_data !== syn_exp[out_count]) begin
        errors++;
        if (errors < 10) begin
          $display("out %0d: word %0d, expected %0d", out_count, out_word, out_count % OUT_WORDS);
          $display("  got      %h", out_data);
          $display("  expected %h", syn_exp[out_count]);
        end
      end
      out_count <= out_count + 1;
      syn_last_out <= cycle;
    end
    if (rst && reset_done) begin
      out_count <= 0;
    end
  end

  initial begin
    wait (out_count == 2 * OUT_WORDS || cycle == 40000);
    repeat (40) @(posedge clk);
    $display("analysis: %0d windows in %0d cycles, last beat %0d cycles after the last word",
             WINDOWS, ana_last_word - ana_start + 1, ana_last_beat - ana_last_word);
    $display("synthesis: 128 blocks in %0d cycles, last word %0d cycles after the last beat",
             syn_last_beat - syn_start + 1, syn_last_out - syn_last_beat);
    if (errors == 0 && sub_count == ANA_BEATS && out_count == 2 * OUT_WORDS) begin
      $display("PASS taps %0d gaps %0d reset %0d: %0d subband beats, %0d output words", TAPS, gap_percent,
               reset_done ? reset_beat : -1, sub_count, out_count);
    end else begin
      $display("FAIL taps %0d gaps %0d: %0d errors, %0d of %0d subband beats, %0d of %0d output words", TAPS,
               gap_percent, errors, sub_count, ANA_BEATS, out_count, 2 * OUT_WORDS);
    end
    $finish;
  end

endmodule
