Runs
====

One row for each run that decided something. WNS, TNS and hold are the
functional mode's worst figures at SS (setup) and over all corners (hold), as
the run's own report gave them. Overflow is the global router's, and DRC
counts the router's and the sign-off deck's violations, stock markers aside.
Area is the placed cell area.

==== ======== ============================== =================== ========= ========= ======== ======== ===== ============ ==========================
Run  Level    Stage reached                  Commit              WNS (ps)  TNS (ns)  Hold     Overflow DRC   Area (um2)   Record
==== ======== ============================== =================== ========= ========= ======== ======== ===== ============ ==========================
1    tile     synthesis, K = 6, 9, 11        4164336             -85       n/a       n/a      n/a      n/a   1,384-2,602  ``trial_synthesis.rst``
2    tile     placement, K = 9               8dd42d4             -1.3      n/a       +2.0     n/a      n/a   2,411        ``trial_synthesis.rst``
3    tile     sign-off, FAIL                 f6a1f4d             -147      -5.9      +3.0     0        0     3,030        ``tile_signoff_1.rst``
4    tile     sign-off, FAIL                 3b9494e             +1.8      0         -16.7    0        0     3,012        ``tile_signoff_2.rst``
5    tile     sign-off, PASS                 3b9494e             +1.8      0         +3.3     0        0     3,012        ``tile_signoff_3.rst``
6    tile     sign-off, PASS                 027e204             +1.8      0         +3.3     0        0     3,012        ``tile_signoff_3.rst``
7    top      sign-off, FAIL                 e5ca32c             +92.9     0         +9.9     0        16518 1,489        ``top_signoff_1.rst``
8    top      sign-off, FAIL                 698d2af             +92.9     0         +9.6     0        539   1,489        ``top_signoff_2.rst``
9    tile     sign-off, PASS                 e72b440             +1.0      0         +3.5     0        0     3,014        ``tile_signoff_4.rst``
10   top      sign-off, FAIL                 db3e97f             +90.8     0         +8.1     0        0     1,507        ``top_signoff_3.rst``
11   top      GDS, partial sign-off, FAIL    15287bb             +54.6     0         +4.2     0        n/a   1,525        ``top_scan_chain.rst``
12a  top      GDS, register tree aim 12      22a6989             +46.7     0         +10.5    0        n/a   1,515        ``top_scan_chain.rst``
12b  top      GDS, register tree aim 0       22a6989             +73.9     0         +10.3    0        n/a   1,470        ``top_scan_chain.rst``
13   tile     make signoff, PASS             22a6989             +1.0      0         +3.5     0        0     3,014        ``make_signoff_1.rst``
14   top      make signoff, PASS             22a6989             +74.5     0         +10.1    0        0     1,470        ``make_signoff_1.rst``
15   both     make signoff, PASS             e74d800             as 13, 14 0         as 13,14 0        0     as 13, 14    ``make_signoff_2.rst``
16   tile     sign-off, PASS, 5:1 outline    78ac03b             +3.2      0         +2.3     0        0     3,020        ``outline_5to1.rst``
17   top      sign-off, FAIL (ir, record)    78ac03b             +88.6     0         +9.9     0        0     1,426        ``outline_5to1.rst``
18   top      grid and ir only, PASS         c797723             n/a       n/a       n/a      0        n/a   1,426        ``outline_5to1.rst``
19   both     make signoff --record, PASS    a72aa7e             as 16, 17 0         as 16,17 0        0     as 16, 17    ``make_signoff_3.rst``
20   both     sign-off --release, PASS       a72aa7e             as 16, 17 0         as 16,17 0        0     as 16, 17    ``make_signoff_3.rst``
21a  tile     power only, 1.0 rebuilt        3de1f11             n/a       n/a       n/a      n/a      n/a   3,020        ``power_1_1.rst``
21b  tile     slack and power, FAIL          working tree        +1.9      n/a       -0.8     n/a      n/a   n/a          ``power_1_1.rst``
21c  tile     slack and power, FAIL          working tree        -0.02     n/a       -1.06    n/a      n/a   3,011        ``power_1_1.rst``
21d  tile     slack and power, PASS          working tree        +0.58     0         +3.5     n/a      n/a   3,022        ``power_1_1.rst``
21e  tile     sign-off, PASS but record      9b7807a             +2.5      0         +1.7     0        0     2,989        ``power_1_1.rst``
21f  top      slack, electrical, clocks      working tree        +95.9     0         +9.9     n/a      n/a   n/a          ``power_1_1.rst``
21g  top      ten checks, PASS               3325d36             +73.7     0         +10.0    0        n/a   1,461        ``power_1_1.rst``
22   both     make signoff --record, FAIL    6cff77c             as 23     0         as 23    0        0     as 23        ``power_1_1.rst``
23   both     make signoff --record, PASS    7f3e912             +2.5/+74  0         +1.7/+10 0        0     2,989/1,461  ``power_1_1.rst``
24   both     sign-off --release, PASS       d37cf0e             as 23     0         as 23    0        0     as 23        ``power_1_1.rst``
25   ECO top  sign-off, FAIL                 48686eb             +73.2     0         -1.8     0        0     1,492        ``eco_1_2.rst``
25a  ECO top  all but four checks, PASS      working tree        +73.2     0         +10.0    0        n/a   1,493        ``eco_1_2.rst``
26   both     make signoff --record, PASS    edde3a6             +2.5/+73  0         +1.7/+10 0        0     2,989/1,493  ``eco_1_2.rst``
27   both     sign-off --release, PASS       06280ac             as 26     0         as 26    0        0     as 26        ``eco_1_2.rst``
28a  tile     1.2's routed tile at 833.33 ps 06280ac             -44.9     -4.9      n/a      n/a      n/a   2,989        ``speed_2_0.rst``
28b  both     tile GDS, top tree, baseline   working tree        +2.1      0         +3.7     0        0     3,091        ``speed_2_0.rst``
29   tile     slack, power, own checks       working tree        +2.4      0         +1.7     0        0     3,039        ``speed_2_0.rst``
30   both     make signoff --record, PASS    d4ea4d2             +2.4/+50  0         +2.7/+9  0        0     3,015/1,458  ``speed_2_0.rst``
31   both     sign-off --release, PASS       cc4c324             as 30     0         as 30    0        0     as 30        ``speed_2_0.rst``
32a  both     spares, nine sign-off checks   working tree        +2.0/+16  0         +1.6/+6  0        3     3,067/1,483  ``release_2_1.rst``
32b  top      no spares, slack check         working tree        +10.8     0         +10.1    0        3     1,458        ``release_2_1.rst``
32c  top      grid keep-outs, route          working tree        0 (flow)  0         +8.7     0        0     1,451        ``release_2_1.rst``
33   both     make signoff --record, PASS    d3c6c40             +2.0/+44  0         +1.6/+10 0        0     3,067/1,479  ``release_2_1.rst``
34   both     sign-off --release, PASS       9f998f3             as 33     0         as 33    0        0     as 33        ``release_2_1.rst``
35   ECO top  sign-off, FAIL                 working tree        +43.9     0         +10.1    0        0     1,479        ``eco_2_2.rst``
35a  ECO top  frozen only, PASS              working tree        n/a       n/a       n/a      n/a      n/a   n/a          ``eco_2_2.rst``
36   all      make signoff, ECO FAIL         346ecd4             +2.0/+44  0         +1.6/+10 0        0     3,067/1,479  ``eco_2_2.rst``
37   all      make signoff --record, PASS    3490ac9             +2.0/+44  0         +1.6/+10 0        0     3,067/1,479  ``eco_2_2.rst``
38   all      sign-off --release, PASS       e826997             as 37     0         as 37    0        0     as 37        ``eco_2_2.rst``
39   top      sign-off, FAIL (levels,record) working tree        +52.0     0         +10.1    0        0     1,478        ``respin_2_3.rst``
40   both     make signoff --record, PASS    a57cf0e             +2.0/+44  0         +1.6/+10 0        0     3,067/1,477  ``respin_2_3.rst``
41   both     sign-off --release, PASS       b33db5b             as 40     0         as 40    0        0     as 40        ``respin_2_3.rst``
42   c512     sign-off, FAIL (power, ir)     a03bcd2             +32.1     0         +1.6     0        0     1,776        ``derivative_3_0.rst``
43   c512     sign-off, FAIL (power, ir)     629e107             +48.5     0         +10.0    0        n/a   1,726        ``derivative_3_0.rst``
44   all      make signoff, c512 FAIL        8a945b0             +2.0/+44  0         +1.6/+10 0        0     3,067/1,477  ``derivative_3_0.rst``
44b  c512     sign-off --record, PASS        388e064             +48.5     0         +10.0    0        0     1,726        ``derivative_3_0.rst``
45   all      sign-off --release, PASS       a0eb69f             as 44/44b 0         as 44    0        0     as 44/44b    ``derivative_3_0.rst``
46   all      make signoff --record, PASS    2bb09a3             as 44/44b 0         as 44    0        0     as 44/44b    ``derivative_3_0.rst``
47a  tile s7  sign-off, FAIL (record)        d233490             +1.6      0         +4.4     0        0     3,061        ``outline_3_1.rst``
47b  top s7   sign-off, FAIL (electrical)    d233490             +38.7     0         +8.9     0        0     1,562        ``outline_3_1.rst``
48   all five make signoff --record, PASS    cbd29cd             +1.6/+39  0         +4.4/+9  0        0     3,061/1,567  ``outline_3_1.rst``
49   all five sign-off --release, PASS       fe68a9f             as 48     0         as 48    0        0     as 48        ``outline_3_1.rst``
50a  top      function checks                19090a1             n/a       n/a       n/a      n/a      n/a   n/a          ``bench_3_1.rst``
50b  top      function checks                544f720             n/a       n/a       n/a      n/a      n/a   n/a          ``bench_3_1.rst``
50c  top      function checks                bdeb145             n/a       n/a       n/a      n/a      n/a   n/a          ``bench_3_1.rst``
50d  tile     mutants                        544f720             n/a       n/a       n/a      n/a      n/a   n/a          ``bench_3_1.rst``
50e  tile     mutants, release 2.1           9f998f3             n/a       n/a       n/a      n/a      n/a   n/a          ``bench_3_1.rst``
50f  tile     mutants, scratch config        bdeb145             n/a       n/a       n/a      n/a      n/a   n/a          ``bench_3_1.rst``
51   all five make signoff --record, PASS    bdeb145             as 48     0         as 48    0        0     as 48        ``bench_3_1.rst``
51b  c512     sign-off --record, PASS        2564772             +48.5     0         +10.0    0        0     1,726        ``bench_3_1.rst``
52   tops     sign-off --release, PASS       3a01cc5             as 51     0         as 51    0        0     as 51        ``bench_3_1.rst``
53   all five make signoff --record, PASS    1c50a77             as 48     0         as 48    0        0     as 48        ``irq_status.rst``
54   tops     function groups, PASS          32ccb4c             n/a       n/a       n/a      n/a      n/a   n/a          ``irq_status.rst``
==== ======== ============================== =================== ========= ========= ======== ======== ===== ============ ==========================

Runs 3, 4, 7 and 8 were made from the working tree of the commit named, with
the layout changes that the next commit then carried; their records say what
differed. Run 6 repeated the tile's sign-off after the reset synchroniser
changed, with the same figures. In run 7 the DRC count is the deck's V6
spacing markers; in run 8 it is the router's markers against the uncut tile
abstract.

A partial run of the equivalence and RTL checks on the top at commit
cebc6aa (the ``[[inserted]]`` entry cut to ports) left both
OPEN: every item passed but ``macros``, where 16 of 5,850 macro inputs, tile
0's scan inputs, differ from the RTL. Run 11 gave the top's ``clk``
flip-flops a chain of their own and ran only some checks, and its electrical
check failed; in run 12 the WNS and hold are the flow's own figures before
and after its ECO stage, and 12a was the working tree with the register
tree's aim set back to 12 ps, 12b the commit as it stands, each at 7
threads. Runs 13 and 14 are one ``make signoff`` run from a clean checkout,
which recorded both levels' figures in ``signoff.csv``. Run 15 repeated it
at a later commit, with the same layouts, and compared its figures with those
records.

Runs 21a to 21g are the development runs of release 1.1, each a ``signoff run
--only`` on a folder of its own. 21b, 21c, 21d and 21f were made from working
trees whose changes the commits after them carried with the same settings,
and 21e's layout is the one that 9b7807a builds. Run 22 signed off
both levels and failed only the own scan check's planted-fault test, whose
pattern named release 1.0's chain length; run 23 is the same build after that
fix, and run 24 the release runs on run 23's build.

Runs 25 to 27 are release 1.2's, whose top is the ECO on run 23's routed top
(``dpd_top_eco``); in row 26 the second figures are the ECO top's. Run 25a
was the working tree of 602c686 with the bench patch before its two reset
runs shared one, and left out the mutants, drc, lvs and levels checks. The
ECO's incremental global routes stored no congestion marker. Its detailed
routes left the three M5 spacing markers at the die edge that release 1.1's
route has too. The sign-off deck does not report them, and the DRC column
leaves them out, as in runs 23 and 24.

Runs 28a to 31 are release 2.0's, at 833.33 ps, and run 31 the release runs on
run 30's build. Run 28a timed release 1.2's
routed tile in OpenSTA at the new period; its TNS covers the register paths
only. Run 28b was the flow as it stood on the working tree of 1062a28, whose
floorplan stopped on the starting utilisation; with that limit raised in a
scratch copy the tile went to GDS, with the sign-off command's slack check
(WNS and hold are its figures), and the top to its clock tree with no setup
miss. Run 29 was the working tree of dd791d7, with the figures of the sign-off
command's slack check. In rows 28b and 29 the area is the flow's own report
after its ECO stage. ``runs/signoff.csv`` holds run 30's figures of
``dpd_tile`` and ``dpd_top``; its ``dpd_top_eco`` rows are run 26's, from
release 1.2's configuration, which release 2.0 no longer has.

Runs 32a to 33 are release 2.1's. Run 32a put the spare stage and the new
memory wrappers through both flows from a working tree (the spare stage as
23c4b5c commits it, without the grid keep-outs), with the sign-off command's
equiv, rtl, structure, crossings, placement, clocks, constrained, electrical
and slack checks; its DRC column counts the router's three M5 markers. Run
32b was the same top built once without its spares, with the slack check
alone. Run 32c was the top's route with the grid's keep-outs beside the code
pins (042ddbf) and without spares; its WNS is the router's own. Run 33 is
``make signoff --record`` from a clean clone of d3c6c40, and
``runs/signoff.csv`` holds its ``dpd_tile`` and ``dpd_top`` figures. Run 34
is the release runs on run 33's build in the same clone, at 9f998f3, after
``make handoff`` and ``make handoff-check``.

Runs 35 to 38 are release 2.2's. Run 35 was the whole sign-off of
``dpd_top_eco`` on a copy of run 33's build with the change made from a working
tree, before the bench tests existed, and run 35a its frozen check alone with
the corrected layer list. Run 36 is ``make signoff`` from a clean clone of
346ecd4, without ``--record``, whose ECO sign-off lacked the patched copy.
Run 37 is ``make signoff --record`` from a clean clone of 3490ac9;
``runs/signoff.csv`` holds its ``dpd_tile``, ``dpd_top`` and ``dpd_top_eco``
figures, and in rows 36 to 38 the second figure of a pair is the changed
top's (release 2.1's top in run 37 has the same slack). Run 38 is the release
runs of the tile, the changed top and release 2.1's top on run 37's build in the same clone, at
e826997, after ``make handoff`` and ``make handoff-check``.

Runs 39 to 41 are release 2.3's. Run 39 was the top's sign-off from the
working tree of fdbf405 on a copy of run 37's tile build, with no tile run in
its folder. Run 40 is ``make signoff --record`` from a clean clone of
a57cf0e, and ``runs/signoff.csv`` holds its ``dpd_tile`` and ``dpd_top``
figures. The ``dpd_top_eco`` rows stay run 37's, from release 2.2's
configuration, which release 2.3 keeps only as a template. Run 41 is the
release runs of the tile and the top on run 40's build in the same clone, at
b33db5b, after ``make handoff`` and ``make handoff-check``.

Runs 42 to 46 are release 3.0's. Run 42 took the long-capture top's logic,
timing, layout and deck groups on its first layout, and run 43 the logic,
timing and layout groups on the layout that release 3.0 keeps, before its
bench could price power. Run 44 is ``make signoff --record`` from a clean
clone of 8a945b0: the tile and the base passed, and the derivative's gatesim
failed on the bench, whose AHB monitor judged the slave while a scan shift
filled its registers (``derivative_3_0.rst``). The derivative's sign-off was
stopped there. Run 44b is its sign-off with ``--record`` in the same clone at
388e064, after the bench's fix, on run 44's layout, and ``runs/signoff.csv``
holds run 44's ``dpd_tile`` and ``dpd_top`` figures (equal to run 40's) and
run 44b's ``dpd_top_c512`` figures. Run 45 is the release runs of all three
in the same clone at the release commit, after ``make handoff`` and ``make
handoff-check``. Run 46 is ``make signoff --record`` from a clean clone of
2bb09a3, after the release records: all three passed with run 44's and 44b's
figures, and ``runs/signoff.csv`` did not change.

Runs 47a and 47b are the development sign-offs of the 7:1 tile and top at
d233490; the top's power, drop, levels and goals checks found no tile report
while the tile's run was going, and its electrical check found the top's
``scan_en`` tree over the slew limit (``outline_3_1.rst``). Run 48 is ``make
signoff --record`` from a clean clone of cbd29cd with all five levels: every
one passed, and its figures for the 7:1 levels (the columns give tile/top)
are in ``runs/signoff.csv``, whose other rows did not change. Run 49 is the release runs of all five
in the same clone at the release commit, after ``make handoff`` and ``make
handoff-check``.

Runs 50a to 50f took the sign-off command's function groups, or its mutants
alone, after the base top's bench list gained ``capture_strobes`` and
``delay_register_write``: 50a on release 3.1's list, 50b on the new one, 50c
with the coefficient set bench, 50d and 50e on the tile at 544f720
and at release 2.1, and 50f with the new bench in a scratch copy of the
tile's configuration (``bench_3_1.rst``). Run 51 is ``make signoff --record``
from a clean clone of bdeb145 with all five levels: every one passed with
the recorded figures of runs 44, 44b and 48, and ``runs/signoff.csv`` did not
change. Run 51b is the long capture's sign-off with ``--record`` in a clone of
2564772 on run 51's build, after its configuration gained the new bench. Run 52
is the release runs of the three tops in run 51's clone at 3a01cc5.

Run 53 is ``make signoff --record`` from a clean clone of 1c50a77, after the
three tops' configurations gained the IRQ_STATUS bench as an extra bench:
every level passed with the recorded figures of runs 48 and 51, and
``runs/signoff.csv`` did not change (``irq_status.rst``).
Run 54 is the sign-off command's function groups (lock, design, bench,
gatesim, coverage, mutants) on the three tops at 32ccb4c, after the benches'
shared instance and start-up moved into includes; all passed with run 53's
figures.
