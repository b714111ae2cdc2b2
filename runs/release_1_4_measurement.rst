Release 1.4 measurement
=======================

Before any change for 125 MHz we laid out release 1.3's RTL and flow (commit ``4eb2cf7``) with only the
functional constraints' period and setup uncertainty changed, 8.0 ns and 0.24 ns, and timed the layout with
sign-off (commit ``8106e92``). Synthesis ran at the new period, as the flow reads it from the same
constraints. The layout took 3 min 7 s at four threads, the timing alone (``signoff run signoff/nse.toml
--only timing``) 3 min 33 s, and the whole sign-off of the same layout 33 min 29 s.

Result
------

Every slack check passed at 8.0 ns in both modes at the three corners. The worst setup slack is +0.158 ns
(functional mode, slow corner), the worst hold slack +0.061 ns (shift mode, fast corner), and 74 endpoints
lie within 0.33 ns of failing. The whole sign-off passed every check but ``record``, whose figures
(period, power and setup slack) still stood at release 1.3's. Power at 125 MHz is 25.476 mW by sign-off,
and the netlist has 34,984 cells by sign-off's count, 491 more than release 1.3's 34,493 at 8.695 ns.
Placement reads 54.7% against the floorplan check's 55%.

The plan had shifted release 1.3's endpoint slacks by the 0.674 ns that the shorter period and its
uncertainty take, and expected 148 failing endpoints, worst -0.33 ns. That shift assumes release 1.3's
netlist and repair. Synthesis at 8.0 ns maps the deep cones for speed, and the flow's repair works to the
new period, so every class that the plan named came out with margin. The table compares the worst slack of
each of the plan's endpoint groups at slow (functional mode), whatever the start of the worst path.

.. list-table:: Worst setup slack by endpoint group, functional mode, slow corner
   :header-rows: 1

   * - Endpoints
     - Release 1.3 less 0.674 ns
     - Measured at 8.0 ns
   * - Slicers' error registers
     - -0.319
     - +0.419
   * - Power update's code registers
     - -0.328
     - +0.296
   * - Register file's read data
     - -0.329
     - +0.646
   * - Power update's line sums
     - -0.235
     - +0.370
   * - Monitor's pending register
     - -0.198
     - +0.617
   * - Memory read registers
     - -0.058
     - +0.158
   * - Power memory 3's port (``read_last``, ``A_REN``)
     - -0.077
     - +1.228
   * - Lanes
     - -0.020
     - +0.378
   * - Tone table's ``A_ADDR``
     - -0.087
     - +1.116

Path classes
------------

``make path-classes`` groups sign-off's endpoint slacks by the start and end register group of each
endpoint's worst path and times the worst path of each class again on the final layout with sign-off's
parasitics. Its slack agreed with sign-off's within 0.1 ps on every listed path. The ten worst classes at
slow, functional mode:

.. code-block:: text

   class (start -> end)                                    endp  worst   <0.33  depth  cell ns  wire ns  launch  capture  skew
   u_mem_cov_3.u_macro/A_DOUT -> u_port_cov_3.read_word      64  +0.158   15     0     7.179    0.013    2.157   2.045   -0.112
   u_mem_tone.u_macro/A_DOUT -> u_port_tone.read_word        64  +0.164   53     0     7.114    0.056    2.190   2.023   -0.167
   u_power.slot_timer -> u_power.code                        32  +0.296    3    23     7.046    0.051    2.407   2.316   -0.091
   u_mem_cov_2.u_macro/A_DOUT -> u_port_cov_2.read_word      64  +0.306    2     0     7.063    0.010    2.127   2.033   -0.094
   u_mem_power_0.u_macro/A_DOUT -> u_port_power_0.read_word  64  +0.326    1     0     7.048    0.006    2.183   2.044   -0.138
   u_mem_power_2.u_macro/A_DOUT -> u_port_power_2.read_word  64  +0.334    0     0     7.026    0.004    2.272   2.094   -0.178
   u_mem_power_1.u_macro/A_DOUT -> u_port_power_1.read_word  64  +0.335    0     0     7.080    0.006    2.411   2.280   -0.130
   u_mem_cov_1.u_macro/A_DOUT -> u_port_cov_1.read_word      64  +0.350    0     0     7.135    0.012    2.021   2.024   +0.003
   u_cov.average_entry -> u_cov.g_entry[*].stored           208  +0.367    0    22     6.714    0.041    2.371   2.039   -0.332
   u_power.bank_tone -> u_power.g_line[*].sum                78  +0.370    0    32     6.832    0.029    2.699   2.393   -0.306
   all 1,081 classes                                     18,295  +0.158   74

The memory reads are now the closest class (review row R23). On the tone table's worst path the word
leaves the macro 6.76 ns after its clock and reaches the register through a buffer, and the macro's clock
pin is 0.17 ns later than the register's once the derates are applied. Cell delay dominates every class;
the largest wire share on a worst path is 0.14 ns. The tightest hold class is ``feq_data`` into the input
registers, +0.102 ns at fast in functional mode.

Clock tree
----------

The slacks pass, but our clock-tree check fails at slow. The tree builder took inverters on this netlist
(1,182 of its buffers are ``sg13g2_inv_4``), reached the registers through 10 to 14 levels where release
1.3's tree of buffers took 7 to 10, and hung several clock gates on leaves. Once routed, the registers behind
the threshold, monitor and power update gates came 0.3 to 0.4 ns after the bulk.

.. list-table:: Own clock-tree check on sign-off's parasitics
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
     - Limit
   * - Insertion and skew, memories included
     - 2.604 and 0.679 ns
     - 1.624 and 0.418 ns
     - 1.098 and 0.280 ns
     - 2.7 and 0.6 ns at slow
   * - FEQ, export, swap, APB port registers against release 1.3's
     - +0.121, +0.086, +0.089, +0.104 ns
     - +0.074, +0.044, +0.049, +0.064 ns
     - +0.061, +0.028, +0.035, +0.048 ns
     - 0.100 ns

The skew over every sink and the FEQ and APB arrivals at slow miss, and that decided the closure work (run
record "Release 1.4 layout"). The FEQ registers come later because the root buffers, added one
``sg13g2_buf_4`` at a time until the tree's mean reached release 1.2's, overshot by 0.074 ns with their
fourth, and ``pclk``'s tree was built 0.11 ns slower than release 1.3's from a ``sg13g2_buf_2`` at its root.

Not measured here
-----------------

Release 1.3's classes were also listed with the same script from its release run at 8.695 ns, and they agree
with the plan's figures (+0.345, +0.346, +0.355 ns for the register bus, the code registers and the
slicers). The hand-off views and our other checks were not run on this layout.
