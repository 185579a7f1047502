// Lane resets against the payload path of eth_mac, four lanes streaming
`timescale 1ns/1ps

module tb_lane_reset #(
    // 0 ties the MAC's arst_lane low, while the lanes themselves are still reset
    parameter bit CONNECT_LANE_RESET = 1'b1
);
    class Payload;
        int          lane;
        logic [31:0] words [$];
        realtime     done_time;
    endclass

    // one TX_EN burst at the MAC output, edges counted on clk_eth
    class Frame;
        int         start_edge;
        int         drop_edge;
        logic [7:0] bytes [$];
        int         lane   = -1;
        int         length = -1;
        int         ident  = -1;
        bit         whole;
    endclass

    class ResetEvent;
        bit      mac;
        int      lane;
        string   episode;
        realtime start_time;
        int      start_edge;
        int      lost;
        int      cut;
    endclass

    // clocks
    logic lane_clk = 1'b0, eth_clk = 1'b0, txc = 1'b0, rx_clk = 1'b0;

    always #5.5556 lane_clk = !lane_clk;
    always #4.0    eth_clk  = !eth_clk;
    always #4.0042 rx_clk   = !rx_clk;

    always @(eth_clk) txc <= #2.0 eth_clk;

    // Reset sources as the clock and reset unit gives them: flops on the lane
    // clock, each lane bridged into its own rst_lane.
    logic       arst_mac = 1'b1, rst_eth, rst_rx, rst_regfile = 1'b1;
    logic [3:0] arst_lane = '1, rst_lane, mac_lane_reset;

    reset_bridge u_eth_bridge (.clk(eth_clk), .arst(arst_mac), .rst(rst_eth));
    reset_bridge u_rx_bridge  (.clk(rx_clk),  .arst(arst_mac), .rst(rst_rx));

    for (genvar k = 0; k < 4; k++) begin : g_lane_bridge
        reset_bridge u_bridge (.clk(lane_clk), .arst(arst_lane[k]), .rst(rst_lane[k]));
    end

    assign mac_lane_reset = CONNECT_LANE_RESET ? arst_lane : 4'b0;

    // DUT
    logic [3:0]       pay_valid = '0, pay_ready, pay_last = '0, pay_fifo_in_reset;
    logic [3:0][31:0] pay_data = '0;

    logic [47:0] mac_dst = 48'h00163E_A1B2C3, mac_src = 48'h020000_000105;
    logic [31:0] ip_src = 32'h0A000105, ip_dst = 32'h0A000001;
    logic [15:0] udp_src_port = 16'h1771, udp_dst_port = 16'h1770;
    logic        tx_enable = 1'b0;

    logic        mac_up;
    logic [31:0] tx_frames, rx_good, rx_bad;
    logic [15:0] tx_dropped, tx_bad;
    logic [3:0][15:0] pay_cut;

    logic [3:0] tx_data_rise, tx_data_fall;
    logic       tx_ctl_rise, tx_ctl_fall;

    logic [3:0] rx_data_rise = '0, rx_data_fall = '0;
    logic       rx_ctl_rise = 1'b0, rx_ctl_fall = 1'b0;

    eth_mac dut (.clk_lane(lane_clk), .clk_eth(eth_clk), .arst_lane(mac_lane_reset), .*);

    // output DDR cells and the PHY
    logic [3:0] ddr_d0, ddr_d1, txd_pin;
    logic       ddr_c0, ddr_c1, tx_ctl_pin;

    always @(posedge eth_clk) {ddr_d0, ddr_d1, ddr_c0, ddr_c1} <= {tx_data_rise, tx_data_fall, tx_ctl_rise, tx_ctl_fall};

    assign txd_pin    = eth_clk ? ddr_d0 : ddr_d1;
    assign tx_ctl_pin = eth_clk ? ddr_c0 : ddr_c1;

    rgmii_phy_model phy (.txc(txc), .tx_ctl(tx_ctl_pin), .txd(txd_pin));

    // errors
    int failures = 0;
    int error_kinds [string];

    function automatic void fail(input string kind, input string message);
        failures++;
        if (error_kinds.exists(kind)) error_kinds[kind]++;
        else error_kinds[kind] = 1;
        if (error_kinds[kind] <= 5) $display("%t tb_lane_reset: ERROR %s: %s", $realtime, kind, message);
    endfunction

    // Limits from the lane reset rules. A lane's frame is cut with TX_EN low
    // from the fifth eth edge after the reset starts at the latest. The FIFO
    // flag falls 5 to 7 lane clocks after the lane leaves reset.
    int cut_edges_max = 5;
    int flag_clocks_min = 5, flag_clocks_max = 7;

    // +plant=NAME breaks one expectation or one DUT output on purpose, to
    // show that the check behind it can fail
    string plant = "";

    // A frame still in its preamble or header three edges after the reset
    // (when the FIFO has let go at the latest) must be cut, and so must one
    // with more than 16 payload bytes to go, whose last word the transmitter
    // cannot have read yet. A frame that has put out the first byte of its
    // last payload word has read it and must finish. In between either is
    // allowed.
    localparam int HEADER_CUT_MAX = 44;
    localparam int PAYLOAD_CUT_MARGIN = 16;

    // lane side bookkeeping
    Payload    written [4][$];
    Payload    abandoned [4][$];
    ResetEvent resets [$];
    int        accepted [4];
    int        expected_cut [4] = '{0, 0, 0, 0};
    int        serial = 0, payloads_written = 0;
    bit [3:0]  drop_early = '0;
    realtime   lane_edge_time = 0;
    int        lane_edge = 0;

    // coverage
    int cut_header = 0, cut_payload = 0, cut_last = 0, whole_last = 0, whole_tail = 0;
    int whole_other = 0, mid_write_dropped = 0, queued_lost = 0, mac_overlaps = 0;
    int first_clock_waits = 0, first_clock_offers = 0;
    int cut_delay_max = 0, flag_clocks_seen_min = 1 << 30, flag_clocks_seen_max = 0;
    int source_clocks_min = 1 << 30, source_clocks_max = 0;
    int largest_whole_remaining = -1 << 30, smallest_cut_remaining = 1 << 30;

    function automatic Payload make_payload(input int lane, input int bytes, input int kind);
        Payload p = new();
        p.lane = lane;
        serial++;
        p.words.push_back({8'(kind), 2'b00, 2'(lane), 4'(lane), 16'(bytes)});
        if (bytes >= 8) begin
            if (kind == 1) p.words.push_back({16'(serial / 720), 16'(serial % 720)});
            else           p.words.push_back({16'(serial), 16'h0000});
        end
        if (bytes >= 12) begin
            if (kind == 1) p.words.push_back({16'd0, 16'(32 * (bytes / 4 - 3))});
            else           p.words.push_back($urandom());
        end
        while (p.words.size() < bytes / 4) p.words.push_back($urandom());
        return p;
    endfunction

    // mask lines of any width, statistics, short payloads that need padding
    // and long ones up to the largest the MAC takes
    function automatic Payload random_payload(input int lane);
        int pick = $urandom_range(0, 99);
        if (pick < 35) return make_payload(lane, 12 + 4 * (($urandom_range(1, 1280) + 31) / 32), 1);
        if (pick < 60) return make_payload(lane, 44, 2);
        if (pick < 80) return make_payload(lane, 4 * $urandom_range(1, 4), 1 + pick % 2);
        return make_payload(lane, 4 * $urandom_range(20, 368), 1 + pick % 2);
    endfunction

    always @(posedge lane_clk) begin
        lane_edge++;
        lane_edge_time = $realtime;
    end

    // Writes one payload, changing the port at falling edges. pay_ready moves
    // only at a rising edge or with a reset, and resets start just after a
    // rising edge, so the value seen at the falling edge decides the transfer.
    // The lane drops the payload when it is reset itself, and when its FIFO
    // goes into reset once the payload has started. A payload not started yet
    // waits while the FIFO is in reset.
    task automatic write_payload(input int k, input Payload p, input int stall_percent,
                                 input int hold_at, input int hold_cycles, output bit completed);
        int     i    = 0;
        int     hold = hold_cycles;
        bit     offered;
        Payload part;
        completed   = 1'b0;
        accepted[k] = 0;
        forever begin
            if (rst_lane[k] || (pay_fifo_in_reset[k] && i > 0) || (drop_early[k] && i == 2)) begin
                pay_valid[k] <= 1'b0;
                pay_last[k]  <= 1'b0;
                if (i > 0) begin
                    // cut by the FIFO reset rather than by the lane alone
                    if (pay_fifo_in_reset[k]) expected_cut[k]++;
                    part       = new();
                    part.lane  = k;
                    part.words = p.words[0:i-1];
                    abandoned[k].push_back(part);
                    if (abandoned[k].size() > 16) void'(abandoned[k].pop_front());
                    if (rst_lane[k]) mid_write_dropped++;
                end
                return;
            end
            offered = 1'b0;
            if (i == hold_at && hold > 0) begin
                hold--;
                pay_valid[k] <= 1'b0;
            end else if ($urandom_range(0, 99) < stall_percent) begin
                pay_valid[k] <= 1'b0;
            end else begin
                offered = pay_ready[k];
                pay_valid[k] <= 1'b1;
                pay_data[k]  <= p.words[i];
                pay_last[k]  <= (i == p.words.size() - 1);
            end
            @(negedge lane_clk);
            if (offered) begin
                i++;
                accepted[k] = i;
                if (i == p.words.size()) break;
            end
        end
        pay_valid[k] <= 1'b0;
        pay_last[k]  <= 1'b0;
        p.done_time = lane_edge_time;
        payloads_written++;
        if (plant == "mismatch" && payloads_written == 20) p.words[0] ^= 32'h0100_0000;
        written[k].push_back(p);
        completed = 1'b1;
    endtask

    // background traffic, about 60% of the link on average
    bit [3:0] paused = '0, writing = '0;

    task automatic background(input int k);
        bit     done;
        Payload p;
        forever begin
            wait (!paused[k] && !rst_lane[k] && tx_enable);
            writing[k] = 1'b1;
            p = random_payload(k);
            @(negedge lane_clk);
            write_payload(k, p, 20, -1, 0, done);
            writing[k] = 1'b0;
            @(negedge lane_clk);
            #(1.0 + $urandom_range(0, 12000));
        end
    endtask

    // One process per lane. Verilator 5.046 gave the four calls one shared
    // frame when they were forked from a loop.
    for (genvar k = 0; k < 4; k++) begin : g_background
        initial background(k);
    end

    task automatic pause_lane(input int k);
        paused[k] = 1'b1;
        wait (!writing[k]);
    endtask

    // resets
    bit [3:0] reset_pending = '1;
    bit [3:0] flag_seen = '0, mac_up_dropped = '0, measure_flag = '0;
    int       eth_edge = 0;
    int       mac_edge = -1;
    bit       ident_restart = 1'b0;
    int       expected_ident = 0, whole_since_mac = 0, cut_frames = 0;

    // The PHY model takes a cut frame only within 16 eth clocks of a reset,
    // of the reset lane only unless the MAC is reset too.
    int window_end = -1, mac_window_end = -1;

    function automatic void open_cut_window(input int lane);
        window_end = eth_edge + 16;
        if (lane < 0) mac_window_end = eth_edge + 16;
        phy.abort_allowed = 1'b1;
        phy.abort_lane    = (eth_edge <= mac_window_end) ? -1 : ((plant == "abort_lane") ? (lane + 1) % 4 : lane);
    endfunction

    always @(posedge eth_clk)
        if (window_end >= 0 && eth_edge > window_end) begin
            phy.abort_allowed = 1'b0;
            phy.abort_lane    = -1;
            window_end        = -1;
        end

    function automatic ResetEvent new_reset(input bit mac, input int lane, input string episode);
        ResetEvent r = new();
        r.mac        = mac;
        r.lane       = lane;
        r.episode    = episode;
        r.start_time = $realtime;
        r.start_edge = eth_edge;
        resets.push_back(r);
        return r;
    endfunction

    task automatic lane_reset(input int k, input string episode);
        ResetEvent r;
        @(posedge lane_clk);
        #($urandom_range(100, 1500) * 0.001);
        arst_lane[k]      = 1'b1;
        if (plant != "unrecorded") r = new_reset(1'b0, k, episode);
        reset_pending[k]  = 1'b1;
        measure_flag[k]   = !arst_mac;
        mac_up_dropped[k] = 1'b0;
        open_cut_window(k);
        #(0.01);
        if (pay_fifo_in_reset[k] !== 1'b1 || pay_ready[k] !== 1'b0)
            fail("flag at reset start", $sformatf("lane %0d: pay_fifo_in_reset %b, pay_ready %b as the reset starts",
                                                  k, pay_fifo_in_reset[k], pay_ready[k]));
        repeat (16) @(posedge lane_clk);
        #($urandom_range(100, 1500) * 0.001);
        arst_lane[k]    = 1'b0;
        source_fell[k]  = lane_edge;
    endtask

    task automatic mac_reset(input string episode);
        ResetEvent r;
        @(posedge lane_clk);
        #($urandom_range(100, 1500) * 0.001);
        arst_mac      = 1'b1;
        r             = new_reset(1'b1, -1, episode);
        reset_pending = '1;
        measure_flag  = '0;
        mac_edge      = eth_edge;
        ident_restart = 1'b1;
        whole_since_mac = 0;
        phy.expect_ident(16'h0000);
        open_cut_window(-1);
        repeat (16) @(posedge lane_clk);
        #($urandom_range(100, 1500) * 0.001);
        arst_mac = 1'b0;
    endtask

    // Lane side checks, on values just before each rising edge. A FIFO may
    // be in reset only for a reset of its own lane or of the MAC, and is
    // never ready then. mac_up must drop during a lane reset.
    bit [3:0] rst_before = '1, flag_before = '1;
    int       rst_fell [4], source_fell [4];

    always @(posedge lane_clk)
        for (int k = 0; k < 4; k++) begin
            if (pay_fifo_in_reset[k] && pay_ready[k])
                fail("ready in reset", $sformatf("lane %0d pay_ready high while its FIFO is in reset", k));
            if (pay_fifo_in_reset[k] && !reset_pending[k])
                fail("other lane affected", $sformatf("lane %0d FIFO in reset without a reset of that lane or the MAC", k));
            if (!mac_up) mac_up_dropped[k] = 1'b1;
            if (rst_before[k] && !rst_lane[k]) rst_fell[k] = lane_edge - 1;
            if (pay_fifo_in_reset[k]) flag_seen[k] = 1'b1;
            if (flag_before[k] && !pay_fifo_in_reset[k] && reset_pending[k] && flag_seen[k]
                    && !arst_lane[k] && !arst_mac) begin
                int clocks;
                clocks           = (lane_edge - 1) - rst_fell[k];
                reset_pending[k] = 1'b0;
                flag_seen[k]     = 1'b0;
                if (measure_flag[k]) begin
                    measure_flag[k] = 1'b0;
                    if (clocks < flag_clocks_seen_min) flag_clocks_seen_min = clocks;
                    if (clocks > flag_clocks_seen_max) flag_clocks_seen_max = clocks;
                    clocks = (lane_edge - 1) - source_fell[k];
                    if (clocks < source_clocks_min) source_clocks_min = clocks;
                    if (clocks > source_clocks_max) source_clocks_max = clocks;
                    clocks = (lane_edge - 1) - rst_fell[k];
                    if (clocks < flag_clocks_min || clocks > flag_clocks_max)
                        fail("flag release", $sformatf("lane %0d pay_fifo_in_reset fell %0d lane clocks after the lane left reset",
                                                       k, clocks));
                    if (!mac_up_dropped[k])
                        fail("mac_up", $sformatf("mac_up stayed high through the reset of lane %0d", k));
                end
            end
            rst_before[k]  = rst_lane[k];
            flag_before[k] = pay_fifo_in_reset[k];
        end

    // A lane offers a payload in the first clock after it leaves reset. It
    // must wait while the FIFO is still in reset and then go out whole.
    task automatic offer_after_reset(input int k);
        bit     done;
        Payload p = random_payload(k);
        paused[k] = 1'b1;
        wait (rst_lane[k]);
        wait (!rst_lane[k] && !writing[k]);
        @(negedge lane_clk);
        first_clock_offers++;
        if (pay_fifo_in_reset[k]) first_clock_waits++;
        drop_early[k] = (plant == "drop_first");
        write_payload(k, p, 0, -1, 0, done);
        drop_early[k] = 1'b0;
        if (!done) fail("first clock payload", $sformatf("lane %0d payload offered after the reset was not taken", k));
    endtask

    // Frames at the MAC output. A byte put out at edge n is seen at edge n + 1.
    Frame live;
    int   live_n = 0, live_lane = -1;
    Frame whole_frames [$];

    always @(posedge eth_clk) begin
        eth_edge++;
        if (tx_ctl_rise) begin
            if (live == null) begin
                live = new();
                live.start_edge = eth_edge - 1;
            end
            live.bytes.push_back({tx_data_fall, tx_data_rise});
            live_n = live.bytes.size();
            if (live_n == 52) live_lane = int'(live.bytes[51][5:4]);
            if (live_n == 52 && plant == "decode") live.bytes[51] ^= 8'h10;
        end else if (live != null) begin
            live.drop_edge = eth_edge - 1;
            frame_ended(live);
            live      = null;
            live_n    = 0;
            live_lane = -1;
        end
    end

    function automatic void frame_ended(input Frame f);
        int n = f.bytes.size();
        bit mac_cut = 1'b0, explained = 1'b0;

        if (n >= 28) f.ident = int'({f.bytes[26], f.bytes[27]});
        if (n >= 52) f.lane = int'(f.bytes[51][5:4]);
        if (n >= 48) f.length = int'({f.bytes[46], f.bytes[47]}) - 8;
        f.whole = f.length >= 0 && n == 8 + ((42 + f.length < 60) ? 60 : 42 + f.length) + 4;

        // MAC resets cut every frame on the wire at once. TX_EN then drops
        // between two edges, so the edge before the reset shows as the drop.
        foreach (resets[i])
            if (resets[i].mac && f.start_edge <= resets[i].start_edge) begin
                if (f.whole && f.drop_edge > resets[i].start_edge)
                    fail("whole through MAC reset", "frame sent whole across a MAC reset");
                if (!f.whole && f.drop_edge >= resets[i].start_edge && f.drop_edge <= resets[i].start_edge + 1) begin
                    mac_cut = 1'b1;
                    resets[i].cut++;
                end
            end

        // lane resets
        foreach (resets[i]) begin
            ResetEvent r = resets[i];
            int        start = r.start_edge;
            int        sent, remaining;
            if (r.mac || mac_cut || f.drop_edge <= start || f.start_edge > start + cut_edges_max) continue;
            sent      = (f.start_edge <= start) ? start - f.start_edge + 1 : 0;
            remaining = (f.length >= 0) ? 50 + f.length - sent : 1 << 20;
            if (f.whole) begin
                if (f.lane != r.lane) begin
                    if (sent > 0) whole_other++;
                    continue;
                end
                if (sent == 0) begin
                    fail("not cut", $sformatf("lane %0d frame started %0d eth clocks after its lane reset and was sent whole",
                                              f.lane, f.start_edge - start));
                    continue;
                end
                if (sent <= HEADER_CUT_MAX || remaining > PAYLOAD_CUT_MARGIN)
                    fail("not cut", $sformatf("lane %0d frame with %0d of %0d bytes out at its lane reset was not cut",
                                              f.lane, sent, n));
                if (remaining > largest_whole_remaining) largest_whole_remaining = remaining;
                if (remaining > 0) whole_last++;
                else whole_tail++;
            end else begin
                int delay = f.drop_edge - start;
                if (f.lane >= 0 && f.lane != r.lane) continue;
                explained = 1'b1;
                r.cut++;
                if (delay > cut_delay_max) cut_delay_max = delay;
                if (delay > cut_edges_max)
                    fail("cut late", $sformatf("lane %0d frame cut %0d eth clocks after its lane reset", r.lane, delay));
                if (remaining < ((plant == "finish") ? 64 : 4))
                    fail("cut after last word", $sformatf("lane %0d frame cut with %0d payload bytes to go at its reset",
                                                          r.lane, remaining));
                if (remaining < smallest_cut_remaining) smallest_cut_remaining = remaining;
                if (sent <= 50) cut_header++;
                else if (remaining > PAYLOAD_CUT_MARGIN) cut_payload++;
                else cut_last++;
            end
        end

        if (!f.whole) cut_frames++;
        if (!f.whole && !mac_cut && !explained)
            fail("cut without reason", $sformatf("frame of %0d bytes (lane %0d) cut with no reset that allows it", n, f.lane));

        // identification: a cut frame shows the number the next frame takes
        if (ident_restart && f.start_edge > mac_edge) begin
            expected_ident = 0;
            ident_restart  = 1'b0;
        end
        if (f.whole) begin
            if (f.ident != expected_ident)
                fail("identification", $sformatf("frame identification %04x, expected %04x", f.ident, expected_ident));
            expected_ident = (f.ident + 1) % 65536;
            if (f.start_edge > mac_edge) whole_since_mac++;
            whole_frames.push_back(f);
        end else if (!mac_cut && f.ident >= 0) begin
            if (f.ident != expected_ident)
                fail("identification", $sformatf("cut frame identification %04x, expected %04x", f.ident, expected_ident));
            if (plant == "ident") expected_ident = (expected_ident + 1) % 65536;
        end
    endfunction

    // scoreboard
    function automatic bit affects(input ResetEvent r, input int lane);
        return r.mac || r.lane == lane;
    endfunction

    // the reset that allows a payload to be lost before the given eth edge
    function automatic ResetEvent loss_reason(input Payload w, input int before_edge);
        foreach (resets[i])
            if (affects(resets[i], w.lane) && w.done_time < resets[i].start_time && resets[i].start_edge < before_edge)
                return resets[i];
        return null;
    endfunction

    function automatic bit same_words(input logic [31:0] a [$], input logic [31:0] b [$]);
        if (a.size() != b.size()) return 1'b0;
        foreach (a[i]) if (a[i] !== b[i]) return 1'b0;
        return 1'b1;
    endfunction

    function automatic void receive(input logic [31:0] words [$], input Frame f);
        int lane  = int'(words[0][21:20]);
        int found = -1;
        if (f == null) begin
            fail("decode", "payload from the PHY with no whole frame at the MAC output");
            return;
        end
        if (lane != f.lane) fail("decode", $sformatf("PHY payload of lane %0d, MAC output frame of lane %0d", lane, f.lane));

        foreach (written[lane][i])
            if (same_words(written[lane][i].words, words)) begin
                found = i;
                break;
            end

        if (found < 0) begin
            foreach (abandoned[lane][i]) begin
                Payload part = abandoned[lane][i];
                int     common = 0;
                while (common < part.words.size() && common < words.size() && part.words[common] === words[common])
                    common++;
                if (common == part.words.size() || common >= 2) begin
                    fail("glued payload", $sformatf("lane %0d payload of %0d words starts with %0d words of a payload dropped at a reset",
                                                    lane, words.size(), common));
                    return;
                end
            end
            fail("unexpected payload", $sformatf("lane %0d payload of %0d words %08x %08x matches nothing written",
                                                 lane, words.size(), words[0], words.size() > 1 ? words[1] : 32'h0));
            return;
        end

        // everything queued ahead of it must have had a reason to be lost
        for (int i = 0; i < found; i++) begin
            Payload    w = written[lane].pop_front();
            ResetEvent r = loss_reason(w, f.start_edge);
            if (r == null) fail("lost without reason", $sformatf("lane %0d payload %08x skipped with no reset of its lane or the MAC",
                                                                 lane, w.words[0]));
            else r.lost++;
        end

        // and the payload itself must not have waited through a reset
        begin
            Payload    w = written[lane].pop_front();
            ResetEvent r = loss_reason(w, f.start_edge);
            if (r != null)
                fail("queued payload sent", $sformatf("lane %0d payload complete before the %s reset at %0t sent after it",
                                                      lane, r.mac ? "MAC" : "lane", r.start_time));
        end
    endfunction

    always @(posedge eth_clk)
        while (phy.pending() > 0) begin
            logic [31:0] words [$];
            void'(phy.pop_payload(words));
            receive(words, whole_frames.size() > 0 ? whole_frames.pop_front() : null);
        end

    // a payload that must still arrive
    function automatic int required_pending();
        int count = 0;
        for (int k = 0; k < 4; k++)
            foreach (written[k][i])
                if (loss_reason(written[k][i], 1 << 30) == null) count++;
        return count;
    endfunction

    // Stops the traffic, lets every payload that must arrive do so, settles
    // the rest as lost and checks the counters.
    task automatic drain(input string episode);
        realtime start;
        for (int k = 0; k < 4; k++) pause_lane(k);
        start = $realtime;
        while (required_pending() > 0 && $realtime - start < 1_000_000.0) #(500);
        #(3000);
        for (int k = 0; k < 4; k++)
            while (written[k].size() > 0) begin
                Payload    w = written[k].pop_front();
                ResetEvent r = loss_reason(w, 1 << 30);
                if (r == null) fail("never arrived", $sformatf("lane %0d payload %08x never arrived (%s)", k, w.words[0], episode));
                else r.lost++;
            end
        if (reset_pending != 0 || pay_fifo_in_reset != 0)
            fail("flag release", $sformatf("FIFOs %b still in reset after %s", pay_fifo_in_reset, episode));
        if (!mac_up) fail("mac_up", $sformatf("mac_up low after %s", episode));
        #(1000);
        if (int'(tx_frames) != whole_since_mac + ((plant == "count") ? 1 : 0))
            fail("frame counter", $sformatf("tx_frames %0d after %s, expected %0d", tx_frames, episode,
                                            whole_since_mac + ((plant == "count") ? 1 : 0)));
        if (tx_dropped != 0 || tx_bad != 0)
            fail("drop counter", $sformatf("ETH_TX_DROPPED fields %0d and %0d after %s", tx_dropped, tx_bad, episode));
        paused = '0;
    endtask

    // the wire idle and nothing complete waiting
    task automatic wait_idle();
        realtime start = $realtime;
        while ((required_pending() > 0 || live != null) && $realtime - start < 1_000_000.0) #(200);
        #(500);
    endtask

    // waits until a frame of lane k is on the wire with between low and high
    // bytes seen, or gives up after the time-out
    task automatic wait_wire(input int k, input int low, input int high, output bit hit);
        realtime start = $realtime;
        hit = 1'b0;
        while ($realtime - start < 400_000.0) begin
            @(posedge lane_clk);
            if (live != null && live_n >= low && live_n <= high && (k < 0 || live_lane == k)) begin
                hit = 1'b1;
                return;
            end
        end
    endtask

    // episodes
    task automatic episode_mid_write(input int k);
        bit     done;
        Payload p = make_payload(k, 4 * $urandom_range(12, 200), 1);
        int     at = (plant == "late_reset") ? p.words.size() : $urandom_range(1, p.words.size() - 4);
        bit     held = 1'($urandom_range(0, 1));
        pause_lane(k);
        accepted[k] = 0;
        fork
            begin
                @(negedge lane_clk);
                write_payload(k, p, 10, held ? at : -1, held ? 100000 : 0, done);
                if (done) fail("mid-write", $sformatf("lane %0d payload completed through the reset", k));
            end
            begin
                wait (accepted[k] >= at);
                if (held) repeat ($urandom_range(0, 30)) @(posedge lane_clk);
                lane_reset(k, "mid-write");
            end
            offer_after_reset(k);
        join
    endtask

    // phase 0 header, 1 payload before its last word, 2 around the last
    // word, 3 padding or FCS
    task automatic episode_wire(input int k, input int phase);
        bit     done, hit, other_done;
        Payload q;
        int     bytes = (phase == 0) ? 4 * $urandom_range(6, 60)
                      : (phase == 3) ? 4 * $urandom_range(1, 40) : 4 * $urandom_range(40, 368);
        Payload p = make_payload(k, bytes, 1 + $urandom_range(0, 1));
        int     end_byte = 50 + bytes;
        int     low, high, other;
        string  name;
        case (phase)
            0: begin low = $urandom_range(1, 40); high = low + 2;         name = "own frame, header"; end
            1: begin low = 54;            high = end_byte - 24;          name = "own frame, payload"; end
            2: begin low = end_byte - $urandom_range(1, 12); high = low + 2; name = "own frame, last word"; end
            default: begin
                low  = end_byte;
                high = (bytes < 18) ? 50 + 18 + 1 : end_byte + 1;
                name = "own frame, padding or FCS";
            end
        endcase
        if (phase == 1) low = $urandom_range(low, high);

        // A header is not yet tagged with its lane, so only lane k may have
        // a complete payload. Another lane holds one half-written meanwhile.
        if (phase == 0) begin
            for (int j = 0; j < 4; j++) pause_lane(j);
            wait_idle();
            other = (k + 1 + $urandom_range(0, 2)) % 4;
            q = make_payload(other, 172, 1);
            accepted[other] = 0;
            fork
                begin
                    @(negedge lane_clk);
                    write_payload(other, q, 0, 5, 4000, other_done);
                    if (!other_done) fail("other lane affected", $sformatf("lane %0d payload dropped", other));
                end
                begin
                    wait (accepted[other] >= 5);
                    @(negedge lane_clk);
                    write_payload(k, p, 0, -1, 0, done);
                    wait_wire(-1, low, high, hit);
                    if (!hit) fail("coverage", $sformatf("%s never seen", name));
                    fork
                        lane_reset(k, name);
                        offer_after_reset(k);
                    join
                end
            join
            return;
        end

        pause_lane(k);
        @(negedge lane_clk);
        write_payload(k, p, 0, -1, 0, done);
        wait_wire(k, low, high, hit);
        if (!hit) fail("coverage", $sformatf("%s never seen", name));
        fork
            lane_reset(k, name);
            offer_after_reset(k);
        join
    endtask

    task automatic episode_other_lane(input int k);
        bit     done, hit;
        int     other = (k + 1 + $urandom_range(0, 2)) % 4;
        int     bytes = 4 * $urandom_range(40, 368);
        Payload p = make_payload(other, bytes, 1);
        pause_lane(other);
        @(negedge lane_clk);
        write_payload(other, p, 0, -1, 0, done);
        wait_wire(other, 54, 50 + bytes - 8, hit);
        if (!hit) fail("coverage", "other lane's frame never seen");
        if (plant == "mac_record") void'(new_reset(1'b1, -1, "MAC reset recorded, not made"));
        fork
            lane_reset(k, "other lane on the wire");
            offer_after_reset(k);
        join
    endtask

    // Two other lanes keep the link busy with long frames while lane k
    // queues several complete payloads behind them.
    task automatic episode_queued(input int k);
        int a = (k + 1) % 4, b = (k + 2) % 4;
        bit done_a, done_b, done_k;
        for (int j = 0; j < 4; j++) pause_lane(j);
        wait_idle();
        fork
            repeat (2) begin
                @(negedge lane_clk);
                write_payload(a, make_payload(a, 1472, 1), 0, -1, 0, done_a);
            end
            repeat (2) begin
                @(negedge lane_clk);
                write_payload(b, make_payload(b, 1472, 2), 0, -1, 0, done_b);
            end
            begin
                #(2000);
                repeat ($urandom_range(3, 6)) begin
                    @(negedge lane_clk);
                    write_payload(k, random_payload(k), 5, -1, 0, done_k);
                end
                repeat ($urandom_range(0, 200)) @(posedge lane_clk);
                fork
                    lane_reset(k, "payloads queued");
                    offer_after_reset(k);
                join
            end
        join
    endtask

    task automatic episode_mac(input int k, input bit lane_first);
        int  offset = $urandom_range(0, 15);
        bit  done;
        mac_overlaps++;
        fork
            begin
                if (!lane_first) repeat (offset) @(posedge lane_clk);
                lane_reset(k, lane_first ? "lane, then MAC" : "MAC, then lane");
            end
            begin
                if (lane_first) repeat (offset) @(posedge lane_clk);
                mac_reset(lane_first ? "lane, then MAC" : "MAC, then lane");
            end
            offer_after_reset(k);
        join
    endtask

    task automatic episode_random(input int k);
        #(1.0 + $urandom_range(0, 30000));
        fork
            lane_reset(k, "random time");
            offer_after_reset(k);
        join
    endtask

    task automatic run_episode(input int number);
        int    k = $urandom_range(0, 3);
        int    kind = number % 10;
        string name;
        case (kind)
            0: begin name = "mid-write";             episode_mid_write(k);     end
            1: begin name = "header";                episode_wire(k, 0);       end
            2: begin name = "payload";               episode_wire(k, 1);       end
            3: begin name = "last word";             episode_wire(k, 2);       end
            4: begin name = "padding or FCS";        episode_wire(k, 3);       end
            5: begin name = "other lane";            episode_other_lane(k);    end
            6: begin name = "queued";                episode_queued(k);        end
            7: begin name = "lane, then MAC";        episode_mac(k, 1'b1);     end
            8: begin name = "MAC, then lane";        episode_mac(k, 1'b0);     end
            default: begin name = "random time";     episode_random(k);        end
        endcase
        $display("%t episode %0d, lane %0d reset, %s", $realtime, number, k, name);
        drain($sformatf("episode %0d (%s, lane %0d)", number, name, k));
    endtask

    initial begin
        int episodes;
        episodes = 40;
        void'($value$plusargs("episodes=%d", episodes));
        void'($value$plusargs("plant=%s", plant));
        if (plant == "cut_edges") cut_edges_max = 3;
        if (plant == "mac_up") force mac_up = 1'b1;
        if (plant == "ready") force pay_ready = 4'hF;
        if (plant == "dropped") force tx_dropped = 16'd1;

        phy.fatal_on_error = 1'b0;
        phy.mac_dst  = mac_dst;
        phy.mac_src  = mac_src;
        phy.ip_src   = ip_src;
        phy.ip_dst   = ip_dst;
        phy.src_port = udp_src_port;
        phy.dst_port = udp_dst_port;
        phy.expect_ident(16'h0000);

        // global reset
        #(100);
        @(posedge lane_clk);
        #(0.5);
        arst_mac    = 1'b0;
        arst_lane   = '0;
        rst_regfile = 1'b0;
        wait (mac_up);
        tx_enable = 1'b1;
        if (plant == "flag") begin
            #(200);
            force pay_fifo_in_reset = 4'h1;
            #(100);
            release pay_fifo_in_reset;
        end
        #(500);

        for (int n = 0; n < episodes; n++) run_episode(n);

        // payloads lost to a lane reset beyond the one frame it may cut
        foreach (resets[i])
            if (!resets[i].mac && resets[i].lost > resets[i].cut) queued_lost += resets[i].lost - resets[i].cut;

        if (phy.errors != 0) fail("PHY model", $sformatf("%0d PHY model errors", phy.errors));
        if (phy.aborted != cut_frames)
            fail("PHY model", $sformatf("%0d cut frames at the MAC output, %0d in the PHY model", cut_frames, phy.aborted));

        // every case the rules name must have happened
        if (mid_write_dropped == 0) fail("coverage", "no payload dropped in mid-write");
        if (cut_header == 0) fail("coverage", "no frame cut in its header");
        if (cut_payload == 0) fail("coverage", "no frame cut before its last payload word");
        if (whole_tail == 0) fail("coverage", "no frame finished from its padding or FCS");
        if (whole_other == 0) fail("coverage", "no other lane's frame on the wire at a lane reset");
        if (queued_lost == 0) fail("coverage", "no queued payload lost");
        if (mac_overlaps == 0) fail("coverage", "no lane reset overlapping a MAC reset");
        if (first_clock_waits == 0) fail("coverage", "no payload offered in the first clock waited");
        if (expected_cut.sum() == 0) fail("coverage", "no payload cut by a FIFO reset");

        // cut counters, never cleared by the MAC and lane resets
        if (plant == "cut_count") expected_cut[1]++;
        foreach (expected_cut[k])
            if (int'(pay_cut[k]) != expected_cut[k])
                fail("cut counter", $sformatf("lane %0d counted %0d payloads cut by a FIFO reset, expected %0d",
                                              k, pay_cut[k], expected_cut[k]));

        $display("tb_lane_reset: %0d lane resets, %0d MAC resets, %0d whole frames, %0d cut frames (PHY model)",
                 count_resets(1'b0), count_resets(1'b1), phy.frames, phy.aborted);
        $display("tb_lane_reset: own frame cut in header %0d, before the last word %0d, around it %0d;",
                 cut_header, cut_payload, cut_last);
        $display("tb_lane_reset: own frame finished around the last word %0d, from padding or FCS %0d;",
                 whole_last, whole_tail);
        $display("tb_lane_reset: other lane's frame finished %0d, mid-write payloads dropped %0d, queued payloads lost %0d",
                 whole_other, mid_write_dropped, queued_lost);
        $display("tb_lane_reset: payloads cut by a FIFO reset per lane %p", expected_cut);
        $display("tb_lane_reset: first-clock payloads %0d, %0d of them waited; latest cut %0d eth clocks after the reset",
                 first_clock_offers, first_clock_waits, cut_delay_max);
        $display("tb_lane_reset: flag fell %0d to %0d lane clocks after the lane left reset, %0d to %0d after its source fell",
                 flag_clocks_seen_min, flag_clocks_seen_max, source_clocks_min, source_clocks_max);
        $display("tb_lane_reset: payload bytes still to go at the reset, at most %0d for a frame that finished, at least %0d for one cut",
                 largest_whole_remaining, smallest_cut_remaining);
        foreach (error_kinds[kind]) $display("tb_lane_reset: %0d errors of kind '%s'", error_kinds[kind], kind);
        if (failures == 0) begin
            $display("PASS tb_lane_reset");
            $finish;
        end else begin
            $display("FAIL tb_lane_reset, %0d errors", failures);
            $fatal(1);
        end
    end

    function automatic int count_resets(input bit mac);
        int count = 0;
        foreach (resets[i]) if (resets[i].mac == mac) count++;
        return count;
    endfunction

    initial begin
        #(100ms);
        $display("FAIL tb_lane_reset, time-out");
        $fatal(1);
    end
endmodule
