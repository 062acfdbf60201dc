IR hot spots cleared
====================

The ten hot spots of the release 1.0 maps (run record IR maps and hot
spots) all sat in the rows between the tile buffers of the bank bands,
where a rail meets one M5 strap near one end of a 6 to 9 um row and the
clock taps and repeaters at the other end draw their current along 4 um of
M1 and M2.
The cure found in the grid analysis, an M5 strap of each rail at every such
row end, is now in the layout, and the tile's IR check is fed where the
routed top's M7 straps really cross it.
Every figure below comes from the run release-1.1 (one call of
``make signoff`` on a clean clone of commit 5b26df6, run record
Release 1.1) unless a row names a trial.

Changes
-------

* ``flow/top/pdn_rows.tcl``, run just before global routing
  (``flow/top/pre_global_route.tcl``): 96 M5 straps, 0.12 um wide, at the
  row ends of the bank bands that have no strap of their rail over the
  same row within 1 um, each on an M5 track and one free track away from
  every supply shape of the other rail, joined to the rails and to M6 by
  the grid generator's own vias.
  Placement and the clock tree are built on the grid of release 1.0, and
  their databases are the same as that release's bit for bit (the flow's
  checksums of every stage up to the tree agree); only the tracks left to
  routing change.
* ``flow/top/hold_trim.tcl``, called at the end of the routed ECO
  (``flow/top/route_eco.tcl``): each endpoint under 110 ps of setup gives
  up the hold buffers on its setup path that every endpoint they reach can
  spare at FF while keeping 10 ps of hold, or has a buffer of four
  strengths or more made a two; cells on paths still under 100 ps of setup
  are then sized up, and the changed nets are routed and extracted again.
  In release-1.1 it took out 10 hold buffers.
* ``flow/tile/sources.tcl``: the tile's sign-off feeds each rail at the
  real crossing offset where the tile's own drop on that rail is highest
  (VDD as in tiles 2 and 6, first strap 10.396 um from the west edge; VSS
  as in tiles 0 and 4, 9.316 um), in place of an offset that no placement
  has.

Trials on the way
-----------------

Each trial ran in a scratch clone from the release 1.0 build.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - Trial
     - Overflow, last GRT pass
     - Setup at sign-off (hold)
     - Top IR VDD / VSS (mV)
     - Result
   * - Release 1.0
     - 7,086
     - +87.8 ps (+8.7)
     - 12.45 / 13.03
     - -
   * - Row-end straps and tiles' own M7 at the floorplan, 82 straps on
       tracks
     - 7,443
     - +108.7 ps (+5.0)
     - not judged (tiles counted at 0 W)
     - placement and clock tree changed: ``port_skew`` 54.1 ps against
       50 at SS; not kept
   * - Straps before global routing, 82 straps
     - 7,108
     - +83.1 ps (+8.7)
     - 12.3 / 13.0
     - a strap just past a row's end was taken to serve the row, so most
       hot spots kept one stack; not kept
   * - Straps before global routing, 96 straps (kept)
     - 6,633
     - +92.6 ps (+8.5)
     - 9.09 / 7.91
     - ``SIGNOFF PASS wfsa_top`` (30 passed); repeated by release-1.1

The earlier layout trial (96 straps at the floorplan, run record IR maps
and hot spots) left eight M5 shorts: its straps overlapped supply straps of the other
rail by up to 0.08 um at row ends next to the core grid's straps; the
router's message named the places as pins hemmed in, but the shorts were
VDD to VSS.
The hold trim was written after the first of the trials above lost 31 ps
of setup to hold buffers on the composition bus inputs (their routed hold
slack at FF was 25 to 35 ps, and each buffer costs 2.4 times its FF delay
at SS); it is kept in the flow, since the same padding stands on the span
and fill inputs of every layout.

Maps
----

Before (release-1.0):

.. image:: ../doc/images/release-1.0/ir_top_vdd.png
   :width: 640
   :alt: Top VDD drop in release 1.0, worst 12.45 mV

.. image:: ../doc/images/release-1.0/ir_top_vss.png
   :width: 640
   :alt: Top VSS drop in release 1.0, worst 13.03 mV

After (release-1.1):

.. image:: ../doc/images/ir_top_vdd.png
   :width: 640
   :alt: Top VDD drop in release 1.1

.. image:: ../doc/images/ir_top_vss.png
   :width: 640
   :alt: Top VSS drop in release 1.1

The tile's maps before and after are ``doc/images/release-1.0/ir_tile_*``
and ``doc/images/ir_tile_*``.

Hot spots
---------

Worst pin drop within 1.05 um of each hot spot of the release 1.0 maps
(``make ir-spots IR_SPOTS_BEFORE=<release 1.0 sign-off>``, table
``runs/ir-hotspots-release-1.0.tsv``), in mV of 0.77 V:

====  =====  ================  =============  =============
Rail  Rank   Place (um)        Release 1.0    Release 1.1
====  =====  ================  =============  =============
VDD   1      139.8, 47.3       12.45          5.29
VDD   2      181.9, 15.8       12.34          6.45
VDD   3      106.2, 47.3       11.78          4.48
VDD   4      106.2, 188.2      11.71          4.45
VDD   5      139.8, 188.2      10.79          5.10
VSS   1      234.4, 188.2      13.03          5.07
VSS   2      234.4, 47.3       12.45          5.52
VSS   3      289.1, 188.2      11.44          4.81
VSS   4      200.8, 47.3       11.20          5.09
VSS   5      213.4, 30.5       11.18          6.02
====  =====  ================  =============  =============

Every one of the ten now lies 4.5 to 6.5 mV, about its ring's level
before; none is among the worst five of the new maps.
``make ir-spots-bad`` fails the script on a voltage file cut at line 1000
and on a missing run.

=========================  ================  ================  =========
Level, rail                Release 1.0       Release 1.1       Limit
=========================  ================  ================  =========
Top VDD                    1.617% (12.45)    1.181% (9.09)     1.8%
Top VSS                    1.692% (13.03)    1.027% (7.91)     1.8%
Tile VDD                   0.178% (1.37)     0.169% (1.30)     0.6%
Tile VSS                   0.163% (1.25)     0.175% (1.35)     0.6%
Top and tile at 1.25 x     2.338%            1.695%            3%
=========================  ================  ================  =========

The tile's VSS figure rises because its feed now stands where the routed
top really crosses tiles 0 and 4; the tile's VDD falls for the same
reason (tiles 2 and 6), and both equal the grid analysis of those
placements in the run record IR maps and hot spots (1.30 and 1.35 mV).
The maps' worst spots are now repeater clusters (``rebuffer*`` of the fill
and composition paths, 0.8 to 2.2 mW within 10 um) in the logic bands:
along the south and north die edges (VDD 9.09 mV at (173.4, 11.6), VSS
7.91 mV at (209.2, 11.6)), 1.7 to 3.3 mV above their ring and 35 to
45 um from the nearest feed point of their rail, as the grid analysis
foresaw, and beside the two descriptor SRAMs on the west (VSS 7.59 and
7.03 mV, 4.5 to 5.0 mV above their ring, 12 to 13 um from a feed).
They are listed in the new hot-spot table (``build/ir-maps/hotspots.tsv``
of the run) and are not treated here.

Timing
------

Worst slack at sign-off, ns, before (release-1.0) and after
(release-1.1):

=========  =====  ===========  ===========  ===========  ===========
Level      Mode   Setup SS     Setup SS     Hold FF      Hold FF
                  before       after        before       after
=========  =====  ===========  ===========  ===========  ===========
tile       func   +0.0408      +0.0408      +0.0136      +0.0136
tile       shift  +5.7431      +5.7431      +0.0136      +0.0136
top        func   +0.0878      +0.0926      +0.0087      +0.0085
top        shift  +0.7958      +0.7953      +0.0087      +0.0085
flat       func   +0.0404      +0.0404      +0.0085      +0.0085
flat       shift  +0.7958      +0.7953      +0.0085      +0.0085
=========  =====  ===========  ===========  ===========  ===========

The setup at FF and the hold at SS are met with more room at both
levels (top: setup at FF +0.254 ns, hold at SS +0.030 ns).
No level's worst slack falls by more than 0.5 ps; the top's setup gains
4.8 ps.
The tile's layout is the same as in release 1.0, so its timing is too.
Register skew across tiles and top is 82.5 ps at SS and 54.2 ps at FF
(82.0 and 53.1 before), the top's port register skew 19.8 ps at SS
(19.9).

Routing
-------

==========================================  ==============  ==============
Figure                                      Release 1.0     Release 1.1
==========================================  ==============  ==============
Overflow in the last global route pass      7,086 tracks    6,633 tracks
Setup after repair at global routing        +106.9 ps       +111.1 ps
Router violations after the routed ECO      0               0
Hold buffers taken out by the trim          -               10
Hold buffers in the routed top              13,042          13,183
DRC markers (231 of 1,152 windows drawn)    0               0
LVS                                         clean           clean
==========================================  ==============  ==============

The straps take two or three places, about 10 of the 208 M5 tracks, in a
pair gap of the bank bands; the signal tracks left there were not counted
again.

What was run
------------

* The trials above, each from global routing or the floorplan to a
  whole top sign-off, in a scratch clone.
* ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of
  5b26df6 (run record Release 1.1), then ``make ir-maps`` and
  ``scripts/ir_spots.py`` on its output.

Not checked
-----------

* The new worst spots (die edges and beside the descriptor SRAMs) were
  not worked.
* The signal tracks left in the pair gaps after the straps were not
  counted again.
* The straps are judged by sign-off's static IR only; no dynamic drop is
  computed.
