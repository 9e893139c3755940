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

    // Sum of two differences, in carry-select form: two halves, the upper one done for both
    // carries. The synthesis builds a plain add here as a ripple chain that the layout cannot
    // meet.
    function automatic logic [11:0] pair_sum(input logic [10:0] first, input logic [10:0] second);
        logic [6:0] low;
        logic [5:0] high;
        logic [5:0] high_carry;
        low        = {1'b0, first[5:0]} + {1'b0, second[5:0]};
        high       = {first[10], first[10:6]} + {second[10], second[10:6]};
        high_carry = {first[10], first[10:6]} + {second[10], second[10:6]} + 6'd1;
        return {low[6] ? high_carry : high, low[5:0]};
    endfunction

    // Row of one sample pair for one entry, from the pair's mask bits: the sum of the selected
    // differences in bits 11:0 and their number in bits 16:15. Every row carries a bias of
    // 2048, also an empty one, so rows are never negative and the carry-save sum of a tile is
    // exact, with the count kept apart from the sum. A tile therefore adds 16,384 to every entry.
    function automatic logic [19:0] pair_row(input logic [1:0] mask, input logic [10:0] first,
                                            input logic [10:0] second, input logic [11:0] both);
        case (mask)
            2'b00:   return 20'h00800;
            2'b01:   return {5'b00001, 3'd0, !first[10], first};
            2'b10:   return {5'b00001, 3'd0, !second[10], second};
            default: return {5'b00010, 3'd0, !both[11], both[10:0]};
        endcase
    endfunction

    // Carry-save addition of three rows, as {carry, sum}.
    function automatic logic [39:0] compress(input logic [19:0] a, input logic [19:0] b, input logic [19:0] c);
        logic [19:0] sum;
        logic [19:0] carry;
        sum   = a ^ b ^ c;
        carry = {(a[18:0] & b[18:0]) | (a[18:0] & c[18:0]) | (b[18:0] & c[18:0]), 1'b0};
        return {carry, sum};
    endfunction

    // Eight rows reduced to a sum and a carry row in four levels.
    function automatic logic [39:0] reduce_rows(input logic [159:0] rows);
        logic [19:0] row [8];
        logic [39:0] first;
        logic [39:0] second;
        logic [39:0] third;
        logic [39:0] fourth;
        logic [39:0] fifth;
        for (int i = 0; i < 8; i++) begin
            row[i] = rows[20*i +: 20];
        end
        first  = compress(row[0], row[1], row[2]);
        second = compress(row[3], row[4], row[5]);
        third  = compress(first[19:0], first[39:20], second[19:0]);
        fourth = compress(second[39:20], row[6], row[7]);
        fifth  = compress(third[19:0], third[39:20], fourth[19:0]);
        return compress(fifth[19:0], fifth[39:20], fourth[39:20]);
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
    assign load_op       = op_count != words_in_step && ((step == S_READ && (!rowbuf_op_valid || op_accepted))
                                                 || (step == S_WRITE && !rowbuf_op_valid));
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
    // Tiles of a component are read in raster order, so their index counts up from the
    // component's first tile.
    logic [8:0] tile_index;

    always_ff @(posedge clk) begin
        if (step == S_WAIT) begin
            tile_index <= (component == 2'd0) ? 9'd0 : (component == 2'd1) ? 9'd256 : 9'd320;
        end else if (read_issue) begin
            tile_index <= tile_index + 9'd1;
        end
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
    logic [159:0] a_source;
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
    logic [175:0] a_diff;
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

    // The source and recon stores lie at opposite edges, so both tiles are registered before
    // the difference is taken.
    for (genvar i = 0; i < 16; i++) begin : g_difference
        assign a_diff[11*i +: 11] = {1'b0, a_source[10*i +: 10]} - {1'b0, a_rec[10*i +: 10]};
    end

    always_ff @(posedge tile_clk) begin
        a_rec       <= recon_read_data;
        a_source    <= source_read_data;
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

    // A write is issued only from an idle port, one cycle after the one before was taken, so
    // the write data does not wait for the grant. The writes hide behind the drain.
    always_ff @(posedge clk) begin
        if (load_op) begin
            rowbuf_op_write  <= step == S_WRITE;
            rowbuf_op_word   <= ((component == 2'd0) ? 5'd0 : (component == 2'd1) ? 5'd10 : 5'd15) + {1'b0, op_count};
            op_relative_word <= op_count;
        end
        if (step == S_WRITE && !rowbuf_op_valid) begin
            rowbuf_op_write_data <= line_word;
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
    logic [175:0] class_band_diff;          // copy for the band entries, to halve the fan-out
    logic [43:0]  class_deferred_diff;
    logic [11:0]  class_pair [8];           // sample pairs of the tile
    logic [11:0]  class_deferred_pair [2];  // sample pairs of the deferred row
    logic [15:0]  class_band [16];          // one-hot band of this read, empty for the other read's bands

    clock_gate u_class_gate (
        .clk         (clk),
        .enable      (fire),
        .test_enable (test_enable),
        .gated_clk   (class_clk)
    );

    always_ff @(posedge class_clk) begin
        class_mask      <= edge_mask;
        class_diff      <= b_diff;
        class_band_diff <= b_diff;
        class_component <= b_component;
        class_sweep     <= b_sweep;
        for (int c = 0; c < 4; c++) begin
            class_deferred_diff[11*c +: 11] <= line_diff[0][c];
        end
        for (int p = 0; p < 8; p++) begin
            class_pair[p] <= pair_sum(b_diff[22*p +: 11], b_diff[22*p+11 +: 11]);
        end
        for (int p = 0; p < 2; p++) begin
            class_deferred_pair[p] <= pair_sum(line_diff[0][2*p], line_diff[0][2*p+1]);
        end
        for (int i = 0; i < 16; i++) begin
            class_band[i] <= (b_rec[10*i+9] == b_sweep) ? 16'd1 << b_rec[10*i+5 +: 4] : 16'd0;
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
    // Each entry's sum and count leave in carry-save form, and the accumulator takes both rows.
    logic        sum_clk;
    logic        sum_valid;
    logic        sum_end;
    logic        sum_sweep;
    logic [1:0]  sum_component;
    logic [14:0] tile_sum [ENTRIES];
    logic [13:0] tile_carry [ENTRIES];      // carry row bits 14:1
    logic [4:0]  tile_count_sum [ENTRIES];
    logic [3:0]  tile_count_carry [ENTRIES]; // carry row bits 4:1 of the count
    logic [39:0] tile_rows_next [ENTRIES];

    logic [175:0] edge_values [2];
    logic [11:0]  edge_pairs [2][8];
    logic [15:0]  entry_mask [ENTRIES];
    logic [159:0] entry_rows [ENTRIES];

    assign edge_values[0] = class_diff;
    assign edge_values[1] = {class_diff[131:0], class_deferred_diff};

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            edge_pairs[0][p] = class_pair[p];
            edge_pairs[1][p] = (p < 2) ? class_deferred_pair[p] : class_pair[p-2];
        end
        for (int e = 0; e < 4; e++) begin
            for (int k = 0; k < 4; k++) begin
                for (int i = 0; i < 16; i++) begin
                    entry_mask[4*e+k][i] = class_mask[e][i][k];
                end
            end
        end
        for (int b = 0; b < BANDS; b++) begin
            for (int i = 0; i < 16; i++) begin
                entry_mask[16+b][i] = class_band[i][b];
            end
        end
        for (int n = 0; n < ENTRIES; n++) begin
            for (int p = 0; p < 8; p++) begin
                if (n < 4) begin
                    entry_rows[n][20*p +: 20] = pair_row(entry_mask[n][2*p +: 2], edge_values[0][22*p +: 11],
                                                         edge_values[0][22*p+11 +: 11], edge_pairs[0][p]);
                end else if (n < 16) begin
                    entry_rows[n][20*p +: 20] = pair_row(entry_mask[n][2*p +: 2], edge_values[1][22*p +: 11],
                                                         edge_values[1][22*p+11 +: 11], edge_pairs[1][p]);
                end else begin
                    entry_rows[n][20*p +: 20] = pair_row(entry_mask[n][2*p +: 2], class_band_diff[22*p +: 11],
                                                         class_band_diff[22*p+11 +: 11], class_pair[p]);
                end
            end
        end
    end

    for (genvar n = 0; n < ENTRIES; n++) begin : g_tile_sum
        assign tile_rows_next[n] = reduce_rows(entry_rows[n]);
    end

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (class_valid),
        .test_enable (test_enable),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        for (int n = 0; n < ENTRIES; n++) begin
            tile_sum[n]         <= tile_rows_next[n][14:0];
            tile_carry[n]       <= tile_rows_next[n][34:21];
            tile_count_sum[n]   <= tile_rows_next[n][19:15];
            tile_count_carry[n] <= tile_rows_next[n][39:36];
        end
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
    // Sums and counts are kept in slices of four bits, each with the carry out of the slice
    // below held in a register. The carries are resolved as entry 0 leaves for the head.
    localparam int SLICES = 6;              // of a sum, the last one three bits
    localparam int COUNT_SLICES = 4;        // of a count, the last one a single bit

    logic        edge_clk;
    logic        band_clk;
    logic        shift;
    logic        drain_silent;
    logic [5:0]  drain_index;
    logic [1:0]  drain_component;
    logic        drain_sweep;
    logic        drain_short;
    logic [22:0] accumulated_sum [ENTRIES];
    logic [1:0]  accumulated_carry [ENTRIES][SLICES-1];
    logic [12:0] counted [ENTRIES];
    logic [1:0]  counted_carry [ENTRIES][COUNT_SLICES-1];

    logic        head_valid;
    logic        head_load;

    assign drain_silent = drain_sweep && drain_index < 6'd16;
    assign head_load    = drain_active && !drain_silent && (!head_valid || decision_ready);
    assign shift        = clearing || (drain_active && (drain_silent || head_load));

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
        localparam bit LAST = n == ENTRIES - 1;
        logic        entry_clk;
        logic [22:0] total;
        logic [1:0]  carry [SLICES-1];
        logic [12:0] count;
        logic [1:0]  count_carry [COUNT_SLICES-1];
        logic [23:0] total_row;
        logic [23:0] sum_row;
        logic [23:0] carry_row;
        logic [1:0]  carry_in [SLICES];
        logic [5:0]  slice_total [SLICES];
        logic [15:0] count_row;
        logic [15:0] count_sum_row;
        logic [15:0] count_carry_row;
        logic [1:0]  count_carry_in [COUNT_SLICES];
        logic [5:0]  count_slice_total [COUNT_SLICES];

        if (n < 16) begin : g_edge
            assign entry_clk = edge_clk;
        end else begin : g_band
            assign entry_clk = band_clk;
        end

        assign total_row       = {1'b0, total};
        assign sum_row         = 24'(tile_sum[n]);
        assign carry_row       = 24'({tile_carry[n], 1'b0});
        assign count_row       = {3'd0, count};
        assign count_sum_row   = 16'(tile_count_sum[n]);
        assign count_carry_row = 16'({tile_count_carry[n], 1'b0});

        always_comb begin
            carry_in[0]       = 2'd0;
            count_carry_in[0] = 2'd0;
            for (int k = 1; k < SLICES; k++) begin
                carry_in[k] = carry[k-1];
            end
            for (int k = 1; k < COUNT_SLICES; k++) begin
                count_carry_in[k] = count_carry[k-1];
            end
            for (int k = 0; k < SLICES; k++) begin
                slice_total[k] = 6'(total_row[4*k +: 4]) + 6'(sum_row[4*k +: 4]) + 6'(carry_row[4*k +: 4])
                               + 6'(carry_in[k]);
            end
            for (int k = 0; k < COUNT_SLICES; k++) begin
                count_slice_total[k] = 6'(count_row[4*k +: 4]) + 6'(count_sum_row[4*k +: 4])
                                     + 6'(count_carry_row[4*k +: 4]) + 6'(count_carry_in[k]);
            end
        end

        always_ff @(posedge entry_clk) begin
            if (shift) begin
                total       <= LAST ? 23'd0 : accumulated_sum[NEXT];
                carry       <= LAST ? '{default: 2'd0} : accumulated_carry[NEXT];
                count       <= LAST ? 13'd0 : counted[NEXT];
                count_carry <= LAST ? '{default: 2'd0} : counted_carry[NEXT];
            end else begin
                for (int k = 0; k < SLICES - 1; k++) begin
                    total[4*k +: 4] <= slice_total[k][3:0];
                    carry[k]        <= slice_total[k][5:4];
                end
                total[22:20] <= slice_total[SLICES-1][2:0];
                for (int k = 0; k < COUNT_SLICES - 1; k++) begin
                    count[4*k +: 4] <= count_slice_total[k][3:0];
                    count_carry[k]  <= count_slice_total[k][5:4];
                end
                count[12] <= count_slice_total[COUNT_SLICES-1][0];
            end
        end

        assign accumulated_sum[n]   = total;
        assign accumulated_carry[n] = carry;
        assign counted[n]           = count;
        assign counted_carry[n]     = count_carry;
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
            drain_short     <= active_short;
        end
    end

    // HEAD
    // Entry 0 leaves through a register of its own, which resolves the carries and takes off
    // the tile bias. A tile adds 16,384, so a read of 256, 128, 64 or 32 tiles leaves 2^22,
    // 2^21, 2^20 or 2^19.
    logic        head_clk;
    logic [22:0] bias;
    logic [22:0] pending_carries;
    logic [12:0] pending_count_carries;
    logic [1:0]  head_component;
    logic [4:0]  head_index;
    logic        head_band;
    logic [12:0] head_count;
    logic [22:0] head_sum;

    always_comb begin
        case ({drain_component == 2'd0, drain_short})
            2'b11:   bias = 23'h200000;
            2'b10:   bias = 23'h400000;
            2'b01:   bias = 23'h080000;
            default: bias = 23'h100000;
        endcase
        pending_carries = 23'd0;
        for (int k = 0; k < SLICES - 1; k++) begin
            pending_carries[4*k+4 +: 2] = accumulated_carry[0][k];
        end
        pending_count_carries = 13'd0;
        for (int k = 0; k < COUNT_SLICES - 2; k++) begin
            pending_count_carries[4*k+4 +: 2] = counted_carry[0][k];
        end
        pending_count_carries[12] = counted_carry[0][COUNT_SLICES-2][0];
    end

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (test_enable),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
        end else if (head_load) begin
            head_valid <= 1'b1;
        end else if (decision_ready) begin
            head_valid <= 1'b0;
        end
    end

    always_ff @(posedge head_clk) begin
        head_component <= drain_component;
        head_band      <= drain_index >= 6'd16;
        head_index     <= (drain_index >= 6'd16) ? {drain_sweep, drain_index[3:0]} : drain_index[4:0];
        head_count     <= counted[0] + pending_count_carries;
        head_sum       <= accumulated_sum[0] + pending_carries - bias;
    end

    assign stats_valid     = head_valid;
    assign stats_component = head_component;
    assign stats_is_band   = head_band;
    assign stats_index     = head_index;
    assign stats_count     = head_count;
    assign stats_sum       = head_sum;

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
