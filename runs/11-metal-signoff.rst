11: release 1.3 signed off, the V1 vias of the change as listed exceptions
==========================================================================

Run 10 left one item of the release 1.3 sign-off open: the frozen check of the kept M1 layer failed on 37 nets, each with a new or removed ``VIA12``, and ``signoff/pending`` held it as a fault of the check.
A V1 via has an enclosure on M1, so each of those vias does change the layout's M1 geometry, even where the enclosure lies inside a cell pin's own M1 and the M1 mask stays the same; the check reports exactly that, and its ``except`` list is the way to state a difference that is meant.
This run lists the nets as exceptions of the change, derived from the change and not from the check's output, and signs off release 1.3.
No wire, via, cell or flow script changed: the layouts of releases 1.0 to 1.3 are those of run 10.

Deriving the list
-----------------

``make check-vias`` runs ``signoff/scripts/metal_vias.py`` on the release 1.2 and 1.3 DEFs, the pin map ``eco/offset_limited_spares.tsv`` and the edit stage's 41 changed nets (``build/v1.3/edit/changed_nets.txt``).
It compares every ``VIA12`` of the two layouts by place, and takes a via as new where the release 1.2 layout had none at that place, and as removed where release 1.3 has none.
It fails unless each new or removed via lies on a cell pin of its net with its M1 enclosure inside the pin's M1 shapes (from the cell LEF, placed and oriented), on a net of the 41, no net's M1 wire differs, and every pin of the pin map is on its net and reached through a new or kept V1 via or on the pin's own M2.
It writes ``signoff/metal_frozen.toml``: the three spare flops that the pin map clocks, and the nets with a new or removed via.
``make metal-frozen`` writes it into the source tree, and ``make check-vias``, which ``make metal-checks`` and the inputs of ``make signoff`` run, fails when the committed file differs from what it writes.
``make checks-bad`` shows it failing on a copy of the release 1.3 DEF with the V1 via of ``offset_limited_flag_d`` moved 5 nm to the right (``has M1 outside spare_g04_oai22_0/Y``).

On the run 10 layouts:

.. code-block:: text

   vias: PASS 83 V1 vias new, 73 removed, 12 kept in place for another net; 37 of 41 changed nets listed, 3 flops

.. list-table::
   :header-rows: 1

   * - Vias
     - Where
   * - 83 new
     - 34 on spare pins of the pin map; 49 on pins that their nets already had
   * - 73 removed
     - 19 on spare pins of the pin map that leave their group's tie net; 54 on pins that their nets keep
   * - 12 kept in place
     - a spare pin of the pin map that leaves a tie net for a changed net keeps the via where it was, now of the changed net
   * - pins of the pin map without a V1 via
     - 13, each reached on the pin's own M2, as the cells' LEF draws it: the D, SE and SI pins of the three spare flops but one SE (7), the two inputs of the group 4 XOR, and the four rewired pins of release 1.2 (two SI, two D)

The vias on pins that a net already had come from routing the net again whole: the router put the via at another place inside the same pin, or reached a flop's scan enable or an XOR input on the pin's own M2 instead of through V1 (8 pins) or the other way round (3 pins).
The 46 pins of the pin map reached through V1 are the 34 new and 12 kept vias.

Four of the 41 nets have no new or removed via and are not listed: ``eco_net_208``, ``eco_net_654`` (each takes over the via of its group's tie-low net on the spare AOI22's A1 pin), ``spare_g06_low`` (whose via on the group 6 buffer's input is kept for ``net14542``) and ``u_register_port._039_`` (which reached ``u_register_port.clear_request``'s SI pin on M2 and now reaches the group 4 flop's SI pin on M2, with its three vias to its other pins unchanged).
``build/v1.3/checks/vias/vias.txt`` lists each via and pin.

The list against the check
--------------------------

The frozen check prints five names of its 37 and the count of the rest, so equality was shown through the check's own items, one ``signoff run signoff/lookahead_metal.toml --only frozen -v -j 4`` each, on the run 10 layouts:

.. list-table::
   :header-rows: 1

   * - ``except``
     - Result
   * - the 3 flops and all 41 changed nets (a probe)
     - ``listed`` fails: 4 names match no change, ``eco_net_208``, ``eco_net_654``, ``spare_g06_low``, ``u_register_port._039_``; ``layer/M1`` took 37 changes
   * - the 37 listed nets without the flops (a probe)
     - ``clock_tree`` fails on the 3 flops alone; ``layer/M1`` took 37 changes
   * - the generated list (3 flops, 37 nets)
     - 18 of 18 items pass; notes ``clock_tree: frozen.except allows 3 changes`` and ``layer/M1: frozen.except allows 37 changes``; ``listed``: 0 names that match no change

With the generated list, ``layer/M1`` takes 37 changes and ``listed`` finds every listed name matched, so the check's 37 nets are the 37 listed ones, with no name left over on either side; the five names that run 10 printed (``_08280_``, ``clknet_leaf_126_u_clock_control__07_``, ``eco_net_649``, ``net10854``, ``net10874``) are among them.
No other item takes an excepted name: ``clock_tree`` takes the three flops and ``layer/M1`` the nets, and every other item reports 0 changes.

The clock nets among the listed ones gain a sink: ``clknet_leaf_126_u_clock_control__07_`` (the scan group 3 leaf, the flag flop), ``u_qp_output._0376_`` (the skid register gate, ``spare_g09_flop_0``) and ``u_qp_output._0379_`` (the output register gate, ``spare_g09_flop_1``).
``clock_tree`` judges the sinks, not the nets: without the flops listed it fails with ``spare_g04_flop_0 (was on spare_g04_tielo_0.L, is on clkbuf_leaf_126_u_clock_control__07_.Y)``, ``spare_g09_flop_0 (... is on u_qp_output.clockgate$_2.GCLK)`` and ``spare_g09_flop_1 (... is on u_qp_output.clockgate$_5.GCLK)``, and with the nets listed it takes no more than those three; the tree's buffers and gates themselves are unchanged.
``make metal-checks`` gives the insertion delay and skew with the new sinks (below).

Sign-off from a clean checkout
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of 7b9d2d6 beside the lock, with ``build/`` empty, in 80 minutes.
It rebuilt releases 1.0 to 1.3 with the routed DEFs of run 10 (MD5 1e49bf93, d599dd28, a3441971 for 1.0 to 1.2, and 6cf004ec for 1.3), ran ``make check-vias`` among its inputs, and gave:

.. code-block:: text

   vias: PASS 83 V1 vias new, 73 removed, 12 kept in place for another net; 37 of 41 changed nets listed, 3 flops
   PASS  frozen       18 of 18 items passed, 140 s
           note: clock_tree: frozen.except allows 3 changes
           note: layer/M1: frozen.except allows 37 changes
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  slack        96 of 96 items passed, 312 s
   PASS  faults       17 of 17 items passed, 408 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... power_mw=74.719 period_ns=0.943 setup_slack_ns=0.005208 hold_slack_ns=0.005211 ...
   SIGNOFF PASS lookahead-metal-func: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS lookahead-metal-shift: 30 passed; not applicable: antenna, rebuilt, levels, record
   clock tree func: PASS insertion 290.2 ps (at most 350), skew 73.7 ps (at most 80)
   clock tree shift: PASS insertion 290.2 ps (at most 350), skew 73.7 ps (at most 80)
   checks: PASS
   spares: PASS
   masks: M1         19/0    same          0 polygons     0.000000 um2
   masks: PASS 43 layers, 6 differ, 0 that must not
   vias: PASS 83 V1 vias new, 73 removed, 12 kept in place for another net; 37 of 41 changed nets listed, 3 flops
   floorplan check: 0 misses

The figures are those of run 10: sign-off setup +5.2 ps and hold +5.2 ps over four modes at SS and FF, clk insertion delay 290.2 ps and skew 73.7 ps in func and shift (11,059 and 11,138 sinks, the three used flops among them), IR drop 1.68% and 2.07% at 74.7 mW (functional) and 0.36% and 0.50% at 12.3 mW (shift), chains of 689 to 720 flops, 0, 0, 0, 0 cells added, removed, resized and moved, and 41 nets rerouted.
The masks of M2, M3, M4, V1, V2 and V3 differ from release 1.2, and no other.
``--record`` wrote the same 20 figures of each workload that ``runs/signoff.csv`` already held, so the file did not change.

Release runs
------------

At 02becec, the commit that adds this record, beside the lock and on the layout above (the same build, the same routed DEFs), one after the other:

.. code-block:: text

   $ signoff run signoff/lookahead_metal.toml --release -j 8                        (38 min)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       18 of 18 items passed, 188 s
           note: clock_tree: frozen.except allows 3 changes
           note: layer/M1: frozen.except allows 37 changes
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lookahead-metal-func: 31 passed; not applicable: antenna, rebuilt, levels

   $ signoff run signoff/lookahead_metal.toml -D workload=shift --release -j 8     (34 min)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       18 of 18 items passed, 96 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lookahead-metal-shift: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.3 is therefore signed off for both workloads at 02becec, with nothing pending.

Not done here
-------------

* The list rests on the place of each via, as the check's report does (it names a via new at a place). A via that stays at its place and passes from a tie net to a changed net (12 of them) is no change of a layer, and a net that only takes over such vias is not listed, as the check does not count it; the script holds each such via to one pin before and after.
* ``make check-vias`` takes a pin's M1 from the cells' LEF, not from the GDS; the GDS comparison of ``make check-masks`` is the one on the drawn masks.
