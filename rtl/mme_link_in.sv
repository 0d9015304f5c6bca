// Solver input link

module mme_link_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sol_in_valid,
  output logic        sol_in_ready,
  input  logic [79:0] sol_in_data,
  output logic        flit_valid,
  output logic [79:0] flit_data,
  input  logic        flit_take,
  input  logic        accept_ok
);

  // Load the edge register in every ready cycle
  // Ready is only high while the edge register is empty, so no flit can be overwritten.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
    end else if (sol_in_ready) begin
      flit_valid <= sol_in_valid;
    end else if (flit_take) begin
      flit_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sol_in_ready) begin
      flit_data <= sol_in_data;
    end
  end

  // Drop ready after an acceptance and offer it again when the sequencer allows
  logic ready_next;

  assign ready_next = accept_ok & ~flit_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sol_in_ready <= 1'b0;
    end else if (sol_in_valid) begin
      sol_in_ready <= ~sol_in_ready & ready_next;
    end else begin
      sol_in_ready <= ready_next;
    end
  end

endmodule
