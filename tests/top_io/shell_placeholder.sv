// Stand-in for the shell in the I/O layer's place-and-route check: a few
// registers per clock domain that drive and observe every I/O cell net.
module kbgs_shell (
    input  logic        clk_lane,
    input  logic        clk_sdram,
    input  logic        clk_eth,
    input  logic        rx_clk,
    input  logic [3:0]  camera_clk,

    input  logic        rst_regfile,
    input  logic [3:0]  rst_camera,
    input  logic [3:0]  rst_sdram,
    input  logic        rst_eth,
    input  logic        rst_rx,

    output logic [12:0] soft_reset_start,
    input  logic [12:0] soft_reset_done,

    input  logic [15:0] camera_data [4],

    output logic        sd_cke   [4],
    output logic        sd_cs_n  [4],
    output logic        sd_ras_n [4],
    output logic        sd_cas_n [4],
    output logic        sd_we_n  [4],
    output logic [1:0]  sd_ba    [4],
    output logic [12:0] sd_a     [4],
    output logic [3:0]  sd_dqm   [4],
    output logic [31:0] sd_dq_out [4],
    output logic        sd_dq_oe [4],
    input  logic [31:0] sd_dq_in [4],

    output logic [3:0]  tx_data_rise,
    output logic [3:0]  tx_data_fall,
    output logic        tx_ctl_rise,
    output logic        tx_ctl_fall,
    input  logic [3:0]  rx_data_rise,
    input  logic [3:0]  rx_data_fall,
    input  logic        rx_ctl_rise,
    input  logic        rx_ctl_fall,

    output logic        mdc_out,
    output logic        mdio_out,
    output logic        mdio_oe,
    input  logic        mdio_in,
    output logic        phy_rst_n_out,
    input  logic        spi_sck_in,
    input  logic        spi_cs_n_in,
    input  logic        spi_mosi_in,
    output logic        spi_miso_out,
    output logic        spi_irq
);
    // cameras
    for (genvar k = 0; k < 4; k++) begin : g_camera
        (* keep *) logic [15:0] sum;

        always_ff @(posedge camera_clk[k] or posedge rst_camera[k])
            if (rst_camera[k]) sum <= '0;
            else               sum <= sum + camera_data[k];
    end

    // SDRAM channels
    for (genvar c = 0; c < 4; c++) begin : g_sdram
        logic [31:0] pattern;
        (* keep *) logic [31:0] seen;

        always_ff @(posedge clk_sdram or posedge rst_sdram[c])
            if (rst_sdram[c]) begin
                pattern <= 32'h1 << c;
                seen    <= '0;
            end else begin
                pattern <= {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
                seen    <= seen ^ sd_dq_in[c];
            end

        assign {sd_cke[c], sd_cs_n[c], sd_ras_n[c], sd_cas_n[c], sd_we_n[c]} = pattern[4:0];
        assign sd_ba[c]     = pattern[6:5];
        assign sd_a[c]      = pattern[19:7];
        assign sd_dqm[c]    = pattern[23:20];
        assign sd_dq_out[c] = {pattern[15:0], pattern[31:16]};
        assign sd_dq_oe[c]  = pattern[24];
    end

    // Ethernet
    logic [9:0] tx_count;
    (* keep *) logic [9:0] rx_seen;

    always_ff @(posedge clk_eth or posedge rst_eth)
        if (rst_eth) tx_count <= '0;
        else         tx_count <= tx_count + 1'b1;

    assign {tx_ctl_rise, tx_data_rise} = tx_count[4:0];
    assign {tx_ctl_fall, tx_data_fall} = tx_count[9:5];

    always_ff @(posedge rx_clk or posedge rst_rx)
        if (rst_rx) rx_seen <= '0;
        else        rx_seen <= rx_seen ^ {rx_ctl_fall, rx_data_fall, rx_ctl_rise, rx_data_rise};

    // host port, management and soft resets
    logic [2:0]  sck_sync, cs_sync, mosi_sync;
    logic [15:0] shift;
    logic [7:0]  mdio_count;
    (* keep *) logic [12:0] done_seen;

    always_ff @(posedge clk_lane or posedge rst_regfile)
        if (rst_regfile) begin
            {sck_sync, cs_sync, mosi_sync} <= '0;
            shift      <= '0;
            mdio_count <= '0;
            done_seen  <= '0;
        end else begin
            sck_sync   <= {sck_sync[1:0], spi_sck_in};
            cs_sync    <= {cs_sync[1:0], spi_cs_n_in};
            mosi_sync  <= {mosi_sync[1:0], spi_mosi_in};
            if (!cs_sync[2] && sck_sync[2:1] == 2'b01) shift <= {shift[14:0], mosi_sync[2]};
            mdio_count <= mdio_count + {7'd0, mdio_in};
            done_seen  <= done_seen | soft_reset_done;
        end

    assign spi_miso_out   = shift[15];
    assign spi_irq        = |done_seen;
    assign soft_reset_start = shift[12:0];
    assign mdc_out        = mdio_count[7];
    assign mdio_out       = mdio_count[6];
    assign mdio_oe        = shift[13];
    assign phy_rst_n_out  = shift[14];
endmodule
