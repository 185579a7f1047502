// Ethernet constants and the CRC-32 byte step
package eth_pkg;

    localparam logic [31:0] CRC_POLY    = 32'hEDB88320;
    localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

    localparam int HEADER_BYTES  = 42;
    localparam int MIN_DATA      = 60;
    localparam int MAX_PAYLOAD   = 1472;
    localparam int GAP_BYTES     = 12;

    // payload length word that the MAC sends
    function automatic logic length_legal(input logic [15:0] length);
        return length[1:0] == 2'b00 && length[15:2] != 14'd0 && length <= 16'(MAX_PAYLOAD);
    endfunction

    // Reflected CRC-32, bit 0 of the byte first as on the wire
    function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
        logic [31:0] c;
        c = crc;
        for (int i = 0; i < 8; i++)
            c = (c[0] ^ data[i]) ? ((c >> 1) ^ CRC_POLY) : (c >> 1);
        return c;
    endfunction

endpackage
