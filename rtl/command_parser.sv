module command_parser (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       cmd_valid,
  input  logic [7:0] cmd_data,
  output logic [5:0] cfg_depth,
  output logic [2:0] cfg_octant,
  output logic [9:0] cfg_mask,
  output logic       clear_errors,
  output logic       status_command,
  output logic [7:0] command_errors
);

  localparam logic [7:0] SET_DEPTH = 8'h10;
  localparam logic [7:0] SET_OCTANT = 8'h11;
  localparam logic [7:0] SET_MASK = 8'h12;
  localparam logic [7:0] CLEAR_ERRORS = 8'h20;
  localparam logic [7:0] STATUS_REQUEST = 8'h21;
  localparam logic [7:0] MAX_DEPTH = 8'd40;

  localparam logic [2:0] OPCODE = 3'd0;
  localparam logic [2:0] DEPTH_BYTE = 3'd1;
  localparam logic [2:0] OCTANT_BYTE = 3'd2;
  localparam logic [2:0] MASK_LOW_BYTE = 3'd3;
  localparam logic [2:0] MASK_HIGH_BYTE = 3'd4;

  logic [2:0] state;
  logic [7:0] mask_low;
  logic       known_opcode;
  logic       error;

  // packets, decoded in the cycle the byte is taken, so that a register
  // shows its new value from the next cycle on
  assign known_opcode = cmd_data == SET_DEPTH || cmd_data == SET_OCTANT || cmd_data == SET_MASK
                        || cmd_data == CLEAR_ERRORS || cmd_data == STATUS_REQUEST;
  assign error = cmd_valid && (state == OPCODE ? !known_opcode
                               : state == DEPTH_BYTE ? cmd_data > MAX_DEPTH
                               : state == OCTANT_BYTE ? cmd_data[7:3] != 5'd0
                               : state == MASK_HIGH_BYTE ? cmd_data[7:2] != 6'd0
                               : 1'b0);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= OPCODE;
      cfg_depth <= 6'd37;
      cfg_octant <= 3'd0;
      cfg_mask <= 10'd0;
      clear_errors <= 1'b0;
      status_command <= 1'b0;
    end else begin
      clear_errors <= cmd_valid && state == OPCODE && cmd_data == CLEAR_ERRORS;
      status_command <= cmd_valid && state == OPCODE && cmd_data == STATUS_REQUEST;
      if (cmd_valid) begin
        case (state)
          OPCODE: begin
            if (cmd_data == SET_DEPTH) begin
              state <= DEPTH_BYTE;
            end else if (cmd_data == SET_OCTANT) begin
              state <= OCTANT_BYTE;
            end else if (cmd_data == SET_MASK) begin
              state <= MASK_LOW_BYTE;
            end
          end
          DEPTH_BYTE: begin
            if (!error) begin
              cfg_depth <= cmd_data[5:0];
            end
            state <= OPCODE;
          end
          OCTANT_BYTE: begin
            if (!error) begin
              cfg_octant <= cmd_data[2:0];
            end
            state <= OPCODE;
          end
          MASK_LOW_BYTE: begin
            state <= MASK_HIGH_BYTE;
          end
          default: begin
            if (!error) begin
              cfg_mask <= {cmd_data[1:0], mask_low};
            end
            state <= OPCODE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && state == MASK_LOW_BYTE) begin
      mask_low <= cmd_data;
    end
  end

  // command errors, cleared with the other counters by the clear pulse
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      command_errors <= '0;
    end else if (clear_errors) begin
      command_errors <= {7'd0, error};
    end else if (error && command_errors != 8'hff) begin
      command_errors <= command_errors + 8'd1;
    end
  end

endmodule
