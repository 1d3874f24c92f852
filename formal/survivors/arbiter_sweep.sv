// Arbiter and sweep of one slice

module survivor_arbiter_sweep #(
  parameter BUCKETS = 16
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire [21:0]   ts_now,
  input  wire          now_change,

  // Ingress, pipeline and banks
  input  wire [3:0]    window_valid,
  input  wire [255:0]  window_data,
  input  wire          expiry_space,
  input  wire [5:0]    stage_valid,
  input  wire [39:0]   stage_key,
  input  wire          u5_write,
  input  wire [1:0]    u5_bank,
  input  wire [7:0]    u5_row,
  input  wire          w_write,
  input  wire [1:0]    w_bank,
  input  wire [7:0]    w_row,
  input  wire [127:0]  w_data,
  input  wire [511:0]  sram_rd,

  // Arbiter
  output wire [3:0]    pop_shift,
  output wire          clear_active,
  output wire          clear_finish,
  output wire          rearm_issue,
  output wire          scan_grant,
  output wire          issue_valid,
  output wire [2:0]    issue_kind,
  output wire [4:0]    issue_flags,
  output wire [1:0]    issue_bank,
  output wire [7:0]    issue_row,
  output wire [11:0]   issue_sample,
  output wire          issue_echo_zero,
  output wire [21:0]   issue_now,
  output wire          config_write,
  output wire [3:0]    config_address,
  output wire [20:0]   config_data,
  output wire [3:0]    sram_ce,
  output wire [3:0]    sram_we,
  output wire [31:0]   sram_addr,
  output wire [511:0]  sram_wd,
  output wire [1023:0] buffer_data,
  output wire [511:0]  drained_data,
  output wire [7:0]    buffer_occupancy,
  output wire [63:0]   buffer_row,
  output wire [3:0]    buffer_drain,

  // Sweep
  output wire          scan_request,
  output wire          scan_urgent,
  output wire [1:0]    scan_bank,
  output wire [7:0]    scan_read_row,
  output wire          rearm_valid,
  output wire [1:0]    rearm_bank,
  output wire [7:0]    rearm_row,

  // Both busy terms of the root gate's enable, ORed as in the slice
  output wire          enable_terms
);

  wire arbiter_busy;
  wire sweep_busy;

  assign enable_terms = arbiter_busy | sweep_busy;

  tmr_bank_arbiter arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ts_now          (ts_now),
    .window_valid    (window_valid),
    .window_data     (window_data),
    .pop_shift       (pop_shift),
    .clear_active    (clear_active),
    .clear_finish    (clear_finish),
    .rearm_valid     (rearm_valid),
    .rearm_bank      (rearm_bank),
    .rearm_row       (rearm_row),
    .rearm_issue     (rearm_issue),
    .expiry_space    (expiry_space),
    .scan_request    (scan_request),
    .scan_urgent     (scan_urgent),
    .scan_bank       (scan_bank),
    .scan_grant      (scan_grant),
    .scan_read_row   (scan_read_row),
    .stage_valid     (stage_valid),
    .stage_key       (stage_key),
    .u5_write        (u5_write),
    .u5_bank         (u5_bank),
    .w_write         (w_write),
    .w_bank          (w_bank),
    .w_row           (w_row),
    .w_data          (w_data),
    .issue_valid     (issue_valid),
    .issue_kind      (issue_kind),
    .issue_flags     (issue_flags),
    .issue_bank      (issue_bank),
    .issue_row       (issue_row),
    .issue_sample    (issue_sample),
    .issue_echo_zero (issue_echo_zero),
    .issue_now       (issue_now),
    .config_write    (config_write),
    .config_address  (config_address),
    .config_data     (config_data),
    .sram_ce         (sram_ce),
    .sram_we         (sram_we),
    .sram_addr       (sram_addr),
    .sram_wd         (sram_wd),
    .buffer_data     (buffer_data),
    .drained_data    (drained_data),
    .buffer_occupancy(buffer_occupancy),
    .buffer_row      (buffer_row),
    .buffer_drain    (buffer_drain),
    .busy            (arbiter_busy)
  );

  tmr_sweep #(
    .BUCKETS(BUCKETS)
  ) sweep (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ts_now          (ts_now),
    .now_change      (now_change),
    .clear_active    (clear_active),
    .w_write         (w_write),
    .w_bank          (w_bank),
    .w_row           (w_row),
    .w_data          (w_data),
    .sram_rd         (sram_rd),
    .buffer_data     (buffer_data),
    .drained_data    (drained_data),
    .u5_write        (u5_write),
    .u5_bank         (u5_bank),
    .u5_row          (u5_row),
    .buffer_occupancy(buffer_occupancy),
    .buffer_row      (buffer_row),
    .buffer_drain    (buffer_drain),
    .scan_request    (scan_request),
    .scan_urgent     (scan_urgent),
    .scan_bank       (scan_bank),
    .scan_grant      (scan_grant),
    .scan_read_row   (scan_read_row),
    .rearm_valid     (rearm_valid),
    .rearm_bank      (rearm_bank),
    .rearm_row       (rearm_row),
    .rearm_issue     (rearm_issue),
    .busy            (sweep_busy)
  );

endmodule
