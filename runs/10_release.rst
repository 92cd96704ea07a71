..
   ==========================================================================
   10_release.rst
   Sign-off with planted faults, goals and views, release 1.0
   ==========================================================================

===================================================
Run 10: sign-off with faults and views, release 1.0
===================================================

1. Purpose
==========

This run signs off the block with every planted fault judged, the outline
goal of at most 31,500 um2, the committed views compared with a rebuild and
the view checks, and is the release run of version 1.0. The RTL and the
layout scripts are those of run 07, so the layout is the same. A fresh clone
of the commit was placed beside the locked limits, so that sign-off's
``lock`` check applied, and ``make signoff`` ran in it with an empty home
folder and an empty build folder (``SIGNOFF_CORES=8``, ``THREADS=8``).

2. First attempt
================

A first clone, of commit ``24745a6``, rebuilt the same layout and passed
30 checks, but sign-off's ``faults`` check ended in two errors, both in the
project's fault entries and neither in the design.

::

    ERROR faults       18 of 20 items passed, 916 s
            error misplaced_floorplan: the command fails without the fault: make[1]: *** [Makefile:388: check-floorplan] Error 1
            error crc_proof_bad_mutant: the command prints 'difference at the ports' without the fault too
    SIGNOFF FAIL payload_verifier (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

The floorplan and placed DEFs were built only by the floorplan check, which
``make signoff`` runs after sign-off, so the fault's clean copy had none.
``make signoff`` now builds them first. The proof's passing verdict reads
"no difference at the ports", so the fault now looks for the failing line
``FAIL miter: difference at the ports``. Commit ``a1b8787`` holds both fixes.

3. Faults
=========

Sign-off planted each fault of the following table in a copy of the project
and its build, and each turned a passing item into a failing one. The first
eight are hazards of the design review, put back into the RTL by a patch,
and the rest damage an input of one of the project's own checks.

========================  ====================================================  ======================
Fault                     Change                                                Caught by
========================  ====================================================  ======================
``state_bypass``          state write-back bypass removed                       bench ``workload``
``held_bypass``           bypass removed while the write waits for the bank     bench ``boundaries``
``crc_tail``              partial-beat CRC correction dropped                   bench ``workload``
``first_base``            first base taken as confirmed (SR-1)                  bench ``workload``
``no_resync``             no resync after a core reset (SR-2)                   bench ``resets``
``queue_late``            event queue stops one record late                     bench ``full_queues``
``ready_reg``             ``evt_ready`` registered before the buffer (DR-4)     bench ``backpressure``
``starved_read``          counter read waits for an empty update queue (DR-5)   bench ``full_queues``
``unapproved_cell``       one cell of the final DEF off the approved list       approved-list check
``slvt_heavy``            30% of the final DEF's cells made SLVT                SLVT share
``misplaced_floorplan``   a state bank flipped, ``evt_valid`` on the west edge  floorplan check
``late_macro_clock``      an SRAM clock pin behind three buffers                clock report
``unclocked_macro``       an SRAM clock pin moved to the ``rst_n`` net          clock report
``broken_scan_chain``     one scan input left open                              scan shift simulation
``unreset_head_valid``    event queue head valid left out of the reset          four-state reset check
``eco_router_marker``     a short added to the ECO trial's router report        ECO trial check
``crc_proof_bad_mutant``  the proof given a mutant that is not equivalent       CRC mutant proof
``lef_pin_off_grid``      a pin moved half an M5 pitch                          LEF check
``lef_open_layer``        the M3 obstruction dropped                            LEF check
``model_slow_output``     40 ps added to ``evt_valid``'s output arcs            model check
========================  ====================================================  ======================

4. Results
==========

``make signoff`` in the fresh clone of ``a1b8787`` rebuilt the same layout
(the run 07 figures) and ended as follows.

::

    PASS  goals        3 of 3 items passed
    PASS  faults       20 of 20 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS

Setup is +35.5 ps at SS and hold +4.6 ps at FF, the die 31,423 um2 against
the 31,500 um2 goal, mutants 29 of 30 and 19 of 20, coverage 99.78% and
99.10%. The release run (``signoff run --release``) was started in the same
clone beside ``make signoff`` and stopped before it ended, so it gives no
verdict.

5. Not done
===========

The SRAM timing and power views are typical only, so the power, the drop and
the slack of every SRAM path are estimates. Sign-off's DRC ran on 66 of the
die's 330 windows, as it does by default. The ``rtl`` check rests 254 of its
22,010 compare points on 20,000 random cycles, not on a proof.
