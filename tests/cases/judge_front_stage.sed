# One more register ahead of the slicers in nse_input, which moves the lanes, the power
# update, the judge edges and the export one edge later
s/^  logic                                   slice;$/&\n  logic                                   slice_ahead;\n  logic                                   group_start_ahead;/
s/^      slice <= 1'b0;$/&\n      slice_ahead <= 1'b0;/
s/^      slice <= decide;$/      slice_ahead <= decide;\n      slice <= slice_ahead;/
s/^      group_start <= 1'b0;$/&\n      group_start_ahead <= 1'b0;/
s/^      group_start <= decide & finish;$/      group_start_ahead <= decide \& finish;\n      group_start <= group_start_ahead;/
