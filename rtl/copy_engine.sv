module copy_engine (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         start_valid,
  input  logic [11:0]  start_crossing,
  input  logic [5:0]   start_depth,
  input  logic [2:0]   start_octant,
  input  logic         record_valid,
  input  logic [5:0]   record_row,
  input  logic [159:0] bank_data,
  output logic         copy_active,
  output logic         copy_overwritten,
  output logic [4:0]   read_enable,
  output logic [8:0]   read_address,
  output logic         copy_word_valid,
  output logic         copy_word_cancel,
  output logic [31:0]  copy_word
);

  logic        active;
  logic        header_slot;
  logic [4:0]  bank;
  logic [2:0]  word;
  logic [5:0]  target;
  logic        cancelled;
  logic [20:0] header;
  logic        copy_last;

  logic        macro_valid;
  logic        macro_header;
  logic        macro_cancel;
  logic [4:0]  macro_bank;
  logic        data_valid;
  logic        data_header;
  logic        data_cancel;
  logic [4:0]  data_bank;
  logic [31:0] selected;

  // slot sequence: the header, then 8 reads from each bank in turn
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      header_slot <= 1'b0;
      bank <= '0;
      word <= '0;
      cancelled <= 1'b0;
    end else if (start_valid) begin
      active <= 1'b1;
      header_slot <= 1'b1;
      bank <= '0;
      word <= '0;
      cancelled <= 1'b0;
    end else if (active) begin
      if (header_slot) begin
        header_slot <= 1'b0;
        bank <= 5'b00001;
      end else if (word == 3'd7) begin
        bank <= {bank[3:0], 1'b0};
        if (bank[4]) begin
          active <= 1'b0;
        end
      end
      if (!header_slot) begin
        word <= word + 3'd1;
      end

      if (copy_overwritten) begin
        cancelled <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      target <= start_crossing[5:0] - start_depth;
      header <= {start_octant, start_depth, start_crossing};
    end
  end

  assign copy_active = active;
  assign copy_last = active && bank[4] && word == 3'd7;

  // a start after a voter restart can repeat crossing numbers, so a new
  // crossing may be written over the one being copied: the remaining reads
  // are then not issued and the record is marked for discarding
  assign copy_overwritten = active && !copy_last && !cancelled && record_valid
                            && record_row == target;

  // read word j of link 2k at {crossing, 2j}, then link 2k+1 at {crossing, 2j+1}.
  // The macro leaves a read undefined when port 0 writes the same address in
  // the same cycle, so a copy must never meet the write of its crossing. The
  // target is at most 56 crossings old when the copy starts and the copy ends
  // within 6 crossings, so it is not written again during the copy. A copy of
  // the crossing just written (depth 0) is granted in cycle 11 at the earliest
  // and reads each address of bank 0 at least one cycle after its write in
  // cycles 9 to 16
  assign read_enable = (active && !header_slot && !cancelled) ? bank : 5'b00000;
  assign read_address = {target, word[1:0], word[2]};

  // read pipeline: macro cycle, wrapper register, word register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      macro_valid <= 1'b0;
      data_valid <= 1'b0;
      copy_word_valid <= 1'b0;
    end else begin
      macro_valid <= active;
      data_valid <= macro_valid;
      copy_word_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    macro_header <= header_slot;
    macro_cancel <= cancelled;
    macro_bank <= read_enable;
    data_header <= macro_header;
    data_cancel <= macro_cancel;
    data_bank <= macro_bank;
    copy_word_cancel <= data_cancel;
    // The record type and the zero field are constants of the word, not of the register, which
    // synthesis would otherwise drop as a register never loaded with anything else.
    copy_word <= data_header ? {4'hA, header[20:12], 7'd0, header[11:0]} : selected;
  end

  always_comb begin
    selected = '0;
    for (int k = 0; k < 5; k++) begin
      selected = selected | (bank_data[32*k +: 32] & {32{data_bank[k]}});
    end
  end

endmodule
