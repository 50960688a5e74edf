Runs
====

Each row is one run of the flow on the RTL of the working tree at the time of
the run, on the flow of the commit named. Slack is at the slow corner (SS) in
func mode with ideal clocks and estimated parasitics, hold at the fast corner
(FF). Overflow is that at the end of global placement. Area is the design area
of cells and macros, and cells are those from Yosys and, after the slash,
those placed with taps. DRC is the detailed router's own marker count; the
sign-off's deck results are in the runs' records.
Row cts_3 is a trial clock tree on the database of place_5, without timing
repair; its record gives insertion delay and skew (trials 1 and 2 ran on
scratch copies of earlier placements and have records only). Rows cts_tr_6
to cts_tr_8 are the clock stage alone on release_6's placed database
(runs/cts_trial_6.rst): trial 7 ran the clock script of 5fa7543, trials 6
and 8 a variant of it each, named in the record. Rows synth_1 to synth_6
ran the flow of the commit named with one change to synthesis each, and
place_18 is the chain release_8 of commit e0d4a8f, stopped in placement
(runs/start_util.rst); the WNS of a stopped placement is that of its last
repair round. Row grt_11 took synth_5 through the clock tree (the same
figures as cts_14) and global route; place_19 and cts_14 are the chain
release_9 of the area script (run as commit 6c0ffd1, landed as fc11ae7),
stopped in global route. Rows place_20 to grt_12 ran the stages of 51b908e
with scan flops that repair may size, the change that the next commit
lands (runs/scan_sizes.rst), on release_7's synthesis. Rows place_21 to
grt_13 are the trial of 2cd109b in the frozen outline of 163.512 x
245.160 um, on release 1.2's RTL, through global route
(runs/trial_constraints.rst). Rows place_22 to grt_14 are the chain
release_10 of 03c4848, the repaired RTL, stopped in detailed route
(runs/release_10.rst). Row place_23 is the placement of the egress
queues' release from registered done flags, in the same outline
(runs/egress_release.rst), and rows cts_18 and grt_15 took that placement
through the clock tree and global route (runs/grt_egress.rst). Rows place_24 to eco_9 are
the chain release_11 of 848492d (runs/release_11.rst). Rows cts_20 and
grt_17 took place_24's database through the clock stage of trial cts_tr_11, the state of the clock script just before bb57420, and
global route (runs/cts_trial_9.rst). Rows place_25 and cts_21 are the chain release_12 of
1aed8ec (runs/release_12.rst), stopped in global route. Rows from place_26 on
are the chain release_13 of a1a8b22 (runs/release_13.rst), whose ECO stage
and later stages ran on fc6e842. Row place_27 is the placement of the
synthesis that keeps the packer's response tags, run rtl_8
(runs/rtl_check.rst). Rows cts_tr_17, cts_tr_22 and cts_tr_23
are the whole clock stage on the placed database of b33e5d5: cts_tr_17 ran
b33e5d5's script, cts_tr_22 a variant of it with quadrant arms from 10 um
of gain and the split of a lone late branch point, and cts_tr_23 the split
alone, the script of 7be3c6f (runs/cts_trial_10.rst). Rows from place_28 on
are the chain release_14 of ccfd0df (runs/release_14.rst).

=========  ==========  =======  =================  ========  ========  =======  ========  ==========  ==========  ==================
run        date        commit   stage reached      WNS (ps)  TNS (ps)  hold     overflow  DRC         area (um2)  cells
=========  ==========  =======  =================  ========  ========  =======  ========  ==========  ==========  ==================
place_1    2026-12-20  5c655dc  global placement   not run   not run   not run  0.099     not routed  19,711      113,036
place_2a   2026-12-20  36e9ab4  4_1_global failed  not run   not run   not run  not kept  not routed  not run     114,503
place_2b   2026-12-20  36e9ab4  4_1_global failed  not run   not run   not run  not kept  not routed  not run     not kept
place_2    2026-12-20  36e9ab4  placement          -0.6      -0.6      +10.0    0.099     not routed  21,136      113,480 / 113,818
place_3    2026-12-20  36e9ab4  4_place failed     -0.8      -5        +10.0    not kept  not routed  21,447      115,390 / 116,024
place_4a   2026-12-20  57ccdf4  4_1_global failed  not run   not run   not run  not kept  not routed  not run     113,301
place_4    2026-12-20  57ccdf4  placement          -0.0      -0.0      +9.8     0.100     not routed  21,231      112,820 / 114,599
place_5    2026-12-20  ec23a94  placement          -2.7      -12.4     +9.9     0.099     not routed  21,343      113,610 / 115,450
place_6    2026-12-20  9a5f89c  placement          0.0       0.0       +10.0    0.100     not routed  21,424      112,753 / 115,634
place_7    2026-12-20  78e48ec  placement          0.0       0.0       +10.0    0.100     not routed  21,424      112,753 / 115,634
cts_3      2026-12-20  f23571a  trial tree         not run   not run   not run  not run   not routed  not kept    not kept
place_8    2026-12-20  6e74c7f  placement          -1.7      -10.0     +9.9     0.099     not routed  22,228      117,360 / 120,378
cts_4      2026-12-20  3b8e862  clock tree         +0.2      0.0       +4.3     not run   not routed  not kept    117,360 / not kept
grt_1      2026-12-20  6e74c7f  5_1_grt stopped    -13.4     -103.0    -99.9    1 gcell   not routed  not kept    not kept
grt_2      2026-12-20  4c09ae4  5_1_grt            +2.2      0.0       +7.1     3 gcells  not routed  24,228      117,360 / not kept
route_1    2026-12-20  cc13697  5_2_route stopped  not run   not run   not run  3 gcells  42 markers  not kept    not kept
place_9    2026-12-20  0be8a55  placement          -1.0      -8        +10.0    0.099     not routed  22,212      117,101 / 119,803
cts_5      2026-12-20  04053d7  clock tree         +0.1      0.0       +4.8     not run   not routed  not kept    117,101 / not kept
grt_3      2026-12-20  6278b91  5_1_grt            -21.6     -2,007    +7.5     1 gcell   not routed  24,183      117,101 / not kept
route_2    2026-12-21  6278b91  5_2_route          not run   not run   not run  1 gcell   0 markers   not kept    not kept
flow4      2026-12-21  2003f54  placement          -231.2    -83,214   +9.7     0.099     not routed  22,686      119,868 / 124,731
flow4a     2026-12-21  f1b9bbe  placement          -41.6     -2,429    +10.1    0.099     not routed  22,646      119,868 / 123,091
place_11   2026-12-21  321620f  placement          +29.7     0.0       +9.5     0.100     not routed  22,503      120,446 / 121,854
cts_7      2026-12-21  321620f  clock tree         +1.4      0.0       +4.2     not run   not routed  not kept    120,446 / not kept
grt_4      2026-12-21  321620f  5_1_grt            -8.9      -32       +10.0    1 gcell   not routed  24,891      120,446 / 130,011
route_3    2026-12-21  321620f  5_2_route          not run   not run   not run  1 gcell   0 markers   not kept    120,446 / 130,011
flow_f     2026-12-21  9bb3deb  placement          +28.9     0.0       +9.9     0.099     not routed  22,578      121,891 / 122,931
flow_f2    2026-12-21  8cdfe3f  placement          +14.6     0.0       +9.9     0.099     not routed  22,690      120,117 / 123,292
runtime_1  2026-12-21  0863b2b  5_1_grt            -8.9      -32       +10.0    1 gcell   not routed  24,894      120,446 / not kept
place_12   2026-12-21  5ffbfc5  placement          +29.5     0.0       +10.0    0.100     not routed  22,581      119,949 / 122,369
cts_8      2026-12-21  5ffbfc5  clock tree         -15.2     -124      +4.7     not run   not routed  not kept    119,949 / not kept
grt_5      2026-12-21  5ffbfc5  5_1_grt            -25.8     -445      +10.0    1 gcell   not routed  24,852      119,949 / not kept
route_4    2026-12-22  ed05e43  5_2_route          not run   not run   not run  1 gcell   0 markers   not kept    119,949 / not kept
eco_3      2026-12-22  0d8a654  5_3_eco            -16.5     not kept  -4.9     1 gcell   0 markers   not kept    119,949 / 130,141
eco_4      2026-12-22  af25695  5_3_eco            -0.4      not kept  -2.2     1 gcell   0 markers   not kept    119,949 / not kept
place_13   2026-12-22  6bc6e13  placement          +29.5     0.0       +10.0    0.100     not routed  22,581      119,949 / 122,369
cts_9      2026-12-22  6bc6e13  clock tree         -15.2     -124      +4.7     not run   not routed  not kept    119,949 / not kept
grt_6      2026-12-22  6bc6e13  5_1_grt            -25.8     -445      +18.0    1 gcell   not routed  26,094      119,949 / 147,096
route_5    2026-12-22  6bc6e13  5_2_route          not run   not run   not run  1 gcell   0 markers   not kept    119,949 / 147,096
eco_5      2026-12-22  6bc6e13  5_3_eco            +1.5      not kept  +1.8     1 gcell   0 markers   not kept    119,949 / 147,125
place_14   2026-12-22  c52fd6b  placement          +29.4     0.0       +10.0    0.100     not routed  22,777      119,949 / 125,215
cts_10     2026-12-22  c52fd6b  clock tree         -9.3      -55       +4.8     not run   not routed  not kept    119,949 / not kept
grt_7      2026-12-22  c52fd6b  5_1_grt            +14.6     0.0       +18.0    1 gcell   not routed  26,273      119,949 / 149,736
place_15   2026-12-22  c7f4642  placement          +29.4     0.0       +10.0    0.100     not routed  22,777      119,949 / 125,215
cts_11     2026-12-22  c7f4642  clock tree         -9.3      not kept  +4.8     not run   not routed  not kept    119,949 / not kept
grt_8      2026-12-22  c7f4642  5_1_grt            +14.6     0.0       +18.0    1 gcell   not routed  26,273      119,949 / 149,736
route_6    2026-12-22  c7f4642  5_2_route          not run   not run   not run  1 gcell   0 markers   not kept    119,949 / 149,736
eco_6      2026-12-22  c7f4642  5_3_eco            +3.8      not kept  +3.3     1 gcell   0 markers   not kept    119,949 / 149,765
place_16   2026-12-22  1e464df  placement          +29.4     0.0       +10.0    0.100     not routed  22,777      119,949 / 125,215
cts_12     2026-12-22  1e464df  clock tree         -9.3      -55       +4.8     not run   not routed  not kept    119,949 / not kept
grt_9      2026-12-22  1e464df  5_1_grt            +14.7     0.0       +18.0    2 gcells  not routed  26,313      119,949 / not kept
route_7    2026-12-23  1e464df  5_2_route          not run   not run   not run  2 gcells  0 markers   not kept    119,949 / not kept
eco_7      2026-12-23  1e464df  5_3_eco            +3.0      not kept  +8.1     2 gcells  0 markers   not kept    119,949 / 150,057
cts_tr_6   2026-12-23  5fa7543  trial tree         -25.2     -364      +4.9     not run   not routed  not kept    119,949 / not kept
cts_tr_7   2026-12-23  5fa7543  trial tree         -12.4     -80       +5.0     not run   not routed  not kept    119,949 / not kept
cts_tr_8   2026-12-23  5fa7543  trial tree         not run   not run   not run  not run   not routed  not kept    119,949 / not kept
place_17   2026-12-23  5fa7543  placement          +29.4     0.0       +10.0    0.100     not routed  22,777      119,949 / 125,215
cts_13     2026-12-23  5fa7543  clock tree         -12.4     -80       +5.0     not run   not routed  not kept    119,949 / not kept
grt_10     2026-12-23  5fa7543  5_1_grt            -1.7      -2        +18.0    1 gcell   not routed  26,298      119,949 / not kept
route_8    2026-12-23  5fa7543  5_2_route          not run   not run   not run  1 gcell   0 markers   not kept    119,949 / not kept
eco_8      2026-12-23  5fa7543  5_3_eco            +4.9      not kept  +2.2     1 gcell   0 markers   not kept    119,949 / 149,262
synth_1    2026-12-23  30a32b2  4_place stopped    not run   not run   not run  0.100     not routed  not kept    119,217 / not kept
synth_2    2026-12-23  30a32b2  4_place stopped    not run   not run   not run  0.100     not routed  not kept    112,824 / not kept
place_18   2026-12-23  e0d4a8f  4_place stopped    -280.4    not kept  not run  0.100     not routed  not kept    114,919 / not kept
synth_3    2026-12-23  e0d4a8f  4_place stopped    -130.0    not kept  not run  0.100     not routed  not kept    115,986 / not kept
synth_4    2026-12-23  e0d4a8f  floorplan          not run   not run   not run  not run   not routed  not kept    119,666 / not kept
synth_5    2026-12-23  30a32b2  placement          +13.5     0.0       +9.9     0.098     not routed  22,407      121,121 / 123,783
synth_6    2026-12-23  30a32b2  floorplan          not run   not run   not run  not run   not routed  not kept    130,849 / not kept
grt_11     2026-12-23  30a32b2  5_1_grt            -29.1     -360      +18.0    5 gcells  not routed  26,060      121,121 / not kept
place_19   2026-12-23  fc11ae7  placement          +13.5     0.0       +9.9     0.098     not routed  22,407      121,121 / 123,783
cts_14     2026-12-23  fc11ae7  clock tree         -10.9     -38       +4.1     not run   not routed  not kept    121,121 / not kept
place_20   2026-12-23  51b908e  placement          +29.9     0.0       +10.0    0.100     not routed  22,669      119,949 / 122,891
cts_15     2026-12-23  51b908e  clock tree         +27.7     0.0       +5.0     not run   not routed  not kept    119,949 / not kept
grt_12     2026-12-23  51b908e  5_1_grt            +15.5     0.0       +18.0    2 gcells  not routed  26,178      119,949 / not kept
place_21   2026-12-24  2cd109b  placement          +30.2     0.0       +9.9     0.099     not routed  22,636      119,959 / 122,781
cts_16     2026-12-24  2cd109b  clock tree         +29.3     0.0       +4.9     not run   not routed  not kept    119,959 / 125,265
grt_13     2026-12-24  2cd109b  5_1_grt            +13.5     0.0       +18.0    2 gcells  not routed  26,066      119,959 / not kept
place_22   2026-12-24  03c4848  placement          -69.4     -4,083    +9.7     0.099     not routed  24,602      132,229 / 135,199
cts_17     2026-12-24  03c4848  clock tree         -59.0     -5,234    +3.6     not run   not routed  not kept    132,229 / 141,411
grt_14     2026-12-24  03c4848  5_1_grt            -270.8    -998      -262.6   2 gcells  not routed  28,951      132,229 / 166,001
place_23   2026-12-24  87c26cf  placement          +29.7     0.0       +10.0    0.099     not routed  24,591      133,008 / 135,586
cts_18     2026-12-24  87c26cf  clock tree         +2.4      0.0       +1.3     not run   not routed  not kept    133,008 / 140,257
grt_15     2026-12-24  87c26cf  5_1_grt            -13.7     -14       +18.0    2 gcells  not routed  28,660      133,008 / not kept
place_24   2026-12-24  848492d  placement          +29.4     0.0       +10.0    0.100     not routed  24,482      132,143 / 134,416
cts_19     2026-12-24  848492d  clock tree         +30.1     0.0       +4.2     not run   not routed  not kept    132,143 / 139,091
grt_16     2026-12-24  848492d  5_1_grt            +15.3     0.0       +18.0    2 gcells  not routed  28,560      132,143 / not kept
route_9    2026-12-25  848492d  5_2_route          not run   not run   not run  2 gcells  0 markers   not kept    132,143 / not kept
eco_9      2026-12-25  848492d  5_3_eco            +3.1      not kept  +2.0     2 gcells  0 markers   not kept    132,143 / 162,747
cts_20     2026-12-25  bb57420  clock tree         +28.0     0.0       +4.6     not run   not routed  not kept    132,143 / not kept
grt_17     2026-12-25  bb57420  5_1_grt            +15.5     0.0       +18.0    1 gcell   not routed  28,496      132,143 / not kept
place_25   2026-12-25  1aed8ec  placement          +12.5     0.0       +10.0    0.100     not routed  25,551      137,794 / 140,479
cts_21     2026-12-25  1aed8ec  clock tree         +26.7     0.0       +4.2     not run   not routed  not kept    137,794 / not kept
place_26   2026-12-25  a1a8b22  placement          +29.3     0.0       +9.5     0.100     not routed  25,503      137,379 / 139,563
cts_22     2026-12-25  a1a8b22  clock tree         +24.4     0.0       +4.1     not run   not routed  not kept    137,379 / not kept
grt_18     2026-12-25  a1a8b22  5_1_grt            +15.0     0.0       +18.0    1 gcell   not routed  29,755      137,379 / not kept
route_10   2026-12-25  a1a8b22  5_2_route          not run   not run   not run  1 gcell   0 markers   not kept    137,379 / not kept
eco_10     2026-12-25  fc6e842  5_3_eco            +3.2      not kept  +2.0     1 gcell   0 markers   not kept    137,379 / 169,922
place_27   2026-12-26  7bba511  placement          +30.4     0.0       +10.1    0.099     not routed  25,601      138,104 / 140,908
cts_tr_17  2026-12-26  b33e5d5  clock tree         +16.6     0.0       +4.2     not run   not routed  not kept    137,379 / not kept
cts_tr_22  2026-12-26  b33e5d5  clock tree         +0.1      0.0       +3.9     not run   not routed  not kept    137,379 / not kept
cts_tr_23  2026-12-26  7be3c6f  clock tree         +15.0     0.0       +4.2     not run   not routed  not kept    137,379 / not kept
place_28   2026-12-26  ccfd0df  placement          +15.7     0.0       +9.6     0.098     not routed  25,674      139,676 / 141,590
cts_23     2026-12-26  ccfd0df  clock tree         -15.1     -132      -0.6     0.098     not routed  not kept    139,676 / 147,703
grt_19     2026-12-26  ccfd0df  5_1_grt            -8.9      -9        +18.0    4 gcells  not routed  29,926      139,676 / not kept
route_11   2026-12-26  ccfd0df  5_2_route          not run   not run   not run  4 gcells  0 markers   not kept    139,676 / not kept
eco_11     2026-12-26  ccfd0df  5_3_eco            +3.1      not kept  +2.0     4 gcells  0 markers   not kept    139,676 / 171,917
=========  ==========  =======  =================  ========  ========  =======  ========  ==========  ==========  ==================
