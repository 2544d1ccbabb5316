--- a/design.json
+++ b/design.json
@@ -64,13 +64,13 @@
       "+test=light_reads",
       "+test=ordering",
       "+test=passing_reads",
+      "+test=held_write_wrap",
       "+test=credits",
       "+test=config",
       "+test=backpressure",
       "+test=reset_core",
       "+test=reset_tx",
-      "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=1 +rounds=2"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -15,13 +15,13 @@
 +test=light_reads
 +test=ordering
 +test=passing_reads
++test=held_write_wrap
 +test=credits
 +test=config
 +test=backpressure
 +test=reset_core
 +test=reset_tx
-+test=random +seed=1
-+test=random +seed=2
++test=random +seed=1 +rounds=2
 endef
 export BENCH_RUNS
 
--- a/tb/drumlin_rqp_tb.sv
+++ b/tb/drumlin_rqp_tb.sv
@@ -9,6 +9,7 @@
   realtime tx_half = 0.667;
   string test_name = "workload";
   int unsigned seed = 1;
+  int rounds = 1;
   rqp_random random;
   bit started = 0;
   bit trace = 0;
@@ -46,6 +47,12 @@
   logic [7:0]   scan_in = 0;
   logic [7:0]   scan_out;
 
+  function automatic rqp_random stimulus_random(int unsigned stream_seed);
+    rqp_random generator;
+    generator = new(64'(stream_seed) * 64'h0000_0100_0000_01b3 + 64'(test_name.len()));
+    return generator;
+  endfunction
+
   // clocks and plusargs
   initial begin
     string text;
@@ -53,6 +60,8 @@
       test_name = text;
     if ($value$plusargs("seed=%d", seed))
       ;
+    if ($value$plusargs("rounds=%d", rounds))
+      ;
     trace = $test$plusargs("trace");
     if ($value$plusargs("period_ns=%s", text))
       core_period = text.atoreal();
@@ -60,7 +69,7 @@
     core_period = 2 * core_half;
     tx_half = 0.667;
     tx_period = 2 * tx_half;
-    random = new(64'(seed) * 64'h0000_0100_0000_01b3 + 64'(test_name.len()));
+    random = stimulus_random(seed);
     model = new(core_period, tx_period, 64'(seed));
     model.trace_flits = trace;
     started = 1;
@@ -1453,6 +1462,321 @@
     wait_drained();
   endtask
 
+  // Two writes held at a write limit of zero while 10,000 reads to other addresses pass them. The second write's
+  // command is fetched only after the first write has gone, when its count of older reads is 10,000 behind the reads
+  // placed, so a count that wraps at 8,192 would hold it for reads that never come.
+  task automatic held_free_path();
+    int reads;
+    int writes;
+    int waited;
+    int cycles;
+    int bound;
+    realtime raised;
+    set_limit(1, 48, 0, 64);
+    wait_sent();
+    wait_core(4);
+    reads = model.current.channel[1].cursor.next_read;
+    writes = model.current.channel[1].cursor.next_write;
+    submit(1, write_packet(fresh_address()));
+    submit(1, write_packet(fresh_address()));
+    for (int i = 0; i < 10000; i++)
+      submit(1, read_packet(fresh_address()));
+    wait_sent(16000);
+    waited = 0;
+    while (model.current.channel[1].cursor.next_read != reads + 10000 && waited < 400) begin
+      wait_core(1);
+      waited++;
+    end
+    expect_delivered(1, reads + 10000, writes, "10,000 reads past two held writes");
+
+    // Both writes must arrive within 26 core cycles of the raised limit taking effect, with no request after it.
+    // Their ten slots are placed one a cycle, the flit commits three cycles after its last grant and starts on the
+    // lanes about five cycles later, and its last beat follows three clk_tx cycles on: 23 cycles in all, as measured.
+    // The bound leaves three cycles for the clk_tx phase at the raise and no more, because a second write that waits
+    // one needless cycle at the head of the empty write queue misses the first write's flit and takes 30.
+    bound = 26;
+    set_limit(1, 16, 32, 64);
+    wait_sent();
+    raised = model.limit_history[1][$].time_set;
+    while (model.current.channel[1].cursor.next_write != writes + 2 && $realtime < raised + bound * core_period)
+      @(negedge clk_core);
+    cycles = $rtoi($ceil(($realtime - raised) / core_period));
+    if (model.current.channel[1].cursor.next_write != writes + 2) begin
+      model.fail($sformatf("%0d of 2 held writes placed within %0d core cycles of the write limit raised at %0.3f",
+                           model.current.channel[1].cursor.next_write - writes, bound, raised));
+      return;
+    end
+    $display("both held writes placed %0d core cycles after the write limit was raised", cycles);
+    wait_drained();
+    check_registers();
+  endtask
+
+  // Waits until channel c has delivered the given counts, or for at most bound core cycles.
+  task automatic wait_delivered(int c, int reads, int writes, int bound);
+    int waited;
+    waited = 0;
+    while ((model.current.channel[c].cursor.next_read != reads || model.current.channel[c].cursor.next_write != writes)
+           && waited < bound) begin
+      wait_core(1);
+      waited++;
+    end
+  endtask
+
+  // The writes of channel c must all be placed within bound core cycles of the last limit change taking effect.
+  task automatic expect_writes_within(int c, int writes, int held, int bound, string what);
+    realtime raised;
+    int cycles;
+    raised = model.limit_history[c][$].time_set;
+    while (model.current.channel[c].cursor.next_write != writes && $realtime < raised + bound * core_period)
+      @(negedge clk_core);
+    cycles = $rtoi($ceil(($realtime - raised) / core_period));
+    if (model.current.channel[c].cursor.next_write != writes)
+      model.fail($sformatf("%s: %0d of %0d held writes placed within %0d core cycles of the limit change at %0.3f", what,
+                           held - (writes - model.current.channel[c].cursor.next_write), held, bound, raised));
+    else
+      $display("%s: %0d held writes placed %0d core cycles after the limit change", what, held, cycles);
+  endtask
+
+  // A reset of the transmit side lets wait_drained skip requests taken before it, so the channel's own counts are
+  // awaited instead: none of its requests was on the link when the reset fell.
+  task automatic wait_channel_drained(int c, int timeout = 4000);
+    wait_delivered(c, model.current.channel[c].reads.size(), model.current.channel[c].writes.size(), timeout);
+    expect_delivered(c, model.current.channel[c].reads.size(), model.current.channel[c].writes.size(),
+                     "requests of the channel after its held writes were released");
+    wait_core(30);
+  endtask
+
+  // limit change on one port, with the other ports still sending
+  task automatic set_limit_now(int c, int reads, int writes, int data);
+    set_limit(c, reads, writes, data);
+    wait_channel_sent(0);
+    wait_core(4);
+  endtask
+
+  int held_phase = 0;
+  int count_reads;
+  int count_writes;
+  bit [39:0] wrap_address;
+  int wrap_reads;
+  int wrap_writes;
+  int full_reads;
+  int full_writes;
+
+  // Channel 1: the pair's second write enters the stream with 8,193 younger reads placed and the third with
+  // exactly 8,192. The reads then stop at a read limit of zero, and a read, a write and two reads follow. The
+  // passing reads leave the frontier at the new write's number, so it takes the count path and waits for the read.
+  task automatic count_path_setup();
+    set_limit_now(1, 48, 0, 64);
+    count_reads = model.current.channel[1].cursor.next_read;
+    count_writes = model.current.channel[1].cursor.next_write;
+    submit(1, write_packet(fresh_address()));
+    submit(1, write_packet(fresh_address()));
+    submit(1, read_packet(fresh_address()));
+    submit(1, write_packet(fresh_address()));
+    for (int i = 0; i < 8192; i++)
+      submit(1, read_packet(fresh_address()));
+    wait_channel_sent(1, 12000);
+    wait_delivered(1, count_reads + 8193, count_writes, 400);
+    expect_delivered(1, count_reads + 8193, count_writes, "8,193 reads past three held writes");
+    set_limit_now(1, 0, 0, 64);
+    submit(1, read_packet(fresh_address()));
+    submit(1, write_packet(fresh_address()));
+    submit(1, read_packet(fresh_address()));
+    submit(1, read_packet(fresh_address()));
+    wait_channel_sent(1);
+    wait_core(40);
+    expect_delivered(1, count_reads + 8193, count_writes, "reads held at a read limit of zero");
+  endtask
+
+  // Channel 2: 250 writes, then writes 250 to 257 held with reads between them and 8,193 reads behind, all of which
+  // pass. A read to write 257's address is held by it, and write 258 (number 2) waits for that read on the count
+  // path, with its number and the frontier both past the wrap.
+  task automatic number_wrap_setup();
+    for (int i = 0; i < 250; i++)
+      submit(2, write_packet(fresh_address()));
+    wait_channel_sent(2, 3000);
+    wait_delivered(2, 0, 250, 400);
+    expect_delivered(2, 0, 250, "250 writes ahead of the wrap");
+    set_limit_now(2, 48, 0, 64);
+    wrap_reads = model.current.channel[2].cursor.next_read;
+    wrap_writes = model.current.channel[2].cursor.next_write;
+    for (int w = 250; w < 258; w++) begin
+      wrap_address = fresh_address();
+      submit(2, write_packet(wrap_address));
+      for (int i = 0; i < w % 3; i++)
+        submit(2, read_packet(fresh_address()));
+    end
+    for (int i = 0; i < 8193; i++)
+      submit(2, read_packet(fresh_address()));
+    submit(2, read_packet(wrap_address));
+    submit(2, write_packet(fresh_address()));
+    for (int i = 0; i < 5; i++)
+      submit(2, read_packet(fresh_address()));
+    wait_channel_sent(2, 12000);
+    wait_delivered(2, wrap_reads + 8202, wrap_writes, 400);
+    wait_core(40);
+    expect_delivered(2, wrap_reads + 8202, wrap_writes, "8,202 reads past writes 250 to 257");
+  endtask
+
+  // Channel 3: two writes held while 8,193 reads pass, then 30 writes with a read after each but the last. The
+  // window holds writes 0 to 7, and the reads stamped up to 8 pass. The other 24 writes wait outside the window with
+  // the 23 reads behind them. No read follows the last write, because the port stays not ready with 32 writes held.
+  task automatic window_full_setup();
+    set_limit_now(3, 48, 0, 64);
+    full_reads = model.current.channel[3].cursor.next_read;
+    full_writes = model.current.channel[3].cursor.next_write;
+    submit(3, write_packet(fresh_address()));
+    submit(3, write_packet(fresh_address()));
+    for (int i = 0; i < 8193; i++)
+      submit(3, read_packet(fresh_address()));
+    for (int w = 0; w < 30; w++) begin
+      submit(3, write_packet(fresh_address()));
+      if (w < 29)
+        submit(3, read_packet(fresh_address()));
+    end
+    wait_channel_sent(3, 12000);
+    wait_delivered(3, full_reads + 8199, full_writes, 400);
+    wait_core(40);
+    expect_delivered(3, full_reads + 8199, full_writes, "8,199 reads past a full window");
+  endtask
+
+  // Order one raises the write limit while the read limit is still zero. The three older writes must go and the
+  // fourth must stay behind the held read. Order two holds a read by an older write's address, which frees it as
+  // that write goes.
+  //
+  // Bounds follow the first phase: slots one a cycle, then about 13 cycles from the last grant to the flit's last
+  // beat. Three writes are 15 slots (about 28 cycles, bound 45). The released read and the write are 6 slots (about
+  // 19 cycles, bound 35). Two writes and the read between them are 11 slots, plus a cycle or two for the read's
+  // address check after the first write's last data slot (about 26 cycles, bound 45).
+  task automatic count_path_release();
+    int reads;
+    int writes;
+    bit [39:0] address;
+    set_limit_now(1, 0, 32, 64);
+    expect_writes_within(1, count_writes + 3, 3, 45, "count path, three writes ahead of a held read");
+    if (model.errors != 0)
+      return;
+    wait_core(100);
+    expect_delivered(1, count_reads + 8193, count_writes + 3, "write behind a read held at a read limit of zero");
+    set_limit_now(1, 48, 32, 64);
+    expect_writes_within(1, count_writes + 4, 1, 35, "count path, write behind the read released by the read limit");
+    if (model.errors != 0)
+      return;
+    wait_channel_drained(1);
+
+    set_limit_now(1, 48, 0, 64);
+    reads = model.current.channel[1].cursor.next_read;
+    writes = model.current.channel[1].cursor.next_write;
+    address = fresh_address();
+    submit(1, write_packet(address));
+    for (int i = 0; i < 20; i++)
+      submit(1, read_packet(fresh_address()));
+    submit(1, read_packet(address));
+    submit(1, write_packet(fresh_address()));
+    submit(1, read_packet(fresh_address()));
+    submit(1, read_packet(fresh_address()));
+    wait_channel_sent(1);
+    wait_core(40);
+    expect_delivered(1, reads + 20, writes, "read held by an older write's address");
+    set_limit_now(1, 48, 32, 64);
+    expect_writes_within(1, writes + 2, 2, 45, "count path, write behind a read held by an address match");
+    if (model.errors != 0)
+      return;
+    wait_channel_drained(1);
+    check_registers();
+  endtask
+
+  // Nine writes and the read held by write 257 are 46 slots, so about 59 cycles. Writes that enter the window
+  // after the raise add a few more, and the bound is 100.
+  task automatic number_wrap_release();
+    set_limit_now(2, 16, 32, 64);
+    expect_writes_within(2, wrap_writes + 9, 9, 100, "writes 250 to 258 across the wrap");
+    if (model.errors != 0)
+      return;
+    wait_channel_drained(2);
+    check_registers();
+  endtask
+
+  // A transmit reset falls first, while the writes are held, so that they go out on the restarted link. The 32
+  // writes and the 23 reads between them are 183 slots, so about 196 cycles, plus a cycle for each write that enters
+  // the window after the raise. The bound is 320.
+  task automatic window_full_release();
+    tx_reset_pulse(5, 0);
+    wait_link();
+    wait_core(10);
+    set_limit_now(3, 48, 32, 64);
+    expect_writes_within(3, full_writes + 32, 32, 320, "32 writes with the window full");
+    if (model.errors != 0)
+      return;
+    wait_channel_drained(3);
+    check_registers();
+  endtask
+
+  // Channel 2, once quiet: 200 writes with no read, then a read held at a read limit of zero and a write behind it.
+  // Every write below the window's head is placed, so the frontier must follow the head to the new write's number.
+  // A frontier left at the last read's stamp would sit 200 numbers back, which reads as 56 ahead modulo 256 and
+  // frees the write past the read. The release is the read and the write, 6 slots, bound 35 as in phase 2.
+  task automatic long_write_run();
+    int reads;
+    int writes;
+    reads = model.current.channel[2].cursor.next_read;
+    writes = model.current.channel[2].cursor.next_write;
+    for (int i = 0; i < 200; i++)
+      submit(2, write_packet(fresh_address()));
+    wait_channel_sent(2, 3000);
+    wait_delivered(2, reads, writes + 200, 400);
+    expect_delivered(2, reads, writes + 200, "200 writes with no read");
+
+    set_limit_now(2, 0, 0, 64);
+    submit(2, read_packet(fresh_address()));
+    submit(2, write_packet(fresh_address()));
+    wait_channel_sent(2);
+    wait_core(40);
+    set_limit_now(2, 0, 32, 64);
+    wait_core(100);
+    expect_delivered(2, reads, writes + 200, "write behind a read held at a read limit of zero after 200 writes");
+    if (model.errors != 0)
+      return;
+
+    set_limit_now(2, 16, 32, 64);
+    expect_writes_within(2, writes + 201, 1, 35, "write behind the read released after 200 writes");
+    if (model.errors != 0)
+      return;
+    wait_channel_drained(2);
+    check_registers();
+  endtask
+
+  // The later phases hold writes on channels 1, 2 and 3 at once, so that their passing reads share the link, and
+  // release them one channel at a time. Phase 5 follows on channel 2. With +phase=n only phase n runs.
+  task automatic run_held_write_wrap();
+    if ($value$plusargs("phase=%d", held_phase))
+      ;
+    if (held_phase <= 1)
+      held_free_path();
+    if (model.errors != 0 || held_phase == 1)
+      return;
+
+    fork
+      if (held_phase inside {0, 2})
+        count_path_setup();
+      if (held_phase inside {0, 3})
+        number_wrap_setup();
+      if (held_phase inside {0, 4})
+        window_full_setup();
+    join
+    if (model.errors != 0)
+      return;
+
+    if (held_phase inside {0, 2})
+      count_path_release();
+    if (model.errors == 0 && held_phase inside {0, 3})
+      number_wrap_release();
+    if (model.errors == 0 && held_phase inside {0, 4})
+      window_full_release();
+    if (model.errors == 0 && held_phase inside {0, 5})
+      long_write_run();
+  endtask
+
   task automatic run_backpressure();
     // every port fills its write buffer once and its read queue once; channel 0 fills behind held credits
     // with two requests placed, so that its port stays open for the configuration packets that release it
@@ -1746,7 +2070,24 @@
     check_registers();
   endtask
 
+  // Each later round re-seeds the stimulus as a run with +seed=seed+round would at start-up. The reference model and
+  // far end are kept, so the far end's own random stream continues from round one.
   task automatic run_random();
+    if (rounds < 1) begin
+      model.fail($sformatf("+rounds=%0d asks for no random round", rounds));
+      return;
+    end
+    for (int round = 0; round < rounds; round++) begin
+      if (round > 0)
+        random = stimulus_random(seed + round);
+      random_round();
+      $display("random round %0d of %0d with seed %0d drained at core cycle %0d", round + 1, rounds, seed + round,
+               core_cycle);
+    end
+    $display("FIGURE random_read_latency_max %0d", model.latency_max);
+  endtask
+
+  task automatic random_round();
     write_percent = random.range(50, 90);
     collide_percent = random.range(5, 40);
     framing_percent = 3;
@@ -1808,7 +2149,6 @@
     wait_drained(8000);
     model.check_drained();
     check_registers();
-    $display("FIGURE random_read_latency_max %0d", model.latency_max);
   endtask
 
   initial begin
@@ -1823,6 +2163,7 @@
       "config": run_config();
       "backpressure": run_backpressure();
       "passing_reads": run_passing_reads();
+      "held_write_wrap": run_held_write_wrap();
       "reset_core": run_reset_core();
       "reset_tx": run_reset_tx();
       "random": run_random();
