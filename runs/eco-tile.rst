ECO of the band-4 weights on the routed tile
=============================================

Release 1.5 changes two of band 4's neighbour weights (6 to 7 at k = 1,
2 to 1 at k = 4) on release 1.4's routed tile.
The runs below were made on the release-1.4 build of cfddf53, in a trial
checkout of the ECO's commits, with eight threads for layout and sign-off.
They decided how the changed logic is found, how it goes into the layout
and what the ECO's sign-off configurations hold.

Finding the changed logic
-------------------------

The patched RTL synthesizes in 2 s with the tile's own script and settings,
and release 1.4's synthesis rebuilt from the same checkout gave a netlist
equal byte for byte to the one its layout was made from.
The patched netlist has 15,686 cells against 15,618, and its net and gate
names are shifted throughout.

A first comparison gave each endpoint the structure of its fan-in cone
down to registers and ports.
It found 1,281 changed endpoints with cells compared by type, and still
1,001 once buffers, inverter pairs, drive strengths, thresholds and
swapped like pins were made transparent (truth tables of each cell
output).
Synthesis decomposes wide multiplexers differently once the netlist
changes, for example the input queue's read of ``s0_x`` (an 8:1 multiplexer
built from ``OA22``, ``OA332`` and ``AND4`` in one netlist and ``OA332``,
``OA22`` and ``AND3`` in the other, with the same function).
Copying those cones would have replaced a large share of the tile.

``scripts/eco_cones.py`` compares functions instead.
Both netlists are simulated on the same 16,384 random patterns of every
register output and input port (each bit of a wide integer is one pattern,
the cells evaluated from their Liberty functions).

::

    eco cones: 4 changed endpoints: u_select.s1_weight[0]$_DFF_P_/D u_select.s1_weight[1]$_DFF_P_/D
               u_select.s1_weight[3]$_DFF_P_/D u_select.s1_weight[4]$_DFF_P_/D
    eco cones: 8 cells in the new cone, 12 nets taken from the base, 5 base cells read only by the changed endpoints

The new cone stops at each net whose values the release 1.4 netlist
already has (a constant never matches, since a wide product can read as
one on random patterns).
A value match is not a proof, so the finished layout is proved against the
patched RTL by the equivalence checker and by sign-off's equiv and rtl
checks.
The dead set is the fixed point of cells all of whose loads are the changed
bits or other dead cells; a first version that took every cell whose value
the new netlist lacked listed 13, of which 8 still feed other logic.

The layout stage
----------------

``flow/eco/tile_eco.tcl`` on a copy of release 1.4's final tile:

::

    eco: start cells: 38161
    eco: cells of the new cone: 8
    eco: moved: u_select.s1_weight[0]$_DFF_P_/D from _16546_ to eco__16667_
    eco: moved: u_select.s1_weight[1]$_DFF_P_/D from _16556_ to eco__16674_
    eco: moved: u_select.s1_weight[3]$_DFF_P_/D from _16560_ to eco__16678_
    eco: moved: u_select.s1_weight[4]$_DFF_P_/D from _16561_ to eco__16679_
    eco: cells removed: 5
    eco: nets routed again: 25
    eco: fillers replaced: 13, new fillers: 10

The placement displaced the new cells by 5.3 um in all (1.3 um at most)
with every other cell locked, and the detailed router ended with no
violation after three iterations, in under a second.
No antenna violation was found.
The stage takes about 20 s, and with the flow's final report and GDS
stream 30 s.

The paths through the new cells, on the stage's own extraction:

======================================  ============  ============
Endpoint                                setup, ps     hold, ps
======================================  ============  ============
``u_select.s1_weight[0]`` (D)           +130.6        +37.8
``u_select.s1_weight[1]`` (D)           +102.2        +51.6
``u_select.s1_weight[3]`` (D)           +159.4        +65.6
``u_select.s1_weight[4]`` (D)           +174.2        +45.7
======================================  ============  ============

So no repair was needed.
The repair branch was run once in a scratch folder with a hold margin of
80 ps (``ECO_HOLD_MARGIN=80``) to see it work: the repair inserted 8 hold
buffers, on the ECO's own nets alone since every start cell and net was
held, they were placed with the start cells locked and 35 nets were routed
again in all.
A second run without the margin gave a database equal byte for byte to the
first.

The first calls failed on two things that the script now handles: the
database escapes the brackets of bus names (``u_select.s1_weight\[0\]...``),
which the netlists do not, and the routed tile has no ``6_final.sdc``, so
the stage starts from ``6_1_fill.sdc``, which the final report read.

Sign-off's frozen check
-----------------------

A first run of the check with no exception:

::

    fail placement: 5 changes: _27735_ (removed), _27745_ (removed), _27748_ (removed), _27749_ (removed), _27750_ (removed)
    figures: cells_added=8 cells_removed=5 cells_resized=0 cells_moved=0 nets_rerouted=30

Fillers are not counted, so the exceptions are exactly the five swept cells,
and the 13 fillers replaced around the new cells need no entry.
The router rewired 30 nets, five more than the stage took apart, as it
moved neighbouring wires.
With the five cells excepted, the whole tile run passed every check but the
record, which has no row for the new configuration until a run with
``--record``.
