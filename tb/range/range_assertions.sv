// ARRAY READS
// An index is judged only in cycles where its read reaches a register, DELAY cycles after the
// request. An unknown index counts as out of range, because in a netlist it can select any entry.
module array_read_check #(
    parameter string UNIT    = "",
    parameter string ARRAY   = "",
    parameter string INDEX   = "",
    parameter int    ENTRIES = 3,
    parameter int    WIDTH   = 2,
    parameter int    DELAY   = 0
) (
    input logic             clk,
    input logic             reset,
    input logic             used,
    input logic [WIDTH-1:0] index
);

    logic reset_seen = 1'b0;
    logic read_used;

    always @(posedge clk) begin
        if (reset === 1'b1) begin
            reset_seen <= 1'b1;
        end
    end

    if (DELAY == 0) begin : g_now
        assign read_used = used;
    end else begin : g_held
        logic [DELAY-1:0] requests;

        always @(posedge clk) begin
            requests <= DELAY'({requests, used});
        end

        assign read_used = requests[DELAY-1];
    end

    always @(posedge clk) begin
        if (reset_seen && reset === 1'b0 && read_used === 1'b1) begin
            if ($isunknown(index) || index >= WIDTH'(ENTRIES)) begin
                $error("RANGE %s %s[%s] read with index %0d, past entry %0d", UNIT, ARRAY, INDEX, index, ENTRIES - 1);
            end
        end
    end

endmodule

// SRAM CONTROL PINS
// After the first core reset every enable of a macro wrapper must be 0 or 1. A two-state
// simulator never sees x, so only four-state runs can fail here.
module sram_control_check #(
    parameter string UNIT  = "",
    parameter string BANKS = "",
    parameter string PIN   = "",
    parameter int    RAMS  = 1
) (
    input logic            clk,
    input logic            reset,
    input logic [RAMS-1:0] pin
);

    logic reset_seen = 1'b0;

    always @(posedge clk) begin
        if (reset === 1'b1) begin
            reset_seen <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (reset_seen && reset === 1'b0) begin
            for (int j = 0; j < RAMS; j++) begin
                if ($isunknown(pin[j])) begin
                    if (RAMS == 1) begin
                        $error("SRAM-CONTROL %s %s is %b after core reset", UNIT, PIN, pin[j]);
                    end else begin
                        $error("SRAM-CONTROL %s %s[%0d].%s is %b after core reset", UNIT, BANKS, j, PIN, pin[j]);
                    end
                end
            end
        end
    end

endmodule

// ROW BUFFER CAPTURE REGISTERS
// Bank numbers are a column modulo 12 held for two cycles, read against the request that
// launched them.
bind row_buffer_access array_read_check #(
    .UNIT("row_buffer_access"), .ARRAY("bank_capture"), .INDEX("prefetch_a_bank_held[1]"),
    .ENTRIES(12), .WIDTH(4), .DELAY(2)
) u_prefetch_a_range (.clk(clk), .reset(reset), .used(prefetch_a_valid), .index(prefetch_a_bank_held[1]));

bind row_buffer_access array_read_check #(
    .UNIT("row_buffer_access"), .ARRAY("bank_capture"), .INDEX("prefetch_b_bank_held[1]"),
    .ENTRIES(12), .WIDTH(4), .DELAY(2)
) u_prefetch_b_range (.clk(clk), .reset(reset), .used(prefetch_b_valid), .index(prefetch_b_bank_held[1]));

bind row_buffer_access array_read_check #(
    .UNIT("row_buffer_access"), .ARRAY("bank_capture"), .INDEX("op_bank_held[1]"),
    .ENTRIES(12), .WIDTH(4), .DELAY(2)
) u_op_range (.clk(clk), .reset(reset), .used(op_taken), .index(op_bank_held[1]));

// SAO DECISION
// The merge parameters count as read whenever their neighbour exists, whatever the enable of
// the component says, because that enable is read with the same index.
bind sao_decision array_read_check #(
    .UNIT("sao_decision"), .ARRAY("component_enable"), .INDEX("entry_component")
) u_component_enable_range (.clk(clk), .reset(reset), .used(stage_valid[0] && (left_exists || up_exists)),
                            .index(entry_component));

bind sao_decision array_read_check #(
    .UNIT("sao_decision"), .ARRAY("left_params"), .INDEX("entry_component")
) u_left_params_range (.clk(clk), .reset(reset), .used(stage_valid[0] && left_exists), .index(entry_component));

bind sao_decision array_read_check #(
    .UNIT("sao_decision"), .ARRAY("up_params"), .INDEX("entry_component")
) u_up_params_range (.clk(clk), .reset(reset), .used(stage_valid[0] && up_exists), .index(entry_component));

bind sao_decision array_read_check #(
    .UNIT("sao_decision"), .ARRAY("first_cost"), .INDEX("replay_band")
) u_first_cost_range (.clk(clk), .reset(reset), .used(replay != 2'd0), .index(replay_band));

bind sao_decision array_read_check #(
    .UNIT("sao_decision"), .ARRAY("first_offset"), .INDEX("replay_band")
) u_first_offset_range (.clk(clk), .reset(reset), .used(replay != 2'd0), .index(replay_band));

// OUTPUT QUEUE
bind output_stage array_read_check #(
    .UNIT("output_stage"), .ARRAY("queue"), .INDEX("queue_read")
) u_queue_range (.clk(clk), .reset(reset), .used(from_queue), .index(queue_read));

// MACRO ENABLES
bind source_store sram_control_check #(
    .UNIT("source_store"), .BANKS("g_bank"), .PIN("u_ram.chip_enable"), .RAMS(8)
) u_chip_enable_known (.clk(clk), .reset(reset), .pin({
    g_bank[7].u_ram.chip_enable, g_bank[6].u_ram.chip_enable, g_bank[5].u_ram.chip_enable, g_bank[4].u_ram.chip_enable,
    g_bank[3].u_ram.chip_enable, g_bank[2].u_ram.chip_enable, g_bank[1].u_ram.chip_enable, g_bank[0].u_ram.chip_enable}));

bind source_store sram_control_check #(
    .UNIT("source_store"), .BANKS("g_bank"), .PIN("u_ram.write_enable"), .RAMS(8)
) u_write_enable_known (.clk(clk), .reset(reset), .pin({
    g_bank[7].u_ram.write_enable, g_bank[6].u_ram.write_enable, g_bank[5].u_ram.write_enable, g_bank[4].u_ram.write_enable,
    g_bank[3].u_ram.write_enable, g_bank[2].u_ram.write_enable, g_bank[1].u_ram.write_enable, g_bank[0].u_ram.write_enable}));

bind recon_store_access sram_control_check #(
    .UNIT("recon_store_access"), .BANKS("g_bank"), .PIN("u_ram.chip_enable"), .RAMS(8)
) u_chip_enable_known (.clk(clk), .reset(reset), .pin({
    g_bank[7].u_ram.chip_enable, g_bank[6].u_ram.chip_enable, g_bank[5].u_ram.chip_enable, g_bank[4].u_ram.chip_enable,
    g_bank[3].u_ram.chip_enable, g_bank[2].u_ram.chip_enable, g_bank[1].u_ram.chip_enable, g_bank[0].u_ram.chip_enable}));

bind recon_store_access sram_control_check #(
    .UNIT("recon_store_access"), .BANKS("g_bank"), .PIN("u_ram.write_enable"), .RAMS(8)
) u_write_enable_known (.clk(clk), .reset(reset), .pin({
    g_bank[7].u_ram.write_enable, g_bank[6].u_ram.write_enable, g_bank[5].u_ram.write_enable, g_bank[4].u_ram.write_enable,
    g_bank[3].u_ram.write_enable, g_bank[2].u_ram.write_enable, g_bank[1].u_ram.write_enable, g_bank[0].u_ram.write_enable}));

bind row_buffer_access sram_control_check #(
    .UNIT("row_buffer_access"), .BANKS("g_bank"), .PIN("u_ram.chip_enable"), .RAMS(12)
) u_chip_enable_known (.clk(clk), .reset(reset), .pin({
    g_bank[11].u_ram.chip_enable, g_bank[10].u_ram.chip_enable, g_bank[9].u_ram.chip_enable, g_bank[8].u_ram.chip_enable,
    g_bank[7].u_ram.chip_enable, g_bank[6].u_ram.chip_enable, g_bank[5].u_ram.chip_enable, g_bank[4].u_ram.chip_enable,
    g_bank[3].u_ram.chip_enable, g_bank[2].u_ram.chip_enable, g_bank[1].u_ram.chip_enable, g_bank[0].u_ram.chip_enable}));

bind row_buffer_access sram_control_check #(
    .UNIT("row_buffer_access"), .BANKS("g_bank"), .PIN("u_ram.write_enable"), .RAMS(12)
) u_write_enable_known (.clk(clk), .reset(reset), .pin({
    g_bank[11].u_ram.write_enable, g_bank[10].u_ram.write_enable, g_bank[9].u_ram.write_enable, g_bank[8].u_ram.write_enable,
    g_bank[7].u_ram.write_enable, g_bank[6].u_ram.write_enable, g_bank[5].u_ram.write_enable, g_bank[4].u_ram.write_enable,
    g_bank[3].u_ram.write_enable, g_bank[2].u_ram.write_enable, g_bank[1].u_ram.write_enable, g_bank[0].u_ram.write_enable}));

bind sao_decision sram_control_check #(
    .UNIT("sao_decision"), .PIN("u_param_luma.chip_enable")
) u_luma_chip_enable_known (.clk(clk), .reset(reset), .pin(u_param_luma.chip_enable));

bind sao_decision sram_control_check #(
    .UNIT("sao_decision"), .PIN("u_param_luma.write_enable")
) u_luma_write_enable_known (.clk(clk), .reset(reset), .pin(u_param_luma.write_enable));

bind sao_decision sram_control_check #(
    .UNIT("sao_decision"), .PIN("u_param_chroma.chip_enable")
) u_chroma_chip_enable_known (.clk(clk), .reset(reset), .pin(u_param_chroma.chip_enable));

bind sao_decision sram_control_check #(
    .UNIT("sao_decision"), .PIN("u_param_chroma.write_enable")
) u_chroma_write_enable_known (.clk(clk), .reset(reset), .pin(u_param_chroma.write_enable));

// The mode register file sits in the top level, which the netlist replaces at gate level, so
// its enables are checked in the units that drive them.
bind mode_input sram_control_check #(
    .UNIT("intra_sao"), .PIN("u_mode_ram.write_enable")
) u_mode_write_enable_known (.clk(clk), .reset(reset), .pin(ram_write_enable));

bind mode_mapper sram_control_check #(
    .UNIT("intra_sao"), .PIN("u_mode_ram.read_enable")
) u_mode_read_enable_known (.clk(clk), .reset(reset), .pin(ram_read_enable));
