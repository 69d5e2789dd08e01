module host_store (
    input         clk,
    input         rst_n,
    input         rst_cfg_n,
    input         test_enable,
    input         valid_write,
    input         line_write,
    input  [15:0] write_bits,
    output [15:0] valid,
    output [15:0] line,
    input         line_edge,
    input         frame_edge,
    input         replace,
    input  [3:0]  replace_slot,
    output        pending_any,
    output [3:0]  pending_slot,
    input         take,
    input  [3:0]  take_slot,
    output        land_valid,
    output [1:0]  land_pair,
    output [63:0] land_data,
    input         host_request,
    input         host_write,
    input  [6:0]  host_address,
    input  [31:0] host_wdata,
    output        host_ack,
    output [31:0] host_rdata,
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

    // HOST_VALID and HOST_LINE
    reg  [15:0] valid_q;
    reg  [15:0] line_q;
    wire        valid_clk;
    wire        line_clk;

    // a HOST_VALID write is held here for a clock before it lands, so the choice of a slot sees a
    // coming clear without a timing path from the register port
    reg         valid_load_q;
    reg  [15:0] valid_bits_q;
    wire        valid_bits_clk;

    clock_gate u_valid_bits_gate (
        .clk         (clk),
        .enable      (valid_write | valid_load_q),
        .test_enable (test_enable),
        .gated_clk   (valid_bits_clk)
    );

    always @(posedge valid_bits_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_load_q <= 1'b0;
            valid_bits_q <= 16'd0;
        end else begin
            valid_load_q <= valid_write;
            if (valid_write)
                valid_bits_q <= write_bits;
        end
    end

    clock_gate u_valid_gate (
        .clk         (clk),
        .enable      (valid_load_q),
        .test_enable (test_enable),
        .gated_clk   (valid_clk)
    );

    clock_gate u_line_gate (
        .clk         (clk),
        .enable      (line_write),
        .test_enable (test_enable),
        .gated_clk   (line_clk)
    );

    always @(posedge valid_clk or negedge rst_n) begin
        if (!rst_n)
            valid_q <= 16'd0;
        else
            valid_q <= valid_bits_q;
    end

    always @(posedge line_clk or negedge rst_cfg_n) begin
        if (!rst_cfg_n)
            line_q <= 16'd0;
        else
            line_q <= write_bits;
    end

    assign valid = valid_q;
    assign line = line_q;

    // pending slots
    reg  [15:0] pending_q;
    wire [15:0] valid_next = valid_load_q ? valid_bits_q : valid_q;
    wire [15:0] replace_bits = replace ? (16'd1 << replace_slot) : 16'd0;
    wire [15:0] take_bits = take ? (16'd1 << take_slot) : 16'd0;
    wire [15:0] set_bits = valid_q & (({16{line_edge}} & line_q) | ({16{frame_edge}} & ~line_q) | replace_bits);
    wire        pending_clk;

    // pending_q never holds a bit that valid_q lacks, so it keeps its value in a clock without a
    // take, an edge, a replace or a HOST_VALID load
    clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (take | line_edge | frame_edge | replace | valid_load_q),
        .test_enable (test_enable),
        .gated_clk   (pending_clk)
    );

    always @(posedge pending_clk or negedge rst_n) begin
        if (!rst_n)
            pending_q <= 16'd0;
        else
            pending_q <= ((pending_q & ~take_bits) | set_bits) & valid_next;
    end

    // a slot whose valid bit clears at the coming edge is left out of the choice, because its copy
    // would find the slot invalid in its first clock and end the island there
    wire [15:0] eligible = pending_q & valid_next;

    reg [3:0] lowest;
    integer i;

    always @(*) begin
        lowest = 4'd0;
        for (i = 15; i >= 0; i = i - 1) begin
            if (eligible[i])
                lowest = i[3:0];
        end
    end

    assign pending_any = |eligible;
    assign pending_slot = lowest;

    // copy of four memory words, started only for a valid slot
    reg        copy_active;
    reg  [1:0] copy_pair;
    reg  [3:0] copy_slot;
    wire       copy_start = take & valid_q[take_slot];
    wire       copy_now = copy_start | copy_active;
    wire [1:0] copy_read_pair = copy_active ? copy_pair : 2'd0;
    wire [3:0] copy_read_slot = copy_active ? copy_slot : take_slot;

    wire       access_clk;

    always @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_active <= 1'b0;
            copy_pair <= 2'd0;
            copy_slot <= 4'd0;
        end else if (copy_start) begin
            copy_active <= 1'b1;
            copy_pair <= 2'd1;
            copy_slot <= take_slot;
        end else if (copy_active) begin
            copy_pair <= copy_pair + 2'd1;
            if (copy_pair == 2'd3)
                copy_active <= 1'b0;
        end
    end

    // host access waits while the copy holds the memory
    reg  host_busy;
    wire host_issue = host_request & ~host_busy & ~copy_now;
    wire host_read = host_issue & ~host_write;

    always @(posedge access_clk or negedge rst_n) begin
        if (!rst_n)
            host_busy <= 1'b0;
        else if (host_issue)
            host_busy <= 1'b1;
        else if (host_ack)
            host_busy <= 1'b0;
    end

    reg       tag1_copy;
    reg [1:0] tag1_pair;
    reg       tag1_host;
    reg       tag1_high;
    reg       tag1_write;
    reg       tag2_copy;
    reg [1:0] tag2_pair;
    reg       tag2_host;
    reg       tag2_high;

    // copy, host access and tags
    clock_gate u_access_gate (
        .clk         (clk),
        .enable      (take | copy_active | host_request | host_busy | tag1_copy | tag1_host | tag1_write | tag2_copy | tag2_host),
        .test_enable (test_enable),
        .gated_clk   (access_clk)
    );

    always @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag1_copy <= 1'b0;
            tag1_pair <= 2'd0;
            tag1_host <= 1'b0;
            tag1_write <= 1'b0;
            tag2_copy <= 1'b0;
            tag2_pair <= 2'd0;
            tag2_host <= 1'b0;
        end else begin
            tag1_copy <= copy_now;
            tag1_pair <= copy_read_pair;
            tag1_host <= host_read;
            tag1_write <= host_issue & host_write;
            tag2_copy <= tag1_copy;
            tag2_pair <= tag1_pair;
            tag2_host <= tag1_host;
        end
    end

    // word half follows the address in every clock
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag1_high <= 1'b0;
            tag2_high <= 1'b0;
        end else begin
            tag1_high <= host_address[0];
            tag2_high <= tag1_high;
        end
    end

    wire [63:0] ram_dout;

    assign land_valid = tag2_copy;
    assign land_pair = tag2_pair;
    assign land_data = ram_dout;
    assign host_ack = tag1_write | tag2_host;
    assign host_rdata = tag2_host ? (tag2_high ? ram_dout[63:32] : ram_dout[31:0]) : 32'd0;

    // memory
    wire       host_mem = host_issue;
    wire [5:0] ram_addr = copy_now ? {copy_read_slot, copy_read_pair} : host_address[6:1];
    wire [1:0] ram_mask = host_address[0] ? 2'b10 : 2'b01;

    // the wrapper keeps its BIST compare out of the data-path reset
    sram_1p_64x64 u_ram (
        .clk         (clk),
        .test_enable (test_enable),
        .rst_n       (rst_cfg_n),
        .men         (copy_now | host_mem),
        .wen         (~copy_now & host_issue & host_write),
        .ren         (copy_now | host_read),
        .addr        (ram_addr),
        .din         ({host_wdata, host_wdata}),
        .wmask       (ram_mask),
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

endmodule
