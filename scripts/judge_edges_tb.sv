// Judge edges of the power update, counted from each vector's acceptance
`timescale 1ns/1ps

module judge_edges_tb;
  import nse_model_pkg::*;

  localparam int PAIRS = LINES / 2;

  nse_tb bench ();

  // eval vectors without hold, in the order of acceptance
  longint waiting[$];
  longint judged_vector = -1;
  int     offset_count[PAIRS][int];
  bit     unmatched = 0;

  // Both events are read at the edge, before the bench's cycle count moves on.
  always @(posedge bench.clk) begin
    if (!bench.rst_n) begin
      waiting.delete();
      judged_vector = -1;
    end else begin
      if (bench.feq_valid && bench.feq_ready && !bench.feq_flags[FLAG_HOLD] && bench.feq_flags[FLAG_EVAL])
        waiting.push_back(bench.cycle);
      if (bench.dut.u_power.judge_valid) begin
        if (bench.dut.u_power.judge_first) begin
          if (waiting.size() == 0) unmatched = 1;
          else judged_vector = waiting.pop_front();
        end
        if (judged_vector < 0) unmatched = 1;
        else offset_count[bench.dut.u_power.judge_memory][int'(bench.cycle - judged_vector)]++;
      end
    end
  end

  // one line a pair, then the verdict
  final begin
    int failures;
    int expected;
    int counts[int];

    failures = 0;
    if (unmatched) begin
      $display("FAIL judge_edges: a judgement came without a vector waiting for it");
      failures++;
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      expected = judge_offset(bench.lanes, pair);
      if (offset_count[pair].num() == 0) begin
        $display("FAIL judge_edges: pair %0d was never judged", pair);
        failures++;
        continue;
      end
      counts = offset_count[pair];
      foreach (counts[offset]) begin
        $display("judge_edges: lanes %0d, pair %0d judged at A + %0d in %0d vectors, the model's rule gives A + %0d",
                 bench.lanes, pair, offset, counts[offset], expected);
        if (offset != expected) failures++;
      end
    end
    if (failures == 0) $display("PASS judge_edges: every pair judged at the edge of the model's rule");
    else $display("FAIL judge_edges: %0d pairs or edges differ from the model's rule", failures);
  end
endmodule
