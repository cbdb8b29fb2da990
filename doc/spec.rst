Mignonette-PZU specification
============================

Mignonette-PZU writes the ciphertext and integrity MAC of zero lines for newly allocated pages, so
that a confidential VM never fetches a page from DRAM only to clear it. One instance sits beside
each of the 32 cache slices, and the block is hardened in ASAP7 as an arrayable macro. One 2.5:1
layout serves two parts, at 1.125 GHz and at 1.25 GHz at SS, 0.63 V, 100 C (Speed grades), and a 1.6:1
layout of the same netlist serves a third part at 1.25 GHz (Narrow outline).

A page-zero request names a 4 KB page and a 7-bit key ID. The page is held in a 16-entry in-flight
page table, its keys are read from the key store and its 64 lines are issued to N AES-128 engines
(N = 3).
Each engine produces the four XTS blocks and the MAC of one line and writes them into a line
buffer that holds one page. A drain sends each finished line north to the data banks on the write
port. While a line waits, the page table answers hazard lookups from the slice's read pipeline,
and a copy of the table's key IDs answers the key-retire queries that travel along the array.

Ports, handshakes, the register map, the error rules and the outcome wherever two requests meet
are given in the interface specification.

Operation
---------

In normal operation the slice presents a request, and the block accepts it when the table has a
free entry, the ENABLE bit of CTRL is set and the core domain is out of reset. The sequencer has
two key buffers, so it reads the next page's keys while the current page issues, and a change of
page costs no cycle. Lines go to the engines in strict rotation, and the rotation carries on
across page boundaries, so line 0 of a page never waits for the engine that took line 63 of the
page before. A line command carries the line address, K1, K2, H and the buffer slot, which is the
line index. The engine registers the whole command when it takes it, so a change of page or key
never disturbs a line in progress.

Each engine has one command register and a registered ``cmd_ready``, which is high while that
register is free. The sequencer raises ``cmd_valid`` for the next engine in the rotation only, and
the line issues in the first cycle in which that engine's ``cmd_ready`` is high and all of these
hold:

- the issue buffer holds the page's keys,
- fewer than 64 issued lines hold slots that the drain has not yet read (the credit count),
- at least 60/N - 1 cycles (19 at N = 3) have passed since the previous issue, as counted by a
  registered counter.

The counter sets a minimum spacing only. A command never enters an occupied command register, and
the sequencer waits for an engine that is not ready rather than skip it.

The engine takes the command in the issue cycle, and its ``cmd_ready`` is low from the next cycle.
With the cycles of a line counted from its first load (cycle 0, see Engine schedule), the command
register is released in cycle 41, when the last pair has loaded its second operation, and
``cmd_ready`` is high again from cycle 42. A busy engine that has taken its next command by cycle 58
starts it in cycle 60, with no gap. A command taken in cycle 59 or later starts in cycle 63 or two
cycles after it was taken, whichever is later, and an idle engine also starts a command two cycles
after taking it. A wait of the engine delays the later cycles of its line by the length of the
wait.

Issues are therefore not evenly spaced. From idle engines, with the write port ready, the first 17
spacings at N = 3 are 19 cycles, and each engine's next command arrives 3 cycles earlier in its
line than the one before. The 18th spacing is 21 cycles, and from then on the issues repeat 19, 19
and 22 cycles apart, where the 22 includes a wait for ``cmd_ready``. Each command then waits in its
register from cycle 42 of the engine's current line to its start in cycle 60, the engines start
their lines 19, 19 and 22 cycles apart, and a line still leaves every 20 cycles. At N = 2 the
spacings settle to 29 and 31 cycles, and at N = 1 to 60.

The drain reads the slots in line order, each once its data and MAC are written, and holds the line
on the write port until the data banks accept it. Lines therefore leave in order whichever engine
finishes first. The slot is then free for the same line of the next page.

- Lines leave in request order, and within a page in line order, so pages complete in request
  order.
- Two requests for the same page are both kept, and the later one's lines are written after the
  earlier one's.
- An install to a key that has a page in the table is written anyway and flagged. The lines of
  pages that were in the table when it arrived may then use either the old or the new words, and
  their contents are not specified.

Page table and pending check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The page table is a ring of 16 entries, each with a valid bit, the page number and the key ID. A
request is written at the tail, and the oldest page leaves from the head in the cycle after its
last line is accepted on the write port. ``req_ready`` is a registered condition (a free entry and
ENABLE), so it falls in the cycle after the table fills.

Lines leave in order, so only the oldest page can have lines already written. The table keeps one
6-bit count of its lines accepted on the write port instead of a count per entry. A lookup
compares its page with all 16 entries, and for the oldest entry it also compares its line index
with that count. The count takes the write handshake one cycle late, and a lookup is compared one
cycle after it is presented, so a lookup in the cycle of the handshake still hits. The lookup runs
through three register stages to its answer.

Retire queries and the INSTALL_PENDING check ask whether a key has a page in the table. The
answer comes from a registered copy of the table's 16 valid bits and key IDs, placed beside the
chain's middle stage, and from the registered accept of the previous cycle, instead of from 128
per-key pending counters with a registered 128-bit pending vector. The key of the transfer in
the chain's west stage is compared with the 16 copied entries and with that accept.

- The answer is the same. A key is busy while any valid entry holds it, and each duplicate page
  has its own entry, so the copy is exact with several pages of one key and has no count to
  overflow or underflow.
- It takes 136 flops (16 valid bits, 16 key IDs and the accept with its key) against about 770 for
  the counters and vector, and a 16-way compare from nearby registers instead of a 128-way select.
- The copy trails the table by one cycle, and the registered accept adds the page taken in the
  cycle before. A query then reports every page accepted up to its own cycle at the west pins,
  which the pipeline model showed to be needed (a request and a query for one idle key in the
  same cycle).

The pipeline model (``formal/pzu_pipeline.m``, run by ``make model``) follows this check cycle by
cycle. The copy's valid bits trail the table by one cycle and are cleared by the core reset, its
key IDs load only in a cycle with the registered accept, and a query or an install is compared in
the cycle after it was at the west pins. The model is cut down to 2 table entries, 2 key IDs, 2
pages and 2 lines a page, and one run with 3 entries also passed, in 7 minutes. It starts from the
reset state and takes as given that a core reset lasts at least two cycles, that CTRL.ENABLE stays
at 1 and ``krw_busy`` low, and that a line can be accepted on the write port in any cycle in which
one is left. A key ID that the copy holds for an entry that is no longer valid is left undefined,
so a compare that reads one stops the run. Chain transfers enter one at a time and a query never
shares a cycle with an install, because with back-to-back transfers the check had not finished
after 4 minutes. The key store and its installed bits, the sequencer, the engines, the line buffer
and the install chain beyond its west stage are not modelled.

Line function
-------------

The function of a line is defined once here. The reference model ``model/pzu_model.py`` implements
it and is the authority for every bit and byte order.

Encoding
~~~~~~~~

A 128-bit AES block or key is a vector whose byte *k* (*k* = 0 to 15) is bits 8k+7 to 8k. Byte *k*
is the input byte in\ :sub:`k` of FIPS-197 (Advanced Encryption Standard), section 3.4, and the
key byte of the same index in section 5.2. The byte string 00 01 02 ... 0f is therefore the
vector ``128'h0f0e0d0c0b0a09080706050403020100``.

The keys are assembled from the five 64-bit install words of a key ID (word *w* is the
``kiw_data`` of an install with ``kiw_word`` = *w*).

========  ======================  ==================
key       vector                  use
========  ======================  ==================
K1        {word 1, word 0}        data key
K2        {word 3, word 2}        tweak and mask key
H         word 4                  hash key
========  ======================  ==================

Blocks
~~~~~~

For line *i* (0 to 63) of page *P* (40 bits) the line address is ``L = {P[39:0], i[5:0]}``, which
is bits 51:6 of the line's physical address.

- The tweak input X is L zero-extended to 128 bits, so bits 45:0 are L and the rest are 0.
  The mask input X' is X with bit 127 set.
- ``T0 = E_K2(X)`` and ``M = E_K2(X')``, where E is AES-128 encryption as defined in FIPS-197,
  sections 5.1 (Cipher) and 5.2 (Key Expansion).
- ``T(j+1) = T(j) * alpha`` in GF(2\ :sup:`128`) as in IEEE Std 1619-2007 (IEEE Standard for
  Cryptographic Protection of Data on Block-Oriented Storage Devices), section 5.2. On the vector
  this is ``(T << 1) ^ (T[127] ? 128'h87 : 0)``, because byte 0 is the least significant.
- ``Cj = E_K1(Tj) ^ Tj`` for *j* = 0 to 3. This is the XTS-AES-blockEnc procedure of section 5.3.1
  applied to a zero block, with Key1 = K1, Key2 = K2 and the tweak value L of section 5.1. A whole
  line is therefore the XTS-AES-128 encryption of 64 zero bytes with data unit sequence number L.
- Line bytes 16j to 16j+15 are bytes 0 to 15 of Cj, so ``wr_data[128j+127:128j] = Cj`` and line
  byte *b* is ``wr_data[8b+7:8b]``.

MAC
~~~

The ciphertext words are ``c_k = wr_data[64k+63:64k]`` for *k* = 0 to 7. The hash works in
GF(2\ :sup:`64`) with the polynomial x\ :sup:`64` + x\ :sup:`4` + x\ :sup:`3` + x + 1, where bit *n*
of a word is the coefficient of x\ :sup:`n` and reduction XORs ``64'h1B``.

- ``S = L*H^9 ^ c0*H^8 ^ c1*H^7 ^ ... ^ c7*H``, with L zero-extended to 64 bits.
- In Horner form ``acc = L*H``, then ``acc = (acc ^ c_k) * H`` for *k* = 0 to 7, and S is the
  final ``acc``. The engine computes this form.
- ``MAC = (S ^ M[63:0])[55:0]``, which leaves on ``wr_mac[55:0]``.

Vectors
~~~~~~~

The model passes FIPS-197 Appendices A.1, B and C.1, and the XTS-AES-128 vectors 1, 2 and 3 of IEEE
Std 1619-2007, Annex B. Vector 1 (all-zero keys, sequence number 0) is also blocks 0 and 1 of
line 0 of page 0 under all-zero keys. ``model/gen_vectors.py`` writes ``tests/cases/lines.memh``
with 32 lines from the model, one 960-bit hexadecimal record a line.

==========  =======  =====================================
bits        field    contents
==========  =======  =====================================
959:832     K1       data key
831:704     K2       tweak key
703:640     H        hash key
639:576     L        line address, zero-extended
575:512     MAC      wr_mac, zero-extended
511:0       DATA     wr_data
==========  =======  =====================================

The records cover all-zero keys, the key of FIPS-197 Appendix C.1 as K1 with that of Appendix A.1 as
K2, and fixed pseudo-random keys. They use lines 0, 1, 62 and 63, page ``40'hF0_0000_1234`` (page
bits 39:36 set) with its alias ``40'h00_0000_1234`` under the same keys, and the largest page
``40'hFF_FFFF_FFFF``. ``tests/cases/lines.txt`` lists the same records readably.

Engine schedule
---------------

Each engine has one AES round datapath, split into two register stages. The first stage holds
SubBytes (16 S-boxes). The second holds ShiftRows, MixColumns, AddRoundKey and the load
multiplexer. Two independent operations under the same key alternate through it, so each advances
one round every two cycles while the datapath still completes a round every cycle. The initial
AddRoundKey is folded into the load. A pair takes 20 cycles from load to load, and the last round
of a pair runs in the first two cycles of the next one, while that pair loads.

The key expansion is split the same way, with its four S-boxes in the first stage and the word
XORs in the second. It steps every other cycle, because the two operations of a pair use each round
key one cycle apart. It restarts from the key at the load of every pair.

A line runs three pairs, back to back, so an engine takes 60 cycles a line.

====  ==================  =====  =====================  ===========  ==========
pair  outputs             key    inputs                 cycles       last round
====  ==================  =====  =====================  ===========  ==========
1     T0, M               K2     X, X'                  0 to 19      20, 21
2     C0, C1              K1     T0, T1                 20 to 39     40, 41
3     C2, C3              K1     T2, T3                 40 to 59     60, 61
====  ==================  =====  =====================  ===========  ==========

T0 goes straight from the last round into the load of block 0, and T1 is one shift and a
conditional XOR of it, so blocks 0 and 1 load together as soon as T0 leaves. T2 and T3 are formed
from T0 at the load of pair 3. The engine writes {C1, C0} to the low data SRAM after pair 2,
{C3, C2} to the high data SRAM after pair 3, and then the MAC to both MAC SRAMs. The MAC write
always comes last and marks the slot complete. Each write is held in the engine's output registers
until the line buffer grants it.

The hash is a 16-bit digit-serial GF(2\ :sup:`64`) multiplier, so a multiply takes 4 cycles and a
line needs nine. It works from its own tail register, loaded when the line's last pair starts,
which holds H, the mask, the slot and the accumulator until the MAC has been accepted. It reads c0
to c7 from the engine's held low and high output registers instead of copying them into the tail,
which saves 256 flops. The engine keeps those registers for the hash with two waits, each of which
freezes the whole round datapath:

- The last round of blocks 0 and 1 waits until the previous line's MAC has been accepted and its
  low write is gone.
- The last round of blocks 2 and 3 waits until the line's low write and the previous line's high
  write have been accepted. The MAC in turn waits for both writes of its line, which keeps the
  order low, high, MAC.

The hash counts the blocks of its line that the output registers have taken, starting from the
tail load, and it reads word c\ :sub:`k` only once more than k/2 (rounded down) blocks are held, so
c\ :sub:`k` always comes from a register that already holds block C\ :sub:`k/2`. A word is read in
the last cycle of the multiply before it. If its block is not yet held, the hash waits, with the
accumulator held, and reads the word in the first cycle in which the block is held. The table
gives the cycles of a line without engine waits. A block taken in cycle n is held from cycle n+1.

=============================================================  ===============
event in the life of a line (cycles from its first load)       cycle
=============================================================  ===============
tail loaded, C0 taken into the low output register             40
C1 taken into the low output register                          41
``L*H``                                                        41 to 44
c0, c1, c2 and c3 read                                         44, 48, 52, 56
``(acc ^ c0)*H`` to ``(acc ^ c3)*H``, back to back             45 to 60
C2 taken into the high output register                         60
last AES round of the line, C3 taken                           61
hash waits for C2 and reads c4                                 61
``(acc ^ c4)*H``                                               62 to 65
c5, c6 and c7 read                                             65, 69, 73
``(acc ^ c7)*H``, the ninth multiply                           74 to 77
mask folded into the sum                                       78
MAC presented to the line buffer (``mac_valid`` high)          80
next line of this engine finishes blocks 0 and 1               100
=============================================================  ===============

The nine multiplies and the wait for C2 take 37 cycles, from 41 to 77. The MAC is presented in
cycle 80 when both writes of the line have been accepted by cycle 78, and otherwise two cycles
after the later of them is accepted. It is presented 20 cycles before the next line of the engine
would have to wait for it, so the engine waits cost nothing while the line buffer grants writes
within a few cycles.

With N engines the block sustains one line every 60/N cycles, which is 20 cycles at N = 3 against
the required 64/N (21.3), whenever the write port accepts lines as they come. The testbench's
sustained workload test (``+test=workload``) measured 20.00 cycles a line in the simulator.

Units
-----

==================  ==============================================================
unit                contents
==================  ==============================================================
engine (N = 3)      two-stage AES round, split key expansion, tweak, XTS output,
                    GF(2^64) hash with its tail register
page table          16 entries, request accept, lookup pipeline, written count of
                    the oldest page
sequencer           two key buffers, line issue in rotation, issue spacing, slot
                    credits
key store           five key SRAMs, install writes, prefetch reads, installed
                    vector, error strobes
key pending         registered copy of the table's valid bits and key IDs, busy
                    compare for queries and installs
key chain           three-stage install and retire pass-through
line buffer         four SRAMs, write arbitration, 64 slot-complete bits
drain               buffer read, capture and output registers, write-port events
control             AXI4-Lite slave, core-domain registers, counters
clocks and resets   clock-gate wrappers, reset pipelines
==================  ==============================================================

N is the top parameter ``NUM_ENGINES`` (1 to 3), and it is 3. The synthesis sizing run
(``make synth-sizing``) gave these counts:

=======  ==============  ======  ===========  ==================
engines  standard cells  flops   clock gates  cell area (um2)
=======  ==============  ======  ===========  ==================
1        23,195          5,453   44           3,344.8
2        36,035          7,221   57           5,072.3
3        49,566          8,990   70           6,815.8
=======  ==============  ======  ===========  ==================

Each engine adds about 13,200 cells (12,840 and 13,531) and 1,770 flops, and the rest of the
block is about 10,000 cells. Placement adds taps and repair buffers. In run 011 the two-engine
netlist of 35,934 cells grew to 37,633 before the clock tree, so three engines land nearest the
planned 52,000 placed cells (about 51,900 before the clock tree, an estimate).

Memories
--------

============================  ======================  =============  ==============================  =======
instance                      macro                   size (um)      contents                        power
============================  ======================  =============  ==============================  =======
key store, words 0 to 3       4 x fakeram7_128x64     16.72 x 21.6   K1 low, K1 high, K2 low,        2.0 mW
                                                                     K2 high, by key ID              each
key store, word 4             fakeram7_128x64         16.72 x 21.6   H, by key ID                    2.0 mW
line buffer data              2 x fakeram7_64x256     33.25 x 46.8   line bytes 0 to 31 and 32 to    3.5 mW
                                                                     63, address = slot              each
line buffer MAC               2 x fakeram7_64x28      14.63 x 6.0    MAC bits 27:0 and 55:28         0.8 mW
                                                                                                     each
============================  ======================  =============  ==============================  =======

The power figures are at one access per cycle and are used for IR analysis. They add up to
18.6 mW. Every macro is single-port without a write mask, so each write carries a whole word, and
each sits behind its own wrapper. A read gives its data in the next cycle at the macro output,
which is registered right after the macro because its 218 ps clock-to-output (an estimate) comes
from a typical-only view.

- A key install always wins its macro, because the chain cannot stall. The prefetch reads each key
  macro on its own, in a cycle in which no install writes it.
- A 128-bit installed vector, set by word 4 and cleared by the core reset, flags requests for keys
  that were never installed.
- Engine writes win the line buffer, the lowest-numbered engine first. The drain reads all four
  macros in one cycle, so it waits for a cycle in which no engine writes.
- The kit has no simulation model for these macros, so the project writes its own.

Clocks and resets
-----------------

=========  =============================  ============================  =================  ================
clock      1.125 GHz part                 1.25 GHz part                 setup uncertainty  hold uncertainty
=========  =============================  ============================  =================  ================
core_clk   888.889 ps (1.125 GHz)         800 ps (1.25 GHz)             27 ps              8 ps
axi_clk    1777.778 ps (562.5 MHz)        1600 ps (625 MHz)             54 ps              8 ps
=========  =============================  ============================  =================  ================

``axi_clk`` is made outside the block from ``core_clk`` and is phase-aligned with it, so every
rising edge of ``axi_clk`` coincides with a rising edge of ``core_clk``. The constraints declare it
as a clock generated from ``core_clk`` divided by 2 at its own port. Paths between the two domains
are timed as synchronous single-cycle ``core_clk`` paths, and there are no synchronizers. The
constraints add the arrival range of ``axi_clk`` against ``core_clk`` at the pins, which the integration
notes give, to the clock uncertainty of every path between the two clocks, for setup and for hold. The
derate is 5% early and 5% late.

The AXI4-Lite slave runs on ``axi_clk`` and passes one access at a time to the register file in
the core domain, where CTRL, ERROR and the counters live, so they see every core cycle. The units'
event strobes are registered once in the register file, to keep the units' event logic off the
counter adders. Counted at the units' own pipeline stages, an event reaches its counter or ERROR
bit up to five core cycles after it is seen at the ports, and the interface specification gives the
window in which a read may or may not include it.

Speed grades
~~~~~~~~~~~~

The 2.5:1 layout is signed off for two parts, and the narrow outline (Floorplan) is signed off as a
third part at 1.25 GHz with the same constraints as the 1.25 GHz part (``signoff/pzu_narrow.toml``). The
256-key derivative (below) is a fourth part at 1.25 GHz with those constraints (``signoff/pzu_k256.toml``). The 1.25 GHz part serves the faster cache
slices of the server processor, and the 1.125 GHz part is the grade of releases 1.0 to 1.2. Only the
clock periods and the SRAM powers for IR analysis differ. Uncertainties, port budgets as shares of the
period, the shift mode at 200 MHz, the clock insertion and skew limits, the SLVT cap, the outline, pins
and edges, and every latency and throughput in cycles are the same.

=======================  ===============================  ===============================
item                     1.125 GHz part                   1.25 GHz part
=======================  ===============================  ===============================
sign-off configuration   ``signoff/pzu.toml``             ``signoff/pzu_1g25.toml``
functional constraints   ``constraints/pzu_func.sdc``     ``constraints/pzu_1g25_func.sdc``
shift constraints        ``constraints/pzu_shift.sdc``    ``constraints/pzu_1g25_shift.sdc``
SRAM power for IR        2.0, 3.5 and 0.8 mW              2.222, 3.889 and 0.889 mW
workload power goal      50.0 mW                          55.5 mW (44.4 pJ a cycle)
standard-cell area goal  8,300 um2 with the spares        8,300 um2 with the spares
=======================  ===============================  ===============================

The SRAM powers are those of the 128x64, 64x256 and 64x28 macros at one access per cycle, scaled by
1.25/1.125 for the faster clock. The layout is closed at 0.8 ns by its own constraints
(``constraints/pzu_flow.sdc``), so every ``core_clk`` path of the slower part has 88.9 ps more than
it has in the faster one. The measured figures of each part are in the README.

An array of the faster part runs ``core_clk`` at 1.25 GHz and makes ``axi_clk`` at 625 MHz from it,
phase-aligned as before. Instances, slice pitch, pins and neighbours stay. The chain and lookup
latencies stay at 3 cycles (2.4 ns), and a page still takes 64 lines at one line every 64/3 cycles,
so each instance writes lines 11% faster and draws up to 55.5 mW, against 50.0 mW.

Resets
~~~~~~

Both resets are active low and synchronous to their own clock. Each is sampled at its port by a
register at the top (stage 1) and passed through one more register in every unit (stage 2), so a
unit's reset follows the pin by two cycles. Only control state is reset, and data path registers
have none.

==========  ===============================  ===============================================
reset       minimum low time                 clears
==========  ===============================  ===============================================
core_rst_n  8 ``core_clk`` cycles            every page in the table, the valid bits of the
                                             pending copy, the installed vector, the
                                             counters, ERROR, CTRL (to ENABLE = 1), the
                                             chain's middle and east valid bits and the
                                             core side of the AXI access. The key SRAMs
                                             keep their contents.
axi_rst_n   4 ``axi_clk`` cycles             the AXI4-Lite slave only
==========  ===============================  ===============================================

The core reset must cover its two pipeline stages, the three-stage chain and lookup pipelines and
one whole ``axi_clk`` period for the crossing to the AXI slave, which is 7 cycles. It is rounded up
to 8, a whole number of ``axi_clk`` periods. The 8 cycles also cover the AXI accesses taken just
before the readies fall. The last of them is a read that waits behind a write taken with it in the
AXI cycle in which the reset is first sampled. It reaches the register file 8 and 9 core cycles
after that sample at the latest, when the core domain is still in reset, so it is refused rather
than performed after the reset. The AXI reset must cover its two pipeline stages and the two
handshake stages of an access in flight (request taken, response pending), which is 4 ``axi_clk``
cycles.

Below, s is the first cycle in which ``core_rst_n`` is sampled low and t the first in which it is
sampled high again. The interface specification gives the full behaviour at the ports.

- The domain leaves reset at t+2. A request and a chain transfer at the west pins in the first
  cycle after the domain has left reset, and an AXI access in the first AXI cycle in which both
  core cycles are out of reset, are taken normally. The chain transfer is forwarded and written,
  and the AXI access is performed with a normal response. The AXI domain follows the same rule in
  ``axi_clk`` cycles.
- ``req_ready`` is low from s+1 through t+1. It is gated by the stage-1 register, and its
  registered condition is cleared while stage 1 is low, so it stays low in t+1, when stage 1 is
  already high. ``wr_valid`` is also low from s+1, and an AXI reset holds the AXI readies low from
  its own s+1 until the AXI domain has left reset.
- A core reset alone abandons every page in the table. The slice must request those pages again.
  Lookups presented from s+1 through t+1 answer hit.
- The chain's west registers are not reset. A transfer is dropped instead when stage 2 was low in
  the cycle it was at the west pins, and the middle and east valid bits are reset. Transfers at the
  west pins in s-2 and s-1 therefore still leave at s+1 and s+2, those in s through t+1 are
  dropped, and ``kie_valid`` and ``kre_valid`` are low from s+3 through t+4.
- No AXI transfer is taken while the core registers are in reset. At each AXI edge a register in
  the slave samples whether the core domain will be in reset in the first core cycle of the coming
  AXI cycle (``core_rst_n`` or stage 1 low in the core cycle before the edge), and it holds the
  three AXI readies low in that AXI cycle. An access taken before the readies fall answers SLVERR
  without effect if it finds the core domain in reset when it reaches the register file.
- An AXI reset alone clears the AXI4-Lite slave and changes nothing in the core domain. An access
  in flight when it comes may or may not be performed, but never twice, and no access is invented.
- The chains pass through every instance, so the array asserts and releases the core resets of all
  instances together, and the key manager sends nothing on the chains until every instance has
  left reset. A reset of one instance alone would lose an install or query inside it while its
  neighbours go on.

Clock gates
~~~~~~~~~~~

Wide register groups that load rarely (line commands, key buffers, page table entries, the pending
copy's key IDs, hash tails, engine output registers) sit behind clock gates. Each gate is an ASAP7
integrated clock-gating cell behind a wrapper, with its test enable tied to ``scan_en``. A gate
whose registers are reset also opens while its unit's reset is asserted, so that every reset
register sees its reset.

Modes and scan
--------------

=====  =======  =============================================
mode   scan_en  clocks
=====  =======  =============================================
func   0        ``core_clk`` 1.125 or 1.25 GHz, ``axi_clk`` half of it
shift  free     both at 200 MHz (5 ns)
=====  =======  =============================================

The sign-off constraints are kept per mode. The functional mode holds ``scan_en`` at 0 by case
analysis. The shift mode leaves it free, so that it times shift and capture at 5 ns: the scan enable
tree to every flop's and every clock gate's SE pin, the scan inputs and the functional data, with every
gated register clocked through its gate. The flow's own constraints leave ``scan_en`` free too, so that
shift paths get hold repair. The timing views are written with ``scan_en`` free, so they carry its setup
and hold arcs.

Every register becomes a scan flop after insertion. There are 16 chains, from ``scan_in[n]`` to
``scan_out[n]`` on the south edge, numbered west to east, and no chain mixes the two clocks. One
chain holds every ``axi_clk`` register, and the other 15 share the ``core_clk`` registers, within a few
registers of one another (591 to 595 at three engines, run 025). Within a chain the registers are ordered by clock-gate group and then by
location, so that neighbouring flops share a leaf of the clock tree. The chains are stitched in the
layout, so the RTL ties ``scan_out`` low.

Floorplan
---------

The outline is a 2.5:1 rectangle with its long axis east-west, matching the slice pitch, and a
1.6:1 derivative serves a die with a shorter slice pitch (below). The 2.5:1 outline is
sized at RTL freeze for a starting utilization of 53%, counted as standard-cell plus macro area over
core area from the synthesized netlist, and then stays fixed. The flow computes it from the netlist
that it places. The figures below are estimates from the sizing run at N = 3.

==========================================  =================
item                                        value
==========================================  =================
standard cells (sizing run, N = 3)          6,816 um2
macros (5 + 2 + 2), from their outlines     5,094 um2
utilization                                 53%
core area                                   22,470 um2
core, 2.5:1                                 about 237 x 95 um
==========================================  =================

::

      north:   req_ lk_              wr_ (616 pins, over the line buffer)
    +---------+----------+---------------+------------+-----+-----------+--------+
    |  west   | key      |  page table   | LB data lo |drain| LB data hi| east   |
    |  chain  | store    |  sequencer    |    (MY)    |chan-|   (R0)    | chain  |
    |  input  | 5x128x64 |               |  MAC lo    | nel |  MAC hi   | output |
    |  regs   |          |               |            |     |           | regs   |
    |---------+--- chain band on M6, middle stage and pending copy -----+--------|
    |  AXI, resets  |  engine 0, hash   |  engine 1, hash  |  engine 2, hash     |
    +---------------+-------------------+------------------+---------------------+
      south:  clocks and resets (south-west corner), s_axi_, scan

Macros
~~~~~~

- The two data SRAMs sit against the north edge, centred under the write-port pins. Their signal
  pins are on one vertical edge (M4), so the west one is mirrored (MY) and the east one is not
  (R0), and both pin edges face a central channel. The drain and the write-port output registers
  sit in that channel, which keeps the 568-bit drain short.
- The MAC SRAMs sit below the data SRAMs, next to the channel, with the same orientations.
- The five key SRAMs sit in the west third, in two columns whose pin edges face a channel between
  them, beside the chain input registers and the sequencer.
- The engines fill the south half, between the key store and the line buffer, with their write
  side facing north.
- Macros are placed in R0 or MY only, never rotated. Each has a 1.08 um halo (four rows) and a
  macro grid on M5 across its M4 supply pins.

Pins
~~~~

=================  =================================  ======  =====  ==============================
edge               ports                              layer   pins   placement
=================  =================================  ======  =====  ==============================
west               ``kiw_*``, ``krw_*``               M6      84     in the chain band
east               ``kie_*``, ``kre_*``               M6      84     same y as the matching input
north              ``req_*``, ``lk_*``                M5      98     west of the line buffer
north              ``wr_*``                           M5      616    over the line buffer
south              ``s_axi_*``                        M5      106    west half
south              ``scan_en``, ``scan_in``,          M5      33
                   ``scan_out``
south-west corner  clocks and resets                  M5      4
=================  =================================  ======  =====  ==============================

The chain pins have the same layer and track offset on both edges, so abutted instances meet pin
to pin. Signals route on M1 to M7.

Power grid
~~~~~~~~~~

- Rails on M1 and M2 follow the standard-cell rows.
- Straps on M5, M6 and M7 cover the core, and the macro grids on M5 join them.
- Straps on M8 and M9 lie on the chip grid's pitch and are the block's supply pins.

Static IR drop is at most 2.5% per rail (VDD and VSS), fed at the M8 and M9 pins. This is the
block's share of the chip's budget, since the drops of the chip grid and the block add.

Spare cells and metal-only changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro is arrayed 32 times, so a logic fix found after tape-out must be made in metal alone, in
every instance at once. Spare cells in the base layers make that possible. They are placed in
clusters, and each cluster holds every kind, all in LVT:

=============  =====  ======================================================
cell           count  use in a fix
=============  =====  ======================================================
INVx2          2      inversion, a flop's QN made true
BUFx4          2      a long or loaded branch
NAND2x1        3      AND and OR with inverted inputs
NOR2x1         3
AOI22x1        2      two-level logic
OAI22x1        1
AO22x1         2      2:1 multiplexer with an inverted select (the library has no MUX2)
XOR2x1         1      parity, compare, toggle
XNOR2x1        1
SDFHx1         4      a new register (scan flop, QN only)
ICGx1          1      a clock gate for new registers
TIEHIx1        1      a constant 1
TIELOx1        1      ties every input of the cluster low
=============  =====  ======================================================

A cluster is 24 cells and 3.70 um2. 40 clusters stand on a 10 x 4 grid over the core (23.88 x 23.56 um
pitch), 148.1 um2 in all, and the version's eight spare ties (below) bring the spares to 148.5 um2, 1.9%
of release 1.1's standard-cell area (7,884 um2). A grid point is at most 16.8 um from any point of
its cell, and a cluster whose grid point falls on a macro moves to the nearest free rows, so every
placed cell of the design lies within 20 um of a complete cluster. ``make spare-reach`` measures that
distance on the layout. It counts a cluster as complete only while every cell of it is free, with no
output reaching another cell or a port and every input still on the cluster's tie net. The 20 um reach
holds for the delivered layout; a metal-only ECO takes spares, and the check then gives the reach left
(25.07 um after the ECO trial on the derivative, run 064's database).

- Every spare instance is named ``spare_``: ``spare_cNN_KIND_K`` in cluster NN and ``spare_version_B``
  beside version bit B. The ECO stage and the frozen check find them by that prefix.
- Every input of a cluster, the flops' clock, scan enable and scan input included, is tied low
  through the cluster's own TIELOx1 on a net a few microns long. Outputs are left open.
- Spares are placed and fixed at the floorplan stage, before the design is placed, under dont_touch,
  so no repair, buffer removal, pair merge or legalization takes or moves one. Only the ECO stage
  connects them.
- Spare flops are in no scan chain and off the clock tree, since their clock pins are tied low.
- Placed cells are counted without the spares (at most 53,000 since release 2.0), and the spares are
  reported beside them. The power and area goals hold with the spares in.

An edit takes its spares from the clusters nearest the cell that it changes, ranked by distance on
the layout rather than by number, because the grid puts each number in another place on each outline.
In the ECO trial the strobe register has clusters 0 and 1 nearest on both 128-key layouts, but on the
derivative's layout cluster 12 lies 5.0 um from it and cluster 0 lies 20.3 um away (run 064).

An ECO that uses a spare flop connects its clock pin to the nearest leaf net of the right clock (a
leaf buffer or a clock gate's output). The leaf net keeps its wire and gains one branch, so the
flop is clocked at that leaf's arrival, and the leaf's other sinks arrive later from the added load:
2.3 ps at SS in the ECO trial (run 047), for a branch of about 14 um. Paths launched from that leaf
lose as much setup, and paths captured there as much hold. The spare ICG can gate new registers from
such a leaf.

The version field of the ID register ([15:8], 0x01 in release 1.2) comes from eight tie cells, one a
bit, that synthesis, the polarity step and repair keep by name. They stand in one row near the
south-west corner, at x = 18.04 to 20.47 um and y = 4.86 um, where the ID register's read logic is
placed, and each is followed on its east side by a spare tie of the other value (``spare_version_B``).
A new version is a metal-only change of a few microns a bit: the read logic's pin moves from the
bit's tie to the spare tie beside it.

Narrow outline
~~~~~~~~~~~~~~

A second server die places its cache slices at a shorter pitch, so the macro is also built in a 1.6:1
outline, long axis east-west, with the same neighbours on the chains. It holds the same netlist, SRAMs,
spares and version ties, and is signed off as the 1.25 GHz part (``signoff/pzu_narrow.toml``). The edges
keep their roles, both clocks still enter at the south-west corner, and M8 and M9 stay the chip grid. The
flow builds either outline from the same scripts (``OUTLINE=wide`` or ``OUTLINE=narrow``), which find
every macro, pin, strap, spare cluster and clock tap from the die and core sizes in ``flow/config.tcl``.

The die is sized for the same core area as the 2.5:1 part, since the utilization of the frozen netlist
(6,770 um2 of cells and 5,094 um2 of macros after the polarity step) stays at 53%. Rows are 0.270 um and
sites 0.054 um, with a 1.08 um core margin on every side, so a die is 2.16 + 0.270 n um tall and
2.16 + 0.054 m um wide. At n = 437 rows and m = 3,520 sites the ratio is exactly 1.6, and the width is
exactly ten M9 pitches of 19.224 um on the 1 nm grid. One more row (n = 438, m = 3,528) is also exactly
1.6:1 within the area limit, but its width (192.672 um) divides into whole nanometres only as 8, 9 or 12
pitches, further from the 2.5:1 part's 20.079 um.

======================================  =====================  =====================
item                                    2.5:1 part             1.6:1 part
======================================  =====================  =====================
die                                     240.948 x 96.390 um    192.240 x 120.150 um
die area (at most 23,230 um2)           23,225.0 um2           23,097.6 um2
core                                    238.788 x 94.230 um    190.080 x 117.990 um
core area                               22,501.0 um2           22,427.5 um2
starting utilization                    52.73%                 52.90%
M9 pitch (straps across the die)        20.079 um (12)         19.224 um (10)
======================================  =====================  =====================

::

      north:      req_ lk_      wr_ (616 pins, over the line buffer)
    +-----------------+--------+----------+-----+----------+--------+
    | key     key     | page   | LB data  |drain| LB data  | east   |
    | store   store   | table, |   lo     |chan-|   hi     | chain  |
    | words   words   | seq.   |  (MY)    | nel |  (R0)    | output |
    | 0-2     3-4     |        |  MAC lo  |     |  MAC hi  | regs   |
    |- chain band on M6: west input regs, middle stage, pending copy -|
    |  AXI, resets  |  engine 0, hash  |  engine 1, hash  |  engine 2 |
    +---------------------------------------------------------------+
      south:  clocks and resets (south-west corner), s_axi_, scan

Macros are placed by the same rules as in the 2.5:1 outline, measured from the core:

- The drain channel (21.6 um) is centred at 64% of the core width, at x = 122.7 um. The data SRAMs
  (33.25 x 46.80 um) hang from the north edge on either side of it, from x = 78.7 to 111.9 um (MY) and
  133.5 to 166.7 um (R0), with their pin edges facing the channel, and the MAC SRAMs sit below them,
  flush with the channel. The line buffer spans 88 um of the north edge, so the write port's 616 pins
  (about 65 um at two M5 tracks, below) fit over it, and the drain runs from the SRAM pins up the
  channel to the north edge as before. East of the line buffer, 24.4 um of core remain (22.2 um
  beyond the halo, 42 um at 2.5:1) for the east chain output registers and the capture registers of
  the east SRAM that placement puts there.
- The line buffer reaches 53.8 um down from the north edge, with its 6.5 um mouth below the MAC SRAMs,
  so the south band that holds the three engines and their hashes is 57.7 um tall under the line buffer
  and 50.2 um under the key store (40 um under the line buffer at 2.5:1), and the engines' write side
  still faces the line buffer.
- The key store stays in the west, 8.64 um from the core edge, in two columns facing a 12.96 um
  channel: words 0 to 2 from the north edge down to y = 52.3 um, words 3 and 4 down to y = 74.9 um.
  The chain band at the middle of the west edge (y = 54.8 to 65.5 um) lies beside word 2, as it lies
  beside words 1 and 2 at 2.5:1, so the chain input registers sit in the 7.5 um strip west of the
  column and below it, next to the key store that they write. The engines read the key words
  southwards into the south band.
- Between the key store (x = 56.1 um) and the line buffer (x = 78.7 um) the page table and sequencer
  have a 22.6 um column under the request and lookup pins, and spread into the middle of the core
  below the line buffer.

Pins follow the 2.5:1 rules. On M5 they take only tracks that no strap covers, and the straps leave
18.95 free tracks per micron of edge. The M6 chain pins keep their heights by track alone, since they are
the array's interface: the pin script reads the M6 straps and lists the heights that lie in line with
one (17 on every outline), whose straps start 2.64 um (VSS) and 5.34 um (VDD) inside the west edge, while
a pin reaches 0.070 um in. With one pin every second free track:

==============  ===============================  ======  =====  ==========================================
edge            ports                            layer   pins   span
==============  ===============================  ======  =====  ==========================================
west            ``kiw_*``, ``krw_*``             M6      84     10.8 um centred on y = 60.1 um
east            ``kie_*``, ``kre_*``             M6      84     same heights as the west pins
north           ``req_*``, ``lk_*``              M5      98     10.3 um, centred between key store and
                                                                line buffer (x = 67.4 um)
north           ``wr_*``                         M5      616    65.0 um, centred on the channel, over the
                                                                88 um of the line buffer
south           ``s_axi_*``                      M5      106    16.8 um at three tracks, centred at 14% of
                                                                the core (x = 27.7 um)
south           ``scan_*``                       M5      33     one pair per sixteenth of the core
south-west      clocks and resets                M5      4      within 2 um of the corner
==============  ===============================  ======  =====  ==========================================

The north edge is 48.7 um shorter than at 2.5:1, and its pins take 75 of its 192 um.

The power grid keeps its straps. M5, M6 and M7 keep their widths, pitches and offsets from the core
edge, and stop at the core. M8 runs east-west at 21.6 um pitch to both die edges, so abutted instances
continue it at any width. M9 runs north-south at the chip grid's pitch, which divides the die width, so
the straps of two abutted instances stand at one pitch across their shared edge: 10 pitches of 19.224 um,
each net's strap 1.6 um wide, 8.012 um apart (half a pitch less the width).

The M9 pitch of the narrow part is set by its die width, so the second die's chip grid must use it:
19.224 um, with 1.6 um straps, VSS centred 6.48 um from each instance's west edge and VDD 9.612 um
east of each VSS strap (6.48 and 10.039 um at 2.5:1). M8 keeps 21.6 um. The integration notes give both outlines'
grids.

The clock plan is the same tree: a trunk on M6 and M7 from the south-west corner east along the south
edge and north to the core centre (96.1, 60.1) um, an H to the centres of the four quadrants, and one tap
for each region of a 4 x 2 grid (47.5 x 59.0 um regions). From the corner, the trunk is 154 um (166 um at
2.5:1) and an H arm 77 um (83 um), and a leaf reaches at most 53 um from its tap in either outline, so
the farthest register is about 308 um of tree from the corner against about 332 um. The 2.5:1 part's
tree measured 315.3 ps of insertion at SS (run 051), of which about 165 ps reach the H ends (run 021).
The narrow trunk and H are 7% shorter and keep two trunk buffers ahead of the root at the 90 um step,
so the narrow tree is estimated at about 303 ps at SS, within the 350 ps limit. Skew is set by the
leaves, which keep their size, so it is expected near the 2.5:1 part's 36 ps. Quadrant centres and taps
that fall on a macro (the north-west H end on key words 3 and 4, the north-east one on the east data
SRAM, the north-west tap on the left key column) are legalized to the nearest free rows, as the
north-east H end is at 2.5:1, and the tap balance evens out the arms that this makes unequal.

The spare clusters stand on an 8 x 5 grid (23.76 x 23.60 um pitch), 40 clusters as before. Reach is
the straight-line distance from a cell's centre to the centroid of the nearest complete cluster, as
``make spare-reach`` measures it, and a grid point is at most 16.7 um from any point of its cell. Nine
grid points fall on macros, and their clusters move to the nearest free rows, up to 12 um. The
review's worst free site after those moves lies 17.0 um from a cluster. The version ties stay at the south-west corner beside the ID
register's read logic, which the AXI block keeps there.

The 16 scan chains are stitched by location after the first placement and ordered by leaf clock driver
after the tree, as at 2.5:1. ``scan_in`` and ``scan_out`` of chain n sit at the n-th sixteenth of the
south edge, and the ``axi_clk`` chain keeps scan pair 1.

256-key derivative
------------------

A processor generation with 256 key IDs a slice uses the same unit with 8-bit key IDs. The derivative
is the 1.25 GHz part with a larger key store, in a 2.5:1 outline sized for its own netlist, and it is
signed off as a fourth part (``signoff/pzu_k256.toml``). Its views carry the cell name ``pzu_k256``,
so that a library cannot confuse it with the 128-key macro.

Everything else holds as for the 128-key part: ciphertext and MAC, 16 pages in flight, lookup and
retire answers within 3 cycles, installs and retire queries 3 cycles west to east on matched pins, one
line every 64/3 cycles, full scan and clock gating, the AXI4-Lite port, the spare cells, the
metal-programmable version and the ECO stage. So do the clocks (0.8 and 1.6 ns), uncertainties, modes,
port budgets, the SLVT cap, the insertion and skew limits, the IR limit, the routing layers and the
edges.

RTL and parameters
~~~~~~~~~~~~~~~~~~

The top ``pzu`` takes the parameter ``KEY_ID_BITS`` (7 or 8, 7 by default). Every key ID in the
design is ``KEY_ID_BITS`` wide, and the key store chooses its macros from it. The derivative's top is
the module ``pzu_k256``, which holds one ``pzu`` with ``KEY_ID_BITS`` = 8 and the same ports, so its
netlist, LEF, Liberty and GDS carry that name. Its cell names therefore begin with ``u_pzu.``. Every
script that finds a cell by name must accept that prefix: the version ties are found by a pattern that
is not anchored (and placement stops unless it finds all eight), the constraints name only ports and the
flow's own cells, and the path groups of the reports match the unit's name anywhere in the path.

The 128-key parts must not change. At ``KEY_ID_BITS`` = 7 every signal has its former width, and the
key store keeps its five 128x64 macros under their former instance names. A generate ``if`` would put
them into a new scope and rename them, so the macro type is chosen by the bounds of two generate loops
instead: the loop of 128x64 words runs five times at 7 bits and not at all at 8, and the loop of split
words the other way round. Synthesis of ``pzu`` must give the netlist of release 2.1 byte for byte, and
both released layouts must come out equal to release 2.1's file for file (``final.def``, ``final.v``,
``final.odb``). ``KEY_ID_BITS`` takes 7 or 8 only. The ID register tells the two apart:

==========  ======================================================  ==============  ==============
bits        field                                                   128 keys        256 keys
==========  ======================================================  ==============  ==============
[31:16]     0x505A                                                  0x505A          0x505A
[15:8]      version                                                 0x01            0x01
[7:4]       key ID width less 7 (key count = 128 x 2^field)         0               1
[3:0]       ``NUM_ENGINES``                                         3               3
==========  ======================================================  ==============  ==============

The field was 0 in every earlier release, so the 128-key part's ID stays 0x505A0103, and the derivative
reads 0x505A0113.

Where the key ID widens
~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ==================================================  ==================
unit                   registers and logic                                 added at 8 bits
=====================  ==================================================  ==================
ports                  ``req_key_id``, ``kiw_key_id``, ``kie_key_id``,     5 pins
                       ``krw_key_id``, ``kre_key_id``
key chain              install and query key IDs in the west, middle and   6 flops
                       east stages
page table             16 entry key IDs and the accepted request's key     17 flops
key pending            16 copied key IDs and the accept's key, 34          17 flops, 34 XOR
                       compares (query and install against the 16 entries
                       and the accept)
sequencer              the loading buffer's key ID and its 16-way select   1 flop
key store              installed vector (256 bits), its set decode and     128 flops, about
                       the NOT_INSTALLED read, macro addresses             400 gates
registers              ID register field                                   none (a constant)
=====================  ==================================================  ==================

A key ID is compared on all its bits everywhere, so keys k and k + 128 are separate keys. A retire query
for one is not busy because the other has pages in flight, and an install to one does not set the
other's installed bit or flag INSTALL_PENDING for the other's pages. The registered accept is the only
compare that decides the same-cycle cases, so these are tested at 256 keys:

- a retire query for k in the cycle that a request for k + 128 is accepted answers idle,
- an install to k in that cycle leaves INSTALL_PENDING clear,
- a request for k + 128 accepted 1 or 2 cycles after a word-4 install to k was at the west pins still
  sets NOT_INSTALLED for the request if k + 128 was never installed.

The pending check holds 153 flops at 8 bits (136 at 7).

Key store
~~~~~~~~~

The key store holds five 64-bit words a key (K1 low and high, K2 low and high, H) in ten
``fakeram7_256x32`` macros. Word w is split over two macros at one address, the key ID: macro 2w holds
bits 31:0 and macro 2w + 1 bits 63:32.

- An install writes both macros of its word in the same cycle, with the address ``kiw_key_id`` as
  registered in the chain's middle stage and the two halves of ``kiw_data``. An install is one transfer
  and the chain never stalls, so no half is ever written without the other.
- A prefetch read of word w reads both macros in one cycle. Each pair is granted as one macro was, in a
  cycle in which no install writes that word, and both halves are captured together into the
  sequencer's key buffer.
- The 256x32 has the 128x64's timing tables (clock-to-output, setup and hold, typical view only), so
  the read keeps its cycle: macro outputs are registered in the key buffers in the cycle after the
  read, and key expansion reads those registers as before. The key store grows from 46.4 x 66.8 um to
  72.0 x 85.0 um, and its farthest pins (word 0, top of the first channel) lie about 25 um further from
  the table column than before. The SRAM pin paths had +44.8 ps when release 1.2's layout was timed at
  0.8 ns (run 048). The derivative's paths from the macros to the key buffers are judged on its first
  placement, before detailed routing.
- Each macro has its own wrapper and clock gate, as the 128x64 macros have, and both gates of a word
  take the same enable.

=========================  ======================  ============  ===============================  ========
instance                   macro                   size (um)     contents                         power
=========================  ======================  ============  ===============================  ========
key store, words 0 to 3    8 x fakeram7_256x32     8.36 x 42.0   K1 and K2 halves, by key ID      2.222 mW
                                                                                                  each
key store, word 4          2 x fakeram7_256x32     8.36 x 42.0   H halves, by key ID              2.222 mW
                                                                                                  each
line buffer                as the 128-key part     as before     as before                        3.889 and
                                                                                                  0.889 mW
=========================  ======================  ============  ===============================  ========

The SRAM power for IR analysis is 31.8 mW (22.2 mW in the key store) against 20.7 mW in the 1.25 GHz
part, at one access per cycle. The 256x32 figure is a planning estimate, the 128x64's at the same
capacity. The key store then draws 70% of the SRAM load over 24% of the core at the west end, though
the power density over it (3.6 uW/um2) hardly changes. The 1.25 GHz part's drop was 1.02% on VDD and
0.63% on VSS (run 051), highest at a leaf clock buffer beside the key store. With the same straps the
derivative is estimated at about 1.3% on VDD, against the 2.5% limit, and sign-off measures it with
all ten key macros at 2.222 mW. M5 to M7 straps over the key store would be added only if the drop
came near the limit.

Size
~~~~

The derivative adds about 170 flops and 500 gates to the 128-key netlist, about 100 um2 at synthesis
(128 installed flops at 0.29 um2 and their decode and select, the rest in the widened registers). It
has 15 more spare clusters (below), about 56 um2. The estimates at RTL freeze:

=========================================  =====================  =====================
item                                       1.25 GHz part          derivative (estimate)
=========================================  =====================  =====================
standard cells after the polarity step     6,770 um2              about 6,870 um2
macros, from their outlines                5,094 um2 (5+2+2)      6,799 um2 (10+2+2)
placed cells, spares beside                51,467                 about 52,200
standard-cell area with spares             8,035.7 um2            about 8,200 um2
=========================================  =====================  =====================

The placed-cell estimate adds about 670 new cells and about 60 hold buffers at the 55 more SRAM inputs
(420 against 365) to the 2.5:1 layout's count, 52,197, and tap and row-end cells for 25 more rows
that the first floorplan counts. Both stay under the goals of 53,000 cells and 8,300 um2, with about
800 cells to spare.

Power goal
~~~~~~~~~~

The derivative's workload power at TT is at most **66.6 mW**. Sign-off measures the workload's power as
the Liberty views give it with the workload's activity, cells and SRAM views together, and adds each
SRAM's figure for IR analysis at one access per cycle. The 1.25 GHz part's 55.5 mW goal was set beside
20.67 mW of those fixed figures (five 128x64 at 2.222 mW, two 64x256 at 3.889 mW and two 64x28 at
0.889 mW), so it allows 34.8 mW for the cells and the SRAM views. The derivative runs the same logic at
the same clock and workload with 170 more flops and a larger key store, and its fixed figures are its
own: ten 256x32 at 2.222 mW, two 64x256 at 3.889 mW and two 64x28 at 0.889 mW, 31.78 mW. Its goal is
the 34.8 mW beside its own 31.78 mW:

=================================================  ===============  ===============
item                                               1.25 GHz part    derivative
=================================================  ===============  ===============
fixed SRAM figures at one access per cycle         20.67 mW         31.78 mW
cells and SRAM views with the workload (allowed)   34.8 mW          34.8 mW
workload power goal                                55.5 mW          66.6 mW
=================================================  ===============  ===============

A goal of 55.5 mW, the 1.25 GHz part's, would leave the derivative's cells and SRAM views 23.7 mW,
less than the same logic draws in the 1.25 GHz part. The standard-cell area goal (8,300 um2 with the
spares) and the placed-cell limit (53,000) are the 1.25 GHz part's, and the limits that the derivative
is held to do not change.

Floorplan
~~~~~~~~~

The die is a 2.5:1 rectangle on the row and site grid (2.16 + 0.270 n by 2.16 + 0.054 m um), sized for
53% starting utilization of the derivative's netlist after the polarity step, and fixed once that
netlist is frozen. The width must divide into whole nanometres by the chip strap count, with the half
pitch on the 1 nm grid, so that VDD stands halfway between VSS straps. Among the sizes within 0.1% of
2.5:1 and of 53%, the one whose M9 pitch lies nearest 20 um is taken. With the estimate above, n = 374
rows and m = 4,731 sites give:

======================================  =====================  ==========================
item                                    1.25 GHz part          derivative (estimate)
======================================  =====================  ==========================
die                                     240.948 x 96.390 um    257.634 x 103.140 um
die area (at most 27,000 um2)           23,225.0 um2           26,572.4 um2
core                                    238.788 x 94.230 um    255.474 x 100.980 um
starting utilization                    52.73%                 about 53.0%
M9 pitch (straps across the die)        20.079 um (12)         19.818 um (13)
======================================  =====================  ==========================

The final die is chosen by this rule from the frozen netlist and written into the flow's settings. The
netlist came to 6,854.7 um2 of cells after the polarity step, and the rule then gives the estimate's
size, 257.634 x 103.140 um at 52.93% (run 059).

::

      north:              req_ lk_     wr_ (616 pins, over the line buffer)
    +-+----------------------+------+-----------+-----+-----------+--------+
    |w| key store, 5 x 2     | page | LB data lo|drain| LB data hi| east   |
    |e| lo|hi  lo|hi  lo     | table| (MY)      |chan-| (R0)      | chain  |
    |s| w0,1   w2,3   w4     | seq. | MAC lo    | nel | MAC hi    | output |
    |t|                      |      |           |     |           | regs   |
    | |                      |------+-----------+-----+-----------+--------|
    |r|                      |                                             |
    |e|                      |  engine 0, hash | engine 1, hash | engine 2 |
    |g+----------------------+                                             |
    | middle stage, pending copy, AXI, resets |                             |
    +----------------------------------------------------------------------+
      south:  clocks and resets (south-west corner), s_axi_, scan

- The line buffer and its drain channel keep their rules: the channel (21.6 um) is centred at 64% of
  the core width, the data SRAMs hang from the north edge on either side with their pins facing it, and
  the MAC SRAMs sit below them. The line buffer reaches 53.8 um down from the north edge.
- The key store stays in the west, 8.64 um from the core edge, in five columns of two macros that hang
  from the north edge. Columns 1 and 2, and 3 and 4, face a 12.96 um channel each (MY, then R0), so each
  word's low and high halves sit side by side across one channel and share its address and data wires.
  Words 0 and 1 use the first channel, words 2 and 3 the second. The fifth column holds the two halves
  of H, mirrored so that its pins face the logic to the east. Between the backs of columns 2 and 3 only
  the two halos (2.16 um) remain. The key store is then 72.0 um wide and reaches 85.0 um down from the
  core top, to y = 17.1 um.
- The chain pins at the middle of the west edge (y = 46.1 to 57.1 um) lie beside the lower macro of the
  first column (y = 17.1 to 59.1 um). The chain input registers sit in the 7.5 um strip west of the key
  store, and the middle stage, the pending copy, the installed vector and the AXI block in the 15 um
  under it. The chain's install data reach the key store's channels from below.
- Between the key store (x = 81.8 um) and the line buffer (x = 120.6 um) the page table and sequencer
  have a 38.8 um column under the request and lookup pins.
- The engines fill the south band under the line buffer and east of the key store, 46 um tall under
  the line buffer, and the core east of the line buffer, each in a region of its own (below), with
  their write side facing north.

One arrangement table in the flow's settings gives each part's key columns (their macros and
orientation); the placement script computes every position from the core, the macro sizes, the halo
and the channel, as for the 128-key parts.

Pins follow the 1.25 GHz part's rules, taking only free tracks:

==============  ===============================  ======  =====  ==========================================
edge            ports                            layer   pins   span
==============  ===============================  ======  =====  ==========================================
west            ``kiw_*``, ``krw_*``             M6      86     11.0 um centred on y = 51.6 um
east            ``kie_*``, ``kre_*``             M6      86     same heights as the west pins
north           ``req_*``, ``lk_*``              M5      99     10.4 um, centred between key store and
                                                                line buffer (x = 101.2 um)
north           ``wr_*``                         M5      616    65.0 um, centred on the channel
south           ``s_axi_*``                      M5      106    16.8 um at three tracks, centred at 14% of
                                                                the core (x = 36.9 um)
south           ``scan_*``                       M5      33     one pair per sixteenth of the core
south-west      clocks and resets                M5      4      within 2 um of the corner
==============  ===============================  ======  =====  ==========================================

The pin scripts take every port's width from the netlist, so the key ID pins need no setting.

The power grid keeps its straps. M9 runs north-south at the die width over the chip strap count (13
straps of 19.818 um with the estimate, VSS 6.48 um from the west edge and VDD 9.909 um east of each
VSS strap), so the straps of two abutted derivative instances stand at one pitch across their shared
edge. The chip grid of a die with the derivative must use that pitch, which the integration notes give
from the final die. The key store's ten macros get the macro grid on M5 over their M4 supply pins, as
the other macros do.

Placement by data flow
~~~~~~~~~~~~~~~~~~~~~~

Release 2.2's layout (run 059) left the placer free, and it split two engines: the hashes of engines 0
and 1 sat at x = 111 to 175 um, 60 to 100 um west of their rounds and key expansions at x = 215 to
251 um, and engine 2 lay under the key store. Each engine's command key registers (``k1_q``, ``k2_q``,
256 flops) were spread from x = 53 to 214 um, between the sequencer's key buffers and the key
expansion, and the key buffers themselves from x = 24 to 198 um. The two paths that lost most from
placement to the global routes cross those gaps: the key select (``pair_kind``, through the 128-bit
``k1_q``/``k2_q`` multiplexer into the key expansion's S-boxes, 15 cells deep) and the hash's word select
(``word_index`` over the 512 ciphertext bits, 12 cells deep, fan-out 64). Both are deep paths inside one
engine; the short paths between units (key buffer to command registers, ciphertext registers to the line
buffer) were kept short instead. The north-west clock tap served 847 registers in the key store's two
channels (the installed vector and the pending copy's key IDs among them), and set the tree's latest
arrival, 344 ps with BUFx12f taps.

The derivative's floorplan therefore follows its data flow: key store (west) to the sequencer's key
buffers (the column east of the key store), to each engine's command registers, key expansion, rounds,
ciphertext registers and hash (south and east), to the line buffer (north, centre). The macros, pins,
die, grid and spare clusters stay as above. Two things change, both set by the outline table and both
for global placement only; the 128-key outlines have neither (``flow/regions.tcl``).

- Engine regions. Each engine's cells are held in a region of its own during global placement, and no
  other cell enters a region while it stands. A region is one rectangle, since the placer holds a region
  to its bounding box: a first region of four boxes let 15 of engine 2's cells settle in engine 1's part
  of it (run 067). The east engine's rectangle spans the core's full height east of the line buffer's
  halo; the other two share the band under the line buffer, from the key store's halo (x = 82.8 um) and
  from the core's south edge to the MAC SRAMs' halo (y = 1.1 to 47.2 um), cut north to south by free area
  (the channel mouth's soft blockage counted out). The middle region lies under the channel mouth, which
  every engine's write data cross into the line buffer: with three equal regions it drew 2,501 of the
  placement's 4,610 crowded-area violations, against 313 and 292 in the others (run 067), so it takes a
  fifth more room (weights 1 : 1.2 : 1, west to east). Engine 0 then stands at x = 82.8 to 143.7 um
  (2,785 um2 free), under the low data SRAM; engine 1 at x = 143.7 to 221.5 um (3,337 um2), under the
  channel mouth and the high data SRAM; engine 2 at x = 221.5 to 248.9 um (2,770 um2), the core's full
  height. A strip 7.56 um deep along the east edge, as deep as the west strip, stays outside the regions
  for the east chain's registers and port buffers beside their pins. An engine's cells are its registers
  and clock gates (by name, under ``g_engine[i]``) and every combinational cell whose outputs reach only
  that engine's registers: 12,665 to 12,713 cells and 1,807 to 1,812 um2 an engine, so the regions start
  54 to 65% full, against 44% over all the free rows (7,520 um2 of cells at global placement). Cells
  shared between engines, the sequencer's key buffers and all other units stay outside. Global
  placement stops if an engine cell ends outside its region, and prints how many other cells lie inside
  each (the cells that overlap a region's edge). The regions are then removed, and a second, incremental
  global placement from those places, with the key channels still blocked, evens the density to the
  core's target: with the regions alone, every engine kept its hash beside its round but the middle
  engine's paths missed by 78 ps on the global routes, and the incremental pass took that to a few
  picoseconds while the hashes stayed within 28 to 51 um of their rounds (118, 90 and 70 um in run 059).
  Port buffers, repair, the tree and hold buffers then legalize freely.
- Key channels kept for wires. Both key channels (x = 18.1 to 31.0 um and 49.9 to 62.9 um, from the key
  store's bottom at y = 17.1 um to the core top) take a soft placement blockage for global placement, so
  that no register settles between the key macros. Each channel carries the pins of four macros (75
  signal pins each, on M4 at the macros' facing edges: read data 0.05 to 16.4 um above each macro's base,
  write data 17.7 to 34.1 um, address and enables 35.4 to 41.4 um), about 216 nets against 359 M3, 270
  M5 and 202 M7 tracks across the 12.95 um. The installed vector, the pending copy's key IDs and the key
  store's control then settle under the key store (x = 1.1 to 82.8 um, y = 1.1 to 16.0 um, 1,217 um2 of
  free rows, shared with the AXI block and the chain's middle stage) and in the column beside the fifth
  key column (2,015 um2); the west strip (643 um2) keeps the chain's input registers by the west pins.
  Outside the regions, about 5,100 um2 of free rows hold about 1,720 um2 of other cells. The spare
  clusters are placed at the floorplan, before the blockage exists, so the eight that stand in the key
  channels stay there. The key macros' clock gates are placed by the tree stage beside their clock pins,
  as before.

Paths that the floorplan shortens and lengthens, against run 059 (estimates from the regions and the
macros' pins, judged at placement by ``make k256-flow-paths``):

==================================================  ===============  ====================================
path                                                run 059          data-flow floorplan
==================================================  ===============  ====================================
command key registers to key expansion (15 cells)   up to 160 um     inside one region, under 60 um
hash word select over the ciphertext (12 cells)     60 um wide hash  inside one region, under 60 um
key buffers to command key registers (2 cells)      20 to 140 um     20 to 275 um (engine 2, corner
                                                                     to corner; 162 um centroid to
                                                                     centroid)
sequencer issue to an engine's command gate         20 to 150 um     20 to 230 um (engine 2)
enable (issue logic: spacing count, credits, key
buffer state, then the gate enable)
ciphertext registers to data SRAM pins (one mux)    30 to 70 um      engine 0 about 10 to 70 um to the
                                                                     low SRAM's pins (x = 153.8 um);
                                                                     engine 1 under the mouth; engine 2
                                                                     34 to 80 um to the high SRAM's pins
                                                                     (x = 175.4 um), over that SRAM on
                                                                     M5 to M7
install data to the key SRAMs' write pins            up to 70 um     up to 110 um (five macros a bit,
                                                                     about 300 um a net)
key SRAM read data to the key buffers                up to 100 um    52 to 105 um, over the key macros on
                                                                     M6
==================================================  ===============  ====================================

The key path and the install data are register to register through one or two cells; at about
0.4 ps/um of buffered wire, 275 um takes about 110 ps of an 800 ps cycle. The issue path ends at a clock
gate's enable, whose clock arrives early, so it is read per engine at the first placement. The SRAM
input paths had +44.8 ps at 0.8 ns in release 1.2 (run 048) with shorter wires, and are read again at
the first placement. If the key SRAMs' write pins then fail, the channel blockage gives way to a region
under the key store that holds only the installed vector and the pending copy.

The clock taps keep their 4 x 2 grid. Loads expected from the regions before the first build (each
engine's 1,781 registers spread over its region, the installed vector and the pending copy under the key
store, the other units' registers where run 059 placed them; 9,241 clock pins with the gates), and as
built (run 067):

============  ==================================================  ========  ==========  ========
tap           registers                                           run 059   expected    built
============  ==================================================  ========  ==========  ========
south-west    control registers, key buffers, middle stage        790       about 720   744
north-west    chain input registers, key macro gates              847       about 250   184
tap 10        engine 0, key buffers' east rows                    1,122     about 1,380 1,355
tap 11        page table, installed vector, pending copy          1,310     about 1,360 1,392
tap 20        engine 0 (east part), engine 1 (west part)          2,031     about 1,510 1,763
tap 21        line buffer, drain                                  1,048     about 1,000 1,006
tap 30        engine 1 (east part), engine 2 (south half)         1,429     about 1,660 1,526
tap 31        engine 2 (north half), east chain                   512       about 1,370 1,119
============  ==================================================  ========  ==========  ========

With no register in the key channels the north-west tap becomes an early one, and the latest taps are
the engine taps. The step from BUFx16f to BUFx12f grows with a tap's load (the slow Liberty gives 1 ps
at 46 fF, 5 at 92, 15 at 184 and 33 at 369 fF), and run 059's north-west tap went from 317.8 to 344 ps
with it. Run 059's heaviest engine tap read 327.2 ps with BUFx16f (tap 30, 1,429 registers); with
BUFx12f and more registers the engine taps were expected at 345 to 355 ps at SS before balance, at or
over the 350 ps limit, and the tree is judged on each placement before routing: every tap at most
340 ps at SS before balance. If the engine taps were over, the next attempt would halve each tap's
load with the derivative's tap grid at 4 x 4 (each quadrant's node driving four taps over regions of
63.9 x 25.2 um, about 580 registers each), and if no attempt came under, the taps would keep BUFx16f.
As built, the engines' compact leaf clusters keep every BUFx12f tap between 298 and 320 ps before
balance and 328 ps after it (the tree stage's estimate, run 067), so the 4 x 4 grid, tried once, is not
used.

The spare grid does not change (11 x 5 clusters placed at the floorplan, 15.4 um of largest reach
against 20 um). The power grid does not change. Run 059's static drop, 0.75% on VDD and 0.60% on VSS,
came from sign-off's analysis with all 14 SRAMs as sources (35.0 mW of the 60.86 mW: the fixed 31.78 mW
and the views' own); the key store section's estimate before any layout was 1.3%. The engines now draw
from their regions at 53% fill against 49% in run 059's band, so the drop is expected between the two,
under 1.3% against the 2.5% limit.

Every attempt is judged at placement and on the global routes with the 128-key outlines' settings (a
10 ps setup margin at placement, BUFx12f first taps): no overflow and no failing end at 1.25 GHz on the
global routes, the engines' paths against run 059's, each engine's hash against its round, the SRAM pin
and issue paths per engine, the tree under 350 ps at SS before balance with room to balance. Only then is
it routed. The plan was reviewed before it was built (design review R49 to R62).

The BUFx12f taps hold. The 10 ps margin does not: in six placements with it (run 067) the middle engine's
key select or hash word select missed by 1.8 to 78 ps on the global routes, while the other two engines
held +4 to +25 ps, and the best of them (the weighted regions) failed two ends by 1.8 ps. Setup repair at
placement therefore keeps 20 ps for the derivative (50 ps in release 2.2, 10 ps at 128 keys), with
which the global routes hold +3.4 ps at 1.25 GHz and no failing end. What limits the 10 ps margin is the
middle engine's place under the channel mouth, whose write traffic it shares with the line buffer's
input logic.

Clock tree
~~~~~~~~~~

The tree is the same: a trunk on M6 and M7 from the south-west corner east along the south edge and
north to the core centre, an H to the quadrant centres, and a 4 x 2 grid of taps. The derivative's die
is 7% wider and 7% taller than the 1.25 GHz part's, so the trunk (about 178 um against 166 um), the H
arms (about 89 um against 83 um), the tap offsets and the leaf reach (regions of 63.9 x 50.5 um) are
7% longer, and the farthest register is about 355 um of tree from the corner against 332 um. Scaling
the 1.25 GHz part's whole 315.3 ps of insertion at SS (run 051) by that length gives about 337 ps,
within the 350 ps limit with 13 ps to spare. The 5% derate then takes 32.2 ps from a path's budget
where the timing budget below allows 28.5 ps for a 300 ps tree, which the first placement's timing
shows. The trunk keeps two buffers ahead of the root at the 90 um step. The leaves keep their sizes, so
skew is expected near 36 ps. Four nodes fall on the key store and move about 3 um into a key channel:
the north-west quadrant centre and left tap, and the south-west quadrant centre and left tap. The
north-east centre falls on the east data SRAM, as at 2.5:1. Each key macro's clock gate sits straight
off its tap beside the macro's clock pin, so the ten macro branches are balanced like the five before.

Spare cells
~~~~~~~~~~~

The clusters stay on a grid of at most 24 um, which over the derivative's core gives 11 x 5 clusters
(23.24 x 20.20 um) instead of 10 x 4. A grid point is then at most 15.4 um from any point of its cell,
against the 20 um limit, and clusters that fall on the key store move to the nearest free rows. The 55
clusters add 15 x 24 cells (about 56 um2) to the spares. The version ties stay at the south-west
corner.

Scan
~~~~

The derivative has about 170 more flops in the same 16 chains (about 11 more a chain), stitched by
location and ordered by leaf clock driver as before, with the ``axi_clk`` chain on scan pair 1.

Verification
~~~~~~~~~~~~

The reference model takes the key count. The vectors for 256 keys are written by the same generator
into files of their own, with keys 0, 127, 128 and 255 and pairs k and k + 128 installed with different
values. The testbench takes the key count from the design description (``design_k256.json``, written
from ``design.json`` by a script), and every earlier run keeps its stimulus and checks at 128 keys. At
256 keys it adds installs and retires at both ends of the range and across bit 7, keys k and k + 128
with pages in flight under both, retire queries for one while the other is busy, the same-cycle cases
of the registered accept listed above, and the workload with keys over the whole range. The four-state
check, the control port bench with its ID read, and the equivalence chain (RTL, synthesis, polarity
step, placed netlist) run for both tops. On the derivative's layout CI also runs the early sign-off,
the floorplan and scan target check, spare reach and the scan shift, and sign-off holds it to its own
limits (die area at most 27,000 um2). The pipeline model abstracts key IDs to two values and leaves out
the installed bits and the key store, so it cannot tell keys k and k + 128 apart. Their separation
rests on the testbench.

Clock plan
----------

Both clocks enter at the south-west corner, where the chip's clock spine drops. A buffered trunk on
M6 and M7, with double spacing, runs from the corner to the centre of the core and feeds
an H-tree. The rule doubles spacing only, because the kit allows no double width on M6 and M7. Its four ends sit at the centres of the quadrants, and each drives the taps of its
quadrant, one for each region of a 4 x 2 grid. The taps drive the leaf trees, which include the
clock gates. The ``axi_clk`` tree is delayed to the same insertion as ``core_clk``, because its
registers exchange single-cycle paths with ``core_clk`` registers.

======================================  ===========================
quantity                                value
======================================  ===========================
insertion delay, every corner           at most 350 ps
insertion delay planned at SS           300 ps
skew, every corner                      at most 80 ps
======================================  ===========================

The east chain registers are the farthest sinks, about 285 um of tree from the corner on the
estimated outline, so the H-tree is balanced against them. Port registers sit near the mean
arrival, so that neighbouring instances see nearly the same clock at their shared chain pins.

Timing budget
-------------

At SS, 0.63 V, 100 C a simple LVT gate with a fanout of 2 or 3 takes 35 to 47 ps. The logic of a
``core_clk`` cycle is derived as follows, with the derate taken over whole clock paths, without
credit for the common trunk.

=============================================================  ===============  ===============
item                                                           1.125 GHz (ps)   1.25 GHz (ps)
=============================================================  ===============  ===============
period                                                         888.9            800
setup uncertainty                                              -27              -27
local skew between launch and capture                          -30              -30
setup time of a scan flop                                      -30              -30
clock-to-output of a scan flop                                 -77              -77
5% derate on launch clock (300 ps) and capture clock (270 ps)  -28.5            -28.5
5% derate on the data path                                     -36.8            -32.6
left for logic and wire                                        about 660        about 575
reserve for slew and detours after placement                   -30              -30
**planned logic and wire per cycle**                           **630**          **545**
=============================================================  ===============  ===============

At 1.125 GHz that is 14 or 15 gate levels, and at 1.25 GHz 12 or 13 in LVT. The deeper paths of the
faster part (the event counters' increment, the key expansion's byte select and the hash's word
select, up to 18 levels) close with SLVT on their worst cells. A whole AES round is about 16 levels, or about 670 ps, so it does not
fit, and closing it with SLVT would take every engine S-box, about a third of all cells, against
the 28% cap. The round is therefore split into two register stages of 8 or 9 levels each, near
400 ps, and two operations are interleaved so that an engine still completes a round per cycle.
The key expansion is split the same way. The hash digit step and the lookup compare are about 9 levels
each. SLVT is the repair reserve and stays at most 28% of cells.

A 128-way select of per-key pending flags, carried to the chain's middle stage, would take about
690 ps with its wire. The pending check avoids it. Its 16-way key compare starts from the copy
registered beside the middle stage and from the west-stage key, and ends in the middle-stage
register.

Port paths
~~~~~~~~~~

The constraints measure each port budget from the mean clock arrival at the block's registers, so
the insertion delay cancels, and two abutted instances see the same budgets on both sides of their
shared pins. The last two columns subtract the setup uncertainty (54 ps on ``axi_clk``) and 77 ps of
clock-to-output from the share of the period left inside, before derate.

=======================  ==========================  =====================  =====================
outputs                  budget outside              left, 1.125 GHz        left, 1.25 GHz
=======================  ==========================  =====================  =====================
``kie_*``, ``kre_*``     35% (311 or 280 ps)         about 470 ps           about 415 ps
``wr_*``                 40% (356 or 320 ps)         about 430 ps           about 375 ps
``req_*``, ``lk_*``      45% (400 or 360 ps)         about 385 ps           about 335 ps
``s_axi_*``              50% of ``axi_clk``          about 760 ps           about 670 ps
=======================  ==========================  =====================  =====================

Every output is driven from a register placed near its pin. The chain inputs and outputs have no
logic between the pin and its register. ``req_ready`` and ``wr_valid`` have one gate after their
register, the AND with the core domain's stage-1 reset register, and the AXI readies a few gates
from their own registers and the AXI domain's reset registers.

Inputs have zero minimum delay from the same reference. Their hold needs only the hold time, the
uncertainty and the capturing register's offset from the mean arrival, which the flow's hold repair
covers.
