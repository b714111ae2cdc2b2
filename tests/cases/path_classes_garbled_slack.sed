# The first setup slack is no number.
0,/^slack\tmax\tsetup\t/s/^\(slack\tmax\tsetup\t[01]\t\)[^\t]*/\1n\/a/
