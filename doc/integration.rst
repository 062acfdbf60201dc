Wickham-FSA integration notes
=============================

Wickham-FSA is delivered as the block ``wfsa_top``, which contains eight
copies of the hardened tile ``wfsa_tile``, 32 tile buffers
(``fakeregfile_128x64``) and two descriptor SRAMs (``fakeram7_128x64``).
It is built in ASAP7 and runs ``core_clk`` at 1.0 GHz at SS (0.63 V,
100 C), with hold signed off at FF.
Ports, formats and ordering rules are given in the interface document
(Wickham-FSA interface), and the floorplan and clocking in the
implementation plan (Wickham-FSA implementation plan).

Every figure here names the run that made it, and the runs are recorded
with the project.
``release-1.6.1`` is the run of ``make signoff`` that built release 1.6's
design again with the lane count fixed and the top's floorplan checked
(run record Release 1.6.1).
``release-1.6`` is the release run of ``make signoff`` that built release
1.4's tile, the ECO tile and the new top and signed off all three
configurations (run record Release 1.6).
``release-1.5`` is the release run of ``make signoff`` that rebuilt
release 1.4 and its ECO and signed off all four configurations (run record
Release 1.5).
``release-1.4`` is the release run of ``make signoff`` with its whole
sign-off of both levels (run record Release 1.4).
``release-1.3``, ``release-1.2``, ``release-1.1`` and ``release-1.0`` are
the releases before it (run records Release 1.3, Release 1.2, Release 1.1
and Release 1.0).
They have the same pins as release 1.4, but their placement, scan order,
enable tree and clock trees differ; release 1.4's tile is release 1.3's.
``handoff-views`` is the first check of the timing views, on the layout
before release 1.0.
Power and drop are taken over the steady part of the virus traffic.

Release 1.6.1
-------------

Release 1.6.1 ships release 1.6's views unchanged: GDS, netlists, SPEF,
LEF and Liberty come from the same layout, built again by ``make signoff``
(run ``release-1.6.1``).
The interface document is more exact in places that an integrator's
register driver or reset sequence may rely on:

* A descriptor access behind a table load of its eye can take ``S`` up to
  20; ``L`` at 1.0 and 4.0 ns stays within 5 to 10 ``reg_clk`` cycles.
* An access in progress when ``core_rst_n`` falls may be acknowledged
  while the core reset is asserted, with its result from before it.
* With ``core_clk`` slower than nominal, a request whose ``reg_req`` is
  high at the first ``reg_clk`` edge after ``reg_ack`` falls can take up
  to two ``reg_clk`` cycles more than the latency formula (its request
  level rises on the third edge in place of the second), unless ``Tcore``
  is at most two thirds of ``Treg``.

Release 1.6
-----------

Release 1.6 lays the top out again around release 1.5's ECO tile, with the
port registers of the span, fill, composition and ``pix_ready`` inputs
clocked ahead of the register mean and most of the top's hold buffers
recovered (implementation plan, section Port register clocks).
Ports, pins, function, budgets and the tile are release 1.5's.
An integrator of release 1.5 takes these views of ``make handoff``
(``build/handoff``) in its place:

==================  ===========================================================
View                Release 1.6 against release 1.5
==================  ===========================================================
top GDS             new
top netlist         new
top SPEF            new, one a corner
top Liberty         new; arcs as below
top LEF, SDC        unchanged
tile views          unchanged but for the dates in the SPEF and GDS
==================  ===========================================================

The top's timing views moved at its pins as follows (``scripts/liberty_windows.py``
on release 1.5's and release 1.6's views, each table's first entry, worst
pin of each group, in ps).
An input's hold requirement is later where the hold buffers inside the
block went, and its setup requirement earlier where the port registers now
clock early.

============  =================  =================  ==================  ==================
Group         Setup at SS        Hold at FF         Output, latest SS   Output, earliest FF
============  =================  =================  ==================  ==================
span in       -87.4 to -79.5     222.1 to 236.0
span out                                            681.5 to 684.0      372.7 to 318.6
fill in       -102.2 to -192.6   225.6 to 239.0
fill out                                            637.8 to 739.9      342.5 to 406.6
pixel in      -59.0 to -62.2     230.6 to 229.7
pixel out                                           814.0 to 813.7      317.0 to 302.4
comp_in       -161.3 to -206.5   233.6 to 235.5
comp_out                                            660.7 to 649.7      319.7 to 317.0
register in   64.0 to 56.6       13.6 to 13.4
register out                                        270.6 to 275.4      99.2 to 98.3
============  =================  =================  ==================  ==================

The port budgets against the register mean are met as before (sign-off's
slack and port checks, run record Release 1.6); a chip that times the block
by its Liberty sees the windows above.
The figures in the rest of these notes are release 1.4's or release 1.5's
where they name those runs; the run record Release 1.6 compares the top's
with release 1.5's.

Release 1.5
-----------

Release 1.5 changes band 4's neighbour weights to (7, 5, 3, 1), as the
interface document gives them in section Pixel result, by an ECO on
release 1.4's routed tile.
Ports, pins, outline, clock tree, scan chains and the place of every cell
of release 1.4 are kept; 8 cells were added and 5 removed in each tile.
The top's layout is release 1.4's.
An integrator of release 1.4 takes these views of ``make handoff``
(``build/handoff-1.5``) in place of release 1.4's:

==================  ===========================================================
View                Release 1.5 against release 1.4
==================  ===========================================================
tile GDS            new
tile netlist        new
tile SPEF           new, one a corner
tile Liberty        new; arcs within 0.05 ps of release 1.4's, cell area
                    3,129.07 um2 (3,128.80)
tile LEF            unchanged
top GDS             the same top layout with the new tile merged at each
                    instance
top LEF, netlist,   unchanged
SDC
top SPEF            unchanged but for its date line
top Liberty         unchanged but for the block's area, 43,401.83 um2
                    (43,399.61), which counts the tiles' cells
==================  ===========================================================

Nothing of the top's own layout, netlist or constraints changes.
A chip that hardens the top itself takes the tile's GDS, netlist, SPEF and
Liberty alone.
The figures in the rest of these notes are release 1.4's where they name
``release-1.4``; the run record Release 1.5 compares every one of them with
the ECO's.

Hand-off views
--------------

``make handoff`` gathers the views of both levels into one folder.
It first compares the top's Liberty with the routed top (``make
check-views``, see Timing views) and stops if they differ.

==========  ==================================================================
View        Contents
==========  ==================================================================
GDS         the top with the tile's GDS merged at each instance, and the tile
LEF         the abstract of each level
Liberty     one view a corner (SS, TT, FF), each written in a session with
            that corner alone, from the functional constraints without the
            driving cell
Netlist     the routed netlist of each level
SPEF        each level's parasitics from its sign-off extraction, one file a
            corner, the ones its Liberty views were written from
SDC         ``func`` and ``shift`` constraints of each level
==========  ==================================================================

The memory macros' views are typical only, so timing through them carries
a 10% derate and every figure that rests on them is an estimate.
Sign-off reads a run-time copy of each macro's Liberty without power data,
so macro power is the specification's estimate (2.5 mW a tile buffer,
1.0 mW a descriptor SRAM).

Outline and pins
----------------

The block is a 473.04 x 236.52 um rectangle (2:1).
Its size follows the tile's LEF and changes if the tile is resized.
Signals use M1 to M7, and M8 and M9 carry power only.
Over the tiles M7 carries the composition bus and the supply straps.
Every signal pin is a 0.024 x 0.192 um shape on the die edge.
Positions are pin centers along the edge, from the top's LEF of
``release-1.3``; the pin script and the tile are the same in
``release-1.4``.

.. list-table::
   :header-rows: 1
   :widths: 8 8 58 20

   * - Edge
     - Layer
     - Ports, in order along the edge
     - Position (um)
   * - west
     - M4
     - eye 0 fill: ``fill_data[255:0]``, ``fill_keep[3:0]``, ``fill_addr[6:0]``
     - y 16.86 to 80.70
   * - west
     - M4
     - ``fill_ready``, ``fill_valid``
     - y 80.94 to 81.18
   * - west
     - M4
     - ``span_data[127:0]``, ``span_ready``, ``span_valid``
     - y 81.42 to 112.38
   * - west
     - M4
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``
     - y 112.62 to 113.34
   * - west
     - M4
     - ``scan_in[16:0]``, ``scan_out[16:0]``
     - y 113.58 to 121.50
   * - west
     - M4
     - ``reg_clk``, ``reg_req``, ``reg_rst_n``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - y 121.74 to 155.58
   * - west
     - M4
     - eye 1 fill: ``fill_addr[13:7]``, ``fill_keep[7:4]``, ``fill_data[511:256]``
     - y 155.82 to 219.66
   * - east
     - M4
     - eye 0 pixels ``pix_data[239:0]``
     - y 2.84 to 117.56
   * - east
     - M4
     - ``pix_ready``, ``pix_valid``
     - y 118.04 to 118.52
   * - east
     - M4
     - eye 1 pixels ``pix_data[479:240]``
     - y 119.00 to 233.72
   * - south
     - M5
     - ``comp_in[511:0]``
     - x 162.92 to 310.09
   * - north
     - M5
     - ``comp_out[511:0]``, each bit above its ``comp_in`` bit
     - x 162.92 to 310.09

West pins stand 0.24 um apart, east pins 0.48 um and the bus pins 0.288 um
(six M5 tracks a bit).
Bits run in index order from south to north and from west to east.

Supply
------

Supply comes from a bump array on a 50 um grid centered on the block:
10 columns and 5 rows, the first bump at (11.52, 18.26) um, each pad 16 um
square.
A bump is VDD where its column and row indices add to an even number and
VSS elsewhere, which gives 25 of each.
M9 straps 4 um wide alternate between the rails, each rail at a 10 um
pitch, placed so that a whole strap of each rail runs under every pad.
The feed points are squares on those straps under each pad of their own
rail, 250 for VDD and 238 for VSS.
The floorplan step writes them to ``signoff/wfsa_top.sources.toml``, and
sign-off judges the drop from there, so the bumps, the package and the
chip's own grid above M9 are not in the figures below.

Inside each tile the drop is judged by the tile's own sign-off, fed where
the top's M7 straps cross its M6 straps: they cross the eight tiles at four
offsets, and each rail is fed at the offset with the highest drop (VDD as
in tiles 2 and 6, VSS as in tiles 0 and 4).

The specification limits static drop at FF to 3% at 1.25 times the virus
power for the block as a whole.
Drop is linear in current, so that is 2.4% at virus power, shared as 0.6%
inside a tile and 1.8% at the top (implementation plan, section Power grid
and IR).
The measured figures are sign-off's, from run ``release-1.4``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 24 24

   * - Level
     - Limit at virus
     - Measured at virus
     - Left at 1.25 x virus power
   * - top
     - 1.8%
     - 1.217% (9.37 mV, VDD)
     - 0.729%
   * - tile
     - 0.6%
     - 0.186% (1.43 mV, VDD)
     - 0.518%
   * - block, top and tile
     - 2.4% (3% at 1.25 x)
     - 1.403%
     - 1.246%

====================================  ======================  =====================
Power at FF                           Block                   Memories and tiles
====================================  ======================  =====================
virus (bench ``test=virus``)          288.5 mW                185.7 mW
workload (bench ``test=workload``)    about 184 mW            about 143 mW
====================================  ======================  =====================

The virus row is sign-off's power over the steady window (run
``release-1.4``): the top's own cells 102.8 mW, each tile 12.68 mW, the
memories 82 mW at the specification's estimates and 2.2 mW on their
outputs.
Sign-off measures no workload power. The workload row adds the power
ratio's cell power over its window (40.7 mW at the top, 61.0 mW in the
tiles, run ``release-1.4``) to the same 82 mW of memories.

Clocks
------

``core_clk`` (1.0 ns) and ``reg_clk`` (4.0 ns) are asynchronous to each
other, and the only crossing is the register port's handshake, inside the
block.
Both have their own trees from their ports.
The insertion delay below is the latency from the clock port at a 20 ps
clock slew, without the on-chip variation derates, with sign-off's
parasitics (run ``release-1.3``; not measured again on release 1.4, whose
register tree is built the same way but whose memory clock pins hang on
chains of their own, see below).
Each cell gives the least, mean and largest latency in ps.

=====================  ======  =====================  =====================  =====================
Sinks                  Count   SS                     TT                     FF
=====================  ======  =====================  =====================  =====================
top registers          10,289  412.1 / 440.0 / 476.2  312.4 / 332.3 / 361.0  255.5 / 271.5 / 297.3
memory clock pins      34      293.5 / 352.6 / 435.1  223.0 / 269.3 / 334.1  182.6 / 222.4 / 278.7
tile clock pins        8       236.0 / 249.2 / 269.5  183.5 / 195.6 / 216.3  153.1 / 164.8 / 185.6
``reg_clk`` registers  145     63.7 / 64.9 / 65.7     47.9 / 48.9 / 49.8     38.6 / 39.5 / 40.5
=====================  ======  =====================  =====================  =====================

Each tile's own tree adds 171.5 to 198.4 ps at SS, 126.9 to 146.7 ps at TT
and 101.4 to 117.2 ps at FF behind its clock pin (its hand-off views of
``release-1.3`` at a 40 ps slew).
The memories' clock pins hang on the register tree ahead of the register
leaves on purpose (implementation plan, section Clock tree): in run
``release-1.4`` the tile buffers' clock pins lead the top's register mean
by 34.8 to 59.2 ps at FF and 60.0 to 86.4 ps at SS (flat timing), and the
target checks fail a lead above 100 ps, which the tile's read data budget
assumes.
Register skew across tiles and top is 50.3 ps at SS and 46.0 ps at FF
(run ``release-1.4``, flat timing), against a limit of 100 ps.

Resets
------

Both resets are active low and asserted asynchronously.
Each is released synchronously to its own clock by a two-stage
synchronizer inside the block, and both clocks must run during a reset.

==============  ==================================  ================================
Reset           Minimum low time                    Released through
==============  ==================================  ================================
``core_rst_n``  32 ``core_clk`` cycles              synchronizer, then a four-stage
                                                    pipeline into the tiles
``reg_rst_n``   8 ``reg_clk`` cycles                synchronizer
==============  ==================================  ================================

``span_ready``, ``fill_ready`` and ``pix_valid`` are low while the core
reset is asserted, and ``reg_ack`` while the register reset is.
The composition bus keeps moving through a core reset.
What each reset discards is listed in the interface document, section
Resets.
With ``test_mode`` high the synchronizers are bypassed and each reset port
drives its registers directly.

Port timing
-----------

Every port has a register next to it.
Budgets are the specification's and count from the mean clock arrival at
the port registers, not from the clock port.
An input delay of 0.45 ns means the chip may take up to 0.45 ns after that
edge to deliver the input, and the block uses the rest of the period.
Minimum delays are 0 throughout, so no input may change before that edge.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Ports
     - Clock
     - Input, func
     - Output, func
     - Either, shift
   * - ``span_*``, ``fill_*``, ``pix_*``
     - ``core_clk``
     - 0.45 ns
     - 0.40 ns
     - 4.0 ns
   * - ``comp_in``, ``comp_out``
     - ``core_clk``
     - 0.55 ns
     - 0.55 ns
     - 4.0 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 1.6 ns
     - 1.6 ns
     - 4.0 ns
   * - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``test_mode``
     - ``core_clk``
     - 0.40 ns
     - 0.40 ns
     - 4.0 ns
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``reg_clk``
     - 1.6 ns
     - 1.6 ns
     - 4.0 ns

Scan and test ports take 40% of their clock's period in both modes, and in
``shift`` every port takes 40% of 10 ns.
Every input is timed with a ``BUFx2_ASAP7_75t_L`` driver and every output
with a 4 fF load.

The resets have no budget against a clock.
In ``func`` a path from ``core_rst_n`` may take 2 ns and one from
``reg_rst_n`` 4 ns, without the clock latency, and in ``shift`` each may
take 10 ns.
Hold is not checked from either.
``test_mode`` and ``scan_en`` are held low in ``func``.
In ``shift`` ``test_mode`` is held high and ``scan_en`` is free: it has the
4.0 ns budget on both clocks, each register being timed from its own
clock, and a path from the other clock's budget to the same pin is bounded
by one shift period without the clock latency.

The tile's own budgets ship with its views and are derived in the
implementation plan (section Port budgets).
They count from the mean clock arrival at the tile's registers.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Tile ports
     - Input, func
     - Input minimum
     - Output, func
   * - ``tile_rst_n``, ``job_*``, ``rgn_*``, ``pair_pop``, BIST inputs
     - 0.35 ns
     - 0
     -
   * - ``bank_rdata``
     - 0.45 ns
     - 80 ps
     -
   * - ``job_credit``, ``bank_ren``, ``bank_raddr``, ``pair_valid``, ``pair_data``, ``bist_fail``
     -
     -
     - 0.35 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 0.40 ns
     - 0
     - 0.40 ns

In ``shift`` every tile port takes 4.0 ns.
The read data keep an 80 ps minimum in both modes. It is the buffer's
earliest access at FF (196 ps) less the clock lead, derate and driver that
the plan allows for.
In flat timing at FF the paths from the buffers into the tiles hold
+102.3 ps and those across tile edges +19.8 ps (run ``release-1.4``).

Timing views
------------

The Liberty views describe the block at its clock ports, so they include
the clock insertion that the budgets above leave out.
Run ``handoff-views`` showed how they must be read:

* Setup and hold tables include the on-chip variation derates (5% on cells
  and nets, 10% on the memories) and no clock uncertainty.
* Clock-to-output tables carry no derate. A chip that derates cell delays
  by 5% times them as the routed block is timed.
* An output table's load axis is the total capacitance with the pin's own,
  and the timer adds the pin's capacitance to the external load.
* With ideal clocks the timer takes the views' insertion delay back out of
  every arc, so the block must be timed with propagated clocks.
* No exception is in the views. Each reset is checked against one period
  of its own clock with the clock latency, where the constraints allow 2 ns
  and 4 ns without it (see Port timing).
* ``scan_en`` is timed as a 1 GHz input in the views, with a setup of
  about 1.14 to 1.19 ns to ``core_clk`` at SS on the sampled arcs (run
  ``release-1.4``; 3.68 ns in ``release-1.3``), so the chip must hold it
  low by case analysis in functional timing and time it in shift.

``make check-views`` times 142 sampled arcs from every port group at SS
and FF, in the views and in the routed block with sign-off's parasitics,
and fails where they differ by more than 5 ps.
The views of both levels are written from sign-off's parasitics, which
ship with them, and pass it in run ``release-1.4`` with no explained arc.

=====  ======  ====================  ====================
Level  Arcs    Largest at SS         Largest at FF
=====  ======  ====================  ====================
top    142     0.7 ps                0.6 ps
tile   130     1.9 ps                1.9 ps
=====  ======  ====================  ====================

The tile's arcs are checked by ``make check-views-tile``.
Every tile ``scan_out`` port has a buffer that drives the port alone.
The table below is from run ``handoff-views``, on views written from the
flow's own extraction before that.

.. list-table::
   :header-rows: 1
   :widths: 50 20 20

   * - Largest difference, view minus routed
     - SS
     - FF
   * - ``core_clk`` input hold
     - -16.7 ps
     - -15.3 ps
   * - ``core_clk`` late output
     - -19.7 ps
     - -20.0 ps
   * - ``scan_en`` setup to ``core_clk``
     - +52.7 ps
     - +29.1 ps
   * - ``reg_clk`` arcs
     - within 3.0 ps
     - within 1.3 ps

Scan
----

The block has full scan, and its clock gates take ``scan_en`` as their
test enable.
There are 17 chains, each of one clock.
Chain ``c`` of 0 to 15 holds 632 to 656 of the top's own ``core_clk``
registers and the two chains of tile ``c / 2`` with 1,093 registers each.
Chain 16 holds the 143 ``reg_clk`` registers.

To shift, hold ``test_mode`` and ``scan_en`` high and run both clocks at
10 ns; lower ``scan_en`` for a capture cycle.
The ``shift`` mode times both, with ``scan_en`` free.
A bit driven on ``scan_in[c]`` before a rising edge leaves on
``scan_out[c]`` after as many rising edges as the chain is long.
ASAP7's scan flip-flops have an inverted output only, so a chain of odd
length returns the bit inverted.

=========  ====================================  ======================
Chains     Lengths                               Inverted
=========  ====================================  ======================
0 to 15    2,818 to 2,842                        4, 7 to 14
16         143                                   16
=========  ====================================  ======================

The lengths come from the chain report of ``release-1.4``, written once
the chains are ordered by clock net after the tree, with the tile's own
report.
The scan shift simulation of every chain passed on that run's routed
netlist, with every other input held low, the resets included.

Memory BIST
-----------

BIST is run through the register port.
A write of 1 to bit 0 of ``BIST_CTRL`` (address ``0x100``) starts it and is
acknowledged at once.
``span_ready`` and ``fill_ready`` then fall, accepted traffic drains, and
March C- runs over all 34 macros.
With no traffic in flight the test takes 1,356 ``core_clk`` cycles.

``BIST_STAT`` (address ``0x101``) reads:

============  ===========================================================
Bits          Meaning
============  ===========================================================
``[0]``       busy
``[1]``       done
``[33:2]``    tile buffer fails, tile ``t`` bank ``b`` at bit ``2 + 4t + b``
``[34]``      eye 0 descriptor SRAM fail
``[35]``      eye 1 descriptor SRAM fail
============  ===========================================================

The fail bits stay until the next start or a core reset.
A start while BIST is busy has no effect, and descriptor accesses during
BIST are acknowledged without effect and read 0.
After BIST both row tables are invalid and the buffer and descriptor
contents are undefined until written again.

Known limits
------------

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Limit
     - Figure
     - Run
   * - Timing views against the routed top with sign-off's parasitics
     - within 5.0 ps on 142 sampled arcs at SS and at FF
     - ``release-1.4``
   * - Hold slack at FF
     - +9.0 ps at the top, +6.8 ps flat
     - ``release-1.4``
   * - Register skew across tiles and top
     - 50.3 ps at SS, limit 100 ps
     - ``release-1.4``
   * - Port register skew at the top, worst corner
     - 17.9 ps against 50 ps
     - ``release-1.4``
   * - Tile buffers' clock lead against the top's register mean
     - 86.4 ps at SS and 59.2 ps at FF at most, against the 100 ps that the
       tile's read data budget assumes
     - ``release-1.4``
   * - Static IR drop at the top
     - 1.217% against 1.8%, at repeater clusters of the fill and bus paths
       along the north and south die edges, not worked
     - ``release-1.4``
   * - Global routing overflow at the top
     - 2,313 tracks in the last pass, over the bank bands beside the third
       buffer of tiles 0, 1, 4 and 5; detailed routing clean
     - ``release-1.4``
   * - Static IR drop inside a tile
     - fed at the crossing offset of the routed top with the highest drop,
       and the other offsets judged only by grid analysis of release 1.1
     - ``release-1.4``
   * - Memory timing
     - typical views only, 10% derate at every corner
     - -
   * - Capture with ``test_mode`` high
     - not a timed mode
     - -
   * - DRC
     - 476 of 1,152 windows drawn over three draws, no marker
     - ``release-1.4``
   * - The tile's views against its sign-off parasitics
     - within 5.0 ps on all 130 sampled arcs at SS and at FF
     - ``release-1.4``
   * - Virus power
     - pixel beats (0.5 a cycle) and open tile clock gates (29.2%) below
       the workload's (1.0 and 34.7%)
     - ``release-1.4``
   * - Gate-level simulation
     - a harness with the kit's flip-flop tables fails the bench in
       Verilator, one with end-of-step flip-flops passes on the same netlists
     - -
