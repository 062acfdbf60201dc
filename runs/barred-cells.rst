Barred cells out of the top
===========================

Release 1.1's top held 28 ``HB1xp67`` buffers, which the platform bars:
22 from the scan enable's slew repair at placement and 6 from later
repairs.
The repair of ``scan_en`` runs in ``flow/top/scan_ports.tcl``, a hook that
the placement stage sources before it sets its own dont-use list, so that
repair could take any buffer.
The routed ECO already set the list before its own repair.

Trials at placement
-------------------

The first fix set the barred list in the hook, ahead of the repair.
The repair then took other buffers, the detailed placement moved, and the
clock tree came out different.
Each trial ran from the release 1.1 build in a scratch clone and was
judged with ``signoff run signoff/wfsa_top.toml --only slack,electrical,clocks``
(trials 1 to 3) or a whole sign-off run (trials 5 and 6).

.. list-table::
   :header-rows: 1
   :widths: 34 13 11 13 13 16

   * - Trial
     - Setup SS (hold FF), ps
     - Port skew SS, ps
     - Hold buffers added at global route
     - Placed cells
     - Result
   * - Release 1.1
     - +92.6 (+8.5)
     - 19.8
     - 1,988
     - 66,296
     - -
   * - 1. Barred list before the scan enable's repair
     - +64.5 (+7.2)
     - 57.4 (limit 50)
     - 6,191
     - 69,989
     - clocks fail: 79 of 2,158 port registers over 50 ps, ``comp_out``
       late on one branch
   * - 2. As 1, with late port-register branches raised after the tree
     - +32.0 (+7.4)
     - 32.4
     - 9,380
     - 71,507
     - passes, but setup lost 60 ps
   * - 3. As 2, with the tile's views from its sign-off parasitics
     - -4.3 (not read)
     - not read
     - 13,216
     - 73,511
     - setup fails at ``comp_in[198]`` into ``u_comp.south_stage``,
       whose input path carries 11 hold buffers
   * - 4. As 3, with the post-tree steps reading global routes
     - stopped at global route (-269 before repair)
     - -
     - -
     - -
     - not kept: the global route of the clock stage lacked the M7
       blockages and row-end straps of the routing stage
   * - 5. Release 1.1's placement, barred buffers swapped in the routed ECO
     - +92.6 (+8.5)
     - 19.8
     - 1,988
     - 66,296
     - kept; same slack as release 1.1
   * - 6. As 5, with row-end straps at the descriptor SRAMs
     - +98.1 (+8.6)
     - not changed
     - 2,351
     - 66,520
     - kept; release 1.2's layout

Trial 2's step, ``port register clocks`` in ``flow/top/post_cts.tcl``,
raised the leaf buffers of port registers more than 30 ps after the mean
to ``BUFx12f``, then their parents; it cured the port skew but pulled the
composition bus's input registers early, which costs their input paths
setup.

Cause
-----

Global routing finds what the placement estimate misses in the top's
tree.
Its trunks run for 150 to 300 um, and the tiles leave them only the
channels on M1 to M6, so some trunk nets route round a tile: in trial 3
``clknet_3_0_0_core_clk`` has 165 um of half-perimeter and 373 um of
global route, ``clknet_7_1_0_core_clk`` 236 and 409 um.
The hold repair after the tree works on the estimate, and the repair at
global route then meets hold misses of up to 104 ps at FF (tile outputs
into the collector's registers, whose clock arrives late on such a trunk),
against 8 ps in release 1.1's tree.
Which trunks detour depends on where the tree builder puts its buffers,
so any change of placement moves the outcome by tens of picoseconds.

Fix kept
--------

The placement and tree stay those of release 1.1.
``flow/top/route_eco.tcl`` swaps every ``HB*xp*`` buffer for ``BUFx2`` of
the same threshold voltage before its repair, with the dont-use list
already set there, and the ECO's detailed placement and incremental
routing take the wider cells in.
In release 1.2's layout it swapped 27.
``make check-targets`` counts the barred cells of both final netlists and
fails on one (``barred_tile``, ``barred_top``); ``make check-targets-bad``
sees both lines fail on copies with one ``BUFx2`` made an ``HB1xp67``.

The list is still not in force in the placement hook, so its repair keeps
taking barred buffers that the ECO then swaps.
A tree that accounts for the detours round the tiles, which would make the
layout robust to such changes, was not built.
