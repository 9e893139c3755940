// AHB-Lite register slave with the configuration and status crossings to the core clock.
module ahb_registers (
    input  logic        hclk,
    input  logic        ahb_reset,
    input  logic        clk,
    input  logic        core_reset,
    input  logic        test_enable,

    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,

    output logic        config_ready,
    output logic [15:0] config_lambda,
    output logic [15:0] config_mode_cost,
    output logic        config_sao_luma,
    output logic        config_sao_chroma,
    output logic [6:0]  config_pic_width,
    output logic [7:0]  config_pic_height32,

    input  logic        tag_error_event,
    input  logic [7:0]  tag_error_expected,
    input  logic [7:0]  tag_error_received,
    input  logic        framing_error_event,
    input  logic        ctu_pass_done
);

    localparam logic [31:0] BLOCK_ID = 32'h1A5A_0001;

    localparam logic [2:0] ID           = 3'd0;
    localparam logic [2:0] CONTROL      = 3'd1;
    localparam logic [2:0] PICTURE_SIZE = 3'd2;
    localparam logic [2:0] LAMBDA       = 3'd3;
    localparam logic [2:0] MODE_COST    = 3'd4;
    localparam logic [2:0] STATUS       = 3'd5;
    localparam logic [2:0] CTU_COUNT    = 3'd6;
    localparam logic [2:0] BAD_TAG      = 3'd7;

    localparam logic [6:0] WIDTH_MAX    = 7'd120;
    localparam logic [7:0] HEIGHT32_MAX = 8'd136;

    // AHB SLAVE

    // ADDRESS PHASE
    logic       transfer_start;
    logic       transfer_legal;
    logic [2:0] transfer_index;
    logic       transfer_read_only;
    logic       transfer_error;
    logic       transfer_size_check;

    // SEQ and NONSEQ are served alike, and HWDATA[31:24] holds no field.
    logic unused_inputs;
    assign unused_inputs = ^{ahb_htrans[0], ahb_hwdata[31:24]};

    assign transfer_start      = ahb_hsel && ahb_hready && ahb_htrans[1];
    assign transfer_legal      = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'd0 && ahb_haddr[11:5] == '0;
    assign transfer_index      = ahb_haddr[4:2];
    assign transfer_read_only  = transfer_index == ID || transfer_index == CTU_COUNT || transfer_index == BAD_TAG;
    assign transfer_error      = !transfer_legal || (ahb_hwrite && transfer_read_only);
    assign transfer_size_check = ahb_hwrite && transfer_index == PICTURE_SIZE;

    // DATA PHASE
    // A picture size write takes one wait state: its range check needs HWDATA, which arrives too
    // late in the cycle to decide HRESP in the same cycle.
    logic       data_read;
    logic       data_write;
    logic [2:0] data_index;
    logic       size_wait;
    logic       error_first;
    logic       size_legal;

    assign error_first = ahb_hresp && !ahb_hreadyout;
    assign size_legal  = ahb_hwdata[6:0] != '0 && ahb_hwdata[6:0] <= WIDTH_MAX
                      && ahb_hwdata[23:16] != '0 && ahb_hwdata[23:16] <= HEIGHT32_MAX;

    always_ff @(posedge hclk) begin
        if (ahb_reset) begin
            data_read     <= 1'b0;
            data_write    <= 1'b0;
            data_index    <= '0;
            size_wait     <= 1'b0;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
        end else begin
            data_read     <= 1'b0;
            data_write    <= 1'b0;
            size_wait     <= 1'b0;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
            if (size_wait) begin
                if (!size_legal) begin
                    ahb_hreadyout <= 1'b0;
                    ahb_hresp     <= 1'b1;
                end
            end else if (error_first) begin
                ahb_hresp <= 1'b1;
            end else if (transfer_start) begin
                data_index <= transfer_index;
                if (transfer_error) begin
                    ahb_hreadyout <= 1'b0;
                    ahb_hresp     <= 1'b1;
                end else if (transfer_size_check) begin
                    ahb_hreadyout <= 1'b0;
                    size_wait     <= 1'b1;
                end else begin
                    data_read  <= !ahb_hwrite;
                    data_write <= ahb_hwrite;
                end
            end
        end
    end

    // CONFIGURATION REGISTERS
    logic [1:0]  control;
    logic [6:0]  pic_width;
    logic [7:0]  pic_height32;
    logic [15:0] lambda;
    logic [15:0] mode_cost;
    logic [1:0]  status_clear_write;

    always_ff @(posedge hclk) begin
        if (ahb_reset) begin
            control      <= 2'b11;
            pic_width    <= 7'd120;
            pic_height32 <= 8'd135;
            lambda       <= 16'h0100;
            mode_cost    <= 16'h0010;
        end else begin
            if (size_wait && size_legal) begin
                pic_width    <= ahb_hwdata[6:0];
                pic_height32 <= ahb_hwdata[23:16];
            end
            if (data_write) begin
                case (data_index)
                    CONTROL:   control   <= ahb_hwdata[1:0];
                    LAMBDA:    lambda    <= ahb_hwdata[15:0];
                    MODE_COST: mode_cost <= ahb_hwdata[15:0];
                    default: ;
                endcase
            end
        end
    end

    assign status_clear_write = (data_write && data_index == STATUS) ? ahb_hwdata[1:0] : 2'b00;

    // STATUS COPY
    logic        status_seen;              // a status transfer landed since the AHB reset
    logic        landed_copy;
    logic        framing_copy;
    logic        tag_error_copy;
    logic [15:0] bad_tag_copy;
    logic [31:0] ctu_count_copy;

    // READ DATA
    always_comb begin
        ahb_hrdata = '0;
        if (data_read) begin
            case (data_index)
                ID:           ahb_hrdata = BLOCK_ID;
                CONTROL:      ahb_hrdata[1:0] = control;
                PICTURE_SIZE: ahb_hrdata = {8'd0, pic_height32, 9'd0, pic_width};
                LAMBDA:       ahb_hrdata[15:0] = lambda;
                MODE_COST:    ahb_hrdata[15:0] = mode_cost;
                STATUS:       ahb_hrdata = status_seen ? {23'd0, landed_copy, 6'd0, framing_copy, tag_error_copy} : '0;
                CTU_COUNT:    ahb_hrdata = status_seen ? ctu_count_copy : '0;
                BAD_TAG:      ahb_hrdata[15:0] = status_seen ? bad_tag_copy : '0;
            endcase
        end
    end

    // CONFIGURATION TRANSFER, HCLK TO CLK

    // Two-phase handshake: a new hold value goes out with a toggle of the request once the core
    // has echoed the previous toggle, so the hold is stable whenever the core samples it. Writes
    // of 1 to the sticky bits ride along and clear once, at the core's capture.
    logic        config_request;
    logic        config_ack;
    logic        config_request_synced;
    logic        config_ack_synced;
    logic        config_send;
    logic [1:0]  clear_pending;
    logic [1:0]  hold_control;
    logic [6:0]  hold_pic_width;
    logic [7:0]  hold_pic_height32;
    logic [15:0] hold_lambda;
    logic [15:0] hold_mode_cost;
    logic [1:0]  hold_clear;

    sync_2ff u_config_ack_sync (
        .clk      (hclk),
        .data_in  (config_ack),
        .data_out (config_ack_synced)
    );

    assign config_send = !ahb_reset && config_ack_synced == config_request;

    // The request drops and the hold freezes during an hclk reset, so the core keeps its last
    // configuration and the first transfer after release brings the reset values.
    always_ff @(posedge hclk) begin
        if (ahb_reset) begin
            config_request <= 1'b0;
            clear_pending  <= '0;
            hold_clear     <= '0;
        end else if (config_send) begin
            config_request <= !config_request;
            clear_pending  <= status_clear_write;
            hold_clear     <= clear_pending;
        end else begin
            clear_pending  <= clear_pending | status_clear_write;
        end
    end

    always_ff @(posedge hclk) begin
        if (config_send) begin
            hold_control      <= control;
            hold_pic_width    <= pic_width;
            hold_pic_height32 <= pic_height32;
            hold_lambda       <= lambda;
            hold_mode_cost    <= mode_cost;
        end
    end

    // CORE CAPTURE
    logic       config_capture;
    logic       config_clk;
    logic [1:0] status_clear;

    sync_2ff u_config_request_sync (
        .clk      (clk),
        .data_in  (config_request),
        .data_out (config_request_synced)
    );

    assign config_capture = !core_reset && config_request_synced != config_ack;
    assign status_clear   = config_capture ? hold_clear : 2'b00;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            config_ack   <= 1'b0;
            config_ready <= 1'b0;
        end else if (config_capture) begin
            config_ack   <= config_request_synced;
            config_ready <= 1'b1;
        end
    end

    clock_gate u_config_gate (
        .clk         (clk),
        .enable      (config_capture),
        .test_enable (test_enable),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
        config_sao_luma     <= hold_control[0];
        config_sao_chroma   <= hold_control[1];
        config_pic_width    <= hold_pic_width;
        config_pic_height32 <= hold_pic_height32;
        config_lambda       <= hold_lambda;
        config_mode_cost    <= hold_mode_cost;
    end

    // CORE STATUS

    // An event wins over a clear in the same cycle. The pass count takes its pulse a cycle late,
    // which leaves the whole cycle to its carry chain.
    logic        tag_error;
    logic        framing_error;
    logic [15:0] bad_tag;
    logic [31:0] ctu_count;
    logic        pass_counted;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            tag_error     <= 1'b0;
            framing_error <= 1'b0;
            bad_tag       <= '0;
            ctu_count     <= '0;
            pass_counted  <= 1'b0;
        end else begin
            pass_counted  <= ctu_pass_done;
            tag_error     <= tag_error_event || (tag_error && !status_clear[0]);
            framing_error <= framing_error_event || (framing_error && !status_clear[1]);
            if (tag_error_event) begin
                bad_tag <= {tag_error_received, tag_error_expected};
            end
            if (pass_counted) begin
                ctu_count <= ctu_count + 32'd1;
            end
        end
    end

    // STATUS TRANSFER, CLK TO HCLK

    logic        status_request;
    logic        status_ack;
    logic        status_request_synced;
    logic        status_ack_synced;
    logic        status_send;
    logic        hold_landed;
    logic        hold_framing;
    logic        hold_tag_error;
    logic [15:0] hold_bad_tag;
    logic [31:0] hold_ctu_count;

    sync_2ff u_status_ack_sync (
        .clk      (clk),
        .data_in  (status_ack),
        .data_out (status_ack_synced)
    );

    assign status_send = !core_reset && status_ack_synced == status_request;

    // Mirror of the configuration side: a core reset drops the request and freezes the hold, so
    // the AHB side reads the cleared bits after the first transfer that follows the reset.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            status_request <= 1'b0;
        end else if (status_send) begin
            status_request <= !status_request;
        end
    end

    always_ff @(posedge clk) begin
        if (status_send) begin
            hold_landed    <= config_ready;
            hold_framing   <= framing_error;
            hold_tag_error <= tag_error;
            hold_bad_tag   <= bad_tag;
            hold_ctu_count <= ctu_count;
        end
    end

    // AHB CAPTURE
    logic status_capture;
    logic status_clk;

    sync_2ff u_status_request_sync (
        .clk      (hclk),
        .data_in  (status_request),
        .data_out (status_request_synced)
    );

    assign status_capture = !ahb_reset && status_request_synced != status_ack;

    // The copy itself has no reset: until the first transfer after an AHB reset the registers
    // read as their reset value of 0 through status_seen.
    always_ff @(posedge hclk) begin
        if (ahb_reset) begin
            status_ack  <= 1'b0;
            status_seen <= 1'b0;
        end else if (status_capture) begin
            status_ack  <= status_request_synced;
            status_seen <= 1'b1;
        end
    end

    clock_gate u_status_gate (
        .clk         (hclk),
        .enable      (status_capture),
        .test_enable (test_enable),
        .gated_clk   (status_clk)
    );

    always_ff @(posedge status_clk) begin
        landed_copy    <= hold_landed;
        framing_copy   <= hold_framing;
        tag_error_copy <= hold_tag_error;
        bad_tag_copy   <= hold_bad_tag;
        ctu_count_copy <= hold_ctu_count;
    end

endmodule
