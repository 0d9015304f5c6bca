// Ferrol-MME machine model engine

module ferrol_mme #(
    parameter int LANES = 6
) (
    input  logic        clk_core,
    input  logic        clk_rtr,
    input  logic        rst_core_n,
    input  logic        rst_rtr_n,

    input  logic        sol_in_valid,
    output logic        sol_in_ready,
    input  logic [79:0] sol_in_data,
    output logic        sol_out_valid,
    input  logic        sol_out_ready,
    output logic [79:0] sol_out_data,

    input  logic        rtr_in_valid,
    output logic        rtr_in_ready,
    input  logic [31:0] rtr_in_data,
    output logic        rtr_out_valid,
    input  logic        rtr_out_ready,
    output logic [31:0] rtr_out_data,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    // Resets
    logic core_rst_n;
    logic core_sync_rst_n;
    logic rtr_rst_n;
    logic rtr_core_rst_n;
    logic core_rtr_rst_n;
    logic link_rst_n;
    logic rtr_link_rst_n;

    // Solver links
    logic        flit_valid;
    logic [79:0] flit_data;
    logic        flit_take;
    logic        accept_ok;
    logic [2:0]  queued;

    // Machine start
    logic        start;
    logic [3:0]  start_machine;

    // State word stream
    logic        st_valid;
    logic [3:0]  st_word;
    logic [31:0] st_data;

    // Lanes
    logic                   coef_rd_en;
    logic [8:0]             coef_rd_addr;
    logic [32*LANES-1:0]    coef_rdata;
    logic                   lane_valid;
    logic [3:0]             lane_slot;
    logic [26:0]            dbus;
    logic [26:0]            qbus;
    logic [159:0]           preload;
    logic [LANES-1:0]       res_valid;
    logic [4*LANES-1:0]     res_dest;
    logic [27*LANES-1:0]    res_op;
    logic [32*LANES-1:0]    res_st;

    // Unit results
    logic [26:0] vd;
    logic [26:0] vq;
    logic        dq_valid;
    logic [31:0] theta_pred;
    logic        theta_pred_valid;
    logic        mech_valid;
    logic [3:0]  mech_machine;
    logic [31:0] theta_new;
    logic [31:0] omega_new;
    logic [31:0] te_new;
    logic        ksat_valid;
    logic [3:0]  ksat_machine;
    logic [31:0] ksat_word;
    logic        inj_valid;
    logic [79:0] inj_data;

    // State memory, engine side
    logic        state_rd_en;
    logic [7:0]  state_rd_addr;
    logic [31:0] state_rd_data;
    logic        state_eng_en;
    logic        state_eng_sel;
    logic        state_eng_we;
    logic [7:0]  state_eng_addr;
    logic [31:0] state_eng_wdata;

    // Sine and saturation curve memories, engine side
    logic        sin_rd_en;
    logic [7:0]  sin_rd_addr;
    logic [31:0] sin_rd_data;
    logic        sin_en;
    logic        sin_sel;
    logic [7:0]  sin_addr;
    logic [31:0] sine_rw_rdata;
    logic        sat_rd_en;
    logic [7:0]  sat_rd_addr;
    logic [31:0] sat_rd_data;

    // Configuration
    logic        run;
    logic        monitor_en;
    logic [15:0] kind;
    logic [63:0] satsel;
    logic        page_req;
    logic        page_pending;
    logic        active_page;
    logic        busy;
    logic        m15_done;
    logic [31:0] status;
    logic [31:0] steps;
    logic [31:0] ctrl;

    // Host access
    logic                host_we;
    logic [8:0]          host_addr;
    logic [31:0]         host_wdata;
    logic [LANES-1:0]    coef_host_en;
    logic [LANES-1:0]    coef_host_gnt;
    logic [32*LANES-1:0] coef_rw_rdata;
    logic                state_host_en;
    logic                state_host_gnt;
    logic [31:0]         state_rw_rdata;
    logic                sine_host_en;
    logic                sine_host_gnt;
    logic                satcurve_host_en;
    logic                satcurve_host_gnt;
    logic [31:0]         satcurve_rw_rdata;

    // Router crossing
    logic        in_wr_en;
    logic [32:0] in_wr_data;
    logic [3:0]  in_wr_free;
    logic        in_rd_en;
    logic        in_flush;
    logic [32:0] in_rd_data;
    logic        in_empty;
    logic        out_wr_en;
    logic [32:0] out_wr_data;
    logic        out_wr_commit;
    logic        out_wr_rollback;
    logic [3:0]  out_wr_free;
    logic        out_rd_en;
    logic [32:0] out_rd_data;
    logic        out_empty;
    logic        core_ready;
    logic        core_ready_rtr;
    logic        core_ready_echo;
    logic        core_ready_echo_core;

    // Responses
    logic        resp_valid;
    logic [31:0] resp_data;
    logic        resp_first;
    logic        resp_last;
    logic        resp_ready;

    // Scan chains are stitched in layout
    assign scan_out = 16'd0;

    // Reset synchronisers
    mme_reset_sync u_reset_core (
        .clk      (clk_core),
        .rst_in_n (rst_core_n),
        .test_mode(test_mode),
        .rst_out_n(core_rst_n)
    );

    // Core reset at clock edges, for the few core registers that registers
    // outside the core reset read
    mme_reset_sync #(
        .CLOCKED_ASSERT(1'b1)
    ) u_reset_core_sync (
        .clk      (clk_core),
        .rst_in_n (rst_core_n),
        .test_mode(test_mode),
        .rst_out_n(core_sync_rst_n)
    );

    mme_reset_sync u_reset_router (
        .clk      (clk_rtr),
        .rst_in_n (rst_rtr_n),
        .test_mode(test_mode),
        .rst_out_n(rtr_rst_n)
    );

    // Assert the router reset's core copy at clock edges, because it clears the
    // inbound decoder, whose register and memory writes must not break off
    // between two edges
    mme_reset_sync #(
        .CLOCKED_ASSERT(1'b1)
    ) u_reset_router_core (
        .clk      (clk_core),
        .rst_in_n (rst_rtr_n),
        .test_mode(test_mode),
        .rst_out_n(rtr_core_rst_n)
    );

    // Stop the router port at once on a core reset
    mme_reset_sync u_reset_core_router (
        .clk      (clk_rtr),
        .rst_in_n (rst_core_n),
        .test_mode(test_mode),
        .rst_out_n(core_rtr_rst_n)
    );

    assign link_rst_n = core_rst_n & rtr_core_rst_n;
    assign rtr_link_rst_n = rtr_rst_n & core_rtr_rst_n;

    // Memories
    mme_sram_512x32 u_coef [LANES-1:0] (
        .clk       (clk_core),
        .rd_en     (coef_rd_en),
        .rd_addr   (coef_rd_addr),
        .rd_data   (coef_rdata),
        .eng_en    (1'b0),
        .eng_sel   (1'b0),
        .eng_we    (1'b0),
        .eng_addr  (9'd0),
        .eng_wdata (32'd0),
        .host_en   (coef_host_en),
        .host_we   (host_we),
        .host_addr (host_addr),
        .host_wdata(host_wdata),
        .host_gnt  (coef_host_gnt),
        .rw_rdata  (coef_rw_rdata)
    );

    mme_sram_256x32 u_state (
        .clk       (clk_core),
        .rd_en     (state_rd_en),
        .rd_addr   (state_rd_addr),
        .rd_data   (state_rd_data),
        .eng_en    (state_eng_en),
        .eng_sel   (state_eng_sel),
        .eng_we    (state_eng_we),
        .eng_addr  (state_eng_addr),
        .eng_wdata (state_eng_wdata),
        .host_en   (state_host_en),
        .host_we   (host_we),
        .host_addr (host_addr[7:0]),
        .host_wdata(host_wdata),
        .host_gnt  (state_host_gnt),
        .rw_rdata  (state_rw_rdata)
    );

    mme_sram_256x32 u_sine (
        .clk       (clk_core),
        .rd_en     (sin_rd_en),
        .rd_addr   (sin_rd_addr),
        .rd_data   (sin_rd_data),
        .eng_en    (sin_en),
        .eng_sel   (sin_sel),
        .eng_we    (1'b0),
        .eng_addr  (sin_addr),
        .eng_wdata (32'd0),
        .host_en   (sine_host_en),
        .host_we   (host_we),
        .host_addr (host_addr[7:0]),
        .host_wdata(host_wdata),
        .host_gnt  (sine_host_gnt),
        .rw_rdata  (sine_rw_rdata)
    );

    mme_sram_256x32 u_satcurve (
        .clk       (clk_core),
        .rd_en     (sat_rd_en),
        .rd_addr   (sat_rd_addr),
        .rd_data   (sat_rd_data),
        .eng_en    (1'b0),
        .eng_sel   (1'b0),
        .eng_we    (1'b0),
        .eng_addr  (8'd0),
        .eng_wdata (32'd0),
        .host_en   (satcurve_host_en),
        .host_we   (host_we),
        .host_addr (host_addr[7:0]),
        .host_wdata(host_wdata),
        .host_gnt  (satcurve_host_gnt),
        .rw_rdata  (satcurve_rw_rdata)
    );

    // Solver links
    mme_link_in u_link_in (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .sol_in_valid (sol_in_valid),
        .sol_in_ready (sol_in_ready),
        .sol_in_data  (sol_in_data),
        .flit_valid   (flit_valid),
        .flit_data    (flit_data),
        .flit_take    (flit_take),
        .accept_ok    (accept_ok)
    );

    mme_link_out u_link_out (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .flit_in_valid(inj_valid),
        .flit_in_data (inj_data),
        .sol_out_valid(sol_out_valid),
        .sol_out_ready(sol_out_ready),
        .sol_out_data (sol_out_data),
        .queued       (queued)
    );

    // Sequencer
    mme_sequencer #(
        .LANES(LANES)
    ) u_sequencer (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .rst_sync_n      (core_sync_rst_n),
        .flit_valid      (flit_valid),
        .flit_data       (flit_data),
        .flit_take       (flit_take),
        .accept_ok       (accept_ok),
        .queued          (queued),
        .start           (start),
        .start_machine   (start_machine),
        .start_kind      (),
        .start_page      (),
        .st_valid        (st_valid),
        .st_word         (st_word),
        .st_data         (st_data),
        .vd              (vd),
        .vq              (vq),
        .dq_valid        (dq_valid),
        .mech_valid      (mech_valid),
        .mech_machine    (mech_machine),
        .theta_new       (theta_new),
        .omega_new       (omega_new),
        .te_new          (te_new),
        .ksat_valid      (ksat_valid),
        .ksat_machine    (ksat_machine),
        .ksat_word       (ksat_word),
        .run             (run),
        .kind            (kind),
        .page_req        (page_req),
        .page_pending    (page_pending),
        .active_page     (active_page),
        .busy            (busy),
        .m15_done        (m15_done),
        .coef_rd_en      (coef_rd_en),
        .coef_rd_addr    (coef_rd_addr),
        .lane_valid      (lane_valid),
        .lane_slot       (lane_slot),
        .dbus            (dbus),
        .qbus            (qbus),
        .preload         (preload),
        .res_valid       (res_valid),
        .res_dest        (res_dest),
        .res_st          (res_st),
        .rd_en           (state_rd_en),
        .rd_addr         (state_rd_addr),
        .rd_data         (state_rd_data),
        .eng_en          (state_eng_en),
        .eng_sel         (state_eng_sel),
        .eng_we          (state_eng_we),
        .eng_addr        (state_eng_addr),
        .eng_wdata       (state_eng_wdata)
    );

    // Lanes
    mme_lane u_lane [LANES-1:0] (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .coef      (coef_rdata),
        .coef_valid(lane_valid),
        .dbus      (dbus),
        .qbus      (qbus),
        .preload   (preload),
        .res_valid (res_valid),
        .res_dest  (res_dest),
        .res_op    (res_op),
        .res_st    (res_st)
    );

    // Transforms, mechanical and saturation units
    mme_transform_fwd u_transform_fwd (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .start      (start),
        .flit_data  (flit_data[71:0]),
        .st_valid   (st_valid),
        .st_word    (st_word),
        .st_data    (st_data),
        .sin_rd_en  (sin_rd_en),
        .sin_rd_addr(sin_rd_addr),
        .sin_rd_data(sin_rd_data),
        .vd         (vd),
        .vq         (vq),
        .dq_valid   (dq_valid)
    );

    mme_mechanical #(
        .LANES(LANES)
    ) u_mechanical (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .start           (start),
        .start_machine   (start_machine),
        .st_valid        (st_valid),
        .st_word         (st_word),
        .st_data         (st_data),
        .res_valid       (res_valid),
        .res_dest        (res_dest),
        .res_op          (res_op),
        .res_st          (res_st),
        .lane5_coef      (coef_rdata[32*5 +: 32]),
        .lane5_slot      (lane_slot),
        .lane5_coef_valid(lane_valid),
        .theta_pred      (theta_pred),
        .theta_pred_valid(theta_pred_valid),
        .mech_valid      (mech_valid),
        .mech_machine    (mech_machine),
        .theta_new       (theta_new),
        .omega_new       (omega_new),
        .te_new          (te_new)
    );

    mme_saturation #(
        .LANES(LANES)
    ) u_saturation (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .start        (start),
        .start_machine(start_machine),
        .satsel       (satsel),
        .res_valid    (res_valid),
        .res_dest     (res_dest),
        .res_op       (res_op),
        .res_st       (res_st),
        .sat_rd_en    (sat_rd_en),
        .sat_rd_addr  (sat_rd_addr),
        .sat_rd_data  (sat_rd_data),
        .ksat_valid   (ksat_valid),
        .ksat_machine (ksat_machine),
        .ksat_word    (ksat_word)
    );

    mme_transform_inv #(
        .LANES(LANES)
    ) u_transform_inv (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .rst_sync_n      (core_sync_rst_n),
        .scan_en         (scan_en),
        .start           (start),
        .start_machine   (start_machine),
        .res_valid       (res_valid),
        .res_dest        (res_dest),
        .res_op          (res_op),
        .res_st          (res_st),
        .theta_pred      (theta_pred),
        .theta_pred_valid(theta_pred_valid),
        .sin_en          (sin_en),
        .sin_sel         (sin_sel),
        .sin_addr        (sin_addr),
        .sin_rdata       (sine_rw_rdata),
        .flit_valid      (inj_valid),
        .flit_data       (inj_data)
    );

    // Configuration and monitor packets
    mme_config #(
        .LANES(LANES)
    ) u_config (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .rst_sync_n       (core_sync_rst_n),
        .rtr_rst_n        (rtr_core_rst_n),
        .scan_en          (scan_en),
        .in_rd_en         (in_rd_en),
        .in_flush         (in_flush),
        .in_rd_data       (in_rd_data),
        .in_empty         (in_empty),
        .core_ready       (core_ready),
        .core_ready_echo  (core_ready_echo_core),
        .resp_valid       (resp_valid),
        .resp_data        (resp_data),
        .resp_first       (resp_first),
        .resp_last        (resp_last),
        .resp_ready       (resp_ready),
        .run              (run),
        .monitor_en       (monitor_en),
        .kind             (kind),
        .satsel           (satsel),
        .page_req         (page_req),
        .page_pending     (page_pending),
        .active_page      (active_page),
        .busy             (busy),
        .m15_done         (m15_done),
        .status           (status),
        .steps            (steps),
        .ctrl             (ctrl),
        .host_we          (host_we),
        .host_addr        (host_addr),
        .host_wdata       (host_wdata),
        .coef_host_en     (coef_host_en),
        .coef_host_gnt    (coef_host_gnt),
        .coef_rw_rdata    (coef_rw_rdata),
        .state_host_en    (state_host_en),
        .state_host_gnt   (state_host_gnt),
        .state_rw_rdata   (state_rw_rdata),
        .sine_host_en     (sine_host_en),
        .sine_host_gnt    (sine_host_gnt),
        .sine_rw_rdata    (sine_rw_rdata),
        .satcurve_host_en (satcurve_host_en),
        .satcurve_host_gnt(satcurve_host_gnt),
        .satcurve_rw_rdata(satcurve_rw_rdata)
    );

    mme_monitor u_monitor (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .rtr_rst_n  (rtr_core_rst_n),
        .resp_valid (resp_valid),
        .resp_data  (resp_data),
        .resp_first (resp_first),
        .resp_last  (resp_last),
        .resp_ready (resp_ready),
        .monitor_en (monitor_en),
        .m15_done   (m15_done),
        .status     (status),
        .steps      (steps),
        .ctrl       (ctrl),
        .wr_en      (out_wr_en),
        .wr_data    (out_wr_data),
        .wr_commit  (out_wr_commit),
        .wr_rollback(out_wr_rollback),
        .wr_free    (out_wr_free)
    );

    // Clock crossing. Either reset empties the inbound FIFO in both domains,
    // since the core discards the words in it after a core reset anyway.
    mme_async_fifo #(
        .WIDTH(33),
        .DEPTH(8)
    ) u_fifo_in (
        .wr_clk     (clk_rtr),
        .wr_rst_n   (rtr_link_rst_n),
        .wr_en      (in_wr_en),
        .wr_data    (in_wr_data),
        .wr_commit  (1'b1),
        .wr_rollback(1'b0),
        .wr_free    (in_wr_free),
        .rd_clk     (clk_core),
        .rd_rst_n   (link_rst_n),
        .rd_en      (in_rd_en),
        .rd_data    (in_rd_data),
        .rd_empty   (in_empty),
        .rd_flush   (in_flush)
    );

    // Take the packer's writes through two registers, because a core reset
    // clears the packer at any moment and the committed pointer must survive it
    mme_async_fifo #(
        .WIDTH     (33),
        .DEPTH     (8),
        .WRITE_SYNC(1'b1)
    ) u_fifo_out (
        .wr_clk     (clk_core),
        .wr_rst_n   (rtr_core_rst_n),
        .wr_en      (out_wr_en),
        .wr_data    (out_wr_data),
        .wr_commit  (out_wr_commit),
        .wr_rollback(out_wr_rollback),
        .wr_free    (out_wr_free),
        .rd_clk     (clk_rtr),
        .rd_rst_n   (rtr_rst_n),
        .rd_en      (out_rd_en),
        .rd_data    (out_rd_data),
        .rd_empty   (out_empty),
        .rd_flush   (1'b0)
    );

    // Core ready flag, out and back. The router side's copy clears at once on
    // either reset.
    mme_sync u_sync_core_ready (
        .clk  (clk_rtr),
        .rst_n(rtr_link_rst_n),
        .d    (core_ready),
        .q    (core_ready_rtr)
    );

    // Reset the returned copy with the router reset alone, so that a core reset
    // never reads a low echo while the router side may still be accepting words.
    mme_sync u_sync_core_ready_echo (
        .clk  (clk_core),
        .rst_n(rtr_core_rst_n),
        .d    (core_ready_echo),
        .q    (core_ready_echo_core)
    );

    // Router port
    mme_router_port u_router_port (
        .clk            (clk_rtr),
        .rst_n          (rtr_rst_n),
        .ready_rst_n    (rtr_link_rst_n),
        .rtr_in_valid   (rtr_in_valid),
        .rtr_in_ready   (rtr_in_ready),
        .rtr_in_data    (rtr_in_data),
        .rtr_out_valid  (rtr_out_valid),
        .rtr_out_ready  (rtr_out_ready),
        .rtr_out_data   (rtr_out_data),
        .wr_en          (in_wr_en),
        .wr_data        (in_wr_data),
        .wr_free        (in_wr_free),
        .rd_en          (out_rd_en),
        .rd_data        (out_rd_data),
        .rd_empty       (out_empty),
        .core_ready_sync(core_ready_rtr),
        .core_ready_echo(core_ready_echo)
    );

endmodule
