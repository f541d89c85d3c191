rqn_tile clock tree, route and sign-off
=======================================

The tile was taken from its placed database (middle-switch depth 4, 60.048 x
119.88 um, 23,737 placed instances) through the clock tree, global and
detailed routing, repair on extracted wires, fill, the GDS merge and the
hand-off views, with ``make final-tile gds-tile views-tile``. Each stage runs
in seconds at this size, and the whole flow from synthesis to GDS takes
about three minutes on 8 threads, so every idea below was judged on a full
route and on sign-off's own timing (``signoff run ... --only slack``), not on
the estimates of the place-and-route tool. The tool messages behind the
figures are kept in the tools folder, under logs. In the table of runs, the
rows at ``4_cts`` give the tool's estimates and the rows at ``6_final``
sign-off's slack at SS.

The routed tile is drawn in ``rqn_tile_routed.png`` with its M5 and M6
wiring over the cells. The pass-through band is the box at mid-height and the
spine-edge credit strip the column at the east edge.

.. image:: rqn_tile_routed.png
   :width: 240

Results
-------

The release run of commit ``ac4a338`` (``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` from a fresh clone with an empty build folder, 2026-12-24)
rebuilt the tile from RTL. Since the earlier release run of ``8f7d5f6`` the
routed ECO counts the output budgets from the reference register's late
arrival, as sign-off does, and sets no false path of its own (finding b of
the closure work, rows ``rqn_tile_eco_outputs`` and ``release_rqn_tile`` in
``runs.csv``), and the shift mode times ``scan_en`` (``scan_enable_shift.rst``).
Its whole sign-off run (out ``build/signoff/rqn_tile_full``) ended::

    SIGNOFF PASS rqn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

==================================  ==================================  ==============
Figure                              Value                               Target
==================================  ==================================  ==============
Clock latency at SS (mean)          179.7 ps                            none
Clock skew (sign-off), port skew    54.8 ps, 38.9 ps at SS              see below, 47 ps
Clock-pin slew at TT                44.4 ps                             60 ps
Setup at SS (func)                  +3.3 ps, ``lnk_1_flit[48]`` to an   0
                                    ingress FIFO head flop
Setup at SS (shift)                 +3,668 ps                           0
Hold at SS, TT and FF               +7.1, +8.9 and +4.4 ps              0
Global route overflow               0                                   0
Router and DRC deck violations      0 and 0                             0
Workload power at TT                11.61 mW                            none
Static IR drop, VDD and VSS         0.27% (1.87 mV) and 0.28%           0.48%
                                    (1.99 mV), both at leaf clock
                                    buffers
Cell area, cells placed             4,332 um2, 24,386                   none
Timing exceptions                   3, each with its reason             none
==================================  ==================================  ==============

``make ir-maps`` draws sign-off's drop maps of this run, red at the 0.48%
limit: ``rqn_tile_ir_VDD.png`` and ``rqn_tile_ir_VSS.png``. The hottest
places are leaf clock buffers; the pass-through band at mid-height is the
warmer stripe.

.. image:: rqn_tile_ir_VDD.png
   :width: 120

``signoff run signoff/rqn_tile.toml --release --out
build/signoff/rqn_tile_release`` on the same build then ended::

    SIGNOFF PASS rqn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with its record check passing 16 of 16 figures against ``runs/signoff.csv``
as the first run wrote it.

The earlier release run of ``8f7d5f6`` passed the same 27 checks with
setup +0.7 ps and hold +4.4 ps, 4 exceptions and 24,390 placed cells; its
ECO then set false paths to the tile outputs in its own session.

The tree is built with a skew bound of 30 ps, as the plan sets, and the
routed ECO then delays 23 clock leaves by about 12 ps each for setup at the
pins (``useful_skew`` buffers, ``make cell-classes``), so sign-off reads
54.8 ps over the whole tree. The 100 ps limit holds across the hierarchy,
where flat timing measures it.

Clock tree
----------

The first tree at depth 4 followed the trial's settings: RVT buffers,
clusters of 24 within 20 um, and the clock gates of the FIFO entries kept as
single cells. It came out worse than at depth 3::

    [INFO CTS-0901]  Latency 287.2 - 297.4 ps, skew 10.2 ps, largest slew at a register 37.3 ps
    [WARNING CTS-0927] clk reaches a clock gate or divider 159.6 ps before its last register.

Each of the 60 gates drives about 100 registers, so the tree below it was
four levels deep, and the free branches were delayed to match it. The 5%
derates on that latency take about a tenth of it from every port path, and
the gates' enables lost 160 ps. Trials of the tree alone (each under a
minute) settled the changes that now stand in ``flow/rqn_tile/clock.tcl``:
LVT buffers, copies of the clock gates near their registers, clusters of 32
within 30 um and a clock-pin slew of 60 ps at SS. The copies took the gates
from 60 to about 520 and the tree from 1,038 buffers to 111.

========================  ================  ==============  ===============
Tree                      Latency at SS     Buffers         Gate early by
========================  ================  ==============  ===============
Trial settings, RVT       287 to 297 ps     1,038           160 ps
LVT buffers               185 to 216 ps     867             130 ps
LVT, gates copied         172 to 186 ps     127             84 ps
========================  ================  ==============  ===============

Wider or stronger buffers (BUFx16f and BUFx24 roots) and a slew of 40 ps did
not lower the latency. Sign-off reads the early and the late arrival of a
register about 20% of the latency apart (35 ps at SS, 18 ps at FF), which
is the 5% derates and as much again from the libraries' minimum and maximum
pin loads, so every port path loses about 35 ps at SS to the tree.

The tree is built with the estimate of clock wires on M4 and M5 (20 and
19 ohm/um) in place of the kit's 51 ohm/um, and the constraints are read
again once it stands, so that the port budgets count from the register
nearest the mean arrival. The routed stage reads them a third time on
extracted wires, as sign-off does.

Port paths
----------

The first route (sign-off on extracted wires) failed setup at SS by
25.6 ps, and outputs by 2.6 ps::

    fail setup/func/SS: -0.02562 ns, lnk_1_flit[32] to g_link[1].u_ingress.u_fifo.head_fast[2]$_DFFE_PP_/D; 201 of 13630 endpoints miss, by 1.114 ns in all
    fail output_setup/func/SS: -0.002578 ns, u_mid_switch.g_output[5].held[87]$_DFF_P_/QN to mo_5_flit[90]

Three causes were found and two fixed in the flow.

* The scan flops were kept from sizing, because the synthesis setting that
  bars them also held for the layout steps. Output registers stayed SDFHx1,
  whose clock to QN took 89 ps of the 189 ps budget. The layout steps now
  size them (``layout_dont_use_cells``), and no output path fails at SS.
* The reorder-credit registers of the ingress were placed at the outer edge,
  60 um from their ``rc_`` pins (27 ps of setup). A strip 6 um wide along the
  spine edge now holds the 48 credit and valid registers of the spine ports.
  A wider strip that also held the 1,512 output registers of the first stage
  and the middle switch stopped global routing with 39% of the die over
  capacity (GRT-0116), so those stay free.
* The FIFO entries of the ingress and the middle switch are written straight
  from the pins, as the plan states. Their window between setup at SS and
  hold at FF is about 25 ps of delay at SS, and hold buffers added before
  routing overshoot it. On one such path sign-off and OpenROAD both read
  +24 ps of hold at FF where setup missed by 24.5 ps, with two hold buffers
  where one served. This is the cause of what still fails.

Hold was then repaired at different stages and margins. Each row is a whole
route from the same placement, with sign-off's slack at SS.

======================================  ==========  ==========  ==========
Hold repair                             WNS (ps)    Endpoints   TNS (ns)
======================================  ==========  ==========  ==========
5 ps at CTS and global route, routed    -13.1       353         -1.08
-20 ps before routing, 5 ps routed      -24.7       781         -4.46
none before routing, 5 ps routed        hold -32    not read    not read
0 ps at global route, 5 ps routed       -24.5       562         -3.84
5 ps at global route only, routed       -34.6       757         -5.66
3 ps everywhere                         -18.7       815         -4.37
======================================  ==========  ==========  ==========

The first row has no peak-load straps. With the straps the same settings
give -23.9 ps, and with only the north M6 pair -17.7 ps, so runs that
differ in one setting move by about 10 ps. Letting the routed repair spend
any gain (``-all_gains``) changed nothing, and a setup margin of 10 ps at the
routed stage made 1,023 endpoints fail. Hold is therefore repaired at 5 ps
at every stage, and the setup miss stands in ``signoff/pending``.

Peak-load IR drop
-----------------

The first whole sign-off read the static drop at workload power (11.7 mW)::

    fail drop/VDD: 1.4106 % (at most 0.48), 9.87 mV at input3258 (30.429, 119.07)
    fail drop/VSS: 1.1886 % (at most 0.48), 8.32 mV at hold9143 (30.429, 118.8)

The map of that run has two hot areas, both under the pass-through bus and
beside the middle switch, and about 1 mV elsewhere:

* the north rows (9.9 mV), which hold the buffers of the 257 ``pt_in`` pins
  that drive the bus 55 um down every cycle, 4 um from the last M6 strap;
* the pass-through band at mid-height (4.9 mV), whose 257 flops toggle every
  cycle among the middle switch's FIFO entries.

Most of the drop lies in the single-cut via stacks from M5 down to the M2
rails. Grid variants were solved on the placement of that run with its
instance powers, by the place-and-route tool's own grid analysis, whose
figures read about 1.28 times sign-off's.

=======================================================  =========  =========
Grid (own analysis)                                      VDD        VSS
=======================================================  =========  =========
Stock pairs every 5.4 um                                 1.81%      1.48%
One more M6 pair along the north edge                    1.28%      0.93%
Eight M5 pairs between the stock ones over the bus       0.86%      0.71%
M6 pairs between the stock ones over the band            no change
North M6 pair and eight M5 pairs over the bus            0.58%      0.42%
=======================================================  =========  =========

The last grid stands in ``flow/rqn_tile/floorplan.tcl``, and scaled to
sign-off it is about 0.45% and 0.33%. The added M5 pairs take about 65 of the
M5 tracks over the bus, and the bus still lands on every third free track.
Straps cut to the north rows and the band alone left the via landings on
M3 and M4 of the removed parts unconnected, which the grid check rejects,
so they run the full height.

Sign-off runs
-------------

==============================  ==============  ======================================
Run                             Verdict         Failing checks
==============================  ==============  ======================================
First route, stock grid         FAIL            slack, ir, structure, record
Final layout, with straps       FAIL            slack
Hold budget and routed ECO      PASS            none
==============================  ==============  ======================================

The second run passed 25 checks (DRC, LVS, routing, grid, IR, clocks, power,
equivalence, bench and gate simulation among them) and wrote the tile's
figures to ``runs/signoff.csv``. Its drop is 1.76 mV on VDD and 1.99 mV on
VSS, both in the pass-through band, and the north rows are no longer the
worst. The slack items stand in ``signoff/pending``, so the verdict becomes
OPEN.

Sign-off reads the skew of the whole tree as 33.5 ps, over the plan's 30 ps,
while the tool built it at 24.6 ps. Port registers lie within 20 ps of the
mean at every corner, against sign-off's 47 ps.

The structure check listed 24 constant outputs (``mo_<v>_flit[32:30]``, the
vault group, which equals v at output v) and 21 unread inputs
(``lnk_<p>_flit[19:10]``, which the ingress overwrites, and ``test_mode``,
which acts only in the top's reset synchronizer). Both are now listed under
``[[allow]]`` with their reasons.

Larger link budget
------------------

The failing endpoints are the ingress FIFO entries behind the link pins. A
trial in a scratch copy gave the link inputs 343 ps inside the tile (input
delay 600 ps in place of 754 ps), on the reasoning that the link ports come
straight from the die edge under the top's 470 ps budget. The tile was
rebuilt from synthesis to its views and timed by ``signoff run --only
slack``:

==========================  ==================  ==================
Figure                      Link budget 189 ps  Link budget 343 ps
==========================  ==================  ==================
Setup WNS, func, SS         -23.9 ps            -17.0 ps
Failing endpoints           728                 710
Worst endpoint              lnk_1_flit[46]      mi_1_flit[50]
Hold WNS, SS                -0.5 ps             -0.5 ps
==========================  ==================  ==================

The miss moved to the middle-switch FIFO entries behind the ``mi_`` pins,
which are written straight from the pins in the same way. The cause is
therefore common to every FIFO written from a port: with a minimum input
delay of 0 ps, hold repair pads each such path, and the padding takes the
setup window. The change was not kept. The next attempt is a minimum input
delay for the tile's ports that come from a register in another tile
(the sender's clock-to-output and its shortest wire), proved by flat timing
across the hierarchy, or useful skew on the FIFO entries' clock branches.

Hold budget at the inputs
-------------------------

Every tile input comes from a register outside the tile, whose clock to
output takes at least 28.8 ps at FF (SDFHx1, LVT, least load). The
constraints now let each input change no sooner than 30 ps after the clock
(``set_input_delay -min 30``, and ``input_ns = [0.030, 0.754]`` in the
configuration), and the top pads its own nets where its wire is shorter. The
whole tile was rebuilt from placement and timed by ``signoff run ... --only
slack`` (out ``build/signoff/tile_slack1``)::

    fail setup/func/SS: -0.009436 ns (at least 0), lnk_1_flit[32] to g_link[1].u_ingress.u_fifo.head_fast[2]$_DFFE_PP_/D; 29 of 13641 endpoints miss, by 0.1073 ns in all

The hold buffers left the input paths, and hold passed at every corner. The
remaining misses lost about 40 ps to the clock: the reference register, a
FIFO entry behind a clock gate, arrives at 197.5 ps (late, SS) while the FIFO
head flops on free leaves capture at 156 ps (early).

Routed ECO
----------

The router's timer reads the tile's outputs about 29 ps worse than sign-off.
Probes of the same layout in both timers gave the same mean arrival
(181.6 ps) and the same input slack (-10.9 and -10.4 ps), but for an output
the router counted the budget from the reference register's early arrival
(163.7 ps), where sign-off's timer takes 199.1 ps, so it read
``mo_2_flit[47]`` at -24.0 ps where sign-off passes it by 5.0 ps. Its repair
spent each round on those outputs. A new stage, ``5_3_eco``
(``flow/lib/eco.tcl``), repaired the routed database with the outputs left
out of the repair, and sign-off timed them as constrained. The next section
replaces that exclusion.

Each row below is a rebuild from the routed database, timed by sign-off's
slack check at SS.

==============================================  ==========  =========  ==========  ==========
ECO                                             Setup (ps)  Endpoints  TNS (ns)    Hold (ps)
==============================================  ==========  =========  ==========  ==========
None (hold budget alone)                        -9.4        29         -0.107      +0.6
SS alone, outputs included                      -7.2        17         -0.048      -1.4 (FF)
SS and FF, outputs left out                     -4.8        3          -0.0096     +4.6
and FIFO head flops swapped to LVT              -4.9        3          -0.010      +4.6
and a higher price of period, high effort       -5.4        3          -0.012      +4.6
and clock delay on late leaves                  +0.7        0          0           +4.4
==============================================  ==========  =========  ==========  ==========

The last three misses were the vault-group bits of middle-switch input 4
(``mi_4_flit[30:32]``) into their FIFO head flops through an OA331 and an
AO21, 5 ps short. The LVT twin of the flop has the same setup time (14.1 ps),
and the repair would not rebuild the logic. The same flops launch with 68 to
83 ps to spare at SS and take their data with 42 to 45 ps of hold at FF, so
the ECO now delays the clock of every register that misses setup from a pin
but launches with at least 40 ps to spare and holds with at least 20 ps: a
BUFx2 on its clock leaf, about 12 ps at SS. It placed 25 such buffers, and
the LVT swap was dropped.

Output budgets in the ECO
-------------------------

With every output false in its session, the ECO could not see the output
paths that it degraded. In the release run it put a clock-delay buffer
(``useful_skew8524``, 28 ps at SS) on the launch register of
``mo_7_flit[6]``, whose internal input missed setup, and that output became
the tile's worst setup path at sign-off, +0.7 ps.

The same path on the release's final layout was timed by the router (SS
alone) and read from sign-off's ``timing/func/SS/setup.rpt``. The router took
``u_passthru.pt_out_data[195]`` as the reference register and sign-off
``u_mid_switch.g_output[1].held[64]``, both near the mean.

==================================  ==================  ==================
Part of the path                    Router              Sign-off
==================================  ==================  ==================
Launch clock at the register        230.2 ps            226.8 ps
Data arrival at the port            363.0 ps            357.9 ps
Reference arrival, as taken         164.4 ps (early)    197.6 ps (late)
Clock reconvergence pessimism       +6.5 ps             0
Required time                       331.8 ps            358.6 ps
Slack                               -31.1 ps            +0.7 ps
==================================  ==================  ==================

Both timers propagate the same tree, and the drivers, the 4 fF loads, the
5% derates and the SS libraries are the same. Read with sign-off's own SPEF,
the router's timer gives 357.8 ps of arrival, within 0.1 ps of sign-off.
Three differences remain:

* Sign-off's timer takes the reference register's late arrival for the
  capture at an output, the same side as the launch, so no pessimism is
  removed. The router takes the early arrival and credits the part of the
  tree that the launch shares. That is 26.8 ps of the 31.8 ps gap on this
  path.
* The router's own extraction gives 4 to 8% more capacitance on the clock
  nets than sign-off's, which makes this path 5.1 ps later (3.4 ps of it in
  the launch clock). It applies to register paths alike and was left.
* The ECO times SS and FF together, so the register that the SDC picks as
  nearest the mean differs from sign-off's, which picks at one corner. On the
  routed database the two picks arrive late at 200.4 and 198.9 ps.

Sign-off's reading is the less cautious one, since it takes the register
outside to capture at the late arrival of the reference. Flat timing across
the hierarchy times these paths against the top's real capture registers.

The ECO no longer sets the false paths. After each reading of the
constraints it lists the output budgets as the timer holds them and sets
every late budget again from the clock edge, less the late arrival of its
reference register at SS. Early budgets keep their reference pin, on which
the router is the stricter (24.1 ps of output hold at FF, against sign-off's
39.0 ps). One value serves both corners, so the ECO reads output setup at FF
about 88 ps easier than sign-off, which has 67.2 ps there. The step stops
with an error on a budget line that it cannot read, on a flag that it does
not count (seen with ``-clock_fall`` added by hand) and where no output
budget counts from a reference pin (seen on the placed database).

The tile was rebuilt from the release's routed database (``5_3_eco`` on),
and ``signoff run signoff/rqn_tile.toml --only timing`` (out
``build/signoff/tile_eco``) read it. The whole sign-off run then ended
(out ``build/signoff/tile_full_eco``)::

    SIGNOFF PASS rqn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

==================================  ======================  ======================
Figure (sign-off)                   Outputs left out        Outputs counted
==================================  ======================  ======================
Setup WNS, func, SS                 +0.7 ps                 +3.3 ps
Setup TNS, func, SS                 0                       0
Setup WNS, func, FF                 +67.2 ps                +67.2 ps
Hold, func, SS                      +6.8 ps                 +7.1 ps
Hold, func, FF                      +4.39 ps                +4.43 ps
Worst output setup, SS              +0.7 ps                 +6.6 ps
Clock-delay buffers                 25                      23
Clock skew, port skew at SS         54.8 ps, 38.9 ps        54.8 ps, 38.9 ps
Cells placed, cell area             24,390, 4,332 um2       24,386, 4,332 um2
==================================  ======================  ======================

The worst setup path is now ``lnk_1_flit[48]`` into its FIFO head flop.
Before repair the ECO reads -13.8 ps and -0.36 ns in all, where it read
-24.9 ps and -9.8 ns with the outputs counted the old way. On the new final
layout the router, counting as the ECO does, stays 1.6 to 2.6 ps below
sign-off on the worst outputs:

==================  ===============  ==================  ==========
Port                Router, as read  Router, as the ECO  Sign-off
==================  ===============  ==================  ==========
``mo_2_flit[47]``   -24.7 ps         +4.9 ps             +6.6 ps
``mo_2_flit[91]``   -22.6 ps         +7.1 ps             +9.4 ps
``mo_7_flit[6]``    -3.7 ps          +20.0 ps            +22.6 ps
==================  ===============  ==================  ==========

The clock tree, global route and route stages and the final stage's report
still read the outputs the router's way, so ``6_final.rpt`` shows -24.7 ps
where sign-off passes. The top was not rebuilt on the new tile views, so
flat timing across the hierarchy has not read this layout.

Not checked
-----------

The timing views were read back at the top in the release run, where flat
timing of both final netlists passed in both modes at SS and FF, and the
scan shift passed through all four chains of every tile
(``warbler_rqn_full.rst``). The tile's drop is added to the top's IR map
there, and the top fails that check on its own drop.
