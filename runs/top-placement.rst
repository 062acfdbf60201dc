Top placement: port registers, setup buffers and congestion
===========================================================

Each tile has 107 port registers at the top for its job, region-table and
BIST ports.
They form a one-cycle stage between the dispatcher or BIST in the west
block and the tile, but in release 1.3 nothing held them near their tile,
and the placer left them up to 400 um away.
Before its repair the tree stage missed setup by 205 ps on tile 3's BIST
fail bits (``u_tile_3/bist_fail`` through 16 repeaters to
``u_mbist.tile_fail_rep``) and by 169 ps on region data, sizing alone did
not close it, and the repair's buffering step inserted 11,152 buffers
(``rebuffer*``, run record Hold-buffer recovery, section Barred cells at
placement).
Release 1.2 had met setup by sizing alone.
The same top ended its last global routing pass with 10,612 tracks of
overflow (7,148 in release 1.2), which detailed routing cleaned without
saying where it came from.

The trials below rebuilt the top from the release-1.3 build of af58062 in
a trial clone and were judged at global route, most of them also at the
final stage.
Their timing comes from the flow's own reports and extraction.

Release 1.3 as the baseline
---------------------------

==========================================  ==================
Figure (release-1.3 build)                  Value
==========================================  ==================
Worst setup before the repair after tree    -205.0 ps
``rebuffer*`` cells after placement         23,955
``rebuffer*`` cells after the tree stage    35,107
Placed cells at global route                74,141
SLVT share at global route                  6.97%
Overflow, last pass / final report          10,612 / 7,514
Placed cells, final                         73,221
SLVT share, final                           7.06%
Hold buffers, top                           9,647
==========================================  ==================

Placed cells leave out fill, tap and decap cells, as in the run record
Release 1.3.

Port-register regions
---------------------

The fix is in the floorplan (plan, section Floorplan).
Each tile's job, region-table and BIST port registers are put in a region
12 um wide in the inner half of its strip's logic band, west of the tile's
pixel pair box and under the tile's pins for those ports.
The dispatcher or BIST then has a whole cycle to the register and the tile
a whole cycle from it.
The last tile of each row (tiles 3 and 7) shares the region of the third
(tiles 2 and 6), since from its own pins the register would stand 430 um
from the west block.
The regions live in ``flow/top/macros.tcl`` and, like the others, steer
global placement only and are removed before the first repair.

We came to this layout in three steps:

* Trial A put each tile's registers in a region at that tile's own pins.
  ``u_mbist.tile_clear[7]`` then sat 430 um from the west block, with its
  repeaters zig-zagging through the center channel and the gaps between
  tiles, and the tree stage started at -349.6 ps on 108 endpoints.
  Sizing left -159 ps on 11 endpoints, the repair inserted 11,494 buffers,
  and the SLVT share rose to 12.17%.
* Trial C held tiles 3 and 7 one column west, with tiles 2 and 6, and put
  the registers in the gap between the tile's two facing pairs under its
  port pins (commit ff4e999).
  The worst path before the repair moved to the fill address
  (``u_buf_t6_b3`` ``waddr_in[0]``, -396.1 ps on 50 endpoints), sizing
  reached -25 ps, the buffering step was taken back, and the repair ended at
  -18.1 ps with no buffer.
  After 7,240 hold buffers a last setup pass added 286.
* Trial G moved the regions out of the bank band into the inner half of
  the logic band, west of the pair box (commit 897cfdb).
  The tree stage started at -272.0 ps (``u_buf_t6_b3`` ``waddr_in[5]``,
  42 endpoints), sizing alone met it at +35.9 ps, and no setup buffer was
  inserted after the tree.
  A second run from the floorplan gave the same figures.

Trial C's registers sat between buffer macros, where the scan lanes cross
the bank band.
At the final stage C had 144 direct flop-to-flop scan hops over 50 um
(release 1.3: none), the longest 303 um, and five of them broke the slew
limit on their SI pins (worst 516 ps on ``u_mbist.tile_read[0]/SI``).
The routed ECO's hold repair had reached +8.8 ps with 227 buffers, then the
slew fix upsized five long scan-hop drivers from ``SDFHx1`` to ``x4`` and
hold fell to -15.2 ps, and the hold trim took all 227 buffers out.
C ended at -14.9 ps of hold (``u_dispatch.job_rep_block[8]`` to
``u_collect.rep_data[69]/SI``, a 105 um hop).
G still left four slew violations on scan SI pins (worst 566 ps on
``u_fill.stage_data[1544]/SI``, a 217 um unbuffered hop of the scan order).

Trial G3 repaired slew and legalized again right after the scan order and
before the timing repair after the tree.
The slew repair added 338 cells, the tree stage started at -449.2 ps
(``u_buf_t6_b2`` ``waddr_in[6]``) and sizing alone met it, and no slew
violation remained at the final stage.
The step is now in the flow (``flow/top/post_cts.tcl``, commit 678d59c).

========================================  ==========  ==========  ==========  ==========  ==========
Trial                                     1.3         A           C           G           G3
========================================  ==========  ==========  ==========  ==========  ==========
Worst setup before repair after tree      -205.0 ps   -349.6 ps   -396.1 ps   -272.0 ps   -449.2 ps
Setup buffers after the tree              11,152      11,494      286         0           0
Placed cells at global route              74,141      74,197      61,101      60,958
SLVT share at global route                6.97%       12.17%      3.46%       3.16%
Overflow, last pass (tracks)              10,612      8,529       7,974       4,028       3,692
Overflow, final report (tracks)           7,514       3,999       2,248       1,841
Setup, final                              +92.5 ps    not run     +106.2 ps   +87.8 ps    +75.8 ps
Hold, final                               +6.9 ps                 -14.9 ps    +9.0 ps     +9.05 ps
Scan SI slew violations, final                                    5           4           0
Placed cells, final                       73,221                  61,101      60,149      59,693
SLVT share, final                         7.06%                   3.46%       3.20%       1.96%
Hold buffers, top, final                  9,647                   9,003       7,461       7,452
========================================  ==========  ==========  ==========  ==========  ==========

Release 1.3's setup and hold in this table are sign-off's, and every trial
figure is the flow's.
Trial A's hold buffers at global route were 11,701.
G's hold census (``make hold-census``) counts 5,617 buffers from the tree
stage, 1,579 from global route and 265 from the routed ECO, after the ECO's
trim took out 1,074.
By protected pin that is 1,599 on scan inputs and 5,705 on data inputs, and
4,939 protect paths from input ports.
G3's census is 7,452 (tree 6,198, global 1,012, ECO 242).

Congestion map
--------------

``make top-congestion`` draws the top's overflow at global route into
``doc/images/congestion_top.png`` and writes a table by layer and by
floorplan band (``scripts/congestion_map.py``, which reads the router's
final congestion report and the placed DEF of the same run).
It fails on a missing input, a line it cannot parse, or a report whose
edges do not add up to the final table, and ``make top-congestion-bad``
shows it failing on two such inputs.
The picture in the repository is now the release-1.4 layout's (run record
Release 1.4, 2,313 tracks in the last pass); trial G's map, drawn the same
way, showed the same two columns with 4,028 tracks:

.. image:: ../doc/images/congestion_top.png
   :width: 640
   :alt: Global routing overflow of the top, release 1.4

On the release-1.3 build the map put 3,248 of the 7,514 final tracks in the
gaps between tiles (vertical), and most of the rest in the bank and logic
bands over the third buffer of tiles 0, 1, 4 and 5.
Trial G's table:

::

    Global routing overflow: 4028 tracks in the last pass, 1841 tracks over the adjusted capacity in the final report

    Region                           Horizontal Vertical  Total  Edges  Worst edge (um)
    bank band south                         568        3    571    485  5 at (129.7, 51.0)
    bank band north                         485        9    494    428  5 at (130.2, 186.1)
    logic band south                        272        0    272    201  3 at (133.1, 0.9)
    logic band north                        200        0    200    140  3 at (133.1, 221.4)
    composition bus stage north             200        0    200    156  3 at (224.9, 226.0)
    composition bus stage south              97        7    104     98  2 at (184.4, 2.0)

=================  ==========  ==========  ===============
Layer (final       Trial C     Trial G     Combined,
report, tracks)                            tree of 48
=================  ==========  ==========  ===============
M2                 428         330         248
M4                 524         436         345
M6                 1,180       1,056       814
Total              2,248       1,841       1,418
=================  ==========  ==========  ===============

The last column is the combined top of the integration trials described
under Overflow target.

The clusters and their causes:

* Gaps between tiles, vertical (release 1.3: 3,248 tracks).
  The paths from the west block to the far tiles' port registers ran
  through the center channel and the tile gaps, and the composition bus
  repeaters sat in the gaps at x 167 to 173 and 261 to 267 um (1,912 tracks
  there in trial A).
  With the registers held in regions no overflow is left in the gaps
  (trials C and G).
* Bank bands over the third buffer of tiles 0, 1, 4 and 5, horizontal
  (1,065 tracks in G).
  The traffic from the west block to the tiles further east crosses the
  bank band, where only M6 runs horizontally over the buffers.
* Logic bands below that spot (472 tracks in G).
  The logic band carries the fill pipeline, the repeater registers, the
  port-register regions and the through traffic, and it is the binding
  resource.
* Composition bus stages (304 tracks in G), horizontal.
  These bands hold the bus stages beside the fill pipeline, and trial H,
  which ran the fill chain along them, overflowed there by 14,000 tracks.
  Their share was not traced further.
* The fill pipeline crowds west.
  Its stages' median x was 38, 63, 124 and 352 um in trial A (35, 64, 120
  and 355 um in G) against tiles at 123, 217, 311 and 405 um, so the
  stage-to-stage chains and their traffic pile up near the west block.
  No placement of the stages was found that routes (see below).

Trials that failed or were not kept
-----------------------------------

* Trial B was trial A with tiles 3 and 7 held with tiles 2 and 6 and two
  7.5 um regions for each fill stage. Sizing and the rebuild met setup with
  no setup buffer, but global routing failed with about 130,000 tracks of
  overflow. The bank 2-3 region of fill stage 0 was about 100% full (130
  flops and 258 muxes in 97 um2), so cells spilled and the strips over
  tile 0 overflowed.
* Trial D added hard blockages over the tile gaps inside the bus span to
  trial C. Detailed placement failed on the fixed end caps under the
  blockage, and the trial was dropped, since C has no overflow left in the
  gaps.
* Trial E added to C one fill region a stage over the whole inner half of
  the logic band under its tile. The tree stage started at -476.4 ps on
  1,278 endpoints, the repair inserted 13,620 buffers and still ended at
  -47.8 ps, and global routing failed with 254,000 tracks of overflow. A
  region keeps every other cell out during global placement, so the inner
  half of both logic bands was closed to the bus repeaters and all other
  logic.
* Trial F put fill stages 1 to 3 (registers only) into C's gap between the
  pairs under the port region, in a shared region 16 um wide. Global
  routing failed with 62,000 tracks, because the 256-bit chains from stage
  to stage then cross the bank band, where only M6 runs horizontally over
  the buffers.
* Trial H gave fill stages 1 to 3 (registers only) a strip of 12 rows in
  the inner half of G's logic band under tiles 1 to 3. Sizing met setup
  (-258.6 ps before the repair), but global routing failed with 22,000
  tracks, 14,000 of them horizontal in the composition bus bands, where the
  stage chain then runs along the band beside the bus stages. Fill regions
  were dropped after this trial.
* Trial I widened G's second pair gap to 15.9 um, centered on the tile's
  port and read-data pins. Global routing failed with 37,700 tracks.
  Buffers b1 and b2 then stand 4.5 um apart, a 21 um wall that only M6
  crosses, so the traffic past tiles 0, 1, 4 and 5 overflowed more.
* Trial J made G's port regions 18 um wide instead of 12. The last pass
  ended at 13,645 tracks (G: 4,028), since a wider region closes more of
  the logic band to the through traffic, and the repair at global route
  started at -91.3 ps.
* Trial K raised G's bank clearance from 2.16 to 3.24 um and cut the logic
  band from 16 to 14.92 um in the same strip. The last pass ended at 10,667
  tracks, so taking a row band from the logic band for the strip under the
  tile pins made things worse.

Overflow target
---------------

The target of at most 1,000 tracks in the last global routing pass was not
reached.
On the placement alone the best layout is G3 with 3,692 tracks (G: 4,028,
and 1,841 over the adjusted capacity in the final report).
The integration trials then combined the regions with the SRAM clock
chains, the slew repair after the scan order and the enable tree (flow's
extraction):

================================================  ==========  ========  ==========  ========
Combined top                                      Overflow,   Placed    SLVT cells  Hold
                                                  last pass   cells                 buffers
================================================  ==========  ========  ==========  ========
Regions, chains and slew repair, old enable tree  4,025       59,665    483         7,344
Same with the planned enable tree, groups of 48   2,170       61,408    1,169       10,000
Same with groups of 24 (kept)                     2,313       60,365    476         8,604
Groups of 24, clock routed on M5 and M6           1,859       68,118    3,964       8,374
================================================  ==========  ========  ==========  ========

The first of these met setup at the tree stage by sizing alone (-365.7 ps
before the repair, on the fill address into ``u_buf_t6_b2``) and ended at
+100.1 ps of setup and +9.36 ps of hold, the kept one at +98.3 and +9.4 ps.
The planned enable tree took out the placer's scan-enable chains (run
record Scan enable timed in shift, and its tree), and the overflow fell
from 4,025 to 2,170 tracks with it.
Why it fell so much was not traced.
Routing the clock on M5 and M6 instead of M4 to M6 gave the lowest figure,
1,859 tracks, but the tree stage needed the buffering step again (30,882
``rebuffer*`` cells) and the SLVT share rose to 5.8%, so it was not kept.
The kept layout ends at 2,313 tracks.

What remains sits in the bank and logic bands over the third buffer of
tiles 0, 1, 4 and 5, and every trial that gave it more room took the room from
somewhere the same traffic needs.
The logic band is the binding resource (K), the bank band has only M6
across the buffers (F, I), and any region that closes part of the logic
band pushes the through traffic elsewhere (E, H, J).
The strips cannot be made taller, because the die outline is fixed by the
specification's die area.
Detailed routing of trials G and G3 finished with timing met, but those
layouts were not signed off, so their DRC was not checked.

Not run or not checked
----------------------

* No trial layout was signed off, the combined ones included. Setup, hold
  and slew come from the flow's own reports and extraction, and the
  sign-off figures of release 1.3 are the only sign-off figures here.
* Leakage was not measured in any trial. The SLVT share and the cell count
  stand in for it, and ``make power-ratio`` was not run.
* Port-register skew was not measured on these trials.
* The scan order still makes long flop-to-flop hops where the lanes cross
  the bank band, and the slew repair after the order treats the symptom.
* The fill pipeline's western crowding was not solved, since every fill
  region tried (B, E, F, H) failed global routing.
