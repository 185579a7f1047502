// Match and update of one pixel's three-component mixture. The distances,
// the K * SIGMA products and the graded variance step's compares are computed
// for all three components at once, the hysteresis match picks a component,
// and the updated components are sorted by weight with the empty ones put into
// canonical form. The pipeline has no stalls and takes a new pixel every clock,
// so the lane only has to delay its own side data by LATENCY clocks (the tag
// does that here).
module mixture import lane_pkg::*; #(
    parameter int TAG_BITS = 1
) (
    input  logic                clk,
    input  logic                rst,

    input  logic                in_valid,
    input  record_t             in_record,
    input  logic [7:0]          in_luma,
    input  logic                in_surround,
    input  logic                in_sudden,
    input  logic [TAG_BITS-1:0] in_tag,

    input  logic [7:0]          k1,
    input  logic [7:0]          k2,
    input  logic [5:0]          kbf,
    input  logic [5:0]          vinit,
    input  logic [5:0]          winit,

    output logic                out_valid,
    output record_t             out_record,
    output logic [11:0]         out_bk,
    output logic [1:0]          out_matched,
    output logic [TAG_BITS-1:0] out_tag
);
    localparam int LATENCY = MIXTURE_LATENCY;

    typedef logic [11:0] mean_t;
    typedef logic [5:0]  code_t;

    // input registers
    logic                a_valid, a_surround, a_sudden;
    record_t             a_record;
    mean_t               a_x;
    logic [TAG_BITS-1:0] a_tag;
    // packed, since yosys leaves an unpacked array out of the block RAM read port
    logic [2:0][5:0][11:0] a_up_limit;
    mean_t               a_down_limit [3];

    always_ff @(posedge clk) begin
        a_record   <= in_record;
        a_x        <= {in_luma, 4'd0};
        a_surround <= in_surround;
        a_sudden   <= in_sudden;
        a_tag      <= in_tag;

        // The graded limits are looked up from the input record, a stage
        // early, so that the block RAM holding them feeds a register and not
        // the compares.
        for (int i = 0; i < 3; i++) begin
            a_up_limit[i]   <= lane_sigma::graded_up(in_record[i].variance);
            a_down_limit[i] <= lane_sigma::graded_down(in_record[i].variance);
        end
    end

    // distances and standard deviations
    logic                b_valid, b_surround, b_sudden;
    record_t             b_record;
    mean_t               b_x;
    logic [TAG_BITS-1:0] b_tag;
    mean_t               b_distance [3];
    logic [10:0]         b_sigma [3];
    logic [5:0][11:0]    b_up_limit [3];
    mean_t               b_down_limit [3];
    logic [2:0]          b_above, b_below;

    always_ff @(posedge clk) begin
        b_record   <= a_record;
        b_x        <= a_x;
        b_surround <= a_surround;
        b_sudden   <= a_sudden;
        b_tag      <= a_tag;
        for (int i = 0; i < 3; i++) begin
            b_above[i]    <= a_x > a_record[i].mean;
            b_below[i]    <= a_x < a_record[i].mean;
            b_distance[i] <= (a_x > a_record[i].mean) ? a_x - a_record[i].mean : a_record[i].mean - a_x;
            b_sigma[i]    <= sigma(a_record[i].variance);
            b_up_limit[i]   <= a_up_limit[i];
            b_down_limit[i] <= a_down_limit[i];
        end
    end

    // match thresholds K * SIGMA, and the graded step compares
    logic                c_valid, c_surround, c_sudden;
    record_t             c_record;
    mean_t               c_x;
    logic [TAG_BITS-1:0] c_tag;
    mean_t               c_distance [3];
    logic [18:0]         c_limit1 [3], c_limit2 [3];
    logic [2:0]          c_above, c_below, c_narrower;
    logic [5:0]          c_wider [3];

    always_ff @(posedge clk) begin
        c_record   <= b_record;
        c_x        <= b_x;
        c_surround <= b_surround;
        c_sudden   <= b_sudden;
        c_tag      <= b_tag;
        c_above    <= b_above;
        c_below    <= b_below;
        c_distance <= b_distance;
        for (int i = 0; i < 3; i++) begin
            c_limit1[i]   <= k1 * b_sigma[i];
            c_limit2[i]   <= k2 * b_sigma[i];
            c_narrower[i] <= b_distance[i] < b_down_limit[i];
            for (int k = 0; k < 6; k++) c_wider[i][k] <= b_distance[i] > b_up_limit[i][k];
        end
    end

    // near flags, and every component's update as if matched and as if not
    logic                d_valid, d_surround;
    mean_t               d_x;
    logic [TAG_BITS-1:0] d_tag;
    logic [2:0]          d_near1, d_near2;
    mean_t               d_mean [3], d_stepped [3];
    code_t               d_variance [3], d_variance_next [3], d_raised [3], d_lowered [3];

    always_ff @(posedge clk) begin
        d_x        <= c_x;
        d_surround <= c_surround;
        d_tag      <= c_tag;
        for (int i = 0; i < 3; i++) begin
            automatic logic  present = c_record[i].weight != 0;
            automatic code_t weight  = c_record[i].weight;
            automatic code_t raised  = (weight == code_t'(CODE_MAX)) ? weight : weight + 1'b1;
            automatic code_t heaviest = c_record[0].weight;
            automatic logic [6:0] widened = 7'(c_record[i].variance);

            d_near1[i] <= present && {4'd0, c_distance[i], 3'd0} <= c_limit1[i];
            d_near2[i] <= present && {4'd0, c_distance[i], 3'd0} <= c_limit2[i];

            d_mean[i]    <= c_record[i].mean;
            d_stepped[i] <= c_above[i] ? c_record[i].mean + 1'b1 :
                            c_below[i] ? c_record[i].mean - 1'b1 : c_record[i].mean;
            d_variance[i] <= c_record[i].variance;
            for (int k = 0; k < 6; k++) widened += 7'(c_wider[i][k]);
            if (c_narrower[i])
                d_variance_next[i] <= (c_record[i].variance == 0) ? 6'd0 : c_record[i].variance - 1'b1;
            else
                d_variance_next[i] <= (widened > 7'(CODE_MAX)) ? code_t'(CODE_MAX) : widened[5:0];

            // the sudden-illumination flag raises a matched weight to the strongest one
            d_raised[i]  <= (c_sudden && heaviest > raised) ? heaviest : raised;
            d_lowered[i] <= (weight == 0) ? 6'd0 : weight - 1'b1;
        end
    end

    // hysteresis match and the updated components
    logic                e_valid, e_matched;
    logic [1:0]          e_index;
    logic [TAG_BITS-1:0] e_tag;
    component_t          e_component [3];

    component_t component_next [3];
    logic       matched_next;
    logic [1:0] index_next;

    always_comb begin
        automatic logic [2:0] first1 = d_near1 & ~(d_near1 << 1) & ~(d_near1 << 2);
        automatic logic [2:0] first2 = d_near2 & ~(d_near2 << 1) & ~(d_near2 << 2);
        automatic logic [2:0] chosen = (d_near1 != 0) ? first1 : (d_surround ? first2 : 3'b000);
        for (int i = 0; i < 3; i++) begin
            component_next[i].mean     = chosen[i] ? d_stepped[i] : d_mean[i];
            component_next[i].variance = chosen[i] ? d_variance_next[i] : d_variance[i];
            component_next[i].weight   = chosen[i] ? d_raised[i] : d_lowered[i];
        end
        matched_next = chosen != 0;
        index_next   = chosen[0] ? 2'd0 : chosen[1] ? 2'd1 : chosen[2] ? 2'd2 : 2'd3;
        if (!matched_next) begin
            component_next[2].mean     = d_x;
            component_next[2].variance = vinit;
            component_next[2].weight   = winit;
        end
    end

    always_ff @(posedge clk) begin
        e_tag       <= d_tag;
        e_matched   <= matched_next;
        e_index     <= index_next;
        e_component <= component_next;
    end

    // weight order and the secondary background
    logic                f_valid, f_secondary;
    logic [1:0]          f_index;
    logic [TAG_BITS-1:0] f_tag;
    component_t          f_component [3];
    mean_t               f_matched_mean;
    logic                f_first01, f_first02, f_first12;

    always_ff @(posedge clk) begin
        automatic component_t matched_component = e_component[e_index == 2'd3 ? 2'd0 : e_index];
        f_tag          <= e_tag;
        f_index        <= e_index;
        f_component    <= e_component;
        f_matched_mean <= matched_component.mean;
        f_secondary    <= e_matched && matched_component.weight >= kbf;
        // a stable sort keeps the lower index first on equal weights
        f_first01      <= e_component[0].weight >= e_component[1].weight;
        f_first02      <= e_component[0].weight >= e_component[2].weight;
        f_first12      <= e_component[1].weight >= e_component[2].weight;
    end

    // Only the valid bits are reset, so a reset of any length empties the pipeline.
    always_ff @(posedge clk)
        if (rst) {a_valid, b_valid, c_valid, d_valid, e_valid, f_valid, out_valid} <= '0;
        else     {a_valid, b_valid, c_valid, d_valid, e_valid, f_valid, out_valid}
                     <= {in_valid, a_valid, b_valid, c_valid, d_valid, e_valid, f_valid};

    // reorder, canonical form and BK
    logic [1:0] rank [3];
    component_t sorted [3];

    always_comb begin
        rank[0] = 2'(!f_first01) + 2'(!f_first02);
        rank[1] = 2'(f_first01) + 2'(!f_first12);
        rank[2] = 2'(f_first02) + 2'(f_first12);
        for (int p = 0; p < 3; p++)
            sorted[p] = (rank[0] == 2'(p)) ? f_component[0] : (rank[1] == 2'(p)) ? f_component[1] : f_component[2];
        for (int p = 1; p < 3; p++)
            if (sorted[p].weight == 0) begin
                sorted[p].mean     = sorted[p-1].mean;
                sorted[p].variance = sorted[p-1].variance;
            end
    end

    always_ff @(posedge clk) begin
        out_tag     <= f_tag;
        out_matched <= f_index;
        out_bk      <= f_secondary ? f_matched_mean : sorted[0].mean;
        for (int p = 0; p < 3; p++) out_record[p] <= sorted[p];
    end
endmodule
