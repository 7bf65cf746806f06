`timescale 1ns / 1ps

// config unit: packets, rejects, register timing, command_errors, CLEAR_ERRORS,
// STATUS_REQUEST merging and the status record contents, with core resets at
// random times and a command byte in the first cycle after each release
module command_parser_tb;

  localparam int CYCLES = 60000;

  logic        clk = 1'b0;
  logic        reset_n = 1'b1;
  logic        cmd_valid = 1'b0;
  logic [7:0]  cmd_data = '0;
  logic [69:0] link_flags = '0;
  logic [9:0]  links_up = '0;
  logic        voter_running = 1'b0;
  logic [11:0] crossing_now = '0;
  logic [7:0]  dropped_full = '0;
  logic [7:0]  dropped_stale = '0;
  logic [7:0]  flush_losses = '0;
  logic        status_grant = 1'b0;
  logic [5:0]  cfg_depth;
  logic [2:0]  cfg_octant;
  logic [9:0]  cfg_mask;
  logic        clear_errors;
  logic        status_request;
  logic        status_word_valid;
  logic [31:0] status_word;

  always #6.068 clk = ~clk;

  config_unit dut (
    .clk              (clk),
    .reset_n          (reset_n),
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

  // reference, cycle by cycle: a byte taken in cycle b is decoded in that
  // cycle and its register value is seen from b+1
  localparam int OPCODE = 0;
  localparam int DEPTH_BYTE = 1;
  localparam int OCTANT_BYTE = 2;
  localparam int MASK_LOW_BYTE = 3;
  localparam int MASK_HIGH_BYTE = 4;

  int         model_state;
  logic [7:0] model_mask_low;
  logic [5:0] model_depth;
  logic [2:0] model_octant;
  logic [9:0] model_mask;
  logic       taken_valid;
  logic [7:0] taken_byte;
  logic       expect_clear;
  logic       expect_status_command;
  logic       model_pending;
  logic [7:0] model_errors;
  logic       error_now;

  int         errors = 0;
  int         checks = 0;
  int         records = 0;
  int         packets = 0;
  int         rejects = 0;
  int         resets = 0;
  int         first_cycle_bytes = 0;

  // status record capture
  int          cycle_count = 0;
  int          grant_cycle [2];
  int          last_grant = -100;
  logic [31:0] expect_words [2][5];
  int          word_index;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("%0t ERROR %s", $time, what);
    end
  endtask

  task automatic model_reset();
    model_state = OPCODE;
    model_depth = 6'd37;
    model_octant = 3'd0;
    model_mask = 10'd0;
    taken_valid = 1'b0;
    expect_clear = 1'b0;
    expect_status_command = 1'b0;
    model_pending = 1'b0;
    model_errors = 8'd0;
    grant_cycle[0] = -1;
    grant_cycle[1] = -1;
    last_grant = -100;
  endtask

  // decode of the byte taken in this cycle
  task automatic decode(output logic error, output logic clear, output logic status);
    error = 1'b0;
    clear = 1'b0;
    status = 1'b0;
    if (taken_valid) begin
      case (model_state)
        OPCODE: begin
          packets++;
          if (taken_byte == 8'h10) begin
            model_state = DEPTH_BYTE;
          end else if (taken_byte == 8'h11) begin
            model_state = OCTANT_BYTE;
          end else if (taken_byte == 8'h12) begin
            model_state = MASK_LOW_BYTE;
          end else if (taken_byte == 8'h20) begin
            clear = 1'b1;
          end else if (taken_byte == 8'h21) begin
            status = 1'b1;
          end else begin
            error = 1'b1;
          end
        end
        DEPTH_BYTE: begin
          if (taken_byte > 8'd40) begin
            error = 1'b1;
          end else begin
            model_depth = taken_byte[5:0];
          end
          model_state = OPCODE;
        end
        OCTANT_BYTE: begin
          if (taken_byte[7:3] != 5'd0) begin
            error = 1'b1;
          end else begin
            model_octant = taken_byte[2:0];
          end
          model_state = OPCODE;
        end
        MASK_LOW_BYTE: begin
          model_mask_low = taken_byte;
          model_state = MASK_HIGH_BYTE;
        end
        default: begin
          if (taken_byte[7:2] != 6'd0) begin
            error = 1'b1;
          end else begin
            model_mask = {taken_byte[1:0], model_mask_low};
          end
          model_state = OPCODE;
        end
      endcase
    end
  endtask

  // expected state in the current cycle
  logic [5:0] seen_depth;
  logic [2:0] seen_octant;
  logic [9:0] seen_mask;

  always @(posedge clk) begin
    logic error;
    logic clear;
    logic status;

    if (reset_n) begin
      // outputs of this cycle
      checks++;
      if (cfg_depth !== seen_depth || cfg_octant !== seen_octant || cfg_mask !== seen_mask) begin
        fail($sformatf("registers %0d %0d %03x, expected %0d %0d %03x", cfg_depth, cfg_octant, cfg_mask,
                       seen_depth, seen_octant, seen_mask));
      end
      if (clear_errors !== expect_clear) begin
        fail($sformatf("clear_errors %b, expected %b", clear_errors, expect_clear));
      end
      if (status_request !== model_pending) begin
        fail($sformatf("status_request %b, expected %b", status_request, model_pending));
      end

      // status words, 4 to 8 cycles after the grant; a second grant may
      // come 5 cycles after the first, so two records can overlap
      word_index = 5;
      for (int g = 0; g < 2; g++) begin
        if (grant_cycle[g] >= 0) begin
          if (cycle_count - grant_cycle[g] == 3) begin
            expect_words[g][0] = {4'h5, seen_octant, seen_depth, 7'd0, crossing_now};
            expect_words[g][1] = {2'b00, link_flags[39:30], link_flags[29:20], link_flags[9:0]};
            expect_words[g][2] = {2'b00, link_flags[59:50], link_flags[49:40], link_flags[19:10]};
            expect_words[g][3] = {voter_running, 1'b0, link_flags[69:60], links_up, seen_mask};
            expect_words[g][4] = {dropped_full, dropped_stale, flush_losses, model_errors};
          end
          if (cycle_count - grant_cycle[g] >= 4) begin
            word_index = cycle_count - grant_cycle[g] - 4;
            if (status_word_valid !== 1'b1 || status_word !== expect_words[g][word_index]) begin
              fail($sformatf("status word %0d %08x valid %b, expected %08x", word_index, status_word,
                             status_word_valid, expect_words[g][word_index]));
            end
            if (word_index == 4) begin
              records++;
              grant_cycle[g] = -1;
            end
          end
        end
      end
      if (word_index == 5 && status_word_valid !== 1'b0) begin
        fail("status word outside a record");
      end
      if (status_grant) begin
        if (grant_cycle[0] >= 0 && grant_cycle[1] >= 0) begin
          fail("test granted a third overlapping status record");
        end
        grant_cycle[grant_cycle[0] >= 0 ? 1 : 0] = cycle_count;
      end
      last_grant = status_grant ? cycle_count : last_grant;
      cycle_count++;

      // the byte of this cycle, decoded at this edge
      taken_valid = cmd_valid;
      taken_byte = cmd_data;
      decode(error, clear, status);
      if (error) begin
        rejects++;
      end
      if (expect_clear) begin
        model_errors = {7'd0, error};
      end else if (error && model_errors != 8'hff) begin
        model_errors = model_errors + 8'd1;
      end
      model_pending = (model_pending && !status_grant) || expect_status_command;
      expect_clear = clear;
      expect_status_command = status;
      seen_depth = model_depth;
      seen_octant = model_octant;
      seen_mask = model_mask;
    end
  end

  // stimulus
  task automatic drive_byte();
    int unsigned pick;
    cmd_valid = chance(350);
    pick = random32() % 100;
    if (pick < 20) begin
      cmd_data = 8'h10 + 8'(random32() % 3);
    end else if (pick < 28) begin
      cmd_data = 8'h20;
    end else if (pick < 40) begin
      cmd_data = 8'h21;
    end else if (pick < 55) begin
      cmd_data = 8'(random32() % 48);
    end else if (pick < 62) begin
      cmd_data = 8'(random32() % 8);
    end else if (pick < 70) begin
      cmd_data = 8'(random32() % 4);
    end else begin
      cmd_data = 8'(random32());
    end
  endtask

  task automatic drive_status_inputs();
    if (chance(300)) begin
      link_flags = {6'(random32()), random32(), random32()};
      links_up = 10'(random32());
      voter_running = 1'(random32());
      dropped_full = 8'(random32());
      dropped_stale = 8'(random32());
      flush_losses = 8'(random32());
    end
    crossing_now = crossing_now + 12'(random32() % 2);
  endtask

  initial begin
    int unsigned seed;
    int release_cycle;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng = seed * 2654435761 + 12345;
    model_reset();
    seen_depth = 6'd37;
    seen_octant = 3'd0;
    seen_mask = 10'd0;

    #1 reset_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 reset_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      drive_byte();
      drive_status_inputs();
      status_grant = status_request && chance(150) && cycle_count - last_grant >= 5;

      // core reset at a random time inside the cycle, mid-packet
      if (chance(2)) begin
        #(2.0 + (random32() % 8));
        reset_n = 1'b0;
        resets++;
        release_cycle = 1 + int'(random32() % 6);
        for (int k = 0; k < release_cycle; k++) begin
          @(negedge clk);
          drive_byte();
          status_grant = 1'b0;
        end
        @(posedge clk);
        #1;
        reset_n = 1'b1;
        model_reset();
        seen_depth = 6'd37;
        seen_octant = 3'd0;
        seen_mask = 10'd0;

        // a command in the first cycle after the release
        cmd_valid = 1'b1;
        cmd_data = chance(500) ? 8'h21 : 8'h10;
        first_cycle_bytes++;
        @(negedge clk);
        if (cmd_data == 8'h10) begin
          cmd_valid = 1'b1;
          cmd_data = 8'd5;
        end
      end
    end

    @(negedge clk);
    cmd_valid = 1'b0;
    repeat (12) @(posedge clk);

    $display("command_parser_tb: %0d cycles, %0d packets, %0d rejected, %0d status records,", checks, packets, rejects,
             records);
    $display("command_parser_tb: %0d resets, %0d bytes in the first cycle after a release", resets, first_cycle_bytes);
    if (records < 100 || rejects < 100 || resets < 20 || packets < 1000) begin
      fail("too little traffic to judge");
    end
    if (errors != 0) begin
      $fatal(1, "command_parser_tb FAILED with %0d errors", errors);
    end
    $display("command_parser_tb PASSED");
    $finish;
  end

endmodule
