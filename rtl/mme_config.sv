// Configuration unit

module mme_config #(
    parameter int LANES = 6
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 rst_sync_n,
    input  logic                 rtr_rst_n,
    input  logic                 scan_en,

    output logic                 in_rd_en,
    output logic                 in_flush,
    input  logic [32:0]          in_rd_data,
    input  logic                 in_empty,
    output logic                 core_ready,
    input  logic                 core_ready_echo,

    output logic                 resp_valid,
    output logic [31:0]          resp_data,
    output logic                 resp_first,
    output logic                 resp_last,
    input  logic                 resp_ready,

    output logic                 run,
    output logic                 monitor_en,
    output logic [15:0]          kind,
    output logic [63:0]          satsel,
    output logic                 page_req,
    input  logic                 page_pending,
    input  logic                 active_page,
    input  logic                 busy,
    input  logic                 m15_done,
    output logic [31:0]          status,
    output logic [31:0]          steps,
    output logic [31:0]          ctrl,

    output logic                 host_we,
    output logic [8:0]           host_addr,
    output logic [31:0]          host_wdata,
    output logic [LANES-1:0]     coef_host_en,
    input  logic [LANES-1:0]     coef_host_gnt,
    input  logic [32*LANES-1:0]  coef_rw_rdata,
    output logic                 state_host_en,
    input  logic                 state_host_gnt,
    input  logic [31:0]          state_rw_rdata,
    output logic                 sine_host_en,
    input  logic                 sine_host_gnt,
    input  logic [31:0]          sine_rw_rdata,
    output logic                 satcurve_host_en,
    input  logic                 satcurve_host_gnt,
    input  logic [31:0]          satcurve_rw_rdata
);

    localparam int MEMS = LANES + 3;

    localparam logic [3:0] OP_WRITE = 4'd1;
    localparam logic [3:0] OP_READ = 4'd2;
    localparam logic [3:0] OP_MONITOR = 4'd3;

    localparam logic [3:0] TARGET_REGS = 4'd0;
    localparam logic [3:0] TARGET_STATE = 4'd8;
    localparam logic [3:0] TARGET_SINE = 4'd9;
    localparam logic [3:0] TARGET_SATCURVE = 4'd10;

    localparam logic [2:0] REG_CTRL = 3'd0;
    localparam logic [2:0] REG_STATUS = 3'd1;
    localparam logic [2:0] REG_PAGE = 3'd2;
    localparam logic [2:0] REG_KIND = 3'd3;
    localparam logic [2:0] REG_SATSEL0 = 3'd4;
    localparam logic [2:0] REG_SATSEL1 = 3'd5;
    localparam logic [2:0] REG_STEPS = 3'd6;
    localparam logic [2:0] REG_ID = 3'd7;
    localparam logic [31:0] ID_VALUE = 32'h4D4D_0A00;

    typedef enum logic [2:0] {
        DECODE_IDLE,
        DECODE_WRITE,
        DECODE_READ_HEADER,
        DECODE_READ,
        DECODE_READ_DRAIN,
        DECODE_MONITOR
    } decode_state_t;

    logic            link_rst_n;
    logic [1:0]      echo_low_cycles;

    decode_state_t   state;
    logic            word_valid;
    logic [32:0]     word;
    logic            word_header;
    logic [3:0]      word_opcode;
    logic [3:0]      word_count;
    logic [3:0]      word_target;
    logic [MEMS-1:0] word_mem_sel;
    logic            consume;

    logic [3:0]      packet_count;
    logic [3:0]      packet_remaining;
    logic [15:0]     packet_addr;
    logic [MEMS-1:0] packet_mem_sel;
    logic            packet_reg_sel;
    logic [1:0]      monitor_word;

    logic [MEMS-1:0] access_mem_en;
    logic            access_reg_en;
    logic            access_void_en;
    logic            access_we;
    logic            access_last;
    logic [15:0]     access_addr;
    logic [31:0]     access_wdata;
    logic [MEMS-1:0] mem_gnt;
    logic            access_done;
    logic            access_free;
    logic            issue_write;
    logic            issue_read;

    logic            read1_valid;
    logic            read1_last;
    logic [MEMS-1:0] read1_mem_sel;
    logic            read1_reg;
    logic            read1_reg_hit;
    logic [2:0]      read1_reg_index;
    logic            read2_valid;
    logic            read2_last;
    logic [MEMS-1:0] read2_mem_sel;
    logic [31:0]     read2_reg_data;
    logic [31:0]     read_word;
    logic [31:0]     reg_rdata;
    logic [31:0]     monitor_next;
    logic            resp_taken;

    logic            reg_clk;
    logic            reg_write;
    logic            reg_hit;
    logic [2:0]      reg_index;
    (* keep *) logic status_write;
    (* keep *) logic status_overflow;
    (* keep *) logic id_stepping;
    logic            status_core_reset;
    logic            status_router_reset;
    logic            router_seen;
    logic [15:0]     steps_count;

    // The decoder and the flush handshake restart on either reset
    assign link_rst_n = rst_n & rtr_rst_n;

    // Flush handshake
    assign in_flush = ~core_ready;

    // Raise core_ready only once the echo has been low for two more cycles and the FIFO is
    // empty, so that no word accepted before the router side stopped reaches the decoder.
    always_ff @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            core_ready <= 1'b0;
            echo_low_cycles <= 2'd0;
        end else if (!core_ready) begin
            if (core_ready_echo)
                echo_low_cycles <= 2'd0;
            else if (echo_low_cycles != 2'd2)
                echo_low_cycles <= echo_low_cycles + 1'b1;
            if (echo_low_cycles == 2'd2 && in_empty)
                core_ready <= 1'b1;
        end
    end

    // Inbound word register
    assign word_header = word[32];
    assign word_opcode = word[31:28];
    assign word_count = {1'b0, word[26:24]};
    assign word_target = word[23:20];

    assign consume = word_valid & ((state == DECODE_IDLE) | issue_write);
    assign in_rd_en = core_ready & ~in_empty & (~word_valid | consume);

    always_ff @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n)
            word_valid <= 1'b0;
        else if (in_rd_en)
            word_valid <= 1'b1;
        else if (consume)
            word_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (in_rd_en)
            word <= in_rd_data;
    end

    // Target decode
    always_comb begin
        for (int k = 0; k < LANES; k++)
            word_mem_sel[k] = (word_target == 4'(k + 1));
        word_mem_sel[LANES] = (word_target == TARGET_STATE);
        word_mem_sel[LANES + 1] = (word_target == TARGET_SINE);
        word_mem_sel[LANES + 2] = (word_target == TARGET_SATCURVE);
    end

    // Packet decoder
    assign resp_taken = resp_valid & resp_ready;

    always_ff @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            state <= DECODE_IDLE;
            packet_count <= 4'd0;
            packet_remaining <= 4'd0;
            packet_addr <= 16'd0;
            packet_mem_sel <= '0;
            packet_reg_sel <= 1'b0;
            monitor_word <= 2'd0;
        end else begin
            case (state)
                DECODE_IDLE: begin
                    if (word_valid && word_header) begin
                        packet_count <= word_count;
                        packet_remaining <= word_count;
                        packet_addr <= word[15:0];
                        packet_mem_sel <= word_mem_sel;
                        packet_reg_sel <= (word_target == TARGET_REGS);
                        monitor_word <= 2'd0;
                        if (word_opcode == OP_WRITE && word_count != 4'd0)
                            state <= DECODE_WRITE;
                        else if (word_opcode == OP_READ)
                            state <= DECODE_READ_HEADER;
                        else if (word_opcode == OP_MONITOR)
                            state <= DECODE_MONITOR;
                    end
                end

                DECODE_WRITE: begin
                    if (issue_write) begin
                        packet_addr <= packet_addr + 1'b1;
                        packet_remaining <= packet_remaining - 1'b1;
                        if (packet_remaining == 4'd1)
                            state <= DECODE_IDLE;
                    end
                end

                DECODE_READ_HEADER: begin
                    if (resp_taken && packet_count == 4'd0)
                        state <= DECODE_IDLE;
                    else if (resp_taken)
                        state <= DECODE_READ;
                end

                DECODE_READ: begin
                    if (issue_read) begin
                        packet_addr <= packet_addr + 1'b1;
                        packet_remaining <= packet_remaining - 1'b1;
                        if (packet_remaining == 4'd1)
                            state <= DECODE_READ_DRAIN;
                    end
                end

                DECODE_READ_DRAIN: begin
                    if (resp_taken && resp_last)
                        state <= DECODE_IDLE;
                end

                DECODE_MONITOR: begin
                    if (resp_taken) begin
                        monitor_word <= monitor_word + 1'b1;
                        if (monitor_word == 2'd3)
                            state <= DECODE_IDLE;
                    end
                end

                default: state <= DECODE_IDLE;
            endcase
        end
    end

    // Host access, one word in flight
    assign mem_gnt = {satcurve_host_gnt, sine_host_gnt, state_host_gnt, coef_host_gnt};
    assign access_done = (|(access_mem_en & mem_gnt)) | access_reg_en | access_void_en;
    assign access_free = ~((|access_mem_en) | access_reg_en | access_void_en) | access_done;
    assign issue_write = (state == DECODE_WRITE) & word_valid & access_free;
    assign issue_read = (state == DECODE_READ) & access_free;

    always_ff @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            access_mem_en <= '0;
            access_reg_en <= 1'b0;
            access_void_en <= 1'b0;
            access_we <= 1'b0;
            access_last <= 1'b0;
        end else if (issue_write) begin
            access_mem_en <= packet_mem_sel;
            access_reg_en <= packet_reg_sel;
            access_void_en <= 1'b0;
            access_we <= 1'b1;
            access_last <= 1'b0;
        end else if (issue_read) begin
            access_mem_en <= packet_mem_sel;
            access_reg_en <= packet_reg_sel;
            access_void_en <= ~(|packet_mem_sel) & ~packet_reg_sel;
            access_we <= 1'b0;
            access_last <= (packet_remaining == 4'd1);
        end else if (access_done) begin
            access_mem_en <= '0;
            access_reg_en <= 1'b0;
            access_void_en <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_write || issue_read) begin
            access_addr <= packet_addr;
            access_wdata <= word[31:0];
        end
    end

    assign host_we = access_we;
    assign host_addr = access_addr[8:0];
    assign host_wdata = access_wdata;
    assign coef_host_en = access_mem_en[LANES-1:0];
    assign state_host_en = access_mem_en[LANES];
    assign sine_host_en = access_mem_en[LANES + 1];
    assign satcurve_host_en = access_mem_en[LANES + 2];

    // Read data, two cycles after the granted access
    always_ff @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            read1_valid <= 1'b0;
            read1_last <= 1'b0;
            read1_mem_sel <= '0;
            read1_reg <= 1'b0;
            read1_reg_hit <= 1'b0;
            read1_reg_index <= 3'd0;
            read2_valid <= 1'b0;
            read2_last <= 1'b0;
            read2_mem_sel <= '0;
        end else begin
            read1_valid <= access_done & ~access_we;
            read1_last <= access_last;
            read1_mem_sel <= access_mem_en;
            read1_reg <= access_reg_en;
            read1_reg_hit <= (access_addr[15:3] == 13'd0);
            read1_reg_index <= access_addr[2:0];
            read2_valid <= read1_valid;
            read2_last <= read1_last;
            read2_mem_sel <= read1_mem_sel;
        end
    end

    always_ff @(posedge clk) begin
        read2_reg_data <= (read1_reg && read1_reg_hit) ? reg_rdata : 32'd0;
    end

    always_comb begin
        read_word = read2_reg_data;
        for (int k = 0; k < LANES; k++)
            read_word = read_word | (coef_rw_rdata[32*k +: 32] & {32{read2_mem_sel[k]}});
        read_word = read_word | (state_rw_rdata & {32{read2_mem_sel[LANES]}});
        read_word = read_word | (sine_rw_rdata & {32{read2_mem_sel[LANES + 1]}});
        read_word = read_word | (satcurve_rw_rdata & {32{read2_mem_sel[LANES + 2]}});
    end

    // Response words
    always_comb begin
        case (monitor_word)
            2'd0: monitor_next = status;
            2'd1: monitor_next = steps;
            default: monitor_next = ctrl;
        endcase
    end

    always_ff @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            resp_valid <= 1'b0;
            resp_first <= 1'b0;
            resp_last <= 1'b0;
        end else if (state == DECODE_IDLE && word_valid && word_header && word_opcode == OP_READ) begin
            resp_valid <= 1'b1;
            resp_first <= 1'b1;
            resp_last <= (word_count == 4'd0);
        end else if (state == DECODE_IDLE && word_valid && word_header && word_opcode == OP_MONITOR) begin
            resp_valid <= 1'b1;
            resp_first <= 1'b1;
            resp_last <= 1'b0;
        end else if (state == DECODE_MONITOR && resp_taken && monitor_word != 2'd3) begin
            resp_first <= 1'b0;
            resp_last <= (monitor_word == 2'd2);
        end else if (read2_valid) begin
            resp_valid <= 1'b1;
            resp_first <= 1'b0;
            resp_last <= read2_last;
        end else if (resp_taken) begin
            resp_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (state == DECODE_IDLE && word_valid && word_header && word_opcode == OP_READ)
            resp_data <= {word[31:28], 1'b0, word[26:20], 4'd0, word[15:0]};
        else if (state == DECODE_IDLE && word_valid && word_header && word_opcode == OP_MONITOR)
            resp_data <= {OP_MONITOR, 4'd3, 24'd0};
        else if (state == DECODE_MONITOR && resp_taken && monitor_word != 2'd3)
            resp_data <= monitor_next;
        else if (read2_valid)
            resp_data <= read_word;
    end

    // Register writes
    assign reg_write = access_reg_en & access_we;
    assign reg_hit = (access_addr[15:3] == 13'd0);
    assign reg_index = access_addr[2:0];
    assign status_write = reg_write & reg_hit & (reg_index == REG_STATUS);

    mme_clock_gate u_clock_gate (
        .clk    (clk),
        .enable (reg_write),
        .scan_en(scan_en),
        .gclk   (reg_clk)
    );

    always_ff @(posedge reg_clk or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
            monitor_en <= 1'b0;
            kind <= 16'd0;
            satsel <= 64'd0;
        end else if (reg_hit) begin
            case (reg_index)
                REG_CTRL: begin
                    run <= access_wdata[0];
                    monitor_en <= access_wdata[1];
                end
                REG_KIND: kind <= access_wdata[15:0];
                REG_SATSEL0: satsel[31:0] <= access_wdata;
                REG_SATSEL1: satsel[63:32] <= access_wdata;
                default: ;
            endcase
        end
    end

    // Page switch request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            page_req <= 1'b0;
        else
            page_req <= reg_write & reg_hit & (reg_index == REG_PAGE) & access_wdata[0];
    end

    // Sticky reset flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            status_core_reset <= 1'b1;
        else if (status_write && access_wdata[0])
            status_core_reset <= 1'b0;
    end

    // Clear the router flag at a clock edge, because router_seen, which the
    // core reset leaves alone, reads it
    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n)
            status_router_reset <= 1'b0;
        else
            status_router_reset <= router_seen | (status_router_reset & ~(status_write & access_wdata[1]));
    end

    // Keep a router reset until the flag has taken it, because the core may still be in reset
    always_ff @(posedge clk or negedge rtr_rst_n) begin
        if (!rtr_rst_n)
            router_seen <= 1'b1;
        else
            router_seen <= router_seen & ~status_router_reset;
    end

    // Machine 15 completions
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            steps_count <= 16'd0;
        else if (m15_done)
            steps_count <= steps_count + 1'b1;
    end

    // Drive STATUS bit 4 and the stepping bits of ID from tie cells, so that
    // they reach their read paths as nets that B1 can move to other drivers.
    // A constant would be optimized out of every read path.
    (* keep *) sky130_fd_sc_hd__conb_1 u_overflow_tie (
        .HI(),
        .LO(status_overflow)
    );

    (* keep *) sky130_fd_sc_hd__conb_1 u_stepping_tie (
        .HI(),
        .LO(id_stepping)
    );

    // Register views
    assign ctrl = {30'd0, monitor_en, run};
    assign status = {26'd0, busy, status_overflow, active_page, page_pending, status_router_reset, status_core_reset};
    assign steps = {16'd0, steps_count};

    always_comb begin
        case (read1_reg_index)
            REG_CTRL: reg_rdata = ctrl;
            REG_STATUS: reg_rdata = status;
            REG_KIND: reg_rdata = {16'd0, kind};
            REG_SATSEL0: reg_rdata = satsel[31:0];
            REG_SATSEL1: reg_rdata = satsel[63:32];
            REG_STEPS: reg_rdata = steps;
            REG_ID: reg_rdata = ID_VALUE | {23'd0, id_stepping, 7'd0, id_stepping};
            default: reg_rdata = 32'd0;
        endcase
    end

endmodule
