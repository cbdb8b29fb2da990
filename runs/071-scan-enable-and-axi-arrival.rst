Scan enable timing and the arrival range of axi_clk
===================================================

Run 071 mends two faults of the mode constraints (commit 1824de4) and shows each before and after. The
shift mode held ``scan_en`` at 1 by case analysis, so no path from the port was timed in any sign-off
mode and the views carried no arc for it. The constraints took ``axi_clk`` as arriving with
``core_clk`` at the pins, with no tolerance, and the integration notes gave the chip none. Every timing
figure rests on the abstract SRAM models and is an estimate. "Before" is release 2.2's layouts, rebuilt
from commit 1a6aa1d in a scratch checkout and equal to runs 056 and 069 file for file (``final.def``
b07f66c8d0308aca, 17bc1f0453aaf4cc, 6bff3dbde8b1c051); "after" is the layouts built again with the
mended constraints in the working tree (``final.def`` 4e3e0d43f4cfd97b, 15e8e9e00ad8c4c8,
62c4e674796a9325), which run 072 rebuilt in a clean checkout.

Change
------

- ``pzu_shift.sdc`` leaves ``scan_en`` free: the mode times shift and capture at 5 ns, the scan enable
  tree to every SE pin of a flop or a clock gate, the scan inputs and the functional data, with every
  gated register clocked through its gate.
- ``pzu_func.sdc`` and ``pzu_1g25_func.sdc`` hold ``scan_en`` at 0 except while ``::writing_views`` is
  set, so the views, the arc check and the abutment check see it free.
- ``pzu_boundary.sdc``, which every mode and the flow read, sets each clock's uncertainty as before and
  adds 30 ps, the arrival range that the integration notes now allow ``axi_clk`` against ``core_clk``
  at the pins, early or late, to the uncertainty of every path between the two clocks (setup and hold,
  both directions, ``set_clock_uncertainty -from -to``).
- ``scripts/arc_check.py`` takes ``--require PORT``: a named input without a setup and a hold arc on
  either side fails. The views' make include names ``scan_en``. The clock check no longer frees
  ``scan_en`` in the shift mode.

Why inter-clock uncertainty and not a source latency range on ``axi_clk``: both give the same checks
at the crossings in OpenSTA. A source latency range also moves the AXI port budgets, which count from
an ``axi_clk`` register (``-reference_pin``). OpenSTA removes that common range as reconvergence
pessimism, but the router's timer does not: on a two-flop case it read 60 ps less hold on such an input
with a +/-30 ps range (OpenSTA: unchanged), and on the 2.5:1 layout its reports put the AXI inputs 55 ps
under hold at FF. The flow would have padded every AXI input. With inter-clock uncertainty both timers
read the same slack on the same case (-16.28 ps hold, +669.42 ps setup).

Shift mode: scan enable and gated registers
-------------------------------------------

OpenSTA 3.1 on the 2.5:1 layout with the flow's SPEF, ``pzu_1g25_shift.sdc`` (probe scripts outside the
repository):

.. code-block:: text

                                        release 2.2 layout          new layout
                                        old sdc     new sdc         new sdc
   ends checked from scan_en             0           9,396           9,406
     of them clock-gate SE pins          0             407             417
   scan_en worst setup at SS             none        +2,140.9 ps     +2,086.4 ps
   scan_en worst hold at FF              none          +22.6 ps        +13.8 ps
   ends with a hold check at FF          3,246      29,512          29,532
   unconstrained ends (check_setup)     11,804           0               0
   register clock pins with no
     rising edge at FF, of 9,158         8,280         160             160

The 160 are the spare flops, whose clock pins are tied low. The netlists hold 9,605 and 9,615 SE pins:
200 on the spare cells and 9 on the SRAMs' clock gates, whose test enable is tied low, are tied, and
every other is reached from ``scan_en``. Sign-off on the new 2.5:1
layout (``signoff run signoff/pzu_1g25.toml --only slack,sdc,constrained,clocks,exceptions``, working
tree): shift setup +2.2035 ns at SS, shift hold +1.9 ps at FF; the worst shift hold end is the
crossing ``u_ctrl.u_regs.response_error`` to ``u_ctrl.u_axi.rresp_error``, held by the 30 ps range.

Views: arcs for scan_en
-----------------------

Release 2.2's 2.5:1 layout with views written the old way (``make build/views/pzu_SS.lib
build/views/pzu_FF.lib`` at 1a6aa1d) has no timing group under pin ``scan_en``. The new arc check
against them (netlist side with the mended constraints):

.. code-block:: text

   arc_check SS FAIL: 3948 arcs ..., 0 over the limit, 16 missing in the view, 0 not in the netlist,
     4 required arcs absent
     scan_en has no setup arc in the view at 0 ps
   arc_check FF FAIL: 3948 arcs ..., 0 over the limit, 16 missing in the view, 0 not in the netlist,
     4 required arcs absent

With both tables stripped of ``scan_en`` (a view and netlist that agree in lacking it) the check fails
on the requirement alone ("8 required arcs absent"), and without ``--require`` the same tables pass.
On the new layout's views (``make views-check``, working tree) every corner passes with 3,956 arcs, and
pin ``scan_en`` carries setup_rising and hold_rising groups to both clocks. At SS the view gives setup
510.7 ps and hold 199.4 ps to ``core_clk`` (rising ``scan_en``), at FF hold 130.0 ps:

.. code-block:: text

   arc_check SS PASS: 3956 arcs at input slews of 0, 40 ps, worst +1.11 ps (output_late kie_data[17]
     fall at 40 ps), median 0.21 ps; setup and hold arcs on both sides for scan_en
   arc_check TT PASS: 3956 arcs ..., worst +0.62 ps ...
   arc_check FF PASS: 3956 arcs ..., worst +0.62 ps ...

The view session prints -479.4 ps of setup at SS: ``scan_en`` is free there at the functional period.
Sign-off's functional mode holds it at 0, and the shift mode times it at 5 ns.

Crossing paths with the arrival range
-------------------------------------

OpenSTA 3.1, ``pzu_1g25_func.sdc`` (1.25 GHz), each layout with its flow SPEF; all ends from one clock
(registers and the ports budgeted on it) to the other. Setup at SS, hold at FF; 42 ends from
``core_clk`` to ``axi_clk`` and 39 the other way:

.. code-block:: text

                         release 2.2 layout, no range   release 2.2 layout, 30 ps   new layout, 30 ps
   2.5:1  hold  c->a     +14.4                          -15.6 (36 failing)          +1.9
                hold  a->c     +26.3                     -3.7 (3 failing)          +22.7
                setup c->a    +137.5                    +107.5                     +27.4
                setup a->c    +187.9                    +157.9                     +82.6
   1.6:1  hold  c->a     +14.8                          -15.2 (35 failing)          +1.5
                hold  a->c     +20.3                     -9.7 (5 failing)          +23.3
                setup c->a    +133.5                    +103.5                     +11.1
                setup a->c    +121.2                     +91.2                     +73.3
   256    hold  c->a     +19.7                          -10.3 (36 failing)          +0.8
   keys         hold  a->c     +14.4                    -15.6 (5 failing)          +19.4
                setup c->a    +172.8                    +142.8                     +28.0
                setup a->c    +123.7                     +93.7                     +61.7

(ps.) Release 2.2's layouts fail hold under the range on 39, 40 and 41 crossing ends, among them the
AXI read data (``s_axi_rdata``) and the core reset's capture in the AXI domain (``core_held``). The
layouts therefore had to change. Built again with the mended constraints, the flow repairs those ends;
the hold buffers that it adds on the core reset's path to ``core_held`` make that path one of the worst
setup ends (2.5:1 at 1.25 GHz: +25.5 ps in sign-off, beside an engine's hash at +22.9 ps; the worst end at
1.125 GHz and at 256 keys, run 072).

What was not run
----------------

The probes above and the working-tree sign-off items are not the sign-off of the parts; run 072 is.
The release 2.2 views were not taken from run 066's hand-off folder, which this machine no longer
holds: they were written again from the same commit and layout.
