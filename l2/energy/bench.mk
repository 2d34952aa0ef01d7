# ------------------------------------------------------------------
# bench.mk : clear-error testbench runs of release L2 1.1
# ------------------------------------------------------------------

include eco/clear_error/bench.mk
