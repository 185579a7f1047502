// Change detection of one lane. The absolute difference between each matched
// pixel and its background goes through a 3x3 mean and a 3x3 max, both with
// edge replication, and is compared with the frame's threshold, so masks leave
// about two lines behind the input. Meanwhile the threshold block statistics
// of D and the noise statistics of the luma are gathered, and after the frame
// they give the next frame's threshold, noise state and sudden-illumination flag.
module detect #(
    parameter int MAX_WIDTH  = 1280,
    parameter int MAX_HEIGHT = 1080,
    parameter bit PAIRED     = 1'b0,
    parameter bit RIGHT      = 1'b0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic [11:0] width,
    input  logic [11:0] height,
    input  logic [7:0]  q0,
    input  logic [7:0]  q1,
    input  logic [7:0]  q2,
    input  logic [7:0]  a_gain,
    input  logic [7:0]  f_frac,
    input  logic        frame_start,
    input  logic        pix_valid,
    input  logic [7:0]  pix_luma,
    input  logic [11:0] pix_bk,
    input  logic        frame_end,
    input  logic        abandon,
    input  logic [11:0] abandon_line,
    output logic        mask_valid,
    output logic        mask_bit,
    output logic [11:0] mask_line,
    output logic [11:0] mask_column,
    output logic        mask_line_last,
    output logic        decisions_valid,
    output logic        busy,
    output logic [7:0]  threshold,
    output logic        sudden_flag,
    output logic [7:0]  stat_threshold_next,
    output logic [7:0]  stat_tg,
    output logic [7:0]  stat_t1,
    output logic [17:0] stat_nv,
    output logic [15:0] stat_hc,
    output logic [15:0] stat_selected,
    output logic [31:0] stat_vr,
    output logic [31:0] stat_foreground,
    output logic        edge_valid,
    output logic [7:0]  edge_value,

    // pair merge, idle outside a pair: the right lane's frame figures to the
    // left lane, the left lane's decisions back, and the in-step cut-off scan
    output logic         merge_out_valid,
    output logic [319:0] merge_out,
    input  logic         merge_in_valid,
    input  logic [319:0] merge_in,
    output logic         decide_out_valid,
    output logic [63:0]  decide_out,
    input  logic         decide_in_valid,
    input  logic [63:0]  decide_in,
    output logic         scan_ready_out,
    output logic         scan_start_out,
    output logic [19:0]  scan_bin_out,
    output logic [19:0]  scan_blocks_out,
    input  logic         scan_ready_in,
    input  logic         scan_start_in,
    input  logic [19:0]  scan_bin_in,
    input  logic [19:0]  scan_blocks_in
);
    // In a pair each line has two more columns, the other lane's differences
    // beyond the seam, after the lane's own columns (left) or before them (right).
    localparam int OFFSET = PAIRED && RIGHT ? 2 : 0;

    localparam int BLOCK_COLUMNS    = (MAX_WIDTH + 63) / 64;
    localparam int BLOCK_ROWS       = (MAX_HEIGHT + 63) / 64;
    localparam int THRESHOLD_BLOCKS = $clog2(BLOCK_COLUMNS * BLOCK_ROWS + 1);
    localparam int TOTAL_BITS       = $clog2(BLOCK_COLUMNS * BLOCK_ROWS * (76 + 255) + 1);
    localparam int NOISE_BLOCKS     = $clog2((MAX_WIDTH / 5) * (MAX_HEIGHT / 5) + 1);
    localparam int SUM_BITS         = 24 + NOISE_BLOCKS;
    localparam int NV_BITS          = 18;
    localparam int PIXEL_BITS       = $clog2(MAX_WIDTH * MAX_HEIGHT + 1);
    localparam int SETTLE_CLOCKS    = 12;
    // the left lane of a pair adds the right lane's figures, so its sums take a bit more
    localparam int MERGE_EXTRA      = PAIRED ? 1 : 0;

    typedef enum logic [2:0] {RUN, FLUSH, DIVIDE, SCALE, RAISE, DECIDE, SETTLE} phase_t;

    phase_t phase;

    // frame settings
    logic [11:0] last_column, last_row;
    logic [7:0]  level_value [3];
    logic [7:0]  gain, fraction;

    // decisions carried from frame to frame
    logic [1:0]         level;
    logic [9:0]         cutoff_held;
    logic [23:0]        reference_held;
    logic [NV_BITS-1:0] variance_held;

    // ------------------------------------------------------------------
    // Pixels and the difference

    logic        frame_active;
    logic [11:0] next_row, next_column;
    logic        pixel_valid;
    logic [11:0] pixel_row, pixel_column;
    logic [7:0]  pixel_luma;
    logic [11:0] pixel_bk;

    always_ff @(posedge clk) begin
        if (rst) pixel_valid <= 1'b0;
        else pixel_valid <= pix_valid && frame_active;
        pixel_row    <= next_row;
        pixel_column <= next_column;
        pixel_luma   <= pix_luma;
        pixel_bk     <= pix_bk;

        if (frame_start) begin
            next_row    <= '0;
            next_column <= '0;
        end else if (pix_valid && frame_active) begin
            if (next_column == last_column) begin
                next_column <= '0;
                next_row    <= next_row + 1'b1;
            end else
                next_column <= next_column + 1'b1;
        end
    end

    // AD = min(255, (|16 I - BK| + 8) // 16)
    logic        offset_valid;
    logic [11:0] offset_row, offset_column;
    logic [12:0] offset, distance;
    logic [8:0]  rounded;
    logic [7:0]  difference;

    always_ff @(posedge clk) begin
        offset_valid  <= !rst && pixel_valid;
        offset_row    <= pixel_row;
        offset_column <= pixel_column;
        offset        <= {1'b0, pixel_luma, 4'b0000} - {1'b0, pixel_bk};
    end

    always_comb begin
        distance   = offset[12] ? -offset : offset;
        rounded    = 9'((distance + 13'd8) >> 4);
        difference = rounded[8] ? 8'd255 : rounded[7:0];
    end

    // ------------------------------------------------------------------
    // Own columns of a pair lane, the only ones that give masks and statistics

    logic [11:0] own_last_column, pixel_own_column, d_own_column;
    logic        pixel_own, d_own;
    logic [11:0] d_column;

    if (PAIRED) begin : g_own
        always_ff @(posedge clk)
            if (rst || frame_start) own_last_column <= width - 1'b1;

        assign pixel_own_column = pixel_column - 12'(OFFSET);
        assign d_own_column     = d_column - 12'(OFFSET);
        assign pixel_own        = pixel_own_column <= own_last_column;
        assign d_own            = d_own_column <= own_last_column;

        // differences of the two columns next to the seam, for the other lane
        always_ff @(posedge clk) begin
            edge_valid <= !rst && offset_valid
                          && (RIGHT ? offset_column == 12'd2 || offset_column == 12'd3
                                    : offset_column == own_last_column || offset_column + 1'b1 == own_last_column);
            edge_value <= difference;
        end
    end else begin : g_whole
        assign own_last_column  = last_column;
        assign pixel_own_column = pixel_column;
        assign d_own_column     = d_column;
        assign pixel_own        = 1'b1;
        assign d_own            = 1'b1;
        assign edge_valid       = 1'b0;
        assign edge_value       = '0;
    end

    // ------------------------------------------------------------------
    // Flush: after the frame, two lines below it and one drain per window

    logic [1:0]  flush_lines, flush_drains;
    logic [11:0] flush_row, flush_column;
    logic        flush_step, flush_drain;

    assign flush_step  = !pixel_valid && !offset_valid && flush_lines != 0;
    assign flush_drain = !pixel_valid && !offset_valid && flush_lines == 0 && flush_drains != 0;

    logic        step_valid, step_drain;
    logic [11:0] step_row, step_column;
    logic [7:0]  step_value;

    always_ff @(posedge clk) begin
        if (rst) begin
            step_valid <= 1'b0;
            step_drain <= 1'b0;
        end else begin
            step_valid <= offset_valid || flush_step;
            step_drain <= flush_drain;
        end
        step_row    <= offset_valid ? offset_row : flush_row;
        step_column <= offset_valid ? offset_column : flush_column;
        step_value  <= difference;
    end

    // ------------------------------------------------------------------
    // 3x3 mean, then 3x3 max

    logic        sum_valid, sum_drain;
    logic [11:0] sum_row, sum_column;
    logic [7:0]  sum_top, sum_middle, sum_bottom;

    // A pair lane's filter line holds two columns from beyond the seam.
    localparam int FILTER_WIDTH = PAIRED ? MAX_WIDTH + 2 : MAX_WIDTH;

    detect_column #(.MAX_WIDTH(FILTER_WIDTH)) u_difference_lines (
        .clk,
        .rst,
        .last_row,
        .in_valid(step_valid),
        .in_drain(step_drain),
        .in_row(step_row),
        .in_column(step_column),
        .in_value(step_value),
        .out_valid(sum_valid),
        .out_drain(sum_drain),
        .out_row(sum_row),
        .out_column(sum_column),
        .out_top(sum_top),
        .out_middle(sum_middle),
        .out_bottom(sum_bottom)
    );

    logic        window_valid, window_drain;
    logic [11:0] window_row, window_column;
    logic [9:0]  window_left, window_middle, window_right;

    detect_window #(.BITS(10)) u_mean_window (
        .clk,
        .rst,
        .clear(frame_start),
        .last_column,
        .in_valid(sum_valid),
        .in_drain(sum_drain),
        .in_row(sum_row),
        .in_column(sum_column),
        .in_value(10'(sum_top) + 10'(sum_middle) + 10'(sum_bottom)),
        .out_valid(window_valid),
        .out_drain(window_drain),
        .out_row(window_row),
        .out_column(window_column),
        .out_left(window_left),
        .out_middle(window_middle),
        .out_right(window_right)
    );

    // A = (2S + 9) // 18 = (S + 4) // 9, and (n * 1821) >> 14 equals n // 9 for n below 2300
    logic        total_valid, total_drain, mean_valid, mean_drain;
    logic [11:0] total_row, total_column, mean_row, mean_column;
    logic [11:0] window_total;
    logic [7:0]  mean_value;

    always_ff @(posedge clk) begin
        if (rst) begin
            total_valid <= 1'b0;
            total_drain <= 1'b0;
            mean_valid  <= 1'b0;
            mean_drain  <= 1'b0;
        end else begin
            total_valid <= window_valid;
            total_drain <= window_drain;
            mean_valid  <= total_valid;
            mean_drain  <= total_drain;
        end
        total_row    <= window_row;
        total_column <= window_column;
        window_total <= 12'(window_left) + 12'(window_middle) + 12'(window_right) + 12'd4;
        mean_row     <= total_row;
        mean_column  <= total_column;
        mean_value   <= 8'((23'(window_total) * 23'd1821) >> 14);
    end

    logic        column_valid, column_drain;
    logic [11:0] column_row, column_column;
    logic [7:0]  column_top, column_middle, column_bottom, column_max;

    detect_column #(.MAX_WIDTH(FILTER_WIDTH)) u_mean_lines (
        .clk,
        .rst,
        .last_row,
        .in_valid(mean_valid),
        .in_drain(mean_drain),
        .in_row(mean_row),
        .in_column(mean_column),
        .in_value(mean_value),
        .out_valid(column_valid),
        .out_drain(column_drain),
        .out_row(column_row),
        .out_column(column_column),
        .out_top(column_top),
        .out_middle(column_middle),
        .out_bottom(column_bottom)
    );

    function automatic logic [7:0] largest(input logic [7:0] a, input logic [7:0] b, input logic [7:0] c);
        logic [7:0] ab;
        ab = a > b ? a : b;
        return ab > c ? ab : c;
    endfunction

    assign column_max = largest(column_top, column_middle, column_bottom);

    logic        peak_valid;
    logic [11:0] peak_row, peak_column;
    logic [7:0]  peak_left, peak_middle, peak_right;

    detect_window #(.BITS(8)) u_max_window (
        .clk,
        .rst,
        .clear(frame_start),
        .last_column,
        .in_valid(column_valid),
        .in_drain(column_drain),
        .in_row(column_row),
        .in_column(column_column),
        .in_value(column_max),
        .out_valid(peak_valid),
        .out_drain(),
        .out_row(peak_row),
        .out_column(peak_column),
        .out_left(peak_left),
        .out_middle(peak_middle),
        .out_right(peak_right)
    );

    logic        d_valid;
    logic [11:0] d_row;
    logic [7:0]  d_value;

    always_ff @(posedge clk) begin
        d_valid  <= !rst && peak_valid;
        d_row    <= peak_row;
        d_column <= peak_column;
        d_value  <= largest(peak_left, peak_middle, peak_right);
    end

    // ------------------------------------------------------------------
    // Mask

    logic [PIXEL_BITS-1:0] foreground;

    always_ff @(posedge clk) begin
        if (rst) mask_valid <= 1'b0;
        else mask_valid <= d_valid && d_own;
        mask_bit       <= d_value > threshold;
        mask_line      <= d_row;
        mask_column    <= d_own_column;
        mask_line_last <= d_own_column == own_last_column;

        if (frame_start) foreground <= '0;
        else if (d_valid && d_own && d_value > threshold) foreground <= foreground + 1'b1;
    end

    // ------------------------------------------------------------------
    // Statistics

    logic                        threshold_clear, threshold_clearing, threshold_idle;
    logic [TOTAL_BITS-1:0]       block_total;
    logic [THRESHOLD_BLOCKS-1:0] threshold_blocks;

    detect_threshold #(.MAX_WIDTH(MAX_WIDTH), .MAX_HEIGHT(MAX_HEIGHT)) u_threshold (
        .clk,
        .rst,
        .start(frame_start),
        .last_row,
        .last_column(own_last_column),
        .in_valid(d_valid && d_own),
        .in_row(d_row),
        .in_column(d_own_column),
        .in_value(d_value),
        .clear(threshold_clear),
        .clearing(threshold_clearing),
        .idle(threshold_idle),
        .total(block_total),
        .blocks(threshold_blocks)
    );

    logic                    noise_finish, noise_idle, noise_scanning;
    logic [SUM_BITS-1:0]     selected_sum;
    logic [NOISE_BLOCKS-1:0] selected_count, noise_blocks;
    logic [9:0]              cutoff_next;
    logic [23:0]             reference_next;

    logic                    candidate_valid [3];
    logic [12:0]             candidate_h [3];
    logic [23:0]             candidate_v [3];
    logic [7:0]              candidate_row [3];
    logic                    scan_go;
    logic [NOISE_BLOCKS-1:0] partner_bin, partner_blocks;

    detect_noise #(.MAX_WIDTH(MAX_WIDTH), .MAX_HEIGHT(MAX_HEIGHT), .PAIRED(PAIRED)) u_noise (
        .clk,
        .rst,
        .start(frame_start),
        .last_column(own_last_column),
        .in_valid(pixel_valid && pixel_own),
        .in_column(pixel_own_column),
        .in_luma(pixel_luma),
        .cutoff_previous(cutoff_held),
        .reference_previous(reference_held),
        .finish(noise_finish),
        .idle(noise_idle),
        .scan_busy(noise_scanning),
        .selected_sum,
        .selected_count,
        .blocks(noise_blocks),
        .cutoff(cutoff_next),
        .reference(reference_next),
        .candidate_valid,
        .candidate_h,
        .candidate_v,
        .candidate_row,
        .scan_go,
        .scan_ready(scan_ready_out),
        .scan_starting(scan_start_out),
        .scan_bin(scan_bin_out[NOISE_BLOCKS-1:0]),
        .partner_bin,
        .partner_blocks
    );

    assign scan_bin_out[19:NOISE_BLOCKS] = '0;
    assign scan_blocks_out = 20'(noise_blocks);

    // F W H, summed pixel by pixel
    logic [PIXEL_BITS+7:0] fraction_total;

    always_ff @(posedge clk)
        if (frame_start) fraction_total <= '0;
        else if (pixel_valid && pixel_own) fraction_total <= fraction_total + (PIXEL_BITS + 8)'(fraction);

    // ------------------------------------------------------------------
    // Pair merge

    // Every figure is a sum, a histogram or a sorted set of three, so the left
    // lane merges the right lane's exactly and decides for both.
    typedef struct packed {
        logic [TOTAL_BITS-1:0]       total;
        logic [THRESHOLD_BLOCKS-1:0] threshold_blocks;
        logic [SUM_BITS-1:0]         sum;
        logic [NOISE_BLOCKS-1:0]     count;
        logic [NOISE_BLOCKS-1:0]     blocks;
        logic [PIXEL_BITS-1:0]       foreground;
        logic [PIXEL_BITS+7:0]       fraction;
        logic [2:0]                  valid;
        logic [38:0]                 h;
        logic [71:0]                 v;
        logic [23:0]                 row;
    } figures_t;

    typedef struct packed {
        logic [1:0]         level;
        logic               flag;
        logic [NV_BITS-1:0] variance;
        logic [9:0]         cutoff;
        logic [23:0]        reference_variance;
    } decisions_t;

    if ($bits(figures_t) > 320 || $bits(decisions_t) > 64) begin : g_bus_check
        $error("detect: the pair merge words are too narrow");
    end

    logic [TOTAL_BITS+MERGE_EXTRA-1:0]       merged_total;
    logic [THRESHOLD_BLOCKS+MERGE_EXTRA-1:0] merged_threshold_blocks;
    logic [SUM_BITS+MERGE_EXTRA-1:0]         merged_sum;
    logic [NOISE_BLOCKS+MERGE_EXTRA-1:0]     merged_count, merged_blocks;
    logic [PIXEL_BITS+MERGE_EXTRA-1:0]       merged_foreground;
    logic [PIXEL_BITS+MERGE_EXTRA+7:0]       merged_fraction;
    logic [23:0]                             merged_reference;
    logic                                    partner_ready, partner_decided, flush_done;
    logic                                    report_wanted;
    decisions_t                              partner_decisions, own_decisions;

    if (PAIRED && !RIGHT) begin : g_merge
        figures_t    partner;
        logic        key_valid [6];
        logic [12:0] key_h [6];
        logic [7:0]  key_row [6];
        logic [23:0] key_v [6];
        logic [2:0]  rank [6];
        logic [23:0] chosen [3];
        logic [1:0]  chosen_count;
        logic        same_side, earlier;
        logic [23:0] low, high;
        logic [2:0]  partner_valid;
        logic [38:0] partner_h;
        logic [71:0] partner_v;
        logic [23:0] partner_row;

        // plain vectors, since a simulator may not index a structure member
        assign partner_valid = partner.valid;
        assign partner_h     = partner.h;
        assign partner_v     = partner.v;
        assign partner_row   = partner.row;

        always_ff @(posedge clk) begin
            if (merge_in_valid) partner <= figures_t'(merge_in[$bits(figures_t)-1:0]);
            if (rst) partner_ready <= 1'b0;
            else if (merge_in_valid) partner_ready <= 1'b1;
            else if (flush_done) partner_ready <= 1'b0;
        end

        assign merged_total            = (TOTAL_BITS + 1)'(block_total) + (TOTAL_BITS + 1)'(partner.total);
        assign merged_threshold_blocks = (THRESHOLD_BLOCKS + 1)'(threshold_blocks)
                                         + (THRESHOLD_BLOCKS + 1)'(partner.threshold_blocks);
        assign merged_sum              = (SUM_BITS + 1)'(selected_sum) + (SUM_BITS + 1)'(partner.sum);
        assign merged_count            = (NOISE_BLOCKS + 1)'(selected_count) + (NOISE_BLOCKS + 1)'(partner.count);
        assign merged_blocks           = (NOISE_BLOCKS + 1)'(noise_blocks) + (NOISE_BLOCKS + 1)'(partner.blocks);
        assign merged_foreground       = (PIXEL_BITS + 1)'(foreground) + (PIXEL_BITS + 1)'(partner.foreground);
        assign merged_fraction         = (PIXEL_BITS + 9)'(fraction_total) + (PIXEL_BITS + 9)'(partner.fraction);

        // the scan runs in step with the right lane's, which starts it
        assign scan_go        = scan_start_in;
        assign partner_bin    = scan_bin_in[NOISE_BLOCKS-1:0];
        assign partner_blocks = scan_blocks_in[NOISE_BLOCKS-1:0];

        // Six candidates ordered by (h, block row, lane), since a left block comes
        // before a right block of the same row. Each set is already in order.
        always_comb
            for (int k = 0; k < 3; k++) begin
                key_valid[k]     = candidate_valid[k];
                key_h[k]         = candidate_h[k];
                key_row[k]       = candidate_row[k];
                key_v[k]         = candidate_v[k];
                key_valid[k + 3] = partner_valid[k];
                key_h[k + 3]     = partner_h[13 * k +: 13];
                key_row[k + 3]   = partner_row[8 * k +: 8];
                key_v[k + 3]     = partner_v[24 * k +: 24];
            end

        // The merge runs through five register stages, since it is needed only at
        // the frame decisions, many clocks after its inputs settle. A simulation
        // check below makes sure of that.
        logic        ranked_valid [6], order_valid [6];
        logic [12:0] ranked_h [6];
        logic [7:0]  ranked_row [6];
        logic [23:0] ranked_v [6], order_v [6], chosen_held [3], low_held, high_held, third_held, first_held;
        logic [2:0]  order_rank [6];
        logic [1:0]  count_held, count_late;

        always_ff @(posedge clk)
            for (int i = 0; i < 6; i++) begin
                ranked_valid[i] <= key_valid[i];
                ranked_h[i]     <= key_h[i];
                ranked_row[i]   <= key_row[i];
                ranked_v[i]     <= key_v[i];
            end

        always_comb begin
            same_side = 1'b0;
            earlier   = 1'b0;
            for (int i = 0; i < 6; i++) begin
                rank[i] = '0;
                for (int j = 0; j < 6; j++)
                    if (j != i && ranked_valid[j]) begin
                        same_side = (i < 3) == (j < 3);
                        if (same_side) earlier = j < i;
                        else earlier = ranked_h[j] < ranked_h[i]
                                       || (ranked_h[j] == ranked_h[i] && (ranked_row[j] < ranked_row[i]
                                                                          || (ranked_row[j] == ranked_row[i] && j < 3)));
                        if (earlier) rank[i] = rank[i] + 1'b1;
                    end
            end
        end

        always_ff @(posedge clk)
            for (int i = 0; i < 6; i++) begin
                order_valid[i] <= ranked_valid[i];
                order_v[i]     <= ranked_v[i];
                order_rank[i]  <= rank[i];
            end

        always_comb begin
            chosen_count = '0;
            for (int k = 0; k < 3; k++) begin
                chosen[k] = '0;
                for (int i = 0; i < 6; i++)
                    if (order_valid[i] && order_rank[i] == 3'(k)) chosen[k] = order_v[i];
            end
            for (int i = 0; i < 6; i++)
                if (order_valid[i] && order_rank[i] < 3'd3) chosen_count = chosen_count + 1'b1;
        end

        // median V of the three, the smaller of two, or the only one
        assign low  = chosen_held[0] < chosen_held[1] ? chosen_held[0] : chosen_held[1];
        assign high = chosen_held[0] < chosen_held[1] ? chosen_held[1] : chosen_held[0];

        always_ff @(posedge clk) begin
            for (int k = 0; k < 3; k++) chosen_held[k] <= chosen[k];
            count_held  <= chosen_count;
            low_held    <= low;
            high_held   <= high;
            third_held  <= chosen_held[2];
            first_held  <= chosen_held[0];
            count_late  <= count_held;
            if (count_late == 2'd3)
                merged_reference <= third_held < low_held ? low_held : third_held > high_held ? high_held : third_held;
            else if (count_late == 2'd2) merged_reference <= low_held;
            else merged_reference <= first_held;
        end

`ifndef SYNTHESIS
        // inputs unchanged for the five stages before the decisions take VR
        int steady;
        bit same;
        always_comb begin
            same = 1'b1;
            for (int i = 0; i < 6; i++)
                if (key_valid[i] != ranked_valid[i] || key_h[i] != ranked_h[i] || key_row[i] != ranked_row[i]
                    || key_v[i] != ranked_v[i])
                    same = 1'b0;
        end

        always @(posedge clk) begin
            steady <= same ? (steady < 8 ? steady + 1 : steady) : 0;
            if (!rst && phase == SETTLE && report_wanted && !noise_scanning && !threshold_clearing
                && !threshold_clear && steady < 5)
                $error("detect: VR taken %0d clocks after the candidates changed", steady);
        end
`endif

        assign merge_out_valid  = 1'b0;
        assign merge_out        = '0;
        assign decide_out_valid = decisions_valid;
        assign decide_out       = 64'(own_decisions);
        assign partner_decided  = 1'b1;
        assign partner_decisions = '0;
    end else if (PAIRED) begin : g_send
        figures_t figures;

        assign figures = {block_total, threshold_blocks, selected_sum, selected_count, noise_blocks, foreground,
                          fraction_total, candidate_valid[2], candidate_valid[1], candidate_valid[0],
                          candidate_h[2], candidate_h[1], candidate_h[0], candidate_v[2], candidate_v[1],
                          candidate_v[0], candidate_row[2], candidate_row[1], candidate_row[0]};

        assign merge_out_valid = flush_done;
        assign merge_out       = 320'(figures);

        // the left lane's decisions replace this lane's own
        always_ff @(posedge clk) begin
            if (decide_in_valid) partner_decisions <= decisions_t'(decide_in[$bits(decisions_t)-1:0]);
            if (rst) partner_decided <= 1'b0;
            else if (decide_in_valid) partner_decided <= 1'b1;
            else if (phase == SETTLE && report_wanted && partner_decided && !noise_scanning && !threshold_clearing
                     && !threshold_clear)
                partner_decided <= 1'b0;
        end

        assign merged_total            = (TOTAL_BITS + 1)'(block_total);
        assign merged_threshold_blocks = (THRESHOLD_BLOCKS + 1)'(threshold_blocks);
        assign merged_sum              = (SUM_BITS + 1)'(selected_sum);
        assign merged_count            = (NOISE_BLOCKS + 1)'(selected_count);
        assign merged_blocks           = (NOISE_BLOCKS + 1)'(noise_blocks);
        assign merged_foreground       = (PIXEL_BITS + 1)'(foreground);
        assign merged_fraction         = (PIXEL_BITS + 9)'(fraction_total);
        assign merged_reference        = reference_next;
        assign partner_ready           = 1'b1;
        assign scan_go                 = scan_ready_in;
        assign partner_bin             = '0;
        assign partner_blocks          = '0;
        assign decide_out_valid        = 1'b0;
        assign decide_out              = '0;
    end else begin : g_alone
        assign merged_total            = block_total;
        assign merged_threshold_blocks = threshold_blocks;
        assign merged_sum              = selected_sum;
        assign merged_count            = selected_count;
        assign merged_blocks           = noise_blocks;
        assign merged_foreground       = foreground;
        assign merged_fraction         = fraction_total;
        assign merged_reference        = reference_next;
        assign partner_ready           = 1'b1;
        assign partner_decided         = 1'b1;
        assign scan_go                 = 1'b1;
        assign partner_bin             = '0;
        assign partner_blocks          = '0;
        assign merge_out_valid         = 1'b0;
        assign merge_out               = '0;
        assign decide_out_valid        = 1'b0;
        assign decide_out              = '0;
        assign partner_decisions       = '0;
    end

    // ------------------------------------------------------------------
    // Frame decisions

    logic                     tg_start, tg_busy, tg_done, nv_start, nv_busy, nv_done, dividing;
    logic [7:0]               tg_quotient, tg;
    logic [NV_BITS-1:0]       nv_quotient, variance_next;
    logic [14:0]              t1;
    logic [1:0]               level_next;
    logic                     flag_next, abandoned;
    logic [$clog2(SETTLE_CLOCKS+1)-1:0] settle;

    // Tg rounded half up, (2G + 5K) / 10K
    localparam int TG_DIVIDEND = TOTAL_BITS + MERGE_EXTRA + 2;
    localparam int TG_DIVISOR  = THRESHOLD_BLOCKS + MERGE_EXTRA + 4;

    detect_divide #(.DIVIDEND_BITS(TG_DIVIDEND), .DIVISOR_BITS(TG_DIVISOR), .QUOTIENT_BITS(8)) u_tg (
        .clk,
        .rst,
        .start(tg_start),
        .dividend((TG_DIVIDEND'(merged_total) << 1)
                  + (TG_DIVIDEND'(merged_threshold_blocks) << 2) + TG_DIVIDEND'(merged_threshold_blocks)),
        .divisor((TG_DIVISOR'(merged_threshold_blocks) << 3) + (TG_DIVISOR'(merged_threshold_blocks) << 1)),
        .busy(tg_busy),
        .done(tg_done),
        .quotient(tg_quotient)
    );

    localparam int NV_DIVISOR = NOISE_BLOCKS + MERGE_EXTRA + 10;

    detect_divide #(.DIVIDEND_BITS(SUM_BITS + MERGE_EXTRA + 4), .DIVISOR_BITS(NV_DIVISOR), .QUOTIENT_BITS(NV_BITS)) u_nv (
        .clk,
        .rst,
        .start(nv_start),
        .dividend({merged_sum, 4'b0000}),
        .divisor(NV_DIVISOR'(merged_count) * NV_DIVISOR'(625)),
        .busy(nv_busy),
        .done(nv_done),
        .quotient(nv_quotient)
    );

    logic [NV_BITS+7:0] scaled;
    logic [15:0]        doubled;
    logic [1:0]         target;

    assign doubled          = {t1, 1'b0};

    always_comb begin
        if (doubled <= 16'(level_value[0]) + 16'(level_value[1])) target = 2'd0;
        else if (doubled <= 16'(level_value[1]) + 16'(level_value[2])) target = 2'd1;
        else target = 2'd2;
    end

    assign noise_finish = (frame_end || abandon) && frame_active && phase == RUN;

    // the cut-off and reference kept when the frame had no whole noise block or was abandoned
    logic [9:0]  cutoff_used;
    logic [23:0] reference_used;

    assign cutoff_used    = merged_blocks != 0 && !abandoned ? cutoff_next : cutoff_held;
    assign reference_used = merged_blocks != 0 && !abandoned ? merged_reference : reference_held;

    assign own_decisions = {level_next, flag_next, variance_next, cutoff_used, reference_used};
    // the right lane of a pair takes the left lane's decisions
    decisions_t commit;
    logic [7:0] commit_level_value;

    assign commit             = PAIRED && RIGHT ? partner_decisions : own_decisions;
    assign commit_level_value = commit.level == 2'd0 ? level_value[0] : commit.level == 2'd1 ? level_value[1]
                                                                                          : level_value[2];

    assign flush_done    = phase == FLUSH && !(flush_lines != 0 || flush_drains != 0 || pixel_valid || offset_valid)
                           && settle == 0 && threshold_idle && noise_idle && partner_ready;

    always_ff @(posedge clk)
        if (rst) begin
            phase           <= SETTLE;
            report_wanted   <= 1'b0;
            busy            <= 1'b1;
            frame_active    <= 1'b0;
            decisions_valid <= 1'b0;
            threshold_clear <= 1'b0;
            tg_start        <= 1'b0;
            nv_start        <= 1'b0;
            flush_lines     <= '0;
            flush_drains    <= '0;
            abandoned       <= 1'b0;
            level           <= 2'd1;
            cutoff_held     <= 10'd1023;
            reference_held  <= '0;
            variance_held   <= '0;
            sudden_flag     <= 1'b0;
            threshold       <= q1;
            level_value[0]  <= q0;
            level_value[1]  <= q1;
            level_value[2]  <= q2;
            gain            <= a_gain;
            fraction        <= f_frac;
            last_column     <= (PAIRED ? width + 12'd1 : width - 1'b1);
            last_row        <= height - 1'b1;
            stat_threshold_next <= q1;
            stat_tg         <= '0;
            stat_t1         <= '0;
            stat_nv         <= '0;
            stat_hc         <= 16'd1023;
            stat_selected   <= '0;
            stat_vr         <= '0;
            stat_foreground <= '0;
        end else begin
            decisions_valid <= 1'b0;
            threshold_clear <= 1'b0;
            tg_start        <= 1'b0;
            nv_start        <= 1'b0;

            // flush steps, at one per clock once the pixels have stopped
            if (flush_step) begin
                flush_column <= flush_column == last_column ? 12'd0 : flush_column + 1'b1;
                if (flush_column == last_column) begin
                    flush_row   <= flush_row + 1'b1;
                    flush_lines <= flush_lines - 1'b1;
                end
            end else if (flush_drain)
                flush_drains <= flush_drains - 1'b1;

            case (phase)
                RUN:
                    if (frame_start) begin
                        frame_active <= 1'b1;
                        last_column  <= (PAIRED ? width + 12'd1 : width - 1'b1);
                        last_row     <= height - 1'b1;
                        level_value[0] <= q0;
                        level_value[1] <= q1;
                        level_value[2] <= q2;
                        gain         <= a_gain;
                        fraction     <= f_frac;
                        threshold    <= level == 2'd0 ? q0 : level == 2'd1 ? q1 : q2;
                    end else if (frame_active && (frame_end || abandon)) begin
                        frame_active  <= 1'b0;
                        busy          <= 1'b1;
                        abandoned     <= !frame_end;
                        report_wanted <= 1'b1;
                        flush_lines   <= frame_end ? 2'd2 : 2'd0;
                        flush_drains  <= 2'd2;
                        flush_row     <= last_row + 1'b1;
                        flush_column  <= '0;
                        settle        <= SETTLE_CLOCKS[$bits(settle)-1:0];
                        phase         <= FLUSH;
                    end

                // The filters take nine clocks from the step register to D and never stall,
                // so twelve clocks after the last drain every value has reached the threshold
                // unit, which then reports when it is idle. A simulation check guards this.
                FLUSH:
                    if (flush_lines != 0 || flush_drains != 0 || pixel_valid || offset_valid)
                        settle <= SETTLE_CLOCKS[$bits(settle)-1:0];
                    else if (settle != 0) settle <= settle - 1'b1;
                    else if (threshold_idle && noise_idle && partner_ready) begin
                        threshold_clear <= 1'b1;
                        tg_start        <= !abandoned && merged_threshold_blocks != 0;
                        nv_start        <= !abandoned && merged_count != 0;
                        dividing        <= 1'b1;
                        tg              <= '0;
                        t1              <= '0;
                        variance_next   <= variance_held;
                        level_next      <= level;
                        flag_next       <= sudden_flag;
                        if (abandoned) phase <= SETTLE;
                        else phase <= DIVIDE;
                    end

                // a divider that was not started keeps its default, 0 for Tg and the held NV
                DIVIDE: begin
                    dividing <= 1'b0;
                    if (tg_done) tg <= tg_quotient;
                    if (nv_done) variance_next <= nv_quotient;
                    if (!dividing && !tg_busy && !nv_busy) phase <= SCALE;
                end

                SCALE: begin
                    scaled <= (NV_BITS + 8)'(gain) * (NV_BITS + 8)'(variance_next);
                    phase  <= RAISE;
                end

                RAISE: begin
                    t1    <= 15'(tg) + 15'(((NV_BITS + 9)'(scaled) + (NV_BITS + 9)'(2048)) >> 12);
                    phase <= DECIDE;
                end

                DECIDE: begin
                    level_next <= target > level ? level + 1'b1 : target < level ? level - 1'b1 : level;
                    flag_next  <= {merged_foreground, 8'h00} > (PIXEL_BITS + MERGE_EXTRA + 8)'(merged_fraction);
                    phase      <= SETTLE;
                end

                SETTLE:
                    if (!noise_scanning && !threshold_clearing && !threshold_clear
                        && (!report_wanted || partner_decided)) begin
                        phase <= RUN;
                        busy  <= 1'b0;
                        // An abandoned frame reports the decisions it keeps and zero for
                        // what it measured.
                        if (report_wanted) begin
                            report_wanted       <= 1'b0;
                            decisions_valid     <= 1'b1;
                            level               <= commit.level;
                            threshold           <= commit_level_value;
                            sudden_flag         <= commit.flag;
                            variance_held       <= commit.variance;
                            stat_threshold_next <= commit_level_value;
                            stat_tg             <= tg;
                            stat_t1             <= t1 > 15'd255 ? 8'd255 : t1[7:0];
                            stat_nv             <= variance_next;
                            stat_hc             <= 16'(cutoff_used);
                            stat_vr             <= 32'(reference_used);
                            stat_selected       <= abandoned ? 16'd0 : 16'(merged_count);
                            stat_foreground     <= abandoned ? 32'd0 : 32'(merged_foreground);
                            cutoff_held         <= commit.cutoff;
                            reference_held      <= commit.reference_variance;
                        end
                    end

                default: phase <= RUN;
            endcase
        end

`ifndef SYNTHESIS
    // the lane's side of the handshake
    always @(posedge clk)
        if (!rst) begin
            if (frame_start && (busy || frame_active)) $error("detect: frame_start while busy or in a frame");
            if (pix_valid && !frame_active) $error("detect: pixel outside a frame");
            if (frame_active && pix_valid && next_row > last_row) $error("detect: pixel below the frame");

            // Masks of line y - 3 would need line y - 1, and they would leave before the abandon.
            if (frame_active && abandon && !frame_end
                && (next_column != 0 || next_row != (abandon_line == 0 ? 12'd0 : abandon_line - 1'b1)))
                $error("detect: abandon at line %0d after %0d whole lines and %0d pixels", abandon_line, next_row,
                       next_column);
            if (frame_active && frame_end && (next_column != 0 || next_row != last_row + 1'b1))
                $error("detect: frame end after %0d whole lines and %0d pixels", next_row, next_column);

            // the settling wait must cover the filters' latency, or the bins are cleared too early
            if (d_valid && phase != RUN && phase != FLUSH) $error("detect: filtered value after the flush");
        end
`endif
endmodule
