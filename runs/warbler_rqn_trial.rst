Top-level trial placement and first global route
=================================================

This run takes ``warbler_rqn`` through synthesis, floorplan, placement with
repair, and a first global route, to size the spine and to check the links
between tiles. The tile enters as its abstract and its slow-corner timing
view from the tile's own placed database (57.024 by 113.94 um), and both
the tile and the SRAM are black boxes in synthesis. Clocks are ideal, and
hold is not repaired.

You rebuild it with ``make synth-top place-top route-trial-top pictures-top``
and judge the constraints with ``make early-top``. The tool commands behind
these targets stand in ``tools/``.

Floorplan
---------

The die is 298.566 by 510.840 um. The tiles stand in two columns of four,
11.82 um apart, with the spine 165.048 um wide between them and a 4.32 um
strip of rows between each column and the die edges, which holds the port
buffers of the link and pass-through ports. Rows are made in the spine and
in these strips only. The sixteen SRAMs sit in the north and south parts of
the spine, each in a bump cell of its own for both rails, and the floorplan
stops if two share one.

The grid has 84 bumps at a 40 um pitch, 42 on each rail. Their 420 feed
points on M9 are written to ``signoff/warbler_rqn.toml`` by
``flow/warbler_rqn/power_sources.py``.

Placement
---------

Placement meets the core clock at the slow corner with the tile's timing
view. The worst path runs inside the release logic of vault group 5::

    Startpoint: u_vault_group_5.u_release.entry_valid[37]$_DFF_P_
    Endpoint: u_vault_group_5.u_release.entry_valid[49]$_DFF_P_
                                  37.4   slack (MET)

Two causes kept the first placements from meeting the clock.

The scan ports of the tile chains first sat at the south end of the spine.
Their budget is half of the core period in functional mode, and the wires
to the northern tiles missed by about 200 ps. They now sit at the die edge
next to each tile's own scan pins.

The placement step releases ``scan_en`` so that repair buffers it. The
functional constraints give ``scan_en`` half of the core period as its input
delay, so repair then timed 11,000 scan-enable pins at the core clock,
missed them by 700 ps and gave up on the data paths. The trial ran the
placement step with a false path from ``scan_en`` while repair runs, in a
copy of the step outside the repository.

========================  ====================  ===============  ===============
Run                       Tile scan ports       Placed WNS (ps)  Placed TNS (ps)
========================  ====================  ===============  ===============
1                         south end of spine    -207.1           -8,658.0
2                         beside each tile      -72.5            -3,884.8
3                         beside each tile,     0.0              0.0
                          scan_en not timed
                          during repair
========================  ====================  ===============  ===============

Instance count
--------------

Synthesis gives 34,357 cells of the top's own, 11,657 of them registers.
That is twice the planned 17,000 of logic, and within the sign-off bar of
1.5 times the 34,000 ceiling.
The placed top has 131,095 cells besides 19,441 taps and end caps, against
about 40,000 expected, and ``runs/runs.csv`` counts both (150,536). Of these,
95,440 are repair buffers on long wires:

=================================  =======  ==========
Cells of the placed top            Count    Area (um2)
=================================  =======  ==========
Registers                          11,657   4,249
Logic, inverters, ties, gates      23,814   2,240
Repair buffers and inverters       95,624   9,605
Total                              131,095  16,094
=================================  =======  ==========

The placement estimate prices every wire at the kit's average resistance,
while the long wires between tiles and into the vault groups will route on
M5 to M7. Priced as M6, the same repair left 62,315 buffers at the same
slack, so about a third of the buffers follow from the estimate alone.

Global route and spine width
----------------------------

The first global route ends without overflow. It starts at 28,450 tracks of
overflow on 17,886 gcell edges and clears it in seven rounds::

    Total         21048356       5882851           27.95%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (91.2, 475.4) (93.5, 477.7) um: 122% of what detailed routing can fill; 5.3% of the die is above 100%.
    [INFO GRT-0018] Total wirelength: 3643672 um

At the mid-height of the die, 7,286 routes cross the spine and 529 cross
the tile columns, which are the two pass-through buses in the channels.

=====  ============  ===========  ========  =====================
Layer  Spine routes  Free tracks  Use (%)   Routes over the tiles
=====  ============  ===========  ========  =====================
M3     3,718         4,465        83.3      207
M5     2,131         3,229        66.0      223
M7     1,437         2,289        62.8      99
All    7,286         9,983        73.0
=====  ============  ===========  ========  =====================

The spine should stay at 165 um. The cut uses 73% of its free vertical
tracks, and the hot spots lie at the SRAM pins, not at the cut. A narrower
spine would also leave less room for the clock tree and the hold buffers
that the SRAM inputs need. The links between tiles of one column are
buffered in the spine, so none of them route over the tiles on M7 yet.

Timing on the routes
--------------------

With parasitics from the global route, setup at the slow corner misses by
27.4 ps (TNS -117.3 ps), on the link between the two end tiles of the left
column::

    Startpoint: u_tile_3 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_tile_0 (rising edge-triggered flip-flop clocked by clk)
         1    5.1   36.6  139.7  139.7 ^ u_tile_3/xo_5_flit[28] (rqn_tile)
                    52.1    8.6  818.5 ^ u_tile_0/mi_5_flit[28] (rqn_tile)
                                 -27.4   slack (VIOLATED)

The longest first-stage link, tile 0 ``xo_7`` to tile 7 ``mi_7``, meets with
17.8 ps to spare. It arrives at 778.4 ps through 19 buffers, after 138 ps
from the clock to the tile pin, against a setup of 118.8 ps inside tile 7.

========================================  ============  =================
Figure                                    Placed        Global route
========================================  ============  =================
WNS at SS, core clock (ps)                0.0           -27.4
TNS at SS, core clock (ps)                0.0           -117.3
Tile 0 xo_7 to tile 7 mi_7 slack (ps)     not reported  17.8
Overflow (tracks)                                       0
========================================  ============  =================

Sign-off of the constraints
---------------------------

``signoff run signoff/warbler_rqn.toml --early build/warbler_rqn/3_place.def``
passed lock, placement (taps), exceptions, constrained and sdc in both
modes at every corner, and ended in SIGNOFF PARTIAL. It noted that ``rst_n``
is timed by its maximum delay alone, with no port budget.

A first clock tree
------------------

One tree was built from the placed top with ``flow/warbler_rqn/clock.tcl``,
again with ``scan_en`` left out of timing during repair. It is not ready:

- Latency runs from 694 to 815 ps, with 120.6 ps of skew in the tree.
- Eight leaf nets reach 766 ps of slew at a register.
- Registers of vault group 6 are clocked 287 ps after the clock pin of
  ``u_tile_1``, which sets the worst setup skew.
- After repair, setup misses by 58.8 ps (TNS -13,951 ps).

Not run or not checked
----------------------

- The flow library's scan swap stops on the tile and SRAM instances of the
  top, so the trial ran the floorplan with a copy of it that skips block
  cells. ``make place-top`` stops there until the library does the same.
- Hold, detailed routing, IR drop and DRC were not run.
- The congestion picture comes from OpenROAD's own global route of the
  placed DEF, not from the router of the flow, whose figures are above.
- The tile views changed during the run without a change of size. The
  trial used those of the tile's first placement.
