module island_scheduler (
    input          clk,
    input          rst_n,
    input          test_enable,
    input  [7:0]   stream_events,
    input          stream_live,
    input          host_pending,
    input  [3:0]   host_pending_slot,
    input  [5:0]   audio_count,
    input  [5:0]   kept_count,
    output         take_host,
    output [3:0]   take_host_slot,
    output         take_audio,
    output         take_kept,
    output         kept_read_start,
    output         kept_read_accept,
    input          kept_land,
    input          kept_land_accept,
    input  [2:0]   kept_land_word,
    input  [31:0]  kept_data,
    input          audio_land,
    input  [2:0]   audio_land_word,
    input  [31:0]  audio_data,
    input          host_land,
    input  [1:0]   host_land_pair,
    input  [63:0]  host_data,
    input  [247:0] gcp_packet,
    output         line_edge,
    output         frame_edge,
    output [2:0]   isl_code,
    output         isl_load,
    output         isl_first,
    output [247:0] stage_packet
);

    localparam S_IDLE = 3'd0;
    localparam S_PRE  = 3'd1;
    localparam S_LGB  = 3'd2;
    localparam S_PKT  = 3'd3;
    localparam S_TGB  = 3'd4;

    // event timers for blank start, video guard band and hsync
    wire [2:0]  timer_armed;
    wire [2:0]  timer_char;
    wire [23:0] timer_count;
    wire [2:0]  timer_armed_next;
    wire [23:0] timer_count_next;

    genvar e;

    generate
        for (e = 0; e < 3; e = e + 1) begin : g_timer
            wire [1:0] hit = stream_events[2*e+1:2*e];
            reg        armed;
            reg  [7:0] count;
            reg        char_one;

            wire       load = (|hit) & (~armed | (count == 8'd0));
            wire       armed_next = load | (armed & (count != 8'd0));
            wire [7:0] count_next = load ? 8'd255 : (armed ? count - 8'd1 : count);
            wire       timer_clk;

            // an idle timer holds until its event
            clock_gate u_timer_gate (
                .clk         (clk),
                .enable      (armed | (|hit)),
                .test_enable (test_enable),
                .gated_clk   (timer_clk)
            );

            always @(posedge timer_clk or negedge rst_n) begin
                if (!rst_n) begin
                    armed <= 1'b0;
                    count <= 8'd0;
                    char_one <= 1'b0;
                end else begin
                    armed <= armed_next;
                    count <= count_next;
                    if (load)
                        char_one <= ~hit[0];
                end
            end

            assign timer_armed[e] = armed;
            assign timer_char[e] = char_one;
            assign timer_count[8*e+7:8*e] = count;
            assign timer_armed_next[e] = armed_next;
            assign timer_count_next[8*e+7:8*e] = count_next;
        end
    endgenerate

    wire       blank_armed = timer_armed[0];
    wire       blank_char = timer_char[0];
    wire [7:0] blank_count = timer_count[7:0];
    wire       guard_armed_next = timer_armed_next[1];
    wire [7:0] guard_count_next = timer_count_next[15:8];
    wire       hsync_armed = timer_armed[2];
    wire       hsync_char = timer_char[2];
    wire [7:0] hsync_count = timer_count[23:16];

    // vsync timer in characters, kept running through the keep-out after the edge
    reg                vsync_armed;
    reg  signed [10:0] vsync_distance;

    wire [1:0]         vsync_hit = stream_events[7:6];
    wire               vsync_load = (|vsync_hit) & ~vsync_armed;
    wire signed [10:0] vsync_step = vsync_distance - 11'sd2;
    wire               vsync_armed_next = vsync_load | (vsync_armed & (vsync_step > -11'sd638));
    wire signed [10:0] vsync_distance_next = vsync_load ? (vsync_hit[0] ? 11'sd510 : 11'sd511) : (vsync_armed ? vsync_step : vsync_distance);
    wire               vsync_clk;

    clock_gate u_vsync_gate (
        .clk         (clk),
        .enable      (vsync_armed | (|vsync_hit)),
        .test_enable (test_enable),
        .gated_clk   (vsync_clk)
    );

    always @(posedge vsync_clk or negedge rst_n) begin
        if (!rst_n) begin
            vsync_armed <= 1'b0;
            vsync_distance <= 11'sd0;
        end else begin
            vsync_armed <= vsync_armed_next;
            vsync_distance <= vsync_distance_next;
        end
    end

    // opportunities, first choice 11 clocks before the preamble
    wire blank_trigger = blank_armed & (blank_count == (blank_char ? 8'd8 : 8'd9));
    wire hsync_trigger = hsync_armed & (hsync_count == (hsync_char ? 8'd8 : 8'd9));
    wire vsync_trigger = vsync_armed & ((vsync_distance == 11'sd18) | (vsync_distance == 11'sd17));
    wire trigger = blank_trigger | hsync_trigger | vsync_trigger;

    wire blank_prepare = blank_armed & (blank_count == (blank_char ? 8'd11 : 8'd12));
    wire hsync_prepare = hsync_armed & (hsync_count == (hsync_char ? 8'd11 : 8'd12));
    wire vsync_prepare = vsync_armed & ((vsync_distance == 11'sd24) | (vsync_distance == 11'sd23));
    wire prepare = blank_prepare | hsync_prepare | vsync_prepare;

    wire near = (blank_armed & (blank_count <= 8'd12)) | (hsync_armed & (hsync_count <= 8'd12)) | (vsync_armed & (vsync_distance >= 11'sd0) & (vsync_distance <= 11'sd25));

    assign line_edge = stream_live & hsync_armed & (hsync_count == 8'd0);
    assign frame_edge = stream_live & vsync_armed & ((vsync_distance == 11'sd0) | (vsync_distance == 11'sd1));

    // room for one more packet, registered a clock ahead of the choice
    reg  room_q;
    wire guard_room = ~guard_armed_next | (guard_count_next >= 8'd39);
    wire vsync_room = ~vsync_armed_next | (vsync_distance_next >= -11'sd318);

    // an island chosen now ends 66 characters ahead and must leave 12 more before the preamble of a
    // coming vsync opportunity, 4 or 5 characters after the edge. up to 18 that opportunity is this island's own
    wire vsync_clear = ~vsync_armed_next | (vsync_distance_next <= 11'sd18) | (vsync_distance_next >= 11'sd73);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            room_q <= 1'b0;
        else
            room_q <= guard_room & vsync_room & vsync_clear & stream_live;
    end

    // scheduler state, clocked only while an island is near or running
    reg [2:0] seq_state;
    reg [3:0] seq_count;
    reg       start_pending;
    reg [3:0] start_count;
    reg       next_filled;
    reg [4:0] slot_count;
    reg       first_flag;
    reg       take_gcp_q;
    reg       take_host_q;
    reg [3:0] take_slot_q;
    reg       take_audio_q;
    reg       take_kept_q;
    reg [1:0] gcp_delay;
    reg       kept_block;

    wire seq_idle = (seq_state == S_IDLE);
    wire seq_pre = (seq_state == S_PRE);
    wire seq_pkt = (seq_state == S_PKT);
    wire seq_tgb = (seq_state == S_TGB);

    // a new preamble keeps 12 control characters after the last trailing guard band
    wire can_start = ~start_pending & (seq_idle | seq_tgb | (seq_pkt & (seq_count >= 4'd12) & ~next_filled));
    wire can_prepare = ~start_pending & (seq_idle | seq_tgb | (seq_pkt & (seq_count >= 4'd9) & ~next_filled));

    wire first_decide = trigger & can_start;
    wire next_decide = seq_pkt & (seq_count == 4'd0);
    wire gcp_slot = first_decide & vsync_trigger;
    wire count_ok = first_decide | (slot_count < 5'd18);
    wire have_audio = |audio_count;
    wire have_kept = |kept_count;

    wire pick_gcp = gcp_slot;
    wire pick_host = ~gcp_slot & host_pending;
    wire pick_audio = ~gcp_slot & ~host_pending & have_audio;
    wire pick_kept = ~gcp_slot & ~host_pending & ~have_audio & have_kept;
    wire filled = (first_decide | next_decide) & room_q & count_ok & (pick_gcp | pick_host | pick_audio | pick_kept);

    wire take_other = take_gcp_q | take_host_q | take_audio_q;
    wire sched_enable = near | start_pending | ~seq_idle;
    wire sched_clk;

    clock_gate u_sched_gate (
        .clk         (clk),
        .enable      (sched_enable),
        .test_enable (test_enable),
        .gated_clk   (sched_clk)
    );

    always @(posedge sched_clk or negedge rst_n) begin
        if (!rst_n) begin
            take_gcp_q <= 1'b0;
            take_host_q <= 1'b0;
            take_slot_q <= 4'd0;
            take_audio_q <= 1'b0;
            take_kept_q <= 1'b0;
            gcp_delay <= 2'd0;
        end else begin
            take_gcp_q <= filled & pick_gcp;
            take_host_q <= filled & pick_host;
            take_slot_q <= host_pending_slot;
            take_audio_q <= filled & pick_audio;
            take_kept_q <= filled & pick_kept;
            gcp_delay <= {gcp_delay[0], take_gcp_q};
        end
    end

    // a host copy that does not start leaves its slot empty
    always @(posedge sched_clk or negedge rst_n) begin
        if (!rst_n) begin
            start_pending <= 1'b0;
            start_count <= 4'd0;
            next_filled <= 1'b0;
            slot_count <= 5'd0;
        end else if (first_decide) begin
            start_pending <= filled;
            start_count <= 4'd9;
            slot_count <= 5'd1;
        end else if (next_decide) begin
            next_filled <= filled;
            if (filled)
                slot_count <= slot_count + 5'd1;
        end else if (start_pending) begin
            start_count <= start_count - 4'd1;
            if (start_count == 4'd0)
                start_pending <= 1'b0;
        end
    end

    // stream side framing
    always @(posedge sched_clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_state <= S_IDLE;
            seq_count <= 4'd0;
            first_flag <= 1'b0;
        end else begin
            case (seq_state)
                S_IDLE: begin
                    if (start_pending && start_count == 4'd0) begin
                        seq_state <= S_PRE;
                        seq_count <= 4'd3;
                        first_flag <= 1'b1;
                    end
                end
                S_PRE: begin
                    seq_count <= seq_count - 4'd1;
                    if (seq_count == 4'd0)
                        seq_state <= S_LGB;
                end
                S_LGB: begin
                    seq_state <= S_PKT;
                    seq_count <= 4'd0;
                end
                S_PKT: begin
                    seq_count <= seq_count + 4'd1;
                    first_flag <= 1'b0;
                    if (seq_count == 4'd15 && !next_filled)
                        seq_state <= S_TGB;
                end
                default: begin
                    seq_state <= S_IDLE;
                end
            endcase
        end
    end

    assign isl_code = seq_state;
    assign isl_load = next_decide;
    assign isl_first = next_decide & first_flag;

    // kept reads start 3 clocks before each choice, so 16 clocks hold all eight
    assign kept_read_start = (prepare & can_prepare) | (seq_pre & (seq_count == 4'd1)) | (seq_pkt & (seq_count == 4'd13) & next_filled);
    assign kept_read_accept = ~kept_block & ~take_other;

    // kept words still in flight when another source wins the slot are not loaded
    always @(posedge sched_clk or negedge rst_n) begin
        if (!rst_n)
            kept_block <= 1'b0;
        else if (kept_read_start)
            kept_block <= 1'b0;
        else if (take_other)
            kept_block <= 1'b1;
    end

    assign take_host = take_host_q;
    assign take_host_slot = take_slot_q;
    assign take_audio = take_audio_q;
    assign take_kept = take_kept_q;

    // staging register, one gated group per word
    wire        gcp_load = gcp_delay[1];
    wire        kept_load = kept_land & kept_land_accept & ~kept_block & ~take_other;
    wire [30:0] narrow_data = audio_land ? audio_data[30:0] : kept_data[30:0];

    genvar w;

    generate
        for (w = 0; w < 8; w = w + 1) begin : g_stage
            localparam integer PAIR = w / 2;
            localparam integer HIGH = w % 2;

            reg  [30:0] word_q;
            wire        word_clk;
            wire        host_hit = host_land & (host_land_pair == PAIR[1:0]);
            wire        word_load = gcp_load | host_hit | (audio_land & (audio_land_word == w[2:0])) | (kept_load & (kept_land_word == w[2:0]));
            wire [30:0] host_word = (HIGH == 1) ? host_data[62:32] : host_data[30:0];
            wire [30:0] word_data = gcp_load ? gcp_packet[31*w+30:31*w] : (host_hit ? host_word : narrow_data);

            clock_gate u_gate (
                .clk         (clk),
                .enable      (word_load),
                .test_enable (test_enable),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk or negedge rst_n) begin
                if (!rst_n)
                    word_q <= 31'd0;
                else
                    word_q <= word_data;
            end

            assign stage_packet[31*w+30:31*w] = word_q;
        end
    endgenerate

endmodule
