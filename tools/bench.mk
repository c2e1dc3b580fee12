# ----------------------------------------------------------------------------
# bench.mk  Four-state testbench runs in Poppy
# ----------------------------------------------------------------------------

FOUR_STATE_RUN = poppy sim --threads 1 --build-threads 3 -f tb/files.f --top tb --seed 1
