// Vector memories and their line table, included by each testbench
logic [127:0] line_entries [codec_tb_pkg::MAX_LINES + 1];
logic [71:0]  records      [codec_tb_pkg::MAX_RECORDS];
logic [31:0]  stored       [codec_tb_pkg::MAX_WORDS];
logic [31:0]  words        [codec_tb_pkg::MAX_WORDS];
codec_tb_pkg::line_t lines [codec_tb_pkg::MAX_LINES];
string vectors;
int    line_count, stall, budget, failures;
int    total_records, total_stored, total_words;

task automatic fail(input string message);
    failures++;
    $display("FAIL %s", message);
    if (failures > 10) $fatal(1, "FAIL %s: too many errors", vectors);
endtask

task automatic load_vectors();
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "FAIL no +vectors");
    if (!$value$plusargs("stall=%d", stall)) stall = 30;
    if (!$value$plusargs("budget=%d", budget)) budget = 100;
    $readmemh({vectors, ".lines"}, line_entries);
    $readmemh({vectors, ".records"}, records);
    $readmemh({vectors, ".stored"}, stored);
    $readmemh({vectors, ".words"}, words);
    line_count = int'(line_entries[0]);
    if (line_count <= 0 || line_count > codec_tb_pkg::MAX_LINES)
        $fatal(1, "FAIL %s: bad line count %0d", vectors, line_count);
    total_records = 0;
    total_stored  = 0;
    total_words   = 0;
    failures      = 0;
    for (int i = 0; i < line_count; i++) begin
        lines[i] = codec_tb_pkg::unpack_line(line_entries[i + 1]);
        lines[i].record_base = total_records;
        lines[i].stored_base = total_stored;
        lines[i].word_base   = total_words;
        total_records += lines[i].width;
        total_stored  += lines[i].stored;
        total_words   += lines[i].words;
    end
    if (total_records > codec_tb_pkg::MAX_RECORDS || total_words > codec_tb_pkg::MAX_WORDS
            || total_stored > codec_tb_pkg::MAX_WORDS)
        $fatal(1, "FAIL %s: vectors larger than the testbench memories", vectors);
endtask

task automatic finish(input string what);
    if (failures != 0) $fatal(1, "FAIL %s %s: %0d errors", what, vectors, failures);
    $display("PASS %s %s: %0d lines", what, vectors, line_count);
    $finish;
endtask
