// The number of outputs comes from the define VRPT_NUM_OUTPUTS, 5 where it is absent, so that
// each part's design file chooses it without overriding a parameter.
`ifndef VRPT_NUM_OUTPUTS
`define VRPT_NUM_OUTPUTS 5
`endif

module vychegda_rpt #(
    parameter NUM_OUTPUTS = `VRPT_NUM_OUTPUTS
) (
    input                        clk,
    input                        rst_n,
    input  [59:0]                rx_data,
    output [60*NUM_OUTPUTS-1:0]  tx_data,
    input  [32*NUM_OUTPUTS-1:0]  aud_data,
    input  [NUM_OUTPUTS-1:0]     aud_valid,
    output [NUM_OUTPUTS-1:0]     aud_ready,
    input                        clk_reg,
    input                        rst_reg_n,
    input                        reg_req,
    input                        reg_we,
    input  [15:0]                reg_addr,
    input  [31:0]                reg_wdata,
    output                       reg_ack,
    output [31:0]                reg_rdata,
    output                       reg_irq,
    input                        test_mode,
    input                        scan_en,
    input  [31:0]                scan_in,
    output [31:0]                scan_out,
    input                        mbist_start,
    output                       mbist_done,
    output                       mbist_fail
);

    localparam RESULT_BITS = 3 * NUM_OUTPUTS + 3;

    wire rst_cfg_n;
    wire rst_dp_n;
    wire rst_reg_sync_n;

    wire hsync_high;
    wire vsync_high;

    // bist bus
    wire                   bist_active;
    wire                   bist_en;
    wire                   bist_men;
    wire                   bist_wen;
    wire                   bist_ren;
    wire                   bist_port_b;
    wire [7:0]             bist_addr;
    wire                   bist_data;
    wire                   bist_clear;
    wire [RESULT_BITS-1:0] macro_fail;
    wire [RESULT_BITS-1:0] bist_result;
    wire                   bist_done_pulse;

    reset_gen u_resets (
        .clk            (clk),
        .clk_reg        (clk_reg),
        .rst_n          (rst_n),
        .rst_reg_n      (rst_reg_n),
        .test_mode      (test_mode),
        .bist_active    (bist_active),
        .rst_cfg_n      (rst_cfg_n),
        .rst_dp_n       (rst_dp_n),
        .rst_reg_sync_n (rst_reg_sync_n)
    );

    // data-path reset by region
    // each region is released by a register of its own, one clock after
    // rst_dp_n, so the recovery paths of its tree start at a clock edge and
    // not behind the BIST flag and the reset gate
    wire rst_west_n;
    wire rst_spine_n;

    reset_release u_rst_west (
        .clk           (clk),
        .rst_async_n   (rst_dp_n),
        .test_mode     (test_mode),
        .rst_release_n (rst_west_n)
    );

    reset_release u_rst_spine (
        .clk           (clk),
        .rst_async_n   (rst_dp_n),
        .test_mode     (test_mode),
        .rst_release_n (rst_spine_n)
    );

    // receive side
    wire [63:0] dl_word;
    wire [7:0]  dl_events;
    wire [1:0]  cap_valid;
    wire [1:0]  cap_start;
    wire [23:0] cap_data;
    wire [5:0]  cap_flag;

    rx_frontend u_frontend (
        .clk        (clk),
        .rst_n      (rst_west_n),
        .rx_data    (rx_data),
        .hsync_high (hsync_high),
        .vsync_high (vsync_high),
        .dl_word    (dl_word),
        .dl_events  (dl_events),
        .cap_valid  (cap_valid),
        .cap_start  (cap_start),
        .cap_data   (cap_data),
        .cap_flag   (cap_flag)
    );

    wire        bus_valid;
    wire [31:0] bus_word;
    wire        ev_packet;
    wire        ev_corrected;
    wire        ev_dropped;
    wire        ev_logged;
    wire        log_enable;
    wire        log_dropped;
    wire [7:0]  log_type;
    wire [7:0]  log_mask;
    wire        log_clear;
    wire [3:0]  log_next;
    wire [4:0]  log_count;
    wire        log_rd_req;
    wire [6:0]  log_rd_addr;
    wire        log_rd_ack;
    wire [31:0] log_rd_data;

    pkt_capture u_capture (
        .clk          (clk),
        .rst_n        (rst_west_n),
        .rst_cfg_n    (rst_cfg_n),
        .test_enable  (scan_en),
        .cap_valid    (cap_valid),
        .cap_start    (cap_start),
        .cap_data     (cap_data),
        .cap_flag     (cap_flag),
        .bus_valid    (bus_valid),
        .bus_word     (bus_word),
        .ev_packet    (ev_packet),
        .ev_corrected (ev_corrected),
        .ev_dropped   (ev_dropped),
        .ev_logged    (ev_logged),
        .log_enable   (log_enable),
        .log_dropped  (log_dropped),
        .log_type     (log_type),
        .log_mask     (log_mask),
        .log_clear    (log_clear),
        .log_next     (log_next),
        .log_count    (log_count),
        .log_rd_req   (log_rd_req),
        .log_rd_addr  (log_rd_addr),
        .log_rd_ack   (log_rd_ack),
        .log_rd_data  (log_rd_data),
        .bist_en      (bist_en),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_port_b  (bist_port_b),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_clear   (bist_clear),
        .bist_fail    (macro_fail[2])
    );

    wire [NUM_OUTPUTS*52-1:0] stream_word;
    wire [NUM_OUTPUTS*8-1:0]  stream_events;
    wire [NUM_OUTPUTS-1:0]    stream_live;

    delay_line #(
        .NUM_OUTPUTS (NUM_OUTPUTS)
    ) u_delay (
        .clk         (clk),
        .rst_n       (rst_west_n),
        .rst_cfg_n   (rst_cfg_n),
        .wr_word     (dl_word),
        .wr_events   (dl_events),
        .out_word    (stream_word),
        .out_events  (stream_events),
        .out_live    (stream_live),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_port_b (bist_port_b),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_clear  (bist_clear),
        .bist_fail   (macro_fail[1:0])
    );

    wire [NUM_OUTPUTS-1:0]    editor_bus_valid;
    wire [NUM_OUTPUTS*32-1:0] editor_bus_word;

    pipe_bus #(
        .NUM_OUTPUTS (NUM_OUTPUTS)
    ) u_bus_fanout (
        .clk         (clk),
        .rst_n       (rst_spine_n),
        .test_enable (scan_en),
        .in_valid    (bus_valid),
        .in_word     (bus_word),
        .out_valid   (editor_bus_valid),
        .out_word    (editor_bus_word)
    );

    // register access
    wire                      acc_req;
    wire                      acc_we;
    wire [15:0]               acc_addr;
    wire [31:0]               acc_wdata;
    wire                      acc_ack;
    wire [31:0]               acc_rdata;
    wire                      irq;
    wire [NUM_OUTPUTS-1:0]    ed_sel;
    wire                      ed_we;
    wire [11:0]               ed_addr;
    wire [31:0]               ed_wdata;
    wire [NUM_OUTPUTS-1:0]    ed_ack;
    wire [NUM_OUTPUTS*32-1:0] ed_rdata;
    wire [NUM_OUTPUTS-1:0]    kept_full_irq;

    reg_if #(
        .NUM_OUTPUTS (NUM_OUTPUTS)
    ) u_regif (
        .clk_reg         (clk_reg),
        .rst_reg_n       (rst_reg_sync_n),
        .reg_req         (reg_req),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .reg_irq         (reg_irq),
        .clk             (clk),
        .rst_n           (rst_cfg_n),
        .rst_clk_async_n (rst_n),
        .acc_req         (acc_req),
        .acc_we          (acc_we),
        .acc_addr        (acc_addr),
        .acc_wdata       (acc_wdata),
        .acc_ack         (acc_ack),
        .acc_rdata       (acc_rdata),
        .irq             (irq),
        .bist_active     (bist_active)
    );

    csr #(
        .NUM_OUTPUTS (NUM_OUTPUTS)
    ) u_csr (
        .clk             (clk),
        .rst_n           (rst_cfg_n),
        .rst_dp_n        (rst_west_n),
        .test_enable     (scan_en),
        .acc_req         (acc_req),
        .acc_we          (acc_we),
        .acc_addr        (acc_addr),
        .acc_wdata       (acc_wdata),
        .acc_ack         (acc_ack),
        .acc_rdata       (acc_rdata),
        .hsync_high      (hsync_high),
        .vsync_high      (vsync_high),
        .ev_packet       (ev_packet),
        .ev_corrected    (ev_corrected),
        .ev_dropped      (ev_dropped),
        .ev_logged       (ev_logged),
        .log_enable      (log_enable),
        .log_dropped     (log_dropped),
        .log_type        (log_type),
        .log_mask        (log_mask),
        .log_clear       (log_clear),
        .log_next        (log_next),
        .log_count       (log_count),
        .log_rd_req      (log_rd_req),
        .log_rd_addr     (log_rd_addr),
        .log_rd_ack      (log_rd_ack),
        .log_rd_data     (log_rd_data),
        .ed_sel          (ed_sel),
        .ed_we           (ed_we),
        .ed_addr         (ed_addr),
        .ed_wdata        (ed_wdata),
        .ed_ack          (ed_ack),
        .ed_rdata        (ed_rdata),
        .kept_full_irq   (kept_full_irq),
        .bist_active     (bist_active),
        .bist_done_pulse (bist_done_pulse),
        .bist_result     (bist_result),
        .bist_done       (mbist_done),
        .bist_fail       (mbist_fail),
        .irq             (irq)
    );

    mbist #(
        .NUM_OUTPUTS (NUM_OUTPUTS)
    ) u_mbist (
        .clk         (clk),
        .rst_n       (rst_cfg_n),
        .test_enable (scan_en),
        .start_async (mbist_start),
        .bist_active (bist_active),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_port_b (bist_port_b),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_clear  (bist_clear),
        .macro_fail  (macro_fail),
        .done        (mbist_done),
        .fail        (mbist_fail),
        .result      (bist_result),
        .done_pulse  (bist_done_pulse)
    );

    // output editors
    genvar k;

    generate
        for (k = 0; k < NUM_OUTPUTS; k = k + 1) begin : g_out
            wire rst_band_n;

            reset_release u_rst_band (
                .clk           (clk),
                .rst_async_n   (rst_dp_n),
                .test_mode     (test_mode),
                .rst_release_n (rst_band_n)
            );

            tx_editor #(
                .INDEX (k)
            ) u_editor (
                .clk           (clk),
                .rst_n         (rst_band_n),
                .rst_cfg_n     (rst_cfg_n),
                .stream_word   (stream_word[52*k +: 52]),
                .stream_events (stream_events[8*k +: 8]),
                .stream_live   (stream_live[k]),
                .bus_valid     (editor_bus_valid[k]),
                .bus_word      (editor_bus_word[32*k +: 32]),
                .aud_data      (aud_data[32*k +: 32]),
                .aud_valid     (aud_valid[k]),
                .aud_ready     (aud_ready[k]),
                .hsync_high    (hsync_high),
                .vsync_high    (vsync_high),
                .reg_sel       (ed_sel[k]),
                .reg_we        (ed_we),
                .reg_addr      (ed_addr),
                .reg_wdata     (ed_wdata),
                .reg_ack       (ed_ack[k]),
                .reg_rdata     (ed_rdata[32*k +: 32]),
                .kept_full_irq (kept_full_irq[k]),
                .tx_data       (tx_data[60*k +: 60]),
                .test_enable   (scan_en),
                .bist_en       (bist_en),
                .bist_men      (bist_men),
                .bist_wen      (bist_wen),
                .bist_ren      (bist_ren),
                .bist_port_b   (bist_port_b),
                .bist_addr     (bist_addr),
                .bist_data     (bist_data),
                .bist_clear    (bist_clear),
                .bist_fail     (macro_fail[3*k+3 +: 3])
            );
        end
    endgenerate

    // chains are stitched in layout
    assign scan_out = 32'd0;

endmodule
