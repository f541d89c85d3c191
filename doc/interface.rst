=====================
Warbler-RQN interface
=====================

The top level, ``warbler_rqn``, takes requests on sixteen link ports and
delivers them on eight vault-group outputs. It also passes the response
network's data bus through two columns of tiles, and has an AHB-Lite slave
for its registers. This document gives what you see at every port and
register, and the outcome wherever two requests meet on one resource. The
design behind it is given in the Warbler-RQN specification.

The link, vault-group and pass-through ports are synchronous to ``clk`` and
the ``ahb_`` ports to ``hclk``. Every input is sampled at the rising edge of
its clock. Cycle numbers count ``clk`` cycles, and the value of a signal in
cycle n is the one sampled at the rising edge that ends cycle n. All signals
are active high except the two resets.

Top-level ports
===============

In the table, i = 0 to 15, v = 0 to 7 and c = 0 (left column, tiles 0 to 3)
or 1 (right column, tiles 4 to 7).

.. list-table::
   :header-rows: 1
   :widths: 32 8 12 48

   * - Port
     - Dir
     - Width
     - Use and edge
   * - ``clk``
     - in
     - 1
     - Core clock, south edge
   * - ``hclk``
     - in
     - 1
     - AHB-Lite clock, south edge
   * - ``rst_n``
     - in
     - 1
     - Core reset, asynchronous, south edge
   * - ``lnk_<i>_valid``
     - in
     - 1
     - Link i, outer edge of tile i/2 (rounded down)
   * - ``lnk_<i>_flit``
     - in
     - [95:0]
     - Link i request flit
   * - ``lnk_<i>_credit``
     - out
     - 1
     - Link i credit pulse
   * - ``vg_<v>_valid``
     - out
     - 1
     - Vault group v, north edge for v < 4, south edge otherwise
   * - ``vg_<v>_flit``
     - out
     - [95:0]
     - Vault group v request flit
   * - ``vg_<v>_ready``
     - in
     - 1
     - Vault group v ready
   * - ``pt_<c>_in_valid``
     - in
     - 1
     - Pass-through column c, north edge above the column
   * - ``pt_<c>_in_data``
     - in
     - [255:0]
     - Pass-through column c data
   * - ``pt_<c>_out_valid``
     - out
     - 1
     - Pass-through column c, south edge below the column
   * - ``pt_<c>_out_data``
     - out
     - [255:0]
     - Pass-through column c data
   * - ``ahb_hresetn``
     - in
     - 1
     - AHB reset, synchronous to ``hclk``, south end of the spine
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
     - AHB-Lite slave inputs
   * - ``ahb_haddr``
     - in
     - [11:0]
     - Byte address
   * - ``ahb_htrans``
     - in
     - [1:0]
     - Transfer type
   * - ``ahb_hsize``
     - in
     - [2:0]
     - Transfer size
   * - ``ahb_hwdata``
     - in
     - [31:0]
     - Write data
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
     - AHB-Lite slave outputs
   * - ``ahb_hrdata``
     - out
     - [31:0]
     - Read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Test controls, south edge, both 0 in functional mode
   * - ``scan_in``
     - in
     - [42:0]
     - Scan chain inputs. Bits 31:0 at the die edge beside their tile, bits
       42:32 at the south edge
   * - ``scan_out``
     - out
     - [42:0]
     - Scan chain outputs, placed as ``scan_in``

Link ports
==========

Each link port carries one 96-bit request flit a cycle under credit flow
control. The flit format is given in the specification (Flit). The sender
leaves bits 19:10 zero, and the design overwrites them with the source link
and sequence number.

The rules for a sender are these:

* It may assert ``lnk_<i>_valid`` in a cycle only while it holds a credit,
  and it spends one credit on each flit.
* ``lnk_<i>_flit`` is read only in cycles in which ``lnk_<i>_valid`` is 1.
* Each cycle in which ``lnk_<i>_credit`` is 1 returns one credit. Pulses can
  come in consecutive cycles.
* It holds no credits while its own reset is asserted, it shares ``rst_n``
  with the core, and it counts every credit pulse from no later than the 32nd
  rising ``clk`` edge after ``rst_n`` rises.

The ingress writes a flit into its 6-entry FIFO at the end of the cycle in
which ``lnk_<i>_valid`` is 1, with no receive register. It drives
``lnk_<i>_credit`` from a flop, high for one cycle in the cycle after an
entry leaves the FIFO. A flit that arrives while the sender holds no credit
breaks the protocol, and the outcome is not specified.

The reference sender registers ``lnk_<i>_credit`` at each rising edge and
drives ``lnk_<i>_valid`` and ``lnk_<i>_flit`` from its own registers. It
loads them with a flit that spends a credit at the edge after the one that
registered that credit. With it, the credit loop takes 4 cycles, so four
credits keep it at one flit a cycle and the other two absorb head waits.
In the example, the sender starts with four credits and stage 1 grants each
head in the cycle after it is written.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 14 50

   * - Cycle
     - ``valid``
     - ``flit``
     - ``credit``
     - What happens
   * - 0
     - 1
     - A
     - 0
     - A is written into the FIFO at the end of the cycle
   * - 1
     - 1
     - B
     - 0
     - A leaves the FIFO at the end of the cycle
   * - 2
     - 1
     - C
     - 1
     - Credit for A's entry
   * - 3
     - 1
     - D
     - 1
     - Credit for B. The sender holds A's credit and loads E at the end of
       the cycle
   * - 4
     - 1
     - E
     - 1
     - E spends A's credit
   * - 5
     - 1
     - F
     - 1
     - F spends B's credit

Credits after a core reset
--------------------------

While the core is in reset, ``lnk_<i>_credit`` is 0 and ``lnk_<i>_valid`` is
ignored. After the reset, the ingress returns six credits in six consecutive cycles, once
both of these hold: the configuration has reached the core, and 32 cycles
have passed since the ingress left reset. The first pulse is sampled no
earlier than the 38th rising edge after ``rst_n`` rises, so a sender that
starts counting at the 32nd edge gets all six. After that, the ingress
returns one credit for each entry that it frees.

If the AHB side is in reset when the core leaves reset, the configuration can
reach the core only after the AHB reset ends, and the first credits wait for
it.

Vault-group outputs
===================

Each vault-group output carries one flit a cycle under valid/ready flow
control.

* ``vg_<v>_valid`` and ``vg_<v>_flit`` come from registers and do not depend
  on ``vg_<v>_ready`` within a cycle.
* A flit is transferred in a cycle in which ``vg_<v>_valid`` and
  ``vg_<v>_ready`` are both 1.
* Once ``vg_<v>_valid`` is 1, it stays 1 and ``vg_<v>_flit`` stays unchanged
  until the flit is transferred.
* While ``vg_<v>_valid`` is 0, ``vg_<v>_flit`` holds the last flit
  transferred on the output. Before the first transfer after a core reset,
  its value is not specified.
* ``vg_<v>_ready`` may change in any cycle and may stay 0 for any number of
  cycles. No flit is lost while it is 0.
* With ``vg_<v>_ready`` held at 1, the output can transfer a flit in every
  cycle.

Each request leaves at the output of its vault group, ``addr[8:6]``, with
every bit as it was sent except bits 19:16, which hold the source link
(0 to 15), and bits 15:10, which hold its sequence number. For each source
link and vault group, the sequence numbers count 0, 1, 2 and so on from the
last core reset, modulo 64, and the requests leave in that order with no gap
and no repeat. The order of any other two requests is free.

Without contention, a flit that is on ``lnk_<i>_flit`` in cycle 0 is on
``vg_<v>_flit`` with ``vg_<v>_valid`` in cycle 7. The limit is 9 cycles.

Pass-through bus
================

Each column has one pipeline flop per bit in each of its four tiles, with no
reset, no enable and no flow control. In mode ``func``, the values of
``pt_<c>_out_valid`` and ``pt_<c>_out_data`` in cycle n + 4 are those of
``pt_<c>_in_valid`` and ``pt_<c>_in_data`` in cycle n, also during and after
a core reset. The valid bit is carried like a data bit. The outputs are
unknown until four cycles after ``clk`` starts. In mode ``shift``, the flops
are part of the scan chains.

AHB-Lite slave
==============

The slave follows AHB-Lite. It takes an address phase at a rising edge of
``hclk`` at which ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are all 1
(NONSEQ or SEQ), and the data phase follows. Write data are taken from
``ahb_hwdata`` in the data phase. ``ahb_hreadyout`` is 0 in each wait state.
An ERROR response takes two cycles: ``ahb_hresp`` 1 with ``ahb_hreadyout`` 0,
then ``ahb_hresp`` 1 with ``ahb_hreadyout`` 1. A transfer that gets ERROR has
no effect.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Transfer
     - Wait states
     - Response
     - Effect
   * - IDLE or BUSY, or no address phase taken
     - none
     - OKAY
     - None
   * - ``ahb_hsize`` other than 3'b010, or ``ahb_haddr[1:0]`` not 0
     - none
     - ERROR
     - None
   * - Read of ID, HASH_SEED, PATH_MASK, CREDIT_LIMITS or STATUS, or write
       to HASH_SEED, PATH_MASK or CREDIT_LIMITS
     - none
     - OKAY
     - A write takes effect at the end of its data phase
   * - Write to ID, STATUS, LINK_COUNT or VG_COUNT
     - none
     - OKAY
     - Ignored
   * - Word address with no register
     - none
     - OKAY
     - Reads 0, writes are ignored
   * - Read of LINK_COUNT, VG_COUNT or ROB_PEAK, or write to ROB_PEAK, with
       the core out of reset
     - several, not fixed
     - OKAY
     - Value read, or peak cleared
   * - The same, with STATUS bit 0 at 1 when the address phase is taken
     - none
     - ERROR
     - None
   * - The same, when the core enters reset before the value returns
     - some
     - ERROR
     - The core reset clears the counters

The number of wait states of a core-domain transfer depends on the phase
between the two clocks. Such a transfer always ends. It completes, or it ends
in ERROR when the core enters reset.

Registers
---------

Reserved bits read 0 and ignore writes. The read and write registers read
back as written, including values that the core clamps.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 12 16 32

   * - Offset
     - Register
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - 31:8
     - read
     - 0x52514E
     - Design identifier ("RQN")
   * -
     -
     - 7:4
     - read
     - 0x1
     - Revision
   * -
     -
     - 3:0
     - read
     - ``MID_BUFFER_DEPTH`` (4)
     - Middle-switch buffer depth
   * - 0x004
     - HASH_SEED
     - 31:0
     - read, write
     - 0
     - Seed of the middle-switch hash
   * - 0x008
     - PATH_MASK
     - 7:0
     - read, write
     - 0
     - Bit m enables middle switch m. 0 enables every switch
   * - 0x00C
     - CREDIT_LIMITS
     - 2:0
     - read, write
     - ``MID_BUFFER_DEPTH`` (4)
     - Middle-switch credit limit, used as 1 to ``MID_BUFFER_DEPTH``
       (0 counts as 1, and larger values as the depth)
   * -
     -
     - 10:8
     - read, write
     - 4
     - Reorder credit limit, used as 1 to 4 (0 counts as 1, and 5 to 7 as 4)
   * - 0x010
     - STATUS
     - 0
     - read
     - core state
     - Core in reset
   * -
     -
     - 1
     - read
     - 1
     - Configuration pending
   * - 0x040 + 4i
     - LINK_COUNT i
     - 31:0
     - read (core)
     - 0 at core reset
     - Flits accepted on link i, wrapping
   * - 0x080 + 4v
     - VG_COUNT v
     - 31:0
     - read (core)
     - 0 at core reset
     - Flits transferred on output v, wrapping
   * - 0x0A0 + 4v
     - ROB_PEAK v
     - 6:0
     - read, write clears (core)
     - 0 at core reset
     - Highest number of flits stored in the reorder buffer of vault group
       v since the last core reset or clear

Every address from 0x000 to 0xFFF that the table does not name reads 0.

Status
------

STATUS bit 0 is 1 while the core is in reset (see Resets for when that is),
as the AHB side sees it through a two-flop synchronizer on ``hclk`` from the
core's local reset flops. Those flops change at edge 4 (see Resets), one
``clk`` cycle before the core, so a read whose data phase ends two to three
``hclk`` cycles after edge 4 shows the change. It is valid from the first
cycle after an AHB reset.

STATUS bit 1 is 1 while a configuration write has not yet reached the core.
It is set by any write to HASH_SEED, PATH_MASK or CREDIT_LIMITS, by an AHB
reset, and at every ``hclk`` edge at which bit 0 is 1. Bit 1 therefore shows
a core reset one ``hclk`` cycle after bit 0, so one read can return 0x1 as
the core enters reset. It is cleared only when a mailbox transfer whose
holding register was loaded after the last of these events has been
acknowledged by the core out of reset. While bit 0 reads 0, bit 1 at 0 means
that every request the core takes uses the values that the registers hold.
It is 1 after an AHB reset.

Counters
--------

LINK_COUNT i counts the cycles in which ``lnk_<i>_valid`` is 1 while the core
is out of reset, which are the flits that the ingress accepts. VG_COUNT v
counts the cycles in which ``vg_<v>_valid`` and ``vg_<v>_ready`` are both 1.
ROB_PEAK v is the highest number, from 0 to 64, of flits stored in the
reorder buffer of vault group v. A flit counts as stored from the end of the
cycle in which the merge takes it until the end of the cycle in which its
release reads it. A flit that bypasses the buffer is never counted, and
neither is one that waits in the release or output register. A write of any
value to ROB_PEAK v clears it, and it then holds the highest stored count
seen after the clear. An AHB reset does not clear the counters.

A read returns the counter as it stands in one ``clk`` cycle during the
transfer. Each counter includes an event in cycle n from the cycle that the
table gives.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Counter
     - Event in cycle n
     - Included from cycle
   * - LINK_COUNT i
     - ``lnk_<i>_valid`` is 1, and the ingress writes the flit into its FIFO
       at the end of the cycle
     - n + 2, one cycle after the FIFO holds the flit
   * - VG_COUNT v
     - A transfer on output v
     - n + 2
   * - ROB_PEAK v
     - The merge takes a flit that is not bypassed, and it is stored from
       cycle n + 1
     - n + 3, two cycles after the buffer holds the flit

A stored flit that leaves is taken off the stored count with the same lag. A
clear sets the peak to 0 at one ``clk`` edge, and the peak takes the stored
count again from the next edge.

Resets
======

The two resets are independent, and either can be asserted alone or with the
other. ``rst_n`` must be low for at least 16 ``clk`` cycles and
``ahb_hresetn`` for at least 8 ``hclk`` cycles.

``rst_n`` reaches the core through a synchronizer and a pipeline, which delay
both of its edges alike. Count edge 1 as the first rising ``clk`` edge at
which ``rst_n`` is sampled low. It can be one edge later, since that sample
can be metastable. The core runs normally through edge 4 and is in reset
from edge 5 on: inputs sampled at edge 5 and later are ignored, and the
outputs below are 0 from edge 5. Counted the same way from the first edge at
which ``rst_n`` is sampled high, the core runs again from edge 5, and
inputs sampled at that edge are taken. In ``test_mode`` the synchronizer is
bypassed and both delays are two edges shorter.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Ports
     - While the core is in reset
     - While the AHB side is in reset
   * - ``lnk_<i>_valid``, ``lnk_<i>_flit``
     - Ignored and not counted
     - Normal
   * - ``lnk_<i>_credit``
     - 0
     - Normal
   * - ``vg_<v>_valid``
     - 0
     - Normal
   * - ``vg_<v>_ready``
     - Ignored
     - Normal
   * - ``pt_``
     - Normal, four cycles a column
     - Normal
   * - ``ahb_``
     - Normal, but core registers get ERROR
     - ``ahb_hreadyout`` 1, ``ahb_hresp`` 0, no address phase taken

A core reset loses every request inside the design and clears the counters.
The register values stay, and reach the core again after the reset. The
first credits then follow the rule under Credits after a core reset.

An AHB reset returns HASH_SEED, PATH_MASK and CREDIT_LIMITS to their reset
values, and the mailbox then carries them to the core while traffic goes on.
Delivery and order are not affected. A core-domain transfer that was in
progress when the AHB reset began may or may not have taken effect, so a
ROB_PEAK clear cut short by an AHB reset may or may not have happened. The
slave never repeats such a transfer, nor starts one of its own, after the
reset.

The first access after each reset is answered as in normal operation:

* The slave takes an address phase at the first rising edge of ``hclk`` at
  which ``ahb_hresetn`` is 1, and a core register read there completes with
  OKAY if the core is out of reset.
* A core register read in the first ``hclk`` cycle after STATUS bit 0 falls
  completes with OKAY.
* A flit that a sender sends with its first credit after a core reset is
  accepted, and ``vg_<v>_ready`` is obeyed from the cycle in which the core
  leaves reset.

Where requests meet
===================

The table gives the outcome wherever requests can meet on one address or
resource. Where it says that the order is free, the testbench must accept
any order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two requests of one link to one vault group (one address included)
     - They leave in the order in which they were sent, with consecutive
       sequence numbers
   * - Two requests of different links to one address or one vault group
     - The order is free
   * - Two requests of one link to different vault groups
     - The order is free
   * - The heads of both links of a tile want one first-stage output in one
       cycle
     - Round robin: after each grant at that output, the other link has
       priority there. The order between the links is free
   * - Up to eight middle-switch input heads want one output
     - Round robin over the inputs, with the pointer moving past the
       granted input. The order between inputs is free
   * - Up to eight merge inputs of one vault group, each holding up to two
       flits
     - One flit is taken each cycle, from the oldest flit of an input picked
       by round robin, also while the output is stalled. The order between
       inputs is free
   * - Stored flits of several links are next in sequence at one vault group
     - The order between links is free. Each link's flits leave in sequence.
       The design releases one flit a cycle by round robin over the links,
       but that order is not promised at the ports
   * - An arriving flit that is next in sequence and a stored flit of
       another link that is next in sequence
     - The order between the two links is free, and each link's flits leave
       in sequence. The design releases the stored flit first and the
       arriving one in a later cycle, but that priority is not promised at
       the ports. One link never has both an arriving and a stored flit
       next in sequence
   * - One reorder entry
     - It is never claimed by two flits, because a link has at most 4
       requests outstanding at a vault group. A flit that is not bypassed is
       released from it no earlier than the next cycle
   * - A reorder credit and a departure for one link and vault group in one
       cycle
     - The outstanding count is unchanged
   * - A write to HASH_SEED, PATH_MASK or CREDIT_LIMITS during traffic
     - The core takes the new values at one edge, all fields together. Every
       tile uses the new seed from the next edge, and the new path mask and
       limits from the edge after it. A request uses the values in force in
       the cycle in which it leaves the ingress, so in that one cycle it can
       take the new seed with the old mask. Requests in flight keep their
       path, delivery and order are not affected, and STATUS bit 1 shows
       when the values are in use
   * - Lowering a credit limit below the outstanding count
     - No new sends until the count falls below the new limit. Nothing is
       dropped
   * - A clear of ROB_PEAK during traffic
     - The clear takes effect at one ``clk`` edge during the transfer, and
       the peak counts from there, with the lag of Counters
   * - A counter read during traffic
     - The value is the count at one ``clk`` edge during the transfer, with
       the lag of Counters
   * - Two AHB transfers to one register
     - They take effect in transfer order. A read right after a write to the
       same register returns the written value
   * - A register write while a mailbox transfer is in flight
     - The transfer in flight keeps its values. The write goes with the next
       transfer

Tile ports
==========

The tile ``rqn_tile`` is placed eight times. Tile t has
``cfg_tile_id`` tied to t, and holds links 2t and 2t+1 and middle switch t.
In the table, p = 0 or 1, r = 1 to 7 and v = 0 to 7.

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 16 34

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     - spine, mid-height
     - Core clock
   * - ``rst_sync_n``
     - in
     - 1
     - short
     - Synchronized core reset from the top's reset pipeline
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - short
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - [3:0]
     - short
     - Scan chains 0 to 3
   * - ``cfg_tile_id``
     - in
     - [2:0]
     - short
     - Tile number, tied in the top
   * - ``cfg_hash_seed``
     - in
     - [31:0]
     - short
     - Core copy of HASH_SEED
   * - ``cfg_path_mask``
     - in
     - [7:0]
     - short
     - Core copy of PATH_MASK
   * - ``cfg_mid_credits``, ``cfg_rob_credits``
     - in
     - [2:0]
     - short
     - Core copies of the two credit limits
   * - ``cfg_valid``
     - in
     - 1
     - short
     - The core copy has taken a transfer since the core reset
   * - ``lnk_<p>_valid``, ``lnk_<p>_flit``
     - in
     - 1, [95:0]
     - outer
     - Link 2t+p
   * - ``lnk_<p>_credit``
     - out
     - 1
     - outer
     - Link 2t+p credit pulse
   * - ``xo_<r>_valid``, ``xo_<r>_flit``
     - out
     - 1, [95:0]
     - spine
     - First-stage output r, to tile (t + r) mod 8
   * - ``xo_<r>_credit``
     - in
     - 1
     - spine
     - Credit pulse from that tile's ``mi_<r>_credit``
   * - ``mi_<r>_valid``, ``mi_<r>_flit``
     - in
     - 1, [95:0]
     - spine
     - Middle-switch input r, from tile (t - r) mod 8
   * - ``mi_<r>_credit``
     - out
     - 1
     - spine
     - Credit pulse to that tile's ``xo_<r>_credit``
   * - ``mo_<v>_valid``, ``mo_<v>_flit``
     - out
     - 1, [95:0]
     - spine
     - Middle-switch output v, to merge input t of vault group v
   * - ``mo_<v>_credit``
     - in
     - 1
     - spine
     - Merge credit pulse from that merge input
   * - ``rc_<v>``
     - in
     - [1:0]
     - spine
     - Bit p is a reorder credit pulse of vault group v for link 2t+p
   * - ``pt_in_valid``, ``pt_in_data``
     - in
     - 1, [255:0]
     - north
     - Pass-through input
   * - ``pt_out_valid``, ``pt_out_data``
     - out
     - 1, [255:0]
     - south
     - Pass-through output, one cycle after the input

The links between tiles and from the tiles to the merges use the same rule as
the link ports. A valid is 1 for one cycle with each flit, and each cycle in
which a credit is 1 returns one credit. After a core reset, each ``xo_<r>``
may send up to the middle-switch limit and each ``mo_<v>`` two flits
(``MERGE_DEPTH``) before any credit returns, and a link may have up to the
reorder limit of requests outstanding at each vault group.

Vault group v returns bit 2t+p of its 16 release credits on ``rc_<v>[p]`` of
tile t. Column 0 of the pass-through bus runs from ``pt_0_in`` through tiles
0, 1, 2 and 3 to ``pt_0_out``, and column 1 through tiles 4, 5, 6 and 7.

Every tile input goes to a register at the tile edge and every tile output
comes from one. The path inside the tile between a port and its register
takes at most 189 ps, which is 20% of the period. The ``cfg_`` inputs are
registered once inside the tile before use, and the path mask and the two
limits once more.

Test ports
==========

In mode ``func``, ``scan_en`` and ``test_mode`` are both 0. In mode
``shift`` both are 1, and both clocks run at 100 MHz. ``scan_en`` falls for
each capture and rises for the next shift, and it may change from 0 to 2 ns
after a rising edge of ``clk``. ``test_mode`` stays 1 for the whole test.
``scan_in[4t+j]`` and
``scan_out[4t+j]`` carry chain j of tile t, bits 41 to 32 the top's own
``clk`` chains, and bit 42 its ``hclk`` chain. The ports of the tile chains
sit at the die edge beside their tile, and bits 42 to 32 at the south edge
with ``scan_en`` and ``test_mode``. While ``test_mode`` is 1, the core reset
bypasses its synchronizer, so that ``rst_n`` controls the reset in scan
capture through the reset pipeline alone.
