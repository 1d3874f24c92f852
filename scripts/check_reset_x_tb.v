// Four-state reset harness

`timescale 1ns/1ps

module check_reset_x_tb;

  reg        clk;
  reg        rst_n;
  reg [31:0] ts_value;
  integer    cycle;
  integer    cycles;
  integer    reset_cycles;
  integer    faults;
  integer    checked;
  integer    ready_cycle;
  integer    netlist;

  // Top level, every input defined and every register left unknown
  wabash_tmr top (
    .clk(clk),
    .rst_n(rst_n),
    .evt0_valid(1'b0),
    .evt0_data(96'd0),
    .evt0_ready(),
    .evt1_valid(1'b0),
    .evt1_data(96'd0),
    .evt1_ready(),
    .ts_value(ts_value),
    .exp0_valid(),
    .exp0_data(),
    .exp0_ready(1'b1),
    .exp1_valid(),
    .exp1_data(),
    .exp1_ready(1'b1),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // The slice alone
  tmr_slice slice (
    .clk(clk),
    .rst_n(rst_n),
    .lane0_valid(1'b0),
    .lane0_data(64'd0),
    .lane1_valid(1'b0),
    .lane1_data(64'd0),
    .lane_credit(),
    .ts_value(ts_value[21:0]),
    .exp_valid(),
    .exp_data(),
    .exp_credit(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // Report an output that is not 0 or 1
  task judge(input [8*24-1:0] name, input integer value_known);
    begin
      checked = checked + 1;
      if (!value_known) begin
        faults = faults + 1;
        if (faults <= 20) begin
          $display("FAIL: %0s is unknown in cycle %0d after reset", name, cycle);
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 400;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 4;
    faults = 0;
    checked = 0;
    ready_cycle = -1;
    netlist = $test$plusargs("netlist");
    clk = 1'b0;
    rst_n = 1'b0;
    ts_value = 32'h0001_2345;

    // Hold reset for a few cycles from the unknown start
    $display("reset: holding rst_n low for %0d cycles", reset_cycles);
    repeat (reset_cycles) begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end
    rst_n = 1'b1;

    // Judge the control outputs in the middle of every cycle after reset
    $display("reset: released, judging control outputs for %0d cycles", cycles);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #1;
      judge("evt0_ready", ^top.evt0_ready !== 1'bx);
      judge("evt1_ready", ^top.evt1_ready !== 1'bx);
      judge("exp0_valid", ^top.exp0_valid !== 1'bx);
      judge("exp1_valid", ^top.exp1_valid !== 1'bx);
      if (!netlist) begin
        judge("top scan_out", ^top.scan_out !== 1'bx);
        judge("slice scan_out", ^slice.scan_out !== 1'bx);
      end
      judge("slice lane_credit", ^slice.lane_credit !== 1'bx);
      judge("slice exp_valid", ^slice.exp_valid !== 1'bx);
      if (ready_cycle < 0 && top.evt0_ready === 1'b1 && top.evt1_ready === 1'b1) begin
        ready_cycle = cycle;
      end
      if (cycle % 100 == 0) begin
        $display("reset: cycle %0d, evt_ready %b%b, exp_valid %b%b, slice credit %b", cycle,
                 top.evt1_ready, top.evt0_ready, top.exp1_valid, top.exp0_valid, slice.lane_credit);
      end
      #4 clk = 1'b1;
      if (cycle % 8 == 7) begin
        ts_value = ts_value + 32'd1;
      end
      #5 clk = 1'b0;
    end

    $display("reset: %0d output samples, %0d unknown", checked, faults);
    $display("reset: event ports ready %0d cycles after reset", ready_cycle);
    if (faults == 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL");
    end
    $finish;
  end

endmodule
