// Change detection against frames and results from the lane model
module detect_tb;
    localparam int MAX_FRAMES = 512;
    localparam int MAX_PIXELS = 1 << 20;
    localparam int TIMEOUT    = 200000;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    // unit ports
    logic        rst = 1'b1;
    logic [11:0] width = 12'd16, height = 12'd8;
    logic [7:0]  q0 = 8'd10, q1 = 8'd14, q2 = 8'd20, a_gain = 8'd26, f_frac = 8'd77;
    logic        frame_start = 1'b0, pix_valid = 1'b0, frame_end = 1'b0, abandon = 1'b0;
    logic [7:0]  pix_luma = '0;
    logic [11:0] pix_bk = '0, abandon_line = '0;
    logic        mask_valid, mask_bit, mask_line_last, decisions_valid, busy, sudden_flag;
    logic [11:0] mask_line, mask_column;
    logic [7:0]  threshold, stat_threshold_next, stat_tg, stat_t1;
    logic [17:0] stat_nv;
    logic [15:0] stat_hc, stat_selected;
    logic [31:0] stat_vr, stat_foreground;

    detect u_detect (
        .clk, .rst, .width, .height, .q0, .q1, .q2, .a_gain, .f_frac,
        .frame_start, .pix_valid, .pix_luma, .pix_bk, .frame_end, .abandon, .abandon_line,
        .mask_valid, .mask_bit, .mask_line, .mask_column, .mask_line_last,
        .decisions_valid, .busy, .threshold, .sudden_flag,
        .stat_threshold_next, .stat_tg, .stat_t1, .stat_nv, .stat_hc, .stat_selected, .stat_vr, .stat_foreground
    );

    // vectors
    logic [159:0] control_word [MAX_FRAMES];
    logic [191:0] expect_word [MAX_FRAMES];
    logic [19:0]  pixel_word [MAX_PIXELS];
    logic         mask_word [MAX_PIXELS];

    // the layouts of detect_vectors.py, right-aligned in their words
    typedef struct packed {
        logic [6:0]  spare;
        logic        reset_before;
        logic [23:0] reset_at;
        logic [11:0] width, height, abandon;
        logic [7:0]  q0, q1, q2, a, f;
        logic [3:0]  pacing;
        logic [23:0] pixels, masks;
    } control_t;

    typedef struct packed {
        logic [18:0] spare;
        logic [7:0]  threshold_used, threshold_next, tg, t1;
        logic [23:0] nv;
        logic [17:0] nv_port;
        logic [15:0] hc, selected;
        logic [31:0] vr, foreground;
        logic        flag_used, flag_next, abandoned;
    } expect_t;

    int errors = 0;
    int cycle = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) $display("[%0d] error: %s", cycle, message);
    endtask

    always @(posedge clk) cycle <= cycle + 1;

    // mask checker: every bit in raster order, none outside the expected lines
    int  mask_base = 0, mask_count = 0, mask_seen = 0, mask_width = 1;
    bit  mask_open = 1'b0, mask_unchecked = 1'b0;

    int   expected_line, expected_column;
    logic expected_bit;

    always @(posedge clk)
        if (mask_valid && !mask_unchecked) begin
            if (!mask_open || mask_seen >= mask_count)
                fail($sformatf("unexpected mask bit at line %0d column %0d", mask_line, mask_column));
            else begin
                expected_line   = mask_seen / mask_width;
                expected_column = mask_seen % mask_width;
                expected_bit    = mask_word[mask_base + mask_seen];
                if (mask_line !== 12'(expected_line) || mask_column !== 12'(expected_column)
                    || mask_bit !== expected_bit || mask_line_last !== (expected_column == mask_width - 1))
                    fail($sformatf("mask at line %0d column %0d bit %b last %b, expected line %0d column %0d bit %b",
                                   mask_line, mask_column, mask_bit, mask_line_last, expected_line,
                                   expected_column, expected_bit));
            end
            mask_seen++;
        end

    // Four-state check: no unknown control output once reset has been applied. An
    // unknown bit makes the reduction unknown.
    bit reset_seen = 1'b0;
    always @(posedge clk) begin
        if (rst) reset_seen <= 1'b1;
        if (reset_seen && !rst && ^{mask_valid, decisions_valid, busy, threshold, sudden_flag} === 1'bx)
            fail("unknown control output");
        if (mask_valid === 1'b1 && ^{mask_bit, mask_line, mask_column, mask_line_last} === 1'bx)
            fail("unknown mask output");
    end

    // the check shown to work: one output forced unknown for a clock
    initial
        if ($test$plusargs("inject_unknown")) begin
            repeat (2000) @(negedge clk);
            force u_detect.sudden_flag = 1'bx;
            @(negedge clk);
            release u_detect.sudden_flag;
        end

    int decisions_seen = 0;
    always @(posedge clk)
        if (decisions_valid) decisions_seen++;

    // busy must stay high from the end of a frame until its decisions
    bit waiting = 1'b0;
    always @(posedge clk)
        if (waiting && busy !== 1'b1 && decisions_valid !== 1'b1) fail("busy low before the decisions");

    // Clocks from the end or abandon pulse to the decisions may not pass
    // max(2 W + 32 ceil(W / 64) + 64, 1100).
    function automatic int bound(input int frame_width);
        int flush;
        flush = 2 * frame_width + 32 * ((frame_width + 63) / 64) + 64;
        return flush > 1100 ? flush : 1100;
    endfunction

    task automatic gap(input int pacing, input bit line_end);
        int idle;
        case (pacing)
            0: idle = 1;
            1: idle = 1 + ($urandom_range(0, 9) < 7 ? 0 : $urandom_range(1, 3));
            2: idle = 1 + ($urandom_range(0, 9) < 9 ? 0 : $urandom_range(1, 40)) + (line_end ? $urandom_range(0, 100) : 0);
            default: idle = 0;
        endcase
        repeat (idle) @(negedge clk);
    endtask

    string    path;
    int       sizes [3];
    int       frames, seed, pixel_base = 0, worst_clocks = 0, worst_bound = 1, frames_checked = 0, abandons = 0;
    control_t control;
    expect_t  expected;
    int       clocks, decisions_before;

    initial begin
        if (!$value$plusargs("dir=%s", path)) $fatal(1, "no +dir");
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        $readmemh({path, "/sizes.hex"}, sizes);
        frames = sizes[0];
        if (frames <= 0 || frames > MAX_FRAMES || sizes[1] > MAX_PIXELS || sizes[2] > MAX_PIXELS)
            $fatal(1, "vectors of %0d frames, %0d pixels and %0d mask bits do not fit", frames, sizes[1], sizes[2]);
        $readmemh({path, "/control.hex"}, control_word, 0, frames - 1);
        $readmemh({path, "/expect.hex"}, expect_word, 0, frames - 1);
        if (sizes[1] > 0) $readmemh({path, "/pixels.hex"}, pixel_word, 0, sizes[1] - 1);
        if (sizes[2] > 0) $readmemh({path, "/masks.hex"}, mask_word, 0, sizes[2] - 1);

        for (int n = 0; n < frames; n++) begin
            control  = control_t'(control_word[n]);
            expected = expect_t'(expect_word[n]);
            clocks   = 0;

            // reset, then the unit may not take a frame until it has cleared its RAMs
            if (control.reset_before) begin
                @(negedge clk);
                rst = 1'b1;
                repeat (3) @(negedge clk);
                rst = 1'b0;
                @(negedge clk);
                if (busy !== 1'b1) fail("busy low in the first clock after reset");
                if (threshold !== q1 || sudden_flag !== 1'b0) fail("threshold or flag not at their reset values");
            end
            while (busy !== 1'b0) begin
                @(negedge clk);
                if (++clocks > TIMEOUT) $fatal(1, "busy stuck");
            end
            repeat ($urandom_range(0, 7)) @(negedge clk);

            // frame settings and start
            width  = control.width;
            height = control.height;
            q0     = control.q0;
            q1     = control.q1;
            q2     = control.q2;
            a_gain = control.a;
            f_frac = control.f;
            mask_base  = mask_base + mask_count;
            mask_count = int'(control.masks);
            mask_seen  = 0;
            mask_width = int'(control.width);
            mask_open  = 1'b1;
            mask_unchecked = control.reset_at != 0;
            frame_start = 1'b1;
            @(negedge clk);
            frame_start = 1'b0;
            if (threshold !== expected.threshold_used || sudden_flag !== expected.flag_used)
                fail($sformatf("frame %0d uses threshold %0d flag %b, expected %0d %b", n, threshold, sudden_flag,
                               expected.threshold_used, expected.flag_used));

            // pixels
            for (int k = 0; k < int'(control.pixels); k++) begin
                pix_valid = 1'b1;
                {pix_luma, pix_bk} = pixel_word[pixel_base + k];
                @(negedge clk);
                pix_valid = 1'b0;
                gap(int'(control.pacing), (k + 1) % int'(control.width) == 0);
            end
            pixel_base += int'(control.pixels);

            // a reset in the middle of the frame leaves nothing behind
            if (control.reset_at != 0) begin
                decisions_before = decisions_seen;
                rst = 1'b1;
                @(negedge clk);
                mask_open      = 1'b0;
                mask_unchecked = 1'b0;
                repeat (2) @(negedge clk);
                rst = 1'b0;
                @(negedge clk);
                if (busy !== 1'b1) fail("busy low in the first clock after reset");
                repeat (3000) @(negedge clk);
                if (decisions_seen != decisions_before) fail("decisions after a reset");
                mask_count = 0;
                continue;
            end

            // end or abandon
            repeat ($urandom_range(0, 4)) @(negedge clk);
            decisions_before = decisions_seen;
            if (control.abandon != 12'hfff) begin
                abandon      = 1'b1;
                abandon_line = control.abandon;
                abandons++;
            end else
                frame_end = 1'b1;
            @(negedge clk);
            abandon   = 1'b0;
            frame_end = 1'b0;
            waiting   = 1'b1;
            clocks    = 1;
            while (decisions_seen == decisions_before) begin
                @(negedge clk);
                if (++clocks > TIMEOUT) $fatal(1, "no decisions for frame %0d", n);
            end
            waiting = 1'b0;
            if (clocks * worst_bound > worst_clocks * bound(int'(control.width))) begin
                worst_clocks = clocks;
                worst_bound  = bound(int'(control.width));
            end
            if (clocks > bound(int'(control.width)))
                fail($sformatf("frame %0d took %0d clocks to its decisions, bound %0d", n, clocks,
                               bound(int'(control.width))));

            // results, at the clock after the decisions pulse
            @(negedge clk);
            if (decisions_seen != decisions_before + 1) fail("decisions pulsed more than once");
            if (mask_seen != mask_count)
                fail($sformatf("frame %0d sent %0d mask bits, expected %0d", n, mask_seen, mask_count));
            if (busy !== 1'b0) fail("busy high after the decisions");
            if (stat_threshold_next !== expected.threshold_next || stat_tg !== expected.tg
                || stat_t1 !== expected.t1 || stat_nv !== expected.nv_port || stat_hc !== expected.hc
                || stat_selected !== expected.selected || stat_vr !== expected.vr
                || stat_foreground !== expected.foreground)
                fail($sformatf("frame %0d next %0d Tg %0d T1 %0d NV %0d HC %0d selected %0d VR %0d fg %0d, expected %0d %0d %0d %0d %0d %0d %0d %0d",
                               n, stat_threshold_next, stat_tg, stat_t1, stat_nv, stat_hc, stat_selected, stat_vr,
                               stat_foreground, expected.threshold_next, expected.tg, expected.t1, expected.nv_port,
                               expected.hc, expected.selected, expected.vr, expected.foreground));
            if (u_detect.variance_held !== 18'(expected.nv))
                fail($sformatf("frame %0d holds NV %0d, expected %0d", n, u_detect.variance_held, expected.nv));
            if (threshold !== (expected.abandoned ? expected.threshold_used : expected.threshold_next)
                || sudden_flag !== (expected.abandoned ? expected.flag_used : expected.flag_next))
                fail($sformatf("frame %0d leaves threshold %0d flag %b", n, threshold, sudden_flag));
            mask_open = 1'b0;
            frames_checked++;
        end

        repeat (20) @(negedge clk);
        if (errors == 0 && frames_checked > 0)
            $display("PASS detect: %0d frames (%0d abandoned), %0d mask bits, worst end-to-decisions %0d clocks (bound %0d)",
                     frames_checked, abandons, mask_base + mask_count, worst_clocks, worst_bound);
        else
            $display("FAIL detect: %0d errors in %0d frames", errors, frames_checked);
        if (errors != 0 || frames_checked == 0) $fatal(1);
        $finish;
    end
endmodule
