`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 12.1359;
  localparam real LINK_PERIOD = 24.2718;
  localparam real READOUT_PERIOD = 16.0;
  localparam real SCAN_PERIOD = 50.0;
  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 400;

  logic [9:0]   rx_clk = '0;
  logic [9:0]   rx_rst_n = '0;
  logic [319:0] rx_data = '0;
  logic         cmd_valid = 1'b0;
  logic [7:0]   cmd_data = '0;
  logic         ro_ready = 1'b1;
  logic         core_clk = 1'b0;
  logic         ro_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ro_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  wire          l1_valid;
  wire [63:0]   l1_data;
  wire          l2_valid;
  wire [255:0]  l2_track;
  wire [239:0]  l2_cluster;
  wire          ro_valid;
  wire [31:0]   ro_data;
  wire [15:0]   scan_out;

  octant_concentrator dut (
    .rx_clk    (rx_clk),
    .rx_rst_n  (rx_rst_n),
    .rx_data   (rx_data),
    .l1_valid  (l1_valid),
    .l1_data   (l1_data),
    .l2_valid  (l2_valid),
    .l2_track  (l2_track),
    .l2_cluster(l2_cluster),
    .cmd_valid (cmd_valid),
    .cmd_data  (cmd_data),
    .ro_valid  (ro_valid),
    .ro_data   (ro_data),
    .ro_ready  (ro_ready),
    .core_clk  (core_clk),
    .ro_clk    (ro_clk),
    .scan_clk  (scan_clk),
    .core_rst_n(core_rst_n),
    .ro_rst_n  (ro_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // clocks, the links at their own phases
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(READOUT_PERIOD / 2) ro_clk = ~ro_clk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  for (genvar link = 0; link < 10; link++) begin : g_link_clock
    initial begin
      #(2.3 * link);
      forever #(LINK_PERIOD / 2) rx_clk[link] = ~rx_clk[link];
    end
    always @(posedge rx_clk[link]) begin
      rx_data[32*link +: 32] <= $random;
    end
  end

  // control outputs sampled away from their clock edges
  int checked;
  int unknown_l1;
  int unknown_l2;
  int unknown_ro;
  int failures;
  bit watching = 1'b0;

  always @(negedge core_clk) begin
    if (watching) begin
      checked++;
      if ($isunknown(l1_valid)) begin
        unknown_l1++;
      end
      if ($isunknown(l2_valid)) begin
        unknown_l2++;
      end
    end
  end

  always @(negedge ro_clk) begin
    if (watching && $isunknown(ro_valid)) begin
      unknown_ro++;
    end
  end

  // every reset asserted from the start, released together off any clock edge
  initial begin
    unknown_l1 = 0;
    unknown_l2 = 0;
    unknown_ro = 0;
    checked = 0;
    #(4 * CORE_PERIOD);
    watching = 1'b1;
    #((RESET_CYCLES - 4) * CORE_PERIOD + 3.3);
    core_rst_n = 1'b1;
    ro_rst_n = 1'b1;
    rx_rst_n = '1;
    #(RUN_CYCLES * CORE_PERIOD);
    report("l1_valid", unknown_l1);
    report("l2_valid", unknown_l2);
    report("ro_valid", unknown_ro);
    failures = int'(unknown_l1 != 0) + int'(unknown_l2 != 0) + int'(unknown_ro != 0);
    $display("%0d passed, %0d failed", 3 - failures, failures);
    $finish;
  end

  task automatic report(input string name, input int unknown);
    if (unknown == 0) begin
      $display("RESET_X PASS %s known in all %0d core cycles checked", name, checked);
    end else begin
      $display("RESET_X FAIL %s unknown in %0d samples", name, unknown);
    end
  endtask

endmodule
