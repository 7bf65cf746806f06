module octant_concentrator #(
  parameter int LINK_FIFO_DEPTH = 6
) (
  input  logic [9:0]   rx_clk,
  input  logic [9:0]   rx_rst_n,
  input  logic [319:0] rx_data,
  output logic         l1_valid,
  output logic [63:0]  l1_data,
  output logic         l2_valid,
  output logic [255:0] l2_track,
  output logic [239:0] l2_cluster,
  input  logic         cmd_valid,
  input  logic [7:0]   cmd_data,
  output logic         ro_valid,
  output logic [31:0]  ro_data,
  input  logic         ro_ready,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ro_clk,
  input  logic         ro_rst_n,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic          core_clock;
  logic          ro_clock;
  logic [9:0]    rx_clock;
  logic          core_reset_n;
  logic          ro_reset_n;
  logic [9:0]    rx_reset_n;

  // clock roots

  clock_mux u_core_clock_mux (
    .clk_functional(core_clk),
    .clk_scan      (scan_clk),
    .test_mode     (test_mode),
    .clk_out       (core_clock)
  );

  clock_mux u_ro_clock_mux (
    .clk_functional(ro_clk),
    .clk_scan      (scan_clk),
    .test_mode     (test_mode),
    .clk_out       (ro_clock)
  );

  clock_mux u_rx_clock_mux0 (
    .clk_functional(rx_clk[0]),
    .clk_scan      (scan_clk),
    .test_mode     (test_mode),
    .clk_out       (rx_clock[0])
  );

  clock_mux u_rx_clock_mux1 (
    .clk_functional(rx_clk[1]),
    .clk_scan      (scan_clk),
    .test_mode     (test_mode),
    .clk_out       (rx_clock[1])
  );

  clock_mux u_rx_clock_mux2 (
    .clk_functional(rx_clk[2]),
    .clk_scan      (scan_clk),
    .test_mode     (test_mode),
    .clk_out       (rx_clock[2])
  );

  clock_mux u_rx_clock_mux3 (
    .clk_functional(rx_clk[3]),
    .clk_scan      (scan_clk),
    .test_mode     (test_mode),
    .clk_out       (rx_clock[3])
  );

  clock_mux u_rx_clock_mux4 (
    .clk_functional(rx_clk[4]),
    .clk_scan      (scan_clk),
    .test_mode     (test_mode),
    .clk_out       (rx_clock[4])
  );

  clock_mux u_rx_clock_mux5 (
    .clk_functional(rx_clk[5]),
    .clk_scan      (scan_clk),
    .test_mode     (test_mode),
    .clk_out       (rx_clock[5])
  );

  clock_mux u_rx_clock_mux6 (
    .clk_functional(rx_clk[6]),
    .clk_scan      (scan_clk),
    .test_mode     (test_mode),
    .clk_out       (rx_clock[6])
  );

  clock_mux u_rx_clock_mux7 (
    .clk_functional(rx_clk[7]),
    .clk_scan      (scan_clk),
    .test_mode     (test_mode),
    .clk_out       (rx_clock[7])
  );

  clock_mux u_rx_clock_mux8 (
    .clk_functional(rx_clk[8]),
    .clk_scan      (scan_clk),
    .test_mode     (test_mode),
    .clk_out       (rx_clock[8])
  );

  clock_mux u_rx_clock_mux9 (
    .clk_functional(rx_clk[9]),
    .clk_scan      (scan_clk),
    .test_mode     (test_mode),
    .clk_out       (rx_clock[9])
  );

  // reset synchronizers

  reset_sync u_core_reset (
    .clk        (core_clock),
    .reset_n_in (core_rst_n),
    .test_mode  (test_mode),
    .reset_n_out(core_reset_n)
  );

  reset_sync u_ro_reset (
    .clk        (ro_clock),
    .reset_n_in (ro_rst_n),
    .test_mode  (test_mode),
    .reset_n_out(ro_reset_n)
  );

  reset_sync u_rx_reset0 (
    .clk        (rx_clock[0]),
    .reset_n_in (rx_rst_n[0]),
    .test_mode  (test_mode),
    .reset_n_out(rx_reset_n[0])
  );

  reset_sync u_rx_reset1 (
    .clk        (rx_clock[1]),
    .reset_n_in (rx_rst_n[1]),
    .test_mode  (test_mode),
    .reset_n_out(rx_reset_n[1])
  );

  reset_sync u_rx_reset2 (
    .clk        (rx_clock[2]),
    .reset_n_in (rx_rst_n[2]),
    .test_mode  (test_mode),
    .reset_n_out(rx_reset_n[2])
  );

  reset_sync u_rx_reset3 (
    .clk        (rx_clock[3]),
    .reset_n_in (rx_rst_n[3]),
    .test_mode  (test_mode),
    .reset_n_out(rx_reset_n[3])
  );

  reset_sync u_rx_reset4 (
    .clk        (rx_clock[4]),
    .reset_n_in (rx_rst_n[4]),
    .test_mode  (test_mode),
    .reset_n_out(rx_reset_n[4])
  );

  reset_sync u_rx_reset5 (
    .clk        (rx_clock[5]),
    .reset_n_in (rx_rst_n[5]),
    .test_mode  (test_mode),
    .reset_n_out(rx_reset_n[5])
  );

  reset_sync u_rx_reset6 (
    .clk        (rx_clock[6]),
    .reset_n_in (rx_rst_n[6]),
    .test_mode  (test_mode),
    .reset_n_out(rx_reset_n[6])
  );

  reset_sync u_rx_reset7 (
    .clk        (rx_clock[7]),
    .reset_n_in (rx_rst_n[7]),
    .test_mode  (test_mode),
    .reset_n_out(rx_reset_n[7])
  );

  reset_sync u_rx_reset8 (
    .clk        (rx_clock[8]),
    .reset_n_in (rx_rst_n[8]),
    .test_mode  (test_mode),
    .reset_n_out(rx_reset_n[8])
  );

  reset_sync u_rx_reset9 (
    .clk        (rx_clock[9]),
    .reset_n_in (rx_rst_n[9]),
    .test_mode  (test_mode),
    .reset_n_out(rx_reset_n[9])
  );

  // link front ends and framing
  logic          frame_running;
  logic          frame_targeting;
  logic [2:0]    frame_phase;
  logic [2:0]    frame_tag;
  logic          frame_skip;
  logic [9:0]    link_masked;
  logic [9:0]    link_rearm;
  logic [9:0]    sync_error;
  logic [9:0]    skew_error;
  logic [9:0]    accept_error;
  logic [9:0]    link_up;
  logic [9:0]    link_active;
  logic [9:0]    link_holding;
  logic [9:0]    link_dropping;
  logic [9:0]    link_full;
  logic [59:0]   link_words;
  logic [9:0]    link_fresh;
  logic [29:0]   link_tag;
  logic [9:0]    link_good;
  logic [9:0]    link_accept;
  logic [9:0]    link_restart;
  logic [69:0]   link_errors;
  logic [1279:0] record_raw;
  logic [9:0]    record_contribute;
  logic          record_valid;
  logic [11:0]   record_crossing;
  logic          record_accept;
  logic          voter_restart;
  logic          voter_running;
  logic [11:0]   crossing_now;
  logic [69:0]   link_flags;
  logic [9:0]    links_up;
  logic [5:0]    cfg_depth;
  logic [2:0]    cfg_octant;
  logic [9:0]    cfg_mask;
  logic          clear_errors;

  link_front_end #(
    .DEPTH(LINK_FIFO_DEPTH)
  ) u_link0 (
    .rx_clk           (rx_clock[0]),
    .rx_reset_n       (rx_reset_n[0]),
    .rx_data          (rx_data[32*0 +: 32]),
    .core_clk         (core_clock),
    .core_reset_n     (core_reset_n),
    .frame_running    (frame_running),
    .frame_targeting  (frame_targeting),
    .frame_phase      (frame_phase),
    .frame_tag        (frame_tag),
    .frame_skip       (frame_skip),
    .frame_rearm      (link_rearm[0]),
    .link_masked      (link_masked[0]),
    .sync_error       (sync_error[0]),
    .skew_error       (skew_error[0]),
    .accept_error     (accept_error[0]),
    .clear_errors     (clear_errors),
    .link_up          (link_up[0]),
    .link_active      (link_active[0]),
    .link_holding     (link_holding[0]),
    .link_dropping    (link_dropping[0]),
    .link_full        (link_full[0]),
    .link_fresh       (link_fresh[0]),
    .link_words       (link_words[6*0 +: 6]),
    .link_tag         (link_tag[3*0 +: 3]),
    .record_good      (link_good[0]),
    .record_accept_bit(link_accept[0]),
    .restart_request  (link_restart[0]),
    .error_flags      (link_errors[7*0 +: 7]),
    .record_words     (record_raw[128*0 +: 128]),
    .record_contribute(record_contribute[0])
  );

  link_front_end #(
    .DEPTH(LINK_FIFO_DEPTH)
  ) u_link1 (
    .rx_clk           (rx_clock[1]),
    .rx_reset_n       (rx_reset_n[1]),
    .rx_data          (rx_data[32*1 +: 32]),
    .core_clk         (core_clock),
    .core_reset_n     (core_reset_n),
    .frame_running    (frame_running),
    .frame_targeting  (frame_targeting),
    .frame_phase      (frame_phase),
    .frame_tag        (frame_tag),
    .frame_skip       (frame_skip),
    .frame_rearm      (link_rearm[1]),
    .link_masked      (link_masked[1]),
    .sync_error       (sync_error[1]),
    .skew_error       (skew_error[1]),
    .accept_error     (accept_error[1]),
    .clear_errors     (clear_errors),
    .link_up          (link_up[1]),
    .link_active      (link_active[1]),
    .link_holding     (link_holding[1]),
    .link_dropping    (link_dropping[1]),
    .link_full        (link_full[1]),
    .link_fresh       (link_fresh[1]),
    .link_words       (link_words[6*1 +: 6]),
    .link_tag         (link_tag[3*1 +: 3]),
    .record_good      (link_good[1]),
    .record_accept_bit(link_accept[1]),
    .restart_request  (link_restart[1]),
    .error_flags      (link_errors[7*1 +: 7]),
    .record_words     (record_raw[128*1 +: 128]),
    .record_contribute(record_contribute[1])
  );

  link_front_end #(
    .DEPTH(LINK_FIFO_DEPTH)
  ) u_link2 (
    .rx_clk           (rx_clock[2]),
    .rx_reset_n       (rx_reset_n[2]),
    .rx_data          (rx_data[32*2 +: 32]),
    .core_clk         (core_clock),
    .core_reset_n     (core_reset_n),
    .frame_running    (frame_running),
    .frame_targeting  (frame_targeting),
    .frame_phase      (frame_phase),
    .frame_tag        (frame_tag),
    .frame_skip       (frame_skip),
    .frame_rearm      (link_rearm[2]),
    .link_masked      (link_masked[2]),
    .sync_error       (sync_error[2]),
    .skew_error       (skew_error[2]),
    .accept_error     (accept_error[2]),
    .clear_errors     (clear_errors),
    .link_up          (link_up[2]),
    .link_active      (link_active[2]),
    .link_holding     (link_holding[2]),
    .link_dropping    (link_dropping[2]),
    .link_full        (link_full[2]),
    .link_fresh       (link_fresh[2]),
    .link_words       (link_words[6*2 +: 6]),
    .link_tag         (link_tag[3*2 +: 3]),
    .record_good      (link_good[2]),
    .record_accept_bit(link_accept[2]),
    .restart_request  (link_restart[2]),
    .error_flags      (link_errors[7*2 +: 7]),
    .record_words     (record_raw[128*2 +: 128]),
    .record_contribute(record_contribute[2])
  );

  link_front_end #(
    .DEPTH(LINK_FIFO_DEPTH)
  ) u_link3 (
    .rx_clk           (rx_clock[3]),
    .rx_reset_n       (rx_reset_n[3]),
    .rx_data          (rx_data[32*3 +: 32]),
    .core_clk         (core_clock),
    .core_reset_n     (core_reset_n),
    .frame_running    (frame_running),
    .frame_targeting  (frame_targeting),
    .frame_phase      (frame_phase),
    .frame_tag        (frame_tag),
    .frame_skip       (frame_skip),
    .frame_rearm      (link_rearm[3]),
    .link_masked      (link_masked[3]),
    .sync_error       (sync_error[3]),
    .skew_error       (skew_error[3]),
    .accept_error     (accept_error[3]),
    .clear_errors     (clear_errors),
    .link_up          (link_up[3]),
    .link_active      (link_active[3]),
    .link_holding     (link_holding[3]),
    .link_dropping    (link_dropping[3]),
    .link_full        (link_full[3]),
    .link_fresh       (link_fresh[3]),
    .link_words       (link_words[6*3 +: 6]),
    .link_tag         (link_tag[3*3 +: 3]),
    .record_good      (link_good[3]),
    .record_accept_bit(link_accept[3]),
    .restart_request  (link_restart[3]),
    .error_flags      (link_errors[7*3 +: 7]),
    .record_words     (record_raw[128*3 +: 128]),
    .record_contribute(record_contribute[3])
  );

  link_front_end #(
    .DEPTH(LINK_FIFO_DEPTH)
  ) u_link4 (
    .rx_clk           (rx_clock[4]),
    .rx_reset_n       (rx_reset_n[4]),
    .rx_data          (rx_data[32*4 +: 32]),
    .core_clk         (core_clock),
    .core_reset_n     (core_reset_n),
    .frame_running    (frame_running),
    .frame_targeting  (frame_targeting),
    .frame_phase      (frame_phase),
    .frame_tag        (frame_tag),
    .frame_skip       (frame_skip),
    .frame_rearm      (link_rearm[4]),
    .link_masked      (link_masked[4]),
    .sync_error       (sync_error[4]),
    .skew_error       (skew_error[4]),
    .accept_error     (accept_error[4]),
    .clear_errors     (clear_errors),
    .link_up          (link_up[4]),
    .link_active      (link_active[4]),
    .link_holding     (link_holding[4]),
    .link_dropping    (link_dropping[4]),
    .link_full        (link_full[4]),
    .link_fresh       (link_fresh[4]),
    .link_words       (link_words[6*4 +: 6]),
    .link_tag         (link_tag[3*4 +: 3]),
    .record_good      (link_good[4]),
    .record_accept_bit(link_accept[4]),
    .restart_request  (link_restart[4]),
    .error_flags      (link_errors[7*4 +: 7]),
    .record_words     (record_raw[128*4 +: 128]),
    .record_contribute(record_contribute[4])
  );

  link_front_end #(
    .DEPTH(LINK_FIFO_DEPTH)
  ) u_link5 (
    .rx_clk           (rx_clock[5]),
    .rx_reset_n       (rx_reset_n[5]),
    .rx_data          (rx_data[32*5 +: 32]),
    .core_clk         (core_clock),
    .core_reset_n     (core_reset_n),
    .frame_running    (frame_running),
    .frame_targeting  (frame_targeting),
    .frame_phase      (frame_phase),
    .frame_tag        (frame_tag),
    .frame_skip       (frame_skip),
    .frame_rearm      (link_rearm[5]),
    .link_masked      (link_masked[5]),
    .sync_error       (sync_error[5]),
    .skew_error       (skew_error[5]),
    .accept_error     (accept_error[5]),
    .clear_errors     (clear_errors),
    .link_up          (link_up[5]),
    .link_active      (link_active[5]),
    .link_holding     (link_holding[5]),
    .link_dropping    (link_dropping[5]),
    .link_full        (link_full[5]),
    .link_fresh       (link_fresh[5]),
    .link_words       (link_words[6*5 +: 6]),
    .link_tag         (link_tag[3*5 +: 3]),
    .record_good      (link_good[5]),
    .record_accept_bit(link_accept[5]),
    .restart_request  (link_restart[5]),
    .error_flags      (link_errors[7*5 +: 7]),
    .record_words     (record_raw[128*5 +: 128]),
    .record_contribute(record_contribute[5])
  );

  link_front_end #(
    .DEPTH(LINK_FIFO_DEPTH)
  ) u_link6 (
    .rx_clk           (rx_clock[6]),
    .rx_reset_n       (rx_reset_n[6]),
    .rx_data          (rx_data[32*6 +: 32]),
    .core_clk         (core_clock),
    .core_reset_n     (core_reset_n),
    .frame_running    (frame_running),
    .frame_targeting  (frame_targeting),
    .frame_phase      (frame_phase),
    .frame_tag        (frame_tag),
    .frame_skip       (frame_skip),
    .frame_rearm      (link_rearm[6]),
    .link_masked      (link_masked[6]),
    .sync_error       (sync_error[6]),
    .skew_error       (skew_error[6]),
    .accept_error     (accept_error[6]),
    .clear_errors     (clear_errors),
    .link_up          (link_up[6]),
    .link_active      (link_active[6]),
    .link_holding     (link_holding[6]),
    .link_dropping    (link_dropping[6]),
    .link_full        (link_full[6]),
    .link_fresh       (link_fresh[6]),
    .link_words       (link_words[6*6 +: 6]),
    .link_tag         (link_tag[3*6 +: 3]),
    .record_good      (link_good[6]),
    .record_accept_bit(link_accept[6]),
    .restart_request  (link_restart[6]),
    .error_flags      (link_errors[7*6 +: 7]),
    .record_words     (record_raw[128*6 +: 128]),
    .record_contribute(record_contribute[6])
  );

  link_front_end #(
    .DEPTH(LINK_FIFO_DEPTH)
  ) u_link7 (
    .rx_clk           (rx_clock[7]),
    .rx_reset_n       (rx_reset_n[7]),
    .rx_data          (rx_data[32*7 +: 32]),
    .core_clk         (core_clock),
    .core_reset_n     (core_reset_n),
    .frame_running    (frame_running),
    .frame_targeting  (frame_targeting),
    .frame_phase      (frame_phase),
    .frame_tag        (frame_tag),
    .frame_skip       (frame_skip),
    .frame_rearm      (link_rearm[7]),
    .link_masked      (link_masked[7]),
    .sync_error       (sync_error[7]),
    .skew_error       (skew_error[7]),
    .accept_error     (accept_error[7]),
    .clear_errors     (clear_errors),
    .link_up          (link_up[7]),
    .link_active      (link_active[7]),
    .link_holding     (link_holding[7]),
    .link_dropping    (link_dropping[7]),
    .link_full        (link_full[7]),
    .link_fresh       (link_fresh[7]),
    .link_words       (link_words[6*7 +: 6]),
    .link_tag         (link_tag[3*7 +: 3]),
    .record_good      (link_good[7]),
    .record_accept_bit(link_accept[7]),
    .restart_request  (link_restart[7]),
    .error_flags      (link_errors[7*7 +: 7]),
    .record_words     (record_raw[128*7 +: 128]),
    .record_contribute(record_contribute[7])
  );

  link_front_end #(
    .DEPTH(LINK_FIFO_DEPTH)
  ) u_link8 (
    .rx_clk           (rx_clock[8]),
    .rx_reset_n       (rx_reset_n[8]),
    .rx_data          (rx_data[32*8 +: 32]),
    .core_clk         (core_clock),
    .core_reset_n     (core_reset_n),
    .frame_running    (frame_running),
    .frame_targeting  (frame_targeting),
    .frame_phase      (frame_phase),
    .frame_tag        (frame_tag),
    .frame_skip       (frame_skip),
    .frame_rearm      (link_rearm[8]),
    .link_masked      (link_masked[8]),
    .sync_error       (sync_error[8]),
    .skew_error       (skew_error[8]),
    .accept_error     (accept_error[8]),
    .clear_errors     (clear_errors),
    .link_up          (link_up[8]),
    .link_active      (link_active[8]),
    .link_holding     (link_holding[8]),
    .link_dropping    (link_dropping[8]),
    .link_full        (link_full[8]),
    .link_fresh       (link_fresh[8]),
    .link_words       (link_words[6*8 +: 6]),
    .link_tag         (link_tag[3*8 +: 3]),
    .record_good      (link_good[8]),
    .record_accept_bit(link_accept[8]),
    .restart_request  (link_restart[8]),
    .error_flags      (link_errors[7*8 +: 7]),
    .record_words     (record_raw[128*8 +: 128]),
    .record_contribute(record_contribute[8])
  );

  link_front_end #(
    .DEPTH(LINK_FIFO_DEPTH)
  ) u_link9 (
    .rx_clk           (rx_clock[9]),
    .rx_reset_n       (rx_reset_n[9]),
    .rx_data          (rx_data[32*9 +: 32]),
    .core_clk         (core_clock),
    .core_reset_n     (core_reset_n),
    .frame_running    (frame_running),
    .frame_targeting  (frame_targeting),
    .frame_phase      (frame_phase),
    .frame_tag        (frame_tag),
    .frame_skip       (frame_skip),
    .frame_rearm      (link_rearm[9]),
    .link_masked      (link_masked[9]),
    .sync_error       (sync_error[9]),
    .skew_error       (skew_error[9]),
    .accept_error     (accept_error[9]),
    .clear_errors     (clear_errors),
    .link_up          (link_up[9]),
    .link_active      (link_active[9]),
    .link_holding     (link_holding[9]),
    .link_dropping    (link_dropping[9]),
    .link_full        (link_full[9]),
    .link_fresh       (link_fresh[9]),
    .link_words       (link_words[6*9 +: 6]),
    .link_tag         (link_tag[3*9 +: 3]),
    .record_good      (link_good[9]),
    .record_accept_bit(link_accept[9]),
    .restart_request  (link_restart[9]),
    .error_flags      (link_errors[7*9 +: 7]),
    .record_words     (record_raw[128*9 +: 128]),
    .record_contribute(record_contribute[9])
  );

  framing_voter #(
    .DEPTH(LINK_FIFO_DEPTH)
  ) u_voter (
    .clk            (core_clock),
    .reset_n        (core_reset_n),
    .cfg_mask       (cfg_mask),
    .link_up        (link_up),
    .link_active    (link_active),
    .link_holding   (link_holding),
    .link_dropping  (link_dropping),
    .link_full      (link_full),
    .link_fresh     (link_fresh),
    .link_words     (link_words),
    .link_tag       (link_tag),
    .link_good      (link_good),
    .link_accept    (link_accept),
    .link_restart   (link_restart),
    .link_errors    (link_errors),
    .frame_running  (frame_running),
    .frame_targeting(frame_targeting),
    .frame_phase    (frame_phase),
    .frame_tag      (frame_tag),
    .frame_skip     (frame_skip),
    .link_masked    (link_masked),
    .link_rearm     (link_rearm),
    .sync_error     (sync_error),
    .skew_error     (skew_error),
    .accept_error   (accept_error),
    .record_valid   (record_valid),
    .record_crossing(record_crossing),
    .record_accept  (record_accept),
    .voter_restart  (voter_restart),
    .voter_running  (voter_running),
    .crossing_now   (crossing_now),
    .link_flags     (link_flags),
    .links_up       (links_up)
  );

  // east outputs

  l1_summer u_l1 (
    .clk              (core_clock),
    .reset_n          (core_reset_n),
    .scan_enable      (scan_en),
    .record_valid     (record_valid),
    .record_crossing  (record_crossing),
    .record_contribute(record_contribute),
    .record_accept    (record_accept),
    .record_raw       (record_raw),
    .l1_valid         (l1_valid),
    .l1_data          (l1_data)
  );

  track_sorter u_tracks (
    .clk              (core_clock),
    .reset_n          (core_reset_n),
    .scan_enable      (scan_en),
    .record_valid     (record_valid),
    .record_contribute(record_contribute),
    .record_raw       (record_raw),
    .l2_valid         (l2_valid),
    .l2_track         (l2_track)
  );

  cluster_merger u_clusters (
    .clk              (core_clock),
    .reset_n          (core_reset_n),
    .scan_enable      (scan_en),
    .record_valid     (record_valid),
    .record_contribute(record_contribute),
    .record_raw       (record_raw),
    .l2_cluster       (l2_cluster)
  );

  // history, readout and configuration
  logic          copy_grant;
  logic          copy_request;
  logic          copy_skip;
  logic          copy_word_valid;
  logic          copy_word_cancel;
  logic [31:0]   copy_word;
  logic [7:0]    dropped_full;
  logic [7:0]    dropped_stale;
  logic          history_full;
  logic          status_grant;
  logic          status_request;
  logic          status_word_valid;
  logic [31:0]   status_word;
  logic [7:0]    flush_losses;

  history u_history (
    .clk             (core_clock),
    .reset_n         (core_reset_n),
    .record_valid    (record_valid),
    .record_crossing (record_crossing),
    .record_accept   (record_accept),
    .record_raw      (record_raw),
    .voter_restart   (voter_restart),
    .crossing_now    (crossing_now),
    .cfg_depth       (cfg_depth),
    .cfg_octant      (cfg_octant),
    .clear_errors    (clear_errors),
    .copy_grant      (copy_grant),
    .copy_request    (copy_request),
    .copy_skip       (copy_skip),
    .copy_word_valid (copy_word_valid),
    .copy_word_cancel(copy_word_cancel),
    .copy_word       (copy_word),
    .dropped_full    (dropped_full),
    .dropped_stale   (dropped_stale),
    .history_full    (history_full)
  );

  readout u_readout (
    .core_clk         (core_clock),
    .core_reset_n     (core_reset_n),
    .ro_clk           (ro_clock),
    .ro_reset_n       (ro_reset_n),
    .copy_request     (copy_request),
    .copy_skip        (copy_skip),
    .copy_word_valid  (copy_word_valid),
    .copy_word_cancel (copy_word_cancel),
    .copy_word        (copy_word),
    .status_request   (status_request),
    .status_word_valid(status_word_valid),
    .status_word      (status_word),
    .clear_errors     (clear_errors),
    .ro_ready         (ro_ready),
    .copy_grant       (copy_grant),
    .status_grant     (status_grant),
    .flush_losses     (flush_losses),
    .ro_valid         (ro_valid),
    .ro_data          (ro_data)
  );

  config_unit u_config (
    .clk              (core_clock),
    .reset_n          (core_reset_n),
    .cmd_valid        (cmd_valid),
    .cmd_data         (cmd_data),
    .link_flags       (link_flags),
    .links_up         (links_up),
    .voter_running    (voter_running),
    .crossing_now     (crossing_now),
    .dropped_full     (dropped_full),
    .dropped_stale    (dropped_stale),
    .history_full     (history_full),
    .flush_losses     (flush_losses),
    .status_grant     (status_grant),
    .cfg_depth        (cfg_depth),
    .cfg_octant       (cfg_octant),
    .cfg_mask         (cfg_mask),
    .clear_errors     (clear_errors),
    .status_request   (status_request),
    .status_word_valid(status_word_valid),
    .status_word      (status_word)
  );

  // chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
