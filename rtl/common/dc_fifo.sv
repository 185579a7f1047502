// Dual-clock FIFO with Gray pointers. One asynchronous reset clears both
// sides together and each side leaves reset on its own clock, so the two
// pointers never disagree about where the FIFO starts. While a side is in
// reset its handshake is low. The read side registers its output, and
// rd_valid means rd_data is valid now.
module dc_fifo #(
    parameter int WIDTH = 32,
    parameter int DEPTH_LOG2 = 9,
    parameter bit RD_RESET_SYNC = 1'b0
) (
    input  logic             arst,

    input  logic             wr_clk,
    input  logic             wr_valid,
    output logic             wr_ready,
    input  logic [WIDTH-1:0] wr_data,
    output logic [DEPTH_LOG2:0] wr_level,
    output logic             wr_in_reset,

    input  logic             rd_clk,
    output logic             rd_valid,
    input  logic             rd_ready,
    output logic [WIDTH-1:0] rd_data,
    output logic [DEPTH_LOG2:0] rd_level,
    output logic             rd_in_reset
);
    localparam int DEPTH = 1 << DEPTH_LOG2;

    // With RD_RESET_SYNC the read side takes arst on rd_clk, two or three
    // clocks late, and rd_in_reset rises one clock before any other read
    // output changes. A reader that is not reset with the FIFO then stops
    // on a timed signal. arst must last longer than four rd_clk periods,
    // so that the write side sees the read side go down before it comes up.
    logic rd_arst, rd_early;

    if (RD_RESET_SYNC) begin : g_rd_sync
        logic       rd_caught;
        logic [2:0] rd_stage;

        reset_bridge u_rd_catch (.clk(rd_clk), .arst(arst), .rst(rd_caught));

        always_ff @(posedge rd_clk) rd_stage <= {rd_stage[1:0], rd_caught};

        assign rd_early = rd_stage[1];
        assign rd_arst  = rd_stage[2];
    end else begin : g_rd_async
        assign rd_early = 1'b0;
        assign rd_arst  = arst;
    end

    logic wr_rst, rd_rst;
    reset_bridge u_wr_bridge (.clk(wr_clk), .arst(arst), .rst(wr_rst));
    reset_bridge u_rd_bridge (.clk(rd_clk), .arst(rd_arst), .rst(rd_rst));

    // Each side also waits for the other to leave reset, so neither port
    // takes a transfer while the logic behind the FIFO is still in reset.
    // A side counts as up one clock after its own reset releases.
    logic wr_down, rd_down, rd_down_w, wr_down_r;
    reset_bridge #(.STAGES(4)) u_wr_up (.clk(wr_clk), .arst(arst), .rst(wr_down));
    reset_bridge #(.STAGES(4)) u_rd_up (.clk(rd_clk), .arst(rd_arst), .rst(rd_down));
    sync_bit #(.RESET_VALUE(1'b1)) u_rd_down_w (.clk(wr_clk), .rst(arst), .d(rd_down), .q(rd_down_w));
    sync_bit #(.RESET_VALUE(1'b1)) u_wr_down_r (.clk(rd_clk), .rst(rd_arst), .d(wr_down), .q(wr_down_r));

    assign wr_in_reset = wr_rst || rd_down_w;
    assign rd_in_reset = rd_early || rd_rst || wr_down_r;

    logic [WIDTH-1:0] mem [DEPTH];

    function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] b);
        return b ^ (b >> 1);
    endfunction

    function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] g);
        logic [DEPTH_LOG2:0] b;
        b[DEPTH_LOG2] = g[DEPTH_LOG2];
        for (int i = DEPTH_LOG2 - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
        return b;
    endfunction

    logic [DEPTH_LOG2:0] wr_bin, wr_gray, rd_gray_wsync, rd_gray_meta, rd_bin_w;
    logic [DEPTH_LOG2:0] rd_bin, rd_gray, wr_gray_rsync, wr_gray_meta, wr_bin_r;

    // write side

    // The Gray decode for the level gets its own stage, which costs one
    // clock of pointer latency. The full and empty flags see the same one.
    always_ff @(posedge wr_clk or posedge wr_rst)
        if (wr_rst) {rd_bin_w, rd_gray_wsync, rd_gray_meta} <= '0;
        else        {rd_bin_w, rd_gray_wsync, rd_gray_meta} <= {from_gray(rd_gray_wsync), rd_gray_meta, rd_gray};
    assign wr_level = wr_bin - rd_bin_w;

    // wr_ready comes from a flop. The full flag is worked out a clock early
    // from the next write pointer and the read pointer that rd_bin_w takes
    // next, so it always equals wr_level == DEPTH. That level shows as the
    // same Gray code with its top two bits inverted, so no decode is needed.
    // wr_gray_inc holds the Gray code of wr_bin + 1, which keeps the
    // increment off the compare.
    localparam logic [DEPTH_LOG2:0] FULL_FLIP = (DEPTH_LOG2+1)'(3) << (DEPTH_LOG2 - 1);

    logic                wr_full, wr_push;
    logic [DEPTH_LOG2:0] wr_gray_inc, rd_gray_full;

    assign wr_push      = wr_valid && wr_ready;
    assign rd_gray_full = rd_gray_wsync ^ FULL_FLIP;
    assign wr_ready     = !wr_in_reset && !wr_full;

    always_ff @(posedge wr_clk)
        if (wr_push) mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;

    always_ff @(posedge wr_clk or posedge wr_rst)
        if (wr_rst) begin
            wr_bin      <= '0;
            wr_gray     <= '0;
            wr_gray_inc <= (DEPTH_LOG2+1)'(1);
            wr_full     <= 1'b0;
        end else begin
            if (wr_push) begin
                wr_bin      <= wr_bin + 1'b1;
                wr_gray     <= wr_gray_inc;
                wr_gray_inc <= to_gray(wr_bin + (DEPTH_LOG2+1)'(2));
            end
            wr_full <= wr_push ? wr_gray_inc == rd_gray_full : wr_gray == rd_gray_full;
        end

    // read side
    logic [DEPTH_LOG2:0] rd_next;
    logic                fetch;

    always_ff @(posedge rd_clk or posedge rd_rst)
        if (rd_rst) {wr_bin_r, wr_gray_rsync, wr_gray_meta} <= '0;
        else        {wr_bin_r, wr_gray_rsync, wr_gray_meta} <= {from_gray(wr_gray_rsync), wr_gray_meta, wr_gray};
    assign rd_level = wr_bin_r - rd_bin + {{DEPTH_LOG2{1'b0}}, rd_valid};

    // rd_bin counts words taken out of the memory into the output register.
    // Like the full flag, the flag that the memory holds words is worked out
    // a clock early in Gray code, so the read enable waits on no compare.
    logic                rd_any;
    logic [DEPTH_LOG2:0] rd_gray_inc;

    assign fetch   = !rd_in_reset && rd_any && (!rd_valid || rd_ready);
    assign rd_next = rd_bin + 1'b1;

    always_ff @(posedge rd_clk)
        if (fetch) rd_data <= mem[rd_bin[DEPTH_LOG2-1:0]];

    always_ff @(posedge rd_clk or posedge rd_rst)
        if (rd_rst) begin
            rd_bin      <= '0;
            rd_gray     <= '0;
            rd_gray_inc <= (DEPTH_LOG2+1)'(1);
            rd_valid    <= 1'b0;
            rd_any      <= 1'b0;
        end else begin
            rd_any <= fetch ? rd_gray_inc != wr_gray_rsync : rd_gray != wr_gray_rsync;
            if (fetch) begin
                rd_bin      <= rd_next;
                rd_gray     <= rd_gray_inc;
                rd_gray_inc <= to_gray(rd_bin + (DEPTH_LOG2+1)'(2));
            end
            if (fetch)         rd_valid <= 1'b1;
            else if (rd_ready) rd_valid <= 1'b0;
        end
endmodule
