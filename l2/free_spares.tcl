# ------------------------------------------------------------------
# free_spares.tcl : derivative with spare flip-flops on clk
# ------------------------------------------------------------------

# Comparison build for the idle power of the spare flip-flops only; the
# derivative itself hangs them on their units' root gates.
source l2/settings.tcl
set SPARE_FLOP_GATES {}
