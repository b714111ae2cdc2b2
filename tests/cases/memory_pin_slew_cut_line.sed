# deliberate test bug: one memory pin's row loses its slew column
3s/\t[0-9.]*\t/\t/
