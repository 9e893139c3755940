// PREDICTOR MODE
// Given candidate lists within 0 to 34, beat_mode stays within 0 to 34, so bit 5 of
// beat_mode - 10 is 0 wherever the predictor selects that difference (beat_mode above 10).
// The cost unit's winner is left free, since any slot of the list may win.
module beat_mode_range_proof (
    input logic        clk,
    input logic        reset,
    input logic [23:0] unit_candidates
);

    logic       beat_valid;
    logic [5:0] beat_mode;
    logic [5:0] beat_mode_less_10;

    unit_scheduler u_unit_scheduler (
        .clk             (clk),
        .reset           (reset),
        .unit_candidates (unit_candidates),
        .beat_valid      (beat_valid),
        .beat_mode       (beat_mode)
    );

    assign beat_mode_less_10 = beat_mode - 6'd10;

    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (reset) reset_seen <= 1'b1;
    end

    always @* begin
`ifdef FROM_ZEROS
        assume (unit_candidates[5:0] <= 6'd34 && unit_candidates[11:6] <= 6'd34
                && unit_candidates[17:12] <= 6'd34 && unit_candidates[23:18] <= 6'd34);
        assert (beat_mode <= 6'd34);
        assert (!(beat_mode > 6'd10 && beat_mode_less_10[5]));
`else
        if (reset_seen) begin
            assume (unit_candidates[5:0] <= 6'd34 && unit_candidates[11:6] <= 6'd34
                    && unit_candidates[17:12] <= 6'd34 && unit_candidates[23:18] <= 6'd34);
        end
        if (reset_seen && beat_valid) begin
            assert (beat_mode <= 6'd34);
            assert (!(beat_mode > 6'd10 && beat_mode_less_10[5]));
        end
`endif
    end

endmodule
