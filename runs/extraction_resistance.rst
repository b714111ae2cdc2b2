Via resistance in the routed extraction
=======================================

Cause. On one 0.55 pF repair net of a trial layout the resistors of sign-off's slow SPEF added up to
2,609 ohm and those of the routed ECO's to 1,373 ohm, which gave 0.618 and 0.381 ns of wire delay. Over
every net above 200 ohm of the layout of run column_gap, sign-off's resistance was 4.6 times the ECO's
(median, 2.1 at the 10th percentile and 6.4 at the 90th). Both extract with the same rules file. The
difference lies in the vias: the kit's wire estimates (its setRC.tcl) set every via layer's resistance to
2 ohm, a tenth of the technology LEF's 20 ohm, in the database, and the extraction then took those values.
Every stage's database was saved so, and the ECO read the routed wires with them. Sign-off extracts a
database read from the DEF, where the vias keep the LEF's values. Handing the extraction straight to the
timer, as the ECO had, made no difference, since the ECO reads its SPEF file back.

.. code-block:: text

   Via1 R 20.0     (read from the LEF)
   Via1 R 2.0      (after the kit's wire estimates)
   7_eco_wires.spef  signoff/this median 4.610 p10 2.093 p90 6.370   (before)
   7_eco_wires.spef  signoff/this median 1.006 p10 0.877 p90 1.332   (after)

Fix. The setup keeps both sets of via resistances. Each stage saves its database with the technology's
values and times on the estimate's values, and ``extract_routed_wires`` puts the technology's values in
place for the extraction only. The route stage now reads its routed wires as the ECO does, scaled per
corner, so its log gives the same figure as the ECO before its repair. Resistances are compared net by
net against sign-off's slow SPEF of the same layout (a short script over both files, not kept).

.. list-table::
   :header-rows: 1

   * - Layout (gap 160 um, memory clocks at the tree)
     - ECO before repair (ns)
     - ECO after (ns)
     - Sign-off setup (ns)
     - Sign-off hold (ns)
   * - vias at 2 ohm in the extraction (build/flow_c2)
     - 0.053
     - 0.234
     - 0.326
     - 0.098
   * - vias at the technology's values (build/flow_c4, kept)
     - 0.063
     - 0.258
     - 0.349
     - 0.098

On this layout the change moved sign-off's setup slack by 0.023 ns. The ECO's figure still reads about
0.09 ns below sign-off's, because the flow also times the scan enable's paths into the scan flip-flops,
which the functional mode of sign-off holds constant; the flow's worst ends are those pins.

Unchecked. The capacitance was already read alike (sign-off's slow and fast SPEF files carry the same
extraction with ``*C_UNIT`` 1.12 and 0.88). One layout each.
