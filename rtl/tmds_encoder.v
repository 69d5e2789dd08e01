module tmds_encoder (
    input clk,
    input rst_n,
    input [1:0] video,
    input [1:0] terc,
    input [47:0] data,
    output [59:0] q_out
);

    localparam [9:0] TOKEN_00 = 10'b1101010100;
    localparam [9:0] GUARD_BAND = 10'b0100110011;

    function automatic [3:0] ones;
        input [7:0] value;
        integer i;
        begin
            ones = 4'd0;
            for (i = 0; i < 8; i = i + 1)
                ones = ones + {3'd0, value[i]};
        end
    endfunction

    function automatic [8:0] minimize;
        input [7:0] value;
        reg use_xnor;
        integer i;
        begin
            use_xnor = (ones(value) > 4'd4) || (ones(value) == 4'd4 && !value[0]);
            minimize[0] = value[0];
            for (i = 1; i < 8; i = i + 1)
                minimize[i] = minimize[i - 1] ^ value[i] ^ use_xnor;
            minimize[8] = !use_xnor;
        end
    endfunction

    function automatic [9:0] fixed_code;
        input [5:0] field;
        begin
            if (!field[5]) begin
                case (field[1:0])
                    2'd0: fixed_code = TOKEN_00;
                    2'd1: fixed_code = 10'b0010101011;
                    2'd2: fixed_code = 10'b0101010100;
                    default: fixed_code = 10'b1010101011;
                endcase
            end else if (field[4]) begin
                fixed_code = GUARD_BAND;
            end else begin
                case (field[3:0])
                    4'd0: fixed_code = 10'b1010011100;
                    4'd1: fixed_code = 10'b1001100011;
                    4'd2: fixed_code = 10'b1011100100;
                    4'd3: fixed_code = 10'b1011100010;
                    4'd4: fixed_code = 10'b0101110001;
                    4'd5: fixed_code = 10'b0100011110;
                    4'd6: fixed_code = 10'b0110001110;
                    4'd7: fixed_code = 10'b0100111100;
                    4'd8: fixed_code = 10'b1011001100;
                    4'd9: fixed_code = 10'b0100111001;
                    4'd10: fixed_code = 10'b0110011100;
                    4'd11: fixed_code = 10'b1011000110;
                    4'd12: fixed_code = 10'b1010001110;
                    4'd13: fixed_code = 10'b1001110001;
                    4'd14: fixed_code = 10'b0101100011;
                    default: fixed_code = 10'b1011000011;
                endcase
            end
        end
    endfunction

    // video flags of both characters
    reg [1:0] video_1;
    reg [1:0] video_2;
    reg [1:0] video_3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            video_1 <= 2'd0;
            video_2 <= 2'd0;
            video_3 <= 2'd0;
        end else begin
            video_1 <= video;
            video_2 <= video_1;
            video_3 <= video_2;
        end
    end

    genvar c;
    genvar k;
    generate
        for (c = 0; c < 3; c = c + 1) begin : g_channel
            reg [17:0] field_1;
            reg [17:0] field_2;
            reg [17:0] field_3;
            reg [1:0] balanced;
            reg [1:0] more_zeros;
            reg [7:0] step_invert;
            reg [7:0] step_keep;
            reg [1:0] invert;
            reg [3:0] disparity;
            reg [19:0] q_out_reg;

            for (k = 0; k < 2; k = k + 1) begin : g_char
                // transition-minimized word, or the fields of a fixed code
                wire [7:0] value = data[24 * k + 8 * c +: 8];
                wire [8:0] minimized = minimize(value);

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        field_1[9 * k +: 9] <= 9'd0;
                    else
                        field_1[9 * k +: 9] <= video[k] ? minimized : {3'd0, terc[k], value[4:0]};
                end

                // ones count and both disparity steps
                wire [8:0] word_1 = field_1[9 * k +: 9];
                wire [3:0] half_diff = ones(word_1[7:0]) - 4'd4;
                wire [3:0] invert_step = {3'd0, word_1[8]} - half_diff;
                wire [3:0] keep_step = half_diff + {3'd0, word_1[8]} - 4'd1;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        field_2[9 * k +: 9] <= 9'd0;
                        balanced[k] <= 1'b0;
                        more_zeros[k] <= 1'b0;
                        step_invert[4 * k +: 4] <= 4'd0;
                        step_keep[4 * k +: 4] <= 4'd0;
                    end else begin
                        field_2[9 * k +: 9] <= word_1;
                        balanced[k] <= (half_diff == 4'd0);
                        more_zeros[k] <= half_diff[3];
                        step_invert[4 * k +: 4] <= invert_step;
                        step_keep[4 * k +: 4] <= keep_step;
                    end
                end

                // output character
                wire [8:0] word_3 = field_3[9 * k +: 9];
                wire [9:0] video_code = {invert[k], word_3[8], word_3[7:0] ^ {8{invert[k]}}};
                wire [9:0] other_code = fixed_code(word_3[5:0]);

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        q_out_reg[10 * k +: 10] <= TOKEN_00;
                    else
                        q_out_reg[10 * k +: 10] <= video_3[k] ? video_code : other_code;
                end
            end

            // disparity loop
            // the count is kept in units of two, so four bits cover its range of -8 to +8
            wire [3:0] start_0 = disparity;
            wire neutral_0 = (start_0 == 4'd0) || balanced[0];
            wire invert_0 = neutral_0 ? !field_2[8] : (start_0[3] == more_zeros[0]);
            wire [3:0] sum_0 = start_0 + (invert_0 ? step_invert[3:0] : step_keep[3:0]);
            wire [3:0] start_1 = video_2[0] ? sum_0 : 4'd0;
            wire neutral_1 = (start_1 == 4'd0) || balanced[1];
            wire invert_1 = neutral_1 ? !field_2[17] : (start_1[3] == more_zeros[1]);
            wire [3:0] sum_1 = start_1 + (invert_1 ? step_invert[7:4] : step_keep[7:4]);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    disparity <= 4'd0;
                    field_3 <= 18'd0;
                    invert <= 2'd0;
                end else begin
                    disparity <= video_2[1] ? sum_1 : 4'd0;
                    field_3 <= field_2;
                    invert <= {invert_1, invert_0};
                end
            end

            assign q_out[20 * c +: 20] = q_out_reg;
        end
    endgenerate

endmodule
