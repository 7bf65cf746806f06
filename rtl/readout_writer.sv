module readout_writer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        copy_request,
  input  logic        copy_skip,
  input  logic        copy_word_valid,
  input  logic        copy_word_cancel,
  input  logic [31:0] copy_word,
  input  logic        status_request,
  input  logic        status_word_valid,
  input  logic [31:0] status_word,
  input  logic        clear_errors,
  input  logic [9:0]  read_pointer_gray,
  input  logic        flush_needed,
  input  logic        flush_done,
  output logic        copy_grant,
  output logic        status_grant,
  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,
  output logic [9:0]  write_pointer_gray,
  output logic        flush_request,
  output logic [7:0]  flush_losses
);

  localparam logic [1:0] RUN = 2'd0;
  localparam logic [1:0] DRAIN = 2'd1;
  localparam logic [1:0] REQUEST = 2'd2;
  localparam logic [1:0] RELEASE = 2'd3;

  localparam logic [10:0] BUFFER_WORDS = 11'd512;
  localparam logic [10:0] COPY_WORDS = 11'd41;
  localparam logic [10:0] STATUS_WORDS = 11'd5;

  logic [1:0]  state;
  logic [9:0]  next_word;
  logic [9:0]  record_start;
  logic [5:0]  record_count;
  logic        record_cancel;
  logic [9:0]  record_end;
  logic [9:0]  published;
  logic [6:0]  words_expected;
  logic [5:0]  slot_timer;
  logic [1:0]  drain_time;
  logic        lost;

  logic [9:0]  read_pointer;
  logic [10:0] words_used;
  logic        room_for_status;
  logic        room_for_copy;
  logic        decide;
  logic        grant_status_now;
  logic        grant_copy_now;
  logic        word_valid;
  logic [31:0] word;
  logic        word_last;
  logic        word_cancel;
  logic        drain_exit;
  logic        loss_event;

  function automatic logic [9:0] gray_to_binary(input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // room: words written and not yet delivered, plus words granted and not
  // yet received. The flags are registered, which is safe because grants
  // never come in consecutive cycles and every other change frees room
  assign words_used = {1'b0, next_word - read_pointer} + {4'd0, words_expected};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pointer <= '0;
      room_for_status <= 1'b0;
      room_for_copy <= 1'b0;
    end else begin
      read_pointer <= gray_to_binary(read_pointer_gray);
      room_for_status <= words_used + STATUS_WORDS <= BUFFER_WORDS;
      room_for_copy <= words_used + COPY_WORDS <= BUFFER_WORDS;
    end
  end

  // arbitration: one record per slot, status before copies
  assign decide = state == RUN && !flush_needed && slot_timer == 6'd0;
  assign grant_status_now = decide && status_request && room_for_status;
  assign grant_copy_now = decide && !status_request && copy_request && room_for_copy;

  // both sources send their first word 4 cycles after the grant, so a slot
  // timer of the record length keeps records back to back without overlap
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      copy_grant <= 1'b0;
      status_grant <= 1'b0;
      slot_timer <= '0;
      words_expected <= '0;
    end else begin
      copy_grant <= grant_copy_now;
      status_grant <= grant_status_now;

      if (grant_status_now) begin
        slot_timer <= 6'(STATUS_WORDS - 11'd1);
      end else if (grant_copy_now) begin
        slot_timer <= 6'(COPY_WORDS - 11'd1);
      end else if (copy_skip) begin
        slot_timer <= '0;
      end else if (slot_timer != 6'd0) begin
        slot_timer <= slot_timer - 6'd1;
      end

      words_expected <= words_expected
                        + (grant_status_now ? 7'(STATUS_WORDS) : 7'd0)
                        + (grant_copy_now ? 7'(COPY_WORDS) : 7'd0)
                        - (copy_skip ? 7'(COPY_WORDS) : 7'd0)
                        - {6'd0, word_valid};
    end
  end

  // incoming words
  assign word_valid = copy_word_valid || status_word_valid;
  assign word = copy_word_valid ? copy_word : status_word;
  assign word_last = copy_word_valid ? record_count == 6'd40 : record_count == 6'd4;
  assign word_cancel = record_cancel || (copy_word_valid && copy_word_cancel);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      record_count <= '0;
      record_cancel <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      write_enable <= word_valid && state == RUN;
      if (word_valid) begin
        record_count <= word_last ? 6'd0 : record_count + 6'd1;
        record_cancel <= !word_last && word_cancel;
      end
      if (state == REQUEST && flush_done) begin
        record_count <= '0;
        record_cancel <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_address <= next_word[8:0];
    write_data <= word;
    if (word_valid && record_count == 6'd0) begin
      record_start <= next_word;
    end
  end

  // write position; a cancelled copy is taken back out by moving the
  // position to its first word
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      next_word <= '0;
      record_end <= '0;
    end else if (state == REQUEST && flush_done) begin
      next_word <= '0;
      record_end <= '0;
    end else if (word_valid && state == RUN) begin
      next_word <= (word_last && word_cancel) ? record_start : next_word + 10'd1;
      if (word_last && !word_cancel) begin
        record_end <= next_word + 10'd1;
      end
    end
  end

  // publication: the synchronized pointer moves one Gray step per cycle up
  // to the end of the last complete record, because a jump of a whole record
  // would change several bits at once. It has no reset, so it holds through
  // a core reset, and it is cleared only inside the flush handshake
  always_ff @(posedge clk) begin
    if (state == REQUEST && flush_done) begin
      published <= '0;
      write_pointer_gray <= '0;
    end else if ((state == RUN || state == DRAIN) && published != record_end) begin
      published <= published + 10'd1;
      write_pointer_gray <= (published + 10'd1) ^ ((published + 10'd1) >> 1);
    end
  end

  // flush handshake, core side
  assign drain_exit = state == DRAIN && drain_time == 2'd3 && words_expected == 7'd0;
  assign loss_event = drain_exit && (lost || record_end != read_pointer);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= REQUEST;
      flush_request <= 1'b1;
      drain_time <= '0;
      lost <= 1'b0;
    end else begin
      case (state)
        RUN: begin
          if (flush_needed) begin
            state <= DRAIN;
            drain_time <= '0;
            lost <= 1'b0;
          end
        end
        DRAIN: begin
          // wait for every granted word, and long enough for the read
          // pointer captured before the readout reset to be settled
          if (word_valid) begin
            lost <= 1'b1;
          end
          if (drain_time != 2'd3) begin
            drain_time <= drain_time + 2'd1;
          end
          if (drain_exit) begin
            flush_request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (flush_done) begin
            flush_request <= 1'b0;
            state <= RELEASE;
          end
        end
        default: begin
          if (!flush_done) begin
            state <= RUN;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      flush_losses <= '0;
    end else if (clear_errors) begin
      flush_losses <= {7'd0, loss_event};
    end else if (loss_event && flush_losses != 8'hff) begin
      flush_losses <= flush_losses + 8'd1;
    end
  end

endmodule
