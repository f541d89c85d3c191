Top scan chains balanced against the tile chains
================================================

The release run stitched the top's 16,306 ``clk`` flops into seven chains
of 2,329 or 2,330 flops, so a shift pattern took 2,330 cycles where the tile
chains need 1,640 (design review row 18). Balanced chains can't fit the 40
scan ports that the specification had fixed. The die holds 68,786 ``clk``
flops, 52,480 of them in the 32 tile chains, and 39 ``clk`` ports would
average 1,764 flops a chain, above a tile chain. The top therefore has ten
``clk`` chains of its own, ``scan_in[41:32]`` and ``scan_out[41:32]``,
and keeps its 151 ``hclk`` flops in one chain, which moves from bit 39 to
bit 42. The die has 43 scan ports. The tile is untouched. It synthesizes to
the same netlist as in the release build, and its global placement comes
out byte for byte the same, so no later tile stage is rebuilt.

The top was run at ``THREADS=4`` through synthesis, floorplan and global
placement (``make build/warbler_rqn/3_1_place_gp.odb``), with the tile's
stages copied from the release build. Figures of the release come from the
logs and reports of the release build. Port slacks at placement were read in
an OpenROAD session on each ``3_1_place_gp.odb`` at SS in mode ``func``,
with the wires estimated from the placement as the flow does.

Stitching
---------

With ten chains stitched as before, each chain took a slab of the spine
parallel to the south edge. The northern slabs reached their ports at the
south end of the spine over wires of up to about 410 um, and two ports
missed their budget of half the core period at global placement::

    Startpoint: u_vault_group_0.u_merge.g_input[0].u_input.g_entry[1].entry_register[1]$_DFF_P_
    Endpoint: scan_out[41] (output port clocked by clk)
                             -15.3   slack (VIOLATED)

    Startpoint: scan_in[41] (input port clocked by clk)
    Endpoint: u_vault_group_1.u_merge.g_input[0].u_input.g_entry[1].entry_register[16]$_DFF_P_
                              -7.1   slack (VIOLATED)

The release build had the same weakness with fewer slabs. Its northern
chain started on ``scan_in[38]`` with 21.1 ps to spare.

``scripts/scan_stitch.tcl`` now tells chains whose two ports sit side by
side on one edge from chains that run from one edge to another. Each chain
of the first kind takes a strip of the die that runs north from the edge. It
goes out through the half of the strip nearer its ``scan_in`` port and comes
back through the other half, in bands of four rows across each half, so
that its first and last flops both lie near the edge. The tile's chains run
from its north edge to its south edge and keep the old order.

Two earlier versions failed. The first changed only the order inside each
slab, which left the slabs where they were, and ``scan_in[40]`` missed by
72.2 ps. The second snaked through bands across the whole strip. It left the
last flop of chain 32 about 300 um from the edge, because the last band held
no flops near the edge, and ``scan_out[32]`` missed by 74.9 ps.
``runs/runs.csv`` lists all four placements.

With the final order, every top chain starts and ends within 57 um of the
south edge. The worst top scan port has 212.1 ps of setup slack
(``scan_out[36]``). From the first placement to the second, after
stitching, the wire length grows by 87,000 um, against 326,000 um with the
old order.

Results
-------

=====================================  ==================  ==================  ==================
Top at global placement                Release build       Ten chains, slabs   Ten chains, out
                                                                               and back
=====================================  ==================  ==================  ==================
``clk`` chains of the top              7 of 2,329, 2,330   10 of 1,630, 1,631  10 of 1,630, 1,631
Longest chain of the die (cycles)      2,330               1,640 (tiles)       1,640 (tiles)
Scan ports                             40                  43                  43
Synthesized cells of the top           42,755              43,763              43,763
Instances after placement              156,146             159,272             149,283
Cell area after placement (um2)        16,670              16,819              16,116
Wire length after stitching (um)       3,729,588           3,732,181           3,492,695
WNS, all paths (ps)                    -55.8               -15.3               -63.6
TNS, all paths (ps)                    -107.2              -58.8               -219.3
Worst hold, all paths (ps)             40.3                4.6                 -7.0
Worst setup at a top scan port (ps)    21.1                -15.3               212.1
Worst hold at a top scan port (ps)     67.8                4.6                 -7.0
=====================================  ==================  ==================  ==================

Synthesis of the release's RTL, repeated here, gives its 42,755 cells again,
so the 1,008 cells more come from the change. They are logic gates of the
same function (the registers stay at 16,457), and the area grows by
70 um2 (0.15%).

The worst setup paths at global placement are not scan paths. In the final
run they run inside the counters at the south end of the spine::

    Startpoint: u_counters.link_accepted[1]$_DFF_P_
    Endpoint: u_counters.link_count[36]$_DFFE_PP_
                             -63.6   slack (VIOLATED)

In the release build the worst path ran from ``lnk_8_valid`` to the same
counters (-55.8 ps). Over the four stitching orders the worst slack moved
between -15.3 and -81.9 ps, because the timing-driven placement moves with
the scan nets. The flow repairs these paths after global placement.

The worst hold paths now run from ``scan_in[34]`` and ``scan_in[35]`` to a
first flop a few microns inside the die, with no input delay for hold
(-7.0 and -6.6 ps), timed with ideal clocks. The flow repairs hold with an
8 ps margin after the clock tree and again after global routing, which
should add a delay cell on each such input. That was not run.

Checks
------

==================================================  =============================================
Check                                               Result
==================================================  =============================================
``make check-floorplan`` on the placed levels       tile 15 passed, top 23 passed, top chains
                                                    1,630 to 1,631 and 151 flops
``make check-scan-top`` on the placed netlists      46 passed, 43 chains shifted, chain balance
                                                    11 own chains of 151 to 1,631 flops against
                                                    32 tile chains of 1,640
``signoff run ... --early`` on the placed DEF       SIGNOFF PARTIAL, lock, placement, exceptions,
(``build/signoff/top_early``)                       constrained and sdc passed, 90,442 timed
                                                    endpoints
``signoff run ... --only lock,design,bench``        passed, 7.422 requests a cycle, latency 7
``make check-xprop check-xprop-netlist``            40 passed on the RTL and on the placed
                                                    netlists
``make check-scan-cases``                           10 passed, the unbalanced case and the
                                                    level without blocks fail as they should
``tests/cases/floorplan/run_cases.py``              14 passed
==================================================  =============================================

Not run
-------

The top was not taken past global placement, so repair, the clock tree,
routing and sign-off's timing of the new chains are not shown. Equivalence
of the top's netlist, coverage, mutants and gate simulation were not run.
The chip around the die must connect three more pairs of scan ports at the
south edge, and find the ``hclk`` chain at bit 42.
