Proofs for the surviving mutants 7 and 18
=========================================

The mutant check of sign-off left two survivors on the current RTL:

- 7: ``u_drain.rst_n`` stuck at 1 in the reset branch of ``line_done`` (``rtl/pzu_drain.sv``), so
  ``line_done`` takes the write handshake even while the drain is in reset.
- 18: ``u_pending_reset.rst_n_out`` stuck at 1, so the pending copy in ``u_key_pending`` is never
  reset and reloads from the table's valid bits in every cycle.

Both were thought to be invisible at the pins under the reset rules of the interface specification.
That was checked with a miter of the original and the mutated RTL for each one. Mutant 7 is proved
equivalent. Mutant 18 is not: it changes ``kre_busy`` in a cycle where ``kre_valid`` is low, which a
whole-top witness shows at the pins. Survivor 18 therefore stays open and needs a test.

Method
------

Each mutant is a one-line patch (``formal/mutants/mutant07.patch``, ``mutant18.patch``) applied to a
copy of ``rtl/``. ``formal/mutants/miter.tcl`` reads the top from both trees, keeps the instances of
the sub-assembly and cuts out every other top-level instance and every SRAM macro. The outputs of a
cut instance become free inputs, shared by both copies, and its inputs become compared outputs, so
equality there implies equality at the top pins. The RTL's own assertions are left out, as in the
mutant check.

.. list-table::
   :header-rows: 1

   * - mutant
     - sub-assembly
   * - 7
     - ``u_core_reset``, ``u_drain_reset``, ``u_drain``
   * - 18
     - ``u_core_reset``, ``u_page_table_reset``, ``u_page_table``, ``u_pending_reset``,
       ``u_key_pending``, ``u_chain_reset``, ``u_key_chain``, ``u_key_store_reset``, ``u_key_store``
       (macros cut)

The page table is part of the sub-assembly for 18 because the mutant's effect depends on the table
being cleared. With ``entry_valid`` free, the copies already differ during the first reset.

The environment (``formal/mutants/proof.sv``) holds these assumptions and no others:

- ``core_clk`` runs, and ``axi_clk`` is ``core_clk`` divided by 2 and phase-aligned (interface
  specification, introduction).
- Both copies start from the same all-zero state, as in the mutant check, so the reset pipeline starts
  low and the block starts in reset.
- ``core_rst_n`` is low at the first edge, and every low run lasts at least 8 core cycles before it is
  sampled high (interface specification, Resets). The check lowers this minimum where it says so.

Every other input, ``scan_en``, ``wr_ready`` and the AXI port included, is free in every step. The
clock gates keep their latch model (``clk2fflogic``), and outputs are compared in every half cycle.
The proofs run on ``abc scorr; pdr`` under SBY. Traces are replayed on z3, and the cover and the
witness run on smtbmc with z3.

Results
-------

``make mutant-proofs`` runs ``formal/mutants/run.sh``, which prints one line per check and fails on
any check that ends other than expected, an undecided or timed-out one included.

.. list-table::
   :header-rows: 1

   * - check
     - reset minimum
     - expected
     - result
     - time
   * - ``mutant07``
     - 8
     - equal
     - proved, PASS
     - 6 s
   * - ``mutant07_cover``, two resets and releases
     - 8
     - reached
     - reached in step 37, PASS
     - 7 s
   * - ``mutant07_reset2``
     - 2
     - equal
     - proved, PASS
     - 5 s
   * - ``mutant07_reset1``
     - 1
     - differ
     - ``line_done`` differs in step 13, PASS
     - 7 s
   * - ``mutant18``
     - 8
     - differ
     - ``kre_busy`` differs in step 33, PASS
     - 20 s
   * - ``mutant18_top``, whole top, functional mode, ``kre_busy`` only
     - 8
     - differ
     - ``kre_busy`` differs in step 29, PASS
     - 20 s
   * - ``mutant18_valid``, ``kre_busy`` compared only with ``kre_valid``
     - 8
     - equal
     - proved, PASS
     - 11 s
   * - ``pending_reset_low_valid``, the same net stuck at 0
     - 8
     - differ
     - ``err_install_pending`` differs in step 27, PASS
     - 14 s

The first whole run expected ``mutant18`` to be equal and ended with ``mutant proofs: 7 passed, 1
failed`` in 93 s. Once the difference was understood (below), the check was set to expect it, and the
target gave ``mutant proofs: 8 passed, 0 failed`` in 102 s. From the SBY logs of the first run:

.. code-block:: text

   mutant07        engine_0: Proved output 0 in frame 10.
   mutant07        summary: engine_0 (abc pdr) returned PASS
   mutant07_reset1 summary:   failed assertion ..._create_miter_equiv_5622 at  step 13
   mutant18        summary:   failed assertion ..._create_miter_equiv_5677 at  step 29
   mutant18_top    summary: engine_0 (smtbmc z3) returned FAIL
   mutant18_valid  summary: engine_0 (abc pdr) returned PASS

As a cross-check, plain ``abc pdr`` without ``scorr`` also proved ``mutant07`` (127 s) and
``mutant18_valid`` (466 s). These runs are not part of the make target.

Mutant 7
--------

``wr_valid`` is gated by the first reset stage, which falls one cycle before the drain's own stage.
So at every edge where the drain's reset would clear ``line_done``, the handshake is already 0. The
proof holds for a minimum reset of 2 cycles as well. With 1 cycle the miter finds the case it should
find. After a reset sampled low in cycle s only, the first stage is high again in s+2 while the drain's
stage is still low. A line presented then is accepted in s+2, and the original clears ``line_done``
in s+3 while the mutant reports the handshake to the page table and to LINES_WRITTEN.

Mutant 18
---------

The witness runs on the whole top with every unit and the macro models, with scan off, the AXI port
idle and the AXI reset following the core reset. It compares only ``kre_busy``:

- Cycles 0 to 7: ``core_rst_n`` low. It is high in cycles 8 and 9, so the domain leaves reset in
  cycle 10.
- Cycle 10 (s): ``core_rst_n`` low again, and a request for key 0 is accepted in the same cycle.
- Cycle 12 (s+2): a retire query for key 0 is at the west pins with ``krw_busy`` low.
- Cycle 13 (s+3): the table was cleared at the end of s+2, but the mutant's copy still holds the page,
  so ``query_pending`` is 1.
- Cycle 15 (s+5): ``kre_busy`` is 1 on the mutant and 0 on the original, with ``kre_valid`` low on both.

The chain drops the query correctly. Only its valid bit is reset, though, and
``middle_query_busy`` and ``kre_busy`` are registered without a reset or a valid qualifier. The stale
copy therefore reaches the pin as the busy bit of a dropped transfer. ``mutant18_valid`` proves that
this is the only effect. With ``kre_busy`` compared only while ``kre_valid`` is high, and every other
output in every step, the two designs are equal, ``install_pending`` included, because the key store
uses it only with an install. The same miter finds the difference when the pending reset is stuck at
0 instead.

Survivor 18 cannot be closed by a proof, and it stays a listed survivor of the mutant check (28 of 30
caught against a bar of 26). The mutant check counts an output in every cycle, valid or
not, but the interface specification does not define ``kre_busy`` while ``kre_valid`` is low, so the
testbench has no rule to check it against. One way out, not taken, is for the specification to define
``kre_busy`` in every cycle (the RTL gives ``krw_busy`` of the transfer three cycles earlier, ORed
with this instance's busy, where a query in cycle s+2 or later finds no page of the abandoned table),
and for the testbench to check it in every cycle.

Not checked
-----------

- Power-up states other than all zeros were not explored.
- The mutant check itself was not rerun, because neither the RTL nor the testbench changed.
- The run script was also seen to fail on bad inputs outside the target: with plain ``pdr`` and a
  20 s limit it printed ``FAIL mutant07: expected equal, got TIMEOUT after 24 s``, and with a patch
  whose context no longer matches it printed ``FAIL stale_patch: stale.patch does not apply``.
