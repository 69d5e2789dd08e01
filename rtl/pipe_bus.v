module pipe_bus #(
    parameter NUM_OUTPUTS = 4
) (
    input                        clk,
    input                        rst_n,
    input                        test_enable,
    input                        in_valid,
    input  [31:0]                in_word,
    output [NUM_OUTPUTS-1:0]     out_valid,
    output [NUM_OUTPUTS*32-1:0]  out_word
);

    reg        mid_valid;
    reg [31:0] mid_word;
    wire       mid_clk;

    // each stage is clocked only while its valid is high or about to rise, which is exact for the
    // valid flags. the words can then differ from in_word between packets, which is safe because
    // every use of out_word in the editors is qualified by out_valid, and the rule result
    // registered from it by rule_valid_q
    clock_gate u_mid_gate (
        .clk         (clk),
        .enable      (in_valid | mid_valid),
        .test_enable (test_enable),
        .gated_clk   (mid_clk)
    );

    always @(posedge mid_clk or negedge rst_n) begin
        if (!rst_n) begin
            mid_valid <= 1'b0;
            mid_word <= 32'd0;
        end else begin
            mid_valid <= in_valid;
            mid_word <= in_word;
        end
    end

    // one copy per output, placed near its editor
    genvar k;

    generate
        for (k = 0; k < NUM_OUTPUTS; k = k + 1) begin : g_copy
            reg        copy_valid;
            reg [31:0] copy_word;
            wire       copy_clk;

            clock_gate u_copy_gate (
                .clk         (clk),
                .enable      (mid_valid | copy_valid),
                .test_enable (test_enable),
                .gated_clk   (copy_clk)
            );

            always @(posedge copy_clk or negedge rst_n) begin
                if (!rst_n) begin
                    copy_valid <= 1'b0;
                    copy_word <= 32'd0;
                end else begin
                    copy_valid <= mid_valid;
                    copy_word <= mid_word;
                end
            end

            assign out_valid[k] = copy_valid;
            assign out_word[32*k +: 32] = copy_word;
        end
    endgenerate

endmodule
