// Source store: two CTU halves of four 256x64 banks, a tile write port and two tile read ports.
module source_store (
    input  logic         clk,
    input  logic         reset,

    input  logic         write_valid,
    input  logic         write_half,
    input  logic [8:0]   write_tile,
    input  logic [159:0] write_data,

    input  logic         read_a_valid,
    input  logic         read_a_half,
    input  logic [8:0]   read_a_tile,
    output logic [159:0] read_a_data,

    input  logic         read_b_valid,
    input  logic         read_b_half,
    input  logic [8:0]   read_b_tile,
    output logic [159:0] read_b_data
);

    // Tile pair p fills words 5p to 5p+4 of its half, and word w lies in bank w mod 4 at
    // address w / 4. Bank j holds word 5p+k for k = (j - p) mod 4, or k = 4 when an odd tile
    // needs bank p mod 4 a second time. Its address is pair_base(p), plus one when j is below
    // p mod 4 or k is 4.
    function automatic logic [7:0] pair_base(input logic [7:0] pair);
        return pair + {2'b00, pair[7:2]};
    endfunction

    function automatic logic [7:0] bank_address(input logic [7:0] pair, input logic odd, input logic [1:0] bank);
        logic carry;
        carry = odd ? (bank <= pair[1:0]) : (bank < pair[1:0]);
        return pair_base(pair) + {7'd0, carry};
    endfunction

    // Distance of bank j from the pair's first bank.
    function automatic logic [1:0] bank_offset(input logic [1:0] rotation, input logic [1:0] bank);
        return bank - rotation;
    endfunction

    // WRITE PORT
    // An even tile writes words 0 and 1 of its pair and keeps its last 32 bits, which an odd
    // tile completes in word 2 while also writing words 3 and 4. Tiles arrive in raster order.
    logic [7:0]  write_pair;
    logic        write_odd;
    logic [31:0] even_share;
    logic [3:0]  write_bank_enable;
    logic [7:0]  write_address [4];
    logic [63:0] write_word [4];

    assign write_pair = write_tile[8:1];
    assign write_odd  = write_tile[0];

    always_ff @(posedge clk) begin
        if (write_valid && !write_odd) begin
            even_share <= write_data[159:128];
        end
    end

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            write_address[j] = bank_address(write_pair, write_odd, 2'(j));
            write_bank_enable[j] = 1'b0;
            write_word[j] = write_data[63:0];
            case ({write_odd, bank_offset(write_pair[1:0], 2'(j))})
                3'b0_00: begin
                    write_bank_enable[j] = 1'b1;
                    write_word[j] = write_data[63:0];
                end
                3'b0_01: begin
                    write_bank_enable[j] = 1'b1;
                    write_word[j] = write_data[127:64];
                end
                3'b1_10: begin
                    write_bank_enable[j] = 1'b1;
                    write_word[j] = {write_data[31:0], even_share};
                end
                3'b1_11: begin
                    write_bank_enable[j] = 1'b1;
                    write_word[j] = write_data[95:32];
                end
                3'b1_00: begin
                    write_bank_enable[j] = 1'b1;
                    write_word[j] = write_data[159:96];
                end
                default: ;
            endcase
        end
    end

    // READ REQUESTS
    // A tile spans words 0 to 2 (even) or 2 to 4 (odd) of its pair, one per bank.
    logic [3:0] read_a_bank_enable;
    logic [3:0] read_b_bank_enable;
    logic [7:0] read_a_address [4];
    logic [7:0] read_b_address [4];

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            read_a_address[j]     = bank_address(read_a_tile[8:1], read_a_tile[0], 2'(j));
            read_b_address[j]     = bank_address(read_b_tile[8:1], read_b_tile[0], 2'(j));
            read_a_bank_enable[j] = bank_offset(read_a_tile[2:1], 2'(j)) != (read_a_tile[0] ? 2'd1 : 2'd3);
            read_b_bank_enable[j] = bank_offset(read_b_tile[2:1], 2'(j)) != (read_b_tile[0] ? 2'd1 : 2'd3);
        end
    end

    // BANKS
    // Requests never share a half in one cycle, so each half simply follows whichever port
    // names it, the write port first.
    logic [63:0] bank_read_data [8];

    for (genvar j = 0; j < 8; j++) begin : g_bank
        localparam logic HALF = 1'(j / 4);
        localparam int   BANK = j % 4;

        logic       write_here;
        logic       read_a_here;
        logic       read_b_here;
        logic       chip_enable;
        logic [7:0] address;

        assign write_here  = write_valid && write_half == HALF;
        assign read_a_here = read_a_valid && read_a_half == HALF;
        assign read_b_here = read_b_valid && read_b_half == HALF;

        always_comb begin
            if (write_here) begin
                chip_enable = write_bank_enable[BANK];
                address     = write_address[BANK];
            end else if (read_a_here) begin
                chip_enable = read_a_bank_enable[BANK];
                address     = read_a_address[BANK];
            end else begin
                chip_enable = read_b_here && read_b_bank_enable[BANK];
                address     = read_b_address[BANK];
            end
        end

        sram_256x64 u_ram (
            .clk          (clk),
            .chip_enable  (chip_enable),
            .write_enable (write_here),
            .address      (address),
            .write_data   (write_word[BANK]),
            .read_data    (bank_read_data[j])
        );
    end

    // READ CAPTURE
    // The macro word of cycle c+1 is assembled into the tile register, which then holds until
    // the port's next read.
    function automatic logic [159:0] assemble_tile(input logic [63:0] banks [4], input logic [1:0] rotation,
                                                   input logic odd);
        logic [63:0] word [5];
        for (int k = 0; k < 5; k++) begin
            word[k] = banks[2'(rotation + 2'(k))];
        end
        return odd ? {word[4], word[3], word[2][63:32]} : {word[2][31:0], word[1], word[0]};
    endfunction

    logic        read_a_pending;
    logic        read_a_half_held;
    logic [1:0]  read_a_rotation;
    logic        read_a_odd;
    logic        read_b_pending;
    logic        read_b_half_held;
    logic [1:0]  read_b_rotation;
    logic        read_b_odd;
    logic [63:0] half_read_data [2][4];

    always_comb begin
        for (int j = 0; j < 8; j++) begin
            half_read_data[j / 4][j % 4] = bank_read_data[j];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            read_a_pending <= 1'b0;
            read_b_pending <= 1'b0;
        end else begin
            read_a_pending <= read_a_valid;
            read_b_pending <= read_b_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_a_half_held <= read_a_half;
        read_a_rotation  <= read_a_tile[2:1];
        read_a_odd       <= read_a_tile[0];
        read_b_half_held <= read_b_half;
        read_b_rotation  <= read_b_tile[2:1];
        read_b_odd       <= read_b_tile[0];
        if (read_a_pending) begin
            read_a_data <= assemble_tile(half_read_data[read_a_half_held], read_a_rotation, read_a_odd);
        end
        if (read_b_pending) begin
            read_b_data <= assemble_tile(half_read_data[read_b_half_held], read_b_rotation, read_b_odd);
        end
    end

endmodule
