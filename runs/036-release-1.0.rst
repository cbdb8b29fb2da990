Release 1.0
===========

Release 1.0 is the layout of run 035. It was built by ``make signoff`` in a clean clone of commit
91976d8 (SIGNOFF PASS, and every own check passed). The same clone was then moved forward to commit
3c290af, which adds the run's ``runs/signoff.csv`` and changes the landing checks' equivalence job only,
and there ``signoff run signoff/pzu.toml --release -j 8`` ran in 35 minutes, followed by
``make handoff``. Later commits change documents and run records only.

Release run
-----------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       6 of 6 items passed, 466 s
   PASS  record       17 of 17 items passed
   SIGNOFF PASS pzu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing is open: the project has no pending list. The six faults each plant one bad input for an own
check in a copy of the project and its build, and each check failed on it as it must:

.. list-table::
   :header-rows: 1

   * - fault
     - own check
     - bad input
   * - ``xcheck_bvalid_reset``
     - four-state check
     - the AXI write response valid loses its reset
   * - ``floorplan_rotated_sram``
     - floorplan and scan targets
     - a line-buffer SRAM turned upside down in the placed DEF
   * - ``clock_weak_root``
     - clock insertion and skew
     - the clock root given the weakest buffer
   * - ``scan_swapped_chain_order``
     - scan shift
     - two neighbouring flops of chain 3 swapped in the chain list
   * - ``arc_shifted_clock_to_output``
     - arc tolerance
     - the clock-to-output of ``kie_valid`` 25 ps late in the SS view
   * - ``abut_late_chain_setup``
     - abutted instances
     - the setup of ``kiw_valid`` 400 ps larger in the SS view

Own checks
----------

From run 035 on the same build (``runs/035-make-signoff.rst`` has the full lines):

.. code-block:: text

   XCHECK PASS: 12 control outputs known in 1412 core and 705 AXI cycles after reset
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

Handed-over views
-----------------

``make handoff`` built every view into ``build/views`` (nothing of it is committed). SHA-256 of each:

.. code-block:: text

   9adeac219850492cd53601a4586bd3a2b8185602d0c983722fbe3b87e0f02789  pzu.gds
   1635978918f057231405be82e47e64351a3a82b096eff03867e398b51d2ef297  pzu.lef
   b247ab197ceb705c5f49f4d2935b6436a1581dbecdd0b1db9d77adf94cd948f6  pzu_SS.lib
   a689ec62f7e3090a55b0ceced267bec56fa9a25f01e4777a191d656784b2bce2  pzu_TT.lib
   8320ba1791b479b399456f7c0bacc06ff201b296c53bef08ae54fa1b9940b2de  pzu_FF.lib
   45e7518d8134bc47127df7c90d0182d3f93ce4c1173014dfcc5c7617f0c18527  pzu.v
   e8ddcfbbf322ce3df7234a2f6cc4caa9a08f47ccf2d664ccd68d567e957b445e  pzu_SS.spef
   17b758fc1df693529d779876638875b7e212db01f1ae4a2269d56f11c95c9b0d  pzu_TT.spef
   ba2a9fea68072de0840bcdc374f47922a9d983e5a14055294c9647d5f3370dfa  pzu_FF.spef
   db337e8bde5bba36a5fda9f15954e1230e53069bb69427c3b188c8636891346d  pzu_func.sdc
   5e440b81196d40393abaef4693a1e42bd7d6dd5670b6e0a1ac7d8dc0966d24e3  pzu_shift.sdc

The three SPEF files hold the same parasitics (the kit has one set of extraction rules) and differ only
in their date line. The SRAMs are empty in the GDS, since the kit has no layout for them, and every timing
figure rests on their abstract, typical-only views, so it is an estimate.
