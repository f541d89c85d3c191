Top level: repair, clock tree, routing and whole sign-off
=========================================================

This record takes ``warbler_rqn`` from its placed trial to a routed,
filled and streamed layout, and through its whole sign-off runs. The tile
enters as its routed database (``build/rqn_tile/6_final``): its abstract,
one timing view a corner written from the extracted tile in a session of
its own, and its GDS. The SRAM has a typical view only and no layout.

You rebuild the layout with ``make gds-top`` and run sign-off with
``make signoff-top``. The other targets of the top are ``synth-top``,
``floorplan-top``, ``place-global-top``, ``place-top``, ``cts-top``,
``grt-top``, ``route-top``, ``final-top``, ``routed-picture-top``,
``power-sources-top``, ``route-trial-top``, ``pictures-top`` and
``early-top``. The tool commands behind them stand in ``tools/``.

Five layouts were routed. The fifth, with the power grid, SRAM sites and
scan chains of the closure work, is the one that the flow builds now, and
the release run of release 1.0 below judged it. The sections after it keep
the record of the earlier layouts and of the release run of ``8f7d5f6``.

.. image:: warbler_rqn_routed.png
   :width: 240

Release 1.0: the release run of ``ac4a338``
-------------------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran from a fresh clone of
commit ``ac4a338`` with an empty build folder, from 20:00 UTC on 2026-12-24
to 00:07 UTC the next day, and exited 1. It rebuilt both levels from RTL to
GDS, ran sign-off at both levels and then the project's own checks. The
tile's run ended in SIGNOFF PASS with 27 checks (``rqn_tile_full.rst``),
and ``signoff run signoff/rqn_tile.toml --release`` on the same build
passed 28 checks, its record check included.

The top's whole run (out ``build/signoff/warbler_rqn_full``) started at
21:11 and gave no verdict. At 23:58, 2 h 47 min in, the machine ran out of
memory: three OpenROAD sessions started beside it to diagnose the routing
check (each reading the whole top DEF) took the rest, and the kernel
ended the sign-off process, which held 12.7 GB. By then these checks had
reported, all of them passing::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 15 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    7 of 7 items passed, 84 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 101 s
    PASS  bench        16 of 16 items passed, 208 s
    PASS  placement    4 of 4 items passed, 235 s
    PASS  coverage     3 of 3 items passed, 254 s
    PASS  equiv        6 of 6 items passed, 356 s
    PASS  rtl          6 of 6 items passed, 417 s
    PASS  crossings    11 of 11 items passed, 434 s
    PASS  grid         7 of 7 items passed, 579 s
    PASS  gatesim      24 of 24 items passed, 1310 s
    PASS  mutants      2 of 2 items passed, 1356 s
    PASS  macros       11 of 11 items passed, 2163 s
    PASS  power        4 of 4 items passed, 2571 s
    PASS  parasitics   3 of 3 items passed, 2666 s
    PASS  electrical   13 of 13 items passed, 2667 s
    PASS  slack        36 of 36 items passed, 2681 s
    PASS  corners      11 of 11 items passed, 2682 s
    PASS  drc          3 of 3 items passed, 3194 s
    PASS  ir           2 of 2 items passed, 3462 s
    PASS  lvs          7 of 7 items passed, 8868 s
    PASS  clocks       16 of 16 items passed, 9151 s
    PASS  constrained  19 of 19 items passed, 9151 s
    PASS  exceptions   3 of 3 items passed, 9152 s
    PASS  sdc          23 of 23 items passed, 9155 s

The routing check had not reported, nor had levels, goals, faults and
record, and no ``report.json`` was written, so the top's figures of
``runs/signoff.csv`` were not renewed and ``make handoff`` can't run on this
build. Two single-threaded sessions of the timing checks took from 22:02 to
about 23:50 and LVS 2.5 hours, so the top's whole run takes about three
hours on this machine with nothing else beside it.

The routing check writes the router checker's markers for strips of the die
before it sorts out the false ones at strip edges. In the ended run its
first strips (x below 79.1 um, then strips of about 20 um) held 35 and then
18 to 92 markers each (Metal Spacing, Min Width, end-of-line rules), many on
link repeater nets near the west column's edge of the spine (x 70 to
79 um); whether any stand after its sorting is not known. A bare check of
the router's checker on the box x 50 to 80 um of the flow's DEFs, which
also counts the false markers at its own tile edges, gave 344 markers after
detailed routing (``5_4_route``) and 347 after the routed ECO and in the
final DEF, so the ECO stage added at most 3 there. The flow's own router
reports at the end of detailed routing and of the ECO were empty. A run of
``signoff run signoff/warbler_rqn.toml --only routing`` on the same build
was started at 00:03 UTC with nothing else beside it, and ended::

    PASS  routing      5 of 5 items passed, 2443 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    SIGNOFF PARTIAL warbler_rqn (not signed off): 1 passed; ...

so the markers above were all false strip-edge markers. A second run,
``--only levels,goals``, passed ``levels`` (1 of 1: the tile passed a whole
run on this GDS and RTL), but ``goals`` could not be judged alone: it reads
the bench and die figures that other checks of the same run measure, and
ended in an error for each of its 4 items. So every check of the top has
now passed in some run of this build except ``goals``, ``faults`` (none
listed) and ``record``, and none of that is a verdict: only a whole run's
SIGNOFF PASS signs the top off.

The top's whole sign-off, run again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On 2026-12-25 the same build (the fresh clone of ``ac4a338``, unchanged
since ``make signoff`` built it) was signed off again with the step that
``make signoff`` runs for the top, ``signoff run signoff/warbler_rqn.toml
--record --out build/signoff/warbler_rqn_full``, started at 01:33 UTC. For
about 2 h 10 min of it a release run of the top was tried beside it, at a
lower priority and marked for the out-of-memory killer first; a watchdog
of the session ended that release run three times when the free memory
fell under 2.5 GB (peak use 45 GB of 47), and the recorded run was never
short of memory. It ended at 04:31 UTC, 2 h 58 min in::

    PASS  routing      5 of 5 items passed, 10678 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_throughput_rpc=7.422 bench_zero_load_latency_cycles=7 synth_cells=42862 die_area_um2=1.6285e+05 core_area_um2=1.539e+05 cell_area_um2=19585 wire_length_um=3.8595e+06 power_mw=230.39 period_ns=0.943 setup_slack_ns=0.011478 hold_slack_ns=0.007637 timed_endpoints=1.1065e+05 exceptions=40 excepted_endpoints=690 max_delays_ns=0.943
    SIGNOFF PASS warbler_rqn: 30 passed; not applicable: frozen, antenna, faults, record

Every check that the ended run had passed passed again with the same
number of items, the slack, IR and power figures of the table below were
the same, and routing, levels and goals, which it never reached, passed
too. The top's rows of
``runs/signoff.csv`` are this run's. Excerpts of its report
(``report.json``):

* slack: setup +11.478 ps at SS (``u_tile_7/xo_1_flit[83]`` to
  ``u_tile_0/mi_1_flit[83]``), +178.7 ps at TT, +244.7 ps at FF; hold
  +28.0 ps at SS, +19.2 ps at TT, +7.6 ps at FF
  (``u_vault_group_2.u_release.release_credit[12]`` to the scan input of
  ``u_vault_group_3.u_output_stage.vg_flit[70]``); shift-mode setup
  +215.9 ps at SS; minimum period slack of the tile's clock pin +3.1 ps at
  SS. 36 of 36 items.
* clocks: 16,481 clock pins in each mode; port skew of ``clk`` 27.4 ps at
  SS (at most 47.15) over 1,871 port registers; clock slew 42.76 ps at TT
  (at most 60).
* electrical: 0 pins over the slew limit, worst ``u_tile_2/mi_2_flit[45]``
  182.9 ps at SS (at most 314.9).
* ir: VDD 0.846% (5.92 mV at ``u_vault_group_0.u_sram_high.u_macro``),
  VSS 0.859% (6.01 mV at ``clkbuf_leaf_221_clk``), at most 1.92%.
* power: 230.4 mW at TT on the workload run, each tile at the 11.61 mW of
  its own run.
* routing: 0 of 136,240 signal nets open, 0 violations, 0 shorts, 0 nets
  above M7. lvs: 0 opens, 0 shorts, 0 of 3,560 ports unlabelled. drc: 258
  rules on 335 of 1,674 windows, 0 judged markers.
* coverage: lines 99.172% (479 of 483), branches 98.83% (169 of 171).
  mutants: 28 of 30 (one more proved equivalent), control 20 of 20.
* size: 42,849 synthesized cells, buffers and ties aside (at most 51,000;
  34,000 planned).

``make check-ir``, the one project check that the first run could not
give, then ran on this report and the tile's (18 s): at 1.25 times the
workload power with each tile's own drop added, VDD 1.06% (7.40 mV at
``u_vault_group_0.u_sram_high.u_macro``) and VSS 1.07% (7.51 mV at
``clkbuf_leaf_221_clk``), at most 3%, 0 of 1,564,569 points over; 2
passed, 0 failed. Its maps are ``warbler_rqn_release_ir125_VDD.png`` and
``warbler_rqn_release_ir125_VSS.png``, and ``make ir-maps`` drew the
sign-off maps at the workload power, ``warbler_rqn_release_ir_VDD.png`` and
``warbler_rqn_release_ir_VSS.png`` (red at 1.92%):

.. image:: warbler_rqn_release_ir125_VDD.png
   :width: 240

``make check-slvt`` ran again on the second run's netlists and passed 3
of 3 with the same counts (24,386 tile cells, 119,241 top cells, 0 SLVT).
The other project checks of ``make signoff`` (floorplan, scan, four-state
reset, gate bench, flat timing, skew) were not run again: they ran in the
first run on this build and passed, reading the same layout, and flat
timing and the skew check read that run's sign-off netlist and parasitics,
which the second run wrote again from the same database.

What changed since the release run of ``8f7d5f6``, each fix at the cause
that its record names:

* Power grid (``flow/warbler_rqn/power_grid.tcl``): M8 and M9 carry only the
  grid, 1.48 um straps alternating VDD and VSS every 2.5 um, three straps of
  each rail wholly under every 16 um pad; the SRAMs' own grid twice as
  dense; every SRAM inside the outer bump rows; the SRAM clock buffers
  5.4 um out from the macro. Rows T4 to T8 of ``ir_fixes.rst``.
* Sign-off feeds each rail at five points on each of the three straps
  under each bump (``bumps.tsv``, 690 VDD and 675 VSS points).
* Ten top ``clk`` chains and one ``hclk`` chain on 43 scan ports
  (``warbler_rqn_scan_chains.rst``), and no chain ends on a synchronizer's
  first stage: the release build of ``906daa3`` failed the crossings check
  on chain 37, which ended on ``u_cfg_sync.u_mailbox_request_sync.stage1``;
  the stitch now swaps such a last flop with the nearest flop before it
  (``scripts/scan_stitch.tcl``), and in this build it moved that flop.
* ``scan_en`` timed in shift mode (``scan_enable_shift.rst``). The same
  build of ``906daa3`` then failed crossings on the held mailbox and
  counter registers in shift mode: with ``scan_en`` free there, their data
  reach core-clock flops through the scan multiplexers, past the qualifier
  that guards them in mode ``func``. No transfer takes place while the
  chains shift, and ``signoff/warbler_rqn.toml`` names them in a
  ``[[crossing]]`` of mode ``shift`` with that reason.
* A routed ECO stage for the slew limit (``flow/warbler_rqn/eco.tcl``,
  ``make eco-top``). The build of ``906daa3`` failed the electrical check on
  12 pins of link nets that the router had taken round a crowded region
  (worst 524 ps at ``link_repeater151976/A`` against 320 ps). Upsizing the
  drivers left 7 of them over, since the wire's own RC dominates, so the
  stage puts one repeater halfway between the driver and each load over the
  limit, legalizes and routes again what moved. On that layout it added 12
  repeaters and sign-off's electrical check passed 13 of 13 (trial
  ``warbler_rqn_slew_eco_trial`` in ``runs.csv``). In this build it found 4
  pins over, worst ``u_tile_2/xo_1_credit`` at 418.6 ps, added 4
  repeaters, moved 7 cells and routed 14 nets again with no router
  violation.

The figures below were first read from the files that the ended run left
(``timing/*/*/sta.tsv`` for slack, ``ir/*.log`` and ``ir/*.voltage.csv``
for the drop), and the report of the second run above gave the same:

=============================  ===================================  ============
Figure of the top, sign-off    Value                                Limit
=============================  ===================================  ============
Setup at SS, func and shift    +11.5 ps and +215.9 ps (worst of     0
                               the slack check's SS sessions)
Hold at SS, TT and FF          +28.0, +19.2 and +7.6 ps             0
Router and DRC violations      flow 0; DRC deck 0; routing check    0
                               0 (second run)
Workload power at TT           about 230 mW, the tiles (11.61 mW    none
                               each) and SRAMs (about 5.85 mW
                               each) included, as charged by ir
Static IR drop, workload       0.85% (VDD, 5.92 mV at the SRAM      1.92%
                               u_vault_group_0.u_sram_high) and
                               0.86% (VSS, 6.01 mV at clock
                               buffer clkbuf_leaf_221_clk)
Cells placed (own)             119,241                              none
Die                            304.614 x 534.600 um, 162,846.6 um2  162,846.7
=============================  ===================================  ============

The project's checks after the two sign-off runs gave:

=============================  ================================================
Check                          Result
=============================  ================================================
Floorplan                      38 of 38 passed (tile 15, top 23)
Scan shift                     52 of 52 passed: 32 tile chains of 1,640 flops,
                               ten ``clk`` chains of 1,630 or 1,631 and one
                               ``hclk`` chain of 151
Four-state reset, netlists     40 of 40 passed, no control output unknown
Bench on final netlists        14 of 14 passed, 7.403 requests a cycle,
                               latency 7 cycles (``gatebench.rst``)
Flat timing, 4 sessions        44 of 44 passed (see below)
Skew across the hierarchy      64.9 ps at SS, 48.8 ps at FF (at most 100)
SLVT share                     0% in the tile, the top and the die
IR at 1.25 x power             failed to run in the first run, since
                               the ended run wrote no ``report.json``;
                               on the second run's report 2 of 2 passed,
                               VDD 1.06% and VSS 1.07% (at most 3%)
=============================  ================================================

Flat timing (``make targets``) linked both final netlists with sign-off's
parasitics of each level and timed each mode at SS and FF in a session of
its own:

=======  ======  ==========  =========
Mode     Corner  Setup (ps)  Hold (ps)
=======  ======  ==========  =========
func     SS      +15.2       +7.1
func     FF      +364.0      +4.4
shift    SS      +210.3      +7.1
shift    FF      +590.2      +4.4
=======  ======  ==========  =========

The earliest registers of the eight tiles lie within 10.1 ps of one
another at SS and 18.4 ps at FF, against the plan's 20 ps for the tile
clock pins (20.8 ps at FF in the release run of ``8f7d5f6``).

The worst paths of the die at SS, from flat timing:

* Setup, func: +15.2 ps from ``u_tile_7/u_stage1.g_output[1].held[83]`` to
  ``u_tile_0/u_mid_switch.g_input[1].u_fifo.g_entry[3].stored[83]``, a
  first-stage link from tile 7 across the spine to tile 0; the worst link
  groups are the first-stage links (+15.2 ps) and the configuration links
  (+20.9 ps).
* Hold, func: +7.1 ps inside tile 7, from a middle-switch output register
  to the scan input of a FIFO entry.
* Setup, shift: +210.3 ps from ``u_cfg_sync.counter_index_held[2]`` to
  ``u_cfg_sync.counter_result[3]``, the shift-mode path through the scan
  multiplexers that the crossing entry above names.

Release run of ``8f7d5f6``
--------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran from a fresh clone of
commit ``8f7d5f6`` with an empty build folder. It rebuilt both levels
from RTL to GDS, ran sign-off at both levels and then the project's own
checks. The top's whole run ended::

    SIGNOFF OPEN warbler_rqn (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed except the static IR drop, which stands in
``signoff/pending``. The tile's run ended in SIGNOFF PASS (see
``rqn_tile_full.rst``).

=============================  ===================================  ============
Figure of the top, sign-off    Value                                Limit
=============================  ===================================  ============
Setup at SS, func and shift    +7.1 ps and +122.4 ps                0
Hold at SS, TT and FF          +10.1 ps (FF), +21.2 ps (TT),        0
                               +33.4 ps (SS)
Clock skew, port skew at SS    53.5 ps, 24.1 ps                     47 ps port
Clock-pin slew at TT           41.6 ps                              60 ps
Router and DRC violations      0 and 0                              0
Workload power at TT           296.2 mW, of it 250.6 mW in the      none
                               tiles and SRAMs
Static IR drop, workload       7.67% (VDD), 7.43% (VSS)             1.92%
Cells placed, cell area        135,126 and 19,892 um2               none
Die                            304.614 x 534.600 um, 162,846.6 um2  162,846.7
=============================  ===================================  ============

The figures are those of the top's ``report.json`` and of
``runs/signoff.csv``, which the run wrote.

The project's checks after the two sign-off runs gave:

=============================  ================================================
Check                          Result
=============================  ================================================
Floorplan                      38 of 38 passed (tile 15, top 23), channels
                               11.832 um
Scan shift                     42 of 42 passed: 32 tile chains of 1,640 flops,
                               seven ``clk`` chains of 2,329 or 2,330 flops and
                               one ``hclk`` chain of 151
Four-state reset, netlists     40 of 40 passed, no control output unknown
Flat timing, 4 sessions        44 of 44 passed (see below)
Skew across the hierarchy      70.9 ps at SS, 51.2 ps at FF (at most 100)
SLVT share                     0% in the tile, the top and the die
IR at 1.25 x power             fails, 9.58% (VDD) and 9.29% (VSS) against 3%
=============================  ================================================

So ``make signoff`` fails, on the IR drop alone.

Sign-off's gate simulation ran the twelve bench runs on the final netlist of
each level as well as on the synthesized one, each from three random starts
and from all ones, and all passed. On the final netlists the workload run
printed ``FIGURE throughput_rpc 7.422`` and the latency run
``FIGURE zero_load_latency_cycles 7``.

Flat timing
~~~~~~~~~~~

``make targets`` links both final netlists, reads sign-off's SPEF of the
top and, with ``read_spef -path``, the tile's SPEF for each of the eight
copies, and times each mode at SS and FF in a session of its own:

=======  ======  ==========  =========  ================================
Mode     Corner  Setup (ps)  Hold (ps)  Worst hold endpoint
=======  ======  ==========  =========  ================================
func     SS      +12.2       +6.9       tile 1, middle-switch FIFO entry
func     FF      +367.1      +4.4       tile 6, scan input of hash_seed
shift    SS      +121.5      +6.9       as func SS
shift    FF      +520.0      +4.4       as func FF
=======  ======  ==========  =========  ================================

The worst setup path at SS runs between two tiles, from ``u_tile_0`` first
stage output 7 to ``u_tile_7`` middle-switch input 7. Hold into a tile from
a top port is 13.5 ps at worst, at FF (``lnk_3_flit[43]`` into ``u_tile_1``).

Clock tree across the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock arrivals of every register and SRAM clock pin of the die, from the
flat SS session:

=========  =======  ====================
Group      Pins     Arrival at SS (ps)
=========  =======  ====================
top        16,306   438.2 to 491.7
SRAM           32   448.1 to 471.8
tiles       6,560   426.1 to 497.0
           each     (each tile 54.8 wide)
=========  =======  ====================

The eight tiles are one layout, so their register arrivals differ only by
the arrival at their clock pins. Their earliest registers lie within
16.2 ps of one another at SS and 20.8 ps at FF, against the plan's 20 ps
for the tile clock pins.

IR drop
~~~~~~~

Sign-off feeds each rail at 230 points on the M9 straps under its bumps
(five a bump) and charges each SRAM 9.85 mW, from its view and the 4 mW
that the limits give it together, and each tile its own 11.61 mW. The drop
gathers where the SRAMs and the vault groups lie, at the north and south
ends of the spine:

================================  ===========
Region, VDD at workload power     Worst drop
================================  ===========
The 16 SRAMs                      6.3 to 7.7%
Cells beside the SRAMs            up to 3.8%
Logic over 15 um from any SRAM    up to 3.44%
Middle third of the spine         under 0.6%
Tiles (top grid only)             1.0 to 2.2%
================================  ===========

An SRAM draws 14 mA on 234 um2, and reaches the M8 straps, 40 um apart,
only through the M7 straps of its macro grid. The logic of the vault
groups reaches them the same way over M7 straps 10.8 um apart.
``make check-ir`` scales the map to 1.25 times the power, adds the tile's
own worst drop at each tile and draws ``warbler_rqn_ir_VDD.png`` and
``warbler_rqn_ir_VSS.png``:

.. image:: warbler_rqn_ir_VDD.png
   :width: 240

A trial outside the released flow put the M8 and M9 straps 10 um apart in
place of 40 um, with the same 1.6 um straps and the same bumps and feed
points, and rebuilt the top from its floorplan in a folder of its own.
It routed with no violation and met setup, with 9.2 ps of hold in the
flow's final report, and
``signoff run signoff/warbler_rqn.toml --only ir`` read:

================================  ==============  ==============
Worst drop at workload power      Release layout  Straps at 10 um
================================  ==============  ==============
VDD                               7.67%           3.10%
VSS                               7.43%           3.79%
SRAMs, VDD                        6.3 to 7.7%     1.8 to 3.1%
VDD, over 15 um from any SRAM     3.44%           1.87%
VSS, over 15 um from any SRAM     not read        2.1% (south
                                                  edge, y = 6 um)
================================  ==============  ==============

The denser upper grid clears the logic on VDD, but the SRAMs and the
south edge on VSS still exceed 1.92%.
A second trial kept those straps and made the SRAMs' own grid twice as
dense (M5 every 1.08 um, M6 and M7 every 2.16 um). It also routed with no
violation, with 8.7 ps of hold, and read 2.54% on VDD and 3.03% on VSS, both
at the SRAMs of vault groups 5 and 6 near the south edge. The SRAMs, at
14 mA each, still exceed 1.92% with both changes. The next attempt should
also feed the rails closer to them: bumps or feed points beside each SRAM,
or the SRAMs further from the die's edge. Neither trial is in the flow
that the release run judged.

Fourth layout
-------------

Flat timing of the first routed top spread the core clock over 152.9 ps at
SS, most of it at the SRAM clock pins, which one buffer fed from the input
of a leaf buffer. Each SRAM and each tile clock pin now gets a buffer of its
own, whose cell and input net are chosen to centre its loads on the mean
arrival of the top's registers (472.7 ps at SS after the tree). The tile's
internal latency for that comes from its SS view (183.9 to 185.2 ps).
``test_mode`` is released to repair at placement, as ``scan_en`` is, and
links whose ends lie in one column are repeated every 70 um.

================================  ===============  ===============
Figure                            Third layout     Fourth layout
================================  ===============  ===============
Core clock spread over the die    152.9 ps (first  70.9 ps
at SS, flat                       layout)
Pins over the slew limit          23               0
Setup at SS (sign-off)            -0.2 ps (first)  +7.1 ps
Hold (sign-off)                   +9.7 ps          +10.1 ps
Clock-pin slew at TT              147 ps (first)   41.6 ps
Port skew at SS                   65 ps (first)    24.1 ps
================================  ===============  ===============

==========================  ==========  ==========  ==========  ============
Stage of the fourth layout  WNS (ps)    TNS (ps)    Hold (ps)   Instances
==========================  ==========  ==========  ==========  ============
3_3_place (estimates)       0.0         0.0         35.9 ideal  124,579
4_1_cts (estimates)         0.0         0.0         8.2         131,582
5_3_grt (global routes)     0.0         0.0         8.3         138,179
6_1_final (extracted)       0.0         0.0         9.8         696,784
==========================  ==========  ==========  ==========  ============

The last row counts the 20,397 taps and end caps and the 541,237 fill
cells. The router leaves no violation and the global route no overflow.

Earlier layouts
===============

Third layout
------------

All timing below is at SS for setup and at SS and FF for hold, in the
functional mode with ``scan_en`` released, so that hold repair also sees
the shift paths. Three layouts were routed. The whole sign-off run read the
first, and the third is the one in the build folder now.

==========================  ==========  ==========  ==========  ============
Stage of the third layout   WNS (ps)    TNS (ps)    Hold (ps)   Instances
==========================  ==========  ==========  ==========  ============
3_3_place (estimates)       0.0         0.0         34.4 ideal  124,100
4_1_cts (estimates)         0.0         0.0         8.0         129,434
5_3_grt (global routes)     0.0         0.0         9.4         133,673
6_1_final (extracted)       0.0         0.0         8.1         135,591
==========================  ==========  ==========  ==========  ============

Instances count the 20,397 taps and end caps, so the top places 103,703
cells of its own and ends with 115,194. The final stage also adds 620,799
fill and decap cells, which the table leaves out. The router leaves no
violation and the global route ends with no overflow.

==============================  ===========  ===========  ===========
Layout                          First        Second       Third
==============================  ===========  ===========  ===========
Link repeater spacing (um)      180          100          100
Links held after placement      to the end   until GRT    until GRT
SRAM clock pins                 on the leaf  on the leaf  own buffer
Setup margin (ps)               0            0            5
Pins over slew, routed repair   626          12           27
Cells besides taps and fill     101,902      127,125      115,194
Cell area (um2)                 16,626       19,251       17,962
==============================  ===========  ===========  ===========

The die is 304.614 by 534.600 um (162,847 um2), from the tile abstract of
60.048 by 119.880 um. The spine stays 165.048 um wide and the channels
between tiles are 11.832 um.

Spine width and the first global route
--------------------------------------

The trial route of the placed top on this floorplan
(``make route-trial-top``) ended with 12 gcell edges short of a track, all
on M6 and all in the 1.08 um halo between a tile edge and the first spine
row, where the tiles' M6 pins leave no free track. At mid-height 7,279
routes cross the spine on 73.1% of its free vertical tracks:

=====  ============  ===========  ========  =====================
Layer  Spine routes  Free tracks  Use (%)   Routes over the tiles
=====  ============  ===========  ========  =====================
M3     3,149         4,465        70.5      251
M5     2,427         3,221        75.3      259
M7     1,703         2,271        75.0      348
=====  ============  ===========  ========  =====================

The global route of the flow then cleared every overflow in 33 rounds. Its
tightest gcell holds 122% of what detailed routing fills and 10.7% of the
die lies above 100%, yet detailed routing closed with no violation, so the
spine keeps its planned 165 um.

Placement: wire values and link repeaters
-----------------------------------------

The trial placed 131,095 cells (95,440 repair buffers), because repair
buffered the long wires under the kit's average wire values. The changes below
brought the placed count to 103,703 cells besides the taps, against the
plan's estimate of about 40,000. Repeaters make 35,210 of them.

First, the floorplan gives every link its layers, which the estimates then
price: links between tiles M5 to M7, links within a column that cross the
middle M7, and links into the vault groups and the configuration M3 to M7
(``set_net_routing``, settings in ``flow/warbler_rqn/setup.tcl``). That
alone changed nothing (157,209 instances). The buffers came from repair
inside timing-driven global placement, which ran while the cells were still
bunched (overflow 0.43) and strung buffers every 40 um::

   u_tile_3/xo_5_flit[28]  ->  11 x BUFx2, one every 35 um  ->  u_tile_0/mi_5_flit[28]

With all buffers removed, the same link unbuffered meets setup by 341 ps
and misses only the 320 ps slew limit (647 ps at the far pin). Repair left
to itself rebuilt the chain of 11, because its slew repair aims at about
50 ps, and ``repair_design -max_wire_length`` or a dont-use of the small
buffers did not change that.

Second, the top's own placement step (``flow/warbler_rqn/place.tcl``)
removes the buffers of global placement, repeats every link with BUFx4f
cells evenly on the straight line from driver to loads, and holds those
nets from repair until global routing. The spacing was first 180 um, for
links on M5 to M7, and is now 100 um, because the router takes them mostly
on M3 (see Routing). A configuration bit or the reset gets a BUFx12f at
its driver and one chain to each tile.

Third, at global route the tile output buffer drove a 126 um link with
620 ps of slew, so each tile output now gets its first repeater at the pin.

=====================================  ==========  ==========  ===========
Placement of the top                   Repeaters   Instances   WNS (ps)
=====================================  ==========  ==========  ===========
Trial, kit wire values                 none        150,536     0.0
Link layers priced, library step       none        157,209     0.0
Repair alone, GP buffers removed       none        160,292     0.0
Links repeated every 180 um            8,712       99,151      0.0
Also the configuration and reset       9,391       98,744      0.0
Also a repeater at each tile output    21,638      110,963     0.0
Repeaters every 100 um                 35,210      124,100     0.0
=====================================  ==========  ==========  ===========

Clock tree
----------

The clock enters at the south edge on the centre line of the spine. The
root BUFx16f stands at the pin, one buffer runs north to the middle of the
spine (151, 273 um) and splits there into a trunk north and a trunk south,
each of which splits again for the two tile columns. Each tile clock pin
is a leaf on a buffer of its own, balanced against the insertion delay of
the tile view (186 to 218 ps at SS). The SRAM clock pins are taken off the
clock before the tree and hung after it on the leaf of the nearest register
of their own vault group that no clock gate feeds.

The first tree was built against the tile views of the placed tile, whose
clock pin had 551 fF and no insertion delay. Its leaves to the tiles reached
668 ps of slew, the tree spent 576 to 666 ps, and hold at the merge inputs
missed by 177 ps. With the routed tile's views the pin has 6.6 fF, and the
tree came out as below.

Clock gates of the merge entries and output registers first reached their
registers up to 150 ps after the free ones (output registers to 644 ps
against a mean of 485 ps). Copies of the gates near their registers
(``-clone_clock_gates`` in the tool hook) brought every group into 495 to
505 ps at the 5th and 95th percentiles.

These figures were read on the first routed layout:

==================================  ======================================
Figure, SS, extracted wires         Value
==================================  ======================================
Tile clock pins                     297.0 to 313.2 ps, 16.2 ps apart
                                    (4.8 ps apart in the third layout)
Tile registers (pin plus view)      about 483 to 531 ps
Top registers, 5th to 95th pct.     468 to 540 ps, mean 510 ps
Top registers, all                  372 to 587 ps
SRAM clock pins                     442 to 608 ps
Largest slew at a register (tree)   59.9 ps at SS
==================================  ======================================

Hung straight on a leaf net, the two clock pins of an SRAM took the clock
slew of the leaf's registers to 147 ps at TT (100 register pins over the
60 ps limit at sign-off). In the third layout each SRAM has a BUFx4 of its
own beside its leaf buffer.

The port budgets are read again after the tree with
``::clock_tree_built`` set, and setup and hold are repaired at SS and FF
with 5 ps of setup and 8 ps of hold in hand. The 50 ps hold of every SRAM
input comes from its view.

Routing
-------

Held to their layer ranges, the links stopped the detailed router after its
first start with 822,263 violations, shorts on M6 and M7 across the whole
spine::

   Violations left: 270524 Short on M6, 200502 Short on M7, 49342 Short on M5, ...
   [WARNING DRT-9976] 1 start(s) in a row left 822263 violations or more, and the router rests.

Narrower restrictions failed too: M4 to M7 for every link left 758,742
violations, and M5 to M7 for the nets between two repeaters alone 222,665.
Freed of the ranges, the same layout routed with no violation in four
minutes. The ranges now price the links for placement and the tree only,
and ``flow/warbler_rqn/global_route.tcl`` resets them.

Routed free, the links run mostly on M3. With a repeater every 180 um the
tile input pins at their far ends reached 664 ps of slew against the
320 ps limit (626 pins), for example::

   link_repeater185994/Y (BUFx10)    61.0 fF   30.0 ps
   u_tile_6/mi_2_flit[41]                     595.7 ps   198.5 ps of wire over 136 um

Releasing the links to the repair at global route and on extracted wires
left 608 of them. Repeaters every 100 um left 12.

Slew, load and fanout are not repaired again at global route. Repeated
there, that repair buffers nets over and into blocks against switching
neighbours, which no limit asks for, and took 17,730 buffers.

Sign-off
--------

``signoff run signoff/warbler_rqn.toml -j 4 --out build/signoff/warbler_rqn_full``
took 95 minutes and 19.7 GB on the first layout and ended::

   SIGNOFF FAIL warbler_rqn (not signed off): 20 passed; failed: gatesim, structure,
   crossings, power, ir, slack, clocks, electrical, levels, record

Routing, DRC (no marker beyond the stock ones), LVS, placement, grid,
macros, equivalence, the bench (7.422 requests a cycle, zero-load latency
7 cycles), coverage and mutants passed.

=============  ===========================================================  ==============
Check          Miss                                                         Class
=============  ===========================================================  ==============
gatesim        assertion at rqn_stage1.sv line 92 fires at time 0 in every  RTL or bench
               test of the synthesized netlist
structure      ``ahb_htrans[0]`` unread                                     configuration,
                                                                            now allowed
crossings      the shift-mode entry for ``rst_n`` matched nothing, because  configuration,
               shift mode is not searched                                   now removed
power, ir,     the tile's own report was missing while its whole run was    tile
levels         under way, and that run ends in FAIL
slack          setup -0.2 ps (``lnk_8_valid``); minimum period of the tile  layout, tile
               view 961.9 ps against 943 ps
clocks         slew 147 ps at TT on the SRAM leaves; port registers 65 ps   layout
               from the mean against 47 ps
electrical     513 tile input pins over the slew limit at SS                layout
record         no row in ``runs/signoff.csv``                               run with
                                                                            ``--record``
=============  ===========================================================  ==============

The gatesim miss came from the credit assertion in ``rqn_stage1``, which
judged the random start state of a tile before any reset had reached it.
Both internal assertions were then removed, so the release run's gate
simulation passed without them. They returned after the RTL freeze with a
qualifier, and the netlists stayed the same (``rtl_freeze.rst``).

The second layout replaced the first in the build folder while this run
went on. The routing check read ``6_1_final.def`` after that, so it judged
the second layout, while the other checks had read the first.

The third layout was judged with ``--only slack,electrical,clocks`` (out
``build/signoff/warbler_rqn_layout3``). Setup and hold now pass in both
modes at every corner, and the tile's minimum period is the only slack
miss. Electrical still fails on 23 pins at SS: ``test_mode`` into the eight
tiles (1,287 ps at ``u_tile_0/test_mode``), whose port stays unbuffered
because it is under case analysis in both modes, and 13 far ends of links
within a column (455 ps at worst).

Not run or not checked
======================

- The IR drop of the top fails, and the denser upper grid was tried only
  as far as stated above. It is not in the flow.
- The links within a column cross the middle of the die in the spine, not
  over the tiles on M7 as the plan intends: the router can't be held to
  their layers.
- The placed count (135,126 cells and taps) is 3.4 times the plan's
  estimate of about 40,000, most of it link repeaters.
- The spine's rows take 541,237 fill cells.
- The transition of ``scan_en`` between shift and capture is not timed.
