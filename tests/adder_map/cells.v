// Functions of the kit cells that the adder map uses, from their Liberty views
module sky130_fd_sc_hd__xor2_1 (input A, B, output X);
  assign X = A ^ B;
endmodule

module sky130_fd_sc_hd__maj3_1 (input A, B, C, output X);
  assign X = (A & B) | (A & C) | (B & C);
endmodule

module sky130_fd_sc_hd__ha_1 (input A, B, output COUT, SUM);
  assign COUT = A & B;
  assign SUM = A ^ B;
endmodule
