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

  localparam int TreeRows = 37;
  localparam int TreeWidth = 38;
  localparam int TreeDepth = 8;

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

  // SHORTOP: round away 9 bits, only the positive end can overflow
  function automatic logic signed [17:0] short_operand(input logic signed [26:0] value);
    logic signed [18:0] rounded;
    rounded = 19'((28'(value) + 28'sd256) >>> 9);
    if (rounded > 19'sd131071)
      return 18'sd131071;
    return rounded[17:0];
  endfunction

  // Two start timers, so that a machine can start while the previous one still waits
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

  // Count cycles 1 to 30 after each start, then begin the machine in cycle 31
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

  // Magnetizing flux results, cleared when the machine begins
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

  // Squared flux magnitude, cycles 31 to 33
  logic [3:0]  machine;
  logic [2:0]  curve;
  logic        curve_enable;
  logic signed [17:0] a;
  logic signed [17:0] b;
  tree_rows_t  square_rows;
  tree_pair_t  square_pair;
  logic [35:0] square_sum;
  logic [35:0] square_carry;
  logic [35:0] x;

  always_comb begin
    square_rows = '0;
    for (int j = 0; j < 17; j++) begin
      square_rows[j] = a[j] ? TreeWidth'(a) << j : '0;
      square_rows[18+j] = b[j] ? TreeWidth'(b) << j : '0;
    end
    square_rows[17] = a[17] ? (~TreeWidth'(a)) << 17 : '0;
    square_rows[35] = b[17] ? (~TreeWidth'(b)) << 17 : '0;
    square_rows[36] = (TreeWidth'(a[17] & b[17]) << 18) | (TreeWidth'(a[17] ^ b[17]) << 17);
  end

  assign square_pair = compress(square_rows, 37);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      machine <= '0;
      curve <= '0;
      curve_enable <= 1'b0;
      a <= '0;
      b <= '0;
      square_sum <= '0;
      square_carry <= '0;
      x <= '0;
    end else begin
      if (begin_machine) begin
        machine <= waiting_machine;
        curve <= satsel[4*waiting_machine +: 3];
        curve_enable <= satsel[4*waiting_machine+3];
        a <= short_operand(md);
        b <= short_operand(mq);
      end
      if (at[32]) begin
        square_sum <= square_pair[0][35:0];
        square_carry <= square_pair[1][35:0];
      end
      if (at[33])
        x <= square_sum + square_carry;
    end
  end

  // Segment and fraction, read of the curve word in cycle 35
  (* keep *) logic       sat_beyond;
  (* keep *) logic [9:0] sat_frac_carry;
  logic [4:0]  segment;
  logic [19:0] frac;

  // A0 keeps the carry bits above the segment, so the last segment is extrapolated
  assign sat_beyond = |x[35:30];
  assign sat_frac_carry = sat_beyond ? 10'(x[35:25] - 11'd31) : 10'd0;
  assign segment = sat_beyond ? 5'd31 : x[29:25];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      frac <= '0;
      sat_rd_en <= 1'b0;
      sat_rd_addr <= '0;
    end else begin
      if (at[34]) begin
        frac <= {sat_frac_carry, x[24:15]};
        sat_rd_addr <= {curve, segment};
      end
      sat_rd_en <= at[34];
    end
  end

  // Interpolate the curve word, cycles 37 and 38
  logic signed [17:0] curve_value;
  logic signed [13:0] curve_slope;
  tree_rows_t  interp_rows;
  tree_pair_t  interp_pair;
  logic [35:0] interp_sum;
  logic [35:0] interp_carry;
  logic signed [35:0] interp_total;
  logic signed [17:0] k18;

  assign curve_value = sat_rd_data[31:14];
  assign curve_slope = sat_rd_data[13:0];

  always_comb begin
    interp_rows = '0;
    for (int j = 0; j < 20; j++)
      interp_rows[j] = frac[j] ? TreeWidth'(curve_slope) << j : '0;
    interp_rows[20] = (TreeWidth'(curve_value) << 10) | TreeWidth'(512);
  end

  assign interp_pair = compress(interp_rows, 21);
  assign interp_total = interp_sum + interp_carry;

  always_comb begin
    if (!interp_total[35] && (|interp_total[34:27]))
      k18 = 18'sd131071;
    else if (interp_total[35] && !(&interp_total[34:27]))
      k18 = -18'sd131072;
    else
      k18 = interp_total[27:10];
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_sum <= '0;
      interp_carry <= '0;
      ksat_valid <= 1'b0;
      ksat_machine <= '0;
      ksat_word <= '0;
    end else begin
      if (at[37]) begin
        interp_sum <= interp_pair[0][35:0];
        interp_carry <= interp_pair[1][35:0];
      end
      if (at[38]) begin
        ksat_machine <= machine;
        ksat_word <= curve_enable ? {k18, 14'd0} : 32'd0;
      end
      ksat_valid <= at[38];
    end
  end

endmodule
