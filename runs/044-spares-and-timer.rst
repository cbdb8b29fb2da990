Release 1.2 development: spares, version ties, the flow timed as sign-off, and the ECO trial's method
=====================================================================================================

Run 044 built the first layouts of release 1.2 in the working tree, from the RTL with the version field
on tie cells, with the spare clusters fixed at the floorplan and with every layout stage timing each
input of a gate on its own. It decided the ECO margins, the scan pair of the ``axi_clk`` chain and how
the metal-only ECO stage routes and is judged. None of its layouts was released. Every timing figure
rests on the abstract SRAM models and is an estimate.

Shared gate inputs
------------------

The cell report now lists AND-OR cells with one net on two inputs. On the placed layout there are
7,374 such cells: 6,173 with the net twice in one group (AO32x1 with A2 and A3 joined, 3,035 of them)
and 2,041 with it in two groups. Synthesis makes them: its netlist holds 6,208 such cells, and the
polarity step's netlist the same count, so the record of run 042, which blamed the polarity step for
the two cells of the arc miss, was wrong on that point. In one group the gate acts as one with a
smaller group, but every such cell that the library holds is larger than the one placed (AO22x1 is
0.0146 um2 larger than AO32x1, OA222x2 than OA332x1; AO32x2 and AO22x1 are equal in area, at half the
drive), and synthesis chose the smaller cell. No cell was replaced: even the 3,690 whose simpler twin costs least (AO32x1, OA332x1 and AO332x1,
0.0146 um2 each) would add about 54 um2, against 74 um2 left under the cell area goal with the spares. The flow now times the shared inputs
as sign-off does (below).

Flow timer against OpenSTA
--------------------------

``make timer-correlation`` times every register data pin of the routed layout twice, from the same DEF
and SPEF: in the router's timer, with the hook that times each input on its own, and in OpenSTA.

.. code-block:: text

   first layout (ECO margins 1.5 ps hold, 10 ps setup)
   setup SS: 18943 register data pins, flow minus OpenSTA slack in ps
     flow more optimistic by at most +0.28 (u_line_buffer.u_data_lo.u_macro/wd_in[128])
     flow more pessimistic by at most -1.93 (u_page_table.g_entry[13].page_q[37]$_DFF_P_/D)
   hold FF: flow more optimistic by at most +0.28, more pessimistic by at most -0.67
   second layout (margins 0.5 ps hold, 1.5 ps setup, axi_clk chain fixed)
   setup SS: flow more optimistic by at most +1.16 (u_page_table.g_entry[12].page_q[10]$_DFF_P_/D)
   hold FF: flow more optimistic by at most +0.32 (u_page_table.g_entry[14].key_id_q[2]$_DFF_P_/D)

Release 1.1 measured up to 1.01 ps of hold on its layout (run 038), with the flow timing shared inputs
as switching together. The 1.16 ps of the second layout is on an input port path: the port's budget
counts from the register at the mean clock arrival, and the two timers picked registers a few ps apart
(``u_page_table.g_entry[1].page_q[19]`` in OpenSTA, one under ``u_sequencer`` in the flow). The ECO
round's margins became 0.5 ps of hold (covers 0.32 ps) and 1.5 ps of setup (covers 1.16 ps, and the
1.05 ps below), from 1.5 and 10 ps.

Scan pair of the axi_clk chain
------------------------------

On the first layout the ``axi_clk`` chain's flops sat east of a ``core_clk`` chain's, so the stitch
gave it scan pair 2, and the floorplan check failed (``axi_clk_chain 2, scan pair 1``). The stitch now
gives that chain pair 1 wherever its flops sit (review R26); the second layout has it there.

ECO trial method
----------------

The trial change (``eco/trial``) was made on the first layout three times.

.. list-table::
   :header-rows: 1

   * - edit
     - nets routed again, nets the router moved besides
     - worst change of setup at SS / hold at FF, at an end that had little slack
   * - the new flop's D from a spare NOR2 of the reset and the inverted event, every touched net's wire
       destroyed
     - 15, 0
     - -1.48 ps at ``page_q[5]`` (the reset net's added load), hold -1.58 ps at ``counter[96]/SI`` (the
       leaf clock net routed anew)
   * - the same, wires kept on nets that only gained pins
     - 15, 0
     - -1.48 ps, hold loss only at ends with 16 ps or more
   * - the new flop's D from the strobe's own D net through a spare buffer (the committed edit)
     - 12, 1 (``net4154``, a scan enable net beside the new wires)
     - -1.05 ps at ``page_q[5]`` (one more sink on the leaf clock), hold loss only at ends with 16 ps
       or more

The nets that the router moved were found by comparing the DEF's routing net by net. The 1.05 ps is
the cost of a new flop on a leaf clock and sets the setup margin above.

Sign-off judged the ECO's netlist in three ways:

- against the patched RTL's netlist after the layout's own polarity step: equiv failed with 978
  registers' next states differing, because that step turned 1,056 flops of the new netlist and the
  release stores 1,028 complemented, 991 of them in common;
- against the patched RTL's netlist with no polarity step: 2,515 registers differed;
- against the patched RTL's netlist with exactly the release's 1,028 flops turned, behind an inverter
  at D and on QN (``flow/eco_polarity.tcl``): equiv passed, 6 of 6 items, and the spare flop paired
  with ``stall_seen``.

``[frozen]`` could not start from the router's ``final.odb`` (``incompatible database schema revision
0.139 > 0.129`` in sign-off's OpenROAD), and starts from the release's ``final.def``: frozen passed
with ``base_layers``, ``pins``, ``pin_order`` and ``outline``.

Rehearsal of make signoff
-------------------------

``make signoff`` in the working tree on the second layout gave SIGNOFF PASS (28 passed): setup +11.3 ps
at SS, hold +0.6 ps at FF, power 43.70 mW, cell area 8,025.60 um2 with the spares. Run 045 repeats it
from a clean checkout.

Not run here: the release run and the hand-off, which follow run 045.
