// Saturation unit

module mme_saturation #(
  parameter int LANES = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic [3:0]            start_machine,
  input  logic [63:0]           satsel,
  input  logic [LANES-1:0]      res_valid,
  input  logic [4*LANES-1:0]    res_dest,
  input  logic [27*LANES-1:0]   res_op,
  input  logic [32*LANES-1:0]   res_st,
  output logic                  sat_rd_en,
  output logic [7:0]            sat_rd_addr,
  input  logic [31:0]           sat_rd_data,
  output logic                  ksat_valid,
  output logic [3:0]            ksat_machine,
  output logic [31:0]           ksat_word
);

  localparam int Width = 37;
  localparam int OperandWidth = 21;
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

  // Form the radix-4 Booth rows of x * y. Each row carries an inverted sign bit
  // in place of its sign extension, and the tenth row holds the negation bits and
  // the constant that balances those sign bits.
  function automatic product_rows_t booth(
    input logic signed [OperandWidth-1:0] x,
    input logic [17:0]                    y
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
      minus = digits[2*k+2];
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

  // Round away 9 bits for SHORTOP, only the positive end can overflow
  function automatic logic signed [17:0] short_operand(input logic signed [26:0] value);
    logic signed [18:0] rounded;
    rounded = 19'((28'(value) + 28'sd256) >>> 9);
    if (rounded > 19'sd131071)
      return 18'sd131071;
    return rounded[17:0];
  endfunction

  // Time each start with one of two timers, since a machine can start while the previous one waits
  logic [1:0]      timer_busy;
  logic [1:0][4:0] timer_count;
  logic [1:0][3:0] timer_machine;
  logic            timer_next;
  logic            begin_machine;
  logic [3:0]      waiting_machine;
  logic [38:32]    at;
  logic            clock_enable;
  logic            gated_clk;

  assign clock_enable = start | (|timer_busy) | (|res_valid) | begin_machine | (|at) | ksat_valid;

  mme_clock_gate u_clock_gate (
    .clk    (clk),
    .enable (clock_enable),
    .scan_en(scan_en),
    .gclk   (gated_clk)
  );

  // Count cycles 1 to 30 after each start and begin the machine in cycle 31
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_busy <= '0;
      timer_count <= '0;
      timer_machine <= '0;
      timer_next <= 1'b0;
      begin_machine <= 1'b0;
      waiting_machine <= '0;
      at <= '0;
    end else begin
      begin_machine <= 1'b0;
      for (int timer = 0; timer < 2; timer++) begin
        if (timer_busy[timer]) begin
          timer_count[timer] <= timer_count[timer] + 5'd1;
          if (timer_count[timer] == 5'd30) begin
            timer_busy[timer] <= 1'b0;
            begin_machine <= 1'b1;
            waiting_machine <= timer_machine[timer];
          end
        end
      end
      if (start) begin
        timer_busy[timer_next] <= 1'b1;
        timer_count[timer_next] <= 5'd1;
        timer_machine[timer_next] <= start_machine;
        timer_next <= !timer_next;
      end
      at <= {at[37:32], begin_machine};
    end
  end

  // Capture the magnetizing fluxes, cleared when the machine begins
  logic [27:0] md_delivery;
  logic [27:0] mq_delivery;
  logic signed [26:0] md;
  logic signed [26:0] mq;

  assign md_delivery = delivery(res_valid, res_dest, res_op, 4'd7);
  assign mq_delivery = delivery(res_valid, res_dest, res_op, 4'd8);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      md <= '0;
      mq <= '0;
    end else begin
      if (md_delivery[27])
        md <= md_delivery[26:0];
      else if (begin_machine)
        md <= '0;
      if (mq_delivery[27])
        mq <= mq_delivery[26:0];
      else if (begin_machine)
        mq <= '0;
    end
  end

  // Share the tree of two Booth products and one addend by cycle:
  //   cycle 32  a * a + b * b
  //   cycle 37  frac * S + 1024 V + 512
  logic [3:0]  machine;
  logic [2:0]  curve;
  logic        curve_enable;
  logic signed [17:0] a;
  logic signed [17:0] b;
  logic [19:0] frac;
  logic signed [17:0] curve_value;
  logic signed [13:0] curve_slope;
  logic signed [20:0] first_operand;
  logic [17:0] first_multiplier;
  logic signed [20:0] second_operand;
  logic [Width-1:0] addend;
  tree_rows_t  rows;
  tree_pair_t  pair;
  logic [Width-1:0] sum;
  logic [Width-1:0] carry;
  logic [Width-1:0] total;

  assign curve_value = sat_rd_data[31:14];
  assign curve_slope = sat_rd_data[13:0];

  always_comb begin
    if (at[32]) begin
      first_operand = 21'(a);
      first_multiplier = a;
      second_operand = 21'(b);
      addend = '0;
    end else begin
      first_operand = 21'(frac);
      first_multiplier = 18'(curve_slope);
      second_operand = '0;
      addend = (Width'(curve_value) << 10) | Width'(512);
    end
  end

  always_comb begin
    rows = '0;
    rows[9:0] = booth(first_operand, first_multiplier);
    rows[19:10] = booth(second_operand, b);
    rows[20] = addend;
  end

  assign pair = compress(rows, 21);
  assign total = sum + carry;

  always_ff @(posedge gated_clk) begin
    sum <= pair[0];
    carry <= pair[1];
  end

  // Take the fluxes as short factors
  always_ff @(posedge gated_clk) begin
    if (begin_machine) begin
      machine <= waiting_machine;
      curve <= satsel[4*waiting_machine +: 3];
      curve_enable <= satsel[4*waiting_machine+3];
      a <= short_operand(md);
      b <= short_operand(mq);
    end
  end

  // Find the segment and fraction of x = a * a + b * b, read the curve word in cycle 35
  (* keep *) logic       sat_beyond;
  (* keep *) logic [9:0] sat_frac_carry;
  logic [35:0] x;
  logic [4:0]  segment;

  // Keep the carry bits above the segment, so the last segment is extrapolated
  assign sat_beyond = |x[35:30];
  assign sat_frac_carry = sat_beyond ? 10'(x[35:25] - 11'd31) : 10'd0;
  assign segment = sat_beyond ? 5'd31 : x[29:25];

  always_ff @(posedge gated_clk) begin
    if (at[33])
      x <= total[35:0];
    if (at[34])
      frac <= {sat_frac_carry, x[24:15]};
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_rd_en <= 1'b0;
      sat_rd_addr <= '0;
    end else begin
      if (at[34])
        sat_rd_addr <= {curve, segment};
      sat_rd_en <= at[34];
    end
  end

  // Clamp the interpolated factor
  logic signed [17:0] k18;

  always_comb begin
    if (!total[35] && (|total[34:27]))
      k18 = 18'sd131071;
    else if (total[35] && !(&total[34:27]))
      k18 = -18'sd131072;
    else
      k18 = total[27:10];
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ksat_valid <= 1'b0;
      ksat_machine <= '0;
      ksat_word <= '0;
    end else begin
      if (at[38]) begin
        ksat_machine <= machine;
        ksat_word <= curve_enable ? {k18, 14'd0} : 32'd0;
      end
      ksat_valid <= at[38];
    end
  end

endmodule
