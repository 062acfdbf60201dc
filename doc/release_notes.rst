Wickham-FSA release notes
=========================

Release 1.5
-----------

Release 1.5 changes band 4's neighbour weights from (6, 5, 3, 2) to
(7, 5, 3, 1) for k = 1 to 4, so that they fall in even steps as bands 2
and 3 do (interface document, section Pixel result, which keeps release
1.4's row).
It is an ECO on release 1.4's routed tile; release 1.4's RTL, bench, flow
scripts and configurations are unchanged and still build and sign off
release 1.4 (commit cfddf53).
Its design, flow and scripts are those of commit 980a3e8, on which one
call of ``make signoff`` rebuilt release 1.4 and the ECO and signed off all
four configurations (run record Release 1.5).

Changes:

* ``eco/rtl.patch`` and ``eco/model.patch`` change the two weights in the
  region select and in the reference model; ``make`` applies them to a
  copy of the sources.
* In each tile, 8 cells in front of ``u_select.s1_weight`` bits 0, 1, 3
  and 4 replace 5; no other cell moved or changed, and 30 nets were routed
  again.
  The top's layout is release 1.4's, with the new tile merged into its GDS.
* Sign-off configurations ``wfsa_tile_eco`` and ``wfsa_top_eco`` hold the
  ECO to release 1.4's databases with ``[frozen]`` tables.

Every release 1.4 target is met again (run record Release 1.5 compares
them), and ``signoff run --release`` passed both ECO configurations.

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

Flat timing gives setup +37.5 ps and hold +6.8 ps, and a register skew of
50.3 ps, as in release 1.4; the power ratio is 2.027 (2.029).

The open items of release 1.4 stay open; the README lists them.

Release 1.4
-----------

Release 1.4 takes the top's setup buffers, enable tree and memory clocks
back to their causes.
Same RTL (frozen at commit 46309fe), bench and tile layout; new top
placement, scan enable tree and memory clock taps, and ``scan_en`` timed
in the shift mode at both levels.
Its design, flow and scripts are those of commit cfddf53, on which one call
of ``make signoff`` rebuilt and signed off both levels (run record
Release 1.4), and ``signoff run --release`` passed both levels with the figures
of commit 0a1de68.

Changes:

* Each tile's job, region-table and BIST port registers are placed in a
  region beside the tile. The top's setup repair after the tree no longer
  buffers: placed cells 60,323 (73,221), SLVT 0.79% (7.06%), cell leakage
  35.6 uW (79.0). ``make check-targets`` fails the top above 64,000 placed
  cells or 3% SLVT.
* ``scan_en`` is free in the shift constraints of both levels, so its
  paths to the scan flip-flops and clock gates are timed against the 10 ns
  clocks with the 40% budget; at the top it has a budget on both clocks.
* The top's enable tree is built after placement as a planned tree: 742
  buffers, 1.10 ns to its latest pin at SS (2,751 and 4.03 ns).
* Each memory clock pin has a chain of its own (head on the tree net, up
  to two delay buffers, tap buffer), aimed at FF and bounded at SS. The
  buffers lead the register mean by 34.8 to 59.2 ps at FF and 60.0 to
  86.4 ps at SS; ``make check-targets`` fails a lead above 100 ps. Port
  register skew 17.9 ps (36.9).
* ``make top-congestion`` maps the top's global-route overflow, now 2,313
  tracks in the last pass (10,612); ``make drc-windows`` counts the
  windows that several DRC draws cover.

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

Flat timing gives setup +37.5 ps and hold +6.8 ps, and a register skew of
50.3 ps.
The overflow target of 1,000 tracks is not met; this and the other open
items are listed in the README and the run record.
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
open items are listed in the README and the run record.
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
Open items are listed in the README and the run record; the worst drop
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

The README lists each with its figure.

Rebuilding
----------

From a clean clone, with the installed tools that the tool notes in
``tools/`` list:

::

    make signoff THREADS=8

It takes about two hours on 8 threads, the release 1.5 ECO's part about
one, and ends with the ECO's hand-off views in ``build/handoff-1.5``.
``signoff run signoff/NAME.toml --release --out DIR`` judges a level
against the release bars afterwards.
