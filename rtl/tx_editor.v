module tx_editor #(
    parameter INDEX = 0
) (
    input         clk,
    input         rst_n,
    input         rst_cfg_n,
    input  [51:0] stream_word,
    input  [7:0]  stream_events,
    input         stream_live,
    input         bus_valid,
    input  [31:0] bus_word,
    input  [31:0] aud_data,
    input         aud_valid,
    output        aud_ready,
    input         hsync_high,
    input         vsync_high,
    input         reg_sel,
    input         reg_we,
    input  [11:0] reg_addr,
    input  [31:0] reg_wdata,
    output        reg_ack,
    output [31:0] reg_rdata,
    output        kept_full_irq,
    output [59:0] tx_data,
    input         test_enable,
    input         bist_en,
    input         bist_men,
    input         bist_wen,
    input         bist_ren,
    input         bist_port_b,
    input  [7:0]  bist_addr,
    input         bist_data,
    input         bist_clear,
    output [2:0]  bist_fail
);

    // register decode
    reg         ack_q;
    reg  [31:0] rdata_q;
    reg         host_request_q;

    wire        access_start = reg_sel & ~ack_q & ~host_request_q;
    wire        host_window = (reg_addr[11:9] == 3'b100);
    wire        local_page = (reg_addr[11:6] == 6'd0);
    wire        rule_page = (reg_addr[11:6] == 6'd1);
    wire [3:0]  local_index = reg_addr[5:2];
    wire        local_write = access_start & reg_we & local_page;
    wire        default_select = local_page & (local_index == 4'd5);
    wire        rule_write = access_start & reg_we & (rule_page | default_select);
    wire [4:0]  rule_index = rule_page ? {1'b0, reg_addr[5:2]} : 5'd16;

    // OUT_CTRL
    reg  [7:0]  gcp_sb0;
    reg  [7:0]  gcp_sb1;
    wire        control_clk;

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (local_write && local_index == 4'd0),
        .test_enable (test_enable),
        .gated_clk   (control_clk)
    );

    always @(posedge control_clk or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            gcp_sb0 <= 8'd0;
            gcp_sb1 <= 8'd0;
        end else begin
            gcp_sb0 <= reg_wdata[15:8];
            gcp_sb1 <= reg_wdata[23:16];
        end
    end

    // rule table on word 0 of every bus packet
    wire [31:0] rule_rdata;
    wire [1:0]  rule_action;
    wire [3:0]  rule_slot;

    rule_table u_rules (
        .clk          (clk),
        .rst_n        (rst_cfg_n),
        .test_enable  (test_enable),
        .write_enable (rule_write),
        .write_index  (rule_index),
        .write_data   (reg_wdata),
        .read_index   (rule_index),
        .read_data    (rule_rdata),
        .packet_type  (bus_word[7:0]),
        .action       (rule_action),
        .slot         (rule_slot)
    );

    // rule result registered off the bus path
    reg       rule_valid_q;
    reg [1:0] rule_action_q;
    reg [3:0] rule_slot_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rule_valid_q <= 1'b0;
            rule_action_q <= 2'd0;
            rule_slot_q <= 4'd0;
        end else begin
            rule_valid_q <= bus_valid & bus_word[31];
            rule_action_q <= rule_action;
            rule_slot_q <= rule_slot;
        end
    end

    wire replace = rule_valid_q & (rule_action_q == 2'd2);

    // kept buffer
    wire [15:0] kept_drop_count;
    wire [5:0]  kept_count;
    wire        take_kept;
    wire        kept_read_start;
    wire        kept_read_accept;
    wire        kept_land;
    wire        kept_land_accept;
    wire [2:0]  kept_land_word;
    wire [31:0] kept_data;

    kept_buffer u_kept (
        .clk          (clk),
        .test_enable  (test_enable),
        .rst_n        (rst_n),
        .rst_cfg_n    (rst_cfg_n),
        .bus_valid    (bus_valid),
        .bus_word     (bus_word),
        .rule_valid   (rule_valid_q),
        .rule_action  (rule_action_q),
        .count_clear  (local_write && local_index == 4'd2),
        .drop_count   (kept_drop_count),
        .full_pulse   (kept_full_irq),
        .packet_count (kept_count),
        .take         (take_kept),
        .read_start   (kept_read_start),
        .read_accept  (kept_read_accept),
        .land_valid   (kept_land),
        .land_accept  (kept_land_accept),
        .land_word    (kept_land_word),
        .land_data    (kept_data),
        .bist_en      (bist_en),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_port_b  (bist_port_b),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[1])
    );

    // audio FIFO
    wire [5:0]  audio_count;
    wire        take_audio;
    wire        audio_land;
    wire [2:0]  audio_land_word;
    wire [31:0] audio_data;

    audio_fifo u_audio (
        .clk          (clk),
        .test_enable  (test_enable),
        .rst_n        (rst_n),
        .rst_cfg_n    (rst_cfg_n),
        .stream_live  (stream_live),
        .aud_data     (aud_data),
        .aud_valid    (aud_valid),
        .aud_ready    (aud_ready),
        .packet_count (audio_count),
        .take         (take_audio),
        .land_valid   (audio_land),
        .land_word    (audio_land_word),
        .land_data    (audio_data),
        .bist_en      (bist_en),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_port_b  (bist_port_b),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[0])
    );

    // host packet store
    wire [15:0] host_valid;
    wire [15:0] host_line;
    wire        line_edge;
    wire        frame_edge;
    wire        host_pending;
    wire [3:0]  host_pending_slot;
    wire        take_host;
    wire [3:0]  take_host_slot;
    wire        host_land;
    wire [1:0]  host_land_pair;
    wire [63:0] host_data;
    wire        host_ack;
    wire [31:0] host_rdata;

    host_store u_host (
        .clk          (clk),
        .rst_n        (rst_n),
        .rst_cfg_n    (rst_cfg_n),
        .test_enable  (test_enable),
        .valid_write  (local_write && local_index == 4'd3),
        .line_write   (local_write && local_index == 4'd4),
        .write_bits   (reg_wdata[15:0]),
        .valid        (host_valid),
        .line         (host_line),
        .line_edge    (line_edge),
        .frame_edge   (frame_edge),
        .replace      (replace),
        .replace_slot (rule_slot_q),
        .pending_any  (host_pending),
        .pending_slot (host_pending_slot),
        .take         (take_host),
        .take_slot    (take_host_slot),
        .land_valid   (host_land),
        .land_pair    (host_land_pair),
        .land_data    (host_data),
        .host_request (host_request_q),
        .host_write   (reg_we),
        .host_address (reg_addr[8:2]),
        .host_wdata   (reg_wdata),
        .host_ack     (host_ack),
        .host_rdata   (host_rdata),
        .bist_en      (bist_en),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_port_b  (bist_port_b),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[2])
    );

    // island scheduler
    wire [247:0] gcp_packet;
    wire [2:0]   isl_code;
    wire         isl_load;
    wire         isl_first;
    wire [247:0] stage_packet;

    general_control_packet u_gcp (
        .sb0    (gcp_sb0),
        .sb1    (gcp_sb1),
        .packet (gcp_packet)
    );

    island_scheduler u_sched (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_enable       (test_enable),
        .stream_events     (stream_events),
        .stream_live       (stream_live),
        .host_pending      (host_pending),
        .host_pending_slot (host_pending_slot),
        .audio_count       (audio_count),
        .kept_count        (kept_count),
        .take_host         (take_host),
        .take_host_slot    (take_host_slot),
        .take_audio        (take_audio),
        .take_kept         (take_kept),
        .kept_read_start   (kept_read_start),
        .kept_read_accept  (kept_read_accept),
        .kept_land         (kept_land),
        .kept_land_accept  (kept_land_accept),
        .kept_land_word    (kept_land_word),
        .kept_data         (kept_data),
        .audio_land        (audio_land),
        .audio_land_word   (audio_land_word),
        .audio_data        (audio_data),
        .host_land         (host_land),
        .host_land_pair    (host_land_pair),
        .host_data         (host_data),
        .gcp_packet        (gcp_packet),
        .line_edge         (line_edge),
        .frame_edge        (frame_edge),
        .isl_code          (isl_code),
        .isl_load          (isl_load),
        .isl_first         (isl_first),
        .stage_packet      (stage_packet)
    );

    // output path
    tx_output u_out (
        .clk          (clk),
        .rst_n        (rst_n),
        .stream_word  (stream_word),
        .isl_code     (isl_code),
        .isl_load     (isl_load),
        .isl_first    (isl_first),
        .stage_packet (stage_packet),
        .test_enable  (test_enable),
        .tx_data      (tx_data)
    );

    // register read and acknowledge
    reg [31:0] local_value;

    always @(*) begin
        local_value = 32'd0;
        if (rule_page || default_select)
            local_value = rule_rdata;
        else if (local_page) begin
            case (local_index)
                4'd0: local_value = {8'd0, gcp_sb1, gcp_sb0, 8'd0};
                4'd1: local_value = {18'd0, audio_count, 2'd0, kept_count};
                4'd2: local_value = {16'd0, kept_drop_count};
                4'd3: local_value = {16'd0, host_valid};
                4'd4: local_value = {16'd0, host_line};
                default: local_value = 32'd0;
            endcase
        end
    end

    wire response_clk;

    clock_gate u_response_gate (
        .clk         (clk),
        .enable      (reg_sel | ack_q | host_request_q),
        .test_enable (test_enable),
        .gated_clk   (response_clk)
    );

    always @(posedge response_clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_q <= 1'b0;
            rdata_q <= 32'd0;
            host_request_q <= 1'b0;
        end else begin
            ack_q <= (access_start & ~host_window) | (host_request_q & host_ack);
            if (access_start && !host_window)
                rdata_q <= reg_we ? 32'd0 : local_value;
            else if (host_request_q && host_ack)
                rdata_q <= reg_we ? 32'd0 : host_rdata;
            if (access_start && host_window)
                host_request_q <= 1'b1;
            else if (host_ack)
                host_request_q <= 1'b0;
        end
    end

    assign reg_ack = ack_q;
    assign reg_rdata = rdata_q;

endmodule
