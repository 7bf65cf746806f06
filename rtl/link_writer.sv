module link_writer #(
  parameter int DEPTH = 8,
  parameter int POINTER_WIDTH = $clog2(2 * DEPTH)
) (
  input  logic                     rx_clk,
  input  logic                     rx_reset_n,
  input  logic [31:0]              rx_data,
  input  logic                     link_down_seen,
  output logic                     link_down,
  output logic [POINTER_WIDTH-1:0] write_gray,
  output logic [33*DEPTH-1:0]      storage_words
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int OFFSET = 2 ** (POINTER_WIDTH - 1) - DEPTH;

  // input register at the pins
  logic [31:0] input_word;

  always_ff @(posedge rx_clk) begin
    input_word <= rx_data;
  end

  // link reset handshake, rx half
  logic seen;
  logic writing;

  sync_bits #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_seen_sync (
    .clk     (rx_clk),
    .reset_n (rx_reset_n),
    .async_in(link_down_seen),
    .sync_out(seen)
  );

  always_ff @(posedge rx_clk or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      link_down <= 1'b1;
      writing <= 1'b0;
    end else begin
      if (link_down && seen) begin
        link_down <= 1'b0;
      end
      if (!link_down && !seen) begin
        writing <= 1'b1;
      end
    end
  end

  // write pointer
  // The pointer has no reset, because a reset of this domain must not move a count that the core
  // samples. It is cleared only when the core side has confirmed that it ignores the pointer.
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic                     write_lap;
  logic [ADDRESS_WIDTH-1:0] next_address;
  logic                     next_lap;
  logic [POINTER_WIDTH-1:0] next_code;

  always_comb begin
    if (write_address == ADDRESS_WIDTH'(DEPTH - 1)) begin
      next_address = '0;
      next_lap = !write_lap;
    end else begin
      next_address = write_address + 1'b1;
      next_lap = write_lap;
    end
    next_code = POINTER_WIDTH'(next_address) + POINTER_WIDTH'(OFFSET) + (next_lap ? POINTER_WIDTH'(DEPTH) : '0);
  end

  always_ff @(posedge rx_clk) begin
    if (link_down && seen) begin
      write_address <= '0;
      write_lap <= 1'b0;
      write_gray <= POINTER_WIDTH'(OFFSET) ^ POINTER_WIDTH'(OFFSET >> 1);
    end else if (writing) begin
      write_address <= next_address;
      write_lap <= next_lap;
      write_gray <= next_code ^ (next_code >> 1);
    end
  end

  // storage, each word with the lap bit of its write, so that the reader can tell a word that was
  // written again before it was read
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge rx_clk) begin
      if (writing && write_address == ADDRESS_WIDTH'(entry)) begin
        storage_words[33*entry +: 33] <= {write_lap, input_word};
      end
    end
  end

endmodule
