Release 2.1: metal-only ECO trial on the narrow part's database
===============================================================

Run 058 ran ``make narrow-eco`` (``ECO=trial``) on the narrow part's routed database in the working
tree, judged by ``signoff/pzu_narrow_eco.toml``: the narrow limits and modes, ``[frozen]`` from the
narrow ``final.def`` with ``base_layers``, ``pins``, ``pin_order`` and ``outline``, the patched copy's
design description with the 1.25 GHz part's clocks, and the patched RTL's netlist with the release's flop
polarity as ``files.synth``. The working tree's narrow ``final.odb``, ``final.def`` and ``final.v`` are
byte-equal to those of run 056, the release's. The trial is recorded and not released. Every timing figure
rests on the abstract SRAM models and is an estimate.

The change is release 1.2's (run 047): version 0x02, and a register ``stall_seen`` so that STALL_CYCLES
counts a waiting cycle of the write port only when the port also waited in the cycle before. The edit
finds its cells by query and ran unchanged on the 1.6:1 layout, where clusters 0 and 1 stand in the
south-west corner as at 2.5:1:

.. code-block:: text

   spares_taken 6
     spare_c00_buf_0 BUFx4_ASAP7_75t_L, spare_c00_sdfh_0 SDFHx1_ASAP7_75t_L,
     spare_c01_inv_0 INVx2_ASAP7_75t_L, spare_c01_nor2_0 NOR2x1_ASAP7_75t_L,
     spare_version_0 TIELOx1_ASAP7_75t_L, spare_version_1 TIEHIx1_ASAP7_75t_L
   cells_reconnected 3
     _070563_ AO332x1_ASAP7_75t_L, _071062_ AO332x1_ASAP7_75t_L (the loads of version bits 0 and 1)
     u_ctrl.u_regs.count_strobe\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L
   nets_touched 12 (the new flop's clock on clknet_leaf_14_clock_tap_00_net), router violations 0,
   antenna violations 0

The first attempt read the 2.5:1 database: the ECO stage's start (``ECO_START``) was set in the make
include to the 2.5:1 folder, ahead of the Makefile's own setting. It was stopped before its sign-off, the
start now follows the outline's folder, and the trial ran again from the narrow layout.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  frozen       4 of 4 items passed   (base_layers, pins, pin_order, outline: 0 changes)
   PASS  equiv        6 of 6 items passed   (8999 of 8999 registers' next states)
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      5 of 5 items passed   (0 opens, 0 shorts, 0 violations, 0 nets above M7)
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1611 of 26842 compare points rest on 20000 random cycles
   SIGNOFF PARTIAL pzu-narrow-eco-trial (not signed off): 9 passed

``make narrow-eco-equiv`` proves the patched RTL equal to its netlist, that netlist equal to the one with
the release's polarity, and that one equal to the ECO's layout netlist (three verdicts EQUIVALENT).
``make narrow-eco-bench`` runs the patched bench in the patched copy at 0.8 ns: bench 16 of 16 on the
patched RTL, and gate-level simulation on the ECO's netlist 24 of 24.

======================================  ==================  ==================
figure, narrow part (sign-off)          run 055/056         ECO trial (058)
======================================  ==================  ==================
setup at SS, functional                 +52.0 ps            +52.0 ps
hold at FF, both modes                  +1.15 ps            +1.14 ps
hold at SS and TT                       +14.2, +6.6 ps      +14.2, +6.6 ps
clock insertion / skew at SS            306.9 / 30.9 ps     306.9 / 30.9 ps
registers on core_clk                   8,921               8,922
nets routed again                                           12
======================================  ==================  ==================

Not run on the trial: coverage, mutants, power, IR, the arc check and the abutted pair, as in runs 047
and 053.
