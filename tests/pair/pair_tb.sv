// Pair testbench: two receiver windows into lane_pair, one DMA model per lane,
// every payload of each lane to its own file, line tables and slots dumped at the end
module pair_tb;
    import lane_pkg::*;

    localparam int MAX_WIDTH  = 960;
    localparam int MAX_HEIGHT = 1080;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    logic [1:0]  lane_reset = 2'b11, channel_up = 2'b11;
    logic [1:0]  s_valid = '0, stream_in_reset = '0, cam_lost = '0;
    logic [1:0]  port_valid, port_taken = '0;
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
        .s_valid(port_valid),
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

    // The shell resets the DMA and FIFOs of both lanes when either lane is reset.
    logic any_reset;

    assign any_reset = |lane_reset;

    dma_model u_dma_left (
        .clk,
        .rst(any_reset),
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
        .rst(any_reset),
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
    string  inject = "";
    int     stall_percent = 0, pay_stall_percent = 0;

    always @(posedge clk) cycle <= cycle + 1;

    // no handshake on either lane while either lane is in reset
    int reset_clocks = 0;
    always @(posedge clk) begin
        reset_clocks <= any_reset ? reset_clocks + 1 : 0;
        if (any_reset && (|s_ready || |rd_ready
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
            if (!any_reset && held > 3) begin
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
            if (any_reset) payload[side].delete();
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

    // The receiver's slice is reset with stream_in_reset, so a port offers no word while
    // it is high. A word held back then goes in after the reset.
    assign port_valid = s_valid & ~stream_in_reset;

    always @(posedge clk) port_taken <= port_valid & s_ready;

    task automatic send_word(input int side, input logic [9:0] word);
        s_data[side]  = word;
        s_valid[side] = 1'b1;
        do next_cycle(); while (!port_taken[side]);
        s_valid[side] = 1'b0;
        while ($urandom_range(99) < stall_percent) next_cycle();
    endtask

    // Both programs meet at every "y", so an event for the pair is played while
    // neither window sends.
    int meets [2] = '{0, 0};

    task automatic meet(input int side);
        meets[side]++;
        wait (meets[1 - side] >= meets[side]);
    endtask

    // one receiver window port, played from its own program
    task automatic play(input int side, input string path);
        automatic int    file = $fopen(path, "r");
        automatic string op, kind;
        automatic int    value, second, third, fourth, watch, count, delay;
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
                "y": meet(side);
                "l": begin
                    cam_lost = 2'b11;
                    next_cycle();
                    cam_lost = 2'b00;
                end
                "r": begin
                    void'($fscanf(file, "%d %d", value, second));
                    reset_in_write(value, second);
                end
                "c": begin
                    void'($fscanf(file, "%d %d", value, second));
                    channel_down(value, second);
                end
                "s": begin
                    void'($fscanf(file, "%d %d", value, second));
                    width            = 12'(value);
                    height           = 12'(second);
                    frame_size_write = 1'b1;
                    next_cycle();
                    frame_size_write = 1'b0;
                    $fwrite(log_file, "frame size %0d x %0d at %0d\n", value, second, cycle);
                end
                "b": begin
                    void'($fscanf(file, "%d %d %d %d", value, second, third, fourth));
                    set_bandwidth(value, second, third, fourth);
                end
                "H": begin
                    void'($fscanf(file, "%d %s %d", value, kind, second));
                    set_hold(value, kind, second >= 0);
                end
                "U": begin
                    void'($fscanf(file, "%s %d %d", kind, value, second));
                    wait_for(kind, value);
                    $fwrite(log_file, "%s of line %0d at %0d\n", kind, value, cycle);
                    repeat (second) next_cycle();
                    if (inject == "early_code2") begin
                        u_dma_left.hold_done = 0;
                        repeat (20) next_cycle();
                    end
                end
                "q": wait_quiet();
                "z": mark = cycle;
                "a": begin
                    void'($fscanf(file, "%d", value));
                    while (cycle < mark + value) next_cycle();
                end
                "t": begin
                    void'($fscanf(file, "%d %d %s %d %d %d %d %d", value, second, kind, third, fourth,
                                  watch, count, delay));
                    timed_stop(value, second, kind, third, fourth, watch, count, delay);
                end
                "e": break;
                default: $fatal(1, "unknown program op %s", op);
            endcase
        end
        $fclose(file);
    endtask

    // camera time, counted from the mark the programs set at each paced frame start
    longint mark = 0;

    // line ends each port has taken since its frame start
    int line_ends [2] = '{0, 0};
    for (genvar side = 0; side < 2; side++) begin : g_rows
        always @(posedge clk)
            if (any_reset) line_ends[side] <= 0;
            else if (port_valid[side] && s_ready[side] && s_data[side][9:8] == 2'd1) line_ends[side] <= 0;
            else if (port_valid[side] && s_ready[side] && s_data[side][9:8] == 2'd2) line_ends[side] <= line_ends[side] + 1;
    end

    // A stop at a set clock of the frame, apart from the windows, which go on sending what
    // the camera sent before it. The line ends taken up to the clock before the stop give
    // each lane's stop row, since a word taken with the stop comes after it. With a count,
    // the stop waits from that clock until port watch has taken count line ends, and then
    // for delay clocks more.
    task automatic timed_stop(input int at, input int frame, input string kind, input int side, input int clocks,
                              input int watch, input int count, input int delay);
        fork
            begin
                automatic int    stop_at = at, stop_frame = frame, stop_side = side, stop_clocks = clocks;
                automatic int    stop_watch = watch, stop_count = count, stop_delay = delay;
                automatic string stop_kind = kind;
                while (cycle < mark + stop_at) next_cycle();
                while (line_ends[stop_watch] < stop_count) next_cycle();
                repeat (stop_delay) next_cycle();
                $fwrite(log_file, "timed %0d %s %0d at %0d rows %0d %0d\n", stop_frame, stop_kind, stop_side,
                        cycle - mark, line_ends[0], line_ends[1]);
                case (stop_kind)
                    "lost": begin
                        cam_lost[stop_side] = 1'b1;
                        next_cycle();
                        cam_lost[stop_side] = 1'b0;
                    end
                    "stream": begin
                        stream_in_reset[stop_side] = 1'b1;
                        repeat (stop_clocks) next_cycle();
                        stream_in_reset[stop_side] = 1'b0;
                    end
                    "size": begin
                        frame_size_write = 1'b1;
                        next_cycle();
                        frame_size_write = 1'b0;
                    end
                    "channel": channel_down(stop_side, stop_clocks);
                    default: $fatal(1, "unknown stop %s", stop_kind);
                endcase
            end
        join_none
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

    int log_file;

    // covers counted while the case runs, written as "seen" lines at the end
    longint resets_in_write = 0, first_accesses = 0, code2_splits = 0, code2_after_reset = 0;
    bit     channel_was_reset = 0;

    // reads that find the command register taken (ra_state 3 is the command state)
    longint reads_behind_write [2] = '{0, 0}, reads_behind_read [2] = '{0, 0}, reads_beside_write [2] = '{0, 0};
    for (genvar side = 0; side < 2; side++) begin : g_command_taken
        logic ra_command_before = 1'b0;
        always @(posedge clk) begin
            ra_command_before <= u_pair.g_side[side].u_lane.ra_state == 3;
            if (u_pair.g_side[side].u_lane.ra_state == 3 && !ra_command_before) begin
                if (cmd_valid[side] && cmd_data[side][31:30] == 2'd2) reads_behind_write[side]++;
                else if (cmd_valid[side]) reads_behind_read[side]++;
                else if (u_pair.g_side[side].u_lane.write_wanted) reads_beside_write[side]++;
            end
        end
    end

    // A soft reset of one lane while its own DMA holds part of a write-back. The
    // window programs send the next frame start as soon as it ends, which is the
    // access in the first clock after the reset.
    function automatic bit write_half_done(input int side);
        if (side == 0)
            return u_dma_left.write_open && u_dma_left.write_left > 0 && u_dma_left.write_left < u_dma_left.write_count;
        return u_dma_right.write_open && u_dma_right.write_left > 0 && u_dma_right.write_left < u_dma_right.write_count;
    endfunction

    task automatic reset_in_write(input int side, input int cycles);
        automatic longint start = cycle;
        while (!write_half_done(side)) begin
            next_cycle();
            if (cycle - start > 20000) begin
                finish_files();
                $fatal(1, "no write-back to interrupt with a reset of lane %0d", side);
            end
        end
        resets_in_write++;
        $fwrite(log_file, "reset of lane %0d at %0d, words left %0d and %0d\n", side, cycle,
                u_dma_left.write_open ? u_dma_left.write_left : 0, u_dma_right.write_open ? u_dma_right.write_left : 0);
        $fwrite(capture[0], "r\n");
        $fwrite(capture[1], "r\n");
        $fwrite(status_file, "r\n");
        lane_reset[side] = 1'b1;
        if (inject == "partner_ready") begin
            forced_ready = 2'b01 << (1 - side);
            force s_ready = forced_ready;
        end
        repeat (cycles) next_cycle();
        release s_ready;
        lane_reset[side] = 1'b0;
        if (inject == "late_access") repeat (2) next_cycle();
    endtask

    // planted fault: the other lane's window ready while one lane is in reset
    logic [1:0] forced_ready;

    // Count the stream words offered on both windows in the first clock out of a
    // soft reset. The release of the reset at power-up is left out.
    logic reset_before = 1'b1;
    always @(posedge clk) begin
        reset_before <= any_reset;
        if (reset_before && !any_reset && cycle > 8 && s_valid == 2'b11) first_accesses++;
    end

    // Channel 0 has written every word of line 0 and holds its code 2, while channel 1
    // has not taken its write command for line 0.
    function automatic bit code2_split();
        automatic bit left_written = !u_dma_left.write_open && u_dma_left.writes_done == 1
                                     && u_dma_left.write_bank == 0 && u_dma_left.write_row == 0
                                     && u_dma_left.done_queue.size() != 0 && u_dma_left.hold_done;
        automatic bit right_waiting = cmd_valid[1] && cmd_data[1][31:30] == 2'd2 && cmd_data[1][29:15] == '0
                                      && !u_dma_right.write_open && u_dma_right.writes_done == 0;
        return left_written && right_waiting;
    endfunction

    bit code2_held = 0;

    task automatic channel_down(input int side, input int cycles);
        code2_held = code2_split();
        if (code2_held) code2_splits++;
        $fwrite(log_file, "channel %0d down at %0d\n", side, cycle);
        channel_up[side] = 1'b0;
        repeat (cycles) next_cycle();
        channel_up[side] = 1'b1;
        channel_was_reset = 1;
    endtask

    // the code 2 held over the reset reaches lane 0 once the channel is back
    always @(posedge clk)
        if (channel_was_reset && code2_held && done_valid[0] && done_code[0] == 2'd2) begin
            code2_after_reset++;
            code2_held = 0;
        end

    task automatic set_bandwidth(input int side, input int read_period, input int write_period, input int words);
        if (inject == "no_throttle") return;
        if (side == 0) begin
            u_dma_left.read_period     = read_period;
            u_dma_left.write_period    = write_period;
            u_dma_left.words_per_clock = words;
        end else begin
            u_dma_right.read_period     = read_period;
            u_dma_right.write_period    = write_period;
            u_dma_right.words_per_clock = words;
        end
        $fwrite(log_file, "bandwidth of channel %0d: %0d %0d %0d at %0d\n", side, read_period, write_period,
                words, cycle);
    endtask

    // commands or completions of one channel held back, or let go
    task automatic set_hold(input int side, input string what, input bit hold);
        case (what)
            "c": if (side == 0) u_dma_left.hold_commands = hold; else u_dma_right.hold_commands = hold;
            "d": if (side == 0) u_dma_left.hold_done = hold; else u_dma_right.hold_done = hold;
            default: $fatal(1, "unknown hold %s", what);
        endcase
        $fwrite(log_file, "hold %s of channel %0d set to %0d at %0d\n", what, side, hold, cycle);
    endtask

    function automatic bit condition_met(input string what, input int line);
        case (what)
            "code2_split": return code2_split();
            default: $fatal(1, "unknown wait %s", what);
        endcase
        return 0;
    endfunction

    task automatic wait_for(input string what, input int line);
        automatic longint start = cycle;
        while (!condition_met(what, line)) begin
            next_cycle();
            if (cycle - start > 200000) begin
                finish_files();
                $fatal(1, "program waits for %s of line %0d", what, line);
            end
        end
    endtask

    // Frame decisions of both lanes at every frame end: the frame's first skipped line,
    // the resume line it leaves and the status counters.
    int status_file;

    for (genvar side = 0; side < 2; side++) begin : g_status
        always @(posedge clk)
            if (!any_reset && (event_done[side] || event_abandoned[side]))
                $fwrite(status_file, "f %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", side, event_abandoned[side],
                        u_pair.g_side[side].u_lane.first_skipped, u_pair.g_side[side].u_lane.resume_line,
                        frames_done[side], frames_abandoned[side], lines_skipped[side], lines_passed[side],
                        lines_raw[side], lines_learned[side]);
    end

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

    string case_directory;

    task automatic finish_files();
        $fwrite(log_file, "seen reset_in_write %0d\n", resets_in_write);
        $fwrite(log_file, "seen first_access %0d\n", first_accesses);
        $fwrite(log_file, "seen code2_split %0d\n", code2_splits);
        $fwrite(log_file, "seen code2_after_reset %0d\n", code2_after_reset);
        for (int side = 0; side < 2; side++) begin
            automatic string name = side == 0 ? "left" : "right";
            $fwrite(log_file, "seen read_behind_write_%s %0d\n", name, reads_behind_write[side]);
            $fwrite(log_file, "seen read_behind_read_%s %0d\n", name, reads_behind_read[side]);
            $fwrite(log_file, "seen read_beside_write_%s %0d\n", name, reads_beside_write[side]);
        end
        dump({case_directory, "/dump.txt"});
        $fclose(capture[0]);
        $fclose(capture[1]);
        $fclose(status_file);
        $fclose(log_file);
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
        if ($value$plusargs("command_delay=%d", value)) begin
            u_dma_left.command_delay  = value;
            u_dma_right.command_delay = value;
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
        capture[0]  = $fopen({directory, "/payloads_left.txt"}, "w");
        capture[1]  = $fopen({directory, "/payloads_right.txt"}, "w");
        status_file = $fopen({directory, "/status.txt"}, "w");
        log_file    = $fopen({directory, "/events.txt"}, "w");
        case_directory = directory;

        repeat (4) next_cycle();
        lane_reset = '0;

        fork
            play(0, {directory, "/program_left.txt"});
            play(1, {directory, "/program_right.txt"});
        join

        wait_quiet();
        finish_files();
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

    // Planted faults: seam flags that say background, or nothing, on both sides, and
    // a cut-off scan that leaves out the right lane's bins. The other faults act in
    // the program's own steps.
    initial
        if ($value$plusargs("inject=%s", inject)) begin
            case (inject)
                "no_throttle", "early_code2", "late_access", "partner_ready": ;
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

    // what was captured so far still goes to the checker after a time-out
    initial begin
        automatic longint timeout = 4_000_000;
        void'($value$plusargs("timeout=%d", timeout));
        wait (cycle > timeout);
        finish_files();
        $fatal(1, "timed out at %0d cycles", cycle);
    end
endmodule
