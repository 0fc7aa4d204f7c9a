--- a/tb/hau_tb.sv
+++ b/tb/hau_tb.sv
@@ -1923,6 +1923,7 @@
       "resets": run_resets();
       "random": run_random();
       "model": run_model_cases();
+      "idle": run_idle();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
@@ -2686,6 +2687,403 @@
     check_counters("any-hit cases");
   endtask
 
+  // Batches in arrival order, logged for the idle test only
+  longint     idle_logged = 0;
+  longint     idle_batch_start [$];
+  int         idle_batch_beats [$];
+  logic [7:0] idle_batch_shader [$];
+  longint     idle_offset = 0;
+
+  always @(posedge clk) begin
+    #(period_ns / 16.0);
+    if (test_name == "idle" && total_batches > idle_logged) begin
+      idle_batch_start.push_back(batch_start_cycle);
+      idle_batch_beats.push_back(last_batch_beats);
+      idle_batch_shader.push_back(last_batch_shader);
+      idle_logged = total_batches;
+    end
+  end
+
+  // Rays of any-hits of one shader on one key, held at the responder until released. Every
+  // lookup of the key must have merged into one request, so that a single return serves all.
+  task automatic idle_prepare(logic [7:0] shader, logic [3:0] slices, int first_context, int rays,
+                              int beats, output logic [39:0] key);
+    logic [17:0] ray;
+    longint      since;
+
+    key = directed_key(int'(shader));
+    held_keys[key] = 1'b1;
+    for (int slice = 0; slice < SLICES; slice++) begin
+      if (slices[slice]) begin
+        for (int index = 0; index < rays; index++) begin
+          claim_context(slice, first_context + index, ray);
+          for (int beat = 0; beat < beats; beat++) begin
+            inject_beat(beat % 2, candidate(ray, distance_value(90 - beat), key, STATE_UNKNOWN_OPAQUE,
+                                            beat == beats - 1), 1'b0);
+          end
+        end
+      end
+    end
+    wait_injected();
+    since = cycle;
+    while (!request_cycle_by_key.exists(key) && cycle < since + 200) begin
+      tick(1);
+    end
+    tick(return_latency_max + 8);
+    if (!request_count_by_key.exists(key) || request_count_by_key[key] != 1) begin
+      fail($sformatf("idle: key %010h of shader %02h gave %0d requests, expected 1", key, shader,
+                     request_count_by_key.exists(key) ? request_count_by_key[key] : 0));
+    end
+  endtask
+
+  // Frees a held key so that its return is taken in the given cycle
+  task automatic idle_release(logic [39:0] key, longint at, string what);
+    if (cycle >= at) begin
+      fail($sformatf("%s: return planned for cycle %0d, key still held at cycle %0d", what, at, cycle));
+    end
+    while (cycle < at - 1) begin
+      tick(1);
+    end
+    held_keys.delete(key);
+    tick(1);
+    if (!return_cycle_by_key.exists(key) || return_cycle_by_key[key] != at) begin
+      fail($sformatf("%s: return of key %010h not taken in cycle %0d", what, key, at));
+    end
+  endtask
+
+  task automatic idle_drop_batch();
+    idle_batch_start.delete(0);
+    idle_batch_beats.delete(0);
+    idle_batch_shader.delete(0);
+  endtask
+
+  // Takes the next logged batch and checks its shader, size and first cycle, the last only when
+  // start is not negative
+  task automatic idle_expect_batch(string what, logic [7:0] shader, int beats, longint start);
+    longint deadline;
+
+    deadline = (start < 0 ? cycle : start) + 200;
+    while (idle_batch_start.size() == 0 && cycle < deadline) begin
+      tick(1);
+    end
+    if (idle_batch_start.size() == 0) begin
+      fail($sformatf("%s: no batch by cycle %0d, expected %0d beats of shader %02h from cycle %0d",
+                     what, cycle, beats, shader, start));
+      return;
+    end
+    note($sformatf("%s: batch from cycle %0d, shader %02h, beats %0d", what, idle_batch_start[0],
+                   idle_batch_shader[0], idle_batch_beats[0]));
+    if (idle_batch_shader[0] != shader || idle_batch_beats[0] != beats
+        || (start >= 0 && idle_batch_start[0] != start)) begin
+      fail($sformatf("%s: batch from cycle %0d, shader %02h, beats %0d; expected cycle %0d, shader %02h, beats %0d",
+                     what, idle_batch_start[0], idle_batch_shader[0], idle_batch_beats[0], start,
+                     shader, beats));
+    end
+    idle_drop_batch();
+  endtask
+
+  // Every any-hit and result delivered, and no batch beyond those expected
+  task automatic idle_finish(string what);
+    wait_quiet(2000, what);
+    tick(20);
+    if (idle_batch_start.size() != 0) begin
+      fail($sformatf("%s: unexpected batches (%0d), the first from cycle %0d, shader %02h, beats %0d",
+                     what, idle_batch_start.size(), idle_batch_start[0], idle_batch_shader[0],
+                     idle_batch_beats[0]));
+    end
+    while (idle_batch_start.size() != 0) begin
+      idle_drop_batch();
+    end
+  endtask
+
+  // One any-hit of a shader through the given slice, returned two cycles on
+  task automatic idle_entry(logic [7:0] shader, int slice, int context_index, string what,
+                            output longint at);
+    logic [39:0] key;
+
+    idle_prepare(shader, 4'(1 << slice), context_index, 1, 1, key);
+    at = cycle + 2;
+    idle_release(key, at, what);
+  endtask
+
+  task automatic idle_expect_none(string what, int cycles);
+    tick(cycles);
+    if (idle_batch_start.size() != 0) begin
+      fail($sformatf("%s: batch from cycle %0d, shader %02h, beats %0d, expected none", what,
+                     idle_batch_start[0], idle_batch_shader[0], idle_batch_beats[0]));
+      while (idle_batch_start.size() != 0) begin
+        idle_drop_batch();
+      end
+    end
+  endtask
+
+  // The oldest bin may only close once the entry that made the last bin busy is in
+  task automatic idle_expect_busy(string what, logic [7:0] shader, int beats, longint entry);
+    if (idle_batch_start.size() != 0 && idle_batch_start[0] <= entry) begin
+      fail($sformatf("%s: batch from cycle %0d, before the last bin turned busy in cycle %0d", what,
+                     idle_batch_start[0], entry));
+    end
+    idle_expect_batch($sformatf("%s, last entry returned in cycle %0d", what, entry), shader, beats, -1);
+  endtask
+
+  // Clearing coalescing launches every open bin as it stands, in no given order
+  task automatic idle_flush(string what, logic [7:0] shaders [$], int beats [$]);
+    longint deadline;
+    int     found;
+
+    if (idle_batch_start.size() != 0) begin
+      fail($sformatf("%s: batch from cycle %0d, shader %02h, beats %0d, before coalescing was cleared",
+                     what, idle_batch_start[0], idle_batch_shader[0], idle_batch_beats[0]));
+    end
+    set_control(3'b011);
+    deadline = cycle + 200;
+    while (idle_batch_start.size() < shaders.size() && cycle < deadline) begin
+      tick(1);
+    end
+    set_control(3'b111);
+
+    while (idle_batch_start.size() != 0) begin
+      found = -1;
+      foreach (shaders[index]) begin
+        if (shaders[index] == idle_batch_shader[0]) begin
+          found = index;
+        end
+      end
+      if (found < 0) begin
+        fail($sformatf("%s: batch from cycle %0d, shader %02h, beats %0d, not an open bin's", what,
+                       idle_batch_start[0], idle_batch_shader[0], idle_batch_beats[0]));
+      end else begin
+        if (beats[found] != idle_batch_beats[0]) begin
+          fail($sformatf("%s: batch from cycle %0d, shader %02h, beats %0d, expected %0d beats", what,
+                         idle_batch_start[0], idle_batch_shader[0], idle_batch_beats[0], beats[found]));
+        end
+        shaders.delete(found);
+        beats.delete(found);
+      end
+      idle_drop_batch();
+    end
+    foreach (shaders[index]) begin
+      fail($sformatf("%s: no flushed batch of shader %02h", what, shaders[index]));
+    end
+  endtask
+
+  task automatic run_idle();
+    logic [39:0] keys [4];
+    logic [39:0] opening [8];
+    logic [39:0] ninth;
+    logic [39:0] key;
+    longint      start;
+    longint      at;
+    int          timeout;
+    logic [7:0]  shaders [$];
+    int          beats [$];
+
+    cycle_limit = 10000;
+    start_run();
+    stream_defaults();
+    return_latency_min = 8;
+    return_latency_max = 8;
+
+    // The offset from a key's return to the first beat of a batch that timed out, less the timeout
+    case_begin("idle: one-entry bin at BIN_TIMEOUT 64 gives the launch offset");
+    set_timeout(64);
+    idle_prepare(8'hD0, 4'b0001, 0, 1, 1, key);
+    start = cycle + 2;
+    idle_release(key, start, "one entry");
+    while (idle_batch_start.size() == 0 && cycle < start + 300) begin
+      tick(1);
+    end
+    if (idle_batch_start.size() == 0) begin
+      fail("one entry: no batch within 300 cycles of the return");
+    end else begin
+      idle_offset = idle_batch_start[0] - start - 64;
+      note($sformatf("one entry: batch %0d cycles after the return, offset %0d", idle_batch_start[0] - start,
+                     idle_offset));
+      if (idle_offset < 0 || idle_offset > 64) begin
+        fail($sformatf("one entry: batch %0d cycles after the return at BIN_TIMEOUT 64",
+                       idle_batch_start[0] - start));
+      end
+      idle_drop_batch();
+    end
+    idle_finish("one entry");
+
+    case_begin("idle: entry every 40 cycles at BIN_TIMEOUT 64, one batch once full");
+    idle_prepare(8'hD1, 4'b0001, 0, 1, 1, key);
+    start = cycle + 2;
+    for (int index = 0; index < BIN_ENTRIES; index++) begin
+      idle_release(key, start, "every 40 cycles");
+      if (index < BIN_ENTRIES - 1) begin
+        idle_prepare(8'hD1, 4'b0001, (index + 1) % 4, 1, 1, key);
+        start += 40;
+      end
+    end
+    if (idle_batch_start.size() != 0) begin
+      fail($sformatf("every 40 cycles: %0d batches before the bin was full, the first from cycle %0d, beats %0d",
+                     idle_batch_start.size(), idle_batch_start[0], idle_batch_beats[0]));
+      while (idle_batch_start.size() != 0) begin
+        idle_drop_batch();
+      end
+    end
+    idle_expect_batch("every 40 cycles", 8'hD1, BIN_ENTRIES, start + idle_offset);
+    idle_finish("every 40 cycles");
+
+    case_begin("idle: bin left idle launches 64 cycles after its latest entry");
+    for (int index = 0; index < 3; index++) begin
+      idle_prepare(8'hD2, 4'b0001, index, 1, 1, keys[index]);
+    end
+    start = cycle + 2;
+    for (int index = 0; index < 3; index++) begin
+      idle_release(keys[index], start + 40 * index, "left idle");
+    end
+    idle_expect_batch("left idle", 8'hD2, 3, start + 80 + 64 + idle_offset);
+    idle_finish("left idle");
+
+    case_begin("idle: entry exactly BIN_TIMEOUT cycles after the one before keeps the bin open");
+    for (int index = 0; index < 3; index++) begin
+      idle_prepare(8'hD3, 4'b0001, index, 1, 1, keys[index]);
+    end
+    start = cycle + 2;
+    for (int index = 0; index < 3; index++) begin
+      idle_release(keys[index], start + 64 * index, "64 cycles apart");
+    end
+    idle_expect_batch("64 cycles apart", 8'hD3, 3, start + 128 + 64 + idle_offset);
+    idle_finish("64 cycles apart");
+
+    // One cycle later the bin has timed out, so the second entry opens a new one
+    for (int index = 0; index < 2; index++) begin
+      idle_prepare(8'hD4, 4'b0001, index, 1, 1, keys[index]);
+    end
+    start = cycle + 2;
+    for (int index = 0; index < 2; index++) begin
+      idle_release(keys[index], start + 65 * index, "65 cycles apart");
+    end
+    idle_expect_batch("65 cycles apart", 8'hD4, 1, start + 64 + idle_offset);
+    idle_expect_batch("65 cycles apart", 8'hD4, 1, start + 65 + 64 + idle_offset);
+    idle_finish("65 cycles apart");
+
+    // Four rays of eight beats in one slice on one key retire one any-hit a cycle with no gap.
+    // A fifth ray is not added, because its last beat comes a few cycles behind the others.
+    for (int round = 0; round < 2; round++) begin
+      timeout = 1 - round;
+      case_begin($sformatf("idle: back-to-back stream of one shader at BIN_TIMEOUT %0d fills a batch of 32",
+                           timeout));
+      set_timeout(timeout);
+      idle_prepare(8'(8'hD5 + round), 4'b0001, 4, 4, 8, key);
+      start = cycle + 2;
+      idle_release(key, start, "stream");
+      idle_expect_batch($sformatf("stream at %0d", timeout), 8'(8'hD5 + round), BIN_ENTRIES,
+                        start + idle_offset + BIN_ENTRIES - 1);
+      idle_finish("stream");
+    end
+
+    // Slices 1 and 2 get each return in one cycle, so both any-hits are taken together
+    case_begin("idle: two writers into one bin in one cycle");
+    set_timeout(64);
+    for (int index = 0; index < 3; index++) begin
+      idle_prepare(8'hD7, 4'b0110, index, 1, 1, keys[index]);
+    end
+    start = cycle + 2;
+    for (int index = 0; index < 3; index++) begin
+      idle_release(keys[index], start + 40 * index, "two writers");
+    end
+    idle_expect_batch("two writers", 8'hD7, 6, start + 80 + 64 + idle_offset);
+    idle_finish("two writers");
+
+    // A ninth shader waits at the head of slice 0 until the oldest bin has left, so an any-hit
+    // of slice 1 behind it is taken as the second writer of its cycle. The last of the first
+    // eight comes from slice 3, which leaves the round-robin pointer at slice 0. Returns one cycle
+    // apart were seen to reach the bins up to a cycle late, so the first eight are three apart.
+    case_begin("idle: second writer of a cycle beside a waiting ninth shader reloads its bin");
+    for (int index = 0; index < 8; index++) begin
+      idle_prepare(8'(8'hE0 + index), 4'(1 << (index % 4)), 8 + index / 4, 1, 1, opening[index]);
+    end
+    idle_prepare(8'hE8, 4'b0001, 12, 1, 1, ninth);
+    idle_prepare(8'hE7, 4'b0010, 12, 1, 1, key);
+    start = cycle + 2;
+    for (int index = 0; index < 8; index++) begin
+      idle_release(opening[index], start + 3 * index, "second writer");
+    end
+    idle_release(ninth, start + 30, "second writer");
+    idle_release(key, start + 31, "second writer");
+    idle_expect_batch("second writer, oldest bin", 8'hE0, 1, -1);
+    for (int index = 1; index < 7; index++) begin
+      idle_expect_batch("second writer, timed out", 8'(8'hE0 + index), 1, start + 3 * index + 64 + idle_offset);
+    end
+    idle_expect_batch("second writer, reloaded", 8'hE7, 2, start + 31 + 64 + idle_offset);
+    idle_expect_batch("second writer, ninth shader", 8'hE8, 1, -1);
+    idle_finish("second writer");
+
+    case_begin("idle: BIN_TIMEOUT write while a bin is open");
+    idle_prepare(8'hD8, 4'b0001, 0, 1, 1, key);
+    start = cycle + 2;
+    idle_release(key, start, "raised while open");
+
+    // Write only once the entry is in its bin, and early enough to act before the bin times out
+    tick(24);
+    set_timeout(200);
+    if (cycle + 4 > start + 64) begin
+      fail($sformatf("raised while open: BIN_TIMEOUT in force only %0d cycles after the return", cycle + 4 - start));
+    end
+    idle_expect_batch("raised while open", 8'hD8, 1, start + 64 + idle_offset);
+    idle_finish("raised while open");
+
+    for (int index = 0; index < 2; index++) begin
+      idle_prepare(8'hD9, 4'b0001, index, 1, 1, keys[index]);
+    end
+    start = cycle + 2;
+    idle_release(keys[0], start, "lowered while open");
+    tick(24);
+    set_timeout(20);
+    idle_release(keys[1], start + 100, "lowered while open");
+    idle_expect_batch("lowered while open", 8'hD9, 2, start + 100 + 20 + idle_offset);
+    idle_finish("lowered while open");
+
+    // Busy bins. BIN_TIMEOUT is out of reach here, so no bin can close on its timer. Shader
+    // F0 + n goes through slice n mod 4, and every entry is returned tens of cycles after the one
+    // before, so each second entry comes in a later cycle than its bin's first. The oldest open bin
+    // closes once at least six bins are open and busy and none is closed or launching.
+    case_begin("idle: six busy bins close the oldest without a ninth shader");
+    set_timeout(16'hFFFF);
+    for (int index = 0; index < 8; index++) begin
+      idle_entry(8'(8'hF0 + index), index % 4, 12 + index / 4, "six busy", at);
+    end
+    for (int index = 0; index < 5; index++) begin
+      idle_entry(8'(8'hF0 + index), index % 4, 15 + index / 4, "six busy", at);
+    end
+    idle_expect_none("six busy, five busy bins keep every bin open", 300);
+    idle_entry(8'hF5, 1, 16, "six busy", at);
+    idle_expect_busy("six busy", 8'hF0, 2, at);
+    idle_expect_none("six busy, five busy bins left open", 300);
+
+    // F8 takes the freed bin 0 with one entry. Bin 0 was busy before it closed, and only the
+    // allocation clears that, so no bin closes until F8's second entry makes six busy bins again.
+    case_begin("idle: a bin stays busy until it is allocated again");
+    idle_entry(8'hF8, 0, 18, "busy kept", at);
+    idle_expect_none("busy kept, new bin not busy yet", 300);
+    idle_entry(8'hF8, 0, 19, "busy kept", at);
+    idle_expect_busy("busy kept", 8'hF1, 2, at);
+    idle_expect_none("busy kept, five busy bins left open", 300);
+
+    // Bin 1 is free now, and seven bins are open with five busy. F6's second entry makes six, and
+    // the oldest closes although a bin is free.
+    case_begin("idle: six busy bins close the oldest while a bin is free");
+    idle_entry(8'hF6, 2, 16, "with a free bin", at);
+    idle_expect_busy("with a free bin", 8'hF2, 2, at);
+    idle_expect_none("with a free bin, five busy bins left open", 300);
+    shaders.delete();
+    beats.delete();
+    for (int index = 3; index < 9; index++) begin
+      shaders.push_back(8'(8'hF0 + index));
+      beats.push_back(index == 7 ? 1 : 2);
+    end
+    idle_flush("with a free bin", shaders, beats);
+    idle_finish("with a free bin");
+
+    set_timeout(64);
+    stream_defaults();
+    check_counters("idle cases");
+  endtask
+
   task automatic run_axi();
     logic [31:0] data;
     logic [31:0] value;
