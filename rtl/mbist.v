module mbist #(
    parameter NUM_OUTPUTS = 4
) (
    input                       clk,
    input                       rst_n,
    input                       test_enable,
    input                       start_async,
    output                      bist_active,
    output                      bist_en,
    output                      bist_men,
    output                      bist_wen,
    output                      bist_ren,
    output                      bist_port_b,
    output [7:0]                bist_addr,
    output                      bist_data,
    output                      bist_clear,
    input  [3*NUM_OUTPUTS+2:0]  macro_fail,
    output                      done,
    output                      fail,
    output [3*NUM_OUTPUTS+2:0]  result,
    output                      done_pulse
);

    localparam RESULT_BITS = 3 * NUM_OUTPUTS + 3;

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] SETUP   = 3'd1;
    localparam [2:0] ENABLE  = 3'd2;
    localparam [2:0] RUN     = 3'd3;
    localparam [2:0] DRAIN   = 3'd4;
    localparam [2:0] FINISH  = 3'd5;

    // march c- elements
    localparam [2:0] UP_W0   = 3'd0;
    localparam [2:0] UP_R0W1 = 3'd1;
    localparam [2:0] UP_R1W0 = 3'd2;
    localparam [2:0] DN_R0W1 = 3'd3;
    localparam [2:0] DN_R1W0 = 3'd4;
    localparam [2:0] UP_R0   = 3'd5;
    localparam [2:0] UP_R0_B = 3'd6;

    // start edge
    wire start_sync;
    reg  start_prev;

    sync_bits #(
        .WIDTH (1)
    ) u_sync_start (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (start_async),
        .q     (start_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            start_prev <= 1'b0;
        else
            start_prev <= start_sync;
    end

    wire start_rise = start_sync & ~start_prev;

    // sequencer
    reg [2:0] state;
    reg [1:0] wait_count;
    reg [2:0] element;
    reg [7:0] step;
    reg       second_op;

    wire two_ops = (element == UP_R0W1) || (element == UP_R1W0) || (element == DN_R0W1) || (element == DN_R1W0);
    wire descending = (element == DN_R0W1) || (element == DN_R1W0);
    wire op_write = (element == UP_W0) || second_op;
    reg  op_data;

    always @(*) begin
        case (element)
            UP_R0W1: op_data = second_op;
            DN_R0W1: op_data = second_op;
            UP_R1W0: op_data = ~second_op;
            DN_R1W0: op_data = ~second_op;
            UP_W0:   op_data = 1'b0;
            UP_R0:   op_data = 1'b0;
            default: op_data = 1'b0;
        endcase
    end
    wire last_op = (element == UP_R0_B) && (step == 8'hff);

    reg                   active_q;
    reg                   en_q;
    reg                   men_q;
    reg                   wen_q;
    reg                   ren_q;
    reg                   port_b_q;
    reg [7:0]             addr_q;
    reg                   data_q;
    reg                   clear_q;
    reg                   done_q;
    reg                   fail_q;
    reg [RESULT_BITS-1:0] result_q;
    reg                   done_pulse_q;

    wire run_enable = start_rise | (state != IDLE) | clear_q | done_pulse_q;
    wire run_clk;

    clock_gate u_run_gate (
        .clk         (clk),
        .enable      (run_enable),
        .test_enable (test_enable),
        .gated_clk   (run_clk)
    );

    always @(posedge run_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            wait_count <= 2'd0;
            element <= UP_W0;
            step <= 8'd0;
            second_op <= 1'b0;
            active_q <= 1'b0;
            en_q <= 1'b0;
            men_q <= 1'b0;
            wen_q <= 1'b0;
            ren_q <= 1'b0;
            port_b_q <= 1'b0;
            addr_q <= 8'd0;
            data_q <= 1'b0;
            clear_q <= 1'b0;
            done_q <= 1'b0;
            fail_q <= 1'b0;
            result_q <= {RESULT_BITS{1'b0}};
            done_pulse_q <= 1'b0;
        end else begin
            clear_q <= 1'b0;
            done_pulse_q <= 1'b0;
            case (state)
                IDLE: begin
                    if (start_rise) begin
                        active_q <= 1'b1;
                        clear_q <= 1'b1;
                        done_q <= 1'b0;
                        fail_q <= 1'b0;
                        result_q <= {RESULT_BITS{1'b0}};
                        element <= UP_W0;
                        step <= 8'd0;
                        second_op <= 1'b0;
                        wait_count <= 2'd0;
                        state <= SETUP;
                    end
                end
                // the data path enters reset with bist_active and its
                // enables are low for two clocks before BIST_EN rises
                SETUP: begin
                    wait_count <= wait_count + 2'd1;
                    if (wait_count == 2'd1) begin
                        en_q <= 1'b1;
                        wait_count <= 2'd0;
                        state <= ENABLE;
                    end
                end
                ENABLE: begin
                    state <= RUN;
                end
                RUN: begin
                    men_q <= 1'b1;
                    wen_q <= op_write;
                    ren_q <= ~op_write;
                    port_b_q <= (element == UP_R0_B);
                    addr_q <= descending ? ~step : step;
                    data_q <= op_data;
                    if (two_ops && !second_op) begin
                        second_op <= 1'b1;
                    end else begin
                        second_op <= 1'b0;
                        step <= step + 8'd1;
                        if (step == 8'hff)
                            element <= element + 3'd1;
                    end
                    if (last_op) begin
                        wait_count <= 2'd0;
                        state <= DRAIN;
                    end
                end
                // the last compare lands two clocks after its read
                DRAIN: begin
                    men_q <= 1'b0;
                    wen_q <= 1'b0;
                    ren_q <= 1'b0;
                    port_b_q <= 1'b0;
                    wait_count <= wait_count + 2'd1;
                    if (wait_count == 2'd2) begin
                        en_q <= 1'b0;
                        wait_count <= 2'd0;
                        state <= FINISH;
                    end
                end
                FINISH: begin
                    wait_count <= wait_count + 2'd1;
                    if (wait_count == 2'd1) begin
                        active_q <= 1'b0;
                        done_q <= 1'b1;
                        fail_q <= |macro_fail;
                        result_q <= macro_fail;
                        done_pulse_q <= 1'b1;
                        wait_count <= 2'd0;
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign bist_active = active_q;
    assign bist_en = en_q;
    assign bist_men = men_q;
    assign bist_wen = wen_q;
    assign bist_ren = ren_q;
    assign bist_port_b = port_b_q;
    assign bist_addr = addr_q;
    assign bist_data = data_q;
    assign bist_clear = clear_q;
    assign done = done_q;
    assign fail = fail_q;
    assign result = result_q;
    assign done_pulse = done_pulse_q;

endmodule
