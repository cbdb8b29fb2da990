Release 2.3: release runs and hand-off
======================================

Run 073 releases commit c00c397 on run 072's build (the clean clone of that commit, with the lock beside
it). Every timing, clock, power and IR figure rests on the abstract SRAM models and is an estimate.

Release runs
------------

``signoff run --release signoff/NAME.toml -j 6`` for each configuration, two side by side (pzu_k256 with
pzu_1g25, then pzu_narrow with pzu), each after make signoff's own output folder had been copied aside:

.. code-block:: text

   SIGNOFF PASS pzu_1g25: 30 passed; not applicable: frozen, antenna, rebuilt, levels      2,111 s
   SIGNOFF PASS pzu_k256: 30 passed; not applicable: frozen, antenna, rebuilt, levels      2,247 s
   SIGNOFF PASS pzu_narrow: 30 passed; not applicable: frozen, antenna, rebuilt, levels    2,009 s
   SIGNOFF PASS pzu: 30 passed; not applicable: frozen, antenna, rebuilt, levels           1,999 s
   each: lock 3 of 3, faults 9 of 9 (every own check fails on its planted bad input), record 17 of 17

The layouts were unchanged by the planted faults (``final.def`` 4e3e0d43f4cfd97b, 15e8e9e00ad8c4c8,
62c4e674796a9325 after the runs).

Hand-off
--------

``make handoff`` (exit 0) wrote ``build/views``, ``build/views_narrow`` and ``build/views_k256``:
GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, one SDC a part and mode, and the spare listing. The
SHA-256 of all 74 files were taken; among them:

.. code-block:: text

   views/pzu.lef              8e987b73a5c79b25   views/pzu_SS.lib            8c413a27fbba3256
   views/pzu.gds              4d0daa1fd2bf34b2   views/pzu_1g25_func.sdc     2bb6193722d04b68
   views/pzu_func.sdc         81a134737773bae6
   views_narrow/pzu.lef       22c0a5b9b57e11ee   views_narrow/pzu_SS.lib     4d6fe2ec91807694
   views_narrow/pzu.gds       6c38172e86b8dd3d   views_narrow/pzu_1g25_func.sdc 1df3f82b254a6abf
   views_k256/pzu_k256.lef    980f6eb8616c0226   views_k256/pzu_k256_SS.lib  c51166afd9767206
   views_k256/pzu_k256.gds    4006f52012865171   views_k256/pzu_k256_func.sdc 132e22708984d051

What the chip receives that is new:

- Pin ``scan_en`` carries a setup_rising and a hold_rising group to each clock in every Liberty view;
  release 2.2's views, written again from 1a6aa1d on its layout, carry none (run 071).
- Each delivered SDC sets the inter-clock uncertainty of the 30 ps arrival range of ``axi_clk``, and the
  shift SDCs have no case analysis; the hand-off SDC check passed in both modes of every part.
- Every LEF keeps the outline and all pins of the layout it replaces: SIZE 240.948 BY 96.39 with 1,027
  pins, 192.24 BY 120.15 with 1,027, and 257.634 BY 103.14 with 1,032, each PIN entry (direction, use,
  layer, rectangles) equal to that of the LEF written from 1a6aa1d on run 056's 128-key layouts and on
  the derivative's run 069 layout, which run 069 found equal to release 2.2's. Release 2.2's handed-off
  files themselves are not on this machine, so they were not compared.

What was not run
----------------

The views' Liberty and SPEF differ from release 2.2's, since every layout changed; only the LEF outline
and pins were compared.
