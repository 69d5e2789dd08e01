module kept_buffer (
    input         clk,
    input         rst_n,
    input         rst_cfg_n,
    input         test_enable,
    input         bus_valid,
    input  [31:0] bus_word,
    input         rule_valid,
    input  [1:0]  rule_action,
    input         count_clear,
    output [15:0] drop_count,
    output        full_pulse,
    output [5:0]  packet_count,
    input         take,
    input         read_start,
    input         read_accept,
    output        land_valid,
    output        land_accept,
    output [2:0]  land_word,
    output [31:0] land_data,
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

    // write side
    reg  [4:0] write_slot;
    reg  [2:0] write_word;
    reg        write_active;
    reg  [5:0] complete_count;
    reg  [4:0] head_slot;

    // word 0 goes into the free slot before the rule is known, and the rule
    // result comes a clock later, before word 1 can arrive
    reg  first_full_q;

    wire first_word = bus_valid & bus_word[31];
    wire keep_action = (rule_action == 2'd0) | (rule_action == 2'd3);
    wire buffer_full = complete_count[5];
    wire start_packet = rule_valid & keep_action & ~first_full_q;
    wire drop_packet = rule_valid & keep_action & first_full_q;
    wire write_first = first_word & ~buffer_full;
    wire write_next = bus_valid & ~bus_word[31] & write_active;
    wire write_now = write_first | write_next;
    wire packet_done = write_next & (write_word == 3'd7);
    wire write_clk;
    wire count_clk;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (first_word | start_packet | write_next),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (packet_done | take),
        .test_enable (test_enable),
        .gated_clk   (count_clk)
    );

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n)
            first_full_q <= 1'b0;
        else if (first_word)
            first_full_q <= buffer_full;
    end

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= 5'd0;
            write_word <= 3'd0;
            write_active <= 1'b0;
        end else if (first_word) begin
            write_active <= 1'b0;
        end else if (start_packet) begin
            write_word <= 3'd1;
            write_active <= 1'b1;
        end else if (write_next) begin
            write_word <= write_word + 3'd1;
            if (packet_done) begin
                write_active <= 1'b0;
                write_slot <= write_slot + 5'd1;
            end
        end
    end

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n)
            complete_count <= 6'd0;
        else if (packet_done && !take)
            complete_count <= complete_count + 6'd1;
        else if (take && !packet_done)
            complete_count <= complete_count - 6'd1;
    end

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n)
            head_slot <= 5'd0;
        else if (take)
            head_slot <= head_slot + 5'd1;
    end

    assign packet_count = complete_count;

    // full drops
    reg [15:0] drop_count_q;
    reg        full_pulse_q;
    wire       drop_clk;

    clock_gate u_drop_gate (
        .clk         (clk),
        .enable      (count_clear | full_pulse_q | drop_packet),
        .test_enable (test_enable),
        .gated_clk   (drop_clk)
    );

    always @(posedge drop_clk or negedge rst_n) begin
        if (!rst_n)
            drop_count_q <= 16'd0;
        else if (count_clear)
            drop_count_q <= 16'd0;
        else if (full_pulse_q && drop_count_q != 16'hffff)
            drop_count_q <= drop_count_q + 16'd1;
    end

    always @(posedge drop_clk or negedge rst_n) begin
        if (!rst_n)
            full_pulse_q <= 1'b0;
        else
            full_pulse_q <= drop_packet;
    end

    assign drop_count = drop_count_q;
    assign full_pulse = full_pulse_q;

    // prefetch reads, only in clocks without a bus word
    reg       read_active;
    reg [2:0] read_word;
    reg [4:0] read_slot;

    wire read_grant = read_active & ~bus_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active <= 1'b0;
            read_word <= 3'd0;
            read_slot <= 5'd0;
        end else if (read_start) begin
            read_active <= 1'b1;
            read_word <= 3'd0;
            read_slot <= head_slot;
        end else if (read_grant) begin
            read_word <= read_word + 3'd1;
            if (read_word == 3'd7)
                read_active <= 1'b0;
        end
    end

    reg       tag1_valid;
    reg       tag1_accept;
    reg [2:0] tag1_word;
    reg       tag2_valid;
    reg       tag2_accept;
    reg [2:0] tag2_word;
    wire      tag_clk;

    // read_word moves only on a read start or grant, and each leaves read_active
    // or tag1_valid set a clock later. the accept flags open the gate when they differ
    wire tag_enable = read_active | tag1_valid | tag2_valid |
                      (read_accept ^ tag1_accept) | (tag1_accept ^ tag2_accept);

    clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (tag_enable),
        .test_enable (test_enable),
        .gated_clk   (tag_clk)
    );

    always @(posedge tag_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag1_valid <= 1'b0;
            tag1_accept <= 1'b0;
            tag1_word <= 3'd0;
            tag2_valid <= 1'b0;
            tag2_accept <= 1'b0;
            tag2_word <= 3'd0;
        end else begin
            tag1_valid <= read_grant;
            tag1_accept <= read_accept;
            tag1_word <= read_word;
            tag2_valid <= tag1_valid;
            tag2_accept <= tag1_accept;
            tag2_word <= tag1_word;
        end
    end

    assign land_valid = tag2_valid;
    assign land_accept = tag2_accept;
    assign land_word = tag2_word;

    // memory
    wire [7:0] ram_addr = write_now ? {write_slot, (first_word ? 3'd0 : write_word)} : {read_slot, read_word};

    // the wrapper keeps its BIST compare out of the data-path reset
    sram_1p_256x32 u_ram (
        .clk         (clk),
        .test_enable (test_enable),
        .rst_n       (rst_cfg_n),
        .men         (write_now | read_grant),
        .wen         (write_now),
        .ren         (read_grant),
        .addr        (ram_addr),
        .din         (bus_word),
        .dout        (land_data),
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

endmodule
