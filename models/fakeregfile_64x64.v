// Behavioural model of the kit's 64x64 register file macro with one read and one write port.
module fakeregfile_64x64 (
    rdata_out,
    raddr_in,
    ren_in,
    rclk,
    waddr_in,
    wdata_in,
    wmask_in,
    wen_in,
    wclk
);

    output reg [63:0] rdata_out;
    input      [5:0]  raddr_in;
    input             ren_in;
    input             rclk;
    input      [5:0]  waddr_in;
    input      [63:0] wdata_in;
    input      [63:0] wmask_in;
    input             wen_in;
    input             wclk;

    reg [63:0] mem [0:63];

    // WRITE PORT
    // A mask bit of 1 lets its data bit through.
    always @(posedge wclk) begin
        if (wen_in && (^waddr_in !== 1'bx)) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // READ PORT
    always @(posedge rclk) begin
        if (ren_in) begin
            if (^raddr_in === 1'bx) begin
                rdata_out <= {64{1'bx}};
            end else begin
                rdata_out <= mem[raddr_in];
            end
        end
    end

endmodule
