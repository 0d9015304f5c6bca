// Machine sequencer

module mme_sequencer #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_sync_n,

  // Solver link
  input  logic                flit_valid,
  input  logic [79:0]         flit_data,
  output logic                flit_take,
  output logic                accept_ok,
  input  logic [2:0]          queued,

  // Configuration
  input  logic                run,
  input  logic [15:0]         kind,
  input  logic                page_req,
  output logic                page_pending,
  output logic                active_page,
  output logic                busy,
  output logic                m15_done,

  // Machine start
  output logic                start,
  output logic [3:0]          start_machine,
  output logic                start_kind,
  output logic                start_page,

  // State word stream
  output logic                st_valid,
  output logic [3:0]          st_word,
  output logic [31:0]         st_data,

  // State memory
  output logic                rd_en,
  output logic [7:0]          rd_addr,
  input  logic [31:0]         rd_data,
  output logic                eng_en,
  output logic                eng_sel,
  output logic                eng_we,
  output logic [7:0]          eng_addr,
  output logic [31:0]         eng_wdata,

  // Forward transform
  input  logic [26:0]         vd,
  input  logic [26:0]         vq,
  input  logic                dq_valid,

  // Mechanical and saturation units
  input  logic                mech_valid,
  input  logic [3:0]          mech_machine,
  input  logic [31:0]         theta_new,
  input  logic [31:0]         omega_new,
  input  logic [31:0]         te_new,
  input  logic                ksat_valid,
  input  logic [3:0]          ksat_machine,
  input  logic [31:0]         ksat_word,

  // Lanes
  output logic                coef_rd_en,
  output logic [8:0]          coef_rd_addr,
  output logic                lane_valid,
  output logic [3:0]          lane_slot,
  output logic [26:0]         dbus,
  output logic [26:0]         qbus,
  output logic [159:0]        preload,
  input  logic [LANES-1:0]    res_valid,
  input  logic [4*LANES-1:0]  res_dest,
  input  logic [32*LANES-1:0] res_st
);

  // Order the start reads by machine kind
  function automatic logic [3:0] read_order(input logic induction, input logic [3:0] step);
    logic [3:0] word;
    case (step)
      4'd0:    word = 4'd0;
      4'd1:    word = 4'd1;
      4'd2:    word = 4'd2;
      4'd3:    word = 4'd3;
      4'd4:    word = 4'd10;
      4'd5:    word = 4'd11;
      4'd6:    word = 4'd12;
      4'd7:    word = induction ? 4'd5 : 4'd6;
      4'd8:    word = 4'd7;
      4'd9:    word = 4'd8;
      4'd10:   word = induction ? 4'd4 : 4'd13;
      4'd11:   word = induction ? 4'd13 : 4'd4;
      4'd12:   word = induction ? 4'd6 : 4'd5;
      4'd13:   word = 4'd9;
      default: word = 4'd14;
    endcase
    return word;
  endfunction

  // Look up the d bus operand of a slot
  function automatic logic [3:0] d_operand(input logic induction, input logic [3:0] slot);
    logic [3:0] index;
    if (induction) begin
      case (slot)
        4'd0, 4'd5, 4'd10:  index = 4'd1;
        4'd1, 4'd6, 4'd11:  index = 4'd9;
        4'd2, 4'd7, 4'd12:  index = 4'd11;
        4'd3, 4'd8, 4'd13:  index = 4'd6;
        4'd4, 4'd9, 4'd14:  index = 4'd3;
        default:            index = 4'd0;
      endcase
    end else begin
      case (slot)
        4'd0, 4'd7:   index = 4'd1;
        4'd1, 4'd8:   index = 4'd9;
        4'd2, 4'd9:   index = 4'd11;
        4'd3, 4'd10:  index = 4'd6;
        4'd4, 4'd11:  index = 4'd8;
        4'd5, 4'd12:  index = 4'd3;
        4'd6, 4'd13:  index = 4'd4;
        default:      index = 4'd0;
      endcase
    end
    return index;
  endfunction

  // Look up the q bus operand of a slot
  function automatic logic [3:0] q_operand(input logic induction, input logic [3:0] slot);
    logic [3:0] index;
    if (induction) begin
      case (slot)
        4'd0, 4'd5, 4'd10:  index = 4'd2;
        4'd1, 4'd6, 4'd11:  index = 4'd10;
        4'd2, 4'd7, 4'd12:  index = 4'd4;
        4'd3, 4'd8, 4'd13:  index = 4'd12;
        4'd4, 4'd9, 4'd14:  index = 4'd7;
        default:            index = 4'd0;
      endcase
    end else begin
      case (slot)
        4'd0, 4'd7:   index = 4'd2;
        4'd1, 4'd8:   index = 4'd10;
        4'd2, 4'd9:   index = 4'd5;
        4'd3, 4'd10:  index = 4'd12;
        4'd4, 4'd11:  index = 4'd7;
        default:      index = 4'd0;
      endcase
    end
    return index;
  endfunction

  // Convert a state word to an operand
  function automatic logic [26:0] to_operand(input logic [31:0] word);
    logic [32:0] rounded;
    rounded = {word[31], word} + 33'd16;
    if (rounded[32] == rounded[31]) begin
      return rounded[31:5];
    end
    return {rounded[32], {26{~rounded[32]}}};
  endfunction

  // Convert a state word to a short factor
  function automatic logic [17:0] to_short(input logic [31:0] word);
    logic [32:0] rounded;
    rounded = {word[31], word} + 33'd8192;
    if (rounded[32] == rounded[31]) begin
      return rounded[31:14];
    end
    return {rounded[32], {17{~rounded[32]}}};
  endfunction

  // Add two operands with saturation
  function automatic logic [26:0] add_operands(input logic [26:0] a, input logic [26:0] b);
    logic [27:0] total;
    total = {a[26], a} + {b[26], b};
    if (total[27] == total[26]) begin
      return total[26:0];
    end
    return {total[27], {26{~total[27]}}};
  endfunction

  // Start a machine once its last write-back is done
  logic [3:0]  flit_machine;
  logic [15:0] in_flight;
  logic [15:0] start_mask;
  logic [15:0] done_mask;
  logic        page_switch;
  logic        write_ksat;

  assign flit_machine  = flit_data[75:72];
  assign start         = flit_valid & ~in_flight[flit_machine];
  assign flit_take     = start;
  assign start_machine = flit_machine;
  assign start_kind    = kind[flit_machine];
  assign start_page    = active_page ^ (page_pending & (flit_machine == 4'd0));
  assign start_mask    = start ? (16'd1 << flit_machine) : 16'd0;
  assign done_mask     = (eng_en & write_ksat) ? (16'd1 << eng_addr[7:4]) : 16'd0;

  // Switch pages at a machine 0 start, or at once while stopped and idle
  assign page_switch = page_pending & ((start & (flit_machine == 4'd0)) | (~run & ~start & ~(|in_flight)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_pending <= 1'b0;
      active_page  <= 1'b0;
    end else begin
      page_pending <= page_req | (page_pending & ~page_switch);
      if (page_switch) begin
        active_page <= ~active_page;
      end
    end
  end

  // Track machines in flight
  logic [15:0] in_flight_next;

  assign in_flight_next = (in_flight | start_mask) & ~done_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 16'd0;
      busy      <= 1'b0;
      m15_done  <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      busy      <= |in_flight_next;
      m15_done  <= eng_en & write_ksat & (eng_addr[7:4] == 4'd15);
    end
  end

  // Count cycles since the last start
  logic [3:0] since_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= 4'd15;
    end else if (start) begin
      since_start <= 4'd0;
    end else if (since_start != 4'd15) begin
      since_start <= since_start + 4'd1;
    end
  end

  // Hold a credit for every recent start until its injection flit is queued
  // A machine's in-flight bit can clear at its ksat write, a few cycles before its injection
  // flit reaches the output queue (cycle 43), so recent starts are counted as well.
  localparam int RECENT_CYCLES = 43;

  logic [5:0]  recent_left [3];
  logic [3:0]  recent_machine [3];
  logic [5:0]  recent_next [3];
  logic [15:0] recent_mask;
  logic [15:0] credit_mask;
  logic [4:0]  credit_count;

  always_comb begin
    recent_mask = 16'd0;
    for (int i = 0; i < 3; i++) begin
      recent_next[i] = recent_left[i] - {5'd0, recent_left[i] != 6'd0};
      if (recent_left[i] != 6'd0) begin
        recent_mask[recent_machine[i]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        recent_left[i]    <= 6'd0;
        recent_machine[i] <= 4'd0;
      end
    end else if (start) begin
      recent_left[0]    <= 6'(RECENT_CYCLES);
      recent_machine[0] <= flit_machine;
      recent_left[1]    <= recent_next[0];
      recent_machine[1] <= recent_machine[0];
      recent_left[2]    <= recent_next[1];
      recent_machine[2] <= recent_machine[1];
    end else begin
      for (int i = 0; i < 3; i++) begin
        recent_left[i] <= recent_next[i];
      end
    end
  end

  assign credit_mask = in_flight | recent_mask;

  always_comb begin
    credit_count = {2'd0, queued};
    for (int m = 0; m < 16; m++) begin
      credit_count = credit_count + {4'd0, credit_mask[m]};
    end
  end

  // Look one cycle ahead because link_in registers sol_in_ready
  // accept_ok allows an acceptance at the end of the next cycle, so the flit starts 16 or more
  // cycles after the last start.
  assign accept_ok = run & (since_start >= 4'd13) & (credit_count < 5'd4);

  // Read 15 state words on port 1, one a cycle
  logic       read_active;
  logic [3:0] read_step;
  logic [3:0] read_machine;
  logic       read_kind;
  logic       read_page;
  logic [3:0] request_machine;
  logic [3:0] request_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active  <= 1'b0;
      read_step    <= 4'd0;
      read_machine <= 4'd0;
      read_kind    <= 1'b0;
      read_page    <= 1'b0;
    end else if (start) begin
      read_active  <= 1'b1;
      read_step    <= 4'd1;
      read_machine <= flit_machine;
      read_kind    <= start_kind;
      read_page    <= start_page;
    end else if (read_active) begin
      read_step <= read_step + 4'd1;
      if (read_step == 4'd14) begin
        read_active <= 1'b0;
      end
    end
  end

  assign request_machine = read_active ? read_machine : flit_machine;
  assign request_word    = read_active ? read_order(read_kind, read_step) : 4'd0;
  assign rd_en           = start | read_active;
  assign rd_addr         = {request_machine, request_word};

  // Tag the read data as it reaches the capture register
  logic       fetch_valid;
  logic [3:0] fetch_word;
  logic [3:0] fetch_machine;
  logic [3:0] st_machine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid   <= 1'b0;
      fetch_word    <= 4'd0;
      fetch_machine <= 4'd0;
      st_valid      <= 1'b0;
      st_word       <= 4'd0;
      st_machine    <= 4'd0;
    end else begin
      fetch_valid   <= rd_en;
      fetch_word    <= request_word;
      fetch_machine <= request_machine;
      st_valid      <= fetch_valid;
      st_word       <= fetch_word;
      st_machine    <= fetch_machine;
    end
  end

  assign st_data = rd_data;

  // Convert arriving words
  logic [26:0] st_operand;
  logic [17:0] st_short;
  logic        take_x0;
  logic        take_x1;
  logic        take_x2;
  logic        take_x3;
  logic        take_x4;
  logic        take_field;
  logic        take_vd_last;
  logic        take_vq_last;
  logic        take_speed;
  logic        take_ksat;
  logic        take_md;
  logic        take_mq;

  assign st_operand   = to_operand(st_data);
  assign st_short     = to_short(st_data);
  assign take_x0      = st_valid & (st_word == 4'd2);
  assign take_x1      = st_valid & (st_word == 4'd3);
  assign take_x2      = st_valid & (st_word == 4'd4);
  assign take_x3      = st_valid & (st_word == 4'd5);
  assign take_x4      = st_valid & (st_word == 4'd6);
  assign take_vd_last = st_valid & (st_word == 4'd7);
  assign take_vq_last = st_valid & (st_word == 4'd8);
  assign take_ksat    = st_valid & (st_word == 4'd10);
  assign take_md      = st_valid & (st_word == 4'd11);
  assign take_mq      = st_valid & (st_word == 4'd12);
  assign take_field   = st_valid & (st_word == 4'd13);
  assign take_speed   = st_valid & (st_word == 4'd1);

  // Keep operands and old states
  logic [26:0] op_x0;
  logic [26:0] op_x1;
  logic [26:0] op_x2;
  logic [26:0] op_x3;
  logic [26:0] op_x4;
  logic [26:0] op_field;
  logic [26:0] op_vd_last;
  logic [26:0] op_vq_last;
  logic [31:0] stage_x [5];

  always_ff @(posedge clk) begin
    if (take_x0) begin
      op_x0       <= st_operand;
      stage_x[0]  <= st_data;
    end
    if (take_x1) begin
      op_x1       <= st_operand;
      stage_x[1]  <= st_data;
    end
    if (take_x2) begin
      op_x2       <= st_operand;
      stage_x[2]  <= st_data;
    end
    if (take_x3) begin
      op_x3       <= st_operand;
      stage_x[3]  <= st_data;
    end
    if (take_x4) begin
      op_x4       <= st_operand;
      stage_x[4]  <= st_data;
    end
    if (take_field) begin
      op_field <= st_operand;
    end
    if (take_vd_last) begin
      op_vd_last <= st_operand;
    end
    if (take_vq_last) begin
      op_vq_last <= st_operand;
    end
  end

  // Prepare four products on one multiplier
  localparam logic [1:0] PREP_WQ = 2'd0;
  localparam logic [1:0] PREP_WD = 2'd1;
  localparam logic [1:0] PREP_SD = 2'd2;
  localparam logic [1:0] PREP_SQ = 2'd3;

  logic               prep_valid [3];
  logic [1:0]         prep_target [3];
  logic signed [26:0] prep_a;
  logic signed [17:0] prep_b;
  logic signed [35:0] prep_low;
  logic signed [35:0] prep_high;
  logic [30:0]        prep_rounded;
  logic [26:0]        prep_result;
  logic [26:0]        p_wq;
  logic [26:0]        p_wd;
  logic [26:0]        p_sd;
  logic [26:0]        p_sq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        prep_valid[i]  <= 1'b0;
        prep_target[i] <= 2'd0;
      end
    end else begin
      prep_valid[0]  <= take_x0 | take_x1 | take_md | take_mq;
      prep_target[0] <= take_x1 ? PREP_WQ : take_x0 ? PREP_WD : take_md ? PREP_SD : PREP_SQ;
      for (int i = 1; i < 3; i++) begin
        prep_valid[i]  <= prep_valid[i-1];
        prep_target[i] <= prep_target[i-1];
      end
    end
  end

  // Speed comes before the fluxes and ksat before the magnetizing fluxes in both read orders,
  // so the factor register is loaded from the word just read.
  always_ff @(posedge clk) begin
    prep_a <= st_operand;
    if (take_speed || take_ksat) begin
      prep_b <= st_short;
    end
  end

  // Multiply in two stages, rounding with the second
  logic [44:0] prep_sum;

  assign prep_sum = {prep_high, 9'd0} + {{9{prep_low[35]}}, prep_low} + 45'd8192;

  always_ff @(posedge clk) begin
    prep_low     <= prep_a * $signed({1'b0, prep_b[8:0]});
    prep_high    <= prep_a * $signed(prep_b[17:9]);
    prep_rounded <= prep_sum[44:14];
  end

  // Saturate and store by target
  assign prep_result  = (prep_rounded[30:26] == 5'h00 || prep_rounded[30:26] == 5'h1F)
                      ? prep_rounded[26:0]
                      : {prep_rounded[30], {26{~prep_rounded[30]}}};

  always_ff @(posedge clk) begin
    if (prep_valid[2]) begin
      case (prep_target[2])
        PREP_WQ: p_wq <= prep_result;
        PREP_WD: p_wd <= prep_result;
        PREP_SD: p_sd <= prep_result;
        default: p_sq <= prep_result;
      endcase
    end
  end

  // Add the input voltages to the last ones
  logic [26:0] vd_hold;
  logic [26:0] vq_hold;
  logic [26:0] vd_now;
  logic [26:0] vq_now;
  logic [26:0] vd_sum;
  logic [26:0] vq_sum;
  logic        vd_sum_load;
  logic        vq_sum_load;

  always_ff @(posedge clk) begin
    if (dq_valid) begin
      vd_hold <= vd;
      vq_hold <= vq;
    end
  end

  // Take vd and vq straight from the transform when they arrive as late as the sum itself
  assign vd_now = dq_valid ? vd : vd_hold;
  assign vq_now = dq_valid ? vq : vq_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vd_sum_load <= 1'b0;
      vq_sum_load <= 1'b0;
    end else begin
      vd_sum_load <= take_vd_last;
      vq_sum_load <= take_vq_last;
    end
  end

  always_ff @(posedge clk) begin
    if (vd_sum_load) begin
      vd_sum <= add_operands(vd_now, op_vd_last);
    end
    if (vq_sum_load) begin
      vq_sum <= add_operands(vq_now, op_vq_last);
    end
  end

  // Count slots one cycle ahead of the coefficient read
  logic       slot_active;
  logic [3:0] slot;
  logic [3:0] slot_machine;
  logic       slot_kind;
  logic       slot_page;
  logic       slot_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active  <= 1'b0;
      slot         <= 4'd0;
      slot_machine <= 4'd0;
      slot_kind    <= 1'b0;
      slot_page    <= 1'b0;
      slot_bank    <= 1'b0;
    end else if (read_active && read_step == 4'd8) begin
      slot_active  <= 1'b1;
      slot         <= 4'd0;
      slot_machine <= read_machine;
      slot_kind    <= read_kind;
      slot_page    <= read_page;
      slot_bank    <= ~slot_bank;
    end else if (slot_active) begin
      slot <= slot + 4'd1;
      if (slot == 4'd15) begin
        slot_active <= 1'b0;
      end
    end
  end

  assign coef_rd_en   = slot_active;
  assign coef_rd_addr = {slot_page, slot_machine, slot};

  // Drive the operand buses through two registers
  function automatic logic [26:0] operand_value(input logic [3:0] index, input logic [26:0] x0,
      input logic [26:0] x1, input logic [26:0] x2, input logic [26:0] x3, input logic [26:0] x4,
      input logic [26:0] vds, input logic [26:0] vqs, input logic [26:0] field,
      input logic [26:0] wq, input logic [26:0] wd, input logic [26:0] sd, input logic [26:0] sq);
    logic [26:0] value;
    case (index)
      4'd1:    value = x0;
      4'd2:    value = x1;
      4'd3:    value = x2;
      4'd4:    value = x3;
      4'd5:    value = x4;
      4'd6:    value = vds;
      4'd7:    value = vqs;
      4'd8:    value = field;
      4'd9:    value = wq;
      4'd10:   value = wd;
      4'd11:   value = sd;
      4'd12:   value = sq;
      default: value = 27'd0;
    endcase
    return value;
  endfunction

  logic [3:0]  d_index;
  logic [3:0]  q_index;
  logic [26:0] dbus_early;
  logic [26:0] qbus_early;
  logic        bus_valid;
  logic [3:0]  bus_slot;
  logic [3:0]  bus_machine;
  logic        bus_bank;
  logic [3:0]  lane_machine;
  logic        lane_bank;

  assign d_index = d_operand(slot_kind, slot);
  assign q_index = q_operand(slot_kind, slot);

  // Drive the buses one cycle ahead of the lanes. The second bus register
  // sits in each lane, so the long run down to the lane field has a whole
  // cycle to itself.
  always_ff @(posedge clk) begin
    dbus_early <= operand_value(d_index, op_x0, op_x1, op_x2, op_x3, op_x4, vd_sum, vq_sum,
                                op_field, p_wq, p_wd, p_sd, p_sq);
    qbus_early <= operand_value(q_index, op_x0, op_x1, op_x2, op_x3, op_x4, vd_sum, vq_sum,
                                op_field, p_wq, p_wd, p_sd, p_sq);
  end

  assign dbus = dbus_early;
  assign qbus = qbus_early;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid    <= 1'b0;
      bus_slot     <= 4'd0;
      bus_machine  <= 4'd0;
      bus_bank     <= 1'b0;
      lane_valid   <= 1'b0;
      lane_slot    <= 4'd0;
      lane_machine <= 4'd0;
      lane_bank    <= 1'b0;
    end else begin
      bus_valid    <= slot_active;
      bus_slot     <= slot;
      bus_machine  <= slot_machine;
      bus_bank     <= slot_bank;
      lane_valid   <= bus_valid;
      lane_slot    <= bus_slot;
      lane_machine <= bus_machine;
      lane_bank    <= bus_bank;
    end
  end

  // Move the old states to the lanes while slots 1 to 6 are read
  // Words that arrive before the previous machine has left the lanes wait in stage_x.
  logic preload_copy;

  assign preload_copy = slot_active & (slot >= 4'd1) & (slot <= 4'd6);

  always_ff @(posedge clk) begin
    if (preload_copy) begin
      preload <= {stage_x[4], stage_x[3], stage_x[2], stage_x[1], stage_x[0]};
    end
  end

  // Follow each slot to the lane result registers, four cycles behind the multipliers
  logic       result_valid [4];
  logic [3:0] result_slot [4];
  logic [3:0] result_machine [4];
  logic       result_bank [4];
  logic       result_first;
  logic       result_last;
  logic       result_to [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        result_valid[i]   <= 1'b0;
        result_slot[i]    <= 4'd0;
        result_machine[i] <= 4'd0;
        result_bank[i]    <= 1'b0;
      end
    end else begin
      result_valid[0]   <= lane_valid;
      result_slot[0]    <= lane_slot;
      result_machine[0] <= lane_machine;
      result_bank[0]    <= lane_bank;
      for (int i = 1; i < 4; i++) begin
        result_valid[i]   <= result_valid[i-1];
        result_slot[i]    <= result_slot[i-1];
        result_machine[i] <= result_machine[i-1];
        result_bank[i]    <= result_bank[i-1];
      end
    end
  end

  assign result_first = result_valid[3] & (result_slot[3] == 4'd0);
  assign result_last  = result_valid[3] & (result_slot[3] == 4'd15);
  assign result_to[0] = result_valid[3] & ~result_bank[3];
  assign result_to[1] = result_valid[3] & result_bank[3];

  // Collect state results by dest (x0..x4, psi_md, psi_mq), highest lane last
  localparam int RESULTS = 7;

  function automatic logic [3:0] result_dest(input int index);
    return (index < 5) ? 4'(index) : 4'(index + 2);
  endfunction

  function automatic logic [3:0] result_word(input int index);
    return (index < 5) ? 4'(index + 2) : 4'(index + 6);
  endfunction

  logic [RESULTS-1:0] result_hit;
  logic [31:0]        result_in [RESULTS];

  always_comb begin
    for (int d = 0; d < RESULTS; d++) begin
      result_hit[d] = 1'b0;
      result_in[d]  = 32'd0;
      for (int k = 0; k < LANES; k++) begin
        if (res_valid[k] && res_dest[4*k +: 4] == result_dest(d)) begin
          result_hit[d] = 1'b1;
          result_in[d]  = res_st[32*k +: 32];
        end
      end
    end
  end

  // Keep the results in two banks, one per machine in turn
  // A machine's results are complete at slot 15 and its bank is reused two machines later, so
  // every dest is written once per machine whatever the micro-code delivers.
  logic [RESULTS-1:0] bank_pend [2];
  logic [31:0]        bank_data [2][RESULTS];
  logic [3:0]         bank_machine [2];
  logic [1:0]         bank_open;
  logic [RESULTS-1:0] pick_result [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_open <= 2'b00;
      for (int b = 0; b < 2; b++) begin
        bank_pend[b]    <= '0;
        bank_machine[b] <= 4'd0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (result_to[b] && result_first) begin
          bank_open[b]    <= 1'b1;
          bank_machine[b] <= result_machine[3];
        end else if (result_to[b] && result_last) begin
          bank_open[b] <= 1'b0;
        end
        bank_pend[b] <= (result_to[b] ? result_hit : '0) | (bank_pend[b] & ~pick_result[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int d = 0; d < RESULTS; d++) begin
        if (result_to[b] && result_hit[d]) begin
          bank_data[b][d] <= result_in[d];
        end
      end
    end
  end

  // Hold the other write-back words
  logic        vd_pend;
  logic        vq_pend;
  logic [3:0]  voltage_tag;
  logic [2:0]  mech_pend;
  logic [3:0]  mech_tag;
  logic [31:0] mech_theta;
  logic [31:0] mech_omega;
  logic [31:0] mech_te;
  logic        ksat_pend;
  logic [3:0]  ksat_tag;
  logic [31:0] ksat_data;
  logic [15:0] mech_done;

  // Hold back the ksat word until the machine's mechanical words have arrived
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mech_done <= 16'd0;
    end else begin
      mech_done <= (mech_done | (mech_valid ? (16'd1 << mech_machine) : 16'd0)) & ~done_mask;
    end
  end

  // Pick one word a cycle
  // The ksat word goes once no other word of its machine is held, which makes it the last one.
  logic        pick_any;
  logic [7:0]  pick_addr;
  logic [31:0] pick_data;
  logic        pick_ksat;
  logic        pick_vd;
  logic        pick_vq;
  logic [2:0]  pick_mech;
  logic [1:0]  bank_ready;
  logic        pick_bank;
  logic        ksat_ready;

  assign bank_ready[0] = (|bank_pend[0]) & ~bank_open[0];
  assign bank_ready[1] = (|bank_pend[1]) & ~bank_open[1];
  assign pick_bank     = ~bank_ready[0];

  assign ksat_ready = ksat_pend & mech_done[ksat_tag]
                    & ~((|bank_pend[0]) & (bank_machine[0] == ksat_tag))
                    & ~((|bank_pend[1]) & (bank_machine[1] == ksat_tag))
                    & ~((vd_pend | vq_pend) & (voltage_tag == ksat_tag))
                    & ~((|mech_pend) & (mech_tag == ksat_tag));

  always_comb begin
    pick_any       = 1'b1;
    pick_addr      = 8'd0;
    pick_data      = 32'd0;
    pick_ksat      = 1'b0;
    pick_result[0] = '0;
    pick_result[1] = '0;
    pick_vd        = 1'b0;
    pick_vq        = 1'b0;
    pick_mech      = 3'd0;
    if (|bank_ready) begin
      for (int d = RESULTS - 1; d >= 0; d--) begin
        if (bank_pend[pick_bank][d]) begin
          pick_result[pick_bank] = RESULTS'(1) << d;
          pick_addr              = {bank_machine[pick_bank], result_word(d)};
          pick_data              = bank_data[pick_bank][d];
        end
      end
    end else if (ksat_ready) begin
      pick_ksat = 1'b1;
      pick_addr = {ksat_tag, 4'd10};
      pick_data = ksat_data;
    end else if (vd_pend) begin
      pick_vd   = 1'b1;
      pick_addr = {voltage_tag, 4'd7};
      pick_data = {vd_hold, 5'd0};
    end else if (vq_pend) begin
      pick_vq   = 1'b1;
      pick_addr = {voltage_tag, 4'd8};
      pick_data = {vq_hold, 5'd0};
    end else if (mech_pend[0]) begin
      pick_mech = 3'b001;
      pick_addr = {mech_tag, 4'd0};
      pick_data = mech_theta;
    end else if (mech_pend[1]) begin
      pick_mech = 3'b010;
      pick_addr = {mech_tag, 4'd1};
      pick_data = mech_omega;
    end else if (mech_pend[2]) begin
      pick_mech = 3'b100;
      pick_addr = {mech_tag, 4'd9};
      pick_data = mech_te;
    end else begin
      pick_any = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vd_pend     <= 1'b0;
      vq_pend     <= 1'b0;
      voltage_tag <= 4'd0;
      mech_pend   <= 3'd0;
      mech_tag    <= 4'd0;
      ksat_pend   <= 1'b0;
      ksat_tag    <= 4'd0;
    end else begin
      if (vd_sum_load) begin
        vd_pend     <= 1'b1;
        voltage_tag <= st_machine;
      end else if (pick_vd) begin
        vd_pend <= 1'b0;
      end
      if (vq_sum_load) begin
        vq_pend <= 1'b1;
      end else if (pick_vq) begin
        vq_pend <= 1'b0;
      end
      if (mech_valid) begin
        mech_pend <= 3'b111;
        mech_tag  <= mech_machine;
      end else begin
        mech_pend <= mech_pend & ~pick_mech;
      end
      if (ksat_valid) begin
        ksat_pend <= 1'b1;
        ksat_tag  <= ksat_machine;
      end else if (pick_ksat) begin
        ksat_pend <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mech_valid) begin
      mech_theta <= theta_new;
      mech_omega <= omega_new;
      mech_te    <= te_new;
    end
    if (ksat_valid) begin
      ksat_data <= ksat_word;
    end
  end

  // Write on port 0 one cycle after the pick
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_en     <= 1'b0;
      write_ksat <= 1'b0;
    end else begin
      eng_en     <= pick_any;
      write_ksat <= pick_ksat;
    end
  end

  // Clear the port-0 select at a clock edge and keep the address and data out
  // of the reset, so that a core reset never moves them between two edges of
  // the state macro
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n)
      eng_sel <= 1'b0;
    else
      eng_sel <= pick_any;
  end

  always_ff @(posedge clk) begin
    eng_addr  <= pick_addr;
    eng_wdata <= pick_data;
  end

  assign eng_we = eng_en;

endmodule
