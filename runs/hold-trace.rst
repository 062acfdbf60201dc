Hold buffers of release 1.5's top by cause
=========================================

Release 1.5's top holds 8,604 hold buffers, one placed cell in seven.
Before any change for release 1.6 we traced each kind to its cause on that
top.

Runs
----

* ``make hold-census`` on release 1.5's final top (the release build of
  980a3e8), read by ``scripts/hold_groups.py``, which counts each buffer
  against the port group whose port drives it, whose output port it feeds,
  or whose port register's data input it protects.
* A rebuild of release 1.5's top flow with the ECO tile's layout views, in
  which the flow keeps its database before each timing repair
  (``4_0_before_repair.odb`` after the tree, ``5_0_before_repair.odb`` at
  global route).
  It is not byte for byte release 1.5's top, since the tile's views differ
  by up to 0.05 ps: its census is 8,659 buffers (6,817 at the tree, 1,569
  at global route, 273 in the routed ECO).
* ``scripts/port_trace.tcl`` on those two databases, once a mode, with the
  functional and shift constraints as sign-off reads them.
  It gives each group's worst hold slack at FF and SS, the arrival of its
  port registers on the register mean, and the worst path of each group.

Census
------

=============  ========  ====================================================
Group          Buffers   Kind
=============  ========  ====================================================
fill           3,162     ``fill_data``, ``fill_addr``, ``fill_keep`` inputs
``comp_in``    2,278     composition bus inputs
span           209       inputs, through the dispatcher's input logic
``pix_ready``  5         input
register port  111       ``reg_clk`` inputs
``comp_out``   629       output ports
scan ports     90        ``scan_in`` (78) and ``scan_out`` ports
scan hops      1,494     chain hops between registers
other          626       other data inputs (544) and memory inputs (41)
all            8,604
=============  ========  ====================================================

Input ports
-----------

Before the repair after the tree, at FF, the same in both modes:

=============  ===========  ===========  ====================  ==========
Group          Worst hold   Worst hold   Port registers on     Derates on
               FF (ps)      SS (ps)      the mean, FF (ps)     worst (ps)
=============  ===========  ===========  ====================  ==========
span           -43.5        -19.4        +2.1 to +6.3          30.1
fill           -59.1        -59.8        +2.6 to +7.7          30.2
``pix_ready``  -21.4        -3.7         -6.5 to +2.5          29.6
``comp_in``    -65.5        -63.5        -0.6 to +12.0         30.4
register port  -8.7         -1.1         -0.9 to 0.0           4.5
``scan_in``    -64.6        -70.7        -0.3 to +7.2          30.1
=============  ===========  ===========  ====================  ==========

The uncertainty takes 10 ps from each.
The worst fill path shows the cause:

::

    268.92   u_fill.stage_data[1941]$_DFF_P_/CLK   reference register, early
    283.80   u_fill.in_data[505]$_DFF_P_/D         after the port and its input buffer (14.9 ps)
    326.15   u_fill.in_data[505]$_DFF_P_/CLK       port register, late
    342.93   data required time                    with 10 ps uncertainty and 6.78 ps hold
    -59.13   slack (VIOLATED)

The input's minimum delay of 0 counts from the register nearest the mean
(``u_fill.stage_data[1941]``, 14 ps before the mean at FF), whose early
arrival launches the data, while the port register's late arrival captures
them.
The 5% derates on the two 300 ps clock paths take about 30 ps, and no common
path is credited against an input delay's reference.
The registers sit at or after the mean, so the input buffer's 15 ps covers
little of the rest.
The register port's tree is short (83 ps), so its derates take 4.5 ps and
it misses by 9 ps at most.
Sign-off's port skew check keeps each port register within 30 ps of the
mean, and the tree builder balances them to it, so every input bit of these
groups needs about 40 to 75 ps of hold buffers: six on a ``fill_data`` bit
and four or five on a ``comp_in`` bit.

Output ports
------------

No output port misses hold before either repair: the worst ``comp_out``
port keeps +32.5 ps at FF and +58.7 ps at SS before the repair at global
route, and none of its 512 ports is under the repair's 10 ps margin.
The repair at global route still put buffers on the ``comp_out`` branches
(625 in release 1.4, 175 in the rebuild), and ``comp_out[507]`` then kept
+82.9 ps with five of them.
The layout tool's repair prices wires somewhat worse than its own timer
(its log says so; the note is quoted in ``tools/README.rst``), and a
``comp_out`` port lies at the end of a long branch to the north edge, so
the repair sees a miss that the timer does not.
The count follows the layout: 73 in release 1.3, 641 in release 1.4, 175 at
global route in the rebuild.

Scan hops
---------

Of the 1,494 buffers on chain hops, 1,473 sit on 1,247 of the 2,939 hops
between leaf nets.
Before the repair, 141 of the 10,430 scan inputs miss hold at FF and 970
are under the repair's 10 ps margin, so most of these buffers serve the
margin, on hops whose capture clock is later than the launch or whose
branches below the common net carry derate.
The chains are ordered by clock net, but a hop to a later net costs only
4 um of wire a picosecond in that order.

Other inputs
------------

The other 544 data-input buffers sit on register paths inside the top, and
41 protect memory inputs.
They were not traced one by one.

What followed
-------------

The fixes are in the run record Release 1.6: the port registers of the
four input groups clocked ahead of the mean by plan, hold buffers that a
later stage no longer needs recovered at global route and on the routed top,
and the scan order weighed again.
