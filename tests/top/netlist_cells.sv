// Behavioural DP16KD, MULT18X18D and TRELLIS_IO for the netlist run, in the modes that synth_ecp5 maps to
`timescale 1ns / 1ps

// I/O buffer. Verilator cannot take the yosys model, which compares T with z,
// so an unconnected T reads low here through a tri0 port.
module TRELLIS_IO #(parameter DIR = "INPUT") (inout wire B, input wire I, input tri0 T, output wire O);
    if (DIR == "INPUT") begin : g_input
        assign O = B;
    end else if (DIR == "OUTPUT") begin : g_output
        assign B = T ? 1'bz : I;
    end else if (DIR == "BIDIR") begin : g_bidir
        assign B = T ? 1'bz : I;
        assign O = B;
    end else begin : g_unknown
        initial $fatal(1, "%m: TRELLIS_IO model has no direction %s", DIR);
    end
endmodule

// Block RAM with equal port widths: true dual port at 1 to 18 bits, or the
// 36-bit pseudo dual port, where port A writes {DIB, DIA} and port B reads
// {DOB, DOA}. The array holds 1024 words of 18 bits as INITVAL lays them out,
// with the byte enables of the 18 and 36-bit modes on the low address pins. A
// read of bits that the other port writes on the same clock edge is undefined
// in the device, so the model counts it and reports it.
module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
    input wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
    DIA3, DIA2, DIA1, DIA0,
    input wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4,
    DOA3, DOA2, DOA1, DOA0,
    input wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
    DIB3, DIB2, DIB1, DIB0,
    input wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4,
    DOB3, DOB2, DOB1, DOB0
);
    localparam int WIDTH = DATA_WIDTH_A;
    localparam logic [20479:0] INITIAL_BITS = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
    };
    localparam logic [2:0] SELECT_A = {CSDECODE_A[23:16] == "1", CSDECODE_A[15:8] == "1", CSDECODE_A[7:0] == "1"};
    localparam logic [2:0] SELECT_B = {CSDECODE_B[23:16] == "1", CSDECODE_B[15:8] == "1", CSDECODE_B[7:0] == "1"};

    // pins
    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire        enable_a = CEA && {CSA2, CSA1, CSA0} == SELECT_A;
    wire        enable_b = CEB && {CSB2, CSB1, CSB0} == SELECT_B;
    wire        clock_a = (CLKAMUX == "INV") ? !CLKA : CLKA;
    wire        clock_b = (CLKBMUX == "INV") ? !CLKB : CLKB;
    wire        async_reset_a = RESETMODE == "ASYNC" && RSTA;
    wire        async_reset_b = RESETMODE == "ASYNC" && RSTB;
    wire        sync_reset_a = RESETMODE != "ASYNC" && RSTA;
    wire        sync_reset_b = RESETMODE != "ASYNC" && RSTB;
    logic [17:0] out_a = '0, out_b = '0;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

    logic [17:0] memory [1024];

    initial begin
        if (DATA_WIDTH_A != DATA_WIDTH_B || !(WIDTH inside {1, 2, 4, 9, 18, 36}))
            $fatal(1, "%m: DP16KD model takes equal port widths of 1, 2, 4, 9, 18 or 36, not %0d and %0d",
                   DATA_WIDTH_A, DATA_WIDTH_B);
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
            $fatal(1, "%m: DP16KD model has no output register");
        if (WIDTH < 9 && INITIAL_BITS != '0)
            $fatal(1, "%m: DP16KD model has no initial value below 9 bits");
        for (int word = 0; word < 1024; word++) memory[word] = INITIAL_BITS[20 * word +: 18];
    end

    // word and bit lanes of one access
    function automatic int word_of(input logic [13:0] address);
        return WIDTH == 36 ? 2 * int'(address[13:5]) : int'(address[13:4]);
    endfunction

    function automatic logic [17:0] lane_mask(input logic [13:0] address);
        logic [17:0] mask = '0;
        int          base;
        case (WIDTH)
            36, 18:  mask = {{9{address[1]}}, {9{address[0]}}};
            9:       mask = address[3] ? {9'h1FF, 9'h000} : {9'h000, 9'h1FF};
            default: begin
                base = int'(address[3:0]) & ~(WIDTH - 1);
                for (int k = 0; k < WIDTH; k++) mask[base + k + ((base + k) >= 8 ? 1 : 0)] = 1'b1;
            end
        endcase
        return mask;
    endfunction

    function automatic logic [17:0] lane_in(input logic [13:0] address, input logic [17:0] data);
        logic [17:0] placed = '0;
        int          base;
        case (WIDTH)
            36, 18:  placed = data;
            9:       placed = address[3] ? {data[8:0], 9'h000} : {9'h000, data[8:0]};
            default: begin
                base = int'(address[3:0]) & ~(WIDTH - 1);
                for (int k = 0; k < WIDTH; k++) placed[base + k + ((base + k) >= 8 ? 1 : 0)] = data[k];
            end
        endcase
        return placed;
    endfunction

    function automatic logic [17:0] lane_out(input logic [13:0] address, input logic [17:0] word);
        logic [17:0] data = '0;
        int          base;
        case (WIDTH)
            36, 18:  data = word;
            9:       data = {9'h000, address[3] ? word[17:9] : word[8:0]};
            default: begin
                base = int'(address[3:0]) & ~(WIDTH - 1);
                for (int k = 0; k < WIDTH; k++) data[k] = word[base + k + ((base + k) >= 8 ? 1 : 0)];
            end
        endcase
        return data;
    endfunction

    // same-edge accesses of the two ports
    realtime     write_time [2] = '{-1.0, -1.0}, read_time [2] = '{-1.0, -1.0};
    int          write_word [2], read_word [2];
    logic [17:0] write_mask [2], read_mask [2];
    int          collisions = 0;

    function automatic void note(input int port, input bit write, input int word, input logic [17:0] mask);
        int  other = 1 - port;
        bit  clash;
        clash = write_time[other] == $realtime && write_word[other] == word && (write_mask[other] & mask) != '0;
        if (write)
            clash |= read_time[other] == $realtime && read_word[other] == word && (read_mask[other] & mask) != '0;
        if (write) begin
            write_time[port] = $realtime;
            write_word[port] = word;
            write_mask[port] = mask;
        end else begin
            read_time[port] = $realtime;
            read_word[port] = word;
            read_mask[port] = mask;
        end
        if (clash) begin
            collisions++;
            if (collisions == 1)
                $display("%t DP16KD collision: %m word %0d taken by both ports on one edge", $realtime, word);
        end
    endfunction

    final
        if (collisions > 0) $display("DP16KD collisions: %m %0d", collisions);

    // what port B reads at a word of its width, for the testbench
    function automatic logic [35:0] peek(input int index);
        int          shift = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 : $clog2(WIDTH);
        logic [13:0] address = 14'(index << shift);
        int          word = word_of(address);
        if (WIDTH == 36) return {memory[word + 1], memory[word]};
        return {18'h0, lane_out(address, memory[word])};
    endfunction

    if (WIDTH == 36) begin : g_wide
        logic [17:0] low_mask, high_mask;

        assign low_mask = lane_mask(address_a);
        assign high_mask = {{9{address_a[3]}}, {9{address_a[2]}}};

        always @(posedge clock_a)
            if (enable_a && WEA && !sync_reset_a) begin
                memory[word_of(address_a)] <= (memory[word_of(address_a)] & ~low_mask) | (data_a & low_mask);
                memory[word_of(address_a) + 1] <= (memory[word_of(address_a) + 1] & ~high_mask) | (data_b & high_mask);
                note(0, 1'b1, word_of(address_a), low_mask);
                note(0, 1'b1, word_of(address_a) + 1, high_mask);
            end

        always @(posedge clock_b or posedge async_reset_b)
            if (async_reset_b) {out_b, out_a} <= '0;
            else if (enable_b) begin
                if (sync_reset_b) {out_b, out_a} <= '0;
                else begin
                    {out_b, out_a} <= {memory[word_of(address_b) + 1], memory[word_of(address_b)]};
                    note(1, 1'b0, word_of(address_b), '1);
                    note(1, 1'b0, word_of(address_b) + 1, '1);
                end
                if (WEB) $fatal(1, "%m: DP16KD model has no port B write in the 36-bit mode");
            end
    end else begin : g_ports
        logic [17:0] read_lanes_a, read_lanes_b;

        assign read_lanes_a = WIDTH == 18 ? '1 : lane_mask(address_a);
        assign read_lanes_b = WIDTH == 18 ? '1 : lane_mask(address_b);

        always @(posedge clock_a or posedge async_reset_a) begin
            logic [17:0] old_word, new_word;
            if (async_reset_a) out_a <= '0;
            else if (enable_a) begin
                old_word = memory[word_of(address_a)];
                new_word = (old_word & ~lane_mask(address_a)) | (lane_in(address_a, data_a) & lane_mask(address_a));
                if (sync_reset_a) out_a <= '0;
                else if (WEA) begin
                    memory[word_of(address_a)] <= new_word;
                    note(0, 1'b1, word_of(address_a), lane_mask(address_a));
                    if (WRITEMODE_A == "WRITETHROUGH") out_a <= lane_out(address_a, new_word);
                    else if (WRITEMODE_A == "READBEFOREWRITE") out_a <= lane_out(address_a, old_word);
                end else begin
                    out_a <= lane_out(address_a, old_word);
                    note(0, 1'b0, word_of(address_a), read_lanes_a);
                end
            end
        end

        always @(posedge clock_b or posedge async_reset_b) begin
            logic [17:0] old_word, new_word;
            if (async_reset_b) out_b <= '0;
            else if (enable_b) begin
                old_word = memory[word_of(address_b)];
                new_word = (old_word & ~lane_mask(address_b)) | (lane_in(address_b, data_b) & lane_mask(address_b));
                if (sync_reset_b) out_b <= '0;
                else if (WEB) begin
                    memory[word_of(address_b)] <= new_word;
                    note(1, 1'b1, word_of(address_b), lane_mask(address_b));
                    if (WRITEMODE_B == "WRITETHROUGH") out_b <= lane_out(address_b, new_word);
                    else if (WRITEMODE_B == "READBEFOREWRITE") out_b <= lane_out(address_b, old_word);
                end else begin
                    out_b <= lane_out(address_b, old_word);
                    note(1, 1'b0, word_of(address_b), read_lanes_b);
                end
            end
        end
    end
endmodule

// Multiplier without registers, the mode that synth_ecp5 maps a product to
module MULT18X18D #(
    parameter REG_INPUTA_CLK = "NONE",
    parameter REG_INPUTA_CE = "CE0",
    parameter REG_INPUTA_RST = "RST0",
    parameter REG_INPUTB_CLK = "NONE",
    parameter REG_INPUTB_CE = "CE0",
    parameter REG_INPUTB_RST = "RST0",
    parameter REG_INPUTC_CLK = "NONE",
    parameter REG_INPUTC_CE = "CE0",
    parameter REG_INPUTC_RST = "RST0",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_PIPELINE_CE = "CE0",
    parameter REG_PIPELINE_RST = "RST0",
    parameter REG_OUTPUT_CLK = "NONE",
    parameter REG_OUTPUT_CE = "CE0",
    parameter REG_OUTPUT_RST = "RST0",
    parameter CLK0_DIV = "ENABLED",
    parameter CLK1_DIV = "ENABLED",
    parameter CLK2_DIV = "ENABLED",
    parameter CLK3_DIV = "ENABLED",
    parameter HIGHSPEED_CLK = "NONE",
    parameter GSR = "ENABLED",
    parameter CAS_MATCH_REG = "FALSE",
    parameter SOURCEB_MODE = "B_SHIFT",
    parameter MULT_BYPASS = "DISABLED",
    parameter RESETMODE = "SYNC"
) (
    input wire A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input wire B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input wire C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input wire CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
    output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17,
    P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
    output wire SIGNEDP
);
    wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
    wire signed [18:0] a_extended = {SIGNEDA && a[17], a};
    wire signed [18:0] b_extended = {SIGNEDB && b[17], b};
    wire signed [37:0] product = a_extended * b_extended;

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product[35:0];
    assign SIGNEDP = SIGNEDA || SIGNEDB;

    initial
        if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_INPUTC_CLK != "NONE"
            || REG_PIPELINE_CLK != "NONE" || REG_OUTPUT_CLK != "NONE")
            $fatal(1, "%m: MULT18X18D model has no registers");

    // the shift inputs are not modelled
    always @(SOURCEA or SOURCEB)
        if (SOURCEA || SOURCEB) $fatal(1, "%m: MULT18X18D model takes only the A and B inputs");
endmodule
