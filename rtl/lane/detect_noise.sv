// Noise statistics of one frame over whole 5 by 5 blocks of the input luma.
// Each block column keeps its partial sums in block RAM between lines: S1, S2,
// the three vertical and two diagonal line filters, and the sum of the filter
// magnitudes already complete. A finished block gives V and h, counts in the
// 1024-bin histogram of min(h, 1023), adds to the selected sums and may enter
// the sorted set of the three most homogeneous blocks. After the frame a scan
// of the histogram finds the cut-off and clears the bins behind it.
module detect_noise #(
    parameter int MAX_WIDTH  = 1280,
    parameter int MAX_HEIGHT = 1080,
    parameter bit PAIRED     = 1'b0,
    localparam int BLOCKS_MAX = (MAX_WIDTH / 5) * (MAX_HEIGHT / 5),
    localparam int BLOCK_BITS = $clog2(BLOCKS_MAX + 1),
    localparam int SUM_BITS   = 24 + BLOCK_BITS
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  start,
    input  logic [11:0]           last_column,
    input  logic                  in_valid,
    input  logic [11:0]           in_column,
    input  logic [7:0]            in_luma,
    input  logic [9:0]            cutoff_previous,
    input  logic [23:0]           reference_previous,
    input  logic                  finish,
    output logic                  idle,
    output logic                  scan_busy,
    output logic [SUM_BITS-1:0]   selected_sum,
    output logic [BLOCK_BITS-1:0] selected_count,
    output logic [BLOCK_BITS-1:0] blocks,
    output logic [9:0]            cutoff,
    output logic [23:0]           reference,

    // pair merge: the three most homogeneous blocks with their block rows, and
    // the cut-off scan run in step with the other lane's, whose bins are added
    output logic                  candidate_valid [3],
    output logic [12:0]           candidate_h [3],
    output logic [23:0]           candidate_v [3],
    output logic [7:0]            candidate_row [3],
    input  logic                  scan_go,
    output logic                  scan_ready,
    output logic                  scan_starting,
    output logic [BLOCK_BITS-1:0] scan_bin,
    input  logic [BLOCK_BITS-1:0] partner_bin,
    input  logic [BLOCK_BITS-1:0] partner_blocks
);
    localparam int COLUMNS      = MAX_WIDTH / 5;
    localparam int ADDRESS_BITS = $clog2(COLUMNS);

    typedef struct packed {
        logic [12:0]             s1;
        logic [20:0]             s2;
        logic [2:0][10:0]        vertical;
        logic [10:0]             diagonal;
        logic [10:0]             anti;
        logic [12:0]             h;
    } partial_t;

    // Position of the next pixel in its block. A block cut by the right or
    // bottom edge never reaches phase 4 in both directions, so it never finishes
    // and the record it parks is never read back.
    logic [2:0]              x_phase, y_phase;
    logic [ADDRESS_BITS-1:0] block_column;

    always_ff @(posedge clk)
        if (rst || start) begin
            x_phase      <= '0;
            y_phase      <= '0;
            block_column <= '0;
        end else if (in_valid) begin
            if (in_column == last_column) begin
                x_phase      <= '0;
                block_column <= '0;
                y_phase      <= y_phase == 3'd4 ? 3'd0 : y_phase + 1'b1;
            end else begin
                x_phase <= x_phase == 3'd4 ? 3'd0 : x_phase + 1'b1;
                if (x_phase == 3'd4) block_column <= block_column + 1'b1;
            end
        end

    // The pixel waits two clocks for its block column's partial sums (zero on a
    // block's first line), with its filter terms ready: four times the middle
    // pixel of a line, minus the others.
    logic                    fetch_valid, pixel_valid;
    logic [2:0]              fetch_x, fetch_y, pixel_x, pixel_y;
    logic [ADDRESS_BITS-1:0] fetch_block, pixel_block;
    logic [7:0]              fetch_luma, pixel;
    logic [15:0]             fetch_square, square;
    logic signed [11:0]      fetch_term, fetch_row_term, term, row_term;
    partial_t                read_partial, stored, current, base, updated;

    always_ff @(posedge clk) begin
        fetch_valid    <= !rst && in_valid;
        fetch_x        <= x_phase;
        fetch_y        <= y_phase;
        fetch_block    <= block_column;
        fetch_luma     <= in_luma;
        fetch_square   <= in_luma * in_luma;
        fetch_term     <= y_phase == 3'd2 ? $signed({2'b00, in_luma, 2'b00}) : -$signed({4'b0000, in_luma});
        fetch_row_term <= x_phase == 3'd2 ? $signed({2'b00, in_luma, 2'b00}) : -$signed({4'b0000, in_luma});

        pixel_valid <= !rst && fetch_valid;
        pixel_x     <= fetch_x;
        pixel_y     <= fetch_y;
        pixel_block <= fetch_block;
        pixel       <= fetch_luma;
        square      <= fetch_square;
        term        <= fetch_term;
        row_term    <= fetch_row_term;
        stored      <= fetch_y == 0 ? '0 : read_partial;
    end

    // Rows 1 to 3 complete within one line, so their running sum stays in a register.
    logic signed [11:0] row_filter, row_sum, vertical_sum, diagonal_sum, anti_sum;
    logic signed [10:0] vertical_partial;
    logic               vertical_column;
    logic [10:0]        magnitude;

    function automatic logic [10:0] absolute(input logic signed [11:0] value);
        return 11'(value < 0 ? -value : value);
    endfunction

    always_comb begin
        base = pixel_x != 0 ? current : stored;

        row_sum         = (pixel_x == 0 ? 12'sd0 : row_filter) + row_term;
        vertical_column = pixel_x >= 3'd1 && pixel_x <= 3'd3;
        case (pixel_x)
            3'd1:    vertical_partial = base.vertical[0];
            3'd2:    vertical_partial = base.vertical[1];
            default: vertical_partial = base.vertical[2];
        endcase
        vertical_sum    = vertical_partial + term;
        diagonal_sum    = $signed(base.diagonal) + term;
        anti_sum        = $signed(base.anti) + term;

        updated    = base;
        updated.s1 = base.s1 + 13'(pixel);
        updated.s2 = base.s2 + 21'(square);
        if (pixel_x == 3'd1) updated.vertical[0] = 11'(vertical_sum);
        if (pixel_x == 3'd2) updated.vertical[1] = 11'(vertical_sum);
        if (pixel_x == 3'd3) updated.vertical[2] = 11'(vertical_sum);
        if (pixel_x == pixel_y) updated.diagonal = 11'(diagonal_sum);
        if (pixel_x == 3'd4 - pixel_y) updated.anti = 11'(anti_sum);

        // at most one filter completes per pixel
        if (pixel_y >= 3'd1 && pixel_y <= 3'd3 && pixel_x == 3'd4) magnitude = absolute(row_sum);
        else if (pixel_y == 3'd4 && pixel_x == 3'd0) magnitude = absolute(anti_sum);
        else if (pixel_y == 3'd4 && vertical_column) magnitude = absolute(vertical_sum);
        else if (pixel_y == 3'd4 && pixel_x == 3'd4) magnitude = absolute(diagonal_sum);
        else magnitude = '0;
    end

    always_ff @(posedge clk)
        if (pixel_valid) begin
            current    <= updated;
            row_filter <= row_sum;
        end

    // The magnitudes are summed into h one clock later, and the block column's
    // partial sums are parked from there.
    logic                    sum_valid;
    logic [2:0]              sum_x, sum_y;
    logic [ADDRESS_BITS-1:0] sum_block;
    logic [10:0]             sum_magnitude;
    logic [12:0]             sum_stored_h, h_current, h_next;
    partial_t                sum_partial, parked;

    always_ff @(posedge clk) begin
        sum_valid     <= !rst && pixel_valid;
        sum_x         <= pixel_x;
        sum_y         <= pixel_y;
        sum_block     <= pixel_block;
        sum_magnitude <= magnitude;
        sum_stored_h  <= stored.h;
        sum_partial   <= updated;
    end

    always_comb begin
        if (sum_x != 0) h_next = h_current;
        else if (sum_y == 0) h_next = '0;
        else h_next = sum_stored_h;
        h_next = h_next + 13'(sum_magnitude);
        parked   = sum_partial;
        parked.h = h_next;
    end

    always_ff @(posedge clk)
        if (sum_valid) h_current <= h_next;

    detect_ram #(.WIDTH($bits(partial_t)), .DEPTH(COLUMNS)) u_partials (
        .clk,
        .write(sum_valid && sum_x == 3'd4 && sum_y != 3'd4),
        .write_address(sum_block),
        .write_data(parked),
        .read(in_valid && x_phase == 3'd0 && y_phase != 3'd0),
        .read_address(block_column),
        .read_data(read_partial)
    );

    // finished block, then its products
    logic        finished_valid, product_valid, evaluated_valid;
    logic [12:0] finished_h, finished_s1, product_h, evaluated_h;
    logic [20:0] finished_s2;
    logic [25:0] product_s2x25, product_s1x;
    logic [9:0]  product_hq;

    always_ff @(posedge clk) begin
        finished_valid <= !rst && sum_valid && sum_x == 3'd4 && sum_y == 3'd4;
        finished_h     <= h_next;
        finished_s1    <= sum_partial.s1;
        finished_s2    <= sum_partial.s2;

        product_valid  <= !rst && finished_valid;
        product_h      <= finished_h;
        // hq is saturated a stage early to keep the selection within a clock
        product_hq     <= finished_h > 13'd1023 ? 10'd1023 : finished_h[9:0];
        product_s2x25  <= (26'(finished_s2) << 4) + (26'(finished_s2) << 3) + 26'(finished_s2);
        product_s1x    <= 26'(finished_s1 * finished_s1);
    end

    // V, hq and the selection with the previous frame's cut-off and reference
    logic [23:0] variance, evaluated_v;
    logic [9:0]  homogeneity, evaluated_hq;
    logic        selected, evaluated_selected;

    always_comb begin
        variance    = 24'(product_s2x25 - product_s1x);
        homogeneity = product_hq;
        selected    = homogeneity <= cutoff_previous && {1'b0, reference_previous} <= {variance, 1'b0}
                      && {1'b0, variance} <= {reference_previous, 1'b0};
    end

    always_ff @(posedge clk) begin
        evaluated_valid    <= !rst && product_valid;
        evaluated_h        <= product_h;
        evaluated_v        <= variance;
        evaluated_hq       <= homogeneity;
        evaluated_selected <= selected;
    end

    // histogram of hq, read with the products and written two clocks later
    logic                  scanning, scan_read, scan_check, scan_compare, scan_waiting;
    logic [9:0]            scan_address, read_address, check_address, compare_address;
    logic [BLOCK_BITS-1:0] read_count, bin_count, cumulative;
    logic                  counted_valid;
    logic [9:0]            counted_hq;
    logic                  found;

    detect_ram #(.WIDTH(BLOCK_BITS), .DEPTH(1024)) u_histogram (
        .clk,
        .write(counted_valid || scan_check),
        .write_address(scan_check ? check_address : counted_hq),
        .write_data(scan_check ? '0 : bin_count + 1'b1),
        .read(product_valid || scanning),
        .read_address(scanning ? scan_address : homogeneity),
        .read_data(read_count)
    );

    always_ff @(posedge clk) begin
        counted_valid <= !rst && evaluated_valid;
        counted_hq    <= evaluated_hq;
        bin_count     <= read_count;
    end

    // Sums, counts and the three most homogeneous blocks, ordered by (h, index).
    // Blocks arrive in index order, so the order of arrival breaks ties.
    logic [1:0]            position;

    always_comb begin
        if (!candidate_valid[0] || evaluated_h < candidate_h[0]) position = 2'd0;
        else if (!candidate_valid[1] || evaluated_h < candidate_h[1]) position = 2'd1;
        else if (!candidate_valid[2] || evaluated_h < candidate_h[2]) position = 2'd2;
        else position = 2'd3;
    end

    always_ff @(posedge clk)
        if (rst || start) begin
            selected_sum   <= '0;
            selected_count <= '0;
            blocks         <= '0;
            for (int k = 0; k < 3; k++) candidate_valid[k] <= 1'b0;
        end else if (evaluated_valid) begin
            blocks <= blocks + 1'b1;
            if (evaluated_selected) begin
                selected_sum   <= selected_sum + SUM_BITS'(evaluated_v);
                selected_count <= selected_count + 1'b1;
            end
            for (int k = 0; k < 3; k++)
                if (position == 2'(k)) begin
                    candidate_valid[k] <= 1'b1;
                    candidate_h[k]     <= evaluated_h;
                    candidate_v[k]     <= evaluated_v;
                end else if (position < 2'(k)) begin
                    candidate_valid[k] <= candidate_valid[k - 1];
                    candidate_h[k]     <= candidate_h[k - 1];
                    candidate_v[k]     <= candidate_v[k - 1];
                end
        end

    // median V of the three, the smaller of two, or the only one
    logic [23:0] low, high;

    always_comb begin
        low  = candidate_v[0] < candidate_v[1] ? candidate_v[0] : candidate_v[1];
        high = candidate_v[0] < candidate_v[1] ? candidate_v[1] : candidate_v[0];
    end

    always_ff @(posedge clk)
        if (candidate_valid[2]) reference <= candidate_v[2] < low ? low : candidate_v[2] > high ? high : candidate_v[2];
        else if (candidate_valid[1]) reference <= low;
        else reference <= candidate_v[0];

    assign idle = !in_valid && !fetch_valid && !pixel_valid && !sum_valid && !finished_valid && !product_valid
                  && !evaluated_valid && !counted_valid;

    // Cut-off scan: the smallest hq at which ten times the blocks at or below it
    // reach N. The running count only grows, so the test may trail it by a clock.
    // A reset scans too, to clear the bins.
    assign scan_busy     = scan_waiting || scanning || scan_read || scan_check || scan_compare;
    assign scan_ready    = scan_waiting && idle && !finish;
    assign scan_starting = scan_ready && scan_go;
    assign scan_bin      = bin_count;

    // the other lane's bins and blocks, added only in a pair so that a single
    // lane keeps its two-input sums
    logic [BLOCK_BITS-1:0] cumulative_next;
    logic [BLOCK_BITS+3:0] scan_blocks;

    if (PAIRED) begin : g_scan_pair
        assign cumulative_next = cumulative + bin_count + partner_bin;
        assign scan_blocks     = (BLOCK_BITS + 4)'(blocks) + (BLOCK_BITS + 4)'(partner_blocks);
    end else begin : g_scan_alone
        assign cumulative_next = cumulative + bin_count;
        assign scan_blocks     = (BLOCK_BITS + 4)'(blocks);
    end

    // Block row of each candidate. In a pair the lane width is a multiple of five,
    // so every row has the same whole blocks, which finish in index order, and the
    // row steps after the block of the last column.
    if (PAIRED) begin : g_rows
        logic [ADDRESS_BITS-1:0] last_block;
        logic                    finished_last, product_last, evaluated_last;
        logic [7:0]              evaluated_row;

        always_ff @(posedge clk) begin
            if (in_valid && in_column == last_column) last_block <= block_column;
            finished_last  <= sum_block == last_block;
            product_last   <= finished_last;
            evaluated_last <= product_last;
        end

        always_ff @(posedge clk)
            if (rst || start) evaluated_row <= '0;
            else if (evaluated_valid) begin
                if (evaluated_last) evaluated_row <= evaluated_row + 1'b1;
                for (int k = 0; k < 3; k++)
                    if (position == 2'(k)) candidate_row[k] <= evaluated_row;
                    else if (position < 2'(k)) candidate_row[k] <= candidate_row[k - 1];
            end
    end else begin : g_no_rows
        assign candidate_row = '{8'd0, 8'd0, 8'd0};
    end

    always_ff @(posedge clk)
        if (rst) begin
            scan_waiting <= 1'b0;
            scanning     <= 1'b1;
            scan_read    <= 1'b0;
            scan_check   <= 1'b0;
            scan_compare <= 1'b0;
            scan_address <= '0;
            cumulative   <= '0;
            found        <= 1'b1;
        end else begin
            if (finish) scan_waiting <= 1'b1;
            if (scan_starting) begin
                scan_waiting <= 1'b0;
                scanning     <= 1'b1;
                scan_address <= '0;
                cumulative   <= '0;
                found        <= 1'b0;
            end
            if (scanning) begin
                scan_address <= scan_address + 1'b1;
                if (scan_address == 10'd1023) scanning <= 1'b0;
            end
            scan_read       <= scanning;
            read_address    <= scan_address;
            scan_check      <= scan_read;
            check_address   <= read_address;
            scan_compare    <= scan_check;
            compare_address <= check_address;
            if (scan_check) cumulative <= cumulative_next;
            if (scan_compare && !found
                && ((BLOCK_BITS + 4)'(cumulative) << 3) + ((BLOCK_BITS + 4)'(cumulative) << 1)
                   >= scan_blocks) begin
                cutoff <= compare_address;
                found  <= 1'b1;
            end
        end
endmodule
