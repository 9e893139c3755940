// Offset pass that reads each CTU tile by tile and gathers its edge and band statistics.
module sao_statistics (
    input  logic         clk,
    input  logic         reset,
    input  logic         test_enable,

    // CTU RECORD
    input  logic         ctu_done,
    input  logic         record_half,
    input  logic [6:0]   record_ctu_x,
    input  logic [6:0]   record_ctu_y,
    input  logic [6:0]   record_pic_width,
    input  logic         record_short,
    input  logic [9:0]   record_corner_luma,
    input  logic [9:0]   record_corner_cb,
    input  logic [9:0]   record_corner_cr,
    input  logic         pass_done,
    output logic         pass_start,
    output logic         pass_half,

    // STORE READS
    output logic         recon_read_valid,
    output logic         recon_read_half,
    output logic [8:0]   recon_read_tile,
    input  logic [159:0] recon_read_data,
    output logic         source_read_valid,
    output logic         source_read_half,
    output logic [8:0]   source_read_tile,
    input  logic [159:0] source_read_data,

    // ROW BUFFER
    output logic         rowbuf_op_valid,
    output logic         rowbuf_op_write,
    output logic [6:0]   rowbuf_op_column,
    output logic [4:0]   rowbuf_op_word,
    output logic [63:0]  rowbuf_op_write_data,
    input  logic         rowbuf_op_grant,
    input  logic [63:0]  rowbuf_op_read_data,

    // DEBLOCKING TILES
    input  logic         tile_credit,
    output logic         tile_issue,
    output logic         tile_push,
    output logic         tile_last,

    // STATISTICS
    output logic         stats_valid,
    output logic [1:0]   stats_component,
    output logic [4:0]   stats_index,
    output logic         stats_is_band,
    output logic [12:0]  stats_count,
    output logic [22:0]  stats_sum,
    input  logic         decision_ready
);

    // Band statistics are gathered over two reads of each component, half the bands each time,
    // because the masked sums dominate the area. The edge statistics come from the first read.
    localparam int BANDS = 16;
    localparam int ENTRIES = 16 + BANDS;  // 16 edge (class, category), then the sweep's bands
    localparam int LEFT_DEPTH = 128;      // right column of a CTU (64 Y, 32 Cb, 32 Cr)

    typedef enum logic [2:0] {
        S_IDLE,
        S_READ,
        S_WAIT,
        S_TILES,
        S_FLUSH,
        S_SETTLE,
        S_WRITE,
        S_ADVANCE
    } step_t;

    // Comparison of two samples as {greater, less}.
    function automatic logic [1:0] compare(input logic [9:0] x, input logic [9:0] y);
        return {x > y, x < y};
    endfunction

    function automatic logic [1:0] swap(input logic [1:0] sign);
        return {sign[0], sign[1]};
    endfunction

    // Edge category one-hot (categories 1 to 4) from the signs towards both neighbors.
    function automatic logic [3:0] category(input logic [1:0] sign_a, input logic [1:0] sign_b);
        logic equal_a;
        logic equal_b;
        equal_a = !sign_a[1] && !sign_a[0];
        equal_b = !sign_b[1] && !sign_b[0];
        return {sign_a[1] && sign_b[1],
                (sign_a[1] && equal_b) || (equal_a && sign_b[1]),
                (sign_a[0] && equal_b) || (equal_a && sign_b[0]),
                sign_a[0] && sign_b[0]};
    endfunction

    // Sum of the 11-bit differences selected by a mask, as a balanced tree.
    function automatic logic [14:0] masked_sum(input logic [15:0] mask, input logic [175:0] values);
        logic [14:0] level [5][16];
        for (int i = 0; i < 16; i++) begin
            level[0][i] = mask[i] ? 15'(signed'(values[11*i +: 11])) : 15'd0;
        end
        for (int l = 1; l < 5; l++) begin
            for (int i = 0; i < (16 >> l); i++) begin
                level[l][i] = level[l-1][2*i] + level[l-1][2*i+1];
            end
            for (int i = 16 >> l; i < 16; i++) begin
                level[l][i] = 15'd0;
            end
        end
        return level[4][0];
    endfunction

    function automatic logic [4:0] mask_count(input logic [15:0] mask);
        logic [4:0] count;
        count = 5'd0;
        for (int i = 0; i < 16; i++) begin
            count = count + 5'(mask[i]);
        end
        return count;
    endfunction

    // CTU RECORDS
    logic        pending_valid;
    logic        pending_half;
    logic [6:0]  pending_ctu_x;
    logic [6:0]  pending_ctu_y;
    logic        pending_short;
    logic [9:0]  pending_corner [3];
    logic        busy;
    logic        active_half;
    logic [6:0]  active_ctu_x;
    logic        left_available;
    logic        up_available;
    logic        active_short;
    logic [9:0]  active_corner [3];
    logic        clearing;
    step_t       step;

    assign pass_start = pending_valid && !busy && !clearing && step == S_IDLE;
    assign pass_half  = pending_half;

    always_ff @(posedge clk) begin
        if (reset) begin
            pending_valid <= 1'b0;
            busy          <= 1'b0;
        end else begin
            if (ctu_done) begin
                pending_valid <= 1'b1;
            end else if (pass_start) begin
                pending_valid <= 1'b0;
            end
            if (pass_start) begin
                busy <= 1'b1;
            end else if (pass_done) begin
                busy <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (ctu_done) begin
            pending_half      <= record_half;
            pending_ctu_x     <= record_ctu_x;
            pending_ctu_y     <= record_ctu_y;
            pending_short     <= record_short;
            pending_corner[0] <= record_corner_luma;
            pending_corner[1] <= record_corner_cb;
            pending_corner[2] <= record_corner_cr;
        end
        if (pass_start) begin
            active_half    <= pending_half;
            active_ctu_x   <= pending_ctu_x;
            left_available <= pending_ctu_x != 7'd0;
            up_available   <= pending_ctu_y != 7'd0;
            active_short   <= pending_short;
            active_corner  <= pending_corner;
        end
    end

    // PASS SEQUENCE
    logic [1:0] component;
    logic [3:0] tile_row;
    logic [3:0] tile_column;
    logic [3:0] op_count;
    logic [4:0] settle_count;
    logic       op_accepted;
    logic       ops_done;
    logic       load_op;
    logic [3:0] words_in_step;
    logic [3:0] last_column;
    logic [3:0] last_row;
    logic       last_tile;
    logic       drain_active;
    logic       read_issue;
    logic       slot_issue;
    logic       sweep;                  // 0 for edges and bands 0-15, 1 for bands 16-31
    logic       advance_extra;

    assign words_in_step = (component == 2'd0) ? 4'd10 : 4'd5;
    assign last_column   = (component == 2'd0) ? 4'd15 : 4'd7;
    assign last_row      = (component == 2'd0) ? (active_short ? 4'd7 : 4'd15) : (active_short ? 4'd3 : 4'd7);
    assign last_tile     = tile_row == last_row && tile_column == last_column;
    assign op_accepted   = rowbuf_op_valid && rowbuf_op_grant;
    assign load_op       = (step == S_READ || step == S_WRITE) && op_count != words_in_step
                        && (!rowbuf_op_valid || op_accepted);
    assign ops_done      = op_count == words_in_step && (!rowbuf_op_valid || op_accepted);
    assign tile_issue    = step == S_TILES && !sweep && tile_credit;
    assign read_issue    = step == S_TILES && (sweep || tile_credit);
    assign slot_issue    = read_issue || step == S_FLUSH;
    assign advance_extra = step == S_ADVANCE;

    always_ff @(posedge clk) begin
        if (reset) begin
            step <= S_IDLE;
        end else begin
            case (step)
                S_IDLE: begin
                    if (pass_start) begin
                        step <= S_READ;
                    end
                end
                S_READ: begin
                    if (ops_done) begin
                        step <= S_WAIT;
                    end
                end
                S_WAIT: begin
                    if (!drain_active) begin
                        step <= S_TILES;
                    end
                end
                S_TILES: begin
                    if (read_issue && last_tile) begin
                        step <= S_FLUSH;
                    end
                end
                S_FLUSH: begin
                    step <= S_SETTLE;
                end
                S_SETTLE: begin
                    if (settle_count == 5'd0) begin
                        if (!sweep) begin
                            step <= S_WRITE;
                        end else if (component != 2'd2) begin
                            step <= S_READ;
                        end else if (active_short) begin
                            step <= S_ADVANCE;
                        end else begin
                            step <= S_IDLE;
                        end
                    end
                end
                S_WRITE: begin
                    if (ops_done) begin
                        step <= S_WAIT;
                    end
                end
                S_ADVANCE: begin
                    if (settle_count == 5'd0) begin
                        step <= S_IDLE;
                    end
                end
                default: begin
                    step <= S_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        case (step)
            S_IDLE: begin
                component <= 2'd0;
                sweep     <= 1'b0;
                op_count  <= 4'd0;
            end
            S_READ: begin
                if (ops_done) begin
                    op_count <= 4'd0;
                end else if (load_op) begin
                    op_count <= op_count + 4'd1;
                end
            end
            S_WAIT: begin
                tile_row    <= 4'd0;
                tile_column <= 4'd0;
            end
            S_TILES: begin
                if (read_issue) begin
                    if (tile_column == last_column) begin
                        tile_column <= 4'd0;
                        tile_row    <= tile_row + 4'd1;
                    end else begin
                        tile_column <= tile_column + 4'd1;
                    end
                end
            end
            S_FLUSH: begin
                settle_count <= 5'd2;
            end
            S_SETTLE: begin
                settle_count <= (settle_count == 5'd0) ? 5'd15 : settle_count - 5'd1;
                if (settle_count == 5'd0 && sweep) begin
                    sweep     <= 1'b0;
                    component <= component + 2'd1;
                end
            end
            S_WRITE: begin
                if (ops_done) begin
                    op_count <= 4'd0;
                    sweep    <= 1'b1;
                end else if (load_op) begin
                    op_count <= op_count + 4'd1;
                end
            end
            S_ADVANCE: begin
                settle_count <= settle_count - 5'd1;
            end
            default: begin
            end
        endcase
    end

    // STORE READS
    logic [8:0] tile_index;

    always_comb begin
        case (component)
            2'd0:    tile_index = {1'b0, tile_row, tile_column};
            2'd1:    tile_index = {3'b100, tile_row[2:0], tile_column[2:0]};
            default: tile_index = {3'b101, tile_row[2:0], tile_column[2:0]};
        endcase
    end

    assign recon_read_valid  = read_issue;
    assign recon_read_half   = active_half;
    assign recon_read_tile   = tile_index;
    assign source_read_valid = read_issue;
    assign source_read_half  = active_half;
    assign source_read_tile  = tile_index;

    // SLOT PIPELINE
    // A slot is a tile read or the flush that follows a component's last tile. The tile data
    // arrives two cycles after the slot.
    logic       slot_valid [2];
    logic       slot_tile [2];
    logic       slot_sweep [2];
    logic       slot_last [2];
    logic [1:0] slot_component [2];
    logic [3:0] slot_row [2];
    logic [3:0] slot_column [2];

    always_ff @(posedge clk) begin
        if (reset) begin
            slot_valid[0] <= 1'b0;
            slot_valid[1] <= 1'b0;
        end else begin
            slot_valid[0] <= slot_issue;
            slot_valid[1] <= slot_valid[0];
        end
    end

    always_ff @(posedge clk) begin
        slot_tile[0]      <= read_issue;
        slot_sweep[0]     <= sweep;
        slot_last[0]      <= component == 2'd2 && last_tile;
        slot_component[0] <= component;
        slot_row[0]       <= tile_row;
        slot_column[0]    <= tile_column;
        slot_tile[1]      <= slot_tile[0];
        slot_sweep[1]     <= slot_sweep[0];
        slot_last[1]      <= slot_last[0];
        slot_component[1] <= slot_component[0];
        slot_row[1]       <= slot_row[0];
        slot_column[1]    <= slot_column[0];
    end

    assign tile_push = slot_valid[1] && slot_tile[1] && !slot_sweep[1];
    assign tile_last = slot_last[1];

    // TILE REGISTERS
    // Tile A is the newest and tile B the one before it. B is classified once A has arrived,
    // because its right-hand neighbors are in A.
    logic         tile_clk;
    logic [159:0] a_rec;
    logic [175:0] a_diff;
    logic         a_tile;
    logic         a_sweep;
    logic [1:0]   a_component;
    logic [3:0]   a_row;
    logic [3:0]   a_column;
    logic [159:0] b_rec;
    logic [175:0] b_diff;
    logic         b_tile;
    logic         b_sweep;
    logic [1:0]   b_component;
    logic [3:0]   b_row;
    logic [3:0]   b_column;
    logic [175:0] arriving_diff;
    logic         shifted;
    logic         fire;
    logic         edge_fire;
    logic         component_end;

    clock_gate u_tile_gate (
        .clk         (clk),
        .enable      (slot_valid[1]),
        .test_enable (test_enable),
        .gated_clk   (tile_clk)
    );

    for (genvar i = 0; i < 16; i++) begin : g_difference
        assign arriving_diff[11*i +: 11] = {1'b0, source_read_data[10*i +: 10]} - {1'b0, recon_read_data[10*i +: 10]};
    end

    always_ff @(posedge tile_clk) begin
        a_rec       <= recon_read_data;
        a_diff      <= arriving_diff;
        a_sweep     <= slot_sweep[1];
        a_component <= slot_component[1];
        a_row       <= slot_row[1];
        a_column    <= slot_column[1];
        b_rec       <= a_rec;
        b_diff      <= a_diff;
        b_sweep     <= a_sweep;
        b_component <= a_component;
        b_row       <= a_row;
        b_column    <= a_column;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            shifted <= 1'b0;
            a_tile  <= 1'b0;
            b_tile  <= 1'b0;
        end else begin
            shifted <= slot_valid[1];
            if (slot_valid[1]) begin
                a_tile <= slot_tile[1];
                b_tile <= a_tile;
            end
        end
    end

    // A flush leaves A without a tile, and the tile in B is then its component's last.
    assign fire          = shifted && b_tile;
    assign edge_fire     = fire && !b_sweep;
    assign component_end = shifted && !a_tile && b_tile;

    // LINE BUFFER
    // Sixteen groups of four columns rotate by one group per classified tile, so the group of
    // the tile in B is always group 0. Each column holds its sample of the bottom row of the tile
    // row above, with the difference and the signs towards the row above it for classes 1-3.
    logic [9:0]   line_rec [16][4];
    logic [10:0]  line_diff [16][4];
    logic [1:0]   line_sign [16][4][3];
    logic [9:0]   line_rec_next [16][4];
    logic [639:0] line_vector;
    logic [639:0] line_vector_loaded;
    logic [9:0]   new_rec [4];
    logic [10:0]  new_diff [4];
    logic [1:0]   new_sign [4][3];
    logic         b_luma;
    logic         line_load;
    logic [3:0]   line_load_word;
    logic         line_load_high;
    logic         rec_low_clk;
    logic         rec_high_clk;
    logic         aux_low_clk;
    logic         aux_high_clk;

    assign b_luma         = b_component == 2'd0;
    assign line_load_high = line_load_word >= 4'd5;

    for (genvar g = 0; g < 16; g++) begin : g_line_vector
        for (genvar c = 0; c < 4; c++) begin : g_column
            assign line_vector[40*g + 10*c +: 10] = line_rec[g][c];
            assign line_rec_next[g][c]            = line_vector_loaded[40*g + 10*c +: 10];
        end
    end

    always_comb begin
        line_vector_loaded = line_vector;
        for (int w = 0; w < 10; w++) begin
            if (line_load_word == 4'(w)) begin
                line_vector_loaded[64*w +: 64] = rowbuf_op_read_data;
            end
        end
    end

    clock_gate u_rec_low_gate (
        .clk         (clk),
        .enable      (edge_fire || (line_load && !line_load_high)),
        .test_enable (test_enable),
        .gated_clk   (rec_low_clk)
    );

    clock_gate u_rec_high_gate (
        .clk         (clk),
        .enable      ((edge_fire && b_luma) || (line_load && line_load_high)),
        .test_enable (test_enable),
        .gated_clk   (rec_high_clk)
    );

    clock_gate u_aux_low_gate (
        .clk         (clk),
        .enable      (edge_fire),
        .test_enable (test_enable),
        .gated_clk   (aux_low_clk)
    );

    clock_gate u_aux_high_gate (
        .clk         (clk),
        .enable      (edge_fire && b_luma),
        .test_enable (test_enable),
        .gated_clk   (aux_high_clk)
    );

    // Luma rotates through all sixteen groups, chroma through the first eight.
    for (genvar g = 0; g < 16; g++) begin : g_line
        localparam int NEXT = (g + 1) % 16;
        logic [9:0]  rec [4];
        logic [10:0] diff [4];
        logic [1:0]  sign [4][3];
        logic        rec_clk;
        logic        aux_clk;
        logic        insert;

        if (g < 8) begin : g_low
            assign rec_clk = rec_low_clk;
            assign aux_clk = aux_low_clk;
            assign insert  = g == 7 && !b_luma;
        end else begin : g_high
            assign rec_clk = rec_high_clk;
            assign aux_clk = aux_high_clk;
            assign insert  = g == 15;
        end

        always_ff @(posedge rec_clk) begin
            if (line_load) begin
                rec <= line_rec_next[g];
            end else if (insert) begin
                rec <= new_rec;
            end else begin
                rec <= line_rec[NEXT];
            end
        end

        always_ff @(posedge aux_clk) begin
            if (insert) begin
                diff <= new_diff;
                sign <= new_sign;
            end else begin
                diff <= line_diff[NEXT];
                sign <= line_sign[NEXT];
            end
        end

        assign line_rec[g]  = rec;
        assign line_diff[g] = diff;
        assign line_sign[g] = sign;
    end

    // LEFT COLUMN
    // The right column of the previous CTU, in pass order, shifts by one tile row (four
    // samples) at the end of each tile row while this CTU's right column enters at the tail.
    logic [9:0] left_column [LEFT_DEPTH];
    logic [9:0] left_above;                 // left column, row above the tile row
    logic [9:0] above_left;                 // row above, column left of the tile in B
    logic [9:0] left_previous [4];          // column left of the tile in B
    logic       left_advance;
    logic       left_clk;
    logic       b_last_column;
    logic       b_first_column;
    logic       b_first_row;

    assign b_last_column  = b_column == ((b_component == 2'd0) ? 4'd15 : 4'd7);
    assign b_first_column = b_column == 4'd0;
    assign b_first_row    = b_row == 4'd0;
    assign left_advance   = (edge_fire && b_last_column) || advance_extra;

    clock_gate u_left_gate (
        .clk         (clk),
        .enable      (left_advance),
        .test_enable (test_enable),
        .gated_clk   (left_clk)
    );

    always_ff @(posedge left_clk) begin
        for (int i = 0; i < LEFT_DEPTH - 4; i++) begin
            left_column[i] <= left_column[i+4];
        end
        for (int r = 0; r < 4; r++) begin
            left_column[LEFT_DEPTH-4+r] <= b_rec[10*(4*r+3) +: 10];
        end
    end

    always_ff @(posedge clk) begin
        if (step == S_READ && op_count == 4'd0) begin
            left_above <= (component == 2'd0) ? active_corner[0] : (component == 2'd1) ? active_corner[1] : active_corner[2];
        end else if (left_advance) begin
            left_above <= left_column[3];
        end
        if (edge_fire) begin
            above_left <= line_rec[0][3];
            for (int r = 0; r < 4; r++) begin
                left_previous[r] <= b_rec[10*(4*r+3) +: 10];
            end
        end
    end

    // ROW BUFFER
    logic       read_pending [2];
    logic [3:0] read_word [2];
    logic [3:0] op_relative_word;
    logic [63:0] line_word;

    always_comb begin
        line_word = line_vector[63:0];
        for (int w = 1; w < 10; w++) begin
            if (op_count == 4'(w)) begin
                line_word = line_vector[64*w +: 64];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            rowbuf_op_valid <= 1'b0;
            read_pending[0] <= 1'b0;
            read_pending[1] <= 1'b0;
        end else begin
            if (load_op) begin
                rowbuf_op_valid <= 1'b1;
            end else if (op_accepted) begin
                rowbuf_op_valid <= 1'b0;
            end
            read_pending[0] <= op_accepted && !rowbuf_op_write;
            read_pending[1] <= read_pending[0];
        end
    end

    always_ff @(posedge clk) begin
        if (load_op) begin
            rowbuf_op_write      <= step == S_WRITE;
            rowbuf_op_word       <= ((component == 2'd0) ? 5'd0 : (component == 2'd1) ? 5'd10 : 5'd15) + {1'b0, op_count};
            rowbuf_op_write_data <= line_word;
            op_relative_word     <= op_count;
        end
        read_word[0] <= op_relative_word;
        read_word[1] <= read_word[0];
    end

    assign rowbuf_op_column = active_ctu_x;
    assign line_load        = read_pending[1];
    assign line_load_word   = read_word[1];

    // CLASSIFICATION
    // Window rows 0-4 are the row above and the tile's rows. Columns 0-5 are the column left
    // of the tile, its four columns and the column right of it.
    logic [9:0] window [5][6];
    logic [1:0] sign_right [5][5];          // window[r][c] against window[r][c+1]
    logic [1:0] sign_down [4][6];           // window[r][c] against window[r+1][c]
    logic [1:0] sign_down_right [4][5];     // window[r][c] against window[r+1][c+1]
    logic [1:0] sign_down_left [4][5];      // window[r][c+1] against window[r+1][c]
    logic [3:0] edge_mask [4][16];
    logic       left_ok [4];
    logic       right_ok [4];
    logic       up_ok [3];

    always_comb begin
        for (int r = 0; r < 4; r++) begin
            window[r+1][0] = b_first_column ? left_column[r] : left_previous[r];
            for (int c = 0; c < 4; c++) begin
                window[r+1][c+1] = b_rec[10*(4*r+c) +: 10];
            end
            window[r+1][5] = a_rec[10*(4*r) +: 10];
        end
        window[0][0] = b_first_column ? left_above : above_left;
        for (int c = 0; c < 4; c++) begin
            window[0][c+1] = line_rec[0][c];
        end
        window[0][5] = line_rec[1][0];

        for (int r = 0; r < 5; r++) begin
            for (int c = 0; c < 5; c++) begin
                sign_right[r][c] = compare(window[r][c], window[r][c+1]);
            end
        end
        for (int r = 0; r < 4; r++) begin
            for (int c = 0; c < 6; c++) begin
                sign_down[r][c] = compare(window[r][c], window[r+1][c]);
            end
            for (int c = 0; c < 5; c++) begin
                sign_down_right[r][c] = compare(window[r][c], window[r+1][c+1]);
                sign_down_left[r][c]  = compare(window[r][c+1], window[r+1][c]);
            end
        end

        for (int c = 0; c < 4; c++) begin
            left_ok[c]  = !(b_first_column && c == 0) || left_available;
            right_ok[c] = !(b_last_column && c == 3);
        end
        for (int r = 0; r < 3; r++) begin
            up_ok[r] = !(b_first_row && r == 0) || up_available;
        end

        // Class 0 over the tile's sixteen samples
        for (int r = 0; r < 4; r++) begin
            for (int c = 0; c < 4; c++) begin
                edge_mask[0][4*r+c] = (left_ok[c] && right_ok[c])
                                    ? category(swap(sign_right[r+1][c]), sign_right[r+1][c+1]) : 4'd0;
            end
        end

        // Classes 1-3 over the deferred row above the tile, then the tile's rows 0-2
        for (int c = 0; c < 4; c++) begin
            edge_mask[1][c] = b_first_row ? 4'd0
                            : category(line_sign[0][c][0], sign_down[0][c+1]);
            edge_mask[2][c] = (b_first_row || !left_ok[c] || !right_ok[c]) ? 4'd0
                            : category(line_sign[0][c][1], sign_down_right[0][c+1]);
            edge_mask[3][c] = (b_first_row || !left_ok[c] || !right_ok[c]) ? 4'd0
                            : category(line_sign[0][c][2], sign_down_left[0][c]);
        end
        for (int r = 0; r < 3; r++) begin
            for (int c = 0; c < 4; c++) begin
                edge_mask[1][4+4*r+c] = up_ok[r]
                                      ? category(swap(sign_down[r][c+1]), sign_down[r+1][c+1]) : 4'd0;
                edge_mask[2][4+4*r+c] = (up_ok[r] && left_ok[c] && right_ok[c])
                                      ? category(swap(sign_down_right[r][c]), sign_down_right[r+1][c+1]) : 4'd0;
                edge_mask[3][4+4*r+c] = (up_ok[r] && left_ok[c] && right_ok[c])
                                      ? category(swap(sign_down_left[r][c+1]), sign_down_left[r+1][c]) : 4'd0;
            end
        end

        // Bottom row of the tile for the line buffer
        for (int c = 0; c < 4; c++) begin
            new_rec[c]     = b_rec[10*(12+c) +: 10];
            new_diff[c]    = b_diff[11*(12+c) +: 11];
            new_sign[c][0] = swap(sign_down[3][c+1]);
            new_sign[c][1] = swap(sign_down_right[3][c]);
            new_sign[c][2] = swap(sign_down_left[3][c+1]);
        end
    end

    // CLASSIFIED TILE
    logic         class_clk;
    logic         class_valid;
    logic         class_end;
    logic         class_sweep;
    logic [1:0]   class_component;
    logic [3:0]   class_mask [4][16];
    logic [175:0] class_diff;
    logic [43:0]  class_deferred_diff;
    logic [3:0]   class_band [16];          // low bits of each sample's band
    logic [15:0]  class_in_sweep;           // the sample's band belongs to this read

    clock_gate u_class_gate (
        .clk         (clk),
        .enable      (fire),
        .test_enable (test_enable),
        .gated_clk   (class_clk)
    );

    always_ff @(posedge class_clk) begin
        class_mask      <= edge_mask;
        class_diff      <= b_diff;
        class_component <= b_component;
        class_sweep     <= b_sweep;
        for (int c = 0; c < 4; c++) begin
            class_deferred_diff[11*c +: 11] <= line_diff[0][c];
        end
        for (int i = 0; i < 16; i++) begin
            class_band[i]     <= b_rec[10*i+5 +: 4];
            class_in_sweep[i] <= b_rec[10*i+9] == b_sweep;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            class_valid <= 1'b0;
            class_end   <= 1'b0;
        end else begin
            class_valid <= fire;
            class_end   <= component_end;
        end
    end

    // TILE SUMS
    logic        sum_clk;
    logic        sum_valid;
    logic        sum_end;
    logic        sum_sweep;
    logic [1:0]  sum_component;
    logic [14:0] tile_sum [ENTRIES];
    logic [4:0]  tile_count [ENTRIES];
    logic [14:0] tile_sum_next [ENTRIES];
    logic [4:0]  tile_count_next [ENTRIES];

    logic [175:0] edge_values [4];
    logic [15:0]  entry_mask [ENTRIES];

    assign edge_values[0] = class_diff;
    assign edge_values[1] = {class_diff[131:0], class_deferred_diff};
    assign edge_values[2] = {class_diff[131:0], class_deferred_diff};
    assign edge_values[3] = {class_diff[131:0], class_deferred_diff};

    always_comb begin
        for (int e = 0; e < 4; e++) begin
            for (int k = 0; k < 4; k++) begin
                for (int i = 0; i < 16; i++) begin
                    entry_mask[4*e+k][i] = class_mask[e][i][k];
                end
            end
        end
        for (int b = 0; b < BANDS; b++) begin
            for (int i = 0; i < 16; i++) begin
                entry_mask[16+b][i] = class_in_sweep[i] && class_band[i] == 4'(b);
            end
        end
    end

    for (genvar n = 0; n < ENTRIES; n++) begin : g_tile_sum
        assign tile_sum_next[n]   = masked_sum(entry_mask[n], (n < 16) ? edge_values[n/4] : class_diff);
        assign tile_count_next[n] = mask_count(entry_mask[n]);
    end

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (class_valid),
        .test_enable (test_enable),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        tile_sum      <= tile_sum_next;
        tile_count    <= tile_count_next;
        sum_component <= class_component;
        sum_sweep     <= class_sweep;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            sum_valid <= 1'b0;
            sum_end   <= 1'b0;
        end else begin
            sum_valid <= class_valid;
            sum_end   <= class_end;
        end
    end

    // ACCUMULATORS
    // Draining shifts the entries towards entry 0 and fills with zeros, which also clears
    // them for the next sweep. After reset one silent drain clears them. After a band-only
    // sweep the edge entries hold zeros and leave silently.
    logic        edge_clk;
    logic        band_clk;
    logic        shift;
    logic        drain_silent;
    logic [5:0]  drain_index;
    logic [1:0]  drain_component;
    logic        drain_sweep;
    logic [22:0] accumulated_sum [ENTRIES];
    logic [12:0] accumulated_count [ENTRIES];

    assign drain_silent = drain_sweep && drain_index < 6'd16;
    assign shift        = clearing || (drain_active && (drain_silent || decision_ready));

    clock_gate u_edge_gate (
        .clk         (clk),
        .enable      ((sum_valid && !sum_sweep) || shift),
        .test_enable (test_enable),
        .gated_clk   (edge_clk)
    );

    clock_gate u_band_gate (
        .clk         (clk),
        .enable      (sum_valid || shift),
        .test_enable (test_enable),
        .gated_clk   (band_clk)
    );

    for (genvar n = 0; n < ENTRIES; n++) begin : g_accumulator
        localparam int NEXT = (n + 1) % ENTRIES;
        logic        entry_clk;
        logic [22:0] total;
        logic [12:0] count;

        if (n < 16) begin : g_edge
            assign entry_clk = edge_clk;
        end else begin : g_band
            assign entry_clk = band_clk;
        end

        always_ff @(posedge entry_clk) begin
            if (shift) begin
                total <= (n == ENTRIES - 1) ? 23'd0 : accumulated_sum[NEXT];
                count <= (n == ENTRIES - 1) ? 13'd0 : accumulated_count[NEXT];
            end else begin
                total <= total + 23'(signed'(tile_sum[n]));
                count <= count + 13'(tile_count[n]);
            end
        end

        assign accumulated_sum[n]   = total;
        assign accumulated_count[n] = count;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            clearing     <= 1'b1;
            drain_active <= 1'b0;
            drain_index  <= 6'd0;
        end else begin
            if (shift) begin
                drain_index <= (drain_index == 6'(ENTRIES - 1)) ? 6'd0 : drain_index + 6'd1;
            end
            if (shift && drain_index == 6'(ENTRIES - 1)) begin
                clearing     <= 1'b0;
                drain_active <= 1'b0;
            end else if (sum_end) begin
                drain_active <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (sum_end) begin
            drain_component <= sum_component;
            drain_sweep     <= sum_sweep;
        end
    end

    assign stats_valid     = drain_active && !drain_silent;
    assign stats_component = drain_component;
    assign stats_is_band   = drain_index >= 6'd16;
    assign stats_index     = stats_is_band ? {drain_sweep, drain_index[3:0]} : drain_index[4:0];
    assign stats_count     = accumulated_count[0];
    assign stats_sum       = accumulated_sum[0];

    // CHECKS
    always_ff @(posedge clk) begin
        if (!reset) begin
            if (ctu_done) begin
                assert (record_ctu_x < record_pic_width);
            end
            assert (!(sum_valid && shift));
            assert (!(sum_end && (drain_active || clearing)));
        end
    end

endmodule
