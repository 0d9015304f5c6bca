// Inverse transform

module mme_transform_inv #(
  parameter int LANES = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_sync_n,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic [3:0]            start_machine,
  input  logic [LANES-1:0]      res_valid,
  input  logic [4*LANES-1:0]    res_dest,
  input  logic [27*LANES-1:0]   res_op,
  input  logic [32*LANES-1:0]   res_st,
  input  logic [31:0]           theta_pred,
  input  logic                  theta_pred_valid,
  output logic                  sin_en,
  output logic                  sin_sel,
  output logic [7:0]            sin_addr,
  input  logic [31:0]           sin_rdata,
  output logic                  flit_valid,
  output logic [79:0]           flit_data
);

  localparam int Width = 47;
  localparam int OperandWidth = 28;
  localparam int TreeRows = 12;
  localparam int TreeDepth = 5;

  typedef logic [TreeRows-1:0][Width-1:0] tree_rows_t;
  typedef logic [1:0][Width-1:0] tree_pair_t;
  typedef logic [9:0][Width-1:0] product_rows_t;

  // Reduce rows to a sum and a carry row with 3:2 counters
  function automatic tree_pair_t compress(input tree_rows_t rows, input int count);
    tree_rows_t level;
    logic [Width-1:0] first;
    logic [Width-1:0] second;
    logic [Width-1:0] third;
    int remaining;
    int next;
    level = rows;
    remaining = count;
    for (int step = 0; step < TreeDepth; step++) begin
      next = 0;
      for (int group = 0; group < TreeRows / 3; group++) begin
        if (3 * group + 2 < remaining) begin
          first = level[3*group];
          second = level[3*group+1];
          third = level[3*group+2];
          level[next] = first ^ second ^ third;
          level[next+1] = ((first & second) | (first & third) | (second & third)) << 1;
          next += 2;
        end
      end
      for (int rest = 0; rest < 2; rest++) begin
        if (3 * (remaining / 3) + rest < remaining) begin
          level[next] = level[3*(remaining/3)+rest];
          next += 1;
        end
      end
      remaining = next;
    end
    return level[1:0];
  endfunction

  // Form the radix-4 Booth rows of x * y, negated on request. Each row carries
  // an inverted sign bit in place of its sign extension, and the tenth row holds
  // the negation bits and the constant that balances those sign bits.
  function automatic product_rows_t booth(
    input logic signed [OperandWidth-1:0] x,
    input logic [17:0]                    y,
    input logic                           negate
  );
    product_rows_t rows;
    logic [18:0] digits;
    logic [OperandWidth:0] multiple;
    logic [Width-1:0] minus_bits;
    logic [Width-1:0] balance;
    logic one;
    logic two;
    logic minus;
    digits = {y, 1'b0};
    minus_bits = '0;
    balance = '0;
    for (int k = 0; k < 9; k++) begin
      one = digits[2*k+1] ^ digits[2*k];
      two = (digits[2*k+2] && !digits[2*k+1] && !digits[2*k]) || (!digits[2*k+2] && digits[2*k+1] && digits[2*k]);
      minus = digits[2*k+2] ^ negate;
      multiple = one ? {x[OperandWidth-1], x} : two ? {x, 1'b0} : '0;
      multiple = multiple ^ {(OperandWidth + 1){minus}};
      rows[k] = Width'({~multiple[OperandWidth], multiple[OperandWidth-1:0]}) << (2 * k);
      minus_bits = minus_bits | (Width'(minus) << (2 * k));
      balance = balance - (Width'(1) << (OperandWidth + 2 * k));
    end
    rows[9] = minus_bits | balance;
    return rows;
  endfunction

  // Pick the highest lane that delivers a result index, hit flag on top
  function automatic logic [27:0] delivery(
    input logic [LANES-1:0]    valid,
    input logic [4*LANES-1:0]  dest,
    input logic [27*LANES-1:0] value,
    input logic [3:0]          index
  );
    logic [27:0] found;
    found = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (valid[lane] && dest[4*lane +: 4] == index)
        found = {1'b1, value[27*lane +: 27]};
    return found;
  endfunction

  function automatic logic [23:0] saturate24(input logic signed [27:0] value);
    if (value > 28'sd8388607)
      return 24'h7F_FFFF;
    if (value < -28'sd8388608)
      return 24'h80_0000;
    return value[23:0];
  endfunction

  // Mark the cycles after theta_pred, which arrives in cycle 31
  logic [40:32] at;
  logic         clock_enable;
  logic         gated_clk;

  assign clock_enable = start | (|res_valid) | theta_pred_valid | (|at) | flit_valid;

  mme_clock_gate u_clock_gate (
    .clk    (clk),
    .enable (clock_enable),
    .scan_en(scan_en),
    .gclk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      at <= '0;
    else
      at <= {at[39:32], theta_pred_valid};
  end

  // Queue the machine numbers in start order
  logic [1:0][3:0] queue;
  logic [1:0]      queue_count;
  logic [3:0]      machine;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
      queue_count <= '0;
    end else begin
      if (theta_pred_valid)
        queue[0] <= queue[1];
      if (start && theta_pred_valid)
        queue[queue_count-2'd1] <= start_machine;
      else if (start)
        queue[queue_count[0]] <= start_machine;
      if (start && !theta_pred_valid)
        queue_count <= queue_count + 2'd1;
      else if (!start && theta_pred_valid)
        queue_count <= queue_count - 2'd1;
    end
  end

  // Capture the history currents, cleared for the next machine when taken
  logic [27:0] id_delivery;
  logic [27:0] iq_delivery;
  logic signed [26:0] id_result;
  logic signed [26:0] iq_result;
  logic signed [26:0] id;
  logic signed [26:0] iq;

  assign id_delivery = delivery(res_valid, res_dest, res_op, 4'd9);
  assign iq_delivery = delivery(res_valid, res_dest, res_op, 4'd10);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      id_result <= '0;
      iq_result <= '0;
    end else begin
      if (id_delivery[27])
        id_result <= id_delivery[26:0];
      else if (theta_pred_valid)
        id_result <= '0;
      if (iq_delivery[27])
        iq_result <= iq_delivery[26:0];
      else if (theta_pred_valid)
        iq_result <= '0;
    end
  end

  // Read the sine in cycle 32 and the cosine at the complement address in cycle 33
  logic [1:0] quadrant;
  logic [9:0] fraction;
  logic       sine_negative;
  logic       cosine_negative;

  assign sine_negative = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];

  always_ff @(posedge gated_clk) begin
    if (theta_pred_valid) begin
      quadrant <= theta_pred[31:30];
      fraction <= theta_pred[21:12];
      id <= id_result;
      iq <= iq_result;
      machine <= queue[0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      sin_en <= 1'b0;
    else
      sin_en <= theta_pred_valid | at[32];
  end

  // Clear the port-0 select at a clock edge and keep the address out of the
  // reset, so that a core reset never moves either between two edges of the
  // sine macro
  always_ff @(posedge gated_clk or negedge rst_sync_n) begin
    if (!rst_sync_n)
      sin_sel <= 1'b0;
    else
      sin_sel <= theta_pred_valid | at[32];
  end

  always_ff @(posedge gated_clk) begin
    if (theta_pred_valid)
      sin_addr <= theta_pred[29:22] ^ {8{theta_pred[30]}};
    else if (at[32])
      sin_addr <= ~sin_addr;
  end

  // Share the alpha and beta trees by cycle:
  //   cycles 34, 35 sine and cosine interpolation (alpha tree only)
  //   cycle 36      inverse Park products with the sine
  //   cycle 37      inverse Park products with the cosine, added to the cycle 36 sums
  //   cycle 39      i_beta * 113512 - i_alpha * 65536 + 2^19, negated product for ic
  logic [17:0] table_value;
  logic [13:0] table_slope;
  logic [9:0]  step_fraction;
  logic [16:0] magnitude;
  logic signed [27:0] i_alpha;
  logic signed [27:0] i_beta;
  logic [Width-1:0] clarke_row;
  logic signed [27:0] alpha_operand;
  logic signed [27:0] beta_operand;
  logic [17:0] alpha_multiplier;
  logic [17:0] beta_multiplier;
  logic        alpha_negate;
  logic        beta_negate;
  logic [Width-1:0] alpha_addend;
  logic [Width-1:0] beta_addend;
  logic [Width-1:0] alpha_extra;
  logic [Width-1:0] beta_extra;
  logic [Width-1:0] alpha_sum;
  logic [Width-1:0] alpha_carry;
  logic [Width-1:0] beta_sum;
  logic [Width-1:0] beta_carry;
  tree_rows_t alpha_rows;
  tree_rows_t beta_rows;
  tree_pair_t alpha_pair;
  tree_pair_t beta_pair;

  assign table_value = sin_rdata[31:14];
  assign table_slope = sin_rdata[13:0];
  assign step_fraction = fraction ^ {10{quadrant[0] ^ at[35]}};

  // Negate the alpha row of the Clarke step and add its +1 to the rounding constant
  assign clarke_row = ~(Width'(i_alpha) << 16);

  // Select operands by cycle
  always_comb begin
    alpha_operand = 28'(table_slope);
    alpha_multiplier = 18'(step_fraction);
    alpha_negate = 1'b0;
    alpha_addend = (Width'(table_value) << 13) | Width'(4096);
    alpha_extra = '0;
    beta_operand = 28'(id);
    beta_multiplier = 18'(magnitude);
    beta_negate = sine_negative;
    beta_addend = Width'(1 << 16);
    beta_extra = '0;
    if (at[36]) begin
      alpha_operand = 28'(iq);
      alpha_multiplier = 18'(magnitude);
      alpha_negate = !sine_negative;
      alpha_addend = Width'(1 << 16);
    end else if (at[37]) begin
      alpha_operand = 28'(id);
      alpha_multiplier = 18'(magnitude);
      alpha_negate = cosine_negative;
      alpha_addend = alpha_sum;
      alpha_extra = alpha_carry;
      beta_operand = 28'(iq);
      beta_negate = cosine_negative;
      beta_addend = beta_sum;
      beta_extra = beta_carry;
    end else if (at[39]) begin
      alpha_operand = i_beta;
      alpha_multiplier = 18'd113512;
      alpha_addend = clarke_row;
      alpha_extra = Width'((1 << 19) + 1);
      beta_operand = i_beta;
      beta_multiplier = 18'd113512;
      beta_negate = 1'b1;
      beta_addend = clarke_row;
      beta_extra = Width'((1 << 19) + 1);
    end
  end

  always_comb begin
    alpha_rows = '0;
    beta_rows = '0;
    alpha_rows[9:0] = booth(alpha_operand, alpha_multiplier, alpha_negate);
    beta_rows[9:0] = booth(beta_operand, beta_multiplier, beta_negate);
    alpha_rows[10] = alpha_addend;
    beta_rows[10] = beta_addend;
    alpha_rows[11] = alpha_extra;
    beta_rows[11] = beta_extra;
  end

  assign alpha_pair = compress(alpha_rows, 12);
  assign beta_pair = compress(beta_rows, 12);

  always_ff @(posedge gated_clk) begin
    alpha_sum <= alpha_pair[0];
    alpha_carry <= alpha_pair[1];
    beta_sum <= beta_pair[0];
    beta_carry <= beta_pair[1];
  end

  // Add the pairs and take the results
  logic [Width-1:0] alpha_total;
  logic [Width-1:0] beta_total;
  logic [23:0]      ia;

  assign alpha_total = alpha_sum + alpha_carry;
  assign beta_total = beta_sum + beta_carry;

  always_ff @(posedge gated_clk) begin
    if (at[35] || at[36])
      magnitude <= (|alpha_total[31:30]) ? 17'h1_FFFF : alpha_total[29:13];
    if (at[38]) begin
      i_alpha <= alpha_total[44:17];
      i_beta <= beta_total[44:17];
    end
    if (at[39])
      ia <= saturate24(28'((29'(i_alpha) + 29'sd4) >>> 3));
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
      flit_data <= '0;
    end else begin
      if (at[40])
        flit_data <= {4'd0, machine, ia, saturate24(28'(signed'(alpha_total[46:20]))), saturate24(28'(signed'(beta_total[46:20])))};
      flit_valid <= at[40];
    end
  end

endmodule
