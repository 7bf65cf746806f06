`timescale 1ns / 1ps

// history, config and readout connected as at the top: accepts and commands
// in, records out of the readout port. Copy records are checked word by word
// against the crossings written. With +xcheck (Icarus, four-state) every
// control output of the three units is checked for unknown values after the
// resets, the power-up values of the pointers without reset included.
module subsystem_tb;

  logic          core_clk = 1'b0;
  logic          ro_clk = 1'b0;
  logic          core_reset_n = 1'b1;
  logic          ro_reset_n = 1'b1;
  logic          record_valid = 1'b0;
  logic [11:0]   record_crossing = '0;
  logic          record_accept = 1'b0;
  logic [1279:0] record_raw = '0;
  logic          voter_restart = 1'b0;
  logic          voter_running = 1'b0;
  logic [11:0]   crossing_now = '0;
  logic          cmd_valid = 1'b0;
  logic [7:0]    cmd_data = '0;
  logic [69:0]   link_flags = '0;
  logic [9:0]    links_up = '1;
  logic          ro_ready = 1'b0;

  logic [5:0]    cfg_depth;
  logic [2:0]    cfg_octant;
  logic [9:0]    cfg_mask;
  logic          clear_errors;
  logic          status_request;
  logic          status_grant;
  logic          status_word_valid;
  logic [31:0]   status_word;
  logic          copy_request;
  logic          copy_grant;
  logic          copy_skip;
  logic          copy_word_valid;
  logic          copy_word_cancel;
  logic [31:0]   copy_word;
  logic [7:0]    dropped_full;
  logic [7:0]    dropped_stale;
  logic [7:0]    flush_losses;
  logic          ro_valid;
  logic [31:0]   ro_data;

  always #6.068 core_clk = ~core_clk;

  initial begin
    #5.1;
    forever #8.0 ro_clk = ~ro_clk;
  end

  history u_history (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .record_valid    (record_valid),
    .record_crossing (record_crossing),
    .record_accept   (record_accept),
    .record_raw      (record_raw),
    .voter_restart   (voter_restart),
    .crossing_now    (crossing_now),
    .cfg_depth       (cfg_depth),
    .cfg_octant      (cfg_octant),
    .clear_errors    (clear_errors),
    .copy_grant      (copy_grant),
    .copy_request    (copy_request),
    .copy_skip       (copy_skip),
    .copy_word_valid (copy_word_valid),
    .copy_word_cancel(copy_word_cancel),
    .copy_word       (copy_word),
    .dropped_full    (dropped_full),
    .dropped_stale   (dropped_stale)
  );

  config_unit u_config (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .cmd_valid        (cmd_valid),
    .cmd_data         (cmd_data),
    .link_flags       (link_flags),
    .links_up         (links_up),
    .voter_running    (voter_running),
    .crossing_now     (crossing_now),
    .dropped_full     (dropped_full),
    .dropped_stale    (dropped_stale),
    .flush_losses     (flush_losses),
    .status_grant     (status_grant),
    .cfg_depth        (cfg_depth),
    .cfg_octant       (cfg_octant),
    .cfg_mask         (cfg_mask),
    .clear_errors     (clear_errors),
    .status_request   (status_request),
    .status_word_valid(status_word_valid),
    .status_word      (status_word)
  );

  readout u_readout (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .ro_clk           (ro_clk),
    .ro_reset_n       (ro_reset_n),
    .copy_request     (copy_request),
    .copy_skip        (copy_skip),
    .copy_word_valid  (copy_word_valid),
    .copy_word_cancel (copy_word_cancel),
    .copy_word        (copy_word),
    .status_request   (status_request),
    .status_word_valid(status_word_valid),
    .status_word      (status_word),
    .clear_errors     (clear_errors),
    .ro_ready         (ro_ready),
    .copy_grant       (copy_grant),
    .status_grant     (status_grant),
    .flush_losses     (flush_losses),
    .ro_valid         (ro_valid),
    .ro_data          (ro_data)
  );

  // random numbers
  integer unsigned rng = 1;

  function integer unsigned random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    random32 = rng;
  endfunction

  function bit chance(input integer unsigned per_mille);
    chance = (random32() % 1000) < per_mille;
  endfunction

  integer errors = 0;
  bit     xcheck = 1'b0;

  task fail(input string what);
    errors = errors + 1;
    if (errors < 20) begin
      $display("%0t ERROR %s", $time, what);
    end
  endtask

  // framing side
  bit            running = 1'b0;
  integer        phase = 0;
  integer        hunt_left = 20;
  logic [1279:0] raw_store [0:4095];
  logic [1279:0] raw_older [0:4095];

  task framing_step();
    record_valid = 1'b0;
    voter_restart = 1'b0;
    if (running) begin
      if (phase == 7) begin
        if (chance(997)) begin
          record_valid = 1'b1;
          record_crossing = crossing_now;
          record_accept = chance(120);
          for (int w = 0; w < 40; w++) begin
            record_raw[32*w +: 32] = random32();
          end
          raw_older[crossing_now] = raw_store[crossing_now];
          raw_store[crossing_now] = record_raw;
          crossing_now = crossing_now + 12'd1;
          phase = 0;
        end else begin
          voter_restart = 1'b1;
          running = 1'b0;
          voter_running = 1'b0;
          hunt_left = 3 + random32() % 30;
        end
      end else begin
        phase = phase + 1;
      end
    end else if (hunt_left == 0) begin
      running = 1'b1;
      voter_running = 1'b1;
      phase = 0;
      crossing_now = {crossing_now[11:3], 3'(random32())};
    end else begin
      hunt_left = hunt_left - 1;
    end
  endtask

  // commands
  task command_step();
    integer unsigned pick;
    if (cmd_valid && cmd_data == 8'h10) begin
      cmd_data = 8'(random32() % 41);
    end else if (chance(20)) begin
      cmd_valid = 1'b1;
      pick = random32() % 10;
      cmd_data = pick < 4 ? 8'h21 : pick < 6 ? 8'h10 : pick < 7 ? 8'h20 : pick < 8 ? 8'h33 : 8'h21;
    end else begin
      cmd_valid = 1'b0;
    end
    if (chance(10)) begin
      link_flags[random32() % 70] = 1'b1;
    end
  endtask

  // readout port: copy records against the crossings written
  integer       position = 0;
  integer       length = 0;
  logic [31:0]  header;
  logic [11:0]  copied;
  bit           matches_new;
  bit           matches_old;
  integer       copy_records = 0;
  integer       status_records = 0;
  integer       words = 0;
  integer       link;

  always @(posedge ro_clk) begin
    if (!ro_reset_n) begin
      position = 0;
    end else if (ro_valid === 1'b1 && ro_ready) begin
      words = words + 1;
      if (position == 0) begin
        header = ro_data;
        if (ro_data[31:28] == 4'hA) begin
          length = 41;
          copied = ro_data[11:0] - 12'(ro_data[24:19]);
          matches_new = 1'b1;
          matches_old = 1'b1;
        end else if (ro_data[31:28] == 4'h5) begin
          length = 5;
          if (ro_data[18:12] != 7'd0) begin
            fail("status header");
          end
        end else begin
          fail($sformatf("header %08x", ro_data));
          length = 1;
        end
      end else if (length == 41) begin
        link = 2 * ((position - 1) / 8) + ((position - 1) % 8) / 4;
        if (ro_data !== raw_store[copied][128*link + 32*((position - 1) % 4) +: 32]) begin
          matches_new = 1'b0;
        end
        if (ro_data !== raw_older[copied][128*link + 32*((position - 1) % 4) +: 32]) begin
          matches_old = 1'b0;
        end
      end else if (position == 3 && ro_data[9:0] !== cfg_mask) begin
        fail("status mask");
      end
      position = position + 1;
      if (position == length) begin
        position = 0;
        if (length == 41) begin
          copy_records = copy_records + 1;
          if (!matches_new && !matches_old) begin
            fail($sformatf("copy record %08x does not hold crossing %0d", header, copied));
          end
        end else begin
          status_records = status_records + 1;
        end
      end
    end
  end

  // unknown values after the resets
  integer core_since_reset = 0;
  integer ro_since_reset = 0;
  integer x_checks = 0;

  always @(posedge core_clk) begin
    core_since_reset = core_reset_n ? core_since_reset + 1 : 0;
    if (core_since_reset > 2) begin
      x_checks = x_checks + 1;
      if ($isunknown({copy_request, copy_skip, copy_grant, copy_word_valid, copy_word_cancel, status_request,
                      status_grant, status_word_valid, clear_errors, cfg_depth, cfg_octant, cfg_mask,
                      dropped_full, dropped_stale, flush_losses})) begin
        fail("unknown control output on the core side");
      end
    end
  end

  always @(posedge ro_clk) begin
    ro_since_reset = ro_reset_n ? ro_since_reset + 1 : 0;
    if (ro_since_reset > 0 && $isunknown(ro_valid)) begin
      fail("ro_valid unknown");
    end
    if (ro_reset_n && ro_valid === 1'b1 && $isunknown(ro_data)) begin
      fail("ro_data unknown while valid");
    end
  end

  integer cycles;

  initial begin
    integer unsigned seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    xcheck = $test$plusargs("xcheck");
    cycles = xcheck ? 8000 : 100000;
    rng = seed * 2654435761 + 99;
    if (rng == 0) begin
      rng = 1;
    end

    // power-up: both resets asserted with the inputs driven
    #1;
    core_reset_n = 1'b0;
    ro_reset_n = 1'b0;
    repeat (5) @(posedge core_clk);
    #0.5 core_reset_n = 1'b1;
    repeat (7) @(posedge ro_clk);
    #0.5 ro_reset_n = 1'b1;

    for (int n = 0; n < cycles; n++) begin
      @(negedge core_clk);
      framing_step();
      command_step();
      ro_ready = chance(n % 20000 < 10000 ? 1000 : 600);

      // a readout reset and a core reset in mid-traffic
      if (n == cycles / 3) begin
        fork
          begin
            #3.7 ro_reset_n = 1'b0;
            repeat (4) @(posedge ro_clk);
            #0.5 ro_reset_n = 1'b1;
          end
        join_none
      end
      if (n == 2 * cycles / 3) begin
        #2.9 core_reset_n = 1'b0;
        repeat (3) @(posedge core_clk);
        #0.5 core_reset_n = 1'b1;
      end
    end
    @(negedge core_clk);
    record_valid = 1'b0;
    voter_restart = 1'b0;
    cmd_valid = 1'b0;
    ro_ready = 1'b1;
    repeat (3000) @(posedge core_clk);

    $display("subsystem_tb: %0d copy records and %0d status records checked at the readout port (%0d words),",
             copy_records, status_records, words);
    $display("subsystem_tb: %0d dropped full, %0d dropped stale, %0d flush losses, %0d cycles checked for unknown values",
             dropped_full, dropped_stale, flush_losses, x_checks);
    if (copy_records < (xcheck ? 20 : 500) || status_records < (xcheck ? 20 : 500)) begin
      fail("too little traffic to judge");
    end
    if (errors != 0) begin
      $fatal(1, "subsystem_tb FAILED with %0d errors", errors);
    end
    $display("subsystem_tb PASSED");
    $finish;
  end

endmodule
