Release 1.6
===========

Release 1.6 recovers the top's hold buffers at their causes and lays the
top out again around release 1.5's ECO tile.
The RTL (46309fe with ``eco/`` applied), the locked bench, the tile's flow
and the ECO stage are unchanged, so the tile is release 1.5's database for
database.
The causes were traced first on release 1.5's top (run record Hold buffers
of release 1.5's top by cause).

Command
-------

In a fresh clone of commit 8a72b3c with an empty build folder
under ``/var/cache`` and an emptied environment (``PATH``, ``HOME`` and
``TMPDIR`` only):

::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

It ended with exit status 0 after 4,447 s (74 min), with every own script
passing and four target lines open on the pending list:

::

    SIGNOFF PASS wfsa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wfsa_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wfsa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    check targets: 0 of 22 failed, 4 open on the pending list

A first call, on a clean clone of commit 4e36c4f, stopped at the top's
sign-off: its slack check failed hold by 0.9 ps at one scan hop between two
leaf nets (``u_fill.stage_data[1490]`` to ``[1552]``), which the flow's
own extraction read at +6.7 ps, the capture clock 10.7 ps later at
sign-off.
The routed top's last step now gives scan inputs more margin (below).
The recorded figures of the run were committed as 8f2a9fb
(``runs/signoff.csv`` alone), and in the same clone, side by side at four
threads each with their own output folders:

::

    signoff run signoff/wfsa_top.toml --release -j 4 --out build/release-1.6/wfsa_top
    signoff run signoff/wfsa_tile_eco.toml --release -j 4 --out build/release-1.6/wfsa_tile_eco
    signoff run signoff/wfsa_top.toml --only drc --seed N -j 4 --out build/drc-seedN      (N = 7 to 11)

Both configurations pass the release bars, with the recorded figures
compared (18 of 18 at the tile, 19 of 19 at the top) and their goals:

::

    SIGNOFF PASS wfsa_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS wfsa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's run took 1,248 s and the top's 3,782 s, with the DRC draws
beside them (2,252 s, 2,329 s and 2,280 s for seeds 7 to 9, 2,224 s and 2,278 s for seeds 10 and 11 after them),
all at four threads:

::

    PASS  drc          3 of 3 items passed, 3776 s
            note: the deck ran on 231 of the die's 1152 windows; --seed draws others
            note: 250763 markers lie in 16 rules that stock blocks break too, and are not judged

The window count of the six draws on the new top (``make drc-windows``):

::

    build/release-1.6/wfsa_top/drc: 231 windows, 231 not drawn before
    build/drc-seed7/drc: 231 windows, 140 not drawn before
    build/drc-seed8/drc: 231 windows, 89 not drawn before
    build/drc-seed9/drc: 231 windows, 58 not drawn before
    build/drc-seed10/drc: 231 windows, 54 not drawn before
    build/drc-seed11/drc: 231 windows, 44 not drawn before
    DRC WINDOWS: 616 of 1152 covered by 6 draws

The draw of ``make signoff`` is the release run's own, so 616 of the 1,152
windows were drawn on release 1.6's top, all without a judged marker, and
536 never were.


Changes
-------

Port registers clocked by plan
    The registers that the span, fill, ``comp_in`` and ``pix_ready``
    inputs reach without another register (1,159) lead the register mean
    by plan (implementation plan, section Port register clocks).
    Before the tree each group's clock pins move behind a root buffer of
    their own (``flow/top/port_clock.tcl``); the tree builder gives the
    group a balanced subtree and reaches its root early by that subtree's
    delay, as it does a clock gate, and copies a root where the group
    spreads (the composition bus has three roots, span and ``pix_ready``
    five each).
    After the tree each root is fed through a small head buffer at the
    nearest pin of the tree net whose arrival gives the lead, and the head
    is sized for the lead at FF within the bound at SS.
    The groups are listed under ``[[timing.offset]]`` in
    ``signoff/wfsa_top.toml`` with their reason.

Hold buffer recovery
    The repair at global route and on the routed top prices wires a little
    worse than the timer, and a repair on one stage's parasitics leaves
    slack that the next stage no longer needs.
    Every hold buffer is now weighed after the repair at global route (with
    its 10 ps margin) and on the routed, extracted top (with 5 ps): it goes
    when every endpoint that it reaches keeps the margin at FF and at SS
    without its delay, each corner charged separately
    (``flow/top/hold_trim.tcl``).
    On the routed top, each endpoint that the new routes leave under
    3.5 ps, each scan input under 8 ps and each scan input that a leading
    register of another group drives under 20 ps gets one buffer of its
    own (215 in the release), since sign-off's extraction reads some leaf
    clocks up to 11 ps later than the flow's; a second repair instead put
    back most of what the recovery took out.

Scan order
    The chains keep the order by clock net.
    Two other orders were tried and not kept (below), and no lockup latch
    is used (implementation plan, section Scan).

Top on the ECO tile
    ``signoff/wfsa_top.toml`` now names the patched design and the ECO
    tile's views, GDS and sign-off; ``wfsa_top_eco`` and the top's copy of
    release 1.5 retire.
    ``make signoff`` builds the base tile, the ECO tile and the top around
    it, signs off the three configurations and runs the own checks on the
    shipped pair.

Trials
------

Each trial ran the top's flow from the clock tree on; the run table holds
one row each.

==============================  ================================================  ==========
Trial                           Result                                            Kept
==============================  ================================================  ==========
Recovery at global route        hold buffers 8,659 to 8,013, output ports 189     yes
                                to 65
Tap chains by predicted         131 of 108 chains outside the window after a      no
arrival (108 clusters)          pass, register mean 9 ps later
Registers one tree level up     leads -17 to +21 ps at FF                         no
Taps two levels up, heads to    register mean 26 ps later, leads -97 to +35 ps    no
``BUFx12f``
Small heads, level moves, and   leads -38 to +35 ps; hop wire 56,043 to 150,520   no
chains from the latest leaf     um and setup -63.5 ps at global route
net to the earliest
Tap per leaf cluster, head on   leads -24 to +56 ps at FF                         no
the net of measured arrival
A root a group before the       leads 31.9 (fill), 26.0 (``comp_in``), 22.4       yes
tree                            (span), 16.7 ps (``pix_ready``) at FF; hold
                                buffers 2,299
Hop loss at 10 um a ps          scan-input buffers 527 to 807                     no
Aim 40 ps, bound 66 ps at SS    no higher leads, one composition root at 3.1 ps   no
Recovery to 8 ps on the routed  hold buffers 3,165                                no
top
Recovery to 5 ps, repair 4 ps   2,303 out and 1,995 back                          no
Recovery to 6 ps, repair 2.5    1,996 out and 1,425 back, though the worst        no
ps                              hold was 5.4 ps
Recovery to 5 ps, one buffer    hold buffers 2,300, flow hold +4.6 ps; sign-off   no
an endpoint under 2.5 ps        hold -0.9 ps at a scan hop (first release call)
Recovery to 6 ps, one buffer    scan inputs under 8 ps too: sign-off hold         no
an endpoint under 3.5 ps        -0.8 ps on a hop out of the composition bus
Hops out of a leading group     215 buffers; sign-off slack passes; hold          yes
under 20 ps too                 buffers 2,821
==============================  ================================================  ==========

The three ways of building the lead that reached a working layout (tap
chains, moves up the tree, a root a group) all stop at the bound at SS,
about 60 ps, which the register skew across tiles and top sets; the leads
at FF come out at 17 to 32 ps, where the worst input bits are short by up
to 66 ps.

Census
------

``make hold-census`` on the release top, read by ``scripts/hold_groups.py``
as for release 1.5 (run record Hold buffers of release 1.5's top by cause):

=============  ===========  ===========
Group          Release 1.5  Release 1.6
=============  ===========  ===========
fill           3,162        443
``comp_in``    2,278        868
span           209          22
``pix_ready``  5            1
register port  111          109
``comp_out``   629          0
scan ports     90           34
scan hops      1,494        860
other          626          484
all            8,604        2,821
=============  ===========  ===========

By the census's own kinds: 1,455 fed from input ports (5,806), 18 at
output ports (641), 876 at scan inputs (1,572), 1,685 added after the tree,
404 at global route and 732 on the routed top, with 757 and 1,533 recovered
before those two stages.

Before the repair after the tree, at FF (``scripts/port_trace.tcl`` on the
release top's database, the same in both modes), the input groups are now
short by 9.9 ps (fill), 15.2 ps (``comp_in``) and 3.4 ps (span), and
``pix_ready`` keeps 6.2 ps, against 59.1, 65.5, 43.5 and -21.4 ps on
release 1.5's top.
The port registers' leads on the mean, from the flow's report:

=============  =====  ========================  ========================
Group          Roots  Lead at FF, mean (range)  Lead at SS, mean (range)
=============  =====  ========================  ========================
fill           1      31.9 (24.9 to 34.0) ps    57.3 (44.8 to 60.5) ps
``comp_in``    3      26.0 (24.1 to 28.4) ps    51.3 (47.3 to 54.9) ps
span           5      22.4 (19.7 to 24.4) ps    44.0 (39.8 to 46.6) ps
``pix_ready``  5      16.7 (13.5 to 19.5) ps    34.2 (29.7 to 39.8) ps
=============  =====  ========================  ========================

Sign-off's port skew over the other 997 port registers is 15.0 ps at SS in
``func`` (21.2 ps in ``shift``), and the flat register skew counts the
leading registers: the earliest is ``u_fill.in_data[247]``, 66.4 ps ahead
of the mean at SS.

Before and after
----------------

Release 1.5's figures are from its release run (run record Release 1.5).

=====================================  ===============  ===============
Figure (top unless named)              Release 1.5      Release 1.6
=====================================  ===============  ===============
Hold buffers, top                      8,604            2,821
Hold buffers over the die              13,028           7,245
Placed cells                           60,323           55,178
Cell area                              8,875.3 um2      8,488.6 um2
SLVT share                             0.79%            2.06%
Cell leakage, FF, workload / virus     35.6 / 31.1 uW   42.9 / 37.6 uW
Cell power, FF, workload / virus       40.7 / 105.0 mW  41.3 / 103.3 mW
Global routing overflow, last pass     2,313            4,152
Setup at SS, func                      +109.7 ps        +114.8 ps
Hold, worst corner                     +9.0 ps          +0.2 ps (SS),
                                                        +1.8 ps (FF)
Flat setup at SS, func                 +37.5 ps         +37.4 ps
Flat hold, FF / SS                     +6.8 / +24.5 ps  +2.2 / +0.1 ps
Flat hold across tile edges, FF        +19.8 ps         +4.6 ps
Register skew, SS / FF (flat)          50.3 / 46.0 ps   86.5 / 57.1 ps
Port register skew                     17.9 ps          15.0 ps (func),
                                                        21.2 ps (shift)
Clock slew                             34.6 ps          30.9 ps
Buffer clock lead, FF / SS             34.8-59.2 /      35.1-54.9 /
                                       60.0-86.4 ps     54.3-92.9 ps
Static IR, top                         1.218%           1.308%
Combined IR at 1.25 x                  1.755%           1.867%
Virus / workload cell power            2.027            2.000
Top virus power (sign-off)             288.3 mW         286.5 mW
=====================================  ===============  ===============

The tile's figures are release 1.5's: its database, netlist, LEF and
Liberty views are byte for byte the same, and its SPEF and GDS differ only
in their dates.

Where the gaps stand
--------------------

* Hold buffers: the top keeps 2,821 (2,000 aimed), 1,455 of them from input
  ports (600) and 876 at scan inputs (300), and the die 7,245 (6,500).
  The leads stop at the bound at SS, where the register skew across tiles
  and top, 86.5 ps, leaves little room, and the worst input bits stay
  10 to 15 ps short before the repair.
  The scan inputs take one buffer at most hops between leaf nets, and the
  margin for sign-off's later leaf clocks (215 buffers) adds to them.
  These stand on the pending list with their figures.
* Hold at sign-off is +0.2 ps at SS and +1.8 ps at FF, at the margin that
  the last step leaves; flat hold at SS is +0.1 ps.
* Global routing overflow is 4,152 tracks in the last pass against the
  1,000 aimed, at release 1.4's spots over the third buffers of tiles 0
  and 1 in both strips (``doc/images/congestion_top.png``), where no hold
  buffer now stands, so the input hold buffers were not its cause.
  Why it rose from 2,313 was not traced, and no layout change was tried in
  this release; detailed routing ends with no violation.
* Sign-off's extraction reads some leaf nets' clocks up to 11 ps later at
  FF than the flow's, which the routed top covers with margin on scan
  inputs; the cause was not traced.
* The top's SLVT share and leakage rose (476 to 1,136 SLVT cells), within
  their bounds.

Own scripts
-----------

Every own script of ``make signoff`` passed on the shipped pair (the ECO
tile as the tile): scan shift on the tile's 4 and the top's 17 chains
(16 of 2,818 to 2,840 flops and one of 143), the four-state reset check
on the patched RTL and the tile, the power ratio (2.000) and virus
activity, flat timing in both modes at both corners, the target check, the
floorplan check, the hand-off views of both levels against their layouts
(130 tile and 142 top arcs within 5 ps at SS and FF), and the ECO's
equivalence, failing equivalence, gate-level bench and failing bench runs,
as in release 1.5.
``make check-targets-bad``, run after ``make top-ir`` in the same build,
showed every target line failing on a bad input, a listed target that is
met failing and a listed miss held open.

