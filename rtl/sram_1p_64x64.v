module sram_1p_64x64 (
    input         clk,
    input         rst_n,
    input         men,
    input         wen,
    input         ren,
    input  [5:0]  addr,
    input  [63:0] din,
    input  [1:0]  wmask,
    output [63:0] dout,
    input         bist_en,
    input         bist_men,
    input         bist_wen,
    input         bist_ren,
    input         bist_port_b,
    input  [7:0]  bist_addr,
    input         bist_data,
    input         bist_clear,
    output        bist_fail,
    input         test_enable
);

    wire [63:0] macro_dout;
    reg  [63:0] dout_q;

    // the bist sweep covers 256 words, this macro only the first 64
    wire bist_in_range = (bist_addr[7:6] == 2'b00);
    wire macro_bist_men = bist_men & bist_in_range;

    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({{32{wmask[1]}}, {32{wmask[0]}}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr[5:0]),
        .A_BIST_DIN  ({64{bist_data}}),
        .A_BIST_BM   ({64{1'b1}})
    );

    // read register at the macro pins, clocked only after a functional or bist read
    wire bist_read = bist_en & macro_bist_men & bist_ren;
    wire capture_clk;
    reg  capture_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            capture_q <= 1'b0;
        else
            capture_q <= (men & ren) | bist_read;
    end

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture_q),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n)
            dout_q <= 64'd0;
        else
            dout_q <= macro_dout;
    end

    assign dout = dout_q;

    // bist compare
    reg read_issued_q;
    reg read_check_q;
    reg expected_q;
    reg expected_check_q;
    reg fail_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued_q <= 1'b0;
            read_check_q <= 1'b0;
            expected_q <= 1'b0;
            expected_check_q <= 1'b0;
        end else begin
            read_issued_q <= bist_read;
            read_check_q <= read_issued_q;
            expected_q <= bist_data;
            expected_check_q <= expected_q;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fail_q <= 1'b0;
        else if (bist_clear)
            fail_q <= 1'b0;
        else if (read_check_q && (dout_q != {64{expected_check_q}}))
            fail_q <= 1'b1;
    end

    assign bist_fail = fail_q;

    // datasheet rule around BIST_EN changes
    reg bist_en_q;
    reg enables_q;
    wire enables = men | macro_bist_men;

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
            assert (!enables_q && !enables) else $error("sram_1p_64x64: MEN or BIST_MEN high next to a BIST_EN change");
    end

endmodule
