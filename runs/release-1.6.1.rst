Release 1.6.1
=============

Release 1.6.1 is release 1.6's design rebuilt with one fault of the RTL
closed, a floorplan check for the top, and the interface specification
mended.
None of these reaches the two-lane tile's logic or a flow setting, so no
new layout was made: ``make signoff`` rebuilt every level from a clean
clone and gave release 1.6's figures, with sign-off's recorded figures
compared at all three configurations.

Command
-------

In a fresh clone of commit bcc27f2 with an empty build folder under
``/var/cache`` and an emptied environment (``PATH``, ``HOME`` and
``TMPDIR`` only):

::

    make signoff THREADS=8

It ended with exit status 0 after 5,532 s (92 min, with a CI run beside
it for 21 of them), with every own script passing and release 1.6's four
target lines open on the pending list:

::

    SIGNOFF PASS wfsa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS wfsa_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS wfsa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    top floorplan check passed
    check targets: 0 of 22 failed, 4 open on the pending list

Sign-off compared its recorded figures of release 1.6 (commit 8f2a9fb) at
each configuration and found them unchanged (record 17 of 17, 18 of 18
and 19 of 19).

A first call, on a fresh clone of commit 9e309c0, gave ``SIGNOFF PASS`` on
all three configurations (28, 29 and 30 passed, records 17/17, 18/18 and
19/19) and stopped at the new floorplan target after 4,602 s:

::

    no top DEF at .../build/flow-top/orfs/results/asap7/wfsa_top/base/3_9_placed.def: run make early-top or make top-final first

``check-floorplan`` checks the placed top, which CI builds, and the top's
flow in ``make signoff`` writes only the final DEF.
``make signoff`` now runs the tile's check and ``top-check-floorplan-final``
(commit bcc27f2).
The targets that the first call had left were then run in its clone on
bcc27f2 (``make tile-check-floorplan top-check-floorplan-final bench-top
shipped-checks eco-equivalence eco-equivalence-bad eco-bench-gate
eco-bench-bad THREADS=4``) and passed in 1,147 s.

Lane count
----------

The tile elaborated with ``LANES = 1`` sized its pixel bus by the lane
count (``PAIR_W = 30 * LANES``) and widened the one lane's pixel into
``pair_data`` with zeros, so pixel ``x + 1`` of every pair came out as 0.
Nothing in the one-lane tile resolved pixel ``x + 1``: a job got one lane,
one primary fetch and at most one neighbour fetch.
The case was read from the RTL and not simulated here.
The two-lane tile, which the top instantiates, is not affected.

Two lanes were kept after the first synthesis (run record Trial synthesis
and the lane count), and a one-lane tile that keeps the tile interface
would need two passes a pair and a pair register before the output queue.
None is built, so the lane count is fixed at 2: the tile stops at
elaboration with any other ``LANES`` (``$fatal`` in a generate branch).
``make tile-lanes-bad``, a CI step, elaborates the tile at 2, 1 and 3.
On the RTL of commit 7adae25 it fails:

::

    the tile elaborated with LANES = 1

and on the mended RTL it passes, with

::

    ERROR: [SV-001] .../rtl/wfsa_tile.sv:39: wfsa_tile: LANES = 1 is not supported; the lane count is fixed at 2 (wfsa_tile.g_lanes_fixed)

The two-lane tile's synthesized netlist and its equivalence reference are
byte-identical to those of commit 7adae25 (compared with ``cmp`` after
``make tile-synth`` in a clone of each), so every later stage of the tile's
flow and the ECO take the same inputs.
In the release build the ECO tile's routed netlist was proved equal to the
patched, mended RTL (``make eco-equivalence``: ``EQUIVALENT``, exit 0),
and CI proves the placed tile equal to the mended RTL (``make
equiv-tile``).

Top floorplan check
-------------------

Until this release the only floorplan check read the tile's DEF, so a top
whose port group moved to another edge, or whose buffer pair or descriptor
SRAM was turned, passed CI and ``make signoff``.
``scripts/check_top_floorplan.tcl`` now holds every signal port to its
group's edge and layer (integration notes, section Outline and pins), each
``comp_out`` bit above its ``comp_in`` bit, and the 42 macros to the
plan's orientations, with each macro's pin side taken from its placed
signal pins.
It runs in CI on the placed top and in ``make signoff`` on the final top.
On the release top:

::

    ports: fill 536 west M4, span 130 west M4, register 142 west M4, test 38 west M4, pixel 482 east M4, comp_in 512 south M5, comp_out 512 north M5
    buffers: 16 facing pairs, gaps 10.000 to 10.000 um
    macros: 42 checked
    top floorplan check passed

``make top-check-floorplan-bad`` sees six failures on a copy of the DEF:

::

    FAIL: pix_valid lies at (0.000, 118.512) on the west edge, not the east edge
    FAIL: fill_valid is on M6, not M4
    FAIL: u_buf_t5_b2.u_macro is R0, not R180
    FAIL: u_buf_t5_b2.u_macro has its pins on its west side, not its east side
    FAIL: u_desc.u_ram_0.u_macro is MY, not R0
    FAIL: u_desc.u_ram_0.u_macro has its pins on its east side, not its west side

Interface specification
-----------------------

Three statements were false and thirteen rules were left to a reader's
guess; the specification now states each, and the flow comments on the
power grid's pitches match the settings.
The RTL was read for each item.
One rule could not be written as first put: that the access latency
formula holds at any clock pair with ``core_clk`` not slower than
``reg_clk``.
A new request level waits until the register side sees the core's previous
acknowledge dropped, and the core drops it about three ``core_clk`` edges
after the old request level falls.
A host that raises ``reg_req`` as soon as it sees ``reg_ack`` fall is then
held back whenever ``Tcore`` exceeds about two thirds of ``Treg``.
The level falls within three ``core_clk`` edges, so at most three
``reg_clk`` cycles after the old request level falls, and such a request
was taken here to be one ``reg_clk`` cycle late at most.
That bound is one cycle short, because the formula's ``phase`` is counted
from the second edge (run record Register access latency at slower
clocks).
A scratch simulation of the register port alone, with 200 back-to-back
reads of ``BIST_STAT`` a run at one clock phase, matched the formula at 1 and 2 ns against 4 ns, and took one edge more for 66 of 200
accesses at 2.8 ns against 4 ns and for 199 of 200 at 4 ns against 4 ns and
at 1 ns against 1 ns.
With ``reg_req`` low at the first edge after ``reg_ack`` falls, every
access matched the formula at all five pairs.
The specification gives that condition (section Clocks and resets).
The scratch bench is not in the repository, and the testbench runs
``reg_clk`` at its nominal period only.

Figures
-------

The final DEF and netlist of the tile, the ECO tile and the top were
byte-identical in the builds of both calls (SHA-256 compared), and every
figure of release 1.6 that ``make signoff`` and its checks measure came
out the same: sign-off's recorded figures compared equal at all three
configurations, and the target check gave release 1.6's lines (top cells
55,178, SLVT 2.06%, hold buffers 2,821 in the top and 7,245 over the die,
leakage 42.9 / 37.6 uW, register skew 86.5 / 57.1 ps, buffer lead 35.1 to
54.9 ps at FF and 54.3 to 92.9 ps at SS, combined IR 1.87%, power ratio
2.000), with the same four lines open on the pending list.
Sign-off's DRC found the same 250,763 markers in stock-block rules on the
top's draw, and ``make top-congestion`` the same 4,152 tracks of overflow
in the last pass.

Not run
-------

* ``signoff run --release`` and further DRC draws were not run on this
  build; release 1.6's stand for the same layout.
* The pictures and IR maps were not drawn again.
