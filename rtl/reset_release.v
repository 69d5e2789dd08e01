module reset_release (
    input  clk,
    input  rst_async_n,
    input  test_mode,
    output rst_release_n
);

    reg release_q;

    always @(posedge clk or negedge rst_async_n) begin
        if (!rst_async_n)
            release_q <= 1'b0;
        else
            release_q <= 1'b1;
    end

    // bypass keeps the reset controllable from the pin during scan
    assign rst_release_n = test_mode ? rst_async_n : release_q;

endmodule
