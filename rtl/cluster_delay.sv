module cluster_delay (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic         list_valid,
  input  logic [239:0] list,
  output logic [239:0] l2_cluster
);

  // each crossing takes one slot of eight words at {slot, word}. The write and
  // read slot counters step once per crossing in the same order, so a crossing is
  // read from the slot it was written to. Word k is written in cycle 17 + k and
  // read in cycle 22 + k, so a read meets a write only at another word of the
  // slot, and a slot is written again only 32 crossings (256 cycles or more) later

  // write side, words in cycles 17 to 24
  logic [2:0]  write_word;
  logic [4:0]  write_slot;
  logic        write_enable;
  logic [31:0] write_data;

  assign write_enable = list_valid || write_word != 3'd0;
  assign write_data = {2'b00, list[30*write_word +: 30]};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_word <= '0;
      write_slot <= '0;
    end else if (write_enable) begin
      write_word <= write_word + 3'd1;
      if (write_word == 3'd7) begin
        write_slot <= write_slot + 5'd1;
      end
    end
  end

  // read side, addresses in cycles 22 to 29
  logic [4:0] read_pending;
  logic [2:0] read_word;
  logic [4:0] read_slot;
  logic       read_enable;

  assign read_enable = read_pending[4] || read_word != 3'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pending <= '0;
      read_word <= '0;
      read_slot <= '0;
    end else begin
      read_pending <= {read_pending[3:0], list_valid};
      if (read_enable) begin
        read_word <= read_word + 3'd1;
        if (read_word == 3'd7) begin
          read_slot <= read_slot + 5'd1;
        end
      end
    end
  end

  logic [1:0]  spare_unused;
  logic [29:0] read_data;

  sram_256x32 u_ram (
    .write_clk    (clk),
    .write_enable (write_enable),
    .write_address({write_slot, write_word}),
    .write_data   (write_data),
    .read_clk     (clk),
    .read_enable  (read_enable),
    .read_address ({read_slot, read_word}),
    .read_data    ({spare_unused, read_data})
  );

  // read data in cycles 24 to 31
  logic [1:0] data_pending;
  logic [2:0] data_word;
  logic       data_valid;

  assign data_valid = data_pending[1] || data_word != 3'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      data_pending <= '0;
      data_word <= '0;
    end else begin
      data_pending <= {data_pending[0], read_pending[4]};
      if (data_valid) begin
        data_word <= data_word + 3'd1;
      end
    end
  end

  // words 0 to 6 wait in the assembly registers, word 7 goes straight to the output
  logic [6:0][29:0] assembly;

  for (genvar w = 0; w < 7; w++) begin : g_assembly
    logic        word_clk;
    logic [29:0] held;

    clock_gate u_gate_word (
      .clk        (clk),
      .enable     (data_valid && data_word == 3'(w)),
      .test_enable(scan_enable),
      .clk_gated  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      held <= read_data;
    end

    assign assembly[w] = held;
  end

  logic output_clk;

  clock_gate u_gate_output (
    .clk        (clk),
    .enable     (data_valid && data_word == 3'd7),
    .test_enable(scan_enable),
    .clk_gated  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    l2_cluster <= {read_data, assembly};
  end

endmodule
