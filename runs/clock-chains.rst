SRAM clock chains and the flat hold gap
=======================================

The top clocks its 32 tile buffers and two descriptor SRAMs ahead of the
register leaves, so that their inputs need no hold buffers at FF.
The tile's read data minimum of 80 ps allows each buffer's clock pins to
lead the mean of the top's registers by at most 100 ps (plan, section Port
budgets).
Release 1.3 aimed the lead at 50 ps at FF and did not hold it, and no check
bounded it.
The runs below measured the lead, traced where its spread comes from and
why the top's port register skew rose from 22.3 to 36.9 ps, and took apart
the gap between a tile's hold alone and in flat timing.
All runs start from the release-1.3 build of af58062 and rebuild the top
from its tree stage with four threads.

Buffer clock lead
-----------------

The target checks now take the lead of the 64 buffer clock pins from flat
timing, at FF and at SS, and fail above 100 ps.
On the release-1.3 layout they read -7.2 to 90.1 ps at FF and 4.9 to
148.1 ps at SS, so the line fails there.
Timed with the tile's views instead of its netlist, as sign-off times the
top, the figures are 1 to 7 ps lower (-8.1 to 86.2 and 2.1 to 140.7 ps).

The spread is made at the tree step, not by the routes.
The tree step's own log already gave -3.1 to 87.1 ps at FF, and from the
tree to the routed top each pin moved by -14.5 to +11.4 ps (median +1.1).
Three causes add up:

* The tree nets near a bank band arrive in steps of 15 to 65 ps at FF
  (near ``u_buf_t0_b1``, 165.7 ps and then 229.8 ps), so no choice of tap
  net could land within 5 ps of the aim, whatever the passes did.
* The tap loop priced every move with the arrivals read before any tap was
  hung on the tree, and stopped after its fourth pass with 11 taps still
  moving.
* The aim was set at FF alone, but the branches to the tiles' clock pins
  gain less delay from FF to SS (1.48 to 1.54 times) than the register mean
  does (1.62 times). A tap on ``clknet_leaf_6`` led by 55 ps at FF and
  116 ps at SS.

Each SRAM's clock now comes through a chain of its own
(``flow/top/post_cts.tcl``): a head buffer at the nearest pin of a tree net,
up to two ``BUFx2`` delay buffers, and the tap buffer beside the SRAM.
The tree net, the count of delay buffers and the head's size are chosen
from fresh arrivals at both corners, towards 50 +- 5 ps at FF and at most
90 ps at SS, which leaves 10 ps for the drift to the routed top.
After its passes 5 of the 34 chains stay outside that window, four of them
late at FF (34.3 to 44.3 ps) and one at 90.7 ps at SS.

=====================================  ===================  ===================
Buffer clock pins ahead of the         Release 1.3          Chains
register mean (64 pins)
=====================================  ===================  ===================
Tree step, FF, placement estimates     -3.1 to 87.1 ps      34.3 to 52.0 ps
Tree step, SS, placement estimates     10.2 to 144.8 ps     67.0 to 90.8 ps
Routed, FF, flow's extraction          -6.5 to 83.8 ps      31.0 to 52.1 ps
Routed, SS, flow's extraction          4.1 to 138.0 ps      56.4 to 89.9 ps
Routed, FF, flat timing                -7.2 to 90.1 ps      30.9 to 55.5 ps
Routed, SS, flat timing                4.9 to 148.1 ps      60.9 to 97.2 ps
=====================================  ===================  ===================

The first two rows count all 66 SRAM clock pins.
In the first routed run the routes took 13.6 to 15.0 ps of lead from the
three chains on ``clknet_leaf_6``, a branch to a tile clock pin, and moved
the others by -1 to +5 ps.
Flat timing reads the lead about 4 ps higher at SS than the tile's views
do, because the top's register mean comes 10 ps later at SS (5 ps at FF)
with the tile's netlist in place, so 2.8 ps remain under the 100 ps.

Port register skew
------------------

Sign-off's worst port register on release 1.3 is ``u_comp.south_stage[31]``
(a ``comp_in`` register), 36.9 ps after the mean at SS and 25.4 ps at FF.
Its clock runs through ``clknet_5_3_0_core_clk``, which carried seven SRAM
taps with wires from x = 53 to 238 um.
That net took 36.7 ps of wire delay at SS from its driver to the next
buffer.
The skew is measured against the mean, not against the reference register,
so the reference register plays no part; the fault was the tree's, loaded
by the taps after it was balanced.
With the heads standing at the tree nets, the register mean moves by
2.1 ps at FF while the chains are built (9.6 ps in release 1.3), and the
worst port register is ``u_collect.pix_data[470]``:

==========================  ===========  ===========
Port register skew          Release 1.3  Chains
==========================  ===========  ===========
SS, sign-off                36.9 ps      25.2 ps
FF, sign-off                25.4 ps      18.3 ps
==========================  ===========  ===========

Flat hold gap
-------------

In flat timing at FF, 74 tile endpoints (50 in ``u_select``, 12 each in
``u_xform_own`` and ``u_xform_neighbour``) read up to 20.35 ps less hold than
in the tile alone, only in functional mode.
The loss is in a full adder's delay.
On ``u_tile_0/u_xform_own.s3_u_lane[6]``, ``_17812_`` (``FAx1``) takes 22.96 ps
from A to SN alone and 2.82 ps flat:

::

    alone  2.71   30.65   22.96  167.69 ^ _17812_/SN (FAx1_ASAP7_75t_R)
    flat   2.71   28.80    2.82  285.05 ^ u_tile_0/_17812_/SN (FAx1_ASAP7_75t_R)

The layout tool's timer lowers a gate's delay where it finds inputs that
carry one signal switching together (its joint-input model, on by
default), and its delay report gives this arc 21.2 ps less delay and
5.9 ps less slew for it (the tool notes quote the line).

Each tile's ``job_data[2:0]`` is tied at the top to the tile's lane index
and a zero (``{k % 4, 0}``).
In flat timing those ties are constants inside the tile, and with
``scan_en`` held at 0 the scan flip-flops pass D, so the timer finds joint
inputs that the tile alone, with ``job_data`` free, cannot see.
The loss follows the tie pattern: tiles 0, 2, 4 and 6 lose up to 20.3 ps,
tiles 3 and 7 12.2 ps and tiles 1 and 5 2.5 ps.
With ``scan_en`` free, or with the joint-input model off, the flat path
reads 22.96 ps and 38.48 ps of slack, as alone (38.50 ps).
OpenSTA times the same flat path at 22.96 ps (38.46 ps of slack), so
sign-off does not see the gap.
Flat timing keeps the model on, since it is the more cautious reading.

Tile hold margin
----------------

``scripts/hold_margin.tcl`` timed every tile endpoint alone and flat on the
release-1.3 layouts (sign-off parasitics, FF), 67,640 endpoints over the
eight instances in each mode:

===========================================  ==========  ==========
Flat minus alone                             func        shift
===========================================  ==========  ==========
Every endpoint, worst                        -20.35 ps   -0.02 ps
Joint-input endpoints (74), worst            -20.35 ps   none
Joint-input endpoints, least slack alone     35.12 ps
Joint-input endpoints, least slack flat      18.15 ps
Every other endpoint, worst                  -0.10 ps    -0.02 ps
Every other endpoint, 0.1th percentile       -0.02 ps    -0.02 ps
===========================================  ==========  ==========

The repair raises only endpoints under the margin, so the margin has to
cover the loss of every endpoint that can come near it.
Apart from the joint-input endpoints the loss is at most 0.10 ps, and with
the allowance of about 2 ps for the repair's wire estimates 3 ps still
holds.
The joint-input endpoints lose up to 20.35 ps, but they keep at least
35.12 ps alone, so none comes near the margin, and flat timing in
``make signoff`` fails any layout where one of them falls under 0.
A margin that covered their loss as well (about 23 ps) would pad the
41,976 endpoints under 30 ps alone for a loss that they do not have.
``HOLD_SLACK_MARGIN`` stays at 3 ps, and the tile is not rebuilt.

Hold buffers and timing
-----------------------

The layout was rebuilt from the tree stage, signed off for slack and
clocks (``signoff run --only slack,clocks``), and timed flat on sign-off's
parasitics:

=====================================  ===============  ===============
Figure                                 Release 1.3      Chains
=====================================  ===============  ===============
Hold buffers, top                      9,647            8,165
Hold buffers over the die              14,071           12,589
Placed cells, top                      73,221           72,258
SLVT share, top                        7.06%            7.38%
Setup, SS, sign-off                    +92.5 ps         +107.1 ps
Hold, FF, sign-off                     +6.9 ps          +4.3 ps
Register mean, SS, sign-off            436.4 ps         421.8 ps
Setup, SS, flat                        +37.5 ps         +37.4 ps
Hold, FF, flat, both modes             +6.8 ps          +4.3 ps
Hold, FF, tile to memory, flat         +27.6 ps         +35.3 ps
Hold, FF, memory to tile, flat         +91.9 ps         +92.5 ps
Register skew, SS / FF, flat           64.1 / 45.6 ps   55.2 / 48.3 ps
=====================================  ===============  ===============

The tree stage's hold repair put in 5,980 buffers (7,190), global routing
2,133 (3,377) and the routed ECO 104 (123), and the ECO's trim took out 52
(1,042).
By the pins that they protect (``make hold-census``), the top's hold
buffers fell on every kind, memory inputs included, although the lowest
buffer lead at FF is now 31 ps:

==================  ===========  ===========
Protected pin       Release 1.3  Chains
==================  ===========  ===========
Scan input          1,618        1,427
Memory input        225          134
Scan enable         9            7
Output port         73           22
Data input          7,722        6,575
From input ports    6,324        4,998
==================  ===========  ===========

The worst hold path is now on the register port (``reg_wdata[32]`` into
``u_regport.wdata_in[32]``), which the chains do not touch.
The top's two new target lines (release 1.4) fail on 72,258 cells and
7.38% SLVT, as expected.

Trials that failed
------------------

* The first chain loop sized the head and added delay buffers without
  pricing them when it chose a net, and ended with 8 chains outside the
  window. Adding the count of delay buffers to the choice without sizing
  first made the passes swing between 4 and 8 chains outside.
* Aiming the chains again after global routing, on the router's
  parasitics, made things worse. Those estimates put the register mean
  33 ps later at FF than the tree step did (302.6 against 270.0 ps, and
  the routed top reads 251 to 269 ps), moving a head changed the mean by up
  to 9 ps, and the chains ended 39.4 to 119.5 ps ahead at FF. Sizing alone
  on those parasitics could not speed up the late chains (23.2 ps stayed at
  23.4 ps). Neither was kept.
* A bound of 85 ps at SS, to leave room for flat timing's higher reading,
  left 14 chains outside the window at the tree step and one of them at
  103.6 ps at SS, where the passes could no longer trade the two corners.
  The bound stays at 90 ps.

Not checked
-----------

* The trial figures come from the flow's extraction; the sign-off
  figures above come from ``signoff run --only slack,clocks`` and flat
  timing on its parasitics, not from a whole sign-off run.
* The lead after routing still moves by up to 15 ps on the chains that tap
  the tiles' clock branches; the 10 ps kept at SS covered it here, with no
  margin to spare where it counts at FF.
* Why the router's parasitics put the register mean 33 ps late was not
  traced, nor why flat timing puts the top's register mean 10 ps later at
  SS than sign-off does with the tile's views (431.7 against 421.8 ps; the
  view's clock pin is 8.8 fF, close to the tile's own 8.6 fF).
