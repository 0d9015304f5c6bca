// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int MAX_CYCLES = 4096;

    logic              shift_clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;
    wire               sol_in_ready;
    wire               sol_out_valid;
    wire  [79:0]       sol_out_data;
    wire               rtr_in_ready;
    wire               rtr_out_valid;
    wire  [31:0]       rtr_out_data;

    logic [CHAINS-1:0] pattern [0:MAX_CYCLES-1];
    string             pattern_file;
    int                cycles;
    real               half_period_ns;

    // Shift mode: one clock on both pins, resets inactive
    ferrol_mme dut (
        .clk_core      (shift_clock),
        .clk_rtr       (shift_clock),
        .rst_core_n    (1'b1),
        .rst_rtr_n     (1'b1),
        .sol_in_valid  (1'b0),
        .sol_in_ready  (sol_in_ready),
        .sol_in_data   (80'd0),
        .sol_out_valid (sol_out_valid),
        .sol_out_ready (1'b0),
        .sol_out_data  (sol_out_data),
        .rtr_in_valid  (1'b0),
        .rtr_in_ready  (rtr_in_ready),
        .rtr_in_data   (32'd0),
        .rtr_out_valid (rtr_out_valid),
        .rtr_out_ready (1'b0),
        .rtr_out_data  (rtr_out_data),
        .test_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    initial begin
        if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
            $fatal(1, "scan_shift_tb: +patterns=FILE and +cycles=N are required");
        end
        if (cycles > MAX_CYCLES) begin
            $fatal(1, "scan_shift_tb: at most %0d cycles", MAX_CYCLES);
        end
        half_period_ns = 20.0;
        $readmemh(pattern_file, pattern, 0, cycles - 1);

        // Apply each bit at the falling edge and read the chain ends just
        // before the next one, after the rising edge has shifted
        for (int cycle = 0; cycle < cycles; cycle++) begin
            scan_in = pattern[cycle];
            #(half_period_ns);
            shift_clock = 1'b1;
            #(half_period_ns);
            shift_clock = 1'b0;
            $display("shift %0d %b", cycle, scan_out);
            if (cycle % 256 == 255) begin
                $display("progress %0d of %0d cycles", cycle + 1, cycles);
            end
        end
        $finish;
    end

endmodule
