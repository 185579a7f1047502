// Coded length testbench: records with gaps in, word counts, clock bounds and choice checked
module tb_coded_length;
    import codec_pkg::*;
    import codec_tb_pkg::*;

    localparam int LATENCY = 7;

    logic clk = 1'b0;
    logic rst = 1'b1;
    always #5 clk = ~clk;

    logic                   rec_valid = 1'b0, rec_first = 1'b0, rec_last = 1'b0;
    logic [RECORD_BITS-1:0] rec_data;

    // one unit for each image's budget, and each line is checked on its own
    logic [1:0]             len_valid, len_raw;
    logic [13:0]            len_coded [2];
    logic [COUNT_BITS-1:0]  len_words [2];
    logic signed [15:0]     len_over [2];

    for (genvar paired = 0; paired < 2; paired++) begin : g_unit
        coded_length #(.BUDGET(encode_budget(paired))) dut (
            .clk, .rst, .rec_valid, .rec_first, .rec_last, .rec_data,
            .len_valid (len_valid[paired]),
            .len_coded (len_coded[paired]),
            .len_raw   (len_raw[paired]),
            .len_words (len_words[paired]),
            .len_over  (len_over[paired])
        );
    end

    `include "codec_vectors.svh"

    int cycle = 0;
    int last_at [MAX_LINES];
    int last_sent = 0;

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
        if (rec_valid && rec_last) begin
            last_at[last_sent] <= cycle;
            last_sent <= last_sent + 1;
        end
    end

    // records, one line after another with random gaps
    initial begin
        load_vectors();
        wait (!rst);
        for (int i = 0; i < line_count; i++)
            for (int pixel = 0; pixel < lines[i].width; pixel++) begin
                @(negedge clk);
                while (hold(stall)) begin
                    rec_valid = 1'b0;
                    @(negedge clk);
                end
                rec_valid = 1'b1;
                rec_first = pixel == 0;
                rec_last  = pixel == lines[i].width - 1;
                rec_data  = records[lines[i].record_base + pixel];
            end
        @(negedge clk);
        rec_valid = 1'b0;
    end

    int line_done = 0;

    always_ff @(posedge clk)
        if (len_valid[0]) begin
            automatic line_t line = lines[line_done];
            automatic int    unit = line.budget == encode_budget(1);
            if (len_valid != 2'b11)
                fail($sformatf("line %0d: the two units disagree on the line end", line_done));
            if (line.budget != encode_budget(unit))
                fail($sformatf("line %0d: budget %0d belongs to no unit", line_done, line.budget));
            if (int'(len_coded[unit]) != line.coded)
                fail($sformatf("line %0d: %0d coded words, model %0d", line_done, len_coded[unit], line.coded));
            if (len_raw[unit] != line.flags[0])
                fail($sformatf("line %0d: raw %b, model %b", line_done, len_raw[unit], line.flags[0]));
            if (int'(len_words[unit]) != line.stored)
                fail($sformatf("line %0d: %0d words to store, model %0d", line_done, len_words[unit], line.stored));
            if (int'(len_over[unit]) != line.clocks - line.budget)
                fail($sformatf("line %0d: encoder bound %0d clocks over the budget, model %0d", line_done,
                               len_over[unit], line.clocks - line.budget));
            if (line_done >= last_sent || cycle - last_at[line_done] != LATENCY)
                fail($sformatf("line %0d: count %0d clocks after the last record, expected %0d",
                               line_done, cycle - last_at[line_done], LATENCY));
            line_done <= line_done + 1;
        end

    initial begin
        #1;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        fork
            wait (line_done == line_count);
            begin
                repeat (4 * total_records + 1000) @(negedge clk);
                fail($sformatf("timeout with %0d of %0d lines", line_done, line_count));
            end
        join_any
        repeat (20) @(negedge clk);
        if (line_done != line_count) fail($sformatf("%0d counts for %0d lines", line_done, line_count));
        finish("coded_length");
    end
endmodule
