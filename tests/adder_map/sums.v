// Multiply and add cases for the adder map
module sums (
  input  logic signed [9:0] a,
  input  logic        [5:0] b,
  input  logic        [7:0] c, d, e,
  output logic signed [16:0] product,
  output logic        [9:0] total
);
  assign product = a * $signed({1'b0, b});
  assign total = c + d + e + 8'd5;
endmodule
