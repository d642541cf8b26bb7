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
======== ============ ============== ====== ====== ====== ======== ===== ========= =============================

The r02 area includes the two top SRAMs (129,200 um2). The r03 figures are the
flow's own reports after routing; sign-off's extraction has not been run on
that database yet.
