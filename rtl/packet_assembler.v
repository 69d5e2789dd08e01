module packet_assembler (
    input clk,
    input rst_n,
    input isl_load,
    input isl_first,
    input [247:0] stage_packet,
    input test_enable,
    output first_char,
    output [1:0] header_bits,
    output [7:0] channel1_bits,
    output [7:0] channel2_bits
);

    function automatic [7:0] bch_step;
        input [7:0] state;
        input data_bit;
        begin
            bch_step = (state >> 1) ^ ((state[0] ^ data_bit) ? 8'h83 : 8'h00);
        end
    endfunction

    // active packet buffer
    wire packet_clk;
    reg [247:0] packet;

    clock_gate u_gate (
        .clk(clk),
        .enable(isl_load),
        .test_enable(test_enable),
        .gated_clk(packet_clk)
    );

    always @(posedge packet_clk or negedge rst_n) begin
        if (!rst_n)
            packet <= 248'd0;
        else
            packet <= stage_packet;
    end

    // character pair within the packet
    reg [3:0] pair;
    reg first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair <= 4'd0;
            first <= 1'b0;
        end else begin
            pair <= isl_load ? 4'd0 : pair + 4'd1;
            first <= isl_load & isl_first;
        end
    end

    assign first_char = first;

    // header block, two bits per pair
    // the selects are padded to a power of two to avoid reads past the end, and the padding is never sent
    wire header_parity_phase = pair[3] & pair[2];
    reg [7:0] header_parity;
    wire [31:0] header_block = {8'd0, packet[23:0]};
    wire [7:0] header_seed = (pair == 4'd0) ? 8'd0 : header_parity;

    wire [1:0] header_data = header_block[{pair, 1'b0} +: 2];
    assign header_bits = header_parity_phase ? header_parity[1:0] : header_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            header_parity <= 8'd0;
        else if (header_parity_phase)
            header_parity <= header_parity >> 2;
        else
            header_parity <= bch_step(bch_step(header_seed, header_data[0]), header_data[1]);
    end

    // subpacket blocks, four bits per pair
    wire sub_parity_phase = pair[3] & pair[2] & pair[1];

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_sub
            reg [7:0] parity;
            wire [63:0] block = {8'd0, packet[24 + 56 * s +: 56]};
            wire [3:0] data = block[{pair, 2'b00} +: 4];
            wire [3:0] sent = sub_parity_phase ? parity[3:0] : data;
            wire [7:0] seed = (pair == 4'd0) ? 8'd0 : parity;
            wire [7:0] next = bch_step(bch_step(bch_step(bch_step(seed, data[0]), data[1]), data[2]), data[3]);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    parity <= 8'd0;
                else if (sub_parity_phase)
                    parity <= parity >> 4;
                else
                    parity <= next;
            end

            assign channel1_bits[s] = sent[0];
            assign channel2_bits[s] = sent[1];
            assign channel1_bits[4 + s] = sent[2];
            assign channel2_bits[4 + s] = sent[3];
        end
    endgenerate

endmodule
