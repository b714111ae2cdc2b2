# One copy of a clock gate takes its enable from a constant instead of its original's enable.
0,/_split  (\.GATE([^)]*)/s//_split  (.GATE(1'b0)/
