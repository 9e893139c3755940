// MODE MAPPER CANDIDATES
// Every candidate list that the mapper offers holds modes 0 to 34 in all four slots. FROM_ZEROS
// checks every cycle from a start of zeros, otherwise every cycle after the first reset.
module candidate_range_proof (
    input logic        clk,
    input logic        reset,
    input logic [63:0] ram_read_data,
    input logic        modes_received,
    input logic        ctu_start,
    input logic        unit_advance
);

    logic [23:0] unit_candidates;

    mode_mapper u_mode_mapper (
        .clk             (clk),
        .reset           (reset),
        .ram_read_data   (ram_read_data),
        .modes_received  (modes_received),
        .ctu_start       (ctu_start),
        .unit_advance    (unit_advance),
        .unit_candidates (unit_candidates)
    );

    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (reset) reset_seen <= 1'b1;
    end

    always @* begin
`ifdef FROM_ZEROS
        assert (unit_candidates[5:0] <= 6'd34);
        assert (unit_candidates[11:6] <= 6'd34);
        assert (unit_candidates[17:12] <= 6'd34);
        assert (unit_candidates[23:18] <= 6'd34);
`else
        if (reset_seen) begin
            assert (unit_candidates[5:0] <= 6'd34);
            assert (unit_candidates[11:6] <= 6'd34);
            assert (unit_candidates[17:12] <= 6'd34);
            assert (unit_candidates[23:18] <= 6'd34);
        end
`endif
    end

endmodule
