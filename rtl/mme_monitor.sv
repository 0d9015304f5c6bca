// Outbound packet packer

module mme_monitor (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rtr_rst_n,

    input  logic        resp_valid,
    input  logic [31:0] resp_data,
    input  logic        resp_first,
    input  logic        resp_last,
    output logic        resp_ready,

    input  logic        monitor_en,
    input  logic        m15_done,
    input  logic [31:0] status,
    input  logic [31:0] steps,
    input  logic [31:0] ctrl,

    output logic        wr_en,
    output logic [32:0] wr_data,
    output logic        wr_commit,
    output logic        wr_rollback,
    input  logic [3:0]  wr_free
);

    localparam logic [31:0] MONITOR_HEADER = {4'd3, 4'd3, 24'd0};

    typedef enum logic [1:0] {
        PACK_IDLE,
        PACK_RESPONSE,
        PACK_AUTO,
        PACK_DONE
    } pack_state_t;

    logic        link_rst_n;
    pack_state_t state;
    logic        auto_pending;
    logic [1:0]  auto_word;
    logic [1:0]  drain_cycles;
    logic        header_room;
    logic        auto_room;
    logic        auto_start;
    logic        resp_taken;

    // The packer restarts on either reset
    assign link_rst_n = rst_n & rtr_rst_n;

    // Room checks, exact in the idle state because no write is then on its way
    assign header_room = (wr_free > resp_data[27:24]);
    assign auto_room = (wr_free >= 4'd4);

    // Accept a header only with room for its whole packet, then hold ready high to the last
    // word, because the configuration unit does not buffer read data.
    assign resp_ready = (state == PACK_RESPONSE) | ((state == PACK_IDLE) & ~auto_pending & resp_first & header_room);
    assign resp_taken = resp_valid & resp_ready;
    assign auto_start = (state == PACK_IDLE) & auto_pending & auto_room;

    // Packet state
    always_ff @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            state <= PACK_IDLE;
            auto_pending <= 1'b0;
            auto_word <= 2'd0;
            drain_cycles <= 2'd0;
        end else begin
            if (m15_done && monitor_en)
                auto_pending <= 1'b1;
            else if (state == PACK_IDLE)
                auto_pending <= 1'b0;

            case (state)
                PACK_IDLE: begin
                    auto_word <= 2'd1;
                    if (auto_start)
                        state <= PACK_AUTO;
                    else if (resp_taken && resp_last)
                        state <= PACK_DONE;
                    else if (resp_taken)
                        state <= PACK_RESPONSE;
                end

                PACK_RESPONSE: begin
                    if (resp_taken && resp_last)
                        state <= PACK_DONE;
                end

                PACK_AUTO: begin
                    auto_word <= auto_word + 1'b1;
                    if (auto_word == 2'd3)
                        state <= PACK_DONE;
                end

                // Wait for the last word to pass the FIFO's two write registers
                PACK_DONE: begin
                    drain_cycles <= drain_cycles + 1'b1;
                    if (drain_cycles == 2'd2) begin
                        drain_cycles <= 2'd0;
                        state <= PACK_IDLE;
                    end
                end
            endcase
        end
    end

    // FIFO writes, committed with the last word of each packet
    always_ff @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            wr_en <= 1'b0;
            wr_commit <= 1'b0;
        end else begin
            wr_en <= auto_start | resp_taken | (state == PACK_AUTO);
            wr_commit <= (resp_taken & resp_last) | ((state == PACK_AUTO) & (auto_word == 2'd3));
        end
    end

    always_ff @(posedge clk) begin
        if (auto_start)
            wr_data <= {1'b1, MONITOR_HEADER};
        else if (state == PACK_AUTO && auto_word == 2'd1)
            wr_data <= {1'b0, status};
        else if (state == PACK_AUTO && auto_word == 2'd2)
            wr_data <= {1'b0, steps};
        else if (state == PACK_AUTO)
            wr_data <= {1'b0, ctrl};
        else
            wr_data <= {resp_first, resp_data};
    end

    // Drop uncommitted words during a core reset and at the first edge after it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            wr_rollback <= 1'b1;
        else
            wr_rollback <= 1'b0;
    end

endmodule
