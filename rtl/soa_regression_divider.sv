module soa_regression_divider #(
  parameter int HW = 43,
  parameter int DW = 37,
  parameter int QW = 32,
  parameter int STEPS = 2,
  parameter int CW = 5
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          start,
  input  logic [CW-1:0] cycles,
  input  logic [HW-1:0] numerator_high,
  input  logic [QW-1:0] numerator_low,
  input  logic [DW-1:0] denominator,
  output logic          active,
  output logic          done,
  output logic [QW-1:0] quotient,
  output logic          overflow
);

  // The caller splits the numerator at the quotient length: the high part
  // starts the remainder, the low part comes in left-aligned. The quotient
  // collects in the low bits, exact whenever overflow is clear, and the
  // bits above it hold what is left of the dividend. The caller holds the
  // denominator until done.
  logic [CW-1:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      count  <= '0;
      done   <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        active <= cycles > CW'(1);
        count  <= cycles - 1'b1;
        done   <= cycles == CW'(1);
      end else if (active) begin
        count <= count - 1'b1;
        if (count == CW'(1)) begin
          active <= 1'b0;
          done   <= 1'b1;
        end
      end
    end
  end

  // restoring division, STEPS quotient bits per cycle; the first ones are
  // taken in the start cycle from the operands. One register shifts the
  // dividend bits out at the top and the quotient bits in at the bottom.
  logic [DW-1:0] remainder;
  logic [DW-1:0] remainder_next;
  logic [QW-1:0] shift_next;

  always_comb begin
    logic [DW:0]   trial;
    logic [DW+1:0] difference;
    remainder_next = start ? DW'(numerator_high) : remainder;
    shift_next     = start ? numerator_low : quotient;
    for (int s = 0; s < STEPS; s++) begin
      // one subtractor per bit; its sign is the compare
      trial          = {remainder_next, shift_next[QW-1]};
      difference     = {1'b0, trial} - {2'b0, denominator};
      shift_next     = {shift_next[QW-2:0], !difference[DW+1]};
      remainder_next = difference[DW+1] ? trial[DW-1:0] : difference[DW-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (start || active) begin
      remainder <= remainder_next;
      quotient  <= shift_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      overflow <= (HW > DW ? HW : DW)'(numerator_high) >= (HW > DW ? HW : DW)'(denominator);
    end
  end

endmodule
