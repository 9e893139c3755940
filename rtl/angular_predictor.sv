// Sixteen-lane intra predictor: one 4x4 tile of planar, DC or angular prediction a cycle.
module angular_predictor (
    input  logic         clk,
    input  logic         reset,
    input  logic         test_enable,

    // REFERENCE ARRAYS
    input  logic         build_valid,        // an array is written at the end of this cycle
    input  logic [1:0]   build_component,
    input  logic [1:0]   build_size,
    input  logic [1:0]   luma_size,
    input  logic [1:0]   cb_size,
    input  logic [1:0]   cr_size,
    input  logic [9:0]   luma_corner,
    input  logic [639:0] luma_top,
    input  logic [639:0] luma_left,
    input  logic [9:0]   cb_corner,
    input  logic [319:0] cb_top,
    input  logic [319:0] cb_left,
    input  logic [9:0]   cr_corner,
    input  logic [319:0] cr_top,
    input  logic [319:0] cr_left,

    // BEATS
    input  logic         beat_valid,
    input  logic [1:0]   beat_component,
    input  logic [5:0]   beat_mode,
    input  logic [5:0]   beat_tile,
    output logic         pred_valid,
    output logic [159:0] pred_data
);

    // MODE TABLES
    function automatic logic signed [6:0] mode_angle(input logic [5:0] mode);
        case (mode)
            6'd2, 6'd34:  return 7'sd32;
            6'd3, 6'd33:  return 7'sd26;
            6'd4, 6'd32:  return 7'sd21;
            6'd5, 6'd31:  return 7'sd17;
            6'd6, 6'd30:  return 7'sd13;
            6'd7, 6'd29:  return 7'sd9;
            6'd8, 6'd28:  return 7'sd5;
            6'd9, 6'd27:  return 7'sd2;
            6'd11, 6'd25: return -7'sd2;
            6'd12, 6'd24: return -7'sd5;
            6'd13, 6'd23: return -7'sd9;
            6'd14, 6'd22: return -7'sd13;
            6'd15, 6'd21: return -7'sd17;
            6'd16, 6'd20: return -7'sd21;
            6'd17, 6'd19: return -7'sd26;
            6'd18:        return -7'sd32;
            default:      return 7'sd0;
        endcase
    endfunction

    // Side sample projected to entry -distance of the main line, for the negative angle of the
    // given rank (2, 5, 9, 13, 17, 21, 26, 32); out of range gives 63.
    function automatic int projection(logic [2:0] rank, int distance);
        int inverse [8];
        int index;
        inverse = '{4096, 1638, 910, 630, 482, 390, 315, 256};
        index   = ((distance * inverse[rank] + 128) >> 8) - 1;
        return index > 32 ? 63 : index;
    endfunction

    // STAGE A: DECODE AND WORKING LINES
    logic [1:0]        size_now;
    logic [2:0]        tile_column;
    logic [2:0]        tile_row;
    logic              planar_now;
    logic              dc_now;
    logic              horizontal_now;
    logic              luma_now;
    logic signed [6:0] angle;
    logic [5:0]        distance_vertical;
    logic [5:0]        distance_horizontal;
    logic [5:0]        distance;
    logic              filter_now;
    logic [2:0]        along_now;                  // tile position along the main line
    logic [2:0]        across_now;                 // tile position across it
    logic [7:0]        rank_now;                   // one-hot rank of a negative angle

    always_comb begin
        case (beat_component)
            2'd0:    size_now = luma_size;
            2'd1:    size_now = cb_size;
            default: size_now = cr_size;
        endcase
        case (size_now)
            2'd0: begin
                tile_column = 3'd0;
                tile_row    = 3'd0;
            end
            2'd1: begin
                tile_column = {2'b00, beat_tile[0]};
                tile_row    = {2'b00, beat_tile[1]};
            end
            2'd2: begin
                tile_column = {1'b0, beat_tile[1:0]};
                tile_row    = {1'b0, beat_tile[3:2]};
            end
            default: begin
                tile_column = beat_tile[2:0];
                tile_row    = beat_tile[5:3];
            end
        endcase
    end

    assign planar_now          = beat_mode == 6'd0;
    assign dc_now              = beat_mode == 6'd1;
    assign horizontal_now      = beat_mode >= 6'd2 && beat_mode < 6'd18;
    assign luma_now            = beat_component == 2'd0;
    assign angle               = mode_angle(beat_mode);
    assign distance_vertical   = beat_mode > 6'd26 ? beat_mode - 6'd26 : 6'd26 - beat_mode;
    assign distance_horizontal = beat_mode > 6'd10 ? beat_mode - 6'd10 : 6'd10 - beat_mode;
    assign distance            = distance_vertical < distance_horizontal ? distance_vertical : distance_horizontal;
    assign along_now           = horizontal_now ? tile_row : tile_column;
    assign across_now          = horizontal_now ? tile_column : tile_row;

    always_comb begin
        case (size_now)
            2'd1:    filter_now = distance > 6'd7;
            2'd2:    filter_now = distance > 6'd1;
            2'd3:    filter_now = distance > 6'd0;
            default: filter_now = 1'b0;
        endcase
        filter_now = filter_now && luma_now && !dc_now;

        case (angle)
            -7'sd2:  rank_now = 8'b0000_0001;
            -7'sd5:  rank_now = 8'b0000_0010;
            -7'sd9:  rank_now = 8'b0000_0100;
            -7'sd13: rank_now = 8'b0000_1000;
            -7'sd17: rank_now = 8'b0001_0000;
            -7'sd21: rank_now = 8'b0010_0000;
            -7'sd26: rank_now = 8'b0100_0000;
            -7'sd32: rank_now = 8'b1000_0000;
            default: rank_now = 8'b0000_0000;
        endcase
    end

    // Projection of each row onto the main line: entry start[r] + c feeds lane c of row r. The
    // tile offset along the line joins the product as 32 * (4t + 1), so one sum gives the whole
    // entry and its fraction. The starts of the four rows lie within four entries, so an offset
    // is the start's low three bits and whether its block differs from the first row's.
    logic signed [13:0] position_sum [4];
    logic signed [7:0]  start        [4];
    logic signed [7:0]  first_start;
    logic signed [4:0]  block_now;                 // the 16-entry block begins at entry 8 * block
    logic [3:0]         offset_now   [4];
    logic [4:0]         fraction_now [4];

    always_comb begin
        for (int r = 0; r < 4; r++) begin
            position_sum[r] = $signed({8'b0, across_now, 2'(r)} + 14'd1) * 14'(angle)
                            + $signed({4'b0, along_now, 2'b01, 5'b00000});
            fraction_now[r] = position_sum[r][4:0];
            start[r]        = 8'(position_sum[r] >>> 5);
        end
        first_start = angle < 0 ? start[3] : start[0];
        block_now   = 5'(first_start >>> 3);
        for (int r = 0; r < 4; r++) begin
            offset_now[r] = {start[r][3] ^ first_start[3], start[r][2:0]};
        end
    end

    // SMOOTHED LUMA LINES
    // The [1 2 1] filter depends only on the luma array, so it runs on the array registers and
    // leaves the beat path; the last sample, at 2N-1, is kept. The three terms go through one
    // carry-save row first, and the rounding with the two dropped bits becomes the carry into
    // bit 2, which leaves a 10-bit carry chain.
    function automatic logic [9:0] smooth(input logic [9:0] previous, input logic [9:0] middle, input logic [9:0] following);
        logic [10:0] first;
        logic [10:0] second;
        logic [10:0] third;
        logic [11:0] sum_row;
        logic [11:0] carry_row;
        first     = {1'b0, previous};
        second    = {middle, 1'b0};
        third     = {1'b0, following};
        sum_row   = {1'b0, first ^ second ^ third};
        carry_row = {(first & second) | (first & third) | (second & third), 1'b0};
        return sum_row[11:2] + carry_row[11:2] + 10'(sum_row[1] | carry_row[1]);
    endfunction

    logic [9:0] luma_smooth_corner;
    logic [9:0] luma_smooth_top  [64];
    logic [9:0] luma_smooth_left [64];

    always_comb begin
        luma_smooth_corner = smooth(luma_left[9:0], luma_corner, luma_top[9:0]);
        for (int k = 0; k < 64; k++) begin
            if (k == 63 || (k == 31 && luma_size == 2'd2) || (k == 15 && luma_size == 2'd1)) begin
                luma_smooth_top[k]  = luma_top[10*k +: 10];
                luma_smooth_left[k] = luma_left[10*k +: 10];
            end else if (k == 0) begin
                luma_smooth_top[k]  = smooth(luma_corner, luma_top[9:0], luma_top[19:10]);
                luma_smooth_left[k] = smooth(luma_corner, luma_left[9:0], luma_left[19:10]);
            end else begin
                luma_smooth_top[k]  = smooth(luma_top[10*(k-1) +: 10], luma_top[10*k +: 10], luma_top[10*(k+1) +: 10]);
                luma_smooth_left[k] = smooth(luma_left[10*(k-1) +: 10], luma_left[10*k +: 10], luma_left[10*(k+1) +: 10]);
            end
        end
    end

    // WORKING LINES
    // The main line holds the corner and then the samples along the prediction direction, the
    // side line the samples across it.
    logic [7:0] line_select;                       // one-hot array and orientation
    logic [9:0] main_now [65];
    logic [9:0] side_now [33];

    always_comb begin
        line_select[0] = luma_now && !filter_now && !horizontal_now;
        line_select[1] = luma_now && !filter_now && horizontal_now;
        line_select[2] = luma_now && filter_now && !horizontal_now;
        line_select[3] = luma_now && filter_now && horizontal_now;
        line_select[4] = beat_component == 2'd1 && !horizontal_now;
        line_select[5] = beat_component == 2'd1 && horizontal_now;
        line_select[6] = beat_component[1] && !horizontal_now;
        line_select[7] = beat_component[1] && horizontal_now;

        main_now[0] = ({10{line_select[0] || line_select[1]}} & luma_corner)
                    | ({10{line_select[2] || line_select[3]}} & luma_smooth_corner)
                    | ({10{line_select[4] || line_select[5]}} & cb_corner)
                    | ({10{line_select[6] || line_select[7]}} & cr_corner);
        for (int j = 1; j < 65; j++) begin
            main_now[j] = ({10{line_select[0]}} & luma_top[10*(j-1) +: 10])
                        | ({10{line_select[1]}} & luma_left[10*(j-1) +: 10])
                        | ({10{line_select[2]}} & luma_smooth_top[j-1])
                        | ({10{line_select[3]}} & luma_smooth_left[j-1]);
            if (j <= 32) begin
                main_now[j] |= ({10{line_select[4]}} & cb_top[10*(j-1) +: 10])
                             | ({10{line_select[5]}} & cb_left[10*(j-1) +: 10])
                             | ({10{line_select[6]}} & cr_top[10*(j-1) +: 10])
                             | ({10{line_select[7]}} & cr_left[10*(j-1) +: 10]);
            end
        end
        for (int s = 0; s < 33; s++) begin
            side_now[s] = ({10{line_select[0]}} & luma_left[10*s +: 10])
                        | ({10{line_select[1]}} & luma_top[10*s +: 10])
                        | ({10{line_select[2]}} & luma_smooth_left[s])
                        | ({10{line_select[3]}} & luma_smooth_top[s]);
            if (s < 32) begin
                side_now[s] |= ({10{line_select[4]}} & cb_left[10*s +: 10])
                             | ({10{line_select[5]}} & cb_top[10*s +: 10])
                             | ({10{line_select[6]}} & cr_left[10*s +: 10])
                             | ({10{line_select[7]}} & cr_top[10*s +: 10]);
            end
        end
    end

    // STAGE A REGISTERS
    logic        valid_a;
    logic        a_clk;
    logic [1:0]  component_a;
    logic [1:0]  size_a;
    logic        planar_a;
    logic        dc_a;
    logic        horizontal_a;
    logic        dc_edge_a;
    logic        vertical_edge_a;                  // modes 26 and 10 with their edge filter
    logic [2:0]  along_a;
    logic [2:0]  across_a;
    logic [3:0]  planar_row_a;                     // planar, one copy for each row and column
    logic [4:0]  top_weight_a    [4];              // bits of (4t + 1) * 32 / N, set and clear, planar only
    logic [4:0]  side_weight_a   [4];
    logic [4:0]  bottom_weight_a [4];              // the same across the line
    logic [4:0]  main_weight_a   [4];
    logic [3:0]  planar_size_a   [2];              // one-hot size, planar only, for each line
    logic [7:0]  along_select_a  [4];              // one copy for each row or column
    logic [7:0]  across_select_a [4];
    logic [3:0]  size_select_a;
    logic signed [4:0] block_a   [4];              // the block of 16 entries begins at entry 8 * block
    logic [7:0]  rank_a          [4];              // one copy of both for each four entries of the block
    logic [3:0]  offset_a        [4];
    logic [4:0]  fraction_a      [4];
    logic [9:0]  main_a          [65];
    logic [9:0]  side_a          [33];

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_a <= 1'b0;
        end else begin
            valid_a <= beat_valid;
        end
    end

    clock_gate u_gate_a (
        .clk         (clk),
        .enable      (beat_valid),
        .test_enable (test_enable),
        .gated_clk   (a_clk)
    );

    always_ff @(posedge a_clk) begin
        component_a     <= beat_component;
        size_a          <= size_now;
        planar_a        <= planar_now;
        dc_a            <= dc_now;
        horizontal_a    <= horizontal_now;
        dc_edge_a       <= dc_now && luma_now && size_now != 2'd3;
        vertical_edge_a <= (beat_mode == 6'd26 || beat_mode == 6'd10) && luma_now && size_now != 2'd3;
        along_a         <= along_now;
        across_a        <= across_now;
        for (int i = 0; i < 4; i++) begin
            planar_row_a[i]    <= planar_now;
            top_weight_a[i]    <= {5{planar_now}} & 5'({along_now, 2'b01, 3'b000} >> size_now);
            side_weight_a[i]   <= {5{planar_now}} & ~5'({along_now, 2'b01, 3'b000} >> size_now);
            bottom_weight_a[i] <= {5{planar_now}} & 5'({across_now, 2'b01, 3'b000} >> size_now);
            main_weight_a[i]   <= {5{planar_now}} & ~5'({across_now, 2'b01, 3'b000} >> size_now);
        end
        for (int i = 0; i < 2; i++) begin
            planar_size_a[i] <= {4{planar_now}} & (4'd1 << size_now);
        end
        for (int r = 0; r < 4; r++) begin
            along_select_a[r]  <= 8'd1 << along_now;
            across_select_a[r] <= 8'd1 << across_now;
        end
        size_select_a <= 4'd1 << size_now;
        for (int q = 0; q < 4; q++) begin
            block_a[q] <= block_now;
            rank_a[q]  <= rank_now;
        end
        for (int r = 0; r < 4; r++) begin
            offset_a[r]   <= offset_now[r];
            fraction_a[r] <= fraction_now[r];
        end
        main_a <= main_now;
        side_a <= side_now;
    end

    // STAGE B: REFERENCE SELECTION
    // Sixteen entries of the line around the tile; entries below 0 are side samples projected
    // onto the line.
    logic [11:0] block_select  [4];                // one-hot block + 4, by copy
    logic [10:0] offset_select [4];
    logic [9:0]  block_data   [16];
    logic [32:0] side_select  [16];
    logic [9:0]  window       [4][5];

    always_comb begin
        int projected;
        for (int q = 0; q < 4; q++) begin
            for (int b = -4; b < 8; b++) begin
                block_select[q][b+4] = block_a[q] == 5'(b);
            end
        end
        for (int r = 0; r < 4; r++) begin
            offset_select[r] = 11'd1 << offset_a[r];
        end
        for (int k = 0; k < 16; k++) begin
            block_data[k]  = '0;
            side_select[k] = '0;
            for (int b = -4; b < 8; b++) begin
                if (8 * b + k >= 0 && 8 * b + k <= 64) begin
                    block_data[k] |= {10{block_select[k/4][b+4]}} & main_a[8*b+k];
                end
                if (8 * b + k < 0) begin
                    for (int a = 0; a < 8; a++) begin
                        projected = projection(3'(a), -(8 * b + k));
                        if (projected <= 32) begin
                            side_select[k][projected] |= block_select[k/4][b+4] && rank_a[k/4][a];
                        end
                    end
                end
            end
            for (int s = 0; s < 33; s++) begin
                block_data[k] |= {10{side_select[k][s]}} & side_a[s];
            end
        end

        for (int r = 0; r < 4; r++) begin
            for (int e = 0; e < 5; e++) begin
                window[r][e] = '0;
                for (int w = 0; w < 11; w++) begin
                    window[r][e] |= {10{offset_select[r][w]}} & block_data[w+e];
                end
            end
        end
    end

    // Planar, DC and edge samples: the tile's own row and column of the two lines.
    logic [9:0]  side_rows    [4];                 // side line at the tile's rows
    logic [9:0]  main_columns [4];                 // main line at the tile's columns
    logic [9:0]  top_right;
    logic [9:0]  bottom_left;
    logic [15:0] top_right_scaled;                 // scaled by 32 / N
    logic [15:0] bottom_left_scaled;
    logic [13:0] side_step    [4];                 // complement of the side and main samples scaled
    logic [13:0] main_step    [4];                 // by 32 / N, planar only

    always_comb begin
        for (int r = 0; r < 4; r++) begin
            side_rows[r]    = '0;
            main_columns[r] = '0;
            for (int t = 0; t < 8; t++) begin
                side_rows[r]    |= {10{across_select_a[r][t]}} & side_a[4*t+r];
                main_columns[r] |= {10{along_select_a[r][t]}} & main_a[4*t+1+r];
            end
        end
        top_right          = '0;
        bottom_left        = '0;
        top_right_scaled   = '0;
        bottom_left_scaled = '0;
        for (int z = 0; z < 4; z++) begin
            top_right          |= {10{size_select_a[z]}} & main_a[(4 << z) + 1];
            bottom_left        |= {10{size_select_a[z]}} & side_a[4 << z];
            top_right_scaled   |= {16{planar_size_a[0][z]}} & (16'(main_a[(4 << z) + 1]) << (3 - z));
            bottom_left_scaled |= {16{planar_size_a[1][z]}} & (16'(side_a[4 << z]) << (3 - z));
        end
        for (int r = 0; r < 4; r++) begin
            logic [13:0] side_scaled;
            logic [13:0] main_scaled;
            side_scaled = '0;
            main_scaled = '0;
            for (int z = 0; z < 4; z++) begin
                side_scaled |= {14{size_select_a[z]}} & (14'(side_rows[r]) << (3 - z));
                main_scaled |= {14{size_select_a[z]}} & (14'(main_columns[r]) << (3 - z));
            end
            side_step[r] = {14{planar_row_a[r]}} & ~side_scaled;
            main_step[r] = {14{planar_row_a[r]}} & ~main_scaled;
        end
    end

    // PLANAR SUMS
    // A lane at column c and row r adds R[r] + C[c] - c * S[r] - r * M[c] + 32, with S and M the
    // side and main samples scaled by 32 / N. That gives
    // ((32 - w) * left + w * top_right + (32 - v) * top + v * bottom_left + 32) >> 6 with
    // w = (x + 1) * 32 / N and v = (y + 1) * 32 / N. The lanes subtract by adding the complement,
    // so R and C carry the ones that it leaves out. Both are kept in carry-save form.
    function automatic logic [31:0] add_three(input logic [15:0] first, input logic [15:0] second, input logic [15:0] third);
        logic [15:0] carry;
        carry = (first & second) | (first & third) | (second & third);
        return {carry[14:0], 1'b0, first ^ second ^ third};
    endfunction

    function automatic logic [31:0] two_rows(input logic [15:0] term [9]);
        logic [15:0] row [9];
        row = term;
        for (int g = 0; g < 3; g++) begin                   // 9 rows to 6
            {row[2*g+1], row[2*g]} = add_three(row[3*g], row[3*g+1], row[3*g+2]);
        end
        for (int g = 0; g < 2; g++) begin                   // 6 to 4
            {row[2*g+1], row[2*g]} = add_three(row[3*g], row[3*g+1], row[3*g+2]);
        end
        {row[1], row[0]} = add_three(row[0], row[1], row[2]);   // 4 to 3
        return add_three(row[0], row[1], row[3]);               // 3 to 2
    endfunction

    logic [15:0] row_term    [4][9];
    logic [15:0] column_term [4][9];
    logic [31:0] row_pair    [4];
    logic [31:0] column_pair [4];

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            row_term[i][0]    = {16{planar_row_a[i]}} & 16'(side_rows[i]);
            column_term[i][0] = {16{planar_row_a[i]}} & 16'(main_columns[i]);
            for (int k = 0; k < 5; k++) begin
                logic [9:0] row_weighted;
                logic [9:0] column_weighted;
                row_weighted        = ({10{top_weight_a[i][k]}} & top_right) | ({10{side_weight_a[i][k]}} & side_rows[i]);
                column_weighted     = ({10{bottom_weight_a[i][k]}} & bottom_left) | ({10{main_weight_a[i][k]}} & main_columns[i]);
                row_term[i][k+1]    = 16'(row_weighted) << k;
                column_term[i][k+1] = 16'(column_weighted) << k;
            end
            row_term[i][6]    = i % 2 == 1 ? bottom_left_scaled : '0;
            row_term[i][7]    = i >= 2 ? bottom_left_scaled << 1 : '0;
            row_term[i][8]    = {16{planar_row_a[i]}} & 16'(i);
            column_term[i][6] = i % 2 == 1 ? top_right_scaled : '0;
            column_term[i][7] = i >= 2 ? top_right_scaled << 1 : '0;
            column_term[i][8] = {16{planar_row_a[i]}} & 16'(i);
            row_pair[i]       = two_rows(row_term[i]);
            column_pair[i]    = two_rows(column_term[i]);
        end
    end

    // OUTPUT SELECTS
    // One-hot choice for every output sample, with the transpose of horizontal modes folded in.
    // Angular and planar samples come from the lanes, the others from the DC and edge filters of
    // the first row and column.
    logic       angular_a;
    logic [3:0] dc_select;                         // luma up to 16x16, luma 32x32, Cb, Cr
    logic       dc_top_first;                      // the first lane's DC filter
    logic       dc_corner_first;

    assign angular_a = !planar_a && !dc_a;

    always_comb begin
        dc_select[0]    = component_a == 2'd0 && size_a != 2'd3;
        dc_select[1]    = component_a == 2'd0 && size_a == 2'd3;
        dc_select[2]    = component_a == 2'd1;
        dc_select[3]    = component_a[1];
        dc_top_first    = across_a == 3'd0 && along_a != 3'd0;
        dc_corner_first = across_a == 3'd0 && along_a == 3'd0;
    end

    // STAGE B REGISTERS
    logic               valid_b;
    logic               b_clk;
    logic [4:0]         far_select_b  [4];         // angular terms of the lanes, by row
    logic [5:0]         near_select_b [4];
    logic [9:0]         window_b      [4][5];
    logic [31:0]        row_pair_b    [4];
    logic [31:0]        column_pair_b [4];
    logic [13:0]        side_step_b   [4];
    logic [13:0]        main_step_b   [4];
    logic [9:0]         cross_b       [4];
    logic [9:0]         along_b       [4];
    logic [9:0]         edge_base_b;
    logic [9:0]         edge_corner_b;
    logic [3:0]         dc_select_b;
    logic               dc_top_first_b;
    logic               dc_corner_first_b;

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_b <= 1'b0;
        end else begin
            valid_b <= valid_a;
        end
    end

    clock_gate u_gate_b (
        .clk         (clk),
        .enable      (valid_a),
        .test_enable (test_enable),
        .gated_clk   (b_clk)
    );

    always_ff @(posedge b_clk) begin
        for (int r = 0; r < 4; r++) begin
            far_select_b[r]  <= {5{!planar_a}} & fraction_a[r];
            near_select_b[r] <= {!planar_a, {5{!planar_a}} & ~fraction_a[r]};
        end
        window_b          <= window;
        row_pair_b        <= row_pair;
        column_pair_b     <= column_pair;
        side_step_b       <= side_step;
        main_step_b       <= main_step;
        cross_b           <= side_rows;
        along_b           <= main_columns;
        edge_base_b       <= main_a[1];
        edge_corner_b     <= main_a[0];
        dc_select_b       <= dc_select;
        dc_top_first_b    <= dc_top_first;
        dc_corner_first_b <= dc_corner_first;
    end

    // DC VALUES
    logic [9:0]  dc_luma;
    logic [9:0]  dc_large;
    logic [9:0]  dc_cb;
    logic [9:0]  dc_cr;

    predictor_dc u_predictor_dc (
        .clk             (clk),
        .reset           (reset),
        .test_enable     (test_enable),
        .build_valid     (build_valid),
        .build_component (build_component),
        .build_size      (build_size),
        .luma_top        (luma_top[319:0]),
        .luma_left       (luma_left[319:0]),
        .cb_top          (cb_top[159:0]),
        .cb_left         (cb_left[159:0]),
        .cr_top          (cr_top[159:0]),
        .cr_left         (cr_left[159:0]),
        .dc_luma         (dc_luma),
        .dc_large        (dc_large),
        .dc_cb           (dc_cb),
        .dc_cr           (dc_cr)
    );

    // STAGE C: LANES
    logic [9:0] lane_sample [4][4];

    for (genvar r = 0; r < 4; r++) begin : g_row
        for (genvar c = 0; c < 4; c++) begin : g_lane
            predictor_lane #(
                .COLUMN (c),
                .ROW    (r)
            ) u_lane (
                .far_select    (far_select_b[r]),
                .near_select   (near_select_b[r]),
                .near          (window_b[r][c]),
                .far           (window_b[r][c+1]),
                .row_pair      (row_pair_b[r]),
                .column_pair   (column_pair_b[c]),
                .side_step     (side_step_b[r]),
                .main_step     (main_step_b[c]),
                .sample        (lane_sample[r][c])
            );
        end
    end

    // DC AND EDGE FILTERS
    // DC: (x + 2 * dc + y + 2) >> 2 on the first row and column of luma units up to 16x16. Edge:
    // the first sample of the main line plus half the side line's step from the corner, clipped.
    logic [9:0]  dc_plain;
    logic [9:0]  dc_filtered_row    [1:3];         // first row, by column
    logic [9:0]  dc_filtered_column [4];           // first column, by row
    logic [9:0]  edge_sample        [4];           // first lane of each row

    always_comb begin
        dc_plain    = ({10{dc_select_b[0]}} & dc_luma) | ({10{dc_select_b[1]}} & dc_large)
                    | ({10{dc_select_b[2]}} & dc_cb) | ({10{dc_select_b[3]}} & dc_cr);

        for (int i = 0; i < 4; i++) begin
            logic [9:0]         left_first;
            logic [9:0]         left_second;
            logic [11:0]        left_sum;
            logic [11:0]        top_sum;
            logic signed [12:0] edge_sum;

            left_first            = i == 0 && dc_top_first_b ? along_b[0] : cross_b[i];
            left_second           = i == 0 && dc_corner_first_b ? along_b[0] : dc_luma;
            left_sum              = 12'(left_first) + 12'(left_second) + 12'({dc_luma, 1'b0}) + 12'd2;
            dc_filtered_column[i] = left_sum[11:2];
            if (i > 0) begin
                top_sum            = 12'(along_b[i]) + 12'(dc_luma) + 12'({dc_luma, 1'b0}) + 12'd2;
                dc_filtered_row[i] = top_sum[11:2];
            end

            edge_sum = 13'sd1 + $signed(13'({edge_base_b, 1'b0})) + $signed(13'(cross_b[i])) + $signed(~13'(edge_corner_b));
            if (edge_sum < 0) begin
                edge_sample[i] = 10'd0;
            end else if (edge_sum[12:1] > 12'd1023) begin
                edge_sample[i] = 10'd1023;
            end else begin
                edge_sample[i] = edge_sum[10:1];
            end
        end
    end

    // OUTPUT REGISTER
    // Horizontal modes are computed transposed and turned back here. Lanes on the first row or
    // column of a block also choose the DC and edge filters.
    logic out_clk;

    always_ff @(posedge clk) begin
        if (reset) begin
            pred_valid <= 1'b0;
        end else begin
            pred_valid <= valid_b;
        end
    end

    clock_gate u_gate_out (
        .clk         (clk),
        .enable      (valid_b),
        .test_enable (test_enable),
        .gated_clk   (out_clk)
    );

    for (genvar r = 0; r < 4; r++) begin : g_out_row
        for (genvar c = 0; c < 4; c++) begin : g_out
            localparam bit FIRST_ROW    = r == 0;
            localparam bit FIRST_COLUMN = c == 0;

            logic       on_left;                   // lane (r, c) on the block's first column
            logic       transposed_on_left;        // lane (c, r) on it
            logic       on_top;
            logic [2:0] select_now;                // lane, transposed lane, DC
            logic [9:0] sample;

            assign on_left            = FIRST_COLUMN && along_a == 3'd0;
            assign transposed_on_left = FIRST_ROW && along_a == 3'd0;
            assign on_top             = FIRST_ROW && across_a == 3'd0;
            assign select_now[0]      = planar_a || (angular_a && !horizontal_a && !(vertical_edge_a && on_left));
            assign select_now[1]      = angular_a && horizontal_a && !(vertical_edge_a && transposed_on_left);
            assign select_now[2]      = dc_a && !(dc_edge_a && (on_left || on_top));

            if (FIRST_ROW || FIRST_COLUMN) begin : g_filters
                logic [4:0] select_b;              // also the DC filter and the edge filter
                logic [9:0] dc_filtered;
                logic [9:0] edge_value;

                if (FIRST_COLUMN) begin : g_column
                    assign dc_filtered = dc_filtered_column[r];
                    assign edge_value  = edge_sample[r];
                end else begin : g_row
                    assign dc_filtered = dc_filtered_row[c];
                    assign edge_value  = edge_sample[c];
                end

                always_ff @(posedge b_clk) begin
                    select_b[2:0] <= select_now;
                    select_b[3]   <= dc_edge_a && (on_left || on_top);
                    select_b[4]   <= vertical_edge_a && ((!horizontal_a && on_left) || (horizontal_a && transposed_on_left));
                end

                assign sample = ({10{select_b[0]}} & lane_sample[r][c])
                              | ({10{select_b[1]}} & lane_sample[c][r])
                              | ({10{select_b[2]}} & dc_plain)
                              | ({10{select_b[3]}} & dc_filtered)
                              | ({10{select_b[4]}} & edge_value);
            end else begin : g_inner
                logic [2:0] select_b;

                always_ff @(posedge b_clk) begin
                    select_b <= select_now;
                end

                assign sample = ({10{select_b[0]}} & lane_sample[r][c])
                              | ({10{select_b[1]}} & lane_sample[c][r])
                              | ({10{select_b[2]}} & dc_plain);
            end

            always_ff @(posedge out_clk) begin
                pred_data[10*(4*r+c) +: 10] <= sample;
            end
        end
    end

endmodule
