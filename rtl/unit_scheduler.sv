// Unit scheduler: CTU start, store halves, configuration records and the timetable of every unit.
module unit_scheduler (
    input  logic         clk,
    input  logic         reset,
    input  logic         test_enable,

    // CONFIGURATION
    input  logic         config_ready,
    input  logic [15:0]  config_lambda,
    input  logic [15:0]  config_mode_cost,
    input  logic         config_sao_luma,
    input  logic         config_sao_chroma,
    input  logic [6:0]   config_pic_width,
    input  logic [7:0]   config_pic_height32,

    // STORE HALVES
    input  logic         ctu_received,
    output logic [1:0]   half_free,
    input  logic         pass_done,

    // MODE MAPPER
    input  logic         units_ready,
    output logic         unit_advance,
    input  logic         unit_valid,
    input  logic [2:0]   unit_x8,
    input  logic [2:0]   unit_y8,
    input  logic [1:0]   unit_size,
    input  logic         unit_two_candidates,
    input  logic [23:0]  unit_candidates,
    input  logic         next_valid,
    input  logic [2:0]   next_x8,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]   next_y8,          // only its top bit, for short CTUs
    /* verilator lint_on UNUSEDSIGNAL */

    // REFERENCE BUILDER AND PREDICTOR
    output logic         ctu_start,
    output logic [6:0]   ctu_x,
    output logic [6:0]   ctu_y,
    output logic [6:0]   ctu_pic_width,
    output logic         ctu_short,
    output logic         build_valid,
    output logic [1:0]   build_component,
    output logic [3:0]   build_x,
    output logic [3:0]   build_y,
    output logic [1:0]   build_size,
    output logic         beat_valid,
    output logic [1:0]   beat_component,
    output logic [5:0]   beat_mode,
    output logic [5:0]   beat_tile,
    input  logic         pred_valid,
    input  logic [159:0] pred_data,

    // SOURCE STORE
    output logic         source_read_valid,
    output logic         source_read_half,
    output logic [8:0]   source_read_tile,
    input  logic [159:0] source_read_data,

    // TRANSFORM LINK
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

    // STATUS
    output logic         tag_error_event,
    output logic [7:0]   tag_error_expected,
    output logic [7:0]   tag_error_received,

    // OFFSET PASS
    input  logic [9:0]   corner_luma,
    input  logic [9:0]   corner_cb,
    input  logic [9:0]   corner_cr,
    output logic         ctu_done,
    output logic         record_half,
    output logic [6:0]   record_ctu_x,
    output logic [6:0]   record_ctu_y,
    output logic [6:0]   record_pic_width,
    output logic         record_short,
    output logic [15:0]  record_lambda,
    output logic         record_sao_luma,
    output logic         record_sao_chroma,
    output logic [9:0]   record_corner_luma,
    output logic [9:0]   record_corner_cb,
    output logic [9:0]   record_corner_cr,
    output logic         unit_word_valid,
    output logic         unit_word_half,
    output logic [13:0]  unit_word_data
);

    localparam logic [1:0] HALF_FREE = 2'd0;
    localparam logic [1:0] HALF_FULL = 2'd1;
    localparam logic [1:0] HALF_BUSY = 2'd2;

    localparam logic [1:0] COMPONENT_LUMA = 2'd0;
    localparam logic [1:0] COMPONENT_CB   = 2'd1;
    localparam logic [1:0] COMPONENT_CR   = 2'd2;

    localparam logic [1:0] SIZE_8  = 2'd1;
    localparam logic [1:0] SIZE_16 = 2'd2;

    // Cost kinds, as hadamard_cost takes them
    localparam logic [1:0] KIND_SOURCE = 2'd0;
    localparam logic [1:0] KIND_SMALL  = 2'd1;
    localparam logic [1:0] KIND_LARGE  = 2'd2;

    // Link sources, as transform_link takes them
    localparam logic [1:0] SOURCE_PREDICTOR = 2'd0;
    localparam logic [1:0] SOURCE_WINNER    = 2'd1;
    localparam logic [1:0] SOURCE_HOLD      = 2'd2;

    // CTU start to the first unit's timetable, and to the corner samples
    localparam logic [4:0] FIRST_UNIT_LATCH = 5'd20;
    localparam logic [4:0] CORNER_LATCH     = 5'd23;

    // CTU START
    logic [1:0] half_state [2];
    logic       receive_half;
    logic       start_half;
    logic       pass_half;
    logic       previous_released;       // the CTU before has released its last unit
    logic       start_source;
    logic [1:0] half_next [2];
    logic       receive_next;
    logic       start_next;
    logic       start_full;              // the half to start next is full
    logic       receive_at_start;        // the half to receive next is the one to start next

    logic [6:0] next_x;
    logic [6:0] next_y;
    logic       next_first;              // next CTU starts a picture
    logic [6:0] picture_width;
    logic [6:0] last_column;             // of the picture in progress
    logic [6:0] last_row;
    logic       short_rows;              // its last CTU row is short
    logic [6:0] width_now;
    logic [6:0] last_column_now;
    logic [6:0] last_row_now;
    logic       short_now;
    logic       row_end;
    logic       picture_end;

    // The state of the half to start is kept in two flags, since ctu_start steers the row-buffer
    // prefetch in the same cycle.
    assign start_source = start_full || (ctu_received && receive_at_start);
    assign ctu_start    = !reset && config_ready && units_ready && previous_released && start_source;

    // A picture's size comes from the configuration at its first CTU and is kept as its
    // last column and row from then on.
    assign width_now       = next_first ? config_pic_width : picture_width;
    assign last_column_now = next_first ? config_pic_width - 7'd1 : last_column;
    assign last_row_now    = next_first ? 7'((config_pic_height32 - 8'd1) >> 1) : last_row;
    assign short_now       = next_first ? config_pic_height32 == 8'd1 : short_rows && next_y == last_row;
    assign row_end         = next_x == last_column_now;
    assign picture_end     = row_end && next_y == last_row_now;

    assign ctu_x         = next_x;
    assign ctu_y         = next_y;
    assign ctu_pic_width = width_now;
    assign ctu_short     = short_now;

    always_comb begin
        half_next    = half_state;
        receive_next = receive_half;
        start_next   = start_half;
        if (ctu_received) begin
            half_next[receive_half] = HALF_FULL;
            receive_next            = !receive_half;
        end
        if (pass_done) begin
            half_next[pass_half] = HALF_FREE;
        end
        if (ctu_start) begin
            half_next[start_half] = HALF_BUSY;
            start_next            = !start_half;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            half_state[0]     <= HALF_FREE;
            half_state[1]     <= HALF_FREE;
            receive_half      <= 1'b0;
            start_half        <= 1'b0;
            pass_half         <= 1'b0;
            start_full        <= 1'b0;
            receive_at_start  <= 1'b1;
            next_x            <= '0;
            next_y            <= '0;
            next_first        <= 1'b1;
        end else begin
            half_state       <= half_next;
            receive_half     <= receive_next;
            start_half       <= start_next;
            start_full       <= half_next[start_next] == HALF_FULL;
            receive_at_start <= receive_next == start_next;
            if (pass_done) begin
                pass_half <= !pass_half;
            end
            if (ctu_start) begin
                next_x     <= row_end ? 7'd0 : next_x + 7'd1;
                next_y     <= picture_end ? 7'd0 : row_end ? next_y + 7'd1 : next_y;
                next_first <= picture_end;
            end
        end
    end

    assign half_free[0] = half_state[0] == HALF_FREE;
    assign half_free[1] = half_state[1] == HALF_FREE;

    // CONFIGURATION RECORDS
    // One record for each store half, since a CTU's pass can start after the next CTU has.
    logic [6:0]  record_x [2];
    logic [6:0]  record_y [2];
    logic [6:0]  record_width [2];
    logic        record_short_flag [2];
    logic [15:0] record_lambda_value [2];
    logic        record_luma_enable [2];
    logic        record_chroma_enable [2];
    logic [9:0]  record_corner [2][3];
    logic [15:0] mode_cost;
    logic        current_half;
    logic        current_short;
    logic [4:0]  ctu_timer;               // j in cycle S+j, 0 when idle

    always_ff @(posedge clk) begin
        if (ctu_start) begin
            if (next_first) begin
                picture_width <= config_pic_width;
                last_column   <= config_pic_width - 7'd1;
                last_row      <= last_row_now;
                short_rows    <= config_pic_height32[0];
            end
            record_x[start_half]             <= next_x;
            record_y[start_half]             <= next_y;
            record_width[start_half]         <= width_now;
            record_short_flag[start_half]    <= short_now;
            record_lambda_value[start_half]  <= config_lambda;
            record_luma_enable[start_half]   <= config_sao_luma;
            record_chroma_enable[start_half] <= config_sao_chroma;
            mode_cost                        <= config_mode_cost;
            current_half                     <= start_half;
            current_short                    <= short_now;
        end
        if (ctu_timer == CORNER_LATCH) begin
            record_corner[current_half][0] <= corner_luma;
            record_corner[current_half][1] <= corner_cb;
            record_corner[current_half][2] <= corner_cr;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            ctu_timer <= '0;
        end else if (ctu_start) begin
            ctu_timer <= 5'd1;
        end else if (ctu_timer == CORNER_LATCH) begin
            ctu_timer <= '0;
        end else if (ctu_timer != 5'd0) begin
            ctu_timer <= ctu_timer + 5'd1;
        end
    end

    // UNIT SEQUENCE
    // step holds the unit's step number of the coming cycle: step 0 is the unit's start
    // (the release of the unit before, or S+21), step 1 the cycle after. Events are decoded
    // one cycle ahead and registered.
    logic        unit_active;
    logic [8:0]  step;
    logic [2:0]  current_x8;
    logic [2:0]  current_y8;
    logic [1:0]  current_size;
    logic        current_two;
    logic [23:0] current_candidates;
    logic        current_order;
    logic        current_last;
    logic        unit_half;
    logic [8:0]  release_step;
    logic        next_in_ctu;
    logic        latch;
    logic        finish;

    always_comb begin
        case (current_size)
            SIZE_8:  release_step = 9'd41;
            SIZE_16: release_step = 9'd139;
            default: release_step = 9'd475;
        endcase
    end

    assign next_in_ctu  = next_valid && !(current_short && next_y8[2]);
    assign latch        = ctu_timer == FIRST_UNIT_LATCH || (unit_active && !current_last && step == release_step);
    assign finish       = unit_active && current_last && step == release_step + 9'd1;
    assign unit_advance = latch && !reset;

    always_ff @(posedge clk) begin
        if (reset) begin
            unit_active       <= 1'b0;
            step              <= '0;
            previous_released <= 1'b1;
        end else begin
            if (latch) begin
                unit_active <= 1'b1;
                step        <= 9'd1;
            end else if (finish) begin
                unit_active <= 1'b0;
            end else if (unit_active) begin
                step <= step + 9'd1;
            end
            if (ctu_start) begin
                previous_released <= 1'b0;
            end else if (finish) begin
                previous_released <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (latch) begin
            current_x8         <= unit_x8;
            current_y8         <= unit_y8;
            current_size       <= unit_size;
            current_two        <= unit_two_candidates;
            current_candidates <= unit_candidates;
            current_order      <= next_in_ctu && next_x8 < unit_x8;
            current_last       <= !next_in_ctu;
            unit_half          <= current_half;
        end
    end

    // TIMETABLE
    // 8x8 units use fixed steps; their send steps are the source reads of the winner's
    // tiles, two steps before they leave. 16x16 and 32x32 units with T tiles and Tc = T/4 chroma
    // tiles a component: candidates from 4 for 4T steps, decision in 4T+14, Cb and Cr beats
    // from 4T+15, the send pass from t0-4 with t0 = 4T+19+2Tc, reconstruction beats from
    // t0+T+7, chroma source reads from t0+2T-Tc-3, release at t0+2T+2Tc+8.
    logic        small_unit;
    logic [8:0]  candidate_end;
    logic [8:0]  chroma_build_cb;
    logic [8:0]  chroma_build_cr;
    logic [8:0]  cb_beat_first;
    logic [8:0]  cr_beat_first;
    logic [8:0]  cr_beat_last;
    logic [8:0]  send_beat_first;
    logic [8:0]  send_beat_last;
    logic [8:0]  recon_beat_first;
    logic [8:0]  recon_beat_last;
    logic [8:0]  cb_read_first;
    logic [8:0]  cr_read_first;
    logic [8:0]  cr_read_last;
    logic [8:0]  decision_step;
    logic [7:0]  chroma_last_index;      // Tc - 1
    logic [7:0]  luma_last_index;        // T - 1

    assign small_unit = current_size == SIZE_8;

    always_comb begin
        case (current_size)
            SIZE_8: begin
                candidate_end     = current_two ? 9'd11 : 9'd19;
                chroma_build_cb   = 9'd26;
                chroma_build_cr   = 9'd27;
                cb_beat_first     = 9'd28;
                cr_beat_first     = 9'd29;
                cr_beat_last      = 9'd29;
                send_beat_first   = 9'd24;
                send_beat_last    = 9'd27;
                recon_beat_first  = 9'd0;
                recon_beat_last   = 9'd0;
                cb_read_first     = 9'd31;
                cr_read_first     = 9'd32;
                cr_read_last      = 9'd32;
                decision_step     = 9'd27;
                chroma_last_index = 8'd0;
                luma_last_index   = 8'd3;
            end
            SIZE_16: begin
                candidate_end     = current_two ? 9'd35 : 9'd67;
                chroma_build_cb   = 9'd77;
                chroma_build_cr   = 9'd81;
                cb_beat_first     = 9'd79;
                cr_beat_first     = 9'd83;
                cr_beat_last      = 9'd86;
                send_beat_first   = 9'd87;
                send_beat_last    = 9'd102;
                recon_beat_first  = 9'd114;
                recon_beat_last   = 9'd129;
                cb_read_first     = 9'd116;
                cr_read_first     = 9'd120;
                cr_read_last      = 9'd123;
                decision_step     = 9'd78;
                chroma_last_index = 8'd3;
                luma_last_index   = 8'd15;
            end
            default: begin
                candidate_end     = current_two ? 9'd131 : 9'd259;
                chroma_build_cb   = 9'd269;
                chroma_build_cr   = 9'd285;
                cb_beat_first     = 9'd271;
                cr_beat_first     = 9'd287;
                cr_beat_last      = 9'd302;
                send_beat_first   = 9'd303;
                send_beat_last    = 9'd366;
                recon_beat_first  = 9'd378;
                recon_beat_last   = 9'd441;
                cb_read_first     = 9'd416;
                cr_read_first     = 9'd432;
                cr_read_last      = 9'd447;
                decision_step     = 9'd270;
                chroma_last_index = 8'd15;
                luma_last_index   = 8'd63;
            end
        endcase
    end

    // Tile index in the source or recon store of tile t (raster) of a unit.
    function automatic logic [8:0] store_tile(input logic [1:0] component, input logic [1:0] size,
                                              input logic [2:0] x8, input logic [2:0] y8,
                                              input logic [5:0] tile);
        logic [2:0] column;
        logic [2:0] row;
        logic [3:0] x;
        logic [3:0] y;
        if (component == COMPONENT_LUMA) begin
            case (size)
                2'd1:    begin column = {2'b00, tile[0]}; row = {2'b00, tile[1]}; end
                2'd2:    begin column = {1'b0, tile[1:0]}; row = {1'b0, tile[3:2]}; end
                default: begin column = tile[2:0]; row = tile[5:3]; end
            endcase
            x = {x8, 1'b0} + {1'b0, column};
            y = {y8, 1'b0} + {1'b0, row};
            return {1'b0, y, x};
        end
        case (size)
            2'd1:    begin column = '0; row = '0; end
            2'd2:    begin column = {2'b00, tile[0]}; row = {2'b00, tile[1]}; end
            default: begin column = {1'b0, tile[1:0]}; row = {1'b0, tile[3:2]}; end
        endcase
        x = {1'b0, x8 + column};
        y = {1'b0, y8 + row};
        return {1'b1, 1'b0, component == COMPONENT_CR, y[2:0], x[2:0]};
    endfunction

    // Raster tile of candidate tile k, taken 8x8 block by block.
    function automatic logic [5:0] block_order_tile(input logic [1:0] size, input logic [5:0] k);
        case (size)
            2'd1:    return {4'd0, k[1:0]};
            2'd2:    return {2'd0, k[3], k[1], k[2], k[0]};
            default: return {k[5], k[4], k[1], k[3], k[2], k[0]};
        endcase
    endfunction

    // BUILDS
    logic build_luma;
    logic build_cb;
    logic build_cr;

    assign build_luma = unit_active && step == 9'd2;
    assign build_cb   = unit_active && step == chroma_build_cb;
    assign build_cr   = unit_active && step == chroma_build_cr;

    always_ff @(posedge clk) begin
        if (reset) begin
            build_valid <= 1'b0;
        end else begin
            build_valid <= build_luma || build_cb || build_cr;
        end
    end

    always_ff @(posedge clk) begin
        if (build_luma) begin
            build_component <= COMPONENT_LUMA;
            build_x         <= {current_x8, 1'b0};
            build_y         <= {current_y8, 1'b0};
            build_size      <= current_size;
        end else begin
            build_component <= build_cr ? COMPONENT_CR : COMPONENT_CB;
            build_x         <= {1'b0, current_x8};
            build_y         <= {1'b0, current_y8};
            build_size      <= current_size - 2'd1;
        end
    end

    // BEATS
    localparam logic [2:0] BEAT_NONE      = 3'd0;
    localparam logic [2:0] BEAT_CANDIDATE = 3'd1;
    localparam logic [2:0] BEAT_CHROMA    = 3'd2;
    localparam logic [2:0] BEAT_SEND      = 3'd3;
    localparam logic [2:0] BEAT_RECON     = 3'd4;

    logic [5:0] decided_mode;
    logic [1:0] winner;
    logic       in_candidates;
    logic       in_cb_beats;
    logic       in_cr_beats;
    logic       in_send_beats;
    logic       in_recon_beats;
    logic       beat_restart;
    logic [2:0] beat_kind_next;
    logic [7:0] beat_count;
    logic [7:0] beat_count_next;
    logic [7:0] candidate_count_next;  // beat_count_next while candidates are beaten
    logic [2:0] beat_kind;
    logic [1:0] beat_candidate;
    logic [5:0] beat_block_tile;       // candidate tile in 8x8 block order
    logic       beat_last;

    assign decided_mode   = current_candidates[6*winner +: 6];
    assign in_candidates  = unit_active && step >= 9'd4 && step <= candidate_end;
    assign in_cb_beats    = unit_active && step >= cb_beat_first && step < cr_beat_first;
    assign in_cr_beats    = unit_active && step >= cr_beat_first && step <= cr_beat_last;
    assign in_send_beats  = unit_active && !small_unit && step >= send_beat_first && step <= send_beat_last;
    assign in_recon_beats = unit_active && !small_unit && step >= recon_beat_first && step <= recon_beat_last;
    assign beat_restart   = step == 9'd4 || step == cb_beat_first || step == cr_beat_first
                         || step == send_beat_first || step == recon_beat_first;

    always_comb begin
        if (in_candidates) begin
            beat_kind_next = BEAT_CANDIDATE;
        end else if (in_cb_beats || in_cr_beats) begin
            beat_kind_next = BEAT_CHROMA;
        end else if (in_send_beats) begin
            beat_kind_next = BEAT_SEND;
        end else if (in_recon_beats) begin
            beat_kind_next = BEAT_RECON;
        end else begin
            beat_kind_next = BEAT_NONE;
        end
    end

    assign beat_count_next = beat_restart ? 8'd0 : beat_count + 8'd1;

    // Candidate beats restart only at step 4, since every other restart step of a unit comes
    // after its candidates. This keeps the size's step table out of the candidate mode select.
    assign candidate_count_next = step == 9'd4 ? 8'd0 : beat_count + 8'd1;

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_valid <= 1'b0;
            beat_kind  <= BEAT_NONE;
        end else begin
            beat_valid <= beat_kind_next != BEAT_NONE;
            beat_kind  <= beat_kind_next;
        end
    end

    always_ff @(posedge clk) begin
        beat_count <= beat_count_next;
        if (beat_kind_next != BEAT_NONE) begin
            case (beat_kind_next)
                BEAT_CANDIDATE: begin
                    beat_component <= COMPONENT_LUMA;
                    case (current_size)
                        SIZE_8: begin
                            beat_candidate  <= candidate_count_next[3:2];
                            beat_block_tile <= {4'd0, candidate_count_next[1:0]};
                        end
                        SIZE_16: begin
                            beat_candidate  <= candidate_count_next[5:4];
                            beat_block_tile <= {2'd0, candidate_count_next[3:0]};
                        end
                        default: begin
                            beat_candidate  <= candidate_count_next[7:6];
                            beat_block_tile <= candidate_count_next[5:0];
                        end
                    endcase
                    beat_mode <= current_candidates[6*candidate_count_next[current_size*2 +: 2] +: 6];
                    beat_tile <= block_order_tile(current_size, 6'(candidate_count_next));
                    beat_last <= 1'b0;
                end
                BEAT_CHROMA: begin
                    beat_component <= in_cr_beats ? COMPONENT_CR : COMPONENT_CB;
                    beat_mode      <= decided_mode;
                    beat_tile      <= 6'(beat_count_next);
                    beat_last      <= beat_count_next == chroma_last_index;
                end
                default: begin
                    beat_component <= COMPONENT_LUMA;
                    beat_mode      <= decided_mode;
                    beat_tile      <= 6'(beat_count_next);
                    beat_last      <= beat_count_next == luma_last_index;
                end
            endcase
        end
    end

    // SOURCE READS
    // Candidate and send-pass beats read their source tile a cycle after the beat, so that
    // both arrive together. Source-only reads: the 8x8 source pass (steps 1 to 4), the 8x8
    // winner's send and the chroma sends.
    localparam logic [2:0] READ_NONE      = 3'd0;
    localparam logic [2:0] READ_CANDIDATE = 3'd1;
    localparam logic [2:0] READ_SEND      = 3'd2;
    localparam logic [2:0] READ_FILL      = 3'd3;   // chroma prediction, no source
    localparam logic [2:0] READ_SOURCE    = 3'd4;   // 8x8 source pass
    localparam logic [2:0] READ_CHROMA    = 3'd5;   // chroma send
    localparam logic [2:0] READ_WINNER    = 3'd6;   // 8x8 send from the held candidates

    logic       in_source_pass;
    logic       in_cb_reads;
    logic       in_cr_reads;
    logic       in_winner_reads;
    logic       read_restart;
    logic [2:0] direct_kind;
    logic [7:0] read_count;
    logic [7:0] read_count_next;
    logic [2:0] read_kind;
    logic [1:0] read_component;
    logic [1:0] read_candidate;
    logic [5:0] read_block_tile;
    logic       read_last;

    assign in_source_pass  = unit_active && small_unit && step >= 9'd1 && step <= 9'd4;
    assign in_cb_reads     = unit_active && step >= cb_read_first && step < cr_read_first;
    assign in_cr_reads     = unit_active && step >= cr_read_first && step <= cr_read_last;
    assign in_winner_reads = unit_active && small_unit && step >= send_beat_first && step <= send_beat_last;
    assign read_restart    = step == 9'd1 || step == cb_read_first || step == cr_read_first
                          || step == send_beat_first;
    assign read_count_next = read_restart ? 8'd0 : read_count + 8'd1;

    always_comb begin
        if (in_source_pass) begin
            direct_kind = READ_SOURCE;
        end else if (in_cb_reads || in_cr_reads) begin
            direct_kind = READ_CHROMA;
        end else if (in_winner_reads) begin
            direct_kind = READ_WINNER;
        end else begin
            direct_kind = READ_NONE;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            source_read_valid <= 1'b0;
            read_kind         <= READ_NONE;
        end else if (direct_kind != READ_NONE) begin
            source_read_valid <= 1'b1;
            read_kind         <= direct_kind;
        end else begin
            source_read_valid <= beat_kind == BEAT_CANDIDATE || beat_kind == BEAT_SEND;
            case (beat_kind)
                BEAT_CANDIDATE: read_kind <= READ_CANDIDATE;
                BEAT_SEND:      read_kind <= READ_SEND;
                BEAT_CHROMA:    read_kind <= READ_FILL;
                default:        read_kind <= READ_NONE;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        read_count       <= read_count_next;
        source_read_half <= unit_half;
        if (direct_kind != READ_NONE) begin
            read_candidate  <= '0;
            read_block_tile <= {4'd0, read_count_next[1:0]};
            case (direct_kind)
                READ_SOURCE: begin
                    read_component   <= COMPONENT_LUMA;
                    read_last        <= 1'b0;
                    source_read_tile <= store_tile(COMPONENT_LUMA, SIZE_8, current_x8, current_y8,
                                                   {4'd0, read_count_next[1:0]});
                end
                READ_CHROMA: begin
                    read_component   <= in_cr_reads ? COMPONENT_CR : COMPONENT_CB;
                    read_last        <= read_count_next == chroma_last_index;
                    source_read_tile <= store_tile(in_cr_reads ? COMPONENT_CR : COMPONENT_CB, current_size,
                                                   current_x8, current_y8, 6'(read_count_next));
                end
                default: begin
                    read_component   <= COMPONENT_LUMA;
                    read_last        <= read_count_next == 8'd3;
                    source_read_tile <= store_tile(COMPONENT_LUMA, SIZE_8, current_x8, current_y8,
                                                   {4'd0, read_count_next[1:0]});
                end
            endcase
        end else begin
            read_component   <= beat_component;
            read_candidate   <= beat_candidate;
            read_block_tile  <= beat_block_tile;
            read_last        <= beat_last;
            source_read_tile <= store_tile(COMPONENT_LUMA, current_size, current_x8, current_y8, beat_tile);
        end
    end

    // DATA CYCLE
    // Two cycles after the read the source tile and, for a beat, the predicted tile are here.
    logic [2:0] data_kind;
    logic [2:0] middle_kind;
    logic [1:0] middle_component;
    logic [1:0] middle_candidate;
    logic [5:0] middle_block_tile;
    logic       middle_last;
    logic [1:0] data_component;
    logic [1:0] data_candidate;
    logic [1:0] data_tile_position;
    logic       data_last;

    always_ff @(posedge clk) begin
        if (reset) begin
            middle_kind <= READ_NONE;
            data_kind   <= READ_NONE;
        end else begin
            middle_kind <= read_kind;
            data_kind   <= middle_kind;
        end
    end

    always_ff @(posedge clk) begin
        middle_component   <= read_component;
        middle_candidate   <= read_candidate;
        middle_block_tile  <= read_block_tile;
        middle_last        <= read_last;
        data_component     <= middle_component;
        data_candidate     <= middle_candidate;
        data_tile_position <= middle_block_tile[1:0];
        data_last          <= middle_last;
    end

    // COST
    // The cost unit takes the kind of its next tile, since that steers its first stage.
    logic       cost_next_valid;
    logic [1:0] cost_next_kind;
    logic       block_first;
    logic       block_last;

    assign cost_next_valid = middle_kind == READ_CANDIDATE || middle_kind == READ_SOURCE;
    assign cost_next_kind  = middle_kind == READ_SOURCE ? KIND_SOURCE : small_unit ? KIND_SMALL : KIND_LARGE;

    always_ff @(posedge clk) begin
        case (current_size)
            SIZE_8:  begin block_first <= 1'b1; block_last <= 1'b1; end
            SIZE_16: begin
                block_first <= middle_block_tile[3:2] == 2'd0;
                block_last  <= middle_block_tile[3:2] == 2'd3;
            end
            default: begin
                block_first <= middle_block_tile[5:2] == 4'd0;
                block_last  <= middle_block_tile[5:2] == 4'hf;
            end
        endcase
    end

    logic [15:0] winner_select;
    logic        late_three;

    hadamard_cost u_hadamard_cost (
        .clk              (clk),
        .reset            (reset),
        .test_enable      (test_enable),
        .mode_cost        (mode_cost),
        .tile_next_valid  (cost_next_valid),
        .tile_next_kind   (cost_next_kind),
        .tile_candidate   (data_candidate),
        .tile_position    (data_tile_position),
        .tile_block_first (block_first),
        .tile_block_last  (block_last),
        .pred_data        (pred_data),
        .source_data      (source_read_data),
        .winner           (winner),
        .winner_select    (winner_select),
        .late_three       (late_three)
    );

    // SENDS
    // 8x8 luma leaves from the held candidates in steps 26 to 29. The source of the send is
    // also decoded a cycle early for the link's wide select, one copy per four lanes.
    logic       send_valid;
    logic [1:0] send_source;
    logic [3:0] send_from_winner;
    logic [3:0] send_from_hold;
    logic [3:0] send_from_pred;
    logic       send_last;
    logic [1:0] send_component;
    logic [1:0] send_size;
    logic       send_order;
    logic [3:0] send_x;
    logic [3:0] send_y;
    logic       send_ctu_last;

    always_comb begin
        send_valid     = data_kind == READ_WINNER || data_kind == READ_SEND || data_kind == READ_CHROMA;
        send_source    = data_kind == READ_WINNER ? SOURCE_WINNER
                       : data_kind == READ_CHROMA ? SOURCE_HOLD : SOURCE_PREDICTOR;
        send_last      = data_last;
        send_component = data_component;
        send_order     = data_kind == READ_WINNER && current_order;
        send_ctu_last  = current_last && send_component == COMPONENT_CR;
        if (send_component == COMPONENT_LUMA) begin
            send_size = current_size;
            send_x    = {current_x8, 1'b0};
            send_y    = {current_y8, 1'b0};
        end else begin
            send_size = current_size - 2'd1;
            send_x    = {1'b0, current_x8};
            send_y    = {1'b0, current_y8};
        end
    end

    always_ff @(posedge clk) begin
        send_from_winner <= {4{middle_kind == READ_WINNER}};
        send_from_hold   <= {4{middle_kind == READ_CHROMA}};
        send_from_pred   <= {4{middle_kind == READ_SEND}};
    end

    logic ctu_written;
    logic ctu_written_half;

    transform_link u_transform_link (
        .clk                (clk),
        .reset              (reset),
        .test_enable        (test_enable),
        .send_valid         (send_valid),
        .send_source        (send_source),
        .send_from_winner   (send_from_winner),
        .send_from_hold     (send_from_hold),
        .send_from_pred     (send_from_pred),
        .send_last          (send_last),
        .send_component     (send_component),
        .send_size          (send_size),
        .send_order         (send_order),
        .send_x             (send_x),
        .send_y             (send_y),
        .send_half          (unit_half),
        .send_ctu_last      (send_ctu_last),
        .source_data        (source_read_data),
        .pred_data          (pred_data),
        .candidate_fill     (data_kind == READ_CANDIDATE && small_unit),
        .candidate_index    (data_candidate),
        .winner             (winner),
        .winner_select      (winner_select),
        .late_three         (late_three),
        .chroma_fill        (data_kind == READ_FILL),
        .chroma_size        (current_size),
        .xfm_res_valid      (xfm_res_valid),
        .xfm_res_tag        (xfm_res_tag),
        .xfm_res_data       (xfm_res_data),
        .xfm_rec_valid      (xfm_rec_valid),
        .xfm_rec_tag        (xfm_rec_tag),
        .xfm_rec_data       (xfm_rec_data),
        .recon_valid        (recon_valid),
        .recon_component    (recon_component),
        .recon_x            (recon_x),
        .recon_y            (recon_y),
        .recon_data         (recon_data),
        .recon_write_valid  (recon_write_valid),
        .recon_write_half   (recon_write_half),
        .recon_write_tile   (recon_write_tile),
        .recon_write_data   (recon_write_data),
        .ctu_written        (ctu_written),
        .ctu_written_half   (ctu_written_half),
        .tag_error_event    (tag_error_event),
        .tag_error_expected (tag_error_expected),
        .tag_error_received (tag_error_received)
    );

    // TO THE OFFSET PASS
    always_ff @(posedge clk) begin
        if (reset) begin
            ctu_done        <= 1'b0;
            unit_word_valid <= 1'b0;
        end else begin
            ctu_done        <= ctu_written;
            unit_word_valid <= unit_active && step == decision_step + 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (ctu_written) begin
            record_half        <= ctu_written_half;
            record_ctu_x       <= record_x[ctu_written_half];
            record_ctu_y       <= record_y[ctu_written_half];
            record_pic_width   <= record_width[ctu_written_half];
            record_short       <= record_short_flag[ctu_written_half];
            record_lambda      <= record_lambda_value[ctu_written_half];
            record_sao_luma    <= record_luma_enable[ctu_written_half];
            record_sao_chroma  <= record_chroma_enable[ctu_written_half];
            record_corner_luma <= record_corner[ctu_written_half][0];
            record_corner_cb   <= record_corner[ctu_written_half][1];
            record_corner_cr   <= record_corner[ctu_written_half][2];
        end
        if (step == decision_step + 9'd1) begin
            unit_word_half <= unit_half;
            unit_word_data <= {decided_mode, current_size, current_y8, current_x8};
        end
    end

    // CHECKS
    // A unit is taken only when the mapper has one, a beat's prediction is there when it is
    // used, and a source-only read never meets the read of a beat.
    assert property (@(posedge clk) disable iff (reset) latch |-> unit_valid);
    assert property (@(posedge clk) disable iff (reset)
                     (data_kind == READ_CANDIDATE || data_kind == READ_SEND || data_kind == READ_FILL)
                     |-> pred_valid);
    assert property (@(posedge clk) disable iff (reset)
                     direct_kind != READ_NONE |-> !(beat_kind == BEAT_CANDIDATE || beat_kind == BEAT_SEND
                                                    || beat_kind == BEAT_CHROMA));

endmodule
