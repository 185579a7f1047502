// Lane port of one SDRAM channel. Four dual-clock FIFOs carry commands,
// write words, read words and completions between the lane clock and the
// SDRAM clock. On the SDRAM side the DMA keeps at most one read and one
// write transfer open, each in its own bank, and offers the controller one
// row-long burst of each at a time: a read burst once the read buffer has
// room for all of it, a write burst once all its words are queued. Abort
// markers are counted across the clock boundary as well, so that a write
// waiting for words it will never get still sees its marker.
module state_dma #(
    parameter int CMD_DEPTH_LOG2  = 4,
    parameter int WR_DEPTH_LOG2   = 10,
    parameter int RD_DEPTH_LOG2   = 11,
    parameter int DONE_DEPTH_LOG2 = 4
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
    input  logic        rst,
    input  logic        lane_rst,
    input  logic        ctrl_ready,

    output logic [3:0]  rd_want,
    output logic [1:0]  rd_bank,
    output logic [12:0] rd_row,
    output logic        rd_go,
    output logic [9:0]  rd_len,
    input  logic        rd_start,
    input  logic        rd_word_valid,
    input  logic [31:0] rd_word,

    output logic [3:0]  wr_want,
    output logic [1:0]  wr_bank,
    output logic [12:0] wr_row,
    output logic        wr_go,
    output logic [9:0]  wr_len,
    input  logic        wr_start,
    input  logic        wr_busy,
    output logic        wf_valid,
    output logic [32:0] wf_data,
    input  logic        wf_pop,
    input  logic        wr_word_taken,
    input  logic        wr_marker_taken,

    input  logic        bus_word,
    output logic [31:0] words_gray,
    output logic [31:0] busy_gray
);
    localparam int MW       = 5;
    localparam int RD_DEPTH = 1 << RD_DEPTH_LOG2;
    localparam int ROW      = 512;

    // lane-side reset and port state
    logic lane_side_rst, fifo_arst, port_up, up_lane;
    logic dma_alive, up_sdram;

    assign fifo_arst = arst | arst_lane;

    reset_bridge u_lane_bridge (.clk(clk_lane), .arst(fifo_arst), .rst(lane_side_rst));
    sync_bit u_port_up (.clk(clk_lane), .rst(lane_side_rst), .d(dma_alive), .q(port_up));
    sync_bit u_dma_up  (.clk(clk_lane), .rst(lane_side_rst), .d(up_sdram),  .q(up_lane));

    // dma_up fans out across the lane, so it leaves from a flop. It still
    // falls at once with the lane-side reset.
    always_ff @(posedge clk_lane or posedge lane_side_rst)
        if (lane_side_rst) dma_up <= 1'b0;
        else               dma_up <= port_up && up_lane;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            dma_alive <= 1'b0;
            up_sdram  <= 1'b0;
        end else begin
            dma_alive <= !lane_rst;
            up_sdram  <= !lane_rst && ctrl_ready;
        end

    // command FIFO
    // The head command is held in a register that is only reloaded once it
    // has been taken, so the FIFO's read enable never waits on the decode.
    // Its kind is decoded on the way in.
    logic        cmd_in_ready, cmd_fifo_valid, cmd_out_valid, cmd_load, cmd_pop;
    logic        cmd_is_read, cmd_is_write, cmd_is_drop;
    logic [31:0] cmd_fifo_out;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] cmd_out;
    /* verilator lint_on UNUSEDSIGNAL */

    dc_fifo #(.WIDTH(32), .DEPTH_LOG2(CMD_DEPTH_LOG2)) u_cmd_fifo (
        .arst(fifo_arst),
        .wr_clk(clk_lane), .wr_valid(cmd_valid && port_up), .wr_ready(cmd_in_ready),
        .wr_data(cmd_data), .wr_level(), .wr_in_reset(),
        .rd_clk(clk), .rd_valid(cmd_fifo_valid), .rd_ready(cmd_load),
        .rd_data(cmd_fifo_out), .rd_level(), .rd_in_reset());

    assign cmd_ready = cmd_in_ready && port_up;

    assign cmd_load      = cmd_fifo_valid && !cmd_out_valid;
    assign cmd_out_valid = cmd_is_read || cmd_is_write || cmd_is_drop;

    always_ff @(posedge clk or posedge rst)
        if (rst)
            {cmd_is_read, cmd_is_write, cmd_is_drop} <= '0;
        else if (lane_rst || cmd_pop)
            {cmd_is_read, cmd_is_write, cmd_is_drop} <= '0;
        else if (cmd_load) begin
            cmd_is_read  <= cmd_fifo_out[31:30] == 2'd1 && cmd_fifo_out[11:0] != 0;
            cmd_is_write <= cmd_fifo_out[31:30] == 2'd2 && cmd_fifo_out[11:0] != 0;
            cmd_is_drop  <= cmd_fifo_out[31] == cmd_fifo_out[30] || cmd_fifo_out[11:0] == 0;
        end

    always_ff @(posedge clk)
        if (cmd_load) cmd_out <= cmd_fifo_out;

    // write FIFO, bit 32 is the abort marker
    logic                   wf_in_ready, wf_out_valid, wf_load, drain_pop;
    logic [32:0]            wf_out;
    logic [WR_DEPTH_LOG2:0] wf_fifo_level;

    dc_fifo #(.WIDTH(33), .DEPTH_LOG2(WR_DEPTH_LOG2)) u_write_fifo (
        .arst(fifo_arst),
        .wr_clk(clk_lane), .wr_valid(wr_valid && port_up), .wr_ready(wf_in_ready),
        .wr_data({wr_abort, wr_data}), .wr_level(), .wr_in_reset(),
        .rd_clk(clk), .rd_valid(wf_out_valid), .rd_ready(wf_load),
        .rd_data(wf_out), .rd_level(wf_fifo_level), .rd_in_reset());

    assign wr_ready = wf_in_ready && port_up;

    // The block RAM's output is slow, so the word at the head is held in a
    // register before the controller looks at it.
    assign wf_load  = wf_out_valid && (!wf_valid || wf_pop || drain_pop);

    always_ff @(posedge clk or posedge rst)
        if (rst)           wf_valid <= 1'b0;
        else if (lane_rst) wf_valid <= 1'b0;
        else if (wf_load)  wf_valid <= 1'b1;
        else if (wf_pop || drain_pop) wf_valid <= 1'b0;

    always_ff @(posedge clk)
        if (wf_load) wf_data <= wf_out;

    // read buffer
    logic                   rb_valid;
    logic [RD_DEPTH_LOG2:0] rb_level;

    dc_fifo #(.WIDTH(32), .DEPTH_LOG2(RD_DEPTH_LOG2)) u_read_fifo (
        .arst(fifo_arst),
        .wr_clk(clk), .wr_valid(rd_word_valid), .wr_ready(),
        .wr_data(rd_word), .wr_level(rb_level), .wr_in_reset(),
        .rd_clk(clk_lane), .rd_valid(rb_valid), .rd_ready(rd_ready && port_up),
        .rd_data(rd_data), .rd_level(), .rd_in_reset());

    assign rd_valid = rb_valid && port_up;

    // completion FIFO, popped by the lane whenever it shows a code
    logic       done_push, done_in_ready, done_out_valid;
    logic [1:0] done_push_code;

    dc_fifo #(.WIDTH(2), .DEPTH_LOG2(DONE_DEPTH_LOG2)) u_done_fifo (
        .arst(fifo_arst),
        .wr_clk(clk), .wr_valid(done_push), .wr_ready(done_in_ready),
        .wr_data(done_push_code), .wr_level(), .wr_in_reset(),
        .rd_clk(clk_lane), .rd_valid(done_out_valid), .rd_ready(port_up),
        .rd_data(done_code), .rd_level(), .rd_in_reset());

    assign done_valid = done_out_valid && port_up;

    // marker count, lane side
    logic [MW-1:0] marker_bin, marker_gray;

    always_ff @(posedge clk_lane or posedge lane_side_rst)
        if (lane_side_rst) begin
            marker_bin  <= '0;
            marker_gray <= '0;
        end else if (wr_valid && wr_ready && wr_abort) begin
            marker_bin  <= marker_bin + 1'b1;
            marker_gray <= (marker_bin + 1'b1) ^ ((marker_bin + 1'b1) >> 1);
        end

    // marker count, SDRAM side
    logic [MW-1:0] marker_meta, marker_sync, markers_seen, markers_taken, markers_ahead;
    logic          marker_pending;

    always_ff @(posedge clk or posedge rst)
        if (rst)           {marker_sync, marker_meta} <= '0;
        else if (lane_rst) {marker_sync, marker_meta} <= '0;
        else               {marker_sync, marker_meta} <= {marker_meta, marker_gray};

    always_comb begin
        markers_seen[MW-1] = marker_sync[MW-1];
        for (int i = MW - 2; i >= 0; i--) markers_seen[i] = markers_seen[i+1] ^ marker_sync[i];
    end

    // The marker count and the FIFO pointer cross separately, so the taken
    // count can run one ahead of the seen count for a few clocks. A marker
    // is pending only while the difference is positive. On a reset the lane
    // side clears its count at once and this side two clocks later, and a
    // count seen in between only touches a write that the reset drops.
    assign markers_ahead = markers_seen - markers_taken;

    always_ff @(posedge clk or posedge rst)
        if (rst)           marker_pending <= 1'b0;
        else if (lane_rst) marker_pending <= 1'b0;
        else               marker_pending <= markers_ahead != 0 && !markers_ahead[MW-1];

    // commands
    logic [1:0]  cmd_bank;
    logic [12:0] cmd_row;
    logic [11:0] cmd_count;
    logic        accept_read, accept_write, drop_cmd;

    assign cmd_bank  = cmd_out[29:28];
    assign cmd_row   = cmd_out[27:15];
    assign cmd_count = cmd_out[11:0];

    // transfers
    logic        r_open, w_open, w_done, w_abort;
    logic [11:0] r_left, r_unpushed, w_left, w_unwritten;
    logic [1:0]  w_code;
    logic        r_complete, push_read_done, push_write_done, draining, r_busy, w_busy;

    assign accept_read  = cmd_is_read && !r_open && !(w_open && wr_bank == cmd_bank);
    assign accept_write = cmd_is_write && !w_open && !(r_open && rd_bank == cmd_bank);
    assign drop_cmd     = cmd_is_drop;
    assign cmd_pop      = accept_read || accept_write || drop_cmd;

    assign r_busy     = r_open && r_left != 0;
    assign r_complete = r_open && r_left == 0 && r_unpushed == 0;
    assign w_busy     = w_open && w_left != 0 && !w_abort && !marker_pending && !w_done;

    // A burst runs to the end of its row, and every transfer starts at
    // column 0, so a burst is 512 words or what is left.
    function automatic logic [9:0] burst_after(input logic [11:0] left);
        if (left >= 12'd1024)    return 10'(ROW);
        else if (left >= 12'd512) return {1'b0, left[8:0]};
        else                      return 10'd0;
    endfunction

    function automatic logic [9:0] first_burst(input logic [11:0] count);
        return count >= 12'(ROW) ? 10'(ROW) : count[9:0];
    endfunction

    // An abort drops queued words until the marker, once no burst is
    // taking words. A burst can still be planned from wr_go in the clock
    // the marker shows up, so the drop also waits for wr_go to fall, or
    // it could take a word that the burst has counted on. The decision is
    // registered, and no burst can be planned while it holds.
    always_ff @(posedge clk or posedge rst)
        if (rst)           draining <= 1'b0;
        else if (lane_rst) draining <= 1'b0;
        else               draining <= w_open && !w_done && (w_abort || marker_pending) &&
                                       !wr_busy && !wr_go;

    assign drain_pop = draining && !w_done && wf_valid;

    assign push_read_done  = r_complete && done_in_ready;
    assign push_write_done = w_done && done_in_ready && !push_read_done;
    assign done_push       = push_read_done || push_write_done;
    assign done_push_code  = push_read_done ? 2'd1 : w_code;

    // Level snapshots
    // The FIFO levels and the read words in flight are registered together
    // and summed a clock later, so the room and word checks see a
    // consistent state two clocks old. Each go flag is held low for the
    // clocks in which that state can miss the controller's own last start
    // or pop. The want flags (the bank of each busy transfer, one-hot),
    // which only steer which rows the controller keeps open, are a clock
    // late too.
    logic [RD_DEPTH_LOG2:0]   rb_level_q;
    logic [11:0]              r_inflight_q;
    logic [12:0]              rb_occupied;
    logic [WR_DEPTH_LOG2:0]   wf_fifo_level_q;
    logic                     wf_valid_q;
    logic [WR_DEPTH_LOG2+1:0] wf_words;
    logic [2:0]               rd_start_q, wr_busy_q;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            rb_level_q      <= '0;
            r_inflight_q    <= '0;
            rb_occupied     <= '0;
            wf_fifo_level_q <= '0;
            wf_valid_q      <= 1'b0;
            wf_words        <= '0;
            rd_start_q      <= '0;
            wr_busy_q       <= '0;
            rd_want         <= '0;
            wr_want         <= '0;
        end else begin
            rb_level_q      <= rb_level;
            r_inflight_q    <= r_unpushed - r_left;
            rb_occupied     <= 13'(rb_level_q) + 13'(r_inflight_q);
            wf_fifo_level_q <= wf_fifo_level;
            wf_valid_q      <= wf_valid;
            wf_words        <= (WR_DEPTH_LOG2+2)'(wf_fifo_level_q) + (WR_DEPTH_LOG2+2)'(wf_valid_q);
            rd_start_q      <= {rd_start_q[1:0], rd_start};
            wr_busy_q       <= {wr_busy_q[1:0], wr_busy};
            rd_want         <= (r_busy && !lane_rst) ? 4'b0001 << rd_bank : 4'b0;
            wr_want         <= (w_busy && !lane_rst) ? 4'b0001 << wr_bank : 4'b0;
        end

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            r_open <= 1'b0;
            w_open <= 1'b0;
        end else if (lane_rst) begin
            r_open <= 1'b0;
            w_open <= 1'b0;
        end else begin
            if (accept_read)    r_open <= 1'b1;
            if (push_read_done) r_open <= 1'b0;
            if (accept_write)    w_open <= 1'b1;
            if (push_write_done) w_open <= 1'b0;
        end

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            rd_bank       <= '0;
            rd_row        <= '0;
            rd_len        <= '0;
            r_left        <= '0;
            r_unpushed    <= '0;
            rd_go         <= 1'b0;
            wr_bank       <= '0;
            wr_row        <= '0;
            wr_len        <= '0;
            w_left        <= '0;
            w_unwritten   <= '0;
            w_done        <= 1'b0;
            w_abort       <= 1'b0;
            w_code        <= 2'd2;
            wr_go         <= 1'b0;
            markers_taken <= '0;
        end else if (lane_rst) begin
            r_left        <= '0;
            r_unpushed    <= '0;
            rd_go         <= 1'b0;
            w_left        <= '0;
            w_unwritten   <= '0;
            w_done        <= 1'b0;
            w_abort       <= 1'b0;
            wr_go         <= 1'b0;
            markers_taken <= '0;
        end else begin
            // read
            if (accept_read) begin
                rd_bank    <= cmd_bank;
                rd_row     <= cmd_row;
                rd_len     <= first_burst(cmd_count);
                r_left     <= cmd_count;
                r_unpushed <= cmd_count;
            end
            if (rd_start) begin
                r_left <= r_left - 12'(rd_len);
                rd_len <= burst_after(r_left);
                rd_row <= rd_row + 1'b1;
            end
            if (rd_word_valid && r_open) r_unpushed <= r_unpushed - 1'b1;
            rd_go <= r_busy && !rd_start && rd_start_q == 3'b0 &&
                     rb_occupied + 13'(rd_len) <= 13'(RD_DEPTH);

            // write
            if (accept_write) begin
                wr_bank     <= cmd_bank;
                wr_row      <= cmd_row;
                wr_len      <= first_burst(cmd_count);
                w_left      <= cmd_count;
                w_unwritten <= cmd_count;
                w_abort     <= 1'b0;
                w_code      <= 2'd2;
            end
            if (wr_start) begin
                w_left <= w_left - 12'(wr_len);
                wr_len <= burst_after(w_left);
                wr_row <= wr_row + 1'b1;
            end
            if (w_open && marker_pending && !w_done) w_abort <= 1'b1;
            if (wr_word_taken && w_open) begin
                w_unwritten <= w_unwritten - 1'b1;
                if (w_unwritten == 12'd1) w_done <= 1'b1;
            end
            if ((wr_marker_taken || (drain_pop && wf_data[32])) && w_open) begin
                w_done        <= 1'b1;
                w_code        <= 2'd3;
                markers_taken <= markers_taken + 1'b1;
            end
            if (push_write_done) w_done <= 1'b0;
            wr_go <= w_busy && !wr_start && !wr_busy && wr_busy_q == 3'b0 &&
                     12'(wf_words) >= 12'(wr_len);
        end

    // statistics, Gray coded for the register file
    // The counts step a clock after the event, because in a full device the
    // controller's write stage sat too far from the counters for one clock.
    logic [31:0] words_bin, busy_bin;
    logic        word_seen, busy_seen;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            word_seen  <= 1'b0;
            busy_seen  <= 1'b0;
            words_bin  <= '0;
            busy_bin   <= '0;
            words_gray <= '0;
            busy_gray  <= '0;
        end else begin
            word_seen <= bus_word;
            busy_seen <= r_open || w_open;
            if (word_seen) begin
                words_bin  <= words_bin + 1'b1;
                words_gray <= (words_bin + 1'b1) ^ ((words_bin + 1'b1) >> 1);
            end
            if (busy_seen) begin
                busy_bin  <= busy_bin + 1'b1;
                busy_gray <= (busy_bin + 1'b1) ^ ((busy_bin + 1'b1) >> 1);
            end
        end
endmodule
