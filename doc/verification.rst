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

Register port
-------------

The bench builds both clocks from whole picoseconds.
``reg_clk`` runs at 4.010 ns, within the sign-off command's 1% of the
specified 4.0 ns, so its edges step 10 ps a cycle through the core period
and take every relation to ``core_clk`` within 100 cycles (401 ns).
Each run starts it at its own offset, 5 ps off the 10 ps grid of the
``core_clk`` edges, which keeps every ``reg_clk`` edge at least 5 ps from a
``core_clk`` edge.
The bench prints that distance at the start of a run.
The register host drives and samples the port 0.1 ns after each ``reg_clk``
edge, inside the port's 1.6 ns input budget.

Every access that no reset cuts into is checked against the latency of the
interface specification (section Register port, Access latency), computed
from the bench's own clock periods: 5 to 10 cycles from ``reg_req`` rising
to ``reg_ack`` rising, one more for a request right after the register
reset, and ``reg_ack`` falling two cycles after ``reg_req``.
Each run prints the range it saw.

Until commit 634a164 the host acted at the ``reg_clk`` edge itself.
The sign-off command's simulator let the port's registers take the host's
assignments at that same edge, so a transfer took 9 ``reg_clk`` cycles
there and 11 in four-state simulation, and the virus window began at
1,398.5 ns in one and 1,650.5 ns in the other.
Both now give the same run, with the virus window from 1,395.5 to
3,208.5 ns.

The sign-off command's bench run
(``signoff run signoff/wfsa_top.toml --only bench``, the same for
``wfsa_tile.toml``) and ``make bench-sim`` saw the same ranges in every run,
on the bench of commit 634a164.

======================  ===============  ==================  ==================
Run                     Timed accesses   ``reg_req`` to      ``reg_req`` to
                                         ``reg_ack``         ``reg_ack``
                                         rising (cycles)     falling (cycles)
======================  ===============  ==================  ==================
``test=workload``       31               6                   8
``test=virus``          31               6                   8
``test=bands``          63               6                   8
``test=backpressure``   31               6                   8
``test=desc``           150, 146         6 to 10             8 to 12
``test=fill_order``     31               6                   8
``test=bist``           154              5 to 6              7 to 8
``test=bist_stuck``     122              5 to 6              7 to 8
``test=reset_core``     61               5 to 6              7 to 8
``test=reset_reg``      80               6                   8
``test=reset_both``     107              6 to 10             8 to 12
``test=regs``           131              5 to 6              7 to 8
======================  ===============  ==================  ==================

The counts of ``test=desc`` (sign-off's run first) differ because the two
simulators draw other random traffic.
Accesses raised right after a register reset are checked against one cycle
more and are not counted here.
All twelve runs also passed ``make bench-sim`` with the first ``reg_clk``
edge at each of 41 offsets from 5 to 4,005 ps in steps of 100 ps
(``BENCH_PERIOD='+period_ns=1.0 +reg_start_ps=N'``), and saw no access
outside 5 to 10 cycles.

Coverage and mutants
--------------------

The sign-off command's coverage check passes at both levels (90% of lines
and branches).
Its mutant check passes at both levels.
At the top 29 of 30 mutants over all modules and 20 of 20 in control logic
are caught (sign-off's mutant run on the RTL of commit 46309fe), and at the
tile 28 of 30 and 20 of 20.
The bench of commit 634a164, with its register latency check, gave the same
counts and the same three survivors at both levels, and 99.1% of lines at
both levels
(``signoff run signoff/wfsa_top.toml --only design,bench,coverage,mutants``
and the same for ``wfsa_tile.toml``).
The drain wait of the BIST controller shortened by one cycle survived until
the bench checked the exact BIST length at the ports (interface
specification, section Memory BIST); ``test=bist`` and ``test=bist_stuck``
now catch it.
Three survivors remain, and each changes nothing that the interface
document defines at the top's ports.
We compared the first at every top and tile output over all twelve runs,
cycle by cycle, and the others by reasoning only.

=====================================  ========================================
Survivor                               Why no port shows it
=====================================  ========================================
``wfsa_mbist``: the ``FINISH`` wait    The tiles' ``bist_en`` falls 15 cycles
always ends (``out_en``)               early. In those cycles ``bist_rd`` is
                                       low and no tile holds a job, since
                                       ``span_ready`` stays low while BIST is
                                       busy, so ``bank_ren`` stays low and the
                                       gated ``bank_raddr`` register does not
                                       load. Every top and tile output matched
                                       the original in all twelve runs.
``wfsa_tile_issue``: row fraction      With no lane reading, every texel
0x80 instead of 0 for a pair without   difference is zero, so the fraction
a read                                 multiplies zero. It exists to keep
                                       unknown values out of four-state
                                       simulation.
``wfsa_tile_issue``: address clock     The address register also loads for a
enable widened                         pair that reads nothing. The buffers
                                       ignore the address while ``bank_ren``
                                       is low.
=====================================  ========================================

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
* Register access latency in every bench run, against the interface
  specification's range (section Register port above). ``make bench-sim``
  runs the twelve runs in four-state simulation, and
  ``make bench-latency-bad`` sees the bench fail with the range narrowed to
  5 to 5 and to 6 to 10 cycles.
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

