Release 1.4 layout
==================

Release 1.3's RTL and flow meet 8.0 ns on sign-off's slack checks as they stand (run record "Release 1.4
measurement"), so no RTL change was made. What failed was the clock tree: 0.679 ns of skew over every
``clk`` sink at slow, against 0.6 ns, and the FEQ and APB port registers 0.121 and 0.104 ns later than
release 1.3's, against 0.100 ns. The closure work went into the tree and, once a read path failed on the way,
into the read registers' places. Every attempt below was laid out in full from the same netlist at four
threads (eight for routing), about 3 min 20 s each, and judged on the routed layout, since the gated
subtrees moved by 0.1 ns between the tree stage and routing.

Attempts
--------

Slack is sign-off's where sign-off timed the attempt, else the flow's own after its ECO stage. The clock
figures are our clock-tree check at slow, on sign-off's parasitics where given and else on our nominal
extraction, which reads the slow corner's skew about 0.04 ns lower.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Setup and hold (ns)
     - Skew at slow (ns)
     - Port registers against release 1.3, slow (ns)
     - Verdict
   * - M
     - none (measurement)
     - +0.158 and +0.061, sign-off
     - 0.679, sign-off's wires
     - FEQ +0.121, export +0.086, swap +0.089, APB +0.104
     - skew and two port groups fail
   * - A
     - a tree of buffers only; root buffers counted to the nearest mean
     - -0.072 and +0.109, flow
     - 0.673, nominal
     - +0.005, +0.045, +0.029, +0.118 (nominal)
     - skew and APB still fail
   * - B
     - A, and clock gates whose registers come late moved up a level
     - -0.020 and +0.110, sign-off (tone table's read, 4 endpoints)
     - 0.643, nominal
     - -0.005, +0.025, +0.005, +0.122 (nominal)
     - a memory read fails, skew and APB still fail
   * - C
     - B, a ``sg13g2_buf_16`` at each tree's root, and each read register across from its data pin
     - +0.179 and +0.110, sign-off
     - 0.535, sign-off's wires
     - +0.070, +0.028, +0.026, +0.027
     - passes, taken
   * - D
     - C, with every late tree buffer moved up as the gates are
     - -0.024 and +0.114, flow
     - 0.710, nominal
     - -0.013, -0.021, -0.024, +0.015 (nominal)
     - power memory 1's read registers end 0.25 ns late, dropped

Tree of buffers (A)
~~~~~~~~~~~~~~~~~~~

Left to itself the tree builder took inverters on this netlist and built 10 to 14 levels. Named
buffers only (``-buf_list``), it built 8 to 12, as it had on release 1.3's netlist, where it chose buffers
by itself. The root buffers that set the tree's mean arrival to release 1.2's are now counted to the nearest
mean: a buffer that overshoots by more than the tree fell short is taken out again. On A the tree came within
0.010 ns of the target with none, where M's fourth ``sg13g2_buf_4`` had overshot by 0.074 ns. The skew did not
move, since the late registers sat behind gates.

Late clock gates (B)
~~~~~~~~~~~~~~~~~~~~

The routed arrivals of M and A showed the same groups at the tail: the threshold page (464 registers), the
monitor's banks, the power update's sums and codes and the power memories' port registers, 0.25 to 0.45 ns
after the bulk. Their gates hang on leaves of the tree, and a ``sg13g2_slgcp_1`` that drives a long net to
its subtree takes 0.39 ns. After the tree is built, cts.tcl now moves a gate's clock pin to the input of the
tree buffer that drives it, at most three times, while its registers come more than 0.05 ns after the mean
of all registers and the move brings them nearer, and never onto a net that already drives eight pins.
Eight gates moved on B, the threshold page's copy to 0.07 ns after the mean. The skew fell from 0.673 to 0.643
ns on nominal wires. The tail that remained was a few registers on branches that the builder had padded
with chains of single buffers to match the gates' old depth.

On B, the tone table's read path failed by 0.020 ns. Its read registers stood a median of 268 um from their
data pins, and on the worst path a ``sg13g2_buf_1`` drove the 121 fF to the register in 0.63 ns.

Root buffer and read registers (C)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pclk``'s tree had a ``sg13g2_buf_2`` at its root. On B's tree database, a ``sg13g2_buf_16`` there took the
APB registers' mean from 0.946 to 0.855 ns at the tree stage, so both trees now get one (``-root_buf``).
Routed, the APB registers moved from +0.122 to +0.027 ns against release 1.3's.

The read registers were bound only to a band along their memory's pin edge, or not at all, so a register
could lie anywhere along the 784 um edge. Placement now puts each read register just outside the edge across
from its own ``A_DOUT`` pin, even bits in the first row and odd ones in the second where the pins run along a
long edge 11.24 um apart, and holds them there through the timed placement.

.. list-table:: Distance from each ``A_DOUT`` pin to its read register, median and largest (um)
   :header-rows: 1

   * - Memory
     - M
     - C
   * - Tone table
     - 285, 856
     - 13, 15
   * - Power memories 0 to 3
     - 37 to 75, up to 247
     - 24 to 26, up to 34
   * - Covariance memories 0 to 3
     - 43 to 190, up to 602
     - 24 to 27, up to 60

The tone table's read class went from -0.020 to +0.179 ns, and the tree came out with 0.535 ns of skew
and every port group within 0.070 ns of release 1.3's at every corner. We expected the shorter read wires to
give back most of the 0.63 ns of B's worst read buffer, and the class gained 0.199 ns, since the macro's own
6.76 ns stays. We did not separate how much of the skew gained from B to C came from the root buffer and
how much from the new placement, which the tree builder worked on afresh.

Every late branch (D)
~~~~~~~~~~~~~~~~~~~~~

D moved any tree buffer, not only a gate, whose registers came late, from the root down: 114 moved and 16
buffers left without load were removed. At the tree stage it looked better, but routed, power memory 1's
read registers were the latest sinks, at 2.549 ns, and the skew rose to 0.710 ns. It was dropped, and the flow keeps the
gate moves alone.

Cells
-----

``make cell-classes`` against release 1.3's final DEF (from its release run) gives the cells and area that
synthesis at 8.0 ns and the layout add, by class. No RTL register was added.

.. code-block:: text

   class                          release 1.3 cells      um2  release 1.4 cells      um2  added cells  added um2
   flip-flops and latches                      7353   467496               7353   467257           +0       -240
   clock gates                                  184     5675                178     5490           -6       -185
   clock tree buffers                          2150    32530               2056    33855          -94      +1325
   setup repair buffers                        5994    42361               6329    44466         +335      +2105
   slew, load and fanout buffers               1314    11295               1087     9682         -227      -1613
   hold buffers and delay cells                2471    21419               2519    22745          +48      +1326
   port buffers                                 443     5374                443     5287           +0        -87
   logic, drive 1                             23444   222674              24524   230795        +1080      +8121
   logic, drive 2                              1517    16350                939     9874         -578      -6476
   logic, drive 4 and up                        109     1584                 77     1410          -32       -174
   ties                                        2327    16888               2352    17070          +25       +181
   memories                                       9  1350922                  9  1350922           +0         +0
   placed cells                               47315  2194569              47866  2198852         +551      +4284

Placement reads 54.7%, as release 1.3's 54.6%, within the floorplan check's 55%.

Useful skew
-----------

No clock offset was set by hand on any register. The tree builder reports that it kept no skew on purpose,
and the gate moves aim only at the mean. The launch and capture arrivals on each
class's worst path, as the tree left them, are in the class table of ``make path-classes`` with the hold
slack of each class at fast, and run record "Release 1.4 sign-off" quotes the classes nearest failing.

Not done
--------

The attempts were not each signed off in full: A, D and the clock figures of B stand on the flow's timing and
our nominal extraction. No attempt changed the RTL, so nothing here needed a new proof beyond the netlist's
equivalence to the RTL, which sign-off checks.
