Wickham-FSA implementation plan
===============================

Wickham-FSA reads the renderer's packed, tiled, low-resolution eye surfaces
back at full resolution for composition.
A span request names one output row segment for both eyes.
The dispatcher deals its pixel pairs to eight tiles, four for each eye, and
each tile resolves two adjacent pixels a cycle, so the block returns 16
pixels a cycle away from region edges.
The kit is ASAP7, and ``core_clk`` runs at 1.0 GHz at the SS corner
(0.63 V, 100 C), with hold also signed off at FF.
Ports, formats and ordering rules are given in the interface document
(Wickham-FSA interface).

Levels and units
----------------

================  ==========================  ====================  ==========  ==========
Level             Module                      Instances             First       Planned
                                                                    estimate    cells
================  ==========================  ====================  ==========  ==========
Top               ``wfsa_top``                1                     17,000      21,000
Tile (hardened)   ``wfsa_tile``               ``u_tile_0`` to       25,000      16,000
                                              ``u_tile_7``          each        each
================  ==========================  ====================  ==========  ==========

The planned sizes are those of the first synthesis, before scan, clock
trees and repair, with two lanes a tile (the run record Trial synthesis and
the lane count).

The lane count is fixed at 2.
Lane 0 resolves pixel ``x`` and lane 1 pixel ``x + 1`` of every pair, and
``pair_data`` carries both.
A tile with one lane would have to take each pair in two passes and join
the two pixels before the output queue, and no such tile is built, so the
tile's ``LANES`` parameter keeps its name and elaboration stops at any value
other than 2 (``make tile-lanes-bad`` shows it at 1 and 3).

Tiles 0 to 3 serve eye 0 and tiles 4 to 7 eye 1.
Tile ``k`` of an eye takes pixels ``x0 + 8m + 2k`` and ``x0 + 8m + 2k + 1`` of
beat ``m``.

=================  ============================================================
Top unit           Function
=================  ============================================================
``wfsa_dispatch``  span input register, row-table loads, job dealing with
                   credits for each tile, fill ordering
``wfsa_desc``      two descriptor SRAMs, arbitration between table loads,
                   register accesses and BIST, descriptor staging
``wfsa_regport``   register port on ``reg_clk``, four-phase handshake,
                   synchronizers into ``core_clk``
``wfsa_fill``      fill input register, distribution along each strip, 32
                   buffer write ports
``wfsa_collect``   skid registers for each tile, beat alignment, pixel output
                   register
``wfsa_comp``      two-stage composition bus pipeline
``wfsa_mbist``     March C- over the 34 macros, status register
=================  ============================================================

Tile pipeline
-------------

Nothing stalls after a job leaves the tile input queue, so every pipeline
register needs only a valid-based clock gate.

========  ======================================================================
Cycle     Stage
========  ======================================================================
0         tile input register
1         region select: bounds compares, primary and neighbour region, band
          limits, blend weights
2 to 3    transform of ``u`` and ``v`` for the primary and the neighbour region
          of both lanes
4         issue: edge test, one or two fetches
5         texel address, bank word addresses and read enables (tile output
          registers)
6         buffer read at the top
7         read-data capture at the tile input
8         texel select for each lane
9 to 11   bilinear filter
12 to 13  edge blend, passed through when not blending
14        pixel pair into the output queue
========  ======================================================================

A pair resolves 14 cycles after its input register, or 15 with a second
fetch, within the limits of 16 and 19 cycles.

The issue stage holds the one loop that the architecture fixes.
The edge test compares the 12-bit column that travels with the transform
stages against the band limit that region select registered, and in the same
cycle it decides whether the issue register sends the second fetch.
Before that, as a job leaves the input queue, a screen-space test against
the row table tags it if it may need a second fetch.
The queue leaves one empty slot after a tagged job, and issue fills that slot
with the neighbour fetch when the edge test asks for it.
A tile in a long band therefore resolves one pair every two cycles.
The tag also enables the clock gate of the neighbour transform.

Credits and queue sizes
~~~~~~~~~~~~~~~~~~~~~~~

* Job credits.
  The dispatcher holds 8 credits for each tile.
  A credit returns when its job leaves the input queue, which covers the
  round trip from the dispatcher's job register through the tile's port
  register and queue and back through ``job_credit``.
* Output reservation.
  A job leaves the input queue only when a place is reserved for its pair in
  the output queue.
  The place is released when the pair leaves the tile.
  With about 16 jobs between the queue exit and the output queue, a queue of
  20 pairs keeps one pair a cycle flowing.
* Pair credits.
  The tile holds 8 credits for its skid registers at the top, which covers
  the loop from ``pair_valid`` through collect and back on ``pair_pop``.

Table loads
~~~~~~~~~~~

An eye's row table lives in its four tiles (16 words of 64 bits each).
The tile reads it only at the queue exit (the tag) and in region select.
Before a load, the dispatcher waits until every credit of that eye is back
and then four more cycles, so the last job has passed region select.
It reads 16 words from the eye's descriptor SRAM, bounds the values, and
writes them to the eye's tiles through ``rgn_*``.

Memories
--------

======================  =====  =================================  ==========================
Macro                   Count  Use                                Orientation
======================  =====  =================================  ==========================
``fakeregfile_128x64``  32     tile buffers, four for each tile,  facing pairs, ``MY`` and
                               ``rclk`` and ``wclk`` on           ``R0``
                               ``core_clk``
``fakeram7_128x64``     2      region descriptors, one per eye    pins toward the dispatcher
======================  =====  =================================  ==========================

Both macros sit behind wrappers (``wfsa_buf_ram``, ``wfsa_desc_ram``).
The platform ships no model with the right ports, so we use our own
behavioural models.
Their views are typical only, so timing through them carries a 10% derate,
and every figure that rests on them is an estimate.
A read and a write of one word in one cycle return the old word.
The tile buffer's abstract leaves a 0.1 um strip of M4 unobstructed along its
pin edge, and the ends of its wide M4 supply rails lie in that strip.
Layout and sign-off therefore use a run-time copy whose M4 obstruction
reaches the pin edge, as the descriptor SRAM's does, with pins and rails
unchanged.

Clocks, modes and resets
------------------------

=============  ==========  ===============================================
Clock          Period      Notes
=============  ==========  ===============================================
``core_clk``   1.0 ns      all datapath, macros and tiles
``reg_clk``    4.0 ns      register port only, asynchronous to ``core_clk``
=============  ==========  ===============================================

Modes are ``func`` and ``shift``.
In ``shift`` both clocks run at 10 ns and ``test_mode`` is high, and every
chain holds registers of one clock only.
``scan_en`` is low in ``func``.
In ``shift`` it is left free, since it rises to shift and falls for each
capture, so its paths to every scan flip-flop and clock gate are timed
against the 10 ns clocks with the 40% input budget, and the functional paths
are timed at 10 ns as well.

* Setup uncertainty 30 ps and hold uncertainty 10 ps.
* On-chip variation 5% early and late on cells and nets, and 10% on the
  macros, whose views are typical only.
* Register skew across tiles and top at most 100 ps.

Each clock domain has one reset synchronizer at the top, asserted
asynchronously and released synchronously, and bypassed when ``test_mode`` is
high.
All other registers reset synchronously or not at all, because ASAP7's scan
flip-flops have no reset pin.
The tiles receive the core reset through a four-stage register pipeline.
Each ready output is its ready register gated by the synchronized reset of
its domain, so it falls as soon as reset is asserted.

The register port crosses into ``core_clk`` with a four-phase handshake.
The request and acknowledge levels pass through two-stage synchronizers, and
address, write data and read data are held stable while the handshake
stands, so they cross as qualified data.

Port budgets
------------

The top's budgets are the specification's.
Port timing counts from the mean clock arrival at the port registers, and
every port has a register next to it.

==============================  ===========  ===========
Ports                           Input (ns)   Output (ns)
==============================  ===========  ===========
span, fill, pixel               0.45         0.40
composition bus                 0.55         0.55
register port (``reg_clk``)     1.6          1.6
scan and test                   40% of the   40% of the
                                period       period
==============================  ===========  ===========

The tile's budgets are derived from the top's paths to and from it.
Every tile port is registered inside the tile, so the budgets mainly protect
the top.

* Tile inputs (jobs, region table, ``pair_pop``, BIST) come from a top
  register in the strip below the tile.
  Its clock-to-output at SS (about 60 ps), a buffered wire of about 100 um
  (about 80 ps) and up to 100 ps of skew between top and tile registers give
  0.25 ns, so the input budget is 0.35 ns.
* ``bank_rdata`` comes from a buffer's read port.
  The access time of 218 ps with the 10% derate, about 20 ps of wire up the
  gap and the skew give about 0.35 ns, which the 50 ps early macro clock
  partly returns, so the budget is 0.45 ns.
* Tile outputs go to a top register or a buffer input.
  A wire of about 100 ps, a setup of 50 ps with derate, 30 ps of uncertainty
  and the skew give 0.3 ns, so the output budget is 0.35 ns.

The input minimums protect hold at FF, where the tile's registers may clock
later than the driver.
We allow the tile's register mean to run up to 15 ps after a driving
register's clock, and a buffer's read clock up to 100 ps ahead of that mean.
Another 10 ps covers the 5% derate on the top's tree below the last buffer
that both clock paths share, less the derate the tile already applies to its
own tree.
The tile's analysis adds up to 3 ps for its modelled driver.

* Registered inputs and ``scan_in`` come from an SDFHx1 whose clock-to-output
  at FF with the early derate is about 28 ps.
  The skew and derate take 25 ps of it, so their minimum stays 0.
* ``bank_rdata`` leaves the buffer 196 ps after its clock, which is its
  218 ps access time with the 10% early derate.
  Less 110 ps and the driver, 83 ps remain, so the minimum is 80 ps in both
  modes.
* ``scan_en`` keeps 0. It is constant in ``func`` and, in ``shift``, has
  a tree of about 0.1 to 0.4 ns in the tile, far above the skew.

The tree step aims the buffers' clock pins 50 ps ahead of the register mean
at FF and keeps them under 90 ps at SS, and the routes move them by up to
15 ps, so the budget uses the wider figure.
The target checks fail a layout whose buffer clock pins lead by more than
100 ps at FF or at SS.
Flat timing at FF, which ``make signoff`` runs, times every path across a tile
edge with the real clocks and judges its hold, so a layout whose clocks leave
these allowances is caught there.
Flat timing of the release 1.2 layouts at FF (``scripts/hold_margin.tcl``)
found the buffer clock pins 19 to 105 ps ahead of the top's register mean and
at most 86 ps ahead of the capturing tile's.
A tile's mean ran at most 14 ps after a driving register's clock.
In the tile's own terms the registered inputs arrived at least 30 ps and the
read data at least 122 ps after the mean.

Floorplan
---------

The top is a 2:1 rectangle in five horizontal bands.
From south to north they are the south strip, the eye-0 tile row, a center
channel, the eye-1 tile row and the north strip.
A west block and an east block close the ends.

* Each strip has a logic band along the die edge and a bank band next to
  its tile row.
  The logic band holds the fill pipeline, the job and pixel repeater
  registers and one composition-bus stage.
  The bank band holds each tile's four buffers as two facing pairs whose
  pin edges share a gap of about 10 um.
  Read data run up that gap to the tile's facing edge, and write data come
  down it from the logic band.
* The north row is the south row mirrored (``MX``), so every tile's pins face
  its own strip.
* Gaps between tiles are at most 12 um, and the center channel is 6 um.
* The west block holds the span and fill input registers, the dispatcher,
  the descriptor SRAMs (eye 0 toward the south strip, eye 1 toward the
  north), the register port, BIST and the test ports.
  The east block holds the pixel output register.
* ``comp_in`` enters the south logic band near the middle of the die, its
  first stage is there and its second in the north logic band above it.
  The bus crosses the tiles on M7.

Placement regions put the collector into the east block, the composition
stages under their pins and each tile's pair repeaters under its pair pins
during global placement.
Each tile's port registers (job, region table and BIST, 107 a tile) sit in
a region 12 um wide in the inner half of its strip's logic band, beside the
pair box and under the tile's pins for those ports, so that the dispatcher
or BIST in the west block has a whole cycle to them and the tile a whole
cycle from them.
The last tile of a row shares the region of the third, since from its own
pins the register would be 430 um from the west block.
They are removed before the first repair, so that port, clock and hold
buffers can sit next to the cells they serve.
Routing blockages keep M7 over the tiles for the bus and the straps, and
they are removed from the routed layout.

With ``A`` the tile's area at 58% utilization, ``s`` the strip height
(about 48 um), ``c`` the channel width and ``w_w + w_e`` the end blocks, the
die is ``H = 2h + c + 2s`` high and ``W = 4w + 3c + w_w + w_e`` wide, and
``W = 2H`` fixes the tile's width ``w`` and height ``h``.
At 25,000 cells the tile would be about 90 x 64 um and the top about
460 x 230 um.
With scan the tile's 15,600 cells need a core sized at 49.6% of the
synthesized area to reach 58% after global placement, which gives a tile of
88.0 x 63.2 um.
With strips of 51.8 um (a 16.1 um logic band, the 33.6 um buffers and
2.2 um of clearance), gaps of 6.0 um between tiles, a center channel of
6.5 um, a west block of 79.2 um and an east block of 24 um, the top is
473.0 x 236.5 um.
The tile's signals use M1 to M6 and its supply pins are on M6.
Top signals use M1 to M7, and over the tiles M7 carries the composition bus
and power straps only.

Clock tree
----------

The top's tree drives the top registers, the 34 macros' clock pins and the
eight tile clock pins.
Each tile's own tree sets its insertion delay, and the top's tree reaches
each tile pin early by that amount.
The macros' clock pins hang on the register tree about 50 ps ahead of the
register leaves at FF.
Each macro has a chain of its own: a head buffer at the nearest pin of a
tree net, up to two delay buffers and a tap buffer beside the macro.
The head keeps the long wire off the tree net, since a tree net that
carried seven tap wires delayed every register below it by up to 37 ps at
SS.
At FF a register's clock-to-output is 26 to 34 ps, while a macro input needs
50 ps of hold plus derate and uncertainty, so balanced clocks would need hold
buffers on about 2,700 macro pins.
Setup into a macro keeps over 700 ps with the offset, and the macro-output
paths gain the 50 ps.
The port budgets count from the register nearest the mean arrival, and that
register changes as the macro taps load the tree and as the routes are
estimated.
The layout reads the constraints again before each repair, so that the
ports are repaired against the reference that sign-off will pick.

Port register clocks
~~~~~~~~~~~~~~~~~~~~

An input's minimum delay of 0 counts from the register nearest the mean
arrival, so a port register clocked at the mean misses hold at FF.
The data leave at the reference register's early arrival and pass the
input buffer (about 15 ps), while the port register's clock arrives late and
the check adds 10 ps of uncertainty and about 7 ps of hold time.
With the tree at about 300 ps at FF, the 5% derates on the two clock paths
take about 30 ps, and no common path is credited against an input delay's
reference.
A register at the mean is therefore about 32 ps short, and up to 66 ps
where the reference runs early and the register late (run record Hold
buffers of release 1.5's top by cause).
A lead of ``x`` on the mean gives back about ``1.05 x``.

The lead is bounded by the register skew across tiles and top, at most
100 ps at both corners with every register counted.
In release 1.5's flat timing the latest tile register ran 30.5 ps after the
top's register mean at SS and 26.9 ps at FF, so no register may lead the
mean by more than about 69 ps at SS or 73 ps at FF.
A lead built from tree buffers is about 1.8 times larger at SS than at FF,
so SS binds.
We keep about 10 ps of that for a group's own spread and the drift to the
routed top, and bound each group's mean lead at 60 ps at SS.
The layout aims each group's mean lead at FF and stops at the bound.

=================================  ===========  ==============  ===================
Group (registers)                  Aim at FF    Bound at SS     Hold short at mean
=================================  ===========  ==============  ===================
``fill`` (535)                     35 ps        60 ps           up to 59 ps
``comp_in`` (512)                  35 ps        60 ps           up to 66 ps
``span`` (78)                      35 ps        60 ps           up to 44 ps
``pix_ready`` (34)                 20 ps        40 ps           up to 21 ps
=================================  ===========  ==============  ===================

The bound at SS is reached first, so the leads at FF come out at about
26 to 32 ps for the three large groups and 17 ps for ``pix_ready`` (run
record Release 1.6 gives each), and hold buffers still make up the rest on
the worst bits.
A trial with an aim of 40 ps and a bound of 66 ps reached no more.
The register port (``reg_clk``) is short by 9 ps at most and keeps its
clock, as do the scan inputs, whose first registers belong to other groups
or are single flops.

Setup on the port paths loses the lead at SS.
An input has 1,000 ps less its 450 ps (span and fill) or 550 ps
(composition bus) budget, 30 ps of uncertainty, the derates and a setup
time of about 25 ps, against the input buffer and the logic before the
port register.
On release 1.6's layout, before the repair after the tree, the worst input
paths keep 40 ps at SS (``pix_ready``, whose registers are the output
queue's read pointer), 98 ps (span, through the dispatcher's queue write),
199 ps (fill) and 220 ps (composition bus); the routed top keeps 115 ps
over all paths.
The outputs keep their registers at the mean, but for ``span_ready`` and
``pix_valid``, whose registers belong to the span and ``pix_ready`` groups
and launch early, so their output hold is repaired like any other
endpoint's.
The composition bus's two stages stay two ``core_clk`` cycles apart, since
the offset moves only the clock of the south stage, and the path between
them, which crosses the tiles on M7, gains the lead at setup and loses it at
hold, where it kept over 100 ps.
A port register's path to the next register loses the lead at hold too.
The fill stage's next registers had about 27 ps of hold to spare, so some of
them take a hold buffer instead of the port.
The scan hops out of a group lose the lead in the same way, one or two
buffers a hop, and a hop into a tile's chain reaches a register that the
tile's ``scan_in`` minimum of 0 assumes within 15 ps of its driver, so flat
timing judges those hops in shift mode at FF.

The layout builds the leads by query.
Before the tree, the registers that each group's input ports reach without
another register move behind a root buffer of their own, and the tree
builder gives each group a balanced subtree and reaches the root early by
that subtree's delay, as it does a clock gate.
It may copy a root to reach far registers.
After the tree, each root is fed from another tree net through a small head
buffer at that net's nearest pin, chosen for the arrival that gives the
lead, and the head is sized to bring the group's mean nearest the lead at FF
without passing the bound at SS.
Only the head's pin loads the tree net.
Sign-off lists these registers as clocked apart from the mean for pin
timing, so its port skew check leaves them out, and the flat timing's
register skew counts them.

Power grid and IR
-----------------

Bumps sit on a 50 um grid over the whole die, VDD where the bump's column
and row indices add to an even number and VSS elsewhere.
M9 straps alternate between the rails at a pitch that puts straps of both
rails under every 16 um pad.
M8 runs horizontal straps and M7 vertical straps, which cross each tile's M6
straps with via arrays.
Bank and logic bands carry continuous M8 straps of both rails, about 12 um
each, tied to every M9 strap above, and M5 straps tie onto each buffer's M4
rails.
The core grid's M5 straps stand 5.4 um apart a rail, so a 6 to 9 um row
between the tile buffers of a bank band may meet a strap of its rail near
one end only; each such row end gets an M5 strap of its own, put in just
before global routing so that placement and the clock tree do not move.
The tile's grid is M1 and M2 rails with M5 and M6 straps.
The top's M7 straps cross the eight tiles at four offsets, since their
pitch does not divide the tile pitch; the tile's own IR check feeds each
rail at the offset that gives it the highest drop.

Static IR must stay within 3% at 1.25 times the virus power at FF.
Drop is linear in current, so that is 2.4% at the virus power, shared as
0.6% inside a tile and 1.8% at the top.
Macro power is the specification's estimate, 2.5 mW a tile buffer and
1.0 mW a descriptor SRAM.
The flow gives sign-off a run-time copy of each macro view with its timing
and without power data, so that macro power is exactly the estimate.

Scan
----

The design has full scan and clock gating.
Each tile has four chains, and the top 17, each of one clock only.

* Chains 0 to 15 are ``core_clk`` chains.
  Top chain ``c`` holds the two chains of tile ``c / 2`` (tile chains
  ``2(c mod 2)`` and ``2(c mod 2) + 1``) and a share of the top's own
  ``core_clk`` registers in that tile's row.
  It walks east from its ``scan_in`` pin through one slice of the row and
  back west through another, taking the tile's chains where the hop is
  shortest, so that every hop stays short in ``func`` mode too.
* Chain 16 holds the ``reg_clk`` registers.
* No chain ends on a synchronizer's first stage.

The chains are stitched by place after global placement, which fixes each
chain's flops, its place among the tile chains and its last flop.
Once the clock tree is built, the flops of each chain are put in a new order
by clock net (``flow/scan/order.tcl``), because a hop between two leaf nets
of the tree loses hold to their skew and to the derate on the branches below
their common buffer, while a hop within one net keeps about 20 ps at FF.

* A chain walks the flops of one leaf net in turn, each from the flop
  nearest the last one.
* When a net is done, the next one is the nearest net, with every
  picosecond of hold that the hop would lose counted as 4 um of wire.
  The loss is estimated from the nets' arrivals at FF as the later capture
  clock plus 5% of both branches below the common net, so a hop mostly goes
  to a sibling net and from the later clock to the earlier.
* A tile chain is ordered whole.
  A top chain runs across the die, so it is ordered in windows of 100 flops
  along the placed walk, and its tile chains keep their places.
* No lockup latch is used: hops that remain short after the ordering get
  hold buffers from the repair.
  A buffer takes 0.073 um2 (``BUFx2``) or 0.102 um2 (``BUFx4``), and a
  lockup latch (``DLLx1``) 0.219 um2 and a clock pin on the tree.
  In the release 1.6 trials 369 of 431 buffered hops took one buffer and
  37 two, where buffers are smaller; 25 took three or four, where a latch
  would save 73 buffers in 21 hops.
  That saving does not reach the scan target, and latches would need a
  stitching step of their own, so none is used.
  Ordering the nets from the latest arrival to the earliest tripled the
  hop wire and failed setup by 63 ps, and a heavier price on hop loss
  (10 um a picosecond) left more buffers, so the price stays at 4 um.
* The clock gates' test enable is ``scan_en``.

``scan_en`` has a planned tree at the top.
Timing-driven global placement buffers the net while the cells still move,
and left chains of up to 85 buffers, about 4 ns from the port at SS.
Once the cells are placed, that buffering is taken out and the tree is
built anew: the sinks are halved along the longer side of their box until
a group holds at most 24, a buffer stands wherever four loads have
gathered, on the sink nearest its group's centroid, and the root stands at
the west port; the slew repair then puts repeaters on the long trunk wires.
The tree is not balanced, since ``scan_en`` has only to settle within the
shift period and its earliest arrival lies far above the clock skew.
It aims at under 2 ns from the port to the farthest pin at SS, with under
100 ps of slew.
At the top ``scan_en`` reaches registers of both clocks, so its input
budget is set on each, and each register is timed from its own clock; the
other clock's launch reaches the same pins as a crossing and is bounded by
one shift period.
The tile's own enable tree, built by the slew repair, reaches its 4,444
pins in 0.12 to 0.42 ns at SS with at most 165 ps of slew.

Release 1.5 ECO
---------------

Release 1.5 changes band 4's neighbour weights from (6, 5, 3, 2) to
(7, 5, 3, 1), as the interface document gives them in section Pixel
result, and nothing else.
It is an ECO on release 1.4's routed tile, so that the tile keeps its
placement, clock tree and wiring and the top keeps its whole layout.

What stays:

* The RTL, the locked bench and every flow script of both levels are
  release 1.4's, so ``make`` still builds release 1.4's databases and signs
  them off under their own configurations.
* The tile's ports, pins, outline, clock tree and the place of every
  start cell, and the top's netlist, placement, clock tree and wires on
  every layer.

What changes:

* ``eco/rtl.patch`` changes two rows of ``band_weight`` in the region
  select, ``eco/model.patch`` the same two weights in the reference model.
  ``make eco-src`` applies them to a copy of ``rtl/`` and ``tb/`` in the
  build folder, and the ECO's design files name that copy.
* The patched RTL is synthesized with the tile's own script and settings.
  Synthesis restructures logic far from the change (a structural
  comparison of the two netlists found 1,001 endpoints with other gates in
  front of them), so the cones are compared by function:
  ``scripts/eco_cones.py`` simulates both netlists on the same 16,384
  random patterns of every register and input.
  Four endpoints differ, ``u_select.s1_weight`` bits 0, 1, 3 and 4 (lane
  0's and lane 1's weight, bits 2 and 5 are equal in both tables).
  The new cone in front of them is the patched netlist's logic back to the
  first nets whose values the release 1.4 netlist already has: 8 cells, fed
  from 12 existing nets.
  Five cells of release 1.4 are read by those four bits alone.
* ``flow/eco/tile_eco.tcl`` works on a copy of release 1.4's final tile.
  It creates the 8 cells, finds each input net by its driver's instance
  and pin, moves the loads of each changed bit's old input net to the new
  net as they stand (so any buffers on the way stay), sweeps the five
  dead cells, places the new cells at the centre of their pins and
  legalizes them with every other cell locked, and routes the nets that
  gained or lost a pin again on the routed tile.
  The paths through the new cells are then timed at both corners on
  extracted parasitics.
  A miss there would be repaired on the new cells and nets alone, with
  every start cell and net held, and routed again.
  Antennas are repaired, the rows are filled again and the flow's own
  final report and GDS stream finish the tile.
* The top's results folder for the ECO holds copies of release 1.4's final
  top, and its GDS is merged again with the ECO tile's.
  The tile's abstract is unchanged, and the tile's timing views and
  parasitics are written anew from the ECO tile.

Each ECO level has its own sign-off configuration with the same locked
limits and a ``[frozen]`` table against release 1.4's final database.
The tile's keeps ports, pins, pin order, outline, clock tree and placement,
and excepts only the five swept cells.
Its goals bound the cells added at twice the changed cone (16) and the
cells moved at 0, and record the nets routed again.
The top's keeps ports, netlist, clock tree, placement, the base layers,
pins, pin order and outline, and every layer from M1 to M9.

Verification
------------

The reference model and the self-checking testbench are written from the
interface document.
The bench checks every pixel beat, every register read and the composition
bus against the model, and its runs are listed below.

=======================  ======================================================
Run                      Purpose
=======================  ======================================================
``test=workload``        sustained workload with fills streaming, image-like
                         content, prints ``FIGURE pixels_per_cycle``
``test=virus``           power virus: every lane blending over random texels,
                         every buffer read and written each cycle, bus and
                         fill data inverting each cycle
``test=bands``           edges and bands, limit values, window offsets
``test=backpressure``    random stalls on every stream, long output stalls
``test=desc``            descriptor writes during traffic and during loads
``test=fill_order``      fills meeting lane reads on one word
``test=bist``            BIST started in mid-traffic
``test=bist_stuck``      BIST with a stuck bit in one buffer model
``test=reset_core``      core reset alone
``test=reset_reg``       register reset alone, in each cycle of a transfer
``test=reset_both``      both resets together, from an unknown start
``test=regs``            register map and descriptor staging
=======================  ======================================================

Assertions in the tile hold the 14 and 15 cycle latencies, one read per bank
per cycle, and the queue limits, in every run.
