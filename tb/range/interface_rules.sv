// CONFIGURATION AND STATUS CROSSINGS
// Each side's copy must equal the other's values within LIMIT core cycles of their latest change,
// outside either reset. A later change, or the end of a reset, starts the count again.
module interface_crossing_check #(
    parameter int LIMIT = 24
) (
    input logic        clk,
    input logic        hclk,
    input logic        core_reset,
    input logic        ahb_reset,
    input logic        config_ready,
    input logic        config_capture,
    input logic [48:0] ahb_config,
    input logic [48:0] core_config,
    input logic [50:0] core_status,
    input logic [50:0] ahb_status,
    input logic        tag_error_event,
    input logic        framing_error_event,
    input logic        tag_error,
    input logic        framing_error
);

    logic reset_seen = 1'b0;
    int   config_wait = 0;
    int   status_wait = 0;
    int   config_longest = 0;
    int   status_longest = 0;
    logic [48:0] ahb_config_seen;
    logic [50:0] core_status_seen;
    logic tag_event_seen = 1'b0;
    logic framing_event_seen = 1'b0;

    always @(posedge clk) begin
        if (core_reset === 1'b1) begin
            reset_seen <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!reset_seen || core_reset !== 1'b0 || ahb_reset !== 1'b0) begin
            config_wait <= 0;
            status_wait <= 0;
        end else begin
            if (ahb_config !== ahb_config_seen) begin
                config_wait <= 0;
            end else if (config_ready !== 1'b1 || core_config !== ahb_config) begin
                config_wait <= config_wait + 1;
                if (config_wait + 1 > config_longest) config_longest <= config_wait + 1;
                if (config_wait + 1 == LIMIT + 1) begin
                    $error("INTERFACE configuration: the core's copy differs from the AHB registers for %0d core cycles (core %h, AHB %h)",
                           config_wait + 1, core_config, ahb_config);
                end
            end else begin
                config_wait <= 0;
            end
            if (core_status !== core_status_seen) begin
                status_wait <= 0;
            end else if (ahb_status !== core_status) begin
                status_wait <= status_wait + 1;
                if (status_wait + 1 > status_longest) status_longest <= status_wait + 1;
                if (status_wait + 1 == LIMIT + 1) begin
                    $error("INTERFACE status: the AHB copy differs from the core's status for %0d core cycles (core %h, AHB %h)",
                           status_wait + 1, core_status, ahb_status);
                end
            end else begin
                status_wait <= 0;
            end
        end
        ahb_config_seen  <= ahb_config;
        core_status_seen <= core_status;
    end

    // An event sets its sticky bit in the next cycle, whatever clear arrives with it.
    always @(posedge clk) begin
        if (reset_seen && core_reset === 1'b0) begin
            if (tag_event_seen && tag_error !== 1'b1) begin
                $error("INTERFACE sticky_status: TAG_ERROR is %b in the cycle after its event", tag_error);
            end
            if (framing_event_seen && framing_error !== 1'b1) begin
                $error("INTERFACE sticky_status: SOURCE_FRAMING is %b in the cycle after its event", framing_error);
            end
        end
        tag_event_seen     <= core_reset === 1'b0 && tag_error_event === 1'b1;
        framing_event_seen <= core_reset === 1'b0 && framing_error_event === 1'b1;
    end

    final begin
        if (reset_seen) begin
            $display("NOTE interface configuration copy behind for at most %0d core cycles, status copy for at most %0d",
                     config_longest, status_longest);
        end
    end

endmodule

// AHB SLAVE IN RESET
// From the first hclk edge with hresetn low the slave answers OKAY, ready and with zero data,
// and no register takes a write.
module interface_ahb_reset_check (
    input logic        hclk,
    input logic        ahb_reset,
    input logic        ahb_hreadyout,
    input logic        ahb_hresp,
    input logic [31:0] ahb_hrdata,
    input logic        data_write,
    input logic        size_wait
);

    logic reset_held = 1'b0;

    always @(posedge hclk) begin
        if (reset_held && ahb_reset === 1'b1) begin
            if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== '0) begin
                $error("INTERFACE ahb_reset: hreadyout %b, hresp %b, hrdata %h while hresetn is low",
                       ahb_hreadyout, ahb_hresp, ahb_hrdata);
            end
            if (data_write !== 1'b0 || size_wait !== 1'b0) begin
                $error("INTERFACE ahb_reset: a register write is under way while hresetn is low");
            end
        end
        reset_held <= ahb_reset === 1'b1;
    end

endmodule

// CORE PORTS AROUND RST_N
// From the first clk edge of the core reset every valid and ready of the core is low, and no
// returned beat is used. After it the input readies rise no earlier than the cycle after the
// first configuration transfer has landed.
module interface_core_reset_check (
    input logic clk,
    input logic core_reset,
    input logic config_capture,
    input logic src_ready,
    input logic mode_ready,
    input logic dbk_valid,
    input logic ent_valid,
    input logic xfm_res_valid,
    input logic recon_write_valid,
    input logic tag_error_event
);

    logic reset_held = 1'b0;
    logic reset_seen = 1'b0;
    logic landed = 1'b0;                   // a transfer has landed since the reset
    logic landed_before = 1'b0;            // and did so before the cycle now ending

    always @(posedge clk) begin
        if (reset_held && core_reset === 1'b1) begin
            if ({src_ready, mode_ready, dbk_valid, ent_valid, xfm_res_valid} !== 5'b0) begin
                $error("INTERFACE core_reset: src_ready %b, mode_ready %b, dbk_valid %b, ent_valid %b, xfm_res_valid %b in the core reset",
                       src_ready, mode_ready, dbk_valid, ent_valid, xfm_res_valid);
            end
            if (recon_write_valid !== 1'b0 || tag_error_event !== 1'b0) begin
                $error("INTERFACE core_reset: a returned beat is used in the core reset");
            end
        end
        if (reset_seen && core_reset === 1'b0 && !landed_before && (src_ready !== 1'b0 || mode_ready !== 1'b0)) begin
            $error("INTERFACE ready_after_config: src_ready %b, mode_ready %b before the configuration has landed",
                   src_ready, mode_ready);
        end
        reset_held    <= core_reset === 1'b1;
        landed_before <= landed && core_reset !== 1'b1;
        if (core_reset === 1'b1) begin
            reset_seen <= 1'b1;
            landed     <= 1'b0;
        end else if (config_capture === 1'b1) begin
            landed <= 1'b1;
        end
    end

endmodule

// ROW-BUFFER BANKS
// A bank serves one request a cycle: the prefetch ports never share one, and the offset pass
// gets a bank only when no prefetch reads it. A waiting offset-pass request stays as it is and
// is served within LIMIT cycles.
module interface_row_buffer_check #(
    parameter int LIMIT = 20
) (
    input logic       clk,
    input logic       reset,
    input logic       prefetch_a_valid,
    input logic [3:0] prefetch_a_bank,
    input logic       prefetch_b_valid,
    input logic [3:0] prefetch_b_bank,
    input logic       op_valid,
    input logic       op_grant,
    input logic       op_write,
    input logic [3:0] op_bank,
    input logic [6:0] op_column,
    input logic [4:0] op_word
);

    logic        reset_seen = 1'b0;
    logic        waiting = 1'b0;
    logic [12:0] waiting_request;
    int          wait_cycles = 0;
    int          longest = 0;

    always @(posedge clk) begin
        if (reset === 1'b1) begin
            reset_seen <= 1'b1;
            waiting    <= 1'b0;
            wait_cycles <= 0;
        end else if (reset_seen) begin
            if (prefetch_a_valid && prefetch_b_valid && prefetch_a_bank == prefetch_b_bank) begin
                $error("INTERFACE row_buffer_bank: both prefetch ports read bank %0d", prefetch_a_bank);
            end
            if (op_valid && op_grant && ((prefetch_a_valid && prefetch_a_bank == op_bank)
                                         || (prefetch_b_valid && prefetch_b_bank == op_bank))) begin
                $error("INTERFACE row_buffer_bank: the offset pass and a prefetch share bank %0d", op_bank);
            end
            if (waiting && (op_valid !== 1'b1 || {op_write, op_column, op_word} !== waiting_request)) begin
                $error("INTERFACE row_buffer_wait: a waiting offset-pass request was withdrawn or changed");
            end
            if (op_valid === 1'b1 && op_grant !== 1'b1) begin
                waiting         <= 1'b1;
                waiting_request <= {op_write, op_column, op_word};
                wait_cycles     <= wait_cycles + 1;
                if (wait_cycles + 1 > longest) longest <= wait_cycles + 1;
                if (wait_cycles + 1 == LIMIT + 1) begin
                    $error("INTERFACE row_buffer_wait: an offset-pass request to bank %0d has waited %0d cycles",
                           op_bank, wait_cycles + 1);
                end
            end else begin
                waiting     <= 1'b0;
                wait_cycles <= 0;
            end
        end
    end

    final begin
        if (longest > 0) begin
            $display("NOTE interface offset-pass request waited at most %0d cycles for a row-buffer bank", longest);
        end
    end

endmodule

// STORE HALVES
// Within one half of the source or recon store at most one port is active in a cycle, so a
// single-port macro never meets a read and a write together.
module interface_store_half_check #(
    parameter string UNIT = ""
) (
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
        end else if (reset_seen) begin
            for (int h = 0; h < 2; h++) begin
                int users;
                users = int'(write_valid && write_half == 1'(h)) + int'(read_a_valid && read_a_half == 1'(h))
                      + int'(read_b_valid && read_b_half == 1'(h));
                if (users > 1) begin
                    $error("INTERFACE store_half: %s half %0d has %0d ports in one cycle (write %b, read %b, read %b)",
                           UNIT, h, users, write_valid, read_a_valid, read_b_valid);
                end
            end
        end
    end

endmodule

// MODE REGISTER FILE
// Every word is written once and read once: never written over before the mapper has read it,
// never read before it is written, and never read and written in one cycle.
module interface_mode_slot_check (
    input logic       clk,
    input logic       reset,
    input logic       write_enable,
    input logic [5:0] write_address,
    input logic       read_enable,
    input logic [5:0] read_address
);

    logic        reset_seen = 1'b0;
    logic [63:0] filled = '0;

    always @(posedge clk) begin
        if (reset === 1'b1) begin
            reset_seen <= 1'b1;
            filled     <= '0;
        end else if (reset_seen) begin
            logic [63:0] updated;
            updated = filled;
            if (read_enable === 1'b1) begin
                if (!filled[read_address]) begin
                    $error("INTERFACE mode_slot: word %0d read before it was written", read_address);
                end
                updated[read_address] = 1'b0;
            end
            if (write_enable === 1'b1) begin
                if (read_enable === 1'b1 && read_address == write_address) begin
                    $error("INTERFACE mode_slot: word %0d read and written in one cycle", write_address);
                end else if (filled[write_address]) begin
                    $error("INTERFACE mode_slot: word %0d written over before it was read", write_address);
                end
                updated[write_address] = 1'b1;
            end
            filled <= updated;
        end
    end

endmodule

// MERGE-UP PARAMETERS
// A decision reads its column's entry when its pass starts and writes the same entry once at
// its end, before the next decision reads.
module interface_merge_entry_check (
    input logic       clk,
    input logic       reset,
    input logic       start_read,
    input logic       final_write,
    input logic [6:0] ctu_x
);

    logic       reset_seen = 1'b0;
    logic       armed = 1'b0;
    logic [6:0] entry;

    always @(posedge clk) begin
        if (reset === 1'b1) begin
            reset_seen <= 1'b1;
            armed      <= 1'b0;
        end else if (reset_seen) begin
            if (start_read === 1'b1) begin
                if (armed) begin
                    $error("INTERFACE merge_entry: entry %0d read before entry %0d was written", ctu_x, entry);
                end
                armed <= 1'b1;
                entry <= ctu_x;
            end
            if (final_write === 1'b1) begin
                if (!armed || start_read === 1'b1) begin
                    $error("INTERFACE merge_entry: entry %0d written without its read at the pass start", ctu_x);
                end else if (ctu_x != entry) begin
                    $error("INTERFACE merge_entry: entry %0d written where entry %0d was read", ctu_x, entry);
                end
                armed <= 1'b0;
            end
        end
    end

endmodule

// OUTPUT STREAMS
// Neither stream offers a beat of the next CTU before both streams of the CTU before have
// ended, whatever back-pressure each sees.
module interface_stream_order_check (
    input logic clk,
    input logic reset,
    input logic dbk_valid,
    input logic dbk_ready,
    input logic dbk_last,
    input logic ent_valid,
    input logic ent_ready,
    input logic ent_last
);

    logic reset_seen = 1'b0;
    logic dbk_ended = 1'b0;
    logic ent_ended = 1'b0;

    always @(posedge clk) begin
        if (reset === 1'b1) begin
            reset_seen <= 1'b1;
            dbk_ended  <= 1'b0;
            ent_ended  <= 1'b0;
        end else if (reset_seen) begin
            logic dbk_now;
            logic ent_now;
            if (dbk_ended && !ent_ended && dbk_valid === 1'b1) begin
                $error("INTERFACE stream_order: a dbk beat of the next CTU before the last entropy word of the CTU before");
            end
            if (ent_ended && !dbk_ended && ent_valid === 1'b1) begin
                $error("INTERFACE stream_order: an entropy word of the next CTU before the dbk_last beat of the CTU before");
            end
            dbk_now = dbk_ended || (dbk_valid === 1'b1 && dbk_ready === 1'b1 && dbk_last === 1'b1);
            ent_now = ent_ended || (ent_valid === 1'b1 && ent_ready === 1'b1 && ent_last === 1'b1);
            dbk_ended <= dbk_now && !ent_now;
            ent_ended <= ent_now && !dbk_now;
        end
    end

endmodule

// BINDINGS
bind ahb_registers interface_crossing_check u_crossing_rules (
    .clk                 (clk),
    .hclk                (hclk),
    .core_reset          (core_reset),
    .ahb_reset           (ahb_reset),
    .config_ready        (config_ready),
    .config_capture      (config_capture),
    .ahb_config          ({control, pic_width, pic_height32, lambda, mode_cost}),
    .core_config         ({config_sao_chroma, config_sao_luma, config_pic_width, config_pic_height32, config_lambda,
                           config_mode_cost}),
    .core_status         ({config_ready, framing_error, tag_error, bad_tag, ctu_count}),
    .ahb_status          (status_seen ? {landed_copy, framing_copy, tag_error_copy, bad_tag_copy, ctu_count_copy} : 51'd0),
    .tag_error_event     (tag_error_event),
    .framing_error_event (framing_error_event),
    .tag_error           (tag_error),
    .framing_error       (framing_error)
);

bind ahb_registers interface_ahb_reset_check u_ahb_reset_rules (
    .hclk          (hclk),
    .ahb_reset     (ahb_reset),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .data_write    (data_write),
    .size_wait     (size_wait)
);

bind intra_sao interface_core_reset_check u_core_reset_rules (
    .clk               (clk),
    .core_reset        (core_reset),
    .config_capture    (u_ahb_registers.config_capture),
    .src_ready         (src_ready),
    .mode_ready        (mode_ready),
    .dbk_valid         (dbk_valid),
    .ent_valid         (ent_valid),
    .xfm_res_valid     (xfm_res_valid),
    .recon_write_valid (recon_write_valid),
    .tag_error_event   (tag_error_event)
);

bind row_buffer_access interface_row_buffer_check u_bank_rules (
    .clk              (clk),
    .reset            (reset),
    .prefetch_a_valid (prefetch_a_valid),
    .prefetch_a_bank  (prefetch_a_bank),
    .prefetch_b_valid (prefetch_b_valid),
    .prefetch_b_bank  (prefetch_b_bank),
    .op_valid         (op_valid),
    .op_grant         (op_grant),
    .op_write         (op_write),
    .op_bank          (op_bank),
    .op_column        (op_column),
    .op_word          (op_word)
);

bind source_store interface_store_half_check #(.UNIT("source_store")) u_half_rules (
    .clk          (clk),
    .reset        (reset),
    .write_valid  (write_valid),
    .write_half   (write_half),
    .read_a_valid (read_a_valid),
    .read_a_half  (read_a_half),
    .read_b_valid (read_b_valid),
    .read_b_half  (read_b_half)
);

bind recon_store_access interface_store_half_check #(.UNIT("recon_store_access")) u_half_rules (
    .clk          (clk),
    .reset        (reset),
    .write_valid  (write_valid),
    .write_half   (write_half),
    .read_a_valid (read_valid),
    .read_a_half  (read_half),
    .read_b_valid (1'b0),
    .read_b_half  (1'b0)
);

// The register file wrapper has no reset, so the rule is bound where the core reset is.
bind intra_sao interface_mode_slot_check u_mode_slot_rules (
    .clk           (clk),
    .reset         (core_reset),
    .write_enable  (mode_ram_write_enable),
    .write_address (mode_ram_write_address),
    .read_enable   (mode_ram_read_enable),
    .read_address  (mode_ram_read_address)
);

bind sao_decision interface_merge_entry_check u_merge_entry_rules (
    .clk         (clk),
    .reset       (reset),
    .start_read  (start_read),
    .final_write (final_write),
    .ctu_x       (ctu_x)
);

bind output_stage interface_stream_order_check u_stream_order_rules (
    .clk       (clk),
    .reset     (reset),
    .dbk_valid (dbk_valid),
    .dbk_ready (dbk_ready),
    .dbk_last  (dbk_last),
    .ent_valid (ent_valid),
    .ent_ready (ent_ready),
    .ent_last  (ent_last)
);
