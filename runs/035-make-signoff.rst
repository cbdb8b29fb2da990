One make signoff from a clean checkout
======================================

Run 035 is ``make signoff`` in a fresh clone of commit 91976d8, as one command, on an otherwise quiet
machine (79 minutes). It synthesized the RTL, ran every layout stage with the ECO round to GDS, ran
``signoff run signoff/pzu.toml -j 8 --record``, and then the own checks. The layout is the same as run
032's, file for file (the final DEFs compare equal), because nothing that the layout reads changed
between the two commits and every stage runs on pinned thread counts.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pzu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is the file that this run wrote. Mutants: 28 of 30 caught over all modules and 20
of 20 in control logic; the two survivors are the drain's ``line_done`` reset (proved invisible under
the minimum reset, run 033) and the pending copy's reset (seen only on ``kre_busy`` while ``kre_valid``
is low, run 033).

Own checks
----------

.. code-block:: text

   XCHECK PASS: 12 control outputs known in 1412 core and 705 AXI cycles after reset
   ok   outline_um                         240.948 x 96.390  frozen 240.948 x 96.390
   ok   utilization_pct                    52.91  target 53 +/- 1
   ok   chip_straps_repeat_M9              pitch 20.079 um
   clock func  SS core_clk  insertion    327.7 ps  limit 350  ok
   clock func  SS core_clk  skew          42.7 ps  limit 80  ok
   SCAN SHIFT PASS: 16 chains, 8989 flops, 8330 cycles, 124307 scan_out bits and 116857 flop states checked
   sdc_check func PASS: 2 clocks, 3102 lines of constraints, the same as the committed files give
   sdc_check shift PASS: 2 clocks, 3102 lines of constraints, the same as the committed files give
   arc_check SS PASS: 3948 arcs at input slews of 0, 40 ps, worst +9.68 ps (hold s_axi_awvalid rise at 40 ps), median 0.27 ps
   arc_check TT PASS: 3948 arcs at input slews of 0, 40 ps, worst +7.29 ps (hold s_axi_awvalid rise at 0 ps), median 0.07 ps
   arc_check FF PASS: 3948 arcs at input slews of 0, 40 ps, worst +5.89 ps (hold s_axi_awvalid rise at 0 ps), median 0.19 ps
   abut_check model SS setup PASS: 84 chain bits, worst slack 287.84 ps (u_east/kiw_key_id[1])
   abut_check model FF hold PASS: 84 chain bits, worst slack 147.43 ps (u_east/krw_key_id[6])
   abut_check netlist SS setup PASS: 84 chain bits, worst slack 270.06 ps (u_east/kiw_key_id[1])
   abut_check netlist FF hold PASS: 84 chain bits, worst slack 134.50 ps (u_east/krw_key_id[6])
   5 passed, 0 failed

The worst arcs at SS are the hold figures of two AXI inputs, where the view asks for 9.7 ps more hold
than the netlist needs, against a limit of 10 ps. Every other kind of arc is within 1.3 ps:

.. code-block:: text

   kind               arcs   worst ps  median ps
   hold                912       9.68       0.03
   insertion_early       8       0.06       0.02
   insertion_late        8       0.04       0.01
   output_early       3028       0.50       0.15
   output_late       3028       1.22       0.56
   setup               912       0.32       0.02

     slew kind   port           clock    edge  netlist     view  error  limit
       40 hold   s_axi_awvalid  axi_clk  rise   184.69   194.36   9.68  10.00
        0 hold   s_axi_awvalid  axi_clk  rise   188.52   198.19   9.67  10.00
       40 hold   s_axi_wvalid   axi_clk  rise   171.43   180.47   9.04  10.00

On run 030's layout the same inputs were the worst at 5.6 ps. The ECO round's hold buffers on the AXI
inputs lengthen those paths, and the error grew with them. It is a pessimistic error (the chip would
add hold buffers it does not need), but it leaves little room, and is listed as open. The two abutted
instances read 17.8 ps more setup slack and 12.9 ps more hold slack from the views than flat, as the
derate rule of the views leads one to expect (integration notes, Timing views).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 030
     - run 035
   * - setup, func, SS (ps)
     - +23.9 (flow's report +4.5)
     - +23.3 (flow's report +22.8)
   * - hold, FF (ps)
     - +6.5
     - +13.5
   * - static drop, worst rail
     - 1.62% (VSS)
     - 1.74% (VSS)
   * - core_clk insertion / skew, SS, clock check (ps)
     - 318.4 / 37.7
     - 327.7 / 42.7
   * - placed cells
     - 56,366
     - 58,106
   * - M9 straps repeat at the die width
     - no (21.6 um)
     - yes (20.079 um)
   * - worst arc error SS / TT / FF (ps)
     - 5.30 / 3.42 / 2.64 (old derate rule)
     - 9.68 / 7.29 / 5.89 (no derate in any arc)
   * - abutted pair, setup SS / hold FF, views (ps)
     - +262.7 / +127.7
     - +287.8 / +147.4
   * - abutted pair, setup SS / hold FF, flat (ps)
     - +265.0 / +127.2
     - +270.1 / +134.5

Not run here: the release faults (``signoff run --release``, a separate run on this build), the Murphi
models and the mutant proofs (outside ``make signoff``). The landing checks' equivalence of the placed
netlist gave no answer on this commit and was mended afterwards in the make include (stages as hints),
which changes nothing that ``make signoff`` builds.
