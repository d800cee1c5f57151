// Sweep data bit 41 proof wrappers

// Relate two rows that may differ only in bit 41 of a row whose valid bit is clear
module sweep_bit_rows #(
    parameter LOOSE = 0
) (
    input  wire [127:0] row,
    input  wire         other_bit,
    output wire [127:0] other_row
);

    wire free = LOOSE ? 1'b1 : ~row[0];

    assign other_row = {row[127:42], free ? other_bit : row[41], row[40:0]};

endmodule

module sweep_bit_check (
    input  wire [127:0] row,
    input  wire [127:0] other_row,
    output wire         related
);

    assign related = (row[127:42] == other_row[127:42]) & (row[40:0] == other_row[40:0])
                   & (~row[0] | (row[41] == other_row[41]));

endmodule

// Two banks of the real macro model whose writes differ as above
module bank_pair #(
    parameter LOOSE = 0
) (
    input  wire         clock,
    input  wire         enable,
    input  wire         write,
    input  wire [7:0]   row,
    input  wire [127:0] write_data,
    input  wire         other_bit
);

    wire [127:0] other_write_data;
    wire [127:0] read_data;
    wire [127:0] other_read_data;
    wire         related;

    sweep_bit_rows #(
        .LOOSE(LOOSE)
    ) write_rows (
        .row(write_data),
        .other_bit(other_bit),
        .other_row(other_write_data)
    );

    trace_bank original (
        .clock(clock),
        .enable(enable),
        .write(write),
        .row(row),
        .write_data(write_data),
        .read_data(read_data)
    );

    trace_bank mutant (
        .clock(clock),
        .enable(enable),
        .write(write),
        .row(row),
        .write_data(other_write_data),
        .read_data(other_read_data)
    );

    sweep_bit_check read_rows (
        .row(read_data),
        .other_row(other_read_data),
        .related(related)
    );

    always @(*) begin
        assert (related);
    end

endmodule

// Original and mutant trace domains with the banks and the sweep cut out
// Each read of the mutant returns the original's row, with bit 41 free where
// the valid bit is clear, which the bank pair proof covers. Both domains share
// free sweep outputs, and the sweep grants that feed the sweep are compared.
module domain_pair #(
    parameter LOOSE = 0
) (
    input  wire          clock,
    input  wire          reset,
    input  wire          fill_enable,
    input  wire          loop_valid,
    input  wire [35:0]   loop_way_index,
    input  wire [3:0]    loop_way_valid,
    input  wire [15:0]   loop_start_tag,
    input  wire [47:0]   loop_path_tag,
    input  wire [4:0]    loop_start_low,
    input  wire [31:0]   loop_history,
    input  wire          redirect_valid,
    input  wire [35:0]   redirect_way_index,
    input  wire [3:0]    redirect_way_valid,
    input  wire [15:0]   redirect_start_tag,
    input  wire [47:0]   redirect_path_tag,
    input  wire [4:0]    redirect_start_low,
    input  wire [31:0]   redirect_history,
    input  wire [1:0]    retire_valid,
    input  wire [191:0]  retire_record,
    input  wire [7:0]    sweep_request,
    input  wire [7:0]    sweep_row,
    input  wire          sweep_done,
    input  wire [1023:0] read_data,
    input  wire [7:0]    other_bits
);

    localparam OUTPUTS = 1 + 2 + 1 + 6 + 6 + 24 * 3 + 3 + 3 + 18 + 6 + 32 + 4 + 4;
    localparam BANK_PINS = 8 + 8 + 64 + 8;

    wire [OUTPUTS-1:0]   original_outputs;
    wire [OUTPUTS-1:0]   mutant_outputs;
    wire [BANK_PINS-1:0] original_bank_pins;
    wire [BANK_PINS-1:0] mutant_bank_pins;
    wire [1023:0]        original_write_data;
    wire [1023:0]        mutant_write_data;
    wire [1023:0]        mutant_read_data;
    wire [7:0]           related;

    // Connect both domains to the same inputs, the gates as prove.sh ties them
    `define DOMAIN_PORTS(OUT, PINS, WRITE, READ) \
        .clock(clock), .core_clock(clock), .clock_enable(1'b1), .scan_enable(1'b0), \
        .reset(reset), .fill_enable(fill_enable), \
        .loop_valid(loop_valid), .loop_way_index(loop_way_index), .loop_way_valid(loop_way_valid), \
        .loop_start_tag(loop_start_tag), .loop_path_tag(loop_path_tag), \
        .loop_start_low(loop_start_low), .loop_history(loop_history), \
        .redirect_valid(redirect_valid), .redirect_way_index(redirect_way_index), \
        .redirect_way_valid(redirect_way_valid), .redirect_start_tag(redirect_start_tag), \
        .redirect_path_tag(redirect_path_tag), .redirect_start_low(redirect_start_low), \
        .redirect_history(redirect_history), .retire_valid(retire_valid), .retire_record(retire_record), \
        .hit_valid(OUT[0]), .hit_length(OUT[2:1]), .hit_two_blocks(OUT[3]), \
        .hit_block_end0(OUT[9:4]), .hit_block_end1(OUT[15:10]), \
        .hit_target0(OUT[39:16]), .hit_target1(OUT[63:40]), .hit_next_low(OUT[87:64]), \
        .hit_slot_valid(OUT[90:88]), .hit_slot_block(OUT[93:91]), .hit_slot_end(OUT[111:94]), \
        .hit_slot_kind(OUT[117:112]), .hit_next_history(OUT[149:118]), \
        .sweep_done(OUT[150]), .trace_built(OUT[151]), .trace_dropped(OUT[152]), \
        .trace_write(OUT[153]), .scan_out(OUT[157:154]), \
        .bank_enable(PINS[7:0]), .bank_write(PINS[15:8]), .bank_row(PINS[79:16]), \
        .bank_write_data(WRITE), .bank_read_data(READ), \
        .\sweep.sweep_request (sweep_request), .\sweep.sweep_row (sweep_row), \
        .\sweep.sweep_done (sweep_done), .\sweep.sweep_grant (PINS[87:80]), \
        .\sweep.clock (), .\sweep.core_clock (), .\sweep.clock_enable (), \
        .\sweep.scan_enable (), .\sweep.reset ()

    domain_original original (
        `DOMAIN_PORTS(original_outputs, original_bank_pins, original_write_data, read_data)
    );

    domain_mutant mutant (
        `DOMAIN_PORTS(mutant_outputs, mutant_bank_pins, mutant_write_data, mutant_read_data)
    );

    `undef DOMAIN_PORTS

    // Relate the rows of each bank
    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : bank
            sweep_bit_rows #(
                .LOOSE(LOOSE)
            ) read_rows (
                .row(read_data[128*b +: 128]),
                .other_bit(other_bits[b]),
                .other_row(mutant_read_data[128*b +: 128])
            );

            sweep_bit_check write_rows (
                .row(original_write_data[128*b +: 128]),
                .other_row(mutant_write_data[128*b +: 128]),
                .related(related[b])
            );
        end
    endgenerate

    always @(*) begin
        assert (original_outputs == mutant_outputs);
        assert (original_bank_pins == mutant_bank_pins);
        assert (&related);
    end

endmodule

// The same trace select twice, the second reading rows related as above
// Proves that no output reads bit 41 of a row whose valid bit is clear.
module select_pair #(
    parameter LOOSE = 0
) (
    input  wire          clock,
    input  wire          reset,
    input  wire [3:0]    way_active,
    input  wire [3:0]    parity,
    input  wire [15:0]   start_tag,
    input  wire [47:0]   path_tag,
    input  wire [4:0]    start_low,
    input  wire [31:0]   history,
    input  wire [1023:0] read_data,
    input  wire [7:0]    other_bits
);

    localparam OUTPUTS = 1 + 2 + 1 + 6 + 6 + 24 * 3 + 3 + 3 + 18 + 6 + 32;

    wire [1023:0]      other_read_data;
    wire [OUTPUTS-1:0] original_outputs;
    wire [OUTPUTS-1:0] other_outputs;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : bank
            sweep_bit_rows #(
                .LOOSE(LOOSE)
            ) read_rows (
                .row(read_data[128*b +: 128]),
                .other_bit(other_bits[b]),
                .other_row(other_read_data[128*b +: 128])
            );
        end
    endgenerate

    `define SELECT_PORTS(READ, OUT) \
        .clock(clock), .reset(reset), .way_active(way_active), .parity(parity), \
        .start_tag(start_tag), .path_tag(path_tag), .start_low(start_low), .history(history), \
        .read_data(READ), .hit_valid(OUT[0]), .hit_length(OUT[2:1]), .hit_two_blocks(OUT[3]), \
        .hit_block_end0(OUT[9:4]), .hit_block_end1(OUT[15:10]), \
        .hit_target0(OUT[39:16]), .hit_target1(OUT[63:40]), .hit_next_low(OUT[87:64]), \
        .hit_slot_valid(OUT[90:88]), .hit_slot_block(OUT[93:91]), .hit_slot_end(OUT[111:94]), \
        .hit_slot_kind(OUT[117:112]), .hit_next_history(OUT[149:118])

    trace_select original (
        `SELECT_PORTS(read_data, original_outputs)
    );

    trace_select other (
        `SELECT_PORTS(other_read_data, other_outputs)
    );

    `undef SELECT_PORTS

    always @(*) begin
        assert (original_outputs == other_outputs);
    end

endmodule

// The same fill unit twice, the second reading rows related as above
// Proves that the unit's outputs are equal and its written rows related.
module fill_pair #(
    parameter LOOSE = 0
) (
    input  wire          clock,
    input  wire          reset,
    input  wire          fill_enable,
    input  wire [1:0]    retire_valid,
    input  wire [191:0]  retire_record,
    input  wire [7:0]    read_grant,
    input  wire [1023:0] read_data,
    input  wire          write_grant,
    input  wire          sweep_done,
    input  wire [7:0]    other_bits
);

    localparam OUTPUTS = 8 + 32 + 1 + 3 + 8 + 1 + 1 + 1;

    wire [1023:0]      other_read_data;
    wire [OUTPUTS-1:0] original_outputs;
    wire [OUTPUTS-1:0] other_outputs;
    wire [127:0]       original_write_data;
    wire [127:0]       other_write_data;
    wire               related;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : bank
            sweep_bit_rows #(
                .LOOSE(LOOSE)
            ) read_rows (
                .row(read_data[128*b +: 128]),
                .other_bit(other_bits[b]),
                .other_row(other_read_data[128*b +: 128])
            );
        end
    endgenerate

    // The gates are tied as prove.sh ties them.
    `define FILL_PORTS(READ, OUT, WRITE) \
        .clock(clock), .core_clock(clock), .clock_enable(1'b1), .scan_enable(1'b0), \
        .reset(reset), .fill_enable(fill_enable), .retire_valid(retire_valid), \
        .retire_record(retire_record), .read_request(OUT[7:0]), .read_row(OUT[39:8]), \
        .read_grant(read_grant), .read_data(READ), .write_request(OUT[40]), .write_bank(OUT[43:41]), \
        .write_row(OUT[51:44]), .write_data(WRITE), .write_grant(write_grant), .sweep_done(sweep_done), \
        .trace_built(OUT[52]), .trace_dropped(OUT[53]), .trace_write(OUT[54])

    fill_unit original (
        `FILL_PORTS(read_data, original_outputs, original_write_data)
    );

    fill_unit other (
        `FILL_PORTS(other_read_data, other_outputs, other_write_data)
    );

    `undef FILL_PORTS

    sweep_bit_check write_rows (
        .row(original_write_data),
        .other_row(other_write_data),
        .related(related)
    );

    always @(*) begin
        assert (original_outputs == other_outputs);
        assert (related);
    end

endmodule

// Original and mutant bank arbiters on the same inputs, but for the fill
// write data, which the mutant takes related as above. Proves that every
// output is equal but the bank write data, whose rows are related as above.
module arbiter_pair (
    input  wire          redirect_lookup,
    input  wire [35:0]   redirect_way_index,
    input  wire [3:0]    redirect_way_valid,
    input  wire          loop_lookup,
    input  wire [35:0]   loop_way_index,
    input  wire [3:0]    loop_way_valid,
    input  wire [7:0]    sweep_request,
    input  wire [7:0]    sweep_row,
    input  wire [7:0]    read_request,
    input  wire [31:0]   read_row,
    input  wire          write_request,
    input  wire [2:0]    write_bank,
    input  wire [7:0]    write_row,
    input  wire [127:0]  write_data,
    input  wire          other_bit
);

    localparam OUTPUTS = 8 + 8 + 1 + 8 + 8 + 64;

    wire [127:0]       other_write_data;

    sweep_bit_rows fill_rows (
        .row(write_data),
        .other_bit(other_bit),
        .other_row(other_write_data)
    );

    wire [OUTPUTS-1:0] original_outputs;
    wire [OUTPUTS-1:0] mutant_outputs;
    wire [1023:0]      original_write_data;
    wire [1023:0]      mutant_write_data;
    wire [7:0]         related;

    `define ARBITER_PORTS(OUT, FILL, WRITE) \
        .redirect_lookup(redirect_lookup), .redirect_way_index(redirect_way_index), \
        .redirect_way_valid(redirect_way_valid), .loop_lookup(loop_lookup), \
        .loop_way_index(loop_way_index), .loop_way_valid(loop_way_valid), \
        .sweep_request(sweep_request), .sweep_row(sweep_row), .sweep_grant(OUT[7:0]), \
        .read_request(read_request), .read_row(read_row), .read_grant(OUT[15:8]), \
        .write_request(write_request), .write_bank(write_bank), .write_row(write_row), \
        .write_data(FILL), .write_grant(OUT[16]), .bank_enable(OUT[24:17]), \
        .bank_write(OUT[32:25]), .bank_row(OUT[96:33]), .bank_write_data(WRITE)

    arbiter_original original (
        `ARBITER_PORTS(original_outputs, write_data, original_write_data)
    );

    arbiter_mutant mutant (
        `ARBITER_PORTS(mutant_outputs, other_write_data, mutant_write_data)
    );

    `undef ARBITER_PORTS

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : bank
            sweep_bit_check write_rows (
                .row(original_write_data[128*b +: 128]),
                .other_row(mutant_write_data[128*b +: 128]),
                .related(related[b])
            );
        end
    endgenerate

    always @(*) begin
        assert (original_outputs == mutant_outputs);
        assert (&related);
    end

endmodule

// The same fill engine twice, the second reading rows related as above, with
// the queued trace free: a smaller model than the fill unit pair, since the
// engine alone reads the banks
module engine_pair #(
    parameter LOOSE = 0
) (
    input  wire          clock,
    input  wire          reset,
    input  wire          sweep_done,
    input  wire          trace_valid,
    input  wire [1:0]    trace_start_low,
    input  wire [90:0]   trace_fields,
    input  wire [35:0]   trace_way_index,
    input  wire [3:0]    trace_way_valid,
    input  wire [15:0]   trace_start_tag,
    input  wire [47:0]   trace_path_tag,
    input  wire [7:0]    read_grant,
    input  wire [1023:0] read_data,
    input  wire          write_grant,
    input  wire [7:0]    other_bits
);

    localparam OUTPUTS = 1 + 8 + 32 + 1 + 3 + 8 + 1;

    wire [1023:0]      other_read_data;
    wire [OUTPUTS-1:0] original_outputs;
    wire [OUTPUTS-1:0] other_outputs;
    wire [127:0]       original_write_data;
    wire [127:0]       other_write_data;
    wire               related;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : bank
            sweep_bit_rows #(
                .LOOSE(LOOSE)
            ) read_rows (
                .row(read_data[128*b +: 128]),
                .other_bit(other_bits[b]),
                .other_row(other_read_data[128*b +: 128])
            );
        end
    endgenerate

    // The gates are tied as prove.sh ties them.
    `define ENGINE_PORTS(READ, OUT, WRITE) \
        .clock(clock), .core_clock(clock), .clock_enable(1'b1), .scan_enable(1'b0), \
        .reset(reset), .sweep_done(sweep_done), .trace_valid(trace_valid), \
        .trace_start_low(trace_start_low), .trace_fields(trace_fields), .trace_way_index(trace_way_index), \
        .trace_way_valid(trace_way_valid), .trace_start_tag(trace_start_tag), .trace_path_tag(trace_path_tag), \
        .trace_done(OUT[0]), .read_request(OUT[8:1]), .read_row(OUT[40:9]), .read_grant(read_grant), \
        .read_data(READ), .write_request(OUT[41]), .write_bank(OUT[44:42]), .write_row(OUT[52:45]), \
        .write_data(WRITE), .write_grant(write_grant), .trace_write(OUT[53])

    fill_engine original (
        `ENGINE_PORTS(read_data, original_outputs, original_write_data)
    );

    fill_engine other (
        `ENGINE_PORTS(other_read_data, other_outputs, other_write_data)
    );

    `undef ENGINE_PORTS

    sweep_bit_check write_rows (
        .row(original_write_data),
        .other_row(other_write_data),
        .related(related)
    );

    always @(*) begin
        assert (original_outputs == other_outputs);
        assert (related);
    end

endmodule
