=========================================
Run route_2: routed with clear pins
=========================================

The same netlist was placed again with the pin keep-outs and routed
(``make place``, then ``Makefile.route`` through ``final``, ``gds`` and
``views``, commit 8a6e21c). Six threads were used throughout; a second
run gave the same figures bit for bit.

=============  ========  ====  =====  ==============================  ==========  ==========
Stage          WNS (ps)  TNS   Hold   Overflow                        Violations  Area (um2)
=============  ========  ====  =====  ==============================  ==========  ==========
cts            +19.3     0     +10.0  -                               -           24,592
global_route   +15.2     0     +10.3  0 (20 edges over adjusted cap)  -           24,681
route          +24.1     0     +8.5   0                               0           24,681
eco            +24.1     0     +8.5   0                               0           24,681
=============  ========  ====  =====  ==============================  ==========  ==========

Hold is the worst of SS and FF in both modes. The final netlist holds
47,223 standard cells without fill and taps (2,623 hold buffers and 528
clock cells), 8.8% of them SLVT. The project's skew script measured
36.4 ps at SS and 31.5 ps at FF among the registers and SRAM clock pins,
with insertion delays of 238 and 143 ps, and every SRAM clock 7 to 22 ps
ahead of the register mean.

Two causes were found on the way. ``bist_data`` and ``bist_active`` reached
the 1,536 SRAM write-data inputs through a chain of 31 buffers; the clock
tree stage now rebuilds buffer trees deeper than 8 (493 buffers here). And
estimates from wire values alone had put routed skew at 88 ps; with the
extraction rules behind the estimates it fell to about 36 ps.

Not checked in this run: the whole sign-off, which followed as run
signoff_1.
