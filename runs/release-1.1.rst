Release 1.1
===========

Release 1.1 is release 1.0 with the IR hot spots of the bank bands
cleared, the tile's IR check fed at the routed top's real M7 crossings and
the hold padding trimmed on the top's least setup slack (run record IR hot
spots cleared).
One call of ``make signoff`` rebuilt both levels from a clean clone of
commit 5b26df6 to GDS, signed both off, and passed every own script.
Its recorded figures were then committed (5a88a62, ``runs/signoff.csv``
alone changed), and ``signoff run --release`` judged both levels of the
same build, each with its own output folder.

Command
-------

In a fresh clone with an empty build folder under ``/var/cache`` and an
emptied environment (``PATH``, ``HOME`` and ``TMPDIR`` only):

::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

It ended with exit status 0 after 3,132 s (52 min).
The tile's netlist and layout equal those of release 1.0, and so do the
top's up to the clock tree (the flow's checksums of each stage agree);
the top differs from global routing on.
Then, in the same clone at 5a88a62:

::

    signoff run signoff/wfsa_tile.toml --release -j 6 --out build/release/wfsa_tile
    signoff run signoff/wfsa_top.toml --release -j 8 --out build/release/wfsa_top

Both pass the release bars, with the recorded figures compared (19 of 19
at the top, and its four goals):

::

    SIGNOFF PASS wfsa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS wfsa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Sign-off
--------

::

    SIGNOFF PASS wfsa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wfsa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ================  ==================
Figure                                 ``wfsa_tile``     ``wfsa_top``
=====================================  ================  ==================
Setup, func, SS                        +0.041 ns         +0.093 ns
Setup, shift, SS                       +5.743 ns         +0.795 ns
Hold, func and shift, FF               +0.014 ns         +0.009 ns
Register clock skew (own registers)    16 ps             55.2 ps
Clock slew, worst                      24.4 ps           35.9 ps
Virus power over the steady window     12.15 mW          282.9 mW
Static IR drop at virus power, FF      0.175% (0.6%)     1.181% (1.8%)
Router violations, DRC markers         0, 0              0, 0
LVS                                    clean             clean
Placed cells                           21,462            66,296
Coverage, lines and branches           99.1%, 98.0%      99.1%, 98.8%
Mutants, all and control               28/30, 20/20      29/30, 20/20
Outline                                88.0 x 63.2 um    473.04 x 236.52 um
=====================================  ================  ==================

The top's hold is +0.0085 ns (release 1.0: +0.0087 ns).
The top's power holds the memories at the specification's 82 mW and each
tile at its own run's 12.15 mW. DRC ran on 231 of the top's 1,152 windows
and on the tile whole; LVS holds the memories as black boxes.
The tile's IR figure is its VSS drop, 1.35 mV, fed as in tiles 0 and 4;
its VDD drop is 1.30 mV, fed as in tiles 2 and 6.

Own scripts
-----------

::

    scan shift: PASS, 4 chains of wfsa_tile
    scan shift: PASS, 17 chains of wfsa_top
    RESET XCHECK PASS: span_ready, fill_ready, pix_valid, reg_ack and scan_out known for 200 cycles after reset
    RESET XCHECK PASS: job_credit, pair_valid, bank_ren and bist_fail known for 200 cycles after reset
    virus: unknown in the window: 0 of 45410 registers and 0 of 260115 nets (at most 0.5% at each level)
    workload: unknown in the window: 0 of 45410 registers and 0 of 260115 nets (at most 0.5% at each level)
    power ratio: PASS: virus draws 1.912 times the cell power of workload (at least 1.3)
    virus activity: power ratio 1.912, windows from 1873.5 and 1827.5 ns
    floorplan check passed
    check targets: 0 of 11 failed
    flat timing slow_func: PASS
    flat timing fast_func: PASS
    flat timing slow_shift: PASS
    flat timing fast_shift: PASS
    VIEW CHECK PASS at slow: 142 arcs within 5.0 ps
    VIEW CHECK PASS at fast: 142 arcs within 5.0 ps

Flat timing: setup +40.4 ps at SS and hold +8.5 ps at FF in both modes,
register skew across tiles and top 82.5 ps at SS and 54.2 ps at FF.
The scan shift step also runs its bad-input case (a broken tile chain,
576 bits wrong), which must fail and did.
The bench step (sign-off's source, bench, coverage and mutant checks) gave
``SIGNOFF PARTIAL`` with its five checks passed, as a run with ``--only``
does.
The top's static drop with the tile's at 1.25 times virus power is 1.695%
(limit 3%, ``make ir-maps`` on this run's IR output, 1.695% from both the
maps and sign-off's figures).

Changes against release 1.0
---------------------------

* 96 M5 straps at the bank bands' row ends, put in before global routing:
  the top's worst drop falls from 1.692% to 1.181%, and the ten hot spots
  of release 1.0 from 10.8 to 13.0 mV to 4.5 to 6.5 mV.
* The tile's IR check is fed at the real crossings of the routed top's M7
  straps (per rail, the placement with the highest drop).
* The routed ECO ends by taking out hold buffers that setup-critical
  endpoints can spare and sizing up cells on paths under 100 ps; here it
  took out 10 buffers and sized none, since no path was under 100 ps
  after the trim.
  The top holds 13,183 hold buffers (13,042).
* Global routing overflow in the last pass: 6,633 tracks (7,086).

Not checked or not met
----------------------

* DRC on the top covers 231 of 1,152 windows, as sign-off draws them.
  A second draw on the same build
  (``signoff run signoff/wfsa_top.toml --only drc --seed 2``) passed with
  no marker; the overlap of the two draws was not counted.
* The new worst IR spots are repeater clusters in the logic bands along
  the die edges and beside the descriptor SRAMs (top VDD 9.09 mV, VSS
  7.91 mV); they were not worked.
* 27 slew buffers from the scan enable's repair at placement are barred
  delay cells (``HB1xp67``); they route and pass every check.
* The tile's views were not compared with its own sign-off parasitics.
