module config_unit (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        cmd_valid,
  input  logic [7:0]  cmd_data,
  input  logic [69:0] link_flags,
  input  logic [9:0]  links_up,
  input  logic        voter_running,
  input  logic [11:0] crossing_now,
  input  logic [7:0]  dropped_full,
  input  logic [7:0]  dropped_stale,
  input  logic        history_full,
  input  logic [7:0]  flush_losses,
  input  logic        status_grant,
  output logic [5:0]  cfg_depth,
  output logic [2:0]  cfg_octant,
  output logic [9:0]  cfg_mask,
  output logic        clear_errors,
  output logic        status_request,
  output logic        status_word_valid,
  output logic [31:0] status_word
);

  logic       status_command;
  logic [7:0] command_errors;

  command_parser u_parser (
    .clk           (clk),
    .reset_n       (reset_n),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cfg_depth     (cfg_depth),
    .cfg_octant    (cfg_octant),
    .cfg_mask      (cfg_mask),
    .clear_errors  (clear_errors),
    .status_command(status_command),
    .command_errors(command_errors)
  );

  status_writer u_status (
    .clk              (clk),
    .reset_n          (reset_n),
    .status_command   (status_command),
    .status_grant     (status_grant),
    .link_flags       (link_flags),
    .links_up         (links_up),
    .voter_running    (voter_running),
    .crossing_now     (crossing_now),
    .cfg_depth        (cfg_depth),
    .cfg_octant       (cfg_octant),
    .cfg_mask         (cfg_mask),
    .dropped_full     (dropped_full),
    .dropped_stale    (dropped_stale),
    .history_full     (history_full),
    .flush_losses     (flush_losses),
    .command_errors   (command_errors),
    .status_request   (status_request),
    .status_word_valid(status_word_valid),
    .status_word      (status_word)
  );

endmodule
