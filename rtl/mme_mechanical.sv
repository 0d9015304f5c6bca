// Mechanical unit

module mme_mechanical #(
  parameter int LANES = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic [3:0]            start_machine,
  input  logic                  st_valid,
  input  logic [3:0]            st_word,
  input  logic [31:0]           st_data,
  input  logic [LANES-1:0]      res_valid,
  input  logic [4*LANES-1:0]    res_dest,
  input  logic [27*LANES-1:0]   res_op,
  input  logic [32*LANES-1:0]   res_st,
  input  logic [31:0]           lane5_coef,
  input  logic [3:0]            lane5_slot,
  input  logic                  lane5_coef_valid,
  output logic [31:0]           theta_pred,
  output logic                  theta_pred_valid,
  output logic                  mech_valid,
  output logic [3:0]            mech_machine,
  output logic [31:0]           theta_new,
  output logic [31:0]           omega_new,
  output logic [31:0]           te_new
);

  localparam int Width = 60;
  localparam int OperandWidth = 27;
  localparam int TreeRows = 21;
  localparam int TreeDepth = 7;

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

  // Form the radix-4 Booth rows of x * (y + carry_in), negated on request. Each
  // row carries an inverted sign bit in place of its sign extension, and the tenth
  // row holds the negation bits and the constant that balances those sign bits.
  function automatic product_rows_t booth(
    input logic signed [OperandWidth-1:0] x,
    input logic [17:0]                    y,
    input logic                           carry_in,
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
    digits = {y, carry_in};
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

  function automatic logic [26:0] saturate27(input logic signed [35:0] value);
    if (value > 36'sd67108863)
      return 27'h3FF_FFFF;
    if (value < -36'sd67108864)
      return 27'h400_0000;
    return value[26:0];
  endfunction

  // Mark the cycles after start, counted from word 14 in cycle 16
  logic [30:17] at;
  logic         last_word;
  logic         clock_enable;
  logic         gated_clk;

  assign last_word = st_valid && st_word == 4'd14;
  assign clock_enable = start | st_valid | (|res_valid) | lane5_coef_valid | (|at) | mech_valid;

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
      at <= {at[29:17], last_word};
  end

  // Copy the state words at word 14, before the next machine's reads arrive
  logic [3:0]  machine_started;
  logic [31:0] theta_read;
  logic [31:0] omega_read;
  logic [31:0] te_last_read;
  logic [3:0]  machine;
  logic [31:0] theta;
  logic signed [31:0] omega;
  logic signed [32:0] omega_round;
  logic signed [33:0] t_offset;

  always_ff @(posedge gated_clk) begin
    if (start)
      machine_started <= start_machine;
    if (st_valid && st_word == 4'd0)
      theta_read <= st_data;
    if (st_valid && st_word == 4'd1)
      omega_read <= st_data;
    if (st_valid && st_word == 4'd9)
      te_last_read <= st_data;
    if (last_word) begin
      machine <= machine_started;
      theta <= theta_read;
      omega <= omega_read;
      omega_round <= 33'(signed'(omega_read)) + 33'sd16;
      t_offset <= 34'(signed'(st_data)) - 34'(signed'(te_last_read)) + 34'sd17;
    end
  end

  // Capture the coefficients of lane 5, slots 8 to 10
  logic signed [17:0] m_ww;
  logic [3:0]         s_ww;
  logic signed [17:0] m_wt;
  logic [3:0]         s_wt;
  logic signed [17:0] m_th;
  logic [3:0]         s_th;

  always_ff @(posedge gated_clk) begin
    if (lane5_coef_valid && lane5_slot == 4'd8) begin
      m_ww <= lane5_coef[31:14];
      s_ww <= lane5_coef[13:10];
    end
    if (lane5_coef_valid && lane5_slot == 4'd9) begin
      m_wt <= lane5_coef[31:14];
      s_wt <= lane5_coef[13:10];
    end
    if (lane5_coef_valid && lane5_slot == 4'd10) begin
      m_th <= lane5_coef[31:14];
      s_th <= lane5_coef[13:10];
    end
  end

  // Capture the fluxes and currents, cleared when the torque takes them
  logic [27:0] psi_d_delivery;
  logic [27:0] psi_q_delivery;
  logic [27:0] i_d_delivery;
  logic [27:0] i_q_delivery;
  logic signed [26:0] psi_d;
  logic signed [26:0] psi_q;
  logic [26:0] i_d;
  logic [26:0] i_q;

  assign psi_d_delivery = delivery(res_valid, res_dest, res_op, 4'd0);
  assign psi_q_delivery = delivery(res_valid, res_dest, res_op, 4'd1);
  assign i_d_delivery = delivery(res_valid, res_dest, res_op, 4'd5);
  assign i_q_delivery = delivery(res_valid, res_dest, res_op, 4'd6);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      psi_d <= '0;
      psi_q <= '0;
      i_d <= '0;
      i_q <= '0;
    end else begin
      if (psi_d_delivery[27])
        psi_d <= psi_d_delivery[26:0];
      else if (at[22])
        psi_d <= '0;
      if (psi_q_delivery[27])
        psi_q <= psi_q_delivery[26:0];
      else if (at[22])
        psi_q <= '0;
      if (i_d_delivery[27])
        i_d <= i_d_delivery[26:0];
      else if (at[22])
        i_d <= '0;
      if (i_q_delivery[27])
        i_q <= i_q_delivery[26:0];
      else if (at[22])
        i_q <= '0;
    end
  end

  // Prepare OP(omega) and t_sum for a clamped torque
  logic signed [26:0] omega_operand;
  logic signed [26:0] t_sum_high;
  logic signed [26:0] t_sum_low;

  always_ff @(posedge gated_clk) begin
    if (at[17]) begin
      omega_operand <= saturate27(36'(omega_round) >>> 5);
      t_sum_high <= saturate27((36'(t_offset) - 36'sd2147483648) >>> 5);
      t_sum_low <= saturate27((36'(t_offset) + 36'sd2147483647) >>> 5);
    end
  end

  // Share the shifters by cycle. The right shifter takes the adder result and a
  // registered amount, s_ww in cycle 22, s_wt in cycle 26 and s_th in cycle 30.
  logic [Width-1:0] result;
  logic [3:0]       right_amount;
  logic [Width-1:0] right_shifted;
  logic [Width-1:0] left_input;
  logic [3:0]       left_amount;
  logic [Width-1:0] left_shifted;

  always_ff @(posedge gated_clk) begin
    if (at[21])
      right_amount <= s_ww;
    else if (at[25])
      right_amount <= s_wt;
    else if (at[29])
      right_amount <= s_th;
  end

  assign right_shifted = signed'(result) >>> right_amount;
  assign left_input = at[20] ? Width'(signed'({omega, 8'h80})) : right_shifted;
  assign left_amount = at[20] ? s_ww : s_wt;
  assign left_shifted = left_input << left_amount;

  // Share the tree of two Booth products and one addend by cycle:
  //   cycle 20  OP(omega) * m_ww + (256 omega + 128) << s_ww
  //   cycle 22  psi_d * SHORTOP(i_q) - psi_q * SHORTOP(i_d) + 256
  //   cycle 24  t_sum * m_wt + Z << s_wt, Z = MUL(OP(omega), m_ww, s_ww) + 256 omega + 128
  //   cycle 28  w_sum * m_th + 2^(s_th + 12)
  logic signed [26:0] w_sum;
  logic [Width-1:0] speed_row;
  logic signed [26:0] first_operand;
  logic [17:0] first_multiplier;
  logic        first_carry;
  logic signed [26:0] second_operand;
  logic [Width-1:0] addend;
  tree_rows_t  rows;
  tree_pair_t  pair;
  logic [Width-1:0] sum;
  logic [Width-1:0] carry;

  // Round SHORTOP through the Booth carry-in, which is dropped at the positive limit
  logic i_d_round;
  logic i_q_round;

  assign i_d_round = i_d[8] && i_d[26:9] != 18'h1_FFFF;
  assign i_q_round = i_q[8] && i_q[26:9] != 18'h1_FFFF;

  // Select operands by cycle with one-hot AND-OR terms. The t_sum choice is
  // registered in cycle 23, so cycle 24 starts with a single AND-OR level.
  logic pick_high;
  logic pick_low;
  logic pick_max;
  logic pick_min;
  logic pick_raw;
  logic [26:0] t_sum_raw;

  always_comb begin
    first_operand = ({27{at[20]}} & omega_operand)
                  | ({27{at[22]}} & psi_d)
                  | ({27{pick_high}} & t_sum_high)
                  | ({27{pick_low}} & t_sum_low)
                  | ({27{pick_max}} & 27'h3FF_FFFF)
                  | ({27{pick_min}} & 27'h400_0000)
                  | ({27{pick_raw}} & t_sum_raw)
                  | ({27{at[28]}} & w_sum);
    first_multiplier = ({18{at[20]}} & m_ww)
                     | ({18{at[22]}} & i_q[26:9])
                     | ({18{at[24]}} & m_wt)
                     | ({18{at[28]}} & m_th);
    first_carry = at[22] && i_q_round;
    second_operand = {27{at[22]}} & psi_q;
    addend = ({Width{at[20]}} & left_shifted)
           | ({Width{at[22]}} & Width'(256))
           | ({Width{at[24]}} & speed_row)
           | ({Width{at[28]}} & (Width'(1) << (s_th + 5'd12)));
  end

  always_comb begin
    rows = '0;
    rows[9:0] = booth(first_operand, first_multiplier, first_carry, 1'b0);
    rows[19:10] = booth(second_operand, i_d[26:9], i_d_round, 1'b1);
    rows[20] = addend;
  end

  assign pair = compress(rows, 21);

  always_ff @(posedge gated_clk) begin
    sum <= pair[0];
    carry <= pair[1];
  end

  // Add the pairs. In cycle 23 the second adder forms t_sum before its shift,
  // as 512 (t_in - te_last + 17) + 1 minus the torque pair.
  tree_rows_t       t_sum_rows;
  tree_pair_t       t_sum_pair;
  logic [Width-1:0] total;
  logic [Width-1:0] t_sum_total;

  always_comb begin
    t_sum_rows = '0;
    t_sum_rows[0] = ~sum;
    t_sum_rows[1] = ~carry;
    t_sum_rows[2] = Width'(signed'({t_offset, 9'h001}));
  end

  assign t_sum_pair = compress(t_sum_rows, 3);
  assign total = sum + carry;
  assign t_sum_total = t_sum_pair[0] + t_sum_pair[1];

  always_ff @(posedge gated_clk) begin
    result <= total;
    t_sum_raw <= t_sum_total[40:14];
  end

  // Hold the speed row for cycle 24
  always_ff @(posedge gated_clk) begin
    if (at[22])
      speed_row <= left_shifted;
  end

  // Choose t_sum from the torque limits
  logic te_over;
  logic te_under;
  logic t_sum_over;
  logic t_sum_under;
  logic te_high;
  logic te_low;

  assign te_over = !total[47] && (|total[46:40]);
  assign te_under = total[47] && !(&total[46:40]);
  assign t_sum_over = !t_sum_total[47] && (|t_sum_total[46:40]);
  assign t_sum_under = t_sum_total[47] && !(&t_sum_total[46:40]);

  always_ff @(posedge gated_clk) begin
    if (at[23]) begin
      te_high <= te_over;
      te_low <= te_under;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_high <= 1'b0;
      pick_low <= 1'b0;
      pick_max <= 1'b0;
      pick_min <= 1'b0;
      pick_raw <= 1'b0;
    end else begin
      pick_high <= at[23] && te_over;
      pick_low <= at[23] && te_under;
      pick_max <= at[23] && !te_over && !te_under && t_sum_over;
      pick_min <= at[23] && !te_over && !te_under && t_sum_under;
      pick_raw <= at[23] && !te_over && !te_under && !t_sum_over && !t_sum_under;
    end
  end

  // Shift the speed sum by s_wt + 8 for omega_new, then form w_sum
  logic omega_high;
  logic omega_low;

  assign omega_high = !right_shifted[59] && (|right_shifted[58:39]);
  assign omega_low = right_shifted[59] && !(&right_shifted[58:39]);

  always_ff @(posedge gated_clk) begin
    if (at[27])
      w_sum <= saturate27((36'(signed'(omega_new)) + 36'(omega_round)) >>> 5);
  end

  // Shift the angle sum by s_th + 13
  logic [31:0] d_theta;

  assign d_theta = right_shifted[44:13];

  // Register the outputs
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      te_new <= '0;
      omega_new <= '0;
      theta_new <= '0;
      theta_pred <= '0;
      mech_machine <= '0;
      theta_pred_valid <= 1'b0;
      mech_valid <= 1'b0;
    end else begin
      if (at[24])
        te_new <= te_high ? 32'h7FFF_FFFF : te_low ? 32'h8000_0000 : result[40:9];
      if (at[26])
        omega_new <= omega_high ? 32'h7FFF_FFFF : omega_low ? 32'h8000_0000 : right_shifted[39:8];
      if (at[30]) begin
        theta_new <= theta + d_theta;
        theta_pred <= theta + {d_theta[30:0], 1'b0};
        mech_machine <= machine;
      end
      theta_pred_valid <= at[30];
      mech_valid <= at[30];
    end
  end

endmodule
