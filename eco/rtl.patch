--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -1,7 +1,7 @@
 // AHB-Lite register slave with the configuration and status crossings to the core clock.
 module ahb_registers (
     input  logic        hclk,
-    input  logic        ahb_reset,
+    input  logic        hresetn,
     input  logic        clk,
     input  logic        core_reset,
     input  logic        test_enable,
@@ -46,6 +46,22 @@
     localparam logic [6:0] WIDTH_MAX    = 7'd120;
     localparam logic [7:0] HEIGHT32_MAX = 8'd136;
 
+    // AHB RESET
+    // hresetn may fall at any time, so it passes a two-flop synchroniser before it reaches any
+    // register: every hclk register then takes the reset at the same edge, and none loads half
+    // of a transfer. The reset therefore ends two edges after hresetn's release, and the data
+    // phase below waits for it.
+    logic hresetn_synced;
+    logic ahb_reset;
+
+    sync_2ff u_hresetn_sync (
+        .clk      (hclk),
+        .data_in  (hresetn),
+        .data_out (hresetn_synced)
+    );
+
+    assign ahb_reset = !hresetn_synced;
+
     // AHB SLAVE
 
     // ADDRESS PHASE
@@ -70,50 +86,66 @@
     // DATA PHASE
     // A picture size write takes one wait state: its range check needs HWDATA, which arrives too
     // late in the cycle to decide HRESP in the same cycle.
+    //
+    // A master may start a transfer in the first cycle after hresetn's release, while the AHB
+    // reset still acts for two edges. The address phase is taken all the same: during hresetn
+    // the master drives IDLE, so only a transfer after the release starts at a reset edge. A
+    // read or write whose data phase meets a reset edge waits with HREADYOUT low and OKAY, and
+    // ends after the reset, so it finds the registers at their reset values and no reset undoes
+    // it. Such a transfer meets at most one reset edge in its data phase, the one after its
+    // address phase. A data phase at a reset edge that follows no taken address phase was left
+    // by the registers' power-up state, and it is dropped; address_taken is known from the first
+    // edge with the bus idle, so the data phase is known after the next, from X as well.
     logic       data_read;
     logic       data_write;
     logic [2:0] data_index;
     logic       size_wait;
+    logic       data_ready;                // HREADYOUT, unless the data phase waits for the reset
+    logic       address_taken;             // an address phase was taken at the last edge
+    logic       data_pending;
     logic       error_first;
     logic       size_legal;
 
-    assign error_first = ahb_hresp && !ahb_hreadyout;
-    assign size_legal  = ahb_hwdata[6:0] != '0 && ahb_hwdata[6:0] <= WIDTH_MAX
-                      && ahb_hwdata[23:16] != '0 && ahb_hwdata[23:16] <= HEIGHT32_MAX;
+    assign data_pending  = data_read || data_write || size_wait;
+    assign ahb_hreadyout = data_ready && !(ahb_reset && data_pending);
+    assign error_first   = ahb_hresp && !data_ready;
+    assign size_legal    = ahb_hwdata[6:0] != '0 && ahb_hwdata[6:0] <= WIDTH_MAX
+                        && ahb_hwdata[23:16] != '0 && ahb_hwdata[23:16] <= HEIGHT32_MAX;
+
+    always_ff @(posedge hclk) address_taken <= transfer_start;
 
     always_ff @(posedge hclk) begin
-        if (ahb_reset) begin
-            data_read     <= 1'b0;
-            data_write    <= 1'b0;
-            data_index    <= '0;
-            size_wait     <= 1'b0;
-            ahb_hreadyout <= 1'b1;
-            ahb_hresp     <= 1'b0;
+        if (ahb_reset && data_pending && address_taken) begin
+            // the data phase waits for the reset's end
         end else begin
-            data_read     <= 1'b0;
-            data_write    <= 1'b0;
-            size_wait     <= 1'b0;
-            ahb_hreadyout <= 1'b1;
-            ahb_hresp     <= 1'b0;
-            if (size_wait) begin
+            data_read  <= 1'b0;
+            data_write <= 1'b0;
+            size_wait  <= 1'b0;
+            data_ready <= 1'b1;
+            ahb_hresp  <= 1'b0;
+            if (ahb_reset && data_pending) begin
+                data_index <= '0;
+            end else if (size_wait) begin
                 if (!size_legal) begin
-                    ahb_hreadyout <= 1'b0;
-                    ahb_hresp     <= 1'b1;
+                    data_ready <= 1'b0;
+                    ahb_hresp  <= 1'b1;
                 end
             end else if (error_first) begin
                 ahb_hresp <= 1'b1;
             end else if (transfer_start) begin
                 data_index <= transfer_index;
                 if (transfer_error) begin
-                    ahb_hreadyout <= 1'b0;
-                    ahb_hresp     <= 1'b1;
+                    data_ready <= 1'b0;
+                    ahb_hresp  <= 1'b1;
                 end else if (transfer_size_check) begin
-                    ahb_hreadyout <= 1'b0;
-                    size_wait     <= 1'b1;
+                    data_ready <= 1'b0;
+                    size_wait  <= 1'b1;
                 end else begin
                     data_read  <= !ahb_hwrite;
                     data_write <= ahb_hwrite;
                 end
+            end else if (ahb_reset) begin
+                data_index <= '0;
             end
         end
     end
@@ -152,10 +184,10 @@
     assign status_clear_write = (data_write && data_index == STATUS) ? ahb_hwdata[1:0] : 2'b00;
 
     // STATUS COPY
-    logic        status_seen;              // a status transfer landed since the AHB reset
+    logic        status_seen;              // a status transfer landed since the last reset of either side
     logic        landed_copy;
-    logic        framing_copy;
-    logic        tag_error_copy;
+    logic        framing_sticky;
+    logic        tag_error_sticky;
     logic [15:0] bad_tag_copy;
     logic [31:0] ctu_count_copy;
 
@@ -169,7 +201,7 @@
                 PICTURE_SIZE: ahb_hrdata = {8'd0, pic_height32, 9'd0, pic_width};
                 LAMBDA:       ahb_hrdata[15:0] = lambda;
                 MODE_COST:    ahb_hrdata[15:0] = mode_cost;
-                STATUS:       ahb_hrdata = status_seen ? {23'd0, landed_copy, 6'd0, framing_copy, tag_error_copy} : '0;
+                STATUS:       ahb_hrdata = status_seen ? {23'd0, landed_copy, 6'd0, framing_sticky, tag_error_sticky} : '0;
                 CTU_COUNT:    ahb_hrdata = status_seen ? ctu_count_copy : '0;
                 BAD_TAG:      ahb_hrdata[15:0] = status_seen ? bad_tag_copy : '0;
             endcase
@@ -179,20 +211,19 @@
     // CONFIGURATION TRANSFER, HCLK TO CLK
 
     // Two-phase handshake: a new hold value goes out with a toggle of the request once the core
-    // has echoed the previous toggle, so the hold is stable whenever the core samples it. Writes
-    // of 1 to the sticky bits ride along and clear once, at the core's capture.
+    // has echoed the previous toggle, so the hold is stable whenever the core samples it.
     logic        config_request;
     logic        config_ack;
     logic        config_request_synced;
     logic        config_ack_synced;
     logic        config_send;
-    logic [1:0]  clear_pending;
+    logic        reset_request_synced;     // core reset notice, from the status side below
+    logic        reset_idle;               // the notice's handshake has ended, on clk
     logic [1:0]  hold_control;
     logic [6:0]  hold_pic_width;
     logic [7:0]  hold_pic_height32;
     logic [15:0] hold_lambda;
     logic [15:0] hold_mode_cost;
-    logic [1:0]  hold_clear;
 
     sync_2ff u_config_ack_sync (
         .clk      (hclk),
@@ -200,21 +231,17 @@
         .data_out (config_ack_synced)
     );
 
-    assign config_send = !ahb_reset && config_ack_synced == config_request;
+    assign config_send = !ahb_reset && !reset_request_synced && config_ack_synced == config_request;
 
-    // The request drops and the hold freezes during an hclk reset, so the core keeps its last
-    // configuration and the first transfer after release brings the reset values.
+    // The handshake pauses and the hold freezes during an hclk reset, so the core keeps its last
+    // configuration and the first transfer after release brings the reset values. Resetting the
+    // request there could let the core capture a hold that is being loaded. The request returns
+    // to 0 under the core reset notice instead, while no transfer runs.
     always_ff @(posedge hclk) begin
-        if (ahb_reset) begin
+        if (reset_request_synced) begin
             config_request <= 1'b0;
-            clear_pending  <= '0;
-            hold_clear     <= '0;
         end else if (config_send) begin
             config_request <= !config_request;
-            clear_pending  <= status_clear_write;
-            hold_clear     <= clear_pending;
-        end else begin
-            clear_pending  <= clear_pending | status_clear_write;
         end
     end
 
@@ -231,7 +258,6 @@
     // CORE CAPTURE
     logic       config_capture;
     logic       config_clk;
-    logic [1:0] status_clear;
 
     sync_2ff u_config_request_sync (
         .clk      (clk),
@@ -239,13 +265,19 @@
         .data_out (config_request_synced)
     );
 
-    assign config_capture = !core_reset && config_request_synced != config_ack;
-    assign status_clear   = config_capture ? hold_clear : 2'b00;
+    assign config_capture = !core_reset && reset_idle && config_request_synced != config_ack;
 
+    // From the start of a core reset until the notice's handshake has ended, the acknowledge
+    // follows the request without a capture. The request returns to 0 under the notice, and that
+    // change reaches the core before the notice's acknowledge falls, so every change that the
+    // core captures afterwards was sent with its hold loaded. A transfer followed in the meantime
+    // is only echoed, and the AHB side sends the next one.
     always_ff @(posedge clk) begin
         if (core_reset) begin
-            config_ack   <= 1'b0;
+            config_ack   <= config_request_synced;
             config_ready <= 1'b0;
+        end else if (!reset_idle) begin
+            config_ack   <= config_request_synced;
         end else if (config_capture) begin
             config_ack   <= config_request_synced;
             config_ready <= 1'b1;
@@ -270,13 +302,15 @@
 
     // CORE STATUS
 
-    // An event wins over a clear in the same cycle. The pass count takes its pulse a cycle late,
+    // An event stays pending in the core until a status transfer has taken it, so none is lost
+    // between transfers and none is counted twice. The pass count takes its pulse a cycle late,
     // which leaves the whole cycle to its carry chain.
     logic        tag_error;
     logic        framing_error;
     logic [15:0] bad_tag;
     logic [31:0] ctu_count;
     logic        pass_counted;
+    logic        status_send;
 
     always_ff @(posedge clk) begin
         if (core_reset) begin
@@ -287,8 +321,8 @@
             pass_counted  <= 1'b0;
         end else begin
             pass_counted  <= ctu_pass_done;
-            tag_error     <= tag_error_event || (tag_error && !status_clear[0]);
-            framing_error <= framing_error_event || (framing_error && !status_clear[1]);
+            tag_error     <= tag_error_event || (tag_error && !status_send);
+            framing_error <= framing_error_event || (framing_error && !status_send);
             if (tag_error_event) begin
                 bad_tag <= {tag_error_received, tag_error_expected};
             end
@@ -298,13 +332,49 @@
         end
     end
 
+    // CORE RESET NOTICE, CLK TO HCLK
+
+    // Four-phase handshake. The request is up through a core reset and stays up until the AHB
+    // side has acknowledged it, so a reset of one core cycle is seen. A reset while the
+    // acknowledge is still returning needs no new notice, because no status transfer has run
+    // since the last one.
+    logic reset_request;
+    logic reset_ack;
+    logic reset_ack_synced;
+
+    sync_2ff u_reset_ack_sync (
+        .clk      (clk),
+        .data_in  (reset_ack),
+        .data_out (reset_ack_synced)
+    );
+
+    assign reset_idle = !reset_request && !reset_ack_synced;
+
+    always_ff @(posedge clk) begin
+        if (core_reset) begin
+            reset_request <= 1'b1;
+        end else if (reset_ack_synced) begin
+            reset_request <= 1'b0;
+        end
+    end
+
+    sync_2ff u_reset_request_sync (
+        .clk      (hclk),
+        .data_in  (reset_request),
+        .data_out (reset_request_synced)
+    );
+
+    // Not reset by hresetn, so the notice runs through an AHB reset.
+    always_ff @(posedge hclk) begin
+        reset_ack <= reset_request_synced;
+    end
+
     // STATUS TRANSFER, CLK TO HCLK
 
     logic        status_request;
     logic        status_ack;
     logic        status_request_synced;
     logic        status_ack_synced;
-    logic        status_send;
     logic        hold_landed;
     logic        hold_framing;
     logic        hold_tag_error;
@@ -317,10 +387,12 @@
         .data_out (status_ack_synced)
     );
 
-    assign status_send = !core_reset && status_ack_synced == status_request;
+    // No transfer starts until the reset notice has been acknowledged and has fallen again, so
+    // the first one after a core reset finds the AHB side ready to take it. The hold is left as
+    // it is during a core reset, since a capture may still be in flight; the AHB side drops that
+    // capture instead.
+    assign status_send = !core_reset && reset_idle && status_ack_synced == status_request;
 
-    // Mirror of the configuration side: a core reset drops the request and freezes the hold, so
-    // the AHB side reads the cleared bits after the first transfer that follows the reset.
     always_ff @(posedge clk) begin
         if (core_reset) begin
             status_request <= 1'b0;
@@ -349,20 +421,40 @@
         .data_out (status_request_synced)
     );
 
-    assign status_capture = !ahb_reset && status_request_synced != status_ack;
+    assign status_capture = !ahb_reset && !reset_request_synced && status_request_synced != status_ack;
 
-    // The copy itself has no reset: until the first transfer after an AHB reset the registers
-    // read as their reset value of 0 through status_seen.
+    // While the core reset notice is up, every status register reads its reset value and no
+    // capture is taken, so no copy from before the reset shows after it. The acknowledge returns
+    // to 0 with the core's request. hresetn leaves it alone, so the handshake only pauses during
+    // an AHB reset and no hold is taken twice or skipped.
     always_ff @(posedge hclk) begin
-        if (ahb_reset) begin
-            status_ack  <= 1'b0;
+        if (reset_request_synced) begin
+            status_ack <= 1'b0;
+        end else if (status_capture) begin
+            status_ack <= status_request_synced;
+        end
+    end
+
+    always_ff @(posedge hclk) begin
+        if (ahb_reset || reset_request_synced) begin
             status_seen <= 1'b0;
         end else if (status_capture) begin
-            status_ack  <= status_request_synced;
             status_seen <= 1'b1;
         end
     end
 
+    // The sticky bits live on this side. A write of 1 clears a bit at the end of its data phase,
+    // and an event that a capture brings in the same cycle wins.
+    always_ff @(posedge hclk) begin
+        if (ahb_reset || reset_request_synced) begin
+            tag_error_sticky <= 1'b0;
+            framing_sticky   <= 1'b0;
+        end else begin
+            tag_error_sticky <= (status_capture && hold_tag_error) || (tag_error_sticky && !status_clear_write[0]);
+            framing_sticky   <= (status_capture && hold_framing) || (framing_sticky && !status_clear_write[1]);
+        end
+    end
+
     clock_gate u_status_gate (
         .clk         (hclk),
         .enable      (status_capture),
@@ -372,8 +464,6 @@
 
     always_ff @(posedge status_clk) begin
         landed_copy    <= hold_landed;
-        framing_copy   <= hold_framing;
-        tag_error_copy <= hold_tag_error;
         bad_tag_copy   <= hold_bad_tag;
         ctu_count_copy <= hold_ctu_count;
     end
--- a/rtl/intra_sao.sv
+++ b/rtl/intra_sao.sv
@@ -68,7 +68,6 @@
     // RESETS
     logic rst_n_synced;
     logic core_reset;
-    logic ahb_reset;
 
     sync_2ff u_rst_sync (
         .clk      (clk),
@@ -77,7 +76,8 @@
     );
 
     assign core_reset = test_mode ? !rst_n : !rst_n_synced;
-    assign ahb_reset  = !hresetn;
+
+    // hresetn resets only the AHB slave, which synchronises it.
 
     // CONFIGURATION AND STATUS
     logic        config_ready;
@@ -190,7 +190,7 @@
     // REGISTERS
     ahb_registers u_ahb_registers (
         .hclk                (hclk),
-        .ahb_reset           (ahb_reset),
+        .hresetn             (hresetn),
         .clk                 (clk),
         .core_reset          (core_reset),
         .test_enable         (scan_en),
