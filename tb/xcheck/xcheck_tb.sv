// Unknown-value check of the outputs

`timescale 1ns / 1ps

module xcheck_tb;

    localparam real CORE_HALF_NS = 6.6665;
    localparam real ROUTER_HALF_NS = 10.0;
    localparam int IDLE_CYCLES = 60;
    localparam int WAIT_LIMIT = 2000;
    localparam logic [3:0] OP_WRITE = 4'd1;
    localparam logic [3:0] OP_READ = 4'd2;
    localparam logic [31:0] ID_VALUE = 32'h4D4D_0A00;

    logic        clk_core = 1'b0;
    logic        clk_rtr = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rst_rtr_n = 1'b0;
    logic        sol_in_valid = 1'b0;
    wire         sol_in_ready;
    logic [79:0] sol_in_data = '0;
    wire         sol_out_valid;
    logic        sol_out_ready = 1'b0;
    wire  [79:0] sol_out_data;
    logic        rtr_in_valid = 1'b0;
    wire         rtr_in_ready;
    logic [31:0] rtr_in_data = '0;
    wire         rtr_out_valid;
    logic        rtr_out_ready = 1'b0;
    wire  [31:0] rtr_out_data;
    wire  [15:0] scan_out;

    ferrol_mme dut (
        .clk_core      (clk_core),
        .clk_rtr       (clk_rtr),
        .rst_core_n    (rst_core_n),
        .rst_rtr_n     (rst_rtr_n),
        .sol_in_valid  (sol_in_valid),
        .sol_in_ready  (sol_in_ready),
        .sol_in_data   (sol_in_data),
        .sol_out_valid (sol_out_valid),
        .sol_out_ready (sol_out_ready),
        .sol_out_data  (sol_out_data),
        .rtr_in_valid  (rtr_in_valid),
        .rtr_in_ready  (rtr_in_ready),
        .rtr_in_data   (rtr_in_data),
        .rtr_out_valid (rtr_out_valid),
        .rtr_out_ready (rtr_out_ready),
        .rtr_out_data  (rtr_out_data),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    always #(CORE_HALF_NS) clk_core = ~clk_core;
    always #(ROUTER_HALF_NS) clk_rtr = ~clk_rtr;

    // Counters of the checks
    bit core_checking = 1'b0;
    bit router_checking = 1'b0;
    int core_cycles = 0;
    int router_cycles = 0;
    int errors = 0;
    int sol_data_free = 0;
    int rtr_data_free = 0;
    int rtr_words = 0;
    logic [31:0] rtr_received [$];

    function automatic void unknown(input string name, input string domain, input int cycle);
        errors++;
        if (errors <= 20) begin
            $display("xcheck: FAIL %s is unknown in %s cycle %0d at %0t ps", name, domain, cycle, $time);
        end
    endfunction

    // Sample the outputs in the middle of each cycle of their clock
    always @(negedge clk_core) begin
        if (core_checking) begin
            core_cycles++;
            if ($isunknown(sol_in_ready)) unknown("sol_in_ready", "clk_core", core_cycles);
            if ($isunknown(sol_out_valid)) unknown("sol_out_valid", "clk_core", core_cycles);
            if ($isunknown(scan_out)) unknown("scan_out", "clk_core", core_cycles);
            if ($isunknown(sol_out_data)) begin
                if (sol_out_valid === 1'b1) unknown("sol_out_data with sol_out_valid high", "clk_core", core_cycles);
                else sol_data_free++;
            end
        end
    end

    always @(negedge clk_rtr) begin
        if (router_checking) begin
            router_cycles++;
            if ($isunknown(rtr_in_ready)) unknown("rtr_in_ready", "clk_rtr", router_cycles);
            if ($isunknown(rtr_out_valid)) unknown("rtr_out_valid", "clk_rtr", router_cycles);
            if ($isunknown(scan_out)) unknown("scan_out", "clk_rtr", router_cycles);
            if ($isunknown(rtr_out_data)) begin
                if (rtr_out_valid === 1'b1) unknown("rtr_out_data with rtr_out_valid high", "clk_rtr", router_cycles);
                else rtr_data_free++;
            end
        end
    end

    // Collect the words that the router port sends
    always @(posedge clk_rtr) begin
        if (rtr_out_valid === 1'b1 && rtr_out_ready) begin
            rtr_received.push_back(rtr_out_data);
        end
    end

    // Start checking each domain at the first edge after its reset is released
    initial begin
        @(posedge rst_core_n);
        @(posedge clk_core);
        core_checking = 1'b1;
    end

    initial begin
        @(posedge rst_rtr_n);
        @(posedge clk_rtr);
        router_checking = 1'b1;
    end

    // Hand a word to the router port at the falling edge and hold it until taken
    task automatic rtr_put(input logic [31:0] word);
        int waited;
        @(negedge clk_rtr);
        rtr_in_data = word;
        rtr_in_valid = 1'b1;
        waited = 0;
        do begin
            @(posedge clk_rtr);
            waited++;
            if (waited == WAIT_LIMIT) begin
                $display("xcheck: FAIL router word %08h not taken within %0d cycles", word, WAIT_LIMIT);
                errors++;
                break;
            end
        end while (rtr_in_ready !== 1'b1);
        @(negedge clk_rtr);
        rtr_in_valid = 1'b0;
    endtask

    // Write a run of words of one value, seven to a packet
    task automatic rtr_fill(input logic [3:0] target, input int address, input int count, input logic [31:0] value);
        for (int first = 0; first < count; first += 7) begin
            int words = (count - first < 7) ? count - first : 7;
            rtr_put({OP_WRITE, 4'(words), target, 4'h0, 16'(address + first)});
            repeat (words) rtr_put(value);
        end
    endtask

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    initial begin
        int waited;

        // Power-up: both resets, inputs idle, router released first
        $display("xcheck: power-up with both resets applied");
        wait_core(10);
        @(negedge clk_rtr);
        rst_rtr_n = 1'b1;
        wait_core(3);
        #(1.3);
        rst_core_n = 1'b1;
        $display("xcheck: idle for %0d cycles after the release", IDLE_CYCLES);
        wait_core(IDLE_CYCLES);

        // Load zeros for machine 0, then run
        $display("xcheck: loading machine 0 through the router port");
        rtr_out_ready = 1'b1;
        sol_out_ready = 1'b1;
        for (int lane = 0; lane < 6; lane++) begin
            rtr_fill(4'(lane + 1), 0, 16, 32'd0);
        end
        rtr_fill(4'd8, 0, 16, 32'd0);
        rtr_fill(4'd9, 0, 256, 32'd0);
        rtr_fill(4'd10, 0, 32, 32'd0);
        rtr_fill(4'd0, 0, 1, 32'd1);

        // Read the ID register back
        $display("xcheck: reading ID");
        rtr_put({OP_READ, 4'd1, 4'd0, 4'h0, 16'd7});
        waited = 0;
        while (rtr_received.size() < 2 && waited < WAIT_LIMIT) begin
            @(posedge clk_rtr);
            waited++;
        end
        if (rtr_received.size() < 2 || rtr_received[1] !== ID_VALUE) begin
            $display("xcheck: FAIL the ID read returned %0d words, last %08h", rtr_received.size(),
                     rtr_received.size() ? rtr_received[rtr_received.size() - 1] : 32'hx);
            errors++;
        end else begin
            $display("xcheck: ID reads %08h", rtr_received[1]);
        end

        // Offer one voltage flit for machine 0 and wait for its injection
        $display("xcheck: one flit for machine 0");
        @(negedge clk_core);
        sol_in_data = {8'h00, 24'h00_1000, 24'hFF_F800, 24'hFF_F800};
        sol_in_valid = 1'b1;
        waited = 0;
        do begin
            @(posedge clk_core);
            waited++;
        end while (sol_in_ready !== 1'b1 && waited < WAIT_LIMIT);
        @(negedge clk_core);
        sol_in_valid = 1'b0;
        waited = 0;
        while (sol_out_valid !== 1'b1 && waited < 200) begin
            @(negedge clk_core);
            waited++;
        end
        if (sol_out_valid !== 1'b1) begin
            $display("xcheck: FAIL no injection flit within 200 cycles");
            errors++;
        end else begin
            $display("xcheck: injection flit %h", sol_out_data);
        end
        wait_core(20);

        // Core reset alone, then idle
        $display("xcheck: core reset alone");
        rtr_out_ready = 1'b0;
        sol_out_ready = 1'b0;
        #(2.1);
        rst_core_n = 1'b0;
        wait_core(5);
        #(3.7);
        rst_core_n = 1'b1;
        wait_core(IDLE_CYCLES);

        // Router reset alone, then idle
        $display("xcheck: router reset alone");
        #(4.9);
        rst_rtr_n = 1'b0;
        wait_core(5);
        #(1.1);
        rst_rtr_n = 1'b1;
        wait_core(IDLE_CYCLES);

        $display("xcheck: %0d clk_core and %0d clk_rtr cycles checked", core_cycles, router_cycles);
        $display("xcheck: sol_out_data unknown in %0d cycles and rtr_out_data in %0d, all with their valid low",
                 sol_data_free, rtr_data_free);
        if (errors) begin
            $display("XCHECK FAIL %0d unknown values or failed transfers", errors);
        end else begin
            $display("XCHECK PASS");
        end
        $finish;
    end

endmodule
