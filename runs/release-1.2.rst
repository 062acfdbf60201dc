Release 1.2
===========

Release 1.2 is release 1.1 with the power virus that the specification
describes, static IR signed off on it at both levels, the bench's register
clock moved off any fixed phase, no barred cell in either level, the tile's
views written from its own sign-off parasitics, and one measurement of the
register skew.
One call of ``make signoff`` rebuilt both levels from a clean clone of
commit 473427a to GDS, signed both off, and passed every own script.
Its recorded figures were then committed (723858d, ``runs/signoff.csv``
alone changed), and ``signoff run --release`` judged both levels of the
same build, each with its own output folder.

Command
-------

In a fresh clone with an empty build folder under ``/var/cache`` and an
emptied environment (``PATH``, ``HOME`` and ``TMPDIR`` only):

::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

It ended with exit status 0 after 3,201 s (53 min).
The tile's netlist and layout equal those of release 1.1; the top's equal
release 1.1's up to the clock tree and differ from global routing on.
Then, in the same clone at 723858d:

::

    signoff run signoff/wfsa_tile.toml --release -j 4 --out build/release/wfsa_tile
    signoff run signoff/wfsa_top.toml --release -j 8 --out build/release/wfsa_top

Both pass the release bars, with the recorded figures compared (19 of 19
at the top, and its four goals):

::

    SIGNOFF PASS wfsa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS wfsa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A first call of the same command on commit 28c30ab failed at the top's
``levels`` check: after the tile's sign-off, the target that writes the
tile's views asked for the routed tile again, the flow streamed its GDS
anew, and the top found a tile GDS that no tile run had judged (and counted
the tiles' power at zero). Commit 473427a writes the layout views before
the tile's sign-off and lets neither set call the tile's flow.

Sign-off
--------

::

    SIGNOFF PASS wfsa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wfsa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ================  ================  ==================  ==================
Figure                                 ``wfsa_tile``     (release 1.1)     ``wfsa_top``        (release 1.1)
=====================================  ================  ================  ==================  ==================
Setup, func, SS                        +0.041 ns         +0.041 ns         +0.098 ns           +0.093 ns
Setup, shift, SS                       +5.743 ns         +5.743 ns         +0.795 ns           +0.795 ns
Hold, func and shift, FF               +0.014 ns         +0.014 ns         +0.0086 ns          +0.0085 ns
Port register skew, SS (limit 50 ps)   10.4 ps           10.4 ps           18.3 ps             19.8 ps
Clock slew, worst                      24.4 ps           24.4 ps           35.6 ps             35.9 ps
Virus power over the steady window     13.39 mW          12.15 mW          293.9 mW            282.9 mW
Static IR drop, VDD, FF                1.39 mV           1.30 mV           9.08 mV             9.09 mV
Static IR drop, VSS, FF                1.42 mV           1.35 mV           7.84 mV             7.91 mV
Static IR drop, worst rail (limit)     0.185% (0.6%)     0.175% (0.6%)     1.179% (1.8%)       1.181% (1.8%)
Router violations, DRC markers         0, 0              0, 0              0, 0                0, 0
LVS                                    clean             clean             clean               clean
Placed cells                           21,462            21,462            66,520              66,296
Coverage, lines and branches           99.1%, 98.0%      99.1%, 98.0%      99.1%, 98.8%        99.1%, 98.8%
Mutants, all and control               28/30, 20/20      28/30, 20/20      29/30, 20/20        29/30, 20/20
=====================================  ================  ================  ==================  ==================

The top's power holds the memories at the specification's 82 mW and each
tile at its own run's 13.39 mW. DRC ran on 231 of the top's 1,152 windows
and on the tile whole; LVS holds the memories as black boxes.
The top's worst setup path is now ``span_valid`` into the dispatcher's
queue pointer; its worst hold path is ``reg_wdata[3]`` as before.

Own scripts
-----------

::

    scan shift: PASS, 4 chains of wfsa_tile
    scan shift: PASS, 17 chains of wfsa_top
    RESET XCHECK PASS: span_ready, fill_ready, pix_valid, reg_ack and scan_out known for 200 cycles after reset
    RESET XCHECK PASS: job_credit, pair_valid, bank_ren and bist_fail known for 200 cycles after reset
    virus: unknown in the window: 0 of 45410 registers and 0 of 260339 nets (at most 0.5% at each level)
    workload: unknown in the window: 0 of 45410 registers and 0 of 260339 nets (at most 0.5% at each level)
    power ratio: PASS: virus draws 2.020 times the cell power of workload (at least 1.3)
    virus activity: PASS: every lane blends at least 1.000 of its pixels in the virus run (u_tile_0 lane 0 least, bound 0.99)
    floorplan check passed
    flat timing slow_func: PASS
    flat timing fast_func: PASS
    flat timing slow_shift: PASS
    flat timing fast_shift: PASS
    check targets: 0 of 13 failed
    VIEW CHECK PASS at slow: 128 of 130 arcs within 5.0 ps, 2 beyond it on the safe side as explained
    VIEW CHECK PASS at fast: 130 of 130 arcs within 5.0 ps, 0 beyond it on the safe side as explained
    VIEW CHECK PASS at slow: 142 of 142 arcs within 5.0 ps, 0 beyond it on the safe side as explained
    VIEW CHECK PASS at fast: 142 of 142 arcs within 5.0 ps, 0 beyond it on the safe side as explained

The first two view checks are the tile's, the last two the top's.
Flat timing: setup +40.4 ps at SS and hold +8.6 ps at FF in both modes;
register skew across tiles and top 85.9 ps at SS and 54.2 ps at FF (limit
100 ps), the figure that the target checks quote.
The target checks count no barred cell in either final netlist (21,462 and
66,562 instances); the routed ECO swapped 27 ``HB1xp67`` buffers for
``BUFx2`` (run record Barred cells out of the top).

Virus
-----

From the same run (``make virus-activity`` on the final netlists, 1,024
cycles of each window, every net known), against the derived most that
the block allows (Wickham-FSA verification notes, section Virus test):

====================================================  ========  =======  ========
Figure                                                Derived   Virus    Workload
                                                      most
====================================================  ========  =======  ========
Lane pixels blending, least of 16 lanes               100%      100.0%   0%
Pairs per tile and cycle                              0.5       0.500    1.000
Pixel beats per cycle                                 0.5       0.500    1.000
Tile buffer reads per cycle (of 32)                   32        32       32
Buffer read data toggles per bit and cycle                      0.499    0.268
Buffer write data toggles per bit and cycle                     1.000    0.245
``comp_in`` / ``comp_out`` toggles per bit and cycle            1.000    0.016
Tile clock gates open, mean of 72                     29.2%     29.2%    34.7%
Tile register toggles per register and cycle                    0.162    0.048
Top register toggles per register and cycle                     0.387    0.110
Cell power at FF, mW                                            211.5    104.7
====================================================  ========  =======  ========

The release 1.1 virus blended in 87.2% of the least lane's pixels, with
read data toggling at 0.266, and its cell power was 1.912 times the
workload's; this one's is 2.020 times.
The virus stays below the workload in pixel beats and clock gates open,
because every job of the virus is tagged and the tile's input queue leaves
an empty slot after each (verification notes, section Virus test).

IR drop
-------

Both levels take the steady window of the new virus run (1,395.5 to
3,203.5 ns of sign-off's bench run), the tile's whole run first.
At 1.25 times virus power the top's and the tile's worst drops add to
1.705% (limit 3%; ``make ir-maps`` on this run, from both the maps and
sign-off's figures; release 1.1: 1.695%).

.. image:: ../doc/images/release-1.2/ir_top_vdd.png
   :width: 640
   :alt: Top VDD drop at virus power, release 1.2

.. image:: ../doc/images/release-1.2/ir_top_vss.png
   :width: 640
   :alt: Top VSS drop at virus power, release 1.2

The tile's maps are ``doc/images/release-1.2/ir_tile_*``.
The worst five spots of each map, with the cells and grid around them,
are in ``runs/ir-hotspots-release-1.2.tsv`` (written by ``make ir-maps``
on this run):

==========  ====  ==============  =======  ==========  ==================================
Level, net  Rank  Place (um)      Drop mV  Ring mV     Largest power within 10 um
==========  ====  ==============  =======  ==========  ==================================
top VDD     1     173.4, 11.6     9.08     6.22        repeaters 1.34 mW, south edge
top VDD     2     152.4, 232.3    8.88     5.62        repeaters 1.45 mW, north edge
top VDD     3     152.4, 5.3      8.79     5.65        repeaters 1.51 mW, south edge
top VDD     4     217.6, 83.0     7.55     -           inside tile 1 (its feed)
top VDD     5     259.6, 13.7     7.45     5.62        repeaters 1.10 mW, south edge
top VSS     1     108.3, 232.3    7.84     5.68        repeaters 1.05 mW, north edge
top VSS     2     209.2, 11.6     7.81     5.53        repeaters 0.76 mW, south edge
top VSS     3     102.0, 11.6     6.78     4.85        repeaters 1.06 mW, south edge
top VSS     4     85.1, 226.0     6.77     4.09        repeaters 1.54 mW, north edge
top VSS     5     181.9, 11.6     6.72     4.32        repeaters 0.92 mW, south edge
tile VDD    1     40.4, 18.0      1.39     0.57        clock and texel stage cells
tile VSS    1     13.2, 17.2      1.42     0.61        filter lanes and texel stage
==========  ====  ==============  =======  ==========  ==================================

"Ring" is the median drop 10 to 25 um around the spot.
The ten hot spots of release 1.0 (``make ir-spots``) read 4.53 to 6.46 mV
on VDD and 4.87 to 6.04 mV on VSS (release 1.1: 4.5 to 6.5 mV).

Descriptor SRAM spots cleared
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the new virus on release 1.1's layout (trial 5 of run record Barred
cells out of the top), two VSS spots stood far above their neighbours:
7.60 mV at (53.6, 36.8) and 7.03 mV at (53.6, 198.7), against ring medians
of 2.6 mV.
Each sat at the east end of the rows west of a descriptor SRAM, where the
core grid's VSS strap at 55.3 um stops short of the macro and the last
VSS strap over those rows lies 4.5 um back, under the fill stage's input
repeaters.
``flow/top/pdn_rows.tcl`` now also straps the row ends at each descriptor
SRAM's halo, by the bank bands' rule: 4 more M5 straps, 100 in all.
Judged at global route first (setup +106.0 ps after the stage's repair,
against +111.1 ps in release 1.1), then in a whole sign-off of the trial
layout: the spots fell to 3.51 and 3.35 mV, the top's worst VSS drop from
7.91 to 7.84 mV, setup rose from +92.6 to +98.1 ps and hold from +8.5 to
+8.6 ps.

The worst spots that remain are the repeater clusters of the composition
bus and fill paths along the south and north die edges, 35 to 45 um from a
feed point, 1.3 to 1.7 times their ring median; they were not worked.

Changes against release 1.1
---------------------------

* The virus run (``test=virus``) keeps every lane blending on every pixel,
  over random texels that change from read to read (verification notes,
  section Virus test).
* The register clock runs at 4.010 ns and sweeps its phase against
  ``core_clk`` by 10 ps a cycle, never closer than 5 ps to a ``core_clk``
  edge; every access is checked against the interface's latency of 5 to
  10 ``reg_clk`` cycles, in both simulators.
* 4 M5 straps at the row ends beside the descriptor SRAMs.
* Barred buffers are swapped in the routed ECO, and the target checks
  count barred cells in both final netlists.
* The tile's views come from its sign-off parasitics and are checked
  against them (``make check-views-tile``); the top is laid out against
  views from the tile flow's extraction, as before.
* The register skew has one figure, flat timing's.
* Global routing overflow in the last pass: 7,148 tracks (6,633); the top's
  final netlist holds 13,409 cells named as hold buffers (13,183).

Not checked or not met
----------------------

* DRC on the top covers 231 of 1,152 windows, as sign-off draws them.
* The worst IR spots are repeater clusters along the die edges; not
  worked.
* The scan enable's repair at placement still takes barred buffers, which
  the routed ECO swaps; barring them at placement moved the clock tree and
  cost setup (run record Barred cells out of the top).
* The virus's pixel beats (0.5 a cycle) and clock gates open (29.2%) stay
  below the workload's, from the input queue's slot after a tagged job.
* The three mutant survivors are proved to change no output of their units
  (``make mutant-proofs``), two of them under BIST rules that are argued,
  not proved; sign-off still lists them as survivors.
* No second DRC draw was run on this layout.
