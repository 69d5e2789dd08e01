module delay_line #(
    parameter NUM_OUTPUTS = 4
) (
    input                        clk,
    input                        rst_n,
    input                        rst_cfg_n,
    input  [63:0]                wr_word,
    input  [7:0]                 wr_events,
    output [NUM_OUTPUTS*52-1:0]  out_word,
    output [NUM_OUTPUTS*8-1:0]   out_events,
    output [NUM_OUTPUTS-1:0]     out_live,
    input                        bist_en,
    input                        bist_men,
    input                        bist_wen,
    input                        bist_ren,
    input                        bist_port_b,
    input  [7:0]                 bist_addr,
    input                        bist_data,
    input                        bist_clear,
    output [1:0]                 bist_fail
);

    // write register and pointers
    // the read pointer runs 3 ahead, so a word is read 253 clocks after its write
    // and reaches the read register 256 clocks after the write register
    reg        enable_q;
    reg [51:0] write_data_q;
    reg [7:0]  write_pointer_q;
    reg [7:0]  read_pointer_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            write_data_q <= 52'd0;
            write_pointer_q <= 8'd0;
            read_pointer_q <= 8'd3;
        end else begin
            enable_q <= 1'b1;
            write_data_q <= wr_word[51:0];
            if (enable_q) begin
                write_pointer_q <= write_pointer_q + 8'd1;
                read_pointer_q <= read_pointer_q + 8'd1;
            end
        end
    end

    // fill counter, aligned with the read register
    reg [7:0] fill_count_q;
    reg       live_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_count_q <= 8'd0;
            live_q <= 1'b0;
        end else if (enable_q && !live_q) begin
            fill_count_q <= fill_count_q + 8'd1;
            live_q <= (fill_count_q == 8'd254);
        end
    end

    wire [31:0] read_low;
    wire [31:0] read_high;
    wire [1:0]  ram_fail;

    sram_2p_256x32 u_ram_lo (
        .clk         (clk),
        .rst_n       (rst_cfg_n),
        .wr_en       (enable_q),
        .wr_addr     (write_pointer_q),
        .wr_data     (write_data_q[31:0]),
        .rd_en       (enable_q),
        .rd_addr     (read_pointer_q),
        .rd_data     (read_low),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_port_b (bist_port_b),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_clear  (bist_clear),
        .bist_fail   (ram_fail[0])
    );

    sram_2p_256x32 u_ram_hi (
        .clk         (clk),
        .rst_n       (rst_cfg_n),
        .wr_en       (enable_q),
        .wr_addr     (write_pointer_q),
        .wr_data     ({12'd0, write_data_q[51:32]}),
        .rd_en       (enable_q),
        .rd_addr     (read_pointer_q),
        .rd_data     (read_high),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_port_b (bist_port_b),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_clear  (bist_clear),
        .bist_fail   (ram_fail[1])
    );

    assign bist_fail = ram_fail;

    // fan-out stage 1, words forced to control until live
    reg [51:0] word_q;
    reg [7:0]  events_q;
    reg        live_out_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_q <= 52'd0;
            events_q <= 8'd0;
            live_out_q <= 1'b0;
        end else begin
            word_q <= {read_high[19:0], read_low} & {52{live_q}};
            events_q <= wr_events;
            live_out_q <= live_q;
        end
    end

    // fan-out stages 2 and 3, one copy per output
    genvar gk;
    generate
        for (gk = 0; gk < NUM_OUTPUTS; gk = gk + 1) begin : g_out
            reg [51:0] word_stage2_q;
            reg [51:0] word_stage3_q;
            reg [7:0]  events_stage2_q;
            reg [7:0]  events_stage3_q;
            reg        live_stage2_q;
            reg        live_stage3_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    word_stage2_q <= 52'd0;
                    word_stage3_q <= 52'd0;
                    events_stage2_q <= 8'd0;
                    events_stage3_q <= 8'd0;
                    live_stage2_q <= 1'b0;
                    live_stage3_q <= 1'b0;
                end else begin
                    word_stage2_q <= word_q;
                    word_stage3_q <= word_stage2_q;
                    events_stage2_q <= events_q;
                    events_stage3_q <= events_stage2_q;
                    live_stage2_q <= live_out_q;
                    live_stage3_q <= live_stage2_q;
                end
            end

            assign out_word[52*gk +: 52] = word_stage3_q;
            assign out_events[8*gk +: 8] = events_stage3_q;
            assign out_live[gk] = live_stage3_q;
        end
    endgenerate

endmodule
