rqn_tile trial placement
========================

The tile was taken from the RTL of commit 3dd7b32 (middle-switch depth 3)
through synthesis at SS, floorplan with scan swap, global placement with scan
stitching, legalization and repair, with ``make ci-tile equiv-tile place-tile
views-tile picture-tile`` from an empty build folder in 25 s on 8 threads,
then rerun in full with the final settings.
Timing is at SS (0.63 V, 100 C) with scan flops, clock gates, 5% derates, 28 ps
setup and 8 ps hold uncertainty and ideal clocks, with wires estimated from the
placement. The tool messages behind these figures are kept in the tools
folder, under logs.

Results
-------

================================  ===========================================
Figure                            Value
================================  ===========================================
Synthesized cells                 16,242, of them 5,760 flops and 52 clock gates
Synthesized area                  2,789.1 um2, 3,209.0 um2 with scan flops
Outline                           57.024 x 113.940 um, 418 rows, core margin 0.54 um
Starting utilization              50.8% (scan flops included, taps excluded)
Taps and endcaps                  1,256
Placed instances                  21,696 (20,440 without taps), against 25,000 planned
Placed cells                      11,864 RVT, 8,576 LVT, no SLVT
Placed area                       3,607 um2, 57% of the core
Setup after repair                WNS 0.0 ps, TNS 0.0 ps, worst slack +6.5 ps
Hold after repair                 worst slack +12.2 ps, ideal clock
Slew, load and fanout             no violation
Scan                              4 chains of 1,440 flops, all on clk
Integration checks                all 6 passed
Equivalence with the RTL          proved for 3_1_place_gp.v and 3_place.v
================================  ===========================================

The worst paths after repair are port paths, as the 189 ps inside the tile
makes them::

    scan_out[2] (output)                               154.5 arrival  161.0 required   6.5 slack
    mo_0_flit[89] (output)                             152.8 arrival  161.0 required   8.2 slack
    g_link[0].u_ingress.u_fifo.head_fast[18]/D         874.2 arrival  882.8 required   8.6 slack

An output path is clock to QN (66 to 115 ps), the inverter that the QN-only
scan flop needs for the register's polarity, and the port buffer (39 to
50 ps). The last flop of chain 2 is a FIFO pointer with functional loads, so
its clock to QN is the slowest. The worst path between registers has 31.7 ps
of slack and runs through 20 cells, from a middle-switch FIFO head
(``u_mid_switch.g_input[1].u_fifo.head_fast[2]``) through the allocator's
request and grant logic and two full adders into
``u_mid_switch.merge_credit[13]``. It is long in the RTL because the
allocation and the merge-credit count that it changes sit in one cycle.

Pass-through band
-----------------

Plain timing-driven placement put the 257 pass-through flops along the south
edge, next to ``pt_out_*``. A placement region now holds them in 20 rows at
mid-height under the bus (y = 54.27 to 59.67 um, x = 5.96 to 46.28 um), and
the timing of the tile is unchanged.

==========================  ==================  ==================
RTL with 5,776 flops        Without the band    With the band
==========================  ==================  ==================
Pass-through flops, y       1.9 to 7.0 um       54.5 to 59.1 um
WNS after repair            0.0 ps              0.0 ps
Placed area                 3,645 um2           3,638 um2
==========================  ==================  ==================

Earlier RTL
-----------

On the RTL before commit 3dd7b32 the worst paths ran from ``mi_3_valid`` and
``lnk_1_valid`` into the FIFO occupancy flops (``u_fifo.filled``), five cells
after the port. Synthesis missed by 205 ps on its estimate, and repair left
WNS -13.6 ps and TNS -44.2 ps after placement. The FIFO of commit 3dd7b32
takes these paths off the port, and they now meet.

Clock tree
----------

A first tree (``make cts-tile``) is not part of the trial. It has 679
buffers and 212 to 249 ps of latency at the registers (38 ps of skew against
the 30 ps target), and the clock gates are reached up to 139 ps before the
last register. With the port budgets counted from the mean arrival, the 5%
derates on that latency take about 25 ps from every port path. Setup fails
by up to 23.2 ps (TNS -9.4 ns), mostly on ``mo_*_flit`` outputs and on the
gated FIFO entries of the middle switch, and hold by 8.5 ps. Hold repair
added 983 buffers. The tile's views are therefore written from the placed
database, with ideal clocks, until the tree is reworked.

Checks
------

Each integration check was seen to fail on a bad input: two constraints that
named a missing port and pin gave ``unmatched_constraints_func: 2 found``,
removing the output delays of ``scan_out`` gave ``unconstrained_endpoints_func:
4 found``, a supply pin taken off its net gave ``unconnected_supplies`` a
count of 1, and an empty report folder failed all six. The equivalence job
failed (exit 1) on a netlist copy with one inverter made a buffer. ``make
early-tile`` (sign-off's constraint, exception and tap checks on
``3_1_place_gp.def``) gave SIGNOFF PARTIAL with all 5 checks passed.

Not checked
-----------

Routing, congestion, DRC, IR drop, hold at FF, the shift mode's timing after
placement and the scan chains in simulation were not run. The tile has no
macro, so the macro check passed with nothing to judge.
