// Fetch target queue

module fetch_target_queue #(
    parameter FTQ_DEPTH = 16
) (
    input  wire         clock,
    input  wire         reset,
    input  wire         scan_enable,

    input  wire         flush,
    input  wire         hold,
    output wire         room_one,
    output wire         room_two,

    input  wire         write_valid,
    input  wire [46:0]  write_start,
    input  wire [31:0]  write_history,
    input  wire [1:0]   write_source,
    input  wire         write_two_blocks,
    input  wire [5:0]   write_block_end0,
    input  wire [5:0]   write_block_end1,
    input  wire [46:0]  write_target0,
    input  wire         write_target0_carry,
    input  wire [46:0]  write_target1,
    input  wire [2:0]   write_slot_valid,
    input  wire [2:0]   write_slot_block,
    input  wire [17:0]  write_slot_end,
    input  wire [5:0]   write_slot_kind,

    input  wire         fetch_ready,
    output wire         fetch_valid,
    output wire [47:0]  fetch_start_address,
    output wire [31:0]  fetch_history,
    output wire [1:0]   fetch_source,
    output wire         fetch_two_blocks,
    output wire [5:0]   fetch_block_end0,
    output wire [5:0]   fetch_block_end1,
    output wire [47:0]  fetch_target0,
    output wire [47:0]  fetch_target1,
    output wire [2:0]   fetch_slot_valid,
    output wire [2:0]   fetch_slot_block,
    output wire [17:0]  fetch_slot_end,
    output wire [5:0]   fetch_slot_kind
);

    // The head register holds one prediction, the store the others
    localparam STORE_DEPTH = FTQ_DEPTH - 1;
    localparam POINTER_WIDTH = (STORE_DEPTH > 16) ? 5 : (STORE_DEPTH > 8) ? 4 : 3;
    localparam COUNT_WIDTH = 5;

    // Store entry layout
    // A stored entry holds no start address. Inside the queue every start is
    // the next address of the entry ahead of it, because a redirect flushes
    // the queue, so the head rebuilds it when it loads the entry. Target 0
    // keeps its low bits and the carry into bit 25 (its bits 47:25 are those
    // of the start plus the carry), and target 1 only its low bits.
    localparam ENTRY_WIDTH = 126;

    localparam [31:0] LAST_STORE = STORE_DEPTH - 1;
    localparam [31:0] FULL = FTQ_DEPTH;
    localparam [31:0] NEAR_FULL = FTQ_DEPTH - 1;

    localparam [POINTER_WIDTH-1:0] LAST_POINTER = LAST_STORE[POINTER_WIDTH-1:0];
    localparam [COUNT_WIDTH-1:0]   FULL_COUNT = FULL[COUNT_WIDTH-1:0];
    localparam [COUNT_WIDTH-1:0]   NEAR_FULL_COUNT = NEAR_FULL[COUNT_WIDTH-1:0];

    reg [ENTRY_WIDTH-1:0] store [0:STORE_DEPTH-1];

    reg [POINTER_WIDTH-1:0] read_pointer_q;
    reg [POINTER_WIDTH-1:0] write_pointer_q;
    reg [COUNT_WIDTH-1:0]   store_count_q;
    reg [COUNT_WIDTH-1:0]   count_q;
    reg                     head_valid_q;
    reg                     fetch_valid_q;

    reg [46:0] head_start_q;
    reg [31:0] head_history_q;
    reg [1:0]  head_source_q;
    reg        head_two_blocks_q;
    reg [5:0]  head_block_end0_q;
    reg [5:0]  head_block_end1_q;
    reg [46:0] head_target0_q;
    reg [46:0] head_target1_q;
    reg [2:0]  head_slot_valid_q;
    reg [2:0]  head_slot_block_q;
    reg [17:0] head_slot_end_q;
    reg [5:0]  head_slot_kind_q;

    // Report room for the loop
    assign room_one = count_q != FULL_COUNT;
    assign room_two = (count_q != FULL_COUNT) & (count_q != NEAR_FULL_COUNT);

    // Move the head on a transfer
    wire transfer = fetch_valid_q & fetch_ready;
    wire head_free = ~head_valid_q | transfer;
    wire store_empty = store_count_q == {COUNT_WIDTH{1'b0}};
    wire load_from_store = head_free & ~store_empty;
    wire load_from_write = head_free & store_empty;
    wire push = write_valid & ~load_from_write;
    wire head_valid_next = ~head_free | ~store_empty | write_valid;

    wire [POINTER_WIDTH-1:0] read_pointer_next = (read_pointer_q == LAST_POINTER) ? {POINTER_WIDTH{1'b0}} : read_pointer_q + 1'b1;
    wire [POINTER_WIDTH-1:0] write_pointer_next = (write_pointer_q == LAST_POINTER) ? {POINTER_WIDTH{1'b0}} : write_pointer_q + 1'b1;

    always @(posedge clock) begin
        if (reset | flush) begin
            read_pointer_q <= {POINTER_WIDTH{1'b0}};
            write_pointer_q <= {POINTER_WIDTH{1'b0}};
            store_count_q <= {COUNT_WIDTH{1'b0}};
            count_q <= {COUNT_WIDTH{1'b0}};
            head_valid_q <= 1'b0;
            fetch_valid_q <= 1'b0;
        end else begin
            if (load_from_store) begin
                read_pointer_q <= read_pointer_next;
            end
            if (push) begin
                write_pointer_q <= write_pointer_next;
            end
            if (push & ~load_from_store) begin
                store_count_q <= store_count_q + 1'b1;
            end else if (~push & load_from_store) begin
                store_count_q <= store_count_q - 1'b1;
            end
            if (write_valid & ~transfer) begin
                count_q <= count_q + 1'b1;
            end else if (~write_valid & transfer) begin
                count_q <= count_q - 1'b1;
            end
            head_valid_q <= head_valid_next;
            fetch_valid_q <= head_valid_next & ~hold;
        end
    end

    // Write the store on every write
    // The entry is written even when it goes straight to the head, because
    // the write pointer then stays put and the entry counts as free. This
    // keeps fetch_ready out of the store's write enables.
    wire [ENTRY_WIDTH-1:0] write_entry = {
        write_history,
        write_source,
        write_two_blocks,
        write_block_end0,
        write_block_end1,
        write_target0_carry,
        write_target0[23:0],
        write_target1[23:0],
        write_slot_valid,
        write_slot_block,
        write_slot_end,
        write_slot_kind
    };

    // Gate each entry on its own write
    // Each entry is written from its own process on its own gated clock. The
    // array keeps its name because the flow finds the store's flops by it.
    genvar index;
    generate
        for (index = 0; index < STORE_DEPTH; index = index + 1) begin : store_entries
            localparam [31:0] ENTRY = index;
            wire store_clock;

            clock_gate u_clock_gate (
                .clock(clock),
                .enable(write_valid & (write_pointer_q == ENTRY[POINTER_WIDTH-1:0])),
                .test_enable(scan_enable),
                .gated_clock(store_clock)
            );

            always @(posedge store_clock) begin
                store[index] <= write_entry;
            end
        end
    endgenerate

    // Unpack the oldest stored entry
    wire [ENTRY_WIDTH-1:0] oldest = store[read_pointer_q];

    wire [31:0] oldest_history = oldest[125:94];
    wire [1:0]  oldest_source = oldest[93:92];
    wire        oldest_two_blocks = oldest[91];
    wire [5:0]  oldest_block_end0 = oldest[90:85];
    wire [5:0]  oldest_block_end1 = oldest[84:79];
    wire        oldest_target0_carry = oldest[78];
    wire [23:0] oldest_target0_low = oldest[77:54];
    wire [23:0] oldest_target1_low = oldest[53:30];
    wire [2:0]  oldest_slot_valid = oldest[29:27];
    wire [2:0]  oldest_slot_block = oldest[26:24];
    wire [17:0] oldest_slot_end = oldest[23:6];
    wire [5:0]  oldest_slot_kind = oldest[5:0];

    // Rebuild the start and the target high bits from the head's next address
    wire [46:0] oldest_start = head_two_blocks_q ? head_target1_q : head_target0_q;
    wire [22:0] oldest_target0_high = oldest_start[46:24] + {22'd0, oldest_target0_carry};
    wire [22:0] oldest_target1_high = oldest_start[46:24] & {23{oldest_two_blocks}};

    // Load the head from the store, or straight from the write
    // Only the load enable depends on fetch_ready, which arrives late. The
    // choice between the store and the write uses registers alone.
    always @(posedge clock) begin
        if (head_free) begin
            head_start_q <= store_empty ? write_start : oldest_start;
            head_history_q <= store_empty ? write_history : oldest_history;
            head_source_q <= store_empty ? write_source : oldest_source;
            head_two_blocks_q <= store_empty ? write_two_blocks : oldest_two_blocks;
            head_block_end0_q <= store_empty ? write_block_end0 : oldest_block_end0;
            head_block_end1_q <= store_empty ? write_block_end1 : oldest_block_end1;
            head_target0_q <= store_empty ? write_target0 : {oldest_target0_high, oldest_target0_low};
            head_target1_q <= store_empty ? write_target1 : {oldest_target1_high, oldest_target1_low};
            head_slot_valid_q <= store_empty ? write_slot_valid : oldest_slot_valid;
            head_slot_block_q <= store_empty ? write_slot_block : oldest_slot_block;
            head_slot_end_q <= store_empty ? write_slot_end : oldest_slot_end;
            head_slot_kind_q <= store_empty ? write_slot_kind : oldest_slot_kind;
        end
    end

    // Drive the fetch port from the head, zero while not valid
    assign fetch_valid = fetch_valid_q;
    assign fetch_start_address = {head_start_q, 1'b0} & {48{fetch_valid_q}};
    assign fetch_history = head_history_q & {32{fetch_valid_q}};
    assign fetch_source = head_source_q & {2{fetch_valid_q}};
    assign fetch_two_blocks = head_two_blocks_q & fetch_valid_q;
    assign fetch_block_end0 = head_block_end0_q & {6{fetch_valid_q}};
    assign fetch_block_end1 = head_block_end1_q & {6{fetch_valid_q}};
    assign fetch_target0 = {head_target0_q, 1'b0} & {48{fetch_valid_q}};
    assign fetch_target1 = {head_target1_q, 1'b0} & {48{fetch_valid_q}};
    assign fetch_slot_valid = head_slot_valid_q & {3{fetch_valid_q}};
    assign fetch_slot_block = head_slot_block_q & {3{fetch_valid_q}};
    assign fetch_slot_end = head_slot_end_q & {18{fetch_valid_q}};
    assign fetch_slot_kind = head_slot_kind_q & {6{fetch_valid_q}};

endmodule
