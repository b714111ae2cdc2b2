# feq_valid asks 10 ns more setup at the ideal clock and data transitions
/pin("feq_valid")/,/^    }$/{
  /timing_type : setup_rising/,/values(/s/values("\([0-9]\)/values("1\1/
}
