// State encoder testbench: held records in, stored words checked against the
// model, with aborts at several points of a line when +abort is given
module tb_state_encoder;
    import codec_pkg::*;
    import codec_tb_pkg::*;

    localparam int READ_LATENCY = 2;

    logic clk = 1'b0;
    logic rst = 1'b1;
    always #5 clk = ~clk;

    logic                   line_valid = 1'b0, line_ready, line_raw, line_abort = 1'b0;
    logic [PIXEL_BITS-1:0]  line_width;
    logic [COUNT_BITS-1:0]  line_words;
    logic                   buf_read;
    logic [PIXEL_BITS-1:0]  buf_addr;
    logic [RECORD_BITS-1:0] buf_data;
    logic                   wr_valid, wr_ready = 1'b0;
    logic [31:0]            wr_data;
    logic                   done_valid, done_error;

    state_encoder #(.READ_LATENCY(READ_LATENCY)) dut (.*);

    `include "codec_vectors.svh"

    int  cycle = 0;
    logic line_fired = 1'b0;

    always_ff @(posedge clk) begin
        cycle      <= cycle + 1;
        line_fired <= line_valid && line_ready;
    end

    // line buffer with a fixed read latency
    int current = 0;
    logic [RECORD_BITS-1:0] read_pipe [READ_LATENCY];

    always_ff @(posedge clk) begin
        read_pipe[0] <= buf_read ? records[lines[current].record_base + int'(buf_addr)] : 'x;
        for (int i = 1; i < READ_LATENCY; i++) read_pipe[i] <= read_pipe[i-1];
        if (buf_read && int'(buf_addr) >= lines[current].width)
            fail($sformatf("line %0d: read of pixel %0d", current, buf_addr));
    end

    assign buf_data = read_pipe[READ_LATENCY-1];

    // The reorder buffer has one write port, so at most one engine may find
    // its hold register full as it fills it.
    always_ff @(posedge clk)
        if ($countones(dut.hold_valid & dut.filling) > 1)
            fail($sformatf("line %0d: two hold registers full as they are filled", current));

    // Without write stalls the bound assumes that the reorder buffer always
    // has room, so a step held back for room is a failure.
    always_ff @(posedge clk)
        if (stall == 0 && dut.packing && dut.primed && !dut.room)
            fail($sformatf("line %0d: step waited for room in the reorder buffer", current));

    // Words and line ends. A line given a count other than its stored size
    // must send the model's words up to the count and flag the line. A
    // coded line pads with zeros, and what a raw line sends past its size
    // is not checked.
    int  accepted = 0, done_seen = 0, count = 0;
    bit  aborted = 1'b0;

    always_ff @(posedge clk) begin
        automatic logic [31:0] expected;
        expected = (accepted < lines[current].stored) ? stored[lines[current].stored_base + accepted] : '0;
        if (line_abort && wr_valid)
            fail($sformatf("line %0d: word offered while aborting", current));
        if (wr_valid && wr_ready) begin
            if (aborted)
                fail($sformatf("line %0d: word after the abort", current));
            else if (accepted >= count)
                fail($sformatf("line %0d: more than %0d words", current, count));
            else if (wr_data !== expected && !(accepted >= lines[current].stored && lines[current].flags[0]))
                fail($sformatf("line %0d word %0d: got %h, model %h", current, accepted, wr_data, expected));
            accepted <= accepted + 1;
        end
        if (done_valid) begin
            if (aborted) fail($sformatf("line %0d: line end after the abort", current));
            if (done_error != (count != lines[current].stored))
                fail($sformatf("line %0d: count error %b with %0d of %0d words", current, done_error,
                               count, lines[current].stored));
            if (accepted + int'(wr_valid && wr_ready) != count)
                fail($sformatf("line %0d: ended after %0d of %0d words", current,
                               accepted + int'(wr_valid && wr_ready), count));
            done_seen <= done_seen + 1;
        end
    end

    initial begin
        wait (!rst);
        forever begin
            @(negedge clk);
            wr_ready = !hold(stall);
        end
    end

    // one line with `words` as its count, cut short after `stop_at` words
    // when stop_at is not negative
    task automatic run_line(input int i, input int stop_at, input int words);
        int started, ends_before;
        @(negedge clk);
        while (hold(stall)) @(negedge clk);
        line_valid = 1'b1;
        line_width = PIXEL_BITS'(lines[i].width);
        line_raw   = lines[i].flags[0];
        line_words = COUNT_BITS'(words);
        do @(negedge clk); while (!line_fired);
        line_valid = 1'b0;
        current  = i;
        count    = words;
        accepted = 0;
        aborted  = 1'b0;
        started  = cycle;

        if (stop_at >= 0) begin
            while (accepted < stop_at) @(negedge clk);
            line_abort = 1'b1;
            @(negedge clk);
            line_abort = 1'b0;
            aborted = 1'b1;
            repeat (3 * READ_LATENCY + 20) @(negedge clk);
        end else begin
            ends_before = done_seen;
            while (done_seen == ends_before) begin
                @(negedge clk);
                if (cycle - started > 20 * lines[i].width + 20 * lines[i].stored + 1000) begin
                    fail($sformatf("line %0d: no line end after %0d clocks", i, cycle - started));
                    break;
                end
            end
            if (stall == 0)
                $display("encoder line %0d: width %0d %s, %0d words, %0d clocks", i, lines[i].width,
                         (lines[i].flags & RAW) ? "raw" : "coded", lines[i].stored, cycle - started);
            if ((lines[i].flags & BUDGET) != 0 && stall == 0 && words == lines[i].stored
                    && cycle - started > lines[i].limit * budget / 100)
                fail($sformatf("line %0d: %0d clocks, limit %0d", i, cycle - started,
                               lines[i].limit * budget / 100));
            if ((lines[i].flags & RAW) == 0 && stall == 0 && words == lines[i].stored
                    && cycle - started > lines[i].clocks * budget / 100)
                fail($sformatf("line %0d: %0d clocks, above its bound of %0d", i, cycle - started,
                               lines[i].clocks * budget / 100));
        end
    endtask

    // +abort also cuts every line short once, +miscount also runs it with a
    // quarter of its count and with seven words more
    int encoded = 0, abort_test = 0, miscount_test = 0;

    // a run that stops making progress fails instead of hanging
    initial begin
        wait (!rst);
        repeat (80 * (total_stored + total_records) + 10000) @(negedge clk);
        $fatal(1, "FAIL state_encoder %s: timeout after %0d lines", vectors, encoded);
    end

    initial begin
        load_vectors();
        void'($value$plusargs("abort=%d", abort_test));
        void'($value$plusargs("miscount=%d", miscount_test));
        #1;
        repeat (4) @(negedge clk);
        rst = 1'b0;

        for (int i = 0; i < line_count; i++)
            if ((lines[i].flags & ENCODE) != 0) begin
                if (abort_test != 0) begin
                    automatic int points [4] = '{0, 1, lines[i].stored / 2, lines[i].stored - 1};
                    run_line(i, points[encoded % 4], lines[i].stored);
                end
                if (miscount_test != 0) begin
                    run_line(i, -1, (lines[i].stored + 3) / 4);
                    run_line(i, -1, lines[i].stored + 7);
                end
                run_line(i, -1, lines[i].stored);
                encoded++;
            end

        if (encoded == 0) fail("no line to encode in the vectors");
        repeat (20) @(negedge clk);
        finish(abort_test != 0 ? "state_encoder with aborts" : miscount_test != 0 ? "state_encoder with wrong counts"
                                                                                  : "state_encoder");
    end
endmodule
