// Row buffer: twelve 256x64 banks by CTU column, two prefetch read ports and the offset-pass port.
module row_buffer_access (
    input  logic        clk,
    input  logic        reset,

    input  logic        prefetch_a_valid,
    input  logic [6:0]  prefetch_a_column,
    input  logic [4:0]  prefetch_a_word,
    output logic [63:0] prefetch_a_data,

    input  logic        prefetch_b_valid,
    input  logic [6:0]  prefetch_b_column,
    input  logic [4:0]  prefetch_b_word,
    output logic [63:0] prefetch_b_data,

    input  logic        op_valid,
    input  logic        op_write,
    input  logic [6:0]  op_column,
    input  logic [4:0]  op_word,
    input  logic [63:0] op_write_data,
    output logic        op_grant,
    output logic [63:0] op_read_data
);

    localparam int BANKS = 12;

    // Nothing here outlives a reset: the next CTU after one starts a picture with no row above.
    logic unused_reset;
    assign unused_reset = reset;

    // Column c has its 20-word entry in bank c mod 12 at address 20 * (c / 12).
    function automatic logic [3:0] column_bank(input logic [6:0] column);
        return 4'(column % 7'd12);
    endfunction

    function automatic logic [7:0] entry_address(input logic [6:0] column, input logic [4:0] word);
        return 8'(column / 7'd12) * 8'd20 + {3'd0, word};
    endfunction

    // REQUESTS
    logic [3:0] prefetch_a_bank;
    logic [3:0] prefetch_b_bank;
    logic [3:0] op_bank;
    logic [7:0] prefetch_a_address;
    logic [7:0] prefetch_b_address;
    logic [7:0] op_address;
    logic       op_taken;

    assign prefetch_a_bank    = column_bank(prefetch_a_column);
    assign prefetch_b_bank    = column_bank(prefetch_b_column);
    assign op_bank            = column_bank(op_column);
    assign prefetch_a_address = entry_address(prefetch_a_column, prefetch_a_word);
    assign prefetch_b_address = entry_address(prefetch_b_column, prefetch_b_word);
    assign op_address         = entry_address(op_column, op_word);

    // The prefetch has a fixed latency, so it keeps the bank and the offset pass waits.
    assign op_grant = !(prefetch_a_valid && prefetch_a_bank == op_bank)
                   && !(prefetch_b_valid && prefetch_b_bank == op_bank);
    assign op_taken = op_valid && op_grant;

    // BANKS
    logic [63:0] bank_read_data [BANKS];
    logic [63:0] bank_capture [BANKS];     // word read two cycles before

    for (genvar i = 0; i < BANKS; i++) begin : g_bank
        logic       prefetch_a_here;
        logic       prefetch_b_here;
        logic       op_here;
        logic       chip_enable;
        logic       write_enable;
        logic [7:0] address;

        assign prefetch_a_here = prefetch_a_valid && prefetch_a_bank == 4'(i);
        assign prefetch_b_here = prefetch_b_valid && prefetch_b_bank == 4'(i);
        assign op_here         = op_taken && op_bank == 4'(i);
        assign chip_enable     = prefetch_a_here || prefetch_b_here || op_here;
        assign write_enable    = op_here && op_write;

        always_comb begin
            if (prefetch_a_here) begin
                address = prefetch_a_address;
            end else if (prefetch_b_here) begin
                address = prefetch_b_address;
            end else begin
                address = op_address;
            end
        end

        sram_256x64 u_ram (
            .clk          (clk),
            .chip_enable  (chip_enable),
            .write_enable (write_enable),
            .address      (address),
            .write_data   (op_write_data),
            .read_data    (bank_read_data[i])
        );

        // A word is only used in the cycle after its capture, so the register loads every cycle.
        always_ff @(posedge clk) begin
            bank_capture[i] <= bank_read_data[i];
        end
    end

    // READ DATA
    // Bank numbers follow each request for two cycles to select its capture register.
    logic [3:0] prefetch_a_bank_held [2];
    logic [3:0] prefetch_b_bank_held [2];
    logic [3:0] op_bank_held [2];

    always_ff @(posedge clk) begin
        prefetch_a_bank_held[0] <= prefetch_a_bank;
        prefetch_a_bank_held[1] <= prefetch_a_bank_held[0];
        prefetch_b_bank_held[0] <= prefetch_b_bank;
        prefetch_b_bank_held[1] <= prefetch_b_bank_held[0];
        op_bank_held[0]         <= op_bank;
        op_bank_held[1]         <= op_bank_held[0];
    end

    assign prefetch_a_data = bank_capture[prefetch_a_bank_held[1]];
    assign prefetch_b_data = bank_capture[prefetch_b_bank_held[1]];
    assign op_read_data    = bank_capture[op_bank_held[1]];

endmodule
