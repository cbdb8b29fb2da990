Flow timing against sign-off
============================

On run 030's layout the flow's last report read +4.5 ps of setup at SS, and sign-off read +23.9 ps.
Both named the same worst path, from ``g_engine[2].u_engine.u_hash.word_index[1]`` to
``g_engine[2].u_engine.u_hash.word_q[63]``. The report already ran one corner and one mode a session,
so neither mixed corners nor a single SPEF read for several corners could explain it.

Run 031 timed run 030's ``final.odb`` twice in one script, the flow's own report setup in both, once with
the router's own extraction and once with sign-off's ``parasitics/SS.spef`` read in its place:

.. code-block:: text

   router's extraction   _089084_/Y (OR2x4)  cap 48.64 fF  delay 101.1 ps   worst slack max  4.48
   sign-off's SPEF       _089084_/Y (OR2x4)  cap 45.85 fF  delay  97.9 ps   worst slack max 23.79

With sign-off's parasitics the flow's timer gives sign-off's slack within 0.1 ps, so the SRAM derates,
the libraries and the constraints agree, and the whole gap comes from extraction. The router's own
extractor puts about 6% more capacitance on these nets than OpenROAD's, which sign-off runs on the DEF
with the kit's rules and the via resistances of the platform. Every cell of the path was 2 to 4 ps
slower, 19.3 ps in all.

Fix
---

The routed DEF is now extracted by OpenROAD with the via resistances that sign-off sets
(``flow/parasitics.tcl``), once after detailed routing and once on the final layout. The ECO stage reads
the first file at SS and FF (``read_spef -corner`` for each), and the final reports and the clock check
read the second. The router's own extraction is no longer used.

Run 032 (the next record) is the first layout built this way:

.. list-table::
   :header-rows: 1

   * - figure
     - flow's last report
     - sign-off
     - difference
   * - setup, func, SS (ps)
     - +22.8
     - +23.3
     - 0.5
   * - hold, func, FF (ps)
     - +13.3
     - +13.5
     - 0.2
