# feq_valid becomes an output in the abstract, beside the name
/^  PIN feq_valid$/,/^  END feq_valid$/s/DIRECTION INPUT ;/DIRECTION OUTPUT ;/
