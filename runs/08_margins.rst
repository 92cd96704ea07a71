..
   ==========================================================================
   08_margins.rst
   Timing margins and hold buffers of the signed-off layout
   ==========================================================================

======================================================
Run 08: timing margins and hold buffers, a baseline
======================================================

1. Purpose
==========

This run changes nothing in the design or the layout. It records how close
the signed-off layout stands to its limits, so that later recovery work has
a baseline. The layout is the one of runs 06 and 07, rebuilt from the same
commit inputs with the same final DEF, byte for byte. ``make margins`` gives
every figure below. It reads each endpoint's worst slack from the sign-off
run's timing of that layout and classifies the hold buffers of the final
DEF.

2. Endpoints near their limits
==============================

The following table counts the endpoints within 20 ps of setup at SS and
within 10 ps of hold at FF, out of all timed endpoints of each mode.

=====  =================  =====================  =====================
Mode   Timed endpoints    Setup within 20 ps     Hold within 10 ps
=====  =================  =====================  =====================
func   15,059 / 15,055    0 (worst +35.5 ps)     49 (worst +4.6 ps)
shift  15,039 / 15,039    0 (worst +4.49 ns)     49 (worst +4.6 ps)
=====  =================  =====================  =====================

The 49 near-hold endpoints are the same in both modes. Thirty-three are the
``s_axis_*`` input registers of ``u_datapath.u_ingress`` (``user_q`` and
``data_q``), whose paths start at the ports with a zero minimum input
delay. Ten are scan inputs in ``u_datapath.u_stamp``, four are in
``u_datapath.u_window``, and one each in ``u_verdict`` and ``u_events``.

::

    hold: 49 of 15055 endpoints within 10 ps (worst 4.6 ps) in build/signoff/payload_verifier/timing/func/FF/sta.tsv
      u_datapath.u_ingress     33
      u_datapath.u_stamp       10
      u_datapath.u_window      4
      u_verdict.g_state        1
      u_events.skid_data       1
          4.6 ps  u_datapath.u_ingress.user_q[3]$_DFF_P_/D
          5.0 ps  u_datapath.u_ingress.user_q[5]$_DFF_P_/D
          6.3 ps  u_datapath.u_ingress.data_q[6]$_DFF_P_/D

3. Hold buffers
===============

The routed layout holds 3,061 hold buffers (``hold*`` instances, from the
repair after the tree and from the ECO stage). Each is classified by the
first rule that matches. A buffer whose chain of buffers ends on an SRAM pin
counts as an SRAM input. One that ends on a scan input (``SI``) or a
``scan_out`` port counts as a scan path. Otherwise the worst hold path
through it decides: a crossing when it starts on one of ``clk`` and
``axil_clk`` and ends on the other, the rest when not.

==============================  ======  =======
Where the buffer sits           Count   Share
==============================  ======  =======
SRAM inputs                     255     8.3%
``clk``/``axil_clk`` crossings  211     6.9%
Scan paths                      1,251   40.9%
Other paths                     1,339   43.7%
No timed hold path in func      5       0.2%
Total                           3,061
==============================  ======  =======

The scan paths take two fifths of the buffers, because a scan input sees a
flop's output directly, with no logic to delay it. Five buffers lie on no
timed hold path of the functional mode. Two (``hold5129`` and ``hold5130``)
sit between the ``axil_rst_n`` input and its synchronizers, whose path
carries only a maximum delay. The other three (``hold5808``, ``hold6456``
and ``hold6730``) sit on a chain of repair buffers and were not traced
further.

4. Not done
===========

Nothing was changed for this run, and no buffer was removed or resized. The
shift mode's hold paths were not classified separately. The SRAM timing
views are typical only, so the slacks on SRAM paths are estimates.
