// bench model with the timing of the kit's own model, which Icarus cannot read
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [256];
  logic        write_selected;
  logic [3:0]  write_mask;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        read_selected;
  logic [7:0]  read_address;

  assign dout0 = 'x;

  always @(posedge clk0) begin
    write_selected <= !csb0 && !web0;
    write_mask <= wmask0;
    write_address <= addr0;
    write_data <= din0;
  end

  always @(negedge clk0) begin
    if (write_selected) begin
      for (int b = 0; b < 4; b++) begin
        if (write_mask[b]) begin
          memory[write_address][8*b +: 8] <= write_data[8*b +: 8];
        end
      end
    end
  end

  always @(posedge clk1) begin
    if (!csb1 && !csb0 && !web0 && addr0 == addr1) begin
      $fatal(1, "read and write of address %0d at one edge", addr1);
    end
    read_selected <= !csb1;
    read_address <= addr1;
    dout1 <= #1 'x;
  end

  always @(negedge clk1) begin
    if (read_selected) begin
      dout1 <= #3 memory[read_address];
    end
  end

endmodule
