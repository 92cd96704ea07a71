..
   ==========================================================================
   09_views.rst
   Hand-off views from sign-off's extraction, and their checks
   ==========================================================================

========================================
Run 09: hand-off views and their checks
========================================

1. Cause
========

Chip integration takes the block from its views alone. Until this run both
Liberty models were written from the flow's own SPEF of the final layout and
from the flow's SDC, which leaves ``scan_en`` free. Neither is what sign-off
times. No check compared the models or the abstract with the layout.

The layout stamps also held the absolute folder of the build, so a build
copied to another folder looked changed and ``make views`` would have rerun
every layout stage. The copy used here matched every stage input, which was
confirmed by recomputing the stamps with the original folder and thread
count, before the stamps were renewed in the new form.

2. Fixes
========

``make views`` now runs sign-off's own extraction of the final DEF
(``signoff run ... --only parasitics --out build/signoff/extracted``) and
writes each model in a session of its own. The following table gives the
source of each model.

=======================================  =====  ======  ==============================================
Model                                    Mode   Corner  Parasitics
=======================================  =====  ======  ==============================================
``views/payload_verifier_SS.lib``        func   SS      ``build/signoff/extracted/parasitics/SS.spef``
``views/payload_verifier_FF.lib``        func   FF      ``build/signoff/extracted/parasitics/FF.spef``
``views/payload_verifier_shift_SS.lib``  shift  SS      ``build/signoff/extracted/parasitics/SS.spef``
``views/payload_verifier_shift_FF.lib``  shift  FF      ``build/signoff/extracted/parasitics/FF.spef``
=======================================  =====  ======  ==============================================

The SS extraction equals that of the sign-off run in the build folder,
apart from its date line. The kit has one set of RC rules, so the three
SPEF files of a run are equal.

``make check-lef`` and ``make check-model`` run from ``make signoff``.
``check-model`` times a top level that holds each model and compares it with
flat timing of the final DEF and the same SPEF (``make view-reference``).
The values compared are the latest and earliest input arrival that meet
setup and hold, and the latest and earliest output arrival, all from the
clock edge at the block's pin.

The first flat shift-mode timing reached only 22 port checks at SS. With
``scan_en`` high, the timer passed no clock edge through the ICGs, whose
GCLK arcs carry the condition ``(ENA) + (!ENA * SE)``. The flat timing now
reads copies of the SEQ libraries without that condition, equal to
sign-off's own copies, and times 1,146 port checks in shift mode.

3. Results
==========

The check printed the following lines for the functional model at SS.

::

    func at SS: 1142 port checks compared, tolerance 10 ps
    Check       Count Worst port                     Model ps    Flat ps  Diff ps
    setup         384 s_axis_tdata[73]                 1051.1     1058.2     -7.1
    hold          384 s_axis_tdata[73]                  185.9      192.0     -6.1
    latest        187 scan_out[15]                      627.0      625.5      1.6
    earliest      187 s_axil_rresp[1]                   346.4      345.5      0.9

The worst differences (model less flat) of every model are in the following
table, with the models of the old step for comparison. Those were written in
a scratch folder from the flow's SPEF and SDC and checked against the same
flat timing.

=============  =========  =========  ===========  ============  ==============
Model          Setup      Hold       Latest out   Earliest out  Beyond 10 ps
=============  =========  =========  ===========  ============  ==============
old, SS        -10.0 ps   -9.0 ps    +8.9 ps      +9.5 ps       1
old, FF        -7.0 ps    -6.5 ps    +3.5 ps      +3.0 ps       0
func, SS       -7.1 ps    -6.1 ps    +1.6 ps      +0.9 ps       0
func, FF       -5.3 ps    -4.9 ps    +1.4 ps      +0.8 ps       0
shift, SS      -7.1 ps    -6.1 ps    +1.6 ps      +0.9 ps       0
shift, FF      -5.3 ps    -4.9 ps    +1.4 ps      +0.8 ps       0
=============  =========  =========  ===========  ============  ==============

The input differences grow with the load of the port's net, which a model
gives as one lumped capacitance. Over the 384 inputs at SS the correlation
of the hold difference with that load is -0.95, and the worst input,
``s_axis_tdata[73]``, carries 17.7 fF. The bound is 10 ps, 1% of the
``clk`` period. A negative hold difference means the model accepts an
earlier input than flat timing does, so hold at the block's inputs reads up
to 6.1 ps (SS) and 4.9 ps (FF) better at the chip than in the block.

The abstract passed ``check-lef``: 145.476 by 216.0 um, equal to the GDS
die area, 614 signal pins on their edges and tracks, and M1 to M7 closed
over the block. Sign-off's ``rebuilt`` check passed on all five committed
views after a second ``make views``, and ``faults`` caught all three
planted faults (the command exited with 2 and printed the expected line).

The steps took the following times on this machine, at 4 threads or fewer.

=========================================  =========
Step                                       Time
=========================================  =========
extraction by sign-off, three corners      327 s
view sessions of ``make views``            34 to 47 s
``make view-reference``, four sessions     267 s
``make check-lef``                         5 s
``make check-model``, four models          12 s
``signoff ... --only rebuilt,faults``      38 s
=========================================  =========

4. Open points
==============

The setup arcs of ``rst_n`` and ``axil_rst_n`` in the functional models are
shown, not judged. The block bounds them with ``set_max_delay
-ignore_clock_latency``, which no clock-relative arc can carry, and the
model's arc is later than the flat bound by the synchronizer's clock
latency (``rst_n`` 227.4 ps at SS and 139.2 ps at FF). Chip integration
must bound the reset pins itself.

The SDC of each mode is written once, at SS. Its ``-reference_pin`` for
``clk`` is ``u_datapath.u_window.low_length[5]``, where sign-off picked
``low_user[38]`` at SS and another register at FF. The difference in
arrival between them was not measured.

``check-lef`` does not judge M8 and M9, the via layers, or pin sizes. The
full ``make signoff`` was not run in this session.
