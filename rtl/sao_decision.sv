// SAO decision of each CTU with its offsets, costs and merge choice, and the merge-up parameter RAMs.
module sao_decision (
    input  logic         clk,
    input  logic         reset,
    input  logic         test_enable,

    // CTU RECORD
    input  logic         ctu_done,
    input  logic [6:0]   record_ctu_x,
    input  logic [6:0]   record_ctu_y,
    input  logic [15:0]  record_lambda,
    input  logic         record_sao_luma,
    input  logic         record_sao_chroma,
    input  logic         pass_start,

    // STATISTICS
    input  logic         stats_valid,
    input  logic [1:0]   stats_component,
    input  logic [4:0]   stats_index,
    input  logic         stats_is_band,
    input  logic [12:0]  stats_count,
    input  logic [22:0]  stats_sum,
    output logic         decision_ready,

    // PARAMETERS
    output logic         decision_valid,
    output logic [63:0]  decision_word0,
    output logic [63:0]  decision_word1
);

    localparam logic [1:0] TYPE_BAND = 2'd1;
    localparam logic [1:0] TYPE_EDGE = 2'd2;
    localparam logic [1:0] JOB_NEW   = 2'd0;
    localparam logic [1:0] JOB_LEFT  = 2'd1;
    localparam logic [1:0] JOB_UP    = 2'd2;

    // Register groups, each behind its own clock gate
    localparam int G_PENDING     = 0;
    localparam int G_RECORD      = 1;
    localparam int G_UP          = 2;
    localparam int G_ENTRY       = 3;
    localparam int G_MAGNITUDE   = 4;
    localparam int G_NUMERATOR   = 5;
    localparam int G_HIGH_BITS   = 6;
    localparam int G_STEP        = 7;       // three groups, quotient bits 3 to 1
    localparam int G_LAST_BIT    = 10;
    localparam int G_OFFSET      = 11;
    localparam int G_JOB         = 12;
    localparam int G_PRODUCT     = 13;
    localparam int G_CHANGE      = 14;
    localparam int G_COST        = 15;
    localparam int G_LEFT_SUM    = 16;
    localparam int G_UP_SUM      = 17;
    localparam int G_CLASS       = 18;
    localparam int G_CB_CLASS    = 19;      // four groups, one per class
    localparam int G_WINDOW_IN   = 23;
    localparam int G_FIRST       = 24;      // three groups, bands 0 to 2
    localparam int G_WINDOW      = 27;
    localparam int G_BAND_BEST   = 28;
    localparam int G_CB_BAND     = 29;
    localparam int G_CANDIDATE   = 30;
    localparam int G_SUM         = 31;      // six groups, one per slice of the candidate costs
    localparam int G_LAMBDA      = 37;
    localparam int G_LUMA_BEST   = 38;
    localparam int G_CHROMA_BEST = 39;
    localparam int G_TOTALS      = 40;      // six groups, one per slice of the merge costs
    localparam int G_CHOSEN      = 46;
    localparam int G_FINAL       = 47;
    localparam int GROUPS        = 48;

    // Costs are two's complement but declared unsigned, and every signed comparison goes through
    // less_than. The slang front end of Yosys takes a part-select of a signed typedef as signed,
    // which would change the slice sums and the low-half compares.
    typedef logic [35:0] cost_t;

    // Offset of a merge source for one statistics entry, as {hit, offset}.
    function automatic logic [6:0] merge_offset(input logic [30:0] params, input logic is_band,
                                                input logic [4:0] index);
        logic [4:0] delta;
        delta = index - params[6:2];
        if (!is_band && params[1:0] == TYPE_EDGE && params[6:2] == {3'd0, index[3:2]}) begin
            return {1'b1, params[7+6*index[1:0] +: 6]};
        end
        if (is_band && params[1:0] == TYPE_BAND && delta < 5'd4) begin
            return {1'b1, params[7+6*delta[1:0] +: 6]};
        end
        return 7'd0;
    endfunction

    // Bins of a new offset from its magnitude, with the sign bin of a nonzero band offset.
    function automatic logic [5:0] offset_bins(input logic [4:0] magnitude, input logic is_band);
        if (magnitude == 5'd31) begin
            return 6'd31 + 6'(is_band);
        end
        return 6'(magnitude) + 6'd1 + 6'(is_band && magnitude != 5'd0);
    endfunction

    // One restoring division step, giving {remainder, quotient bit}.
    function automatic logic [14:0] divide_step(input logic [13:0] remainder, input logic next_bit,
                                                input logic [13:0] divisor);
        logic [14:0] widened;
        widened = {remainder, next_bit};
        if (widened < {1'b0, divisor}) begin
            return {widened[13:0], 1'b0};
        end
        return {14'(widened - {1'b0, divisor}), 1'b1};
    endfunction

    // a < b for two costs, from their halves side by side.
    function automatic logic less_than(input cost_t a, input cost_t b);
        return $signed(a[35:18]) < $signed(b[35:18]) || (a[35:18] == b[35:18] && a[17:0] < b[17:0]);
    endfunction

    // CLOCK GATES
    logic [GROUPS-1:0] group_enable;
    logic              group_clk [GROUPS];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        clock_gate u_group_gate (
            .clk         (clk),
            .enable      (group_enable[g]),
            .test_enable (test_enable),
            .gated_clk   (group_clk[g])
        );
    end

    // CTU RECORDS
    logic [6:0]  pending_ctu_x;
    logic [6:0]  pending_ctu_y;
    logic [15:0] pending_lambda;
    logic        pending_luma;
    logic        pending_chroma;
    logic [6:0]  ctu_x;
    logic [6:0]  ctu_y;
    logic [15:0] lambda;
    logic        luma_enable;
    logic        chroma_enable;
    logic        left_exists;
    logic        up_exists;
    logic        any_enable;

    assign group_enable[G_PENDING] = ctu_done;
    assign group_enable[G_RECORD]  = pass_start;
    assign any_enable              = luma_enable || chroma_enable;

    always_ff @(posedge group_clk[G_PENDING]) begin
        pending_ctu_x  <= record_ctu_x;
        pending_ctu_y  <= record_ctu_y;
        pending_lambda <= record_lambda;
        pending_luma   <= record_sao_luma;
        pending_chroma <= record_sao_chroma;
    end

    always_ff @(posedge group_clk[G_RECORD]) begin
        ctu_x         <= pending_ctu_x;
        ctu_y         <= pending_ctu_y;
        lambda        <= pending_lambda;
        luma_enable   <= pending_luma;
        chroma_enable <= pending_chroma;
        left_exists   <= pending_ctu_x != 7'd0;
        up_exists     <= pending_ctu_y != 7'd0;
    end

    // CONTROL
    logic start_read;
    logic start_capture;
    logic final_write;

    always_ff @(posedge clk) begin
        if (reset) begin
            start_read    <= 1'b0;
            start_capture <= 1'b0;
        end else begin
            start_read    <= pass_start;
            start_capture <= start_read;
        end
    end

    // MERGE SOURCES
    logic [30:0] final_luma;             // the previous CTU's parameters until this CTU's choice
    logic [30:0] final_cb;
    logic [30:0] final_cr;
    logic        merge_left;
    logic        merge_up;
    logic [30:0] up_luma;
    logic [30:0] up_cb;
    logic [30:0] up_cr;
    logic [63:0] luma_read_data;
    logic [63:0] chroma_read_data;
    logic [34:0] read_unused;

    assign read_unused        = {luma_read_data[63:31], chroma_read_data[63:62]};
    assign group_enable[G_UP] = start_capture;

    always_ff @(posedge group_clk[G_UP]) begin
        up_luma <= luma_read_data[30:0];
        up_cb   <= chroma_read_data[30:0];
        up_cr   <= chroma_read_data[61:31];
    end

    // ENTRY PACING
    // An entry is taken every third cycle, which leaves job slots for its two merge sources.
    logic [1:0] pace;
    logic       accept;

    assign decision_ready = pace == 2'd0;
    assign accept         = stats_valid && decision_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            pace <= 2'd0;
        end else if (accept) begin
            pace <= 2'd2;
        end else if (pace != 2'd0) begin
            pace <= pace - 2'd1;
        end
    end

    // DIVISION PIPELINE
    // The offset magnitude is floor((2|d| + n) / 2n), found by restoring division one quotient
    // bit a stage, after a check for a quotient of 32 or more, which clips to 31. Entries are
    // three cycles apart, so each copy of an entry's fields serves three stages.
    logic        stage_valid [8];
    logic [1:0]  entry_component;
    logic        entry_band;
    logic [4:0]  entry_index;
    logic [12:0] entry_count;
    logic [22:0] entry_sum;
    logic        entry_negative;
    logic [6:0]  entry_left;
    logic [6:0]  entry_up;
    logic [1:0]  division_component;
    logic        division_band;
    logic [4:0]  division_index;
    logic [12:0] division_count;
    logic [22:0] division_sum;
    logic        division_negative;
    logic [6:0]  division_left;
    logic [6:0]  division_up;
    logic [1:0]  settled_component;
    logic        settled_empty;
    logic        settled_band;
    logic [4:0]  settled_index;
    logic [12:0] settled_count;
    logic [22:0] settled_sum;
    logic        settled_negative;
    logic [6:0]  settled_left;
    logic [6:0]  settled_up;
    logic [1:0]  waiting_component;
    logic        waiting_band;
    logic [4:0]  waiting_index;
    logic [12:0] waiting_count;
    logic [22:0] waiting_sum;
    logic [6:0]  waiting_left;
    logic [6:0]  waiting_up;
    logic [22:0] magnitude;
    logic [24:0] numerator;
    logic [13:0] divisor;
    logic        partial_overflow [4];
    logic [13:0] partial_remainder [4];
    logic [3:0]  partial_quotient [4];      // bits found so far, the newest in bit 0
    logic [3:0]  pending_bits [4];          // numerator bits still to come, the next in bit 3
    logic [14:0] step_result [4];
    logic [4:0]  clipped;
    logic [4:0]  new_magnitude;
    logic [5:0]  new_offset;
    logic [30:0] left_params [3];
    logic [30:0] up_params [3];
    logic        component_enable [3];

    assign left_params[0]      = final_luma;
    assign left_params[1]      = final_cb;
    assign left_params[2]      = final_cr;
    assign up_params[0]        = up_luma;
    assign up_params[1]        = up_cb;
    assign up_params[2]        = up_cr;
    assign component_enable[0] = luma_enable;
    assign component_enable[1] = chroma_enable;
    assign component_enable[2] = chroma_enable;

    assign group_enable[G_ENTRY]     = accept;
    assign group_enable[G_MAGNITUDE] = stage_valid[0];
    assign group_enable[G_NUMERATOR] = stage_valid[1];
    assign group_enable[G_HIGH_BITS] = stage_valid[2];
    assign group_enable[G_LAST_BIT]  = stage_valid[6];
    assign group_enable[G_OFFSET]    = stage_valid[7];

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int s = 0; s < 8; s++) begin
                stage_valid[s] <= 1'b0;
            end
        end else begin
            stage_valid[0] <= accept;
            for (int s = 1; s < 8; s++) begin
                stage_valid[s] <= stage_valid[s-1];
            end
        end
    end

    // Entry
    always_ff @(posedge group_clk[G_ENTRY]) begin
        entry_component <= stats_component;
        entry_band      <= stats_is_band;
        entry_index     <= stats_index;
        entry_count     <= stats_count;
        entry_sum       <= stats_sum;
    end

    // Magnitude and merge offsets
    always_ff @(posedge group_clk[G_MAGNITUDE]) begin
        magnitude      <= entry_sum[22] ? 23'(-entry_sum) : entry_sum;
        entry_negative <= entry_sum[22];
        entry_left     <= (left_exists && component_enable[entry_component])
                          ? merge_offset(left_params[entry_component], entry_band, entry_index) : 7'd0;
        entry_up       <= (up_exists && component_enable[entry_component])
                          ? merge_offset(up_params[entry_component], entry_band, entry_index) : 7'd0;
    end

    // Numerator and divisor
    always_ff @(posedge group_clk[G_NUMERATOR]) begin
        numerator <= {magnitude, 1'b0} + 25'(entry_count);
        divisor   <= {entry_count, 1'b0};
    end

    // Overflow check and quotient bit 4
    assign step_result[0] = divide_step(numerator[18:5], numerator[4], divisor);

    always_ff @(posedge group_clk[G_HIGH_BITS]) begin
        partial_overflow[0]  <= numerator[24:5] >= 20'(divisor);
        partial_remainder[0] <= step_result[0][14:1];
        partial_quotient[0]  <= {3'd0, step_result[0][0]};
        pending_bits[0]      <= numerator[3:0];
        division_component   <= entry_component;
        division_band        <= entry_band;
        division_index       <= entry_index;
        division_count       <= entry_count;
        division_sum         <= entry_sum;
        division_negative    <= entry_negative;
        division_left        <= entry_left;
        division_up          <= entry_up;
    end

    // Quotient bits 3, 2 and 1
    for (genvar s = 1; s < 4; s++) begin : g_step
        logic        overflow;
        logic [13:0] remainder;
        logic [3:0]  quotient;
        logic [3:0]  bits;

        assign group_enable[G_STEP+s-1] = stage_valid[2+s];
        assign step_result[s]           = divide_step(partial_remainder[s-1], pending_bits[s-1][3], {division_count, 1'b0});

        always_ff @(posedge group_clk[G_STEP+s-1]) begin
            overflow  <= partial_overflow[s-1];
            remainder <= step_result[s][14:1];
            quotient  <= {partial_quotient[s-1][2:0], step_result[s][0]};
            bits      <= {pending_bits[s-1][2:0], 1'b0};
        end

        assign partial_overflow[s]  = overflow;
        assign partial_remainder[s] = remainder;
        assign partial_quotient[s]  = quotient;
        assign pending_bits[s]      = bits;
    end

    always_ff @(posedge group_clk[G_STEP+2]) begin
        settled_component <= division_component;
        settled_empty     <= division_count == 13'd0;
        settled_band      <= division_band;
        settled_index     <= division_index;
        settled_count     <= division_count;
        settled_sum       <= division_sum;
        settled_negative  <= division_negative;
        settled_left      <= division_left;
        settled_up        <= division_up;
    end

    // Quotient bit 0 and the clip
    always_ff @(posedge group_clk[G_LAST_BIT]) begin
        clipped <= partial_overflow[3] ? 5'd31
                 : {partial_quotient[3], {partial_remainder[3], pending_bits[3][3]} >= {1'b0, settled_count, 1'b0}};
    end

    // Categories 1 and 2 keep positive offsets, 3 and 4 negative ones, and bands both.
    always_comb begin
        if (settled_empty || (!settled_band && settled_negative != settled_index[1])) begin
            new_magnitude = 5'd0;
        end else begin
            new_magnitude = clipped;
        end
        new_offset = settled_negative ? 6'(-{1'b0, new_magnitude}) : {1'b0, new_magnitude};
    end

    // JOBS
    // Each entry gives up to three distortion jobs on consecutive cycles, for its new offset
    // and then for the left and the above CTU's offsets where they apply to it.
    logic        job_phase_valid;
    logic [1:0]  job_phase;
    logic [5:0]  held_offset;
    logic [5:0]  held_rate;
    logic        job_valid [4];
    logic [1:0]  job_kind;
    logic [5:0]  job_offset;
    logic [1:0]  job_component;
    logic        job_band;
    logic [4:0]  job_index;
    logic [1:0]  product_kind;
    logic [5:0]  product_offset;
    logic [1:0]  product_component;
    logic        product_band;
    logic [4:0]  product_index;
    logic [1:0]  change_kind;
    logic [5:0]  change_offset;
    logic [1:0]  change_component;
    logic        change_band;
    logic [4:0]  change_index;
    logic [1:0]  cost_kind;
    logic [5:0]  cost_offset;
    logic [1:0]  cost_component;
    logic        cost_band;
    logic [4:0]  cost_index;
    logic [12:0] job_count;
    logic [22:0] job_sum;
    logic [5:0]  job_rate;
    logic signed [25:0] job_u;
    logic signed [19:0] count_offset;
    logic signed [25:0] twice_sum;
    logic [21:0] product_lambda_rate;
    logic [21:0] change_lambda_rate;
    logic signed [31:0] job_change;
    cost_t       job_cost;
    logic        job_selected;
    logic [1:0]  job_selected_kind;
    logic [5:0]  job_selected_offset;

    always_ff @(posedge clk) begin
        if (reset) begin
            job_phase_valid <= 1'b0;
            for (int s = 0; s < 4; s++) begin
                job_valid[s] <= 1'b0;
            end
        end else begin
            if (stage_valid[7]) begin
                job_phase_valid <= 1'b1;
            end else if (job_phase == 2'd2) begin
                job_phase_valid <= 1'b0;
            end
            job_valid[0] <= job_selected;
            for (int s = 1; s < 4; s++) begin
                job_valid[s] <= job_valid[s-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (stage_valid[7]) begin
            job_phase <= 2'd0;
        end else if (job_phase_valid) begin
            job_phase <= job_phase + 2'd1;
        end
    end

    always_ff @(posedge group_clk[G_OFFSET]) begin
        held_offset        <= new_offset;
        held_rate         <= offset_bins(new_magnitude, settled_band);
        waiting_component <= settled_component;
        waiting_band      <= settled_band;
        waiting_index     <= settled_index;
        waiting_count     <= settled_count;
        waiting_sum       <= settled_sum;
        waiting_left      <= settled_left;
        waiting_up        <= settled_up;
    end

    always_comb begin
        case (job_phase)
            2'd0: begin
                job_selected        = job_phase_valid;
                job_selected_kind   = JOB_NEW;
                job_selected_offset = held_offset;
            end
            2'd1: begin
                job_selected        = job_phase_valid && waiting_left[6];
                job_selected_kind   = JOB_LEFT;
                job_selected_offset = waiting_left[5:0];
            end
            default: begin
                job_selected        = job_phase_valid && waiting_up[6];
                job_selected_kind   = JOB_UP;
                job_selected_offset = waiting_up[5:0];
            end
        endcase
    end

    assign group_enable[G_JOB]     = job_selected;
    assign group_enable[G_PRODUCT] = job_valid[0];
    assign group_enable[G_CHANGE]  = job_valid[1];
    assign group_enable[G_COST]    = job_valid[2];
    assign count_offset            = $signed({1'b0, job_count}) * $signed(job_offset);
    assign twice_sum               = {job_sum[22], job_sum[22], job_sum, 1'b0};

    // Job selection
    always_ff @(posedge group_clk[G_JOB]) begin
        job_kind      <= job_selected_kind;
        job_offset    <= job_selected_offset;
        job_component <= waiting_component;
        job_band      <= waiting_band;
        job_index     <= waiting_index;
        job_count        <= waiting_count;
        job_sum          <= waiting_sum;
        job_rate         <= held_rate;
    end

    // Product n*o - 2d and the rate term
    always_ff @(posedge group_clk[G_PRODUCT]) begin
        job_u              <= 26'(count_offset) - twice_sum;
        product_lambda_rate <= lambda * job_rate;
        product_kind        <= job_kind;
        product_offset      <= job_offset;
        product_component   <= job_component;
        product_band        <= job_band;
        product_index       <= job_index;
    end

    // Distortion change o*(n*o - 2d)
    always_ff @(posedge group_clk[G_CHANGE]) begin
        job_change         <= $signed(product_offset) * job_u;
        change_lambda_rate <= product_lambda_rate;
        change_kind        <= product_kind;
        change_offset      <= product_offset;
        change_component   <= product_component;
        change_band        <= product_band;
        change_index       <= product_index;
    end

    // Cost of a new offset
    always_ff @(posedge group_clk[G_COST]) begin
        job_cost         <= ($signed(36'(job_change)) <<< 4) + $signed({14'd0, change_lambda_rate});
        cost_kind      <= change_kind;
        cost_offset    <= change_offset;
        cost_component <= change_component;
        cost_band      <= change_band;
        cost_index     <= change_index;
    end

    // MERGE DISTORTION
    // Each sum is kept in two halves with the carry between them held in a register, which the
    // merge costs take in.
    logic [15:0] left_low;
    logic        left_carry;
    logic [15:0] left_high;
    logic [15:0] up_low;
    logic        up_carry;
    logic [15:0] up_high;
    logic [16:0] left_low_total;
    logic [16:0] up_low_total;

    assign group_enable[G_LEFT_SUM] = start_read || (job_valid[2] && change_kind == JOB_LEFT);
    assign group_enable[G_UP_SUM]   = start_read || (job_valid[2] && change_kind == JOB_UP);
    assign left_low_total           = {1'b0, left_low} + {1'b0, job_change[15:0]};
    assign up_low_total             = {1'b0, up_low} + {1'b0, job_change[15:0]};

    always_ff @(posedge group_clk[G_LEFT_SUM]) begin
        if (start_read) begin
            left_low   <= 16'd0;
            left_carry <= 1'b0;
            left_high  <= 16'd0;
        end else begin
            left_low   <= left_low_total[15:0];
            left_carry <= left_low_total[16];
            left_high  <= left_high + job_change[31:16] + 16'(left_carry);
        end
    end

    always_ff @(posedge group_clk[G_UP_SUM]) begin
        if (start_read) begin
            up_low   <= 16'd0;
            up_carry <= 1'b0;
            up_high  <= 16'd0;
        end else begin
            up_low   <= up_low_total[15:0];
            up_carry <= up_low_total[16];
            up_high  <= up_high + job_change[31:16] + 16'(up_carry);
        end
    end

    // EDGE CLASSES
    // The four offsets of a class shift in from the top, category 1 ending in the low field.
    logic        new_edge;
    logic        new_band;
    cost_t       class_cost;
    logic [23:0] class_offsets;
    logic        class_done;
    logic [1:0]  class_component;
    logic [1:0]  class_number;
    cost_t       cb_class_cost [4];
    logic [23:0] cb_class_offsets [4];

    assign new_edge              = job_valid[3] && cost_kind == JOB_NEW && !cost_band;
    assign new_band              = job_valid[3] && cost_kind == JOB_NEW && cost_band;
    assign group_enable[G_CLASS] = new_edge;

    always_ff @(posedge clk) begin
        if (reset) begin
            class_done <= 1'b0;
        end else begin
            class_done <= new_edge && cost_index[1:0] == 2'd3;
        end
    end

    always_ff @(posedge group_clk[G_CLASS]) begin
        class_cost      <= (cost_index[1:0] == 2'd0) ? job_cost : class_cost + job_cost;
        class_offsets   <= {cost_offset, class_offsets[23:6]};
        class_component <= cost_component;
        class_number    <= cost_index[3:2];
    end

    for (genvar e = 0; e < 4; e++) begin : g_cb_class
        assign group_enable[G_CB_CLASS+e] = class_done && class_component == 2'd1 && class_number == 2'(e);

        cost_t       cost;
        logic [23:0] offsets;

        always_ff @(posedge group_clk[G_CB_CLASS+e]) begin
            cost    <= class_cost;
            offsets <= class_offsets;
        end

        assign cb_class_cost[e]    = cost;
        assign cb_class_offsets[e] = offsets;
    end

    // BAND POSITIONS
    // Band costs pass through a four-wide window. The first three are fed again after band 31
    // for the positions that wrap.
    logic        window_in_valid;
    cost_t       window_in_cost;
    logic [5:0]  window_in_offset;
    logic [5:0]  window_in_band;
    logic [1:0]  replay;
    logic [1:0]  replay_band;
    cost_t       history_cost [3];
    logic [5:0]  history_offset [3];
    cost_t       first_cost [3];
    logic [5:0]  first_offset [3];
    logic        pair_valid;
    cost_t       pair_low;
    cost_t       pair_high;
    logic [4:0]  pair_position;
    logic [23:0] pair_offsets;
    logic        window_valid;
    cost_t       window_cost;
    logic [4:0]  window_position;
    logic [23:0] window_offsets;
    cost_t       band_best_cost;
    logic [4:0]  band_best_position;
    logic [23:0] band_best_offsets;
    logic [1:0]  band_component;
    logic        band_done;
    cost_t       cb_band_cost;
    logic [4:0]  cb_band_position;
    logic [23:0] cb_band_offsets;

    always_comb begin
        if (replay != 2'd0) begin
            window_in_valid  = 1'b1;
            window_in_cost   = first_cost[replay_band];
            window_in_offset = first_offset[replay_band];
            window_in_band   = 6'd32 + 6'(replay_band);
        end else begin
            window_in_valid  = new_band;
            window_in_cost   = job_cost;
            window_in_offset = cost_offset;
            window_in_band   = {1'b0, cost_index};
        end
    end

    assign group_enable[G_WINDOW_IN] = window_in_valid;
    assign group_enable[G_WINDOW]    = pair_valid;
    assign group_enable[G_BAND_BEST] = window_valid && (window_position == 5'd0 || less_than(window_cost, band_best_cost));
    assign group_enable[G_CB_BAND]   = band_done && band_component == 2'd1;

    always_ff @(posedge clk) begin
        if (reset) begin
            replay       <= 2'd0;
            pair_valid   <= 1'b0;
            window_valid <= 1'b0;
            band_done    <= 1'b0;
        end else begin
            if (new_band && cost_index == 5'd31) begin
                replay <= 2'd3;
            end else if (replay != 2'd0) begin
                replay <= replay - 2'd1;
            end
            pair_valid   <= window_in_valid && window_in_band >= 6'd3;
            window_valid <= pair_valid;
            band_done    <= window_valid && window_position == 5'd31;
        end
    end

    always_ff @(posedge clk) begin
        if (new_band && cost_index == 5'd31) begin
            replay_band <= 2'd0;
        end else if (replay != 2'd0) begin
            replay_band <= replay_band + 2'd1;
        end
        if (new_band && cost_index == 5'd0) begin
            band_component <= cost_component;
        end
    end

    always_ff @(posedge group_clk[G_WINDOW_IN]) begin
        history_cost[0]   <= window_in_cost;
        history_cost[1]   <= history_cost[0];
        history_cost[2]   <= history_cost[1];
        history_offset[0] <= window_in_offset;
        history_offset[1] <= history_offset[0];
        history_offset[2] <= history_offset[1];
        pair_low          <= history_cost[2] + history_cost[1];
        pair_high         <= history_cost[0] + window_in_cost;
        pair_position     <= 5'(window_in_band - 6'd3);
        pair_offsets      <= {window_in_offset, history_offset[0], history_offset[1], history_offset[2]};
    end

    for (genvar b = 0; b < 3; b++) begin : g_first
        assign group_enable[G_FIRST+b] = window_in_valid && window_in_band == 6'(b);

        cost_t      cost;
        logic [5:0] offset;

        always_ff @(posedge group_clk[G_FIRST+b]) begin
            cost   <= window_in_cost;
            offset <= window_in_offset;
        end

        assign first_cost[b]   = cost;
        assign first_offset[b] = offset;
    end

    always_ff @(posedge group_clk[G_WINDOW]) begin
        window_cost     <= pair_low + pair_high;
        window_position <= pair_position;
        window_offsets  <= pair_offsets;
    end

    always_ff @(posedge group_clk[G_BAND_BEST]) begin
        band_best_cost     <= window_cost;
        band_best_position <= window_position;
        band_best_offsets  <= window_offsets;
    end

    always_ff @(posedge group_clk[G_CB_BAND]) begin
        cb_band_cost     <= band_best_cost;
        cb_band_position <= band_best_position;
        cb_band_offsets  <= band_best_offsets;
    end

    // CANDIDATES
    // A candidate's cost is the sum of three terms and a carry, formed six bits a stage like
    // the merge costs, and then compared with the best of its component. The best is replaced
    // a cycle after the comparison, a later candidate winning only when strictly lower.
    // Candidates are at least twelve cycles apart, so the terms are held until then.
    localparam int SUM_SLICES = 6;

    logic        candidate_valid;
    logic        candidate_luma;
    cost_t       candidate_first;
    cost_t       candidate_second;
    cost_t       candidate_third;
    logic        candidate_carry;
    logic [30:0] candidate_params [2];
    logic        candidate_final;
    logic        term_luma;
    cost_t       term_first;
    cost_t       term_second;
    cost_t       term_third;
    logic        term_carry;
    logic [30:0] term_params [2];
    logic        sum_valid [SUM_SLICES+1];
    logic        sum_final [SUM_SLICES+1];
    logic [1:0]  sum_carry [SUM_SLICES+1];
    cost_t       compare_cost;
    logic        better_final;
    cost_t       lambda_4;
    cost_t       lambda_12;
    cost_t       luma_best_cost;
    logic [30:0] luma_best;
    cost_t       chroma_best_cost;
    logic [30:0] cb_best;
    logic [30:0] cr_best;
    logic        luma_better;
    logic        chroma_better;

    assign lambda_4 = cost_t'({lambda, 2'd0});

    // Band luma adds seven lambdas as eight less one, the one as its complement and a carry.
    always_comb begin
        candidate_valid     = 1'b0;
        candidate_luma      = 1'b0;
        candidate_first     = class_cost;
        candidate_second    = lambda_4;
        candidate_third     = '0;
        candidate_carry     = 1'b0;
        candidate_params[0] = {class_offsets, 3'd0, class_number, TYPE_EDGE};
        candidate_params[1] = {class_offsets, 3'd0, class_number, TYPE_EDGE};
        candidate_final     = band_done && band_component == 2'd2;
        if (class_done && class_component == 2'd0) begin
            candidate_valid = luma_enable;
            candidate_luma  = 1'b1;
        end else if (class_done && class_component == 2'd2) begin
            candidate_valid     = chroma_enable;
            candidate_first     = cb_class_cost[class_number];
            candidate_second    = class_cost;
            candidate_third     = lambda_4;
            candidate_params[0] = {cb_class_offsets[class_number], 3'd0, class_number, TYPE_EDGE};
        end else if (band_done && band_component == 2'd0) begin
            candidate_valid     = luma_enable;
            candidate_luma      = 1'b1;
            candidate_first     = band_best_cost;
            candidate_second    = cost_t'({lambda, 3'd0});
            candidate_third     = ~cost_t'(lambda);
            candidate_carry     = 1'b1;
            candidate_params[0] = {band_best_offsets, band_best_position, TYPE_BAND};
        end else if (band_done && band_component == 2'd2) begin
            candidate_valid     = chroma_enable;
            candidate_first     = cb_band_cost;
            candidate_second    = band_best_cost;
            candidate_third     = lambda_12;
            candidate_params[0] = {cb_band_offsets, cb_band_position, TYPE_BAND};
            candidate_params[1] = {band_best_offsets, band_best_position, TYPE_BAND};
        end
    end

    assign group_enable[G_CANDIDATE]   = candidate_valid;
    assign group_enable[G_LAMBDA]      = start_read;
    assign group_enable[G_LUMA_BEST]   = start_read || luma_better;
    assign group_enable[G_CHROMA_BEST] = start_read || chroma_better;
    assign sum_carry[0]                = 2'(term_carry);

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int s = 0; s <= SUM_SLICES; s++) begin
                sum_valid[s] <= 1'b0;
                sum_final[s] <= 1'b0;
            end
            luma_better   <= 1'b0;
            chroma_better <= 1'b0;
            better_final  <= 1'b0;
        end else begin
            sum_valid[0] <= candidate_valid;
            sum_final[0] <= candidate_final;
            for (int s = 1; s <= SUM_SLICES; s++) begin
                sum_valid[s] <= sum_valid[s-1];
                sum_final[s] <= sum_final[s-1];
            end
            luma_better   <= sum_valid[SUM_SLICES] && term_luma && less_than(compare_cost, luma_best_cost);
            chroma_better <= sum_valid[SUM_SLICES] && !term_luma && less_than(compare_cost, chroma_best_cost);
            better_final  <= sum_final[SUM_SLICES];
        end
    end

    always_ff @(posedge group_clk[G_CANDIDATE]) begin
        term_luma   <= candidate_luma;
        term_first  <= candidate_first;
        term_second <= candidate_second;
        term_third  <= candidate_third;
        term_carry  <= candidate_carry;
        term_params <= candidate_params;
    end

    for (genvar k = 0; k < SUM_SLICES; k++) begin : g_sum
        logic [7:0] total;
        logic [5:0] slice;
        logic [1:0] carry;

        assign group_enable[G_SUM+k] = sum_valid[k];
        assign total                 = 8'(term_first[6*k +: 6]) + 8'(term_second[6*k +: 6]) + 8'(term_third[6*k +: 6])
                                     + 8'(sum_carry[k]);

        always_ff @(posedge group_clk[G_SUM+k]) begin
            slice <= total[5:0];
            carry <= total[7:6];
        end

        assign compare_cost[6*k +: 6] = slice;
        assign sum_carry[k+1]         = carry;
    end

    // MERGE CHOICE
    // The three merge costs are added up six bits a stage from the held sums, each slice taking
    // the carry of the one below, and a merge wins only when strictly lower.
    localparam int TOTAL_SLICES = 6;

    cost_t       new_rows [3];
    cost_t       left_rows [3];
    cost_t       up_rows [3];
    logic [1:0]  new_carry [TOTAL_SLICES+1];
    logic [1:0]  left_carry_out [TOTAL_SLICES+1];
    logic [1:0]  up_carry_out [TOTAL_SLICES+1];
    cost_t       new_cost;
    cost_t       left_cost;
    cost_t       up_cost;
    cost_t       merge_bins_cost;
    logic        choice_valid [TOTAL_SLICES+2];
    logic        choose_left;
    logic        choose_up;
    cost_t       chosen_cost;

    // The merge sums are 16 times the distortion sums, with the held carry at bit 20.
    assign new_rows[0]       = luma_best_cost;
    assign new_rows[1]       = chroma_best_cost;
    assign new_rows[2]       = merge_bins_cost;
    assign left_rows[0]      = {left_high, left_low, 4'd0};
    assign left_rows[1]      = cost_t'({left_carry, 20'd0});
    assign left_rows[2]      = cost_t'(lambda);
    assign up_rows[0]        = {up_high, up_low, 4'd0};
    assign up_rows[1]        = cost_t'({up_carry, 20'd0});
    assign up_rows[2]        = left_exists ? cost_t'({lambda, 1'b0}) : cost_t'(lambda);
    assign new_carry[0]      = 2'd0;
    assign left_carry_out[0] = 2'd0;
    assign up_carry_out[0]   = 2'd0;

    always_ff @(posedge group_clk[G_LAMBDA]) begin
        lambda_12       <= cost_t'({lambda, 3'd0}) + cost_t'({lambda, 2'd0});
        merge_bins_cost <= (left_exists && up_exists) ? cost_t'({lambda, 1'b0})
                         : (left_exists || up_exists) ? cost_t'(lambda) : '0;
    end

    always_ff @(posedge group_clk[G_LUMA_BEST]) begin
        luma_best_cost <= start_read ? (luma_enable ? cost_t'(lambda) : '0) : compare_cost;
        luma_best      <= start_read ? '0 : term_params[0];
    end

    always_ff @(posedge group_clk[G_CHROMA_BEST]) begin
        chroma_best_cost <= start_read ? (chroma_enable ? cost_t'(lambda) : '0) : compare_cost;
        cb_best          <= start_read ? '0 : term_params[0];
        cr_best          <= start_read ? '0 : term_params[1];
    end

    for (genvar k = 0; k < TOTAL_SLICES; k++) begin : g_total
        logic [7:0] new_sum;
        logic [7:0] left_sum;
        logic [7:0] up_sum;
        logic [5:0] new_slice;
        logic [5:0] left_slice;
        logic [5:0] up_slice;
        logic [1:0] new_out;
        logic [1:0] left_out;
        logic [1:0] up_out;

        assign group_enable[G_TOTALS+k] = choice_valid[k];
        assign new_sum  = 8'(new_rows[0][6*k +: 6]) + 8'(new_rows[1][6*k +: 6]) + 8'(new_rows[2][6*k +: 6])
                        + 8'(new_carry[k]);
        assign left_sum = 8'(left_rows[0][6*k +: 6]) + 8'(left_rows[1][6*k +: 6]) + 8'(left_rows[2][6*k +: 6])
                        + 8'(left_carry_out[k]);
        assign up_sum   = 8'(up_rows[0][6*k +: 6]) + 8'(up_rows[1][6*k +: 6]) + 8'(up_rows[2][6*k +: 6])
                        + 8'(up_carry_out[k]);

        always_ff @(posedge group_clk[G_TOTALS+k]) begin
            new_slice  <= new_sum[5:0];
            new_out    <= new_sum[7:6];
            left_slice <= left_sum[5:0];
            left_out   <= left_sum[7:6];
            up_slice   <= up_sum[5:0];
            up_out     <= up_sum[7:6];
        end

        assign new_cost[6*k +: 6]  = new_slice;
        assign left_cost[6*k +: 6] = left_slice;
        assign up_cost[6*k +: 6]   = up_slice;
        assign new_carry[k+1]      = new_out;
        assign left_carry_out[k+1] = left_out;
        assign up_carry_out[k+1]   = up_out;
    end

    assign choose_up              = any_enable && up_exists && less_than(up_cost, chosen_cost);
    assign group_enable[G_CHOSEN] = choice_valid[TOTAL_SLICES];
    assign group_enable[G_FINAL]  = choice_valid[TOTAL_SLICES+1];

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int s = 0; s < TOTAL_SLICES + 2; s++) begin
                choice_valid[s] <= 1'b0;
            end
            final_write <= 1'b0;
        end else begin
            choice_valid[0] <= better_final;
            for (int s = 1; s < TOTAL_SLICES + 2; s++) begin
                choice_valid[s] <= choice_valid[s-1];
            end
            final_write <= choice_valid[TOTAL_SLICES+1];
        end
    end

    always_ff @(posedge group_clk[G_CHOSEN]) begin
        choose_left <= any_enable && left_exists && less_than(left_cost, new_cost);
        chosen_cost <= (any_enable && left_exists && less_than(left_cost, new_cost)) ? left_cost : new_cost;
    end

    // FINAL PARAMETERS
    // A disabled component is reported off, merged or not.
    always_ff @(posedge group_clk[G_FINAL]) begin
        merge_left <= choose_left && !choose_up;
        merge_up   <= choose_up;
        if (choose_up) begin
            final_luma <= luma_enable ? up_luma : '0;
            final_cb   <= chroma_enable ? up_cb : '0;
            final_cr   <= chroma_enable ? up_cr : '0;
        end else if (choose_left) begin
            final_luma <= luma_enable ? final_luma : '0;
            final_cb   <= chroma_enable ? final_cb : '0;
            final_cr   <= chroma_enable ? final_cr : '0;
        end else begin
            final_luma <= luma_best;
            final_cb   <= cb_best;
            final_cr   <= cr_best;
        end
    end

    assign decision_valid = final_write;
    assign decision_word0 = {2'd1, ctu_x, ctu_y, merge_left, merge_up, 15'd0, final_luma};
    assign decision_word1 = {2'd2, final_cr, final_cb};

    // PARAMETER RAMS
    logic        param_chip_enable;
    logic [63:0] luma_write_data;
    logic [63:0] chroma_write_data;

    assign param_chip_enable = start_read || final_write;
    assign luma_write_data   = {33'd0, final_luma};
    assign chroma_write_data = {2'd0, final_cr, final_cb};

    sram_128x64 u_param_luma (
        .clk          (clk),
        .chip_enable  (param_chip_enable),
        .write_enable (final_write),
        .address      (ctu_x),
        .write_data   (luma_write_data),
        .read_data    (luma_read_data)
    );

    sram_128x64 u_param_chroma (
        .clk          (clk),
        .chip_enable  (param_chip_enable),
        .write_enable (final_write),
        .address      (ctu_x),
        .write_data   (chroma_write_data),
        .read_data    (chroma_read_data)
    );

    // CHECKS
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(class_done && band_done));
            assert (!(new_band && replay != 2'd0));
            assert (!(accept && (stage_valid[0] || stage_valid[1])));
        end
    end

endmodule
