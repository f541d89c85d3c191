Release 1.0
===========

Release 1.0 is commit ``ac4a338``. Every later commit changes only run
records, documentation, pictures or scripts that make no layout and that
sign-off does not read: ``make handoff`` compared the 60 source files that
the two signed-off runs name in their reports with the checkout of the
final commit, and all were equal.

Runs
----

All runs used one fresh clone of ``ac4a338`` with an empty build folder
(``build`` a link to a new folder), ``THREADS=8``, on this machine
(15 cores, 47 GB).

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Command
     - When (UTC)
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 2026-12-24 20:00 to 00:07
     - Exit 1. Both levels rebuilt from RTL to GDS. Tile sign-off SIGNOFF
       PASS, 27 checks. Top sign-off ended by the kernel's out-of-memory
       killer 2 h 47 min in, 27 checks passed, none failed, no verdict,
       because three other sessions were started beside it. Project checks:
       floorplan 38/38, scan shift 52/52, four-state reset 40/40, gate
       bench 14/14, flat timing 44/44, skew 8/8, SLVT 3/3; the IR check
       across the hierarchy failed to run for want of the top's report.
   * - ``signoff run signoff/rqn_tile.toml --release``
     - 2026-12-24 21:13 to 21:52
     - SIGNOFF PASS, 28 checks, record 16 of 16 within 2%.
   * - ``signoff run signoff/warbler_rqn.toml --record``, the top's step of
       ``make signoff``, run again on the same build
     - 2026-12-25 01:33 to 04:31
     - SIGNOFF PASS, 30 checks; the top's rows of ``runs/signoff.csv``
       written.
   * - ``make check-ir``
     - 2026-12-25 04:32
     - 2 of 2 passed: 1.06% VDD, 1.07% VSS at 1.25 times the power, the
       tile's drop added (limit 3%).
   * - ``make check-slvt``
     - 2026-12-25 05:58
     - 3 of 3 passed on the second run's netlists, the same counts as in
       ``make signoff``.
   * - ``signoff run signoff/warbler_rqn.toml --release``
     - 2026-12-25 04:31 to 07:17
     - SIGNOFF PASS, 31 checks, record 17 of 17 within 2% (routing 5 of 5
       at 9,919 s).
   * - ``make handoff``
     - 2026-12-25 07:20, from the final commit's checkout with
       ``BUILD`` set to the release build
     - 39 of 39 files, 0 problems; both runs PASS; the manifest is
       ``runs/handoff_manifest.csv``.

Three earlier tries of the top's release run, beside the recorded run, are
not counted: a watchdog of the session ended each when free memory fell
under 2.5 GB (at 02:14, 04:00 and 04:24), so that the recorded run would
keep its memory.

Main figures
------------

From the reports of ``rqn_tile_full`` and of the top's second whole run
``warbler_rqn_full`` (``runs/signoff.csv``), and from the project's
checks named.

==============================  ====================  ====================
Figure                          ``rqn_tile``          ``warbler_rqn``
==============================  ====================  ====================
Verdict, whole run              SIGNOFF PASS (27)     SIGNOFF PASS (30)
Verdict, release run            SIGNOFF PASS (28)     SIGNOFF PASS (31)
Setup slack at SS, func         +3.3 ps               +11.5 ps
Hold slack, worst corner        +4.4 ps (FF)          +7.6 ps (FF)
Power, workload at TT           11.61 mW              230.4 mW
IR drop, workload, VDD / VSS    0.27% / 0.28%         0.85% / 0.86%
Cell area (sign-off figure)     4,331.7 um2           19,585.1 um2
Die                             7,198.6 um2           162,846.6 um2
Synthesized cells               17,963                42,862
Timed endpoints                 37,765                110,653
Exceptions                      3                     40
Throughput, workload, RTL       7.422 requests/cycle  7.422 requests/cycle
Zero-load latency               7 cycles              7 cycles
==============================  ====================  ====================

Across the hierarchy (project checks): throughput 7.403 requests a cycle
and latency 7 cycles on the final netlists of both levels together
(``make gatebench``, ``gatebench.rst``); IR drop at 1.25 times the power
with the tile's drop added 1.06% (VDD) and 1.07% (VSS); skew 64.9 ps at SS
and 48.8 ps at FF; flat setup +15.2 ps at SS and hold +4.4 ps at FF.

The record against the README
-----------------------------

Each row of the README's Targets and results table was read against the
reports and records named in it:

===============================  =========================================  ======
README row                       Read in                                    Equal
===============================  =========================================  ======
Throughput                       bench logs of both whole runs (7.422),     yes
                                 ``gatebench.rst`` (7.403)
Zero-load latency                latency bench log of the top (128 pairs,   yes
                                 7 cycles each), ``gatebench.rst``
Setup at SS                      slack items of both reports, flat          yes
                                 timing logs (``build/targets/flat``)
Hold at SS and FF                the same                                   yes
Skew across the hierarchy        ``rqn_tile_full.rst`` and                  yes
                                 ``warbler_rqn_full.rst`` (check-skew of
                                 the ``make signoff`` run)
Tile clock tree skew             ``rqn_tile_full.rst``                      yes
Tile clock pins at the top       ``warbler_rqn_full.rst`` (flat timing)     yes
SLVT share                       ``warbler_rqn_full.rst`` (check-slvt)      yes
Static IR drop, workload         ir items of both reports                   yes
Static IR drop, 1.25 x           ``make check-ir`` output above             yes
Starting utilization, channel    the ``make signoff`` log (floorplan        yes
                                 check, 51.7%, 11.832 um)
Scan shift                       ``warbler_rqn_full.rst`` (check-scan)      yes
Unknown control outputs          ``warbler_rqn_full.rst`` (check-xprop)     yes
Coverage                         coverage items of both reports             yes
Mutants                          mutants items of both reports              yes
Die outline                      goals items of the top's report, the       yes
                                 floorplan check
===============================  =========================================  ======
