// Reference builder: row-buffer prefetch, neighbour and corner registers, availability and substitution.
module reference_builder (
    input  logic         clk,
    input  logic         reset,
    input  logic         test_enable,

    // CTU START
    input  logic         ctu_start,
    input  logic [6:0]   ctu_x,
    input  logic [6:0]   ctu_y,
    input  logic [6:0]   ctu_pic_width,
    input  logic         ctu_short,

    // ROW-BUFFER PREFETCH
    output logic         prefetch_a_valid,
    output logic [6:0]   prefetch_a_column,
    output logic [4:0]   prefetch_a_word,
    input  logic [63:0]  prefetch_a_data,
    output logic         prefetch_b_valid,
    output logic [6:0]   prefetch_b_column,
    output logic [4:0]   prefetch_b_word,
    input  logic [63:0]  prefetch_b_data,

    // RECONSTRUCTED TILES
    input  logic         recon_valid,
    input  logic [1:0]   recon_component,
    input  logic [3:0]   recon_x,
    input  logic [3:0]   recon_y,
    input  logic [159:0] recon_data,

    // BUILDS
    input  logic         build_valid,
    input  logic [1:0]   build_component,
    input  logic [3:0]   build_x,
    input  logic [3:0]   build_y,
    input  logic [1:0]   build_size,

    // PREDICTION BEATS
    input  logic         beat_valid,
    input  logic [1:0]   beat_component,
    input  logic [5:0]   beat_mode,
    input  logic [5:0]   beat_tile,
    output logic         pred_valid,
    output logic [159:0] pred_data,

    // ABOVE-LEFT CORNER OF THE CTU
    output logic [9:0]   corner_luma,
    output logic [9:0]   corner_cb,
    output logic [9:0]   corner_cr
);

    localparam int FETCH_END = 22;                 // last cycle after ctu_start that belongs to the prefetch

    // CTU START
    logic       fetch_busy;
    logic [4:0] fetch_count;                       // cycles since ctu_start
    logic [6:0] ctu_column;
    logic [6:0] next_column;
    logic [6:0] ctu_row;
    logic [6:0] ctu_width;
    logic       ctu_is_short;
    logic       narrow;                            // one CTU wide
    logic       fetch_far;                         // port B reads the next column's entry
    logic       far_now;
    logic       narrow_now;

    assign far_now    = ({1'b0, ctu_x} + 8'd1 < {1'b0, ctu_pic_width}) && ctu_pic_width != 7'd2;
    assign narrow_now = ctu_start ? ctu_pic_width == 7'd1 : narrow;

    always_ff @(posedge clk) begin
        if (reset) begin
            fetch_busy   <= 1'b0;
            fetch_count  <= '0;
            ctu_column   <= '0;
            next_column  <= 7'd1;
            ctu_row      <= '0;
            ctu_width    <= 7'd1;
            ctu_is_short <= 1'b0;
            narrow       <= 1'b0;
            fetch_far    <= 1'b0;
        end else if (ctu_start) begin
            fetch_busy   <= 1'b1;
            fetch_count  <= 5'd1;
            ctu_column   <= ctu_x;
            next_column  <= ctu_x + 7'd1;
            ctu_row      <= ctu_y;
            ctu_width    <= ctu_pic_width;
            ctu_is_short <= ctu_short;
            narrow       <= ctu_pic_width == 7'd1;
            fetch_far    <= far_now;
        end else if (fetch_busy) begin
            fetch_busy  <= fetch_count != 5'(FETCH_END);
            fetch_count <= fetch_count == 5'(FETCH_END) ? 5'd0 : fetch_count + 5'd1;
        end
    end

    // PREFETCH READS
    // Port A reads word w of its entry in cycle S+w. Port B reads only the first 32 luma and the
    // first 16 Cb and Cr samples of the next column, one cycle later, so that its requests leave
    // from registers.
    function automatic logic far_word(input logic [4:0] word);
        return word < 5'd5 || (word >= 5'd10 && word < 5'd13) || (word >= 5'd15 && word < 5'd18);
    endfunction

    logic       fetch_issue;
    logic [4:0] fetch_word;
    logic [4:0] far_fetch_word;

    assign fetch_issue       = !reset && (ctu_start || (fetch_busy && fetch_count < 5'd20));
    assign fetch_word        = ctu_start ? 5'd0 : fetch_count;
    assign far_fetch_word    = fetch_count - 5'd1;
    assign prefetch_a_valid  = fetch_issue;
    assign prefetch_a_column = ctu_start ? ctu_x : ctu_column;
    assign prefetch_a_word   = fetch_word;
    assign prefetch_b_valid  = !reset && fetch_busy && fetch_far && fetch_count <= 5'd18 && far_word(far_fetch_word);
    assign prefetch_b_column = next_column;
    assign prefetch_b_word   = far_fetch_word;

    // PREFETCH DATA
    logic       data_valid;
    logic       far_data_valid;
    logic [4:0] data_word;
    logic [4:0] far_data_word;
    logic [2:0] fetch_a_write;
    logic [2:0] fetch_b_write;
    logic [3:0] component_word     [3];
    logic [3:0] far_component_word [3];

    assign data_valid     = fetch_busy && fetch_count >= 5'd2 && fetch_count <= 5'd21;
    assign data_word      = fetch_count - 5'd2;
    assign far_data_word  = fetch_count - 5'd3;
    assign far_data_valid = fetch_busy && fetch_far && fetch_count >= 5'd3 && fetch_count <= 5'd20
                         && far_word(far_data_word);

    always_comb begin
        component_word[0]     = data_word[3:0];
        component_word[1]     = 4'(data_word - 5'd10);
        component_word[2]     = 4'(data_word - 5'd15);
        far_component_word[0] = far_data_word[3:0];
        far_component_word[1] = 4'(far_data_word - 5'd10);
        far_component_word[2] = 4'(far_data_word - 5'd15);
        fetch_a_write[0]      = data_valid && !narrow && data_word < 5'd10;
        fetch_a_write[1]      = data_valid && !narrow && data_word >= 5'd10 && data_word < 5'd15;
        fetch_a_write[2]      = data_valid && !narrow && data_word >= 5'd15;
        fetch_b_write[0]      = far_data_valid && far_data_word < 5'd10;
        fetch_b_write[1]      = far_data_valid && far_data_word >= 5'd10 && far_data_word < 5'd15;
        fetch_b_write[2]      = far_data_valid && far_data_word >= 5'd15;
    end

    // CTU CORNER
    // The last sample of each component of this CTU's entry is the next CTU's above-left corner;
    // the entry is rewritten before that CTU could read it.
    logic [9:0] next_corner [3];
    logic [9:0] ctu_corner  [3];

    always_ff @(posedge clk) begin
        if (data_valid && data_word == 5'd9) begin
            next_corner[0] <= prefetch_a_data[63:54];
        end
        if (data_valid && data_word == 5'd14) begin
            next_corner[1] <= prefetch_a_data[63:54];
        end
        if (data_valid && data_word == 5'd19) begin
            next_corner[2] <= prefetch_a_data[63:54];
        end
        if (ctu_start) begin
            ctu_corner <= next_corner;
        end
    end

    assign corner_luma = ctu_corner[0];
    assign corner_cb   = ctu_corner[1];
    assign corner_cr   = ctu_corner[2];

    // NEIGHBOUR REGISTERS
    logic         draining;
    logic         copy_above_right;
    logic         copy_corners;
    logic [959:0] luma_line_top;
    logic [639:0] luma_line_left;
    logic [639:0] luma_corners;
    logic [479:0] chroma_line_top  [2];
    logic [319:0] chroma_line_left [2];
    logic [639:0] chroma_corners   [2];

    // Until the prefetch ends, tiles are the previous CTU's last ones. In a picture two CTUs wide
    // its bottom line holds the above-right samples of a CTU in column 0.
    assign draining         = ctu_start || fetch_busy;
    assign copy_above_right = ctu_start && ctu_pic_width == 7'd2 && ctu_x == 7'd0;
    assign copy_corners     = fetch_busy && fetch_count == 5'(FETCH_END);

    reference_lines #(
        .LUMA (1'b1)
    ) u_luma_lines (
        .clk              (clk),
        .test_enable      (test_enable),
        .fetch_a_write    (fetch_a_write[0]),
        .fetch_a_word     (component_word[0]),
        .fetch_a_data     (prefetch_a_data),
        .fetch_b_write    (fetch_b_write[0]),
        .fetch_b_word     (far_component_word[0]),
        .fetch_b_data     (prefetch_b_data),
        .copy_above_right (copy_above_right),
        .copy_corners     (copy_corners),
        .tile_valid       (recon_valid && recon_component == 2'd0),
        .tile_x           (recon_x),
        .tile_y           (recon_y),
        .tile_data        (recon_data),
        .draining         (draining),
        .narrow           (narrow_now),
        .small_units      (1'b0),
        .ctu_corner       (ctu_corner[0]),
        .top              (luma_line_top),
        .left             (luma_line_left),
        .corners          (luma_corners)
    );

    // A chroma unit's tiles come back after its own build and before the next one of its
    // component, so the array's size tells the lines whether the unit is a single tile.
    logic [1:0] chroma_small;

    for (genvar c = 0; c < 2; c++) begin : g_chroma
        reference_lines #(
            .LUMA (1'b0)
        ) u_lines (
            .clk              (clk),
            .test_enable      (test_enable),
            .fetch_a_write    (fetch_a_write[c+1]),
            .fetch_a_word     (component_word[c+1]),
            .fetch_a_data     (prefetch_a_data),
            .fetch_b_write    (fetch_b_write[c+1]),
            .fetch_b_word     (far_component_word[c+1]),
            .fetch_b_data     (prefetch_b_data),
            .copy_above_right (copy_above_right),
            .copy_corners     (copy_corners),
            .tile_valid       (recon_valid && recon_component == 2'(c + 1)),
            .tile_x           (recon_x),
            .tile_y           (recon_y),
            .tile_data        (recon_data),
            .draining         (draining),
            .narrow           (narrow_now),
            .small_units      (chroma_small[c]),
            .ctu_corner       (ctu_corner[c+1]),
            .top              (chroma_line_top[c]),
            .left             (chroma_line_left[c]),
            .corners          (chroma_corners[c])
        );
    end

    // AVAILABILITY
    // Positions and sizes count in grid cells of 8 luma or 4 chroma samples, the smallest unit
    // step; availability never changes inside a cell.
    function automatic logic [5:0] z_order(input logic [2:0] x, input logic [2:0] y);
        return {y[2], x[2], y[1], x[1], y[0], x[0]};
    endfunction

    logic       build_luma;
    logic [2:0] cell_x;
    logic [2:0] cell_y;
    logic [3:0] cells;                             // unit size in cells: 1, 2 or 4
    logic [3:0] right_x;
    logic [3:0] below_y;
    logic       top_exists;
    logic       left_exists;
    logic       above_right_exists;
    logic       above_right_inside;
    logic       below_left_inside;
    logic [3:0] rows_inside;                       // cells of the CTU inside the picture
    logic       corner_available;

    assign build_luma         = build_component == 2'd0;
    assign cell_x             = build_luma ? build_x[3:1] : build_x[2:0];
    assign cell_y             = build_luma ? build_y[3:1] : build_y[2:0];
    assign cells              = 4'd1 << (build_luma ? build_size - 2'd1 : build_size);
    assign right_x            = {1'b0, cell_x} + cells;
    assign below_y            = {1'b0, cell_y} + cells;
    assign top_exists         = ctu_row != 7'd0;
    assign left_exists        = ctu_column != 7'd0;
    assign above_right_exists = top_exists && {1'b0, ctu_column} + 8'd1 < {1'b0, ctu_width};
    assign above_right_inside = right_x < 4'd8 && z_order(right_x[2:0], cell_y - 3'd1) < z_order(cell_x, cell_y);
    assign below_left_inside  = below_y < 4'd8 && z_order(cell_x - 3'd1, below_y[2:0]) < z_order(cell_x, cell_y);
    assign rows_inside        = ctu_is_short ? 4'd4 : 4'd8;
    assign corner_available   = (cell_x != 3'd0 || left_exists) && (cell_y != 3'd0 || top_exists);

    // The available run above ends after the unit's own width, after twice that, or at the
    // CTU's right edge, and the run on the left likewise at the CTU's last row inside the
    // picture. The three ends are decoded beside the conditions that choose between them.
    logic top_single;
    logic top_double;
    logic top_to_edge;
    logic left_single;
    logic left_double;
    logic left_to_edge;

    logic [15:0] mask_top_now;
    logic [15:0] mask_left_now;

    always_comb begin
        logic top_fits;
        logic left_fits;
        top_fits     = {1'b0, cell_x} + (cells << 1) <= 5'd8 || above_right_exists;
        left_fits    = {1'b0, cell_y} + (cells << 1) <= {1'b0, rows_inside};
        top_single   = cell_y != 3'd0 && !above_right_inside;
        top_double   = cell_y != 3'd0 ? above_right_inside : top_exists && top_fits;
        top_to_edge  = cell_y == 3'd0 && top_exists && !top_fits;
        left_single  = cell_x != 3'd0 && !below_left_inside;
        left_double  = cell_x != 3'd0 ? below_left_inside : left_exists && left_fits;
        left_to_edge = cell_x == 3'd0 && left_exists && !left_fits;

        // available groups of four samples
        for (int p = 0; p < 16; p++) begin
            logic [4:0] group_cell;
            group_cell       = build_luma ? 5'(p / 2) : 5'(p);
            mask_top_now[p]  = (top_single && group_cell < 5'(cells)) || (top_double && group_cell < 5'(cells) << 1)
                             || (top_to_edge && group_cell + 5'(cell_x) < 5'd8);
            mask_left_now[p] = (left_single && group_cell < 5'(cells)) || (left_double && group_cell < 5'(cells) << 1)
                             || (left_to_edge && group_cell + 5'(cell_y) < 5'(rows_inside));
        end
    end

    // BUILD SELECTS
    logic        select_valid;
    logic [1:0]  select_component;
    logic [1:0]  select_size;
    logic [23:0] select_top;                       // one-hot (component, cell) of the window start
    logic [23:0] select_left;
    logic [35:0] select_top_last;                  // one-hot (component, cell) of the last available cell
    logic [23:0] select_left_last;
    logic [15:0] mask_top;                         // available groups of four samples
    logic [15:0] mask_left;
    logic        top_none;
    logic        left_none;
    logic        corner_known;
    logic [2:0]  corner_component;                 // one-hot
    logic [7:0]  corner_column;                    // one-hot cell
    logic [7:0]  corner_row;
    logic        select_clk;

    always_ff @(posedge clk) begin
        if (reset) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= build_valid;
        end
    end

    clock_gate u_select_gate (
        .clk         (clk),
        .enable      (build_valid),
        .test_enable (test_enable),
        .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
        select_component <= build_component;
        select_size      <= build_size;
        top_none         <= !(top_single || top_double || top_to_edge);
        left_none        <= !(left_single || left_double || left_to_edge);
        corner_known     <= corner_available;
        corner_component <= 3'd1 << build_component;
        corner_column    <= 8'd1 << cell_x;
        corner_row       <= 8'd1 << cell_y;
        for (int c = 0; c < 3; c++) begin
            for (int g = 0; g < 8; g++) begin
                select_top[8*c+g]       <= build_component == 2'(c) && cell_x == 3'(g);
                select_left[8*c+g]      <= build_component == 2'(c) && cell_y == 3'(g);
                select_left_last[8*c+g] <= build_component == 2'(c)
                                        && ((left_single && {1'b0, cell_y} + cells == 4'(g + 1))
                                         || (left_double && {1'b0, cell_y} + (cells << 1) == 4'(g + 1))
                                         || (left_to_edge && rows_inside == 4'(g + 1)));
            end
            for (int g = 0; g < 12; g++) begin
                select_top_last[12*c+g] <= build_component == 2'(c)
                                        && ((top_single && {1'b0, cell_x} + cells == 4'(g + 1))
                                         || (top_double && {1'b0, cell_x} + (cells << 1) == 4'(g + 1))
                                         || (top_to_edge && g == 7));
            end
        end
        mask_top         <= mask_top_now;
        mask_left        <= mask_left_now;
    end

    // WINDOWS
    // A unit of size N starts at a multiple of N, so entry k of its window can only come from
    // starts that are multiples of the smallest size that reaches k.
    function automatic int step_for(int entry, int grid);
        int step;
        step = 1;
        while (2 * step * grid <= entry) begin
            step = step * 2;
        end
        return step;
    endfunction

    logic [9:0] window_top  [64];
    logic [9:0] window_left [64];
    logic [9:0] top_last;
    logic [9:0] left_last;
    logic [9:0] corner_value;

    always_comb begin
        for (int k = 0; k < 64; k++) begin
            window_top[k]  = '0;
            window_left[k] = '0;
            for (int g = 0; g < 8; g++) begin
                if (g % step_for(k, 8) == 0 && 8 * g + k < 96) begin
                    window_top[k] |= {10{select_top[g]}} & luma_line_top[10*(8*g+k) +: 10];
                end
                if (g % step_for(k, 8) == 0 && 8 * g + k < 64) begin
                    window_left[k] |= {10{select_left[g]}} & luma_line_left[10*(8*g+k) +: 10];
                end
                for (int c = 0; c < 2; c++) begin
                    if (k < 32 && g % step_for(k, 4) == 0 && 4 * g + k < 48) begin
                        window_top[k] |= {10{select_top[8*(c+1)+g]}} & chroma_line_top[c][10*(4*g+k) +: 10];
                    end
                    if (k < 32 && g % step_for(k, 4) == 0 && 4 * g + k < 32) begin
                        window_left[k] |= {10{select_left[8*(c+1)+g]}} & chroma_line_left[c][10*(4*g+k) +: 10];
                    end
                end
            end
        end

        corner_value = '0;
        for (int j = 0; j < 8; j++) begin
            for (int i = 0; i < 8; i++) begin
                corner_value |= {10{corner_column[i] && corner_row[j]}}
                              & (({10{corner_component[0]}} & luma_corners[10*(8*j+i) +: 10])
                               | ({10{corner_component[1]}} & chroma_corners[0][10*(8*j+i) +: 10])
                               | ({10{corner_component[2]}} & chroma_corners[1][10*(8*j+i) +: 10]));
            end
        end

        top_last  = '0;
        left_last = '0;
        for (int g = 0; g < 12; g++) begin
            top_last |= {10{select_top_last[g]}} & luma_line_top[10*(8*g+7) +: 10];
            for (int c = 0; c < 2; c++) begin
                top_last |= {10{select_top_last[12*(c+1)+g]}} & chroma_line_top[c][10*(4*g+3) +: 10];
            end
        end
        for (int g = 0; g < 8; g++) begin
            left_last |= {10{select_left_last[g]}} & luma_line_left[10*(8*g+7) +: 10];
            for (int c = 0; c < 2; c++) begin
                left_last |= {10{select_left_last[8*(c+1)+g]}} & chroma_line_left[c][10*(4*g+3) +: 10];
            end
        end
    end

    // SUBSTITUTION
    // Availability runs from the top of the left column and from the left end of the top line, so
    // each missing part takes the last available sample before it in the order of the standard.
    logic [9:0] fill_corner;
    logic [9:0] fill_left;
    logic [9:0] fill_top;
    logic [9:0] built_top  [64];
    logic [9:0] built_left [64];

    always_comb begin
        if (corner_known) begin
            fill_corner = corner_value;
        end else if (!left_none) begin
            fill_corner = window_left[0];
        end else if (!top_none) begin
            fill_corner = window_top[0];
        end else begin
            fill_corner = 10'd512;
        end

        if (!left_none) begin
            fill_left = left_last;
        end else if (corner_known) begin
            fill_left = corner_value;
        end else if (!top_none) begin
            fill_left = window_top[0];
        end else begin
            fill_left = 10'd512;
        end

        fill_top = top_none ? fill_corner : top_last;

        for (int k = 0; k < 64; k++) begin
            built_top[k]  = mask_top[k/4] ? window_top[k] : fill_top;
            built_left[k] = mask_left[k/4] ? window_left[k] : fill_left;
        end
    end

    // REFERENCE ARRAYS
    // One array per component, held until that component's next build.
    for (genvar c = 0; c < 3; c++) begin : g_array
        localparam int ENTRIES = c == 0 ? 64 : 32;

        logic                    gated_clk;
        logic [1:0]              size;
        logic [9:0]              corner;
        logic [10*ENTRIES-1:0]   top;
        logic [10*ENTRIES-1:0]   left;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (select_valid && select_component == 2'(c)),
            .test_enable (test_enable),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            size   <= select_size;
            corner <= fill_corner;
            for (int k = 0; k < ENTRIES; k++) begin
                top[10*k +: 10]  <= built_top[k];
                left[10*k +: 10] <= built_left[k];
            end
        end
    end

    assign chroma_small[0] = g_array[1].size == 2'd0;
    assign chroma_small[1] = g_array[2].size == 2'd0;

    // PREDICTOR
    angular_predictor u_angular_predictor (
        .clk             (clk),
        .reset           (reset),
        .test_enable     (test_enable),
        .build_valid     (select_valid),
        .build_component (select_component),
        .build_size      (select_size),
        .luma_size       (g_array[0].size),
        .cb_size         (g_array[1].size),
        .cr_size         (g_array[2].size),
        .luma_corner     (g_array[0].corner),
        .luma_top        (g_array[0].top),
        .luma_left       (g_array[0].left),
        .cb_corner       (g_array[1].corner),
        .cb_top          (g_array[1].top),
        .cb_left         (g_array[1].left),
        .cr_corner       (g_array[2].corner),
        .cr_top          (g_array[2].top),
        .cr_left         (g_array[2].left),
        .beat_valid      (beat_valid),
        .beat_component  (beat_component),
        .beat_mode       (beat_mode),
        .beat_tile       (beat_tile),
        .pred_valid      (pred_valid),
        .pred_data       (pred_data)
    );

    // CHECKS
    always_ff @(posedge clk) begin
        if (!reset && build_valid) begin
            assert (!draining)
                else $error("reference_builder: build during the prefetch of the CTU");
            assert (build_component != 2'd3 && (build_luma ? build_size != 2'd0 : build_size != 2'd3))
                else $error("reference_builder: unit size %0d not supported for component %0d", build_size, build_component);
        end
    end

endmodule
