// Decoded mode input: port register, mode register file writes and CTU slot accounting.
module mode_input (
    input  logic        clk,
    input  logic        reset,
    input  logic        config_ready,

    input  logic        mode_valid,
    output logic        mode_ready,
    input  logic [63:0] mode_data,

    output logic        ram_write_enable,
    output logic [5:0]  ram_write_address,
    output logic [63:0] ram_write_data,
    output logic        modes_received,
    input  logic        modes_released
);

    localparam logic [2:0] SLOTS = 3'd4;

    // PORT ACCEPTANCE
    // A CTU claims its slot when its first word is accepted, so the register file write
    // never waits and no skid entry is needed.
    logic       accept;
    logic [3:0] port_word;                 // word index of the next accepted word
    logic [2:0] slots_claimed;             // CTUs begun at the port and not yet released
    logic [2:0] slots_kept;
    logic [2:0] slots_if_accept;
    logic       ready_if_idle;
    logic       ready_if_accept;

    assign accept = mode_valid && mode_ready;

    assign slots_kept      = slots_claimed - {2'b00, modes_released};
    assign slots_if_accept = slots_kept + {2'b00, port_word == 4'd0};
    assign ready_if_idle   = config_ready && (port_word != 4'd0 || slots_kept < SLOTS);
    assign ready_if_accept = config_ready && (port_word != 4'd15 || slots_if_accept < SLOTS);

    always_ff @(posedge clk) begin
        if (reset) begin
            port_word     <= '0;
            slots_claimed <= '0;
            mode_ready    <= 1'b0;
        end else begin
            if (accept) begin
                port_word     <= port_word + 4'd1;
                slots_claimed <= slots_if_accept;
                mode_ready    <= ready_if_accept;
            end else begin
                slots_claimed <= slots_kept;
                mode_ready    <= ready_if_idle;
            end
        end
    end

    // INPUT REGISTER
    logic        word_valid;
    logic [63:0] word_data;

    always_ff @(posedge clk) begin
        if (reset) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= accept;
        end
    end

    // Loaded every cycle, since mode_valid arrives late. word_valid marks an accepted word.
    always_ff @(posedge clk) begin
        word_data <= mode_data;
    end

    // REGISTER FILE WRITES
    logic [1:0] write_slot;                // CTU count mod 4
    logic [3:0] write_word;

    assign ram_write_enable  = word_valid;
    assign ram_write_address = {write_slot, write_word};
    assign ram_write_data    = word_data;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_slot     <= '0;
            write_word     <= '0;
            modes_received <= 1'b0;
        end else begin
            modes_received <= word_valid && write_word == 4'd15;
            if (word_valid) begin
                write_word <= write_word + 4'd1;
                if (write_word == 4'd15) begin
                    write_slot <= write_slot + 2'd1;
                end
            end
        end
    end

endmodule
