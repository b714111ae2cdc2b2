# Layout settings of the derivative nse2k, by stage

# design and the kit's views, as sign-off reads them
set design nse
set macro_master RM_IHPSG13_1P_512x64_c2_bm_bist
set memory_count 17
set slow_corner slow_1p08V_125C
set tech_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
set cell_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
set macro_lef $::env(PLATFORM_DIR)/lef/$macro_master.lef
set slow_libs [list \
  $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$slow_corner.lib \
  $::env(PLATFORM_DIR)/lib/${macro_master}_$slow_corner.lib]
set wire_rc_script $::env(PLATFORM_DIR)/setRC.tcl
set rcx_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set corner_libs [dict create \
  slow [list \
    $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $::env(PLATFORM_DIR)/lib/${macro_master}_slow_1p08V_125C.lib] \
  typical [list \
    $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $::env(PLATFORM_DIR)/lib/${macro_master}_typ_1p20V_25C.lib] \
  fast [list \
    $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $::env(PLATFORM_DIR)/lib/${macro_master}_fast_1p32V_m55C.lib]]

# timing
set ocv_derate 0.05
# Only the scan enable is left free behind the functional constraints. test_mode selects
# nothing but the reset bypass, and freed, its removal checks had hold repair pad the
# reset tree that the synchronized reset shares, 1.5 ns of its recovery in one layout.
set test_controls {scan_en}
set clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set clock_gate_output GCLK
set clock_gate_enable GATE
set register_data_pin D
# A clock gate whose registers lie in two groups this far apart, centre to centre and
# each of at least the given size, is cloned after placement: a subtree over such a span
# took its registers 0.5 ns past the rest of the tree (run clock_gate_split).
set clock_gate_split_um 250.0
set clock_gate_min_group 8
# The memory rows part the core into channels, and a gate gets a copy for each channel
# that its registers lie in; rows back to back, closer than the gap, form one band.
set clock_gate_band_memories {
  u_mem_power_0_0 u_mem_power_0_1 u_mem_power_1_0 u_mem_power_1_1 u_mem_power_2_0 u_mem_power_2_1
  u_mem_power_3_0 u_mem_power_3_1 u_mem_tone_0 u_mem_tone_1
  u_mem_cov_0 u_mem_cov_1 u_mem_cov_2 u_mem_cov_3 u_mem_cov_4 u_mem_cov_5 u_mem_cov_6
}
set clock_gate_band_gap_um 40.0

# floorplan
set start_utilization 0.53
# The core holds the synthesized cells with their scan twins and the memories at the start
# utilization, with nothing added for the ties and buffers of placement, as the die area
# goal is derived (run area_recovery).
set placement_growth 1.0
set aspect_ratio 1.5
set core_margin 20.0
set die_outline {}
set site CoreSite
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# memory grid, measured between macro edges
# Seventeen flat memories in three columns and six rows, north to south, with the logic
# strip on the west. The column gap keeps nse's measured width: the gaps are the only way
# north and south between channels, since the memories block Metal1 to Metal4 and Metal5
# runs east and west (run column_gap). Rows back to back stand 10 um apart. Channel A takes
# the ports of six power memories besides the power update and the monitor's judge: at
# 250 um its global route overflowed at the gaps' mouths, so it takes 30 um of channel B
# and the core's spare height, less what keeps the south row 20 um from the core edge once
# the rows snap down to the row grid (run nse2k_placement).
set macro_halo 10.0
set macro_edge_space 20.0
set column_gap 160.0
set strip_side west
set strip_min 300.0
set macro_columns {west middle east}
# gaps below rows 1 to 5: channel A, back to back, channel B, back to back, channel C
set row_gaps {314.0 10.0 250.0 10.0 280.0}

# memory, column, row, side that faces the pins
# The banks of a power pair and of the tone table face each other across one channel.
# Power pairs 0 to 2 face channel A with the power update; pair 3, a channel away in
# channel B, reaches the update through the RTL's relay registers.
set macro_grid {
  u_mem_power_0_0 west   1 south
  u_mem_power_1_0 middle 1 south
  u_mem_power_2_0 east   1 south
  u_mem_power_0_1 west   2 north
  u_mem_power_1_1 middle 2 north
  u_mem_power_2_1 east   2 north
  u_mem_tone_0    west   3 south
  u_mem_power_3_0 middle 3 south
  u_mem_cov_6     east   3 south
  u_mem_tone_1    west   4 north
  u_mem_power_3_1 middle 4 north
  u_mem_cov_0     west   5 south
  u_mem_cov_2     middle 5 south
  u_mem_cov_4     east   5 south
  u_mem_cov_1     west   6 north
  u_mem_cov_3     middle 6 north
  u_mem_cov_5     east   6 north
}
set tone_table u_mem_tone_0

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set west_pin_order {feq_tone feq_flags feq_valid feq_ready feq_data}
# east pins by channel: the ports, then the memories north and south of their channel
# The swap pins sit at channel B's east end with the proposal FIFO, beside the empty place
# below covariance 6.
set east_pin_groups {
  {swap_valid swap_ready swap_data} u_mem_cov_6 u_mem_cov_4
  {cov_valid cov_ready cov_last cov_group cov_data} u_mem_cov_4 u_mem_cov_5
}
# The clock enters below the gap between the west and middle columns, from which its trunk
# runs north on Metal4 without crossing a memory.
set clock_pin_gap {u_mem_cov_1 u_mem_cov_3}
# APB, resets and test controls below the logic strip, where the bridge and registers sit
set south_pins {pclk presetn apb_* rst_n test_mode scan_en}
set south_pin_span strip
set pin_reference {}
set scan_in_port scan_in
set scan_out_port scan_out
set clock_port clk

# scan
set scan_chains 8
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable_port scan_en
set scan_lockup_clock pclk
set scan_lockup_master sg13g2_dllrq_1
set scan_tie_high {sg13g2_tiehi L_HI}
set scan_sync_first_stage {*stage1*}
set scan_band_height 15.12

# power grid
set rail_width 0.44
set top_strap_layer TopMetal1
set top_strap_width 4.0
set top_strap_pitch 75.6
set top_strap_offset 20.0
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 5.0

# clock tree
# The fanout limit of 8 binds the tree's leaves as well, and the skew bound leaves room
# for the routed tree within the 0.6 ns of the budget. The tree picks its own distance
# between buffers: a bound of 160 um took it to 39 levels and 3.3 ns of insertion.
set cts_cluster_size 8
set cts_cluster_diameter 100.0
set cts_max_skew 0.35
# Buffers only: left to itself the tree builder took inverters on one netlist, reached the
# registers through 10 to 14 levels instead of 7 to 10, and routed to 0.68 ns of skew.
set cts_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# The builder gave pclk's root a sg13g2_buf_2, and its registers came 0.1 ns late.
set cts_root_buffer sg13g2_buf_16
set cts_gate_late_ns 0.05
set cts_gate_moves 3
# A gate that drives one tree buffer stands beside it. Placed by its registers, the
# threshold answer's gate drove 220 um into its subtree's root, and the two took 0.8 ns
# on the routed wires (run nse2k_placement).
set cts_gate_beside_root 1
set macro_clock_pin A_CLK
set memory_clock_buffer sg13g2_buf_2
set memory_clock_buffers 2
# Placement estimates give the memories 0.02 to 0.11 ns more lead on the registers than
# the routed wires do, so a memory counts as early at the tree from 0.1 ns on.
set memory_clock_lead 0.1
# No earlier tree of nse2k to match, so no buffers go ahead of the roots.
set clock_root_arrival_ns {}
set clock_root_tolerance_ns 0.05
set clock_root_buffer sg13g2_buf_4
set clock_root_buffers 4

# repair behind the tree
# Memory inputs need hold slack in hand, 0.85 to 1.05 ns of hold at the slow corner.
# The kit's extraction rules are nominal. Sign-off reads the routed wires with 1.12 times
# their capacitance at the slow corner and 0.88 times at the fast one; the routed ECO
# reads them so too. On nominal wires its slack had read 0.35 to 0.73 ns better than
# sign-off; so read, 0.04 to 0.06 ns (run routed_wires_as_signoff). Its setup margin
# covers what the incremental route changes after the repair, and it leaves room under
# the slew and load limits, since slews at memory inputs read up to 30% slower in sign-off.
set setup_margin 0.05
set hold_margin 0.1
set routed_setup_margin 0.25
set routed_limit_margin 35
set routed_wire_scale {slow 1.12 typical 1.0 fast 0.88}

# reset trees
# The synchronized resets get buffer trees by location after global placement, with
# strong buffers over large groups, at most the fanout limit on a leaf and a repeater on
# each hop of a long wire (run nse2k_placement). Groups above the given sink count take
# the buffer beside it.
set reset_tree_sources {u_reset.u_core_sync.stage2 u_reset.u_apb_sync.stage2}
set reset_tree_fanout 8
set reset_tree_buffers {64 sg13g2_buf_16 8 sg13g2_buf_8 0 sg13g2_buf_4}
set reset_tree_hop_um 400.0

# placement and routing
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set place_density 0.60
set tie_cells {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI}
set tie_separation 5.0

# power update region in channel A
# The region is centred on the middle column between the power memories' pin edges. The
# rows within the margin of each pin edge are left to the ports' read and write registers,
# which must stand within 100 um of their pins. The density is that of the bound cells
# over the region, which sets its width.
set power_region_memories {
  u_mem_power_0_0 u_mem_power_1_0 u_mem_power_2_0 u_mem_power_0_1 u_mem_power_1_1 u_mem_power_2_1
}
set port_band_memories {
  u_mem_power_0_0 u_mem_power_1_0 u_mem_power_2_0 u_mem_power_0_1 u_mem_power_1_1 u_mem_power_2_1
  u_mem_power_3_0 u_mem_power_3_1
}
# The threshold registers feed only the monitor's judge. Left in channel B, their 464 bits
# crossed the column gap and overfilled it (run area_recovery). The register that reads
# their word for the bus stands beside them, with its multiplexer and clock gate.
set power_region_units {u_power.* u_monitor.* u_regs.remove_threshold* u_regs.add_threshold* u_regs.threshold_answer*}
# Pair 3's relay registers stay free, to stand between its memories and the region.
set power_region_left_out {u_monitor.g_entry* u_monitor.count* u_monitor.swap_* u_power.g_memory*.g_relay.*}
set power_region_margin 40.0
set power_region_density 0.5
# The proposal FIFO is left free of the power region. It goes to channel B's east end,
# which the empty place widens, out of channel A (run nse2k_placement).
set fifo_region_units {}
set east_end_regions {
  proposal_fifo {u_monitor.g_entry* u_monitor.count* u_monitor.swap_*} u_mem_cov_6 u_mem_cov_4 0.5
}
set port_region_registers {read_word* write_*}
set port_region_depth 40.0

# routing
# Global routing leaves half of Metal2 and a third of Metal3 to the detailed router, which
# needs them to reach the pins. With the wider column gap the detailed router ends clean on
# these, and the global routes then agree with it (run column_gap).
set route_layer_adjustments {Metal2 0.5 Metal3 0.35 Metal4 0.1 Metal5 0.1}
set bottom_route_layer Metal1
set top_route_layer Metal5
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
