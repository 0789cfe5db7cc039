module SDFHx1_ASAP7_75t_R (
  output reg QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  // same next state as the Liberty function, written as a mux so that a constant SE folds away
  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule
