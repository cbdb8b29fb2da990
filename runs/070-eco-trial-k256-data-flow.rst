Metal-only ECO trial on the derivative's data-flow layout
=========================================================

Run 070 is ``make k256-eco ECO=trial`` in the working tree (commit cd4397d with the records of this
run's session), on the mended derivative layout of run 069 (``build/flow_k256/final.odb``, sha256
4249ab9f6146c600...), judged by ``signoff/pzu_k256_eco.toml`` as in run 064. The change is release 1.2's
(version 0x02 and the ``stall_seen`` register). The trial is recorded and not released. Every timing figure
rests on the abstract SRAM models and is an estimate.

The edit took its spares from clusters 33 and 44, the two nearest the strobe register on this layout
(an inverter and a NOR2 from one, a buffer and a scan flop from the other), with the two version ties,
reconnected three cells and routed 12 nets again. The router left no marker, so the reroute rounds of
run 069 had nothing to do (on run 068's layout the same edit had needed two rounds to clear the three
markers that the base layout carried).

.. code-block:: text

   Metal ECO: 6 spares taken, 9 cells reconnected, 12 nets routed again, 0 router violations, 0 antenna violations
   Verdict: EQUIVALENT (exit 0)     patched RTL against its netlist
   Verdict: EQUIVALENT (exit 0)     that netlist against the polarity step's
   Verdict: EQUIVALENT (exit 0)     that against the changed layout's netlist
   PASS  structure    7 of 7 items passed
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed   setup +43.716 ps, hold +0.732 ps
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF PARTIAL pzu-k256-eco-trial: 9 passed (the ECO's checks)
   PASS  bench        16 of 16 items passed   patched copy's bench
   PASS  gatesim      24 of 24 items passed   on the changed layout's netlist
   make k256-eco ECO=trial: exit 0, 3,209 s

Against the layout it starts from, setup falls by 0.07 ps (+43.785 to +43.716 ps) and hold stays
+0.732 ps. The spare reach check on the changed layout fails, as it should after an ECO: with clusters 33
and 44 no longer complete, the farthest cell lies 26.12 um from a complete cluster (6 spare cells in
use, 53 of 55 clusters complete).
