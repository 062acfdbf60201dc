Hold-buffer recovery
====================

Release 1.2 carried 47,665 hold buffers over the die, 13,409 in the top and
4,282 in each tile (run record Hold buffers at both levels names the
causes).
The runs below removed them at those causes, one level at a time, and were
judged at global route with the hold census (``make hold-census``, which
runs ``scripts/hold_census.tcl`` and ``scripts/hold_stages.py``) before any
of them went to routing.
Each trial rebuilt the level from the stage that changed, in a trial clone
at four or eight threads; the counts of one trial move by some hundreds with
the repair's own choices, so only larger differences decided anything.

Scan order by clock net
-----------------------

The chains were stitched by place after global placement, so most hops ran
between flops of different leaf nets of the clock tree, which the tree does
not exist yet to show.
``flow/scan/order.tcl`` now walks each chain again once the tree is built.
It keeps the chain's flops, its place among the tile chains and its last
flop, so chain counts and lengths do not change.
We tried three orders, first in the tile with the release-1.2 margin of
15 ps:

================================================  =========  =========  ======================
Tile trial (hold buffers after tree + at          Hop wire   Crossings  Hold buffers
global route)                                                           
================================================  =========  =========  ======================
Release 1.2, placed order, margin 15 ps           5.4 mm     2,818      3,594 + 688 = 4,282
Nets by arrival in 2 ps bins, windows of 300      12.0 mm    870        2,664 + 198 = 2,862
Tree depth first, windows of 300                  17.7 mm    870        2,402 + 174 = 2,576
Tree depth first, margin 5 ps                     17.7 mm    870        1,032 + 132 = 1,164
Nearest net, hold loss priced, margin 5 ps        10.6 mm    447        1,008 + 159 = 1,167
Same, margin 3 ps, read data budget 80 ps         10.7 mm    446        344 + 209 = 553
================================================  =========  =========  ======================

Hop wire and crossings here are ``order.tcl``'s own count, from port to
port.
Sorting by arrival alone left 751 buffered crossings of 880, because a hop
between two nets also loses the 5% derates on the branches below their
common buffer, about 10 ps at FF between distant leaves.
The depth-first order made consecutive nets siblings and halved that.
The order kept is greedy: it finishes a leaf net, then goes to the nearest
net, where each picosecond of estimated hold loss (later capture clock plus
5% of both branches below the common net, at FF) counts as 4 um of wire.
It gave the depth-first order's count with 40% less wire.

At the top the first orders failed on wire.
Depth first over windows of 300 flops doubled the hop wire (108.5 mm), the
heavier scan nets left three paths short of setup after sizing, and the
setup repair then took out 7,900 buffers and put in 8,800 elsewhere,
after which the input ports needed 7,756 hold buffers instead of 5,571.
Ordered whole, the greedy walk sent some hops across the die and missed
setup on an SI pin by 263 ps.
The top therefore orders each chain in windows of 100 flops along the
placed walk, and its setup repair after the tree keeps the slew repair's
buffers (``SKIP_BUFFER_REMOVAL``):

================================================  =========  =========  ======================
Top trial                                         Hop wire   Crossings  Hold buffers after
                                                                        tree + at global route
================================================  =========  =========  ======================
Release 1.2, placed order                         47.2 mm    6,186      10,405 + 2,063
Tree depth first, windows of 300                  108.5 mm   2,571      8,806 + 1,385
Tree depth first, windows of 60                   94.3 mm    3,180      9,233 + 2,297
Greedy, whole chain                               58.7 mm    2,107      7,513 + 1,882
Greedy, windows of 100                            63.3 mm    2,895      9,391 + 1,910
Same, setup repair keeps slew buffers             63.3 mm    2,895      7,026 + 1,270
================================================  =========  =========  ======================

Measured on the final layouts as the release-1.2 record measured them
(centre to centre between consecutive flops), the hop wire is 10.2 mm in
the tile (5.3 mm in release 1.2) and 59.6 mm at the top (44.9 mm), with
442 and 2,819 hops between leaf nets (2,815 and 6,186).
Of those, 115 in the tile and 1,121 at the top still carry hold buffers
(115 and 1,499 buffers); no hop on one net does.
A lockup latch on each would replace 1.3 buffers on average, so none was
put in.

Tile margin and input budgets
-----------------------------

The tile repaired hold with 15 ps of margin on top of the 10 ps
uncertainty, because hold inside a tile was thought to read worse in flat
timing.
``scripts/hold_margin.tcl`` timed every endpoint whose launch and capture
registers sit in one tile instance, alone and in flat timing of the
release-1.2 top (sign-off parasitics, FF, both modes), 67,640 endpoints over
the eight instances:

==========  =========  ==========  ==========  ======  ======================
Mode        Worst      0.1th pct.  1st pct.    Median  Flat slack below 0 ps
==========  =========  ==========  ==========  ======  ======================
func        -20.9 ps   -1.9 ps     0.0 ps      0.0     0
shift       -0.02 ps   -0.01 ps    -0.01 ps    0.0     0
==========  =========  ==========  ==========  ======  ======================

In flat timing each clock path gains the top's tree, whose derate costs
about 18 ps of skew, and the reconvergence credit returns the same 18 ps
within 0.03 ps.
Every endpoint within 30 ps of hold alone moves by at most 0.05 ps.
The 72 endpoints that move more (a full adder's delay in
``u_xform_own`` and ``u_select`` reads 10.5 ps alone and -10.2 ps flat,
only with ``scan_en`` held at 0 in the flat run) keep at least 27.7 ps
flat, and the cause was not found.
The margin is now 3 ps, the measured 0.05 ps and an allowance of about
2 ps for the repair's wire estimates.

The tile's input minimums are derived in the plan (section Port budgets).
The read data leave the buffer at least 196 ps after its clock at FF, and
less 100 ps of clock lead, 10 ps of derate and 3 ps for the modelled
driver, ``bank_rdata`` gets a minimum of 80 ps in both modes; sign-off's
port entries match.
The registered inputs keep 0, since a register's 28 ps clock-to-output at
FF is used up by the allowed skew and derate.
In the release-1.2 flat timing the read data kept +97.7 ps without their
tile hold buffers, and in the tile's own terms arrived at least 122 ps
after the mean.

Input ports of the top
----------------------

On the release-1.2 layout (sign-off parasitics, medians) a ``fill_data``
bit needs its hold buffers for these parts at FF:

=================================================  ===========  ===========
Part                                               fill_data    comp_in
=================================================  ===========  ===========
Reference pin, early latency                       260.7 ps     260.7 ps
Port register, late latency                        296.7 ps     286.8 ps
Share of that gap from the 5% derates              38.8 ps      37.6 ps
Register's distance from the mean                  -2.8 ps      -11.4 ps
Library hold and uncertainty                       16.9 ps      16.9 ps
Path without hold buffers                          16.2 ps      14.9 ps
Short of the 10 ps margin                          44.4 ps      37.7 ps
=================================================  ===========  ===========

The registers already sit at or ahead of the mean, so most of the need is
the derates on a tree of about 280 ps, which a port path cannot take back,
plus uncertainty and margin.
The reference was also stale: it was picked when the constraints were read
on the tree, and the SRAM taps then moved the register mean by 11 ps, so
every port was repaired against a reference that sign-off would not pick.
The flow now reads the constraints again after the taps and the scan
order, at global route and in the routed ECO
(``flow/top/tree_constraints.tcl``).
Read again only after the taps, the top's hold buffers at global route
fell from 12,756 to 11,979.
Without the reads at global route, a trial whose reference register
happened to clock 30 ps late at global route put 5,920 hold buffers on
output ports there.

Trials that clocked the port registers earlier through the tree did not
pay: re-tapping them on nearby tree nets, lifting each leaf one net higher,
and new branch buffers per second-level or leaf-parent net gave 10,813 to
14,109 buffers after the tree (10,405 before), because the added loads
delayed the whole tree by 5 to 14 ps while the reference stayed fixed, and
the branch trials spread the port registers up to 67 ps from the mean at
SS, over the 50 ps limit.
Those trials ran before the reference was read again.

With the reference read again, one more trial gave the 512 ``comp_in``
port registers (``u_comp.south_stage``, whose next hop keeps at least 69 ps
of hold at FF) an earlier clock: each leaf net that held only these
registers had its buffer moved up one stage, shared leaves got a tap buffer
on the same net, and the two upper drivers and the group buffers were
sized to the aim.
They then clocked 16 to 30 ps ahead of the mean at SS, but only 7 ps
behind to 7 ps ahead at FF, since the lead came from one buffer stage that
is faster at FF.
On the routed top the hold buffers fell from 9,647 to 8,764, but setup fell
from +89.1 to +61.5 ps (flow's extraction) and the input slew of the two
upper drivers rose to 161 and 183 ps at SS.
It was not taken into the release.

Barred cells at placement
-------------------------

With the new chains and reads of the constraints, the barred list set in the
placement hook before the scan enable's repair gave the better layout of
two otherwise equal trials (flow's extraction):

================================================  ===========  ===========
Top trial                                         List in the  ECO swap
                                                  hook         only
================================================  ===========  ===========
Hold buffers after tree                           7,190        6,978
Hold buffers added at global route                3,377        5,660
Hold buffers added by the routed ECO              123          316
Hold buffers in the final layout                  9,647        11,386
Setup, hold after the ECO (flow's extraction)     +89.1 ps,    +73.3 ps,
                                                  +9.7 ps      +1.7 ps
Barred buffers swapped by the routed ECO          0            74
================================================  ===========  ===========

The list is therefore in force in the hook, and the ECO's swap stays as a
guard.

The hook's layout has a cost that the hold census does not show.
Before its repair the tree stage missed setup by 205 ps on the BIST fail
repeaters (``u_tile_3/bist_fail`` through 16 repeaters to
``u_mbist.tile_fail_rep``) and by 169 ps on region data, and sizing alone
left 81 ps, so the setup repair inserted 11,152 buffers (``rebuffer*``),
against the 1,739 hold buffers that this layout saved.
In the other trial, as in release 1.2, sizing alone met setup after the
tree.
The release keeps the hook's layout for its hold margin at sign-off (+6.9
ps, where the other trial held +1.7 ps on the flow's extraction), and its
top has more placed cells than release 1.2's (release record Release 1.3).

Not checked
-----------

* The trial counts come from the flow's estimates and extraction, not from
  sign-off; the release record gives the signed-off figures.
* The cause of the full adder's flat delay in ``u_xform_own`` and
  ``u_select`` was not found.
* The buffer macros' clock pins lead the register mean by 19 to 105 ps at
  FF against the tree step's aim of 50 ps; the tile's read data budget
  allows 100 ps, but no check bounds the lead itself.
