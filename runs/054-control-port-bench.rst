The control port's unit bench
=============================

``tests/ctrl`` holds an early unit bench of the control port: the AXI4-Lite slave, the register file
and both resets, for two and three engines. It ran in neither CI nor ``make signoff`` and failed on
releases 1.1 and 1.2. Run 054 found why, corrected the bench, and made it a CI step
(``make ctrl-bench``). No RTL changed.

Causes
------

- Review R16 gave the AXI slave an input ``core_reset_next``, which the top drives from the core reset
  pin and the first reset stage. The bench was written before R16 and left the input open. In
  four-state simulation the slave's ``core_held`` register was then unknown, so the three readies were
  unknown from the first AXI cycle after the power-up resets ("control output unknown after reset" at
  9.424 ns), and every transfer timed out: 2,362 of 357,239 checks failed. Under Verilator, which
  ``tests/ctrl/run.sh`` used, the open input took a random value each seed. Seed 1 held the readies low
  for ever, and seeds 2 to 4 let them ignore the core reset, which passed.
- Driven as the top drives it, one check still failed: the core reset sweep expected an access to be
  performed in the first core cycle after the reset. Since R16 the readies are low through the AXI
  cycle that contains the core cycle after the reset's end, so the first access is performed 4 or 5
  core cycles after the first cycle out of reset (interface specification, section Core reset). No
  stimulus could meet the old check.

Fix
---

The bench drives ``core_reset_next`` as the top does, citing the interface specification's Core reset
section. The first-access check now takes the access whose handshake falls in the first AXI cycle with
both core cycles out of reset, and requires it to be answered OKAY and performed after the reset, seen
at both alignments of the reset with the AXI cycle. A new check holds the three readies low in every AXI
cycle whose first core cycle is in reset. Every other check is as before. ``run.sh`` and its file list
gave way to the make target, which runs the bench in the simulator for two and three engines, once from
unknown registers and then from random start states of the control port (seeds 1 to 3 at two engines,
4 at three).

Results
-------

=========================================================  ================================================
run                                                        result
=========================================================  ================================================
old bench, four states                                     2,362 of 357,239 checks fail
bench with ``core_reset_next`` driven, old first-access    every run fails 1 of 15,063 checks
check
``make ctrl-bench``, release 1.2's RTL                     CTRL BENCH PASS, all six runs
planted: a new ERROR bit lost to a clear in the same       FAIL (read of ERROR gives 0, expected 7)
cycle
planted: ``s_axi_arready`` ignores the core reset           FAIL, 475 failures (ready high in core reset)
planted: readies released one AXI cycle late               FAIL (first-cycle access, phase 01)
one design file left out of the target's list              FAIL, no result from any run
=========================================================  ================================================

The planted changes were made in copies of the RTL, never in ``rtl/``. The bench as it stood before the
fix passed the ungated read ready in its random-start runs, so the four-state runs stay beside them. CI
ran ``make ctrl-bench`` as one of its steps on commit acd16d6 (14 of 14 steps passed).
