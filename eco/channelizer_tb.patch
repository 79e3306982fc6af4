--- a/tb/channelizer_tb.sv
+++ b/tb/channelizer_tb.sv
@@ -2259,6 +2259,155 @@
     check_flags(flags_expected, "at the end");
   endtask
 
+  // Digitizer reset under DROP_COUNT reads
+
+  // A count of 341 is Gray 0x01FF, so nine bits can clear out of step.
+  localparam int DROP_SAMPLES = 341;
+  localparam int DROP_FILL_CYCLES = DROP_SAMPLES * 3 / 2 + 64;
+  localparam int DROP_OFFSETS = 12;
+  localparam int DROP_ROUNDS = 3;
+
+  bit drop_reads_on = 1'b0;
+  logic [15:0] drop_before = '0;
+  logic [15:0] drop_held = '0;
+  longint drop_window_cycle = -1;
+  int drop_window_hits = 0;
+  int drop_reads = 0;
+  bit drop_edges_read [-2:4] = '{default: 1'b0};
+
+  // Note the edges around the window that capture a read
+  always @(negedge clk) begin
+    longint position;
+    if (drop_window_cycle >= 0 && dut.u_control_registers.access
+        && !dut.u_control_registers.cfg_write && dut.u_control_registers.cfg_addr == 2'd2) begin
+      position = core_cycle + 1 - drop_window_cycle;
+      if (position == 0) begin
+        drop_window_hits++;
+      end
+      if (position >= -2 && position <= 4) begin
+        drop_edges_read[position] = 1'b1;
+      end
+    end
+  end
+
+  // Drop samples while rst_n holds the write side
+  task automatic drop_samples(input int count);
+    int fed;
+    logic [31:0] data;
+    fork
+      core_reset_pulse(DROP_FILL_CYCLES, fed);
+      begin
+        repeat (24) core_step();
+        @(negedge dig_clk);
+        feed_index = 0;
+        feed_limit = count;
+        feed_mode = FEED_CASE;
+      end
+    join
+    wait_core_ready();
+    reg_read(ADDR_DROP_COUNT, data);
+    drop_before = data[15:0];
+    if (fed != count || data != 32'(count)) begin
+      fail($sformatf("DROP_COUNT is %0d after %0d samples sent during rst_n, expected %0d", data,
+                     fed, count));
+    end
+  endtask
+
+  task automatic drop_count_reader();
+    logic [31:0] data;
+    int hits;
+    while (drop_reads_on) begin
+      hits = drop_window_hits;
+      reg_read(ADDR_DROP_COUNT, data);
+      drop_reads++;
+      if (data != {16'd0, drop_before} && data != 32'd0) begin
+        fail($sformatf("DROP_COUNT reads %0d (%08h) around dig_rst_n, expected %0d or 0",
+                       data[15:0], data, drop_before));
+      end
+      if (drop_window_hits != hits) begin
+        note($sformatf("read captured in the window returned %0d", data[15:0]));
+      end
+    end
+  endtask
+
+  // Assert dig_rst_n offset clk cycles after a read is presented, with the
+  // held bits of the count clearing one clk cycle late. With alive_late the
+  // digitizer's alive flag clears late too, as it may on the reset net, so
+  // the guard cannot rely on the flag being captured first.
+  task automatic drop_reset_event(input int offset, input bit alive_late);
+    logic [15:0] gray;
+    gray = drop_before ^ (drop_before >> 1);
+    do begin
+      drop_held = 16'(next_random()) & gray;
+    end while (drop_held == '0 || drop_held == gray);
+
+    drop_reads_on = 1'b1;
+    fork
+      drop_count_reader();
+      begin
+        @(posedge s_axi_arvalid);
+        repeat (offset) @(posedge clk);
+        #(period_ns * (0.2 + 0.006 * real'(random_below(100))));
+
+        // assert with the held bits lagging
+        force dut.u_sample_fifo.drop_gray = drop_held;
+        if (alive_late) begin
+          force dut.u_sample_fifo.dig_alive = 1'b1;
+        end
+        dig_rst_n = 1'b0;
+        dig_reset_time = $realtime;
+        streams_dig_reset(samples_taken);
+        note($sformatf("dig_rst_n %0d cycles after ARVALID of a DROP_COUNT read, count %0d, %04h held%s",
+                       offset, drop_before, drop_held, alive_late ? ", alive flag held" : ""));
+
+        // The window edge is two edges after the first, when a two-stage
+        // synchronizer presents the held bits.
+        drop_window_cycle = core_cycle + 3;
+        core_step();
+        if (dut.u_sample_fifo.u_drop_count_sync.stage[0] != drop_held) begin
+          fail($sformatf("the drop count synchronizer took %04h, not the held bits %04h",
+                         dut.u_sample_fifo.u_drop_count_sync.stage[0], drop_held));
+        end
+
+        // Force the cleared value before the release, because a released
+        // variable keeps its forced value until the next assignment.
+        force dut.u_sample_fifo.drop_gray = '0;
+        release dut.u_sample_fifo.drop_gray;
+        if (alive_late) begin
+          force dut.u_sample_fifo.dig_alive = 1'b0;
+          release dut.u_sample_fifo.dig_alive;
+        end
+
+        dig_reset_release(4);
+        repeat (32) core_step();
+        drop_reads_on = 1'b0;
+      end
+    join
+    drop_window_cycle = -1;
+  endtask
+
+  task automatic run_drop_reset();
+    string edges = "";
+    for (int round = 0; round < DROP_ROUNDS; round++) begin
+      for (int offset = 0; offset < DROP_OFFSETS; offset++) begin
+        drop_samples(DROP_SAMPLES);
+        drop_reset_event(offset, round % 2 == 1);
+        reg_expect(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "DROP_COUNT after dig_rst_n");
+      end
+    end
+
+    for (int position = -2; position <= 4; position++) begin
+      if (drop_edges_read[position]) begin
+        edges = {edges, $sformatf(" %0d", position)};
+      end
+    end
+    note($sformatf("%0d DROP_COUNT reads around dig_rst_n, %0d captured in the window, edges read:%s",
+                   drop_reads, drop_window_hits, edges));
+    if (drop_window_hits == 0) begin
+      fail("no DROP_COUNT read was captured in the cycle where the synchronized bits disagree");
+    end
+  endtask
+
   // Verdict
 
   task automatic finish_run();
@@ -2304,6 +2453,7 @@
       "reset_core": run_reset_core();
       "reset_axi": run_reset_axi();
       "reset_random": run_reset_random();
+      "drop_reset": run_drop_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
