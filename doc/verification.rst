Wickham-FSA verification
========================

The testbench (``tb/wfsa_tb.sv``) and its reference model
(``tb/wfsa_model.sv``) were written from the interface document alone.
The bench drives every port of ``wfsa_top``, checks every pixel beat in
order, every register read and the composition bus in every cycle, and the
port rules during and after each reset.
Where the interface document leaves an order free, the model keeps every
version of each buffer word and descriptor and accepts exactly the allowed
outcomes.

Runs
----

All twelve runs pass in Verilator (2.8 s together) and in four-state
simulation.
The figures are from the bench as committed with the mutant tests.

======================  ===========  =========================================
Run                     Core cycles  Notes
======================  ===========  =========================================
``test=workload``       3,699        ``FIGURE pixels_per_cycle 16.00`` over
                                     1,024 cycles with no region edge and
                                     ``pix_ready`` high; fails below 15.9
``test=virus``          3,402        every pair in a band, random texels,
                                     fills every cycle, fill data and
                                     ``comp_in`` inverting every cycle
``test=bands``          3,806        bands over several beats, narrow
                                     regions, limit values, window offsets,
                                     column wrap
``test=backpressure``   6,161        random stalls, long output stalls, every
                                     output-queue slot made the head of a full
                                     queue
``test=desc``           6,252        descriptor writes during traffic and
                                     during table loads
``test=fill_order``     1,880        fills meeting lane reads on one word
``test=bist``           6,109        BIST started in mid-traffic, then a
                                     second one once traffic has stopped
``test=bist_stuck``     about 5,000  a stuck bit in tile 5 bank 2, then a
                                     second BIST after the fault has gone
``test=reset_core``     4,138        core reset alone, transfers in the first
                                     cycle after it
``test=reset_reg``      4,570        register reset in each cycle of a
                                     transfer
``test=reset_both``     6,108        both resets from the unknown start and in
                                     mid-traffic
``test=regs``           3,318        register map, staging, back-to-back
                                     spans that must leave on consecutive
                                     cycles
======================  ===========  =========================================

Assertions in the tile hold, in every run, the 14 and 15 cycle latencies,
one word per bank in each fetch, the queue limits, the one empty slot after
a tagged job, and the bounds of every table word.

Coverage and mutants
--------------------

The sign-off command's coverage check passes at both levels (90% of lines
and branches).
Its mutant check passes at both levels.
At the top 29 of 30 mutants over all modules and 20 of 20 in control logic
are caught (sign-off's mutant run on the RTL of commit 46309fe), and at the
tile 28 of 30 and 20 of 20.
The drain wait of the BIST controller shortened by one cycle survived until
the bench checked the exact BIST length at the ports (interface
specification, section Memory BIST); ``test=bist`` and ``test=bist_stuck``
now catch it.
Three survivors remain.
No rule of the interface document makes any of them visible at a port, so
the bench has no check that could catch them.
The interface leaves ``bank_raddr`` free while ``bank_ren`` is low, and it
does not say whether a tile reads its banks for a pair that needs no texel,
or how long ``bist_en`` stays high once the last BIST read has been made.
Instead each survivor is proved to change no output of the unit around it
(``make mutant-proofs`` on commit bd82cd1, run on 2026-12-26, all three
proved in 7 minutes).

=========================================  ==============================  ==============================
Survivor (sign-off's mutant list)          Unit and environment            Result
=========================================  ==============================  ==============================
Tile mutant 18, ``wfsa_tile_issue``: row   The tile, from any start        Proved, every tile output
fraction 0x80 instead of 0 for a pair      state                           equal
that reads no texel
Tile mutant 23, ``wfsa_tile_issue``: the   The tile and the read ports of  Proved, every tile output but
address register's clock enable widened.   its four buffers, from a reset  ``bank_ren`` and
The same change raises ``bank_ren`` for    state, with the two BIST rules  ``bank_raddr`` equal
such a pair, so the buffers are read.      below
Top mutant 27, ``wfsa_mbist``: the         The BIST controller and a tile  Proved, every controller
``FINISH`` wait always ends for            on its first tile port, from a  output but ``tile_en`` and
``out_en``, so the tiles' ``bist_en``      reset state, with the two BIST  every tile output equal
falls 15 cycles early                      rules below
=========================================  ==============================  ==============================

The script (``scripts/mutant_proof.py``) writes each mutant into a copy of
its RTL file under ``build/``, with the change that sign-off's list gives.
For mutant 27 the condition is at 1 for the ``out_en`` register alone, as
the list says, and the other registers keep the original condition.
Yosys reads the original and the mutated unit, the clock gates become clock
enables, and every register steps on one clock.
A register and its counterpart share a free start value, so both copies start
in one state that is otherwise free.
The wrappers in ``formal/`` hold ``scan_en`` low, as the interface does in
functional operation.
Besides the outputs they assert lemmas on the stages between the change and
the outputs, for example that a row fraction differs only in a stage whose
texel picks are zero.
ABC proves all assertions at once by signal correspondence with induction
(``scorr -c -o``), then ``dprove`` confirms.
Only ABC's status 1 passes, and an undecided proof, a time-out or a failed
step fails the target.

The proofs of mutants 23 and 27 start with the tile's reset asserted (and
the controller's, for mutant 27), and they need two rules that follow
from the interface.

* No job is dealt while ``bist_en`` is high.
  ``span_ready`` stays low until BIST ends (section Memory BIST), a span
  reaches the tile's pins four cycles after it is accepted at the earliest,
  and ``bist_en`` falls one cycle after BIST ends.
* ``bist_en`` rises only when the tile holds no job (section Tile interface,
  BIST).
  The proof takes this as an empty input queue, port register and pipeline
  up to the issue stage, which is what the order table states (BIST runs once
  the tiles are empty).

In the proof of mutant 23 each buffer read port is given one word a cycle,
which both copies load when they read.
That is exact where both copies read one address and free where the mutant
reads alone.
A cycle where the copies read different addresses would first fail the
lemma that every read of the original is made by the mutant at the same
address.
In the proof of mutant 27 one tile stands for all eight, since the
controller drives the same values on every tile port and the tiles are of
one design.

Without either rule the proof of mutant 23 fails its lemma that the tile
holds no job while ``bist_en_q`` is high (each tried once, not kept).
By reasoning only, not by a run, the mutant could then be seen at a port.
A tile that still held a job past its queue when ``bist_en`` rose would skip
that job's read and use the last read data, which the mutant's extra reads
change.

``make mutant-proofs-bad`` (same commit and date) sees each proof fail on a
change that does reach a port: the fraction inverted in bit 7 for pairs that
read, the read enable taken from lane 0 alone, and ``out_en`` never set.
ABC finds counterexamples, the first at steps 1, 10 and 6, each on a lemma
ahead of the outputs.
In our own Verilator build of the bench (seed 1), the same three copies fail
11, 10 and 1 of the 12 runs, while the three mutated copies pass all 12.

Own checks
----------

* Scan shift simulation through every chain at both levels
  (``make scan-shift``), seen to fail on a tied, a skipped and an open scan
  input.
* Four-state reset check of the top's RTL and the tile's netlist
  (``make reset-xcheck``), seen to fail on a ready register without its
  reset and on a tile netlist whose credit flop feeds itself.
* Target checks (``make check-targets``) and the virus-to-workload power
  ratio (``make power-ratio``), each seen to fail on a doctored input.
* Flat timing of the routed top with the tile's netlist and parasitics in
  every instance (``make flat-timing``): setup at SS and hold at FF in both
  modes, paths between tile registers and the memories, paths across tile
  edges, and register skew. ``make flat-timing-bad`` sees it fail on a
  500 ps clock and a 1 ps skew limit.
* Hand-off view check (``make check-views``): sampled setup, hold and
  clock-to-output arcs of every port group of the top's Liberty against
  the routed top with sign-off's parasitics, at SS and FF, within 5 ps.
  ``make check-views-bad`` sees it fail on one arc shifted by 20 ps.
* Mutant proofs (``make mutant-proofs``), seen to fail on three changes
  that reach a port (``make mutant-proofs-bad``).
* Virus activity (``make virus-activity``) and the IR maps
  (``make ir-maps``) measure and draw. They fail on a missing or unknown
  net, an unreadable voltage file, or a map whose worst drop lies more
  than 10% from sign-off's (``make ir-maps-bad``).

Gate-level runs
---------------

Sign-off's gate-level check runs every bench run on the synthesized and the
final netlist of each level, from three random starts and from all ones,
and passes at both levels.
That includes ``test=bist`` and ``test=bist_stuck``, so BIST is simulated on
the final netlists, with a stuck bit in one buffer model that BIST reports.

A Verilator build of the bench on the final netlists with the kit's cell
models fails ``test=virus`` and ``test=workload`` at the first pixel beat.
With flip-flop models that update at the end of the time step, as
sign-off's check uses, both runs pass on the same netlists, so the fault
lies in the kit's flip-flop tables under Verilator and not in the netlist.
The likely mechanism, not traced to a register, is that the table's output
changes at once on the clock edge, and a register behind a deeper part of
the zero-delay clock tree then takes the new value in the same cycle.

Power
-----

The virus-to-workload ratio (``make power-ratio``) takes cell power at FF
from the final netlists of both levels, with the flow's extraction and
activity from four-state simulation of the bench.
Each tile has its own activity, and the memories are left out.
The virus window opens at the 200th pixel beat and the workload window at
the start of the bench's throughput window, 1,024 cycles each.

* Every flip-flop starts at a seeded random value, as the chip powers up.
  From an unknown start, registers without reset that a window never loads
  (the BIST path, the tiles' output queue slots, the neighbour and blend
  stages in the workload) stayed unknown through it.
* The ratio fails when more than 0.5% of the registers or of the annotated
  nets of any level (the top, each tile) are unknown for any time in a
  window.
  ``make power-ratio-early`` sees it fail on a virus window that opens
  before the reset ends, and ``make power-ratio-swapped`` on the runs
  exchanged.
* ``make power-ratio-steady`` takes the virus over sign-off's window
  instead.

Sign-off's power and IR analysis rests on the steady part of the virus
traffic, from ``virus_from_ns`` to ``virus_to_ns`` as the bench prints
them (200 cycles after the virus fills start, to their end).
Static IR drop follows the sustained current, and the specification sets
its limits at virus power.
Over the whole run, reset, register set-up, table fills and drain take
about half the time and lowered the top's cells from 101.6 to 75.2 mW and
each tile from 12.15 to 7.98 mW.
The top counts each tile at the power of the tile's own sign-off run, so
the tile's whole run with the window must come before the top's.
With the memories at the specification's 82 mW, virus power over the
window is 282.0 mW, against 221.7 mW over the whole run, and the top's
worst static drop 1.692% (VSS, limit 1.8%) against 1.640%
(``build/signoff-window/top2``, run record Power activity of the power
ratio), both on the layout of release 1.0; release 1.1 gives 282.9 mW and
1.181% over the window.
Over the same window the ratio's figures agree with sign-off's to 0.2% for
the top's cells and 0.7% for a tile when both read sign-off's extraction
(run record Power activity of the power ratio).

Virus test
----------

The virus run (``test=virus``) loads two eyes of eight 8-column regions,
each banded by four texels on both sides, and then offers spans over random
texels for 2,000 cycles with ``pix_ready`` high.
Meanwhile a fill beat is offered in every cycle, with a pattern that
inverts every bit each cycle, to tiles of the window that no span reads,
and ``comp_in`` inverts every bit each cycle.
Sign-off's power window is the steady part of this traffic, from 200
cycles after it starts to its end (``virus_from_ns`` to ``virus_to_ns``).

``make virus-activity`` measures what it achieves on the final netlists,
from the power ratio's activity of both windows (1,024 cycles each, every
net known).
The tile figures are the mean of the eight tiles.

The figures come from the release run of ``make signoff`` (run record
Release 1.0), on the final netlists with extracted parasitics.

=================================================  =======  ========
Figure                                             Virus    Workload
=================================================  =======  ========
``fill_data`` toggles per bit and cycle            0.999    0.245
``comp_in`` toggles per bit and cycle              0.999    0.016
``comp_out`` toggles per bit and cycle             1.000    0.016
``pix_data`` toggles per bit and cycle             0.267    0.253
Pixel beats per cycle                              0.533    1.000
Tile buffer reads per cycle (of 32)                32       32
Tile buffer writes per cycle (of 32)               32       32
Buffer write data toggles per bit and cycle        1.000    0.245
Buffer read data toggles per bit and cycle         0.266    0.268
Tile cycles blending (``u_blend`` blend gate)      47%      0%
Tile cycles passing through (pass gate)            53%      100%
Tile neighbour path open (select, transform)       47%      0%
Tile clock gates open, mean of 72                  29.5%    34.7%
Tile register toggles per register and cycle       0.130    0.048
Top register toggles per register and cycle        0.389    0.110
Cell power at FF, mW (``make power-ratio``)        199.8    104.6
=================================================  =======  ========

The virus toggles the fill stream, the composition bus and the buffers'
write data in every cycle, and moves 2.7 times the workload's register
toggles in the tiles and 3.5 times at the top.
It does not keep every lane blending.
A tile blends in 47% of its cycles and passes pixels through in the rest,
and pixels leave at 0.53 beats a cycle, since the span port is held back
for 1,946 of the run's 3,654 cycles (the bench's own count).
We have not traced which stage holds it, so a stronger virus may exist.
The tile buffers are read and written in every cycle in both runs, since
their enables stay high whenever the block runs; the virus differs in the
data they carry.
Its cell power is 1.910 times the workload's (specification: at least
1.3), and 1.912 times in release 1.1.

