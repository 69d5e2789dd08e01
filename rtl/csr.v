module csr #(
    parameter NUM_OUTPUTS = 4
) (
    input                        clk,
    input                        rst_n,
    input                        rst_dp_n,
    input                        test_enable,
    input                        acc_req,
    input                        acc_we,
    input  [15:0]                acc_addr,
    input  [31:0]                acc_wdata,
    output                       acc_ack,
    output [31:0]                acc_rdata,
    output                       hsync_high,
    output                       vsync_high,
    input                        ev_packet,
    input                        ev_corrected,
    input                        ev_dropped,
    input                        ev_logged,
    output                       log_enable,
    output                       log_dropped,
    output [7:0]                 log_type,
    output [7:0]                 log_mask,
    output                       log_clear,
    input  [3:0]                 log_next,
    input  [4:0]                 log_count,
    output                       log_rd_req,
    output [6:0]                 log_rd_addr,
    input                        log_rd_ack,
    input  [31:0]                log_rd_data,
    output [NUM_OUTPUTS-1:0]     ed_sel,
    output                       ed_we,
    output [11:0]                ed_addr,
    output [31:0]                ed_wdata,
    input  [NUM_OUTPUTS-1:0]     ed_ack,
    input  [NUM_OUTPUTS*32-1:0]  ed_rdata,
    input  [NUM_OUTPUTS-1:0]     kept_full_irq,
    input                        bist_active,
    input                        bist_done_pulse,
    input  [3*NUM_OUTPUTS+2:0]   bist_result,
    input                        bist_done,
    input                        bist_fail,
    output                       irq
);

    localparam RESULT_BITS = 3 * NUM_OUTPUTS + 3;

    // address decode
    wire       page_global = (acc_addr[15:8] == 8'h00);
    wire       page_log = (acc_addr[15:10] == 6'd0) && acc_addr[9];
    wire [3:0] window = acc_addr[15:12];
    wire [3:0] word = acc_addr[5:2];

    wire [NUM_OUTPUTS-1:0] window_select;

    genvar g;

    generate
        for (g = 0; g < NUM_OUTPUTS; g = g + 1) begin : g_window
            assign window_select[g] = (window == g + 1);
        end
    endgenerate

    wire in_window = |window_select;

    wire block_regs = page_global && (acc_addr[7:6] == 2'd1);

    wire hit_ctrl = block_regs && word == 4'd0;
    wire hit_irq_status = block_regs && word == 4'd1;
    wire hit_irq_enable = block_regs && word == 4'd2;
    wire hit_drop_count = block_regs && word == 4'd3;
    wire hit_corrected_count = block_regs && word == 4'd4;
    wire hit_packet_count = block_regs && word == 4'd5;
    wire hit_log_ctrl = block_regs && word == 4'd6;
    wire hit_log_status = block_regs && word == 4'd7;
    wire hit_bist_result = block_regs && word == 4'd8;

    // access sequencing
    reg                    busy;
    reg                    forwarded;
    reg                    ack_q;
    reg [31:0]             rdata_q;
    reg                    log_rd_req_q;
    reg [NUM_OUTPUTS-1:0]  ed_sel_q;

    wire access_enable = acc_req | busy | ack_q | log_rd_req_q | (|ed_sel_q);
    wire access_clk;

    clock_gate u_access_gate (
        .clk         (clk),
        .enable      (access_enable),
        .test_enable (test_enable),
        .gated_clk   (access_clk)
    );

    wire active = (acc_req | busy) & ~bist_active;
    wire local_access = active & ~forwarded & ~(page_log & ~acc_we) & ~in_window;
    wire write_strobe = local_access & acc_we;

    reg [31:0] local_rdata;
    reg [31:0] editor_rdata;

    integer k;

    always @(*) begin
        editor_rdata = 32'd0;
        for (k = 0; k < NUM_OUTPUTS; k = k + 1) begin
            if (ed_ack[k])
                editor_rdata = editor_rdata | ed_rdata[32*k +: 32];
        end
    end

    always @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            forwarded <= 1'b0;
            ack_q <= 1'b0;
            rdata_q <= 32'd0;
            log_rd_req_q <= 1'b0;
            ed_sel_q <= {NUM_OUTPUTS{1'b0}};
        end else begin
            ack_q <= 1'b0;
            if (acc_req)
                busy <= 1'b1;
            if (local_access) begin
                ack_q <= 1'b1;
                rdata_q <= acc_we ? 32'd0 : local_rdata;
                busy <= 1'b0;
            end else if (active && !forwarded) begin
                forwarded <= 1'b1;
                if (page_log)
                    log_rd_req_q <= 1'b1;
                ed_sel_q <= window_select;
            end else if (log_rd_req_q && log_rd_ack) begin
                ack_q <= 1'b1;
                rdata_q <= log_rd_data;
                log_rd_req_q <= 1'b0;
                forwarded <= 1'b0;
                busy <= 1'b0;
            end else if (|(ed_sel_q & ed_ack)) begin
                ack_q <= 1'b1;
                rdata_q <= acc_we ? 32'd0 : editor_rdata;
                ed_sel_q <= {NUM_OUTPUTS{1'b0}};
                forwarded <= 1'b0;
                busy <= 1'b0;
            end
        end
    end

    assign acc_ack = ack_q;
    assign acc_rdata = rdata_q;
    assign log_rd_req = log_rd_req_q;
    assign log_rd_addr = acc_addr[8:2];
    assign ed_sel = ed_sel_q;
    assign ed_we = acc_we;
    assign ed_addr = acc_addr[11:0];
    assign ed_wdata = acc_wdata;

    // configuration, kept through bist
    reg [1:0]             ctrl;
    reg [2:0]             enable_global;
    reg [NUM_OUTPUTS-1:0] enable_kept;
    reg                   log_enable_q;
    reg                   log_dropped_q;
    reg [7:0]             log_type_q;
    reg [7:0]             log_mask_q;
    reg                   status_bist;
    reg                   log_clear_q;

    wire config_enable = acc_req | busy | log_clear_q;
    wire config_clk;

    clock_gate u_config_gate (
        .clk         (clk),
        .enable      (config_enable),
        .test_enable (test_enable),
        .gated_clk   (config_clk)
    );

    always @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl <= 2'b11;
            enable_global <= 3'd0;
            enable_kept <= {NUM_OUTPUTS{1'b0}};
            log_enable_q <= 1'b0;
            log_dropped_q <= 1'b0;
            log_type_q <= 8'd0;
            log_mask_q <= 8'd0;
            log_clear_q <= 1'b0;
        end else begin
            log_clear_q <= write_strobe & hit_log_status;
            if (write_strobe && hit_ctrl)
                ctrl <= acc_wdata[1:0];
            if (write_strobe && hit_irq_enable) begin
                enable_global <= acc_wdata[2:0];
                enable_kept <= acc_wdata[8 +: NUM_OUTPUTS];
            end
            if (write_strobe && hit_log_ctrl) begin
                log_enable_q <= acc_wdata[0];
                log_dropped_q <= acc_wdata[1];
                log_type_q <= acc_wdata[15:8];
                log_mask_q <= acc_wdata[23:16];
            end
        end
    end

    assign hsync_high = ctrl[0];
    assign vsync_high = ctrl[1];
    assign log_enable = log_enable_q;
    assign log_dropped = log_dropped_q;
    assign log_type = log_type_q;
    assign log_mask = log_mask_q;
    assign log_clear = log_clear_q;

    // interrupt status
    // an event in the clearing clock stays set
    wire                   clear_status = write_strobe & hit_irq_status;
    reg [1:0]              status_capture;
    reg [NUM_OUTPUTS-1:0]  status_kept;

    // status and counter clock
    wire event_enable = acc_req | busy | bist_done_pulse | ev_packet | ev_corrected | ev_dropped | ev_logged | (|kept_full_irq);
    wire event_clk;

    clock_gate u_event_gate (
        .clk         (clk),
        .enable      (event_enable),
        .test_enable (test_enable),
        .gated_clk   (event_clk)
    );

    always @(posedge event_clk or negedge rst_n) begin
        if (!rst_n)
            status_bist <= 1'b0;
        else if (bist_done_pulse)
            status_bist <= 1'b1;
        else if (clear_status && acc_wdata[2])
            status_bist <= 1'b0;
    end

    always @(posedge event_clk or negedge rst_dp_n) begin
        if (!rst_dp_n) begin
            status_capture <= 2'd0;
            status_kept <= {NUM_OUTPUTS{1'b0}};
        end else begin
            status_capture <= (status_capture & ~({2{clear_status}} & acc_wdata[1:0])) | {ev_logged, ev_dropped};
            status_kept <= (status_kept & ~({NUM_OUTPUTS{clear_status}} & acc_wdata[8 +: NUM_OUTPUTS])) | kept_full_irq;
        end
    end

    wire [2:0] status_global = {status_bist, status_capture};

    reg irq_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            irq_q <= 1'b0;
        else
            irq_q <= |(status_global & enable_global) | |(status_kept & enable_kept);
    end

    assign irq = irq_q;

    // packet counters
    reg [15:0] drop_count;
    reg [15:0] corrected_count;
    reg [15:0] packet_count;

    always @(posedge event_clk or negedge rst_dp_n) begin
        if (!rst_dp_n) begin
            drop_count <= 16'd0;
            corrected_count <= 16'd0;
            packet_count <= 16'd0;
        end else begin
            if (write_strobe && hit_drop_count)
                drop_count <= 16'd0;
            else if (ev_dropped && drop_count != 16'hffff)
                drop_count <= drop_count + 16'd1;
            if (write_strobe && hit_corrected_count)
                corrected_count <= 16'd0;
            else if (ev_corrected && corrected_count != 16'hffff)
                corrected_count <= corrected_count + 16'd1;
            if (write_strobe && hit_packet_count)
                packet_count <= 16'd0;
            else if (ev_packet && packet_count != 16'hffff)
                packet_count <= packet_count + 16'd1;
        end
    end

    // read mux
    always @(*) begin
        local_rdata = 32'd0;
        if (hit_ctrl)
            local_rdata[1:0] = ctrl;
        if (hit_irq_status) begin
            local_rdata[2:0] = status_global;
            local_rdata[8 +: NUM_OUTPUTS] = status_kept;
        end
        if (hit_irq_enable) begin
            local_rdata[2:0] = enable_global;
            local_rdata[8 +: NUM_OUTPUTS] = enable_kept;
        end
        if (hit_drop_count)
            local_rdata[15:0] = drop_count;
        if (hit_corrected_count)
            local_rdata[15:0] = corrected_count;
        if (hit_packet_count)
            local_rdata[15:0] = packet_count;
        if (hit_log_ctrl)
            local_rdata = {8'd0, log_mask_q, log_type_q, 6'd0, log_dropped_q, log_enable_q};
        if (hit_log_status)
            local_rdata[8:0] = {log_count, log_next};
        if (hit_bist_result) begin
            local_rdata[RESULT_BITS-1:0] = bist_result;
            local_rdata[30] = bist_done;
            local_rdata[31] = bist_fail;
        end
    end

endmodule
