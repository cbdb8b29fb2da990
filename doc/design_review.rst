Design review
=============

Before any design work the plan was reviewed against the requirements by working concrete cases through it: pin and area counts, timing budgets across corners, the clock and power plans, and the design's own hazards. Each of the findings R1 to R8 comes with a case that fails on the plan as it stood, and the plan was fixed before the RTL was started. A second reading of the plan, made while the ordering protocol was modelled, added R9. Later runs of the testbench and of the top-level smoke test found R10 to R13 in the RTL and the specification, each with its failing case. A second reading of the specification and the interface specification against the requirements, with the three-engine RTL, found R14 to R16. Release 1.1 gated the SRAM clocks, for the power case of R17. Its changes (the SRAM clock gates, the flops' polarity step, the chain order after the clock tree and the hold margins) were then reviewed separately, from the requirements, the plan and the changes alone. R18 to R22 are that review's findings. The arc check of run 040 gave R23. Release 1.2 added spare cells and a metal-programmable version for metal-only ECOs (R25); its first layouts and the review of release 1.1 gave R24 and R26. Release 2.0 closes the same RTL at 1.25 GHz and changes no RTL; its review of the control port's unit bench gave R27. Release 2.1 adds the 1.6:1 outline. Its plan was reviewed from the requirements and the plan alone, working pin counts, channel widths, the clock from the corner, the strap pitch and the spare reach; R28 to R35 are that review's findings. The flow's first narrow build ran beside the review to check that the scripts accept the outline, and the plan was corrected after it from the review's findings. Release 2.2 adds the 256-key derivative. Its plan was reviewed from the requirements and the plan alone, before any RTL change and any derivative layout, working keys k and k + 128, retire queries and installs against the aliased key, the install split over two macros, pin counts, insertion from the corner, utilization and IR with ten key macros; R36 to R48 are that review's findings, and the plan was fixed from them before the RTL was changed. The derivative's first layout ran after that. Release 2.3 lays the derivative out on a floorplan that follows its data flow. That plan was reviewed from the requirements and the plan alone, before any layout of it, working the distances on the critical and the lengthened paths, the tap loads and insertion, the key channels' tracks and pin access, the fill of the regions, the spare reach and the IR estimate; R49 to R62 are that review's findings, and the plan was fixed from them before the first build. The region script's mechanics (members kept inside, others kept out) were tried once on run 059's database before the plan was written.

The ``+test=`` runs are those of ``tb/run.sh``: workload, keys, stalls with seeds 1 and 2, chain, core_reset, axi_reset, reset_min, regs, counters, reset_access and page_end. All of them pass in the sign-off command's bench and gate-level checks of run 035 (commit 91976d8) and of runs 040 (commit 734f648) and 043 (commit c9849b5, release 1.1). Layout figures name their run in ``runs/`` and rest on the abstract SRAM models, so they are estimates.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - The hash of a line ends about 13 cycles after its engine has taken the next line. At a page boundary with a key change, the last multiply of line 62 used the next page's H. On every line the MAC write carried the next line's slot, so a slot either never completed and the drain stopped, or left with a stale MAC.
     - high
     - The hash runs from its own tail register (H, M, slot and accumulator), loaded when the line's last AES pair starts and held until the MAC is written and the slot completes. The next line's L·H starts after that.
     - +test=keys, back-to-back pages under different keys, 12 of them checked through lines 62 and 63 before a key change (passes). +test=workload, 20.00 cycles a line (passes).
   * - R2
     - The tweak input was given both as the 52-bit byte address and as a value whose bytes 6 to 15 are zero. For a page with ``req_page[39:36]`` set the two disagree, and one reading makes pages 2^36 apart share tweaks under one key.
     - medium
     - The tweak input, the mask input (with bit 127 set) and the hash address word are all the 46-bit line address, zero-extended and little-endian.
     - Reference model self-test against typed-in AES and XTS vectors (``make test-model``, passes). +test=keys, pages with bits 39:36 set beside their aliases under one key (passes).
   * - R3
     - With the chain valid bits cleared by the core reset, instance 5 in reset dropped words 0 to 2 of an install and passed words 3 and 4. Instances 6 to 31 then held a mixed key with the installed bit set, and a retire query held in instance 5 was never answered.
     - high
     - The array asserts and releases the core resets of all instances together, and the key manager sends nothing on the chains until every instance has left reset. The chains cannot survive a reset of one instance without a third reset, so these are integration rules.
     - +test=core_reset, reset in mid-install with the east pins checked and an install in the first cycle after reset (passes). Message model (run, passes).
   * - R4
     - ``req_ready`` stayed high through the reset pipeline, so pages were accepted and then cleared. Lookups during and after the reset missed, and reads of the abandoned lines returned stale ciphertext with nothing to warn the slice.
     - high
     - ``req_ready``, ``wr_valid`` and the AXI readies fall in the first cycle after a reset is sampled. Lookups during the core reset and its pipeline answer hit. A core reset abandons the pages in the table, and the slice requests them again.
     - +test=core_reset, lookups in every cycle of the reset and a request in the first cycle after it (passes). +test=reset_min (passes). Pipeline model (run, passes).
   * - R5
     - Counters and sticky bits on ``axi_clk`` counted 50 of 100 back-to-back installs, and a one-cycle bad-index strobe between AXI edges set no ERROR bit. Moving them into the core domain alone let an AXI write during a core reset answer OKAY and be lost.
     - medium
     - Counters, ERROR and CTRL live in the core domain. The AXI4-Lite slave reaches them synchronously and answers SLVERR while the core domain is in reset.
     - +test=keys, back-to-back installs against INSTALLS (passes). +test=stalls against STALL_CYCLES (passes). +test=regs, an AXI write and read in every cycle of a core reset (passes). +test=core_reset, a read in the first cycle after it (passes).
   * - R6
     - A pending counter behind a clock gate that opens only when the count changes kept its random power-up value through reset, so its key answered busy for ever.
     - medium
     - Every clock gate whose registers are reset also opens while its domain's reset is asserted.
     - +test=reset_min, resets at their minimum length from a random start state, then a retire query of all 128 keys and lookups that must all miss (passes).
   * - R7
     - A whole AES round is about 16 gate levels at 35 to 47 ps, about 670 ps, against about 630 ps left in the SS cycle after uncertainty, clock-to-output, setup, skew and derate. Closing it with SLVT would cover every S-box of both engines, about 34% of cells against the 28% limit.
     - high
     - The round is split into two register stages with two independent operations of one key interleaved, so an engine still completes a round every cycle and a line in 60 cycles. Key expansion is split the same way.
     - Placed timing at SS with scan flops, clock gates, derate and uncertainty at the first synthesis, +53.2 ps (run 005). Routed timing at SS on the three-engine layout, +32.7 ps of setup (run 025). SLVT share 1.7% of cells by ``scripts/slvt_share.py`` (run 025).
   * - R8
     - With ``scan_en`` held at 1 in the flow's shift constraints every gated register is unclocked in the timer, and with it held at 0 the scan input checks are off. Either way no chain hop got hold repair, and at FF only about 12 ps remain for skew between neighbouring scan flops.
     - medium
     - The flow's constraints leave ``scan_en`` free. The functional sign-off mode holds it at 0 by case analysis, and the shift mode leaves it free, so that it times the scan enable tree and every gated register's scan input at 5 ns. Chains are ordered by clock-gate group, then by location.
     - Sign-off's slack check in both modes passed on the two-engine layout, worst hold +5.5 ps at FF (run 026). On the three-engine layout only the flow's own report has run, shift hold +6.3 ps at FF (run 025). Scan shift simulation, every bit of 16 chains (``make scan-shift``, passes on the two-engine placed netlist, 7,214 flops). With ``scan_en`` held at 1 the shift mode had left 8,280 of 9,158 register clock pins without a rising edge; freed, it times 9,406 scan enable ends and every register but the 160 spare flops (run 071).
   * - R9
     - Key 5 is idle. In cycle 0 a page under key 5 is accepted and a retire query for key 5 is at the west pins. In cycle 1 the middle stage reads the registered pending vector, which does not count the accept yet, so the query leaves idle in cycle 3. The key manager then installs a new key 5 while the page is still to be computed.
     - high
     - The middle stage ORs in the accept of the previous cycle, which is not yet in the pending vector. The same bypass feeds INSTALL_PENDING. A query reports every page accepted up to and including its cycle at the west pins.
     - Pipeline model, caught with the bypass switched off and passing with it (run). +test=chain, request and query for one idle key in one cycle (passes).
   * - R10
     - An AXI reset reached the slave's registers two AXI cycles after the pin. In those cycles ``s_axi_bvalid`` stayed high while the readies were already low, so the master could take a response that the specification says is not given.
     - medium
     - The response valids are masked by the AXI domain's reset like the readies, so ``s_axi_bvalid`` and ``s_axi_rvalid`` are low from AXI cycle s+1 through t+1.
     - +test=axi_reset, a reset in each cycle of five kinds of transfer, 47 resets (passes).
   * - R11
     - The specification let the core domain's state in the AXI cycle of an access's last handshake decide OKAY or SLVERR. The slave starts the access one AXI cycle later, or later still while it answers the other access, so an access near either end of a core reset could get the other answer.
     - medium
     - Specified. The interface specification gives the start of each access and the two core cycles that decide it (c+4 and c+5 for a handshake in the AXI cycle that begins with core cycle c).
     - +test=regs, writes and reads close together around both ends of a core reset, 14 of them taken in the second core cycle because the first was still in reset, and 12 in the first just before a reset (passes). +test=reset_min (passes).
   * - R12
     - PAGES_DONE and INSTALLS count four and five core cycles after their events at the ports, so a read two AXI cycles after an install could miss it, while the specification allowed one AXI cycle.
     - low
     - Specified. An event from three AXI cycles before a read to one AXI cycle after it may or may not be counted in that read, and every event is counted exactly once.
     - +test=counters, reads one core cycle outside each end of the window for line writes, stalls, pages, installs and BAD_WORD (passes).
   * - R13
     - With three engines and line i of a page sent to engine i mod 3, line 63 and line 0 of the next page both went to engine 0, so every page boundary cost a 60-cycle gap (20.58 cycles a line against 20.00). The required 21.3 was still met.
     - low
     - Lines go to the engines in a rotation that carries on across page boundaries, and a registered counter spaces issues at least 19 cycles apart. The spacing that results is given under R14.
     - +test=workload, 1,024 lines at 20.00 cycles a line (passes).
   * - R14
     - The specification spaced issues at least 19 cycles apart and named no wait besides the 64-slot credit count. Built to those words with ``wr_ready`` high, line k issues in cycle 19k. Engine 0 starts lines 0, 3 and 6 in cycles 0, 60 and 120, so each of its commands arrives 3 cycles earlier in its line than the one before. Line 24's command (cycle 456) overwrites line 21's before line 21 loads its tail in cycle 460. Line 21's blocks and MAC then go to slot 24, slot 21 is never written, the drain waits for ever, lookups of the page hit and retire queries of its key stay busy.
     - high
     - Specified as built. A line issues only in a cycle in which the target engine's registered ``cmd_ready`` is high, which is while its command register is free, from cycle 42 of the engine's current line. The counter sets a minimum spacing only. From idle engines the first 17 spacings are 19 cycles and the 18th is 21, and then issues repeat 19, 19 and 22 cycles apart, with every command waiting 18 cycles in its register.
     - Assertion ``command_free`` in the engine: no command enters an occupied command register. It runs in every bench run, the write-port stalls of +test=stalls included, and passes (run 035); it fired on a copy whose engine ignored the ready. +test=workload, 20.00 cycles a line (passes).
   * - R15
     - The engine schedule loaded the tail in cycle 40 and ran nine 4-cycle multiplies back to back, which puts ``(acc ^ c4)*H`` in cycles 60 to 63. C2 and C3 are taken into the high output register only in cycles 60 and 61, so a hash built to that schedule reads c4 from the previous line's C2, and every MAC is wrong.
     - medium
     - Specified as built. The hash counts the blocks held in the output registers and reads c\ :sub:`k` only once more than k/2 (rounded down) are held. It waits one cycle for C2, reads c4 in cycle 61, multiplies ``(acc ^ c4)*H`` in cycles 62 to 65 and ``(acc ^ c7)*H`` in 74 to 77, folds the mask in 78 and presents the MAC in 80.
     - Assertion ``word_written`` in the hash: no word is read before its block is held. It runs in every bench run and passes (run 035); it fired on a copy with the wait one block short. +test=keys and +test=stalls check every MAC against the reference model (pass).
   * - R16
     - The core reset is first sampled in core cycle s. The AXI readies did not depend on the core reset, so a write presented in the AXI cycle that begins with s+4 was taken while the registers behind the port were in reset, and answered SLVERR. No port may accept a transfer while the logic behind it is in reset.
     - medium
     - A register in the AXI slave samples at each AXI edge whether the core domain will be in reset in the first core cycle of the coming AXI cycle, and holds ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low in that AXI cycle. They are low from the AXI cycle after the one that contains s through the one that contains t+1. SLVERR remains only for an access taken before that and reaching the register file during the reset. A write with one half taken before the reset takes the other half after it and is performed then.
     - +test=reset_access presents a STATUS read, a CTRL write and a split CTRL write in each cycle of a minimum-length core reset, at both alignments of s with the AXI cycle, and checks that no handshake falls inside the reset and that the access in the first AXI cycle after it is taken and answered OKAY. +test=regs checks the readies over twelve core resets. Both pass (run 035); they failed on copies with the readies ungated and released one AXI cycle late.

   * - R17
     - Workload at TT on release 1.0 (run 035): the nine SRAM clock pins take 27.3 of 72.2 mW, 1.345 pJ an edge in every cycle, while ``ce_in`` is active in 0.1% of cycles on the key store and 9.9% on the line buffer. The requirements ask for clock gating throughout, and these pins were the largest load left ungated.
     - medium
     - A clock gate in each SRAM wrapper, enabled by that macro's ``ce``. An edge with ``ce`` low does nothing, so every port behaves as before. The test enable is tied low: no chain runs through a macro, so shift needs no edge there, and the macros see in shift the same accesses as before, with fewer edges. Each gate hangs straight off its region's clock tap, in place of release 1.0's buffer, so the macro stays one stage ahead of its registers.
     - The locked bench on the RTL and on both netlists, equivalence, the enable's setup at SS, the clock check of the gated SRAM pins with the flops, and the workload's power, all in run 040.
   * - R18
     - The chain listing of the routed design marked 687 of the 695 flops that store the complement as storing their true value (``u_drain.wr_data[0]`` among them), because the listing compared escaped and plain names. No check read the column, so a pattern generator would have read those flops inverted.
     - high
     - Names are compared without escapes. The scan shift check now reads the stored column against the polarity step's listing and fails on any disagreement.
     - ``make scan-shift-final`` in run 040; the planted fault ``scan_flipped_polarity`` (one entry flipped) in run 041.
   * - R19
     - Chains are numbered by where their flops sit, west to east. On an intermediate layout of release 1.1 the 68-flop ``axi_clk`` chain moved from ``scan_in[1]`` to ``scan_in[0]``, unlike release 1.0 and its integration notes, and no check saw it.
     - medium
     - The floorplan and scan check holds the ``axi_clk`` chain on scan pair 1, as the integration notes give. It failed on that intermediate layout. The released layout has the chain on pair 1 again.
     - ``make floorplan-check`` in CI and in run 040.
   * - R20
     - The polarity step took a flop whose QN inverter drives its own D as a flop whose D comes from an inverter, removed that inverter and then used it again, and the stage stopped (seen on a small netlist of that form). The design has no such flop, since it would hold a constant.
     - low
     - Such a flop is passed over.
     - None in the design; the step turns 986 flops and its netlist is proved equal to synthesis's (``make equiv-mapped``, run 040).
   * - R21
     - The ECO round's hold margin of 1 ps lay under the largest flow-to-sign-off hold difference that run 038 measured over all register ends (1.01 ps), so a repaired end could read -0.01 ps at sign-off. The records also quoted the late clock H on global routes as up to 15 ps where the figures are 12.5 and 13.4 ps.
     - low
     - The ECO round keeps 1.5 ps, and run 038 gives the measured figures.
     - Sign-off hold at FF, both modes, run 040.
   * - R22
     - The interface specification and the README still said that each chain output reaches its pin through an inverter that restores the scan flop's polarity, which is no longer true for ``kie_valid``, ``kre_valid``, ``kre_busy`` and ``kre_key_id``. The equivalence comments named a paired proof that no target runs.
     - low
     - The documents and comments say what is built and run.
     - None needed.
   * - R23
     - The SS Liberty view asked 11.70 ps more hold at ``req_valid`` rising than the routed netlist needs (limit 10 ps), so the arc check failed and release 1.1's first release run failed with it (runs 040 and 041). One net drove two inputs of an OA332x1 and an AO332x1 cell of ``u_page_table``; the view writer timed such inputs as switching together, sign-off's timer one by one, and the cells were 6 to 12 ps faster in the view. The record of run 042 blamed the polarity step for the shared net. Synthesis made it: its netlist already holds both cells so wired, among about 6,200 AND-OR cells with one net on two inputs, and the polarity step adds none (run 044).
     - medium
     - The view sessions time each input of a gate on its own, as sign-off's timer does. The layout is unchanged.
     - The arc check at SS, TT and FF (worst 1.22 ps) and the release run with the planted arc fault caught, runs 042 and 043.
   * - R24
     - Release 1.1's layout stages still timed gate inputs on one net as switching together, while sign-off's timer does not. The ECO round's margins (1.5 ps hold, 10 ps setup) rested on the flow-to-sign-off difference that this made, so they were no longer measured figures once only the views changed.
     - medium
     - Every layout stage times each input on its own, through the same hook as the views. The slack of every register data pin is compared between the flow's timer and OpenSTA on the routed design (``make timer-correlation``), and the ECO round keeps 0.5 ps of hold and 1.5 ps of setup, from the largest differences measured (0.32 ps at FF, 1.16 ps at SS).
     - ``make timer-correlation`` in runs 044 and 045, and sign-off's slack in run 045.
   * - R25
     - Release 1.1 could take no logic fix in metal alone: it has no spare cells, and the version field of the ID register is folded into the read logic. Across 32 instances every fix would then need new base masks.
     - medium
     - 40 clusters of spare cells, fixed at the floorplan, and a version field from eight tie cells, each beside a spare tie of the other value. This changed the RTL after freeze (the ``pzu_tie`` instances in ``pzu_regs``). A scripted metal-only ECO stage connects spares on the routed database.
     - Every run of the locked bench, on the RTL and on the netlist, reads the ID register as 0x505A01NN, equivalence and the scan shift check pass, the spare reach check passes (run 045), and the ECO trial (run 047) passes frozen, equivalence with its patched RTL, routing, DRC, LVS, slack and the clocks.
   * - R26
     - With the spares in, the ``axi_clk`` chain's flops sat east of a ``core_clk`` chain's, so the chain took scan pair 2 (run 044). The floorplan check caught it, as R19 intended, but the chain's pair still rested on where its flops happened to sit.
     - low
     - The scan stitch gives the ``axi_clk`` chain pair 1 wherever its flops sit, and the other chains the remaining pairs west to east.
     - ``make floorplan-check`` in CI and in run 045.
   * - R27
     - The control port's unit bench (``tests/ctrl``), written before R16, left the slave's ``core_reset_next`` input open, so the AXI readies were unknown in four-state simulation and every transfer timed out. Driven as the top drives it, one check still expected an access to be performed in the first core cycle after a core reset, which R16 forbids.
     - low
     - The bench drives ``core_reset_next`` from its reset pins as the top does. Its first-access check now expects the access of the first AXI cycle with both core cycles out of reset to be performed after the reset and answered OKAY, as the interface specification's Core reset section gives, and a new check holds the readies low in every AXI cycle whose first core cycle is in reset. No RTL changed.
     - ``make ctrl-bench`` in CI. It passes on release 1.2's RTL and failed on copies with a read ready that ignores the core reset (475 failures), with the readies released one AXI cycle late, and with a new ERROR bit lost to a clear in the same cycle.
   * - R28
     - Narrow outline. The quadrant centres of the clock H fall on macros: the north-west end (48.6, 89.6) um on key words 3 and 4, the north-east end (143.6, 89.6) um on the east data SRAM, and the north-west tap (24.8, 89.6) um on the left key column. Legalized, the arms from the H ends to their taps become unequal (12.6 and 35.0 um, 32.4 and 15.2 um, against 23.8 um).
     - medium
     - None to the tree script, which legalizes every hand-placed clock buffer to the nearest free rows (the north-east H end lies on the east data SRAM at 2.5:1 too) and then balances the taps by delay. The plan names the moved buffers.
     - Run 055: H ends at (57.9, 89.5) and (131.7, 89.5) um, taps balanced within 12.6 ps, insertion 306.9 ps and skew 30.9 ps at SS (52.1 ps with the gated SRAM pins), clock check passes at every corner and mode.
   * - R29
     - Narrow outline. Spare reach depends on the measure: on the 8 x 5 grid a Manhattan distance of 23.7 um exceeds 20 um in open rows. The plan's 3 um allowance for clusters moved off macros is wrong: nine grid points fall on macros and move up to 12.4 um.
     - medium
     - The plan states the measure (straight line from a cell's centre to the centroid of the nearest complete cluster, as ``make spare-reach`` takes it) and the moves. The review's worst free site after the moves lies 17.0 um from a cluster.
     - ``make narrow-spare-reach``: 16.81 um on run 055's routed layout, 40 of 40 clusters complete; its planted fault (a cluster short of cells) is in the narrow configuration.
   * - R30
     - The narrow part's M9 pitch is the block's choice: no 1.6:1 width within 23,230 um2 is a whole number of the 2.5:1 part's 20.079 um pitches on the site grid (nine give 180.711 um, 3,306.5 sites), so the second die's chip grid must be built to the narrow block.
     - medium
     - The plan and the integration notes give the narrow grid as a requirement on that die: M9 at 19.224 um, VSS centred 6.48 um from each instance's west edge and VDD 9.612 um after it, M8 at 21.6 um.
     - The floorplan check (``chip_straps_repeat_M9``) holds the pitch to the die width on every placed and routed narrow layout, in CI.
   * - R31
     - Static IR drop at 1.25 GHz is not planned for the narrow grid. SRAM powers scale to 20.7 mW from 18.6 mW and logic power with them, and M9 is only 4% denser, so scaling passes only if the 2.5:1 drop at 1.125 GHz stays under about 2.34%.
     - medium
     - The plan gives the 2.5:1 part's drop at 1.25 GHz (1.02% VDD, 0.63% VSS, run 051), and sign-off measures the narrow grid with the scaled SRAM powers.
     - Sign-off's IR check of ``signoff/pzu_narrow.toml`` (run 055).
   * - R32
     - The M6 chain pins ignore the M6 straps. The plan's 10.8 um span is 84 pins at two tracks with none blocked. The pin script reads the strap plan four words at a time (its entries have five), so it finds only the M5 straps.
     - low
     - Release 2.3: the pin script reads every strap layer of the plan, five words a layer, and lists the chain pins in line with an M6 strap (17 heights on every outline); the chain heights stay, since they are the array's interface, and every floorplan is byte-equal to release 2.2's. The M6 straps start 2.64 um (VSS) and 5.34 um (VDD) inside the west edge, not at the core edge as first written, and a pin reaches 0.070 um in. With the straps moved by half their spacing in a scratch copy, the old reading moved no pin and left 11 heights on a strap; the new one moved the chain pins off them.
     - Sign-off's DRC on run 051 (2.5:1) and run 055 (narrow); floorplans of the three outlines compared with release 2.2's (run 067).
   * - R33
     - Statements of the narrow plan that do not hold: the chain band lies beside key word 2, not at its foot; the south band is 57.7 um tall under the line buffer and 50.2 um under the key store, not 58 um over the full width; and the east room beside the line buffer is not for drain wiring, since the east SRAM's pins face the channel.
     - low
     - Corrected in the plan. The key store's feet (52.3 and 74.9 um) stand: the review's figures assumed row-aligned macros, while the flow puts them on the 0.048 um macro grid from the core's top.
     - Floorplan log and check of run 055.
   * - R34
     - The clock plan's figures are stale: the Clock plan section gives 285 um to the farthest register and plans 300 ps, while the 2.5:1 part measured 315.3 ps, and the narrow estimate mixes runs 021 and 051.
     - low
     - The narrow section gives both trees' lengths computed alike (332 and 308 um) and its estimate; the 2.5:1 figures stay as the record of that plan.
     - Run 055: 306.9 ps at SS against the 303 ps estimate.
   * - R35
     - SRAM pins may sit off the M4 tracks: with row-aligned macro origins the pin centres fall 0.030 um between tracks.
     - none
     - No fault. The flow snaps macro origins to the 0.048 um macro grid (y = 72.240, 65.280, 97.440, 74.880 and 52.320 um in the narrow floorplan), which puts every pin centre (origin + 0.060 + 0.048k) on an M4 track (0.012 + 0.048k).
     - The floorplan check's ``macros_on_track_grid`` passes on both outlines, in CI.
   * - R36
     - The die was to be chosen within 0.1% of 2.5:1 and 53% with its M9 pitch nearest 20 um, but the plan gave 257.796 um (12 pitches of 21.483 um, 1.48 um from 20 um), while 257.634 um (13 x 19.818 um) also qualifies. At 12 straps half the pitch (10.7415 um) is off the 1 nm grid, so VDD cannot stand halfway between VSS straps, and no M9 offsets were given.
     - medium
     - The rule now also asks for the half pitch on the 1 nm grid. The estimate becomes 257.634 x 103.140 um with 13 straps of 19.818 um (VSS 6.48 um from the west edge, VDD 9.909 um east of it), and the final die is chosen by the rule from the frozen netlist; the integration notes give its grid.
     - The floorplan and scan target check on the derivative (die on the grid, ratio, utilization, M9 pitch dividing the width), in CI; IR and DRC in sign-off.
   * - R37
     - The wrapper ``pzu_k256`` puts ``u_pzu.`` in front of every cell name. Lookups written for ``pzu`` (the version ties kept by name, the spare tie placed beside each version bit, an ECO that moves a bit from one tie to the other, cell references in constraints) would find nothing, and the ties could be merged or the version left without a tie to move.
     - medium
     - The plan states which lookups accept the prefix: the version ties are kept by cell type in synthesis and found by an unanchored pattern in placement, which stops unless it finds all eight; the constraints name ports and the flow's own cells only; report groups match a unit's name anywhere in the path.
     - Placement of the derivative (stops on a tie count other than 8); the early sign-off's unmatched-constraint check, in CI.
   * - R38
     - The insertion estimate scaled only the trunk and H (327 ps), though tap offsets and leaf reach grow by 7% too. Scaling the whole 315.3 ps path by 355/332 um gives 337 ps, and the 5% derate then takes 32.2 ps against the 28.5 ps that the timing budget allows.
     - low
     - Plan on 337 ps (13 ps under the limit) and judge the derate's share on the first placement's timing.
     - The flow through the tree on the derivative; sign-off's insertion and skew at every corner.
   * - R39
     - The plan named the north-west centre and both north-west taps as falling on the key store. The north-west right tap (95.9, 75.7) lies in the free table column; the south-west centre (63.9, 25.2) and south-west left tap (32.0, 25.2) fall on key columns, since the key store reaches down to y = 16.0 um of the core.
     - low
     - Four nodes are listed: the north-west centre and left tap and the south-west centre and left tap, each moving about 3 um into a key channel. The north-east centre stays on the east data SRAM as at 2.5:1.
     - The tree stage's report of moved taps on the derivative.
   * - R40
     - The placed-cell estimate summed to 52,197, not 52,100, and left out tap and row-end cells for 25 more rows, with about 800 cells of margin to 53,000.
     - low
     - Sum corrected and the taps counted from the first floorplan.
     - The placed-cell count of the derivative's layout (make k256-cell-report) and sign-off's cell count.
   * - R41
     - The pending check compares each query and install with 16 entries and the registered accept, 34 compares, not 32, and the accept's key belongs to the pending check (153 flops at 8 bits). Only the accept compare decides a query for k in the cycle a request for k + 128 is accepted, an install to k in that cycle, and a word-4 install to k beside a request for k + 128, and no test named them.
     - low
     - Table corrected; the three same-cycle alias cases are in the specification and are directed tests of the testbench at 256 keys.
     - The testbench at 256 keys (design_k256.json).
   * - R42
     - The plan said the pipeline model covers both key counts, but with key IDs abstracted to two values it cannot express a compare that ignores bit 7, and it leaves out the installed bits and the key store.
     - low
     - The claim is withdrawn: the separation of k and k + 128 rests on the testbench.
     - As R41.
   * - R43
     - The floorplan picture put the key store over a full-width chain band with the AXI block and engine 0 under it from the west edge, while the text leaves 15 um under the key store and starts the engines east of x = 81.8 um.
     - low
     - Picture redrawn.
     - None needed (document).
   * - R44
     - The key read path was said to spread over 72 um instead of 43 um, a width that matches neither key store; the farthest pins lie about 25 um further from the table column, and the +44.8 ps slack was release 1.2's.
     - low
     - Both dimensions stated (46.4 x 66.8 um against 72.0 x 85.0 um), and the paths from the macros to the key buffers judged on the derivative's first placement.
     - make k256-flow-paths at placement and global route; the early sign-off in CI.
   * - R45
     - The plan had no IR statement, though the SRAM load rises from 20.7 to 31.8 mW and the key store draws 70% of it over 24% of the core.
     - low
     - The 1.25 GHz part's measured drop (1.02% VDD, run 051) and the derivative's estimate (about 1.3%) are stated; straps would be added only near the limit.
     - Sign-off's static IR on the derivative with ten key macros at 2.222 mW.
   * - R46
     - The plan did not say how the 128-key netlist keeps its names: a generate ``if`` puts the five 128x64 macros into a new scope (named or genblkN) and renames them.
     - low
     - The macro type is chosen by the bounds of two generate loops, so the 128-key instances keep their paths.
     - Synthesis of the 128-key part compared byte for byte with release 2.1's netlist, and both released layouts compared file for file (run record).
   * - R47
     - The derivative's verification list left out the scan shift, spare reach, the floorplan and scan target check, the early sign-off and its own limits.
     - low
     - Listed for the derivative.
     - CI on the derivative's placed layout; make signoff.
   * - R48
     - The interface's conflict row spoke of one key macro, which at 256 keys is a pair; and ``KEY_ID_BITS`` had no stated range, so a value below 7 would make the ID field negative.
     - low
     - Row reworded to a key word; the range is 7 or 8.
     - The control port bench's ID read for both key counts.
   * - R49
     - The plan estimated the engine taps at 335 to 345 ps with BUFx12f by adding a flat 17 ps, the gap between two different taps of run 059. The slow Liberty puts BUFx12f behind BUFx16f by 1 ps at 46 fF, 15 at 184 and 33 at 369 fF, and run 059's north-west tap moved 26 ps; at that step the 327.2 ps engine tap reads 353 ps, over 350 ps and over release 2.2's 330.8 ps.
     - high
     - The estimate counts the step by load; the tree is judged at the tree stage of every placement (every tap at most 340 ps at SS before balance), with a 4 x 4 tap grid as the next attempt at the cause and BUFx16f, listed, as the fallback. As built, with no register in the key channels and compact engines, BUFx12f taps read 298 to 320 ps before balance; the 4 x 4 grid was tried once and not kept.
     - Tree stage of each attempt (run 067); clock check on the routed layout (run 068).
   * - R50
     - The tap load table did not follow the regions: tap 31 gets about 1,300 registers (engine 2's north half and the east chain), not 800 to 1,000; the north-west tap about 250 with the west strip and gates; tap 20 about 1,500; the pending check was given to tap 11 though it moves under the key store.
     - medium
     - Loads derived from each engine's registers spread over its region and the other units' registers where run 059 placed them.
     - Sinks counted per tap at the tree stage (run 067).
   * - R51
     - Engine 1's region was an L, its 12.8 x 54.9 um arm beside the east data SRAM holding a fifth of its area up to 151 um from the band; the band alone would be 63 to 70% full, so a hash could settle in the arm and repeat run 059's split.
     - medium
     - The band is cut into equal parts west to east, and only the east engine takes the core east of the line buffer.
     - Each engine's hash against its round and key expansion at placement (run 067).
   * - R52
     - Engine 2 sits behind the east data SRAM, whose pins face the channel: from the first region its nearest data pin was 47.1 um away and 87 to 121 um from its centroid, against the plan's 10 to 80 um, and its 568 write bits must cross the SRAM on M5 to M7.
     - medium
     - With R51's cut engine 2 starts 34.3 um from the high SRAM's pins; the pin distances and the route are given per engine.
     - SRAM pin paths per engine with make k256-flow-paths, and overflow over the east SRAM and in the channel on the global routes (run 067).
   * - R53
     - The east chain pins lay inside engine 2's full-height region, which keeps other cells out, so the east chain's registers could stand no nearer than 49 um from their pins, against the rule that an output register stands near its pin; the region type was not stated, and the middle stage was placed "east of" the key store, inside engine 0's region.
     - medium
     - Regions keep other cells out while they stand. A pocket cut from engine 2's region failed, since the placer holds a region to its bounding box (run 067), so every region is one rectangle and a strip 7.56 um deep along the whole east edge stays outside them; the middle stage sits under the key store.
     - Count of other cells inside each region after global placement; floorplan and scan target check (runs 067 and 068).
   * - R54
     - With the channels blocked the install data run from under the key store up the channels to five macros a bit, about 300 um a net and up to 110 um to the farthest write pin (about 45 ps), and the only margin quoted was release 1.2's +44.8 ps on a smaller key store.
     - medium
     - The wire lengths are given, and a region under the key store for the installed vector and the pending copy replaces the blockage if those paths fail.
     - Key SRAM write, address and enable paths and read data to the key buffers at placement (run 067).
   * - R55
     - Each region starts 53% full against 42% over the free rows, with no rule for an engine that does not fit and no check that engine cells stayed in their regions.
     - medium
     - Global placement stops if an engine cell ends outside its region and prints the other cells inside each; the regions are removed before legalization, after which an incremental pass without them evens the density to the core's. A planted case (engine cells left where the database had them) stops it, as did a region of four boxes that the placer held to its bounding box.
     - Region report of global placement (run 067).
   * - R56
     - The plan gave two IR estimates, 1.3% from the key store section and run 059's 0.75%, and did not say whether run 059's analysis counted the ten key macros' 2.222 mW.
     - low
     - Run 059's analysis lists 14 SRAM sources, 35.0 mW of 60.86 mW; the estimate is between the two, under 1.3%.
     - Sign-off IR check on the routed layout.
   * - R57
     - The key path to engine 2 reaches 275 um corner to corner, not 170, and the issue path carries the sequencer's issue logic to a clock gate enable, more than one or two cells.
     - low
     - Distances and the issue path's depth given per engine.
     - Issue and key paths per engine at placement (run 067).
   * - R58
     - Key channel tracks: about 216 nets a channel against 359 M3, 270 M5 and 202 M7 tracks across 12.95 um.
     - no fault
     - Track counts stated in the plan.
     - Overflow in the key channels on the global routes (run 067).
   * - R59
     - Spare reach: the worst distance stays 15.3 um with eight clusters in the key channels; had the blockage come before the spares were placed, it would be 33 um.
     - no fault
     - The plan states that the spares are placed at the floorplan, before the blockage exists.
     - Spare reach on the placed and routed layouts.
   * - R60
     - West strip: 643 um2 holds the chain's input registers by the west pins.
     - no fault
     - None.
     - Floorplan and scan target check.
   * - R61
     - The key select and the hash's word select fit in a region 34 um wide; the regions recompute to 3,395 to 3,439 um2 each.
     - no fault
     - None.
     - make k256-flow-paths at placement and on the global routes (run 067).
   * - R62
     - The two halves of every key word share one tap, and the balance must absorb an early north-west tap.
     - no fault
     - None.
     - Clock check on the routed layout.

Protocol model checking
-----------------------

The ordering protocol was model-checked with two Murphi models in ``formal/``, at the smallest size at which requests collide. ``make model`` runs both (``formal/run.sh``) outside CI. Each run also builds variants with one seeded fault or one bypass removed, and each variant must be caught with a given message. Every error, invariant and liveness property of the two models fails in at least one variant, with one exception. The pipeline model reports an accepted page lost without a reset in two places, and only the one for a request accepted in the reset window is reached. The other looks at entries still held when the second reset stage clears the table, and only a fault in the reset pipeline itself, which no variant seeds, could make it fail. The whole run, variants included, takes about four minutes with 2 threads.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - Model
     - Contents
     - States
     - Time
   * - ``pzu_messages.m``
     - the slice, the key manager and one instance exchanging requests, line writes, lookups and answers, installs, retire queries and answers, and a core reset
     - 436,190
     - 11 s
   * - ``pzu_pipeline.m``
     - page table with the written count of the oldest page and the registered ready, pending copy with the registered accept, 3-stage lookup pipeline, 3-stage retire chain, reset pipeline, one rule per core cycle
     - 485,130
     - 51 s

Times are from one run of ``formal/run.sh`` with 2 threads. A message that a state does not expect is an error in the message model. It checks that a stale line always hits, that every line carries the key installed when its page was requested, that lines and pages leave in order, and that from every state the table can drain and every key can settle. The pipeline model checks every lookup answer against the table at the cycle of presentation, every retire query and INSTALL_PENDING against the busy rule, the chain outputs in and around a core reset, and that no accepted page is lost without a reset after its acceptance.

Both models use 2 pages, 2 lines a page, 2 table entries and 2 key IDs. They leave out:

- In the message model, the chains are one-deep channels, a key has two words (word 0 stands for words 0 to 3 and word 1 for word 4), key contents are three versions, and there is at most one core reset per run. Word indexes 5 to 7, CTRL.ENABLE and the AXI port are not modelled.
- In the pipeline model, the parts left out and the assumptions are listed in the specification, section Page table and pending check. Chain transfers enter one at a time, but no state is shared between transfers in the chain stages, so the cut hides no interaction between them. Lookups may come in every cycle.

Counterexamples and their tests
-------------------------------

Each case below was found by a model with the stated switch or fault, and passes once the rule in the last-but-one column holds. The last column gives the bench run that covers each case, or says that none does yet.

.. list-table::
   :header-rows: 1
   :widths: 32 20 28 20

   * - Case found
     - Model and variant
     - Rule now specified
     - Bench test
   * - Request and retire query for one idle key in the same cycle, query leaves idle (R9)
     - pipeline, retire bypass off
     - a query reports pages accepted in its own cycle
     - +test=chain (passes)
   * - Request and install for one key in the same cycle, INSTALL_PENDING not set
     - pipeline, install bypass off
     - an install in the cycle of a request for its key sets INSTALL_PENDING
     - No directed case yet. The pipeline model covers it.
   * - Lookup in the cycle of its line's write acceptance misses
     - pipeline, count takes the handshake in its own cycle
     - that lookup hits, one a cycle later misses
     - +test=stalls, lookups in every cycle while ``wr_ready`` toggles, about 450 in the cycle of a write (passes)
   * - ``req_ready`` gated by the first reset stage only rises in cycle t+1, and the page accepted there is cleared by the second stage
     - pipeline, ready gated by stage 1
     - ``req_ready`` is low through cycle t+1
     - +test=core_reset, request held from cycle s+1 on and accepted in t+2 (passes)
   * - Query at the west pins during the reset leaves on the east pins
     - pipeline, chain valid bits not reset, or west stage not gated
     - west transfers in cycles s to t+1 are dropped, east valids are low from s+3 to t+4
     - +test=core_reset, installs at the west pins during a reset (passes). Every run holds both east valids low through each core reset.
   * - Key installed without a retire query, page written under the new key
     - messages, fault 1
     - install only after a query leaves the array idle
     - +test=chain, installs to busy keys set INSTALL_PENDING, 16 of them in a full table (passes)
   * - Key retired while a request under it waits at ``req_valid``, query idle, page written under the new key
     - messages, fault 2
     - a query does not see requests not yet accepted, so the slice waits for acceptance first
     - +test=stalls, retire queries for the keys of requests that wait at a full table, each checked against accepted pages only (passes)
   * - Install dropped by a core reset, page requested under a key that is no longer installed
     - messages, fault 3
     - installed bits are cleared by the core reset, and every key is installed again
     - +test=core_reset, request after reset sets NOT_INSTALLED until the key is installed again (passes)
   * - Retire query dropped by a core reset, key manager waits for ever
     - messages, fault 4
     - the key manager sends every unanswered query again
     - +test=core_reset holds ``kre_valid`` low through every reset, but no query is presented during one yet

The other variants found nothing in the design and only show that a check works:

- message faults 5 (lines of a page sent in reverse) and 6 (a lookup that looks only at the oldest copy of a page), which exercise the order and ownership checks
- message fault 7, a lookup that counts the line offered on the write port as written before it is accepted
- message faults 8, 9 and 10, in which the offered line, a retire answer or the pending counts survive a core reset
- the pipeline variant whose copy loads its key IDs on the accept itself, which is caught reading a copied key that was never loaded
- pipeline variants whose middle stage takes the query key from the west pins, whose east query valid loads only behind a middle query, whose copy valid bits load only on the registered accept, or whose query compare ignores the copy valid bits

Duplicate pages are covered by +test=keys and +test=stalls (pass).

Architecture changes after review
---------------------------------

Three changes to the reviewed plan were made while the RTL was written.

- Three engines instead of two. Trial synthesis gave 23,195, 36,035 and 49,566 cells at one, two and three engines, and three lands nearest the planned 52,000 placed cells. The block then writes a line every 20 cycles. +test=workload measures 20.00 cycles a line, and run 025 routed the three-engine layout. The rotation of R13 came with this change.
- A registered copy of the page table's 16 valid bits and key IDs answers retire queries and the INSTALL_PENDING check, in place of 128 pending counters and a 128-bit pending vector. It gives the same answer, is exact for duplicate pages, has no count to overflow, and takes 136 flops instead of about 770. Its 16-way compare starts from registers beside the chain's middle stage, where a 128-way select would take about 690 ps. +test=chain covers a query in the cycle of a request and a full table of 16 keys, each met by a query and an install, and every retire query in the keys, stalls, core_reset and axi_reset runs is checked. The pipeline model describes the copy cycle by cycle and passes.
- The hash reads c0 to c7 from the engine's held low and high output registers instead of copying them into its tail, which saves 256 flops an engine. The engine waits, freezing its round datapath, until those registers may change. The engine's unit test (64 random lines with a key change on every line under random back-pressure) and +test=keys and +test=stalls check every MAC. The line buffer grants writes within a few cycles, so the waits never hold the engine in any run, and their freeze branch is excluded from coverage.

Release 1.1 changed the RTL once after freeze: a clock gate in front of each SRAM, for the power case of R17. Its reason is the power report of release 1.0 (run 037), and the implementation note gives its figures.

Release 1.2 changed the RTL once after freeze: each bit of the ID register's version field comes from a tie cell of its own (``pzu_tie``), for the metal-only ECOs of R25. The field still reads 0x01. Every run of the locked bench reads the ID register after reset and checks 0x505A01NN, on the RTL and on the routed netlist, equivalence proves the netlist, and the ECO trial of run 047 moves two bits to the spare ties to read 0x02.

Release 2.0 changed no RTL. Timed at 0.8 ns, release 1.2's layout missed by at most 58.1 ps (run 048), and synthesis at 800 ps with SLVT in setup repair closed it, so no path needed a change of its cycle behaviour.
