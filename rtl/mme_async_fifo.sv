// Asynchronous FIFO with committed write pointer

module mme_async_fifo #(
    parameter int WIDTH = 33,
    parameter int DEPTH = 8,
    parameter bit WRITE_SYNC = 1'b0
) (
    input  logic                     wr_clk,
    input  logic                     wr_rst_n,
    input  logic                     wr_en,
    input  logic [WIDTH-1:0]         wr_data,
    input  logic                     wr_commit,
    input  logic                     wr_rollback,
    output logic [$clog2(DEPTH):0]   wr_free,

    input  logic                     rd_clk,
    input  logic                     rd_rst_n,
    input  logic                     rd_en,
    output logic [WIDTH-1:0]         rd_data,
    output logic                     rd_empty,
    input  logic                     rd_flush
);

    localparam int AW = $clog2(DEPTH);
    localparam logic [AW:0] ALL_FREE = (AW + 1)'(DEPTH);

    function automatic logic [AW:0] to_gray(input logic [AW:0] value);
        to_gray = value ^ (value >> 1);
    endfunction

    function automatic logic [AW:0] from_gray(input logic [AW:0] value);
        from_gray[AW] = value[AW];
        for (int i = AW - 1; i >= 0; i--)
            from_gray[i] = from_gray[i + 1] ^ value[i];
    endfunction

    logic [WIDTH-1:0] storage [DEPTH];

    logic [AW:0] wr_ptr;
    logic [AW:0] wr_ptr_next;
    logic [AW:0] commit_ptr;
    logic [AW:0] commit_ptr_next;
    logic [AW:0] publish_ptr;
    logic [AW:0] publish_ptr_next;
    logic [AW:0] publish_gray;
    logic [AW:0] rd_gray_at_wr;
    logic [AW:0] rd_ptr_at_wr;

    logic [AW:0] rd_ptr;
    logic [AW:0] rd_gray;
    logic [AW:0] publish_gray_at_rd;
    logic        rd_step;

    logic             write_en;
    logic [WIDTH-1:0] write_data;
    logic             write_commit;
    logic             write_rollback;

    // Write inputs, through two registers where the writer has a reset of its
    // own. Its reset may clear wr_en, wr_commit and wr_rollback between two
    // edges, and the pointers must then see each of them either before or
    // after the change, never between.
    generate
        if (WRITE_SYNC) begin : g_write_sync
            logic             sync_en;
            logic [WIDTH-1:0] sync_data;
            logic             sync_commit;
            logic             sync_rollback;

            always_ff @(posedge wr_clk or negedge wr_rst_n) begin
                if (!wr_rst_n) begin
                    sync_en <= 1'b0;
                    sync_commit <= 1'b0;
                    sync_rollback <= 1'b0;
                    write_en <= 1'b0;
                    write_commit <= 1'b0;
                    write_rollback <= 1'b0;
                end else begin
                    sync_en <= wr_en;
                    sync_commit <= wr_commit;
                    sync_rollback <= wr_rollback;
                    write_en <= sync_en;
                    write_commit <= sync_commit;
                    write_rollback <= sync_rollback;
                end
            end

            always_ff @(posedge wr_clk) begin
                sync_data <= wr_data;
                write_data <= sync_data;
            end
        end else begin : g_write_direct
            assign write_en = wr_en;
            assign write_data = wr_data;
            assign write_commit = wr_commit;
            assign write_rollback = wr_rollback;
        end
    endgenerate

    // Write pointer, committed pointer. A commit counts only with its word, so
    // that any mix of old and new write inputs leaves whole packets.
    always_comb begin
        wr_ptr_next = wr_ptr;
        if (write_rollback)
            wr_ptr_next = commit_ptr;
        else if (write_en)
            wr_ptr_next = wr_ptr + 1'b1;
    end

    assign commit_ptr_next = (write_commit & write_en) ? wr_ptr_next : commit_ptr;

    // Walk the published pointer one place a cycle towards the committed pointer.
    // A whole packet is committed at once, and a jump of several places would
    // change more than one Gray bit in a single crossing.
    assign publish_ptr_next = (publish_ptr != commit_ptr_next) ? publish_ptr + 1'b1 : publish_ptr;

    // Free places, counting own writes at once and reads after the crossing
    assign rd_ptr_at_wr = from_gray(rd_gray_at_wr);

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_ptr <= '0;
            commit_ptr <= '0;
            publish_ptr <= '0;
            publish_gray <= '0;
            wr_free <= ALL_FREE;
        end else begin
            wr_ptr <= wr_ptr_next;
            commit_ptr <= commit_ptr_next;
            publish_ptr <= publish_ptr_next;
            publish_gray <= to_gray(publish_ptr_next);
            wr_free <= ALL_FREE - (wr_ptr_next - rd_ptr_at_wr);
        end
    end

    // Storage
    always_ff @(posedge wr_clk) begin
        if (write_en)
            storage[wr_ptr[AW-1:0]] <= write_data;
    end

    // Pointer crossings
    mme_sync #(
        .WIDTH(AW + 1)
    ) u_sync_rd_ptr (
        .clk  (wr_clk),
        .rst_n(wr_rst_n),
        .d    (rd_gray),
        .q    (rd_gray_at_wr)
    );

    mme_sync #(
        .WIDTH(AW + 1)
    ) u_sync_wr_ptr (
        .clk  (rd_clk),
        .rst_n(rd_rst_n),
        .d    (publish_gray),
        .q    (publish_gray_at_rd)
    );

    // Read side
    assign rd_empty = (rd_gray == publish_gray_at_rd);
    assign rd_data = storage[rd_ptr[AW-1:0]];

    // Flush by stepping one word a cycle, so the read pointer also crosses one Gray bit at a time
    assign rd_step = (rd_en | rd_flush) & ~rd_empty;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_ptr <= '0;
            rd_gray <= '0;
        end else if (rd_step) begin
            rd_ptr <= rd_ptr + 1'b1;
            rd_gray <= to_gray(rd_ptr + 1'b1);
        end
    end

endmodule
