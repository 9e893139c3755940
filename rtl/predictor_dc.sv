// DC value of each component's reference array, ready two cycles after the array is written.
module predictor_dc (
    input  logic         clk,
    input  logic         reset,
    input  logic         test_enable,

    input  logic         array_written,
    input  logic [1:0]   array_component,
    input  logic [1:0]   luma_size,
    input  logic [1:0]   cb_size,
    input  logic [1:0]   cr_size,
    input  logic [319:0] luma_top,
    input  logic [319:0] luma_left,
    input  logic [159:0] cb_top,
    input  logic [159:0] cb_left,
    input  logic [159:0] cr_top,
    input  logic [159:0] cr_left,

    output logic [9:0]   dc_luma,
    output logic [9:0]   dc_cb,
    output logic [9:0]   dc_cr
);

    // PARTIAL SUMS
    // Groups of four samples of the top line (0-7) and the left column (8-15), so that the second
    // cycle only adds the groups that the unit size takes.
    logic [9:0]  top_sample  [32];
    logic [9:0]  left_sample [32];
    logic [1:0]  size_now;
    logic [11:0] group_now   [16];

    always_comb begin
        case (array_component)
            2'd0:    size_now = luma_size;
            2'd1:    size_now = cb_size;
            default: size_now = cr_size;
        endcase
        for (int k = 0; k < 32; k++) begin
            top_sample[k]  = {10{array_component == 2'd0}} & luma_top[10*k +: 10];
            left_sample[k] = {10{array_component == 2'd0}} & luma_left[10*k +: 10];
            if (k < 16) begin
                top_sample[k]  |= ({10{array_component == 2'd1}} & cb_top[10*k +: 10])
                                | ({10{array_component[1]}} & cr_top[10*k +: 10]);
                left_sample[k] |= ({10{array_component == 2'd1}} & cb_left[10*k +: 10])
                                | ({10{array_component[1]}} & cr_left[10*k +: 10]);
            end
        end
        for (int g = 0; g < 8; g++) begin
            group_now[g]     = 12'(top_sample[4*g]) + 12'(top_sample[4*g+1]) + 12'(top_sample[4*g+2]) + 12'(top_sample[4*g+3]);
            group_now[8 + g] = 12'(left_sample[4*g]) + 12'(left_sample[4*g+1]) + 12'(left_sample[4*g+2]) + 12'(left_sample[4*g+3]);
        end
    end

    logic        groups_valid;
    logic        groups_clk;
    logic [1:0]  groups_component;
    logic [1:0]  groups_size;
    logic [11:0] groups [16];

    clock_gate u_groups_gate (
        .clk         (clk),
        .enable      (array_written),
        .test_enable (test_enable),
        .gated_clk   (groups_clk)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            groups_valid <= 1'b0;
        end else begin
            groups_valid <= array_written;
        end
    end

    always_ff @(posedge groups_clk) begin
        groups_component <= array_component;
        groups_size      <= size_now;
        groups           <= group_now;
    end

    // DC VALUE
    logic [15:0] total;
    logic [9:0]  value;

    always_comb begin
        total = 16'd4 << groups_size;
        for (int g = 0; g < 8; g++) begin
            if (g < (1 << groups_size)) begin
                total += 16'(groups[g]) + 16'(groups[8+g]);
            end
        end
        value = 10'(total >> (3'(groups_size) + 3'd3));
    end

    always_ff @(posedge clk) begin
        if (groups_valid && groups_component == 2'd0) begin
            dc_luma <= value;
        end
        if (groups_valid && groups_component == 2'd1) begin
            dc_cb <= value;
        end
        if (groups_valid && groups_component[1]) begin
            dc_cr <= value;
        end
    end

endmodule
