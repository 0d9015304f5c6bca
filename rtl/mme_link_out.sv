// Solver output link

module mme_link_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flit_in_valid,
  input  logic [79:0] flit_in_data,
  output logic        sol_out_valid,
  output logic [79:0] sol_out_data,
  input  logic        sol_out_ready,
  output logic [2:0]  queued
);

  // Queue three flits behind the output register
  logic [79:0] held_data [3];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [1:0]  held;
  logic        out_free;
  logic        pop;
  logic        push;
  logic        out_load;
  logic [1:0]  held_next;
  logic        out_valid_next;

  // Refill the output register in the cycle it is taken or empty
  assign out_free       = sol_out_ready | ~sol_out_valid;
  assign pop            = out_free & (held != 2'd0);
  assign push           = flit_in_valid & ~(out_free & (held == 2'd0));
  assign out_load       = out_free & ((held != 2'd0) | flit_in_valid);
  assign held_next      = held + {1'b0, push} - {1'b0, pop};
  assign out_valid_next = ~out_free | (held != 2'd0) | flit_in_valid;

  function automatic logic [1:0] advance(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  // Write an arriving flit at the tail, where it only counts once pushed
  always_ff @(posedge clk) begin
    if (flit_in_valid && (held != 2'd3 || out_free)) begin
      held_data[tail] <= flit_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      sol_out_data <= (held != 2'd0) ? held_data[head] : flit_in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head          <= 2'd0;
      tail          <= 2'd0;
      held          <= 2'd0;
      sol_out_valid <= 1'b0;
      queued        <= 3'd0;
    end else begin
      if (pop) begin
        head <= advance(head);
      end
      if (push) begin
        tail <= advance(tail);
      end
      held          <= held_next;
      sol_out_valid <= out_valid_next;
      queued        <= {1'b0, held_next} + {2'd0, out_valid_next};
    end
  end

endmodule
