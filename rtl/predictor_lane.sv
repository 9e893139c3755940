// One predictor lane: a two-tap angular or a planar sample from one sum of eight terms.
module predictor_lane #(
    parameter int COLUMN = 0,                      // lane position in the tile, along the main line
    parameter int ROW    = 0
) (
    input  logic [4:0]  far_select,                // angular terms by fraction bit, all clear for planar
    input  logic [5:0]  near_select,
    input  logic [9:0]  near,
    input  logic [9:0]  far,
    input  logic [31:0] row_pair,                  // planar sums in carry-save form, zero unless planar
    input  logic [31:0] column_pair,
    input  logic [13:0] side_step,                 // complements of the side and main samples scaled
    input  logic [13:0] main_step,                 // by 32 / N, zero unless planar
    output logic [9:0]  sample
);

    // TERMS
    // Both forms end with a shift by 6. (32 - f) * a + f * b is the sum over the bits of f of
    // (f[k] ? b : a) << k, plus a. The planar steps are subtracted as complements, whose missing
    // ones the planar sums already hold.
    logic [15:0] angular_term [6];
    logic [15:0] planar_term  [8];
    logic [15:0] term         [8];
    logic [15:0] sum;

    always_comb begin
        for (int k = 0; k < 5; k++) begin
            angular_term[k] = ({16{far_select[k]}} & (16'(far) << (k + 1)))
                            | ({16{near_select[k]}} & (16'(near) << (k + 1)));
        end
        angular_term[5] = {16{near_select[5]}} & (16'(near) << 1);

        planar_term[0] = row_pair[15:0];
        planar_term[1] = row_pair[31:16];
        planar_term[2] = column_pair[15:0];
        planar_term[3] = column_pair[31:16];
        planar_term[4] = COLUMN % 2 == 1 ? 16'(signed'(side_step)) : '0;
        planar_term[5] = COLUMN >= 2 ? 16'(signed'(side_step)) << 1 : '0;
        planar_term[6] = ROW % 2 == 1 ? 16'(signed'(main_step)) : '0;
        planar_term[7] = ROW >= 2 ? 16'(signed'(main_step)) << 1 : '0;

        for (int k = 0; k < 8; k++) begin
            term[k] = planar_term[k];
            if (k < 6) begin
                term[k] |= angular_term[k];
            end
        end
        sum = term[0] + term[1] + term[2] + term[3] + term[4] + term[5] + term[6] + term[7] + 16'd32;
    end

    assign sample = sum[15:6];

endmodule
