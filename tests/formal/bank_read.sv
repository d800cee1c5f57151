// Bank 2 loop read proof wrappers

// The sweep requests no bank once it is done
// lookup_pair takes the sweep's outputs as free inputs with this relation.
module sweep_idle_check (
    input  wire       clock,
    input  wire       reset,
    input  wire [7:0] sweep_grant
);

    wire [7:0] sweep_request;
    wire       sweep_done;

    // The gates are tied as prove.sh ties them.
    trace_sweep sweep (
        .clock(clock), .core_clock(clock), .clock_enable(1'b1), .scan_enable(1'b0),
        .reset(reset), .sweep_request(sweep_request), .sweep_row(),
        .sweep_grant(sweep_grant), .sweep_done(sweep_done)
    );

    always @(*) begin
        assert (~sweep_done | (sweep_request == 8'd0));
    end

endmodule

// Original and mutant trace domains with the banks, the sweep and the fill
// unit cut out
// Each bank becomes its read register, one a side, which loads the bank's
// row on its enable. Both sides load the same free value: while every write
// is the same on both sides, so are the banks' contents, and two reads of
// one bank in one cycle are asserted to be of one row, so the value stands
// for the row each side reads; a read by one side alone may be of any row.
// The sweep's outputs are shared free inputs but for its requests, which are
// held at zero once it is done, as sweep_idle_check proves. The fill unit's
// outputs are shared free inputs, and what it is given is compared: the
// grants, and the read data of every bank but bank 2, which must be equal
// one cycle after the fill unit's grant of bank 2; engine_bank_pair proves
// that the fill engine reads bank 2 at no other time.
module lookup_pair (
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
    input  wire [7:0]    busy_sweep_request,
    input  wire [7:0]    sweep_row,
    input  wire          sweep_done,
    input  wire [7:0]    fill_read_request,
    input  wire [31:0]   fill_read_row,
    input  wire          fill_write_request,
    input  wire [2:0]    fill_write_bank,
    input  wire [7:0]    fill_write_row,
    input  wire [127:0]  fill_write_data,
    input  wire          fill_trace_built,
    input  wire          fill_trace_dropped,
    input  wire          fill_trace_write,
    input  wire [1023:0] read_value
);

    localparam OUTPUTS = 1 + 2 + 1 + 6 + 6 + 24 * 3 + 3 + 3 + 18 + 6 + 32 + 4 + 4;
    localparam GRANTS = 8 + 8 + 1;

    wire [7:0] sweep_request = sweep_done ? 8'd0 : busy_sweep_request;

    wire [OUTPUTS-1:0] original_outputs;
    wire [OUTPUTS-1:0] mutant_outputs;
    wire [GRANTS-1:0]  original_grants;
    wire [GRANTS-1:0]  mutant_grants;
    wire [7:0]         original_enable;
    wire [7:0]         mutant_enable;
    wire [7:0]         original_write;
    wire [7:0]         mutant_write;
    wire [63:0]        original_row;
    wire [63:0]        mutant_row;
    wire [1023:0]      original_write_data;
    wire [1023:0]      mutant_write_data;
    wire [1023:0]      original_fill_data;
    wire [1023:0]      mutant_fill_data;
    reg  [1023:0]      original_read_q;
    reg  [1023:0]      mutant_read_q;
    reg                bank2_granted_q;

    // Connect both domains to the same inputs, the gates as prove.sh ties them
    `define DOMAIN_PORTS(OUT, GRANT, EN, WR, ROW, WD, RD, FILL_RD) \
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
        .bank_enable(EN), .bank_write(WR), .bank_row(ROW), \
        .bank_write_data(WD), .bank_read_data(RD), \
        .\sweep.sweep_request (sweep_request), .\sweep.sweep_row (sweep_row), \
        .\sweep.sweep_done (sweep_done), .\sweep.sweep_grant (GRANT[7:0]), \
        .\sweep.clock (), .\sweep.core_clock (), .\sweep.clock_enable (), \
        .\sweep.scan_enable (), .\sweep.reset (), \
        .\fill.read_request (fill_read_request), .\fill.read_row (fill_read_row), \
        .\fill.write_request (fill_write_request), .\fill.write_bank (fill_write_bank), \
        .\fill.write_row (fill_write_row), .\fill.write_data (fill_write_data), \
        .\fill.trace_built (fill_trace_built), .\fill.trace_dropped (fill_trace_dropped), \
        .\fill.trace_write (fill_trace_write), \
        .\fill.read_grant (GRANT[15:8]), .\fill.write_grant (GRANT[16]), .\fill.read_data (FILL_RD), \
        .\fill.sweep_done (), .\fill.clock (), .\fill.core_clock (), .\fill.clock_enable (), \
        .\fill.scan_enable (), .\fill.reset (), .\fill.fill_enable (), .\fill.retire_valid (), \
        .\fill.retire_record ()

    domain_original original (
        `DOMAIN_PORTS(original_outputs, original_grants, original_enable, original_write, original_row,
                      original_write_data, original_read_q, original_fill_data)
    );

    domain_mutant mutant (
        `DOMAIN_PORTS(mutant_outputs, mutant_grants, mutant_enable, mutant_write, mutant_row,
                      mutant_write_data, mutant_read_q, mutant_fill_data)
    );

    `undef DOMAIN_PORTS

    // Load each side's read registers on its own enables
    integer i;

    always @(posedge clock) begin
        for (i = 0; i < 8; i = i + 1) begin
            if (original_enable[i]) begin
                original_read_q[128*i +: 128] <= read_value[128*i +: 128];
            end
            if (mutant_enable[i]) begin
                mutant_read_q[128*i +: 128] <= read_value[128*i +: 128];
            end
        end
        bank2_granted_q <= original_grants[10];
    end

    // Compare the writes and the rows of reads made by both sides
    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : bank
            always @(*) begin
                assert (original_write[b] == mutant_write[b]);
                assert (~original_write[b] | ((original_row[8*b +: 8] == mutant_row[8*b +: 8])
                        & (original_write_data[128*b +: 128] == mutant_write_data[128*b +: 128])));
                assert (~(original_enable[b] & mutant_enable[b])
                        | (original_row[8*b +: 8] == mutant_row[8*b +: 8]));
            end
        end
    endgenerate

    always @(*) begin
        assert (original_outputs == mutant_outputs);
        assert (original_grants == mutant_grants);
        assert (original_fill_data[255:0] == mutant_fill_data[255:0]);
        assert (original_fill_data[1023:384] == mutant_fill_data[1023:384]);
        assert (~bank2_granted_q | (original_fill_data[383:256] == mutant_fill_data[383:256]));
    end

endmodule

// The same fill engine twice, the second reading bank 2 as a free row but
// one cycle after a grant of bank 2, as lookup_pair allows; the loose run
// frees bank 2 in every cycle
module engine_bank_pair #(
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
    input  wire [127:0]  other_row,
    input  wire          write_grant
);

    localparam OUTPUTS = 1 + 8 + 32 + 1 + 3 + 8 + 128 + 1;

    reg                bank2_granted_q;
    wire [1023:0]      other_read_data;
    wire [OUTPUTS-1:0] original_outputs;
    wire [OUTPUTS-1:0] other_outputs;

    always @(posedge clock) begin
        bank2_granted_q <= read_grant[2];
    end

    wire free = LOOSE ? 1'b1 : ~bank2_granted_q;

    assign other_read_data = {read_data[1023:384], free ? other_row : read_data[383:256], read_data[255:0]};

    // The gates are tied as prove.sh ties them.
    `define ENGINE_PORTS(READ, OUT) \
        .clock(clock), .core_clock(clock), .clock_enable(1'b1), .scan_enable(1'b0), \
        .reset(reset), .sweep_done(sweep_done), .trace_valid(trace_valid), \
        .trace_start_low(trace_start_low), .trace_fields(trace_fields), .trace_way_index(trace_way_index), \
        .trace_way_valid(trace_way_valid), .trace_start_tag(trace_start_tag), .trace_path_tag(trace_path_tag), \
        .trace_done(OUT[0]), .read_request(OUT[8:1]), .read_row(OUT[40:9]), .read_grant(read_grant), \
        .read_data(READ), .write_request(OUT[41]), .write_bank(OUT[44:42]), .write_row(OUT[52:45]), \
        .write_data(OUT[180:53]), .write_grant(write_grant), .trace_write(OUT[181])

    fill_engine original (
        `ENGINE_PORTS(read_data, original_outputs)
    );

    fill_engine other (
        `ENGINE_PORTS(other_read_data, other_outputs)
    );

    `undef ENGINE_PORTS

    always @(*) begin
        assert (original_outputs == other_outputs);
    end

endmodule
