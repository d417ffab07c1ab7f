// Recent-page filter of one observe path, with the split into bank, bank address and bit.
// A write to a page that passed the filter lately is dropped, because its dirty bit is already
// set or its set is on the way to the bank. Entries are replaced round robin. Every claim that
// clears a bit flushes all entries, and a lookup in the flush cycle never hits, so that no write
// is dropped on the strength of a bit that the claim has cleared.
module dte_filter #(
    parameter int ENTRIES = 16
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        logging,
    input  logic        flush,
    input  logic        stall_in,
    input  logic        valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [28:0] addr,  // line bits are not needed here
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        set_valid,
    output logic [3:0]  set_bank,
    output logic [7:0]  set_address,
    output logic [6:0]  set_bit
);

    localparam int POINTER_WIDTH = $clog2(ENTRIES);

    logic [ENTRIES-1:0]       entry_valid_q;
    logic [18:0]              entry_page_q [ENTRIES];
    logic [POINTER_WIDTH-1:0] replace_q;

    logic [18:0] page;
    logic [11:0] word;
    logic [7:0]  row;
    logic [12:0] skewed;
    logic [3:0]  bank;
    logic        hit;
    logic        insert;

    logic        set_valid_q;
    logic [3:0]  set_bank_q;
    logic [7:0]  set_address_q;
    logic [6:0]  set_bit_q;

    // Lookup
    assign page = addr[28:10];

    always_comb begin
        hit = 1'b0;
        for (int i = 0; i < ENTRIES; i++) begin
            if (entry_valid_q[i] && (entry_page_q[i] == page)) begin
                hit = 1'b1;
            end
        end
    end

    assign insert = ~stall_in & logging & valid & ~(hit & ~flush);

    // Bank split: bank = (word mod 12 + word div 12) mod 12, which equals (word + word div 12) mod 12
    assign word = page[18:7];
    assign row = 8'(word / 12'd12);
    assign skewed = {1'b0, word} + {5'b0, row};
    assign bank = 4'(skewed % 13'd12);

    // Entries
    always_ff @(posedge clk) begin
        if (rst || !logging || flush) begin
            entry_valid_q <= '0;
        end else if (insert) begin
            entry_valid_q[replace_q] <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (insert) begin
            entry_page_q[replace_q] <= page;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            replace_q <= '0;
        end else if (insert) begin
            replace_q <= replace_q + 1'b1;
        end
    end

    // Set register toward the banks
    always_ff @(posedge clk) begin
        if (rst || !logging) begin
            set_valid_q <= 1'b0;
        end else if (!stall_in) begin
            set_valid_q <= insert;
        end
    end

    always_ff @(posedge clk) begin
        if (!stall_in) begin
            set_bank_q <= bank;
            set_address_q <= row;
            set_bit_q <= page[6:0];
        end
    end

    assign set_valid = set_valid_q;
    assign set_bank = set_bank_q;
    assign set_address = set_address_q;
    assign set_bit = set_bit_q;

endmodule
