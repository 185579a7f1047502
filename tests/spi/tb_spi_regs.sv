// Register file through its SPI port
`timescale 1ns/1ps

module tb_spi_regs;

    logic clk = 1'b0;
    always #5.5556 clk = !clk;

    // DUT
    logic arst = 1'b1, rst;
    logic spi_sck, spi_cs_n, spi_mosi, spi_miso, sck_pin, miso_pin;
    logic irq_pull_low, phy_rst_n, mdc, mdio_out, mdio_oe;
    wire  mdio_pin;
    logic split_mode = 1'b0;

    logic [12:0] soft_reset_start, soft_reset_done = '0;
    logic [11:0] irq_event, irq_event_tb = '0;

    logic [47:0] mac_dst, mac_src;
    logic [31:0] ip_src, ip_dst;
    logic [15:0] udp_src_port, udp_dst_port;
    logic        tx_enable;
    logic [7:0]  match_k1, match_k2, threshold_q0, threshold_q1, threshold_q2;
    logic [7:0]  adapt_noise_gain, adapt_sudden_fraction;
    logic [5:0]  model_kbf, model_init_variance, model_init_weight;
    logic [3:0][31:0] frame_size, rx_control;
    logic [3:0]       frame_size_write;

    logic [3:0][31:0] lane_frames, lane_abandoned, lane_lines_skipped, lane_lines_passed;
    logic [3:0][31:0] lane_lines_raw, rx_errors, dma_words, dma_busy;
    logic [3:0][7:0]  threshold_now;
    logic [3:0][15:0] payload_cut;
    logic [3:0]       frame_start_down = '0;
    logic [3:0]       full_drop = '0;
    logic [31:0]      eth_tx_frames = 32'h7100_0001, eth_rx_good = 32'h7300_0003, eth_rx_bad = 32'h7400_0004;
    logic [15:0]      eth_tx_dropped = 16'h7202, eth_tx_bad = 16'h72B2;

    reset_bridge u_reset (.clk(clk), .arst(arst), .rst(rst));

    spi_regs #(.VERSION(8'h01)) dut (
        .clk(clk), .rst(rst),
        .spi_sck_in(sck_pin), .spi_cs_n_in(spi_cs_n), .spi_mosi_in(spi_mosi), .spi_miso_out(spi_miso),
        .spi_irq(irq_pull_low), .phy_rst_n_out(phy_rst_n),
        .mdc_out(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_pin),
        .*);

    // board delays: SCK into the FPGA, MISO out to the host
    realtime miso_delay = 8.0;

    assign #2.0 sck_pin = spi_sck;
    always @(spi_miso) miso_pin <= #(miso_delay) spi_miso;

    spi_host host (.sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(miso_pin));

    // status inputs, a fixed pattern each and one free-running count
    int unsigned cycles = 0;
    always @(posedge clk) cycles <= cycles + 1;

    for (genvar k = 0; k < 4; k++) begin : g_status
        assign lane_frames[k]        = (k == 1) ? cycles : {8'h10 + 8'(k), 24'h000002};
        assign lane_abandoned[k]     = {8'h10 + 8'(k), 24'h000003};
        assign lane_lines_skipped[k] = {8'h10 + 8'(k), 24'h000004};
        assign lane_lines_passed[k]  = {8'h10 + 8'(k), 24'h000005};
        assign lane_lines_raw[k]     = {8'h10 + 8'(k), 24'h000006};
        assign rx_errors[k]          = {8'h10 + 8'(k), 24'h000007};
        assign threshold_now[k]      = 8'h50 + 8'(k);
        assign dma_words[k]          = {8'h10 + 8'(k), 24'h000009};
        assign dma_busy[k]           = {8'h10 + 8'(k), 24'h00000A};
        assign payload_cut[k]        = 16'h2C00 + 16'(k);
    end

    // A new event can be placed in the clock of an IRQ_STATUS write
    logic [11:0] collide_bits = '0;

    assign irq_event = irq_event_tb |
        ((dut.write_strobe && dut.address == 16'h0003) ? collide_bits : 12'h000);

    // reset controller stand-in, done after a different delay per unit
    int starts [13];
    for (genvar b = 0; b < 13; b++) begin : g_reset_unit
        initial starts[b] = 0;
        always @(posedge clk)
            if (soft_reset_start[b]) begin
                starts[b]++;
                fork
                    begin
                        repeat (2000 + 300 * b) @(posedge clk);
                        soft_reset_done[b] <= 1'b1;
                        @(posedge clk);
                        soft_reset_done[b] <= 1'b0;
                    end
                join_none
            end
    end

    // frame-size clear pulses
    int size_pulses [4];
    for (genvar k = 0; k < 4; k++) begin : g_pulse
        initial size_pulses[k] = 0;
        always @(posedge clk) if (frame_size_write[k]) size_pulses[k]++;
    end

    // PHY management stand-in
    logic        phy_oe = 1'b0, phy_out = 1'b1;
    logic [15:0] phy_regs [32][32];
    int          ones = 0, frame_bit = -1;
    logic [31:0] frame;
    logic [4:0]  last_phy, last_reg;
    logic [15:0] last_data;
    int          mdio_writes = 0, mdio_reads = 0;
    bit          read_op = 1'b0;
    logic [4:0]  read_phy, read_reg;

    assign mdio_pin = mdio_oe ? mdio_out : (phy_oe ? phy_out : 1'b1);

    always @(posedge mdc) begin
        if (mdio_oe && phy_oe) fail("MDIO driven from both ends");
        if (frame_bit < 0) begin
            if (mdio_pin === 1'b0 && ones >= 32) begin
                frame_bit = 1;
                frame     = 32'h0;
            end
            ones = (mdio_pin === 1'b1) ? ones + 1 : 0;
        end else begin
            frame = {frame[30:0], mdio_pin};
            if (frame_bit == 13) begin
                read_op  = (frame[11:10] == 2'b10);
                read_phy = frame[9:5];
                read_reg = frame[4:0];
                if (read_op) mdio_reads++;
            end
            if (read_op && frame_bit >= 13 && frame_bit < 31) begin
                if (frame_bit == 13) begin
                    phy_oe  <= #100 1'b0;
                end else if (frame_bit == 14) begin
                    phy_oe  <= #100 1'b1;
                    phy_out <= #100 1'b0;
                end else begin
                    phy_out <= #100 phy_regs[read_phy][read_reg][30 - frame_bit];
                end
            end
            if (frame_bit == 31) begin
                phy_oe <= #100 1'b0;
                read_op = 1'b0;
                if (frame[29:28] == 2'b01) begin
                    if (frame[31:30] != 2'b01 || frame[17:16] != 2'b10) fail("MDIO write frame malformed");
                    mdio_writes++;
                    {last_phy, last_reg, last_data} = {frame[27:23], frame[22:18], frame[15:0]};
                    phy_regs[frame[27:23]][frame[22:18]] = frame[15:0];
                end
                frame_bit = -1;
                ones      = 0;
            end else begin
                frame_bit++;
            end
        end
    end

    // checks
    int failures = 0;
    bit plant_reset_value = 1'b0, plant_frames_down = 1'b0, plant_full_dropped = 1'b0;

    function automatic void fail(input string message);
        failures++;
        $display("%t tb_spi_regs: ERROR %s", $realtime, message);
    endfunction

    task automatic expect_read(input logic [15:0] address, input logic [31:0] wanted, input string what);
        logic [31:0] value;
        host.read(address, value);
        if (value !== wanted) fail($sformatf("%s at %04x reads %08x, expected %08x", what, address, value, wanted));
    endtask

    // register table: address, reset value, writable bits, kind
    typedef enum {RO, RW, STATUS} access_t;
    typedef struct {
        logic [15:0] address;
        logic [31:0] reset;
        logic [31:0] writable;
        access_t     access;
        string       name;
    } register_t;

    register_t table_[$];

    function automatic void add(input logic [15:0] address, input logic [31:0] reset,
                                input logic [31:0] writable, input access_t access, input string name);
        register_t r;
        r.address  = address;
        r.reset    = reset;
        r.writable = writable;
        r.access   = access;
        r.name     = name;
        table_.push_back(r);
    endfunction

    function automatic void build_table();
        logic [31:0] size = split_mode ? {4'h0, 12'd1080, 4'h0, 12'd1920} : {4'h0, 12'd720, 4'h0, 12'd1280};
        table_.delete();
        add(16'h0000, plant_reset_value ? 32'h4B424754 : 32'h4B424753, 32'h0, RO, "ID");
        add(16'h0001, {16'h0, 8'h01, 7'h0, split_mode}, 32'h0, RO, "IMAGE");
        add(16'h0004, 32'h0, 32'h00000FFF, RW, "IRQ_ENABLE");
        add(16'h0008, 32'h0000FFFF, 32'h0000FFFF, RW, "MAC_DST_HI");
        add(16'h0009, 32'hFFFFFFFF, 32'hFFFFFFFF, RW, "MAC_DST_LO");
        add(16'h000A, 32'h00000200, 32'h0000FFFF, RW, "MAC_SRC_HI");
        add(16'h000B, 32'h00000001, 32'hFFFFFFFF, RW, "MAC_SRC_LO");
        add(16'h000C, 32'hC0A80102, 32'hFFFFFFFF, RW, "IP_SRC");
        add(16'h000D, 32'hFFFFFFFF, 32'hFFFFFFFF, RW, "IP_DST");
        add(16'h000E, 32'h17701770, 32'hFFFFFFFF, RW, "UDP_PORTS");
        add(16'h000F, 32'h0, 32'h00000003, RW, "ETH_CONTROL");
        add(16'h0011, 32'h71000001, 32'h0, RO, "ETH_TX_FRAMES");
        add(16'h0012, 32'h72B27202, 32'h0, RO, "ETH_TX_DROPPED");
        add(16'h0013, 32'h73000003, 32'h0, RO, "ETH_RX_FRAMES");
        add(16'h0014, 32'h74000004, 32'h0, RO, "ETH_RX_ERRORS");
        add(16'h0020, 32'h00001C14, 32'h0000FFFF, RW, "MATCH");
        add(16'h0021, 32'h00012718, 32'h003F3F3F, RW, "MODEL");
        add(16'h0022, 32'h00110C08, 32'h00FFFFFF, RW, "THRESHOLD");
        add(16'h0023, 32'h00004D1A, 32'h0000FFFF, RW, "ADAPT");
        for (int k = 0; k < 4; k++) begin
            logic [15:0] base = 16'h0100 + 16'(32 * k);
            // all ones and all zeros are illegal sizes, so the generic access test must see no change
            add(base + 0, size, 32'h0, RW, $sformatf("FRAME_SIZE %0d", k));
            add(base + 1, 32'h0B000001, 32'hFFFF0003, RW, $sformatf("RX_CONTROL %0d", k));
            if (k != 1) add(base + 2, {8'h10 + 8'(k), 24'h2}, 32'h0, RO, $sformatf("FRAMES %0d", k));
            for (int r = 3; r <= 10; r++)
                if (r != 8) add(base + 16'(r), {8'h10 + 8'(k), 24'(r)}, 32'h0, RO, $sformatf("lane %0d status %0d", k, r));
            add(base + 8, {24'h0, 8'h50 + 8'(k)}, 32'h0, RO, $sformatf("THRESHOLD_NOW %0d", k));
            add(base + 11, {16'h0, 16'h2C00 + 16'(k)}, 32'h0, RO, $sformatf("DROPPED %0d", k));
            add(base + 12, 32'h0, 32'h0, RO, $sformatf("FULL_DROPPED %0d", k));
        end
    endfunction

    // outputs seen by the rest of the design, to catch stray writes
    function automatic logic [523:0] outputs();
        return {mac_dst, mac_src, ip_src, ip_dst, udp_src_port, udp_dst_port, tx_enable, phy_rst_n,
                match_k1, match_k2, model_kbf, model_init_variance, model_init_weight,
                threshold_q0, threshold_q1, threshold_q2, adapt_noise_gain, adapt_sudden_fraction,
                frame_size, rx_control};
    endfunction

    task automatic test_reset_values();
        $display("%t reset values", $realtime);
        foreach (table_[i]) expect_read(table_[i].address, table_[i].reset, {table_[i].name, " reset"});
        expect_read(16'h0002, 32'h0, "SOFT_RESET reset");
        expect_read(16'h0003, 32'h0, "IRQ_STATUS reset");
        expect_read(16'h0010, 32'h0, "MDIO reset");
        if (!phy_rst_n) fail("phy_rst_n low after reset");
        if (tx_enable) fail("tx_enable set after reset");
        if (irq_pull_low) fail("interrupt asserted after reset");
    endtask

    task automatic test_access();
        logic [523:0] earlier;
        logic [15:0]  unlisted [$] = '{16'h0005, 16'h0007, 16'h0015, 16'h001F, 16'h0024, 16'h00FF,
                                       16'h010D, 16'h011F, 16'h0180, 16'h0200, 16'h8002, 16'hFFFF};
        $display("%t access types", $realtime);
        foreach (table_[i]) begin
            register_t r = table_[i];
            if (r.access == RW) begin
                host.write(r.address, 32'hFFFFFFFF);
                expect_read(r.address, (r.reset & ~r.writable) | r.writable, {r.name, " after ones"});
                host.write(r.address, 32'h0);
                expect_read(r.address, r.reset & ~r.writable, {r.name, " after zeros"});
                host.write(r.address, r.reset);
                expect_read(r.address, r.reset, {r.name, " restored"});
            end else begin
                earlier = outputs();
                host.write(r.address, ~r.reset);
                expect_read(r.address, r.reset, {r.name, " after a write"});
                if (outputs() !== earlier) fail({"write to ", r.name, " changed an output"});
            end
        end

        // outputs follow the registers
        host.write(16'h0009, 32'hDEADBEEF);
        host.write(16'h0008, 32'h0000CAFE);
        host.write(16'h000E, 32'h12345678);
        host.write(16'h0021, 32'h00051F2A);
        host.write(16'h0121, 32'h00A00003);
        #(100);
        if (mac_dst !== 48'hCAFE_DEADBEEF) fail("mac_dst output");
        if (udp_src_port !== 16'h1234 || udp_dst_port !== 16'h5678) fail("port outputs");
        if (model_kbf !== 6'h2A || model_init_variance !== 6'h1F || model_init_weight !== 6'h05) fail("MODEL outputs");
        if (rx_control[1] !== 32'h00A00003) fail("RX_CONTROL output");
        host.write(16'h000F, 32'h3);
        #(100);
        if (!tx_enable || phy_rst_n) fail("ETH_CONTROL outputs");
        host.write(16'h000F, 32'h0);

        $display("%t unlisted addresses", $realtime);
        earlier = outputs();
        foreach (unlisted[i]) begin
            host.write(unlisted[i], 32'hFFFFFFFF);
            expect_read(unlisted[i], 32'h0, "unlisted address");
        end
        if (outputs() !== earlier) fail("write to an unlisted address changed an output");
    endtask

    task automatic test_frame_size();
        int earlier [4];
        logic [11:0] width_a, width_b, width_c;
        logic [31:0] kept [4];
        logic [31:0] illegal [$];
        $display("%t frame size writes", $realtime);
        width_a = split_mode ? 12'd640 : 12'd96;
        width_b = split_mode ? 12'd1280 : 12'd98;
        width_c = split_mode ? 12'd1920 : 12'd100;
        foreach (size_pulses[k]) earlier[k] = size_pulses[k];
        host.write(16'h0100, {4'h0, 12'd64, 4'h0, width_a});
        host.write(16'h0120, {4'h0, 12'd65, 4'h0, width_b});
        host.write(16'h0160, {4'h0, 12'd66, 4'h0, width_c});
        #(100);
        if (!split_mode) begin
            if (size_pulses[0] - earlier[0] != 1 || size_pulses[1] - earlier[1] != 1 ||
                size_pulses[2] - earlier[2] != 0 || size_pulses[3] - earlier[3] != 1)
                fail("frame-size pulses");
            if (frame_size[1] !== {4'h0, 12'd65, 4'h0, width_b} || frame_size[3][27:16] !== 12'd66)
                fail("frame size outputs");
        end else begin
            // lane 1 follows lane 0, writes to lanes 1 and 3 are ignored
            if (size_pulses[0] - earlier[0] != 1 || size_pulses[1] - earlier[1] != 1 ||
                size_pulses[2] - earlier[2] != 0 || size_pulses[3] - earlier[3] != 0)
                fail("frame-size pulses in dual1080");
            if (frame_size[1] !== {4'h0, 12'd64, 4'h0, width_a}) fail("lane 1 frame size in dual1080");
            expect_read(16'h0120, {4'h0, 12'd64, 4'h0, width_a}, "FRAME_SIZE 1 mirror");
            if (frame_size[3][11:0] !== 12'd1920) fail("lane 3 frame size in dual1080");
        end

        // sizes outside the range are ignored, with no pulse
        illegal = '{{4'h0, 12'd64, 4'h0, 12'd97}, {4'h0, 12'd7, 4'h0, 12'd640}, {4'h0, 12'd1081, 4'h0, 12'd640},
                    {4'h0, 12'd64, 4'h0, 12'd1922}, {4'h0, 12'd64, 4'h0, 12'd14},
                    {4'h0, 12'd64, 4'h0, split_mode ? 12'd960 : 12'd1282}};
        foreach (size_pulses[k]) begin
            earlier[k] = size_pulses[k];
            kept[k] = frame_size[k];
        end
        foreach (illegal[i]) host.write(16'h0100, illegal[i]);
        #(100);
        foreach (size_pulses[k])
            if (size_pulses[k] != earlier[k] || frame_size[k] !== kept[k])
                fail($sformatf("illegal frame size accepted on lane %0d", k));

        // read back, lanes 1 and 3 showing the left lane in dual1080
        foreach (kept[k])
            expect_read(16'h0100 + 16'(32 * k), kept[k], "FRAME_SIZE after illegal writes");
        if (split_mode) expect_read(16'h0160, kept[2], "FRAME_SIZE 3 mirror");
        else            expect_read(16'h0160, {4'h0, 12'd66, 4'h0, width_c}, "FRAME_SIZE 3");
    endtask

    task automatic test_soft_reset();
        logic [31:0] value;
        int          earlier [13];
        int          polls = 0;
        $display("%t soft resets", $realtime);
        foreach (starts[b]) earlier[b] = starts[b];
        host.write(16'h0002, 32'h0);
        host.write(16'h0002, 32'hFFFFFFFF);
        expect_read(16'h0002, 32'h00001FFF, "SOFT_RESET while running");
        host.write(16'h0002, 32'h00001FFF);
        host.write(16'h0002, 32'h0);
        do begin
            host.read(16'h0002, value);
            polls++;
            if ((value & ~32'h1FFF) != 0) fail("SOFT_RESET reads bits above 12");
        end while (value != 0 && polls < 100);
        if (value != 0) fail("SOFT_RESET never cleared");
        if (polls < 3) fail("SOFT_RESET cleared before the slowest unit was done");
        foreach (starts[b])
            if (starts[b] - earlier[b] != 1) fail($sformatf("reset %0d started %0d times", b, starts[b] - earlier[b]));

        // one unit alone
        host.write(16'h0002, 32'h00000020);
        expect_read(16'h0002, 32'h00000020, "SOFT_RESET lane 1");
        #(40000);
        expect_read(16'h0002, 32'h0, "SOFT_RESET lane 1 done");
    endtask

    task automatic test_interrupts();
        $display("%t interrupts", $realtime);
        @(negedge clk) irq_event_tb = 12'h0A5;
        @(negedge clk) irq_event_tb = 12'h000;
        expect_read(16'h0003, 32'h000000A5, "IRQ_STATUS after events");
        #(100);
        if (irq_pull_low) fail("interrupt with nothing enabled");
        host.write(16'h0004, 32'h00000004);
        #(100);
        if (!irq_pull_low) fail("interrupt not asserted for an enabled bit");
        host.write(16'h0003, 32'h00000004);
        expect_read(16'h0003, 32'h000000A1, "IRQ_STATUS after clearing bit 2");
        #(100);
        if (irq_pull_low) fail("interrupt still asserted after the clear");

        // event in the same clock as the clear wins
        collide_bits = 12'h081;
        host.write(16'h0003, 32'h00000FFF);
        collide_bits = 12'h000;
        expect_read(16'h0003, 32'h00000081, "IRQ_STATUS after a clear that met new events");
        host.write(16'h0003, 32'h00000FFF);
        expect_read(16'h0003, 32'h0, "IRQ_STATUS cleared");
        host.write(16'h0004, 32'h0);
    endtask

    task automatic test_snapshot();
        logic [31:0] value;
        int unsigned at_address;
        int          offsets [int];
        $display("%t counter snapshot", $realtime);
        for (int n = 0; n < 16; n++) begin
            fork
                host.read(16'h0122, value);
                begin
                    @(posedge host.sck);
                    wait (host.address_done > 0 && $realtime - host.address_done < 1.0);
                    at_address = cycles;
                end
            join
            // synchronizer, edge, bit count, strobe and select, one clock each
            if (value - at_address < 5 || value - at_address > 7)
                fail($sformatf("snapshot %0d, counter at the last address bit %0d", value, at_address));
            host.address_done = 0;
            offsets[value - at_address]++;
        end
        $display("snapshot clocks after the last address bit: %p", offsets);
    endtask

    // Frame starts taken while the channel is down, counted per lane, with
    // pulses on several lanes in the same clock and on consecutive clocks
    int frames_down [4] = '{0, 0, 0, 0};

    task automatic pulse_frames_down(input logic [3:0] lanes);
        @(negedge clk) frame_start_down = lanes;
        @(negedge clk) frame_start_down = '0;
        foreach (frames_down[k]) if (lanes[k]) frames_down[k]++;
    endtask

    task automatic check_dropped(input string what);
        foreach (frames_down[k])
            expect_read(16'h010B + 16'(32 * k),
                        {16'(frames_down[k] + ((plant_frames_down && k == 2) ? 1 : 0)), 16'h2C00 + 16'(k)},
                        $sformatf("DROPPED %0d %s", k, what));
    endtask

    task automatic test_frames_down();
        $display("%t frames taken while the channel is down", $realtime);
        pulse_frames_down(4'b0001);
        pulse_frames_down(4'b0110);
        @(negedge clk) frame_start_down = 4'b1100;
        repeat (3) @(negedge clk);
        frame_start_down = '0;
        frames_down[2] += 3;
        frames_down[3] += 3;
        for (int n = 0; n < 5; n++) pulse_frames_down(4'b0010);
        check_dropped("after pulses");
        if (frames_down[0] != 1 || frames_down[1] != 6 || frames_down[2] != 4 || frames_down[3] != 3)
            fail("frames-down pattern");
    endtask

    // Payloads dropped at a full lane FIFO, counted per lane. Lane 3 is then held
    // high for 65,538 clocks, so its 16-bit count wraps past the one pulse before to 3.
    int full_dropped [4] = '{0, 0, 0, 0};

    task automatic pulse_full_drop(input logic [3:0] lanes, input int clocks);
        @(negedge clk) full_drop = lanes;
        repeat (clocks) @(negedge clk);
        full_drop = '0;
        foreach (full_dropped[k]) if (lanes[k]) full_dropped[k] += clocks;
    endtask

    task automatic check_full_dropped(input string what);
        foreach (full_dropped[k])
            expect_read(16'h010C + 16'(32 * k),
                        32'(16'(full_dropped[k] + ((plant_full_dropped && k == 1) ? 1 : 0))),
                        $sformatf("FULL_DROPPED %0d %s", k, what));
    endtask

    task automatic test_full_dropped();
        $display("%t payloads dropped at a full lane FIFO", $realtime);
        pulse_full_drop(4'b1000, 1);
        pulse_full_drop(4'b0011, 1);
        pulse_full_drop(4'b0110, 3);
        for (int n = 0; n < 4; n++) pulse_full_drop(4'b0001, 1);
        check_full_dropped("after pulses");
        if (full_dropped[0] != 5 || full_dropped[1] != 4 || full_dropped[2] != 3 || full_dropped[3] != 1)
            fail("full-drop pattern");
        pulse_full_drop(4'b1000, 65536 + 2);
        check_full_dropped("after a wrap");
        expect_read(16'h016C, 32'd3, "FULL_DROPPED 3 wrapped");
    endtask

    task automatic test_commands();
        logic [63:0] unused;
        logic [523:0] earlier = outputs();
        $display("%t unknown command and cut transfers", $realtime);
        host.transfer({8'h03, 16'h000C, 32'h01020304, 8'h00}, 56, unused);
        host.transfer({8'h02, 16'h000C, 32'h01020304, 8'h00}, 50, unused);
        host.transfer({8'h0A, 16'h000C, 32'h01020304, 8'h00}, 64, unused);
        if (outputs() !== earlier) fail("ignored transfer changed an output");
        expect_read(16'h000C, 32'hC0A80102, "IP_SRC after ignored transfers");
    endtask

    task automatic test_mdio();
        logic [31:0] value;
        int          polls = 0;
        $display("%t management", $realtime);
        phy_regs[3][4] = 16'h0000;
        phy_regs[3][2] = 16'h1C5D;
        host.write(16'h0010, {2'b01, 2'b01, 5'd3, 5'd4, 2'b10, 16'hB00F});
        expect_read(16'h0010, 32'h80000000, "MDIO busy");
        do begin
            host.read(16'h0010, value);
            polls++;
        end while (value[31] && polls < 200);
        if (mdio_writes != 1 || last_phy != 5'd3 || last_reg != 5'd4 || last_data != 16'hB00F)
            fail("MDIO write not seen by the PHY");
        host.write(16'h0010, {2'b01, 2'b10, 5'd3, 5'd2, 2'b00, 16'h0000});
        polls = 0;
        do begin
            host.read(16'h0010, value);
            polls++;
        end while (value[31] && polls < 200);
        if (mdio_reads != 1) fail("MDIO read not seen by the PHY");
        if (value !== 32'h00001C5D) fail($sformatf("MDIO read returned %08x", value));
    endtask

    // Reset during a write, then a transfer that starts in the first clock
    // after the register file leaves reset.
    task automatic test_reset_mid_transfer();
        $display("%t reset during a transfer", $realtime);
        host.write(16'h000B, 32'h55AA55AA);
        fork
            host.write(16'h000B, 32'h12345678);
            begin
                #(800);
                arst = 1'b1;
                #(200);
                arst = 1'b0;
            end
        join
        expect_read(16'h000B, 32'h00000001, "MAC_SRC_LO after a write cut by reset");

        arst = 1'b1;
        #(100);
        arst = 1'b0;
        host.start_jitter = 1'b0;
        @(negedge dut.rst);
        host.write(16'h000B, 32'h600DF00D);
        host.start_jitter = 1'b1;
        expect_read(16'h000B, 32'h600DF00D, "MAC_SRC_LO written right after reset");
        host.write(16'h000B, 32'h00000001);
    endtask

    initial begin
        real rate_mhz;
        rate_mhz = 15.0;
        if ($test$plusargs("split")) split_mode = 1'b1;
        if ($test$plusargs("plant_reset_value")) plant_reset_value = 1'b1;
        if ($test$plusargs("plant_frames_down")) plant_frames_down = 1'b1;
        if ($test$plusargs("plant_full_dropped")) plant_full_dropped = 1'b1;
        void'($value$plusargs("miso_delay=%f", miso_delay));
        build_table();

        #(100);
        arst = 1'b0;
        #(200);

        host.half_period = 1000.0 / rate_mhz / 2.0;
        test_reset_values();
        test_access();
        test_frame_size();
        test_soft_reset();
        test_interrupts();
        test_snapshot();
        test_frames_down();
        test_full_dropped();
        test_commands();
        test_mdio();
        test_reset_mid_transfer();

        // the register file reset clears the frame count
        foreach (frames_down[k]) frames_down[k] = 0;
        check_dropped("after the register file reset");
        foreach (full_dropped[k]) full_dropped[k] = 0;
        check_full_dropped("after the register file reset");

        // slow host
        host.half_period = 500.0;
        expect_read(16'h0000, 32'h4B424753, "ID at 1 MHz");
        host.write(16'h0022, 32'h00302010);
        host.half_period = 1000.0 / rate_mhz / 2.0;
        expect_read(16'h0022, 32'h00302010, "THRESHOLD written at 1 MHz");

        $display("smallest MISO setup at 15 MHz %0.1f ns", host.worst_setup);
        if (host.timing_errors != 0) fail($sformatf("%0d MISO timing errors", host.timing_errors));
        if (failures == 0) begin
            if (split_mode) $display("PASS tb_spi_regs dual1080");
            else            $display("PASS tb_spi_regs quad720");
            $finish;
        end else begin
            $display("FAIL tb_spi_regs, %0d errors", failures);
            $fatal(1);
        end
    end

    initial begin
        #(50ms);
        $display("FAIL tb_spi_regs, time-out");
        $fatal(1);
    end
endmodule
