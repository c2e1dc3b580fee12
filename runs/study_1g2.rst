====================================================
Run study_1g2: Release 1.0 timed at 833.333 ps
====================================================

The layout of Release 1.0 (commit 209154b, run signoff_3) was timed at the
1.2 GHz grade's period before anything was changed. Two timings were
read. The sign-off command ran the grade's configuration with ``--only
timing`` on that layout (folder ``build/signoff_r10_1g2``), and
``flow/timing_study.tcl`` timed the same database with the flow's routed
parasitics at SS in ``func`` and wrote every path under 0 ps, which
``flow/timing_study.py`` grouped.

=================================  ===============  ==================
Figure at SS, mode func            Sign-off         Flow's timer
=================================  ===============  ==================
WNS (ps)                           -14.8            -15.0
TNS (ps)                           -98.4            -103.8
Failing endpoints                  17 of 25,063     18
Output setup, worst (ps)           +101.4           -
=================================  ===============  ==================

The sign-off's line::

    fail setup/func/SS: -0.01478 ns (at least 0), u_descriptor_queue.port[89]$_DFF_P_/QN
         to u_descriptor_queue.row_lines[10]$_DFF_P_/D; 17 of 25063 endpoints miss, by 0.09844 ns in all

Every other timing item of the grade passed on that layout: hold at SS, TT
and FF in both modes (+13.5 ps at FF), the port budgets and the shift mode.

Failing endpoints
=================

The table below groups the 18 endpoints by unit and by cause.

==================================  =========  ==========  ===========
Group                               Endpoints  Worst (ps)  Sum (ps)
==================================  =========  ==========  ===========
End unit step walker                13         -14.2       -72.1
End unit descriptor queue           3          -15.0       -27.9
End unit conflict unit              1          -3.5        -3.5
End unit filter path                1          -0.3        -0.3
Cause clock skew                    15         -14.2       -75.9
Cause skew and a hold cell          3          -15.0       -27.9
Cause logic depth, wire, SRAM,      0          -           -
port budget
==================================  =========  ==========  ===========

Every failing path launches from a register behind a clock gate whose
branch arrives late and is captured behind a gate whose branch arrives
early. The 15 step walker paths run from ``slot_place`` to ``slot_value``.
From the tree cell that both branches share, the branch to the
``slot_place`` gate (``ICGx3``) takes 61.4 ps to its next tree cell, a
``BUFx4f`` 53 um away, against 42.1 ps on the branch to the ``slot_value``
gate. The ``slot_place`` registers are clocked at 279.5 ps with the late
derate, the ``slot_value`` registers at 220.8 ps with the early one. The register mean is 225 ps, so the launch stands 55 ps after
it. After 15.0 ps of common-path credit the launch-capture difference
costs 43.7 ps, about 34 ps of it real skew and the rest derate. The data
paths are 19 to 28 cells and 660 to 700 ps, mostly full adders, and would
meet 833.333 ps with the two branches balanced.

The three descriptor queue paths run from ``port[89]`` (port gate, 248.3 ps)
to ``row_lines`` and ``span_lines`` (decode gate, 215.8 ps). The first cell
after the launch register is ``hold11280``, a ``BUFx4`` of 46 ps added by
the hold repair after the clock tree. It serves a short path from the same
register, and the repair was free to put it there because setup at
869.565 ps had slack to give. The one conflict unit path (-3.5 ps) starts
behind a lane's request gate and is captured on an ungated branch 54.6 ps
earlier, and the filter path one (-0.3 ps) lies within the branch of one
gate. No failing path ends at or starts from an SRAM or a port.

Decision
========

The first layout at the grade changes the flow only:

* Synthesis, placement, the clock tree, global route and the ECO read the
  grade's constraints, so that the repairs after the tree and on global
  routes see the 36 ps that the period loses.
* Hold repair after the tree and on global routes keeps the setup margin,
  so that no hold cell lands on a path that needs the time.

The gated branches' skew stays as the tree builds it. If the first layout
still misses, the next attempt is to bring the gated branches of the step
walker and the descriptor queue onto the register mean at the tree stage.
An RTL change is held back, because no path has a cause in logic depth
alone.

Result
======

That layout was built in run route_4, which met setup at 833.333 ps with
+24.6 ps in the flow's timing. The same gated branches still lead the
worst paths there (launch 302.0 ps, capture 259.7 ps), but the repair at
the grade's period sized the data paths to make up for them.
