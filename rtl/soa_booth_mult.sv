module soa_booth_mult (
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic [31:0] sum,
  output logic [31:0] carry
);

  // radix-4 booth rows and the negation bits, all modulo 2^32
  localparam int ROWS = 9;

  logic [31:0] rows [ROWS];
  logic [16:0] single;
  logic [16:0] double;

  assign single = {multiplicand[15], multiplicand};
  assign double = {multiplicand, 1'b0};

  always_comb begin
    rows[ROWS-1] = '0;
    for (int j = 0; j < 8; j++) begin
      logic [2:0]  digit;
      logic [16:0] magnitude;
      logic        negate;
      digit = {multiplier[2*j+1], multiplier[2*j], (j == 0) ? 1'b0 : multiplier[2*j-1]};
      negate = digit[2] && (digit[1:0] != 2'b11);
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = single;
        3'b011, 3'b100: magnitude = double;
        default: magnitude = '0;
      endcase
      rows[j] = 32'(signed'(negate ? ~magnitude : magnitude)) << (2 * j);
      rows[ROWS-1][2*j] = negate;
    end
  end

  // carry-save tree, nine rows to two
  logic [31:0] level1 [6];
  logic [31:0] level2 [4];
  logic [31:0] level3 [3];

  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      {level1[2*i+1], level1[2*i]} = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    for (int i = 0; i < 2; i++) begin
      {level2[2*i+1], level2[2*i]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {carry, sum} = compress(level3[0], level3[1], level3[2]);
  end

endmodule
