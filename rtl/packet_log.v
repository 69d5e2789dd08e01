module packet_log (
    input          clk,
    input          rst_n,
    input          rst_ram_n,
    input          test_enable,
    input          write_start,
    input          packet_new,
    input  [247:0] packet,
    input          corrected,
    input          dropped,
    input          log_clear,
    output [3:0]   log_next,
    output [4:0]   log_count,
    input          log_rd_req,
    input  [6:0]   log_rd_addr,
    output         log_rd_ack,
    output [31:0]  log_rd_data,
    input          bist_en,
    input          bist_men,
    input          bist_wen,
    input          bist_ren,
    input          bist_port_b,
    input  [7:0]   bist_addr,
    input          bist_data,
    input          bist_clear,
    output         bist_fail
);

    localparam [1:0] READ_IDLE = 2'd0;
    localparam [1:0] READ_WAIT = 2'd1;
    localparam [1:0] READ_ACK = 2'd2;

    // capture writes
    reg       write_active_q;
    reg [1:0] write_word_q;
    reg [3:0] next_q;
    reg [4:0] count_q;
    reg       corrected_q;
    reg       dropped_q;

    wire write_last = write_active_q & (write_word_q == 2'd3);

    // write_start comes only with a new packet, in the clock after it is held
    reg [1:0] read_state_q;
    reg       read_ack_q;

    wire control_enable = packet_new | write_active_q | log_clear | log_rd_req | (read_state_q != READ_IDLE) | read_ack_q;
    wire control_clk;

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_enable),
        .test_enable (test_enable),
        .gated_clk   (control_clk)
    );

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_active_q <= 1'b0;
            write_word_q <= 2'd0;
            corrected_q <= 1'b0;
            dropped_q <= 1'b0;
        end else if (write_start) begin
            write_active_q <= 1'b1;
            write_word_q <= 2'd0;
            corrected_q <= corrected;
            dropped_q <= dropped;
        end else if (write_active_q) begin
            write_active_q <= ~write_last;
            write_word_q <= write_word_q + 2'd1;
        end
    end

    // a clear in the same clock as the last write wins
    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_q <= 4'd0;
            count_q <= 5'd0;
        end else if (log_clear) begin
            next_q <= 4'd0;
            count_q <= 5'd0;
        end else if (write_last) begin
            next_q <= next_q + 4'd1;
            if (count_q != 5'd16)
                count_q <= count_q + 5'd1;
        end
    end

    assign log_next = next_q;
    assign log_count = count_q;

    reg [63:0] write_data;

    always @* begin
        case (write_word_q)
            2'd0:    write_data = {corrected_q, packet[61:31], 1'b1, packet[30:0]};
            2'd1:    write_data = {1'b0, packet[123:93], dropped_q, packet[92:62]};
            2'd2:    write_data = {1'b0, packet[185:155], 1'b0, packet[154:124]};
            default: write_data = {1'b0, packet[247:217], 1'b0, packet[216:186]};
        endcase
    end

    // host reads wait for capture
    reg read_half_q;

    wire read_issue = log_rd_req & (read_state_q == READ_IDLE) & ~write_active_q;

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_state_q <= READ_IDLE;
            read_half_q <= 1'b0;
            read_ack_q <= 1'b0;
        end else begin
            read_ack_q <= (read_state_q == READ_WAIT);
            case (read_state_q)
                READ_IDLE: begin
                    if (read_issue) begin
                        read_state_q <= READ_WAIT;
                        read_half_q <= log_rd_addr[0];
                    end
                end
                READ_WAIT: read_state_q <= READ_ACK;
                default:   read_state_q <= READ_IDLE;
            endcase
        end
    end

    wire [63:0] ram_dout;

    sram_1p_64x64 u_ram (
        .clk         (clk),
        .test_enable (test_enable),
        .rst_n       (rst_ram_n),
        .men         (write_active_q | read_issue),
        .wen         (write_active_q),
        .ren         (~write_active_q),
        .addr        (write_active_q ? {next_q, write_word_q} : log_rd_addr[6:1]),
        .din         (write_data),
        .wmask       (2'b11),
        .dout        (ram_dout),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_port_b (bist_port_b),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail)
    );

    assign log_rd_ack = read_ack_q;
    assign log_rd_data = read_half_q ? ram_dout[63:32] : ram_dout[31:0];

endmodule
