// SOURCE BANK READS
// The original source store and the copy with g_bank[6].read_b_here at 1 run side by side on
// one set of banks, each with its own read register, as the macro model keeps it. The banks
// are written by the original's pins, and the copy's write pins, with the even tile's kept
// share that feeds them, are checked against them. Both read tiles must agree in every cycle
// from a start of zeros.
module bank_read_proof (
    input logic         clk,
    input logic         reset,
    input logic         write_valid,
    input logic         write_half,
    input logic [8:0]   write_tile,
    input logic [159:0] write_data,
    input logic         read_a_valid,
    input logic         read_a_half,
    input logic [8:0]   read_a_tile,
    input logic         read_b_valid,
    input logic         read_b_half,
    input logic [8:0]   read_b_tile
);

    logic [159:0]     original_a;
    logic [159:0]     original_b;
    logic [7:0]       original_enable;
    logic [7:0]       original_write;
    logic [7:0][7:0]  original_address;
    logic [7:0][63:0] original_word;
    logic [7:0][63:0] original_read;
    logic [31:0]      original_share;
    logic [159:0]     mutant_a;
    logic [159:0]     mutant_b;
    logic [7:0]       mutant_enable;
    logic [7:0]       mutant_write;
    logic [7:0][7:0]  mutant_address;
    logic [7:0][63:0] mutant_word;
    logic [7:0][63:0] mutant_read;
    logic [31:0]      mutant_share;

    source_store_original u_original (
        .clk              (clk),
        .reset            (reset),
        .write_valid      (write_valid),
        .write_half       (write_half),
        .write_tile       (write_tile),
        .write_data       (write_data),
        .read_a_valid     (read_a_valid),
        .read_a_half      (read_a_half),
        .read_a_tile      (read_a_tile),
        .read_a_data      (original_a),
        .read_b_valid     (read_b_valid),
        .read_b_half      (read_b_half),
        .read_b_tile      (read_b_tile),
        .read_b_data      (original_b),
        .ram_chip_enable  (original_enable),
        .ram_write_enable (original_write),
        .ram_address      (original_address),
        .ram_write_data   (original_word),
        .ram_read_data    (original_read),
        .even_share_out   (original_share)
    );

    source_store_mutant u_mutant (
        .clk              (clk),
        .reset            (reset),
        .write_valid      (write_valid),
        .write_half       (write_half),
        .write_tile       (write_tile),
        .write_data       (write_data),
        .read_a_valid     (read_a_valid),
        .read_a_half      (read_a_half),
        .read_a_tile      (read_a_tile),
        .read_a_data      (mutant_a),
        .read_b_valid     (read_b_valid),
        .read_b_half      (read_b_half),
        .read_b_tile      (read_b_tile),
        .read_b_data      (mutant_b),
        .ram_chip_enable  (mutant_enable),
        .ram_write_enable (mutant_write),
        .ram_address      (mutant_address),
        .ram_write_data   (mutant_word),
        .ram_read_data    (mutant_read),
        .even_share_out   (mutant_share)
    );

    // BANKS
    // A read in a write cycle returns the old word.
    for (genvar j = 0; j < 8; j++) begin : g_bank
        reg [63:0] words [0:255];

        always @(posedge clk) begin
            if (original_enable[j]) begin
                if (original_write[j]) words[original_address[j]] <= original_word[j];
                original_read[j] <= words[original_address[j]];
            end
            if (mutant_enable[j]) mutant_read[j] <= words[mutant_address[j]];
        end
    end

    // REQUESTS AND RESULTS
    // No two requests name one half in a cycle, as the store's own rule states. The bench
    // checks this rule in every run.
    always @* begin
        assume (!(write_valid && read_a_valid && write_half == read_a_half));
        assume (!(write_valid && read_b_valid && write_half == read_b_half));
        assume (!(read_a_valid && read_b_valid && read_a_half == read_b_half));
        assert (mutant_a == original_a);
        assert (mutant_b == original_b);
        assert (mutant_write == original_write);
        assert (mutant_share == original_share);
        for (int j = 0; j < 8; j++) begin
            if (original_write[j]) begin
                assert (mutant_enable[j] == original_enable[j]);
                assert (mutant_address[j] == original_address[j]);
                assert (mutant_word[j] == original_word[j]);
            end
        end
    end

endmodule
