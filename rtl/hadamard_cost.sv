// Candidate cost: residuals, 8x8 Hadamard SATD and the decision.
module hadamard_cost (
    input  logic         clk,
    input  logic         reset,
    input  logic         test_enable,
    input  logic [15:0]  mode_cost,

    // TILES OF THE COST PASS
    input  logic         tile_next_valid,    // a tile arrives in the next cycle
    input  logic [1:0]   tile_next_kind,
    input  logic [1:0]   tile_candidate,
    input  logic [1:0]   tile_position,      // tile inside its 8x8 block, raster order
    input  logic         tile_block_first,   // first 8x8 block of the candidate
    input  logic         tile_block_last,    // last 8x8 block of the candidate
    input  logic [159:0] pred_data,
    input  logic [159:0] source_data,

    // DECISION
    output logic [1:0]   winner,
    output logic [15:0]  winner_select,      // one-hot copies of winner, one for each four lanes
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

    logic       tile_valid;
    logic [1:0] tile_kind;
    logic       large_now;                       // a larger unit's tile, transformed next cycle
    control_t   tile_control;

    always_ff @(posedge clk) begin
        if (reset) begin
            tile_valid <= 1'b0;
        end else begin
            tile_valid <= tile_next_valid;
        end
    end

    always_ff @(posedge clk) begin
        tile_kind <= tile_next_kind;
    end

    assign large_now    = tile_valid && tile_kind == KIND_LARGE;
    assign tile_control = '{kind: tile_kind, candidate: tile_candidate, position: tile_position,
                            block_first: tile_block_first, block_last: tile_block_last};

    // STAGE CLOCK
    // One clock gate serves every stage, so that the stages share their clock tree and lose
    // less to its skew. A stage register then also loads in the idle cycles of its stage, and
    // the next stage reads it only when its own valid is set. The accumulator relies on the
    // tiles of a block arriving in consecutive cycles.
    logic stage_clk;
    logic difference_valid;
    logic row_valid;
    logic final_valid;
    logic partial_valid;

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (tile_valid || difference_valid || row_valid || final_valid || partial_valid),
        .test_enable (test_enable),
        .gated_clk   (stage_clk)
    );

    // RESIDUALS
    // 8x8 candidates are transformed from the prediction alone, so their last tile reaches
    // the decision in time; the negated source transform of the unit is the base of the first
    // tile, and the sums come out negated, which leaves their magnitudes. Larger units take
    // the residual a cycle later.
    logic [175:0] difference;
    logic [175:0] difference_q;
    control_t     difference_control;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            difference[11*i +: 11] = {1'b0, source_data[10*i +: 10]} - {1'b0, pred_data[10*i +: 10]};
        end
    end

    always_ff @(posedge stage_clk) begin
        difference_q <= difference;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            difference_valid <= 1'b0;
        end else begin
            difference_valid <= large_now;
        end
    end

    always_ff @(posedge clk) begin
        difference_control <= tile_control;
    end

    // TRANSFORM INPUT
    // The sample selects are decoded a cycle early into one register per lane, since each
    // of them steers 176 bits at the start of the cycle. A residual wins over a new tile.
    logic               transform_valid;
    control_t           transform_control;
    logic [15:0]        select_difference;
    logic [15:0]        select_source;
    logic [15:0]        select_pred;
    logic signed [10:0] samples [16];

    assign transform_valid   = difference_valid || (tile_valid && tile_kind != KIND_LARGE);
    assign transform_control = difference_valid ? difference_control : tile_control;

    always_ff @(posedge clk) begin
        select_difference <= {16{large_now}};
        select_source     <= {16{tile_next_valid && tile_next_kind == KIND_SOURCE && !large_now}};
        select_pred       <= {16{tile_next_valid && tile_next_kind == KIND_SMALL && !large_now}};
    end

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            samples[i] = (difference_q[11*i +: 11] & {11{select_difference[i]}})
                       | ({1'b0, source_data[10*i +: 10]} & {11{select_source[i]}})
                       | ({1'b0, pred_data[10*i +: 10]} & {11{select_pred[i]}});
        end
    end

    // ROWS AND FIRST COLUMN STEP
    control_t           row_control;
    logic [3:0]         quadrant_negate;      // subtract the tile from quadrant q
    logic [3:0]         keep_base;            // add to the accumulator
    logic [3:0]         source_base;          // first tile of an 8x8 candidate
    logic [3:0]         magnitude_write;      // last tile of a candidate block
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

    always_ff @(posedge stage_clk) begin
        pair_q      <= pair_sum;
        row_control <= transform_control;
        for (int q = 0; q < 4; q++) begin
            quadrant_negate[q] <= (^(2'(q) & transform_control.position))
                                ^ (transform_control.kind == KIND_SOURCE);
            keep_base[q]       <= transform_control.position != 2'd0;
            source_base[q]     <= transform_control.position == 2'd0 && transform_control.kind == KIND_SMALL;
            magnitude_write[q] <= transform_control.position == 2'd3 && transform_control.kind != KIND_SOURCE;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            row_valid <= 1'b0;
        end else begin
            row_valid <= transform_valid;
        end
    end

    // ACROSS TILES
    // Quadrant q of the 8x8 transform takes tile t with the sign of parity(q & t). The last
    // column step is left out: coefficients k and k+8 of a quadrant would become X+Y and X-Y,
    // and |X+Y| + |X-Y| = 2 max(|X|, |Y|). The signs of X+Y and X-Y pick the larger one on the
    // last tile, where the sign of each quadrant is fixed. On that tile the accumulator keeps
    // the ones' complement magnitude with the sign on top, and the sign is added back in the sum.
    logic               source_transform_clk;
    logic               source_transform_enable;
    control_t           final_control;
    logic               block_end;
    logic signed [15:0] accumulator [64];
    logic signed [15:0] source_transform [64];
    logic signed [15:0] combined [64];
    logic [31:0]        pick_next;            // X is the larger of the pair
    logic [31:0]        pick;

    assign block_end               = row_control.position == 2'd3;
    assign source_transform_enable = row_valid && block_end && row_control.kind == KIND_SOURCE;

    always_comb begin
        for (int q = 0; q < 4; q++) begin
            for (int k = 0; k < 16; k++) begin
                logic [15:0] base;
                logic [15:0] term;
                logic [15:0] sum;
                base = (accumulator[16*q+k] & {16{keep_base[q]}})
                     | (source_transform[16*q+k] & {16{source_base[q]}});
                term = 16'(pair_q[k]) ^ {16{quadrant_negate[q]}};
                sum  = base + term + 16'(quadrant_negate[q]);
                combined[16*q+k] = {sum[15], sum[14:0] ^ {15{sum[15] && magnitude_write[q]}}};
            end
            for (int k = 0; k < 8; k++) begin
                logic signed [16:0] x;
                logic signed [16:0] y;
                logic signed [16:0] x_tile;
                logic signed [16:0] y_tile;
                logic        [16:0] plus;
                logic        [16:0] minus;
                x      = 17'(accumulator[16*q+k]);
                y      = 17'(accumulator[16*q+k+8]);
                x_tile = 17'(pair_q[k]);
                y_tile = 17'(pair_q[k+8]);
                if (^(2'(q) & 2'd3)) begin
                    plus  = x + y - x_tile - y_tile;
                    minus = x - y - x_tile + y_tile;
                end else begin
                    plus  = x + y + x_tile + y_tile;
                    minus = x - y + x_tile - y_tile;
                end
                pick_next[8*q+k] = plus[16] == minus[16];
            end
        end
    end

    clock_gate u_source_transform_gate (
        .clk         (clk),
        .enable      (source_transform_enable),
        .test_enable (test_enable),
        .gated_clk   (source_transform_clk)
    );

    always_ff @(posedge stage_clk) begin
        accumulator   <= combined;
        pick          <= pick_next;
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
    // Three full adder rows here, four with the price rows in the next cycle and one before
    // the total. The 32 signs fill the free low places of the carry rows.
    control_t           partial_control;
    logic [32*18-1:0]   magnitudes;
    logic [31:0]        signs;
    logic [10*18-1:0]   partial_rows;
    logic [10*18-1:0]   partial_q;
    logic [9:0]         partial_signs;
    logic               price_select;          // add MODE_COST minus the best cost so far
    logic               running_select;        // add the total of the block before
    logic               late_enable;

    always_comb begin
        for (int q = 0; q < 4; q++) begin
            for (int k = 0; k < 8; k++) begin
                logic [15:0] larger;
                larger = pick[8*q+k] ? accumulator[16*q+k] : accumulator[16*q+k+8];
                magnitudes[18*(8*q+k) +: 18] = {3'd0, larger[14:0]};
                signs[8*q+k]                 = larger[15];
            end
        end
    end

    hadamard_carry_save #(
        .OPERANDS (32),
        .WIDTH    (18),
        .ROWS     (10),
        .BITS     (22)
    ) u_magnitude_rows (
        .operands (magnitudes),
        .bits     (signs[21:0]),
        .rows     (partial_rows)
    );

    always_ff @(posedge stage_clk) begin
        partial_q       <= partial_rows;
        partial_signs   <= signs[31:22];
        partial_control <= final_control;
        price_select    <= final_control.block_first && final_control.candidate != 2'd0;
        running_select  <= !final_control.block_first;
        late_enable     <= final_control.kind == KIND_SMALL && final_control.candidate == 2'd3;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= final_valid;
        end
    end

    // A candidate's first block adds 2 * (MODE_COST - best) + 1, unless it is candidate 0, and
    // a later block of a larger unit adds twice the running total of the blocks before. The
    // total is then negative exactly when the candidate costs less than the best so far.
    logic               tree_valid;
    logic               tree_late;
    control_t           tree_control;
    logic signed [22:0] total_q;           // total of the last block, halved
    logic [21:0]        best;
    logic [23:0]        price_row;
    logic [23:0]        best_row;
    logic [12*24-1:0]   tree_operands;
    logic [3*24-1:0]    tree_rows;
    logic [3*24-1:0]    tree_q;
    logic               tree_sign;

    assign price_row = ({7'd0, mode_cost, 1'b1} & {24{price_select}})
                     | ({total_q, 1'b0} & {24{running_select}});
    assign best_row  = {~best[21], ~best, 1'b1} & {24{price_select}};

    always_comb begin
        for (int k = 0; k < 10; k++) begin
            tree_operands[24*k +: 24] = {6'd0, partial_q[18*k +: 18]};
        end
        tree_operands[24*10 +: 24] = price_row;
        tree_operands[24*11 +: 24] = best_row;
    end

    hadamard_carry_save #(
        .OPERANDS (12),
        .WIDTH    (24),
        .ROWS     (3),
        .BITS     (9)
    ) u_tree_rows (
        .operands (tree_operands),
        .bits     (partial_signs[8:0]),
        .rows     (tree_rows)
    );

    always_ff @(posedge stage_clk) begin
        tree_q       <= tree_rows;
        tree_sign    <= partial_signs[9];
        tree_control <= partial_control;
        tree_late    <= late_enable;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            tree_valid <= 1'b0;
        end else begin
            tree_valid <= partial_valid;
        end
    end

    // TOTAL AND DECISION
    // The total carries the rounding 1 of SATD8 as its carry in.
    logic [2*24-1:0]    final_rows;
    logic [23:0]        total;
    logic               wins;
    logic               total_valid;
    logic               total_won;
    /* verilator lint_off UNUSEDSIGNAL */
    control_t           total_control;   // the kind and tile position are spent by now
    /* verilator lint_on UNUSEDSIGNAL */

    hadamard_carry_save #(
        .OPERANDS (3),
        .WIDTH    (24),
        .ROWS     (2),
        .BITS     (1)
    ) u_final_rows (
        .operands (tree_q),
        .bits     (tree_sign),
        .rows     (final_rows)
    );

    assign total      = final_rows[23:0] + final_rows[47:24] + 24'd1;
    assign wins       = tree_control.candidate == 2'd0 || total[23];
    assign late_three = tree_valid && tree_late && total[23];

    always_ff @(posedge clk) begin
        if (tree_valid) begin
            total_q       <= total[23:1];
            total_control <= tree_control;
            total_won     <= wins;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            total_valid <= 1'b0;
        end else begin
            total_valid <= tree_valid;
        end
    end

    // BEST COST
    always_ff @(posedge clk) begin
        if (reset) begin
            winner        <= '0;
            winner_select <= {4{4'b0001}};
        end else if (tree_valid && tree_control.block_last && wins) begin
            winner        <= tree_control.candidate;
            winner_select <= {4{4'b0001 << tree_control.candidate}};
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            best <= '0;
        end else if (total_valid && total_control.block_last && total_won) begin
            best <= (total_control.candidate == 2'd0 ? 22'd0 : best) + 22'(total_q);
        end
    end

    // CHECKS
    assert property (@(posedge clk) disable iff (reset) row_valid && keep_base[0] |-> $past(row_valid));

endmodule
