module soa_regression_divider #(
  parameter int NW = 60,
  parameter int DW = 40,
  parameter int QW = 24,
  parameter int STEPS = 4
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          start,
  input  logic [NW-1:0] numerator,
  input  logic [DW-1:0] denominator,
  output logic          done,
  output logic [QW-1:0] quotient,
  output logic          overflow
);

  // the quotient is padded to whole cycles; the padding bits come out zero
  // because the numerator is below D * 2^QW whenever overflow is clear
  localparam int CYCLES = (QW + STEPS - 1) / STEPS;
  localparam int QP = CYCLES * STEPS;
  localparam int CW = $clog2(CYCLES + 1);

  // control
  logic          busy;
  logic [CW-1:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy  <= 1'b0;
      count <= '0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy  <= CYCLES > 1;
        count <= CW'(CYCLES - 1);
        done  <= CYCLES == 1;
      end else if (busy) begin
        count <= count - 1'b1;
        if (count == CW'(1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // restoring division, STEPS quotient bits per cycle; the first ones are
  // taken in the start cycle from the operands
  logic [DW-1:0] divisor;
  logic [DW-1:0] remainder;
  logic [QP-1:0] dividend_low;
  logic [QP-1:0] quotient_wide;
  logic [DW-1:0] divisor_next;
  logic [DW-1:0] remainder_next;
  logic [QP-1:0] dividend_next;
  logic [QP-1:0] quotient_next;

  always_comb begin
    logic [DW:0]   trial;
    logic [DW+1:0] difference;
    divisor_next   = start ? denominator : divisor;
    remainder_next = start ? DW'((NW + QP)'(numerator) >> QP) : remainder;
    dividend_next  = start ? QP'(numerator) : dividend_low;
    quotient_next  = start ? '0 : quotient_wide;
    for (int s = 0; s < STEPS; s++) begin
      // one subtractor per bit; its sign is the compare
      trial         = {remainder_next, dividend_next[QP-1]};
      difference    = {1'b0, trial} - {2'b0, divisor_next};
      dividend_next = dividend_next << 1;
      quotient_next = {quotient_next[QP-2:0], !difference[DW+1]};
      remainder_next = difference[DW+1] ? trial[DW-1:0] : difference[DW-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (start || busy) begin
      divisor      <= divisor_next;
      remainder    <= remainder_next;
      dividend_low <= dividend_next;
      quotient_wide <= quotient_next;
    end
  end

  assign quotient = quotient_wide[QW-1:0];

  always_ff @(posedge clk) begin
    if (start) begin
      overflow <= (NW + DW)'(numerator >> QW) >= (NW + DW)'(denominator);
    end
  end

endmodule
