Router markers routed again
===========================

Run 069 mends the flow after run 068, in which sign-off's routing check failed the derivative's data-flow
layout on three Lef58EolKeepOut markers on M6 (nets ``_010001_`` and ``_010016_`` at the high data
SRAM's west pin edge, x = 175.17 um, y = 65.92 to 65.95 um). The router had reported them as two markers
after detailed routing, after the ECO round and in the final check, and the flow had printed the count
and gone on. Every timing, clock, power and IR figure rests on the abstract SRAM models and is an
estimate.

Change
------

``flow/reroute.tcl`` reads the router's marker report, takes away the wires of every net that a marker
names and routes those nets again (incremental global route, then detailed route), for three rounds at
most, and returns the markers left. The route stage (``flow/route.tcl``), the ECO round
(``flow/eco.tcl``) and the metal-only ECO stage (``flow/eco_metal.tcl``, where the nets count among the
touched nets) call it after their detailed route, and the final stage (``flow/final.tcl``) stops with an
error if its router check leaves any marker.

- The final stage, run on the ECO round's database of run 067's attempt a11 (the layout of run 068),
  stops: "the routed design keeps 2 router markers".
- Rebuilt from the route stage in the working tree, the derivative's route stage needed one round ("2
  nets named by router markers, 0 markers left"), the ECO round and the final check found none, and the
  flow ended with exit 0. Its netlist is run 068's byte for byte (``final.v`` f8b5811a5a14656c); the
  routing changed (``final.def`` 6bff3dbde8b1c051, ``final.odb`` 4249ab9f6146c600).
- The 128-key layouts, rebuilt from the route stage with the same scripts, had no marker and are run
  056's file for file (``final.def`` b07f66c8d0308aca and 17bc1f0453aaf4cc, ``final.v`` acc35623ea237a45
  and 9f575a901b715d47, ``final.odb`` 4c017ea1bdc37463 and e50c9c74859ee71f).
- A metal-only ECO layout on run 068's database needed two rounds to clear the same markers (run 068).

Check of the mended derivative
------------------------------

The flow's reports give +42.6 ps of setup at SS and +0.9 ps of hold at FF at 1.25 GHz, and the clock
check 323.6 ps of insertion and 45.8 ps of skew with the SRAM pins at SS, as before the change.
``signoff run signoff/pzu_k256.toml --only routing,drc,slack,electrical,clocks,power,ir,parasitics
--out build/signoff/k256_fix_check -j 6`` in the working tree:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  parasitics    3 of 3 items passed
   PASS  slack        36 of 36 items passed   setup +43.785 ps (func SS), hold +0.732 ps
   PASS  routing       5 of 5 items passed    0 rule violations, 0 opens, 0 shorts
   PASS  power         4 of 4 items passed    59.661 mW at TT with the workload
   PASS  clocks       16 of 16 items passed
   PASS  drc           3 of 3 items passed
   PASS  ir            2 of 2 items passed    1.0563% on VDD at clock_tap_01, 0.62686% on VSS
   SIGNOFF PARTIAL pzu_k256 (not signed off): 8 passed (1,751 s)

The mended layout keeps run 068's figures but for the routed wire (577,867 um, 12 um more). CI
(``.ci/run``, CI=true, empty HOME) passed 28 of 28 steps in a fresh clone of 34176d2 (1,238 s), as it
had on 9773f0b (1,203 s).

The abstract LEF of the mended derivative, written by the views' LEF step into a scratch folder, keeps
release 2.2's outline and every pin: SIZE 257.634 BY 103.14 in both, and all 1,032 PIN entries (layer,
rectangles, direction, use) equal to those of release 2.2's ``build/views_k256/pzu_k256.lef`` (run 066).

What was not run
----------------

The whole sign-off of the mended layout from a clean checkout (``make signoff``), the release runs of the
four parts, and ``make handoff`` (the other views and their checksums). The metal-only ECO trial on the
mended layout is run 070. Release 2.3 needs all of them on one commit.
