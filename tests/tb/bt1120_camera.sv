// BT.1120 camera model playing raw 8-bit frames on its own drifting clock
`timescale 1ps/1ps

module bt1120_camera #(
    parameter string NAME      = "cam",
    parameter string FILE      = "",
    parameter int    WIDTH     = 1280,
    parameter int    HEIGHT    = 720,
    parameter int    FRAMES    = 1,
    parameter int    H_TOTAL   = 3300,
    parameter int    V_TOTAL   = 750,
    parameter int    V_START   = 25,
    parameter real   PPM       = 0.0,
    parameter real   DRIFT_PPM = 0.0,
    parameter real   START_NS  = 0.0
) (
    output logic        clk,
    output logic [15:0] data
);
    localparam real NOMINAL_PS = 1.0e6 / 74.25;
    localparam int  EVENTS     = 8;

    string file_name = FILE;
    int    width     = WIDTH;
    int    height    = HEIGHT;
    int    frames    = FRAMES;
    int    h_total   = H_TOTAL;
    int    v_total   = V_TOTAL;
    int    v_start   = V_START;
    real   ppm       = PPM;
    real   drift_ppm = DRIFT_PPM;
    real   start_ns  = START_NS;

    byte unsigned pixels [];

    // progress, read by testbenches
    int  frame_count   = 0;
    int  position      = 0;
    int  frames_done   = 0;
    bit  clock_stopped = 1'b0;
    real stopped_at_ps = 0.0;

    // events
    int dropout_frame [EVENTS], dropout_at [EVENTS], dropout_samples [EVENTS], dropout_mode [EVENTS];
    int corrupt_frame [EVENTS], corrupt_at [EVENTS], corrupt_mask [EVENTS];
    int lnerror_frame [EVENTS], lnerror_line [EVENTS];
    int unplug_frame = -1, unplug_at = 0;
    real unplug_ns = 0.0;

    function automatic string option(string key);
        return {NAME, "_", key, "=%s"};
    endfunction

    function automatic int place(int line, int column);
        return (v_start + line) * h_total + (h_total - width) + column;
    endfunction

    int field [6];

    // splits a comma-separated list of integers into field
    function automatic int fields(string text);
        int count = 0;
        int start = 0;
        string piece;
        for (int i = 0; i <= text.len(); i++)
            if (i == text.len() || text[i] == ",") begin
                piece = text.substr(start, i - 1);
                if (count < 6) field[count] = piece.atoi();
                count++;
                start = i + 1;
            end
        return count;
    endfunction

    task automatic read_settings;
        string text;
        void'($value$plusargs(option("file"), file_name));
        if ($value$plusargs(option("width"), text))   width   = text.atoi();
        if ($value$plusargs(option("height"), text))  height  = text.atoi();
        if ($value$plusargs(option("frames"), text))  frames  = text.atoi();
        if ($value$plusargs(option("htotal"), text))  h_total = text.atoi();
        if ($value$plusargs(option("vtotal"), text))  v_total = text.atoi();
        if ($value$plusargs(option("vstart"), text))  v_start = text.atoi();
        if ($value$plusargs(option("ppm"), text))      ppm       = text.atoreal();
        if ($value$plusargs(option("drift"), text))    drift_ppm = text.atoreal();
        if ($value$plusargs(option("start_ns"), text)) start_ns  = text.atoreal();

        for (int k = 0; k < EVENTS; k++) begin
            dropout_frame[k] = -1;
            corrupt_frame[k] = -1;
            lnerror_frame[k] = -1;
            if ($value$plusargs(option($sformatf("dropout%0d", k)), text)) begin
                if (fields(text) != 5) $fatal(1, "%s: bad dropout%0d '%s'", NAME, k, text);
                dropout_frame[k]   = field[0];
                dropout_at[k]      = place(field[1], field[2]);
                dropout_samples[k] = field[3];
                dropout_mode[k]    = field[4];
            end
            if ($value$plusargs(option($sformatf("corrupt%0d", k)), text)) begin
                if (fields(text) != 4) $fatal(1, "%s: bad corrupt%0d '%s'", NAME, k, text);
                corrupt_frame[k] = field[0];
                corrupt_at[k]    = place(field[1], field[2]);
                corrupt_mask[k]  = field[3];
            end
            if ($value$plusargs(option($sformatf("lnerror%0d", k)), text)) begin
                if (fields(text) != 2) $fatal(1, "%s: bad lnerror%0d '%s'", NAME, k, text);
                lnerror_frame[k] = field[0];
                lnerror_line[k]  = field[1];
            end
        end
        if ($value$plusargs(option("unplug"), text)) begin
            if (fields(text) != 4) $fatal(1, "%s: bad unplug '%s'", NAME, text);
            unplug_frame = field[0];
            unplug_at    = place(field[1], field[2]);
            unplug_ns    = real'(field[3]);
        end

        if (h_total < width + 12 || v_total < height + 2 || v_start < 1 || v_start + height >= v_total)
            $fatal(1, "%s: timing %0dx%0d does not fit %0d samples by %0d lines from line %0d",
                   NAME, width, height, h_total, v_total, v_start);
    endtask

    task automatic load_frames;
        int fd, value;
        pixels = new[width * height * frames];
        fd = $fopen(file_name, "rb");
        if (fd == 0) $fatal(1, "%s: cannot open frame file '%s'", NAME, file_name);
        foreach (pixels[i]) begin
            value = $fgetc(fd);
            if (value < 0) $fatal(1, "%s: '%s' ends before %0d frames of %0dx%0d", NAME, file_name, frames, width, height);
            // 0 and 255 are reserved for timing codes
            pixels[i] = value == 0 ? 8'd1 : value == 255 ? 8'd254 : 8'(value);
        end
        $fclose(fd);
    endtask

    // words
    function automatic logic [7:0] code_word(bit v, bit h);
        return {1'b1, 1'b0, v, h, v ^ h, h, v, v ^ h};
    endfunction

    function automatic bit is_code(int at);
        int sample = at % h_total;
        return sample < 4 || (sample >= h_total - width - 4 && sample < h_total - width);
    endfunction

    // A line starts with its EAV, so LN0 and LN1 follow at samples 4 and 5
    function automatic logic [15:0] word_at(int frame, int at);
        int        line   = at / h_total;
        int        sample = at % h_total;
        int        blank  = h_total - width;
        int        row    = line - v_start;
        bit        v      = row < 0 || row >= height;
        int        number = line + 1;
        logic [7:0] y;
        logic [7:0] xy;

        for (int k = 0; k < EVENTS; k++)
            if (lnerror_frame[k] == frame && lnerror_line[k] == row) number++;

        if (is_code(at)) begin
            xy = code_word(v, sample < 4);
            case (sample < 4 ? sample : sample - blank + 4)
                0:       y = 8'hFF;
                1, 2:    y = 8'h00;
                default: y = xy;
            endcase
            return {y, y};
        end
        if (sample == 4) begin
            y = {!number[6], number[6:0]};
            return {y, y};
        end
        if (sample == 5) begin
            y = {4'b1000, number[10:7]};
            return {y, y};
        end
        if (sample < blank || v) return 16'h1080;
        return {pixels[((frame % frames) * height + row) * width + sample - blank],
                (sample - blank) % 2 == 0 ? 8'h80 : 8'h60};
    endfunction

    // clock
    real next_edge_ps;
    real half_ps;

    task automatic half_period;
        next_edge_ps += half_ps;
        #(longint'(next_edge_ps) - longint'($time));
    endtask

    task automatic pause(real ps);
        next_edge_ps += ps;
        #(longint'(next_edge_ps) - longint'($time));
    endtask

    initial begin
        int  skip, filler, frame, at;
        logic [15:0] word;

        clk  = 1'b0;
        data = 16'h1080;
        read_settings();
        load_frames();
        next_edge_ps = start_ns * 1000.0;
        #(longint'(next_edge_ps));

        skip   = 0;
        filler = 0;
        frame  = 0;
        forever begin
            frame_count = frame;
            for (at = 0; at < v_total * h_total; at++) begin
                position = at;
                if (at % h_total == 0)
                    half_ps = NOMINAL_PS / (1.0 + (ppm + drift_ppm * (real'(frame) + real'(at / h_total) / real'(v_total))) * 1.0e-6) / 2.0;

                if (frame == unplug_frame && at == unplug_at) begin
                    clock_stopped = 1'b1;
                    stopped_at_ps = $realtime;
                    pause(unplug_ns * 1000.0);
                    clock_stopped = 1'b0;
                    break;
                end

                for (int k = 0; k < EVENTS; k++)
                    if (dropout_frame[k] == frame && dropout_at[k] == at) begin
                        if (dropout_mode[k] == 0) skip = dropout_samples[k];
                        else                      filler = dropout_samples[k];
                    end
                if (skip > 0) begin
                    // lost sample: no clock edge for it
                    skip--;
                    clock_stopped = 1'b1;
                    pause(2.0 * half_ps);
                    clock_stopped = 1'b0;
                    continue;
                end

                word = word_at(frame, at);
                if (filler > 0) begin
                    word = 16'h1080;
                    filler--;
                end
                for (int k = 0; k < EVENTS; k++)
                    if (corrupt_frame[k] == frame && corrupt_at[k] == at) begin
                        word[15:8] ^= 8'(corrupt_mask[k]);
                        if (is_code(at)) word[7:0] ^= 8'(corrupt_mask[k]);
                    end

                data = word;
                half_period();
                clk = 1'b1;
                half_period();
                clk = 1'b0;
            end
            frames_done++;
            frame++;
        end
    end
endmodule
