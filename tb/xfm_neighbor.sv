module xfm_neighbor (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         res_valid,
    input  logic [7:0]   res_tag,
    input  logic [175:0] res_data,
    output logic         rec_valid,
    output logic [7:0]   rec_tag,
    output logic [175:0] rec_data,
    input  int           corrupt_unit,   // unit whose first returned tag is altered
    input  int           missing_unit,   // unit whose first returned beat is left out
    input  int           spurious_unit,  // unit whose returns a stray beat follows
    input  int           altered_from,   // returned beats in these cycles carry an altered tag
    input  int           altered_to,
    input  int           corrupt_cycle,  // cycle whose returned tag is altered
    output int           failures,
    output int           units_taken     // units taken since rst_n was last low
);

    localparam int LATENCY = 10;
    localparam int RING = 128;

    // RETURN SLOTS BY CYCLE
    logic         slot_valid [0:RING-1];
    logic         slot_used [0:RING-1];
    logic [7:0]   slot_tag [0:RING-1];
    logic [175:0] slot_data [0:RING-1];

    logic [175:0] unit_beats [0:63];
    logic [7:0]   unit_tag;
    int           unit_count;
    int           unit_index;
    int           cycle;
    int           low_edges;             // clk edges in a row with rst_n low
    logic [1:0]   pin_history;           // rst_n at the last two clk edges, the latest in bit 0
    logic         core_restart;          // the core's flops take their reset at this edge
    logic         reset_acted;           // the core's first reset has acted

    initial begin
        failures = 0;
        units_taken = 0;
        unit_count = 0;
        unit_index = 0;
        unit_tag = '0;
        cycle = 0;
        low_edges = 0;
        pin_history = 2'b11;
        reset_acted = 1'b0;
        rec_valid = 1'b0;
        rec_tag = '0;
        rec_data = '0;
        for (int i = 0; i < RING; i++) begin
            slot_valid[i] = 1'b0;
            slot_used[i] = 1'b0;
            slot_tag[i] = '0;
            slot_data[i] = '0;
        end
    end

    task automatic report(string text);
        failures++;
        if (failures <= 20) $display("FAIL neighbor cycle %0d: %s", cycle, text);
    endtask

    function automatic int tiles_of(input logic [1:0] size);
        return size == 2'd0 ? 1 : size == 2'd1 ? 4 : size == 2'd2 ? 16 : 64;
    endfunction

    // Each sample is rounded toward zero to a multiple of 4.
    function automatic logic [175:0] rounded(input logic [175:0] residual);
        logic [175:0] value;
        logic [10:0] sample;
        for (int i = 0; i < 16; i++) begin
            sample = residual[11*i +: 11];
            value[11*i +: 11] = sample[10] ? -((-sample) & 11'h7fc) : sample & 11'h7fc;
        end
        return value;
    endfunction

    // The size field alone picks the tile order, so 8x8 chroma units come back like 8x8 luma units.
    function automatic int tile_at(input int position, input logic [1:0] size, input logic order);
        if (size != 2'd1) return position;
        case (position)
            0: return 3;
            1: return order ? 2 : 1;
            2: return 0;
            default: return order ? 1 : 2;
        endcase
    endfunction

    task automatic schedule(input int last_cycle);
        int tiles;
        tiles = tiles_of(unit_tag[7:6]);
        for (int i = 0; i < tiles; i++) begin
            int slot;
            slot = (last_cycle + LATENCY + i) % RING;
            if (slot_used[slot])
                report($sformatf("unit %0d (tag %02h) would return over another unit's beat", unit_index, unit_tag));
            slot_used[slot] = 1'b1;
            slot_valid[slot] = !(i == 0 && unit_index == missing_unit);
            slot_tag[slot] = unit_tag ^ (i == 0 && unit_index == corrupt_unit ? 8'h0a : 8'h00)
                             ^ (i == 0 && unit_index == missing_unit ? 8'h11 : 8'h00);
            slot_data[slot] = rounded(unit_beats[tile_at(i, unit_tag[7:6], unit_tag[5])]);
        end
        if (unit_index == spurious_unit) begin
            int slot;
            slot = (last_cycle + LATENCY + tiles + 2) % RING;
            if (!slot_used[slot]) begin
                slot_used[slot] = 1'b1;
                slot_valid[slot] = 1'b1;
                slot_tag[slot] = unit_tag ^ 8'h15;
                slot_data[slot] = {11{16'h5a3c}};
            end
        end
    endtask

    // The neighbor is not reset with the core: units sent before rst_n still come back, and a unit cut short
    // by the core reset is dropped. The core's flops take the reset two edges after an edge that samples rst_n
    // low. Until the core's first reset has acted (from the fourth clk edge with rst_n low, as the interface
    // gives it), the link carries power-up state and is ignored.
    always @(posedge clk) begin
        int slot;
        cycle = cycle + 1;
        core_restart = !pin_history[1];
        pin_history = {pin_history[0], rst_n};
        if (!rst_n || core_restart) units_taken = 0;
        low_edges = rst_n ? 0 : low_edges + 1;
        if (low_edges >= 4) reset_acted = 1'b1;

        // WHOLE UNITS IN
        if (res_valid === 1'b1 && reset_acted && !core_restart) begin
            if (unit_count == 0) unit_tag = res_tag;
            else if (res_tag !== unit_tag)
                report($sformatf("unit %0d: tag changed from %02h to %02h inside the unit", units_taken, unit_tag,
                                 res_tag));
            unit_beats[unit_count] = res_data;
            unit_count++;
            if (unit_count == tiles_of(unit_tag[7:6])) begin
                unit_index = units_taken;
                schedule(cycle);
                unit_count = 0;
                units_taken++;
            end
        end else if (unit_count != 0) begin
            if (rst_n && !core_restart)
                report($sformatf("unit %0d (tag %02h): residual stopped after %0d of %0d beats", units_taken,
                                 unit_tag, unit_count, tiles_of(unit_tag[7:6])));
            unit_count = 0;
        end

        // RETURNS OUT
        // A beat driven here is sampled in the cycle that the testbench numbers as this one. An altered tag
        // differs from cycle to cycle, so that BAD_TAG shows which mismatch came last.
        slot = (cycle + 1) % RING;
        if (slot_used[slot]) begin
            rec_valid <= slot_valid[slot];
            rec_tag <= slot_tag[slot] ^ (cycle >= altered_from && cycle <= altered_to ? {1'b1, 7'(cycle)} : 8'h00)
                                      ^ (cycle + 1 == corrupt_cycle ? 8'h0a : 8'h00);
            rec_data <= slot_data[slot];
            slot_used[slot] = 1'b0;
        end else begin
            rec_valid <= 1'b0;
            rec_tag <= '0;
            rec_data <= '0;
        end
    end

endmodule
