// Output trace of the bench's run, one line a clk cycle
`timescale 1ns/1ps

module trace_tb;
  nse_tb bench ();

  int    file;
  string path;
  longint cycle = 0;
  bit    scan_out;

  initial begin
    if (!$value$plusargs("trace=%s", path)) $fatal(1, "no +trace= file given");
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "cannot write %s", path);
    scan_out = $test$plusargs("scan_out");
    $fdisplay(file, "cycle feq_ready cov_valid cov_data cov_group cov_last swap_valid swap_data apb_prdata apb_pready apb_pslverr%s",
              scan_out ? " scan_out" : "");
  end

  // Values are written once the edge has settled, so every netlist is read at the same point.
  // +scan_out records the scan outputs too, for RTL runs, where both sides drive them.
  always @(posedge bench.clk) begin
    cycle++;
    if (scan_out)
      $fstrobe(file, "%0d %b %b %h %h %b %b %h %h %b %b %h", cycle, bench.feq_ready, bench.cov_valid, bench.cov_data,
               bench.cov_group, bench.cov_last, bench.swap_valid, bench.swap_data, bench.apb_prdata, bench.apb_pready,
               bench.apb_pslverr, bench.scan_out);
    else
      $fstrobe(file, "%0d %b %b %h %h %b %b %h %h %b %b", cycle, bench.feq_ready, bench.cov_valid, bench.cov_data,
               bench.cov_group, bench.cov_last, bench.swap_valid, bench.swap_data, bench.apb_prdata, bench.apb_pready,
               bench.apb_pslverr);
  end

  final $fclose(file);
endmodule
