Hand-off views and their checks
===============================

The hand-off views were written from the routed two-engine layout in ``build/flow`` (``final.odb`` and
``final.def`` of 21:15, the same files throughout) by ``make views``, and checked by ``make views-check``.
The router writes the abstract LEF and one Liberty view a corner, each corner in a session of its own,
from the functional constraints read with ``::writing_views`` set, so that no driver stands at the clock
port. OpenROAD extracts the parasitics with the kit's rules and via resistances, as sign-off does. On an
earlier layout of the same day that file matched sign-off's own SS extraction byte for byte, apart from
its date.

Extraction
----------

The router's own extraction was tried first, on that earlier layout. With the same netlist and OpenSTA, it
placed the chain output later than OpenROAD's extraction did, and moved the clock tree as well:

.. list-table::
   :header-rows: 1

   * - extraction
     - kie_valid arrival, SS (ps)
     - latest register clock pin, SS (ps)
   * - OpenROAD, as in sign-off
     - 615.5
     - 288.6
   * - the router
     - 630.6
     - 285.4

A 15 ps (2.4%) shift on one arc would take most of the arc tolerance before the view itself is judged, so
the views, the hand-off SPEF and both checks rest on OpenROAD's extraction.

Arc check
---------

``scripts/arc_check.tcl`` times each corner twice in OpenSTA under the same constraints: the routed netlist
with the SPEF, and the Liberty view under a top with the block's ports. For every data input it takes the
setup and hold figure against each capturing clock (data delay, less the capture latency, plus the
register's check), for every output the earliest and latest clock-to-output delay, and for each clock the
insertion. It does so at two input slews, 0 and 40 ps, on all inputs including the clocks.
``scripts/arc_check.py`` pairs the two tables and fails on any arc over max(10 ps, 3%), or on an arc found
on one side only.

The views carry the 5% derates in their setup and hold figures, but not in their clock-to-output delays or
their insertion. The timer applies the constraints' derates to those delays, so the model side keeps the
derates. The chip's timing must derate the block's instances in the same way.

.. list-table::
   :header-rows: 1

   * - corner
     - arcs (each at 2 slews)
     - worst error (ps)
     - median error (ps)
     - worst arc
   * - SS
     - 3944
     - +5.35
     - 0.25
     - hold, s_axi_awvalid fall
   * - TT
     - 3944
     - +3.44
     - 0.09
     - hold, s_axi_awvalid fall
   * - FF
     - 3944
     - +2.58
     - 0.10
     - hold, s_axi_arvalid fall

Every hold figure over 1 ps errs on the pessimistic side (the view asks for more hold than the netlist
needs). The clock-to-output delays agree within 1.2 ps, and setup within 0.6 ps.

Abutted instances
-----------------

``scripts/abut_check.tcl`` builds a pair of instances with the west instance's ``kie_`` and ``kre_`` outputs on the
east instance's ``kiw_`` and ``krw_`` inputs, both clock ports on one ideal clock, and reports the worst path through
each of the 84 chain bits at the east instance's pins. The pair is timed from the views and flat (both
netlists, ``read_spef -path`` for each instance).

.. list-table::
   :header-rows: 1

   * - check
     - from the views (ps)
     - flat (ps)
     - views less flat, per bit (ps)
   * - setup at SS
     - 311.19
     - 313.61
     - -6.19 to -2.15
   * - hold at FF
     - 128.80
     - 126.98
     - +0.32 to +2.02

The views are up to 2 ps optimistic for hold on the chains, against a slack of 127 ps.

Failing inputs
--------------

Each check was run once on a bad input. The SS view with the late rising clock-to-output table of
kie_valid scaled by 1.2:

.. code-block:: text

   arc_check SS FAIL: 3944 arcs at input slews of 0, 40 ps, worst +130.12 ps (output_late kie_valid rise
   at 40 ps), median 0.25 ps; 2 over the limit, 0 missing in the view, 0 not in the netlist
     0.0 output_late kie_valid core_clk rise: netlist 634.52 view 762.34 error +127.82 limit 19.04 ps

The good views with the limit tightened to 2 ps (``make arc-check ARC_LIMIT_PS=2 ARC_LIMIT_PCT=0``)
failed at every corner, 12 arcs each, and the abutted check with a slack limit of 320 ps failed too:

.. code-block:: text

   make: *** [tools/views.mk:79: build/views/arcs_SS.pass] Error 1
   abut_check model SS setup FAIL: worst slack 311.19 ps (u_east/kiw_data[20]), limit 320 ps

With the scaled view in the pair, the slack through kiw_valid fell from 318.76 to 205.70 ps, so the pair
reads the view's own arcs.

Not checked
-----------

- The views' minimum period and minimum pulse width on the clock pins are not compared.
- Only the functional mode has views. Scan shift through the chains of abutted instances is not timed.
- The abutted check judges only the paths between the two instances, at SS for setup and FF for hold.
- The SRAMs have a typical view only, so every figure here that passes through them is an estimate.

Hand-off by make on the run 030 layout
--------------------------------------

``make handoff`` now builds every hand-off file, and the views carry no derate. They were built into an empty folder from the routed layout of run 030 (``final.odb`` and ``final.def`` of
25 December 22:49, ``final.gds`` of 22:50), with ``FLOW_OUT`` as the only input. The views read the
layout's files and never start the layout flow: before this change, make would have rebuilt the whole
layout wherever a script in the checkout was newer than the routed files.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``pzu.gds``, ``pzu.v``
     - the routed layout and netlist, as the flow wrote them
   * - ``pzu.lef``
     - the abstract
   * - ``pzu_SS.lib``, ``pzu_TT.lib``, ``pzu_FF.lib``
     - the timing views, each written in a session of its own
   * - ``pzu_SS.spef``, ``pzu_TT.spef``, ``pzu_FF.spef``
     - the parasitics at each of sign-off's extraction corners
   * - ``pzu_func.sdc``, ``pzu_shift.sdc``
     - the constraints of each mode, one file each

Sign-off extracts SS, TT and FF with the kit's one set of rules, so its three SPEF files are the same. The
hand-off build extracts once and writes one file a corner. Apart from the date line, each equals sign-off's byte for byte.

The SDC of each mode is written by ``flow/views_sdc.tcl``. It reads the committed constraints of the mode
in OpenSTA as sign-off does, with the tree built and SS, TT and FF loaded together. The files that the
mode reads are copied in, and the sign-off command's SDC procedures are left out. Each port budget then counts from the
register that those procedures chose for all three corners at once:

.. code-block:: text

   views_sdc func: core_clk counts from u_key_pending.pending_key_id[31]$_DFF_P_/CLK
   views_sdc func: axi_clk counts from u_ctrl.u_axi.read_address[8]$_DFFE_PP_/CLK
   views_sdc shift: core_clk counts from g_engine[2].u_engine.pair_valid$_DFFE_PP_/CLK
   views_sdc shift: axi_clk counts from u_ctrl.u_axi.read_address[8]$_DFFE_PP_/CLK

``make sdc-check`` reads each delivered file alone against the delivered netlist and the three SPEF files.
It fails on any warning after the kit's libraries are read, and on any difference between the constraints
that the timer then holds and those it holds after the committed files:

.. code-block:: text

   sdc_check func PASS: 2 clocks, 3102 lines of constraints, the same as the committed files give
   sdc_check shift PASS: 2 clocks, 3102 lines of constraints, the same as the committed files give

Timed once by hand at SS and at FF, the delivered functional file gave sign-off's slack. Only setup at
FF moved, by 0.3 ps. Sign-off picks its reference register at each corner alone, and the delivered file
has one register for all three:

.. list-table::
   :header-rows: 1

   * - func
     - delivered SDC (ps)
     - sign-off (ps)
   * - setup, SS
     - +23.91
     - +23.91
   * - hold, SS
     - +25.86
     - +25.86
   * - setup, FF
     - +256.37
     - +256.03
   * - hold, FF
     - +6.47
     - +6.47

One derate rule
---------------

The views of run 030 carried the 5% derate in their setup and hold arcs only. The router leaves it out of
the clock-to-output and insertion arcs, so a chip that derates the instance counted it once on some arcs
and never or twice on others, depending on how it set its own derate. Every arc is now written without the
block's derate: the Liberty session reports the slack with the derates, as sign-off reads it, then
removes them and writes the view. The chip derates each instance once with its own figures, as any cell,
and needs no exception for the block. The rule is stated in the integration notes, section "Timing views".
At SS the first entry of the ``kiw_valid`` tables moved as follows:

.. list-table::
   :header-rows: 1

   * - arc of kiw_valid, SS
     - with derate in the checks (ps)
     - without derate (ps)
   * - setup, data rising
     - -119.42
     - -138.36
   * - hold, data rising
     - 184.76
     - 165.39
   * - clock-to-output and insertion
     - unchanged
     - unchanged

The arc check now reads the constraints without derates on both sides, so every arc is compared as the
view holds it. All three corners pass, each with 3944 arcs at input slews of 0 and 40 ps. The reports
are ``arcs_SS.rpt``, ``arcs_TT.rpt`` and ``arcs_FF.rpt`` in the views folder. Their worst arcs:

.. code-block:: text

   Arc check at SS
     slew kind            port                clock     edge     netlist      view    error   limit
        0 hold            s_axi_arvalid       axi_clk   fall      205.68    211.25     5.57   10.00
        0 hold            req_valid           core_clk  rise      181.06    186.51     5.45   10.00
        0 output_late     kie_data[28]        core_clk  fall      596.95    598.19     1.24   17.91
       40 setup           s_axi_wvalid        axi_clk   fall     -102.59   -102.17     0.42   10.00
   Arc check at TT
     slew kind            port                clock     edge     netlist      view    error   limit
        0 hold            s_axi_arvalid       axi_clk   fall      155.82    159.41     3.59   10.00
        0 hold            req_valid           core_clk  rise      143.94    147.52     3.58   10.00
        0 output_late     kie_data[56]        core_clk  fall      429.84    430.48     0.64   12.90
        0 setup           s_axi_wvalid        axi_clk   fall      -85.71    -85.49     0.22   10.00
   Arc check at FF
     slew kind            port                clock     edge     netlist      view    error   limit
        0 hold            req_valid           core_clk  rise      121.90    124.67     2.77   10.00
        0 hold            s_axi_arvalid       axi_clk   fall      129.46    132.21     2.75   10.00
        0 output_late     kie_data[53]        core_clk  rise      342.98    343.57     0.60   10.29
       40 setup           s_axi_wvalid        axi_clk   fall      -72.46    -72.29     0.17   10.00

.. list-table::
   :header-rows: 1

   * - corner
     - worst error, run 030 views (ps)
     - worst error, views without derate (ps)
     - median error (ps)
     - worst setup / clock-to-output error (ps)
   * - SS
     - 5.30
     - 5.57
     - 0.23
     - 0.42 / 1.24
   * - TT
     - 3.42
     - 3.59
     - 0.08
     - 0.22 / 0.64
   * - FF
     - 2.64
     - 2.77
     - 0.14
     - 0.17 / 0.60

Abutted instances without derates in the views
----------------------------------------------

The pair reads the block's constraints, whose 5% derate stands for the chip's own: from the views it falls
once on each instance's arcs, and flat on every cell and net inside the two instances. Both chains meet
from the views and flat:

.. list-table::
   :header-rows: 1

   * - check
     - from the views (ps)
     - flat (ps)
     - views less flat, worst bit (ps)
     - views less flat, per bit (ps)
   * - setup at SS
     - 282.77
     - 264.98
     - +17.79
     - +13.88 to +18.11
   * - hold at FF
     - 139.50
     - 127.16
     - +12.34
     - +12.11 to +13.53

The worst bit is ``kiw_data[27]`` for setup and ``krw_key_id[2]`` for hold, both ways. With the derate in
the checks (run 030's own checks) the views read 262.67 and 127.66 ps, within 2.3 ps of flat. The views
are now optimistic by 12 to 18 ps, because a derate on the instance does not reach inside its setup and
hold arcs: the capture clock's own variation inside the block, about 5% of its insertion, is lost there.
The integration notes give this margin to the chip.

Failing inputs of the new checks
--------------------------------

- A delivered SDC with one port pattern that matches nothing (``kxe_*`` added to a ``set_load``):

  .. code-block:: text

     sdc_check func FAIL: 1 warning lines after the libraries, in .../sdc/func_check.log
     Warning 366: pzu_func.sdc line 28, port 'kxe_*' not found.

- A delivered SDC with the core_clk setup uncertainty changed from 27 to 26 ps, which reads without a
  warning:

  .. code-block:: text

     sdc_check func FAIL: the timer's constraints differ from those of the committed files
       committed: set_clock_uncertainty -setup 27.000000 core_clk
       delivered: set_clock_uncertainty -setup 26.000000 core_clk

- A delivered SDC that sources the sign-off command's SDC procedures again:

  .. code-block:: text

     Error: sdc_check.tcl, 22 .../pzu_func.sdc reads another file: source /opt/signoff/sdc.tcl

- The run 030 view at SS, with the derate in its checks, against the same netlist tables:

  .. code-block:: text

     arc_check SS FAIL: 3944 arcs at input slews of 0, 40 ps, worst +29.06 ps (setup req_valid fall at
     40 ps), median 0.48 ps; 1816 over the limit, 0 missing in the view, 0 not in the netlist

- The pair from the views with a slack limit of 300 ps:

  .. code-block:: text

     abut_check model SS setup FAIL: worst slack 282.77 ps (u_east/kiw_data[27]), limit 300 ps

Not checked on this layout
--------------------------

- ``make sdc-check`` reads the files but does not time the design. Timed, the functional file gives one
  warning, ``STA-1062 generated clock axi_clk source pin axi_clk missing paths from master clock
  core_clk``, because the divider lies outside the block. Sign-off's own timing log shows the same line,
  and the shift file declares axi_clk the same way.
- Only the functional file was timed by hand, at SS and FF.
- The ``set_units`` line of the delivered files is read without a warning, but the comparison does not
  see it, since the timer does not write units back.
- The views' minimum period and pulse width, and scan shift through abutted instances, are still not
  compared or timed.
