module intra_sao_tb;

    // LIMITS AND REGISTER MAP
    localparam int MAX_CTUS = 64;
    localparam int MAX_BEATS = 64 * 384;
    localparam int MAX_UNITS = 64 * 64;
    localparam int MAX_WORDS = 64 * 66;
    localparam logic [11:0] ID = 12'h000;
    localparam logic [11:0] CONTROL = 12'h004;
    localparam logic [11:0] PICTURE_SIZE = 12'h008;
    localparam logic [11:0] LAMBDA = 12'h00c;
    localparam logic [11:0] MODE_COST = 12'h010;
    localparam logic [11:0] STATUS = 12'h014;
    localparam logic [11:0] CTU_COUNT = 12'h018;
    localparam logic [11:0] BAD_TAG = 12'h01c;
    localparam int OKAY = 0;
    localparam int ERROR = 1;

    // RUN SETTINGS
    string test_name = "workload";
    string case_name = "workload";
    string case_dir = "tests/cases";
    real   period_ns = 0.68;
    int    seed = 1;
    logic  stalls = 1'b0;
    logic  verbose = 1'b0;

    // CLOCKS
    logic clk = 1'b0;
    logic hclk = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.68;
        forever #(period_ns / 2.0) clk = !clk;
    end

    // The fabric clock is offset by 313 ps, so that its edges never meet those of a 680 ps clk.
    initial begin
        #0.313;
        forever #1.0 hclk = !hclk;
    end

    // DEVICE
    logic         rst_n = 1'b0;
    logic         test_mode = 1'b0;
    logic         src_valid = 1'b0;
    logic         src_ready;
    logic [159:0] src_data = '0;
    logic         src_last = 1'b0;
    logic         mode_valid = 1'b0;
    logic         mode_ready;
    logic [63:0]  mode_data = '0;
    logic         xfm_res_valid;
    logic [7:0]   xfm_res_tag;
    logic [175:0] xfm_res_data;
    logic         xfm_rec_valid;
    logic [7:0]   xfm_rec_tag;
    logic [175:0] xfm_rec_data;
    logic         dbk_valid;
    logic         dbk_ready = 1'b1;
    logic [159:0] dbk_data;
    logic         dbk_last;
    logic         ent_valid;
    logic         ent_ready = 1'b1;
    logic [63:0]  ent_data;
    logic         hresetn;
    logic         ahb_hsel;
    logic [11:0]  ahb_haddr;
    logic [1:0]   ahb_htrans;
    logic         ahb_hwrite;
    logic [2:0]   ahb_hsize;
    logic [31:0]  ahb_hwdata;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic [31:0]  ahb_hrdata;
    logic [29:0]  scan_out;

    intra_sao dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .src_valid     (src_valid),
        .src_ready     (src_ready),
        .src_data      (src_data),
        .src_last      (src_last),
        .mode_valid    (mode_valid),
        .mode_ready    (mode_ready),
        .mode_data     (mode_data),
        .xfm_res_valid (xfm_res_valid),
        .xfm_res_tag   (xfm_res_tag),
        .xfm_res_data  (xfm_res_data),
        .xfm_rec_valid (xfm_rec_valid),
        .xfm_rec_tag   (xfm_rec_tag),
        .xfm_rec_data  (xfm_rec_data),
        .dbk_valid     (dbk_valid),
        .dbk_ready     (dbk_ready),
        .dbk_data      (dbk_data),
        .dbk_last      (dbk_last),
        .ent_valid     (ent_valid),
        .ent_ready     (ent_ready),
        .ent_data      (ent_data),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .scan_en       (1'b0),
        .test_mode     (test_mode),
        .scan_in       (30'h0),
        .scan_out      (scan_out)
    );

    // TRANSFORM NEIGHBOR
    int corrupt_unit = -1;
    int missing_unit = -1;
    int spurious_unit = -1;
    int altered_from = -1;               // returned beats sampled in these cycles carry an altered tag
    int altered_to = -1;
    int corrupt_cycle = -1;
    int neighbor_failures;
    int units_taken;

    xfm_neighbor u_neighbor (
        .clk            (clk),
        .rst_n          (rst_n),
        .res_valid      (xfm_res_valid),
        .res_tag        (xfm_res_tag),
        .res_data       (xfm_res_data),
        .rec_valid      (xfm_rec_valid),
        .rec_tag        (xfm_rec_tag),
        .rec_data       (xfm_rec_data),
        .corrupt_unit   (corrupt_unit),
        .missing_unit   (missing_unit),
        .spurious_unit  (spurious_unit),
        .altered_from   (altered_from),
        .altered_to     (altered_to),
        .corrupt_cycle  (corrupt_cycle),
        .failures       (neighbor_failures),
        .units_taken    (units_taken)
    );

    // AHB MASTER
    int ahb_failures;

    ahb_master u_ahb (
        .hclk      (hclk),
        .hresetn   (hresetn),
        .hsel      (ahb_hsel),
        .haddr     (ahb_haddr),
        .htrans    (ahb_htrans),
        .hwrite    (ahb_hwrite),
        .hsize     (ahb_hsize),
        .hwdata    (ahb_hwdata),
        .hreadyout (ahb_hreadyout),
        .hresp     (ahb_hresp),
        .hrdata    (ahb_hrdata),
        .failures  (ahb_failures)
    );

    // FAILURES
    int failures = 0;
    int cycle = 0;                       // clk edges since time zero
    int cycle_limit = 200000;
    int status_expected = 32'h100;       // STATUS at the end of the run

    int printed = 0;
    int stream_mismatches [0:2];

    task automatic fail(input string text);
        failures++;
        printed++;
        if (printed <= 60) $display("FAIL cycle %0d: %s", cycle, text);
        else if (printed == 61) $display("FAIL further failures are counted, not printed");
    endtask

    // Data mismatches print ten lines per stream, so that a wrong stream does not hide other failures.
    task automatic mismatch(input int stream, input string text);
        failures++;
        stream_mismatches[stream]++;
        if (stream_mismatches[stream] <= 10) $display("FAIL cycle %0d: %s", cycle, text);
    endtask

    initial for (int i = 0; i < 3; i++) stream_mismatches[i] = 0;

    // VECTORS
    logic [31:0]  counts [0:4];
    logic [63:0]  ctu_mem [0:MAX_CTUS-1];
    logic [159:0] source_mem [0:MAX_BEATS-1];
    logic [63:0]  mode_mem [0:MAX_CTUS*16-1];
    logic [183:0] residual_mem [0:MAX_BEATS-1];
    logic [31:0]  unit_mem [0:MAX_UNITS-1];
    logic [163:0] dbk_mem [0:MAX_BEATS-1];
    logic [63:0]  entropy_mem [0:MAX_WORDS-1];
    int n_ctus = 0;
    int n_residual = 0;
    int n_units = 0;
    int n_dbk = 0;
    int n_entropy = 0;
    int unit_residual [0:MAX_UNITS-1];   // first residual beat of each luma unit
    int ctu_units [0:MAX_CTUS-1];
    int ctu_words_end [0:MAX_CTUS-1];    // entropy words up to and including this CTU
    int ctu_beats_end [0:MAX_CTUS-1];    // dbk beats up to and including this CTU
    logic ctu_short [0:MAX_CTUS-1];

    function automatic int tiles_of(input int size);
        return size == 1 ? 4 : size == 2 ? 16 : 64;
    endfunction

    function automatic int delay_of(input int size);
        return size == 1 ? 27 : size == 2 ? 91 : 307;
    endfunction

    task automatic load_vectors();
        string path;
        int base;
        int words;
        for (int i = 0; i < 5; i++) counts[i] = '0;
        path = {case_dir, "/", case_name, "/"};
        $readmemh({path, "counts.hex"}, counts);
        n_ctus = counts[0];
        n_residual = counts[1];
        n_units = counts[2];
        n_dbk = counts[3];
        n_entropy = counts[4];
        if (n_ctus == 0 || n_ctus > MAX_CTUS || n_residual > MAX_BEATS || n_units > MAX_UNITS || n_dbk > MAX_BEATS
            || n_entropy > MAX_WORDS) begin
            fail($sformatf("vectors of case %s missing or too large (counts %0d %0d %0d %0d %0d)", case_name, n_ctus,
                           n_residual, n_units, n_dbk, n_entropy));
            finish_run();
        end
        $readmemh({path, "ctu.hex"}, ctu_mem);
        $readmemh({path, "source.hex"}, source_mem);
        $readmemh({path, "modes.hex"}, mode_mem);
        $readmemh({path, "residual.hex"}, residual_mem);
        $readmemh({path, "units.hex"}, unit_mem);
        $readmemh({path, "dbk.hex"}, dbk_mem);
        $readmemh({path, "entropy.hex"}, entropy_mem);
        for (int k = 0; k < MAX_CTUS; k++) ctu_units[k] = 0;
        base = 0;
        for (int u = 0; u < n_units; u++) begin
            unit_residual[u] = base;
            base += tiles_of(int'(unit_mem[u][1:0])) * 3 / 2;
            ctu_units[unit_mem[u][18:3]]++;
        end
        if (base != n_residual) fail($sformatf("units.hex gives %0d residual beats, counts.hex %0d", base, n_residual));
        words = 0;
        for (int k = 0; k < MAX_CTUS; k++) begin
            words += k < n_ctus ? 2 + ctu_units[k] : 0;
            ctu_words_end[k] = words;
        end
        if (words != n_entropy) fail($sformatf("units.hex gives %0d entropy words, counts.hex %0d", words, n_entropy));
        check_vectors();
        $display("case %s: %0d CTUs, %0d residual beats, %0d luma units, %0d dbk beats, %0d entropy words", case_name,
                 n_ctus, n_residual, n_units, n_dbk, n_entropy);
    endtask

    // The tags, the order bits and the unit words must agree with the rules before the device is judged by them.
    task automatic check_vectors();
        int dbk_count;
        int k;
        int position;
        dbk_count = 0;
        k = 0;
        position = 0;
        for (int i = 0; i < n_dbk && k < MAX_CTUS; i++) begin
            dbk_count++;
            if (dbk_mem[i][160]) begin
                ctu_short[k] = dbk_count == 192;
                ctu_beats_end[k] = i + 1;
                if (dbk_count != 192 && dbk_count != 384)
                    fail($sformatf("vectors: CTU %0d has %0d dbk beats", k, dbk_count));
                dbk_count = 0;
                k++;
            end
        end
        if (k != n_ctus) fail($sformatf("vectors: dbk.hex frames %0d CTUs, expected %0d", k, n_ctus));
        for (int c = 0; c < n_ctus; c++) begin
            int first_word;
            first_word = c > 0 ? ctu_words_end[c - 1] : 0;
            if (entropy_mem[first_word][63:62] != 2'd1 || entropy_mem[first_word + 1][63:62] != 2'd2)
                fail($sformatf("vectors: CTU %0d does not begin with SAO words 0 and 1", c));
        end
        for (int u = 0; u < n_units; u++) begin
            logic [7:0] tag;
            logic [63:0] word;
            int c;
            int size;
            logic order;
            c = int'(unit_mem[u][18:3]);
            position = unit_mem[u][2] ? 0 : position + 1;
            word = entropy_mem[(c > 0 ? ctu_words_end[c - 1] : 0) + 2 + position];
            size = int'(unit_mem[u][1:0]);
            tag = residual_mem[unit_residual[u]][183:176];
            order = size == 1 && u + 1 < n_units && !unit_mem[u + 1][2] &&
                    entropy_mem[(c > 0 ? ctu_words_end[c - 1] : 0) + 3 + position][2:0] < word[2:0];
            if (word[63:62] != 2'd0 || int'(word[7:6]) != size)
                fail($sformatf("vectors: unit word of luma unit %0d does not match units.hex", u));
            if (tag != {2'(size), order, 5'((3 * u) % 32)})
                fail($sformatf("vectors: luma unit %0d has tag %02h, the rules give %02h", u, tag,
                               {2'(size), order, 5'((3 * u) % 32)}));
            for (int j = 1; j <= 2; j++) begin
                tag = residual_mem[unit_residual[u] + tiles_of(size) + (j - 1) * tiles_of(size) / 4][183:176];
                if (tag != {2'(size - 1), 1'b0, 5'((3 * u + j) % 32)})
                    fail($sformatf("vectors: chroma unit %0d of luma unit %0d has tag %02h", j, u, tag));
            end
        end
    endtask

    // Source tiles and mode words that a short CTU never uses, and the unused bits of every mode word, are
    // replaced by noise.
    task automatic scramble_unused();
        logic [31:0] noise;
        noise = seed_of(5);
        for (int c = 0; c < n_ctus; c++) begin
            for (int w = 0; w < 16; w++) begin
                noise = next_random(noise);
                mode_mem[16 * c + w][63:20] = {noise[11:0], noise};
                if (ctu_short[c] && w >= 8) mode_mem[16 * c + w] = {noise, noise ^ 32'h5a5a5a5a};
            end
            if (ctu_short[c]) begin
                for (int t = 0; t < 384; t++) begin
                    if ((t < 256 && t / 16 >= 8) || (t >= 256 && (t - 256) % 64 / 8 >= 4)) begin
                        for (int i = 0; i < 5; i++) begin
                            noise = next_random(noise);
                            source_mem[384 * c + t][32 * i +: 32] = noise;
                        end
                    end
                end
            end
        end
    endtask

    // CYCLES AND RESET PHASES
    // A cycle is numbered by the clk edge that ends it. The core sits behind a two-flop synchroniser, so an edge
    // that samples rst_n low resets the core's flops two edges later, and the outputs show the reset from the
    // edge after that. A pulse that no edge samples low does nothing.
    int low_edges = 0;
    int high_edges = 0;
    int generation = 0;                  // rst_n assertions so far
    logic [2:0] pin_history = 3'b111;    // rst_n at the last three edges, the latest in bit 0
    logic core_restart;                  // the core's flops take their reset at this edge
    logic core_quiet;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        pin_history <= {pin_history[1:0], rst_n};
        if (!rst_n) begin
            low_edges <= low_edges + 1;
            high_edges <= 0;
        end else begin
            low_edges <= 0;
            high_edges <= high_edges + 1;
        end
    end

    assign core_restart = !pin_history[1];
    assign core_quiet = !pin_history[2];

    // Outputs are judged once the first reset has acted.
    logic monitor_on = 1'b0;
    always @(posedge clk) if (rst_n && high_edges >= 1) monitor_on <= 1'b1;

    // OUTPUT PROGRESS
    int residual_index = 0;
    int dbk_index = 0;
    int entropy_index = 0;
    int dbk_ctu = 0;                     // CTUs whose dbk_last beat was accepted
    int entropy_ctu = 0;                 // CTUs whose last entropy word was accepted

    // RANDOM STREAMS
    function automatic logic [31:0] next_random(input logic [31:0] state);
        logic [31:0] x;
        x = state;
        x ^= x << 13;
        x ^= x >> 17;
        x ^= x << 5;
        return x;
    endfunction

    function automatic logic [31:0] seed_of(input int stream);
        logic [31:0] x;
        x = 32'h9e3779b9 * (seed + 1) + 32'h7f4a7c15 * (stream + 1);
        return x == 0 ? 32'h1 : x;
    endfunction

    // REGISTER SHADOW
    logic [31:0] shadow_control = 32'h3;
    logic [31:0] shadow_size = 32'h00870078;
    logic [31:0] shadow_lambda = 32'h100;
    logic [31:0] shadow_cost = 32'h10;

    function automatic logic [31:0] control_of(input int k);
        return {30'h0, ctu_mem[k][33:32]};
    endfunction

    function automatic logic [31:0] size_of(input int k);
        return {8'h0, ctu_mem[k][55:48], 9'h0, ctu_mem[k][46:40]};
    endfunction

    task automatic program_ctu(input int k, input logic all_registers);
        if (all_registers || control_of(k) != shadow_control) begin
            shadow_control = control_of(k);
            u_ahb.write(CONTROL, shadow_control);
        end
        if (all_registers || size_of(k) != shadow_size) begin
            shadow_size = size_of(k);
            u_ahb.write(PICTURE_SIZE, shadow_size);
        end
        if (all_registers || ctu_mem[k][15:0] != shadow_lambda[15:0]) begin
            shadow_lambda = {16'h0, ctu_mem[k][15:0]};
            u_ahb.write(LAMBDA, shadow_lambda);
        end
        if (all_registers || ctu_mem[k][31:16] != shadow_cost[15:0]) begin
            shadow_cost = {16'h0, ctu_mem[k][31:16]};
            u_ahb.write(MODE_COST, shadow_cost);
        end
    endtask

    function automatic logic config_differs(input int k);
        return control_of(k) != shadow_control || size_of(k) != shadow_size || ctu_mem[k][15:0] != shadow_lambda[15:0]
               || ctu_mem[k][31:16] != shadow_cost[15:0];
    endfunction

    // SOURCE DRIVER
    int src_next = 0;                    // next beat to offer, counted from the last rst_n
    int config_done = -1;                // last CTU whose configuration is written
    int framing_extra_ctu = -1;          // CTU with src_last also high on beat 100
    int framing_missing_ctu = -1;        // CTU with src_last low on its last beat
    int src_pause_at = 1 << 30;          // no source beat at or past this index is offered
    int src_timed_first = -1;            // beats offered with src_last high, each from its cycle on
    int src_timed_count = 0;
    int src_timed_cycle [0:3];

    initial for (int i = 0; i < 4; i++) src_timed_cycle[i] = 0;
    logic [31:0] src_random = 32'h1;

    always @(posedge clk) begin
        if (!rst_n) begin
            src_valid <= 1'b0;
            src_next = 0;
            src_random = seed_of(1);
        end else begin
            // A beat taken at the edge that resets the core is lost, and is offered again.
            if (core_restart) src_next = 0;
            else if (src_valid && src_ready) src_next++;
            if (!(src_valid && !src_ready)) begin
                logic gap;
                logic timed;
                src_random = next_random(src_random);
                gap = stalls && src_random[3:0] < 4'd4;
                timed = src_next >= src_timed_first && src_next < src_timed_first + src_timed_count;
                if (src_next < n_ctus * 384 && src_next < src_pause_at && !gap
                    && (src_next % 384 != 383 || config_done >= src_next / 384)
                    && (!timed || cycle + 1 >= src_timed_cycle[src_next - src_timed_first])) begin
                    src_valid <= 1'b1;
                    src_data <= source_mem[src_next];
                    src_last <= src_next % 384 == 383 ? src_next / 384 != framing_missing_ctu :
                                (src_next % 384 == 100 && src_next / 384 == framing_extra_ctu) || timed;
                end else begin
                    src_valid <= 1'b0;
                end
            end
        end
    end

    // MODE DRIVER
    int mode_next = 0;
    logic [31:0] mode_random = 32'h1;

    always @(posedge clk) begin
        if (!rst_n) begin
            mode_valid <= 1'b0;
            mode_next = 0;
            mode_random = seed_of(2);
        end else begin
            if (core_restart) mode_next = 0;
            else if (mode_valid && mode_ready) mode_next++;
            if (!(mode_valid && !mode_ready)) begin
                logic gap;
                mode_random = next_random(mode_random);
                gap = stalls && mode_random[7:0] < 8'd80;
                if (mode_next < n_ctus * 16 && !gap) begin
                    mode_valid <= 1'b1;
                    mode_data <= mode_mem[mode_next];
                end else begin
                    mode_valid <= 1'b0;
                end
            end
        end
    end

    // PASS IN PROGRESS
    logic dbk_in_pass = 1'b0;
    always @(posedge clk) begin
        if (!rst_n) dbk_in_pass <= 1'b0;
        else if (dbk_valid === 1'b1 && dbk_ready) dbk_in_pass <= !dbk_last;
    end

    // OUTPUT BACK-PRESSURE
    // Under stalls each sink mixes short random gaps with an occasional hold of a few hundred cycles.
    logic [31:0] dbk_random = 32'h1;
    logic [31:0] ent_random = 32'h1;
    int dbk_hold = 0;
    int ent_hold = 0;

    // One long hold on each sink makes the store halves fill behind a slow offset pass, first on the dbk
    // stream of CTU 1 and then on the entropy words of CTU 3.
    int sink_dbk_ctu = 0;
    int sink_entropy_words = 0;
    logic dbk_long_done = 1'b0;
    logic ent_long_done = 1'b0;

    logic dbk_pause = 1'b0;              // holds dbk_ready low outside the stalls run
    logic dbk_stall = 1'b0;              // the same, for the passes held behind a stalled port
    logic ent_stall = 1'b0;

    // In the rows run the last dbk beats of CTU 1 wait until all its entropy words are taken, so that the
    // entropy stream ends its pass first.
    int   tail_hold_ctu = -1;
    int   tail_hold_cycles = 0;
    logic tail_hold_done = 1'b0;
    logic tail_hold;

    assign tail_hold = tail_hold_ctu >= 0 && tail_hold_ctu < n_ctus && dbk_ctu == tail_hold_ctu
                       && dbk_index + 2 >= ctu_beats_end[tail_hold_ctu] && entropy_ctu <= tail_hold_ctu
                       && tail_hold_cycles < 3000;

    always @(posedge clk) begin
        if (tail_hold) tail_hold_cycles++;
        if (tail_hold_ctu >= 0 && dbk_ctu == tail_hold_ctu && dbk_index < ctu_beats_end[tail_hold_ctu]
            && dbk_index + 2 >= ctu_beats_end[tail_hold_ctu] && entropy_ctu > tail_hold_ctu)
            tail_hold_done = 1'b1;
    end

    always @(posedge clk) begin
        if (!stalls) begin
            dbk_ready <= !dbk_pause && !tail_hold && !dbk_stall;
            ent_ready <= !ent_stall;
        end else begin
            if (dbk_valid === 1'b1 && dbk_ready && dbk_last) sink_dbk_ctu++;
            if (ent_valid === 1'b1 && ent_ready) sink_entropy_words++;
            dbk_random = next_random(dbk_random);
            if (!dbk_long_done && sink_dbk_ctu == 1 && dbk_valid === 1'b1 && dbk_ready && !dbk_last) begin
                dbk_hold = 600;
                dbk_long_done = 1'b1;
            end
            if (!ent_long_done && n_ctus > 3 && sink_entropy_words == ctu_words_end[2] + 1) begin
                ent_hold = 600;
                ent_long_done = 1'b1;
            end
            if (dbk_hold > 0) dbk_hold--;
            else if (dbk_random[17:8] == 10'd0) dbk_hold = 100 + int'(dbk_random[26:18]);
            dbk_ready <= dbk_hold == 0 && dbk_random[2:0] > 3'd1;
            ent_random = next_random(ent_random);
            if (ent_hold > 0) ent_hold--;
            else if (ent_random[17:8] == 10'd0) ent_hold = 60 + int'(ent_random[25:18]);
            ent_ready <= ent_hold == 0 && ent_random[1:0] != 2'd0;
        end
    end

    // CONFIGURATION WRITER
    // A CTU whose registers change gets them written once the CTU before it has started, and its last source
    // beat waits for the writes and 100 more cycles, so that the change lands between the two CTU starts.
    // Shared state is set at a falling edge to keep it off the drivers' sampling edge.
    logic ctu_started [0:MAX_CTUS-1];

    initial begin
        for (int k = 0; k < MAX_CTUS; k++) ctu_started[k] = 1'b0;
        forever begin
            int g;
            wait (rst_n);
            @(negedge clk);
            g = generation;
            config_done = -1;
            for (int k = 0; k < n_ctus && g == generation; k++) begin
                if (config_differs(k)) begin
                    if (k > 0) wait (ctu_started[k - 1] || g != generation);
                    if (g != generation) break;
                    u_ahb.acquire();
                    program_ctu(k, 1'b0);
                    u_ahb.release_bus();
                    repeat (100) @(posedge clk);
                    @(negedge clk);
                end
                if (g == generation) config_done = k;
            end
            wait (g != generation);
        end
    end

    // INPUT EVENTS
    int src_accepted = 0;
    int mode_accepted = 0;
    int a_cycle [0:MAX_CTUS-1];          // last source beat of CTU k accepted
    int src_timed_accepted [0:3];
    int third_beat_cycle [0:MAX_CTUS-1];

    initial for (int i = 0; i < 4; i++) src_timed_accepted[i] = -1;
    int m_cycle [0:MAX_CTUS-1];          // 16th mode word of CTU k accepted
    realtime first_accept_time = 0;
    logic first_accept_seen = 1'b0;

    // After the 16th mode word of a CTU mode_ready may only fall when four CTUs hold a slot. CTUs whose first
    // unit has started have released theirs, so fewer than four begun and not started must leave it high.
    logic mode_slot_check = 1'b0;
    int   mode_check_ctu = 0;
    int   mode_words = 0;                // mode words taken since the last core reset
    int   mode_ready_checks = 0;

    function automatic int ctus_started();
        int started;
        started = 0;
        for (int k = 0; k < MAX_CTUS; k++) started += ctu_started[k] ? 1 : 0;
        return started;
    endfunction

    always @(posedge clk) begin
        if (mode_slot_check) begin
            mode_ready_checks++;
            if (mode_ready !== 1'b1)
                fail($sformatf("mode_ready low after the 16th word of CTU %0d with %0d CTUs started",
                               mode_check_ctu, ctus_started()));
        end
        mode_slot_check <= 1'b0;
        if (core_restart) begin
            mode_words = 0;
        end else if (monitor_on && mode_valid && mode_ready === 1'b1) begin
            mode_words++;
            mode_check_ctu = mode_words / 16 - 1;
            mode_slot_check <= mode_words % 16 == 0 && mode_words / 16 - ctus_started() < 4;
        end
    end

    // In the first cycle out of reset no configuration can have landed yet, so both readies stay low then too.
    always @(posedge clk) begin
        if (core_quiet && (src_ready !== 1'b0 || mode_ready !== 1'b0 || xfm_res_valid !== 1'b0
                           || dbk_valid !== 1'b0 || ent_valid !== 1'b0))
            fail($sformatf("core in reset but ready/valid high (src_ready %b mode_ready %b xfm %b dbk %b ent %b)",
                           src_ready, mode_ready, xfm_res_valid, dbk_valid, ent_valid));
        if (rst_n && high_edges == 2 && (src_ready !== 1'b0 || mode_ready !== 1'b0))
            fail("src_ready or mode_ready high in the first cycle after the core reset");
        if (core_restart) begin
            src_accepted = 0;
            mode_accepted = 0;
            first_accept_seen = 1'b0;
        end else if (monitor_on) begin
            if (src_valid && src_ready === 1'b1) begin
                if (src_accepted % 384 == 383) a_cycle[src_accepted / 384] = cycle;
                if (src_accepted % 384 == 2) third_beat_cycle[src_accepted / 384] = cycle;
                if (src_accepted >= src_timed_first && src_accepted < src_timed_first + src_timed_count)
                    src_timed_accepted[src_accepted - src_timed_first] = cycle;
                src_accepted++;
                if (!first_accept_seen) first_accept_time = $realtime;
                first_accept_seen = 1'b1;
            end
            if (mode_valid && mode_ready === 1'b1) begin
                if (mode_accepted % 16 == 15) m_cycle[mode_accepted / 16] = cycle;
                mode_accepted++;
                if (!first_accept_seen) first_accept_time = $realtime;
                first_accept_seen = 1'b1;
            end
        end
    end

    // OUTPUT STREAMS
    int dbk_last_cycle [0:MAX_CTUS-1];
    int entropy_last_cycle [0:MAX_CTUS-1];
    int dbk_offer_cycle [0:MAX_CTUS-1];  // first cycle with a dbk beat of CTU k offered
    int entropy_offer_cycle [0:MAX_CTUS-1];
    int last_progress = 0;
    logic dbk_held = 1'b0;
    logic ent_held = 1'b0;
    logic [160:0] dbk_held_beat;
    logic [63:0] ent_held_word;

    always @(posedge clk) begin
        if (core_restart) begin
            residual_index = 0;
            dbk_index = 0;
            entropy_index = 0;
            dbk_ctu = 0;
            entropy_ctu = 0;
            dbk_held = 1'b0;
            ent_held = 1'b0;
            for (int k = 0; k < MAX_CTUS; k++) begin
                dbk_last_cycle[k] = -1;
                entropy_last_cycle[k] = -1;
                dbk_offer_cycle[k] = -1;
                entropy_offer_cycle[k] = -1;
            end
        end else if (monitor_on && !core_quiet) begin

            // residual beats
            if (xfm_res_valid === 1'b1) begin
                last_progress = cycle;
                if ($isunknown({xfm_res_tag, xfm_res_data})) fail("residual beat with unknown bits");
                if (residual_index >= n_residual)
                    fail($sformatf("residual beat %0d beyond the expected %0d", residual_index, n_residual));
                else if ({xfm_res_tag, xfm_res_data} != residual_mem[residual_index])
                    mismatch(0, $sformatf("residual beat %0d: tag %02h data %044h, expected tag %02h data %044h",
                                          residual_index, xfm_res_tag, xfm_res_data,
                                          residual_mem[residual_index][183:176], residual_mem[residual_index][175:0]));
                residual_index++;
            end else if (xfm_res_valid !== 1'b0) begin
                fail("xfm_res_valid unknown");
            end

            // deblocking stream
            if (dbk_held && rst_n && (dbk_valid !== 1'b1 || {dbk_last, dbk_data} !== dbk_held_beat))
                fail($sformatf("dbk beat %0d changed or withdrawn before it was accepted", dbk_index));
            if (dbk_valid === 1'b1) begin
                if ($isunknown({dbk_last, dbk_data})) fail("dbk beat with unknown bits");
                if (dbk_ctu < n_ctus && dbk_offer_cycle[dbk_ctu] < 0) dbk_offer_cycle[dbk_ctu] = cycle;
                if (dbk_ready) begin
                    last_progress = cycle;
                    if (dbk_index >= n_dbk)
                        fail($sformatf("dbk beat %0d beyond the expected %0d", dbk_index, n_dbk));
                    else if ({dbk_last, dbk_data} != dbk_mem[dbk_index][160:0])
                        mismatch(1, $sformatf("dbk beat %0d: last %b data %040h, expected last %b data %040h",
                                              dbk_index, dbk_last, dbk_data, dbk_mem[dbk_index][160],
                                              dbk_mem[dbk_index][159:0]));
                    if (dbk_last) begin
                        dbk_last_cycle[dbk_ctu] = cycle;
                        dbk_ctu++;
                    end
                    dbk_index++;
                end
            end else if (dbk_valid !== 1'b0) begin
                fail("dbk_valid unknown");
            end
            dbk_held = dbk_valid === 1'b1 && !dbk_ready;
            dbk_held_beat = {dbk_last, dbk_data};

            // entropy stream
            if (ent_held && rst_n && (ent_valid !== 1'b1 || ent_data !== ent_held_word))
                fail($sformatf("entropy word %0d changed or withdrawn before it was accepted", entropy_index));
            if (ent_valid === 1'b1) begin
                if ($isunknown(ent_data)) fail("entropy word with unknown bits");
                if (entropy_ctu < n_ctus && entropy_offer_cycle[entropy_ctu] < 0) entropy_offer_cycle[entropy_ctu] = cycle;
                if (ent_ready) begin
                    last_progress = cycle;
                    if (entropy_index >= n_entropy)
                        fail($sformatf("entropy word %0d beyond the expected %0d", entropy_index, n_entropy));
                    else if (ent_data != entropy_mem[entropy_index])
                        mismatch(2, $sformatf("entropy word %0d: %016h, expected %016h", entropy_index, ent_data,
                                              entropy_mem[entropy_index]));
                    entropy_index++;
                    if (entropy_ctu < n_ctus && entropy_index == ctu_words_end[entropy_ctu]) begin
                        entropy_last_cycle[entropy_ctu] = cycle;
                        entropy_ctu++;
                    end
                end
            end else if (ent_valid !== 1'b0) begin
                fail("ent_valid unknown");
            end
            ent_held = ent_valid === 1'b1 && !ent_ready;
            ent_held_word = ent_data;
        end
    end

    // SCHEDULE
    // Every residual cycle of a luma unit and its two chroma units is checked against t0, every following unit
    // against the release of the one before, and each CTU's first unit against the start that the port events
    // allow.
    int unit = 0;                        // luma unit in progress or next, counted from the last rst_n
    logic unit_active = 1'b0;
    int unit_t0 = 0;
    int unit_size = 1;
    int next_t0 = -1;                    // known start of the next luma unit, -1 for a CTU's first unit
    int s_cycle [0:MAX_CTUS-1];
    int release_last [0:MAX_CTUS-1];
    int first_t0 [0:MAX_CTUS-1];

    task automatic start_unit(input int t0_cycle);
        int k;
        unit_active = 1'b1;
        unit_t0 = t0_cycle;
        unit_size = int'(xfm_res_tag[7:6]);
        k = int'(unit_mem[unit][18:3]);
        if (unit_size != int'(unit_mem[unit][1:0]))
            fail($sformatf("luma unit %0d: tag size %0d, expected size %0d", unit, unit_size, unit_mem[unit][1:0]));
        if (unit_size == 0) unit_size = 1;
        if (unit_mem[unit][2]) begin
            first_t0[k] = t0_cycle;
            ctu_started[k] = 1'b1;
        end
    endtask

    function automatic string start_bound(input int k, output int s);
        s = -1;
        if (k >= n_ctus) return "CTU beyond the case";
        if (src_accepted < 384 * (k + 1)) return "its last source beat was not accepted yet";
        if (mode_accepted < 16 * (k + 1)) return "its 16th mode word was not accepted yet";
        if (k >= 1 && release_last[k - 1] < 0) return "the CTU before has not released its last unit";
        if (k >= 2 && (dbk_last_cycle[k - 2] < 0 || entropy_last_cycle[k - 2] < 0))
            return "the offset pass of CTU k-2 has not ended";
        s = a_cycle[k] + 1;
        if (k == 0 && m_cycle[k] + 20 > s) s = m_cycle[k] + 20;
        if (k >= 1 && (m_cycle[k] > s_cycle[k - 1] ? m_cycle[k] : s_cycle[k - 1]) + 20 > s)
            s = (m_cycle[k] > s_cycle[k - 1] ? m_cycle[k] : s_cycle[k - 1]) + 20;
        if (k >= 1 && release_last[k - 1] + 1 > s) s = release_last[k - 1] + 1;
        if (k >= 2 && dbk_last_cycle[k - 2] + 1 > s) s = dbk_last_cycle[k - 2] + 1;
        if (k >= 2 && entropy_last_cycle[k - 2] + 1 > s) s = entropy_last_cycle[k - 2] + 1;
        return "";
    endfunction

    always @(posedge clk) begin
        if (!rst_n || core_quiet || !monitor_on || core_restart) begin
            if (core_restart) begin
                unit = 0;
                unit_active = 1'b0;
                next_t0 = -1;
                for (int k = 0; k < MAX_CTUS; k++) begin
                    s_cycle[k] = -1;
                    release_last[k] = -1;
                    first_t0[k] = -1;
                    ctu_started[k] = 1'b0;
                end
            end
        end else begin
            logic valid;
            valid = xfm_res_valid === 1'b1;
            if (unit_active) begin
                int t, tc, offset;
                logic expected;
                t = tiles_of(unit_size);
                tc = t / 4;
                offset = cycle - unit_t0;
                expected = offset < t || (offset >= 2 * t - tc && offset < 2 * t + tc);
                if (valid != expected)
                    fail($sformatf("luma unit %0d (size %0d): residual valid %b at t0+%0d, expected %b", unit,
                                   4 << unit_size, valid, offset, expected));
                if (valid && offset >= t && xfm_res_tag[7:5] != {2'(unit_size - 1), 1'b0})
                    fail($sformatf("luma unit %0d: chroma tag %02h has the wrong size or order bits", unit,
                                   xfm_res_tag));
                if (offset == 2 * t + tc - 1) begin
                    int release_cycle;
                    int k;
                    release_cycle = unit_size == 1 ? unit_t0 + 14 : unit_t0 + 2 * t + 2 * tc + 8;
                    k = int'(unit_mem[unit][18:3]);
                    unit_active = 1'b0;
                    unit++;
                    if (unit < n_units && !unit_mem[unit][2]) begin
                        next_t0 = release_cycle + delay_of(int'(unit_mem[unit][1:0]));
                    end else begin
                        next_t0 = -1;
                        release_last[k] = release_cycle;
                    end
                end
            end else if (valid) begin
                if (unit >= n_units) begin
                    fail("residual beat after the last luma unit");
                end else if (next_t0 >= 0) begin
                    if (cycle != next_t0)
                        fail($sformatf("luma unit %0d starts at cycle %0d, expected %0d (release + D)", unit, cycle,
                                       next_t0));
                    start_unit(cycle);
                end else begin
                    int k;
                    int s;
                    string why;
                    k = int'(unit_mem[unit][18:3]);
                    why = start_bound(k, s);
                    if (why != "") begin
                        fail($sformatf("CTU %0d starts at cycle %0d but %s", k, cycle, why));
                        s_cycle[k] = cycle - 21 - delay_of(int'(xfm_res_tag[7:6]));
                    end else begin
                        s_cycle[k] = s;
                        if (verbose)
                            $display("CTU %0d: A %0d, M %0d, S(k-1) %0d, R(last) %0d, P(k-2) %0d/%0d, S %0d, t0 %0d", k,
                                     a_cycle[k], m_cycle[k], k > 0 ? s_cycle[k - 1] : -1,
                                     k > 0 ? release_last[k - 1] : -1, k > 1 ? dbk_last_cycle[k - 2] : -1,
                                     k > 1 ? entropy_last_cycle[k - 2] : -1, s, cycle);
                        if (cycle != s + 21 + delay_of(int'(xfm_res_tag[7:6])))
                            fail($sformatf("CTU %0d first unit at cycle %0d, expected S %0d + 21 + D = %0d", k, cycle,
                                           s, s + 21 + delay_of(int'(xfm_res_tag[7:6]))));
                    end
                    start_unit(cycle);
                end
            end else if (next_t0 >= 0 && cycle == next_t0) begin
                fail($sformatf("luma unit %0d missing at cycle %0d", unit, cycle));
            end
        end
    end

    // REGISTER ACCESS HELPERS
    task automatic read_status(input logic [31:0] mask, input logic [31:0] value);
        u_ahb.acquire();
        u_ahb.check(STATUS, mask, value);
        u_ahb.release_bus();
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        u_ahb.acquire();
        u_ahb.read(address, data);
        u_ahb.release_bus();
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        u_ahb.acquire();
        u_ahb.write(address, data);
        u_ahb.release_bus();
    endtask

    task automatic await_status(input logic [31:0] mask, input logic [31:0] value, input string what);
        logic [31:0] data;
        for (int i = 0; i < 40; i++) begin
            read_register(STATUS, data);
            if ((data & mask) == value) return;
        end
        fail($sformatf("STATUS reads %08h, never %08h under mask %08h (%s)", data, value, mask, what));
    endtask

    task automatic wait_cycles(input int n);
        repeat (n) @(posedge clk);
    endtask

    // CORE RESET RELEASE
    // rst_n is released late in a clk cycle, away from both clock edges. Source and mode beats are offered
    // from the first edge after release, and none may be taken before the configuration has landed: a STATUS
    // read that still shows CONFIG_LANDED low bounds the first acceptance, allowing for the status crossing.
    task automatic release_core();
        logic [31:0] data;
        realtime read_time;
        @(posedge clk);
        #(period_ns * 0.8);
        rst_n = 1'b1;
        for (int i = 0; i < 16; i++) begin
            u_ahb.acquire();
            u_ahb.read(STATUS, data);
            read_time = $realtime;
            u_ahb.release_bus();
            if (!data[8] && first_accept_seen && first_accept_time < read_time - 24.0 * period_ns)
                fail($sformatf("input accepted at %0.2f ns, before CONFIG_LANDED (still low in the read at %0.2f ns)",
                               first_accept_time, read_time));
        end
        if (!data[8]) fail("CONFIG_LANDED not high 16 STATUS reads after rst_n");
    endtask

    // REGISTER TESTS
    task automatic register_tests();
        int id [0:7];
        logic [31:0] data;

        // reset values
        u_ahb.check(ID, 32'hffffffff, 32'h1a5a0001);
        u_ahb.check(CONTROL, 32'hffffffff, 32'h00000003);
        u_ahb.check(PICTURE_SIZE, 32'hffffffff, 32'h00870078);
        u_ahb.check(LAMBDA, 32'hffffffff, 32'h00000100);
        u_ahb.check(MODE_COST, 32'hffffffff, 32'h00000010);
        u_ahb.check(STATUS, 32'hffffffff, 32'h00000000);
        u_ahb.check(CTU_COUNT, 32'hffffffff, 32'h00000000);
        u_ahb.check(BAD_TAG, 32'hffffffff, 32'h00000000);

        // fields and unlisted bits
        u_ahb.write(CONTROL, 32'hfffffffe);
        u_ahb.check(CONTROL, 32'hffffffff, 32'h00000002);
        u_ahb.write(CONTROL, 32'h00000001);
        u_ahb.check(CONTROL, 32'hffffffff, 32'h00000001);
        u_ahb.write(LAMBDA, 32'hffffa5c3);
        u_ahb.check(LAMBDA, 32'hffffffff, 32'h0000a5c3);
        u_ahb.write(MODE_COST, 32'h00015a3c);
        u_ahb.check(MODE_COST, 32'hffffffff, 32'h00005a3c);
        u_ahb.write(PICTURE_SIZE, 32'hff01ff81);
        u_ahb.check(PICTURE_SIZE, 32'hffffffff, 32'h00010001);
        u_ahb.write(PICTURE_SIZE, 32'h00880078);
        u_ahb.check(PICTURE_SIZE, 32'hffffffff, 32'h00880078);
        u_ahb.write(STATUS, 32'hfffffefc);
        u_ahb.check(STATUS, 32'hffffffff, 32'h00000000);

        // picture size out of range
        u_ahb.write(PICTURE_SIZE, 32'h00050000, ERROR);
        u_ahb.write(PICTURE_SIZE, 32'h00050079, ERROR);
        u_ahb.write(PICTURE_SIZE, 32'h0005007f, ERROR);
        u_ahb.write(PICTURE_SIZE, 32'h00000005, ERROR);
        u_ahb.write(PICTURE_SIZE, 32'h00890005, ERROR);
        u_ahb.check(PICTURE_SIZE, 32'hffffffff, 32'h00880078);

        // sizes, alignment, holes and read-only registers
        u_ahb.write(LAMBDA, 32'h00001234, ERROR, 3'd1);
        u_ahb.write(LAMBDA, 32'h00001234, ERROR, 3'd0);
        u_ahb.read(LAMBDA, data, '0, '0, ERROR, 3'd1);
        u_ahb.read(LAMBDA, data, '0, '0, ERROR, 3'd3);
        u_ahb.write(12'h00d, 32'h00001234, ERROR);
        u_ahb.write(12'h00e, 32'h00001234, ERROR);
        u_ahb.read(12'h006, data, '0, '0, ERROR);
        u_ahb.read(12'h020, data, '0, '0, ERROR);
        u_ahb.write(12'h024, 32'h00001234, ERROR);
        u_ahb.read(12'h800, data, '0, '0, ERROR);
        u_ahb.read(12'hffc, data, '0, '0, ERROR);
        u_ahb.write(12'h100, 32'h00001234, ERROR);
        u_ahb.write(ID, 32'h00000000, ERROR);
        u_ahb.write(CTU_COUNT, 32'h00000005, ERROR);
        u_ahb.write(BAD_TAG, 32'h0000ffff, ERROR);
        u_ahb.check(ID, 32'hffffffff, 32'h1a5a0001);
        u_ahb.check(CTU_COUNT, 32'hffffffff, 32'h00000000);
        u_ahb.check(BAD_TAG, 32'hffffffff, 32'h00000000);
        u_ahb.check(LAMBDA, 32'hffffffff, 32'h0000a5c3);

        // idle, busy and unselected transfers change nothing
        u_ahb.quiet(1'b1, 2'b00, LAMBDA, 1'b1, 32'h00007777);
        u_ahb.quiet(1'b1, 2'b01, LAMBDA, 1'b1, 32'h00007777);
        u_ahb.quiet(1'b0, 2'b10, LAMBDA, 1'b1, 32'h00007777);
        u_ahb.check(LAMBDA, 32'hffffffff, 32'h0000a5c3);

        // back-to-back transfers, a burst, and a transfer held behind an ERROR response
        u_ahb.post(1'b1, 2'b10, MODE_COST, 1'b1, 3'd2, 32'h00000042, OKAY, '0, '0, id[0]);
        u_ahb.post(1'b1, 2'b10, MODE_COST, 1'b0, 3'd2, '0, OKAY, 32'hffffffff, 32'h00000042, id[1]);
        u_ahb.post(1'b1, 2'b10, CONTROL, 1'b0, 3'd2, '0, OKAY, 32'hffffffff, 32'h00000001, id[2]);
        u_ahb.post(1'b1, 2'b11, PICTURE_SIZE, 1'b0, 3'd2, '0, OKAY, 32'hffffffff, 32'h00880078, id[3]);
        u_ahb.post(1'b1, 2'b10, 12'h020, 1'b1, 3'd2, 32'h00000001, ERROR, '0, '0, id[4]);
        u_ahb.post(1'b1, 2'b10, LAMBDA, 1'b0, 3'd2, '0, OKAY, 32'hffffffff, 32'h0000a5c3, id[5]);
        u_ahb.post(1'b1, 2'b10, PICTURE_SIZE, 1'b1, 3'd2, 32'h00000000, ERROR, '0, '0, id[6]);
        u_ahb.post(1'b1, 2'b10, PICTURE_SIZE, 1'b0, 3'd2, '0, OKAY, 32'hffffffff, 32'h00880078, id[7]);
        u_ahb.finish_wait(id[7]);
    endtask

    // CORE RESET IN MID-TRAFFIC
    task automatic core_reset_sequence();
        logic [31:0] data;

        // a sticky bit that the reset must clear
        corrupt_unit = 6;
        wait (units_taken > corrupt_unit);
        wait_cycles(150);
        await_status(32'h1, 32'h1, "returned tag altered before the core reset");

        // an offset pass held up by deblocking and a unit on the transform link
        wait (dbk_in_pass);
        @(negedge clk);
        dbk_pause = 1'b1;
        forever begin
            @(negedge clk);
            if (xfm_res_valid === 1'b1 && dbk_valid === 1'b1 && units_taken > 3 * ctu_units[0]) break;
            if (units_taken >= 3 * n_units) begin
                fail("no cycle with a held offset pass and a unit in flight");
                break;
            end
        end
        $display("rst_n asserted at cycle %0d (residual %0d, dbk %0d, entropy %0d)", cycle, residual_index, dbk_index,
                 entropy_index);
        #(period_ns * 0.3);
        rst_n = 1'b0;
        generation++;
        corrupt_unit = -1;
        repeat (4) @(negedge clk);
        dbk_pause = 1'b0;

        // test_mode takes the pin straight to the core for part of the reset
        while (low_edges < 4) @(negedge clk);
        test_mode = 1'b1;
        repeat (6) @(negedge clk);
        test_mode = 1'b0;

        // the AHB side keeps answering
        u_ahb.acquire();
        u_ahb.check(ID, 32'hffffffff, 32'h1a5a0001);
        u_ahb.check(LAMBDA, 32'hffffffff, shadow_lambda);
        u_ahb.check(PICTURE_SIZE, 32'hffffffff, shadow_size);
        u_ahb.check(CONTROL, 32'hffffffff, shadow_control);
        u_ahb.check(MODE_COST, 32'hffffffff, shadow_cost);
        u_ahb.read(STATUS, data);
        u_ahb.release_bus();
        release_core();
        wait_cycles(60);
        read_status(32'h3, 32'h0);

        pulse_between_edges();
        one_cycle_reset();
        short_pulse_reset();
    endtask

    // SHORT CORE RESETS
    // The specification sets no minimum width for rst_n, and the synchroniser samples the pin at clk edges only.
    // A pulse that no edge samples low changes nothing, and one that a single edge samples low gives a core
    // reset of one cycle, from edge E+1 to edge E+2 for a pulse sampled at edge E.

    // rst_n low in the cycle before edge sampled_edge until after that edge: one clk period when width_ns is 0,
    // else width_ns centred on the edge.
    task automatic pulse_rst_n(input int sampled_edge, input real width_ns);
        wait (cycle == sampled_edge - 1);
        if (width_ns == 0.0) begin
            @(negedge clk);
            rst_n = 1'b0;
            @(negedge clk);
            rst_n = 1'b1;
        end else begin
            #(period_ns - width_ns / 2.0);
            rst_n = 1'b0;
            #(width_ns);
            rst_n = 1'b1;
        end
    endtask

    // The ports in the first cycle after a one-cycle core reset, which edge sampled_edge + 3 ends. The source
    // port offers beat 0 again and must not take it, and the core's outputs hold their reset values.
    task automatic first_cycle_after(input int sampled_edge, input string phase);
        wait (cycle == sampled_edge + 2);
        generation++;
        config_done = -1;
        corrupt_unit = -1;
        @(negedge clk);
        if (src_valid !== 1'b1 || src_data !== source_mem[0])
            fail($sformatf("%s: source beat 0 not offered in the first cycle after the core reset", phase));
        if (src_ready !== 1'b0 || mode_ready !== 1'b0)
            fail($sformatf("%s: src_ready %b, mode_ready %b in the first cycle after the core reset", phase, src_ready,
                           mode_ready));
        if (xfm_res_valid !== 1'b0 || xfm_res_tag !== 8'h0 || dbk_valid !== 1'b0 || dbk_last !== 1'b0
            || ent_valid !== 1'b0)
            fail($sformatf("%s: xfm_res_valid %b, xfm_res_tag %02h, dbk_valid %b, dbk_last %b, ent_valid %b after the core reset",
                           phase, xfm_res_valid, xfm_res_tag, dbk_valid, dbk_last, ent_valid));
    endtask

    // STATUS, CTU_COUNT and BAD_TAG clear after a core reset, and no input is taken before the configuration
    // has landed again.
    task automatic cleared_after(input string phase);
        logic [31:0] data;
        realtime read_time;
        for (int i = 0; i < 16; i++) begin
            u_ahb.acquire();
            u_ahb.read(STATUS, data);
            read_time = $realtime;
            u_ahb.release_bus();
            if (!data[8] && first_accept_seen && first_accept_time < read_time - 24.0 * period_ns)
                fail($sformatf("%s: input accepted at %0.2f ns, before CONFIG_LANDED (still low in the read at %0.2f ns)",
                               phase, first_accept_time, read_time));
        end
        if (!data[8]) fail($sformatf("%s: CONFIG_LANDED not high 16 STATUS reads after the core reset", phase));
        u_ahb.acquire();
        u_ahb.check(STATUS, 32'h3, 32'h0);
        u_ahb.check(BAD_TAG, 32'hffffffff, 32'h0);
        u_ahb.check(CTU_COUNT, 32'hffffffff, 32'h0);
        u_ahb.release_bus();
    endtask

    // A pulse between two edges while TAG_ERROR is set: the bit and BAD_TAG stay, and the streams go on.
    task automatic pulse_between_edges();
        logic [31:0] bad_tag;
        corrupt_unit = 6;
        wait (units_taken > corrupt_unit);
        wait_cycles(150);
        await_status(32'h1, 32'h1, "pulse_between_edges: returned tag altered");
        read_register(BAD_TAG, bad_tag);
        @(posedge clk);
        #(period_ns * 0.35);
        $display("phase pulse_between_edges: rst_n low for %0.2f ns between edges %0d and %0d", period_ns * 0.3, cycle,
                 cycle + 1);
        rst_n = 1'b0;
        #(period_ns * 0.3);
        rst_n = 1'b1;
        wait_cycles(60);
        u_ahb.acquire();
        u_ahb.check(STATUS, 32'h1, 32'h1);
        u_ahb.check(BAD_TAG, 32'hffffffff, bad_tag);
        u_ahb.release_bus();
    endtask

    // rst_n low for one clk period in the offset pass of CTU 0. A unit of CTU 1 is on the transform link, and
    // CTU 2's source beats wait at the port for the store half that the pass holds. dbk_ready is held for
    // HOLD_CYCLES at the pass's first beat, so that the reset comes while the neighbor returns an earlier unit of
    // CTU 1, and at the end of the pass's last band search, where the offset decision has a window flag to
    // reset. The returned beat in the first cycle after the core reset carries a wrong tag, which must set
    // nothing, and an AHB transfer is under way in that cycle.
    localparam int HOLD_CYCLES = 100;
    localparam int RESET_AFTER_LAST_BEAT = 245;     // from the pass's last dbk beat to its last band position

    task automatic one_cycle_reset();
        int sampled_edge;
        int id [0:3];

        wait (dbk_in_pass);
        @(negedge clk);
        dbk_pause = 1'b1;
        wait_cycles(HOLD_CYCLES);
        @(negedge clk);
        dbk_pause = 1'b0;
        wait (dbk_ctu == 1);
        sampled_edge = dbk_last_cycle[0] + RESET_AFTER_LAST_BEAT;
        $display("phase one_cycle_reset: rst_n sampled low at edge %0d (residual %0d, dbk %0d, entropy %0d)",
                 sampled_edge, residual_index, dbk_index, entropy_index);

        // the bus is taken early, so that its transfers run through the reset
        u_ahb.acquire();
        if (cycle >= sampled_edge - 3) fail("one_cycle_reset: the AHB bus was not free in time");
        wait (cycle >= sampled_edge - 3);
        u_ahb.post(1'b1, 2'b10, LAMBDA, 1'b1, 3'd2, shadow_lambda, OKAY, '0, '0, id[0]);
        u_ahb.post(1'b1, 2'b10, LAMBDA, 1'b0, 3'd2, '0, OKAY, 32'hffffffff, shadow_lambda, id[1]);
        u_ahb.post(1'b1, 2'b10, ID, 1'b0, 3'd2, '0, OKAY, 32'hffffffff, 32'h1a5a0001, id[2]);
        u_ahb.post(1'b1, 2'b10, CONTROL, 1'b0, 3'd2, '0, OKAY, 32'hffffffff, shadow_control, id[3]);
        @(negedge clk);
        if (xfm_res_valid !== 1'b1 || dbk_ctu != 1 || entropy_ctu != 0 || src_valid !== 1'b1)
            fail($sformatf("one_cycle_reset: not in mid-traffic (xfm_res_valid %b, CTUs ended on dbk %0d, on entropy %0d, src_valid %b)",
                           xfm_res_valid, dbk_ctu, entropy_ctu, src_valid));
        corrupt_cycle = sampled_edge + 3;
        pulse_rst_n(sampled_edge, 0.0);
        first_cycle_after(sampled_edge, "one_cycle_reset");
        if (xfm_rec_valid !== 1'b1)
            fail("one_cycle_reset: no returned beat in the first cycle after the core reset");
        if (u_ahb.address_id < 0 && u_ahb.data_id < 0)
            fail("one_cycle_reset: no AHB transfer in the first cycle after the core reset");
        u_ahb.finish_wait(id[3]);
        u_ahb.release_bus();
        cleared_after("one_cycle_reset");
    endtask

    // A pulse of 0.2 ns across a clk edge while source beats are taken and a unit is on the transform link.
    task automatic short_pulse_reset();
        int sampled_edge;
        forever begin
            @(negedge clk);
            if (src_valid === 1'b1 && src_ready === 1'b1 && xfm_res_valid === 1'b1) break;
            if (units_taken >= 3 * n_units) begin
                fail("short_pulse_reset: no cycle with source beats taken and a unit in flight");
                return;
            end
        end
        sampled_edge = cycle + 2;
        $display("phase short_pulse_reset: rst_n low for 0.20 ns across edge %0d (residual %0d, source %0d)",
                 sampled_edge, residual_index, src_accepted);
        pulse_rst_n(sampled_edge, 0.2);
        first_cycle_after(sampled_edge, "short_pulse_reset");
        cleared_after("short_pulse_reset");
    endtask

    // AHB RESET IN MID-TRAFFIC
    // hresetn comes early in CTU 0, and the registers are written back before the reset values can reach a
    // CTU start, so that CTU 1 checks the restored configuration.
    task automatic ahb_reset_sequence();
        int write_id;
        int read_id;

        // a sticky bit that must survive the reset
        corrupt_unit = 3;
        wait (units_taken > corrupt_unit);
        wait_cycles(150);
        await_status(32'h1, 32'h1, "returned tag altered before hresetn");

        u_ahb.acquire();
        @(posedge hclk);
        #0.7;
        $display("hresetn asserted at cycle %0d, %0.2f ns", cycle, $realtime);
        u_ahb.reset_start(5);
        u_ahb.post(1'b1, 2'b10, LAMBDA, 1'b1, 3'd2, shadow_lambda, OKAY, '0, '0, write_id);
        u_ahb.post(1'b1, 2'b10, PICTURE_SIZE, 1'b0, 3'd2, '0, OKAY, 32'hffffffff, 32'h00870078, read_id);
        u_ahb.reset_wait();
        u_ahb.finish_wait(read_id);
        u_ahb.check(ID, 32'hffffffff, 32'h1a5a0001);
        u_ahb.check(CONTROL, 32'hffffffff, 32'h00000003);
        u_ahb.check(MODE_COST, 32'hffffffff, 32'h00000010);
        u_ahb.check(LAMBDA, 32'hffffffff, shadow_lambda);
        u_ahb.write(PICTURE_SIZE, shadow_size);
        u_ahb.write(MODE_COST, shadow_cost);
        u_ahb.write(CONTROL, shadow_control);
        u_ahb.release_bus();
        await_status(32'h101, 32'h101, "TAG_ERROR and CONFIG_LANDED after hresetn");
        wait_cycles(100);
        if (n_ctus < 2 || ctu_started[1])
            fail("no CTU start left after the registers were written back");
        status_expected = 32'h101;
    endtask

    // ERRORS UNDER TRAFFIC
    task automatic tag_error_check(input int unit_index, input logic missing);
        logic [7:0] expected_tag;
        if (unit_index >= n_units) begin
            fail("case too short for the returned-tag checks");
            return;
        end
        expected_tag = residual_mem[unit_residual[unit_index]][183:176];
        if (missing) $display("returned beat of unit %0d (tag %02h) left out", 3 * unit_index, expected_tag);
        else $display("returned beat of unit %0d (tag %02h) with its tag altered", 3 * unit_index, expected_tag);
        if (missing) missing_unit = 3 * unit_index;
        else corrupt_unit = 3 * unit_index;
        wait (units_taken > 3 * unit_index);
        wait_cycles(150);
        await_status(32'h1, 32'h1, missing ? "missing returned beat" : "altered returned tag");
        u_ahb.acquire();
        if (missing) u_ahb.check(BAD_TAG, 32'hffffffff, {16'h0, expected_tag ^ 8'h11, expected_tag});
        else u_ahb.check(BAD_TAG, 32'hffffffff, {16'h0, expected_tag ^ 8'h0a, expected_tag});
        u_ahb.write(STATUS, 32'h1);
        u_ahb.release_bus();
        wait_cycles(60);
        read_status(32'h1, 32'h0);
    endtask

    task automatic errors_sequence();
        logic [31:0] data;
        int landing;

        // a stray returned beat is ignored
        $display("stray returned beat after unit 2");
        wait (units_taken > 5);
        wait_cycles(150);
        read_status(32'h1, 32'h0);

        // src_last low on the last beat of CTU 0
        $display("src_last low on the last beat of CTU 0");
        wait (src_accepted >= 384);
        wait_cycles(60);
        await_status(32'h2, 32'h2, "src_last low on the 384th beat");
        write_register(STATUS, 32'h2);
        wait_cycles(60);
        read_status(32'h2, 32'h0);

        // clears of SOURCE_FRAMING against events, with CTU 1's first beats
        framing_landing_sweep(landing);
        if (landing >= 0) framing_clear_in_flight(landing);
        write_register(STATUS, 32'h2);
        wait_cycles(60);
        read_status(32'h2, 32'h0);

        // src_last high on beat 100 of CTU 1
        if (n_ctus > 1) begin
            $display("src_last high on beat 100 of CTU 1");
            framing_extra_ctu = 1;
            src_pause_at = 1 << 30;
            wait (src_accepted >= 384 + 101);
            wait_cycles(60);
            await_status(32'h2, 32'h2, "src_last high on beat 100");
            write_register(STATUS, 32'h2);
            wait_cycles(60);
            read_status(32'h2, 32'h0);
        end
        src_pause_at = 1 << 30;

        // returned tag altered, then a returned beat left out
        tag_error_check(units_taken / 3 + 2, 1'b0);
        tag_error_check(units_taken / 3 + 2, 1'b1);

        // AHB errors while the core runs change nothing
        $display("AHB errors under traffic at cycle %0d", cycle);
        u_ahb.acquire();
        u_ahb.write(PICTURE_SIZE, shadow_size & 32'hffffff80, ERROR);
        u_ahb.write(ID, 32'h0, ERROR);
        u_ahb.read(12'h020, data, '0, '0, ERROR);
        u_ahb.write(LAMBDA, shadow_lambda, ERROR, 3'd1);
        u_ahb.quiet(1'b1, 2'b00, LAMBDA, 1'b1, shadow_lambda ^ 32'h5);
        u_ahb.check(PICTURE_SIZE, 32'hffffffff, shadow_size);
        u_ahb.check(LAMBDA, 32'hffffffff, shadow_lambda);
        u_ahb.release_bus();
    endtask

    // STICKY STATUS AROUND A CLEAR
    // An offset counts core cycles from the write of a STATUS clear to an event at the ports, 0 being the first clk
    // edge after the write's data phase. The clear lands in the core at an offset from LANDING_FIRST to LANDING_LAST,
    // the same for every write on the grid below. An event at or after the landing leaves its bit set, and an
    // earlier one is cleared with it. The clear goes with a transfer that takes its copy at a later hclk edge than
    // the write, so no landing meets an event at offset 0.
    localparam int LANDING_FIRST = 1;
    localparam int LANDING_LAST = 24;
    localparam int SWEEP_FIRST = LANDING_FIRST - 3;
    localparam int SWEEP_LENGTH = LANDING_LAST - LANDING_FIRST + 6;

    function automatic logic sticky_kept(input int last_event, input int landing);
        return last_event >= landing;
    endfunction

    // The landing that gives every outcome of a sweep, or -1 when none does.
    function automatic int landing_of(input logic [SWEEP_LENGTH-1:0] kept);
        for (int landing = LANDING_FIRST; landing <= LANDING_LAST; landing++) begin
            logic fits;
            fits = 1'b1;
            for (int i = 0; i < SWEEP_LENGTH; i++)
                if (kept[i] !== sticky_kept(SWEEP_FIRST + i, landing)) fits = 1'b0;
            if (fits) return landing;
        end
        return -1;
    endfunction

    task automatic judge_sweep(input string name, input logic [SWEEP_LENGTH-1:0] kept, output int landing);
        string outcomes;
        outcomes = "";
        for (int i = 0; i < SWEEP_LENGTH; i++) outcomes = {outcomes, kept[i] ? "1" : "0"};
        landing = landing_of(kept);
        if (landing < 0)
            fail($sformatf("%s: bits kept at offsets %0d to %0d are %s, which no landing from %0d to %0d gives", name,
                           SWEEP_FIRST, SWEEP_FIRST + SWEEP_LENGTH - 1, outcomes, LANDING_FIRST, LANDING_LAST));
        else
            $display("%s: bit kept from offset %0d on (offsets %0d to %0d give %s)", name, landing, SWEEP_FIRST,
                     SWEEP_FIRST + SWEEP_LENGTH - 1, outcomes);
    endtask

    // STATUS WRITES ON A GRID
    // 34 hclk cycles take exactly 100 core cycles, and the configuration transfers repeat their timing with that
    // period, so every clear written on this grid lands at the same offset.
    int hclk_edges = 0;
    int grid_edge = 0;
    int grid_cycle = 0;

    always @(posedge hclk) hclk_edges <= hclk_edges + 1;

    task automatic grid_start();
        @(hclk_edges);
        grid_edge = hclk_edges;
        grid_cycle = cycle;
    endtask

    // The first grid point that can still be written, with an event at the offset no earlier than the cycle given.
    function automatic int grid_point(input int event_cycle, input int offset);
        int k;
        k = event_cycle - offset - grid_cycle > 0 ? (event_cycle - offset - grid_cycle + 99) / 100 : 0;
        while (grid_edge + 34 * k - 3 <= hclk_edges + 1 || grid_cycle + 100 * k + offset <= cycle + 3) k++;
        return k;
    endfunction

    // The write is posted right after the third hclk edge before the one that ends its data phase.
    task automatic clear_at_edge(input int edge_number, input logic [31:0] bits, output logic placed,
                                 output int write_cycle);
        int id;
        u_ahb.acquire();
        placed = hclk_edges < edge_number - 3;
        write_cycle = -1;
        if (placed) begin
            wait (hclk_edges == edge_number - 3);
            u_ahb.post(1'b1, 2'b10, STATUS, 1'b1, 3'd2, bits, OKAY, '0, '0, id);
            wait (hclk_edges == edge_number);
            write_cycle = cycle;
            u_ahb.finish_wait(id);
        end
        u_ahb.release_bus();
    endtask

    task automatic clear_on_grid(input int k, input logic [31:0] bits, output logic placed);
        int write_cycle;
        clear_at_edge(grid_edge + 34 * k, bits, placed, write_cycle);
        if (placed && write_cycle != grid_cycle + 100 * k)
            fail($sformatf("STATUS write at core cycle %0d, off its grid point %0d (clocks not at 0.68 and 2.0 ns)",
                           write_cycle, grid_cycle + 100 * k));
    endtask

    // The read waits until the core has acted on the clear and on every event, and the copy has followed.
    task automatic sticky_read(input int write_cycle, input int last_offset, input int bit_index, output logic kept);
        logic [31:0] data;
        wait (cycle >= write_cycle + (last_offset > LANDING_LAST ? last_offset : LANDING_LAST) + 32);
        read_register(STATUS, data);
        kept = data[bit_index];
    endtask

    // SOURCE_FRAMING EVENTS
    // Source beats from the next one on are taken one at a time, each with src_last high in the cycle given, while
    // the store half that they fill is free.
    task automatic framing_events(input int count, input int cycles [0:3], output logic placed);
        int first;
        first = src_next;
        for (int i = 0; i < count; i++) src_timed_cycle[i] = cycles[i];
        src_timed_first = first;
        src_timed_count = count;
        src_pause_at = first + count;
        while (src_accepted < first + count && cycle < cycles[count - 1] + 40) @(negedge clk);
        placed = src_accepted >= first + count;
        for (int i = 0; i < count && placed; i++) placed = src_timed_accepted[i] == cycles[i];
        src_timed_count = 0;
        if (src_accepted < first + count) fail($sformatf("source beat %0d not taken by cycle %0d", src_next, cycle));
    endtask

    // Single events at every offset across the landing window, with CTU 1's first beats.
    task automatic framing_landing_sweep(output int landing);
        logic [SWEEP_LENGTH-1:0] kept;
        int cycles [0:3];
        $display("phase framing_landing_sweep at cycle %0d", cycle);
        grid_start();
        for (int i = 0; i < SWEEP_LENGTH; i++) begin
            int k;
            logic placed;
            logic taken;
            k = grid_point(cycle + 20, SWEEP_FIRST + i);
            cycles[0] = grid_cycle + 100 * k + SWEEP_FIRST + i;
            fork
                framing_events(1, cycles, taken);
                clear_on_grid(k, 32'h2, placed);
            join
            if (placed && taken) sticky_read(grid_cycle + 100 * k, SWEEP_FIRST + i, 1, kept[i]);
            else i--;
        end
        judge_sweep("framing_landing_sweep", kept, landing);
    endtask

    // The bit set before the write, then events in the first cycle after it and in the last before the landing.
    task automatic framing_clear_in_flight(input int landing);
        int cycles [0:3];
        int offsets [0:3];
        int count;
        int k;
        logic placed;
        logic taken;
        logic kept;
        $display("phase framing_clear_in_flight at cycle %0d", cycle);
        offsets[0] = -40;
        offsets[1] = 0;
        offsets[2] = landing - 1;
        count = landing > 1 ? 3 : landing == 1 ? 2 : 1;
        do begin
            k = grid_point(cycle + 60, offsets[0]);
            for (int i = 0; i < count; i++) cycles[i] = grid_cycle + 100 * k + offsets[i];
            fork
                framing_events(count, cycles, taken);
                clear_on_grid(k, 32'h2, placed);
            join
        end while (!(placed && taken));
        sticky_read(grid_cycle + 100 * k, offsets[count - 1], 1, kept);
        if (kept !== sticky_kept(offsets[count - 1], landing))
            fail($sformatf("SOURCE_FRAMING %b after events at offsets %0d to %0d around a clear landing at %0d", kept,
                           offsets[0], offsets[count - 1], landing));
        else
            $display("framing_clear_in_flight: SOURCE_FRAMING %b after events at offsets %0d to %0d", kept, offsets[0],
                     offsets[count - 1]);
    endtask

    // TAG_ERROR EVENTS
    // A 32x32 unit returns 96 beats in a row, from t0+73 to t0+168 (luma, Cb, Cr), so any offset finds a grid point
    // whose event falls among them.
    int long_unit_used = -1;

    task automatic next_long_unit(output int u, output int t0);
        u = -1;
        while (u < 0 && unit < n_units) begin
            @(negedge clk);
            if (unit_active && unit > long_unit_used && unit_size == 3) begin
                u = unit;
                t0 = unit_t0;
                long_unit_used = unit;
            end
        end
        if (u < 0) fail("case too short for the TAG_ERROR phases");
    endtask

    function automatic logic [7:0] returned_tag(input int u, input int t0, input int at);
        if (at <= t0 + 136) return residual_mem[unit_residual[u]][183:176];
        if (at <= t0 + 152) return residual_mem[unit_residual[u] + 64][183:176];
        return residual_mem[unit_residual[u] + 80][183:176];
    endfunction

    task automatic check_bad_tag(input int u, input int t0, input int at);
        logic [7:0] expected_tag;
        expected_tag = returned_tag(u, t0, at);
        u_ahb.acquire();
        u_ahb.check(BAD_TAG, 32'hffffffff, {16'h0, expected_tag ^ {1'b1, 7'(at)}, expected_tag});
        u_ahb.release_bus();
    endtask

    task automatic tag_landing_sweep(output int landing);
        logic [SWEEP_LENGTH-1:0] kept;
        $display("phase tag_landing_sweep at cycle %0d", cycle);
        grid_start();
        for (int i = 0; i < SWEEP_LENGTH; i++) begin
            int u;
            int t0;
            int k;
            logic placed;
            next_long_unit(u, t0);
            if (u < 0) return;
            k = grid_point(t0 + 73, SWEEP_FIRST + i);
            placed = 1'b0;
            if (grid_cycle + 100 * k + SWEEP_FIRST + i <= t0 + 168) begin
                altered_from = grid_cycle + 100 * k + SWEEP_FIRST + i;
                altered_to = altered_from;
                clear_on_grid(k, 32'h1, placed);
            end
            if (placed) sticky_read(grid_cycle + 100 * k, SWEEP_FIRST + i, 0, kept[i]);
            else i--;
        end
        judge_sweep("tag_landing_sweep", kept, landing);
    endtask

    // Mismatches on consecutive beats from the first cycle after a clear's write: up to the cycle before the
    // landing, up to the landing, and over a whole unit.
    task automatic tag_mismatch_bursts(input int landing);
        int u;
        int t0;
        int k;
        int last;
        int write_cycle;
        logic placed;
        logic kept;
        $display("phase tag_mismatch_bursts at cycle %0d", cycle);
        for (int burst = 0; burst < 2; burst++) begin
            last = landing - 1 + burst;
            placed = 1'b0;
            while (!placed) begin
                next_long_unit(u, t0);
                if (u < 0) return;
                k = grid_point(t0 + 73, 0);
                if (grid_cycle + 100 * k + last <= t0 + 168) begin
                    altered_from = grid_cycle + 100 * k;
                    altered_to = altered_from + last;
                    clear_on_grid(k, 32'h1, placed);
                end
            end
            sticky_read(grid_cycle + 100 * k, last, 0, kept);
            if (kept !== sticky_kept(last, landing))
                fail($sformatf("TAG_ERROR %b after mismatches at offsets 0 to %0d, with the clear landing at %0d", kept,
                               last, landing));
            else
                $display("tag_mismatch_bursts: TAG_ERROR %b after mismatches at offsets 0 to %0d", kept, last);
            check_bad_tag(u, t0, altered_to);
        end

        // The whole luma unit returns with altered tags. Its last mismatch comes long after any landing, so the
        // outcome does not hang on the write's point in the transfers.
        next_long_unit(u, t0);
        if (u < 0) return;
        altered_from = t0 + 73;
        altered_to = t0 + 136;
        wait (cycle >= t0 + 50);
        clear_at_edge(hclk_edges + (t0 + 72 - cycle) * 34 / 100 - 1, 32'h1, placed, write_cycle);
        if (!placed || write_cycle > t0 + 72 || write_cycle < t0 + 60) begin
            fail($sformatf("clear before unit %0d not written in cycles %0d to %0d", u, t0 + 60, t0 + 72));
            return;
        end
        sticky_read(write_cycle, t0 + 136 - write_cycle, 0, kept);
        if (kept !== sticky_kept(t0 + 136 - write_cycle, LANDING_LAST))
            fail($sformatf("TAG_ERROR %b after a unit with mismatches at offsets %0d to %0d", kept,
                           t0 + 73 - write_cycle, t0 + 136 - write_cycle));
        else
            $display("tag_mismatch_bursts: TAG_ERROR %b after a unit with mismatches at offsets %0d to %0d", kept,
                     t0 + 73 - write_cycle, t0 + 136 - write_cycle);
        check_bad_tag(u, t0, t0 + 136);
    endtask

    task automatic tag_status_sequence();
        int landing;
        tag_landing_sweep(landing);
        if (landing >= 0) tag_mismatch_bursts(landing);
        altered_from = -1;
        altered_to = -1;
        write_register(STATUS, 32'h1);
        wait_cycles(60);
        read_status(32'h1, 32'h0);
    endtask

    // OFFSET PASS BEHIND A STALLED PORT
    // dbk_ready or ent_ready is held low in the pass of CTU k until CTU k+1 has been reconstructed, so that the pass
    // of CTU k+1 waits behind it.
    task automatic stalled_pass(input int k, input logic entropy);
        int hold_start;
        int pass_cycles;
        int ended;
        string port;
        string name;
        port = entropy ? "ent_ready" : "dbk_ready";
        name = entropy ? "entropy_stall_next_pass" : "dbk_stall_next_pass";
        $display("phase %s at cycle %0d: %s held in the pass of CTU %0d", name, cycle, port, k);
        if (k < 1 || k + 2 >= n_ctus) begin
            fail("case too short for a stall across CTUs");
            return;
        end
        if (entropy) wait (entropy_ctu == k);
        else wait (dbk_ctu == k && dbk_index >= ctu_beats_end[k - 1] + 100);
        @(negedge clk);
        if (entropy) ent_stall = 1'b1;
        else dbk_stall = 1'b1;
        hold_start = cycle;
        wait (release_last[k + 1] >= 0);
        wait (cycle >= release_last[k + 1] + 40);
        @(negedge clk);

        // state at the end of the hold
        pass_cycles = (dbk_last_cycle[k - 1] > entropy_last_cycle[k - 1] ? dbk_last_cycle[k - 1] :
                       entropy_last_cycle[k - 1]) - dbk_offer_cycle[k - 1];
        if (cycle - hold_start <= pass_cycles)
            fail($sformatf("%s held %0d cycles, not longer than the pass of CTU %0d (%0d)", port, cycle - hold_start,
                           k - 1, pass_cycles));
        if (src_accepted != 384 * (k + 2) + 2)
            fail($sformatf("%0d source beats of CTU %0d taken while its half was busy, expected 2", src_accepted
                           - 384 * (k + 2), k + 2));
        if (dbk_offer_cycle[k + 1] >= 0 || entropy_offer_cycle[k + 1] >= 0)
            fail($sformatf("CTU %0d offered a beat while the pass of CTU %0d was held", k + 1, k));
        if (entropy) ent_stall = 1'b0;
        else dbk_stall = 1'b0;

        // both streams of CTU k end before the pass of CTU k+1 offers anything, and the source port opens
        wait (dbk_offer_cycle[k + 1] >= 0 && entropy_offer_cycle[k + 1] >= 0 && src_accepted > 384 * (k + 2) + 2);
        ended = dbk_last_cycle[k] > entropy_last_cycle[k] ? dbk_last_cycle[k] : entropy_last_cycle[k];
        if (dbk_offer_cycle[k + 1] <= ended || entropy_offer_cycle[k + 1] <= ended)
            fail($sformatf("CTU %0d offered dbk at cycle %0d and entropy at %0d, before CTU %0d ended at %0d", k + 1,
                           dbk_offer_cycle[k + 1], entropy_offer_cycle[k + 1], k, ended));
        if (third_beat_cycle[k + 2] != ended + 3)
            fail($sformatf("third source beat of CTU %0d taken at cycle %0d, expected %0d", k + 2,
                           third_beat_cycle[k + 2], ended + 3));
        $display("%s: %s held %0d cycles, CTU %0d ended at cycle %0d; then CTU %0d offered dbk after %0d cycles and entropy after %0d, and CTU %0d's third source beat was taken after %0d",
                 name, port, ended - hold_start, k, ended, k + 1, dbk_offer_cycle[k + 1] - ended,
                 entropy_offer_cycle[k + 1] - ended, k + 2, third_beat_cycle[k + 2] - ended);
    endtask

    task automatic stalled_pass_sequence();
        stalled_pass(3, 1'b0);
        stalled_pass(5, 1'b1);
    endtask

    // MAIN
    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
        case (test_name)
            "workload", "mixed", "rows", "narrow", "short", "config", "banks13", "banks14": case_name = test_name;
            "stalls": case_name = "mixed";
            "core_reset", "ahb_reset", "errors": case_name = "edges";
            default: begin
                fail($sformatf("unknown test %s", test_name));
                finish_run();
            end
        endcase
        stalls = test_name == "stalls";
        if (test_name == "rows") tail_hold_ctu = 1;
        dbk_random = seed_of(3);
        ent_random = seed_of(4);
        verbose = $test$plusargs("verbose");
        u_ahb.trace = verbose;
        load_vectors();
        if (test_name == "short") scramble_unused();
        cycle_limit = (test_name == "core_reset" ? 2 : 1) * (3000 * n_ctus + 10000);
        $display("test %s, case %s, clk %0.3f ns, seed %0d", test_name, case_name, period_ns, seed);

        // AHB side first, core still in reset
        u_ahb.reset_wait();
        u_ahb.acquire();
        if (test_name == "errors") register_tests();
        program_ctu(0, 1'b1);
        u_ahb.release_bus();
        if (test_name == "errors") begin
            spurious_unit = 2;
            framing_missing_ctu = 0;
            src_pause_at = 384;
        end
        release_core();

        case (test_name)
            "core_reset": core_reset_sequence();
            "ahb_reset": ahb_reset_sequence();
            "errors": errors_sequence();
            "rows": stalled_pass_sequence();
            "banks13": tag_status_sequence();
            default: ;
        endcase

        // all traffic through, then a quiet spell in which nothing more may come out
        wait (residual_index >= n_residual && dbk_index >= n_dbk && entropy_index >= n_entropy);
        wait_cycles(100);
        if (src_next != 384 * n_ctus || mode_next != 16 * n_ctus)
            fail($sformatf("inputs not all taken: source %0d of %0d, modes %0d of %0d", src_next, 384 * n_ctus,
                           mode_next, 16 * n_ctus));
        if (unit != n_units || unit_active) fail($sformatf("schedule ended at luma unit %0d of %0d", unit, n_units));
        if (units_taken != 3 * n_units)
            fail($sformatf("neighbor took %0d units, expected %0d", units_taken, 3 * n_units));
        if (tail_hold_ctu >= 0 && !tail_hold_done)
            fail($sformatf("the entropy words of CTU %0d did not end while its last dbk beats were held",
                           tail_hold_ctu));
        if (mode_ready_checks == 0) fail("no 16th mode word was taken with a slot left");
        u_ahb.acquire();
        u_ahb.check(STATUS, 32'hffffffff, status_expected);
        u_ahb.check(CTU_COUNT, 32'hffffffff, n_ctus);
        u_ahb.check(CONTROL, 32'hffffffff, shadow_control);
        u_ahb.check(PICTURE_SIZE, 32'hffffffff, shadow_size);
        u_ahb.check(LAMBDA, 32'hffffffff, shadow_lambda);
        u_ahb.check(MODE_COST, 32'hffffffff, shadow_cost);
        u_ahb.release_bus();

        if (test_name == "workload" && n_ctus >= 2) begin
            $display("FIGURE ctu_cycles %0d", first_t0[n_ctus - 1] - first_t0[n_ctus - 2]);
            $display("FIGURE lanes 16");
        end
        finish_run();
    end

    // RUN END
    task automatic finish_run();
        int total;
        $display("run ended at cycle %0d", cycle);
        total = failures + neighbor_failures + ahb_failures;
        if (total == 0) $display("BENCH PASS");
        else begin
            $display("%0d failures (bench %0d, of which residual %0d, dbk %0d, entropy %0d; neighbor %0d, ahb %0d)",
                     total, failures, stream_mismatches[0], stream_mismatches[1], stream_mismatches[2],
                     neighbor_failures, ahb_failures);
            $display("BENCH FAIL");
        end
        $finish;
        #1;
    endtask

    // WATCHDOG
    always @(posedge clk) begin
        if (cycle > cycle_limit) begin
            fail($sformatf("watchdog: run passed %0d cycles (residual %0d/%0d, dbk %0d/%0d, entropy %0d/%0d)",
                           cycle_limit, residual_index, n_residual, dbk_index, n_dbk, entropy_index, n_entropy));
            finish_run();
        end
        if (rst_n && cycle - last_progress > 5000) begin
            fail($sformatf("watchdog: no output for 5000 cycles (residual %0d/%0d, dbk %0d/%0d, entropy %0d/%0d)",
                           residual_index, n_residual, dbk_index, n_dbk, entropy_index, n_entropy));
            finish_run();
        end
    end

endmodule
