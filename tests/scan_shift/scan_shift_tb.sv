`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CHECKED = 256;
  localparam int MAX_CYCLES = 16384;

  logic [9:0]   rx_clk = '0;
  logic [9:0]   rx_rst_n = '1;
  logic [319:0] rx_data = '0;
  logic         cmd_valid = 1'b0;
  logic [7:0]   cmd_data = '0;
  logic         ro_ready = 1'b0;
  logic         core_clk = 1'b0;
  logic         ro_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ro_rst_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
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

  // offset[k]: scan_out[k] sampled after rising edge n shows the bit that scan_in[k] held at edge n - offset[k]
  int offset [CHAINS];
  int inverted [CHAINS];
  int longest;
  int cycles;
  bit pattern [CHAINS][MAX_CYCLES];
  int checked [CHAINS];
  int wrong [CHAINS];
  logic [31:0] lfsr;
  int passed;
  int failed;
  int value;

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("offset%0d=%%d", k), value)) begin
        $display("SCAN ERROR no offset given for chain %0d", k);
        $finish;
      end
      offset[k] = value;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", k), value)) begin
        $display("SCAN ERROR no polarity given for chain %0d", k);
        $finish;
      end
      inverted[k] = value;
      if (offset[k] > longest) begin
        longest = offset[k];
      end
    end
    cycles = longest + CHECKED;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN ERROR chain offset %0d is beyond the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // a different pseudo-random sequence for each chain, so that swapped chains show
    for (int k = 0; k < CHAINS; k++) begin
      lfsr = 32'h1 + 32'h9e37_79b9 * (k + 1);
      for (int n = 0; n < cycles; n++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[k][n] = lfsr[0];
      end
      checked[k] = 0;
      wrong[k] = 0;
    end

    // shift, with every reset deasserted, and compare once each chain is full
    for (int n = 0; n < cycles; n++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern[k][n];
      end
      #15 scan_clk = 1'b1;
      #25 scan_clk = 1'b0;
      #5;
      for (int k = 0; k < CHAINS; k++) begin
        if (n >= offset[k]) begin
          checked[k]++;
          if (scan_out[k] !== (pattern[k][n - offset[k]] ^ inverted[k][0])) begin
            if (wrong[k] < 4) begin
              $display("SCAN MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", k, n, scan_out[k],
                       pattern[k][n - offset[k]] ^ inverted[k][0]);
            end
            wrong[k]++;
          end
        end
      end
      #5;
    end

    passed = 0;
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (checked[k] >= CHECKED && wrong[k] == 0) begin
        $display("SCAN PASS chain %0d: %0d bits checked after %0d cycles", k, checked[k], offset[k]);
        passed++;
      end else begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong", k, wrong[k], checked[k]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
