// Inverse transform

module mme_transform_inv #(
  parameter int LANES = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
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
  output logic [7:0]            sin_addr,
  input  logic [31:0]           sin_rdata,
  output logic                  flit_valid,
  output logic [79:0]           flit_data
);

  localparam int TreeRows = 19;
  localparam int TreeWidth = 48;
  localparam int TreeDepth = 6;

  typedef logic [TreeRows-1:0][TreeWidth-1:0] tree_rows_t;
  typedef logic [1:0][TreeWidth-1:0] tree_pair_t;

  // Reduce rows to a sum and a carry row with 3:2 counters
  function automatic tree_pair_t compress(input tree_rows_t rows, input int count);
    tree_rows_t level;
    logic [TreeWidth-1:0] first;
    logic [TreeWidth-1:0] second;
    logic [TreeWidth-1:0] third;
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

  // Highest lane delivering a result index, with a hit flag on top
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

  // Cycle marks, counted from theta_pred in cycle 31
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

  // Machine numbers in start order, taken when the predicted angle arrives
  logic [1:0][3:0] queue;
  logic [1:0]      queue_count;
  logic [3:0]      machine;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
      queue_count <= '0;
      machine <= '0;
    end else begin
      if (theta_pred_valid) begin
        machine <= queue[0];
        queue[0] <= queue[1];
      end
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

  // History currents, taken with the predicted angle and cleared for the next machine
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
      id <= '0;
      iq <= '0;
    end else begin
      if (id_delivery[27])
        id_result <= id_delivery[26:0];
      else if (theta_pred_valid)
        id_result <= '0;
      if (iq_delivery[27])
        iq_result <= iq_delivery[26:0];
      else if (theta_pred_valid)
        iq_result <= '0;
      if (theta_pred_valid) begin
        id <= id_result;
        iq <= iq_result;
      end
    end
  end

  // Sine and cosine reads on port 0, cycles 32 and 33
  logic [1:0] quadrant;
  logic [9:0] fraction;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrant <= '0;
      fraction <= '0;
      sin_en <= 1'b0;
      sin_addr <= '0;
    end else begin
      if (theta_pred_valid) begin
        quadrant <= theta_pred[31:30];
        fraction <= theta_pred[21:12];
        sin_addr <= theta_pred[29:22] ^ {8{theta_pred[30]}};
      end else if (at[32]) begin
        sin_addr <= ~sin_addr;
      end
      sin_en <= theta_pred_valid | at[32];
    end
  end

  // Sign the Park operands by quadrant
  logic sine_negative;
  logic cosine_negative;
  logic signed [27:0] alpha_sine_operand;
  logic signed [27:0] beta_sine_operand;
  logic signed [27:0] alpha_cosine_operand;
  logic signed [27:0] beta_cosine_operand;

  assign sine_negative = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_sine_operand <= '0;
      beta_sine_operand <= '0;
      alpha_cosine_operand <= '0;
      beta_cosine_operand <= '0;
    end else if (at[32]) begin
      alpha_sine_operand <= sine_negative ? 28'(iq) : -28'(iq);
      beta_sine_operand <= sine_negative ? -28'(id) : 28'(id);
      alpha_cosine_operand <= cosine_negative ? -28'(id) : 28'(id);
      beta_cosine_operand <= cosine_negative ? -28'(iq) : 28'(iq);
    end
  end

  // Interpolate the table word, sine in cycle 34 and cosine in cycle 35
  logic [17:0] table_value;
  logic [13:0] table_slope;
  logic [9:0]  step_fraction;
  tree_rows_t  interp_rows;
  tree_pair_t  interp_pair;
  logic [31:0] interp_sum;
  logic [31:0] interp_carry;
  logic [31:0] interp_total;
  logic [16:0] magnitude;

  assign table_value = sin_rdata[31:14];
  assign table_slope = sin_rdata[13:0];
  assign step_fraction = fraction ^ {10{quadrant[0] ^ at[35]}};

  always_comb begin
    interp_rows = '0;
    for (int j = 0; j < 10; j++)
      interp_rows[j] = step_fraction[j] ? TreeWidth'(table_slope) << j : '0;
    interp_rows[10] = (TreeWidth'(table_value) << 13) | TreeWidth'(4096);
  end

  assign interp_pair = compress(interp_rows, 11);
  assign interp_total = interp_sum + interp_carry;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_sum <= '0;
      interp_carry <= '0;
      magnitude <= '0;
    end else begin
      if (at[34] || at[35]) begin
        interp_sum <= interp_pair[0][31:0];
        interp_carry <= interp_pair[1][31:0];
      end
      if (at[35] || at[36])
        magnitude <= (|interp_total[31:30]) ? 17'h1FFFF : interp_total[29:13];
    end
  end

  // Inverse Park, sine products in cycle 36 and cosine products in cycle 37
  logic signed [27:0] alpha_operand;
  logic signed [27:0] beta_operand;
  tree_rows_t alpha_rows;
  tree_rows_t beta_rows;
  tree_pair_t alpha_pair;
  tree_pair_t beta_pair;
  logic [TreeWidth-1:0] alpha_sum;
  logic [TreeWidth-1:0] alpha_carry;
  logic [TreeWidth-1:0] beta_sum;
  logic [TreeWidth-1:0] beta_carry;
  logic [TreeWidth-1:0] alpha_total;
  logic [TreeWidth-1:0] beta_total;
  logic signed [27:0] i_alpha;
  logic signed [27:0] i_beta;

  assign alpha_operand = at[36] ? alpha_sine_operand : alpha_cosine_operand;
  assign beta_operand = at[36] ? beta_sine_operand : beta_cosine_operand;

  // Start the sum from the rounding constant, then add the cosine products to it
  always_comb begin
    alpha_rows = '0;
    beta_rows = '0;
    for (int j = 0; j < 17; j++) begin
      alpha_rows[j] = magnitude[j] ? TreeWidth'(alpha_operand) << j : '0;
      beta_rows[j] = magnitude[j] ? TreeWidth'(beta_operand) << j : '0;
    end
    alpha_rows[17] = at[36] ? TreeWidth'(1 << 16) : alpha_sum;
    alpha_rows[18] = at[36] ? '0 : alpha_carry;
    beta_rows[17] = at[36] ? TreeWidth'(1 << 16) : beta_sum;
    beta_rows[18] = at[36] ? '0 : beta_carry;
  end

  assign alpha_pair = compress(alpha_rows, 19);
  assign beta_pair = compress(beta_rows, 19);
  assign alpha_total = alpha_sum + alpha_carry;
  assign beta_total = beta_sum + beta_carry;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_sum <= '0;
      alpha_carry <= '0;
      beta_sum <= '0;
      beta_carry <= '0;
      i_alpha <= '0;
      i_beta <= '0;
    end else begin
      if (at[36] || at[37]) begin
        alpha_sum <= alpha_pair[0];
        alpha_carry <= alpha_pair[1];
        beta_sum <= beta_pair[0];
        beta_carry <= beta_pair[1];
      end
      if (at[38]) begin
        i_alpha <= alpha_total[44:17];
        i_beta <= beta_total[44:17];
      end
    end
  end

  // Inverse Clarke, 113512 = 2^17 - 2^14 - 2^10 - 2^7 - 2^5 + 2^3, cycles 39 and 40
  logic [TreeWidth-1:0] alpha_wide;
  logic [TreeWidth-1:0] beta_wide;
  tree_rows_t b_rows;
  tree_rows_t c_rows;
  tree_pair_t b_pair;
  tree_pair_t c_pair;
  logic [TreeWidth-1:0] b_sum;
  logic [TreeWidth-1:0] b_carry;
  logic [TreeWidth-1:0] c_sum;
  logic [TreeWidth-1:0] c_carry;
  logic [TreeWidth-1:0] b_total;
  logic [TreeWidth-1:0] c_total;
  logic [23:0] ia;

  assign alpha_wide = TreeWidth'(i_alpha);
  assign beta_wide = TreeWidth'(i_beta);

  // Each negated row adds its +1 to the rounding constant 2^19
  always_comb begin
    b_rows = '0;
    b_rows[0] = beta_wide << 17;
    b_rows[1] = beta_wide << 3;
    b_rows[2] = ~(beta_wide << 14);
    b_rows[3] = ~(beta_wide << 10);
    b_rows[4] = ~(beta_wide << 7);
    b_rows[5] = ~(beta_wide << 5);
    b_rows[6] = ~(alpha_wide << 16);
    b_rows[7] = TreeWidth'((1 << 19) + 5);
    c_rows = '0;
    c_rows[0] = ~(beta_wide << 17);
    c_rows[1] = ~(beta_wide << 3);
    c_rows[2] = beta_wide << 14;
    c_rows[3] = beta_wide << 10;
    c_rows[4] = beta_wide << 7;
    c_rows[5] = beta_wide << 5;
    c_rows[6] = ~(alpha_wide << 16);
    c_rows[7] = TreeWidth'((1 << 19) + 3);
  end

  assign b_pair = compress(b_rows, 8);
  assign c_pair = compress(c_rows, 8);
  assign b_total = b_sum + b_carry;
  assign c_total = c_sum + c_carry;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_sum <= '0;
      b_carry <= '0;
      c_sum <= '0;
      c_carry <= '0;
      ia <= '0;
      flit_valid <= 1'b0;
      flit_data <= '0;
    end else begin
      if (at[39]) begin
        b_sum <= b_pair[0];
        b_carry <= b_pair[1];
        c_sum <= c_pair[0];
        c_carry <= c_pair[1];
        ia <= saturate24(28'((29'(i_alpha) + 29'sd4) >>> 3));
      end
      if (at[40])
        flit_data <= {4'd0, machine, ia, saturate24(b_total[47:20]), saturate24(c_total[47:20])};
      flit_valid <= at[40];
    end
  end

endmodule
