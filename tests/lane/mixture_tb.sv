// Mixture and background-flag units against vectors from the model
module mixture_tb;
    import lane_pkg::*;

    localparam int MAX_VECTORS = 1 << 17;
    localparam int FRAME = 128;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    logic [127:0] stimulus [MAX_VECTORS];
    logic [95:0]  expected [MAX_VECTORS];
    int vectors, pacing;

    // unit inputs
    logic        in_valid = 1'b0;
    record_t     in_record;
    logic [7:0]  in_luma, k1, k2;
    logic [5:0]  kbf, vinit, winit;
    logic        in_surround, in_sudden;
    logic [16:0] in_tag;

    logic        out_valid, flag_valid, flag;
    record_t     out_record;
    logic [11:0] out_bk;
    logic [1:0]  out_matched;
    logic [16:0] out_tag, flag_tag;

    mixture #(.TAG_BITS(17)) u_mixture (
        .clk, .rst(1'b0), .in_valid, .in_record, .in_luma, .in_surround, .in_sudden, .in_tag,
        .k1, .k2, .kbf, .vinit, .winit,
        .out_valid, .out_record, .out_bk, .out_matched, .out_tag
    );

    lane_flag #(.TAG_BITS(17)) u_flag (
        .clk, .rst(1'b0), .in_valid, .in_component(in_record[0]), .in_luma, .in_tag, .k1,
        .out_valid(flag_valid), .out_flag(flag), .out_tag(flag_tag)
    );

    // latency check
    int issued_at [MAX_VECTORS];
    int cycle = 0;
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (in_valid) issued_at[in_tag] <= cycle;
    end

    // compare
    int checked = 0, flags_checked = 0, errors = 0;

    always @(posedge clk) begin
        if (out_valid) begin
            automatic logic [95:0] want = expected[out_tag];
            automatic logic [95:0] got = {9'd0, out_record, out_bk, out_matched, want[0]};
            if (got !== want || cycle - issued_at[out_tag] != MIXTURE_LATENCY) begin
                errors++;
                if (errors <= 10)
                    $display("MISMATCH vector %0d: got %h want %h, latency %0d", out_tag, got, want,
                             cycle - issued_at[out_tag]);
            end
            checked++;
        end
        if (flag_valid) begin
            if (flag !== expected[flag_tag][0] || cycle - issued_at[flag_tag] != FLAG_LATENCY) begin
                errors++;
                if (errors <= 10)
                    $display("MISMATCH flag of vector %0d: got %b want %b", flag_tag, flag,
                             expected[flag_tag][0]);
            end
            flags_checked++;
        end
    end

    // drive
    initial begin
        string path;
        if (!$value$plusargs("vectors=%d", vectors)) $fatal(1, "no +vectors");
        if (!$value$plusargs("dir=%s", path)) $fatal(1, "no +dir");
        if (!$value$plusargs("pacing=%d", pacing)) pacing = 0;
        $readmemh({path, "/stimulus.hex"}, stimulus, 0, vectors - 1);
        $readmemh({path, "/expected.hex"}, expected, 0, vectors - 1);

        repeat (3) @(posedge clk);
        for (int n = 0; n < vectors; n++) begin
            // parameters change only between frames, with the pipeline empty
            if (n % FRAME == 0) begin
                in_valid <= 1'b0;
                repeat (MIXTURE_LATENCY + 2) @(posedge clk);
                {k1, k2, kbf, vinit, winit} <= stimulus[n][115:82];
            end
            {in_sudden, in_surround, in_luma, in_record} <= stimulus[n][81:0];
            in_tag   <= 17'(n);
            in_valid <= 1'b1;
            @(posedge clk);
            in_valid <= 1'b0;
            case (pacing)
                1: @(posedge clk);
                2: repeat ($urandom_range(0, 3)) @(posedge clk);
                default: ;
            endcase
        end
        in_valid <= 1'b0;
        repeat (MIXTURE_LATENCY + 4) @(posedge clk);

        if (checked != vectors || flags_checked != vectors)
            $display("FAIL mixture: %0d of %0d results, %0d of %0d flags", checked, vectors, flags_checked,
                     vectors);
        else if (errors != 0)
            $display("FAIL mixture: %0d mismatches in %0d vectors", errors, vectors);
        else
            $display("PASS mixture: %0d vectors, pacing %0d, latency %0d", vectors, pacing, MIXTURE_LATENCY);
        if (errors != 0 || checked != vectors || flags_checked != vectors) $fatal(1);
        $finish;
    end
endmodule
