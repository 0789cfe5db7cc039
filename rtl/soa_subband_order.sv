module soa_subband_order (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [2:0]  in_slot,
  input  logic [31:0] in_upper,
  input  logic [31:0] in_lower,
  output logic        sub_valid,
  output logic        sub_last,
  output logic [63:0] sub_data
);

  // transform outputs arrive as X(k), X(k+8) with k the bit reverse of the slot
  localparam int LAG = 6;

  logic [31:0] buffer [16];
  logic [2:0]  column;
  logic        lag_valid [LAG];
  logic [2:0]  lag_slot  [LAG];

  assign column = {in_slot[0], in_slot[1], in_slot[2]};

  always_ff @(posedge clk) begin
    if (in_valid) begin
      buffer[{1'b0, column}] <= in_upper;
      buffer[{1'b1, column}] <= in_lower;
    end
  end

  // beat i leaves LAG cycles after slot i, when X(2i) and X(2i+1) are both in
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < LAG; j++) begin
        lag_valid[j] <= 1'b0;
        lag_slot[j] <= '0;
      end
      sub_valid <= 1'b0;
      sub_last <= 1'b0;
    end else begin
      lag_valid[0] <= in_valid;
      lag_slot[0] <= in_slot;
      for (int j = 1; j < LAG; j++) begin
        lag_valid[j] <= lag_valid[j-1];
        lag_slot[j] <= lag_slot[j-1];
      end
      sub_valid <= lag_valid[LAG-1];
      sub_last <= lag_valid[LAG-1] && (lag_slot[LAG-1] == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    sub_data <= {buffer[{lag_slot[LAG-1], 1'b1}], buffer[{lag_slot[LAG-1], 1'b0}]};
  end

endmodule
