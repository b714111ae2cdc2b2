# the monitor keeps every judged line, whatever its bit of SWAP_ENABLE
s/pending <= pending_next \& ~(judged \& ~swap_enable);/pending <= pending_next;/
