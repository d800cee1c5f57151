// Trace fill unit

module fill_unit (
    input  wire          clock,
    input  wire          core_clock,
    input  wire          clock_enable,
    input  wire          scan_enable,
    input  wire          reset,
    input  wire          fill_enable,
    input  wire [1:0]    retire_valid,
    input  wire [191:0]  retire_record,
    output wire [7:0]    read_request,
    output wire [31:0]   read_row,
    input  wire [7:0]    read_grant,
    input  wire [1023:0] read_data,
    output wire          write_request,
    output wire [2:0]    write_bank,
    output wire [7:0]    write_row,
    output wire [127:0]  write_data,
    input  wire          write_grant,
    input  wire          sweep_done,
    output wire          trace_built,
    output wire          trace_dropped,
    output wire          trace_write
);

    // Build whole traces from the retire stream
    wire        closed_valid;
    wire [46:0] closed_start;
    wire [31:0] closed_history;
    wire [90:0] closed_fields;

    trace_builder builder (
        .clock(clock),
        .reset(reset),
        .fill_enable(fill_enable),
        .retire_valid(retire_valid),
        .retire_record(retire_record),
        .trace_valid(closed_valid),
        .trace_start(closed_start),
        .trace_history(closed_history),
        .trace_fields(closed_fields)
    );

    // Hash each closed trace on its way into the queue
    // The queue then holds what the engine needs, so no hash sits behind the
    // queue read mux.
    wire [35:0] way_index;
    wire [3:0]  way_valid;
    wire [15:0] start_tag;
    wire [47:0] path_tag;

    // The fill unit has no use for the fallback index.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0]  fallback_index;
    /* verilator lint_on UNUSEDSIGNAL */

    index_hash hash (
        .start(closed_start),
        .history(closed_history),
        .way_index(way_index),
        .way_valid(way_valid),
        .start_tag(start_tag),
        .path_tag(path_tag),
        .fallback_index(fallback_index)
    );

    // Queue the traces for the table
    wire         head_valid;
    wire [196:0] head_entry;
    wire         head_done;

    fill_queue #(
        .WIDTH(197)
    ) queue (
        .clock(clock),
        .core_clock(core_clock),
        .clock_enable(clock_enable),
        .scan_enable(scan_enable),
        .reset(reset),
        .push(closed_valid),
        .push_entry({closed_fields, closed_start[1:0], path_tag, start_tag, way_valid, way_index}),
        .pop(head_done),
        .head_valid(head_valid),
        .head_entry(head_entry),
        .built(trace_built),
        .dropped(trace_dropped)
    );

    // Write the trace into the table
    fill_engine engine (
        .clock(clock),
        .core_clock(core_clock),
        .clock_enable(clock_enable),
        .scan_enable(scan_enable),
        .reset(reset),
        .sweep_done(sweep_done),
        .trace_valid(head_valid),
        .trace_way_index(head_entry[35:0]),
        .trace_way_valid(head_entry[39:36]),
        .trace_start_tag(head_entry[55:40]),
        .trace_path_tag(head_entry[103:56]),
        .trace_start_low(head_entry[105:104]),
        .trace_fields(head_entry[196:106]),
        .trace_done(head_done),
        .read_request(read_request),
        .read_row(read_row),
        .read_grant(read_grant),
        .read_data(read_data),
        .write_request(write_request),
        .write_bank(write_bank),
        .write_row(write_row),
        .write_data(write_data),
        .write_grant(write_grant),
        .trace_write(trace_write)
    );

endmodule
