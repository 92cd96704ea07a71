..
   ==========================================================================
   15_landing_checks.rst
   Landing checks on the delivered configuration
   ==========================================================================

=================================================
Run 15: landing checks on the delivered 1.2 build
=================================================

1. Purpose
==========

Until this run the landing checks ran mutants and coverage on the 1.0 RTL
only, and placed, checked, proved and early-signed-off only the 1.0 flow.
Release 1.2, the 1.1 netlist laid out by ``flow/release12``, was reached by
the full ``make signoff`` alone. This run moves the landing checks onto the
delivered configuration, keeps the 1.0 steps, and measures the time. No
RTL, constraint or layout changes.

2. Landing checks before and after
==================================

The landing at stop 20 (commit ``5a0bfe0``) ran 11 steps one after the
other in 2,884 s. They were the 1.0 function checks with mutants and
coverage, lock, design and bench of the 1.1 configuration, the two mutant
proofs, and the 1.0 flow through placement with its checks. The
following table gives the steps that ``scripts/ci_steps.sh`` runs now,
with their times in the first run of the three lanes. That run was a
clone of ``24f5d8b`` with the new make targets and step script applied
uncommitted, which is commit ``e7a5c32`` without the pin step. It passed
17 of 17 steps in 2,424 s.

=======================  ============  ======  ==================================================
Step                     Lane          Time    Result
=======================  ============  ======  ==================================================
release12-source         before lanes  4 s     1.1 sources written
release12-function       1.2 function  2,420 s lock, design, bench 16 of 16, coverage 99.79% and
                                               99.11%, mutants 29 of 30 and 18 of 20
function                 1.0 function  834 s   bench 16 of 16, coverage 99.78% and 99.10%,
                                               mutants 29 of 30 and 19 of 20
formal, formal-pattern   1.0 function  258 s   both survivors proved equivalent
release12-place          layouts       137 s   synthesis of the 1.1 sources, floorplan, placement
release12-cells, -slvt   layouts       6 s     PASS
release12-floorplan      layouts       13 s    PASS at the floorplan and placed stages, 16 chains
release12-equivalence    layouts       22 s    EQUIVALENT
release12-early          layouts       94 s    SIGNOFF PARTIAL, 5 passed (lock, placement, sdc,
                                               constrained, exceptions)
place to early (1.0)     layouts       198 s   all five PASS, EQUIVALENT, SIGNOFF PARTIAL
=======================  ============  ======  ==================================================

The 1.2 function lane is the long one. Its three builds of the bench
(bench, coverage and mutants, side by side) took 37 minutes each, against
about 12 for the 1.0 bench. The 1.0 lane and the layouts lane end well
before it, so they add no time.

In the 1.2 function run the mutant ``pattern_checker.sv:360`` survived in
the control set (18 of 20). The release 1.2 run set it aside by sign-off's
rule (19 of 20). It is the survivor of the 1.1 mutation run at ``e139c33``
and is proved equivalent at the ports of the chunk datapath by ``make
prove-pattern-mutant``, which runs in the 1.0 lane.

3. Bench build time
===================

The two-state simulator inlines every task into the process that calls
it. The bench's main ``initial`` block calls every test, so it becomes one
C++ function, of about 113,000 lines (10 MB) for the 1.1 bench, which the
sign-off's build compiles at ``-O1``. A non-inlined task is refused where
it uses module variables ("Unsupported: External variable referenced by
non-inlined function/task"), which every test does.

A bench with each test in an ``initial`` process of its own, started from
the main block by an index, built in 1 min 45 s for each configuration
with the sign-off's build commands. Every one of the 12 runs of each bench
printed the same lines as the locked bench, the simulator's own
statistics aside, and the four-state simulator passed 12 of 12 runs on the
1.0 and the 1.1 sources. The landing run on it failed sign-off's ``lock``
check, because ``tb/payload_verifier_tb.sv`` and ``eco/bench.patch`` are
locked files ("2 of 38 locked files are missing or changed"). That change
was therefore not kept, and the bench is as locked. Apart from ``lock``,
that run's checks passed, the 1.2 function step in 347 s (bench 234 s) and
the 1.0 one in 284 s, so the landing checks would take about 10 minutes
with it, led by the 1.0 lane and the layouts lane.

4. Pins of the 1.2 placement
============================

The floorplan check holds the pin sides and layers, not the pin places.
``make release12-pins-placed`` writes the abstract of the placement and
compares it with the committed 1.1 LEF (``compare_lef_pins.py --placed``).
USE is left out there, because the clock tree stage marks the clock nets,
and at placement ``clk`` and ``axil_clk`` are USE SIGNAL. All 616 pins,
their order and the outline are equal.

A copy of ``flow/release12/pins.tcl`` that moves ``clk`` by one M5 track
(0.048 um east) was placed in a scratch clone. ``release12-floorplan-placed``
passed on it and ``release12-pins-placed`` failed:

.. code-block:: text

   FAIL pin clk shapes M5 RECT 99.9360 0.0000 99.9600 0.0840 against M5 RECT 99.9840 0.0000 100.0080 0.0840
   compare_lef_pins: FAIL, 1 difference

5. Landing run
==============

``.ci/run`` ran in a fresh clone of commit ``e7a5c32`` beside the locked
limits, with an empty home folder and an empty build folder. It passed 18
of 18 steps in 2,353 s, with the following closing lines.

.. code-block:: text

   pass release12-function 2351
   pass function 804
   pass formal 83
   pass formal-pattern 179
   pass release12-place 118
   pass release12-pins 3
   pass release12-equivalence 22
   pass release12-early 86
   ci: 2353 s
   ci: 18 passed, 0 failed

The three lanes took the following times.

============  ========  ===============================================================
Lane          Time      Figures
============  ========  ===============================================================
1.2 function  2,351 s   bench 16 of 16 (built in about 36 minutes), coverage 99.79% and
                        99.11%, mutants 29 of 30 and 18 of 20
1.0 function  1,066 s   bench 16 of 16, coverage 99.78% and 99.10%, mutants 29 of 30 and
                        19 of 20, both mutant proofs passed
layouts       434 s     1.2 placement 14,479 um2 at 47.9%, 16 chains, 616 pins equal,
                        EQUIVALENT, early PARTIAL with 5 passed; 1.0 likewise
============  ========  ===============================================================

The aim of 20 minutes is missed by the 1.2 function check alone, which
needs 39 minutes with the locked bench. Section 3 gives the cause and
the change that would remove it.

6. Not run
==========

No whole sign-off was run, since no design file changed. The 1.1
configuration's own function checks are no longer a landing step, because
the 1.2 configuration runs the same sources and bench. The scratch clones
of sections 3 and 4 were removed.
