Wickham-FSA release notes
=========================

Release 1.6.1
-------------

Release 1.6.1 ships release 1.6's layout, built again from commit
bcc27f2, on which one call of ``make signoff`` signed off ``wfsa_tile``,
``wfsa_tile_eco`` and ``wfsa_top`` with release 1.6's recorded figures
(run record Release 1.6.1).

Changes:

* The tile's lane count is fixed at 2, and elaboration stops at any other
  ``LANES``.
  A tile elaborated with one lane returned 0 for pixel ``x + 1`` of every
  pair; the two-lane tile's netlist is unchanged.
* A floorplan check of the top holds every signal port to its edge and
  layer and the 42 macros to the plan's orientations, in CI on the placed
  top and in ``make signoff`` on the final top.
* The interface specification gives a descriptor access up to 16 more
  cycles behind a table load (``S`` up to 20), says that an access cut by
  the core reset may be acknowledged during the reset with its earlier
  result, and states the latency reference points, the staged descriptor
  word, same-edge fill ordering, ready timing after reset and BIST, clock
  stopping and slowing, ``test_mode`` changes, the tile's reset length,
  BIST clear and bank read data, and zero-weight texels.

Release 1.6
-----------

Release 1.6 recovers power and area in the top.
The top's hold buffers were traced to their causes on release 1.5's top
(run record Hold buffers of release 1.5's top by cause), and the top is
laid out again around release 1.5's ECO tile, which is unchanged.
The top ships under the sign-off configuration ``wfsa_top``;
``wfsa_top_eco``, release 1.5's copy of release 1.4's top, is retired.
Release 1.5 still builds from commit 980a3e8 and release 1.4 from commit
cfddf53.
Its design, flow and scripts are those of commit 8a72b3c, on
which one call of ``make signoff`` signed off ``wfsa_tile``,
``wfsa_tile_eco`` and ``wfsa_top`` (run record Release 1.6), and
``signoff run --release`` passed ``wfsa_tile_eco`` and ``wfsa_top`` with
the figures of commit 8f2a9fb.

Changes:

* The registers that the span, fill, composition and ``pix_ready`` inputs
  reach (1,159) are clocked ahead of the register mean by plan: each group
  gets a subtree of its own before the tree is built, fed afterwards from
  the tree net that gives its lead, about 17 to 32 ps at FF within 60 ps at
  SS (implementation plan, section Port register clocks).
  Sign-off lists them as registers clocked apart for pin timing.
* Hold buffers that a later stage no longer needs are recovered after the
  repair at global route and on the routed, extracted top; endpoints that
  the new routes leave short get one buffer each, with more margin on scan
  hops, where sign-off's extraction reads some leaf clocks later than the
  flow's.
* The output ports' hold buffers (641 in release 1.5) came from the repair
  at global route, which prices wires worse than the timer on ports that
  had 32 ps to spare; the recovery takes them out.
* The scan order by clock net stays; two other orders and lockup latches
  were weighed and not taken (implementation plan, section Scan).
* ``make check-targets`` honours the pending list: a listed miss is open,
  a listed target that is met fails.
* Hold buffers in the top 2,821 (8,604):
  1,455 fed from input ports, 18 at output
  ports and 876 at scan inputs; over the die
  7,245 (13,028). ``make check-targets`` bounds the top at
  2,000, its three classes at 600, 100 and 300, and the die at 6,500; all
  but the output ports' stay open on the pending list.
* Top placed cells 55,178 (60,323), SLVT 2.06% (0.79%),
  cell leakage 42.9 uW at FF. ``make check-targets`` fails
  the top above 56,000 placed cells, 3% SLVT or 60 uW of cell leakage.
* Global routing overflow in the last pass 4,152 tracks
  (2,313), at the same spots as before.

=====================================  ===================  ==========================
Figure                                 ``wfsa_tile_eco``    ``wfsa_top``
=====================================  ===================  ==========================
Sign-off                               SIGNOFF PASS         SIGNOFF PASS
Setup at SS, func                      +0.041 ns            +0.115 ns
Hold at FF                             +0.0068 ns           +0.0018 ns (+0.0002 at SS)
Static IR drop at virus power, FF      0.186% (0.6%)        1.308% (1.8%)
Virus power over the steady window     12.67 mW             286.5 mW
Hold buffers                           553                  2,821
Placed cells                           17,740               55,178
=====================================  ===================  ==========================

The tile's column is release 1.5's, whose ECO tile this release ships
unchanged.
Flat timing gives setup +0.037 ns and hold +0.0022 ns at FF (+0.0001 at SS),
and a register skew of 86.5 ps at SS (50.3); the power ratio
is 2.000 (2.027).

Not checked or not met in release 1.6: the top's hold buffer targets (on
the pending list), the global routing overflow of 4,152 tracks, hold
margins of +0.2 ps at SS and +1.8 ps at FF at sign-off, and the later leaf
clocks of sign-off's extraction, untraced; and the items of
releases 1.4 and 1.5 that the new top leaves open, which the README lists.

Release 1.5
-----------

Release 1.5 changes band 4's neighbour weights from (6, 5, 3, 2) to
(7, 5, 3, 1) for k = 1 to 4, so that they fall in even steps as bands 2
and 3 do (interface document, section Pixel result, which keeps release
1.4's row).
It is an ECO on release 1.4's routed tile; release 1.4's RTL (frozen at
commit 46309fe), locked bench, flow scripts and configurations are
unchanged and still build and sign off release 1.4 (commit cfddf53).
Its design, flow and scripts are those of commit 980a3e8.
One call of ``make signoff`` on a clean clone of that commit rebuilt
release 1.4 and the ECO and gave ``SIGNOFF PASS`` on all four
configurations, with nothing pending: ``wfsa_tile`` (27 passed) and
``wfsa_top`` (29) for release 1.4, ``wfsa_tile_eco`` (28) and
``wfsa_top_eco`` (30) for release 1.5.
Every own script passed on both releases.
``signoff run --release`` on the same build then gave ``SIGNOFF PASS
wfsa_tile_eco`` (29 passed) and ``SIGNOFF PASS wfsa_top_eco`` (31 passed,
the recorded figures of commit e51b3ad compared, 19 of 19, and its four
goals), and two more DRC draws on the ECO top passed (470 of its 1,152
windows over three draws).
The run and its figures are recorded in the run record Release 1.5, and
the ECO's making in the run record ECO of the band-4 weights on the routed
tile.

Changes:

* ``eco/rtl.patch`` and ``eco/model.patch`` change the two weights in the
  region select and in the reference model; ``make`` applies them to a
  copy of the sources.
* In each tile, 8 new cells in front of ``u_select.s1_weight`` bits 0, 1,
  3 and 4 replace 5 swept ones (the patched synthesis's changed cone is 8
  cells; the goal allows 16); no start cell moved or was resized, 30 nets
  were routed again, and the clock tree, pins and outline are release
  1.4's, as the ECO tile's ``[frozen]`` table holds.
* The top's layout is release 1.4's on every layer, as the ECO top's
  ``[frozen]`` table holds (ports, pins, pin order, outline, clock tree,
  placement, netlist, base layers and M1 to M9, with 0 changes), with the
  ECO tile merged into its GDS.
* Sign-off configurations ``wfsa_tile_eco`` and ``wfsa_top_eco`` hold the
  ECO to release 1.4's databases with ``[frozen]`` tables.
* The ECO tile's final netlist is proved equal to the patched RTL, and
  release 1.4's tile is shown failing that proof at the four changed bits;
  the patched bench fails on release 1.4's tile and the locked bench on the
  ECO's, both at a band-4 pixel.

Every release 1.4 target is met again from the same run (run record
Release 1.5 compares them): setup and hold at both levels and flat in
``func`` within 0.001 ps of release 1.4's (flat ``shift`` setup across
tile edges 1.1 ps better), register skew, port skew, clock slew and clock
lead unchanged; top IR 1.218% (1.217%), combined 1.755% at 1.25 x
(1.754%); power ratio 2.027 (2.029); hold buffers 13,028; top placed cells
60,323, SLVT 0.79%.

=====================================  ===================  ==================
Figure                                 ``wfsa_tile_eco``    ``wfsa_top_eco``
=====================================  ===================  ==================
Sign-off                               SIGNOFF PASS         SIGNOFF PASS
Setup at SS, func                      +0.041 ns            +0.110 ns
Hold at FF                             +0.0068 ns           +0.0090 ns
Static IR drop at virus power, FF      0.186% (0.6%)        1.218% (1.8%)
Virus power over the steady window     12.67 mW             288.3 mW
Hold buffers                           553                  8,604
Placed cells                           17,740               60,323
=====================================  ===================  ==================

Flat timing gives setup +37.5 ps and hold +6.8 ps (+0.020 ns across tile
edges), and a register skew of 50.3 ps at SS and 46.0 ps at FF, as in
release 1.4.
Top shift setup is +0.894 ns at FF and +0.785 ns flat at SS, and the top
has 16 scan chains up to 2,843 and one of 143.
Virus cell power is 206.2 mW against 101.7 mW for the workload.
Commit e51b3ad holds the recorded figures of the release-1.5 run, and the
commits after it add run records and documents, which ``make signoff``
does not read.
``make ci`` (fourteen steps, with the ECO's bench on the patched sources)
passed on a clean checkout of commit 33d896c in 983 s with an emptied
environment, eight threads, beside the release run.

Not checked or not met in release 1.5:

* The changed cones are found by simulating both synthesized netlists on
  16,384 random patterns, not by proof (a structural comparison flagged
  1,001 endpoints, since synthesis restructures logic far from the
  change); the equivalence check of the finished tile against the patched
  RTL is the proof.
* Sign-off's frozen check refuses a final DEF that equals its start byte
  for byte, which the top's own DEF does. The ECO top is judged on the
  top's DEF read against the ECO tile's abstract and written again by
  OpenROAD, which ``make`` requires to differ from release 1.4's in comment
  lines alone.
* The gate-level failing bench runs stop at their first mismatch, the
  right band at k = 4; that k = 1 and the left band are caught rests on
  RTL runs (verification notes, section Release 1.5 ECO).
* The register-paired equivalence run on release 1.4's tile also lists
  twelve ``u_blend.s13_pair`` bits among its failing points; not traced in
  this release. Release 1.6 explained them as registers paired with the
  wrong bit, not as the weight change reaching stage 13 (verification
  notes, section Release 1.5 ECO).
* The ECO stage's repair of a timing miss on the new paths ran once, with
  an 80 ps hold margin in a scratch folder; no miss arose in the release.

The open items of release 1.4 below stayed open, since the top's layout
was release 1.4's.

Release 1.4
-----------

Release 1.4 takes the top's setup buffers, enable tree and memory clocks
back to their causes.
Same RTL (frozen at commit 46309fe), bench (that of release 1.2) and tile
layout; new top placement, scan enable tree and memory clock taps, and
``scan_en`` timed in the shift mode at both levels.
Its design, flow and scripts are those of commit cfddf53, on which one call
of ``make signoff`` rebuilt and signed off both levels (run record
Release 1.4), and ``signoff run --release`` passed both levels with the figures
of commit 0a1de68.
It is the start of release 1.5's ECO, and release 1.5's run signed it off
again under its own configurations.

Changes against release 1.3 (run record Release 1.3), on the top:

* Each tile's job, region-table and BIST port registers sit in a region
  beside the tile that they serve, so the setup repair after the tree
  meets setup by sizing alone (it inserted 11,152 buffers): placed cells
  73,221 to 60,323, SLVT 7.06% to 0.79%, cell leakage 79.0 to 35.6 uW.
  ``make check-targets`` fails the top above 64,000 placed cells or 3%
  SLVT.
* The scan enable is timed in the shift mode at both levels, free of case
  analysis, against the 10 ns clocks with the 40% budget; at the top it
  has a budget on both clocks.
* The top's enable tree is built after placement as a planned tree: 742
  buffers and 20 levels, 1.10 ns to its latest pin at SS with 79 ps of
  slew (2,751, 85 levels and 4.03 ns).
* Each memory clock pin hangs on a chain of its own (head on the tree net,
  up to two delay buffers, tap buffer), aimed at both corners: the buffers
  lead the register mean by 34.8 to 59.2 ps at FF and 60.0 to 86.4 ps at
  SS (-7.2 to 90.1 and 4.9 to 148.1). ``make check-targets`` fails a lead
  above the 100 ps that the tile's read data budget assumes. The port
  register skew fell from 36.9 to 17.9 ps.
* Hold buffers over the die 13,028 (14,071), the top 8,604 (9,647).
* Global routing overflow in the last pass 2,313 tracks (10,612);
  ``make top-congestion`` maps it, and ``make drc-windows`` counts the
  windows that several DRC draws cover.
* Top setup +109.7 ps (+92.5), hold +9.0 ps (+6.9); flat timing setup
  +37.5 ps, hold +6.8 ps, register skew 50.3 ps at SS (64.1).
* The tile's layout is release 1.3's, database for database; only its
  shift constraints changed.

=====================================  ================  ==================
Figure                                 ``wfsa_tile``     ``wfsa_top``
=====================================  ================  ==================
Sign-off                               SIGNOFF PASS      SIGNOFF PASS
Setup at SS, func                      +0.041 ns         +0.110 ns
Hold at FF                             +0.0068 ns        +0.0090 ns
Static IR drop at virus power, FF      0.186% (0.6%)     1.217% (1.8%)
Virus power over the steady window     12.68 mW          288.5 mW
Hold buffers                           553               8,604
Placed cells                           17,737            60,323
=====================================  ================  ==================

Not checked or not met in release 1.4:

* The top's global routing overflow is 2,313 tracks in its last pass,
  over the 1,000 that was aimed at. What remains lies over the third
  buffer of tiles 0, 1, 4 and 5, where each tile's control pins stand
  over a buffer that blocks M1 to M4 and the fill data cross the bank
  band on M6 alone. Fill-stage regions, a wider buffer gap, wider port
  regions and a lower logic band each made it worse, and the die outline
  is fixed (run record Top placement). Detailed routing ends with no
  violation.
* The buffer macros' clock lead keeps 13.6 ps under its bound at SS, and
  the earliest buffer leads by 34.8 ps at FF against the 50 ps aim.
* The top's output ports take 641 hold buffers (73 in release 1.3),
  almost all added at global route; the cause was not traced.
* The top's static IR drop rose from 1.098% to 1.217% (limit 1.8%); the
  worst spots are repeater clusters of the fill and bus paths along the
  north and south edges, and they were not worked.
* In flat timing the layout tool's timer reads 74 tile endpoints up to
  20.4 ps worse than the tile alone, where it finds two full-adder inputs
  switching together through tied job bits; sign-off's timer does not, the
  tile margin of 3 ps was kept, and flat timing still judges them (run
  record SRAM clock chains and the flat hold gap).
* Sign-off's DRC draws 231 of the top's 1,152 windows a run; its own draw
  and two more on the release layout (``--seed 3`` and ``--seed 4``)
  passed and together covered 476 windows (``make drc-windows``: sign-off's
  report names no window, so each draw's clipped window GDS is placed on
  the grid); the other 676 were never drawn.
* In a trial whose enable tree was left floating, sign-off's slack and
  electrical checks passed; no own check looks for a floating enable, and
  the scan shift simulation was not run on that trial.
* The tile's IR check feeds each rail at the one real offset, of the four
  where the routed top crosses tiles, that gives the highest drop; the
  other placements were judged by grid analysis only on release 1.1.
* The virus's pixel beats (0.5 a cycle) and tile clock gates open (29.2%)
  stay below the workload's (1.0 and 34.7%), because the tile's input queue
  leaves an empty slot after each tagged job (verification notes, section
  Virus test).
* The mutant proofs of two survivors rest on two BIST rules that are
  argued, not proved, and all three start from equal states; sign-off
  still lists the three as survivors.
* A gate-level harness built with the kit's flip-flop tables fails the
  bench in Verilator; with flip-flops that update at the end of the time
  step it passes on the same netlists, so the fault lies in the tables.
* The top's input ports still take 5,806 hold buffers, mostly on
  ``fill_data`` and ``comp_in``, whose need is mainly the 5% derates on a
  280 ps tree; no lockup latch is used on the scan hops between leaf nets.

Rebuilding is as for release 1.0.

Release 1.3
-----------

Release 1.3 removes most of the hold buffers of release 1.2 at their
causes.
Same RTL (frozen at commit 46309fe) and bench; new scan order, tile and top
layouts.
Its design, flow and scripts are those of commit af58062, on which one call
of ``make signoff`` rebuilt and signed off both levels (run record
Release 1.3), and ``signoff run --release`` passed both levels with the
figures of commit 766309b.

Changes:

* Hold buffers over the die: 14,071 (47,665), the tile 553 (4,282) and the
  top 9,647 (13,409). ``make check-targets`` fails above 23,800.
* The scan chains keep their flops and ends from the stitch by place and
  are put in order by clock net once the tree is built, so that hops stay
  within a leaf net or go to a nearby branch that clocks no later.
* The tile repairs hold with 3 ps of margin (15 ps), and ``bank_rdata``
  has a minimum input delay of 80 ps in both modes (0), derived in the plan
  from the buffers' access time at FF.
* The top reads its port constraints again before each repair.
* The scan enable's repair at placement takes no barred cell, and each
  ``scan_out`` port has a buffer of its own.

=====================================  ================  ==================
Figure                                 ``wfsa_tile``     ``wfsa_top``
=====================================  ================  ==================
Sign-off                               SIGNOFF PASS      SIGNOFF PASS
Setup at SS, func                      +0.041 ns         +0.093 ns
Hold at FF                             +0.0068 ns        +0.0069 ns
Static IR drop at virus power, FF      0.186% (0.6%)     1.098% (1.8%)
Virus power over the steady window     12.68 mW          287.6 mW
Hold buffers                           553               9,647
Placed cells                           17,737            73,221
=====================================  ================  ==================

Flat timing gives setup +37.5 ps and hold +6.8 ps, and a register skew of
64.1 ps.
The top has more placed cells than in release 1.2 though less cell area,
since its setup repair inserted 11,152 small buffers; this and the other
open items were listed in that release's README and are in the run record.
Rebuilding is as for release 1.0.

Release 1.2
-----------

Release 1.2 signs off static IR on the power virus that the specification
describes and mends the bench before it is locked.
Same RTL (frozen at commit 46309fe), same tile layout, and the same top
placement, pins, scan chains and clock trees as release 1.1.
Its design, flow and scripts are those of commit 473427a, on which one call
of ``make signoff`` rebuilt and signed off both levels (run record
Release 1.2), and ``signoff run --release`` passed both levels with the
figures of commit 723858d.

Changes:

* The virus run keeps every lane of every tile blending on every pixel
  over random texels, at the most the block allows: 0.5 pairs a tile and
  cycle, 32 buffer reads a cycle with read data toggling at 0.499, fills
  and the composition bus inverting every cycle. Its cell power is 2.020
  times the workload's.
* Static IR at both levels on its steady window: tile 0.185% (0.6%), top
  1.179% (1.8%), together 1.705% at 1.25 times virus power (3%).
* M5 straps at the row ends beside the descriptor SRAMs clear the two VSS
  spots there (7.60 and 7.03 mV to 3.5 and 3.4 mV).
* No barred cell in either level: the routed ECO swaps the scan enable's
  ``HB1xp67`` buffers for ``BUFx2``, and the target checks count barred
  cells.
* The bench's register clock runs at 4.010 ns with a phase that sweeps
  ``core_clk``; every access is checked against the interface's 5 to 10
  ``reg_clk`` cycles.
* The tile's Liberty views are written from its sign-off parasitics, which
  ship with them, and are checked against them.
* The three surviving mutants are proved to change no output of their
  units (``make mutant-proofs``).
* The register skew is measured once, by flat timing (85.9 ps at SS).

=====================================  ================  ==================
Figure                                 ``wfsa_tile``     ``wfsa_top``
=====================================  ================  ==================
Sign-off                               SIGNOFF PASS      SIGNOFF PASS
Setup at SS, func                      +0.041 ns         +0.098 ns
Hold at FF                             +0.014 ns         +0.0086 ns
Static IR drop at virus power, FF      0.185% (0.6%)     1.179% (1.8%)
Virus power over the steady window     13.39 mW          293.9 mW
=====================================  ================  ==================

Flat timing gives setup +40.4 ps and hold +8.6 ps.
Open items were listed in that release's README and are in the run
record; the worst drop
sits at repeater clusters along the south and north die edges, which were
not worked.
Rebuilding is as for release 1.0.

Release 1.1
-----------

Release 1.1 clears the static IR hot spots of release 1.0 and is otherwise
the same block: same RTL (frozen at commit 46309fe), same tile layout, and
the same top placement, pins, scan chains and clock trees.
Its design, flow and scripts are those of commit 5b26df6, on which one call
of ``make signoff`` rebuilt and signed off both levels (run record
Release 1.1), and ``signoff run --release`` passed both levels with the
figures of commit 5a88a62.

Changes:

* 96 M5 straps at the row ends of the bank bands, put in before global
  routing; the top's worst static drop falls from 1.692% to 1.181%
  (limit 1.8%), and the combined drop at 1.25 times virus power from
  2.34% to 1.70% (limit 3%).
* The tile's IR check is fed at the real crossings of the top's M7 straps
  (tile drop 0.175%, limit 0.6%).
* The routed ECO of the top takes out hold buffers that its least setup
  slack does not need (10 in this layout).

=====================================  ================  ==================
Figure                                 ``wfsa_tile``     ``wfsa_top``
=====================================  ================  ==================
Sign-off                               SIGNOFF PASS      SIGNOFF PASS
Setup at SS, func                      +0.041 ns         +0.093 ns
Hold at FF                             +0.014 ns         +0.0085 ns
Static IR drop at virus power, FF      0.175% (0.6%)     1.181% (1.8%)
Virus power over the steady window     12.15 mW          282.9 mW
=====================================  ================  ==================

Flat timing gives setup +40.4 ps and hold +8.5 ps, with register skew
82.5 ps at SS; virus cell power is 1.912 times the workload's.
Open items are those of release 1.0 below, except the two IR items, which
are closed; the worst drop now sits at repeater clusters along the die
edges and beside the descriptor SRAMs, which were not worked; a second DRC
draw (``--seed 2``) on this layout was clean too.
Rebuilding is as for release 1.0.

Release 1.0
-----------

Release 1.0 is the foveated surface addresser ``wfsa_top`` in ASAP7 at
1.0 GHz: eight copies of the hardened tile ``wfsa_tile``, 32 tile buffers
and two descriptor SRAMs, with full scan, clock gating and memory BIST.
Its RTL is frozen at commit 46309fe, and its design, flow and scripts are
those of commit f946fb6, on which one call of ``make signoff`` rebuilt and
signed off both levels.

The release contains, for each level:

* GDS, LEF, Liberty at SS, TT and FF, the routed netlist, SPEF for each
  corner and SDC for each mode, gathered by ``make handoff``
* the sign-off configuration with the specification's limits
* static IR drop maps at virus power (``doc/images``)
* the testbench with its virus and workload runs, and BIST runs on the
  final netlists

Figures
-------

All from the release run (run record Release 1.0).

=====================================  ================  ==================
Figure                                 ``wfsa_tile``     ``wfsa_top``
=====================================  ================  ==================
Sign-off                               SIGNOFF PASS      SIGNOFF PASS
Setup at SS, func                      +0.041 ns         +0.088 ns
Hold at FF                             +0.014 ns         +0.009 ns
Static IR drop at virus power, FF      0.178% (0.6%)     1.692% (1.8%)
Virus power over the steady window     12.15 mW          282.7 mW
Outline                                88.0 x 63.2 um    473.04 x 236.52 um
=====================================  ================  ==================

Flat timing across tiles and top gives setup +40.4 ps and hold +8.5 ps,
with register skew 82.0 ps at SS.
The combined drop at 1.25 times virus power is 2.34% (limit 3%).
Virus cell power is 1.910 times the sustained workload's (limit 1.3).
Memory power and timing rest on the macros' typical views and the
specification's power estimates, so IR and memory paths are estimates.

Open items
----------

* The top's DRC is drawn on 231 of its 1,152 windows.
* The IR hot spots in the bank bands' row gaps are not cleared.
* The tile's IR check feeds its straps at one offset; the routed top
  crosses the tiles at four.
* 27 barred delay cells remain as slew buffers of the scan enable.
* About a fifth of the placed cells are hold buffers.
* The virus blends in 47% of tile cycles.
* Three mutant survivors.

That release's README listed each with its figure.

Rebuilding
----------

From a clean clone of a release's commit, with the installed tools that
the tool notes in ``tools/`` list:

::

    make signoff THREADS=8

On release 1.6's commit it takes 4,447 s on 8 threads
and ends with the hand-off views in build/handoff.
On release 1.5's it takes about two hours on 8 threads, the ECO's part
about one, and ends with the ECO's hand-off views in
``build/handoff-1.5``.
``signoff run signoff/NAME.toml --release --out DIR`` judges a level
against the release bars afterwards.
