// Lowest set bit of a 128-bit word, as a balanced tree of four 32-bit groups
module dte_bank_first_one (
    input  logic [127:0] bits,
    output logic [127:0] first,
    output logic         any,
    output logic [6:0]   position
);

    logic [31:0] prefix [4][6];
    logic [3:0]  group_any;
    logic [3:0]  lower_any;

    // Prefix OR inside each group, five levels of doubling span
    always_comb begin
        for (int group = 0; group < 4; group++) begin
            prefix[group][0] = bits[group*32 +: 32];
            for (int level = 0; level < 5; level++) begin
                prefix[group][level+1] = prefix[group][level] | (prefix[group][level] << (1 << level));
            end
            group_any[group] = prefix[group][5][31];
        end
    end

    // Groups below each group
    assign lower_any[0] = 1'b0;
    assign lower_any[1] = group_any[0];
    assign lower_any[2] = group_any[0] | group_any[1];
    assign lower_any[3] = group_any[0] | group_any[1] | group_any[2];

    // A bit is first when it is set, no bit below it in its group is set and no lower group has one
    always_comb begin
        for (int group = 0; group < 4; group++) begin
            first[group*32] = bits[group*32] & ~lower_any[group];
            for (int i = 1; i < 32; i++) begin
                first[group*32+i] = bits[group*32+i] & ~prefix[group][5][i-1] & ~lower_any[group];
            end
        end
    end

    assign any = |group_any;

    always_comb begin
        position = '0;
        for (int i = 0; i < 128; i++) begin
            position = position | (first[i] ? 7'(i) : 7'd0);
        end
    end

endmodule
