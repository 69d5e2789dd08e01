module sram_2p_256x32 (
    input         clk,
    input         rst_n,
    input         wr_en,
    input  [7:0]  wr_addr,
    input  [31:0] wr_data,
    input         rd_en,
    input  [7:0]  rd_addr,
    output [31:0] rd_data,
    input         bist_en,
    input         bist_men,
    input         bist_wen,
    input         bist_ren,
    input         bist_port_b,
    input  [7:0]  bist_addr,
    input         bist_data,
    input         bist_clear,
    output        bist_fail
);

    wire [31:0] macro_a_dout;
    wire [31:0] macro_b_dout;
    reg  [31:0] a_dout_q;
    reg  [31:0] b_dout_q;

    // bist port steering
    wire bist_read_b = bist_port_b & bist_ren & ~bist_wen;
    wire macro_a_bist_men = bist_men & ~bist_read_b;
    wire macro_b_bist_men = bist_men & bist_read_b;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (wr_en),
        .A_WEN       (wr_en),
        .A_REN       (1'b0),
        .A_ADDR      (wr_addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (macro_a_bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({32{bist_data}}),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (rd_en),
        .B_WEN       (1'b0),
        .B_REN       (rd_en),
        .B_ADDR      (rd_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (macro_b_bist_men),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (bist_ren),
        .B_BIST_ADDR (bist_addr),
        .B_BIST_DIN  ({32{bist_data}}),
        .B_BIST_BM   ({32{1'b1}})
    );

    // read registers at the macro pins
    // port a is read only by the bist, its register exists for that compare
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_dout_q <= 32'd0;
            b_dout_q <= 32'd0;
        end else begin
            a_dout_q <= macro_a_dout;
            b_dout_q <= macro_b_dout;
        end
    end

    assign rd_data = b_dout_q;

    // bist compare
    reg read_issued_q;
    reg read_check_q;
    reg port_b_q;
    reg port_b_check_q;
    reg expected_q;
    reg expected_check_q;
    reg fail_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued_q <= 1'b0;
            read_check_q <= 1'b0;
            port_b_q <= 1'b0;
            port_b_check_q <= 1'b0;
            expected_q <= 1'b0;
            expected_check_q <= 1'b0;
        end else begin
            read_issued_q <= bist_en & bist_men & bist_ren;
            read_check_q <= read_issued_q;
            port_b_q <= bist_read_b;
            port_b_check_q <= port_b_q;
            expected_q <= bist_data;
            expected_check_q <= expected_q;
        end
    end

    wire [31:0] check_data = port_b_check_q ? b_dout_q : a_dout_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fail_q <= 1'b0;
        else if (bist_clear)
            fail_q <= 1'b0;
        else if (read_check_q && (check_data != {32{expected_check_q}}))
            fail_q <= 1'b1;
    end

    assign bist_fail = fail_q;

    // datasheet rule around BIST_EN changes
    reg bist_en_q;
    reg enables_q;
    wire enables = wr_en | rd_en | macro_a_bist_men | macro_b_bist_men;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en_q <= 1'b0;
            enables_q <= 1'b0;
        end else begin
            bist_en_q <= bist_en;
            enables_q <= enables;
        end
    end

    always @(posedge clk) begin
        if (rst_n && bist_en != bist_en_q)
            assert (!enables_q && !enables) else $error("sram_2p_256x32: MEN or BIST_MEN high next to a BIST_EN change");
    end

endmodule
