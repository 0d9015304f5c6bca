// Ferrol-MME adder map
//
// Map the full adders of the carry-save trees ($fa) to two xor2 cells and a
// maj3 cell each. The kit's fa_1 cell takes about 1.2 ns from an input to
// SUM at ss_100C_1v60, which left the lanes' multipliers with 0.006 ns of
// slack at synthesis (2.07 ns with this map, run r13). A bit with one input
// tied to 0 becomes a half-adder cell. A bit with an input tied to 1 or
// with two constant inputs is left as generic logic for ABC.
(* techmap_celltype = "$fa" *)
module _ferrol_fa (A, B, C, X, Y);
  parameter WIDTH = 1;
  parameter _TECHMAP_CONSTMSK_A_ = 0;
  parameter _TECHMAP_CONSTVAL_A_ = 0;
  parameter _TECHMAP_CONSTMSK_B_ = 0;
  parameter _TECHMAP_CONSTVAL_B_ = 0;
  parameter _TECHMAP_CONSTMSK_C_ = 0;
  parameter _TECHMAP_CONSTVAL_C_ = 0;
  input  [WIDTH-1:0] A, B, C;
  output [WIDTH-1:0] X, Y;

  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : bit_
      localparam MA = _TECHMAP_CONSTMSK_A_[i];
      localparam MB = _TECHMAP_CONSTMSK_B_[i];
      localparam MC = _TECHMAP_CONSTMSK_C_[i];
      localparam VA = _TECHMAP_CONSTVAL_A_[i];
      localparam VB = _TECHMAP_CONSTVAL_B_[i];
      localparam VC = _TECHMAP_CONSTVAL_C_[i];
      if (MA + MB + MC == 0) begin
        wire t;
        sky130_fd_sc_hd__xor2_1 half (.A(A[i]), .B(B[i]), .X(t));
        sky130_fd_sc_hd__xor2_1 sum (.A(t), .B(C[i]), .X(Y[i]));
        sky130_fd_sc_hd__maj3_1 carry (.A(A[i]), .B(B[i]), .C(C[i]), .X(X[i]));
      end else if (MA + MB + MC == 1 && MC && !VC) begin
        sky130_fd_sc_hd__ha_1 cell (.A(A[i]), .B(B[i]), .COUT(X[i]), .SUM(Y[i]));
      end else if (MA + MB + MC == 1 && MB && !VB) begin
        sky130_fd_sc_hd__ha_1 cell (.A(A[i]), .B(C[i]), .COUT(X[i]), .SUM(Y[i]));
      end else if (MA + MB + MC == 1 && MA && !VA) begin
        sky130_fd_sc_hd__ha_1 cell (.A(B[i]), .B(C[i]), .COUT(X[i]), .SUM(Y[i]));
      end else begin
        assign X[i] = (A[i] & B[i]) | (A[i] & C[i]) | (B[i] & C[i]);
        assign Y[i] = A[i] ^ B[i] ^ C[i];
      end
    end
  endgenerate
endmodule
