module reg_if #(
    parameter NUM_OUTPUTS = 4
) (
    input         clk_reg,
    input         rst_reg_n,
    input         reg_req,
    input         reg_we,
    input  [15:0] reg_addr,
    input  [31:0] reg_wdata,
    output        reg_ack,
    output [31:0] reg_rdata,
    output        reg_irq,
    input         clk,
    input         rst_n,
    input         rst_clk_async_n,
    output        acc_req,
    output        acc_we,
    output [15:0] acc_addr,
    output [31:0] acc_wdata,
    input         acc_ack,
    input  [31:0] acc_rdata,
    input         irq,
    input         bist_active
);

    localparam [1:0] HOST_IDLE = 2'd0;
    localparam [1:0] HOST_WAIT = 2'd1;
    localparam [1:0] HOST_ACK  = 2'd2;
    localparam [1:0] HOST_HOLD = 2'd3;

    localparam [1:0] CLK_IDLE = 2'd0;
    localparam [1:0] CLK_HOLD = 2'd1;
    localparam [1:0] CLK_BUSY = 2'd2;
    localparam [1:0] CLK_DONE = 2'd3;

    // clk_reg side

    reg  [1:0]  host_state;
    reg         req_level;
    reg  [13:0] cmd_addr;
    reg         cmd_we;
    reg  [31:0] cmd_wdata;
    reg         ack_q;
    reg  [31:0] rdata_q;
    reg         refused;
    reg         ack_seen;
    reg         hold_second;
    reg         toggle_prev;
    reg  [5:0]  idle_count;
    reg         clk_active;
    reg         clk_usable;
    reg         irq_q;

    wire        ack_level;
    wire        clk_toggle;
    wire [31:0] xfer_rdata;
    wire        ack_sync;
    wire        toggle_sync;
    wire        bist_busy;
    wire        irq_sync;
    wire        clk_ready;

    sync_bits #(
        .WIDTH (4)
    ) u_sync_host (
        .clk   (clk_reg),
        .rst_n (rst_reg_n),
        .d     ({irq, bist_active, clk_toggle, ack_level}),
        .q     ({irq_sync, bist_busy, toggle_sync, ack_sync})
    );

    // cleared straight from the rst_n pin, which starts refusals with the
    // reset even while clk is stopped. rst_cfg_n is still low when the pin
    // releases, and the release never meets a changing input
    sync_bits #(
        .WIDTH (1)
    ) u_sync_ready (
        .clk   (clk_reg),
        .rst_n (rst_clk_async_n),
        .d     (rst_n),
        .q     (clk_ready)
    );

    // clk activity monitor
    // clk counts as running until 64 quiet cycles are seen. An access just
    // after rst_reg_n is forwarded rather than refused
    always @(posedge clk_reg or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            toggle_prev <= 1'b0;
            idle_count <= 6'd0;
            clk_active <= 1'b1;
        end else begin
            toggle_prev <= toggle_sync;
            if (toggle_sync != toggle_prev) begin
                idle_count <= 6'd0;
                clk_active <= 1'b1;
            end else if (idle_count == 6'd63) begin
                clk_active <= 1'b0;
            end else begin
                idle_count <= idle_count + 6'd1;
            end
        end
    end

    // clk_ready falls asynchronously. Apart from the STATUS read data only
    // this register samples it, and the state machine sees a clean signal
    always @(posedge clk_reg or negedge rst_reg_n) begin
        if (!rst_reg_n)
            clk_usable <= 1'b1;
        else
            clk_usable <= clk_active & clk_ready;
    end

    // local registers
    wire        addr_local = (reg_addr[15:6] == 10'd0);
    wire [31:0] status_value = {29'd0, bist_busy, clk_ready, clk_active};
    reg  [31:0] local_rdata;

    always @(*) begin
        case (reg_addr[5:2])
            4'd0:    local_rdata = NUM_OUTPUTS;
            4'd1:    local_rdata = status_value;
            4'd2:    local_rdata = {31'd0, refused};
            default: local_rdata = 32'd0;
        endcase
    end

    // host handshake
    always @(posedge clk_reg or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            host_state <= HOST_IDLE;
            req_level <= 1'b0;
            cmd_addr <= 14'd0;
            cmd_we <= 1'b0;
            cmd_wdata <= 32'd0;
            ack_q <= 1'b0;
            rdata_q <= 32'd0;
            refused <= 1'b0;
            ack_seen <= 1'b0;
            hold_second <= 1'b0;
        end else begin
            ack_seen <= ack_sync;
            case (host_state)
                HOST_IDLE: begin
                    if (reg_req) begin
                        if (addr_local) begin
                            ack_q <= 1'b1;
                            rdata_q <= reg_we ? 32'd0 : local_rdata;
                            if (reg_we && reg_addr[5:2] == 4'd2 && reg_wdata[0])
                                refused <= 1'b0;
                            host_state <= HOST_ACK;
                        end else if (!clk_usable) begin
                            ack_q <= 1'b1;
                            rdata_q <= 32'd0;
                            refused <= 1'b1;
                            host_state <= HOST_ACK;
                        end else if (!ack_sync) begin
                            req_level <= 1'b1;
                            cmd_addr <= reg_addr[15:2];
                            cmd_we <= reg_we;
                            cmd_wdata <= reg_wdata;
                            host_state <= HOST_WAIT;
                        end
                    end
                end
                HOST_WAIT: begin
                    if (!clk_usable) begin
                        ack_q <= 1'b1;
                        rdata_q <= 32'd0;
                        refused <= 1'b1;
                        req_level <= 1'b0;
                        host_state <= HOST_ACK;
                    end else if (ack_sync && ack_seen) begin
                        rdata_q <= xfer_rdata;
                        hold_second <= 1'b0;
                        host_state <= HOST_HOLD;
                    end
                end
                // rst_n can clear the read data just before it is taken, while
                // clk_usable still lags by a cycle. The answer is held two
                // cycles, until clk_usable has seen clk_ready after the capture
                HOST_HOLD: begin
                    if (!clk_usable) begin
                        ack_q <= 1'b1;
                        rdata_q <= 32'd0;
                        refused <= 1'b1;
                        req_level <= 1'b0;
                        host_state <= HOST_ACK;
                    end else if (hold_second) begin
                        ack_q <= 1'b1;
                        req_level <= 1'b0;
                        host_state <= HOST_ACK;
                    end else begin
                        hold_second <= 1'b1;
                    end
                end
                default: begin
                    if (!reg_req) begin
                        ack_q <= 1'b0;
                        host_state <= HOST_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk_reg or negedge rst_reg_n) begin
        if (!rst_reg_n)
            irq_q <= 1'b0;
        else
            irq_q <= irq_sync;
    end

    assign reg_ack = ack_q;
    assign reg_rdata = rdata_q;
    assign reg_irq = irq_q;

    // clk side

    reg  [1:0]  clk_state;
    reg  [1:0]  hold_count;
    reg  [13:0] cap_addr;
    reg         cap_we;
    reg  [31:0] cap_wdata;
    reg         acc_req_q;
    reg         abandoned;
    reg         ack_level_q;
    reg  [31:0] xfer_rdata_q;
    reg         toggle_q;

    wire        req_sync;

    sync_bits #(
        .WIDTH (1)
    ) u_sync_req (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req_level),
        .q     (req_sync)
    );

    // clk activity bit: toggle_q changes every fourth clock, a square wave of clk/8. At 170 MHz
    // each level lasts 23.5 ns, longer than a clk_reg period, so clk_reg samples it below its
    // Nyquist rate; at 12.6 MHz it changes every 317 ns, 16 clk_reg cycles
    reg  [1:0]  activity_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            activity_q <= 2'd0;
            toggle_q <= 1'b0;
        end else begin
            activity_q <= activity_q + 2'd1;
            if (activity_q == 2'd3)
                toggle_q <= ~toggle_q;
        end
    end

    // the access goes out only after three more high samples of the
    // request. A request cut short by rst_reg_n is then never performed
    // with a half-cleared command
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clk_state <= CLK_IDLE;
            hold_count <= 2'd0;
            cap_addr <= 14'd0;
            cap_we <= 1'b0;
            cap_wdata <= 32'd0;
            acc_req_q <= 1'b0;
            abandoned <= 1'b0;
            ack_level_q <= 1'b0;
            xfer_rdata_q <= 32'd0;
        end else begin
            acc_req_q <= 1'b0;
            case (clk_state)
                CLK_IDLE: begin
                    if (req_sync) begin
                        cap_addr <= cmd_addr;
                        cap_we <= cmd_we;
                        cap_wdata <= cmd_wdata;
                        hold_count <= 2'd0;
                        clk_state <= CLK_HOLD;
                    end
                end
                CLK_HOLD: begin
                    if (!req_sync) begin
                        clk_state <= CLK_IDLE;
                    end else if (hold_count == 2'd2) begin
                        acc_req_q <= 1'b1;
                        abandoned <= 1'b0;
                        clk_state <= CLK_BUSY;
                    end else begin
                        hold_count <= hold_count + 2'd1;
                    end
                end
                CLK_BUSY: begin
                    if (!req_sync)
                        abandoned <= 1'b1;
                    if (acc_ack) begin
                        if (req_sync && !abandoned) begin
                            xfer_rdata_q <= acc_rdata;
                            ack_level_q <= 1'b1;
                            clk_state <= CLK_DONE;
                        end else begin
                            clk_state <= CLK_IDLE;
                        end
                    end
                end
                default: begin
                    if (!req_sync) begin
                        ack_level_q <= 1'b0;
                        clk_state <= CLK_IDLE;
                    end
                end
            endcase
        end
    end

    assign acc_req = acc_req_q;
    assign acc_we = cap_we;
    assign acc_addr = {cap_addr, 2'b00};
    assign acc_wdata = cap_wdata;
    assign ack_level = ack_level_q;
    assign xfer_rdata = xfer_rdata_q;
    assign clk_toggle = toggle_q;

endmodule
