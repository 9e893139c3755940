// Candidate cost: residuals, 8x8 Hadamard SATD and the decision.
module hadamard_cost (
    input  logic         clk,
    input  logic         reset,
    input  logic         test_enable,
    input  logic [15:0]  mode_cost,

    // TILES OF THE COST PASS
    input  logic         tile_valid,
    input  logic [1:0]   tile_kind,
    input  logic [1:0]   tile_candidate,
    input  logic [1:0]   tile_position,      // tile inside its 8x8 block, raster order
    input  logic         tile_block_first,   // first 8x8 block of the candidate
    input  logic         tile_block_last,    // last 8x8 block of the candidate
    input  logic [159:0] pred_data,
    input  logic [159:0] source_data,

    // DECISION
    output logic [1:0]   winner,
    output logic         late_three          // this cycle's 8x8 comparison makes candidate 3 the winner
);

    localparam logic [1:0] KIND_SOURCE = 2'd0;   // source tile of an 8x8 unit, before its candidates
    localparam logic [1:0] KIND_SMALL  = 2'd1;   // predicted tile of an 8x8 candidate
    localparam logic [1:0] KIND_LARGE  = 2'd2;   // predicted tile of a 16x16 or 32x32 candidate

    typedef struct packed {
        logic [1:0] kind;
        logic [1:0] candidate;
        logic [1:0] position;
        logic       block_first;
        logic       block_last;
    } control_t;

    control_t tile_control;

    assign tile_control = '{kind: tile_kind, candidate: tile_candidate, position: tile_position,
                            block_first: tile_block_first, block_last: tile_block_last};

    // RESIDUALS
    // 8x8 candidates are transformed from the prediction alone, so their last tile reaches
    // the decision in time; the source transform of the unit is added back at the first tile.
    // Larger units take the residual a cycle later.
    logic         difference_enable;
    logic         difference_clk;
    logic [175:0] difference;
    logic [175:0] difference_q;
    logic         difference_valid;
    control_t     difference_control;

    assign difference_enable = tile_valid && tile_kind == KIND_LARGE;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            difference[11*i +: 11] = {1'b0, source_data[10*i +: 10]} - {1'b0, pred_data[10*i +: 10]};
        end
    end

    clock_gate u_difference_gate (
        .clk         (clk),
        .enable      (difference_enable),
        .test_enable (test_enable),
        .gated_clk   (difference_clk)
    );

    always_ff @(posedge difference_clk) begin
        difference_q <= difference;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            difference_valid <= 1'b0;
        end else begin
            difference_valid <= difference_enable;
        end
    end

    always_ff @(posedge clk) begin
        difference_control <= tile_control;
    end

    // TRANSFORM INPUT
    logic              large_ready;
    logic              transform_valid;
    control_t          transform_control;
    logic signed [10:0] samples [16];

    // Only larger units fill the residual register, so its valid alone selects it.
    assign large_ready       = difference_valid;
    assign transform_valid   = large_ready || (tile_valid && tile_kind != KIND_LARGE);
    assign transform_control = large_ready ? difference_control : tile_control;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            if (large_ready) begin
                samples[i] = difference_q[11*i +: 11];
            end else if (tile_kind[1:0] == KIND_SOURCE) begin
                samples[i] = {1'b0, source_data[10*i +: 10]};
            end else begin
                samples[i] = {1'b0, pred_data[10*i +: 10]};
            end
        end
    end

    // ROWS AND FIRST COLUMN STEP
    // The stages are cut so that the 8x8 combination shares a cycle with the last column
    // step, and the sum of magnitudes spreads over two.
    logic               row_clk;
    logic               row_valid;
    control_t           row_control;
    logic [3:0]         quadrant_negate;      // subtract the tile from quadrant q
    logic               base_source;          // first tile of an 8x8 candidate
    logic               base_zero;            // first tile of any other block
    logic signed [12:0] row_sum [16];
    logic signed [13:0] pair_sum [16];
    logic signed [13:0] pair_q [16];

    always_comb begin
        for (int r = 0; r < 4; r++) begin
            logic signed [11:0] pair [4];
            pair[0] = 12'(samples[4*r]) + 12'(samples[4*r+1]);
            pair[1] = 12'(samples[4*r]) - 12'(samples[4*r+1]);
            pair[2] = 12'(samples[4*r+2]) + 12'(samples[4*r+3]);
            pair[3] = 12'(samples[4*r+2]) - 12'(samples[4*r+3]);
            row_sum[4*r]   = 13'(pair[0]) + 13'(pair[2]);
            row_sum[4*r+1] = 13'(pair[1]) + 13'(pair[3]);
            row_sum[4*r+2] = 13'(pair[0]) - 13'(pair[2]);
            row_sum[4*r+3] = 13'(pair[1]) - 13'(pair[3]);
        end
        for (int c = 0; c < 4; c++) begin
            pair_sum[c]    = 14'(row_sum[c]) + 14'(row_sum[4+c]);
            pair_sum[4+c]  = 14'(row_sum[c]) - 14'(row_sum[4+c]);
            pair_sum[8+c]  = 14'(row_sum[8+c]) + 14'(row_sum[12+c]);
            pair_sum[12+c] = 14'(row_sum[8+c]) - 14'(row_sum[12+c]);
        end
    end

    clock_gate u_row_gate (
        .clk         (clk),
        .enable      (transform_valid),
        .test_enable (test_enable),
        .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
        pair_q      <= pair_sum;
        row_control <= transform_control;
        base_source <= transform_control.position == 2'd0 && transform_control.kind == KIND_SMALL;
        base_zero   <= transform_control.position == 2'd0 && transform_control.kind != KIND_SMALL;
        for (int q = 0; q < 4; q++) begin
            quadrant_negate[q] <= (^(2'(q) & transform_control.position))
                                ^ (transform_control.kind == KIND_SMALL);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            row_valid <= 1'b0;
        end else begin
            row_valid <= transform_valid;
        end
    end

    // LAST COLUMN STEP AND 8x8 COMBINATION
    // Quadrant q of the 8x8 transform takes tile t with the sign of parity(q & t). On a
    // block's last tile the accumulator keeps the ones' complement magnitude and the sign in
    // bit 16; the count of signs is added back at the end.
    logic               accumulator_clk;
    logic               source_transform_clk;
    logic               source_transform_enable;
    logic               final_valid;
    control_t           final_control;
    logic               block_end;
    logic signed [14:0] column_sum [16];
    logic signed [16:0] accumulator [64];
    logic signed [16:0] source_transform [64];
    logic signed [16:0] combined [64];

    assign block_end               = row_control.position == 2'd3;
    assign source_transform_enable = row_valid && block_end && row_control.kind == KIND_SOURCE;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            column_sum[c]    = 15'(pair_q[c]) + 15'(pair_q[8+c]);
            column_sum[4+c]  = 15'(pair_q[4+c]) + 15'(pair_q[12+c]);
            column_sum[8+c]  = 15'(pair_q[c]) - 15'(pair_q[8+c]);
            column_sum[12+c] = 15'(pair_q[4+c]) - 15'(pair_q[12+c]);
        end
        for (int q = 0; q < 4; q++) begin
            for (int i = 0; i < 16; i++) begin
                logic signed [16:0] base;
                if (base_source) begin
                    base = source_transform[16*q+i];
                end else if (base_zero) begin
                    base = '0;
                end else begin
                    base = accumulator[16*q+i];
                end
                combined[16*q+i] = quadrant_negate[q] ? base - 17'(column_sum[i]) : base + 17'(column_sum[i]);
            end
        end
    end

    clock_gate u_accumulator_gate (
        .clk         (clk),
        .enable      (row_valid),
        .test_enable (test_enable),
        .gated_clk   (accumulator_clk)
    );

    clock_gate u_source_transform_gate (
        .clk         (clk),
        .enable      (source_transform_enable),
        .test_enable (test_enable),
        .gated_clk   (source_transform_clk)
    );

    always_ff @(posedge accumulator_clk) begin
        for (int k = 0; k < 64; k++) begin
            if (block_end && row_control.kind != KIND_SOURCE) begin
                accumulator[k] <= {combined[k][16], combined[k][15:0] ^ {16{combined[k][16]}}};
            end else begin
                accumulator[k] <= combined[k];
            end
        end
        final_control <= row_control;
    end

    always_ff @(posedge source_transform_clk) begin
        source_transform <= combined;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            final_valid <= 1'b0;
        end else begin
            final_valid <= row_valid && block_end && row_control.kind != KIND_SOURCE;
        end
    end

    // SUM OF MAGNITUDES
    // Five full adder rows a cycle: the 64 magnitudes come down to ten rows, then with the
    // constant to two. For an 8x8 candidate after the first the constant holds
    // 4 * (MODE_COST - best), so the sign of the total is the decision.
    logic               partial_clk;
    logic               partial_valid;
    control_t           partial_control;
    logic [64*24-1:0]   magnitudes;
    logic [10*24-1:0]   partial_rows;
    logic [10*24-1:0]   partial_q;
    logic [6:0]         sign_count;
    logic [6:0]         sign_count_partial;

    always_comb begin
        sign_count = '0;
        for (int k = 0; k < 64; k++) begin
            magnitudes[24*k +: 24] = {8'd0, accumulator[k][15:0]};
            sign_count = sign_count + 7'(accumulator[k][16]);
        end
    end

    hadamard_carry_save #(
        .OPERANDS (64),
        .WIDTH    (24),
        .ROWS     (10)
    ) u_magnitude_rows (
        .operands (magnitudes),
        .rows     (partial_rows)
    );

    clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (final_valid),
        .test_enable (test_enable),
        .gated_clk   (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
        partial_q          <= partial_rows;
        sign_count_partial <= sign_count;
        partial_control    <= final_control;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= final_valid;
        end
    end

    logic               tree_clk;
    logic               tree_valid;
    control_t           tree_control;
    logic signed [21:0] margin;          // MODE_COST minus the best cost so far
    logic [23:0]        tree_constant;
    logic [2*24-1:0]    tree_rows;
    logic [23:0]        tree_sum_q;
    logic [23:0]        tree_carry_q;
    logic [6:0]         sign_count_q;

    assign tree_constant = (partial_control.kind == KIND_SMALL && partial_control.candidate != 2'd0)
                         ? {margin, 2'b10} : 24'd2;

    hadamard_carry_save #(
        .OPERANDS (11),
        .WIDTH    (24),
        .ROWS     (2)
    ) u_final_rows (
        .operands ({tree_constant, partial_q}),
        .rows     (tree_rows)
    );

    clock_gate u_tree_gate (
        .clk         (clk),
        .enable      (partial_valid),
        .test_enable (test_enable),
        .gated_clk   (tree_clk)
    );

    always_ff @(posedge tree_clk) begin
        tree_sum_q   <= tree_rows[23:0];
        tree_carry_q <= tree_rows[47:24];
        sign_count_q <= sign_count_partial;
        tree_control <= partial_control;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            tree_valid <= 1'b0;
        end else begin
            tree_valid <= partial_valid;
        end
    end

    // TOTAL AND 8x8 DECISION
    logic               small_done;
    logic               small_wins;
    logic [23:0]        total;
    logic signed [23:0] total_q;
    logic               total_valid;
    logic               total_won;
    /* verilator lint_off UNUSEDSIGNAL */
    control_t           total_control;   // the tile position is spent by now
    /* verilator lint_on UNUSEDSIGNAL */

    assign total      = tree_sum_q + tree_carry_q + {17'd0, sign_count_q};
    assign small_done = tree_valid && tree_control.kind == KIND_SMALL;
    assign small_wins = tree_control.candidate == 2'd0 || total[23];
    assign late_three = small_done && tree_control.candidate == 2'd3 && total[23];

    always_ff @(posedge clk) begin
        if (tree_valid) begin
            total_q       <= total;
            total_control <= tree_control;
            total_won     <= small_wins;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            total_valid <= 1'b0;
        end else begin
            total_valid <= tree_valid;
        end
    end

    // BEST COST AND LARGE-UNIT SUMS
    logic        large_block;
    logic        large_valid;
    logic [1:0]  large_candidate;
    logic        large_last;
    logic [21:0] large_cost;
    logic [21:0] best;

    assign large_block = total_valid && total_control.kind == KIND_LARGE;

    always_ff @(posedge clk) begin
        if (large_block) begin
            large_cost      <= (total_control.block_first
                                ? (total_control.candidate == 2'd0 ? 22'd0 : {6'd0, mode_cost})
                                : large_cost) + 22'(total_q[21:2]);
            large_candidate <= total_control.candidate;
            large_last      <= total_control.block_last;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            large_valid <= 1'b0;
        end else begin
            large_valid <= large_block;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            best   <= '0;
            winner <= '0;
        end else begin
            if (small_done && small_wins) begin
                winner <= tree_control.candidate;
            end
            if (total_valid && total_control.kind == KIND_SMALL && total_won) begin
                best <= (total_control.candidate == 2'd0 ? 22'd0 : best) + 22'(total_q >>> 2);
            end
            if (large_valid && large_last && (large_candidate == 2'd0 || large_cost < best)) begin
                best   <= large_cost;
                winner <= large_candidate;
            end
        end
    end

    always_ff @(posedge clk) begin
        margin <= signed'({6'd0, mode_cost}) - signed'(best);
    end

endmodule
