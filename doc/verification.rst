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
``test=virus``          3,375        every pixel in a band, random texels
                                     that change from read to read, fills
                                     every cycle, fill data and ``comp_in``
                                     inverting every cycle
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
  The target checks also count the cells in each level's final netlist
  that the flows bar (the platform's list and our threshold-voltage rules
  for flip-flops and latches, less the scan flip-flops and clock gates that
  are put in on purpose), and fail on one.
  ``make check-targets-bad`` sees them fail on copies of both netlists
  with one ``BUFx2`` made an ``HB1xp67``.
  They count the hold buffers over the die as well, every instance that the
  hold repair added at any stage (named ``hold`` and a number, each a
  buffer), the top's plus the tile's times the eight tile instances, and
  fail above 23,800 (half of release 1.2's 47,665).
  ``make check-targets-bad`` sees that line fail below its figure and on a
  tile whose counted instances are not buffers.
  The clock pins of the 32 tile buffers may lead the mean of the top's
  registers by at most 100 ps at FF and at SS, which the tile's read data
  minimum allows (plan, section Port budgets); the target checks take the
  64 leads from flat timing.
  Two more lines hold the top to the project's targets for release 1.4, at
  most 64,000 placed cells (fill, tap and decap cells left out) and an SLVT
  share of at most 3%.
  ``make check-targets-bad`` sees these three lines fail on their figures.
  ``make hold-census`` tables the hold buffers of each level by stage and by
  the pins that they protect.
* Floorplan check (``make check-floorplan``), in CI on the placed tile and
  top, and in ``make signoff`` on the final top as well.
  At the tile it holds utilization, outline, signal and supply layers, and
  every pin on the south edge with each bank's pins at their buffer gap.
  At the top every signal port must belong to a group with its edge and
  layer from the integration notes (section Outline and pins): span, fill,
  register, clock and test ports west on M4, pixels east on M4,
  ``comp_in`` south and ``comp_out`` north on M5, with each ``comp_out``
  bit above its ``comp_in`` bit.
  Its 42 macros must stand as the plan places them (sections Memories and
  Floorplan):
  tiles ``R0`` in the south row and ``MX`` in the north row with their pins
  toward their strip, each tile's buffer pairs facing across their gap with
  the north strip the south strip mirrored, and both descriptor SRAMs in
  the west block with their pins facing west, toward the dispatcher.
  A macro's pin side is the side nearest the mean center of its placed
  signal pins.
  ``make top-check-floorplan-bad`` sees six failures on a copy of the top's
  DEF with ``pix_valid`` on the west edge, ``fill_valid`` on M6, one north
  buffer and one descriptor SRAM turned.
* Lane count (``make tile-lanes-bad``): the tile elaborates with two lanes
  and stops with its own message at ``LANES`` 1 and 3.
  The target fails on RTL that elaborates with one lane.
* Flat timing of the routed top with the tile's netlist and parasitics in
  every instance (``make flat-timing``): setup at SS and hold at FF in both
  modes, paths between tile registers and the memories, paths across tile
  edges, register skew and the tile buffers' clock lead.
  ``make flat-timing-bad`` sees it fail on a 500 ps clock and a 1 ps skew
  limit.
* Hand-off view check (``make check-views``): sampled setup, hold and
  clock-to-output arcs of every port group of the top's Liberty against
  the routed top with sign-off's parasitics, at SS and FF, within 5 ps.
  ``make check-views-bad`` sees it fail on one arc shifted by 20 ps.
* Hand-off view check of the tile (``make check-views-tile``, run by
  ``make handoff-tile``): the same check on 130 arcs of every port group of
  the tile's Liberty against the routed tile with its own sign-off
  parasitics. The release 1.1 views, written from the flow's extraction,
  fail it on 5 arcs at SS and 2 at FF, by up to 6.3 ps (run
  ``handoff-views-tile``). The views are now written from sign-off's
  parasitics, and two arcs are listed as explained: the early
  clock-to-output of ``scan_out[3]``, whose port buffer also drives scan
  flip-flops inside the tile, so the view's pin capacitance range puts the
  early arc up to 8 ps ahead of the routed tile. That is on the safe side
  for hold at the top, and the check still fails such an arc if it lies on
  the other side.
  ``make check-views-tile-bad`` sees one arc shifted by 20 ps fail.
* Register access latency in every bench run, against the interface
  specification's range (section Register port above). ``make bench-sim``
  runs the twelve runs in four-state simulation, and
  ``make bench-latency-bad`` sees the bench fail with the range narrowed to
  5 to 5 and to 6 to 10 cycles.
* Mutant proofs (``make mutant-proofs``), seen to fail on three changes
  that reach a port (``make mutant-proofs-bad``).
* Virus activity (``make virus-activity``) and the IR maps
  (``make ir-maps``) measure and draw. They fail on a missing or unknown
  net, an unreadable voltage file, or a map whose worst drop lies more
  than 10% from sign-off's (``make ir-maps-bad``).
  The virus activity also fails when a lane of the virus blends less than
  99% of its pixels, or on an unreadable activity table or power summary
  (``make virus-activity-bad``).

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

Release 1.6 top
---------------

Release 1.6 changes only the top's layout, so the bench, coverage, mutants
and equivalence runs are those of the shipped design (the patched RTL), run
again by ``make signoff`` on the new top, and every own script of the
release runs on the ECO tile and the new top (run record Release 1.6).
The new or changed checks and records:

* ``make check-targets`` reads the pending list: a target listed there
  whose figure misses is printed as open and does not fail the run, one
  that is met fails, and one that cannot be measured fails.
  ``make check-targets-bad`` shows both cases, and every new bound failing
  on a bad figure, on the release build.
* The port registers' leads and the hold buffer census by port group are
  records, not checks: ``scripts/port_trace.tcl`` gives each group's worst
  hold before a repair and its registers' clock arrival on the mean, and
  ``scripts/hold_groups.py`` counts a census by group (it fails on a
  missing or empty census).
* Sign-off judges the leading registers: its clocks check leaves out the
  registers listed as clocked apart for pin timing and holds the other 997
  port registers to the mean, its slack check times every port and scan
  hop at both corners in both modes, and flat timing counts the leading
  registers in the register skew and times the hops into the tiles.
* The scan shift simulation runs on the new top's chains, whose hops now
  include those out of the leading groups, and passes on all 17.

Release 1.5 ECO
---------------

The ECO's bench is the locked bench with the reference model patched to
release 1.5's band-4 weights (``eco/model.patch``).
The stimulus is unchanged, because every run already checks band-4 blends
at k = 1 and k = 4 on both sides of a region, and most of them give a
different pixel under the two weights.
The counts below are checked band-4 pixels and, after the slash, those
whose result differs between the two weights, from a counting copy of the
model on the RTL.

=======================  =========  =========  =========  =========
Run                      left k1    left k4    right k1   right k4
=======================  =========  =========  =========  =========
``test=bands``           109/104    109/104    102/97     102/97
``test=virus``           2088/2088  2088/2088  2088/2088  2088/2088
``test=workload``        24/24      24/24      24/23      24/24
``test=backpressure``    3/3        3/3        3/3        3/3
=======================  =========  =========  =========  =========

The other runs lie between ``test=backpressure`` and ``test=virus``.

Two half-changed models, one with the new weight at k = 1 alone and one at
k = 4 alone, each fail ``test=bands``, ``test=workload`` and
``test=virus`` on release 1.4's RTL, so each changed weight is caught on
its own.
The patched bench fails every run on release 1.4's RTL, and the locked
bench every run on the patched RTL.

These ECO runs are part of ``make signoff``:

* ``eco-bench-sim`` runs every bench run on the patched RTL, and sign-off's
  bench check runs them on the ECO tile's and top's configurations (CI runs
  the tile's).
* ``eco-bench-gate`` runs every bench run of the patched bench with the
  ECO tile's final netlist in each tile instance.
* ``eco-bench-bad`` must fail twice at gate level in ``test=bands``: the
  patched bench with release 1.4's final tile netlist, and the locked bench
  with the ECO's.
  Each must stop at the k = 4 or k = 1 pixel of region 0's right band of
  four in eye 0, row 0 (columns 60 and 63).
  Both stop at column 60.
* ``eco-equivalence`` proves the ECO's final tile netlist equal to the
  patched RTL.
  ``eco-equivalence-bad`` runs the same job on release 1.4's final tile,
  which must be found not equivalent, and then with registers paired by
  name, whose diagnosis must list ``u_select.s1_weight`` bits 0, 1, 3 and 4
  among the failing points and not bits 2 and 5.

  That paired run gives no verdict as a whole, because 30 registers of the
  reference have no partner: 22 that synthesis removed as unused (the three
  low bits of each ``u_blend.s12_blend`` channel and bits 0 and 1 of both
  ``s2_v_low`` registers) and 8 that the checker marks dead.
  Its list holds twelve ``u_blend.s13_pair`` bits because the report keeps
  only the first 16 failing points, and they come from registers paired
  with the wrong bit, not from the weight change reaching stage 13, which
  loads from the stage-12 registers alone.
  We ran copies of that job once by hand on the release 1.5 build (they
  are not part of ``make``).
  The copy that reports every point lists 290, in which
  eight of the nine ``u_blend.s12_blend`` points pair a bit of the
  reference with another bit of the netlist (4 with 9, 7 with 10, 8 with
  36, 34 with 35, and the reverse), and the 18 failing ``s13_pair`` bits
  are exactly those whose rounding reads one of them (bits 0 to 9 and 22
  to 29).
  The same paired job lists no failing point when the data of the four
  changed weight bits is cut to a new input in both designs, or when each
  release's RTL is checked against its own final netlist, so the wrong
  pairing appears only where the weights differ.
* Scan shift runs on the ECO netlists with release 1.4's chain reports,
  so it also shows that the chains are unchanged.

The gate-level fail runs stop at their first mismatch, so each shows one
pixel (the right band at k = 4, served by tile 2 lane 0).
That k = 1 and the left band are caught too rests on the RTL runs above.
The check of the failing column also rests on seed 1 and on the locked
``bands`` case staying as it is.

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

Register skew
-------------

The specification bounds the skew across tiles and top at 100 ps.
We take it as the spread of the rising ``core_clk`` arrival over the clock
pins of every flip-flop of the eight tiles and the top, memories and clock
gates left out, with nominal delays (no OCV derate), since the derate would
stretch the spread by its own 5%.
It is measured with the tile's netlist in every tile instance and
sign-off's extracted parasitics of both levels, at SS and at FF, and the
larger figure is the one that counts.
Flat timing (``make flat-timing``, functional mode) measures it, and the
target checks quote its figures.
Before release 1.2 the target checks timed the skew in a run of their own
with the flow's extraction, which gave 75.3 ps at SS where flat timing gave
82.5 ps on the same layout (release 1.1 build).
The two runs read different parasitics, the flow's extraction against
sign-off's, and the first run is gone.

Virus test
----------

The specification asks for every lane blending edge pixels over random
texels, every buffer read and written each cycle, and the composition bus
toggling.
The virus run (``test=virus``) loads both eyes with eight regions of eight
columns, each banded by four columns on both sides, so every pixel of
columns 8 to 55 has a neighbour region.
After the reset it fills surface tiles 0 to 8 of the window with random
texels.
It then offers spans of six beats from column 8 over rows 0 to 5 for 2,000
cycles with ``pix_ready`` high.
Odd regions sample 12 texel columns right of even ones, so each fetch of a
tile reads other buffer words than the fetch before it.
Meanwhile a fill beat is offered in every cycle, with a pattern that
inverts every bit each cycle, to tiles 9 to 15 of the window, which no span
reads, and ``comp_in`` inverts every bit each cycle.
The model checks every pixel.
Sign-off's power window is the steady part of this traffic, from 200
cycles after it starts to its end (``virus_from_ns`` to ``virus_to_ns``).

What holds the span port
~~~~~~~~~~~~~~~~~~~~~~~~

We traced tile 0 in the simulator's waveform of the virus run on the RTL
(seed 1, commit 36c48cc), cycle by cycle, from the input queue exit
through issue and the neighbour fetch to the blend stage.
Every job is tagged, because every pair lies in a band.
The input queue's ``bubble`` register (``wfsa_tile_inq``) is set in the
cycle after each tagged job leaves, and it holds ``leave`` low for that one
cycle, so a job leaves every second cycle.
Issue fills the empty slot with the neighbour fetch of the pair before.
``job_credit`` follows ``leave``, so the dispatcher's credit for the tile is
used up in every second cycle.
``deal`` needs a credit of all eight tiles (``credit_avail``), so the head
span is dealt at one beat every two cycles, the dispatcher's two-entry span
queue stays full, and ``span_ready`` stays low.
The stage that stops the next job is therefore the tile input queue exit,
and the signal is ``bubble``, which is the empty slot after a tagged job
that the plan's pipeline provides (plan, section Tile pipeline).

======  =========  ========  =======  ===============  ==================  ==============  ======  ===========
Cycle   Queue      bubble    leave    Stage 4 fetch    Stage 11 sample     credit_avail    deal    span_ready
        head x
======  =========  ========  =======  ===============  ==================  ==============  ======  ===========
2000    16         0         1        neighbour, 40    primary, held       ff              1       0
2001    24         1         0        primary, 48      neighbour, blend    00              0       0
2002    24         0         1        neighbour, 48    primary, held       ff              1       0
2003    32         1         0        primary, 8       neighbour, blend    00              0       0
2004    32         0         1        neighbour, 8     primary, held       ff              1       0
2005    40         1         0        primary, 16      neighbour, blend    00              0       0
2006    40         0         1        neighbour, 16    primary, held       ff              1       0
2007    48         1         0        primary, 24      neighbour, blend    00              0       1
======  =========  ========  =======  ===============  ==================  ==============  ======  ===========

Cycles are the bench's core cycles, x is the pair's first column, and the
values are those before the rising edge.
In cycle 2007 the span queue has room for one cycle, because a span was
just taken for dealing.

The earlier virus (columns 0 to 63) showed the same chain.
Its pass cycles were not pairs without a blend alone.
The pass register (``u_blend.u_gate_pass``) loads every primary sample,
including the sample of a blended pair, which waits there for its neighbour
sample.
Of the 53% pass cycles, 47 points were such primary samples and 6.7 points
(one pair in 15 cycles) were the pairs of columns 0 to 3 and 60 to 63,
where the table bounds the outer bands of columns 0 and 7 to zero.
Each tile therefore resolved 7 blended pairs and one plain pair in 15
cycles, which gives the 0.533 beats a cycle.

Most that the block allows
~~~~~~~~~~~~~~~~~~~~~~~~~~

We derive the limits for traffic in which every lane blends on every pixel,
from the plan's pipeline.

* Pairs.
  Every job is tagged, and the queue leaves one empty slot after each, so a
  tile takes 0.5 pairs a cycle.
  Nothing after the queue exit stalls, and the dealing, the job credits (8)
  and the output reservation (20 pairs) allow one pair a cycle, so they do
  not lower this figure.
* Pixel beats.
  The eight tiles take one beat in lockstep, so beats leave at 0.5 a cycle
  (8 pixels a cycle).
* Blend stage.
  Each pair's neighbour sample passes the blend register once, so each
  lane's blend stage works in 50% of the cycles, and the pass register
  takes the primary samples in the other 50%.
* Buffer reads.
  Stage 4 holds a primary fetch and a neighbour fetch in turn, and each
  reads all four banks of the tile, so the buffers are read 32 times a
  cycle.
* Clock gates.
  Of the tile's 72 gates, 13 must be open in every cycle and 15 in every
  second cycle, and the eight input queue entries each open once in 16
  cycles.
  That is 21.0 gates, 29.2% of 72.
  The workload at one pair a cycle without blends opens 25.0 (34.7%).

====================  =====  =================================================
Open at most          Gates  Units
====================  =====  =================================================
every cycle           13     issue coordinate, address and side; texel side 6,
                             side 7, capture and stage 8; filter stages 9 to
                             11 of both lanes
every second cycle    15     queue stage 0; select carry, own and neighbour;
                             both transforms' stages 2 and 3; issue carry 2,
                             carry 3 and edge; blend pass, blend and stage 13;
                             output queue port register
one cycle in 16       8      input queue entries
never in traffic      16     region table
never, bypassed       20     output queue entries
====================  =====  =================================================

Measured figures
~~~~~~~~~~~~~~~~

``make virus-activity`` measures what the virus achieves on the final
netlists, from the power ratio's activity of both windows (1,024 cycles
each, every net known).
The tile figures are the mean of the eight tiles, except the pairs and the
lane figures, which are taken for every tile and each of its two lanes.
A lane's blend share is read from issue's stage 4 registers (valid,
neighbour fetch, lane enable) and the bank read enables, and it is exact
when stage 4 holds a fetch in every cycle, as in both windows.
The script fails when a lane of the virus blends less than 99% of its
pixels, and on a missing or unreadable input.
``make virus-activity-bad`` sees it fail on the runs exchanged, a power
summary without its runs, a tile table whose last line has lost a field,
and a missing tile table.

The new figures come from ``make power-ratio THREADS=4`` and ``make
virus-activity THREADS=4`` on commit 726945c, with the final layouts of
release 1.1.
The earlier virus's figures are from the release 1.1 build's activity,
read by the same script.
The release run of ``make signoff`` (run record Release 1.2) gave the same
figures on its own final netlists, but for ``pix_data`` toggling at 0.249
and a cell power of 211.5 mW against the workload's 104.7 mW (2.020).

====================================================  ========  =======  ========
Figure                                                Derived   Virus    Earlier
                                                      most                virus
====================================================  ========  =======  ========
Lane pixels blending, least of 16 lanes               100%      100.0%   87.2%
Pairs per tile and cycle (every tile)                 0.5       0.500    0.533
Pixel beats per cycle                                 0.5       0.500    0.533
Tile cycles blending (``u_blend`` blend gate)         50%       50.0%    46.7%
Tile cycles with a primary sample (pass gate)         50%       50.0%    53.3%
Tile buffer reads per cycle (of 32)                   32        32       32
Tile buffer writes per cycle (of 32)                  32        32       32
Buffer read data toggles per bit and cycle                      0.499    0.266
Buffer write data toggles per bit and cycle                     1.000    1.000
``fill_data`` toggles per bit and cycle                         0.999    0.999
``comp_in`` toggles per bit and cycle                           0.999    0.999
``comp_out`` toggles per bit and cycle                          1.000    1.000
``pix_data`` toggles per bit and cycle                          0.250    0.267
Tile clock gates open, mean of 72                     29.2%     29.2%    29.5%
Tile register toggles per register and cycle                    0.162    0.130
Top register toggles per register and cycle                     0.387    0.389
Cell power at FF, mW (``make power-ratio``)                     211.15   200.06
====================================================  ========  =======  ========

The workload over its own window gives 0.268 read data toggles, 34.7% of
the tile clock gates open, 0.048 and 0.110 register toggles at the tile
and the top, and 104.63 mW.
Its lanes never blend.

The virus reaches every derived limit.
Every lane blends on every pixel that it resolves, and the buffer read data
now toggle at 0.499 per bit and cycle, against 0.266 when the neighbour
fetch read the words of the primary fetch.
The tiles' register toggles rise by a quarter.
The cell power at FF is 2.018 times the workload's (specification: at least
1.3), against 1.912 for the earlier virus.

================  =======  =======  =======  =======  =======  ==========
Run               Tiles    Clock    Top      Clock    Total    8 x tile 0
================  =======  =======  =======  =======  =======  ==========
virus             106.54   40.56    104.62   17.13    211.15   213.60
earlier virus     95.40    40.78    104.66   17.21    200.06   202.14
workload          63.47    44.85    41.16    18.56    104.63   104.41
================  =======  =======  =======  =======  =======  ==========

Cell power in mW at FF, each tile with its own activity; clock is the power
with every data signal held still.
Over sign-off's window instead (``make power-ratio-steady``, 1,808 cycles)
the virus gives 211.16 mW and the same ratio, 2.018.
The sign-off power and IR figures in section Power were made with the
earlier virus and have not been rerun with this one.
In sign-off's bench run the window now runs from 1,398.5 to 3,206.5 ns
(1,808 cycles, against 1,813 before), so the next sign-off must record the
moved ``bench_virus_to_ns``.
The virus's cell power is 5.5% higher (11 mW, or 4% with the memories'
82 mW), so the top's worst static drop of release 1.1 (1.181%) would scale
to about 1.23%, inside its 1.8% share.
That is an estimate, not a run.

Shortfalls
~~~~~~~~~~

The virus reaches the derived limits, so no structure keeps it below
them.
These structures of the frozen RTL keep it below the workload in the
figures named, or leave gates closed in both runs.

* The empty slot after a tagged job (``wfsa_tile_inq``, ``bubble``).
  It halves the rate of every stage that works once a pair, so the blending
  virus leaves 0.5 beats a cycle against the workload's 1.0, holds the span
  port low in 1,893 cycles of the run (of 3,627 in the four-state
  simulator and 3,375 in sign-off's Verilator run), and opens 15 gates of
  each tile in only every second cycle.
  With the neighbour path and the blend register, which the workload never
  opens, the virus keeps 21.0 of 72 gates open against the workload's 25.0,
  29.2% against 34.7%.
  ``pix_data`` toggles at 0.250 against the workload's 0.253, since half
  the cycles carry no new beat.
* The output queue bypass (``wfsa_tile_outq``).
  A pair goes straight to the port register while the tile holds a pair
  credit, so the queue's 20 entry gates stay closed in both runs.
  Only a pixel port stall longer than the collector's eight skid places
  per tile would route pairs through them, without more throughput.
  A trial on the RTL with ``pix_ready`` high in every second cycle left
  them closed, since the beats already leave in every second cycle.
  Longer stalls were not tried.
* The region table's 16 gates open only for a table load, which waits
  until the eye's tiles are empty, so no steady traffic opens them.
* The tile buffers are read and written in every cycle in the workload as
  well, so the virus differs there only in the data that they carry.
