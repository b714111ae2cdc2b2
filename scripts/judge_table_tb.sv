// Judge edges of the model's rule, one line a lane count and pair
module judge_table_tb;
  import nse_model_pkg::*;

  initial begin
    for (int lanes = 3; lanes <= 6; lanes++)
      for (int pair = 0; pair < LINES / 2; pair++)
        $display("judge_table %0d %0d %0d", lanes, pair, judge_offset(lanes, pair));
    $finish;
  end
endmodule
