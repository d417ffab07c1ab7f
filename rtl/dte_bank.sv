// One bank of the dirty bitmap, 256 words of 128 page bits in a single-port RAM.
// Sets wait in a small queue and are written by read-modify-write, which takes two RAM cycles and
// ORs in every queued set to the same word. During a scan pass the same write also claims the
// first dirty bit above the last claimed one and clears it. Sets go first, but a waiting scan is
// granted after at most GUARD_SETS set operations in a row.
module dte_bank #(
    parameter int BANK       = 0,
    parameter int HOLD_LEVEL = 4,
    parameter int GUARD_SETS = 4
) (
    input  logic            clk,
    input  logic            rst,
    input  logic [1:0]      set_valid,
    input  logic [1:0][3:0] set_bank,
    input  logic [1:0][7:0] set_address,
    input  logic [1:0][6:0] set_bit,
    input  logic            clear_start,
    input  logic            scan_start,
    output logic            queue_high,
    output logic            host_accept,
    output logic            clear_done,
    output logic            scan_done,
    output logic            found_valid,
    output logic [18:0]     found_page,
    input  logic            found_ready,
    output logic            claim_flush
);

    localparam int QUEUE_DEPTH = HOLD_LEVEL + 6;
    localparam int HOST_LEVEL = HOLD_LEVEL - 1;
    localparam int SLOT_WIDTH = $clog2(QUEUE_DEPTH);
    localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

    // Set queue
    logic [QUEUE_DEPTH-1:0] entry_valid_q;
    logic [7:0]             entry_address_q [QUEUE_DEPTH];
    logic [6:0]             entry_bit_q [QUEUE_DEPTH];

    logic [COUNT_WIDTH-1:0] occupancy_q;
    logic [COUNT_WIDTH-1:0] merged_count;
    logic [COUNT_WIDTH-1:0] valid_count;
    logic                   device_take;
    logic                   host_take;
    logic [SLOT_WIDTH-1:0]  device_slot;
    logic [SLOT_WIDTH-1:0]  host_slot;
    logic [QUEUE_DEPTH-1:0] entry_match;
    logic [7:0]             match_high [QUEUE_DEPTH];
    logic [15:0]            bit_low [QUEUE_DEPTH];

    // Next set operation, picked one cycle ahead
    logic [SLOT_WIDTH-1:0]  rotate_q;
    logic                   candidate_found;
    logic [SLOT_WIDTH-1:0]  candidate_slot;
    logic [7:0]             candidate_address;
    logic                   upper_found;
    logic [SLOT_WIDTH-1:0]  upper_slot;
    logic                   candidate_valid_q;
    logic [SLOT_WIDTH-1:0]  candidate_slot_q;
    logic [7:0]             candidate_address_q;

    // RAM sequencing
    logic                   clearing_q;
    logic                   clear_write_q;
    logic [7:0]             clear_address_q;
    logic                   write_pending_q;
    logic                   write_scan_q;
    logic [7:0]             write_address_q;
    logic [127:0]           set_mask;
    logic [127:0]           set_mask_q;
    logic                   scan_want;
    logic                   grant_scan;
    logic                   grant_set;
    logic                   read_grant;
    logic [7:0]             read_address;
    logic [2:0]             guard_count_q;

    // Scan position and claim output
    logic                   scanning_q;
    logic [7:0]             scan_address_q;
    logic                   scan_bit_valid_q;
    logic [6:0]             scan_bit_q;
    logic                   found_valid_q;
    logic [18:0]            found_page_q;
    logic                   claim_flush_q;
    logic [11:0]            scan_word_q;
    logic [3:0]             scan_skew_q;

    // Merge, claim and clear
    logic                   ram_enable;
    logic                   ram_write;
    logic [7:0]             ram_address;
    logic [127:0]           ram_write_data;
    logic [127:0]           ram_read_data;
    logic [127:0]           merged;
    logic [127:0]           above;
    logic [127:0]           candidates;
    logic [127:0]           first_one;
    logic                   found_any;
    logic [6:0]             found_bit;

    // Queue sizing. A device write reaches the queue four cycles after it is observed, and the
    // device may still present writes in the first two cycles of a hold, so at most seven device
    // sets arrive after the count has last been below HOLD_LEVEL. A host set enters only while the
    // count is below HOST_LEVEL = HOLD_LEVEL - 1. Without any credit for sets written meanwhile,
    // the queue therefore never holds more than HOLD_LEVEL + 6 = QUEUE_DEPTH sets.

    // Occupancy, kept as a count so that the two threshold outputs come straight from registers.
    // The sets that a read merges leave the count in the same cycle as they leave the queue, so
    // the count always equals the number of queued sets.
    always_comb begin
        merged_count = '0;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            merged_count = merged_count + COUNT_WIDTH'(read_grant & entry_match[i]);
        end
    end

    always_ff @(posedge clk) begin
        if (rst || clear_start || clearing_q) begin
            occupancy_q <= '0;
        end else begin
            occupancy_q <= occupancy_q + COUNT_WIDTH'(device_take) + COUNT_WIDTH'(host_take) - merged_count;
        end
    end

    assign queue_high = (occupancy_q >= COUNT_WIDTH'(HOLD_LEVEL));
    assign host_accept = (occupancy_q < COUNT_WIDTH'(HOST_LEVEL));

    // Arrivals: the device set takes the lowest free slot and the host set the highest
    assign device_take = set_valid[0] & (set_bank[0] == 4'(BANK)) & ~clearing_q;
    assign host_take = set_valid[1] & (set_bank[1] == 4'(BANK)) & host_accept & ~clearing_q;

    always_comb begin
        device_slot = '0;
        for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
            if (!entry_valid_q[i]) begin
                device_slot = SLOT_WIDTH'(i);
            end
        end
    end

    always_comb begin
        host_slot = '0;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            if (!entry_valid_q[i]) begin
                host_slot = SLOT_WIDTH'(i);
            end
        end
    end

    // Next set operation: first valid slot at or after the rotating pointer, else the first one
    always_comb begin
        candidate_found = 1'b0;
        candidate_slot = '0;
        upper_found = 1'b0;
        upper_slot = '0;
        for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
            if (entry_valid_q[i]) begin
                candidate_found = 1'b1;
                candidate_slot = SLOT_WIDTH'(i);
                if (SLOT_WIDTH'(i) >= rotate_q) begin
                    upper_found = 1'b1;
                    upper_slot = SLOT_WIDTH'(i);
                end
            end
        end
        if (upper_found) begin
            candidate_slot = upper_slot;
        end
    end

    always_comb begin
        candidate_address = '0;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            if (candidate_slot == SLOT_WIDTH'(i)) begin
                candidate_address = entry_address_q[i];
            end
        end
    end

    // A candidate picked in a read cycle may be merged away by that read, so it is dropped
    always_ff @(posedge clk) begin
        if (rst || clear_start || clearing_q) begin
            candidate_valid_q <= 1'b0;
        end else begin
            candidate_valid_q <= candidate_found & ~read_grant;
        end
    end

    always_ff @(posedge clk) begin
        candidate_slot_q <= candidate_slot;
        candidate_address_q <= candidate_address;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            rotate_q <= '0;
        end else if (grant_set) begin
            if (candidate_slot_q == SLOT_WIDTH'(QUEUE_DEPTH - 1)) begin
                rotate_q <= '0;
            end else begin
                rotate_q <= candidate_slot_q + 1'b1;
            end
        end
    end

    // Arbitration of the read slot
    assign scan_want = scanning_q & ~found_valid_q;
    assign grant_scan = scan_want & (~candidate_valid_q | (guard_count_q == 3'(GUARD_SETS)));
    assign read_grant = ~write_pending_q & ~clearing_q & ~clear_start & (grant_scan | candidate_valid_q);
    assign grant_set = read_grant & ~grant_scan;
    assign read_address = grant_scan ? scan_address_q : candidate_address_q;

    always_ff @(posedge clk) begin
        if (rst || !scan_want) begin
            guard_count_q <= '0;
        end else if (read_grant) begin
            if (grant_scan) begin
                guard_count_q <= '0;
            end else begin
                guard_count_q <= guard_count_q + 1'b1;
            end
        end
    end

    // Set mask of the word being read, from every queued set to it. Each entry's bit number is
    // decoded in two halves, so that a mask bit is an OR of two-input ANDs.
    always_comb begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            entry_match[i] = entry_valid_q[i] & (entry_address_q[i] == read_address);
            for (int high = 0; high < 8; high++) begin
                match_high[i][high] = entry_match[i] & (entry_bit_q[i][6:4] == 3'(high));
            end
            for (int low = 0; low < 16; low++) begin
                bit_low[i][low] = (entry_bit_q[i][3:0] == 4'(low));
            end
        end
    end

    always_comb begin
        for (int j = 0; j < 128; j++) begin
            set_mask[j] = 1'b0;
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                set_mask[j] = set_mask[j] | (match_high[i][j / 16] & bit_low[i][j % 16]);
            end
        end
    end

    // Queue update: merged sets leave at the read, arrivals enter
    always_ff @(posedge clk) begin
        if (rst || clear_start || clearing_q) begin
            entry_valid_q <= '0;
        end else begin
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                if (read_grant && entry_match[i]) begin
                    entry_valid_q[i] <= 1'b0;
                end
            end
            if (device_take) begin
                entry_valid_q[device_slot] <= 1'b1;
            end
            if (host_take) begin
                entry_valid_q[host_slot] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (device_take) begin
            entry_address_q[device_slot] <= set_address[0];
            entry_bit_q[device_slot] <= set_bit[0];
        end
        if (host_take) begin
            entry_address_q[host_slot] <= set_address[1];
            entry_bit_q[host_slot] <= set_bit[1];
        end
    end

    // Read cycle registers for the write cycle
    always_ff @(posedge clk) begin
        if (rst || clear_start || clearing_q) begin
            write_pending_q <= 1'b0;
        end else begin
            write_pending_q <= read_grant;
        end
    end

    // Loaded in every cycle and used only in the cycle after a read, so no enable is needed
    always_ff @(posedge clk) begin
        write_scan_q <= grant_scan;
        write_address_q <= read_address;
        set_mask_q <= set_mask;
    end

    // Clear after ARM: one zero word per cycle
    always_ff @(posedge clk) begin
        if (rst) begin
            clearing_q <= 1'b0;
        end else if (clear_start) begin
            clearing_q <= 1'b1;
        end else if (clear_address_q == 8'd255) begin
            clearing_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            clear_write_q <= 1'b0;
        end else if (clear_start) begin
            clear_write_q <= 1'b1;
        end else if (clear_address_q == 8'd255) begin
            clear_write_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (clear_start) begin
            clear_address_q <= '0;
        end else if (clearing_q) begin
            clear_address_q <= clear_address_q + 1'b1;
        end
    end

    // RAM
    assign ram_enable = clearing_q | write_pending_q | read_grant;
    assign ram_write = clearing_q | write_pending_q;

    always_comb begin
        if (clearing_q) begin
            ram_address = clear_address_q;
        end else if (write_pending_q) begin
            ram_address = write_address_q;
        end else begin
            ram_address = read_address;
        end
    end

    dte_bitmap_ram u_ram (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (ram_write),
        .address    (ram_address),
        .write_data (ram_write_data),
        .read_data  (ram_read_data)
    );

    // Set-merge-claim: this is the one-cycle path from the RAM's read data to its write data.
    // The mask and the bound below are registers, so only the OR, the find-first and the clear
    // sit between the two RAM pins.
    assign merged = ram_read_data | set_mask_q;

    always_comb begin
        if (scan_bit_valid_q) begin
            above = {128{1'b1}} << scan_bit_q << 1;
        end else begin
            above = {128{1'b1}};
        end
    end

    assign candidates = write_scan_q ? (merged & above) : '0;

    dte_bank_first_one u_first_one (
        .bits     (candidates),
        .first    (first_one),
        .any      (found_any),
        .position (found_bit)
    );

    // A copy of the clear state gates the 128 write data bits, so that the clear control itself
    // keeps a small load
    assign ram_write_data = clear_write_q ? '0 : (merged & ~first_one);

    // Scan position: stay on the word after a claim, move on when nothing is left above
    always_ff @(posedge clk) begin
        if (rst || clear_start) begin
            scanning_q <= 1'b0;
        end else if (scan_start) begin
            scanning_q <= 1'b1;
        end else if (write_pending_q && write_scan_q && !found_any && (scan_address_q == 8'd255)) begin
            scanning_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (scan_start) begin
            scan_address_q <= '0;
            scan_bit_valid_q <= 1'b0;
        end else if (write_pending_q && write_scan_q) begin
            if (found_any) begin
                scan_bit_valid_q <= 1'b1;
            end else begin
                scan_address_q <= scan_address_q + 1'b1;
                scan_bit_valid_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (write_pending_q && write_scan_q && found_any) begin
            scan_bit_q <= found_bit;
        end
    end

    // Word of the scan position, kept step by step: word = 12 * row + (BANK - row) mod 12
    always_ff @(posedge clk) begin
        if (scan_start) begin
            scan_word_q <= 12'(BANK);
            scan_skew_q <= 4'(BANK);
        end else if (write_pending_q && write_scan_q && !found_any) begin
            if (scan_skew_q == 4'd0) begin
                scan_word_q <= scan_word_q + 12'd23;
                scan_skew_q <= 4'd11;
            end else begin
                scan_word_q <= scan_word_q + 12'd11;
                scan_skew_q <= scan_skew_q - 1'b1;
            end
        end
    end

    // Claim output and filter flush
    always_ff @(posedge clk) begin
        if (rst || clear_start) begin
            found_valid_q <= 1'b0;
        end else if (write_pending_q && write_scan_q && found_any) begin
            found_valid_q <= 1'b1;
        end else if (found_ready) begin
            found_valid_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (write_pending_q && write_scan_q && found_any) begin
            found_page_q <= {scan_word_q, found_bit};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            claim_flush_q <= 1'b0;
        end else begin
            claim_flush_q <= write_pending_q & write_scan_q & found_any;
        end
    end

    assign found_valid = found_valid_q;
    assign found_page = found_page_q;
    assign claim_flush = claim_flush_q;
    assign clear_done = ~clearing_q;
    assign scan_done = ~scanning_q & ~found_valid_q;

    // Checks
    always_comb begin
        valid_count = '0;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            valid_count = valid_count + COUNT_WIDTH'(entry_valid_q[i]);
        end
    end

    queue_never_overflows: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        (32'(valid_count) + 32'(device_take) + 32'(host_take)) <= QUEUE_DEPTH);

    occupancy_matches_entries: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        occupancy_q == valid_count);

    scan_granted_within_guard: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        guard_count_q <= 3'(GUARD_SETS));

    no_read_during_write: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(read_grant && (write_pending_q || clearing_q)));

endmodule
