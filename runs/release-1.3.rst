Release 1.3
===========

Release 1.3 is release 1.2 with the hold buffers removed at their causes:
the scan chains are put in order by clock net once the tree is built, the
tile's repair margin and its read data's minimum input delay are derived
rather than set by habit, and the top reads its port constraints again on
the tree that each repair sees (run record Hold-buffer recovery).
RTL and bench are those of release 1.2.
One call of ``make signoff`` rebuilt both levels from a clean clone of
commit af58062 to GDS, signed both off, and passed every own script.
Its recorded figures were then committed (766309b, ``runs/signoff.csv``
alone changed), and ``signoff run --release`` judged both levels of the
same build, each with its own output folder.

Command
-------

In a fresh clone with an empty build folder under ``/var/cache`` and an
emptied environment (``PATH``, ``HOME`` and ``TMPDIR`` only):

::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

It ended with exit status 0 after 3,194 s (53 min).
Then, in the same clone at 766309b:

::

    signoff run signoff/wfsa_tile.toml --release -j 4 --out build/release/wfsa_tile
    signoff run signoff/wfsa_top.toml --release -j 8 --out build/release/wfsa_top
    signoff run signoff/wfsa_top.toml --only drc --seed 2 -j 8 --out build/drc-seed2

Both pass the release bars, with the recorded figures compared (19 of 19
at the top, and its four goals):

::

    SIGNOFF PASS wfsa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS wfsa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's run took 1,171 s and the top's 1,757 s.

The second DRC draw (seed 2) took 1,175 s and passed on 231 of the
top's 1,152 windows, as the first draw did inside the release run:

::

    PASS  drc          3 of 3 items passed, 1174 s
            note: the deck ran on 231 of the die's 1152 windows; --seed draws others
            note: 254093 markers lie in 13 rules that stock blocks break too, and are not judged

The overlap of the two draws was not counted, so together they cover at
most 462 windows.

Sign-off
--------

::

    SIGNOFF PASS wfsa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wfsa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own scripts
-----------

::

    scan shift: PASS, 4 chains of wfsa_tile
    scan shift: PASS, 17 chains of wfsa_top
    RESET XCHECK PASS: span_ready, fill_ready, pix_valid, reg_ack and scan_out known for 200 cycles after reset
    RESET XCHECK PASS: job_credit, pair_valid, bank_ren and bist_fail known for 200 cycles after reset
    power ratio: PASS: virus draws 2.008 times the cell power of workload (at least 1.3)
    virus activity: PASS: every lane blends at least 1.000 of its pixels in the virus run (u_tile_0 lane 0 least, bound 0.99)
    floorplan check passed
    flat timing slow_func: PASS
    flat timing fast_func: PASS
    flat timing slow_shift: PASS
    flat timing fast_shift: PASS
    hold_buffers      at most 23800 on the die 14071 (9647 top + 8 x 553 tile)                                        PASS
    check targets: 0 of 14 failed
    VIEW CHECK PASS at slow: 130 of 130 arcs within 5.0 ps, 0 beyond it on the safe side as explained
    VIEW CHECK PASS at fast: 130 of 130 arcs within 5.0 ps, 0 beyond it on the safe side as explained
    VIEW CHECK PASS at slow: 142 of 142 arcs within 5.0 ps, 0 beyond it on the safe side as explained
    VIEW CHECK PASS at fast: 142 of 142 arcs within 5.0 ps, 0 beyond it on the safe side as explained

The first two view checks are the tile's, the last two the top's.
The tile's ``scan_out`` ports now have buffers of their own, and its view
check needs no explained arc (release 1.2 explained two early
``scan_out[3]`` arcs, whose port buffer also drove 25 logic loads).
Flat timing at FF holds +27.6 ps across tile edges and +91.9 ps from the
buffer macros into the tiles, so the tile's new 80 ps minimum on the read
data holds in the routed top in both modes.

Before and after
----------------

Both columns are whole one-call runs from clean clones: release 1.2 of
473427a, release 1.3 of af58062.
Placed cells leave out fill, tap and decap cells; utilization is cell area
over the core less its blocks.
Power is cell power at FF over the virus's steady window from
``make power-ratio``, the tiles summed over the eight instances.

=====================================  ==============  ==============  ==============  ==============
Figure                                 Tile, 1.2       Tile, 1.3       Top, 1.2        Top, 1.3
=====================================  ==============  ==============  ==============  ==============
Hold buffers (die: 47,665 to 14,071)   4,282           553             13,409          9,647
Placed cells                           21,462          17,737          66,520          73,221
Cell area                              3,444.2 um2     3,128.8 um2     9,533.6 um2     9,169.6 um2
Utilization                            66.1%           60.0%           17.0%           16.3%
Workload cell power, FF                63.47 mW        60.97 mW        41.26 mW        41.40 mW
Virus cell power, FF                   106.88 mW       101.31 mW       104.64 mW       104.25 mW
Cell leakage, FF, workload             156.3 uW        142.0 uW        56.1 uW         79.0 uW
Scan hop wire, flop to flop            5.3 mm          10.2 mm         44.9 mm         59.6 mm
Hops between leaf nets                 2,815           442             6,186           2,819
Setup, func, SS                        +40.8 ps        +40.6 ps        +98.1 ps        +92.5 ps
Hold, FF                               +13.6 ps        +6.8 ps         +8.6 ps         +6.9 ps
Port register skew, worst corner       10.4 ps         4.6 ps          22.3 ps         36.9 ps
Static IR drop, VDD / VSS, FF          1.39 / 1.42 mV  1.43 / 1.18 mV  9.08 / 7.84 mV  8.46 / 7.87 mV
Static IR drop, worst rail (limit)     0.185% (0.6%)   0.186% (0.6%)   1.179% (1.8%)   1.098% (1.8%)
Global routing overflow, last pass     10 tracks       5 tracks        7,148 tracks    10,612 tracks
=====================================  ==============  ==============  ==============  ==============

Over the die, flat timing gives setup +37.5 ps at SS (+40.4) and hold
+6.8 ps at FF in both modes (+8.6), and the register skew across tiles and
top is 64.1 ps at SS and 45.6 ps at FF (85.9 and 54.2).
The combined static IR at 1.25 times virus power is 1.61% (1.705%, limit
3%).
The power ratio is 2.008 (2.020), 205.6 mW of virus against 102.4 mW of
workload cell power.

Hold buffers by the pins they protect and the stage that added them
(``make hold-census``; the stage columns count the buffers of the final
layout by the first database that holds them):

==================  ======  ======  ======  ======  ======  ======  ======  ======
Protected pin       Tile 1.2                        Tile 1.3
------------------  ------------------------------  ------------------------------
                    Tree    Global  ECO     Total   Tree    Global  ECO     Total
==================  ======  ======  ======  ======  ======  ======  ======  ======
Scan input          2,584   544     0       3,128   81      47      0       128
Scan enable         0       1       0       1       0       1       0       1
Data input          1,010   143     0       1,153   263     161     0       424
All                 3,594   688     0       4,282   344     209     0       553
From input ports    999     14      0       1,013   206     63      0       269
==================  ======  ======  ======  ======  ======  ======  ======  ======

==================  ======  ======  ======  ======  ======  ======  ======  ======
Protected pin       Top 1.2                         Top 1.3
------------------  ------------------------------  ------------------------------
                    Tree    Global  ECO     Total   Tree    Global  ECO     Total
==================  ======  ======  ======  ======  ======  ======  ======  ======
Scan input          4,528   1,432   374     6,334   1,051   481     86      1,618
Memory input        23      272     2       297     24      201     0       225
Scan enable         14      3       0       17      5       4       0       9
Output port         0       8       1       9       4       39      30      73
Data input          5,778   626     348     6,752   5,765   1,951   6       7,722
All                 10,343  2,341   725     13,409  6,849   2,676   122     9,647
From input ports    5,701   304     240     6,245   5,416   902     6       6,324
==================  ======  ======  ======  ======  ======  ======  ======  ======

The routed ECO's hold trim took out 1,042 of the top's buffers (72 in
release 1.2).

IR maps
-------

The maps of this run are ``doc/images/release-1.3/ir_*`` (``make ir-maps``,
whose worst points agree with sign-off's), and the worst five spots of each
map are in ``runs/ir-hotspots-release-1.3.tsv``.
The worst spots are still repeater clusters along the south and north
edges, now 8.46 mV on VDD and 7.87 mV on VSS (9.08 and 7.84), 1.3 to 1.7
times the drop around them.

.. image:: ../doc/images/release-1.3/ir_top_vdd.png
   :width: 480
   :alt: Static VDD drop of the top at virus power, release 1.3

Where the cells went
--------------------

* In the tile, the scan order and the 3 ps margin took the scan-input
  buffers from 3,128 to 128, and the 80 ps minimum on ``bank_rdata`` took
  the read data's 747 away. The 269 left on inputs protect the region,
  job and BIST inputs, whose minimum stays 0.
* At the top, the scan-input buffers fell from 6,334 to 1,618. The input
  ports still take 6,324 (``fill_data`` and ``comp_in`` mostly): their
  need is mostly the derates on a 280 ps tree, which a port path cannot
  take back, and a trial that clocked the ``comp_in`` registers earlier
  saved 883 more at 28 ps of setup and was not taken.
* The top has 6,701 more placed cells than release 1.2, although its cell
  area is 3.8% smaller. Its setup repair after the tree inserted 11,152
  small buffers (``rebuffer*``), where release 1.2's met setup by sizing
  alone: the new placement left the BIST fail repeaters 205 ps short of
  setup before repair. Its SLVT share rose from 2.62% to 7.06%, and with it
  the top's cell leakage (56.1 to 79.0 uW). Over the die, placed cells
  fell from 238,216 to 215,117 and cell area from 37,087 to 34,200 um2.
* The longer scan hops raised the top's global routing overflow from 7,148
  to 10,612 tracks in the last pass; detailed routing ended with no
  violation.

Not checked or not met
----------------------

* DRC on the top covers at most 462 of 1,152 windows over the two draws,
  whose overlap was not counted.
* Port register skew at the top rose from 22.3 to 36.9 ps at the worst
  corner (limit 50 ps); its cause was not traced.
* The buffer macros' clock pins lead the register mean by 19 to 105 ps at
  FF against the tree step's aim of 50 ps; the read data budget allows
  100 ps, and flat timing judges the paths, but no check bounds the lead.
* 1,121 top scan hops between leaf nets still carry hold buffers; no
  lockup latch was tried.
* The top's views give ``scan_en`` a setup of up to 3.68 ns to ``core_clk``
  at SS (2.09 ns in release 1.2); shift timing passes with it (+0.794 ns),
  but the cause of the slower enable tree was not traced.
* The edge repeater IR clusters of release 1.2 were not worked.
