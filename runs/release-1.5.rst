Release 1.5
===========

Release 1.5 is a functional ECO on release 1.4: band 4's neighbour weights
become (7, 5, 3, 1) for k = 1 to 4 (interface document, section Pixel
result).
The RTL, the locked bench and every flow script of release 1.4 are
unchanged; the ECO's RTL and model changes are patches in ``eco/``, and
its layout is a scripted stage on release 1.4's routed tile (run record ECO
of the band-4 weights on the routed tile).
One call of ``make signoff`` rebuilt release 1.4 from a clean clone of
commit 980a3e8, signed it off under its own configurations, made the ECO
on its databases and signed that off under the ECO's configurations, and
passed every own script on both.
Its recorded figures were then committed (e51b3ad, ``runs/signoff.csv``
alone changed), and ``signoff run --release`` judged both ECO
configurations of the same build, each with its own output folder.

Command
-------

In a fresh clone with an empty build folder under ``/var/cache`` and an
emptied environment (``PATH``, ``HOME`` and ``TMPDIR`` only):

::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

It ended with exit status 0 after 6,974 s (116 min), of which about 60
were the ECO's part (``make signoff-eco``).
Every figure of release 1.4's own configurations equals the release 1.4
run's, and every ECO figure equals that of a trial of the same commits on
release 1.4's build.

Then, in the same clone at e51b3ad (the recorded figures and a CI script
change on top of 980a3e8), side by side at four threads each:

::

    signoff run signoff/wfsa_tile_eco.toml --release -j 4 --out build/release-1.5/wfsa_tile_eco
    signoff run signoff/wfsa_top_eco.toml --release -j 4 --out build/release-1.5/wfsa_top_eco
    signoff run signoff/wfsa_top_eco.toml --only drc --seed 5 -j 4 --out build/drc-eco-seed5
    signoff run signoff/wfsa_top_eco.toml --only drc --seed 6 -j 4 --out build/drc-eco-seed6
    make drc-windows DRC_DRAWS="build/release-1.5/wfsa_top_eco build/drc-eco-seed5 build/drc-eco-seed6"

Both ECO configurations pass the release bars, with the recorded figures
compared (18 of 18 at the tile, 19 of 19 at the top) and their goals:

::

    SIGNOFF PASS wfsa_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS wfsa_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The tile's run took 1,353 s and the top's 3,445 s, with the two DRC draws
beside them (2,093 s and 2,096 s), all four at four threads:

::

    PASS  drc          3 of 3 items passed, 3438 s
            note: the deck ran on 231 of the die's 1152 windows; --seed draws others
            note: 249502 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 2091 s
            note: 248774 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 2094 s
            note: 249099 markers lie in 14 rules that stock blocks break too, and are not judged

The window count of the three draws on the ECO top's layout:

::

    build/release-1.5/wfsa_top_eco/drc: 231 windows, 231 not drawn before
    build/drc-eco-seed5/drc: 231 windows, 141 not drawn before
    build/drc-eco-seed6/drc: 231 windows, 98 not drawn before
    DRC WINDOWS: 470 of 1152 covered by 3 draws

The draw of ``make signoff`` is the release run's own, so 470 of the 1,152
windows were drawn on release 1.5's top, and 682 never were.

Sign-off
--------

The four configurations of ``make signoff``:

::

    SIGNOFF PASS wfsa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wfsa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS wfsa_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wfsa_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO tile's frozen check and goals:

::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 5 changes
    figures: cells_added=8 cells_removed=5 cells_resized=0 cells_moved=0 nets_rerouted=30
    goals: die_area_um2 5557.3 (at most 5562), cells_added 8 (at most 16), cells_moved 0 (at most 0)

The ECO top's frozen check passes its 25 items (ports, netlist, clock tree,
placement, base layers, pins, pin order, outline, and M1 to M9 with their
vias), with no cell added, removed, resized or moved and no net routed
again.

The ECO
-------

The changed cone, from the patched synthesis by random-pattern
simulation of both netlists:

============================================  ========================================
Changed endpoints                             ``u_select.s1_weight`` bits 0, 1, 3 and
                                              4 (D pins)
New cone in the patched synthesis             8 cells (``OAI21x1``, 2 ``AND2x2``,
                                              ``AND3x1``, 4 ``AO32x1``), fed by 12
                                              nets of release 1.4
Release 1.4 cells read by those bits alone    5 (2 ``AO32x1``, ``AND3x1``,
                                              ``AO21x1``, ``AO332x1``), swept
============================================  ========================================

In each tile, as sign-off's frozen check counts them: 8 cells added, 5
removed, 0 resized, 0 moved, 30 nets routed again (25 taken apart by the
stage, 5 more rewired by the router).
The four changed bits' old input nets each reached their register directly,
so no hold buffer was moved or lost.
13 of the tile's 19,636 fillers were replaced around the new cells.
Placed cells 17,737 to 17,740, cell area 3,128.80 to 3,129.07 um2, wire
length 94,830 to 94,864 um.
``doc/images/release-1.5`` shows the ECO tile and, around the new cells,
the cells and their nets highlighted.

``[frozen]`` held, at the tile, its ports, pins, pin order, outline, clock
tree and the place of every start cell but the five swept ones; at the top,
everything it names.
The top's DEF is release 1.4's read against the ECO tile's abstract (equal
to release 1.4's) and written again, since sign-off's frozen check refuses
a final DEF equal to its start byte for byte; ``make eco-top-layout``
requires the two to differ in comment lines alone.

Before and after
----------------

Release 1.4's figures are from the same run (its own configurations).

=====================================  ===============  ===============
Figure                                 release 1.4      release 1.5
=====================================  ===============  ===============
Tile setup at SS, func                 +40.576 ps       +40.575 ps
Tile hold at FF                        +6.813 ps        +6.813 ps
Top setup at SS                        +109.652 ps      +109.652 ps
Top hold at FF                         +9.038 ps        +9.038 ps
Flat setup at SS, func                 +37.5 ps         +37.5 ps
Flat hold at FF, func and shift        +6.8 ps          +6.8 ps
Flat setup across tile edges, shift    +4,306.5 ps      +4,307.6 ps
Register skew, SS / FF (flat)          50.3 / 46.0 ps   50.3 / 46.0 ps
Port register skew, top                17.9 ps          17.9 ps
Clock slew, top                        34.6 ps          34.6 ps
Buffer clock lead, FF / SS             34.8-59.2 /      34.8-59.2 /
                                       60.0-86.4 ps     60.0-86.4 ps
Tile virus power                       12.683 mW        12.670 mW
Top virus power                        288.47 mW        288.34 mW
Virus / workload cell power            2.029            2.027
Static IR, tile                        0.186%           0.186%
Static IR, top                         1.2171%          1.2179%
Combined IR at 1.25 x                  1.754%           1.755%
Hold buffers over the die              13,028           13,028
Top placed cells, SLVT                 60,323, 0.79%    60,323, 0.79%
=====================================  ===============  ===============

Own scripts
-----------

On the ECO, through the same targets as release 1.4 with the ECO's build
folders (``make eco-checks``), every one passed: scan shift on the 4 tile
and 17 top chains with release 1.4's chain reports (so the chains did not
change), the four-state reset check on the patched RTL and the ECO tile,
the power ratio and virus activity, flat timing in both modes at both
corners, all 17 target checks, and the hand-off views of both levels
against their layouts (130 tile and 142 top arcs within 5 ps at SS and FF).
The ECO's own checks:

::

    eco-equivalence:      Verdict: EQUIVALENT (exit 0)
    eco-equivalence-bad:  Verdict: NOT-EQUIVALENT (exit 1); paired: u_select.s1_weight[0], [1], [3], [4] failing, [2], [5] not
    eco-bench-gate:       12 of 12 runs pass on the ECO netlists
    eco-bench-bad:        BENCH FAIL 2408.500 ns: span 0 (y 0 x0 0) beat 7 eye 0 column 60: expected 17879e7a got 19579a77
                          BENCH FAIL 2408.500 ns: span 0 (y 0 x0 0) beat 7 eye 0 column 60: expected 19579a77 got 17879e7a

The first failing line is the patched bench on release 1.4's tile, the
second the locked bench on the ECO tile.

Hand-off
--------

``make handoff`` wrote release 1.5's views to ``build/handoff-1.5``,
beside release 1.4's in ``build/handoff``.
Against release 1.4's: the tile's GDS, netlist, SPEF and Liberty are new
(the Liberty's arcs within 0.05 ps, its area 3,129.07 against 3,128.80
um2) and its LEF is the same; the top's LEF, netlist and SDC are the same,
its SPEF differs in the date line alone, its Liberty in the block's area
alone (43,401.83 against 43,399.61 um2), and its GDS holds the new tile.

Not checked
-----------

* The changed cones are found by simulation on random patterns, not proved;
  the equivalence check of the finished tile against the patched RTL is the
  proof.
* The gate-level failing runs stop at their first mismatch (column 60, the
  right band at k = 4), so at gate level only that weight is shown failing;
  k = 1 and the left band rest on the RTL runs of the verification notes.
* The register-paired equivalence run on release 1.4's tile also lists
  twelve bits of ``u_blend.s13_pair`` among its failing points; the cause,
  probably the registers that have no partner, was not traced.
* The ECO stage's repair of a timing miss on the new paths was run once
  with an 80 ps hold margin in a scratch folder, not in this run, where no
  miss arose.
