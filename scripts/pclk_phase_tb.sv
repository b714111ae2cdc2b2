// pclk phase that the bench draws for each seed
`timescale 1ns/1ps

module pclk_phase_tb;
  import nse_model_pkg::*;

  int first_seed = 1;
  int last_seed = 100;
  nse_random rng;

  // The bench's first draw after seeding its generator is the phase.
  initial begin
    void'($value$plusargs("first_seed=%d", first_seed));
    void'($value$plusargs("last_seed=%d", last_seed));
    for (int seed = first_seed; seed <= last_seed; seed++) begin
      rng = new(seed);
      $display("PHASE %0d %0.3f", seed, rng.range(0, 19999) / 1000.0);
    end
    $finish;
  end
endmodule
