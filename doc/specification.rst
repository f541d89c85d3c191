=========================
Warbler-RQN specification
=========================

Warbler-RQN is the request network of a stacked-DRAM base die. It carries
every request of one stack from sixteen link ports to eight vault-group
outputs through a two-stage Clos network. The first stage and the middle
stage are built from one hardened tile, ``rqn_tile``, which is placed eight
times. The top level, ``warbler_rqn``, contains the spine between the two
columns of tiles: the wiring between the tiles, eight vault groups that merge
their inputs and put each link's requests back in order, sixteen SRAMs and
the AHB-Lite register slave. The design is built in the ASAP7 PDK for a core
clock of 1.06 GHz (943 ps).

This document gives the design, its budgets and the reasons for them. What you
see at each port and register is given in the Warbler-RQN interface document,
which the testbench checks.

Names
=====

The names below are used by the sign-off limits and the constraints, and are
kept throughout the design.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top level
     - ``warbler_rqn``
   * - Tile
     - ``rqn_tile``, instances ``u_tile_0`` to ``u_tile_7``
   * - Core clock
     - ``clk``, 943 ps in mode ``func`` and 10 ns in mode ``shift``
   * - AHB-Lite clock
     - ``hclk``, 2.5 ns in mode ``func`` and 10 ns in mode ``shift``,
       asynchronous to ``clk``
   * - Core reset
     - ``rst_n``, active low, asynchronous, synchronized in the top
   * - AHB reset
     - ``ahb_hresetn``, active low, synchronous to ``hclk``
   * - Modes
     - ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
       (``scan_en`` = 1, ``test_mode`` = 1)
   * - Top port prefixes
     - ``lnk_`` link ports, ``vg_`` vault-group outputs, ``pt_``
       pass-through bus, ``ahb_`` AHB-Lite, ``scan_`` and ``test_``
   * - Tile port prefixes
     - ``lnk_``, ``xo_`` first-stage outputs, ``mi_`` middle-switch inputs,
       ``mo_`` middle-switch outputs, ``rc_`` reorder credits, ``pt_``,
       ``cfg_``, ``scan_``, ``test_``

The constants below are held in the package ``rqn_pkg``. The tile is
instantiated with no parameter override, so its buffer depth is the
package's.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Constant
     - Value
     - Meaning
   * - ``FLIT_W``
     - 96
     - Request flit width
   * - ``PT_W``
     - 256
     - Pass-through data width
   * - ``MID_BUFFER_DEPTH``
     - 4
     - Entries in each middle-switch input FIFO (2 to 4 accepted, see Size)
   * - ``MERGE_DEPTH``
     - 2
     - Entries in each merge input queue, and merge credits at each
       middle-switch output
   * - ``INGRESS_DEPTH``
     - 6
     - Entries in each ingress FIFO
   * - ``ROB_CREDITS_MAX``
     - 4
     - Reorder slots for each source link at each vault group
   * - ``CREDIT_WAIT_CYCLES``
     - 32
     - Cycles that an ingress waits after reset before its first credit
   * - ``DESIGN_ID``
     - 0x52514E
     - Design identifier ("RQN")
   * - ``REVISION``
     - 1
     - Design revision
   * - ``SCAN_CHAINS_TILE``
     - 4
     - Scan chains in each tile
   * - ``SCAN_CHAINS_TOP``
     - 43
     - Scan ports of the top

Flit
====

Every request is one 96-bit flit. The link sender leaves the source-link and
sequence fields zero, and the ingress overwrites them. Every other bit reaches
the vault-group output unchanged. The vault group of a request is
``addr[8:6]`` (flit bits 32:30), so 64-byte lines are interleaved over the
eight outputs.

.. list-table::
   :header-rows: 1
   :widths: 15 55 15

   * - Bits
     - Field
     - Width
   * - 95:64
     - Partial-write data
     - 32
   * - 63:60
     - Byte enables
     - 4
   * - 59:24
     - Address ``addr[35:0]``
     - 36
   * - 23:20
     - Command
     - 4
   * - 19:16
     - Source link (0 to 15), stamped at ingress
     - 4
   * - 15:10
     - Sequence number for the source link and vault group, stamped at
       ingress
     - 6
   * - 9:0
     - Sender tag
     - 10

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Unit
     - Level
     - Count
     - Function
   * - ``rqn_ingress``
     - tile
     - 2
     - Ingress FIFO of 6 entries written straight from the link pins, link
       credit return, field stamping, sequence and reorder-credit counters
   * - ``rqn_hash``
     - tile
     - 2
     - Seeded hash of ``addr[35:9]`` to a middle switch, steered by the path
       mask
   * - ``rqn_stage1``
     - tile
     - 1
     - First-stage 2x8 crossbar, round robin between the two links at each
       output, middle-switch credit counters, output registers
   * - ``rqn_mid_switch``
     - tile
     - 1
     - Eight credited input FIFOs of ``MID_BUFFER_DEPTH`` entries, separable
       input-first round-robin allocator, 8x8 crossbar, output registers,
       a merge credit counter (0 to 2) at each output
   * - ``rqn_passthru``
     - tile
     - 1
     - 257 pipeline flops of the response bus, with no reset and no enable
   * - ``rqn_vault_group``
     - top
     - 8
     - One vault group: merge, 64-entry reorder buffer, release logic and
       output stage
   * - ``rqn_merge``, ``rqn_merge_input``
     - top
     - 8, 64
     - Eight credited input queues of two entries and the round robin that
       takes one flit a cycle
   * - ``rqn_release``
     - top
     - 8
     - Expected sequence numbers, valid bits of the 64 entries, release
       choice, SRAM read and reorder credits
   * - ``rqn_output_stage``
     - top
     - 8
     - Release register, which is also the skid buffer, and the output
       register at the ``vg_`` port
   * - ``rqn_sram_64x64``
     - top
     - 16
     - Wrapper of the ``fakeregfile_64x64`` macro
   * - ``rqn_ahb_regs``
     - top
     - 1
     - AHB-Lite slave and register file in the ``hclk`` domain
   * - ``rqn_cfg_sync``
     - top
     - 1
     - Configuration mailbox into the core domain and counter-read handshake
       back
   * - ``rqn_counters``
     - top
     - 1
     - Link, vault-group and reorder-buffer peak counters
   * - ``rqn_reset_sync``
     - top
     - 1
     - Synchronizer of ``rst_n`` and the reset pipeline
   * - ``rqn_clock_gate``, ``rqn_sync_2ff``
     - both
     - many
     - Wrappers of the ICG cell and of two-flop synchronizers
   * - ``rqn_fifo``, ``rqn_path_table``
     - tile
     - many
     - FIFO that keeps its head in flops, and the registered steering table
       of the path mask
   * - ``rqn_rr_arbiter``
     - both
     - many
     - Round-robin arbiter whose pointer moves past the granted requester

The middle switch, whose allocator and crossbar set the critical path of the
tile, is the hardest unit.

Data path
=========

Tile t holds links 2t and 2t+1 and middle switch t. First-stage output r
(1 to 7) of tile t feeds input r of middle switch (t + r) mod 8, so port
``xo_<r>`` of tile t is wired to port ``mi_<r>`` of tile (t + r) mod 8, and
``mi_<r>_credit`` of that tile returns to ``xo_<r>_credit`` of tile t. Output
0 feeds the tile's own middle switch at its input 0. That internal path has
the same registers and credit loop as the others, so every path has the same
latency. Output v of each middle switch feeds vault group v, where port
``mo_<v>`` of tile t is merge input t. Vault group v returns one reorder
credit bit for each source link, and bits 2t+1 and 2t of it go to port
``rc_<v>`` of tile t. In all, 56 first-stage links and 64 middle-to-merge
links cross the top, each with 96 data bits, a valid and a credit.

Pipeline and latency
--------------------

A request passes seven registers. The table gives the clock edge that loads
each one, counted from the cycle in which the flit is on the link pins
(cycle 0).

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Edge
     - Register
     - Logic before it
   * - 1
     - Ingress FIFO entry (source tile)
     - Link port wire, written with no receive register
   * - 2
     - ``xo`` output register (source tile, spine edge)
     - Reorder-credit check, hash, stamping, first-stage arbitration and
       2:1 mux
   * - 3
     - Middle-switch input FIFO entry (middle tile, spine edge)
     - Top-level wire of up to 550 um
   * - 4
     - ``mo`` output register (middle tile, spine edge)
     - Allocation and 8:1 crossbar
   * - 5
     - Merge input queue entry (spine)
     - Top-level wire of up to 480 um
   * - 6
     - Release register (spine)
     - Merge round robin, in-sequence check and release choice
   * - 7
     - Output register at the ``vg_`` port
     - Release register

Without contention, a flit that is on the link pins in cycle 0 is on the
``vg_`` outputs in cycle 7. The requirement allows 9 cycles, which leaves 2
cycles of margin. A flit that is next in sequence at its vault group, in a
cycle in which no stored flit is ready, bypasses the SRAM, so the zero-load
path never waits for a read. A flit that is released from the buffer takes
one cycle more than the bypass: the release samples its read address at the
edge after the write and its read data load the output register at the edge
after that.

Flow control
============

Every link between stages is credited. A receiver returns one credit pulse
for each entry that it frees, from a flop that is loaded at the edge at which
the entry is freed. The sender registers the pulse where it arrives and can
spend the credit in that same cycle. Counting from the edge that loads a flit
into the sender's output register, the credit for its entry can load the next
flit four edges later at the earliest. Every loop between stages therefore
has a round trip of 4 cycles, and a link with c credits carries at most c/4
flits a cycle, and never more than one.

A sender checks a credit by comparing its outstanding count, less any credit
that arrives in that cycle, with its limit. An ingress head requests its
first-stage output only when it holds both a reorder credit for its vault
group and a middle-switch credit at that output, so a head that waits for a
credit never takes a grant from the other link.

.. list-table::
   :header-rows: 1
   :widths: 24 20 22 34

   * - Loop
     - Storage at the receiver
     - Round trip
     - Rate of one link
   * - Link sender to ingress
     - Ingress FIFO, 6 entries
     - 4 cycles with the reference sender of the interface document
     - 1 flit a cycle, kept for a round trip of up to 6 cycles
   * - First stage to middle switch
     - Input FIFO, ``MID_BUFFER_DEPTH`` entries
     - 4 cycles
     - 1/2, 3/4 or 1 at depth 2, 3 or 4
   * - Middle switch to merge
     - Merge input queue, ``MERGE_DEPTH`` (2) entries
     - 4 cycles
     - 1/2
   * - Reorder credits, ingress to release and back
     - 4 reorder entries for each source link and vault group
     - 6 cycles without contention: 4 from the departure to the release, and
       2 through the release credit register and the ``rc_`` register
     - Up to 4 requests of one link to one vault group in each round trip

At 7 requests a cycle spread evenly, each of the 64 first-stage links and
each of the 64 middle-to-merge links carries 7/64 of a flit a cycle, and each
link and vault-group pair carries 7/128. The eight merge inputs of a vault
group can supply 4 flits a cycle to an output that takes one. The margins
are for bursts, and whether they suffice under full load is measured by the
cycle model (see Throughput). A merge input of a single entry, as first
planned, held each middle-switch output to one flit every 4 cycles, and the
cycle model found that loop to be the one that limits throughput.

Each middle-switch output counts its merge credits from 2 down to 0 and
requests the allocator only while it holds one, counting a credit that
arrives in that cycle. A merge input queue writes a flit straight from the
port wire, which drives only the data and clock-gate enable of the entry and
one arrival flop, and returns one credit pulse from a flop for each flit that
the merge takes. Its entries leave out the vault-group bits (flit bits 32:30),
which equal the group's own number in every flit that reaches it, and put the
number back when the entry is read.

Credit limits
-------------

Two limits from the register file bound the credits in use. The middle-switch
credit limit is clamped to 1 to ``MID_BUFFER_DEPTH`` and the reorder credit
limit to 1 to 4, where a value of 0 counts as 1. A stage-1 output may send
while its outstanding count is below the middle-switch limit, and an ingress
head may leave while its link has fewer requests outstanding at its vault
group than the reorder limit. A limit can change at any time. Raising it
above the outstanding count lets sends resume, and lowering it only stops new
sends until the count has fallen below it.

The clamp of the reorder limit is needed for correctness, not only for
legality. A limit above the 4 entries of a link would let a link claim an
entry that still holds its own earlier flit. The release model fails in
exactly that way when a link may have one request more outstanding than it
has entries (see Protocol models).

The limits are clamped twice. The core clamps them as it captures them from
the mailbox, and each tile clamps ``cfg_mid_credits`` and ``cfg_rob_credits``
again before its stage 1 and ingresses use them. The tile does this so that
it is safe as a hardened block on its own, whatever drives its ports. In the
top the tile only ever receives clamped values, so its branches that clamp a
value above the maximum cannot be reached from the top's ports. Coverage
lists them, and they are the only lines and branches of the RTL that the
testbench does not reach. The tile's clamp of a zero value is reached only
in the first cycles after power-up, before the core reset loads the core
copy with its reset values, while the ingresses are still in reset. No test
at the top's ports can therefore tell that clamp from a missing one.

Ordering and the reorder buffer
===============================

Order is restored for each source link and vault group. The ingress keeps a
6-bit sequence counter and an outstanding-request counter for each of the
eight vault groups of its link. A head that leaves the ingress gets its link
number in bits 19:16 and the sequence counter of its vault group in bits
15:10, and both counters of that vault group count up. A reorder credit on
``rc_<v>`` counts the outstanding counter down, and a departure and a credit
in one cycle leave it unchanged.

Because a link has at most 4 requests outstanding at a vault group, and
their sequence numbers are consecutive, the two low sequence bits tell them
apart. The reorder buffer is therefore direct-mapped. The flit with source
link L and sequence s is stored at entry 4L + s[1:0], and no entry is ever
claimed twice. Every flit that reaches a merge has its entry, so the merge
never waits on the buffer and the network cannot deadlock on it.

The release logic of a vault group keeps, for each of the 16 links, the two
low bits of the sequence number that it expects next, and a valid bit for
each of the 64 entries. Two bits are enough, because the flit that a link
expects is always one of its at most four outstanding requests. Every flit
that the merge takes is written to its entry, and its valid bit is set, at
the end of the cycle of its merge grant. Each cycle the release makes one
choice:

* A link is ready when its entry 4L + expected[L] is valid. If any link is
  ready, one of them is picked by round robin over the 16 links, its entry
  is read, and the flit is released if the output path allows it. The
  pointer moves past the picked link only when its flit is released.
* Only when no link is ready, the flit that the merge takes in that cycle
  is released straight away if it is the one that its link expects (the
  bypass) and the output path allows it.

A flit that is released counts its link's expected number up and sends one
reorder credit, through a register, back to its source tile. A merged flit
that is not bypassed stays in its entry and is ready from the next cycle. A
link never has a bypass flit and a ready entry at once, because the flit that
it expects is either arriving or stored. The valid bit of a bypassed flit is
cleared one cycle after the bypass, which keeps the bypass decision off the
valid table. Its link has moved past that entry by then, and the entry is not
claimed again until four more flits of the link have left.

The read address and read enable come from registered state alone (the
valid bits, the expected numbers and the round-robin pointer), so the SRAM
read does not wait for the merge or for ``vg_<v>_ready``. The SRAM is
therefore read in every cycle in which some link is ready, also while the
output path holds the release back. Such a read is discarded. The valid bit
of an entry is cleared at the edge that samples the read address of its
release. The release reads the valid bits from before the write of that
cycle, so an entry is never read in the cycle in which it is written.

Release and output path
-----------------------

The merge takes a flit in every cycle in which one of its inputs holds one,
also while the output path is full, and every merged flit is written to its
entry. The merge credits therefore never wait for ``vg_<v>_ready``, and when
an output stalls it is the reorder credits that hold the links back.

The output path of a vault group holds at most two flits. The output
register drives ``vg_<v>_valid`` and ``vg_<v>_flit``. The release register
takes a bypass flit, and also serves as the skid buffer for SRAM read data
that arrive while the output register is stalled. In the rule below O is 1
while the output register is full, B while the release register is full,
D in the cycle in which SRAM read data arrive (after a stored release in the
previous cycle), and T in a cycle in which ``vg_<v>_valid`` and
``vg_<v>_ready`` are both 1. The RTL never has B and D at 1 together.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Release
     - Allowed in a cycle in which
   * - Stored flit
     - O + B + D - T <= 1. A stored flit is held back only when ready is 0
       while the output register is full and either the release register
       is full or read data arrive
   * - Bypass
     - O + B + D <= 1, or T = 1 and D = 0. A bypass waits while read data
       arrive behind a full output register, even if that register is being
       emptied, so that the data select of the release register never depends
       on ``vg_<v>_ready``. The flit is then released from its entry in a
       later cycle

Read data go into the output register if it is empty or its flit is
leaving, and into the release register otherwise. The output register loads
from the release register when that one is full, else from the read data.
A stall never cancels or repeats a read, and the flit that waits in the
release register always leaves before newer data, so the order is kept.
With ready held at 1 a flit can be released in every cycle. A bypass that
waits for read data costs one cycle at the output, because its flit is read
from the buffer instead.

``vg_<v>_ready`` enters the release decision without a register. It drives
the expected numbers, the valid bits, the round-robin pointer, the release
credits and the clock-gate enables of the release and output registers, but
not the SRAM read address or enable.

The release Murphi model copies this logic cycle by cycle, with the rule
above, the late clear of a bypassed entry and the read that starts before
the release is decided (see Protocol models).

The valid bit of an entry can be set again only after its reorder credit has
gone round through the release credit register, the ``rc_`` register, a new
send and the network, so a read and a write of one entry never meet.

Requests of one link to one vault group leave in sequence. Any other order
between requests is free, between requests to one address included.

Hash and path mask
==================

Each ingress picks the middle switch of its head from the address bits above
the vault-group bits, the hash seed and the path mask:

.. code-block:: text

   k[31:0] = {5'b0, addr[35:9]} ^ hash_seed
   h[2:0]  = k[2:0] ^ k[5:3] ^ k[8:6] ^ k[11:9] ^ k[14:12] ^ k[17:15]
           ^ k[20:18] ^ k[23:21] ^ k[26:24] ^ k[29:27] ^ {1'b0, k[31:30]}
   mask    = (path_mask == 0) ? 8'hFF : path_mask
   m       = first switch in h, h+1, ..., h+7 (mod 8) whose mask bit is 1

Here m is the global number of the middle switch. Tile t sends the request on
its first-stage output r = (m - t) mod 8, where r = 0 is its own switch. A
path mask of zero enables every switch. The seed and the mask can change at
any time, because the reorder buffer restores the order of requests that take
different switches.

.. list-table::
   :header-rows: 1
   :widths: 20 16 14 8 8 34

   * - Address
     - Seed
     - Mask
     - h
     - m
     - Output r
   * - 0x0_0000_0200
     - 0x00000000
     - 0x00
     - 1
     - 1
     - 1 from tile 0
   * - 0x0_0000_0200
     - 0x00000000
     - 0x01
     - 1
     - 0
     - 0 from tile 0
   * - 0x0_0000_0000
     - 0xFFFFFFFF
     - 0x00
     - 3
     - 3
     - 6 from tile 5
   * - 0x1_2345_6789
     - 0x0000ABCD
     - 0x00
     - 2
     - 2
     - 0 from tile 2
   * - 0x1_2345_6789
     - 0x0000ABCD
     - 0xF0
     - 2
     - 4
     - 2 from tile 2

Link protocol
=============

A link sender may drive a flit only while it holds a credit, sends at most
one flit a cycle and spends one credit on each. The ingress returns one
credit pulse on ``lnk_<i>_credit`` for each FIFO entry that it frees. The
FIFO is written straight from the pins with no receive register, so the
round trip is 4 cycles with a sender that launches in the cycle after it
registers a credit. Four credits keep such a sender at one flit a cycle, and
the other two cover up to two cycles in which the head waits, or a sender
with two more cycles in its credit path.

Credit return after a core reset
--------------------------------

The senders share ``rst_n`` with the core and hold no credits while they are
in reset. The ingress ignores ``lnk_<i>_valid`` while it is in reset, and then
gives each sender its six initial credits in six consecutive cycles. If the ingress
returned them while a sender was still leaving reset, the sender would never
see them and its link would stay idle for good. The specification therefore
fixes both ends.

* Every sender must count credit pulses from no later than the 32nd rising
  ``clk`` edge after ``rst_n`` rises.
* The ingress returns its first credit only when both of these hold: the
  core's copy of the configuration has taken a transfer since the reset
  (``cfg_valid`` is 1), and 32 cycles (``CREDIT_WAIT_CYCLES``) have passed
  since its own local reset ended.

The ingress registers leave reset at edge 5, counted from the first edge at
which the synchronizer samples ``rst_n`` high (see Core reset). The wait
counter reaches 32 at edge 36, the credit flop rises at edge 37 at the
earliest, and the sender first samples the pulse at edge 38. Edge 1 is never
earlier than the first edge after ``rst_n`` rises, so a sender at the limit of
the rule gets all six credits with six edges of margin. The tile registers
``cfg_valid`` once before the ingress uses it, which can only delay the first
credit. The 32-cycle wait also covers one more mailbox round trip after the
first transfer, so configuration written while the core was in reset is in use
before the first request enters (see Configuration mailbox).

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 943 ps (1.06 GHz)
     - 10 ns
     - Everything but the AHB slave
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - AHB-Lite slave, register file, AHB side of the mailbox and of the
       counter-read handshake

The two clocks are asynchronous. The only crossings are the configuration
mailbox, the counter-read handshake, the ``rst_n`` synchronizer and the
core-reset state that the AHB side reads.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - Normal operation
   * - ``shift``
     - 1
     - 1
     - Scan shift at 100 MHz on both clocks

In ``shift``, ``scan_en`` is 1 while the chains shift and falls to 0 for each
capture, so the shift constraints time its transition (see Scan enable).
``test_mode`` is set before a test and stays 1 through every shift and
capture.

Every control register (valid bits, pointers, counters, credit counters and
sequence state) has a synchronous reset, because the ASAP7 scan flops have no
asynchronous one. Payload registers have no reset: the data of FIFO entries,
merge entries, the release, output and ``mo`` registers, the tile's copy of
the configuration and the mailbox holding register. Each is written before
its valid bit or counter lets it be read. The pass-through flops have no
reset and no enable, so the neighbouring block's bus keeps its one cycle per
tile through a core reset of this block.

Core reset
----------

``rst_n`` passes a two-flop synchronizer and one pipeline flop in
``rqn_reset_sync``. Every tile receives the result on ``rst_sync_n``, and
every vault group, the counters and the core side of the mailbox receive the
same signal. Each unit registers it once more in a local flop that drives all
of its synchronous resets. Counting edge 1 as the first ``clk`` edge at which
the synchronizer samples ``rst_n`` high, the second synchronizer flop rises
at edge 2, the pipeline flop at edge 3 and the local flops at edge 4, and
every core register leaves reset at edge 5. Metastability can move edge 1 one
cycle later, but all registers still leave reset at one edge. The fall of
``rst_n`` passes the same flops, so the core keeps running until the fifth
edge after the synchronizer first samples ``rst_n`` low, and it is reset
from that edge on. In ``test_mode`` the synchronizer is bypassed, so that
scan capture controls the reset.

The flop that marks a new arrival in each merge input queue has no reset, so
that no gate sits between the port wire and the flop. It is cleared in the
second cycle of the reset, because every tile holds its ``mo_`` valids low
from the first. A core reset therefore needs at least two cycles of local
reset, which the minimum length below gives many times over.

A core reset clears every core register. Requests in flight are lost, which
is safe because the link senders are reset with the core. While the core is
in reset, ``vg_<v>_valid`` and every link credit stay low, and link valids are
ignored. The counters and ``cfg_valid`` are cleared. The AHB side keeps
running and keeps the register values. STATUS bit 0 shows the reset, STATUS
bit 1 is set, and a transfer that needs the core domain gets an ERROR
response. After the reset, the mailbox gives the core the current register
values, and the ingresses return their credits as described under Link
protocol.

AHB reset
---------

``ahb_hresetn`` is synchronous to ``hclk`` as AHB-Lite defines it. It is
sampled like any AHB input, with no synchronizer, and timed with the AHB
budget, so the slave accepts an address phase at the first ``hclk`` edge at
which it samples ``ahb_hresetn`` high. It resets the slave, the register file
and the AHB side of the mailbox and of the counter-read handshake. It does not
reset the mailbox holding register, which is loaded only when a transfer
starts, so the data stay stable while the core samples them even across an
AHB reset.

An AHB reset alone leaves traffic running with the core's current
configuration. When it ends, the mailbox carries the reset values of the
registers to the core (seed 0, every switch enabled, both limits at their
maximum), and STATUS bit 1 stays set until they have arrived. The counters
keep counting. A core-domain transfer that was in progress when the AHB reset
began may or may not have taken effect at the core, but the AHB side never
repeats or starts a core-domain access of its own after the reset.

Minimum reset lengths
---------------------

Each reset must last long enough for every synchronizer, pipeline and
handshake that it clears.

``rst_n`` must be low for at least 16 ``clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Length
   * - The synchronizer samples ``rst_n`` low at two edges, since the first
       can be metastable
     - 2 ``clk``
   * - The pipeline flop and the local flops pass the reset on. They delay
       both of its edges alike, so the width is kept
     - 2 ``clk``
   * - The AHB side registers the core-reset state through its two-flop
       synchronizer and one more flop, 3 x 2.5 ns = 7.5 ns
     - 8 ``clk`` (7.95)
   * - Doubled, so that the AHB side can also act on the reset before the
       core leaves it: end a core-domain transfer in ERROR, set STATUS bit 1,
       and bring its side of each handshake into line with the core's reset
       state
     - 16 ``clk`` (15.1 ns, about 6 ``hclk``)

The 16 cycles cover the 4 edges of the synchronizer and the reset pipeline as
well as the 8 cycles that the AHB side needs.

``ahb_hresetn`` must be low for at least 8 ``hclk`` cycles, which is one
mailbox round trip with margin. A transfer that was started before the reset
must land at the core, and its acknowledge must reach the AHB side, before
the slave leaves reset and loads the holding register again. Otherwise the
new load could fall in the window in which the core samples the old one.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Length
   * - The request toggle reaches the core: up to one ``clk`` period of
       phase, two synchronizer edges and the capture edge, 4 x 943 ps
     - 3.8 ns
   * - The acknowledge toggle reaches the AHB side: up to one ``hclk``
       period of phase and two synchronizer edges, 3 x 2.5 ns
     - 7.5 ns
   * - Mailbox round trip
     - 11.3 ns, 4.5 ``hclk``, rounded up to 5 ``hclk``
   * - Minimum, with 3 cycles of margin
     - 8 ``hclk`` (20 ns)

The counter-read handshake sets no longer minimum. It is four-phase, so a
reset of either side only lowers a level, and a new request waits until the
acknowledge of the last one has fallen.

Both resets may be asserted together or alone, in any order and for any
length at or above these minimums.

Registers
=========

The AHB-Lite slave decodes 12 address bits and takes only word transfers at
word-aligned addresses. Registers marked "core" live in the core domain and
are reached through the counter-read handshake. Bit fields, responses and the
behaviour of each transfer are given in the interface document.

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 26 24

   * - Offset
     - Register
     - Access
     - Reset value
     - Cleared by
   * - 0x000
     - ID
     - read
     - 0x52514E14 at depth 4
     - constant
   * - 0x004
     - HASH_SEED
     - read and write
     - 0x00000000
     - AHB reset
   * - 0x008
     - PATH_MASK
     - read and write
     - 0x00000000
     - AHB reset
   * - 0x00C
     - CREDIT_LIMITS
     - read and write
     - 0x00000404 at depth 4
     - AHB reset
   * - 0x010
     - STATUS
     - read
     - 0x00000002 with the core out of reset
     - not applicable
   * - 0x040 + 4i
     - LINK_COUNT i (0 to 15)
     - read (core)
     - 0
     - core reset
   * - 0x080 + 4v
     - VG_COUNT v (0 to 7)
     - read (core)
     - 0
     - core reset
   * - 0x0A0 + 4v
     - ROB_PEAK v (0 to 7)
     - read, write to clear (core)
     - 0
     - core reset

STATUS bit 0 is the core-reset state as the AHB side sees it through a
two-flop synchronizer on ``hclk`` from the core's local reset flops, which
change at edge 4 (see Core reset), so a read whose data phase ends two to
three ``hclk`` cycles after edge 4 shows the change. STATUS bit 1,
configuration pending, means that a configuration write has not yet reached
the core. It is set by any write to HASH_SEED, PATH_MASK or CREDIT_LIMITS, by
an AHB reset, and at every ``hclk`` edge at which bit 0 is 1. Bit 1 therefore
shows a core reset one ``hclk`` cycle after bit 0, so one read can return 0x1
as the core enters reset. It is cleared only when a mailbox transfer whose
holding register was loaded after the last such event has been acknowledged
by the core out of reset. While bit 0 reads 0, bit 1 at 0 means that every
request the core takes uses the values that the registers hold.

Configuration mailbox
---------------------

The mailbox carries a 46-bit holding register (hash seed, path mask and the
two 3-bit limits) from the AHB side to the core by a two-phase toggle
handshake. Whenever the AHB side sees its last request acknowledged, it loads
the holding register from the registers and toggles its request. The core
sees the toggle through a two-flop synchronizer, captures the holding
register into its configuration copy, sets ``cfg_valid`` and toggles its
acknowledge, which returns through a two-flop synchronizer on ``hclk``. The
core copy therefore follows every write without any request from you, one
transfer about every 14 ns (the 11.3 ns round trip and one ``hclk`` cycle to
start the next).

The holding register has no reset and changes only when a transfer starts, so
it is stable while the core samples it. The core clamps the two limits as it
captures them, so its copy is always legal, and the tiles apply the same clamp
to what they receive (see Credit limits). The core copy reaches the tiles on
the ``cfg_`` ports, and each tile registers it once. The hash uses the seed
from that register. The path steering table and the clamped limits are
registered once more, so they follow one edge later. Every tile therefore
takes a new seed at one edge, and a new path mask and new limits together one
edge after it. A request that leaves an ingress in that one cycle uses the new
seed with the old mask, which changes only its path.

An AHB reset sets the request toggle back to 0. When the core's acknowledge
is 1 at that point, the core sees a new request and captures the holding
register once more before the reset values are sent. That register still
holds the values of the last transfer, so the core copy does not change.

A write reaches the core with the first transfer that starts after it, which
starts at most one round trip after the write. Configuration that you write
while the core is in reset may miss the first transfer after the reset, but
it is carried by the next one, which lands about 15 ``clk`` cycles later and
so before the ingresses return their first credits. You can start traffic
once STATUS bit 1 reads 0.

Counter reads
-------------

A transfer to a core register stretches its AHB data phase with wait states
while a four-phase handshake, with a two-flop synchronizer in each
direction, fetches one 32-bit value from the core. A write to ROB_PEAK
performs its clear the same way.

1. At the first ``hclk`` edge of the data phase at which the acknowledge is
   seen low, the AHB side loads the counter index and a clear flag into
   holding flops and raises its request level.
2. The core samples the request through its synchronizer. In the one cycle
   in which it sees the request high while its acknowledge is still low, it
   captures the selected counter into a result register, clears the peak for
   a ROB_PEAK write, and raises its acknowledge.
3. The AHB side sees the acknowledge, takes the result into its read data
   and ends the wait states. It lowers its request at the same edge.
4. The core lowers its acknowledge once it sees the request low. The next
   core-domain transfer waits until the AHB side sees the acknowledge low.

A reset of either side only lowers a level, so it can never make a stale
request look like a new one. While STATUS bit 0 shows the core in reset, a
core-domain transfer gets an ERROR response, and one that is in progress
when the core enters reset ends in ERROR rather than waiting. A ROB_PEAK
clear that an AHB reset cuts short may or may not have taken place, because
the core may have seen the request before it fell.

The counters are kept in the top. The count of each link is taken from the
link valid pins, registered under the same local reset as the ingress, so it
needs no tile port. The link and output counts are 32 bits wide and wrap.
The release logic of each vault group counts its stored flits, which leave
out bypassed flits although their entries are written, and the counters
keep the peak of that count in 7 bits.

A read returns the counter as it stands in the core cycle of step 2. The link
and output counts take each event from a registered copy of the link valid or
of the transfer, so they include it one edge late. The stored count follows
the buffer one cycle late, and the peak follows the count one cycle later.
The interface document gives the cycle from which each counter includes an
event.

Memories
========

The 16 SRAMs are ``fakeregfile_64x64`` macros, each 8.36 by 28 um, with signal
pins on the left edge on M4 and supply stripes on M4. Each vault group uses
two of them as one array of 64 entries by 128 bits. Read and write clock pins
both take ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Macro
     - Contents of each entry
   * - SRAM A
     - ``flit[63:0]``
   * - SRAM B
     - ``flit[95:64]`` in bits 31:0, and arrival metadata in bits 63:32:
       merge input in bits 63:61 and the arrival cycle stamp in bits 60:32

Every flit that the merge takes is written, bypassed flits included. The
arrival stamp is the value of a free-running 29-bit cycle counter of the
vault group in the cycle of the merge grant, which is also the cycle of the
write, so the merge entries need no storage for it. The counter is cleared by
the core reset. The metadata is stored for debug, is never read, and does not
reach any port.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Pins
     - Behaviour
   * - ``rclk``, ``ren_in``, ``raddr_in[5:0]``
     - Read address and enable (active high) are sampled at a rising edge.
       ``rdata_out[63:0]`` is valid 218 ps after that edge and is used in the
       next cycle
   * - ``wclk``, ``wen_in``, ``waddr_in[5:0]``, ``wdata_in[63:0]``,
       ``wmask_in[63:0]``
     - Sampled at a rising edge with ``wen_in`` high. Bit i is written where
       ``wmask_in[i]`` is 1
   * - every input
     - 50 ps setup and 50 ps hold

The design never reads an entry in the cycle in which it writes it, and the
project's model of the macro returns X if that happens. The model is written
from the macro's Liberty view, because the kit's simulation model has other
ports. The clock pins of the SRAMs hang on the register tree, so that their
50 ps hold needs few buffers.

Scan
====

The design has full scan with the ASAP7 scan flops, and the clock gates are
ICG cells whose test enable is ``scan_en``, so every flop is clocked in shift.
``scan_en`` reaches these SE pins through a buffer tree at each level (see
Scan enable).
Every chain stays within one clock domain, and no chain ends on the first
stage of a synchronizer. Each tile has four chains. The top brings them and
its own eleven chains to 43 scan ports. The ports of the 32 tile chains sit
at the die edge beside their own tile, and those of the top's own chains,
with ``scan_en`` and ``test_mode``, at the south end of the spine.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Ports
     - Chain
   * - ``scan_in[4t+j]``, ``scan_out[4t+j]``
     - Chain j (0 to 3) of tile t (0 to 7)
   * - ``scan_in[41:32]``, ``scan_out[41:32]``
     - The top's own ``clk`` chains
   * - ``scan_in[42]``, ``scan_out[42]``
     - The top's ``hclk`` chain

The shift time of the die is set by its longest chain, so the top has as
many ``clk`` chains as keep each one within the 1,640 flops of a tile chain.
The top holds 16,306 ``clk`` flops, and 16,306 / 1,640 rounds up to ten
chains of at most 1,631 flops. Its 151 ``hclk`` flops form one chain. A
shift pattern then takes 1,640 cycles (16.4 us at 100 MHz), set by the tile
chains. Ten chains hold at most 16,400 flops, so a synthesis that keeps more
``clk`` flops at the top needs an eleventh chain. The scan shift simulation
(``scripts/scan_shift.py --balance``) fails when a chain of the top's own is
longer than every tile chain.

The chains are stitched after the first global placement. Each chain of the
top takes a strip of the die that runs north from its ports, goes out through
the half of the strip nearer its ``scan_in`` port and comes back through the
other half, so that its first and last flops lie near the south edge. On the
placed netlists the scan shift simulation finds four chains of 1,640 flops in
each tile, ten top chains of 1,630 or 1,631 flops on ``clk`` and one of 151
on ``hclk``, and shifts a pattern through all 43 (see the run record of the
scan chains).

A tile-chain port at the south end of the spine missed its functional budget
of half the core period by about 200 ps on the wire of about 500 um to the
northern tiles (see the top's trial record), so these ports sit beside their
tiles. The chip around the die must then route its scan wires to 64 ports
spread along both long edges instead of to one group at the south end, which
is the cost of meeting the budget. The floorplan check
(``scripts/check_floorplan.py``) fails a placement in which any of the 64
ports is not beside its tile.

Floorplan
=========

Tile
----

The tile is a rectangle twice as tall as it is wide, sized from about
3,850 um2 of cells. The 5,500 scan flops at 0.36 um2 (``SDFHx1``) take about
2,000 um2, and the other 19,500 cells at an average of about 0.095 um2 take
about 1,850 um2. At the starting utilization of 52% the core needs
3,850 / 0.52 = 7,400 um2, which at a height of twice the width is about 61 by
122 um. The outline is planned at about 60 by 120 um and fixed from the first
synthesis as a whole number of 0.27 um rows. The tile's trial synthesis at
depth 4 gave 17,963 cells with 3,620 um2 of area once the flops are counted
as scan flops, and the floorplan step took an outline of 60.048 by 119.880 um
from it, at 51.7%.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Edge
     - Ports
     - Pins
   * - Spine (long)
     - ``xo_`` 7 x 98, ``mi_`` 7 x 98, ``mo_`` 8 x 98, ``rc_`` 8 x 2, and
       ``clk`` at mid-height
     - 2,172 and ``clk``
   * - Outer (long)
     - ``lnk_0`` and ``lnk_1``, 2 x 98
     - 196
   * - North
     - ``pt_in_valid``, ``pt_in_data``
     - 257
   * - South
     - ``pt_out_valid``, ``pt_out_data``
     - 257
   * - North and south
     - ``cfg_`` (50), ``rst_sync_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - 61
   * - Total
     -
     - 2,944

The 2,172 network and credit pins of the spine edge sit on M4 and M6, spread
over the full edge and grouped by link. A 120 um edge has 2,500 M4 tracks at
48 nm and 1,875 M6 tracks at 64 nm, so the pins take 2,172 / 4,375 = 50% of
the tracks. ``pt_in`` and ``pt_out`` pins sit at identical x positions on the
north and south edges, so that the bus of one tile lines up with the next.

Inside the tile, the ingress and the hash sit at the outer edge, the
first-stage and middle-switch registers along the spine edge, and the
crossbar between them. The pass-through flops sit in a band at mid-height
under the bus, which runs north to south on M5. The tile routes on M1 to M6
and its grid ends at M6, so that the top can route over it on M7.

Die and spine
-------------

The left column holds tiles 0 to 3 and the right column tiles 4 to 7, both
numbered north to south, with the spine between them. The right-column tiles
are mirrored about the vertical axis, so that their spine edge faces west.
Tiles in a column are 12 um apart, which is the channel limit. The link ports
of each tile leave the die at its outer edge, and the ports of its four scan
chains sit at the die edge beside it. Vault groups 0 to 3 sit in the north
half of the spine with their outputs on the north edge, and vault groups 4
to 7 in the south half with their outputs on the south edge. The
two SRAMs of a vault group are placed near its output register, and no two
SRAMs share one bump cell of a rail. The AHB slave, the mailbox, the counters
and the reset synchronizer sit at the south end of the spine next to their
ports, away from the mid-height cut. The pass-through bus of column c enters
on the north edge above the column and leaves on the south edge below it.

The spine is sized for wiring, not for cells. The north half holds tiles 0,
1, 4 and 5 and vault groups 0 to 3, so the wires that cross the spine's
mid-height are these:

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Group
     - Links that cross
     - Wires
   * - First-stage links (98 wires each)
     - 32 of 56
     - 3,136
   * - Middle-to-merge links (98 wires each)
     - 32 of 64
     - 3,136
   * - Reorder credits (2 wires a pair)
     - 32 of 64 tile and vault-group pairs
     - 64
   * - Total
     -
     - 6,336

A few dozen configuration, counter and reset wires come on top. Of the
first-stage links, the 16 that join tiles in one column (1,568 wires) route
on M7 over the tiles. The vertical layers M3, M5 and M7 give 27.8, 20.8 and
15.6 tracks a micron, 64 in all, of which about 50 a micron are taken as
usable after the power straps. A spine of 120 um would give about 6,000
usable tracks, too few for 6,336 wires. The spine is planned at 165 um, which
gives about 8,250, so the 4,768 wires left in the spine take 58% and all
6,336 would take 77%. The first global route sets the final width.

The top's trial global route ended without overflow. At mid-height 7,286
routes crossed the spine and took 73% of its free vertical tracks, with the
hot spots at the SRAM pins rather than at the cut, so the spine stays at
165 um. In that trial the links between tiles of one column were buffered
in the spine, and none of them routed over the tiles on M7.

With tiles of 60 by 120 um, the die is 60 + 165 + 60 = 285 um wide and
4 x 120 + 3 x 12 = 516 um tall inside its edge margin, about 295 by 530 um
overall. The top's trial, built around the tile of the depth-3 trial
(57.024 by 113.940 um), had a die of 298.566 by 510.840 um.

Channels
--------

Each 12 um channel between two tiles of a column carries the 257
pass-through wires straight across from one tile to the next, and the
short-edge pins of the two tiles (at most 2 x 61 wires) from the spine along
the channel. The channel has 250 M4 and 187 M6 tracks along it, so these take
about 28% of them.

Power
=====

Bumps at a 40 um pitch cover the die in a checkerboard of VDD and VSS, 46
of VDD and 45 of VSS, each with a 16 um pad. The tile grid has M1 and M2
rails and M5 and M6 straps, with added straps and vias where the middle
switch sits under the pass-through bus, which is where the peak current
lands. The spine grid has M1 and M2 rails and M5 and M6 straps every 5.4 um.
M7 straps every 10.8 um run over the spine and the tiles and join the tile
grid at its M6 straps.

No signal runs above M7, so M8 and M9 carry the grid alone. Both alternate
VDD and VSS straps of 1.48 um with gaps of 1.02 um, so each rail has a strap
every 5 um on each layer and 30% of its area. The gap keeps the 1.0 um that
the rules ask between wires wider than 1 um, and the width stays under the
2 um maximum. The straps are offset so that three straps of a bump's rail lie
under its pad, and the pad feeds all three. The sizes follow from the
current. At the workload the die draws about 232 mW, about 330 mA a rail at
0.7 V, so each bump delivers about 7.2 mA. Fed on one 1.6 um strap, as in
the first layouts, half of that current ran 20 um along 0.25 ohm a micron
and lost about 9 mV, 1.3% of the supply, before it reached the rest of the
grid. Three straps under the pad and a crossing strap of the other layer
every 5 um spread it at once, and the two layers then act as a sheet of
about 0.7 ohm a square for each rail. The floorplan log counts the grid's
cuts: about 1.05 million V8 cuts a rail, some 160 at each crossing of M8 and
M9 straps, and about 0.41 million V7 cuts a rail.

Each SRAM draws about 5.85 mW at the workload by its view (the
specification's estimate is 4 mW), about 8.4 mA, in 234 um2. Its supply
pins are 18 M4 stripes of each rail, 0.096 um wide, so its grid crosses them
with M5 straps every 1.08 um, joined by M6 and M7 straps every 2.16 um to
the M8 straps, of which five of each rail cross every SRAM. The current
then divides over about 140 single-cut vias onto the M4 stripes, about
0.06 mA each. Every SRAM lies in a bump cell of each rail that no other
SRAM shares, and inside the outer bump rows, since beyond them the grid is
fed from one side only. The buffer that drives an SRAM's clock pins stands
5.4 um out from the macro, beyond the first M5 strap, since the row stubs
beside a macro reach the grid on one side only.

IR-drop budget
--------------

The static drop of each rail must stay within 3% of VDD at 1.25 times the
peak-workload power. The drops of the two levels add, so the limit is split
between them. Sign-off measures the drop at the workload power, and static
drop is linear in current, so each level's share is divided by 1.25.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Level
     - Share at 1.25 times power
     - Limit at workload power
   * - ``rqn_tile``
     - 0.6%
     - 0.6 / 1.25 = 0.48%
   * - ``warbler_rqn``
     - 2.4%
     - 2.4 / 1.25 = 1.92%
   * - Total
     - 3.0%
     - 2.4%

The tile gets the small share because its own grid is short and dense. The
top carries most of the drop in M8 and M9 and in the spreading from the
bumps. The project's IR script scales each map by 1.25 and adds the tile's worst drop to
the top's map at each tile. The SRAM power figures in every IR result are
estimates.

The peak workload's activity rises with its throughput. The two-entry merge
inputs raised the cycle model's rate at depth 3 from 6.85 to 7.34 requests a
cycle, about 7%, so the peak-workload power is expected to rise by about as
much over an estimate made for single-entry merge inputs. The power for the
IR maps comes from the testbench's workload run on the design as built.

Clock tree
==========

The clock enters at the south edge and runs up the spine to its middle, where
the top tree splits into a north trunk and a south trunk. The clock pin of
each tile, at mid-height of its spine edge, is a leaf of the top tree,
balanced against the tile's internal insertion delay from its timing view,
and the eight tile clock pins are balanced within 20 ps. The tile tree is
built with a skew target of 30 ps, so two registers in different tiles differ
by at most 20 + 30 = 50 ps, which is the skew allowed between tiles in the
budgets below. The skew limit of 100 ps holds across the hierarchy. Clock
gates (``rqn_clock_gate``) are used on wide register banks that load under an
enable, such as FIFO entries, merge input entries and the release and output
registers, and never on the pass-through flops.

Timing budgets
==============

Setup is met at SS (0.63 V, 100 C), and hold at SS and at FF. The clock
uncertainty is 28 ps for setup and 8 ps for hold.

Between tiles
-------------

Every tile input goes to a register at the tile edge, and every tile output
comes from one. Each port path inside the tile may take at most 20% of the
period, 0.2 x 943 = 189 ps, so the tile's constraints give each of its ports
an external delay of 943 - 189 = 754 ps. A path from a register in one tile
to a register in another then leaves this much for the top-level wire:

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Item
     - ps
   * - Period
     - 943
   * - Source tile, from its register to its pin
     - -189
   * - Destination tile, from its pin to its register
     - -189
   * - Setup uncertainty
     - -28
   * - Skew between tiles
     - -50
   * - 5% OCV, 0.05 x 943
     - -47
   * - Left for the top-level wire
     - 440

That covers 550 um on M5, M6 or M7, the length of the longest first-stage
link (tile 0 ``xo_7`` to tile 7 ``mi_7``). The middle-to-merge links are up to
480 um long, and the merge input queue adds no tile budget at their end. In
the top's trial, with parasitics from its global route, the longest link met
with 17.8 ps to spare, and the worst one, tile 3 ``xo_5`` to tile 0
``mi_5``, missed by 27.4 ps.

Hold at tile inputs
-------------------

In the top, these tile inputs have no register ahead of them and are driven
from die ports: ``lnk_<p>_valid`` and ``lnk_<p>_flit`` of every
tile (16 x 97 bits, from the die's link ports), ``pt_in_valid`` and
``pt_in_data`` of tiles 0 and 4 (2 x 257 bits, from ``pt_<c>_in``), and
``scan_in``, ``test_mode`` and ``scan_en``. The top's functional constraints
give those die ports a minimum input delay of 0. Their hold is met by the
top's own delay against the hold arcs of the tile view, as timed by the
top's sign-off and by flat timing, and they carry the die's tightest port
hold paths into the tiles. In the release run of 1.1 the top's sign-off
read its worst hold at SS, +30.6 ps, from ``lnk_13_flit[34]`` into
``u_tile_6``, and flat timing read the worst of them at FF, +15.1 ps, from
``scan_in[24]`` into ``u_tile_6``.

In the top, every other tile input comes from a register outside the tile,
in another tile or in the spine. The fastest such register (SDFHx1, LVT, at FF with the least
load) takes 28.8 ps from its clock to its output, before its port buffer and
wire, so the tile's constraints let each input change no sooner than 30 ps
after the clock. Hold at the tile's FIFO entries is then met by the sender's
own delay and, where the top's wire is short, by hold buffers on the top's
nets, where the wire has setup time to spare. Held to a minimum input delay
of 0 ps, the tile needed about 40 ps of delay at FF on every input path,
about 75 ps at SS, and that left the FIFO entries written from the pins
missing setup by up to 24 ps. Flat timing across the hierarchy times hold
at every tile input, from die ports and from registers.

Top boundary
------------

The external delays at the top's ports, in and out, are the requirement's.
The table shows what they leave inside the design before OCV.

.. list-table::
   :header-rows: 1
   :widths: 20 18 20 42

   * - Ports
     - External delay
     - Left inside (period - delay - 28 ps)
     - Path inside
   * - ``lnk_``
     - 470 ps
     - 445 ps
     - Die edge to the tile's outer edge, and 189 ps in the tile
   * - ``vg_``
     - 425 ps
     - 490 ps
     - Output register in the spine to the pin, and from the ready pin
       through the release decision to the expected numbers, valid bits,
       release credits and the clock-gate enables of the release and output
       registers
   * - ``pt_``
     - 375 ps
     - 540 ps
     - Die edge to the north edge of tile 4c, or from the south edge of tile
       4c+3, and 189 ps in the tile
   * - ``ahb_``
     - 1.0 ns
     - 1,472 ps of 2.5 ns
     - Slave registers at the south end of the spine
   * - ``scan_``, ``test_``
     - 50% of the period in ``func``
     -
     -
   * - every port in ``shift``
     - 20% of 10 ns
     -
     -

Every crossing between ``clk`` and ``hclk`` is bounded by a ``set_max_delay``
of one core period (943 ps) with ``-ignore_clock_latency``, and has a false
path for hold.

Scan enable
-----------

``scan_en`` is held at 0 by case analysis in ``func``, which defines that
mode. In ``shift`` it is a timed input of the shift clock. It falls for
capture and rises for the next shift at a shift edge, so it must reach the
SE pin of every scan flop and clock gate within the 10 ns period and must
not change there before the hold time after the same edge. It has the
shift budget of every other port.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Level
     - Input delay of ``scan_en``
     - Enable pins timed
   * - ``warbler_rqn``
     - 0 to 2 ns on ``clk``
     - Scan flops and clock gates on ``clk``, and the ``scan_en`` pin of
       each tile
   * - ``rqn_tile``
     - 0 to 5 ns on ``clk``
     - Every scan flop and clock gate

The tile gives ``scan_en`` no 30 ps floor, because it comes from the die's
port through the top's buffer tree and not from a register. The tile's
timing views are written with ``scan_en`` free, so they carry its setup and
hold arcs (about 1.1 ns and -28 to +40 ps at SS), and the top times it into
each tile. The views' other arcs are unchanged.

The 151 flops of the ``hclk`` chain also take ``scan_en``. A path from a
``clk`` input to an ``hclk`` register is a crossing, and a crossing's bound
may be one core period at most, which the 2 ns budget outside the die
cannot meet. Their SE pins are therefore held at 1 in the top's ``shift``
constraints, and the layout flow checks their hold against ``hclk`` instead.

``test_mode`` is set before a test and stays 1 through every shift and
capture, so it keeps its case analysis in ``shift``. It only selects the
bypass of the reset synchronizer, and the tile does not read it.

The layout flow times the functional constraints alone. From the clock tree
on, it gives ``scan_en`` the shift mode's minimum input delay on each clock,
with a false path for setup and for paths between the clocks. A hold check
does not depend on the period, so this is the shift mode's hold check.
Where that hold has at least 20 ps over the stage's hold margin, ``scan_en``
stays out of the repair, because any change in what the repair sees moves
the tile's functional setup by several picoseconds. Where it is short, the
hold repair pads it with the rest. Setup of ``scan_en`` has nanoseconds to
spare and is left to the final report and to sign-off. The final stage of
each level ends with a report of the ``shift`` mode
(``reports/6_final_shift.rpt`` and ``reports/6_1_final_shift.rpt``).

The tree that feeds the SE pins is built by the placer's timing-driven
buffering and by the repair of slew and load. At the tile, the copies of
the clock gates add to it. The tree is deep, but it meets every limit with
room to spare (``runs/scan_enable_shift.rst``).

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Level
     - Enable pins
     - Buffers
     - Levels
     - Worst slew
     - Setup, SS
     - Hold, FF
   * - ``rqn_tile``
     - 7,081
     - 342
     - 14
     - 155.9 ps
     - +3,667 ps
     - +53.9 ps
   * - ``warbler_rqn``
     - 17,777
     - 1,784
     - 35
     - 105.3 ps
     - +4,878 ps
     - +74.6 ps

The tile's slacks are timed on sign-off's extraction of the tile, whose
layout this flow rebuilds unchanged, and its slew is the flow's at SS. The
top's figures come from the flow's extraction of the rebuilt top, not from
sign-off. Its 17,777 pins are the SE pins of its own flops and clock gates,
the 151 of the ``hclk`` chain among them, and the eight tile pins. Both runs
are recorded in ``runs/scan_enable_shift.rst``.

Links
=====

Every link between tiles, between a tile and the vault groups, and from the
configuration and reset registers to the tiles is a top-level wire of up to
566 um. The groups and their routed length on each layer in release 1.0
(``make link-layers`` on the release run of commit ``ac4a338``) are these:

.. list-table::
   :header-rows: 1
   :widths: 30 8 9 12 9 9 9 14

   * - Group
     - Links
     - Wires
     - Reach, mean and max (um)
     - M3 share
     - M5 share
     - M7 share
     - Repeaters a wire
   * - First stage, across the spine
     - 32
     - 3,136
     - 331, 566
     - 20%
     - 15%
     - 15%
     - 3.81
   * - First stage, within a column
     - 24
     - 2,352
     - 220, 401
     - 26%
     - 27%
     - 22%
     - 3.33
   * - Middle to merge, near half
     - 32
     - 3,040
     - 134, 274
     - 10%
     - 20%
     - 16%
     - 1.90
   * - Middle to merge, far half
     - 32
     - 3,040
     - 251, 449
     - 27%
     - 24%
     - 17%
     - 3.11
   * - Reorder credits
     - 64
     - 128
     - 66 to 155, 449
     - 16 to 25%
     - 16 to 30%
     - 13 to 17%
     - 0.52 to 1.39
   * - Configuration and reset
     - 48
     - 48
     - 256, 565
     - 28%
     - 25%
     - 17%
     - 31.67

A configuration or reset wire counts once but reaches all eight tiles, with
a chain of repeaters to each. The wires that reach a tile pin made 3.29 m
of the die's 3.86 m, and 22% of their length ran on M3.

Tracks
------

The table gives the free tracks at the spine's mid-height (y = 267.3 um,
x = 69.8 to 234.8 um) and over each tile column, less the tracks under the
power straps, and the link wires that crossed there in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 14

   * - Cut
     - Layer
     - Free tracks
     - Link wires
     - Use
   * - Spine
     - M3
     - 4,435
     - 2,550
     - 58%
   * - Spine
     - M5
     - 3,221
     - 2,140
     - 67%
   * - Spine
     - M7
     - 2,263
     - 1,653
     - 73%
   * - Each tile column
     - M7
     - 840 of 939
     - 45 to 49
     - 5 to 6%

The tile's abstract blocks M1 to M6 over the whole tile, so only M7 is free
above it, and the top's M7 straps take 99 of each column's 939 tracks. A
wire on M7 over a tile can only be reached from the tile's spine edge
through the 12 um channels, which carry 246 M4 and about 157 free M6 tracks
each. About 784 wires of the links within one column cross each column's
mid-height, and each would need a channel track at both ends, so the column
links stay in the spine. The plan's M7 over the tiles is not used.

Layer plan
----------

Placement plans the layers of the links before it repeats them. It takes
the links in order of their vertical span, longest first, and gives a link
M4 to M7 while its wire keeps the planned wires across every cut of the
spine, taken every 20 um, within 60% of the free M5 and M7 tracks
(3,294 of 5,491). The other 40% is left for the other links, the spine's own
nets and the detours around the SRAMs. Links under 60 um are left to the
router. Global routing keeps the ranges, and the detailed route drops them
before it starts, so that the detailed router follows the global router's
guides without being held to them. Held to their ranges, the same links
ended the first detailed route with 1,726,220 violations, shorts on M5 to
M7, although global routing had found room for them. Freed, the router
cleared the same routes to no violation.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Link nets, by the tile pin that drives them
     - M4 to M7
     - Router's choice
   * - First stage (``xo_*``)
     - 3,469
     - 1,963
   * - First-stage credits (``mi_*``)
     - 38
     - 18
   * - Middle to merge (``mo_*``)
     - 2,307
     - 3,965
   * - Reorder credits (``rc_*``)
     - 31
     - 97
   * - Configuration and reset (``cfg_*``, ``rst_*``)
     - 50
     - 0
   * - All
     - 5,895
     - 6,043

The counts are those of the trial on release 1.0's global placement
(``runs/recovery.rst``). The pass-through bus and the link ports run a few
microns from their pins and have no repeaters.

Repeater spacing
----------------

Each layer's spacing comes from its own wire. ``make repeater-spacing``
fits the resistance and capacitance per micron of the links that run mostly
on one layer to sign-off's SPEF of release 1.0 at SS, then times a chain of
repeaters on a distributed line into the heaviest tile link input
(``mi_1_flit[74]``, 10.77 fF) in the timer at SS. The spacing is the routed
length at which the slew at the tile pin reaches 208 ps, 65% of the 320 ps
limit. The margin covers the detours and neighbours that the routed top adds:
there the worst pin saw about 1.8 times the straight-wire slew, at 100 um
and at 180 um.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 16 16 16

   * - Layer
     - r (ohm/um)
     - c (fF/um)
     - BUFx4f spacing (um)
     - BUFx12f spacing (um)
     - BUFx12f delay (ps/mm)
   * - M3
     - 29.9
     - 0.141
     - 113
     - 129
     - 618
   * - M4
     - 20.4
     - 0.150
     - 143
     - 167
     - 511
   * - M5
     - 20.1
     - 0.191
     - 129
     - 153
     - 573
   * - M6
     - 14.6
     - 0.150
     - 167
     - 202
     - 444
   * - M7
     - 13.0
     - 0.184
     - 153
     - 193
     - 484

The fitted values rest on 90 (M6) to 1,681 (M3) nets, and each net also
carries a fixed part for its vias and pin stubs (117 to 314 ohm, 0.8 to
2.5 fF), which the chain splits between its ends. Between two repeaters,
with no tile pin at the end, the slew stays within the target for 20 to 50%
more length.

The links are repeated as follows:

* Planned links take BUFx12f every 150 um of reach, the spacing of M5, the
  shortest of M4 to M7. A 550 um first-stage link then takes about 315 ps
  of wire at 573 ps/mm, within the 440 ps that the budget between tiles
  leaves.
* Links left to the router run mostly on M3, with detours. There a placed
  spacing of 113 um divided by a detour of 1.3 gives 87 um, and 100 um left
  12 tile pins just over the limit in an earlier layout. They keep BUFx4f
  every 100 um.
* Links within one column run along the tiles' pin edges and detour on any
  layer. In a trial that planned them at 150 um, 187 tile pins ended over
  the limit on the global routes, the worst at the ends of links within one
  column, so they take BUFx4f every 70 um.
* A tile output gets its first repeater at its pin, because the tile's own
  output buffer is small.

The repeaters keep their cells until global routing. Placement repair,
timing the planned links on their upper layers, had cut them to BUFx2 and
left 341 ps of setup to repair on the global routes.

Size
====

The plan gave the tile about 25,000 instances and the top about 17,000 of
its own. The two-entry merge inputs, added after the cycle model, raised the
top's estimate to about 28,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 20 16 30 34

   * - Level
     - Planned
     - Trial result
     - Main contents
   * - ``rqn_tile``
     - 25,000
     - 17,963 cells synthesized and 23,693 instances placed, at depth 4
     - 6,560 flops, of which 3,072 (8 x 4 x 96) hold the middle-switch
       FIFOs
   * - ``warbler_rqn`` own
     - 17,000 of logic, then about 28,000
     - 34,357 to 45,641 cells synthesized
     - 16,840 flops, of which 12,288 (8 x 8 x 2 x 96) hold the merge input
       queues

The tile's figures come from its trial synthesis and placement with the
project's flow at depth 4. The run record of the tile's trial is still the
one at depth 3, which gave 16,242 cells with 5,760 flops and 21,696 placed
instances. The top's figures come from two syntheses. The top's trial run
gave 34,357 cells with 11,657 registers, and a trial synthesis of the top's
RTL alone gave 45,641 cells with 16,840 registers. The difference between
the two has not been traced.

The sign-off size check counts synthesized cells, not buffers, and fails a
level above 1.5 times its ceiling. The ceilings are twice the planned
figures, 50,000 for the tile and 34,000 for the top, so the top fails above
51,000. Both of the top's figures are within that, but above the planned
17,000 and the revised 28,000. The top's placed count also holds repeaters on
about 12,000 top-level wires (56 + 64 links of 98 wires, and the reorder
credits) and hold buffers at the SRAM inputs. The top's trial placed 131,095
cells besides 19,441 taps and end caps, 95,624 of them repair buffers and
inverters, against about 40,000 expected. About a third of those buffers
follow from the wire estimate of the placement, which prices every wire at
the kit's average resistance.

``MID_BUFFER_DEPTH`` is set among the depths from 2 to 4 at which the cycle
model meets the throughput requirement, to come nearest 25,000 placed
instances in the tile. It is never raised only to approach that estimate.
With two-entry merge inputs every depth meets its requirement (see
Throughput), and trial placements of the tile gave these counts:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Depth
     - Placed tile instances
     - Cycle model (requests a cycle)
   * - 2
     - 20,644
     - 7.228
   * - 3
     - 21,696
     - 7.342
   * - 4
     - 23,693
     - 7.396

Depth 4 comes nearest 25,000, so ``MID_BUFFER_DEPTH`` is 4. Note that depth
2 also meets 7.0, with about 770 fewer flops in each tile.

Cells by class
==============

The table counts every instance of each level's final DEF by the flow step
that made it: the tile from the release run of 1.1 (commit ``095ae10``),
whose tile layout is the same as release 1.0's (commit ``ac4a338``), and
the top from the release runs of 1.0 and 1.1. You get it with ``make
cell-classes`` (``scripts/cell_classes.py``), which reads the final DEF and
the synthesized netlist of each level from the build that ``BUILD`` names
and writes ``build/cell_classes/cell_classes.txt``. An instance counts as
synthesized when its name is in the synthesized netlist, because scan swap
and sizing keep names. Any other instance is classed by the name and master
that its flow step gives it, and the count fails on an instance that fits
no class.

.. list-table::
   :header-rows: 1
   :widths: 22 9 10 10 49

   * - Class
     - ``rqn_tile``
     - ``warbler_rqn`` 1.0
     - ``warbler_rqn`` 1.1
     - Reason
   * - Synthesized flops
     - 6,560
     - 16,457
     - 16,457
     - Registers of the RTL, swapped to scan flops. At the top, 12,288 (8 x 8
       x 2 x 96) hold the two-entry merge input queues.
   * - Synthesized clock gates
     - 60
     - 144
     - 144
     - The RTL's clock gate wrappers.
   * - Other synthesized logic
     - 11,153
     - 25,217
     - 25,238
     - The logic of the RTL. Layout took out 190 synthesized cells of the
       tile and 1,023 of the top (1,044 in release 1.0), buffers and cones
       that setup repair rebuilt.
   * - Logic rebuilt for setup
     - 92
     - 1,876
     - 1,366
     - Gates of the cones that setup repair rebuilt.
   * - Link repeaters
     - 0
     - 36,661
     - 30,472
     - Every link between tiles, between the tiles and the vault groups and
       from the configuration and reset registers to the tiles (11,938 nets).
       Release 1.1 plans each link group's layer and sets its repeater cell
       and spacing from that layer's wire (see Links); release 1.0 repeated
       every link every 100 um, or 70 um within one column.
   * - Buffers on routed wires
     - 0
     - 17,194
     - 0
     - Release 1.0's repair on extracted wires buffered links that the router
       took round crowded regions, and long wires into or over the tiles
       against switching neighbours, which no limit asks for. Release 1.1
       keeps the links on their planned layers and makes no repair against
       switching neighbours, and its routed repair adds none.
   * - Hold buffers
     - 1,393
     - 8,505
     - 6,779
     - Hold at FF, with 5 ps in hand in the tile. At the top the repair keeps
       8 ps in hand on estimated wires and 12 ps on routed wires, for the
       difference between the flow's extraction and sign-off's. Most of them
       delay the paths from the link and pass-through ports, whose minimum
       input delay is 0 ps, into the tiles; others serve the 50 ps hold of
       the SRAM inputs and short paths between spine registers. Their number
       follows the clock tree's kind (``runs/recovery.rst``).
   * - Hold buffers of the SS floor
     - 0
     - 0
     - 40
     - The top's routed ECO puts one buffer before each end under 31 ps of
       hold at SS, so that SS keeps release 1.0's +28.0 ps. In release 1.1
       all 40 are link inputs of ``u_tile_6``.
   * - Clock tree buffers
     - 111
     - 525
     - 424
     - The tree, and at the top a buffer at each SRAM and each tile clock
       pin. The top's leaf clusters are bounded to 24 registers within
       20 um in release 1.0 and to 40 within 60 um in release 1.1.
   * - Clock gate copies
     - 461
     - 1,251
     - 1,005
     - Copies of clock gates near their registers, so that gated branches
       arrive with the free ones.
   * - Clock gate enable buffers
     - 67
     - 278
     - 277
     - Buffers that the tree builder puts on the enables of the copies.
   * - Useful-skew clock buffers
     - 23
     - 0
     - 0
     - The tile's routed ECO delays the clock of registers that miss setup
       from a pin.
   * - Slew repeaters on routed links
     - 0
     - 4
     - 0
     - The top's routed ECO puts a repeater halfway along each routed link
       that is still over the slew limit.
   * - Port buffers
     - 2,881
     - 3,555
     - 3,555
     - A buffer at each input and output port, so that each port shows one
       known load and drive.
   * - Slew, load and length buffers
     - 9
     - 6,516
     - 1,252
     - Design repair at placement, on the kit's average wire values, and on
       extracted wires.
   * - Setup buffers
     - 1,566
     - 0
     - 3,182
     - Setup repair, most of it at placement on estimated wires. Release
       1.0's top met setup at placement with resizing and rebuilt logic
       alone; release 1.1's, with fewer and larger link repeaters, buffers
       instead.
   * - Tie cells added in layout
     - 10
     - 1,058
     - 1,060
     - One tie cell at each constant input. At the top 1,024 of them hold the
       write masks of the SRAMs high.
   * - Own cells
     - 24,386
     - 119,241
     - 91,251
     -
   * - Taps and end caps
     - 1,322
     - 20,512
     - 20,512
     - A tap every 25 um in each row and an end cap at each row end. The
       tiles and SRAMs cut the spine's rows into many short rows.
   * - Fill and decaps
     - 93,647
     - 469,960
     - 287,897
     - Every gap in the rows. The spine's rows are four fifths empty, so the
       widest decaps are placed first. A gap takes the threshold flavour
       of the cells beside it, so each flavour in use has its decaps in the
       list. Release 1.1's top holds 230,572 decaps and 57,325 fillers,
       against release 1.0's 203,096 and 266,864; with RVT decaps alone,
       its layout took 1,091,493 fill cells, 902,974 of them one-site LVT
       fillers beside the LVT link repeaters (``runs/recovery.rst``, T19).
   * - Hard macros
     - 0
     - 24
     - 24
     - Eight tiles and sixteen SRAMs.

The corrected placed size is about 24,400 cells for the tile, against the
planned 25,000, and 91,251 for the top's own cells in release 1.1 (119,241
in release 1.0), against the 17,000 of logic that was planned (28,000
after the cycle model). The die then holds 8 x 24,386 + 91,251 = 286,339
cells besides taps, fill and macros (314,329 in release 1.0), against the
requirement's estimate of about 217,000. Synthesized logic makes less than
half of the top's own cells, and 41,863 of its 42,886 synthesized cells
remain in the layout. The sign-off size check counts synthesized cells
alone, so it is not affected. The earlier release run of commit
``8f7d5f6`` placed 135,126 cells of its own at the top.

Link repeaters are needed because of the die size. A first-stage link runs
up to 550 um and a middle-to-merge link up to 480 um, and the router takes
most links on M3, whose wire has 36.3 ohm and 0.154 fF a micron in the kit's
values. A 550 um link then has 20 kohm and 85 fF, a wire RC of about
1.7 ns, so without repeaters its far end would be several times over the
320 ps slew limit and far beyond the 440 ps that the budget between tiles
leaves for the wire. A 100 um segment has a wire RC of about 56 ps. At
180 um spacing the far ends of the routed links reached 664 ps (the top's
run record), so 100 um is used, and about three repeaters stand on each link.

Many buffers are not needed by any constraint on the routed top. Each buffer
that a layout step added was timed at SS and FF in both modes on sign-off's
parasitics, and taken out on paper where the joined net's estimated slew
stays under 80% of 320 ps, 5 ps of setup and 8 ps of hold remain, and no
other buffer on the same driver has gone (``make buffer-margins
buffer-recovery``). The estimate below was made on the release run of
commit ``ac4a338`` (release 1.0), on sign-off's netlist and parasitics of
the top. "Could go" scales the slew of the joined net by the ratio of the
drives; "Optimistic" does not. The kept columns give the first limit that
keeps each buffer under the first estimate. On the release run of
``8f7d5f6`` (88,535 added buffers) the same estimate gave 33,687.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 9 9 9 9

   * - Class at the top
     - Buffers
     - Could go
     - Optimistic
     - Kept by slew
     - Load
     - Setup
     - Hold
   * - Link repeaters
     - 36,661
     - 15,475
     - 20,305
     - 18,402
     - 60
     - 2,709
     - 15
   * - Buffers on routed wires
     - 17,194
     - 5,425
     - 5,101
     - 9,397
     - 6
     - 2,366
     - 0
   * - Hold buffers
     - 8,505
     - 2,801
     - 2,793
     - 785
     - 1,503
     - 11
     - 3,405
   * - Clock gate enable buffers
     - 278
     - 46
     - 186
     - 177
     - 55
     - 0
     - 0
   * - Port buffers
     - 3,555
     - 1,499
     - 1,500
     - 132
     - 8
     - 0
     - 1,916
   * - Slew, load and length buffers
     - 6,516
     - 2,294
     - 3,243
     - 3,214
     - 420
     - 580
     - 8
   * - Setup buffers
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - All
     - 72,709
     - 27,540
     - 33,128
     - 32,107
     - 2,052
     - 5,666
     - 5,344

Taking out the 27,540 would bring the top to about 91,700 cells of its own.

The estimate follows only the nets between buffers, so two buffers taken out
on one path through logic each count against their own slack, and the
figures for setup buffers inside logic cones are upper bounds. Capacitance
limits, coupling and the routes of the joined nets are not estimated. A
layout trial must confirm the figures before the flow changes.

Throughput
==========

The requirement is 7 requests a cycle delivered over the eight outputs under
uniform random addresses with every link offering load, or 6.5 at a buffer
depth of 2. The cycle model (``model/rqn_cycle.py``) measures it with every
credit loop at 4 cycles, as specified above. Its workload offers a flit on
each of the 16 links in every cycle in which the link holds a credit, with
uniform random 36-bit addresses, hash seed 0, every switch enabled, the
middle-switch limit at the depth, the reorder limit at 4 and every output
always ready. Each figure is the mean over seeds 1 to 5 of 20,000 cycles
after 2,000 cycles of warm-up. The model starts the senders with their six
credits, so the credit return after reset is not modelled.

You get the figures below with ``python3 model/rqn_cycle.py --merge-depth 2
--cycles 20000``, and a rerun reproduced them exactly:

.. list-table::
   :header-rows: 1
   :widths: 10 13 12 12 9 14 16 14

   * - Depth
     - Mean (requests a cycle)
     - Lowest seed
     - Highest seed
     - Target
     - Zero-load latency (cycles)
     - Loaded mean latency (cycles)
     - Reorder buffer peak
   * - 2
     - 7.228
     - 7.199
     - 7.258
     - 6.5
     - 7
     - 25.0
     - 12
   * - 3
     - 7.342
     - 7.322
     - 7.384
     - 7.0
     - 7
     - 28.6
     - 16
   * - 4
     - 7.396
     - 7.379
     - 7.419
     - 7.0
     - 7
     - 31.5
     - 22

Every seed meets 7.0 at every depth, and the zero-load latency is 7 cycles on
all 128 paths of links and vault groups. At depth 4, 46.2% of the ingress
head cycles send, 28.2% wait for a middle-switch credit and 22.9% for a
reorder credit. Over the eight outputs, a bypass is held back behind read
data about 0.18 times a cycle.

The testbench measures the design as built at depth 4. Its workload run
delivers 7.422 requests a cycle over 5,000 cycles after 500 cycles of
warm-up, and its latency run measures 7 cycles on each of the 128 link and
vault-group pairs. Both figures are from sign-off's bench check.

The merge inputs were first planned as single registers with one merge
credit. With ``--merge-depth 1`` the model gives 6.548, 6.854 and 7.005 at
depth 2, 3 and 4, short of 7.0 by 0.15 at the planned depth of 3, and with
three of five seeds below 7.0 at depth 4. The limiting loop is the one from
the middle switch to the merge. Each tile can send only one flit every 4
cycles to each vault group, so a middle-switch FIFO whose head waits for a
busy merge input blocks the traffic behind it.

.. list-table::
   :header-rows: 1
   :widths: 12 16 28 22 22

   * - Depth
     - Heads sent
     - Heads without a middle-switch credit
     - Heads without a reorder credit
     - Heads that lost the stage-1 round robin
   * - 2
     - 40.9%
     - 53.6%
     - 1.7%
     - 3.8%
   * - 3
     - 42.8%
     - 47.0%
     - 6.6%
     - 3.6%
   * - 4
     - 43.8%
     - 37.9%
     - 15.1%
     - 3.1%

The table gives the share of ingress head cycles by outcome with single-entry
merge inputs. On average 14.7, 19.5 and 22.3 of the 64 middle-switch FIFO
heads waited for their merge credit at depth 2, 3 and 4, against 1.8, 2.4 and
2.7 that lost the output round robin. Raising the buffer depth alone did not
meet 7.0 with margin, so the merge inputs became queues of two entries, with
the loop still at 4 cycles and the latency still 7 cycles.

The model follows these rules of the design: the reference link sender,
credit checks that count an arriving credit in the same cycle, stage-1
requests only with both credits in hand, round-robin pointers that move past
the granted requester at every grant, a merge that never waits for the
output, and a reorder credit that can be used two cycles after its release.
Its release is the one built, as given under Release and output path. A
ready stored flit goes first, the bypass goes only when no entry is ready,
the release register serves as the skid buffer, every merged flit is
written, and a bypassed entry is cleared a cycle later.

The model's self-test checks the 7-cycle latency on all 128 paths, delivery
exactly once, order and sequence for each link and vault group, and the
range of every counter, FIFO, release register and reorder entry. It runs
under full load, under limits of 1, with random ready and with one output
held off for 2,000 cycles. It uses the merge depth that ``--merge-depth``
gives, and ``make model`` runs it with two entries. It passes with one entry
and with two. It fails on a stored release that does not count the read in
flight, where read data land on a full release register, and on a release
that leaves out the late clear of a bypassed entry, where an entry is claimed
twice. With its clamp of the reorder limit removed, a run at a limit of 5
stops at a flit that passes as the next in sequence although it is not.

Protocol models
===============

Two Murphi models check the ordering protocol at the smallest size at which
requests collide, and both pass with no error. ``make model`` runs them
outside CI with rumur, its C compiled with -O2 -mcx16, on 4 threads with a
limit of 300 s each, and fails on a time-out, a missing tool or any error.

.. list-table::
   :header-rows: 1
   :widths: 20 40 18 11 11

   * - Model
     - Scope and size
     - Granularity
     - States
     - Time
   * - Credit and sequence protocol (``model/murphi/credit_protocol.m``)
     - 2 links of one tile, 2 middle switches with FIFOs of 2 entries,
       merge input queues of 2 entries with 2 merge credits at each
       middle-switch output, 1 vault group, 2 reorder entries and credits
       for each link, sequence numbers modulo 4
     - Messages, where any message that a state does not expect is an error
     - 6,005,888
     - about 2 min
   * - Release pipeline (``model/murphi/release_pipeline.m``)
     - The release logic, release register, output register and SRAM read
       of one vault group as built, signal by signal. 2 links, 2 entries
       for each link, a reorder limit of 2, sequence numbers modulo 4.
       ``vg_<v>_ready``, the flit that the merge takes and the sends of the
       ingress are free in every cycle
     - Cycle by cycle, one rule firing for each clock edge
     - 24,704
     - about 2 s

The credit model checks that a merged flit always finds its entry free, that
no entry is claimed twice, that a stored entry holds the flit that its link
expects and the payload that was sent, the order of each link at the
release, that the merge credits of each output add up to its queue depth, and
that no unexpected message arrives (a credit with nothing outstanding, a flit
into a full FIFO or merge queue, a merge credit at a switch that holds all of
them). The release model checks the order of each link at the ``vg_`` port
with no loss or repeat, that each SRAM read returns the expected flit, that
no read falls on the edge that writes the same entry, that the release
register is never overwritten while it holds a flit and never holds one
while read data arrive, that a link never has a bypass flit and a ready entry
at once, and that no entry is claimed while it is valid or while the late
clear of its bypassed flit is pending. Both check that every flit can drain
from every reachable state, which rules out deadlock. The release model also
has nine covers for stall and bypass patterns, such as read data that land
on an output stalled for a second cycle and a bypass held back while read
data arrive behind a leaving flit, and every one of them is reached.

The models leave out these parts:

* The credit model is cut down to run within 5 minutes. Its payload is a
  generation bit that flips each time a link's sequence wraps, not a free
  bit, and the credit limits are fixed at their maximum, because a lower
  limit only removes sends that the model already leaves optional. It has
  no link ports, ingress FIFOs or link credits, no core reset and no other
  vault group. It explores every order at the stage-1 and merge round
  robins instead of modelling them, and a message can arrive at any later
  step instead of after the registers of its loop. Its release is a
  message step in which an in-sequence merged flit leaves at once or waits
  in its entry, and the cycle of the late valid-bit clear is left to the
  release model. The design's 4 entries for each link, 64 sequence values
  and ``MID_BUFFER_DEPTH`` of 4 are scaled to 2 entries, 4 values and a
  depth of 2.
* The release model has no merge input queues and no merge round robin. The
  merge can deliver any flit in flight, in any order, or none, so its result
  holds for any depth of merge queue. A flit can reach the merge in the cycle
  after it is sent, earlier than the design allows. The SRAM metadata, the
  counters and the core reset are left out. The design's 16 links, 4 entries
  for each link, reorder limit of 4 and 64 sequence values are scaled to 2
  links, 2 entries, a limit of 2 and 4 values. Its release logic keeps only
  the low bit of each expected number, as the RTL keeps two.

Neither model covers the AHB side, the configuration mailbox, the sequence
wrap at 64 or more than one vault group. Those are left to the testbench.

The rules for the output path and the reorder limit were checked against
variants that break them. Each variant below is a one-line change of the
release model, run outside ``make model``, and the model rejects each. Every
such counterexample is a testbench case, and under the built rule the flit
that fails in the first two waits in its entry until the output path has
room.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Variant
     - Failure found
     - Testbench case
   * - A stored flit is released while O + B - T <= 1, leaving out the read
       in flight
     - With ``vg_<v>_ready`` low, read data land while the release register
       still holds a bypassed flit
     - ``release_model_cases``: with ``vg_<v>_ready`` low, link 0 sends
       three requests to one vault group through three middle switches,
       then links 0 and 9 send four. Ready stays low for 10 cycles after
       the output turns valid, then rises. Every request leaves in order,
       none is lost, and the flit stays stable while valid is 1 and ready is
       0
   * - A bypass is released under its rule with B left out, so while
       O + D <= 1, or T = 1 and D = 0
     - A bypass flit overwrites the release register during a stall
     - ``release_model_cases`` as above, and ``review17_release_priority``
   * - A link may have one request more outstanding than it has entries
     - An entry is claimed again while the late clear of its bypassed flit
       is pending
     - ``release_model_cases``: CREDIT_LIMITS is written with a reorder
       limit of 7, which is used as 4. Only link 0 sends, all to vault
       group 3, with ready low for 200 cycles. Link 0 has then sent 12
       requests (2 in the output path, 4 stored in the reorder buffer and 6
       in the ingress FIFO), ROB_PEAK 3 reads 4, and when ready rises every
       request leaves in order

The models also point at these testbench cases:

* ``review17_release_priority``: four requests of one link wait at a stalled
  output, two in the output path and two stored. Ready then rises, and an
  in-sequence request of another link reaches the merge in each of ten
  cycles around the release of the stored ones. Each link stays in order.
* ``backpressure_random_stalls``: under traffic, ready stalls or toggles at
  random on every output, and one output is held off for 400 cycles.
  Nothing is lost and the order is kept.
* The cycle model's self-test holds one output off for 2,000 cycles under
  full load. Its reorder buffer fills to 64, the other outputs keep
  delivering, and all traffic drains in order once ready rises.

Verification
============

A Python reference model predicts the delivered set of requests and the
order for each link and vault group from the testbench's trace, and the
cycle model measures throughput against buffer depth. The ordering protocol
is checked with the Murphi models above. The top-level testbench is written
from this specification and the interface document. Its workload run offers
load on all 16 links in every cycle with uniform random addresses and
payloads that invert each cycle, toggles the pass-through bus every cycle
and prints ``FIGURE throughput_rpc``, which fails the run below 7.0 (6.5 at
depth 2). A separate run prints ``FIGURE zero_load_latency_cycles``, the
worst zero-load latency over every link and vault group, which fails the run
above 9. Both runs must also pass on the final netlist.

The latency run also uses the fixed zero-load timing to check three rules
that leave no other trace at the ports. Two flits that meet at one
first-stage output arrive in 7 and 8 cycles, and two that take different
outputs arrive in 7 each. The run checks in this way that the round robin
of every first-stage output of tile 0 keeps its priority through idle
cycles and alternates under contention, and that the two links of every
tile share a middle switch exactly when the hash and path mask say they
should. It also checks that at reorder limits 0 to 4 and 7, with L the
clamped limit, request k + L of a link arrives exactly 6 cycles after
request k. That holds only when a reorder credit is spent in the cycle in
which it arrives.

On the RTL, sign-off's bench check passes all twelve runs of the testbench,
with 7.422 requests a cycle and 7 cycles of zero-load latency. Its coverage
and mutant checks, on the same runs, gave these results:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Check
     - Result
     - Not reached or not caught
   * - Line coverage
     - 99.2% (479 of 483)
     - The tile's clamps of a limit above its maximum (see Credit limits)
   * - Branch coverage
     - 98.8% (169 of 171)
     - The same two clamps
   * - Mutants over all modules
     - 28 of 30 caught, and one more proved equivalent
     - Bit 24 of the VG_COUNT read data stuck at 0, which only a count past
       2^24 would show, and one bit of the arrival stamp stored in SRAM B,
       which no port shows
   * - Mutants in control logic
     - 20 of 20 caught
     -

The tile's own sign-off draws its mutants in ``u_tile_0`` and runs the same
twelve runs. It catches 29 of 30 mutants over all modules and 20 of 20 in
control logic. The one left is a stuck bit in the tile's clamp of a zero
reorder limit, which the top never drives (see Credit limits).

Sign-off's gate simulation check passes all twelve runs on the synthesized
and final netlists of each level, with the other level as its RTL.
``make gatebench`` runs them on the final netlists of both levels together,
with every cell's flops and latches started from a random state. They pass
there with 7.403 requests a cycle and 7 cycles of zero-load latency on the
release build's netlists (``runs/gatebench.rst``).

Assertions in the RTL
---------------------

Two concurrent assertions check the tile's flow control where the bench
can't see it, and the simulator stops at the first one that fails.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Module
     - Assertion
   * - ``rqn_fifo``
     - ``pop`` is high only while ``head_valid`` is high
   * - ``rqn_stage1``
     - A credit arrives at output r only while ``outstanding[r]`` is not
       zero

Each assertion is off while ``rst_n`` is low or unknown, and it judges
nothing until ``rst_n`` has been low at two ``clk`` edges in a row. Gate
simulation starts every register at random, and the tiles' RTL with them
when you simulate the top's netlists. Each tile's local reset flop then
starts at a value of its own, so at the first edge one tile can see a
one-cycle reset that its neighbours do not see. It then takes back credits
from middle switches that were never reset. From the second edge on, every
tile sees the same reset, because each local flop then holds what the one
pipeline flop in ``rqn_reset_sync`` gave at the edge before. Two flags in
each module record the reset. They start at 0 from their declarations, only
the assertions read them, and synthesis removes them. A legal core reset
lasts at least 16 cycles, so the assertions judge every cycle after it.

These runs checked the assertions. The two module benches are short
Verilator benches that are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - Module benches from three random starts and from all ones, with an
       empty FIFO popped, or a credit returned on every output, in each of
       20 cycles before any reset
     - No assertion fails. Without the flags, both assertions fail between
       0 and 7 ns
   * - The same from one random start, with ``rst_n`` low at the first
       edge only
     - No assertion fails. Without the flags, they fail at 1 and 2 ns
   * - The same, after a 4-cycle reset and 200 to 300 cycles of legal
       traffic, with one pop of the empty FIFO or one credit that is not
       owed
     - Each assertion fails at the next ``clk`` edge, from a random start
       and from all ones
   * - Sign-off bench check of the tile and the top (out
       ``build/signoff/tile_assert`` and ``build/signoff/top_assert``)
     - All twelve runs pass at each level
   * - Sign-off gate simulation check of the top, with the tiles as RTL
       (out ``build/signoff/top_assert``)
     - 24 of 24 items pass: twelve runs on the synthesized and on the final
       netlist, each from three random starts and from all ones. An earlier
       run into the same folder, with the flag set at the first reset edge
       alone, failed all twelve runs on the synthesized netlist at the third
       edge (about 2 ns), at the credit assertion in ``u_tile_1``
   * - Sign-off design, rtl, coverage and mutant checks of the tile and the
       top (out ``build/signoff/tile_assert_rtl`` and
       ``build/signoff/top_assert_rtl``)
     - All pass. The final netlists of the release layouts are proved equal
       to the RTL, the flags' lines and branches are all covered, and the
       mutants drawn and their verdicts are those of the release runs
   * - Four-state reset simulation, ``make check-xprop``
     - 40 of 40 items pass

The tile's own gate simulation check replaces all eight tiles with the
tile's netlist, which holds no assertion, so only its bench check reads
them. Synthesis gives the tile a netlist that is the same, byte for byte,
as the one that it gave without the assertions. The top's synthesis reads
the tile as a black box, so it reads neither module.

Weaknesses and open items
=========================

These points are known and not yet closed.

* The RTL has no assertion that a link never has a bypass flit and a ready
  entry at once. The release model and the cycle model both check it.
* The two mutants that survive are left open. A count of 2^24 takes about
  17 million transfers at one output, far beyond the testbench's time, and
  the arrival metadata never reaches a port.
* No capture mode is constrained, because the requirements name only the
  functional and scan-shift modes. The transition of ``scan_en`` is timed
  in ``shift`` at 10 ns, but the SE pins of the ``hclk`` chain are held
  there and checked by the layout flow alone (see Scan enable).
* The ``scan_en`` tree is 14 levels deep in the tile and 35 at the top.
  It reaches the farthest SE pin about 3 ns after the die's port, which
  suits the 10 ns shift period but would not suit an at-speed test.
* The top's own logic synthesizes to 34,357 to 45,641 cells, above the
  plan's 17,000 and the revised 28,000, though within the size check's
  51,000. The two syntheses differ by 5,183 registers, and the reason has not
  been traced.
* The run record of the tile's trial describes the tile at depth 3. The
  figures at depth 4 have no run record of their own yet.
