======================
Poteau-QKV Run Records
======================

1 Runs
======

Every layout run that decided something is listed below, failed ones too.
Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainty, as the router's own timer reports it after
detailed routing. Sign-off figures, where a run had one, are in its record.
Area is the standard-cell area of the final database without fill and taps.

=====  ========  ==============  =======  =======  =======  ========  =====  ========  ===============================
Run    Commit    Stage reached   WNS ps   TNS ps   Hold ps  Overflow  DRC    Area um2  Record
=====  ========  ==============  =======  =======  =======  ========  =====  ========  ===============================
1      543c391   detailed route  +27.5    0        +5.4     0         0      n/a       ``first_layout.rst``
2      936c3f2   sign-off        +13.9    0        +5.4     0         0      10,215    ``first_signoff.rst``
3      see 4     detailed route  +11.8    0        +7.1     0         0      n/a       ``first_signoff.rst``
4      see 4     detailed route  +15.9    0        +7.5     0         0      n/a       ``first_signoff.rst``
=====  ========  ==============  =======  =======  =======  ========  =====  ========  ===============================

Runs 3 and 4 were trials in their own build folders on the way to the
next commit, one change each (port buffers, then the macro grid), and their
record is that of run 2.
