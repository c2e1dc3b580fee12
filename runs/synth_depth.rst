================================================
Run synth_depth: window depth at first synthesis
================================================

The whole design was synthesized at the slow corner (SS, 0.63 V, 100 C)
with every register kept, at each window depth the specification allows
(``tools/synth.tcl`` on ``rtl/files.f``, commit 7a8a3b7, with the top's
``WINDOW_DEPTH`` default changed in a scratch copy for depths 1 and 2).

==============  =======  ==========  ===============  ==========
Window depth    Cells    Flip-flops  Cell area (um2)  SLVT share
==============  =======  ==========  ===============  ==========
1               32,217   9,411       5,067.3          3.5%
2               34,687   10,507      5,513.3          3.3%
3               37,704   11,635      6,071.8          3.7%
==============  =======  ==========  ===============  ==========

The plan asked for the depth nearest 50,000 cells. No depth reaches it,
because the crossbar's multiplexers and the window ways map to few cells
per bit, so depth 3 was built (commit df9baf1) and the planned size was
corrected in the specification. The outline was frozen from the depth-3
cell area: 270.864 x 169.290 um at 49.99% starting utilization.
