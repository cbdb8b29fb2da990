Proofs for the surviving mutants 104, 105 and 108 of the 256-key derivative
=============================================================================

The mutant check of the derivative (``signoff/pzu_k256.toml``, run 061's build) left three survivors
in control logic, all in the engine's stall freeze (``rtl/pzu_engine.sv``):

- 104: ``last_valid`` of ``u_pzu.g_engine[1].u_engine`` stuck at 1 in ``first_step & last_valid``, in
  the logic of ``stall``.
- 105: ``last_kind == PAIR_HIGH`` inverted in ``stall_high`` of ``g_engine[1]``.
- 108: ``stall`` of ``u_pzu.g_engine[0].u_engine`` stuck at 0 in ``~stall``, so ``advance`` is always 1.

The check's own proof gave up on each of them after its time limit. All three are proved invisible at
the pins by ``make mutant-proofs``, on the derivative's top and on the 128-key top. No test can catch
them, so none was written. The bars of the mutant check (14 of 20 in control logic) are met with 17.

The target itself was broken before this run. On the current RTL it ended with ``mutant proofs: 0
passed, 8 failed`` in 1 s: the miter script had no model for the tie cells of the ID register, and the
patches for mutant 18 no longer applied after the key ID width became a parameter. Both were repaired,
and the eight checks of run 033 give the same verdicts again.

Why the mutants cannot reach a pin
----------------------------------

- 104: ``last_valid`` and ``last_kind`` are written together in step 19, from ``pair_valid`` and
  ``pair_kind``. ``pair_kind`` is ``PAIR_TWEAK`` whenever ``pair_valid`` is low, from reset and
  because ``next_kind`` is ``PAIR_TWEAK`` on the only branch where ``next_valid`` can be low. So with
  ``last_valid`` low, ``last_kind`` is ``PAIR_TWEAK`` and neither wait can be raised. This holds in
  every engine whatever its inputs.
- 105: the mutant freezes only at the end of a tweak or low pair with ``lo_valid`` or ``hi_valid``
  high. The latest write of an engine was set at least 18 cycles before that, and the line buffer
  grants engine writes by fixed priority with nothing that holds them back, so an engine waits at
  most one cycle for each engine ahead of it.
- 108: the mutant differs only if the original ever freezes. The low wait would need the previous
  line's hash still busy when the next line's low pair ends, in cycle 100 of the line's schedule in
  the specification, and that hash presents its MAC in cycle 80. Engine 0 has the first priority, so
  its writes are granted in the cycle they are presented.

Method
------

Each mutant is a patch of a copy of ``rtl/`` (``formal/mutants/mutant104.patch``, ``mutant105.patch``,
``mutant108.patch``). Each one adds the parameter ``MUTATED`` to ``pzu_engine`` and sets it only in the
engine that the mutant check mutated (``e == 1`` or ``e == 0``), so the other engines keep the RTL.

A plain miter of the original and the mutant over the engine sub-assembly did not end. With the whole
engines it had 17,918 latches and 240,460 AND nodes, and ``scorr`` alone ran past 10 minutes. With the
data registers cut (below) PDR was still undecided after 1,500 s, in frame 37, because both copies need
the timing invariant that keeps the freeze off. Each proof is therefore split into two checks:

- A site check proves on the original alone that the mutated freeze equals the RTL's own in every
  step from reset. ``formal/mutants/freeze_sites.sv`` is bound into ``pzu_engine`` and computes
  ``stall`` as each mutant does, and the check observes it in the mutated engine only.
- The check under that site builds the miter of the original and the patched copy with every register
  and every clock gate cut, so both copies take one step from the same free state. It proves equal
  outputs, next states and clock gate inputs in every state where the original's site agrees.

Together they give equality from reset: both copies start from the same state, the site agrees in every
reachable state of the original, and from such a state both take the same step. The check under the
site also ties the hand-written site to the patch. Paired with the wrong site it fails
(``wrong_site``).

The sub-assembly is ``u_core_reset``, the three ``g_engine[e]`` with their reset stages,
``u_line_buffer_reset`` and ``u_line_buffer``. Every other instance and the four SRAM macros are cut as
in run 033: their outputs become free inputs shared by both copies, and their inputs become compared
outputs. Two more cuts keep the proofs small, and both follow the same rule:

- Every register behind a clock gate. These hold only data and have no reset (interface specification,
  Resets: only control state is reset). The register's output is a shared free input, and its data
  and gated clock are compared.
- The 60 S-box instances, each cut like a top-level instance.

In a site check the cuts only widen what the original can do, so a site proved there holds in the whole
design. The cuts give the derivative's top and the 128-key top the same sub-assembly, because the engines
and the line buffer do not depend on the key count.

Environment
-----------

``formal/mutants/proof.sv`` is unchanged and holds these assumptions and no others:

- ``core_clk`` runs, and ``axi_clk`` is ``core_clk`` divided by 2 and phase-aligned (interface
  specification, introduction).
- Both copies start from the same all-zero state, as in the mutant check, so the reset pipeline starts
  low and the block starts in reset.
- ``core_rst_n`` is low at the first edge, and every low run lasts at least 8 core cycles (interface
  specification, Resets, minimum length).

``scan_en`` is not held low. The mutant check compares functional behaviour with ``scan_en`` at 0, and
the proofs hold for either value, since ``scan_en`` only opens clock gates of data registers. The
sequencer's command port, the drain's read request and every other input of the sub-assembly are free
in every step, which is wider than the sequencer's issue rule and any write back-pressure.

Results
-------

``make mutant-proofs`` gave ``mutant proofs: 26 passed, 0 failed`` in 852 s, all checks
single-threaded and one at a time. Every proof is decided by ``abc pdr`` within the 300 s limit of
SBY. The planted fault (``low_wait_inverted.patch``) inverts ``last_kind == PAIR_LOW`` in the low wait
of engine 1, which freezes that engine for good when its first high pair ends.

.. list-table::
   :header-rows: 1

   * - check
     - expected
     - 256 keys
     - 128 keys
   * - ``mutant104_site``
     - equal
     - proved, 43 s
     - proved, 33 s
   * - ``mutant105_site``
     - equal
     - proved, 8 s
     - proved, 6 s
   * - ``mutant108_site``
     - equal
     - proved, 77 s
     - proved, 97 s
   * - ``mutant104``, under its site
     - equal
     - proved, 13 s
     - proved, 14 s
   * - ``mutant105``, under its site
     - equal
     - proved, 15 s
     - proved, 15 s
   * - ``mutant108``, under its site
     - equal
     - proved, 14 s
     - proved, 14 s
   * - ``low_wait_inverted_site``, planted fault
     - differ
     - site differs in step 213, 109 s
     - site differs in step 227, 56 s
   * - ``low_wait_inverted``, planted fault, high data SRAM write enable
     - differ
     - ``we_in`` differs in step 149, 82 s
     - ``we_in`` differs in step 149, 114 s
   * - ``wrong_site``, mutant 105 under the site of 104
     - differ
     - next state differs in step 1, 11 s
     - next state differs in step 1, 16 s

From the run:

.. code-block:: text

   PASS mutant108_site_k256: site agrees in every step, proved in 77 s
   PASS mutant108_k256: outputs equal in every step, proved in 14 s
   PASS low_wait_inverted_k256: u_pzu.u_line_buffer.u_data_hi.u_macro.we_in differs in step 149, 82 s
   PASS wrong_site_k256: u_pzu.g_engine[1].u_engine.u_round.u_stage_gate.enable differs in step 1, 11 s
   mutant proofs: 26 passed, 0 failed

The planted fault reaches the high data SRAM of the line buffer, an output of the sub-assembly, in step
149 (about core cycle 75). PDR does not reach that depth on two copies within the limit, so this check
alone runs as a bounded search (``abc bmc3`` to 200 steps, trace by simulation), as does
``wrong_site``, whose trace the solver could not replay.

The first whole run with the new cuts passed 26 of 26 while ``mutant18_valid`` compared nothing of
``kre_busy``. A netlist cleanup added for the cuts had run for every check and removed the checker's
wire before it was exposed, and the exposure of an empty selection does not fail. The cleanup now runs
only with the cuts, and the miter fails when an observed wire, port or site is missing. That was seen
once on bad inputs: a site in ``g_engine[3]`` and a port pattern that matches nothing each gave ``FAIL
...: miter not built``. With the wire exposed, ``mutant18_valid`` is proved again.

Once, outside the target, the freeze was proved never to rise in each engine (``stall`` against 0 at
256 keys): engine 0 in 93 s, engine 1 in 95 s and engine 2 in 190 s. The coverage exclusion of the
freeze therefore rests on a proof for every engine.

.. list-table::
   :header-rows: 1

   * - ``make mutant-proofs``
     - before
     - after
   * - checks
     - 0 passed, 8 failed
     - 26 passed, 0 failed
   * - time
     - 1 s
     - 852 s
   * - survivors 104, 105, 108
     - open
     - proved invisible

Not checked
-----------

- The mutant check was not rerun. The RTL and the bench did not change, so it still lists the three as
  survivors. Its own proof gives up after about a minute.
- Power-up states other than all zeros were not explored.
- The direct miters of the three mutants (original against patch, outputs compared from reset) were
  never decided and are not part of the target.
- The site checks of mutant 108 took 77 to 156 s in the runs of this record against the 300 s limit of SBY,
  while the machine ran other jobs. A slower machine may need a higher limit, and a time-out counts as
  a failure.
