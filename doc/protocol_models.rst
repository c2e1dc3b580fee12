=====================================
Conflict unit protocol models
=====================================

The conflict unit decides, in one cycle, which lane requests of a step each
activation bank serves, and it keeps the window tags that later hits depend
on. Its grant, tag and fill rules were model-checked before the unit's RTL
was written, with two Murphi models run by Rumur. Both are small on purpose:
two lanes, two banks, two lines per bank and a window depth of 1 or 2, the
smallest size at which two lanes collide on a bank, on a line and on a
window way.

1 Rules under check
===================

The models implement the following rules and nothing else.

* A lane request is a bank and a line, or masked (zero, no read).
* In the grant cycle every pending lane looks up the tags of its bank. The
  lowest pending lane of a bank picks the bank's one source: its hit way if
  it hits, otherwise a read of its line. Every other pending lane that needs
  the same line is served by that source. The rest are held, and the step is
  held until all its lanes are served. Held lanes look the tags up again in
  every cycle.
* The hold is registered. The walker stops one cycle late, and the skid
  register takes the step issued in the cycle of the hold.
* A read enters its tag at grant, in the way named by the bank's FIFO
  pointer. Its data reach the way with the bank read register, at the end of
  cycle 3. A hit selects its way in cycle 4. There is no register between the
  read register and the source select.
* A fill beat takes its banks in the grant cycle ahead of all lanes, clears
  every tag of a line it writes, and writes the SRAM through the bank input.
* A vector leaves when all its lanes have arrived, in step order.

2 Running
=========

``make model`` builds and runs every configuration in section 6 and every
seeded bug in section 7, one after another with two threads each. The target
is defined in ``models/model.mk``, which the top-level Makefile includes. It
installs nothing: it needs ``rumur`` (Debian package rumur) and a C compiler,
and compiles the generated verifiers with ``-O2 -mcx16``. Each run is limited
to 300 s (``MODEL_LIMIT``). A run fails on any error, on a time-out, and, for
a seeded bug, when the expected error is not reported. Logs, generated
sources and verifiers are written to ``build/model``.

3 Message model
===============

``models/conflict_messages.m`` treats the lanes, the conflict unit, each bank,
each window and the fill port as processes. Every process acts on its own,
so the model covers any delay between them. The table below lists the
messages.

============  ======================  ==========================================
Message       From, to                Contents
============  ======================  ==========================================
fill beat     fill port, conflict     bank, line
              unit
read          conflict unit, bank     line, window way, lanes, step
hit           conflict unit, bank     window way, lanes, step
fill write    conflict unit, bank     line
way write     bank, window            way, line data
way read      bank, window            way, lanes, step
data          bank or window, lane    line data, step
============  ======================  ==========================================

The bank and window channels are in order and hold two messages each, which
stands for the fixed depth of the bank pipeline. Lanes take their data in
any order across banks, since each lane keeps one assembly slot per step in
flight. A message that its receiver does not expect is an error: data for a
lane that is not waiting, a second data message for one lane and step, a
line for a masked lane, or a way read of a way that no way write has filled.

4 Pipeline model
================

``models/conflict_pipeline.m`` advances the whole datapath by one clock cycle
per rule. In each cycle the walker may issue any step or none, and a fill
beat may arrive. The registers of the model are listed in the table below.

==================  =====  ================================================
Register            Cycle  Contents
==================  =====  ================================================
request, skid       0      step: per lane pending, masked, bank, line
hold                0      step held in the last cycle
tags, FIFO pointer  1      per bank and way: valid, line
grant register      1      per bank: idle, read (line, way), hit (way),
                           fill (line); per lane: served, bank select
bank read register  3      line read in the last cycle
window ways         3      line data per bank and way
read stage          3      the grant register of two cycles earlier
lane assembly       5      per lane: arrived, step
==================  =====  ================================================

Stages are evaluated from the port back to the requests, so every register
takes the value of the stage before it as it was at the clock edge. Two
fixed delays are merged. The bank input cycle delays reads, hits and fill
writes alike, so the SRAM works directly from the grant register. A read
then lands one cycle after its grant and a hit selects its way two cycles
after its grant, which keeps the one-cycle margin of the design between the
two. The crossbar register is merged with the source select, because
nothing after the source select can stall. ``-DBANK_INPUT_STAGE`` restores
the bank input register, at a cost given in section 8.

5 Properties
============

Each lane carries a checker flag that is set when a fill of its line is
granted between the issue of its step and the delivery of its data. The
properties in the table below are checked in every reachable state.

==========================  =================================================
Property                    Check
==========================  =================================================
Data                        A lane receives its own bank and line. The data
                            equal the line's value at the step's issue unless
                            the lane's fill flag is set, in which case the old
                            or the new value is accepted. A masked lane
                            receives zero.
Merge                       Every lane served with a bank's source asked for
                            that source's line.
Order                       Vectors leave in step order. Each lane arrives
                            once per step and a lane assembly register is
                            never overwritten.
Window                      No line is held in two ways of one bank. A hit
                            never reads a way whose data have not landed.
Skid                        The walker never issues into a full skid register.
Progress                    A bank with a pending lane grants a source unless
                            a fill beat takes it, and a step is held for at
                            most one cycle (lanes less one) beyond the cycles
                            taken by fill beats.
Drain                       When the block is idle, every issued step has
                            left and no lane is waiting.
Deadlock                    Every state has a successor that differs from it
                            (Rumur's stuttering check).
==========================  =================================================

With a finite number of fill beats, the progress bounds imply that every
held step completes and that no cycle exists in which every pending lane
waits forever. Rumur's own liveness check (a reachable state where the
property holds, from every state) was tried first and ran past the time
limit in its second pass, so the bounds replace it.

6 Results
=========

The runs and their results on this machine are given in the table below.
The sizes are fixed in ``models/model.mk``. Credits are the steps that may
be in flight at once in the message model. The pipeline model has no credit
limit, since its walker may issue in every cycle that the hold allows.

====================  =====  =====  =======  ==========  ===========  ==========
Run                   Depth  Fills  Credits  States      Rules fired  Time
====================  =====  =====  =======  ==========  ===========  ==========
``pipeline_depth1``   1      1      -        598,442     15,144,896   91-105 s
``pipeline_depth2``   2      0      -        789,360     17,507,360   118-142 s
``messages_depth1``   1      1      2        3,985,396   13,717,694   30-38 s
``messages_depth2``   2      1      2        10,008,502  31,347,584   105-122 s
``messages_fills``    2      2      1        880,943     2,605,246    9 s
====================  =====  =====  =======  ==========  ===========  ==========

Every run reported no error. The state counts are exact and repeat from run
to run. The times are the range of three full runs and depend on the load of
the machine. The whole target, seeded bugs included, takes about 8 minutes.

7 Findings
==========

No run found a fault in the rules of section 1. The seeded bugs below show
which of those rules the result depends on: each breaks one rule and is
reported by the models.

The table below lists the seeded bugs. Each is built with the define given,
and ``make model`` fails unless one of the errors shown is reported. With two
threads the search order varies, so the error found first and the states
explored before it differ from run to run, from a few hundred to about two
million.

============================  ==================  ==================================
Define, model                 Rule broken         Error reported
============================  ==================  ==================================
``RELOOKUP_BUG``, pipeline    held lanes look     source holds another line
                              the tags up again
``WIRE_STAGE_BUG``, pipeline  no register         source holds another line
                              between read
                              register and
                              source select
``NO_HOLD_BUG``, pipeline     walker stops on     walker issued while the skid
                              the hold register   register was full
``RELOOKUP_BUG``, messages    held lanes look     lane received another line
                              the tags up again
``HIT_BYPASS_BUG``, messages  a hit travels       window read of a way never
                              through its bank    written, or lane received another
                                                  line
============================  ==================  ==================================

The first two traces are kept as directed tests, since they are the
shortest sequences that reach the hazards:

* ``tests/cases/protocol/stale_hit_depth1.rst``, a held lane whose hit way is
  replaced by a lower lane's read at depth 1,
* ``tests/cases/protocol/replaced_way_hit.rst``, a hit granted one cycle
  before the read that replaces its way.

The hit bypass shows that the window is safe only because a hit and a read of one
bank pass through one in-order path. A hit sent to the window on a shorter
path overtakes the way write of the read before it.

8 Decisions taken in the models
===============================

The rules leave the following points open. The models take them as stated,
and the RTL must do the same.

* A masked lane is served in the first grant cycle of its step and travels
  to the assembly register as zero with the served lanes.
* The hold register holds 1 after a cycle in which the step in the request
  register was not completed. The walker issues only while it is 0. A step
  issued while the request register is held goes to the skid register, and
  the skid register empties into the request register in the cycle the held
  step completes.
* Tag writes of reads and tag clears of fill beats take effect at the clock
  edge after all lookups of that cycle. A fill beat does not move the FIFO
  pointer, and a cleared way is refilled when the pointer reaches it.
* A hit on a tag whose data have not yet landed is allowed. The data land
  before the hit's source select.
* The value a lane must receive is the line's value when its step enters the
  request or skid register. A fill beat counts from its grant cycle. The
  path from the fill port to the grant is not modelled.
* A fill beat takes one of the two banks, standing for four of the eight.

9 What the models leave out
===========================

The models do not cover the following.

* Eight lanes, eight banks and 256 lines per bank, and a window depth of 3.
* The bank input register in the pipeline model. With
  ``-DBANK_INPUT_STAGE`` the depth-1 run without fills had not finished after
  2,850,000 states and 200 s.
* Fill beats at window depth 2 in the pipeline model, whose run with one
  beat passed the time limit. At depth 2 fills are covered by the message
  model only, and two beats only with one step in flight.
* More than one fill beat per run in the pipeline model and the depth-1
  message model. The first beat writes line 0 of bank 0, which loses no case
  because banks and lines are symmetric in both models.
* Credits, the descriptor queue, the walker's addresses, the filter path,
  the BIST and resets.
