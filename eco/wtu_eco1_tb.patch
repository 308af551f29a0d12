--- a/tb/wtu_tb.sv
+++ b/tb/wtu_tb.sv
@@ -1073,6 +1073,99 @@
     run_frame(twin, 1, "8-page frame in the twin region");
 
     replacement(f.base);
+
+    narrow_frame();
+  endtask
+
+  // Narrow lines with a TLB miss on every page: STRIDE 4096 gives each line
+  // a page of its own, and R and B take 100 cycles as in the workload. Only
+  // two lines are in translation at a time, so the pixels of two lines must
+  // last as long as one walk. A translation that falls behind by a few
+  // cycles a line would fill the buffer only after thousands of lines, so
+  // besides pix_halt the backlog from each line's last pair to the AW of its
+  // last burst must not grow from the start of the frame to its end.
+  // +narrow_width sets another width, and below NARROW_WIDTH a failure is a
+  // known miss of the requirement.
+  localparam int NARROW_WIDTH = 40;
+  localparam int NARROW_LINES = 1300;
+  localparam int NARROW_WINDOW = 100;
+
+  bit     narrow_watch;
+  longint narrow_eol_at [$];
+
+  initial begin
+    narrow_watch = 0;
+  end
+
+  always @(posedge pclk) begin
+    if (narrow_watch && pix_valid && pix_eol) begin
+      narrow_eol_at.push_back(u_axi.cycle);
+    end
+  end
+
+  task automatic narrow_frame();
+    frame_t f;
+    counters_t prior;
+    counters_t latest;
+    int width;
+    int bursts;
+    real early;
+    real late;
+    real line_cycles;
+    string what;
+    string known;
+    width = NARROW_WIDTH;
+    void'($value$plusargs("narrow_width=%d", width));
+    what = $sformatf("%0d lines of %0d pixels, one page each", NARROW_LINES, width);
+    u_axi.read_latency = 100;
+    u_axi.write_latency = 100;
+    f = make_frame(new_region(12'h000), 4096, width, NARROW_LINES, new_root());
+    map_frame(f);
+    read_counters(prior);
+    u_axi.clear_record();
+    u_pixel.clear();
+    load_translations(f);
+    start_frame(f);
+    u_pixel.halt_cycles = 0;
+    u_pixel.counting = 1;
+    narrow_eol_at.delete();
+    narrow_watch = 1;
+    queue_frame(f);
+    finish_frame(300000);
+    u_pixel.counting = 0;
+    narrow_watch = 0;
+    check_frame(prior, -1, 1, what);
+    read_counters(latest);
+    check_walks(f, difference(latest, prior), what);
+    known = width < NARROW_WIDTH ? $sformatf(" (known miss below %0d pixels)", NARROW_WIDTH) : "";
+    note($sformatf("%s: pix_halt high for %0d pclk cycles", what, u_pixel.halt_cycles));
+    if (u_pixel.halt_cycles != 0) begin
+      fail($sformatf("%s: pix_halt high for %0d pclk cycles, expected 0%s", what, u_pixel.halt_cycles, known));
+      return;
+    end
+
+    // Backlog in wclk cycles, early in the frame and at its end
+    bursts = (width + 15) / 16;
+    if (narrow_eol_at.size() != NARROW_LINES || u_axi.aw_log.size() != NARROW_LINES * bursts) begin
+      fail($sformatf("%s: %0d line ends and %0d bursts seen, expected %0d and %0d", what, narrow_eol_at.size(),
+                     u_axi.aw_log.size(), NARROW_LINES, NARROW_LINES * bursts));
+    end
+    early = 0.0;
+    late = 0.0;
+    for (int i = 0; i < NARROW_WINDOW; i++) begin
+      early += real'(u_axi.aw_log[(NARROW_WINDOW + i + 1) * bursts - 1].at - narrow_eol_at[NARROW_WINDOW + i]);
+      late += real'(u_axi.aw_log[(NARROW_LINES - NARROW_WINDOW + i + 1) * bursts - 1].at
+                    - narrow_eol_at[NARROW_LINES - NARROW_WINDOW + i]);
+    end
+    early = early / NARROW_WINDOW;
+    late = late / NARROW_WINDOW;
+    line_cycles = width / 2 * PCLK_PERIOD / wclk_period;
+    note($sformatf("%s: backlog %0.1f cycles over lines %0d to %0d, %0.1f over the last %0d lines", what, early,
+                   NARROW_WINDOW, 2 * NARROW_WINDOW - 1, late, NARROW_WINDOW));
+    if (late - early > line_cycles) begin
+      fail($sformatf("%s: backlog grew from %0.1f to %0.1f cycles, more than one line of %0.1f cycles%s", what,
+                     early, late, line_cycles, known));
+    end
   endtask
 
   // TLB replacement: two sets that differ in index bit 5 each take six pages,
@@ -1463,6 +1556,8 @@
     queue_frame(next);
     finish_frame(200000);
     check_frame(prior, -1, 1, "frame after the register reset");
+
+    stop_within_line(1, root, "register reset and enable within line 2");
   endtask
 
   // What all three resets together must leave: a disabled, idle unit with reset registers
@@ -2168,6 +2263,12 @@
     wait_status(STATUS_IDLE, STATUS_IDLE, 20000, "gates closed after the disabled frame drained");
     check_frame(prior, 4, 1, "frame stopped by a disable");
 
+    // Line 4 was translated ahead of the frame's end. A flush while disabled
+    // must not look its pages up again.
+    u_axi.clear_record();
+    reg_write(REG_FLUSH, 32'h1);
+    check_quiet_flush("flush while disabled after the stopped frame");
+
     u_axi.read_latency = 40;
     u_axi.w_stall_pct = 0;
     g = make_frame(new_region(12'h000), 4096, 512, 4, f.root);
@@ -2218,6 +2319,218 @@
     rclk_cycles(12);
     wait_drained(100000);
     check_frame(prior, 2, 1, "frame disabled between lines");
+
+    stop_within_line(0, f.root, "disable and enable within line 2");
+
+    flush_drain_sweep(f.root);
+  endtask
+
+  // Polls STATUS from a FLUSH write until the flush has completed and the
+  // gates have closed. BUSY must read 0 and no read may issue meanwhile.
+  task automatic check_quiet_flush(input string what);
+    bit [31:0] status;
+    realtime deadline;
+    int busy_reads;
+    busy_reads = 0;
+    deadline = $realtime + 20000.0;
+    do begin
+      reg_read(REG_STATUS, status);
+      if (status & STATUS_BUSY) begin
+        busy_reads++;
+      end
+      if ($realtime > deadline) begin
+        fail($sformatf("%s: STATUS reads %08h after 20000 ns, waiting for the flush to complete and IDLE", what, status));
+      end
+    end while ((status & (STATUS_FLUSH_BUSY | STATUS_IDLE)) != STATUS_IDLE);
+    if (u_axi.ar_total != 0 || busy_reads != 0) begin
+      fail($sformatf("%s: %0d reads issued and BUSY read 1 in %0d STATUS reads, expected no read and BUSY 0",
+                     what, u_axi.ar_total, busy_reads));
+    end
+    note($sformatf("%s: no read, BUSY 0 until IDLE", what));
+  endtask
+
+  // ENABLE cleared and set again while line 2 waits for its second half, or
+  // rrst_n pulsed and ENABLE set again there. Each write is given 12 rclk
+  // cycles, the bound for reaching wclk, so that wclk surely holds ENABLE 0
+  // before ENABLE returns. The frame ends with line 2, and since ENABLE is 1
+  // again the next frame is armed once it has drained and starts at the next
+  // pix_sof with the configuration written meanwhile.
+  task automatic stop_within_line(input bit by_reset, input bit [27:0] root, input string what);
+    frame_t f;
+    frame_t g;
+    counters_t prior;
+    bit [47:0] va;
+    bit [1:0] state;
+    bit [27:0] ppn;
+    bit [39:0] leaf;
+    realtime deadline;
+    int late;
+    f = make_frame(new_region(12'h000), 8192, 1024, 6, root);
+    g = make_frame(new_region(12'h000), 4096, 512, 3, root);
+    map_frame(f);
+    map_frame(g);
+    read_counters(prior);
+    u_axi.clear_record();
+    u_pixel.clear();
+    load_translations(f);
+    start_frame(f);
+    for (int line = 0; line < f.height; line++) begin
+      u_pixel.add_line(f.width / 2, line == 0, 1);
+    end
+    u_pixel.hold_last = (f.height - 3) * f.width / 2 + f.width / 4;
+    wait_holding(100000);
+    if (by_reset) begin
+      pulse_resets(0, 0, 1);
+      ring_ready_after_reset();
+      wait_status(STATUS_SYNCED, STATUS_SYNCED, 20000, {what, ": configuration sent again after the register reset"});
+      write_frame(g);
+    end else begin
+      write_frame(g);
+      reg_write(REG_CTRL, irq_mask);
+      rclk_cycles(12);
+    end
+    reg_write(REG_CTRL, irq_mask | CTRL_ENABLE);
+    rclk_cycles(12);
+    u_pixel.hold_last = 0;
+    u_pixel.wait_empty(100000);
+    wait_frames(prior.frames + 1, 100000);
+
+    late = 0;
+    for (int line = 3; line < f.height; line++) begin
+      for (int burst = 0; burst < f.width / 16; burst++) begin
+        va = f.base + 48'(line * f.stride + 64 * burst);
+        u_axi.walk(f.root, va[47:12], state, ppn, leaf);
+        if (u_axi.aw_count_at.exists({ppn, va[11:0]})) begin
+          late++;
+        end
+      end
+    end
+    if (late != 0) begin
+      fail($sformatf("%s: %0d bursts of lines 3 to %0d written, expected the frame to end with line 2",
+                     what, late, f.height - 1));
+    end
+
+    // The next frame is armed at once and translates its line 0
+    wait_status(STATUS_BUSY | STATUS_FLUSH_BUSY, STATUS_BUSY, 20000, {what, ": next frame armed"});
+    deadline = $realtime + 20000.0;
+    while (u_axi.reads.size() != 0) begin
+      @(posedge wclk);
+      if ($realtime > deadline) begin
+        fail($sformatf("%s: reads still open with the next frame armed", what));
+      end
+    end
+    repeat (20) @(posedge wclk);
+    u_ref.set_frame(f.base, f.stride, f.width, f.height);
+    check_frame(prior, 3, 1, {what, ": frame that ends with line 2"});
+
+    read_counters(prior);
+    u_axi.clear_record();
+    u_pixel.clear();
+    load_translations(g);
+    clear_events();
+    queue_frame(g);
+    finish_frame(100000);
+    check_frame(prior, -1, 1, {what, ": next frame"});
+  endtask
+
+  // A flush that meets a draining frame. A three-line frame is stopped
+  // between lines 1 and 2 with every B held and the leaf read of line 2's
+  // page held, so it drains only when both have returned. A FLUSH written
+  // while another flush waits for its B responses starts a fixed number of
+  // cycles after the B that completes the first, so the second flush is
+  // placed by that B, and the held read is let go at a swept delay from it.
+  // Whether the second flush reaches the unit before the frame has drained
+  // or after, the frame ends with FRAME_DONE, both flushes complete and no
+  // page of the finished frame is read again.
+  localparam int DRAIN_SWEEP_FIRST = -3;
+  localparam int DRAIN_SWEEP_LAST = 8;
+  localparam int DRAIN_BURSTS = 8;
+
+  task automatic flush_at_drain(input bit [27:0] root, input int delay, output int offset);
+    frame_t f;
+    counters_t prior;
+    bit [35:0] pages [$];
+    bit [39:0] leaf;
+    longint released_at;
+    realtime deadline;
+    int reads_before;
+    string what;
+    what = $sformatf("flush at a frame's drain, delay %0d", delay);
+    f = make_frame(new_region(12'h000), 32'h0020_0000, 64, 3, root);
+    map_frame(f);
+    frame_pages(f, 2, 1, pages);
+    leaf = leaf_of(f, pages[0]);
+    u_axi.read_hold_at[leaf] = 1;
+    read_counters(prior);
+    u_axi.clear_record();
+    u_pixel.clear();
+    load_translations(f);
+    u_axi.b_hold = 1;
+    start_frame(f);
+    u_pixel.hold_last = 0;
+    u_pixel.add_line(f.width / 2, 1, 1);
+    u_pixel.add_line(f.width / 2, 0, 1);
+    u_pixel.wait_empty(100000);
+    deadline = $realtime + 20000.0;
+    while (u_axi.aw_total < DRAIN_BURSTS || !u_axi.holds_read(leaf) || u_axi.reads.size() != 1) begin
+      @(posedge wclk);
+      if ($realtime > deadline) begin
+        fail($sformatf("%s: %0d bursts and %0d reads open, expected %0d bursts and the held leaf read",
+                       what, u_axi.aw_total, u_axi.reads.size(), DRAIN_BURSTS));
+      end
+    end
+
+    // Stopped between lines, the first flush waits for the frame's B responses
+    reg_write(REG_CTRL, irq_mask);
+    rclk_cycles(12);
+    reads_before = u_axi.ar_total;
+    reg_write(REG_FLUSH, 32'h1);
+    rclk_cycles(12);
+    expect_reg(REG_STATUS, STATUS_BUSY | STATUS_FLUSH_BUSY, STATUS_BUSY | STATUS_FLUSH_BUSY,
+               {what, ": frame draining and the first flush open"});
+    reg_write(REG_FLUSH, 32'h1);
+    rclk_cycles(12);
+
+    released_at = u_axi.cycle + 20;
+    for (int k = 0; k < DRAIN_BURSTS; k++) begin
+      u_axi.b_release.push_back(released_at + k);
+    end
+    u_axi.release_read(leaf, 20 + DRAIN_BURSTS + delay);
+    deadline = $realtime + 20000.0;
+    while (u_axi.b_total < DRAIN_BURSTS || u_axi.last_at(u_axi.r_log, leaf) < 0) begin
+      @(posedge wclk);
+      if ($realtime > deadline) begin
+        fail($sformatf("%s: %0d of %0d B responses and no R for the held read", what, u_axi.b_total, DRAIN_BURSTS));
+      end
+    end
+    u_axi.b_hold = 0;
+    offset = int'(u_axi.last_at(u_axi.r_log, leaf) - u_axi.b_last_at);
+    wait_flush(20000);
+    wait_drained(20000);
+    wait_status(STATUS_IDLE, STATUS_IDLE, 20000, {what, ": idle after the drain"});
+    if (u_axi.ar_total != reads_before) begin
+      fail($sformatf("%s: %0d reads after the flush was written, expected none", what, u_axi.ar_total - reads_before));
+    end
+    note($sformatf("%s: held R %0d cycles after the B that completes the first flush", what, offset));
+    check_frame(prior, 2, 1, what);
+  endtask
+
+  task automatic flush_drain_sweep(input bit [27:0] root);
+    int offset;
+    int earliest;
+    int latest;
+    u_axi.read_latency = 40;
+    u_axi.write_latency = 40;
+    earliest = 1000;
+    latest = -1000;
+    for (int delay = DRAIN_SWEEP_FIRST; delay <= DRAIN_SWEEP_LAST; delay++) begin
+      flush_at_drain(root, delay, offset);
+      earliest = offset < earliest ? offset : earliest;
+      latest = offset > latest ? offset : latest;
+    end
+    if (earliest > -2 || latest < 8) begin
+      fail($sformatf("flush at a frame's drain: the sweep covers only %0d to %0d cycles from the B to the held R", earliest, latest));
+    end
   endtask
 
   // Short, long and unframed lines, partial bursts, and pairs offered under pix_halt
@@ -2278,6 +2591,23 @@
     u_axi.w_stall_pct = 0;
     u_axi.aw_stall_pct = 0;
 
+    // A one-pair first line, padded to 1024 pixels while line 1 arrives at
+    // full rate, so the pad outlasts the pixel FIFO many times over
+    f = make_frame(new_region(12'h000), 4096, 1024, 4, root);
+    map_frame(f);
+    read_counters(prior);
+    u_axi.clear_record();
+    u_pixel.clear();
+    load_translations(f);
+    start_frame(f);
+    u_pixel.hold_last = HELD_PAIRS;
+    u_pixel.add_line(1, 1, 1);
+    for (int line = 1; line < f.height; line++) begin
+      u_pixel.add_line(f.width / 2, 0, 1);
+    end
+    finish_frame(100000);
+    check_frame(prior, -1, 1, "one-pair first line");
+
     // A frame does not start while WIDTH or HEIGHT is out of range
     for (int i = 0; i < 3; i++) begin
       f = make_frame(new_region(12'h000), 4096, i == 0 ? 14 : (i == 1 ? 7170 : 64), i == 2 ? 0 : 3, root);
--- a/tb/wtu_tb_axi.sv
+++ b/tb/wtu_tb_axi.sv
@@ -123,6 +123,7 @@
   int         outstanding;
   int         outstanding_peak;
   int         stray_total;
+  longint     b_last_at;
   longint     watch_response;
   longint     watch_first_w;
 
@@ -264,6 +265,7 @@
     r_total = 0;
     outstanding_peak = 0;
     stray_total = 0;
+    b_last_at = -1;
   endfunction
 
   // Page tables
@@ -622,6 +624,7 @@
     if (bvalid && bready) begin
       outstanding--;
       b_total++;
+      b_last_at = cycle;
       if (bresp_q != 0) begin
         b_error_total++;
       end
