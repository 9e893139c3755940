// Mode mapper: loads a CTU's mode words and walks its luma unit tree in z-order.
module mode_mapper (
    input  logic        clk,
    input  logic        reset,

    // MODE REGISTER FILE
    output logic        ram_read_enable,
    output logic [5:0]  ram_read_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] ram_read_data,      // bits 63:20 are not used
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        modes_received,
    output logic        modes_released,

    // CTU HAND-OVER
    input  logic        ctu_start,
    output logic        units_ready,

    // UNITS
    input  logic        unit_advance,
    output logic        unit_valid,
    output logic [2:0]  unit_x8,
    output logic [2:0]  unit_y8,
    output logic [1:0]  unit_size,
    output logic        unit_two_candidates,
    output logic [23:0] unit_candidates,
    output logic        next_valid,
    output logic [2:0]  next_x8,
    output logic [2:0]  next_y8
);

    // modes_received follows the 16th word at the port by this many cycles; the start of the
    // CTU before is delayed alike, so that units_ready rises 20 cycles after the later one.
    localparam int RECEIVED_LAG = 2;
    localparam int LOAD_CYCLES  = 18;

    // LOAD SEQUENCE
    logic [2:0]              pending;          // CTUs received and not yet loaded
    logic [1:0]              load_slot;
    logic [4:0]              load_step;        // 1 to 16 read word step-1, 2 to 17 capture step-2
    logic                    buffer_free;      // load buffer given to the walk
    logic [RECEIVED_LAG-1:0] start_delay;
    logic                    arm;
    logic                    loading;

    assign loading = load_step != 5'd0;
    assign arm     = !loading && !units_ready
                  && (buffer_free || start_delay[RECEIVED_LAG-1])
                  && (pending != 3'd0 || modes_received);

    assign ram_read_enable  = load_step >= 5'd1 && load_step <= 5'd16;
    assign ram_read_address = {load_slot, 4'(load_step - 5'd1)};
    assign modes_released   = load_step == 5'(LOAD_CYCLES - 1);

    always_ff @(posedge clk) begin
        if (reset) begin
            pending     <= '0;
            load_slot   <= '0;
            load_step   <= '0;
            buffer_free <= 1'b1;
            start_delay <= '0;
            units_ready <= 1'b0;
        end else begin
            pending     <= pending + 3'(modes_received) - 3'(arm);
            start_delay <= {start_delay[RECEIVED_LAG-2:0], ctu_start};
            if (arm) begin
                load_step   <= 5'd1;
                buffer_free <= 1'b0;
            end else if (load_step == 5'(LOAD_CYCLES - 1)) begin
                load_step   <= '0;
                load_slot   <= load_slot + 2'd1;
                units_ready <= 1'b1;
            end else if (loading) begin
                load_step <= load_step + 5'd1;
            end else if (start_delay[RECEIVED_LAG-1]) begin
                buffer_free <= 1'b1;
            end
            if (ctu_start) begin
                units_ready <= 1'b0;
            end
        end
    end

    // LOAD AND WALK BUFFERS
    // Each word keeps its quadrant directions, macroblock type and Intra16x16 mode. The mapper
    // has no test enable, so its registers load by enable rather than behind clock gates.
    logic [19:0] load_words [16];
    logic [19:0] walk_words [16];
    logic        capture;
    logic [3:0]  capture_word;

    assign capture      = load_step >= 5'd2 && load_step <= 5'd17;
    assign capture_word = 4'(load_step - 5'd2);

    always_ff @(posedge clk) begin
        if (capture) begin
            load_words[capture_word] <= ram_read_data[19:0];
        end
        if (ctu_start) begin
            walk_words <= load_words;
        end
    end

    // QUADRANT UNITS
    // A 32x32 quadrant needs four Intra16x16 macroblocks with one Intra16x16 mode.
    logic [3:0] quadrant_whole;

    always_comb begin
        for (int q = 0; q < 4; q++) begin
            logic [19:0] word [4];
            for (int m = 0; m < 4; m++) begin
                word[m] = walk_words[{q[1], m[1], q[0], m[0]}];
            end
            quadrant_whole[q] = word[0][17:16] == 2'd0 && word[1][17:16] == 2'd0
                             && word[2][17:16] == 2'd0 && word[3][17:16] == 2'd0
                             && word[1][19:18] == word[0][19:18]
                             && word[2][19:18] == word[0][19:18]
                             && word[3][19:18] == word[0][19:18];
        end
    end

    // WALK
    // Two steps a unit: fetch the macroblock word at the z-order position, then decode it.
    typedef struct packed {
        logic        full;                 // the slot has been decoded
        logic        valid;                // a unit, not the end of the CTU
        logic [2:0]  x8;
        logic [2:0]  y8;
        logic [1:0]  size;
        logic        two;
        logic [23:0] candidates;
    } slot_t;

    logic [6:0]  walk_z;
    logic        walk_fetched;
    logic        walk_done;
    logic [6:0]  fetched_z;
    logic [19:0] fetched_word;
    logic        fetched_whole;
    slot_t       current;
    slot_t       following;
    slot_t       current_next;
    slot_t       following_next;
    slot_t       decoded;
    logic [6:0]  decoded_step;
    logic        walk_room;

    assign walk_room = !current.full || !following.full;

    function automatic logic [5:0] avc_to_hevc(input logic [3:0] direction);
        case (direction)
            4'd0:    return 6'd26;
            4'd1:    return 6'd10;
            4'd3:    return 6'd34;
            4'd4:    return 6'd18;
            4'd5:    return 6'd21;
            4'd6:    return 6'd15;
            4'd7:    return 6'd31;
            4'd8:    return 6'd5;
            default: return 6'd1;
        endcase
    endfunction

    function automatic logic [5:0] intra16_to_hevc(input logic [1:0] mode);
        case (mode)
            2'd0:    return 6'd26;
            2'd1:    return 6'd10;
            2'd2:    return 6'd1;
            default: return 6'd0;
        endcase
    endfunction

    always_comb begin
        logic [5:0] nearest;
        logic [3:0] direction;
        direction = fetched_word[4*{fetched_z[1], fetched_z[0]} +: 4];
        decoded        = '0;
        decoded.full   = 1'b1;
        decoded.valid  = fetched_z != 7'd64;
        decoded.x8     = {fetched_z[4], fetched_z[2], fetched_z[0]};
        decoded.y8     = {fetched_z[5], fetched_z[3], fetched_z[1]};
        if (fetched_z[3:0] == 4'd0 && fetched_whole) begin
            decoded.size = 2'd3;
            decoded_step = 7'd16;
            nearest      = intra16_to_hevc(fetched_word[19:18]);
        end else if (fetched_z[1:0] == 2'd0 && fetched_word[17:16] == 2'd0) begin
            decoded.size = 2'd2;
            decoded_step = 7'd4;
            nearest      = intra16_to_hevc(fetched_word[19:18]);
        end else begin
            decoded.size = 2'd1;
            decoded_step = 7'd1;
            nearest      = avc_to_hevc(direction);
        end
        decoded.two = nearest < 6'd2;
        case (nearest)
            6'd0:    decoded.candidates = {12'd0, 6'd1, 6'd0};
            6'd1:    decoded.candidates = {12'd0, 6'd0, 6'd1};
            6'd2:    decoded.candidates = {6'd0, 6'd4, 6'd3, 6'd2};
            6'd34:   decoded.candidates = {6'd0, 6'd32, 6'd33, 6'd34};
            default: decoded.candidates = {6'd0, nearest + 6'd1, nearest - 6'd1, nearest};
        endcase
    end

    always_comb begin
        current_next   = current;
        following_next = following;
        if (unit_advance) begin
            current_next   = following;
            following_next = '0;
        end
        if (walk_fetched) begin
            if (!current_next.full) begin
                current_next = decoded;
            end else begin
                following_next = decoded;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            walk_z       <= '0;
            walk_fetched <= 1'b0;
            walk_done    <= 1'b1;
            current      <= '0;
            following    <= '0;
        end else if (ctu_start) begin
            walk_z       <= '0;
            walk_fetched <= 1'b0;
            walk_done    <= 1'b0;
            current      <= '0;
            following    <= '0;
        end else begin
            current   <= current_next;
            following <= following_next;
            if (walk_fetched) begin
                walk_fetched <= 1'b0;
                walk_z       <= fetched_z + decoded_step;
                walk_done    <= !decoded.valid;
            end else if (!walk_done && walk_room) begin
                walk_fetched <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!walk_fetched) begin
            fetched_z     <= walk_z;
            fetched_word  <= walk_words[{walk_z[5], walk_z[3], walk_z[4], walk_z[2]}];
            fetched_whole <= quadrant_whole[walk_z[5:4]];
        end
    end

    assign unit_valid          = current.full && current.valid;
    assign unit_x8             = current.x8;
    assign unit_y8             = current.y8;
    assign unit_size           = current.size;
    assign unit_two_candidates = current.two;
    assign unit_candidates     = current.candidates;
    assign next_valid          = following.full && following.valid;
    assign next_x8             = following.x8;
    assign next_y8             = following.y8;

endmodule
