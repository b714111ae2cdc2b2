# lowest digit of the first proposal after cycle 20000 moved by one
!done && $1 > 20000 && $7 == "1" {
  digit = index("0123456789abcdef", substr($8, 8, 1)) % 16
  $8 = substr($8, 1, 7) substr("0123456789abcdef", digit + 1, 1)
  done = 1
}
{ print }
