# the threshold clock narrowed so that writes of size 3 no longer open it
s/^\(  assign threshold_enable = (write_enable && threshold_hit\)/\1 \&\& size != 4'd3/
