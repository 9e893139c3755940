// Recon store: two CTU halves of four 256x64 banks, tile writes in return order and tile reads.
module recon_store_access (
    input  logic         clk,
    input  logic         reset,

    input  logic         write_valid,
    input  logic         write_half,
    input  logic [8:0]   write_tile,
    input  logic [159:0] write_data,

    input  logic         read_valid,
    input  logic         read_half,
    input  logic [8:0]   read_tile,
    output logic [159:0] read_data
);

    localparam int SHARES = 4;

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

    // PENDING SHARES
    // Word 2 of a pair holds the last 32 bits of the even tile and the first 32 of the odd one.
    // Each tile writes its own two words at once and leaves its share of word 2 here until its
    // partner arrives. Four entries cover two open luma pairs of an 8x8 unit and one open Cb and
    // Cr pair each, which wait for the chroma of the next 8x8 unit.
    logic [8:0]  write_key;
    logic        write_odd;
    logic [31:0] write_own_share;
    logic        share_valid [SHARES];
    logic [8:0]  share_key [SHARES];
    logic [31:0] share_data [SHARES];
    logic [SHARES-1:0] share_match;
    logic        partner_found;
    logic [31:0] partner_share;
    logic [SHARES-1:0] share_free;
    logic [SHARES-1:0] share_allocate;

    assign write_key       = {write_half, write_tile[8:1]};
    assign write_odd       = write_tile[0];
    assign write_own_share = write_odd ? write_data[31:0] : write_data[159:128];

    always_comb begin
        partner_share = '0;
        for (int s = 0; s < SHARES; s++) begin
            share_match[s] = share_valid[s] && share_key[s] == write_key;
            share_free[s]  = !share_valid[s];
            if (share_match[s]) begin
                partner_share = partner_share | share_data[s];
            end
        end
        partner_found = |share_match;
    end

    // Lowest free entry.
    always_comb begin
        share_allocate = '0;
        for (int s = SHARES - 1; s >= 0; s--) begin
            if (share_free[s]) begin
                share_allocate = '0;
                share_allocate[s] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int s = 0; s < SHARES; s++) begin
                share_valid[s] <= 1'b0;
            end
        end else if (write_valid) begin
            for (int s = 0; s < SHARES; s++) begin
                if (share_match[s]) begin
                    share_valid[s] <= 1'b0;
                end else if (!partner_found && share_allocate[s]) begin
                    share_valid[s] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < SHARES; s++) begin
            if (write_valid && !partner_found && share_allocate[s]) begin
                share_key[s]  <= write_key;
                share_data[s] <= write_own_share;
            end
        end
    end

    // WRITE WORDS
    logic [7:0]  write_pair;
    logic [3:0]  write_bank_enable;
    logic [7:0]  write_address [4];
    logic [63:0] write_word [4];

    assign write_pair = write_tile[8:1];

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
                3'b0_10: begin
                    write_bank_enable[j] = partner_found;
                    write_word[j] = {partner_share, write_data[159:128]};
                end
                3'b1_10: begin
                    write_bank_enable[j] = partner_found;
                    write_word[j] = {write_data[31:0], partner_share};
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
    logic [3:0] read_bank_enable;
    logic [7:0] read_address [4];

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            read_address[j]     = bank_address(read_tile[8:1], read_tile[0], 2'(j));
            read_bank_enable[j] = bank_offset(read_tile[2:1], 2'(j)) != (read_tile[0] ? 2'd1 : 2'd3);
        end
    end

    // BANKS
    // The write port and the read port never name the same half in one cycle.
    logic [63:0] bank_read_data [8];

    for (genvar j = 0; j < 8; j++) begin : g_bank
        localparam logic HALF = 1'(j / 4);
        localparam int   BANK = j % 4;

        logic       write_here;
        logic       read_here;
        logic       chip_enable;
        logic [7:0] address;

        assign write_here  = write_valid && write_half == HALF;
        assign read_here   = read_valid && read_half == HALF;
        assign chip_enable = write_here ? write_bank_enable[BANK] : read_here && read_bank_enable[BANK];
        assign address     = write_here ? write_address[BANK] : read_address[BANK];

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
    // The tile register holds until the next read.
    function automatic logic [159:0] assemble_tile(input logic [63:0] banks [4], input logic [1:0] rotation,
                                                   input logic odd);
        logic [63:0] word [5];
        for (int k = 0; k < 5; k++) begin
            word[k] = banks[2'(rotation + 2'(k))];
        end
        return odd ? {word[4], word[3], word[2][63:32]} : {word[2][31:0], word[1], word[0]};
    endfunction

    logic        read_pending;
    logic        read_half_held;
    logic [1:0]  read_rotation;
    logic        read_odd;
    logic [63:0] half_read_data [2][4];

    always_comb begin
        for (int j = 0; j < 8; j++) begin
            half_read_data[j / 4][j % 4] = bank_read_data[j];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_half_held <= read_half;
        read_rotation  <= read_tile[2:1];
        read_odd       <= read_tile[0];
        if (read_pending) begin
            read_data <= assemble_tile(half_read_data[read_half_held], read_rotation, read_odd);
        end
    end

endmodule
