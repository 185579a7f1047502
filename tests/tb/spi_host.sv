// SPI mode 0 host with register read and write tasks
`timescale 1ns/1ps

module spi_host (
    output logic sck,
    output logic cs_n,
    output logic mosi,
    input  logic miso
);
    // SCK half period, and the MISO window the host needs around its
    // rising edge (assumed host figures)
    realtime half_period = 33.333;
    realtime miso_setup  = 10.0;
    realtime miso_hold   = 2.0;

    bit      fatal_on_error = 1'b1;
    bit      start_jitter   = 1'b1;
    int      timing_errors  = 0;
    realtime last_rise;
    realtime worst_setup = 1.0e9;
    realtime last_miso_change;

    // time of the rising edge that ends bit 24, for snapshot checks
    realtime address_done;

    initial begin
        sck              = 1'b0;
        cs_n             = 1'b1;
        mosi             = 1'b0;
        last_rise        = -1000.0;
        last_miso_change = -1000.0;
    end

    function automatic void timing_fail(input string message);
        timing_errors++;
        $display("%t spi_host: ERROR %s", $realtime, message);
        if (fatal_on_error) $fatal(1, "spi_host: stopping on error");
    endfunction

    always @(miso) begin
        if (!cs_n && $realtime - last_rise < miso_hold)
            timing_fail($sformatf("MISO changed %0.1f ns after SCK rose", $realtime - last_rise));
        last_miso_change = $realtime;
    end

    // One transfer of the first count bits of out_bits, MSB first
    // Each transfer starts at a random point within 10 ns, so the SCK edges
    // meet the target's sampling clock at varying phases.
    task automatic transfer(input logic [63:0] out_bits, input int count, output logic [63:0] in_bits);
        in_bits = '0;
        if (start_jitter) #($urandom_range(0, 1000) / 100.0);
        cs_n = 1'b0;
        for (int i = 0; i < count; i++) begin
            mosi = out_bits[63-i];
            #(half_period);
            sck = 1'b1;
            last_rise = $realtime;
            if (i == 23) address_done = $realtime;
            if (i >= 32 && $realtime - last_miso_change < worst_setup)
                worst_setup = $realtime - last_miso_change;
            if ($realtime - last_miso_change < miso_setup && !$isunknown(miso))
                timing_fail($sformatf("MISO changed %0.1f ns before SCK rose", $realtime - last_miso_change));
            in_bits = {in_bits[62:0], miso};
            #(half_period);
            sck = 1'b0;
        end
        #(half_period);
        cs_n = 1'b1;
        mosi = 1'b0;
        #(half_period);
    endtask

    task automatic write(input logic [15:0] address, input logic [31:0] data);
        logic [63:0] unused;
        transfer({8'h02, address, data, 8'h00}, 56, unused);
    endtask

    task automatic read(input logic [15:0] address, output logic [31:0] data);
        logic [63:0] bits;
        transfer({8'h0B, address, 8'h00, 32'h0}, 64, bits);
        if ($isunknown(bits[31:0])) timing_fail("MISO unknown during read data");
        data = bits[31:0];
    endtask
endmodule
