// Register file behind the SPI port, on the lane clock. Writes land one
// clock after the last data bit, and configuration is driven out as
// quasi-static fields. A read samples status once, a few clocks after the
// last address bit, and takes settings from a copy in distributed RAM,
// which keeps them out of the wide read multiplexer.
module spi_regs #(
    parameter logic [7:0] VERSION = 8'h01
) (
    input  logic             clk,
    input  logic             rst,

    // pins, through plain buffers
    input  logic             spi_sck_in,
    input  logic             spi_cs_n_in,
    input  logic             spi_mosi_in,
    output logic             spi_miso_out,
    output logic             spi_irq,
    output logic             phy_rst_n_out,
    output logic             mdc_out,
    output logic             mdio_out,
    output logic             mdio_oe,
    input  logic             mdio_in,

    input  logic             split_mode,

    // soft resets and interrupts
    output logic [12:0]      soft_reset_start,
    input  logic [12:0]      soft_reset_done,
    input  logic [11:0]      irq_event,

    // network settings
    output logic [47:0]      mac_dst,
    output logic [47:0]      mac_src,
    output logic [31:0]      ip_src,
    output logic [31:0]      ip_dst,
    output logic [15:0]      udp_src_port,
    output logic [15:0]      udp_dst_port,
    output logic             tx_enable,

    // lane settings
    output logic [7:0]       match_k1,
    output logic [7:0]       match_k2,
    output logic [5:0]       model_kbf,
    output logic [5:0]       model_init_variance,
    output logic [5:0]       model_init_weight,
    output logic [7:0]       threshold_q0,
    output logic [7:0]       threshold_q1,
    output logic [7:0]       threshold_q2,
    output logic [7:0]       adapt_noise_gain,
    output logic [7:0]       adapt_sudden_fraction,

    output logic [3:0][31:0] frame_size,
    output logic [3:0]       frame_size_write,
    output logic [3:0][31:0] rx_control,

    // status
    input  logic [3:0][31:0] lane_frames,
    input  logic [3:0][31:0] lane_abandoned,
    input  logic [3:0][31:0] lane_lines_skipped,
    input  logic [3:0][31:0] lane_lines_passed,
    input  logic [3:0][31:0] lane_lines_raw,
    input  logic [3:0][31:0] rx_errors,
    input  logic [3:0][7:0]  threshold_now,
    input  logic [3:0][31:0] dma_words,
    input  logic [3:0][31:0] dma_busy,
    input  logic [3:0][15:0] payload_cut,
    input  logic [3:0]       frame_start_down,
    input  logic [3:0]       full_drop,

    input  logic [31:0]      eth_tx_frames,
    input  logic [15:0]      eth_tx_dropped,
    input  logic [15:0]      eth_tx_bad,
    input  logic [31:0]      eth_rx_good,
    input  logic [31:0]      eth_rx_bad
);
    localparam logic [31:0] ID_VALUE = 32'h4B424753;

    localparam logic [15:0] A_ID          = 16'h0000;
    localparam logic [15:0] A_IMAGE       = 16'h0001;
    localparam logic [15:0] A_SOFT_RESET  = 16'h0002;
    localparam logic [15:0] A_IRQ_STATUS  = 16'h0003;
    localparam logic [15:0] A_IRQ_ENABLE  = 16'h0004;
    localparam logic [15:0] A_MAC_DST_HI  = 16'h0008;
    localparam logic [15:0] A_MAC_DST_LO  = 16'h0009;
    localparam logic [15:0] A_MAC_SRC_HI  = 16'h000A;
    localparam logic [15:0] A_MAC_SRC_LO  = 16'h000B;
    localparam logic [15:0] A_IP_SRC      = 16'h000C;
    localparam logic [15:0] A_IP_DST      = 16'h000D;
    localparam logic [15:0] A_UDP_PORTS   = 16'h000E;
    localparam logic [15:0] A_ETH_CONTROL = 16'h000F;
    localparam logic [15:0] A_MDIO        = 16'h0010;
    localparam logic [15:0] A_TX_FRAMES   = 16'h0011;
    localparam logic [15:0] A_TX_DROPPED  = 16'h0012;
    localparam logic [15:0] A_RX_FRAMES   = 16'h0013;
    localparam logic [15:0] A_RX_ERRORS   = 16'h0014;
    localparam logic [15:0] A_MATCH       = 16'h0020;
    localparam logic [15:0] A_MODEL       = 16'h0021;
    localparam logic [15:0] A_THRESHOLD   = 16'h0022;
    localparam logic [15:0] A_ADAPT       = 16'h0023;

    // per lane k at 0x0100 + 0x20 k + offset
    localparam logic [4:0] L_FRAME_SIZE    = 5'h00;
    localparam logic [4:0] L_RX_CONTROL    = 5'h01;
    localparam logic [4:0] L_FULL_DROPPED  = 5'h0C;

    // serial port
    logic [15:0] address;
    logic [31:0] write_data, read_data;
    logic        write_strobe, read_strobe;

    spi_port u_port (
        .clk          (clk),
        .rst          (rst),
        .spi_sck      (spi_sck_in),
        .spi_cs_n     (spi_cs_n_in),
        .spi_mosi     (spi_mosi_in),
        .spi_miso     (spi_miso_out),
        .address      (address),
        .write_strobe (write_strobe),
        .write_data   (write_data),
        .read_strobe  (read_strobe),
        .read_data    (read_data)
    );

    // address decode
    logic       lane_space;
    logic [1:0] lane;
    logic [4:0] offset;

    assign lane_space = (address[15:7] == 9'h002);
    assign lane       = address[6:5];
    assign offset     = address[4:0];

    // Address of this clock's write, 0xFFFF (unlisted) when there is none.
    // Plain compares against it keep every decode sensitive to its inputs.
    logic [15:0] write_at;

    assign write_at = write_strobe ? address : 16'hFFFF;

    function automatic logic [15:0] lane_address(input int k, input logic [4:0] target);
        return 16'h0100 + 16'(32 * k) + 16'(target);
    endfunction

    // soft resets
    logic [12:0] soft_busy, soft_request;

    assign soft_request = (write_at == A_SOFT_RESET) ? (write_data[12:0] & ~soft_busy) : '0;

    always_ff @(posedge clk)
        if (rst) begin
            soft_busy        <= '0;
            soft_reset_start <= '0;
        end else begin
            soft_busy        <= (soft_busy & ~soft_reset_done) | soft_request;
            soft_reset_start <= soft_request;
        end

    // interrupts, a new event wins over a clear in the same clock
    logic [11:0] irq_status, irq_enable;

    always_ff @(posedge clk)
        if (rst) begin
            irq_status   <= '0;
            irq_enable   <= '0;
            spi_irq <= 1'b0;
        end else begin
            irq_status   <= (irq_status & ~((write_at == A_IRQ_STATUS) ? write_data[11:0] : 12'h000)) | irq_event;
            spi_irq <= |(irq_status & irq_enable);
            if (write_at == A_IRQ_ENABLE) irq_enable <= write_data[11:0];
        end

    // management
    logic [1:0]  eth_control;
    logic        mdio_busy;
    logic [15:0] mdio_read_data;

    mdio u_mdio (
        .clk       (clk),
        .rst       (rst),
        .start     (write_at == A_MDIO),
        .frame     (write_data),
        .busy      (mdio_busy),
        .read_data (mdio_read_data),
        .mdc       (mdc_out),
        .mdio_out  (mdio_out),
        .mdio_oe   (mdio_oe),
        .mdio_in   (mdio_in)
    );

    assign tx_enable = eth_control[0];

    // global settings
    always_ff @(posedge clk)
        if (rst) begin
            mac_dst               <= 48'hFFFF_FFFFFFFF;
            mac_src               <= 48'h0200_00000001;
            ip_src                <= 32'hC0A80102;
            ip_dst                <= 32'hFFFFFFFF;
            udp_src_port          <= 16'h1770;
            udp_dst_port          <= 16'h1770;
            eth_control           <= '0;
            phy_rst_n_out         <= 1'b0;
            match_k1              <= 8'h14;
            match_k2              <= 8'h1C;
            model_kbf             <= 6'h18;
            model_init_variance   <= 6'h27;
            model_init_weight     <= 6'h01;
            threshold_q0          <= 8'd8;
            threshold_q1          <= 8'd12;
            threshold_q2          <= 8'd17;
            adapt_noise_gain      <= 8'h1A;
            adapt_sudden_fraction <= 8'h4D;
        end else begin
            phy_rst_n_out <= !eth_control[1];
            if (write_at == A_MAC_DST_HI) mac_dst[47:32] <= write_data[15:0];
            if (write_at == A_MAC_DST_LO) mac_dst[31:0]  <= write_data;
            if (write_at == A_MAC_SRC_HI) mac_src[47:32] <= write_data[15:0];
            if (write_at == A_MAC_SRC_LO) mac_src[31:0]  <= write_data;
            if (write_at == A_IP_SRC)     ip_src         <= write_data;
            if (write_at == A_IP_DST)     ip_dst         <= write_data;
            if (write_at == A_UDP_PORTS)  {udp_src_port, udp_dst_port} <= write_data;
            if (write_at == A_ETH_CONTROL) eth_control   <= write_data[1:0];
            if (write_at == A_MATCH)      {match_k2, match_k1} <= write_data[15:0];
            if (write_at == A_MODEL) begin
                model_kbf           <= write_data[5:0];
                model_init_variance <= write_data[13:8];
                model_init_weight   <= write_data[21:16];
            end
            if (write_at == A_THRESHOLD) {threshold_q2, threshold_q1, threshold_q0} <= write_data[23:0];
            if (write_at == A_ADAPT) {adapt_sudden_fraction, adapt_noise_gain} <= write_data[15:0];
        end

    // per camera settings
    // In dual1080 camera 0 feeds lanes 0 and 1 and camera 2 lanes 2 and 3.
    // FRAME_SIZE 1 and 3 then show the left lane's register, ignore their
    // own writes, and a write to 0 or 2 clears the line table of both lanes.
    logic [3:0][31:0] size_reg;

    // frame sizes outside the specification's range are ignored
    logic [11:0] write_width, write_height;
    logic        size_legal;

    assign write_width  = write_data[11:0];
    assign write_height = write_data[27:16];
    assign size_legal   = !write_width[0] && write_height >= 12'd8 && write_height <= 12'd1080
                          && (split_mode ? (write_width == 12'd640 || write_width == 12'd1280 || write_width == 12'd1920)
                                         : (write_width >= 12'd16 && write_width <= 12'd1280));

    for (genvar k = 0; k < 4; k++) begin : g_lane
        localparam int LEFT = k & 2;

        logic size_write, own_write;

        assign own_write  = (write_at == lane_address(k, L_FRAME_SIZE)) && (k % 2 == 0 || !split_mode)
                            && size_legal;
        assign size_write = (k % 2 == 0 || !split_mode) ? own_write
                                                          : (write_at == lane_address(LEFT, L_FRAME_SIZE)) && size_legal;

        always_ff @(posedge clk)
            if (rst) begin
                size_reg[k]         <= split_mode ? {4'h0, 12'd1080, 4'h0, 12'd1920}
                                                  : {4'h0, 12'd720, 4'h0, 12'd1280};
                frame_size_write[k] <= 1'b0;
                rx_control[k]       <= 32'h0B000001;
            end else begin
                frame_size_write[k] <= size_write;
                if (own_write)
                    size_reg[k] <= write_data & 32'h0FFF0FFF;
                if (write_at == lane_address(k, L_RX_CONTROL))
                    rx_control[k] <= write_data & 32'hFFFF0003;
            end

        assign frame_size[k] = (k % 2 == 1 && split_mode) ? size_reg[LEFT] : size_reg[k];
    end

    // frame starts taken while the SDRAM channel was down
    logic [3:0][15:0] frames_down;

    always_ff @(posedge clk)
        if (rst) frames_down <= '0;
        else
            for (int k = 0; k < 4; k++)
                if (frame_start_down[k]) frames_down[k] <= frames_down[k] + 1'b1;

    // payloads dropped at a full lane FIFO
    logic [3:0][15:0] full_dropped;

    always_ff @(posedge clk)
        if (rst) full_dropped <= '0;
        else
            for (int k = 0; k < 4; k++)
                if (full_drop[k]) full_dropped[k] <= full_dropped[k] + 1'b1;

    // Copy of the settings for reads
    // Settings change only by a write, and a read never overlaps one, so
    // they are read from this copy instead of through the AND-OR below. The
    // copy has no reset and is loaded with the reset values in the 32
    // clocks after reset, long before a transfer can reach its address.
    function automatic logic setting_address(input logic [15:0] a);
        return a == A_IRQ_ENABLE || a[15:3] == 13'h0001 || a[15:2] == 14'h0008
               || (a[15:7] == 9'h002 && a[4:1] == 4'h0);
    endfunction

    // 0x20 to 0x23 at 0 to 3, 0x04 to 0x0F at 4 to 15, and the two lane
    // settings at 16 + 2 k + offset
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic [4:0] setting_index(input logic [15:0] a);
        if (a[8])      return {1'b1, 1'b0, a[6:5], a[0]};
        else if (a[5]) return {3'b000, a[1:0]};
        else           return {1'b0, a[3:0]};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    function automatic logic [31:0] setting_reset(input logic [4:0] index, input logic split);
        case (index)
            5'd0:    return 32'h00001C14;
            5'd1:    return 32'h00012718;
            5'd2:    return 32'h00110C08;
            5'd3:    return 32'h00004D1A;
            5'd8:    return 32'h0000FFFF;
            5'd9:    return 32'hFFFFFFFF;
            5'd10:   return 32'h00000200;
            5'd11:   return 32'h00000001;
            5'd12:   return 32'hC0A80102;
            5'd13:   return 32'hFFFFFFFF;
            5'd14:   return 32'h17701770;
            5'd16, 5'd18, 5'd20, 5'd22:
                     return split ? {4'h0, 12'd1080, 4'h0, 12'd1920} : {4'h0, 12'd720, 4'h0, 12'd1280};
            5'd17, 5'd19, 5'd21, 5'd23:
                     return 32'h0B000001;
            default: return 32'h0;
        endcase
    endfunction

    function automatic logic [31:0] setting_bits(input logic [4:0] index);
        case (index)
            5'd0, 5'd3, 5'd8, 5'd10: return 32'h0000FFFF;
            5'd1:                    return 32'h003F3F3F;
            5'd2:                    return 32'h00FFFFFF;
            5'd4:                    return 32'h00000FFF;
            5'd15:                   return 32'h00000003;
            5'd16, 5'd18, 5'd20, 5'd22:
                                     return 32'h0FFF0FFF;
            5'd17, 5'd19, 5'd21, 5'd23:
                                     return 32'hFFFF0003;
            default:                 return 32'hFFFFFFFF;
        endcase
    endfunction

    logic [31:0] setting_copy [32];
    logic [5:0]  load_count;
    logic        loading, copy_write;
    logic [4:0]  copy_index;
    logic [31:0] copy_data;

    assign loading = !load_count[5];

    // FRAME_SIZE 1 and 3 take no writes in dual1080, and no frame size
    // outside the range is taken
    assign copy_write = loading || (write_strobe && setting_address(address)
                        && !(address[8] && !address[0] && ((address[5] && split_mode) || !size_legal)));
    assign copy_index = loading ? load_count[4:0] : setting_index(address);
    assign copy_data  = loading ? setting_reset(load_count[4:0], split_mode)
                                : write_data & setting_bits(copy_index);

    always_ff @(posedge clk)
        if (rst)          load_count <= '0;
        else if (loading) load_count <= load_count + 1'b1;

    always_ff @(posedge clk)
        if (copy_write) setting_copy[copy_index] <= copy_data;

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && loading && (write_strobe || read_strobe))
            $error("spi_regs: register access while the settings copy is loaded");
`endif

    // readable status
    localparam int GLOBALS = 9;
    localparam int OFFSETS = int'(L_FULL_DROPPED) - 1;

    // listed last to first, so entry i of global_source is register i
    function automatic logic [15:0] global_address(input int i);
        case (i)
            0:       return A_ID;
            1:       return A_IMAGE;
            2:       return A_SOFT_RESET;
            3:       return A_IRQ_STATUS;
            4:       return A_MDIO;
            5:       return A_TX_FRAMES;
            6:       return A_TX_DROPPED;
            7:       return A_RX_FRAMES;
            default: return A_RX_ERRORS;
        endcase
    endfunction

    // lane status at offsets 2 to 12
    function automatic logic [4:0] lane_offset(input int r);
        return 5'(r + 2);
    endfunction

    logic [32*GLOBALS-1:0]   global_source;
    logic [32*4*OFFSETS-1:0] lane_source;

    assign global_source = {
        eth_rx_bad,
        eth_rx_good,
        {eth_tx_bad, eth_tx_dropped},
        eth_tx_frames,
        {mdio_busy, 15'h0, mdio_read_data},
        {20'h0, irq_status},
        {19'h0, soft_busy},
        {16'h0, VERSION, 7'h0, split_mode},
        ID_VALUE};

    for (genvar k = 0; k < 4; k++) begin : g_source
        assign lane_source[32*OFFSETS*k +: 32*OFFSETS] = {
            {16'h0, full_dropped[k]},
            {frames_down[k], payload_cut[k]},
            dma_busy[k],
            dma_words[k],
            {24'h0, threshold_now[k]},
            rx_errors[k],
            lane_lines_raw[k],
            lane_lines_passed[k],
            lane_lines_skipped[k],
            lane_abandoned[k],
            lane_frames[k]};
    end

    // Status is read as a one-hot select and an AND-OR, which maps to about
    // half the LUTs of a case mux. The value is taken once, two clocks after
    // the address is complete, and held while it is shifted out. The copy
    // is read in the clock between, from the address register itself.
    // FRAME_SIZE 1 and 3 read the left lane's entry in dual1080.
    logic [GLOBALS-1:0]   global_select;
    logic [4*OFFSETS-1:0] lane_select;
    logic                 setting_select, capture;
    logic [4:0]           read_index;
    logic [31:0]          read_value, setting_value;

    always_ff @(posedge clk)
        if (rst) begin
            global_select  <= '0;
            lane_select    <= '0;
            setting_select <= 1'b0;
            capture        <= 1'b0;
            read_data      <= '0;
        end else begin
            capture <= read_strobe;
            if (read_strobe) begin
                for (int i = 0; i < GLOBALS; i++)
                    global_select[i] <= (address == global_address(i));
                for (int k = 0; k < 4; k++)
                    for (int r = 0; r < OFFSETS; r++)
                        lane_select[OFFSETS*k + r] <= lane_space && lane == 2'(k) && offset == lane_offset(r);
                setting_select <= setting_address(address);
            end
            if (capture) read_data <= read_value;
        end

    assign read_index = setting_index(address) & ~{3'b000, split_mode && address[8] && !address[0], 1'b0};

    always_ff @(posedge clk) setting_value <= setting_copy[read_index];

    always_comb begin
        read_value = setting_select ? setting_value : '0;
        for (int i = 0; i < GLOBALS; i++)
            read_value |= global_source[32*i +: 32] & {32{global_select[i]}};
        for (int i = 0; i < 4 * OFFSETS; i++)
            read_value |= lane_source[32*i +: 32] & {32{lane_select[i]}};
    end
endmodule
