# a power access no longer waits for a word in flight
s/~(power_in_flight\[memory\]\[b\] &/~(1'b0 \&/
