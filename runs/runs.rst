..
   ==========================================================================
   runs.rst
   Layout runs of payload_verifier
   ==========================================================================

====
Runs
====

Every run that decided something is listed in the following table. Slacks
are those of the stage reached, at SS for setup and at FF for hold; from run
03 on they are sign-off's, on its own parasitics of the routed layout. A
dash marks a figure that the stage does not give. Each run has a record of
its own in this folder.

===  ===================  =========  =====  =========  ========  =====  ==========  ===========
Run  Stage reached        WNS        TNS    Hold WNS   Overflow  DRC    Area        Utilization
===  ===================  =========  =====  =========  ========  =====  ==========  ===========
01   placement            +38.9 ps   0      -25.8 ps   --        --     14,499 um2  48%
02   clock tree           +9.1 ps    0      +10.0 ps   --        --     --          --
03   detailed route       +50.3 ps   0      -6.2 ps    0         1      14,981 um2  50%
04   GDS, whole sign-off  +51.4 ps   0      +7.9 ps    0         0      14,907 um2  50%
05   GDS, whole sign-off  +44.8 ps   0      +2.2 ps    0         0      --          50%
06   GDS, whole sign-off  +35.5 ps   0      +4.6 ps    0         0      14,741 um2  50%
07   GDS, whole sign-off  +35.5 ps   0      +4.6 ps    0         0      14,741 um2  50%
08   margins baseline     +35.5 ps   0      +4.6 ps    --        --     --          --
09   hand-off views       --         --     --         --        --     --          --
10   GDS, release         +35.5 ps   0      +4.6 ps    0         0      14,741 um2  50%
11   GDS, release 1.0     +35.5 ps   0      +4.6 ps    0         0      14,741 um2  50%
12   ECO 1.1, release     +34.0 ps   0      +3.6 ps    --        0      --          50%
13   hold causes of 1.1   --         --     --         --        --     --          --
14   GDS, release 1.2     +33.0 ps   0      +2.5 ps    0         0      14,557 um2  49%
15   placement, CI        --         --     --         --        --     14,479 um2  48%
===  ===================  =========  =====  =========  ========  =====  ==========  ===========

Run 01 is the flow through placement with ideal clocks, before any hold
repair. Run 02 gives the figures after the repair that follows the tree.
Run 03's hold miss is in the shift mode, on a reset input. Run 06 is the
first ``make signoff`` in a fresh clone, and the first SIGNOFF PASS. Run 07
is ``make signoff`` in a fresh clone of commit 6e5694f, with the renewed
record and the current testbench. It rebuilt the run 06 layout exactly
(the same final DEF and figures), passed sign-off with the record compared
(mutants 29 of 30 and 19 of 20, coverage 99.78% and 99.10%), and passed every
own check, the ECO trial included, in 66 minutes. Run 08 changes nothing
and records the margins of that layout: the endpoints near their limits and
where the 3,061 hold buffers sit. Run 09 leaves the final layout as it is
and rebuilds the hand-off views from sign-off's extraction, with checks of
the abstract and the timing models. Run 10 is ``make signoff`` in a fresh clone beside the locked
limits, with the planted faults, the outline goal and the committed views
judged; its release run was stopped unfinished. Run 11 is release 1.0: a
fresh clone of commit b68353d beside the locked limits, where ``make
signoff`` and then ``signoff run --release`` both ended with SIGNOFF PASS on
the same layout. Run 12 is release 1.1's
ECO on the routed 1.0 database, with sign-off of the ECO configuration
(``runs/12_eco1.rst``); its router figure is the ECO's own detailed route.
Release 1.1 is commit 2bc7c76, where ``make signoff RELEASE=1`` in a fresh
clone beside the locked limits passed both configurations with the release
bars, and every own check, in 224 minutes. Run 13 changes nothing and splits the
hold need of each of the 3,072 hold buffers of the 1.1 layout into its
causes. Run 14 is release 1.2, a new layout of the 1.1 function under the
1.1 abstract, with the trials at the clock tree that led to it. Release
1.2 is commit 4d4b118, where ``make signoff RELEASE=1`` in a fresh clone
beside the locked limits rebuilt 1.0 and 1.1 to their checksums and passed
the 1.2 configuration with the release bars, and every own check, in 167
minutes. Run 15 moves the landing checks onto the delivered configuration: the
1.2 function checks, the 1.1 netlist placed by the 1.2 flow with its
checks, and the 1.0 steps beside them, 18 of 18 in 39 minutes. Its area is
the placement's design area.
