// Top line, left column and corner samples of one component around the units of the current CTU.
module reference_lines #(
    parameter  bit LUMA      = 1'b1,
    localparam int SAMPLES   = LUMA ? 64 : 32,
    localparam int TOP_BITS  = SAMPLES * 15,       // 1.5 CTB widths of 10-bit samples
    localparam int LEFT_BITS = SAMPLES * 10
) (
    input  logic                 clk,
    input  logic                 test_enable,

    // ROW-BUFFER PREFETCH
    input  logic                 fetch_a_write,     // a word of this component on port A
    input  logic [3:0]           fetch_a_word,      // word index inside the component
    input  logic [63:0]          fetch_a_data,
    input  logic                 fetch_b_write,
    input  logic [3:0]           fetch_b_word,
    input  logic [63:0]          fetch_b_data,
    input  logic                 copy_above_right,  // previous CTU's bottom line into the above-right part
    input  logic                 copy_corners,      // border corners from the top line and left column

    // RECONSTRUCTED TILES
    input  logic                 tile_valid,
    input  logic [3:0]           tile_x,
    input  logic [3:0]           tile_y,
    input  logic [159:0]         tile_data,
    input  logic                 draining,          // tiles still belong to the previous CTU
    input  logic                 narrow,            // one-CTU-wide picture
    input  logic                 small_units,       // chroma units of one tile (4x4)

    input  logic [9:0]           ctu_corner,

    output wire  [TOP_BITS-1:0]  top,
    output wire  [LEFT_BITS-1:0] left,
    output wire  [639:0]         corners            // entry 8*j+i is the corner above-left of grid cell (i, j)
);

    localparam int GRID      = SAMPLES / 8;         // samples per corner grid step
    localparam int LAST_TILE = SAMPLES / 4 - 1;
    localparam int NEAR_BITS = SAMPLES * 10;
    localparam int FAR_BITS  = SAMPLES * 5;

    // Tiles write 40-bit groups and the prefetch 64-bit words. Each register segment lies inside one
    // of each, so a segment is always written whole and needs no hold path.
    function automatic int segment_start(int index, int width);
        int count;
        int result;
        count  = 0;
        result = width;
        for (int position = 0; position < width; position += 8) begin
            if (position % 40 == 0 || position % 64 == 0) begin
                if (count == index) begin
                    result = position;
                end
                count++;
            end
        end
        return result;
    endfunction

    function automatic int segment_count(int width);
        int count;
        count = 0;
        for (int position = 0; position < width; position += 8) begin
            if (position % 40 == 0 || position % 64 == 0) begin
                count++;
            end
        end
        return count;
    endfunction

    localparam int NEAR_SEGMENTS = segment_count(NEAR_BITS);
    localparam int FAR_SEGMENTS  = segment_count(FAR_BITS);

    // TILE WRITE ENABLES
    // Units of 8x8 and more end their columns on odd tile rows and their rows on odd tile
    // columns, so only those tiles write the lines, and the 8x8 return order (3, then 1 or 2,
    // then 0) never lets an inner tile overwrite an edge. Chroma units of one tile write always.
    logic                 tile_writes_top;
    logic                 tile_writes_left;
    logic                 tile_writes_corner;
    logic [3:0]           corner_i;
    logic [3:0]           corner_j;
    logic [SAMPLES/4-1:0] top_tile_write;
    logic [SAMPLES/4-1:0] left_tile_write;

    // Tiles that arrive during the prefetch come from the previous CTU's last 8x8 unit. Their
    // bottom rows must not overwrite the prefetched line unless the picture is one CTU wide.
    assign tile_writes_top    = tile_valid && ((!LUMA && small_units) || tile_y[0]) && (!draining || narrow);
    assign tile_writes_left   = tile_valid && ((!LUMA && small_units) || tile_x[0]);
    assign tile_writes_corner = tile_valid && (!LUMA || (tile_x[0] && tile_y[0]))
                             && tile_x != 4'(LAST_TILE) && tile_y != 4'(LAST_TILE);
    assign corner_i           = LUMA ? {1'b0, tile_x[3:1]} + 4'd1 : tile_x + 4'd1;
    assign corner_j           = LUMA ? {1'b0, tile_y[3:1]} + 4'd1 : tile_y + 4'd1;

    always_comb begin
        for (int t = 0; t < SAMPLES / 4; t++) begin
            top_tile_write[t]  = tile_writes_top && tile_x == 4'(t);
            left_tile_write[t] = tile_writes_left && tile_y == 4'(t);
        end
    end

    // TOP LINE ABOVE THE CTU
    for (genvar s = 0; s < NEAR_SEGMENTS; s++) begin : g_near
        localparam int LOW  = segment_start(s, NEAR_BITS);
        localparam int HIGH = segment_start(s + 1, NEAR_BITS);
        localparam int TILE = LOW / 40;
        localparam int WORD = LOW / 64;

        logic                  fetch_write;
        logic                  gated_clk;
        logic [HIGH-LOW-1:0]   value;

        assign fetch_write = fetch_a_write && fetch_a_word == 4'(WORD);

        clock_gate u_gate (
            .clk         (clk),
            .enable      (fetch_write || top_tile_write[TILE]),
            .test_enable (test_enable),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            if (fetch_write) begin
                value <= fetch_a_data[LOW%64 +: HIGH-LOW];
            end else begin
                value <= tile_data[120 + LOW%40 +: HIGH-LOW];
            end
        end

        assign top[HIGH-1:LOW] = value;
    end

    // ABOVE-RIGHT LINE
    for (genvar s = 0; s < FAR_SEGMENTS; s++) begin : g_far
        localparam int LOW  = segment_start(s, FAR_BITS);
        localparam int HIGH = segment_start(s + 1, FAR_BITS);
        localparam int WORD = LOW / 64;

        logic                  fetch_write;
        logic                  gated_clk;
        logic [HIGH-LOW-1:0]   value;

        assign fetch_write = fetch_b_write && fetch_b_word == 4'(WORD);

        clock_gate u_gate (
            .clk         (clk),
            .enable      (fetch_write || copy_above_right),
            .test_enable (test_enable),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            if (fetch_write) begin
                value <= fetch_b_data[LOW%64 +: HIGH-LOW];
            end else begin
                value <= top[HIGH-1:LOW];
            end
        end

        assign top[NEAR_BITS+HIGH-1:NEAR_BITS+LOW] = value;
    end

    // LEFT COLUMN
    // Between CTUs it holds the previous CTU's right column, which is this CTU's left neighbour.
    for (genvar t = 0; t < SAMPLES / 4; t++) begin : g_left
        logic        gated_clk;
        logic [39:0] value;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (left_tile_write[t]),
            .test_enable (test_enable),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            for (int r = 0; r < 4; r++) begin
                value[10*r +: 10] <= tile_data[10*(4*r+3) +: 10];
            end
        end

        assign left[40*t +: 40] = value;
    end

    // BORDER CORNERS
    logic        border_clk;
    logic [9:0]  border_top  [1:7];
    logic [9:0]  border_left [1:7];

    clock_gate u_border_gate (
        .clk         (clk),
        .enable      (copy_corners),
        .test_enable (test_enable),
        .gated_clk   (border_clk)
    );

    always_ff @(posedge border_clk) begin
        for (int g = 1; g < 8; g++) begin
            border_top[g]  <= top[10*(GRID*g-1) +: 10];
            border_left[g] <= left[10*(GRID*g-1) +: 10];
        end
    end

    assign corners[9:0] = ctu_corner;

    for (genvar g = 1; g < 8; g++) begin : g_border
        assign corners[10*g +: 10]     = border_top[g];
        assign corners[10*(8*g) +: 10] = border_left[g];
    end

    // INNER CORNERS
    // The bottom-right sample of the tile above-left of each grid point, kept until a unit starts there.
    for (genvar j = 1; j < 8; j++) begin : g_corner_row
        for (genvar i = 1; i < 8; i++) begin : g_corner
            logic       gated_clk;
            logic [9:0] value;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (tile_writes_corner && corner_i == 4'(i) && corner_j == 4'(j)),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always_ff @(posedge gated_clk) begin
                value <= tile_data[159:150];
            end

            assign corners[10*(8*j+i) +: 10] = value;
        end
    end

endmodule
