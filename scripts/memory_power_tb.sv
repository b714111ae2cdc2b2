// Clock edges of each memory macro by the state of A_MEN, A_WEN and A_REN over the bench's run
`timescale 1ns/1ps

module memory_power_tb;
  nse_tb bench ();

  localparam int MEMORIES = 9;

  string names [MEMORIES] = '{"u_mem_tone", "u_mem_power_0", "u_mem_power_1", "u_mem_power_2", "u_mem_power_3",
                              "u_mem_cov_0", "u_mem_cov_1", "u_mem_cov_2", "u_mem_cov_3"};

  // macro pins, in the order of names
  wire [MEMORIES-1:0] clocks = {bench.dut.u_mem_cov_3.u_macro.A_CLK, bench.dut.u_mem_cov_2.u_macro.A_CLK,
                                bench.dut.u_mem_cov_1.u_macro.A_CLK, bench.dut.u_mem_cov_0.u_macro.A_CLK,
                                bench.dut.u_mem_power_3.u_macro.A_CLK, bench.dut.u_mem_power_2.u_macro.A_CLK,
                                bench.dut.u_mem_power_1.u_macro.A_CLK, bench.dut.u_mem_power_0.u_macro.A_CLK,
                                bench.dut.u_mem_tone.u_macro.A_CLK};
  wire [MEMORIES-1:0] enables = {bench.dut.u_mem_cov_3.u_macro.A_MEN, bench.dut.u_mem_cov_2.u_macro.A_MEN,
                                 bench.dut.u_mem_cov_1.u_macro.A_MEN, bench.dut.u_mem_cov_0.u_macro.A_MEN,
                                 bench.dut.u_mem_power_3.u_macro.A_MEN, bench.dut.u_mem_power_2.u_macro.A_MEN,
                                 bench.dut.u_mem_power_1.u_macro.A_MEN, bench.dut.u_mem_power_0.u_macro.A_MEN,
                                 bench.dut.u_mem_tone.u_macro.A_MEN};
  wire [MEMORIES-1:0] writes = {bench.dut.u_mem_cov_3.u_macro.A_WEN, bench.dut.u_mem_cov_2.u_macro.A_WEN,
                                bench.dut.u_mem_cov_1.u_macro.A_WEN, bench.dut.u_mem_cov_0.u_macro.A_WEN,
                                bench.dut.u_mem_power_3.u_macro.A_WEN, bench.dut.u_mem_power_2.u_macro.A_WEN,
                                bench.dut.u_mem_power_1.u_macro.A_WEN, bench.dut.u_mem_power_0.u_macro.A_WEN,
                                bench.dut.u_mem_tone.u_macro.A_WEN};
  wire [MEMORIES-1:0] reads = {bench.dut.u_mem_cov_3.u_macro.A_REN, bench.dut.u_mem_cov_2.u_macro.A_REN,
                               bench.dut.u_mem_cov_1.u_macro.A_REN, bench.dut.u_mem_cov_0.u_macro.A_REN,
                               bench.dut.u_mem_power_3.u_macro.A_REN, bench.dut.u_mem_power_2.u_macro.A_REN,
                               bench.dut.u_mem_power_1.u_macro.A_REN, bench.dut.u_mem_power_0.u_macro.A_REN,
                               bench.dut.u_mem_tone.u_macro.A_REN};

  // edges by state {A_MEN, A_WEN, A_REN}; unknown holds edges with a pin at X or Z
  longint edges [MEMORIES][8] = '{default: '{default: 0}};
  longint unknown [MEMORIES] = '{default: 0};

  // The pins are read in the edge's own time step, before the registers behind them
  // take their new values, so each edge is counted in the state the macro samples.
  for (genvar m = 0; m < MEMORIES; m++) begin : count
    always @(posedge clocks[m]) begin
      if ($isunknown({enables[m], writes[m], reads[m]}))
        unknown[m]++;
      else
        edges[m][{enables[m], writes[m], reads[m]}]++;
    end
  end

  string path;
  int    file;

  initial begin
    if (!$value$plusargs("counts=%s", path)) $fatal(1, "no +counts= file given");
  end

  final begin
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "cannot write %s", path);
    $fdisplay(file, "memory edges_000 edges_001 edges_010 edges_011 edges_100 edges_101 edges_110 edges_111 unknown");
    foreach (names[m])
      $fdisplay(file, "%s.u_macro %0d %0d %0d %0d %0d %0d %0d %0d %0d", names[m], edges[m][0], edges[m][1], edges[m][2],
                edges[m][3], edges[m][4], edges[m][5], edges[m][6], edges[m][7], unknown[m]);
    $fclose(file);
  end
endmodule
