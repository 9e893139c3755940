// Held predictions: the four 8x8 candidates of a unit and the chroma of a luma unit.
module link_prediction_hold (
    input  logic         clk,
    input  logic         reset,
    input  logic         test_enable,
    input  logic [159:0] pred_data,

    // 8x8 CANDIDATES
    input  logic         candidate_fill,    // pred_data holds the next tile of a candidate
    input  logic [1:0]   candidate_index,
    input  logic         candidate_send,    // winner tile to the link, candidate rings rotate
    input  logic [1:0]   winner,
    input  logic [1:0]   luma_tile,         // tile of the winner for its reconstruction
    output logic [159:0] candidate_head [4],
    output logic [159:0] luma_pred,

    // CHROMA
    input  logic         chroma_fill,       // pred_data holds the next chroma tile
    input  logic [1:0]   chroma_size,       // size code of the luma unit
    input  logic         chroma_send,
    input  logic         chroma_recon,
    output logic [159:0] chroma_send_pred,
    output logic [159:0] chroma_recon_pred
);

    // One chain of 32 tiles serves as four candidate rings of four (entries 4c to 4c+3) and
    // a chroma ring of 2 (entries 16 and 17, 8x8 units), 8 (entries 0 to 7, 16x16) or 32
    // tiles (32x32). The uses never meet in time. Every fill, send and reconstruction read
    // moves its ring one place, and the head comes back round to the tail, so a candidate
    // ring is back in tile order after its four sent tiles. For 32x32 units the sends and
    // the reconstruction overlap and move the ring once a cycle together: the reconstruction
    // then lags the sends by 26 tiles, which is entry 6. The 8x8 Cb and Cr units of a 16x16
    // unit return their tiles in the order 3, 1, 0, 2, found at entries 3, 0, 6 and 7.
    localparam logic [1:0] SIZE_8  = 2'd1;
    localparam logic [1:0] SIZE_16 = 2'd2;

    logic [159:0] entry [32];
    logic [1:0]   ring_size;
    logic [3:0]   send_near;           // an 8x8 unit's ring, one copy per four lanes
    logic [1:0]   size_now;
    logic [1:0]   recon_count;
    logic         chroma_move;
    logic         chroma_short;
    logic         chroma_middle;
    logic         chroma_long;
    logic [159:0] chroma_tail;

    always_ff @(posedge clk) begin
        if (reset) begin
            ring_size   <= SIZE_8;
            send_near   <= 4'b1111;
            recon_count <= '0;
        end else if (chroma_fill) begin
            ring_size   <= chroma_size;
            send_near   <= {4{chroma_size == SIZE_8}};
            recon_count <= '0;
        end else if (chroma_recon) begin
            recon_count <= recon_count + 2'd1;
        end
    end

    assign size_now      = chroma_fill ? chroma_size : ring_size;
    assign chroma_move   = chroma_fill || chroma_send || chroma_recon;
    assign chroma_short  = size_now == SIZE_8;
    assign chroma_middle = size_now == SIZE_16;
    assign chroma_long   = !chroma_short && !chroma_middle;

    // CANDIDATE RINGS, ENTRIES 0 TO 15
    for (genvar c = 0; c < 4; c++) begin : g_candidate
        logic         fill;
        logic         move;
        logic         ring_clk;
        logic [159:0] tail;
        logic [159:0] ring [4];

        assign fill = candidate_fill && candidate_index == 2'(c);
        assign move = fill || candidate_send || (chroma_move && (chroma_long || (chroma_middle && c < 2)));

        always_comb begin
            if (chroma_move && (chroma_long || (chroma_middle && c == 0))) begin
                tail = entry[4*c+4];
            end else if (chroma_move && chroma_middle) begin
                tail = chroma_tail;
            end else begin
                tail = fill ? pred_data : ring[0];
            end
        end

        clock_gate u_ring_gate (
            .clk         (clk),
            .enable      (move),
            .test_enable (test_enable),
            .gated_clk   (ring_clk)
        );

        always_ff @(posedge ring_clk) begin
            ring[0] <= ring[1];
            ring[1] <= ring[2];
            ring[2] <= ring[3];
            ring[3] <= tail;
        end

        for (genvar k = 0; k < 4; k++) begin : g_entry
            assign entry[4*c+k] = ring[k];
        end

        assign candidate_head[c] = ring[0];
    end

    // CHROMA ENTRIES 16 TO 31
    logic         near_clk;
    logic         far_clk;
    logic [159:0] near [2];
    logic [159:0] far [14];

    assign chroma_tail = chroma_fill ? pred_data : chroma_short ? entry[16] : entry[0];

    clock_gate u_near_gate (
        .clk         (clk),
        .enable      (chroma_move && (chroma_short || chroma_long)),
        .test_enable (test_enable),
        .gated_clk   (near_clk)
    );

    clock_gate u_far_gate (
        .clk         (clk),
        .enable      (chroma_move && chroma_long),
        .test_enable (test_enable),
        .gated_clk   (far_clk)
    );

    always_ff @(posedge near_clk) begin
        near[0] <= near[1];
        near[1] <= chroma_short ? chroma_tail : far[0];
    end

    always_ff @(posedge far_clk) begin
        for (int k = 0; k < 13; k++) begin
            far[k] <= far[k+1];
        end
        far[13] <= chroma_tail;
    end

    for (genvar k = 0; k < 2; k++) begin : g_near
        assign entry[16+k] = near[k];
    end

    for (genvar k = 0; k < 14; k++) begin : g_far
        assign entry[18+k] = far[k];
    end

    // READS
    // A chroma send never meets a fill, so the registered ring size steers it.
    assign luma_pred = entry[{1'b0, winner, luma_tile}];

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            chroma_send_pred[10*i +: 10] = send_near[i/4] ? entry[16][10*i +: 10] : entry[0][10*i +: 10];
        end
    end

    always_comb begin
        if (chroma_short) begin
            chroma_recon_pred = entry[16];
        end else if (chroma_long) begin
            chroma_recon_pred = entry[6];
        end else begin
            case (recon_count)
                2'd0:    chroma_recon_pred = entry[3];
                2'd1:    chroma_recon_pred = entry[0];
                2'd2:    chroma_recon_pred = entry[6];
                default: chroma_recon_pred = entry[7];
            endcase
        end
    end

endmodule
