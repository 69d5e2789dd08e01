module pipe_bus #(
    parameter NUM_OUTPUTS = 4
) (
    input                        clk,
    input                        rst_n,
    input                        in_valid,
    input  [31:0]                in_word,
    output [NUM_OUTPUTS-1:0]     out_valid,
    output [NUM_OUTPUTS*32-1:0]  out_word
);

    reg        mid_valid;
    reg [31:0] mid_word;

    always @(posedge clk or negedge rst_n) begin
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

            always @(posedge clk or negedge rst_n) begin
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
