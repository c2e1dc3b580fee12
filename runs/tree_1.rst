==========================================================
Run tree_1: clock tree and hold cells of Release 1.1
==========================================================

The layout of Release 1.1 (commit e807f72, run route_4) was read before
anything was changed. ``make tree-study`` timed the tree stage's database
on the placement estimate and the final database on the parasitics of
the 1.2 GHz sign-off run of that layout (run signoff_1g2_2), and wrote
the tables below with ``flow/tree_study.tcl`` and ``flow/tree_study.py``.
The hold cells were then taken out of the final database, and the hold
slack of every endpoint behind them was timed with and without them on
the placement estimate. ``make clock-power`` read the power by group
from the same sign-off runs. Arrivals are midway between the early and
late edge, as in the port budgets, so that the 5% derates cancel.

1 Clock tree by level
=====================

The table gives the cells of ``core_clk``'s network from the root buffer
down, the sum of their nets' lengths, and their output arrivals on the
estimate and on the extraction.

=====  =====  =========================================  =====  =============  =======  =======  =========  ==========  ============  ==========  ============
Level  Cells  Most used                                  Gates  Behind a gate  Fan-out  HPWL um  Routed um  SS est. ps  SS routed ps  FF est. ps  FF routed ps
=====  =====  =========================================  =====  =============  =======  =======  =========  ==========  ============  ==========  ============
1      1      1 BUFx12f_L                                0      0              2        129      130        45-45       44-44         23-23       23-23
2      2      1 BUFx4f_L, 1 BUFx12f_L                    0      0              13       355      411        98-125      89-119        57-57       53-55
3      13     4 BUFx6f_R, 4 BUFx12f_L, 3 BUFx4f_R        0      0              59       898      1127       143-228     123-237       83-131      72-122
4      52     15 BUFx6f_L, 11 BUFx12f_L, 6 ICGx2_L       21     21             141      1121     1213       174-241     156-229       100-133     93-137
5      136    36 BUFx4f_L, 28 BUFx12f_L, 20 BUFx6f_L     52     105            796      4506     5066       204-267     183-257       119-150     107-142
6      540    230 BUFx6f_L, 131 BUFx4f_L, 104 BUFx12f_L  75     497            11328    10055    16995      236-301     221-289       138-167     128-153
=====  =====  =========================================  =====  =============  =======  =======  =========  ==========  ============  ==========  ============

The registers fall into two halves under the two level-2 cells. The
table gives each half's registers, gated and free, as offsets from the
register mean on the extraction.

=================  ======  =========  =============================  =============================
Level-2 cell       Branch  Registers  SS offset min / mean / max ps  FF offset min / mean / max ps
=================  ======  =========  =============================  =============================
clkbuf_1_0_0_clk   free    279        33.4 / 37.8 / 41.6             3.8 / 8.5 / 11.0
clkbuf_1_0_0_clk   gated   2742       24.9 / 33.6 / 44.5             2.2 / 6.9 / 12.5
clkbuf_1_1__f_clk  free    275        -14.6 / -8.3 / 1.6             -5.4 / 1.1 / 4.3
clkbuf_1_1__f_clk  gated   8288       -25.7 / -12.1 / -0.1           -19.6 / -2.6 / 12.8
=================  ======  =========  =============================  =============================

The skew is the offset between the halves, not within them: the south
half under ``clkbuf_1_0_0_clk`` spreads over 20 ps and the north half over
28 ps at SS, but the south half stands 46 ps later. Gated and free
branches of one half agree within 5 ps, so the balance of the gated
branches is not the cause.

The branch under ``clkbuf_1_0_0_clk`` is listed below. The tree builder
sized the BUFx4f for two loads and 94 um of wire. The SRAM clock
buffers were hung on taps after the tree was built, each on the tap
whose arrival suited it, and seven of them took this net, which then ran
from x = 17 um to x = 254 um along the macro row's south edge (290 um
routed, on M4 and M5 with the tree's wide rule). The four others took the
north trunk ``clkbuf_1_1__f_clk`` and added a 95 um run south to it.

=====================  ========  =======  =============  =======  =========  =======  =========  =======  =========
Cell                   Master    Fan-out  Place um       HPWL um  Routed um  SS est.  SS routed  FF est.  FF routed
=====================  ========  =======  =============  =======  =========  =======  =========  =======  =========
clkbuf_1_0_0_clk       BUFx4f_L  9        123.44, 16.07  260.77   289.92     124.63   118.71     57.10    54.85
clkbuf_2_0__f_clk      BUFx6f_L  5        166.16, 13.63  94.39    94.93      197.28   185.17     99.83    94.01
clkbuf_2_1__f_clk      BUFx6f_L  5        85.00, 26.59   91.26    93.95      195.87   185.58     98.42    93.28
sram_clock_buffer9726  BUFx4f_R  1        62.10, 37.12   3.63     3.6        213.67   234.26     131.32   114.43
sram_clock_buffer9732  BUFx6f_R  1        197.91, 37.12  4.02     4.11       223.45   227.57     117.96   117.29
sram_clock_buffer9733  BUFx6f_R  1        209.36, 37.12  3.74     4.06       225.10   229.13     119.73   118.88
sram_clock_buffer9734  BUFx4f_R  1        17.17, 36.85   4.11     4.12       219.06   237.40     113.46   117.59
sram_clock_buffer9735  BUFx4f_R  1        28.51, 36.85   3.72     4.03       218.89   237.22     113.31   117.33
sram_clock_buffer9736  BUFx6f_R  1        242.68, 36.85  3.92     3.99       227.75   232.16     122.52   122.12
sram_clock_buffer9737  BUFx6f_R  1        254.50, 36.85  4.01     4.35       227.99   232.16     122.78   122.13
=====================  ========  =======  =============  =======  =========  =======  =========  =======  =========

The 48 ps between the tree builder's estimate for the latest register
(243 ps) and the routed arrival (291 ps) comes from these loads, not from
the wire values. The tree builder reported 225.3 to 243.3 ps before the
SRAM buffers were hung. The register mean at SS was 225.0 ps right
after the tree and 260.1 ps in the tree stage's final database, a shift
of 35 ps that the south half took most of.
Routed, the estimate and the extraction of the same database agree:

- the largest change of a register's offset from the mean, between the
  tree stage's estimate and the sign-off extraction, is 14.6 ps at SS
  (``g_act_bank[5].u_bank.g_way[1].line[125]``, -1.6 ps on the estimate,
  -16.2 ps extracted) and 8.9 ps at FF;
- the latest register on the estimate,
  ``u_register_file.access_rdata[24]``, is +43.2 ps from the mean there
  and +37.9 ps extracted; the latest extracted,
  ``u_conflict_unit.g_tag[5].g_way[0].tag_line[3]``, is +44.5 ps (+41.7 ps
  on the estimate).

2 Skew and clock power
======================

The project's skew script, on the sign-off parasitics, measures the
figures below. Its port register skew at SS equals the sign-off's
``port_skew`` of 40.7 ps.

=========  ======  ================  =================  =====================  ==================
Corner     Mean    Register skew     With SRAM pins     SRAM pins from mean    Port register skew
=========  ======  ================  =================  =====================  ==================
SS         246.9   70.2 ps           71.7 ps            -27.2 to -5.1 ps       40.7 ps
FF         142.4   32.3 ps           36.8 ps            -24.1 to -1.0 ps       10.0 ps
=========  ======  ================  =================  =====================  ==================

The clock group of the timer's power report holds the clock network's
cells: tree buffers, clock gates and the SRAM clock buffers. The
flip-flops' clock pins count in the sequential group and the SRAMs' in
the macro group, so neither is in the figure. Under the virus activity
of the sign-off runs it is 4.627 mW at 1.15 GHz (of 60.37 mW without the
SRAMs' added 0.19 mW each) and 4.811 mW at 1.2 GHz.

3 Hold cells
============

Hold repair names its cells ``hold<N>``. Each was followed to the
endpoints it delays and classed by the first one. Cells whose path
starts at an input port are counted as ports whatever they end on. The
stage is the first route stage's DEF that holds the cell.

============  ====  ============  ====  ====  ========
Class         Tree  Global route  ECO   All   Area um2
============  ====  ============  ====  ====  ========
flop_to_flop  247   308           376   931   69.9
ports         1456  143           55    1654  157.0
scan_shift    1152  1334          1753  4239  313.3
sram_input    0     2             0     2     0.1
synchronizer  2     1             0     3     0.3
all           2857  1788          2184  6829  540.7
============  ====  ============  ====  ====  ========

The endpoints behind these cells are listed below with their worst hold
slack over both modes and corners once every hold cell is taken out.

============  =========  ================  =================  =====================  =========  =============  =============================
Class         Endpoints  Worst without ps  Median without ps  Under 14.1 ps without  Port nets  Worst with ps  Cells per endpoint: endpoints
============  =========  ================  =================  =====================  =========  =============  =============================
flop_to_flop  822        -43.9             16.9               175                    -          20.3           1:726 2:19 3:37 4:14
ports         8546       -74.7             100.0              650                    657        14.2           1:149 2:123 3:296 4:89 5:3
scan_shift    3645       -61.1             12.0               2624                   -          15.4           1:3103 2:482 3:36 4:16
sram_input    2          23.3              40.6               0                      -          33.9           1:2
synchronizer  1          -20.7             -20.7              1                      -          28.4           3:1
============  =========  ================  =================  =====================  =========  =============  =============================

Three causes stand out.

- Repair of ends that met the margin. The repairs pad ends that meet
  their margin narrowly. On global routes 197 ends missed and 1,777 cells
  went in; in the ECO 129 missed and 2,184 went in. Of the 3,645 scan
  endpoints with a cell, 1,021 keep 14.1 ps or more without any.
- Scan hops between leaves. Of the 11,568 scan hops, the 4,674 between
  flops of one leaf keep a median 24.7 ps of hold at FF without a cell,
  and only 10 of them have one, because the timer takes the derates off
  their shared clock path. The 6,894 hops between leaves lose that
  credit and carry nearly all of the 4,239 scan cells. The chains were stitched
  by place before the tree was built.
- Port paths. An input's minimum delay counts from the reference
  register near the mean, and the timer gives no credit for the clock
  path that this register shares with the capture register. The 5%
  derates on about 225 ps of insertion then cost about 22 ps at SS and
  13 ps at FF, on top of the capture register's own offset. The
  ``desc_data`` bits took three BUFx2 each, and two leave 14.2 ps at FF.
  The tree stage inserted 1,249 BUFx4 on these paths, 40% larger than a
  BUFx2.

The hops between the two halves are a fourth, smaller cause: 388
flop-to-flop and 370 scan cells sit on paths from one half to the other.

The fewest cells that each class allows at 14.1 ps in both modes, on
this placement:

- sram_input: none. Both endpoints keep 23.3 ps without a cell, with the
  SRAM clocks 5 to 27 ps ahead of the mean. The two cells came from the
  repair on global routes.
- synchronizer: two BUFx2 for the 20.7 ps that the one endpoint lacks.
- flop_to_flop: one cell at each of the 175 endpoints under 14.1 ps, the
  hops between halves included; fewer once the halves agree.
- scan_shift: with chains ordered leaf by leaf, only the hops from one
  leaf to the next lack the shared path, about 1,700 for 16 chains over
  some 550 leaves. At this layout's share of misses among hops between
  leaves (38%), that is about 650 cells.
- ports: one or two BUFx2 on each of the 657 port nets with an endpoint
  under 14.1 ps, about 1,000, and fewer with less insertion delay.

4 Decisions
===========

The next layout takes every cause that this record found:

- the SRAM clocks get a branch of their own from the root net, so the
  register tree's trunk carries no SRAM load;
- scan chains are ordered again after the tree, leaf by leaf, keeping
  each chain's flops, ends, lockup latch and synchronizer pairs;
- hold repair inserts the smallest buffer, mends only the ends under its
  margin, and the routed ECO repairs to the top's 14.1 ps with a guard.

The root and trunk drives, a non-default rule and the wire values were
left as they are: the estimate and the extraction agreed within 14.6 ps
per register even with the SRAM load, and the tree builder's own skew
before the SRAM buffers was 17.9 ps. Runs route_5 to route_7 take the
changes one at a time, and run route_8 makes the SRAM branch lighter.
