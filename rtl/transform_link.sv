// Transform link: residual output, unit tags, held predictions, return check and reconstruction.
module transform_link (
    input  logic         clk,
    input  logic         reset,
    input  logic         test_enable,

    // SENDS, one cycle ahead of the port
    input  logic         send_valid,
    input  logic [1:0]   send_source,      // predictor 0, 8x8 winner 1, chroma hold 2
    input  logic [3:0]   send_from_winner, // send_source decoded, one copy per four lanes
    input  logic [3:0]   send_from_hold,
    input  logic [3:0]   send_from_pred,
    input  logic         send_last,
    input  logic [1:0]   send_component,
    input  logic [1:0]   send_size,        // tag size code
    input  logic         send_order,
    input  logic [3:0]   send_x,           // unit position in tiles of its component
    input  logic [3:0]   send_y,
    input  logic         send_half,
    input  logic         send_ctu_last,    // the CTU's last Cr unit
    input  logic [159:0] source_data,
    input  logic [159:0] pred_data,

    // HELD PREDICTIONS
    input  logic         candidate_fill,
    input  logic [1:0]   candidate_index,
    input  logic [1:0]   winner,
    input  logic [15:0]  winner_select,    // one-hot winner, one copy per four lanes
    input  logic         late_three,       // candidate 3 wins in this cycle
    input  logic         chroma_fill,
    input  logic [1:0]   chroma_size,

    // TRANSFORM NEIGHBOR
    output logic         xfm_res_valid,
    output logic [7:0]   xfm_res_tag,
    output logic [175:0] xfm_res_data,
    input  logic         xfm_rec_valid,
    input  logic [7:0]   xfm_rec_tag,
    input  logic [175:0] xfm_rec_data,

    // RECONSTRUCTED TILES
    output logic         recon_valid,
    output logic [1:0]   recon_component,
    output logic [3:0]   recon_x,
    output logic [3:0]   recon_y,
    output logic [159:0] recon_data,
    output logic         recon_write_valid,
    output logic         recon_write_half,
    output logic [8:0]   recon_write_tile,
    output logic [159:0] recon_write_data,
    output logic         ctu_written,
    output logic         ctu_written_half,

    // STATUS
    output logic         tag_error_event,
    output logic [7:0]   tag_error_expected,
    output logic [7:0]   tag_error_received
);

    localparam logic [1:0] SOURCE_WINNER    = 2'd1;
    localparam logic [1:0] SOURCE_HOLD      = 2'd2;
    localparam int         FIFO_DEPTH       = 4;
    localparam int         NEIGHBOR_CYCLES  = 10;

    typedef struct packed {
        logic [7:0] tag;
        logic [1:0] component;
        logic [1:0] size;
        logic       luma8;
        logic       order;
        logic [3:0] x;
        logic [3:0] y;
        logic       half;
        logic       ctu_last;
    } unit_t;

    function automatic logic [1:0] return_quad(input logic order, input logic [1:0] index);
        case (index)
            2'd0:    return 2'd3;
            2'd1:    return order ? 2'd2 : 2'd1;
            2'd2:    return 2'd0;
            default: return order ? 2'd1 : 2'd2;
        endcase
    endfunction

    // Row and column of a returned beat in its unit. The neighbor knows a unit by its tag
    // alone, so every 8x8 unit, Cb and Cr included, returns in an 8x8 order.
    function automatic logic [5:0] returned_tile(input logic order, input logic [1:0] size,
                                                 input logic [5:0] index);
        logic [1:0] quad;
        quad = return_quad(order, index[1:0]);
        case (size)
            2'd0:    return 6'd0;
            2'd1:    return {2'b00, quad[1], 2'b00, quad[0]};
            2'd2:    return {1'b0, index[3:2], 1'b0, index[1:0]};
            default: return index;
        endcase
    endfunction

    function automatic logic [5:0] last_index(input logic [1:0] size);
        case (size)
            2'd0:    return 6'd0;
            2'd1:    return 6'd3;
            2'd2:    return 6'd15;
            default: return 6'd63;
        endcase
    endfunction

    // HELD PREDICTIONS
    logic         winner_send;
    logic         chroma_send;
    logic         chroma_recon;
    logic [1:0]   luma_tile;
    logic [159:0] candidate_head [4];
    logic [159:0] luma_pred;
    logic [159:0] chroma_send_pred;
    logic [159:0] chroma_recon_pred;

    link_prediction_hold u_prediction_hold (
        .clk               (clk),
        .reset             (reset),
        .test_enable       (test_enable),
        .pred_data         (pred_data),
        .candidate_fill    (candidate_fill),
        .candidate_index   (candidate_index),
        .candidate_send    (winner_send),
        .winner            (winner),
        .luma_tile         (luma_tile),
        .candidate_head    (candidate_head),
        .luma_pred         (luma_pred),
        .chroma_fill       (chroma_fill),
        .chroma_size       (chroma_size),
        .chroma_send       (chroma_send),
        .chroma_recon      (chroma_recon),
        .chroma_send_pred  (chroma_send_pred),
        .chroma_recon_pred (chroma_recon_pred)
    );

    // SEND PATH
    // The last 8x8 candidate's comparison ends late in its cycle, so the residuals of both
    // contenders are formed beforehand and it only picks one. Both are kept, or synthesis
    // shares one subtractor and puts the late select in front of it.
    logic         luma8_send;
    logic [4:0]   unit_number;
    logic [7:0]   send_tag;
    logic [159:0] winner_head;
    logic [159:0] send_pred;
    logic [15:0]  late_lane;
    (* keep *) logic [175:0] residual;
    (* keep *) logic [175:0] residual_three;
    logic         send_clk;

    assign luma8_send  = send_component == 2'd0 && send_size == 2'd1;
    assign send_tag    = {send_size, send_order && luma8_send, unit_number};
    assign winner_send = send_valid && send_source == SOURCE_WINNER;
    assign chroma_send = send_valid && send_source == SOURCE_HOLD;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            winner_head[10*i +: 10] = '0;
            for (int c = 0; c < 4; c++) begin
                winner_head[10*i +: 10] = winner_head[10*i +: 10]
                                        | (candidate_head[c][10*i +: 10] & {10{winner_select[4*(i/4)+c]}});
            end
            send_pred[10*i +: 10] = (winner_head[10*i +: 10] & {10{send_from_winner[i/4]}})
                                  | (chroma_send_pred[10*i +: 10] & {10{send_from_hold[i/4]}})
                                  | (pred_data[10*i +: 10] & {10{send_from_pred[i/4]}});
            late_lane[i]          = send_from_winner[i/4] && late_three;
        end
    end

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            residual[11*i +: 11]       = {1'b0, source_data[10*i +: 10]} - {1'b0, send_pred[10*i +: 10]};
            residual_three[11*i +: 11] = {1'b0, source_data[10*i +: 10]} - {1'b0, candidate_head[3][10*i +: 10]};
        end
    end

    clock_gate u_send_gate (
        .clk         (clk),
        .enable      (send_valid),
        .test_enable (test_enable),
        .gated_clk   (send_clk)
    );

    always_ff @(posedge send_clk) begin
        for (int i = 0; i < 16; i++) begin
            xfm_res_data[11*i +: 11] <= late_lane[i] ? residual_three[11*i +: 11] : residual[11*i +: 11];
        end
    end

    // The tag is a control output, so it is known from reset on.
    always_ff @(posedge clk) begin
        if (reset) begin
            xfm_res_valid <= 1'b0;
            xfm_res_tag   <= '0;
            unit_number   <= '0;
        end else begin
            xfm_res_valid <= send_valid;
            if (send_valid) begin
                xfm_res_tag <= send_tag;
            end
            if (send_valid && send_last) begin
                unit_number <= unit_number + 5'd1;
            end
        end
    end

    // RETURN QUEUE
    // A unit's first beat returns 10 cycles after its last one left, so a marker travels that
    // far and then starts the unit at the head of the queue.
    unit_t                       queue [FIFO_DEPTH];
    logic [1:0]                  queue_write;
    logic [1:0]                  queue_read;
    logic [NEIGHBOR_CYCLES-1:0]  marker;
    unit_t                       pushed;

    assign pushed = '{tag: send_tag, component: send_component, size: send_size, luma8: luma8_send,
                      order: send_order && luma8_send, x: send_x, y: send_y, half: send_half,
                      ctu_last: send_ctu_last};

    always_ff @(posedge clk) begin
        if (send_valid && send_last) begin
            queue[queue_write] <= pushed;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            queue_write <= '0;
            queue_read  <= '0;
            marker      <= '0;
        end else begin
            marker <= {marker[NEIGHBOR_CYCLES-2:0], send_valid && send_last};
            if (send_valid && send_last) begin
                queue_write <= queue_write + 2'd1;
            end
            if (marker[NEIGHBOR_CYCLES-1]) begin
                queue_read <= queue_read + 2'd1;
            end
        end
    end

    // EXPECTED RETURNS
    logic        expect_valid;          // a returned beat is due on the port this cycle
    logic [5:0]  expect_index;
    unit_t       expect_unit;

    always_ff @(posedge clk) begin
        if (reset) begin
            expect_valid <= 1'b0;
            expect_index <= '0;
        end else if (marker[NEIGHBOR_CYCLES-1]) begin
            expect_valid <= 1'b1;
            expect_index <= '0;
        end else if (expect_valid) begin
            if (expect_index == last_index(expect_unit.size)) begin
                expect_valid <= 1'b0;
            end else begin
                expect_index <= expect_index + 6'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (marker[NEIGHBOR_CYCLES-1]) begin
            expect_unit <= queue[queue_read];
        end
    end

    // INPUT REGISTER
    logic         rec_clk;
    logic         rec_valid_q;
    logic [7:0]   rec_tag_q;
    logic [175:0] rec_data_q;
    logic         check_valid;
    logic [5:0]   check_index;
    unit_t        check_unit;

    clock_gate u_rec_gate (
        .clk         (clk),
        .enable      (expect_valid),
        .test_enable (test_enable),
        .gated_clk   (rec_clk)
    );

    always_ff @(posedge rec_clk) begin
        rec_data_q  <= xfm_rec_data;
        check_index <= expect_index;
        check_unit  <= expect_unit;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            rec_valid_q <= 1'b0;
            check_valid <= 1'b0;
        end else begin
            rec_valid_q <= xfm_rec_valid;
            check_valid <= expect_valid;
        end
    end

    always_ff @(posedge clk) begin
        rec_tag_q <= xfm_rec_tag;
    end

    // HELD PREDICTION
    // The held tile for the beat due now (the 8x8 winner's or a chroma one), registered
    // beside the input register, and which of the two predictions the beat takes.
    logic [159:0] held_pred;
    logic [3:0]   recon_from_held;      // one copy per four lanes

    assign luma_tile    = return_quad(expect_unit.order, expect_index[1:0]);
    assign chroma_recon = expect_valid && expect_unit.component != 2'd0;

    always_ff @(posedge rec_clk) begin
        held_pred       <= expect_unit.component == 2'd0 ? luma_pred : chroma_recon_pred;
        recon_from_held <= {4{expect_unit.component != 2'd0 || expect_unit.luma8}};
    end

    // RECONSTRUCTION
    logic [159:0] recon_pred;
    logic [159:0] reconstructed;
    logic [5:0]   check_tile;
    logic [3:0]   tile_x;
    logic [3:0]   tile_y;
    logic         recon_clk;
    logic         tag_mismatch;

    assign check_tile   = returned_tile(check_unit.order, check_unit.size, check_index);
    assign tile_x       = check_unit.x + {1'b0, check_tile[2:0]};
    assign tile_y       = check_unit.y + {1'b0, check_tile[5:3]};
    assign tag_mismatch = check_valid && (!rec_valid_q || rec_tag_q != check_unit.tag);

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            logic signed [11:0] value;
            recon_pred[10*i +: 10] = recon_from_held[i/4] ? held_pred[10*i +: 10] : pred_data[10*i +: 10];
            value = signed'({2'b00, recon_pred[10*i +: 10]}) + 12'(signed'(rec_data_q[11*i +: 11]));
            if (value < 0) begin
                reconstructed[10*i +: 10] = '0;
            end else if (value > 12'sd1023) begin
                reconstructed[10*i +: 10] = 10'd1023;
            end else begin
                reconstructed[10*i +: 10] = value[9:0];
            end
        end
    end

    clock_gate u_recon_gate (
        .clk         (clk),
        .enable      (check_valid),
        .test_enable (test_enable),
        .gated_clk   (recon_clk)
    );

    always_ff @(posedge recon_clk) begin
        recon_data       <= reconstructed;
        recon_component  <= check_unit.component;
        recon_x          <= tile_x;
        recon_y          <= tile_y;
        recon_write_half <= check_unit.half;
        recon_write_tile <= check_unit.component == 2'd0
                          ? {1'b0, tile_y, tile_x}
                          : {1'b1, 1'b0, check_unit.component == 2'd2, tile_y[2:0], tile_x[2:0]};
    end

    assign recon_write_valid = recon_valid;
    assign recon_write_data  = recon_data;

    always_ff @(posedge clk) begin
        if (reset) begin
            recon_valid      <= 1'b0;
            ctu_written      <= 1'b0;
            tag_error_event  <= 1'b0;
        end else begin
            recon_valid      <= check_valid;
            ctu_written      <= check_valid && check_unit.ctu_last
                             && check_index == last_index(check_unit.size);
            tag_error_event  <= tag_mismatch;
        end
    end

    always_ff @(posedge clk) begin
        if (check_valid) begin
            ctu_written_half <= check_unit.half;
        end
        if (tag_mismatch) begin
            tag_error_expected <= check_unit.tag;
            tag_error_received <= rec_tag_q;
        end
    end

endmodule
