=========================================================
Runs eco_bench and eco_mut: the patched bench and mutants
=========================================================

The patched model, cases and bench of Release 1.4 (commits 1e339d4 to
3a10e90) were judged by the sign-off command's function checks under the
change's configurations, and Release 1.3's design was judged again beside
them for the mutant and coverage figures. These runs built no layout.

=================  ========================================  ================================
Run                Command                                   Result
=================  ========================================  ================================
eco_bench          ``--only lock,design,bench``, 1.15 GHz    PASS, twelve runs
eco_bench_1g2      ``--only design,bench``, 1.2 GHz          PASS
eco_mut            ``--only mutants,coverage``, 1.15 GHz     PASS: 29/30, 20/20 control
base_mut           the same on ``platte_agu.toml``           PASS: 29/30, 20/20 control
eco_mut_seed2      ``--seed 2``, patched design              28/30, 20/20 control
base_mut_seed2     ``--seed 2``, Release 1.3's design        28/30, 20/20 control
=================  ========================================  ================================

Coverage rose from 740 to 743 lines (all reached) and from 221 of 222 to
224 of 225 branches. The branch not reached is line 22 of ``reset_sync.sv``
in both. Mutant 26 (the register bridge's ``access_valid`` without reset)
survives in both draws of the first seed. The second seed's survivors are in
``descriptor_queue.sv`` line 134 and ``step_walker.sv`` line 63, in both
designs, in logic that the change leaves alone. The one mutant drawn in the
new logic, ``window_disable`` stuck at 1 in the tag reset, is caught by
``packed_layers``.

The ``registers`` run goes on with the ``window_control`` case
(``+then=window_control``) and takes 27,765 cycles. The 3x3 layer with the
bit set gives ``conv3x3_c8_window_off_per_64`` at 64.00, the same as with
the bit clear, at both grades. The runs' folders were kept under the build
folder of a working copy and are not committed. Section 9 of the
verification plan gives the tests and the figures.
