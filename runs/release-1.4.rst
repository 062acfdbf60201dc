Release 1.4
===========

Release 1.4 is release 1.3 with the top's setup buffers, enable tree and
memory clocks taken back to their causes: each tile's port registers sit
in a region next to the tile that they serve (run record Top placement),
the scan enable has a planned tree and is timed in the shift mode at both
levels (run record Scan enable timed in shift), and each memory clock pin
hangs on a chain of its own, aimed at both corners and bounded by a
target check (run record SRAM clock chains and the flat hold gap).
RTL and bench are those of release 1.3; the tile's layout is the same
database as release 1.3's.
One call of ``make signoff`` rebuilt both levels from a clean clone of
commit cfddf53 to GDS, signed both off, and passed every own script.
Its recorded figures were then committed (0a1de68, ``runs/signoff.csv``
alone changed), and ``signoff run --release`` judged both levels of the
same build, each with its own output folder.

Command
-------

In a fresh clone with an empty build folder under ``/var/cache`` and an
emptied environment (``PATH``, ``HOME`` and ``TMPDIR`` only):

::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

It ended with exit status 0 after 3,762 s (63 min).
Then, in the same clone at 0a1de68:

::

    signoff run signoff/wfsa_tile.toml --release -j 4 --out build/release/wfsa_tile
    signoff run signoff/wfsa_top.toml --release -j 8 --out build/release/wfsa_top
    signoff run signoff/wfsa_top.toml --only drc --seed 3 -j 4 --out build/drc-seed3
    signoff run signoff/wfsa_top.toml --only drc --seed 4 -j 4 --out build/drc-seed4
    make drc-windows

Both pass the release bars, with the recorded figures compared (19 of 19
at the top, and its four goals):

::

    SIGNOFF PASS wfsa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS wfsa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's run took 1,300 s and the top's 2,046 s, side by side.
The two more DRC draws then ran side by side at four threads each and
passed on their 231 windows each (2,171 s and 2,252 s):

::

    PASS  drc          3 of 3 items passed, 2171 s
            note: the deck ran on 231 of the die's 1152 windows; --seed draws others
            note: 249332 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 2252 s
            note: 250249 markers lie in 14 rules that stock blocks break too, and are not judged

Sign-off's reports name no window, so ``make drc-windows`` places each
draw's clipped window GDS on the 48 x 24 window grid and counts them:

::

    build/release/wfsa_top/drc: 231 windows, 231 not drawn before
    build/drc-seed3/drc: 231 windows, 142 not drawn before
    build/drc-seed4/drc: 231 windows, 103 not drawn before
    DRC WINDOWS: 476 of 1152 covered by 3 draws

The draw inside ``make signoff`` is the release run's own (the same 231
windows, 0 new), so the three distinct draws cover 476 of the 1,152
windows; 676 were never drawn.
On release 1.3's layout its two draws covered 384.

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
    power ratio: PASS: virus draws 2.029 times the cell power of workload (at least 1.3)
    virus activity: PASS: every lane blends at least 1.000 of its pixels in the virus run (u_tile_0 lane 0 least, bound 0.99)
    floorplan check passed
    flat timing slow_func: PASS
    flat timing fast_func: PASS
    flat timing slow_shift: PASS
    flat timing fast_shift: PASS
    check targets: 0 of 17 failed
    VIEW CHECK PASS at slow: 130 of 130 arcs within 5.0 ps, 0 beyond it on the safe side as explained
    VIEW CHECK PASS at fast: 130 of 130 arcs within 5.0 ps, 0 beyond it on the safe side as explained
    VIEW CHECK PASS at slow: 142 of 142 arcs within 5.0 ps, 0 beyond it on the safe side as explained
    VIEW CHECK PASS at fast: 142 of 142 arcs within 5.0 ps, 0 beyond it on the safe side as explained

The first two view checks are the tile's, the last two the top's.
The target checks' new lines, from the same run:

::

    buffer_lead       at most 100 ps           34.8 to 59.2 ps fast, 60.0 to 86.4 ps slow (64 pins, flat)             PASS
    top_cells         1.4: at most 64000       60323 placed cells (6_final.odb)                                       PASS
    top_slvt          1.4: at most 3 %         0.79 % (476 of 60323 logic cells, 6_final.odb)                         PASS
    hold_buffers      at most 23800 on the die 13028 (8604 top + 8 x 553 tile)                                        PASS

Flat timing at FF holds +6.8 ps over the die in both modes, +19.8 ps across
tile edges and +102.3 ps from the buffer macros into the tiles; at SS its
setup is +37.5 ps, and the register skew across tiles and top is 50.3 ps
at SS and 46.0 ps at FF.

Before and after
----------------

Both columns are whole one-call runs from clean clones: release 1.3 of
af58062, release 1.4 of cfddf53.
The tile's database is the same in both, so only the top is compared.
Placed cells leave out fill, tap and decap cells.
Power is cell power at FF over the virus's steady window from
``make power-ratio``; leakage is the top's cell leakage at FF on the
workload.
Overflow is the router's, from ``make top-congestion``: the last pass
of the global router, and the final report against the adjusted capacity
by layer.
The enable tree's figures come from ``scripts/enable_tree.tcl`` on
sign-off's SS parasitics of each layout, counted from the root's input.
The buffer lead is that of the 64 buffer clock pins against the top's
register mean in flat timing.

==========================================  =====================  ===================
Figure (top)                                Release 1.3            Release 1.4
==========================================  =====================  ===================
Placed cells                                73,221                 60,323
Cell area                                   9,169.6 um2            8,875.3 um2
SLVT share                                  7.06%                  0.79%
Cell leakage, FF, workload                  79.0 uW                35.6 uW
Workload cell power, FF                     41.40 mW               40.72 mW
Virus cell power, FF                        104.25 mW              104.98 mW
``rebuffer*`` cells, global route / end     35,103 / 35,103        22,580 / 22,580
Buffers of the setup repair after the tree  11,152                 0
Hold buffers, tree / global / ECO           6,849 / 2,676 / 122    5,389 / 2,714 / 501
Hold buffers, total                         9,647                  8,604
Overflow, last pass                         10,612 tracks          2,313 tracks
Overflow, final report, M6 / M4 / M2        1,823 / 1,118 / 1,106  915 / 350 / 284
Overflow, final report, total               7,514 tracks           1,563 tracks
Setup, func, SS (sign-off)                  +92.5 ps               +109.7 ps
Hold, FF (sign-off)                         +6.9 ps                +9.0 ps
Register skew, flat, SS / FF                64.1 / 45.6 ps         50.3 / 46.0 ps
Port register skew, worst corner            36.9 ps                17.9 ps
Clock slew at the registers                 36.4 ps                34.6 ps
Enable tree, buffers / levels               2,751 / 85             742 / 20
Enable tree, latest / earliest, SS          4,025.0 / 198.3 ps     1,100.8 / 565.3 ps
Enable tree, worst slew, SS                 117.7 ps               78.9 ps
Buffer clock lead, flat, FF                 -7.2 to 90.1 ps        34.8 to 59.2 ps
Buffer clock lead, flat, SS                 4.9 to 148.1 ps        60.0 to 86.4 ps
Static IR drop, VDD / VSS, FF               8.46 / 7.87 mV         9.37 / 7.41 mV
Static IR drop, worst rail (limit)          1.098% (1.8%)          1.217% (1.8%)
==========================================  =====================  ===================

The release-1.3 figures of the enable tree and the buffer lead were taken
on that release's build with the same scripts; the others are from the
run record Release 1.3.
The tile keeps setup +40.6 ps, hold +6.8 ps, 553 hold buffers, 17,737
placed cells, 5 tracks of overflow and 0.186% of IR drop.
Over the die the hold buffers are 13,028 (14,071), and the combined static
IR at 1.25 times virus power is 1.754% (1.61%, limit 3%).
The power ratio is 2.029 (2.008), 206.3 mW of virus against 101.7 mW of
workload cell power.

Hold buffers of the top by the pins they protect and the stage that added
them (``make hold-census``):

==================  ======  ======  ======  ======
Protected pin       Tree    Global  ECO     Total
==================  ======  ======  ======  ======
Scan input          1,089   352     131     1,572
Memory input        0       39      2       41
Output port         0       625     16      641
Data input          4,300   1,698   352     6,350
All                 5,389   2,714   501     8,604
From input ports    4,167   1,381   258     5,806
==================  ======  ======  ======  ======

The routed ECO's trim took out 136 of them (1,042 in release 1.3).
No hold buffer protects a scan enable pin (9 in release 1.3).

Where the cells went
--------------------

* The setup repair after the tree met setup by sizing alone: its worst
  path before repair was the fill address into a bank buffer
  (``u_buf_t6_b2``, -378.6 ps), which sizing closes, where release 1.3
  started at -205 ps on the BIST fail repeaters and buffered 11,152 times.
* The 22,580 ``rebuffer*`` cells come from timing-driven global placement
  and the slew repair at placement, as in release 1.2.
* The enable tree has 742 buffers where the placer's chains had 2,751.
* The output ports now take 641 hold buffers (73), nearly all added at
  global route; the memory inputs take 41 (225).

Not checked or not met
----------------------

* DRC covers 476 of the top's 1,152 windows over the three distinct draws
  of the release layout; 676 windows were never drawn.
* The top's global routing ends its last pass with 2,313 tracks of
  overflow, over the target of 1,000. What is left lies over the third
  buffer of tiles 0, 1, 4 and 5, where the tile's control pins stand over
  a buffer that blocks M1 to M4 and the fill data cross with only M6
  (run record Top placement); the die outline is fixed by the
  specification's die area, and the fill stages still sit west of their
  tiles. Detailed routing ends with no violation.
* The tile buffers' clock lead keeps 13.6 ps under its 100 ps bound at SS
  (86.4 ps) and the lowest is 34.8 ps at FF against the 50 ps aim.
* The top's static IR drop rose from 1.098% to 1.217% (limit 1.8%); the
  worst spots are again repeater clusters along the north and south
  edges, and they were not worked.
* Output-port hold buffers rose from 73 to 641; their cause was not
  traced.
* The tree step counts 2,939 top scan hops between leaf nets (2,819), and
  the scan inputs still take 1,572 hold buffers; no lockup latch was
  tried.
