IR maps and hot spots
=====================

This record describes the layout of release 1.0. Its hot spots were then
cleared by the second round of the row-end straps (run record IR hot spots
cleared), and ``doc/images/ir_*.png`` now show that layout; the maps of
release 1.0 are kept in ``doc/images/release-1.0``, drawn from the release
run itself (0.01 mV above the figures below in two places).

The maps come from sign-off's ir output over the steady virus window at FF.
For the top we used the power and IR run that counts each tile at the
12.15 mW of the tile's own run (``build/signoff-window/top2``, 282.0 mW),
and for the tile its whole sign-off with the window
(``build/flow-tile/signoff``, ``SIGNOFF PASS wfsa_tile``, 12.15 mW).
The first window run of the top (``build/signoff-window/top``) counted no
tile power (184.8 mW in all) and is not used here.
Sign-off takes the drop against 0.77 V, the FF corner's supply in its ir
log, so every percentage below is of 0.77 V.

Maps
----

``make ir-maps IR_TOP_SIGNOFF=build/signoff-window/top2`` runs
``scripts/ir_maps.py`` on both levels.
Each map shows the worst pin drop in bins of 2.1 um (top) or 0.8 um (tile).
Tiles and memories are grey with black outlines, each row of four or more
equal blocks (bank bands, tile rows) has a dashed white box, magenta dots
are sign-off's feed points of the rail, the red cross is the worst pin and
the numbered squares are the hot spots below.
The script reads every pin of the voltage files, and fails when one is
missing or has a line it cannot read, or when its worst drop is more than
10% away from sign-off's.

.. image:: ../doc/images/release-1.0/ir_top_vdd.png
   :width: 640
   :alt: Top VDD drop at 282.0 mW, worst 12.44 mV

.. image:: ../doc/images/release-1.0/ir_top_vss.png
   :width: 640
   :alt: Top VSS drop at 282.0 mW, worst 13.03 mV

.. image:: ../doc/images/release-1.0/ir_tile_vdd.png
   :width: 480
   :alt: Tile VDD drop at 12.2 mW, worst 1.37 mV

.. image:: ../doc/images/release-1.0/ir_tile_vss.png
   :width: 480
   :alt: Tile VSS drop at 12.2 mW, worst 1.25 mV

============  ===============================  ==================  =========
Level, rail   Worst pin                        Map                 Sign-off
============  ===============================  ==================  =========
Top VDD       ``hold51218`` (140.3, 47.8)      12.44 mV, 1.6161%   1.6161%
Top VSS       ``hold56461`` (234.2, 189.0)     13.03 mV, 1.6918%   1.6918%
Tile VDD      (2.6, 22.4)                      1.37 mV, 0.1784%    0.1784%
Tile VSS      (13.4, 17.3)                     1.25 mV, 0.1625%    0.1625%
============  ===============================  ==================  =========

The combined figure, the top's and the tile's worst drop added and scaled
to 1.25 times the power as the target check does, is
(1.6918 + 0.1784) x 1.25 = 2.338% against 3%.
The same script on the whole-run outputs (``build/flow-top/signoff``)
gives 1.5445% and 1.6396% at the same two pins, and 2.273% combined.

``make ir-maps-bad`` gave a copy of the top's report a VDD figure of
21.6161%, then cut the VDD voltage file to 1000 lines and emptied the last
voltage, then removed the file.
The script failed on each, with ``DISAGREES``,
``VDD.voltage.csv:1000: unparsable line`` and ``VDD.voltage.csv: missing``.

Hot spots
---------

We call a hot spot a bin whose drop is the worst within 20 um, and list the
five worst on each rail with the median drop of the bins 10 to 25 um
around it.
Every one of the ten at the top stands 6.1 to 9.4 mV above that median, so
each is a local effect.
Cell power is sign-off's over the window, summed within 10 um.

====  =====  ================  =====  ======  ===============================  ======================================
Rail  Rank   Place (um)        Drop   Ring    Current drawn within 10 um       Where
                               (mV)   (mV)
====  =====  ================  =====  ======  ===============================  ======================================
VDD   1      140.3, 47.8       12.44  4.48    153 uW, two SRAM clock taps      south bank band, gap of tile 0's
                                              81 uW, ``clkbuf_5_0_0`` 20 uW    second pair, tile side
VDD   2      181.5, 16.5       12.30  6.22    1.37 mW, 245 fill repeaters      south bank band foot, between the
                                              (``rebuffer*``) 0.98 mW          buffer groups of tiles 0 and 1
VDD   3      105.8, 47.8       11.78  4.49    115 uW, two taps 78 uW           gap of tile 0's first pair
VDD   4      105.9, 188.7      11.71  4.09    124 uW, two taps 77 uW           gap of tile 4's first pair
VDD   5      140.4, 188.7      10.79  4.14    123 uW, two taps 77 uW           gap of tile 4's second pair
VSS   1      234.2, 189.0      13.03  3.62    149 uW, two taps 85 uW           gap of tile 5's second pair
VSS   2      234.3, 48.1       12.43  3.61    153 uW, two taps 79 uW           gap of tile 1's second pair
VSS   3      289.1, 189.0      11.44  3.22    106 uW, two taps 81 uW           gap of tile 6's first pair
VSS   4      199.8, 48.1       11.17  4.26    109 uW, two taps 80 uW           gap of tile 1's first pair
VSS   5      213.3, 30.2       11.12  4.71    468 uW, ``clkbuf_6_1_0`` 39 uW,  between tile 1's two pairs, rows
                                              147 fill repeaters 325 uW        8.4 um wide
====  =====  ================  =====  ======  ===============================  ======================================

The taps are the ``BUFx12f`` cells that drive each buffer's clock pins
(``sram_clock_tap_*``, 38 to 43 uW each), two to a gap, both on the row
nearest the tile.
The two worst pins that sign-off names are hold buffers on the same rails.
The 6 to 12 hold buffers within 10 um of the tap hot spots draw no
measurable power over the window, so they feel the drop but do not cause
it.
The collector is no hot spot (worst 3.4 mV in the east block), and neither
are the tile rows as the top sees them (worst 6.9 mV at a tile's supply
pins).

Grid at the hot spots
~~~~~~~~~~~~~~~~~~~~~

The grid is the same at all ten, so the table gives what changes.
The top's core grid has M5 straps 0.12 um wide and M6 straps 0.288 um wide,
each at 5.4 um a rail, M7 straps 0.544 um wide at 10.8 um a rail, M8 straps
2.0 um wide at 6.0 um a rail and M9 straps 4.0 um wide at 10.0 um a rail.
A rail reaches M5 through a stack of 3, 2 and 2 cuts, M5 reaches M6 through
2 cuts, and the arrays above hold 28 (M6 to M7), 182 (M7 to M8) and 595
(M8 to M9) cuts.

====  =====  =============================  =================  ==========  ======
Rail  Rank   Row at the worst pin           Stacks of the      Nearest     Feed
                                            rail in the row    stack (um)  (um)
====  =====  =============================  =================  ==========  ======
VDD   1      139.75 to 145.69 (5.94 um)     1, at 144.48       4.2         23.7
VDD   2      158.11 to 182.09 (24.0 um)     4                  4.6         27.5
VDD   3      100.55 to 106.49               1, at 101.28       4.5         23.8
VDD   4      100.55 to 106.49               1, at 101.28       4.6         23.7
VDD   5      139.75 to 145.69               1, at 144.48       4.1         23.6
VSS   1      233.71 to 239.65               1, at 238.98       4.8         25.0
VSS   2      233.71 to 239.65               1, at 238.98       4.7         24.8
VSS   3      288.47 to 294.41               1, at 292.98       3.9         20.5
VSS   4      194.51 to 200.45               1, at 195.78       4.0         14.2
VSS   5      212.87 to 221.29 (8.4 um)      1, at 217.38       4.1         32.0
====  =====  =============================  =================  ==========  ======

With straps every 5.4 um a rail, a row 5.94 um wide gets one or two straps
of each rail, and at most of these gaps the second one lies just outside
the row (the VDD strap at 139.08 lies 0.6 um west of the row at VDD 1,
and the VSS strap at 233.58 0.07 um west of it at VSS 1).
Each tap then sits 4 to 5 um along a 0.018 um rail from the only stack of
its rail, at about 28 ohm a micron for M1 and M2 together.

We removed the resistance of the layers from the top down in turn, on the
window's power, and read the drop at the worst pin of each hot spot.

====  =====  =========  ======  ========  ==========================
Rail  Rank   M8 and M9  M7      M5 and    Rails and stacks
             (mV)       (mV)    M6 (mV)   (M1 to M4, mV)
====  =====  =========  ======  ========  ==========================
VDD   1      3.14       0.29    0.71      8.30
VDD   2      4.34       0.31    1.97      5.68
VDD   3      2.45       0.25    0.78      8.30
VDD   4      2.36       0.28    0.84      8.23
VDD   5      2.97       0.39    0.67      6.76
VSS   1      2.26       0.26    0.78      9.73
VSS   2      2.52       0.12    0.86      8.93
VSS   3      2.30       0.22    0.64      8.28
VSS   4      2.45       0.10    0.73      7.89
VSS   5      3.60       0.34    0.96      6.22
====  =====  =========  ======  ========  ==========================

Two thirds to three quarters of every drop lies in the rails and the one
stack, and M7 carries almost none.

Cures tried
-----------

Each change was tried on a copy of the routed top with the window's cell
and macro power and sign-off's feed points, resistances and solver
settings.
This set-up reproduces sign-off's figures of the top's whole and window
runs and of the tile's to the last digit printed, and regenerating the grid with
``flow/top/pdn.tcl`` on the same copy gives the same 12.44 and 13.03 mV.

=======================================  ===========  ===========  ===============
Change                                   Top VDD      Top VSS      Ten hot spots
                                         worst (mV)   worst (mV)   (mV)
=======================================  ===========  ===========  ===============
None                                     12.44        13.03        10.8 to 13.0
Taps moved between the nearest stacks    12.30        11.12        9.1 to 12.3
of both rails
M5 straps at the ends of every bank      9.10         7.79         4.4 to 6.3
band row that lacks one (96 straps)
M5 straps at 2.16 um a rail over every   8.97         7.78         4.4 to 6.5
bank band row (318 straps)
Tile-relative M7 over the tiles          12.42        13.06        unchanged
M8 without resistance (a bound)          9.81         11.15
M9 without resistance (a bound)          9.87         11.26
=======================================  ===========  ===========  ===============

* The row-end straps cure the cause at every hot spot, and take a third of
  the straps that a full 2.16 um pitch takes for the same result.
  They were added by a floorplan-stage script (M5 boxes, then pdngen's
  ``-existing`` grid for the vias) on the copy with its signal wiring
  removed, and pdngen placed every stack.
  The worst drop falls to 9.10 mV (1.182%) on VDD and 7.79 mV (1.012%) on
  VSS, and the combined figure to (1.182 + 0.178) x 1.25 = 1.70%.
* Moving the taps alone leaves the clock buffers and fill repeaters at the
  same kind of row ends, and VDD 2 untouched.
* After the row-end straps the worst spots are the fill repeaters in the
  logic bands at the die edges (VDD 9.10 mV at (174.2, 11.1), VSS 7.79 mV
  at (107.2, 232.7)), 5 to 6 mV above their ring and 35 and 44 um from the
  nearest feed point of their rail.
  On the present grid, M8 or M9 without resistance lowers the worst drop by
  about 2.6 mV on VDD and 1.8 mV on VSS, and the two layers already cover
  two thirds and four fifths of the die, so we propose no change there.
* The bank band gaps are the busiest vertical channels of the top. Of the
  208 M5 tracks in a pair gap, 164 to 192 carry signal wires today, and
  the row-end straps put two or three straps, about 10 tracks, into each
  pair gap.

M7 over the tiles
-----------------

M7 tracks over each routed tile, from the routed top (pitch 0.064 um, 1,374
tracks across a tile).

==============  ============  ==============  =======
Tiles           Under straps  Signal wires    Free
==============  ============  ==============  =======
0, 4            168           28, 26          1,178
1, 5            179           100, 102        1,095
2, 6            168           62, 65          1,144
3, 7            168           0               1,206
==============  ============  ==============  =======

No M7 strap is proposed for the hot spots, which take 0.1 to 0.4 mV on
M7.
Halving the M7 pitch over the tiles would take about 168 more tracks a
tile, and over the placements of tiles 0, 1 and 2 it lowers the tile's
own worst drop from 1.35 to 1.27 mV, so we do not propose it either.

Tile feed points
----------------

The tile's sign-off feeds its M6 straps at 8 columns a rail, 14 straps
each, with VDD from 11.072 um and VSS from 5.672 um of the tile's west
edge at a pitch of 10.8 um (``flow/tile/sources.tcl``).
The routed top crosses every tile with 8 M7 straps a rail too, each with a
28-cut via array on all 14 M6 straps (112 arrays a rail a tile), but the
core grid's pitch does not divide the 94.0 um tile pitch, so the columns
sit elsewhere in each tile column.

==============  ===========  ===========  =============  =============
Tiles           First VDD    First VSS    VDD worst      VSS worst
                column (um)  column (um)  (mV)           (mV)
==============  ===========  ===========  =============  =============
Sign-off model  11.072       5.672        1.37           1.25
0, 4            3.916        9.316        1.26           1.35
1, 5            7.156        1.756        1.16           1.20
2, 6            10.396       4.996        1.30           1.28
3, 7            2.836        8.236        1.28           1.34
==============  ===========  ===========  =============  =============

Modulo the 10.8 um pitch, the real columns sit 7.16, 3.92, 0.68 and
8.24 um west of the modelled ones.
Over the four placements the tile's worst drop is 1.35 mV (0.175%), 1.5%
below the 1.37 mV that sign-off records, but the VSS drop of tiles 0, 4, 3
and 7 is 7 to 8% above the modelled 1.25 mV.
Laying M7 over each tile from the tile's own edge (a tiles grid with
its own M7 stripes) gives every tile the same columns, and a trial on the
routed copy put the VDD and VSS columns at 7.156 and 1.756 um in all eight
tiles without
changing the top's worst drop (table above).
``sources.tcl`` would then take the same offsets.
Release 1.1 keeps the core grid's M7 over the tiles, which leaves
placement and the clock tree as they were, and feeds each rail of the
tile's own check at the real offset where its drop is highest instead
(VDD as in tiles 2 and 6, VSS as in tiles 0 and 4; run record IR hot
spots cleared).

Layout trial of both cures
--------------------------

Both cures went into one layout trial of the top: the row-end straps as a
floorplan hook after the grid (96 M5 straps), and the tiles' own M7
straps with the tile's feed points moved to match.
It was judged at global routing against the current layout, and then
routed, since the figures held:

=========================================  ==============  =============
Stage                                      Current layout  Trial
=========================================  ==============  =============
Overflow in the last global route pass     7,086 tracks    1,950 tracks
Setup after repair at global routing       +106.9 ps       +105.0 ps
Hold after repair at global routing        +10.0 ps        -3.8 ps
Router violations after the routed ECO     0               8 (M5 shorts)
Hold after the routed ECO (flow's RC)      +8.8 ps         +9.4 ps
Slew violators after the routed ECO        0               1 (369.6 ps)
=========================================  ==============  =============

The eight shorts all lie on the new straps' columns in the bank bands (at
x = 87.8 and 101.3 um, both bands), reported as "pins or wires hemmed in
by obstructions or supply wires": the straps take the M5 access of pins
next to the row ends.
The trial was not signed off and is not in the layout.
The shorts were VDD to VSS: the straps overlapped core-grid straps of the
other rail next to the row ends, whatever the router's message said.
The second round, which keeps one free track to the other rail, puts the
straps in before global routing and is in the layout of release 1.1, is
recorded in the run record IR hot spots cleared.

What was run
------------

* ``make ir-maps IR_TOP_SIGNOFF=build/signoff-window/top2`` and
  ``make ir-maps-bad IR_TOP_SIGNOFF=build/signoff-window/top2``, output in
  ``build/ir-maps`` (``result.txt``, ``hotspots.tsv``, ``bad/``).
* The script on the whole-run outputs, to a scratch folder.
* Trials in ``build/ir-maps/grid`` with OpenROAD's
  ``analyze_power_grid``, one net at a time on two threads, on a database
  read from the routed top's DEF: the two sign-off runs reproduced, the
  layer bounds, the taps moved, the bank band straps (by hand and by the
  floorplan-stage script), the grid regenerated with and without the
  tiles' own M7, and the tile with feed points at each real placement and
  at half the M7 pitch.
  The trial scripts stay in that folder.

Not checked
-----------

* The layout trial of both cures ended with eight M5 shorts and one slew
  violator, and was neither repaired nor signed off.
* The moved taps were not legalized and their clock timing was not redone.
* The solver drops a feed box that holds no node of its grid without a
  message. The tile's boxes were checked column by column and shifted by
  0.02 um where needed, and sign-off's own tile boxes show such shifts.
  The top's 488 boxes on M9 were not checked one by one.
* Power is sign-off's window estimate with the memories at the
  specification's 82 mW. Glitch power is left out.
