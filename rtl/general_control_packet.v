module general_control_packet (
    input  [7:0]   sb0,
    input  [7:0]   sb1,
    output [247:0] packet
);

    wire [55:0] subpacket = {40'd0, sb1, sb0};

    assign packet = {subpacket, subpacket, subpacket, subpacket, 8'd0, 8'd0, 8'h03};

endmodule
