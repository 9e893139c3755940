// Sixteen-lane intra predictor: one 4x4 tile of planar, DC or angular prediction a cycle.
module angular_predictor (
    input  logic         clk,
    input  logic         reset,
    input  logic         test_enable,

    // REFERENCE ARRAYS
    input  logic         array_written,
    input  logic [1:0]   array_component,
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

    // Projection of each row onto the main line: entry start[r] + c feeds lane c of row r.
    logic [5:0]         position     [4];          // row index plus one, across the main line
    logic signed [12:0] product      [4];
    logic signed [7:0]  start        [4];
    logic signed [7:0]  first_start;
    logic signed [4:0]  block_now;                 // the 16-entry block begins at entry 8 * block
    logic [3:0]         offset_now   [4];
    logic [4:0]         fraction_now [4];

    always_comb begin
        for (int r = 0; r < 4; r++) begin
            position[r]     = {across_now, 2'(r)} + 6'd1;
            product[r]      = $signed({7'b0, position[r]}) * 13'(angle);
            fraction_now[r] = product[r][4:0];
            start[r]        = 8'(product[r] >>> 5) + 8'(signed'({1'b0, along_now, 2'b01}));
        end
        first_start = angle < 0 ? start[3] : start[0];
        block_now   = 5'(first_start >>> 3);
        for (int r = 0; r < 4; r++) begin
            offset_now[r] = 4'(start[r] - {block_now[4:0], 3'b000});
        end
    end

    // SMOOTHED LUMA LINES
    // The [1 2 1] filter depends only on the luma array, so it runs on the array registers and
    // leaves the beat path; the last sample, at 2N-1, is kept.
    function automatic logic [9:0] smooth(input logic [9:0] previous, input logic [9:0] middle, input logic [9:0] following);
        logic [11:0] sum;
        sum = 12'(previous) + 12'(middle) + 12'(middle) + 12'(following) + 12'd2;
        return 10'(sum >> 2);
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
    logic [4:0]  planar_weight_a [2];              // (4t + 1) * 32 / N along and across
    logic [7:0]  along_select_a;
    logic [7:0]  across_select_a;
    logic [3:0]  size_select_a;
    logic signed [4:0] block_a;                    // the block of 16 entries begins at entry 8 * block
    logic [7:0]  rank_a;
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
        planar_weight_a[0] <= 5'({along_now, 2'b01, 3'b000} >> size_now);
        planar_weight_a[1] <= 5'({across_now, 2'b01, 3'b000} >> size_now);
        along_select_a  <= 8'd1 << along_now;
        across_select_a <= 8'd1 << across_now;
        size_select_a   <= 4'd1 << size_now;
        block_a         <= block_now;
        rank_a          <= rank_now;
        for (int r = 0; r < 4; r++) begin
            offset_a[r]        <= offset_now[r];
            fraction_a[r]      <= fraction_now[r];
        end
        main_a <= main_now;
        side_a <= side_now;
    end

    // STAGE B: REFERENCE SELECTION
    // Sixteen entries of the line around the tile; entries below 0 are side samples projected
    // onto the line.
    logic [11:0] block_select;                     // one-hot block + 4
    logic [10:0] offset_select [4];
    logic [9:0]  block_data   [16];
    logic [32:0] side_select  [16];
    logic [9:0]  window       [4][5];

    always_comb begin
        int projected;
        block_select = 12'd1 << 4'(block_a + 5'sd4);
        for (int r = 0; r < 4; r++) begin
            offset_select[r] = 11'd1 << offset_a[r];
        end
        for (int k = 0; k < 16; k++) begin
            block_data[k]  = '0;
            side_select[k] = '0;
            for (int b = -4; b < 8; b++) begin
                if (8 * b + k >= 0 && 8 * b + k <= 64) begin
                    block_data[k] |= {10{block_select[b+4]}} & main_a[8*b+k];
                end
                if (8 * b + k < 0) begin
                    for (int a = 0; a < 8; a++) begin
                        projected = projection(3'(a), -(8 * b + k));
                        if (projected <= 32) begin
                            side_select[k][projected] |= block_select[b+4] && rank_a[a];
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
    logic [9:0]         side_rows    [4];          // side line at the tile's rows
    logic [9:0]         main_columns [4];          // main line at the tile's columns
    logic [9:0]         top_right;
    logic [9:0]         bottom_left;
    logic [15:0]        row_sum      [4];
    logic [15:0]        column_sum   [4];
    logic signed [13:0] row_step     [4];
    logic signed [13:0] column_step  [4];
    logic signed [10:0] edge_step    [4];

    always_comb begin
        for (int r = 0; r < 4; r++) begin
            side_rows[r] = '0;
            main_columns[r] = '0;
            for (int t = 0; t < 8; t++) begin
                side_rows[r] |= {10{across_select_a[t]}} & side_a[4*t+r];
                main_columns[r] |= {10{along_select_a[t]}} & main_a[4*t+1+r];
            end
        end
        top_right   = ({10{size_select_a[0]}} & main_a[5]) | ({10{size_select_a[1]}} & main_a[9])
                    | ({10{size_select_a[2]}} & main_a[17]) | ({10{size_select_a[3]}} & main_a[33]);
        bottom_left = ({10{size_select_a[0]}} & side_a[4]) | ({10{size_select_a[1]}} & side_a[8])
                    | ({10{size_select_a[2]}} & side_a[16]) | ({10{size_select_a[3]}} & side_a[32]);

        // Planar sums are scaled by 32 / N so that every lane ends with the same shift:
        // (32 - w) * a + w * b with w = (4t + 1) * 32 / N, summed by the bits of w.
        for (int r = 0; r < 4; r++) begin
            row_sum[r]    = 16'(side_rows[r]);
            column_sum[r] = 16'(main_columns[r]);
            for (int k = 0; k < 5; k++) begin
                row_sum[r]    += 16'(planar_weight_a[0][k] ? top_right : side_rows[r]) << k;
                column_sum[r] += 16'(planar_weight_a[1][k] ? bottom_left : main_columns[r]) << k;
            end
            row_step[r]    = (14'(top_right) - 14'(side_rows[r])) << (2'd3 - size_a);
            column_step[r] = (14'(bottom_left) - 14'(main_columns[r])) << (2'd3 - size_a);
            edge_step[r]   = $signed(11'(side_rows[r]) - 11'(main_a[0])) >>> 1;
        end
    end

    // Lane kinds, one-hot, so that the lanes choose their terms in one level.
    localparam int ANGULAR   = 0;
    localparam int PLANAR    = 1;
    localparam int DC_LEFT   = 2;                  // first column of a luma DC unit
    localparam int DC_TOP    = 3;
    localparam int DC_CORNER = 4;
    localparam int DC_PLAIN  = 5;
    localparam int EDGE      = 6;                  // first column of mode 26, first row of mode 10

    logic [6:0] lane_kind [4][4];

    always_comb begin
        for (int r = 0; r < 4; r++) begin
            for (int c = 0; c < 4; c++) begin
                logic on_left;
                logic on_top;
                on_left = c == 0 && along_a == 3'd0;
                on_top  = r == 0 && across_a == 3'd0;
                lane_kind[r][c]            = '0;
                lane_kind[r][c][PLANAR]    = planar_a;
                lane_kind[r][c][DC_LEFT]   = dc_edge_a && on_left && !on_top;
                lane_kind[r][c][DC_TOP]    = dc_edge_a && on_top && !on_left;
                lane_kind[r][c][DC_CORNER] = dc_edge_a && on_left && on_top;
                lane_kind[r][c][DC_PLAIN]  = dc_a && !(dc_edge_a && (on_left || on_top));
                lane_kind[r][c][EDGE]      = vertical_edge_a && on_left;
                lane_kind[r][c][ANGULAR]   = !planar_a && !dc_a && !(vertical_edge_a && on_left);
            end
        end
    end

    // STAGE B REGISTERS
    logic               valid_b;
    logic               b_clk;
    logic [1:0]         component_b;
    logic [6:0]         lane_kind_b   [4][4];
    logic [3:0]         horizontal_b_copy;         // one copy for each output row
    logic [9:0]         window_b      [4][5];
    logic [4:0]         fraction_b    [4];
    logic [9:0]         cross_b       [4];
    logic [9:0]         along_b       [4];
    logic [15:0]        row_sum_b     [4];
    logic [15:0]        column_sum_b  [4];
    logic signed [13:0] row_step_b    [4];
    logic signed [13:0] column_step_b [4];
    logic signed [10:0] edge_step_b   [4];
    logic [9:0]         edge_base_b;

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
        component_b     <= component_a;
        lane_kind_b     <= lane_kind;
        horizontal_b_copy <= {4{horizontal_a}};
        window_b        <= window;
        fraction_b      <= fraction_a;
        cross_b         <= side_rows;
        along_b         <= main_columns;
        row_sum_b       <= row_sum;
        column_sum_b    <= column_sum;
        row_step_b      <= row_step;
        column_step_b   <= column_step;
        edge_step_b     <= edge_step;
        edge_base_b     <= main_a[1];
    end

    // DC VALUES
    logic [9:0] dc_value [3];

    predictor_dc u_predictor_dc (
        .clk             (clk),
        .reset           (reset),
        .test_enable     (test_enable),
        .array_written   (array_written),
        .array_component (array_component),
        .luma_size       (luma_size),
        .cb_size         (cb_size),
        .cr_size         (cr_size),
        .luma_top        (luma_top[319:0]),
        .luma_left       (luma_left[319:0]),
        .cb_top          (cb_top[159:0]),
        .cb_left         (cb_left[159:0]),
        .cr_top          (cr_top[159:0]),
        .cr_left         (cr_left[159:0]),
        .dc_luma         (dc_value[0]),
        .dc_cb           (dc_value[1]),
        .dc_cr           (dc_value[2])
    );

    // STAGE C: LANES
    logic [9:0] dc_b_value;
    logic [9:0] lane_sample [4][4];

    always_comb begin
        case (component_b)
            2'd0:    dc_b_value = dc_value[0];
            2'd1:    dc_b_value = dc_value[1];
            default: dc_b_value = dc_value[2];
        endcase
    end

    for (genvar r = 0; r < 4; r++) begin : g_row
        for (genvar c = 0; c < 4; c++) begin : g_lane
            predictor_lane #(
                .COLUMN (c),
                .ROW    (r)
            ) u_lane (
                .kind          (lane_kind_b[r][c]),
                .near          (window_b[r][c]),
                .far           (window_b[r][c+1]),
                .fraction      (fraction_b[r]),
                .row_sum       (row_sum_b[r]),
                .column_sum    (column_sum_b[c]),
                .row_step      (row_step_b[r]),
                .column_step   (column_step_b[c]),
                .left_sample   (cross_b[r]),
                .top_sample    (along_b[c]),
                .dc_value      (dc_b_value),
                .edge_base     (edge_base_b),
                .edge_step     (edge_step_b[r]),
                .sample        (lane_sample[r][c])
            );
        end
    end

    // OUTPUT REGISTER
    // Horizontal modes are computed transposed and turned back here.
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

    always_ff @(posedge out_clk) begin
        for (int r = 0; r < 4; r++) begin
            for (int c = 0; c < 4; c++) begin
                pred_data[10*(4*r+c) +: 10] <= horizontal_b_copy[r] ? lane_sample[c][r] : lane_sample[r][c];
            end
        end
    end

endmodule
