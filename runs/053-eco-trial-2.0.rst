Release 2.0: metal-only ECO trial on the released database
==========================================================

Run 053 ran ``make eco`` (``ECO=trial``) on release 2.0's routed database, judged by the ECO's own
sign-off configuration with the 1.25 GHz limits. It ran in the clone of run 050's rehearsal, brought
to commit acd16d6 before it started, beside run 051. That clone's ``final.odb``, ``final.def`` and
``final.v`` are byte-equal to run 051's, the release's, and ``make`` rebuilt no layout stage there. The
trial is recorded and not released. Every timing figure rests on the abstract SRAM models and is an
estimate.

The change is release 1.2's (run 047): the version goes to 0x02, and STALL_CYCLES counts a waiting
cycle of the write port only when the port also waited in the cycle before, through a new register
``stall_seen``. The edit finds its cells by query, so it ran unchanged on the new layout:

.. code-block:: text

   spares_taken 6
     spare_c00_buf_0 BUFx4_ASAP7_75t_L, spare_c00_sdfh_0 SDFHx1_ASAP7_75t_L,
     spare_c01_inv_0 INVx2_ASAP7_75t_L, spare_c01_nor2_0 NOR2x1_ASAP7_75t_L,
     spare_version_0 TIELOx1_ASAP7_75t_L, spare_version_1 TIEHIx1_ASAP7_75t_L
   cells_reconnected 3
     _070563_ AO332x1_ASAP7_75t_L, _071062_ AO332x1_ASAP7_75t_SL (the loads of version bits 0 and 1)
     u_ctrl.u_regs.count_strobe\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L
   nets_touched 12, wires_kept 1 (the leaf clock net), router_violations 0, antenna_violations 0

Sign-off of the trial
---------------------

``make eco-signoff`` runs ``signoff/pzu_eco.toml``: the 1.25 GHz limits and modes, ``[frozen]`` from
release 2.0's ``final.def`` with ``base_layers``, ``pins``, ``pin_order`` and ``outline``, the patched
copy's design description with the 1.25 GHz part's clocks, and the patched RTL's netlist with the
release's flop polarity as ``files.synth``.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed   (8999 of 8999 registers' next states)
   PASS  frozen       4 of 4 items passed   (base_layers, pins, pin_order, outline: 0 changes)
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1608 of 26842 compare points rest on 20000 random cycles
   SIGNOFF PARTIAL pzu-eco-trial (not signed off): 9 passed

``make eco-bench`` runs the patched bench in the patched copy at 0.8 ns, on the patched RTL and on the
ECO's netlist: bench 16 of 16 and gatesim 24 of 24 pass. ``make eco-equiv`` proves the patched RTL
equal to its netlist, that netlist equal to the one with the release's polarity, and that one equal to
the ECO's layout netlist (three verdicts EQUIVALENT).

Figures against release 2.0
---------------------------

======================================  ==================  ==================
figure, 1.25 GHz part                   release 2.0 (051)   ECO trial (053)
======================================  ==================  ==================
setup at SS, functional (sign-off)      +52.0 ps            +52.1 ps
hold at FF, both modes (sign-off)       +0.73 ps            +0.76 ps
clock insertion / skew at SS            315.3 / 32.4 ps     315.3 / 32.4 ps
registers on core_clk                   8,921               8,922
cells added, removed, resized, moved    (frozen)            2, 0, 0, 0
nets routed again                                           12
======================================  ==================  ==================

The frozen check counts 2 cells as added, the two version spare ties, which have no connection and are
therefore absent from the start's netlist, as in run 047; ``base_layers``, which compares the cells and
their places, finds no change. Sign-off counts 12 nets routed again, the 12 that the edit touched.

Not run on the trial: coverage, mutants, power, IR, the arc check and the abutted pair, as in run 047.
