`timescale 1ns/1ps
module scan_shift_tb;

    localparam int CHAINS = 30;
    localparam int MAX_LENGTH = 8192;
    localparam int PATTERN_BITS = 160;

    // CLOCKS
    // Shift runs both clocks at 100 MHz.
    logic clk = 1'b0;

    always #5.0 clk = !clk;

    // PORTS
    logic         rst_n = 1'b1;
    logic         hresetn = 1'b1;
    logic         src_ready;
    logic         mode_ready;
    logic         xfm_res_valid;
    logic [7:0]   xfm_res_tag;
    logic [175:0] xfm_res_data;
    logic         dbk_valid;
    logic [159:0] dbk_data;
    logic         dbk_last;
    logic         ent_valid;
    logic [63:0]  ent_data;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic [31:0]  ahb_hrdata;
    logic [29:0]  scan_in = '0;
    logic [29:0]  scan_out;

    intra_sao dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (clk),
        .hresetn       (hresetn),
        .src_valid     (1'b0),
        .src_ready     (src_ready),
        .src_data      ('0),
        .src_last      (1'b0),
        .mode_valid    (1'b0),
        .mode_ready    (mode_ready),
        .mode_data     ('0),
        .xfm_res_valid (xfm_res_valid),
        .xfm_res_tag   (xfm_res_tag),
        .xfm_res_data  (xfm_res_data),
        .xfm_rec_valid (1'b0),
        .xfm_rec_tag   ('0),
        .xfm_rec_data  ('0),
        .dbk_valid     (dbk_valid),
        .dbk_ready     (1'b0),
        .dbk_data      (dbk_data),
        .dbk_last      (dbk_last),
        .ent_valid     (ent_valid),
        .ent_ready     (1'b0),
        .ent_data      (ent_data),
        .ahb_hsel      (1'b0),
        .ahb_haddr     ('0),
        .ahb_htrans    (2'b00),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'b010),
        .ahb_hwdata    ('0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // PATTERN
    // A lone marker in zeros, then alternating bits, then the marker inverted in ones.
    function automatic logic pattern(int bit_index);
        if (bit_index < 0 || bit_index >= PATTERN_BITS) return 1'b0;
        if (bit_index < 40) return bit_index == 20;
        if (bit_index < 120) return bit_index[0];
        return bit_index != 140;
    endfunction

    // CHAIN PLAN
    int length [CHAINS];
    int inverted [CHAINS];
    int cycles = 0;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
                !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]) ||
                length[chain] < 1 || length[chain] > MAX_LENGTH) begin
                $error("SCAN FAIL: no length or polarity for chain %0d", chain);
                $finish;
            end
            if (length[chain] + PATTERN_BITS > cycles) cycles = length[chain] + PATTERN_BITS;
        end
    end

    // SHIFT
    // After k rising edges, scan_out of a chain of length L shows pattern bit k - L, inverted
    // when the chain holds an odd number of inverting stages.
    int edges = 0;
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];
    string first_seen [CHAINS];

    always @(posedge clk) edges++;

    initial begin
        logic expected;
        #1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            mismatches[chain] = 0;
            first_mismatch[chain] = -1;
        end
        while (edges <= cycles) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (edges >= length[chain] && edges - length[chain] < PATTERN_BITS) begin
                    expected = pattern(edges - length[chain]) ^ inverted[chain][0];
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain]++;
                        if (first_mismatch[chain] < 0) begin
                            first_mismatch[chain] = edges;
                            first_seen[chain] = $sformatf("%b for %b", scan_out[chain], expected);
                        end
                    end
                end
                scan_in[chain] = pattern(edges);
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] == 0) begin
                $display("SCAN chain %0d: %0d flops, pattern out after exactly %0d shifts", chain, length[chain], length[chain]);
            end else begin
                $display("SCAN chain %0d: %0d flops, %0d of %0d bits wrong, first after %0d shifts (%s)", chain, length[chain],
                         mismatches[chain], PATTERN_BITS, first_mismatch[chain], first_seen[chain]);
            end
        end
        begin
            int failed = 0;
            foreach (mismatches[chain]) failed += mismatches[chain] != 0;
            if (failed != 0) $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
            else $display("SCAN PASS: %0d chains", CHAINS);
        end
        $finish;
    end

endmodule
