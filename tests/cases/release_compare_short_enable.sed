# The power update's sum gate closes one cycle early: memory 3's step, the last of four, loses its load.
/^  nse_clock_gate u_sum_gate (/,/^  );/s/^\(    \.enable      (\)sum_enable),$/\1sum_enable \& ~sum_step[MEMORIES-1]),/
