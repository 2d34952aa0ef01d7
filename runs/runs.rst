.. ----------------------------------------------------------------------------
.. runs.rst : table of layout runs
.. ----------------------------------------------------------------------------

======
 Runs
======

Each row is one run of the flow that decided something. Slacks are at the
slow corner (SS, 0.63 V, 100 C) with 5% derates and the specification's
uncertainty. Area is the standard-cell area plus the macros.

=== ========== =================== =========== ========== ======== ========= ====== ========== ==========================
Run Commit     Stage reached       WNS (ps)    TNS (ps)   Hold     Overflow  DRC    Area um2   Record
=== ========== =================== =========== ========== ======== ========= ====== ========== ==========================
01  803119a    synthesis, 4 lanes  -325.5 est  -312,817   n/a      n/a       n/a    14,283     01_trial_synthesis.rst
01  021a0aa    synthesis, 2 lanes  -91.4 est   -5,489     n/a      n/a       n/a    12,311     01_trial_synthesis.rst
--  62a8c9b    placement, 4 lanes  -31.1       -31.1      n/a      0         n/a    15,597     none (superseded)
02  021a0aa    floorplan stopped   n/a         n/a        n/a      n/a       n/a    n/a        02_first_placement.rst
02  abb865b    placement, rows     -28.1       -113.3     n/a      n/a       n/a    13,501     02_first_placement.rst
02  48d9d48    placement, 2 lanes  -3.2        -3.2       n/a      0 (trial) n/a    13,501     02_first_placement.rst
03  5665a91    clock tree          n/a         n/a        n/a      n/a       n/a    n/a        03_idle_power.rst
03  1b698d3    clock tree (copy)   +9.2        n/a        +14.0    n/a       n/a    n/a        03_idle_power.rst
04  4f30b8b    routed, GDS         +31.9       0          +12.2    0         0      14,144     04_first_route.rst
05  7a00bb2    full sign-off       +23.0       0          +12.2    0         0      14,174     05_first_signoff.rst
06  53661e0    recorded sign-off   +23.0       0          +12.2    0         0      14,174     06_recorded_signoff.rst
07  39ac080    synthesis, 4 lanes  +19 est     n/a        n/a      n/a       n/a    14,562     07_four_lane_synthesis.rst
08  39ac080    placement, 4 lanes  -8.6        -18.8      n/a      0 (trial) n/a    15,942     08_four_lane_floorplan.rst
09  39ac080    global route        +4.6        0          +15.0    0         n/a    16,320     09_hold_buffers.rst
10  39ac080    routed, GDS, views  +23.6       0          +13.5    0         0      16,320     10_four_lane_route.rst
11  5af2edf    full sign-off       +23.6       0          +4.5     0         0      16,198     11_four_lane_signoff.rst
12  2963532    release sign-off    +23.6       0          +4.5     0         0      16,198     12_release.rst
13  7e6bb43    sign-off, fanout 32 +31.1       0          +12.5    0         0      16,190     13_release_1_0_1.rst
14  293b45c    release sign-off    +31.1       0          +12.5    0         0      16,190     14_release_1_0_1_signoff.rst
15  293b45c    record of run 14    n/a         n/a        n/a      n/a       n/a    16,190     15_power_area_record.rst
16  65e2410    routed, 4 threads   +15.2       0          +9.2     0         0      n/a        16_power_area_recovery.rst
17  d5f4ae2    release sign-off    +21.5       0          +8.4     0         0      15,325     17_release_1_1_signoff.rst
18  d5f4ae2    record at 952.4 ps  -68.0       -23,990    n/a      n/a       n/a    15,325     18_speed_grade_record.rst
19  61726a0    builds for 1.2      +32.2       0          +9.1     0         0      15,614     19_speed_grade_changes.rst
20  9626948    release sign-off    +32.2       0          +9.1     0         0      15,614     20_release_1_2_signoff.rst
21  15ea800    metal change, 3     +33.4       0          +9.1     0         0      15,614     21_clear_error_eco.rst
22  91923db    release sign-off    +33.4       0          +9.1     0         0      15,614     22_release_1_3_signoff.rst
23  5926d57    L2 placement        -66.7       -277.5     n/a      n/a       n/a    13,304     23_two_lane_first_pass.rst
23  4db8a1d    L2 sign-off         +18.1       0          +8.0     0         0      13,542     23_two_lane_first_pass.rst
24  2a76bbd    L2 bands, trial A   -12.9       -17.8      n/a      n/a       n/a    13,311     24_two_lane_release.rst
24  2a76bbd    L2 bands, trial B   -37.9       -141.6     n/a      n/a       n/a    13,321     24_two_lane_release.rst
24  e29770b    L2 placement        -13.4       -57.9      n/a      n/a       n/a    13,311     24_two_lane_release.rst
24  b993e6b    L2 release sign-off +31.3       0          +7.2     0         0      13,643     24_two_lane_release.rst
25  8b26fde    L2 1.1, trial       +22.6       0          +11.8    0         0      13,643     25_l2_energy_release.rst
25  5da85d9    L2 1.1 sign-off     +22.6       0          +11.8    0         0      13,643     25_l2_energy_release.rst
26  3d6cfa9    1.4 sign-off        +13.6       0          +6.6     0         0      15,692     26_latency_mend.rst
26  3d6cfa9    L2 1.2 sign-off     +19.9       0          +11.4    0         0      13,539     26_latency_mend.rst
=== ========== =================== =========== ========== ======== ========= ====== ========== ==========================
