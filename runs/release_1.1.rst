Release 1.1
===========

Release 1.1 is to be commit ``a35c2c3``, the flow of trial T18 of
``runs/recovery.rst``. It is **not yet released**: its release run, below,
was stopped before its end, and the release runs of both levels
(``--release``) and ``make handoff`` are still to come. Later
commits change only run records, documentation, the cell count's classes
and scripts that make no layout and that sign-off does not read.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a fresh clone of
``a35c2c3`` with an empty build folder (``build`` a link to a new folder),
alone on this machine (15 cores, 47 GB), from 16:14:50 UTC on 2026-12-25.
Its log is kept outside the repository with the build.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Step
     - When (UTC)
     - Result
   * - The tile from RTL to GDS
     - 16:14 to 16:18
     - Final DEF byte for byte that of release 1.0.
   * - Tile sign-off (``signoff-tile``)
     - 16:18 to 16:41
     - SIGNOFF PASS, 27 checks. Setup +3.3 ps at SS, hold +4.4 ps at FF,
       11.61 mW, IR drop 0.28%: release 1.0's figures.
   * - The top from RTL to GDS
     - 16:41 to 16:51
     - 111,787 instances before fill, 91,251 of them the top's own cells;
       the routed ECO buffered 40 ends under the hold floor at SS and left
       none under it. Final DEF byte for byte that of trial T18.
   * - Top sign-off (``signoff-top``), from 16:50
     - stopped at 20:36
     - 20 checks passed, none failed, 2 not applicable, by 18:10 (4,737 s):
       lock, rebuilt, size, design, structure, equiv, bench, coverage, rtl,
       mutants, gatesim, placement, drc, crossings, lvs, grid, electrical,
       parasitics, corners and slack. The timing audit of shift mode at SS
       ran alone on one thread from 18:12 and that of functional mode at
       SS waited for it, from 18:12 to 19:52; in release 1.0's run the
       two ran side by side. The audit of functional mode ran from 19:52.
       The run was stopped by hand at 20:36 with that audit still in its
       first phase, since its end, with power, IR, routing, the
       constraint checks and then the project's checks still to come,
       lay past the session's landing time. The stop ended ``make
       signoff`` with its top step (``signoff-top``) failed on the signal.

.. image:: warbler_rqn_1.1_routed.png
   :width: 240

The picture is the top's final DEF of this run, drawn by
``flow/lib/picture.tcl`` as ``make routed-picture-top`` draws it (M1 to
M4, M8, M9 and the fill hidden), run by hand on the build while the
release run went on, and reduced to 16 colours.

Timing in the top's reports of this run (``timing/*/*/setup.rpt`` and
``hold.rpt``, worst path of each):

=========  =========  =========  =========
Mode       Corner     Setup      Hold
=========  =========  =========  =========
func       SS         +17.2 ps   +30.6 ps
func       TT         +153.0 ps  +20.9 ps
func       FF         +228.5 ps  +11.3 ps
shift      SS         +137.0 ps  +30.6 ps
shift      FF         +556.4 ps  +11.3 ps
=========  =========  =========  =========

Release 1.0's top read setup +11.5 ps at SS and hold +28.0 ps at SS and
+7.6 ps at FF, so none of its margin is given away at these three figures.
The worst hold path at FF runs between two spine registers
(``u_vault_group_5.u_output_stage.release_flit[66]`` to
``u_counters.link_count[248]``), no longer into a tile.

Power and IR drop
-----------------

The top's power and IR checks had not run in the release run by 19:55, so
``signoff run signoff/warbler_rqn.toml --only power,ir --out
build/signoff/r12_power_ir`` ran on the release run's build from 19:55 to
20:32, beside it: the release run was then no longer alone on the machine.
Both checks passed (SIGNOFF PARTIAL, as ``--only`` gives):

====================================  ================  ================
Figure (sign-off, workload at TT)     Release 1.0 [1]_  Release 1.1
====================================  ================  ================
Top total power                       230.39 mW         227.81 mW
Tiles and SRAMs (macro power)         186.52 mW         186.53 mW
Top's own power                       43.86 mW          41.28 mW
Clock power                           7.43 mW           7.18 mW
Combinational power                   28.69 mW          26.26 mW
IR drop, VDD (limit 1.92%)            0.85%             0.93%
IR drop, VSS (limit 1.92%)            0.86%             0.86%
====================================  ================  ================

.. [1] The top's release run of ``ac4a338`` (``runs/release_1.0.rst``).

The worst VDD drop of release 1.1 is 6.51 mV at
``u_vault_group_2.u_release.entry_valid[38]``, and the worst VSS drop
6.01 mV at the SRAM clock buffer ``sram_clock187841``. ``make check-ir``
on the tile's sign-off of this run and this power and IR run (``make
check-ir TOP_SIGNOFF=build/signoff/r12_power_ir``) read 1.16% on VDD
(8.14 mV) and 1.07% on VSS (7.51 mV) at 1.25 times the power with the
tile's drop added, against 3%; release 1.0 read 1.06% and 1.07%.
The maps of that check are ``warbler_rqn_1.1_ir125_VDD.png`` and
``warbler_rqn_1.1_ir125_VSS.png``.

CI
--

``.ci/run`` from a fresh clone of ``b8086ed`` with an empty build folder and
an empty ``HOME``, from 20:36 to 20:54 (after the release run was stopped):
15 steps passed, 0 failed. The later commit ``c733961`` changes only run
records and the README.

Still to come
-------------

So the release run of 1.1 is to be run again, whole. At the pace of this
run it would take about 6.5 hours: 36 minutes for the tile, 10 for the
top's layout, and for the top's sign-off 80 minutes to the slack check,
two audits of about 100 minutes one after the other, and the rest. That is
more than a session's six hours of landing time, so the next run needs
either the two audits side by side again or a shorter sign-off, with no
check left out. The fill count, twice release 1.0's, is the change of
size between the two runs' layouts; whether it is what keeps the audits
apart has not been tried.


* The rest of the top's sign-off (power, IR, routing, macros, clocks, the
  constraint checks, levels, goals, faults and record) and the project's
  checks of ``make signoff`` (floorplan, scan, four-state reset, gate bench
  and ``make targets``).
* ``signoff run signoff/rqn_tile.toml --release`` and ``signoff run
  signoff/warbler_rqn.toml --release``, ``make handoff`` with the manifest
  renewed, and the comparison of this record with the README line by line.
