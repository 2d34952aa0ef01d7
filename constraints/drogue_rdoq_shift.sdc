# ------------------------------------------------------------------
# drogue_rdoq_shift.sdc : scan shift mode, 100 MHz
# ------------------------------------------------------------------

# Every port has 4.0 ns of the period outside the block.
set period_ps        10000
set west_ps          4000
set east_ps          4000
set north_ps         4000
set scan_ps          4000
set scan_en_value    1
set test_mode_value  1
set reset_is_async   0

source constraints/drogue_rdoq.sdc
