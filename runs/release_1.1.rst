Release 1.1
===========

Release 1.1 is to be commit ``274e4f2``, the flow of trial T19 of
``runs/recovery.rst``. Both levels are signed off by one unbroken ``make
signoff``, below, and the tile's release run passed. The top's release run
was stopped before its end, so release 1.1 is **not yet released**. Every later commit changes only run records,
documentation, pictures and the hand-off manifest: ``make handoff``,
run from the checkout of the record commits, compared the 60 source files
that the two signed-off runs name in their reports with that checkout, and
all were equal.

Runs
----

All runs below used one fresh clone of ``274e4f2`` with an empty build
folder (``build`` a link to a new folder), ``THREADS=8``, on this machine
(15 cores, 47 GB). The logs are kept outside the repository with the
build.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Command
     - When (UTC)
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record THREADS=8``, alone on the
       machine
     - 2026-12-25 21:23:34 to 23:58:21 (2 h 35 min)
     - Exit 0, unbroken. ``rqn_tile`` SIGNOFF PASS, 27 checks.
       ``warbler_rqn`` SIGNOFF PASS, 30 checks. Project checks: floorplan
       38 of 38, scan shift 52 of 52, four-state reset on the final
       netlists 40 of 40, gate bench 14 of 14 (7.403 requests a cycle, 7
       cycles), flat timing 56 of 56, skew 8 of 8, SLVT 3 of 3, IR across
       the hierarchy 2 of 2. Memory in use, read each minute, at most
       34.4 GB (22:24, with the two timing audits and the DRC, IR and routing checks running).
   * - ``signoff run signoff/rqn_tile.toml --release``
     - 2026-12-26 00:10:18 to 00:53:18
     - SIGNOFF PASS, 28 checks, record 16 of 16.
   * - ``signoff run signoff/warbler_rqn.toml --release``
     - 2026-12-26 00:10:18, stopped at 02:42:07
     - No verdict: 24 checks passed and none failed, and its timing audit
       of functional mode at SS had ended, when it was stopped before the landing
       time, its audit of shift mode at SS (from 00:47) having
       written 71,528 lines of its facts file, of the 159,330 that the same
       audit wrote in the ``make signoff`` run. The constraint checks, levels,
       goals, faults and record had not reported.
   * - ``make handoff``
     - 2026-12-26 02:30, from the checkout of the record commits with
       ``BUILD`` set to the release build
     - 39 of 39 files, 0 problems; both runs PASS; the manifest is
       ``runs/handoff_manifest.csv``.

The two release runs ran side by side on the build of the ``make signoff``
run, after it had ended; ``.ci/run`` (below) ran beside the top's.

Steps of the ``make signoff`` run:

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Step
     - When (UTC)
     - Result
   * - The tile from RTL to GDS
     - 21:23 to 21:27
     - Final DEF byte for byte that of release 1.0.
   * - Tile sign-off (``signoff-tile``)
     - 21:27 to 21:52
     - SIGNOFF PASS, 27 checks: setup +3.3 ps at SS, hold +7.1 ps at SS
       and +4.4 ps at FF, 11.61 mW, IR drop 0.27% (VDD) and 0.28% (VSS).
   * - The tile's views and the top from RTL to GDS
     - 21:52 to 22:01
     - 399,684 instances, 91,251 of them the top's own cells and 287,897
       fill; global route with no gcell edge short of tracks, detailed
       route with 0 violations. Final DEF byte for byte that of trial T19.
   * - Top sign-off (``signoff-top``)
     - 22:01 to 23:54
     - SIGNOFF PASS, 30 checks, 4 not applicable (frozen, antenna,
       faults, record). The slack check passed at 1,275 s, and the two
       timing audits (functional and shift mode at SS) ran side by side
       from 22:22 to 23:41 (functional) and to 23:54 (shift).
   * - Project checks (``check-floorplan``, ``check-scan``,
       ``check-xprop-netlist``, ``gatebench``, ``targets``)
     - 23:54 to 23:58
     - All passed, as in the first row.

.. image:: warbler_rqn_1.1_routed.png
   :width: 240

The picture is the top's final DEF of this run, drawn by
``flow/lib/picture.tcl`` as ``make routed-picture-top`` draws it (M1 to
M4, M8, M9 and the fill hidden), run on the build after the make signoff run,
and reduced to 16 colours. It is the same picture as that of the stopped
run of ``a35c2c3`` below, whose routing is the same.

Main figures
------------

From the reports of ``rqn_tile_full`` and ``warbler_rqn_full`` of the
``make signoff`` run (``runs/signoff.csv``) and from the project's checks
of the same run. Release 1.0's figures are from ``runs/release_1.0.rst``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``rqn_tile``
     - ``warbler_rqn`` 1.0
     - ``warbler_rqn`` 1.1
   * - Verdict, ``make signoff``
     - SIGNOFF PASS (27)
     - see [1]_
     - SIGNOFF PASS (30)
   * - Verdict, release run
     - SIGNOFF PASS (28)
     - SIGNOFF PASS (31)
     - no verdict (stopped)
   * - Setup slack at SS, func
     - +3.3 ps
     - +11.5 ps
     - +17.2 ps
   * - Hold slack at SS
     - +7.1 ps
     - +28.0 ps
     - +30.6 ps
   * - Hold slack at FF
     - +4.4 ps
     - +7.6 ps
     - +11.3 ps
   * - Setup slack at SS, shift
     - +3,668.0 ps
     - +215.9 ps
     - +137.0 ps
   * - Power, workload at TT
     - 11.61 mW
     - 230.39 mW
     - 227.81 mW
   * - Top's own power (less tiles and SRAMs)
     -
     - 43.86 mW
     - 41.28 mW
   * - IR drop, workload, VDD / VSS
     - 0.27% / 0.28%
     - 0.85% / 0.86%
     - 0.93% / 0.86%
   * - Own cells (``make cell-classes``)
     - 24,386
     - 119,241
     - 91,251
   * - Fill and decaps
     - 93,647
     - 469,960
     - 287,897
   * - Cell area (sign-off figure)
     - 4,331.7 um2
     - 19,585.1 um2
     - 15,858.7 um2
   * - Wire
     - 0.277 m
     - 3.860 m
     - 3.871 m
   * - Timed endpoints
     - 37,765
     - 110,653
     - 109,915
   * - Exceptions
     - 3
     - 40
     - 40

.. [1] Release 1.0's ``make signoff`` was ended by the out-of-memory
   killer in its top step; the top's step then passed on the same build
   with 30 checks (``runs/release_1.0.rst``).

Sign-off's wire on each layer at the top, 1.0 and then 1.1: M2 372 and
222 mm, M3 885 and 635 mm, M4 623 and 653 mm, M5 826 and 937 mm, M6 523
and 647 mm, M7 631 and 778 mm.

Across the hierarchy (project checks of the run):

* Throughput 7.403 requests a cycle and latency 7 cycles on the final
  netlists of both levels (``make gatebench``), as in release 1.0.
* Flat timing: setup +16.6 ps at SS (1.0: +15.2 ps), hold +7.1 ps at SS
  and +4.4 ps at FF (1.0: the same), inside the tile; port paths at the
  top: setup +15.9 ps at SS, hold +31.1 ps at SS and +11.3 ps at FF.
* Skew: 81.9 ps at SS and 63.4 ps at FF over 68,818 clock pins, against a
  limit of 100 ps (1.0: 64.9 and 48.8 ps).
* Tile clock pins: the earliest registers of the eight tiles lie within
  27.2 ps of one another at SS and 32.9 ps at FF, against the plan's
  20 ps (1.0: 10.1 and 18.4 ps). The plan's figure is missed; see the
  README's open items.
* IR drop at 1.25 times the power with the tile's drop added (``make
  check-ir``): 1.16% on VDD (8.14 mV at
  ``u_vault_group_2.u_release.entry_valid[38]``) and 1.07% on VSS
  (7.51 mV at the SRAM clock buffer ``sram_clock187841``), against 3%
  (1.0: 1.06% and 1.07%). The maps are ``warbler_rqn_1.1_ir125_VDD.png``
  and ``warbler_rqn_1.1_ir125_VSS.png``.
* SLVT: 0 of 286,339 cells of the die.

The top's own cells by class, 1.0 and then 1.1, from ``make
cell-classes`` on both release builds: link repeaters 36,661 and 30,472
(1.0's 4 slew repeaters of the routed ECO aside); buffers on routed wires
17,194 and 0; hold buffers 8,505 and 6,779, with 40 more for the SS floor
in 1.1; setup buffers 0 and 3,182; slew, load and length buffers 6,516 and
1,252; port buffers 3,555 and 3,555; clock tree buffers 525 and 424, gate
copies 1,251 and 1,005, their enable buffers 278 and 277; logic rebuilt
for setup 1,876 and 1,366; ties 1,058 and 1,060; synthesized logic 41,818
and 41,839.

Sign-off output
---------------

The top's check lines in the log of the ``make signoff`` run, without
their notes:

.. code-block:: text

   signoff run signoff/warbler_rqn.toml --record --out build/signoff/warbler_rqn_full
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 25 s
   PASS  size         2 of 2 items passed, 68 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 83 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  placement    4 of 4 items passed, 163 s
   PASS  bench        16 of 16 items passed, 213 s
   PASS  equiv        6 of 6 items passed, 273 s
   PASS  coverage     3 of 3 items passed, 301 s
   PASS  grid         7 of 7 items passed, 331 s
   PASS  rtl          6 of 6 items passed, 371 s
   PASS  crossings    11 of 11 items passed, 392 s
   PASS  mutants      2 of 2 items passed, 890 s
   PASS  gatesim      24 of 24 items passed, 892 s
   PASS  macros       11 of 11 items passed, 1129 s
   PASS  parasitics   3 of 3 items passed, 1265 s
   PASS  electrical   13 of 13 items passed, 1266 s
   PASS  power        4 of 4 items passed, 1275 s
   PASS  corners      11 of 11 items passed, 1275 s
   PASS  slack        36 of 36 items passed, 1275 s
   PASS  lvs          7 of 7 items passed, 1574 s
   PASS  ir           2 of 2 items passed, 2309 s
   PASS  drc          3 of 3 items passed, 2738 s
   PASS  routing      5 of 5 items passed, 3114 s
   PASS  clocks       16 of 16 items passed, 6757 s
   PASS  constrained  19 of 19 items passed, 6758 s
   PASS  exceptions   3 of 3 items passed, 6758 s
   PASS  sdc          23 of 23 items passed, 6761 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS warbler_rqn: 30 passed; not applicable: frozen, antenna, faults, record

The tile's release run, its check lines without their notes:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  grid         7 of 7 items passed, 86 s
   PASS  crossings    4 of 4 items passed, 186 s
   PASS  lvs          7 of 7 items passed, 366 s
   PASS  equiv        5 of 5 items passed, 408 s
   PASS  parasitics   3 of 3 items passed, 494 s
   PASS  rtl          5 of 5 items passed, 494 s
   PASS  electrical   13 of 13 items passed, 495 s
   PASS  corners      11 of 11 items passed, 496 s
   PASS  slack        30 of 30 items passed, 498 s
   PASS  bench        15 of 15 items passed, 848 s
   PASS  routing      5 of 5 items passed, 914 s
   PASS  coverage     3 of 3 items passed, 1362 s
   PASS  drc          3 of 3 items passed, 1488 s
   PASS  mutants      2 of 2 items passed, 1640 s
   PASS  gatesim      24 of 24 items passed, 1691 s
   PASS  power        3 of 3 items passed, 1707 s
   PASS  ir           2 of 2 items passed, 1765 s
   PASS  exceptions   3 of 3 items passed, 2565 s
   PASS  clocks       10 of 10 items passed, 2566 s
   PASS  constrained  19 of 19 items passed, 2566 s
   PASS  sdc          20 of 20 items passed, 2573 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rqn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's release run, every check line it wrote before it was stopped:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 24 s
   PASS  size         2 of 2 items passed, 78 s
   PASS  design       14 of 14 items passed, 91 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 124 s
   PASS  placement    4 of 4 items passed, 287 s
   PASS  bench        16 of 16 items passed, 349 s
   PASS  equiv        6 of 6 items passed, 466 s
   PASS  coverage     3 of 3 items passed, 495 s
   PASS  rtl          6 of 6 items passed, 573 s
   PASS  crossings    11 of 11 items passed, 608 s
   PASS  grid         7 of 7 items passed, 666 s
   PASS  macros       11 of 11 items passed, 1589 s
   PASS  gatesim      24 of 24 items passed, 1625 s
   PASS  mutants      2 of 2 items passed, 1703 s
   PASS  power        4 of 4 items passed, 1957 s
   PASS  parasitics   3 of 3 items passed, 2170 s
   PASS  electrical   13 of 13 items passed, 2171 s
   PASS  corners      11 of 11 items passed, 2180 s
   PASS  slack        36 of 36 items passed, 2181 s
   PASS  lvs          7 of 7 items passed, 2400 s
   PASS  ir           2 of 2 items passed, 3020 s
   PASS  drc          3 of 3 items passed, 3793 s
   PASS  routing      5 of 5 items passed, 4741 s

The record against the README
-----------------------------

Each row of the README's Targets and results table, and each figure of
its opening section, was read against the report or log named here, of
the ``make signoff`` run unless another run is named:

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - README row
     - Read in
     - Equal
   * - Throughput
     - bench items of both reports (7.422); the gate bench in the run's log
       (7.403)
     - yes
   * - Zero-load latency
     - bench figures of both reports (7 cycles); the gate bench's latency
       run in the log (7)
     - yes
   * - Setup at SS
     - ``setup_slack_ns`` of both reports (+3.3 and +17.2 ps); flat timing
       func SS in the log (+16.6 ps)
     - yes
   * - Hold at SS and FF
     - hold figures of both reports (tile +7.1 and +4.4 ps, top +30.6 and
       +11.3 ps); flat timing func SS and FF (+7.1 and +4.4 ps)
     - yes
   * - Skew across the hierarchy
     - check-skew in the log (81.9 ps at SS, 63.4 ps at FF, 68,818 pins)
     - yes
   * - Tile clock tree skew
     - ``clock_skew_ns`` of the tile's report (54.8 ps)
     - yes
   * - Tile clock pins at the top
     - the earliest register of each tile in check-skew's lines (27.2 ps at
       SS, 32.9 ps at FF)
     - yes
   * - SLVT share
     - check-slvt in the log (0 of 24,386, 91,251 and 286,339 cells)
     - yes
   * - Static IR drop, workload
     - ir items of both reports (0.27% / 0.28%, 0.93% / 0.86%)
     - yes
   * - Static IR drop, 1.25 x
     - check-ir in the log (1.16% VDD, 8.14 mV; 1.07% VSS, 7.51 mV)
     - yes
   * - Starting utilization, channel
     - check-floorplan in the log (51.7%, 11.832 um)
     - yes
   * - Scan shift
     - check-scan in the log (43 chains, 52 of 52)
     - yes
   * - Unknown control outputs
     - check-xprop-netlist in the log (40 of 40); ``make check-xprop`` on the RTL in CI (40 of 40)
     - yes
   * - Coverage
     - coverage figures of both reports (tile 96.6% and 95.5%, top 99.2%
       and 98.8%)
     - yes
   * - Mutants
     - mutant figures of both reports (tile 96.7% and 100%, top 93.3% and
       100%, so 29 and 28 of 30 and 20 of 20 in control)
     - yes
   * - Die outline
     - die figures of both reports; check-floorplan in the log
     - yes
   * - Own cells and fill (opening section, cell table)
     - ``make cell-classes`` on the build (91,251; 287,897)
     - yes
   * - Power (opening section)
     - ``power_mw`` and ``macro_power_mw`` of the top's report (227.81 and
       186.53 mW)
     - yes

The stopped run of ``a35c2c3``
------------------------------

Before this release, ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` of
the release candidate ``a35c2c3`` (T18's flow) ran from a fresh clone with
an empty build folder, alone, from 16:14:50 UTC on 2026-12-25. It is not
the release run, and is kept here for what it showed:

* The tile ended in SIGNOFF PASS with 27 checks, as above.
* The top's layout, byte for byte T18's, held 1,091,493 fill cells. Its
  sign-off passed 20 checks and failed none by 18:10 (the slack check at
  4,737 s), and from 18:12 ran one job at a time: the timing audit of shift
  mode at SS from 18:12 to 19:52, then that of functional mode, with the
  routing and macro checks waiting. The run was stopped at 20:36,
  since its end lay past the session's landing time, and ``make signoff``
  failed on the signal. Its timing reports read the same as the release
  run's.
* A run of the top's power and IR checks alone on that build
  (``--only power,ir``), from 19:55 to 20:32 beside it, passed both, with
  the figures of the release run above.
* ``.ci/run`` from a fresh clone of ``b8086ed`` with an empty build folder
  and an empty ``HOME``, 20:36 to 20:54: 15 steps passed, 0 failed.

The fill count was the change of size between that layout and release
1.0's, and T19 cut it; the release run's top sign-off then kept its jobs
side by side. What the sign-off command uses to decide how many jobs run
at once was not read.

CI
--

``.ci/run`` from a fresh clone of ``274e4f2`` with an empty build folder and
an empty ``HOME``, from 01:18 to 01:42 on 2026-12-26, beside the top's
release run: 15 steps passed, 0 failed, the RTL's four-state reset
simulation 40 of 40 among them. An earlier try from 00:10 was ended by
hand at 00:17, in its first step, when it and the two release runs had
brought the free memory down to 13 GB; it has no verdict.

Still to come
-------------

* ``signoff run signoff/warbler_rqn.toml --release`` on the build of the
  ``make signoff`` run, or on a new one from a fresh clone of ``274e4f2``.
  Its first 24 checks took 3,020 s beside the tile's release run and CI,
  and its functional audit ran from 00:47 to 02:29, about 100 minutes,
  where that of the ``make signoff`` run took 78; its shift audit had not
  ended after 115 minutes. The run needs a session's start to itself.
* Then the README and ``doc/handoff.rst`` say that release 1.1 is released.
