// One predictor lane: a two-tap angular, planar, DC or edge-filtered sample from one sum of seven terms.
module predictor_lane #(
    parameter int COLUMN = 0,                      // lane position in the tile, along the main line
    parameter int ROW    = 0
) (
    input  logic [6:0]         kind,               // one-hot, as the lane kinds of angular_predictor
    input  logic [9:0]         near,
    input  logic [9:0]         far,
    input  logic [4:0]         fraction,
    input  logic [15:0]        row_sum,            // planar sums, scaled by 32 / N
    input  logic [15:0]        column_sum,
    input  logic signed [13:0] row_step,
    input  logic signed [13:0] column_step,
    input  logic [9:0]         left_sample,
    input  logic [9:0]         top_sample,
    input  logic [9:0]         dc_value,
    input  logic [9:0]         edge_base,
    input  logic signed [10:0] edge_step,
    output logic [9:0]         sample
);

    localparam int ANGULAR   = 0;
    localparam int PLANAR    = 1;
    localparam int DC_LEFT   = 2;
    localparam int DC_TOP    = 3;
    localparam int DC_CORNER = 4;
    localparam int DC_PLAIN  = 5;
    localparam int EDGE      = 6;

    logic               dc_filtered;
    logic signed [17:0] angular_term [6];
    logic signed [17:0] planar_term  [6];
    logic signed [17:0] dc_term      [3];
    logic signed [17:0] term         [7];
    logic signed [17:0] sum;
    logic signed [11:0] result;

    assign dc_filtered = kind[DC_LEFT] || kind[DC_TOP] || kind[DC_CORNER];

    // TERMS
    // Every kind is scaled to end with a shift by 6. (32 - f) * a + f * b is the sum over the bits
    // of f of (f[k] ? b : a) << k, plus a.
    always_comb begin
        for (int k = 0; k < 5; k++) begin
            angular_term[k] = 18'(fraction[k] ? far : near) << (k + 1);
        end
        angular_term[5] = 18'(near) << 1;

        planar_term[0] = 18'(row_sum);
        planar_term[1] = 18'(column_sum);
        planar_term[2] = COLUMN % 2 == 1 ? 18'(row_step) : '0;
        planar_term[3] = COLUMN >= 2 ? 18'(row_step) <<< 1 : '0;
        planar_term[4] = ROW % 2 == 1 ? 18'(column_step) : '0;
        planar_term[5] = ROW >= 2 ? 18'(column_step) <<< 1 : '0;

        dc_term[0] = 18'(kind[DC_TOP] ? top_sample : left_sample) << 4;
        dc_term[1] = 18'(dc_value) << 5;
        dc_term[2] = 18'(kind[DC_CORNER] ? top_sample : dc_value) << 4;

        for (int k = 0; k < 6; k++) begin
            term[k] = ({18{kind[ANGULAR]}} & angular_term[k]) | ({18{kind[PLANAR]}} & planar_term[k]);
            if (k < 3) begin
                term[k] |= {18{dc_filtered}} & dc_term[k];
            end
        end
        term[0] |= {18{kind[EDGE]}} & (18'(edge_base) << 6);
        term[1] |= {18{kind[EDGE]}} & (18'(edge_step) <<< 6);
        term[6] = kind[EDGE] ? 18'sd0 : 18'sd32;   // rounding of the angular, planar and DC forms
        sum = term[0] + term[1] + term[2] + term[3] + term[4] + term[5] + term[6];
    end

    // RESULT
    assign result = 12'(sum >>> 6);

    always_comb begin
        if (kind[DC_PLAIN]) begin
            sample = dc_value;
        end else if (kind[EDGE] && result < 0) begin
            sample = 10'd0;
        end else if (kind[EDGE] && result > 12'sd1023) begin
            sample = 10'd1023;
        end else begin
            sample = 10'(result);
        end
    end

endmodule
