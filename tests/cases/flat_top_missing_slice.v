// Top netlist without gen_slice[7].slice

module wabash_tmr (clk,
    rst_n);
  input clk;
  input rst_n;

 tmr_slice \gen_slice[0].slice  (.clk(clk),
    .rst_n(rst_n));
 tmr_slice \gen_slice[1].slice  (.clk(clk),
    .rst_n(rst_n));
 tmr_slice \gen_slice[2].slice  (.clk(clk),
    .rst_n(rst_n));
 tmr_slice \gen_slice[3].slice  (.clk(clk),
    .rst_n(rst_n));
 tmr_slice \gen_slice[4].slice  (.clk(clk),
    .rst_n(rst_n));
 tmr_slice \gen_slice[5].slice  (.clk(clk),
    .rst_n(rst_n));
 tmr_slice \gen_slice[6].slice  (.clk(clk),
    .rst_n(rst_n));
endmodule
