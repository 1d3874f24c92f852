// Arbiter against its mutant beside one update pipeline

module survivor_miter (
  input  wire           in_clk,
  input  wire           in_rst_n,
  input  wire           in_scan_en,
  input  wire [21:0]    in_ts_now,
  input  wire [3:0]     in_window_valid,
  input  wire [255:0]   in_window_data,
  input  wire           in_rearm_valid,
  input  wire [1:0]     in_rearm_bank,
  input  wire [7:0]     in_rearm_row,
  input  wire           in_expiry_space,
  input  wire           in_scan_request,
  input  wire           in_scan_urgent,
  input  wire [1:0]     in_scan_bank,
  input  wire [7:0]     in_scan_read_row,
  input  wire [511:0]   in_sram_rd,
  output wire           trigger
);

  // Outputs of each copy
  wire [3:0]     gold_pop_shift;
  wire [3:0]     gate_pop_shift;
  wire           gold_clear_active;
  wire           gate_clear_active;
  wire           gold_clear_finish;
  wire           gate_clear_finish;
  wire           gold_rearm_issue;
  wire           gate_rearm_issue;
  wire           gold_scan_grant;
  wire           gate_scan_grant;
  wire           gold_issue_valid;
  wire           gate_issue_valid;
  wire [2:0]     gold_issue_kind;
  wire [2:0]     gate_issue_kind;
  wire [4:0]     gold_issue_flags;
  wire [4:0]     gate_issue_flags;
  wire [1:0]     gold_issue_bank;
  wire [1:0]     gate_issue_bank;
  wire [7:0]     gold_issue_row;
  wire [7:0]     gate_issue_row;
  wire [11:0]    gold_issue_sample;
  wire [11:0]    gate_issue_sample;
  wire           gold_issue_echo_zero;
  wire           gate_issue_echo_zero;
  wire [21:0]    gold_issue_now;
  wire [21:0]    gate_issue_now;
  wire           gold_config_write;
  wire           gate_config_write;
  wire [3:0]     gold_config_address;
  wire [3:0]     gate_config_address;
  wire [20:0]    gold_config_data;
  wire [20:0]    gate_config_data;
  wire [3:0]     gold_sram_ce;
  wire [3:0]     gate_sram_ce;
  wire [3:0]     gold_sram_we;
  wire [3:0]     gate_sram_we;
  wire [31:0]    gold_sram_addr;
  wire [31:0]    gate_sram_addr;
  wire [511:0]   gold_sram_wd;
  wire [511:0]   gate_sram_wd;
  wire [1023:0]  gold_buffer_data;
  wire [1023:0]  gate_buffer_data;
  wire [511:0]   gold_drained_data;
  wire [511:0]   gate_drained_data;
  wire [7:0]     gold_buffer_occupancy;
  wire [7:0]     gate_buffer_occupancy;
  wire [63:0]    gold_buffer_row;
  wire [63:0]    gate_buffer_row;
  wire [3:0]     gold_buffer_drain;
  wire [3:0]     gate_buffer_drain;
  wire           gold_arbiter_busy;
  wire           gate_arbiter_busy;

  // Update pipeline to both copies
  wire [5:0]     stage_valid;
  wire [39:0]    stage_key;
  wire           u5_write;
  wire [1:0]     u5_bank;
  wire [7:0]     u5_row;
  wire           w_write;
  wire [1:0]     w_bank;
  wire [7:0]     w_row;
  wire [127:0]   w_data;
  wire           w_rearm;
  wire           w_expiry;
  wire [47:0]    w_expiry_word;
  wire           update_busy;

  // Flag any output on which the copies part
  assign trigger = {
    gold_pop_shift, gold_clear_active, gold_clear_finish, gold_rearm_issue, gold_scan_grant,
    gold_issue_valid, gold_issue_kind, gold_issue_flags, gold_issue_bank, gold_issue_row,
    gold_issue_sample, gold_issue_echo_zero, gold_issue_now, gold_config_write,
    gold_config_address, gold_config_data, gold_sram_ce, gold_sram_we, gold_sram_addr,
    gold_sram_wd, gold_buffer_data, gold_drained_data, gold_buffer_occupancy, gold_buffer_row,
    gold_buffer_drain, gold_arbiter_busy
  } != {
    gate_pop_shift, gate_clear_active, gate_clear_finish, gate_rearm_issue, gate_scan_grant,
    gate_issue_valid, gate_issue_kind, gate_issue_flags, gate_issue_bank, gate_issue_row,
    gate_issue_sample, gate_issue_echo_zero, gate_issue_now, gate_config_write,
    gate_config_address, gate_config_data, gate_sram_ce, gate_sram_we, gate_sram_addr,
    gate_sram_wd, gate_buffer_data, gate_drained_data, gate_buffer_occupancy, gate_buffer_row,
    gate_buffer_drain, gate_arbiter_busy
  };

  tmr_bank_arbiter gold (
    .clk             (in_clk),
    .rst_n           (in_rst_n),
    .scan_en         (in_scan_en),
    .ts_now          (in_ts_now),
    .window_valid    (in_window_valid),
    .window_data     (in_window_data),
    .pop_shift       (gold_pop_shift),
    .clear_active    (gold_clear_active),
    .clear_finish    (gold_clear_finish),
    .rearm_valid     (in_rearm_valid),
    .rearm_bank      (in_rearm_bank),
    .rearm_row       (in_rearm_row),
    .rearm_issue     (gold_rearm_issue),
    .expiry_space    (in_expiry_space),
    .scan_request    (in_scan_request),
    .scan_urgent     (in_scan_urgent),
    .scan_bank       (in_scan_bank),
    .scan_grant      (gold_scan_grant),
    .scan_read_row   (in_scan_read_row),
    .stage_valid     (stage_valid),
    .stage_key       (stage_key),
    .u5_write        (u5_write),
    .u5_bank         (u5_bank),
    .w_write         (w_write),
    .w_bank          (w_bank),
    .w_row           (w_row),
    .w_data          (w_data),
    .issue_valid     (gold_issue_valid),
    .issue_kind      (gold_issue_kind),
    .issue_flags     (gold_issue_flags),
    .issue_bank      (gold_issue_bank),
    .issue_row       (gold_issue_row),
    .issue_sample    (gold_issue_sample),
    .issue_echo_zero (gold_issue_echo_zero),
    .issue_now       (gold_issue_now),
    .config_write    (gold_config_write),
    .config_address  (gold_config_address),
    .config_data     (gold_config_data),
    .sram_ce         (gold_sram_ce),
    .sram_we         (gold_sram_we),
    .sram_addr       (gold_sram_addr),
    .sram_wd         (gold_sram_wd),
    .buffer_data     (gold_buffer_data),
    .drained_data    (gold_drained_data),
    .buffer_occupancy(gold_buffer_occupancy),
    .buffer_row      (gold_buffer_row),
    .buffer_drain    (gold_buffer_drain),
    .busy            (gold_arbiter_busy)
  );

  tmr_bank_arbiter_mutant gate (
    .clk             (in_clk),
    .rst_n           (in_rst_n),
    .scan_en         (in_scan_en),
    .ts_now          (in_ts_now),
    .window_valid    (in_window_valid),
    .window_data     (in_window_data),
    .pop_shift       (gate_pop_shift),
    .clear_active    (gate_clear_active),
    .clear_finish    (gate_clear_finish),
    .rearm_valid     (in_rearm_valid),
    .rearm_bank      (in_rearm_bank),
    .rearm_row       (in_rearm_row),
    .rearm_issue     (gate_rearm_issue),
    .expiry_space    (in_expiry_space),
    .scan_request    (in_scan_request),
    .scan_urgent     (in_scan_urgent),
    .scan_bank       (in_scan_bank),
    .scan_grant      (gate_scan_grant),
    .scan_read_row   (in_scan_read_row),
    .stage_valid     (stage_valid),
    .stage_key       (stage_key),
    .u5_write        (u5_write),
    .u5_bank         (u5_bank),
    .w_write         (w_write),
    .w_bank          (w_bank),
    .w_row           (w_row),
    .w_data          (w_data),
    .issue_valid     (gate_issue_valid),
    .issue_kind      (gate_issue_kind),
    .issue_flags     (gate_issue_flags),
    .issue_bank      (gate_issue_bank),
    .issue_row       (gate_issue_row),
    .issue_sample    (gate_issue_sample),
    .issue_echo_zero (gate_issue_echo_zero),
    .issue_now       (gate_issue_now),
    .config_write    (gate_config_write),
    .config_address  (gate_config_address),
    .config_data     (gate_config_data),
    .sram_ce         (gate_sram_ce),
    .sram_we         (gate_sram_we),
    .sram_addr       (gate_sram_addr),
    .sram_wd         (gate_sram_wd),
    .buffer_data     (gate_buffer_data),
    .drained_data    (gate_drained_data),
    .buffer_occupancy(gate_buffer_occupancy),
    .buffer_row      (gate_buffer_row),
    .buffer_drain    (gate_buffer_drain),
    .busy            (gate_arbiter_busy)
  );

  tmr_update_pipe update (
    .clk             (in_clk),
    .rst_n           (in_rst_n),
    .scan_en         (in_scan_en),
    .issue_valid     (gold_issue_valid),
    .issue_kind      (gold_issue_kind),
    .issue_flags     (gold_issue_flags),
    .issue_bank      (gold_issue_bank),
    .issue_row       (gold_issue_row),
    .issue_sample    (gold_issue_sample),
    .issue_echo_zero (gold_issue_echo_zero),
    .issue_now       (gold_issue_now),
    .config_write    (gold_config_write),
    .config_address  (gold_config_address),
    .config_data     (gold_config_data),
    .sram_rd         (in_sram_rd),
    .buffer_data     (gold_buffer_data),
    .drained_data    (gold_drained_data),
    .buffer_occupancy(gold_buffer_occupancy),
    .buffer_row      (gold_buffer_row),
    .buffer_drain    (gold_buffer_drain),
    .stage_valid     (stage_valid),
    .stage_key       (stage_key),
    .u5_write        (u5_write),
    .u5_bank         (u5_bank),
    .u5_row_key      (u5_row),
    .w_write         (w_write),
    .w_bank          (w_bank),
    .w_row           (w_row),
    .w_data          (w_data),
    .w_rearm         (w_rearm),
    .w_expiry        (w_expiry),
    .w_expiry_word   (w_expiry_word),
    .busy            (update_busy)
  );

endmodule
