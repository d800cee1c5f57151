--- a/tb/next_fetch_predictor_tb.sv
+++ b/tb/next_fetch_predictor_tb.sv
@@ -1025,10 +1025,46 @@
   bit ahb_checks = 1'b0;
   int wait_states = 0;
   bit drop_at_bridge_reset = 1'b0;
+  bit drop_at_reset_fall = 1'b0;
   bit reset_low_before = 1'b0;
 
+  // Responses in order of completion, kept while log_responses is set
+  typedef struct packed {
+    logic [11:0] address;
+    bit write;
+    bit aborted;
+    bit error;
+    logic [31:0] data;
+    int wait_states;
+    longint address_edge;
+    longint end_edge;
+  } ahb_response_t;
+  logic [206:0] ahb_responses[$];
+  bit log_responses = 1'b0;
+  logic [11:0] data_address = '0;
+  longint data_address_edge = 0;
+
+  // Write data that the fabric drives while ahb_reset_n is low, when set
+  bit fabric_reset_data = 1'b0;
+  logic [31:0] reset_write_data = '0;
+
   assign ahb_hready = ahb_state == 2 ? ahb_hreadyout : 1'b1;
 
+  function automatic void log_response(bit aborted);
+    ahb_response_t response;
+    if (!log_responses)
+      return;
+    response.address = data_address;
+    response.write = data_write;
+    response.aborted = aborted;
+    response.error = aborted ? 1'b0 : response_error;
+    response.data = aborted ? 32'd0 : response_data;
+    response.wait_states = wait_states;
+    response.address_edge = data_address_edge;
+    response.end_edge = ahb_cycle + 1;
+    ahb_responses.push_back(response);
+  endfunction
+
   task automatic ahb_step();
     logic readyout = ahb_hreadyout;
     logic resp = ahb_hresp;
@@ -1045,6 +1081,7 @@
     if (address_now) begin
       address_now = 1'b0;
       ahb_state = data_transfer ? 2 : 3;
+      data_address_edge = ahb_cycle;
       error_first = 1'b0;
       read_wait_data = 1'b0;
       wait_states = 0;
@@ -1053,11 +1090,12 @@
     // Abandon a transfer once the reset has passed the bridge's synchronizer, as a master would
     // With drop_at_bridge_reset the master drops it one edge after it samples
     // ahb_reset_n low, so the bus is idle at the bridge's first reset edge.
-    if ((ahb_reset_slots >= 3 || (drop_at_bridge_reset && bridge_reset_next)) && ahb_state != 0
-        && !request_during_reset) begin
+    if (((ahb_reset_slots >= 3 || (drop_at_bridge_reset && bridge_reset_next)) && !request_during_reset
+         || (drop_at_reset_fall && ahb_reset_slots == 1)) && ahb_state != 0) begin
       ahb_state = 0;
       ahb_aborted = 1'b1;
       ahb_done = 1'b1;
+      log_response(1'b1);
     end
 
     case (ahb_state)
@@ -1077,6 +1115,7 @@
           response_data = 0;
           ahb_state = 0;
           ahb_done = 1'b1;
+          log_response(1'b0);
         end else begin
           if (error_first)
             fail("AHB ERROR response not held for its second cycle");
@@ -1089,6 +1128,7 @@
             response_data = data_write ? 32'd0 : rdata;
             ahb_state = 0;
             ahb_done = 1'b1;
+            log_response(1'b0);
           end else begin
             wait_states++;
           end
@@ -1102,6 +1142,7 @@
         response_data = rdata;
         ahb_state = 0;
         ahb_done = 1'b1;
+        log_response(1'b0);
       end
       default: begin
         if (bridge_settled && (!readyout || resp || rdata != 0))
@@ -1114,6 +1155,7 @@
       ahb_request = 1'b0;
       ahb_hsel = 1'b1;
       ahb_haddr = request_address;
+      data_address = request_address;
       ahb_htrans = request_trans;
       ahb_hwrite = request_write;
       ahb_hsize = request_size;
@@ -1128,7 +1170,10 @@
       ahb_hwrite = random32()[0];
       ahb_hsize = random32()[2:0];
     end
-    ahb_hwdata = ahb_state == 2 && data_write ? data_write_value : random32();
+    if (fabric_reset_data && !ahb_reset_n)
+      ahb_hwdata = reset_write_data;
+    else
+      ahb_hwdata = ahb_state == 2 && data_write ? data_write_value : random32();
   endtask
 
   initial begin
@@ -2088,6 +2133,446 @@
     wait_cycles(40);
   endtask
 
+  // Register traffic around an AHB reset
+  localparam int IDLE_BRIDGE = 0;
+  localparam int AFTER_READ = 1;
+  localparam int AFTER_WRITE = 2;
+  localparam int AFTER_RESET = 3;
+  localparam logic [31:0] RESET_WRITE_DATA = 32'hE5E7_DA7A;
+  // Allow one wait state beyond the three that the settle count adds at edge 3,
+  // for the phase of the acknowledge crossing
+  localparam int WINDOW_EXTRA_WAITS = 4;
+  int window_idle_waits = 0;
+  int window_wait_limit = 0;
+  logic [31:0] window_value = '0;
+  logic [31:0] dropped_value = '0;
+
+  // Pick write data that differs from the register and from the fabric's reset data
+  function automatic logic [31:0] fresh_value(logic [31:0] other = RESET_WRITE_DATA);
+    logic [31:0] value;
+    do
+      value = random32();
+    while (value == RESET_WRITE_DATA || value == window_value || value == other);
+    return value;
+  endfunction
+
+  function automatic void post_access(logic [11:0] address, bit write, logic [31:0] data, bit in_reset = 1'b0);
+    request_address = address;
+    request_write = write;
+    request_data = data;
+    request_size = 3'b010;
+    request_trans = 2'b10;
+    request_during_reset = in_reset;
+    ahb_done = 1'b0;
+    ahb_aborted = 1'b0;
+    ahb_request = 1'b1;
+  endfunction
+
+  task automatic next_response(string what, output ahb_response_t response, output bit found);
+    for (int waited = 0; ahb_responses.size() == 0 && waited < 200; waited++)
+      @(ahb_tick);
+    found = ahb_responses.size() != 0;
+    if (found) begin
+      response = ahb_responses.pop_front();
+    end else begin
+      fail($sformatf("%s: no response within 200 AHB cycles", what));
+      ahb_request = 1'b0;
+      ahb_state = 0;
+    end
+  endtask
+
+  function automatic void check_okay(string what, ahb_response_t response, int least);
+    if (response.aborted)
+      fail($sformatf("%s: access at edge %0d never answered", what, response.address_edge));
+    else if (response.error)
+      fail($sformatf("%s: access at edge %0d answered ERROR", what, response.address_edge));
+    else if (response.wait_states < least || response.wait_states > window_wait_limit)
+      fail($sformatf("%s: %0d wait states, outside %0d to %0d", what, response.wait_states, least,
+                     window_wait_limit));
+  endfunction
+
+  task automatic window_read(logic [11:0] address, string what, output logic [31:0] value);
+    ahb_response_t response;
+    bit found;
+    value = 'x;
+    post_access(address, 1'b0, 32'd0);
+    next_response(what, response, found);
+    if (found) begin
+      check_okay(what, response, window_idle_waits);
+      value = response.data;
+    end
+  endtask
+
+  task automatic window_write(logic [11:0] address, logic [31:0] value, string what);
+    ahb_response_t response;
+    bit found;
+    post_access(address, 1'b1, value);
+    next_response(what, response, found);
+    if (found)
+      check_okay(what, response, window_idle_waits);
+  endtask
+
+  // Drop ahb_reset_n for hold edges, with the fabric's reset data on ahb_hwdata
+  task automatic fabric_reset(int hold, output longint low_edge);
+    low_edge = ahb_cycle + 1;
+    ahb_reset_n = 1'b0;
+    ahb_hwdata = reset_write_data;
+    repeat (hold) @(ahb_tick);
+    ahb_reset_n = 1'b1;
+    ahb_release_cycle = ahb_cycle;
+  endtask
+
+  // Check REDIRECTS after a write that may have been cut off
+  function automatic bit check_kept(string what, logic [31:0] value, logic [31:0] old_value, logic [31:0] written,
+                                    bit landed);
+    if (value === RESET_WRITE_DATA)
+      fail($sformatf("%s: REDIRECTS reads %h, the ahb_hwdata of the AHB reset (before %h, written %h)", what, value,
+                     old_value, written));
+    else if (landed && value !== written)
+      fail($sformatf("%s: REDIRECTS reads %h after the write of %h was answered OKAY", what, value, written));
+    else if (value !== old_value && value !== written)
+      fail($sformatf("%s: REDIRECTS reads %h, neither %h before nor %h written", what, value, old_value, written));
+    else
+      return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Cut a write to REDIRECTS off with an AHB reset, then access the bridge at edge 3
+  // The write's address phase is at edge A and ahb_reset_n is low from edge
+  // A+lead. The access at edge 3 reads REDIRECTS or writes TRACES_DROPPED,
+  // which stays put while no records are retired.
+  task automatic cut_write_case(int previous, int start_edge, int lead, int hold, bit read_after);
+    logic [31:0] old_value = window_value;
+    logic [31:0] previous_value = fresh_value();
+    logic [31:0] written = fresh_value(previous_value);
+    logic [31:0] after_value = fresh_value();
+    logic [31:0] value;
+    logic [31:0] after_read = 'x;
+    longint address_edge;
+    longint low_edge;
+    bit landed = 1'b0;
+    bit kept = 1'b1;
+    ahb_response_t response;
+    bit found;
+    string what;
+    string outcome;
+
+    // Name the case
+    case (previous)
+      IDLE_BRIDGE: what = "write to the idle bridge at edge A";
+      AFTER_READ: what = "write right after a read at edge A";
+      AFTER_WRITE: what = "write right after a write at edge A";
+      default: what = $sformatf("write at edge A, edge %0d of an earlier AHB reset", start_edge);
+    endcase
+    what = $sformatf("%s, ahb_reset_n low at A+%0d to A+%0d", what, lead, lead + hold - 1);
+    if (read_after)
+      what = {what, ", read at edge 3"};
+    else
+      what = {what, ", write at edge 3"};
+    wait_bridge_idle();
+    ahb_responses.delete();
+
+    // Place the write's address phase
+    case (previous)
+      IDLE_BRIDGE: begin
+        post_access(REDIRECTS, 1'b1, written);
+        @(ahb_tick);
+      end
+      AFTER_READ, AFTER_WRITE: begin
+        post_access(previous == AFTER_READ ? ID_REGISTER : REDIRECTS, previous == AFTER_WRITE, previous_value);
+        @(ahb_tick);
+        post_access(REDIRECTS, 1'b1, written);
+        for (int waited = 0; ahb_request && waited < 100; waited++)
+          @(ahb_tick);
+      end
+      default: begin
+        fabric_reset(1, low_edge);
+        repeat (start_edge - 2) @(ahb_tick);
+        post_access(REDIRECTS, 1'b1, written);
+        @(ahb_tick);
+        if (ahb_cycle != ahb_release_cycle + start_edge - 1)
+          fail($sformatf("%s: bench: write not placed at edge %0d", what, start_edge));
+      end
+    endcase
+    if (ahb_request || !address_now)
+      fail($sformatf("%s: bench: write not placed", what));
+    address_edge = ahb_cycle + 1;
+
+    // Reset the bridge and access it at edge 3
+    repeat (lead) @(ahb_tick);
+    fabric_reset(hold, low_edge);
+    @(ahb_tick);
+    if (read_after)
+      post_access(REDIRECTS, 1'b0, 32'd0);
+    else
+      post_access(TRACES_DROPPED, 1'b1, after_value);
+
+    // Check the earlier access
+    if (previous == AFTER_READ || previous == AFTER_WRITE) begin
+      next_response({what, ", earlier access"}, response, found);
+      if (found) begin
+        check_okay({what, ", earlier access"}, response, window_idle_waits);
+        if (previous == AFTER_READ && !response.error && response.data != ID_VALUE)
+          fail($sformatf("%s: earlier read of ID returned %h", what, response.data));
+        if (previous == AFTER_WRITE && !response.error && !response.aborted)
+          old_value = previous_value;
+      end
+    end
+
+    // Check the cut write's response
+    next_response({what, ", cut write"}, response, found);
+    if (found && !response.aborted) begin
+      if (response.error && response.end_edge <= low_edge)
+        fail($sformatf("%s: write answered ERROR at edge %0d, before the reset", what, response.end_edge));
+      else if (!response.error && response.wait_states > window_wait_limit)
+        fail($sformatf("%s: write answered OKAY after %0d wait states, more than %0d", what, response.wait_states,
+                       window_wait_limit));
+      landed = !response.error;
+    end
+    if (!found)
+      outcome = "no response";
+    else if (response.aborted)
+      outcome = "dropped";
+    else if (response.error)
+      outcome = $sformatf("ERROR at edge A+%0d", response.end_edge - address_edge);
+    else
+      outcome = $sformatf("OKAY at edge A+%0d", response.end_edge - address_edge);
+
+    // Check the access at edge 3
+    next_response({what, ", access at edge 3"}, response, found);
+    if (found) begin
+      if (response.address_edge != ahb_release_cycle + 3)
+        fail($sformatf("%s: bus still busy at edge 3, access placed at edge %0d", what,
+                       response.address_edge - ahb_release_cycle));
+      check_okay({what, ", access at edge 3"}, response, window_idle_waits + 3);
+      note($sformatf("%s: write %0s, access at edge 3 ended at edge %0d after %0d wait states", what, outcome,
+                     response.end_edge - ahb_release_cycle, response.wait_states));
+      if (read_after) begin
+        after_read = response.data;
+        kept = check_kept({what, ", read at edge 3"}, after_read, old_value, written, landed);
+      end
+    end
+
+    // Read both registers back
+    window_read(REDIRECTS, {what, ", read back"}, value);
+    if (kept)
+      void'(check_kept({what, ", read back"}, value, old_value, written, landed));
+    if (kept && read_after && value !== after_read)
+      fail($sformatf("%s: REDIRECTS read %h at edge 3 and %h after", what, after_read, value));
+    if (!read_after) begin
+      window_read(TRACES_DROPPED, {what, ", read back"}, after_read);
+      if (after_read !== after_value)
+        fail($sformatf("%s: TRACES_DROPPED reads %h after the write of %h at edge 3", what, after_read,
+                       after_value));
+      dropped_value = after_read;
+    end
+    if (value === old_value || value === written) begin
+      if (value === written)
+        note({what, ": REDIRECTS took the write"});
+      window_value = value;
+    end
+    else
+      window_write(REDIRECTS, window_value, {what, ", restore"});
+  endtask
+
+  // Present an address phase at the first or second edge of ahb_reset_n low
+  // Neither may reach the register file. Each gets the two-cycle ERROR of an
+  // address phase in the bridge's reset, and REDIRECTS is read at edge 3.
+  task automatic reset_address_case(int offset, int hold, bit write);
+    logic [31:0] written = fresh_value();
+    logic [31:0] value;
+    longint low_edge;
+    bit kept = 1'b1;
+    ahb_response_t response;
+    bit found;
+    string what = $sformatf("at edge F+%0d, ahb_reset_n low at F to F+%0d", offset, hold - 1);
+    if (write)
+      what = {"write ", what};
+    else
+      what = {"read ", what};
+    wait_bridge_idle();
+    ahb_responses.delete();
+
+    // Present the access and drop ahb_reset_n
+    post_access(REDIRECTS, write, written, 1'b1);
+    if (offset == 0)
+      @(ahb_tick);
+    fabric_reset(hold, low_edge);
+    @(ahb_tick);
+    post_access(REDIRECTS, 1'b0, 32'd0);
+
+    // Check the access in the reset
+    next_response(what, response, found);
+    if (found) begin
+      if (response.address_edge != low_edge + offset)
+        fail($sformatf("%s: bench: address phase at edge F+%0d", what, response.address_edge - low_edge));
+      if (response.aborted || !response.error)
+        fail($sformatf("%s: answered %0s after %0d wait states", what, response.aborted ? "nothing" : "OKAY",
+                       response.wait_states));
+      else if (response.end_edge != response.address_edge + 2)
+        fail($sformatf("%s: ERROR ended at edge F+%0d, not F+%0d", what, response.end_edge - low_edge,
+                       offset + 2));
+    end
+
+    // Check that REDIRECTS kept its value
+    next_response({what, ", read at edge 3"}, response, found);
+    if (found) begin
+      if (response.address_edge != ahb_release_cycle + 3)
+        fail($sformatf("%s: bus still busy at edge 3, read placed at edge %0d", what,
+                       response.address_edge - ahb_release_cycle));
+      check_okay({what, ", read at edge 3"}, response, window_idle_waits + 3);
+      note($sformatf("%s: read at edge 3, HREADY high at edge %0d after %0d wait states", what,
+                     response.end_edge - ahb_release_cycle, response.wait_states));
+      if (!response.aborted && !response.error && response.data !== window_value) begin
+        fail($sformatf("%s: REDIRECTS reads %h at edge 3, expected %h (written %h, reset data %h)", what,
+                       response.data, window_value, written, RESET_WRITE_DATA));
+        kept = 1'b0;
+      end
+    end
+    window_read(REDIRECTS, {what, ", read back"}, value);
+    if (value !== window_value) begin
+      if (kept)
+        fail($sformatf("%s: REDIRECTS reads %h, expected %h (written %h, reset data %h)", what, value,
+                       window_value, written, RESET_WRITE_DATA));
+      window_write(REDIRECTS, window_value, {what, ", restore"});
+    end
+    request_during_reset = 1'b0;
+  endtask
+
+  // Cut a write off and present a write to TRACES_DROPPED at the edge after the fall
+  // The master drops the cut write as soon as it samples ahb_reset_n low, so
+  // the second address phase is at edge F+1. The register file can still
+  // serve the cut write, with its own address and data.
+  task automatic cut_then_address_case(int previous, int lead, int hold);
+    logic [31:0] old_value = window_value;
+    logic [31:0] written = fresh_value();
+    logic [31:0] second_value = fresh_value(written);
+    logic [31:0] value;
+    longint low_edge;
+    bit landed = 1'b0;
+    ahb_response_t response;
+    bit found;
+    string what = $sformatf("ahb_reset_n low at F = A+%0d to F+%0d, write of TRACES_DROPPED at F+1", lead, hold - 1);
+    if (previous == AFTER_READ)
+      what = {"write right after a read at edge A, ", what};
+    else
+      what = {"write to the idle bridge at edge A, ", what};
+    wait_bridge_idle();
+    ahb_responses.delete();
+
+    // Place the write's address phase
+    if (previous == AFTER_READ) begin
+      post_access(ID_REGISTER, 1'b0, 32'd0);
+      @(ahb_tick);
+    end
+    post_access(REDIRECTS, 1'b1, written);
+    for (int waited = 0; ahb_request && waited < 100; waited++)
+      @(ahb_tick);
+    if (ahb_request || !address_now)
+      fail($sformatf("%s: bench: write not placed", what));
+
+    // Drop ahb_reset_n with the second write waiting
+    repeat (lead) @(ahb_tick);
+    drop_at_reset_fall = 1'b1;
+    post_access(TRACES_DROPPED, 1'b1, second_value, 1'b1);
+    fabric_reset(hold, low_edge);
+    drop_at_reset_fall = 1'b0;
+    @(ahb_tick);
+    post_access(REDIRECTS, 1'b0, 32'd0);
+
+    // Check the responses
+    if (previous == AFTER_READ) begin
+      next_response({what, ", earlier read"}, response, found);
+      if (found)
+        check_okay({what, ", earlier read"}, response, window_idle_waits);
+    end
+    next_response({what, ", cut write"}, response, found);
+    if (found && !response.aborted)
+      landed = !response.error;
+    next_response({what, ", second write"}, response, found);
+    if (found) begin
+      if (response.address_edge != low_edge + 1)
+        fail($sformatf("%s: bench: second write at edge F+%0d", what, response.address_edge - low_edge));
+      if (response.aborted || !response.error)
+        fail($sformatf("%s: second write answered %0s", what, response.aborted ? "nothing" : "OKAY"));
+      else if (response.end_edge != response.address_edge + 2)
+        fail($sformatf("%s: ERROR of the second write ended at edge F+%0d, not F+3", what,
+                       response.end_edge - low_edge));
+    end
+    next_response({what, ", read at edge 3"}, response, found);
+    if (found) begin
+      check_okay({what, ", read at edge 3"}, response, window_idle_waits + 3);
+      if (!response.aborted && !response.error)
+        void'(check_kept({what, ", read at edge 3"}, response.data, old_value, written, landed));
+      note($sformatf("%s: read at edge 3 returned %h (before %h, written %h)", what, response.data, old_value,
+                     written));
+    end
+
+    // Check that TRACES_DROPPED kept its value
+    window_read(TRACES_DROPPED, {what, ", read back"}, value);
+    if (value !== dropped_value) begin
+      fail($sformatf("%s: TRACES_DROPPED reads %h, expected %h (cut write %h, second write %h)", what, value,
+                     dropped_value, written, second_value));
+      window_write(TRACES_DROPPED, dropped_value, {what, ", restore"});
+    end
+    window_read(REDIRECTS, {what, ", read back"}, value);
+    if (value === old_value || value === written)
+      window_value = value;
+    else
+      window_write(REDIRECTS, window_value, {what, ", restore"});
+    request_during_reset = 1'b0;
+  endtask
+
+  task automatic test_ahb_reset_window();
+    reset_both(-1, 0);
+
+    // Count the wait states of an access to the idle bridge
+    wait_bridge_idle();
+    expect_register(ID_REGISTER, ID_VALUE, 32'hFFFF_FFFF, "ID with the bridge idle");
+    window_idle_waits = wait_states;
+    window_wait_limit = window_idle_waits + WINDOW_EXTRA_WAITS;
+    note($sformatf("an access to the idle bridge has %0d wait states, at most %0d allowed", window_idle_waits,
+                   window_wait_limit));
+
+    // Set the starting values of both registers
+    window_value = fresh_value();
+    write_register(REDIRECTS, window_value);
+    dropped_value = fresh_value();
+    write_register(TRACES_DROPPED, dropped_value);
+    reset_write_data = RESET_WRITE_DATA;
+    fabric_reset_data = 1'b1;
+    drop_at_bridge_reset = 1'b1;
+    log_responses = 1'b1;
+
+    // Present address phases in the reset
+    for (int offset = 0; offset <= 1; offset++)
+      for (int hold = 1; hold <= 3; hold++)
+        for (int kind = 0; kind <= 1; kind++)
+          reset_address_case(offset, hold, kind[0]);
+
+    // Cut off writes at every offset of the data phase and the settle count
+    for (int lead = 0; lead <= 4; lead++)
+      for (int hold = 1; hold <= 3; hold++) begin
+        cut_write_case(IDLE_BRIDGE, 0, lead, hold, (lead + hold) % 2 == 0);
+        cut_write_case(AFTER_READ, 0, lead, hold, (lead + hold) % 2 == 1);
+        cut_write_case(AFTER_WRITE, 0, lead, hold, (lead + hold) % 2 == 0);
+        for (int start_edge = 3; start_edge <= 6; start_edge++)
+          cut_write_case(AFTER_RESET, start_edge, lead, hold, (lead + hold + start_edge) % 2 == 0);
+      end
+
+    // Cut off writes with a second write presented in the reset
+    for (int lead = 1; lead <= 4; lead++)
+      for (int hold = 1; hold <= 3; hold += 2) begin
+        cut_then_address_case(IDLE_BRIDGE, lead, hold);
+        cut_then_address_case(AFTER_READ, lead, hold);
+      end
+
+    fabric_reset_data = 1'b0;
+    drop_at_bridge_reset = 1'b0;
+    log_responses = 1'b0;
+    ahb_responses.delete();
+  endtask
+
   // Isolation without power loss, test mode, and power_good falling first
   task automatic test_isolation();
     int point = find_point(TAKEN, 4'b0001);
@@ -2484,6 +2969,7 @@
       "fill_pressure": test_fill_pressure();
       "core_reset": test_core_reset();
       "ahb_reset": test_ahb_reset();
+      "ahb_reset_window": test_ahb_reset_window();
       "isolation": test_isolation();
       "stalls": test_stalls();
       "registers": test_registers();
