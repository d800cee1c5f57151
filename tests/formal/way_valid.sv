// Way validity proof wrappers

// The fill unit with the engine cut out, its pins made ports
// Proves that every trace the queue offers the engine has all four ways
// valid, whatever the engine pops: the builder queues a trace only when the
// four valid bits of its history snapshot are set.
module queue_way_check (
    input  wire          clock,
    input  wire          reset,
    input  wire          fill_enable,
    input  wire [1:0]    retire_valid,
    input  wire [191:0]  retire_record,
    input  wire [7:0]    read_grant,
    input  wire [1023:0] read_data,
    input  wire          write_grant,
    input  wire          sweep_done,
    input  wire          trace_done,
    input  wire [7:0]    read_request,
    input  wire [31:0]   read_row,
    input  wire          write_request,
    input  wire [2:0]    write_bank,
    input  wire [7:0]    write_row,
    input  wire [127:0]  write_data,
    input  wire          trace_write
);

    wire       trace_valid;
    wire [3:0] trace_way_valid;

    // The gates are tied as prove.sh ties them.
    queue_front front (
        .clock(clock), .core_clock(clock), .clock_enable(1'b1), .scan_enable(1'b0),
        .reset(reset), .fill_enable(fill_enable), .retire_valid(retire_valid),
        .retire_record(retire_record), .read_request(), .read_row(), .read_grant(read_grant),
        .read_data(read_data), .write_request(), .write_bank(), .write_row(), .write_data(),
        .write_grant(write_grant), .sweep_done(sweep_done), .trace_built(), .trace_dropped(),
        .trace_write(),
        .\engine.clock (), .\engine.core_clock (), .\engine.clock_enable (),
        .\engine.scan_enable (), .\engine.reset (), .\engine.sweep_done (),
        .\engine.trace_valid (trace_valid), .\engine.trace_start_low (),
        .\engine.trace_fields (), .\engine.trace_way_index (),
        .\engine.trace_way_valid (trace_way_valid), .\engine.trace_start_tag (),
        .\engine.trace_path_tag (), .\engine.trace_done (trace_done),
        .\engine.read_request (read_request), .\engine.read_row (read_row),
        .\engine.read_grant (), .\engine.read_data (),
        .\engine.write_request (write_request), .\engine.write_bank (write_bank),
        .\engine.write_row (write_row), .\engine.write_data (write_data),
        .\engine.write_grant (), .\engine.trace_write (trace_write)
    );

    always @(*) begin
        assert (~trace_valid | (trace_way_valid == 4'b1111));
    end

endmodule

// Original and mutant fill engines on the same inputs, the queued trace free
// but for its way valid bits, which are all set while the trace is valid, as
// queue_way_check proves of the queue. The engine latches them only on a
// valid trace, so the bits given while it is not valid are left free.
module engine_way_pair (
    input  wire          clock,
    input  wire          reset,
    input  wire          sweep_done,
    input  wire          trace_valid,
    input  wire [1:0]    trace_start_low,
    input  wire [90:0]   trace_fields,
    input  wire [35:0]   trace_way_index,
    input  wire [3:0]    idle_way_valid,
    input  wire [15:0]   trace_start_tag,
    input  wire [47:0]   trace_path_tag,
    input  wire [7:0]    read_grant,
    input  wire [1023:0] read_data,
    input  wire          write_grant
);

    localparam OUTPUTS = 1 + 8 + 32 + 1 + 3 + 8 + 128 + 1;

    wire [3:0]         trace_way_valid = trace_valid ? 4'b1111 : idle_way_valid;
    wire [OUTPUTS-1:0] original_outputs;
    wire [OUTPUTS-1:0] mutant_outputs;

    // The gates are tied as prove.sh ties them.
    `define ENGINE_PORTS(OUT) \
        .clock(clock), .core_clock(clock), .clock_enable(1'b1), .scan_enable(1'b0), \
        .reset(reset), .sweep_done(sweep_done), .trace_valid(trace_valid), \
        .trace_start_low(trace_start_low), .trace_fields(trace_fields), .trace_way_index(trace_way_index), \
        .trace_way_valid(trace_way_valid), .trace_start_tag(trace_start_tag), .trace_path_tag(trace_path_tag), \
        .trace_done(OUT[0]), .read_request(OUT[8:1]), .read_row(OUT[40:9]), .read_grant(read_grant), \
        .read_data(read_data), .write_request(OUT[41]), .write_bank(OUT[44:42]), .write_row(OUT[52:45]), \
        .write_data(OUT[180:53]), .write_grant(write_grant), .trace_write(OUT[181])

    engine_original original (
        `ENGINE_PORTS(original_outputs)
    );

    engine_mutant mutant (
        `ENGINE_PORTS(mutant_outputs)
    );

    `undef ENGINE_PORTS

    always @(*) begin
        assert (original_outputs == mutant_outputs);
    end

endmodule
