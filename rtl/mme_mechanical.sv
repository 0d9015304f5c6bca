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

  // Radix-4 Booth rows of x * (y + carry_in), negated on request. Each row
  // carries an inverted sign bit in place of its sign extension; the tenth row
  // holds the negation bits and the constant that balances the inverted sign bits.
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

  function automatic logic [26:0] saturate27(input logic signed [35:0] value);
    if (value > 36'sd67108863)
      return 27'h3FF_FFFF;
    if (value < -36'sd67108864)
      return 27'h400_0000;
    return value[26:0];
  endfunction

  // Cycle marks after start, counted from the arrival of word 14 in cycle 16
  logic [29:17] at;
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
      at <= {at[28:17], last_word};
  end

  // State words, copied at word 14 so that the next machine's reads cannot overwrite them
  logic [3:0]  machine_started;
  logic [31:0] theta_read;
  logic [31:0] omega_read;
  logic [31:0] te_last_read;
  logic [3:0]  machine;
  logic [31:0] theta;
  logic signed [31:0] omega;
  logic signed [31:0] te_last;
  logic signed [31:0] t_in;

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
      te_last <= te_last_read;
      t_in <= st_data;
    end
  end

  // Swing-equation coefficients from lane 5, slots 8 to 10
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

  // Flux and current results, cleared once the torque products have taken them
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

  // Terms known before the torque, cycles 17 and 18
  logic signed [32:0] omega_round;
  logic signed [33:0] t_offset;
  logic signed [26:0] omega_operand;
  logic signed [26:0] w_sum_high;
  logic signed [26:0] w_sum_low;
  logic signed [26:0] t_sum_high;
  logic signed [26:0] t_sum_low;

  always_ff @(posedge gated_clk) begin
    if (at[17]) begin
      omega_round <= 33'(omega) + 33'sd16;
      t_offset <= 34'(t_in) - 34'(te_last) + 34'sd17;
    end
    if (at[18]) begin
      omega_operand <= saturate27(36'(omega_round) >>> 5);
      w_sum_high <= saturate27((36'(omega_round) + 36'sd2147483647) >>> 5);
      w_sum_low <= saturate27((36'(omega_round) - 36'sd2147483648) >>> 5);
      t_sum_high <= saturate27((36'(t_offset) - 36'sd2147483648) >>> 5);
      t_sum_low <= saturate27((36'(t_offset) + 36'sd2147483647) >>> 5);
    end
  end

  // Multiplier schedule of the shared tree (two Booth products and one addend):
  //   cycle 20  OP(omega) * m_ww + (256 omega + 128) << s_ww
  //   cycle 22  psi_d * SHORTOP(i_q) - psi_q * SHORTOP(i_d) + 256
  //   cycle 24  t_sum * m_wt + Z << s_wt, Z = MUL(OP(omega), m_ww, s_ww) + 256 omega + 128
  //   cycle 27  w_sum * m_th + 2^(s_th + 12)
  // The second pair adds one more row: 512 (t_in - te_last + 17) + 1 minus the
  // torque pair in cycle 22, and (omega + 16) << (s_wt + 8) in cycle 24.
  logic signed [26:0] w_sum;
  logic [Width-1:0] speed_row;
  logic [Width-1:0] step_row;
  logic signed [26:0] first_operand;
  logic [17:0] first_multiplier;
  logic        first_carry;
  logic signed [26:0] second_operand;
  logic [Width-1:0] addend;
  logic [Width-1:0] second_addend;
  logic        invert;
  tree_rows_t  rows;
  tree_rows_t  second_rows;
  tree_pair_t  pair;
  tree_pair_t  second_pair;
  logic [Width-1:0] sum;
  logic [Width-1:0] carry;
  logic [Width-1:0] second_sum;
  logic [Width-1:0] second_carry;
  logic [Width-1:0] total;
  logic [Width-1:0] second_total;
  logic [Width-1:0] result;
  logic [Width-1:0] second_result;

  // SHORTOP is the upper 18 bits plus the rounding bit, which is dropped at the positive limit
  logic i_d_round;
  logic i_q_round;

  assign i_d_round = i_d[8] && i_d[26:9] != 18'h1_FFFF;
  assign i_q_round = i_q[8] && i_q[26:9] != 18'h1_FFFF;

  // Select operands by cycle with one-hot AND-OR terms; the t_sum choice is
  // registered in cycle 23 so that cycle 24 starts with a single AND-OR level
  logic pick_high;
  logic pick_low;
  logic pick_max;
  logic pick_min;
  logic pick_raw;

  always_comb begin
    first_operand = ({27{at[20]}} & omega_operand)
                  | ({27{at[22]}} & psi_d)
                  | ({27{pick_high}} & t_sum_high)
                  | ({27{pick_low}} & t_sum_low)
                  | ({27{pick_max}} & 27'h3FF_FFFF)
                  | ({27{pick_min}} & 27'h400_0000)
                  | ({27{pick_raw}} & second_result[40:14])
                  | ({27{at[27]}} & w_sum);
    first_multiplier = ({18{at[20]}} & m_ww)
                     | ({18{at[22]}} & i_q[26:9])
                     | ({18{at[24]}} & m_wt)
                     | ({18{at[27]}} & m_th);
    first_carry = at[22] && i_q_round;
    second_operand = {27{at[22]}} & psi_q;
    addend = ({Width{at[20]}} & (Width'(signed'({omega, 8'h80})) << s_ww))
           | ({Width{at[22]}} & Width'(256))
           | ({Width{at[24]}} & speed_row)
           | ({Width{at[27]}} & (Width'(1) << (s_th + 5'd12)));
    second_addend = at[22] ? Width'(signed'({t_offset, 9'h001})) : step_row;
    invert = at[22];
  end

  always_comb begin
    rows = '0;
    rows[9:0] = booth(first_operand, first_multiplier, first_carry, 1'b0);
    rows[19:10] = booth(second_operand, i_d[26:9], i_d_round, 1'b1);
    rows[20] = addend;
  end

  assign pair = compress(rows, 21);

  always_comb begin
    second_rows = '0;
    second_rows[0] = pair[0] ^ {Width{invert}};
    second_rows[1] = pair[1] ^ {Width{invert}};
    second_rows[2] = second_addend;
  end

  assign second_pair = compress(second_rows, 3);

  always_ff @(posedge gated_clk) begin
    sum <= pair[0];
    carry <= pair[1];
    second_sum <= second_pair[0];
    second_carry <= second_pair[1];
  end

  // Carry-propagate adders, their results are taken one cycle later
  assign total = sum + carry;
  assign second_total = second_sum + second_carry;

  always_ff @(posedge gated_clk) begin
    result <= total;
    second_result <= second_total;
  end

  // Speed term and shifted rows, cycles 22 and 23
  logic signed [45:0] ww_term;

  always_ff @(posedge gated_clk) begin
    if (at[22]) begin
      ww_term <= 46'(signed'(result) >>> s_ww);
      step_row <= Width'(signed'({omega_round, 8'h00})) << s_wt;
    end
    if (at[23])
      speed_row <= Width'(ww_term) << s_wt;
  end

  // Torque limits and the t_sum choice, cycle 23
  logic te_over;
  logic te_under;
  logic t_sum_over;
  logic t_sum_under;
  logic te_high;
  logic te_low;

  assign te_over = !total[47] && (|total[46:40]);
  assign te_under = total[47] && !(&total[46:40]);
  assign t_sum_over = !second_total[47] && (|second_total[46:40]);
  assign t_sum_under = second_total[47] && !(&second_total[46:40]);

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


  // omega_new and w_sum from the cycle 25 sums, shifted by s_wt + 8 and s_wt + 13
  logic [Width-1:0] speed_shifted;
  logic [Width-1:0] w_sum_shifted;
  logic omega_high;
  logic omega_low;
  logic w_sum_over;
  logic w_sum_under;

  assign speed_shifted = signed'(result) >>> s_wt;
  assign w_sum_shifted = signed'(second_result) >>> s_wt;
  assign omega_high = !speed_shifted[59] && (|speed_shifted[58:39]);
  assign omega_low = speed_shifted[59] && !(&speed_shifted[58:39]);
  assign w_sum_over = !w_sum_shifted[59] && (|w_sum_shifted[58:39]);
  assign w_sum_under = w_sum_shifted[59] && !(&w_sum_shifted[58:39]);

  always_ff @(posedge gated_clk) begin
    if (at[26]) begin
      if (omega_high)
        w_sum <= w_sum_high;
      else if (omega_low)
        w_sum <= w_sum_low;
      else if (w_sum_over)
        w_sum <= 27'sh3FF_FFFF;
      else if (w_sum_under)
        w_sum <= 27'sh400_0000;
      else
        w_sum <= w_sum_shifted[39:13];
    end
  end

  // Angle step from the cycle 28 sum, shifted by s_th + 13
  logic [Width-1:0] angle_shifted;
  logic [31:0]      d_theta;

  assign angle_shifted = signed'(result) >>> s_th;
  assign d_theta = angle_shifted[44:13];

  // Outputs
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
        omega_new <= omega_high ? 32'h7FFF_FFFF : omega_low ? 32'h8000_0000 : speed_shifted[39:8];
      if (at[29]) begin
        theta_new <= theta + d_theta;
        theta_pred <= theta + {d_theta[30:0], 1'b0};
        mech_machine <= machine;
      end
      theta_pred_valid <= at[29];
      mech_valid <= at[29];
    end
  end

endmodule
