Routed ECO on wires read as sign-off reads them
===============================================

Cause. The layout of commit ``d52fae2`` passed sign-off with +0.043 ns of setup slack, while the routed ECO
read +0.389 ns on its own extraction. Sign-off's worst paths (its slow-corner setup report) run from the
power update's bank and sum registers to memory 3 and to the sums of a far line, and each passes a weak
driver on a long net: a buf_2 on 404 fF with a 1.29 ns slew, an inv_2 on 389 fF, a nand2_2 on 322 fF.
Sign-off extracts the routed layout with the kit's nominal rules, as the flow does, and then reads the
slow corner's SPEF with 1.12 times the capacitance (``*C_UNIT 1.12 PF``) and the fast corner's with 0.88
times; the flow read every corner at 1.0. Its 0.6 ns setup margin was meant to cover the difference.

Trials. Each starts from the same routed database (build/flow/6_route.odb of ``d52fae2``), runs the routed
ECO with the changes listed, and is judged by ``signoff run --only slack,electrical`` on its own output folder
(build/signoff_g and on). The ECO's own figure is its worst setup slack over the three corners after the
incremental route. Electrical passed in every trial.

.. list-table::
   :header-rows: 1

   * - Trial
     - ECO setup (ns)
     - Sign-off setup (ns)
     - Sign-off hold (ns)
     - Difference (ns)
   * - as committed, nominal wires, margin 0.6 ns (build/flow_p)
     - 0.389
     - 0.043
     - 0.126
     - 0.35
   * - slew limit 1.2 ns on the design before the electrical repair, 0.78 ns less its 35% margin
       (build/flow_g)
     - 0.346
     - -0.388
     - 0.118
     - 0.73
   * - slew limit 1.5 ns on the design (build/flow_h)
     - 0.292
     - -0.124
     - 0.113
     - 0.42
   * - higher price of area in the timing repair, nominal wires (build/flow_i)
     - 0.389
     - -0.128
     - 0.113
     - 0.52
   * - wires scaled as sign-off scales them, margin 0.25 ns (build/flow_q, kept)
     - 0.156
     - 0.119
     - 0.125
     - 0.04
   * - wires scaled, margin 0.6 ns (build/flow_r)
     - 0.104
     - 0.045
     - 0.125
     - 0.06
   * - wires scaled, margin 0.25 ns, higher area price (build/flow_s)
     - 0.118
     - 0.065
     - 0.125
     - 0.05
   * - wires scaled, margin 0.4 ns, higher area price (build/flow_t)
     - 0.139
     - 0.095
     - 0.125
     - 0.04

The committed ECO rerun at 7 threads in place of 8 (build/flow_p) wrote the same DEF as at 8. The slew
limits made the electrical repair insert 210 and 620 buffers; sign-off's worst path in build/flow_g then
ran through one of them, a buf_8 on a 600 fF net behind which the next gate, an a22oi_1, took 1.67 ns. On nominal wires the
ECO's figure stayed near 0.3 to 0.4 ns while sign-off's ran from -0.388 to +0.043 ns: a change that left
the flow's figure alone, the area price, moved sign-off's by 0.17 ns.

With the wires scaled, the routed design before the repair reads -1.423 ns where it read -0.661, and the
timing repair ends at the same 0.083 ns in all four trials, on the path into
``u_power.g_memory[3].g_line[1].sum[47]``; the incremental route then decides the last few hundredths.
The flow's figure now comes within 0.04 to 0.06 ns of sign-off's. Run placed_core had read the wires so
on the cores sized for 0% and 8% growth, where sign-off missed by 0.014 and 0.104 ns; on the kept core,
sized for 3%, all four trials pass. The margin's setting (0.25, 0.4 or 0.6 ns) and the area price changed
what the route left between +0.045 and +0.119 ns of sign-off slack, one layout each; the kept layout is the
best of these four draws, not a figure that the flow can promise.

Fix. The routed ECO extracts the routed wires, writes the SPEF with each corner's capacitance unit scaled
as sign-off scales it (``routed_wire_scale`` in the flow settings), and times and repairs on those files.
Its setup margin falls from 0.6 ns, which covered the extraction difference, to 0.25 ns, which covers what
the incremental route changes. The hand-off views' SPEF files and timing models are scaled the same way,
so that the slow corner's model is no longer read with nominal wires.

Result. ``make final`` on the new settings rebuilt the same routed database and wrote the same ECO DEF as
build/flow_q: sign-off slack +0.119 ns setup and +0.125 ns hold, electrical passed, 942 hold buffers,
design area 2,288,589 um2 against 2,287,865.
