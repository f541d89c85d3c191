Release 1.1
===========

Release 1.1 is commit ``095ae10``, and it is released. One unbroken ``make
signoff SIGNOFF_FLAGS=--release THREADS=8``, from a fresh clone with an
empty build folder, rebuilt both levels from RTL to GDS and ended in
SIGNOFF PASS at both levels under sign-off's release bars, with every
project check passed. Its layout is that of commit ``274e4f2``, the flow of
trial T19 of ``runs/recovery.rst``. Since then, ``3f2027b`` deleted a
second leaf-cluster bound from the top's clock tree script, which the tree
builder had not used, and added a stop on a repeated option, and
``095ae10`` corrected the comment above the bound that stays. The top's
signed-off netlist came out byte for byte that of ``274e4f2``'s release run
(below). Every later commit changes only documents, run records, pictures
and the hand-off manifest: ``make handoff``, run from the checkout of the
record commits, compared the 60 source files that the two signed-off runs
name in their reports with that checkout, and all were equal.

Runs
----

Each ``make signoff`` below used a fresh clone of its commit with an empty
build folder (``build`` a link to a new folder), ``THREADS=8``, on this
machine (15 cores, 47 GB). The logs are kept outside the repository with
the builds.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Command
     - When (UTC)
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` of ``095ae10``,
       the release run, alone on the machine
     - 2026-12-26 10:01:41 to 11:32:32 (1 h 31 min)
     - Exit 0, unbroken. ``rqn_tile`` SIGNOFF PASS, 28 checks, record 16
       of 16. ``warbler_rqn`` SIGNOFF PASS, 31 checks, record 17 of 17.
       Project checks: floorplan 38 of 38, scan shift 52 of 52, four-state
       reset on the final netlists 40 of 40, gate bench 14 of 14 (7.403
       requests a cycle, 7 cycles), flat timing 56 of 56, skew 8 of 8, SLVT
       3 of 3, IR across the hierarchy 2 of 2. Memory in use, read each
       minute, at most 34.9 GB (10:42).
   * - ``make handoff``
     - 11:39, from the checkout of the record commits with ``BUILD``
       set to the release build
     - 39 of 39 files, 0 problems; both runs PASS; 60 source files equal;
       the manifest is ``runs/handoff_manifest.csv``.
   * - ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` of ``3f2027b``
     - 2026-12-26 08:02:19 to 09:32:20 (1 h 30 min)
     - Exit 0, unbroken, with the same verdicts, check counts and project
       checks as the release run, and the same figures. Beside it ran only
       ``make cell-classes`` on its build (08:29, a few seconds) and one
       drawing of the top's routed picture from its final DEF (09:29, 25 s;
       ``flow/lib/picture.tcl``, cut to 16 colours as ``make
       routed-picture-top`` does, into a folder outside the checkout).
       ``make handoff`` on its build (10:00) gathered 39 of 39 files with
       no problem. Its final DEFs after the clock tree stage and at the end
       are byte for byte those of the release run, whose only change is a
       comment of the clock tree script.

Steps of the release run:

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Step
     - When (UTC)
     - Result
   * - The tile from RTL to GDS
     - 10:01 to 10:04
     - Its sign-off netlist is byte for byte that of ``274e4f2``'s release
       run.
   * - Tile sign-off (``signoff-tile``, ``--release``)
     - 10:04 to 10:17
     - SIGNOFF PASS, 28 checks, not applicable: frozen, macros, antenna,
       rebuilt, levels, faults. Setup +3.3 ps at SS, hold +7.1 ps at SS and
       +4.4 ps at FF, 11.61 mW, IR drop 0.27% (VDD) and 0.28% (VSS).
   * - The tile's views and the top from RTL to GDS
     - 10:17 to 10:22
     - The tile views equal the committed ones. 399,684 instances, 91,251
       of them the top's own cells and 287,897 fill.
   * - Top sign-off (``signoff-top``, ``--release``)
     - 10:22 to 11:30
     - SIGNOFF PASS, 31 checks, not applicable: frozen, antenna, faults.
       The slack check passed at 744 s; the two timing audits ran
       side by side and the last check line came at 4,029 s.
   * - Project checks (``check-floorplan``, ``check-scan``,
       ``check-xprop-netlist``, ``gatebench``, ``targets``)
     - 11:30 to 11:32
     - All passed, as in the first table.

The step times are those of the files that each step wrote.

.. image:: warbler_rqn_1.1_routed.png
   :width: 240

The picture is the top's final DEF, drawn by ``flow/lib/picture.tcl`` as
``make routed-picture-top`` draws it (M1 to M4, M8, M9 and the fill
hidden) and reduced to 16 colours. It was drawn from the build of
``274e4f2``'s ``make signoff`` run, and drawn again from the build of
``3f2027b``'s with the same bytes; the release run's final DEF is that of
``3f2027b``.

The clock tree of ``3f2027b`` and ``095ae10``
---------------------------------------------

``flow/warbler_rqn/clock.tcl`` had appended two leaf-cluster bounds to the
tree builder's options: 24 registers within 20 um, from the top's first
flow, and 40 within 60 um, from trial T13. The tree builder takes the last
value of a repeated key, so the builds before ``3f2027b`` had the 40/60
tree. ``3f2027b`` deleted the first bound, so the options reach the tree
builder in the same order less the unused pair, and ``single_keys`` in
``flow/lib/common.tcl`` now stops a clock tree stage whose options give a
key twice. Run in ``tclsh`` on the options of this build it passed, and on
the old list it stopped with "clock_tree_synthesis is given
-sink_clustering_size twice".

``095ae10`` changed only the comment above the bound, which said that
the deep kind of tree came when the tree builder was left free; it now
names the bounds that were in force (``runs/recovery.rst``, Notes).

The tree came out the same:

* The top's sign-off netlist (``layout/final.v``) and its netlist with
  supply pins, in the runs of ``3f2027b`` and ``095ae10``, are byte for
  byte those of ``274e4f2``'s ``make signoff`` run, by the SHA-256 in the
  hand-off manifests; so are the tile's, the tile's views and the IR
  voltage maps of both levels. The GDS files are of the same size and
  the SPEF files 2 bytes longer; both carry the date on which they were
  written (the GDS library header, the SPEF's ``*DATE``).
* ``make cell-classes``, before (``274e4f2``) and after (``3f2027b`` and
  ``095ae10``, the same counts in both):
  clock tree buffers and inverters 424 and 424, clock gate copies 1,005
  and 1,005, their enable buffers 277 and 277; hold buffers 6,779 and
  6,779, with 40 and 40 for the SS floor; own cells 91,251 and 91,251.
* The clock tree stage's log reads as before in both runs: tile clock
  pins from 271.0 to 294.5 ps, 23.5 ps apart, worst miss 12.2 ps.

Main figures
------------

From the reports of ``rqn_tile_full`` and ``warbler_rqn_full`` of the
release run of ``095ae10`` and from the project's checks of the same run.
Each figure equals that of ``274e4f2``'s ``make signoff`` run, whose
record is ``runs/signoff.csv``. Release 1.0's figures are from
``runs/release_1.0.rst``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``rqn_tile``
     - ``warbler_rqn`` 1.0
     - ``warbler_rqn`` 1.1
   * - Verdict, release run
     - SIGNOFF PASS (28)
     - SIGNOFF PASS (31)
     - SIGNOFF PASS (31)
   * - Verdict, ``make signoff``
     - SIGNOFF PASS (28), in the release run
     - see [1]_
     - SIGNOFF PASS (31), in the release run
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

The check lines of the release run's log, without their notes. The tile:

.. code-block:: text

   signoff run signoff/rqn_tile.toml --release --out build/signoff/rqn_tile_full
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  grid         7 of 7 items passed, 38 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  crossings    4 of 4 items passed, 68 s
   PASS  equiv        5 of 5 items passed, 107 s
   PASS  parasitics   3 of 3 items passed, 114 s
   PASS  electrical   13 of 13 items passed, 117 s
   PASS  rtl          5 of 5 items passed, 118 s
   PASS  corners      11 of 11 items passed, 118 s
   PASS  bench        15 of 15 items passed, 119 s
   PASS  slack        30 of 30 items passed, 120 s
   PASS  coverage     3 of 3 items passed, 126 s
   PASS  lvs          7 of 7 items passed, 138 s
   PASS  routing      5 of 5 items passed, 225 s
   PASS  drc          3 of 3 items passed, 327 s
   PASS  mutants      2 of 2 items passed, 376 s
   PASS  gatesim      24 of 24 items passed, 506 s
   PASS  power        3 of 3 items passed, 570 s
   PASS  ir           2 of 2 items passed, 608 s
   PASS  exceptions   3 of 3 items passed, 783 s
   PASS  clocks       10 of 10 items passed, 783 s
   PASS  constrained  19 of 19 items passed, 784 s
   PASS  sdc          20 of 20 items passed, 785 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rqn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top:

.. code-block:: text

   signoff run signoff/warbler_rqn.toml --release --out build/signoff/warbler_rqn_full
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 10 s
   PASS  size         2 of 2 items passed, 35 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 68 s
   PASS  placement    4 of 4 items passed, 71 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  bench        16 of 16 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  grid         7 of 7 items passed, 198 s
   PASS  coverage     3 of 3 items passed, 216 s
   PASS  rtl          6 of 6 items passed, 231 s
   PASS  crossings    11 of 11 items passed, 240 s
   PASS  gatesim      24 of 24 items passed, 598 s
   PASS  macros       11 of 11 items passed, 619 s
   PASS  electrical   13 of 13 items passed, 726 s
   PASS  mutants      2 of 2 items passed, 726 s
   PASS  parasitics   3 of 3 items passed, 729 s
   PASS  corners      11 of 11 items passed, 739 s
   PASS  slack        36 of 36 items passed, 744 s
   PASS  power        4 of 4 items passed, 746 s
   PASS  lvs          7 of 7 items passed, 829 s
   PASS  ir           2 of 2 items passed, 1305 s
   PASS  drc          3 of 3 items passed, 1618 s
   PASS  routing      5 of 5 items passed, 2102 s
   PASS  clocks       16 of 16 items passed, 4026 s
   PASS  exceptions   3 of 3 items passed, 4026 s
   PASS  constrained  19 of 19 items passed, 4027 s
   PASS  sdc          23 of 23 items passed, 4029 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS warbler_rqn: 31 passed; not applicable: frozen, antenna, faults

The record against the README
-----------------------------

Each row of the README's Targets and results table, and each figure of
its opening section, was read against the report or log named here, of
the release run of ``095ae10`` unless another run is named:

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
     - check-xprop-netlist in the log (40 of 40); ``make check-xprop`` on the RTL in CI (40 of 40, CI below)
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

Earlier runs of ``274e4f2``
---------------------------

Before ``3f2027b``, release 1.1 was to be commit ``274e4f2``. These runs
used one fresh clone of it with an empty build folder, ``THREADS=8``. Its
layout is the release's (above).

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
       ``warbler_rqn`` SIGNOFF PASS, 30 checks (the slack check at 1,275 s,
       the two timing audits side by side from 22:22 to 23:54). Every
       project check passed, with the figures above. It wrote the rows of
       ``runs/signoff.csv`` that the release run's record checks compared.
       Memory in use at most 34.4 GB.
   * - ``signoff run signoff/rqn_tile.toml --release``
     - 2026-12-26 00:10:18 to 00:53:18
     - SIGNOFF PASS, 28 checks, record 16 of 16.
   * - ``signoff run signoff/warbler_rqn.toml --release``
     - 2026-12-26 00:10:18, stopped at 02:42:07
     - No verdict. 24 checks had passed and none had failed, and its
       functional-mode audit had ended, when it was stopped before the
       session's landing time. Beside the tile's release run and CI, its
       audits ran one after the other.
   * - ``make handoff``
     - 2026-12-26 02:30
     - 39 of 39 files, 0 problems.
   * - ``.ci/run`` from a fresh clone, empty build folder and empty
       ``HOME``
     - 2026-12-26 01:18 to 01:42, beside the top's release run
     - 15 steps passed, 0 failed. An earlier try from 00:10 was ended at
       00:17, in its first step, when free memory had fallen to 13 GB; it
       has no verdict.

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

``.ci/run`` from a fresh clone of ``9d8f5f3`` (the record commit, whose
sources are the release's) with an empty build folder and an empty
``HOME``, from 11:39:34 to 11:51:59 on 2026-12-26, alone on the machine:
15 steps passed, 0 failed, the RTL's four-state reset simulation 40 of 40
among them.

