--- a/tb/intra_sao_tb.sv
+++ b/tb/intra_sao_tb.sv
@@ -921,6 +921,13 @@
         repeat (n) @(posedge clk);
     endtask
 
+    // Under ECO 1 the status copy returns within 43 core cycles of the end of a core reset, which ends
+    // at most 3 edges after rst_n rises.
+    localparam real STATUS_AFTER_RESET_CYCLES = 46.0;
+    realtime rst_n_rise_time = 0.0;
+
+    always @(posedge rst_n) rst_n_rise_time = $realtime;
+
     // CORE RESET RELEASE
     // rst_n is released late in a clk cycle, away from both clock edges. Source and mode beats are offered
     // from the first edge after release, and none may be taken before the configuration has landed: a STATUS
@@ -936,7 +943,8 @@
             u_ahb.read(STATUS, data);
             read_time = $realtime;
             u_ahb.release_bus();
-            if (!data[8] && first_accept_seen && first_accept_time < read_time - 24.0 * period_ns)
+            if (!data[8] && first_accept_seen && first_accept_time < read_time - 24.0 * period_ns
+                && read_time > rst_n_rise_time + STATUS_AFTER_RESET_CYCLES * period_ns)
                 fail($sformatf("input accepted at %0.2f ns, before CONFIG_LANDED (still low in the read at %0.2f ns)",
                                first_accept_time, read_time));
         end
@@ -1127,7 +1135,8 @@
             u_ahb.read(STATUS, data);
             read_time = $realtime;
             u_ahb.release_bus();
-            if (!data[8] && first_accept_seen && first_accept_time < read_time - 24.0 * period_ns)
+            if (!data[8] && first_accept_seen && first_accept_time < read_time - 24.0 * period_ns
+                && read_time > rst_n_rise_time + STATUS_AFTER_RESET_CYCLES * period_ns)
                 fail($sformatf("%s: input accepted at %0.2f ns, before CONFIG_LANDED (still low in the read at %0.2f ns)",
                                phase, first_accept_time, read_time));
         end
@@ -1234,12 +1243,17 @@
     task automatic ahb_reset_sequence();
         int write_id;
         int read_id;
+        logic [31:0] bad_tag;
 
-        // a sticky bit that must survive the reset
+        // CTU 1 waits at its beat 100 for the short resets that follow
+        src_pause_at = 384 + 100;
+
+        // a sticky bit that the reset must clear, while the core keeps BAD_TAG
         corrupt_unit = 3;
         wait (units_taken > corrupt_unit);
         wait_cycles(150);
         await_status(32'h1, 32'h1, "returned tag altered before hresetn");
+        read_register(BAD_TAG, bad_tag);
 
         u_ahb.acquire();
         @(posedge hclk);
@@ -1258,11 +1272,346 @@
         u_ahb.write(MODE_COST, shadow_cost);
         u_ahb.write(CONTROL, shadow_control);
         u_ahb.release_bus();
-        await_status(32'h101, 32'h101, "TAG_ERROR and CONFIG_LANDED after hresetn");
+        await_status(32'h101, 32'h100, "CONFIG_LANDED with TAG_ERROR clear after hresetn");
+        u_ahb.acquire();
+        u_ahb.check(BAD_TAG, 32'hffffffff, bad_tag);
+        u_ahb.release_bus();
         wait_cycles(100);
         if (n_ctus < 2 || ctu_started[1])
             fail("no CTU start left after the registers were written back");
-        status_expected = 32'h101;
+    endtask
+
+    // RETURNED TAGS ALTERED
+    // Each altered beat that the core samples is a mismatch, and its BAD_TAG value is the received tag over the
+    // expected one. The neighbor alters by the number of the cycle before the one in which the core samples it.
+    localparam int MAX_MISMATCHES = 256;
+    int          mismatch_count = 0;
+    logic [15:0] mismatch_value [0:MAX_MISMATCHES-1];
+
+    always @(posedge clk) begin
+        if (monitor_on && xfm_rec_valid === 1'b1 && cycle >= altered_from && cycle <= altered_to) begin
+            mismatch_value[mismatch_count % MAX_MISMATCHES] = {xfm_rec_tag, xfm_rec_tag ^ {1'b1, 7'(cycle)}};
+            mismatch_count++;
+        end
+    end
+
+    // The neighbor's ring shows which cycles up to 127 ahead carry a returned beat, numbered as above.
+    function automatic logic return_due(input int from, input int to);
+        for (int at = from; at <= to; at++)
+            if (u_neighbor.slot_used[(at + 1) % 128] && u_neighbor.slot_valid[(at + 1) % 128]) return 1'b1;
+        return 1'b0;
+    endfunction
+
+    function automatic int passes_ended();
+        return dbk_ctu < entropy_ctu ? dbk_ctu : entropy_ctu;
+    endfunction
+
+    // SHORT AHB RESETS IN MID-TRAFFIC
+    // hresetn is low at one or two hclk edges while CTU 0's units return and CTU 1's source beats are taken. Tags are
+    // altered from about 2 ns before hresetn until 30 core cycles after it, and one source beat with src_last high
+    // follows the release at the offset given. CTU 1's last beats are held back, so that no CTU start takes the
+    // registers' reset values before they are written back.
+    task automatic short_ahb_reset(input int edges, input int framing_offset);
+        string name;
+        int first_mismatch;
+        int count_before;
+        logic [31:0] bad_tag_before;
+        int release_cycle;
+        realtime release_time;
+        int id [0:3];
+        int cycles [0:3];
+        logic taken;
+        logic [31:0] data;
+        logic landed;
+
+        name = edges == 1 ? "ahb_reset_one_cycle" : "ahb_reset_two_cycles";
+        u_ahb.acquire();
+        u_ahb.read(BAD_TAG, bad_tag_before);
+        u_ahb.check(STATUS, 32'h3, 32'h0);
+        count_before = passes_ended();
+        first_mismatch = mismatch_count;
+
+        // hresetn from the next hclk edge, with returned beats due around it and four reads queued for the first
+        // cycles after release
+        for (int tries = 0; tries < 400; tries++) begin
+            @(posedge hclk);
+            #0.7;
+            if (return_due(cycle + 2, cycle + 2 + 3 * edges)) break;
+        end
+        altered_from = cycle - 3;
+        altered_to = cycle + 3 * edges + 30;
+        $display("phase %s at cycle %0d: src_last high %0d core cycles after the release", name, cycle,
+                 framing_offset);
+        u_ahb.reset_start(edges - 1);
+        u_ahb.post(1'b1, 2'b10, CTU_COUNT, 1'b0, 3'd2, '0, OKAY, '0, '0, id[0]);
+        u_ahb.post(1'b1, 2'b10, BAD_TAG, 1'b0, 3'd2, '0, OKAY, '0, '0, id[1]);
+        u_ahb.post(1'b1, 2'b10, STATUS, 1'b0, 3'd2, '0, OKAY, '0, '0, id[2]);
+        u_ahb.post(1'b1, 2'b10, LAMBDA, 1'b0, 3'd2, '0, OKAY, 32'hffffffff, 32'h00000100, id[3]);
+        fork
+            begin
+                u_ahb.reset_wait();
+                release_cycle = cycle;
+                release_time = $realtime;
+                cycles[0] = release_cycle + framing_offset;
+                framing_events(1, cycles, taken);
+                if (!taken)
+                    $display("%s: source beat taken at cycle %0d, not %0d", name, src_timed_accepted[0], cycles[0]);
+            end
+            begin
+                u_ahb.reset_wait();
+                u_ahb.finish_wait(id[3]);
+                landed = 1'b0;
+                for (int i = 0; i < 3; i++)
+                    status_after_reset(name, i == 0 ? CTU_COUNT : i == 1 ? BAD_TAG : STATUS, u_ahb.req_rdata[id[i]],
+                                       1'b1, count_before, bad_tag_before, first_mismatch, landed);
+
+                // the copies until the transfers after release have surely landed
+                while (cycle < release_cycle + 30) begin
+                    u_ahb.read(BAD_TAG, data);
+                    status_after_reset(name, BAD_TAG, data, $realtime - 4.0 < release_time + 24 * period_ns,
+                                       count_before, bad_tag_before, first_mismatch, landed);
+                    u_ahb.read(CTU_COUNT, data);
+                    status_after_reset(name, CTU_COUNT, data, $realtime - 4.0 < release_time + 24 * period_ns,
+                                       count_before, bad_tag_before, first_mismatch, landed);
+                end
+                u_ahb.write(PICTURE_SIZE, shadow_size);
+                u_ahb.write(MODE_COST, shadow_cost);
+                u_ahb.write(CONTROL, shadow_control);
+                u_ahb.write(LAMBDA, shadow_lambda);
+            end
+        join
+        wait (cycle > altered_to + 2);
+        altered_from = -1;
+        altered_to = -1;
+        wait_cycles(40);
+
+        // every event from 2 ns before hresetn on sets its bit, and BAD_TAG holds the last mismatch
+        u_ahb.check(STATUS, 32'hffffffff, {23'h0, 1'b1, 6'h0, 1'b1, mismatch_count > first_mismatch});
+        u_ahb.check(BAD_TAG, 32'hffffffff, mismatch_count > first_mismatch ?
+                    {16'h0, mismatch_value[(mismatch_count - 1) % MAX_MISMATCHES]} : bad_tag_before);
+        u_ahb.read(CTU_COUNT, data);
+        if (data < count_before || data > passes_ended())
+            fail($sformatf("%s: CTU_COUNT %0d, while %0d to %0d passes had ended", name, data, count_before,
+                           passes_ended()));
+        if (mismatch_count == first_mismatch) fail($sformatf("%s: no returned beat around hresetn", name));
+        else $display("%s: %0d mismatches, STATUS and BAD_TAG as expected", name, mismatch_count - first_mismatch);
+        u_ahb.write(STATUS, 32'h3);
+        u_ahb.release_bus();
+    endtask
+
+    // A read of CTU_COUNT, BAD_TAG or STATUS after hresetn returns 0 until the first status transfer lands, early
+    // being the reads that may come before it, and then a value that the core had.
+    task automatic status_after_reset(input string name, input logic [11:0] address, input logic [31:0] data,
+                                      input logic early, input int count_before, input logic [31:0] bad_tag_before,
+                                      input int first_mismatch, inout logic landed);
+        logic known;
+        if (address == STATUS) begin
+            if ((data & 32'hfffffefc) != 0 || (landed && !data[8]))
+                fail($sformatf("%s: STATUS reads %08h after hresetn", name, data));
+            landed = landed || data[8];
+            return;
+        end
+        known = early && !landed && data == 0;
+        if (address == CTU_COUNT) begin
+            known = known || (data >= count_before && data <= passes_ended());
+        end else begin
+            known = known || data == bad_tag_before;
+            for (int i = first_mismatch; i < mismatch_count; i++)
+                if (data == {16'h0, mismatch_value[i % MAX_MISMATCHES]}) known = 1'b1;
+        end
+        if (!known)
+            fail($sformatf("%s: %s reads %08h after hresetn, a value that the core never had%s", name,
+                           address == CTU_COUNT ? "CTU_COUNT" : "BAD_TAG", data,
+                           early ? "" : " (the first transfer must have landed)"));
+        if (data != 0) landed = 1'b1;
+    endtask
+
+    // Four one-cycle and two two-cycle resets, with the source beat after each release a little later every time.
+    task automatic short_ahb_resets();
+        wait (src_accepted >= src_pause_at);
+        for (int i = 0; i < 6; i++) begin
+            if (ctu_started[1] || unit + 6 >= ctu_units[0]) begin
+                fail("CTU 0 ended before the short AHB resets");
+                break;
+            end
+            short_ahb_reset(i < 4 ? 1 : 2, 4 + 6 * i);
+            wait_cycles(17 + i);
+        end
+        src_pause_at = 1 << 30;
+    endtask
+
+    // READS ON THE BUS
+    // Every read taken while watch_reads is high, with the time at which its data phase starts.
+    localparam int MAX_WATCHED = 64;
+    logic        watch_reads = 1'b0;
+    int          watched = 0;
+    logic [11:0] watched_address [0:MAX_WATCHED-1];
+    realtime     watched_start [0:MAX_WATCHED-1];
+    logic [31:0] watched_data [0:MAX_WATCHED-1];
+    logic        watched_in_data = 1'b0;
+
+    always @(posedge hclk) begin
+        if (watched_in_data && ahb_hreadyout === 1'b1) begin
+            watched_data[watched] = ahb_hrdata;
+            watched++;
+            watched_in_data = 1'b0;
+        end
+        if (watch_reads && hresetn && ahb_hsel && ahb_htrans[1] && !ahb_hwrite && ahb_hreadyout === 1'b1
+            && watched < MAX_WATCHED) begin
+            watched_address[watched] = ahb_haddr;
+            watched_start[watched] = $realtime;
+            watched_in_data = 1'b1;
+        end
+    end
+
+    // ONE-CYCLE CORE RESET AND THE STATUS REGISTERS
+    // rst_n is low at one clk edge, E, while CTU 1 runs and TAG_ERROR, CTU_COUNT and BAD_TAG are set, so the core's
+    // flops take their reset at edge E+2. The bench's reset phases assume a reset of four edges or more, so this
+    // phase keeps the one-cycle reset out of them and restarts the stream checks itself. STATUS, CTU_COUNT and
+    // BAD_TAG are read back to back from before the fall until CONFIG_LANDED is due again.
+    localparam int STATUS_AFTER_CORE_RESET = 43;      // core cycles from the end of the core reset
+
+    task automatic restart_checks();
+        src_next = 0;
+        src_valid = 1'b1;
+        src_data = source_mem[0];
+        src_last = 1'b0;
+        mode_next = 0;
+        mode_valid = 1'b1;
+        mode_data = mode_mem[0];
+        src_accepted = 0;
+        mode_accepted = 0;
+        mode_words = 0;
+        mode_slot_check = 1'b0;
+        first_accept_seen = 1'b0;
+        dbk_in_pass = 1'b0;
+        residual_index = 0;
+        dbk_index = 0;
+        entropy_index = 0;
+        dbk_ctu = 0;
+        entropy_ctu = 0;
+        dbk_held = 1'b0;
+        ent_held = 1'b0;
+        unit = 0;
+        unit_active = 1'b0;
+        next_t0 = -1;
+        for (int k = 0; k < MAX_CTUS; k++) begin
+            dbk_last_cycle[k] = -1;
+            entropy_last_cycle[k] = -1;
+            dbk_offer_cycle[k] = -1;
+            entropy_offer_cycle[k] = -1;
+            s_cycle[k] = -1;
+            release_last[k] = -1;
+            first_t0[k] = -1;
+            ctu_started[k] = 1'b0;
+        end
+        generation++;
+        config_done = -1;
+    endtask
+
+    task automatic core_reset_one_cycle();
+        int sampled_edge;
+        logic [31:0] count_before;
+        logic [31:0] bad_tag_before;
+        realtime fall_time;
+        realtime end_time;
+        realtime ready_time;
+        realtime landed_due;
+        realtime landed_first;
+        int id;
+        logic first_cycle_read;
+
+        // TAG_ERROR, BAD_TAG and CTU_COUNT set before the reset
+        wait (dbk_ctu >= 1 && entropy_ctu >= 1);
+        corrupt_unit = units_taken + 6;
+        wait (units_taken > corrupt_unit);
+        wait_cycles(150);
+        corrupt_unit = -1;
+        await_status(32'h103, 32'h101, "core_reset_one_cycle: returned tag altered");
+        u_ahb.acquire();
+        u_ahb.read(BAD_TAG, bad_tag_before);
+        u_ahb.read(CTU_COUNT, count_before);
+        if (bad_tag_before == 0 || count_before == 0)
+            fail($sformatf("core_reset_one_cycle: BAD_TAG %08h and CTU_COUNT %0d before the reset", bad_tag_before,
+                           count_before));
+
+        // an edge with no residual beat near it, so that no unit is cut short
+        forever begin
+            @(negedge clk);
+            if (!unit_active && next_t0 >= cycle + 20 && xfm_res_valid === 1'b0) break;
+        end
+        sampled_edge = cycle + 12;
+        watched = 0;
+        watch_reads = 1'b1;
+        for (int i = 0; i < 40; i++)
+            u_ahb.post(1'b1, 2'b10, i % 3 == 0 ? STATUS : i % 3 == 1 ? CTU_COUNT : BAD_TAG, 1'b0, 3'd2, '0, OKAY, '0,
+                       '0, id);
+        $display("phase core_reset_one_cycle: rst_n sampled low at edge %0d (residual %0d, dbk %0d, entropy %0d)",
+                 sampled_edge, residual_index, dbk_index, entropy_index);
+        wait (cycle == sampled_edge - 1);
+        @(negedge clk);
+        rst_n = 1'b0;
+        fall_time = $realtime;
+        @(negedge clk);
+        rst_n = 1'b1;
+        high_edges = 3;
+        wait (cycle == sampled_edge + 2);
+        end_time = $realtime;
+        @(negedge clk);
+        restart_checks();
+        @(posedge clk);
+        if (src_ready !== 1'b0 || mode_ready !== 1'b0 || xfm_res_valid !== 1'b0 || dbk_valid !== 1'b0
+            || ent_valid !== 1'b0)
+            fail($sformatf("core_reset_one_cycle: src_ready %b, mode_ready %b, xfm_res_valid %b, dbk_valid %b, ent_valid %b in the first cycle after the core reset",
+                           src_ready, mode_ready, xfm_res_valid, dbk_valid, ent_valid));
+
+        // src_ready rises at the earliest in the cycle after the configuration lands
+        while (src_ready !== 1'b1) @(posedge clk);
+        ready_time = $realtime;
+        u_ahb.finish_wait(id);
+        watch_reads = 1'b0;
+        u_ahb.release_bus();
+
+        // old copy or reset values until 6 hclk cycles after the fall, then reset values until CONFIG_LANDED
+        landed_due = end_time + STATUS_AFTER_CORE_RESET * period_ns;
+        if (ready_time + 23 * period_ns > landed_due) landed_due = ready_time + 23 * period_ns;
+        landed_first = -1;
+        first_cycle_read = 1'b0;
+        for (int i = 0; i < watched; i++) begin
+            logic [31:0] old_copy;
+            logic [31:0] data;
+            logic [11:0] address;
+            address = watched_address[i];
+            data = watched_data[i];
+            old_copy = address == STATUS ? 32'h101 : address == CTU_COUNT ? count_before : bad_tag_before;
+            if (watched_start[i] > end_time + 2.0 && watched_start[i] <= end_time + 4.0) first_cycle_read = 1'b1;
+            if (address == STATUS && data[8] && landed_first < 0 && watched_start[i] >= fall_time + 12.0)
+                landed_first = watched_start[i];
+            if (watched_start[i] < fall_time) begin
+                if (data !== old_copy)
+                    fail($sformatf("core_reset_one_cycle: register %03h reads %08h before the reset, expected %08h",
+                                   address, data, old_copy));
+            end else if (watched_start[i] < fall_time + 12.0) begin
+                if (data !== old_copy && data !== 0)
+                    fail($sformatf("core_reset_one_cycle: register %03h reads %08h %0.2f ns after rst_n fell, neither the old copy nor 0",
+                                   address, data, watched_start[i] - fall_time));
+            end else begin
+                if (data !== (address == STATUS && landed_first >= 0 ? 32'h100 : 32'h0))
+                    fail($sformatf("core_reset_one_cycle: register %03h reads %08h %0.2f ns after rst_n fell%s", address,
+                                   data, watched_start[i] - fall_time,
+                                   landed_first >= 0 ? ", after CONFIG_LANDED was seen" : ""));
+                if (address == STATUS && !data[8] && watched_start[i] >= landed_due)
+                    fail($sformatf("core_reset_one_cycle: CONFIG_LANDED clear %0.1f core cycles after the core reset ended",
+                                   (watched_start[i] - end_time) / period_ns));
+            end
+        end
+        if (!first_cycle_read) fail("core_reset_one_cycle: no read in the first hclk cycle after the core reset");
+        if (watched == 0 || watched_start[0] >= fall_time || watched_start[watched - 1] < landed_due)
+            fail("core_reset_one_cycle: the reads do not span the reset and the landing");
+        if (landed_first < 0) fail("core_reset_one_cycle: CONFIG_LANDED never read set after the reset");
+        else
+            $display("core_reset_one_cycle: %0d reads, CONFIG_LANDED read set from %0.1f core cycles after the core reset",
+                     watched, (landed_first - end_time) / period_ns);
     endtask
 
     // ERRORS UNDER TRAFFIC
@@ -1348,20 +1697,21 @@
 
     // STICKY STATUS AROUND A CLEAR
     // An offset counts core cycles from the write of a STATUS clear to an event at the ports, 0 being the first clk
-    // edge after the write's data phase. The clear lands in the core at an offset from LANDING_FIRST to LANDING_LAST,
-    // the same for every write on the grid below. An event at or after the landing leaves its bit set, and an
-    // earlier one is cleared with it. The clear goes with a transfer that takes its copy at a later hclk edge than
-    // the write, so no landing meets an event at offset 0.
-    localparam int LANDING_FIRST = 1;
-    localparam int LANDING_LAST = 24;
-    localparam int SWEEP_FIRST = LANDING_FIRST - 3;
-    localparam int SWEEP_LENGTH = LANDING_LAST - LANDING_FIRST + 6;
-
+    // edge after the write's data phase. The sticky bits are kept on the AHB side, so the clear acts at offset 0
+    // itself, at the end of the data phase, and a transfer captured at that edge wins over it.
+    localparam int LANDING_FIRST = 0;
+    localparam int LANDING_LAST = 0;
+    localparam int SWEEP_FIRST = LANDING_FIRST - 2;
+    localparam int SWEEP_LENGTH = LANDING_LAST - LANDING_FIRST + 5;
+
+    // Offsets -2 and -1 fall inside the data phase, after the edge that ends the address phase. A transfer cannot
+    // take an event before the edge after it, so from offset -2 on every event leaves its bit set. Earlier events
+    // are cleared only if their transfer landed before the end of the data phase, which the ports do not show.
     function automatic logic sticky_kept(input int last_event, input int landing);
-        return last_event >= landing;
+        return last_event >= landing - 2;
     endfunction
 
-    // The landing that gives every outcome of a sweep, or -1 when none does.
+    // The clear's offset if it gives every outcome of a sweep, or -1.
     function automatic int landing_of(input logic [SWEEP_LENGTH-1:0] kept);
         for (int landing = LANDING_FIRST; landing <= LANDING_LAST; landing++) begin
             logic fits;
@@ -1379,10 +1729,10 @@
         for (int i = 0; i < SWEEP_LENGTH; i++) outcomes = {outcomes, kept[i] ? "1" : "0"};
         landing = landing_of(kept);
         if (landing < 0)
-            fail($sformatf("%s: bits kept at offsets %0d to %0d are %s, which no landing from %0d to %0d gives", name,
-                           SWEEP_FIRST, SWEEP_FIRST + SWEEP_LENGTH - 1, outcomes, LANDING_FIRST, LANDING_LAST));
+            fail($sformatf("%s: bits kept at offsets %0d to %0d are %s, where every event from offset %0d on keeps its bit",
+                           name, SWEEP_FIRST, SWEEP_FIRST + SWEEP_LENGTH - 1, outcomes, LANDING_FIRST - 2));
         else
-            $display("%s: bit kept from offset %0d on (offsets %0d to %0d give %s)", name, landing, SWEEP_FIRST,
+            $display("%s: bit kept at every offset from %0d to %0d (%s)", name, SWEEP_FIRST,
                      SWEEP_FIRST + SWEEP_LENGTH - 1, outcomes);
     endtask
 
@@ -1481,7 +1831,7 @@
         judge_sweep("framing_landing_sweep", kept, landing);
     endtask
 
-    // The bit set before the write, then events in the first cycle after it and in the last before the landing.
+    // The bit set before the write, then events in the write's data phase and in the first cycle after it.
     task automatic framing_clear_in_flight(input int landing);
         int cycles [0:3];
         int offsets [0:3];
@@ -1492,9 +1842,9 @@
         logic kept;
         $display("phase framing_clear_in_flight at cycle %0d", cycle);
         offsets[0] = -40;
-        offsets[1] = 0;
-        offsets[2] = landing - 1;
-        count = landing > 1 ? 3 : landing == 1 ? 2 : 1;
+        offsets[1] = landing - 2;
+        offsets[2] = landing;
+        count = 3;
         do begin
             k = grid_point(cycle + 60, offsets[0]);
             for (int i = 0; i < count; i++) cycles[i] = grid_cycle + 100 * k + offsets[i];
@@ -1505,7 +1855,7 @@
         end while (!(placed && taken));
         sticky_read(grid_cycle + 100 * k, offsets[count - 1], 1, kept);
         if (kept !== sticky_kept(offsets[count - 1], landing))
-            fail($sformatf("SOURCE_FRAMING %b after events at offsets %0d to %0d around a clear landing at %0d", kept,
+            fail($sformatf("SOURCE_FRAMING %b after events at offsets %0d to %0d around a clear at %0d", kept,
                            offsets[0], offsets[count - 1], landing));
         else
             $display("framing_clear_in_flight: SOURCE_FRAMING %b after events at offsets %0d to %0d", kept, offsets[0],
@@ -1568,8 +1918,8 @@
         judge_sweep("tag_landing_sweep", kept, landing);
     endtask
 
-    // Mismatches on consecutive beats from the first cycle after a clear's write: up to the cycle before the
-    // landing, up to the landing, and over a whole unit.
+    // Mismatches on consecutive beats from the write's data phase: up to the first cycle after it, up to the
+    // 24th, where a clear of release 1.0 landed at the latest, and over a whole unit.
     task automatic tag_mismatch_bursts(input int landing);
         int u;
         int t0;
@@ -1580,24 +1930,25 @@
         logic kept;
         $display("phase tag_mismatch_bursts at cycle %0d", cycle);
         for (int burst = 0; burst < 2; burst++) begin
-            last = landing - 1 + burst;
+            last = burst == 0 ? landing : landing + 24;
             placed = 1'b0;
             while (!placed) begin
                 next_long_unit(u, t0);
                 if (u < 0) return;
-                k = grid_point(t0 + 73, 0);
+                k = grid_point(t0 + 73, landing - 2);
                 if (grid_cycle + 100 * k + last <= t0 + 168) begin
-                    altered_from = grid_cycle + 100 * k;
-                    altered_to = altered_from + last;
+                    altered_from = grid_cycle + 100 * k + landing - 2;
+                    altered_to = grid_cycle + 100 * k + last;
                     clear_on_grid(k, 32'h1, placed);
                 end
             end
             sticky_read(grid_cycle + 100 * k, last, 0, kept);
-            if (kept !== sticky_kept(last, landing))
-                fail($sformatf("TAG_ERROR %b after mismatches at offsets 0 to %0d, with the clear landing at %0d", kept,
-                               last, landing));
+            if (kept !== sticky_kept(landing - 2, landing))
+                fail($sformatf("TAG_ERROR %b after mismatches at offsets %0d to %0d, with the clear at %0d", kept,
+                               landing - 2, last, landing));
             else
-                $display("tag_mismatch_bursts: TAG_ERROR %b after mismatches at offsets 0 to %0d", kept, last);
+                $display("tag_mismatch_bursts: TAG_ERROR %b after mismatches at offsets %0d to %0d", kept, landing - 2,
+                         last);
             check_bad_tag(u, t0, altered_to);
         end
 
@@ -1732,8 +2083,14 @@
         release_core();
 
         case (test_name)
-            "core_reset": core_reset_sequence();
-            "ahb_reset": ahb_reset_sequence();
+            "core_reset": begin
+                core_reset_sequence();
+                core_reset_one_cycle();
+            end
+            "ahb_reset": begin
+                ahb_reset_sequence();
+                short_ahb_resets();
+            end
             "errors": errors_sequence();
             "rows": stalled_pass_sequence();
             "banks13": tag_status_sequence();
--- a/tb/range/interface_rules.sv
+++ b/tb/range/interface_rules.sv
@@ -1,8 +1,12 @@
 // CONFIGURATION AND STATUS CROSSINGS
 // Each side's copy must equal the other's values within LIMIT core cycles of their latest change,
-// outside either reset. A later change, or the end of a reset, starts the count again.
+// outside either reset. A later change, or the end of a reset, starts the count again. The status
+// copy waits for the core reset notice, so after a core reset it may take AFTER_CORE_RESET cycles
+// from the end of the reset. The events are not part of the copy: the core holds each one until a
+// transfer takes it, and the AHB side keeps the sticky bits.
 module interface_crossing_check #(
-    parameter int LIMIT = 24
+    parameter int LIMIT = 24,
+    parameter int AFTER_CORE_RESET = 43
 ) (
     input logic        clk,
     input logic        hclk,
@@ -12,8 +16,8 @@
     input logic        config_capture,
     input logic [48:0] ahb_config,
     input logic [48:0] core_config,
-    input logic [50:0] core_status,
-    input logic [50:0] ahb_status,
+    input logic [48:0] core_status,
+    input logic [48:0] ahb_status,
     input logic        tag_error_event,
     input logic        framing_error_event,
     input logic        tag_error,
@@ -25,8 +29,10 @@
     int   status_wait = 0;
     int   config_longest = 0;
     int   status_longest = 0;
+    int   since_core_reset = 0;
+    logic status_late = 1'b0;
     logic [48:0] ahb_config_seen;
-    logic [50:0] core_status_seen;
+    logic [48:0] core_status_seen;
     logic tag_event_seen = 1'b0;
     logic framing_event_seen = 1'b0;
 
@@ -37,9 +43,18 @@
     end
 
     always @(posedge clk) begin
+        if (core_reset !== 1'b0) begin
+            since_core_reset <= 0;
+        end else if (since_core_reset <= AFTER_CORE_RESET) begin
+            since_core_reset <= since_core_reset + 1;
+        end
+    end
+
+    always @(posedge clk) begin
         if (!reset_seen || core_reset !== 1'b0 || ahb_reset !== 1'b0) begin
             config_wait <= 0;
             status_wait <= 0;
+            status_late <= 1'b0;
         end else begin
             if (ahb_config !== ahb_config_seen) begin
                 config_wait <= 0;
@@ -57,27 +72,32 @@
                 status_wait <= 0;
             end else if (ahb_status !== core_status) begin
                 status_wait <= status_wait + 1;
-                if (status_wait + 1 > status_longest) status_longest <= status_wait + 1;
-                if (status_wait + 1 == LIMIT + 1) begin
-                    $error("INTERFACE status: the AHB copy differs from the core's status for %0d core cycles (core %h, AHB %h)",
-                           status_wait + 1, core_status, ahb_status);
+                if (since_core_reset > AFTER_CORE_RESET && status_wait + 1 > status_longest) begin
+                    status_longest <= status_wait + 1;
+                end
+                if (status_wait + 1 > LIMIT && since_core_reset >= AFTER_CORE_RESET && !status_late) begin
+                    status_late <= 1'b1;
+                    $error("INTERFACE status: the AHB copy differs from the core's status for %0d core cycles, %0d after a core reset (core %h, AHB %h)",
+                           status_wait + 1, since_core_reset, core_status, ahb_status);
                 end
             end else begin
                 status_wait <= 0;
+                status_late <= 1'b0;
             end
         end
         ahb_config_seen  <= ahb_config;
         core_status_seen <= core_status;
     end
 
-    // An event sets its sticky bit in the next cycle, whatever clear arrives with it.
+    // An event is pending in the core from the next cycle, whatever transfer starts with it.
     always @(posedge clk) begin
         if (reset_seen && core_reset === 1'b0) begin
             if (tag_event_seen && tag_error !== 1'b1) begin
-                $error("INTERFACE sticky_status: TAG_ERROR is %b in the cycle after its event", tag_error);
+                $error("INTERFACE sticky_status: TAG_ERROR is %b in the core in the cycle after its event", tag_error);
             end
             if (framing_event_seen && framing_error !== 1'b1) begin
-                $error("INTERFACE sticky_status: SOURCE_FRAMING is %b in the cycle after its event", framing_error);
+                $error("INTERFACE sticky_status: SOURCE_FRAMING is %b in the core in the cycle after its event",
+                       framing_error);
             end
         end
         tag_event_seen     <= core_reset === 1'b0 && tag_error_event === 1'b1;
@@ -93,6 +113,83 @@
 
 endmodule
 
+// STICKY BITS
+// A status transfer that carries an event sets its sticky bit at the capture edge, whatever clear
+// ends its data phase there, unless either reset clears the bits.
+module interface_sticky_check (
+    input logic hclk,
+    input logic ahb_reset,
+    input logic reset_notice,
+    input logic status_capture,
+    input logic hold_tag_error,
+    input logic hold_framing,
+    input logic tag_error_sticky,
+    input logic framing_sticky
+);
+
+    logic tag_taken = 1'b0;
+    logic framing_taken = 1'b0;
+
+    always @(posedge hclk) begin
+        if (tag_taken && tag_error_sticky !== 1'b1) begin
+            $error("INTERFACE sticky_status: TAG_ERROR is %b after the transfer that carried its event", tag_error_sticky);
+        end
+        if (framing_taken && framing_sticky !== 1'b1) begin
+            $error("INTERFACE sticky_status: SOURCE_FRAMING is %b after the transfer that carried its event",
+                   framing_sticky);
+        end
+        tag_taken     <= ahb_reset === 1'b0 && reset_notice === 1'b0 && status_capture === 1'b1 && hold_tag_error === 1'b1;
+        framing_taken <= ahb_reset === 1'b0 && reset_notice === 1'b0 && status_capture === 1'b1 && hold_framing === 1'b1;
+    end
+
+endmodule
+
+// HOLD REGISTERS
+// The other clock captures a hold only after it has been left alone for at least one period of the
+// capturing clock. Every load counts, even of an unchanged value, so the check does not hang on the
+// data. The capturing clock's period is measured from its last two edges.
+module interface_hold_check #(
+    parameter string NAME = ""
+) (
+    input logic load_clk,
+    input logic load,
+    input logic capture_clk,
+    input logic capture
+);
+
+    realtime last_load = -1.0e6;
+    realtime last_edge = -1.0;
+    realtime period = 0.0;
+    realtime shortest = 1.0e6;
+
+    always @(posedge load_clk) begin
+        if (load === 1'b1) begin
+            last_load = $realtime;
+        end
+    end
+
+    always @(posedge capture_clk) begin
+        if (last_edge >= 0.0) begin
+            period = $realtime - last_edge;
+        end
+        last_edge = $realtime;
+        if (capture === 1'b1 && period > 0.0) begin
+            if ($realtime - last_load < shortest) shortest = $realtime - last_load;
+            if ($realtime - last_load < period) begin
+                $error("INTERFACE %s: the hold was loaded %0.3f ns before its capture, within one capture clock period of %0.3f ns",
+                       NAME, $realtime - last_load, period);
+            end
+        end
+    end
+
+    final begin
+        if (shortest < 1.0e6) begin
+            $display("NOTE interface %s stable for at least %0.3f ns before each capture", NAME, shortest);
+        end
+    end
+
+endmodule
+
 // AHB SLAVE IN RESET
 // From the first hclk edge with hresetn low the slave answers OKAY, ready and with zero data,
 // and no register takes a write.
@@ -408,14 +505,39 @@
     .ahb_config          ({control, pic_width, pic_height32, lambda, mode_cost}),
     .core_config         ({config_sao_chroma, config_sao_luma, config_pic_width, config_pic_height32, config_lambda,
                            config_mode_cost}),
-    .core_status         ({config_ready, framing_error, tag_error, bad_tag, ctu_count}),
-    .ahb_status          (status_seen ? {landed_copy, framing_copy, tag_error_copy, bad_tag_copy, ctu_count_copy} : 51'd0),
+    .core_status         ({config_ready, bad_tag, ctu_count}),
+    .ahb_status          (status_seen ? {landed_copy, bad_tag_copy, ctu_count_copy} : 49'd0),
     .tag_error_event     (tag_error_event),
     .framing_error_event (framing_error_event),
     .tag_error           (tag_error),
     .framing_error       (framing_error)
 );
 
+bind ahb_registers interface_sticky_check u_sticky_rules (
+    .hclk             (hclk),
+    .ahb_reset        (ahb_reset),
+    .reset_notice     (reset_request_synced),
+    .status_capture   (status_capture),
+    .hold_tag_error   (hold_tag_error),
+    .hold_framing     (hold_framing),
+    .tag_error_sticky (tag_error_sticky),
+    .framing_sticky   (framing_sticky)
+);
+
+bind ahb_registers interface_hold_check #(.NAME("config_hold")) u_config_hold_rules (
+    .load_clk    (hclk),
+    .load        (config_send),
+    .capture_clk (clk),
+    .capture     (config_capture)
+);
+
+bind ahb_registers interface_hold_check #(.NAME("status_hold")) u_status_hold_rules (
+    .load_clk    (clk),
+    .load        (status_send),
+    .capture_clk (hclk),
+    .capture     (status_capture)
+);
+
 bind ahb_registers interface_ahb_reset_check u_ahb_reset_rules (
     .hclk          (hclk),
     .ahb_reset     (ahb_reset),
