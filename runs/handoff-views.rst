Top hand-off views against routed timing
========================================

We timed sampled arcs of the top's Liberty views against the routed top
(run 9 of the second pass) with sign-off's parasitics, at SS and FF.
The views as first written missed by up to 20 ps on ``core_clk`` arcs and
by 53 ps on ``scan_en``, so ``make check-views`` failed and ``make handoff``
stopped there.
The cause was the parasitics that the views were written from, not the
model itself. Written from sign-off's parasitics, the views pass.

Check
-----

``make check-views`` runs ``scripts/check_views.tcl`` in two layout-tool
sessions a corner.

* The routed side reads the final database, the cells of the corner, the
  tile's view of the same corner, sign-off's copies of the memory views and
  sign-off's SPEF of the corner.
* The view side reads only the top's Liberty of that corner, as one cell in
  a wrapper that brings every port out.
* Both sides take the functional constraints without the driving cell, the
  port delays, the uncertainty and the exceptions, with ``scan_en`` free,
  as the views were written. Every input, clocks included, gets a 20 ps
  slew, and every output keeps the constraints' 4 fF load.
* Each arc is read by a port delay of 0 against its own clock. Setup and
  hold come out as the Liberty tables give them, clock-to-output as the
  late and early arrival after the clock port's rising edge.
* An arc fails when the two figures differ by more than 5 ps, and an arc
  that either side cannot time fails too.

The sample holds 36 ports from every port group of the interface: three
span inputs and ``span_ready``, six fill inputs and ``fill_ready``,
``pix_ready``, ``pix_valid`` and two pixel bits, two bits each way of the
composition bus, five register port inputs and three outputs, ``scan_en``
against both clocks, three scan inputs and three scan outputs (chains 0, 15
and 16), and both resets where they are released.
Each is read at both edges, the resets at their release only, which
gives 142 arcs a corner.
BIST has no ports of its own and is reached through the register port.

Result
------

The largest difference of each port group, view minus routed.
The last column is for the views written again from sign-off's parasitics
(see Cause).

.. list-table::
   :header-rows: 1
   :widths: 20 8 13 12 13 12 22

   * - Ports
     - Arcs
     - SS, largest
     - SS, over 5 ps
     - FF, largest
     - FF, over 5 ps
     - Rewritten, SS / FF
   * - span
     - 16
     - 8.5 ps
     - 14
     - 8.2 ps
     - 16
     - 0.6 / 0.5 ps
   * - fill
     - 28
     - 10.2 ps
     - 19
     - 8.9 ps
     - 24
     - 0.6 / 0.4 ps
   * - pixel
     - 16
     - 19.7 ps
     - 16
     - 20.0 ps
     - 16
     - 0.5 / 0.5 ps
   * - composition bus
     - 16
     - 7.1 ps
     - 8
     - 6.9 ps
     - 8
     - 0.4 / 0.5 ps
   * - register port
     - 32
     - 3.0 ps
     - 0
     - 1.3 ps
     - 0
     - 0.4 / 0.2 ps
   * - scan and test
     - 32
     - 52.7 ps
     - 18
     - 29.1 ps
     - 20
     - 1.2 / 0.7 ps
   * - resets
     - 2
     - 11.9 ps
     - 1
     - 8.9 ps
     - 1
     - 0.1 / 0.1 ps

::

    VIEW CHECK FAIL at slow: 76 of 142 arcs differ by more than 5.0 ps
    VIEW CHECK FAIL at fast: 85 of 142 arcs differ by more than 5.0 ps

The errors run one way on ``core_clk``.
The views need up to 16 ps less hold at the inputs (``pix_ready``) and put
the late outputs up to 20 ps early (``pix_valid``), both on the optimistic
side for the chip.
Setup at the inputs and the early outputs err on the safe side by similar
amounts, and ``scan_en``'s setup is 53 ps too long at SS.
The ``reg_clk`` arcs agree within 3 ps, since its tree is short.

Cause
-----

``flow/top/views.tcl`` reads the flow's own extraction
(``6_final.spef``), while sign-off extracts the routed layout afresh with
the via resistances set, and the hand-off carries sign-off's SPEF.
Sign-off's parasitics give a slower ``core_clk`` tree, by 8.4 ps on the
mean register latency at SS, and slower long paths.

Two runs locate the difference:

* The same check with the flow's extraction on the routed side passes at
  both corners, largest differences 1.2 ps at SS and 0.7 ps at FF.
  The model itself is therefore faithful to what it was written from.
* The views written again in a trial, with a copy of ``views.tcl`` that
  reads sign-off's SPEF of each corner, pass ``make check-views`` at both
  corners, largest differences 1.2 ps and 0.7 ps (last column above).

``views.tcl`` now reads sign-off's SPEF of its corner, so that
``top-handoff-views`` follows the sign-off run.
With the views written again that way from the same layout,
``make top-handoff-views check-views`` passes at both corners, 142 arcs
within 5.0 ps each (``VIEW CHECK PASS at slow`` and ``at fast``).
Sign-off writes one extraction, and its SS, TT and FF files are the same
file byte for byte.

Bad input
---------

``make check-views-bad`` shifts the SS table of ``fill_valid``'s rising
setup by 20 ps in a copy of the view and checks it against the same routed
figures as the view itself.
Exactly that arc changes, and it fails:

::

    < fill      fill_valid     core_clk setup rise    -180.8    -190.6    +9.8  FAIL
    > fill      fill_valid     core_clk setup rise    -160.8    -190.6   +29.8  FAIL

With the rewritten views the same target gives the clean case, where the
arc passes first and fails alone in the copy:

::

    < fill      fill_valid     core_clk setup rise    -190.8    -190.6    -0.2  PASS
    > fill      fill_valid     core_clk setup rise    -170.8    -190.6   +19.8  FAIL
    VIEW CHECK FAIL at slow: 1 of 142 arcs differ by more than 5.0 ps

A missing view stops the target before any session starts.
OpenSTA 3.1.0 (``sta``) read the current views of both corners with the
same figures as the layout tool, for all 142 arcs.

What the views hold
-------------------

These follow from the runs above and matter to whoever times the block in
a chip.

* Setup and hold tables include the constraints' derates (5% on cells and
  nets, 10% on the memories) and no uncertainty.
* Clock-to-output tables carry no derate, so a chip that derates cell
  delays by 5% times them as the routed top does.
* The load axis of an output table is the total capacitance with the
  pin's own (3.50 fF on ``pix_valid`` at SS), and the timer adds the pin's
  capacitance to the external load.
* With ideal clocks the timer takes the views' clock insertion back out of
  every arc (-269.8 ps at capture and -474.3 ps at launch at SS, 0 ps
  slew, in the wrapper), so the block must be timed with propagated
  clocks.
* A Liberty table holds no exception. The resets are checked in the views
  against one period of their own clock, with the clock latency. The
  constraints bound them instead by 2 ns (``core_rst_n``) and 4 ns
  (``reg_rst_n``) without the latency, so the check drops the exceptions
  on both sides.
* ``scan_en`` is timed as a 1 GHz input, with a setup of 2.09 ns to
  ``core_clk`` at SS, because the views are written with it free.

Clock insertion
---------------

The routed side also reports the latency from each clock port, without
the derates, at a 20 ps clock slew and with sign-off's parasitics.
The TT figures come from one more routed session at that corner.
Each cell gives the least, mean and largest latency in ps.

=====================  ======  =====================  =====================  =====================
Sinks                  Count   SS                     TT                     FF
=====================  ======  =====================  =====================  =====================
top registers          10,289  436.1 / 461.8 / 492.8  330.0 / 349.0 / 372.7  267.0 / 285.6 / 309.6
memory clock pins      34      287.2 / 382.4 / 437.4  221.3 / 291.6 / 328.1  183.5 / 240.4 / 266.6
tile clock pins        8       226.0 / 244.5 / 259.2  177.9 / 192.2 / 206.3  150.5 / 162.1 / 175.8
``reg_clk`` registers  145     61.9 / 63.3 / 64.8     45.8 / 47.5 / 49.0     36.4 / 38.3 / 39.7
=====================  ======  =====================  =====================  =====================

Inside each tile its own tree adds 173.1 to 204.2 ps at SS, 127.4 to
149.2 ps at TT and 100.8 to 118.4 ps at FF, read from the tile's views at a
40 ps slew. The tile clock pins see 32 to 52 ps of slew at SS.
With the flow's extraction the mean register latency at SS is 453.4 ps.

Not checked
-----------

* Output slew tables, and the ports that are not sampled.
* The TT view, and the shift mode.
* The tile's views against the tile's sign-off parasitics. They are written
  the same way as the top's, from the flow's extraction. The later run in
  Tile views checks them.
* The top's LEF.

Per arc
-------

Each figure is in ps, at the edge with the larger difference at that
corner. The full lists with both edges are ``compare_slow.txt`` and
``compare_fast.txt`` in the check's build folder.

.. list-table::
   :header-rows: 1
   :widths: 18 11 14 11 11 11 11

   * - Port
     - Clock
     - Arc
     - SS view
     - SS routed
     - FF view
     - FF routed
   * - ``span_valid``
     - ``core_clk``
     - setup
     - -61.8
     - -69.8
     - -66.8
     - -74.1
   * - ``span_valid``
     - ``core_clk``
     - hold
     - 319.2
     - 326.9
     - 192.4
     - 200.3
   * - ``span_data[0]``
     - ``core_clk``
     - setup
     - -185.6
     - -193.6
     - -136.1
     - -143.3
   * - ``span_data[0]``
     - ``core_clk``
     - hold
     - 291.1
     - 299.3
     - 194.6
     - 202.7
   * - ``span_data[39]``
     - ``core_clk``
     - setup
     - -160.0
     - -168.3
     - -121.2
     - -128.6
   * - ``span_data[39]``
     - ``core_clk``
     - hold
     - 292.3
     - 300.7
     - 192.3
     - 200.6
   * - ``span_ready``
     - ``core_clk``
     - output, late
     - 747.2
     - 751.6
     - 433.6
     - 439.9
   * - ``span_ready``
     - ``core_clk``
     - output, early
     - 536.9
     - 542.1
     - 317.7
     - 323.8
   * - ``fill_valid``
     - ``core_clk``
     - setup
     - -180.8
     - -190.6
     - -136.7
     - -144.6
   * - ``fill_valid``
     - ``core_clk``
     - hold
     - 280.5
     - 290.7
     - 191.4
     - 200.3
   * - ``fill_addr[0]``
     - ``core_clk``
     - setup
     - -184.5
     - -190.6
     - -135.5
     - -142.0
   * - ``fill_addr[0]``
     - ``core_clk``
     - hold
     - 281.2
     - 287.8
     - 189.4
     - 196.8
   * - ``fill_addr[13]``
     - ``core_clk``
     - setup
     - -190.5
     - -199.8
     - -139.2
     - -146.8
   * - ``fill_addr[13]``
     - ``core_clk``
     - hold
     - 288.5
     - 298.3
     - 193.4
     - 202.0
   * - ``fill_keep[7]``
     - ``core_clk``
     - setup
     - -200.4
     - -208.7
     - -142.2
     - -149.5
   * - ``fill_keep[7]``
     - ``core_clk``
     - hold
     - 295.5
     - 304.3
     - 195.4
     - 203.7
   * - ``fill_data[0]``
     - ``core_clk``
     - setup
     - -210.1
     - -214.5
     - -144.4
     - -149.1
   * - ``fill_data[0]``
     - ``core_clk``
     - hold
     - 303.7
     - 308.7
     - 196.1
     - 201.6
   * - ``fill_data[511]``
     - ``core_clk``
     - setup
     - -209.3
     - -213.4
     - -144.9
     - -149.9
   * - ``fill_data[511]``
     - ``core_clk``
     - hold
     - 308.0
     - 312.1
     - 199.2
     - 204.9
   * - ``fill_ready``
     - ``core_clk``
     - output, late
     - 760.0
     - 763.1
     - 440.1
     - 445.5
   * - ``fill_ready``
     - ``core_clk``
     - output, early
     - 567.0
     - 572.0
     - 331.2
     - 337.3
   * - ``pix_ready``
     - ``core_clk``
     - setup
     - -83.5
     - -97.6
     - -68.2
     - -79.6
   * - ``pix_ready``
     - ``core_clk``
     - hold
     - 320.1
     - 336.8
     - 207.1
     - 222.4
   * - ``pix_valid``
     - ``core_clk``
     - output, late
     - 818.6
     - 838.3
     - 497.4
     - 517.4
   * - ``pix_valid``
     - ``core_clk``
     - output, early
     - 611.0
     - 621.1
     - 364.9
     - 375.4
   * - ``pix_data[0]``
     - ``core_clk``
     - output, late
     - 617.9
     - 624.6
     - 361.4
     - 370.6
   * - ``pix_data[0]``
     - ``core_clk``
     - output, early
     - 536.0
     - 542.7
     - 315.6
     - 324.5
   * - ``pix_data[479]``
     - ``core_clk``
     - output, late
     - 602.8
     - 614.5
     - 353.4
     - 365.2
   * - ``pix_data[479]``
     - ``core_clk``
     - output, early
     - 522.3
     - 533.5
     - 308.6
     - 319.7
   * - ``comp_in[0]``
     - ``core_clk``
     - setup
     - -179.6
     - -186.4
     - -133.0
     - -139.0
   * - ``comp_in[0]``
     - ``core_clk``
     - hold
     - 277.4
     - 284.5
     - 187.6
     - 194.5
   * - ``comp_in[511]``
     - ``core_clk``
     - setup
     - -205.5
     - -212.0
     - -144.5
     - -150.2
   * - ``comp_in[511]``
     - ``core_clk``
     - hold
     - 300.0
     - 306.8
     - 196.1
     - 202.6
   * - ``comp_out[0]``
     - ``core_clk``
     - output, late
     - 636.3
     - 637.7
     - 385.0
     - 389.1
   * - ``comp_out[0]``
     - ``core_clk``
     - output, early
     - 551.8
     - 553.7
     - 336.6
     - 340.8
   * - ``comp_out[511]``
     - ``core_clk``
     - output, late
     - 635.3
     - 635.8
     - 383.8
     - 387.4
   * - ``comp_out[511]``
     - ``core_clk``
     - output, early
     - 552.4
     - 553.2
     - 335.5
     - 339.2
   * - ``reg_req``
     - ``reg_clk``
     - setup
     - 52.1
     - 51.8
     - 23.4
     - 23.3
   * - ``reg_req``
     - ``reg_clk``
     - hold
     - -17.1
     - -16.9
     - -4.2
     - -4.1
   * - ``reg_write``
     - ``reg_clk``
     - setup
     - 41.9
     - 41.9
     - 17.9
     - 18.0
   * - ``reg_write``
     - ``reg_clk``
     - hold
     - -6.0
     - -6.0
     - 0.4
     - 0.4
   * - ``reg_addr[8]``
     - ``reg_clk``
     - setup
     - 37.8
     - 38.3
     - 15.9
     - 16.0
   * - ``reg_addr[8]``
     - ``reg_clk``
     - hold
     - 3.3
     - 2.8
     - 9.5
     - 9.3
   * - ``reg_wdata[0]``
     - ``reg_clk``
     - setup
     - 38.5
     - 38.8
     - 15.4
     - 15.5
   * - ``reg_wdata[0]``
     - ``reg_clk``
     - hold
     - 3.5
     - 3.3
     - 10.5
     - 10.4
   * - ``reg_wdata[63]``
     - ``reg_clk``
     - setup
     - 49.3
     - 48.4
     - 21.8
     - 21.5
   * - ``reg_wdata[63]``
     - ``reg_clk``
     - hold
     - -15.1
     - -14.4
     - -3.1
     - -2.8
   * - ``reg_ack``
     - ``reg_clk``
     - output, late
     - 299.8
     - 296.8
     - 153.6
     - 152.3
   * - ``reg_ack``
     - ``reg_clk``
     - output, early
     - 207.0
     - 204.3
     - 108.4
     - 107.3
   * - ``reg_rdata[0]``
     - ``reg_clk``
     - output, late
     - 242.9
     - 240.2
     - 125.9
     - 124.9
   * - ``reg_rdata[0]``
     - ``reg_clk``
     - output, early
     - 208.8
     - 206.5
     - 109.3
     - 108.5
   * - ``reg_rdata[63]``
     - ``reg_clk``
     - output, late
     - 239.5
     - 236.7
     - 124.2
     - 123.1
   * - ``reg_rdata[63]``
     - ``reg_clk``
     - output, early
     - 206.2
     - 203.9
     - 107.8
     - 107.0
   * - ``scan_en``
     - ``core_clk``
     - setup
     - 2090.6
     - 2037.9
     - 1151.8
     - 1122.7
   * - ``scan_en``
     - ``core_clk``
     - hold
     - 312.9
     - 320.5
     - 207.3
     - 215.0
   * - ``scan_en``
     - ``reg_clk``
     - setup
     - 690.7
     - 684.0
     - 353.9
     - 351.7
   * - ``scan_en``
     - ``reg_clk``
     - hold
     - -131.9
     - -130.1
     - -60.9
     - -60.3
   * - ``scan_in[0]``
     - ``core_clk``
     - setup
     - -182.6
     - -192.8
     - -136.7
     - -143.6
   * - ``scan_in[0]``
     - ``core_clk``
     - hold
     - 284.0
     - 294.5
     - 192.4
     - 199.9
   * - ``scan_in[15]``
     - ``core_clk``
     - setup
     - -164.8
     - -174.6
     - -130.5
     - -137.5
   * - ``scan_in[15]``
     - ``core_clk``
     - hold
     - 272.8
     - 282.4
     - 188.6
     - 196.2
   * - ``scan_in[16]``
     - ``reg_clk``
     - setup
     - 37.3
     - 36.8
     - 15.3
     - 15.3
   * - ``scan_in[16]``
     - ``reg_clk``
     - hold
     - -1.7
     - -0.9
     - 3.4
     - 3.8
   * - ``scan_out[0]``
     - ``core_clk``
     - output, late
     - 602.6
     - 616.9
     - 354.4
     - 364.6
   * - ``scan_out[0]``
     - ``core_clk``
     - output, early
     - 526.2
     - 539.9
     - 311.1
     - 321.0
   * - ``scan_out[15]``
     - ``core_clk``
     - output, late
     - 633.2
     - 637.2
     - 370.6
     - 376.4
   * - ``scan_out[15]``
     - ``core_clk``
     - output, early
     - 552.5
     - 557.2
     - 325.2
     - 331.3
   * - ``scan_out[16]``
     - ``reg_clk``
     - output, late
     - 169.8
     - 168.3
     - 94.2
     - 93.4
   * - ``scan_out[16]``
     - ``reg_clk``
     - output, early
     - 145.9
     - 145.3
     - 81.8
     - 81.6
   * - ``core_rst_n``
     - ``core_clk``
     - setup
     - -245.1
     - -257.0
     - -172.2
     - -181.0
   * - ``reg_rst_n``
     - ``reg_clk``
     - setup
     - -43.5
     - -43.6
     - -27.0
     - -27.1

Tile views
----------

We ran the same check on the tile's SS and FF views, as ``make tile-views``
wrote them from the flow's extraction, against the routed tile with the
tile's own sign-off parasitics.
The build is the release 1.1 build, whose layouts are unchanged since, and
the command was ``make check-views-tile THREADS=4`` at commit 23bf815.
It fails at both corners, 5 of 130 arcs at SS and 2 at FF, by up to
6.3 ps.

::

    VIEW CHECK FAIL at slow: 5 of 130 arcs differ by more than 5.0 ps
    VIEW CHECK FAIL at fast: 2 of 130 arcs differ by more than 5.0 ps

Check
~~~~~

``scripts/check_views.tcl`` now takes the design and keeps one sample list
for each level.
For the tile the routed side reads the cells of the corner, the tile's
final database and sign-off's SPEF of the corner, and the wrapper leaves
the supply ports out.
Constraints, slews, loads, the 5 ps limit and the two sessions a corner
are as for the top, and each session runs in the tile's flow.
Both corners take 7 s together.

The sample holds 33 ports from every port group of the tile interface:

* ``job_valid``, ``job_data[0]``, ``job_data[24]`` and ``job_credit``
* ``rgn_valid``, ``rgn_addr[0]``, ``rgn_addr[3]``, ``rgn_data[0]`` and
  ``rgn_data[62]``
* ``bank_ren[0]``, ``bank_ren[3]``, ``bank_raddr[0]``, ``bank_raddr[27]``,
  ``bank_rdata[0]`` and ``bank_rdata[255]``
* ``pair_pop``, ``pair_valid``, ``pair_data[0]`` and ``pair_data[59]``
* ``bist_en``, ``bist_clear``, ``bist_rd``, ``bist_addr[0]``,
  ``bist_addr[6]``, ``bist_expect``, ``bist_fail[0]`` and ``bist_fail[3]``
* ``scan_en``, ``scan_in[0]``, ``scan_in[3]``, ``scan_out[0]`` and
  ``scan_out[3]``
* ``tile_rst_n`` at its release

Every other port is read at both edges, which gives 130 arcs a corner.
``tile_rst_n`` is a synchronous reset with no exception, so its release is
checked for hold as well as setup.
``rgn_data[51]`` and ``rgn_data[63]`` are unread, so bit 62 is sampled.
A first run with bit 63 found no path on either side and failed those
four arcs, as the check must.

Result
~~~~~~

The largest difference of each port group, view minus routed, in ps.
The two trial columns are explained under Cause.

.. list-table::
   :header-rows: 1
   :widths: 14 7 13 9 13 9 17 17

   * - Ports
     - Arcs
     - SS, largest
     - SS, over 5 ps
     - FF, largest
     - FF, over 5 ps
     - Flow's SPEF on the routed side, SS / FF
     - Views from sign-off's SPEF, SS / FF
   * - job
     - 16
     - 3.1
     - 0
     - 1.3
     - 0
     - 0.5 / 0.5
     - 0.6 / 0.6
   * - region
     - 20
     - 2.2
     - 0
     - 1.2
     - 0
     - 0.5 / 0.5
     - 0.5 / 0.6
   * - bank
     - 24
     - 5.1
     - 1
     - 2.1
     - 0
     - 0.5 / 0.3
     - 0.5 / 0.3
   * - pair
     - 16
     - 6.3
     - 3
     - 5.6
     - 2
     - 1.7 / 1.8
     - 2.0 / 2.0
   * - BIST
     - 32
     - 4.3
     - 0
     - 1.8
     - 0
     - 0.5 / 0.3
     - 0.5 / 0.3
   * - scan
     - 20
     - 5.5
     - 1
     - 3.9
     - 0
     - 7.9 / 4.8
     - 7.9 / 4.8
   * - reset
     - 2
     - 0.5
     - 0
     - 0.1
     - 0
     - 0.0 / 0.0
     - 0.0 / 0.0

The failing arcs, from ``compare_slow.txt`` and ``compare_fast.txt``:

::

    slow  bank      bank_ren[0]    core_clk max   rise     357.4     352.4    +5.1  FAIL
    slow  pair      pair_pop       core_clk setup rise     -33.2     -27.0    -6.2  FAIL
    slow  pair      pair_pop       core_clk setup fall     -28.3     -22.1    -6.3  FAIL
    slow  pair      pair_valid     core_clk max   rise     378.2     373.0    +5.2  FAIL
    slow  scan      scan_out[3]    core_clk min   rise     273.1     278.5    -5.5  FAIL
    fast  pair      pair_pop       core_clk setup rise     -26.7     -21.5    -5.2  FAIL
    fast  pair      pair_pop       core_clk setup fall     -27.5     -21.9    -5.6  FAIL

The view asks 6.3 ps less setup of ``pair_pop`` than the routed tile does,
which is optimistic at the top, and 4.0 ps more hold.
The late outputs are up to 5.2 ps late in the view, on the safe side, and
the early outputs up to 4.6 ps late, on the optimistic side but within the
limit.
The register clock latency at SS is 183.4 / 189.4 / 198.8 ps (least, mean,
largest) with sign-off's parasitics and 184.8 / 190.4 / 200.9 ps with the
flow's.

Cause
~~~~~

There are two causes.

The first is the parasitics, as it was for the top.
``flow/tile/views.tcl`` reads the flow's own extraction (``6_final.spef``),
while sign-off extracts the tile afresh with the via resistances set.
Over the tile's 23,621 nets sign-off's SPEF has 10.4% less capacitance
(14.04 pF against 15.67 pF) and 2.1% more resistance.
The two paths that fail most show both effects:

* ``pair_pop`` crosses 12.7 fF of wire to its input buffer.
  The wire takes 8.83 ps with sign-off's SPEF and 6.72 ps with the flow's,
  the data reach the port register 3.6 ps later, and the register's clock
  arrives 0.7 ps earlier.
* ``pair_valid``'s output net has 13.92 fF against 14.53 fF, and the clock
  leaf before it 7.66 fF against 8.12 fF, so the port is reached 5.6 ps
  earlier (373.0 ps against 378.6 ps).

With the flow's SPEF on the routed side every arc but the early
``scan_out[3]`` agrees within 1.8 ps.
Views written again in a trial, with a copy of ``views.tcl`` that reads
sign-off's SPEF of each corner, agree within 2.0 ps, again but for the
early ``scan_out[3]``.

The second is the early ``scan_out[3]`` arc, 7.9 ps early at SS and
4.8 ps at FF with either SPEF.
In the run itself sign-off's parasitics take back 2.4 ps of it at SS, so
it shows as 5.5 ps.
``flow/tile/scan_ports.tcl`` put the port's buffer on the whole net of
``bist_en_q``, the last register of chain 3, so the buffer drives the port
and 25 gate inputs inside the tile.
The view gives ``scan_out[3]`` a capacitance range of 12.47 to 15.41 fF
and starts its output tables at 15.41 fF, the larger pin capacitance with
no external load.
On the early path the timer takes the low end of the range, so with the
4 fF load it reads the table at 16.47 fF instead of 19.41 fF.
At a 20 ps clock slew the early table gives 284.5 ps at 15.41 fF and
305.8 ps at 23.04 fF, so the shortfall of 2.94 fF costs 8.2 ps, or 7.8 ps
after the 5% early derate.
At 19.41 fF the table gives 280.9 ps after the derate, against 281.0 ps in
the routed tile with the flow's SPEF.
OpenSTA 3.1.0 (``sta``) reads the view at the same 16.47 fF and 273.1 ps.
Every other tile output has a range of under 0.3 fF and is not affected.
The late arcs use the upper end, which matches the tables.

Nothing was changed to clear the fails, and the limit stays at 5 ps.
Two changes would, each of which moves the tile's views or layout, which
the top is built on:

* ``views.tcl`` reads sign-off's SPEF of its corner, as the top's does.
  This clears every fail but ``scan_out[3]`` (trial above).
* ``scan_out[3]`` gets a buffer that drives the port alone, which needs
  the tile laid out again.

Until then ``make check-views-tile`` fails on these views, and so do
``make handoff-tile`` and ``make signoff``, which run it.
The release's flat timing reads every tile with sign-off's extraction, so
the paths across the tile edges of this top were timed without the views'
error.

Bad input
~~~~~~~~~

``make check-views-tile-bad`` shifts the SS table of ``job_valid``'s rising
setup by 20 ps in a copy of the view.
Exactly that arc changes, from a pass to a fail, and the target passes:

::

    < job       job_valid      core_clk setup rise     -37.5     -36.7    -0.7  PASS
    > job       job_valid      core_clk setup rise     -17.5     -36.7   +19.3  FAIL
    VIEW CHECK FAIL at slow: 6 of 130 arcs differ by more than 5.0 ps

A missing view stops the target before any session starts.
At the same commit ``make check-views`` passes at both corners (142 arcs
within 5.0 ps each), with compare and routed lists that equal the release
1.1 build's byte for byte, and ``make check-views-bad`` fails the shifted
``fill_valid`` arc alone (-0.2 ps to +19.8 ps).

Not checked
~~~~~~~~~~~

* The tile's TT view, output slew tables, the unsampled ports and the
  shift mode.
* Paths inside the tile from ``bist_en_q`` at any load on ``scan_out[3]``
  other than the constraints' 4 fF. No Liberty view holds them.
* The tile's LEF.
