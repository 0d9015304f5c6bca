// Forward transform

module mme_transform_fwd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [71:0] flit_data,
  input  logic        st_valid,
  input  logic [3:0]  st_word,
  input  logic [31:0] st_data,
  output logic        sin_rd_en,
  output logic [7:0]  sin_rd_addr,
  input  logic [31:0] sin_rd_data,
  output logic [26:0] vd,
  output logic [26:0] vq,
  output logic        dq_valid
);

  localparam int Width = 47;
  localparam int OperandWidth = 27;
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

  function automatic logic [26:0] saturate27(input logic signed [28:0] value);
    if (value > 29'sd67108863)
      return 27'h3FF_FFFF;
    if (value < -29'sd67108864)
      return 27'h400_0000;
    return value[26:0];
  endfunction

  // Mark the cycles after start
  logic [9:1] at;
  logic       theta_take;
  logic       clock_enable;
  logic       gated_clk;

  assign theta_take = st_valid && st_word == 4'd0;
  assign clock_enable = start | (|at) | dq_valid;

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
      at <= {at[8:1], start};
  end

  // Form the Clarke inputs
  logic signed [23:0] va;
  logic signed [23:0] vb;
  logic signed [23:0] vc;
  logic signed [25:0] alpha_input;
  logic signed [24:0] beta_input;

  assign va = flit_data[71:48];
  assign vb = flit_data[47:24];
  assign vc = flit_data[23:0];

  always_ff @(posedge gated_clk) begin
    if (start) begin
      alpha_input <= 26'(va) * 2 - 26'(vb) - 26'(vc);
      beta_input <= 25'(vb) - 25'(vc);
    end
  end

  // Read the sine in cycle 3 and the cosine at the complement address in cycle 4
  logic [1:0] quadrant;
  logic [9:0] fraction;
  logic       sine_negative;
  logic       cosine_negative;

  assign sine_negative = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];

  always_ff @(posedge gated_clk) begin
    if (theta_take) begin
      quadrant <= st_data[31:30];
      fraction <= st_data[21:12];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sin_rd_en <= 1'b0;
      sin_rd_addr <= '0;
    end else begin
      if (theta_take)
        sin_rd_addr <= st_data[29:22] ^ {8{st_data[30]}};
      else if (at[3])
        sin_rd_addr <= ~sin_rd_addr;
      sin_rd_en <= theta_take | at[3];
    end
  end

  // Share the d and q trees by cycle:
  //   cycle 1     Clarke products by 43691 and 75674
  //   cycles 5, 6 sine and cosine interpolation (d tree only)
  //   cycle 7     Park products with the sine
  //   cycle 8     Park products with the cosine, added to the cycle 7 sums
  logic [17:0] table_value;
  logic [13:0] table_slope;
  logic [9:0]  step_fraction;
  logic [16:0] magnitude;
  logic signed [26:0] v_alpha;
  logic signed [26:0] v_beta;
  logic signed [26:0] d_operand;
  logic signed [26:0] q_operand;
  logic [17:0] d_multiplier;
  logic [17:0] q_multiplier;
  logic        d_negate;
  logic        q_negate;
  logic [Width-1:0] d_addend;
  logic [Width-1:0] q_addend;
  logic [Width-1:0] d_sum;
  logic [Width-1:0] d_carry;
  logic [Width-1:0] q_sum;
  logic [Width-1:0] q_carry;
  tree_rows_t d_rows;
  tree_rows_t q_rows;
  tree_pair_t d_pair;
  tree_pair_t q_pair;

  assign table_value = sin_rd_data[31:14];
  assign table_slope = sin_rd_data[13:0];
  assign step_fraction = fraction ^ {10{quadrant[0] ^ at[6]}};

  // Select operands by cycle
  always_comb begin
    d_operand = 27'(table_slope);
    d_multiplier = 18'(step_fraction);
    d_negate = 1'b0;
    d_addend = (Width'(table_value) << 13) | Width'(4096);
    q_operand = v_alpha;
    q_multiplier = 18'(magnitude);
    q_negate = !sine_negative;
    q_addend = Width'(1 << 16);
    if (at[1]) begin
      d_operand = 27'(alpha_input);
      d_multiplier = 18'd43691;
      d_addend = Width'(1 << 13);
      q_operand = 27'(beta_input);
      q_multiplier = 18'd75674;
      q_negate = 1'b0;
      q_addend = Width'(1 << 13);
    end else if (at[7]) begin
      d_operand = v_beta;
      d_multiplier = 18'(magnitude);
      d_negate = sine_negative;
      d_addend = Width'(1 << 16);
    end else if (at[8]) begin
      d_operand = v_alpha;
      d_multiplier = 18'(magnitude);
      d_negate = cosine_negative;
      d_addend = d_sum;
      q_operand = v_beta;
      q_negate = cosine_negative;
      q_addend = q_sum;
    end
  end

  always_comb begin
    d_rows = '0;
    q_rows = '0;
    d_rows[9:0] = booth(d_operand, d_multiplier, d_negate);
    q_rows[9:0] = booth(q_operand, q_multiplier, q_negate);
    d_rows[10] = d_addend;
    q_rows[10] = q_addend;
    d_rows[11] = at[8] ? d_carry : '0;
    q_rows[11] = at[8] ? q_carry : '0;
  end

  assign d_pair = compress(d_rows, 12);
  assign q_pair = compress(q_rows, 12);

  always_ff @(posedge gated_clk) begin
    d_sum <= d_pair[0];
    d_carry <= d_pair[1];
    q_sum <= q_pair[0];
    q_carry <= q_pair[1];
  end

  // Add the pairs and take the results
  logic [Width-1:0] d_total;
  logic [Width-1:0] q_total;

  assign d_total = d_sum + d_carry;
  assign q_total = q_sum + q_carry;

  always_ff @(posedge gated_clk) begin
    if (at[2]) begin
      v_alpha <= saturate27(d_total[42:14]);
      v_beta <= saturate27(q_total[42:14]);
    end
    if (at[6] || at[7])
      magnitude <= (|d_total[31:30]) ? 17'h1_FFFF : d_total[29:13];
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      vd <= '0;
      vq <= '0;
      dq_valid <= 1'b0;
    end else begin
      if (at[9]) begin
        vd <= saturate27(d_total[45:17]);
        vq <= saturate27(q_total[45:17]);
      end
      dq_valid <= at[9];
    end
  end

endmodule
