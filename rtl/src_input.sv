// Source sample input: skid buffer, CTU framing and source store writes.
module src_input (
    input  logic         clk,
    input  logic         reset,
    input  logic         config_ready,

    input  logic         src_valid,
    output logic         src_ready,
    input  logic [159:0] src_data,
    input  logic         src_last,

    input  logic [1:0]   half_free,
    output logic         store_write_valid,
    output logic         store_write_half,
    output logic [8:0]   store_write_tile,
    output logic [159:0] store_write_data,
    output logic         ctu_received,
    output logic         framing_error_event
);

    localparam logic [8:0] LAST_TILE = 9'd383;

    // SKID BUFFER
    logic         accept;
    logic         head_valid;          // beat offered to the store
    logic [159:0] head_data;
    logic         head_last;
    logic         skid_valid;
    logic [159:0] skid_data;
    logic         skid_last;
    logic         head_free;
    logic         head_valid_next;
    logic         skid_valid_next;

    assign accept    = src_valid && src_ready;
    assign head_free = !head_valid || store_write_valid;

    // The skid entry fills only while the head waits, and src_ready is low while it is full.
    always_comb begin
        head_valid_next = head_valid;
        skid_valid_next = skid_valid;
        if (head_free) begin
            head_valid_next = skid_valid || accept;
            skid_valid_next = 1'b0;
        end else if (accept) begin
            skid_valid_next = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
            src_ready  <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            skid_valid <= skid_valid_next;
            src_ready  <= config_ready && !skid_valid_next;
        end
    end

    // The data registers load without src_valid, which arrives late. The valid flags tell
    // whether they hold a beat.
    always_ff @(posedge clk) begin
        if (head_free) begin
            if (skid_valid) begin
                head_data <= skid_data;
                head_last <= skid_last;
            end else begin
                head_data <= src_data;
                head_last <= src_last;
            end
        end else if (src_ready) begin
            skid_data <= src_data;
            skid_last <= src_last;
        end
    end

    // FRAMING
    // The beat count alone frames a CTU, and src_last is only compared with it.
    logic [8:0] tile_count;
    logic       ctu_half;
    logic       count_last;

    assign count_last = (tile_count == LAST_TILE);

    always_ff @(posedge clk) begin
        if (reset) begin
            tile_count          <= '0;
            ctu_half            <= 1'b0;
            framing_error_event <= 1'b0;
        end else begin
            framing_error_event <= store_write_valid && (head_last != count_last);
            if (store_write_valid) begin
                if (count_last) begin
                    tile_count <= '0;
                    ctu_half   <= !ctu_half;
                end else begin
                    tile_count <= tile_count + 9'd1;
                end
            end
        end
    end

    // STORE WRITES
    assign store_write_valid = head_valid && half_free[ctu_half];
    assign store_write_half  = ctu_half;
    assign store_write_tile  = tile_count;
    assign store_write_data  = head_data;
    assign ctu_received      = store_write_valid && count_last;

endmodule
