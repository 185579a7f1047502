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

    // words and line ends
    int  accepted = 0, done_seen = 0;
    bit  aborted = 1'b0;

    always_ff @(posedge clk) begin
        if (line_abort && wr_valid)
            fail($sformatf("line %0d: word offered while aborting", current));
        if (wr_valid && wr_ready) begin
            if (aborted)
                fail($sformatf("line %0d: word after the abort", current));
            else if (accepted >= lines[current].stored)
                fail($sformatf("line %0d: more than %0d words", current, lines[current].stored));
            else if (wr_data !== stored[lines[current].stored_base + accepted])
                fail($sformatf("line %0d word %0d: got %h, model %h", current, accepted,
                               wr_data, stored[lines[current].stored_base + accepted]));
            accepted <= accepted + 1;
        end
        if (done_valid) begin
            if (aborted) fail($sformatf("line %0d: line end after the abort", current));
            if (done_error) fail($sformatf("line %0d: word count error", current));
            if (accepted + int'(wr_valid && wr_ready) != lines[current].stored)
                fail($sformatf("line %0d: ended after %0d of %0d words", current,
                               accepted + int'(wr_valid && wr_ready), lines[current].stored));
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

    // one line, cut short after `stop_at` words when stop_at is not negative
    int slowest_per_word [int];

    task automatic run_line(input int i, input int stop_at);
        int started, ends_before;
        @(negedge clk);
        while (hold(stall)) @(negedge clk);
        line_valid = 1'b1;
        line_width = PIXEL_BITS'(lines[i].width);
        line_raw   = lines[i].flags[0];
        line_words = COUNT_BITS'(lines[i].stored);
        do @(negedge clk); while (!line_fired);
        line_valid = 1'b0;
        current  = i;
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
            if ((lines[i].flags & BUDGET) != 0 && stall == 0 && cycle - started > lines[i].limit * budget / 100)
                fail($sformatf("line %0d: %0d clocks, limit %0d", i, cycle - started,
                               lines[i].limit * budget / 100));
        end
    endtask

    int encoded = 0, abort_test = 0;

    initial begin
        load_vectors();
        void'($value$plusargs("abort=%d", abort_test));
        #1;
        repeat (4) @(negedge clk);
        rst = 1'b0;

        for (int i = 0; i < line_count; i++)
            if ((lines[i].flags & ENCODE) != 0) begin
                if (abort_test != 0) begin
                    automatic int points [4] = '{0, 1, lines[i].stored / 2, lines[i].stored - 1};
                    run_line(i, points[encoded % 4]);
                end
                run_line(i, -1);
                encoded++;
            end

        if (encoded == 0) fail("no line to encode in the vectors");
        repeat (20) @(negedge clk);
        finish(abort_test != 0 ? "state_encoder with aborts" : "state_encoder");
    end
endmodule
