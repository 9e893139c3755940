// SOURCE STORE REQUESTS
// The write port and the two read ports never name one half in the same cycle. The proof of
// the bank 6 read enable rests on this, so every bench run checks it after the first reset.
module half_request_check (
    input logic clk,
    input logic reset,
    input logic write_valid,
    input logic write_half,
    input logic read_a_valid,
    input logic read_a_half,
    input logic read_b_valid,
    input logic read_b_half
);

    logic reset_seen = 1'b0;

    always @(posedge clk) begin
        if (reset === 1'b1) begin
            reset_seen <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (reset_seen && reset === 1'b0) begin
            if (write_valid && read_a_valid && write_half == read_a_half) begin
                $error("ASSUMED source_store write and read A both name half %0d", write_half);
            end
            if (write_valid && read_b_valid && write_half == read_b_half) begin
                $error("ASSUMED source_store write and read B both name half %0d", write_half);
            end
            if (read_a_valid && read_b_valid && read_a_half == read_b_half) begin
                $error("ASSUMED source_store reads A and B both name half %0d", read_a_half);
            end
        end
    end

endmodule

// PREDICTOR MODES
// What the proofs give for the predictor's mode, seen at the scheduler's output.
module beat_mode_check (
    input logic       clk,
    input logic       reset,
    input logic       beat_valid,
    input logic [5:0] beat_mode
);

    logic reset_seen = 1'b0;

    always @(posedge clk) begin
        if (reset === 1'b1) begin
            reset_seen <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (reset_seen && reset === 1'b0 && beat_valid === 1'b1 && !(beat_mode <= 6'd34)) begin
            $error("ASSUMED unit_scheduler beat_mode %0d past mode 34", beat_mode);
        end
    end

endmodule

bind source_store half_request_check u_half_request_check (
    .clk          (clk),
    .reset        (reset),
    .write_valid  (write_valid),
    .write_half   (write_half),
    .read_a_valid (read_a_valid),
    .read_a_half  (read_a_half),
    .read_b_valid (read_b_valid),
    .read_b_half  (read_b_half)
);

bind unit_scheduler beat_mode_check u_beat_mode_check (
    .clk        (clk),
    .reset      (reset),
    .beat_valid (beat_valid),
    .beat_mode  (beat_mode)
);
