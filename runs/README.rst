======================
Poteau-QKV Run Records
======================

1 Runs
======

Every layout run that decided something is listed below, failed ones too.
Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainty, as the router's own timer reports it after
detailed routing, or after the ECO stage from run 12 on. Sign-off figures, where a run had one, are in its record.
Area is the standard-cell area of the final database without fill and taps.

=====  ========  ==============  =======  =======  =======  ========  =====  ========  ===============================
Run    Commit    Stage reached   WNS ps   TNS ps   Hold ps  Overflow  DRC    Area um2  Record
=====  ========  ==============  =======  =======  =======  ========  =====  ========  ===============================
1      543c391   detailed route  +27.5    0        +5.4     0         0      n/a       ``first_layout.rst``
2      936c3f2   sign-off        +13.9    0        +5.4     0         0      10,215    ``first_signoff.rst``
3      trial     detailed route  +11.8    0        +7.1     0         0      n/a       ``first_signoff.rst``
4      trial     detailed route  +19.4    0        +6.3     0         0      n/a       ``first_signoff.rst``
5      6cbddfb   detailed route  +9.9     0        +6.7     0         0      n/a       ``first_signoff.rst``
6      082c450   sign-off        +10.2    0        +7.0     0         0      10,242    ``second_signoff.rst``
7      0f16c4c   sign-off PASS   +10.2    0        +7.0     0         0      10,242    ``second_signoff.rst``
8      trial     detailed route  n/a      0        n/a      0         0      n/a       ``closure_signoff.rst``
9      trial     detailed route  +12.2    0        n/a      0         0      n/a       ``closure_signoff.rst``
10     trial     detailed route  +12.0    0        n/a      0         0      n/a       ``closure_signoff.rst``
11     trial     ECO stage       +15.0    0        +7.4     0         0      n/a       ``closure_signoff.rst``
12     020a236   part sign-off   +20.0    0        +5.8     0         0      n/a       ``closure_signoff.rst``
13     5a1eb80   sign-off        +19.4    0        +6.5     0         0      9,886     ``closure_signoff.rst``
14     f21a9f0   sign-off PASS   +19.4    0        +6.5     0         0      9,886     ``closure_signoff.rst``
15     39854be   release PASS    +19.4    0        +6.5     0         0      9,886     ``closure_signoff.rst``
16     6ab3b5e   sign-off PASS   +19.4    0        +6.5     0         0      9,886     ``closure_signoff.rst``
17     6ab3b5e   release PASS    +19.4    0        +6.5     0         0      9,886     ``closure_signoff.rst``
18     trial     ECO stage       +9.4     0        +6.5     0         0      n/a       ``eco1.rst``
19     trial     ECO stage       +18.5    0        +6.5     0         0      n/a       ``eco1.rst``
20     trial     ECO stage       +18.6    0        +7.8     0         0      n/a       ``eco1.rst``
21     5d8af78   sign-off PASS   +18.5    0        +6.5     0         0      9,915     ``eco1.rst``
22     5d8af78   release PASS    +18.5    0        +6.5     0         0      9,915     ``eco1.rst``
23     trial     part sign-off   -24.5    -1,264   +6.5     0         0      9,915     ``grade_1p5ghz.rst``
24     trial     part sign-off   +11.5    0        +7.9     1         0      n/a       ``grade_1p5ghz.rst``
25     trial     sign-off        +13.3    0        +7.5     1         0      10,188    ``grade_1p5ghz.rst``
26     d9f1ed9   sign-off PASS   +13.3    0        +7.5     1         0      10,188    ``grade_1p5ghz.rst``
27     d9f1ed9   release PASS    +13.3    0        +7.5     1         0      10,188    ``grade_1p5ghz.rst``
28     trial     sign-off        +16.8    0        +7.3     0         0      10,048    ``spares.rst``
29     trial     ECO stage       +13.8    0        +6.7     0         0      n/a       ``spares.rst``
30     trial     ECO stage       +25.5    0        +7.6     0         0      n/a       ``spares.rst``
31     trial     ECO stage       +17.3    0        +6.7     0         0      n/a       ``spares.rst``
32     trial     sign-off PASS   +17.3    0        +6.7     0         0      10,040    ``spares.rst``
33     310ab4b   sign-off PASS   +17.3    0        +6.7     0         0      10,040    ``spares.rst``
34     310ab4b   release PASS    +17.3    0        +6.7     0         0      10,040    ``spares.rst``
35     310ab4b   release PASS    +17.3    0        +6.7     0         0      10,040    ``spares.rst``
36     trial     ECO stage       +22.9    0        +6.7     0         0      n/a       ``eco2.rst``
37     trial     sign-off PASS   +22.9    0        +6.7     0         0      10,040    ``eco2.rst``
38     6781a4c   release PASS    +22.9    0        +6.7     0         0      10,040    ``eco2.rst``
39     trial     sign-off        +7.2     0        +6.6     0         0      9,976     ``lowpower.rst``
40     trial     ECO stage       +19.8    0        +7.6     0         0      n/a       ``lowpower.rst``
41     trial     sign-off PASS   +20.3    0        +7.1     0         0      9,877     ``lowpower.rst``
42     947a311   rebuild         +20.3    0        +7.1     0         0      9,877     ``lowpower.rst``
43     947a311   release PASS    +20.3    0        +7.1     0         0      9,877     ``lowpower.rst``
44     7921a86   release PASS    +22.9    0        +6.7     0         0      10,040    ``lowpower.rst``
45     7921a86   release PASS    +17.3    0        +6.7     0         0      10,040    ``lowpower.rst``
46     7921a86   release PASS    +19.4    0        +6.5     0         0      9,886     ``lowpower.rst``
47     7921a86   release PASS    +18.5    0        +6.5     0         0      9,915     ``lowpower.rst``
48     7921a86   release PASS    +13.3    0        +7.5     1         0      10,188    ``lowpower.rst``
49     trial     sign-off        +51.4    0        +5.7     0         0      10,114    ``corereset.rst``
50     cfca767   sign-off PASS   +51.4    0        +5.7     0         0      10,114    ``corereset.rst``
51     0ca4d81   rebuild         +51.4    0        +5.7     0         0      10,114    ``corereset.rst``
52     0ca4d81   release PASS    +51.4    0        +5.7     0         0      10,114    ``corereset.rst``
=====  ========  ==============  =======  =======  =======  ========  =====  ========  ===============================

Run 7 judged the layout of run 6 again after the stale pending row was
removed, and its sign-off slack was +17.4 ps setup and +1.7 ps hold. Runs 3
and 4 were trials in build folders of their own, one change each on
the way to commit ``6cbddfb``, and their record is that of run 2.

Runs 8 to 11 were trials on the frozen netlist of run 6, in build folders of
their own. Run 12 laid out the RTL and flow of commit ``020a236``, and was
judged with part of the sign-off checks. Runs 13
and 14 were whole ``make signoff`` runs from clean checkouts, on the same
layout. Run 13 failed only the record check, because the cell area and the
wire length had moved by more than 2% since run 7. Run 14 recorded the new
figures.

Run 15 judged the checkout of run 14 with the release bars once the record
was committed. Runs 16 and 17 are the ``make signoff`` and the release run
of release 1.0 from a clean checkout of commit ``6ab3b5e``, which adds the
model package to the views.

Runs 18 to 22 are those of ECO 1 (release 1.1), and their figures are those
of the ECO's layout. Runs 18 to 20 were trials of the ECO script in a build
folder of its own, on release 1.0's database. Run 21 is a ``make signoff
SIGNOFF_OPTS=--record`` from a clean checkout of commit ``5d8af78``, which
signed off release 1.0 and ECO 1 and recorded the ECO's figures. Run 22 is
``signoff run --release`` of both configurations on the same checkout.

Runs 23 to 27 are those of the 1.5 GHz grade (release 1.2), timed at
666 ps. Run 23 timed release 1.1's final layout at the grade's period, with
sign-off's slack check and with the router's timer (``make grade-measure``),
whose figures the table gives. Runs 24 and 25 were the grade's two layouts
in build folders of their own. Run 24 was stopped after sign-off's slack
and electrical checks and the project's fanout check, and run 25 was judged
with every sign-off check. Run 26 is a ``make signoff SIGNOFF_OPTS=--record``
from a clean checkout of commit ``d9f1ed9``, which rebuilt and signed off
releases 1.0 and 1.1 and the grade, and run 27 is ``signoff run --release``
of the three configurations on a second checkout of that commit with the
same build. The command found no lock to compare beside the first checkout
and left its lock check out in run 26, and ran it in run 27. From run 24 on the
overflow column gives the tracks short after the global route's first
iterations. The router's extra iteration then removed that track, so its
final congestion report shows no overflow, in the release's layout as
well.

Runs 28 to 32 are those of release 1.3, at 709 ps, and their overflow
column is the final congestion report's. Run 28 was the first layout with
spare cells, and its whole sign-off failed one item. Runs 29 to 31 were
trials of the spare stage and of the clock tree limit in a build folder of
their own at 4 threads. Run 32 is the whole sign-off of the final settings
in ``build/spares`` at 8 threads, on the working tree of commits
``e752c24`` and ``f612307``, which passed and recorded release 1.3's
figures. Run 33 is a ``make signoff SIGNOFF_OPTS=--record`` from a clean
checkout of commit ``310ab4b`` with the lock beside it, which rebuilt and
signed off releases 1.0 to 1.3 in 141 minutes at 8 threads. Its final DEFs
equal those of runs 26 and 32 byte for byte, and ``runs/signoff.csv`` came
out unchanged.

Run 34 applied the release bars to release 1.3's configuration on run 33's
checkout and build, and gave SIGNOFF PASS with 30 checks passed. The machine
was replaced before the next release run, that of release 1.0, gave a
verdict. Run 35 rebuilt the four layouts on the new machine from the same
checkout with ``make final views eco1 grade-views spares-views THREADS=8``
in 7 minutes, with final DEFs byte for byte those of run 33, and applied the
release bars to the four configurations one after the other at 12 cores.
Each gave SIGNOFF PASS with nothing open, the lock check passing in each.
Release 1.3 is commit ``310ab4b``.

Runs 36 and 37 are ECO 2 on release 1.3's final layout, in ``build/eco2``.
Their slack is that of the ECO stage's view, which extracts as sign-off
does, and no longer the router's own extraction, which read +17.3 ps on
release 1.3. Run 36 is the development of the metal-only stage, and run 37
the whole sign-off of ``signoff/poteau_qkv_eco2.toml`` with ``--record`` on
the working tree that became commits ``102e332`` to ``f323c64``, which
passed. The later commits change no file that the sign-off reads.

Run 38 rebuilt the five layouts from a clean checkout of commit
``e0a6ea4`` (release 1.4's code, commit ``6781a4c``, and documents) with the
lock beside it, with ``make final views eco1 grade-views spares-views eco2
eco2-synth THREADS=8`` in 17 minutes. The final DEFs of releases 1.0 to 1.3
were byte for byte those of run 33 (md5 62441421..., 39111efd..., 6700a9f9...,
9394ff47...), and release 1.4's final DEF and synthesized reference those of
run 37 (md5 29811dab... and 12ad6f6c...). ``signoff run --release -j 12`` on
``signoff/poteau_qkv_eco2.toml`` then gave SIGNOFF PASS with nothing open in
31 minutes, 30 checks passed. Release 1.4 is commit ``6781a4c``. On the same
checkout and build the release bars of ``signoff/poteau_qkv_spares.toml``
gave SIGNOFF PASS with nothing open in 35 minutes (30 checks). The release
run of ``signoff/poteau_qkv.toml`` was still under way when the session
ended, and those of ECO 1 and the grade were not started; all three passed
the release bars in run 35 on the same layouts, byte for byte.

Runs 39 to 41 are those of release 1.5, in ``build/lowpower`` on the working
tree, at 8 threads. Run 39 was judged with every sign-off check and failed
only the record check, which had no row yet; its table row gives the ECO
stage's figures of its second build, after the enable joins. Run 40 was a
layout alone, judged at the ECO stage and by the own clock tree check. Run
41 is a whole sign-off of ``signoff/poteau_qkv_lowpower.toml`` with
``--record`` (``runs/lowpower.rst``). Its figures in the table are the ECO
stage's; the sign-off read +27.5 ps setup and +7.0 ps hold.

Release 1.4's ``make signoff`` from a clean checkout of ``0e8c154`` with an
empty build folder stops at ECO 2's views, because the ``eco2`` target read
the patched copy without depending on it; with ``make eco2-src`` run first
it goes on, and its layouts and figures are those of runs 37 and 38.
Commit ``c901d11`` adds the prerequisite and the source-order check
(``make make-order``), which fails on that commit's Makefile. Release
1.4's layout and figures do not change.

Runs 42 to 48 are the release runs of release 1.5, on a clean checkout with
the lock beside it and an empty build folder. Run 42 rebuilt the six
layouts at commit ``947a311``, releases 1.0 to 1.4 byte for byte as in runs
33 and 37 and release 1.5 as in run 41. Run 43 applied the release bars to
``poteau_qkv_lowpower``, and runs 44 to 48 to release 1.4, release 1.3,
release 1.0, ECO 1 and the grade, each with nothing open. Their table rows
repeat the figures of the runs that built the same layouts (41, 37, 32, 14,
21 and 26).

Runs 49 and 50 are those of release 1.6, in ``build/corereset``. Run 49's
last four stages had been laid out again at 4 threads by a target called
without ``THREADS``, and its sign-off failed four checks that could not run
(the patched copy was made again during the run, and release 1.4's final
DEF was not built). Run 50 laid every stage out at 8 threads and is a whole
sign-off of ``signoff/poteau_qkv_corereset.toml`` with ``--record``; the
sign-off read +52.3 ps setup and +5.7 ps hold. Runs 51 and 52 are its
clean rebuild and release run (``runs/corereset.rst``).

