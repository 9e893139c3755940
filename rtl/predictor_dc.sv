// DC value of each component's reference array, ready two cycles after the array is written.
module predictor_dc (
    input  logic         clk,
    input  logic         reset,
    input  logic         test_enable,

    input  logic         build_valid,                // an array is written at the end of this cycle
    input  logic [1:0]   build_component,
    input  logic [1:0]   build_size,
    input  logic [319:0] luma_top,
    input  logic [319:0] luma_left,
    input  logic [159:0] cb_top,
    input  logic [159:0] cb_left,
    input  logic [159:0] cr_top,
    input  logic [159:0] cr_left,

    output logic [9:0]   dc_luma,                    // up to 16x16
    output logic [9:0]   dc_large,                   // 32x32
    output logic [9:0]   dc_cb,
    output logic [9:0]   dc_cr
);

    // SAMPLE ENABLES
    // Taken with the array, one copy for each four samples of a line, so that the sums start from
    // one AND-OR level and the samples past the unit size are already zero.
    logic       written;
    logic       written_clk;
    logic [2:0] written_component;               // one-hot
    logic [1:0] written_size;
    logic [2:0] near_enable [2][4];              // one-hot component, samples 4q to 4q+3 of each line
    logic       far_enable  [2][4];              // luma samples 16+4q to 19+4q

    always_ff @(posedge clk) begin
        if (reset) begin
            written <= 1'b0;
        end else begin
            written <= build_valid;
        end
    end

    clock_gate u_written_gate (
        .clk         (clk),
        .enable      (build_valid),
        .test_enable (test_enable),
        .gated_clk   (written_clk)
    );

    always_ff @(posedge written_clk) begin
        written_component <= 3'd1 << build_component;
        written_size      <= build_size;
        for (int s = 0; s < 2; s++) begin
            near_enable[s][0] <= 3'd1 << build_component;
            near_enable[s][1] <= build_size != 2'd0 ? 3'd1 << build_component : 3'd0;
            near_enable[s][2] <= build_size[1] ? 3'd1 << build_component : 3'd0;
            near_enable[s][3] <= build_size[1] ? 3'd1 << build_component : 3'd0;
            for (int q = 0; q < 4; q++) begin
                far_enable[s][q] <= build_component == 2'd0 && build_size == 2'd3;
            end
        end
    end

    // ROW SUMS
    // Carry-save sums of the 32 samples 0-15 of both lines (near, seven rows) and of the luma
    // samples 16-31 (far, five rows). A row never exceeds its sum, so 15 bits hold every row.
    function automatic logic [31:0] add_three(input logic [15:0] first, input logic [15:0] second, input logic [15:0] third);
        logic [15:0] carry;
        carry = (first & second) | (first & third) | (second & third);
        return {carry[14:0], 1'b0, first ^ second ^ third};
    endfunction

    function automatic logic [104:0] seven_rows(input logic [319:0] samples);
        logic [15:0] row [32];
        for (int k = 0; k < 32; k++) begin
            row[k] = 16'(samples[10*k +: 10]);
        end
        for (int g = 0; g < 10; g++) begin                  // 32 rows to 22
            {row[2*g+1], row[2*g]} = add_three(row[3*g], row[3*g+1], row[3*g+2]);
        end
        row[20] = row[30];
        row[21] = row[31];
        for (int g = 0; g < 7; g++) begin                   // 22 to 15
            {row[2*g+1], row[2*g]} = add_three(row[3*g], row[3*g+1], row[3*g+2]);
        end
        row[14] = row[21];
        for (int g = 0; g < 5; g++) begin                   // 15 to 10
            {row[2*g+1], row[2*g]} = add_three(row[3*g], row[3*g+1], row[3*g+2]);
        end
        for (int g = 0; g < 3; g++) begin                   // 10 to 7
            {row[2*g+1], row[2*g]} = add_three(row[3*g], row[3*g+1], row[3*g+2]);
        end
        row[6] = row[9];
        return {row[6][14:0], row[5][14:0], row[4][14:0], row[3][14:0], row[2][14:0], row[1][14:0], row[0][14:0]};
    endfunction

    logic [319:0] near_samples;
    logic [319:0] far_samples;
    logic [104:0] near_now;
    logic [74:0]  far_now;

    always_comb begin
        logic [104:0] far_seven;
        logic [15:0]  row [7];
        for (int k = 0; k < 16; k++) begin
            logic [2:0] top_enable;
            logic [2:0] left_enable;
            top_enable  = near_enable[0][k/4];
            left_enable = near_enable[1][k/4];
            near_samples[10*k +: 10]       = ({10{top_enable[0]}} & luma_top[10*k +: 10])
                                           | ({10{top_enable[1]}} & cb_top[10*k +: 10])
                                           | ({10{top_enable[2]}} & cr_top[10*k +: 10]);
            near_samples[160 + 10*k +: 10] = ({10{left_enable[0]}} & luma_left[10*k +: 10])
                                           | ({10{left_enable[1]}} & cb_left[10*k +: 10])
                                           | ({10{left_enable[2]}} & cr_left[10*k +: 10]);
            far_samples[10*k +: 10]        = {10{far_enable[0][k/4]}} & luma_top[160 + 10*k +: 10];
            far_samples[160 + 10*k +: 10]  = {10{far_enable[1][k/4]}} & luma_left[160 + 10*k +: 10];
        end
        near_now = seven_rows(near_samples);

        // The far samples take one level more, since they need no component choice.
        far_seven = seven_rows(far_samples);
        for (int k = 0; k < 7; k++) begin
            row[k] = 16'(far_seven[15*k +: 15]);
        end
        {row[1], row[0]} = add_three(row[0], row[1], row[2]);
        {row[3], row[2]} = add_three(row[3], row[4], row[5]);
        row[4] = row[6];
        far_now = {row[4][14:0], row[3][14:0], row[2][14:0], row[1][14:0], row[0][14:0]};
    end

    logic        rows_valid;
    logic        rows_clk;
    logic [2:0]  rows_component;
    logic [1:0]  rows_size;
    logic [104:0] near_rows;
    logic [74:0]  far_rows;

    always_ff @(posedge clk) begin
        if (reset) begin
            rows_valid <= 1'b0;
        end else begin
            rows_valid <= written;
        end
    end

    clock_gate u_rows_gate (
        .clk         (clk),
        .enable      (written),
        .test_enable (test_enable),
        .gated_clk   (rows_clk)
    );

    always_ff @(posedge rows_clk) begin
        rows_component <= written_component;
        rows_size      <= written_size;
        near_rows      <= near_now;
        far_rows       <= far_now;
    end

    // TOTALS
    // Up to 16x16 the sum is resolved here and shifted where it is used. A 32x32 luma sum leaves
    // as three rows, because 64 samples and the carry do not fit in two cycles.
    logic [15:0] near_pair [2];
    logic [15:0] large_now [3];
    logic [14:0] total_now;

    always_comb begin
        logic [15:0] row     [8];
        logic [15:0] far_row [5];
        logic [15:0] merged  [5];
        for (int k = 0; k < 7; k++) begin
            row[k] = 16'(near_rows[15*k +: 15]);
        end
        row[7] = 16'd4 << rows_size;                                    // rounding, N / 2
        for (int k = 0; k < 5; k++) begin
            far_row[k] = 16'(far_rows[15*k +: 15]);
        end

        {row[1], row[0]} = add_three(row[0], row[1], row[2]);           // near: 8 rows to 6
        {row[3], row[2]} = add_three(row[3], row[4], row[5]);
        row[4] = row[6];
        row[5] = row[7];
        {row[1], row[0]} = add_three(row[0], row[1], row[2]);           // 6 to 4
        {row[3], row[2]} = add_three(row[3], row[4], row[5]);
        {row[1], row[0]} = add_three(row[0], row[1], row[2]);           // 4 to 3
        {near_pair[1], near_pair[0]} = add_three(row[0], row[1], row[3]);

        {far_row[1], far_row[0]} = add_three(far_row[0], far_row[1], far_row[2]);   // far: 5 to 4
        {far_row[2], far_row[1]} = add_three(far_row[1], far_row[3], far_row[4]);   // 4 to 3
        merged[0] = row[0];                                             // both: 7 rows to 5
        merged[1] = row[1];
        {merged[3], merged[2]} = add_three(row[3], far_row[0], far_row[1]);
        merged[4] = far_row[2];
        {merged[1], merged[0]} = add_three(merged[0], merged[1], merged[2]);    // 5 to 4
        {large_now[1], large_now[0]} = add_three(merged[0], merged[1], merged[3]);   // 4 to 3
        large_now[2] = merged[4];

        total_now = 15'(near_pair[0] + near_pair[1]);
    end

    logic [14:0] luma_total;
    logic [1:0]  luma_size;
    logic [15:0] luma_large [3];
    logic [14:0] cb_total;
    logic [1:0]  cb_size;
    logic [14:0] cr_total;
    logic [1:0]  cr_size;

    always_ff @(posedge clk) begin
        if (rows_valid && rows_component[0]) begin
            luma_total <= total_now;
            luma_size  <= rows_size;
            luma_large <= large_now;
        end
        if (rows_valid && rows_component[1]) begin
            cb_total <= total_now;
            cb_size  <= rows_size;
        end
        if (rows_valid && rows_component[2]) begin
            cr_total <= total_now;
            cr_size  <= rows_size;
        end
    end

    // DC VALUES
    logic [15:0] large_sum [2];

    always_comb begin
        {large_sum[1], large_sum[0]} = add_three(luma_large[0], luma_large[1], luma_large[2]);
        dc_large = 10'((large_sum[0] + large_sum[1]) >> 6);
        dc_luma  = 10'(luma_total >> (3'(luma_size) + 3'd3));
        dc_cb    = 10'(cb_total >> (3'(cb_size) + 3'd3));
        dc_cr    = 10'(cr_total >> (3'(cr_size) + 3'd3));
    end

endmodule
