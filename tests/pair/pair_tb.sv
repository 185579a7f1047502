// Pair testbench: two receiver windows into lane_pair, one DMA model per lane,
// every payload of each lane to its own file, line tables and slots dumped at the end
module pair_tb;
    import lane_pkg::*;

    localparam int MAX_WIDTH  = 960;
    localparam int MAX_HEIGHT = 1080;
    localparam longint TIMEOUT = 64'd4_000_000;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    logic [1:0]  lane_reset = 2'b11, channel_up = 2'b11;
    logic [1:0]  s_valid = '0, stream_in_reset = '0, cam_lost = '0;
    logic [9:0]  s_data [2] = '{10'd0, 10'd0};
    logic [11:0] width = 12'd640, height = 12'd16;
    logic        frame_size_write = 1'b0;
    logic [7:0]  k1, k2, q0, q1, q2, a_gain, f_frac;
    logic [5:0]  kbf, vinit, winit;
    logic [1:0]  pay_ready = '0, pay_fifo_in_reset = '0;

    logic [1:0]  s_ready;
    logic [1:0]  cmd_valid, cmd_ready, wr_valid, wr_ready, wr_abort, rd_valid, rd_ready, done_valid, dma_up;
    logic [31:0] cmd_data [2], wr_data [2], rd_data [2];
    logic [1:0]  done_code [2];
    logic [1:0]  pay_valid, pay_last;
    logic [31:0] pay_data [2];
    logic [31:0] frames_done [2], frames_abandoned [2], lines_skipped [2], lines_passed [2], lines_raw [2],
                 lines_learned [2];
    logic [7:0]  threshold_now [2];
    logic [1:0]  event_done, event_abandoned, event_skip;

    lane_pair #(.FIRST_LANE(0), .CAMERA(0), .MAX_WIDTH(MAX_WIDTH), .MAX_HEIGHT(MAX_HEIGHT)) u_pair (
        .clk,
        .rst(lane_reset),
        .s_valid,
        .s_ready,
        .s_data,
        .stream_in_reset,
        .cam_lost,
        .width,
        .height,
        .frame_size_write,
        .k1,
        .k2,
        .kbf,
        .vinit,
        .winit,
        .q0,
        .q1,
        .q2,
        .a_gain,
        .f_frac,
        .cmd_valid,
        .cmd_ready,
        .cmd_data,
        .wr_valid,
        .wr_ready,
        .wr_data,
        .wr_abort,
        .rd_valid,
        .rd_ready,
        .rd_data,
        .done_valid,
        .done_code,
        .dma_up,
        .pay_valid,
        .pay_ready,
        .pay_data,
        .pay_last,
        .pay_fifo_in_reset,
        .frames_done,
        .frames_abandoned,
        .lines_skipped,
        .lines_passed,
        .lines_raw,
        .lines_learned,
        .threshold_now,
        .event_done,
        .event_abandoned,
        .event_skip
    );

    dma_model u_dma_left (
        .clk,
        .rst(u_pair.pair_reset),
        .up(channel_up[0]),
        .dma_up(dma_up[0]),
        .cmd_valid(cmd_valid[0]),
        .cmd_ready(cmd_ready[0]),
        .cmd_data(cmd_data[0]),
        .wr_valid(wr_valid[0]),
        .wr_ready(wr_ready[0]),
        .wr_data(wr_data[0]),
        .wr_abort(wr_abort[0]),
        .rd_valid(rd_valid[0]),
        .rd_ready(rd_ready[0]),
        .rd_data(rd_data[0]),
        .done_valid(done_valid[0]),
        .done_code(done_code[0])
    );

    dma_model u_dma_right (
        .clk,
        .rst(u_pair.pair_reset),
        .up(channel_up[1]),
        .dma_up(dma_up[1]),
        .cmd_valid(cmd_valid[1]),
        .cmd_ready(cmd_ready[1]),
        .cmd_data(cmd_data[1]),
        .wr_valid(wr_valid[1]),
        .wr_ready(wr_ready[1]),
        .wr_data(wr_data[1]),
        .wr_abort(wr_abort[1]),
        .rd_valid(rd_valid[1]),
        .rd_ready(rd_ready[1]),
        .rd_data(rd_data[1]),
        .done_valid(done_valid[1]),
        .done_code(done_code[1])
    );

    longint cycle = 0;
    int     errors = 0;
    int     stall_percent = 0, pay_stall_percent = 0;

    always @(posedge clk) cycle <= cycle + 1;

    // no handshake while the pair is in reset
    int reset_clocks = 0;
    always @(posedge clk) begin
        reset_clocks <= u_pair.pair_reset ? reset_clocks + 1 : 0;
        if (u_pair.pair_reset && (|s_ready || |rd_ready
                                  || (reset_clocks > 0 && (|cmd_valid || |wr_valid || |pay_valid)))) begin
            errors++;
            $display("ERROR at %0d: a pair port handshakes in reset", cycle);
        end
    end

    // The seam flag queues never overflow. Their room is registered and the link has
    // a register stage, so this rests on slots being at least two clocks apart.
    int seam_most [2] = '{0, 0};
    always @(posedge clk)
        for (int side = 0; side < 2; side++) begin
            automatic int held = side == 0 ? u_pair.g_side[0].u_lane.g_seam.flag_count
                                           : u_pair.g_side[1].u_lane.g_seam.flag_count;
            if (held > seam_most[side]) seam_most[side] = held;
            if (!u_pair.pair_reset && held > 3) begin
                errors++;
                $display("ERROR at %0d: the seam flag queue of lane %0d holds %0d flags", cycle, side, held);
            end
        end

    // deepest detection FIFO and seam difference queue of each lane
    int fifo_most [2] = '{0, 0}, ad_most [2] = '{0, 0};
    always @(posedge clk) begin
        if (int'(u_pair.g_side[0].u_lane.pixel_level) > fifo_most[0]) fifo_most[0] = int'(u_pair.g_side[0].u_lane.pixel_level);
        if (int'(u_pair.g_side[1].u_lane.pixel_level) > fifo_most[1]) fifo_most[1] = int'(u_pair.g_side[1].u_lane.pixel_level);
        if (int'(u_pair.g_side[0].u_lane.g_feed.ad_count) > ad_most[0]) ad_most[0] = int'(u_pair.g_side[0].u_lane.g_feed.ad_count);
        if (int'(u_pair.g_side[1].u_lane.g_feed.ad_count) > ad_most[1]) ad_most[1] = int'(u_pair.g_side[1].u_lane.g_feed.ad_count);
    end

    // codec errors
    always @(posedge clk) begin
        if (u_pair.g_side[0].u_lane.decoder_done && u_pair.g_side[0].u_lane.decoder_error != 0
            || u_pair.g_side[1].u_lane.decoder_done && u_pair.g_side[1].u_lane.decoder_error != 0) begin
            errors++;
            $display("ERROR at %0d: a decoder reports an error", cycle);
        end
    end

    // payload capture, one file per lane
    int          capture [2];
    logic [31:0] payload [2][$];

    for (genvar side = 0; side < 2; side++) begin : g_capture
        always @(posedge clk) begin
            pay_ready[side] <= $urandom_range(99) >= pay_stall_percent;
            if (u_pair.pair_reset) payload[side].delete();
            else if (pay_valid[side] && pay_ready[side]) begin
                payload[side].push_back(pay_data[side]);
                if (pay_last[side]) begin
                    $fwrite(capture[side], "p");
                    foreach (payload[side][i]) $fwrite(capture[side], " %08x", payload[side][i]);
                    $fwrite(capture[side], "\n");
                    payload[side].delete();
                end
            end
        end
    end

    task automatic next_cycle();
        @(negedge clk);
        #1;
    endtask

    task automatic send_word(input int side, input logic [9:0] word);
        s_data[side]  = word;
        s_valid[side] = 1'b1;
        #1;
        while (!s_ready[side]) next_cycle();
        next_cycle();
        s_valid[side] = 1'b0;
        while ($urandom_range(99) < stall_percent) next_cycle();
    endtask

    // one receiver window port, played from its own program
    task automatic play(input int side, input string path);
        automatic int    file = $fopen(path, "r");
        automatic string op;
        automatic int    value;
        if (file == 0) $fatal(1, "no program %s", path);
        while ($fscanf(file, "%s", op) == 1) begin
            case (op)
                "w": begin
                    void'($fscanf(file, "%h", value));
                    send_word(side, 10'(value));
                end
                "h": begin
                    void'($fscanf(file, "%d", value));
                    repeat (value) next_cycle();
                end
                "e": break;
                default: $fatal(1, "unknown program op %s", op);
            endcase
        end
        $fclose(file);
    endtask

    function automatic bit pair_quiet();
        return u_pair.g_side[0].u_lane.state == 0 && u_pair.g_side[1].u_lane.state == 0
               && u_pair.g_side[0].u_lane.wb_state == 0 && u_pair.g_side[1].u_lane.wb_state == 0
               && !u_pair.g_side[0].u_lane.detect_busy && !u_pair.g_side[1].u_lane.detect_busy
               && !u_dma_left.write_open && !u_dma_right.write_open
               && u_dma_left.write_queue.size() == 0 && u_dma_right.write_queue.size() == 0;
    endfunction

    task automatic wait_quiet();
        automatic int quiet = 0;
        while (quiet < 64) begin
            next_cycle();
            quiet = pair_quiet() && pay_valid == 0 ? quiet + 1 : 0;
        end
    endtask

    function automatic int slot_rows(input int frame_width);
        return ((72 * frame_width + 31) / 32 + 511) / 512;
    endfunction

    // line table and slots of one lane, addressed as the slot map says
    task automatic dump(input string path);
        automatic int file = $fopen(path, "w");
        automatic int rows = slot_rows(int'(width) / 2);
        for (int line = 0; line < int'(height); line++) begin
            automatic logic [13:0] entry [2];
            entry[0] = u_pair.g_side[0].u_lane.u_line_table.memory[line];
            entry[1] = u_pair.g_side[1].u_lane.u_line_table.memory[line];
            for (int side = 0; side < 2; side++) begin
                automatic int base = ((line % 4) * 8192 + (line / 4) * rows) * 512;
                $fwrite(file, "t %0d %0d %0d %0d %0d", side, line, entry[side][13], entry[side][12], entry[side][11:0]);
                if (entry[side][13])
                    for (int word = 0; word < int'(entry[side][11:0]); word++) begin
                        automatic logic [31:0] data = 32'hDEADBEEF;
                        if (side == 0 && u_dma_left.storage.exists(base + word)) data = u_dma_left.storage[base + word];
                        if (side == 1 && u_dma_right.storage.exists(base + word)) data = u_dma_right.storage[base + word];
                        $fwrite(file, " %08x", data);
                    end
                $fwrite(file, "\n");
            end
        end
        for (int side = 0; side < 2; side++)
            $fwrite(file, "c %0d %0d %0d %0d %0d %0d %0d\n", side, frames_done[side], frames_abandoned[side],
                    lines_skipped[side], lines_passed[side], lines_raw[side], lines_learned[side]);
        $fclose(file);
    endtask

    initial begin
        string directory;
        int value;

        if (!$value$plusargs("case=%s", directory)) $fatal(1, "no +case");
        void'($value$plusargs("stall=%d", stall_percent));
        void'($value$plusargs("pay_stall=%d", pay_stall_percent));
        if ($value$plusargs("seed=%d", value)) void'($urandom(value));
        if ($value$plusargs("latency=%d", value)) begin
            u_dma_left.latency  = value;
            u_dma_right.latency = value;
        end
        if (!$value$plusargs("k1=%d", value)) $fatal(1, "no +k1");
        k1 = 8'(value);
        if (!$value$plusargs("k2=%d", value)) $fatal(1, "no +k2");
        k2 = 8'(value);
        if (!$value$plusargs("kbf=%d", value)) $fatal(1, "no +kbf");
        kbf = 6'(value);
        if (!$value$plusargs("vinit=%d", value)) $fatal(1, "no +vinit");
        vinit = 6'(value);
        if (!$value$plusargs("winit=%d", value)) $fatal(1, "no +winit");
        winit = 6'(value);
        if (!$value$plusargs("q0=%d", value)) $fatal(1, "no +q0");
        q0 = 8'(value);
        if (!$value$plusargs("q1=%d", value)) $fatal(1, "no +q1");
        q1 = 8'(value);
        if (!$value$plusargs("q2=%d", value)) $fatal(1, "no +q2");
        q2 = 8'(value);
        if (!$value$plusargs("a_gain=%d", value)) $fatal(1, "no +a_gain");
        a_gain = 8'(value);
        if (!$value$plusargs("f_frac=%d", value)) $fatal(1, "no +f_frac");
        f_frac = 8'(value);
        if ($value$plusargs("width=%d", value)) width = 12'(value);
        if ($value$plusargs("height=%d", value)) height = 12'(value);
        capture[0] = $fopen({directory, "/payloads_left.txt"}, "w");
        capture[1] = $fopen({directory, "/payloads_right.txt"}, "w");

        repeat (4) next_cycle();
        lane_reset = '0;

        fork
            play(0, {directory, "/program_left.txt"});
            play(1, {directory, "/program_right.txt"});
        join

        wait_quiet();
        dump({directory, "/dump.txt"});
        $fclose(capture[0]);
        $fclose(capture[1]);
        errors += u_dma_left.errors + u_dma_right.errors;
        if (errors != 0) $display("FAIL pair testbench: %0d errors", errors);
        else begin
            $display("PASS pair testbench: %0d cycles, words read %0d and %0d, written %0d and %0d",
                     cycle, u_dma_left.words_read, u_dma_right.words_read, u_dma_left.words_written,
                     u_dma_right.words_written);
            $display("most held, left and right: seam flags %0d and %0d, seam differences %0d and %0d, detection FIFO %0d and %0d",
                     seam_most[0], seam_most[1], ad_most[0], ad_most[1], fifo_most[0], fifo_most[1]);
        end
        if (errors != 0) $fatal(1);
        $finish;
    end

    // planted faults: seam flags that say background, or nothing, on both sides, and
    // a cut-off scan that leaves out the right lane's bins
    string inject;
    initial
        if ($value$plusargs("inject=%s", inject)) begin
            case (inject)
                "seam_set": begin
                    force u_pair.g_side[0].u_lane.seam_column = 3'b111;
                    force u_pair.g_side[1].u_lane.seam_column = 3'b111;
                end
                "seam_clear": begin
                    force u_pair.g_side[0].u_lane.seam_column = 3'b000;
                    force u_pair.g_side[1].u_lane.seam_column = 3'b000;
                end
                "scan": force u_pair.g_side[0].u_lane.u_detect.partner_bin = '0;
                default: $fatal(1, "unknown fault %s", inject);
            endcase
            $display("planted fault %s", inject);
        end

    initial begin
        wait (cycle > TIMEOUT);
        $fatal(1, "timed out at %0d cycles", cycle);
    end
endmodule
