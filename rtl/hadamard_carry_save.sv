// Carry-save reduction of equal-width operands to a given number of rows.
module hadamard_carry_save #(
    parameter int OPERANDS = 3,
    parameter int WIDTH    = 24,
    parameter int ROWS     = 2,
    parameter int BITS     = 1
) (
    input  logic [OPERANDS*WIDTH-1:0] operands,
    input  logic [BITS-1:0]           bits,      // single bits of weight 1
    output logic [ROWS*WIDTH-1:0]     rows
);

    // Each level adds up groups of three, but only as many as bring the count down to ROWS.
    function automatic int groups_at(input int count);
        int excess;
        excess = count - ROWS;
        if (excess <= 0) begin
            return 0;
        end
        return excess < count / 3 ? excess : count / 3;
    endfunction

    function automatic int count_at(input int level);
        int count;
        count = OPERANDS;
        for (int l = 0; l < level; l++) begin
            count = count - groups_at(count);
        end
        return count;
    endfunction

    function automatic int groups_before(input int level);
        int total;
        total = 0;
        for (int l = 0; l < level; l++) begin
            total = total + groups_at(count_at(l));
        end
        return total;
    endfunction

    function automatic int level_count();
        int level;
        level = 0;
        while (count_at(level) > ROWS) begin
            level++;
        end
        return level;
    endfunction

    localparam int LEVELS = level_count();

    // Every group leaves bit 0 of its carry row free, and the single bits fill those places
    // in order.
    if (BITS > groups_before(LEVELS)) begin : g_bits_check
        $error("hadamard_carry_save: %0d single bits, but only %0d free places", BITS, groups_before(LEVELS));
    end

    // FULL ADDER ROWS
    for (genvar l = 0; l < LEVELS; l++) begin : g_level
        localparam int COUNT  = count_at(l);
        localparam int GROUPS = groups_at(COUNT);
        localparam int FIRST  = groups_before(l);

        logic [WIDTH-1:0] current [COUNT];
        logic [WIDTH-1:0] reduced [COUNT-GROUPS];

        for (genvar k = 0; k < COUNT; k++) begin : g_current
            if (l == 0) begin : g_first
                assign current[k] = operands[k*WIDTH +: WIDTH];
            end else begin : g_later
                assign current[k] = g_level[l-1].reduced[k];
            end
        end

        for (genvar g = 0; g < GROUPS; g++) begin : g_group
            logic [WIDTH-1:0] a;
            logic [WIDTH-1:0] b;
            logic [WIDTH-1:0] c;
            logic             low;
            /* verilator lint_off UNUSEDSIGNAL */
            logic [WIDTH-1:0] majority;    // the top carry leaves the width
            /* verilator lint_on UNUSEDSIGNAL */

            assign a        = current[3*g];
            assign b        = current[3*g+1];
            assign c        = current[3*g+2];
            assign majority = (a & b) | (a & c) | (b & c);

            if (FIRST + g < BITS) begin : g_bit
                assign low = bits[FIRST+g];
            end else begin : g_zero
                assign low = 1'b0;
            end

            assign reduced[2*g]   = a ^ b ^ c;
            assign reduced[2*g+1] = {majority[WIDTH-2:0], low};
        end

        for (genvar k = 3 * GROUPS; k < COUNT; k++) begin : g_pass
            assign reduced[k-GROUPS] = current[k];
        end
    end

    for (genvar k = 0; k < ROWS; k++) begin : g_output
        if (k >= count_at(LEVELS)) begin : g_empty
            assign rows[k*WIDTH +: WIDTH] = '0;
        end else if (LEVELS == 0) begin : g_direct
            assign rows[k*WIDTH +: WIDTH] = operands[k*WIDTH +: WIDTH];
        end else begin : g_row
            assign rows[k*WIDTH +: WIDTH] = g_level[LEVELS-1].reduced[k];
        end
    end

endmodule
