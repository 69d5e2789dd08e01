module tx_output (
    input clk,
    input rst_n,
    input [51:0] stream_word,
    input [2:0] isl_code,
    input isl_load,
    input isl_first,
    input [247:0] stage_packet,
    input test_enable,
    output [59:0] tx_data
);

    localparam [2:0] ISL_PREAMBLE = 3'd1;
    localparam [2:0] ISL_LEADING_GUARD = 3'd2;
    localparam [2:0] ISL_PACKET = 3'd3;
    localparam [2:0] ISL_TRAILING_GUARD = 3'd4;
    localparam [1:0] CLASS_CONTROL = 2'd0;
    localparam [1:0] CLASS_VIDEO = 2'd1;
    localparam [1:0] CLASS_VIDEO_GUARD = 2'd2;

    // six stages pad the path to the fixed 11 clocks of the block latency
    localparam ALIGN_STAGES = 6;

    // input register
    reg [51:0] stream;
    reg [2:0] code;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream <= 52'd0;
            code <= 3'd0;
        end else begin
            stream <= stream_word;
            code <= isl_code;
        end
    end

    wire first_char;
    wire [1:0] header_bits;
    wire [7:0] channel1_bits;
    wire [7:0] channel2_bits;

    packet_assembler u_asm (
        .clk(clk),
        .rst_n(rst_n),
        .isl_load(isl_load),
        .isl_first(isl_first),
        .stage_packet(stage_packet),
        .test_enable(test_enable),
        .first_char(first_char),
        .header_bits(header_bits),
        .channel1_bits(channel1_bits),
        .channel2_bits(channel2_bits)
    );

    // character selection
    // a selected character is {terc, video, channel 2, channel 1, channel 0} with a byte per channel
    // a byte holds the pixel, the token in bits 1:0, or the TERC4 value in bits 3:0 with bit 4 set for the guard band code
    wire [51:0] selected;

    genvar k;
    generate
        for (k = 0; k < 2; k = k + 1) begin : g_select
            wire [1:0] char_class = stream[26 * k + 24 +: 2];
            wire [23:0] payload = stream[26 * k +: 24];
            wire [1:0] sync = payload[1:0];
            wire video_preamble = (char_class == CLASS_CONTROL) && (payload[5:2] == 4'b0001);
            wire frame_bit = (k == 0) ? !first_char : 1'b1;
            reg [25:0] character;

            always @(*) begin
                case (code)
                    ISL_PREAMBLE:
                        character = {2'b00, 8'h01, 8'h01, 6'd0, sync};
                    ISL_LEADING_GUARD, ISL_TRAILING_GUARD:
                        character = {2'b10, 8'h10, 8'h10, 4'd0, 2'b11, sync};
                    ISL_PACKET:
                        character = {2'b10, 4'd0, channel2_bits[4 * k +: 4], 4'd0, channel1_bits[4 * k +: 4], 4'd0, frame_bit, header_bits[k], sync};
                    default:
                        if (char_class == CLASS_VIDEO)
                            character = {2'b01, payload};
                        else if (char_class == CLASS_VIDEO_GUARD)
                            character = {2'b10, 8'h08, 8'h10, 8'h08};
                        else
                            character = {2'b00, 8'h00, 7'd0, video_preamble, 6'd0, sync};
                endcase
            end

            assign selected[26 * k +: 26] = character;
        end
    endgenerate

    // alignment stages
    reg [52 * ALIGN_STAGES - 1:0] align;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            align <= {52 * ALIGN_STAGES{1'b0}};
        else
            align <= {align[52 * (ALIGN_STAGES - 1) - 1:0], selected};
    end

    wire [51:0] aligned = align[52 * ALIGN_STAGES - 1 -: 52];

    tmds_encoder u_enc (
        .clk(clk),
        .rst_n(rst_n),
        .video({aligned[50], aligned[24]}),
        .terc({aligned[51], aligned[25]}),
        .data({aligned[49:26], aligned[23:0]}),
        .q_out(tx_data)
    );

endmodule
