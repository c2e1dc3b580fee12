=================================================
Run route_9: the first layouts with spare cells
=================================================

The spare plan of the specification (section "Spare cells"), in its first
form with six spare clock gates, was laid out on the Release 1.2 flow in
three runs of ``make views``. The last of them is the layout of commit
49b4066. The first two ran from the working tree before that commit, whose
scripts differed only in the two fixes below. Run route_11 later replaced the
spare gates, so this is not the released layout.

The first run placed the 61 groups and six spare clock gates, stitched the
122 spare flops into the chains and built the tree through the gates without
trouble (22 tree cells under the gates). Its routed ECO then started from
-124.9 ps of setup and -183.4 ps of hold and added 7,150 cells. The worst
hold paths were port inputs whose budget counted from a clock latency of 0:

::

   0.00    0.00   clock network delay (propagated)
  15.05   15.05 v input external delay
 ...
 242.85  242.85   clock network delay (propagated)
        -183.41   slack (VIOLATED)

The SDC's port budgets count from the register nearest the mean arrival,
picked over every scene of the session. The layout tool's timer carries the
spare gates' tied enable and the held ``scan_en`` through the gate, so in
``func`` the spare flops have no clock, while in ``shift`` they do. A spare
flop could thus win the pick on its ``shift`` arrivals alone and give ``func``
a reference with no latency. Constraints with that pick are now read with
the spare gates' enables open, and the flow's own register mean leaves the
spare flops out. The sign-off times one mode at a time and clocks the spare
flops through the gate in both.

The second run, with that fix, closed at +23.7 ps of setup at SS in ``func``
at 833.333 ps on the flow's extraction, short of the release's +25 ps. The
worst path ran from the descriptor queue into the step walker's slot values,
launched 22 ps after its capture clock, as in Release 1.2. The routed ECO
repaired setup only below 0 ps. It now repairs setup to 28 ps, 3 ps over the
target, and its hold repair may not take a path below that. The third run
reached +31.4 ps.

=================================  ==============  ==============  ==============
Figure (flow's own extraction)     First run       Second run      Third run
=================================  ==============  ==============  ==============
Setup before the ECO, SS           -124.9 ps       +23.7 ps        +23.7 ps
Hold before the ECO                -183.4 ps       +3.9 ps         +3.9 ps
Cells added by the ECO             7,150           237             583
Setup, final, SS, 833.333 ps       -126.7 ps       +23.7 ps        +31.4 ps
Hold, final                        +15.0 ps        +15.1 ps        +15.1 ps
Design area (macros, taps)         25,249 um2      24,742 um2      24,778 um2
=================================  ==============  ==============  ==============

The third run's figures against Release 1.2 (run route_8) follow. Skew and
correlation are the flow's skew script and ``make tree-study`` on the
sign-off's parasitics of that layout (a ``--only`` sign-off run of the
1.2 GHz configuration on a copy). Setup and hold are that run's.

=================================  ==================  ==================
Figure                             route_8             route_9
=================================  ==================  ==================
Spare cells                        none                888: 61 groups of
                                                       14, 6 gates and
                                                       ties, 22 tree cells
Spare area                         -                   112.44 um2 (1.45%)
Worst distance to a group          -                   18.55 um (limit 20)
Design cells, spares apart         47,389              47,256
Standard-cell area, spares apart   7,731.5 um2         7,736.5 um2
Chains                             16 of 727-728       16 of 734-735
Setup, SS, 833.333 ps (sign-off)   +29.9 ps            +31.7 ps
Hold, FF / SS (sign-off)           +15.0 / +19.2 ps    +15.1 / +26.4 ps
Register skew, SS / FF             24.1 / 27.5 ps      24.0 / 29.5 ps
With SRAM pins, SS / FF            24.1 / 34.2 ps      24.0 / 35.1 ps
SRAM pins from mean, SS            -4.3 to -1.8 ps     -5.6 to -2.1 ps
Correlation, SS / FF               6.2 / 5.8 ps        5.2 / 6.0 ps
Hold cells (tree / route / ECO)    1,544 / 57 / 453    1,365 / 18 / 237
Hold cells, all                    2,054, 149.9 um2    1,620, 118.1 um2
SLVT share                         2.9%                3.4%
=================================  ==================  ==================

The hold cells by class are 1,245 on port paths, 321 on scan hops, 53
between flops and one at a synchronizer. The study's hold columns time the
final database on estimated wires, so its worst slack with the cells (0.8 ps
on a scan hop at FF in ``shift``) is not a sign-off figure. The sign-off run
read +15.1 ps there.

The sign-off's netlist comparison then left 18 spare flops undecided, each
one whose output feeds a design flop's scan input. Run route_10 tried to
avoid that in the layout. The same ``--only`` run also failed the constraint
check, which decided against the spare gates (run route_11):

::

   FAIL  constrained  17 of 19 items passed, 1589 s
     fail endpoints/func: 21 endpoints are unconstrained:
       g_act_bank[0].u_bank.g_way[2].line[49]$_DFF_P_/SI, ...
     fail endpoints/shift: 21 endpoints are unconstrained: ...

A ``--only power`` run of the 1.15 GHz configuration on a copy of this layout
read 62.029 mW of virus power, and ``make clock-power`` on it a clock group of
4.641 mW, 14 uW over Release 1.1's 4.627 mW. The six gates, their ties and
the 22 tree cells under them drew 2.8 uW in all, since the gated nets stay
still. The rest of the rise over Release 1.2 (4.583 mW) came with the new
tree. DRC, LVS and IR were not run on these layouts.
