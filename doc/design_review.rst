=========================
Warbler-RQN design review
=========================

Before design work, the plan of Warbler-RQN was reviewed against its
requirements by reviewers who had no part in it. They worked concrete cases
through the plan and reported only faults that they could show. Rows 1 to 12
are the findings on the first revision of the plan, and rows 13 and 14 are
two cases from a second review of the revised plan. Row 15 is the change to
two-entry merge inputs after the cycle model, which was reviewed in the same
way. Rows 16 and 17 are later changes to the plan, each with the case that
led to it. Both changes were then reviewed in the same way by a reviewer who
had no part in them. Rows 18 to 20 are the results for row 16, and rows 21
to 23 those for row 17. The specification contains every fix. A status reads
"not run yet" until the test or run that covers the row has given a result,
and a status that cites a result names the run, record or model that gave
it.

Every bench test named in the table passes in sign-off's bench check, which
runs the testbench's twelve runs on the RTL. With the same runs, sign-off's
coverage check reaches 99.2% of the lines and 98.8% of the branches of the
RTL, and its mutant check catches 28 of 30 mutants over all modules and 20
of 20 in control logic. The two mutants that survive
are a stuck bit of VG_COUNT that only a count past 2^24 would show, and a
stuck bit of the arrival metadata in the SRAM, which no port shows. Sign-off's gate
simulation passes the same runs on the synthesized and final netlists of
each level, and ``make gatebench`` passes them on the final netlists of both
levels together (``runs/gatebench.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 24 22 16

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - The sender used the first-stage credit without a register. The
       longest link, tile 0 ``xo_7`` to tile 7 ``mi_7``, is about 550 um.
       With 25% and 45% of the period spent in the two tiles and 28 ps of
       uncertainty, 255 ps were left for a wire that needs 250 to 430 ps at
       SS, and nothing for skew between tiles.
     - high
     - Every credit is registered where it leaves and where it arrives, so
       each loop takes 4 cycles. Each tile port path takes at most 20% of
       the period inside the tile.
     - Cycle model with 4-cycle loops at depths 2, 3 and 4. Bench tests
       ``finding1_mid_credit_loop`` and ``workload_throughput``. Placed top
       timing at SS on the longest first-stage link.
     - Cycle model: 6.55, 6.85 and 7.01 requests a cycle at depths 2, 3
       and 4 with single-entry merge inputs, which led to row 15. Bench
       tests pass, with 7.422 requests a cycle. Top-level trial record,
       with global-route parasitics and ideal clocks: the longest link
       meets with 17.8 ps to spare, and tile 3 ``xo_5`` to tile 0 ``mi_5``
       misses by 27.4 ps. Placed top timing after a clock tree not run
       yet.
   * - 2
     - An AHB reset during a mailbox transfer changed the data inside the
       core's sampling window. The core could capture a mix of two values,
       such as a reorder limit of 7 from 3 and 4. A link then sent sequence
       s+4 into the entry that s still held, and a request was lost.
     - high
     - The mailbox sends a holding register that has no reset and is loaded
       only when a transfer starts. The core clamps the captured limits. An
       AHB reset lasts at least 8 ``hclk`` cycles, one mailbox round trip
       with margin.
     - Bench test ``finding2_ahb_reset_in_mailbox_transfer``: ``ahb_hresetn``
       asserted in each cycle of a mailbox transfer, with delivery and order
       checked and an assertion that the core copy is always legal.
     - Bench test passes
   * - 3
     - A two-flop synchronizer on the AHB reset let the slave leave reset two
       ``hclk`` cycles late. Address phases at the first two edges after the
       reset were lost and answered OKAY.
     - high
     - ``ahb_hresetn`` is synchronous to ``hclk``, as AHB-Lite defines it, and
       is timed with the AHB budget.
     - Bench test ``finding3_ahb_first_cycle_access``: AHB write and read in
       the first cycle after ``ahb_hresetn`` rises.
     - Bench test passes
   * - 4
     - A core reset cleared the pass-through flops. The neighbouring block's
       bus has no flow control, so a 20-cycle reset lost up to 24 beats on
       each column.
     - high
     - The pass-through flops have no reset and no enable.
     - Bench test ``finding4_passthrough_across_core_reset``: every
       pass-through beat leaves 4 cycles after it enters, across a core
       reset.
     - Bench test passes
   * - 5
     - About 6,300 wires cross the spine at mid-height, against about 5,500
       usable vertical tracks in a spine of 120 um, and the AHB block sat at
       that cut.
     - medium
     - The spine is planned at 165 um, links within one column route on M7
       over the tiles, whose grid ends at M6, and the AHB block moves to the
       south end of the spine.
     - First global route of the top: overflow and congestion map in the
       run records.
     - Top-level trial record: no overflow after the global route, and
       7,286 routes at the cut take 73% of the spine's free vertical
       tracks. The links within a column were buffered in the spine, not
       routed over the tiles. Detailed routing not run yet.
   * - 6
     - A link receive register ahead of a 4-entry FIFO made the link credit
       loop 5 cycles long, so a link carried 0.8 flit a cycle and the latency
       was 8 cycles.
     - medium
     - The ingress FIFO is written straight from the pins and has 6 entries.
     - Bench tests ``finding6_link_full_rate``,
       ``finding6_one_link_one_group_rate`` and
       ``finding6_zero_load_latency``, with a sender that registers its
       credits.
     - Cycle model: zero-load latency 7 cycles on every link and vault
       group, with single-entry and with two-entry merge inputs. Bench
       tests pass, with 7 cycles on each of the 128 link and vault-group
       pairs.
   * - 7
     - A core reset alone left a sender that was not reset with more credits
       than entries, and a sender that left reset late missed its credits.
     - medium
     - The senders share ``rst_n`` and hold no credits in reset. The ingress
       returns its credits only after the core's configuration copy has taken
       its first transfer (see also row 13).
     - Bench test ``finding7_core_reset_in_traffic``: core reset in
       mid-traffic with the sender model of the interface document, and an
       assertion that no ingress FIFO overflows.
     - Bench test passes
   * - 8
     - Every AHB transfer got ERROR during a core reset, so STATUS could not
       show the reset and software could not program the design before
       traffic started.
     - medium
     - Only transfers that need the core domain get ERROR. Configuration
       written during a core reset is in use for the first request after it.
     - Bench test ``finding8_mask_in_core_reset``: the path mask is
       programmed during a core reset and the first requests after it are
       checked.
     - Bench test passes
   * - 9
     - The bumps alone were estimated at about 1.7% drop at workload power,
       against the top's share of 1.6%. Each SRAM draws 17 W/mm2, and the
       spine had no M6 to join the M5 straps over the SRAMs to M7.
     - medium
     - The split is 0.6% for the tile and 2.4% for the top at 1.25 times
       power. The SRAMs get M5, M6 and M7 straps, and no two share one bump
       cell of a rail.
     - Sign-off IR at both levels, and the project's IR script at 1.25
       times power.
     - not run yet
   * - 10
     - The wire budgets between tiles left out skew. A 550 um wire on M5
       into a tile clocked 70 ps early failed by 32 ps.
     - medium
     - The tile clock pins are balanced within 20 ps, and every path between
       tiles carries 50 ps of skew in its budget.
     - Flat timing across the hierarchy, and the skew script.
     - not run yet. The top-level trial record notes a first clock tree,
       not ready, with 120.6 ps of skew inside it
   * - 11
     - The top's 17,000 instances cannot include repeaters on 12,000 wires
       and hold buffers at the SRAMs, which may bring it to about 40,000 as
       placed.
     - medium
     - None needed. The ceiling counts synthesized logic without buffers and
       stands, and the placed estimate is corrected from the trial placement.
     - Cell counts at trial synthesis and trial placement in the run
       records.
     - Top-level trial record: 34,357 cells of its own synthesized, and
       131,095 placed besides taps and end caps, 95,624 of them repair buffers
       and inverters, against about 40,000 expected. Trial synthesis of the
       top's RTL alone: 45,641 cells. Both are within the size check's 51,000.
   * - 12
     - Setting the buffer depth nearest 25,000 instances could add a buffer
       stage only to approach the estimate.
     - medium
     - None needed. The depth is a functional parameter that the
       requirements accept from 2 to 4, and it is set only among the depths
       at which the cycle model meets the throughput requirement.
     - Trial synthesis count and cycle-model throughput at each depth.
     - Cycle model with two-entry merge inputs: 7.23, 7.34 and 7.40 at
       depths 2, 3 and 4, every depth meeting its target. Tile trial
       placements with the project's flow: 20,644, 21,696 and 23,693
       instances, so the depth was set to 4.
   * - 13
     - A link sender that leaves reset after the core can miss the initial
       credits that the ingress returns, and its link then stays idle for
       good.
     - high
     - Every sender counts credits from no later than the 32nd ``clk`` edge
       after ``rst_n`` rises. The ingress returns its first credit only when
       ``cfg_valid`` is 1 and 32 cycles have passed since its own reset
       ended, so the first credit is sampled no earlier than the 37th edge
       and a sender at the limit gets all six.
     - Bench test ``review13_late_sender_credits``: a sender that starts
       counting credits at the 32nd edge after ``rst_n`` rises, checking
       that each link gets six credits and carries traffic.
     - Bench test passes
   * - 14
     - STATUS bit 1 was defined only as "configuration transfer pending",
       which does not say whether the last write has reached the core. The
       mailbox runs all the time, and a transfer loaded before a write can be
       acknowledged after it, so software that waited for the bit could start
       traffic while the core still used the old values.
     - medium
     - Bit 1 means that a configuration write has not yet reached the core.
       It is set by any write to HASH_SEED, PATH_MASK or CREDIT_LIMITS, by
       an AHB reset and while the core is in reset, and cleared only when a
       transfer whose holding register was loaded after the last such event
       has been acknowledged by the core out of reset.
     - Bench test ``review14_status_pending``: STATUS bit 1 read after
       writes and across both resets, with the requests sent after it reads
       0 checked against the written path mask.
     - Bench test passes
   * - 15
     - With single-entry merge inputs and one merge credit, each
       middle-switch output sent at most one flit every 4 cycles to each
       vault group, and heads waiting for a busy merge input blocked the
       middle-switch FIFOs. The cycle model delivers 6.85 requests a cycle
       at depth 3, and 7.01 at depth 4 with three of five seeds below 7.0,
       against the 7.0 required.
     - high
     - Each merge input is a queue of two entries (``MERGE_DEPTH``), and
       each middle-switch output counts two merge credits, with the loop
       still at 4 cycles and the latency at 7. The review of the change
       settled six points. Payload flops carry no reset. The arrival stamp
       is the cycle of the merge grant, so the merge entries hold no stamp.
       The top's own size rises from about 17,000 to about 28,000 cells, and
       the trials gave 34,357 to 45,641, within the size check's 51,000 but
       above the plan. The top keeps eight chains of its own, which become
       longer. Peak activity rises about 7%. No deadlock or entry fault
       arises, because the ingress reorder credits bound the flits of a link
       in flight to its four entries, however many wait in the merge.
     - Cycle model at depths 2, 3 and 4 with two-entry merge inputs. The
       credit Murphi model with merge queues of two entries and two merge
       credits at each output. Bench tests ``workload_throughput`` and
       ``review15_two_entry_merge`` (one switch sends its flits to one
       vault group in pairs, one loop apart, and two switches fill both
       entries so that the output delivers in every cycle). Trial synthesis
       counts of the top.
     - Cycle model: 7.23, 7.34 and 7.40 requests a cycle at depths 2, 3
       and 4, every seed above 7.0. Credit model: 6,005,888 states, no
       error. Bench tests pass, with 7.422 requests a cycle. Trial
       syntheses: 34,357 and 45,641 cells.
   * - 16
     - The scan ports of the tile chains sat at the south end of the spine.
       Their functional budget is half the core period, and the wire of
       about 500 um to the northern tiles missed it by about 200 ps (top
       trial placement, WNS -207.1 ps).
     - medium
     - The ports of the 32 tile chains sit at the die edge beside their own
       tile. The top's own chains, ``scan_en`` and ``test_mode`` stay at the
       south end.
     - Floorplan check (``scripts/check_floorplan.py``), whose item "tile-chain
       scan ports beside their tile" fails on a case with one such port at
       the south end. Placed top timing in mode ``func``.
     - Floorplan check run on the top's latest global placement in the
       build folder: 64 of 64 ports beside their tile. Its case with a port
       at the south end fails as it should. Top-level trial record, with
       the ports moved: WNS -72.5 ps, and 0.0 ps once ``scan_en`` was also
       left out of timing during repair, in a copy of the placement step
       outside the repository. Reviewed, see rows 18 to 20.
   * - 17
     - A release that picks by round robin over the links, with the arriving
       in-sequence flit as its link's candidate, puts the merge round robin,
       the in-sequence check and ``vg_<v>_ready`` in front of the SRAM read
       address and enable, and makes the write of a merged flit wait for the
       release decision.
     - medium
     - A ready stored flit is released first, and the bypass goes only when
       no stored flit is ready. The read address and enable come from
       registered state alone. Every merged flit is also written to its
       entry, and the valid bit of a bypassed flit is cleared a cycle later.
       A bypass waits while read data arrive behind a full output register.
     - The release Murphi model, which copies the release and output stage
       as built, with free stalls and merges. Bench tests
       ``backpressure_random_stalls``, ``reorder_every_group``,
       ``review17_release_priority`` (a bypass candidate that arrives while
       read data land behind a full output register whose flit leaves) and
       ``release_model_cases`` (the counterexamples of the model's rejected
       variants).
     - Release model: 24,704 states, no error, every cover reached. Bench
       tests pass. Reviewed, see rows 21 to 23.
   * - 18
     - The top keeps eight chains of its own. Its seven ``clk`` chains hold
       about 2,384 flops each against 1,640 in a tile chain, about 45%
       more, so a shift pattern takes about 45% longer than with chains
       of the tile's length.
     - medium
     - The top has ten ``clk`` chains of its own and keeps one on
       ``hclk``, so the die has 43 scan ports. Each chain of the top is
       stitched out from the south edge and back, so that its ports need
       no long wire.
     - Scan shift simulation through every chain of the placed netlists,
       with the balance item that fails a top chain longer than every tile
       chain.
     - Closed on the top's global placement (run record of the scan
       chains): ten chains of 1,630 or 1,631 flops and one of 151, all 43
       shifted, longest chain 1,640 flops in the tiles.
   * - 19
     - With the tile-chain ports beside their tiles, the chip side must
       route its scan wires to 64 ports along both long edges of the die,
       not to one group at the south end.
     - medium
     - None. Accepted as the cost of meeting the scan ports' budget of half
       the core period.
     - Floorplan check, item "tile-chain scan ports beside their tile".
     - Accepted
   * - 20
     - ``scan_en`` and ``test_mode`` are held constant by case analysis in
       both modes, so a transition of ``scan_en`` between shift and capture
       is never timed.
     - medium
     - ``scan_en`` is a timed input of ``clk`` in ``shift`` at both levels,
       the tile's views carry its arcs, and the layout flow repairs its
       hold. ``test_mode`` is static through a test and stays held. The SE
       pins of the ``hclk`` chain stay held at sign-off, because a
       crossing's bound of one core period cannot hold the 2 ns budget, and
       the flow checks them. No capture mode is constrained.
     - Sign-off timing of ``shift`` at both levels. The flow's hold check on
       ``scan_en`` at each stage, and its final shift report.
     - Tile sign-off timing passes, ``scan_en`` hold +53.9 ps at FF. The
       rebuilt top reads +74.6 ps on the flow's extraction, where the
       release top missed by 1.0 ps. The top is not signed off on it
       (``runs/scan_enable_shift.rst``).
   * - 21
     - A bypass flit released while the output register and the release
       register are both full overwrites the release register. The case
       was worked against a simplified statement of the release rule.
     - not a fault
     - None needed. The built rule counts the release register and the
       read in flight, and holds the bypass back in this case.
     - Release model, which checks that the release register is never
       overwritten and fails on a variant that leaves the release register
       out of the bypass rule. Bench test ``release_model_cases``.
     - Release model: no error. Bench test passes
   * - 22
     - Under a stall of two cycles, an SRAM read started in the first cycle
       lands on a full skid buffer (the release register) in the second. The
       case was worked against the same simplified statement of the rule.
     - not a fault
     - None needed. A stored flit is released only if the release register
       and the read in flight leave room for it, so the read data never
       meet a full release register.
     - Release model, whose cover "read data land on an output stalled for
       a second cycle" is reached and which fails on a variant that leaves
       the read in flight out of the rule. Bench test
       ``release_model_cases``.
     - Release model: no error, cover reached. Bench test passes
   * - 23
     - ROB_PEAK could count a bypassed flit, whose entry is also written,
       as stored.
     - not a fault
     - None needed. ROB_PEAK counts stored flits only, and a bypassed flit
       never counts, as the interface document states under Counters.
     - Bench tests ``register_rob_peak`` and ``release_model_cases``, which
       read ROB_PEAK while flits wait in the output path and expect them
       not to count.
     - Bench tests pass
