// Lane testbench: plays a program of stream words and events into one lane,
// serves its DMA port from dma_model, writes every payload to a file and
// dumps the line table and the valid slots at the end
module lane_tb;
    import lane_pkg::*;

    localparam int MAX_WIDTH  = 1280;
    localparam int MAX_HEIGHT = 1080;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    // lane inputs under program control
    logic        lane_reset = 1'b1, channel_up = 1'b1;
    logic        s_valid = 1'b0, stream_in_reset = 1'b0, cam_lost = 1'b0;
    logic [9:0]  s_data = '0;
    logic [11:0] width = 12'd64, height = 12'd16;
    logic        frame_size_write = 1'b0;
    logic [7:0]  k1, k2, q0, q1, q2, a_gain, f_frac;
    logic [5:0]  kbf, vinit, winit;
    logic        pay_ready = 1'b0, pay_fifo_in_reset = 1'b0;

    logic        s_ready;
    logic        cmd_valid, cmd_ready, wr_valid, wr_ready, wr_abort, rd_valid, rd_ready, done_valid, dma_up;
    logic [31:0] cmd_data, wr_data, rd_data;
    logic [1:0]  done_code;
    logic        pay_valid, pay_last;
    logic [31:0] pay_data;
    logic [31:0] frames_done, frames_abandoned, lines_skipped, lines_passed, lines_raw, lines_learned;
    logic [7:0]  threshold_now;
    logic        event_done, event_abandoned, event_skip;
    logic        payload_full_drop;

    lane #(.LANE(1), .CAMERA(2), .MAX_WIDTH(MAX_WIDTH), .MAX_HEIGHT(MAX_HEIGHT)) u_lane (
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
        .payload_full_drop,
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

    // a lane reset also resets its DMA and FIFOs
    dma_model u_dma (
        .clk,
        .rst(lane_reset),
        .up(channel_up),
        .dma_up,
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
        .done_code
    );

    longint cycle = 0;
    int     errors = 0;
    int     stall_percent = 0, pay_stall_percent = 0;

    always @(posedge clk) cycle <= cycle + 1;

    // Ports stay quiet in reset: no ready at all, and no valid after the first clock,
    // which may still show a registered valid from before.
    int reset_clocks = 0;
    always @(posedge clk) begin
        reset_clocks <= lane_reset ? reset_clocks + 1 : 0;
        if (lane_reset && (s_ready || rd_ready || (reset_clocks > 0 && (cmd_valid || wr_valid || pay_valid)))) begin
            errors++;
            $display("ERROR at %0d: a lane port handshakes in reset", cycle);
        end
    end

    // s_ready must not follow the offered word. Between two edges the word is
    // switched through the other three kinds, with valid set, and then put back.
    initial forever begin
        @(posedge clk);
        #1;
        begin
            automatic logic       ready = s_ready, valid = s_valid;
            automatic logic [9:0] word = s_data;
            for (int kind = 1; kind < 4; kind++) begin
                s_valid = 1'b1;
                s_data  = word ^ {2'(kind), 8'hFF};
                #1;
                if (s_ready !== ready && !lane_reset) begin
                    errors++;
                    $display("ERROR at %0d: s_ready follows the offered word", cycle);
                end
            end
            s_valid = valid;
            s_data  = word;
        end
    end

    // detection takes at most one pixel every two clocks
    logic pixel_seen;
    always @(posedge clk) begin
        pixel_seen <= u_lane.u_detect.pix_valid;
        if (pixel_seen && u_lane.u_detect.pix_valid) begin
            errors++;
            $display("ERROR at %0d: two pixels to detection in consecutive clocks", cycle);
        end
    end

    // Address map, worked out here apart from the RTL: line n in bank n mod 4, from
    // row (n div 4) times the rows a raw line needs
    function automatic int slot_rows(input int frame_width);
        return ((72 * frame_width + 31) / 32 + 511) / 512;
    endfunction

    always @(posedge clk)
        if (cmd_valid && cmd_ready) begin
            automatic int bank = cmd_data[29:28], row = cmd_data[27:15], count = cmd_data[11:0];
            automatic int rows = slot_rows(u_lane.frame_width);
            if (row % rows != 0 || (row / rows) * 4 + bank >= int'(u_lane.frame_height)
                || count > (72 * int'(u_lane.frame_width) + 31) / 32) begin
                errors++;
                $display("ERROR at %0d: command %h is outside the slot map", cycle, cmd_data);
            end
        end

    // clocks in which the read-ahead holds a line back for its open write-back
    longint read_waits = 0;
    always @(posedge clk)
        if (u_lane.ra_state == 0 && u_lane.wb_open && u_lane.wb_line == u_lane.ra_line
            && u_lane.ra_line < u_lane.frame_height && u_lane.state inside {1, 2, 3})
            read_waits++;

    // reads that find the command register taken (ra_state 3 is the command state)
    longint reads_behind_write = 0, reads_behind_read = 0, reads_beside_write = 0;
    logic   ra_command_before = 1'b0;
    always @(posedge clk) begin
        ra_command_before <= u_lane.ra_state == 3;
        if (u_lane.ra_state == 3 && !ra_command_before) begin
            if (cmd_valid && cmd_data[31:30] == 2'd2) reads_behind_write++;
            else if (cmd_valid) reads_behind_read++;
            else if (u_lane.write_wanted) reads_beside_write++;
        end
    end

    // Code 2 only once the last word of the write is in the slot: every word the lane
    // queued must have been stored after the write command, in order. The lane may queue
    // words while its command still waits for cmd_ready, so the words are collected from
    // the clock the command first shows.
    int          write_base = -1, write_count = 0;
    longint      write_issued;
    logic [31:0] write_words [$];
    longint      codes_checked = 0, words_before_command = 0;
    bit          command_shown = 0;

    always @(posedge clk)
        if (lane_reset || !dma_up) begin
            write_base    = -1;
            command_shown = 0;
        end else begin
            if (cmd_valid && !command_shown && cmd_data[31:30] == 2'd2) write_words.delete();
            if (cmd_valid && !cmd_ready && cmd_data[31:30] == 2'd2 && wr_valid && wr_ready && !wr_abort)
                words_before_command++;
            command_shown = cmd_valid && !cmd_ready;
            if (cmd_valid && cmd_ready && cmd_data[31:30] == 2'd2) begin
                write_base   = (int'(cmd_data[29:28]) * 8192 + int'(cmd_data[27:15])) * 512;
                write_count  = int'(cmd_data[11:0]);
                write_issued = u_dma.now;
            end
            if (wr_valid && wr_ready && !wr_abort) write_words.push_back(wr_data);
            if (done_valid && done_code == 2'd2 && write_base >= 0) begin
                automatic int missing = -1;
                for (int word = write_count - 1; word >= 0; word--)
                    if (word >= write_words.size() || !u_dma.written_at.exists(write_base + word)
                        || u_dma.written_at[write_base + word] < write_issued
                        || u_dma.storage[write_base + word] != write_words[word])
                        missing = word;
                if (missing >= 0) begin
                    errors++;
                    $display("ERROR at %0d: code 2 for the write at bank %0d row %0d %s", cycle,
                             write_base / 512 / 8192, write_base / 512 % 8192,
                             $sformatf("before its word %0d of %0d was written", missing, write_count));
                end
                codes_checked++;
            end
            if (done_valid && done_code inside {2'd2, 2'd3}) write_base = -1;
        end

    // read commands by slot, for the program to wait on
    longint read_command_at [longint];
    always @(posedge clk)
        if (cmd_valid && cmd_ready && cmd_data[31:30] == 2'd1)
            read_command_at[(longint'(cmd_data[29:28]) * 8192 + longint'(cmd_data[27:15])) * 512] = cycle;

    // clocks in which only the reads of a given-up frame keep the lane from its statistics
    longint drain_waits = 0;
    always @(posedge clk)
        if (u_lane.state == 6 && u_lane.settle == 0 && !u_lane.detect_busy && u_lane.reads_outstanding != 0)
            drain_waits++;

    // the codec units flag a line whose words do not fit its count
    always @(posedge clk) begin
        if (u_lane.decoder_done && u_lane.decoder_error != 0) begin
            errors++;
            $display("ERROR at %0d: decoder reports %b on a line", cycle, u_lane.decoder_error);
        end
        if (u_lane.encoder_done && u_lane.encoder_error) begin
            errors++;
            $display("ERROR at %0d: encoder reports an error on a line", cycle);
        end
    end

    // payload capture: the shell FIFO keeps whole payloads only
    int          capture;
    logic [31:0] payload [$];
    logic        pay_reset_seen = 1'b0, pay_held = 1'b0;

    always @(posedge clk) begin
        pay_ready <= !pay_fifo_in_reset && !pay_held && $urandom_range(99) >= pay_stall_percent;
        if (pay_fifo_in_reset && !pay_reset_seen) begin
            if (payload.size() != 0) $fwrite(capture, "m cut\n");
            else $fwrite(capture, "m\n");
        end
        pay_reset_seen <= pay_fifo_in_reset;
        if (lane_reset || pay_fifo_in_reset) payload.delete();
        else if (pay_valid && pay_ready) begin
            payload.push_back(pay_data);
            if (pay_last) begin
                $fwrite(capture, "p");
                foreach (payload[i]) $fwrite(capture, " %08x", payload[i]);
                $fwrite(capture, "\n");
                payload.delete();
            end
        end
    end

    // payloads the lane reports dropped at its full FIFO
    int full_drops = 0;
    always @(posedge clk) if (payload_full_drop) full_drops++;

    // program
    int    program_file, log_file;
    string op, kind;
    int    match_unfinished = 0;

    // a loss that acts while the line before is still waiting for its decision
    always @(posedge clk)
        if (u_lane.stream_abandon && u_lane.state == 3 && u_lane.line_pending) match_unfinished++;

    function automatic longint slot_address(input int line);
        return line < 0 ? -1 : ((line % 4) * 8192 + (line / 4) * slot_rows(width)) * 512;
    endfunction

    // The program drives every input just after a falling edge, so nothing it does
    // races the rising edge at which the lane samples.
    task automatic next_cycle();
        @(negedge clk);
        #1;
    endtask

    task automatic send_word(input logic [9:0] word);
        s_data  = word;
        s_valid = 1'b1;
        #1;
        while (!s_ready) next_cycle();
        next_cycle();
        s_valid = 1'b0;
        while ($urandom_range(99) < stall_percent) next_cycle();
    endtask

    function automatic bit lane_quiet();
        return u_lane.state == 0 && u_lane.wb_state == 0 && !u_lane.detect_busy && !u_lane.clearing
               && !u_dma.write_open && !u_dma.read_open && u_dma.write_queue.size() == 0;
    endfunction

    task automatic wait_quiet();
        automatic int quiet = 0;
        while (quiet < 64) begin
            next_cycle();
            quiet = lane_quiet() && !pay_valid ? quiet + 1 : 0;
        end
    endtask

    // lane reset while the DMA holds part of a write-back
    task automatic reset_in_write(input int cycles);
        automatic longint start = cycle;
        while (!(u_dma.write_open && u_dma.write_left > 0 && u_dma.write_left < u_dma.write_count)) begin
            next_cycle();
            if (cycle - start > 100000) $fatal(1, "no write-back to interrupt");
        end
        $fwrite(log_file, "reset in write bank %0d row %0d with %0d words left\n", u_dma.write_bank,
                u_dma.write_row, u_dma.write_left);
        $fwrite(capture, "r\n");
        lane_reset = 1'b1;
        repeat (cycles) next_cycle();
        lane_reset = 1'b0;
    endtask

    // payload FIFO reset once a payload is halfway out, while the stream goes on
    task automatic cut_payload(input int cycles);
        fork
            begin
                automatic longint start = cycle;
                while (payload.size() == 0) begin
                    next_cycle();
                    if (cycle - start > 100000) $fatal(1, "no payload to cut");
                end
                pay_fifo_in_reset = 1'b1;
                repeat (cycles) next_cycle();
                pay_fifo_in_reset = 1'b0;
            end
        join_none
    endtask

    function automatic bit condition_met(input string what, input int line, input longint since);
        automatic longint slot = slot_address(line);
        case (what)
            "queued":
                return write_base == slot && write_words.size() == write_count;
            "read":
                return read_command_at.exists(slot) && read_command_at[slot] >= since;
            "read_held":
                return u_dma.read_open && (longint'(u_dma.read_bank) * 8192 + u_dma.read_row) * 512 == slot
                       && u_dma.read_count - u_dma.read_left >= u_dma.hold_read_words;
            "fifo_held":
                return u_dma.hold_fifo_slot == slot && u_dma.fifo_counting
                       && u_dma.fifo_words >= u_dma.hold_fifo_words;
            "command":
                return u_lane.wb_state == 2 && u_lane.wb_line == 12'(line);
            // in a frame the lane has started, not while its frame start waits in the buffer
            "lookup":
                return u_lane.ra_state == 0 && u_lane.ra_line == 12'(line) && u_lane.wb_open
                       && u_lane.wb_line == 12'(line) && u_lane.state inside {1, 2, 3};
            default: $fatal(1, "unknown wait %s", what);
        endcase
        return 0;
    endfunction

    task automatic wait_for(input string what, input int line);
        automatic longint start = cycle;
        while (!condition_met(what, line, start)) begin
            next_cycle();
            if (cycle - start > 200000) $fatal(1, "program waits for %s of line %0d", what, line);
        end
    endtask

    task automatic set_hold(input string what, input int line, input int words);
        automatic longint slot = slot_address(line);
        case (what)
            "w": u_dma.hold_write_slot = slot;
            "f": begin
                u_dma.hold_fifo_slot  = slot;
                u_dma.hold_fifo_words = words;
            end
            "r": begin
                u_dma.hold_read_slot  = slot;
                u_dma.hold_read_words = words;
            end
            "c": u_dma.hold_commands = line >= 0;
            "d": u_dma.hold_done = line >= 0;
            default: $fatal(1, "unknown hold %s", what);
        endcase
        $fwrite(log_file, "hold %s line %0d words %0d at %0d\n", what, line, words, cycle);
    endtask

    task automatic dump(input string path);
        automatic int file = $fopen(path, "w");
        automatic int rows = slot_rows(width);
        for (int line = 0; line < int'(height); line++) begin
            automatic logic [13:0] entry = u_lane.u_line_table.memory[line];
            $fwrite(file, "t %0d %0d %0d %0d", line, entry[13], entry[12], entry[11:0]);
            if (entry[13]) begin
                automatic int base = ((line % 4) * 8192 + (line / 4) * rows) * 512;
                for (int word = 0; word < int'(entry[11:0]); word++)
                    $fwrite(file, " %08x", u_dma.storage.exists(base + word) ? u_dma.storage[base + word] : 32'hDEADBEEF);
            end
            $fwrite(file, "\n");
        end
        $fwrite(file, "c %0d %0d %0d %0d %0d %0d\n", frames_done, frames_abandoned, lines_skipped, lines_passed,
                lines_raw, lines_learned);
        $fclose(file);
    endtask

    initial begin
        string directory;
        int value, second, third;

        if (!$value$plusargs("case=%s", directory)) $fatal(1, "no +case");
        void'($value$plusargs("stall=%d", stall_percent));
        void'($value$plusargs("pay_stall=%d", pay_stall_percent));
        if ($value$plusargs("seed=%d", value)) void'($urandom(value));
        if ($value$plusargs("latency=%d", value)) u_dma.latency = value;
        if ($value$plusargs("command_delay=%d", value)) u_dma.command_delay = value;

        // register fields, every one of them required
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
        program_file = $fopen({directory, "/program.txt"}, "r");
        if (program_file == 0) $fatal(1, "no program in %s", directory);
        capture  = $fopen({directory, "/payloads.txt"}, "w");
        log_file = $fopen({directory, "/events.txt"}, "w");

        repeat (4) next_cycle();
        lane_reset = 1'b0;

        while ($fscanf(program_file, "%s", op) == 1) begin
            case (op)
                "w": begin
                    void'($fscanf(program_file, "%h", value));
                    send_word(10'(value));
                end
                "h": begin
                    void'($fscanf(program_file, "%d", value));
                    repeat (value) next_cycle();
                end
                "m": begin
                    void'($fscanf(program_file, "%d", value));
                    cut_payload(value);
                end
                "l": begin
                    cam_lost = 1'b1;
                    next_cycle();
                    cam_lost = 1'b0;
                end
                "x": begin
                    void'($fscanf(program_file, "%d", value));
                    stream_in_reset = 1'b1;
                    repeat (value) next_cycle();
                    stream_in_reset = 1'b0;
                end
                "s": begin
                    void'($fscanf(program_file, "%d %d", value, second));
                    width            = 12'(value);
                    height           = 12'(second);
                    frame_size_write = 1'b1;
                    next_cycle();
                    frame_size_write = 1'b0;
                end
                "r": begin
                    void'($fscanf(program_file, "%d", value));
                    reset_in_write(value);
                end
                "c": begin
                    void'($fscanf(program_file, "%d", value));
                    $fwrite(log_file, "channel down at %0d\n", cycle);
                    channel_up = 1'b0;
                    repeat (value) next_cycle();
                    channel_up = 1'b1;
                end
                "b": begin
                    void'($fscanf(program_file, "%d %d %d", value, second, third));
                    u_dma.read_period     = value;
                    u_dma.write_period    = second;
                    u_dma.words_per_clock = third;
                end
                "P": begin
                    void'($fscanf(program_file, "%d", value));
                    pay_held = value == 0;
                    $fwrite(log_file, "pay_ready %s at %0d\n", pay_held ? "held low" : "released", cycle);
                end
                "H": begin
                    void'($fscanf(program_file, "%s %d %d", kind, value, second));
                    set_hold(kind, value, second);
                end
                "U": begin
                    void'($fscanf(program_file, "%s %d %d", kind, value, second));
                    wait_for(kind, value);
                    $fwrite(log_file, "%s of line %0d at %0d\n", kind, value, cycle);
                    repeat (second) next_cycle();
                end
                "q": wait_quiet();
                "e": break;
                default: $fatal(1, "unknown program op %s", op);
            endcase
        end

        wait_quiet();
        $fwrite(log_file, "read waits %0d\n", read_waits);
        $fwrite(log_file, "seen codes_checked %0d\n", codes_checked);
        $fwrite(log_file, "full drops %0d\n", full_drops);
        $fwrite(log_file, "seen match_unfinished %0d\n", match_unfinished);
        $fwrite(log_file, "seen drain_wait %0d\n", drain_waits);
        $fwrite(log_file, "seen bank_wait %0d\n", u_dma.bank_waits);
        $fwrite(log_file, "seen write_behind_read %0d\n", u_dma.writes_behind_read);
        $fwrite(log_file, "seen line0_behind_read %0d\n", u_dma.line0_waits);
        $fwrite(log_file, "seen writes_set %0d\n", u_lane.u_protocol.writes_set);
        $fwrite(log_file, "seen reread_write %0d\n", u_lane.u_protocol.reread_writes);
        $fwrite(log_file, "seen discarded %0d\n", u_lane.u_protocol.discarded);
        $fwrite(log_file, "seen set_after_discard %0d\n", u_lane.u_protocol.set_after_discard);
        $fwrite(log_file, "seen marker %0d\n", u_lane.u_protocol.markers);
        $fwrite(log_file, "seen dropped_writeback %0d\n", u_lane.u_protocol.dropped_writebacks);
        $fwrite(log_file, "seen stale_read %0d\n", u_lane.u_protocol.stale_reads);
        $fwrite(log_file, "seen busy_fill %0d\n", u_lane.u_protocol.busy_fills);
        $fwrite(log_file, "seen code2_at_lookup %0d\n", u_lane.u_protocol.code2_at_lookup);
        $fwrite(log_file, "seen words_before_command %0d\n", words_before_command);
        $fwrite(log_file, "seen read_behind_write %0d\n", reads_behind_write);
        $fwrite(log_file, "seen read_behind_read %0d\n", reads_behind_read);
        $fwrite(log_file, "seen read_beside_write %0d\n", reads_beside_write);
        dump({directory, "/dump.txt"});
        $fclose(capture);
        $fclose(log_file);
        errors += u_dma.errors + u_lane.u_protocol.errors;
        if (errors != 0) $display("FAIL lane testbench: %0d errors", errors);
        else $display("PASS lane testbench: %0d cycles, %0d words read, %0d written, %0d writes, %0d aborted",
                      cycle, u_dma.words_read, u_dma.words_written, u_dma.writes_done, u_dma.writes_aborted);
        if (errors != 0) $fatal(1);
        $finish;
    end

    // Several force statements on one signal can get each other's values in our
    // simulator, so every force takes its value from one of these variables.
    logic [31:0] forced_cmd_data;
    logic        forced_cmd_valid;
    logic        forced_decide;
    logic        forced_fill_buffer;
    logic        forced_line_pending;
    logic        forced_ra_allowed;
    logic [13:0] forced_ra_entry;
    logic        forced_writeback_blocked;
    logic [15:0] forced_reads_outstanding;
    logic        forced_s_ready;
    logic        forced_table_read;
    logic        forced_table_write;
    logic [10:0] forced_table_write_address;
    logic [13:0] forced_table_write_data;
    logic        forced_wb_buffer;
    logic        forced_wr_abort;
    logic        forced_wr_valid;

    // Planted faults, each of which one of the checks above must report
    string inject;
    initial begin
        if ($value$plusargs("inject=%s", inject) && !(inject inside {"abort", "read", "address", "reset", "pixels", "ready"}))
            protocol_fault(inject);
    end

    // a forced value set just after one edge holds through the next
    task automatic next_edge();
        @(posedge clk);
        #1;
    endtask

    // Faults for the line-slot checks in protocol_assertions.sv, each forced for as long as
    // it takes to show, with the lane's write-back and read-ahead states by number.
    task automatic protocol_fault(input string name);
        wait (cycle > 3000);
        case (name)
            // entry set when the last word is queued
            "early_set": begin
                wait (u_lane.wb_state == 3 && u_lane.wb_one_left && u_lane.encoder_valid && wr_ready
                      && !u_lane.clearing);
                forced_table_write = 1'b1;
                force u_lane.table_write = forced_table_write;
                forced_table_write_address = u_lane.wb_line[10:0];
                force u_lane.table_write_address = forced_table_write_address;
                forced_table_write_data = {1'b1, u_lane.wb_raw, u_lane.wb_count};
                force u_lane.table_write_data = forced_table_write_data;
                next_edge();
            end
            // code 2 taken without setting the entry
            "late_set": begin
                wait (u_lane.completion_set);
                forced_table_write = 1'b0;
                force u_lane.table_write = forced_table_write;
                next_edge();
            end
            // entry of a line read in this frame left valid during its write-back
            "keep_valid": begin
                wait (u_lane.wb_state == 1 && !u_lane.clearing && u_lane.u_line_table.memory[u_lane.wb_line[10:0]][13]);
                forced_table_write = 1'b0;
                force u_lane.table_write = forced_table_write;
                next_edge();
            end
            // abort marker after every word is queued
            "late_abort": begin
                wait (u_lane.wb_state == 5 && !u_lane.wb_void && u_dma.write_open);
                forced_wr_valid = 1'b1;
                force u_lane.wr_valid = forced_wr_valid;
                forced_wr_abort = 1'b1;
                force u_lane.wr_abort = forced_wr_abort;
                next_edge();
            end
            // one word more than the write command counts
            "extra_word": begin
                wait (u_lane.wb_state == 5 && u_dma.write_open);
                forced_wr_valid = 1'b1;
                force u_lane.wr_valid = forced_wr_valid;
                next_edge();
            end
            // write command that no write-back issued, for a line not yet written in frame 0
            "stray_write": begin
                wait (!cmd_valid && u_lane.frames_started == 1 && u_lane.in_row < 12);
                forced_cmd_valid = 1'b1;
                force u_lane.cmd_valid = forced_cmd_valid;
                forced_cmd_data = {2'd2, 2'd3, 13'(3 * slot_rows(width)), 3'd0, 12'd4};
                force u_lane.cmd_data = forced_cmd_data;
                next_edge();
            end
            // entry cleared a second time while the write-back waits for code 2
            "second_writeback": begin
                wait (u_lane.wb_state == 5 && u_dma.write_open && !u_lane.clearing);
                forced_table_write = 1'b1;
                force u_lane.table_write = forced_table_write;
                forced_table_write_address = u_lane.wb_line[10:0];
                force u_lane.table_write_address = forced_table_write_address;
                forced_table_write_data = 14'd0;
                force u_lane.table_write_data = forced_table_write_data;
                next_edge();
            end
            // a line decided twice
            "extra_decide": begin
                wait (u_lane.state == 2 && !u_lane.line_pending && u_lane.wb_state == 0 && u_lane.in_row > 3);
                forced_decide = 1'b1;
                force u_lane.decide = forced_decide;
                next_edge();
            end
            // encoder pointed at the held line that is filling
            "other_buffer": begin
                wait (u_lane.wb_state == 3 && u_lane.wb_left > 4);
                forced_wb_buffer = !u_lane.wb_buffer;
                force u_lane.wb_buffer = forced_wb_buffer;
                repeat (3) next_edge();
            end
            // frame given up before the reads in flight are drained
            "stale_read": begin
                wait (u_lane.state == 6 && u_lane.settle == 0 && !u_lane.detect_busy && u_lane.reads_outstanding != 0
                      && !(rd_valid && rd_ready));
                forced_reads_outstanding = 16'd0;
                force u_lane.reads_outstanding = forced_reads_outstanding;
                next_edge();
            end
            // read-ahead let past its two-read limit while a read is held
            "third_read": begin
                wait (u_dma.hold_read_slot >= 0 && u_dma.read_open
                      && u_dma.read_count - u_dma.read_left >= u_dma.hold_read_words);
                forced_ra_allowed = 1'b1;
                force u_lane.ra_allowed = forced_ra_allowed;
                repeat (40) next_edge();
            end
            // match filling the held line that the open write-back still reads
            "same_buffer": begin
                wait (u_lane.wb_state == 3 && u_lane.wb_left > 4);
                forced_fill_buffer = u_lane.wb_buffer;
                force u_lane.fill_buffer = forced_fill_buffer;
                wait (u_lane.wb_state != 3);
            end
            // table read while the write-back of the same line is open
            "early_lookup": begin
                wait (u_lane.ra_state == 0 && u_lane.wb_open && u_lane.wb_line == u_lane.ra_line
                      && u_lane.state inside {1, 2, 3});
                forced_table_read = 1'b1;
                force u_lane.table_read = forced_table_read;
                next_edge();
            end
            // entry rewritten between its lookup and the line's decision
            "touch_entry": begin
                automatic logic [10:0] line;
                wait (u_lane.table_read && !u_lane.clearing && u_lane.wb_state == 0);
                line = u_lane.ra_line[10:0];
                next_edge();
                forced_table_write = 1'b1;
                force u_lane.table_write = forced_table_write;
                forced_table_write_address = line;
                force u_lane.table_write_address = forced_table_write_address;
                forced_table_write_data = u_lane.u_line_table.memory[line];
                force u_lane.table_write_data = forced_table_write_data;
                next_edge();
            end
            // frame given up without deciding the line still being matched
            "give_up": begin
                wait (u_lane.state == 5 && u_lane.line_pending);
                forced_line_pending = 1'b0;
                force u_lane.line_pending = forced_line_pending;
                wait (u_lane.state == 6);
            end
            // a looked-up line with a valid entry taken as one to learn, so its read is never issued
            "skip_read": begin
                wait (u_lane.ra_state == 2 && u_lane.ra_entry[13] && !u_lane.clearing);
                forced_ra_entry = u_lane.ra_entry & ~14'h2000;
                force u_lane.ra_entry = forced_ra_entry;
                next_edge();
            end
            // reads granted after a clear, until the checker reports one
            "late_read": begin
                forced_writeback_blocked = 1'b0;
                force u_lane.writeback_blocked = forced_writeback_blocked;
                wait (u_lane.u_protocol.errors != 0);
            end
            // DMA model sends code 2 when the last burst starts
            "early_done": u_dma.early_done = 1;
            default: $fatal(1, "unknown fault %s", name);
        endcase
        release u_lane.cmd_valid;
        release u_lane.cmd_data;
        release u_lane.decide;
        release u_lane.wb_buffer;
        release u_lane.table_write;
        release u_lane.table_write_address;
        release u_lane.table_write_data;
        release u_lane.wr_valid;
        release u_lane.wr_abort;
        release u_lane.reads_outstanding;
        release u_lane.ra_allowed;
        release u_lane.fill_buffer;
        release u_lane.table_read;
        release u_lane.line_pending;
        release u_lane.ra_entry;
        release u_lane.writeback_blocked;
        $display("planted fault %s at %0d", name, cycle);
    endtask

    initial begin
        if ($value$plusargs("inject=%s", inject) && inject inside {"abort", "read", "address", "reset", "pixels", "ready"}) begin
            wait (cycle > 3000 && u_lane.state == 2);
            @(negedge clk);
            case (inject)
                "abort": begin
                    wait (u_dma.write_open == 0 && u_lane.wb_state == 0);
                    forced_wr_valid = 1'b1;
                    force u_lane.wr_valid = forced_wr_valid;
                    forced_wr_abort = 1'b1;
                    force u_lane.wr_abort = forced_wr_abort;
                end
                "read": begin
                    wait (u_dma.write_open && u_dma.write_left > 1);
                    forced_cmd_valid = 1'b1;
                    force u_lane.cmd_valid = forced_cmd_valid;
                    forced_cmd_data = {2'd1, 2'(u_dma.write_bank), 13'(u_dma.write_row), 3'd0, 12'd4};
                    force u_lane.cmd_data = forced_cmd_data;
                end
                "address": begin
                    forced_cmd_valid = 1'b1;
                    force u_lane.cmd_valid = forced_cmd_valid;
                    forced_cmd_data = {2'd1, 2'd0, 13'h1FFF, 3'd0, 12'd4};
                    force u_lane.cmd_data = forced_cmd_data;
                end
                "reset": begin
                    force lane_reset = 1'b1;
                    forced_s_ready = 1'b1;
                    force u_lane.s_ready = forced_s_ready;
                end
                "pixels": force u_lane.detect_pixel = 1'b1;
                "ready": force u_lane.s_ready = !u_lane.spare_valid && s_data[9:8] != 2'd3;
                default: $fatal(1, "unknown fault %s", inject);
            endcase
            @(negedge clk);
            @(negedge clk);
            release u_lane.wr_valid;
            release u_lane.wr_abort;
            release u_lane.cmd_valid;
            release u_lane.cmd_data;
            release lane_reset;
            release u_lane.s_ready;
            release u_lane.detect_pixel;
            $display("planted fault %s at %0d", inject, cycle);
        end
    end

    initial begin
        automatic longint timeout = 2_000_000;
        void'($value$plusargs("timeout=%d", timeout));
        wait (cycle > timeout);
        $fatal(1, "timed out at %0d cycles", cycle);
    end
endmodule
