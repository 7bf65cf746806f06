module readout (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        ro_clk,
  input  logic        ro_reset_n,
  input  logic        copy_request,
  input  logic        copy_skip,
  input  logic        copy_word_valid,
  input  logic        copy_word_cancel,
  input  logic [31:0] copy_word,
  input  logic        status_request,
  input  logic        status_word_valid,
  input  logic [31:0] status_word,
  input  logic        clear_errors,
  input  logic        ro_ready,
  output logic        copy_grant,
  output logic        status_grant,
  output logic [7:0]  flush_losses,
  output logic        ro_valid,
  output logic [31:0] ro_data
);

  logic        write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic        read_enable;
  logic [8:0]  read_address;
  logic [31:0] read_data;

  logic [9:0]  write_pointer_gray;
  logic [9:0]  write_pointer_gray_ro;
  logic        flush_request;
  logic        flush_request_ro;
  logic [9:0]  read_pointer_gray;
  logic [9:0]  read_pointer_gray_core;
  logic        flush_needed;
  logic        flush_done;
  logic        flush_needed_core;
  logic        flush_done_core;

  // core side
  readout_writer u_writer (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .copy_request      (copy_request),
    .copy_skip         (copy_skip),
    .copy_word_valid   (copy_word_valid),
    .copy_word_cancel  (copy_word_cancel),
    .copy_word         (copy_word),
    .status_request    (status_request),
    .status_word_valid (status_word_valid),
    .status_word       (status_word),
    .clear_errors      (clear_errors),
    .read_pointer_gray (read_pointer_gray_core),
    .flush_needed      (flush_needed_core),
    .flush_done        (flush_done_core),
    .copy_grant        (copy_grant),
    .status_grant      (status_grant),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_pointer_gray(write_pointer_gray),
    .flush_request     (flush_request),
    .flush_losses      (flush_losses)
  );

  // readout buffer, written on the core clock and read on the readout clock
  sram_512x32 u_buffer (
    .write_clk    (core_clk),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .read_clk     (ro_clk),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data)
  );

  // crossings into the readout domain
  sync_bits #(
    .WIDTH(10)
  ) u_write_pointer_sync (
    .clk     (ro_clk),
    .reset_n (ro_reset_n),
    .async_in(write_pointer_gray),
    .sync_out(write_pointer_gray_ro)
  );

  sync_bits #(
    .WIDTH(1)
  ) u_flush_request_sync (
    .clk     (ro_clk),
    .reset_n (ro_reset_n),
    .async_in(flush_request),
    .sync_out(flush_request_ro)
  );

  // crossings into the core domain
  sync_bits #(
    .WIDTH(10)
  ) u_read_pointer_sync (
    .clk     (core_clk),
    .reset_n (core_reset_n),
    .async_in(read_pointer_gray),
    .sync_out(read_pointer_gray_core)
  );

  sync_bits #(
    .WIDTH(2)
  ) u_flush_flags_sync (
    .clk     (core_clk),
    .reset_n (core_reset_n),
    .async_in({flush_needed, flush_done}),
    .sync_out({flush_needed_core, flush_done_core})
  );

  // readout side
  readout_reader u_reader (
    .clk               (ro_clk),
    .reset_n           (ro_reset_n),
    .write_pointer_gray(write_pointer_gray_ro),
    .flush_request     (flush_request_ro),
    .read_data         (read_data),
    .ro_ready          (ro_ready),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_pointer_gray (read_pointer_gray),
    .flush_needed      (flush_needed),
    .flush_done        (flush_done),
    .ro_valid          (ro_valid),
    .ro_data           (ro_data)
  );

endmodule
