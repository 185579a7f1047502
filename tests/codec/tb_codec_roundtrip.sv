// Round trip of every line: coded_length chooses the form, state_encoder
// writes the words into a slot, and state_decoder must give the records
// back. +corrupt=N flips a bit of the Nth stored word, which must fail.
module tb_codec_roundtrip;
    import codec_pkg::*;
    import codec_tb_pkg::*;

    localparam int READ_LATENCY = 2;

    logic clk = 1'b0;
    logic rst = 1'b1;
    always #5 clk = ~clk;

    // coded length
    logic                   len_in_valid = 1'b0, len_in_first = 1'b0, len_in_last = 1'b0;
    logic [RECORD_BITS-1:0] len_in_data;
    logic                   len_valid, len_raw;
    logic [COUNT_BITS-1:0]  len_words;

    // one unit for each image's budget, and the line's own gives the choice
    logic [1:0]             unit_valid, unit_raw;
    logic [COUNT_BITS-1:0]  unit_words [2];
    logic                   paired_line = 1'b0;

    for (genvar paired = 0; paired < 2; paired++) begin : g_length
        coded_length #(.BUDGET(encode_budget(paired))) u_length (
            .clk, .rst,
            .rec_valid (len_in_valid),
            .rec_first (len_in_first),
            .rec_last  (len_in_last),
            .rec_data  (len_in_data),
            .len_valid (unit_valid[paired]),
            .len_coded (),
            .len_raw   (unit_raw[paired]),
            .len_words (unit_words[paired]),
            .len_over  ()
        );
    end

    assign len_valid = unit_valid[paired_line];
    assign len_raw   = unit_raw[paired_line];
    assign len_words = unit_words[paired_line];

    // encoder
    logic                   enc_valid = 1'b0, enc_ready, enc_raw;
    logic [PIXEL_BITS-1:0]  enc_width;
    logic [COUNT_BITS-1:0]  enc_words;
    logic                   buf_read;
    logic [PIXEL_BITS-1:0]  buf_addr;
    logic [RECORD_BITS-1:0] buf_data;
    logic                   wr_valid, wr_ready = 1'b0;
    logic [31:0]            wr_data;
    logic                   enc_done, enc_error;

    state_encoder #(.READ_LATENCY(READ_LATENCY)) u_encoder (
        .clk, .rst,
        .line_valid (enc_valid),
        .line_ready (enc_ready),
        .line_width (enc_width),
        .line_raw   (enc_raw),
        .line_words (enc_words),
        .line_abort (1'b0),
        .buf_read, .buf_addr, .buf_data,
        .wr_valid, .wr_ready, .wr_data,
        .done_valid (enc_done),
        .done_error (enc_error)
    );

    // decoder
    logic                   dec_valid = 1'b0, dec_ready, dec_raw;
    logic [PIXEL_BITS-1:0]  dec_width;
    logic [COUNT_BITS-1:0]  dec_words;
    logic                   rd_valid = 1'b0, rd_ready;
    logic [31:0]            rd_data;
    logic                   rec_valid, rec_ready = 1'b0;
    logic [RECORD_BITS-1:0] rec_data;
    logic                   dec_done;
    logic [2:0]             dec_error;

    state_decoder u_decoder (
        .clk, .rst,
        .line_valid (dec_valid),
        .line_ready (dec_ready),
        .line_width (dec_width),
        .line_raw   (dec_raw),
        .line_words (dec_words),
        .rd_valid, .rd_ready, .rd_data,
        .rec_valid, .rec_ready, .rec_data,
        .done_valid (dec_done),
        .done_error (dec_error)
    );

    `include "codec_vectors.svh"

    int   current = 0, corrupt = -1;
    logic [31:0] slot [4096];
    int   slot_written = 0, slot_read = 0, record_seen = 0, stored_total = 0;
    logic enc_fired = 1'b0, dec_fired = 1'b0, word_fired = 1'b0;
    int   enc_ends = 0, dec_ends = 0;
    logic got_raw;
    int   got_words;

    // line buffer
    logic [RECORD_BITS-1:0] read_pipe [READ_LATENCY];

    always_ff @(posedge clk) begin
        read_pipe[0] <= buf_read ? records[lines[current].record_base + int'(buf_addr)] : 'x;
        for (int i = 1; i < READ_LATENCY; i++) read_pipe[i] <= read_pipe[i-1];
    end

    assign buf_data = read_pipe[READ_LATENCY-1];

    // monitors
    always_ff @(posedge clk) begin
        enc_fired  <= enc_valid && enc_ready;
        dec_fired  <= dec_valid && dec_ready;
        word_fired <= rd_valid && rd_ready;

        if (len_valid) begin
            got_raw   <= len_raw;
            got_words <= int'(len_words);
            if (len_raw != lines[current].flags[0] || int'(len_words) != lines[current].stored)
                fail($sformatf("line %0d: choice raw %b, %0d words, model raw %b, %0d words", current,
                               len_raw, len_words, lines[current].flags[0], lines[current].stored));
        end

        if (wr_valid && wr_ready) begin
            slot[slot_written] <= (stored_total + slot_written == corrupt) ? wr_data ^ 32'h1 : wr_data;
            slot_written <= slot_written + 1;
        end
        if (enc_done) begin
            if (enc_error) fail($sformatf("line %0d: encoder word count error", current));
            enc_ends <= enc_ends + 1;
        end

        if (rd_valid && rd_ready) slot_read <= slot_read + 1;
        if (rec_valid && rec_ready) begin
            if (rec_data !== records[lines[current].record_base + record_seen])
                fail($sformatf("line %0d pixel %0d: got %h, sent %h", current, record_seen,
                               rec_data, records[lines[current].record_base + record_seen]));
            record_seen <= record_seen + 1;
        end
        if (dec_done) begin
            if (dec_error != '0) fail($sformatf("line %0d: decoder error %b", current, dec_error));
            dec_ends <= dec_ends + 1;
        end
    end

    initial begin
        wait (!rst);
        forever begin
            @(negedge clk);
            wr_ready  = !hold(stall);
            rec_ready = !hold(stall);
            if (!rd_valid || word_fired) begin
                rd_valid = slot_read < slot_written && !hold(stall);
                rd_data  = slot[slot_read];
            end
        end
    end

    task automatic wait_for(input string what, ref int counter, input int ends_before);
        int spent = 0;
        while (counter == ends_before) begin
            @(negedge clk);
            if (++spent > 100000) begin
                fail($sformatf("line %0d: no %s", current, what));
                break;
            end
        end
    endtask

    task automatic run_line(input int i);
        int ends_before;
        current      = i;
        slot_written = 0;
        slot_read    = 0;
        record_seen  = 0;

        // matched records into coded_length
        for (int pixel = 0; pixel < lines[i].width; pixel++) begin
            @(negedge clk);
            while (hold(stall)) begin
                len_in_valid = 1'b0;
                @(negedge clk);
            end
            len_in_valid = 1'b1;
            len_in_first = pixel == 0;
            len_in_last  = pixel == lines[i].width - 1;
            len_in_data  = records[lines[i].record_base + pixel];
            paired_line  = lines[i].budget == encode_budget(1);
        end
        @(negedge clk);
        len_in_valid = 1'b0;
        repeat (10) @(negedge clk);

        // write-back as chosen
        ends_before    = enc_ends;
        enc_valid = 1'b1;
        enc_width = PIXEL_BITS'(lines[i].width);
        enc_raw   = got_raw;
        enc_words = COUNT_BITS'(got_words);
        do @(negedge clk); while (!enc_fired);
        enc_valid = 1'b0;
        wait_for("encoder line end", enc_ends, ends_before);

        // read back
        ends_before    = dec_ends;
        dec_valid = 1'b1;
        dec_width = PIXEL_BITS'(lines[i].width);
        dec_raw   = got_raw;
        dec_words = COUNT_BITS'(got_words);
        do @(negedge clk); while (!dec_fired);
        dec_valid = 1'b0;
        wait_for("decoder line end", dec_ends, ends_before);
        while (record_seen < lines[i].width) @(negedge clk);
        if (slot_read != got_words)
            fail($sformatf("line %0d: decoder read %0d of %0d words", i, slot_read, got_words));
        stored_total += got_words;
    endtask

    initial begin
        load_vectors();
        void'($value$plusargs("corrupt=%d", corrupt));
        #1;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        for (int i = 0; i < line_count; i++) run_line(i);
        finish("codec round trip");
    end
endmodule
