// Router port

module mme_router_port (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        rtr_in_valid,
    output logic        rtr_in_ready,
    input  logic [31:0] rtr_in_data,

    output logic        rtr_out_valid,
    input  logic        rtr_out_ready,
    output logic [31:0] rtr_out_data,

    output logic        wr_en,
    output logic [32:0] wr_data,
    input  logic [3:0]  wr_free,

    output logic        rd_en,
    input  logic [32:0] rd_data,
    input  logic        rd_empty,

    input  logic        core_ready_sync,
    output logic        core_ready_echo
);

    localparam logic [3:0] OP_READ = 4'd2;
    localparam logic [3:0] OP_MONITOR = 4'd3;

    logic        in_valid;
    logic        in_offered;
    logic [31:0] in_data;
    logic        in_accepted;
    logic [3:0]  frame_remaining;
    logic        in_header;
    logic [3:0]  in_opcode;
    logic [4:0]  in_pending;

    // Input registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_offered <= 1'b0;
        end else begin
            in_valid <= rtr_in_valid;
            in_offered <= rtr_in_ready;
        end
    end

    always_ff @(posedge clk) begin
        in_data <= rtr_in_data;
    end

    assign in_accepted = in_valid & in_offered;

    // Framing
    assign in_header = (frame_remaining == 4'd0);
    assign in_opcode = in_data[31:28];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_remaining <= 4'd0;
        end else if (in_accepted) begin
            if (!in_header)
                frame_remaining <= frame_remaining - 1'b1;
            else if (in_opcode == OP_READ || in_opcode == OP_MONITOR)
                frame_remaining <= 4'd0;
            else
                frame_remaining <= {1'b0, in_data[26:24]};
        end
    end

    assign wr_en = in_accepted;
    assign wr_data = {in_header, in_data};

    // Ready with a place kept for the word in the input register and for one more at this edge
    assign in_pending = {4'd0, in_accepted} + {4'd0, rtr_in_ready} + 5'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rtr_in_ready <= 1'b0;
        else
            rtr_in_ready <= core_ready_sync & ({1'b0, wr_free} >= in_pending);
    end

    // Hold the echo high while an accepted word may still be on its way into the FIFO.
    // The core side takes a low echo to mean that every accepted word has been written.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            core_ready_echo <= 1'b0;
        else
            core_ready_echo <= core_ready_sync | rtr_in_ready | in_accepted;
    end

    // Outbound, committed words only
    assign rd_en = rtr_out_ready | ~rtr_out_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rtr_out_valid <= 1'b0;
            rtr_out_data <= 32'd0;
        end else if (rd_en) begin
            rtr_out_valid <= ~rd_empty;
            if (!rd_empty)
                rtr_out_data <= rd_data[31:0];
        end
    end

endmodule
