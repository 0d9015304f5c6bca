// SRAM wrapper, 512 words of 32 bits

module mme_sram_512x32 (
    input  logic        clk,

    input  logic        rd_en,
    input  logic [8:0]  rd_addr,
    output logic [31:0] rd_data,

    input  logic        eng_en,
    input  logic        eng_sel,
    input  logic        eng_we,
    input  logic [8:0]  eng_addr,
    input  logic [31:0] eng_wdata,

    input  logic        host_en,
    input  logic        host_we,
    input  logic [8:0]  host_addr,
    input  logic [31:0] host_wdata,
    output logic        host_gnt,

    output logic [31:0] rw_rdata
);

    logic        port0_en;
    logic        port0_we;
    logic [8:0]  port0_addr;
    logic [31:0] port0_wdata;
    logic [31:0] port0_dout;
    logic [31:0] port1_dout;

    // Port 0 arbitration, engine first. eng_sel is eng_en without its reset, so
    // that a core reset, which may clear both enables between two edges, never
    // switches the address or the data that the macro samples.
    assign host_gnt = host_en & ~eng_en;
    assign port0_en = eng_en | host_en;
    assign port0_we = eng_sel ? eng_we : host_we;
    assign port0_addr = eng_sel ? eng_addr : host_addr;
    assign port0_wdata = eng_sel ? eng_wdata : host_wdata;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0  (clk),
        .csb0  (~port0_en),
        .web0  (~port0_we),
        .wmask0(4'hF),
        .addr0 (port0_addr),
        .din0  (port0_wdata),
        .dout0 (port0_dout),
        .clk1  (clk),
        .csb1  (~rd_en),
        .addr1 (rd_addr),
        .dout1 (port1_dout)
    );

    // Capture read data at the macro pins
    always_ff @(posedge clk) begin
        rd_data <= port1_dout;
        rw_rdata <= port0_dout;
    end

endmodule
