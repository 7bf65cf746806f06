module sram_512x32 (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0  (write_clk),
    .csb0  (~write_enable),
    .web0  (1'b0),
    .wmask0(4'b1111),
    .addr0 (write_address),
    .din0  (write_data),
    .dout0 (macro_dout0),
    .clk1  (read_clk),
    .csb1  (~read_enable),
    .addr1 (read_address),
    .dout1 (macro_dout1)
  );

  // read data leaves the macro after the falling edge, so it is registered
  // here, beside the macro pins, before any select or long route
  always_ff @(posedge read_clk) begin
    read_data <= macro_dout1;
  end

endmodule
