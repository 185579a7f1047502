// Payload FIFO from one lane to the MAC. Words cross in a dc_fifo, and a
// Gray-coded count of completed payloads crosses beside it, so the MAC
// starts a payload only once its last word is in the FIFO. The FIFO is
// reset with its lane as well as with the MAC, and the eth side then goes
// down on eth_clk with rd_in_reset a clock ahead, because the transmitter
// keeps running. The read side adds two registers after the block RAM.
module eth_payload_fifo
    import eth_pkg::*;
#(
    parameter int DEPTH_LOG2 = 9
) (
    input  logic        arst,

    input  logic        lane_clk,
    input  logic        pay_valid,
    output logic        pay_ready,
    input  logic [31:0] pay_data,
    input  logic        pay_last,
    // also synchronized as a level by the cut counters in eth_mac
    /* verilator lint_off SYNCASYNCNET */
    output logic        pay_in_reset,
    /* verilator lint_on SYNCASYNCNET */

    input  logic        eth_clk,
    output logic        rd_valid,
    input  logic        rd_ready,
    output logic [31:0] rd_data,
    output logic        rd_last,
    output logic        rd_length_ok,
    output logic        rd_packet,
    output logic        rd_in_reset
);
    localparam int CW = DEPTH_LOG2 + 1;

    logic        wr_rst;
    logic        ram_valid, ram_ready, ram_last;
    logic [31:0] ram_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [DEPTH_LOG2:0] wr_level, rd_level;
    /* verilator lint_on UNUSEDSIGNAL */

    dc_fifo #(.WIDTH(33), .DEPTH_LOG2(DEPTH_LOG2), .RD_RESET_SYNC(1'b1)) u_fifo (
        .arst        (arst),
        .wr_clk      (lane_clk),
        .wr_valid    (pay_valid),
        .wr_ready    (pay_ready),
        .wr_data     ({pay_last, pay_data}),
        .wr_level    (wr_level),
        .wr_in_reset (wr_rst),
        .rd_clk      (eth_clk),
        .rd_valid    (ram_valid),
        .rd_ready    (ram_ready),
        .rd_data     ({ram_last, ram_data}),
        .rd_level    (rd_level),
        .rd_in_reset (rd_in_reset)
    );

    assign pay_in_reset = wr_rst;

    // The eth registers below go down a clock after rd_in_reset, at the
    // same edge as the dc_fifo read side, so nothing the transmitter reads
    // changes before it has seen rd_in_reset.
    logic rd_rst;

    always_ff @(posedge eth_clk) rd_rst <= rd_in_reset;

    // The block RAM output is slow (about 4 ns), so it feeds only ram_copy,
    // which has no enable and no reset and can be placed beside the RAM. A
    // word popped from the dc_fifo is in ram_copy one clock later and goes
    // to the output register or, when that is held, to a skid register. A
    // word is popped only when one of the two will have room for it.
    logic [32:0] ram_copy;
    logic        in_flight, skid_valid, skid_last, skid_length_ok, output_free;
    logic [31:0] skid_data;
    logic [1:0]  held;

    always_ff @(posedge eth_clk) ram_copy <= {ram_last, ram_data};

    assign held        = 2'(rd_valid) + 2'(skid_valid) + 2'(in_flight);
    assign output_free = !rd_valid || rd_ready;
    assign ram_ready   = held < 2'd2 || (held == 2'd2 && rd_valid && rd_ready);

    always_ff @(posedge eth_clk or posedge rd_rst)
        if (rd_rst) begin
            in_flight      <= 1'b0;
            skid_valid     <= 1'b0;
            skid_data      <= '0;
            skid_last      <= 1'b0;
            skid_length_ok <= 1'b0;
            rd_valid       <= 1'b0;
            rd_data        <= '0;
            rd_last        <= 1'b0;
            rd_length_ok   <= 1'b0;
        end else begin
            in_flight <= ram_valid && ram_ready;

            if (output_free) begin
                if (skid_valid) begin
                    {rd_last, rd_data} <= {skid_last, skid_data};
                    rd_length_ok       <= skid_length_ok;
                end else begin
                    {rd_last, rd_data} <= ram_copy;
                    rd_length_ok       <= length_legal(ram_copy[15:0]);
                end
                rd_valid <= skid_valid || in_flight;
            end

            if (in_flight && (skid_valid || !output_free)) begin
                {skid_last, skid_data} <= ram_copy;
                skid_length_ok         <= length_legal(ram_copy[15:0]);
            end
            skid_valid <= in_flight && (skid_valid || !output_free)
                          || skid_valid && !output_free;
        end

`ifndef SYNTHESIS
    always @(posedge eth_clk)
        if (in_flight && skid_valid && !output_free)
            $error("eth_payload_fifo: popped word has no room");
`endif

    // completed payloads, lane side
    logic [CW-1:0] done_bin, done_gray;

    always_ff @(posedge lane_clk or posedge wr_rst)
        if (wr_rst) begin
            done_bin  <= '0;
            done_gray <= '0;
        end else if (pay_valid && pay_ready && pay_last) begin
            done_bin  <= done_bin + 1'b1;
            done_gray <= (done_bin + 1'b1) ^ ((done_bin + 1'b1) >> 1);
        end

    // Completed and taken payloads, eth side. rd_packet is registered. It
    // drops in the clock a payload is taken, and a newly completed payload
    // shows a clock late, which is safe.
    (* keep *) logic [CW-1:0] done_meta;
    logic [CW-1:0] done_sync, done_eth, taken, taken_plus_one;
    logic          take_last;

    assign take_last = rd_valid && rd_ready && rd_last;

    always_ff @(posedge eth_clk or posedge rd_rst)
        if (rd_rst) begin
            done_meta      <= '0;
            done_sync      <= '0;
            done_eth       <= '0;
            taken          <= '0;
            taken_plus_one <= CW'(1);
            rd_packet      <= 1'b0;
        end else begin
            done_meta <= done_gray;
            done_sync <= done_meta;
            for (int i = 0; i < CW; i++) done_eth[i] <= ^(done_sync >> i);
            if (take_last) begin
                taken          <= taken_plus_one;
                taken_plus_one <= taken_plus_one + 1'b1;
            end
            rd_packet <= take_last ? (done_eth != taken_plus_one) : (done_eth != taken);
        end
endmodule
