module rx_frontend (
    input         clk,
    input         rst_n,
    input  [59:0] rx_data,
    input         hsync_high,
    input         vsync_high,
    output [63:0] dl_word,
    output [7:0]  dl_events,
    output [1:0]  cap_valid,
    output [1:0]  cap_start,
    output [23:0] cap_data,
    output [5:0]  cap_flag
);

    localparam [1:0] CLASS_CONTROL = 2'd0;
    localparam [1:0] CLASS_VIDEO = 2'd1;
    localparam [1:0] CLASS_VIDEO_GB = 2'd2;
    localparam [1:0] CLASS_ISLAND = 2'd3;

    localparam [2:0] MODE_CONTROL = 3'd0;
    localparam [2:0] MODE_VIDEO_GB = 3'd1;
    localparam [2:0] MODE_VIDEO = 3'd2;
    localparam [2:0] MODE_LEAD_GB = 3'd3;
    localparam [2:0] MODE_BOUNDARY = 3'd4;
    localparam [2:0] MODE_PACKET = 3'd5;
    localparam [2:0] MODE_TRAIL_GB = 3'd6;

    localparam [1:0] PREAMBLE_NONE = 2'd0;
    localparam [1:0] PREAMBLE_VIDEO = 2'd1;
    localparam [1:0] PREAMBLE_ISLAND = 2'd2;

    localparam [9:0] GB_CODE = 10'b0100110011;

    function [2:0] decode_control;
        input [9:0] code;
        begin
            case (code)
                10'b1101010100: decode_control = 3'b100;
                10'b0010101011: decode_control = 3'b101;
                10'b0101010100: decode_control = 3'b110;
                10'b1010101011: decode_control = 3'b111;
                default:        decode_control = 3'b000;
            endcase
        end
    endfunction

    function [4:0] decode_terc4;
        input [9:0] code;
        begin
            case (code)
                10'b1010011100: decode_terc4 = 5'h10;
                10'b1001100011: decode_terc4 = 5'h11;
                10'b1011100100: decode_terc4 = 5'h12;
                10'b1011100010: decode_terc4 = 5'h13;
                10'b0101110001: decode_terc4 = 5'h14;
                10'b0100011110: decode_terc4 = 5'h15;
                10'b0110001110: decode_terc4 = 5'h16;
                10'b0100111100: decode_terc4 = 5'h17;
                10'b1011001100: decode_terc4 = 5'h18;
                10'b0100111001: decode_terc4 = 5'h19;
                10'b0110011100: decode_terc4 = 5'h1a;
                10'b1011000110: decode_terc4 = 5'h1b;
                10'b1010001110: decode_terc4 = 5'h1c;
                10'b1001110001: decode_terc4 = 5'h1d;
                10'b0101100011: decode_terc4 = 5'h1e;
                10'b1011000011: decode_terc4 = 5'h1f;
                default:        decode_terc4 = 5'h00;
            endcase
        end
    endfunction

    function [7:0] decode_video;
        input [9:0] code;
        integer i;
        begin
            decode_video[0] = code[0] ^ code[9];
            for (i = 1; i < 8; i = i + 1)
                decode_video[i] = code[i] ^ code[i-1] ^ ~code[8];
        end
    endfunction

    // input port register
    reg [59:0] rx_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rx_q <= 60'd0;
        else
            rx_q <= rx_data;
    end

    // character decoders, index 3k+c
    wire [5:0]  ctl_valid_d;
    wire [11:0] ctl_bits_d;
    wire [5:0]  terc_valid_d;
    wire [23:0] terc_d;
    wire [47:0] video_d;
    wire [1:0]  gb1_d;
    wire [1:0]  gb2_d;

    genvar gk;
    genvar gc;
    generate
        for (gk = 0; gk < 2; gk = gk + 1) begin : g_char
            for (gc = 0; gc < 3; gc = gc + 1) begin : g_chan
                wire [9:0] code = rx_q[20*gc+10*gk +: 10];
                wire [2:0] control = decode_control(code);
                wire [4:0] terc4 = decode_terc4(code);
                assign ctl_valid_d[3*gk+gc] = control[2];
                assign ctl_bits_d[2*(3*gk+gc) +: 2] = control[1:0];
                assign terc_valid_d[3*gk+gc] = terc4[4];
                assign terc_d[4*(3*gk+gc) +: 4] = terc4[3:0];
                assign video_d[8*(3*gk+gc) +: 8] = decode_video(code);
            end
            assign gb1_d[gk] = (rx_q[20+10*gk +: 10] == GB_CODE);
            assign gb2_d[gk] = (rx_q[40+10*gk +: 10] == GB_CODE);
        end
    endgenerate

    // period tracker, two characters per clock
    reg [2:0] mode_q;
    reg [4:0] count_q;
    reg [1:0] preamble_q;
    reg [2:0] run_q;
    reg       run_island_q;

    reg [2:0] mode;
    reg [4:0] count;
    reg [1:0] preamble;
    reg [2:0] run;
    reg       run_island;
    reg [1:0] ctl_pattern;
    reg       ctl_all;
    reg [3:0] char_class;
    reg [1:0] gb_start;
    reg [1:0] packet_char;
    reg [1:0] packet_first;
    integer   k;

    always @* begin
        mode = mode_q;
        count = count_q;
        preamble = preamble_q;
        run = run_q;
        run_island = run_island_q;
        char_class = 4'd0;
        gb_start = 2'b00;
        packet_char = 2'b00;
        packet_first = 2'b00;
        ctl_pattern = 2'b00;
        ctl_all = 1'b0;

        for (k = 0; k < 2; k = k + 1) begin
            // bit 0 video preamble, bit 1 island preamble
            ctl_pattern[0] = ctl_valid_d[3*k+1] & ctl_valid_d[3*k+2] & ({ctl_bits_d[6*k+4 +: 2], ctl_bits_d[6*k+2 +: 2]} == 4'b0001);
            ctl_pattern[1] = ctl_valid_d[3*k+1] & ctl_valid_d[3*k+2] & ({ctl_bits_d[6*k+4 +: 2], ctl_bits_d[6*k+2 +: 2]} == 4'b0101);
            // no island character carries a control token, and no error of one or two bits
            // turns a TERC4 or guard band code into one, so a control token on all three
            // channels ends an island in any of its modes, whichever guard band was damaged
            ctl_all = ctl_valid_d[3*k] & ctl_valid_d[3*k+1] & ctl_valid_d[3*k+2];
            if (ctl_all && ((mode == MODE_LEAD_GB) || (mode == MODE_BOUNDARY) ||
                            (mode == MODE_PACKET) || (mode == MODE_TRAIL_GB)))
                mode = MODE_CONTROL;

            case (mode)
                MODE_VIDEO_GB: begin
                    char_class[2*k +: 2] = CLASS_VIDEO_GB;
                    mode = MODE_VIDEO;
                end
                MODE_VIDEO: begin
                    if (ctl_valid_d[3*k]) begin
                        char_class[2*k +: 2] = CLASS_CONTROL;
                        mode = MODE_CONTROL;
                    end else begin
                        char_class[2*k +: 2] = CLASS_VIDEO;
                    end
                end
                MODE_LEAD_GB: begin
                    char_class[2*k +: 2] = CLASS_ISLAND;
                    mode = MODE_BOUNDARY;
                end
                MODE_BOUNDARY: begin
                    char_class[2*k +: 2] = CLASS_ISLAND;
                    if (gb1_d[k] && gb2_d[k]) begin
                        mode = MODE_TRAIL_GB;
                    end else begin
                        packet_char[k] = 1'b1;
                        packet_first[k] = 1'b1;
                        count = 5'd1;
                        mode = MODE_PACKET;
                    end
                end
                MODE_PACKET: begin
                    char_class[2*k +: 2] = CLASS_ISLAND;
                    packet_char[k] = 1'b1;
                    if (count == 5'd31)
                        mode = MODE_BOUNDARY;
                    count = count + 5'd1;
                end
                MODE_TRAIL_GB: begin
                    char_class[2*k +: 2] = CLASS_ISLAND;
                    mode = MODE_CONTROL;
                end
                default: begin
                    if ((preamble == PREAMBLE_VIDEO) && gb1_d[k]) begin
                        char_class[2*k +: 2] = CLASS_VIDEO_GB;
                        gb_start[k] = 1'b1;
                        preamble = PREAMBLE_NONE;
                        mode = MODE_VIDEO_GB;
                    end else if ((preamble == PREAMBLE_ISLAND) && gb1_d[k] && gb2_d[k]) begin
                        char_class[2*k +: 2] = CLASS_ISLAND;
                        preamble = PREAMBLE_NONE;
                        mode = MODE_LEAD_GB;
                    end else begin
                        char_class[2*k +: 2] = CLASS_CONTROL;
                    end
                end
            endcase

            // preamble runs
            if ((char_class[2*k +: 2] == CLASS_CONTROL) && (ctl_pattern != 2'b00)) begin
                if ((run != 3'd0) && (run_island == ctl_pattern[1])) begin
                    if (run != 3'd4)
                        run = run + 3'd1;
                end else begin
                    run = 3'd1;
                end
                run_island = ctl_pattern[1];
                if (run == 3'd4)
                    preamble = ctl_pattern[1] ? PREAMBLE_ISLAND : PREAMBLE_VIDEO;
            end else begin
                run = 3'd0;
            end
        end
    end

    // decode stage
    reg [5:0]  ctl_valid_q;
    reg [11:0] ctl_bits_q;
    reg [5:0]  terc_valid_q;
    reg [23:0] terc_q;
    reg [47:0] video_q;
    reg [3:0]  class_q;
    reg [1:0]  gb_start_q;
    reg [1:0]  packet_char_q;
    reg [1:0]  packet_first_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_q <= MODE_CONTROL;
            count_q <= 5'd0;
            preamble_q <= PREAMBLE_NONE;
            run_q <= 3'd0;
            run_island_q <= 1'b0;
            ctl_valid_q <= 6'd0;
            ctl_bits_q <= 12'd0;
            terc_valid_q <= 6'd0;
            terc_q <= 24'd0;
            video_q <= 48'd0;
            class_q <= 4'd0;
            gb_start_q <= 2'b00;
            packet_char_q <= 2'b00;
            packet_first_q <= 2'b00;
        end else begin
            mode_q <= mode;
            count_q <= count;
            preamble_q <= preamble;
            run_q <= run;
            run_island_q <= run_island;
            ctl_valid_q <= ctl_valid_d;
            ctl_bits_q <= ctl_bits_d;
            terc_valid_q <= terc_valid_d;
            terc_q <= terc_d;
            video_q <= video_d;
            class_q <= char_class;
            gb_start_q <= gb_start;
            packet_char_q <= packet_char;
            packet_first_q <= packet_first;
        end
    end

    // sync hold, words and events
    reg [1:0] sync_q;
    reg       prev_video_q;

    reg [1:0]  sync;
    reg        prev_video;
    reg [51:0] word;
    reg [7:0]  events;
    reg        hsync_was_active;
    reg        vsync_was_active;

    always @* begin
        sync = sync_q;
        prev_video = prev_video_q;
        word = 52'd0;
        events = 8'd0;
        hsync_was_active = 1'b0;
        vsync_was_active = 1'b0;

        for (k = 0; k < 2; k = k + 1) begin
            hsync_was_active = (sync[0] == hsync_high);
            vsync_was_active = (sync[1] == vsync_high);

            // held through video and invalid codes
            if ((class_q[2*k +: 2] == CLASS_CONTROL) && ctl_valid_q[3*k])
                sync = ctl_bits_q[6*k +: 2];
            else if ((class_q[2*k +: 2] == CLASS_ISLAND) && terc_valid_q[3*k])
                sync = terc_q[12*k +: 2];

            case (class_q[2*k +: 2])
                CLASS_CONTROL:  word[26*k +: 26] = {CLASS_CONTROL, 18'd0, ctl_bits_q[6*k+2 +: 4], sync};
                CLASS_VIDEO:    word[26*k +: 26] = {CLASS_VIDEO, video_q[24*k +: 24]};
                CLASS_VIDEO_GB: word[26*k +: 26] = {CLASS_VIDEO_GB, 24'd0};
                default:        word[26*k +: 26] = {CLASS_ISLAND, 22'd0, sync};
            endcase

            events[k] = prev_video & (class_q[2*k +: 2] != CLASS_VIDEO);
            events[2+k] = gb_start_q[k];
            events[4+k] = (sync[0] == hsync_high) & ~hsync_was_active;
            events[6+k] = (sync[1] == vsync_high) & ~vsync_was_active;
            prev_video = (class_q[2*k +: 2] == CLASS_VIDEO);
        end
    end

    // classify stage
    reg [51:0] word_q;
    reg [7:0]  events_q;
    reg [1:0]  cap_valid_q;
    reg [1:0]  cap_start_q;
    reg [23:0] cap_data_q;
    reg [5:0]  cap_flag_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_q <= 2'b00;
            prev_video_q <= 1'b0;
            word_q <= 52'd0;
            events_q <= 8'd0;
            cap_valid_q <= 2'b00;
            cap_start_q <= 2'b00;
            cap_data_q <= 24'd0;
            cap_flag_q <= 6'd0;
        end else begin
            sync_q <= sync;
            prev_video_q <= prev_video;
            word_q <= word;
            events_q <= events;
            cap_valid_q <= packet_char_q;
            cap_start_q <= packet_first_q;
            cap_data_q <= terc_q;
            cap_flag_q <= ~terc_valid_q;
        end
    end

    assign dl_word = {12'd0, word_q};
    assign dl_events = events_q;
    assign cap_valid = cap_valid_q;
    assign cap_start = cap_start_q;
    assign cap_data = cap_data_q;
    assign cap_flag = cap_flag_q;

endmodule
