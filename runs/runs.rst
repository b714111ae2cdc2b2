Runs
====

Each row names the run record that made its figures. Slack is the worst over the three corners with the
5% derates, on the wires of the stage reached. Overflow counts gcell edges over the adjusted capacity,
all with free tracks left unless the row says otherwise. The area is that of the standard cells and the
nine memories (1,350,922 um2) together at the stage reached, as the flow reports it, and is left out where
the record does not give it; nse2k's rows count its 17 memories (2,551,741 um2).
For core_from_placement it is the sum of the record's 947,470 um2 of cells and the memories. The die area
stands in the sign-off table below.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell and memory area (um2)
   * - lanes_trial, LANES = 3
     - placement
     - -0.780
     - -0.780
     -
     -
     -
     - 2,220,770
   * - lanes_trial, LANES = 4
     - placement
     - -0.293
     - -5.713
     -
     -
     -
     - 2,255,852
   * - lanes_trial, LANES = 5
     - placement
     - -1.883
     - -38.347
     -
     -
     -
     - 2,287,437
   * - tie_sharing, one tie a load
     - placement
     - -0.296
     - -5.855
     -
     -
     -
     -
   * - cts_buffer_distance, 160 um
     - clock tree
     - 0.194
     - 0.000
     - 0.100
     -
     -
     -
   * - cts_buffer_distance, own distance
     - clock tree
     - 0.253
     - 0.000
     - 0.100
     -
     -
     -
   * - grt_adjustment, 0.5, 0.3, 0.15
     - global route
     - -0.692
     - -3.823
     - 0.100
     - 2,466
     -
     -
   * - first_route
     - routed ECO
     - 0.208
     - 0.000
     - 0.131
     - 328
     - 0
     - 2,314,557
   * - shift_hold, ECO margins 0.3 ns and 20%
     - routed ECO
     - 0.413
     - 0.000
     - 0.130
     - 503
     - 0
     - 2,313,096
   * - cts_skew_bound, 0.2 ns
     - routed ECO
     - -0.004
     - -0.007
     - 0.130
     -
     - 0
     -
   * - cts_insertion_delay
     - routed ECO
     - 0.427
     - 0.000
     - 0.116
     -
     - 0
     -
   * - three_lanes, ECO margins 0.6 ns and 35%
     - routed ECO
     - 0.365
     - 0.000
     - 0.141
     - 1,071
     - 0
     -
   * - memory_clocks
     - routed ECO
     - 0.357
     - 0.000
     - 0.140
     -
     - 0
     -
   * - core_from_placement
     - routed ECO
     - 0.032
     - 0.000
     - 0.138
     -
     -
     - 2,298,392
   * - clock_gate_split
     - routed ECO
     - 0.403
     - 0.000
     - 0.140
     -
     - 0
     -
   * - placed_core, growth 3%
     - routed ECO
     - 0.389
     - 0.000
     - 0.132
     -
     - 0
     -
   * - routed_wires_as_signoff, wires scaled as sign-off reads them
     - routed ECO
     - 0.156
     - 0.000
     - 0.131
     -
     - 0
     - 2,288,589
   * - column_gap, gap 160 um, adjustments 0.5, 0.35, 0.1
     - routed ECO
     - 0.411
     - 0.000
     - 0.135
     - 64
     - 0
     - 2,270,102
   * - memory_clocks_tree, buffers at the tree, gap 40 um
     - routed ECO
     - 0.240
     - 0.000
     - 0.123
     -
     - 0
     -
   * - extraction_resistance, vias at the technology's values, gap 160 um
     - routed ECO
     - 0.258
     - 0.000
     - 0.137
     - 77
     - 0
     - 2,269,295

   * - area_recovery, release 1.1 netlist, release 1.0 settings
     - global route
     - -2.017
     - -433.997
     - 0.100
     - 4,516
     -
     -
   * - area_recovery, no allowance, thresholds bound, port bands
     - global route
     - 0.731
     - 0.000
     - 0.092
     - 1,374
     -
     -
   * - area_recovery, chain end fixed, second ECO pass (kept)
     - routed ECO
     - 0.267
     - 0.000
     - 0.105
     - 2,400
     - 0
     - 2,208,442
   * - release_1_3_measurement, release 1.2's RTL, unchanged flow
     - routed ECO
     - 0.170
     - 0.000
     - 0.110
     -
     - 0
     -
   * - release_1_3_layout, attempt A
     - routed ECO
     - -0.015
     - -0.030
     - 0.101
     -
     - 0
     -
   * - release_1_3_layout, attempt B
     - routed ECO
     - -0.113
     - -0.113
     - 0.110
     -
     - 0
     -
   * - release_1_3_layout, attempt C
     - routed ECO, stopped
     -
     -
     -
     -
     - 41
     -
   * - release_1_3_layout, attempt D
     - routed ECO
     - -5.774
     - -6,082.055
     - 0.106
     -
     - 0
     -
   * - release_1_3_layout, attempt F
     - routed ECO
     - 0.291
     - 0.000
     - 0.113
     -
     - 0
     -
   * - release_1_3_layout, attempt H
     - routed ECO
     - -1.532
     - -206.114
     - 0.108
     -
     - 0
     -
   * - release_1_3_layout, attempt J
     - routed ECO
     - 0.532
     - 0.000
     - 0.110
     -
     - 0
     -
   * - release_1_3_layout, attempt K (kept)
     - routed ECO
     - 0.246
     - 0.000
     - 0.117
     -
     - 0
     -
   * - release_1_4_measurement, release 1.3 at 8.0 ns
     - routed ECO
     - 0.150
     - 0.000
     - 0.105
     -
     - 0
     -
   * - release_1_4_layout, attempt A
     - routed ECO
     - -0.072
     - -0.072
     - 0.109
     -
     - 0
     -
   * - release_1_4_layout, attempt B
     - routed ECO
     - -0.018
     - -0.040
     - 0.103
     -
     - 0
     -
   * - release_1_4_layout, attempt C (kept)
     - routed ECO
     - 0.181
     - 0.000
     - 0.110
     -
     - 0
     -
   * - release_1_4_layout, attempt D
     - routed ECO
     - -0.024
     - -0.024
     - 0.114
     -
     - 0
     -
   * - nse2k_placement, channel A 318 um, netlist 1e11a61
     - detailed route (routed ECO left 513)
     - -0.820
     - -10.891
     - -0.043
     - 6,489 (29 without free tracks)
     - 0
     - 3,525,785
   * - nse2k_placement, channel A 314 um, netlist 1e11a61
     - global route
     - -1.289
     - -157.302
     - -0.928
     - 5,731 (30 without free tracks)
     -
     - 3,534,278
   * - nse2k_placement, channel A 314 um, RTL 3f8e48c (final)
     - routed ECO
     - -0.242
     - -1.033
     - 0.100
     - 3,048
     - 0
     - 3,556,724
   * - nse2k_placement, reset trees and clock gates beside their subtrees (final)
     - routed ECO
     - -0.034
     - -0.047
     - 0.100
     - 3,693
     - 0
     - 3,546,977
   * - nse2k_closure, T1, buffers at logic-driven memory inputs after placement, tree without buf_1
     - routed ECO (whole reroute)
     - -0.357
     - -2.490
     - 0.134
     -
     - 0
     -
   * - nse2k_closure, T2, buffers at logic-driven memory inputs after placement, hold margins
     - routed ECO (whole reroute)
     - -0.539
     - -5.161
     - 0.151
     -
     - 0
     -
   * - nse2k_closure, T3, T2 with weak trunk buffers sized up at the tree stage
     - routed ECO
     - -0.420
     - -5.019
     - 0.133
     -
     - 0
     -
   * - nse2k_closure, P2, T1 with channels A and B at 316 and 248 um
     - global route
     - -0.234
     - -9.158
     - -0.207
     -
     - 0
     -
   * - nse2k_closure, E1, ECO memory input buffers, trunk sizing, crossing delays, hold 0.13
     - routed ECO
     - -0.023
     - -0.106
     - 0.126
     -
     - 0
     -
   * - nse2k_closure, E2, E1 without trunk sizing
     - routed ECO
     - -0.929
     - -1.780
     - 0.133
     -
     - 0
     -
   * - nse2k_closure, E3, ECO memory input buffers and crossing delays
     - routed ECO
     - -0.574
     - -0.629
     - 0.107
     -
     - 0
     -
   * - nse2k_closure, E4, ECO memory input buffers
     - routed ECO
     - -0.213
     - -0.213
     - 0.107
     -
     - 0
     -
   * - nse2k_closure, E5, E4 with a setup repair in the ECO's second pass
     - routed ECO
     - -0.131
     - -0.131
     - 0.107
     -
     - 0
     -
   * - nse2k_closure, E6, E2 with a setup repair in the ECO's second pass
     - routed ECO
     - -0.466
     - -0.473
     - 0.133
     -
     - 0
     -
   * - nse2k_closure, E7, one ECO memory input buffer (pins over 0.55 ns)
     - routed ECO
     - -0.417
     - -0.417
     - 0.100
     -
     - 0
     -
   * - nse2k_closure, P3, release settings with channels A and B at 316 and 248 um
     - global route
     - 0.045
     - 0.000
     - 0.088
     -
     -
     -
   * - nse2k_closure, P3, the same
     - routed ECO
     - -1.033
     - -2.833
     - 0.118
     -
     -
     -
   * - nse2k_closure, R1, regions for the accumulator, averager entries and APB bridge
     - placement (stopped)
     - -21.784
     - -7,733.760
     -
     -
     -
     -

Sign-off's slack and electrical checks on the final layout of each full run, and its die area where the
record gives it:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ns)
     - Hold (ns)
     - Electrical
     - Die (um2)
   * - first_route
     - -0.257
     - -1.210, shift mode
     - 6 slew and 11 load pins over
     -
   * - shift_hold
     - -0.027
     - 0.123
     - 1 slew pin over
     -
   * - three_lanes
     - 0.026
     - 0.113
     - passed
     -
   * - core_from_placement
     - -0.740
     - 0.079
     - 1 slew pin over
     - 4,443,300
   * - clock_gate_split
     - 0.046
     - 0.108
     - passed
     -
   * - clean_checkout_signoff, 1b1f145
     - 0.046
     - 0.108
     - passed
     - 4,269,700
   * - placed_core
     - 0.043
     - 0.126
     - passed
     - 4,312,400
   * - routed_wires_as_signoff
     - 0.119
     - 0.125
     - passed
     -
   * - clean_checkout_signoff, e4ffac2
     - 0.119
     - 0.125
     - passed
     - 4,312,400
   * - column_gap, gap 160 um, adjustments 0.5, 0.35, 0.1
     - 0.467
     - 0.103
     - passed
     - 4,312,411
   * - memory_clocks_tree, buffers at the tree, gap 40 um
     - 0.262
     - 0.120
     - passed
     -
   * - extraction_resistance, gap 160 um, buffers at the tree
     - 0.349
     - 0.098
     - passed
     - 4,312,411
   * - release_1_0, commit 3a5554d, release bars
     - 0.349
     - 0.098
     - passed
     - 4,312,411
   * - area_recovery, chain end fixed, one ECO pass
     - 0.353
     - 0.068
     - 1 slew pin over
     - 4,097,858
   * - area_recovery, second ECO pass (kept)
     - 0.353
     - 0.068
     - passed
     - 4,097,858
   * - release_1_1, commit 48d0a72, release bars
     - 0.353
     - 0.068
     - passed
     - 4,097,858
   * - release_1_1, commit 46b4870, release bars, SIGNOFF PASS
     - 0.353
     - 0.068
     - passed
     - 4,097,858
   * - release_1_2_eco, first layout, commit 1fe6883, working tree
     - -0.023
     - 0.069
     - passed (antenna: 1 net over; routing: 1 Metal1 spacing)
     - 4,097,858
   * - release_1_2_eco, third layout, commit 9779ecc, working tree, SIGNOFF PASS
     - 0.248
     - 0.070
     - passed
     - 4,097,858
   * - release_1_2, commit 2dfff61, release bars, SIGNOFF PASS (nse_eco)
     - 0.248
     - 0.070
     - passed
     - 4,097,858
   * - release_1_3_measurement, commit eb86b28, working tree
     - 0.358
     - 0.109
     - passed
     - 4,086,952
   * - release_1_3_layout, attempt A, commit 971c612, working tree
     - 0.272
     - 0.099
     - 1 slew pin over (a memory's A_DIN)
     - 4,097,858
   * - release_1_3_layout, attempt B, commit 3060376, working tree
     - -0.019
     - 0.092
     - passed
     - 4,097,858
   * - release_1_3_layout, attempt K, commit 4eb2cf7, working tree, SIGNOFF PASS
     - 0.345
     - 0.115
     - passed
     - 4,097,858
   * - release_1_3, commit 4eb2cf7, release bars, SIGNOFF PASS
     - 0.345
     - 0.115
     - passed
     - 4,097,858
   * - release_1_4_measurement, commit 8106e92, working tree
     - 0.158
     - 0.061
     - passed
     - 4,097,858
   * - release_1_4_layout, attempt B, working tree
     - -0.020
     - 0.110
     - passed
     - 4,097,858
   * - release_1_4_layout, attempt C, commit bfaabac, working tree
     - 0.179
     - 0.110
     - passed
     - 4,097,858
   * - release_1_4_layout, attempt C, commit d68bdbf, working tree, SIGNOFF PASS
     - 0.179
     - 0.110
     - passed
     - 4,097,858
   * - release_1_4, commit cd5d40d, release bars, SIGNOFF PASS
     - 0.179
     - 0.110
     - passed
     - 4,097,858
   * - nse2k_first_signoff, nse2k, commit a3dfcbb, SIGNOFF FAIL (recovery, record)
     - -0.185
     - 0.100
     - passed
     - 6,568,338
   * - nse2k_first_signoff, nse at commit 817b0f0, SIGNOFF PASS
     - 0.179
     - 0.110
     - passed
     - 4,097,858
   * - nse2k_closure, nse2k, layout with the reset trees (commit de0b5dd), SIGNOFF OPEN (slew, record)
     - 0.008
     - 0.034, shift mode
     - 1 slew pin over
     - 6,568,338
   * - nse2k_closure, E1, parasitics, electrical and slack only
     - -0.019
     -
     - passed
     -
   * - nse2k_closure, E4, parasitics, electrical and slack only
     - -0.186
     - 0.031
     - passed
     -
   * - nse2k_closure, release run of b257845, nse, SIGNOFF PASS
     - 0.179
     - 0.110
     - passed
     - 4,097,858
   * - nse2k_closure, release run of b257845, nse2k, SIGNOFF FAIL (open slew row under the release bars)
     - 0.008
     - 0.034, shift mode
     - 1 slew pin over
     - 6,568,338
   * - power_word_stream, layouts rebuilt from f99156a, nse, SIGNOFF PASS
     - 0.179
     - 0.110
     - passed
     - 4,097,858
   * - power_word_stream, layouts rebuilt from f99156a, nse2k, SIGNOFF OPEN (the pending slew row)
     - 0.008
     - 0.034, shift mode
     - 1 slew pin over
     - 6,568,338

Release 1.2 ECO: runs/release_1_2_eco.rst. Release 1.2 sign-off: runs/release_1_2_signoff.rst. Release 1.3
power measurement: runs/release_1_3_measurement.rst. Release 1.3 layout: runs/release_1_3_layout.rst. Release 1.3
sign-off: runs/release_1_3_signoff.rst. Release 1.4 measurement: runs/release_1_4_measurement.rst. Release 1.4
layout: runs/release_1_4_layout.rst. Release 1.4 sign-off: runs/release_1_4_signoff.rst. nse2k floorplan:
runs/nse2k_floorplan.rst. nse2k placement: runs/nse2k_placement.rst. nse2k first full pass:
runs/nse2k_first_signoff.rst. nse2k hand-off views: runs/nse2k_views.rst. nse2k closure: runs/nse2k_closure.rst. Streamed power word:
runs/power_word_stream.rst.
