// Four-state reset bench of the partition

`timescale 1ns/1ps

module reset_x_group_tb;

  localparam real CLK_PERIOD = 8.5106;
  localparam int RESET_CYCLES = 16;
  localparam int WARNING_CYCLES = 4;
  localparam int SETTLE_CYCLES = 48;
  localparam int RESPONSE_CYCLES = 400;
  localparam int BLOCK_GAP = 26;
  localparam logic [1:0] GROUP = 2'd1;
  localparam logic [15:0] QUARTER_WEIGHT = 16'd4096;

  // Inputs start unknown, as the top's registers that drive them do
  logic        clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        cfg_hold = 1'bx;
  logic        cfg_req = 1'bx;
  logic        cfg_write = 1'bx;
  logic [8:0]  cfg_addr = 'x;
  logic [31:0] cfg_wdata = 'x;
  logic        bin_valid = 1'bx;
  logic        bin_last = 1'bx;
  logic [7:0]  bin_index = 'x;
  logic [31:0] bin_data = 'x;

  wire        cfg_ack;
  wire [31:0] cfg_rdata;
  wire        tvalid;
  wire [31:0] tdata;
  wire [3:0]  tid;
  wire        tlast;
  wire [15:0] scan_out;

  channel_group dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .group_id      (GROUP),
    .bin_valid     (bin_valid),
    .bin_last      (bin_last),
    .bin_index     (bin_index),
    .bin_data      (bin_data),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_hold      (cfg_hold),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .m_axis_tvalid (tvalid),
    .m_axis_tdata  (tdata),
    .m_axis_tid    (tid),
    .m_axis_tlast  (tlast),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Clock
  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  // Checks
  int error_count = 0;
  int check_count = 0;
  int transfer_count = 0;
  bit check_on = 1'b0;
  bit read_pending = 1'b0;
  string phase = "start";

  task automatic known(input string name, input logic [31:0] value);
    check_count++;
    if ($isunknown(value)) begin
      error_count++;
      $display("ERROR at %0.1f ns (%s): %s is unknown", $realtime, phase, name);
    end
  endtask

  // Sample the outputs in the middle of every clk cycle
  always @(negedge clk) begin
    if (check_on) begin
      known("cfg_ack", cfg_ack);
      if (cfg_ack === 1'b1 && read_pending) begin
        known("cfg_rdata", cfg_rdata);
      end
      known("m_axis_tvalid", tvalid);
      known("m_axis_tlast", tlast);
      known("m_axis_tid", tid);
      known("m_axis_tdata", tdata);
      if (tvalid === 1'b1) begin
        transfer_count++;
      end
    end
  end

  // Bin traffic
  // Blocks of 256 bins follow each other with a gap, as the top sends them.
  // The reset warning abandons the block in progress, because the top's FFT
  // is reset four cycles before the partition. Bins change a quarter period
  // after the edge, so that they see a warning raised an eighth after it.
  bit traffic_on = 1'b0;
  int block_count = 0;

  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    for (int b = 0; b < 8; b++) begin
      bit_reverse[b] = value[7 - b];
    end
  endfunction

  initial begin
    @(posedge clk);
    forever begin
      if (!traffic_on || cfg_hold !== 1'b0 || rst_n !== 1'b1) begin
        @(posedge clk);
        continue;
      end
      for (int t = 0; t < 256; t++) begin
        #(CLK_PERIOD / 4.0);
        if (cfg_hold !== 1'b0) begin
          break;
        end
        bin_valid = 1'b1;
        bin_last = (t == 255);
        bin_index = bit_reverse(t[7:0]);
        bin_data = {16'($urandom_range(4095, 0) - 2048), 16'($urandom_range(4095, 0) - 2048)};
        @(posedge clk);
        if (t == 255) begin
          block_count++;
        end
      end
      #(CLK_PERIOD / 4.0);
      bin_valid = 1'b0;
      bin_last = 1'b0;
      bin_index = 8'd0;
      bin_data = 32'd0;
      repeat (BLOCK_GAP) @(posedge clk);
    end
  end

  // Requests, one at a time
  // A request that meets the reset warning before its acknowledge is dropped
  // two cycles later, as the top's slave ends it with SLVERR.
  task automatic cfg_start(input bit write, input logic [8:0] address, input logic [31:0] data);
    int waited = 0;
    while ((cfg_hold !== 1'b0 || cfg_ack !== 1'b0) && waited < RESPONSE_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    @(posedge clk);
    #(CLK_PERIOD / 8.0);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    read_pending = !write;
  endtask

  task automatic cfg_finish(input logic [8:0] address, input bit compare, input logic [31:0] mask,
                            input logic [31:0] expected);
    int waited = 0;
    int warned = 0;
    while (cfg_ack !== 1'b1 && warned < 2 && waited < RESPONSE_CYCLES) begin
      @(posedge clk);
      waited++;
      if (cfg_hold === 1'b1) begin
        warned++;
      end
    end
    if (cfg_ack !== 1'b1 && warned >= 2) begin
      $display("[%0.1f ns] request to %0d dropped under the reset warning", $realtime, address);
    end else if (waited >= RESPONSE_CYCLES) begin
      error_count++;
      $display("ERROR at %0.1f ns (%s): no response to the request to %0d", $realtime, phase, address);
    end else if (compare && ((cfg_rdata & mask) !== (expected & mask))) begin
      error_count++;
      $display("ERROR at %0.1f ns (%s): read of %0d gave %h, expected %h under mask %h", $realtime, phase,
               address, cfg_rdata, expected, mask);
    end
    #(CLK_PERIOD / 8.0);
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack === 1'b1 && waited < RESPONSE_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= RESPONSE_CYCLES) begin
      error_count++;
      $display("ERROR at %0.1f ns (%s): cfg_ack stays high after the request to %0d", $realtime, phase, address);
    end
    read_pending = 1'b0;
  endtask

  task automatic cfg_write_word(input logic [8:0] address, input logic [31:0] data);
    cfg_start(1'b1, address, data);
    cfg_finish(address, 1'b0, '0, '0);
  endtask

  task automatic cfg_read_word(input logic [8:0] address, input logic [31:0] mask, input logic [31:0] expected);
    cfg_start(1'b0, address, '0);
    cfg_finish(address, 1'b1, mask, expected);
  endtask

  // Reset as the top applies it, warning first
  task automatic group_reset();
    phase = "reset";
    $display("[%0.1f ns] reset, %0d transfers so far", $realtime, transfer_count);
    @(posedge clk);
    #(CLK_PERIOD / 8.0);
    cfg_hold = 1'b1;
    bin_valid = 1'b0;
    repeat (2) @(posedge clk);
    #(CLK_PERIOD / 8.0);
    cfg_req = 1'b0;
    repeat (WARNING_CYCLES - 2) @(posedge clk);
    #(CLK_PERIOD / 8.0);
    rst_n = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    bin_last = 1'b0;
    bin_index = '0;
    bin_data = '0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 8.0);
    rst_n = 1'b1;
    @(posedge clk);
    #(CLK_PERIOD / 8.0);
    cfg_hold = 1'b0;
    phase = "after reset";
  endtask

  // Withdraw the request in flight, as an AXI reset alone does
  task automatic withdraw();
    phase = "withdraw";
    $display("[%0.1f ns] request withdrawn, %0d transfers so far", $realtime, transfer_count);
    #(CLK_PERIOD / 8.0);
    cfg_req = 1'b0;
    @(posedge clk);
    phase = "after withdraw";
  endtask

  // Reach both registers and a weight of the idle page from the first cycle
  task automatic accesses(input int round);
    logic [15:0] weight = 16'h1000 + 16'(round);
    cfg_write_word(9'd0, 32'h00000005);
    cfg_read_word(9'd0, 32'hFFFFFFFF, 32'h00000005);
    cfg_read_word(9'd1, 32'h00000300, {22'd0, GROUP, 8'd0});
    cfg_write_word(9'd384 + 9'(round), {16'd0, weight});
    cfg_read_word(9'd384 + 9'(round), 32'hFFFFFFFF, {16'd0, weight});
  endtask

  // Cycles from the last access to each event, so that the events meet
  // different points of capture and output
  int offset [6] = '{40, 211, 97, 330, 150, 263};
  string event_name [6] = '{"reset", "withdraw", "reset", "reset", "withdraw", "reset"};

  initial begin
    $display("reset_x_group_tb: group %0d", GROUP);

    // Start from unknown registers and inputs, then reset
    repeat (5) @(posedge clk);
    group_reset();
    check_on = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);

    // Load page 0, which stays active, so that the datapath works on known weights
    $display("[%0.1f ns] loading page 0", $realtime);
    for (int i = 0; i < 128; i++) begin
      cfg_write_word(9'd256 + 9'(i), {16'd0, QUARTER_WEIGHT});
    end
    accesses(0);
    traffic_on = 1'b1;

    // Each event meets a weight read in flight, then accesses follow at once
    foreach (event_name[index]) begin
      repeat (offset[index]) @(posedge clk);
      cfg_start(1'b0, 9'd300, '0);
      @(posedge clk);
      if (event_name[index] == "reset") begin
        fork
          group_reset();
          cfg_finish(9'd300, 1'b0, '0, '0);
        join
      end else begin
        withdraw();
        read_pending = 1'b0;
      end
      accesses(index + 1);
      repeat (SETTLE_CYCLES) @(posedge clk);
    end

    if (error_count == 0 && check_count > 0 && transfer_count > 0) begin
      $display("RESET X PASS: %0d output samples known, %0d transfers in %0d blocks", check_count,
               transfer_count, block_count);
    end else begin
      $display("RESET X FAIL: %0d errors in %0d output samples, %0d transfers", error_count, check_count,
               transfer_count);
    end
    $finish;
  end

  // Stop after twenty errors or when the run hangs
  always @(error_count) begin
    if (error_count >= 20) begin
      $display("RESET X FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  end

  initial begin
    #(200_000.0);
    $display("RESET X FAIL: watchdog");
    $finish;
  end

endmodule
