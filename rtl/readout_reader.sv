module readout_reader (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [9:0]  write_pointer_gray,
  input  logic        flush_request,
  input  logic [31:0] read_data,
  input  logic        ro_ready,
  output logic        read_enable,
  output logic [8:0]  read_address,
  output logic [9:0]  read_pointer_gray,
  output logic        flush_needed,
  output logic        flush_done,
  output logic        ro_valid,
  output logic [31:0] ro_data
);

  localparam logic [2:0] WAIT = 3'd0;
  localparam logic [2:0] RUN = 3'd1;
  localparam logic [2:0] FINISH = 3'd2;
  localparam logic [2:0] DONE = 3'd3;
  localparam logic [2:0] RESUME = 3'd4;

  localparam logic [3:0] STATUS_TYPE = 4'h5;

  logic [2:0]  state;
  logic        resume_time;
  logic [9:0]  next_read;
  logic [9:0]  delivered;
  logic        macro_valid;
  logic        data_valid;
  logic [5:0]  words_left;
  logic [9:0]  arrive_address;
  logic [9:0]  header_address;
  logic        header_status;
  logic        in_record;
  logic        out_last;
  logic [31:0] skid_data [3];
  logic        skid_header [3];
  logic        skid_last [3];
  logic [1:0]  skid_head;
  logic [1:0]  skid_tail;
  logic [1:0]  skid_count;

  logic [9:0]  write_pointer;
  logic        available;
  logic [2:0]  occupied;
  logic        reading;
  logic        arrive_header;
  logic        arrive_last;
  logic        arrive_status;
  logic [9:0]  visible_from_header;
  logic        record_visible;
  logic        next_valid;
  logic [31:0] next_data;
  logic        next_header;
  logic        next_last;
  logic        deliver;
  logic        load_allowed;
  logic        load;
  logic        push;
  logic        pop;
  logic        complete;

  function automatic logic [9:0] gray_to_binary(input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // reads: only published words, and only as many as the skid buffer can
  // take, because the output register may stay empty while a header waits
  assign available = write_pointer != next_read;
  assign occupied = {2'b00, macro_valid} + {2'b00, data_valid} + {1'b0, skid_count};
  assign reading = state == RUN || (state == FINISH && in_record);
  assign read_enable = reading && available && occupied < 3'd3;
  assign read_address = next_read[8:0];

  // record framing from the header type
  assign arrive_header = words_left == 6'd0;
  assign arrive_last = words_left == 6'd1;
  assign arrive_status = read_data[31:28] == STATUS_TYPE;

  // a record is started only when all of it is visible, so that it can be
  // finished from the buffer after a core reset. The read pipeline and the
  // skid buffer hold three words and a record at least five, so a header in
  // the skid buffer is always the last one that arrived
  assign visible_from_header = write_pointer - (skid_count != 2'd0 ? header_address : arrive_address);
  assign record_visible = visible_from_header
                          >= ((skid_count != 2'd0 ? header_status : arrive_status) ? 10'd5 : 10'd41);

  // next word for the output register: skid buffer first, then the read port
  assign next_valid = skid_count != 2'd0 || data_valid;
  assign next_data = skid_count != 2'd0 ? skid_data[skid_head] : read_data;
  assign next_header = skid_count != 2'd0 ? skid_header[skid_head] : arrive_header;
  assign next_last = skid_count != 2'd0 ? skid_last[skid_head] : arrive_last;

  // while finishing after a core reset, no further record is started
  assign deliver = ro_valid && ro_ready;
  assign load_allowed = next_header ? state == RUN && record_visible : state == RUN || state == FINISH;
  assign load = (!ro_valid || deliver) && next_valid && load_allowed;
  assign pop = load && skid_count != 2'd0;
  assign push = data_valid && !(load && skid_count == 2'd0);

  assign complete = (state == FINISH && !in_record) || ((state == WAIT || state == RESUME) && flush_request);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= gray_to_binary(write_pointer_gray);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      next_read <= '0;
      delivered <= '0;
      macro_valid <= 1'b0;
      data_valid <= 1'b0;
      words_left <= '0;
      arrive_address <= '0;
      in_record <= 1'b0;
      ro_valid <= 1'b0;
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
    end else if (complete) begin
      next_read <= '0;
      delivered <= '0;
      macro_valid <= 1'b0;
      data_valid <= 1'b0;
      words_left <= '0;
      arrive_address <= '0;
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
    end else begin
      if (read_enable) begin
        next_read <= next_read + 10'd1;
      end
      macro_valid <= read_enable;
      data_valid <= macro_valid;

      if (data_valid) begin
        arrive_address <= arrive_address + 10'd1;
        if (arrive_header) begin
          words_left <= arrive_status ? 6'd4 : 6'd40;
        end else begin
          words_left <= words_left - 6'd1;
        end
      end

      if (deliver) begin
        delivered <= delivered + 10'd1;
      end

      if (load) begin
        ro_valid <= 1'b1;
      end else if (deliver) begin
        ro_valid <= 1'b0;
      end

      if (load && next_header) begin
        in_record <= 1'b1;
      end else if (deliver && out_last) begin
        in_record <= 1'b0;
      end

      if (pop) begin
        skid_head <= skid_head == 2'd2 ? 2'd0 : skid_head + 2'd1;
      end
      if (push) begin
        skid_tail <= skid_tail == 2'd2 ? 2'd0 : skid_tail + 2'd1;
      end
      skid_count <= skid_count + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      ro_data <= next_data;
      out_last <= next_last;
    end
    if (data_valid && arrive_header) begin
      header_address <= arrive_address;
      header_status <= arrive_status;
    end
    if (push) begin
      skid_data[skid_tail] <= read_data;
      skid_header[skid_tail] <= arrive_header;
      skid_last[skid_tail] <= arrive_last;
    end
  end

  // the delivered pointer has no reset: it holds through a readout reset
  // and is cleared only inside the flush handshake
  always_ff @(posedge clk) begin
    if (complete) begin
      read_pointer_gray <= '0;
    end else if (deliver) begin
      read_pointer_gray <= (delivered + 10'd1) ^ ((delivered + 10'd1) >> 1);
    end
  end

  // flush handshake, readout side
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= WAIT;
      resume_time <= 1'b0;
      flush_needed <= 1'b1;
      flush_done <= 1'b0;
    end else begin
      case (state)
        WAIT: begin
          if (complete) begin
            flush_needed <= 1'b0;
            flush_done <= 1'b1;
            state <= DONE;
          end
        end
        RUN: begin
          if (flush_request) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (complete) begin
            flush_needed <= 1'b0;
            flush_done <= 1'b1;
            state <= DONE;
          end
        end
        DONE: begin
          if (!flush_request) begin
            flush_done <= 1'b0;
            resume_time <= 1'b0;
            state <= RESUME;
          end
        end
        default: begin
          // two more cycles, so that the cleared write pointer has passed
          // its synchronizer and register before it is used. A request seen
          // here comes from a new core reset and flushes again at once
          resume_time <= 1'b1;
          if (complete) begin
            flush_done <= 1'b1;
            state <= DONE;
          end else if (resume_time) begin
            state <= RUN;
          end
        end
      endcase
    end
  end

endmodule
