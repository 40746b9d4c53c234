=========================================================
Run tall-first-route: first global route of fred_tall
=========================================================

The level ``fred_tall`` lays ``fred`` out in a tall outline: die 141.210 x
223.020 um, core 136.890 x 218.700 um, and four destination bands of
54.675 um stacked from south (band 0) to north (band 3). Each band holds,
from west to east, ingress and crossbar logic, a staging row of four
register-file macros in two pairs, the release region with the scoreboard
macro, and the egress registers. The macros block M1 to M4, so M6 is the
only horizontal layer over a staging row. The first layout of the level
(commit 18943ad) was taken through the clock tree and global route, and
this run judges that global route by its overflow and congestion, the
wires that cross each staging row, the M6 use over the macros, the free
strips of each band and the endpoint slack against ``fred`` at the same
stage. No layout was changed, and detailed routing was not run.

1 Method
========

1.1 Files and inputs
--------------------

The files of the run are listed below.

.. table:: Files of the run

   ==================================== ===================================================
   File                                 Use
   ==================================== ===================================================
   ``flow/tall/crossings.tcl``          crossings, tracks over the macros, free strips and
                                        the gcell map, from the global-route guides
   ``flow/tall/congestion_map.py``      pictures of the gcell map
   ``flow/tall/analysis.mk``            ``tall-crossings``, ``tall-crossings-fault``,
                                        ``tall-congestion-map``, ``tall-congestion-map-fred``
   ``tests/cases/crossing_faults.tcl``  the tall layout less staging macro p1_lo of band 2
   ``flow/margin_histogram.tcl``        endpoint slack by structure (run fast-margin)
   ==================================== ===================================================

The tall layout is the global-route database of commit 18943ad with its
reports, copied into ``build/tall`` from a snapshot kept outside the
checkout, which holds no logs. The router's log was read from a rebuild of
the same stage (section 1.3). ``fred`` is the global-route database of the
release 1.3 build of run signoff-130, copied into ``build/flow/layout``.
The Makefile must include ``flow/tall/analysis.mk`` for the targets below.
Every run of this section used 4 threads. The count takes 2.5 s on either layout and each
histogram about 10 s.

.. code-block:: text

   make tall-crossings
   crossings: 3240 net crossings over 4 bands, fullest edge over a staging macro M5 17%, M6 84%, M7 30%, report build/tall/reports/crossings.rpt
   make tall-crossings CROSSINGS_DB=build/flow/layout/8_global_route.odb CROSSINGS_FORM=row CROSSINGS_GRADE=fred \
     CROSSINGS_REPORT=build/tall/reports/crossings_fred.rpt CROSSINGS_MAP=build/tall/reports/crossings_fred_map.tsv \
     CROSSINGS_LOG=build/tall/logs/crossings_fred.log
   crossings: 2030 nets across the staging row, fullest edge over a staging macro M5 21%, M6 60%, M7 40%, report build/tall/reports/crossings_fred.rpt
   make tall-crossings-fault
   crossings failed the macro case, as it must: crossings: 15 staging macros in 4 destinations, 16 in 4 expected
   crossings failed the fred case, as it must: crossings: the staging row of destination 0 stands in band 3 of 4
   make tall-congestion-map tall-congestion-map-fred
   make margin-grade MARGIN_DB=build/tall/layout/8_global_route.odb MARGIN_GRADE=fred_tall MARGIN_DIR=build/tall/margin
   margin: 2739 endpoints under +180 ps, 0 failing, report build/tall/margin/margin_grade.rpt
   make margin-base MARGIN_DB=build/flow/layout/8_global_route.odb MARGIN_BASE=fred MARGIN_DIR=build/tall/margin
   margin: 2360 endpoints under +180 ps, 0 failing, report build/tall/margin/margin_base.rpt

1.2 Counting
------------

The count reads the guides of every net but the supplies, clock nets
included, and keeps those longer than one gcell (0.570 um), since a guide
of one gcell crosses no gcell edge. A net crosses a staging row's edge
where one of its guides spans the gcell edge just inside the row's west or
east macro edge, or the gcell edge nearest the middle of the 2.9 um gap
between the pairs, with the guide's middle inside the macros' height.

At each gcell edge the demand is one track for each net and gcell row (or
column) whose guide crosses the edge. The free tracks are the tracks of the
track grid in those rows, less the tracks whose wire would come within the
layer's spacing of a supply wire crossing the edge, and less every track
on M1 to M4 over a macro. Cell pins and the router's layer adjustment are
not taken off. The router's own overflow is read from its congestion
report, which this stage writes.

The count stops when the layout holds no gcell grid or guides, when it
finds other than four staging macros in each of four destinations, when a
row is out of its band, out of order or not level, when no guide crosses a
row, or when a layer over the macros has no supply strap. The fault target
gave it the tall layout less one staging macro and ``fred``'s layout,
which has a single staging row, and it stopped on both for the reason
expected (see 1.1). On the clock-tree database of the snapshot it stopped
with ``7_clock_tree.odb has no gcell grid, so it was not routed``.

``fred`` was counted in the form of one row: the nets across the south edge
of its staging row, which stands along the north edge of its core, and the
tracks over its macros. Its free strips were not counted.

1.3 Rebuild of the global route
-------------------------------

The snapshot was passed on without the router's log, so the global route of
``fred_tall`` was built again from commit 18943ad to read it (run
tall-first-route, rebuild). A clone of that commit outside the checkout,
with an empty build folder, was built from synthesis through global route
at the level's 8 threads. The commit has no make target of the tall level's
own, so the grade selects the level:

.. code-block:: text

   make GRADE=fred_tall global-route      3 min 30 s wall, global route stage 83 s
   worst slack max 51.2
   tns max 0.0
   worst slack min 10.0

Every figure that this record takes from the stage agrees with the rebuild:
the router's overflow, tightest area, share of the die above 100% and wire
length in its log, the overflowed edge in its congestion report, and the
flow's slack, design area and wire length by layer. ``make tall-crossings``,
run at 4 threads in a clone of commit 71d6dd9 whose count is that of
section 1.2, gave the line of section 1.1 on the rebuilt database and the
same table of crossings as section 3. The rebuild is therefore taken as the snapshot's layout, although
the two databases were not compared byte for byte.

2 Overflow and congestion
=========================

The router's figures of both layouts are given below. Those of
``fred_tall`` were read from the router's log of the rebuild (section 1.3),
and each is the figure passed on with the snapshot. Those of ``fred`` were
read from the log of its build. The router's figures are those of the
stage's first route, after its last pass against congestion and before the
stage's timing repair. The incremental route after the repair prints none
of them. The slack is that of the flow's report after the repairs of the
stage.

.. table:: Global route of both layouts

   ================================== ==================== ======================
   Figure                             fred                 fred_tall
   ================================== ==================== ======================
   overflow after the last pass       none                 1 track on 1 edge (M6)
   tightest area, share of capacity   121%                 120%
   die above 100%                     2.4%                 4.9%
   total wire length (router)         726,975 um           753,468 um
   setup slack, all scenes            +25.6 ps             +51.2 ps
   hold slack, all scenes             +10.0 ps             +10.0 ps
   design area                        16,462 um2           16,464 um2
   ================================== ==================== ======================

``fred``'s route had one track over on one edge until its last pass, which
cleared it. An earlier version of this table gave that one track as its
final overflow, which the log of its build does not bear out. The one edge
of ``fred_tall`` exceeds the capacity that M6 keeps after its 10%
adjustment, and the router notes that tracks are still free on it. The
router uses 25.0% of the adjusted capacity of ``fred_tall`` over all layers
and 34.0% of its M6, against 24.0% and 28.3% in ``fred``.

The tightest area of ``fred_tall`` is (68.4, 133.4) to (70.7, 135.7) um,
over the west edge of macro p0_hi of band 2, where its pins lie. That of
``fred`` lies at the pin edge of a staging macro too. The one overflowed
edge of ``fred_tall`` in the congestion report is at (86.6, 86.1) um, over
macro p1_lo of band 1 (capacity 8, usage 9). ``fred``'s flow reads port
paths at the router's reference and ``fred_tall``'s at the sign-off's, so
the two setup figures are not alike for ports. The histograms of section 6
time both layouts alike.

The wire length by layer of the flow's wire report is listed below. The
tall layout carries 20% more M6 and 9% less M7.

.. table:: Global-route wire length by layer (um)

   ======= ========= ========= ========
   Layer   fred      fred_tall change
   ======= ========= ========= ========
   M2      53,480    59,289    +10.9%
   M3      139,405   140,150   +0.5%
   M4      120,294   124,609   +3.6%
   M5      75,900    73,029    -3.8%
   M6      102,357   123,233   +20.4%
   M7      76,696    69,838    -8.9%
   all     568,133   590,148   +3.9%
   ======= ========= ========= ========

The gcell maps of both layouts follow. Each gcell shows the highest share
of demand against free tracks at its edge over the layers (or M6 alone), in
steps of 10%, magenta where demand meets or passes the free tracks and grey
where every layer shown is blocked. The white boxes are the macros. The
maps were drawn from the counts of this run (``make tall-congestion-map
tall-congestion-map-fred``). They are not the router's own heat map, which
was not drawn.

The layout at global route is shown first, with cells, macros and pins and
without the supply grid. Each band's staging row of four macros stands
between the ingress and crossbar logic on the west and the scoreboard on
the east. The picture was drawn from the global-route DEF of commit 18943ad
by ``flow/picture.tcl``.

.. figure:: ../doc/images/tall_gr_placed.png

   ``fred_tall`` after global route, cells and macros (commit 18943ad)

.. figure:: ../doc/images/tall_gr_congestion.png

   ``fred_tall`` after global route, all layers (run tall-first-route)

.. figure:: ../doc/images/tall_gr_m6.png

   ``fred_tall`` after global route, M6 (run tall-first-route)

.. figure:: ../doc/images/tall_gr_fred_congestion.png

   ``fred`` of release 1.3 after global route, all layers (run tall-first-route)

3 Crossings of the staging rows
===============================

The nets across each staging row are listed below by layer (report
``crossings.rpt``). No vertical layer crosses a cut. At the gap, the M2 and
M4 wires stay inside the gap itself, which holds a column of taps and a few
dozen logic cells, so only its M6 wires pass from pair to pair.

.. table:: Nets across the staging rows

   ==== ===== ===== ===== ===== ===== ======
   Band Cut   M2    M4    M6    nets  M6 %
   ==== ===== ===== ===== ===== ===== ======
   0    west  0     1     352   353   100
   0    gap   18    125   220   363   61
   0    east  0     0     295   295   100
   1    west  0     1     333   334   100
   1    gap   27    106   202   331   61
   1    east  0     0     219   219   100
   2    west  0     0     236   236   100
   2    gap   15    100   209   320   65
   2    east  0     0     235   235   100
   3    west  0     0     64    64    100
   3    gap   7     89    198   293   68
   3    east  0     0     197   197   100
   ==== ===== ===== ===== ===== ===== ======

The heaviest crossing is the west edge of band 0, 353 nets, all but one on
M6. A query of the named cells at both ends of the M6 nets across the west
and east edges found them mostly the band's own staging, release,
scoreboard and egress cells, so the row is crossed by its own band's logic
placed on both sides of it rather than by traffic between bands. About two
fifths of those nets join only cells that synthesis named, which the query
could not place.

In ``fred``, 2,030 nets cross the south edge of its single staging row: 590
on M3 (in the channels and gaps), 666 on M5 and 811 on M7. Of those, 72%
use M5 or M7, the two layers that cross its macros, where a tall row is
crossed on M6 alone.

4 M6 over the staging macros
============================

The M6 load over each staging macro is given below as the mean and the
fullest gcell edge across the macro, in percent of its free tracks. Each
macro has 526 M6 tracks over its height, of which 442 to 454 are free of
the supply straps.

.. table:: M6 demand over the staging macros, mean/most (%)

   ==== ====== ====== ====== ====== =====
   Band p0_lo  p0_hi  p1_lo  p1_hi  free
   ==== ====== ====== ====== ====== =====
   0    81/84  75/77  79/81  65/67  446
   1    76/77  71/74  73/75  48/50  442
   2    49/52  70/71  70/73  50/52  453
   3    18/23  64/64  65/70  43/45  454
   ==== ====== ====== ====== ====== =====

The vertical layers over the macros stay low (M5 at most 17%, M7 at most
30%). In ``fred``, whose pairs are also crossed east to west between their
channels, M6 over a staging macro reaches 60% at most (macro p0_hi of
destination 1) and M7 40%, so the tall layout asks about 1.4 times
``fred``'s fullest M6 load over a macro. The router's one overflowed edge
lies over macro p1_lo of band 1, at 75% on this count. In the gcell map,
86 M6 edges meet or pass their free tracks (39 of them in band 0), each in
a lane where the straps leave a single track.

5 Free strips
=============

The strips of about 10.5 um south and north of each band's macro row carry
the wires that go round it. Their horizontal loads are given below as mean
and fullest edge in percent of free tracks, over the full core width, the
part west of the staging row and the part beside it (report
``crossings.rpt``, section 3).

.. table:: Horizontal load in the free strips, mean/most (%)

   ==== ===== ======= ======= ======= ======= ======= ======= ========
   Band Strip core M4 core M6 west M4 west M6 row M4  row M6  overflow
   ==== ===== ======= ======= ======= ======= ======= ======= ========
   0    south 26/51   27/56   6/31    4/24    43/51   45/56   0
   0    north 29/55   28/65   25/41   21/44   35/55   39/65   0
   1    south 37/63   39/71   19/42   19/42   50/63   54/71   0
   1    north 28/48   27/46   25/48   23/46   31/48   31/46   0
   2    south 39/62   38/64   30/48   27/48   48/62   50/64   0
   2    north 28/50   26/46   22/39   20/34   35/50   35/46   0
   3    south 31/59   29/56   18/41   14/32   39/55   39/54   0
   3    north 13/29   11/24   6/13    5/11    19/29   18/24   0
   ==== ===== ======= ======= ======= ======= ======= ======= ========

No strip holds an overflowed edge. The fullest strip edge is 71% on M6 in
the south strip of band 1, beside its staging row. M2 reaches 47% at most
and the vertical layers 40% (M3, south strip of band 2, west part).

6 Endpoint slack against fred
=============================

Both layouts were timed at SS in mode func on the router's estimate with
the same constraints and settings (reports ``margin_grade.rpt`` for
``fred_tall`` and ``margin_base.rpt`` for ``fred``). The endpoints under
+180 ps are counted below by 10 ps bin for the four largest groups, ``fred``
first in each pair.

.. table:: Setup endpoints by slack bin, fred / fred_tall

   ========= =========== =========== =========== =========== ===========
   Bin (ps)  counters    release     heads       egress      all
   ========= =========== =========== =========== =========== ===========
   +20       2 / .       . / .       . / .       . / .       3 / .
   +30       6 / .       . / .       1 / .       . / .       10 / .
   +40       4 / .       1 / .       2 / .       . / .       9 / .
   +50       6 / 3       2 / .       14 / 1      . / 8       23 / 14
   +60       9 / 1       2 / 1       20 / 3      1 / 16      38 / 24
   +70       12 / 5      3 / 6       16 / 18     4 / 36      44 / 68
   +80       10 / 5      4 / 14      22 / 18     9 / 36      58 / 76
   +90       13 / 14     11 / 7      19 / 33     14 / 16     63 / 80
   +100      16 / 7      3 / 30      17 / 30     24 / 8      72 / 88
   +110      14 / 11     16 / 52     17 / 70     16 / 2      75 / 150
   +120      11 / 16     21 / 70     32 / 49     27 / 22     99 / 185
   +130      9 / 15      56 / 67     41 / 44     259 / 123   378 / 283
   +140      9 / 13      83 / 80     84 / 72     162 / 223   360 / 408
   +150      17 / 17     96 / 157    147 / 140   . / 26      297 / 367
   +160      6 / 12      77 / 182    234 / 197   . / .       338 / 437
   +170      9 / 10      117 / 264   305 / 257   . / .       493 / 559
   ========= =========== =========== =========== =========== ===========

Every group is summed below.

.. table:: Endpoints under +180 ps by group

   ========= =========== ============= ============= ==================
   Group     endpoints   worst (ps)    under +100    mean wire (ps)
   ========= =========== ============= ============= ==================
   counters  153 / 129   +25.7 / +51.2 62 / 28       5.6 / 5.2
   release   492 / 930   +40.5 / +62.1 23 / 28       32.3 / 29.7
   heads     971 / 932   +39.8 / +57.9 94 / 73       19.9 / 24.1
   ingress   149 / 158   +47.9 / +67.0 15 / 5        21.8 / 31.0
   pointers  23 / 26     +31.2 / +62.4 7 / 7         12.7 / 9.5
   egress    516 / 516   +66.3 / +53.2 28 / 112      2.2 / 2.7
   credit    4 / 4       +61.7 / +56.9 4 / 4         9.5 / 11.3
   gating    18 / 20     +81.1 / +98.3 3 / 1         24.7 / 19.3
   other     34 / 24     +26.3 / +89.8 12 / 4        23.4 / 22.7
   all       2360 / 2739 +25.7 / +51.2 248 / 262     -
   ========= =========== ============= ============= ==================

No endpoint fails in either layout. The tall layout's worst endpoint is
25.5 ps better (the counters again), and only the egress and credit ports
are worse: 112 egress outputs lie under +100 ps against 28, and the worst
egress path spends 79 ps from clock to output against 60 ps. The
heads paths carry more wire (mean 24.1 ps against 19.9, most 62.7 against
37.5), from the macros' read data across the row to the release heads, and
still keep +57.9 ps. More release endpoints fall under +180 ps (930
against 492), but none under +60 ps.

7 Verdict
=========

The layout is closed enough to be routed in detail. The router ends with
one track over on one edge that still has free tracks, where ``fred``'s
route at the same stage cleared its one overflowed edge in its last pass. Its
tightest area is as full as ``fred``'s, the free strips hold no overflow and
stay under three quarters of their free tracks, and every endpoint keeps at
least +51.2 ps at global route.

The risk lies on M6 over the staging macros, the only horizontal layer
there. Band 0's west pair takes 84% of its free tracks at the fullest edge,
against 60% at most in ``fred``, and the share of the die above 100% is
twice ``fred``'s. The detailed route of the staging rows of bands 0 and 1
should be watched first. Should it leave violations there, the nets that
cross are mostly the band's own, so a lever lies in placing the release and
scoreboard logic of each band on one side of its row.

8 Not covered
=============

* Detailed routing was not run, so the verdict rests on global-route
  figures alone.
* The rebuild was compared with the snapshot by its log, reports and
  crossing count, not byte for byte.
* The incremental route after the stage's timing repair began from an
  overflow of 7 and prints none at its end, so the overflow that the stage
  hands to detailed routing was not read.
* The router's own congestion heat map was not drawn. The pictures come
  from this run's count, whose free tracks leave cell pins and the layer
  adjustment out.
* The free strips of ``fred`` were not counted, so section 5 has no
  comparison.
* Only setup at SS in mode func was timed. Hold, FF and mode scan were not.
* About two fifths of the nets that cross the rows could not be placed by
  unit in the query of section 3.
