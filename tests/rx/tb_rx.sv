// Receiver testbench: one camera, lanes reading at 45 Mpix/s
`timescale 1ps/1ps

module tb_rx;
    localparam real LANE_PS = 1.0e6 / 90.0;

    string scenario = "unnamed";
    string expect_text = "";
    string expect_b = "";
    bit    split = 1'b0;
    int    check = 1, timeout = 8, run = 4, gap = 2;
    int    expect_lost = 0, max_level = 0, expect_reset_checks = 0;

    int    errors = 0;

    function automatic void fail(string text);
        errors++;
        if (errors <= 20) $display("[%0t] error: %s", $time, text);
    endfunction

    // clocks, camera and I/O register
    logic        cam_clk, lane_clk = 1'b0;
    logic [15:0] cam_data, io_data;

    bt1120_camera #(.NAME("cam")) u_cam (.clk(cam_clk), .data(cam_data));

    always @(posedge cam_clk) io_data <= cam_data;

    initial forever #(LANE_PS / 2.0) lane_clk = !lane_clk;

    // receiver
    logic        arst_soft = 1'b1, arst_lane_a = 1'b0, arst_lane_b = 1'b0;
    logic [31:0] frame_size, rx_control;
    logic        a_valid, b_valid, cam_lost, rx_reset;
    logic [9:0]  a_data, b_data;
    logic [1:0]  ready = 2'b00;

    bt1120_rx dut (
        .cam_clk     (cam_clk),
        .cam_data    (io_data),
        .lane_clk    (lane_clk),
        .arst_soft   (arst_soft),
        .arst_lane_a (arst_lane_a),
        .arst_lane_b (arst_lane_b),
        .split_mode  (split),
        .frame_size  (frame_size),
        .rx_control  (rx_control),
        .a_valid     (a_valid),
        .a_ready     (ready[0]),
        .a_data      (a_data),
        .b_valid     (b_valid),
        .b_ready     (ready[1]),
        .b_data      (b_data),
        .cam_lost    (cam_lost),
        .rx_reset    (rx_reset)
    );

    // expected frames
    int width, height, frames, h_total, v_total, v_start;
    byte unsigned expected [];

    function automatic int pixel_index(int frame, int row, int column);
        return (frame * height + row) * width + column;
    endfunction

    // Blanking words replace active samples under a filler dropout
    task automatic apply_fillers;
        for (int k = 0; k < 8; k++)
            if (u_cam.dropout_frame[k] >= 0 && u_cam.dropout_mode[k] == 1)
                for (int at = u_cam.dropout_at[k]; at < u_cam.dropout_at[k] + u_cam.dropout_samples[k]; at++) begin
                    int row = at / h_total - v_start;
                    int column = at % h_total - (h_total - width);
                    if (at < v_total * h_total && row >= 0 && row < height && column >= 0)
                        expected[pixel_index(u_cam.dropout_frame[k], row, column)] = 8'h10;
                end
    endtask

    // port windows
    function automatic int window_start(int port);
        return port == 0 ? 0 : width / 2 - 2;
    endfunction

    function automatic int window_length();
        return split ? width / 2 + 2 : width;
    endfunction

    // stream checker
    int           frame_id [2], line_number [2], line_length [2];
    bit           in_frame [2], past_run [2];
    string        seen [2];
    byte unsigned line_pixels [2][4096];
    int           words [2], closed [2];

    function automatic void close_frame(int port, string outcome);
        string name;
        if (frame_id[port] < 0) name = "?";
        else                    name = $sformatf("%0d", frame_id[port]);
        if (closed[port] == 0) seen[port] = $sformatf("%s:%s", name, outcome);
        else                   seen[port] = $sformatf("%s %s:%s", seen[port], name, outcome);
        closed[port]++;
        in_frame[port] = 1'b0;
    endfunction

    function automatic bit line_matches(int port, int frame, int row);
        for (int i = 0; i < window_length(); i++)
            if (line_pixels[port][i] != expected[pixel_index(frame, row, window_start(port) + i)]) return 1'b0;
        return 1'b1;
    endfunction

    function automatic void take_word(int port, logic [9:0] word);
        // frames the camera starts after the run are not counted
        if (word[9:8] == 2'd1 && u_cam.frames_done >= run) past_run[port] = 1'b1;
        if (past_run[port]) return;
        words[port]++;
        case (word[9:8])
            2'd1: begin
                if (word[7:0] != 8'h00) fail($sformatf("port %0d: frame start payload %02h", port, word[7:0]));
                if (in_frame[port]) close_frame(port, $sformatf("T%0d", line_number[port]));
                in_frame[port]    = 1'b1;
                frame_id[port]    = -1;
                line_number[port] = 0;
                line_length[port] = 0;
            end
            2'd0: begin
                if (!in_frame[port]) fail($sformatf("port %0d: pixel outside a frame", port));
                else if (line_length[port] >= window_length())
                    fail($sformatf("port %0d: line %0d longer than %0d", port, line_number[port], window_length()));
                else line_pixels[port][line_length[port]] = word[7:0];
                line_length[port]++;
            end
            2'd2: begin
                if (word[7:2] != 6'd0) fail($sformatf("port %0d: line end payload %02h", port, word[7:0]));
                if (!in_frame[port]) fail($sformatf("port %0d: line end outside a frame", port));
                else if (!word[0]) begin
                    if (word[1]) fail($sformatf("port %0d: failed line marked last", port));
                    close_frame(port, $sformatf("A%0d", line_number[port]));
                end else begin
                    if (line_length[port] != window_length())
                        fail($sformatf("port %0d: line %0d has %0d pixels, not %0d", port, line_number[port],
                                       line_length[port], window_length()));
                    else if (line_number[port] == 0) begin
                        for (int f = 0; f < frames && frame_id[port] < 0; f++)
                            if (line_matches(port, f, 0)) frame_id[port] = f;
                        if (frame_id[port] < 0) fail($sformatf("port %0d: line 0 matches no frame", port));
                    end else if (frame_id[port] >= 0 && !line_matches(port, frame_id[port], line_number[port]))
                        fail($sformatf("port %0d: frame %0d line %0d differs", port, frame_id[port], line_number[port]));
                    if (word[1] != (line_number[port] == height - 1))
                        fail($sformatf("port %0d: last bit %0d on line %0d", port, word[1], line_number[port]));
                    line_number[port]++;
                    line_length[port] = 0;
                    if (word[1]) close_frame(port, "C");
                end
            end
            default: fail($sformatf("port %0d: reserved word kind", port));
        endcase
    endfunction

    // lanes
    int  wait_cycles [2];
    real stall_until_ps = 0.0;
    bit  was_in_reset = 1'b1;
    int  reset_checks = 0;

    always @(posedge lane_clk) begin
        logic [1:0] valid;
        valid = {b_valid, a_valid};

        if ((rx_reset || cam_lost) && valid != 2'b00) fail("stream valid while the receiver is in reset");
        if (!split && b_valid) fail("port B valid in quad720");
        if (!rx_reset && was_in_reset) begin
            reset_checks++;
            if (ready != 2'b11) fail("lane not reading in the first cycle after reset");
            if (valid != 2'b00) fail("stream valid in the first cycle after reset");
        end
        was_in_reset = rx_reset;

        for (int port = 0; port < 2; port++) begin
            if (valid[port] && ready[port]) begin
                take_word(port, port == 0 ? a_data : b_data);
                wait_cycles[port] = gap - 1;
            end else if (wait_cycles[port] > 0)
                wait_cycles[port]--;
        end

        // Both lanes read in the first cycle after every receiver reset
        ready <= {2{rx_reset}} | ({wait_cycles[1] == 0, wait_cycles[0] == 0} & {2{$realtime >= stall_until_ps}});
    end

    // Forced port A valid in the next receiver reset (0) or in the first cycle
    // after it (1), to show that the reset checks catch it
    initial begin
        string text;
        if ($value$plusargs("inject_valid=%s", text)) begin
            #1;
            wait (!rx_reset);
            wait (rx_reset);
            if (text.atoi() != 0) wait (!rx_reset);
            @(negedge lane_clk);
            force a_valid = 1'b1;
            @(negedge lane_clk);
            release a_valid;
        end
    end

    // Writes forced into FIFO 0 while the lanes stop reading, to show that
    // the full-FIFO check catches them
    initial
        if ($test$plusargs("inject_full")) begin
            #20_000_000;
            stall_until_ps = $realtime + 40.0e6;
            force dut.u_fifo0.wr_valid = 1'b1;
            #20_000_000;
            release dut.u_fifo0.wr_valid;
        end

    // FIFO writes and levels
    int peak_level = 0;

    always @(posedge cam_clk) begin
        int level, level0, level1;
        if (dut.u_fifo0.wr_valid && !dut.u_fifo0.wr_ready) fail("write into a full FIFO 0");
        if (dut.u_fifo1.wr_valid && !dut.u_fifo1.wr_ready) fail("write into a full FIFO 1");
        level0 = int'(dut.u_fifo0.wr_level);
        level1 = int'(dut.u_fifo1.wr_level);
        level = split ? (level0 > level1 ? level0 : level1) : level0 + level1;
        if (level > peak_level) peak_level = level;
    end

    // camera loss
    // The timer starts at the clock stop or at the end of a later receiver
    // reset, whichever comes last.
    int  lost_edges = 0;
    bit  lost_last = 1'b0;
    real reset_end_ps = 0.0;

    always @(posedge lane_clk) begin
        real since;
        if (arst_soft || arst_lane_a || (split && arst_lane_b)) reset_end_ps = $realtime;
        if (cam_lost && !lost_last) begin
            lost_edges++;
            since = u_cam.stopped_at_ps > reset_end_ps ? u_cam.stopped_at_ps : reset_end_ps;
            if (!u_cam.clock_stopped)
                fail("cam_lost while the camera clock runs");
            else if ($realtime - since > (timeout * 64 + 8) * LANE_PS)
                fail($sformatf("cam_lost %0.0f ns after the clock stopped", ($realtime - since) / 1000.0));
        end
        lost_last = cam_lost;
    end

    // register and reset events
    task automatic run_event(int index, string text);
        string kind, piece;
        int    value [6];
        int    count = 0, start = 0, at;
        for (int i = 0; i <= text.len(); i++)
            if (i == text.len() || text[i] == ",") begin
                piece = text.substr(start, i - 1);
                if (count == 0) kind = piece;
                else if (count < 6) value[count] = piece.atoi();
                count++;
                start = i + 1;
            end
        if (count != 6) begin
            fail($sformatf("bad event%0d '%s'", index, text));
            return;
        end
        at = (v_start + value[2]) * h_total + (h_total - width) + value[3];
        wait (u_cam.frame_count > value[1] || (u_cam.frame_count == value[1] && u_cam.position >= at));
        #(longint'(value[4]) * 1000);
        @(posedge lane_clk);
        if (kind == "soft" || kind == "lane_a" || kind == "lane_b") begin
            if (kind == "soft")   arst_soft   <= 1'b1;
            if (kind == "lane_a") arst_lane_a <= 1'b1;
            if (kind == "lane_b") arst_lane_b <= 1'b1;
            #(longint'(value[5]) * 1000);
            @(posedge lane_clk);
            arst_soft   <= 1'b0;
            arst_lane_a <= 1'b0;
            arst_lane_b <= 1'b0;
        end
        else if (kind == "stall")   stall_until_ps = $realtime + 1000.0 * value[5];
        else if (kind == "width")   frame_size[11:0]  <= value[5][11:0];
        else if (kind == "height")  frame_size[27:16] <= value[5][11:0];
        else if (kind == "enable")  rx_control[0]     <= value[5][0];
        else if (kind == "check")   rx_control[1]     <= value[5][0];
        else if (kind == "timeout") rx_control[31:16] <= value[5][15:0];
        else fail($sformatf("unknown event kind '%s'", kind));
    endtask

    for (genvar k = 0; k < 8; k++) begin : events
        initial begin
            string text;
            #2;
            if ($value$plusargs($sformatf("event%0d=%%s", k), text)) run_event(k, text);
        end
    end

    // run
    initial begin
        string text;
        void'($value$plusargs("scenario=%s", scenario));
        void'($value$plusargs("expect=%s", expect_text));
        if (!$value$plusargs("expect_b=%s", expect_b)) expect_b = expect_text;
        if ($value$plusargs("split=%s", text))        split = text.atoi() != 0;
        if ($value$plusargs("check=%s", text))        check = text.atoi();
        if ($value$plusargs("timeout=%s", text))      timeout = text.atoi();
        if ($value$plusargs("run=%s", text))          run = text.atoi();
        if ($value$plusargs("gap=%s", text))          gap = text.atoi();
        if ($value$plusargs("lost=%s", text))         expect_lost = text.atoi();
        if ($value$plusargs("max_level=%s", text))    max_level = text.atoi();
        if ($value$plusargs("reset_checks=%s", text)) expect_reset_checks = text.atoi();

        #1;
        width   = u_cam.width;
        height  = u_cam.height;
        frames  = u_cam.frames;
        h_total = u_cam.h_total;
        v_total = u_cam.v_total;
        v_start = u_cam.v_start;
        if (run > frames) $fatal(1, "run of %0d frames needs as many distinct frames in the file", run);
        expected = new[u_cam.pixels.size()];
        for (int i = 0; i < expected.size(); i++) expected[i] = u_cam.pixels[i];
        apply_fillers();

        frame_size = {4'd0, 12'(height), 4'd0, 12'(width)};
        rx_control = {16'(timeout), 14'd0, check[0], 1'b1};
        for (int port = 0; port < 2; port++) begin
            in_frame[port]    = 1'b0;
            past_run[port]    = 1'b0;
            seen[port]        = "";
            words[port]       = 0;
            closed[port]      = 0;
            wait_cycles[port] = 0;
        end


        repeat (5) @(posedge lane_clk);
        arst_soft <= 1'b0;

        wait (u_cam.frames_done >= run);
        #(longint'(4.0 * h_total * 1.0e6 / 74.25));
        finish();
    end

    // watchdog
    initial begin
        #1;
        #(longint'((run + 2) * 3.0 * v_total * h_total * 1.0e6 / 74.25 + 1000.0 * u_cam.unplug_ns) + 64'd2_000_000_000);
        fail("run did not end");
        finish();
    end

    task automatic finish;
        int    ports = split ? 2 : 1;
        string text;
        for (int port = 0; port < ports; port++) begin
            if (in_frame[port]) close_frame(port, $sformatf("T%0d", line_number[port]));
            text = port == 0 ? expect_text : expect_b;
            if (seen[port] != text)
                fail($sformatf("port %0d saw \"%s\", expected \"%s\"", port, seen[port], text));
        end
        if (lost_edges != expect_lost) fail($sformatf("cam_lost rose %0d times, expected %0d", lost_edges, expect_lost));
        if (cam_lost) fail("cam_lost still set at the end");
        if (max_level > 0 && peak_level > max_level) fail($sformatf("FIFO level reached %0d, bound %0d", peak_level, max_level));
        if (reset_checks - 1 < expect_reset_checks)
            fail($sformatf("%0d first-cycle checks after receiver resets, expected %0d", reset_checks - 1, expect_reset_checks));

        if (split) text = $sformatf("port A \"%s\", port B \"%s\"", seen[0], seen[1]);
        else       text = $sformatf("port A \"%s\"", seen[0]);
        $display("%s %s: %s, peak level %0d, %0d words, cam_lost %0d, reset checks %0d",
                 errors == 0 ? "PASS" : "FAIL", scenario, text, peak_level, words[0] + words[1],
                 lost_edges, reset_checks - 1);
        if (errors != 0) $fatal(1, "%0d errors", errors);
        $finish;
    endtask
endmodule
