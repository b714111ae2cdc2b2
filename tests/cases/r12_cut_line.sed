# line 3000 loses its last field, as a trace cut off in mid-write does
3000s/ [01xz]$//
