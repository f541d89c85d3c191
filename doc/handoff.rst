=============================
Warbler-RQN integration notes
=============================

Warbler-RQN is delivered as one hardened top level, ``warbler_rqn``, that
contains eight placements of the hardened tile ``rqn_tile`` and the spine
between them. You integrate the top as a macro of the base die. The tile's
own views are delivered too, because the top's GDS and timing are built on
them and because flat timing across the hierarchy needs them.

This is release 1.1, commit ``095ae10``. The figures in these notes come
from its release run, one unbroken ``make signoff SIGNOFF_FLAGS=--release``
from a fresh clone with an empty build folder, alone on the machine, in
which both levels ended in SIGNOFF PASS under sign-off's release bars and
every project check passed, unless a figure names another run. ``make
handoff`` gathered the hand-off from that build (``runs/release_1.1.rst``).
Release 1.1 differs from release 1.0 (commit ``ac4a338``, ``runs/release_1.0.rst``)
in the top's layout alone; the RTL, constraints, testbench and tile are
1.0's. Open items are listed at the end.

Hand-off folder
===============

``make handoff`` gathers the hand-off from a signed-off build into
``build/handoff`` and writes its manifest, ``runs/handoff_manifest.csv``,
with the SHA-256, size and source of every file and the run that made it. It rebuilds
nothing. It fails if any file is missing, if a sign-off run did not end in
PASS or OPEN, if a file that sign-off read has changed since, or if the
checkout's RTL, testbench, constraints, design description or SRAM model
differ from the ones that sign-off judged. ``HANDOFF_DIR``, ``HANDOFF_RUN``
and ``BUILD`` select the folder, the name of the run and the build to read.
The committed manifest was written by ``make handoff`` from the build of
release 1.1, with the two signed-off runs ``rqn_tile_full`` and
``warbler_rqn_full``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File, per level
     - Contents
   * - ``LEVEL.gds``
     - Final layout. The top's has the tile merged
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - Final netlist, and the same with supply pins
   * - ``LEVEL_SS.spef``, ``_TT``, ``_FF``
     - Parasitics of each corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of each mode
   * - ``ir/``
     - Sign-off's IR maps and reports at workload power, with ``sram_power.txt``
   * - ``signoff_report.json``
     - The level's sign-off report
   * - ``rqn_tile/rqn_tile.lef``, ``rqn_tile_SS.lib``, ``_TT``, ``_FF``
     - Abstract and timing views of the tile
   * - ``warbler_rqn/bumps.tsv``
     - Feed points of each rail under the bumps

``LEVEL`` is ``rqn_tile`` or ``warbler_rqn``, each in a folder of its own.
The folder also holds ``ir_hierarchy/`` (the IR maps and report at 1.25 times
the power), these notes and the interface document under ``doc/``, and the
run record of the IR fixes, ``runs/ir_fixes.rst``.

The tile's LEF and Liberty are also committed in ``views/rqn_tile``. The
committed copies were renewed in commit ``906daa3`` with ``make
renew-views``. The tile's layout has not changed since: the release run of
``095ae10`` built views equal to them, and its ``rebuilt`` check passed 4
of 4. The top's sign-off compares them with the views
just built (``[[rebuilt]]`` in ``signoff/warbler_rqn.toml``), and a copy that
is out of date fails that check. The top itself is timed with the built
views, which its layout was made from. The hand-off folder takes the built
views.

The netlists and the SPEF files are the ones that sign-off wrote from the
layout that it judged, so they carry the same names. The three SPEF files of
a level are equal, because the ASAP7 PDK has one set of extraction rules, and
sign-off extracts them with its own via resistances. The flow's own
``6_final.spef`` and ``6_1_final.spef`` come from the same rules without
those resistances and are not handed off.

Each SDC sources the sign-off installation's ``/opt/signoff/sdc.tcl`` and
counts every port budget from the mean clock arrival of the registers
(``at_mean_arrival``), which it turns into a ``-reference_pin`` once the tree
is built. If you time the views without that file, give each delay a
reference pin at a register near the mean arrival of its clock.

Clocks and skew
===============

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 943 ps
     - 10 ns
     - Everything but the AHB slave
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - AHB-Lite slave, register file, AHB side of the mailbox

The two clocks are asynchronous. Every constraint carries 28 ps of setup and
8 ps of hold uncertainty and 5% early and late derates. Setup is met at SS
(0.63 V, 100 C) and hold at SS and FF. The clock enters the top at the south
edge and splits at the middle of the spine into a north and a south trunk.
Each tile clock pin is a leaf of the top tree with a buffer of its own.

The tile's insertion delay, from its clock pin to its registers, is given
below from the tile's sign-off run (mean arrival over its 6,560 registers)
and from its timing views (earliest and latest register at a 20 ps input
slew).

======  ==================  =================================
Corner  Mean, sign-off      Views, min and max clock tree path
======  ==================  =================================
SS      179.7 ps            143.9 to 214.2 ps
TT      129.5 ps            106.8 to 156.5 ps
FF      102.2 ps            84.8 to 124.0 ps
======  ==================  =================================

In the top's sign-off sessions, the register nearest the mean clock
arrival, which is the reference of the port budgets, is clocked at
454.2 ps at SS, 347.9 ps at TT and 288.3 ps at FF. Flat timing across the hierarchy (``make targets``,
check-skew) reads a core clock spread of 81.9 ps at SS and 63.4 ps at FF
over 68,818 register and SRAM clock pins, against the 100 ps limit. The
earliest registers of the eight tiles lie within 27.2 ps of one another at
SS and 32.9 ps at FF, against the plan's 20 ps (an open item below).

Port budgets
============

The top's budgets are the specification's, and stand in
``signoff/warbler_rqn.limits.toml`` and ``constraints/warbler_rqn.*.sdc``.
Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with
4 fF. The delays are external, counted from the mean register arrival.

.. list-table::
   :header-rows: 1
   :widths: 52 12 18 18

   * - Ports (mode ``func``)
     - Clock
     - Max (ps)
     - Min (ps)
   * - ``lnk_<i>_valid``, ``lnk_<i>_flit`` in, ``lnk_<i>_credit`` out
     - ``clk``
     - 470
     - 0
   * - ``vg_<v>_valid``, ``vg_<v>_flit`` out, ``vg_<v>_ready`` in
     - ``clk``
     - 425
     - 0
   * - ``pt_<c>_in_*`` in, ``pt_<c>_out_*`` out
     - ``clk``
     - 375
     - 0
   * - ``ahb_*`` in and out, ``ahb_hresetn`` included
     - ``hclk``
     - 1,000
     - 0
   * - ``scan_en``, ``test_mode``, ``scan_in[41:0]``, ``scan_out[41:0]``
     - ``clk``
     - 471.5
     - 0
   * - ``scan_in[42]``, ``scan_out[42]``
     - ``hclk``
     - 1,250
     - 0
   * - ``rst_n``, asynchronous
     - ``clk``
     - 943 by ``set_max_delay``
     - not checked

In mode ``shift`` every port takes 2 ns (20% of 10 ns) outside, on its own
clock, ``scan_en`` included: it may change from 0 to 2 ns after a rising
edge of ``clk``, and is timed to every scan flop and clock gate on ``clk``,
the tiles' included. The SE pins of the 151 flops of the ``hclk`` chain are
held at 1 in that mode and checked by the layout flow alone. ``test_mode``
is set before a test and stays 1 through every shift and capture.

The tile's budgets are the project's and stand in ``signoff/rqn_tile.toml``
and ``constraints/rqn_tile.*.sdc``. Every tile port is registered at the tile
edge, and the path inside the tile takes at most 189 ps (20% of the period).

=====================================  =========  =========  ==================
Tile ports                             Mode       Max (ps)   Min (ps)
=====================================  =========  =========  ==================
Every input                            ``func``   754        30
Every output                           ``func``   754        0
Every input                            ``shift``  5,000      30
Every output                           ``shift``  5,000      0
=====================================  =========  =========  ==================

The 30 ps minimum at a tile input holds only where the driver is a register
outside the tile, whose fastest clock-to-output in the top is 28.8 ps at FF.
In the top, these tile inputs are driven from die ports, with no
register ahead of them: ``lnk_<p>_valid`` and ``lnk_<p>_flit`` of every tile
(16 x 97 bits), ``pt_in_valid`` and ``pt_in_data`` of tiles 0 and 4 (2 x 257
bits, from ``pt_<c>_in``), and ``scan_in``, ``test_mode`` and ``scan_en``.
Their hold is met by the top's own delay against the hold arcs of the tile
view, as timed by the top's sign-off and by flat timing. They carry the
die's tightest port hold paths into the tiles (in the release run, +30.6 ps
at SS from ``lnk_13_flit[34]`` and +15.1 ps at FF from ``scan_in[24]``, both
into ``u_tile_6``), so the top's hold delay on them must stay.
Flat timing times hold at every tile input, from die ports and from
registers.

Reset sequence
==============

``rst_n`` is asynchronous and active low, and must stay low for at least 16
``clk`` cycles. It passes a two-flop synchronizer and a reset pipeline, so
the core leaves reset at the fifth ``clk`` edge, counted from the first edge
at which the synchronizer samples it high, and enters reset the same way
after it falls. ``ahb_hresetn`` is synchronous to ``hclk``, active low, and must stay low for
at least 8 ``hclk`` cycles. Either reset can be asserted alone or with the
other, in any order.

Every link sender must share ``rst_n`` with the core, hold no credits while
it is in reset, and count credit pulses on ``lnk_<i>_credit`` from no later
than the 32nd rising ``clk`` edge after ``rst_n`` rises (core cycle 32).
Each ingress then returns six credits in six consecutive cycles. The first pulse can be sampled at the 38th rising
``clk`` edge after ``rst_n`` rises at the earliest, and only after the
configuration has reached the core, so it waits for the end of an AHB reset.
The pass-through bus is not reset and keeps running through a core reset.
The interface document gives what every port does during and after each
reset.

Pass-through latency
====================

The response network's bus (``pt_<c>_in_valid``, ``pt_<c>_in_data[255:0]``)
has exactly one pipeline flop per bit in each tile, with no reset, no enable
and no flow control, so its latency is fixed at one cycle per tile and four
cycles per column. Column 0 runs through tiles 0 to 3 and column 1 through
tiles 4 to 7. The outputs are unknown for four cycles after ``clk`` starts.

Test ports and scan chains
==========================

In mode ``func``, ``scan_en`` and ``test_mode`` are 0. In mode ``shift``
``test_mode`` is 1, ``scan_en`` is 1 while the chains shift and 0 for each
capture, both clocks run at 100 MHz, and the reset synchronizer is bypassed.
Every chain stays in one clock domain. The chain lengths below are those of
the scan shift simulation on the final netlists (``make check-scan``).

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Ports
     - Chain
     - Flops
   * - ``scan_in[4t+j]``, ``scan_out[4t+j]``
     - chain j (0 to 3) of tile t (0 to 7), at the die edge beside the tile
     - 1,640 each
   * - ``scan_in[41:32]``, ``scan_out[41:32]``
     - the top's ten ``clk`` chains, south edge
     - 1,630 or 1,631
   * - ``scan_in[42]``, ``scan_out[42]``
     - the top's ``hclk`` chain, south edge
     - 151

A shift pattern therefore takes 1,640 cycles, about 16.4 us at 100 MHz, set
by the tile chains. Each
scan flop passes its bit on inverted, because the ASAP7 scan flop has only an
inverted output, so whether a chain returns the pattern inverted depends on
its length and its inverters. The scan shift simulation reports it for each
chain.

Bumps and supplies
==================

Bumps with 16 um pads at a 40 um pitch cover the die (304.614 by
534.600 um) in 7 columns and 13 rows, 91 in all. The bump in column i and row
j sits at (32.307 + 40i, 27.3 + 40j) um and is VDD where i + j is even, which
gives 46 VDD and 45 VSS bumps. M9 (vertical) and M8 (horizontal) carry only
the grid: straps of 1.48 um with gaps of 1.02 um, alternating VDD and VSS,
so each rail has a strap every 5 um on each layer. A VDD strap centre lies
at 1.25 um left of (M9) or below (M8) a bump centre, modulo 5 um, and a VSS
strap centre 1.25 um right or above, so three straps of a bump's own rail
lie wholly under its pad. The pad must join all three. The supply pins
``VDD`` and ``VSS`` of the top are the ends of these straps at the die edge.
Sign-off feeds each rail at five points on each of the three straps under
each of its bumps (``bumps.tsv``, 690 VDD and 675 VSS points).

The tile's supply pins ``VDD`` and ``VSS`` are its M6 straps, 0.288 um wide,
which run across the tile every 5.4 um (23 for VDD and 24 for VSS, with an
added pair at the north edge). The top joins them to its M7 straps over the
tiles.

SRAM power estimate
===================

The 16 ``fakeregfile_64x64`` SRAMs have no power data of their own beyond
the kit's view, so their power is an estimate everywhere it appears.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Figure, each SRAM
     - mW
   * - Specification's estimate
     - 4
   * - View's power at the workload, release 1.1's release run (TT), as ``make check-ir`` reads it
     - 5.84 to 5.86
   * - Charged by the ir check before the locked limits of commit ``d11f2aa``, the view's power and 4 mW that the limits then added
     - 9.85
   * - Charged from the locked limits of commit ``d11f2aa`` on, the view's power alone
     - about 5.85

The IR figures below charge each SRAM its view's power, about 5.85 mW. Each
IR result in the hand-off says so: ``ir_hierarchy/report.txt`` in its
opening lines, and sign-off's own output in the ``ir/sram_power.txt`` beside
it. The SRAM's timing rests on the kit's typical-only view with a 10% derate.

================================  =================  =================  =========
Static IR drop, release 1.1       VDD                VSS                Limit
================================  =================  =================  =========
Tile, workload power              0.27%              0.28%              0.48%
Top, workload power               0.93%              0.86%              1.92%
Die, 1.25 times, tile included    1.16%              1.07%              3%
================================  =================  =================  =========

The fixes of the IR drop, each with its timing before and after, are recorded
in ``runs/ir_fixes.rst``.

Cells by class
==============

The count of every final cell by the flow step that made it
(``make cell-classes``, ``scripts/cell_classes.py``), from the release run;
the specification's Cells by class section gives the reason for each class.

====================================  ==============  ==============
Class                                 ``rqn_tile``    ``warbler_rqn``
====================================  ==============  ==============
Synthesized logic (flops)             17,773 (6,560)  41,839 (16,457)
Logic rebuilt for setup               92              1,366
Link and slew repeaters               0               30,472
Buffers on routed wires               0               0
Hold buffers                          1,393           6,819
Clock tree, gate copies, skew         662             1,706
Port, slew, load and setup buffers    4,456           7,989
Tie cells                             10              1,060
Own cells                             24,386          91,251
Taps and end caps                     1,322           20,512
Fill and decaps                       93,647          287,897
Hard macros (tiles, SRAMs)            0               24
====================================  ==============  ==============

Open items
==========

``signoff/pending`` holds no row. These items stay open; the README lists
them with the same figures.

* The eight tile clock pins lie 27.2 ps apart at SS and 32.9 ps at FF,
  against the plan's 20 ps (10.1 and 18.4 ps in release 1.0). The clock
  tree stage hangs each tile's clock buffer on the tree's net nearest its
  target and missed targets by up to 12.2 ps; flat timing between tiles
  and the 100 ps skew limit pass.
* The tile's clock tree is built at the plan's 30 ps bound, and the routed
  ECO's useful skew takes it to 54.8 ps (tile sign-off). The 100 ps limit
  across the hierarchy holds.
* Links within a column run in the spine with repeaters, not over the tiles
  on M7 as the plan intended, because a wire over a tile can only be reached
  through the channels (specification, Links).
* Release 1.1's top places 91,251 cells of its own (release 1.0:
  119,241) against a plan of about 40,000, most of them link repeaters
  and hold buffers (``runs/recovery.rst``).
* The SE pins of the ``hclk`` chain are held in shift mode, and no capture
  mode is constrained.
* Flat timing (``make targets``) judges the paths from and to the top's
  ports and counts their budgets from the top's own registers, as the top's
  sign-off does (``runs/flat_port_budgets.rst``). On the release run of
  ``ac4a338`` its worst port hold at FF was +8.2 ps, from
  ``ahb_hwdata[29]``, where the sign-off timer read +15.4 ps on the same
  path. The two timers differ in one AO32x1 cell on it, not yet explained.
  On the release run of ``095ae10`` both timers read the worst port hold
  at FF as +11.3 ps, on the same path from ``scan_in[42]`` to
  ``u_ahb_regs.hash_seed[15]``.
* One tile mutant and two top mutants survive the testbench (the tile's
  clamp of a zero reorder limit, bit 24 of the VG_COUNT read data, and one
  stored arrival-stamp bit that no port shows).
