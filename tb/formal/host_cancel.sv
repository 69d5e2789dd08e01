module host_cancel (
    input          clk,
    input          rst_n,
    input          rst_cfg_n,
    input          test_enable,
    input          valid_write,
    input          line_write,
    input  [15:0]  write_bits,
    input          replace,
    input  [3:0]   replace_slot,
    input          host_request,
    input          host_write,
    input  [6:0]   host_address,
    input  [31:0]  host_wdata,
    input  [7:0]   stream_events,
    input          stream_live,
    input  [5:0]   audio_count,
    input  [5:0]   kept_count,
    input          kept_land,
    input          kept_land_accept,
    input  [2:0]   kept_land_word,
    input  [31:0]  kept_data,
    input          audio_land,
    input  [2:0]   audio_land_word,
    input  [31:0]  audio_data,
    input  [247:0] gcp_packet
);

    // host store and scheduler, wired as in tx_editor
    wire         line_edge;
    wire         frame_edge;
    wire         host_pending;
    wire [3:0]   host_pending_slot;
    wire         take_host;
    wire [3:0]   take_host_slot;
    wire         host_land;
    wire [1:0]   host_land_pair;
    wire [63:0]  host_data;
    wire         host_ack;
    wire [31:0]  host_rdata;
    wire [15:0]  host_valid;
    wire [15:0]  host_line;
    wire         bist_fail;
    wire         take_audio;
    wire         take_kept;
    wire         kept_read_start;
    wire         kept_read_accept;
    wire [2:0]   isl_code;
    wire         isl_load;
    wire         isl_first;
    wire [247:0] stage_packet;

    host_store u_host (
        .clk          (clk),
        .rst_n        (rst_n),
        .rst_cfg_n    (rst_cfg_n),
        .test_enable  (test_enable),
        .valid_write  (valid_write),
        .line_write   (line_write),
        .write_bits   (write_bits),
        .valid        (host_valid),
        .line         (host_line),
        .line_edge    (line_edge),
        .frame_edge   (frame_edge),
        .replace      (replace),
        .replace_slot (replace_slot),
        .pending_any  (host_pending),
        .pending_slot (host_pending_slot),
        .take         (take_host),
        .take_slot    (take_host_slot),
        .land_valid   (host_land),
        .land_pair    (host_land_pair),
        .land_data    (host_data),
        .host_request (host_request),
        .host_write   (host_write),
        .host_address (host_address),
        .host_wdata   (host_wdata),
        .host_ack     (host_ack),
        .host_rdata   (host_rdata),
        .bist_en      (1'b0),
        .bist_men     (1'b0),
        .bist_wen     (1'b0),
        .bist_ren     (1'b0),
        .bist_port_b  (1'b0),
        .bist_addr    (8'd0),
        .bist_data    (1'b0),
        .bist_clear   (1'b0),
        .bist_fail    (bist_fail)
    );

    island_scheduler u_sched (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_enable       (test_enable),
        .stream_events     (stream_events),
        .stream_live       (stream_live),
        .host_pending      (host_pending),
        .host_pending_slot (host_pending_slot),
        .audio_count       (audio_count),
        .kept_count        (kept_count),
        .take_host         (take_host),
        .take_host_slot    (take_host_slot),
        .take_audio        (take_audio),
        .take_kept         (take_kept),
        .kept_read_start   (kept_read_start),
        .kept_read_accept  (kept_read_accept),
        .kept_land         (kept_land),
        .kept_land_accept  (kept_land_accept),
        .kept_land_word    (kept_land_word),
        .kept_data         (kept_data),
        .audio_land        (audio_land),
        .audio_land_word   (audio_land_word),
        .audio_data        (audio_data),
        .host_land         (host_land),
        .host_land_pair    (host_land_pair),
        .host_data         (host_data),
        .gcp_packet        (gcp_packet),
        .line_edge         (line_edge),
        .frame_edge        (frame_edge),
        .isl_code          (isl_code),
        .isl_load          (isl_load),
        .isl_first         (isl_first),
        .stage_packet      (stage_packet)
    );

    // power-up reset, held up to the first clock edge
    reg powered = 1'b0;

    always @(posedge clk)
        powered <= 1'b1;

    always @(*) begin
        if (!powered)
            assume (!rst_n);
    end

`ifdef FUNCTIONAL
    // test_enable is the scan enable, high only while the scan chains shift
    always @(*) begin
        assume (!test_enable);
    end
`endif

    // cancelled-copy branch of the scheduler, taken at a scheduler clock edge out of reset
    wire first_decide = u_sched.first_decide;
    wire next_decide = u_sched.next_decide;
    wire sched_clk = u_sched.sched_clk;
    // the removed branch tested the store's former cancel output, a take of a slot that is not valid
    wire host_cancel = take_host & ~host_valid[take_host_slot];
    wire cancel_branch = host_cancel & ~first_decide & ~next_decide;
    reg  cancel_taken;

    always @(posedge sched_clk or negedge rst_n) begin
        if (!rst_n)
            cancel_taken <= 1'b0;
        else
            cancel_taken <= cancel_branch;
    end

    always @(*) begin
        branch_never: assert (!cancel_taken);
    end

endmodule

// memory stand-in, since the cancel path never reads the memory and the macro has no model here
module sram_1p_64x64 (
    input         clk,
    input         rst_n,
    input         men,
    input         wen,
    input         ren,
    input  [5:0]  addr,
    input  [63:0] din,
    input  [1:0]  wmask,
    output [63:0] dout,
    input         bist_en,
    input         bist_men,
    input         bist_wen,
    input         bist_ren,
    input         bist_port_b,
    input  [7:0]  bist_addr,
    input         bist_data,
    input         bist_clear,
    output        bist_fail,
    input         test_enable
);

    (* anyseq *) wire [63:0] free_data;

    assign dout = free_data;
    assign bist_fail = 1'b0;

endmodule
