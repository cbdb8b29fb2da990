What the hold margins must cover
================================

Release 1.0 repaired hold with 5 ps in hand before routing and 12 ps in the ECO round, on top of the
8 ps hold uncertainty of the constraints. The 12 ps rested on a note that flat timing of abutted
instances reads hold inside a block 4 to 6 ps worse than the block alone, which had never been measured
on this design. Its ECO round found 265 endpoints under 12 ps and added 1,313 hold buffers, although
every endpoint already met hold by 7.06 ps. Run 038 measures the three figures on run 035's files
(read only) and sets the margins from them.

Flow against sign-off
---------------------

The flow's extraction of the final DEF equals sign-off's FF parasitics, byte for byte but for the date.
Sign-off writes a hold slack for each endpoint, so all 20,534 were compared at FF.

.. code-block:: text

                                             func FF          shift FF
   sign-off worst hold                       +13.466 ps       +13.466 ps
   flow worst hold (final_*_FF.rpt)          +13.315 ps       +13.315 ps
   flow - sign-off, 3,118 ends under 20 ps   -0.20 .. +0.32   the same
   flow - sign-off, all register ends        max +1.01        the same

Pre-route estimate against the routed design
--------------------------------------------

Hold slack of the routed design (9_route.spef) less that of the estimate, at FF, over endpoints whose
estimate was under 20 ps:

.. code-block:: text

   estimate                         ends    min     5th pct  median
   placement (7_repair)             5,537   -7.99   -1.10    +0.15
   global routes (8_grt)            4,053   -7.35   -1.88    -0.32

On global routes the east half of the clock H reads late at FF (clock_h_10 122.2 ps and clock_h_11
123.3 ps, against 109.7 and 109.9 ps once routed), about 9 ps of east-west skew that the routed design
does not have. Global routing alone took the worst hold of 7_repair's netlist from +5.67 to -10.54 ps,
and that stage's repair added 1,044 hold buffers in run 035.

Abutted pair
------------

Two instances timed flat at FF (the set-up of the abutment check) against one instance alone, with the
same constraints: the worst register-to-register hold inside the block is +13.870 ps in both, at the
same endpoint, and over 18,578 matched endpoints the pair differs from the single instance by 0.000 ps
in the median and at most +0.182 ps. Each instance keeps its own tree, and the common clock path
correction removes the rest, so abutment costs the block no hold.

Margins
-------

.. code-block:: text

   setting                   1.0     1.1      resting on
   before routing            5 ps    2 ps     5th percentile of routed - placement estimate (1.10 ps)
   hold repair on groutes    5 ps    none     clock H read 12.5 and 13.4 ps late at FF on global routes
   ECO round                 12 ps   1.5 ps   sign-off at most 1.01 ps below the flow at any register
                                              end (0.32 ps under 20 ps of slack); abutment 0.00 ps

The tail below the 5th percentile (3 endpoints beyond 5 ps) is left to the ECO round, which times the
routed extraction. The router's hold repair also pads ends that meet the margin narrowly, which no
margin setting controls: on the first 1.1 layout with a 1 ps margin the ECO round found no end below it
(worst +4.7 ps) and still added 147 hold buffers. The 8 ps hold uncertainty stays. What these margins give on the 1.1 layout is in
that release's run record. Not done here: no flow or sign-off run with the new margins.
