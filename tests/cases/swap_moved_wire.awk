# Moves one horizontal wire of the first routed net that is not in the list of edited nets
# (the first file) up by one Metal3 track (0.42 um) in the DEF (the second file).
NR == FNR {
  edited[$1] = 1
  next
}
/^NETS / {
  nets = 1
}
/^END NETS/ {
  nets = 0
}
nets && /^ *- / {
  current = $2
}
nets && !done && !(current in edited) && match($0, /NEW Metal3 \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)/) {
  split(substr($0, RSTART, RLENGTH), word, " ")
  moved = sprintf("NEW Metal3 ( %s %d ) ( %s * )", word[4], word[5] + 420, word[8])
  $0 = substr($0, 1, RSTART - 1) moved substr($0, RSTART + RLENGTH)
  done = 1
}
{
  print
}
