// Line-slot protocol checks, bound into the lane. The checker keeps its own account
// of the line table, the write-backs and the reads, taken from the table ports and the
// DMA port rather than from the lane's state machines, and prints a PROTOCOL ERROR line
// for every breach. Its counters tell the testbench which rarer situations a case reached.
module lane_protocol_check #(
    parameter int MAX_WIDTH  = 1280,
    parameter int MAX_HEIGHT = 1080
) (
    input logic                          clk,
    input logic                          rst,
    input logic                          dma_up,
    input logic                          table_clear,
    input logic                          clearing,

    input logic                          cmd_valid,
    input logic                          cmd_ready,
    input logic [31:0]                   cmd_data,
    input logic                          wr_valid,
    input logic                          wr_ready,
    input logic                          wr_abort,
    input logic                          rd_valid,
    input logic                          rd_ready,
    input logic                          done_valid,
    input logic [1:0]                    done_code,

    input logic                          table_write,
    input logic [$clog2(MAX_HEIGHT)-1:0] table_write_address,
    input logic [13:0]                   table_write_data,
    input logic                          table_read,
    input logic [11:0]                   ra_line,
    input logic                          ra_idle,

    input logic                          start_frame,
    input logic                          decide,
    input logic [11:0]                   match_row,
    input logic                          flushing,
    input logic [11:0]                   abandon_line,
    input logic                          frame_complete,
    input logic [11:0]                   frame_width,
    input logic [11:0]                   frame_height,

    input logic                          held_write,
    input logic [$clog2(2*MAX_WIDTH)-1:0] held_write_address,
    input logic                          held_read,
    input logic [$clog2(2*MAX_WIDTH)-1:0] held_read_address
);
    typedef struct {
        int     line;
        int     count;
        int     queued;
        int     half;
        bit     commanded;
        bit     marker;
        bit     live;
        bit     busy_fill;
    } writeback_t;

    typedef struct {
        int line;
        int count;
        int taken;
        bit code_taken;
        bit stale;
    } read_t;

    writeback_t writebacks [$];
    read_t      reads [$];

    logic [MAX_HEIGHT-1:0] entry_valid, entry_before, looked_up;
    int     decided, last_fill_half;
    // reads owed by valid lookups, -1 for none
    int     read_due, read_late;
    bit     command_seen, flushing_before, discard_seen;
    longint cycle;

    int errors = 0;

    // covers
    int writes_set = 0, reread_writes = 0, discarded = 0, set_after_discard = 0, markers = 0;
    int stale_reads = 0, busy_fills = 0, code2_at_lookup = 0, dropped_writebacks = 0;

    function automatic int slot_rows(input int width);
        return ((72 * width + 31) / 32 + 511) / 512;
    endfunction

    function automatic int line_of(input logic [31:0] command);
        return (int'(command[27:15]) / slot_rows(int'(frame_width))) * 4 + int'(command[29:28]);
    endfunction

    task automatic fail(input string message);
        errors++;
        $display("PROTOCOL ERROR at %0d: %s", cycle, message);
    endtask

    function automatic int open_writeback(input int line);
        foreach (writebacks[i])
            if (writebacks[i].line == line) return i;
        return -1;
    endfunction

    function automatic int reads_with_words();
        automatic int count = 0;
        foreach (reads[i])
            if (reads[i].taken < reads[i].count) count++;
        return count;
    endfunction

    initial begin
        entry_valid  = '0;
        entry_before = '0;
        looked_up    = '0;
        read_due     = -1;
        read_late    = -1;
        cycle        = 0;
    end

    always @(posedge clk) begin
        automatic logic [MAX_HEIGHT-1:0] entry_during = entry_valid;
        automatic bit code2 = done_valid && done_code == 2'd2;
        automatic bit set_now = table_write && !clearing && table_write_data[13];

        if (rst || !dma_up) begin
            writebacks.delete();
            reads.delete();
            command_seen = 0;
            looked_up    = '0;
            read_due     = -1;
            read_late    = -1;
            if (rst) decided = 0;
        end else begin
            // Lookups, counting a table write in the lookup's own clock. A lookup that
            // finds the entry valid is followed by that line's read command before the
            // next lookup, unless a table clear, a flush or a frame start comes between.
            if (table_read) begin
                if (open_writeback(int'(ra_line)) >= 0)
                    fail($sformatf("line %0d looked up while its write-back is open", ra_line));
                if (read_due >= 0)
                    fail($sformatf("line %0d looked up before the read command of line %0d", ra_line, read_due));
                looked_up[ra_line] = 1'b1;
                read_due = entry_during[ra_line] ? int'(ra_line) : -1;
            end

            // table writes other than the clear walk
            if (table_write && !clearing) begin
                automatic int line = int'(table_write_address);
                if (looked_up[line])
                    fail($sformatf("entry of line %0d written after its lookup, before its decision", line));
                if (!table_write_data[13]) begin
                    if (writebacks.size() != 0)
                        fail($sformatf("write-back of line %0d started while the write of line %0d is in flight",
                                       line, writebacks[$].line));
                    writebacks.push_back('{line: line, count: 0, queued: 0,
                                           half: last_fill_half, commanded: 0, marker: 0, live: 1,
                                           busy_fill: 0});
                    if (entry_during[line]) reread_writes++;
                end else if (!(code2 && writebacks.size() != 0 && writebacks[0].live
                               && writebacks[0].line == line && writebacks[0].commanded
                               && writebacks[0].count == int'(table_write_data[11:0])))
                    fail($sformatf("entry of line %0d set without the code 2 of its write", line));
            end

            // Completions, matched in order. The DMA side of them is checked by the
            // testbench and the DMA model, so an unmatched one is only skipped here.
            if (done_valid && done_code == 2'd1)
                foreach (reads[i])
                    if (!reads[i].code_taken) begin
                        reads[i].code_taken = 1;
                        break;
                    end
            if (done_valid && done_code inside {2'd2, 2'd3} && writebacks.size() != 0 && writebacks[0].commanded) begin
                automatic writeback_t write = writebacks.pop_front();
                if (done_code == 2'd2 && write.live) begin
                    if (!(set_now && int'(table_write_address) == write.line))
                        fail($sformatf("entry of line %0d not set in the clock that took its code 2", write.line));
                    else begin
                        writes_set++;
                        if (discard_seen) set_after_discard++;
                        discard_seen = 0;
                    end
                    if (ra_idle && int'(ra_line) == write.line) code2_at_lookup++;
                end else if (done_code == 2'd2) begin
                    discarded++;
                    discard_seen = 1;
                end
            end

            // a command is checked in the first clock it shows on the port
            if (cmd_valid && !command_seen) begin
                automatic int line = line_of(cmd_data);
                if (cmd_data[31:30] == 2'd2) begin
                    automatic int index = writebacks.size() - 1;
                    if (entry_before[line] || entry_during[line])
                        fail($sformatf("entry of line %0d valid in the clock before its write command", line));
                    else if (index < 0 || writebacks[index].commanded || !writebacks[index].live
                             || writebacks[index].line != line)
                        fail($sformatf("write command for line %0d with no live write-back of it", line));
                    // a write nobody started is tracked from here, so one fault gives one report
                    if (index < 0 || writebacks[index].commanded || writebacks[index].line != line) begin
                        writebacks.push_back('{line: line, count: 0, queued: 0, half: last_fill_half, commanded: 0,
                                               marker: 0, live: 1, busy_fill: 0});
                        index = writebacks.size() - 1;
                    end
                    writebacks[index].commanded = 1;
                    writebacks[index].count     = int'(cmd_data[11:0]);
                end else if (cmd_data[31:30] == 2'd1) begin
                    if (open_writeback(line) >= 0)
                        fail($sformatf("read command for line %0d while its write-back is open", line));
                    if (read_due != line && read_late != line)
                        fail($sformatf("read command for line %0d where %s", line, read_due < 0
                                       ? "no lookup found a valid entry" : $sformatf("line %0d was due", read_due)));
                    read_due  = -1;
                    read_late = -1;
                    foreach (reads[i])
                        if (reads[i].stale) begin
                            fail($sformatf("read command for line %0d before the read of line %0d %s", line,
                                           reads[i].line, $sformatf("from the given-up frame drained (%0d of %0d words%s)",
                                           reads[i].taken, reads[i].count, reads[i].code_taken ? "" : ", no code 1")));
                            break;
                        end
                    if (reads_with_words() >= 2)
                        fail($sformatf("read command for line %0d with two reads in flight", line));
                    reads.push_back('{line: line, count: int'(cmd_data[11:0]), taken: 0, code_taken: 0, stale: 0});
                end
            end
            command_seen = cmd_valid && !cmd_ready;

            // write words and the abort marker
            if (wr_valid && wr_ready) begin
                automatic int index = writebacks.size() - 1;
                if (index < 0 || !writebacks[index].commanded || writebacks[index].marker)
                    fail("write word with no write command in flight");
                else if (wr_abort) begin
                    markers++;
                    if (writebacks[index].queued == writebacks[index].count)
                        fail($sformatf("abort marker after every word of line %0d was queued", writebacks[index].line));
                    writebacks[index].marker = 1;
                end else begin
                    if (writebacks[index].queued == writebacks[index].count)
                        fail($sformatf("write word past the count of line %0d", writebacks[index].line));
                    writebacks[index].queued++;
                end
            end

            // read words, the decoder's unless the lane is draining
            if (rd_valid && rd_ready) begin
                automatic int index = -1;
                foreach (reads[i])
                    if (reads[i].taken < reads[i].count) begin
                        index = i;
                        break;
                    end
                if (index >= 0) begin
                    if (reads[index].stale && !flushing)
                        fail($sformatf("decoder took a word of the read of line %0d from the given-up frame",
                                       reads[index].line));
                    reads[index].taken++;
                end
            end
            while (reads.size() != 0 && reads[0].taken == reads[0].count && reads[0].code_taken)
                void'(reads.pop_front());

            // the open write-back's held line is not refilled before its last word is queued
            if (held_write) begin
                automatic int half = held_write_address >= MAX_WIDTH;
                foreach (writebacks[i])
                    if (!writebacks[i].marker && (!writebacks[i].commanded
                                                  || writebacks[i].queued < writebacks[i].count)) begin
                        if (writebacks[i].half == half)
                            fail($sformatf("held line of line %0d written before its write-back queued every word",
                                           writebacks[i].line));
                        else if (!writebacks[i].busy_fill) begin
                            writebacks[i].busy_fill = 1;
                            busy_fills++;
                        end
                    end
                last_fill_half = half;
            end
            if (held_read && (writebacks.size() == 0 || (held_read_address >= MAX_WIDTH) != writebacks[$].half))
                fail("encoder read a held line that no write-back owns");

            // decisions in line order, and every line decided that the frame can decide
            if (decide) begin
                if (int'(match_row) != decided)
                    fail($sformatf("line %0d decided where line %0d was due", match_row, decided));
                looked_up[match_row] = 1'b0;
                decided++;
            end
            if (flushing && !flushing_before && decided != (abandon_line > 0 ? int'(abandon_line) - 1 : 0))
                fail($sformatf("frame given up at line %0d with %0d lines decided", abandon_line, decided));
            if (frame_complete && decided != int'(frame_height))
                fail($sformatf("frame ended with %0d of %0d lines decided", decided, frame_height));
            if (frame_complete && read_due >= 0)
                fail($sformatf("frame ended without the read command of line %0d", read_due));
            if (flushing && !flushing_before)
                foreach (reads[i]) begin
                    reads[i].stale = 1;
                    if (reads[i].taken < reads[i].count) stale_reads++;
                end

            // A table clear voids the write in flight and drops a write-back still without
            // its command.
            if (table_clear) begin
                while (writebacks.size() != 0 && !writebacks[$].commanded) begin
                    void'(writebacks.pop_back());
                    dropped_writebacks++;
                end
                foreach (writebacks[i]) writebacks[i].live = 0;
                looked_up = '0;
            end
            if (start_frame) begin
                looked_up = '0;
                decided   = 0;
            end

            // a read granted in the clock its wait ends shows on the port a clock later
            read_late = -1;
            if (table_clear || flushing || start_frame) begin
                read_late = read_due;
                read_due  = -1;
            end
        end
        flushing_before = flushing && !rst;

        if (table_write) entry_valid[table_write_address] = table_write_data[13];
        entry_before = entry_during;
        cycle++;
    end
endmodule

bind lane lane_protocol_check #(.MAX_WIDTH(MAX_WIDTH), .MAX_HEIGHT(MAX_HEIGHT)) u_protocol (
    .clk,
    .rst,
    .dma_up,
    .table_clear(channel_drop || frame_size_write),
    .clearing,
    .cmd_valid,
    .cmd_ready,
    .cmd_data,
    .wr_valid,
    .wr_ready,
    .wr_abort,
    .rd_valid,
    .rd_ready,
    .done_valid,
    .done_code,
    .table_write,
    .table_write_address,
    .table_write_data,
    .table_read,
    .ra_line,
    .ra_idle(ra_state == RA_IDLE),
    .start_frame,
    .decide,
    .match_row,
    .flushing,
    .abandon_line,
    .frame_complete(state == STATISTICS && statistics_done && !frame_abandoned),
    .frame_width,
    .frame_height,
    .held_write(mixture_valid),
    .held_write_address(u_held.write_address),
    .held_read,
    .held_read_address
);
