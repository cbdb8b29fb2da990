Interface
=========

One PZU instance sits beside each cache slice. The slice requests pages to be zeroed on the north edge, asks whether a line is still owned by the block, and receives the finished lines on the write port. The key manager reaches all 32 instances through two chains that enter on the west edge and leave on the east edge. Software sees a small AXI4-Lite register file on the south edge.

All core ports are sampled and driven on the rising edge of ``core_clk``. A cycle below is one ``core_clk`` cycle unless it says otherwise. The AXI4-Lite port runs on ``axi_clk``, which is ``core_clk`` divided by 2 and phase-aligned, so every ``axi_clk`` rising edge is also a ``core_clk`` rising edge.

The top parameter ``NUM_ENGINES`` (1 to 3, 3 by default) sets the number of line engines and is readable in the ID register.

The top parameter ``KEY_ID_BITS`` (7 or 8, 7 by default) sets the width of every key ID port and the number of keys, 2 to the power ``KEY_ID_BITS``. The 128-key parts have 7-bit key IDs. The 256-key derivative is the module ``pzu_k256``, with the same ports and 8-bit key IDs, and reads its key count in the ID register. Tables below give the 128-key widths, and every rule holds at 8 bits with the key ID compared on all its bits, so keys k and k + 128 are separate keys.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

============== ===== ===== ========= ==============================================
Name           Dir   Width Clock     Meaning
============== ===== ===== ========= ==============================================
core_clk       in    1               core clock, 1.125 or 1.25 GHz by part
core_rst_n     in    1     core_clk  core domain reset, active low, synchronous
axi_clk        in    1               AXI4-Lite clock, core_clk / 2, phase-aligned
axi_rst_n      in    1     axi_clk   AXI domain reset, active low, synchronous
============== ===== ===== ========= ==============================================

Page request (north)
~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ========= ==============================================
Name           Dir   Width Clock     Meaning
============== ===== ===== ========= ==============================================
req_valid      in    1     core_clk  a page request is presented
req_ready      out   1     core_clk  the block can accept a request in this cycle
req_page       in    40    core_clk  physical page number, address bits 51:12
req_key_id     in    7     core_clk  key ID of the page
============== ===== ===== ========= ==============================================

Hazard lookup (north)
~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ========= ==============================================
Name           Dir   Width Clock     Meaning
============== ===== ===== ========= ==============================================
lk_valid       in    1     core_clk  a lookup is presented
lk_line        in    46    core_clk  line address, physical address bits 51:6
lk_resp_valid  out   1     core_clk  answer to the lookup presented 3 cycles earlier
lk_resp_hit    out   1     core_clk  the line is still owned by the block
============== ===== ===== ========= ==============================================

Line write (north)
~~~~~~~~~~~~~~~~~~

============== ===== ===== ========= ==============================================
Name           Dir   Width Clock     Meaning
============== ===== ===== ========= ==============================================
wr_valid       out   1     core_clk  a finished line is presented
wr_ready       in    1     core_clk  the data banks take the line in this cycle
wr_line        out   46    core_clk  line address ``{page, line index}``
wr_data        out   512   core_clk  ciphertext, block j on bits 128j+127:128j
wr_mac         out   56    core_clk  MAC of the line
============== ===== ===== ========= ==============================================

Key install chain (west in, east out)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ========= ==============================================
Name           Dir   Width Clock     Meaning
============== ===== ===== ========= ==============================================
kiw_valid      in    1     core_clk  an install word arrives from the west neighbour
kiw_key_id     in    7     core_clk  key ID
kiw_word       in    3     core_clk  word index, see below
kiw_data       in    64    core_clk  key word
kie_valid      out   1     core_clk  ``kiw_valid`` 3 cycles later
kie_key_id     out   7     core_clk  ``kiw_key_id`` 3 cycles later
kie_word       out   3     core_clk  ``kiw_word`` 3 cycles later
kie_data       out   64    core_clk  ``kiw_data`` 3 cycles later
============== ===== ===== ========= ==============================================

Retire query chain (west in, east out)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ========= ==============================================
Name           Dir   Width Clock     Meaning
============== ===== ===== ========= ==============================================
krw_valid      in    1     core_clk  a retire query arrives from the west neighbour
krw_key_id     in    7     core_clk  key ID asked about
krw_busy       in    1     core_clk  an instance further west holds a page of the key
kre_valid      out   1     core_clk  ``krw_valid`` 3 cycles later
kre_key_id     out   7     core_clk  ``krw_key_id`` 3 cycles later
kre_busy       out   1     core_clk  ``krw_busy`` ORed with this instance's busy
============== ===== ===== ========= ==============================================

Control (south)
~~~~~~~~~~~~~~~

============== ===== ===== ========= ==============================================
Name           Dir   Width Clock     Meaning
============== ===== ===== ========= ==============================================
s_axi_awvalid  in    1     axi_clk   write address valid
s_axi_awready  out   1     axi_clk   write address ready
s_axi_awaddr   in    12    axi_clk   write byte address
s_axi_wvalid   in    1     axi_clk   write data valid
s_axi_wready   out   1     axi_clk   write data ready
s_axi_wdata    in    32    axi_clk   write data
s_axi_wstrb    in    4     axi_clk   write byte strobes
s_axi_bvalid   out   1     axi_clk   write response valid
s_axi_bready   in    1     axi_clk   write response ready
s_axi_bresp    out   2     axi_clk   write response, OKAY (00) or SLVERR (10)
s_axi_arvalid  in    1     axi_clk   read address valid
s_axi_arready  out   1     axi_clk   read address ready
s_axi_araddr   in    12    axi_clk   read byte address
s_axi_rvalid   out   1     axi_clk   read data valid
s_axi_rready   in    1     axi_clk   read data ready
s_axi_rdata    out   32    axi_clk   read data
s_axi_rresp    out   2     axi_clk   read response, OKAY (00) or SLVERR (10)
============== ===== ===== ========= ==============================================

There are no protection signals.

Scan (south)
~~~~~~~~~~~~

============== ===== ===== ========= ==============================================
Name           Dir   Width Clock     Meaning
============== ===== ===== ========= ==============================================
scan_en        in    1     both      shift enable, 0 in functional mode
scan_in        in    16    both      scan chain inputs
scan_out       out   16    both      scan chain outputs
============== ===== ===== ========= ==============================================

The chains are stitched in layout, so ``scan_out`` is tied low in the RTL and in the RTL simulation. In shift mode both clocks run at 200 MHz. After shift, both resets are applied as at power-up and every key is installed again.

Normal operation
----------------

Page requests
~~~~~~~~~~~~~

A request is accepted in a cycle in which ``req_valid`` and ``req_ready`` are both high. ``req_page`` and ``req_key_id`` are sampled in that cycle. ``req_ready`` never depends on ``req_valid``, so the slice may hold or withdraw a request that has not been accepted.

``req_ready`` is high when the page table has a free entry, CTRL.ENABLE is 1 and the core domain is out of reset. The table holds up to 16 pages. A page leaves the table in the cycle after its last line is accepted on the write port. With a full table and the last line of the oldest page accepted in cycle d, ``req_ready`` rises in cycle d+2.

Two requests for the same page are both kept. The later one's lines are written after every line of the earlier one.

A request whose key ID has never been installed (its installed bit is 0) sets ERROR.NOT_INSTALLED when it is accepted. The page is still processed with whatever the key store holds, and its data is then undefined.

Line writes
~~~~~~~~~~~

Lines leave in request order, and within a page in line order 0 to 63, so pages also complete in request order. ``wr_line`` is ``{req_page, line index}`` of the line presented.

A line is transferred in a cycle in which ``wr_valid`` and ``wr_ready`` are both high. Once ``wr_valid`` is high it stays high, with ``wr_line``, ``wr_data`` and ``wr_mac`` stable, until the line is accepted. The only exception is a core reset, which drops the line (see below). ``wr_valid`` never depends on ``wr_ready``. The data banks may hold ``wr_ready`` low for any number of cycles, and the block then stalls without losing a line.

With ``wr_ready`` held high the block sustains one line every 60 / ``NUM_ENGINES`` cycles (20 at the default of 3), within the required 64 / ``NUM_ENGINES``. This is an average. At the default of 3 consecutive lines leave 19, 19 and 22 cycles apart, in the rhythm of line issue given in the specification (section Operation).

``wr_data`` and ``wr_mac`` are defined bit for bit by the line function of the specification and by the reference model. At the port, block ``Cj`` of the line is ``wr_data[128j+127:128j]``, and byte k of a block is bits ``8k+7:8k`` of it. The MAC is ``wr_mac[55:0]``.

Hazard lookups
~~~~~~~~~~~~~~

The lookup port has no ready. A lookup presented in cycle t (``lk_valid`` high) is answered in cycle t+3 exactly, with ``lk_resp_valid`` high and ``lk_resp_hit``. ``lk_resp_valid`` is low in every cycle that answers no lookup, and ``lk_resp_hit`` is low whenever ``lk_resp_valid`` is low. One lookup can be presented in every cycle.

A lookup for line ``{P, i}`` presented in cycle t hits when a request for page P was accepted in cycle t or earlier, and line i of that request was not accepted on the write port before cycle t. Requests abandoned by a core reset no longer count once the domain has left reset. From this rule:

- A lookup in the cycle in which the page's request is accepted hits.
- A lookup in the cycle in which the line is accepted on the write port hits. A lookup one cycle later misses, unless a later request for the same page still holds the line.
- A lookup for a line whose page request has not yet been accepted misses, even while ``req_valid`` is high for it.
- A lookup presented while the core domain is in reset hits (see Resets).

A read of a line that got a miss may therefore go ahead, and a read that got a hit must wait and look up again.

Key installs
~~~~~~~~~~~~

A transfer on ``kiw_*`` in cycle t leaves on ``kie_*`` in cycle t+3, with every field unchanged, whatever its word index. There is no ready and no gap is needed between transfers. Each chain pin reaches its register through buffers and inverters alone: the port buffer, buffers and inverter pairs that repair adds and, on an output whose register stores its true value, the inverter after the scan flop's inverted output. Registers that store the complement (``kie_valid``, ``kre_valid``, ``kre_busy`` and ``kre_key_id``) need no such inverter. No logic stands between a pin and its register.

Between the west and east registers the word is written into the key store at address ``kiw_key_id``. The word index selects the key word:

==== ===================================
Word Contents
==== ===================================
0    K1 bits 63:0
1    K1 bits 127:64
2    K2 bits 63:0
3    K2 bits 127:64
4    H, and sets the key's installed bit
5-7  not written, sets ERROR.BAD_WORD
==== ===================================

Installs of index 0 to 4 count in the INSTALLS register. A request accepted 3 or more cycles after a word-4 install of its key was at the west pins finds the key installed. A request accepted in any cycle after an install was at the west pins is computed with the installed word.

A page is computed with the key words that the key store holds when its lines are computed, which is after the request has been accepted. A key must therefore not be changed while it has pages in the table (see Retire queries and Integration).

Retire queries
~~~~~~~~~~~~~~

A transfer on ``krw_*`` in cycle t leaves on ``kre_*`` in cycle t+3, with ``kre_key_id`` equal to ``krw_key_id``. ``kre_busy`` is ``krw_busy`` ORed with this instance's busy for that key.

Take a page of the key whose request was accepted in cycle a and whose last line was accepted on the write port in cycle d. A query at the west pins in cycle t is busy for it when a ≤ t < d, and idle for it when t < a or t > d+2. For d ≤ t ≤ d+2 either answer is allowed. Pages abandoned by a core reset no longer count once the domain has left reset. In particular, a query in the cycle in which a request of its key is accepted reports busy. A query never sees a request that has not yet been accepted.

Registers
---------

Register map
~~~~~~~~~~~~

Addresses are byte offsets on the 12-bit AXI address, and every register is 32 bits wide.

====== ============= ====== ========== ====================================================
Offset Name          Access Reset      Contents
====== ============= ====== ========== ====================================================
0x000  ID            RO     0x505A01KN [31:16] 0x505A, [15:8] version 0x01, [7:4] KEY_ID_BITS - 7 (key count 128 x 2^K), [3:0] NUM_ENGINES
0x004  CTRL          RW     0x00000001 [0] ENABLE, other bits read 0
0x008  STATUS        RO     0          [4:0] PAGES, pages in the table (0 to 16), other bits read 0
0x00C  ERROR         RW1C   0          [0] INSTALL_PENDING, [1] BAD_WORD, [2] NOT_INSTALLED, other bits read 0
0x010  PAGES_DONE    RO     0          pages whose last line was accepted on the write port
0x014  LINES_WRITTEN RO     0          lines accepted on the write port
0x018  STALL_CYCLES  RO     0          cycles with ``wr_valid`` high and ``wr_ready`` low
0x01C  INSTALLS      RO     0          install transfers with word index 0 to 4
====== ============= ====== ========== ====================================================

- CTRL.ENABLE at 1 lets requests be accepted. At 0 it holds ``req_ready`` low, and pages already in the table finish. Lookups and the chains do not depend on it. It resets to 1, so the block runs without software.
- ERROR bits are sticky and cleared by writing 1. INSTALL_PENDING is set by an install of index 0 to 4 to a key that is busy in the sense of Retire queries, taking the install's cycle at the west pins as t. BAD_WORD is set by an install of index 5 to 7. NOT_INSTALLED is set by a request accepted for a key whose installed bit is 0.
- The version field reads 0x01 in release 1.2. Each of its bits comes from a tie cell that a metal-only change can swap for one of the other value, so a later metal fix may raise it without a change of the base layers.
- The counters are 32 bits wide, wrap, and count in the core domain in every core cycle.
- CTRL, ERROR and the counters live in the core domain and are cleared by the core reset only.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

- The slave takes one read and one write at a time. Write address and write data may come in either order or together, and the response follows both. A new write is not accepted before the previous write's response has been taken, and a new read is not accepted before the previous read data has been taken: ``s_axi_awready`` and ``s_axi_wready`` are low while ``s_axi_bvalid`` is high, and ``s_axi_arready`` while ``s_axi_rvalid`` is high. A response is first presented two AXI cycles after its access starts (see Core reset for when an access starts).
- Address bits 1:0 are ignored. An offset outside the map answers SLVERR, and a read of it returns 0.
- A write to a read-only register is ignored and answers OKAY.
- A write to CTRL or ERROR applies byte 0 only when ``s_axi_wstrb[0]`` is 1. The other strobes have no effect.
- A write takes effect no later than the cycle in which ``s_axi_bvalid`` rises.
- A read returns the register value at the moment the read is performed. An event reaches its counter or ERROR bit through up to five core-cycle registers (PAGES_DONE counts a page four core cycles after its last line is accepted, INSTALLS counts an install five core cycles after it was at the west pins), so an event near that moment may or may not be counted in the read. The moment is the core cycle m in which the core domain takes the access, and the window holds the events at the pins in core cycles m-6 to m+3. The same window applies to a write that clears an ERROR bit. Every event is counted exactly once.
- ``s_axi_bvalid`` and ``s_axi_rvalid`` are held, with their response and data stable, until they are taken.

Resets
------

Both resets are active low and synchronous to their own clock, and each passes through a two-register pipeline inside the block. Only control state is reset. The key store keeps its contents through every reset.

In this section s is the first cycle in which ``core_rst_n`` is sampled low, and t is the first cycle in which it is sampled high again. The core domain is in reset from cycle s+1 through cycle t+1, and it has left reset from cycle t+2 on. The AXI domain follows the same rule in ``axi_clk`` cycles, with its own s and t. A reset may begin again before the domain has left the previous one. Each low interval is then a reset with these rules, and a cycle in the window of either behaves as that window gives.

============== ====================== ======================================
Reset          Minimum length         Leaves reset
============== ====================== ======================================
core_rst_n     8 ``core_clk`` cycles  2 core cycles after first sampled high
axi_rst_n      4 ``axi_clk`` cycles   2 AXI cycles after first sampled high
============== ====================== ======================================

Core reset
~~~~~~~~~~

A core reset is the slice's reset. It abandons every page in the table together with any line being computed or presented, and the slice must request those pages again. It clears the registered copy of the table that answers retire queries, the installed bits, ERROR, the counters and CTRL (to its reset value).

At the ports:

- ``req_ready`` is low from cycle s+1 through t+1. It can rise from cycle t+2. A request accepted in cycle s or earlier is abandoned.
- ``wr_valid`` is low from cycle s+1. A line presented and not accepted by cycle s is dropped. Lines leave again only for pages accepted after the reset.
- A lookup presented in any cycle from s+1 through t+1 answers hit, 3 cycles later as usual. A lookup presented in cycle s or in cycle t+2 and later gets a normal answer. The lookup pipeline itself is not reset, so after power-up ``lk_resp_valid`` is known only from the third cycle after ``lk_valid`` is first driven.
- A chain transfer at the west pins in any cycle from s through t+1 is dropped and does not leave on the east pins. An install among them may or may not be written into this instance's key store. A transfer at the west pins up to cycle s-1 leaves normally, which can be as late as cycle s+2. ``kie_valid`` and ``kre_valid`` are low from cycle s+3 through t+4. A transfer at the west pins in cycle t+2 is forwarded and written. A dropped transfer is not counted and sets no ERROR bit.
- ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low from the AXI cycle after the one that contains core cycle s through the AXI cycle that contains core cycle t+1. When s is the first core cycle of its AXI cycle, the first AXI cycle with the readies low begins with core cycle s+2, and when s is the second, it begins with s+1. The readies can be high again from the AXI cycle that begins with t+2 or t+3, whichever begins an AXI cycle. That is the first AXI cycle in which both core cycles are out of reset, and an access presented in it is taken and performed normally. ``s_axi_bvalid`` and ``s_axi_rvalid`` do not depend on the core reset.
- An access taken before the readies fall still goes to the core domain. The slave starts an access in the AXI cycle after its last handshake (AR for a read, the later of AW and W for a write). If it is still answering the other access then, it starts this one in the AXI cycle in which that response is first presented, and a write goes before a read that is ready in the same cycle. The core domain takes the access in the first core cycle of the AXI cycle after the start, or in the second core cycle of that AXI cycle if it is in reset in the first. An access that finds the core domain in reset in both of those core cycles answers SLVERR, a read returns 0, and the access has no effect.
- With the last handshake in the AXI cycle that begins with core cycle c and no other access pending, core cycles c+4 and c+5 decide. A lone access whose last handshake falls in the AXI cycle that contains s, or in the AXI cycle before that one, therefore answers SLVERR. One taken earlier is performed in cycle s or before, and the reset then clears what a write changed. A read taken in the same AXI cycle as a write waits for the write's response and is decided in c+8 and c+9, so it answers SLVERR when taken in the AXI cycle that contains s or in one of the three AXI cycles before it.
- With a core reset of at least the minimum length, every access taken before the readies fall is either performed in cycle s or before, or answered SLVERR. None is performed after the reset.
- A write of which only AW or only W was taken before the readies fell keeps that half through the reset. The other half is taken once the readies are high again, and the write is then performed after the reset, on the registers as the reset left them, with a normal response.

AXI reset
~~~~~~~~~

An AXI reset clears the AXI4-Lite slave only. Nothing in the core domain changes, and the registers keep their values.

- ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low from AXI cycle s+1 through t+1, in AXI cycles. ``s_axi_bvalid`` and ``s_axi_rvalid`` are low in the same cycles.
- An access that was in flight when the reset came may or may not have been performed, and its response is not given. It is performed at most once, and no access is invented.

Both resets together behave as each one alone.

Requests that meet
------------------

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Lookup in the cycle in which its page's request is accepted
     - hit
   * - Lookup in the cycle in which its line is accepted for writing
     - hit, and a lookup one cycle later misses
   * - Lookup while the core domain is in reset
     - hit
   * - Two requests for the same page
     - both kept, the later one's lines written after the earlier one's
   * - Retire query in the cycle of a request for its key
     - busy
   * - Retire query in the cycle of a page completion, or up to 2 cycles later
     - busy or idle, order free
   * - Install in the cycle of a request for its key
     - written, INSTALL_PENDING set
   * - Install in the cycle of a page completion, or up to 2 cycles later
     - written, INSTALL_PENDING set or not, order free
   * - Install to a key with pages in the table
     - written, INSTALL_PENDING set, counted in INSTALLS, the pages' data undefined
   * - Install and a prefetch read of one key word (one macro, or at 256 keys the pair of macros that holds it) in one cycle
     - the install is written and the prefetch retries in a later cycle: line issue waits for as long as installs of that word index arrive in consecutive cycles, and no data changes
   * - A request for its key accepted 1 or 2 cycles after a word-4 install was at the west pins
     - NOT_INSTALLED set or not, order free
   * - Install, request or retire query for key k in the cycle of an event for key k + 128 (256 keys)
     - as for two different keys: no INSTALL_PENDING, busy or NOT_INSTALLED from the other key
   * - Chain transfer while the core domain is in reset
     - dropped (see Core reset)
   * - AXI access presented while the core domain is in reset
     - not taken until the readies are high again (see Core reset)
   * - AXI access taken before a core reset and reaching the core domain during it
     - SLVERR, read data 0, no effect
   * - Write with AW or W taken before a core reset and the other half presented during it
     - the other half is taken after the reset, and the write is performed then with a normal response
   * - AXI access in the first AXI cycle in which both core cycles are out of reset
     - taken, performed, normal response
   * - AXI access in flight when the AXI reset comes
     - performed once or not at all, no response
   * - ERROR bit set and cleared by a write in the same cycle
     - the bit stays set
   * - Counter event in the cycle in which the counter is read
     - counted in the value read or not, order free

Integration
-----------

The chains cross every instance of the array, and the key store is shared by all pages of a key. The array and the key manager must keep these rules:

- The core resets of all instances are asserted in the same cycle and released in the same cycle.
- The key manager sends nothing on the chains until every instance has left reset, that is from cycle t+2 on.
- A core reset drops every chain transfer that is in flight, and it clears the installed bits. After a core reset the key manager installs again every key in use before the slice requests pages under it, and it sends again every retire query that had not been answered.
- To replace the key of a key ID, the slice first stops requesting pages under it and waits until every request under it has been accepted, because a query does not see a request still waiting at ``req_valid``. The key manager then sends retire queries until one leaves the last instance idle, and only then installs the new key.
- The slice requests again every page abandoned by a core reset, and it must not read those lines until they have been written again.
- Chain pins abut. ``kie_*`` and ``kre_*`` of one instance connect to ``kiw_*`` and ``krw_*`` of its east neighbour with no logic between them. The pins lie on M6 at the same y on both edges. ``krw_valid`` and ``kiw_valid`` of the westmost instance are driven by the key manager, with ``krw_busy`` low, and ``kre_*`` of the eastmost instance returns to it.
