# feq_data[100] moves 0.96 um north along the west edge, still between its neighbours
/^  PIN feq_data\[100\]$/ { inside = 1 }
/^  END feq_data\[100\]$/ { inside = 0 }
inside && $1 == "RECT" {
  printf "        RECT  %s %.2f %s %.2f ;\n", $2, $3 + 0.96, $4, $5 + 0.96
  next
}
{ print }
