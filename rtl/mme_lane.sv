// Multiply-accumulate lane

module mme_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [31:0]  coef,
  input  logic         coef_valid,
  input  logic [26:0]  dbus,
  input  logic [26:0]  qbus,
  input  logic [159:0] preload,
  output logic         res_valid,
  output logic [3:0]   res_dest,
  output logic [26:0]  res_op,
  output logic [31:0]  res_st
);

  // Split the coefficient word
  logic signed [8:0] mant_high;
  logic [8:0]        mant_low;
  logic [3:0]        shift;
  logic              use_qbus;
  logic              acc_sel;
  logic              sum_start;
  logic              sum_end;
  logic              slot_en;
  logic              use_state;
  logic [3:0]        dest;

  assign mant_high = coef[31:23];
  assign mant_low  = coef[22:14];
  assign shift     = coef[13:10];
  assign use_qbus  = coef[9];
  assign acc_sel   = coef[8];
  assign sum_start = coef[7];
  assign sum_end   = coef[6];
  assign slot_en   = coef[5];
  assign use_state = coef[4];
  assign dest      = coef[3:0];

  // Run the clock only while a slot is in the pipeline
  logic mul_valid;
  logic align_valid;
  logic round_valid;
  logic gate_en;
  logic gclk;

  assign gate_en = (coef_valid & slot_en) | mul_valid | align_valid | round_valid | res_valid;

  mme_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_en),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Select the operand and the old state
  logic signed [26:0] operand;
  logic [31:0]        state_base;

  // Register the operand buses at the lane
  logic [26:0] dbus_lane;
  logic [26:0] qbus_lane;

  always_ff @(posedge clk) begin
    dbus_lane <= dbus;
    qbus_lane <= qbus;
  end

  assign operand = use_qbus ? qbus_lane : dbus_lane;

  always_comb begin
    state_base = 32'd0;
    if (sum_start && use_state) begin
      case (dest)
        4'd0:    state_base = preload[31:0];
        4'd1:    state_base = preload[63:32];
        4'd2:    state_base = preload[95:64];
        4'd3:    state_base = preload[127:96];
        4'd4:    state_base = preload[159:128];
        default: state_base = 32'd0;
      endcase
    end
  end

  // Multiply by the low and the high mantissa half
  logic signed [35:0] pp_low;
  logic signed [35:0] pp_high;
  logic [3:0]         mul_shift;
  logic               mul_acc;
  logic               mul_start;
  logic               mul_end;
  logic [3:0]         mul_dest;
  logic [31:0]        mul_base;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= coef_valid & slot_en;
    end
  end

  always_ff @(posedge gclk) begin
    pp_low    <= operand * $signed({1'b0, mant_low});
    pp_high   <= operand * mant_high;
    mul_shift <= shift;
    mul_acc   <= acc_sel;
    mul_start <= sum_start;
    mul_end   <= sum_end;
    mul_dest  <= dest;
    mul_base  <= state_base;
  end

  // Add the partial products and shift right
  logic signed [44:0] product;
  logic signed [44:0] aligned;
  logic               align_acc;
  logic               align_start;
  logic               align_end;
  logic [3:0]         align_dest;
  logic [31:0]        align_base;

  assign product = {pp_high, 9'd0} + {{9{pp_low[35]}}, pp_low};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= mul_valid;
    end
  end

  always_ff @(posedge gclk) begin
    aligned     <= product >>> mul_shift;
    align_acc   <= mul_acc;
    align_start <= mul_start;
    align_end   <= mul_end;
    align_dest  <= mul_dest;
    align_base  <= mul_base;
  end

  // Accumulate with saturation
  logic signed [47:0] acc_zero;
  logic signed [47:0] acc_one;
  logic signed [47:0] acc_base;
  logic signed [48:0] acc_sum;
  logic               acc_over;
  logic signed [47:0] acc_next;
  logic               round_acc;
  logic [3:0]         round_dest;

  (* keep *) logic sat_add;

  always_comb begin
    if (align_start) begin
      acc_base = {{8{align_base[31]}}, align_base, 8'd0};
    end else if (align_acc) begin
      acc_base = acc_one;
    end else begin
      acc_base = acc_zero;
    end
  end

  assign acc_sum  = {acc_base[47], acc_base} + {{4{aligned[44]}}, aligned};
  assign acc_over = acc_sum[48] ^ acc_sum[47];
  assign acc_next = acc_over ? {acc_sum[48], {47{~acc_sum[48]}}} : acc_sum[47:0];
  assign sat_add  = align_valid & acc_over;

  always_ff @(posedge gclk) begin
    if (align_valid && !align_acc) begin
      acc_zero <= acc_next;
    end
    if (align_valid && align_acc) begin
      acc_one <= acc_next;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= align_valid & align_end;
    end
  end

  always_ff @(posedge gclk) begin
    round_acc  <= align_acc;
    round_dest <= align_dest;
  end

  // Round to operand and state precision
  logic signed [47:0] sum;
  logic signed [48:0] op_round;
  logic signed [48:0] st_round;
  logic [35:0]        op_wide;
  logic [40:0]        st_wide;
  logic               st_over;
  logic [26:0]        op_value;
  logic [31:0]        st_value;

  (* keep *) logic sat_round;
  (* keep *) logic sum_last;

  assign sum      = round_acc ? acc_one : acc_zero;
  assign op_round = {sum[47], sum} + 49'sd4096;
  assign st_round = {sum[47], sum} + 49'sd128;
  assign op_wide  = op_round[48:13];
  assign st_wide  = st_round[48:8];

  assign sat_round = ~((&op_wide[35:26]) | ~(|op_wide[35:26]));
  assign st_over   = ~((&st_wide[40:31]) | ~(|st_wide[40:31]));
  assign op_value  = sat_round ? {op_wide[35], {26{~op_wide[35]}}} : op_wide[26:0];
  assign st_value  = st_over ? {st_wide[40], {31{~st_wide[40]}}} : st_wide[31:0];
  assign sum_last  = round_valid;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= round_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (round_valid) begin
      res_dest <= round_dest;
      res_op   <= op_value;
      res_st   <= st_value;
    end
  end

endmodule
