// Router port

module mme_router_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ready_rst_n,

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
    logic        word_valid;
    logic        word_offered;
    logic [31:0] word_data;
    logic        in_accepted;
    logic [3:0]  frame_remaining;
    logic        in_header;
    logic [3:0]  in_opcode;
    logic [4:0]  in_pending;

    // Input registers. A core reset clears rtr_in_ready between two edges, so
    // its sample in_offered may settle late. The words pass a second register
    // before the framing and the FIFO, which gives that sample a whole cycle
    // to settle, as in a two-flop synchronizer.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_offered <= 1'b0;
            word_valid <= 1'b0;
            word_offered <= 1'b0;
        end else begin
            in_valid <= rtr_in_valid;
            in_offered <= rtr_in_ready;
            word_valid <= in_valid;
            word_offered <= in_offered;
        end
    end

    always_ff @(posedge clk) begin
        in_data <= rtr_in_data;
        word_data <= in_data;
    end

    assign in_accepted = word_valid & word_offered;

    // Framing
    assign in_header = (frame_remaining == 4'd0);
    assign in_opcode = word_data[31:28];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_remaining <= 4'd0;
        end else if (in_accepted) begin
            if (!in_header)
                frame_remaining <= frame_remaining - 1'b1;
            else if (in_opcode == OP_READ || in_opcode == OP_MONITOR)
                frame_remaining <= 4'd0;
            else
                frame_remaining <= {1'b0, word_data[26:24]};
        end
    end

    assign wr_en = in_accepted;
    assign wr_data = {in_header, word_data};

    // Keep a place for each word in the input registers and one more for this
    // edge. in_valid stands for the first register's word, since in_offered
    // feeds nothing but its second stage.
    assign in_pending = {4'd0, in_accepted} + {4'd0, in_valid} + {4'd0, rtr_in_ready} + 5'd1;

    always_ff @(posedge clk or negedge ready_rst_n) begin
        if (!ready_rst_n)
            rtr_in_ready <= 1'b0;
        else
            rtr_in_ready <= core_ready_sync & ({1'b0, wr_free} >= in_pending);
    end

    // Hold the echo high while the port may accept or an accepted word may still
    // be on its way into the FIFO. word_offered is rtr_in_ready two edges late,
    // and a word accepted at an edge is written at the second edge after it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            core_ready_echo <= 1'b0;
        else
            core_ready_echo <= word_offered;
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
