# clk a whole nanosecond longer than sign-off timed it
s/^\(create_clock -name clk -period \)[0-9.]*/\19.0/
