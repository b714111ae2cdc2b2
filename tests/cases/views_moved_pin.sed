# feq_valid leaves the west edge for the south edge: x and y of its shapes change places
/^  PIN feq_valid$/,/^  END feq_valid$/s/RECT  *\([-0-9.]*\) \([-0-9.]*\) \([-0-9.]*\) \([-0-9.]*\) ;/RECT  \2 \1 \4 \3 ;/
