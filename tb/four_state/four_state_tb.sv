`timescale 1ns/1ps
module four_state_tb;

    localparam int CORE_RESET_CYCLES = 24;
    localparam int AHB_RESET_CYCLES  = 8;
    localparam int WATCH_CYCLES      = 256;

    // CLOCKS
    logic clk  = 1'b0;
    logic hclk = 1'b0;

    always #0.34 clk = !clk;
    always #1.0 hclk = !hclk;

    // PORTS
    logic         rst_n = 1'b0;
    logic         hresetn = 1'b0;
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
    logic         xfm_rec_valid = 1'b0;
    logic [7:0]   xfm_rec_tag = '0;
    logic [175:0] xfm_rec_data = '0;
    logic         dbk_valid;
    logic         dbk_ready = 1'b0;     // held low, so an output register that is never reset keeps its start value
    logic [159:0] dbk_data;
    logic         dbk_last;
    logic         ent_valid;
    logic         ent_ready = 1'b0;
    logic [63:0]  ent_data;
    logic         ahb_hsel = 1'b0;
    logic [11:0]  ahb_haddr = '0;
    logic [1:0]   ahb_htrans = 2'b00;
    logic         ahb_hwrite = 1'b0;
    logic [2:0]   ahb_hsize = 3'b010;
    logic [31:0]  ahb_hwdata = '0;
    logic         ahb_hready = 1'b1;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic [31:0]  ahb_hrdata;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [29:0]  scan_in = '0;
    logic [29:0]  scan_out;

    intra_sao dut (.*);

    // CONTROL OUTPUTS
    int unknown_count = 0;
    string first_unknown [string];

    task automatic watch(string name, logic [7:0] value);
        if ($isunknown(value)) begin
            unknown_count++;
            if (!first_unknown.exists(name)) begin
                first_unknown[name] = $sformatf("first at %0.2f ns", $realtime);
            end
        end
    endtask

    task automatic watch_core;
        watch("src_ready", src_ready);
        watch("mode_ready", mode_ready);
        watch("xfm_res_valid", xfm_res_valid);
        watch("xfm_res_tag", xfm_res_tag);
        watch("dbk_valid", dbk_valid);
        watch("dbk_last", dbk_last);
        watch("ent_valid", ent_valid);
    endtask

    task automatic watch_ahb;
        watch("ahb_hreadyout", ahb_hreadyout);
        watch("ahb_hresp", ahb_hresp);
    endtask

    // RESET SEQUENCE
    // hresetn is released just after an hclk edge, as the system does; rst_n is asynchronous.
    bit watching = 1'b0;

    initial begin
        fork
            begin
                repeat (AHB_RESET_CYCLES) @(posedge hclk);
                #0.1 hresetn = 1'b1;
            end
            begin
                repeat (CORE_RESET_CYCLES) @(posedge clk);
                #0.1 rst_n = 1'b1;
            end
        join
        watching = 1'b1;
        repeat (WATCH_CYCLES) @(posedge clk);
        watching = 1'b0;

        if (unknown_count != 0) begin
            foreach (first_unknown[name]) begin
                $display("FOUR-STATE unknown %s: %s", name, first_unknown[name]);
            end
            $error("FOUR-STATE FAIL: %0d unknown samples of control outputs after reset", unknown_count);
        end else begin
            $display("FOUR-STATE PASS: control outputs known for %0d core cycles after reset", WATCH_CYCLES);
        end
        $finish;
    end

    // The last cycle of each reset is watched too, because the outputs are defined during reset.
    always @(negedge clk) begin
        if (watching || (rst_n == 1'b0 && $realtime > (CORE_RESET_CYCLES - 1) * 0.68)) watch_core();
    end

    always @(negedge hclk) begin
        if (watching || (hresetn == 1'b0 && $realtime > (AHB_RESET_CYCLES - 1) * 2.0)) watch_ahb();
    end

    // WATCHDOG
    initial begin
        #2000;
        $error("FOUR-STATE FAIL: watchdog");
        $finish;
    end

endmodule
