// The bench under a top that dumps clk and pclk from the start of the run
`timescale 1ns/1ps

module crossing_clocks_tb;
  nse_tb bench ();

  string path;
  real   window_ns = 200.0;

  initial begin
    if (!$value$plusargs("clock_dump=%s", path)) $fatal(1, "no +clock_dump= file given");
    void'($value$plusargs("clock_window_ns=%f", window_ns));
    $dumpfile(path);
    $dumpvars(0, bench.clk, bench.pclk);
    #(window_ns);
    $dumpflush;
    $dumpoff;
  end
endmodule
