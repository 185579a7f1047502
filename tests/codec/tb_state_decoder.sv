// State decoder testbench: model words in, records and line errors checked.
// Monitors sample on the rising edge and drivers change on the falling one.
module tb_state_decoder;
    import codec_pkg::*;
    import codec_tb_pkg::*;

    logic clk = 1'b0;
    logic rst = 1'b1;
    always #5 clk = ~clk;

    logic                   line_valid = 1'b0, line_ready, line_raw;
    logic [PIXEL_BITS-1:0]  line_width;
    logic [COUNT_BITS-1:0]  line_words;
    logic                   rd_valid = 1'b0, rd_ready;
    logic [31:0]            rd_data;
    logic                   rec_valid, rec_ready = 1'b0;
    logic [RECORD_BITS-1:0] rec_data;
    logic                   done_valid;
    logic [2:0]             done_error;

    state_decoder dut (.*);

    `include "codec_vectors.svh"

    int cycle = 0, word_sent = 0, line_sent = 0;
    logic line_fired = 1'b0, word_fired = 1'b0;
    int accepted_at [MAX_LINES];

    always_ff @(posedge clk) begin
        cycle      <= cycle + 1;
        line_fired <= line_valid && line_ready;
        word_fired <= rd_valid && rd_ready;
        if (rd_valid && rd_ready) word_sent <= word_sent + 1;
        if (line_valid && line_ready) begin
            accepted_at[line_sent] <= cycle;
            line_sent <= line_sent + 1;
        end
    end

    // descriptors
    initial begin
        load_vectors();
        wait (!rst);
        for (int i = 0; i < line_count; i++) begin
            @(negedge clk);
            while (hold(stall)) @(negedge clk);
            line_valid = 1'b1;
            line_width = PIXEL_BITS'(lines[i].width);
            line_raw   = lines[i].flags[0];
            line_words = COUNT_BITS'(lines[i].words);
            do @(negedge clk); while (!line_fired);
            line_valid = 1'b0;
        end
    end

    // words, the lines back to back as the read buffer holds them
    initial begin
        wait (!rst);
        forever begin
            @(negedge clk);
            if (!rd_valid || word_fired) begin
                rd_valid = word_sent < total_words && !hold(stall);
                rd_data  = words[word_sent];
            end
        end
    end

    initial begin
        wait (!rst);
        forever begin
            @(negedge clk);
            rec_ready = !hold(stall);
        end
    end

    // records
    int record_seen = 0, record_line = 0;

    always_ff @(posedge clk)
        if (rec_valid && rec_ready) begin
            automatic int line = record_line;
            while (line < line_count && record_seen >= lines[line].record_base + lines[line].width)
                line++;
            record_line <= line;
            if (line >= line_count)
                fail($sformatf("record %0d after the last line", record_seen));
            else if ((lines[line].flags & CHECK_RECORDS) != 0 && rec_data !== records[record_seen])
                fail($sformatf("line %0d pixel %0d: got %h, model %h", line,
                               record_seen - lines[line].record_base, rec_data, records[record_seen]));
            record_seen <= record_seen + 1;
        end

    // An engine steps a stream from inputs loaded when the stream's half
    // started, which holds only if the stream has not moved since.
    for (genvar s = 0; s < STREAMS; s++) begin : g_check
        localparam int E = engine_of(s);
        always_ff @(posedge clk)
            if (dut.run[s] && (dut.g_engine[E].in_bits !== dut.bits[s] || dut.g_engine[E].in_free !== dut.free[s]))
                fail($sformatf("stream %0d stepped from stale engine inputs", s));
    end

    // line ends
    int line_done = 0;
    int slowest [int];

    always_ff @(posedge clk)
        if (done_valid) begin
            automatic line_t line = lines[line_done];
            automatic int spent = cycle - accepted_at[line_done];
            if ((done_error & 3'(line.mask)) != 3'(line.error & line.mask))
                fail($sformatf("line %0d: error %b, expected %b under mask %b",
                               line_done, done_error, line.error, line.mask));
            if (word_sent != line.word_base + line.words)
                fail($sformatf("line %0d: %0d words read by its end, expected %0d",
                               line_done, word_sent, line.word_base + line.words));
            if (line.error == 0 && (line.flags & RAW) == 0)
                if (!slowest.exists(line.width) || slowest[line.width] < spent)
                    slowest[line.width] = spent;
            if (line.error == 0 && (line.flags & BUDGET) != 0 && stall == 0 && spent > line.limit * budget / 100)
                fail($sformatf("line %0d: %0d clocks for %0d pixels, limit %0d",
                               line_done, spent, line.width, line.limit * budget / 100));
            if (stall == 0)
                $display("decoder line %0d: width %0d %s, %0d words, %0d clocks", line_done,
                         line.width, (line.flags & RAW) ? "raw" : "coded", line.words, spent);
            line_done <= line_done + 1;
        end

    initial begin
        #1;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        fork
            wait (line_done == line_count && record_seen == total_records);
            begin
                repeat (40 * total_words + 20 * total_records + 10000) @(negedge clk);
                fail($sformatf("timeout with %0d of %0d lines and %0d of %0d records",
                               line_done, line_count, record_seen, total_records));
            end
        join_any
        repeat (50) @(negedge clk);
        if (record_seen != total_records)
            fail($sformatf("%0d records, expected %0d", record_seen, total_records));
        foreach (slowest[width])
            $display("decoder: width %0d, slowest coded line %0d clocks, stall %0d%%",
                     width, slowest[width], stall);
        finish("state_decoder");
    end
endmodule
