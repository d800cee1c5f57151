// Next-fetch predictor testbench

`timescale 1ns/1ps

module next_fetch_predictor_tb;

  // Register map
  localparam logic [11:0] ID_REGISTER = 12'h000;
  localparam logic [11:0] CONTROL_REGISTER = 12'h004;
  localparam logic [11:0] STATUS_REGISTER = 12'h008;
  localparam logic [11:0] CONFIG_REGISTER = 12'h00C;
  localparam logic [11:0] TRACE_PREDICTIONS = 12'h010;
  localparam logic [11:0] FALLBACK_PREDICT = 12'h014;
  localparam logic [11:0] SEQUENTIAL_PREDICT = 12'h018;
  localparam logic [11:0] REDIRECTS = 12'h01C;
  localparam logic [11:0] TRACES_BUILT = 12'h020;
  localparam logic [11:0] TRACES_DROPPED = 12'h024;
  localparam logic [11:0] TRACE_WRITES = 12'h028;
  localparam logic [11:0] FALLBACK_WRITES = 12'h02C;
  localparam logic [11:0] FALLBACK_DROPPED = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h4E465031;

  // Sources and programs
  localparam logic [1:0] SEQUENTIAL = 2'd0;
  localparam logic [1:0] FALLBACK = 2'd1;
  localparam logic [1:0] TRACE = 2'd2;
  localparam int WORKLOAD = 0;
  localparam int RETARGETED = 1;
  localparam int TAKEN = 2;
  localparam int PRESSURE = 3;
  localparam int SCRATCH = 4;
  localparam int PATHS = 5;

  // Case data sizes
  localparam int MAX_PROGRAMS = 8;
  localparam int MAX_RECORDS = 2048;
  localparam int MAX_BRANCHES = 256;
  localparam int MAX_POINTS = 256;
  localparam int MAX_PREDICTIONS = 8192;
  localparam int MAX_COUNTS = 8;
  localparam int MAX_FRESH = 8;

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 1.111;
  real ahb_period_ns = 2.222;
  int watchdog_cycles = 60000;
  int watchdog_override = 0;
  int steady_predictions = 2000;
  int isolated_training = 3000;
  int random_cycles = 25000;

  // Ports
  logic core_clk = 1'b0;
  logic core_reset_n = 1'b0;
  logic redirect_valid = 1'b0;
  logic [47:0] redirect_address = '0;
  logic [31:0] redirect_history = '0;
  logic fetch_valid;
  logic fetch_ready = 1'b0;
  logic [47:0] fetch_start_address;
  logic [31:0] fetch_history;
  logic [1:0] fetch_source;
  logic fetch_two_blocks;
  logic [5:0] fetch_block_end0;
  logic [5:0] fetch_block_end1;
  logic [47:0] fetch_target0;
  logic [47:0] fetch_target1;
  logic [2:0] fetch_slot_valid;
  logic [2:0] fetch_slot_block;
  logic [17:0] fetch_slot_end;
  logic [5:0] fetch_slot_kind;
  logic [1:0] retire_valid = '0;
  logic [191:0] retire_record = '0;
  logic ahb_clk = 1'b0;
  logic ahb_reset_n = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic power_isolate = 1'b0;
  logic power_good = 1'b1;
  logic scan_enable = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_aon_in = '0;
  logic [7:0] scan_aon_out;
  logic [3:0] scan_trace_in = '0;
  logic [3:0] scan_trace_out;

  next_fetch_predictor dut (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .redirect_valid(redirect_valid),
    .redirect_address(redirect_address),
    .redirect_history(redirect_history),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_start_address(fetch_start_address),
    .fetch_history(fetch_history),
    .fetch_source(fetch_source),
    .fetch_two_blocks(fetch_two_blocks),
    .fetch_block_end0(fetch_block_end0),
    .fetch_block_end1(fetch_block_end1),
    .fetch_target0(fetch_target0),
    .fetch_target1(fetch_target1),
    .fetch_slot_valid(fetch_slot_valid),
    .fetch_slot_block(fetch_slot_block),
    .fetch_slot_end(fetch_slot_end),
    .fetch_slot_kind(fetch_slot_kind),
    .retire_valid(retire_valid),
    .retire_record(retire_record),
    .ahb_clk(ahb_clk),
    .ahb_reset_n(ahb_reset_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .power_isolate(power_isolate),
    .power_good(power_good),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_aon_in(scan_aon_in),
    .scan_aon_out(scan_aon_out),
    .scan_trace_in(scan_trace_in),
    .scan_trace_out(scan_trace_out)
  );

  // Case data
  logic [143:0] program_word [0:MAX_PROGRAMS-1];
  logic [95:0] record_word [0:MAX_RECORDS-1];
  logic [247:0] branch_word [0:MAX_BRANCHES-1];
  logic [151:0] point_word [0:MAX_POINTS-1];
  logic [223:0] prediction_word [0:MAX_PREDICTIONS-1];
  logic [51:0] count_word [0:MAX_COUNTS-1];
  logic [67:0] fresh_word [0:MAX_FRESH-1];
  int program_count = 0;
  int point_count = 0;
  int count_count = 0;
  int fresh_count = 0;

  function automatic logic [47:0] program_entry(int p);
    return program_word[p][143:96];
  endfunction

  function automatic int record_offset(int p);
    return int'(program_word[p][95:80]);
  endfunction

  function automatic int record_count(int p);
    return int'(program_word[p][79:64]);
  endfunction

  function automatic int branch_offset(int p);
    return int'(program_word[p][63:48]);
  endfunction

  function automatic int branch_count(int p);
    return int'(program_word[p][47:32]);
  endfunction

  function automatic int training_traces(int p);
    return int'(program_word[p][31:16]);
  endfunction

  function automatic int period_iterations(int p);
    return int'(program_word[p][15:0]);
  endfunction

  function automatic int point_program(int i);
    return int'(point_word[i][151:148]);
  endfunction

  function automatic logic [3:0] point_category(int i);
    return point_word[i][147:144];
  endfunction

  function automatic logic [47:0] point_start(int i);
    return point_word[i][143:96];
  endfunction

  function automatic logic [31:0] point_history(int i);
    return point_word[i][95:64];
  endfunction

  function automatic int point_prefix(int i);
    return int'(point_word[i][63:48]);
  endfunction

  function automatic int point_period(int i);
    return int'(point_word[i][47:32]);
  endfunction

  function automatic int point_prefix_offset(int i);
    return int'(point_word[i][31:16]);
  endfunction

  function automatic int point_cycle_offset(int i);
    return int'(point_word[i][15:0]);
  endfunction

  function automatic logic [47:0] branch_end(int b);
    return branch_word[b][247:200];
  endfunction

  function automatic logic [1:0] branch_kind(int b);
    return branch_word[b][199:198];
  endfunction

  function automatic bit branch_can_fall(int b);
    return branch_word[b][197];
  endfunction

  function automatic bit branch_can_take(int b);
    return branch_word[b][196];
  endfunction

  function automatic bit branch_has_target(int b, logic [47:0] target);
    int count = int'(branch_word[b][195:192]);
    for (int i = 0; i < count && i < 4; i++)
      if (branch_word[b][191 - 48 * i -: 48] == target)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic load_cases();
    foreach (program_word[i]) program_word[i] = '1;
    foreach (point_word[i]) point_word[i] = '1;
    foreach (count_word[i]) count_word[i] = '1;
    foreach (fresh_word[i]) fresh_word[i] = '1;
    $readmemh("tests/cases/programs.hex", program_word);
    $readmemh("tests/cases/records.hex", record_word);
    $readmemh("tests/cases/branches.hex", branch_word);
    $readmemh("tests/cases/points.hex", point_word);
    $readmemh("tests/cases/predictions.hex", prediction_word);
    $readmemh("tests/cases/counts.hex", count_word);
    $readmemh("tests/cases/fresh.hex", fresh_word);
    while (program_count < MAX_PROGRAMS && program_word[program_count] !== '1) program_count++;
    while (point_count < MAX_POINTS && point_word[point_count] !== '1) point_count++;
    while (count_count < MAX_COUNTS && count_word[count_count] !== '1) count_count++;
    while (fresh_count < MAX_FRESH && fresh_word[fresh_count] !== '1) fresh_count++;
    $display("cases: %0d programs, %0d redirect points, %0d counter segments, %0d after a reset", program_count,
             point_count, count_count, fresh_count);
    if (program_count <= PATHS || point_count == 0 || fresh_count == 0) begin
      $display("BENCH FAIL case data missing; run from the project root");
      $finish;
    end
  endtask

  // Random numbers
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [47:0] random48();
    return {random32()[15:0], random32()};
  endfunction

  // Reporting
  int errors = 0;
  longint cycle = 0;
  longint ahb_cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("CHECK FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // Clocks
  bit clocks_running = 1'b0;
  event core_tick;
  event ahb_tick;

  task automatic start_clocks();
    real core_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    real core_low = period_ns - core_high;
    real ahb_high = $floor(ahb_period_ns * 500.0 + 0.5) / 1000.0;
    real ahb_low = ahb_period_ns - ahb_high;
    fork
      forever begin
        #(core_low) core_clk = 1'b1;
        #(core_high) core_clk = 1'b0;
      end
      begin
        #(0.377);
        forever begin
          #(ahb_low) ahb_clk = 1'b1;
          #(ahb_high) ahb_clk = 1'b0;
        end
      end
    join_none
    clocks_running = 1'b1;
  endtask

  // Core-side stimulus
  bit want_core_reset_n = 1'b0;
  bit want_isolate = 1'b0;
  bit want_power_good = 1'b1;
  bit want_test_mode = 1'b0;
  bit redirect_pending = 1'b0;
  logic [47:0] pending_address = '0;
  logic [31:0] pending_history = '0;
  int pending_point = -1;
  longint reset_assert_cycle = 0;
  longint reset_release_cycle = -1000;
  longint isolate_rise_cycle = -1;
  longint isolate_fall_cycle = -1;
  longint power_fall_cycle = -1;
  longint power_rise_cycle = -1;
  longint last_applied_redirect = -1;

  // Retire stream
  int retire_program = WORKLOAD;
  int retire_index = 0;
  int retire_density = 100;
  int retire_spacing = 0;
  int retire_wait = 0;
  bit retire_enabled = 1'b0;
  bit retire_stop_at_period = 1'b0;
  int retire_next_program = -1;
  int retire_remaining = -1;
  longint records_retired = 0;

  // Scripted retire slots, one per core cycle while no program retires
  // Each slot holds the two valid bits, then record 1 and record 0. A plain
  // vector stands in for a packed struct, which Icarus cannot queue.
  logic [193:0] retire_script [$];
  longint script_first_cycle = -1;

  // Fetch unit
  int ready_mode = 0;
  int ready_percent = 100;
  int ready_burst = 0;

  function automatic logic [95:0] next_record();
    logic [95:0] record = record_word[record_offset(retire_program) + retire_index];
    retire_index++;
    records_retired++;
    if (retire_remaining > 0)
      retire_remaining--;
    if (retire_index == record_count(retire_program)) begin
      retire_index = 0;
      if (retire_stop_at_period) begin
        retire_enabled = 1'b0;
        retire_stop_at_period = 1'b0;
      end
      if (retire_next_program >= 0) begin
        retire_program = retire_next_program;
        retire_next_program = -1;
      end
    end
    if (retire_remaining == 0)
      retire_enabled = 1'b0;
    return record;
  endfunction

  task automatic drive_retire();
    int wanted;
    logic [95:0] garbage0 = {random32(), random32(), random32()};
    logic [95:0] garbage1 = {random32(), random32(), random32()};
    retire_valid = 2'b00;
    retire_record = {garbage1, garbage0};
    if (!retire_enabled && retire_script.size() > 0) begin
      logic [193:0] slot = retire_script.pop_front();
      if (script_first_cycle < 0)
        script_first_cycle = cycle;
      retire_valid = slot[193:192];
      if (slot[192])
        retire_record[95:0] = slot[95:0];
      if (slot[193])
        retire_record[191:96] = slot[191:96];
      return;
    end
    if (!retire_enabled)
      return;
    if (retire_spacing > 0) begin
      wanted = retire_wait == 0 ? 1 : 0;
      retire_wait = retire_wait == 0 ? retire_spacing - 1 : retire_wait - 1;
    end else if (retire_density >= 100)
      wanted = 2;
    else
      wanted = (random_below(100) < retire_density ? 1 : 0) + (random_below(100) < retire_density ? 1 : 0);
    if (wanted == 2) begin
      retire_record[95:0] = next_record();
      retire_valid[0] = 1'b1;
      if (retire_enabled) begin
        retire_record[191:96] = next_record();
        retire_valid[1] = 1'b1;
      end
    end else if (wanted == 1) begin
      if (random32()[0]) begin
        retire_record[191:96] = next_record();
        retire_valid[1] = 1'b1;
      end else begin
        retire_record[95:0] = next_record();
        retire_valid[0] = 1'b1;
      end
    end
  endtask

  function automatic bit ready_value();
    case (ready_mode)
      0: return 1'b1;
      1: return 1'b0;
      2: return random_below(100) < ready_percent;
      default: begin
        if (ready_burst == 0)
          ready_burst = random_range(1, 24) * (random32()[0] ? 1 : -1);
        if (ready_burst > 0) begin
          ready_burst--;
          return 1'b1;
        end
        ready_burst++;
        return 1'b0;
      end
    endcase
  endfunction

  // Fetch port samples
  typedef struct packed {
    logic [1:0] source;
    logic two_blocks;
    logic [5:0] end0;
    logic [5:0] end1;
    logic [47:0] target0;
    logic [47:0] target1;
    logic [2:0] slot_valid;
    logic [2:0] slot_block;
    logic [17:0] slot_end;
    logic [5:0] slot_kind;
    logic [47:0] start;
    logic [31:0] history;
  } prediction_t;

  logic port_valid = 1'b0;
  prediction_t port = '0;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  bit previous_flush = 1'b0;
  prediction_t previous_port = '0;

  function automatic prediction_t sample_port();
    prediction_t value;
    value.source = fetch_source;
    value.two_blocks = fetch_two_blocks;
    value.end0 = fetch_block_end0;
    value.end1 = fetch_block_end1;
    value.target0 = fetch_target0;
    value.target1 = fetch_target1;
    value.slot_valid = fetch_slot_valid;
    value.slot_block = fetch_slot_block;
    value.slot_end = fetch_slot_end;
    value.slot_kind = fetch_slot_kind;
    value.start = fetch_start_address;
    value.history = fetch_history;
    return value;
  endfunction

  function automatic string describe(prediction_t p);
    return $sformatf("src %0d start %h hist %h two %0d ends %0d/%0d targets %h/%h slots v%b b%b e%h k%b",
                     p.source, p.start, p.history, p.two_blocks, p.end0, p.end1, p.target0, p.target1,
                     p.slot_valid, p.slot_block, p.slot_end, p.slot_kind);
  endfunction

  // Monitor state
  bit started = 1'b0;
  bit port_checks = 1'b0;
  bit unknown_checks = 1'b1;
  bit exact_latency = 1'b1;
  longint redirect_cycle = -1;
  logic [47:0] redirect_start = '0;
  logic [31:0] redirect_snapshot = '0;
  bit path_first = 1'b0;
  logic [47:0] path_next_address = '0;
  logic [31:0] path_next_history = '0;
  longint redirects_taken = 0;
  longint redirects_since_reset = 0;
  longint first_latency = -1;
  int latency_samples = 0;
  int redirect_phase_count [0:1];

  // Legality: programs whose traces and fallback entries are allowed
  int trace_programs = 0;
  int fallback_programs = 0;

  // Expected predictions of the active path
  int expect_point = -1;
  int armed_point = -1;
  int expect_index = 0;
  longint exact_checked = 0;

  // Source windows at the fetch port
  longint trace_forbidden_from = 64'h7FFF_FFFF_FFFF_FFFF;
  longint trace_forbidden_until = 0;
  longint fallback_forbidden_from = 64'h7FFF_FFFF_FFFF_FFFF;
  longint fallback_forbidden_until = 0;

  // Transfer statistics
  longint transfers = 0;
  longint source_transfers [0:3];
  longint last_trace_cycle = -1;
  longint last_transfer_cycle = -1;
  longint last_head_cycle = -1;
  bit measure_rate = 1'b0;
  longint rate_first = -1;
  longint rate_last = -1;
  longint rate_count = 0;
  bit rate_gap_checks = 1'b0;

  initial begin
    foreach (source_transfers[i]) source_transfers[i] = 0;
    foreach (redirect_phase_count[i]) redirect_phase_count[i] = 0;
  end

  function automatic logic [31:0] shift_history(logic [31:0] history, logic [1:0] kind, logic [47:0] address);
    if (kind == 2'b10)
      return history;
    return {history[23:0], 1'b1, kind == 2'b11, kind != 2'b00, address[5:1]};
  endfunction

  function automatic logic [47:0] next_address(prediction_t p);
    return p.two_blocks ? p.target1 : p.target0;
  endfunction

  function automatic logic [31:0] history_after(prediction_t p);
    logic [31:0] history = p.history;
    case (p.source)
      FALLBACK: history = shift_history(history, p.slot_kind[1:0], p.target0);
      TRACE: begin
        for (int i = 0; i < 3; i++) begin
          logic block = p.slot_block[i];
          logic [1:0] kind = p.slot_kind[2 * i +: 2];
          logic [5:0] offset = p.slot_end[6 * i +: 6];
          logic [47:0] address;
          if (!p.slot_valid[i])
            continue;
          if (kind != 2'b00)
            address = block ? p.target1 : p.target0;
          else
            address = (block ? p.target0 : p.start) + {41'd0, offset, 1'b0};
          history = shift_history(history, kind, address);
        end
      end
      default: ;
    endcase
    return history;
  endfunction

  // Return the first static branch of program p that ends after address
  function automatic int branch_after(int p, logic [47:0] address);
    for (int b = branch_offset(p); b < branch_offset(p) + branch_count(p); b++)
      if (branch_end(b) > address)
        return b;
    return -1;
  endfunction

  function automatic bit kind_allowed(int b, logic [1:0] kind);
    case (branch_kind(b))
      2'b00: return (kind == 2'b00 && branch_can_fall(b)) || (kind == 2'b01 && branch_can_take(b));
      2'b10: return kind == 2'b10;
      default: return kind == 2'b11;
    endcase
  endfunction

  function automatic bit block_start_of(int p, logic [47:0] address);
    if (address == program_entry(p))
      return 1'b1;
    for (int b = branch_offset(p); b < branch_offset(p) + branch_count(p); b++)
      if (branch_can_take(b) && branch_has_target(b, address))
        return 1'b1;
    return 1'b0;
  endfunction

  // Check a trace prediction against the static branches of program p
  function automatic string trace_path_problem(int p, prediction_t t);
    logic [47:0] block_start = t.start;
    int block = 0;
    int taken = 0;
    int slots = 0;
    bit last_taken = 1'b0;
    int b = branch_after(p, t.start);
    int last_branch = -1;
    logic [5:0] ends [0:1];
    ends[0] = 0;
    ends[1] = 0;
    for (int i = 0; i < 3; i++) begin
      logic [5:0] offset = t.slot_end[6 * i +: 6];
      logic [1:0] kind = t.slot_kind[2 * i +: 2];
      if (!t.slot_valid[i])
        break;
      slots++;
      if (taken == 2)
        return $sformatf("slot %0d follows the second taken branch", i);
      if (int'(t.slot_block[i]) != block) begin
        if (!last_taken || t.slot_block[i] != 1'b1)
          return $sformatf("slot %0d changes block without a taken branch", i);
        block = 1;
        block_start = t.target0;
        b = branch_after(p, block_start);
      end else if (last_taken) begin
        return $sformatf("slot %0d stays in the block of a taken branch", i);
      end
      if (offset == 0)
        return $sformatf("slot %0d end offset zero", i);
      if (b < 0 || branch_end(b) != block_start + {41'd0, offset, 1'b0})
        return $sformatf("slot %0d ends at %h, not at the next branch", i, block_start + {41'd0, offset, 1'b0});
      if (!kind_allowed(b, kind))
        return $sformatf("slot %0d kind %b is not a behaviour of the branch at %h", i, kind, branch_end(b));
      last_taken = kind != 2'b00;
      ends[block] = offset;
      last_branch = b;
      if (last_taken) begin
        taken++;
        if (!branch_has_target(b, block ? t.target1 : t.target0))
          return $sformatf("slot %0d target %h is not a target of the branch at %h", i,
                           block ? t.target1 : t.target0, branch_end(b));
      end else begin
        b = b + 1 < branch_offset(p) + branch_count(p) ? b + 1 : -1;
      end
    end
    if (slots == 0 || (t.slot_valid != 3'b011 && t.slot_valid != 3'b111))
      return $sformatf("slot valid %b", t.slot_valid);
    if (!(taken == 2 || slots == 3))
      return $sformatf("trace of %0d slots with %0d taken does not close", slots, taken);
    if (!last_taken && (block ? t.target1 : t.target0) != branch_end(last_branch))
      return "closing not-taken branch does not give the next address";
    if (t.two_blocks != (block == 1))
      return "two_blocks does not match the slot blocks";
    if (t.end0 != ends[0] || t.end1 != ends[1])
      return "block end offsets do not match the last slots";
    if (!t.two_blocks && t.target1 != 0)
      return "target1 nonzero with one block";
    if (t.target0[47:25] != t.start[47:25] || (t.two_blocks && t.target1[47:25] != t.start[47:25]))
      return "a target leaves the start address's bits 47:25";
    for (int i = slots; i < 3; i++)
      if (t.slot_block[i] || t.slot_end[6 * i +: 6] != 0 || t.slot_kind[2 * i +: 2] != 0)
        return $sformatf("unused slot %0d is not zero", i);
    return "";
  endfunction

  // Check a fallback prediction against the static branches of program p
  function automatic string fallback_path_problem(int p, prediction_t f);
    logic [47:0] branch_address = f.start + {41'd0, f.end0, 1'b0};
    int b = branch_after(p, f.start);
    if (!block_start_of(p, f.start))
      return "start is not a block start of the program";
    while (b >= 0 && branch_end(b) < branch_address) begin
      if (!branch_can_fall(b))
        return $sformatf("the branch at %h cannot fall through", branch_end(b));
      b = b + 1 < branch_offset(p) + branch_count(p) ? b + 1 : -1;
    end
    if (b < 0 || branch_end(b) != branch_address)
      return $sformatf("no branch ends at %h", branch_address);
    if (f.slot_kind[1:0] == 2'b00 || !kind_allowed(b, f.slot_kind[1:0]))
      return $sformatf("kind %b is not a taken behaviour of the branch", f.slot_kind[1:0]);
    if (!branch_has_target(b, f.target0))
      return $sformatf("target %h is not a target of the branch at %h", f.target0, branch_end(b));
    return "";
  endfunction

  function automatic void check_format(prediction_t p);
    case (p.source)
      SEQUENTIAL: begin
        if (p.end0 != 6'd32 - {1'b0, p.start[5:1]} || p.target0 != {p.start[47:6] + 42'd1, 6'd0}
            || p.target1 != 0 || p.end1 != 0 || p.two_blocks || p.slot_valid != 0 || p.slot_block != 0
            || p.slot_end != 0 || p.slot_kind != 0)
          fail({"sequential prediction format: ", describe(p)});
      end
      FALLBACK: begin
        if (p.slot_valid != 3'b001 || p.slot_block != 0 || p.slot_end[5:0] != p.end0 || p.slot_end[17:6] != 0
            || p.slot_kind[5:2] != 0 || p.slot_kind[1:0] == 2'b00 || p.two_blocks || p.end1 != 0
            || p.target1 != 0 || p.end0 == 0 || p.target0[47:25] != p.start[47:25] || p.target0[0])
          fail({"fallback prediction format: ", describe(p)});
      end
      TRACE: ;
      default: fail({"fetch_source 3: ", describe(p)});
    endcase
    if (p.start[0])
      fail({"start address bit 0 set: ", describe(p)});
  endfunction

  function automatic void check_legality(prediction_t p);
    string problem;
    int allowed;
    string first;
    if (p.source == SEQUENTIAL)
      return;
    allowed = p.source == TRACE ? trace_programs : fallback_programs;
    if (allowed == 0)
      return;
    first = "";
    for (int q = 0; q < program_count; q++) begin
      if (!allowed[q])
        continue;
      problem = p.source == TRACE ? trace_path_problem(q, p) : fallback_path_problem(q, p);
      if (problem == "")
        return;
      if (first == "")
        first = problem;
    end
    fail({p.source == TRACE ? "trace" : "fallback", " prediction is no path of the program (", first, "): ",
          describe(p)});
  endfunction

  function automatic prediction_t expected_prediction(int point, int index);
    int prefix = point_prefix(point);
    int position;
    if (index < prefix)
      position = point_prefix_offset(point) + index;
    else
      position = point_cycle_offset(point) + (index - prefix) % point_period(point);
    return prediction_t'(prediction_word[position][220:0]);
  endfunction

  function automatic void transfer();
    prediction_t p = port;
    transfers++;
    source_transfers[p.source]++;
    last_transfer_cycle = cycle;
    check_format(p);
    if (path_first) begin
      if (p.start != redirect_start || p.history != redirect_snapshot)
        fail($sformatf("first transfer after the redirect carries %h/%h, not %h/%h", p.start, p.history,
                       redirect_start, redirect_snapshot));
      path_first = 1'b0;
    end else begin
      if (p.start != path_next_address)
        fail($sformatf("chain broken: start %h, previous next address %h", p.start, path_next_address));
      if (p.history != path_next_history)
        fail($sformatf("history chain broken: %h, expected %h after the previous prediction", p.history,
                       path_next_history));
    end
    path_next_address = next_address(p);
    path_next_history = history_after(p);
    check_legality(p);
    if (p.source == TRACE && cycle >= trace_forbidden_from && cycle < trace_forbidden_until)
      fail({"trace prediction while trace predictions are shut off: ", describe(p)});
    if (p.source == FALLBACK && cycle >= fallback_forbidden_from && cycle < fallback_forbidden_until)
      fail({"fallback prediction while fallback predictions are shut off: ", describe(p)});
    if (expect_point >= 0) begin
      prediction_t want = expected_prediction(expect_point, expect_index);
      if (p != want) begin
        fail($sformatf("prediction %0d after the redirect to point %0d differs", expect_index, expect_point));
        $display("    got      %s", describe(p));
        $display("    expected %s", describe(want));
        expect_point = -1;
      end else begin
        exact_checked++;
        expect_index++;
      end
    end
    if (p.source == TRACE) begin
      if (measure_rate) begin
        if (rate_gap_checks && rate_last >= 0 && cycle - rate_last != 2)
          fail($sformatf("trace predictions %0d cycles apart in steady state", cycle - rate_last));
        if (rate_first < 0)
          rate_first = cycle;
        rate_last = cycle;
        rate_count++;
      end
      last_trace_cycle = cycle;
    end
  endfunction

  // Sample outputs, drive inputs and check in each core cycle
  task automatic core_step();
    bit applied_redirect = 1'b0;
    bit redirect_taken;
    bit core_up;
    logic held_valid;
    cycle++;
    port_valid = fetch_valid;
    port = sample_port();

    if (core_reset_n != want_core_reset_n) begin
      if (want_core_reset_n)
        reset_release_cycle = cycle;
      else
        reset_assert_cycle = cycle;
    end
    core_reset_n = want_core_reset_n;
    if (power_isolate != want_isolate) begin
      if (want_isolate)
        isolate_rise_cycle = cycle;
      else
        isolate_fall_cycle = cycle;
    end
    power_isolate = want_isolate;
    if (power_good != want_power_good) begin
      if (want_power_good)
        power_rise_cycle = cycle;
      else
        power_fall_cycle = cycle;
    end
    power_good = want_power_good;
    test_mode = want_test_mode;

    core_up = core_reset_n && cycle >= reset_release_cycle + 2;
    if (redirect_pending) begin
      redirect_valid = 1'b1;
      redirect_address = pending_address;
      redirect_history = pending_history;
      redirect_pending = 1'b0;
      applied_redirect = 1'b1;
      last_applied_redirect = cycle;
      if (!core_reset_n && cycle < reset_assert_cycle + 3)
        fail("bench: redirect placed where the core reset may or may not have acted");
    end else begin
      redirect_valid = 1'b0;
      redirect_address = random48();
      redirect_history = random32();
    end
    redirect_taken = applied_redirect && core_up;
    drive_retire();
    fetch_ready = ready_value();

    // Check that fetch_valid does not follow fetch_ready
    #(0.001);
    held_valid = fetch_valid;
    if (held_valid !== port_valid)
      fail("fetch_valid changed with fetch_ready in the same cycle");

    if (!core_reset_n || cycle < reset_release_cycle + 3) begin
      if (cycle >= reset_assert_cycle + 3 || reset_assert_cycle < 0) begin
        started = 1'b0;
        redirect_cycle = -1;
        expect_point = -1;
        redirects_since_reset = 0;
      end
    end
    monitor(redirect_taken);
  endtask

  function automatic void monitor(bit redirect_taken);
    bit settled = port_checks && (core_reset_n ? 1'b1 : cycle >= reset_assert_cycle + 3);
    if (settled && unknown_checks
        && ($isunknown(port_valid) || $isunknown(port) || $isunknown(scan_aon_out) || $isunknown(scan_trace_out)))
      fail("fetch port or scan output unknown");
    if (settled && port_valid !== 1'b1 && port != 0)
      fail({"fetch fields nonzero while fetch_valid is low: ", describe(port)});
    if (settled && !started && port_valid)
      fail({"fetch_valid before the first redirect since reset: ", describe(port)});
    if (settled && started && redirect_cycle >= 0) begin
      longint age = cycle - redirect_cycle;
      if (age >= 1 && age <= 3 && port_valid)
        fail($sformatf("fetch_valid %0d cycles after a redirect", age));
      if (age == 4) begin
        if (!port_valid)
          fail("no prediction 4 cycles after the redirect");
        else if (port.start != redirect_start || port.history != redirect_snapshot)
          fail($sformatf("prediction 4 cycles after the redirect is %h/%h, not %h/%h", port.start, port.history,
                         redirect_start, redirect_snapshot));
      end
    end
    if (settled && started && redirect_cycle >= 0 && cycle > redirect_cycle && cycle <= redirect_cycle + 12
        && first_latency < 0 && port_valid) begin
      first_latency = cycle - redirect_cycle;
    end
    if (settled && previous_valid && !previous_ready && !previous_flush) begin
      if (!port_valid || port != previous_port)
        fail({"an offered prediction changed or vanished before it was taken: ", describe(previous_port)});
    end
    if (port_valid && (port != previous_port || !previous_valid || previous_ready))
      last_head_cycle = cycle;
    if (settled && started && port_valid && fetch_ready)
      transfer();
    if (redirect_taken) begin
      redirects_taken++;
      redirects_since_reset++;
      if (last_head_cycle >= 0)
        redirect_phase_count[(cycle - last_head_cycle) % 2]++;
      redirect_cycle = cycle;
      redirect_start = redirect_address;
      redirect_snapshot = redirect_history;
      started = 1'b1;
      path_first = 1'b1;
      expect_point = armed_point;
      armed_point = -1;
      expect_index = 0;
    end
    previous_valid = port_valid;
    previous_ready = fetch_ready;
    previous_flush = redirect_taken || !core_reset_n;
    previous_port = port;
  endfunction

  initial begin
    wait (clocks_running);
    forever begin
      @(posedge core_clk);
      #(period_ns / 8.0);
      core_step();
      -> core_tick;
    end
  end

  // Core-side tasks
  task automatic wait_cycles(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic redirect_to(logic [47:0] address, logic [31:0] history, int point = -1);
    redirect_pending = 1'b1;
    pending_address = address;
    pending_history = history;
    armed_point = point >= 0 && point_period(point) > 0 ? point : -1;
    @(core_tick);
  endtask

  task automatic redirect_to_point(int point);
    redirect_to(point_start(point), point_history(point), point);
  endtask

  function automatic int find_point(int program_index, logic [3:0] category, int skip = 0);
    for (int i = 0; i < point_count; i++)
      if (point_program(i) == program_index && (point_category(i) & category) == category) begin
        if (skip == 0)
          return i;
        skip--;
      end
    return -1;
  endfunction

  function automatic int random_point(int program_index);
    int found = 0;
    int pick;
    for (int i = 0; i < point_count; i++)
      if (point_program(i) == program_index)
        found++;
    pick = random_below(found);
    for (int i = 0; i < point_count; i++)
      if (point_program(i) == program_index) begin
        if (pick == 0)
          return i;
        pick--;
      end
    return -1;
  endfunction

  task automatic retire_start(int program_index, int density);
    retire_program = program_index;
    retire_index = 0;
    retire_density = density;
    retire_remaining = -1;
    retire_stop_at_period = 1'b0;
    retire_next_program = -1;
    retire_enabled = 1'b1;
  endtask

  task automatic retire_stop();
    retire_stop_at_period = 1'b1;
    while (retire_enabled)
      @(core_tick);
  endtask

  task automatic set_ready(int mode, int percent = 100);
    ready_mode = mode;
    ready_percent = percent;
    ready_burst = 0;
  endtask

  task automatic wait_transfers(longint count, int limit);
    longint target = transfers + count;
    int waited = 0;
    while (transfers < target && waited < limit) begin
      @(core_tick);
      waited++;
    end
    if (transfers < target)
      fail($sformatf("only %0d of %0d transfers within %0d cycles", count - (target - transfers), count, limit));
  endtask

  // AHB master and monitor
  bit ahb_request = 1'b0;
  logic [11:0] request_address = '0;
  logic request_write = 1'b0;
  logic [2:0] request_size = 3'b010;
  logic [1:0] request_trans = 2'b10;
  logic [31:0] request_data = '0;
  bit request_during_reset = 1'b0;
  bit ahb_done = 1'b0;
  bit ahb_aborted = 1'b0;
  logic [31:0] response_data = '0;
  bit response_error = 1'b0;
  int ahb_state = 0;
  bit data_write = 1'b0;
  bit data_transfer = 1'b0;
  bit error_first = 1'b0;
  bit read_wait_data = 1'b0;
  logic [31:0] data_write_value = '0;
  bit address_now = 1'b0;
  bit ahb_reset_seen = 1'b0;
  int ahb_reset_slots = 0;
  longint ahb_release_cycle = -1000;
  bit ahb_checks = 1'b0;
  int wait_states = 0;
  bit drop_at_bridge_reset = 1'b0;
  bit reset_low_before = 1'b0;

  assign ahb_hready = ahb_state == 2 ? ahb_hreadyout : 1'b1;

  task automatic ahb_step();
    logic readyout = ahb_hreadyout;
    logic resp = ahb_hresp;
    logic [31:0] rdata = ahb_hrdata;
    bit bridge_settled;
    bit bridge_reset_next = reset_low_before;
    ahb_cycle++;
    if (!ahb_reset_n)
      ahb_reset_seen = 1'b1;
    ahb_reset_slots = ahb_reset_n ? 0 : ahb_reset_slots + 1;
    reset_low_before = !ahb_reset_n;
    bridge_settled = ahb_checks && ahb_reset_n && ahb_cycle >= ahb_release_cycle + 3;

    if (address_now) begin
      address_now = 1'b0;
      ahb_state = data_transfer ? 2 : 3;
      error_first = 1'b0;
      read_wait_data = 1'b0;
      wait_states = 0;
    end

    // Abandon a transfer once the reset has passed the bridge's synchronizer, as a master would
    // With drop_at_bridge_reset the master drops it one edge after it samples
    // ahb_reset_n low, so the bus is idle at the bridge's first reset edge.
    if ((ahb_reset_slots >= 3 || (drop_at_bridge_reset && bridge_reset_next)) && ahb_state != 0
        && !request_during_reset) begin
      ahb_state = 0;
      ahb_aborted = 1'b1;
      ahb_done = 1'b1;
    end

    case (ahb_state)
      2: begin
        if (resp && !readyout) begin
          error_first = 1'b1;
          if (rdata != 0)
            fail($sformatf("AHB hrdata %h during an ERROR response", rdata));
        end else if (resp && readyout) begin
          if (!error_first)
            fail("AHB ERROR response without its first cycle");
          if (rdata != 0)
            fail($sformatf("AHB hrdata %h during an ERROR response", rdata));
          if (read_wait_data)
            fail("AHB hrdata nonzero in the wait states of a read that ended in ERROR");
          response_error = 1'b1;
          response_data = 0;
          ahb_state = 0;
          ahb_done = 1'b1;
        end else begin
          if (error_first)
            fail("AHB ERROR response not held for its second cycle");
          if (data_write && rdata != 0)
            fail($sformatf("AHB hrdata %h during a write data phase", rdata));
          if (!data_write && !readyout && rdata != 0)
            read_wait_data = 1'b1;
          if (readyout) begin
            response_error = 1'b0;
            response_data = data_write ? 32'd0 : rdata;
            ahb_state = 0;
            ahb_done = 1'b1;
          end else begin
            wait_states++;
          end
        end
      end
      3: begin
        if (bridge_settled && (!readyout || resp || rdata != 0))
          fail($sformatf("IDLE or BUSY transfer not answered with a zero-wait OKAY (ready %b resp %b data %h)",
                         readyout, resp, rdata));
        response_error = resp;
        response_data = rdata;
        ahb_state = 0;
        ahb_done = 1'b1;
      end
      default: begin
        if (bridge_settled && (!readyout || resp || rdata != 0))
          fail($sformatf("AHB outputs without a transfer: ready %b resp %b data %h", readyout, resp, rdata));
      end
    endcase

    // Drive this cycle's bus
    if (ahb_state == 0 && !address_now && ahb_request && (ahb_reset_n || request_during_reset)) begin
      ahb_request = 1'b0;
      ahb_hsel = 1'b1;
      ahb_haddr = request_address;
      ahb_htrans = request_trans;
      ahb_hwrite = request_write;
      ahb_hsize = request_size;
      address_now = 1'b1;
      data_transfer = request_trans[1];
      data_write = request_write;
      data_write_value = request_data;
    end else begin
      ahb_hsel = random32()[0];
      ahb_haddr = random32()[11:0];
      ahb_htrans = 2'b00;
      ahb_hwrite = random32()[0];
      ahb_hsize = random32()[2:0];
    end
    ahb_hwdata = ahb_state == 2 && data_write ? data_write_value : random32();
  endtask

  initial begin
    wait (clocks_running);
    forever begin
      @(posedge ahb_clk);
      #(ahb_period_ns / 8.0);
      ahb_step();
      -> ahb_tick;
    end
  end

  task automatic ahb_access(input logic [11:0] address, input bit write, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error,
                            input logic [2:0] size = 3'b010, input logic [1:0] trans = 2'b10);
    int waited = 0;
    request_address = address;
    request_write = write;
    request_data = data;
    request_size = size;
    request_trans = trans;
    ahb_done = 1'b0;
    ahb_aborted = 1'b0;
    ahb_request = 1'b1;
    while (!ahb_done && waited < 400) begin
      @(ahb_tick);
      waited++;
    end
    if (!ahb_done) begin
      fail($sformatf("AHB access to %h did not finish within 400 cycles", address));
      ahb_request = 1'b0;
      ahb_state = 0;
    end
    read_data = response_data;
    error = response_error;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit error;
    ahb_access(address, 1'b0, 32'd0, value, error);
    if (error || ahb_aborted)
      fail($sformatf("read of register %h answered ERROR", address));
    else if (wait_states == 0)
      fail($sformatf("read of register %h answered without wait states", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit error;
    ahb_access(address, 1'b1, value, ignored, error);
    if (error || ahb_aborted)
      fail($sformatf("write of register %h answered ERROR", address));
    else if (wait_states == 0)
      fail($sformatf("write of register %h answered without wait states", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                                 input string what);
    logic [31:0] got;
    read_register(address, got);
    if ((got & mask) != (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, got, value, mask));
  endtask

  task automatic expect_error(input logic [11:0] address, input bit write, input logic [2:0] size,
                              input string what);
    logic [31:0] got;
    bit error;
    ahb_access(address, write, random32(), got, error, size);
    if (!error)
      fail($sformatf("%s: access to %h size %b answered OKAY", what, address, size));
  endtask

  // Prediction counters
  typedef struct {
    logic [31:0] trace;
    logic [31:0] fallback;
    logic [31:0] sequential;
  } counts_t;

  task automatic read_prediction_counters(output counts_t value);
    read_register(TRACE_PREDICTIONS, value.trace);
    read_register(FALLBACK_PREDICT, value.fallback);
    read_register(SEQUENTIAL_PREDICT, value.sequential);
  endtask

  task automatic clear_prediction_counters();
    write_register(TRACE_PREDICTIONS, 0);
    write_register(FALLBACK_PREDICT, 0);
    write_register(SEQUENTIAL_PREDICT, 0);
  endtask

  // Common sequences
  int ftq_depth = 16;

  task automatic reset_both(int program_index, int density);
    want_core_reset_n = 1'b0;
    ahb_reset_n = 1'b0;
    retire_enabled = 1'b0;
    wait_cycles(8);
    @(ahb_tick);
    ahb_reset_n = 1'b1;
    ahb_release_cycle = ahb_cycle;
    want_core_reset_n = 1'b1;
    @(core_tick);
    port_checks = 1'b1;
    ahb_checks = 1'b1;
    wait_cycles(16);
    if (program_index >= 0)
      retire_start(program_index, density);
  endtask

  task automatic wait_status(logic [31:0] value, logic [31:0] mask, int limit, string what);
    logic [31:0] status = 0;
    longint begin_cycle = cycle;
    while (cycle < begin_cycle + limit) begin
      read_register(STATUS_REGISTER, status);
      if ((status & mask) == (value & mask))
        return;
      wait_cycles(16);
    end
    fail($sformatf("%s: STATUS %h did not reach %h (mask %h) within %0d cycles", what, status, value, mask, limit));
  endtask

  task automatic read_config();
    logic [31:0] value;
    read_register(CONFIG_REGISTER, value);
    if (value[4:0] < 12 || value[4:0] > 18)
      fail($sformatf("CONFIG FTQ depth %0d outside 12 to 18", value[4:0]));
    else
      ftq_depth = int'(value[4:0]);
  endtask

  task automatic train(int program_index, int density, int limit);
    logic [31:0] built = 0;
    longint begin_cycle = cycle;
    int target = training_traces(program_index);
    write_register(TRACES_BUILT, 0);
    if (retire_enabled && retire_program == program_index)
      retire_density = density;
    else
      retire_start(program_index, density);
    while (cycle < begin_cycle + limit) begin
      wait_cycles(64);
      read_register(TRACES_BUILT, built);
      if (built >= target) begin
        note($sformatf("program %0d trained: %0d traces built in %0d cycles", program_index, built,
                       cycle - begin_cycle));
        return;
      end
    end
    fail($sformatf("program %0d built only %0d of %0d training traces within %0d cycles", program_index, built,
                   target, limit));
  endtask

  task automatic check_point_run(int point, int predictions, int limit);
    longint checked = exact_checked;
    redirect_to_point(point);
    wait_transfers(predictions, limit);
    if (expect_point != point || exact_checked - checked < predictions)
      fail($sformatf("point %0d: %0d predictions matched the model, %0d wanted", point, exact_checked - checked,
                     predictions));
    expect_point = -1;
  endtask

  // Make trace predictions at the port an error from one cycle to another
  task automatic forbid_trace(longint from_cycle, longint until_cycle);
    trace_forbidden_from = from_cycle;
    trace_forbidden_until = until_cycle;
  endtask

  task automatic forbid_fallback(longint from_cycle, longint until_cycle);
    fallback_forbidden_from = from_cycle;
    fallback_forbidden_until = until_cycle;
  endtask

  task automatic power_down();
    want_isolate = 1'b1;
    @(core_tick);
    forbid_trace(cycle + 3, 64'h7FFF_FFFF_FFFF_FFFF);
    wait_cycles(3);
    want_power_good = 1'b0;
    @(core_tick);
  endtask

  // Raise power_good and drop the isolation request one cycle later
  task automatic power_up();
    want_power_good = 1'b1;
    @(core_tick);
    forbid_trace(trace_forbidden_from, power_rise_cycle + 268);
    want_isolate = 1'b0;
    @(core_tick);
  endtask

  // Pick a block start of program p, for redirects without expected predictions
  function automatic logic [47:0] random_block_start(int p);
    int b;
    for (int tries = 0; tries < 64; tries++) begin
      b = branch_offset(p) + random_below(branch_count(p));
      if (branch_can_take(b))
        return branch_word[b][191:144];
    end
    return program_entry(p);
  endfunction

  task automatic start_up(int program_index, int density);
    reset_both(program_index, density);
    expect_register(ID_REGISTER, ID_VALUE, 32'hFFFF_FFFF, "ID after reset");
    expect_register(CONTROL_REGISTER, 32'h7, 32'h7, "CONTROL after reset");
    read_config();
    wait_status(32'h07, 32'h1F, 3000, "sweeps after reset");
  endtask

  task automatic wait_trace_after(longint from_cycle, int limit, output longint seen);
    longint begin_cycle = cycle;
    seen = -1;
    while (cycle < begin_cycle + limit) begin
      @(core_tick);
      if (last_trace_cycle > from_cycle) begin
        seen = last_trace_cycle;
        return;
      end
    end
  endtask

  task automatic check_traces_built_moves(string what);
    logic [31:0] earlier;
    logic [31:0] after;
    read_register(TRACES_BUILT, earlier);
    wait_cycles(200);
    read_register(TRACES_BUILT, after);
    if (after == earlier)
      fail($sformatf("%s: TRACES_BUILT stayed at %0d", what, earlier));
  endtask

  task automatic check_segment(int program_index);
    int segment = -1;
    logic [31:0] built;
    logic [31:0] dropped;
    logic [31:0] writes;
    logic [31:0] fallback_writes;
    logic [31:0] fallback_dropped;
    int records;
    int traces;
    int trainer_writes;
    for (int i = 0; i < count_count; i++)
      if (int'(count_word[i][51:48]) == program_index)
        segment = i;
    if (segment < 0) begin
      fail($sformatf("no counter segment for program %0d", program_index));
      return;
    end
    records = int'(count_word[segment][47:32]);
    traces = int'(count_word[segment][31:16]);
    trainer_writes = int'(count_word[segment][15:0]);
    retire_stop();
    wait_cycles(40);
    write_register(CONTROL_REGISTER, 32'h3);
    write_register(TRACES_BUILT, 0);
    write_register(TRACES_DROPPED, 0);
    write_register(TRACE_WRITES, 0);
    write_register(FALLBACK_WRITES, 0);
    write_register(FALLBACK_DROPPED, 0);
    write_register(CONTROL_REGISTER, 32'h7);
    wait_cycles(4);
    retire_program = program_index;
    retire_index = 0;
    retire_density = 100;
    retire_remaining = records;
    retire_enabled = 1'b1;
    while (retire_enabled)
      @(core_tick);
    wait_cycles(300);
    read_register(TRACES_BUILT, built);
    read_register(TRACES_DROPPED, dropped);
    read_register(TRACE_WRITES, writes);
    read_register(FALLBACK_WRITES, fallback_writes);
    read_register(FALLBACK_DROPPED, fallback_dropped);
    note($sformatf("segment of %0d records: built %0d dropped %0d rows %0d, fallback writes %0d dropped %0d",
                   records, built, dropped, writes, fallback_writes, fallback_dropped));
    if (built + dropped != traces)
      fail($sformatf("TRACES_BUILT + TRACES_DROPPED = %0d, the model queues %0d traces", built + dropped, traces));
    if (fallback_writes + fallback_dropped != trainer_writes)
      fail($sformatf("FALLBACK_WRITES + FALLBACK_DROPPED = %0d, the model's trainer writes %0d",
                     fallback_writes + fallback_dropped, trainer_writes));
    if (writes < built || writes > 2 * built)
      fail($sformatf("TRACE_WRITES %0d for %0d queued traces (one or two rows each)", writes, built));
    retire_program = program_index;
    retire_index = 0;
    retire_remaining = -1;
    while (retire_index != 0 || retire_enabled)
      @(core_tick);
  endtask

  // Retire whole periods after a reset, slowly enough that no trace or fallback write is dropped
  task automatic check_fresh_segment(int program_index, int spacing);
    int segment = -1;
    logic [31:0] built;
    logic [31:0] dropped;
    logic [31:0] writes;
    logic [31:0] fallback_writes;
    logic [31:0] fallback_dropped;
    int records;
    int traces;
    int rows;
    int trainer_writes;
    for (int i = 0; i < fresh_count; i++)
      if (int'(fresh_word[i][67:64]) == program_index)
        segment = i;
    if (segment < 0) begin
      fail($sformatf("no counter segment after a reset for program %0d", program_index));
      return;
    end
    records = int'(fresh_word[segment][63:48]);
    traces = int'(fresh_word[segment][47:32]);
    rows = int'(fresh_word[segment][31:16]);
    trainer_writes = int'(fresh_word[segment][15:0]);
    write_register(TRACES_BUILT, 0);
    write_register(TRACES_DROPPED, 0);
    write_register(TRACE_WRITES, 0);
    write_register(FALLBACK_WRITES, 0);
    write_register(FALLBACK_DROPPED, 0);
    retire_program = program_index;
    retire_index = 0;
    retire_spacing = spacing;
    retire_wait = 0;
    retire_remaining = records;
    retire_stop_at_period = 1'b0;
    retire_next_program = -1;
    retire_enabled = 1'b1;
    while (retire_enabled)
      @(core_tick);
    retire_remaining = -1;
    retire_spacing = 0;
    wait_cycles(300);
    read_register(TRACES_BUILT, built);
    read_register(TRACES_DROPPED, dropped);
    read_register(TRACE_WRITES, writes);
    read_register(FALLBACK_WRITES, fallback_writes);
    read_register(FALLBACK_DROPPED, fallback_dropped);
    note($sformatf("%0d records after a reset, one every %0d cycles: built %0d dropped %0d rows %0d, fallback writes %0d dropped %0d",
                   records, spacing, built, dropped, writes, fallback_writes, fallback_dropped));
    if (dropped != 0 || fallback_dropped != 0)
      fail($sformatf("%0d traces and %0d fallback writes dropped with one record every %0d cycles, the counts below assume none",
                     dropped, fallback_dropped, spacing));
    if (built != traces)
      fail($sformatf("TRACES_BUILT %0d after a reset, the model queues %0d traces", built, traces));
    if (writes != rows)
      fail($sformatf("TRACE_WRITES %0d after a reset, the model's fill unit writes %0d rows for %0d traces", writes,
                     rows, traces));
    if (fallback_writes != trainer_writes)
      fail($sformatf("FALLBACK_WRITES %0d after a reset, the model's trainer writes %0d", fallback_writes,
                     trainer_writes));
  endtask

  // Workload: sustained peak on the trained program loop
  task automatic test_workload();
    int point = find_point(WORKLOAD, 4'b0001);
    real per_trace;
    trace_programs = 1 << WORKLOAD;
    fallback_programs = 1 << WORKLOAD;
    start_up(WORKLOAD, 100);
    train(WORKLOAD, 100, 20000);
    set_ready(0);
    wait_cycles(20);
    if (started)
      fail("fetch port started before the first redirect");
    measure_rate = 1'b1;
    rate_gap_checks = 1'b1;
    redirect_to_point(point);
    $display("FIGURE steady_from_ns %0.1f", $realtime);
    wait_transfers(steady_predictions, 3 * steady_predictions);
    $display("FIGURE steady_to_ns %0.1f", $realtime);
    measure_rate = 1'b0;
    if (rate_count < 2) begin
      fail("no trace predictions in steady state");
      per_trace = 0.0;
    end else begin
      per_trace = real'(rate_last - rate_first) / real'(rate_count - 1);
    end
    $display("FIGURE cycles_per_trace %0.3f", per_trace);
    if (exact_checked < steady_predictions)
      fail($sformatf("only %0d predictions matched the model's steady-state sequence", exact_checked));
    if (source_transfers[TRACE] != transfers)
      fail("steady state holds predictions that are not trace predictions");
    note($sformatf("steady state: %0d trace predictions in %0d cycles, model period %0d predictions", rate_count,
                   rate_last - rate_first, point_period(point)));
  endtask

  // Redirect: latency, every loop phase, mid-trace points, sweep
  task automatic test_redirect();
    int point;
    int deep = find_point(WORKLOAD, 4'b0100);
    int mid_trace = find_point(WORKLOAD, 4'b0010);
    logic [31:0] status;
    longint sweep_start;
    trace_programs = 1 << WORKLOAD;
    fallback_programs = 1 << WORKLOAD;
    start_up(WORKLOAD, 60);
    train(WORKLOAD, 60, 20000);
    retire_density = 100;
    set_ready(0);

    // Measure latency without contention
    first_latency = -1;
    redirect_to_point(find_point(WORKLOAD, 4'b0001));
    wait_transfers(30, 200);
    $display("FIGURE redirect_latency_cycles %0d", first_latency);
    if (first_latency != 4)
      fail($sformatf("redirect latency %0d cycles, specified 4", first_latency));

    // Redirect to every point at random gaps and loop phases
    for (int k = 0; k < 70; k++) begin
      int gap;
      point = k < point_count && point_program(k) == WORKLOAD ? k : random_point(WORKLOAD);
      if (k % 10 == 9)
        set_ready(2, 60);
      else if (k % 10 == 0)
        set_ready(0);
      redirect_to_point(point);
      gap = random_below(4) == 0 ? random_range(1, 3) : random_range(4, 40);
      wait_cycles(gap);
    end
    set_ready(0);
    wait_cycles(20);
    note($sformatf("redirects by loop phase: %0d and %0d", redirect_phase_count[0], redirect_phase_count[1]));
    if (redirect_phase_count[0] == 0 || redirect_phase_count[1] == 0)
      fail("redirects did not fall in both phases of the loop");

    // Redirect inside a trace and to windows whose oldest branch is not taken
    if (mid_trace < 0 || deep < 0)
      fail("case data lacks a mid-trace point or an oldest-not-taken point");
    else begin
      check_point_run(mid_trace, 40, 300);
      check_point_run(deep, 40, 300);
    end
    for (int i = 0; i < point_count; i++)
      if (point_program(i) == WORKLOAD && point_category(i)[3])
        check_point_run(i, 24, 200);

    // Sweep after a power cycle, then the retargeted program
    retire_next_program = RETARGETED;
    power_down();
    while (retire_program != RETARGETED)
      @(core_tick);
    trace_programs = 1 << RETARGETED;
    fallback_programs = (1 << WORKLOAD) | (1 << RETARGETED);
    wait_cycles(40);
    power_up();
    sweep_start = power_rise_cycle;
    while (cycle < sweep_start + 300) begin
      redirect_to(point_start(random_point(RETARGETED)), point_history(random_point(RETARGETED)));
      wait_cycles(random_range(6, 30));
    end
    wait_status(32'h03, 32'h0B, 500, "trace domain ready after the power cycle");
    train(RETARGETED, 100, 20000);
    for (int i = 0; i < point_count; i++)
      if (point_program(i) == RETARGETED)
        check_point_run(i, 30, 300);
    read_register(REDIRECTS, status);
    if (status != redirects_taken[31:0])
      fail($sformatf("REDIRECTS reads %0d, %0d redirects taken", status, redirects_taken));
  endtask

  // Path-dependent traces: exact rows from empty tables, then every redirect point of the merges
  task automatic test_paths();
    int checked = 0;
    trace_programs = 1 << PATHS;
    fallback_programs = 1 << PATHS;
    reset_both(-1, 0);
    read_config();
    wait_status(32'h07, 32'h1F, 3000, "sweeps after reset");

    // Keep the loop busy on the banks while the fill unit learns the program from empty tables
    wait_cycles(100);
    set_ready(2, 70);
    redirect_to(program_entry(PATHS), 32'h0);
    check_fresh_segment(PATHS, 6);

    // Redirect to every merge with its full history and with older bytes cleared
    train(PATHS, 100, 20000);
    set_ready(0);
    for (int i = 0; i < point_count; i++)
      if (point_program(i) == PATHS) begin
        check_point_run(i, 32, 300);
        checked++;
      end
    note($sformatf("%0d redirect points of the merges matched the model", checked));
    if (checked == 0)
      fail("case data lacks redirect points of the merges");
    check_segment(PATHS);
  endtask

  // Power cycle: isolate, power off mid-workload, resume
  task automatic test_power_cycle();
    int point = find_point(TAKEN, 4'b0001);
    longint fallback_before;
    longint sequential_before;
    longint seen;
    longint resume;
    logic [31:0] status;
    trace_programs = 1 << TAKEN;
    fallback_programs = 1 << TAKEN;
    start_up(TAKEN, 60);
    train(TAKEN, 60, 10000);
    retire_density = 100;
    set_ready(0);
    check_point_run(point, 80, 400);

    power_down();
    fallback_before = source_transfers[FALLBACK];
    sequential_before = source_transfers[SEQUENTIAL];
    wait_cycles(60);
    read_register(STATUS_REGISTER, status);
    if (status[0] || !status[3])
      fail($sformatf("STATUS %h while powered off: domain ready or clamps open", status));
    wait_cycles(100);
    note($sformatf("while off: %0d fallback and %0d sequential predictions",
                   source_transfers[FALLBACK] - fallback_before, source_transfers[SEQUENTIAL] - sequential_before));
    if (source_transfers[FALLBACK] - fallback_before < 40)
      fail("fallback predictions did not continue while the trace domain was off");
    if (source_transfers[SEQUENTIAL] != sequential_before)
      fail("a fallback miss while off, although every block start of the loop is trained");

    power_up();
    wait_trace_after(power_rise_cycle, 400, seen);
    resume = seen < 0 ? 999 : seen - power_rise_cycle;
    $display("FIGURE resume_cycles %0d", resume);
    $display("power_cycle: program loop of %0d taken branches (%0d records a period, %0d loop iterations), two records a cycle",
             record_count(TAKEN) / period_iterations(TAKEN), record_count(TAKEN), period_iterations(TAKEN));
    if (seen < 0 || resume > 300)
      fail($sformatf("trace predictions resumed %0d cycles after power_good rose, limit 300", resume));
    wait_cycles(200);
    train(TAKEN, 100, 10000);
    check_point_run(point, 60, 300);
    test_resume();
  endtask

  // Trace table writes around a power cycle, from a scripted two-branch loop
  localparam int RESUME_SWEEP_END = 2 + 8 + 256;
  localparam logic [47:0] LOOP_START = 48'h0000_2468_1100;
  localparam logic [47:0] LOOP_THEN = 48'h0000_2468_1346;
  localparam logic [47:0] LOOP_ELSE = 48'h0000_2468_158A;

  function automatic logic [95:0] branch_record(logic [47:0] block, logic [47:0] next, logic [1:0] kind);
    logic [47:0] end_address = block + 48'd8;
    return {kind, next[47:1], end_address[47:1]};
  endfunction

  function automatic void script_records(int slot, logic [95:0] record0, logic [95:0] record1, bit both);
    while (retire_script.size() <= slot)
      retire_script.push_back('0);
    retire_script[slot] = {both ? 2'b11 : 2'b01, both ? record1 : 96'd0, record0};
  endfunction

  // Count the traces queued from a run of taken, divergent records that all fit their blocks
  // Each record adds a valid history byte and every second one closes a trace. The first
  // one only opens a trace, and a trace is queued when its snapshot holds four valid bytes.
  function automatic int queued_traces(int records);
    int valid_bytes = 0;
    int snapshot = 0;
    int taken = 0;
    int queued = 0;
    for (int i = 0; i < records; i++) begin
      valid_bytes++;
      if (i == 0)
        snapshot = valid_bytes;
      else if (++taken == 2) begin
        if (snapshot >= 4)
          queued++;
        taken = 0;
        snapshot = valid_bytes;
      end
    end
    return queued;
  endfunction

  task automatic test_resume();
    logic [95:0] enter = branch_record(LOOP_THEN, LOOP_START, 2'b01);
    logic [95:0] leave_then = branch_record(LOOP_START, LOOP_THEN, 2'b11);
    logic [95:0] leave_else = branch_record(LOOP_START, LOOP_ELSE, 2'b11);
    logic [95:0] return_else = branch_record(LOOP_ELSE, LOOP_START, 2'b01);
    int last_slot = RESUME_SWEEP_END + 42;
    int expected;
    logic [31:0] built;
    logic [31:0] dropped;
    logic [31:0] writes;
    logic [31:0] snapshot;
    trace_programs = 0;
    fallback_programs = 0;
    reset_both(-1, 0);
    wait_status(32'h07, 32'h1F, 3000, "sweeps after reset");
    write_register(TRACES_BUILT, 0);
    write_register(TRACES_DROPPED, 0);
    write_register(TRACE_WRITES, 0);
    power_down();
    wait_cycles(20);

    // Retire four records while the synchronizer and the trace reset still hold the domain
    // Slot 0 is the cycle in which power_good rises. The domain stays in reset for the two
    // synchronizer cycles and eight clocked cycles, and the retire register adds one more.
    retire_script.delete();
    script_first_cycle = -1;
    script_records(6, enter, leave_then, 1'b1);
    script_records(7, enter, leave_then, 1'b1);

    // Retire the loop during the sweep, then one trace on the other path inside the window
    // The trace closes 42 cycles after the sweep ends. Inside the 64-cycle window it is
    // written straight into its length-one way, over the trace of the other path.
    script_records(40, enter, 96'd0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      script_records(41 + 2 * i, leave_then, 96'd0, 1'b0);
      script_records(42 + 2 * i, enter, 96'd0, 1'b0);
    end
    script_records(last_slot - 1, leave_else, 96'd0, 1'b0);
    script_records(last_slot, return_else, 96'd0, 1'b0);
    power_up();
    if (script_first_cycle != power_rise_cycle)
      fail($sformatf("bench: scripted records start in cycle %0d, power_good rose in %0d", script_first_cycle,
                     power_rise_cycle));
    while (retire_script.size() > 0)
      @(core_tick);
    wait_cycles(60);

    // Count what reached the table
    expected = queued_traces(1 + 8 + 2);
    read_register(TRACES_BUILT, built);
    read_register(TRACES_DROPPED, dropped);
    read_register(TRACE_WRITES, writes);
    note($sformatf("resume: built %0d dropped %0d rows %0d, %0d traces expected with the reset's records lost",
                   built, dropped, writes, expected));
    if (built + dropped != expected)
      fail($sformatf("%0d traces queued after the power cycle, %0d expected with the records of the trace reset lost",
                     built + dropped, expected));
    if (dropped != 0 || writes != built)
      fail($sformatf("TRACE_WRITES %0d and TRACES_DROPPED %0d for %0d traces written in the window after the sweep, one row each",
                     writes, dropped, built));

    // Predict the last trace at once from its length-one way
    // The redirect carries the history of two loop iterations, as the last trace's snapshot.
    snapshot = 32'd0;
    for (int i = 0; i < 4; i++)
      snapshot = shift_history(snapshot, i % 2 ? 2'b01 : 2'b11, i % 2 ? LOOP_START : LOOP_THEN);
    set_ready(0);
    redirect_to(LOOP_START, snapshot);
    wait_cycles(4);
    if (port_valid !== 1'b1 || port.source != TRACE || port.target0 != LOOP_ELSE || port.target1 != LOOP_START)
      fail({"first prediction after the redirect into the scripted loop is not its last trace: ", describe(port)});
    set_ready(1);
    wait_cycles(10);
  endtask

  // Fill pressure: two records a cycle, full fill queue
  task automatic test_fill_pressure();
    logic [31:0] value;
    trace_programs = 1 << PRESSURE;
    fallback_programs = 1 << PRESSURE;
    start_up(PRESSURE, 100);
    set_ready(2, 80);
    for (int k = 0; k < 400; k++) begin
      int point = random_point(PRESSURE);
      redirect_to(point_start(point), point_history(point));
      wait_cycles(random_range(10, 60));
    end
    read_register(TRACES_DROPPED, value);
    note($sformatf("TRACES_DROPPED %0d", value));
    if (value == 0)
      fail("TRACES_DROPPED is zero after sustained retirement at two records a cycle");
    read_register(TRACES_BUILT, value);
    if (value == 0)
      fail("TRACES_BUILT is zero");
    read_register(TRACE_WRITES, value);
    if (value == 0)
      fail("TRACE_WRITES is zero");
    read_register(FALLBACK_WRITES, value);
    if (value == 0)
      fail("FALLBACK_WRITES is zero");
    if (source_transfers[TRACE] == 0 || source_transfers[FALLBACK] == 0)
      fail("no trace or no fallback predictions to check against the program");
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    int point = find_point(TAKEN, 4'b0001);
    logic [31:0] value;
    bit error;
    longint release_at;
    trace_programs = 1 << TAKEN;
    fallback_programs = 1 << TAKEN;
    start_up(TAKEN, 60);
    train(TAKEN, 60, 10000);
    redirect_to_point(point);
    set_ready(3);
    wait_cycles(150);
    write_register(CONTROL_REGISTER, 32'h5);

    // Assert the core reset with traffic on every port
    want_core_reset_n = 1'b0;
    wait_cycles(3);
    retire_start(SCRATCH, 100);
    fork
      begin
        wait_cycles(12);
        ahb_access(TRACE_PREDICTIONS, 1'b0, 0, value, error);
        if (!error)
          fail("AHB read answered OKAY while the core domain was in reset");
        ahb_access(REDIRECTS, 1'b1, 32'h1234, value, error);
        if (!error)
          fail("AHB write answered OKAY while the core domain was in reset");
      end
      begin
        for (int k = 0; k < 6; k++) begin
          wait_cycles(random_range(2, 6));
          redirect_to(random_block_start(TAKEN), random32());
        end
      end
    join
    wait_cycles(10);

    // Release the reset and ignore a redirect at edge 2
    want_core_reset_n = 1'b1;
    @(core_tick);
    release_at = cycle;
    redirect_to(point_start(point), point_history(point));
    retire_start(TAKEN, 100);
    wait_cycles(60);
    if (started)
      fail("a redirect at edge 2 after the reset was taken");
    expect_register(STATUS_REGISTER, 32'h0, 32'h10, "STATUS started after an ignored redirect");
    expect_register(REDIRECTS, 32'h0, 32'hFFFF_FFFF, "REDIRECTS after an ignored redirect");
    expect_register(CONTROL_REGISTER, 32'h7, 32'h7, "CONTROL after a core reset");
    expect_register(TRACE_PREDICTIONS, 32'h0, 32'hFFFF_FFFF, "TRACE_PREDICTIONS before any redirect");
    expect_register(SEQUENTIAL_PREDICT, 32'h0, 32'hFFFF_FFFF, "SEQUENTIAL_PREDICT before any redirect");

    // Serve a redirect at edge 3
    set_ready(0);
    want_core_reset_n = 1'b0;
    wait_cycles(20);
    want_core_reset_n = 1'b1;
    @(core_tick);
    release_at = cycle;
    forbid_trace(release_at, release_at + 256);
    forbid_fallback(release_at, release_at + 256);
    @(core_tick);
    redirect_to(point_start(point), point_history(point));
    if (!started || redirect_cycle != release_at + 2)
      fail("a redirect at edge 3 after the reset was not taken");
    wait_cycles(40);
    expect_register(STATUS_REGISTER, 32'h10, 32'h10, "STATUS started after the redirect at edge 3");
    expect_register(REDIRECTS, 32'h1, 32'hFFFF_FFFF, "REDIRECTS after the redirect at edge 3");
    wait_status(32'h07, 32'h07, 3000, "sweeps after the core reset");
    train(TAKEN, 100, 10000);
    check_point_run(point, 40, 300);
  endtask

  // Release the AHB reset in an AHB slot; edges 1 and 2 after it are still in reset
  task automatic ahb_reset_pulse(int hold);
    ahb_reset_n = 1'b0;
    repeat (hold) @(ahb_tick);
    ahb_reset_n = 1'b1;
    ahb_release_cycle = ahb_cycle;
  endtask

  // Let the acknowledge of the last access fall
  // Until the bridge has seen it low, it holds the next request back.
  task automatic wait_bridge_idle();
    repeat (8) @(ahb_tick);
  endtask

  // Cut an access off with an AHB reset and access the bridge at edge 3
  // With lead 0 the request is up for one cycle before the bridge's first
  // reset edge, so the register file acknowledges it late. After a reset of
  // one edge that acknowledge is still high at edge 3.
  task automatic cut_off_then_access(int hold, int lead, bit cut_write, bit first_write, int idle_waits,
                                     inout logic [31:0] redirects_value);
    logic [31:0] cut_value = random32();
    logic [31:0] first_value = random32();
    logic [31:0] expected;
    logic [31:0] value;
    longint end_edge;
    string cut_kind = cut_write ? "write" : "read";
    string first_kind = first_write ? "write" : "read";
    string what = $sformatf("%s after a %s at edge A cut off by ahb_reset_n low at A+%0d to A+%0d", first_kind,
                            cut_kind, lead, lead + hold - 1);

    // Start the access to be cut off
    wait_bridge_idle();
    request_address = cut_write ? REDIRECTS : ID_REGISTER;
    request_write = cut_write;
    request_data = cut_value;
    request_size = 3'b010;
    request_trans = 2'b10;
    ahb_done = 1'b0;
    ahb_aborted = 1'b0;
    ahb_request = 1'b1;
    @(ahb_tick);
    if (!address_now)
      fail("bench: access to be cut off not placed");

    // Drop ahb_reset_n in its data phase
    repeat (lead) @(ahb_tick);
    ahb_reset_pulse(hold);
    if (ahb_done && !ahb_aborted && (response_error || (!cut_write && response_data != ID_VALUE)))
      fail($sformatf("%s cut off by an AHB reset returned %h error %0d", cut_kind, response_data,
                     response_error));

    // Present the next access at edge 3
    @(ahb_tick);
    request_address = first_write || !cut_write ? REDIRECTS : ID_REGISTER;
    request_write = first_write;
    request_data = first_value;
    ahb_done = 1'b0;
    ahb_aborted = 1'b0;
    ahb_request = 1'b1;
    @(ahb_tick);
    if (ahb_cycle != ahb_release_cycle + 2 || !address_now)
      fail("bench: access after the AHB reset not placed at edge 3");
    while (!ahb_done)
      @(ahb_tick);
    end_edge = ahb_cycle + 1 - ahb_release_cycle;

    // Check the response
    expected = cut_write ? ID_VALUE : redirects_value;
    if (ahb_aborted || response_error)
      fail({what, " answered ERROR"});
    else if (!first_write && response_data != expected)
      fail($sformatf("%s returned %h, expected %h", what, response_data, expected));
    if (wait_states < idle_waits + 3)
      fail($sformatf("%s ended at edge %0d after %0d wait states, fewer than %0d", what, end_edge, wait_states,
                     idle_waits + 3));
    note($sformatf("%s: address phase at edge 3, HREADY high at edge %0d, %0d wait states", what, end_edge,
                   wait_states));

    // Check the write's effect, then restore REDIRECTS
    if (first_write) begin
      expect_register(REDIRECTS, first_value, 32'hFFFF_FFFF, {what, ", read back"});
      redirects_value = first_value;
    end else if (cut_write) begin
      read_register(REDIRECTS, value);
      if (value != cut_value && value != redirects_value)
        fail($sformatf("REDIRECTS reads %h after a write of %h cut off by an AHB reset", value, cut_value));
      write_register(REDIRECTS, redirects_value);
    end
  endtask

  // AHB reset alone in mid-transfer
  task automatic test_ahb_reset();
    int point = find_point(TAKEN, 4'b0001);
    logic [31:0] value;
    bit error;
    longint earlier;
    int idle_waits;
    logic [31:0] redirects_value = 32'h5A5A_1234;
    trace_programs = 1 << TAKEN;
    fallback_programs = 1 << TAKEN;
    start_up(TAKEN, 60);
    redirect_to(point_start(point), point_history(point));
    set_ready(3);
    write_register(REDIRECTS, redirects_value);

    // Count the wait states of an access to the idle bridge
    wait_bridge_idle();
    expect_register(ID_REGISTER, ID_VALUE, 32'hFFFF_FFFF, "ID with the bridge idle");
    idle_waits = wait_states;
    note($sformatf("an access to the idle bridge has %0d wait states", idle_waits));

    // Reset at every point of a read's handshake, then read another register at edge 3
    for (int delay = 0; delay < 12; delay++) begin
      earlier = transfers;
      request_address = ID_REGISTER;
      request_write = 1'b0;
      request_size = 3'b010;
      request_trans = 2'b10;
      ahb_done = 1'b0;
      ahb_aborted = 1'b0;
      ahb_request = 1'b1;
      @(ahb_tick);
      repeat (delay) @(ahb_tick);
      if (ahb_done && !ahb_aborted && (response_error || response_data != ID_VALUE))
        fail($sformatf("read of ID before the AHB reset returned %h error %0d", response_data, response_error));
      ahb_reset_pulse(3);
      @(ahb_tick);
      ahb_request = 1'b0;
      request_address = REDIRECTS;
      ahb_done = 1'b0;
      ahb_aborted = 1'b0;
      ahb_request = 1'b1;
      @(ahb_tick);
      if (ahb_cycle != ahb_release_cycle + 2 || !address_now)
        fail("bench: access after the AHB reset not placed at edge 3");
      while (!ahb_done)
        @(ahb_tick);
      if (response_error || response_data != 32'h5A5A_1234)
        fail($sformatf("first read after an AHB reset %0d cycles into a read returned %h error %0d", delay,
                       response_data, response_error));
      else if (wait_states < idle_waits + 3)
        fail($sformatf("first read after an AHB reset %0d cycles into a read had %0d wait states, fewer than %0d",
                       delay, wait_states, idle_waits + 3));
      expect_register(ID_REGISTER, ID_VALUE, 32'hFFFF_FFFF, "ID after an AHB reset");
    end

    // Reset in the middle of a write: the write lands whole or not at all
    for (int delay = 0; delay < 10; delay++) begin
      request_address = REDIRECTS;
      request_write = 1'b1;
      request_data = 32'h0BAD_F00D;
      ahb_done = 1'b0;
      ahb_aborted = 1'b0;
      ahb_request = 1'b1;
      @(ahb_tick);
      repeat (delay) @(ahb_tick);
      ahb_reset_pulse(3);
      repeat (3) @(ahb_tick);
      read_register(REDIRECTS, value);
      if (value != 32'h0BAD_F00D && value != 32'h5A5A_1234)
        fail($sformatf("REDIRECTS reads %h after a write cut by an AHB reset", value));
      write_register(REDIRECTS, 32'h5A5A_1234);
    end

    // Answer address phases at edges 1 and 2 of the AHB reset with ERROR
    for (int edge_number = 1; edge_number <= 2; edge_number++) begin
      ahb_reset_n = 1'b0;
      repeat (3) @(ahb_tick);
      request_address = ID_REGISTER;
      request_write = 1'b0;
      request_during_reset = 1'b1;
      ahb_done = 1'b0;
      ahb_aborted = 1'b0;
      if (edge_number == 1)
        ahb_request = 1'b1;
      @(ahb_tick);
      ahb_reset_n = 1'b1;
      ahb_release_cycle = ahb_cycle;
      if (edge_number == 2)
        ahb_request = 1'b1;
      for (int waited = 0; waited < 200 && !ahb_done; waited++)
        @(ahb_tick);
      request_during_reset = 1'b0;
      if (!ahb_done)
        fail($sformatf("address phase at edge %0d of the AHB reset never answered", edge_number));
      else if (!response_error)
        fail($sformatf("address phase at edge %0d of the AHB reset answered OKAY", edge_number));
      expect_register(REDIRECTS, 32'h5A5A_1234, 32'hFFFF_FFFF, "REDIRECTS after a remembered address phase");
    end

    // Cut off each kind of access soon after its request rises, then access at edge 3
    drop_at_bridge_reset = 1'b1;
    for (int hold = 1; hold <= 3; hold++)
      for (int lead = 0; lead < 4; lead++)
        for (int kind = 0; kind < 4; kind++)
          cut_off_then_access(hold, lead, kind[1], kind[0], idle_waits, redirects_value);
    drop_at_bridge_reset = 1'b0;

    if (transfers == 0)
      fail("no fetch traffic during the AHB resets");
    set_ready(0);
    wait_cycles(40);
  endtask

  // Isolation without power loss, test mode, and power_good falling first
  task automatic test_isolation();
    int point = find_point(TAKEN, 4'b0001);
    longint seen;
    longint sequential_before;
    longint fall;
    logic [31:0] status;
    trace_programs = 1 << TAKEN;
    fallback_programs = 1 << TAKEN;
    start_up(TAKEN, 60);
    train(TAKEN, 60, 10000);
    retire_density = 100;
    set_ready(0);
    check_point_run(point, 60, 300);

    // Close the clamps and let the fill unit learn the workload program meanwhile
    want_isolate = 1'b1;
    @(core_tick);
    forbid_trace(isolate_rise_cycle + 3, 64'h7FFF_FFFF_FFFF_FFFF);
    sequential_before = source_transfers[SEQUENTIAL];
    wait_cycles(10);
    read_register(STATUS_REGISTER, status);
    if (!status[0] || !status[3])
      fail($sformatf("STATUS %h while isolated: expected domain ready and clamps closed", status));
    trace_programs = (1 << TAKEN) | (1 << WORKLOAD);
    fallback_programs = (1 << TAKEN) | (1 << WORKLOAD);
    retire_stop();
    retire_start(WORKLOAD, 100);
    wait_cycles(isolated_training);
    if (source_transfers[SEQUENTIAL] != sequential_before)
      fail("a fallback miss while isolated, although every block start of the loop is trained");

    // Open the clamps: trace predictions return from the kept table
    want_isolate = 1'b0;
    @(core_tick);
    forbid_trace(trace_forbidden_from, isolate_fall_cycle + 2);
    wait_trace_after(isolate_fall_cycle, 40, seen);
    note($sformatf("trace predictions back %0d cycles after power_isolate fell", seen - isolate_fall_cycle));
    if (seen < 0 || seen > isolate_fall_cycle + 6)
      fail("trace predictions did not return within 6 cycles of opening the clamps");

    // Predict at once from traces built while isolated
    for (int i = 0; i < point_count; i++)
      if (point_program(i) == WORKLOAD)
        check_point_run(i, 20, 200);

    // Take the clamp control from the pin in test mode, without the isolation register
    want_test_mode = 1'b1;
    wait_cycles(4);
    for (int pulse = 0; pulse < 6; pulse++) begin
      check_point_run(find_point(WORKLOAD, 4'b0001, pulse % 2), 6 + pulse, 100);
      want_isolate = 1'b1;
      @(core_tick);
      forbid_trace(isolate_rise_cycle + 1, 64'h7FFF_FFFF_FFFF_FFFF);
      wait_cycles(random_range(8, 30));
      want_isolate = 1'b0;
      forbid_trace(trace_forbidden_from, cycle + 2);
      check_point_run(find_point(WORKLOAD, 4'b0001), 10, 100);
    end
    want_test_mode = 1'b0;
    wait_cycles(10);

    // Observe power_good falling before the isolation request, on the program loop of taken branches
    retire_stop();
    retire_start(TAKEN, 100);
    redirect_to(point_start(point), point_history(point));
    wait_cycles(100);
    unknown_checks = 1'b0;
    want_power_good = 1'b0;
    @(core_tick);
    fall = power_fall_cycle;
    wait_cycles(30);
    $display("isolation: power_good fell first in cycle %0d; last trace prediction at the fetch port %0d cycles later",
             fall, last_trace_cycle - fall);
    if (last_trace_cycle > fall + 8)
      fail("trace predictions continued more than 8 cycles after power_good fell");
    read_register(STATUS_REGISTER, status);
    $display("isolation: STATUS %h with power_good low and no isolation request", status);
    if (status[0] || !status[3])
      fail("domain ready or clamps open with power_good low");
    forbid_trace(fall + 9, 64'h7FFF_FFFF_FFFF_FFFF);
    want_isolate = 1'b1;
    wait_cycles(20);
    power_up();
    unknown_checks = 1'b1;
    wait_trace_after(power_rise_cycle, 400, seen);
    if (seen < 0 || seen - power_rise_cycle > 300)
      fail("trace predictions did not resume within 300 cycles");
  endtask

  // Stalls with a full FTQ, then redirects
  task automatic test_stalls();
    int point = find_point(WORKLOAD, 4'b0001);
    int other = find_point(WORKLOAD, 4'b0001, 1);
    counts_t counted;
    longint base_transfers;
    longint streak;
    longint longest;
    longint sum;
    trace_programs = 1 << WORKLOAD;
    fallback_programs = 1 << WORKLOAD;
    start_up(WORKLOAD, 60);
    train(WORKLOAD, 60, 20000);
    retire_density = 100;
    redirect_to_point(point);
    set_ready(2, 50);
    wait_cycles(200);
    set_ready(3);
    wait_cycles(300);

    // Fill the FTQ, then count entries against transfers
    set_ready(1);
    wait_cycles(2 * ftq_depth + 30);
    clear_prediction_counters();
    base_transfers = transfers;
    set_ready(0);
    wait_cycles(random_range(40, 80));
    set_ready(1);
    wait_cycles(2 * ftq_depth + 30);
    read_prediction_counters(counted);
    sum = longint'(counted.trace) + longint'(counted.fallback) + longint'(counted.sequential);
    if (sum != transfers - base_transfers)
      fail($sformatf("%0d predictions counted into the FTQ, %0d left it, FTQ full before and after", sum,
                     transfers - base_transfers));

    // Release after a long stall: the queued predictions leave back to back
    set_ready(0);
    streak = 0;
    longest = 0;
    for (int k = 0; k < 3 * ftq_depth; k++) begin
      longint earlier = transfers;
      @(core_tick);
      streak = transfers > earlier ? streak + 1 : 0;
      if (streak > longest)
        longest = streak;
    end
    note($sformatf("%0d transfers back to back after a long stall, FTQ depth %0d", longest, ftq_depth));
    if (longest < ftq_depth)
      fail("fewer back-to-back transfers after a stall than the FTQ depth");

    // Redirect while the FTQ is full and the fetch unit stalls
    set_ready(1);
    wait_cycles(2 * ftq_depth + 30);
    redirect_to_point(other);
    wait_cycles(30);
    if (!port_valid)
      fail("no prediction offered while stalled after a redirect");
    set_ready(2, 70);
    wait_transfers(100, 600);

    // Redirect in the cycle of a transfer
    set_ready(1);
    wait_cycles(2 * ftq_depth + 30);
    set_ready(0);
    redirect_to_point(point);
    if (last_transfer_cycle != redirect_cycle)
      fail("bench: no transfer in the cycle of the redirect");
    wait_transfers(60, 300);
    if (expect_point != point)
      fail("predictions after a redirect with a transfer differ from the model");
    check_segment(WORKLOAD);
  endtask

  // Registers and counters
  task automatic test_registers();
    int point = find_point(TAKEN, 4'b0001);
    logic [11:0] counters [0:8];
    logic [31:0] patterns [0:3];
    logic [31:0] value;
    logic [31:0] status;
    counts_t counted;
    longint observed [0:2];
    longint target;
    longint closed;
    counters = '{TRACE_PREDICTIONS, FALLBACK_PREDICT, SEQUENTIAL_PREDICT, REDIRECTS, TRACES_BUILT,
                 TRACES_DROPPED, TRACE_WRITES, FALLBACK_WRITES, FALLBACK_DROPPED};
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    trace_programs = 1 << TAKEN;
    fallback_programs = 1 << TAKEN;
    reset_both(-1, 0);
    expect_register(ID_REGISTER, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_register(CONTROL_REGISTER, 32'h7, 32'h7, "CONTROL reset value");
    for (int i = 0; i < 7; i++)
      expect_register(counters[i], 32'h0, 32'hFFFF_FFFF, "counter reset value");
    expect_register(FALLBACK_DROPPED, 32'h0, 32'hFFFF_FFFF, "FALLBACK_DROPPED reset value");
    expect_register(STATUS_REGISTER, 32'h0, 32'h16, "STATUS while both sweeps run");
    read_config();
    wait_status(32'h07, 32'h1F, 3000, "sweeps after reset");

    // Write every pattern to every counter
    for (int i = 0; i < 9; i++)
      for (int j = 0; j < 4; j++) begin
        write_register(counters[i], patterns[j]);
        expect_register(counters[i], patterns[j], 32'hFFFF_FFFF, "counter write and read back");
      end

    // Write CONTROL and the read-only registers
    foreach (patterns[j]) begin
      write_register(CONTROL_REGISTER, patterns[j]);
      expect_register(CONTROL_REGISTER, patterns[j], 32'h7, "CONTROL write and read back");
    end
    write_register(CONTROL_REGISTER, 32'h7);
    read_register(STATUS_REGISTER, status);
    write_register(ID_REGISTER, 32'h0);
    write_register(CONFIG_REGISTER, 32'h0);
    write_register(STATUS_REGISTER, ~status);
    expect_register(ID_REGISTER, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    expect_register(CONFIG_REGISTER, ftq_depth, 32'h1F, "CONFIG after a write");
    expect_register(STATUS_REGISTER, status, 32'h1F, "STATUS after a write");
    for (int low = 1; low < 4; low++) begin
      expect_register(ID_REGISTER | 12'(low), ID_VALUE, 32'hFFFF_FFFF, "ID with byte address bits 1:0 set");
      expect_register(REDIRECTS | 12'(low), 32'h0, 32'hFFFF_FFFF, "REDIRECTS with byte address bits 1:0 set");
    end

    // Refuse wrong sizes and unmapped addresses without side effects
    write_register(REDIRECTS, 32'h0000_0042);
    expect_error(ID_REGISTER, 1'b0, 3'b000, "byte read");
    expect_error(ID_REGISTER, 1'b0, 3'b001, "halfword read");
    expect_error(ID_REGISTER, 1'b0, 3'b011, "doubleword read");
    expect_error(REDIRECTS, 1'b1, 3'b000, "byte write");
    expect_error(REDIRECTS, 1'b1, 3'b001, "halfword write");
    expect_error(REDIRECTS, 1'b1, 3'b100, "wide write");
    expect_error(12'h034, 1'b0, 3'b010, "unmapped read");
    expect_error(12'h038, 1'b1, 3'b010, "unmapped write");
    expect_error(12'h040, 1'b0, 3'b010, "unmapped read");
    expect_error(12'h41C, 1'b1, 3'b010, "unmapped write aliasing REDIRECTS in low bits");
    expect_error(12'h800, 1'b0, 3'b010, "unmapped read");
    expect_error(12'hFFC, 1'b1, 3'b010, "unmapped write");
    expect_register(REDIRECTS, 32'h0000_0042, 32'hFFFF_FFFF, "REDIRECTS after refused writes");
    expect_register(CONTROL_REGISTER, 32'h7, 32'h7, "CONTROL after refused writes");

    // Send IDLE and BUSY transfers
    begin
      bit error;
      ahb_access(ID_REGISTER, 1'b0, 0, value, error, 3'b010, 2'b00);
      ahb_access(ID_REGISTER, 1'b0, 0, value, error, 3'b010, 2'b01);
      ahb_access(REDIRECTS, 1'b1, 32'hDEAD, value, error, 3'b010, 2'b01);
      expect_register(REDIRECTS, 32'h0000_0042, 32'hFFFF_FFFF, "REDIRECTS after a BUSY write");
    end

    // Run flush-free from one redirect, which also wraps REDIRECTS
    write_register(REDIRECTS, 32'hFFFF_FFFF);
    for (int i = 0; i < 3; i++)
      write_register(counters[i], 32'h0);
    retire_start(TAKEN, 100);
    set_ready(0);
    redirect_to(program_entry(TAKEN), 32'h8080_8080);
    expect_register(REDIRECTS, 32'h0, 32'hFFFF_FFFF, "REDIRECTS wraps");
    expect_register(STATUS_REGISTER, 32'h17, 32'h1F, "STATUS after the first redirect");
    wait_cycles(1200);
    if (source_transfers[SEQUENTIAL] == 0 || source_transfers[FALLBACK] == 0 || source_transfers[TRACE] == 0)
      fail("the flush-free run did not see all three sources");

    // Clear trace enable: fallback only, fill goes on
    write_register(CONTROL_REGISTER, 32'h6);
    closed = cycle;
    forbid_trace(closed + 4, 64'h7FFF_FFFF_FFFF_FFFF);
    check_traces_built_moves("trace enable off");
    forbid_trace(closed + 4, cycle);
    write_register(CONTROL_REGISTER, 32'h7);
    wait_trace_after(cycle, 60, target);
    if (target < 0)
      fail("trace predictions did not return after trace enable was set");

    // Clear fill enable: no traces built, predictions go on
    write_register(CONTROL_REGISTER, 32'h3);
    wait_cycles(4);
    read_register(TRACES_BUILT, value);
    wait_cycles(200);
    expect_register(TRACES_BUILT, value, 32'hFFFF_FFFF, "TRACES_BUILT with fill enable off");
    write_register(CONTROL_REGISTER, 32'h7);

    // Clear fallback enable, then both: sequential only
    write_register(CONTROL_REGISTER, 32'h5);
    closed = cycle;
    forbid_fallback(closed + 4, 64'h7FFF_FFFF_FFFF_FFFF);
    wait_cycles(200);
    write_register(CONTROL_REGISTER, 32'h4);
    forbid_trace(cycle + 4, 64'h7FFF_FFFF_FFFF_FFFF);
    wait_cycles(100);

    // Stall until the FTQ is full, then count by source
    set_ready(1);
    wait_cycles(2 * ftq_depth + 40);
    read_prediction_counters(counted);
    foreach (observed[i]) observed[i] = source_transfers[i];
    target = transfers + ftq_depth;
    set_ready(0);
    while (transfers < target)
      @(core_tick);
    set_ready(1);
    foreach (observed[i]) observed[i] = source_transfers[i];
    if (counted.trace != observed[TRACE] || counted.fallback != observed[FALLBACK]
        || counted.sequential != observed[SEQUENTIAL])
      fail($sformatf("counters %0d/%0d/%0d (trace/fallback/sequential), fetch port %0d/%0d/%0d",
                     counted.trace, counted.fallback, counted.sequential, observed[TRACE], observed[FALLBACK],
                     observed[SEQUENTIAL]));
    else
      note($sformatf("counters match the fetch port: %0d trace, %0d fallback, %0d sequential", counted.trace,
                     counted.fallback, counted.sequential));
    expect_register(REDIRECTS, 32'h0, 32'hFFFF_FFFF, "REDIRECTS after the flush-free run");
    set_ready(0);
    write_register(CONTROL_REGISTER, 32'h7);
    forbid_trace(0, 0);
    forbid_fallback(0, 0);
    check_segment(TAKEN);
  endtask

  // Random mix of traffic, power events and register accesses
  task automatic test_random();
    int program_index;
    int point;
    logic [31:0] value;
    longint end_cycle;
    bit trained;
    case (seed % 3)
      0: program_index = WORKLOAD;
      1: program_index = TAKEN;
      default: program_index = PRESSURE;
    endcase
    watchdog_cycles = random_cycles + 30000;
    trace_programs = 1 << program_index;
    fallback_programs = 1 << program_index;
    start_up(program_index, random_range(30, 100));
    point = random_point(program_index);
    redirect_to(point_start(point), point_history(point));
    end_cycle = cycle + random_cycles;
    while (cycle < end_cycle) begin
      case (random_below(10))
        0, 1: begin
          point = random_point(program_index);
          redirect_to(point_start(point), point_history(point));
        end
        2: set_ready(random_below(4), random_range(20, 90));
        3: retire_density = random_range(0, 100);
        4: begin
          set_ready(0);
          wait_cycles(2 * ftq_depth + 8);
          want_isolate = 1'b1;
          @(core_tick);
          forbid_trace(isolate_rise_cycle + 3, 64'h7FFF_FFFF_FFFF_FFFF);
          wait_cycles(random_range(10, 120));
          want_isolate = 1'b0;
          @(core_tick);
          forbid_trace(trace_forbidden_from, isolate_fall_cycle + 2);
        end
        5: begin
          if (random_below(3) == 0) begin
            set_ready(0);
            wait_cycles(2 * ftq_depth + 8);
            power_down();
            wait_cycles(random_range(10, 100));
            power_up();
          end
        end
        6: begin
          read_register(REDIRECTS, value);
          if (value != redirects_since_reset[31:0] && last_applied_redirect < cycle - 40)
            fail($sformatf("REDIRECTS reads %0d, %0d redirects taken since reset", value, redirects_since_reset));
        end
        7: begin
          logic [2:0] control = 3'(random_range(0, 7));
          set_ready(0);
          wait_cycles(2 * ftq_depth + 8);
          write_register(CONTROL_REGISTER, {29'd0, control});
          forbid_trace(control[0] ? 0 : cycle + 4, control[0] ? 0 : 64'h7FFF_FFFF_FFFF_FFFF);
          forbid_fallback(control[1] ? 0 : cycle + 4, control[1] ? 0 : 64'h7FFF_FFFF_FFFF_FFFF);
          wait_cycles(random_range(20, 200));
          forbid_trace(trace_forbidden_from, cycle);
          forbid_fallback(fallback_forbidden_from, cycle);
          write_register(CONTROL_REGISTER, 32'h7);
        end
        8: begin
          for (int k = 0; k < 4; k++) begin
            point = random_point(program_index);
            redirect_to(point_start(point), point_history(point));
            wait_cycles(random_range(0, 3));
          end
        end
        default: ;
      endcase
      wait_cycles(random_range(5, 120));
    end
    set_ready(0);
    wait_cycles(100);
    write_register(CONTROL_REGISTER, 32'h7);
  endtask

  task automatic run_one(string name);
    case (name)
      "workload": test_workload();
      "redirect": test_redirect();
      "power_cycle": test_power_cycle();
      "fill_pressure": test_fill_pressure();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "isolation": test_isolation();
      "stalls": test_stalls();
      "registers": test_registers();
      "random": test_random();
      "paths": test_paths();
      "resume": test_resume();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // Run the tests of a comma-separated list in turn
  task automatic run_test();
    int first = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        $display("test %s", test_name.substr(first, i - 1));
        run_one(test_name.substr(first, i - 1));
        first = i + 1;
      end
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ahb_period_ns=%f", ahb_period_ns));
    void'($value$plusargs("steady=%d", steady_predictions));
    void'($value$plusargs("random_cycles=%d", random_cycles));
    void'($value$plusargs("watchdog=%d", watchdog_override));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B) ^ {test_name.len(), 24'h5A17C3};
    if (random_state == 0)
      random_state = 1;
    $display("test %s seed %0d core period %0.3f ns AHB period %0.3f ns", test_name, seed, period_ns,
             ahb_period_ns);
    load_cases();
    start_clocks();
    run_test();
    wait_cycles(4);
    $display("FIGURE cycles %0d", cycle);
    $display("summary: %0d transfers (%0d sequential, %0d fallback, %0d trace), %0d redirects, %0d predictions matched the model",
             transfers, source_transfers[0], source_transfers[1], source_transfers[2], redirects_taken, exact_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", errors);
    $finish;
  end

  // Watchdog and early stop
  initial begin
    wait (clocks_running);
    forever begin
      @(core_tick);
      if (cycle > (watchdog_override > 0 ? watchdog_override : watchdog_cycles)) begin
        $display("BENCH FAIL watchdog after %0d cycles in test %s", cycle, test_name);
        $finish;
      end
      if (errors >= 60) begin
        $display("BENCH FAIL stopped after %0d failed checks", errors);
        $finish;
      end
    end
  end

endmodule
