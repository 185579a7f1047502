// One SDRAM channel: the lane's DMA port and the controller behind it.
// The lane reset reaches the SDRAM side through a synchronizer, so the DMA
// state that the controller's bank logic reads changes only on clock edges.
module sdram_channel #(
    parameter int POWERUP_PS     = 100_000_000,
    parameter int REFRESH_CYCLES = 1024,
    parameter int READ_LATENCY   = 6,
    parameter int WR_DEPTH_LOG2  = 10,
    parameter int RD_DEPTH_LOG2  = 11
) (
    input  logic        arst,
    input  logic        arst_lane,

    // lane side
    input  logic        clk_lane,
    input  logic        cmd_valid,
    output logic        cmd_ready,
    input  logic [31:0] cmd_data,
    input  logic        wr_valid,
    output logic        wr_ready,
    input  logic [31:0] wr_data,
    input  logic        wr_abort,
    output logic        rd_valid,
    input  logic        rd_ready,
    output logic [31:0] rd_data,
    output logic        done_valid,
    output logic [1:0]  done_code,
    output logic        dma_up,

    // SDRAM side
    input  logic        clk,
    output logic [31:0] words_gray,
    output logic [31:0] busy_gray,

    output logic        sd_cke,
    output logic        sd_cs_n,
    output logic        sd_ras_n,
    output logic        sd_cas_n,
    output logic        sd_we_n,
    output logic [1:0]  sd_ba,
    output logic [12:0] sd_a,
    output logic [3:0]  sd_dqm,
    output logic [31:0] sd_dq_out,
    output logic        sd_dq_oe,
    input  logic [31:0] sd_dq_in
);
    logic rst, lane_rst, ctrl_ready;

    reset_bridge u_bridge (.clk, .arst, .rst);
    sync_bit #(.RESET_VALUE(1'b1)) u_lane_sync (.clk, .rst, .d(arst_lane), .q(lane_rst));

    // The synchronized lane reset reaches most of the DMA's registers and
    // the engine's planning, so each side gets its own copy one clock later
    // and the two copies never disagree. keep stops synthesis from merging
    // them back into one flop.
    logic dma_lane_rst, ctrl_kill;

    (* keep *) always_ff @(posedge clk or posedge rst)
        if (rst) dma_lane_rst <= 1'b1;
        else     dma_lane_rst <= lane_rst;

    (* keep *) always_ff @(posedge clk or posedge rst)
        if (rst) ctrl_kill <= 1'b1;
        else     ctrl_kill <= lane_rst;

    logic [3:0]  rd_want, wr_want;
    logic        rd_go, rd_start, rd_word_valid;
    logic [1:0]  rd_bank;
    logic [12:0] rd_row;
    logic [9:0]  rd_len;
    logic [31:0] rd_word;
    logic        wr_go, wr_start, wr_busy;
    logic [1:0]  wr_bank;
    logic [12:0] wr_row;
    logic [9:0]  wr_len;
    logic        wf_valid, wf_pop, wr_word_taken, wr_marker_taken, bus_word;
    logic [32:0] wf_data;

    state_dma #(
        .WR_DEPTH_LOG2(WR_DEPTH_LOG2), .RD_DEPTH_LOG2(RD_DEPTH_LOG2)
    ) u_dma (
        .arst, .arst_lane,
        .clk_lane, .cmd_valid, .cmd_ready, .cmd_data,
        .wr_valid, .wr_ready, .wr_data, .wr_abort,
        .rd_valid, .rd_ready, .rd_data,
        .done_valid, .done_code, .dma_up,
        .clk, .rst, .lane_rst(dma_lane_rst), .ctrl_ready,
        .rd_want, .rd_bank, .rd_row, .rd_go, .rd_len, .rd_start, .rd_word_valid, .rd_word,
        .wr_want, .wr_bank, .wr_row, .wr_go, .wr_len, .wr_start, .wr_busy,
        .wf_valid, .wf_data, .wf_pop, .wr_word_taken, .wr_marker_taken,
        .bus_word, .words_gray, .busy_gray);

    sdram_ctrl #(
        .POWERUP_PS(POWERUP_PS), .REFRESH_CYCLES(REFRESH_CYCLES), .READ_LATENCY(READ_LATENCY)
    ) u_ctrl (
        .clk, .rst, .kill(ctrl_kill), .ready(ctrl_ready),
        .rd_want, .rd_bank, .rd_row, .rd_go, .rd_len, .rd_start, .rd_word_valid, .rd_word,
        .wr_want, .wr_bank, .wr_row, .wr_go, .wr_len, .wr_start, .wr_busy,
        .wf_valid, .wf_data, .wf_pop, .wr_word_taken, .wr_marker_taken,
        .bus_word,
        .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm,
        .sd_dq_out, .sd_dq_oe, .sd_dq_in);
endmodule
