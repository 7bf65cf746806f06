module status_writer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        status_command,
  input  logic        status_grant,
  input  logic [69:0] link_flags,
  input  logic [9:0]  links_up,
  input  logic        voter_running,
  input  logic [11:0] crossing_now,
  input  logic [5:0]  cfg_depth,
  input  logic [2:0]  cfg_octant,
  input  logic [9:0]  cfg_mask,
  input  logic [7:0]  dropped_full,
  input  logic [7:0]  dropped_stale,
  input  logic        history_full,
  input  logic [7:0]  flush_losses,
  input  logic [7:0]  command_errors,
  output logic        status_request,
  output logic        status_word_valid,
  output logic [31:0] status_word
);

  logic [2:0]  grant_delay;
  logic        capture;
  logic [3:0]  next_word;
  logic [29:0] word1;
  logic [29:0] word2;
  logic [30:0] word3;
  logic        word3_history_full;
  logic [31:0] word4;

  // pending request, merged with any further request until granted
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status_request <= 1'b0;
    end else begin
      status_request <= (status_request && !status_grant) || status_command;
    end
  end

  // the header leaves 4 cycles after the grant, as a copy header does
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      grant_delay <= '0;
      next_word <= '0;
      status_word_valid <= 1'b0;
    end else begin
      grant_delay <= {grant_delay[1:0], status_grant};
      next_word <= capture ? 4'b0001 : {next_word[2:0], 1'b0};
      status_word_valid <= capture || next_word != 4'd0;
    end
  end

  assign capture = grant_delay[2];

  // flags and counters as they are in the cycle the header is formed
  always_ff @(posedge clk) begin
    if (capture) begin
      word1 <= {link_flags[39:30], link_flags[29:20], link_flags[9:0]};
      word2 <= {link_flags[59:50], link_flags[49:40], link_flags[19:10]};
      word3 <= {voter_running, link_flags[69:60], links_up, cfg_mask};
      word3_history_full <= history_full;
      word4 <= {dropped_full, dropped_stale, flush_losses, command_errors};
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      status_word <= {4'h5, cfg_octant, cfg_depth, 7'd0, crossing_now};
    end else if (next_word[0]) begin
      status_word <= {2'b00, word1};
    end else if (next_word[1]) begin
      status_word <= {2'b00, word2};
    end else if (next_word[2]) begin
      status_word <= {word3[30], word3_history_full, word3[29:0]};
    end else if (next_word[3]) begin
      status_word <= word4;
    end
  end

endmodule
