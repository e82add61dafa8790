.. ----------------------------------------------------------------------------
.. runs.rst  Table of layout runs
.. ----------------------------------------------------------------------------

=========
Run table
=========

Each run that decided something has a record of its own beside this file.
Setup is at SS and hold at FF, in function mode. Figures at the final stage
are on extracted parasitics, earlier ones on estimates. Cell area counts
standard cells without taps and fill.

====  =========  ==============  ======  ======  =======  ========  ===  ===========  ================
Run   Level      Stage reached   WNS ps  TNS ps  Hold ps  Overflow  DRC  Area um2     Commit
====  =========  ==============  ======  ======  =======  ========  ===  ===========  ================
001   both       synthesis       n/a     n/a     n/a      n/a       n/a  4,830 slice  uncommitted tree
002a  fse_slice  detailed route  +24.8   0       +4.3     0         29   6,611        uncommitted tree
002b  fse_slice  final           +14.0   0       +3.5     0         0    6,534        uncommitted tree
003a  fse_slice  final           +23.7   0       +4.0     0         0    6,667        uncommitted tree
003b  fse_slice  final           +21.5   0       +5.5     0         0    6,720        uncommitted tree
003c  fse_slice  final           +21.6   0       +9.1     0         0    6,802        uncommitted tree
004a  fse_top    global route    -22.3   -937    -30.1    0         n/a  9,808        uncommitted tree
004b  fse_top    global route    -16.3   -2,952  -1.6     0         n/a  10,062       uncommitted tree
005   fse_slice  final           +23.2   0       +6.8     0         0    6,822        uncommitted tree
006a  fse_top    final           +16.4   0       0.0      0         1    10,358       uncommitted tree
006b  fse_top    final           +13.2   0       +0.4     0         0    10,369       uncommitted tree
006c  fse_top    final           -1.4    -2.6    +0.2     0         0    10,466       uncommitted tree
006d  fse_top    final           +12.0   0       -6.0     0         0    10,439       uncommitted tree
006e  fse_top    final           +4.3    0       +0.4     0         0    10,446       uncommitted tree
009   fse_slice  sign-off        +36.5   0       +7.0     0         0    6,830        uncommitted tree
011   fse_top    final           +5.9    0       -9.3     0         0    10,229       uncommitted tree
012   fse_top    sign-off        n/a     n/a     n/a      0         n/a  10,446       uncommitted tree
014a  fse_top    final           -10.6   -11.5   +2.0     0         0    10,459       uncommitted tree
014b  fse_top    final           +11.5   0       +2.8     0         0    10,453       6333269
015a  fse_top    sign-off        +6.3    0       +5.7     0         0    10,454       6333269
015b  fse_top    final           +7.7    0       +2.3     0         0    10,310       298043d
015b  fse_top    sign-off        +11.3   0       -0.8     0         0    10,311       298043d
015c  fse_top    final           +7.8    0       +2.6     0         0    10,310       uncommitted tree
016a  fse_slice  final           +5.7    0       +7.4     0         0    6,855        59d23ab
016b  fse_top    final           +4.9    0       +5.5     0         0    10,078       59d23ab
016   fse_slice  sign-off        +7.8    0       +7.3     0         0    6,863        59d23ab
016   fse_top    sign-off        +11.8   0       +5.7     0         0    10,079       59d23ab
017   burst      global route    -26.7   -160    +10.1    0         n/a  7,249 slice  59d23ab
018   burst      final           +33.7   0       +7.0     0         0    7,256 slice  ad8e9b2
018   burst      sign-off        +36.4   0       +7.4     0         0    7,259 slice  ad8e9b2
019   burst      final           +9.1    0       +2.7     0         0    10,068 top   uncommitted tree
020   fse_slice  sign-off        +7.8    0       +7.3     0         0    6,863        65a783a
020   burst      sign-off        +36.4   0       +7.4     0         0    7,259 slice  65a783a
020   burst      final           +3.4    0       +2.1     0         0    10,129 top   2020cf3
020   burst      sign-off        +11.0   n/a     -0.7     0         n/a  10,130 top   2020cf3
021   burst      final           +3.3    0       +5.3     0         0    10,127 top   309c49a
021   fse_top    sign-off        +11.8   0       +5.7     0         0    10,079       65a783a
021   burst      sign-off        +13.2   0       +5.7     0         0    10,128 top   55c51af
022a  fse_slice  final           +4.2    0       +8.8     0         0    6,530        dc397dc
022b  fse_top    final           +13.9   0       +6.9     0         0    9,201        dc397dc
022c  burst      final           +31.8   0       +10.2    0         0    6,870 slice  dc397dc
022d  burst      final           +7.8    0       +6.0     0         0    9,248 top    dc397dc
024a  fse_slice  clock tree      -102.0  -1,801  -23.5    n/a       n/a  6,193        uncommitted tree
024b  fse_slice  final           +23.4   0       +5.8     0         0    6,793        uncommitted tree
024c  fse_slice  final           +17.0   0       +6.5     0         0    6,713        c27e9bb
024c  burst      final           +18.7   0       +4.7     0         0    7,169 slice  c27e9bb
024d  fse_slice  final           +20.8   0       +8.9     0         0    6,844        1d2f634
024d  burst      final           +19.4   0       +9.4     0         0    7,266 slice  1d2f634
024   fse_slice  final           +18.7   0       +8.2     0         0    6,841        fecb89d
024   burst      final           +17.4   0       +7.8     0         0    7,204 slice  fecb89d
025   fse_slice  final           +35.7   0       +8.7     0         0    6,788        d35d74a
025   fse_slice  sign-off        +39.1   n/a     +8.8     n/a       n/a  6,797        d35d74a
025   burst      final           +40.1   0       +7.1     0         0    7,292 slice  d35d74a
025   fse_top    final           -21.0   -118    +6.5     0         0    10,420       d35d74a
025   burst      final           -35.2   -142    +5.5     0         0    10,467 top   d35d74a
026   burst      final           +3.3    0       +5.3     0         0    10,127 top   ad6eca8
027a  fse_slice  final           +3.9    0       +9.2     0         0    6,411        ff3271d
027a  fse_slice  sign-off        +8.0    0       +8.5     0         0    6,420        ff3271d
027b  fse_top    final           +10.4   0       +3.4     0         0    9,351        ff3271d
027b  fse_top    sign-off        +11.4   0       +0.9     0         0    9,357        ff3271d
027c  burst      final           +22.2   0       +8.7     0         0    6,810 slice  ff3271d
027c  burst      sign-off        +26.5   0       +8.6     0         0    6,814 slice  ff3271d
027d  burst      final           +10.9   0       +5.1     0         0    9,398 top    ff3271d
027d  burst      sign-off        +12.0   0       +1.6     0         0    9,404 top    ff3271d
028   fse_slice  sign-off        +8.0    0       +8.5     0         0    6,420        34353d3
028   fse_top    sign-off        +11.4   0       +0.9     0         0    9,357        34353d3
028   burst      sign-off        +26.5   0       +8.6     0         0    6,814 slice  34353d3
028   burst      sign-off        +12.0   0       +1.6     0         0    9,404 top    34353d3
029   metal      final           +10.4   0       +3.4     0         0    9,351 top    ccd2dd2
029   metal      sign-off        +12.1   0       +0.9     0         0    9,357 top    34c1324
030   fse_slice  sign-off        +8.0    0       +8.5     0         0    6,420        ead4bb6
030   fse_top    final           +7.8    0       +5.7     0         0    9,331        ead4bb6
030   fse_top    sign-off        +10.1   0       +5.4     0         0    9,337        ead4bb6
030   burst      sign-off        +26.5   0       +8.6     0         0    6,814 slice  ead4bb6
030   burst      final           +8.0    0       +0.6     0         0    9,376 top    ead4bb6
030   metal      final           +7.8    0       +5.7     0         0    9,331 top    ead4bb6
031   burst      sign-off        +11.5   0       +5.4     0         0    9,382 top    ead4bb6
032   metal      sign-off        +10.1   0       +5.4     0         0    9,337 top    ead4bb6
====  =========  ==============  ======  ======  =======  ========  ===  ===========  ================

Run 007 measured the static IR drop of the top with its bump feed and set
the top's power grid, and run 008 brought up the flow gate. Their records
carry no layout figures of their own.

Run 023 split the workload power of all four levels into groups on release
1.0's layouts, and has no layout figures either.

Run 030's burst top row gives the final stage's worst hold, +0.6 ps at
SS; at FF it reads +5.6 ps in the flat timing check. Run 031 is the
sign-off run of the same burst top, whose worst hold is +3.9 ps at SS
and +5.4 ps at FF. Run 032 is the sign-off run of the metal top of run
030.

``runs/signoff/`` holds a short excerpt of the last sign-off run of each
level (verdict, checks and main figures), written by ``runs/excerpt.py``
from the run's report: the record run of the mended tops for fse_slice,
fse_slice_burst and fse_top (runs record 030), and the record runs on
the same build for fse_top_burst (runs record 031) and fse_top_metal
(runs record 032). Release 1.1's excerpts of the other four levels are
in that folder at commit 3f39b5b, and the metal level's working build on
release 1.1's base (runs record 029) at commit e8a192d. Release 1.0's
excerpts (runs records 020 and 021) are in that folder's history at commit
624267c.
