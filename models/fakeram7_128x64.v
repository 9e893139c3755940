// Behavioural model of the kit's 128x64 single-port SRAM macro.
module fakeram7_128x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [63:0] rd_out;
    input      [6:0]  addr_in;
    input             we_in;
    input      [63:0] wd_in;
    input             clk;
    input             ce_in;

    reg [63:0] mem [0:127];

    // A read in a write cycle returns the old word.
    always @(posedge clk) begin
        if (ce_in) begin
            if (^addr_in === 1'bx) begin
                rd_out <= {64{1'bx}};
            end else begin
                if (we_in) begin
                    mem[addr_in] <= wd_in;
                end
                rd_out <= mem[addr_in];
            end
        end
    end

endmodule
