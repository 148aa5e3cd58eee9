Runs
====

One row for each run that decided something. Figures at placement are at the slow corner
(SS, 0.63 V, 100 C) with ideal clocks, 25 ps uncertainty and 5% derates.

============================= ============= ======== ======== ======== ========= === ============
run                           stage reached WNS (ps) TNS (ns) hold     overflow  DRC cell area
============================= ============= ======== ======== ======== ========= === ============
trial-synthesis (partition)   synthesis     not run  not run  not run  not run   not 68,497 cells
trial-synthesis (top)         synthesis     not run  not run  not run  not run   not 43,343 cells
trial-placement (partition)   placement     -320     -41.4    not run  not run   not 10,021 um2
trial-placement (top)         placement     -382     -9.05    not run  not run   not 47,990 cells
top-rtl-timing (top)          placement     -64      -2.12    not run  not run   not 45,142 cells
weight-multiplier (partition) placement     +11.9    0        not run  not run   not 51,600 cells
top-slvt-recovery (top)       placement     -12.9    -0.07    not run  not run   not 44,110 cells
placement (partition)         placement     -30.6    -0.50    not run  not run   not 51,585 cells
placement (top)               placement     -9.1     -0.04    not run  not run   not 44,155 cells
first-route (partition)       GDS           -283     -37.0    pass     0         0   10,165 um2
route (partition)             GDS           +5.3     0        +1.9 FF  0         0   9,329 um2
top-clock-tree-trials (top)   global route  +0.6     0        -67 FF   2, then 0 not not read
partition-rework (partition)  GDS           +11.8    0        -2.3 FF  0         0   7,057 um2
partition-rework, names       GDS           +12.1    0        +12.6 FF 0         0   7,038 um2
route-top (top)               GDS           +7.2     0        -31.2 FF 0         0   6,486 um2
top-clock-balance (top)       global route  -6.4     -0.01    +15.0 FF not read  not 50,398 cells
partition-outline (partition) GDS           +8.6     0        +2.7 FF  0         0   7,229 um2
top-port-skew (top)           global route  +0.14    0        +15.0 FF 0         not not read
eco-subarray (partition ECO)  GDS           +3.8     0        +4.6 FF  not read  0   153 touched
top-outline (top)             GDS           -45.7    -0.17    -0.9 FF  0         0   6,757 um2
top-reroute (top)             GDS           -23.0    -0.04    +2.5 FF  0         0   6,764 um2
top-rebuild (top)             GDS           -1.2     -0.001   -0.8 FF  0         0   6,752 um2
top-route-repair, split tree  route         -37.8    not read -6.1 FF  0         0   not read
top-route-repair (top)        GDS           +10.0    0        +2.9 FF  0         1   6,770 um2
top-route-repair, second      GDS           +9.4     0        +4.5 FF  0         0   6,770 um2
eco-top, first trial          route         -53.6    not read +1.4 FF  not read  254 439 touched
eco-top, second trial         route         -21.0    not read +4.9 FF  not read  0   369 touched
eco-top, third trial          GDS           +4.4     0        +5.3 FF  not read  2   318 touched
eco-top, fourth trial         route         -22.3    not read +3.2 FF  not read  0   586 touched
eco-top, fifth trial          placement     not read not read not read not read  not not read
eco-top, sixth trial          GDS           +2.1     0        +4.2 FF  not read  1   481 touched
make-signoff, third start     GDS           -7.9     -0.013   +4.8     0         0   7,365 um2
  (partition)
partition, FF hold check      global route  +0.33    0        +15.0    0         not not read
  and slew rounds
make-signoff, third start     global route  +0.26    not read not read 0         not not read
  (top)
make-signoff, fourth start    GDS           -2.6     -0.003   +8.8     0         0   7,251 um2
  (partition)
make-signoff, fourth start,   GDS           +10.3    0        +12.4    0         0   7,252 um2
  route repair (partition)
make-signoff, fourth start    global route  +0.11    not read not read 0         not not read
  (top, views 0.03 ps apart)
make-signoff, fifth start     GDS           +9.9     0        +7.3     not read  0   37 touched
  (partition ECO)
make-signoff, fifth start     global route  +0.14    not read +15.0    0         not not read
  (top)
make-signoff, fifth start     GDS           -14.1    -0.028   -0.3     0         2   6,745 um2
  (top, route-repaired)
make-signoff, sixth start     GDS           +5.7     0        +4.5     0         0   6,747 um2
  (top, route-repaired again)
eco-top, seventh trial        route         not read not read not read not read  25  528 touched
make signoff (partition)      GDS           +7.9     0        +2.6 FF  0         0   7,229 um2
make signoff 2 (partition)    GDS           +8.3     0        +3.0 FF  0         0   7,229 um2
make signoff 2, partition ECO GDS           +3.4     0        +5.2 FF  not read  0   162 touched
make signoff 2 (top)          GDS           -49.2    -0.05    +3.6 FF  0         2   6,773 um2
make signoff 2, top ECO       route         -17.6    not read +3.9 FF  not read  0   701 touched
scan pins and strips (top)    global route  +0.5     0        not read 0         not not read
routed-slew, partition route  GDS           +10.5    not read +10.1 FF 0         0   not read
  repair
routed-slew, trial at 80 ps   route         +10.5    not read +10.1 FF 0         0   13 touched
  (partition)
routed-slew, rebuilt top      GDS           +9.3     0        -0.3 FF  0         0   6,747 um2
============================= ============= ======== ======== ======== ========= === ============

The routed rows are from ``signoff run`` on the final layout, where timing is extracted and
every corner is judged alone; their DRC column is the router's own count. The split-tree row
is the flow's own extraction of the routed top before its route repair, and the make signoff
row's setup the flow's own final report (its hold and area are from its sign-off run); the
rows of make signoff's second run, on 14 threads, are from its sign-off runs (the top's
overflow is its global route's, and its DRC the route repair's router count). The scan pins
and strips row is the flow's global route report of the top built at 1 thread with those
two changes (runs/make-signoff.rst). The third start's partition row is its signoff run's, with hold the worst over the
corners, and its area the cell area; the rerun with the FF hold check and the top of the
third start give their global route reports, the rerun's hold at the flow's 15 ps margin
(runs/make-signoff.rst). The fourth start's partition rows are its signoff runs', before
and after the partition's route repair, with hold the worst over the corners and the cell
area; its top row is the global route report of the top built on the first route repair's
views, which differ from the final ones by 0.03 ps on one input (runs/make-signoff.rst). The fifth start's partition ECO row and its route-repaired top row are their signoff
runs', with hold the worst over the corners and the router's count from signoff's routing
check; its top global route row is the flow's report, hold at the flow's 15 ps margin
(runs/make-signoff.rst). The sixth start's top row is its signoff run's, on the fifth
start's routed top repaired again with the edge guards, the slack-aware detours and the
threshold swaps. The routed-slew rows are the flow's own figures on its extraction, hold
at FF with the flow's margins: the partition's route repair in a rebuild from an empty
folder, and the slew rounds tried on it with the limit lowered to 80 ps, with the cells
that they added or sized (runs/routed-slew.rst). The rebuilt top's row is its signoff
run's, on the top built from an empty folder on that partition with the slew rounds, its
overflow the flow's global route and its DRC count the route repair's router count. The other ECO rows give
the ECO script's own figures, at 10 ps of hold uncertainty; the third trial's slack and hold
are also signoff's.

Records: ``trial-synthesis.rst``, ``trial-placement.rst``, ``top-rtl-timing.rst``,
``top-slvt-recovery.rst``, ``weight-multiplier.rst``, ``placement-both-levels.rst``,
``first-route-subarray.rst``, ``route-subarray.rst``, ``bench-starts-and-mutants.rst``,
``top-scan.rst``, ``top-clock-tree-trials.rst``, ``partition-rework.rst``,
``route-top.rst``, ``top-power-grid.rst``, ``top-clock-balance.rst``,
``partition-outline.rst``, ``top-port-skew.rst``, ``eco-subarray.rst``,
``top-outline.rst``, ``top-reroute.rst``, ``top-rebuild.rst``, ``top-route-repair.rst``,
``eco-top.rst``, ``make-signoff.rst`` and ``routed-slew.rst``. The bench and mutant figures are in the
README; they come from ``signoff run`` with ``--only lock,design,bench,mutants``.
