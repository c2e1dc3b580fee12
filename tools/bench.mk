# ----------------------------------------------------------------------------
# bench.mk  Four-state testbench runs in Poppy
# ----------------------------------------------------------------------------

FOUR_STATE_RUN = poppy sim --threads 1 --build-threads 3 -f tb/files.f --top tb --seed 1

# One bench run on a file list that the caller gives with -f, for the bench
# checks that must be seen to fail (tb/checks.mk)
BENCH_CHECK_RUN = poppy sim --threads 1 --build-threads 3 --top tb --seed 1
