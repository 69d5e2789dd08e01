module audio_fifo (
    input         clk,
    input         rst_n,
    input         rst_cfg_n,
    input         test_enable,
    input         stream_live,
    input  [31:0] aud_data,
    input         aud_valid,
    output        aud_ready,
    output [5:0]  packet_count,
    input         take,
    output        land_valid,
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

    reg        ready_q;
    reg        hold_valid;
    reg [31:0] hold_data;
    reg  [4:0] write_slot;
    reg  [2:0] write_word;
    reg        write_active;
    reg  [5:0] complete_count;
    reg  [4:0] head_slot;
    reg        read_active;
    reg  [2:0] read_word;
    reg  [4:0] read_slot;
    reg        tag1_valid;
    reg  [2:0] tag1_word;
    reg        tag2_valid;
    reg  [2:0] tag2_word;

    // input register at the link pins
    // ready_q is low in every read clock, so a held word always finds a free
    // memory clock by the next clock in which another word can be accepted
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
            hold_data <= 32'd0;
        end else if (ready_q) begin
            hold_valid <= aud_valid;
            hold_data <= aud_data;
        end else if (!read_active) begin
            hold_valid <= 1'b0;
        end
    end

    // link framing on the held word
    wire word_in = hold_valid & ~read_active;
    wire start_packet = word_in & hold_data[31];
    wire write_next = word_in & ~hold_data[31] & write_active;
    wire write_now = start_packet | write_next;
    wire packet_done = write_next & (write_word == 3'd7);
    wire write_clk;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (start_packet | write_next | take),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= 5'd0;
            write_word <= 3'd0;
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

    // complete packets
    reg [5:0] count_next;

    always @(*) begin
        count_next = complete_count;
        if (packet_done && !take)
            count_next = complete_count + 6'd1;
        else if (take && !packet_done)
            count_next = complete_count - 6'd1;
    end

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n)
            complete_count <= 6'd0;
        else
            complete_count <= count_next;
    end

    assign packet_count = complete_count;

    // eight consecutive reads after a take
    wire read_next = take | (read_active & (read_word != 3'd7));
    wire read_clk;

    // the tags keep shifting for two clocks after the last read
    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (take | read_active | tag1_valid | tag2_valid),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_slot <= 5'd0;
            read_active <= 1'b0;
            read_word <= 3'd0;
            read_slot <= 5'd0;
        end else if (take) begin
            head_slot <= head_slot + 5'd1;
            read_active <= 1'b1;
            read_word <= 3'd0;
            read_slot <= head_slot;
        end else if (read_active) begin
            read_word <= read_word + 3'd1;
            if (read_word == 3'd7)
                read_active <= 1'b0;
        end
    end

    // room as seen at the link
    // the held word counts as written, and a word at the pins that completes
    // the last free packet still closes the link at the next clock. it is the
    // only pin term left before ready_q
    wire held_done = hold_valid & ~hold_data[31] & write_active & (write_word == 3'd7);
    wire link_last = hold_valid ? (~hold_data[31] & write_active & (write_word == 3'd6))
                                : (write_active & (write_word == 3'd7));
    wire [5:0] link_count = complete_count + {5'd0, held_done} - {5'd0, take};
    wire last_armed = ready_q & link_last & (link_count == 6'd31);
    wire pin_done = aud_valid & ~aud_data[31] & last_armed;

    // a slot under read still counts as taken, so a full FIFO opens only after the reads
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ready_q <= 1'b0;
        else
            ready_q <= stream_live & ~read_next & ~link_count[5] & ~pin_done;
    end

    assign aud_ready = ready_q;

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag1_valid <= 1'b0;
            tag1_word <= 3'd0;
            tag2_valid <= 1'b0;
            tag2_word <= 3'd0;
        end else begin
            tag1_valid <= read_active;
            tag1_word <= read_word;
            tag2_valid <= tag1_valid;
            tag2_word <= tag1_word;
        end
    end

    assign land_valid = tag2_valid;
    assign land_word = tag2_word;

    // memory
    wire [7:0] ram_addr = write_now ? {write_slot, (start_packet ? 3'd0 : write_word)} : {read_slot, read_word};

    // the wrapper keeps its BIST compare out of the data-path reset
    sram_1p_256x32 u_ram (
        .clk         (clk),
        .test_enable (test_enable),
        .rst_n       (rst_cfg_n),
        .men         (write_now | read_active),
        .wen         (write_now),
        .ren         (read_active),
        .addr        (ram_addr),
        .din         (hold_data),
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
