// SPI mode 0 target on the lane clock. SCK, CS_N and MOSI are sampled
// through two-flop synchronizers and SCK edges are found by oversampling.
// A write is 0x02, a 16-bit address and 32 data bits. A read is 0x0B, the
// address, a dummy byte and 32 bits returned on MISO, which moves to the
// next bit as soon as a rising SCK edge has been seen.
module spi_port (
    input  logic        clk,
    input  logic        rst,

    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,

    output logic [15:0] address,
    output logic        write_strobe,
    output logic [31:0] write_data,
    output logic        read_strobe,
    input  logic [31:0] read_data
);
    localparam logic [7:0] CMD_WRITE = 8'h02;
    localparam logic [7:0] CMD_READ  = 8'h0B;

    // Synchronizers run through reset, so a transfer already under way when
    // reset ends is seen as selected and skipped until CS_N rises.
    (* keep *) logic sck_meta, cs_meta, mosi_meta;
    logic sck_sync, cs_sync, mosi_sync, sck_last;

    always_ff @(posedge clk) begin
        {sck_meta, cs_meta, mosi_meta} <= {spi_sck, spi_cs_n, spi_mosi};
        {sck_sync, cs_sync, mosi_sync} <= {sck_meta, cs_meta, mosi_meta};
        sck_last <= sck_sync;
    end

    logic sck_rise;

    assign sck_rise = sck_sync && !sck_last;

    typedef enum logic [1:0] {COMMAND, WRITE, READ, IGNORE} mode_t;

    mode_t       mode;
    logic        bit_done;
    logic [6:0]  count;
    logic [31:0] shift_in, shift_out;

    always_ff @(posedge clk)
        if (rst) begin
            mode      <= IGNORE;
            bit_done  <= 1'b0;
            count     <= '0;
            shift_in  <= '0;
            shift_out <= '0;
            spi_miso  <= 1'b0;
        end else if (cs_sync) begin
            mode      <= COMMAND;
            bit_done  <= 1'b0;
            count     <= '0;
            spi_miso  <= 1'b0;
        end else begin
            bit_done <= 1'b0;

            if (sck_rise && count != 7'd64) begin
                shift_in <= {shift_in[30:0], mosi_sync};
                count    <= count + 1'b1;
                bit_done <= 1'b1;
            end

            // MISO follows the rising edge that ends the previous bit
            if (sck_rise && mode == READ) begin
                if (count == 7'd31) begin
                    spi_miso  <= read_data[31];
                    shift_out <= {read_data[30:0], 1'b0};
                end else if (count >= 7'd32 && count < 7'd63) begin
                    spi_miso  <= shift_out[31];
                    shift_out <= {shift_out[30:0], 1'b0};
                end else begin
                    spi_miso <= 1'b0;
                end
            end

            if (bit_done && count == 7'd8 && mode == COMMAND) begin
                if (shift_in[7:0] == CMD_WRITE)     mode <= WRITE;
                else if (shift_in[7:0] == CMD_READ) mode <= READ;
                else                                mode <= IGNORE;
            end
        end

    // strobes
    always_ff @(posedge clk)
        if (rst) begin
            address      <= '0;
            write_strobe <= 1'b0;
            write_data   <= '0;
            read_strobe  <= 1'b0;
        end else begin
            write_strobe <= 1'b0;
            read_strobe  <= 1'b0;

            if (!cs_sync && bit_done && count == 7'd24 && (mode == WRITE || mode == READ)) begin
                address     <= shift_in[15:0];
                read_strobe <= (mode == READ);
            end

            if (!cs_sync && bit_done && count == 7'd56 && mode == WRITE) begin
                write_data   <= shift_in;
                write_strobe <= 1'b1;
            end
        end
endmodule
