Bench on the final netlists of the network
==========================================

Sign-off's gate simulation of the top runs every bench run on the top's
final netlist, but it simulates each tile as its RTL, because the tile is a
hardened block there. The tile's own sign-off runs the same bench with the
tile's final netlist in all eight places inside the RTL of the top. Neither puts the routed netlists of
both levels together. ``make gatebench`` does that: it runs the twelve runs
of the top-level testbench on ``build/warbler_rqn/6_1_final.v`` linked with
``build/rqn_tile/6_final.v`` for all eight tiles.

How the target runs
-------------------

The runs and their plusargs are those of ``designs/warbler_rqn.json``, with
``+period_ns=0.943`` added last as sign-off adds it. The netlists are read
as they stand, and make has no rule that builds them first, so you can give
the netlists of another build::

   make gatebench THREADS=4 \
     GATEBENCH_TOP_NETLIST=path/6_1_final.v GATEBENCH_TILE_NETLIST=path/6_final.v

``GATEBENCH_SEED`` sets the seed of the start state (1 by default), and
``GATEBENCH_FLAGS`` passes options to ``scripts/gate_bench.py``, such as
``--only test=workload`` or ``--record``.

The inputs of the simulation are these:

================================  =============================================
Part                              Model
================================  =============================================
Top and tile logic                the two final netlists, eight tile instances
Kit cells, RVT                    the platform's Verilog under
                                  ``$FLOW_HOME/platforms/asap7/verilog/stdcell``,
                                  read in place
Kit cells, LVT and SLVT           a generated module that holds the RVT cell of
                                  the same function (the kit has RVT models only)
SRAMs                             ``models/fakeregfile_64x64.sv``
Taps, fill, decaps                empty modules, so they are left out
================================  =============================================

The generated modules are written into the work folder
(``build/checks/gatebench/cells``) at each run. The final netlists are
written without physical-only cells, so the release netlists have none, and
``make gatebench-cases`` shows that a netlist with them still runs. Cell
timing checks are off and every cell has zero delay, so the runs check
function, not timing.

Every flop and latch of the kit's models, in the top and in each tile,
starts at a value drawn from the seed, the clock gates' latches included.
The SRAM model's memory and read register start unknown, so an unwritten
SRAM entry reads as X rather than as a random value. The bench judges no
output before its resets have acted. A run passes when the simulator exits
0 and the bench prints ``BENCH PASS`` with no ``BENCH FAIL`` and no error
line. The workload run must print ``FIGURE throughput_rpc`` and the latency
run ``FIGURE zero_load_latency_cycles``, and the bench fails a run whose
figure is below 7.0 or above 9 cycles. A run that takes longer than 600 s is
stopped and fails.

Release netlists
----------------

The netlists are ``build/warbler_rqn/6_1_final.v`` and
``build/rqn_tile/6_final.v`` of the release build of commit ``ac4a338``
(release 1.0), in its own checkout, after its ``make signoff`` had run
sign-off at both levels. The checkout's one local change was
``runs/signoff.csv``, which that run's ``--record`` had written. The
command was::

   make gatebench THREADS=4 GATEBENCH_FLAGS="--record runs/gatebench.rst --netlist-commit ac4a338"

All twelve runs pass on the netlists, with 7.403 requests a cycle and a
zero-load latency of 7 cycles on every path, as on the netlists of the
earlier release run of ``8f7d5f6``. The tables and lines below are written
by ``scripts/gate_bench.py --record`` from that run.

.. Written by scripts/gate_bench.py --record from here to the end marker.

The check ran as::

    scripts/gate_bench.py --top-netlist build/warbler_rqn/6_1_final.v --tile-netlist build/rqn_tile/6_final.v --seed 1 --work build/checks/gatebench --record runs/gatebench.rst --netlist-commit ac4a338

=======================  ===================================================================================================
Input                    Value
=======================  ===================================================================================================
Top netlist              build/warbler_rqn/6_1_final.v (sha256 fa2a5c42bd75), 119265 instances, 8 of them tiles and 16 SRAMs
Tile netlist             build/rqn_tile/6_final.v (sha256 e1e74c4f0fbc), 24386 instances, 8 copies
Netlists built from      ac4a338
Bench and scripts        ac4a338 with local changes
Cell start state         seed 1
Physical-only instances  0 left out
Run time                 57.5 s for 12 runs
Peak memory of a run     0.81 GB
=======================  ===================================================================================================

========================  =======  =======  ======
Run                       Verdict  Seconds  Cycles
========================  =======  =======  ======
test=workload             pass     4.0      5606
test=latency              pass     3.7      4483
test=resets_core          pass     3.2      1131
test=resets_ahb           pass     4.5      2359
test=resets_both          pass     4.5      1999
test=ahb                  pass     4.5      6673
test=backpressure         pass     9.9      53269
test=config               pass     4.8      7073
test=full_rate            pass     4.8      2358
test=backpressure,seed=2  pass     5.6      6784
test=config,seed=3        pass     3.7      7142
test=resets_both,seed=4   pass     3.5      2028
========================  =======  =======  ======

========================  =====  =============
Figure                    Value  Run
========================  =====  =============
throughput_rpc            7.403  test=workload
zero_load_latency_cycles  7      test=latency
========================  =====  =============

The verdict lines of the check::

    PASS  run test=workload: BENCH PASS in 4.0 s, FIGURE throughput_rpc 7.403
    PASS  run test=latency: BENCH PASS in 3.7 s, FIGURE zero_load_latency_cycles 7
    PASS  run test=resets_core: BENCH PASS in 3.2 s
    PASS  run test=resets_ahb: BENCH PASS in 4.5 s
    PASS  run test=resets_both: BENCH PASS in 4.5 s
    PASS  run test=ahb: BENCH PASS in 4.5 s
    PASS  run test=backpressure: BENCH PASS in 9.9 s
    PASS  run test=config: BENCH PASS in 4.8 s
    PASS  run test=full_rate: BENCH PASS in 4.8 s
    PASS  run test=backpressure,seed=2: BENCH PASS in 5.6 s
    PASS  run test=config,seed=3: BENCH PASS in 3.7 s
    PASS  run test=resets_both,seed=4: BENCH PASS in 3.5 s
    PASS  figure throughput_rpc: 7.403 from run test=workload
    PASS  figure zero_load_latency_cycles: 7 from run test=latency
    14 passed, 0 failed

.. End of the part written by scripts/gate_bench.py.

Comparison with sign-off
------------------------

Sign-off's bench and gate simulation checks, in another simulator, give
7.422 requests a cycle on the RTL and on the top's final netlist, with the
bench's bring-up done at cycle 69. Here the bring-up ends at cycle 64, so
the measuring window of the workload run starts five cycles earlier. The
twelve runs on the RTL, made once by hand in this simulator with the same
kit models and seed (the RTL's own registers start at X), printed the same
bring-up cycle, ``SUMMARY`` and ``FIGURE`` lines as the netlists in every
run. The difference from sign-off therefore comes from the simulators and
not from the netlists.

Failing inputs
--------------

``make gatebench-cases`` runs the check on four inputs made from the
netlists of the release run of ``8f7d5f6`` (not run again on release 1.0). It ties every tile's ``cfg_mid_credits`` to 1 in a copy
of the top netlist, which is a legal limit but cuts each first-stage link
to a quarter of a flit a cycle. It also gives a run list without the
latency run, a time limit of 3 s for the backpressure run, and copies of
both netlists with 8 tap, fill and decap instances each. The first three must fail and the fourth must pass.
The run ended::

   case: one middle-switch credit per output
   PASS  one middle-switch credit per output: exit 1, 2 passed, 2 failed
         FAIL  run test=workload: exit 1; BENCH FAIL workload end: throughput 6.425 requests a cycle, below 7.0 at buffer depth 4 (cycle 5595, hclk cycle 2110); ...
         FAIL  run test=latency: exit 1; BENCH FAIL latency stage1_round_robin: link 0 was granted output 0 alone, then after 0 idle cycles both links wanted it: latencies 14 (link 0) and 10 (link 1), expected link 1 first in 7 cycles (cycle 1360, hclk cycle 512); ...
   case: latency run left out
   PASS  latency run left out: exit 1, 2 passed, 1 failed
         FAIL  figure zero_load_latency_cycles: run test=latency is not among the runs
   case: run past its time limit
   PASS  run past its time limit: exit 1, 0 passed, 3 failed
         FAIL  run test=backpressure: simulation passed its time limit of 3 s, see .../test=backpressure/simulation.log
         FAIL  figure throughput_rpc: run test=workload is not among the runs
         FAIL  figure zero_load_latency_cycles: run test=latency is not among the runs
   case: physical-only cells
   PASS  physical-only cells: exit 0, 4 passed, 0 failed
         gatebench: 5 kit model files, 95 L and SL cells on their RVT models, 16 physical-only instances left out
   4 passed, 0 failed

With one credit the workload run prints ``FIGURE throughput_rpc 6.425`` and
fails on the limit, and the latency run keeps its 7 cycles but fails its
round-robin step, whose exact timing assumes a full credit count.

The whole target was also run once on the slowed top netlist, with all
twelve runs::

   make gatebench THREADS=4 GATEBENCH_TOP_NETLIST=build/checks/gatebench_cases/one_middle_switch_credit_per_output/top.v \
     GATEBENCH_FLAGS="--work build/checks/gatebench_slow"

It ended with ``10 passed, 4 failed`` and make stopped with an error. The
failing runs were these:

========================  ===================================================
Run                       First failure
========================  ===================================================
test=workload             throughput 6.425 requests a cycle, below 7.0
test=latency              ``stage1_round_robin``: latencies 14 and 10, where
                          7 was expected
test=config               ``finding1_mid_credit_loop``: 50 flits in 200
                          cycles at a limit of 2, where 100 were expected
test=config,seed=3        the same step, 50 flits where 100 were expected
========================  ===================================================

Not run or not checked
----------------------

* One start state a run (seed 1). Sign-off's gate simulation runs three
  random starts and one of all ones.
* The SRAM contents start unknown, not random. The simulator's two-state
  mode, which draws every register and memory of the top, passed the
  workload run with the same 7.403 in 11 minutes on one thread, and its
  faster form was stopped after 10 minutes of the latency run at 13.7 GB.
  Neither is part of the target.
* No delays: the runs check function only. Timing is judged by sign-off's
  timing checks and the flat timing of ``make targets``.
* Scan is held off (``scan_en`` and ``test_mode`` at 0). The chains are
  checked by ``make check-scan``.
* CI does not run the target, because it builds no final netlist.
  ``make signoff`` runs it after the project's scan and reset checks.
