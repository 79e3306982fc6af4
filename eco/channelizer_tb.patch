--- a/tb/channelizer_tb.sv
+++ b/tb/channelizer_tb.sv
@@ -2259,6 +2259,419 @@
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
+  // One access at a time
+
+  // Present a second access while the response of the first waits for its
+  // READY, and check that the slave accepts it only after that handshake.
+  localparam int PENDING_HOLD_CYCLES = 24;
+
+  function automatic string access_text(input bit write);
+    return write ? string'("write") : string'("read");
+  endfunction
+
+  // Send a write or a read, and take its response, with the bench's tasks
+  task automatic axi_send(input bit write, input logic [15:0] address, input logic [31:0] data,
+                          output int status);
+    longint accepted;
+    if (write) begin
+      axi_send_write(address, data, status, accepted);
+    end else begin
+      axi_send_read(address, status, accepted);
+    end
+  endtask
+
+  task automatic axi_take(input bit write, output logic [31:0] data, output logic [1:0] response,
+                          output int status);
+    data = '0;
+    if (write) begin
+      axi_take_write_response(response, status);
+    end else begin
+      axi_take_read_data(data, response, status);
+    end
+  endtask
+
+  task automatic pending_access(input bit first_write, input bit second_write, input bit core);
+    logic [15:0] address;
+    logic [31:0] mask;
+    logic [31:0] old_value;
+    logic [31:0] first_data;
+    logic [31:0] second_data;
+    logic [31:0] first_read;
+    logic [31:0] second_read;
+    logic [1:0] response;
+    int status;
+    bit answered;
+    string name;
+
+    address = core ? weight_address(1, 5) : ADDR_SCRATCH;
+    mask = core ? 32'h0000_FFFF : 32'hFFFF_FFFF;
+    old_value = next_random() & mask;
+    first_data = next_random() & mask;
+    second_data = next_random() & mask;
+    name = {access_text(first_write), " of ", core ? string'("WEIGHT[5] of partition 1") : string'("SCRATCH"),
+            " with a ", access_text(second_write), " presented behind it"};
+    reg_write(address, old_value);
+
+    bus_acquire();
+    axi_send(first_write, address, first_data, status);
+    if (status != AXI_DONE) begin
+      fail($sformatf("%s: the first access was not accepted", name));
+    end
+
+    // Present the second access at once and hold the first's READY low
+    if (second_write) begin
+      s_axi_awaddr = address;
+      s_axi_wdata = second_data;
+      s_axi_awvalid = 1'b1;
+      s_axi_wvalid = 1'b1;
+    end else begin
+      s_axi_araddr = address;
+      s_axi_arvalid = 1'b1;
+    end
+    answered = 1'b0;
+    for (int cycle = 0; cycle < PENDING_HOLD_CYCLES; cycle++) begin
+      axi_sample();
+      if (s_axi_awready || s_axi_arready) begin
+        fail($sformatf("%s: the second access was accepted while the first's response waited for READY",
+                       name));
+        break;
+      end
+      answered |= first_write ? s_axi_bvalid : s_axi_rvalid;
+      axi_step();
+    end
+    if (!answered) begin
+      fail($sformatf("%s: no response within %0d s_axi_aclk cycles", name, PENDING_HOLD_CYCLES));
+    end
+
+    // Take the first response, then the second access is accepted
+    axi_take(first_write, first_read, response, status);
+    if (status != AXI_DONE || response != RESP_OKAY) begin
+      fail($sformatf("%s: the first access answered %s", name,
+                     status == AXI_DONE ? response_text(response) : status_text(status)));
+    end
+    axi_send(second_write, address, second_data, status);
+    if (status != AXI_DONE) begin
+      fail($sformatf("%s: the second access was not accepted after the first's response", name));
+    end else begin
+      axi_take(second_write, second_read, response, status);
+      if (status != AXI_DONE || response != RESP_OKAY) begin
+        fail($sformatf("%s: the second access answered %s", name,
+                       status == AXI_DONE ? response_text(response) : status_text(status)));
+      end
+    end
+    bus_release();
+
+    // Each access acted once and in order
+    if (!first_write && (first_read & mask) != old_value) begin
+      fail($sformatf("%s: the first read returned %08h, expected %08h", name, first_read, old_value));
+    end
+    if (!second_write && (second_read & mask) != (first_write ? first_data : old_value)) begin
+      fail($sformatf("%s: the second read returned %08h, expected %08h", name, second_read,
+                     first_write ? first_data : old_value));
+    end
+    reg_expect(address, mask, second_write ? second_data : (first_write ? first_data : old_value),
+               $sformatf("%s, afterwards", name));
+  endtask
+
+  task automatic run_axi_pending();
+    for (int core = 0; core < 2; core++) begin
+      for (int first_write = 0; first_write < 2; first_write++) begin
+        for (int second_write = 0; second_write < 2; second_write++) begin
+          pending_access(first_write[0], second_write[0], core[0]);
+        end
+      end
+    end
+    note("8 accesses presented while the response before them waited for READY");
+  endtask
+
+  // Core reset with a partition access pending
+
+  // A WEIGHT access waits while the datapath reads a block's weights, so at
+  // some of these points of the block rst_n finds it accepted but not
+  // completed. It must then be answered SLVERR, with VALID rising within
+  // RESET_ANSWER_AXI_CYCLES s_axi_aclk cycles of the fall of rst_n, long
+  // before the reset ends, and have no effect. An access answered OKAY must
+  // have been completed by then too.
+  localparam int RESET_PENDING_ROUNDS = 16;
+  localparam int RESET_PENDING_LENGTH = 40;
+  localparam int RESET_ANSWER_AXI_CYCLES = 4;
+
+  realtime reset_fall_time = 0.0;
+  realtime reset_answer_time = -1.0;
+  bit reset_answer_watch = 1'b0;
+  bit reset_answer_write = 1'b0;
+
+  always @(negedge rst_n) begin
+    reset_fall_time = $realtime;
+  end
+
+  always @(posedge s_axi_bvalid) begin
+    if (reset_answer_watch && reset_answer_write && reset_answer_time < 0.0) begin
+      reset_answer_time = $realtime;
+    end
+  end
+
+  always @(posedge s_axi_rvalid) begin
+    if (reset_answer_watch && !reset_answer_write && reset_answer_time < 0.0) begin
+      reset_answer_time = $realtime;
+    end
+  end
+
+  task automatic reset_pending_round(input int round, inout int slverr_count, inout int okay_count);
+    int group = 2;
+    int index = 128 + round % 16;
+    bit write = round % 2 == 0;
+    int delay = (round / 2) % 4;
+    logic [15:0] old_value;
+    logic [15:0] new_value;
+    logic [31:0] data;
+    logic [1:0] response;
+    int status;
+    int fed;
+    realtime waited_ns;
+    string name;
+
+    old_value = 16'(next_random());
+    new_value = ~old_value;
+    name = $sformatf("%s of WEIGHT[%0d] of partition %0d, rst_n %0d clk cycles after its acceptance",
+                     access_text(write), index, group, delay);
+    reg_write(weight_address(group, index), {16'd0, old_value});
+    wait_position(0, BLOCK_TRANSFERS + 1 + 6 * round);
+
+    bus_acquire();
+    reset_answer_write = write;
+    reset_answer_time = -1.0;
+    reset_answer_watch = 1'b1;
+    axi_send(write, weight_address(group, index), {16'd0, new_value}, status);
+    if (status != AXI_DONE) begin
+      fail($sformatf("%s: not accepted", name));
+    end
+    fork
+      axi_take(write, data, response, status);
+      begin
+        repeat (delay) core_step();
+        core_reset_pulse(RESET_PENDING_LENGTH, fed);
+      end
+    join
+    reset_answer_watch = 1'b0;
+    bus_release();
+
+    waited_ns = reset_answer_time - reset_fall_time;
+    note($sformatf("%s answered %s, VALID %0.1f ns after rst_n fell", name,
+                   status == AXI_DONE ? response_text(response) : status_text(status), waited_ns));
+    if (status != AXI_DONE) begin
+      fail($sformatf("%s: no response", name));
+    end else if (response == RESP_SLVERR) begin
+      slverr_count++;
+      if (waited_ns > RESET_ANSWER_AXI_CYCLES * 2.0 * period_ns) begin
+        fail($sformatf("%s: SLVERR came %0.1f ns after rst_n fell, later than %0d s_axi_aclk cycles",
+                       name, waited_ns, RESET_ANSWER_AXI_CYCLES));
+      end
+      if (!write && data != 32'd0) begin
+        fail($sformatf("%s: the read answered SLVERR returned %08h, expected 0", name, data));
+      end
+    end else if (response == RESP_OKAY) begin
+      okay_count++;
+      if (waited_ns > RESET_ANSWER_AXI_CYCLES * 2.0 * period_ns) begin
+        fail($sformatf("%s: OKAY came %0.1f ns after rst_n fell, so the access was carried out after the warning",
+                       name, waited_ns));
+      end
+      if (!write && data != {16'd0, old_value}) begin
+        fail($sformatf("%s: the read returned %08h, expected %04h", name, data, old_value));
+      end
+    end else begin
+      fail($sformatf("%s: answered %s", name, response_text(response)));
+    end
+
+    // The write acted only if it was answered OKAY
+    reg_expect(weight_address(group, index), 32'hFFFF_FFFF,
+               {16'd0, write && status == AXI_DONE && response == RESP_OKAY ? new_value : old_value},
+               $sformatf("%s, afterwards", name));
+
+    wait_core_ready();
+    apply_settings(0);
+    block_count_base = 0;
+    start_stream(MAX_SAMPLES);
+  endtask
+
+  task automatic run_reset_pending();
+    int slverr_count = 0;
+    int okay_count = 0;
+    begin_case("random", MAX_SAMPLES, 0);
+    for (int round = 0; round < RESET_PENDING_ROUNDS; round++) begin
+      reset_pending_round(round, slverr_count, okay_count);
+    end
+    wait_streams_done(600);
+    note($sformatf("%0d accesses pending at rst_n answered SLVERR, %0d OKAY", slverr_count, okay_count));
+    if (slverr_count == 0) begin
+      fail("no access pending at rst_n was answered SLVERR, so that answer was not judged");
+    end
+  endtask
+
+  // The forward FFT's flag on a clip of the imaginary part of a sum alone
+
+  // The case clips only the imaginary part of first-stage sums of the forward
+  // FFT, which model/gen_cases.py checks as it writes the case, so the flag
+  // must come from that term alone.
+  task automatic run_imaginary_clip();
+    run_stream_test("imaginary_clip", 0);
+    if (flags_expected != 5'b00001) begin
+      fail($sformatf("the imaginary_clip case expects flags %05b, not the forward FFT's alone",
+                     flags_expected));
+    end
+    note($sformatf("FFT_STATUS and partition STATUS checked against flags %05b at the end",
+                   flags_expected));
+  endtask
+
   // Verdict
 
   task automatic finish_run();
@@ -2304,6 +2717,10 @@
       "reset_core": run_reset_core();
       "reset_axi": run_reset_axi();
       "reset_random": run_reset_random();
+      "drop_reset": run_drop_reset();
+      "axi_pending": run_axi_pending();
+      "reset_pending": run_reset_pending();
+      "imaginary_clip": run_imaginary_clip();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
