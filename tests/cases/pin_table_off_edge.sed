# feq_valid moved 100 um into the block, off every edge
/^    - feq_valid + NET feq_valid/,/FIXED/ s/+ FIXED ( \([0-9]*\) \([0-9]*\) )/+ FIXED ( 100360 \2 )/
