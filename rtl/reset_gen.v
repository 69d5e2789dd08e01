module reset_gen (
    input  clk,
    input  clk_reg,
    input  rst_n,
    input  rst_reg_n,
    input  test_mode,
    input  bist_active,
    output rst_cfg_n,
    output rst_dp_n,
    output rst_reg_sync_n
);

    reset_sync u_sync_clk (
        .clk         (clk),
        .rst_async_n (rst_n),
        .test_mode   (test_mode),
        .rst_sync_n  (rst_cfg_n)
    );

    reset_sync u_sync_clk_reg (
        .clk         (clk_reg),
        .rst_async_n (rst_reg_n),
        .test_mode   (test_mode),
        .rst_sync_n  (rst_reg_sync_n)
    );

    // bist_active is a clk register, which keeps both edges of the
    // data-path reset just after a clock edge
    assign rst_dp_n = test_mode ? rst_n : (rst_cfg_n & ~bist_active);

endmodule
