Bench, first pass on the full RTL
=================================

The testbench, written from the interface document, was first run on the
full RTL in Verilator and in four-state simulation.
In Verilator all twelve runs passed at once.
In four-state simulation one run failed and an assertion fired from a
random start, both on the tile.

* ``test=reset_both`` gave an unknown pixel (``xxxxxxxx``) for a blank span
  offered during the power-on reset.
  A blank pixel reads no texels, but its lane still multiplied unknown
  fractions by zero texel differences, which four-state arithmetic does not
  reduce to zero.
  The fractions of a lane without a read are now zero.
* With a random start state, the tile table's bound assertions fired
  during the power-on reset, before the port register of ``rgn_valid`` had
  seen its reset.
  The checks moved to the tile's assertion block, which is enabled only
  out of reset.
* After the mutant tests were added, ``test=reset_both`` passed but exited
  with status 1, because a blank span right after power-on loads a table
  from descriptor words that were never written, and the unknown words
  failed the same bound assertions.
  They now skip unknown words.

==========================  ============  ===============  ============
Simulator                   First pass    After the fixes  Runs
==========================  ============  ===============  ============
Verilator                   12 pass       12 pass          12
Four-state                  11 pass       12 pass, exit 0  12
==========================  ============  ===============  ============

Sign-off's bench check passes with ``bench_pixels_per_cycle`` 16, and its
coverage and mutant checks pass at both levels.
The four mutants that survive the later tests are explained in the
verification notes (Wickham-FSA verification, Coverage and mutants).
