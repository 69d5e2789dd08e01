module pkt_capture (
    input         clk,
    input         rst_n,
    input         rst_cfg_n,
    input         test_enable,
    input  [1:0]  cap_valid,
    input  [1:0]  cap_start,
    input  [23:0] cap_data,
    input  [5:0]  cap_flag,
    output        bus_valid,
    output [31:0] bus_word,
    output        ev_packet,
    output        ev_corrected,
    output        ev_dropped,
    output        ev_logged,
    input         log_enable,
    input         log_dropped,
    input  [7:0]  log_type,
    input  [7:0]  log_mask,
    input         log_clear,
    output [3:0]  log_next,
    output [4:0]  log_count,
    input         log_rd_req,
    input  [6:0]  log_rd_addr,
    output        log_rd_ack,
    output [31:0] log_rd_data,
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

    function [7:0] bch_step;
        input [7:0] state;
        input       data_bit;
        begin
            bch_step = {1'b0, state[7:1]} ^ ((state[0] ^ data_bit) ? 8'h83 : 8'h00);
        end
    endfunction

    function [7:0] bch_step2;
        input [7:0] state;
        input [1:0] data_bits;
        begin
            bch_step2 = bch_step(bch_step(state, data_bits[0]), data_bits[1]);
        end
    endfunction

    function [7:0] bch_step4;
        input [7:0] state;
        input [3:0] data_bits;
        begin
            bch_step4 = bch_step2(bch_step2(state, data_bits[1:0]), data_bits[3:2]);
        end
    endfunction

    function [2:0] count_add;
        input [2:0] count;
        input [2:0] increment;
        reg   [3:0] sum;
        begin
            sum = {1'b0, count} + {1'b0, increment};
            count_add = (sum > 4'd4) ? 3'd4 : sum[2:0];
        end
    endfunction

    // character pairs aligned to the packet
    // a packet that starts on character 1 pairs each character 1 with the next clock's character 0
    reg        odd_q;
    reg        held_valid_q;
    reg        held_start_q;
    reg [11:0] held_data_q;
    reg [2:0]  held_flag_q;

    // held_data_q and held_flag_q load only with cap_valid[1], because every use is
    // under pair_valid, which is held_valid_q whenever the held character is selected
    wire hold_enable = cap_valid[1] | held_valid_q | cap_start[1] | held_start_q | cap_start[0];
    wire hold_clk;

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (hold_enable),
        .test_enable (test_enable),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            odd_q <= 1'b0;
            held_valid_q <= 1'b0;
            held_start_q <= 1'b0;
            held_data_q <= 12'd0;
            held_flag_q <= 3'd0;
        end else begin
            if (cap_start[1])
                odd_q <= 1'b1;
            else if (cap_start[0])
                odd_q <= 1'b0;
            held_valid_q <= cap_valid[1];
            held_start_q <= cap_start[1];
            held_data_q <= cap_data[23:12];
            held_flag_q <= cap_flag[5:3];
        end
    end

    wire        odd = odd_q & ~cap_start[0];
    wire        pair_valid = odd ? held_valid_q : cap_valid[0];
    wire        pair_first = odd ? held_start_q : cap_start[0];
    wire [23:0] pair_data = odd ? {cap_data[11:0], held_data_q} : cap_data;
    wire [5:0]  pair_flag = odd ? {cap_flag[2:0], held_flag_q} : cap_flag;

    reg [3:0] pair_count_q;
    wire [3:0] pair_index = pair_first ? 4'd0 : pair_count_q;

    // pair counter, syndromes and flag counts
    reg  packet_end_q;
    wire pair_enable = pair_valid | packet_end_q;
    wire pair_clk;

    clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (pair_enable),
        .test_enable (test_enable),
        .gated_clk   (pair_clk)
    );

    always @(posedge pair_clk or negedge rst_n) begin
        if (!rst_n)
            pair_count_q <= 4'd0;
        else if (pair_valid)
            pair_count_q <= pair_index + 4'd1;
    end

    // header bit on channel 0, subpacket k bits on channels 1 and 2
    wire [1:0] header_bits = {pair_data[14], pair_data[2]};
    wire [1:0] header_flags = {pair_flag[3], pair_flag[0]};
    wire [3:0] subpacket_flags = {pair_flag[5], pair_flag[4], pair_flag[2], pair_flag[1]};
    wire [15:0] subpacket_bits;

    genvar gk;
    generate
        for (gk = 0; gk < 4; gk = gk + 1) begin : g_bits
            assign subpacket_bits[4*gk +: 4] = {pair_data[20+gk], pair_data[16+gk], pair_data[8+gk], pair_data[4+gk]};
        end
    endgenerate

    // packet bit shift registers
    wire header_shift = pair_valid & (pair_index < 4'd12);
    wire subpacket_shift = pair_valid & (pair_index < 4'd14);
    wire header_clk;
    wire subpacket_clk;

    clock_gate u_header_gate (
        .clk         (clk),
        .enable      (header_shift),
        .test_enable (test_enable),
        .gated_clk   (header_clk)
    );

    clock_gate u_subpacket_gate (
        .clk         (clk),
        .enable      (subpacket_shift),
        .test_enable (test_enable),
        .gated_clk   (subpacket_clk)
    );

    reg [23:0]  header_q;
    reg [223:0] subpacket_q;

    always @(posedge header_clk or negedge rst_n) begin
        if (!rst_n)
            header_q <= 24'd0;
        else
            header_q <= {header_bits, header_q[23:2]};
    end

    wire [223:0] subpacket_shifted;

    generate
        for (gk = 0; gk < 4; gk = gk + 1) begin : g_shift
            assign subpacket_shifted[56*gk +: 56] = {subpacket_bits[4*gk +: 4], subpacket_q[56*gk+4 +: 52]};
        end
    endgenerate

    always @(posedge subpacket_clk or negedge rst_n) begin
        if (!rst_n)
            subpacket_q <= 224'd0;
        else
            subpacket_q <= subpacket_shifted;
    end

    // syndromes and flag counts
    // the flag syndromes run the same register over the flag pattern, so with one
    // flagged character they end as the syndrome of a single error at its bit
    reg [7:0]  header_syndrome_q;
    reg [31:0] subpacket_syndrome_q;
    reg [7:0]  header_flag_syndrome_q;
    reg [7:0]  subpacket_flag_syndrome_q;
    reg [2:0]  header_flag_count_q;
    reg [2:0]  subpacket_flag_count_q;
    reg [4:0]  header_position_q;
    reg [5:0]  subpacket_position_q;

    wire [7:0]  header_syndrome_base = pair_first ? 8'd0 : header_syndrome_q;
    wire [31:0] subpacket_syndrome_base = pair_first ? 32'd0 : subpacket_syndrome_q;
    wire [7:0]  header_flag_syndrome_base = pair_first ? 8'd0 : header_flag_syndrome_q;
    wire [7:0]  subpacket_flag_syndrome_base = pair_first ? 8'd0 : subpacket_flag_syndrome_q;
    wire [2:0]  header_flag_count_base = pair_first ? 3'd0 : header_flag_count_q;
    wire [2:0]  subpacket_flag_count_base = pair_first ? 3'd0 : subpacket_flag_count_q;

    wire [2:0] header_flag_sum = {2'b00, header_flags[0]} + {2'b00, header_flags[1]};
    wire [2:0] subpacket_flag_sum = {2'b00, subpacket_flags[0]} + {2'b00, subpacket_flags[1]} + {2'b00, subpacket_flags[2]} + {2'b00, subpacket_flags[3]};

    wire [7:0]  header_syndrome_next = bch_step2(header_syndrome_base, header_bits);
    wire [7:0]  header_flag_syndrome_next = bch_step2(header_flag_syndrome_base, header_flags);
    wire [7:0]  subpacket_flag_syndrome_next = bch_step4(subpacket_flag_syndrome_base, subpacket_flags);
    wire [2:0]  header_flag_count_next = count_add(header_flag_count_base, header_flag_sum);
    wire [2:0]  subpacket_flag_count_next = count_add(subpacket_flag_count_base, subpacket_flag_sum);
    wire [31:0] subpacket_syndrome_next;

    generate
        for (gk = 0; gk < 4; gk = gk + 1) begin : g_syndrome
            assign subpacket_syndrome_next[8*gk +: 8] = bch_step4(subpacket_syndrome_base[8*gk +: 8], subpacket_bits[4*gk +: 4]);
        end
    endgenerate

    reg [1:0] subpacket_flag_slot;

    always @* begin
        if (subpacket_flags[0])
            subpacket_flag_slot = 2'd0;
        else if (subpacket_flags[1])
            subpacket_flag_slot = 2'd1;
        else if (subpacket_flags[2])
            subpacket_flag_slot = 2'd2;
        else
            subpacket_flag_slot = 2'd3;
    end

    always @(posedge pair_clk or negedge rst_n) begin
        if (!rst_n) begin
            header_syndrome_q <= 8'd0;
            subpacket_syndrome_q <= 32'd0;
            header_flag_syndrome_q <= 8'd0;
            subpacket_flag_syndrome_q <= 8'd0;
            header_flag_count_q <= 3'd0;
            subpacket_flag_count_q <= 3'd0;
            header_position_q <= 5'd0;
            subpacket_position_q <= 6'd0;
            packet_end_q <= 1'b0;
        end else begin
            packet_end_q <= pair_valid & (pair_index == 4'd15);
            if (pair_valid) begin
                header_syndrome_q <= header_syndrome_next;
                subpacket_syndrome_q <= subpacket_syndrome_next;
                header_flag_syndrome_q <= header_flag_syndrome_next;
                subpacket_flag_syndrome_q <= subpacket_flag_syndrome_next;
                header_flag_count_q <= header_flag_count_next;
                subpacket_flag_count_q <= subpacket_flag_count_next;
                if (header_flags != 2'b00)
                    header_position_q <= {pair_index, ~header_flags[0]};
                if (subpacket_flags != 4'b0000)
                    subpacket_position_q <= {pair_index, subpacket_flag_slot};
            end
        end
    end

    // correction rule per block
    wire header_zero = (header_syndrome_q == 8'd0);
    wire header_single = (header_flag_count_q == 3'd1);
    wire header_ok = header_zero & (header_flag_count_q != 3'd4);
    wire header_fix = ~header_zero & header_single & (header_syndrome_q == header_flag_syndrome_q);
    wire subpacket_single = (subpacket_flag_count_q == 3'd1);
    wire subpacket_many = (subpacket_flag_count_q == 3'd4);

    wire [3:0] subpacket_ok;
    wire [3:0] subpacket_fix;
    wire [55:0] subpacket_flip_bit;
    wire [23:0] header_flip_bit;
    wire [223:0] subpacket_corrected;

    generate
        for (gk = 0; gk < 56; gk = gk + 1) begin : g_subpacket_flip
            assign subpacket_flip_bit[gk] = (subpacket_position_q == gk);
        end
        for (gk = 0; gk < 24; gk = gk + 1) begin : g_header_flip
            assign header_flip_bit[gk] = (header_position_q == gk);
        end
        for (gk = 0; gk < 4; gk = gk + 1) begin : g_blocks
            wire [7:0] syndrome = subpacket_syndrome_q[8*gk +: 8];
            wire zero = (syndrome == 8'd0);
            assign subpacket_ok[gk] = zero & ~subpacket_many;
            assign subpacket_fix[gk] = ~zero & subpacket_single & (syndrome == subpacket_flag_syndrome_q);
            assign subpacket_corrected[56*gk +: 56] = subpacket_q[56*gk +: 56] ^ (subpacket_flip_bit & {56{subpacket_fix[gk]}});
        end
    endgenerate

    wire [23:0] header_corrected = header_q ^ (header_flip_bit & {24{header_fix}});
    wire any_bad = ~(header_ok | header_fix) | ((~subpacket_ok & ~subpacket_fix) != 4'b0000);
    wire any_fix = header_fix | (subpacket_fix != 4'b0000);

    // packet buffer, held for the bus and the log
    wire packet_clk;

    clock_gate u_packet_gate (
        .clk         (clk),
        .enable      (packet_end_q),
        .test_enable (test_enable),
        .gated_clk   (packet_clk)
    );

    reg [247:0] packet_q;

    always @(posedge packet_clk or negedge rst_n) begin
        if (!rst_n)
            packet_q <= 248'd0;
        else
            packet_q <= {subpacket_corrected, header_corrected};
    end

    // status and events
    reg        ev_packet_q;
    reg        ev_corrected_q;
    reg        ev_dropped_q;
    reg        accepted_q;
    reg        fixed_q;
    reg        ev_logged_q;
    reg        bus_active_q;
    reg        bus_valid_q;
    reg [31:0] bus_word_q;

    // an idle bus holds word 0, so a low bus_word_q[31] opens the gate for the
    // reload after reset and after the last word of a packet
    wire result_enable = packet_end_q | ev_packet_q | ev_corrected_q | ev_dropped_q | accepted_q | fixed_q
                       | ev_logged_q | bus_active_q | bus_valid_q | ~bus_word_q[31];
    wire result_clk;

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_enable),
        .test_enable (test_enable),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_packet_q <= 1'b0;
            ev_corrected_q <= 1'b0;
            ev_dropped_q <= 1'b0;
            accepted_q <= 1'b0;
            fixed_q <= 1'b0;
        end else begin
            ev_packet_q <= packet_end_q;
            ev_corrected_q <= packet_end_q & any_fix & ~any_bad;
            ev_dropped_q <= packet_end_q & any_bad;
            accepted_q <= packet_end_q & ~any_bad;
            fixed_q <= packet_end_q & any_fix;
        end
    end

    assign ev_packet = ev_packet_q;
    assign ev_corrected = ev_corrected_q;
    assign ev_dropped = ev_dropped_q;

    // packet bus, one word every second clock
    reg [3:0]  bus_count_q;
    reg [30:0] bus_data;

    always @* begin
        case (bus_count_q[3:1])
            3'd0:    bus_data = packet_q[30:0];
            3'd1:    bus_data = packet_q[61:31];
            3'd2:    bus_data = packet_q[92:62];
            3'd3:    bus_data = packet_q[123:93];
            3'd4:    bus_data = packet_q[154:124];
            3'd5:    bus_data = packet_q[185:155];
            3'd6:    bus_data = packet_q[216:186];
            default: bus_data = packet_q[247:217];
        endcase
    end

    always @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_active_q <= 1'b0;
            bus_count_q <= 4'd0;
            bus_valid_q <= 1'b0;
            bus_word_q <= 32'd0;
        end else begin
            if (accepted_q) begin
                bus_active_q <= 1'b1;
                bus_count_q <= 4'd0;
            end else if (bus_active_q) begin
                bus_active_q <= (bus_count_q != 4'd15);
                bus_count_q <= bus_count_q + 4'd1;
            end
            bus_valid_q <= bus_active_q & ~bus_count_q[0];
            bus_word_q <= {bus_count_q[3:1] == 3'd0, bus_data};
        end
    end

    assign bus_valid = bus_valid_q;
    assign bus_word = bus_word_q;

    // packet log
    wire type_match = (((packet_q[7:0] ^ log_type) & log_mask) == 8'd0);
    wire log_start = log_enable & ((accepted_q & type_match) | (ev_dropped_q & log_dropped));

    always @(posedge result_clk or negedge rst_n) begin
        if (!rst_n)
            ev_logged_q <= 1'b0;
        else
            ev_logged_q <= log_start;
    end

    assign ev_logged = ev_logged_q;

    packet_log u_log (
        .clk         (clk),
        .test_enable (test_enable),
        .rst_n       (rst_n),
        .rst_ram_n   (rst_cfg_n),
        .write_start (log_start),
        .packet_new  (ev_packet_q),
        .packet      (packet_q),
        .corrected   (fixed_q),
        .dropped     (ev_dropped_q),
        .log_clear   (log_clear),
        .log_next    (log_next),
        .log_count   (log_count),
        .log_rd_req  (log_rd_req),
        .log_rd_addr (log_rd_addr),
        .log_rd_ack  (log_rd_ack),
        .log_rd_data (log_rd_data),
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
