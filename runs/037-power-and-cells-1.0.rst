Power and cells of release 1.0
==============================

Release 1.1 starts from where release 1.0 spends its power and its cells. Only run 035's files
were read: the sign-off run's table of instance power (``power/instances.tsv``) and its
``report.json``, and the routed layout (``build/flow/final.def``). No flow stage or sign-off check
was run for this record. The two reports were made with ``make power-report`` and
``make cell-report`` (``scripts/cell_groups.py``), with ``FLOW_OUT`` and ``SIGNOFF_OUT`` pointed at a
saved copy of run 035's build tree.

Power is sign-off's own figure. It is the workload run (``test=workload``) in mode func at the TT
corner, on the routed netlist with extracted parasitics and the activity of the gate-level workload
simulation. The report takes the workload, mode and corner from the sign-off report and fails unless
the power script read the cell libraries of that same corner. Sign-off adds the fixed SRAM powers of
the specification (2.0 mW per 128x64, 3.5 mW per 64x256 and 0.8 mW per 64x28, so 18.6 mW for five,
two and two macros) to the sum of the instances. The report checks that the instances and these
fixed powers add up to the ``power_mw`` of the run within 0.01 mW, and fails on any instance of the
layout without a power row.

Groups
------

Each cell of the routed layout falls in one group, taken in this order:

- SRAM macros, by the macro masters of the sign-off configuration.
- Taps and fillers, by their LEF class, counted apart and left out of the placed cells.
- Flops, the cells with a clock pin, and clock gates, those whose output is a gated clock.
- Clock tree buffers, the buffers and inverters reached from the ports ``core_clk`` and ``axi_clk``
  through buffers, inverters and the clock pins of clock gates.
- Hold buffers, the buffers that the repair step named ``hold*``.
- INVx1, every other INVx1 of any threshold voltage.
- Combinational logic, all the rest, other buffers included.

Power
-----

.. code-block:: text

   Power by group, workload test=workload, mode func, corner TT

   group                                       cells    mW
   SRAM macros, Liberty                            9  28.5
   SRAM macros, specification powers (fixed)       9  18.6
   combinational logic                        34,280  11.6
   flops                                       8,989   6.1
   clock tree buffers                            424   3.8
   INVx1                                       9,980   2.0
   clock gates                                   834   1.4
   hold buffers                                3,599   0.2
   total                                              72.2

   placed cells 58,106 (without taps, fillers and SRAM macros)
   sign-off power_mw 72.168, sum of the groups 72.168

The SRAMs take 47.1 mW of the 72.2 mW. Their Liberty part is 27.3 mW of internal power, 1.2 mW of
leakage and under 0.1 mW of switching power, summed from the same table.

Cells
-----

.. code-block:: text

   group                  cells  area um2
   SRAM macros                9
   combinational logic   34,280  4,108.02
   flops                  8,989  3,299.00
   clock tree buffers       424     69.53
   INVx1                  9,980    436.53
   clock gates              834    252.39
   hold buffers           3,599    280.48
   placed cells          58,106  8,445.95
   taps                   3,336     97.28
   fillers              289,248  8,161.69

   cell_count FAIL: 58106 placed cells, limit 52000

The placed-cell count and the standard-cell area equal sign-off's ``placed_cells`` and
``cell_area_um2`` of run 035. The count is 6,106 cells over the specification's estimate of 52,000,
which is a target of release 1.1.

Of the combinational group, 3,022 cells (307.49 um2) are buffers outside the clock tree and the hold
repair. Every scan flop of the library has only a QN output, and 4,552 inverters sit directly on a
flop's QN:

.. code-block:: text

   type                cells
   all                 4,552
   INVx1               4,407
   INVx1_ASAP7_75t_L   4,381
   INVx2_ASAP7_75t_L      89
   INVx2_ASAP7_75t_SL     28
   INVx1_ASAP7_75t_SL     25
   INVx3_ASAP7_75t_L      13

The hold buffers are split by what their output drives. A buffer with loads of several kinds is
counted once, under the first of the four rows that applies, while the second column counts the load
pins themselves:

.. code-block:: text

   load                 buffers  load pins
   scan input (SI)        1,914      1,914
   another hold buffer      755        756
   D pin                    606        866
   other                    324        373

The figures of 1,914 scan inputs, 756 hold buffers and 866 D pins quoted for release 1.0 are load
pins. By buffers, 606 drive D pins, because several hold buffers each drive up to 16 flop D pins.
One hold buffer drives two others. The other loads are SRAM inputs (157 pins), logic (211) and
output ports (5).

Checks of the scripts
---------------------

Both reports were seen to fail on bad inputs, each with its own message and a non-zero exit:

- The power report, on a copy of the power table with one filler line removed, with one flop line
  removed, with one line's total replaced by a word, and with one SRAM's power raised by 1 mW (the
  sum then misses the run's 72.168 mW). It also failed on a copy of the power script whose cell
  libraries were of the SS corner.
- The cell check, at 52,000 on run 035's layout (above), and on a copy of that DEF with a second copy
  of every standard cell (116,212 placed cells, limit 60,000). At a limit of 60,000 the clean layout
  passes.
- Both, with a missing DEF or power table.

The planted fault ``cell_count_over_limit`` of the sign-off configuration makes the same doubled
DEF and expects ``cell_count FAIL``. It was not run through ``signoff run --release`` here. It can
only be caught once the routed design is within the limit, because the check must pass on a clean
copy first, so on release 1.0's layout that release run would report it as not caught.
