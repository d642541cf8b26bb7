Runs
====

One row per run that decided something. WNS and TNS are setup at the slow
corner, hold is at the fast corner, all in ns. Overflow is global-route
overflow, DRC is the detailed router's count, area is standard-cell area in
um2.

======== ============ ============== ====== ====== ====== ======== ===== ========= =============================
Run      Level        Stage reached  WNS    TNS    Hold   Overflow DRC   Area      Record
======== ============ ============== ====== ====== ====== ======== ===== ========= =============================
r01a     mpla_chan    placement      -0.02  -0.16  -1.96  -        -     178,054   r01_chan_first_placement
r01b     mpla_chan    placement      +0.22  0.00   -0.55  -        -     187,776   r01_chan_first_placement
r02      mpla_top     synthesis      -      -      -      -        -     825,083   r02_top_first_synthesis
r02b     mpla_top     synthesis      -      -      -      -        -     708,220   r02_top_first_synthesis
r03      mpla_chan    route          +1.45  0.00   +0.15  0        0     -         flow reports of commit f58ff4c
r04a     mpla_top     global route   -4.28  -      -      10,427   -     -         r04_top_placement (upright)
r04      mpla_top     global route   -0.18  -23.19 -0.38  0        -     711,092   r04_top_placement
r05      mpla_chan    sign-off       +1.37  0.00   +0.06  0        0     265,254   r05_chan_signoff
r06      mpla_top     sign-off       -1.57  -9.10  -0.04  0        0     827,646   r06_top_first_full_pass
r07a     mpla_top     sign-off       -0.30  -0.98  +0.00  0        0     817,841   r07_top_channels_eco (routed)
r07      mpla_top     sign-off       -0.06  -0.16  +0.00  0        0     817,710   r07_top_channels_eco (ECO)
r08      mpla_top     sign-off       +0.02  0.00   +0.01  0        0     816,631   r08_top_eco_clock_trim (SIGNOFF PASS)
r09c     mpla_chan    sign-off       +1.37  0.00   +0.06  0        0     265,254   r09_clean_signoff (SIGNOFF PASS)
r09      mpla_top     sign-off       +0.05  0.00   +0.07  0        0     817,550   r09_clean_signoff (SIGNOFF PASS)
r10a     mpla_chan    sign-off       +1.37  0.00   +0.05  0        0     247,666   r10a_chan_area_variants (timing only)
r10      mpla_top     route, flat    +0.10  0.00   +0.05  0        0     -         r10_top_partition_clock_pins
r11      mpla_top     route, flat    -0.33  -0.50  +0.05  0        0     816,671   r11_top_plan_allowances
r12      mpla_top     ECO, flat      +0.07  0.00   +0.06  0        0     -         r12_top_routed_clock_correction
r13c     mpla_chan    sign-off       +1.37  0.00   +0.05  0        0     247,666   r13_clean_signoff_attempts (SIGNOFF PASS)
r13      mpla_top     ECO (stopped)  +0.03  0.00   +0.06  0        0     -         r13_clean_signoff_attempts
r14c     mpla_chan    sign-off       +1.37  0.00   +0.05  0        0     247,666   r14_clean_signoff (SIGNOFF PASS, release)
r14      mpla_top     sign-off       +0.07  0.00   +0.07  0        0     820,738   r14_clean_signoff (SIGNOFF FAIL, electrical)
r15c     mpla_chan    sign-off       +1.37  0.00   +0.05  0        0     247,666   r15_r16_clean_signoff (SIGNOFF PASS)
r15      mpla_top     sign-off       +0.05  0.00   +0.05  0        0     817,010   r15_r16_clean_signoff (SIGNOFF FAIL, scratch clock)
r16c     mpla_chan    sign-off       +1.37  0.00   +0.05  0        0     247,666   r15_r16_clean_signoff (SIGNOFF PASS)
r16      mpla_top     sign-off       +0.08  0.00   +0.05  0        0     816,850   r15_r16_clean_signoff (SIGNOFF PASS)
r16rc    mpla_chan    release        +1.37  0.00   +0.05  0        0     247,666   r15_r16_clean_signoff (SIGNOFF PASS, 30)
r16r     mpla_top     release        +0.08  0.00   +0.05  0        0     816,852   r15_r16_clean_signoff (SIGNOFF PASS, 31)
r17      mpla_top     sign-off       +0.01  0.00   +0.07  0        0     814,736   r17_repeatable_placement (SIGNOFF PASS, flat skew 0.521)
r17b     mpla_top     sign-off       +0.03  0.00   +0.05  0        0     814,696   r17_repeatable_placement (SIGNOFF PASS, flat skew 0.507)
r18c     mpla_chan    sign-off       +1.37  0.00   +0.05  0        0     247,666   r18_clean_signoff (SIGNOFF PASS)
r18      mpla_top     sign-off       +0.01  0.00   +0.06  0        0     814,733   r18_clean_signoff (SIGNOFF PASS, flat skew 0.477)
r18rc    mpla_chan    release        +1.37  0.00   +0.05  0        0     247,666   r18_clean_signoff (SIGNOFF PASS, 30)
r18r     mpla_top     release        +0.01  0.00   +0.06  0        0     814,733   r18_clean_signoff (SIGNOFF PASS, 31)
r19c     mpla_chan    sign-off       +1.23  0.00   -0.02  0        0     -         r19_r22_crossing_repair (SIGNOFF FAIL, output hold)
r20c     mpla_chan    sign-off       +1.07  0.00   +0.05  0        0     246,466   r19_r22_crossing_repair (SIGNOFF PASS)
r20      mpla_top     sign-off (cut) -0.02  -0.02  -      0        0     -         r19_r22_crossing_repair (flat timing FAIL)
r22c     mpla_chan    sign-off       +1.07  0.00   +0.05  0        0     246,466   r19_r22_crossing_repair (SIGNOFF PASS)
r22      mpla_top     sign-off       +0.05  0.00   +0.06  0        0     823,291   r19_r22_crossing_repair (SIGNOFF PASS, flat skew 0.477)
r22rc    mpla_chan    release        +1.07  0.00   +0.05  0        0     246,466   r19_r22_crossing_repair (SIGNOFF PASS, 30)
r22r     mpla_top     release        +0.05  0.00   +0.06  0        0     823,291   r19_r22_crossing_repair (SIGNOFF PASS, 31)
======== ============ ============== ====== ====== ====== ======== ===== ========= =============================

The r10, r11, r12 and r13 (top) figures are the flow's own after its ECO
stage, as the runs were judged by flat timing alone; r10a is the best variant of the partition's
area runs, timed by sign-off's ``--only timing``. The r02 area includes the two top SRAMs (129,200 um2). The r04 WNS is that of the
worst clock (the sample bus on ``ch*_clk`` with ideal clocks), and its TNS is
the sum over all clocks. ``core_clk`` alone is at -0.043 ns. The r04 hold is
an estimate before the clock tree. The r05 figures are sign-off's, from the run that
ended ``SIGNOFF PASS``. The r03 figures are the
flow's own reports after routing; sign-off's extraction has not been run on
that database yet.

The r19c hold is sign-off's output hold at the fast corner; its area was
not kept. The r20 (top) WNS and TNS are flat timing's
(``make check-flat-timing``) at the slow corner; its sign-off was cut off
with its machine before ``drc``, ``levels`` and ``record`` ended, and every
check that had ended, ``slack`` among them, passed.
