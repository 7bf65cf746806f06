module history (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          record_valid,
  input  logic [11:0]   record_crossing,
  input  logic          record_accept,
  input  logic [1279:0] record_raw,
  input  logic          voter_restart,
  input  logic [11:0]   crossing_now,
  input  logic [5:0]    cfg_depth,
  input  logic [2:0]    cfg_octant,
  input  logic          clear_errors,
  input  logic          copy_grant,
  output logic          copy_request,
  output logic          copy_skip,
  output logic          copy_word_valid,
  output logic          copy_word_cancel,
  output logic [31:0]   copy_word,
  output logic [7:0]    dropped_full,
  output logic [7:0]    dropped_stale,
  output logic          history_full
);

  logic         write_running;
  logic [2:0]   write_step;
  logic [2:0]   word_select;
  logic         write_enable;
  logic [8:0]   write_address;
  logic [31:0]  write_data [5];
  logic [4:0]   read_enable;
  logic [8:0]   read_address;
  logic [159:0] bank_data;

  logic         start_valid;
  logic [11:0]  start_crossing;
  logic [5:0]   start_depth;
  logic [2:0]   start_octant;
  logic         copy_active;
  logic         copy_overwritten;

  // write sequence: one address per cycle, cycles 9 to 16 of the crossing
  // A record comes at least eight cycles after the one before, when the step is back at 0, so the
  // step alone selects the word and record_valid stays off the select's fanout.
  assign word_select = write_step;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_running <= 1'b0;
      write_step <= '0;
      write_enable <= 1'b0;
    end else begin
      write_enable <= record_valid || write_running;
      if (record_valid) begin
        write_running <= 1'b1;
        write_step <= 3'd1;
      end else if (write_running) begin
        write_step <= write_step + 3'd1;
        if (write_step == 3'd7) begin
          write_running <= 1'b0;
        end
      end
    end
  end

  // address {crossing, 2j} holds word j of link 2k, {crossing, 2j+1} that of link 2k+1
  always_ff @(posedge clk) begin
    write_address <= {record_crossing[5:0], word_select};
    for (int k = 0; k < 5; k++) begin
      write_data[k] <= record_raw[256*k + 128*word_select[0] + 32*word_select[2:1] +: 32];
    end
  end

  // banks
  sram_512x32 u_bank0 (
    .write_clk    (clk),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data[0]),
    .read_clk     (clk),
    .read_enable  (read_enable[0]),
    .read_address (read_address),
    .read_data    (bank_data[31:0])
  );

  sram_512x32 u_bank1 (
    .write_clk    (clk),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data[1]),
    .read_clk     (clk),
    .read_enable  (read_enable[1]),
    .read_address (read_address),
    .read_data    (bank_data[63:32])
  );

  sram_512x32 u_bank2 (
    .write_clk    (clk),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data[2]),
    .read_clk     (clk),
    .read_enable  (read_enable[2]),
    .read_address (read_address),
    .read_data    (bank_data[95:64])
  );

  sram_512x32 u_bank3 (
    .write_clk    (clk),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data[3]),
    .read_clk     (clk),
    .read_enable  (read_enable[3]),
    .read_address (read_address),
    .read_data    (bank_data[127:96])
  );

  sram_512x32 u_bank4 (
    .write_clk    (clk),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data[4]),
    .read_clk     (clk),
    .read_enable  (read_enable[4]),
    .read_address (read_address),
    .read_data    (bank_data[159:128])
  );

  // accepts and copies
  accept_queue u_queue (
    .clk            (clk),
    .reset_n        (reset_n),
    .record_valid   (record_valid),
    .record_crossing(record_crossing),
    .record_accept  (record_accept),
    .voter_restart  (voter_restart),
    .crossing_now   (crossing_now),
    .cfg_depth      (cfg_depth),
    .cfg_octant     (cfg_octant),
    .clear_errors   (clear_errors),
    .copy_grant     (copy_grant),
    .copy_active     (copy_active),
    .copy_overwritten(copy_overwritten),
    .copy_request   (copy_request),
    .copy_skip      (copy_skip),
    .start_valid    (start_valid),
    .start_crossing (start_crossing),
    .start_depth    (start_depth),
    .start_octant   (start_octant),
    .dropped_full   (dropped_full),
    .dropped_stale  (dropped_stale),
    .history_full   (history_full)
  );

  copy_engine u_copy (
    .clk             (clk),
    .reset_n         (reset_n),
    .start_valid     (start_valid),
    .start_crossing  (start_crossing),
    .start_depth     (start_depth),
    .start_octant    (start_octant),
    .record_valid    (record_valid),
    .record_row      (record_crossing[5:0]),
    .bank_data       (bank_data),
    .copy_active     (copy_active),
    .copy_overwritten(copy_overwritten),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .copy_word_valid (copy_word_valid),
    .copy_word_cancel(copy_word_cancel),
    .copy_word       (copy_word)
  );

endmodule
