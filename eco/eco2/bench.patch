--- a/tb/tarawera_ecr_tb.sv
+++ b/tb/tarawera_ecr_tb.sv
@@ -43,7 +43,19 @@
   localparam logic [11:0] ADDR_CAP_LO = 12'h050;
   localparam logic [11:0] ADDR_CAP_HI = 12'h054;
   localparam logic [11:0] ADDR_TX_CLIP = 12'h058;
-  localparam logic [31:0] ID_VALUE = 32'h4543_5201;
+
+  // ECO 2 raises the revision byte of ID from 0x01 to 0x02. The first access
+  // after every reset and the taps case's reads of ID expect 0x45435202 for
+  // that reason, where release 2.1 reads 0x45435201.
+  localparam logic [31:0] ID_VALUE = 32'h4543_5202;
+
+  // STATUS bits of the frequency loop
+  localparam logic [31:0] STATUS_LOOP_HOLD = 32'h10;
+  localparam logic [31:0] STATUS_SRC = 32'h20;
+  localparam logic [31:0] STATUS_HOLD_SEEN = 32'h40;
+
+  // symbols searched for a clear that meets an update point
+  localparam int HOLD_SYMBOLS = 10;
 
   // transmit clip counters
   localparam int CLIP_LIMIT = 65535;
@@ -216,6 +228,7 @@
   int dropped_beats;
   int fw_pulses;
   logic [31:0] last_fw_word;
+  longint last_fw_cycle;
   longint measured_latency;
   longint arrival_cycle [SAMPLE_DEPTH];
   longint departure_cycle [SAMPLE_DEPTH];
@@ -339,6 +352,7 @@
             compare_fw(case_fw_base + fw_pulses);
           end
           last_fw_word = fw_out;
+          last_fw_cycle = cycle;
           fw_pulses = fw_pulses + 1;
         end
       end
@@ -1592,6 +1606,199 @@
     apb_expect(ADDR_TX_CLIP, 32'hFFFF_FFFF, 32'h0001_0001, "one sample after the clear");
   endtask
 
+  // HOLD_SEEN against the update points
+  // With the own loop selected and fw_in quiet, fw_out pulses only after an
+  // update point, one edge after LOOP_HOLD and HOLD_SEEN take its decision. The
+  // bench therefore knows the edge of each decision from the port.
+
+  // Waits for the first fw_out pulse after the count given, and returns the
+  // edge of its update point.
+  task automatic update_after(input int pulses, output longint update_edge);
+    while (fw_pulses <= pulses || rst_n !== 1'b1) begin
+      @(posedge clk);
+    end
+    update_edge = last_fw_cycle - 1;
+  endtask
+
+  // The access latency of each half of the clk period, from TX_CLIP reads at
+  // every phase of a running clip stream, as in the clip_meet run
+  task automatic find_access_latency(input longint base);
+    logic [31:0] values [16];
+    longint setups [16];
+    int classes [16];
+    int found;
+    int matched;
+
+    for (int n = 0; n < 16; n++) begin
+      clip_access(base, n, 1'b0, 32'h0, values[n], setups[n], classes[n]);
+    end
+    for (int half = 0; half < 2; half++) begin
+      found = 0;
+      clip_latency[half] = -1;
+      for (int latency = 0; latency < CLIP_SEARCH; latency++) begin
+        matched = 1;
+        for (int n = 0; n < 16; n++) begin
+          if (classes[n] == half && values[n] !== expected_clip_word(clip_from, setups[n] + latency)) begin
+            matched = 0;
+          end
+        end
+        if (matched) begin
+          found = found + 1;
+          clip_latency[half] = latency;
+        end
+      end
+      if (found != 1) begin
+        fail($sformatf("%0d access latencies agree with the TX_CLIP reads in half %0d of the clk period, expected one",
+                       found, half));
+        clip_latency[half] = 0;
+      end
+      $display("access %0d edges after a setup phase in half %0d of the clk period", clip_latency[half], half);
+    end
+  endtask
+
+  // A write of 1 to STATUS bit 6 made offset edges after the update point of
+  // a held symbol, then a read of the flag. Only two edges in five can take a
+  // core access at these clock periods, and the update points move by two
+  // edges in five from one symbol to the next, so the bench waits for a symbol
+  // whose update point lines up.
+  task automatic timed_hold_clear(input int offset, input logic expected);
+    longint previous;
+    longint update_edge;
+    longint predicted;
+    longint setup;
+    longint access_edge;
+    int phase_class;
+    int pulses;
+    logic [31:0] value;
+    logic error;
+    int wait_states;
+    logic done;
+
+    done = 1'b0;
+    update_after(fw_pulses, previous);
+    for (int symbol = 0; symbol < HOLD_SYMBOLS && !done; symbol++) begin
+      update_after(fw_pulses, update_edge);
+      predicted = 2 * update_edge - previous;
+      previous = update_edge;
+      do begin
+        @(negedge apb_clk);
+        setup = cycle;
+        phase_class = edge_ns(cycle) - $realtime < period_ns / 2.0 ? 0 : 1;
+        access_edge = setup + clip_latency[phase_class];
+      end while (access_edge < predicted + offset);
+      if (access_edge == predicted + offset) begin
+        pulses = fw_pulses;
+        apb_transfer(1'b1, ADDR_STATUS, STATUS_HOLD_SEEN, value, error, wait_states);
+        if (error) fail("STATUS write ended with pslverr");
+        update_after(pulses, update_edge);
+        if (update_edge != predicted) begin
+          fail($sformatf("update point at edge %0d, expected at %0d", update_edge, predicted));
+        end
+        apb_read(ADDR_STATUS, value);
+        $display("clear of HOLD_SEEN at edge %0d, %0d after the update point: STATUS read %08h",
+                 access_edge, offset, value);
+        if (value[6] !== expected) begin
+          fail($sformatf("clear %0d edges after the update point of a held symbol: HOLD_SEEN %b, expected %b",
+                         offset, value[6], expected));
+        end
+        previous = update_edge;
+        done = 1'b1;
+      end
+    end
+    if (!done) begin
+      fail($sformatf("no clear was made %0d edges after an update point in %0d symbols", offset, HOLD_SYMBOLS));
+    end
+  endtask
+
+  // SYMLEN is at its least, so an update point comes every 512 cycles of the
+  // clip stream. With THRESH at 0 only the symbols that start before the
+  // correlator's delay line is full are held, and at 0xFFFFFF every symbol is.
+  task automatic test_hold_seen();
+    longint base;
+    longint update_edge;
+
+    stream_length = 1000000;
+    stream_clip = 2'd1;
+    fork
+      watchdog(400000.0);
+      stream_engine();
+    join_none
+    power_on();
+    wait_bridge_ready(3);
+    first_access("power-on");
+
+    // new ID and the reset value
+    apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID of ECO 2");
+    apb_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after power-on");
+
+    // own loop, read while clear before the first update point
+    clip_setup();
+    apb_write(ADDR_SYMLEN, 32'd64);
+    apb_write(ADDR_THRESH, 32'h0);
+    apb_expect(ADDR_TX_CLIP, 32'hFFFF_FFFF, 32'h0, "clip stream stopped");
+    clip_from = cycle;
+    stream_enable = 1'b1;
+    wait_departures(8);
+    apb_expect(ADDR_STATUS, STATUS_HOLD_SEEN, 32'h0, "before the first update point");
+    base = apb_cycle;
+    find_access_latency(base);
+
+    // set by a held symbol
+    update_after(fw_pulses, update_edge);
+    apb_expect(ADDR_STATUS, STATUS_HOLD_SEEN | STATUS_LOOP_HOLD | STATUS_SRC,
+               STATUS_HOLD_SEEN | STATUS_LOOP_HOLD, "held symbol, own loop");
+
+    // held while set, through symbols that are not held
+    wait_departures(600);
+    update_after(fw_pulses, update_edge);
+    apb_expect(ADDR_STATUS, STATUS_HOLD_SEEN | STATUS_LOOP_HOLD, STATUS_HOLD_SEEN, "clean symbol, own loop");
+    apb_write(ADDR_STATUS, 32'hFFFF_FFBF);
+    apb_expect(ADDR_STATUS, STATUS_HOLD_SEEN, STATUS_HOLD_SEEN, "write of 1 to every other bit");
+
+    // cleared by W1C, and read while clear after more update points
+    apb_write(ADDR_STATUS, STATUS_HOLD_SEEN);
+    apb_expect(ADDR_STATUS, STATUS_HOLD_SEEN, 32'h0, "write of 1 to bit 6");
+    update_after(fw_pulses, update_edge);
+    update_after(fw_pulses, update_edge);
+    apb_expect(ADDR_STATUS, STATUS_HOLD_SEEN | STATUS_LOOP_HOLD, 32'h0, "two clean symbols after the clear");
+
+    // a set and a clear at one edge, and at the edges either side
+    apb_write(ADDR_THRESH, 32'hFF_FFFF);
+    update_after(fw_pulses, update_edge);
+    update_after(fw_pulses, update_edge);
+    apb_expect(ADDR_STATUS, STATUS_HOLD_SEEN | STATUS_LOOP_HOLD, STATUS_HOLD_SEEN | STATUS_LOOP_HOLD,
+               "held by THRESH, own loop");
+    timed_hold_clear(-1, 1'b1);
+    timed_hold_clear(0, 1'b1);
+    timed_hold_clear(1, 1'b0);
+
+    // fw_in selected: clean symbols leave the flag clear, held ones set it
+    apb_write(ADDR_THRESH, 32'h0);
+    apb_write(ADDR_CTRL, 32'h7);
+    stream_words = 1'b1;
+    wait_departures(departed_count + 2 * 64);
+    apb_write(ADDR_STATUS, STATUS_HOLD_SEEN);
+    wait_departures(departed_count + 2 * 64);
+    apb_expect(ADDR_STATUS, STATUS_HOLD_SEEN | STATUS_LOOP_HOLD | STATUS_SRC, STATUS_SRC,
+               "clean symbols, fw_in selected");
+    apb_write(ADDR_THRESH, 32'hFF_FFFF);
+    wait_departures(departed_count + 2 * 64);
+    apb_expect(ADDR_STATUS, STATUS_HOLD_SEEN | STATUS_LOOP_HOLD | STATUS_SRC,
+               STATUS_HOLD_SEEN | STATUS_LOOP_HOLD | STATUS_SRC, "held symbol, fw_in selected");
+    apb_expect(ADDR_FREQ, 32'hFFFF_FFFF, last_word_sent, "FREQ from fw_in");
+
+    // an APB reset alone keeps the flag, a core reset clears it
+    stream_words = 1'b0;
+    pulse_reset(2);
+    wait_bridge_ready(2);
+    first_access("APB reset");
+    apb_expect(ADDR_STATUS, STATUS_HOLD_SEEN, STATUS_HOLD_SEEN, "after the APB reset");
+    pulse_reset(1);
+    wait_bridge_ready(1);
+    first_access("core reset");
+    apb_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "after the core reset");
+  endtask
+
   // four-state start: every input but the clocks, resets and test pins unknown
   task automatic test_xcheck();
     x_inputs = 1'b1;
@@ -1654,6 +1861,7 @@
     dropped_beats = 0;
     fw_pulses = 0;
     last_fw_word = 32'h0;
+    last_fw_cycle = -1;
     measured_latency = -1;
     expected_tx_count = 0;
     expected_fw_count = 0;
@@ -1708,6 +1916,9 @@
       "clip_stop": begin
         test_clip_stop();
       end
+      "hold_seen": begin
+        test_hold_seen();
+      end
       "xcheck": begin
         test_xcheck();
       end
--- a/tb/inside/inside_tb.sv
+++ b/tb/inside/inside_tb.sv
@@ -498,7 +498,8 @@
   localparam logic [11:0] CAP_LO_ADDRESS = 12'h050;
   localparam logic [11:0] CAP_HI_ADDRESS = 12'h054;
   localparam logic [11:0] TX_CLIP_ADDRESS = 12'h058;
-  localparam logic [31:0] BLOCK_ID = 32'h4543_5201;
+  // ECO 2 raises the revision byte of ID to 0x02 (release 2.1 reads 0x45435201)
+  localparam logic [31:0] BLOCK_ID = 32'h4543_5202;
   localparam logic [9:0] SYMLEN_MINIMUM = 10'd64;
 
   // writable registers and the bits that read back
@@ -532,6 +533,7 @@
   logic decode_tap_sat = 1'b0;
   logic [1:0] decode_tx_clip = '0;
   logic decode_loop_hold = 1'b0;
+  logic decode_hold_point = 1'b0;
   logic decode_src_eff = 1'b0;
   logic [31:0] decode_frequency_word = '0;
   logic [22:0] decode_integ = '0;
@@ -567,6 +569,7 @@
     .tap_sat(decode_tap_sat),
     .tx_clip(decode_tx_clip),
     .loop_hold(decode_loop_hold),
+    .hold_point(decode_hold_point),
     .src_eff(decode_src_eff),
     .frequency_word(decode_frequency_word),
     .integ(decode_integ),
@@ -669,12 +672,12 @@
     decode_expected[INTEG_ADDRESS[11:2]] = {{9{word[54]}}, word[54:32]};
 
     // sticky flags, cleared and then set from the pattern
-    decode_access(1'b1, STATUS_ADDRESS, 32'h3, value);
+    decode_access(1'b1, STATUS_ADDRESS, 32'h43, value);
     @(negedge decode_clk);
-    {decode_tap_sat, decode_overrun} = word[61:60];
+    {decode_hold_point, decode_tap_sat, decode_overrun} = word[62:60];
     @(negedge decode_clk);
-    {decode_tap_sat, decode_overrun} = 2'b00;
-    decode_expected[STATUS_ADDRESS[11:2]] = {26'd0, word[59:56], word[61:60]};
+    {decode_hold_point, decode_tap_sat, decode_overrun} = 3'b000;
+    decode_expected[STATUS_ADDRESS[11:2]] = {25'd0, word[62], word[59:56], word[61:60]};
 
     // snapshots for TAP_RQ and CAP_HI
     tap = tap_index < 8'(8 * LANES) ? tap_word[47:0] : '0;
--- a/tests/cases/converge.stim.hex
+++ b/tests/cases/converge.stim.hex
@@ -64421,7 +64421,7 @@
 030000000000000800000d7f47f6d01e
 03000000000000080000143ebeeb911c
 03000000000000080000023edff1710a
-020000240000000c0000000000000004
+020000240000000c0000000000000044
 01000048000000000000000000000001
 03000000000000080000ebce85078fe6
 03000000000000080000f12e0a0fdf82
@@ -64934,9 +64934,9 @@
 03000000000000080000074f19f59122
 0300000000000008000009b01cf4605d
 03000000000000090000fcd007fb4fd3
-020000240000000c0000000000000004
+020000240000000c0000000000000044
 03000000000000080000ef9f78fe2fe8
-020000240000000c0000000000000008
+020000240000000c0000000000000048
 03000000000000080000f5705303efaa
 030000000000000800000441b108ff64
 03000000000000080000078133fb000e
--- a/tests/cases/loop.stim.hex
+++ b/tests/cases/loop.stim.hex
@@ -2749,7 +2749,7 @@
 03000000000000080000fff002fff001
 03000000000000080000001fff001fff
 03000000000000080000001ffe001fff
-02000024000000300000000000000000
+02000024000000300000000000000040
 01000008000000000000000000000004
 03000000000000080000001000fff000
 04000000001555550000000000000000
@@ -3300,7 +3300,7 @@
 03000000000000080000f18099fe2eb9
 03000000000000080000f43fa5f25f88
 030000000000000800000c6ee9ee70ce
-02000024000000200000000000000030
+02000024000000200000000000000070
 02000028ffffffff0000000000155555
 0200002cffffffff0000000000155555
 03000000000000080000200ed907307d
@@ -6046,7 +6046,7 @@
 03000000000000080000ffffffffe001
 03000000000000080000001ffffff001
 03000000000000080000000ffe000000
-02000024000000200000000000000000
+02000024000000200000000000000040
 01000008000000000000000000000004
 03000000000000080000003000000002
 04000000ffc222220000000000000000
@@ -6597,7 +6597,7 @@
 03000000000000080000fb1f0902802b
 03000000000000080000f1ed9de930fd
 03000000000000080000fadf02dd5163
-02000024000000200000000000000030
+02000024000000200000000000000070
 02000028ffffffff00000000ffc22222
 0200002cffffffff00000000ffc22222
 01000008000000000000000000000000
@@ -9891,7 +9891,7 @@
 030000000000000800000c4eb0e19f12
 030000000000000800000e0d9bdb31b8
 03000000000000080000fd8f67ee227a
-02000024000000200000000000000030
+02000024000000200000000000000070
 02000028ffffffff0000000000377777
 0200002cffffffff0000000000377777
 01000008000000000000000000000000
@@ -14280,7 +14280,7 @@
 03000000000000080000fff001000000
 03000000000000080000001001001000
 03000000000000080000000fff002000
-02000024000000100000000000000010
+02000024000000100000000000000050
 03000000000000080000fff000ffeffe
 03000000000000080000000ffe000fff
 03000000000000080000fff001fff000
--- a/tests/cases/taps.stim.hex
+++ b/tests/cases/taps.stim.hex
@@ -1,4 +1,4 @@
-02000000ffffffff0000000045435201
+02000000ffffffff0000000045435202
 02000004ffffffff0000000000000008
 02000008ffffffff0000000000000001
 0200000cffffffff0000000000000008
@@ -122,7 +122,7 @@
 010000540000000000000000ffffffff
 010000580000000000000000ffffffff
 01000ffc0000000000000000ffffffff
-02000000ffffffff0000000045435201
+02000000ffffffff0000000045435202
 02000004ffffffff0000000000000008
 02000024ffffffff0000000000000000
 02000028ffffffff0000000000000000
--- a/tests/cases/workload.stim.hex
+++ b/tests/cases/workload.stim.hex
@@ -3158,5 +3158,5 @@
 03000000000000080000eb5eca0caf4d
 03000000000000080000f9afe802de5e
 06000000000000030000000000000000
-02000024000000010000000000000000
+02000024000000010000000000000040
 ff000000000000000000000000000000
