# first half of the sums and the snapshot, each window a cycle short
s/(accumulate_cycle < 4'(HALF_CYCLES));/(accumulate_cycle < 4'(HALF_CYCLES - 1));/
s/assign snapshot_open = in_sums & accumulate_snapshot;/assign snapshot_open = in_sums \& accumulate_snapshot \& (accumulate_cycle != 4'(SUM_CYCLES - 1));/
