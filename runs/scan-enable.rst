Scan enable timed in shift, and its tree
========================================

``scan_en`` drives the SE pin of every scan flip-flop and the test enable of
every clock gate, at both levels.
It is low in ``func``, rises to shift and falls for each capture cycle.
Up to release 1.3 the shift constraints held it high by case analysis at
both levels, so no mode timed a path from it and its input budget (40% of
the 10 ns shift period) bound nothing.
The top's timing views gave it up to 3.68 ns of setup to ``core_clk`` at
SS, against 2.09 ns in release 1.2, and the cause was not traced (run
record Release 1.3, section Not checked or not met).

The runs below start from the release-1.3 build of af58062, in a trial
clone, with four threads.
The path excerpts are OpenSTA's ``report_checks`` on the routed layouts
with sign-off's parasitics, and the tree figures were taken from the same
timing.

Constraints
-----------

In the tile's shift constraints the case analysis on ``scan_en`` is gone
(``flow/constraints/wfsa_tile_shift.sdc``), so its paths to the SE pins and
the clock gates' test enables are timed against the 10 ns clock with the
4.0 ns budget.
The functional paths are then timed at 10 ns in ``shift`` as well.
On the release-1.3 tile, sign-off's slack, sdc, constrained, exceptions and
electrical checks passed with it, and later slack, clocks and sdc.
The worst ``scan_en`` setup path of the tile at SS:

::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: rgn_data_q[27]$_DFF_P_
    4000.0 4226.5 v input external delay
       2.4 4228.9 v scan_en (in)
       ...
       2.5 4649.4 v rgn_data_q[27]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
           5449.2   slack (MET)

At FF its worst setup is +5,692.3 ps, to the clock gate
``u_outq.g_entry[6].u_gate_entry.u_icg``, and its worst hold +26.1 ps, to
``bist_expect_q``.
The worst hold in the tile's ``shift`` mode stays on a scan hop,
+6.8 ps at FF, as in ``func``.

At the top ``test_mode`` stays high in ``shift`` and only the case analysis
on ``scan_en`` is removed (``flow/constraints/wfsa_top_shift.sdc``).
``scan_en`` also reaches chain 16, the 143 ``reg_clk`` registers, and had
its budget on ``core_clk`` only.
With nothing else changed, its paths to ``reg_clk`` registers were timed
as crossings under the 1 ns bound between the clocks and failed by 4.2 ns
on the release-1.3 layout:

::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_regport.reg_rdata[16]$_DFFE_PP_
    4000.000 4469.198 v input external delay
       6.714 4475.913 v scan_en (in)
       ...
       4.737 5180.485 v u_regport.reg_rdata[16]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
    1000.000 1000.000   max_delay
             -4228.197   slack (VIOLATED)

The arrival is the 4,000 ps budget, 469 ps of reference latency and 711 ps
of enable tree.
``scan_en`` therefore gets the ``reg_clk`` budget too, added with
``-add_delay`` to the one on ``core_clk``, and each register is timed from
the delay of its own clock.
On the same layout the path then read:

::

    Startpoint: scan_en (input port clocked by reg_clk)
    Endpoint: u_regport.reg_rdata[16]$_DFFE_PP_
    4000.000 4087.171 v input external delay
       ...
       4.737 4798.458 v u_regport.reg_rdata[16]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
              5196.971   slack (MET)

Hold on the ``reg_clk`` registers kept +303 ps at SS.

The other clock's delay still reaches the same pins, as a crossing.
The first try cut those pairs with false paths through ``scan_en``, in
both directions.
Sign-off's constrained check then failed, because it counts a false path
between clocks as an unbounded crossing:

::

    FAIL  constrained  18 of 19 items passed, 1117 s
            fail crossings/shift: core_clk to reg_clk: no bound on the paths to u_regport.ack_out$_DFFE_PP_/SE, ...
            note: bound a crossing with set_max_delay -ignore_clock_latency; false paths and clock groups without -allow_paths override it

The two pairs are now bounded by one shift period,
``set_max_delay 10000 -ignore_clock_latency`` from each clock through
``scan_en`` to the other.
In OpenSTA the exception with ``-through`` outranks the 1 ns bound from
clock to clock, which stays on every other crossing, and hold on these
pairs stays cut by the false paths ``-hold`` between the clocks.
On the kept layout (run 3 below) the bound reads:

::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_regport.reg_rdata[29]$_DFFE_PP_
    4000.000 4501.413 v input external delay
       ...
       3.530 5782.077 v u_regport.reg_rdata[29]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
    10000.000 10000.000   max_delay
             4169.914   slack (MET)

Worst ``scan_en`` paths of the top on that layout:

==================================  ==============  ==============
Path                                SS              FF
==================================  ==============  ==============
Setup to ``core_clk`` pins          +3,898.4 ps     +4,927.3 ps
Setup to ``reg_clk`` pins           +4,627.6 ps     +5,298.0 ps
Hold to ``core_clk`` pins           +778.0 ps       +378.7 ps
Hold to ``reg_clk`` pins            +929.1 ps       +456.0 ps
==================================  ==============  ==============

The worst setup to ``core_clk`` ends at a pin of ``u_tile_3``.
With the input's minimum delay of 0, the hold of these paths is the early
arrival of the tree, far above the 10 ps uncertainty.

Release-1.3 enable tree
-----------------------

On the release-1.3 layout the worst ``scan_en`` setup to a ``core_clk``
register was +1,818 ps at SS, at
``u_collect.g_tile[5].g_entry[4].pair_word[34]``, with an arrival of
8,496 ps through about 85 buffers, 4.0 ns of tree.
The tree was a chain of ``rebuffer*``, ``load_slew*`` and ``max_length*``
cells.
The ``rebuffer*`` cells are already in the database of global placement
and in none before it, so timing-driven global placement buffered the net
while the cells still moved, and the slew repair in
``flow/top/scan_ports.tcl`` only repaired slew on top of those chains.

Planned tree
------------

``flow/top/scan_ports.tcl`` now takes the placer's enable buffering out at
the resize stage and builds the tree anew (plan, section Scan).
The sinks are halved along the longer side of their box until a group
holds at most 24, a buffer stands wherever four loads have gathered, on
the sink nearest its group's centroid, and the root stands at the west
port.
The stage's slew repair then puts repeaters on the long trunk wires.
The tree is not balanced, since ``scan_en`` has only to settle within the
shift period and its earliest arrival lies far above the clock skew.
It aims at under 2 ns from the port to the farthest pin at SS with under
100 ps of slew.

The figures of 10,503 leaves (10,430 scan flip-flops, 65 clock gates and
the 8 tile pins), on sign-off's parasitics:

=====================================  ==============  ==============  ==============
Enable tree                            Release 1.3     Run 2,          Run 3,
                                                       groups of 24    groups of 48
=====================================  ==============  ==============  ==============
Buffers after repair                   2,751           781             1,256
Levels                                 85              19              30
Latest arrival at a pin, SS            4,033 ps        1,021 ps        1,653 ps
Mean late arrival, SS                  1,806 ps        772 ps          1,206 ps
Earliest arrival at a pin, SS          204 ps          407 ps          876 ps
Worst slew, SS                         118 ps          98.7 ps         82.3 ps
Latest arrival at a pin, FF            1,993 ps        526 ps          811 ps
Earliest arrival at a pin, FF          106 ps          211 ps          439 ps
Worst slew, FF                         98.9 ps         92.6 ps         47.0 ps
Views, setup to ``core_clk``, SS       3.56-3.74 ns    0.99-1.10 ns    1.54-1.65 ns
Views, setup to ``core_clk``, FF       1.72-1.81 ns    0.46-0.53 ns    0.72-0.79 ns
=====================================  ==============  ==============  ==============

The release-1.3 latest arrival is at ``tile_rst_n[7]``.
Run 3's is at ``u_dispatch.rgn_data[328]``, and its tree is deeper than
run 2's because the slew repair worked inside the groups of 48 and the
timing repair left ``rebuffer*`` cells on the tree.
The view figures come from ``make top-handoff-views`` with each run's
sign-off parasitics.
Written again this way, the release-1.3 views read up to 3.74 ns, where
the run record Release 1.3 gives 3.68 ns, and the difference was not
traced.

Trials
------

* Run 1. The first try stopped at once, since the hook runs inside a
  procedure, where the block variable was unknown. In the second try the
  root buffer's input was never put on the port net, so ``scan_en`` drove
  nothing and the whole tree floated. That layout ran to GDS in 4 minutes,
  and sign-off's slack check (42 of 42) and electrical check both passed
  on it. Those two checks did not see a floating enable. This was seen
  once, and the run was stopped and the root put on the port net.
* Run 2, groups of 24 with 683 planned buffers. The resize stage took out
  1,298 old buffers and put in 683, and its slew repair added 753 buffers
  on 531 nets (release 1.3: 968 on 617). Sign-off's slack, electrical, sdc
  and exceptions checks passed, and its clocks check failed on port-register
  skew, 50.9 ps against the limit of 50 ps at SS (``u_comp.comp_out[1]``,
  10 of 2,157 port registers over, against 36.9 ps in release 1.3). The
  constrained check failed on the false paths, as above.
* Run 3, groups of 48 with 342 planned buffers, to move the placement.
  Sign-off's slack, sdc, constrained, exceptions, electrical and clocks
  checks all passed, with 33.3 ps of port-register skew. The tree stage put
  in 7,863 hold buffers and its repair added 20,036 cells (run 2: 6,121).
  This tree was committed (5df69a0), with the constraints (3f24550).
* Run 4, groups of 24 with ``BUFx4f`` leaf buffers, to get run 2's faster
  tree on another placement. Sign-off's slack passed (42 of 42), but the
  port-register skew read 53.8 ps on ``u_comp.comp_out`` registers, timed
  the way sign-off's clocks check times it (the same timing gave run 2's
  50.9 ps), and the script went back to run 3's.
* Run 5 rebuilt run 3's script with a reworded comment. Its DEF is
  identical to run 3's byte for byte, so run 3's sign-off stands for the
  committed script.

The flow has no control of port-register skew, so the tree reaches it only
through the placement that it leaves.
On the release-1.3 floorplan, groups of 24 gave the faster tree and failed
that skew twice, by 0.9 and 3.8 ps.

==========================================  ===========  ===========  ===========
Top, against release 1.3                    Release 1.3  Run 2        Run 3
==========================================  ===========  ===========  ===========
Hold buffers (``make hold-census``)         9,647        9,455        9,572
Core-class cells                            71,144       59,199       72,109
Setup, SS, sign-off                         +92.5 ps     +113.0 ps    +103.8 ps
Hold, FF, sign-off                          +6.9 ps      +9.1 ps      +9.0 ps
Port-register skew, SS, sign-off            36.9 ps      50.9 ps      33.3 ps
==========================================  ===========  ===========  ===========

Run 3's hold census is 7,739 from the tree stage, 1,508 from global route
and 325 from the routed ECO, with no hold buffer on ``scan_en`` (9 in
release 1.3), and the tile's stays at 553.
``make check-views`` passed at SS and FF with 142 of 142 arcs within 5 ps
(``scan_en`` setup rise 1,568.2 ps at SS).

Run 2's flow figures, against release 1.3 in parentheses:

==================  ===============  ================  ===========================
Stage               Hold buffers     Cells added       Worst setup / hold after
==================  ===============  ================  ===========================
Tree                5,877 (7,190)    6,121 (18,342)    +30.4 / +10.0 ps
                                                       (+10.9 / +10.0 ps)
Global route        3,448 (3,377)    3,448 (3,376)     +70.1 / +10.0 ps
Routed ECO          219 (123)                          +110.5 / +9.6 ps
==================  ===============  ================  ===========================

Combined top
------------

With the port-register regions, the SRAM clock chains and the slew repair
after the scan order in the same top (run record Top placement: port
registers, setup buffers and congestion), groups of 48 left 10,000 hold
buffers (tree 4,979, global 4,829, ECO 192).
At global route 1,690 of them went on ``comp_in`` registers, 891 on
``fill_data`` and 543 on ``pix_data`` outputs.
The clock of the composition south-stage registers read 19 ps later at
global route than at the tree stage (``u_comp.south_stage[431]`` from 306.4
to 325.7 ps at FF, with the mean at 289 and 288 ps), from the branch
``clkbuf_6_4_0`` to ``clkbuf_7_17__f`` (35.0 to 53.3 ps).
Groups of 24 gave 8,604 hold buffers, 60,365 placed cells, 476 SLVT cells
(0.8%), setup +98.3 ps and hold +9.4 ps at the final stage, on the flow's
extraction, and are the committed tree (8dafb9e).

Tile enable tree
----------------

The tile's enable net is built by the slew repair (``flow/tile/scan_ports.tcl``)
and was left as it is.
On the release-1.3 tile at SS it reaches 4,444 pins (4,372 scan
flip-flops and 72 clock gates) through 271 buffers and inverters in 10
levels, between 117 ps (``bist_expect_q``) and 424 ps
(``u_texel.s7_rdata[168]``), with at most 165 ps of slew.
Its earliest arrival is far above the tile's clock skew, and its setup in
``shift`` keeps +5.449 ns.

Not run or not checked
----------------------

* The whole top sign-off (DRC, LVS, IR, power, bench and the rest) was not
  run on the new layouts. Runs 2 to 4 had only the checks named above.
* The combined top with groups of 24 was not signed off, and its
  port-register skew was not measured in these runs. Groups of 24 failed
  that check twice on the release-1.3 floorplan.
* Port-register skew is left to the tree that the placement happens to
  give, with no control in the flow.
* A floating enable tree passed sign-off's slack and electrical checks
  once, so those checks alone do not show that ``scan_en`` reaches its
  pins.
* The tile's worst enable slew of 165 ps was not worked.
