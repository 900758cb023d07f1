diff -ru a/tb/merida_pxb_tb.sv b/tb/merida_pxb_tb.sv
--- a/tb/merida_pxb_tb.sv
+++ b/tb/merida_pxb_tb.sv
@@ -5,7 +5,7 @@
 
   // shortest rst_n that the specification allows, in clk cycles
   localparam int MIN_RESET_CYCLES = 8;
-  localparam bit [31:0] IDCODE = 32'h1A75_0001;
+  localparam bit [31:0] IDCODE = 32'h2A75_0001;
   localparam bit [3:0] IR_IDCODE = 4'b0001;
   localparam bit [3:0] IR_BIST_CTRL = 4'b0100;
   localparam bit [3:0] IR_BIST_STATUS = 4'b0101;
@@ -102,6 +102,7 @@
   bit       pending_xfer[SOURCES];
   int       gap_percent[SOURCES];
   int       accepted[SOURCES];
+  int       poisoned_late[SOURCES];
 
   int       occupancy[OUTPUTS];
   pxb_queue #(int) release_at[OUTPUTS];
@@ -162,6 +163,7 @@
       occupancy[o] = 0;
       release_at[o].items.delete();
       to_free[o] = 0;
+      perr_seen[o] = 0;
     end
     for (int s = 0; s < SOURCES; s++) begin
       geo_data[s] = '0;
@@ -242,12 +244,14 @@
       if (o == 0 && s == 0) triangle_times.push_back(cycle);
     end
 
-    if (model[s].poison_all && !model[s].traced) begin
+    // flits of triangles taken before a poison-all error still come out as modelled
+    queue = model[s].expected[o];
+    if (model[s].poison_all && !model[s].traced && queue.items.size() == 0) begin
+      poisoned_late[s]++;
       if (!header_bad) fail({where, ": clean flit after a poison-all error"});
       if (data_bad) fail($sformatf("%s: byte parity faults %h after a poison-all error", where, byte_faults));
       return;
     end
-    queue = model[s].expected[o];
     if (queue.items.size() == 0) begin
       fail($sformatf("%s: unexpected flit %s", where, flit_text(flit)));
       return;
@@ -525,9 +529,7 @@
 
   function automatic bit drained();
     for (int s = 0; s < SOURCES; s++)
-      if (stream[s].beats.size() != 0 || geo_valid[s] ||
-          ((!model[s].poison_all || model[s].traced) && model[s].pending() != 0))
-        return 0;
+      if (stream[s].beats.size() != 0 || geo_valid[s] || model[s].pending() != 0) return 0;
     for (int o = 0; o < OUTPUTS; o++)
       if (!rx_hold[o] && (occupancy[o] != 0 || out_valid[o] === 1'b1)) return 0;
     return 1;
@@ -1249,6 +1251,101 @@
     traffic_burst(30);
   endtask
 
+  // three new vertices, a triangle on them whose reserved field and parity bits are
+  // changed after its parity is made, and a second triangle on the same vertices
+  function automatic void reserved_case(int s, bit [15:0] field, bit [15:0] par_flip);
+    pxb_stream st = stream[s];
+    bit [31:0] n = st.next_vertex;
+    beat_t beat;
+    new_vertex(s);
+    new_vertex(s);
+    new_vertex(s);
+    beat = make_beat(2'd1, st.triangle_data(n, n + 1, n + 2));
+    beat.data[127:112] = field;
+    beat.par ^= par_flip;
+    st.beats.push_back(beat);
+    st.triangle(n + 2, n, n + 1);
+  endfunction
+
+  task automatic check_sticky_and_reset(int s, string phase);
+    bit [31:0] value;
+    if (err !== 1'b1) fail({"err low after ", phase});
+    tap_read(IR_ERR_STATUS, 11, value);
+    if (value[5:0] !== 6'(1 << s))
+      fail($sformatf("ERR_STATUS partitions %b after %s in source %0d", value[5:0], phase, s));
+    for (int o = 0; o < OUTPUTS; o++)
+      if (value[6 + o] !== perr_seen[o])
+        fail($sformatf("ERR_STATUS output %0d reads %b, perr seen %b", o, value[6 + o], perr_seen[o]));
+    core_reset(MIN_RESET_CYCLES);
+    wait_reset_done();
+    if (err !== 1'b0) fail("err still high after a core reset");
+  endtask
+
+  task automatic run_reserved();
+    int s = rng.below(SOURCES);
+    bit [15:0] field = 16'(1) << rng.below(16);
+    int in_flight;
+    int later;
+    int poisoned;
+    pxb_stream st;
+    err_allowed = 1;
+    set_delays(2);
+
+    // field set in mid-traffic, with good parity
+    start_sources(BODY_RANDOM, 40);
+    while (model[s].triangles < 12) @(negedge clk);
+    if (err !== 1'b0) fail("err high before the reserved field");
+    reserved_case(s, field, byte_parity({field, 112'h0}));
+    while (!model[s].poison_all) @(negedge clk);
+    in_flight = model[s].pending();
+    later = accepted[s];
+    note($sformatf("source %0d: reserved field %h taken with %0d flits in flight", s, field, in_flight));
+    if (in_flight == 0) fail("no flits in flight behind the reserved field");
+    wait_sources();
+    drain();
+    later = accepted[s] - later;
+    note($sformatf("source %0d: %0d beats and %0d poisoned flits after the reserved field", s, later,
+                   poisoned_late[s]));
+    if (later < 2 || poisoned_late[s] == 0) fail("no traffic after the reserved field");
+    check_sticky_and_reset(s, "a reserved field");
+
+    // field set with bad parity on its byte, and a clean triangle after it
+    s = (s + 1 + rng.below(SOURCES - 1)) % SOURCES;
+    reserved_case(s, 16'h0800, '0);
+    wait_source(s);
+    poisoned = poisoned_late[s];
+    reserved_case(s, '0, '0);
+    wait_source(s);
+    if (poisoned_late[s] == poisoned) fail("no poisoned flits after the reserved field");
+    check_sticky_and_reset(s, "a reserved field with bad parity");
+
+    // field zero with bad parity poisons only that triangle's triangle flits
+    s = (s + 1 + rng.below(SOURCES - 1)) % SOURCES;
+    st = stream[s];
+    reserved_case(s, '0, 16'h4000);
+    // a flush with its upper bits set is no error
+    st.beats.push_back(make_beat(2'd2, {16'hFFFF, 112'h2}));
+    reserved_case(s, '0, '0);
+    wait_source(s);
+    if (model[s].poison_all) fail("poison-all after a reserved byte parity error");
+    check_sticky_and_reset(s, "a reserved byte parity error");
+    traffic_burst(5);
+  endtask
+
+  task automatic run_idcode();
+    bit [31:0] value;
+    check_idcode();
+    tap_ir(IR_IDCODE);
+    check_idcode();
+    tap_reset(3);
+    tap_idle();
+    check_idcode();
+    // bypass is one bit and captures zero
+    tap_ir(4'b1111);
+    tap_dr(8, 32'hA5, value);
+    if (value[7:0] !== 8'h4A) fail($sformatf("BYPASS shifted out %h", value[7:0]));
+  endtask
+
   initial begin
     // The design's own assertions wait for the first reset, because runs on a netlist start
     // from random register values.
@@ -1276,7 +1373,10 @@
       perr_seen[o] = 0;
       busy_cycles[o] = 0;
     end
-    for (int s = 0; s < SOURCES; s++) accepted[s] = 0;
+    for (int s = 0; s < SOURCES; s++) begin
+      accepted[s] = 0;
+      poisoned_late[s] = 0;
+    end
     clear_state();
     set_delays(0);
     set_hold(0);
@@ -1307,13 +1407,15 @@
       "reset": begin cycle_limit = 400000; run_reset(); end
       "edges": begin cycle_limit = 60000; run_edges(); end
       "bist": begin cycle_limit = 100000; run_bist(); end
+      "reserved": begin cycle_limit = 60000; run_reserved(); end
+      "idcode": begin cycle_limit = 20000; run_idcode(); end
       default: fail({"no such test ", test});
     endcase
 
     drain();
     for (int s = 0; s < SOURCES; s++)
-      $display("source %0d: %0d beats, %0d triangles, %0d flits", s, accepted[s], model[s].triangles,
-               model[s].flits);
+      $display("source %0d: %0d beats, %0d triangles, %0d flits, %0d reserved fields", s, accepted[s],
+               model[s].triangles, model[s].flits, model[s].reserved_fields);
     for (int o = 0; o < OUTPUTS; o++)
       $display("output %0d: %0d flits, %0d poisoned", o, received[o], poisoned_seen[o]);
     $display("%0d cycles, %0d errors", cycle, errors);
diff -ru a/tb/pxb_ref_pkg.sv b/tb/pxb_ref_pkg.sv
--- a/tb/pxb_ref_pkg.sv
+++ b/tb/pxb_ref_pkg.sv
@@ -182,12 +182,14 @@
     named_queue  named[OWNERS];
     int         triangles;
     int         flits;
+    int         reserved_fields;
 
     function new(int source, bit [1:0] die);
       this.source = source;
       this.die = die;
       triangles = 0;
       flits = 0;
+      reserved_fields = 0;
       foreach (expected[o]) expected[o] = new();
       foreach (named[o]) named[o] = new();
       reset();
@@ -234,8 +236,11 @@
     function void accept(beat_t beat);
       bit [15:0] bad = beat.par ^ byte_parity(beat.data);
       bit cut = half && beat.kind != 2'd0;
+      // a triangle whose reserved field is not zero is a sequence error
+      bit reserved = beat.kind == 2'd1 && beat.data[127:112] != 0;
+      if (reserved) reserved_fields++;
       if (poison_all && !traced) return;
-      if (beat.kpar != ^beat.kind || beat.kind == 2'd3 || cut) begin
+      if (beat.kpar != ^beat.kind || beat.kind == 2'd3 || cut || reserved) begin
         poison_all = 1;
         if (!traced) return;
       end
