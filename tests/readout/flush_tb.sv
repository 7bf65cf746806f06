`timescale 1ns / 1ps

// readout unit: records through the buffer, arbitration, back-pressure and the
// flush handshake, with core and readout resets at random times in mid-traffic
// and an access in the first cycle after every release
module flush_tb;

  localparam int CYCLES = 150000;
  localparam int BUFFER_WORDS = 512;

  logic        core_clk = 1'b0;
  logic        ro_clk = 1'b0;
  logic        core_reset_n = 1'b1;
  logic        ro_reset_n = 1'b1;
  logic        copy_request = 1'b0;
  logic        copy_skip = 1'b0;
  logic        copy_word_valid = 1'b0;
  logic        copy_word_cancel = 1'b0;
  logic [31:0] copy_word = '0;
  logic        status_request = 1'b0;
  logic        status_word_valid = 1'b0;
  logic [31:0] status_word = '0;
  logic        clear_errors = 1'b0;
  logic        ro_ready = 1'b0;
  logic        copy_grant;
  logic        status_grant;
  logic [7:0]  flush_losses;
  logic        ro_valid;
  logic [31:0] ro_data;

  always #6.068 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #8.0 ro_clk = ~ro_clk;
  end

  readout dut (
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
  int unsigned rng = 1;

  function int unsigned random32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function bit chance(int unsigned per_mille);
    return (random32() % 1000) < per_mille;
  endfunction

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("%0t ERROR %s", $time, what);
    end
  endtask

  function automatic logic [31:0] data_word(input int seq, input int index);
    return 32'(seq) * 32'h9e3779b1 ^ 32'(index) * 32'h85ebca6b ^ 32'(index);
  endfunction

  // records made by the sources
  localparam int SKIPPED = 0;
  localparam int COPY = 1;
  localparam int STATUS = 2;

  int          record_kind [int];
  bit          record_cancelled [int];
  int          record_epoch [int];
  int          next_seq = 1;
  int          epoch = 0;

  // knobs
  bit          first_cycle = 1'b0;
  int unsigned copy_rate = 800;
  int unsigned status_rate = 20;
  int unsigned skip_rate = 100;
  int unsigned cancel_rate = 20;
  int unsigned ready_rate = 1000;
  int unsigned core_reset_rate = 0;
  int unsigned ro_reset_rate = 0;

  // sources: first word 4 cycles after the grant, as the history and config units
  int          core_cycle = 0;
  logic [31:0] scheduled_word [int];
  bit          scheduled_cancel [int];
  bit          scheduled_copy [int];
  int          last_status_request = 0;
  int          copies = 0;
  int          statuses = 0;
  int          skips = 0;
  int          cancels = 0;
  int          priority_checks = 0;

  always @(posedge core_clk) begin
    int seq;
    int cancel_from;

    if (!core_reset_n) begin
      scheduled_word.delete();
      scheduled_cancel.delete();
      scheduled_copy.delete();
      copy_skip <= 1'b0;
    end else begin
      copy_skip <= 1'b0;
      if (copy_grant) begin
        if (last_status_request == core_cycle - 1) begin
          fail("copy granted while a status request was pending");
        end
        priority_checks++;
        seq = next_seq++;
        record_epoch[seq] = epoch;
        record_cancelled[seq] = 1'b0;
        if (chance(skip_rate)) begin
          record_kind[seq] = SKIPPED;
          copy_skip <= 1'b1;
          skips++;
        end else begin
          record_kind[seq] = COPY;
          copies++;
          cancel_from = chance(cancel_rate) ? 1 + int'(random32() % 40) : 99;
          if (cancel_from != 99) begin
            record_cancelled[seq] = 1'b1;
            cancels++;
          end
          for (int i = 0; i < 41; i++) begin
            scheduled_word[core_cycle + 4 + i] = i == 0 ? {4'hA, 28'(seq)} : data_word(seq, i);
            scheduled_cancel[core_cycle + 4 + i] = i >= cancel_from;
            scheduled_copy[core_cycle + 4 + i] = 1'b1;
          end
        end
      end
      if (status_grant) begin
        seq = next_seq++;
        record_epoch[seq] = epoch;
        record_cancelled[seq] = 1'b0;
        record_kind[seq] = STATUS;
        statuses++;
        for (int i = 0; i < 5; i++) begin
          scheduled_word[core_cycle + 4 + i] = i == 0 ? {4'h5, 28'(seq)} : data_word(seq, i);
          scheduled_cancel[core_cycle + 4 + i] = 1'b0;
          scheduled_copy[core_cycle + 4 + i] = 1'b0;
        end
      end
      if (status_request) begin
        last_status_request = core_cycle;
      end
    end
    core_cycle++;
  end

  // source outputs and requests, set up for the next core cycle
  always @(negedge core_clk) begin
    copy_word_valid = 1'b0;
    status_word_valid = 1'b0;
    copy_word_cancel = 1'b0;
    if (core_reset_n && scheduled_word.exists(core_cycle)) begin
      if (scheduled_copy[core_cycle]) begin
        copy_word_valid = 1'b1;
        copy_word = scheduled_word[core_cycle];
        copy_word_cancel = scheduled_cancel[core_cycle];
      end else begin
        status_word_valid = 1'b1;
        status_word = scheduled_word[core_cycle];
      end
      scheduled_word.delete(core_cycle);
    end
    if (!core_reset_n) begin
      status_request = 1'b0;
      copy_request = 1'b0;
    end else if (!first_cycle) begin
      // a granted status request drops in the cycle after the grant
      if (status_grant) begin
        status_request = 1'b0;
      end
      if (!status_request && chance(status_rate)) begin
        status_request = 1'b1;
      end
      copy_request = chance(copy_rate);
    end
  end

  // readout port
  int          ro_cycle = 0;
  bit          held = 1'b0;
  logic [31:0] held_data;
  int          position = 0;
  int          length = 0;
  int          current = 0;
  int          last_seq = 0;
  int          delivered_records = 0;
  int          delivered_words = 0;
  int          lost_records = 0;
  int          grace = 0;
  int          cut_record = 0;
  int          bubbles = 0;
  int          ready_run = 0;
  int          full_rate_words = 0;
  int          full_rate_cycles = 0;

  always @(posedge ro_clk) begin
    int seq;
    int kind;

    ro_cycle++;
    if (grace > 0) begin
      grace--;
    end
    if (!ro_reset_n) begin
      if (ro_valid !== 1'b0) begin
        fail("ro_valid high in readout reset");
      end
      held = 1'b0;
      if (position != 0) begin
        cut_record = current;
      end
      position = 0;
    end else begin
      if (ro_valid !== 1'b0 && dut.u_reader.state != 3'd1 && dut.u_reader.state != 3'd2) begin
        fail("ro_valid high outside running or finishing");
      end
      if (held && (ro_valid !== 1'b1 || ro_data !== held_data)) begin
        fail("offered word withdrawn or changed");
      end
      held = ro_valid && !ro_ready;
      held_data = ro_data;

      // within a record at full rate the words follow without a gap
      ready_run = ro_ready ? ready_run + 1 : 0;
      if (ready_run > 8 && position != 0 && !ro_valid) begin
        bubbles++;
      end
      if (ready_run > 8 && position != 0) begin
        full_rate_cycles++;
        full_rate_words += int'(ro_valid);
      end

      if (position == 0 && ro_valid === 1'b1) begin
        // a header on offer: the record must be new, whole and of this epoch
        seq = int'(ro_data[27:0]);
        if (!record_kind.exists(seq)) begin
          fail($sformatf("unknown record %0d", seq));
        end else if (seq != current) begin
          kind = record_kind[seq];
          if (kind == SKIPPED || record_cancelled[seq]) begin
            fail($sformatf("record %0d was skipped or cancelled", seq));
          end
          if (seq <= last_seq) begin
            fail($sformatf("record %0d after %0d", seq, last_seq));
          end
          if (record_epoch[seq] != epoch && !(grace > 0 && record_epoch[seq] == epoch - 1)) begin
            fail($sformatf("record %0d of epoch %0d started in epoch %0d", seq, record_epoch[seq], epoch));
          end
          for (int s = last_seq + 1; s < seq; s++) begin
            if (record_kind[s] != SKIPPED && !record_cancelled[s]) begin
              if (record_epoch[s] == record_epoch[seq]) begin
                fail($sformatf("record %0d missing before %0d", s, seq));
              end
              lost_records++;
            end
          end
          if ((kind == STATUS) != (ro_data[31:28] == 4'h5) || (kind == COPY) != (ro_data[31:28] == 4'hA)) begin
            fail("header type");
          end
          current = seq;
          last_seq = seq;
          length = kind == STATUS ? 5 : 41;
        end
      end
      if (ro_valid === 1'b1 && ro_ready) begin
        if (position != 0 && ro_data !== data_word(current, position)) begin
          fail($sformatf("record %0d word %0d: %08x", current, position, ro_data));
        end
        delivered_words++;
        position++;
        if (position == length) begin
          position = 0;
          delivered_records++;
        end
      end
    end
  end

  // pointers crossing the clock domains change by one Gray step at a time
  logic [9:0] write_gray_q;
  logic [9:0] read_gray_q;
  bit         write_gray_seen = 1'b0;
  bit         read_gray_seen = 1'b0;

  always @(posedge core_clk) begin
    if (write_gray_seen && $countones(dut.write_pointer_gray ^ write_gray_q) > 1
        && dut.write_pointer_gray != 10'd0) begin
      fail("write pointer changed in more than one bit");
    end
    write_gray_q = dut.write_pointer_gray;
    write_gray_seen = 1'b1;
  end

  always @(posedge ro_clk) begin
    if (read_gray_seen && $countones(dut.read_pointer_gray ^ read_gray_q) > 1
        && dut.read_pointer_gray != 10'd0) begin
      fail("read pointer changed in more than one bit");
    end
    read_gray_q = dut.read_pointer_gray;
    read_gray_seen = 1'b1;
  end

  // epochs: a core reset or a flush started by the core side
  logic [1:0] writer_state_q = 2'd2;

  always @(posedge core_clk) begin
    if (core_reset_n && writer_state_q == 2'd1 && dut.u_writer.state == 2'd2) begin
      epoch++;
      flush_check();
    end
    writer_state_q <= dut.u_writer.state;
    if (core_reset_n && (int'(flush_losses) < losses_low || int'(flush_losses) > losses_high)) begin
      fail($sformatf("flush_losses %0d outside %0d..%0d", flush_losses, losses_low, losses_high));
    end
  end

  // flush_losses: one count per readout reset that lost a record; a record
  // cancelled at its end may or may not have reached the core side in time
  int losses_low = 0;
  int losses_high = 0;
  int flushes = 0;

  task automatic flush_check();
    bit definite;
    bit possible;
    definite = 1'b0;
    possible = 1'b0;
    flushes++;
    if (cut_record != 0 && record_epoch[cut_record] == epoch - 1) begin
      definite = 1'b1;
    end
    cut_record = 0;
    for (int s = last_seq + (position == 0 ? 1 : 0); s < next_seq; s++) begin
      if (record_epoch[s] == epoch - 1 && record_kind[s] != SKIPPED) begin
        if (record_cancelled[s]) begin
          possible = 1'b1;
        end else begin
          definite = 1'b1;
        end
      end
    end
    losses_low += int'(definite);
    losses_high += int'(definite || possible);
  endtask

  // resets
  int core_resets = 0;
  int ro_resets = 0;
  int first_cycle_accesses = 0;

  task automatic core_reset_pulse();
    #(0.5 + (random32() % 11));
    core_reset_n = 1'b0;
    epoch++;
    losses_low = 0;
    losses_high = 0;
    grace = 6;
    core_resets++;
    repeat (1 + random32() % 20) @(posedge core_clk);
    #0.5;
    core_reset_n = 1'b1;
    first_cycle_accesses++;
    first_cycle = 1'b1;
    status_request = 1'b1;
    copy_request = 1'b1;
    @(posedge core_clk);
    first_cycle = 1'b0;
  endtask

  task automatic ro_reset_pulse();
    #(0.5 + (random32() % 15));
    ro_reset_n = 1'b0;
    ro_resets++;
    repeat (1 + random32() % 20) @(posedge ro_clk);
    #0.5;
    ro_reset_n = 1'b1;
    ro_ready = 1'b1;
    @(posedge ro_clk);
  endtask

  initial begin
    forever begin
      @(negedge core_clk);
      if (core_reset_n && chance(core_reset_rate)) begin
        core_reset_pulse();
      end
    end
  end

  initial begin
    forever begin
      @(negedge ro_clk);
      if (ro_reset_n && chance(ro_reset_rate)) begin
        ro_reset_pulse();
      end else begin
        ro_ready = chance(ready_rate);
      end
    end
  end

  task automatic scenario(input int which);
    case (which % 4)
      0: begin
        // full rate, no resets: throughput and back-to-back records
        copy_rate = 1000;
        status_rate = 5;
        skip_rate = 0;
        cancel_rate = 0;
        ready_rate = 1000;
        core_reset_rate = 0;
        ro_reset_rate = 0;
      end
      1: begin
        // back-pressure, full buffer, skips and cancelled records
        copy_rate = 900;
        status_rate = 30;
        skip_rate = 150;
        cancel_rate = 50;
        ready_rate = 300;
        core_reset_rate = 0;
        ro_reset_rate = 0;
      end
      2: begin
        // resets of either side in mid-traffic
        copy_rate = 700;
        status_rate = 20;
        skip_rate = 100;
        cancel_rate = 20;
        ready_rate = 700;
        core_reset_rate = 1;
        ro_reset_rate = 1;
      end
      default: begin
        // readout resets while the buffer is full and records are queued
        copy_rate = 1000;
        status_rate = 10;
        skip_rate = 50;
        cancel_rate = 10;
        ready_rate = 100;
        core_reset_rate = 0;
        ro_reset_rate = 2;
      end
    endcase
  endtask

  initial begin
    int unsigned seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng = seed * 2654435761 + 4242;
    scenario(0);

    // power-up with both resets, released one after the other
    #1;
    core_reset_n = 1'b0;
    ro_reset_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #0.5 core_reset_n = 1'b1;
    repeat (3) @(posedge ro_clk);
    #0.5 ro_reset_n = 1'b1;

    for (int n = 0; n < CYCLES; n += 5000) begin
      scenario(n / 5000);
      repeat (5000) @(posedge core_clk);
    end

    // drain, then clear the counters
    core_reset_rate = 0;
    ro_reset_rate = 0;
    copy_rate = 0;
    status_rate = 0;
    ready_rate = 1000;
    repeat (3000) @(posedge core_clk);
    if (position != 0) begin
      fail("a record left unfinished");
    end
    for (int s = last_seq + 1; s < next_seq; s++) begin
      if (record_kind[s] != SKIPPED && !record_cancelled[s] && record_epoch[s] == epoch) begin
        fail($sformatf("record %0d never delivered", s));
      end
    end
    @(negedge core_clk);
    clear_errors = 1'b1;
    @(negedge core_clk);
    clear_errors = 1'b0;
    losses_low = 0;
    losses_high = 0;
    @(posedge core_clk);
    if (flush_losses !== 8'd0) begin
      fail("flush_losses not cleared");
    end

    $display("flush_tb: %0d copies, %0d status records, %0d skipped, %0d cancelled, %0d records and %0d words delivered,",
             copies, statuses, skips, cancels, delivered_records, delivered_words);
    $display("flush_tb: %0d lost to %0d core and %0d readout resets (%0d flushes by the core side), %0d accesses in the first cycle after a core release,",
             lost_records, core_resets, ro_resets, flushes, first_cycle_accesses);
    $display("flush_tb: %0d gaps inside records at full rate, %0d of %0d cycles with a word, %0d copy grants checked for status priority",
             bubbles, full_rate_words, full_rate_cycles, priority_checks);
    if (bubbles != 0) begin
      fail("gaps inside records with ro_ready high");
    end
    if (delivered_records < 2000 || core_resets < 20 || ro_resets < 40 || lost_records < 20 || statuses < 200
        || cancels < 10 || skips < 50) begin
      fail("too little traffic to judge");
    end
    if (errors != 0) begin
      $fatal(1, "flush_tb FAILED with %0d errors", errors);
    end
    $display("flush_tb PASSED");
    $finish;
  end

endmodule
