// Output streams with the reconstructed tiles to deblocking and the SAO and unit words to entropy coding.
module output_stage (
    input  logic         clk,
    input  logic         reset,
    input  logic         test_enable,

    // UNIT WORDS
    input  logic         unit_word_valid,
    input  logic         unit_word_half,
    input  logic [13:0]  unit_word_data,

    // PASS
    input  logic         pass_start,
    input  logic         pass_half,
    output logic         pass_done,

    // TILES
    input  logic         tile_issue,
    output logic         tile_credit,
    input  logic         tile_push,
    input  logic         tile_last,
    input  logic [159:0] tile_data,

    // PARAMETERS
    input  logic         decision_valid,
    input  logic [63:0]  decision_word0,
    input  logic [63:0]  decision_word1,

    // DEBLOCKING
    output logic         dbk_valid,
    input  logic         dbk_ready,
    output logic [159:0] dbk_data,
    output logic         dbk_last,

    // ENTROPY CODING
    output logic         ent_valid,
    input  logic         ent_ready,
    output logic [63:0]  ent_data
);

    localparam int CREDITS = 4;            // output register and three queue entries
    localparam int QUEUE_DEPTH = 3;

    // Position in z-order, in 8x8 blocks, after a unit of the given size code.
    function automatic logic [5:0] next_position(input logic [5:0] position, input logic [1:0] size);
        case (size)
            2'd3:    return position + 6'd16;
            2'd2:    return position + 6'd4;
            default: return position + 6'd1;
        endcase
    endfunction

    // DEBLOCKING QUEUE
    // A tile read is issued only against a credit, so every tile in flight has a place here.
    logic [2:0]   credits;
    logic         dbk_pop;
    logic         dbk_clk;
    logic [160:0] queue [QUEUE_DEPTH];
    logic [1:0]   queue_count;
    logic [1:0]   queue_read;
    logic [1:0]   queue_write;
    logic         dbk_load;
    logic         from_queue;
    logic         queue_push;

    assign dbk_pop     = dbk_valid && dbk_ready;
    assign tile_credit = credits != 3'd0;
    assign dbk_load    = !dbk_valid || dbk_ready;
    assign from_queue  = dbk_load && queue_count != 2'd0;
    assign queue_push  = tile_push && !(dbk_load && queue_count == 2'd0);

    always_ff @(posedge clk) begin
        if (reset) begin
            credits     <= 3'(CREDITS);
            queue_count <= 2'd0;
            queue_read  <= 2'd0;
            queue_write <= 2'd0;
            dbk_valid   <= 1'b0;
        end else begin
            credits     <= credits - 3'(tile_issue) + 3'(dbk_pop);
            queue_count <= queue_count + 2'(queue_push) - 2'(from_queue);
            if (queue_push) begin
                queue_write <= (queue_write == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_write + 2'd1;
            end
            if (from_queue) begin
                queue_read <= (queue_read == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_read + 2'd1;
            end
            if (dbk_load) begin
                dbk_valid <= queue_count != 2'd0 || tile_push;
            end
        end
    end

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
        logic         entry_clk;
        logic [160:0] entry;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (queue_push && queue_write == 2'(i)),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= {tile_last, tile_data};
        end

        assign queue[i] = entry;
    end

    clock_gate u_dbk_gate (
        .clk         (clk),
        .enable      (dbk_load && (queue_count != 2'd0 || tile_push)),
        .test_enable (test_enable),
        .gated_clk   (dbk_clk)
    );

    logic [160:0] dbk_next;

    assign dbk_next = (queue_count != 2'd0) ? queue[queue_read] : {tile_last, tile_data};

    always_ff @(posedge dbk_clk) begin
        dbk_data <= dbk_next[159:0];
    end

    // The last flag is a control output, so it is known from reset on.
    always_ff @(posedge clk) begin
        if (reset) begin
            dbk_last <= 1'b0;
        end else if (dbk_load && (queue_count != 2'd0 || tile_push)) begin
            dbk_last <= dbk_next[160];
        end
    end

    // UNIT WORD RINGS
    // Only the mode and the size are kept. The position follows from the sizes, because the
    // words come in z-order. Each half is a ring that takes a new word at entry 0 and is read
    // at entry 63. Before a CTU's words are sent, its ring turns until the first word is at
    // entry 63, and then once after each word.
    logic [7:0] unit_head [2];
    logic [6:0] unit_count [2];
    logic [5:0] write_position [2];
    logic       rotate [2];
    logic       current_half;
    logic       clear_half;

    for (genvar h = 0; h < 2; h++) begin : g_half
        logic       ring_clk;
        logic       write;
        logic [7:0] ring [64];

        assign write = unit_word_valid && unit_word_half == 1'(h);

        clock_gate u_ring_gate (
            .clk         (clk),
            .enable      (write || rotate[h]),
            .test_enable (test_enable),
            .gated_clk   (ring_clk)
        );

        always_ff @(posedge ring_clk) begin
            ring[0] <= write ? {unit_word_data[13:8], unit_word_data[7:6]} : ring[63];
            for (int i = 1; i < 64; i++) begin
                ring[i] <= ring[i-1];
            end
        end

        assign unit_head[h] = ring[63];

        always_ff @(posedge clk) begin
            if (reset || (clear_half && current_half == 1'(h))) begin
                unit_count[h]     <= 7'd0;
                write_position[h] <= 6'd0;
            end else if (write) begin
                unit_count[h]     <= unit_count[h] + 7'd1;
                write_position[h] <= next_position(write_position[h], unit_word_data[7:6]);
            end
        end
    end

    // ENTROPY SEQUENCE
    typedef enum logic [2:0] {
        E_IDLE,
        E_PREPARE,
        E_WORD0,
        E_WORD1,
        E_UNITS
    } entropy_step_t;

    entropy_step_t entropy_step;
    logic [5:0]    unit_index;
    logic [5:0]    read_position;
    logic [6:0]    turns_left;
    logic [7:0]    unit_entry;
    logic          ent_load;
    logic          ent_last;
    logic          ent_clk;
    logic          units_left;
    logic          last_unit;
    logic          turning;
    logic          sending;

    assign ent_load   = !ent_valid || ent_ready;
    assign unit_entry = unit_head[current_half];
    assign units_left = unit_count[current_half] != 7'd0;
    assign last_unit  = 7'(unit_index) + 7'd1 == unit_count[current_half];
    assign clear_half = entropy_step == E_UNITS && ent_load && last_unit;
    assign turning    = entropy_step == E_PREPARE && turns_left != 7'd0;
    assign sending    = entropy_step == E_WORD0 || entropy_step == E_WORD1 || entropy_step == E_UNITS;

    for (genvar h = 0; h < 2; h++) begin : g_rotate
        assign rotate[h] = current_half == 1'(h) && (turning || (entropy_step == E_UNITS && ent_load));
    end

    always_ff @(posedge clk) begin
        if (pass_start) begin
            current_half <= pass_half;
            turns_left   <= 7'd64 - unit_count[pass_half];
        end else if (turning) begin
            turns_left <= turns_left - 7'd1;
        end
    end

    // The decision comes hundreds of cycles after the pass starts, long after the ring has turned.
    always_ff @(posedge clk) begin
        if (reset) begin
            entropy_step <= E_IDLE;
            ent_valid    <= 1'b0;
            ent_last     <= 1'b0;
        end else begin
            if (ent_load) begin
                ent_valid <= sending;
            end
            case (entropy_step)
                E_IDLE: begin
                    if (pass_start) begin
                        entropy_step <= E_PREPARE;
                    end
                end
                E_PREPARE: begin
                    if (!turning && decision_valid) begin
                        entropy_step <= E_WORD0;
                    end
                end
                E_WORD0: begin
                    if (ent_load) begin
                        entropy_step <= E_WORD1;
                        ent_last     <= 1'b0;
                    end
                end
                E_WORD1: begin
                    if (ent_load) begin
                        entropy_step <= units_left ? E_UNITS : E_IDLE;
                        ent_last     <= !units_left;
                    end
                end
                default: begin
                    if (ent_load) begin
                        entropy_step <= last_unit ? E_IDLE : E_UNITS;
                        ent_last     <= last_unit;
                    end
                end
            endcase
        end
    end

    clock_gate u_ent_gate (
        .clk         (clk),
        .enable      (ent_load && sending),
        .test_enable (test_enable),
        .gated_clk   (ent_clk)
    );

    always_ff @(posedge ent_clk) begin
        case (entropy_step)
            E_WORD0: begin
                ent_data      <= decision_word0;
                unit_index    <= 6'd0;
                read_position <= 6'd0;
            end
            E_WORD1: begin
                ent_data <= decision_word1;
            end
            default: begin
                ent_data      <= {50'd0, unit_entry,
                                  read_position[5], read_position[3], read_position[1],
                                  read_position[4], read_position[2], read_position[0]};
                unit_index    <= unit_index + 6'd1;
                read_position <= next_position(read_position, unit_entry[1:0]);
            end
        endcase
    end

    // PASS END
    logic dbk_done;
    logic ent_done;
    logic dbk_final;
    logic ent_final;

    assign dbk_final = dbk_done || (dbk_pop && dbk_last);
    assign ent_final = ent_done || (ent_valid && ent_ready && ent_last);

    always_ff @(posedge clk) begin
        if (reset) begin
            dbk_done  <= 1'b0;
            ent_done  <= 1'b0;
            pass_done <= 1'b0;
        end else begin
            pass_done <= dbk_final && ent_final;
            dbk_done  <= dbk_final && !ent_final;
            ent_done  <= ent_final && !dbk_final;
        end
    end

    // CHECKS
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(tile_push && queue_count == 2'(QUEUE_DEPTH) && !dbk_load));
            assert (!(decision_valid && (entropy_step != E_PREPARE || turning)));
            if (unit_word_valid) begin
                assert (unit_word_data[5:0] == {write_position[unit_word_half][5], write_position[unit_word_half][3],
                                                write_position[unit_word_half][1], write_position[unit_word_half][4],
                                                write_position[unit_word_half][2], write_position[unit_word_half][0]});
                assert (unit_count[unit_word_half] != 7'd64);
            end
        end
    end

endmodule
