RTL freeze
==========

The RTL of both levels is frozen from the commit that adds this record. Its
last change left the constant vault-group bits out of the merge entries
(commit ``de77143``), because the top's constraints had to state 384 flops
of the merge entries as constants. Every later change to ``rtl/`` or
``models/`` needs a reason from a sign-off report, a review row or a failing
test, named in its commit message and added to the table below.

Frozen figures
--------------

These come from sign-off's checks on the frozen RTL (``signoff run
signoff/warbler_rqn.toml --only bench,coverage,mutants``, out
``build/signoff/top_rtl_merge``) and from the tile's passing whole run.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Throughput, uniform full load          7.422 requests a cycle (at least 7.0)
Zero-load latency                      7 cycles (at most 9)
Line and branch coverage               99.2% (467 of 471), 98.8% (165 of 167)
Mutants caught                         28 of 30, and 20 of 20 in control
Tile synthesized cells                 17,963 (limit 50,000)
=====================================  ==========================================

Outline
-------

The floorplan reached these outlines, which sign-off reports as
``die_area_um2``. Each level's configuration holds its outline as a goal,
so that a later floorplan that grows fails sign-off.

=================  ==========================  ===============
Level              Die                         die_area_um2
=================  ==========================  ===============
``rqn_tile``       60.048 x 119.88 um          7,198.55
``warbler_rqn``    304.614 x 534.6 um          162,846.6
=================  ==========================  ===============

The top's die holds the two tile columns with their port strips and
the 165.048 um spine, sized from the tile abstract in
``flow/warbler_rqn/setup.tcl``.

Changes after the freeze
------------------------

Two changes were made to the RTL after the freeze.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Reason
   * - The pop assertion of ``rqn_fifo`` and the credit assertion of
       ``rqn_stage1`` return. Each judges nothing until ``rst_n`` has been
       low at two edges in a row (see Assertions in the RTL in the
       specification). The tile's synthesis gives a netlist that is the
       same, byte for byte, as the release build's, and the top's
       synthesis reads neither file. The top's coverage is then 99.2% of
       483 lines and 98.8% of 171 branches, and the mutants drawn at both
       levels and their verdicts are unchanged.
     - The top's first whole sign-off run (``warbler_rqn_full.rst``)
       stopped every gate simulation at time 0 on the credit assertion,
       which judged the random start state before any reset. Both
       assertions had been removed before the freeze to let gate
       simulation pass.
   * - ``SCAN_CHAINS_TOP`` from 40 to 43, so that the top has ten ``clk``
       chains of its own. The testbench drives the wider ``scan_in``. No
       logic changes, and the tile synthesizes to the same netlist as before.
     - Design review row 18: the top's seven ``clk`` chains of 2,330 flops
       set the shift time of the die, against 1,640 in a tile chain
       (``runs/warbler_rqn_scan_chains.rst``).
