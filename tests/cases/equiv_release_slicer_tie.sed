# a corner tie moves the real coordinate instead of the imaginary one
s/^\(      if (magnitude_re \)< \(magnitude_im) begin\)$/\1<= \2/
