module rule_table (
    input         clk,
    input         rst_n,
    input         test_enable,
    input         write_enable,
    input  [4:0]  write_index,
    input  [31:0] write_data,
    input  [4:0]  read_index,
    output [31:0] read_data,
    input  [7:0]  packet_type,
    output [1:0]  action,
    output [3:0]  slot
);

    // index 0 to 15 are RULE0 to RULE15, 16 is RULE_DEFAULT
    wire [127:0] rule_type;
    wire [31:0]  rule_action;
    wire [63:0]  rule_slot;
    wire [15:0]  rule_enable;

    genvar i;

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_rule
            // the first three rules drop Null, audio sample and GCP packets from reset
            localparam [7:0] RESET_TYPE = (i == 1) ? 8'h02 : (i == 2) ? 8'h03 : 8'h00;
            localparam [1:0] RESET_ACTION = (i < 3) ? 2'd1 : 2'd0;
            localparam       RESET_ENABLE = (i < 3) ? 1'b1 : 1'b0;

            reg  [7:0] type_q;
            reg  [1:0] action_q;
            reg  [3:0] slot_q;
            reg        enable_q;
            wire       rule_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (write_enable && write_index == i),
                .test_enable (test_enable),
                .gated_clk   (rule_clk)
            );

            always @(posedge rule_clk or negedge rst_n) begin
                if (!rst_n) begin
                    type_q <= RESET_TYPE;
                    action_q <= RESET_ACTION;
                    slot_q <= 4'd0;
                    enable_q <= RESET_ENABLE;
                end else begin
                    type_q <= write_data[7:0];
                    action_q <= write_data[9:8];
                    slot_q <= write_data[15:12];
                    enable_q <= write_data[31];
                end
            end

            assign rule_type[8*i+7:8*i] = type_q;
            assign rule_action[2*i+1:2*i] = action_q;
            assign rule_slot[4*i+3:4*i] = slot_q;
            assign rule_enable[i] = enable_q;
        end
    endgenerate

    reg [1:0] default_action;
    reg [3:0] default_slot;
    wire      default_clk;

    clock_gate u_default_gate (
        .clk         (clk),
        .enable      (write_enable && write_index == 5'd16),
        .test_enable (test_enable),
        .gated_clk   (default_clk)
    );

    always @(posedge default_clk or negedge rst_n) begin
        if (!rst_n) begin
            default_action <= 2'd0;
            default_slot <= 4'd0;
        end else begin
            default_action <= write_data[9:8];
            default_slot <= write_data[15:12];
        end
    end

    // register read back
    wire [3:0] read_rule = read_index[3:0];

    assign read_data = read_index[4] ? {16'd0, default_slot, 2'd0, default_action, 8'd0} :
                       {rule_enable[read_rule], 15'd0, rule_slot[4*read_rule +: 4], 2'd0, rule_action[2*read_rule +: 2], rule_type[8*read_rule +: 8]};

    // lowest enabled matching rule decides
    wire [15:0] match;
    wire [15:0] lower_match;
    wire [15:0] winner;

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_match
            assign match[i] = rule_enable[i] & (rule_type[8*i+7:8*i] == packet_type);
            if (i == 0) begin : g_lowest
                assign lower_match[i] = 1'b0;
            end else begin : g_higher
                assign lower_match[i] = |match[i-1:0];
            end
            assign winner[i] = match[i] & ~lower_match[i];
        end
    endgenerate

    reg [1:0] match_action;
    reg [3:0] match_slot;
    integer   j;

    always @(*) begin
        match_action = (|match) ? 2'd0 : default_action;
        match_slot = (|match) ? 4'd0 : default_slot;
        for (j = 0; j < 16; j = j + 1) begin
            match_action = match_action | ({2{winner[j]}} & rule_action[2*j +: 2]);
            match_slot = match_slot | ({4{winner[j]}} & rule_slot[4*j +: 4]);
        end
    end

    assign action = match_action;
    assign slot = match_slot;

endmodule
